Placement at density 0.50 with the notch blocked
================================================

Run r06 is ``make place`` on the tree of commit fb03a87 (the RTL of b8402a8,
placement density 0.50, lane flop columns at 55% density, and a routing
blockage on M1 to M9 over the notch). It took 2,046 s for placement with 8
threads and 26 minutes for the trial global route, which stops after 10
congestion iterations.

.. list-table::
   :header-rows: 1

   * - figure
     - r05 (density 0.60)
     - r06 (density 0.50)
   * - placed cells
     - 119,550
     - 119,550
   * - clk WNS (ps)
     - -483
     - -483.1
   * - trial route overflow
     - 10,897
     - 10,902
   * - overflow on M2, M4, M6
     - 7,661, 2,310, 843
     - 7,698, 2,306, 827
   * - route guides in the notch
     - 4
     - 4

The r05 row is copied from ``runs/runs.csv``. Its placement figures equal
r06's to the last cell, so r05's trial route most likely ran on a placement
with the same settings, and the lower density cannot be judged from this
pair. The notch blockage did not remove the four guides that the trial route
counts in the notch. They lie on its edge, next to the pins of the notch
floor and wall.

Cause
-----

Every overflowed edge lies in the lane quadrant. Summed on a grid of
28 x 24 um from the congestion report::

        0    12    16    17     0     (y 96 to 120 um)
      243   624   696   994   662
      205   832   848  1297  1075
       72   573   475  1256   640
        0    47    35   258    25     (y 0 to 24 um)
    x: 0 to 140 um in 28 um steps; nothing above y 120 um or east of 140 um

The placer's routability mode inflated the cells there by only 2.6% an
iteration and gave up after five, because the lane register columns are fixed
at 55% density and the logic that they feed packs round them. The quadrant
holds 57% of its free area against 25% to 38% in the arms.

Fix
---

Commit 5c00c93 lowers the placement density to 0.45 and spreads the lane
columns over 85% of the quadrant's height at 40% flop density, so that the
lane logic can sit between its registers. Run r07 judges it on the frozen
RTL. The full run of commit a59fb0c goes on with r06's settings, and its
global route, which runs up to 50 congestion iterations, shows whether the
router clears this overflow without the spread.
