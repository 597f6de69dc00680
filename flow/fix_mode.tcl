# Last repair in one sign-off mode, on the final route's extraction
#
# Two sessions of the fix stage (flow/fix.tcl) for each mode: with
# FIX_STEP extract, one reads FIX_INPUT and writes its extraction; with
# FIX_STEP repair, the other reads FIX_INPUT and that SPEF, then the SDC in
# the mode FIX_MODE after the SPEF as sign-off does,
# repairs hold in that mode and, in the modes of fix_setup_modes, slew,
# capacitance and setup too, then legalizes only new and changed cells.
# Every net that the repair changed loses its wire and guides, so that the
# next session's extraction does not read a wire to pins that left it, and
# the route session routes it again. Writes FIX_OUTPUT and the changed nets'
# names to FIX_OUTPUT with .txt for .odb.
#
# A net that an earlier session of the stage changed has no wire here, so
# the extraction gives it none, and this session times it by its pins'
# load alone. Such nets are the new buffers' nets and the nets that they
# cut, a few hundred at most.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock.tcl
source [file dirname [info script]]/nets.tcl
source [file dirname [info script]]/fix_settings.tcl
source [file dirname [info script]]/vt_swaps.tcl

set mode $::env(FIX_MODE)
set output $::env(FIX_OUTPUT)
set spef [file rootname $output].spef
read_db $::env(FIX_INPUT)
read_timing_views {slow fast}
if {[info exists ::env(FIX_SWAPS)]} {
  apply_vt_swaps $::env(FIX_SWAPS)
}
set_wire_parasitics
set_dont_use_cells
set block [ord::get_db_block]
rename_nets_apart

# The extraction runs in a session of its own, which writes only the SPEF:
# it rewrites the wires in the database, and a database written after it
# made the detailed router of the fix stage's route read 865,950
# violations at half of its first pass (run s26), as the earlier tries of
# an incremental route had.
if {$::env(FIX_STEP) eq "extract"} {
  write_extracted_spef $spef
  exit
}
read_spef_corners $spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
unset ::SIGNOFF_MODE
set report $build/reports/8_fix_$mode.rpt
report_corner_slacks $report.before

set before [cell_states]
set pins_before [net_pins]
if {$mode in $fix_setup_modes} {
  # A net that repair_design makes here carries no extraction, so the
  # buffer that it puts on a long net is sized by pin load alone: in run
  # t27 the mbist session split the 234 um repeater net of test_si[11]
  # between two BUFx16f with a BUFx2, whose 153 um to the far BUFx16f read
  # 358.8 ps at SS after the stage's route (sign-off's limit is 320). Its
  # buffers are therefore at least the ECO's wire buffer (eco_net_buffer,
  # BUFx6f).
  set small_buffers [get_lib_cells $fix_small_buffers]
  set_dont_use $small_buffers
  with_case_ports_free { repair_design -slew_margin $fix_slew_margin -cap_margin $fix_cap_margin }
  unset_dont_use $small_buffers
  set_dont_use_cells
  repair_timing -setup -setup_margin $fix_setup_margin -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin
legalize_changed $before

set changed [changed_nets $before $pins_before]
set cleared 0
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
  $net clearGuides
}
set new_cells [expr {[llength [$block getInsts]] - [dict size $before]}]
utl::info FLW 190 "$mode: $new_cells new cells, [llength $changed] changed nets, $cleared of them lose their wires"
report_corner_slacks $report
set out [open $report a]
puts $out "\n$mode: $new_cells new cells, [llength $changed] changed nets, $cleared of them lose their wires"
close $out

set out [open [file rootname $output].txt w]
puts $out [join [lsort $changed] \n]
close $out
write_db $output
