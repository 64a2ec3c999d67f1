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
by unit. The top (`runs/wfbp_top_5_global_route.png`, at global route) holds eight partitions with its own logic in the west
and east strips.

**Status: not signed off.** The partition is signed off: its full `signoff run` ends SIGNOFF PASS
(27 checks; setup +7.6 ps at SS, hold +9.8 ps at FF) after the routed ECO stage mended its last hold
misses and one clock pin's slew. The top (eight partitions; die 462.564 x 419.088 um with a 32.4 um
west strip) reaches global route with no overflow on the partition's track grid, but its detailed
route stops in pin access on one partition pin, `scan_out[2]`, in all eight copies (DRT-0073,
`runs/top_route.rst`), so the top has no GDS and no full sign-off.

## Targets and results

Figures come from the runs recorded in `runs/` (`runs/index.rst` has the table), made with the flow of
the commit named in the last column; slacks are sign-off's unless the run says otherwise, at SS for
setup and FF for hold, with 5% OCV, 10% on the SRAMs, and 30 ps setup and 10 ps hold uncertainty.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Function | bit-exact against the reference model | 12 of 12 bench runs pass, every sum checked; gate-level runs pass from three random starts and all ones; coverage 98.9% of lines, 97.6% of branches; mutants 28 of 30 and 19 of 20 | partition sign-off, `runs/part_closure.rst` | 9f94a8c |
| Throughput | 16 rays per cycle at two lanes per partition, at least 15.2 sustained | 7.816 at one lane per partition (97.7% of 8); 15.641 at two lanes, 22.650 at three | bench workload, `make test-lanes` | d94a0cb |
| Partition size | about 27,000 cells | 27,947 cells at synthesis (one lane); 39,505 instances after routing and the ECO | partition sign-off | 9f94a8c |
| Top size | about 12,000 cells of its own | 16,406 cells at synthesis (partitions as black boxes); 17,265 instances placed, 20,686 at global route | top flow, `runs/top_route.rst` | 60e1f63 |
| clk_core, partition | 1.0 GHz at SS, 0.63 V, 100 C | setup +7.6 ps at SS, hold +9.8 ps at FF, both modes; SIGNOFF PASS | partition sign-off | 9f94a8c |
| clk_core, top | 1.0 GHz at SS | WNS +35.0 ps placed, +7.0 ps after the tree (hold +9.8 ps), -99.4 ps at global route on estimates, all on scan hops that the flow times at the functional period; not routed, no sign-off timing | top flow, `runs/top_route.rst` | 60e1f63 |
| Insertion delay, skew | at most 600 ps, 100 ps | partition alone up to 336.1 ps, skew 63.5 ps (routed); top flat at its tree stage on placement estimates 346.9 to 508.1 ps, skew 161.2 ps (pending) | `make check-clock-tree` | 9f94a8c, 60e1f63 |
| SLVT share | at most 32% of instances | 5.3% (partition, routed); 6.4% (top at global route) | `make check-slvt-share`, top flow | 9f94a8c, 60e1f63 |
| Partition outline | 1:2 at 52% utilization | 96.66 x 193.32 um; 50.2% placed, 56.9% routed (pending) | `make check-outline` | 9f94a8c |
| Top channels | at most 12 um | channels 10.908 um (columns on the 0.432 um grid, rows on the M6 tracks); the west strip 32.4 um (pending); die 462.564 x 419.088 um | top floorplan, `runs/top_route.rst` | 60e1f63 |
| Layers | partition M1 to M6, top M1 to M7, M8 and M9 for power | partition routed on M2 to M6, no net above M6 (sign-off routing) | partition sign-off | 9f94a8c |
| IR drop | 3% in total (1.0% partition, 2.0% top) | partition 0.31% on VDD, 0.29% on VSS; top not measured (not routed) | sign-off ir | 9f94a8c |
| RC correlation | within 5% per layer | partition: R +55.6% on M2, +16.1% on M3, +12.6% on M4, C +8.5% on M2; M5 and M6 within 3% (pending) | `make check-rc-correlation` | 9f94a8c |
| Global-route WNS | within 15 ps of sign-off | partition: -8.6 ps against +7.6 ps, 16.2 ps apart (pending) | `make check-grt-correlation` | 9f94a8c |
| DRC, LVS | clean | partition: 0 deck markers on the windows that sign-off ran, 0 shorts, 0 opens, 0 router markers after the ECO; top not routed | partition sign-off | 9f94a8c |

RTL freeze: the RTL is frozen at commit a7f010d (*tudela-wfbp specification*, RTL freeze). After it,
an RTL change needs a reason from a report, a review or a failing test.

## Using the repository

The project needs these tools, all on the machine where it is built: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and Tcl, and the installed ASAP7
platform of OpenROAD-flow-scripts at `/opt/orfs/flow/platforms/asap7`. Sign-off is the machine's
`signoff` command; only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make test` | What CI runs: model checks, the four-state reset check, the bench and mutants at both levels, the partition through global placement with its floorplan check, and early sign-off of both levels |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make test-lanes` | Runs the workload at 1, 2 and 3 lanes per partition |
| `make wfbp_part-place`, `make wfbp_part-final` | The partition to placement or to GDS |
| `make signoff` | Both levels to GDS, the full sign-off of each, and the project's checks |
| `make checks`, `make checks-summary` | The project's own checks on the final databases (scan shift, flat timing, clock tree, SLVT share, outline, RC and global-route correlation), and their table in `build/checks/summary.txt` |
| `make checks-faults` | Each of those checks on a deliberately bad input, which it must fail |
| `make pictures PICTURE_STAGE=6_final` | The layout picture of each level into `runs/` |

Results go to `build/`, which is not part of the repository. The partition's stages run from
synthesis through `5_eco` (a reroute of the nets that the router left with markers) to `6_final` and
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

- The locked throughput goal (`bench_rays_per_cycle` at least 15.2) is written for two lanes per
  partition; the lane count was set to one from the first synthesis, so it stands in the pending list
  with 7.816.
- Partition utilization is 56.9% after routing against 52%, from the hold cells of the 25 ps margin.
- The estimated wire resistance on M2 to M4 lies 13 to 56% above extraction, and the partition's
  global-route WNS lies 16.0 ps from sign-off's against 15 ps.
- The top: its 10.8 um west strip could not route the distributor, geometry sequencer and register
  block, so it was widened to 32.4 um against the specification's 12 um. With the partition's pins on
  the top's M5 and M6 tracks and port buffers inside their fences it reaches global route with no
  overflow (WNS -99.4 ps on estimates, all on scan hops that the flow times at the functional
  period), but detailed routing finds no access point on `scan_out[2]` of any partition, though its
  seven neighbours of the same shape route; removing the partition's obstructions, its neighbouring
  pins or every cell of the top did not change that. The top's routing, GDS, full sign-off, flat
  timing and routed clock-tree check are open; its scan shift passes on the tree stage.
- Flat skew at the top's tree stage, on placement estimates, is 161.2 ps against 100 ps.
- The clock trunk (220 ps) and the partition's internal insertion (224 to 297 ps) exceed the
  specification's 200 and 240 ps; the top's register groups are held to latest arrivals of 360 to
  430 ps so that the `vox_` outputs meet their budget.
