=============
Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the
plan. Each case below was worked through the plan, and the plan was changed as the fix column says.
The last column names the test or run that covers the case. A bench run is a plusargs entry of the
top-level testbench (``tb/wfbp_tb.sv``), named by its ``+test`` value.

First round
===========

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - O1
     - Beats of 16 channels of one row wrote two words into each of two banks. With no back-pressure
       and a lane reading every cycle, a four-entry queue reached five on the third beat and lost a word.
     - Serious
     - A beat holds 8 channels of 2 rows and crops start on multiples of 8 channels and 2 rows, so a
       beat writes one word into every bank. The issue stage holds reads when a queue's free entries
       fall to the reads in flight.
     - Bench run ``burst`` (back-to-back beats to one lane while it reads straddling neighborhoods,
       every sum checked)
   * - O2
     - Admission waits for every lane. With lanes on slices 8 mm apart, one lane needed 3,072 cycles a
       view and another 2,048, which gave 13.3 rays per cycle.
     - Serious
     - The tiles of a pass lie side by side in one slice. The reference model predicts rays
       per cycle from the slowest lane of each view.
     - Bench run ``workload`` (``FIGURE rays_per_cycle``) beside the model's prediction in
       ``tests/cases/workload/about.txt``
   * - L1
     - A gate's enable register starts at 0 from a random state, so the registers behind it never
       saw the synchronous reset, and ``proj_ready`` stayed low.
     - Serious
     - Every architectural clock gate opens while its domain's reset is asserted and while
       ``scan_en`` is high. The gate's latency counts in the minimum reset length.
     - Gate-level simulation from random and all-ones starts (sign-off ``gatesim``): the partition's
       synthesised and final netlists pass every bench run from three random starts and all ones
       (*Partition closure*); and the project's four-state simulation
   * - L2
     - After a core reset alone the core held defaults while the register block held the written
       values. After a register reset alone readback showed defaults while the core ran the old ones.
       A request caught in the handshake ran twice.
     - Serious
     - The core copies the configuration at every start. Each domain sees the other's reset through a
       synchronizer and abandons an open handshake, with the outcome stated in the interface.
     - Bench runs ``reset_core``, ``reset_reg``, ``reset_both``
   * - L3
     - The first view drained sums that were not held: unknown sums after power-up, zeros after a
       flush, and a partial result after a core reset.
     - Serious
     - A result-held bit, set by a pass's last view and cleared by reset, flush and the next first
       view. The first view drains only when it is set and always writes without adding.
     - Bench run ``flush`` (no beat leaves during the first view after power-up, after a flush and
       after a core reset)
   * - L4
     - Lone rays took normalizer turns, which cut a lane to one voxel every second cycle.
     - Serious
     - Only voxels with two or more rays use the divider. Lone and zero results pass through a delay
       line of the same latency.
     - Bench run ``workload`` (mostly one ray per voxel) with ``FIGURE rays_per_cycle`` of at least 15.2
   * - L5
     - A voxel whose weights were all zero never reached the divider, so its pair was not replaced and
       the old pass's sums stayed. A lone ray of zero weight fell under two rules.
     - Serious
     - Every voxel gives exactly one result, zero when it has no ray, and a ray counts only when its
       weight is nonzero.
     - Bench run ``edges`` (slice at the row ends of two half-turns in the first view)
   * - L6
     - At 45 degrees a tile with a pitch ratio of 1.63 needed 74 channels and aliased onto other
       words. A corner voxel beyond the detector still counted a ray.
     - Serious
     - The fit bound (ratio up to 1.25) is stated, the distributor checks every crop and sets a sticky
       error bit, and a ray counts only on the detector and inside the window.
     - Bench runs ``crop_error`` and ``edges``
   * - L7
     - A core reset in mid-drain left the receiver's packet open, and after a reset in mid-view the
       distributor could not tell a view's tail from its start.
     - Serious
     - ``vox_tuser`` marks a lane's first beat, a core reset ends an open packet, and ``proj_tag`` has
       a start-of-view bit after which the distributor resumes.
     - Bench run ``reset_core``
   * - B1
     - The port budgets left out the insertion delay. With 520 ps of insertion a ``vox_`` output
       missed setup by 165 ps.
     - Serious
     - Pin timing for ``proj_`` and ``vox_``, port registers clocked by 360 ps, insertion 200 ps at the
       top and 240 ps in a partition.
     - Sign-off timing of ``wfbp_top`` in ``func`` at SS and FF, and the project's insertion and skew
       script. On the routed top (sign-off at flow commit a6b1d9f), ``func`` setup is +11.6 ps at
       SS, ``vox_`` output setup +15.3 ps, ``vox_`` output hold in ``shift`` +8.3 ps at FF, and port
       skew 22.3 ps at SS against 50 ps; the east strip is clocked later than the first 360 ps
       figure for the ``shift`` hold and skew (*tudela-wfbp specification*, Clocking)
   * - O3
     - A fixed x-major walk near 90 degrees kept each word-parity bank pair busy 160 cycles in 256.
     - Moderate
     - x-major when ``|cos θ| >= |sin θ|``, y-major otherwise.
     - Bench run ``angles`` (views at 0, 45, 90, 135, 180 and 270 degrees), with view times from the
       ports
   * - O4
     - A two-ray voxel that waited for its turn and the next lone ray reached the accumulator in the
       same cycle.
     - Moderate
     - Every result reaches the accumulator exactly L + 1 cycles after its last ray.
     - Bench run ``edges`` (mixed one- to four-ray voxels, every sum checked)
   * - O5
     - The first view after a held result is bound by the output, and the pipeline after issue
       cannot stall.
     - Moderate
     - In that view a lane issues only against a drain-buffer credit. The view is budgeted at one
       output beat per four sums of the block.
     - Bench run ``two_pass`` (``vox_tready`` low for long stretches during the drain)
   * - B2
     - The skew budget added up to 110 ps.
     - Moderate
     - 50 ps inside a partition including at most 20 ps of macro lead, 30 ps across partition pins and
       top registers, 20 ps reserve.
     - The project's flat skew script on the routed design (flow commit a6b1d9f): 366.2 to
       456.7 ps, skew 90.5 ps against 100 ps (pass)
   * - B3
     - With three lanes, fixed turns gave a third lane a turn every third cycle, so throughput did not
       follow the lane count.
     - Moderate
     - Two divides per cycle when ``LANES`` is 3, and the floorplan follows ``LANES``.
     - The project's lane-count test (``make test-lanes``) at ``LANES`` = 1 and 3

Second round
============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - One channel coordinate t served all four half-turns. The conjugate ray at θ + π lies at -t, so
       a voxel at 40 channels from the centre read +40 for odd half-turns and averaged two places.
     - Serious
     - u = centre + σ_k t with σ_k = -1 for odd k, also in the distributor's crop, and the depth term
       of the row coordinate changes sign with it.
     - Bench run ``angles`` against the reference model, which applies the sign independently
   * - R2
     - With pairs along x and a y-major walk, every voxel fell in the same single-port voxel bank.
     - Serious
     - Both walks step through x-pairs; the bank is ``(m + b) mod 2`` and the walks are serpentine, so
       consecutive pairs always alternate banks.
     - Bench runs ``angles`` and ``two_pass`` (y-major views, every sum checked)
   * - R3
     - The order of a held result depended on the walk order of the next pass's first view.
     - Serious
     - The first view of every pass and every flush walk x-major, and the interface specifies that
       order for ``vox_``.
     - Bench run ``two_pass`` (pass 1 starts at 90 degrees)
   * - R4
     - After a core reset in mid-pass, a new pass could start on a view from the middle of the old
       stream.
     - Serious
     - ``proj_tag`` has a start-of-pass bit. After a start the distributor drops beats until a beat
       with start of pass.
     - Bench run ``reset_core`` (source left running across the reset)
