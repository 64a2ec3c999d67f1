===========
Integration
===========

``wfbp_top`` is one backprojector: a hard block of 446.580 x 419.088 um that takes projections on its
west edge, sends voxel sums from its east edge and has its register, reset, scan and clock pins on its
south edge. The reconstruction ASIC carries four of them. This guide gives what you need to place,
connect, clock, power and test the block. The ports and registers are specified in the interface
document (*tudela-wfbp interface*). The block signs off (SIGNOFF PASS); misses of the project's
own checks are listed under Open items.

Figures below come from the build of flow commit aca5bd1 (``runs/top_no_skew.rst``), which signed both
levels off with ``--record`` (``runs/signoff.csv``), unless a row or paragraph names another run. The arrival
table under Clock is that of the release run of flow commit 70748f6 (23.76 um west strip) and was not measured
again; the mean arrivals under it are aca5bd1's. The
SRAMs have a typical view only, which sign-off derates by 10%, so every timing figure of the block
is an estimate to that extent.

Port budgets
============

Every port is driven in sign-off by a ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF, with 30 ps setup
and 10 ps hold uncertainty and 5% OCV. In ``func`` the projection and voxel streams count from the
edge at the block's clock pin, and the other ports from the mean clock arrival at the block's
registers. In ``shift`` every port counts from the mean arrival of its clock.

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 26 22

   * - Ports
     - Dir
     - Clock
     - ``func``: max / min, from
     - ``shift``: max / min
   * - ``proj_valid``, ``proj_data``, ``proj_tag``
     - in
     - ``clk_core``
     - 450 / 450 ps, clock pin
     - 4 / 0 ns
   * - ``proj_ready``
     - out
     - ``clk_core``
     - 450 / 0 ps, clock pin
     - 4 / 0 ns
   * - ``vox_tready``
     - in
     - ``clk_core``
     - 500 / 500 ps, clock pin
     - 4 / 0 ns
   * - ``vox_tvalid``, ``vox_tlast``, ``vox_tdata``, ``vox_tid``, ``vox_tuser``
     - out
     - ``clk_core``
     - 500 / 0 ps, clock pin
     - 4 / 0 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - ``clk_reg``
     - 4 / 0 ns, mean arrival
     - 4 / 0 ns
   * - ``reg_ack``, ``reg_rdata``
     - out
     - ``clk_reg``
     - 4 / 0 ns, mean arrival
     - 4 / 0 ns
   * - ``scan_in[66:0]``, ``scan_out[66:0]``
     - in, out
     - ``clk_core``
     - 400 / 0 ps, mean arrival
     - 4 / 0 ns
   * - ``scan_in[67]``, ``scan_out[67]``
     - in, out
     - ``clk_reg``
     - 4 / 0 ns, mean arrival
     - 4 / 0 ns
   * - ``scan_en``
     - in
     - both
     - held at 0
     - 4 / 0 ns on each clock
   * - ``scan_mode``
     - in
     -
     - held at 0
     - held at 1
   * - ``rst_core_n``, ``rst_reg_n``
     - in
     - none
     - at most 1 ns to the synchronizer, no hold check
     - 4 / 0 ns, each on its own clock

The block's timing rests on two conditions:

- your source must change ``proj_valid``, ``proj_data``, ``proj_tag`` and ``vox_tready`` no earlier
  than 450 ps (projections) and 500 ps (``vox_tready``) after the ``clk_core`` edge at the block's clock
  pin, because those inputs are timed with a minimum delay equal to the maximum
- the ``clk_core`` edge must reach the block's clock pin at the same time as the registers of the
  filter block and the DMA that face it, because the stream budgets count from that pin

The output delays leave your receiver 450 ps (``proj_ready``) and 500 ps (``vox_``) before the next
edge, so the block drives these outputs valid by 550 and 500 ps after the edge. In the sign-off of
flow commit aca5bd1 the ``vox_`` outputs kept +3.4 ps of setup at SS (``vox_tvalid``) and ``proj_ready``
+6.5 ps, and the worst hold was +9.4 ps at FF in ``shift``, on ``vox_tdata[0]``. The SDC of each mode is delivered with the views.

Clock
=====

``clk_core`` (1.0 GHz) and ``clk_reg`` (100 MHz, asynchronous to ``clk_core`` in ``func``) enter at
the south edge on M5 (see Placing four blocks). The block shares its clock root with the filter
block, which drives ``proj_``, and with the output DMA, which takes ``vox_``, and none of the three
adjusts its skew to the others.

Clock arrivals at the port registers
------------------------------------

Inside the block the port registers are clocked at these arrivals after the pin edge (sign-off's
arrival at each register's clock pin, the middle of its early and late latency, taken over the
registers that each group's ports start or end at in the routed netlist of flow commit 70748f6):

.. list-table::
   :header-rows: 1
   :widths: 30 12 20 19 19

   * - Port group
     - Registers
     - SS min to max
     - TT
     - FF
   * - ``proj_valid``, ``proj_data``, ``proj_tag``
     - 276
     - 359.7 to 371.0 ps
     - 289.3 to 300.6 ps
     - 252.9 to 264.9 ps
   * - ``proj_ready``
     - 1
     - 366.9 ps
     - 296.2 ps
     - 259.7 ps
   * - ``vox_`` outputs
     - 136
     - 341.4 to 351.2 ps
     - 272.4 to 280.6 ps
     - 236.3 to 244.1 ps
   * - ``vox_tready``
     - 683
     - 338.0 to 353.1 ps
     - 269.8 to 281.8 ps
     - 234.2 to 244.9 ps
   * - ``reg_`` inputs (``clk_reg``)
     - 451
     - 165.8 to 180.4 ps
     - 130.9 to 145.5 ps
     - 113.0 to 127.9 ps
   * - ``reg_`` outputs (``clk_reg``)
     - 33
     - 170.8 to 172.2 ps
     - 134.5 to 135.7 ps
     - 115.8 to 117.0 ps

At aca5bd1 the mean arrival that the other budgets count from was 369.4, 299.6 and 263.5 ps for
``clk_core`` and 148.1, 118.5 and 103.5 ps for ``clk_reg`` at SS, TT and FF (366.0, 296.2, 260.4 and
163.0, 131.0, 114.9 ps at f600d09), and the port registers stood within 19.0 ps of it at SS in ``func``
(limit 50 ps). Over every flop and SRAM of the flat routed block the insertion was 359.9 to 423.1 ps at SS
with 63.2 ps of skew (``make check-clock-tree``, same database), against the specification's 600 ps and
100 ps. Inside each partition the sinks stand up to 254.8 ps after its clock pin, against a budget of 240 ps,
and span 57.3 ps (budget 50 ps).

Resets
======

``rst_core_n`` and ``rst_reg_n`` are active low, asserted asynchronously and released synchronously
to their own clock through a reset synchronizer each. The interface gives what each does alone and
both together, and asks for no order between them. Each must stay asserted for at least 4
``clk_reg`` cycles (40 ns, which is 40 ``clk_core`` cycles) with both clocks running, which covers the
synchronizers, the core reset pipeline (two stages to the top's units, three to the partitions), the clock gates that open during reset
and the synchronizer through which the other domain sees the reset. A port may be used in the first
cycle of its clock after the release (*tudela-wfbp interface*, Resets). In ``shift``, ``scan_mode``
takes the synchronizers out of the path, and the reset pins drive the synchronous resets directly as
inputs at the shift rate.

Scan
====

The block has 68 chains with 61,989 scan flops in all. Only seven flops are left off: the four of the two
reset synchronizers, the two ``proj_ready`` registers and the ``reg_ack`` register, which take their reset
value asynchronously. Every stage of a chain inverts (the kit's scan flop has only an inverted
output), so a chain of odd length returns its input inverted.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Chains
     - Clock
     - Flops per chain
   * - ``8p`` to ``8p + 7`` (partition p, 0 to 7)
     - ``clk_core``
     - 936, 911, 917, 918, 924, 917, 918, 921, in that order in every partition (flow commit aca5bd1)
   * - 64, 65, 66
     - ``clk_core``
     - 874, 874, 874 (the top's own flops)
   * - 67
     - ``clk_reg``
     - 471 (the register block)

The chain order is in ``build/wfbp_top/reports/scan_chains.txt`` and, for the partition's chains,
``build/wfbp_part/reports/scan_chains_tree.txt``. The scan shift simulation of the routed netlists
(``build/checks/scan_shift_wfbp_top.log``, ``scan_shift_wfbp_part.log``, same database) shifted every
pattern out after exactly its chain's length, with every flop in its listed place.

To shift, hold ``scan_mode`` at 1 and ``scan_en`` at 1, and drive ``clk_core`` and ``clk_reg`` at
100 MHz in phase, from one timing set, because the shift constraints time the paths between the two
clocks as paths of one 10 ns period. ``scan_en`` opens every clock gate. Set ``scan_en`` to 0 for
capture. The longest chain takes 936 shift cycles. In normal operation hold both ``scan_en`` and
``scan_mode`` at 0.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, on its M9 mesh: straps 1.6 um wide at a 25 um
pitch on M8 and M9, with each VSS strap 2 um west of a VDD strap. The specification's 3% static drop
per rail is shared out, 1.0% inside a partition and 2.0% at the top, because the two add. Sign-off
assumed 1.2 mW for each SRAM.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 10 30

   * - Level
     - VDD
     - VSS
     - Limit
     - Run
   * - ``wfbp_part``
     - 0.30%
     - 0.27%
     - 1.0%
     - partition sign-off, flow commit aca5bd1
   * - ``wfbp_top``
     - 1.57% (``u_part1``)
     - 1.42% (``u_part1``)
     - 2.0%
     - top sign-off, flow commit aca5bd1

The top's figures rest on the bumps that ``signoff/wfbp_top.toml`` gives as power sources, so they
hold only where the chip feeds each block at least as well:

- bumps 16 um square on a staggered 25 um grid over the block
- in each row VDD and VSS alternate every 25 um, and the next row, 25 um north, swaps them, so each
  rail has a bump every 50 um along a row and its rows stand 25 um apart
- each bump feeds its rail's M9 strap under it at three points 6 um apart

With the bumps 50 um apart on both axes the top read 2.19% on VDD and 2.15% on VSS against 2%
(sign-off at flow commit 1bfe8f7, *Top: clock and route*). The block drew 280.0 mW at TT on the
testbench's workload in the a6b1d9f sign-off, 272.1 mW of it in the partitions, and 280.7 mW in the
sign-off of flow commit ef64629 (273.2 mW in the partitions), 278.9 mW in the release sign-off of
flow commit 70748f6 (271.4 mW in the partitions), 276.5 mW in the sign-off of flow commit f600d09
(269.4 mW in the partitions), 276.6 mW in the sign-off of flow commit 8ad9720, and 276.2 mW in that of
flow commit aca5bd1 (269.3 mW in the partitions).

Views
=====

``make views`` (``flow/views.mk``) writes each level's hand-off views from its finished database into
``build/views/LEVEL/``. The top's timing models read the partition's views of the same corner.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``LEVEL.lef``
     - Outline, pins and obstructions (abstract of the routed database)
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing models at SS, TT and FF, each written in a session of its own
   * - ``LEVEL.v``
     - Routed netlist
   * - ``LEVEL.spef``
     - Parasitics (the kit has one set of extraction rules)
   * - ``LEVEL_func.sdc``, ``LEVEL_func_static.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode, as sign-off reads them
   * - ``LEVEL.sdc``
     - The constraints from which the timing models were written
   * - ``LEVEL.gds``
     - Layout
   * - ``SHA256SUMS``
     - Checksums of the files above

Placing four blocks
===================

The four blocks are identical, so each gets the same views. Every signal pin is on the die edge
(``build/wfbp_top/6_final.odb`` of flow commit f600d09):

.. list-table::
   :header-rows: 1
   :widths: 40 10 8 42

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``proj_``
     - west
     - M6
     - y = 158.992 to 210.640 um, each ``proj_data`` bit level with ``u_part0``'s chain input of that bit
   * - ``vox_``
     - east
     - M6
     - y = 192.336 to 209.744 um
   * - ``reg_``, ``rst_reg_n``, chains 64 to 67
     - south
     - M5
     - x = 5.052 to 76.380 um, except ``scan_out[66]`` at x = 395.868 um
   * - ``scan_en``
     - south
     - M5
     - x = 65.532 um
   * - ``scan_in``, ``scan_out`` of the partition chains
     - south
     - M5
     - x = 63.996 to 407.868 um
   * - ``rst_core_n``, ``scan_mode``
     - south
     - M5
     - x = 223.356 and 223.260 um
   * - ``clk_reg``, ``clk_core``
     - south
     - M5
     - x = 223.692 and 226.092 um
   * - ``VDD``, ``VSS``
     - top
     - M9
     - the mesh over the whole block

The north edge has no pins. Signals of the block route on M1 to M7 and its power mesh on M8 and M9,
so the block leaves no layer free over its area: your signals pass between the blocks, not over
them. The specification sets no halo between blocks. Leave room at the west, east and south edges for
the wires that leave the pins on their own tracks, and place the blocks so that each stream's source
and sink and each block's clock pin are reached within the budgets above.

Open items
==========

The build of flow commit aca5bd1 ends SIGNOFF PASS at both levels, the top's die area 187,156 um2 against
190,400 um2, and two project checks fail, which stand in ``signoff/pending``:

- the top's west strip is 16.416 um wide against the 12 um limit; the block is 446.580 um wide, where a
  12 um strip would make it about 442 um
- the estimated capacitance lies 7.9% from extraction on the partition's M6 against 5% (a flow figure; the
  block's timing is signed off on extraction)

Weaknesses that bear on integration:

- the top's timing views of flow commit 70748f6 gave ``clk_core`` clock-tree-path arcs whose maximum lay
  below the minimum (rise at SS 155.9 ps against 325.1 ps); those of f600d09 give 148.0 and 155.5 ps, and
  why they changed was not looked into, so a tool that reads those arcs for the block's insertion should be
  checked against the arrivals above
- the ``vox_`` outputs hold in ``shift`` at FF by +9.4 ps (``vox_tdata[0]``) and keep +3.4 ps of setup at SS
  (``vox_tvalid``), ``proj_ready`` +6.5 ps; the block's ECO reads those ports against a reference register
  chosen before its own changes and leaves them to sign-off
- each partition's sinks stand up to 254.8 ps after its clock pin, 14.8 ps over the clock plan's 240 ps, and
  span 57.3 ps against its 50 ps; flat timing, the 600 ps insertion limit and the 100 ps skew limit pass
