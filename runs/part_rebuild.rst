=====================================
Partition on the calibrated RC table
=====================================

The partition was rebuilt from its floorplan on the estimation RC table of the technology set-up, now
calibrated on both routed levels (``flow/tech/rc_table.tcl``, written by ``scripts/calibrate_rc.py`` from
``runs/rc/``), with hold repaired at global route to the flow's 10 ps margin instead of 25 ps, and with the
library ECO stage on its hooks (``flow/wfbp_part/eco.tcl``). Every stage ran with 8 threads.

Cause and fix
=============

``runs/part_growth.rst`` shows that the 25 ps margin put a HB4xp67 on 7,028 endpoints, 94% of them scan-in
hops that extraction places 39 to 52 ps above zero, and that the placement estimate misses extracted hold by
8.6 ps or less at the first percentile. The margin now stays at the flow's 10 ps on placement estimates, and
the routed ECO mends the endpoints that extraction puts under 10 ps.

Stages
======

From the stage reports (``build/wfbp_part/reports/STAGE.txt``); slacks are the flow's own estimates at SS
up to detailed route, and on extraction from the ECO on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Utilization
     - Instances
   * - 4_cts, flow commit 2c82e22
     - +8.0
     - +8.2
     - 52.9%
     - 32,428
   * - 5_global_route, flow commit 2c82e22
     - -8.8
     - +3.4
     - 56.9%
     - 39,489
   * - 3_place, this flow
     - +61.1 (ideal clock)
     - -14.4 (not yet repaired)
     - 50.2%
     - 29,362
   * - 4_cts, this flow
     - +13.4
     - +3.9
     - 52.8%
     - 32,198
   * - 5_global_route, this flow
     - +15.0
     - -21.8 (global-route estimate)
     - 52.8%
     - 32,295
   * - 5_eco, this flow (first route)
     - +22.3
     - +5.3
     - 52.9%
     - 32,523

Global route ended with no overflow and detailed route with 0 markers. The routed ECO read, on
extraction, setup +24.5 ps and hold -12.5 ps before its changes, found 228 hold endpoints under 10 ps
and put in 227 delay cells (191 HB1xp67, 30 HB2xp67, 6 HB3xp67; ``reports/eco_cells.txt``), 13.97 um2.
The partition's growth after placement is 2.7 points (50.2% to 52.9%), inside 52% +-1.

Routing the ECO
===============

The ECO's route failed three ways before it worked, each from the stage's log:

1. Guides on the changed nets alone (the library's default then): ``[ERROR DRT-1231] Pin
   lane\[0\].u_lane/u_odd_queue.entries\[2\]\[108\]$_DFF_P_/SE does not have access point``, a flop that
   the ECO did not touch. The retry found no instance, since the database keeps the escapes of the name;
   fixed. With the name found, its nets' wires went and the next try stopped on a second flop
   (``u_even_queue.entries[5][46]``, also SE); the third ended its twenty passes with 1,418 markers.
   Nets without guides can be neither ripped up nor given pin access.
2. Every guide kept: the same DRT-1231 twice, then 1,272 markers beside the new cells, unchanged from
   the fourth pass to the twentieth.
3. Every signal wire taken out and the partition routed again from its guides (``eco(full_route)``):
   7,194 markers after the first pass, 801 after the second, 0 at the end.

The closing notes of the flow's tools report the same: DRT-1231 on untouched nets in an ECO route, and a
route from the guides with every wire taken out as the way through, within 7 ps of the slack.

First sign-off
==============

``signoff run signoff/wfbp_part.toml --record`` on that database: SIGNOFF FAIL on one item, 27 checks
passed::

    FAIL  clocks       8 of 10 items passed, 408 s
            fail slew/func/TT: 61.336 ps (at most 60), lane[0].u_lane/lane_number[2]$_SDFFE_PP0P_/CLK; 1 of 7362 pins over
    figures: ... setup_slack_ns=0.022303 hold_slack_ns=0.005807 ... die_area_um2=18686 cell_area_um2=5277.9

The pin is the far end of ``clknet_leaf_43_lane[0].lane_clk_regs`` (26 pins over 78 um). The ECO had upsized
its driver from BUFx12f to BUFx16f, which took the pin only from 62.2 to 61.3 ps, and the leaf was routed
again afterwards. ``flow/wfbp_part/eco.tcl`` now sets ``eco(upsize_clock_leaves) 0``, so that a slow leaf's far
pins get a leaf buffer of their own, and the ECO was run again; its result follows below.

Global-route correlation: +15.0 ps at global route against +22.3 ps at sign-off, 7.3 ps apart, inside
15 ps, on the first sign-off.
