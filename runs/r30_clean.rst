Run r30: a clean run of main to sign-off
========================================

Run r30 is a clean run of main at 9976680 on a new machine with 2.6 GHz cores: a new clone,
``build`` linked to an empty folder (``/var/cache/zeq-r30``), ``make route THREADS=12`` from
2026-12-26 10:07 and then ``make signoff THREADS=12``. Its flow inputs are run r29's
(5e73516) with the ECO changes of 56727a3 (``test_mode`` buffered at its port, the eq trim
off). Every stage up to the first detailed route gave r29's figures exactly, so the flow
repeats at 12 threads across machines.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - wall time
   * - synthesis
     - 125,122 cells, 18,872 flops, SLVT 13.9% of cells
     - 228 s
   * - floorplan
     -
     - 150 s
   * - placement
     - -65.8 ps (ideal clocks), 131,047 cells, 42.4%
     - 1,970 s
   * - clock tree
     - setup -144.8 ps, hold +5.04 ps, 833 hold buffers
     - 429 s
   * - global route and repair
     - setup -10.0 ps (lane 1 ``u_cmul.sum_x_q[12]``), hold +2.39 ps, no overflow
     - 853 s
   * - first detailed route (two passes)
     - 51,088 then 9,997 markers, 49.5 minutes of routing, peak 44.1 GB
     - 3,155 s
   * - extraction
     -
     - 73 s
   * - ECO
     - before: setup -127.1 ps, hold -23.6 ps; 19 clock leaves split; model after: setup
       +5.0 ps, hold +8.0 ps; 2,111 new or resized cells, 1,104 threshold swaps, 3,712
       nets to route
     - 1,080 s
   * - ECO route (kept wires)
     - 6,605 nets without wires; markers by pass 42,086, 11,653, 10,377, 549, 59, 28, 14,
       14, 0; 78.8 minutes, peak 44.6 GB; no antenna violation
     - 4,960 s
   * - extraction
     -
     - 116 s
   * - swaps round
     - before: setup -62.4 ps, hold -14.1 ps; 125 cells to SLVT in the first pass took setup
       to -7.3 ps; after 177 swaps: setup -5.2 ps, hold -11.4 ps, 21 slew misses
     - 398 s
   * - final stage (flow timing on its own extraction)
     - setup -5.2 ps, hold -11.4 ps
     - 358 s
   * - views
     - each Liberty corner in a session of its own
     - 382 s

The ECO route ended with no marker, so the notch-edge marker of run r28 did not come back.
The routed ECO database again read about 67 ps of setup worse than the ECO's model (-62.4
against +5.0 ps). A probe of its worst path (hand-run, 2 threads) shows why: lane 1's
``select_a_q[27]`` runs through a chain of wire buffers from (48.7, 91.0) down to y = 8.5 um
and up again to ``_150552_``, a BUFx2 at (79.0, 137.2) um whose net reaches ten loads from
y = 13.4 to 137.6 um (40.2 fF, 174.7 ps of slew). The net from ``wire26126``, a buffer that
the ECO's design repair added, took 123.6 ps on routed wires, which the ECO had timed on a
placement estimate. The swaps round then made up almost all of it by threshold swaps.

Sign-off of the final database
------------------------------

``make signoff`` ran the project's checks and ``signoff run signoff/zeq.toml -j 8 --record``
on the final database, in the run's clone at 9976680 (2026-12-26 from 14:00, 2,975 s), and
gave the first verdict of a clean ``make signoff`` with no failed check::

  SIGNOFF OPEN zeq (not signed off): 25 passed; open: slack, clocks, electrical;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

``routing`` (no marker), ``drc``, ``lvs``, ``equiv`` (6 of 6), ``bench`` (16 of 16),
``gatesim`` (24 of 24), ``rtl``, ``crossings``, ``ir``, ``power`` (109.8 mW) and the rest
pass. The stage times add up to 14,152 s (3.9 hours) from the empty folder to the views at
12 threads, and ``make signoff``'s steps took 2,975 s more.

* ``slack``: setup -5.15 ps at SS on 3 of 38,584 endpoints (lane 2 ``select_b_q[14]`` to
  ``x_q[24]``); hold -11.44 ps at FF on 5 endpoints and -0.09 ps at TT on one, from lane 3's
  ``x_q[25]`` to ``u_sequencer.room_q``'s scan input.
* ``clocks``: port skew 51.1 ps at SS against 44.45 on ``u_sequencer.room_q`` alone, and
  clock-pin slew 139.0 ps at TT against 60 on 7 of 18,872 pins, worst on ``room_q``.
* ``electrical``: slew over 320 ps on 21 pins at SS (worst ``_180705_/A`` 356.1 ps).
* ``check_port_clocks``: FAIL, clk port registers -11.2 to +51.1 ps slow (``room_q`` late)
  and -17.6 to +36.3 ps fast (``u_eq_feed.out_fifo_q[0][48]`` late). ``check_scan_shift``,
  ``schedule``, ``check_reset_x``, ``check_floorplan``, ``check_cells`` and
  ``check_slices`` passed.

The clock misses come from one clock-leaf split. The op branch's leaf
``clkbuf_2_2__f_clock_tap_op_net`` had three sinks over the limit: two port registers on
the south edge at about (185, 2) um and ``room_q`` at (134.7, 127.4) um. The split put their
twin at the centre of the three, (168.6, 44.0) um, so its net spans 130 um and ``room_q``
stands late behind it. The 18 lane leaves split in the same round had their slow sinks at
both ends of their columns, so each twin stood within 3 um of its leaf buffer, and the lane
0 gate 2 leaf still read 69.6 ps at SS after its split (hand-run probe of the final
database). The split now moves a compact half of the leaf round the farthest sink over the
limit (26d0694). On this database it splits six leaves, each twin's sinks within about
35 um of each other, with ``room_q`` on a twin of its own.

A second ECO round on this final database with the new split (section "ECO round 2"
below) cleared the clock and electrical misses and left setup and hold within 5.01 ps.

ECO round 2
-----------

A second ECO round on r30's final database ran main's flow at 26d0694 in a worktree with an
empty build folder (``make signoff BUILD=/var/cache/zeq-r30e2/zeq
ECO_FROM=/var/cache/zeq-r30/zeq THREADS=12``, from 14:17). It is an ECO round, not a clean
run.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - wall time
   * - ECO
     - before: setup -5.2 ps, hold -11.4 ps; six leaves split with the compact rule,
       ``room_q`` on a twin of its own; the 21 slew misses repaired; model after: setup
       +5.0 ps, hold +8.0 ps; 156 new or resized cells, 298 nets to route
     - 662 s
   * - ECO route, try 1
     - stopped in its first pass on DRT-1231 at ``u_pilot_pair.write_data_q[35]/SE``, a
       kept scan-enable net
     - about 1,500 s
   * - ECO route, try 2
     - that net's wires taken off, 323 nets without wires; markers by pass 1,505, 243, 207,
       11, 10, 10, 0; 44.8 minutes, peak 44.8 GB; no antenna violation
     - 4,486 s for the stage
   * - swaps round
     - before: setup -3.9 ps, hold -6.8 ps; after 44 swaps: setup -1.9 ps, hold -5.0 ps,
       no slew miss
     - 222 s
   * - final stage, views
     - flow timing: setup -1.9 ps, hold -5.0 ps
     - 709 s

The routed ECO database read setup 8.9 ps worse than the model this time (-3.9 against
+5.0 ps), against 67 ps in round 1, because only 323 nets were routed again. Its
``make signoff`` (``signoff --record``, 2,703 s of steps) gave::

  SIGNOFF FAIL zeq (not signed off): 25 passed; failed: clocks, electrical; open: slack;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

* ``clocks`` and ``electrical`` failed only on their pending rows: every clock and
  electrical item passed, and ``signoff`` asks for the rows to go. Main's
  ``signoff/pending`` no longer has them. Run again from main at 1757681 on this round's
  folder (``signoff run ... -D build=/var/cache/zeq-r30e2/zeq -j 8 --only
  electrical,clocks``), both groups pass: electrical 13 of 13, clocks 16 of 16.
* ``slack``: setup -1.93 ps at SS on 1 of 38,584 endpoints (lane 1
  ``g_first[3].first5_q`` to ``acc_high_next_im_q[9]``); hold -5.01 ps at FF on 2 endpoints
  (lane 2 ``e6_q[26]`` to ``g_tile[3].tile_q[0][51]``'s scan input).
* ``routing``, ``drc``, ``lvs``, ``equiv``, ``gatesim``, ``rtl`` and the rest pass.
* ``check_port_clocks``: FAIL, -12.0 to +35.9 ps slow (``room_q``), -18.9 to +36.8 ps fast
  (``u_eq_feed.out_fifo_q[0][48]``); ``signoff``'s port skew passes. The other own checks
  pass.

Not run or open
---------------

Slack stays open by 1.93 ps of setup and 5.01 ps of hold, and the project's 30 ps port
window by the eq registers and ``room_q``. The next round needs a few hold buffers and a
resize in lane 1. Its ECO route takes at least one full pass over the die, about 25 minutes.
Each DRT-1231 stop costs such a pass again, and the stop's cause was not traced. The lane
select nets that the ECO's model misses on new long wires are a candidate for register
copies in the RTL, which have not been tried.
