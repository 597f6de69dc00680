#!/usr/bin/env bash
# Hand-off folder of one level
set -euo pipefail

LEVEL=${LEVEL:?}
BUILD=${BUILD:-build/$LEVEL}
BUILD_ROOT=$(dirname "$BUILD")
SIGNOFF_DIR=${SIGNOFF_DIR:-$BUILD_ROOT/signoff/$LEVEL}
HANDOFF_DIR=${HANDOFF_DIR:-$BUILD_ROOT/handoff/$LEVEL}
SHARD_SIGNOFF_DIR=${SHARD_SIGNOFF_DIR:-$(dirname "$SIGNOFF_DIR")/fcl_shard}
SHARD_HANDOFF_DIR=${SHARD_HANDOFF_DIR:-$(dirname "$HANDOFF_DIR")/fcl_shard}
OPENROAD=${OPENROAD:-openroad}
STA=${STA:-sta}
THREADS=${THREADS:-2}
FINAL_DB=$BUILD/9_final.odb
CORNERS="SS TT FF"
MODES="func scan_shift scan_capture mbist"
KIT=$FLOW_HOME/platforms/asap7

missing=()
stale=()
sources=()

need() {
  if [[ -s $1 ]]; then
    return 0
  fi
  missing+=("$1")
  return 1
}

# A path as stamps and sign-off reports write it, from the repository root
resolve() {
  case $1 in
    build/*) realpath -m "$BUILD_ROOT/${1#build/}" ;;
    *) realpath -m "$1" ;;
  esac
}

# Part of a reStructuredText file: the section with the given title, up to
# the next title of the same or a higher level, or with no title the text
# ahead of the first section
rst_part() {
  awk -v title="${2-}" '
    { line[NR] = $0 }
    function heading(i,   mark, k) {
      if (i < 2 || line[i] !~ /^[-=~^"]+$/ || line[i - 1] ~ /^ *$/ || length(line[i]) < length(line[i - 1])) return 0
      mark = substr(line[i], 1, 1)
      for (k = 2; k <= length(line[i]); k++) if (substr(line[i], k, 1) != mark) return 0
      return 1
    }
    END {
      for (i = 2; i <= NR; i++) if (heading(i) && !(substr(line[i], 1, 1) in level)) level[substr(line[i], 1, 1)] = ++levels
      if (title == "") { first = 1; depth = 1 }
      for (i = 1; i < NR && title != ""; i++) if (line[i] == title && heading(i + 1)) { first = i; depth = level[substr(line[i + 1], 1, 1)]; break }
      if (!first) exit 1
      for (i = first; i <= NR; i++) {
        if (i > first + 1 && i < NR && heading(i + 1) && level[substr(line[i + 1], 1, 1)] <= depth + (title == "")) break
        print line[i]
      }
    }
  ' "$1"
}

# A view must come from the final database as it is now
from_final_db() {
  local stamp=$1 view=$2 hash path databases=()
  if [[ ! -s $stamp ]]; then
    stale+=("$view has no stamp ($stamp) to show which database it came from")
    return
  fi
  while read -r hash path; do
    [[ $path == *.odb ]] || continue
    if [[ $(resolve "$path") == $(realpath -m "$FINAL_DB") ]]; then
      [[ $hash == "$final_hash" ]] || stale+=("$view was written from an earlier $FINAL_DB")
      return
    fi
    databases+=("$path")
  done <"$stamp"
  stale+=("$view was written from ${databases[*]:-no database}, not $FINAL_DB")
}

# Hash that a sign-off report lists for a file, empty when it lists none
signed_hash() {
  python3 - "$1" "$2" "$BUILD_ROOT" <<'EOF'
import json, os, sys
report, wanted, build_root = sys.argv[1:]
for key, value in json.load(open(report)).get("inputs", {}).items():
    path = os.path.join(build_root, key[len("build/"):]) if key.startswith("build/") else key
    if os.path.realpath(path) == os.path.realpath(wanted):
        print(value)
EOF
}

# Inputs
if need "$FINAL_DB"; then
  final_hash=$(sha256sum "$FINAL_DB" | cut -d' ' -f1)
else
  final_hash=none
fi
GDS=$BUILD/9_final.gds
LEF=$BUILD/views/$LEVEL.lef
NETLIST=$SIGNOFF_DIR/layout/final.v
REPORT=$SIGNOFF_DIR/report.json
STAGE_CHAINS=$BUILD/5_scan_chains.tsv
inputs=("$GDS" "$LEF" "$NETLIST" "$REPORT" "$STAGE_CHAINS" constraints/$LEVEL.sdc)
for corner in $CORNERS; do
  inputs+=("$BUILD/views/${LEVEL}_$corner.lib" "$SIGNOFF_DIR/parasitics/$corner.spef")
done
if [[ $LEVEL == fcl_top ]]; then
  inputs+=("$SHARD_SIGNOFF_DIR/layout/final.v" "$SHARD_HANDOFF_DIR/MANIFEST.sha256")
  for corner in $CORNERS; do
    inputs+=("$SHARD_SIGNOFF_DIR/parasitics/$corner.spef")
  done
fi
for file in "${inputs[@]}"; do
  need "$file" || true
done

# Views and sign-off of the current database
if [[ -s $FINAL_DB ]]; then
  from_final_db "$BUILD/stamps/view_lef.sha256" "$LEVEL.lef"
  for corner in $CORNERS; do
    from_final_db "$BUILD/stamps/view_$corner.sha256" "${LEVEL}_$corner.lib"
  done
  if [[ -s $REPORT && $(signed_hash "$REPORT" "$FINAL_DB") != "$final_hash" ]]; then
    stale+=("the sign-off run in $SIGNOFF_DIR is not of the current $FINAL_DB")
  fi
fi

# The top's shard
# The shard's hand-off must be of the shard GDS that the top's sign-off read.
if [[ $LEVEL == fcl_top && -s $REPORT && -s $SHARD_HANDOFF_DIR/MANIFEST.sha256 ]]; then
  shard_gds_hash=$(signed_hash "$REPORT" "$BUILD_ROOT/fcl_shard/9_final.gds")
  if ! (cd "$SHARD_HANDOFF_DIR" && sha256sum --quiet -c MANIFEST.sha256 >/dev/null 2>&1); then
    stale+=("$SHARD_HANDOFF_DIR does not match its own manifest")
  elif [[ -z $shard_gds_hash || $(sha256sum <"$SHARD_HANDOFF_DIR/fcl_shard.gds" | cut -d' ' -f1) != "$shard_gds_hash" ]]; then
    stale+=("$SHARD_HANDOFF_DIR holds another shard GDS than the top's sign-off in $SIGNOFF_DIR read")
  fi
fi

if ((${#missing[@]} || ${#stale[@]})); then
  for file in "${missing[@]}"; do
    echo "FAIL missing $file"
  done
  for reason in "${stale[@]}"; do
    echo "FAIL stale: $reason"
  done
  echo "FAIL hand-off of $LEVEL not written"
  exit 1
fi

partial=$HANDOFF_DIR.partial
work=$HANDOFF_DIR.work
rm -rf "$partial" "$work"
mkdir -p "$partial/logs" "$work"
failed=0

# One checking step, with its log kept in the hand-off
step() {
  local name=$1 verdict=$2
  shift 2
  if "$@" >"$partial/logs/$name.log" 2>&1 && grep -q "$verdict" "$partial/logs/$name.log"; then
    echo "pass $name"
  else
    grep '^FAIL\|Error' "$partial/logs/$name.log" | head -5 || true
    echo "FAIL $name, log $partial/logs/$name.log"
    failed=1
  fi
}

# Copies
cp "$GDS" "$partial/$LEVEL.gds"
cp "$LEF" "$partial/$LEVEL.lef"
cp "$NETLIST" "$partial/$LEVEL.v"
cp constraints/$LEVEL.sdc "$partial/$LEVEL.sdc"
cp "$REPORT" "$partial/signoff_report.json"
sources+=("$LEVEL.gds	$GDS	copied"
  "$LEVEL.lef	$LEF	copied"
  "$LEVEL.v	$NETLIST	copied, the netlist that sign-off judged"
  "$LEVEL.sdc	constraints/$LEVEL.sdc	copied, all four modes, for the sign-off tool's sdc.tcl"
  "signoff_report.json	$REPORT	copied")

# Parasitics
# The copy's names match the Verilog netlist, so that OpenSTA annotates
# every net from the netlist alone.
for corner in $CORNERS; do
  python3 scripts/handoff_spef.py "$SIGNOFF_DIR/parasitics/$corner.spef" "$partial/${LEVEL}_$corner.spef" \
    >>"$partial/logs/spef.log"
  sources+=("${LEVEL}_$corner.spef	$SIGNOFF_DIR/parasitics/$corner.spef	copied with the netlist's names")
done

# Clock insertion at every corner
for corner in $CORNERS; do
  step insertion_$corner "^INSERTION PASS" env LEVEL=$LEVEL INSERTION_CORNER=$corner \
    INSERTION_OUT=$work/insertion_$corner.tsv INSERTION_NETLIST=$partial/$LEVEL.v \
    INSERTION_SPEF=$partial/${LEVEL}_$corner.spef FLAT_TOP_DIR=$SIGNOFF_DIR FLAT_SHARD_DIR=$SHARD_SIGNOFF_DIR \
    FLAT_REPORT_DIR=$work/flat "$STA" -no_init -no_splash -threads "$THREADS" -exit scripts/handoff_insertion.tcl
done
if ((failed == 0)); then
  {
    head -n 1 "$work/insertion_SS.tsv"
    for corner in $CORNERS; do
      tail -n +2 "$work/insertion_$corner.tsv"
    done
  } >"$partial/clock_insertion.tsv"
  if [[ $LEVEL == fcl_top ]]; then
    how="flat, with the shard's netlist and SPEF in each copy"
  else
    how="the level alone"
  fi
  sources+=("clock_insertion.tsv	$NETLIST and its SPEF, $how	written by scripts/handoff_insertion.tcl")

  # Liberty clock pins
  printf 'corner\tpin\tgroup\tedges\tview_ps\tmeasured_ps\tchange_ps\taction\n' >"$partial/clock_tree_paths.tsv"
  for corner in $CORNERS; do
    step liberty_$corner "clock tree paths" python3 scripts/handoff_liberty.py \
      --lib "$BUILD/views/${LEVEL}_$corner.lib" --insertion "$work/insertion_$corner.tsv" \
      --out "$partial/${LEVEL}_$corner.lib" --report "$partial/clock_tree_paths.tsv"
    if awk -F'\t' -v corner=$corner '$1 == corner && $8 == "rewritten"' "$partial/clock_tree_paths.tsv" | grep -q .; then
      how="copied, clock tree paths set to the measured insertion (clock_tree_paths.tsv)"
    else
      how="copied, clock tree paths as measured"
    fi
    sources+=("${LEVEL}_$corner.lib	$BUILD/views/${LEVEL}_$corner.lib	$how")
  done
  sources+=("clock_tree_paths.tsv	the Liberty views and clock_insertion.tsv	written by scripts/handoff_liberty.py")
fi

# Constraints of each mode, written and then read against the netlist and SPEF
macro_libs=""
if [[ $LEVEL == fcl_top ]]; then
  macro_libs=$SHARD_HANDOFF_DIR/fcl_shard_CORNER.lib
fi
for mode in $MODES; do
  for timing_step in write check; do
    step timing_${mode}_$timing_step "^\(wrote\|TIMING VIEWS PASS\)" env LEVEL=$LEVEL TIMING_MODE=$mode \
      TIMING_STEP=$timing_step TIMING_OUT=$partial TIMING_MACRO_LIBS="$macro_libs" TIMING_NETLIST=$partial/$LEVEL.v \
      TIMING_SIGNOFF_DIR=$SIGNOFF_DIR \
      TIMING_SPEF=$partial/${LEVEL}_CORNER.spef TIMING_SDC=constraints/$LEVEL.sdc \
      "$STA" -no_init -no_splash -threads "$THREADS" -exit scripts/handoff_timing.tcl
  done
  sources+=("${LEVEL}_$mode.sdc	constraints/$LEVEL.sdc with the mode $mode, on $NETLIST and its SPEF at every corner	written by OpenSTA write_sdc")
done
mv "$partial/ports.tsv" "$work/ports.tsv"

# Slack under the written constraints against sign-off's
step slack "^slack agrees" python3 - "$partial" "$REPORT" "$MODES" <<'EOF'
import csv, json, sys
folder, report, modes = sys.argv[1], sys.argv[2], sys.argv[3].split()
figures = json.load(open(report))["figures"]
rows = [["mode", "corner", "setup_ps", "signoff_setup_ps", "hold_ps", "signoff_hold_ps", "reference_offset_ps"]]
misses = []
for mode in modes:
    for row in csv.DictReader(open(f"{folder}/slack_{mode}.tsv"), delimiter="\t"):
        signed = [1000 * figures[f"{side}_slack_{mode}_{row['corner']}_ns"] for side in ("setup", "hold")]
        mine = [float(row["setup_ps"]), float(row["hold_ps"])]
        offset = float(row["reference_offset_ps"])
        # Both slacks and the offset are written to 0.01 ps
        for side, a, b in zip(("setup", "hold"), mine, signed):
            if abs(a - b) > offset + 0.05:
                misses.append(f"{side} {mode} {row['corner']}: {a:.2f} against {b:.2f} ps, reference offset {offset:.2f} ps")
        rows.append([mode, row["corner"], f"{mine[0]:.2f}", f"{signed[0]:.2f}", f"{mine[1]:.2f}", f"{signed[1]:.2f}", f"{offset:.2f}"])
with open(f"{folder}/slack.tsv", "w") as out:
    for row in rows:
        out.write("\t".join(row) + "\n")
        print(" ".join(row))
for miss in misses:
    print(f"differs from sign-off by more than the reference offset: {miss}")
if not misses:
    print("slack agrees with sign-off within the reference registers' offset")
EOF
rm -f "$partial"/slack_*.tsv
sources+=("slack.tsv	the written SDCs on the netlist and SPEF, and $REPORT	written by the hand-off")

# Liberty as a macro
if [[ -s $partial/clock_insertion.tsv ]]; then
  for corner in $CORNERS; do
    step model_$corner "^MODEL CHECK PASS" env LEVEL=$LEVEL MODEL_CORNER=$corner MODEL_WORK=$work \
      MODEL_LIB=$partial/${LEVEL}_$corner.lib MODEL_PORTS=$work/ports.tsv MODEL_INSERTION=$partial/clock_insertion.tsv \
      "$STA" -no_init -no_splash -exit scripts/handoff_model.tcl
  done
fi

# Abstract and layout
step lef "^LEF CHECK PASS" env LEVEL=$LEVEL LEF_OUT=$partial LEF_FILE=$partial/$LEVEL.lef LEF_PORTS=$work/ports.tsv \
  "$OPENROAD" -no_init -no_splash -threads "$THREADS" -exit scripts/handoff_lef.tcl
sources+=("pins.tsv	$LEVEL.lef	written by scripts/handoff_lef.tcl")
blocks=()
if [[ $LEVEL == fcl_top ]]; then
  blocks=(--block fcl_shard=8)
fi
step gds "^GDS CHECK PASS" python3 scripts/handoff_gds.py --gds "$partial/$LEVEL.gds" --top $LEVEL \
  --lef "$partial/$LEVEL.lef" --tech "$KIT/KLayout/asap7.lyt" "${blocks[@]}"

# Scan chains of the final database
step scan "^SCAN DESCRIPTION PASS" env SCAN_DB=$FINAL_DB SCAN_STAGE_CHAINS=$STAGE_CHAINS SCAN_OUT=$partial \
  SCAN_WORK=$work/scan "$OPENROAD" -no_init -no_splash -threads "$THREADS" -exit scripts/scan_description.tcl
step scan_settings "^scan settings" python3 scripts/scan_description.py --folder "$partial" --level $LEVEL \
  --shard-folder "$SHARD_HANDOFF_DIR"
sources+=("scan_chains.tsv	$FINAL_DB, traced from the test ports, in the order of $STAGE_CHAINS	written by scripts/scan_description.tcl"
  "scan_summary.tsv	$FINAL_DB, at the top with the shard's scan_summary.tsv	written by scripts/scan_description.tcl and .py"
  "${LEVEL}_scan.def	scan_chains.tsv, read back into $FINAL_DB	written by OpenROAD write_def, SCANCHAINS section"
  "scan_settings.tsv	${LEVEL}_scan_shift.sdc and ${LEVEL}_scan_capture.sdc	written by scripts/scan_description.py")

# Test access port
if [[ $LEVEL == fcl_top ]]; then
  step tap "^TAP CHECK PASS" bash -c "python3 scripts/tap_description.py --tap rtl/fcl_tap.sv --package rtl/fcl_pkg.sv \
    --out '$partial' --bench-header '$work/tap_check.svh' \
    && iverilog -g2012 -o '$work/tap.vvp' -I '$work' rtl/fcl_pkg.sv rtl/fcl_sync_tck.sv rtl/fcl_tap.sv scripts/tap_description.sv \
    && vvp -n '$work/tap.vvp' +vectors='$partial/tap_mbist.vec'"
  cp doc/tap.rst "$partial/tap.rst"
  sources+=("tap_registers.tsv	rtl/fcl_tap.sv, rtl/fcl_pkg.sv	written by scripts/tap_description.py"
    "tap_mbist.tsv	rtl/fcl_tap.sv, rtl/fcl_pkg.sv	written by scripts/tap_description.py"
    "tap_mbist.vec	rtl/fcl_tap.sv, rtl/fcl_pkg.sv	written by scripts/tap_description.py, replayed on the RTL"
    "tap.rst	doc/tap.rst	copied")
fi

# Mode notes
if { rst_part doc/constraints.rst && rst_part doc/constraints.rst Modes; } >"$partial/modes.rst" \
  && (($(wc -l <"$partial/modes.rst") >= 5)); then
  sources+=("modes.rst	doc/constraints.rst	opening and section Modes")
else
  echo "FAIL no section Modes in doc/constraints.rst"
  failed=1
fi

if ((failed)); then
  echo "FAIL hand-off of $LEVEL not written, the checks' logs are in $partial/logs"
  exit 1
fi

# Sources and manifest
# Every file but the logs must have its source listed.
sources+=("logs/	the checks above	one log a step")
unlisted=$(cd "$partial" && find . -type f ! -path './logs/*' -printf '%P\n' | sort \
  | comm -23 - <(printf '%s\n' "${sources[@]}" | cut -f1 | sort))
if [[ -n $unlisted ]]; then
  echo "FAIL no source recorded for: $unlisted"
  exit 1
fi
{
  printf 'file\tsha256\tsource\thow\n'
  printf '%s\n' "${sources[@]}" | sort | while IFS=$'\t' read -r file source how; do
    hash=-
    if [[ -f $partial/$file ]]; then
      hash=$(sha256sum <"$partial/$file" | cut -d' ' -f1)
    fi
    printf '%s\t%s\t%s\t%s\n' "$file" "$hash" "$source" "$how"
  done
} >"$partial/SOURCES.tsv"
(cd "$partial" && find . -type f ! -name MANIFEST.sha256 -printf '%P\n' | sort | xargs sha256sum >MANIFEST.sha256)

rm -rf "$HANDOFF_DIR" "$work"
mv "$partial" "$HANDOFF_DIR"
echo "hand-off of $LEVEL in $HANDOFF_DIR: $(wc -l <"$HANDOFF_DIR/MANIFEST.sha256") files"
python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
print("sign-off verdict of this database:", report.get("verdict"))
' "$HANDOFF_DIR/signoff_report.json"
