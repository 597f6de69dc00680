# Scan insertion: scan flops, placement-ordered chains and lockup latches

source [file dirname [info script]]/common.tcl

set started [clock milliseconds]
set input [expr {[info exists ::env(SCAN_INPUT)] ? $::env(SCAN_INPUT) : "5_place"}]
read_db $build/$input.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Trees and cells
set scan_trees {clk axil_clk}
set tap_tree tap_tck
set chain_count 4
set lockup_master DLLx1_ASAP7_75t_L
set gate_master AND2x2_ASAP7_75t_R
set hop_master BUFx2_ASAP7_75t_L
set hop_limit 10.0

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets that the stage changes, the only ones that repair may touch below
set changed_nets {}

proc attach {iterm net} {
  $iterm connect $net
  dict set ::changed_nets $net 1
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setOrient R0
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Port buffer
# The flow buffers every loaded input port. Test inputs that had no load
# until now get a buffer of their own beside the pin.
proc buffered_input {port {master BUFx2_ASAP7_75t_L}} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $loads] > 0} {
    utl::error FLW 201 "$port already has [llength $loads] loads"
  }
  set box [$bterm getBBox]
  set name [regsub -all {[^A-Za-z0-9]+} $port _]
  set buffer [new_cell $master scan_input_$name [$box xMin] [$box yMin]]
  set out [new_net scan_input_${name}_net]
  attach [$buffer findITerm A] $net
  attach [$buffer findITerm Y] $out
  return $out
}

# Tied output
# The RTL ties every unused test_so low, so the port is driven by its port
# buffer from a tie cell, or by the tie cell itself.
proc tied_output {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set iterm [driver $net]
  if {$iterm ne ""} {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      set source [driver [$input getNet]]
      if {$source ne "" && [string match TIELO* [[[$source getInst] getMaster] getName]]} {
        return $input
      }
    }
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      return $iterm
    }
  }
  utl::error FLW 202 "$port is not tied low, so the level looks scanned already"
}

# Sequential cells
set flops {}
set kept {}
set errors {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DLL|DHL|ICG)} $cell]} {
    continue
  }
  set tree [clock_tree [[$inst findITerm CLK] getNet]]
  set inverted [string match ~* $tree]
  set tree [string trimleft $tree ~]
  if {$tree eq $tap_tree} {
    lappend kept $inst
  } elseif {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $cell -> size vt] && !$inverted &&
            $tree in $scan_trees} {
    lappend flops [list $inst $tree SDFHx${size}_ASAP7_75t_$vt]
  } else {
    lappend errors "[$inst getName] ($cell on [expr {$inverted ? "inverted " : ""}]$tree)"
  }
}
if {[llength $errors] > 0} {
  utl::error FLW 203 "[llength $errors] registers have no scan twin:\n[join [lrange $errors 0 19] \n]"
}
utl::info FLW 204 "[llength $flops] flops to scan, [llength $kept] TAP registers kept off the chains"

# Scan flops
# SDFH has the same QN output as DFFHQN, so the function is unchanged and
# every scan flop inverts the chain. The twin is wider and overlaps its
# neighbour until the legalization below.
set scan_flops {}
foreach entry $flops {
  lassign $entry inst tree master
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend scan_flops [list $inst $tree]
}

# Chain geometry
# The pins of the level's own chains sit on one edge. Along is the distance
# along that edge and depth the distance into the core.
set first_chain [expr {[llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] \
  {^test_si\[[0-9]+\]$}]] - $chain_count}]
set pin_box [[$block findBTerm "test_si\[$first_chain\]"] getBBox]
set die [$block getDieArea]
set gaps [list \
  south [expr {[$pin_box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$pin_box yMax]}] \
  west [expr {[$pin_box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$pin_box xMax]}]]
set pin_edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]

set items {}
foreach entry $scan_flops {
  lassign $entry inst tree
  lassign [centre $inst] x y
  switch $pin_edge {
    south { set along $x; set depth [expr {$y - [$die yMin]}] }
    north { set along $x; set depth [expr {[$die yMax] - $y}] }
    west  { set along $y; set depth [expr {$x - [$die xMin]}] }
    east  { set along $y; set depth [expr {[$die xMax] - $x}] }
  }
  lappend items [list $inst $tree $along $depth]
}

# Order within a strip
# The strip is cut into rows across the depth. The chain runs out through
# the first half of every row, taken along the edge, and back through the
# second half, so both of its ends lie near the pin edge and each turn is
# local wherever the flops lie.
proc strip_order {items} {
  set alongs [lmap item $items {lindex $item 2}]
  set depths [lmap item $items {lindex $item 3}]
  set area [expr {([tcl::mathfunc::max {*}$alongs] - [tcl::mathfunc::min {*}$alongs] + 1.0) *
                  ([tcl::mathfunc::max {*}$depths] - [tcl::mathfunc::min {*}$depths] + 1.0)}]
  set pitch [expr {max(270.0, sqrt($area / [llength $items]))}]
  set rows {}
  foreach item $items {
    dict lappend rows [expr {int([lindex $item 3] / $pitch)}] $item
  }
  set outward {}
  set back {}
  set reverse 0
  foreach key [lsort -integer [dict keys $rows]] {
    set row [lsort -real -index 2 [dict get $rows $key]]
    set half [expr {[llength $row] / 2}]
    set low [lrange $row 0 [expr {$half - 1}]]
    set high [lrange $row $half end]
    lappend outward [expr {$reverse ? [lreverse $low] : $low}]
    lappend back [expr {$reverse ? $high : [lreverse $high]}]
    set reverse [expr {!$reverse}]
  }
  return [concat {*}$outward {*}[lreverse $back]]
}

# Chains
# The flops are cut into four strips of equal count along the pin edge, so
# the lengths differ by one flop at most.
set items [lsort -real -index 2 $items]
set total [llength $items]
set chains {}
for {set c 0} {$c < $chain_count} {incr c} {
  set strip [lrange $items [expr {$c * $total / $chain_count}] [expr {($c + 1) * $total / $chain_count - 1}]]
  set order [strip_order $strip]

  # Each tree in one run
  # The flops of a smaller tree (the AXI4-Lite registers) are pulled
  # together where the chain first meets them, so a chain changes tree
  # twice at most.
  set counts {}
  foreach item $order {
    dict incr counts [lindex $item 1]
  }
  set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set runs {}
  set gathered {}
  foreach item $order {
    set tree [lindex $item 1]
    if {$tree ne $main && ![dict exists $runs $tree]} {
      lappend gathered "run:$tree"
    }
    if {$tree eq $main} {
      lappend gathered $item
    } else {
      dict lappend runs $tree $item
    }
  }
  set order {}
  foreach item $gathered {
    if {[string match run:* $item]} {
      lappend order {*}[dict get $runs [string range $item 4 end]]
    } else {
      lappend order $item
    }
  }

  # A chain never ends on the first stage of a synchronizer, because its
  # output would then reach test_so besides the second stage.
  set last [expr {[llength $order] - 1}]
  for {set j $last} {[regexp {stage1_q} [[lindex $order $last 0] getName]] && $j > 0} {incr j -1} {
    set candidate [lindex $order $j]
    if {[lindex $candidate 1] eq [lindex $order $last 1] && ![regexp {stage1_q} [[lindex $candidate 0] getName]]} {
      set order [lreplace [lreplace $order $j $j [lindex $order $last]] $last $last $candidate]
    }
  }
  lappend chains [expr {$first_chain + $c}] $order
}

# Long hops
# A flop whose next scan input is more than 10 um away drives it through a
# buffer of its own, so the scan wire does not load the functional net.
proc scan_source {net inst x y name} {
  if {$inst eq ""} {
    return $net
  }
  lassign [centre $inst] px py
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {abs($x - $px) + abs($y - $py) <= $::hop_limit * $dbu} {
    return $net
  }
  set buffer [new_cell $::hop_master $name $px $py]
  set out [new_net ${name}_y]
  attach [$buffer findITerm A] $net
  attach [$buffer findITerm Y] $out
  incr ::hop_buffers
  return $out
}

# Stitching
# A lockup latch, transparent while its clock is low, sits wherever a chain
# changes tree. It is clocked by the tree that launches the data, which
# gives the next flop half a cycle of hold against any skew between trees,
# and it stands beside the launching flop.
set test_mode [[$block findBTerm test_mode] getNet]
set enables {}
set description {}
set lockups 0
set hop_buffers 0
dict for {chain order} $chains {
  set previous [buffered_input "test_si\[$chain\]"]
  set previous_inst ""
  set previous_tree ""
  set bit 0
  set element 0
  foreach item $order {
    lassign $item inst tree
    lassign [centre $inst] x y
    if {$previous_inst ne "" && $tree ne $previous_tree} {
      lassign [centre $previous_inst] px py
      set latch [new_cell $lockup_master scan_lockup_${chain}_$element $px $py]
      set out [new_net scan_lockup_${chain}_${element}_q]
      attach [$latch findITerm D] $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      attach [$latch findITerm Q] $out
      lappend description [list $chain $element - lockup $latch $previous_tree]
      incr element
      incr lockups
      set previous $out
      set previous_inst ""
    }
    set previous [scan_source $previous $previous_inst $x $y scan_hop_${chain}_$bit]
    attach [$inst findITerm SI] $previous
    lappend enables [list [$inst findITerm SE] $x $y]
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      attach $output [new_net scan_q_${chain}_$bit]
    }
    incr bit
    lappend description [list $chain $element $bit flop $inst $tree]
    incr element
    set previous [$output getNet]
    set previous_inst $inst
    set previous_tree $tree
  }

  # Chain output
  # The block forces test_so low outside test mode, which the RTL does for
  # the shards' chains and we do here for the top's own.
  set tie [tied_output "test_so\[$chain\]"]
  $tie disconnect
  lassign [centre [$tie getInst]] x y
  set previous [scan_source $previous $previous_inst $x $y scan_hop_${chain}_$bit]
  if {$level eq "fcl_top"} {
    set gate [new_cell $gate_master scan_output_gate_$chain $x $y]
    set out [new_net scan_output_gate_${chain}_y]
    attach [$gate findITerm A] $test_mode
    attach [$gate findITerm B] $previous
    attach [$gate findITerm Y] $out
    set previous $out
  }
  attach $tie $previous
}

# Unloaded tie cells
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# Scan enable tree
# Repair puts a net of this fanout behind a long string of buffers, so the
# enable gets a tree of its own. The loads are halved along the longer side
# of their box until a group fits one buffer, and the buffers are grouped in
# the same way, level by level, up to the port buffer.
proc split_groups {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  return [concat [split_groups [lrange $points 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $points $half end] $limit]]
}

set tree_masters {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_fanout 24
set sinks $enables
set tree_buffers 0
for {set depth 0} {[llength $sinks] > $tree_fanout} {incr depth} {
  set master [lindex $tree_masters [expr {min($depth, [llength $tree_masters] - 1)}]]
  set next {}
  foreach group [split_groups $sinks $tree_fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]

    # The buffer stands on the load nearest the centre of its group, which
    # keeps it off the shards and macros.
    set nearest [lindex [lsort -integer -index 0 [lmap sink $group {
      list [expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}] {*}[lrange $sink 1 2]
    }]] 0]
    lassign [lrange $nearest 1 2] x y
    set buffer [new_cell $master scan_enable_${depth}_$tree_buffers $x $y]
    set net [new_net scan_enable_${depth}_${tree_buffers}_y]
    attach [$buffer findITerm Y] $net
    foreach sink $group {
      attach [lindex $sink 0] $net
    }
    lappend next [list [$buffer findITerm A] $x $y]
    incr tree_buffers
  }
  set sinks $next
}
set enable [buffered_input test_se BUFx16f_ASAP7_75t_L]
foreach sink $sinks {
  attach [lindex $sink 0] $enable
}
utl::info FLW 206 "scan enable tree of $tree_buffers buffers in $depth levels"

# Electrical repair
# Every net that the stage left alone is held, so that repair works on the
# scan wiring only and leaves the functional nets as placement left them.
read_timing_views slow
read_constraints
set_wire_parasitics
set_dont_use_cells
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $changed_nets $net] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
repair_design
foreach net $held {
  $net setDoNotTouch 0
}
report_floating_nets -verbose

# Legalization
detailed_placement {*}$placement_options
check_placement -verbose -report_file_name $build/reports/5_scan_placement.rpt
check_supplies $build/reports/5_scan_supplies.rpt

# Timing
estimate_parasitics -placement
report_timing_summary $build/reports/5_scan_timing.rpt
tee -file $build/reports/5_scan_area.rpt -quiet { report_design_area }

# Chain description
# One line per chain element in shift order. Bits count the flops from
# test_si, and a lockup latch has no bit of its own.
set dbu [$block getDbUnitsPerMicron]
set out [open $build/5_scan_chains.tsv w]
puts $out [join {chain element bit kind instance master clock x_um y_um} \t]
foreach row $description {
  lassign $row chain element bit kind inst tree
  lassign [centre $inst] x y
  puts $out [join [list $chain $element $bit $kind [$inst getName] [[$inst getMaster] getName] $tree \
    [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]] \t]
}
close $out

# Summary
# The wire column adds up the distances from each flop to the next, ports
# left out.
set lines [list "$level scan chains from $input.odb, pins on the $pin_edge edge" ""]
lappend lines [format "%-6s %6s %8s %-16s %10s  %s" chain flops lockups trees wire_um last]
set lengths {}
dict for {chain order} $chains {
  set trees {}
  set wire 0
  set previous ""
  foreach item $order {
    set trees [lsort -unique [concat $trees [lindex $item 1]]]
    lassign [centre [lindex $item 0]] x y
    if {$previous ne ""} {
      set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  set chain_lockups [llength [lsearch -all -index 0 -inline \
    [lsearch -all -index 3 -inline $description lockup] $chain]]
  lappend lengths [llength $order]
  lappend lines [format "%-6s %6d %8d %-16s %10.0f  %s" $chain [llength $order] $chain_lockups \
    [join $trees ,] [expr {double($wire) / $dbu}] [[lindex $order end 0] getName]]
}
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - [tcl::mathfunc::min {*}$lengths]) / $longest}]
lappend lines "" [format "scan flops %d, lockup latches %d, TAP registers off the chains %d" \
  [llength $scan_flops] $lockups [llength $kept]]
lappend lines [format "hop buffers %d, scan enable buffers %d" $hop_buffers $tree_buffers]
lappend lines [format "length spread %.2f%% (limit 2%%)" $spread]
lappend lines [format "stage time %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
set report [open $build/reports/5_scan.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {$spread > 2.0} {
  utl::error FLW 205 [format "chain lengths %s differ by %.2f%%" [join $lengths /] $spread]
}
write_stage 5_scan
