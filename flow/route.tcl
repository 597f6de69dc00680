# Detailed routing

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock.tcl

read_db $build/7_groute.odb
read_timing_views {slow fast}
set ::clock_tree_built 1
read_constraints
set_wire_parasitics

# Detailed routing
# The router follows the guides that global routing left in the database,
# on the layers that set_wire_parasitics gives.
detailed_route -output_drc $build/reports/8_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# Routing violations
# The router's own count is read from its report. A violation left after
# the last iteration fails the stage, after the database is kept for
# inspection under a name of its own.
set violations [route_violations $build/reports/8_route_drc.rpt]
set out [open $build/reports/8_route.rpt w]
puts $out "detailed routing violations: $violations"
close $out
if {$violations > 0} {
  write_db $build/8_route_violations.odb
  utl::error FLW 140 "detailed routing leaves $violations violations, see $build/reports/8_route_drc.rpt"
}

write_stage 8_route
