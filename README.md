# tudela-wfbp

tudela-wfbp is a weighted filtered backprojector for helical CT, built in ASAP7 for 1.0 GHz at
the slow corner. It takes filtered, rebinned parallel-beam projections of 16-bit samples on a
256-bit valid/ready stream, gathers the one to four conjugate rays that the helix puts over each
voxel, interpolates them bilinearly, weights them by the detector aperture, normalizes, and adds
the result into 32-bit voxel sums, which leave on a 128-bit AXI4-Stream. A top level (`wfbp_top`)
holds eight identical hardened partitions (`wfbp_part`), each with one backprojection lane and
six SRAM macros.

![Routed top: eight partitions in two rows, the top's own logic in the west and east strips](runs/wfbp_top_6_final.png)

The routed top of the release run, flow commit ef64629 (`runs/wfbp_top_6_final.png`, from
`make pictures PICTURE_STAGE=6_final`): eight partitions in two rows of four, the register block, geometry
sequencer and distributor in the west strip, the collector in the east strip. The routed partition's
picture is `runs/wfbp_part_6_final.png`.

**Status: both levels sign off (SIGNOFF PASS) in one run of `make signoff` from an empty `build/` at flow
commit ef64629 (`runs/release_run.rst`). The project's own checks still miss the top's west strip width,
the partition's routed utilization and flat `func` setup at SS; each stands in `signoff/pending`, so
release 1.0 has not been made.**

- Partition (`wfbp_part`): full `signoff run --record` ends SIGNOFF PASS (setup +24.5 ps at SS, hold
  +8.7 ps at FF, clock skew 33.3 ps, clock-pin slew 46.6 ps at TT, IR 0.32%, 18,686 um2 against 18,870 um2).
  Its routed utilization is 53.13% against 52 +-1% (`runs/part_clock.rst`).
- Top (`wfbp_top`), built in the same run on that partition's views and GDS: full `signoff run --record` ends
  SIGNOFF PASS (setup +16.9 ps at SS, hold +16.1 ps at FF, `vox_` output hold +10.5 ps in shift at FF,
  clock-pin slew 42.3 ps at TT, DRC, LVS, IR 1.56%, die area 190,234 um2 against 190,400 um2 with a 23.76 um
  west strip).
- The project's own checks (`make checks`) in that run pass for scan shift, the flat clock tree (insertion
  359.6 to 426.6 ps, skew 67.0 ps), SLVT share, RC correlation at both levels and global-route correlation at
  both levels, and fail for flat timing (`func` setup at SS -10.4 ps on `scan_in[59]`), the top's west strip
  (23.76 um) and the partition's utilization (53.13%).

## Targets and results

Figures come from the runs recorded in `runs/` (`runs/index.rst` has the table), made with the flow of
the commit named in the last column; slacks are sign-off's unless the run says otherwise, at SS for
setup and FF for hold, with 5% OCV, 10% on the SRAMs, and 30 ps setup and 10 ps hold uncertainty.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Function | bit-exact against the reference model | partition sign-off: 15 of 15 bench items, gate-level runs 24 of 24, coverage 98.9% of lines and 97.6% of branches, mutants 28 of 30 and 19 of 20 (control); top sign-off: 16 of 16 bench items, coverage 99.0% and 97.6%, mutants 29 of 30 and 17 of 20 (control) | both sign-offs, release run, `runs/bench.rst` | ef64629 |
| Throughput | one ray per lane per cycle: 8 at one lane per partition (48 SRAM macros), at least 7.6 sustained | 7.816 (97.7% of 8); 15.641 at two lanes, 22.650 at three | bench workload, `make test-lanes` | d94a0cb |
| Partition size | about 27,000 cells | 27,947 cells at synthesis (one lane); 32,470 instances after routing and the ECO | partition sign-off, release run | ef64629 |
| Top size | about 12,000 cells of its own | 16,729 cells at synthesis (partitions as black boxes, one tie cell per constant pin); 21,947 instances routed (the flow's count, fill taken out) | top sign-off, release run | ef64629 |
| clk_core, partition | 1.0 GHz at SS, 0.63 V, 100 C | func: setup +24.5 / +145.5 / +204.2 ps at SS / TT / FF, hold +28.7 / +16.2 / +8.7 ps; shift: hold +8.7 ps at FF; clock-pin slew 46.6 ps at TT; SIGNOFF PASS | partition sign-off, release run | ef64629 |
| clk_core, top | 1.0 GHz at SS | func: setup +16.9 / +114.5 / +164.3 ps at SS / TT / FF, `vox_` output setup +18.7 ps at SS; hold +54.0 / +32.5 / +16.1 ps; shift: setup +4,035.1 ps at SS, hold +16.1 ps at FF, `vox_` output hold +10.5 ps at FF; port skew 24.5 ps at SS; clock-pin slew 42.3 ps at TT; SIGNOFF PASS | top sign-off, release run | ef64629 |
| Insertion delay, skew | at most 600 ps, 100 ps | partition: sign-off's clock skew 33.3 ps, port skew 19.1 ps; top flat, routed: insertion 359.6 to 426.6 ps, skew 67.0 ps (inside each partition 45.8 ps, its latest sink 256.8 ps after its pin against a 240 ps budget); top sign-off's port skew 24.5 ps | `make check-clock-tree`, both sign-offs, release run | ef64629 |
| SLVT share | at most 32% of instances | 6.5% partition, 4.4% top, 6.3% flat | `make check-slvt-share`, release run | ef64629 |
| Partition outline | 1:2 at 52% utilization | 96.66 x 193.32 um; 50.2% placed, 53.13% routed (pending: 52 +-1%) | `make check-outline`, release run | ef64629 |
| Top channels | at most 12 um | channels 10.908 um; the west strip 23.76 um (pending); die 453.924 x 419.088 um, 190,234 um2 against the die-area goal of 190,400 um2 | `make check-outline`, top sign-off, release run | ef64629 |
| Layers | partition M1 to M6, top M1 to M7, M8 and M9 for power | no net above M6 in the partition, above M7 in the top, no supply above M9 (sign-off routing) | both sign-offs, release run | ef64629 |
| IR drop | 3% in total (1.0% partition, 2.0% top) | partition 0.32% VDD, 0.30% VSS; top 1.56% VDD, 1.48% VSS, with bumps on a staggered 25 um grid | sign-off ir, release run | ef64629 |
| RC correlation | within 5% per layer | partition: R within 0.01%, C within 3.5% on M2 to M6 (3,826 nets over 20 um); top: R within 0.01%, C within 3.6% on M2 to M7 (4,000 nets), the top with its own M5 and M6 C (`flow/wfbp_top/rc.tcl`) | `make check-rc-correlation`, release run | ef64629 |
| Global-route WNS | within 15 ps of sign-off | partition +15.0 ps against +24.5 ps (9.5 ps); top +15.4 ps against +16.9 ps (1.5 ps) | `make check-grt-correlation`, `doc/correlation.rst`, release run | ef64629 |
| DRC, LVS | clean | both levels: 0 deck markers on the windows that sign-off ran, 0 shorts, 0 opens, 0 router markers | both sign-offs, release run | ef64629 |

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
are the project's own checks (`make checks`, which writes `build/checks/summary.txt`). At this commit, from
the release run of flow commit ef64629:

- The west strip is 23.76 um against 12 um, the widest strip that keeps the die within the die-area goal.
  Five attempts at a narrower strip are recorded (`runs/top_strip.rst`): at 10.8 um the strip overflowed,
  the narrowest that global-routes, 16.416 um, missed setup by 183.2 ps once routed on the distributor's
  chain outputs into the north-row partitions, and with the shared chain registers cloned for each row it
  left overflow at 16.416 um and read -337.4 ps at global route at 17.28 um.
- The partition's routed utilization is 53.13% against 52 +-1%. Its clock tree takes 342 um2 in clock
  cells, 266 um2 of it in 830 `BUFx16f`, because the tree builder takes the root buffer for the upper
  levels of every gated net. A trial with `BUFx12f` as the root buffer routed at 52.76% and signed off
  alone (SIGNOFF PASS, setup +21.6 ps, hold +7.6 ps; `runs/part_clock.rst`); it is not in the flow, since
  the top must be built on it again.
- Flat timing of the routed top misses `func` setup at SS by 10.4 ps (`scan_in[59]` into `u_part7`), which
  sign-off passes; `shift` hold at FF, -7.5 ps at flow commit 32af604, now passes at +1.7 ps. The port
  budgets count from the mean clock arrival, which flat timing takes over the partitions' registers as
  well; the partition's sinks still stand up to 256.8 ps after its clock pin against a 240 ps budget.
- The top's timing view written by `make views` gives clock-tree-path arcs for `clk_core` whose maximum lies
  below the minimum (rise at SS: minimum 323.9 ps, maximum 156.0 ps in `build/views/wfbp_top/wfbp_top_ss.lib`;
  TT and FF alike), and the model changed when a timing report ran before it was written
  (`runs/integration.rst`, flow commit a6b1d9f). The four-block read-back timed and placed the views with
  INTEGRATION PASS.
- The top's ECO reads the `vox_` port budgets against a reference register chosen before its own changes,
  so it can leave less hold margin on those ports than it reports; sign-off read +10.5 ps in this run.
- One RC table holds both levels within 5% on every layer except M5 and M6 capacitance, where the top keeps
  its own values (`flow/wfbp_top/rc.tcl`).
- The clock-gate check (`make clock-gates`) stands outside the sign-off bench, which may not look inside the
  design; survivors 107 and 11 hold a gate open and are caught there, not in the mutant run
  (`runs/bench.rst`).

## Build time and release

`make THREADS=8 SIGNOFF_ARGS=--record signoff` in a work tree at flow commit ef64629 with no local changes and
an empty `build/` took 4 h 17 min
on this 15-core machine, held to 8 of its cores (`runs/release_run.rst`): the partition 92 min to its views,
the top 82 min to its final database, the views and both full sign-offs 59 min, the project's checks and
the lane-count workload 24 min. The levels build one after the other. The target ends with a failing status
because three project checks fail; both sign-offs pass.

Release 1.0 has not been made: `signoff run --release` applies the release bars, under which an open item
fails (`signoff run --help`), and three rows stand
in `signoff/pending` (the west strip, the partition's utilization and flat `func` setup, under Open items).
No release commit or tag exists.
