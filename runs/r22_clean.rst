Run r22: a clean run, and a threshold-swap ECO round on the extraction
======================================================================

Run r22 is the fourth attempt at the clean run: a new clone of main at
commit d26a808, an empty build folder, ``make signoff THREADS=12``, started
at 01:35 on 2026-12-23 with nothing else heavy on the machine (15 cores,
48 GB and 43 GB of swap). Beside it, in main's build folder, ran the probes
and the trials of the threshold-swap ECO round described below (4 threads,
4 to 7 GB each).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - figures
   * - synthesis
     - 182 s
     - as run r21
   * - floorplan
     - 108 s
     - as run r21
   * - placement
     - 1,631 s
     - 141,812 cells, setup -56.7 ps
   * - clock tree
     - 365 s
     - setup -113.7 ps, hold +4.7 ps; database bit for bit the same as
       run r21's (md5 0ff2f9a1...)
   * - global route
     - 792 s
     - no overflow; database the same as run r21's second global route
       (md5 378b5737...)
   * - detailed route
     - 6,101 s
     - no marker after 12 passes (56,492 / 13,124 / 11,322 / 468 / 35 / 12
       / 11 / 11 / 2 / 2 / 2 / 0), 98.2 minutes of routing, peak 45.0 GB
       on 10 threads; database the same as run r21's (md5 0384b401...)
   * - extraction
     - 97 s
     -

The stages repeat exactly at a fixed thread count: placement, clock tree,
global route and detailed route wrote the same databases as run r21, whose
global route had come from commit 029b3a0 in r21's folder. The detailed
route took 10 minutes longer than r21's, with the trials below beside it
(up to 2.4 GB in swap).

What the extraction of r21's rerouted ECO database shows
--------------------------------------------------------

The best routed database so far is run r21's ECO'd placement, routed again
from its guides (build ``zeq-rr``, record "Run r21"). Three probes on it
(both corners, its own extraction) gave the causes below.

Port budgets counted from the wrong register. The SDC counts the port
budgets from the register nearest the mean clock arrival, and picks it when
the constraints are read. ``flow/eco.tcl`` read them before the extraction,
so the register was picked on estimated wires:
``u_eq_feed.out_fifo_q[0][45]``, whose clock on the extraction arrives at
209.2 ps (early, fast corner) where sign-off's register for the same corner
arrives at 186.2 ps. The ECO therefore read the pilot inputs' hold 23 ps
better than sign-off did: ``pil_data[57]`` to ``u_pilot_writer.beat_data_q[57]``
had +5.9 ps in the ECO's timing and -17.0 ps in sign-off's FF report, with
the same data and capture delays. Read after the extraction, as sign-off
reads it, the SDC picks ``u_sequencer.issue_q[2][13]`` (298.8 ps slow,
201.9 ps fast, against means of 299.4 and 200.5 ps).

The port branches are late. Mean clk arrival by branch, against the mean of
all 18,633 registers (299.4 ps slow, 200.5 ps fast):

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - slow
     - fast
   * - eq
     - 518
     - +29.8
     - +24.9
   * - pilot
     - 139
     - +21.9
     - +23.4
   * - sample
     - 260
     - +15.4
     - +11.8
   * - weight_pair
     - 883
     - +14.6
     - +15.7
   * - gates_pilot_pair
     - 1,024
     - +11.4
     - +16.6
   * - pilot_pair
     - 1,906
     - +7.8
     - +13.3
   * - channel_pair
     - 1,252
     - +5.6
     - +8.8
   * - sequencers
     - 3,603
     - +0.1
     - +5.1
   * - lanes
     - 4,915
     - -1.0
     - -6.9
   * - op
     - 32
     - -10.4
     - -13.2
   * - gates_lanes
     - 4,096
     - -15.6
     - -17.2

At the clock tree stage, on estimated wires, the same branches stood within
-2.7 to +14.1 ps of their target. The branches with three trunk repeaters
(eq, pilot, sample, weight_pair, the pairs) came out 8 to 27 ps later on the
extraction, those with one (lanes, gates_lanes, op) 13 to 20 ps earlier: the
estimate reads the long trunk wires fast. The eq branch is the late port
register of the project's port-skew check (+34.8 ps) and the launch of the
output setup miss to ``eq_data[15]`` (-20.4 ps); the pilot branch captures
the inputs whose hold misses.

The worst setup path is not a branch offset. Lane 1's ``select_r_q[5]``
clocks at 317.6 ps and ``u_seq.bus_q[19]`` at 272.1 ps, while both branches
sit near the mean: the spread inside the lanes tree (289.8 to 315.4 ps slow)
and the sequencers tree (287.0 to 307.5 ps). Its data path runs through
``_172343_`` (BUFx3, LVT), which drives 10 loads and 57.9 fF; the slew at
the far loads is 0.50 ns, and those loads are the SS slew misses
(``_173508_/A2`` 0.500 ns, ``_172344_/B2`` 0.502 ns).

The database fails the project's cell check: 25.58% SLVT (37,721 of
147,460 cells) against 25%. The ECO's threshold swaps have no bound.

The threshold-swap ECO round
----------------------------

Commit (this record's) adds ``flow/eco_swaps.tcl`` and a second ECO round
to ``make``: after the ECO route, the routed database is extracted again
(``spef-eco``) and ``flow/eco.tcl`` runs on it in swaps mode
(``eco-swaps``), which changes only thresholds and so keeps every wire; the
final stage reads its database. Its steps:

1. The SDC is read after the extraction (both modes of the stage).
2. Port clock branches (op, eq, pilot, sample) are moved towards the mean by
   swapping the thresholds of their tap, trunk repeaters and delay buffers.
   Each swap is timed alone, and the set with the least offset at the worse
   corner is chosen. Balancing every branch the same way took setup from
   -70.2 to -80.6 ps on ``zeq-rr``, because internal paths had been
   repaired against the skew they had, so only the port branches move.
3. ``repair_timing -sequence vt_swap -skip_pin_swap``; any footprint change
   it makes is undone, keeping the threshold it chose.
4. SLVT cells with 60 ps or more of setup slack go back to LVT, down to
   0.4 points under the 24.5% limit, then slew drivers go to SLVT, then
   hold paths' cells are slowed one threshold step where setup keeps its
   margin, pass by pass, a pass that worsens setup undone as a whole.
5. SLVT recovery again to 24.5%.

Trials on ``zeq-rr`` (``make final BUILD=build/zeq-eco2
ECO_FROM=.../zeq-rr ECO_REPAIR=swaps THREADS=4``):

* Clock balance of the port branches: eq +29.8 / +24.9 ps to +16.5 / +20.1,
  pilot +21.9 / +23.4 to +11.0 / +19.4, sample +15.4 / +11.8 to +2.3 / +7.5
  (slow / fast, ps off the mean); op needed no swap after the first round.
  12 clock cells swapped. Setup stayed at -70.2 ps, hold went from -15.9 to
  -11.6 ps (the ECO's timing, both corners). The threshold swaps move the
  slow corner more than the fast one, so the fast corner keeps most of its
  offset.
* Threshold swaps: setup -70.2 to -49.0 ps (263 cells).
* SLVT recovery: 2,367 cells with 60 ps or more of slack back to LVT, share
  24.10%, setup unchanged at -49.0 ps.
* Trial faults found and fixed, in order: the swap of a clock cell left the
  nets waiting for parasitics (EST-0104 at the next repair), so the
  extraction is read again after the balance; the path objects of
  ``find_timing_paths`` dangle once a swap re-times the design (signal 11);
  a hold path's pins run back through the launching clock tree, whose
  buffers the first hold pass slowed (setup -919.7 ps), so clock cells are
  excluded; the footprint guard skipped every cell because the ECO locks
  them all, so 47 cells sized up by the repair reached legalization
  (DPL-0036).
