====
Runs
====

Each row is one run of the flow or of sign-off that decided something. Slacks are at SS with 5% OCV,
10% on the SRAMs and 30 ps setup uncertainty, from the flow's stage reports (``make wfbp_part-table``
prints them); placement slack is against the period with the clock still ideal, and hold before the
clock tree is not repaired yet. Area is the cell and macro area of the level in um2. The records
named in the last column give the cause and the fix of each decision.

The partition's utilization was 50.1% after placement and 52.9% at global route, against 52%, in the
first runs; at flow commit 2c82e22 it was 50.2% placed and 56.9% after global route (hold cells), and on the
release run of 70748f6 50.2% placed and 52.76% routed; at f600d09 50.1% placed and 52.66% routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Synthesis, two lanes
     - wfbp_part
     - synthesis
     -
     -
     -
     -
     -
     - 6,662 (46,424 cells)
     - synth_lanes.rst
   * - Synthesis, one lane
     - wfbp_part
     - synthesis
     -
     -
     -
     -
     -
     - 4,128 (28,071 cells)
     - synth_lanes.rst
   * - First mutant run
     - wfbp_top
     - bench
     -
     -
     -
     -
     -
     -
     - bench.rst
   * - Placement with scan
     - wfbp_part
     - detailed placement
     - +60.3
     - 0
     - -15.6
     -
     -
     - 9,053
     - this table
   * - Clock tree and repair
     - wfbp_part
     - clock tree
     - +24.3
     - 0
     - +4.7
     -
     -
     - 9,525
     - this table
   * - Global route
     - wfbp_part
     - global route
     - +14.6
     - 0
     - +4.3
     - 0
     -
     - 9,548
     - this table
   * - First top placement
     - wfbp_top
     - detailed placement
     - -3,374
     - -1,610,000
     -
     -
     -
     -
     - top_place.rst
   * - Top placement, constraints fixed
     - wfbp_top
     - detailed placement
     - -250
     - -3,630
     - -11.9
     -
     -
     -
     - top_place.rst
   * - Top placement, RTL and pins fixed
     - wfbp_top
     - detailed placement
     - +12.0
     - 0
     - -11.9
     -
     -
     - 152,603 die
     - top_place.rst
   * - First detailed route
     - wfbp_part
     - detailed route, stopped
     - +14.6
     - 0
     - +4.3
     - 0
     - 7,398 markers
     - 9,548
     - part_route.rst
   * - Route with legal clock widths
     - wfbp_part
     - detailed route, first passes
     - +15.1
     - 0
     - -23.5
     - 0
     - 11,535, then 1,393 markers
     - 9,558
     - part_route.rst
   * - Route stopped after 20 passes
     - wfbp_part
     - detailed route
     - +29.1 (extracted)
     - 0
     - -11.8 (extracted)
     - 0
     - 147 markers at the SRAM pins
     - 9,558
     - part_closure.rst
   * - Trial sign-off of that route
     - wfbp_part
     - sign-off
     - -3,370 (scan_en)
     -
     - -20.7
     -
     - 20 checks pass, 8 fail
     - 9,558
     - part_closure.rst
   * - ECO repair on the trial route
     - wfbp_part
     - ECO, stopped
     -
     -
     -
     -
     - GRT-0232, then 414,920 markers
     -
     - part_closure.rst
   * - Closed run: placement
     - wfbp_part
     - detailed placement
     - +61.2
     - 0
     - -16.5
     -
     -
     - 9,062
     - this table
   * - Closed run: clock tree
     - wfbp_part
     - clock tree
     - +8.0
     - 0
     - +8.2
     -
     -
     - 9,559
     - this table
   * - Closed run: global route, hold on global-route estimates
     - wfbp_part
     - global route, stopped
     -
     -
     -
     -
     -
     -
     - part_closure.rst
   * - Closed run: global route
     - wfbp_part
     - global route
     - -8.6
     - -8.6
     - -14.7
     - 0
     -
     - 10,279
     - part_closure.rst
   * - Closed run: detailed route, ECO, final
     - wfbp_part
     - GDS
     - +15.5 (extracted)
     - 0
     - -3.3 (extracted)
     - 0
     - 0 markers
     - 10,279
     - part_closure.rst
   * - Closed run: sign-off
     - wfbp_part
     - sign-off
     - +7.4
     - 0
     - -3.3
     -
     - 25 checks pass, 2 fail (pending)
     - 10,279
     - part_closure.rst
   * - Hold ECO by clock-buffer flavour
     - wfbp_part
     - ECO, not kept
     - +15.5
     - 0
     - -2.9 on one path
     -
     -
     - 10,279
     - part_closure.rst
   * - Top, first global route (placed abstract)
     - wfbp_top
     - global route, stopped
     -
     -
     -
     - 192,936
     -
     -
     - top_route.rst
   * - Top, west strip 32.4 um, routed partition's views
     - wfbp_top
     - global route
     - -1,407
     - -290,460
     - -998
     - 0
     -
     - 153,096
     - top_route.rst
   * - Top, detailed route of that database
     - wfbp_top
     - detailed route, stopped
     -
     -
     -
     -
     - DRT-0073 on partition pins
     -
     - top_route.rst
   * - Top, rerun on the track grid
     - wfbp_top
     - global route, stopped
     - +9.4 (tree)
     - 0
     - +10.0 (tree)
     -
     -
     -
     - top_route.rst
   * - Top, rows on the M6 tracks
     - wfbp_top
     - global route
     - -99.4 (scan hops at the functional period)
     - -979
     - +15.2
     - 0
     -
     - 152,984
     - top_route.rst
   * - Top, detailed route of that database
     - wfbp_top
     - detailed route, stopped
     -
     -
     -
     -
     - DRT-0073 on ``scan_out[2]`` of every partition
     -
     - top_route.rst
   * - Routed ECO, extraction in the session
     - wfbp_part
     - ECO, stopped
     -
     -
     -
     -
     - 1,165,154 router violations, crash
     -
     - part_closure.rst
   * - Routed ECO, extraction apart
     - wfbp_part
     - ECO
     - +7.6
     - 0
     - +9.8
     -
     - 0 router markers
     - 10,280
     - part_closure.rst
   * - Sign-off after the routed ECO
     - wfbp_part
     - sign-off
     - +7.6
     - 0
     - +9.8
     -
     - SIGNOFF PASS, 27 checks
     - 10,280
     - part_closure.rst
   * - Partition rebuilt, narrow clock pin
     - wfbp_part
     - sign-off
     - +8.0
     - 0
     - +14.8
     - 0
     - SIGNOFF PASS, 27 checks
     - 10,280
     - part_closure.rst
   * - Top routed, clk_reg under a strap
     - wfbp_top
     - ECO, stopped
     -
     -
     -
     - 0
     - 2 router markers
     -
     - top_route.rst
   * - Top routed, marker ECO
     - wfbp_top
     - sign-off
     - -57.5 (func), -8,544 (shift)
     -
     - -38.9 (shift)
     - 0
     - 0 markers; SIGNOFF FAIL, 22 passed
     -
     - top_route.rst
   * - Partition rebuilt on the two-mode flow
     - wfbp_part
     - sign-off
     - +8.0
     - 0
     - +14.8 (FF)
     - 0
     - 0 markers; SIGNOFF PASS, 27 checks
     - 10,280
     - part_closure.rst
   * - Top, both modes in the flow, first rebuild (stopped in detailed route)
     - wfbp_top
     - global route
     - -75.0
     - -356.8
     - -4.7
     - 0
     -
     -
     - top_route.rst
   * - Top, both modes, repeaters and ECO on supply stacks
     - wfbp_top
     - sign-off
     - -27.7 (func), shift met
     - -30.1
     - -14.0 (shift outputs, FF)
     - 0
     - 0 markers; SIGNOFF FAIL, 24 passed; IR 1.56% with the 25 um bump plan (--only ir)
     - 153,166
     - top_route.rst
   * - Top, calibrated RC, east clock two steps later, ECO splits slow leaves
     - wfbp_top
     - sign-off
     - +15.8
     - 0
     - +3.9
     - 0
     - 0 markers; SIGNOFF FAIL, 25 passed: port skew 62.0 ps (four split-leaf registers), slew on 56 pins
     - 153,177
     - top_route.rst
   * - Top, slew repair in both modes, split leaves on the parent net
     - wfbp_top
     - sign-off
     - +11.6
     - 0
     - +8.3
     - 0
     - 0 markers; SIGNOFF FAIL, 25 passed: every slack and clock item met, slew on one pin (352.3 ps)
     - 153,280
     - top_route.rst
   * - Top, ECO repeaters on long slow nets
     - wfbp_top
     - sign-off
     - +11.6
     - 0
     - +8.3
     - 0
     - 0 markers; SIGNOFF OPEN, 28 passed, the lanes goal open
     - 153,281
     - top_route.rst
   * - Partition on the calibrated RC, flow's hold margin at global route (stopped in the routed ECO)
     - wfbp_part
     - routed ECO (stopped, DRT-1231)
     - +15.0 at global route, +24.5 routed
     - 0
     - -12.5 routed, before the ECO
     - 0
     - 0 after detailed route
     - 9,545 (52.8%)
     - part_rebuild.rst
   * - Top, 16.416 um west strip (attempt 3's floorplan), routed
     - wfbp_top
     - detailed route; ECO stopped
     - -47.6 at global route, -183.2 routed
     - -80.6 at global route
     - +0.2 routed
     - 0
     - 0 after detailed route
     - 153,361
     - top_strip.rst
   * - Partition on the calibrated RC, ECO routed from the guides
     - wfbp_part
     - sign-off
     - +22.3
     - 0
     - +5.8
     - 0
     - 0 markers; SIGNOFF FAIL, 27 passed: one clock pin at 61.3 ps against 60 at TT
     - 9,559 (52.9%)
     - part_rebuild.rst
   * - Top, 32.4 um strip, clock nets estimated on their own RC (ECO route left markers)
     - wfbp_top
     - routed ECO (stopped, 6 markers)
     - -1.7 at global route, -10.2 routed
     - -1.7 at global route
     - +2.1 routed, before the ECO
     - 0
     - 8 after detailed route, 6 after the ECO's route, all on one net
     - 153,307
     - top_rebuild.rst
   * - Partition, ECO splits the slow clock leaf
     - wfbp_part
     - sign-off
     - +16.0
     - 0
     - +7.3
     - 0
     - 0 markers; SIGNOFF PASS, 28 passed
     - 9,559 (52.9%)
     - part_rebuild.rst
   * - Top, M7 keep-out at the partitions' pin edges, routed from global route
     - wfbp_top
     - detailed route; ECO stopped (1 marker after 20 passes)
     - -1.8 at global route, -1.8 on extraction before the ECO
     - -1.8 at global route
     - +0.4 on extraction before the ECO
     - 0
     - 0 after detailed route
     - 153,314
     - top_rebuild.rst
   * - Top, ECO with 40 router passes (trial sign-off)
     - wfbp_top
     - trial sign-off
     - -5.4
     - -8.9
     - +6.3
     - 0
     - 0 markers; SIGNOFF FAIL on slack and clocks (81.6 ps clock-pin slew at TT)
     - 153,318
     - top_rebuild.rst
   * - Top, clock groups, SLVT swap on the routed extraction
     - wfbp_top
     - sign-off
     - +13.8
     - 0
     - +6.8
     - 0
     - 0 markers; SIGNOFF OPEN, 28 passed, the die-area goal pending
     - 153,319
     - top_rebuild.rst
   * - Top, chain registers cloned for each row, 16.416 um strip
     - wfbp_top
     - global route (stopped, 12 and 83 edges over after 50 iterations)
     - -24.6 and -22.6 after the tree
     - -2,266.7 and -2,534.3 after the tree
     - +9.5 and +9.6 after the tree
     - 12 and 83
     -
     -
     - top_strip.rst
   * - Top, chain registers cloned for each row, 17.28 um strip
     - wfbp_top
     - global route
     - -337.4
     - -123,405.8
     - +7.0
     - 0
     -
     - 153,435
     - top_strip.rst
   * - Partition, trial tree (gates cloned per register group, trimmed padding)
     - wfbp_part
     - global route
     - +15.3
     - 0
     - +3.9
     - 0
     -
     - 53.1% utilization
     - part_clock.rst
   * - Top, 23.76 um west strip, fences by data flow, scan chains turned at the strip gap
     - wfbp_top
     - sign-off
     - +15.9 (+13.9 at global route)
     - 0
     - +2.0
     - 0
     - 0 markers after the ECO; SIGNOFF PASS, die 190,234 um2
     - 153,127
     - top_strip.rst
   * - Release run: partition (make signoff from an empty build/, flow commit ef64629)
     - wfbp_part
     - sign-off
     - +24.5 (+15.0 at global route)
     - 0
     - +8.7
     - 0
     - 0 markers; SIGNOFF PASS, 53.13% utilization
     - 9,598 (18,686 die)
     - release_run.rst, part_clock.rst
   * - Release run: top, on that partition
     - wfbp_top
     - sign-off
     - +16.9 (+15.4 at global route)
     - 0
     - +16.1 (+10.5 on vox\_ outputs in shift)
     - 0
     - 0 markers; SIGNOFF PASS, die 190,234 um2
     - 153,130
     - release_run.rst
   * - Partition, trial: BUFx12f as the tree's root buffer (on the release run's flow)
     - wfbp_part
     - sign-off of the partition alone
     - +21.6 (+15.1 at global route)
     - 0
     - +7.6
     - 0
     - 0 markers; SIGNOFF PASS
     - 52.76% utilization
     - part_clock.rst
   * - Top, attempt 6: distributor and geometry sequencer in the first vertical channel, register block in the
       south border, 11.664 um west strip (flow commit ef64629 otherwise)
     - wfbp_top
     - global route after placement, 50 extra iterations
     - -24.8 (placement)
     - -59.9
     - -9.6
     - 29,196 (59,198 after 2 iterations)
     -
     - 152,485
     - top_strip.rst
   * - Release run: partition with BUFx12f root buffers (make signoff from an empty build/, flow commit
       70748f6)
     - wfbp_part
     - sign-off
     - +21.6 (+15.1 at global route)
     - 0
     - +7.6
     - 0
     - 0 markers; SIGNOFF PASS, 52.76% utilization
     - 9,530 (18,686 die)
     - release_run.rst, part_clock.rst
   * - Release run: top, on that partition
     - wfbp_top
     - sign-off
     - +17.6 (+15.4 at global route)
     - 0
     - +17.1 (+6.7 on vox\_ outputs in shift)
     - 0
     - 0 markers; SIGNOFF PASS, die 190,234 um2; flat timing passes
     - 153,122
     - release_run.rst
   * - Partition, attempt 7: chain inputs at the north end of the west edge (flow commit fe6885e)
     - wfbp_part
     - final database and views, not signed off
     - -7.0 (+15.6 at global route; -11.8 after the ECO)
     - -7.0
     - +4.9
     - 0
     - 0 markers
     - 52.7% utilization
     - top_strip.rst
   * - Top, attempt 7 b: chain inputs facing the central channel, proj_data pins level with u_part0's, 11.664 um
       strip (quick global route on the placed top)
     - wfbp_top
     - global route after placement, 30 extra iterations
     - -66.5 (placement, on the placed partition abstract)
     -
     -
     - 4,517 (11,379 after 2 iterations)
     -
     -
     - top_strip.rst
   * - Top, attempt 7 c: as b, geometry sequencer up to 60 um below the central channel, 11.664 um strip
     - wfbp_top
     - global route after placement, 30 extra iterations
     - -31.6 (placement, on the placed partition abstract)
     -
     -
     - 5,717 (7,755 after 2 iterations)
     -
     -
     - top_strip.rst
   * - Top, attempt 7 c at 16.416 um (14.688 um: 489 edges after 30 iterations)
     - wfbp_top
     - global route after placement, 24 extra iterations
     - -12.9 (placement, on the placed partition abstract)
     -
     -
     - 0
     -
     -
     - top_strip.rst
   * - Top, attempt 7 e: as c with the chain inputs one M6 track apart, 11.664 um strip
     - wfbp_top
     - global route after placement, 30 extra iterations
     - -26.6 (placement, on the placed partition abstract)
     -
     -
     - 6,400 (5,515 on M6 at the pins)
     -
     -
     - top_strip.rst
   * - Top, attempt 7 b in the full flow, 11.664 um strip (flow commit fe6885e)
     - wfbp_top
     - global route stage, stopped
     - -26.4 (tree)
     - -2,728.7
     - -31.0
     - not closed after 50 iterations and 12 more
     -
     - 152,714
     - top_strip.rst
   * - Top, attempt 7 c in the full flow, 16.416 um strip (flow commit 23d7813)
     - wfbp_top
     - global route stage, stopped
     - -69.8 (tree; clk_reg crossings into the register block)
     - -6,557.0
     - +8.4
     - not closed after 50 iterations and 36 more
     -
     - 152,763
     - top_strip.rst
   * - Top, attempt 7 c at 16.416 um: global route of the tree database with congestion allowed
     - wfbp_top
     - global route, 50 extra iterations and 50 more
     -
     -
     -
     - 1,582
     -
     -
     - top_strip.rst
   * - Top, attempt 7 d: register block back in the strip's south end, 16.416 um strip (scratch copy of flow
       commit 23d7813, on the partition of fe6885e)
     - wfbp_top
     - routed ECO (final stage stopped at the GDS; not signed off)
     - +7.0 (-5.0 at global route, -23.1 at the tree)
     - 0
     - +14.0
     - 0
     - 0 markers after the ECO; die 187,156 um2
     - 153,066
     - top_strip.rst
   * - Partition with the chain inputs at the north end of its west edge and the pocket north of the top west
       bank without rows (flow commit 51d5842; ECO library stage of f600d09, same database)
     - wfbp_part
     - sign-off (SIGNOFF PASS)
     - +23.0 (+14.2 at global route, +6.2 at the tree)
     - 0
     - +8.9
     - 0
     - 0
     - 9,513 (52.66% routed)
     - top_strip.rst, release_run.rst
   * - Top, attempt 7 d in the flow, 16.416 um strip (flow commit f600d09)
     - wfbp_top
     - sign-off (SIGNOFF PASS)
     - +5.7 (-6.8 at global route, -23.2 at the tree)
     - 0
     - +10.8 (``vox_tdata[97]`` in shift)
     - 0
     - 0; die 187,156 um2
     - 153,072
     - top_strip.rst, release_run.rst
   * - Top with proj_ready and reg_ack gated by the reset synchronizers (flow commit 4449328)
     - wfbp_top
     - global route (stopped)
     - -284.4 at the tree (``proj_ready``; +2.5 placed)
     - -2,231.0
     - -12.8
     - -
     - -
     - 152,743
     - reset_ports.rst
   * - Top with proj_ready and reg_ack cleared asynchronously (flow commit 9355605)
     - wfbp_top
     - sign-off timing checks alone (FAIL)
     - -28.8 (``centre_plus[27]``; ``proj_ready`` -27.7; -25.2 at global route, -23.8 at the tree)
     - -130.1 (register endpoints)
     - +5.8
     - 0
     - 0
     - 153,051 at global route
     - reset_ports.rst
   * - Top of 9355605 with the ECO's clock skew (flow commit 8ad9720)
     - wfbp_top
     - sign-off (SIGNOFF PASS)
     - +14.4 (-25.2 at global route, -23.8 at the tree)
     - 0
     - +5.4 (``vox_tid[0]`` in shift)
     - 0
     - 0; die 187,156 um2
     - 153,063
     - reset_ports.rst
   * - Top synthesized without ABC's dc2, proj_ready from a port register with a hold feedback (flow commit 729c837)
     - wfbp_top
     - routed ECO
     - -13.1 (``proj_ready``; +9.2 at global route, -44.5 at the tree, +47.4 placed)
     - -13.1
     - +9.4
     - 0
     - 0
     - 153,089
     - top_no_skew.rst
   * - Same top, ECO with the port register beside the port's buffer (flow commit 2284eba)
     - wfbp_top
     - routed ECO
     - -0.1 (``proj_ready``)
     - -0.1
     - +9.2
     - 0
     - 0
     - 153,086
     - top_no_skew.rst
   * - Top with the port register loading the next state's complement (flow commit aca5bd1, ECO of 653b27f)
     - wfbp_top
     - sign-off (SIGNOFF PASS)
     - +3.4 (``vox_tvalid``; +4.7 at global route, -45.8 at the tree)
     - 0
     - +9.4 (``vox_tdata[0]`` in shift)
     - 0
     - 0; die 187,156 um2
     - 153,091
     - top_no_skew.rst
