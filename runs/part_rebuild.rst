=========================================
Partition on the calibrated RC (stopped)
=========================================

The partition was rebuilt from its floorplan on the estimation RC table of the technology set-up, now
calibrated on both routed levels (``flow/tech/rc_table.tcl``, written by ``scripts/calibrate_rc.py`` from
``runs/rc/``), with hold repaired at global route to the flow's 10 ps margin instead of 25 ps, and with the
library ECO stage on its hooks (``flow/wfbp_part/eco.tcl``). The run used 8 threads and the flow of this
commit apart from the ECO's DRT-1231 retry, which was changed after it.

Cause and fix
=============

``runs/part_growth.rst`` shows that the 25 ps margin put a HB4xp67 on 7,028 endpoints, 94% of them scan-in
hops that extraction places 39 to 52 ps above zero, and that the placement estimate misses extracted hold by
8.6 ps or less at the first percentile. The margin now stays at the flow's 10 ps on placement estimates, and
the routed ECO mends the endpoints that extraction puts under 10 ps.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Utilization
     - Instances
   * - 4_cts, flow commit 2c82e22
     - +8.0
     - +8.2
     - 52.9%
     - 32,428
   * - 5_global_route, flow commit 2c82e22
     - -8.8
     - +3.4
     - 56.9%
     - 39,489
   * - 4_cts, this run
     - +13.4
     - +3.9
     - 52.8%
     - 32,198
   * - 5_global_route, this run
     - +15.0
     - -21.8 (global-route estimate)
     - 52.8%
     - 32,295

Global route ended with no overflow, and hold repair there found 80 endpoints under the margin (the stage
put 84 hold cells in all). Detailed route ended with 0 violations. The routed ECO read, on extraction::

    eco: before: setup 24.5 ps, hold -12.5 ps, clock-pin slew at TT 62.22 ps
    eco: 228 hold endpoints under 10 ps
    eco: 228 delay cells inserted
    eco: new cells take 13.968 um2
    [ERROR DRT-1231] Pin lane\[0\].u_lane/u_odd_queue.entries\[2\]\[108\]$_DFF_P_/SE does not have access point

The stage stopped there. Its retry on DRT-1231 looked for pin names in the error text, which holds only the
message number, so it found none. The retry now takes the pins from the stage's log. That change, the rest
of the ECO, the final stage and the partition's sign-off have not been run.

What is open
============

- The routed utilization with the ECO's 228 delay cells would be about 52.9%, estimated from the stage's
  own figure; it has not been measured on a finished database.
- Global-route WNS (+15.0 ps) against sign-off is unknown until the partition is signed off again.
- In this stage, ``load_stage`` reads the constraints with ``set_false_path -from scan_en`` and the second
  reading does not clear it, so hold repair at global route does not time the scan enables (76 endpoints
  under 25 ps on placement estimates, the worst -31.5 ps, on the database of flow commit 2c82e22). The two
  delay cells at ``scan_en`` and the routed ECO, which times them on extraction, cover them; the stage has
  not been changed.
