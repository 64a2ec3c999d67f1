=======================
tudela-wfbp interface
=======================

This document specifies what you see at the ports and registers of ``wfbp_top``. The function behind
them is given in the specification (*tudela-wfbp*, sections Operation and Structure).

Ports
=====

=================  ===  =====  ===========  =====  ==============================================
Port               Dir  Width  Clock        Edge   Function
=================  ===  =====  ===========  =====  ==============================================
``clk_core``       in   1                   south  core clock, 1.0 GHz
``clk_reg``        in   1                   south  register clock, 100 MHz, asynchronous to clk_core
``rst_core_n``     in   1      async        south  core reset, active low
``rst_reg_n``      in   1      async        south  register reset, active low
``proj_valid``     in   1      clk_core     west   projection beat valid
``proj_ready``     out  1      clk_core     west   projection beat accepted
``proj_data``      in   256    clk_core     west   16 samples (specification, The projection source)
``proj_tag``       in   16     clk_core     west   group, row pair, half-turn, view and pass marks
``vox_tvalid``     out  1      clk_core     east   AXI4-Stream valid
``vox_tready``     in   1      clk_core     east   AXI4-Stream ready
``vox_tdata``      out  128    clk_core     east   four voxel sums
``vox_tid``        out  5      clk_core     east   lane number
``vox_tuser``      out  1      clk_core     east   first beat of a lane's result
``vox_tlast``      out  1      clk_core     east   last beat of a lane's result
``reg_req``        in   1      clk_reg      south  register request
``reg_we``         in   1      clk_reg      south  write when 1, read when 0
``reg_addr``       in   12     clk_reg      south  byte address, bits [1:0] ignored
``reg_wdata``      in   32     clk_reg      south  write data
``reg_ack``        out  1      clk_reg      south  register acknowledge
``reg_rdata``      out  32     clk_reg      south  read data, valid with reg_ack
``scan_en``        in   1                   south  scan shift enable
``scan_mode``      in   1                   south  test mode: bypasses the reset synchronizers
``scan_in``        in   68                  south  scan chain inputs
``scan_out``       out  68                  south  scan chain outputs
=================  ===  =====  ===========  =====  ==============================================

In normal operation hold ``scan_en`` and ``scan_mode`` low.

Projection stream
-----------------

A beat transfers in a cycle where ``proj_valid`` and ``proj_ready`` are both high. The source must
hold a beat stable while ``proj_valid`` is high and ``proj_ready`` is low. ``proj_ready`` is low
while the core is in reset and while no pass runs, so beats wait. During a pass the distributor may
accept and drop beats:

- after a start command, every beat before the first one with start of pass and start of view;
- in a later view, every beat before the next one with start of view (the tail of an interrupted view).

The source must set start of pass on the first view that it sends after each start command, and on
no other. A beat with start of view waits (``proj_ready`` low) until the view is admitted.

Voxel stream
------------

``vox_`` follows AXI4-Stream: a beat transfers when ``vox_tvalid`` and ``vox_tready`` are both high,
and a beat, once valid, stays unchanged until it transfers. Each lane's result is one packet of 256
beats. Beat i of a packet holds two consecutive pairs of the x-major walk (specification, Walk order):

=================  ===========================================
``vox_tdata``      Voxel
=================  ===========================================
[31:0]             2m, b of the first pair
[63:32]            2m + 1, b of the first pair
[95:64]            2m', b' of the second pair
[127:96]           2m' + 1, b' of the second pair
=================  ===========================================

``vox_tuser`` marks beat 0 and ``vox_tlast`` beat 255. Packets of different lanes interleave beat by
beat in an order that is free. A core reset drops ``vox_tvalid`` within three ``clk_core`` cycles and ends any open packet
without ``vox_tlast``, and the receiver recognizes the cut by the next ``vox_tuser`` of that lane.
``vox_tready`` may stay low for any time, and the first view of a pass then waits for it.

Register port
-------------

A transfer takes place in a cycle of ``clk_reg`` where ``reg_req`` and ``reg_ack`` are both high. The
block raises ``reg_ack`` for one cycle, one cycle after it sees ``reg_req``, and never in two
consecutive cycles. Hold ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable from the first cycle of a
request until its transfer. If you keep ``reg_req`` high, the cycle after a transfer starts the next
request, with the values then on the port.
``reg_ack`` stays low while the register domain is in reset. A read of an address not listed returns
zero, and a write there has no effect.

Registers
=========

All registers reset to zero except ``ID``. Fields not listed read zero.

=======  ===========  ======  ==============================================================
Offset   Name         Access  Fields
=======  ===========  ======  ==============================================================
0x000    ID           RO      0x57464250
0x004    CONTROL      WO      [0] START, [1] FLUSH: write 1 to issue the command; reads 0
0x008    STATUS       RO/W1C  see below
0x010    VIEWS        RW      [14:0] views per pass V; 0 is taken as 1
0x014    ANGLE        RW      [15:0] START, [31:16] STEP, units of 2π / 65536
0x018    SCALE        RW      [13:0] RATIO r, [29:16] DEPTH d, unsigned Q2.12
0x01C    ORIGIN       RW      [9:0] X0, [25:16] Y0, signed voxels
0x020    DETECTOR     RW      [23:0] CENTRE (unsigned Q12.12 channels), [31:24] G (channel groups); G is 1 to 128
0x024    ROW_STEP     RW      [15:0] signed Q4.12 rows per view
0x030    ROW0         RW      [15:0] row coordinate of half-turn 0 at view 0, signed Q4.12
0x034    ROW1         RW      as ROW0 for half-turn 1
0x038    ROW2         RW      as ROW0 for half-turn 2
0x03C    ROW3         RW      as ROW0 for half-turn 3
=======  ===========  ======  ==============================================================

STATUS fields:

======  ===============  ======  ============================================================
Bits    Name             Access  Meaning
======  ===============  ======  ============================================================
[0]     CMD_PENDING      RO      a command has been issued and the core has not yet taken it
[1]     BUSY             RO      the core runs a pass or a flush
[2]     HELD             RO      a pass result is held in the lanes
[3]     CROP_ERROR       RO      a crop of the current or last pass did not fit; cleared when a START is taken;
                                 a flush keeps it
[4]     CMD_OVERRUN      W1C     a command was written while CMD_PENDING was 1, and was dropped
[5]     CMD_ABORTED      W1C     a core reset abandoned a pending command
[6]     CORE_RESET       RO      the core domain is in reset
[11:8]  CMD_COUNT        RO      Gray-coded count of commands that the core has taken
======  ===============  ======  ============================================================

BUSY, HELD, CROP_ERROR, CORE_RESET and CMD_COUNT come from the core through synchronizers and lag it
by up to three ``clk_reg`` cycles.

BUSY rises when the core takes a START or FLUSH. It falls, with HELD set, once the last view of the
pass has written every lane's last sum, and at the end of a flush once every lane has handed its last
drain beat to the output path. The cycle in which it falls is free, so poll STATUS rather than count
cycles. A command that is pending then is taken at once. BUSY can fall while the last beats of a
drain are still on their way to ``vox_``, so a drain is complete only when every lane's packet has
ended with ``vox_tlast``.

Commands
========

A write of 1 to START or FLUSH issues a command. The register block snapshots the configuration
registers with it and opens a request/acknowledge handshake to the core. The core takes the command
only when it is idle, copies the snapshot, and counts it in CMD_COUNT. The running pass therefore
never sees a configuration change, and a write to a configuration register after a START applies to
the next START.
How soon CMD_PENDING clears is free; poll it before you issue the next command.

Where requests meet one resource:

=====================================  ==========================================================
Case                                   Outcome
=====================================  ==========================================================
START and FLUSH in one write           START is taken, FLUSH is ignored
Command while CMD_PENDING is 1         dropped, CMD_OVERRUN set
Command while a pass or flush runs     pending until the core is idle, then taken
START during the draining first view   as above: it waits for the end of the pass
FLUSH during a view load               as above: it waits for the end of the pass
Configuration write during a pass      takes effect at the next START
Register read during a pass            served; BUSY reads 1
vox_tready low during a drain          the draining view waits; no sum is lost
Beat with start of pass in mid-pass    treated as a start of view
=====================================  ==========================================================

A flush sends every lane's 1,024 sums as if a result were held, writes zeros, and clears HELD. With
no result held, those sums are undefined, or zeros after a flush.

Resets
======

Each reset is asserted asynchronously and released synchronously to its own clock.

=======================  ==========================================================================
Reset                    Effect
=======================  ==========================================================================
``rst_core_n`` alone     Every core register, both chains and all lanes return to idle. A pass or
                         flush in progress is abandoned, partial sums are discarded, HELD and
                         CROP_ERROR clear, and the core's copy of the configuration returns to zero.
                         ``proj_ready`` and ``vox_tvalid`` are low. The register block keeps its
                         configuration. A command that was pending, or that the core had
                         taken before its acknowledge reached the register block, is abandoned:
                         CMD_PENDING clears and CMD_ABORTED is set, so you issue it again. A command that the
                         core had taken is lost with the pass. CMD_COUNT restarts at zero. A command
                         written while CORE_RESET reads 1 stays pending and is taken after the release.
``rst_reg_n`` alone      Every register-domain register returns to its reset value and ``reg_ack``
                         is low. The core keeps running. A pending command that the core has not
                         taken is withdrawn and never runs. A command that the core has taken runs
                         to its end. CMD_COUNT shows which happened.
Both                     Both of the above. The block is idle, with no result held.
=======================  ==========================================================================

Each reset must stay asserted for at least 4 ``clk_reg`` cycles (40 ns, which is 40 ``clk_core``
cycles), with both clocks running. That covers the reset synchronizers (two cycles), the core reset
pipeline (two stages to the top's units and three to the partitions, which register it once more at
their port), the clock gates, which open while the reset is asserted, and the two-stage synchronizer
through which the other domain sees the reset. Either clock may run below its rated frequency, at any
ratio and phase to the other; each reset then lasts at least 4 ``clk_reg`` cycles and 40 ``clk_core``
cycles. ``clk_reg`` may stop between register accesses outside a reset. After a reset ends, the first
cycle of its clock in which the port may be used is the first cycle after the release:
a register access then starts at once, and ``proj_ready`` rises once a START has been taken.
A request raised in the first cycle after ``rst_reg_n`` rises is acknowledged one cycle later than
usual, two cycles after ``reg_req``, because the reset synchronizer releases the block in that cycle.
