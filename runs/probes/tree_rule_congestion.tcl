# Probe: the tree builder's spacing rules and the top's first global route
#
# Reads a tree stage database (PROBE_DB), takes the builder's rules
# (CTS_NDR_*) off the nets named by PROBE_RULES (all, none, or one net
# name), and runs one global route without extra congestion rounds, with
# the stage's layer adjustments, writing the router's congestion markers to
# PROBE_MARKERS. Run from the repository with LEVEL=fcl_top, BUILD (the
# top's build folder) and THREADS set, as in
#   LEVEL=fcl_top BUILD=build/fcl_top THREADS=2 PROBE_DB=build/fcl_top/6_cts.odb \
#     PROBE_RULES=all PROBE_MARKERS=/tmp/markers.rpt \
#     openroad -no_init -no_splash -threads 2 -exit runs/probes/tree_rule_congestion.tcl
# The record of runs t32 and t33 reads its markers (edges over, tracks of
# overflow, edges over by more than 60 and the nets that cross them).
source flow/common.tcl
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set taken 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || ![string match CTS_NDR* [$rule getName]]} {
    continue
  }
  if {$::env(PROBE_RULES) eq "all" || $::env(PROBE_RULES) eq [$net getName]} {
    $net setNonDefaultRule NULL
    incr taken
  }
}
puts "rules taken off $taken nets"
set_routing_adjustments
global_route -congestion_iterations 0 -allow_congestion -congestion_report_file $::env(PROBE_MARKERS)
