================================
Partition growth after placement
================================

The signed-off partition (flow commit 2c82e22) grew from 32,428 instances at 52.9% utilization after the
clock tree to 39,489 instances at 56.9% after global routing. The routed ECO added one cell, which made
the 39,490 of the final database. This record counts the added cells, finds what the hold cells serve, and
measures how far placement estimates miss extracted hold slack.

The figures come from ``scripts/cell_growth.tcl``, run with two threads on that run's databases
(``4_cts.odb``, ``5_global_route.odb``, ``6_final.odb`` and ``6_final.spef``), its ``rc.tcl`` and its
``constraints/wfbp_part_func.sdc``::

    openroad -no_init -no_splash -threads 2 -exit scripts/cell_growth.tcl

Added cells
===========

Kinds are taken from the names that repair and the flow give (``hold``, ``rebuffer``, ``wire`` and
``load_slew``, ``scan_en_delay``, ``input_``, ``eco_``), with any hierarchy prefix removed. A resized cell
counts the change of its area. Filler and decap cells are left out.

.. list-table::
   :header-rows: 1

   * - Stage
     - Kind
     - Cells
     - Area (um2)
     - Masters
   * - 5_global_route
     - hold cells
     - 7,028
     - 717.26
     - HB4xp67_L 7,027, HB3xp67_SL 1
   * - 5_global_route
     - slew and wire repair buffers
     - 17
     - 1.31
     - BUFx2_L 16, BUFx6f_L 1
   * - 5_global_route
     - setup repair buffers
     - 11
     - 0.96
     - BUFx3_L 11
   * - 5_global_route
     - input port buffers
     - 3
     - 0.22
     - BUFx2_L 2, BUFx2_SL 1
   * - 5_global_route
     - scan enable delay cells
     - 2
     - 0.20
     - HB4xp67_L 2
   * - 5_global_route
     - resized cells
     - 79
     - +0.58
     - 72 threshold swaps to SLVT
   * - 5_eco
     - split clock leaf
     - 1
     - 0.17
     - BUFx8_SL 1

No tie cell was added and no cell was removed. The hold cells are 99.5% of the added cells and account for
the whole rise in utilization. Note that the stage's log understates them::

    [INFO RSZ-0046] Found 7776 endpoints with hold violations.
        final |       0 |     206 |            0 |    +7.5% |  25.001 |   0.000 | u_chain.res_out_data[54]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 206 hold buffers.

The database holds about 7,010 new hold cells from that first repair (its area column's 7.5% agrees),
and 17 more from the second.

Endpoints served by the hold cells
==================================

Each hold cell is followed forward through combinational cells to the first register, macro or port
pin. A scan-in hop ends on the SI pin of a scan flop. A port path ends on an output port or on a register
whose input comes through buffers from an input port. The reset class is the reset register and the
paths from its output through buffers.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold cells
     - Extracted hold at FF, worst (ps)
     - Median (ps)
   * - scan-in hop (SI)
     - 6,581
     - 38.7
     - 51.8
   * - SRAM input
     - 213
     - 24.4
     - 48.5
   * - other D pin
     - 149
     - 14.8
     - 50.7
   * - chain port or port register
     - 85
     - 44.6
     - 56.0
   * - reset
     - 0
     -
     -

The scan-in hops take 94% of the hold cells. On placement estimates at FF, 6,567 of the 7,362 SI pins
sat below the 25 ps margin, all between 10 and 25 ps because clock-tree repair had already brought them to
its 10 ps margin. Each took one HB4xp67, which lifts a hop by about 30 ps, so these endpoints end 39 to
52 ps above zero at sign-off. Endpoints below each margin on the clock-tree database (scan enables left out,
see the end of this record):

.. list-table::
   :header-rows: 1

   * - Margin (ps)
     - Other D pins
     - Ports
     - SI pins
     - SRAM inputs
   * - 10
     - 1
     - 2
     - 0
     - 0
   * - 15
     - 99
     - 59
     - 2,611
     - 122
   * - 20
     - 446
     - 79
     - 6,012
     - 150
   * - 25
     - 967
     - 85
     - 6,567
     - 162

Hold estimate error
===================

Hold slack at FF was taken per endpoint on ``4_cts.odb`` with ``estimate_parasitics -placement``, as global
routing repairs it, and on ``6_final.odb`` with ``6_final.spef``. The extracted session gives 14.8 ps, as sign-off
does (``hold_slack_func_FF_ns`` 0.014805). Only FF is loaded in each session, and the table holds the endpoints that no cell added
or resized after the clock tree reaches (7,050 of 22,959). The error is extracted minus estimated slack,
so a negative value is hold that the estimate promised and extraction took away. The last column is the
worst error among endpoints whose estimate is under 50 ps.

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Endpoints
     - Mean (ps)
     - 1st pct (ps)
     - 5th pct (ps)
     - Median (ps)
     - Worst (ps)
     - Worst under 50 ps (ps)
   * - other D pins
     - 5,338
     - +3.0
     - -8.5
     - -5.4
     - +1.8
     - -22.7
     - -14.2
   * - ports and port registers
     - 759
     - +3.6
     - -8.2
     - -5.7
     - +2.4
     - -25.1
     - -10.2
   * - SI pins
     - 778
     - -0.2
     - -9.7
     - -5.8
     - -0.4
     - -13.8
     - -13.8
   * - SRAM inputs
     - 174
     - +1.1
     - -8.7
     - -3.9
     - +0.9
     - -9.2
     - -4.8
   * - reset register
     - 1
     - -11.5
     -
     -
     -
     - -11.5
     - -11.5
   * - all
     - 7,050
     - +2.7
     - -8.6
     - -5.5
     - +1.4
     - -25.1
     - -14.2

The worst endpoint near the margin was ``lane[0].u_voxel_acc/voxel_value[12]`` (D), 52.5 ps on estimates
and 29.8 ps extracted. Counting every endpoint that no hold cell reaches (14,747, resized and repair
buffers allowed) gives the same spread: 1st percentile -7.0 ps, 5th -4.0 ps, worst under 50 ps -14.2 ps.

What was not covered
====================

- SS was not measured; the table holds FF only.
- Clock-gate enables are not in ``all_registers -data_pins`` and were not compared.
- The scan enables are left out of the error table, since the two delay cells at ``scan_en`` change every
  one of them. In the global-route session of this run the first reading of the constraints leaves
  ``set_false_path -from scan_en`` in force for hold as well: 76 scan enables were under 25 ps on
  estimates (the worst -31.5 ps), and 7,857 endpoints in all, against the 7,776 that repair found.
