# Timing views of one mode at every corner: the netlist, its SPEF and the SDC

set level $::env(LEVEL)
set mode $::env(TIMING_MODE)
set step $::env(TIMING_STEP)
set out_dir $::env(TIMING_OUT)
set corners {SS TT FF}
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# Liberty by corner (scripts/kit_libs.tcl)
source [file dirname [file normalize [info script]]]/kit_libs.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach lib [kit_libs $corner] {
    read_liberty -corner $corner $lib
  }
  foreach macro $::env(TIMING_MACRO_LIBS) {
    read_liberty -corner $corner [string map [list CORNER $corner] $macro]
  }
}

# Netlist and parasitics
read_verilog $::env(TIMING_NETLIST)
link_design $level
foreach corner $corners {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(TIMING_SPEF)]
}

# Constraints
# The committed SDC is read with its mode named, as sign-off reads it, and
# written out whole. The check reads the written file alone.
set sdc_file $out_dir/${level}_$mode.sdc
if {$step eq "write"} {
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  foreach sdc $::env(TIMING_SDC) {
    read_sdc $sdc
  }
  write_sdc -no_timestamp -digits 3 $sdc_file.body
  set body [open $sdc_file.body]
  set text [read $body]
  close $body
  file delete $sdc_file.body
  set out [open $sdc_file w]
  puts $out "# $level constraints, mode $mode, for the netlist and SPEF of this hand-off"
  puts $out "# Times in ps and capacitances in fF. Port delays count from the named register's clock pin."
  puts $out "set_units -time ps -capacitance fF"
  puts -nonewline $out $text
  close $out
  puts "wrote $sdc_file"
  exit 0
}
read_sdc $sdc_file

# Ports, for the comparison with the LEF and the Liberty
set ports {}
foreach port [get_ports *] {
  lappend ports [list [get_full_name $port] [get_property $port direction]]
}
set out [open $out_dir/ports.tsv w]
foreach port [lsort -dictionary -index 0 $ports] {
  puts $out [join $port \t]
}
close $out

# Annotation
# Ports without a load have nothing to annotate and are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part eq "" ? "none" : "partial"}]
  } elseif {[regexp {^ (\S+)$} $line -> driver] && $section ne ""} {
    set pin [get_pins -quiet $driver]
    set net [expr {$pin eq "" ? [get_nets -quiet $driver] : [get_nets -quiet -of_objects $pin]}]
    if {$section eq "partial" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0)} {
      lappend unannotated $driver
    }
  }
}
puts "annotation: [llength $unannotated] loaded drivers not fully annotated [lrange $unannotated 0 4]"
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] loaded nets have no or partial parasitics"
}

# Constraint coverage
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set coverage [string trim [sta::redirect_string_end]]
if {$coverage ne ""} {
  puts $coverage
  fail "check_setup reports unconstrained or unclocked logic in mode $mode"
} else {
  puts "check_setup: no unconstrained endpoint, unclocked register, loop or clock conflict"
}

# Reference registers of the port delays, by direction, limit and port
proc reference_pins {sdc_file} {
  set refs {}
  set text [open $sdc_file]
  foreach line [split [read $text] \n] {
    if {[regexp {^set_(input|output)_delay .* -(min|max) .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} $line -> direction limit pin port]} {
      dict set refs "$direction $limit $port" $pin
    }
  }
  close $text
  return $refs
}

proc clock_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 [get_pins $pin]
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

# The written SDC names one reference register for all three corners, where
# sign-off takes one a corner (the register nearest the mean arrival), so
# port paths move by the difference of the two registers' arrivals. The
# largest difference, early or late, bounds the slack step's comparison.
set written_refs [reference_pins $sdc_file]
if {[dict size $written_refs] == 0} {
  fail "no port delay with a reference register in $sdc_file"
}
set offsets {}
foreach corner $corners {
  set effective $::env(TIMING_SIGNOFF_DIR)/timing/$mode/$corner/effective.sdc
  if {![file exists $effective]} {
    fail "missing $effective"
    continue
  }
  set signed_refs [reference_pins $effective]
  if {[lsort [dict keys $written_refs]] ne [lsort [dict keys $signed_refs]]} {
    fail "the port delays with a reference register differ from sign-off's at $corner"
    continue
  }
  set pairs {}
  dict for {key pin} $written_refs {
    lappend pairs [list $pin [dict get $signed_refs $key]]
  }
  set offset 0.0
  set read 1
  foreach pair [lsort -unique $pairs] {
    set written_arrival [clock_arrival [lindex $pair 0] $corner]
    set signed_arrival [clock_arrival [lindex $pair 1] $corner]
    if {[llength $written_arrival] != 2 || [llength $signed_arrival] != 2} {
      fail "no rising clock arrival at $pair at $corner"
      set read 0
      continue
    }
    foreach written $written_arrival signed $signed_arrival {
      set offset [expr {max($offset, abs($written - $signed))}]
    }
    puts [format "reference %s %s: %s against sign-off's %s, arrivals %s and %s ps" $mode $corner \
      [lindex $pair 0] [lindex $pair 1] [join $written_arrival :] [join $signed_arrival :]]
  }
  if {$read} {
    dict set offsets $corner $offset
  }
}

# Slack at every corner
set out [open $out_dir/slack_$mode.tsv w]
puts $out "mode\tcorner\tsetup_ps\thold_ps\treference_offset_ps"
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  set offset [expr {[dict exists $offsets $corner] ? [format %.2f [dict get $offsets $corner]] : "unread"}]
  puts $out [format "%s\t%s\t%.2f\t%.2f\t%s" $mode $corner $setup $hold $offset]
  puts [format "slack %s %s: setup %.2f ps, hold %.2f ps, reference offset %s ps" $mode $corner $setup $hold $offset]
}
close $out

if {[llength $failures] > 0} {
  puts "TIMING VIEWS FAIL ($level, $mode)"
  exit 1
}
puts "TIMING VIEWS PASS ($level, $mode)"
