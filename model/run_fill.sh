#!/bin/bash
# Builds the model fill test and runs it over a few seeds
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${FILL_BUILD:-$root/build/fill}
seeds=${FILL_SEEDS:-"1 2 3 4 5 6 7 8"}
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -j 2 --top-module fcl_fill_test \
  --Mdir "$out/obj" -o fcl_fill_test \
  "$root/rtl/fcl_pkg.sv" "$root/model/fcl_model_pkg.sv" "$root/model/fcl_fill_test.sv" > "$out/build.log"

for seed in $seeds; do
  "$out/obj/fcl_fill_test" +seed="$seed" | grep '^FILL'
done | tee "$out/fill.log"

if grep -q '^FILL FAIL' "$out/fill.log"; then
  exit 1
fi

awk '/first_failed_fill_pct/ { sum += $3; count++; if (worst == "" || $3 < worst) worst = $3 }
     END { printf "FILL mean_pct %.2f worst_pct %.2f seeds %d\n", sum / count, worst, count }' "$out/fill.log"

# Block and shard figures of each table over all seeds
awk '$3 == "block_pct" {
       name = $2
       if (!(name in runs)) { order[++names] = name }
       runs[name]++
       block[name] += $4
       if (!(name in block_worst) || $4 < block_worst[name]) block_worst[name] = $4
       failing[name] += $8
       low[name] += $10
       high[name] += $12
       if (int($8 * 10.24 + 0.5) == $12) fullest[name]++
     }
     $3 == "shard_pct" {
       lowest = $4
       for (field = 4; field <= NF; field++) {
         if ($field < lowest) lowest = $field
         shard[$2] += $field
         shards[$2]++
         if (!($2 in shard_worst) || $field < shard_worst[$2]) shard_worst[$2] = $field
       }
       lowest_sum[$2] += lowest
     }
     $2 == "unbounded" && $3 == "walks_over_16" {
       long_walks += $4
       if ($6 > longest) longest = $6
       path_ends += $8
       bound_hits += $10
     }
     END {
       for (row = 1; row <= names; row++) {
         name = order[row]
         printf "FILL %s block_mean_pct %.2f block_worst_pct %.2f failing_shard_mean_pct %.2f fullest_shard_failed %d loads_mean %.0f to %.0f lowest_shard_mean_pct %.2f shard_mean_pct %.2f shard_worst_pct %.2f seeds %d\n",
           name, block[name] / runs[name], block_worst[name], failing[name] / runs[name], fullest[name],
           low[name] / runs[name], high[name] / runs[name], lowest_sum[name] / runs[name], shard[name] / shards[name], shard_worst[name], runs[name]
       }
       printf "FILL unbounded walks_over_16 %d longest %d path_ends %d bound_hits %d\n", long_walks, longest, path_ends, bound_hits
     }' "$out/fill.log"

# Capacity against the specified flow count
# Every seed must store the whole count before its first FAILED insert. The
# script fails here after printing every figure, so make fill-limits still
# gives them all.
capacity=${FILL_CAPACITY_FLOWS:-8192}
awk -v capacity="$capacity" '
  $2 == "first_failed_insert_flows" {
    seeds++
    if (worst == "" || $3 < worst) worst = $3
    if ($3 < capacity) short++
  }
  END {
    if (seeds == 0) {
      print "FILL capacity_flows FAIL: no first_failed_insert_flows figure in the log"
      exit 1
    }
    if (short > 0) {
      printf "FILL capacity_flows FAIL: %d of %d seeds store fewer than %d flows before the first FAILED insert, worst %d\n", short, seeds, capacity, worst
      exit 1
    }
    printf "FILL capacity_flows PASS: every seed stores %d flows or more before the first FAILED insert (worst %d, %d seeds)\n", capacity, worst, seeds
  }' "$out/fill.log"
