====================
Top: clock and route
====================

Clock tree on the placed abstract
=================================

The top's tree (``flow/wfbp_top/clock.tcl``) runs from the south-edge pin up the central channel to
the crossing, branches to one buffer per partition column and on to the eight partition clock pins,
and feeds three register groups (west strip 1,923 flops, east strip 683, five reset flops in the
channels), each below a tap of its own; ``clk_reg`` has its own tree (474 flops). Delay buffers at the
branch heads bring each group's mean arrival to the partition pins' plus the partition's own insertion
from its slow timing view. On the placed abstract (ideal partition clock):

    clock: partition pins at 367.4 ps, west registers at 368.4 ps, east registers at 373.0 ps, channel registers at 363.8 ps

Global route in the 10.8 um west strip
======================================

The first global route of the top, on the placed abstract, did not converge::

    M2 overflow 42154, M3 74642, M4 8307, M5 52597, M6 1635, M7 13601, total 192936

The overflow lay in the west strip, 10.26 um of rows holding the 11,687 cells of the distributor, the
geometry sequencer and the register block, mostly on the vertical layers: nearly every net there runs
north-south. Layer reserves of 0.10 left 159,359; moving the geometry sequencer and the register block
into the north and south borders halved it but put the two 700 um apart (placement WNS -261 ps), and
was taken back.

The west strip was widened to 32.4 um (``setup(west_strip_um)`` in ``flow/wfbp_top/setup.tcl``),
which made the die 462.24 x 419.04 um in the first run. This misses the specification's 12 um limit on the space
between a partition and the die edge, and stands in ``signoff/pending``.

Run with the routed partition's views
=====================================

From synthesis, with ``build/wfbp_part/views`` (the routed partition):

- Clock tree: partition pins at 219.5 ps, the west strip's registers at 435.3 ps, the east strip's at
  353.5 ps, the channel registers at 423.7 ps, after 9 delay steps.
- After the tree's repair: WNS +7.6 ps, hold +10.0 ps, 17,880 instances.
- Global route: the overflow left the route after 44 extra iterations, at the cost of detours. After
  repair the stage read WNS -1,407 ps (TNS -290 ns) and hold -998 ps on global-route estimates, 21,860
  instances, 7.5% SLVT.
- Detailed route, tried on that database, stopped at once::

      [ERROR DRT-0073] No access point for u_part5/scan_out[0] (wfbp_part).

Causes and fixes
================

- **Detours.** The 313 input buffers that the global-route stage makes on the top's ports were
  placed at the ports, outside every fence, and legalized into the mouth of the central channel; each
  ``proj_`` net then ran 620 to 700 um out of its way (737 mm of wire against 472 mm in a placement
  trial), which gave the -1,407 ps. The fence joining now judges a new cell where it would land in the
  core (``join_fences`` in ``flow/wfbp_top/setup.tcl``); in the rerun 2,577 new cells joined their
  fences against 2,291.
- **Clock rule.** Global route counted each double-spaced clock net about 200 times over in the
  low-capacity cells beside partition pins and in the strips, so rerouting could not clear it; only
  the trunk and branches (``clock_*`` nets) keep the rule now.
- **Pin access.** The partition's pins are on M5 (vertical) and M6 (horizontal), on the partition's
  own tracks. At the top the columns stood 107.46 um apart, which is not a multiple of the 48 nm M5
  pitch, so columns 1 to 3 sat off the M5 tracks and the router found no access point on their pins.
  Columns now start on multiples of 0.432 um (the M5 pitch and the site width), which makes the
  channels 10.908 um and the die 462.564 x 419.058 um. The floorplan also asks for the rows on M6
  tracks, but ``place_macro`` left them at 10.800 and 214.938 um; that part has no effect yet.
- **Register window.** Balancing the top's registers to the partitions' registers (about 480 ps:
  a 220 ps trunk and 224 to 297 ps inside the partition, over the specification's 200 and 240 ps)
  gave -93.8 ps after the tree, all on ``vox_`` outputs, whose data must leave by 470 ps. Each register
  group now has a latest arrival (west 430, east 360, channels 430 ps), and the tree stage ended at
  +7.6 ps, hold +10.0 ps; the chain hops into partitions 0 and 4 lose about 45 ps of hold slack.

A wider west strip (43.2 um, a trial outside the flow) still needed 717 mm of wire, so the strip stays
at three channel widths; the east strip did not overflow.

The rerun with these fixes reached the tree at WNS +9.4 ps, TNS 0, hold +10.0 ps (detailed placement
+31.8 ps) and was stopped in global route, after 12 of its extra iterations against the overflow. An early sign-off run of the earlier global-route
database (``signoff run signoff/wfbp_top.toml --early``) passed lock, placement, constrained,
exceptions and sdc. The top has no detailed route, GDS or full sign-off yet.
