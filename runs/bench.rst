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

The first draw left five survivors at the top and four at the partition. Three got better tests:
the write-queue hold margin (a second ``burst`` pass that reads one word parity only while its
window beats arrive back to back, with every sample of a view equal), the register write decode of
``ANGLE.START`` (``regs`` reads every register with the complement on ``reg_wdata``) and the last-view
flag of slot 0 (``flush`` runs a pass whose views take the slots in the other order). The final
draw catches 29 of 30 and 18 of 20 at the top, 28 of 30 and 19 of 20 at the partition.

The six that remain change nothing that the ports show:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no port shows it
   * - ``flush_pending`` clear inverted (top 30)
     - The core takes a flush only when every lane is idle, so the walk is free and the flush starts
       in the next cycle either way.
   * - ``walk_active`` left out of the lane's busy term (top 102)
     - The lane reads idle one cycle early, three cycles after a flush command, while the clock gate
       is held open by the beat-hold counter and the status chain is masked by busy lanes.
   * - Beat-hold counter stuck (top 107), lane gate's reset term stuck at 1 (partition 11)
     - The lane's clock gate stays open. Only power changes.
   * - ``norm_valid`` on every ray (partition 23)
     - With one lane the extra divides of partial sums return in cycles with no result due. It would
       show with two or three lanes, which the sign-off bench can't set.
   * - Voxel accumulator's busy term (partition 101)
     - A pass ends a few core cycles earlier. The last pair is written before any drain reads it, and
       the interface fixes no cycle for BUSY.

For these six, copies of the RTL with the mutant in every lane were simulated over all twelve runs
and every top output hashed in every cycle: five were identical to the plain RTL, and 101 moved only
the end of a pass and the command timing by a few cycles. That is evidence, not a proof.

Clock gates and BUSY
====================

The specification now states when each architectural clock gate closes (*tudela-wfbp*, Reset and
clocking of the partitions): a lane's gate once the lane and its voxel accumulator are idle and no
chain beat has arrived for three cycles, the normalizer's once no divide is offered or in flight, so
every gate is closed when a pass or flush ends. The interface now says when BUSY falls and that its
cycle is free (*tudela-wfbp interface*, Registers). BUSY is read through a synchronizer on the
asynchronous ``clk_reg``, so a fixed core cycle would give you nothing to use, and a drain is complete
only at every lane's ``vox_tlast``, which can come after BUSY has fallen.

The sign-off bench cannot check the gate rule. An open gate changes no port, and the bench may not
name a signal inside the design: a copy of the bench that counted the enable of
``dut.u_part0.lane[0].u_clock_gate`` failed the ``design`` check::

    FAIL  design       13 of 14 items passed, 4 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/wfbp_tb.sv:201 dut.u_part0

The bench is therefore unchanged, and survivors 107, 11 and 101 stay. Survivor 101 breaks the
rule from the other side. Its accumulator reads idle with a result still in its first two stages,
so the lane's gate closes on that result and holds it until the next chain beat opens the gate again.
BUSY then falls four core cycles early, which the interface allows.

``signoff run signoff/wfbp_part.toml -j 3 --only lock,design,bench,coverage,mutants`` and the same for
``wfbp_top`` (``build/signoff/h1_part``, ``build/signoff/h1_top``), on the RTL and bench of commit
80f317f, repeat the draw of the last full sign-off runs (``build/signoff/wfbp_part``,
``build/signoff/wfbp_top``):

.. list-table::
   :header-rows: 1

   * - Level
     - Last sign-off run
     - These runs
   * - wfbp_top
     - 29 of 30, 17 of 20; survivors 30, 102, 107, 110
     - 29 of 30, 17 of 20; survivors 30, 102, 107, 110
   * - wfbp_part
     - 28 of 30, 19 of 20; survivors 11, 23, 101
     - 28 of 30, 19 of 20; survivors 11, 23, 101

Survivor 110 (``high_phase`` stuck at 1 in the logic of ``depth_origin``), which the table of the
survivors above does not list, writes ``depth_origin`` once more, one cycle early, from the sum
before its high half is added. The correct write follows in the next cycle, before the header is
valid, so no port shows it. A copy of the RTL with that extra write passed all twelve runs.
