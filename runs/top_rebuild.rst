===============================================
Top on the calibrated RC and the clock estimate
===============================================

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

Open
====

- The top of this flow has no routed ECO, no final database and no sign-off. The top's database of record
  stays that of flow commit a6b1d9f.
- Next: give the partition's M6 edge pins room for a line end (deeper pins in the partition's abstract, or
  a keep-out of one M6 pitch beside them at the top), or route ``chain_data[1979]`` from the north, and run
  the ECO again; then the top's final stage on the rebuilt partition's GDS, and sign-off.
