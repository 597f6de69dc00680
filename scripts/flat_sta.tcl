# Flat timing of the block, the top with its eight shards, at one corner

set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Inputs
# The sign-off command writes each level's netlist and parasitics under its
# own output folder, and the folders can be pointed elsewhere.
set corner [setting FLAT_CORNER SS]
set mode [setting FLAT_MODE func]
set shard_dir [setting FLAT_SHARD_DIR $root/build/signoff/fcl_shard]
set top_dir [setting FLAT_TOP_DIR $root/build/signoff/fcl_top]
set report_dir [setting FLAT_REPORT_DIR $root/build/flat]
set shard_copies {u_shard0 u_shard1 u_shard2 u_shard3 u_shard4 u_shard5 u_shard6 u_shard7}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $report_dir

if {$corner ni {SS TT FF}} {
  puts "FLAT TIMING FAIL: unknown corner '$corner'"
  exit 1
}
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
set inputs [list $lib_dir/fakeram_256x128.lib \
  $shard_dir/layout/final.v $shard_dir/parasitics/$corner.spef \
  $top_dir/layout/final.v $top_dir/parasitics/$corner.spef]
foreach file $inputs {
  if {![file exists $file]} {
    puts "FLAT TIMING FAIL: $file does not exist"
    exit 1
  }
}

# Liberty of the corner (scripts/kit_libs.tcl)
source $root/scripts/kit_libs.tcl
foreach lib [kit_libs $corner] {
  read_liberty $lib
}

# Netlists
read_verilog $shard_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design fcl_top

set failures {}
set unresolved {}
set leaf_count 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  incr leaf_count
  if {[[$inst cell] liberty_cell] eq "NULL"} {
    lappend unresolved "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
foreach copy $shard_copies {
  set found [get_cells -quiet $copy]
  if {[llength $found] != 1 || ![get_property $found is_hierarchical]} {
    lappend unresolved "$copy is not a linked fcl_shard"
  }
}
if {[llength $unresolved] > 0} {
  puts "FAIL link: [llength $unresolved] cells without a Liberty view: [lrange $unresolved 0 4]"
  puts "FLAT TIMING FAIL ($check at $corner)"
  exit 1
}

# Parasitics
# Each shard copy reads the shard's own file under its instance. A file
# written from a flat layout whose names hold a slash has the divider |. Read
# with that divider, the timer finds none of those names (run t12: 27 nets
# of the cells that the tree stage put into the kept clock mux module, whose
# names begin u_axil_clock_mux/), so such a file is read from a copy with the
# divider / and each slash of a name escaped, as the netlist has it.
proc read_parasitics {file args} {
  set divider /
  set text [open $file]
  while {[gets $text line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $text
  if {$divider ne "/"} {
    set copy $::report_dir/[file rootname [file tail $file]]_[incr ::parasitics_copies].spef
    set in [open $file]
    set out [open $copy w]
    set body 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\*DIVIDER\s} $line]} {
        set line "*DIVIDER /"
      } elseif {[regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} {
        set body 1
      }
      if {$body} {
        set line [string map [list / \\/ $divider /] $line]
      }
      puts $out $line
    }
    close $in
    close $out
    set file $copy
  }
  read_spef {*}$args $file
}
set parasitics_copies 0

read_parasitics $top_dir/parasitics/$corner.spef
foreach copy $shard_copies {
  read_parasitics $shard_dir/parasitics/$corner.spef -path $copy
}

# Constraints of the mode, functional by default
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source $root/constraints/fcl_top.sdc
foreach extra [setting FLAT_EXTRA_SDC ""] {
  source $extra
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Nets left without parasitics
# An input port with no load (unused tkeep bits, chains not yet stitched)
# has nothing to annotate and is left out of the count. Note that a net
# named like an instance is read only in part, because the reader takes
# its nodes (NAME:1) for pins of that instance. Up to this many unannotated
# or partly annotated drivers are accepted, and every one is listed.
set unannotated_limit 10

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set partial {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part eq "" ? "none" : "partial"}]
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "partial"} {
      lappend partial $driver
    } elseif {$section eq "none"} {
      set pin [get_pins -quiet $driver]
      set net [expr {$pin eq "" ? [get_nets -quiet $driver] : [get_nets -quiet -of_objects $pin]}]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend unannotated $driver
      }
    }
  }
}
set unannotated_count [expr {[llength $unannotated] + [llength $partial]}]
if {$unannotated_count > $unannotated_limit} {
  lappend failures "parasitics: [llength $unannotated] loaded nets unannotated and [llength $partial] partly annotated, limit $unannotated_limit in all: [lrange [concat $unannotated $partial] 0 7]"
}

# The clock tree check reads the design the same way and stops here.
if {[info exists ::flat_load_only]} {
  return
}

# Slack and paths
set side [expr {$check eq "setup" ? "max" : "min"}]
# The functional mode's report keeps its name, which the integration
# figures read; the other modes' carry the mode.
if {$mode eq "func"} {
  set report $report_dir/flat_${check}_$corner.rpt
} else {
  set report $report_dir/flat_${check}_${corner}_$mode.rpt
}
set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
set out [open $report w]
puts $out "Flat $check at $corner, mode $mode, [llength $shard_copies] shard copies, $leaf_count leaf cells"
puts $out [format "WNS %.1f ps" $worst]
puts $out [format "TNS %.1f ps" $total]
puts $out "unannotated drivers [llength $unannotated] with loads, [llength $partial] partly annotated (limit $unannotated_limit in all)\n"
puts $out $annotation
close $out
sta::redirect_file_append_begin $report
report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1
sta::redirect_file_end

if {$worst < 0} {
  lappend failures [format "%s: WNS %.1f ps, TNS %.1f ps at %s" $check $worst $total $corner]
}

# Verdict
puts [format "flat %s at %s: WNS %.1f ps, TNS %.1f ps, %d leaf cells, %d drivers not fully annotated" \
  $check $corner $worst $total $leaf_count $unannotated_count]
set out [open $report a]
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
    puts $out "FAIL $failure"
  }
  puts "FLAT TIMING FAIL ($check at $corner, report $report)"
  puts $out "FLAT TIMING FAIL"
  close $out
  exit 1
}
puts "FLAT TIMING PASS ($check at $corner, report $report)"
puts $out "FLAT TIMING PASS"
close $out
