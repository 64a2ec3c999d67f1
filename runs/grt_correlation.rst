========================================
Global-route estimate against extraction
========================================

At global route the top read -46.9 ps of setup slack, and its sign-off +11.6 ps (flow commit a6b1d9f).
The worst endpoints were the ``vox_`` outputs, whose launch clock stood about 65 ps later on the
estimate than on extraction. The partition read -8.8 ps against +8.0 ps (flow commit 2c82e22).

Cause
=====

The trunk and branch nets of the top's tree (26 nets, ``clock_double``) carry double spacing at the
default width. ``estimate_parasitics -global_routing`` gives every segment the RC of its layer
(``flow/wfbp_top/rc.tcl``) and takes no account of the net's rule. That RC was calibrated on nets of the
default rule, which have neighbours on the next track. The double-spaced nets have almost none. In the
extraction, ``clock_trunk_0`` has no coupling over the 0.1 fF threshold, so the whole 8.3 fF of wire is
grounded capacitance (0.080 fF/um on M5, against 0.210 fF/um in ``rc.tcl``).

The global routes themselves match the detailed routes. The following figures are for the 26 nets,
from ``5_global_route.odb`` with its guides and ``6_final.odb`` with ``6_final.spef``:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Global-route estimate
     - Routed and extracted
   * - Length
     - 1,164.5 um (M5 and M6)
     - 1,121.1 um (M5 and M6)
   * - Wire capacitance
     - 203.0 fF
     - 109.1 fF (+86% on the estimate)
   * - Resistance
     - 21.4 kohm
     - 22.9 kohm (-6%)
   * - ``clock_trunk_0`` (M5)
     - 106.0 um, 22.2 fF
     - 104.4 um, 8.3 fF
   * - Capacitance per micron
     - M5 0.210, M6 0.173 fF (``rc.tcl``)
     - M5 0.086, M6 0.105 fF (fitted)

The error is limited to the double-spaced nets. Over the same pair of files, the other clock nets read
+14% capacitance on the estimate, and the signal nets +3.2%.

Fix
===

In both global-route stages, after each ``estimate_parasitics -global_routing``, every double-spaced net
that reaches no register or partition pin is estimated again from its Steiner tree
(``est::estimate_parasitic_net``). For this estimate the clock wire RC is set to the capacitance
measured on these nets, with the R of M6 (horizontal) and M5 (vertical), and then reset to
``-layers {M5 M6}``. The leaf nets keep their global-route estimate. The measured capacitance on the top
is 0.105 fF/um horizontal and 0.086 fF/um vertical. On the partition it is 0.154 and 0.089 fF/um, from the
186 double-spaced nets of its ``6_final.spef``.

The table gives re-estimates of the existing ``5_global_route.odb`` of each level. They were run in
OpenROAD sessions that load the database as the stage does, with the flow and technology RC of commit
80f317f. Sign-off's slack comes from ``build/signoff/LEVEL/report.json``. Arrivals are the mean
difference from the same session on ``6_final.odb`` with ``6_final.spef``.

.. list-table::
   :header-rows: 1

   * - Level and estimate
     - Setup WNS
     - Against sign-off
     - Clock arrival against extraction
   * - Top, stage report and re-estimate
     - -46.9 ps
     - -58.5 ps
     - ``vox_`` registers +65.4 ps, partition pins +55.1 ps
   * - Top, with the fix
     - +10.9 ps
     - -0.7 ps
     - ``vox_`` registers -0.8 ps, partition pins -3.0 ps
   * - Top, ``6_final.spef`` in the same session
     - +11.6 ps
     - 0.0 ps
     -
   * - Partition, stage report and re-estimate
     - -8.8 ps
     - -16.8 ps
     - registers +32.2 ps (296 clock pins)
   * - Partition, extracted per-layer R and C
     - -6.0 ps
     - -14.0 ps
     - registers +29.6 ps
   * - Partition, technology RC with the fix
     - +4.3 ps
     - -3.7 ps
     - registers -3.9 ps
   * - Partition, extracted R and C with the fix
     - +11.8 ps
     - +3.8 ps
     - registers -4.3 ps

With the fix, the top's worst endpoint is ``u_collector/vox_tdata[24]`` D at +10.9 ps. The ``vox_``
outputs read +19.3 ps, against +15.3 ps in sign-off. In the partition, the recalibrated layer RC alone
moves the WNS by 2.8 ps. The worst path (``res_out_ready`` into ``u_chain.res_in_ready``) is set by
clock arrivals, and every clock net of the partition carries the double-spacing rule. The partition,
with the top's capacitance, read +11.4 ps, and its registers were clocked 10.4 ps early.

What was not checked
====================

The figures are re-estimates of the written databases. No stage was rebuilt. A rebuilt stage will
repair against the corrected estimate, so its report will differ. The capacitances were fitted on the
same routed layouts that are judged here. ``est::estimate_parasitic_net`` is exported by OpenROAD but
is absent from its user documentation. Its Steiner length leaves out detours and vias, which add 4% of
length and 6% of resistance on these nets. The top's hold was not reported in these sessions. The
partition's hold read +12.3 ps with the technology RC and +17.2 ps with the extracted RC, against
sign-off's +14.8 ps.

The partition's session on ``6_final.spef`` reads +15.5 ps, not sign-off's +8.0 ps. It reads the
constraints before the parasitics, as the stage does, so ``at_mean_arrival`` measures its reference
on another estimate.
