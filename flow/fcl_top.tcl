# Physical settings of the block top

# Grid units
set site_width 0.054
set row_height 0.27
set margin 4.32

# Routing
set signal_layers M2-M7
set clock_layers M6-M7
set top_supply_layer M9

# Shard outline
# The shard's outline comes from its own settings, and the floorplan stage
# checks it against the shard's abstract.
set shard_settings [interp create]
$shard_settings eval [list source [file dirname [info script]]/fcl_shard.tcl]
lassign [$shard_settings eval {set die_area}] - - shard_width shard_height
interp delete $shard_settings

# Rows of shards
# Every x coordinate stays on the 48 nm M5 pitch so that the shard pins,
# which face the spine on M5, meet the top's tracks in both orientations.
# The core is rounded up to whole sites, which leaves the east end of each
# row of shards less than a site short of the core edge.
set macro_master fcl_shard
set macro_halo 0.0
# Rows stop short of each shard. With rows up to its edge, the spine's
# outer M2 rails lay on the shard's outline: the VSS rail at the south
# shards' edge got no vias down from the straps (run t9: 3.9% drop, all of
# it on that rail) and ended on each shard's obstruction (8 shorts). The
# row along each shard edge is cut, and the rows beside a shard end 2.16 um
# from it.
set row_halo {2.16 0.1}
set west_column 40.32
set shard_channel 10.08
set spine 44.28
set row_length [expr {$west_column + 4 * $shard_width + 3 * $shard_channel}]
set core_width [expr {ceil($row_length / $site_width - 0.001) * $site_width}]
set die_area [list 0 0 \
  [format %.3f [expr {2 * $margin + $core_width}]] \
  [format %.3f [expr {2 * $margin + 2 * $shard_height + $spine}]]]
set core_area [list $margin $margin \
  [format %.3f [expr {[lindex $die_area 2] - $margin}]] \
  [format %.3f [expr {[lindex $die_area 3] - $margin}]]]
set spine_bottom [format %.3f [expr {$margin + $shard_height}]]
set spine_top [format %.3f [expr {$spine_bottom + $spine}]]
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]

# u_shard0 to u_shard3 form the north row in R0 and u_shard4 to u_shard7 the
# south row in MX, both west to east, so that every shard faces the spine.
set macro_plan {}
for {set n 0} {$n < 8} {incr n} {
  set x [format %.3f [expr {$margin + $west_column + ($n % 4) * ($shard_width + $shard_channel)}]]
  if {$n < 4} {
    lappend macro_plan [list u_shard$n $x $spine_top R0]
  } else {
    lappend macro_plan [list u_shard$n $x $margin MX]
  }
}

# Channels between shards
# Over a shard only M7 is open to the top, and it runs north and south, so
# no net can cross a row of shards from east to west. Repair buffers in the
# channels strung long nets across the north row, and global routing
# overflowed on them (run t6), so the channels are kept free of cells. The
# middle north channel takes the clock trunk and is only a soft blockage.
set placement_blockages {}
for {set column 1} {$column < 4} {incr column} {
  set x0 [expr {$margin + $west_column + $column * ($shard_width + $shard_channel) - $shard_channel}]
  set x1 [expr {$x0 + $shard_channel}]
  lappend placement_blockages [list $x0 $margin $x1 [expr {$margin + $shard_height}] hard]
  lappend placement_blockages [list $x0 $spine_top $x1 [lindex $core_area 3] \
    [expr {$column == 2 ? "soft" : "hard"}]]
}

# Pins
# Groups run from south to north along the west and east edges. Ingress 0
# takes the north half of the west edge and ingress 1 the south half, with
# rst_n at the spine, and the results and reports leave on the east edge
# within the spine. From the west edge the clock tree reached the shard
# pins at 434 ps against their 330 ps budget, so clk stands on the north
# edge over the channel between the middle columns of shards, which takes
# about 120 um off the trunk.
set west_south [list [expr {$margin + 2}] [expr {$spine_centre - 3}]]
set west_north [list [expr {$spine_centre + 3}] [expr {[lindex $core_area 3] - 2}]]
set clock_port_x [expr {$margin + $west_column + 2 * $shard_width + 1.5 * $shard_channel}]
set pin_plan [list \
  [list west $west_south {M4 M6} {{test_mode test_se test_si test_so} {ing1_} {lrn_}}] \
  [list west [list [expr {$spine_centre - 1}] [expr {$spine_centre + 1}]] M4 {{rst_n}}] \
  [list north [list [expr {$clock_port_x - 0.25}] [expr {$clock_port_x + 0.25}]] M5 {{clk}}] \
  [list west $west_north {M4 M6} {{ing0_} {s_axil_} {tap_}}] \
  [list east [list [expr {$spine_bottom + 1}] [expr {$spine_top - 1}]] {M4 M6} {{res1_} {rpt_} {res0_}}] \
]

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Placement
# Repair buffers on nets that cross a row of shards land over the shards or
# in the blocked channels, up to about 120 um from a free row, beyond the
# legalizer's default reach of 27 um (run t8). A repeater of a long wire
# can land over the far half of a shard, up to 240 um from the spine, and 4
# of them found no place within 150 um (run t22).
set place_density 0.60
set placement_options {-max_displacement {250 250}}
set place_timing_driven 1

# Placement repair
# The scan inputs run from the ports to shard pins up to 985 um away with
# no cell between (run t21), and three of them reached 197 fF in t19v
# against 184 fF. Repeaters go on every wire longer than 200 um.
set place_max_fanout 32
set place_slew_margin 20
set place_cap_margin 20
set place_max_wire_length 200

# Clock tree
# SLVT buffers on M6 and M7, where the trunk along the spine and the H-tree
# to the shard pins run, with the estimate's wire RC taken from those
# layers.
set clock_rc_layers {M6 M7}
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_cluster_size 40
set cts_cluster_diameter 60

# The shards get an H-tree of their own along the spine, repeated every
# 90 um. Each such stage takes about 46 ps at SS. Stretches of 131 um took
# 81 ps, since the buffer's drive into the wire dominates, so longer
# segments are slower. The top's core flops get a tree for each region,
# fed from it, and a region that needs a later clock, like the AXI4-Lite
# tree, gets a chain of delay buffers ahead of its root.
set shard_clock_buffer BUFx12f_ASAP7_75t_SL
set shard_clock_segment 90.0
set axil_clock_net axil_clk
set region_root_buffer BUFx16f_ASAP7_75t_SL
set clock_delay_buffer BUFx4_ASAP7_75t_SL
set clock_delay_limit 40
# Each region's tree is balanced like the shard's (flow/fcl_shard.tcl).
set clock_balance_stage 21.5
set clock_balance_tolerance 5.0
# Children whose wire from their tree buffer takes more than this at SS
# get a repeater of their own.
set clock_wire_limit 25.0
# The regions aim at the shards' latest flop at the tree's estimate, moved
# by this offset. Extraction brought the region flops 85 ps earlier than
# that estimate and the shard pins 56 ps (run t21); at global route the
# regions came 100 ps earlier (t22) and the pins 75 to 87 ps (t23), which
# with an offset of 0 left the regions' flops at 529.1 to 602.9 ps and the
# shards' at about 490 to 582 ps (pins 273 to 285 ps plus the view's 297.5
# ps and the shard tree's 80 ps of skew), so the regions ended 20 ps past
# the shards' latest flop; t24 took -40 ps. The shard's tree of s27 ends
# 54 ps earlier in its view (242.7 ps against 296.8) but begins only about
# 25 ps earlier, so its window is some 51 ps wide against 80, and the
# target, which counts from the view's latest path, falls further inside
# it. At the tree stage on t24's scan database with s27's views (offset
# -40), the regions' flops came to 552.7 to 613.1 ps, mean 574.3, and the
# shards' flops to 564.3 to 620.3, taken as the pins plus 209 to 260 ps
# (an estimate: t24's flat check read 234.5 to 314.1 ps from the pin as the
# top reads it to s26's flops, and s27's tree ends 54 ps earlier and is 29
# ps narrower). Their centre lies 18 ps after the regions' mean; -25 ps
# puts the regions near the middle of the shards' window.
set region_clock_offset -25.0
# The spacing rule of the shard tree (flow/cts.tcl) is not used. With it on
# M3 to M7, and then on M6 and M7 alone, the global router, which already
# needs 50 extra rounds to clear the top's overflow without the rule, could
# not clear it and dropped the rule from one column net after another, 50
# rounds each (scratch runs on t24's scan database with s27's views).
# A leaf whose far flop lies beyond this many um from its buffer is split
# (flow/cts.tcl, leaf reach). In run t24 the leaves that reached 43.5 to
# 68.7 um ended 61 to 87 ps at TT against the 60 ps limit, and no leaf
# within 40 um went over. At the tree stage on t24's scan database it split
# or moved 18 of 270 leaves, and the worst clock pin slew at the tree's
# estimate came to 77.9 ps at SS against 188.8 ps in t24.
set clock_leaf_reach 35.0
# A leaf whose worst flop reaches this slew in ps at SS, its wire timed at
# the RC of these layers, is split (flow/cts.tcl, leaf slew). Measured on
# t30's finished tree stage database: the four leaves at 60 ps or more
# (60.4 to 81.5 ps) ended at 50.2 to 99.6 ps at TT at t30's sign-off, every
# other leaf at 57.8 ps or less.
set clock_leaf_slew 60.0
set clock_leaf_rc_layers {M2 M3}
set cts_other_nets {axil_clk tap_tck}
set clock_port_feeds {tap_tck}

# Timing repair
set hold_margin 10.0
# test_mode is held at 0 in the flow's reading of the SDC; its net and the
# test_so outputs that it gates are repaired with it free.
set repair_case_ports {test_mode 0}

# Global routing
set routing_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# Margins of the repair at global route, in percent of the slew limit and
# in ps of setup. The hash signature tree lost 21.6 ps from global route
# (+5.5 ps) to extraction (-16.1 ps) in run t9, with a margin of 25 ps that
# the repair did not reach.
set slew_margin 20
set setup_margin 40

# Margins of the ECO on the routed database
set eco_slew_margin 10
# Capacitance margin in percent of each pin's limit. The scan inputs' nets
# from the west edge to the far shards carry 183 to 197 fF against the
# input buffers' 184.3 fF (run t19v: 3 pins over after the ECO's new
# route; t17: 183.5 fF on net1016), so the ECO buffers such a net from 80%
# of the limit on.
set eco_cap_margin 20
set eco_setup_margin 10
set eco_clock_slew 64.0
# A clock net whose leaf driver is the largest of the tree's list is split
# into groups of sinks that span at most this many um in half perimeter.
set eco_clock_group_span 40.0
# Data nets with a sink at this slew or more at SS, against the 320 ps
# limit, get a buffer midway along their wire.
set eco_net_slew 300.0
set eco_net_buffer BUFx6f_ASAP7_75t_R
# Port paths get hold buffers in the scan modes, where the tester drives
# every input against clk (flow/eco_hold.tcl). scan_shift holds test_se at 1
# but has the same port paths to the D pins; sign-off reads both.
set eco_hold_modes {scan_capture}
set eco_hold_rounds 24
set eco_hold_buffer BUFx2_ASAP7_75t_R

# Detailed routing
set route_iterations 64

# Fill cells
set fill_cells {}
foreach flavour {R L SL} {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend fill_cells ${fill}_ASAP7_75t_$flavour
  }
}

# Bumps
# A 50 um grid with VDD and VSS alternating in both directions, VDD where
# the column and row indices add up to an even number. The grid sits
# midway between a VDD and a VSS strap of M8 and M9.
set bump_pitch 50.0
set bump_origin {31.82 31.82}

# Power grid
# The top's own rows get M1 and M2 rails with M5 and M6 straps. M7 straps run
# over the whole die and land on the shards' M6 supply pins. M8 and M9 form
# the mesh under the bumps, and every bump lies 2.5 um from an M9 strap of
# its own net.
proc define_power_grid {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 0.0 \
    -extend_to_boundary
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 0.0 \
    -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # The kit's default arrays space V6 cuts closer than the sign-off deck
  # allows, so every M6 to M7 connection gets the wider cut pitch.
  define_pdn_grid -name shard -macro -cells fcl_shard -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_connect -grid shard -layers {M6 M7} -cut_pitch 0.078
}
