# Probe: setup at SS of the top's ready ports on a routed database
#
# Reads BUILD/8_eco.odb with the VT stage's extraction (BUILD/tmp/8_vt.spef,
# written before its swaps) at the slow corner, and prints the worst setup
# slack of ing0_tready, ing1_tready and lrn_ready and the path to lrn_ready.
# Run from the repository with LEVEL=fcl_top, BUILD (the top's build folder),
# THREADS and SDC_FILES set as for a flow stage. The record of run t33 gives
# its output on t33's databases.
source flow/common.tcl
source flow/clock.tcl
source flow/nets.tcl
read_db $::env(BUILD)/8_eco.odb
read_timing_views slow
read_spef -corner slow $::env(BUILD)/tmp/8_vt.spef
set ::clock_tree_built 1
read_constraints
foreach port {ing0_tready ing1_tready lrn_ready} {
  puts [format "PORT %-12s %.1f" $port [expr {min([get_property [get_ports $port] slack_max_rise], [get_property [get_ports $port] slack_max_fall])}]]
}
report_checks -to [get_ports lrn_ready] -format full_clock_expanded
