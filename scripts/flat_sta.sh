#!/bin/bash
# Flat timing and clock tree sessions of the block, one corner a session

cd "$(dirname "$0")/.."
threads=${THREADS:-3}
report_dir=${FLAT_REPORT_DIR:-build/flat}
export FLAT_REPORT_DIR=$report_dir
mkdir -p "$report_dir"
status=0

# One sta session, passed only with exit 0 and its own PASS line
session() {
  local script=$1 corner=$2 mode=$3 verdict=$4
  local log=$report_dir/$(basename "$script" .tcl)_${corner}_$mode.log
  FLAT_CORNER=$corner FLAT_MODE=$mode timeout 1200 \
    sta -no_init -no_splash -threads "$threads" -exit "$script" >"$log" 2>&1
  local code=$?
  grep -v '^Warning' "$log" | grep -E "^(PASS|FAIL|OVER|WITHIN|INFO|CLOCK SLEW|Error|flat |$verdict)" | sed "s|^|$corner $mode: |"
  if [ $code -ne 0 ] || ! grep -q "^$verdict PASS" "$log"; then
    [ $code -eq 124 ] && echo "$corner $mode: timed out after 20 minutes"
    status=1
  fi
}

case "${1:-timing}" in
  timing)
    # Setup at SS and hold at FF in each of the four modes
    for mode in func scan_shift scan_capture mbist; do
      session scripts/flat_sta.tcl SS $mode "FLAT TIMING"
      session scripts/flat_sta.tcl FF $mode "FLAT TIMING"
    done
    ;;
  clock)
    session scripts/clock_tree_check.tcl SS func "CLOCK TREE CHECK"

    # Clock-path slew at every other corner and mode, only where the SDC
    # sets a limit for it
    if ! grep -q '^CLOCK SLEW LIMITS none' "$report_dir/clock_tree_check_SS_func.log"; then
      for corner in SS TT FF; do
        for mode in func scan_shift scan_capture mbist; do
          if [ "$corner $mode" != "SS func" ]; then
            session scripts/clock_tree_check.tcl $corner $mode "CLOCK TREE CHECK"
          fi
        done
      done
    fi
    ;;
  *)
    echo "usage: $0 [timing|clock]"
    exit 2
    ;;
esac
exit $status
