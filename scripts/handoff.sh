#!/usr/bin/env bash
# Hand-off folder of one level
set -euo pipefail

LEVEL=${LEVEL:?}
BUILD=${BUILD:-build/$LEVEL}
SIGNOFF_DIR=${SIGNOFF_DIR:-build/signoff/$LEVEL}
HANDOFF_DIR=${HANDOFF_DIR:-build/handoff/$LEVEL}
OPENROAD=${OPENROAD:-openroad}
FINAL_DB=$BUILD/9_final.odb
CORNERS="SS TT FF"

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
    if [[ $(realpath -m "$path") == $(realpath -m "$FINAL_DB") ]]; then
      [[ $hash == "$final_hash" ]] || stale+=("$view was written from an earlier $FINAL_DB")
      return
    fi
    databases+=("$path")
  done <"$stamp"
  stale+=("$view was written from ${databases[*]:-no database}, not $FINAL_DB")
}

# Final database
if need "$FINAL_DB"; then
  final_hash=$(sha256sum "$FINAL_DB" | cut -d' ' -f1)
else
  final_hash=none
fi

# Pieces that are copied
declare -A copies
copies[$LEVEL.gds]=$BUILD/9_final.gds
copies[$LEVEL.lef]=$BUILD/views/$LEVEL.lef
copies[$LEVEL.sdc]=constraints/$LEVEL.sdc
copies[scan_chains.tsv]=$BUILD/5_scan_chains.tsv
copies[signoff_report.json]=$SIGNOFF_DIR/report.json
for corner in $CORNERS; do
  copies[${LEVEL}_$corner.lib]=$BUILD/views/${LEVEL}_$corner.lib
  copies[${LEVEL}_$corner.spef]=$SIGNOFF_DIR/parasitics/$corner.spef
done
for name in "${!copies[@]}"; do
  need "${copies[$name]}" || true
done

# Views and sign-off of the current database
if [[ -s $FINAL_DB ]]; then
  from_final_db "$BUILD/stamps/view_lef.sha256" "$LEVEL.lef"
  for corner in $CORNERS; do
    from_final_db "$BUILD/stamps/view_$corner.sha256" "${LEVEL}_$corner.lib"
  done
  if [[ -s $SIGNOFF_DIR/report.json ]]; then
    signed=$(python3 -c '
import json, os, sys
inputs = json.load(open(sys.argv[1])).get("inputs", {})
print(" ".join(value for key, value in inputs.items() if os.path.realpath(key) == os.path.realpath(sys.argv[2])))
' "$SIGNOFF_DIR/report.json" "$FINAL_DB")
    if [[ " $signed " != *" $final_hash "* ]]; then
      stale+=("the sign-off run in $SIGNOFF_DIR is not of the current $FINAL_DB")
    fi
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
rm -rf "$partial"
mkdir -p "$partial"

for name in "${!copies[@]}"; do
  cp "${copies[$name]}" "$partial/$name"
  sources+=("$name	${copies[$name]}	copied")
done

# Netlist
# Sign-off writes the netlist it judged. Without one, it is written here
# from the final database with the physical-only cells left out, as sign-off
# does.
if [[ -s $SIGNOFF_DIR/layout/final.v ]]; then
  cp "$SIGNOFF_DIR/layout/final.v" "$partial/$LEVEL.v"
  sources+=("$LEVEL.v	$SIGNOFF_DIR/layout/final.v	copied")
else
  cat >"$partial/write_netlist.tcl" <<'EOF'
read_db $::env(FINAL_DB)
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals [lmap pin [$master getMTerms] { expr {[$pin getSigType] ni {POWER GROUND}} }]
  if {[lsearch $signals 1] < 0} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
EOF
  FINAL_DB=$FINAL_DB NETLIST=$partial/$LEVEL.v \
    "$OPENROAD" -no_init -no_splash -threads 1 -exit "$partial/write_netlist.tcl" >"$partial/write_netlist.log" 2>&1 \
    || { cat "$partial/write_netlist.log"; echo "FAIL netlist of $FINAL_DB not written"; exit 1; }
  rm "$partial/write_netlist.tcl" "$partial/write_netlist.log"
  need "$partial/$LEVEL.v" || { echo "FAIL netlist of $FINAL_DB not written"; exit 1; }
  sources+=("$LEVEL.v	$FINAL_DB	written by OpenROAD write_verilog, no sign-off netlist found")
fi

# Mode notes and test access
{
  rst_part doc/constraints.rst && rst_part doc/constraints.rst Modes
} >"$partial/modes.rst" || { echo "FAIL no section Modes in doc/constraints.rst"; exit 1; }
sources+=("modes.rst	doc/constraints.rst	opening and section Modes")
if [[ $LEVEL == fcl_top ]]; then
  rst_part doc/interface.rst "Test access port" >"$partial/tap.rst" \
    || { echo "FAIL no section Test access port in doc/interface.rst"; exit 1; }
  sources+=("tap.rst	doc/interface.rst	section Test access port")
fi
for generated in modes.rst tap.rst; do
  if [[ -e $partial/$generated && $(wc -l <"$partial/$generated") -lt 5 ]]; then
    echo "FAIL $generated came out empty"
    exit 1
  fi
done

# Sources and manifest
{
  printf 'file\tsource\thow\n'
  printf '%s\n' "${sources[@]}" | sort
} >"$partial/SOURCES.tsv"
(cd "$partial" && find . -type f ! -name MANIFEST.sha256 -printf '%P\n' | sort | xargs sha256sum >MANIFEST.sha256)

rm -rf "$HANDOFF_DIR"
mv "$partial" "$HANDOFF_DIR"
echo "hand-off of $LEVEL in $HANDOFF_DIR: $(wc -l <"$HANDOFF_DIR/MANIFEST.sha256") files"
python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
print("sign-off verdict of this database:", report.get("verdict"))
' "$HANDOFF_DIR/signoff_report.json"
