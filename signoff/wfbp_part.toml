include = "signoff/wfbp_part.limits.toml"
design = "designs/wfbp_part.json"

[files]
synth = "build/wfbp_part/synth.v"
odb = "build/wfbp_part/6_final.odb"
gds = "build/wfbp_part/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/wfbp_part_func.sdc", "constraints/wfbp_part_func_static.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfbp_part_shift.sdc"]

# scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# Partition port budgets
# Every partition port is registered on both sides and neighbours sit across a top channel of at most 12 um: of
# the 1 ns period, 450 ps stay inside each partition and 100 ps go to the channel, so each side sees 550 ps outside.
[[timing.port]]
name = "chain_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "stat_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# the reset comes from a register of the top's reset pipeline, like the chain
[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan ports in both modes, and every port in shift: 40% of the clock period
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The lane enables shift down by LANES at each partition, so the top bit leaves as the zero shifted in
[[allow]]
what = "constant_output"
names = ["chain_out_lanes[7]"]
reason = "each partition takes its low LANES enable bits and shifts the vector down, so the top bit out is the zero shifted in (Specification, Chains)"
