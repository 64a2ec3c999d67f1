====
Flow
====

tudela-wfbp is hardened in two levels: the partition ``wfbp_part``, which is built once and placed
eight times, and the top ``wfbp_top``. Both levels run the same flow library (``flow/lib``) under
make, with OpenROAD for the physical stages and Yosys for synthesis. What differs between the levels
stands in a folder of per-block files (``flow/wfbp_part``, ``flow/wfbp_top``), and both read one
technology set-up that is generated from the installed ASAP7 kit when the flow runs. This guide is
written for you if you bring up the next block on the same library.

Stages
======

You run a level with ``make LEVEL-STAGE``, for example ``make wfbp_part-place``. Each stage is one
session that reads the database of the stage before it and writes its own:

- the database, ``build/LEVEL/STAGE.odb``
- a summary, ``build/LEVEL/reports/STAGE.txt``, with setup WNS and TNS, hold WNS, cell area,
  utilization, instance count and the SLVT share against the cap
- the tool's log, ``build/LEVEL/logs/STAGE.log``

``make LEVEL-table`` collects the reports into ``build/LEVEL/reports/run_table.txt``, and
``make LEVEL-paths STAGE=3_place`` writes the worst paths of a stage.

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 56

   * - Stage
     - Script
     - Target
     - What it does, and what it writes besides the database
   * - ``synth``
     - ``synth.tcl``
     - ``-synth``
     - Reads the RTL with ``read_slang``, keeps the units in ``synth(keep)`` whole, gates enabled
       registers and maps for ``synth(abc_period_ps)``, with the level's ABC script
       ``synth(abc_script)`` where it sets one (``synth.v``, ``synth_stat.txt``)
   * - ``2_floorplan``
     - ``floorplan.tcl``
     -
     - Swaps every flop for its scan flop, removes the synthesis buffers, runs the level's floorplan
       and inserts taps
   * - ``2_pdn``
     - ``pdn.tcl``
     - ``-floorplan``
     - Builds the level's grid and checks every supply pin
   * - ``3_global_place``
     - ``global_place.tcl``
     -
     - Timing- and routability-driven placement, chains stitched by location
       (``reports/scan_chains_placement.txt``)
   * - ``3_place``
     - ``detail_place.tcl``
     - ``-place``
     - Electrical repair, legalization, setup repair at the placement margin
   * - ``4_1_tree``
     - ``cts.tcl``
     -
     - Runs the level's clock tree and restitches the chains by clock leaf
       (``reports/scan_chains_tree.txt``); no report
   * - ``4_cts``
     - ``cts_repair.tcl``
     - ``-cts``
     - Reads the constraints again with the tree built, repairs at the tree margin and repairs hold
       with the hold buffers alone
   * - ``5_global_route``
     - ``global_route.tcl``
     -
     - Port buffers, hold repair, global route, repair at the global-route margin
       (``reports/congestion.rpt``)
   * - ``5_route``
     - ``detail_route.tcl``
     - ``-route``
     - Fill, then detailed routing (``reports/route_drc.rpt``)
   * - ``5_eco``
     - ``eco.tcl``
     - ``-eco``
     - Extracts the routed level, mends on extraction and reroutes only the nets that it changed
       (``reports/eco_drc.rpt``, ``eco/``)
   * - ``6_final``
     - ``finish.tcl``
     - ``-final``
     - Writes the database, DEF, netlists, SPEF and GDS

``reports/scan_chains.txt`` always holds the latest stitching. A level may replace a library stage
``SCRIPT.tcl`` by ``flow/LEVEL/SCRIPT_stage.tcl``. The top does so for global placement, detailed
placement, both tree stages and global routing, because from the tree on it times the ``func`` and
``shift`` modes together (``flow/wfbp_top/modes.tcl``) and keeps its own scan chains. The partition
also writes a placed abstract (``build/wfbp_part/abstract/``), from which the top can be synthesized
early, and its finished views (``build/wfbp_part/views/``), which the top's floorplan reads.

The ECO stage (``flow/lib/eco.tcl``) is the same for both levels. It extracts the routed database,
times it at SS, TT and FF, sizes up or splits clock leaves whose pins are slow at TT, puts a delay
cell before each hold endpoint under the margin where setup can spare it, and routes the changed
nets. By default only the changed nets keep their guides. If that route stops or leaves markers, it
runs again with every guide put back, and if that fails too, once more with every signal wire taken
out, from the guides; after routing, every net with two or more pins must have wires. A level adds its
own steps in ``flow/LEVEL/eco.tcl``, which the stage reads first. It may set the stage's options
(``eco(hold_margin_ps)``, ``eco(clock_slew_limit_ps)``, ``eco(upsize_clock_leaves)``,
``eco(clear_guides)``, ``eco(full_route)``, ``eco(route_end_iter)``, the detailed router's last pass, 20
unless set) and define any of its hooks, each called at its step when it exists. A full route needs every
net's guides, so ``eco(full_route) 1`` with ``eco(clear_guides) 1`` stops the stage.

=========================  ===========================================================================
Hook                       Called
=========================  ===========================================================================
``eco_load ODB``           in place of the stage's own reading of views, database and constraints
``eco_constraints``        in place of its constraints, once the parasitics are read
``eco_after_start``        once incremental global routing has started, for the level's own changes
``eco_clock_split CELL``   after a slow leaf's far pins got a leaf buffer of their own
``eco_before_end``         before incremental global routing ends
``eco_after_route RPT``    when a route from the guides leaves markers (report RPT): returns how many it
                           cleared by taking out what the router may not move; when that is every one, the
                           route stands (a second route in the session would still meet the removed
                           shapes, which the router read at its first run)
``eco_before_write``       before the stage is written
=========================  ===========================================================================

The partition's ``eco.tcl`` keeps the flow's margins, routes the whole partition again from its
guides (``eco(full_route)``: with about 230 delay cells spread over it, a route of the changed nets
stopped on DRT-1231 at untouched flops and then left about 1,300 markers beside the new cells that its
later passes did not clear), and lists the cells that the ECO added. The
top's reads both modes at three corners, moves the cells at the detailed route's markers off the
supply straps or takes the supply via stack out there, splits long nets over the slew limit and long
wires on paths under the setup margin, moves ``proj_ready``'s port register beside the port's output
buffer, sizes cells on paths under 15 ps, splits slow clock leaves without
upsizing and hangs each split on the leaf's parent net, cut into groups of at most 25 um so that no leaf
buffer drives loads far apart. It routes every net again from the guides with up to 40 passes, takes
the supply via stack out at a marker that this route leaves (where the rail keeps another stack), and
after the route swaps the logic cells of paths under 15 ps to SLVT on the new extraction: ASAP7's
threshold flavours share one footprint and pin layout, so the swap changes no wire (92 cells in the
top of flow commit 1a8ed51, none in that of 32af604).

The top's global-route stage keeps M7 off the partitions' west and east edges, where their M6 pins
stand, before it routes: the detailed router otherwise came down from M7 onto an edge pin with a via
whose M6 pad reached into the partition's obstruction (``runs/top_rebuild.rst``).

Per-block files
===============

===================  =====================================================================================
File                 Contents
===================  =====================================================================================
``setup.tcl``        Settings by stage: constraint file, synthesis units and mapping period, scan chains,
                     utilization, growth factors and aspect, halo and tap distance, clock clusters, fanout
                     limit, setup and hold margins, placement density. The top also names the partition's
                     views and keeps new cells in their strip's fence
``floorplan.tcl``    Die and rows, macro placement and pin placement, each found by query
``pdn.tcl``          Power grid of the level
``clock.tcl``        Clock tree: routing rule, SRAM or partition clock pins, tree build and balance
``eco.tcl``          The level's own ECO steps, on the hooks of the library's ECO stage
``modes.tcl``        (Optional) both sign-off modes as timing scenes in the stages
``rc.tcl``           (Optional) the level's own estimation RC, read from global routing on
``scan_stitch.tcl``  (Optional) the level's own chain stitching
``*_stage.tcl``      (Optional) a replacement for a library stage
===================  =====================================================================================

Adding a block
==============

A new block ``NAME`` needs these files, on the pattern of the partition:

- ``designs/NAME.json`` with the top module, RTL files, clocks, reset and testbench, as sign-off
  reads them
- ``flow/NAME/`` with ``setup.tcl``, ``floorplan.tcl``, ``pdn.tcl``, ``clock.tcl`` and, if it has
  ECO steps of its own, ``eco.tcl``
- ``constraints/NAME_func.sdc``, ``NAME_func_static.sdc`` and ``NAME_shift.sdc``
- ``signoff/NAME.toml`` and ``signoff/NAME.limits.toml``, whose ``[routing]`` table gives the
  block's top signal and supply layers
- ``tech(signal_layers,NAME)`` and ``tech(clock_layers,NAME)`` in ``flow/tech/make_tech.tcl``
- one line in ``flow/flow.mk``: ``$(eval $(call level_rules,NAME,SYNTH_INPUTS,FLOORPLAN_INPUTS))``,
  where the two lists name files of hardened blocks that its synthesis and floorplan read, and
  ``NAME_BLOCKS`` names those blocks so that their RTL is left out.

The stages read ``constraints/NAME_func.sdc`` alone unless the block has a ``modes.tcl``.

Content stamps
==============

Before each stage make writes a stamp, ``build/LEVEL/STAGE.inputs``, that holds the SHA-256 of every
input of the stage, and rewrites it only when a hash changes. A stage runs again when its stamp or
the database before it is newer than its own database, so a saved file without a change runs nothing,
and a changed one runs its stage and every stage after it. A stage's stamp hashes:

- the database of the stage before it;
- the library script and the shared scripts (``common.tcl``, ``supply.tcl``, ``scan_swap.tcl``,
  ``scan_stitch.tcl``);
- ``build/tech/tech.tcl`` and ``build/tech/rc.tcl``;
- the level's ``setup.tcl``, its own file for the stage (``floorplan.tcl``, ``pdn.tcl``,
  ``scan_stitch.tcl`` for global placement, ``clock.tcl``, ``rc.tcl`` for global routing, ``eco.tcl``
  for the ECO), any ``SCRIPT_stage.tcl``, the functional constraints and, with ``modes.tcl``, the
  other mode files.

Synthesis hashes the RTL, ``synth.tcl``, ``setup.tcl``, ``build/tech/tech.tcl`` and the hardened
blocks' Liberty. The technology set-up has a stamp of its own (``build/tech/inputs``) over
``make_tech.tcl``, the calibrated RC table and the kit's SRAM views, and both of its files are
written again whenever that stamp changes. Synthesis also follows the time of ``tech.tcl``, so a
change there, such as a new RC table, rebuilds both levels from synthesis.

Technology set-up
=================

``flow/tech/make_tech.tcl`` writes the set-up into ``build/tech`` from the kit at
``/opt/orfs/flow/platforms/asap7``. It copies the technology LEF, the LVT and SLVT cell LEF and
Liberty at SS, TT and FF (RVT is not loaded), the SRAM's LEF and its typical view for every corner,
the cell GDS and the KLayout technology, and writes ``tech.tcl`` and ``rc.tcl``. It only removes or
tightens what the kit offers:

================================  ===========================================================================
Setting                           Value
================================  ===========================================================================
Signal layers                     Partition M2 to M6, top M2 to M7
Clock layers                      Partition M5 and M6, top M5 to M7
Power layers                      M8 and M9
Don't-use                         124 cells: DFFHQx4 and DFFLQx4 (no scan twin), DFFASRHQNx1 (asynchronous
                                  reset, which no scan flop has), and the weak drives xp33 to x1p5, too weak
                                  for 0.63 V rows, except the HB delay cells, in both flavors
Clock buffers                     SLVT ``BUFx4``, ``BUFx8`` and ``BUFx12f``, with ``BUFx16f`` at the root,
                                  ``BUFx12f`` in the tree and ``BUFx8`` at the leaves; the partition's set-up
                                  takes ``BUFx12f`` for its root, tree and leaf buffers (``cts_tree_buffer``,
                                  ``cts_leaf_buffer``), the top ``BUFx16f`` for its trunk's root
Clock gates                       ``ICGx1`` (LVT) from synthesis, sized to ``ICGx4`` (SLVT) on the clock
                                  root and ``ICGx2`` (SLVT) inside
Hold buffers                      ``HB1xp67`` to ``HB4xp67`` and ``BUFx2``, LVT
SLVT cap                          0.32 of the instances, reported by every stage
Estimation RC                     R and C of every layer M1 to M9, vias V1 to V8, the signal default and
                                  clock wires on M5 and M6
================================  ===========================================================================

Tie, tap and fill cells are named too, fill in both flavors. One per-block file loosens the set-up:
the top's ``setup.tcl`` takes ``DFFASRHQNx1_ASAP7_75t_L`` off the don't-use list for its two reset
synchronizers and its ``proj_ready`` and ``reg_ack`` registers, which scan leaves plain.

The per-layer R and C come from one calibrated table. ``scripts/calibrate_rc.py`` reads the RC
correlation tables of both routed levels (``runs/rc/``) and writes ``flow/tech/rc_table.tcl``, with
one value per layer M2 to M7 that lies within 4% of each level's extraction wherever such a value
exists. ``make_tech.tcl`` puts the table into ``build/tech/rc.tcl``, with the kit's figures on M1 and
the extraction rules' resistance on M8 and M9. Where no value lies within 4% of both levels, the
table keeps the partition's, and the top gets its own in ``flow/wfbp_top/rc.tcl``, which its
global-route stage reads over the table. With ``--keep-shared`` the script leaves the table, and so
the set-up of both levels, as it is, and gives only the levels named their own value on each layer
where the table lies outside 4% of their extraction. The table is from the partition at flow commit
3205a6b and the top at 32af604; the top's own file holds its C on M2, M5 and M6 from the top at
8ad9720 (``--keep-shared``), since the table's M2 stood 6.0% above the top's extraction there. The
release run (flow commit 70748f6) read both levels within 4.4% of extraction on every layer with the
table (``doc/correlation.rst``; 3.6% at ef64629).

``make check-tech`` holds ``build/tech`` to the kit. It fails unless every routing layer that the
set-up names is a routing layer of the kit within the level's limit in ``signoff/LEVEL.limits.toml``
(M1 to M6 in a partition, M1 to M7 at the top, M8 and M9 for power alone), every cell in every list
is a cell of the kit and of the set-up's own views, the set-up's LEF and Liberty hold no layer, cell
or site that the kit lacks, the SLVT cap is at most 0.32, and every routing layer has a positive
estimation R and C. ``make check-tech-fault`` runs it on ``tests/cases/tech_setup``, a copy that
adds a cell and a layer and loosens the cap, and passes only when the check names all three.

Margins
=======

Each repair stage aims beyond sign-off by a margin that covers what the stage can't see yet. The
values and reasons stand in ``setup.tcl`` of each level and in the library stages.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 58

   * - Stage
     - Partition
     - Top
     - Reason
   * - Synthesis
     - 85% of the period
     - 60%
     - Placement, the tree and the scan multiplexers add delay that ABC does not see. At 85% the top's
       geometry multiply-accumulate came out as a chain of majority gates that missed by 428 ps placed.
       The top also maps with Yosys's delay script less its rewriting step ``dc2``, which rebuilt the
       distributor's 30-bit carry trees as majority ripples (ABC's delay of the distributor 1,019.6 ps
       with it, 486.1 ps without, ``runs/top_no_skew.rst``)
   * - Placement
     - 60 ps
     - 40 ps
     - The clock is still ideal. The partition's 50 ps of internal skew and legalization, and the
       top's 30 ps between partition pins, are not yet seen
   * - Clock tree
     - 30 ps
     - 30 ps
     - Global routing detours around the SRAM columns, and along the top's channels, with wire that
       the Steiner estimate misses
   * - Global route
     - 15 ps
     - 15 ps
     - Estimated RC may lie 5% from extraction, about 15 ps on a full-period path
   * - Hold
     - 10 ps
     - 10 ps, 25 ps at global route
     - The flow's margin, in the tree repair, global routing and the ECO. It also covers the 4 to 6 ps
       by which hold inside a partition reads worse in flat timing at the top. At global route the
       partition repairs hold on placement estimates at 10 ps, since 25 ps there gave 7,776 endpoints
       to repair and took it from 52.9% to 56.9% utilization (flow commit 2c82e22), and the few that
       extraction puts lower are mended in the ECO. The top keeps 25 ps at global route
   * - Slew at global route
     - 15%
     - 45%
     - The partition's trial route put 7 pins 20 to 36 ps over the 320 ps limit. The top's long hops
       read up to 1.7 times their estimate
   * - Clock-pin slew in the ECO
     - 50 ps
     - 50 ps
     - Sign-off's limit is 60 ps at TT, and the new wires are extracted only after routing

The global-route margin is the one that the correlation record tests: the specification asks global
route WNS to lie within 15 ps of sign-off's, so a stage that repairs to +15 ps on its estimate ends
at zero or better once extracted. ``make check-grt-correlation`` compares the two, and
``make check-rc-correlation`` compares the estimated R and C of every layer with extraction. The
records (``build/checks``): both levels of the release run, flow commit 70748f6, and of the run of
ef64629, built on the calibrated table; the partition of flow commit 3205a6b; the partition of 2c82e22 and the top of
a6b1d9f, before the calibrated table and the clock-net estimate:

=====================  ==============  ==============  ========  =====================================
Level                  Global route    Sign-off        Apart     Estimated RC against extraction
=====================  ==============  ==============  ========  =====================================
``wfbp_part`` 70748f6  +15.1 ps        +21.6 ps        6.5 ps    R within 0.01%, C within 3.5% on M2
                                                                 to M6, against the calibrated table
``wfbp_top`` 70748f6   +15.4 ps        +17.6 ps        2.2 ps    R within 0.01%, C within 4.4% on M2
                                                                 to M7, the top with its own M5 and M6
``wfbp_part`` ef64629  +15.0 ps        +24.5 ps        9.5 ps    R within 0.01%, C within 3.5% on M2
                                                                 to M6, against the calibrated table
``wfbp_top`` ef64629   +15.4 ps        +16.9 ps        1.5 ps    R within 0.01%, C within 3.6% on M2
                                                                 to M7, the top with its own M5 and M6
``wfbp_part`` 3205a6b  +15.0 ps        +16.0 ps        1.0 ps    R within 0.1%, C within 3.6% on M2
                                                                 to M6, against the calibrated table
``wfbp_part`` 2c82e22  -8.8 ps         +8.0 ps         16.8 ps   R +55.6% on M2, +16.1% on M3, +12.6%
                                                                 on M4, C +8.5% on M2, kit's RC
``wfbp_top`` a6b1d9f   -46.9 ps        +11.6 ps        58.5 ps   within 3.0%, against its own RC
=====================  ==============  ==============  ========  =====================================

On the partition the calibrated table took the estimate's resistance on M2 to M4 down to extraction,
and the flow's 10 ps hold margin at global route took the growth from 56.9% to 52.9%. At the top of
flow commit a6b1d9f the estimate counted the clock nets at about twice their extracted load
(``clock_trunk_0`` 24.5 fF against 10.7 fF), so the ``vox_`` outputs' launch clock stood about 60 ps
late at global route; the global-route stage now estimates the double-spaced clock nets on their own
RC (``setup(clock_rule_rc)``), and the rebuilt top read -1.7 ps there.
