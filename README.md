# tudela-wfbp

tudela-wfbp is a weighted filtered backprojector for helical CT, built in ASAP7 for 1.0 GHz at
the slow corner. It takes filtered, rebinned parallel-beam projections of 16-bit samples on a
256-bit valid/ready stream, gathers the one to four conjugate rays that the helix puts over each
voxel, interpolates them bilinearly, weights them by the detector aperture, normalizes, and adds
the result into 32-bit voxel sums, which leave on a 128-bit AXI4-Stream. A top level (`wfbp_top`)
holds eight identical hardened partitions (`wfbp_part`), each with one backprojection lane and
six SRAM macros.

![Routed top: eight partitions in two rows, the top's own logic in the west and east strips](runs/wfbp_top_6_final.png)

The routed top of flow commit 32af604 (`runs/wfbp_top_6_final.png`, from `make pictures PICTURE_STAGE=6_final`):
eight partitions in two rows of four, the register block, geometry sequencer and distributor in the west
strip, the collector in the east strip. The routed partition's picture is `runs/wfbp_part_6_final.png`.

**Status: both levels sign off (SIGNOFF PASS). The project's own checks still miss flat timing, flat clock
skew, the top's west strip width and the top's per-layer capacitance correlation; each stands in
`signoff/pending`.**

- Partition (`wfbp_part`), flow commit 3205a6b: full `signoff run` ends SIGNOFF PASS (setup +16.0 ps at SS,
  hold +7.3 ps at FF, 52.9% utilization, 18,686 um2), `runs/part_rebuild.rst`. Built again from a clean
  checkout of 2cde699 at 8 threads, it gave byte-identical databases, netlist and DEF, a SPEF that differs
  only in its date line, and a GDS whose every layer matches (an XOR of each layer is empty).
- Top (`wfbp_top`), flow commit 32af604, built on that partition's views and GDS: full `signoff run --record`
  ends SIGNOFF PASS (setup +15.9 ps at SS, hold +2.0 ps at FF, clock-pin slew 48.1 ps at TT, DRC, LVS, IR,
  die area 190,234 um2 against 190,400 um2 with a 23.76 um west strip), `runs/top_strip.rst`.
- The project's own checks on both levels at those commits pass for scan shift, SLVT share, the partition's
  outline, the partition's RC correlation and the global-route correlation of both levels, and fail for flat
  timing, flat clock skew, the top's channel width and the top's RC correlation (C on M4, M6 and M7).

## Targets and results

Figures come from the runs recorded in `runs/` (`runs/index.rst` has the table), made with the flow of
the commit named in the last column; slacks are sign-off's unless the run says otherwise, at SS for
setup and FF for hold, with 5% OCV, 10% on the SRAMs, and 30 ps setup and 10 ps hold uncertainty.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Function | bit-exact against the reference model | 12 of 12 bench runs pass, every sum checked; gate-level runs pass from three random starts and all ones; coverage 98.9% of lines, 97.6% of branches; mutants 28 of 30 and 19 of 20 | partition sign-off, `runs/part_closure.rst` | 9f94a8c |
| Throughput | one ray per lane per cycle: 8 at one lane per partition (48 SRAM macros), at least 7.6 sustained | 7.816 (97.7% of 8); 15.641 at two lanes, 22.650 at three | bench workload, `make test-lanes` | d94a0cb |
| Partition size | about 27,000 cells | 27,947 cells at synthesis (one lane); 32,524 instances after routing and the ECO | partition sign-off, `runs/part_rebuild.rst` | 3205a6b |
| Top size | about 12,000 cells of its own | 16,729 cells at synthesis (partitions as black boxes, one tie cell per constant pin); 21,999 instances routed (the flow's count, fill taken out) | top sign-off, `runs/top_strip.rst` | 32af604 |
| clk_core, partition | 1.0 GHz at SS, 0.63 V, 100 C | setup +16.0 ps at SS, hold +7.3 ps at FF, both modes; clock-pin slew 48.1 ps at TT; SIGNOFF PASS | partition sign-off, `runs/part_rebuild.rst` | 3205a6b |
| clk_core, top | 1.0 GHz at SS | func: setup +15.9 / +115.3 / +165.8 ps at SS / TT / FF, `vox_` output setup +18.7 ps at SS; hold +55.6 / +28.5 / +12.7 ps; shift: setup +1,838.8 ps at SS, hold +12.7 ps at FF, `vox_` output hold +2.0 ps at FF; port skew 38.2 ps at SS; clock-pin slew 48.1 ps at TT; SIGNOFF PASS | top sign-off, `runs/top_strip.rst` | 32af604 |
| Insertion delay, skew | at most 600 ps, 100 ps | partition: sign-off's clock skew 68.4 ps, port skew 46.2 ps (3205a6b); top flat (32af604 with the partition of 3205a6b), routed: insertion 360.5 to 485.8 ps, skew 125.3 ps (pending: 80.0 ps inside each partition); top sign-off's port skew 38.2 ps | `make check-clock-tree`, both sign-offs | 3205a6b, 32af604 |
| SLVT share | at most 32% of instances | 6.6% partition, 4.4% top, 6.4% flat | `make check-slvt-share` | 3205a6b, 32af604 |
| Partition outline | 1:2 at 52% utilization | 96.66 x 193.32 um; 50.2% placed, 52.9% routed | `make check-outline` | 3205a6b |
| Top channels | at most 12 um | channels 10.908 um; the west strip 23.76 um (pending); die 453.924 x 419.088 um, 190,234 um2 against the die-area goal of 190,400 um2 | `make check-outline`, top sign-off | 32af604 |
| Layers | partition M1 to M6, top M1 to M7, M8 and M9 for power | no net above M6 in the partition, above M7 in the top, no supply above M9 (sign-off routing) | both sign-offs | 3205a6b, 32af604 |
| IR drop | 3% in total (1.0% partition, 2.0% top) | partition 0.32% (3205a6b); top 1.55% VDD, 1.47% VSS (32af604), with bumps on a staggered 25 um grid | sign-off ir | 3205a6b, 32af604 |
| RC correlation | within 5% per layer | partition against the shared table: R within 0.1%, C within 3.6% on M2 to M6 (3,838 nets over 20 um); top against the shared table with its own M2 and M5 values: R within 0.01%, C +5.4% on M4, +7.4% on M6 and +5.6% on M7 (3,959 nets, pending; within 2.8% on the 32.4 um top of 1a8ed51) | `make check-rc-correlation` | 3205a6b, 32af604 |
| Global-route WNS | within 15 ps of sign-off | partition +15.0 ps against +16.0 ps (1.0 ps); top +13.9 ps against +15.9 ps (2.0 ps) | `make check-grt-correlation`, `doc/correlation.rst` | 3205a6b, 32af604 |
| DRC, LVS | clean | partition (3205a6b) and top (32af604): 0 deck markers on the windows that sign-off ran, 0 shorts, 0 opens, 0 router markers | both sign-offs | 3205a6b, 32af604 |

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
| `make manifest` | Sizes and SHA-256 sums of the views and both levels' final databases and GDS into `runs/manifest.rst` |
| `make integration` | Four tops read back from their views into a wrapper, timed with OpenSTA and placed with OpenROAD (`runs/integration.rst`) |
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

- The west strip is 23.76 um against 12 um (flow commit 32af604), the widest strip that keeps the die within
  the die-area goal. Five attempts at a narrower strip are recorded (`runs/top_strip.rst`): at 10.8 um the
  strip overflowed, the narrowest that global-routes, 16.416 um, missed setup by 183.2 ps once routed on the
  distributor's chain outputs into the north-row partitions, and with the shared chain registers cloned for
  each row it left overflow at 16.416 um and read -337.4 ps at global route at 17.28 um.
- Flat timing of the routed top (32af604) misses func setup at SS by 28.3 ps (`scan_in[60]` into `u_part7`)
  and shift hold at FF by 7.5 ps (`vox_` outputs), which sign-off passes. Both port budgets count from the
  register nearest the mean clock arrival, which flat timing takes over the partitions' registers as well;
  that mean stands later because the partition's sinks reach 316 ps after its pin against a 240 ps budget
  (`runs/top_clock.rst`). Trial partition trees reach 277 ps at global route (`runs/part_clock.rst`) and are
  not in the flow.
- Flat clock skew is 125.3 ps against 100 ps: inside each partition the sinks span 80.0 ps (budget 50) and
  the latest stands 316.1 ps after the partition's clock pin (budget 240). Each level's sign-off clock checks
  pass.
- The top's estimated capacitance lies 5.4%, 7.4% and 5.6% from extraction on M4, M6 and M7 (32af604),
  against 5%; the table was calibrated on the 32.4 um top, and a new calibration needs the top built again
  from global route. Global-route WNS holds at both levels (2.0 ps at the top, 1.0 ps in the partition).
- One RC table cannot hold both levels within 5% on M2 and M5 capacitance, so the top keeps its own values
  there (`flow/wfbp_top/rc.tcl`).
- The top's timing view written by `make views` gives clock-tree-path arcs for `clk_core` whose maximum lies
  below the minimum (rise at SS: minimum 324.6 ps, maximum 162.6 ps in `build/views/wfbp_top/wfbp_top_ss.lib`
  of flow commit 32af604; TT and FF alike), and the model changed when a timing report ran before it was
  written (`runs/integration.rst`, flow commit a6b1d9f). The four-block read-back timed and placed the
  32af604 views with INTEGRATION PASS.
- The clock-gate check (`make clock-gates`) stands outside the sign-off bench, which may not look inside the
  design; survivors 107 and 11 hold a gate open and are caught there, not in the mutant run
  (`runs/bench.rst`).

## Build time and release

`make signoff` from a clean checkout was not run to its end. The partition was built from a clean checkout of
commit 2cde699 (`make wfbp_part-final`, 8 threads): synthesis to global route in about 30 min, then detailed
route, ECO and final database in 87 min, and its results equal the signed-off ones as described above.
Summed from the stage logs of this flow's runs on this 15-core machine (8 threads a stage): the partition
about 2 h to its views, the top 1 h 22 min from its floorplan to its final database (flow commit 32af604;
its synthesis, a few minutes, was not run again), and sign-off about 16 min for the partition and 50 min for
the top (on 8 cores beside the project's checks and a CI run), so about 4 h 30 min in all, the levels one
after the other.

Release 1.0 has not been made: both levels sign off, but the project's own checks above still stand in
`signoff/pending`. No release commit or tag exists.
