==============================
First synthesis and lane count
==============================

The partition was synthesized with the flow's synthesis script (``flow/lib/synth.tcl``, LVT, ABC
mapped for 850 ps) at two lanes, its planned count, and at one lane. The requirements plan about
27,000 cells for a partition, and the lane count is set to the value that comes nearest.

.. list-table::
   :header-rows: 1

   * - LANES
     - Write queue depth
     - Cells
     - Flip-flops
     - Cell area (um2)
     - Lane alone (cells)
   * - 2
     - 4
     - 46,424
     - 11,230
     - 6,662
     - 16,188 each
   * - 1
     - 8
     - 28,071
     - 7,362
     - 4,128
     - 18,438

Lines from the two ``synth_stat.txt`` reports::

    46424 6.66E+03 wfbp_part                      (LANES = 2)
    16188 2.28E+03 wfbp_lane$wfbp_part.lane[0].u_lane
    28071  4128.21 wfbp_part                      (LANES = 1)
    18438  2.7E+03 wfbp_lane$wfbp_part.lane[0].u_lane

One lane comes nearest the plan, so ``LANES`` = 1. The block then has eight lanes, 48 SRAM macros
and a peak of 8 rays per cycle. The lane grew by 2,250 cells between the two runs because the
reference model's cycle model raised the write queues from four to eight entries (specification,
Window loads), and a second lane at that depth would put the partition near 48,000 cells.

The locked throughput goal (``bench_rays_per_cycle`` at least 15.2) is written for two lanes per
partition, so at one lane it cannot be met. It stands in ``signoff/pending`` with the measured
figure, which is 97.7% of the one-lane peak (run *Bench on the RTL*).
