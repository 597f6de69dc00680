#!/usr/bin/env bash
# MBIST simulation of the final block netlist with Verilator
set -euo pipefail

cd "$(dirname "$0")/.."
SHARD_NETLIST=${SHARD_NETLIST:-build/signoff/fcl_shard/layout/final.v}
TOP_NETLIST=${TOP_NETLIST:-build/signoff/fcl_top/layout/final.v}
WORK=${MBIST_SIM_WORK:-build/gls/mbist_sim}
JOBS=${MBIST_SIM_JOBS:-3}
TIMEOUT=${MBIST_SIM_TIMEOUT:-1200}
STUCK=${MBIST_SIM_STUCK:-}

fail() {
  echo "MBIST SIM FAIL: $*"
  exit 1
}

# Tools and inputs
for tool in verilator python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
plusargs=()
# A stuck bit is given as MACRO:BIT, for example u_shard3.u_sram7:77
if [[ -n $STUCK ]]; then
  [[ $STUCK =~ ^(u_shard[0-7]\.u_sram[0-9]):([0-9]+)$ ]] && ((BASH_REMATCH[2] < 128)) \
    || fail "MBIST_SIM_STUCK must look like u_shard3.u_sram7:77, with a bit below 128"
  plusargs=(+stuck_macro="${BASH_REMATCH[1]}" +stuck_bit="${BASH_REMATCH[2]}")
fi
for file in tb/fakeram_256x128.sv scripts/mbist_sim.sv scripts/gls_common.sh; do
  [[ -e $file ]] || fail "$file does not exist"
done
rm -rf "$WORK"
mkdir -p "$WORK"
source scripts/gls_common.sh

# Netlists and cell models
gls_netlist "$SHARD_NETLIST" "$WORK/fcl_shard.v"
gls_netlist "$TOP_NETLIST" "$WORK/fcl_top.v"
gls_cell_models "$WORK/fcl_shard.v" "$WORK/fcl_top.v"

# Build
# Flops and memories start from random values, and the C++ is compiled at
# -O1 because higher levels take far longer on a netlist of this size.
start=$SECONDS
if ! timeout "$TIMEOUT" verilator --binary --timing -j "$JOBS" --threads 1 --top-module mbist_sim_tb -Mdir "$WORK/obj" \
  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-PINMISSING -Wno-UNOPTFLAT -Wno-COMBDLY \
  -Wno-LATCH -Wno-NOLATCH -Wno-TIMESCALEMOD \
  "$WORK/cells.v" "$WORK/stubs.v" tb/fakeram_256x128.sv "$WORK/fcl_shard.v" "$WORK/fcl_top.v" scripts/mbist_sim.sv \
  >"$WORK/build.log" 2>&1; then
  fail "Verilator build failed or took over $TIMEOUT s, see $WORK/build.log"
fi
built=$SECONDS

# Run
status=0
timeout "$TIMEOUT" "$WORK/obj/Vmbist_sim_tb" +verilator+seed+7 +verilator+rand+reset+2 "${plusargs[@]}" \
  >"$WORK/run.log" 2>&1 || status=$?
cat "$WORK/run.log"
echo "build $((built - start)) s, run $((SECONDS - built)) s"
[[ $status -ne 124 ]] || fail "no result within $TIMEOUT s"
[[ $status -eq 0 ]] || fail "exit status $status, see $WORK/run.log"
grep -q '^MBIST SIM PASS' "$WORK/run.log" && ! grep -q '^MBIST SIM FAIL' "$WORK/run.log" \
  || fail "$(sed -n 's/^MBIST SIM FAIL: //p' "$WORK/run.log" | head -1 | grep . || echo "no result line in $WORK/run.log")"
grep '^MBIST SIM PASS' "$WORK/run.log"
