# tudela-wfbp

tudela-wfbp is a weighted filtered backprojector for helical CT, built in ASAP7 for 1.0 GHz at
the slow corner. It takes filtered, rebinned parallel-beam projections of 16-bit samples on a
256-bit valid/ready stream, gathers the one to four conjugate rays that the helix puts over each
voxel, interpolates them bilinearly, weights them by the detector aperture, normalizes, and adds
the result into 32-bit voxel sums, which leave on a 128-bit AXI4-Stream. A top level (`wfbp_top`)
holds eight identical hardened partitions (`wfbp_part`), each with one backprojection lane and
six SRAM macros.

![Routed partition: window banks west, voxel banks east, lane logic between](runs/wfbp_part_6_final.png)

The routed partition (`runs/wfbp_part_6_final.png`, from `make pictures PICTURE_STAGE=6_final`): the
lane's four window banks on the west edge, its two voxel banks on the east edge, and the cells coloured
by unit. The routed top (`runs/wfbp_top_6_final.png`) holds eight partitions with its own logic in the west
and east strips.

**Status: not signed off.** The databases of record are the partition of flow commit 2c82e22, whose full
`signoff run` ends SIGNOFF PASS (setup +8.0 ps at SS, hold +14.8 ps at FF), and the top of flow commit
a6b1d9f (eight partitions; die 462.564 x 419.088 um with a 32.4 um west strip), routed to 0 router markers,
streamed to GDS and run through the full sign-off (SIGNOFF OPEN at that run on the throughput goal, which the
limits now set at 7.6 for the one lane built; 7.816 measured). The top's die-area goal (190,400 um2) is not
met by its west strip (`signoff/pending`).

The flow at this commit is ahead of those databases and has not been run to the end on either level. It
estimates wires from one calibrated RC table in the technology set-up (`flow/tech/rc_table.tcl`), repairs hold at
global route to the flow's 10 ps margin, runs the routed ECO through per-block hooks (`flow/wfbp_part/eco.tcl`,
`flow/wfbp_top/eco.tcl`), estimates the top's double-spaced clock nets on their own RC at global route, and
builds the top with a 16.416 um west strip. The partition's rebuild on it reached the routed ECO at 52.8%
utilization and stopped there on DRT-1231 (`runs/part_rebuild.rst`); the top was not rebuilt.

## Targets and results

Figures come from the runs recorded in `runs/` (`runs/index.rst` has the table), made with the flow of
the commit named in the last column; slacks are sign-off's unless the run says otherwise, at SS for
setup and FF for hold, with 5% OCV, 10% on the SRAMs, and 30 ps setup and 10 ps hold uncertainty.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Function | bit-exact against the reference model | 12 of 12 bench runs pass, every sum checked; gate-level runs pass from three random starts and all ones; coverage 98.9% of lines, 97.6% of branches; mutants 28 of 30 and 19 of 20 | partition sign-off, `runs/part_closure.rst` | 9f94a8c |
| Throughput | one ray per lane per cycle: 8 at one lane per partition (48 SRAM macros), at least 7.6 sustained | 7.816 (97.7% of 8); 15.641 at two lanes, 22.650 at three | bench workload, `make test-lanes` | d94a0cb |
| Partition size | about 27,000 cells | 27,947 cells at synthesis (one lane); 39,505 instances after routing and the ECO | partition sign-off | 9f94a8c |
| Top size | about 12,000 cells of its own | 16,729 cells at synthesis (partitions as black boxes, one tie cell per constant pin); 22,716 instances routed with fill taken out (sign-off's count); 225,257 cells over all levels | top sign-off, `runs/top_route.rst` | a6b1d9f |
| clk_core, partition | 1.0 GHz at SS, 0.63 V, 100 C | setup +8.0 ps at SS, hold +14.8 ps at FF, both modes; SIGNOFF PASS | partition sign-off, `runs/part_closure.rst` | 2c82e22 |
| clk_core, top | 1.0 GHz at SS | func: setup +11.6 / +112.3 / +163.0 ps at SS / TT / FF, hold +40.5 / +24.4 / +14.0 ps; shift: setup +1,728.7 ps at SS, hold +31.6 / +17.4 / +8.3 ps (`vox_` output hold at FF); `vox_` output setup +15.3 ps at SS; port skew 22.3 ps at SS | top sign-off, `runs/top_route.rst` | a6b1d9f |
| Insertion delay, skew | at most 600 ps, 100 ps | partition alone 273.8 to 321.4 ps, skew 47.6 ps; top flat, routed, 366.2 to 456.7 ps, skew 90.5 ps; clock-pin slew 40.0 ps at TT | `make check-clock-tree`, top sign-off | 2c82e22, a6b1d9f |
| SLVT share | at most 32% of instances | 5.3% partition, 4.3% top, 5.2% flat (routed) | `make check-slvt-share` | a6b1d9f |
| Partition outline | 1:2 at 52% utilization | 96.66 x 193.32 um; 50.1% placed, 56.9% routed (pending) | `make check-outline` | 2c82e22 |
| Top channels | at most 12 um | channels 10.908 um; the west strip 32.4 um (pending); die 462.564 x 419.088 um | `make check-outline` | a6b1d9f |
| Layers | partition M1 to M6, top M1 to M7, M8 and M9 for power | no net above M6 in the partition, above M7 in the top, no supply above M9 (sign-off routing) | both sign-offs | 2c82e22, a6b1d9f |
| IR drop | 3% in total (1.0% partition, 2.0% top) | partition 0.31% VDD, 0.29% VSS; top 1.56% VDD, 1.44% VSS with bumps on a staggered 25 um grid (2.19% and 2.15% at a 50 um pitch) | sign-off ir | 2c82e22, a6b1d9f |
| RC correlation | within 5% per layer | partition against the technology's RC: R +55.6% on M2, +16.1% on M3, +12.6% on M4, C +8.5% on M2 (pending); top against its calibrated RC: within 3.0% on every layer (was C -36.1% on M7 against the technology's) | `make check-rc-correlation` | 2c82e22, a6b1d9f |
| Global-route WNS | within 15 ps of sign-off | partition -8.8 ps against +8.0 ps (16.8 ps, pending); top -46.9 ps against +11.6 ps (58.5 ps, pending) | `make check-grt-correlation` | 2c82e22, a6b1d9f |
| DRC, LVS | clean | partition and top: 0 deck markers on the windows that sign-off ran, 0 shorts, 0 opens, 0 router markers | both sign-offs | 2c82e22, a6b1d9f |

RTL freeze: the RTL is frozen at commit a7f010d (*tudela-wfbp specification*, RTL freeze). After it,
an RTL change needs a reason from a report, a review or a failing test.

## Using the repository

The project needs these tools, all on the machine where it is built: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and Tcl, and the installed ASAP7
platform of OpenROAD-flow-scripts at `/opt/orfs/flow/platforms/asap7`. Sign-off is the machine's
`signoff` command; only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make test` | What CI runs: model checks, the four-state reset check, the clock-gate check, the technology set-up check and their planted faults, the bench and mutants at both levels, the partition through global placement with its floorplan check, and early sign-off of both levels |
| `make views` | Hand-off views of both levels into `build/views/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode) |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make test-lanes` | Runs the workload at 1, 2 and 3 lanes per partition |
| `make wfbp_part-place`, `make wfbp_part-final` | The partition to placement or to GDS |
| `make signoff` | Both levels to GDS, the full sign-off of each, and the project's checks |
| `make checks`, `make checks-summary` | The project's own checks on the final databases (scan shift, flat timing, clock tree, SLVT share, outline, RC and global-route correlation), and their table in `build/checks/summary.txt` |
| `make checks-faults` | Each of those checks on a deliberately bad input, which it must fail |
| `make pictures PICTURE_STAGE=6_final` | The layout picture of each level into `runs/` |
| `python3 scripts/calibrate_rc.py --run RUN --table flow/tech/rc_table.tcl --flow flow wfbp_part=runs/rc/wfbp_part_6_final.txt wfbp_top=runs/rc/wfbp_top_6_final.txt` | Writes the estimation RC table of the technology set-up, and a level's own values where no one value serves both, from excerpts of the RC correlation logs |

Results go to `build/`, which is not part of the repository. The partition's stages run from
synthesis through `5_eco` (routed ECO: hold delay cells, slow clock pins, and at the top the nets and cells at the router's last markers) to `6_final` and
its views (`build/wfbp_part/views/`: LEF, Liberty per corner, netlist, SPEF, SDC). `runs/signoff.csv`
is written by `signoff run signoff/wfbp_part.toml --record`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | Top-level testbench |
| `model/` | Bit-exact reference model, cycle model of the lane and the case generator |
| `tests/` | Generated bench cases, the project's own checks, and simulation models |
| `constraints/` | SDC by level and mode |
| `flow/` | Flow library, technology set-up, per-block setup, floorplan, clock and power files |
| `signoff/` | Sign-off configurations, the specification's limits, and open items |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table and records |

## Open items

Items that are not met stand in `signoff/pending` with their figures; the rows whose key has no colon
are the project's own checks (`make checks`, which writes `build/checks/summary.txt`). At this commit:

- The flow of this commit has not been run to a signed-off database (see Status). Its parts were judged
  on the existing databases: the calibrated RC (`runs/rc/`, `scripts/calibrate_rc.py`), the global-route
  estimate of the clock nets (`runs/grt_correlation.rst`: top -0.7 ps and partition +3.8 ps from sign-off on
  re-estimates), hold-cell growth (`runs/part_growth.rst`), the west strip (`runs/top_strip.rst`: no strip of
  12 um or less routes; 16.416 um is the narrowest without overflow, judged at global route after placement),
  and the `vox_` port registers (`runs/top_clock.rst`: the flat check and sign-off take their mean clock
  arrival over different registers, 13.9 ps apart; the proposed clock change is not made).
- Partition utilization is 56.9% after routing in the database of record; 52.8% at global route in the
  stopped rebuild.
- One RC table cannot hold both levels within 5% on M2 and M5 capacitance, so the top keeps its own values
  there (`flow/wfbp_top/rc.tcl`).
- The top: its west strip is 32.4 um in the database of record against 12 um.
- Flat timing of the routed top misses hold in shift at FF by 5.6 ps on `vox_` outputs, which sign-off
  passes (`runs/top_clock.rst`).
- Global-route WNS lies 16.8 ps (partition) and 58.5 ps (top) from sign-off's in the databases of record.
- The top's timing view written by `make views` gives clock-tree-path arcs for `clk_core` whose maximum lies
  below the minimum, and the model changes if a timing report runs before it is written
  (`runs/integration.rst`).
- The clock-gate check (`make clock-gates`) stands outside the sign-off bench, which may not look inside the
  design; survivors 107 and 11 hold a gate open and are caught there, not in the mutant run
  (`runs/bench.rst`).
