# Clock tree, timing repair at both corners, detailed placement

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock.tcl

read_db $build/5_scan.odb
read_timing_views {slow fast}
read_constraints
set_wire_parasitics
set_wire_rc -clock -layers $clock_rc_layers
set_dont_use_cells
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Nets of the tree, root first
proc clock_tree_nets {root} {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match {BUF*} [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

proc mean_arrival {pins corner} {
  return [mean [clock_arrivals $pins $corner clk]]
}

# Subtree balancing
# The builder splits the sinks into regions of equal count, not of equal
# size, so a region of sparse flops in the macro channels spans up to 150 um
# and its far leaves arrive 60 ps after its near ones (run s20: 61 ps of
# wire to clkbuf_leaf_46_clk, 202 ps of slew at its input). Every subtree
# that finishes earlier than the tree's latest flop gets delay buffers ahead
# of its driver, top down, as many whole stages as fit into the gap, so that
# no subtree ends later than the latest and the insertion stays where it was.
proc tree_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match {BUF*} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend children [list $iterm [$output getNet]]
      }
    }
  }
  return $children
}

proc subtree_late {net corner clock late_name arrivals_name} {
  upvar 1 $late_name late $arrivals_name arrivals
  set latest ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      set arrival [clock_arrival [lindex [sta_pins [list $iterm]] 0] $corner max $clock]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
      if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
        set latest $arrival
      }
    }
  }
  foreach child [tree_children $net] {
    set arrival [subtree_late [lindex $child 1] $corner $clock late arrivals]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  dict set late [$net getName] $latest
  return $latest
}

# Late children moved up the tree
# A child whose wire from its tree buffer takes more than the limit at SS
# moves to the tree buffer, of any level and outside its own subtree, that
# reaches it earliest by the buffer's arrival plus wire_ps_per_um for each
# um between them, where that estimate is earlier than the child's arrival
# by more than gain ps. The builder's equal-count regions hang the sparse
# channel flops on wires of up to 150 um, and the tree's latest flop, to
# which every other subtree is delayed, is one of them (run s24: the
# channel leaves clkbuf_leaf_38 to 46, 60 and 59 behind clknet_4_10, and
# 48 to 52 and 69 to 71 behind clknet_4_15, up to 316 ps at the tree's
# estimate against a median leaf of 247.8 ps). Moved, those leaves hang
# on the root's net, and the far-children repeater then drives them from
# their centre (run s27g, s24's placement to global route: flops at SS
# 271.8 to 324.6 ps, mean 299.2, against s24's 305.0 to 356.7, mean 327.5;
# run s27 after its ECO, extracted: 234.2 to 285.4 ps, mean 260.0, 51.2
# ps of skew, against 264.1 to 343.9 ps, mean 302.5, 79.8 ps for s24's).
proc reparent_late_children {root_net clock limit gain report} {
  set out [open $report a]
  sta::worst_slack_cmd max
  set nets [clock_tree_nets $root_net]
  set drivers {}
  foreach net $nets {
    set pin [driver_pin $net]
    if {$pin eq ""} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    lappend drivers [list $net [um $x] [um $y] [clock_arrival $pin slow max $clock]]
  }
  set moved 0
  foreach net $nets {
    set pin [driver_pin $net]
    if {$pin eq ""} {
      continue
    }
    set start [clock_arrival $pin slow max $clock]
    foreach child [tree_children $net] {
      lassign $child input child_net
      set arrival [clock_arrival [lindex [sta_pins [list $input]] 0] slow max $clock]
      if {$start eq "" || $arrival eq "" || $arrival - $start <= $limit} {
        continue
      }
      lassign [$input getAvgXY] - cx cy
      set cx [um $cx]
      set cy [um $cy]
      set subtree [clock_tree_nets $child_net]
      set best {}
      foreach entry $drivers {
        lassign $entry other x y other_arrival
        if {$other eq $net || $other_arrival eq "" || $other in $subtree} {
          continue
        }
        set estimate [expr {$other_arrival + $::clock_wire_ps_per_um * (abs($cx - $x) + abs($cy - $y))}]
        if {$estimate < $arrival - $gain && ($best eq "" || $estimate < [lindex $best 1])} {
          set best [list $other $estimate]
        }
      }
      if {$best eq ""} {
        continue
      }
      $input disconnect
      $input connect [lindex $best 0]
      puts $out [format "%-28s %-26s %6.1f ps, moved to %-28s (estimate %.1f ps)" [$net getName] \
        [[$input getInst] getName] $arrival [[lindex $best 0] getName] [lindex $best 1]]
      incr moved
    }
  }
  estimate_parasitics -placement
  puts $out "[$root_net getName]: $moved late children moved up the tree"
  close $out
}

# Repeaters for far children
# Where the wire from a tree buffer to some of its children takes more than
# the limit at SS, those children get a buffer of their own at their
# centre, fed by the one wire. The latest flop then comes earlier, and every
# other subtree with it once balanced (run s20: 61 ps of wire and 202 ps of
# slew into clkbuf_leaf_46_clk, the shard's latest leaf).
proc repeat_far_children {root_net clock limit cell report} {
  set out [open $report a]
  set added 0
  set queue [list $root_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set children [tree_children $net]
    sta::worst_slack_cmd max
    set driver [driver_pin $net]
    set far {}
    if {$driver ne "" && [llength $children] > 1} {
      set start [clock_arrival $driver slow max $clock]
      foreach child $children {
        set arrival [clock_arrival [lindex [sta_pins [list [lindex $child 0]]] 0] slow max $clock]
        if {$start ne "" && $arrival ne "" && $arrival - $start > $limit} {
          lappend far [lindex $child 0]
        }
      }
    }
    if {[llength $far] > 0 && [llength $far] < [llength $children]} {
      set xs {}
      set ys {}
      foreach iterm $far {
        lassign [$iterm getAvgXY] - x y
        lappend xs [um $x]
        lappend ys [um $y]
      }
      insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [sta_pins $far] \
        -location [list [format %.3f [mean $xs]] [format %.3f [mean $ys]]] \
        -buffer_name clock_far -net_name clock_far_net
      estimate_parasitics -placement
      puts $out [format "%-28s %3d of %3d children behind a repeater" [$net getName] [llength $far] [llength $children]]
      incr added
    }
    foreach child [tree_children $net] {
      lappend queue [lindex $child 1]
    }
  }
  puts $out "[$root_net getName]: $added repeaters for far children"
  close $out
}

proc balance_subtrees {root_net clock tolerance report} {
  set out [open $report a]
  set stage_delay $::clock_balance_stage
  for {set pass 1} {$pass <= 3} {incr pass} {
    sta::worst_slack_cmd max
    set late {}
    set arrivals {}
    subtree_late $root_net slow $clock late arrivals
    puts $out [format "%-28s pass %d: %5d flops at SS, first %.1f, mean %.1f, last %.1f ps" \
      [$root_net getName] $pass [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] \
      [tcl::mathfunc::max {*}$arrivals]]
    if {$pass == 3} {
      break
    }
    # Each subtree's need is counted from the latest flop of the whole tree,
    # less the stages already put in above it, so that the part of a gap
    # too small for a stage is made up further down.
    set latest [dict get $late [$root_net getName]]
    set padded 0
    set stages 0
    set queue [list [list $root_net 0.0]]
    while {[llength $queue]} {
      lassign [lindex $queue 0] net above
      set queue [lrange $queue 1 end]
      foreach child [tree_children $net] {
        lassign $child input child_net
        set child_late [dict get $late [$child_net getName]]
        if {$child_late eq ""} {
          continue
        }
        set need [expr {$latest - $child_late - $above}]
        set count [expr {max(0, int($need / $stage_delay))}]
        lappend queue [list $child_net [expr {$above + $count * $stage_delay}]]
        if {$need < $tolerance || $count < 1} {
          continue
        }
        set location [lmap dbu [[$input getInst] getLocation] {um $dbu}]
        for {set k 0} {$k < $count} {incr k} {
          insert_buffer -buffer_cell $::clock_delay_buffer -net [[$input getNet] getName] \
            -load_pins [sta_pins [list $input]] -location $location \
            -buffer_name clock_balance -net_name clock_balance_net
          set input [[[$input getNet] getFirstOutput] getInst]
          set input [$input findITerm A]
        }
        incr padded
        incr stages $count
      }
    }
    estimate_parasitics -placement
    puts $out [format "%-28s pass %d: %5d subtrees delayed by %d stages of %.1f ps" \
      [$root_net getName] $pass $padded $stages $stage_delay]
    if {$padded == 0} {
      break
    }
  }
  close $out
}

# Leaf reach
# The global router keeps the clock layers for the tree's inner nets only,
# so a leaf's wire runs on the lower layers, and where its far flop lies far
# from its buffer that wire is long, resistive and open to the coupling of
# the signal wires that later routes lay beside it. In run t24 the leaf
# clknet_3_2__leaf_clock_region_column2 reached u_merge.default_queue_q[0]_reg
# 68.7 um from its buffer over 46 um of M2 (1,363 ohm in one segment):
# 55.0 ps of slew at SS in the ECO's extraction and 86.6 ps at TT at
# sign-off, once the ECO's route had put 8.7 fF more of coupling beside
# it. The other pins over the limit were on leaves that reached 43.5 and
# 51.9 um. Every leaf of registers whose far flop lies beyond the reach
# from its buffer has its flops split along the longer side of their box
# into the fewest groups of equal count that bring each flop within the
# reach of its group's centre. The buffer moves to the first group's
# centre, and every other group gets a buffer of the same cell at its
# centre fed from the leaf buffer's own input net, so that no level is
# added. The balancing that follows evens the arrivals out.
proc leaf_groups {iterms reach {fewest 1}} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y
    lappend points [list [um $x] [um $y] $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -real -index $axis $points]
  set count [llength $points]
  for {set k $fewest} {$k <= $count} {incr k} {
    set groups {}
    set worst 0.0
    for {set g 0} {$g < $k} {incr g} {
      set members [lrange $points [expr {$g * $count / $k}] [expr {($g + 1) * $count / $k - 1}]]
      set gx [lmap point $members {lindex $point 0}]
      set gy [lmap point $members {lindex $point 1}]
      set cx [expr {([tcl::mathfunc::min {*}$gx] + [tcl::mathfunc::max {*}$gx]) / 2.0}]
      set cy [expr {([tcl::mathfunc::min {*}$gy] + [tcl::mathfunc::max {*}$gy]) / 2.0}]
      foreach point $members {
        set worst [expr {max($worst, abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy))}]
      }
      lappend groups [list $cx $cy [lmap point $members {lindex $point 2}]]
    }
    if {$worst <= $reach} {
      break
    }
  }
  return [list $worst $groups]
}

# Leaves of registers: {net driver sinks} for every clock net that ends the
# tree (clock_leaf, flow/clock.tcl), has no port and is driven by a buffer
proc register_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[clock_leaf $net] && $driver ne "" && [llength $sinks] > 1 &&
        [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [list $net $driver $sinks]
    }
  }
  return $leaves
}

# The leaf buffer moves to the first group's centre; every other group gets
# a buffer of the same cell at its centre, fed from the leaf buffer's input
# net, so that no level is added.
proc split_leaf {net driver groups} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer [$driver getInst]
  set master [[$buffer getMaster] getName]
  set input_net [[$buffer findITerm A] getNet]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  foreach group [lrange $groups 1 end] {
    lassign $group cx cy members
    insert_buffer -buffer_cell $master -net [$net getName] -load_pins [sta_pins $members] \
      -location [list [format %.3f $cx] [format %.3f $cy]] -buffer_name clock_leaf -net_name clock_leaf_net
    set new_net [[lindex $members 0] getNet]
    $new_net setSigType CLOCK
    set input [[[$new_net getFirstOutput] getInst] findITerm A]
    $input disconnect
    $input connect $input_net
  }
  lassign [lindex $groups 0] cx cy
  $buffer setLocation [expr {round($cx * $dbu - $width / 2.0)}] [expr {round($cy * $dbu - $height / 2.0)}]
  $buffer setPlacementStatus PLACED
}

# Manhattan distance in um from a leaf's driver to its farthest sink
proc leaf_far {driver sinks} {
  lassign [$driver getAvgXY] - dx dy
  set far 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] - x y
    set far [expr {max($far, [um [expr {abs($x - $dx) + abs($y - $dy)}]])}]
  }
  return $far
}

proc limit_leaf_reach {reach report} {
  set out [open $report w]
  puts $out [format "%-44s %5s %9s %6s %9s" "leaf net" sinks "far (um)" groups "far (um)"]
  set leaves [register_leaves]
  set split 0
  foreach entry $leaves {
    lassign $entry net driver sinks
    set far [leaf_far $driver $sinks]
    if {$far <= $reach} {
      continue
    }
    lassign [leaf_groups $sinks $reach] worst groups
    split_leaf $net $driver $groups
    puts $out [format "%-44s %5d %9.1f %6d %9.1f" [$net getName] [llength $sinks] $far [llength $groups] $worst]
    incr split
  }
  estimate_parasitics -placement
  puts $out "[llength $leaves] leaves, $split beyond $reach um split or moved to their flops' centre"
  close $out
}

# Leaf slew
# The leaf reach above counts distance only. In run t30 the leaf
# clknet_leaf_7_clock_region_column0_net17099, 40 flops within 30.2 um of
# its buffer after the reach rule, routed on 61 um of M2 and 28 um of M3 and
# ended at 99.6 ps at TT at sign-off against the 60 ps limit (34 pins over,
# the only leaf over), though the ECO had resized its BUFx8 to BUFx12f: the
# far flops' slew is set by the wire, and a larger driver does not mend it.
# An estimate at placement of t30's tree database already showed it, with
# the leaves' wire at the RC of M2 and M3 (81.5 ps at SS; 72.1 ps at TT
# with the kit's clock wire RC), and global route's estimate more (121.9
# ps at TT). This stage times clock nets with the clock layers' RC, but a
# leaf runs on the lower layers (see above), so for this rule the leaves
# are timed with the RC of leaf_layers. Every leaf whose
# worst sink reaches the limit at the slow corner has its flops split
# along the longer side of their box into two groups of equal count, as
# the reach rule splits them, which halves each buffer's load. (Groups that
# bring every flop within half its present distance came to 3 to 7 groups
# for a leaf of 40 flops on t30's scan database, since a split along one
# side leaves the other side's spread.)
proc limit_leaf_slew {limit leaf_layers tree_layers report} {
  set_wire_rc -clock -layers $leaf_layers
  estimate_parasitics -placement
  set out [open $report a]
  puts $out ""
  puts $out [format "%-44s %5s %9s %9s %6s %9s %9s" "leaf net" sinks "slew (ps)" "far (um)" groups "far (um)" "slew (ps)"]
  set leaves [register_leaves]
  set slow {}
  foreach entry $leaves {
    lassign $entry net driver sinks
    set worst 0.0
    foreach pin [sta_pins $sinks] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst >= $limit} {
      lappend slow [list {*}$entry $worst]
    }
  }
  set rows {}
  foreach entry $slow {
    lassign $entry net driver sinks slew
    lassign [leaf_groups $sinks 1e9 2] worst groups
    set far [leaf_far $driver $sinks]
    set name [$net getName]
    split_leaf $net $driver $groups
    lappend rows [list $name $sinks $slew $far [llength $groups] $worst]
  }
  # The last column is the worst flop of the leaf's groups after the split,
  # in the same estimate.
  estimate_parasitics -placement
  foreach row $rows {
    lassign $row name sinks slew far count worst
    set after 0.0
    foreach pin [sta_pins $sinks] {
      set after [expr {max($after, [get_property $pin slew_max])}]
    }
    puts $out [format "%-44s %5d %9.1f %9.1f %6d %9.1f %9.1f" $name [llength $sinks] $slew $far $count $worst $after]
  }
  set_wire_rc -clock -layers $tree_layers
  estimate_parasitics -placement
  puts $out "[llength $leaves] leaves, [llength $slow] at $limit ps or more at the slow corner with the RC of $leaf_layers, split"
  close $out
}

# Macro clock pins off the register tree
# Left on the clock net, the SRAMs of the shard and the shards at the top
# would get a macro tree of the builder's own with an arrival nobody chose,
# so they are taken off and given branches of their own afterwards.
set macro_clock_pins {}
foreach inst [block_instances] {
  set iterm [$inst findITerm clk]
  $iterm disconnect
  lappend macro_clock_pins $iterm
}
estimate_parasitics -placement

# Regions of the top's core flops
# One tree over the whole top spans the west column and the spine, 530 by
# 735 um, and came to 460 ps at SS. Each region gets a compact tree of its
# own instead: each quarter of the west column, and the stretch of spine
# nearest each column of shards. Their roots are fed from the shard tree
# further down. A root buffer must not be one of the builder's own, or the
# builder takes its net as built already (CTS-0105) and leaves it alone.
set tree_nets {}
if {[info exists shard_clock_segment]} {
  set column_xs {}
  foreach iterm $macro_clock_pins {
    lassign [$iterm getAvgXY] - x y
    lappend column_xs [um $x]
  }
  set column_xs [lsort -real -unique $column_xs]
  set west_edge [expr {[lindex [ord::get_core_area] 0] + $west_column}]
  set regions {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set x [um $x]
    lassign [ord::get_core_area] - core_y0 - core_y1
    set region west_[expr {min(3, int(4 * ([um $y] - $core_y0) / ($core_y1 - $core_y0)))}]
    if {$x >= $west_edge} {
      set nearest {}
      foreach column_x $column_xs {
        if {$nearest eq "" || abs($x - $column_x) < abs($x - $nearest)} {
          set nearest $column_x
        }
      }
      set region column[lsearch $column_xs $nearest]
    }
    dict lappend regions $region $iterm
  }
  set region_roots {}
  dict for {region iterms} $regions {
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] - x y
      lappend xs [um $x]
      lappend ys [um $y]
    }
    insert_buffer -buffer_cell $region_root_buffer -net [$clock_net getName] -load_pins [sta_pins $iterms] \
      -location [list [format %.3f [mean $xs]] [format %.3f [mean $ys]]] \
      -buffer_name clock_region_$region -net_name clock_region_${region}_net
    set net [[lindex $iterms 0] getNet]
    lappend tree_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend region_roots [list $region [[$iterm getInst] findITerm A] $iterms]
      }
    }
  }
  lappend tree_nets {*}$cts_other_nets
}
estimate_parasitics -placement

# Register tree
# Dummy loads are left out because the builder finds no physical master for
# them on this kit (CTS-0118) and stops.
set cts_nets [expr {[llength $tree_nets] ? [list -clk_nets $tree_nets] : {}}]
# The builder gives the root net of each tree it builds a rule of twice the
# spacing. At the top, the global router counts such nets at 200 to 209
# tracks on gcell edges whose capacity is 14 to 22: in run t32 the first
# route needed 50 extra rounds and dropped the rule from the column 3
# region's root net, and the incremental route after the repair stopped on
# that net's pin tile at (681.2, 263.9) um (GRT-0232, 202 against 18), as
# t29's had at the same tile. On t32's tree database, a first route without
# extra rounds read 171 gcell edges over by more than 60 tracks and 51,784
# of overflow in all, each of those 171 edges crossed by one of the 30 nets
# that the builder gave a rule; with the rules taken off, no edge over by
# 60 and 20,644 in all. The top's trees (at the levels that place shards)
# therefore take no rule. The shard's command is unchanged.
if {[info exists shard_clock_segment]} {
  lappend cts_nets -apply_ndr none
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -dont_use_dummy_load {*}$cts_nets
estimate_parasitics -placement
detailed_placement {*}$placement_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists clock_leaf_reach]} {
  limit_leaf_reach $clock_leaf_reach $build/reports/6_clock_leaves.rpt
  if {[info exists clock_leaf_slew]} {
    limit_leaf_slew $clock_leaf_slew $clock_leaf_rc_layers $clock_rc_layers $build/reports/6_clock_leaves.rpt
  }
  detailed_placement {*}$placement_options
  estimate_parasitics -placement
}

# Register tree balancing, the whole shard tree or each region of the top
if {[info exists clock_balance_tolerance]} {
  set report $build/reports/6_clock_balance.rpt
  close [open $report w]
  if {[info exists region_roots]} {
    set roots [lmap entry $region_roots {[[[lindex $entry 1] getInst] findITerm Y] getNet}]
  } else {
    set roots [list $clock_net]
  }
  foreach root $roots {
    if {[info exists clock_wire_ps_per_um]} {
      reparent_late_children $root clk $clock_wire_limit $clock_reparent_gain $report
    }
    repeat_far_children $root clk $clock_wire_limit $cts_root_buffer $report
    balance_subtrees $root clk $clock_balance_tolerance $report
  }
  detailed_placement {*}$placement_options
  estimate_parasitics -placement
}

# Macro branch
# The macros hang on a branch of two levels for each row: a buffer beside
# every clock pin and one strong buffer at the middle of the row, driving
# the row's 114 um of wire. A single buffer for the row would not do,
# because each pin is 25 fF and the far pins would then lag by 70 ps. The
# row's target at FF is the mean arrival of the registers that drive its
# macros less the advance.
if {[info exists macro_clock_lead]} {
  set rows {}
  foreach iterm $macro_clock_pins {
    dict lappend rows [lindex [[$iterm getInst] getLocation] 1] $iterm
  }

  set branches {}
  set row_index 0
  dict for {row_y iterms} $rows {
    set cells [get_cells [lmap iterm $iterms {[$iterm getInst] getName}]]
    set inputs [get_pins -of_objects $cells -filter "direction == input && name != clk"]
    set driver_clocks {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
      if {[get_property $cell ref_name] eq $macro_master} {
        continue
      }
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
          lappend driver_clocks $pin
        }
      }
    }
    sta::worst_slack_cmd max
    set target [expr {[mean_arrival $driver_clocks fast] - $macro_clock_lead}]

    # Pin buffers, then the row buffer, all first hung on the root's net
    set first_tap [lindex [clock_tree_nets $clock_net] 1]
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] - x y
      lappend xs [um $x]
      lappend ys [um $y]
      $iterm connect $first_tap
      estimate_parasitics -placement
      insert_buffer -buffer_cell $macro_clock_buffer -net [$first_tap getName] \
        -load_pins [sta_pins [list $iterm]] -location [list [expr {[um $x] - 1.0}] [expr {[um $y] - 1.0}]] \
        -buffer_name macro_clock_pin -net_name macro_clock_pin_net
    }
    set pin_buffers {}
    foreach iterm [$first_tap getITerms] {
      if {[string match macro_clock_pin* [[$iterm getInst] getName]]} {
        lappend pin_buffers $iterm
      }
    }
    set centre [list [mean $xs] [expr {[mean $ys] - 1.0}]]
    insert_buffer -buffer_cell $macro_row_buffer -net [$first_tap getName] \
      -load_pins [sta_pins $pin_buffers] -location $centre \
      -buffer_name macro_clock_row$row_index -net_name macro_clock_row${row_index}_net
    set row_buffer [[lindex $pin_buffers 0] getNet]
    foreach iterm [$row_buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set row_buffer [$iterm getInst]
      }
    }

    # The row buffer stays on the root's net, whose load is the same for
    # every flop, and delay stages ahead of it at its place bring the row to
    # its target one at a time. A tap further down the tree made that
    # subtree the latest by the row's load (run s22c: skew 48.4 ps).
    set tap_net $first_tap
    set input [$row_buffer findITerm A]
    set location [lmap dbu [$row_buffer getLocation] {um $dbu}]
    for {set stages 0} {$stages < $clock_delay_limit} {incr stages} {
      sta::worst_slack_cmd max
      set early [expr {$target - [mean_arrival [sta_pins $iterms] fast]}]
      if {$stages == 0} {
        set first_early $early
      } elseif {$stages == 1} {
        set stage_delay [expr {max(1.0, $first_early - $early)}]
      }
      if {$early < ($stages == 0 ? $macro_clock_stage : $stage_delay) / 2} {
        break
      }
      insert_buffer -buffer_cell $clock_delay_buffer -net [[$input getNet] getName] \
        -load_pins [sta_pins [list $input]] -location $location \
        -buffer_name macro_clock_delay -net_name macro_clock_delay_net
      set input [[[[$input getNet] getFirstOutput] getInst] findITerm A]
      estimate_parasitics -placement
    }
    lappend branches [list $row_buffer $tap_net $iterms $driver_clocks]
    incr row_index
  }
  detailed_placement {*}$placement_options
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # The row taps load the tree, so it is balanced again
  if {[info exists clock_balance_tolerance]} {
    balance_subtrees $clock_net clk $clock_balance_tolerance $build/reports/6_clock_balance.rpt
    detailed_placement {*}$placement_options
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }

  set out [open $build/reports/6_macro_clock.rpt w]
  puts $out [format "%-20s %-24s %-18s %8s %12s %10s %10s" "row buffer" tap macro drivers \
    "drivers (ps)" "pin (ps)" "ahead (ps)"]
  foreach branch $branches {
    lassign $branch row_buffer tap_net iterms driver_clocks
    set driver_arrival [mean_arrival $driver_clocks fast]
    foreach iterm $iterms {
      set pin_arrival [clock_arrival [sta_pins [list $iterm]] fast max]
      puts $out [format "%-20s %-24s %-18s %8d %12.1f %10.1f %10.1f" [$row_buffer getName] \
        [$tap_net getName] [[$iterm getInst] getName] [llength $driver_clocks] $driver_arrival \
        $pin_arrival [expr {$driver_arrival - $pin_arrival}]]
    }
  }
  puts $out "\nArrivals are late ones at FF, the drivers' as the mean over the row."
  close $out
}

# Shard tree
# The shards' clock pins all lie on the spine edges, in four columns of a
# north and a south pin. They get an H-tree along the spine centre, with a
# buffer for each column, one for each pair of columns and one between the
# pairs, repeaters on every stretch longer than the segment setting, and a
# trunk of repeaters from the port. Every path from the port to a shard pin
# has the same length of wire, and the region trees of the top's own flops
# are fed from this tree further down.
proc clock_buffer {pins x y name} {
  insert_buffer -buffer_cell $::shard_clock_buffer -net [[[lindex $pins 0] getNet] getName] \
    -load_pins [sta_pins $pins] -location [list [format %.3f $x] [format %.3f $y]] \
    -buffer_name $name -net_name ${name}_net
  foreach iterm [[[lindex $pins 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
}

# Repeaters on a feed to a region's root, on an L from the tap: along the
# spine first and then up or down the region's column, so that none stands
# over a shard. Returns the first repeater's input, or the root pin.
proc clock_feed {pin from_x from_y to_x to_y {name clock_feed_repeater}} {
  set run [expr {abs($to_x - $from_x)}]
  set rise [expr {abs($to_y - $from_y)}]
  set length [expr {$run + $rise}]
  set count [expr {int(ceil($length / $::shard_clock_segment)) - 1}]
  for {set k 1} {$k <= $count} {incr k} {
    set back [expr {$length * $k / ($count + 1.0)}]
    if {$back <= $rise} {
      set x $to_x
      set y [expr {$to_y + ($from_y - $to_y) * $back / max($rise, 1e-6)}]
    } else {
      set x [expr {$to_x + ($from_x - $to_x) * ($back - $rise) / max($run, 1e-6)}]
      set y $from_y
    }
    set pin [clock_buffer [list $pin] $x $y $name]
  }
  return $pin
}

proc clock_stretch {pin from_x to_x y} {
  set count [expr {int(ceil(abs($to_x - $from_x) / $::shard_clock_segment)) - 1}]
  for {set k 1} {$k <= $count} {incr k} {
    set x [expr {$to_x + ($from_x - $to_x) * $k / ($count + 1.0)}]
    set pin [clock_buffer [list $pin] $x $y shard_clock_repeater]
  }
  return $pin
}

# Delay chain ahead of a tree root
# One buffer goes in first at the root and is measured, then as many more
# as the remaining gap calls for, until the mean late arrival of the
# tree's flops at SS is within half a stage of the target. Returns the
# number of stages.
proc delay_to_target {root_pin clock pins target} {
  lassign [[$root_pin getInst] getLocation] x y
  set location [list [um $x] [um $y]]
  sta::worst_slack_cmd max
  set arrival [mean [clock_arrivals $pins slow $clock]]
  set stages 0
  set stage_delay ""
  set count [expr {$target - $arrival > 0 ? 1 : 0}]
  while {$count > 0 && $stages < $::clock_delay_limit} {
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell $::clock_delay_buffer -net [[$root_pin getNet] getName] \
        -load_pins [sta_pins [list $root_pin]] -location $location \
        -buffer_name clock_delay -net_name clock_delay_net
      foreach iterm [[$root_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set root_pin [[$iterm getInst] findITerm A]
        }
      }
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set previous $arrival
    set arrival [mean [clock_arrivals $pins slow $clock]]
    if {$stage_delay eq ""} {
      set stage_delay [expr {max(1.0, $arrival - $previous)}]
    }
    incr stages $count
    set count [expr {max(0, min(round(($target - $arrival) / $stage_delay), $::clock_delay_limit - $stages))}]
  }
  return $stages
}

if {[info exists shard_clock_segment]} {
  foreach iterm $macro_clock_pins {
    $iterm connect $clock_net
  }
  estimate_parasitics -placement
  set columns {}
  foreach iterm $macro_clock_pins {
    lassign [$iterm getAvgXY] - x y
    dict lappend columns [format %.3f [um $x]] $iterm
  }
  set nodes {}
  foreach x [lsort -real [dict keys $columns]] {
    lappend nodes [list [clock_buffer [dict get $columns $x] $x $spine_centre shard_clock_column] $x]
  }
  while {[llength $nodes] > 1} {
    set next {}
    foreach {a b} $nodes {
      lassign $a pin_a x_a
      lassign $b pin_b x_b
      set x [expr {($x_a + $x_b) / 2}]
      set pin_a [clock_stretch $pin_a $x $x_a $spine_centre]
      set pin_b [clock_stretch $pin_b $x $x_b $spine_centre]
      lappend next [list [clock_buffer [list $pin_a $pin_b] $x $spine_centre shard_clock_branch] $x]
    }
    set nodes $next
  }
  # A port on the north edge stands over the channel between the middle
  # columns, and its trunk runs down that channel to the root. A port on
  # the west edge has its trunk along the spine.
  lassign [lindex $nodes 0] pin x
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  if {[um [$port_box yMax]] >= [lindex [ord::get_die_area] 3] - 0.001} {
    set trunk_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
    set trunk_y [expr {[lindex [ord::get_core_area] 3] - 1.0}]
    set pin [clock_feed $pin $trunk_x $trunk_y $x $spine_centre shard_clock_repeater]
  } else {
    set trunk_x [expr {[um [$port_box xMax]] + 2.0}]
    set trunk_y $spine_centre
    set pin [clock_stretch $pin $trunk_x $x $spine_centre]
  }
  set trunk_pin [clock_buffer [list $pin] $trunk_x $trunk_y shard_clock_trunk]

  # Other loads of the port, such as the scan leg of the AXI4-Lite clock
  # mux, get a buffer beside the port so that their wire does not load the
  # trunk's first stage.
  set others {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $trunk_pin} {
      lappend others $iterm
    }
  }
  # Their wire is repeated like a feed (run t9: the scan leg's unrepeated
  # wire, 58 ps extracted, was estimated at 566 ps at placement, and the
  # leg's delay was sized from that estimate).
  if {[llength $others] > 0} {
    set side_x [expr {$trunk_x + 1.0}]
    set side_y [expr {$trunk_y - 1.0}]
    insert_buffer -buffer_cell $clock_delay_buffer -net [$clock_net getName] -load_pins [sta_pins $others] \
      -location [list $side_x $side_y] -buffer_name clock_port_side -net_name clock_port_side_net
    # The feed runs from the port side down the trunk's channel to the
    # spine, along the spine and then to the load, so that no repeater
    # stands over a shard (a feed straight along the north edge left its
    # repeaters over the north row, which legalization could not place).
    foreach iterm $others {
      lassign [$iterm getAvgXY] - x y
      set pin [clock_feed $iterm $trunk_x $spine_centre [um $x] [um $y] clock_side_repeater]
      set pin [clock_buffer [list $pin] $trunk_x $spine_centre clock_side_corner]
      clock_feed $pin $side_x $side_y $trunk_x $spine_centre clock_side_repeater
    }
  }

  # Other clock ports
  # The tree that the builder makes from a port starts at a root buffer
  # among its sinks, and the wire from the port to it stays bare: the TAP
  # tree's port wire reached 875 ps of slew (run t9), and the tree behind
  # it 264 ps at TT. Each such wire is repeated like a feed, first along
  # the die's edge column to the spine and then along the spine, so that
  # no repeater stands over a shard.
  lassign [ord::get_core_area] core_x0 - core_x1 -
  foreach port $clock_port_feeds {
    set bterm [$block findBTerm $port]
    set port_box [[lindex [$bterm getBPins] 0] getBBox]
    set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
    set port_y [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
    set corner_x [expr {min(max($port_x, $core_x0 + 2.0), $core_x1 - 2.0)}]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] - x y
        set pin [clock_feed $iterm $corner_x $spine_centre [um $x] [um $y] clock_port_repeater]
        set pin [clock_buffer [list $pin] $corner_x $spine_centre clock_port_corner]
        clock_feed $pin $port_x $port_y $corner_x $spine_centre clock_port_repeater
      }
    }
  }
  estimate_parasitics -placement

  # Region feeds
  # Every region aims at the shards' latest flop, the pin's arrival plus
  # the latest clock path of the SS view, moved by the offset setting. The
  # view's earliest path is a macro's, so it says nothing of the flops. A
  # feed is repeated like the shard tree
  # and is taken to cost 0.5 ps an um, the measured cost of a repeated
  # stretch at SS. An early tap costs little, because a delay chain ahead
  # of the region's root makes up the difference, and a late one costs
  # three times its lateness.
  set view [open $shard_build/views/fcl_shard_SS.lib]
  set text [read $view]
  close $view
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> internal_min
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> internal_max
  sta::worst_slack_cmd max
  set target [expr {[mean [clock_arrivals [block_clock_pins] slow clk]] + $internal_max + $region_clock_offset}]

  set taps {}
  foreach net [clock_tree_nets $clock_net] {
    set driver [driver_pin $net]
    if {$driver eq "" || ![string match shard_clock* [get_full_name $driver]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set location [lmap dbu [[$iterm getInst] getLocation] {um $dbu}]
      }
    }
    # A feed runs along the spine first, so a tap on the trunk above the
    # north row would lay its feed over the shards (run t8)
    if {[lindex $location 1] < $spine_bottom || [lindex $location 1] > $spine_top} {
      continue
    }
    lappend taps [list $net [clock_arrival $driver slow max] {*}$location]
  }

  set feeds {}
  foreach entry $region_roots {
    lassign $entry region root_pin iterms
    set pins [sta_pins $iterms]
    sta::worst_slack_cmd max
    set latency [expr {[mean [clock_arrivals $pins slow clk]] - [clock_arrival [sta_pins [list $root_pin]] slow max]}]
    lassign [lmap dbu [[$root_pin getInst] getLocation] {um $dbu}] root_x root_y
    set best {}
    foreach tap $taps {
      lassign $tap net arrival x y
      set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
      set late [expr {$arrival + $latency + 0.5 * $distance - $target}]
      set score [expr {$late > 0 ? 3 * $late : -0.2 * $late}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $net]
      }
    }
    set tap_net [lindex $best 1]
    $root_pin disconnect
    $root_pin connect $tap_net
    estimate_parasitics -placement

    # A buffer beside the tap's driver takes the stub to the region's root,
    # so that the shard tree sees one small input load there.
    foreach iterm [$tap_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set feed_location [lmap dbu [[$iterm getInst] getLocation] {um $dbu}]
      }
    }
    lassign $feed_location feed_x feed_y
    set feed_pin [clock_feed $root_pin $feed_x $feed_y $root_x $root_y]
    insert_buffer -buffer_cell $shard_clock_buffer -net [$tap_net getName] \
      -load_pins [sta_pins [list $feed_pin]] -location $feed_location \
      -buffer_name clock_region_feed -net_name clock_region_feed_net
    estimate_parasitics -placement
    set stages [delay_to_target $root_pin clk $pins $target]
    lappend feeds [list $region [$tap_net getName] $stages $pins]
  }

  # Spacing rule of the shard tree
  # The shard tree's wires run up to 90 um between repeaters, mostly on M6,
  # and their delay rests on what the signal routes lay beside them: in run
  # t24 its 187 um branches carried from 0.1 to 26.7 fF of coupling against
  # 9 to 18 fF to ground, their wire delays ran from 9.6 to 28.8 ps against
  # 14 to 16 ps at global route, and the shard pins spread 40.5 ps after
  # extraction (250.8 to 291.4 ps in the top's own reading) against 11.6 ps
  # at global route. Every net of the shard tree, from the port to the
  # shard pins and the region feeds, gets twice each layer's spacing.
  if {[info exists shard_clock_spacing_layers]} {
    set tech [ord::get_db_tech]
    set spacing {}
    foreach layer $shard_clock_spacing_layers {
      lappend spacing $layer [expr {2.0 * [[$tech findLayer $layer] getSpacing] / [$tech getDbUnitsPerMicron]}]
    }
    create_ndr -name shard_clock_spacing -spacing $spacing
    set spaced 0
    foreach net [clock_tree_nets $clock_net] {
      set driver [driver_pin $net]
      if {$driver eq "" || [regexp {^(shard_clock|clock_feed|clock_region_feed)} [get_full_name $driver]]} {
        assign_ndr -ndr shard_clock_spacing -net [$net getName]
        incr spaced
      }
    }
    utl::info FLW 207 "$spaced nets of the shard tree take twice the spacing on $shard_clock_spacing_layers"
  }

  # AXI4-Lite tree
  # It comes in on its own port and reaches its flops far earlier than the
  # core tree, so its leg of the clock mux is delayed to the core flops'
  # mean arrival. The delay stands ahead of the mux, because in the scan
  # modes clk drives the same tree through the mux's other leg, and a delay
  # after the mux put the AXI4-Lite flops 315 ps after the core reference
  # there (run t9, hold in scan_capture). The scan leg gets a delay of its
  # own, aimed at the same mean with the mux-to-flop delay that the
  # functional leg shows, since the flow's reading holds test_mode at 0 and
  # times only that leg.
  sta::worst_slack_cmd max
  set core_mean [mean [clock_arrivals [flop_clock_pins] slow clk]]
  set axil_pins {}
  foreach pin [flop_clock_pins] {
    if {[clock_arrival $pin slow max axil_clk] ne ""} {
      lappend axil_pins $pin
    }
  }
  # The legs are told apart by the clock that reaches them.
  set mux_output [$block findNet $axil_clock_net]
  set mux [[$mux_output getFirstOutput] getInst]
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [lindex [sta_pins [list $iterm]] 0]
    if {[clock_arrival $pin slow max axil_clk] ne ""} {
      set functional_leg $iterm
    } elseif {[clock_arrival $pin slow max clk] ne ""} {
      set scan_leg $iterm
    }
  }
  if {![info exists functional_leg] || ![info exists scan_leg]} {
    utl::error FLW 170 "[$mux getName] has no input reached by axil_clk or no input reached by clk"
  }
  set functional_pin [sta_pins [list $functional_leg]]
  set scan_pin [sta_pins [list $scan_leg]]
  set axil_stages [delay_to_target $functional_leg axil_clk $axil_pins $core_mean]
  set mux_to_flops [expr {[mean [clock_arrivals $axil_pins slow axil_clk]] -
    [mean [clock_arrivals $functional_pin slow axil_clk]]}]
  set scan_stages [delay_to_target $scan_leg clk $scan_pin [expr {$core_mean - $mux_to_flops}]]
  set scan_leg_arrival [mean [clock_arrivals $scan_pin slow clk]]
  detailed_placement {*}$placement_options
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  set out [open $build/reports/6_shard_clock.rpt w]
  puts $out [format "shard internal latency from the SS view: %.1f to %.1f ps" $internal_min $internal_max]
  puts $out [format "target for the top's flops at SS: %.1f ps\n" $target]
  puts $out [format "%-10s %6s %-28s %7s %10s %10s %10s" region flops tap delays "first (ps)" "mean (ps)" "last (ps)"]
  foreach feed $feeds {
    lassign $feed region tap_name stages pins
    set late [clock_arrivals $pins slow clk]
    puts $out [format "%-10s %6d %-28s %7d %10.1f %10.1f %10.1f" $region [llength $pins] $tap_name $stages \
      [tcl::mathfunc::min {*}$late] [mean $late] [tcl::mathfunc::max {*}$late]]
  }
  set late [clock_arrivals $axil_pins slow axil_clk]
  puts $out [format "%-10s %6d %-28s %7d %10.1f %10.1f %10.1f" axil [llength $axil_pins] $axil_clock_net \
    $axil_stages [tcl::mathfunc::min {*}$late] [mean $late] [tcl::mathfunc::max {*}$late]]
  puts $out [format "scan leg of the AXI4-Lite mux: %d delays, clk at the mux %.1f ps, %.1f ps from the mux to the flops" \
    $scan_stages $scan_leg_arrival $mux_to_flops]
  puts $out [format "\n%-10s %12s %12s %14s" shard "pin SS (ps)" "pin FF (ps)" "flops SS (ps)"]
  foreach pin [block_clock_pins] {
    set arrival [clock_arrival $pin slow max]
    puts $out [format "%-10s %12.1f %12.1f %14.1f" [get_full_name [$pin instance]] $arrival \
      [clock_arrival $pin fast max] [expr {$arrival + $internal_max}]]
  }
  puts $out "\nThe shard flop figures add the view's latest internal latency to the pin."
  close $out
}

# Constraints with the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_corner_slacks $build/reports/6_cts_before_repair.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} \
  > $build/reports/6_hold_before_repair.rpt

# Timing repair
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Detailed placement
detailed_placement {*}$placement_options
optimize_mirroring
check_placement -verbose -report_file_name $build/reports/6_placement.rpt
check_supplies $build/reports/6_supplies.rpt

# Reports
estimate_parasitics -placement
report_clock_tree $build/reports/6_clock.rpt
report_corner_slacks $build/reports/6_slacks.rpt
report_timing_summary $build/reports/6_cts_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} \
  > $build/reports/6_hold_paths.rpt
if {[info exists macro_clock_lead]} {
  set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] \
    -filter "direction == input && name != clk"]
  report_checks -path_delay min_max -to $macro_inputs -fields {slew cap} > $build/reports/6_macro_inputs.rpt
}
tee -file $build/reports/6_area.rpt -quiet { report_design_area }
report_cell_usage -file $build/reports/6_cell_usage.rpt
write_stage 6_cts
