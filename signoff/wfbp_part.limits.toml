# wfbp_part: limits from the specification
kind = "block"
kit = "asap7"

# planned size is about 27,000 cells; this is twice that, as a ceiling
cells = 54000

[limits]
# the 3% IR budget is shared: 1.0% inside a partition, 2.0% at the top
ir_drop_pct = 1.0

[power]
# each SRAM macro is assumed to draw 1.2 mW
macro_mw.fakeram_256x64 = 1.2

# functional clock, 1.0 GHz at SS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# partitions route M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline: a 1:2 rectangle at 52% utilization (macros counted) of the finished design with the frozen RTL at one
# lane; the 96.66 x 193.32 um outline sized for that, with 1% room
[[goal]]
figure = "die_area_um2"
max = 18870
