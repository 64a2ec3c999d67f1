======================
Top's west strip width
======================

The west strip holds the distributor, the geometry sequencer and the register block. The specification
allows at most 12 um between a partition and the die edge. The first global route at 10.8 um overflowed
192,936 edges, and the strip stood at 32.4 um (three channel widths) until flow commit 32af604, which
built it at 23.76 um, the widest that keeps the die within the die-area goal (section The 23.76 um strip).
Attempt 7 (variant d) then went into the flow at 16.416 um, the narrowest strip that has routed (section The
16.416 um strip in the flow). The runs below look for the cause in the strip's nets and in the congestion map,
and try the fixes at 10.8 um and at wider strips.

How the runs were made
======================

Every run went from the floorplan through detailed placement with the stage scripts of a scratch copy
of ``flow/`` (top flow commit a6b1d9f, the partition's views of 2c82e22, the top's synthesis netlist of
the last landing, 4 threads). Global route was then run straight on ``3_place.odb``, without the clock
tree, its repair and the global-route stage's buffering and hold repair: the layers and adjustments of
the global-route stage (M2 0.45, M3 0.35, M4 0.15, M5 to M7 0.05), ``-allow_congestion``, and the
clock nets left out (``-skip_large_fanout_nets 500``), since they have no tree yet. So that each try
took seconds, every run was compared after two of the router's extra iterations, and the narrowest
clean-looking width was then routed with up to 50. A full-iteration route of the 10.8 um floorplan
stopped in the third extra iteration with GRT-0228 (an edge usage of 65,535).

The congestion pictures (south at the bottom, horizontal overflow on the left, vertical on the right,
partitions in grey and fences in blue) were drawn from the router's congestion report, which holds its
first 20,000 markers only, so they show where the overflow lies, not how much there is.

What crowds the strip
=====================

With the present floorplan the strip is stacked from the south as register block (0 to 92 um),
distributor (92 to 327 um) and geometry sequencer (327 to 419 um), and the ``proj_`` pins spread over
the whole west edge. The chain inputs of the two west partitions are fixed by the partition: 86 to
122 um for ``u_part0`` and 297 to 333 um for ``u_part4``. The nets with a pin in the strip were counted
where they cross a horizontal line (placement ``3_place.odb`` of the 10.8 um run):

.. list-table::
   :header-rows: 1

   * - Nets crossing y = 240 um
     - Count
   * - Inside the distributor
     - 295
   * - Chain beats to both west partitions (through placement buffers)
     - 228
   * - Configuration from the register block to the geometry sequencer
     - 176
   * - ``proj_`` pins to the distributor
     - 143
   * - Others
     - about 65

Up to 907 nets cross one line, against about 500 vertical tracks in the strip after the reserves (M3
185, M5 203, M7 about 130). Three things add to the load that the logic itself needs:

- Synthesis merged the chain A and chain B registers, which always load the same values, so each of
  the 283 chain bits is one net from one register to ``u_part0`` and ``u_part4``, 245 um apart. That
  part is fixed by the two partitions' pins.
- The configuration bus runs the whole length of the distributor from the south end to the geometry
  sequencer at the north end, and the 256-bit header then runs back south to the chain registers.
- The ``proj_`` pins are placed before any cell is, so their order and spread have nothing to do with
  where the distributor's bit slices land.

The congestion map showed one more cause: bands of horizontal overflow over the partitions of both
rows. Those nets are scan hops of chain 66 between the west and the east strip. The chain takes the
184 easternmost flops of the west strip and the 683 of the east strip, and ``order_chain`` splits its
flops at the median x, which lies in the east strip, so the northbound half interleaves flops of both
strips by height and hops 85 times across the die. No horizontal layer is free over a partition
(M2 to M6 are blocked, and M8 carries power), so each hop must find a channel, through the strip's
vertical tracks.

M7 over the first column of partitions is free, but a net of the strip can reach it only on a
horizontal layer over the partition, and there is none between M2 and M7. It helps only nets that
leave the strip at a channel, so it was not tried.

Attempts
========

Attempt 1: ``proj_`` pins beside the distributor
------------------------------------------------

The west pins were held to the middle fifth of the edge (168 to 251 um), level with the middle of the
distributor, with the fences unchanged. The distributor's own nets and the configuration bus still
cross the strip, and the overflow fell by 3% (picture ``top_strip_a1.png``).

Attempt 2: fences by data flow
------------------------------

The geometry sequencer moved next to the register block (register block 0 to 84 um, geometry sequencer
84 to 176 um, distributor 176 to 419 um), so that the configuration bus stays short and the header
enters the distributor at its south end, and the ``proj_`` pins were held to 180 to 260 um, at the
south end of the distributor, where the header and the samples meet. The worst crossing fell from 907 to
745 nets (attempt 3's placement) and the overflow by 43%. The distributor's crop adder (``centre_plus``, a 30-bit ripple
carry) then read -62.6 ps after placement, against +32.1 ps before.

Attempt 3: scan chain turns at the gap between the strips
---------------------------------------------------------

On top of attempt 2, ``order_chain`` turns a chain at the widest gap in x between its flops when
that gap is over 50 um, so chain 66 runs north through its flops of the west strip and south through the
east strip: 7 changes of strip instead of 93. The horizontal overflow over the partitions went away,
M2 fell from 40,742 to 7,327, and the total to 60,791 (picture ``top_strip_a3.png``). The vertical
overflow that is left lies in the strip between the two partitions' chain inputs, where the chain beats
and the distributor's own nets cross.

.. list-table:: Overflow after two extra iterations, by layer
   :header-rows: 1

   * - Run
     - Strip (um)
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Total
     - Placement WNS (ps)
   * - Present floorplan
     - 10.8
     - 52,835
     - 77,494
     - 8,925
     - 28,249
     - 3,221
     - 4,343
     - 175,067
     - +32.1
   * - Present floorplan
     - 11.664
     - 37,822
     - 70,837
     - 6,302
     - 22,258
     - 2,912
     - 3,163
     - 143,294
     -
   * - Attempt 1, pins
     - 10.8
     - 43,262
     - 79,998
     - 7,262
     - 30,291
     - 3,557
     - 5,620
     - 169,990
     - +14.4
   * - Attempt 2, fences and pins
     - 10.8
     - 40,742
     - 37,236
     - 6,227
     - 10,780
     - 1,219
     - 3,148
     - 99,352
     - -62.6
   * - Attempt 3, fences, pins and scan order
     - 10.8
     - 7,327
     - 36,228
     - 2,151
     - 10,196
     - 1,045
     - 3,844
     - 60,791
     - -62.6
   * - Attempt 3
     - 11.664
     - 4,479
     - 21,961
     - 2,427
     - 9,166
     - 745
     - 1,886
     - 40,664
     - -32.5
   * - Attempt 3
     - 13.824
     - 213 (30 iterations)
     - 314
     - 225
     - 189
     - 32
     - 168
     - 1,141
     - -43.8
   * - Attempt 3
     - 16.416
     - 2,057
     - 1,471
     - 259
     - 682
     - 351
     - 314
     - 5,134
     - +22.7
   * - Attempt 3
     - 21.6
     - 1,698
     - 3
     - 679
     - 3
     - 169
     - 1
     - 2,553
     - +40.7

None of the attempts closes at 12 um or less. Attempt 4 is below.

Narrowest strip that closes
===========================

With attempt 3's floorplan, 16.416 um is the narrowest strip tried that closes: the global route with up to
50 extra iterations reached 0 overflow on every layer after 22 of them (3 minutes 55 seconds, 509,635 um
of wire), on a die of 446.580 x 419.088 um (picture ``top_strip_16p416.png``, after two iterations).
At 13.824 um, 1,141 edges were still over after 30 iterations (15 minutes), and at 11.664 um 40,664
after two. Placement slack at 16.416 um was +22.7 ps, hold -6.2 ps before repair.

Widths are multiples of 0.432 um, so that the partition columns stay on the M5 tracks and the site grid.
The clock pins move with the columns, and at 11.664 um ``clk_reg`` landed on the VSS via stack of a
channel strap, which the global placement stage's check stopped. The floorplan now keeps ``clk_core``
3.7 to 8.0 um east of a VSS strap centre (2.7 um plus a multiple of 8.64 um), so that both pins stay
clear of the stacks at any strip width.

The 16.416 um strip, built and routed
=====================================

The flow at flow commit a8e6d2f built the top with attempt 3's floorplan and a 16.416 um strip from
synthesis through detailed route (8 threads). Figures from its stage reports and the ECO's extraction::

    4_cts            setup -24.6 ps   hold +9.9 ps   82.0%   18,907 instances
    global route     0 overflow on every layer; setup -47.6 ps, TNS -80.6 ps, hold +22.8 ps
                     (repair left 4 endpoints, the crop adder's centre_plus registers among them)
    5_route          0 router markers
    extraction       setup -183.2 ps (func, SS), hold +0.2 ps

The worst paths on extraction are the chain outputs of the distributor into the north-row partition
``u_part4`` (``chain_in_data[171]`` -183.2 ps, ``[182]`` -182.9 ps, ``[167]`` -152.1 ps, eleven under
-40 ps) and ``scan_out[3]`` (-65.2 ps). The worst path runs through eight repeaters at (14.3, 87.5),
(40.8, 9.5), (116.6, 54.8), (116.6, 166.1), (19.0, 207.4), (114.3, 225.7), (114.3, 336.7) and
(63.0, 410.1) um: with the strip full, its nets take the channel between the first and second columns,
cross back in the middle channel, and most of each 100 um hop lies on M2 and M3 (the guides of the last
net: 104 um on M3, 58 um on M2, 10 um on M4), each hop 36 to 68 ps of wire with 110 to 207 ps of slew.
The ECO repairs hold, not setup, so the run was stopped there. The same top at 32.4 um read +10.9 ps
before its ECO (flow commit a6b1d9f).

The flow then built the top with the 32.4 um strip and the floorplan and scan order of flow commit
a6b1d9f again, until the 23.76 um strip below. A narrower strip needs the north-row partitions' chain inputs reached without the
channels, for example by mirroring the north row so that its chain pins face the middle channel, or
repeaters fenced in the strip on M4 and above; neither was tried.

Attempt 4: chain registers for each row
=======================================

The 16.416 um strip failed on the chain nets into the north row, each driven by one register that
synthesis had merged from the distributor's chain A and chain B registers. This attempt cloned
each such register, with its output inverter, in the floorplan stage (243 registers), so that the
chain B copy can stand at ``u_part4``'s chain inputs and the chain A register near ``u_part0``'s. It
started from attempt 3's floorplan and scan order, with the flow of this commit otherwise
(the clock tree, the global-route stage with its repair, 8 threads), so unlike attempts 1 to 3 it was
judged after the stage's full global route of up to 50 extra iterations and its repair.

.. list-table:: Global route after the tree, by layer
   :header-rows: 1

   * - Run
     - Strip (um)
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Total
     - Tree stage WNS (ps)
     - Global-route WNS (ps)
   * - Clones, ``proj_`` pins over 80 um
     - 16.416
     - 0
     - 1
     - 0
     - 4
     - 4
     - 3
     - 12
     - -24.6
     - not reached
   * - Clones, ``proj_`` pins over 120 um
     - 16.416
     - 1
     - 21
     - 2
     - 27
     - 3
     - 29
     - 83
     - -22.6
     - not reached
   * - Clones, ``proj_`` pins over 120 um
     - 17.28
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0 (36 iterations)
     - -26.2
     - -337.4 (TNS -123,405.8)

With the pins over 80 um, the 12 edges left after 50 iterations lay along the west edge at
y = 219 um, in the middle of the ``proj_`` pins, where the pin nets turn north and south. Spread over
120 um, the pins cleared that spot, and the overflow moved into the register block at y = 62 to
66 um, over the whole strip width (picture ``top_strip_a4_16p416.png``, vertical markers in black
and horizontal in red, drawn 4 um wide). At 17.28 um the route closed, but with 12% more wire than
the 32.4 um strip (564,884 against 503,214 um). Repair after the route began at -825.1 ps with 2,287
failing endpoints and ended at -337.4 ps. The worst endpoints were the clones' own inputs
(``chain_b_data[254]``) and ``u_part0``'s chain inputs. The clones double the long nets from the
distributor's logic, which now reach two registers 150 to 200 um apart in the strip, and the
detours that the router takes to close the strip cost more than the clones save. Neither run went
on to detailed routing, and the clones are not in the flow.


Attempt 6: the distributor out of the strip
===========================================

Attempts 1 to 4 left the distributor's own nets and the chain beats crossing the same lines of the strip. This
attempt took the distributor out of the strip, so that the strip would carry only the chain beats to the two west
partitions' inputs: the distributor in the first vertical channel (between ``u_part0`` and ``u_part1``) from 110 um
below to 110 um above the central channel, the geometry sequencer in the same channel south of it, the register
block in the south border west of that channel, the ``proj_`` pins on the west edge within 20 um of the central
channel, and a strip of 11.664 um (die 441.828 x 419.088 um). A first try with fences of several boxes each (the
distributor also along the central channel) stopped in detailed placement with a crash in the legalizer's group
placement (signal 11 in ``dpl::Opendp::prePlaceGroups``); the global placer takes a fence's bounding box as its
region (7,681 um2 for the distributor's three boxes of about 1,900 um2), so every fence here is one rectangle.

It was made as attempts 1 to 3 were: a scratch copy of flow commit ef64629 with only the floorplan's fences, pin
window and strip width changed, the partition's views of that commit, synthesis through detailed placement at 4
threads, then global route straight on ``3_place.odb`` with the stage's layers and adjustments, the clock nets
left out and ``-allow_congestion``.

.. list-table:: Overflow by layer, attempt 6 at 11.664 um
   :header-rows: 1

   * - Extra iterations
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Total
     - Wire (um)
   * - 2
     - 17,097
     - 2,358
     - 28,755
     - 1,017
     - 9,710
     - 261
     - 59,198
     - 465,249
   * - 50 (1 h 31 min)
     - 10,019
     - 8,563
     - 6,765
     - 1,392
     - 2,067
     - 390
     - 29,196
     - 760,977

Placement WNS was -24.8 ps (TNS -59.9 ps). The vertical overflow in the strip was gone (11 vertical markers
there after two iterations), but the overflow moved to the ways between the first channel and the west
edge (picture ``top_strip_a6.png``, after 50 iterations: the distributor in green, the register block along the
south border, markers over ``u_part0`` and ``u_part1``). Of the report's first 20,000 markers after 50
iterations, 7,116 were ``chain_data`` nets over ``u_part0`` and 3,663 over ``u_part1``, and 2,390 ``proj_data``
nets over the two. The chain beats into ``u_part0`` and ``u_part4`` and the ``proj_`` nets must reach pins on
the partitions' west edges, and from the first channel the only horizontal ways there are the central channel and
the two borders; the hops from ``u_part0`` to ``u_part1`` (``chain_data``, ``res_``, ``stat_``) must also cross the
first channel through the distributor's own nets. It is worse than attempt 3 at 13.824 um (1,141 edges after 30
iterations), and it did not go on to the clock tree.

What limits every attempt is then the same set of nets: the 256-bit stream with its tag and lanes, which enters
at the west edge and must leave the distributor for two partition edges 190 um apart. A strip of 12 um holds
either the distributor's own nets or those crossings, not both. Attempt 7 moves the partitions' ``chain_in_``
pins towards the central channel.

Attempt 7: chain inputs facing the central channel
==================================================

Attempts 1 to 6 kept the partition's chain inputs in the middle of its west edge, so that the two west partitions'
inputs lay 190 um apart in the top and every beat ran along the strip to both. This attempt moves the partition's
``chain_in_`` pins to the north end of its west edge (local y 148.1 to 188.3 um, two M6 tracks apart; flow commit
fe6885e, ``flow/wfbp_part/floorplan.tcl``). The north row is mirrored about x, so in the top ``u_part0``'s inputs
lie at 158.9 to 199.1 um and ``u_part4``'s at 219.9 to 260.2 um, either side of the central channel. The partition
was built again with those pins through its final stage and views (8 threads), but not signed off:

.. code-block:: text

    stage           wns_ps   tns_ps   hold_ps  util_pct
    3_place         60.4     0.0      -15.6    50.1
    4_cts           5.2      0.0      10.0     52.6
    5_global_route  15.6     0.0      4.0      52.6
    5_eco           -11.8    -11.8    9.1      52.7
    6_final         -7.0     -7.0     4.9      52.7

On its final database and the flow's extraction (OpenSTA, functional mode at SS) the one failing endpoint was
``u_chain.beat_data[223]`` at -13.4 ps, from ``chain_in_data[223]``: 29.1 fF on the port's net to the register and two
hold buffers (``HB4xp67``) that the input's hold budget asks for. The release run's partition, with the pins in the
middle of the edge, read +21.6 ps.

The top's floorplan changed with it: the distributor fenced around the central channel, the geometry sequencer in
the strip south of it and the register block in the south border beside the strip's south end, at its pins, so that
the configuration bus to the sequencer stays short. The first placement of that floorplan stopped in detailed
placement (``DPL-0036``) on seven configuration buffers that repair had put over ``u_part0``, 86 um from the nearest
site outside every fence; a cell over a partition now joins the nearest fence when no channel is nearer
(``join_fences`` in ``flow/wfbp_top/setup.tcl``).

Each variant was judged as attempts 1 to 3 were: a scratch copy of the flow with the placed partition abstract of
these pins, the top from floorplan through detailed placement at 4 to 6 threads, then global route straight on
``3_place.odb`` with the stage's layers and adjustments, the clock nets left out and ``-allow_congestion``, after 2
extra iterations and then after up to 30. Variants:

- a: distributor from 100 um below the central channel to 120 um above it, ``proj_`` pins within 40 um of the
  channel;
- b: as a, with each ``proj_data`` pin level with ``u_part0``'s ``chain_in_data`` pin of the same bit, so that the
  sample register, the beat multiplexer and the chain register of a bit can line up across the strip;
- c: as b, with the geometry sequencer up to 60 um below the channel and the distributor from there to 150 um above
  it, so that the header enters at the south end of the beats;
- d: as c, with the register block back in the strip's south end (0.54 to 75 um).

.. list-table:: Overflow by layer, attempt 7
   :header-rows: 1

   * - Variant
     - Strip (um)
     - Extra iterations
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Total
     - Wire (um)
     - Placement WNS (ps)
   * - a
     - 11.664
     - 2
     - 1,409
     - 15,850
     - 1,701
     - 8,882
     - 1,075
     - 1,270
     - 30,187
     - 356,916
     - -59.5
   * - a
     - 12.96
     - 2
     - 1,513
     - 10,913
     - 1,441
     - 6,362
     - 688
     - 1,664
     - 22,581
     - 362,852
     - -65.2
   * - a
     - 13.824
     - 2
     - 1,255
     - 7,219
     - 618
     - 3,698
     - 413
     - 843
     - 14,046
     - 352,853
     - -27.2
   * - a
     - 13.824
     - 30
     - 4,523
     - 2,342
     - 1,944
     - 514
     - 1,343
     - 287
     - 10,953
     - 618,854
     - -27.2
   * - b
     - 11.664
     - 2
     - 509
     - 5,959
     - 486
     - 3,097
     - 465
     - 863
     - 11,379
     - 345,117
     - -66.5
   * - b
     - 11.664
     - 30
     - 1,457
     - 1,639
     - 599
     - 361
     - 271
     - 190
     - 4,517
     - 531,473
     - -66.5
   * - c
     - 11.664
     - 2
     - 580
     - 3,524
     - 379
     - 2,375
     - 377
     - 520
     - 7,755
     - 340,867
     - -31.6
   * - c
     - 11.664
     - 30
     - 2,393
     - 1,133
     - 1,372
     - 148
     - 588
     - 83
     - 5,717
     - 529,834
     - -31.6
   * - d
     - 11.664
     - 2
     - 3,465
     - 4,022
     - 1,129
     - 2,353
     - 301
     - 592
     - 11,862
     - 323,118
     - -37.0
   * - c
     - 12.96
     - 2
     - 683
     - 3,588
     - 501
     - 1,976
     - 194
     - 559
     - 7,501
     - 350,341
     - -31.4
   * - c
     - 14.688
     - 30
     - 95
     - 244
     - 14
     - 80
     - 6
     - 50
     - 489
     - 352,163
     - -14.6
   * - c
     - 16.416
     - 24 (0 left)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 324,089
     - -12.9

The placement WNS of these runs rests on the placed partition abstract, whose clock is ideal, so it is not comparable
with the flow's. With variant a the worst lines of the strip lay between 140 and 240 um, where the beats to both rows
(``chain_data``, 252 to 321 markers in each 20 um band), the ``proj_data`` nets (up to 181) and the header (up to
197) crossed. Aligning the ``proj_data`` pins (b) took the samples out of most of those lines, and ending the sequencer
60 um below the channel (c) took the header out of the lower ones; what is left is the beats themselves. Every bit's
chain register drives one pin below the central channel and one above it, so each of the 283 bits crosses the strip
between ``u_part0``'s top pin and ``u_part4``'s bottom pin, and the mirrored row reverses the bits' order, so a bit's
two pins stand 21 to 101 um apart. After 30 iterations the router had moved most of the overflow into detours over
``u_part0`` (variant c: 3,424 horizontal and 1,077 vertical markers over it, 158 in the strip; picture
``top_strip_a7.png``, drawn as the earlier ones). With the register block back in the strip (d) the south end
crowded instead.

The full flow of flow commit fe6885e built variant b at 11.664 um from the partition of these pins (8 threads):
placement WNS -62.2 ps (TNS -291.5 ps), tree -26.4 ps (hold -31.0 ps), and the global-route stage ran its 50 extra
iterations without closing, took the double-spacing rule off a clock net (``GRT-0273``) and began again; it was
stopped 12 iterations later.

One more variant (e) put the partition's chain inputs one M6 track apart and 2 um from the corner, which halves each
row's span of pins (local y 169.2 to 191.3 um; a scratch partition, variant c's top otherwise, 11.664 um). After 2
extra iterations M3 and M5 read 2,526 and 1,396 edges over (c: 3,524 and 2,375) and M6 5,463; after 30, M3 159 and
M5 18, but M6 5,515 (total 6,400: M2 519, M4 179, M7 10; wire 459,300 um). The vertical load of the strip nearly
cleared, and the overflow moved to the M6 tracks at the pins, where every track now ends in a pin, and the aligned
``proj_data`` pins take the same tracks from the west edge.

Flow commit 23d7813 then built variant c at 16.416 um in the full flow, the partition being that of fe6885e (8
threads):

.. code-block:: text

    stage           wns_ps   tns_ps    hold_ps  util_pct
    3_place         -30.0    -89.8     -10.0    81.9
    4_cts           -69.8    -6557.0   8.4      82.0

The tree stage's worst endpoints were the register block's ``clk_core`` configuration registers, on the crossings
from ``clk_reg`` that the functional mode bounds at 1,000 ps: their data paths carried up to six hold buffers
(``HB4xp67``), which the shift mode's hold between the two clocks (in phase at the shift rate) needs when the
``clk_core`` registers are clocked at about 430 ps and the ``clk_reg`` tree, now short in the south border, at 88
to 163 ps (126 to 222 ps at flow commit 70748f6). The global-route stage did not close either: 50 extra iterations,
``GRT-0273`` on ``clock_west_3``, and in the second round ``GRT-0273`` on ``clock_west_1``; it was stopped in that
round's 36th iteration, 40 minutes after it began. The quick route of the same floorplan without the clock nets had
closed after 24 iterations, so the double-spaced clock trunks and branches of the west group, which run in the strip,
take the capacity that was left. A separate global route of that run's tree database, with the stage's layers, adjustments and keep-outs and
``-allow_congestion`` (7 threads), ran 50 extra iterations, took the rule off ``clock_west_1`` (``GRT-0273``) and
ran 50 more, and left 1,582 edges over (M2 427, M3 363, M4 162, M5 247, M6 291, M7 92; 462,626 um of wire) at two
places (picture ``top_strip_a7_full.png``): in the strip level with the central channel, the beats (``chain_data``,
207 markers in the strip and 154 over ``u_part0``), and at the strip's south end, where the configuration bus from
the register block in the south border turns north into the geometry sequencer (``config_angle_start`` 203
markers over ``u_part0``; ``config_`` and ``u_regs`` nets 208 in the south border). The same stage on a tree built
without the double-spacing rule on the west group's branch (``clock_west_*``) had not closed after 43 extra
iterations, when it was stopped. Neither run went on, and the flow went back to the files of flow commit 70748f6
(23.76 um strip, chain inputs in the middle of the partition's west edge); the strip stays pending.

Last, variant d (the register block back in the strip's south end, 0.54 to 75 um, and the geometry sequencer from
there to 60 um below the central channel) was built at 16.416 um in a scratch copy of flow commit 23d7813, on the
partition of fe6885e, from the floorplan through the global-route stage (7 threads):

.. code-block:: text

    stage           wns_ps   tns_ps    hold_ps  overflow  util_pct
    3_place         -29.3    -85.0     -9.2     -         81.9
    4_cts           -23.1    -2642.9   9.0      -         82.0
    5_global_route  -5.0     -5.0      23.0     0         82.2

The global route closed after 18 extra iterations (330,539 um of wire), and with the register block's clock
registers back in the strip the tree stage's crossings from ``clk_reg`` no longer led. Setup repair stopped at
+5.5 ps against its 15 ps margin on ``u_distributor/centre_plus[27]`` (the crop adder), and the stage ended at -5.0 ps
after hold repair. The same copy then routed it and ran the ECO and the final stage (8 threads):

.. code-block:: text

    stage           wns_ps   tns_ps   hold_ps  drc  util_pct
    5_route         108.7    0.0      8.2      0    82.2
    5_eco           7.0      0.0      14.0     0    82.2
    6_final         7.0      0.0      19.7     0    82.2

    eco: before: setup -1.1 ps, hold 13.6 ps, clock-pin slew at TT 32.61 ps
    eco: 15 ps setup margin: 3 cells resized
    eco: 0 router markers
    eco: after: setup 7.0 ps, hold 14.0 ps, clock-pin slew at TT 34.77 ps

The final stage stopped when it wrote the GDS, since the copy held the partition's views but not its GDS, so
there is no sign-off of it. This is the narrowest strip that has routed: 16.416 um, die 446.580 x 419.088 um
(187,156 um2), with +7.0 ps on the flow's extraction against +15.9 ps for the 23.76 um strip's ECO. To sign it off,
the partition under it (-7.0 ps at its final stage, on ``chain_in_data[223]``) needs its margin back, and the top its
own sign-off, including the ``vox_`` outputs that the ECO leaves to it.

What the attempt shows: facing the chain inputs to the central channel and aligning the ``proj_data`` pins with them
takes the samples and the header out of the strip's worst lines, but each of the 283 chain bits still runs along the
strip from one row's pin to the other's, and at 11.664 um those runs fill it. Not tried: chain inputs split between
two layers or pin rows so that their span shrinks without filling the M6 tracks; the west group's clock branches
outside the strip, or without the double-spacing rule there; the ``clk_reg`` tree balanced against the ``clk_core``
registers of the register block; widths of 15.12 and 15.552 um.

The 16.416 um strip in the flow
===============================

Flow commit 7091d21 took variant d into the flow: the partition's chain inputs at the north end of its west edge
(local y 148.1 to 188.3 um), and in the top the ``proj_data`` pins level with ``u_part0``'s chain inputs, the
register block in the strip's south end (0.54 to 75 um), the geometry sequencer from there to 60 um below the
central channel and the distributor from there to 150 um above it; strip 16.416 um, die 446.580 x 419.088 um
(187,156 um2). ``make THREADS=8 SIGNOFF_ARGS=--record signoff`` then ran from an empty ``build/`` on 8 cores.

The partition first stopped in detailed placement (``DPL-0033``): the placement blockage that 7091d21 put over
the pocket between the top west bank and the core's north edge held the rows' end caps. Flow commit 51d5842 cuts
those rows before the taps instead, and the run began again from an empty ``build/``. The pocket is why the
partition of fe6885e read -7.0 ps: repair put each chain input's delay cell at its port, the legalizer moved it
into the pocket, up to 17 um north of its pin and register, and the port net ran there and back (29.1 fF on
``chain_in_data[223]``). With the pocket's rows cut the delay cells stand beside the bank at the pin's height
(x 19 to 23 um), and the partition's stages read (``make wfbp_part-table``)::

    stage           wns_ps   tns_ps   hold_ps  overflow  drc  util_pct
    3_place         60.2     0.0      -15.5    -         -    50.1
    4_cts           6.2      0.0      8.3      -         -    52.6
    5_global_route  14.2     0.0      2.9      0         -    52.6
    5_route         93.8     0.0      -18.3    -         0    52.6
    5_eco           23.0     0.0      8.9      -         0    52.7
    6_final         22.5     0.0      8.9      -         0    52.7

Its sign-off (``signoff run signoff/wfbp_part.toml -j 7 --record``) ended **SIGNOFF PASS**, 28 passed: setup
+23.0 ps at SS, hold +8.9 ps at FF, clock skew 45.1 ps, port skew 26.1 ps, clock-pin slew 35.7 ps at TT, IR 0.30%,
52.66% routed, 18,686 um2.

The top then built to global route as the scratch copy had (``make wfbp_top-table``)::

    stage           wns_ps   tns_ps    hold_ps  overflow  drc  util_pct
    3_place         -30.6    -86.0     -9.2     -         -    81.9
    4_cts           -23.2    -2672.9   9.4      -         -    82.0
    5_global_route  -6.8     -79.0     18.9     0         -    82.2
    5_route         108.5    0.0       12.6     -         2    82.2
    5_eco           5.7      0.0       4.5      -         1    82.2
    6_final         5.7      0.0       16.9     -         1    82.2

Its routed ECO failed twice before it passed, each time on the route of every net from the guides, which the
scratch copy had run without a marker on a different partition:

- at 51d5842 the route ended with one M3 spacing marker between ``net5045`` (the scan enable of the
  distributor's sample registers, 19 pins at x 0.8 to 7.7 um) and the VSS via stack under the west strip's first
  M7 strap at (2.664, 173.357) um after its 40th and last pass, and the stage stopped;
- at 00a3424, routing the changed nets alone among the routed wires with every guide kept, the router stopped
  on ``DRT-1231`` (four nets), left 26 markers after their wires went, and the route of every net from the
  guides that followed left 27, clustered where the ECO had taken out the detailed route's two supply via stacks;
- at 08b0508 the route from the guides again ended with the one marker of the first try (the runs repeat at 8
  threads); the new hook took out that via stack (the rail keeps its stack at the strip's other VSS strap), but
  a second route in the same session still reported it, since the router keeps the special wires it read first.

Flow commit f600d09 lets the route stand when the level's hook has cleared every marker, and the ECO then read::

    eco: before: setup -37.9 ps, hold 3.6 ps, clock-pin slew at TT 32.51 ps
    eco: 14 supply shapes taken out at 2 markers
    eco: 4 long nets split (u_collector: 79.6, 34.1 and 66.8 ps of wire; net9940 43.9 ps), 2 cells resized
    eco: 1 router markers
    eco: supply via stack of VSS taken out at marker (2.664, 173.357), 1 other stacks on its rail
    eco: all 1 router markers cleared, the route stands
    eco: after: setup -16.0 ps, hold 4.5 ps, clock-pin slew at TT 32.6 ps
    eco: 89 cells swapped to SLVT; setup 5.7 ps, hold 4.5 ps

The run table's ``drc`` of 1 at 5_eco and 6_final is that marker's line in the ECO's router report, whose shapes
the ECO took out afterwards; sign-off's DRC and routing checks judge the layout. The partition's ECO was run again
with f600d09's library stage, and wrote a database equal to the first byte for byte (SHA-256 a1dd7462...).

``signoff run signoff/wfbp_top.toml -j 8 --record`` on that final database and the partition's
views and GDS ended **SIGNOFF PASS**, 29 passed. From ``build/signoff/wfbp_top/report.json``::

    setup   func   SS +5.7 ps, TT +107.9, FF +158.1; vox_ outputs +11.2 ps at SS (vox_tdata[68])
    hold    func   SS +48.5   TT +32.1   FF +16.9 ps
    hold    shift  FF +10.8 ps at vox_tdata[97] (output); setup shift SS +1,428.4 ps
    clocks  clock-pin slew 32.6 ps at TT (at most 60); port skew 23.2 ps at SS (at most 50)
    ir      VDD 1.57% and VSS 1.42% at u_part1 (at most 2%)
    drc     258 rules run, no marker; GDS and database agree
    lvs     0 shorts, 0 of 25,445 nets open
    goals   die 446.580 x 419.088 um, 187,156 um2 (at most 190,400); 7.816 rays per cycle (at least 7.6)
    power   276.5 mW at TT on the workload

Global route read -6.8 ps and sign-off +5.7 ps, 12.5 ps apart against 15 (``make check-grt-correlation``; the
partition -8.8 ps). The project's checks on this build (``make -k checks``): scan shift passes at both levels
(68 chains, 61,977 flops), flat timing passes (worst setup +5.7 ps in ``func`` at SS, worst hold +8.1 ps in
``shift`` at FF), the flat tree passes (latest insertion 424.1 ps, skew 59.8 ps), SLVT share 6.3% partition,
4.4% top and 6.1% flat, the top's RC correlation passes (within 4.9%); the strip fails (16.42 um at ``u_part0``
and ``u_part4``), and the partition's RC correlation fails on M6 capacitance (+7.9% against 5%: its chain inputs'
port nets now run side by side on M6), both in ``signoff/pending``. The routed layout is ``wfbp_top_6_final.png``.

So 16.416 um is the narrowest strip that has routed and signed off; 11.664 um still left 4,517 edges over at
global route (variant b) and 14.688 um 489.

The 23.76 um strip
==================

The die-area goal (190,400 um2) leaves room for a strip of up to 23.76 um on the 0.432 um column grid
(die 453.924 x 419.088 um, 190,234 um2), though not for the specification's 12 um. Flow commit 32af604
builds that strip with attempt 3's floorplan and scan order, without clones, from the top's synthesis
through sign-off at 8 threads. The tree stage's WNS was -19.8 ps, and the global route closed with
no overflow in 2 minutes 28 seconds and repaired to +13.9 ps. Figures from the stage reports
(``make wfbp_top-table``) and the ECO's log::

    stage           wns_ps   tns_ps   hold_ps  overflow  drc  util_pct
    3_place         41.2     0.0      -3.3     -         -    80.6
    4_cts           -19.8    -1940.7  4.7      -         -    80.7
    5_global_route  13.9     0.0      15.6     0         -    80.9
    5_route         102.0    0.0      -8.6     -         1    80.9
    5_eco           15.9     0.0      -3.9     -         0    80.9

    eco: before: setup -5.5 ps, hold -3.8 ps, clock-pin slew at TT 48.21 ps
    eco: 15 ps setup margin: 27 cells resized
    eco: 0 router markers
    eco: after: setup 15.9 ps, hold -3.9 ps, clock-pin slew at TT 48.12 ps

The detailed route left one marker, a VSS via stack at (19.944, 187.889) um, which the ECO took out
with its supply shapes before routing again. The ECO's hold figure is on the ``vox_`` outputs, which it
leaves to sign-off (their setup counts from the pin); the ECO reads them against a reference register
that it picks before its changes. The 5_route row counts no wire.

Sign-off
--------

``signoff run signoff/wfbp_top.toml -j 8 --record`` on the final database of flow commit 32af604, with the
partition's views and GDS of flow commit 3205a6b, passed every check; it ended SIGNOFF FAIL only because
the die-area row of ``signoff/pending`` had nothing left to hold ("remove the row"). With that row taken
out (commit aa49c43) the same run ended **SIGNOFF PASS**. From ``build/signoff/wfbp_top/report.json``::

    setup   func   SS +15.9 ps (u_distributor centre_plus), +18.7 ps (vox_tdata[14] output)   TT +115.3   FF +165.8
    hold    func   SS +55.6   TT +28.5   FF +12.7 ps (u_distributor next_crop_even)
    hold    shift  FF +2.0 ps at vox_tdata[37] (output), +12.7 ps on registers
    setup   shift  SS +1,838.8 ps (scan_en into u_distributor)
    clocks  clock-pin slew 48.1 ps at TT (at most 60); port skew 38.2 ps at SS (at most 50)
    ir      VDD 1.55% at u_part1, VSS 1.47% at u_part3 (at most 2%)
    drc     258 rules run, no marker; GDS and database agree
    lvs     0 shorts, 0 of 25,523 nets open
    goals   die 453.924 x 419.088 um, 190,234 um2 (at most 190,400); 7.816 rays per cycle (at least 7.6)
    power   277.6 mW at TT on the workload

Global route read +13.9 ps and sign-off +15.9 ps, 2.0 ps apart (``make check-grt-correlation``). The
project's other checks on this top: scan shift passes (68 chains, 61,977 flops), SLVT share 4.4% top and
6.4% flat, and the four-block read-back passes (``runs/integration.rst``). Flat timing misses func setup at
SS by 28.3 ps (``scan_in[60]`` into ``u_part7``) and shift hold at FF by 7.5 ps (``vox_tdata[37]``), flat
clock skew is 125.3 ps, the strip is 23.76 um against 12 um, and the estimated capacitance lies 5.4%, 7.4% and
5.6% from extraction on M4, M6 and M7, against 5%; each stands in ``signoff/pending``. The shift hold on the
``vox_`` outputs has less margin than on the 32.4 um strip (+2.0 against +6.8 ps), because the top's mean
arrival at FF stands 2.8 ps later (264.9 ps) and the ``vox_`` registers about 3 ps earlier (240.2 to
244.2 ps), and the ECO leaves those ports to sign-off. The routed layout is
``wfbp_top_6_final.png``.

What was not done
=================

- Attempts 1 to 3 were judged at global route after placement only; the 16.416 um strip alone went on
  through detailed route (above).
- The bump plan of the sign-off configuration depends on the die width. ``scripts/bump_sources.py``
  prints it for a die size, and reproduces the present list for the present die (462.564 x 419.088 um)
  point by point; the configuration was not changed.
- An RTL change was not needed for the cause found: keeping chain A and chain B registers apart would
  only move the fan-out to the sample registers, and the 283 chain bits must cross the 175 um between the
  two partitions' inputs either way.
