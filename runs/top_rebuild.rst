===============================================
Top on the calibrated RC and the clock estimate
===============================================

The top's database of record comes from this rebuild: flow commit 1a8ed51 (sections "M7 keep-out at the
partitions' pin edges" onward). The first sections record the runs of flow commits 0512e18 to 43c2def
that led to it.

The top was rebuilt from its floorplan with the flow of flow commits 0512e18 to 43c2def: the 32.4 um west
strip and the floorplan and scan order of flow commit a6b1d9f (the 16.416 um strip is in
``top_strip.rst``), the calibrated RC table, hold at global route to the flow's 10 ps, the double-spaced
clock nets estimated on their own RC at global route, and the ECO on its hooks. Every stage ran with
8 threads. Up to detailed route the stages read the partition's views of flow commit 2c82e22; the ECO read
those of the rebuilt partition (``part_rebuild.rst``), whose LEF is the same byte for byte.

Stages
======

From ``build/wfbp_top/reports/STAGE.txt``, the flow's own estimates at SS::

    3_place          setup +40.0 ps (ideal clock)   hold +1.6 ps    79.1%   16,924 instances
    4_cts            setup -18.7 ps, TNS -1,933.9   hold +9.5 ps    79.2%   18,879 instances
    5_global_route   setup  -1.7 ps, TNS -1.7       hold +21.1 ps   79.5%   22,533 instances
                     0 overflow on every layer, 503,291 um of wire
    5_route          8 router markers, all on chain_data[1979]

Global route now reads -1.7 ps where flow commit a6b1d9f read -46.9 ps: the clock nets' estimate on their
own RC (``grt_correlation.rst``) took out the late ``vox_`` launch clock.

On extraction, at the start of the ECO (func, SS)::

    partition views of flow commit 2c82e22:  setup -63.2 ps at u_part3/scan_in[6], hold +2.1 ps
    partition views of the rebuilt partition: setup -10.2 ps at u_geometry/angle[15]$_SDFFE_PP0P_/D,
                                              u_part3/scan_in[6] at +14.4 ps; clock-pin slew 93.0 ps at TT

Global route (-1.7 ps) and the extraction before the ECO (-10.2 ps) lie 8.5 ps apart. That is not the
record's figure, which is taken against sign-off, and sign-off was not run on this top.

Routing the ECO
===============

The ECO found 25 hold endpoints under 10 ps (15 further ones at ``vox_tdata`` ports, from +9.1 to +10.0 ps,
are ports and were left), two slow long nets and 2 setup endpoints under 10 ps, resized one cell for setup
and split the slow clock leaves. Its route failed three ways:

1. Guides on the changed nets alone: ``[ERROR DRT-1231] Pin u_distributor/centre_plus\[2\]$_SDFF_PP0_/SE
   does not have access point``; with every guide put back, the same error, and the detailed route that
   followed in the same session stopped with signal 11.
2. Every signal wire taken out, with the library's default that takes the guides off the unchanged nets
   first, so that those nets had neither wires nor guides. The run was stopped; ``flow/wfbp_top/eco.tcl``
   now keeps every guide (``eco(clear_guides) 0``). The library does not yet refuse that pair of options.
3. From the guides, every net: 6 markers after 20 passes, all on ``chain_data[1979]`` at the west edge of
   ``u_part4`` on M6::

       Short  net:chain_data\[1979\] iterm:u_part4/res_in_ready  (32.4000, 295.1680) - (32.4690, 295.2000) M6
       Short  net:chain_data\[1979\] inst:u_part4                (32.4690, 309.1200) - (32.4910, 309.1520) M6

   The net ends at ``u_part4/chain_in_data[187]``, a pin 69 nm deep at (32.400 to 32.469, 309.120 to
   309.152); the router's line end reaches 22 nm past it into the partition's obstruction, and its path also
   runs over the pin of ``res_in_ready`` 14 um south. The same net left the 8 markers of the detailed-route
   stage, so the cause lies in the access to the partition's edge pins on M6 there, not in the ECO.

M7 keep-out at the partitions' pin edges
========================================

The route of ``chain_data[1979]`` (``build/wfbp_top/5_route.odb`` of that run, read wire by wire) goes east on
M6 to x = 32.464 um, up to M7, north over the partition's edge and down again onto
``u_part4/chain_in_data[187]``. Both VIA67 landings lie at x = 32.464 um: their M6 pads reach 32.491 um, 22 nm
into the partition's obstruction behind the 69 nm-deep pin, and the southern one lands on the pin of
``res_in_ready``, an output that the top leaves unconnected. M7 over a partition belongs to the top, so the
router may climb there; the M6 pins can only be entered along their own track from outside the partition.

Flow commit 875c1da keeps M7 off those edges before global routing: 14 routing obstructions on M7, from one
M7 pitch outside each partition's west and east edge to two pitches past the pins' depth inside it, stopping
at the M7 supply straps (``keep_m7_off_pin_edges`` in ``flow/wfbp_top/global_route_stage.tcl``). The top was
run again from global route::

    5_global_route   setup -1.8 ps, TNS -1.8    hold +19.7 ps   79.5%   22,557 instances
                     0 overflow on every layer (M2 10.8%, M3 19.1%, M5 16.4%, M7 11.5% used)
    5_route          0 violations after 11 passes

ECO runs on that route
======================

The ECO reads the routed database on its own extraction: setup -1.8 ps, hold +0.4 ps (``vox_tdata[89]``, a
port, which the ECO leaves), clock-pin slew 98.6 ps at TT. In every run it adds 24 to 25 hold delay cells
(register-block and distributor scan inputs), splits four slow clock leaves of ``clock_west_3`` and five long
nets with a pin over 290 ps, and routes every signal net again from the guides.

.. list-table::
   :header-rows: 1

   * - Flow commit
     - Change
     - Router
     - Setup after (ps)
     - Clock-pin slew at TT (ps)
     - Outcome
   * - 875c1da
     - none
     - 1 marker after 20 passes (M3 spacing, scan-enable net ``net6849`` against the VSS via stack under the
       east strip's M7 strap)
     - not reached
     - not reached
     - stage stopped
   * - a9e1f34 (40 passes)
     - up to 40 router passes
     - 0 markers at the 21st pass
     - -5.4 (``u_distributor/centre_plus[27]``)
     - 81.6 (57 pins over 50 ps)
     - a trial sign-off of its final database failed setup (-5.4 ps) and clock slew (81.6 ps against 60 at
       TT, 35 pins), and passed every other check, DRC and LVS among them
   * - 1a8ed51, first form
     - clock-leaf splits cut into groups of at most 25 um; sizing margin 15 ps
     - 0 markers
     - -12.9 (``u_part7/scan_in[0]``)
     - 48.6
     - sign-off of slack and clocks: setup -8.6 ps (``u_geometry/row_position0[15]``, 6 endpoints), clocks pass
   * - 1a8ed51
     - and the logic of paths under 15 ps swapped to SLVT after the route (92 cells)
     - 0 markers
     - +13.8
     - 48.6
     - sign-off below

The leaf split of flow commit a9e1f34 put one buffer at the centre of loads 128 um apart (16 register-block
flops at y 84 to 87 um, 4 distributor flops at y 200 to 212 um), which left them at 81.6 ps. Cut into groups,
each group's buffer stands among its loads. The groups load the parent net (``clkbuf_3_1__f_clock_west_3``,
12 loads before, 16 after), which slowed the leaves under it; the register block's launch then came later, and
the geometry sequencer's paths from it and the scan input into ``u_part7`` missed. ASAP7's threshold flavours
share one footprint and one pin layout, so the swap to SLVT changes no wire and needs no route.

The ECO's own slack differs from sign-off's on port paths: it picks the reference register of the port
budgets (``at_mean_arrival``) when it reads the constraints, before its changes. ``u_part7/scan_in[0]`` read
-12.9 ps there and -2.7 ps in sign-off, hence the 15 ps margin of the swap.

Stages of the database of record
================================

From ``build/wfbp_top/reports/STAGE.txt`` (the flow's own estimates; 5_route counts no wire)::

    3_place          setup +40.0 ps (ideal clock)   hold +1.6 ps    79.1%   16,924 instances
    4_cts            setup -18.7 ps, TNS -1,933.9   hold +9.5 ps    79.2%   18,879 instances
    5_global_route   setup  -1.8 ps, TNS -1.8       hold +19.7 ps   79.5%   22,557 instances
    5_route          setup +89.7 ps (no wire)       hold -9.6 ps    79.5%   22,557 instances
    5_eco            setup +13.8 ps                 hold +1.2 ps    79.5%   22,595 instances
    6_final          setup  -2.2 ps, TNS -3.5       hold +18.0 ps   79.5%   22,595 instances (func only)

The final stage times the functional constraints alone, with its own choice of reference register for the
port budgets; sign-off times both modes and reads +13.8 ps.

Sign-off
========

``signoff run signoff/wfbp_top.toml -j 8 --record`` on the final database of flow commit 1a8ed51, with the
partition's views and GDS of flow commit 3205a6b: **SIGNOFF OPEN**, 28 checks passed, the die-area goal
open as pending (193,855 um2 against 190,400 um2, the 32.4 um west strip), and no check failed. About 50 min
on 8 cores, beside the project's checks and a CI run, DRC the longest part. From ``build/signoff/wfbp_top/report.json``::

    setup   func   SS +15.8 ps (registers), +13.8 ps (vox_tdata[56] output)   TT +136.2   FF +193.7
    hold    func   SS +40.0   TT +25.6   FF +18.0 ps (u_distributor reach_even)
    hold    shift  FF +6.8 ps at vox_tdata[89] (output), +18.0 ps on registers
    setup   shift  SS +2,392.9 ps (scan_en into u_geometry)
    clocks  clock-pin slew 48.5 ps at TT (at most 60); port skew 26.7 ps at SS (at most 50)
    ir      VDD 1.55%, VSS 1.43% (at most 2%), at u_part1
    drc     258 rules run, no marker; GDS and database agree
    lvs     0 shorts, 0 of 26,095 nets open, 634 port labels
    power   278 mW at TT on the workload

A trial sign-off of flow commit a9e1f34's final database (the ECO without clock groups or SLVT swap) had
failed only slack (-5.4 ps) and clock slew (81.6 ps), with every other check as here.

The project's checks on both levels (``make checks``, ``build/checks/summary.txt``, 11 of 16 rows pass):
scan shift passes at both levels (68 chains, 61,977 flops, longest 932); SLVT share 6.6% partition, 4.4%
top, 6.4% flat; RC correlation at the top within 2.8% (C on M7) and 0.01% (R). They fail on flat timing
(func SS setup -34.4 ps on ``scan_in[60]`` into ``u_part7``, shift FF hold -3.9 ps on ``vox_tdata[89]``),
flat clock skew (116.7 ps against 100 ps, 80.0 ps of it inside each partition), the top's west strip
(32.4 um against 12 um) and the top's global-route correlation (-1.8 against +13.8 ps, 15.6 ps apart against
15 ps). Each stands in ``signoff/pending``.
