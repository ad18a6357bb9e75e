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

After the extraction: ECO 518 s (database bit for bit r21's); ECO route
killed at 04:46 (see below) and run again from 05:05: a full reroute from
the guides, no marker after 12 passes (64,691 / 17,756 / 14,922 / 1,249 /
239 / 81 / 19 / 13 / 13 / 2 / 2 / 0) in 6,527 s, no antenna violation;
final 302 s (setup -70.2 ps, hold -1.6 ps on its own extraction), its
database bit for bit ``zeq-rr``'s (md5 74374156...); views 261 s at -j 3;
sign-off steps 2,459 s. The stage wall times sum to 19,343 s (5.37 hours),
over the 5 hours allowed for a clean run.

Verdict of ``make signoff`` (``mk/signoff_steps.sh``, ``signoff -j 8
--record``)::

  SIGNOFF OPEN zeq (not signed off): 25 passed; open: slack, clocks, electrical;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

The open items carry the figures of ``zeq-rr`` (record "Run r21"): setup
-70.2 ps, hold -17.0 ps at FF, clock-pin slew on 34 pins at TT, slew on 447
pins at SS; ``rtl`` passes (15 of 58,768 compare points rest on 20,000
random cycles). Own checks: the scan shift simulation (1,346 s), reset,
floorplan and slice checks pass; ``check_cells`` fails (SLVT 25.58%) and
``check_port_clocks`` fails (clk port registers +34.8 ps from the mean at
slow, ``u_eq_feed.out_fifo_q[0][34]``, and +33.2 ps at fast,
``u_channel_pair.g_bank[1].u_sram.read_data_q[116]``, whose channel_pair
branch is not one of the port branches that the ECO now balances); the
schedule stays open on its pending row.

The kill: a ``pkill -f "flow/eco_route.tcl"`` meant for a trial's ECO route
in main's build folder matched this run's ECO route too (04:46, pass 1).
``make signoff THREADS=12`` was started again in the same folder at the same
commit at 05:05; every stage before the ECO route was reused by content
hash. The run is therefore not one uninterrupted ``make``, though every
database it reused is the one a fresh run computes.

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

The ECO stage's changes (9200a96, 3a0eb2f)
------------------------------------------

``flow/eco_swaps.tcl`` and ``flow/eco.tcl``:

1. The SDC is read after the extraction, as sign-off reads it.
2. The port clock branches (op, eq, pilot, sample) move towards the mean
   by swapping the thresholds of their tap, trunk repeaters and delay
   buffers. Each swap is timed alone (the timer brought up to date first),
   and the set with the least offset at the worse corner is chosen on the
   sum of the shifts, then timed again. Balancing every branch the same way
   took setup from -70.2 to -80.6 ps on ``zeq-rr``, because the internal
   paths had been repaired against the skew they had, so only the port
   branches move.
3. SLVT cells with 60 ps or more of setup slack go back to LVT, down to
   24.5%, after the repairs.
4. A swaps mode (``ECO_REPAIR=swaps``, target ``eco-swaps`` on the
   extraction of the routed ECO database) undoes any footprint change of
   the threshold-swap repair, keeping the threshold it chose, and then
   swaps slew drivers to SLVT and slows hold paths' cells by one threshold
   step where setup keeps its margin.

Full mode on run r21's routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco.tcl`` at 9200a96 on r21's ``5_route.odb`` and ``5_route.spef``
(the same database as r22's route; scratch build ``zeq-ecofull``, 4
threads, 878 s; not routed):

* Hold before the repair read -32.1 ps where r21's ECO read -27.5 ps:
  the budget register is now picked on the extraction.
* Port branches, slow / fast ps off the mean: eq +30.8 / +25.7 to +18.0 /
  +21.1, pilot +20.9 / +22.6 to +10.7 / +18.8, sample +16.4 / +12.8 to
  +4.0 / +8.6; 14 clock cells swapped. The threshold flavours shift the
  slow corner more than the fast one, so the fast corner keeps most of its
  offset. Port registers then stood at -67.2 to +28.7 ps (slow) and -28.8
  to +32.4 ps (fast); 5 were delayed (r21's ECO: 14), leaving the late end
  at +32.4 ps fast, still outside the 30 ps window.
* Threshold swaps took setup from -185.2 to -93.9 ps; repair_design
  inserted 1,087 buffers on 584 nets; setup repair reached +1.3 ps; hold
  repair inserted 200 buffers (r21's ECO: 36) and reached +8.0 ps.
* SLVT recovery: 1,616 cells back to LVT, 24.50%, setup unchanged.
* 2,555 new or resized cells, 3,411 threshold swaps in place, 4,504 nets
  to route. The ECO route (a full reroute from the guides, about 113
  minutes at 44 GB) did not fit beside r22's and was not run.

Swaps mode on ``zeq-rr``
~~~~~~~~~~~~~~~~~~~~~~~~

Trials with ``make final BUILD=build/zeq-eco2 ECO_FROM=.../zeq-rr
ECO_REPAIR=swaps THREADS=4`` and by hand:

* Port branches: eq +29.8 / +24.9 to +17.1 / +20.3 ps, pilot +21.9 / +23.4
  to +11.6 / +19.6, sample +15.4 / +11.8 to +2.9 / +7.7; setup stayed at
  -70.2 ps, hold went from -15.9 to -11.6 ps (ECO timing).
* The threshold-swap repair reached -49.0 ps, but 47 of its moves sized
  cells up (``repair_timing -sequence vt_swap`` sizes in its last step);
  undone, setup read -67.7 ps.
* SLVT recovery: 2,367 cells back to LVT, 24.10%, setup unchanged.
* Hold swaps: pass 1 slowed 360 cells and setup read -65.8 ps; pass 2 read
  -884.1 ps, and undoing its 50 swaps did not bring the figure back, while
  ``report_checks`` showed no path worse than -65.8 ps. This was not
  explained.
* Faults found and fixed on the way: a swap of a clock cell left its nets
  waiting for parasitics (EST-0104 at the next repair), so the extraction
  is read again after the balance; the path objects of
  ``find_timing_paths`` dangle once a swap re-times the design (signal 11),
  so each pass reads the pins by name first; a hold path's pins run back
  through the launching clock tree, whose buffers the first hold pass
  slowed (setup -919.7 ps), so clock cells are left out; the footprint
  guard skipped every cell because the ECO locks them all, so 47 sized
  cells reached legalization (DPL-0036); without the incremental global
  route a swap in the repair crashed in ``GlobalRouter::addDirtyNet``.
* Wires lost: with the incremental global route ended, 2,975 threshold
  swaps left 6,566 nets without wires (``unrouted_net_count``, which reads
  0 on ``zeq-rr``'s final database); with it started and never ended, 661
  nets. The stage now stops on any such net and names the first 20. The
  661 nets all touched cells that the repair's last-gasp step had sized up
  (for example ``_156954_`` AO221x1 to AO221x2, ``_221549_`` BUFx4 to
  BUFx4f) and the size was undone afterwards. With ``-skip_last_gasp`` (and
  no buffering, cloning or buffer removal) the threshold-swap repair sized
  nothing and reached -54.9 ps, but 588 nets still had no wires at the end;
  the first 20 named join flops to cells that were only swapped in
  threshold (``_220856_`` NAND2x2, ``_142913_`` AO21x1). A swap alone does
  not do it: on ``zeq-rr``'s final database, ``swapMaster`` from RVT to
  SLVT on ``_220856_``, ``_142913_`` and ``_232410_``, without and with the
  incremental global route started and with the cell locked, left every
  net of theirs with its wires (``unrouted_net_count`` 0). The cause, some
  other step of the stage, was not found. A further trial left the routing
  layers, the layer adjustments and the incremental global route out of the
  swaps mode (a copy of the stage, not committed): the threshold-swap
  repair crashed again in ``GlobalRouter::addDirtyNet``, called from
  ``swapMaster`` inside ``repair_timing``. The repair itself drives the
  global router, so the likely carrier of the wire loss is the repair's own
  parasitics update through the incremental global route; read from the
  two traces, not proven. The swaps round needs its own setup swap loop
  (as the hold swaps have) rather than ``repair_timing``. The round is therefore left out of the chain to ``final``, and
  the full mode's full reroute still carries the ECO.
