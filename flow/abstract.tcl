# Views of a level: abstract LEF, or one timing view a session

source [file dirname [info script]]/common.tcl

set view $::env(VIEW)
set source $::env(ABSTRACT_SOURCE)
set abstract_dir $build/views
file mkdir $abstract_dir
read_db $source

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef

  # Obstructions over the whole outline
  # The bloated obstructions cover the bounding box of the level's own
  # shapes, which moves with every run of the level (s7 to s8 by 0.12 um at
  # the west edge). The top keeps the abstract that its floorplan read, so
  # each layer is blocked over the die instead and the abstract stays the
  # same from run to run.
  lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
  set die_rect [format "RECT  %g %g %g %g ;" $die_x0 $die_y0 $die_x1 $die_y1]
  set text [open $abstract_dir/$level.lef]
  set lines [split [read $text] \n]
  close $text
  set in_obs 0
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line $indent$die_rect
    }
    lappend kept $line
  }
  set out [open $abstract_dir/$level.lef w]
  puts -nonewline $out [join $kept \n]
  close $out

} else {
  # Constraints without driving cells
  # write_timing_model folds the input driving cell into every arc, which
  # makes hold at the top look about 25 ps better than it is, so the view
  # is written from a copy of the SDC with set_driving_cell taken out.
  set copies {}
  foreach sdc $::env(SDC_FILES) {
    set text [open $sdc]
    set command ""
    set kept {}
    foreach line [split [read $text] \n] {
      append command $line \n
      if {![info complete $command] || [string match {*\\} $line]} {
        continue
      }
      if {![regexp {^\s*set_driving_cell\s} $command]} {
        append kept $command
      }
      set command ""
    }
    close $text
    set copy $abstract_dir/[file rootname [file tail $sdc]]_$view.sdc
    set out [open $copy w]
    puts -nonewline $out $kept
    close $out
    lappend copies $copy
  }
  set ::env(SDC_FILES) $copies

  # Timing view of this corner alone
  set corner [dict get {SS slow TT typical FF fast} $view]
  # Views from the clock tree stage on carry the tree's latency
  set stage [[odb::dbStringProperty_find [ord::get_db_block] flow_stage] getValue]
  set ::clock_tree_built [expr {[string index $stage 0] >= 6}]
  read_timing_views $corner
  read_constraints
  set_wire_parasitics
  set spef [file rootname $source].spef
  if {$stage eq "9_final" && [file exists $spef]} {
    read_spef $spef
  } else {
    set_wire_rc -clock -layers $clock_rc_layers
    estimate_parasitics -placement
  }
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${level}_$view -cell_name $level \
    $abstract_dir/${level}_$view.lib
}
