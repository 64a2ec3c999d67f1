# tudela-wfbp

tudela-wfbp is a weighted filtered backprojector for helical CT, built in ASAP7 for 1.0 GHz at
the slow corner. It takes filtered, rebinned parallel-beam projections of 16-bit samples on a
256-bit valid/ready stream, gathers the one to four conjugate rays that the helix puts over each
voxel, interpolates them bilinearly, weights them by the detector aperture, normalizes, and adds
the result into 32-bit voxel sums, which leave on a 128-bit AXI4-Stream. A top level (`wfbp_top`)
holds eight identical hardened partitions (`wfbp_part`), each with one backprojection lane and
six SRAM macros.

![Placed partition: window banks west, voxel banks east, lane logic between](runs/wfbp_part_3_place.png)

The placed partition (`runs/wfbp_part_3_place.png`, from `make pictures`): the lane's four window
banks on the west edge, its two voxel banks on the east edge, the lane (orange), the voxel
accumulator (green) and the normalizer (red). The top (`runs/wfbp_top_3_place.png`) holds eight
partitions with its own logic in the west and east strips.

**Status: not signed off.** Both levels are placed within timing, and the partition is through
global routing. Detailed routing, the top's clock tree and routing, GDS and the full sign-off of
both levels are open (see *Open items*).

## Targets and results

Figures come from the runs recorded in `runs/`, made on the commit named in the last column (`runs/index.rst` has the table); slacks are at SS
with 5% OCV, 10% on the SRAMs and 30 ps setup uncertainty.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Function | bit-exact against the reference model | 12 of 12 bench runs pass, every sum checked; coverage 99.0% of lines, 97.6% of branches; mutants 29 of 30 and 18 of 20 | bench, `runs/bench.rst` | 91e80d6 |
| Throughput | 16 rays per cycle at two lanes per partition, at least 15.2 sustained | 7.816 at one lane per partition (97.7% of 8); 15.641 at two lanes, 22.650 at three | bench workload, `make test-lanes` | d94a0cb |
| Partition size | about 27,000 cells | 28,071 cells, 7,362 flops at synthesis (one lane) | `runs/synth_lanes.rst` | d94a0cb |
| Top size | about 12,000 cells of its own | 16,260 cells at synthesis, 14,472 after buffer removal | top synthesis | 4d3cfc6 |
| clk_core, partition | 1.0 GHz at SS, 0.63 V, 100 C | WNS +60.3 ps placed, +24.3 ps after the tree, +14.6 ps at global route; hold +4.3 ps (tree and route with the earlier clock rule, see `runs/part_route.rst`) | partition flow | 7d6d332 |
| clk_core, top | 1.0 GHz at SS | WNS +12.0 ps placed, TNS 0 | `runs/top_place.rst` | 7d3b8ef |
| Insertion delay, skew | at most 600 ps, 100 ps | not yet measured on a full clock tree | open | - |
| SLVT share | at most 32% of instances | 6.6% (partition at global route), 1.6% (top placed) | flow reports | 7d6d332, 7d3b8ef |
| Partition outline | 1:2 at 52% utilization | 96.66 x 193.32 um; 52.9% at global route | partition flow | 7d6d332 |
| Top channels | at most 12 um | 10.8 um everywhere; die 440.64 x 419.04 um | `make check-outline` on the placed top | 7d3b8ef |
| Layers | partition M1 to M6, top M1 to M7, M8 and M9 for power | set in the flow and held by the floorplan check; not yet routed | floorplan check | 91e80d6 |
| IR drop | 3% in total (1.0% partition, 2.0% top) | not yet measured | open | - |
| RC correlation | within 5% per layer | not yet measured | open | - |
| Global-route WNS | within 15 ps of sign-off | not yet measured | open | - |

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
| `make signoff` | Both levels to GDS and the full sign-off |

Results go to `build/`, which is not part of the repository.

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

Items that are not met stand in `signoff/pending` with their figures. At this commit:

- The locked throughput goal (`bench_rays_per_cycle` at least 15.2) is written for two lanes per
  partition; the lane count was set to one from the first synthesis, so it stands in the pending list
  with 7.816.
- Detailed routing, GDS and views of the partition, and the top's clock tree, routing and GDS have not
  finished, so the full `signoff run` has not been made at either level, nor the project's scan-shift,
  flat-timing, clock-tree, correlation and IR scripts on final databases.
- Gate-level simulation (sign-off `gatesim`) has not been run.
