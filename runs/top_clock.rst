===========================================
Top: ``vox_`` output hold and the flat skew
===========================================

The top's routed database (``build/wfbp_top/6_final.odb``, flow commit a6b1d9f, with the partition of
flow commit 2c82e22) passes ``vox_`` output hold in ``shift`` at FF in sign-off (+8.3 ps) and misses it
in the flat timing check (``make check-flat-timing``, -5.6 ps on ``vox_tdata[42]``, TNS -224.3 ps).
Both analyses time the same launch: the clock reaches ``u_collector/vox_tdata[42]`` at 223.8 ps
(early, FF), and the data reaches the port at 257.8 ps in both reports. They differ only in the
reference register, which is what ``at_mean_arrival`` picks in the shift constraints.

Flow commit 1a8ed51
===================

On the top of flow commit 1a8ed51 (partition of flow commit 3205a6b) the flat timing check still
fails where sign-off passes, now on two kinds of path. Both differ only in the register that
``at_mean_arrival`` picks as the reference.

.. list-table::
   :header-rows: 1

   * - Path
     - Mode, corner
     - Sign-off (ps)
     - Flat (ps)
     - Reference, sign-off / flat (ps)
   * - ``scan_in[60]`` to the first scan flop of ``u_part7``
     - ``func`` SS setup
     - +30.0
     - -34.4
     - 371.1 / 431.3
   * - ``u_collector/vox_tdata[89]`` to ``vox_tdata[89]``
     - ``shift`` FF hold
     - +6.8
     - -3.9
     - 244.5 / 255.3

Sign-off's reference is a distributor register (``crop_odd[47]`` at SS, ``chain_b_data[6]`` at FF),
since the mean covers only the top's own registers. The flat session's reference is a partition
flop, because 58,674 of the 61,285 sinks lie inside the partitions. Flat at SS, the partition pins
stand at 165.8 to 168.4 ps, the latest partition sink 316.1 ps after its pin (484.5 ps from the
port), and the top's registers at 367.8 to 429.8 ps. The partition's insertion is 76 ps over its
240 ps budget, and this is what moves the flat mean 60 ps behind sign-off's at SS and 11 ps at FF.

The scan path runs 310 ps through five wire repeaters from the south edge to ``u_part7`` and 182 ps
through two hold cells inside the partition before the flop, which is clocked early in its partition
(375.4 ps). In flat timing 55 of the 136 ``vox_`` outputs miss shift hold at FF, by up to 3.9 ps, and
these bits keep 19.4 to 26.0 ps of ``func`` setup at SS (sign-off, output setup per port).

The partition's own tree sets its insertion. On the routed partition timed alone (SS, sign-off
constraints), its sinks lie at 253.9 to 322.3 ps, with a median of 274.8 ps. The deepest branch
passes the lane's clock gate and then a synthesized enable gate. The enable gate's registers are
spread over the block, so one stage of its tree takes 70 ps. The tree builder then pads every
shallower branch to that depth, 13 delay buffers of 15 ps each ahead of the ungated registers.

A ``vox_`` register group with a clock of its own (below) cannot remove either miss. The window that
it opens is at most about 6 ps each side, and it leaves the scan paths as they are. Both analyses
agree only once the partition's sinks and the top's registers share one mean arrival. That needs the
partition's insertion within its budget and the top's tree balancing the partition pins against
its own registers. It is not made on this commit, and the flat timing and flat clock-tree rows stay
pending.

What was run on 1a8ed51: ``make checks`` (``build/checks/flat_timing_*.log``,
``clock_tree.log``), a flat session per mode and corner that reported every stream output's hold
and every input's setup slack, the sign-off timing tables
(``build/signoff/wfbp_top/timing/*/*/sta.tsv``), and a minimum-delay path trace with the full clock
of the routed partition at SS. The figures in the sections below are those of flow commit a6b1d9f.


Cause
=====

In ``shift`` every port counts from the mean ``clk_core`` arrival, so an output's hold check
compares its launch with the early arrival at the register nearest that mean. Sign-off reads the
layout with each partition as a macro. It leaves macros out of the mean, so the mean covers only the
top's 2,611 registers. The flat session links both netlists, and its mean covers all 61,285 sinks,
58,674 of them inside the partitions. Those stand about 34 ps later than the top's own registers at
SS and 19 ps later at FF, because the partition adds about 240 to 290 ps of its own insertion at SS after its
pin::

    sign-off   reference u_distributor/sample_data[98]/CLK   early 239.5 ps   mean 256.8 ps (top only)
    flat       reference u_part5/.../u_rays.row_origins[0][31]/CLK   early 253.4 ps   mean 274.9 ps

    vox_tdata[42]   launch 223.8 + 34.0 = 257.8 ps   required 239.5 + 10 = 249.5 (sign-off, +8.3)
                                                     required 253.4 + 10 = 263.4 (flat, -5.6)

The 13.9 ps between the two reference registers is the whole difference. The partition's timing
view is not at fault. Its latest FF clock-tree path (196.4 ps) agrees with the flat latest arrival
inside the partition, about 196 ps after its first clock cell. Sign-off simply has no partition
registers to average. Functional ``vox_`` output setup counts from the pin, and both
analyses read +15.25 ps at SS (``vox_tdata[125]``, clock 379.4 ps late, data 75.3 ps).

Arrivals per group
==================

``clk_core`` rise arrival from the clock port. The values are the flat session's own (SS in
``func``, FF in ``shift``, 5% OCV), and the mean is the midpoint of early and late, as sign-off
takes it.

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - SS late (ps)
     - FF early (ps)
     - Mean SS / FF (ps)
   * - Partition clock pins (first cell inside)
     - 8
     - 165.6 to 168.3
     - 103.7 to 105.9
     -
   * - West strip
     - 1,923
     - 383.0 to 407.9
     - 233.9 to 254.9
     - 370.7 / 262.0
   * - East strip
     - 683
     - 366.2 to 379.8
     - 221.7 to 231.0
     - 348.5 / 242.1
   * - East strip, ``vox_`` output registers
     - 136
     - 369.9 to 379.8
     - 223.6 to 230.9
     - 349.7 / 242.6
   * - Channel reset flops
     - 5
     - 372.7 to 376.9
     - 224.8 to 228.6
     - 353.2 / 241.9
   * - Partition flops
     - 58,626
     - 408.7 to 456.7
     - 239.9 to 277.9
     - 398.9 / 275.7
   * - Partition SRAMs
     - 48
     - 406.4 to 414.7
     - 240.4 to 247.0
     - 382.4 / 261.5
   * - Top registers (sign-off's mean)
     - 2,611
     - 366.2 to 407.9
     - 221.7 to 254.9
     - 364.9 / 256.8
   * - Every sink (flat mean)
     - 61,285
     - 366.2 to 456.7
     - 221.7 to 277.9
     - 397.5 / 274.9

The flat skew of 90.5 ps (``make check-clock-tree``) runs from the east strip's
``u_collector/u_buffer_a.tail[115]`` at 366.2 ps to a partition's ``chain_out_tag`` flops at
456.7 ps. The partition sinks span 50.3 ps (2.7 ps across the pins, 47.6 ps inside, 2.3 ps of it the
SRAMs' lead). The remaining 40.2 ps is how far the east strip is held ahead of the earliest
partition sink, which its 683 registers share although only the 136 ``vox_`` output registers need
it.

Window for the ``vox_`` output registers
========================================

Each ``vox_`` output register's clock must meet two bounds. Setup in ``func`` at SS counts from the
pin, so the late SS arrival can be at most 394.7 ps less margin (``vox_tdata[125]``). Hold in
``shift`` at FF counts from the flat reference, so the early FF arrival must be at least 229.4 ps
plus margin (``vox_tdata[42]``). Sign-off's floor is 13.9 ps lower (215.5 ps). On this tree the late
SS arrival is 1.65 times the early FF arrival (1.64 to 1.66 over the 136 registers), and one delay
step adds 21.2 ps at SS and 12.3 ps at FF. The registers therefore fit in 229.4 to 239.2 ps at FF,
which is 378.5 to 394.7 ps at SS. At best this leaves 6.1 ps each side in the flat check, and only
if all 136 registers share one arrival.

Their present spread of 9.9 ps at SS (leaves 2 and 3 of ``clock_east_2`` about 6 ps behind the other
eight) cuts that to 2.3 ps each side. The spread must come down to about 3 ps.

.. list-table::
   :header-rows: 1

   * - ``vox_`` registers
     - SS late (ps)
     - FF early (ps)
     - func SS setup (ps)
     - shift FF hold, flat / sign-off (ps)
   * - Now
     - 369.9 to 379.8
     - 223.6 to 230.9
     - +15.3
     - -5.6 / +8.3
   * - Proposed
     - 385.5 to 388.5
     - 233.6 to 235.5
     - at least +6 (estimate)
     - +4 / about +15 (estimate)

The proposed figures are estimates scaled from this run's arrivals and have not been timed. The
sign-off figure includes about 3 ps by which the top's mean moves when the rest of the east strip
joins the west strip's level. The flat mean moves by 0.1 ps.

More than about 6 ps on both sides cannot come from this clock alone. The bound is set by the
partitions' insertion, which fixes the flat mean, against a data path of 75.3 ps at SS and 34.0 ps
at FF. A wider window needs the partition pins earlier (the branch after ``clock_trunk_2`` takes
about 72 ps at SS) or a faster ``vox_`` output stage.

Proposed change
===============

In ``flow/wfbp_top/clock.tcl`` the registers that drive ``vox_`` outputs get their own group, and
with it a tap and a tree of their own. The rest of the east strip then balances to the same limit
as the west strip. That removes the 40 ps lead that sets the flat skew, and the earliest sink
becomes the channel reset flops at 372.7 ps (skew about 84 ps). The ``vox_`` group must land at
385.5 to 388.5 ps late at SS and 233.6 to 235.5 ps early at FF, measured from the pin on
extraction. The tree stage's placement estimate lay about 40 ps above the routed arrivals for the
east strip (413.6 ps estimated, 366 to 380 ps routed), and a delay step adds about 21 ps. Both
exceed the window, so the stage should stop below the window, and the routed ECO should add the
last 10 to 15 ps at SS with one delay cell that is sized on extraction. If no cell size lands
inside the window, the ECO should stop with an error.

::

    # before "Sort the sinks of clk_core"
    # Find the registers that drive the vox_ outputs
    # Their setup counts from the clock pin and their hold in shift from the mean arrival, which the
    # partitions' registers set, so they get a tap of their own with a tree narrower than the strip's.
    set vox_registers {}
    foreach cell [get_fanin -to [get_ports {vox_tvalid vox_tlast vox_tdata* vox_tid* vox_tuser}] \
        -startpoints_only -only_cells -flat] {
        dict set vox_registers [string map {\\ ""} [get_full_name $cell]] 1
    }

    # in the sorting loop, ahead of the strip test
    if {[dict exists $vox_registers [string map {\\ ""} [$inst getName]]]} {
        set group vox
    } elseif {$x < $setup(west_strip_um)} {

    # the limits
    set group_limits {west 430 east 430 channel 430 vox 420}

With ``vox 420`` the loop stops where the east strip stops today (413.6 ps estimated, about 372 ps
routed). The ECO then supplies the remaining step of about 8 ps at FF. The comment above
``group_limits`` should state the window instead of the two extra steps.

What was run
============

- The flat session (``scripts/flat_session.tcl`` as committed, on ``build/checks/views`` of
  6_final) was run in a scratch folder for ``shift`` at FF and ``func`` at SS, two sessions at a
  time. It gave per-group arrivals, both reference registers, every ``vox_`` port's slack and the
  slack between the ``vox_`` registers and the rest of the east strip. It reproduced -5.64 ps and
  +15.25 ps.
- The committed sign-off timing logs were read for every mode and corner
  (``build/signoff/wfbp_top/timing/*/*/sta.tsv``, ``hold.rpt``, ``setup.rpt``), as were
  ``build/checks/clock_tree.log`` and the tree stage's log (``build/wfbp_top/logs/4_1_tree.log``).
- The slack that the split spends: the rest of the east strip leads the ``vox_`` registers by
  29.2 ps of hold at FF in ``shift`` (scan hops) and 58.9 ps at SS in ``func``. Paths into the
  ``vox_`` registers have 367 ps of setup at SS.
- Not run: the change itself, the tree stage or ECO with it, sign-off, and TT. The proposed figures
  are estimates.

Flow commit ef64629: the partition's new tree
=============================================

The release run (``runs/release_run.rst``) built the top on the partition whose tree reaches 256.8 ps
after its clock pin in the flat routed block (316.1 ps at 32af604; budget 240 ps), without the
``vox_`` register group proposed above. Read from ``build/checks/flat_timing_*.log`` and the top's
sign-off reports of that run:

- the flat reference for the port budgets stood at 407.9 ps at SS in ``func`` (the clock network delay
  of the failing path's input delay), against sign-off's 361.1 ps, 46.8 ps apart (60.2 ps at 1a8ed51)
- flat ``func`` setup at SS: -10.4 ps on ``scan_in[59]`` into the first scan flop of ``u_part7``, whose
  clock stands at 354.2 ps (-28.3 ps at 32af604); sign-off passes the same port
- flat ``shift`` hold at FF: +1.7 ps on ``vox_tvalid`` (-7.5 ps at 32af604); sign-off reads +10.5 ps on
  the same port
- flat skew 67.0 ps (insertion 359.6 to 426.6 ps), against 125.3 ps at 32af604: each partition's
  sinks span 45.8 ps with a 12.4 ps SRAM lead, the partition pins stand at 167.9 to 169.9 ps, and the
  top's own registers at 359.6 to 406.5 ps (``build/checks/clock_tree.log``)

The ``func`` setup miss remains because the flat reference still counts the partitions' registers,
which stand later than the top's; the partition tree would have to reach its 240 ps budget, or the
scan input hops get the margin, to close it. Neither was run.

Flow commit 70748f6: smaller root buffers in the partition
==========================================================

The release run of flow commit 70748f6 built the top on the partition whose gated nets have ``BUFx12f`` root
buffers (``runs/part_clock.rst``), with the top's own flow unchanged. Read from ``build/checks/flat_timing_*.log``,
``build/checks/clock_tree.log`` and the top's sign-off reports of that run:

- the flat reference for the port budgets stood at 402.8 ps at SS in ``func``, against sign-off's 360.8 ps,
  42.0 ps apart (46.8 ps at ef64629)
- flat ``func`` setup at SS: +15.7 ps, on ``scan_in[29]`` into a scan flop of ``u_part3`` whose clock stands at
  347.0 ps (-10.4 ps at ef64629, on ``scan_in[59]``); the top's repeaters on that input take 307 ps and two of
  the partition's hold cells 168 ps
- flat ``shift`` hold at FF: +2.3 ps (+1.7 ps at ef64629); sign-off reads +6.7 ps on ``vox_tdata[18]``
- flat skew 57.4 ps (insertion 361.3 to 418.8 ps): each partition's sinks span 48.5 ps with a 15.8 ps SRAM
  lead and stand up to 249.0 ps after the pin, the partition pins at 167.8 to 169.8 ps, and the top's own
  registers at 361.3 to 409.8 ps

Every flat timing row passes on this run. The margin on the scan inputs rests on the partition's tree: the
reference that flat timing counts from falls as the partition's sinks come earlier, and the top's flow does not
repair against that reference. That is listed as a weakness, not fixed.
