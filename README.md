# tudela-wfbp

tudela-wfbp is a weighted filtered backprojector for helical CT, built in ASAP7 for 1.0 GHz at
the slow corner. It takes filtered, rebinned parallel-beam projections of 16-bit samples on a
256-bit valid/ready stream, gathers the one to four conjugate rays that the helix puts over each
voxel, interpolates them bilinearly, weights them by the detector aperture, normalizes, and adds
the result into 32-bit voxel sums, which leave on a 128-bit AXI4-Stream. A top level (`wfbp_top`)
holds eight identical hardened partitions (`wfbp_part`), each with one backprojection lane and
six SRAM macros.

![Routed top: eight partitions in two rows, the top's own logic in the west and east strips](runs/wfbp_top_6_final.png)

The routed top of flow commit 8ad9720 (`runs/wfbp_top_6_final.png`, from `make pictures PICTURE_STAGE=6_final`):
eight partitions in two rows of four, the register block, geometry sequencer and distributor in the 16.416 um west
strip, the collector in the east strip. The routed partition's picture is `runs/wfbp_part_6_final.png`.

**Status: both levels sign off (SIGNOFF PASS) at flow commit 8ad9720, with the RTL's reset and flush behaviour at the
ports mended (`runs/reset_ports.rst`). Five project checks fail and stand in `signoff/pending`: the top's west strip
(16.416 um against 12 um), the flat clock skew (117.2 ps against 100 ps, the routed ECO's intended skew), the RC
correlation of both levels (partition M6 C +7.9%, top M2 C +6.0%, against 5%) and the top's global-route correlation
(39.4 ps against 15 ps). Release 1.0 has not been made.**

- Partition (`wfbp_part`): full `signoff run --record` ends SIGNOFF PASS (setup +23.0 ps at SS, hold
  +8.9 ps at FF, clock skew 45.1 ps, clock-pin slew 35.7 ps at TT, IR 0.30%, 18,686 um2 against 18,870 um2,
  routed utilization 52.66% against 52 +-1%).
- Top (`wfbp_top`), built on that partition's views and GDS: full `signoff run --record` ends SIGNOFF PASS
  (setup +14.4 ps at SS, hold +8.6 ps at FF, `vox_` output hold +5.4 ps in shift at FF, clock-pin slew 33.5 ps
  at TT, port skew 48.1 ps, DRC, LVS, IR 1.57%, die area 187,156 um2 against 190,400 um2 with a 16.416 um west
  strip).
- The project's own checks (`make checks`, 11 of 16 rows) pass for scan shift, flat timing (worst `func` setup
  +14.2 ps at SS, worst `shift` hold +5.2 ps at FF), SLVT share, the partition's outline and the partition's
  global-route correlation, and fail for the five items above.
- The flow of flow commit 70748f6 (23.76 um strip) was the last to run `make signoff` from an empty `build/`
  in one go, with both levels at SIGNOFF PASS and the release bars passed (`runs/release_run.rst`).

## Targets and results

Figures come from the runs recorded in `runs/` (`runs/index.rst` has the table), made with the flow of
the commit named in the last column; slacks are sign-off's unless the run says otherwise, at SS for
setup and FF for hold, with 5% OCV, 10% on the SRAMs, and 30 ps setup and 10 ps hold uncertainty.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Function | bit-exact against the reference model | partition sign-off: 15 of 15 bench items, gate-level runs 24 of 24, coverage 98.9% of lines and 97.6% of branches, mutants 28 of 30 and 19 of 20 (control); top sign-off: 16 of 16 bench items, gate-level runs 24 of 24, coverage 99.0% and 97.6%, mutants 29 of 30 and 18 of 20 (control); `make crossing-order` passes | both sign-offs, `runs/reset_ports.rst`, `runs/bench.rst` | 8ad9720 |
| Throughput | one ray per lane per cycle: 8 at one lane per partition (48 SRAM macros), at least 7.6 sustained at one lane, 15.6 at two and 22.6 at three | 7.814 (97.7% of 8); 15.638 at two lanes, 22.646 at three | bench workload (top sign-off's goals), `make test-lanes` | 8ad9720 |
| Partition size | about 27,000 cells | 27,947 cells at synthesis (one lane); 32,135 instances after routing and the ECO | partition sign-off | 8ad9720 |
| Top size | about 12,000 cells of its own | 17,014 cells at synthesis (partitions as black boxes, one tie cell per constant pin); 21,735 instances routed (the flow's count, fill taken out) | top sign-off | 8ad9720 |
| clk_core, partition | 1.0 GHz at SS, 0.63 V, 100 C | func: setup +23.0 / +141.5 / +195.0 ps at SS / TT / FF, hold +26.9 / +17.1 / +8.9 ps; shift: hold +8.9 ps at FF; clock-pin slew 35.7 ps at TT; SIGNOFF PASS | partition sign-off | 8ad9720 |
| clk_core, top | 1.0 GHz at SS | func: setup +14.4 / +209.7 / +261.2 ps at SS / TT / FF, `vox_` output setup +14.2 ps at SS; hold +44.2 / +24.1 / +8.6 ps; shift: setup +4,417.8 ps at SS, hold +5.4 ps at FF on `vox_tid[0]`; port skew 48.1 ps at SS (`proj_ready`'s register, which the ECO clocks early); clock-pin slew 33.5 ps at TT; SIGNOFF PASS; flat timing: setup +14.2 ps at SS, hold +5.2 ps at FF | top sign-off, `make check-flat-timing` | 8ad9720 |
| Insertion delay, skew | at most 600 ps, 100 ps | partition: sign-off's clock skew 45.1 ps, port skew 19.0 ps; top flat, routed: insertion 342.1 to 459.4 ps, skew 117.2 ps (pending: the ECO's skew on `proj_ready` and `centre_plus[24]` to `[29]`; inside each partition 57.3 ps, its latest sink 254.7 ps after its pin against a 240 ps budget); top sign-off's port skew 48.1 ps | `make check-clock-tree`, both sign-offs | 8ad9720 |
| SLVT share | at most 32% of instances | 6.3% partition, 3.8% top, 6.1% flat | `make check-slvt-share` | 8ad9720 |
| Partition outline | 1:2 at 52% utilization | 96.66 x 193.32 um; 50.1% placed, 52.66% routed (52 +-1%) | `make check-outline` | 8ad9720 |
| Top channels | at most 12 um | channels 10.908 um; the west strip 16.416 um (pending); die 446.580 x 419.088 um, 187,156 um2 against the die-area goal of 190,400 um2 | `make check-outline`, top sign-off | 8ad9720 |
| Layers | partition M1 to M6, top M1 to M7, M8 and M9 for power | no net above M6 in the partition, above M7 in the top, no supply above M9 (sign-off routing) | both sign-offs | 8ad9720 |
| IR drop | 3% in total (1.0% partition, 2.0% top) | partition 0.30% VDD, 0.27% VSS; top 1.57% VDD, 1.42% VSS, with bumps on a staggered 25 um grid | sign-off ir | 8ad9720 |
| RC correlation | within 5% per layer | partition: R within 0.01%, C within 3.4% on M2 to M5 and +7.9% on M6 (pending; 3,479 nets over 20 um); top: R within 0.01%, C +6.0% on M2 (pending) and within 3.6% on M3 to M7 (3,077 nets), the top with its own M5 and M6 C (`flow/wfbp_top/rc.tcl`) | `make check-rc-correlation` | 8ad9720 |
| Global-route WNS | within 15 ps of sign-off | partition +14.2 ps against +23.0 ps (8.8 ps); top -25.2 ps against +14.4 ps (39.4 ps, pending: the routed ECO skews clocks after global routing) | `make check-grt-correlation`, `doc/correlation.rst` | 8ad9720 |
| DRC, LVS | clean | both levels: 0 deck markers on the windows that sign-off ran, 0 shorts, 0 opens (0 of 32,511 and 0 of 25,244 nets), 0 router markers in the ECO's route | both sign-offs | 8ad9720 |

RTL freeze: the RTL is frozen at commit a7f010d (*tudela-wfbp specification*, RTL freeze). After it,
an RTL change needs a reason from a report, a review or a failing test.

## Using the repository

The project needs these tools, all on the machine where it is built: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and Tcl, and the installed ASAP7
platform of OpenROAD-flow-scripts at `/opt/orfs/flow/platforms/asap7`. Sign-off is the machine's
`signoff` command; only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make test` | What CI runs: model checks, the four-state reset check, the clock-gate check, the status crossing-order check, the technology set-up check and their planted faults, the bench and mutants at both levels, the partition through global placement with its floorplan check, and early sign-off of both levels |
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
the run of flow commit 8ad9720:

- The west strip is 16.416 um against 12 um, the narrowest strip that has routed and signed off (the flow of
  70748f6 built it at 23.76 um). Seven attempts at a narrower strip are recorded (`runs/top_strip.rst`): at
  10.8 um the strip overflowed; with fences by data flow and chain turns between the strips (10.8 um), 60,791 edges were
  left; with the shared chain registers cloned for each row, 16.416 um left overflow and 17.28 um read -337.4 ps
  at global route; with the distributor in the first vertical channel (11.664 um), 29,196 edges overflowed after
  50 iterations. The seventh put the partition's chain inputs at the north end of its west edge, so that both
  rows' inputs face the central channel, each `proj_data` pin level with `u_part0`'s input of the same bit, and
  the register block, geometry sequencer and distributor along the strip by the stream's way: 4,517 edges were
  left at 11.664 um and 489 at 14.688 um after 30 global-route iterations of the placed top, and 16.416 um
  closed, routed and signed off. What limits it is the 256-bit stream: each of its 283 chain bits runs along
  the strip between `u_part0`'s input and `u_part4`'s, 21 to 101 um apart, and at 11.664 um those runs and the
  M6 tracks at the pins fill the strip.
- The flat clock tree spans 342.1 to 459.4 ps at SS, 117.2 ps of skew against 100 ps. The routed ECO clocks
  `proj_ready`'s register early (its asynchronous clear leaves it only the LVT `DFFASRHQNx1`, 74.6 ps from clock to
  output) and the crop adders' capture registers `centre_plus[24]` to `[29]` late (their carry chain of 27 MAJ
  stages, all SLVT, missed setup by 28.8 ps without it), and that skew also puts the top's global route 39.4 ps from
  sign-off (15 ps allowed). A faster crop adder from synthesis and a shorter `proj_ready` output path would let
  the ECO do without it (`runs/reset_ports.rst`).
- The top's estimated M2 capacitance lies 6.0% from extraction (5% allowed; every layer was within 4.9% at
  f600d09), and why it moved was not looked into.
- The partition's estimated M6 capacitance lies 7.9% from extraction (5% allowed; M2 to M5 within 3.4%). The
  shared table was calibrated while the partition's chain inputs were spread over its west edge; packed two
  M6 tracks apart at its north end, their port nets run side by side on M6. Calibrating again
  (`scripts/calibrate_rc.py`) changes the technology set-up and so rebuilds both levels, which has not been run.
- The top's timing views of the release run of 70748f6 gave clock-tree-path arcs for `clk_core` whose maximum
  lay below the minimum (rise at SS: minimum 325.1 ps, maximum 155.9 ps), and the model changed when a timing
  report ran before it was written (`runs/integration.rst`, flow commit a6b1d9f). The views of f600d09 give
  148.0 and 155.5 ps; why the arcs changed was not looked into. The four-block read-back timed and placed the
  views of f600d09 with INTEGRATION PASS; it was not run on the views of 8ad9720.
- The top's ECO reads the `vox_` port budgets against a reference register chosen before its own changes,
  so it can leave less hold margin on those ports than it reports: it read -1.5 ps on `vox_tdata[18]` and
  left it to sign-off, which read +5.4 ps on `vox_tid[0]` at flow commit 8ad9720 (+10.8 ps at f600d09).
- Each partition's sinks stand up to 254.7 ps after its clock pin inside the top and span 57.3 ps, against the
  240 ps and 50 ps of the clock plan's budgets for a partition (`make check-clock-tree`).
- One RC table holds both levels within 5% on every layer except M5 and M6 capacitance, where the top keeps
  its own values (`flow/wfbp_top/rc.tcl`); at flow commit 8ad9720 the partition's M6 and the top's M2 miss too
  (above).
- The clock-gate check (`make clock-gates`) stands outside the sign-off bench, which may not look inside the
  design; survivors 107 and 11 hold a gate open and are caught there, not in the mutant run
  (`runs/bench.rst`).

## Build time and release

`make THREADS=8 SIGNOFF_ARGS=--record signoff` in a work tree at flow commit 70748f6 with no local changes and
an empty `build/` took 4 h 2 min on this 15-core machine, held to 8 of its cores (`runs/release_run.rst`): the
partition 96 min to its views, the top 68 min to its final database, the views and both full sign-offs 55 min,
the project's checks and the lane-count workload 23 min. The levels build one after the other.

The build of flow commit 8ad9720 began from an empty `build/` on a new machine, with the partition built to its
final database at d4600b1 (its files are those of 8ad9720 but for a comment, and its ECO wrote the same database
byte for byte as at f600d09, 79 min on 8 cores beside other work), the top built from synthesis at 9355605 and its
routed ECO run again at 8ad9720, then the views, both sign-offs and the checks, stage by stage rather than in one
`make signoff` (`runs/reset_ports.rst`).

Release 1.0 has not been made: no run of `make signoff` from an empty `build/` has gone through at one commit
since 70748f6, and five pending rows stand. On the build of 70748f6, `signoff run --release` ended SIGNOFF PASS at
both levels (`runs/release_run.rst`, Release bars). No release commit or tag exists.
