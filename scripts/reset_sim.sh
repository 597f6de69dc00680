#!/usr/bin/env bash
# Four-state reset simulation of the final netlists with Icarus Verilog
set -euo pipefail

cd "$(dirname "$0")/.."
SHARD_NETLIST=${SHARD_NETLIST:-build/signoff/fcl_shard/layout/final.v}
TOP_NETLIST=${TOP_NETLIST:-build/signoff/fcl_top/layout/final.v}
WORK=${RESET_SIM_WORK:-build/gls/reset_sim}
LEVELS=${RESET_SIM_LEVELS:-fcl_shard fcl_top}
TIMEOUT=${RESET_SIM_TIMEOUT:-600}
PLUSARGS=${RESET_SIM_PLUSARGS:-}
BREAK=${RESET_SIM_BREAK:-}

fail() {
  echo "RESET SIM FAIL: $*"
  exit 1
}

# Tools and inputs
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
for file in tb/fakeram_256x128.sv scripts/reset_sim.sv scripts/gls_common.sh; do
  [[ -e $file ]] || fail "$file does not exist"
done
rm -rf "$WORK"
mkdir -p "$WORK"
source scripts/gls_common.sh

# Netlists
gls_netlist "$SHARD_NETLIST" "$WORK/fcl_shard.v"
if [[ " $LEVELS " == *" fcl_top "* ]]; then
  gls_netlist "$TOP_NETLIST" "$WORK/fcl_top.v"
fi

# Bad input for the check itself
# untied_flop ties off the reset of one flop in the shard, which every level
# must then report.
case $BREAK in
  "") ;;
  untied_flop)
    python3 tests/cases/reset_sim_untied_flop.py "$WORK/fcl_shard.v" "$WORK/fcl_shard_broken.v" \
      || fail "cannot break $SHARD_NETLIST"
    mv "$WORK/fcl_shard_broken.v" "$WORK/fcl_shard.v"
    ;;
  *) fail "unknown RESET_SIM_BREAK $BREAK" ;;
esac

netlists=("$WORK/fcl_shard.v")
[[ -e $WORK/fcl_top.v ]] && netlists+=("$WORK/fcl_top.v")
gls_cell_models "${netlists[@]}"

# One simulation per level
passed=()
failed=()
for level in $LEVELS; do
  case $level in
    fcl_shard) files=("$WORK/fcl_shard.v") defines=() ;;
    fcl_top) files=("$WORK/fcl_shard.v" "$WORK/fcl_top.v") defines=(-DRESET_TOP) ;;
    *) fail "unknown level $level" ;;
  esac
  start=$SECONDS
  if ! timeout "$TIMEOUT" iverilog -g2012 "${defines[@]}" -s reset_sim_tb -o "$WORK/$level.vvp" "$WORK/cells.v" "$WORK/stubs.v" \
    tb/fakeram_256x128.sv "${files[@]}" scripts/reset_sim.sv >"$WORK/$level.build.log" 2>&1; then
    fail "Icarus build of $level failed or took over $TIMEOUT s, see $WORK/$level.build.log"
  fi
  built=$SECONDS
  status=0
  # shellcheck disable=SC2086
  timeout "$TIMEOUT" vvp -n "$WORK/$level.vvp" $PLUSARGS >"$WORK/$level.log" 2>&1 || status=$?
  sed "s/^/$level: /" "$WORK/$level.log"
  echo "$level: build $((built - start)) s, run $((SECONDS - built)) s"
  if [[ $status -eq 124 ]]; then
    failed+=("$level (time-out after $TIMEOUT s)")
  elif [[ $status -ne 0 ]]; then
    failed+=("$level (exit status $status)")
  elif grep -q '^RESET SIM PASS' "$WORK/$level.log" && ! grep -q '^RESET SIM FAIL' "$WORK/$level.log"; then
    passed+=("$level")
  elif grep -q '^RESET SIM FAIL' "$WORK/$level.log"; then
    failed+=("$level")
  else
    failed+=("$level (no result line)")
  fi
done

if [[ ${#failed[@]} -gt 0 ]]; then
  fail "${failed[*]}"
fi
echo "RESET SIM PASS: ${passed[*]}"
