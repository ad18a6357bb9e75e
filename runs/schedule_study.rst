Weight-set schedule study
=========================

Up to run r26 (4c74200) the sequencer took 73.2 cycles per weight set against the plan's 64,
and ``model/schedule.py`` failed on it. A lone subcarrier took 272 cycles in that model, 20
of them paid once per WEIGHTS (14 for the noise root, 1 before the first load, 5 of drain),
so a tile held its subcarrier 252 cycles, 3 under the 256 of four tiles at 64 cycles. With
so little slack, lane contention in steady state stretched each tile's hold to 286.6 cycles:
the tiles lined up on the same latencies and left about 11 lane cycles a weight set with no
ready step.

The study (``runs/schedule/schedule_study.py``, plain Python on one core, 2026-12-24) is a
copy of the cycle model with options for four control or pipeline changes. It first checks
that its baseline equals ``model/schedule.py`` (4,754 cycles for 64 subcarriers, 73.16 a
weight set, 272 for one). Its ``--check`` option replays every tile and scalar-register
access of every grant against program order; it passed on 37 variants, 5 grant orders and
64 subcarriers, and reported errors when every wait was shortened by one cycle.

.. list-table::
   :header-rows: 1

   * - variant
     - oldest first
     - norm first
     - one subcarrier
   * - as built up to r26
     - 73.16
     - 72.50
     - 272
   * - A1, finer waits on one counter
     - 69.00
     - 68.50
     - 254
   * - B, reload split around the last column step
     - 66.00
     - 69.75
     - 250
   * - D, write-back forwarded to the lane's operands
     - 67.50
     - 68.16
     - 253
   * - A1 + B
     - 65.31
     - 64.00
     - 233
   * - A1 + B + D
     - 63.69
     - 62.62
     - 215
   * - A2 (per-column scoreboard) + B' (solve beside the QR) + D
     - 61.75
     - 59.34
     - 199

No single change reaches 64. A1 + B with the norm-first grant reaches exactly 64.00 and
touches only the sequencer; the variants below 64 need D, a new path from each lane's
write stage into its operand registers, or B', a second step stream per tile. A1 + B with
norm first was built (merges 60560f7 and a35e806): the RTL's lane and loader grants equal
the model's, cycle and tile, for 1, 5 to 9, 32 and 64 subcarriers. A plain second counter
for the solves gave 65.0; allowances of 1 and 2 on the second and third forward
multiply-accumulate, which read the previous scale's column as their last product, give
the study's schedule and 64.0. A review of the change found no hazard in 39 monitored bench
runs and two minor faults (design review rows T1 and T2), both fixed.

.. list-table::
   :header-rows: 1

   * - figure
     - before (4c74200)
     - after (a35e806)
   * - weight set, steady state (``model/schedule.py``)
     - 73.2
     - 64.0
   * - WEIGHTS of 64 subcarriers
     - 4,754
     - 4,221
   * - cycles between chunks (bench ``chunk_cycles``)
     - 8,321
     - 7,791
   * - slot time
     - 378.7 us
     - 354.5 us
   * - control mutants caught
     - 19 of 20
     - 19 of 20 (survivor 96 caught by the new timing test; 105 is the sigma reload,
       proved equal)

Not done: the figure has no margin, equalizer traffic is not in the cycle model, and the
change (54 flops, an estimated 400 to 500 cells) has not been synthesized, timed or routed.
The 3-lane schedule is unchanged (93 cycles against 87, a 21-cycle column step), and the
schedule check now judges only the built lane count.
