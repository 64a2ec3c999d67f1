===================
Partition closure
===================

Trial route and its sign-off
============================

The second route (clock rule at legal widths, *Partition routing*) ran with the router stopped after
twenty passes. It ended with 147 markers, all on M4 at the SRAM pin edges::

     91 violation type: Short
     38 violation type: Metal Spacing
     17 violation type: Lef58EolKeepOut
      1 violation type: Lef58CutSpacingTable

    violation type: Metal Spacing
        srcs: net:lane\[0\].u_lane/bank_data2\[50\] net:VSS
        bbox = (17.7520, 111.4800) - (17.7970, 111.5220) on Layer M4

The stage report gave WNS +70.5 ps and hold -18.3 ps on estimated wires. Extracted in the ECO stage's
first session, the same database read setup +29.1 ps and hold -11.8 ps with the flow's constraints.

A full ``signoff run`` of that database (trial configuration with the same limits, out of the
repository) passed 20 checks, among them drc, gatesim, mutants, crossings, equiv, grid, ir and power
(33.7 mW), and failed these:

==============  ==========================================================================================
Check           Finding
==============  ==========================================================================================
structure       ``chain_out_lanes[7]`` constant; it is the zero that the enable shift brings in, now listed
                under ``[[allow]]`` with its reason
lvs, routing    10 shorts and 54 rule markers, the router's markers at the SRAM pin edges
slack           setup -3.37 ns in func, from ``scan_en`` through a chain of 40 BUFx2 to the scan enables;
                hold -20.7 ps (func, SS) from ``scan_en`` and -11.8 ps (shift, FF) on scan-in pins
clocks          clock-pin slew 67.7 ps at TT against 60 ps, six flops on one leaf (a BUFx8 with 24 flops)
electrical      7 pins over the 320 ps slew limit at SS; no buffer between ``chain_in_valid``,
                ``res_in_valid``, ``res_out_ready`` and their logic
rtl             5 registers' next states differ from the RTL: ``issue_norm`` and ``issue_rays[3:0]`` of the
                lane
record          no row in ``runs/signoff.csv`` yet
==============  ==========================================================================================

Diagnosis
=========

- **SRAM pins.** The router warned for every SRAM pin that no routing track passes through its
  centre (DRT-0418, DRT-0419), and found no planar access point on any macro
  (``#macroValidPlanarAp = 0``). The pins are 24 nm squares at the macro's edge whose centres lie
  12 nm above a multiple of 48 nm from the macro's origin; the M4 tracks lie at 12 nm plus a multiple
  of 48 nm, and the SRAM origins were on the row grid (270 nm), so the centres were off the tracks.
  Each pin was then reached by a via, whose M4 patch came within the spacing of the SRAM's own M4
  supply strap 24 nm away.
- **Scan enable.** Every stage but this one leaves ``scan_en``'s paths false in the flow, so repair
  built its fanout as a chain and never repaired its hold. Sign-off timed it in the functional mode at
  1 GHz, since the functional SDC did not hold it.
- **rtl.** Synthesis folded the low three bits of ``channel_limit`` in the lane's ray unit (the
  header stores 8G - 2, whose low bits are always 110) to constants, since the register has neither
  reset nor initial value. The check found no partner for those four constant-1 bits and left them
  free, so the registers that depend on them (through the on-detector test and the voxel's ray mask)
  differ. The RTL and the netlist agree in every state where the RTL has a defined value; a
  yosys ``equiv_induct`` of the lane proves the five registers once the bits are paired with their
  constants.

ECO attempts on the trial route
===============================

- ``repair_timing -hold`` in a fresh session on the routed database stopped with
  ``[ERROR GRT-0232] Routing congestion too high``: repair routes its changes incrementally, and the
  clock nets' guides, loaded from the database, read as many times a cell's capacity (usage 202
  against 19). With ``-allow_congestion`` the first repair pass had not ended after 15 minutes and the
  run was stopped.
- A reroute of the 104 marked nets and one resized leaf buffer, after removing and placing the fill
  cells again, had 414,920 markers at half of its first pass and was stopped.

Changes for the closed run
==========================

Each is in the flow or the RTL, so that ``make`` repeats it:

- RTL: the ray unit keeps only G - 1 per slot and appends the constant low bits
  (``rtl/wfbp_lane_rays.v``); the bench, coverage and mutant checks pass on it.
- Floorplan: each SRAM's origin is moved up to a multiple of 48 nm, which puts every pin on an M4
  track (``flow/wfbp_part/floorplan.tcl``).
- Clock tree: a leaf buffer whose slowest flop sees more than 50 ps at SS on placement estimates takes
  BUFx12f (``flow/wfbp_part/clock.tcl``).
- Global route: ``scan_en`` is free for hold from this stage on and gets two delay cells at its
  port; repair keeps a 15% slew margin and a 25 ps hold margin; inputs that drive logic directly get
  a buffer (``flow/lib/global_route.tcl``).
- Constraints: the functional mode holds ``scan_en`` at 0 in a file of its own that sign-off reads
  after the flow's SDC; the shift mode leaves it free, so its switching is timed at the shift rate.

Global route of the closed run
==============================

The first global-route script with these changes repaired hold on global-route estimates, and its
first pass over 7,950 endpoints within the 25 ps margin had not ended after 15 minutes (repair
reroutes each change). Repaired on placement estimates, the same endpoints took 206 hold buffers in
about two minutes. A second run then overflowed on M6 at the east edge, where the ports leave::

    M5              435304         84979           19.52%             2 /  0 /  4
    M6              332702         49878           14.99%             3 /  0 / 43

With 5% reserve on M5 and M6 instead of 15% the route had no overflow. After the setup repair
(65 cells to SLVT) hold was repaired again on placement estimates. The stage ended at WNS -8.6 ps,
hold -14.7 ps on global-route estimates, 39,488 instances and 56.9% utilization (7,060 cells more
than after the tree, most of them hold cells).

Detailed route and sign-off
===========================

With the SRAM pins on the M4 tracks the router found planar access on every macro
(``#macroValidPlanarAp = 278``, no DRT-0418 or DRT-0419 warning) and converged to no marker::

    11534, 1316, 926, 19, 3, 3, 2, 2, 2, 2, 1, 1, 1, 1, 0

The ECO stage found no marked net. Extracted, the flow read setup +15.5 ps and hold -3.3 ps.

The full ``signoff run`` of the partition (configuration ``signoff/wfbp_part.toml``, with
``--record``) passed 25 checks, drc, lvs, routing, rtl, equiv, gatesim, crossings, electrical, ir and
power among them, and failed two:

- slack: hold -3.3 ps at FF in both modes, on 3 endpoints (``u_chain.beat_data[140]`` to an even
  write-queue entry, and two write-queue scan paths). Setup +7.4 ps at SS.
- clocks: one clock pin of 7,362 at 77.8 ps of slew at TT against 60 ps.

Both stand in ``signoff/pending``.

ECO for the hold misses
=======================

The ECO stage was tried with a hold mend that swaps single-load SLVT buffers on the launching
register's clock path to their LVT twins, which have the same footprint and pins, so no cell or wire
moves. On the worst path it swapped ``delaybuf_24_clk_core`` and hold went from -3.3 to -2.9 ps; the
next endpoint (a write-queue scan path inside the lane) has no such buffer on its launch path. The
gain was too small to keep, and the stage stays a reroute of marked nets.

Routed ECO for hold and clock-pin slew
======================================

The ECO stage (``flow/lib/eco.tcl``) now mends hold and clock-pin slew on the routed database. Its
first two runs stopped in the router, whose first pass climbed from 0 to 442,742 violations between
20% and 30% of the die and ended in ``Error: checkConnectivity break`` on 390 nets, 5,349
``pin not visited`` and a segmentation fault. The wiring in the database, counted before and after
``extract_parasitics`` in one session, fell from 2,255,391 wire operations with 55,888 patch
rectangles to 1,043,746 with none: extraction rewrites the routed wires in memory. The 414,920
markers of the earlier reroute had the same cause. The stage now extracts in a separate OpenROAD
process from a written database and reads only the SPEF.

In the run that routed (thread count 7), the stage read the same figures as sign-off before its
changes (setup +7.6 ps, hold -3.3 ps, worst clock-pin slew at TT 77.85 ps), then:

- gave ``lane[0].u_lane/u_odd_queue.entries[7][58]`` a BUFx8 of its own beside it, off the leaf
  net ``clknet_4_4__leaf_lane[0].u_lane/_16865_`` (a BUFx16f already, 52 um of M2 and 40 um of M3);
- put a delay cell (13 HB1, 3 HB2) before each of the 16 endpoints under the 10 ps hold margin, all
  in ``lane[0].u_even_queue.entries[3]``; setup on them stayed above 731 ps;
- took out 348 fill cells beside the new cells, legalized the new cells alone, put back 345, and
  routed the 17 changed nets with the clock rule off during incremental global routing: the router
  converged to 0 markers;
- read, on new parasitics, setup +7.6 ps, hold +9.8 ps and a worst clock-pin slew of 41.65 ps at TT.

A sign-off run of that result found nothing under the hold and clock-slew rows of the pending list,
but Yosys could not read the final netlist: ``insert_buffer`` numbers cells and nets from one counter,
so the net ``eco_hold16597`` met the cell of that name (equiv, power and ir stopped with errors, and
16 nets read as having no parasitics). The nets now have a prefix of their own, and the stage was run
again for the sign-off below.

Sign-off after the routed ECO
=============================

The stage run again with the renamed nets (thread count 14) made the same 16 delay cells and one
clock buffer, routed them to 0 markers and read setup +7.6 ps, hold +9.8 ps and 41.65 ps of clock-pin
slew at TT. ``signoff run signoff/wfbp_part.toml --record`` on its final database::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS wfbp_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +7.6 ps at SS, hold +9.8 ps at FF, IR drop 0.31% on VDD and 0.29% on VSS, power 34.0 mW,
39,505 instances, the deck on 40 of 200 windows with no marker, coverage 98.9% of lines and 97.6% of
branches, mutants 28 of 30 and 19 of 20. The hold and clock-slew rows left the pending list.

Rebuild with the clock pin at the M5 minimum width
==================================================

The partition's ``clk_core`` pin was 0.048 um wide, outside the kit's M5 width table, and left the top's
router with no access point on ``scan_out[2]`` beside it (run record *Top: clock and route*). The pin is
now 0.024 um wide, and the partition was rebuilt from its floorplan with otherwise unchanged scripts
(thread count 8), flow commit 2c82e22:

- Stage reports: placement +61.2 ps; after the tree +8.0 ps, hold +8.2 ps; global route -8.8 ps,
  hold +3.4 ps; detailed route 11,407, 1,236, 821, 53, 3, 3 and 0 markers in seven passes.
- ECO: one clock leaf split (the same ``u_odd_queue.entries[7][58]`` flop as before), no endpoint
  under the 10 ps hold margin, 0 markers; setup +10.1 ps, hold +14.8 ps on the stage's extraction.
- ``signoff run signoff/wfbp_part.toml --record -j 6`` on its final database::

      PASS  slack        36 of 36 items passed, 77 s
      PASS  clocks       10 of 10 items passed, 932 s
      PASS  drc          3 of 3 items passed, 1098 s
      SIGNOFF PASS wfbp_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +8.0 ps at SS (TT +132.8, FF +180.3; shift +2,154.5 ps at SS), hold +14.8 ps at FF (SS +50.8,
TT +31.5), IR drop 0.31% on VDD and 0.29% on VSS, power 34.0 mW, 39,490 instances, clock-pin slew
44.9 ps at TT, port skew 25.7 ps at SS, 0 shorts and 0 opens of 39,855 nets, the deck on 40 of 200
windows with no marker.

Rebuild on the two-mode flow
============================

The machine's build was gone, so the partition was rebuilt from synthesis on the flow of commit
613a733 (the top's two-mode timing and the ECO hooks, which leave the partition's stages as they
were; 8 threads). Every stage report matched the earlier run (global route -8.8 ps, ECO after: setup
+10.1 ps, hold +14.8 ps, clock-pin slew 44.91 ps), and ``signoff run signoff/wfbp_part.toml --record``
ended SIGNOFF PASS with 27 checks and ``runs/signoff.csv`` unchanged.
