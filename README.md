# tudela-wfbp

tudela-wfbp is a weighted filtered backprojector for helical CT, built in ASAP7 for 1.0 GHz at
the slow corner. It takes filtered, rebinned parallel-beam projections of 16-bit samples on a
256-bit valid/ready stream, gathers the one to four conjugate rays that the helix puts over each
voxel, interpolates them bilinearly, weights them by the detector aperture, normalizes, and adds
the result into 32-bit voxel sums, which leave on a 128-bit AXI4-Stream. A top level (`wfbp_top`)
holds eight identical hardened partitions (`wfbp_part`), each with one backprojection lane and
six SRAM macros.

![wfbp_part placement](runs/wfbp_part_place.png)

**Status: not signed off.** The partition is placed; routing, the top level's layout and the full
sign-off are open (see *Open items*).

## Targets and results

Each figure names the run that produced it; the runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact against the reference model | 12 of 12 bench runs pass, every sum checked | bench, `runs/bench.rst` |
| Throughput | 16 rays per cycle at two lanes per partition; 95% sustained | 7.816 at one lane (97.7% of 8); 15.641 at two lanes, 22.650 at three | bench workload, lane-count test |
| Partition size | about 27,000 cells | 28,071 cells at synthesis | `runs/synth_lanes.rst` |
| clk_core | 1.0 GHz at SS, 0.63 V, 100 C | placed WNS see `runs/index.rst` | partition placement |
| Insertion delay, skew | at most 600 ps, 100 ps | not yet measured | open |
| SLVT share | at most 32% of instances | see `runs/index.rst` | partition placement |
| Partition outline | 1:2 at 52% utilization | see `runs/index.rst` | partition floorplan |
| Top channels | at most 12 um | not yet built | open |
| Layers | partition M1 to M6, top M1 to M7, M8/M9 power | set in the flow; not yet routed | open |
| IR drop | 3% in total (1.0% partition, 2.0% top) | not yet measured | open |
| RC correlation | within 5% per layer | not yet measured | open |
| Global-route WNS | within 15 ps of sign-off | not yet measured | open |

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

Items that are not met stand in `signoff/pending` with their figures.
