=====================================
Release run: both levels from nothing
=====================================

The run
=======

``make THREADS=8 SIGNOFF_ARGS=--record signoff`` in a work tree at flow commit 70748f6 with no local changes, with
``build/`` empty (the earlier run's folder moved aside, so no database, view or sign-off folder existed), on a
15-core machine with the run pinned to 8 cores from its first minute (its stages at 8 threads, sign-off with
``-j 8``). The same commit's CI ran beside it on the other cores for its first 28 minutes, and the west
strip's attempt 6 (``runs/top_strip.rst``) at 4 threads from its 6th to its 118th minute. One commit of records
(e214fcf, ``runs/`` and ``doc/`` only) landed while the run went on; the flow, constraints and sign-off files it
read are those of 70748f6. It built the technology set-up, the partition from synthesis to its final database and
views, the top on those views to its final database, the views of both levels, the full sign-off of each level
with ``--record`` (``runs/signoff.csv``), the project's checks and the lane-count workload.

Elapsed time, from the stage logs' times (minutes from the start):

.. list-table::
   :header-rows: 1

   * - Step
     - Ends at
     - Takes
   * - partition: synthesis to global route
     - 9.8
     - 9.8
   * - partition: detailed route
     - 52.0
     - 42.2
   * - partition: routed ECO
     - 92.9
     - 40.9
   * - partition: final database, abstract and views
     - 95.5
     - 2.6
   * - top: synthesis to global route
     - 114.9
     - 19.4
   * - top: detailed route
     - 136.6
     - 21.7
   * - top: routed ECO and final database
     - 163.4
     - 26.8
   * - views of both levels, partition sign-off, top sign-off
     - 218.5
     - 55.1
   * - project checks and the lane-count workload
     - 241.6
     - 23.1

In all 4 h 2 min (14,493 s). The target ends with a failing status because one project check fails (the
top's west strip, below); both sign-offs pass.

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
     - +9.5
     - 0
     - +6.3
     - 52.6%
     - 31,936
   * - wfbp_part
     - global route (0 overflow)
     - +15.1
     - 0
     - -6.2
     - 52.7%
     - 32,083
   * - wfbp_part
     - routed ECO
     - +21.6
     - 0
     - +7.6
     - 52.8%
     - 32,292
   * - wfbp_part
     - sign-off
     - +21.6
     - -
     - +7.6
     - 52.76%
     - 32,294
   * - wfbp_top
     - placement
     - +40.7
     - 0
     - -3.0 (before the tree)
     - 80.6%
     - 16,586
   * - wfbp_top
     - clock tree
     - -20.9
     - -1,990.9
     - +8.8
     - 80.7%
     - 18,705
   * - wfbp_top
     - global route (0 overflow)
     - +15.4
     - 0
     - +20.2
     - 80.9%
     - 21,897
   * - wfbp_top
     - routed ECO
     - +17.6
     - 0
     - -0.5 (``vox_`` ports, left to sign-off)
     - 80.9%
     - 21,899
   * - wfbp_top
     - sign-off
     - +17.6
     - -
     - +6.7 (``vox_tdata[18]`` in shift)
     - 80.9%
     - 22,230

The partition's routed ECO added 206 hold delay cells (196 ``HB1xp67``, 10 ``HB2xp67``) and one clock-split leaf
buffer; the top's added two slew buffers, resized five cells and swapped seven to SLVT, and its new cells were moved
to free sites of their own fences before legalization (``eco_fit_cells``). The instance counts of the sign-off
row are those of ``make check-slvt-share``, which counts every instance of the final database; the stage rows
are the flow's count, fill taken out.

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
     - +21.6 / +141.1 / +201.0
     - +27.9 / +16.1 / +7.6
   * - wfbp_part, shift
     - +4,969.3 / +5,258.5 / +5,415.6
     - +27.9 / +16.1 / +7.6
   * - wfbp_top, func
     - +17.6 / +115.7 / +165.8
     - +50.4 / +31.8 / +17.1
   * - wfbp_top, shift
     - +1,949.4 / +3,137.5 / +3,713.7
     - +31.2 / +16.2 / +6.7

Partition: clock skew 33.2 ps, port skew 17.7 ps, clock-pin slew 39.6 ps at TT, IR 0.32% (VDD) and
0.30% (VSS), 33.9 mW on the workload at TT, 18,686 um2. Top: port skew 22.7 ps, clock-pin slew
37.4 ps at TT, IR 1.55% (VDD, at ``u_part1``) and 1.47% (VSS, at ``u_part3``), 278.9 mW (271.4 mW of it in the
partitions), 190,234 um2, ``vox_`` output setup +19.3 ps at SS, 0 DRC deck markers on the windows run, 0 shorts
and 0 opens at both levels (0 of 32,702 and 0 of 25,425 nets open). The top's shift setup at SS (+1,949.4 ps,
+4,035.1 on the earlier run) and its ``vox_`` output hold in shift at FF (+6.7 ps, +10.5 on the earlier run) have
less room than before; the latter is the figure that the top's ECO leaves to sign-off (Open items in the README).

Project checks
==============

``make -k checks``, then ``make checks-summary`` (``build/checks/summary.txt``), 15 of 16 rows pass::

    scan_shift       wfbp_part   8 chains, 7362 flops, longest 935, 0 failing                PASS
    scan_shift       wfbp_top    68 chains, 61977 flops, longest 935, 0 failing              PASS
    flat_timing      func SS     setup 15.7 ps, hold 27.9 ps                                 PASS
    flat_timing      func FF     setup 165.8 ps, hold 8.7 ps                                 PASS
    flat_timing      shift SS    setup 1956.2 ps, hold 26.0 ps                               PASS
    flat_timing      shift FF    setup 3717.7 ps, hold 2.3 ps                                PASS
    clock_tree       flat        insertion 361.3 to 418.8 ps, skew 57.4 ps, 61285 sinks      PASS
    slvt_share       wfbp_part   6.4% (2077 of 32294)                                        PASS
    slvt_share       wfbp_top    4.3% (958 of 22230)                                         PASS
    slvt_share       flat        6.3% (17574 of 280582)                                      PASS
    outline          wfbp_part   96.66 x 193.32 um, H/W 2.0000, utilization 52.76%           PASS
    outline          wfbp_top    widest channel 23.76 um                                     FAIL
    rc_correlation   wfbp_part   worst R -0.0% (M4), worst C -3.5% (M4), 3819 nets           PASS
    rc_correlation   wfbp_top    worst R +0.0% (M6), worst C +4.4% (M2), 3924 nets           PASS
    grt_correlation  wfbp_part   global route 15.1 ps, sign-off 21.6 ps, difference -6.5 ps  PASS
    grt_correlation  wfbp_top    global route 15.4 ps, sign-off 17.6 ps, difference -2.2 ps  PASS

The failing row stands in ``signoff/pending``. The partition's utilization and flat ``func`` setup, which failed
on the earlier run, now pass: the smaller root buffers took the partition from 53.13% to 52.76%, and flat timing's
worst input path (``scan_in[29]`` into ``u_part3``) meets setup at SS by 15.7 ps, against -10.4 ps on
``scan_in[59]`` before; the flat mean arrival that its budget counts from fell from 407.9 to 402.8 ps, and each
partition's sinks now stand up to 249.0 ps after its pin (256.8 ps before). The lane-count workload gave 7.816,
15.641 and 22.650 rays per cycle at one, two and three lanes.

Run of flow commit f600d09
==========================

With the west strip at 16.416 um (``runs/top_strip.rst``, The 16.416 um strip in the flow), ``make THREADS=8
SIGNOFF_ARGS=--record signoff`` began in a work tree at flow commit 7091d21 with ``build/`` empty (the release
run's folder moved aside), pinned to 8 cores. It stopped in the partition's detailed placement (``DPL-0033``, end
caps under a placement blockage), and began again from an empty ``build/`` at 51d5842, which cuts the rows instead.
That run built the technology set-up, the partition from synthesis to its final database and views (02:00 to
03:09, 69 minutes), and the top from synthesis to its detailed route (03:09 to 03:41); the top's routed ECO then
failed (one router marker at a VSS via stack), and ``make`` stopped. The ECO was run again, from the routed top,
at 00a3424 (failed, 27 markers), 08b0508 (failed, the same one marker) and f600d09 (passed: the hook takes out the
stack and the route stands; 25 minutes), each with ``make -o build/wfbp_part/5_eco.odb`` so that the partition
was not rebuilt for the ECO library file that changed under it. The partition's ECO was then run at 08b0508 and
again at f600d09 (``make THREADS=8 build/wfbp_part/5_eco.odb``, 7 cores) and wrote a database equal to the first
byte for byte (SHA-256 ``a1dd7462...``), so every stage of both levels stands on the files of f600d09. Then, on
that build: ``make views``; ``signoff run signoff/wfbp_part.toml -j 7 --record`` (SIGNOFF PASS, 28 passed, 14
minutes, run while the top's ECO was tried again); ``signoff run signoff/wfbp_top.toml -j 8 --record`` (SIGNOFF
PASS, 29 passed, about 36 minutes); ``make -k checks`` (14 of 16 rows pass, 16 minutes); the lane-count workload (7.816, 15.641 and 22.65 rays
per cycle at one, two and three lanes, as before); and
``make manifest``, ``make integration`` and ``make pictures PICTURE_STAGE=6_final``.

Stage figures of both levels are in ``runs/top_strip.rst`` and ``doc/correlation.rst``. Sign-off, slack in ps:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - wfbp_part, func
     - +23.0 / +141.5 / +195.0
     - +26.9 / +17.1 / +8.9
   * - wfbp_part, shift
     - +5,136.0 / +5,379.5 / +5,498.6
     - +26.9 / +17.1 / +8.9
   * - wfbp_top, func
     - +5.7 / +107.9 / +158.1
     - +48.5 / +32.1 / +16.9
   * - wfbp_top, shift
     - +1,428.4 / +2,803.6 / +3,470.4
     - +36.9 / +20.5 / +10.8

Partition: clock skew 45.1 ps, port skew 19.0 ps, clock-pin slew 35.7 ps at TT, IR 0.30% (VDD) and 0.27% (VSS),
33.7 mW on the workload at TT, 18,686 um2, 0 of 32,511 nets open. Top: port skew 23.2 ps, clock-pin slew 32.6 ps
at TT, IR 1.57% (VDD) and 1.42% (VSS), both at ``u_part1``, 276.5 mW (269.4 mW of it in the partitions),
187,156 um2, ``vox_`` output setup +11.2 ps at SS, 0 DRC deck markers on the windows run, 0 shorts and 0 of
25,445 nets open. ``make checks-summary``::

    scan_shift       wfbp_part   8 chains, 7362 flops, longest 936, 0 failing                  PASS
    scan_shift       wfbp_top    68 chains, 61977 flops, longest 936, 0 failing                PASS
    flat_timing      func SS     setup 5.7 ps, hold 26.9 ps                                    PASS
    flat_timing      func FF     setup 158.1 ps, hold 8.9 ps                                   PASS
    flat_timing      shift SS    setup 1439.2 ps, hold 26.9 ps                                 PASS
    flat_timing      shift FF    setup 3474.6 ps, hold 8.1 ps                                  PASS
    clock_tree       flat        insertion 364.3 to 424.1 ps, skew 59.8 ps, 61285 sinks        PASS
    slvt_share       wfbp_part   6.3% (2014 of 32135)                                          PASS
    slvt_share       wfbp_top    4.4% (968 of 22245)                                           PASS
    slvt_share       flat        6.1% (17080 of 279325)                                        PASS
    outline          wfbp_part   96.66 x 193.32 um, H/W 2.0000, utilization 52.66%             PASS
    outline          wfbp_top    widest channel 16.42 um                                       FAIL
    rc_correlation   wfbp_part   worst R -0.0% (M6), worst C +7.9% (M6), 3479 nets             FAIL
    rc_correlation   wfbp_top    worst R +0.0% (M6), worst C -4.9% (M3), 3270 nets             PASS
    grt_correlation  wfbp_part   global route 14.2 ps, sign-off 23.0 ps, difference -8.8 ps    PASS
    grt_correlation  wfbp_top    global route -6.8 ps, sign-off 5.7 ps, difference -12.5 ps    PASS

Afterwards ``make wfbp_part-views wfbp_top-final`` ran the partition's final stage again, since the ECO's second
run had left ``5_eco.odb`` newer than ``6_final.odb`` (``make`` orders the databases by date; the stamps compare
the scripts and inputs by content), and was stopped in the views stage. The database it wrote was the same; the
GDS and SPEF differed only in their dates (888 bytes of time stamps, one line), and the signed-off copies were put
back from the hand-off views. The partition's views stage was then run again, to the same LEF that the top read.

Both failing rows stand in ``signoff/pending``. This is not a release run: ``make signoff`` did not go through
from an empty ``build/`` at one commit, and ``signoff run --release`` was not run on this build.

Earlier run: flow commit ef64629
================================

The same target at flow commit ef64629 (BUFx16f as the partition's root buffer), from an empty ``build/`` on a new
machine, took 4 h 17 min (15,408 s) and ended with both levels at SIGNOFF PASS: partition setup +24.5 ps, hold
+8.7 ps, 53.13% routed; top setup +16.9 ps, hold +16.1 ps, ``vox_`` output hold in shift +10.5 ps. Three project
checks failed there: the west strip (23.76 um), the partition's utilization (53.13%) and flat ``func`` setup at SS
(-10.4 ps).

Release bars
============

After the flow went back to the files of flow commit 70748f6 (``runs/top_strip.rst``, attempt 7), the release run's
``build/`` was put back in place, and ``make wfbp_part-views wfbp_top-final`` found nothing to build. On it,
``signoff run signoff/wfbp_part.toml -j 7 --release --out build/signoff/release_wfbp_part`` (the release bars; an
open item fails, and the figures are compared with the release run's record in ``runs/signoff.csv``) ended, on 7
cores in 16 minutes::

    PASS  record       18 of 18 items passed, 0 s
    figures: bench_rays_per_cycle=7.816 ... die_area_um2=18686 ... power_mw=33.93 period_ns=1 setup_slack_ns=0.021618 hold_slack_ns=0.007601
    SIGNOFF PASS wfbp_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``--release`` and ``--record`` can't be given together ("CI and releases compare figures with the record; write it
in a run of your own"), so this run wrote no row of its own.

The same on the top, ``signoff run signoff/wfbp_top.toml -j 7 --release --out build/signoff/release_wfbp_top``, in
45 minutes::

    PASS  record       19 of 19 items passed, 0 s
    figures: bench_rays_per_cycle=7.816 ... die_area_um2=1.9023e+05 ... power_mw=278.86 period_ns=1 setup_slack_ns=0.017597 hold_slack_ns=0.006703
    SIGNOFF PASS wfbp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off's release bars pass at both levels. The project's own check on the west strip (``make check-outline``)
still fails and stands in ``signoff/pending``, whose rows without a colon sign-off does not read, so release 1.0 is
not made: the strip misses the specification's 12 um.
