# Clock insertion of a level from its clock ports, one corner a session

set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set corner $::env(INSERTION_CORNER)
set out_file $::env(INSERTION_OUT)

# Nominal delays from a sharp edge
# The level's Liberty views are written without the SDC's port drivers, and
# write_timing_model leaves the 5% derates out of its clock tree paths, so
# both are left out here too. With them the shard's latest clk arrival at SS
# reads 316.6 ps against 273.3 ps nominal.
proc set_driving_cell {args} {}
proc set_timing_derate {args} {}

# Design
# The top is read flat, each shard copy with its own netlist and SPEF, so
# that the shards' own trees count in full.
if {$level eq "fcl_top"} {
  set ::env(FLAT_CORNER) $corner
  set ::env(FLAT_MODE) func
  set ::flat_load_only 1
  source $root/scripts/flat_sta.tcl
  if {[llength $failures] > 0} {
    puts "INSERTION FAIL: [join $failures {; }]"
    exit 1
  }
} else {
  source $root/scripts/kit_libs.tcl
  foreach lib [kit_libs $corner] {
    read_liberty $lib
  }
  read_verilog $::env(INSERTION_NETLIST)
  link_design $level
  read_spef $::env(INSERTION_SPEF)
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  read_sdc $root/constraints/$level.sdc
}

# Mean arrival at the level's own registers
# The port budgets count from the mean arrival at the registers outside the
# macros and, at the top, outside the shard copies, so the mean is taken
# over the rising-edge registers of each clock there.
sta::worst_slack_cmd max
set means {}
foreach clock [all_clocks] {
  set values {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[string match u_shard* [get_full_name $pin]] ||
        [string match fakeram* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\S+ (\S+) \^ \(clock} [$path tag] -> path_clock] && $path_clock eq [get_name $clock]} {
        lappend values [expr {[$path arrival] * 1e12}]
        break
      }
    }
    $paths finish
  }
  if {[llength $values] > 0} {
    dict set means [get_name $clock] [format %.3f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    puts "mean arrival [get_name $clock] $corner: [dict get $means [get_name $clock]] ps over [llength $values] registers"
  }
}

# Earliest and latest arrival at any register clock pin
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 3
set text [sta::redirect_string_end]
set out [open $out_file w]
puts $out "clock\tport\tcorner\tfrom\tto\tmin_ps\tmax_ps\tmean_ps"
set clock ""
set edges ""
foreach line [split $text \n] {
  if {[regexp {^Clock (\S+)} $line -> name]} {
    set clock $name
  } elseif {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
    set edges [list $from $to]
  } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $line -> early late]} {
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set mean [expr {$edges eq {rise rise} && [dict exists $means $clock] ? [dict get $means $clock] : "-"}]
    puts $out [join [list $clock $port $corner {*}$edges $early $late $mean] \t]
    puts "insertion $clock ($port) $corner $from -> $to: $early to $late ps"
  }
}
close $out
puts "INSERTION PASS ($level at $corner)"
