#!/usr/bin/env bash
# Both levels from their RTL to GDS, the signoff command, and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."
THREADS=${THREADS:-8}  # make signoff passes SIGNOFF_THREADS (8)
SIGNOFF_JOBS=${SIGNOFF_JOBS:-6}
# Flags for each signoff run, such as --record
SIGNOFF_ARGS=${SIGNOFF_ARGS:-}

mkdir -p build/signoff_logs
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/signoff_logs/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), see $log"
  fi
  tail -n 1 "$log" | sed 's/^/    /'
}

# A verdict of OPEN exits 0, so the report's verdict (PASS, OPEN, ...) is read as well
verdict() {
  local config=$1
  shift
  # shellcheck disable=SC2086
  signoff run "$config" -j "$SIGNOFF_JOBS" $SIGNOFF_ARGS "$@"
  local status=$?
  ((status == 0)) || return "$status"
  local report=build/signoff/$(basename "$config" .toml)/report.json
  [[ -f $report ]] || { echo "no $report"; return 1; }
  python3 -c 'import json, sys; v = json.load(open(sys.argv[1]))["verdict"]; print(v); sys.exit(v != "PASS")' "$report"
}

# Steps beside the top's flow
# Each writes its verdict lines to a file of its own, counted at the join.
side_steps=()
side() {
  local name=$1
  shift
  side_steps+=("$name")
  ( "$@" >"build/signoff_logs/$name.steps" 2>&1 ) &
}
join_side() {
  wait
  local name line
  for name in "${side_steps[@]}"; do
    while IFS= read -r line; do
      echo "$line"
      case $line in
        pass\ *) passed=$((passed + 1)) ;;
        FAIL\ *) failed=$((failed + 1)); line=${line#FAIL }; failures+=("${line%% *}") ;;
      esac
    done <"build/signoff_logs/$name.steps"
  done
  side_steps=()
}
# Shard, then the top with the shard's final views. The top's flow reads
# only the shard's views, so the shard's sign-off run and its own checks
# go beside it; the top's flat checks read both sign-off runs' netlists
# and come last.
step shard_flow make LEVEL=fcl_shard THREADS="$THREADS" final gds abstract
shard_side() {
  step shard_signoff verdict signoff/fcl_shard.toml
  step shard_scan_shift env LEVEL=fcl_shard BUILD=build/fcl_shard SCAN_DB=build/fcl_shard/9_final.odb \
    THREADS=1 scripts/scan_shift_sim.sh
  step shard_scan_inputs make LEVEL=fcl_shard THREADS=1 scan-input-check
  step shard_targets make LEVEL=fcl_shard THREADS=1 check-targets
}
side shard shard_side
step top_flow make LEVEL=fcl_top THREADS="$THREADS" final gds views
join_side
step top_signoff verdict signoff/fcl_top.toml

# Own checks on the final top and the flat hierarchy
step top_scan_shift env LEVEL=fcl_top BUILD=build/fcl_top SCAN_DB=build/fcl_top/9_final.odb \
  SHARD_SCAN_DB=build/fcl_shard/9_final.odb scripts/scan_shift_sim.sh
step top_scan_inputs make LEVEL=fcl_top scan-input-check
step top_targets make LEVEL=fcl_top check-targets
step reset_sim make reset-sim
step mbist_sim make mbist-sim
step flat_timing make flat-sta
step clock_tree make clock-check

((failed)) && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
((failed == 0))
