include = "signoff/wfbp_top.limits.toml"
design = "designs/wfbp_top.json"
patience = 4

# the partition's views: the final ones by default, the placed abstract for an early run
[vars]
part_views = "build/wfbp_part/views"

[files]
synth = "build/wfbp_top/synth.v"
odb = "build/wfbp_top/6_final.odb"
gds = "build/wfbp_top/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "wfbp_part"
lef = "$part_views/wfbp_part.lef"
gds = "build/wfbp_part/6_final.gds"
lib = { slow = "$part_views/wfbp_part_ss.lib", typical = "$part_views/wfbp_part_tt.lib", fast = "$part_views/wfbp_part_ff.lib" }
report = "build/signoff/wfbp_part/report.json"

[[mode]]
name = "func"
sdc = ["constraints/wfbp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfbp_top_shift.sdc"]

# scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.*"]
reason = "single-bit request, acknowledge, reset and status levels, each through wfbp_sync"
