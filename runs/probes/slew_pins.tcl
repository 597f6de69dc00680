# Probe: slews of named pins and the corner slacks of a routed database
#
# Reads CHECK_DB, extracts it as the flow's stages do (BUILD/check.spef),
# reads it at both corners with the SDC of mode func after the SPEF, prints
# the larger slew of SS and FF at each pin named in CHECK_PINS and writes
# the corner slacks to BUILD/check_slacks.rpt. Run from the repository with
# LEVEL, BUILD (a folder of its own), THREADS and SDC_FILES set as for a
# flow stage. The record of runs s32 and t34 gives its output on s32's fix
# stage database and on the slew stage's database made from it.
source flow/common.tcl
source flow/nets.tcl
source flow/clock.tcl
read_db $::env(CHECK_DB)
rename_nets_apart
write_extracted_spef $build/check.spef
read_timing_views {slow fast}
set_wire_parasitics
read_spef_corners $build/check.spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_constraints
unset ::SIGNOFF_MODE
foreach name $::env(CHECK_PINS) {
  set pin [sta::find_pin $name]
  if {$pin in {"" NULL}} { puts "CHECK $name: no such pin"; continue }
  puts [format "CHECK %s slew_max %.1f ps" $name [get_property $pin slew_max]]
}
report_corner_slacks $build/check_slacks.rpt
