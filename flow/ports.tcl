# Gates of output port cones placed far from their port (a top-only stage
# between the detailed route and the ECO)
#
# The global placer sets a gate at the median of its nets, so a gate with
# three inputs from one place and its output going to the far edge of the
# die sits with its inputs. At the top of run t33, ports_open (fcl_top:
# core_rst_n & table_ready_q & ~mbist_close) became one OR4 at (309.6, 263.5)
# um beside table_ready_q and fcl_mbist_ctrl's flops, while core_rst_n comes
# from the reset synchronizer at (87.0, 266.8) and the OR4's only loads are
# the three NOR2 gates of ing0_tready, ing1_tready and lrn_ready at x 8.7 to
# 19.7 um on the west edge. The synchronizer's path went out 220 um and back
# 300 um, and after the global route stage's repair it missed setup at SS by
# 75.1 ps at lrn_ready (69.7 ps at ing0_tready). With the gate moved, the
# ECO's database read +84.7, +95.6 and +50.1 ps at ing0_tready, ing1_tready
# and lrn_ready in the VT stage's extraction. No repair moves a gate, and the
# detour was the same before repair, so this stage moves such gates.
#
# For each port named below, the gate that drives it through buffers is
# found, and from each of that gate's inputs the next gate back, through
# buffers (a BUFx cell). Such a gate is moved when it lies more than
# port_gate_reach um from the centre of the gates that its output reaches
# through buffers and all of those lie within port_gate_reach / 2 of that
# centre. Its output buffers are removed, so that it drives those gates
# directly; an input that it takes through buffers is taken from the net
# ahead of the first buffer instead, and a buffer left without a load goes.
# The gate is set at that centre and legalized alone. Every net that this
# changes loses its wire, and the ECO stage, which routes every signal net
# but the untouched clock nets again, repairs and routes them.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock.tcl
source [file dirname [info script]]/nets.tcl

set port_gate_ports {ing0_tready ing1_tready lrn_ready}
set port_gate_reach 100.0

read_db $build/8_route.odb
read_timing_views slow
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set block [ord::get_db_block]

# Setup slack at SS of each named port, on the placement estimate
proc report_port_slacks {report} {
  set out [open $report a]
  foreach port $::port_gate_ports {
    set slack [expr {min([get_property [get_ports $port] slack_max_rise], [get_property [get_ports $port] slack_max_fall])}]
    puts $out [format "%-14s setup %8.1f ps (placement estimate)" $port $slack]
  }
  close $out
}

proc is_buffer {inst} {
  return [string match BUFx* [[$inst getMaster] getName]]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc input_iterms {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}
# The first driver back from a net through buffers: {instance net}, where
# net is the output net of that driver
proc gate_behind {net} {
  while {1} {
    set iterm [driver $net]
    if {$iterm eq ""} {
      return {}
    }
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      return [list $inst $net]
    }
    set net [[lindex [input_iterms $inst] 0] getNet]
  }
}
# Buffers and other loads that a net reaches through buffers
proc tree_of {net buffers_var loads_var} {
  upvar 1 $buffers_var buffers $loads_var loads
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend buffers $inst
      tree_of [output_net $inst] buffers loads
    } else {
      lappend loads $iterm
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend loads {*}[$net getBTerms]
  }
}

estimate_parasitics -placement
report_corner_slacks $build/reports/8_ports_before.rpt
report_port_slacks $build/reports/8_ports_before.rpt
set before [cell_states]
set pins_before [net_pins]

# Gates to move
set moves [dict create]
foreach port $port_gate_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 220 "port $port not found"
  }
  lassign [gate_behind [$bterm getNet]] port_gate -
  if {$port_gate eq ""} {
    utl::error FLW 221 "port $port: no gate drives it"
  }
  foreach iterm [input_iterms $port_gate] {
    lassign [gate_behind [$iterm getNet]] gate -
    if {$gate eq "" || [[$gate getMaster] isSequential] || [[$gate getMaster] isBlock]} {
      continue
    }
    set buffers {}
    set loads {}
    tree_of [output_net $gate] buffers loads
    if {[llength [lmap load $loads {expr {[string match *dbBTerm* $load] ? $load : [continue]}}]] > 0} {
      continue
    }
    set points [lmap load $loads {centre [$load getInst]}]
    set cx [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
    set spread [tcl::mathfunc::max {*}[lmap p $points {distance $p [list $cx $cy]}]]
    set away [distance [centre $gate] [list $cx $cy]]
    utl::info FLW 222 [format "port %s: gate %s (%s) %.1f um from its %d loads, which lie within %.1f um" \
      $port [$gate getName] [[$gate getMaster] getName] $away [llength $loads] $spread]
    if {$away > $port_gate_reach && $spread <= $port_gate_reach / 2} {
      dict set moves [$gate getName] [list $cx $cy [lmap b $buffers {$b getName}]]
    }
  }
}
if {[dict size $moves] == 0} {
  utl::info FLW 223 "no gate of the cones of $port_gate_ports lies beyond $port_gate_reach um from its loads"
}

# Moves
set removed 0
set reconnected 0
dict for {name move} $moves {
  lassign $move cx cy buffers
  set gate [$block findInst $name]
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
    incr removed [llength $buffers]
  }
  foreach iterm [input_iterms $gate] {
    set net [$iterm getNet]
    set first [driver $net]
    if {$first eq "" || ![is_buffer [$first getInst]]} {
      continue
    }
    lassign [gate_behind $net] - root
    set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
    disconnect_pin [$net getName] $pin
    connect_pin [$root getName] $pin
    incr reconnected
    # Buffers of the old branch left without a load
    while {[llength [lmap i [$net getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}]] == 0} {
      set buffer [[driver $net] getInst]
      if {![is_buffer $buffer]} {
        break
      }
      set up [[lindex [input_iterms $buffer] 0] getNet]
      delete_instance [$buffer getName]
      incr removed
      set net $up
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  $gate setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
  utl::info FLW 224 [format "%s set at (%.1f, %.1f) um" $name $cx $cy]
}
legalize_changed $before

# Every changed net loses its wire and guides
set cleared 0
foreach name [changed_nets $before $pins_before] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  incr cleared
}
utl::info FLW 225 "[dict size $moves] gates moved, $removed buffers removed, $reconnected inputs taken ahead of their buffers, $cleared nets lose their wires"
estimate_parasitics -placement
report_corner_slacks $build/reports/8_ports.rpt
report_port_slacks $build/reports/8_ports.rpt
set out [open $build/reports/8_ports.rpt a]
puts $out "[dict size $moves] gates moved ([dict keys $moves]), $removed buffers removed, $reconnected inputs taken ahead of their buffers, $cleared nets without wires (timing above: placement estimate, before the ECO buffers and repairs the changed nets)"
close $out
write_stage 8_ports
