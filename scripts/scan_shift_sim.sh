#!/usr/bin/env bash
# Scan shift simulation of a scanned level
set -euo pipefail

cd "$(dirname "$0")/.."
LEVEL=${LEVEL:-fcl_shard}
BUILD=${BUILD:-build/$LEVEL}
THREADS=${THREADS:-4}
SCAN_DB=${SCAN_DB:-$BUILD/5_scan.odb}
SCAN_CHAINS=${SCAN_CHAINS:-$BUILD/5_scan_chains.tsv}
SHARD_BUILD=${SHARD_BUILD:-$(dirname "$BUILD")/fcl_shard}
SHARD_SCAN_DB=${SHARD_SCAN_DB:-$SHARD_BUILD/5_scan.odb}
SHARD_SCAN_CHAINS=${SHARD_SCAN_CHAINS:-$SHARD_BUILD/5_scan_chains.tsv}
WORK=${SCAN_SIM_WORK:-$BUILD/scan_sim}

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# Tools and inputs
for tool in openroad yosys verilator; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
LIB_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM
case $LEVEL in
  fcl_shard) inputs=("$SCAN_DB" "$SCAN_CHAINS") ;;
  fcl_top) inputs=("$SCAN_DB" "$SCAN_CHAINS" "$SHARD_SCAN_DB" "$SHARD_SCAN_CHAINS") ;;
  *) fail "unknown level $LEVEL" ;;
esac
for file in "${inputs[@]}" tb/fakeram_256x128.sv scripts/scan_shift_sim.sv "$LIB_DIR"; do
  [[ -e $file ]] || fail "$file does not exist"
done
rm -rf "$WORK"
mkdir -p "$WORK"

# Netlists
netlist() {
  local db=$1 out=$2
  printf 'read_db %s\nwrite_verilog %s\n' "$db" "$out" >"$WORK/write_netlist.tcl"
  openroad -no_init -no_splash -exit "$WORK/write_netlist.tcl" >"$WORK/$(basename "$out" .v).log" 2>&1 \
    || fail "write_verilog of $db failed, see $WORK/$(basename "$out" .v).log"
}
netlists=()
if [[ $LEVEL == fcl_top ]]; then
  netlist "$SHARD_SCAN_DB" "$WORK/fcl_shard.v"
  netlists+=("$WORK/fcl_shard.v")
fi
netlist "$SCAN_DB" "$WORK/$LEVEL.v"
netlists+=("$WORK/$LEVEL.v")

# Cell models from the Liberty functions
# Cells without a function (the clock gates) get no model, so a netlist
# that uses one stops at elaboration.
reads=""
for vt in LVT RVT SLVT; do
  for lib in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
    SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    reads+="read_liberty -overwrite -ignore_miss_func $LIB_DIR/asap7sc7p5t_$lib; "
  done
done
yosys -q -l "$WORK/cells.log" -p "$reads write_verilog -noattr $WORK/cells.v" >/dev/null \
  || fail "cell models failed, see $WORK/cells.log"

# Physical cells
# Tap, filler and decap cells have no pins and no function, so they get an
# empty module. Any other cell without a model is an error.
grep -ho '^module [A-Za-z0-9_]*' "$WORK/cells.v" tb/fakeram_256x128.sv "${netlists[@]}" | awk '{print $2}' \
  | sort -u >"$WORK/defined.txt"
grep -hoE '^ [A-Za-z][A-Za-z0-9_]* +[^ ]+ +\(' "${netlists[@]}" | awk '{print $1}' | sort -u >"$WORK/used.txt"
: >"$WORK/stubs.v"
for cell in $(comm -23 "$WORK/used.txt" "$WORK/defined.txt"); do
  if [[ $cell == TAPCELL_* || $cell == FILLER* || $cell == DECAP* ]] && ! grep -hE "^ $cell +[^ ]+ +\([^)]" "${netlists[@]}" >/dev/null; then
    printf 'module %s ();\nendmodule\n' "$cell" >>"$WORK/stubs.v"
  else
    fail "no simulation model for $cell"
  fi
done

# Chain lengths
# The level's own chains are the last four test_si bits. At the top, chains
# 0 to 31 run through the shards, shard n holding 4n to 4n+3.
chain_lengths() {
  awk -F'\t' 'NR > 1 && $4 == "flop" { count[$1]++ } END { for (c in count) print c, count[c] }' "$1" | sort -n
}
own=$(chain_lengths "$SCAN_CHAINS")
if [[ $LEVEL == fcl_top ]]; then
  expected="32 33 34 35"
  shard=$(chain_lengths "$SHARD_SCAN_CHAINS")
  [[ $(echo "$shard" | awk '{print $1}' | xargs) == "0 1 2 3" ]] \
    || fail "$SHARD_SCAN_CHAINS describes chains $(echo "$shard" | awk '{print $1}' | xargs), expected 0 1 2 3"
  for n in 0 1 2 3 4 5 6 7; do
    echo "$shard" | awk -v n="$n" '{print 4 * n + $1, $2}'
  done >"$WORK/chains.txt"
else
  expected="0 1 2 3"
  : >"$WORK/chains.txt"
fi
[[ $(echo "$own" | awk '{print $1}' | xargs) == "$expected" ]] \
  || fail "$SCAN_CHAINS describes chains $(echo "$own" | awk '{print $1}' | xargs), expected $expected"
echo "$own" >>"$WORK/chains.txt"

# Build and run
defines=()
[[ $LEVEL == fcl_top ]] && defines=(+define+SCAN_TOP)
verilator --binary -j "$THREADS" --top-module scan_shift_tb -Mdir "$WORK/obj" "${defines[@]}" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-PINMISSING -Wno-UNOPTFLAT -Wno-COMBDLY \
  -Wno-LATCH -Wno-NOLATCH -Wno-TIMESCALEMOD \
  "$WORK/cells.v" "$WORK/stubs.v" tb/fakeram_256x128.sv "${netlists[@]}" scripts/scan_shift_sim.sv \
  >"$WORK/build.log" 2>&1 || fail "Verilator build failed, see $WORK/build.log"
status=0
"$WORK/obj/Vscan_shift_tb" +chains="$WORK/chains.txt" >"$WORK/run.log" 2>&1 || status=$?
cat "$WORK/run.log"
[[ $status -eq 0 ]] && grep -q '^SCAN SHIFT PASS' "$WORK/run.log" || fail "exit status $status, see $WORK/run.log"
