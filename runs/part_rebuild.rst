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

Second ECO and sign-off
=======================

The ECO again, with ``eco(upsize_clock_leaves) 0`` (flow commit 3205a6b): before its changes, setup +24.5 ps
and hold -12.5 ps on extraction, one clock pin at 62.2 ps at TT. ``eco_clock_split8852`` (BUFx8) took 4 loads
off ``clknet_leaf_43_lane[0].lane_clk_regs``; 228 delay cells went in; the route from the guides ended with
0 markers. After it, on extraction: setup +16.0 ps, hold +6.3 ps, clock-pin slew 48.1 ps at TT. The final
database: 32,524 instances, 52.9% utilization.

``signoff run signoff/wfbp_part.toml --record``::

    figures: ... die_area_um2=18686 cell_area_um2=5278.1 power_mw=33.773 period_ns=1 setup_slack_ns=0.015958
             hold_slack_ns=0.007285 timed_endpoints=38733 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS wfbp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From its report: IR drop 0.32%, clock skew 68.4 ps, port skew 46.2 ps, clock-pin slew 48.1 ps. Mutant
survivors 11, 23 and 101, as before.

The project's checks on this database (``CHECK_LEVELS=wfbp_part``)::

    CHECK PASS outline partition 96.66 x 193.32 um H/W 2.000 at 52.9% at 6_final
    CHECK PASS slvt_share wfbp_part 6.6% against 32% at 6_final
    CHECK PASS rc_correlation wfbp_part at 6_final: M2 R -0.0% C +0.6%, M3 R +0.0% C +0.4%, M4 R -0.0% C -0.2%,
               M5 R -0.0% C +2.1%, M6 R -0.0% C -3.6% against 5.0%
    CHECK PASS grt_correlation wfbp_part -1.0 ps against 15 ps

``doc/correlation.rst`` holds the partition's record by stage, written by ``scripts/stage_record.py``. The
scan-shift, flat-timing and clock-tree checks need the top as well and were not run on this partition.
