=================
Partition routing
=================

First route
===========

The partition reached global routing with no overflow, WNS +14.6 ps and hold +4.3 ps (run table,
*Global route*). Detailed routing then ended its first two passes with thousands of markers::

    [INFO DRT-0199]   Number of violations = 7398.
    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 30% with 7395 violations.

Most were RECTONLY markers on the clock nets. The clock rule asked for double width on M5 and M6
(0.048 and 0.064 um), but the kit's width tables allow only 0.024 or 0.120 um on M5 and 0.032 or
0.160 um on M6, so every clock wire had an illegal width. The run was stopped, since its count was not
falling.

Fix and second route
====================

The clock rule keeps double spacing and the minimum width (``flow/wfbp_part/clock.tcl``). The partition
was run again from the clock tree: global routing gave WNS +15.1 ps, TNS 0 and no overflow, with hold at
-23.5 ps before the router's own repair, and detailed routing now converges::

    [INFO DRT-0199]   Number of violations = 11535.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 1393.

That run had not finished when this record was written, so no routed figure, DRC count, GDS or
sign-off result exists yet.
