# tudela-wfbp

tudela-wfbp is a weighted filtered backprojector for helical CT, built in ASAP7 for 1.0 GHz at
the slow corner. It takes filtered, rebinned parallel-beam projections of 16-bit samples on a
256-bit valid/ready stream, gathers the one to four conjugate rays that the helix puts over each
voxel, interpolates them bilinearly, weights them by the detector aperture, normalizes, and adds
the result into 32-bit voxel sums, which leave on a 128-bit AXI4-Stream. A top level (`wfbp_top`)
holds eight identical hardened partitions (`wfbp_part`), each with one backprojection lane and
six SRAM macros.

![Routed top: eight partitions in two rows, the top's own logic in the west and east strips](runs/wfbp_top_6_final.png)

The routed top of flow commit aca5bd1 with the ECO of 653b27f (`runs/wfbp_top_6_final.png`, from `make pictures PICTURE_STAGE=6_final`):
eight partitions in two rows of four, the register block, geometry sequencer and distributor in the 16.416 um west
strip, the collector in the east strip. The routed partition's picture is `runs/wfbp_part_6_final.png`.

**Status: both levels sign off (SIGNOFF PASS) at flow commit aca5bd1, whose top needs no clock skew: its synthesis
keeps the crop adders' carry trees and `proj_ready` leaves from a port register of its own (`runs/top_no_skew.rst`).
Two project checks fail and stand in `signoff/pending`: the top's west strip (16.416 um against 12 um) and the
partition's RC correlation (M6 C +7.9% against 5%). Release 1.0 has not been made.**

- Partition (`wfbp_part`): full `signoff run --record` ends SIGNOFF PASS (setup +23.0 ps at SS, hold
  +8.9 ps at FF, clock skew 45.1 ps, clock-pin slew 35.7 ps at TT, IR 0.30%, 18,686 um2 against 18,870 um2,
  routed utilization 52.66% against 52 +-1%).
- Top (`wfbp_top`), built on that partition's views and GDS: full `signoff run --record` ends SIGNOFF PASS
  (setup +3.4 ps at SS on `vox_tvalid`, hold +17.7 ps at FF, `vox_` output hold +9.4 ps in shift at FF, clock-pin
  slew 38.6 ps at TT, port skew 23.9 ps, DRC, LVS, IR 1.57%, die area 187,156 um2 against 190,400 um2 with a
  16.416 um west strip).
- The project's own checks (`make checks`, 14 of 16 rows) pass for scan shift, flat timing (worst `func` setup
  +3.4 ps at SS, worst hold +8.9 ps at FF), the flat clock tree (insertion 359.9 to 423.1 ps, skew 63.2 ps), SLVT
  share, the partition's outline, the top's RC correlation (worst C +4.7% on M4) and both levels' global-route
  correlation (top +4.7 ps against +3.4 ps), and fail for the two items above.
- The flow of flow commit 70748f6 (23.76 um strip) was the last to run `make signoff` from an empty `build/`
  in one go, with both levels at SIGNOFF PASS and the release bars passed (`runs/release_run.rst`).

## Targets and results

Figures come from the runs recorded in `runs/` (`runs/index.rst` has the table), made with the flow of
the commit named in the last column; slacks are sign-off's unless the run says otherwise, at SS for
setup and FF for hold, with 5% OCV, 10% on the SRAMs, and 30 ps setup and 10 ps hold uncertainty.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Function | bit-exact against the reference model | partition sign-off: 15 of 15 bench items, gate-level runs 24 of 24, coverage 98.9% of lines and 97.6% of branches, mutants 28 of 30 and 19 of 20 (control); top sign-off: 16 of 16 bench items, gate-level runs 24 of 24, coverage 99.0% and 97.6%, mutants 29 of 30 and 18 of 20 (control); `make crossing-order` passes | both sign-offs, `runs/reset_ports.rst`, `runs/top_no_skew.rst`, `runs/bench.rst` | aca5bd1 |
| Throughput | one ray per lane per cycle: 8 at one lane per partition (48 SRAM macros), at least 7.6 sustained at one lane, 15.6 at two and 22.6 at three | 7.814 (97.7% of 8); 15.638 at two lanes, 22.646 at three | bench workload (top sign-off's goals), `make test-lanes` | aca5bd1 |
| Partition size | about 27,000 cells | 27,947 cells at synthesis (one lane); 32,135 instances after routing and the ECO | partition sign-off | aca5bd1 |
| Top size | about 12,000 cells of its own | 18,184 cells at synthesis (partitions as black boxes, one tie cell per constant pin; 17,014 before the top's ABC script dropped `dc2`); 22,228 instances routed (the flow's count, fill taken out) | top sign-off | aca5bd1 |
| clk_core, partition | 1.0 GHz at SS, 0.63 V, 100 C | func: setup +23.0 / +141.5 / +195.0 ps at SS / TT / FF, hold +26.9 / +17.1 / +8.9 ps; shift: hold +8.9 ps at FF; clock-pin slew 35.7 ps at TT; SIGNOFF PASS | partition sign-off | aca5bd1 |
| clk_core, top | 1.0 GHz at SS | func: setup +3.4 / +103.1 / +155.3 ps at SS / TT / FF (`vox_tvalid`, an output; registers +17.7 ps at SS), hold +54.6 / +34.3 / +17.7 ps; shift: setup +1,493.8 ps at SS, hold +9.4 ps at FF on `vox_tdata[0]`; port skew 19.0 ps at SS in func, 23.9 ps in shift; clock-pin slew 38.6 ps at TT; SIGNOFF PASS; flat timing: setup +3.4 ps at SS, hold +8.9 ps at FF | top sign-off, `make check-flat-timing` | aca5bd1 |
| Insertion delay, skew | at most 600 ps, 100 ps | partition: sign-off's clock skew 45.1 ps, port skew 26.1 ps; top flat, routed: insertion 359.9 to 423.1 ps, skew 63.2 ps; top sign-off's port skew 23.9 ps | `make check-clock-tree`, both sign-offs | aca5bd1 |
| SLVT share | at most 32% of instances | 6.3% partition, 2.4% top, 6.0% flat | `make check-slvt-share` | aca5bd1 |
| Partition outline | 1:2 at 52% utilization | 96.66 x 193.32 um; 50.1% placed, 52.66% routed (52 +-1%) | `make check-outline` | aca5bd1 |
| Top channels | at most 12 um | channels 10.908 um; the west strip 16.416 um (pending); die 446.580 x 419.088 um, 187,156 um2 against the die-area goal of 190,400 um2 | `make check-outline`, top sign-off | aca5bd1 |
| Layers | partition M1 to M6, top M1 to M7, M8 and M9 for power | no net above M6 in the partition, above M7 in the top, no supply above M9 (sign-off routing) | both sign-offs | aca5bd1 |
| IR drop | 3% in total (1.0% partition, 2.0% top) | partition 0.30% VDD, 0.27% VSS; top 1.57% VDD, 1.42% VSS, with bumps on a staggered 25 um grid | sign-off ir | aca5bd1 |
| RC correlation | within 5% per layer | partition: R within 0.01%, C within 3.4% on M2 to M5 and +7.9% on M6 (pending; 3,479 nets over 20 um); top: R within 0.01%, C within 4.7% on M2 to M7 (3,082 nets), the top with its own M2, M5 and M6 C (`flow/wfbp_top/rc.tcl`) | `make check-rc-correlation` | aca5bd1 |
| Global-route WNS | within 15 ps of sign-off | partition +14.2 ps against +23.0 ps (8.8 ps); top +4.7 ps against +3.4 ps (1.3 ps) | `make check-grt-correlation`, `doc/correlation.rst` | aca5bd1 |
| DRC, LVS | clean | both levels: 0 deck markers on the windows that sign-off ran, 0 shorts, 0 opens (0 of 32,511 and 0 of 25,811 nets), 0 router markers in the ECO's route | both sign-offs | aca5bd1 |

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
| `python3 scripts/calibrate_rc.py --run RUN --table flow/tech/rc_table.tcl --flow flow wfbp_part=runs/rc/wfbp_part_6_final.txt wfbp_top=runs/rc/wfbp_top_6_final.txt` | Writes the estimation RC table of the technology set-up, and a level's own values where no one value serves both, from excerpts of the RC correlation logs; with `--keep-shared` and one level's excerpt, only that level's own values (`flow/LEVEL/rc.tcl`), leaving the table and the other level as they are |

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
| `flow/` | Flow library, technology set-up, per-block setup, floorplan, clock and power files; `flow/retired/` holds ECO steps that the build no longer runs, each naming the commit at which it ran |
| `signoff/` | Sign-off configurations, the specification's limits, and open items |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table and records |

## Open items

Items that are not met stand in `signoff/pending` with their figures; the rows whose key has no colon
are the project's own checks (`make checks`, which writes `build/checks/summary.txt`). At this commit, from
the run of flow commit aca5bd1:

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
- The partition's estimated M6 capacitance lies 7.9% from extraction (5% allowed; M2 to M5 within 3.4%). The
  shared table was calibrated while the partition's chain inputs were spread over its west edge; packed two
  M6 tracks apart at its north end, their port nets run side by side on M6. Calibrating the shared table again
  (`scripts/calibrate_rc.py`) changes the technology set-up and so rebuilds both levels; a value of the
  partition's own (`--keep-shared`) rebuilds the partition from global routing and the top on its new views.
  Neither has been run.
- The top's timing views of the release run of 70748f6 gave clock-tree-path arcs for `clk_core` whose maximum
  lay below the minimum (rise at SS: minimum 325.1 ps, maximum 155.9 ps), and the model changed when a timing
  report ran before it was written (`runs/integration.rst`, flow commit a6b1d9f). The views of f600d09 give
  148.0 and 155.5 ps; why the arcs changed was not looked into. The four-block read-back timed and placed the
  views of f600d09 with INTEGRATION PASS; it was not run on the views of 8ad9720 or aca5bd1.
- The top's ECO reads the `vox_` port budgets against a reference register chosen before its own changes,
  so it can leave less hold margin on those ports than it reports: it read -1.5 ps on `vox_tdata[18]` and
  left it to sign-off, which read +9.4 ps on `vox_tdata[0]` at flow commit aca5bd1 (+5.4 ps at 8ad9720).
- Each partition's sinks stand up to 254.8 ps after its clock pin inside the top and span 57.3 ps, against the
  240 ps and 50 ps of the clock plan's budgets for a partition, and the top's own registers span 49.5 ps
  (367.9 to 417.4 ps) against the plan's 30 ps with the partition pins (`make check-clock-tree`; the flat tree's
  600 ps and 100 ps pass).
- One RC table holds both levels within 5% on every layer except the partition's M6 (above); the top keeps its
  own capacitance on M2, M5 and M6 (`flow/wfbp_top/rc.tcl`).
- The top's worst setup slack is +3.4 ps at SS, on the `vox_tvalid` output (registers +17.7 ps), and the crop
  adders, placed and routed without any clock skew, no longer bind. The ECO step that skewed clocks at flow
  commit 8ad9720 (`skew_setup_registers`) is kept in `flow/retired/wfbp_top_eco_clock_skew.tcl`, outside the build
  and CI; it ran in the top's ECO at 8ad9720.
- `proj_ready`'s port register is a `DFFASRHQNx1`, the kit's only flop with an asynchronous set or clear, and its
  port path has little to spare: the ECO places it beside the port's output buffer (`place_port_registers`).
- The clock-gate check (`make clock-gates`) stands outside the sign-off bench, which may not look inside the
  design; survivors 107 and 11 hold a gate open and are caught there, not in the mutant run
  (`runs/bench.rst`).

## Build time and release

`make THREADS=8 SIGNOFF_ARGS=--record signoff` in a work tree at flow commit 70748f6 with no local changes and
an empty `build/` took 4 h 2 min on this 15-core machine, held to 8 of its cores (`runs/release_run.rst`): the
partition 96 min to its views, the top 68 min to its final database, the views and both full sign-offs 55 min,
the project's checks and the lane-count workload 23 min. The levels build one after the other.

The build of flow commit aca5bd1 ran stage by stage rather than in one `make signoff`
(`runs/top_no_skew.rst`). The partition's databases are those built at d4600b1 (`runs/reset_ports.rst`): under
the new synthesis script its netlist came out the same byte for byte, so its stages were not run again and their
stamps and dates were brought up to date in order. The top was built from synthesis at aca5bd1 (56 min on 8
cores to its final database), its routed ECO run again at 653b27f, which renamed one net and left the layout as it
was, then the views, both sign-offs and the checks.

Release 1.0 has not been made: no run of `make signoff` from an empty `build/` has gone through at one commit
since 70748f6, and two pending rows stand. On the build of 70748f6, `signoff run --release` ended SIGNOFF PASS at
both levels (`runs/release_run.rst`, Release bars). No release commit or tag exists.
