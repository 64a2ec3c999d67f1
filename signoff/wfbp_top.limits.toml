# wfbp_top: limits from the specification
kind = "block"
kit = "asap7"

# the top's own logic is planned at about 12,000 cells; this is twice that, as a ceiling
cells = 24000

[limits]
# the 3% IR budget is shared: 2.0% at the top, 1.0% inside a partition
ir_drop_pct = 2.0

[timing]
# clock-domain crossings and asynchronous inputs are bounded by one clk_core period
max_delay_ns = 1.0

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

# register clock, 100 MHz; asynchronous to clk_core in func (in shift the tester drives both clocks at the shift rate)
[[timing.clock]]
name = "clk_reg"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# projection stream, west edge; the filter block shares the clock root without skew adjustment, so pin timing
[[timing.port]]
name = "proj_*"
modes = ["func"]
against = "pin"
input_ns = [0.45, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# voxel stream, east edge; the output DMA shares the clock root without skew adjustment, so pin timing
[[timing.port]]
name = "vox_*"
modes = ["func"]
against = "pin"
input_ns = [0.50, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# register port, south edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# every other port in every mode (scan, and all ports in shift): 40% of its clock's period
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# top M1 to M7 for signals, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# one ray per lane per cycle: one lane per partition (the lane count set from the first synthesis, within the
# accepted 1 to 3) gives 8 rays per cycle; at least 95% of it sustained in the workload
[[goal]]
figure = "bench_rays_per_cycle"
min = 7.6

# outline: four columns by two rows of partitions, each at most 18,870 um2 (1:2, 97.13 x 194.27 um), with every
# channel and edge strip at most 12 um: (4 x 97.13 + 5 x 12) x (2 x 194.27 + 3 x 12) um
[[goal]]
figure = "die_area_um2"
max = 190400
