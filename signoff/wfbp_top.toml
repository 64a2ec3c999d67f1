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

# The core copies the register side's snapshot only on a request seen through its synchronizer
[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot*"]
reason = "the configuration snapshot and its start bit stay fixed in clk_reg from the command until the handshake closes; wfbp_regs_core reads them only while take is high (the configuration copy, the start pulse and the clear of the status crop error), and take follows request_seen out of u_regs.u_core.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["registers_reset"]
reason = "the core-side reset of the register block, a level that clk_reg reads through u_regs.u_core_reset_sync (wfbp_sync, two stages)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.*"]
reason = "request, acknowledge and core-reset levels and the seven status bits, each bit through its own wfbp_sync; the command count is Gray coded, so one of its bits changes per command, and wfbp_regs_core changes any two status fields whose combination has a meaning (BUSY and CMD_COUNT at a take, HELD and BUSY at the end of a pass, CROP_ERROR and CMD_COUNT at a START, CORE_RESET and the other fields at a core reset) and the acknowledge at least two core cycles apart, more than the 1 ns bound of a crossing path"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of word registers, and its bits 1 and 0 are ignored (tudela-wfbp interface, Ports)"

[power]
# Bumps 16 um square on a staggered 25 um grid: in each row of pads VDD and VSS alternate every 25 um, and the next
# row, 25 um north, swaps them, so each rail has a bump every 50 um along a row and the rows of each rail stand 25 um
# apart. Each bump feeds the M9 strap of its rail under it at three points 6 um apart: the mesh pairs a VSS strap
# 2 um west of each VDD strap, every 25 um, so a VSS pad's strap runs 2 um west of the pad's centre. At a 50 um
# pitch on both axes the top read 2.19% on VDD and 2.15% on VSS against 2%.
# The point lists below are generated for the 446.580 x 419.088 um die by 'scripts/bump_sources.py 446.580 419.088';
# 'make check-bumps' compares them with the script's output.
sources.VDD = [
    ["M9", 7.54, 28.50], ["M9", 7.54, 34.50], ["M9", 7.54, 40.50], ["M9", 57.54, 28.50], ["M9", 57.54, 34.50], ["M9", 57.54, 40.50], ["M9", 107.54, 28.50], ["M9", 107.54, 34.50], ["M9", 107.54, 40.50],
    ["M9", 157.54, 28.50], ["M9", 157.54, 34.50], ["M9", 157.54, 40.50], ["M9", 207.54, 28.50], ["M9", 207.54, 34.50], ["M9", 207.54, 40.50], ["M9", 257.54, 28.50], ["M9", 257.54, 34.50], ["M9", 257.54, 40.50],
    ["M9", 307.54, 28.50], ["M9", 307.54, 34.50], ["M9", 307.54, 40.50], ["M9", 357.54, 28.50], ["M9", 357.54, 34.50], ["M9", 357.54, 40.50], ["M9", 407.54, 28.50], ["M9", 407.54, 34.50], ["M9", 407.54, 40.50],
    ["M9", 7.54, 78.50], ["M9", 7.54, 84.50], ["M9", 7.54, 90.50], ["M9", 57.54, 78.50], ["M9", 57.54, 84.50], ["M9", 57.54, 90.50], ["M9", 107.54, 78.50], ["M9", 107.54, 84.50], ["M9", 107.54, 90.50],
    ["M9", 157.54, 78.50], ["M9", 157.54, 84.50], ["M9", 157.54, 90.50], ["M9", 207.54, 78.50], ["M9", 207.54, 84.50], ["M9", 207.54, 90.50], ["M9", 257.54, 78.50], ["M9", 257.54, 84.50], ["M9", 257.54, 90.50],
    ["M9", 307.54, 78.50], ["M9", 307.54, 84.50], ["M9", 307.54, 90.50], ["M9", 357.54, 78.50], ["M9", 357.54, 84.50], ["M9", 357.54, 90.50], ["M9", 407.54, 78.50], ["M9", 407.54, 84.50], ["M9", 407.54, 90.50],
    ["M9", 7.54, 128.50], ["M9", 7.54, 134.50], ["M9", 7.54, 140.50], ["M9", 57.54, 128.50], ["M9", 57.54, 134.50], ["M9", 57.54, 140.50], ["M9", 107.54, 128.50], ["M9", 107.54, 134.50], ["M9", 107.54, 140.50],
    ["M9", 157.54, 128.50], ["M9", 157.54, 134.50], ["M9", 157.54, 140.50], ["M9", 207.54, 128.50], ["M9", 207.54, 134.50], ["M9", 207.54, 140.50], ["M9", 257.54, 128.50], ["M9", 257.54, 134.50], ["M9", 257.54, 140.50],
    ["M9", 307.54, 128.50], ["M9", 307.54, 134.50], ["M9", 307.54, 140.50], ["M9", 357.54, 128.50], ["M9", 357.54, 134.50], ["M9", 357.54, 140.50], ["M9", 407.54, 128.50], ["M9", 407.54, 134.50], ["M9", 407.54, 140.50],
    ["M9", 7.54, 178.50], ["M9", 7.54, 184.50], ["M9", 7.54, 190.50], ["M9", 57.54, 178.50], ["M9", 57.54, 184.50], ["M9", 57.54, 190.50], ["M9", 107.54, 178.50], ["M9", 107.54, 184.50], ["M9", 107.54, 190.50],
    ["M9", 157.54, 178.50], ["M9", 157.54, 184.50], ["M9", 157.54, 190.50], ["M9", 207.54, 178.50], ["M9", 207.54, 184.50], ["M9", 207.54, 190.50], ["M9", 257.54, 178.50], ["M9", 257.54, 184.50], ["M9", 257.54, 190.50],
    ["M9", 307.54, 178.50], ["M9", 307.54, 184.50], ["M9", 307.54, 190.50], ["M9", 357.54, 178.50], ["M9", 357.54, 184.50], ["M9", 357.54, 190.50], ["M9", 407.54, 178.50], ["M9", 407.54, 184.50], ["M9", 407.54, 190.50],
    ["M9", 7.54, 228.50], ["M9", 7.54, 234.50], ["M9", 7.54, 240.50], ["M9", 57.54, 228.50], ["M9", 57.54, 234.50], ["M9", 57.54, 240.50], ["M9", 107.54, 228.50], ["M9", 107.54, 234.50], ["M9", 107.54, 240.50],
    ["M9", 157.54, 228.50], ["M9", 157.54, 234.50], ["M9", 157.54, 240.50], ["M9", 207.54, 228.50], ["M9", 207.54, 234.50], ["M9", 207.54, 240.50], ["M9", 257.54, 228.50], ["M9", 257.54, 234.50], ["M9", 257.54, 240.50],
    ["M9", 307.54, 228.50], ["M9", 307.54, 234.50], ["M9", 307.54, 240.50], ["M9", 357.54, 228.50], ["M9", 357.54, 234.50], ["M9", 357.54, 240.50], ["M9", 407.54, 228.50], ["M9", 407.54, 234.50], ["M9", 407.54, 240.50],
    ["M9", 7.54, 278.50], ["M9", 7.54, 284.50], ["M9", 7.54, 290.50], ["M9", 57.54, 278.50], ["M9", 57.54, 284.50], ["M9", 57.54, 290.50], ["M9", 107.54, 278.50], ["M9", 107.54, 284.50], ["M9", 107.54, 290.50],
    ["M9", 157.54, 278.50], ["M9", 157.54, 284.50], ["M9", 157.54, 290.50], ["M9", 207.54, 278.50], ["M9", 207.54, 284.50], ["M9", 207.54, 290.50], ["M9", 257.54, 278.50], ["M9", 257.54, 284.50], ["M9", 257.54, 290.50],
    ["M9", 307.54, 278.50], ["M9", 307.54, 284.50], ["M9", 307.54, 290.50], ["M9", 357.54, 278.50], ["M9", 357.54, 284.50], ["M9", 357.54, 290.50], ["M9", 407.54, 278.50], ["M9", 407.54, 284.50], ["M9", 407.54, 290.50],
    ["M9", 7.54, 328.50], ["M9", 7.54, 334.50], ["M9", 7.54, 340.50], ["M9", 57.54, 328.50], ["M9", 57.54, 334.50], ["M9", 57.54, 340.50], ["M9", 107.54, 328.50], ["M9", 107.54, 334.50], ["M9", 107.54, 340.50],
    ["M9", 157.54, 328.50], ["M9", 157.54, 334.50], ["M9", 157.54, 340.50], ["M9", 207.54, 328.50], ["M9", 207.54, 334.50], ["M9", 207.54, 340.50], ["M9", 257.54, 328.50], ["M9", 257.54, 334.50], ["M9", 257.54, 340.50],
    ["M9", 307.54, 328.50], ["M9", 307.54, 334.50], ["M9", 307.54, 340.50], ["M9", 357.54, 328.50], ["M9", 357.54, 334.50], ["M9", 357.54, 340.50], ["M9", 407.54, 328.50], ["M9", 407.54, 334.50], ["M9", 407.54, 340.50],
    ["M9", 7.54, 378.50], ["M9", 7.54, 384.50], ["M9", 7.54, 390.50], ["M9", 57.54, 378.50], ["M9", 57.54, 384.50], ["M9", 57.54, 390.50], ["M9", 107.54, 378.50], ["M9", 107.54, 384.50], ["M9", 107.54, 390.50],
    ["M9", 157.54, 378.50], ["M9", 157.54, 384.50], ["M9", 157.54, 390.50], ["M9", 207.54, 378.50], ["M9", 207.54, 384.50], ["M9", 207.54, 390.50], ["M9", 257.54, 378.50], ["M9", 257.54, 384.50], ["M9", 257.54, 390.50],
    ["M9", 307.54, 378.50], ["M9", 307.54, 384.50], ["M9", 307.54, 390.50], ["M9", 357.54, 378.50], ["M9", 357.54, 384.50], ["M9", 357.54, 390.50], ["M9", 407.54, 378.50], ["M9", 407.54, 384.50], ["M9", 407.54, 390.50],
    ["M9", 32.54, 53.50], ["M9", 32.54, 59.50], ["M9", 32.54, 65.50], ["M9", 82.54, 53.50], ["M9", 82.54, 59.50], ["M9", 82.54, 65.50], ["M9", 132.54, 53.50], ["M9", 132.54, 59.50], ["M9", 132.54, 65.50],
    ["M9", 182.54, 53.50], ["M9", 182.54, 59.50], ["M9", 182.54, 65.50], ["M9", 232.54, 53.50], ["M9", 232.54, 59.50], ["M9", 232.54, 65.50], ["M9", 282.54, 53.50], ["M9", 282.54, 59.50], ["M9", 282.54, 65.50],
    ["M9", 332.54, 53.50], ["M9", 332.54, 59.50], ["M9", 332.54, 65.50], ["M9", 382.54, 53.50], ["M9", 382.54, 59.50], ["M9", 382.54, 65.50], ["M9", 432.54, 53.50], ["M9", 432.54, 59.50], ["M9", 432.54, 65.50],
    ["M9", 32.54, 103.50], ["M9", 32.54, 109.50], ["M9", 32.54, 115.50], ["M9", 82.54, 103.50], ["M9", 82.54, 109.50], ["M9", 82.54, 115.50], ["M9", 132.54, 103.50], ["M9", 132.54, 109.50], ["M9", 132.54, 115.50],
    ["M9", 182.54, 103.50], ["M9", 182.54, 109.50], ["M9", 182.54, 115.50], ["M9", 232.54, 103.50], ["M9", 232.54, 109.50], ["M9", 232.54, 115.50], ["M9", 282.54, 103.50], ["M9", 282.54, 109.50], ["M9", 282.54, 115.50],
    ["M9", 332.54, 103.50], ["M9", 332.54, 109.50], ["M9", 332.54, 115.50], ["M9", 382.54, 103.50], ["M9", 382.54, 109.50], ["M9", 382.54, 115.50], ["M9", 432.54, 103.50], ["M9", 432.54, 109.50], ["M9", 432.54, 115.50],
    ["M9", 32.54, 153.50], ["M9", 32.54, 159.50], ["M9", 32.54, 165.50], ["M9", 82.54, 153.50], ["M9", 82.54, 159.50], ["M9", 82.54, 165.50], ["M9", 132.54, 153.50], ["M9", 132.54, 159.50], ["M9", 132.54, 165.50],
    ["M9", 182.54, 153.50], ["M9", 182.54, 159.50], ["M9", 182.54, 165.50], ["M9", 232.54, 153.50], ["M9", 232.54, 159.50], ["M9", 232.54, 165.50], ["M9", 282.54, 153.50], ["M9", 282.54, 159.50], ["M9", 282.54, 165.50],
    ["M9", 332.54, 153.50], ["M9", 332.54, 159.50], ["M9", 332.54, 165.50], ["M9", 382.54, 153.50], ["M9", 382.54, 159.50], ["M9", 382.54, 165.50], ["M9", 432.54, 153.50], ["M9", 432.54, 159.50], ["M9", 432.54, 165.50],
    ["M9", 32.54, 203.50], ["M9", 32.54, 209.50], ["M9", 32.54, 215.50], ["M9", 82.54, 203.50], ["M9", 82.54, 209.50], ["M9", 82.54, 215.50], ["M9", 132.54, 203.50], ["M9", 132.54, 209.50], ["M9", 132.54, 215.50],
    ["M9", 182.54, 203.50], ["M9", 182.54, 209.50], ["M9", 182.54, 215.50], ["M9", 232.54, 203.50], ["M9", 232.54, 209.50], ["M9", 232.54, 215.50], ["M9", 282.54, 203.50], ["M9", 282.54, 209.50], ["M9", 282.54, 215.50],
    ["M9", 332.54, 203.50], ["M9", 332.54, 209.50], ["M9", 332.54, 215.50], ["M9", 382.54, 203.50], ["M9", 382.54, 209.50], ["M9", 382.54, 215.50], ["M9", 432.54, 203.50], ["M9", 432.54, 209.50], ["M9", 432.54, 215.50],
    ["M9", 32.54, 253.50], ["M9", 32.54, 259.50], ["M9", 32.54, 265.50], ["M9", 82.54, 253.50], ["M9", 82.54, 259.50], ["M9", 82.54, 265.50], ["M9", 132.54, 253.50], ["M9", 132.54, 259.50], ["M9", 132.54, 265.50],
    ["M9", 182.54, 253.50], ["M9", 182.54, 259.50], ["M9", 182.54, 265.50], ["M9", 232.54, 253.50], ["M9", 232.54, 259.50], ["M9", 232.54, 265.50], ["M9", 282.54, 253.50], ["M9", 282.54, 259.50], ["M9", 282.54, 265.50],
    ["M9", 332.54, 253.50], ["M9", 332.54, 259.50], ["M9", 332.54, 265.50], ["M9", 382.54, 253.50], ["M9", 382.54, 259.50], ["M9", 382.54, 265.50], ["M9", 432.54, 253.50], ["M9", 432.54, 259.50], ["M9", 432.54, 265.50],
    ["M9", 32.54, 303.50], ["M9", 32.54, 309.50], ["M9", 32.54, 315.50], ["M9", 82.54, 303.50], ["M9", 82.54, 309.50], ["M9", 82.54, 315.50], ["M9", 132.54, 303.50], ["M9", 132.54, 309.50], ["M9", 132.54, 315.50],
    ["M9", 182.54, 303.50], ["M9", 182.54, 309.50], ["M9", 182.54, 315.50], ["M9", 232.54, 303.50], ["M9", 232.54, 309.50], ["M9", 232.54, 315.50], ["M9", 282.54, 303.50], ["M9", 282.54, 309.50], ["M9", 282.54, 315.50],
    ["M9", 332.54, 303.50], ["M9", 332.54, 309.50], ["M9", 332.54, 315.50], ["M9", 382.54, 303.50], ["M9", 382.54, 309.50], ["M9", 382.54, 315.50], ["M9", 432.54, 303.50], ["M9", 432.54, 309.50], ["M9", 432.54, 315.50],
    ["M9", 32.54, 353.50], ["M9", 32.54, 359.50], ["M9", 32.54, 365.50], ["M9", 82.54, 353.50], ["M9", 82.54, 359.50], ["M9", 82.54, 365.50], ["M9", 132.54, 353.50], ["M9", 132.54, 359.50], ["M9", 132.54, 365.50],
    ["M9", 182.54, 353.50], ["M9", 182.54, 359.50], ["M9", 182.54, 365.50], ["M9", 232.54, 353.50], ["M9", 232.54, 359.50], ["M9", 232.54, 365.50], ["M9", 282.54, 353.50], ["M9", 282.54, 359.50], ["M9", 282.54, 365.50],
    ["M9", 332.54, 353.50], ["M9", 332.54, 359.50], ["M9", 332.54, 365.50], ["M9", 382.54, 353.50], ["M9", 382.54, 359.50], ["M9", 382.54, 365.50], ["M9", 432.54, 353.50], ["M9", 432.54, 359.50], ["M9", 432.54, 365.50]
]
sources.VSS = [
    ["M9", 30.54, 28.50], ["M9", 30.54, 34.50], ["M9", 30.54, 40.50], ["M9", 80.54, 28.50], ["M9", 80.54, 34.50], ["M9", 80.54, 40.50], ["M9", 130.54, 28.50], ["M9", 130.54, 34.50], ["M9", 130.54, 40.50],
    ["M9", 180.54, 28.50], ["M9", 180.54, 34.50], ["M9", 180.54, 40.50], ["M9", 230.54, 28.50], ["M9", 230.54, 34.50], ["M9", 230.54, 40.50], ["M9", 280.54, 28.50], ["M9", 280.54, 34.50], ["M9", 280.54, 40.50],
    ["M9", 330.54, 28.50], ["M9", 330.54, 34.50], ["M9", 330.54, 40.50], ["M9", 380.54, 28.50], ["M9", 380.54, 34.50], ["M9", 380.54, 40.50], ["M9", 430.54, 28.50], ["M9", 430.54, 34.50], ["M9", 430.54, 40.50],
    ["M9", 30.54, 78.50], ["M9", 30.54, 84.50], ["M9", 30.54, 90.50], ["M9", 80.54, 78.50], ["M9", 80.54, 84.50], ["M9", 80.54, 90.50], ["M9", 130.54, 78.50], ["M9", 130.54, 84.50], ["M9", 130.54, 90.50],
    ["M9", 180.54, 78.50], ["M9", 180.54, 84.50], ["M9", 180.54, 90.50], ["M9", 230.54, 78.50], ["M9", 230.54, 84.50], ["M9", 230.54, 90.50], ["M9", 280.54, 78.50], ["M9", 280.54, 84.50], ["M9", 280.54, 90.50],
    ["M9", 330.54, 78.50], ["M9", 330.54, 84.50], ["M9", 330.54, 90.50], ["M9", 380.54, 78.50], ["M9", 380.54, 84.50], ["M9", 380.54, 90.50], ["M9", 430.54, 78.50], ["M9", 430.54, 84.50], ["M9", 430.54, 90.50],
    ["M9", 30.54, 128.50], ["M9", 30.54, 134.50], ["M9", 30.54, 140.50], ["M9", 80.54, 128.50], ["M9", 80.54, 134.50], ["M9", 80.54, 140.50], ["M9", 130.54, 128.50], ["M9", 130.54, 134.50], ["M9", 130.54, 140.50],
    ["M9", 180.54, 128.50], ["M9", 180.54, 134.50], ["M9", 180.54, 140.50], ["M9", 230.54, 128.50], ["M9", 230.54, 134.50], ["M9", 230.54, 140.50], ["M9", 280.54, 128.50], ["M9", 280.54, 134.50], ["M9", 280.54, 140.50],
    ["M9", 330.54, 128.50], ["M9", 330.54, 134.50], ["M9", 330.54, 140.50], ["M9", 380.54, 128.50], ["M9", 380.54, 134.50], ["M9", 380.54, 140.50], ["M9", 430.54, 128.50], ["M9", 430.54, 134.50], ["M9", 430.54, 140.50],
    ["M9", 30.54, 178.50], ["M9", 30.54, 184.50], ["M9", 30.54, 190.50], ["M9", 80.54, 178.50], ["M9", 80.54, 184.50], ["M9", 80.54, 190.50], ["M9", 130.54, 178.50], ["M9", 130.54, 184.50], ["M9", 130.54, 190.50],
    ["M9", 180.54, 178.50], ["M9", 180.54, 184.50], ["M9", 180.54, 190.50], ["M9", 230.54, 178.50], ["M9", 230.54, 184.50], ["M9", 230.54, 190.50], ["M9", 280.54, 178.50], ["M9", 280.54, 184.50], ["M9", 280.54, 190.50],
    ["M9", 330.54, 178.50], ["M9", 330.54, 184.50], ["M9", 330.54, 190.50], ["M9", 380.54, 178.50], ["M9", 380.54, 184.50], ["M9", 380.54, 190.50], ["M9", 430.54, 178.50], ["M9", 430.54, 184.50], ["M9", 430.54, 190.50],
    ["M9", 30.54, 228.50], ["M9", 30.54, 234.50], ["M9", 30.54, 240.50], ["M9", 80.54, 228.50], ["M9", 80.54, 234.50], ["M9", 80.54, 240.50], ["M9", 130.54, 228.50], ["M9", 130.54, 234.50], ["M9", 130.54, 240.50],
    ["M9", 180.54, 228.50], ["M9", 180.54, 234.50], ["M9", 180.54, 240.50], ["M9", 230.54, 228.50], ["M9", 230.54, 234.50], ["M9", 230.54, 240.50], ["M9", 280.54, 228.50], ["M9", 280.54, 234.50], ["M9", 280.54, 240.50],
    ["M9", 330.54, 228.50], ["M9", 330.54, 234.50], ["M9", 330.54, 240.50], ["M9", 380.54, 228.50], ["M9", 380.54, 234.50], ["M9", 380.54, 240.50], ["M9", 430.54, 228.50], ["M9", 430.54, 234.50], ["M9", 430.54, 240.50],
    ["M9", 30.54, 278.50], ["M9", 30.54, 284.50], ["M9", 30.54, 290.50], ["M9", 80.54, 278.50], ["M9", 80.54, 284.50], ["M9", 80.54, 290.50], ["M9", 130.54, 278.50], ["M9", 130.54, 284.50], ["M9", 130.54, 290.50],
    ["M9", 180.54, 278.50], ["M9", 180.54, 284.50], ["M9", 180.54, 290.50], ["M9", 230.54, 278.50], ["M9", 230.54, 284.50], ["M9", 230.54, 290.50], ["M9", 280.54, 278.50], ["M9", 280.54, 284.50], ["M9", 280.54, 290.50],
    ["M9", 330.54, 278.50], ["M9", 330.54, 284.50], ["M9", 330.54, 290.50], ["M9", 380.54, 278.50], ["M9", 380.54, 284.50], ["M9", 380.54, 290.50], ["M9", 430.54, 278.50], ["M9", 430.54, 284.50], ["M9", 430.54, 290.50],
    ["M9", 30.54, 328.50], ["M9", 30.54, 334.50], ["M9", 30.54, 340.50], ["M9", 80.54, 328.50], ["M9", 80.54, 334.50], ["M9", 80.54, 340.50], ["M9", 130.54, 328.50], ["M9", 130.54, 334.50], ["M9", 130.54, 340.50],
    ["M9", 180.54, 328.50], ["M9", 180.54, 334.50], ["M9", 180.54, 340.50], ["M9", 230.54, 328.50], ["M9", 230.54, 334.50], ["M9", 230.54, 340.50], ["M9", 280.54, 328.50], ["M9", 280.54, 334.50], ["M9", 280.54, 340.50],
    ["M9", 330.54, 328.50], ["M9", 330.54, 334.50], ["M9", 330.54, 340.50], ["M9", 380.54, 328.50], ["M9", 380.54, 334.50], ["M9", 380.54, 340.50], ["M9", 430.54, 328.50], ["M9", 430.54, 334.50], ["M9", 430.54, 340.50],
    ["M9", 30.54, 378.50], ["M9", 30.54, 384.50], ["M9", 30.54, 390.50], ["M9", 80.54, 378.50], ["M9", 80.54, 384.50], ["M9", 80.54, 390.50], ["M9", 130.54, 378.50], ["M9", 130.54, 384.50], ["M9", 130.54, 390.50],
    ["M9", 180.54, 378.50], ["M9", 180.54, 384.50], ["M9", 180.54, 390.50], ["M9", 230.54, 378.50], ["M9", 230.54, 384.50], ["M9", 230.54, 390.50], ["M9", 280.54, 378.50], ["M9", 280.54, 384.50], ["M9", 280.54, 390.50],
    ["M9", 330.54, 378.50], ["M9", 330.54, 384.50], ["M9", 330.54, 390.50], ["M9", 380.54, 378.50], ["M9", 380.54, 384.50], ["M9", 380.54, 390.50], ["M9", 430.54, 378.50], ["M9", 430.54, 384.50], ["M9", 430.54, 390.50],
    ["M9", 5.54, 53.50], ["M9", 5.54, 59.50], ["M9", 5.54, 65.50], ["M9", 55.54, 53.50], ["M9", 55.54, 59.50], ["M9", 55.54, 65.50], ["M9", 105.54, 53.50], ["M9", 105.54, 59.50], ["M9", 105.54, 65.50],
    ["M9", 155.54, 53.50], ["M9", 155.54, 59.50], ["M9", 155.54, 65.50], ["M9", 205.54, 53.50], ["M9", 205.54, 59.50], ["M9", 205.54, 65.50], ["M9", 255.54, 53.50], ["M9", 255.54, 59.50], ["M9", 255.54, 65.50],
    ["M9", 305.54, 53.50], ["M9", 305.54, 59.50], ["M9", 305.54, 65.50], ["M9", 355.54, 53.50], ["M9", 355.54, 59.50], ["M9", 355.54, 65.50], ["M9", 405.54, 53.50], ["M9", 405.54, 59.50], ["M9", 405.54, 65.50],
    ["M9", 5.54, 103.50], ["M9", 5.54, 109.50], ["M9", 5.54, 115.50], ["M9", 55.54, 103.50], ["M9", 55.54, 109.50], ["M9", 55.54, 115.50], ["M9", 105.54, 103.50], ["M9", 105.54, 109.50], ["M9", 105.54, 115.50],
    ["M9", 155.54, 103.50], ["M9", 155.54, 109.50], ["M9", 155.54, 115.50], ["M9", 205.54, 103.50], ["M9", 205.54, 109.50], ["M9", 205.54, 115.50], ["M9", 255.54, 103.50], ["M9", 255.54, 109.50], ["M9", 255.54, 115.50],
    ["M9", 305.54, 103.50], ["M9", 305.54, 109.50], ["M9", 305.54, 115.50], ["M9", 355.54, 103.50], ["M9", 355.54, 109.50], ["M9", 355.54, 115.50], ["M9", 405.54, 103.50], ["M9", 405.54, 109.50], ["M9", 405.54, 115.50],
    ["M9", 5.54, 153.50], ["M9", 5.54, 159.50], ["M9", 5.54, 165.50], ["M9", 55.54, 153.50], ["M9", 55.54, 159.50], ["M9", 55.54, 165.50], ["M9", 105.54, 153.50], ["M9", 105.54, 159.50], ["M9", 105.54, 165.50],
    ["M9", 155.54, 153.50], ["M9", 155.54, 159.50], ["M9", 155.54, 165.50], ["M9", 205.54, 153.50], ["M9", 205.54, 159.50], ["M9", 205.54, 165.50], ["M9", 255.54, 153.50], ["M9", 255.54, 159.50], ["M9", 255.54, 165.50],
    ["M9", 305.54, 153.50], ["M9", 305.54, 159.50], ["M9", 305.54, 165.50], ["M9", 355.54, 153.50], ["M9", 355.54, 159.50], ["M9", 355.54, 165.50], ["M9", 405.54, 153.50], ["M9", 405.54, 159.50], ["M9", 405.54, 165.50],
    ["M9", 5.54, 203.50], ["M9", 5.54, 209.50], ["M9", 5.54, 215.50], ["M9", 55.54, 203.50], ["M9", 55.54, 209.50], ["M9", 55.54, 215.50], ["M9", 105.54, 203.50], ["M9", 105.54, 209.50], ["M9", 105.54, 215.50],
    ["M9", 155.54, 203.50], ["M9", 155.54, 209.50], ["M9", 155.54, 215.50], ["M9", 205.54, 203.50], ["M9", 205.54, 209.50], ["M9", 205.54, 215.50], ["M9", 255.54, 203.50], ["M9", 255.54, 209.50], ["M9", 255.54, 215.50],
    ["M9", 305.54, 203.50], ["M9", 305.54, 209.50], ["M9", 305.54, 215.50], ["M9", 355.54, 203.50], ["M9", 355.54, 209.50], ["M9", 355.54, 215.50], ["M9", 405.54, 203.50], ["M9", 405.54, 209.50], ["M9", 405.54, 215.50],
    ["M9", 5.54, 253.50], ["M9", 5.54, 259.50], ["M9", 5.54, 265.50], ["M9", 55.54, 253.50], ["M9", 55.54, 259.50], ["M9", 55.54, 265.50], ["M9", 105.54, 253.50], ["M9", 105.54, 259.50], ["M9", 105.54, 265.50],
    ["M9", 155.54, 253.50], ["M9", 155.54, 259.50], ["M9", 155.54, 265.50], ["M9", 205.54, 253.50], ["M9", 205.54, 259.50], ["M9", 205.54, 265.50], ["M9", 255.54, 253.50], ["M9", 255.54, 259.50], ["M9", 255.54, 265.50],
    ["M9", 305.54, 253.50], ["M9", 305.54, 259.50], ["M9", 305.54, 265.50], ["M9", 355.54, 253.50], ["M9", 355.54, 259.50], ["M9", 355.54, 265.50], ["M9", 405.54, 253.50], ["M9", 405.54, 259.50], ["M9", 405.54, 265.50],
    ["M9", 5.54, 303.50], ["M9", 5.54, 309.50], ["M9", 5.54, 315.50], ["M9", 55.54, 303.50], ["M9", 55.54, 309.50], ["M9", 55.54, 315.50], ["M9", 105.54, 303.50], ["M9", 105.54, 309.50], ["M9", 105.54, 315.50],
    ["M9", 155.54, 303.50], ["M9", 155.54, 309.50], ["M9", 155.54, 315.50], ["M9", 205.54, 303.50], ["M9", 205.54, 309.50], ["M9", 205.54, 315.50], ["M9", 255.54, 303.50], ["M9", 255.54, 309.50], ["M9", 255.54, 315.50],
    ["M9", 305.54, 303.50], ["M9", 305.54, 309.50], ["M9", 305.54, 315.50], ["M9", 355.54, 303.50], ["M9", 355.54, 309.50], ["M9", 355.54, 315.50], ["M9", 405.54, 303.50], ["M9", 405.54, 309.50], ["M9", 405.54, 315.50],
    ["M9", 5.54, 353.50], ["M9", 5.54, 359.50], ["M9", 5.54, 365.50], ["M9", 55.54, 353.50], ["M9", 55.54, 359.50], ["M9", 55.54, 365.50], ["M9", 105.54, 353.50], ["M9", 105.54, 359.50], ["M9", 105.54, 365.50],
    ["M9", 155.54, 353.50], ["M9", 155.54, 359.50], ["M9", 155.54, 365.50], ["M9", 205.54, 353.50], ["M9", 205.54, 359.50], ["M9", 205.54, 365.50], ["M9", 255.54, 353.50], ["M9", 255.54, 359.50], ["M9", 255.54, 365.50],
    ["M9", 305.54, 353.50], ["M9", 305.54, 359.50], ["M9", 305.54, 365.50], ["M9", 355.54, 353.50], ["M9", 355.54, 359.50], ["M9", 355.54, 365.50], ["M9", 405.54, 353.50], ["M9", 405.54, 359.50], ["M9", 405.54, 365.50]
]
