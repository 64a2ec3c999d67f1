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
sdc = ["constraints/wfbp_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfbp_part_shift.sdc"]

# scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement"
