====================
Top: clock and route
====================

Clock tree on the placed abstract
=================================

The top's tree (``flow/wfbp_top/clock.tcl``) runs from the south-edge pin up the central channel to
the crossing, branches to one buffer per partition column and on to the eight partition clock pins,
and feeds three register groups (west strip 1,923 flops, east strip 683, five reset flops in the
channels), each below a tap of its own; ``clk_reg`` has its own tree (474 flops). Delay buffers at the
branch heads bring each group's mean arrival to the partition pins' plus the partition's own insertion
from its slow timing view. On the placed abstract (ideal partition clock):

    clock: partition pins at 367.4 ps, west registers at 368.4 ps, east registers at 373.0 ps, channel registers at 363.8 ps

Global route in the 10.8 um west strip
======================================

The first global route of the top, on the placed abstract, did not converge::

    M2 overflow 42154, M3 74642, M4 8307, M5 52597, M6 1635, M7 13601, total 192936

The overflow lay in the west strip, 10.26 um of rows holding the 11,687 cells of the distributor, the
geometry sequencer and the register block, mostly on the vertical layers: nearly every net there runs
north-south. Layer reserves of 0.10 left 159,359; moving the geometry sequencer and the register block
into the north and south borders halved it but put the two 700 um apart (placement WNS -261 ps), and
was taken back.

The west strip was widened to 32.4 um (``setup(west_strip_um)`` in ``flow/wfbp_top/setup.tcl``),
which made the die 462.24 x 419.04 um in the first run. This misses the specification's 12 um limit on the space
between a partition and the die edge, and stands in ``signoff/pending``.

Run with the routed partition's views
=====================================

From synthesis, with ``build/wfbp_part/views`` (the routed partition):

- Clock tree: partition pins at 219.5 ps, the west strip's registers at 435.3 ps, the east strip's at
  353.5 ps, the channel registers at 423.7 ps, after 9 delay steps.
- After the tree's repair: WNS +7.6 ps, hold +10.0 ps, 17,880 instances.
- Global route: the overflow left the route after 44 extra iterations, at the cost of detours. After
  repair the stage read WNS -1,407 ps (TNS -290 ns) and hold -998 ps on global-route estimates, 21,860
  instances, 7.5% SLVT.
- Detailed route, tried on that database, stopped at once::

      [ERROR DRT-0073] No access point for u_part5/scan_out[0] (wfbp_part).

Causes and fixes
================

- **Detours.** The 313 input buffers that the global-route stage makes on the top's ports were
  placed at the ports, outside every fence, and legalized into the mouth of the central channel; each
  ``proj_`` net then ran 620 to 700 um out of its way (737 mm of wire against 472 mm in a placement
  trial), which gave the -1,407 ps. The fence joining now judges a new cell where it would land in the
  core (``join_fences`` in ``flow/wfbp_top/setup.tcl``); in the rerun 2,577 new cells joined their
  fences against 2,291.
- **Clock rule.** Global route counted each double-spaced clock net about 200 times over in the
  low-capacity cells beside partition pins and in the strips, so rerouting could not clear it; only
  the trunk and branches (``clock_*`` nets) keep the rule now.
- **Pin access.** The partition's pins are on M5 (vertical) and M6 (horizontal), on the partition's
  own tracks. At the top the columns stood 107.46 um apart, which is not a multiple of the 48 nm M5
  pitch, so columns 1 to 3 sat off the M5 tracks and the router found no access point on their pins.
  Columns now start on multiples of 0.432 um (the M5 pitch and the site width), which makes the
  channels 10.908 um and the die 462.564 x 419.058 um. The floorplan also asks for the rows on M6
  tracks, but ``place_macro`` left them at 10.800 and 214.938 um; that part has no effect yet.
- **Register window.** Balancing the top's registers to the partitions' registers (about 480 ps:
  a 220 ps trunk and 224 to 297 ps inside the partition, over the specification's 200 and 240 ps)
  gave -93.8 ps after the tree, all on ``vox_`` outputs, whose data must leave by 470 ps. Each register
  group now has a latest arrival (west 430, east 360, channels 430 ps), and the tree stage ended at
  +7.6 ps, hold +10.0 ps; the chain hops into partitions 0 and 4 lose about 45 ps of hold slack.

A wider west strip (43.2 um, a trial outside the flow) still needed 717 mm of wire, so the strip stays
at three channel widths; the east strip did not overflow.

The rerun with these fixes reached the tree at WNS +9.4 ps, TNS 0, hold +10.0 ps (detailed placement
+31.8 ps) and was stopped in global route, after 12 of its extra iterations against the overflow. An early sign-off run of the earlier global-route
database (``signoff run signoff/wfbp_top.toml --early``) passed lock, placement, constrained,
exceptions and sdc. The top has no detailed route, GDS or full sign-off yet.

Run with the partition rows on the M6 tracks
============================================

The floorplan read the M6 pitch with a pattern that ran on past the M6 line of the kit's track file to
its last line (M1, 0.036 um), so 10.8 um counted as on the grid and the rows stayed at 10.800 and
214.938 um; every one of the 6,904 M6 pin shapes of the eight partitions then lay 16 nm off the top's
M6 tracks. The pattern now stops at the end of its line, the partitions are placed by odb at 10.816
and 214.968 um (``place_macro`` moves a block onto the 0.27 um row grid, and the row and M6 grids meet
only every 8.64 um), and the floorplan stops if any partition pin shape is off its layer's tracks. On
the earlier database it stopped with::

    floorplan: 6752 of 6904 partition pin shapes off the top's M5 and M6 tracks

The die is 462.564 x 419.088 um. From the floorplan, with the routed partition's views:

- Detailed placement: WNS +35.0 ps, hold +3.2 ps, 17,265 instances.
- Clock tree: partition pins at 219.6 ps, west registers at 435.8 ps, east at 353.2 ps, channel
  registers at 423.8 ps after 9 delay steps; after the tree's repair WNS +7.0 ps, hold +9.8 ps,
  17,902 instances.
- Global route: 0 overflow from the first pass, 487,891 um of wire (737 mm in the run with the
  detours), 1 minute 41 seconds. The repair at this stage added 2,303 hold buffers at the 25 ps
  margin and ended at WNS -99.4 ps, TNS -979 ps, hold +15.2 ps, 20,686 instances, 6.4% SLVT.
  The worst endpoints are the scan hops into the partitions (``u_part7/scan_in[4]``, -106.7 ps):
  the flow times them at the functional period with ``scan_en`` free, so that they get hold repair;
  sign-off's func mode holds ``scan_en`` at 0 and its shift mode times them at 10 ns.

Scan shift and flat clock tree on the tree stage
================================================

``make -k check-scan-shift check-clock-tree CHECK_STAGE=4_cts`` on this run's tree stage (placement
estimates; the partition at its own tree stage):

- Scan shift: 68 chains, 61,977 flops, longest 924; every pattern out after exactly its chain
  length, every flop in its place (pass).
- Flat clock tree at SS: insertion 346.9 to 508.1 ps, skew 161.2 ps against 100 ps (fail). The
  partition pins are at 210.1 to 211.0 ps (200 ps in the budget) and the partition's registers 297.1
  ps after them (240 ps); the top's registers lie at 346.9 to 463.1 ps, the east strip earliest,
  since its ``vox_`` outputs must leave by 470 ps. These are estimates before routing.

Detailed route: no access point on one partition pin
====================================================

Detailed routing stopped in pin access, on the same pin of all eight partitions::

    [ERROR DRT-0073] No access point for u_part0/scan_out[2] (wfbp_part).

``scan_out[2]`` is an M5 pin of 24 x 84 nm on the partition's north edge, on an M5 track of the top,
east of the partition's clock pin; the seven other ``scan_out`` pins, ``scan_in``, ``scan_en`` and
``rst_core_n`` beside it have the same shape and spacing and get access points. ``pin_access`` alone
reproduces it in two minutes on the global-route database.

The first trials edited the partition's master in the loaded database (its obstructions, the clock
pin, the neighbours' shapes) with ``odb::dbBox_destroy`` and all still stopped on the same pins. They
tested nothing: printed again after the call, the boxes of a library master are unchanged, so every
trial ran on the unchanged partition. Of that set only the trials that changed no master shape stand
(non-default rules off, partitions moved one site, via-in-pin M5-M6, ``-via_access_layer M6``, the top
port of the same name or every standard cell of the top taken out).

Trials on a run-time copy of the partition LEF, read with the top's DEF into a fresh session, each
running ``pin_access`` (two minutes):

- unchanged LEF: DRT-0073 on ``scan_out[2]`` of all eight partitions;
- clock pin 24 nm wide (48.336 to 48.360 um), same height: pin access completes;
- clock pin 24 x 84 nm like its neighbours: completes;
- no M5 and M6 obstruction: completes;
- obstructions ending at 192.7 um, below the north pins: completes.

Cause: ``clk_core`` was drawn 0.048 um wide (``place_pin -pin_size {0.048 0.48}``, a remnant of the
double-width clock rule), a width that the kit's M5 width table (0.024, 0.120, 0.216 um and up) does
not allow. Fix: both levels draw their clock pins 0.024 um wide, and the floorplan check has a
``pin_widths`` item (every signal pin's width across its layer against the layer's width table),
which fails on the earlier partition database::

    check_floorplan: pin clk_core is 0.048 um wide on M5, not in its width table
    check_floorplan: FAIL pin_widths: 863 pin shapes, 1 at a width outside the layer's table

The partition was rebuilt from its floorplan with the narrow pin (same scripts otherwise).

Routed run with the narrow clock pins
=====================================

A trial outside the flow first routed the earlier global-route database, read from DEF with the LEF
copy whose clock pin is 24 nm wide: pin access passed and the detailed route converged to 0 markers
in 23 minutes (thread count 7). The ECO stage, tried on that routed copy, then failed to legalize its
263 delay cells (DPL-0036: the top's strips are fences, and a cell outside every group may not stand
in one; one cell in front of a partition input stood at the partition's centre). The stage now joins
new cells to their strip's fence and starts a cell at its load pin, outside any hardened block; the
next two trials legalized all 263 and routed the ECO to 0 markers.

From the floorplan, with the rebuilt partition's views (thread count 8):

- Detailed placement WNS +32.5 ps, hold +3.2 ps, 17,156 instances; after the tree +7.1 ps, hold
  +10.0 ps, 17,796 instances.
- Global route: 0 overflow, 478,458 um; WNS -71.9 ps on estimates (the scan hops into partitions, as
  before), hold +21.3 ps.
- Detailed route (19 minutes): 9,419, 2,415, 2,041, 162, 31, 19 ... markers, and 1 left after twenty
  passes; 430,826 um of wire.

The first full route of the top, with ``clk_reg`` 2.4 um east of ``clk_core``, had ended with two
markers, a short and a cut-spacing marker between ``clk_reg`` and VSS: the pin lay under the VSS M7
strap of the central channel, whose via stack puts an M5 pad 33 nm inside the pin's end. ``clk_reg``
now enters 2.4 um west of ``clk_core``, and the top's global placement stage stops if a supply shape
lies on a port pin's layer within 0.3 um inwards along its track (on the earlier database it named
``clk_reg`` alone).

The marker left in the rerun was an M3 spacing marker between the scan-enable branch ``net7482`` and
VSS, at the SE pin of ``u_collector/u_buffer_b.head[113]``, a flop under the east VSS strap beside
the M3 pad of the strap's via stack on the row's rail. The top's ECO stage
(``flow/wfbp_top/eco_stage.tcl``, the library stage with two additions) reroutes the nets that the
detailed route left with markers, and moves the cell whose pin lies nearest a marker along the rows,
to the nearest place that holds only fill and keeps its pins 0.2 um clear of every M7 strap:

- rerouting ``net7482`` alone left the same marker;
- moving the flop 3.5 um west and one row up and rerouting only its own nets left two shorts on M2
  with wires of other nets that crossed its new place;
- the stage now also takes off the wires of the nets whose pins span the new place (175 nets).

With both, the ECO route ended at 0 markers after four passes (876, 46, 26, 0). The stage also upsized
three leaf buffers of ``clock_west_3`` and put one delay cell before the one endpoint under the hold
margin; on its own extraction it read setup -65.0 ps (scan hops, timed at the functional period with
scan_en free), hold +15.3 ps and a worst clock-pin slew of 78.4 ps at TT, down from 80.7 ps.

Sign-off of the routed top
==========================

``signoff run signoff/wfbp_top.toml --record -j 12`` on the final database (flow commit 7867ea1),
with the rebuilt partition's views and sign-off report::

    PASS  routing      6 of 6 items passed, 416 s
    PASS  lvs          7 of 7 items passed, 686 s
    PASS  drc          3 of 3 items passed, 1849 s
    FAIL  slack        25 of 39 items passed, 65 s
    FAIL  clocks       11 of 16 items passed, 295 s
    FAIL  electrical   6 of 13 items passed, 65 s
    FAIL  ir           0 of 2 items passed, 478 s
    SIGNOFF FAIL wfbp_top (not signed off): 22 passed; failed: structure, crossings, ir, slack, clocks, electrical; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

- func: setup -57.5 ps at SS (``scan_in[62]`` to ``u_part7/scan_in[6]``, a scan hop through the
  partition's view; 39 endpoints, the others not read one by one), +69.6 ps at TT, +122.3 ps at FF; hold +38.1, +25.4 and
  +15.3 ps; output setup -22.9 ps on ``scan_out[30]``.
- shift: setup -8,544 ps at SS from ``scan_en`` (3,089 endpoints): the flow sets paths from scan_en
  false in every stage, so none of them timed it (the port feeds a delay cell and a
  buffer; the rest of the path was not read yet); hold -31.9 to -38.9 ps on input and output
  paths, and reset removal -35.9 ps, which the flow, timing the functional constraints alone, never
  repairs.
- Clocks: port skew 71.7 ps at SS against 50 ps (the east strip's port registers are held early for
  the ``vox_`` budget); clock-pin slew 78.4 ps at TT against 60 ps in the west strip.
- Electrical: slew up to 37.5 ns on the D pins of the two reset synchronizers' first stages, 91 pins
  over at SS: synthesis maps constants with ``hilomap -singleton``, so one TIELOx1 drives net ``_12_``
  with 275 pins (272 partition inputs and both synchronizer D pins); ``scan_out[67]`` without a port buffer.
- IR: 2.19% on VDD at ``u_part5`` against 2%; VSS not measured, since the configuration's VSS source
  points lie on no M9 wire of this die's mesh.
- Structure and crossings: ``reg_addr[1:0]`` unread; the reset crossing ``registers_reset`` to
  ``u_regs.u_core_reset_sync`` has no entry; the ``u_regs.*`` synchronizer entry takes in the
  register block's configuration copy, whose flops feed logic.
- DRC: 0 deck markers (258 rules, on the windows that sign-off drew); LVS: 0 shorts, 0 opens of 23,743
  signal nets; routing 430,826 um; power 279.7 mW on the workload at TT.

After the run, the configuration gained three entries and new VSS sources, each checked alone
(``signoff run ... --only``, flow commit 7867ea1):

- ``[[allow]]`` for ``reg_addr[1:0]``, which the interface ignores (byte address of word registers):
  structure 7 of 7 pass.
- ``[[crossing]]`` entries for the snapshot into the core's configuration copy (scheme qualified: the
  core copies it only on the synchronized request) and for ``registers_reset`` into
  ``u_regs.u_core_reset_sync`` (synchroniser): crossings passes but for the three pending rows that no
  longer had a miss, which were taken out.
- VSS source points 2 um west of the VSS pads' centres, on the VSS straps (the mesh pairs a VSS
  strap 2 um west of each VDD strap every 25 um; the old points lay on VDD straps): drop 2.15% on
  VSS at ``u_part3``, 2.19% on VDD, both against 2% (pending).

The project's checks on the final databases (``make -k checks``): scan shift passes at both levels
(68 top chains, 61,977 flops); flat clock tree 298.2 to 457.1 ps, skew 158.9 ps (fail); SLVT 5.7% top,
5.3% flat (pass); flat timing func SS setup -145.5 ps, FF hold +8.5 ps, shift SS setup -8,918.5 ps
and hold -47.8 ps (fail); RC and global-route correlation fail at the top. Every miss stands in
``signoff/pending``.

Both modes in the flow
======================

Read from the sign-off of the routed top (flow commit 7867ea1) and from trials of the tree and
global-route stages on the placed abstract (scratch runs, not in ``runs/``):

- **Scan enable in shift.** The -8,544 ps was no physical path: the shift constraints gave ``scan_en``
  an input delay on each clock (4 ns, 40% of the period, by the limits) and bounded every path between
  the two clocks by the functional crossings' 1 ns. A change timed against ``clk_reg`` and caught by a
  ``clk_core`` flop then had its 4 ns input delay inside the 1 ns bound::

      Startpoint: scan_en (input port clocked by clk_reg)
      Endpoint: u_part7 (rising edge-triggered flip-flop clocked by clk_core)
      Path Group: path delay
                           4000.0 4252.2 ^ input external delay
                           1000.0 1000.0   max_delay
                          -3440.5 -2440.5   library setup time
                                  -7066.0   slack (VIOLATED)

  A false path on those pairings failed sign-off's ``constrained`` check (``crossings/shift: clk_reg
  to clk_core: no bound on the paths to u_part0/scan_en ...``). In shift the tester drives both
  clocks from one timing set, so the shift constraints now time the paths between them as paths of
  the 10 ns period (*tudela-wfbp specification*, Scan). The early sign-off of the top's netlist then
  passes ``constrained``, ``exceptions`` and ``sdc``. The partition's own view puts 3.44 ns of setup at
  its ``scan_en`` pin (its internal enable tree); the top meets it at 10 ns with 1.96 ns to spare on
  placement estimates.
- **Shift hold and removal.** The flow read the functional constraints alone (with ``scan_en``
  free), which the partition's shift mode repeats but the top's does not: there the resets are data
  inputs and every port counts from the mean clock arrival. ``flow/wfbp_top/modes.tcl`` loads both
  modes as scenes (``SS``, ``FF``, ``TT`` for func, ``shift_SS`` ... for shift) in the tree repair,
  global route and ECO stages, so repair sees both. ``set_mode`` and ``read_sdc -mode`` do not switch to
  a mode that already exists in this OpenROAD (after ``set_mode func`` the current mode stayed
  ``shift``, and a second read of the functional file went into the shift mode; the functional scenes
  were then timed with ideal clocks); a scene of the mode made current does switch it. Scenes must
  stand before the estimation RC is set (``estimate_parasitics`` stopped on an assertion otherwise).
- **Tie cells.** Synthesis maps the top's constants with one tie cell per pin (327 TIELO cells; one
  TIELOx1 drove 275 pins before).
- **Port buffer.** The global-route stage puts a buffer between an output port and the flop that
  drives it (``scan_out[67]`` alone).
- **Long hops and hold repair at global route.** The first rebuild in both modes ended global route
  at -75.0 ps on a scan hop (``scan_in[26]`` to ``u_part3/scan_in[2]``, 300 um behind one buffer, 370 ps
  slew at the partition pin, where no limit applies), and its hold repair stopped after 2 cells for
  2,746 endpoints at an output port (``vox_tdata[42]``, -4.7 ps in shift at FF, func setup +13 ps). The
  stage now puts repeaters on nets over 200 um and leaves output ports out of hold repair. That run
  was stopped in detailed routing.

Rebuilt top, both modes (flow commit 54972e7, 8 threads, the partition rebuilt and signed off again on
the same flow: SIGNOFF PASS, 27 checks, its figures unchanged):

- Detailed placement WNS +27.4 ps, hold +2.5 ps, 17,172 instances. Tree: partition pins at 215.9 ps,
  west registers 431.0 ps, east 370.8 ps, channel 424.7 ps after 8 delay steps; after its repair WNS
  +4.9 ps, hold -4.7 ps (an output port), 18,898 instances, over both modes.
- Global route: 2,510 hold buffers at the 25 ps margin; WNS +2.3 ps, hold +16.3 ps on global-route
  estimates over both modes, 21,738 instances, 4.6% SLVT.
- Detailed route (20 passes): 4 markers, each between a signal and the M3 pad of a supply via stack
  at an M7 strap (``u_distributor/_00482_`` shorted to VDD at (29.30, 289.69); spacing to VSS at
  (28.84, 45.33), (460.87, 268.36) and (28.58, 286.22)).
- Routed ECO, first try: the stage moved the cell nearest each marker off the strap and took the wires
  of the 909 nets that crossed its new place; its route fell to 4 markers by the sixth pass and ended
  at 12 new ones (M2 end-of-line and shorts among ``u_geometry`` nets near (28.6, 327.6)), and the
  stage stopped (``eco: the router left 12 markers``). On its extraction before any change: setup
  -27.5 ps, hold -19.6 ps, clock-pin slew 83.8 ps at TT; 136 hold endpoints under 10 ps, all left
  (the worst ones output ports, ``vox_*`` in shift).
- Second try: the ECO takes the supply via stack out at a marker that a supply net takes part in
  (vias from M2 up and pads on M3 to M6 within 0.3 um; the rail keeps its stacks at the other straps).
  The route closed to 0 markers, but the stage's supply check failed (``PSM-0069 Check connectivity
  failed on VDD``; ``PSM-0039`` on the cells from x = 30.2 to 31.3 um in the row at 289.71 um): the
  window had also taken the M1-to-M2 via array, a single via object along the whole 31 um rail. The
  stage now keeps M1-to-M2 vias.
- Third try: the route closed to 0 markers again and VDD passed, but VSS failed (``PSM-0069``;
  ``PSM-0039`` on the cells from x = 452.9 to 462.0 um in the row at 268.38 um): the east edge's rail
  segment (452.8 to 462.0 um) reaches the straps through that one stack. The stage now keeps a stack
  that is its rail segment's only one and moves the nearest cell for that marker as before (three
  stacks taken out, the east marker's cell moved).
- Fourth try: three stacks taken out, the east marker's cell moved (203 nets rerouted); the route
  closed to 0 markers after 7 passes and both supply grids pass. On the ECO's own extraction: setup
  -27.7 ps, hold -19.6 ps (output ports, left), clock-pin slew 77.2 ps at TT (two leaf buffers
  upsized); 136 hold endpoints under 10 ps, no delay cell inserted (the ports left, the rest kept
  under the setup floor). 21,738 instances, 4.6% SLVT.

Sign-off of the rebuilt top
===========================

``signoff run signoff/wfbp_top.toml --record -j 10`` on the final database (flow commit 1bfe8f7)::

    PASS  lvs          7 of 7 items passed, 621 s
    PASS  drc          3 of 3 items passed, 2208 s
    FAIL  slack        35 of 49 items passed, 95 s
    FAIL  clocks       13 of 18 items passed, 321 s
    FAIL  electrical   7 of 14 items passed, 94 s
    OPEN  ir           0 of 2 items passed, 591 s
    SIGNOFF FAIL wfbp_top (not signed off): 24 passed; failed: slack, clocks, electrical; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record

Against the run at 7867ea1, structure and crossings now pass, and every shift setup, hold and
removal item passes. Many of the failed items were pending rows with no miss left under them
(sign-off fails such a row), taken out after the run. What still misses:

- func setup -27.7 ps at SS, 2 of 9,324 endpoints (``u_regs/u_core.configuration[32]`` to
  ``u_geometry/angle[15]``); TT and FF pass. Hold passes in func at every corner.
- shift output hold -4.4 / -6.6 / -14.0 ps at SS / TT / FF (7, 49 and 136 of 238 outputs, ``vox_``): they count from the
  mean arrival in shift, and from the clock pin with a 470 ps budget in func.
- Port skew 59.8 ps at SS against 50 ps (``u_collector`` at 298.8 ps against a mean of 358.6 ps; TT
  and FF pass); clock-pin slew 77.2 ps at TT against 60 ps (19 pins, ``u_regs/u_core.configuration[187]``).
- Slew: 80 pins over 320 ps at SS (repair buffers on long nets, ``place7112/Y`` 389.6 ps), 9 at TT
  and FF; the tie-cell slews are gone.
- IR with the 50 um bump plan: 2.19% VDD, 2.15% VSS (the configuration at this commit).
- DRC 0 deck markers, LVS 0 shorts and 0 opens, routing 455,550 um, power 279.7 mW.

IR and the bump plan (``signoff run ... --only ir`` on the same database, scratch configurations):
50 um between a rail's bumps on both axes plus a VDD column at the east edge left VDD at 2.19% and VSS
at 2.15%, so the drop does not come from the edge; a staggered 25 um grid (VDD and VSS alternate every
25 um along a row and swap in the next row, 25 um north) read 1.56% on VDD (``u_part1``) and 1.44%
on VSS, and is now the configuration's plan.

The project's checks on the final databases (``make -k checks``): scan shift passes at both levels
(68 top chains, 61,977 flops); flat clock tree 319.7 to 456.4 ps, skew 136.7 ps (fail, was 158.9 ps);
SLVT 4.5% top, 5.3% flat (pass); flat timing func SS setup -27.7 ps, shift SS hold -32.0 ps (fail);
outline (west strip) and RC correlation fail as before.

After the stale pending rows were taken out and the 25 um bump plan went into the configuration,
``signoff run signoff/wfbp_top.toml --only ir,slack,clocks,electrical,goals --record`` on the same
database::

    OPEN  electrical   7 of 13 items passed, 83 s
    OPEN  slack        35 of 39 items passed, 83 s
    OPEN  clocks       13 of 16 items passed, 213 s
    PASS  ir           2 of 2 items passed, 538 s
    OPEN  goals        0 of 1 items passed, 0 s

Every item that fails there stands in ``signoff/pending``; the full run was not repeated with this
configuration.

Calibrated RC and the east strip's clock
========================================

Read from the sign-off at flow commit 1bfe8f7 and from its databases (scratch sessions, not in
``runs/``):

- **RC.** The routed top's M7 read 36.1% and M5 18.3% more capacitance than the technology's
  estimation RC gave (``make check-rc-correlation``), so the global-route stage estimated the
  register-block path (``u_regs/u_core.configuration[32]`` to ``u_geometry/angle[15]``: a 29.8 fF
  hop behind a BUFx3, 114.6 ps) above zero and repaired nothing on it, and left 80 pins over the
  320 ps slew limit. ``scripts/calibrate_rc.py`` writes ``flow/wfbp_top/rc.tcl`` from that
  check's table (each layer's extracted ohms and femtofarads per micron; ``set_wire_rc -signal``
  their length-weighted mean), and the top's global-route stage reads it; the stages before keep the
  technology's values, to which the clock tree's delay steps are set.
- **East strip.** The ``vox_`` outputs kept 54.1 ps of func setup at SS (``vox_tdata[100]``) but
  missed hold in shift, where they count from the mean arrival: at FF the collector's registers
  were clocked at 198.7 ps against the reference register's 237.9 ps, with 35.2 ps of clock-to-port
  delay. The same 60 ps early arrival failed the port registers' skew at SS. Two more delay steps
  (the group's limit 414 ps on the tree stage's estimate, from 360) give about 45 ps at SS.
- **Clock-pin slew.** The 19 slow clock pins lay on two leaves of the west strip whose 25 loads
  spanned up to 66 um; the leaf clusters go to 20 sinks within 30 um.

Rebuilt top (flow commit af0c366, 8 threads, from synthesis; the partition unchanged):

- Tree: four east delay steps (the east registers at 413.9 ps on the stage's estimate). The tree
  repair stage, on placement estimates, read the ``vox_`` outputs at -171 ps and left them at
  -23.0 ps after 1,535 resizes.
- Global route, on the calibrated RC: WNS -46.9 ps at ``vox_tdata[125]`` (137 endpoints, all
  ``vox_`` outputs), hold +18.0 ps. The clock nets read about twice their extracted load there
  (``clock_trunk_0``: 24.5 fF against 10.7 fF), so the ``vox_`` outputs' launch clock stood about
  60 ps late on the estimate; the register-block path was repaired.
- Detailed route: 2 markers, M3 spacing to VSS at (28.868, 44.836), taken out with their supply
  stack in the ECO.
- Routed ECO, first try: on extraction, setup +15.8 ps, hold +1.8 ps, clock-pin slew 81.0 ps at TT
  (4 distributor flops at the far end of ``clknet_leaf_93``, 99.9 um long: the tree builder had
  put 16 register-block flops at y 78 to 87 um and 4 distributor flops at y 177 um on one leaf).
  The stage upsized two leaf drivers and put two delay cells in front of one endpoint,
  ``u_regs/u_core.configuration[112]`` SI: with six scenes, the endpoint came back once for each
  scene in which it was under the margin. Their nets left a short on M2 with a register-block net
  that twenty router passes kept (``eco: 1 router markers``); the stage stopped.
- Second try: the top's ECO keeps each endpoint's worst path alone, and splits every slow leaf
  (no clock buffer on its upsizing list). Two leaf splits, one delay cell, 0 router markers; setup
  +15.8 ps, hold +1.8 ps, clock-pin slew 56.0 ps at TT. 21,792 instances, SLVT 3.8%.

``signoff run signoff/wfbp_top.toml --record -j 10`` on that final database::

    FAIL  slack        39 of 43 items passed, 70 s
    OPEN  electrical   7 of 13 items passed, 70 s
    FAIL  clocks       14 of 18 items passed, 303 s
    PASS  ir           2 of 2 items passed, 686 s
    PASS  lvs          7 of 7 items passed, 691 s
    PASS  drc          3 of 3 items passed, 2383 s
    SIGNOFF FAIL wfbp_top (not signed off): 25 passed; failed: slack, clocks; open: electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

Setup +15.8 ps and hold +3.9 ps: every slack item passes in both modes at every corner, and the
slack group failed only on its pending rows, which had nothing left under them. The clock-pin
slew passes. Still missing:

- Port skew 62.0 ps at SS and 52.0 ps at TT: the four distributor flops that the ECO's split buffer
  took off ``clknet_leaf_93`` (``u_distributor/sample_data[219]`` at 431.9 ps against a mean of
  369.9 ps). Driven from the long leaf net, they came one buffer later than the rest of the tree.
- Slew over 320 ps on 56 pins at SS and 28 at TT and FF: the scan enable's nets to the top's reset
  flops (``part_reset_n[0]`` SE 424.8 ps; repair passed over them, since func holds ``scan_en``
  low), and repeater hops of about 107 um along the channel between the partition rows on M2 (the
  scan hop into ``u_collector/u_buffer_b.head[56]`` SI read 218 ps on the global-route estimate
  and 375 ps signed off).
- IR 1.56% VDD and 1.44% VSS, DRC 0, LVS 0 shorts and 0 opens, 456,110 um of wire, power 280 mW.

The project's checks on that final database (``make -k checks``): flat clock tree 365.1 to
460.7 ps, skew 95.6 ps (pass; was 136.7 ps); RC correlation of the top within 1.7% on every layer
against its own estimation RC (pass); flat timing func SS +15.8 ps setup, shift FF hold -6.1 ps on
``vox_`` outputs (fail: the flat mean arrival, taken over the partitions' registers as well, stands
later than sign-off's); scan shift and SLVT (3.8% top, 5.2% flat) pass; outline fails as before.

Slew in both modes, and the split leaves' parent
================================================

From the sign-off at flow commit af0c366:

- **Slew.** Global routing's repair ran with the functional mode current, where ``scan_en`` is
  held low, and passed over the scan enable's nets as constant; the stage's own estimate still read
  514.5 ps at ``wire5340`` A and 463.7 ps at ``part_reset_n[0]`` SE when it ended. It now repairs in
  each mode, with a 45% slew margin on the global-route estimate (the worst long hop read 1.7
  times its estimate signed off).
- **Port skew.** The ECO's split buffer, driven from the end of the long leaf net, added a level
  for its four port registers. A split buffer now hangs on the leaf's parent net, as a sibling of
  the leaf.

Rebuilt from global route (flow commit 2fb9194, 8 threads): repair found 988 slew violations in
shift and 86 in func on the second pass (770 and 9 buffers), and no pin over the limit in either
mode on the stage's estimate at its end; WNS -46.9 ps (the ``vox_`` outputs, as before), hold
+17.4 ps, 22,377 instances. Detailed route: 1 marker (M3 spacing to VSS), cleared in the ECO with
its supply stack. The ECO: two leaf splits on ``clknet_3_1_0_clock_west_3``, three delay cells
(the split leaves' neighbours on the scan chain, hold -7.4 ps at worst before), 0 router markers;
setup +11.6 ps, hold +12.1 ps over the six scenes, clock-pin slew 40.0 ps at TT.

``signoff run signoff/wfbp_top.toml --record -j 10`` on that final database::

    OPEN  electrical   7 of 13 items passed, 56 s
    FAIL  slack        39 of 43 items passed, 57 s
    FAIL  clocks       16 of 19 items passed, 303 s
    PASS  ir           2 of 2 items passed, 514 s
    PASS  lvs          7 of 7 items passed, 536 s
    PASS  drc          3 of 3 items passed, 2066 s
    SIGNOFF FAIL wfbp_top (not signed off): 25 passed; failed: slack, clocks; open: electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

Setup +11.6 ps and hold +8.3 ps; slack and clocks failed only on pending rows with nothing left
under them: port skew and clock-pin slew pass at every corner. Wire 456,755 um, power 280.0 mW. One pin stayed over the slew limit at every corner:
``wire7555`` A at 352.3 ps, the end of a 108 um scan hop from ``wire11717`` (BUFx24) that the
detailed route took along the channel between the partition rows on M2 (``u_collector`` to
``u_distributor``, 116.3 ps of wire delay). The project's checks: flat clock tree 366.2 to
456.7 ps, skew 90.5 ps (pass); RC correlation of the top within 2.9% (pass); flat timing shift FF
hold -5.6 ps on ``vox_`` outputs (fail, as above); SLVT 4.3% top, 5.2% flat.

The routed ECO now reads the slew of every long standard-cell net on extraction in all six scenes,
and puts a repeater halfway between the driver and its loads on each net over 290 ps, moved off a
partition to its nearest side (flow commit a6b1d9f). On the same route it split three nets
(``net11714`` at 352.3 ps, ``net11707`` at 304.6 ps, and one in the west strip at 290.1 ps; the two
hops' repeaters stand in the channel at (191.7, 213.3) um), routed to 0 markers, and read no pin
over the limit in either mode; setup +11.6 ps, hold +12.1 ps. The stage was run once in a scratch
folder on the same route with the committed script and 8 threads, and its database taken into the
build; ``make wfbp_top-final`` then ran the final stage alone.

Sign-off of the top at a6b1d9f
==============================

``signoff run signoff/wfbp_top.toml --record -j 10`` on the final database with the ECO's three
repeaters::

    PASS  electrical   13 of 13 items passed, 75 s
    PASS  slack        39 of 39 items passed, 76 s
    PASS  clocks       16 of 16 items passed, 231 s
    PASS  ir           2 of 2 items passed, 555 s
    PASS  lvs          7 of 7 items passed, 588 s
    PASS  drc          3 of 3 items passed, 1945 s
    OPEN  goals        0 of 1 items passed, 0 s
    SIGNOFF OPEN wfbp_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

- Setup +11.6 / +112.3 / +163.0 ps at SS / TT / FF in func (``u_regs/u_core.configuration[32]``
  to ``u_geometry/angle[15]``, the path that missed by 27.7 ps before); ``vox_`` output setup
  +15.3 ps at SS. Shift setup +1,728.7 ps at SS (``scan_en`` to ``u_part7``).
- Hold +40.5 / +24.4 / +14.0 ps in func; in shift +31.6 / +17.4 / +8.3 ps, the worst at FF on
  ``vox_tdata[42]``. Removal +34.9 ps at FF.
- Port skew 22.3 ps at SS (limit 50); clock-pin slew 40.0 ps at TT (limit 60); no pin over a slew
  limit.
- IR 1.56% VDD, 1.44% VSS; DRC 0 deck markers; LVS 0 shorts and 0 opens; 456,751 um of wire; power
  280.0 mW (272.1 mW of it the partitions' own runs); 22,716 instances, 225,257 cells over all
  levels.
- Open: ``bench_rays_per_cycle`` 7.816 against 15.2, the locked goal written for two lanes per
  partition (pending since the first synthesis).

The project's checks on this database (``make -k checks``, then ``make check-grt-correlation``):
scan shift (68 chains, 61,977 flops), flat clock tree (366.2 to 456.7 ps, skew 90.5 ps), SLVT (4.3%
top, 5.2% flat) and the top's RC correlation (within 3.0%) pass; flat timing passes func at SS and
FF and shift at SS, and misses shift hold at FF by 5.6 ps on ``vox_`` outputs; global-route WNS
-46.9 ps against +11.6 ps (58.5 ps apart); the outline misses as before. Each miss stands in
``signoff/pending``.
