=================================
Partition clock tree: trial trees
=================================

The partition's tree of flow commit 3205a6b puts its latest sink 316 ps after the clock pin in the
flat top, against the 240 ps that the architecture budgets inside a partition, and its sinks span
80 ps against 50 ps. That insertion is what moves the flat mean clock arrival of the top behind
sign-off's (*Top: vox_ output hold and the flat skew*, section Flow commit 1a8ed51). The trial
trees below were judged at the tree stage and at global route only. None of them is in the flow.

How the runs were made
======================

Each run started from a copy of the partition's ``3_place.odb`` of flow commit 3205a6b and ran the
tree stage, its repair and the global-route stage with a changed copy of
``flow/wfbp_part/clock.tcl`` (4 threads). The arrivals are the late SS arrivals of the rising
``clk_core`` edge at every sink, counted from the ``clk_core`` port with its driving cell, on the
stage's own estimates (placement parasitics at the tree stage, global-route parasitics after it).
There are 7,362 flops and 6 SRAM clock pins. The baseline runs reproduced the flow's own stage
reports of 3205a6b exactly.

Causes
======

The deepest branch runs from the pin through two root buffers to the lane's clock gate, through
three levels of the lane's tree to a gate that synthesis inserted on an enable register, and then
through that gate's own tree. The tree builder pads every shallower branch to that depth with delay
buffers. Paths traced on the tree and global-route databases showed six causes:

- Synthesized gates drive wide registers laid out as columns. One queue-entry gate clocks 136 flops
  over 22 x 120 um, and its tree took three levels, one stage 82 ps at global route (38 fF of wire).
- The tree builder placed the root buffer 70 um from the pin, so the port's driving cell charged
  18 fF (37 ps).
- The lane's gate hung one level below the root, although both stand on one trunk.
- The lane's ungated registers, already the latest branch, sat behind three delay buffers (50 ps).
- Up to 16 leaf buffers hung on one tree buffer (56 fF, 50 ps slew).
- ``BUFx8`` leaves with 24 flops took 48 to 55 ps.

Best trial
==========

The best trial clones each synthesized gate once per group of nearby registers (at least 16) and
places the copy at the group's centre (109 gates added, 168 in all), moves the root buffers to the pin
and hangs the lane's gate on the root buffer, builds leaves of ``BUFx12f`` and tree buffers of
``BUFx16f``, splits tree buffers that drive eight or more buffers, removes delay buffers while the
timer shows that nothing below them becomes the earliest sink (16 of 35 removed), and hangs two SRAMs
that led by more than 10 ps one level lower. The same change run twice gave identical figures.

.. list-table::
   :header-rows: 1

   * - Tree
     - Stage
     - Sinks min / median / max (ps)
     - Spread (ps)
     - SRAM lead (ps)
     - WNS (ps)
     - Hold WNS (ps)
     - Hold cells
     - Utilization
   * - Flow commit 3205a6b
     - tree
     - 296.8 / 319.2 / 344.5
     - 47.7
     - 2.6
     - +13.4
     - +3.9
     - 960
     - 52.8%
   * - Flow commit 3205a6b
     - global route
     - 301.9 / 327.5 / 385.3
     - 83.4
     - 3.1
     - +15.0
     - -21.8
     - 1,043
     - 52.8%
   * - Best trial
     - tree
     - 220.1 / 255.9 / 269.4
     - 49.4
     - 15.4
     - +30.7
     - +9.2
     - 1,111
     - 53.0%
   * - Best trial
     - global route
     - 224.7 / 263.0 / 277.2
     - 52.5
     - 16.3
     - +15.3
     - +3.9
     - 1,117
     - 53.1%

The figures count from the port, so they include about 9 ps of the port's driving cell that the
flat top replaces with its own trunk. The latest sink is 108 ps earlier at global route, but still
about 30 ps over the budget, and the spread is 2.5 ps over 50 ps there. Global-route wire grew 2%
without overflow, and the tree stage took 3.2 minutes instead of 0.5.

Ten other trials did worse: smaller or larger register groups, splitting leaves that drive gates,
cutting the buffer after each inner gate, clustering gates within 30 um, and allowing the SRAMs less
lead. The remaining depth is structural. The latest path at global route passes a leaf that drives 16
gates at 62 ps of slew.

In the flow: flow commit 5cc58c4
================================

Flow commit 5cc58c4 puts the best trial into ``flow/wfbp_part/clock.tcl`` and ``setup.tcl``, in the
same rebuild as the recalibrated estimation RC table (the shared placement-stage wire RC moved by
2%, so the placement differs from the trials'). On that placement the tree stage added 108 gates,
took out 5 delay buffers and hung no SRAM lower. Figures as above (``clk_core`` port to every sink,
late SS rising edge, the stage's own estimates), measured on the stage databases of the partition's
flow run at 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Sinks min / median / max (ps)
     - Spread (ps)
     - SRAM lead (ps)
     - WNS (ps)
     - Hold WNS (ps)
     - Hold cells
     - Utilization
   * - tree
     - 233.3 / 260.5 / 278.4
     - 45.1
     - 11.7
     - +9.7
     - +4.8
     - 955
     - 53.0%
   * - global route
     - 239.0 / 267.7 / 286.6
     - 47.6
     - 12.6
     - +15.0
     - +2.5
     - 996
     - 53.1%

The spread now meets 50 ps at global route, with the SRAMs' lead under its 20 ps. The latest sink
stands 99 ps earlier than on the tree of 3205a6b at global route.

Routed and signed off: flow commit ef64629
==========================================

The release run (``make signoff`` from an empty ``build/`` at flow commit ef64629, whose partition
stages are those of 5cc58c4) routed this tree. Flat from the partition's ``clk_core`` port at SS on
the extracted final database (``make check-clock-tree CHECK_LEVELS=wfbp_part``): 7,368 sinks at
221.7 to 267.5 ps, a spread of 45.8 ps against the 50 ps budget, the six SRAM clock pins the earliest
at 221.7 to 222.0 ps. The latest sink stands 27.5 ps over the 240 ps budget. The partition's sign-off
read setup +24.5 ps at SS, hold +8.7 ps at FF, clock skew 33.3 ps, port skew 18.3 ps at SS and a
clock-pin slew of 46.6 ps at TT (SIGNOFF PASS, ``runs/signoff.csv``).

The tree is larger than the one it replaced, and routed utilization is 53.13% against 52 +-1%
(``make check-outline``). Clock cells of the final database, by master, counted as the cells that
drive a clock net:

.. list-table::
   :header-rows: 1

   * - Master
     - Cells
     - Area (um2)
   * - ``BUFx16f_ASAP7_75t_SL``
     - 830
     - 266.2
   * - ``BUFx12f_ASAP7_75t_SL``
     - 112
     - 29.4
   * - ``ICGx2_ASAP7_75t_SL``, ``ICGx4_ASAP7_75t_SL``
     - 167
     - 46.5

Of the 830 ``BUFx16f``, 108 are the roots of the split gates' nets and 348 the buffers below them
(names ``clkbuf_N_clock_gate_split_N_clock`` and ``clkbuf_N_N__f_clock_gate_split_N_clock``): the tree
builder takes the root buffer (``-root_buf``, the set-up's ``BUFx16f``) for the upper levels of every
clock net, even one of 32 flops, not only for the root of ``clk_core``. Area from the
placed database (50.2%) to the tree (53.0%) grew by 521 um2, of which 519 hold cells take about
53 um2.

Trial: a smaller root buffer
============================

On a clone of flow commit ef64629, ``flow/wfbp_part/setup.tcl`` and ``clock.tcl`` were changed so that
the tree builder's root buffer is the set-up's tree buffer, ``BUFx12f``, instead of the technology
set-up's clock root, ``BUFx16f`` (``-root_buf $setup(cts_tree_buffer)``, with ``cts_tree_buffer`` set to
``BUFx12f_ASAP7_75t_SL``); a first trial that changed only the tree buffer left 804 ``BUFx16f`` in place
and utilization at 53.1%. The partition was built again from synthesis to global route at 6 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Flow commit ef64629
     - Trial
   * - tree: setup WNS / hold WNS
     - +9.7 / +4.8 ps
     - +9.5 / +6.3 ps
   * - tree: latest and earliest sink, placement estimates
     - 278.1 / 243.9 ps
     - 269.1 / 234.1 ps
   * - global route: setup WNS / hold WNS
     - +15.0 / +2.5 ps
     - +15.1 / -6.2 ps
   * - global route: overflow
     - 0
     - 0
   * - global route: utilization
     - 53.1%
     - 52.7%
   * - clock buffers at global route
     - 830 ``BUFx16f``, 112 ``BUFx12f`` (295.6 um2)
     - 13 ``BUFx16f``, 938 ``BUFx12f`` (250.3 um2)
   * - hold cells at global route
     - 1,463 (149.3 um2)
     - 1,198 (122.3 um2)

The trial went on through detailed route, the routed ECO and the final database (6 threads), and
the partition alone was signed off from that clone (``signoff run signoff/wfbp_part.toml -j 6 --out
build/signoff/trial``; the clone had no locked limits to compare, so the lock check did not apply):

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow commit ef64629
     - Trial
   * - routed ECO: setup WNS / hold WNS (stage report)
     - +24.5 / +7.5 ps
     - +21.6 / +7.6 ps
   * - sign-off: setup at SS / hold at FF
     - +24.5 / +8.7 ps
     - +21.6 / +7.6 ps
   * - sign-off: clock skew, port skew, clock-pin slew at TT
     - 33.3, 19.1, 46.6 ps
     - 33.2, 17.7, 39.6 ps
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - routed utilization (``make check-outline``)
     - 53.13% (FAIL)
     - 52.76% (PASS)
   * - flat from the partition's ``clk_core`` port (``make check-clock-tree``)
     - 221.7 to 267.5 ps, spread 45.8 ps
     - 210.8 to 259.4 ps, spread 48.5 ps
   * - instances
     - 32,470
     - 32,294
   * - power on the workload at TT
     - 34.2 mW
     - 33.9 mW

The smaller root buffers make the tree faster by 8 ps and take 0.4% of utilization off, with 265 fewer
hold cells at global route, and the partition still signs off.

In the flow: flow commit 70748f6
================================

Flow commit 70748f6 puts the trial into the flow (the same two lines), and the release run (``make
signoff`` from an empty ``build/`` at that commit, 8 threads) built both levels on it. The partition's stages
gave the trial's figures to the tenth at 8 threads as at 6: global route +15.1 ps, hold -6.2 ps before the
routed ECO, 52.7%; routed ECO +21.6 ps, hold +7.6 ps; 32,292 instances in the final database. Sign-off
(``signoff run signoff/wfbp_part.toml -j 8 --record``): SIGNOFF PASS, setup +21.6 ps at SS, hold +7.6 ps at FF,
clock skew 33.2 ps, port skew 17.7 ps at FF, clock-pin slew 39.6 ps at TT. ``make check-outline``: 52.76%,
PASS. Clock cells of the final database, counted as above:

.. list-table::
   :header-rows: 1

   * - Master
     - Flow commit ef64629
     - Flow commit 70748f6
   * - ``BUFx16f_ASAP7_75t_SL``
     - 830 (266.2 um2)
     - 13 (4.2 um2)
   * - ``BUFx12f_ASAP7_75t_SL``
     - 112 (29.4 um2)
     - 938 (246.2 um2)
   * - ``BUFx8_ASAP7_75t_SL``
     - 0
     - 1 (0.2 um2)
   * - ``ICGx2_ASAP7_75t_SL``, ``ICGx4_ASAP7_75t_SL``
     - 167 (46.5 um2)
     - 167 (46.4 um2)

Inside the top (``make check-clock-tree`` on the flat routed top of that run), each partition's sinks
stand up to 249.0 ps after its pin, against the 240 ps budget of the specification's clock plan (256.8 ps on
flow commit ef64629), with a spread of 48.5 ps (budget 50) and the SRAMs' lead 15.8 ps (budget 20). The
latest sink is 9.0 ps over that budget; the specification's limits on the whole tree (600 ps and 100 ps) hold.

What was not done in the earlier trials
=======================================

- No trial was routed in detail, given an ECO or signed off, so SRAM input hold, clock-pin slew at TT
  and the extracted arrivals are not known.
- Not tried: a lane tree built by hand, merging the lane's gate into the synthesized gates (a netlist
  change), gates larger than ``ICGx4``, and a clock-net RC estimate for the double-spacing rule.
- The partition and the top were not rebuilt with those earlier trial trees, so the flat checks of the top
  were not run on them (the smaller root buffer of the last trial is in the flow since 70748f6 and was).
