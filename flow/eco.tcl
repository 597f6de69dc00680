# ECO on the routed database: repair on extracted parasitics, then a new
# detailed route

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock.tcl
source [file dirname [info script]]/nets.tcl

read_db $build/8_route.odb
read_timing_views {slow fast}
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_dont_use_cells
set block [ord::get_db_block]
rename_nets_apart

# Extracted parasitics
# The same extraction as the final stage's, so that the repair sees the
# slews and delays that sign-off reads.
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
# The global router has no state after read_db, so the first call routes
# every net again and the later one reroutes the nets that the repair
# touched.
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Legalization moves only new and resized cells: every cell that the
# repair left as it was is locked around it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}$placement_options
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed [expr {[llength [$block getInsts]] - [llength $locked]}]
utl::info FLW 160 "[llength $locked] cells kept in place, $changed new, resized or fixed"
global_route -end_incremental -congestion_report_file $build/reports/8_eco_congestion.rpt

# New detailed route
# detailed_route reroutes every net that has a guide and treats the old
# wires as obstacles of other nets: with only the touched nets' wires
# removed, the shard's first ECO (run s8e) reached 2.15 million
# violations. Every signal wire therefore goes, and the router draws the
# whole level again from the new guides.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
utl::info FLW 162 "$cleared signal nets cleared for the new detailed route"
detailed_route -output_drc $build/reports/8_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1

set violations [route_violations $build/reports/8_eco_drc.rpt]
set out [open $build/reports/8_eco.rpt w]
puts $out "detailed routing violations after the ECO: $violations"
close $out
if {$violations > 0} {
  write_db $build/8_eco_violations.odb
  utl::error FLW 161 "the ECO route leaves $violations violations, see $build/reports/8_eco_drc.rpt"
}
write_stage 8_eco
