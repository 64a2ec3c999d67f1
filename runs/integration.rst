========================
Integration: four blocks
========================

The reconstruction ASIC places four backprojectors, so the top is read back as a hard macro, as an
integrator reads it. ``tests/integration/wfbp_quad.v`` instantiates four ``wfbp_top`` blocks. They share
the clocks, the resets, the projection stream and the register write bus. Each block's ``proj_ready``,
voxel stream, ``reg_req``, ``reg_ack`` and ``reg_rdata`` are brought out as a slice of a wider port. The
68 scan chains run through the blocks in turn. ``tests/integration/run.sh`` times the wrapper with
OpenSTA and places it with OpenROAD from the top's views alone.

Run on the signed-off databases
===============================

``make views`` ran on the final databases of flow commit f600d09 (both levels SIGNOFF PASS; the partition's
databases built at 51d5842 and its ECO run again at f600d09 to the same database), and ``make integration``
then on those views. Each timing view took 20 to 22 s in a session of its own on 2 threads. The top's sessions
report hold slacks of +48.51, +32.06 and +16.93 ps at SS, TT and FF (``func`` without the held scan enable, so
their setup figure is on ``scan_en``, as before), and 638 drivers without parasitics (drivers without loads).
The four-block run (``build/integration/timing.log``, ``place.log``)::

    wfbp_top_ss arcs: min clock tree path 2, max clock tree path 2, Reg Clk to Q 238, hold 388, setup 390
    projection inputs: setup +426.4 ps at SS (u_wfbp0/proj_valid), hold +246.7 ps at FF (u_wfbp0/proj_data[224])
    proj_ready outputs: setup +69.7 ps at SS (proj_ready[0]), hold +305.3 ps at FF
    vox_tready inputs: setup +346.0 ps at SS, hold +314.3 ps at FF
    vox_ outputs: setup +41.8 ps at SS (vox_tdata[183]), hold +272.4 ps at FF (vox_tdata[225])
    TIMING PASS: every group is constrained, and the pin-budgeted ports of the four blocks meet setup at SS
    and hold at FF
    wfbp_top abstract 446.580 x 419.088 um, 634 pins; die 1841.400 x 441.768 um, blocks 10.800 um apart
    PLACEMENT PASS: four wfbp_top blocks placed side by side, inside the die and clear of each other's halos
    INTEGRATION PASS: four wfbp_top blocks read back from build/views/wfbp_top, timed and placed

The register, scan and scan-hop groups are reported and not judged, as in the earlier runs (register inputs
-61.4 ps and scan inputs -184.1 ps of hold at FF here). The release run of flow commit 70748f6 (23.76 um strip,
453.924 um wide) gave +398.3 ps and +82.9 ps of setup on the projection inputs and ``proj_ready``, +172.7 ps on
``vox_tready`` and +49.3 ps on the ``vox_`` outputs, with the same arcs.

The clock-tree-path arcs of these views give ``clk_core`` a rise of 148.0 ps minimum and 155.5 ps maximum at SS
(fall 157.6 and 166.4 ps), read from ``wfbp_top_ss.lib``; the views of the release run of 70748f6 gave a maximum
below the minimum there (rise 155.9 ps against 325.1 ps at SS, TT 128.7 against 260.5 ps, FF 115.1 against
226.8 ps). Why the model changed was not looked into. The run of flow commit ef64629 gave
the same arcs, +401.3 ps and +89.1 ps of setup on the projection inputs and ``proj_ready``, and +257.2 ps on
``vox_tready``. The sections below describe the
earlier run on the databases of flow commits a6b1d9f and 2c82e22.

The run
=======

The views came from ``make views`` (``flow/views.mk``, with ``VIEWS_DIR`` set outside ``build/``) on a
work tree of commit 80f317f with uncommitted changes, among them the views, manifest and integration
files. They were written from the databases of
the last landing: ``build/wfbp_top/6_final.odb`` of flow commit a6b1d9f (SHA-256 ``bc8942fd...``) and
``build/wfbp_part/6_final.odb`` of flow commit 2c82e22 (``1a520b73...``). ``tests/integration/run.sh``
then read:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Read by
   * - ``wfbp_top_ss.lib``, ``wfbp_top_ff.lib``
     - sta, one corner each (``ss`` for setup, ``ff`` for hold)
   * - ``wfbp_top.lef``
     - openroad, after the kit's ``asap7_tech_1x_201209.lef`` and ``asap7sc7p5t_28_L_1x_220121a.lef`` (site)
   * - ``tests/integration/wfbp_quad.v``, ``wfbp_quad.sdc``
     - both tools

Writing the views took 69 to 101 s for the partition and 71 to 91 s for the top, and 2 min 20 s to
3 min 11 s for the whole target, on 2 threads. Each timing view takes 21 to 33 s in its own session.
A second ``make views`` on unchanged databases only hashes them (0.6 s). The partition's three timing views are
byte-identical to ``build/wfbp_part/views``, which the top's sign-off read. The top's sessions report
hold slacks of +40.56, +24.38 and +13.98 ps at SS, TT and FF. The top's sign-off at a6b1d9f reported
+40.5, +24.4 and +14.0 ps in ``func``. Their worst setup (-3,666 ps at SS) is on ``scan_en``, because
the views' constraints are those of ``func`` without the held scan enable, as for the partition. Each of
the top's sessions found every net annotated except 679 drivers without loads (the ``chain_out_``
pins of ``u_part3`` and ``u_part7`` at the row ends, 109 dummy loads of the clock tree and
``reg_addr[1:0]``).

What the views showed
=====================

Each timing view of the top has 390 setup, 388 hold and 238 clock-to-output arcs, and one minimum and
one maximum clock tree path for each clock. With the clocks propagated from the wrapper's ports, so
that they reach the block pins at 0 ps::

    integration: projection inputs: setup +409.2 ps at SS (u_wfbp0/proj_valid), hold +253.3 ps at FF (u_wfbp0/proj_data[131]), ...
    integration: vox_ outputs: setup +45.6 ps at SS (vox_tdata[125]), hold +266.0 ps at FF (vox_tdata[170]), ...
    TIMING PASS: every group is constrained, and the pin-budgeted ports of the four blocks meet setup at SS and hold at FF

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports (all four blocks)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Judged
   * - ``proj_valid``, ``proj_data``, ``proj_tag``
     - +409.2
     - +253.3
     - yes
   * - ``proj_ready``
     - +87.5
     - +287.3
     - yes
   * - ``vox_tready``
     - +354.1
     - +316.6
     - yes
   * - ``vox_`` outputs
     - +45.6
     - +266.0
     - yes
   * - ``reg_`` inputs
     - +5,382.2
     - -95.6
     - no, budget from the mean arrival
   * - ``reg_ack``, ``reg_rdata``
     - +5,595.3
     - +185.0
     - no, budget from the mean arrival
   * - ``scan_en``, ``scan_in``
     - +5,752.1
     - -189.5
     - no, budget from the mean arrival
   * - ``scan_out``
     - +5,619.2
     - +211.0
     - no, budget from the mean arrival
   * - scan hops between blocks
     - +9,029.0
     - +118.0
     - no

The ``vox_`` outputs keep 30.3 ps more setup than in the top's sign-off (+15.3 ps). The views are
written without the driving cell on the clock ports, which adds about 25 ps to every launch in
sign-off. The remaining 5 ps were not traced. The 8 unconstrained endpoints are the blocks' reset
pins, which the wrapper's constraints make false paths.

The register and scan ports are budgeted from the block's mean clock arrival, but the wrapper counts them
from the clock pin, so their hold reads negative. The integration guide gives the mean arrival at FF
(153.6 ps for ``clk_reg``, 256.8 ps for ``clk_core``, top sign-off at a6b1d9f). Counted from that
arrival, the register inputs keep +58.0 ps and ``scan_in`` +67.3 ps. Your driver of these ports must
therefore hold its data for at least 95.6 ps (register port) and 189.5 ps (scan) after the edge at the
block's clock pin at FF, or be clocked at the block's mean arrival. The scan paths of ``clk_core`` are
held to the 10 ns shift period by a multicycle path of 10 in ``wfbp_quad.sdc``, because the timing
view has no scan enable condition.

Ideal and propagated clocks
===========================

The first timing run used ideal clocks and failed hold at FF on ``proj_ready`` and the ``vox_`` outputs::

    -32.22  -32.22 ^ u_wfbp0/proj_ready (wfbp_top)
    ...
    -42.22   slack (VIOLATED)

With an ideal clock OpenSTA takes the views' clock tree paths out of every arc again: it subtracts a
``macro clock tree delay`` at each capture and lowers each clock-to-output arc. The views were written with
the tree propagated, and the block's budgets count from its clock pin. ``wfbp_quad.sdc`` therefore
propagates its clocks. The same run with ideal clocks, kept as the fault case below, gives:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Worst slack (ps)
     - Ideal clocks
     - Propagated clocks
   * - projection inputs, setup at SS
     - +79.7
     - +409.2
   * - ``vox_tready``, setup at SS
     - +24.6
     - +354.1
   * - ``proj_ready``, hold at FF
     - -42.2
     - +287.3
   * - ``vox_`` outputs, setup at SS
     - +206.7
     - +45.6
   * - ``vox_`` outputs, hold at FF
     - -63.5
     - +266.0

The top's clock tree paths can't be used for balancing. For ``clk_core`` the maximum lies below the
minimum (161.1 against 329.5 ps at SS, 117.7 against 230.0 ps at FF). The maximum matches the arrival at the
partitions' clock pins (169.1 ps at the latest) rather than at their registers, which the partition's
view puts 284.0 ps later at SS.
``report_clock_latency -include_internal_latency`` in the top's SS session gives 313.0 to 453.1 ps.
Balance the block's clock from the insertion in the integration guide, not from these two arcs.
``clk_reg`` (144.4 to 180.2 ps at SS) serves no partition and is consistent.

Placement
=========

The four blocks (462.564 x 419.088 um, 634 pins) stand west to east in a die of 1,905.336 x
441.768 um, 10.8 um apart and 10.8 um from the die edge. This is the top's own channel width. The
wrapper's 1,148 pins are placed on M4 and M5::

    integration: u_wfbp3 at (1430.928, 10.816) to (1893.492, 429.904)
    integration: check_placement passed
    PLACEMENT PASS: four wfbp_top blocks placed side by side, inside the die and clear of each other's halos

``place_macro`` moves each block onto the tracks (by 16 nm in y and up to 36 nm in x), so the die has
1.08 um to spare on each axis.

Bad inputs
==========

Each of these runs failed, as it must:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Input
     - Outcome
   * - ``wfbp_top_ff.lib`` missing
     - ``INTEGRATION FAIL: .../wfbp_top_ff.lib is missing or empty``
   * - ``wfbp_top_ff.lib`` cut at 200,000 bytes
     - ``Error: 1866 .../wfbp_top_ff.lib line 7758, unterminated string constant``, then ``INTEGRATION FAIL``
   * - ideal clocks (``SDC`` without ``set_propagated_clock``)
     - ``TIMING FAIL`` on hold at FF of ``proj_ready`` and ``vox_``
   * - blocks 5.4 um apart (``GAP_UM=5.4``)
     - ``u_wfbp1 lies within the halo of u_wfbp0`` and five more, ``PLACEMENT FAIL``
   * - blocks overlapping (``GAP_UM=-20``)
     - ``[ERROR MPL-0041] Couldn't place u_wfbp1. Found overlap with other macros: u_wfbp0.``

``check_placement`` passed the blocks 5.4 um apart, so the halos are held by the script's own check.
``scripts/manifest.py`` failed on a views folder without ``wfbp_part_tt.lib`` (``MANIFEST FAIL: the
release is incomplete``).

Writing the timing views
========================

A timing report ahead of ``write_timing_model`` in the same session changes the model. With
``report_worst_slack`` first, 862 lines of the partition's SS view changed, and the clock to
``chain_out_valid`` went from 468.6 to 531.7 ps at 10 fF. ``scripts/block_views.tcl`` therefore writes the
model first and reports after it, and its views then equal the flow's. The session's own path to that
port reads 507.8 ps with 10 fF, between the two models. Which of them the tool intends was not settled.

Not checked
===========

The wrapper's nets have no parasitics, so the timing above has no wire between the blocks or to the
ports. The wrapper was neither routed nor given a power grid, and the TT views and the ``shift`` mode
were not read back. The GDS, netlist and SPEF were checked only by their checksums in the manifest.
