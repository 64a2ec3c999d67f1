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
sdc = ["constraints/wfbp_top_func.sdc", "constraints/wfbp_top_func_static.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfbp_top_shift.sdc"]

# scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# In shift, scan_mode bypasses the reset synchronizers, and the reset pins drive the synchronous resets directly
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift, scan_mode takes the reset synchronizers out of the path and the reset pins act as ordinary inputs at the shift rate (Specification, Scan)"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.*"]
reason = "single-bit request, acknowledge, reset and status levels, each through wfbp_sync"

[power]
# Bumps 50 um apart on each rail, VSS 25 um east of VDD, each fed at three points along the M9 strap under its 16 um pad
sources.VDD = [
    ["M9", 7.54, 28.50], ["M9", 7.54, 34.50], ["M9", 7.54, 40.50], ["M9", 57.54, 28.50], ["M9", 57.54, 34.50], ["M9", 57.54, 40.50], ["M9", 107.54, 28.50], ["M9", 107.54, 34.50], ["M9", 107.54, 40.50], ["M9", 157.54, 28.50], ["M9", 157.54, 34.50], ["M9", 157.54, 40.50], ["M9", 207.54, 28.50], ["M9", 207.54, 34.50], ["M9", 207.54, 40.50], ["M9", 257.54, 28.50], ["M9", 257.54, 34.50], ["M9", 257.54, 40.50], ["M9", 307.54, 28.50], ["M9", 307.54, 34.50], ["M9", 307.54, 40.50], ["M9", 357.54, 28.50], ["M9", 357.54, 34.50], ["M9", 357.54, 40.50], ["M9", 407.54, 28.50], ["M9", 407.54, 34.50], ["M9", 407.54, 40.50],
    ["M9", 7.54, 78.50], ["M9", 7.54, 84.50], ["M9", 7.54, 90.50], ["M9", 57.54, 78.50], ["M9", 57.54, 84.50], ["M9", 57.54, 90.50], ["M9", 107.54, 78.50], ["M9", 107.54, 84.50], ["M9", 107.54, 90.50], ["M9", 157.54, 78.50], ["M9", 157.54, 84.50], ["M9", 157.54, 90.50], ["M9", 207.54, 78.50], ["M9", 207.54, 84.50], ["M9", 207.54, 90.50], ["M9", 257.54, 78.50], ["M9", 257.54, 84.50], ["M9", 257.54, 90.50], ["M9", 307.54, 78.50], ["M9", 307.54, 84.50], ["M9", 307.54, 90.50], ["M9", 357.54, 78.50], ["M9", 357.54, 84.50], ["M9", 357.54, 90.50], ["M9", 407.54, 78.50], ["M9", 407.54, 84.50], ["M9", 407.54, 90.50],
    ["M9", 7.54, 128.50], ["M9", 7.54, 134.50], ["M9", 7.54, 140.50], ["M9", 57.54, 128.50], ["M9", 57.54, 134.50], ["M9", 57.54, 140.50], ["M9", 107.54, 128.50], ["M9", 107.54, 134.50], ["M9", 107.54, 140.50], ["M9", 157.54, 128.50], ["M9", 157.54, 134.50], ["M9", 157.54, 140.50], ["M9", 207.54, 128.50], ["M9", 207.54, 134.50], ["M9", 207.54, 140.50], ["M9", 257.54, 128.50], ["M9", 257.54, 134.50], ["M9", 257.54, 140.50], ["M9", 307.54, 128.50], ["M9", 307.54, 134.50], ["M9", 307.54, 140.50], ["M9", 357.54, 128.50], ["M9", 357.54, 134.50], ["M9", 357.54, 140.50], ["M9", 407.54, 128.50], ["M9", 407.54, 134.50], ["M9", 407.54, 140.50],
    ["M9", 7.54, 178.50], ["M9", 7.54, 184.50], ["M9", 7.54, 190.50], ["M9", 57.54, 178.50], ["M9", 57.54, 184.50], ["M9", 57.54, 190.50], ["M9", 107.54, 178.50], ["M9", 107.54, 184.50], ["M9", 107.54, 190.50], ["M9", 157.54, 178.50], ["M9", 157.54, 184.50], ["M9", 157.54, 190.50], ["M9", 207.54, 178.50], ["M9", 207.54, 184.50], ["M9", 207.54, 190.50], ["M9", 257.54, 178.50], ["M9", 257.54, 184.50], ["M9", 257.54, 190.50], ["M9", 307.54, 178.50], ["M9", 307.54, 184.50], ["M9", 307.54, 190.50], ["M9", 357.54, 178.50], ["M9", 357.54, 184.50], ["M9", 357.54, 190.50], ["M9", 407.54, 178.50], ["M9", 407.54, 184.50], ["M9", 407.54, 190.50],
    ["M9", 7.54, 228.50], ["M9", 7.54, 234.50], ["M9", 7.54, 240.50], ["M9", 57.54, 228.50], ["M9", 57.54, 234.50], ["M9", 57.54, 240.50], ["M9", 107.54, 228.50], ["M9", 107.54, 234.50], ["M9", 107.54, 240.50], ["M9", 157.54, 228.50], ["M9", 157.54, 234.50], ["M9", 157.54, 240.50], ["M9", 207.54, 228.50], ["M9", 207.54, 234.50], ["M9", 207.54, 240.50], ["M9", 257.54, 228.50], ["M9", 257.54, 234.50], ["M9", 257.54, 240.50], ["M9", 307.54, 228.50], ["M9", 307.54, 234.50], ["M9", 307.54, 240.50], ["M9", 357.54, 228.50], ["M9", 357.54, 234.50], ["M9", 357.54, 240.50], ["M9", 407.54, 228.50], ["M9", 407.54, 234.50], ["M9", 407.54, 240.50],
    ["M9", 7.54, 278.50], ["M9", 7.54, 284.50], ["M9", 7.54, 290.50], ["M9", 57.54, 278.50], ["M9", 57.54, 284.50], ["M9", 57.54, 290.50], ["M9", 107.54, 278.50], ["M9", 107.54, 284.50], ["M9", 107.54, 290.50], ["M9", 157.54, 278.50], ["M9", 157.54, 284.50], ["M9", 157.54, 290.50], ["M9", 207.54, 278.50], ["M9", 207.54, 284.50], ["M9", 207.54, 290.50], ["M9", 257.54, 278.50], ["M9", 257.54, 284.50], ["M9", 257.54, 290.50], ["M9", 307.54, 278.50], ["M9", 307.54, 284.50], ["M9", 307.54, 290.50], ["M9", 357.54, 278.50], ["M9", 357.54, 284.50], ["M9", 357.54, 290.50], ["M9", 407.54, 278.50], ["M9", 407.54, 284.50], ["M9", 407.54, 290.50],
    ["M9", 7.54, 328.50], ["M9", 7.54, 334.50], ["M9", 7.54, 340.50], ["M9", 57.54, 328.50], ["M9", 57.54, 334.50], ["M9", 57.54, 340.50], ["M9", 107.54, 328.50], ["M9", 107.54, 334.50], ["M9", 107.54, 340.50], ["M9", 157.54, 328.50], ["M9", 157.54, 334.50], ["M9", 157.54, 340.50], ["M9", 207.54, 328.50], ["M9", 207.54, 334.50], ["M9", 207.54, 340.50], ["M9", 257.54, 328.50], ["M9", 257.54, 334.50], ["M9", 257.54, 340.50], ["M9", 307.54, 328.50], ["M9", 307.54, 334.50], ["M9", 307.54, 340.50], ["M9", 357.54, 328.50], ["M9", 357.54, 334.50], ["M9", 357.54, 340.50], ["M9", 407.54, 328.50], ["M9", 407.54, 334.50], ["M9", 407.54, 340.50],
    ["M9", 7.54, 378.50], ["M9", 7.54, 384.50], ["M9", 7.54, 390.50], ["M9", 57.54, 378.50], ["M9", 57.54, 384.50], ["M9", 57.54, 390.50], ["M9", 107.54, 378.50], ["M9", 107.54, 384.50], ["M9", 107.54, 390.50], ["M9", 157.54, 378.50], ["M9", 157.54, 384.50], ["M9", 157.54, 390.50], ["M9", 207.54, 378.50], ["M9", 207.54, 384.50], ["M9", 207.54, 390.50], ["M9", 257.54, 378.50], ["M9", 257.54, 384.50], ["M9", 257.54, 390.50], ["M9", 307.54, 378.50], ["M9", 307.54, 384.50], ["M9", 307.54, 390.50], ["M9", 357.54, 378.50], ["M9", 357.54, 384.50], ["M9", 357.54, 390.50], ["M9", 407.54, 378.50], ["M9", 407.54, 384.50], ["M9", 407.54, 390.50],
]
sources.VSS = [
    ["M9", 32.54, 28.50], ["M9", 32.54, 34.50], ["M9", 32.54, 40.50], ["M9", 82.54, 28.50], ["M9", 82.54, 34.50], ["M9", 82.54, 40.50], ["M9", 132.54, 28.50], ["M9", 132.54, 34.50], ["M9", 132.54, 40.50], ["M9", 182.54, 28.50], ["M9", 182.54, 34.50], ["M9", 182.54, 40.50], ["M9", 232.54, 28.50], ["M9", 232.54, 34.50], ["M9", 232.54, 40.50], ["M9", 282.54, 28.50], ["M9", 282.54, 34.50], ["M9", 282.54, 40.50], ["M9", 332.54, 28.50], ["M9", 332.54, 34.50], ["M9", 332.54, 40.50], ["M9", 382.54, 28.50], ["M9", 382.54, 34.50], ["M9", 382.54, 40.50], ["M9", 432.54, 28.50], ["M9", 432.54, 34.50], ["M9", 432.54, 40.50],
    ["M9", 32.54, 78.50], ["M9", 32.54, 84.50], ["M9", 32.54, 90.50], ["M9", 82.54, 78.50], ["M9", 82.54, 84.50], ["M9", 82.54, 90.50], ["M9", 132.54, 78.50], ["M9", 132.54, 84.50], ["M9", 132.54, 90.50], ["M9", 182.54, 78.50], ["M9", 182.54, 84.50], ["M9", 182.54, 90.50], ["M9", 232.54, 78.50], ["M9", 232.54, 84.50], ["M9", 232.54, 90.50], ["M9", 282.54, 78.50], ["M9", 282.54, 84.50], ["M9", 282.54, 90.50], ["M9", 332.54, 78.50], ["M9", 332.54, 84.50], ["M9", 332.54, 90.50], ["M9", 382.54, 78.50], ["M9", 382.54, 84.50], ["M9", 382.54, 90.50], ["M9", 432.54, 78.50], ["M9", 432.54, 84.50], ["M9", 432.54, 90.50],
    ["M9", 32.54, 128.50], ["M9", 32.54, 134.50], ["M9", 32.54, 140.50], ["M9", 82.54, 128.50], ["M9", 82.54, 134.50], ["M9", 82.54, 140.50], ["M9", 132.54, 128.50], ["M9", 132.54, 134.50], ["M9", 132.54, 140.50], ["M9", 182.54, 128.50], ["M9", 182.54, 134.50], ["M9", 182.54, 140.50], ["M9", 232.54, 128.50], ["M9", 232.54, 134.50], ["M9", 232.54, 140.50], ["M9", 282.54, 128.50], ["M9", 282.54, 134.50], ["M9", 282.54, 140.50], ["M9", 332.54, 128.50], ["M9", 332.54, 134.50], ["M9", 332.54, 140.50], ["M9", 382.54, 128.50], ["M9", 382.54, 134.50], ["M9", 382.54, 140.50], ["M9", 432.54, 128.50], ["M9", 432.54, 134.50], ["M9", 432.54, 140.50],
    ["M9", 32.54, 178.50], ["M9", 32.54, 184.50], ["M9", 32.54, 190.50], ["M9", 82.54, 178.50], ["M9", 82.54, 184.50], ["M9", 82.54, 190.50], ["M9", 132.54, 178.50], ["M9", 132.54, 184.50], ["M9", 132.54, 190.50], ["M9", 182.54, 178.50], ["M9", 182.54, 184.50], ["M9", 182.54, 190.50], ["M9", 232.54, 178.50], ["M9", 232.54, 184.50], ["M9", 232.54, 190.50], ["M9", 282.54, 178.50], ["M9", 282.54, 184.50], ["M9", 282.54, 190.50], ["M9", 332.54, 178.50], ["M9", 332.54, 184.50], ["M9", 332.54, 190.50], ["M9", 382.54, 178.50], ["M9", 382.54, 184.50], ["M9", 382.54, 190.50], ["M9", 432.54, 178.50], ["M9", 432.54, 184.50], ["M9", 432.54, 190.50],
    ["M9", 32.54, 228.50], ["M9", 32.54, 234.50], ["M9", 32.54, 240.50], ["M9", 82.54, 228.50], ["M9", 82.54, 234.50], ["M9", 82.54, 240.50], ["M9", 132.54, 228.50], ["M9", 132.54, 234.50], ["M9", 132.54, 240.50], ["M9", 182.54, 228.50], ["M9", 182.54, 234.50], ["M9", 182.54, 240.50], ["M9", 232.54, 228.50], ["M9", 232.54, 234.50], ["M9", 232.54, 240.50], ["M9", 282.54, 228.50], ["M9", 282.54, 234.50], ["M9", 282.54, 240.50], ["M9", 332.54, 228.50], ["M9", 332.54, 234.50], ["M9", 332.54, 240.50], ["M9", 382.54, 228.50], ["M9", 382.54, 234.50], ["M9", 382.54, 240.50], ["M9", 432.54, 228.50], ["M9", 432.54, 234.50], ["M9", 432.54, 240.50],
    ["M9", 32.54, 278.50], ["M9", 32.54, 284.50], ["M9", 32.54, 290.50], ["M9", 82.54, 278.50], ["M9", 82.54, 284.50], ["M9", 82.54, 290.50], ["M9", 132.54, 278.50], ["M9", 132.54, 284.50], ["M9", 132.54, 290.50], ["M9", 182.54, 278.50], ["M9", 182.54, 284.50], ["M9", 182.54, 290.50], ["M9", 232.54, 278.50], ["M9", 232.54, 284.50], ["M9", 232.54, 290.50], ["M9", 282.54, 278.50], ["M9", 282.54, 284.50], ["M9", 282.54, 290.50], ["M9", 332.54, 278.50], ["M9", 332.54, 284.50], ["M9", 332.54, 290.50], ["M9", 382.54, 278.50], ["M9", 382.54, 284.50], ["M9", 382.54, 290.50], ["M9", 432.54, 278.50], ["M9", 432.54, 284.50], ["M9", 432.54, 290.50],
    ["M9", 32.54, 328.50], ["M9", 32.54, 334.50], ["M9", 32.54, 340.50], ["M9", 82.54, 328.50], ["M9", 82.54, 334.50], ["M9", 82.54, 340.50], ["M9", 132.54, 328.50], ["M9", 132.54, 334.50], ["M9", 132.54, 340.50], ["M9", 182.54, 328.50], ["M9", 182.54, 334.50], ["M9", 182.54, 340.50], ["M9", 232.54, 328.50], ["M9", 232.54, 334.50], ["M9", 232.54, 340.50], ["M9", 282.54, 328.50], ["M9", 282.54, 334.50], ["M9", 282.54, 340.50], ["M9", 332.54, 328.50], ["M9", 332.54, 334.50], ["M9", 332.54, 340.50], ["M9", 382.54, 328.50], ["M9", 382.54, 334.50], ["M9", 382.54, 340.50], ["M9", 432.54, 328.50], ["M9", 432.54, 334.50], ["M9", 432.54, 340.50],
    ["M9", 32.54, 378.50], ["M9", 32.54, 384.50], ["M9", 32.54, 390.50], ["M9", 82.54, 378.50], ["M9", 82.54, 384.50], ["M9", 82.54, 390.50], ["M9", 132.54, 378.50], ["M9", 132.54, 384.50], ["M9", 132.54, 390.50], ["M9", 182.54, 378.50], ["M9", 182.54, 384.50], ["M9", 182.54, 390.50], ["M9", 232.54, 378.50], ["M9", 232.54, 384.50], ["M9", 232.54, 390.50], ["M9", 282.54, 378.50], ["M9", 282.54, 384.50], ["M9", 282.54, 390.50], ["M9", 332.54, 378.50], ["M9", 332.54, 384.50], ["M9", 332.54, 390.50], ["M9", 382.54, 378.50], ["M9", 382.54, 384.50], ["M9", 382.54, 390.50], ["M9", 432.54, 378.50], ["M9", 432.54, 384.50], ["M9", 432.54, 390.50],
]
