=====================================
Release run: both levels from nothing
=====================================

The run
=======

``make THREADS=8 SIGNOFF_ARGS=--record signoff`` in a work tree at flow commit ef64629 with no local changes, whose
``build/`` was empty (a new machine: no earlier database, view or sign-off folder existed), on a
15-core machine with the run pinned to 8 cores from its first minute (its stages at 8 threads, sign-off with ``-j 8``). The
same commit's CI ran beside it on the other cores for its first 26 minutes, and trials of the
partition's clock tree (``runs/part_clock.rst``) and early project checks on the routed databases ran
there later. It built the technology set-up, the partition from synthesis to its final database and
views, the top on those views to its final database, the views of both levels, the full sign-off of
each level with ``--record`` (``runs/signoff.csv``), the project's checks and the lane-count workload.

Elapsed time, from the stage logs' times (minutes from the start):

.. list-table::
   :header-rows: 1

   * - Step
     - Ends at
     - Takes
   * - partition: synthesis to global route
     - 10.2
     - 10.2
   * - partition: detailed route
     - 47.8
     - 37.6
   * - partition: routed ECO
     - 89.6
     - 41.8
   * - partition: final database, abstract and views
     - 92.4
     - 2.8
   * - top: synthesis to global route
     - 114.0
     - 21.6
   * - top: detailed route
     - 141.0
     - 27.0
   * - top: routed ECO and final database
     - 174.8
     - 33.8
   * - views of both levels, partition sign-off, top sign-off
     - 233.3
     - 58.5
   * - project checks and the lane-count workload
     - 256.8
     - 23.5

In all 4 h 17 min (15,408 s). The target ends with a failing status because three project checks fail (below);
both sign-offs pass.

Stages
======

Setup WNS and TNS at SS and hold WNS at FF from each stage's report, on that stage's own parasitics
(``doc/correlation.rst`` has the full record):

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Utilization
     - Instances
   * - wfbp_part
     - placement
     - +59.1
     - 0
     - -15.2 (before the tree)
     - 50.2%
     - 29,360
   * - wfbp_part
     - clock tree
     - +9.7
     - 0
     - +4.8
     - 53.0%
     - 32,263
   * - wfbp_part
     - global route (0 overflow)
     - +15.0
     - 0
     - +2.5
     - 53.1%
     - 32,345
   * - wfbp_part
     - routed ECO
     - +24.5
     - 0
     - +7.5
     - 53.1%
     - 32,468
   * - wfbp_part
     - sign-off
     - +24.5
     -
     - +8.7
     - 53.13%
     - 32,470
   * - wfbp_top
     - placement
     - +40.2
     - 0
     - -3.3 (before the tree)
     - 80.6%
     - 16,564
   * - wfbp_top
     - clock tree
     - -22.7
     - -1,892.6
     - +9.6
     - 80.7%
     - 18,602
   * - wfbp_top
     - global route (0 overflow)
     - +15.4
     - 0
     - +23.2
     - 80.9%
     - 21,941
   * - wfbp_top
     - routed ECO
     - +16.9
     - 0
     - +12.8
     - 80.9%
     - 21,947
   * - wfbp_top
     - sign-off
     - +16.9
     -
     - +10.5 (``vox_tvalid`` in shift)
     - 80.9%
     - 22,278

The top's ECO moved its three new cells (one clock-split leaf buffer, two hold delay cells) to free
sites of their own fences before legalizing them (``eco_fit_cells``), which a trial at the previous
RC table had needed.

Sign-off
========

``signoff run signoff/wfbp_part.toml -j 8 --record``: SIGNOFF PASS, 28 passed (not applicable: frozen,
antenna, rebuilt, levels, faults, record). ``signoff run signoff/wfbp_top.toml -j 8 --record``:
SIGNOFF PASS, 29 passed (not applicable: frozen, antenna, rebuilt, faults, record). Slack in ps, from
each report's figures:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - wfbp_part, func
     - +24.5 / +145.5 / +204.2
     - +28.7 / +16.2 / +8.7
   * - wfbp_part, shift
     - +4,970.6 / +5,256.1 / +5,411.9
     - +28.7 / +16.2 / +8.7
   * - wfbp_top, func
     - +16.9 / +114.5 / +164.3
     - +54.0 / +32.5 / +16.1
   * - wfbp_top, shift
     - +4,035.1 / +4,503.2 / +4,772.3
     - +35.0 / +19.8 / +10.5

Partition: clock skew 33.3 ps, port skew 19.1 ps, clock-pin slew 46.6 ps at TT, IR 0.32% (VDD) and
0.30% (VSS), 34.2 mW on the workload at TT, 18,686 um2. Top: port skew 24.5 ps, clock-pin slew
42.3 ps at TT, IR 1.56% and 1.48%, 280.7 mW (273.2 mW of it in the partitions), 190,234 um2, 0 DRC
deck markers on the windows run, 0 shorts and 0 opens at both levels.

Project checks
==============

``make -k checks``, then ``make checks-summary`` (``build/checks/summary.txt``), 13 of 16 rows pass::

    scan_shift       wfbp_part   8 chains, 7362 flops, longest 935, 0 failing                PASS
    scan_shift       wfbp_top    68 chains, 61977 flops, longest 935, 0 failing              PASS
    flat_timing      func SS     setup -10.4 ps (TNS -10.4), hold 28.7 ps                    FAIL
    flat_timing      func FF     setup 164.3 ps, hold 8.7 ps                                 PASS
    flat_timing      shift SS    setup 3979.3 ps, hold 26.3 ps                               PASS
    flat_timing      shift FF    setup 4745.0 ps, hold 1.7 ps                                PASS
    clock_tree       flat        insertion 359.6 to 426.6 ps, skew 67.0 ps, 61285 sinks      PASS
    slvt_share       wfbp_part   6.5% (2114 of 32470)                                        PASS
    slvt_share       wfbp_top    4.4% (979 of 22278)                                         PASS
    slvt_share       flat        6.3% (17891 of 282038)                                      PASS
    outline          wfbp_part   96.66 x 193.32 um, H/W 2.0000, utilization 53.13%           FAIL
    outline          wfbp_top    widest channel 23.76 um                                     FAIL
    rc_correlation   wfbp_part   worst R -0.0% (M4), worst C -3.5% (M4), 3826 nets           PASS
    rc_correlation   wfbp_top    worst R +0.0% (M6), worst C +3.6% (M2), 4000 nets           PASS
    grt_correlation  wfbp_part   global route 15.0 ps, sign-off 24.5 ps, difference -9.5 ps  PASS
    grt_correlation  wfbp_top    global route 15.4 ps, sign-off 16.9 ps, difference -1.5 ps  PASS

The three failing rows stand in ``signoff/pending`` with their causes. The flat clock tree and the top's
RC correlation, which failed on the top of flow commit 32af604 with the partition of 3205a6b, now pass:
the partition's tree reaches 256.8 ps after its pin (316.1 ps before), and the table calibrated on both
levels holds the top within 3.6%.
