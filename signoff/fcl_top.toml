include = "signoff/fcl_top.limits.toml"
design = "designs/fcl_top.json"
patience = 8

# s_axil_aclk is clk divided by two in the SoC, and the SDC times the two
# together over the nearest edges
related_clocks = [["axil_clk", "clk"]]

[files]
synth = "build/fcl_top/1_synth.v"
odb = "build/fcl_top/9_final.odb"
gds = "build/fcl_top/9_final.gds"

# Power and IR at the sustained full-rate workload, between the figures that
# the workload run prints around its traffic
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The kit's model ORs write data into the word; ours writes plainly
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fcl_shard"
lef = "build/fcl_shard/views/fcl_shard.lef"
gds = "build/fcl_shard/9_final.gds"
lib = { slow = "build/fcl_shard/views/fcl_shard_SS.lib", typical = "build/fcl_shard/views/fcl_shard_TT.lib", fast = "build/fcl_shard/views/fcl_shard_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/fcl_top.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/fcl_top.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/fcl_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fcl_top.sdc"]

# Port drivers and loads; the learn agent sits across the die
[[timing.port]]
name = ["lrn_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan is stitched after placement
[[inserted]]
hold = { test_se = 0, test_mode = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "the top's four chains are stitched into the placed netlist; the RTL ties their outputs low"

# Crossings between the TAP and the core, and the raw resets
[[crossing]]
scheme = "synchroniser"
from = ["u_shard*.mbist_done", "u_tap.start_q_reg"]
gated_by = ["u_mbist_ctrl.stale_q_reg"]
reason = "the MBIST done flags enter tck and the start bit enters clk through two-stage synchronizers; the core's stale flag clears the done flags from a new request until the shards have cleared their own; it rises only while they are steady and falls once they are low, or at a core reset two cycles before the shards' reset clears them, so the two never change in the same cycle and the gate adds no glitch"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.stale_q_reg"]
to = ["u_tap.u_done_sync.stage1_q[*]_reg"]
gated_by = ["u_shard*.mbist_done"]
reason = "the core's stale flag reaches the done flags' synchronizers only through the AND that hides them; it rises only while the shards' done flags are steady and falls once they are low, or at a core reset two cycles before the shards' reset clears them, so each first stage sees one change at a time"

[[crossing]]
scheme = "qualified"
from = ["u_shard*.mbist_fail"]
to = ["u_tap.dr_shift[*]_reg"]
gated_by = ["u_tap.u_done_sync*"]
reason = "the fail flags are held once done is set, and the TAP captures them only after it has seen the synchronized done flags"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1_q_reg"]
modes = ["func", "mbist"]
reason = "the raw core reset reaches only the first stage of its synchronizer"

[[crossing]]
scheme = "reset"
from = ["s_axil_aresetn"]
to = ["u_axil_reset_sync.stage1_q_reg"]
modes = ["func", "mbist"]
reason = "the raw AXI4-Lite reset reaches only the first stage of its synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axil_aresetn"]
modes = ["scan_capture"]
reason = "in the scan modes the tester drives both resets through the synchronizer bypass"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "the TAP reset clears the TAP registers asynchronously, as IEEE 1149.1 has it, and the TAP leaves reset only on later tck edges"

[[crossing]]
scheme = "other"
from = ["test_si"]
to = ["u_shard*.test_si"]
modes = ["func", "mbist"]
reason = "these modes hold test_se at 0 and bound the setup of the test_si ports at the 10 ns scan period, whose every load, at the top and in the shards, is a scan flop's SI pin selected by test_se (make scan-input-check proves it at both levels), so no value on test_si reaches a register"

# Structure of the final netlist
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a top chain passes from one clock tree to another, as the scan plan requires"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY (Ermine-FCL interface, section AXI4-Lite)"

[[allow]]
what = "unread_input"
names = ["ing0_tkeep", "ing1_tkeep"]
reason = "tkeep is all ones before the last beat and contiguous from bit 0 on it, so the parsers read only the bits that tell whether a header byte they use is present, and synthesis drops the others"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_arprot", "s_axil_awprot"]
reason = "address bits 1:0 and the protection types are ignored (Ermine-FCL interface, section AXI4-Lite)"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "every writable register field lies in bits 3:0, so only byte 0 of a write is stored"
