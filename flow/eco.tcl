# ECO on the routed database: repair on extracted parasitics, reroute what moved

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock.tcl

read_db $build/8_route.odb
read_timing_views {slow fast}
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set block [ord::get_db_block]

# Extracted parasitics
file mkdir $build/tmp
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/tmp/8_eco_before.spef
read_spef -corner slow $build/tmp/8_eco_before.spef
read_spef -corner fast $build/tmp/8_eco_before.spef
report_corner_slacks $build/reports/8_eco_before.rpt

# Cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement {*}$placement_options

# Wires of every net on a new, moved or resized cell go, so that the router
# connects them again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 160 "[dict size $touched] nets rerouted after the repair"
global_route -end_incremental
detailed_route -output_drc $build/reports/8_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1

set violations [route_violations $build/reports/8_eco_drc.rpt]
if {$violations > 0} {
  write_db $build/8_eco_violations.odb
  utl::error FLW 161 "the ECO route leaves $violations violations, see $build/reports/8_eco_drc.rpt"
}
write_stage 8_eco
