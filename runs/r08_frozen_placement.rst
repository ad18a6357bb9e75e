Placement and clock tree of the frozen RTL
==========================================

Run r08 is ``make place`` and then ``make cts`` on commit 3fe8962, the frozen
RTL of f989eeb with the outline fixed at 290.304 x 254.880 um, placement
density 0.45 and the lane register columns over 85% of the quadrant's
height at 40% flop density. Run r08b is the same placement with density 0.40
and 35% flop density, set in its run folder only. Run r07, the first
placement of this RTL, stopped after 45 minutes at the endpoint check,
because ``rst_n`` now reaches the reset synchronizer's data input and had no
input delay. Its setup repair had reached -73.7 ps before legalization.
Commit 560fca5 gave ``rst_n`` an input delay and moved the endpoint check to
the start of the stage.

.. list-table::
   :header-rows: 1

   * - figure
     - r06 (RTL of b8402a8)
     - r08
     - r08b
   * - placed cells
     - 119,550
     - 139,019
     - 138,989
   * - placed clk WNS (ps), ideal clocks
     - -483.1
     - -76.5
     - -93.8
   * - TNS (ns)
     - -990.3
     - -3.56
     - -0.81
   * - trial route overflow (10 iterations)
     - 10,902
     - 5,146
     - 4,094
   * - M2, M4, M6 overflow
     - 7,698, 2,306, 827
     - 3,200, 1,368, 550
     - 2,912, 849, 325
   * - SLVT share
     -
     - 20.1%
     -

The RTL's own lane control copies took the placed WNS from -483 ps to -77 ps.
Spreading the lane columns halved the trial route's overflow, and every
overflowed edge still lies in the lane quadrant, most of it in its east half
next to lane 3 and the reduction tree. r08b routes better but misses timing by
17 ps more, so the clock tree and route went on from r08.

Clock tree
----------

The tree of r08 (15 minutes) gave:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clk setup WNS, TNS
     - -65.1 ps, -4.78 ns
   * - hold WNS, both corners
     - -1.7 ps
   * - hold buffers
     - 8,115
   * - cells
     - 151,713 (SLVT 19.6%)
   * - utilization (own check)
     - 46.82% of 48%
   * - clk insertion at the port registers, slow
     - 483.8 ps mean, 445.8 to 531.5 (skew 85.6 ps)
   * - clk insertion at the port registers, fast
     - 322.5 ps mean, 291.4 to 370.4 (skew 78.9 ps)
   * - hclk insertion at the port registers, slow
     - 167.9 ps mean, skew 3.7 ps

The worst setup path is the operation link into the sequencer's room flag::

     455.25  455.25   clock network delay (propagated)
     445.00  900.25 v input external delay
     170.47 1187.11 v _181216_/Y (MAJx2_ASAP7_75t_SL)
            1307.50   data arrival time
     399.63 1288.63   clock network delay (propagated)
             -65.09   slack (VIOLATED)

The input delay counts from the reference register's late arrival (455 ps),
while the room flag's register is taken at its early arrival (400 ps), so
most of the miss is the 5% derate on each side of about 430 ps of insertion. The next path is a lane
accumulator's pending carry, buffered three times (275 ps) into the shift
stage of the same lane.

Run r10 tried to balance the port registers in the clock-tree stage by
buffering the leaf nets of those that arrive more than 15 ps before the mean
of all clk registers. It found none: at the slow corner the mean over all
registers is 427.4 ps, while the 995 port registers arrive between 445.8 and
531.5 ps (median 480.7 ps), because they sit at the die's edges, farthest
from the tree's root. The trial was stopped and not kept. The room flag's
miss comes instead from the 5% derates on about 430 ps of insertion (the
reference pin late, the capturing register early).

Next
----

Shorten the clock insertion (about 430 ps) and pull the port registers
towards the mean, which needs the tree itself to be built differently rather
than buffers added after it, and duplicate the accumulator carry's fan-out. Global and detailed routing of r08 were started
and are recorded separately.
