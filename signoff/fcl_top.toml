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
reason = "the MBIST done flags enter tck and the start bit enters clk through two-stage synchronizers"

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
