# Physical settings of the shard partition

# Grid units
set site_width 0.054
set row_height 0.27
set margin 1.08

# Routing
set signal_layers M2-M6
set clock_layers M5-M6
set top_supply_layer M6

# SRAM tiers
# The macro pins sit on M4 tracks only when the macro's origin is on the
# 48 nm M4 pitch, so both tiers are kept on that grid. Columns start on a
# site and repeat every 528 sites.
set macro_master fakeram_256x128
set macro_height 84.0
set macro_pitch 28.512
set macro_halo 2.0
set pin_channel [expr {218 * $site_width}]
set tier_band 20.0

# Outline
# Sized from a placed and repaired run so that the routed shard comes to
# 52%, as derived in Ermine-FCL floorplan and power grid, section Sizing
# the outline. The width is a multiple of eight sites and the height of
# eight rows plus four, which keeps the north tier flush with the core edge
# on the M4 grid.
set core_sites 3000
set core_rows 876
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_area [list 0 0 [format %.3f [expr {$core_width + 2 * $margin}]] \
  [format %.3f [expr {$core_height + 2 * $margin}]]]
set core_area [list $margin $margin [format %.3f [expr {$margin + $core_width}]] \
  [format %.3f [expr {$margin + $core_height}]]]

# Way 0 (u_sram0 to u_sram4) is flush with the north edge of the core and
# way 1 (u_sram5 to u_sram9) stands one band lower. Each macro has its own
# pin channel on its west side.
set way0_y [expr {$margin + $core_height - $macro_height}]
set way1_y [expr {0.048 * floor(($way0_y - $tier_band - $macro_height) / 0.048)}]
set macro_plan {}
for {set m 0} {$m < 10} {incr m} {
  set column [expr {$m % 5}]
  set x [expr {$margin + $pin_channel + $column * $macro_pitch}]
  set y [expr {$m < 5 ? $way0_y : $way1_y}]
  lappend macro_plan [list u_sram$m/u_macro [format %.3f $x] [format %.3f $y] R0]
}

# Pins
# Every signal pin is on the south edge, which faces the spine, in
# data-flow order from west to east. clk stands alone at the middle of the
# edge, so the root of the register tree is near it, and the other pins
# are spread evenly on both sides.
set pin_groups {
  {req_valid req_op req_key req_h0 req_h1 req_sig req_tid req_queue req_rule req_tag req_ready}
  {rsp_valid rsp_status rsp_tid rsp_queue rsp_rule}
  {lcp_valid lcp_ready lcp_status lcp_tag}
  {mbist_run mbist_done mbist_fail}
  {rst_n}
  {test_mode test_se test_si test_so}
}
set edge_middle [expr {[lindex $die_area 2] / 2}]
set pin_plan [list \
  [list south [list [list 2.0 [expr {$edge_middle - 1.0}]] \
    [list [expr {$edge_middle + 1.0}] [expr {[lindex $die_area 2] - 2.0}]]] M5 $pin_groups] \
  [list south [list [expr {$edge_middle - 0.25}] [expr {$edge_middle + 0.25}]] M5 {{clk}}] \
]

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Placement
set place_density 0.60
set placement_options {}
set place_timing_driven 1

# The placer packed the pin channels to 40% and left the east column and the
# west channel nearly empty, so it is made to spread cells out of crowded
# routing tiles.
set place_routability_driven 1

# Placement repair
# Margins in percent of each pin's limit
set place_max_fanout 32
set place_slew_margin 20
set place_cap_margin 20

# Clock tree
# SLVT buffers on M5 and M6, and the estimate of the tree's wires uses the RC
# of those layers rather than the platform's clock default.
set clock_rc_layers {M5 M6}
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# Leaf clusters of 40 flops over 60 um gave 12 clock pins a slew of 64 ps at
# TT, over the 60 ps limit (run s7).
set cts_cluster_size 30
set cts_cluster_diameter 45
# Subtrees that end early get stages of BUFx4 ahead of them. A stage takes
# 21 to 22 ps at SS into the next one's input (run s22a), and a gap of
# less than a stage is left as it is.
set clock_delay_buffer BUFx4_ASAP7_75t_SL
set clock_balance_stage 21.5
set clock_balance_tolerance 5.0
# Children whose wire from their tree buffer takes more than this at SS
# get a repeater of their own.
set clock_wire_limit 25.0
# Such children first move to the tree buffer that reaches them earliest,
# where that is earlier by at least the gain; each um of wire from it is
# taken at 0.3 ps, between the 0.5 ps an um of a repeated stretch at SS and
# the bare wire of a short stub.
set clock_wire_ps_per_um 0.3
set clock_reparent_gain 10.0

# The SRAMs are taken off the register tree and given a branch of their own,
# tapped from it so that they are clocked 50 ps before the registers that
# drive them at FF. That advance covers their 50 ps hold requirement, and the
# setup it costs on the macro inputs is met at SS.
set macro_clock_lead 50.0
set macro_clock_stage 13.0
set clock_delay_limit 12
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set macro_row_buffer BUFx12f_ASAP7_75t_SL

# Timing repair
set hold_margin 10.0

# Global routing
# Over the SRAMs only M5 and M6 are open, and the first shard route
# overflowed there and in the pin channels on vertical layers (M5 11,767,
# M3 4,010). No cell pins sit on M5 and M6, so they are derated less than
# the lower layers.
set routing_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.10 M6 0.10}

# Margins of the repair at global route, in percent of the slew limit and
# in ps of setup
set slew_margin 20
set setup_margin 25

# Margins of the ECO on the routed database. The ECO routes the whole level
# again, so its margins allow for the change of wires that follows.
set eco_slew_margin 20
# Capacitance margin in percent of each pin's limit, as at the top; the
# shard's worst pin reads 56% of its limit (s20: 12.83 of 23.04 fF).
set eco_cap_margin 20
set eco_setup_margin 15
# Clock sinks at 64 ps or more at SS are those that reach about 57 ps at
# TT, against the 60 ps limit there (run s10: 71.6 ps at SS for 61.9 at TT
# on u_lookup.read_row[337], 64.6 for 59.1 on u_kickout.path_bucket[10][7]).
set eco_clock_slew 64.0
# A clock net whose leaf driver is the largest of the tree's list is split
# into groups of sinks that span at most this many um in half perimeter.
set eco_clock_group_span 40.0
# Data nets with a sink at this slew or more at SS, against the 320 ps
# limit, get a buffer midway along their wire.
set eco_net_slew 300.0
set eco_net_buffer BUFx6f_ASAP7_75t_R
# The shard's ports are timed alike in every mode, so no named mode needs a
# hold session of its own ahead of the ECO.
set eco_hold_modes {}

# Detailed routing
set route_iterations 64

# Fill cells
set fill_cells {}
foreach flavour {R L SL} {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend fill_cells ${fill}_ASAP7_75t_$flavour
  }
}

# Power grid
# Rails on M1 and M2 with M5 and M6 straps over the core. Each macro gets
# denser M5 straps of its own, which land on its M4 supply pins. The M6
# straps are the partition's supply pins.
proc define_power_grid {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # The core straps stop at this halo. At the placement halo of 2 um on the
  # south and north edges they ended 15 nm past the last rail below each
  # tier, too short for its via, so that rail was fed only from the pin
  # channels and read the worst drop (run s8, 4.35 mV on VSS at 47.52 um).
  # Those edges take 1 um.
  define_pdn_grid -name sram -macro -cells $::macro_master -voltage_domains CORE \
    -halo [list $::macro_halo [expr {$::macro_halo / 2}] $::macro_halo [expr {$::macro_halo / 2}]]
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 1.44 -offset 0.6
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}
