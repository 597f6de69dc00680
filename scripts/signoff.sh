#!/usr/bin/env bash
# Both levels from their RTL to GDS, the signoff command, and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."
THREADS=${THREADS:-8}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-8}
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

# A verdict of OPEN exits 0, so the verdict line is read as well
verdict() {
  local config=$1
  shift
  signoff run "$config" -j "$SIGNOFF_JOBS" "$@"
  local status=$?
  ((status == 0)) || return "$status"
  local report=build/signoff/$(basename "$config" .toml)/report.json
  [[ -f $report ]] || { echo "no $report"; return 1; }
  python3 -c 'import json, sys; v = json.load(open(sys.argv[1]))["verdict"]; print(v); sys.exit(v != "SIGNOFF PASS")' "$report"
}

# Shard, then the top with the shard's final views
step shard_flow make LEVEL=fcl_shard THREADS="$THREADS" final gds abstract
step shard_signoff verdict signoff/fcl_shard.toml
step top_flow make LEVEL=fcl_top THREADS="$THREADS" final gds views
step top_signoff verdict signoff/fcl_top.toml

# Own checks on the final levels
step shard_scan_shift env LEVEL=fcl_shard BUILD=build/fcl_shard SCAN_DB=build/fcl_shard/9_final.odb \
  scripts/scan_shift_sim.sh
step top_scan_shift env LEVEL=fcl_top BUILD=build/fcl_top SCAN_DB=build/fcl_top/9_final.odb \
  SHARD_SCAN_DB=build/fcl_shard/9_final.odb scripts/scan_shift_sim.sh
step shard_scan_inputs make LEVEL=fcl_shard scan-input-check
step top_scan_inputs make LEVEL=fcl_top scan-input-check
step shard_targets make LEVEL=fcl_shard check-targets
step top_targets make LEVEL=fcl_top check-targets
step reset_sim make reset-sim
step mbist_sim make mbist-sim
step flat_timing make flat-sta
step clock_tree make clock-check

((failed)) && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
((failed == 0))
