===================
Top-level placement
===================

The top was synthesized with the partitions as black boxes from the placed partition's abstract,
floorplanned as four columns by two rows with 10.8 um channels and borders (die 440.64 x 419.04 um),
and placed with its own logic fenced in the west and east strips.

First placement
===============

The first placement missed by 3,374 ps. The worst paths were not real::

    Startpoint: rst_reg_n (input port clocked by clk_reg)
    Endpoint: u_regs/snapshot[138]$_SDFFE_PP0P_
                         4000.0 4000.0 ^ input external delay
                         1000.0 1000.0   max_delay
                                -3373.9   slack (VIOLATED)

The reset pins had an input delay of a clk_reg budget under their one-period bound, and the reset
bypass multiplexer was live because ``scan_mode`` was free in ``func``. The resets now carry no input
delay under the bound, and ``scan_mode`` is held low in ``func``; in ``shift`` the bypass makes the
resets ordinary inputs.

The worst real path then missed by 428 ps: the geometry sequencer's serial multiplier added each
partial product over 32 bits in one cycle, and ABC built the carry as a chain of about 30 majority
gates (31 ps each), which its wireless model put under the target. ABC's target for the top went
from 85% to 60% of the period, which moved little (-128 ps), so the adder itself was split: the low
and the high half are added in two cycles. A scratch synthesis of the unit, timed without wires,
went from -129 ps to +123 ps. The distributor's crop adders (-123 ps) took the detector centre
straight from the register block, nine buffers away across the west strip; a local copy of the
centre, fixed from the start of a pass, took that wire out of the cycle.

Second placement
================

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ps)
     - Worst real path
   * - First
     - -3,374
     - -1,610,000
     - geometry multiplier, -428
   * - After the constraint fix and the new ABC target
     - -250
     - -3,630
     - geometry multiplier, -128
   * - After the two RTL changes
     - -250
     - -250
     - distributor crop adder, +31.7

The one path left was ``scan_out[66]`` in ``func`` (-250 ps): the last flop of the easternmost top
chain sits in the collector's strip and the pin had been placed at the west end of the south edge,
so the net crossed the die unbuffered. The pin now sits at the east end of the south edge.
