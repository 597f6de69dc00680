include = "signoff/fcl_shard.limits.toml"
design = "designs/fcl_shard.json"
patience = 4

[files]
synth = "build/fcl_shard/1_synth.v"
odb = "build/fcl_shard/9_final.odb"
gds = "build/fcl_shard/9_final.gds"

# Power and IR at the sustained full-rate workload, between the figures that
# the workload run prints around its traffic
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The kit's model ORs write data into the word; ours writes plainly
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/fcl_shard.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/fcl_shard.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/fcl_shard.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fcl_shard.sdc"]

# Spine ports, budgets derived from the top floorplan
[[timing.port]]
name = ["rst_n", "req_*", "rsp_*", "lcp_*", "mbist_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["test_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["scan_shift", "scan_capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan is stitched after placement
[[inserted]]
hold = { test_se = 0, test_mode = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "scan chains are stitched into the placed netlist; the RTL ties test_so low"

# The shard's reset comes from the top's synchronizer, whose bypass takes
# test_mode, so no shard logic reads it
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the shard takes test_mode with the rest of the test port, but its reset comes from the top's synchronizer, which holds the bypass"
