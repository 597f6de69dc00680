# Ermine-FCL block constraints, in ps and fF

# Mode
set mode func
set mode_named 0
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
  set mode_named 1
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
  set mode_named 1
}
if {$mode ni {func scan_shift scan_capture mbist}} {
  error "fcl_top constraints: unknown mode '$mode'"
}
set scan [expr {$mode in {scan_shift scan_capture}}]

# Core clock
if {$scan} {
  set core_period 10000
} else {
  set core_period 937
}
create_clock -name clk -period $core_period [get_ports clk]

# AXI4-Lite clock
# The SoC divides clk by two and brings the result in on s_axil_aclk, so it is
# a clock of its own whose rising edges meet every other rising edge of clk.
# No clock groups are set, so every path between clk and axil_clk is timed
# over the 937 ps between their nearest edges.
if {!$scan} {
  create_clock -name axil_clk -period 1874 -waveform {0 937} [get_ports s_axil_aclk]
}

# TAP clock
create_clock -name tck -period 40000 [get_ports tap_tck]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test clock mux
# test_mode selects the source of the AXI4-Lite tree in u_axil_clock_mux. It
# is held at 0 in functional and MBIST use, where s_axil_aclk drives the tree,
# and at 1 in the scan modes, where the tester runs both trees from clk. The
# same pin takes the reset synchronizers' bypass and gates test_so.
set_case_analysis $scan [get_ports test_mode]

# The timer leaves the clk leg of the mux live with its select held at 0, so
# every AXI4-Lite register would see both clocks. The leg is cut in functional
# and MBIST use.
if {!$scan} {
  set_disable_timing -from A1 -to Y [get_cells u_axil_clock_mux/clk_out_mux]
}

# Scan enable
# The sign-off modes hold test_se. The flow reads this file with no mode named
# and leaves it free, so that hold repair also covers the shift paths of the
# stitched chains.
if {$mode_named} {
  set_case_analysis [expr {$mode eq "scan_shift"}] [get_ports test_se]
}

# In the flow's own reading test_se is free but timed against the 937 ps
# clock, where its tree across the die takes about 1.5 ns. Every named mode
# with that clock holds test_se constant, and scan_shift times these paths
# at its own 10 ns clock, so the flow gives them about 10 ns for setup and
# keeps hold at the launch edge. Each capture clock gets its own count of
# its periods, since a count of launch periods moves hold several
# nanoseconds late on the AXI4-Lite registers.
# The scan inputs get the same treatment, since with test_se free their
# paths into the scan flops are shift paths too.
if {!$mode_named} {
  set_multicycle_path -setup -end 10 -from [get_ports {test_se test_si*}] -to [get_clocks clk]
  set_multicycle_path -hold -end 9 -from [get_ports {test_se test_si*}] -to [get_clocks clk]
  set_multicycle_path -setup -end 5 -from [get_ports {test_se test_si*}] -to [get_clocks axil_clk]
  set_multicycle_path -hold -end 4 -from [get_ports {test_se test_si*}] -to [get_clocks axil_clk]
}

# Scan inputs
# Thirty-two of the scan inputs feed the shards' test_si pins across the
# die. Every load of a scan input, at the top and inside a shard, is the SI
# pin of a scan flop whose SE follows test_se, so with test_se held at 0 no
# value on test_si reaches a register. The timer cannot see that behind a
# shard's timing view, nor at the SI pins of a flat netlist, whose setup
# check ignores SE. In the functional and MBIST modes the setup check from
# these ports therefore gives way to a bound of the 10 ns scan period, at
# which the scan modes time them; the hold check stays. A bound, rather than
# no setup check, because chain 35 begins at an AXI4-Lite register, so that
# one of these paths crosses from clk to axil_clk.
# scripts/scan_input_check.tcl proves the structure on the final databases
# of both levels.
if {$mode_named && $mode in {func mbist}} {
  set_max_delay -ignore_clock_latency 10000 -from [get_ports test_si*]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports lrn_ready]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set tap [at_mean_arrival tck]

# Flat port margin
# The mean arrival that the clk port delays count from covers every register
# that the reading sees. Flat, that is the shards' 52,488 flops as well, which
# the top's own reading hides behind the shard views, and they arrive later
# than the top's own flops: in run t27 at SS the flat reading referred the
# clk inputs to 518.9 ps, the top's sign-off to 508.1 ps
# (u_dispatch.bus_key_q[244]_reg/CLK), 10.8 ps earlier, and on the worst
# path, rpt_ready into u_report.offered_q[79], the flat reading's capture
# clock came 5.3 ps earlier too: -8.2 ps flat where sign-off read +7.9 ps.
# The flow's own reading, with no mode named, takes the -max delays of the
# clk inputs 20 ps later, those 16.1 ps and 3.9 ps more; sign-off and the
# flat check read each mode as written.
# The margin starts once the tree is built. With it read by the placer too,
# the top's first global route took 89 extra congestion iterations in run
# t28 and 148 in t29, against 5 in t26 without it, and t29's stopped on one
# tile after the slew repair.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set flat_port_margin [expr {!$mode_named && $tree_built ? 20 : 0}]

# TAP ports, 40% of tck in every mode
set tap_inputs [get_ports {tap_tms tap_tdi tap_trst_n}]
set_input_delay {*}$tap -max [expr {0.4 * 40000}] $tap_inputs
set_input_delay {*}$tap -min 0 $tap_inputs
set_output_delay {*}$tap -max [expr {0.4 * 40000}] [get_ports tap_tdo]
set_output_delay {*}$tap -min 0 [get_ports tap_tdo]

# TAP reset
# tap_trst_n is asynchronous and clears the TAP registers directly in every
# mode, since the TAP stays off the chains. Its path on chip is bounded to one
# core period beyond the port delay, and its removal check is dropped. The
# bound keeps the capture clock's latency, because the port delay already
# counts from the mean arrival at the registers.
set_max_delay [expr {0.4 * 40000 + $core_period}] -from [get_ports tap_trst_n]
set_false_path -hold -from [get_ports tap_trst_n]

# TAP crossings
# The MBIST start bit enters clk through u_mbist_ctrl/u_start_sync and the
# done flags enter tck through u_tap/u_done_sync. The fail flags are held once
# done is set and are captured only after the synchronized done is seen. Each
# crossing is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

if {$scan} {
  # Every other port, from the tester at 40% of the scan period
  set scan_inputs [get_ports -filter "direction == input" {ing* lrn_* rpt_* s_axil_* test_* rst_n}]
  set scan_outputs [get_ports -filter "direction == output" {ing* lrn_* res* rpt_* s_axil_* test_*}]
  set_input_delay {*}$core -max [expr {0.4 * $core_period}] $scan_inputs
  set_input_delay {*}$core -min 0 $scan_inputs
  set_output_delay {*}$core -max [expr {0.4 * $core_period}] $scan_outputs
  set_output_delay {*}$core -min 0 $scan_outputs
} else {
  set axil [at_mean_arrival axil_clk]

  # Ingress
  set ingress_inputs [get_ports -filter "direction == input" {ing0_* ing1_*}]
  set ingress_outputs [get_ports {ing0_tready ing1_tready}]
  set_input_delay {*}$core -max [expr {330 + $flat_port_margin}] $ingress_inputs
  set_input_delay {*}$core -min 0 $ingress_inputs
  set_output_delay {*}$core -max 330 $ingress_outputs
  set_output_delay {*}$core -min 0 $ingress_outputs

  # Results and reports
  set result_outputs [get_ports -filter "direction == output" {res0_* res1_* rpt_*}]
  set_output_delay {*}$core -max 420 $result_outputs
  set_output_delay {*}$core -min 0 $result_outputs
  set_input_delay {*}$core -max [expr {420 + $flat_port_margin}] [get_ports rpt_ready]
  set_input_delay {*}$core -min 0 [get_ports rpt_ready]

  # Learn
  set learn_inputs [get_ports -filter "direction == input" lrn_*]
  set_input_delay {*}$core -max [expr {470 + $flat_port_margin}] $learn_inputs
  set_input_delay {*}$core -min 0 $learn_inputs
  set_output_delay {*}$core -max 470 [get_ports lrn_ready]
  set_output_delay {*}$core -min 0 [get_ports lrn_ready]

  # AXI4-Lite, half its period
  set axil_inputs [get_ports -filter "direction == input && name != s_axil_aclk" s_axil_*]
  set axil_outputs [get_ports -filter "direction == output" s_axil_*]
  set_input_delay {*}$axil -max [expr {0.5 * 1874}] $axil_inputs
  set_input_delay {*}$axil -min 0 $axil_inputs
  set_output_delay {*}$axil -max [expr {0.5 * 1874}] $axil_outputs
  set_output_delay {*}$axil -min 0 $axil_outputs

  # Test ports, 40% of the core period
  set test_inputs [get_ports {test_mode test_se test_si*}]
  set_input_delay {*}$core -max [expr {0.4 * $core_period}] $test_inputs
  set_input_delay {*}$core -min 0 $test_inputs
  set_output_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports test_so*]
  set_output_delay {*}$core -min 0 [get_ports test_so*]

  # Raw core and AXI4-Lite resets
  # rst_n and s_axil_aresetn are asynchronous at the ports and feed only the
  # first stage of u_core_reset_sync and u_axil_reset_sync while test_mode is 0.
  # Each is bounded to one core period beyond its port delay, with no hold check.
  # In the scan modes the tester drives them through the bypass, and they are
  # timed there as ordinary inputs. As for tap_trst_n, the bounds keep the
  # capture clock's latency.
  set_input_delay {*}$core 0 [get_ports rst_n]
  set_max_delay $core_period -from [get_ports rst_n]
  set_max_delay [expr {0.5 * 1874 + $core_period}] -from [get_ports s_axil_aresetn]
  set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}]
}
