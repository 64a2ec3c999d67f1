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
