====
Runs
====

Each row is one run of the flow or of sign-off that decided something. Slacks are at SS with 5% OCV,
10% on the SRAMs and 30 ps setup uncertainty; placement slack is against the period, with the clock
still ideal. Area is the cell and macro area of the level. The records beside this table give the
cause and the fix of each decision.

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
     - 6,662 cells
     - ``synth_lanes.rst``
   * - Synthesis, one lane
     - wfbp_part
     - synthesis
     -
     -
     -
     -
     -
     - 4,128 cells
     - ``synth_lanes.rst``
   * - First mutant run
     - wfbp_top
     - bench
     -
     -
     -
     -
     -
     -
     - ``bench.rst``
   * - Placement with scan
     - wfbp_part
     - detailed placement
     - +60.3
     - 0
     - -15.6
     -
     -
     - 9,053
     - ``part_place.rst``
