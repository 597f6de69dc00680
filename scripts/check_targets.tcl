# Targets of a final level that the sign-off command does not measure

set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$root/build/$level"}]
set db_file [expr {[info exists ::env(TARGETS_DB)] ? $::env(TARGETS_DB) : "$build/9_final.odb"}]
set chains_file [expr {[info exists ::env(TARGETS_CHAINS)] ? $::env(TARGETS_CHAINS) : "$build/5_scan_chains.tsv"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}]
file mkdir $build/reports $build/logs

set failures 0
set lines {}
proc result {verdict item detail} {
  if {$verdict ne "PASS"} {
    incr ::failures
  }
  lappend ::lines [format "%-4s %-18s %s" $verdict $item $detail]
}

foreach file [list $db_file $chains_file] {
  if {![file exists $file]} {
    puts "TARGETS CHECK FAIL: $file does not exist"
    exit 1
  }
}

# Floorplan targets and scan chains
# Utilization, channels, orientation, the top's aspect, pin sides and layer
# settings come from the floorplan check, and chain balance and lockup
# latches from the chain check. Each runs in a session of its own on the same
# database, and its result lines are taken over here. The routed shard is
# held to 50 to 54%, the window around 52% that Ermine-FCL floorplan and
# power grid, section Sizing the outline, sets before the outline is resized.
proc run_check {name script verdict_pattern env_settings} {
  set log $::build/logs/check_targets_$name.log
  set command [list env LEVEL=$::level BUILD=$::build THREADS=$::threads {*}$env_settings \
    openroad -no_init -no_splash -threads $::threads -exit $::root/scripts/$script]
  catch {exec {*}$command >$log 2>@1}
  set text [open $log]
  set output [read $text]
  close $text
  set before $::failures
  foreach line [split $output \n] {
    if {[regexp {^(PASS|FAIL|OPEN)\s+(\S+)\s+(.*)$} $line -> verdict item detail]} {
      result $verdict $item $detail
    } elseif {[regexp {^INFO\s+(.*)$} $line -> detail]} {
      lappend ::lines "INFO $detail"
    }
  }
  if {![regexp -line "^$verdict_pattern PASS" $output] && $::failures == $before} {
    set last [lindex [regexp -all -inline -line "^$verdict_pattern.*" $output] end]
    result FAIL $name [expr {$last eq "" ? "did not finish, see $log" : $last}]
  }
}

set pending [expr {[info exists ::env(FLOORPLAN_PENDING)] ? $::env(FLOORPLAN_PENDING) : "$root/signoff/pending"}]
run_check floorplan check_floorplan.tcl "FLOORPLAN CHECK" \
  [list FLOORPLAN_DB=$db_file FLOORPLAN_DEF= FLOORPLAN_PENDING=$pending]
run_check scan_chains scan_chains.tcl "SCAN CHAIN CHECK" \
  [list SCAN_DB=$db_file SCAN_CHAINS=$chains_file]

read_db $db_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Routing layers of the wires
# Every signal wire, via and special wire of a signal net must stay at or
# below the locked top layer, which also keeps signals off M8 and M9.
set limits [open $root/signoff/$level.limits.toml]
regexp -line {^top_layer = "(M[0-9])"} [read $limits] -> top_layer
close $limits
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

proc layer_level {layer} {
  if {$layer eq "NULL"} {
    return 0
  }
  return [$layer getRoutingLevel]
}

set decoder [odb::dbWireDecoder]
set routed_nets 0
set highest 0
set offenders {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set net_highest 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set level_here [layer_level [[$decoder getTechVia] getTopLayer]]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set level_here [layer_level [[$decoder getVia] getTopLayer]]
      } elseif {$op in [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]} {
        continue
      } else {
        set level_here [layer_level [$decoder getLayer]]
      }
      set net_highest [expr {max($net_highest, $level_here)}]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getTechVia] ne "NULL"} {
        set layer [[$box getTechVia] getTopLayer]
      } elseif {[$box isVia]} {
        set layer [[$box getBlockVia] getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      set net_highest [expr {max($net_highest, [layer_level $layer])}]
    }
  }
  set highest [expr {max($highest, $net_highest)}]
  if {$net_highest > $top_level} {
    lappend offenders "[$net getName] up to [[$tech findRoutingLayer $net_highest] getName]"
  }
}
if {$routed_nets == 0} {
  result FAIL routing_layers "no signal net has a wire, so [file tail $db_file] is not routed"
} elseif {[llength $offenders] > 0} {
  result FAIL routing_layers "[llength $offenders] signal nets above $top_layer: [join [lrange $offenders 0 4] {, }]"
} else {
  result PASS routing_layers "$routed_nets routed signal nets, highest layer [[$tech findRoutingLayer $highest] getName], limit $top_layer"
}

# SLVT share
# Counted over the cells that have signal pins, which leaves out taps,
# fillers and decaps. Macros and shards are not standard cells.
set slvt_limit 32.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells == 0 ? 100.0 : 100.0 * $slvt / $cells}]
result [expr {$cells > 0 && $share <= $slvt_limit ? "PASS" : "FAIL"}] slvt_share \
  [format "%.1f%% (%d of %d cells), limit %.0f%%" $share $slvt $cells $slvt_limit]

# Verdict
set report $build/reports/check_targets.rpt
set out [open $report w]
puts $out "$level targets in [file tail $db_file]\n"
foreach line $lines {
  puts $line
  puts $out $line
}
set verdict [expr {$failures == 0 ? "TARGETS CHECK PASS" : "TARGETS CHECK FAIL ($failures failed)"}]
puts $verdict
puts $out $verdict
close $out
exit [expr {$failures > 0}]
