=============================
The top without clock skew
=============================

The layout of flow commit 8ad9720 met sign-off only through a routed ECO step that skewed clocks
(``skew_setup_registers``, now in ``flow/retired/wfbp_top_eco_clock_skew.tcl``): two clock buffers in series
before the crop adders' capture registers ``u_distributor/centre_plus[24]`` to ``[29]``, and a leaf buffer of its
own two tree levels up for ``proj_ready``'s register. Three project checks failed on it that the layout of
f600d09 had met. This record gives the cause found for each and the runs that closed them.

.. list-table::
   :header-rows: 1

   * - Check (``make checks``)
     - f600d09
     - 8ad9720
     - This build
     - Limit
   * - ``clock_tree``, flat
     - insertion 364.3 to 424.1 ps, skew 59.8 ps
     - insertion 342.1 to 459.4 ps, skew 117.2 ps
     - insertion 359.9 to 423.1 ps, skew 63.2 ps
     - 600 ps, 100 ps
   * - ``grt_correlation``, wfbp_top
     - -6.8 against +5.7 ps, 12.5 ps apart
     - -25.2 against +14.2 ps, 39.4 ps apart
     - +4.7 against +3.4 ps, 1.3 ps apart
     - 15 ps
   * - ``rc_correlation``, wfbp_top
     - every layer within 4.9%
     - M2 C +6.0% (3,077 nets)
     - C within 4.7% on M2 to M7 (M2 -1.8%, 3,082 nets)
     - 5%

The crop adders
===============

The failing path ran from ``u_distributor/centre[0]`` through an OR2, 23 ``MAJx2`` and an OR2 and AND3 to
``centre_plus[24]``, every cell SLVT, 952 ps from clock to D. Yosys maps a 30-bit add to a Brent-Kung carry tree
(``$lcu``), and the netlist held a ripple, so the step that made it was looked for in ABC. The distributor alone,
through the flow's synthesis steps and ABC at a 600 ps target, before the RTL changes below (ABC's own delay, no wires):

.. list-table::
   :header-rows: 1

   * - ABC script
     - Delay (ps)
     - Area (ABC units)
     - ``MAJx2`` cells
     - Critical path
   * - Yosys's delay script (as in the flow)
     - 719.3
     - 511.4
     - 22
     - from ``centre[2]``
   * - without ``dc2``
     - 529.0
     - 537.2
     - 20
     - from ``span_x[12]``
   * - without ``&fraig``, ``scorr``
     - 733.0
     - 504.6
     - 15
     - from ``position[1]``
   * - mapping alone (``&nf``)
     - 519.5
     - 610.6
     - 12
     - from ``span_y[0]``

A standalone 30-bit adder between registers mapped to a tree under the same script; in the distributor the
rewriting step ``dc2`` rebuilt the crop adders' carry trees as majority ripples, which the mapper's choices could
not undo, even at a 450 ps target (1,019.6 ps in the top's synthesis at either target). The top now maps with
Yosys's delay script less ``dc2`` (``synth(abc_script)`` in ``flow/wfbp_top/setup.tcl``; ``flow/lib/synth.tcl``
takes a level's script). In the top's synthesis ABC's delay fell from 1,019.6 to 486.1 ps on the distributor and
from 766.0 to 634.0 ps on the geometry sequencer; the top's own logic grew from 2,267.7 to 2,354.9 um2 and from
17,014 to 18,184 cells (sign-off's count). In the signed-off top the crop adders' worst path, to
``centre_minus[29]``, keeps +157.5 ps at SS with no clock skew, and ``centre_plus[29]`` +168.7 ps (-28.8 ps at
9355605). The partition sets no script, and its synthesis under the new ``synth.tcl`` wrote the same
``synth.v`` byte for byte, so its stages were not run again (their stamps and dates were brought up to date in
order).

``proj_ready``
==============

``proj_ready`` must be low from the assertion of ``rst_core_n``, so it leaves from a register that its domain's
reset synchronizer sets or clears asynchronously: ``DFFASRHQNx1_ASAP7_75t_L``, the kit's only such flop with a
layout, which has QN alone. Three builds:

- Flow commit 729c837: the distributor's one ready register drove the port through an inverter and a buffer shared
  with its internal loads; RTL now gives the port a register of its own holding the complement
  (``proj_ready_n``), which kept an enable and so a hold feedback. Placed 11.9 um from the port's output buffer,
  with the feedback inverter between them, its QN net read 4.5 fF on extraction, 96.6 ps from clock to QN, and the
  port missed setup by 13.1 ps at SS (clock 401.0 ps at the register, data at 533.1 ps against 520.0 ps), the only
  miss. Global routing had read +9.2 ps.
- Flow commit 2284eba: the ECO step ``place_port_registers`` (``flow/wfbp_top/eco.tcl``) moves the register and
  the other cells on its QN net to the nearest free places to the buffer, inside the distributor's fence. It put
  the register 3.5 um from the buffer; QN read 2.8 fF and 87.0 ps, and the port missed by 0.1 ps.
- Flow commit aca5bd1: both ready registers load one next state (open, or held and not closed), ``proj_ready_q``
  it and ``proj_ready_n`` its complement, so the port register's QN drives the port's buffer alone. Global
  placement still put the register 11.1 um from the buffer, and the ECO step moved it to 2.2 um; the port keeps
  +6.5 ps of setup at SS in sign-off. Its net kept the port's own name, so the written netlist looped the port
  through its buffer and sign-off's gate-level bench did not build (``Wire inputs its own output``); the ECO's last
  step now renames such a net (``rename_port_named_nets``, flow commit 653b27f), which left the layout as it was.

The four-state fault, which dropped the port register's reset value, no longer fails the check, since that
register now loads in every cycle and is known one edge after the reset ends; it now drops the reset of
``proj_ready_q``, whose hold term carries an unknown to the port (``FOUR-STATE FAIL: 400 cycles with an unknown
control output``). A port register without its set is caught by the bench's ``reset_core`` run: on such a copy,
``tests/clock_gates/run.sh`` with ``+test=reset_core`` failed with ``proj_ready high 1 ps after rst_core_n fell``.

The top's M2 capacitance
========================

The estimated capacitance per micron did not change between the two layouts: the shared table's M2 value,
0.1649 fF/um, served both. It was set within the 4% guard band of both levels at its calibration (partition
0.1690, top 0.1590 fF/um on nets over 20 um), so it stood 3.7% above the top's extraction from the start. At
8ad9720 the top's M2 nets over 20 um extracted at 0.1555 fF/um (2.2% below the calibration run's), and the
estimate read +6.0%. What in the top's wiring lowered its M2 capacitance per micron by 2.2% was not isolated.
``scripts/calibrate_rc.py --keep-shared`` now leaves the shared table, and so the technology set-up and the
partition, as it is, and gives a level its own value on each layer where the shared one lies outside its guard
band: from the top's table at 8ad9720 (``runs/rc/wfbp_top_6_final_8ad9720.txt``), M2 0.1555, M5 0.1975 and M6
0.1629 fF/um in ``flow/wfbp_top/rc.tcl``, which only the top's stages from global routing on read.

The build
=========

The partition's RTL and netlist did not change, and its databases are those of the build recorded in
``runs/reset_ports.rst``. ``synth.tcl`` changed, which the partition's synthesis stamp hashes: its synthesis
under the new script, run apart, wrote the same ``synth.v`` byte for byte, so its synthesis stamp was written again
and the dates of every later file were moved forward in their former order, and no later stage ran again
(``make wfbp_part-final`` then had nothing to do). Its sign-off (``signoff run signoff/wfbp_part.toml -j 7
--record`` at commit 8ca6c54) ended SIGNOFF PASS, 28 passed, with the figures of that build: setup +23.0 ps at
SS, hold +8.9 ps at FF, 52.66% routed.

The top ran from synthesis at flow commit aca5bd1 (``make THREADS=8 wfbp_top-final``, 56 min on 8 cores to
``6_final``), and its ECO again at 653b27f. The stages (``make wfbp_top-table``)::

    stage           wns_ps   tns_ps    hold_ps  overflow  drc  util_pct
    3_place         42.7     0.0       -9.5     -         -    81.9
    4_cts           -45.8    -4455.5   -4.7     -         -    82.0
    5_global_route  4.7      0.0       -10.0    0         -    82.2
    5_route         -26.9    -2299.5   12.6     -         4    82.2
    5_eco           3.4      0.0       10.4     -         0    82.2
    6_final         3.4      0.0       13.7     -         0    82.2

The ECO read::

    eco: before: setup -5.4 ps, hold -20.8 ps, clock-pin slew at TT 37.69 ps
    eco: proj_ready: u_distributor/proj_ready_n$_DFF_PP1_ moved beside output_proj_ready, within 2.160 um of it
         against 11.070 um; wires of 5 nets destroyed
    eco: 242 delay cells inserted
    eco: 0 router markers
    eco: after: setup 3.4 ps, hold 10.4 ps, clock-pin slew at TT 38.61 ps
    eco: net proj_ready, not the net of port proj_ready, renamed proj_ready_driver

The two earlier tops of this record, at 729c837 and 2284eba, placed at +47.4 ps, read +9.2 ps at global route
with no overflow, and ended their ECO at -13.1 and -0.1 ps, both on ``proj_ready``.

Sign-off
========

``signoff run signoff/wfbp_top.toml -j 8 --record`` on the final database of 653b27f and the partition's views
and GDS ended **SIGNOFF PASS**, 29 passed. Slack in ps from the report's figures:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - wfbp_part, func
     - +23.0 / +141.5 / +195.0
     - +26.9 / +17.1 / +8.9
   * - wfbp_top, func
     - +3.4 / +103.1 / +155.3 (``vox_tvalid``, output; registers +17.7 at SS)
     - +54.6 / +34.3 / +17.7
   * - wfbp_top, shift
     - +1,493.8 / +2,824.3 / +3,481.9
     - +38.2 / +20.2 / +9.4 (``vox_tdata[0]``, output)

Top: ``proj_ready`` output setup +6.5 ps at SS; port skew 19.0 ps at SS in ``func`` (23.9 ps in ``shift``, limit
50), mean port-register arrival 369.4 ps for ``clk_core`` at SS; clock-pin slew 38.6 ps at TT; IR 1.57% (VDD) and
1.42% (VSS) at ``u_part1``; 276.2 mW at TT on the workload; 187,156 um2; 0 DRC deck markers on the windows run,
0 shorts and 0 of 25,811 nets open; coverage 99.0% of lines and 97.6% of branches; mutants 29 of 30 and 18 of 20
(control), survivors 30, 103 and 109, the mutants numbered 30, 102 and 108 in the draw on the RTL of 8ad9720
(``runs/bench.rst``); gate-level runs 24 of 24. The first sign-off of this build, before the net was renamed,
failed ``gatesim`` (the bench did not build) and ``power`` and ``ir`` (the workload timed out on that netlist);
it was stopped there.

Project checks
==============

``make -k`` of every check and ``make checks-summary`` on the same databases, 14 of 16 rows passing::

    scan_shift       wfbp_part   8 chains, 7362 flops, longest 936, 0 failing                 PASS
    scan_shift       wfbp_top    68 chains, 61989 flops, longest 936, 0 failing               PASS
    flat_timing      func SS     setup 3.4 ps, hold 26.9 ps                                   PASS
    flat_timing      func FF     setup 155.3 ps, hold 8.9 ps                                  PASS
    flat_timing      shift SS    setup 1484.8 ps, hold 26.9 ps                                PASS
    flat_timing      shift FF    setup 3476.8 ps, hold 8.9 ps                                 PASS
    clock_tree       flat        insertion 359.9 to 423.1 ps, skew 63.2 ps, 61300 sinks       PASS
    slvt_share       wfbp_part   6.3% (2014 of 32135)                                         PASS
    slvt_share       wfbp_top    2.4% (536 of 22562)                                          PASS
    slvt_share       flat        6.0% (16648 of 279642)                                       PASS
    outline          wfbp_part   96.66 x 193.32 um, H/W 2.0000, utilization 52.66%            PASS
    outline          wfbp_top    widest channel 16.42 um                                      FAIL
    rc_correlation   wfbp_part   worst C +7.9% (M6), 3479 nets                                FAIL
    rc_correlation   wfbp_top    worst C +4.7% (M4), 3082 nets                                PASS
    grt_correlation  wfbp_part   global route 14.2 ps, sign-off 23.0 ps, difference -8.8 ps   PASS
    grt_correlation  wfbp_top    global route 4.7 ps, sign-off 3.4 ps, difference +1.3 ps     PASS

The top's M2 capacitance now reads -1.8% (M3 -3.9%, M4 +4.7%). The clock tree, the top's RC correlation and its
global-route correlation pass, and their rows are gone from ``signoff/pending``; the strip and the partition's M6
stand. The first run of the clock-tree check, on the netlist before the rename, failed with ``5 loaded nets have no
parasitics, first output_proj_ready/Y`` and passed on the renamed one. The scan counts are unchanged: the top's own
3,100 flops have 7 off the chains (the reset synchronizers' four, both ``proj_ready`` registers and ``reg_ack``).

On the RTL of aca5bd1 and its tests: ``make four-state`` (and its fault, above), ``make crossing-order`` (128,800
reads in 23 configurations, and its fault), ``make clock-gates`` (12 runs, and its two faults) and the bench at
both levels (``make bench``: 15 of 15 and 16 of 16 items, the ``flush``, ``reset_core``, ``reset_reg`` and
``reset_both`` runs among them) passed, and ``tests/lanes/run.sh`` gave 7.814, 15.638 and 22.646 rays per cycle at
one, two and three lanes (LANES PASS).

Not run on this build: ``make integration`` on the new views, ``signoff run --release``, and one ``make signoff``
from an empty ``build/`` at a single commit.
