=====================
tudela-wfbp
=====================

tudela-wfbp is a weighted filtered backprojector for helical CT. It takes filtered, rebinned
parallel-beam projections of 16-bit samples and adds every view into a block of voxels of
one slice. For each voxel and each half-turn view angle it gathers the one to four conjugate rays
that the helix puts over the voxel, interpolates each bilinearly, weights it by the detector
aperture, normalizes, and adds the result into the voxel's 32-bit sum.

The block is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). It is a top level,
``wfbp_top``, that holds eight copies of one hardened partition, ``wfbp_part``. Each partition holds
``LANES`` backprojection lanes (1 to 3), and each lane retires one ray per cycle. The lane count
was set from the first synthesis to bring the partition nearest the planned 27,000 cells: two lanes
gave 46,424 cells and one lane about 26,000 (see the run record *First synthesis and lane count*).
This implementation therefore has ``LANES`` = 1, eight lanes, 48 SRAM macros, and retires 8 rays per
cycle. On the testbench's workload the block sustains at least 7.6 rays per cycle at one lane, 15.6 at
two and 22.6 at three. The floor holds for the workload as a whole; a single view can be slower, about
93% of the peak for one-ray views near 90 degrees at one lane. Everything below holds for any lane count unless a number says otherwise.

The ports and registers are specified in the interface document (*tudela-wfbp interface*). This
document gives the function, the arithmetic, the structure, the floorplan, the clocking and the
budgets.

Operation
=========

Passes and views
----------------

Software writes the geometry registers and issues a start command. The block then runs one *pass*
of ``V`` views (register ``VIEWS``). Each view is one half-turn view angle θ_v, with the samples of
the four half-turns k = 0 to 3 at θ_v + kπ.

Each lane owns a tile of 32 x 32 voxels. Lane n has tile column ``n mod 4`` and tile row
``floor(n / 4)``, so the 8 lanes cover a block of 128 x 64 voxels in one slice (4 x 4 tiles with two
lanes per partition, 4 x 6 with three), and every lane has nearly the same work in every view.

When the last view of a pass has been added, every lane holds its result (the *result held* bit).
The result leaves the block during the first view of the next pass: for each voxel pair, the lane
reads the old sums, sends them to the output, and writes the new view's contributions in their
place. A flush command does the same without a view, writing zeros. A pass that starts with no
result held writes its first view without reading. A core reset clears the result held bit and
discards any partial sums.

The projection source
---------------------

For each view, the source sends the samples of the four half-turns, each as 8 detector rows (four
row pairs p = 0 to 3) of ``G`` channel groups of 8 channels. The rows are the 8 detector rows around
the slice's projection, chosen by the source; their position within the window is described by the
row coordinates below. One beat holds 8 channels of 2 rows:

================================  ============================================================
Beat field                        Content
================================  ============================================================
``proj_data[16*(8*j+i) +: 16]``   sample of channel 8g + i, row 2p + j (i = 0 to 7, j = 0, 1), signed
``proj_tag[6:0]``                 channel group g (0 to G - 1)
``proj_tag[8:7]``                 unused, ignored
``proj_tag[10:9]``                row pair p
``proj_tag[12:11]``               half-turn k
``proj_tag[13]``                  end of view: the last beat of the view
``proj_tag[14]``                  start of view: the first beat of the view
``proj_tag[15]``                  start of pass: set with start of view on the first view after each start command
================================  ============================================================

The order of beats inside a view is free. The beats with start of view and end of view carry samples
like every other beat. A view ends with the beat that has end of view set, and every group that a
lane's window holds must be sent by then, the end-of-view beat included. A view may leave out a group
that no lane's window holds for that half-turn's parity; of every other group it sends all four row
pairs of each half-turn of that parity. A view has at least one beat, and one beat may carry both
start and end of view.

Geometry
--------

All coordinates are two's-complement fixed point. Qa.b means a integer bits (sign included for a
signed value) and b fraction bits. Shifts written ``>>>`` are arithmetic (floor), and every product
and sum is exact unless a shift or a width says otherwise.

The geometry sequencer computes, for view v of a pass:

1. The angle θ_v = ``ANGLE.START + v * ANGLE.STEP`` modulo 2^16, in units of 2π / 65536.
2. cos θ_v and sin θ_v in Q2.14 by the CORDIC below.
3. ``C = (r * cos) >>> 14`` and ``S = (r * sin) >>> 14``, where r is ``SCALE.RATIO`` (unsigned Q2.12,
   channel pitches per voxel). C and S are signed 16-bit Q4.12.
4. ``Ex = (-(d * sin)) >>> 14`` and ``Ey = (d * cos) >>> 14``, where d is ``SCALE.DEPTH`` (unsigned
   Q2.12, detector rows per voxel of depth). Ex and Ey are signed 16-bit Q4.12.
5. ``t0 = C * X0 + S * Y0`` and ``s0 = Ex * X0 + Ey * Y0``, where X0 and Y0 are ``ORIGIN`` (signed
   10-bit voxel indices of the block's first voxel relative to the rotation axis). Both are signed
   26-bit Q14.12.
6. The row coordinate of each half-turn at zero depth, ``Q_k``: Q_k of view 0 is ``ROW_k`` and
   Q_k of view v + 1 is ``Q_k - ROW_STEP``, both signed 16-bit Q4.12, wrapping.
7. The walk order (below): x-major when ``|C| >= |S|`` or v = 0, y-major otherwise.

CORDIC. Let a be the 16-bit angle. If ``a[15] xor a[14]`` is 1 (θ in [π/2, 3π/2)), set
``a = a + 32768`` modulo 2^16 and negate both results at the end. Treat a as a signed 16-bit value
z. Start with ``x = 9949``, ``y = 0`` (18-bit signed). For i = 0 to 13: if z >= 0, then
``x, y, z = x - (y >>> i), y + (x >>> i), z - A_i``, else ``x, y, z = x + (y >>> i), y - (x >>> i),
z + A_i``, where A_i = round(atan(2^-i) * 65536 / 2π):

    8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1

Then cos = x and sin = y (after the negation above), each clamped to [-16384, 16384].

Voxels and rays
---------------

Voxel (a, b) of lane n, with a and b from 0 to 31, lies at x = X0 + 32 * (n mod 4) + a,
y = Y0 + 32 * floor(n / 4) + b. Its channel coordinate is ``t = t0 + C * (x - X0) + S * (y - Y0)``
and its depth term ``s = s0 + Ex * (x - X0) + Ey * (y - Y0)``, both exact Q14.12.

For half-turn k let σ_k be +1 for even k and -1 for odd k, because the conjugate ray at θ + π lies
at -t on the detector and sees the voxel from the opposite side. Then:

=====================  ==========================================================
Quantity               Definition
=====================  ==========================================================
u_k (channel)          ``DETECTOR.CENTRE + σ_k * t`` (exact, 28-bit Q16.12; the centre is unsigned Q12.12)
q_k (row)              ``Q_k + σ_k * s`` (exact, 28-bit Q16.12)
iu, fu                 ``u_k >>> 12`` and ``u_k[11:4]`` (8-bit fraction, truncated)
iq, fq                 ``q_k >>> 12`` and ``q_k[11:4]``
qq                     ``q_k >>> 4`` (row coordinate in Q.8)
W (aperture weight)    ``min(256, qq, 1792 - qq)`` when 0 <= qq <= 1792, else 0
w (window channel)     ``iu - 8 * g0_k``, where g0_k is the lane's crop for the parity of k
=====================  ==========================================================

Half-turn k is a *ray* of the voxel when all of these hold: W > 0, 0 <= iq <= 6,
0 <= iu <= 8G - 2 (the channel pair lies on the detector), and 0 <= w <= 62 (the channel pair lies in
the window). The number of rays n is 0 to 4. The weight tapers linearly to zero over the first and
the last row of the 8-row window, so a row coordinate at either end contributes nothing.

Interpolation and weighting
---------------------------

Let ``x(c, r)`` be sample c (window channel 0 to 63) of window row r of half-turn k. For a ray:

.. code-block:: none

   a0 = x(w, iq)     * (256 - fu) + x(w + 1, iq)     * fu
   a1 = x(w, iq + 1) * (256 - fu) + x(w + 1, iq + 1) * fu
   a  = a0 * (256 - fq) + a1 * fq
   p  = a >>> 16                 (signed 16-bit interpolated sample)
   wp = W * p                    (signed 25-bit weighted sample)

The channel is interpolated first, then the row. p always lies in [-32768, 32767].

Per voxel the lane sums ``N = sum(wp)`` and ``D = sum(W)`` over its rays in two accumulators that
clear on the voxel's first ray and add in one cycle, because the rays of a voxel arrive back to back.
Four full-scale rays need 27 and 11 bits, and the accumulators have exactly those widths, so they
can't overflow. The voxel's result R is:

=====  ===========================================================================
n      R
=====  ===========================================================================
0      0
1      p of the single ray (the divide is skipped)
2..4   ``N / D`` rounded toward zero: ``sign(N) * floor(|N| / D)``
=====  ===========================================================================

R is a signed 17-bit value in [-32768, 32767]. Note that a lone ray gives p, not W * p / W after
rounding, and that every voxel gives exactly one result, zero when it has no ray.

Voxel sums
----------

Each voxel's sum is 32 bits, two's complement, and wraps. In the first view of a pass the sum
becomes R. In every later view of the pass it becomes the old sum plus R. Because the magnitude of R is at most 32768 and a
pass has at most 32767 views, a pass never overflows.

Walk order
----------

A lane walks its 1,024 voxels in pairs: pair (m, b) is voxels (2m, b) then (2m + 1, b), for m from
0 to 15. The pairs are walked in one of two serpentine orders:

- x-major: rows b = 0 to 31; within row b, m runs upward for even b and downward for odd b.
- y-major: pair columns m = 0 to 15; within column m, b runs upward for even m and downward for odd m.

x-major is used when ``|C| >= |S|``, so that consecutive voxels move across channels in every view
and the banks that the reads leave free stay spread. The first view of every pass, and every flush,
uses x-major whatever θ is, so that a held result always leaves in the same order.

The pair (m, b) lives in voxel bank ``(m + b) mod 2`` at address ``8 * b + floor(m / 2)``, with
voxel 2m in bits [31:0] of the word and 2m + 1 in bits [63:32]. In both orders consecutive pairs
alternate banks, also at the turns of the serpentine, so each bank sees at most one read and one
write in every four voxels.

Lane pipeline
=============

Issue
-----

For each voxel in walk order, the lane computes t, s and the four rays' coordinates and weights
ahead of the issue stage, which may stall. The issue stage sends the voxel's n rays one per cycle in
order of k, or one empty cycle when n = 0, with no bubble between voxels or between views. Once a ray
is issued, the pipeline behind it never stalls: every voxel's result reaches the voxel accumulator a
fixed number of cycles after its last ray.

The issue stage holds a ray when:

- a write queue is full, or has one free entry while the ray at the bank pins reads that queue's
  banks, so that writes go first and no beat is lost (the count already includes the beat that
  arrives in the cycle);
- in a draining view (below), no drain credit is left for the voxel's pair;
- the next view's slot is loaded but its write queues are not yet empty.

Window memory
-------------

Each lane holds its view window, 64 channels x 8 rows x 4 half-turns x 2 view slots of 16-bit
samples, in four ``fakeram_256x64`` banks behind ``wfbp_sram_256x64``. A 64-bit word holds four
consecutive channels; channel c lies in word ``floor(c / 4)`` at bits ``[16 * (c mod 4) +: 16]``.

==========================  ==============================================================
Item                        Value
==========================  ==============================================================
Bank of (row r, channel c)  ``2 * (r mod 2) + (floor(c / 4) mod 2)``
Address                     ``{slot, k[1:0], floor(r / 2)[1:0], floor(c / 8)[2:0]}``
==========================  ==============================================================

A 2 x 2 neighborhood (channels w and w + 1, rows iq and iq + 1) needs one word from each of at most
four banks, so it reads in one cycle. When w mod 4 is not 3 it lies in one word per row and uses
only the two banks of that word parity. Read data are captured in registers at the banks' pins, and
the alignment multiplexers and interpolation start in the next cycle.

Window loads
------------

A beat of channel group g, half-turn k and row pair p belongs to window group ``j = g - g0_k``
(0 to 7) and writes exactly one word into each bank: bank 2 * rp + wp takes channels 8g + 4wp to
8g + 4wp + 3 of row 2p + rp at address ``{slot, k, p, j}``. Banks 0 and 2, and banks 1 and 3, are always read together, so each word parity has one write
queue of eight entries that holds both rows' words. Writes use the bank cycles that the reads leave free.

The depth comes from the reference model's cycle model of the workload (r = 1.0, 28 channel
groups, views from -3 to 96 degrees, mostly one ray per voxel). With the source sending the channel
groups of each row pair interleaved with a stride of 8, the slowest lane of each view gives:

=====  ==================
Depth  Rays per cycle
=====  ==================
4      14.64
6      15.44
8      15.66
=====  ==================

With the groups in ascending order a lane's eight window beats arrive back to back and depth 8 gives
15.13, so the source should interleave its groups.

The stream chain has no back-pressure,
so a queue never overflows: the issue stage holds reads as described above.

View slots
----------

A lane has two view slots. A header beat claims the free slot and loads its geometry, the crop beats
load its crops, sample beats fill it, and an end-of-view command marks it loaded. The lane starts a
loaded slot when the previous view has issued its last ray and the write queues are empty, and frees
the slot when its last read has been made. The distributor admits a view only when every lane has a
free slot, so one slot is read while the other loads.

Normalizer
----------

``wfbp_normalizer`` divides for voxels with two or more rays. The lanes of a partition take fixed
turns, each through a one-entry holding register. With 1 or 2 lanes it starts one divide per cycle,
and with 3 lanes two, because a lane of two-ray voxels needs one divide every second cycle. Divider d
serves lane ``(c + d) mod LANES`` in cycle c. A voxel waits at most one cycle for its turn, and the
normalizer delays the voxels that did not wait by one cycle, so every result leaves exactly L + 1
cycles after the voxel's last ray, where L is the divider's latency. Lone and zero results pass
through a delay line of the same length inside the lane. Each lane's results therefore arrive in walk
order, at most one per cycle.

Voxel accumulator
-----------------

``wfbp_voxel_acc`` keeps a lane's 1,024 sums in two ``fakeram_256x64`` banks. For each pair it reads
the old word when the pair's first result arrives, adds both results, and writes the word back. The
first view of a pass writes R without adding. In a *draining* view (the first view of a pass while
the result is held, and a flush) the old word goes to the drain buffer instead of the adder.

The drain buffer holds 16 pairs and sends 128-bit beats of two consecutive pairs, in walk order, onto
the result chain. In a draining view the issue stage starts a pair only against a credit for a
drain-buffer entry, which returns when the entry leaves. A draining view is bound by the output:
the 8,192 sums of eight lanes take 2,048 output beats, so it is budgeted at 2,048 cycles (4,096 with
two lanes per partition).

The last view of a pass sets the result held bit. A flush, a core reset, and the start of the first
view of the next pass clear it.

Structure
=========

Units
-----

=====================  =========  ==========================================================
Unit                   Level      Function
=====================  =========  ==========================================================
``wfbp_distributor``   top        Pass control, view admission, crops, stream chains
``wfbp_geometry``      top        Per-view header (CORDIC, scaled terms, row coordinates)
``wfbp_collector``     top        Merges the two result chains onto ``vox_``
``wfbp_regs``          top        Register port on ``clk_reg`` and the crossing to ``clk_core``
``wfbp_chain``         partition  Edge registers of the stream, result and status chains
``wfbp_lane``          partition  Window load, walk, address generation, read, alignment,
                                  interpolation, aperture weight, ray accumulators
``wfbp_normalizer``    partition  Shared divider
``wfbp_voxel_acc``     partition  Voxel sums, drain buffer
=====================  =========  ==========================================================

SRAMs, clock gates and synchronizers sit behind ``wfbp_sram_256x64``, ``wfbp_clock_gate`` and
``wfbp_sync``. The reset synchronizers are ``wfbp_reset_sync``.

Chains
------

The 256-bit stream does not fan out across the die. The partitions form two chains of four, the
south row (``u_part0`` to ``u_part3``, lanes 0 to 4 x LANES - 1) and the north row (``u_part4`` to
``u_part7``). Every partition registers ``chain_in_`` at its west edge and drives ``chain_out_``
from a register at its east edge, so each top-level hop crosses one channel.

A chain beat carries:

==================  ==================  =====================================================
Field               Width               Content
==================  ==================  =====================================================
``valid``           1                   beat present; the chain has no back-pressure
``kind``            2                   0 samples, 1 view header, 2 lane data, 3 command
``tag``             16                  samples: ``proj_tag``; lane data: field; command: code
``data``            256                 samples, header fields, or one byte per lane
``lanes``           8 x LANES           lane enables, lane 0 of the partition in bit 0
==================  ==================  =====================================================

Each partition takes the low LANES enable bits and shifts the vector down by LANES before it
forwards the beat. For lane data it also shifts the data down by 8 x LANES bits, so lane i of the
partition takes byte i. The eight copies are therefore identical and need no position input.

Header beat fields:

==============  ==========  ====================================
Bits            Field       Format
==============  ==========  ====================================
[15:0]          C           Q4.12
[31:16]         S           Q4.12
[47:32]         Ex          Q4.12
[63:48]         Ey          Q4.12
[89:64]         t0          Q14.12
[121:96]        s0          Q14.12
[143:128]       Q_0         Q4.12, then Q_1, Q_2, Q_3 in the next 16-bit fields up to [191:176]
[215:192]       centre      ``DETECTOR.CENTRE``, Q12.12
[223:216]       G           channel groups
[224]           first       first view of the pass
[225]           last        last view of the pass
[226]           x-major     walk order
==============  ==========  ====================================

Unused bits are zero. Lane data fields (tag[1:0]): 0 is g0 for even k, 1 is g0 for odd k (signed
8-bit), 2 is the lane number (5 bits). Command codes (tag[1:0]): 0 ends the view that is loading,
1 starts a flush. Headers, lane data and commands enable every lane.

Results travel east on ``res_in_`` and ``res_out_`` with valid and ready registered at every hop
and a two-entry skid buffer. Each beat carries 128 bits of sums, the lane number (``tid``), and
marks for the lane's first and last beat of a result. Each partition forwards the beats from its
west neighbour and from its own lanes' drain buffers in round-robin order.

Status travels west on ``stat_in_`` and ``stat_out_``: *free* (every lane downstream has a free view
slot) and *idle* (every lane downstream is idle, with no slot claimed, no ray in flight and an empty
drain buffer). Each hop ANDs its own lanes' bits with ``stat_in_`` and registers the result. The
east end of each chain ties ``stat_in_`` high.

Distributor
-----------

The distributor runs the pass. After a start command it drops beats until one with start of pass
and start of view. For each view it waits until the geometry sequencer has the header, both chains
report *free*, and at least 32 cycles have passed since the previous header (more than the status
round trip). It then sends the header, the three lane-data beats (crops for even and odd k, lane
numbers), accepts the view's beats with the lane enables of each beat's crop, and after the end of
view beat sends the end-of-view command. For views after the first, beats before the start of view
are dropped. After the last view it waits for *idle* from both chains, sets the result held bit and
ends the pass.

A lane's crop for each parity of k is computed from the tile's corners:

.. code-block:: none

   tt   = t0 + 32 * (n mod 4) * C + 32 * floor(n / 4) * S
   tlo  = tt + min(0, 31 * C) + min(0, 31 * S)
   thi  = tt + max(0, 31 * C) + max(0, 31 * S)
   even: ulo = centre + tlo,  uhi = centre + thi
   odd:  ulo = centre - thi,  uhi = centre - tlo
   g0   = clamp(ulo >>> 15, -128, 127)
   fits = (uhi >>> 12) <= 8 * g0 + 62

A crop that does not fit sets the sticky crop error (``STATUS.CROP_ERROR``). The pass goes on, and
rays outside the window simply do not count. A 32 x 32 tile at 45 degrees spans 43.8 channel
pitches times r, plus one for interpolation and just under eight for the alignment of the crop, so
every crop fits for r up to 1.25.

Reset and clocking of the partitions
------------------------------------

Each partition has one architectural clock gate per lane, which clocks the lane and its voxel
accumulator, and one for the normalizer. A lane's gate is closed whenever the lane and its voxel
accumulator are idle (no view slot claimed, no flush pending, no ray, result or drain beat in flight)
and no chain beat has reached the partition in the last three cycles, and the normalizer's gate
whenever no divide is offered or in flight. Every gate is therefore closed once a pass or flush has
ended (``STATUS.BUSY`` falls) and stays closed until the next command or core reset.

The core reset reaches the top's own units through a register pipeline of two stages and every
partition through the same two stages and a third register at the partition's port, so the
partitions leave reset one cycle after the top's units, all eight in the same cycle. Every register
resets synchronously except the reset synchronizers, the two ``proj_ready`` registers (the
distributor's own and the port's, which holds the complement) and the ``reg_ack`` register, which
take their reset value asynchronously from their domain's reset synchronizer, and the register
block's synchronizers of core state, which have no reset because a register reset leaves the core as
it is. Every architectural clock gate opens while its
domain's reset is asserted and while ``scan_en`` is high, so the synchronous reset reaches every
register behind it.

Floorplan
=========

Partition
---------

The partition is a 1:2 rectangle (W x H) at 52% utilization counting macros. Its size follows the
synthesized area and is recorded with each run. The lane's four window banks stand in a column on
the west edge with pins facing east, and its two voxel banks in a column on the east edge with pins
facing west, so samples enter and results leave on the side where they travel. Lane logic and the
normalizer fill the band between the columns. Each SRAM's origin lies on a multiple of 48 nm, which
puts its pins on the M4 tracks, so that the router reaches them on M4 rather than by a via next to
the SRAM's own supply strap. With two lanes the second lane's window banks take the
east edge and the four voxel banks stand back to back in a centre column. The stream enters on the west edge and leaves on the east edge over the
banks on M6. The clock pin is at the centre of the north edge. Partitions route signals on M1 to M6
and have their supply pins on M6.

Top
---

The top is four columns by two rows of partitions, the north row mirrored about x so that every
partition's clock pin faces the central horizontal channel. Every channel between partitions and
between a partition and the die edge is at most 12 um wide.
The distributor, the geometry sequencer and the register block stand in the west strip, the register
block at its south end, and the collector in the east strip. The top adds M7 straps and an M8/M9
mesh. Signals route on M1 to M7.

Clocking
========

``clk_core`` enters at the south edge centre, runs up the central vertical channel to the central
horizontal channel, and branches symmetrically to the eight partition clock pins and to the strips.
``clk_reg`` is asynchronous to it and serves only the register block's own side.

The filter block and the output DMA share the clock root without skew adjustment, so the ``proj_``
and ``vox_`` budgets count from the clock pin. A ``vox_`` output must leave its register by about
470 ps after the pin edge, less clock to output and wire, so the port registers must be clocked by
360 ps at SS with OCV. With the 100 ps skew cap every sink then lies between about 350 and 450 ps.
The same registers have a lower bound: in ``shift`` the ``vox_`` outputs count from the mean clock
arrival at the port registers, for hold as well, and every port register stands within 50 ps of
that mean. The east strip's registers are therefore clocked about 45 ps later than that first
figure, which leaves the ``vox_`` outputs about 10 to 20 ps of setup at SS.

============================================  ============
Budget                                        Value
============================================  ============
Insertion, top pin to partition pins          200 ps
Insertion inside a partition (SRAMs too)      240 ps
Skew inside a partition                       50 ps, at most 20 ps of it the macros' lead
Skew across partition pins and top registers  30 ps
Reserve                                       20 ps
============================================  ============

The macro lead helps the SRAMs' input hold (50 ps) and the SRAM read path. The clock routes on M5
and M6 inside a partition and up to M7 at the top, with double spacing at the minimum width: the
kit's width tables allow no double width on M5 to M7.

Scan
====

Every register is a scan flop except the two stages of each reset synchronizer, the two ``proj_ready``
registers and the ``reg_ack`` register, which take their reset value asynchronously from their
domain's reset. The flow swaps the
flops and stitches the chains by location after placement. A partition has eight chains on
``scan_in[7:0]`` and ``scan_out[7:0]`` (7,362 flops, at most 921 to a chain), and the top passes
them to ``scan_in[8p + 7:8p]`` of partition p. The top's own registers form four chains on
``scan_in[67:64]``: three of ``clk_core`` and one of ``clk_reg``, so that no chain crosses a clock
domain. No chain ends on a synchronizer's first stage. ASAP7's scan flop has only an inverted
output, so every stage of a chain inverts.

In the ``shift`` mode, ``scan_mode`` is 1 and both clocks run at 100 MHz. ``scan_en`` switches
between shift (1) and capture (0) at that rate, so its own paths to the scan flops and the clock gates
are timed in this mode, against the 10 ns period. ``scan_en`` opens every clock gate, and
``scan_mode`` takes the reset synchronizers out of the path so that the reset pins control the
synchronous resets directly. In the ``func`` mode both are held at 0. In ``shift`` the tester drives
``clk_core`` and ``clk_reg`` from one timing set, in phase, so the paths between the two clocks are
timed as ordinary paths of the 10 ns period; in ``func`` the clocks are asynchronous and every path
between them goes through a crossing.

Timing budgets
==============

Sign-off is setup at SS, hold at SS and FF, with 30 ps setup and 10 ps hold uncertainty, 5% OCV on
cells and nets and 10% on the SRAMs, whose views are typical only. The SRAM read (218 ps clock to
output) is captured in registers placed at its pin edge. Every partition port is registered on both
sides. The top's ports are budgeted by the specification's limits: projections 450 ps and voxels
500 ps from the clock pin, and the register port 4 ns from the mean clock arrival. Port registers sit
within 50 um of their pins. LVT is the base flavor and SLVT goes only where a path needs it, at most
32% of instances.

Power
=====

The IR-drop budget is 1.0% inside a partition and 2.0% at the top, 3% in total, with each SRAM at
1.2 mW. The top is fed at points on its M9 straps at the bump pitch stated in the flow's setup.

RTL freeze
==========

The RTL is frozen at commit a7f010d, the RTL that both levels are laid out from. The last change
before it, in the lane's ray unit, came from the sign-off ``rtl`` check of the first routed partition
(run record *Partition closure*). After the freeze an RTL change needs a reason from a report, a
review or a failing test, named in its commit message and in the run records.
