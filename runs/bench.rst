================
Bench on the RTL
================

The top-level testbench (``tb/wfbp_tb.sv``) was run by ``signoff run --only
lock,design,bench,coverage,mutants`` at both levels, at commit d94a0cb and after. The partition is
tested where it stands, in all eight copies.

Results
=======

.. list-table::
   :header-rows: 1

   * - Check
     - wfbp_top
     - wfbp_part
   * - bench
     - 12 of 12 runs pass, 58 s with the build
     - 12 of 12 runs pass, 60 s
   * - coverage
     - 99.0% of lines, 97.6% of branches
     - not run separately
   * - mutants
     - pass (30 and 20 drawn), 5 survivors, 446 s
     - pass, 4 survivors, 155 s

The workload prints ``FIGURE rays_per_cycle 7.816``. The reference model's cycle model predicts
7.819 for the same beat order and an eight-entry write queue. Every view with one ray per voxel took
exactly 1,024 cycles, from 0 to 96 degrees, so those views had no write-queue stall.

The same workload at other lane counts (``make test-lanes``) gave:

=====  ==============  ===================
LANES  Rays per cycle  Share of the peak
=====  ==============  ===================
1      7.816           97.7%
2      15.641          97.8%
3      22.650          94.4%
=====  ==============  ===================

First mutant run
================

The first ``mutants`` run failed before drawing any mutant::

    ERROR mutants      0 of 1 items passed, 102 s
        error run: with no mutant on, run test=workload of wfbp_tb does not pass on the RTL as
        Yosys reads it: BENCH FAIL (1 errors), after: ERROR cycle 96529: drain incomplete: 0 of 8 packets

The plain RTL passed. The lane wrote its per-walk view flags through a variable part-select
(``view_flags[4*new_tag +: 4]``). Yosys writes that as a shifted mask with a negative index, which
Verilator evaluates differently, so after Yosys the flush's drain flag was never set and no sum left.
The write became two plain assignments, one for each walk tag, and the run then passed with the
figures above.

Survivors
=========

Top: the write-queue hold margin (``odd_queue_count == QUEUE_DEPTH - 1``), the flush-pending clear,
the lane's busy term ``walk_active``, the register write decode of ``ANGLE.START``, and the clock
gate's hold after a beat. Partition: the lane clock gate's reset term, the last-view flag of slot 0,
``norm_valid``'s done term, and the voxel accumulator's busy term. Better tests for them are being
written; the ones that remain are listed in ``signoff/pending``.
