# Slew stage: nets slowed by their wire on the fix stage's route (a
# top-only stage between the fix stage and the final stage)
#
# The fix stage's slew repair (repair_design) times a net on its
# extraction but can only size its driver or buffer it by pin load, so a
# two-pin net whose wire sets its edge keeps it. In run t33 two repeater
# nets of the top's west side, each about 158 um from a BUFx16f to the next
# BUFx16f, read 394.6 ps at wire20531/A (from wire17510) and 354.5 ps at
# wire20530/A (from wire17517) at SS in the VT stage's extraction; the fix stage
# found both and changed neither, and sign-off read the same two pins over
# its 320 ps limit in every mode and corner. This stage reads the fix
# stage's route as the final stage does (extraction, then the SDC of mode
# func after the SPEF) and gives each net with an input pin at
# slew_stage_limit ps or more a buffer midway between its driver and the
# centre of its sinks, driving every sink, as the ECO does on its own
# route (flow/eco.tcl, data nets slowed by their wire). The new buffers
# are legalized alone, the nets that change lose their wires, and a route
# of those nets alone follows, as in the fix stage. The stage judges
# nothing: sign-off reads the result.
#
# Steps, by SLEW_STEP: none (this driver), extract, repair, route. The
# extraction runs in a session of its own and the route in another, for the
# reasons given in flow/fix.tcl. Where no net is found the repair session
# writes its input unchanged as the stage's database.
#
# The midway buffer is flow/eco.tcl's rule and the route session's clearing
# of pins without access points is flow/fix_route.tcl's, written again here:
# as procedures of flow/nets.tcl they would rerun the shard's ECO, VT, fix
# and final stages, which read that file.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/nets.tcl

# Sinks at or over this slew (ps, the larger of SS and FF) get a buffer;
# sign-off's limit is 320 ps at every corner.
set slew_stage_limit 300.0
# A lower limit, for a run of the stage outside the flow that must find nets
if {[info exists ::env(SLEW_STAGE_LIMIT)]} {
  set slew_stage_limit $::env(SLEW_STAGE_LIMIT)
}
# The buffer, the ECO's wire buffer of the level
set slew_stage_buffer $eco_net_buffer
# Routes of the stage's nets, each after the last stopped on pins without
# access points
set slew_route_attempts 4

set report $build/reports/8_slew.rpt
set spef $build/tmp/8_slew.spef
set repaired $build/tmp/8_slew_repair.odb
set nets_file $build/tmp/8_slew_nets.txt
set pins_file $build/tmp/8_slew_clear_pins.txt
set step [expr {[info exists ::env(SLEW_STEP)] ? $::env(SLEW_STEP) : ""}]

proc run_step {step log args} {
  exec -ignorestderr env SLEW_STEP=$step {*}$args \
    openroad -no_init -no_splash -threads $::env(THREADS) -exit \
    -log $log $::flow_dir/slew.tcl >@ stdout
}

switch -- $step {
  "" {
    file mkdir $build/tmp
    close [open $report w]
    file delete -force $nets_file
    run_step extract $build/logs/8_slew_extract.log
    run_step repair $build/logs/8_slew_repair.log
    if {![file exists $nets_file]} {
      utl::error FLW 240 "the slew stage's repair session wrote no $nets_file"
    }
    set in [open $nets_file]
    set nets [string trim [read $in]]
    close $in
    if {$nets eq ""} {
      exit
    }
    close [open $pins_file w]
    set pins {}
    for {set attempt 1} {$attempt <= $slew_route_attempts} {incr attempt} {
      set log $build/logs/8_slew_route_$attempt.log
      if {![catch {run_step route $log} message]} {
        exit
      }
      if {[string match {*killed: kill signal*} $message]} {
        utl::error FLW 241 "the slew stage's route was killed from outside, see $log: $message"
      }
      # A pin without an access point is mended by routing its net again
      # (flow/fix.tcl).
      set in [open $log]
      set text [read $in]
      close $in
      set new {}
      foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        if {$pin ni $pins} {
          lappend new $pin
        }
      }
      if {[llength $new] == 0} {
        utl::error FLW 242 "the slew stage's route failed, see $log: $message"
      }
      lappend pins {*}$new
      set out [open $pins_file w]
      puts $out [join $pins \n]
      close $out
      set out [open $report a]
      puts $out "route attempt $attempt stopped on pins without access points: $new"
      close $out
    }
    utl::error FLW 243 "the slew stage's route failed $slew_route_attempts times, see $report"
  }

  extract {
    read_db $build/$::env(SLEW_INPUT_STAGE).odb
    rename_nets_apart
    write_extracted_spef $spef
  }

  repair {
    source $flow_dir/clock.tcl
    read_db $build/$::env(SLEW_INPUT_STAGE).odb
    read_timing_views {slow fast}
    set_wire_parasitics
    set_dont_use_cells
    set block [ord::get_db_block]
    rename_nets_apart
    read_spef_corners $spef
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE func
    read_constraints
    unset ::SIGNOFF_MODE
    report_corner_slacks $report.before

    # Signal nets with a wire, driven by a standard cell, with an input pin
    # of a standard cell at the limit or over it, each with its driver and
    # its slowest such pin
    set slow_nets [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
      }
      set iterm [driver $net]
      if {$iterm eq "" || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} {
          continue
        }
        set name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
        set pin [sta::find_pin $name]
        if {$pin in {"" NULL} || [sta::is_clock $pin]} {
          continue
        }
        set slew [expr {[get_property $pin slew_max]}]
        if {$slew >= $slew_stage_limit &&
            (![dict exists $slow_nets [$net getName]] || $slew > [lindex [dict get $slow_nets [$net getName]] 2])} {
          dict set slow_nets [$net getName] [list $iterm $name $slew]
        }
      }
    }

    set before [cell_states]
    set pins_before [net_pins]
    set out [open $report a]
    set count 0
    dict for {name found} $slow_nets {
      lassign $found iterm sink_name slew
      set net [$block findNet $name]
      set sinks [lmap sink [$net getITerms] {expr {[$sink isInputSignal] ? $sink : [continue]}}]
      lassign [$iterm getAvgXY] - dx dy
      set sx 0.0
      set sy 0.0
      foreach sink $sinks {
        lassign [$sink getAvgXY] - x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set x [expr {([um $dx] + [um $sx] / [llength $sinks]) / 2}]
      set y [expr {([um $dy] + [um $sy] / [llength $sinks]) / 2}]
      set buffer slew_net_buffer_$count
      insert_buffer -buffer_cell $slew_stage_buffer -net $name -load_pins [sta_pins $sinks] \
        -location [list [format %.3f $x] [format %.3f $y]] -buffer_name $buffer -net_name ${buffer}_net
      puts $out [format "%s: driver %s, %d sinks, %s at %.1f ps; %s at (%.2f, %.2f) um" $name \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [llength $sinks] $sink_name $slew \
        $buffer $x $y]
      incr count
    }
    puts $out "$count nets with an input pin at $slew_stage_limit ps or more at SS or FF, one $slew_stage_buffer each"
    close $out
    utl::info FLW 244 "$count nets slowed by their wire: [dict keys $slow_nets]"

    if {$count == 0} {
      set out [open $nets_file w]
      close $out
      write_stage 8_slew
      exit
    }
    legalize_changed $before
    set changed [changed_nets $before $pins_before]
    foreach name $changed {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $net clearGuides
    }
    set out [open $report a]
    puts $out "[llength $changed] nets lose their wires: $changed"
    close $out
    write_db $repaired
    set out [open $nets_file w]
    puts $out [join $changed \n]
    close $out
  }

  route {
    read_db $repaired
    read_timing_views {slow fast}
    set ::clock_tree_built 1
    read_constraints
    set_wire_parasitics
    set block [ord::get_db_block]
    set cleared {}
    set in [open $pins_file]
    foreach name [split [string trim [read $in]] \n] {
      if {$name eq ""} {
        continue
      }
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 245 "pin $name named by the router: no such instance"
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 246 "pin $name named by the router: no such pin or no net"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $net clearGuides
      lappend cleared [$net getName]
    }
    close $in
    set unrouted [unrouted_nets]
    utl::info FLW 247 "[llength $unrouted] nets to route, [llength $cleared] of them for pins without access: $cleared"
    set_routing_adjustments
    global_route -verbose -congestion_report_file $build/reports/8_slew_congestion.rpt
    detailed_route -output_drc $build/reports/8_slew_drc.rpt -droute_end_iter $route_iterations -verbose 1
    set out [open $report a]
    puts $out "route: [llength $unrouted] nets routed again ([llength $cleared] for pins without access)"
    close $out
    stop_on_route_faults 8_slew $build/reports/8_slew_drc.rpt $report "the slew stage's route" 248
    write_stage 8_slew
  }

  default {
    utl::error FLW 249 "unknown SLEW_STEP $step"
  }
}
