Run r26: a clean run of the restitching fix on a slower machine, and run r27's start on the new schedule
=========================================================================================================

Run r26 is a clean ``make signoff THREADS=12`` of 4c74200 (the restitching fix of 7cb7efd,
the swaps round of 64961fa and the port step's take-back of 06802e8), from a new clone and an
empty build folder, started on 2026-12-23 at 22:13. The build folder of runs r24 and r25 did
not survive into this session, so nothing was reused. The machine is new, with 2.0 GHz
cores, and every stage took 1.4 to 2.0 times its wall time in run r24 at the same thread
count (``runs/runs.csv`` rows r26-*).

.. list-table::
   :header-rows: 1

   * - stage
     - r24 (s)
     - r26 (s)
     - figures in r26
   * - synthesis
     - 170
     - 348
     - 137,134 cells, 18,807 flops, as r24
   * - floorplan
     - 116
     - 215
     -
   * - placement
     - 1,681
     - 2,409
     - setup -38.0 ps on placement estimates, as r24
   * - clock tree
     - 369
     - 603
     - setup -98.4 ps, hold +4.9 ps; the sources of 311,158 logic pins unchanged by the
       restitching
   * - global route
     - 617
     - 809
     - no overflow
   * - first detailed route
     - 3,443
     - 6,142
     - 38,973 then 9,219 markers, 97.5 minutes of routing, peak 44.1 GB
   * - extraction
     - 82
     - 116
     -
   * - ECO
     - 801
     - 1,458
     - see below

The ECO read setup -88.3 ps and hold -33.8 ps on the first route's extraction, as run r25
did. Its port step delayed 9 early port registers and took back 2 delay buffers that left
their registers late (``port_opcode_q[2]`` at +22.1 ps and ``port_symbols_q[2]`` at +34.4
ps slow after their delay), leaving the port registers at -14.2 to +23.7 ps slow and -28.6
to +29.0 ps fast. It changed 1,960 cells, swapped 596 thresholds and left 3,526 nets to
route. Unlike run r24's ECO (model +5.0 ps) and trial t2 (+5.2 ps), its setup repair
stopped at -34.9 ps (RSZ-0062) on lane 2's ``u_cmul.k2_sum_q[8]``, with ``eq_data[1]`` at
-0.9 ps; hold ended at +8.0 ps with 97 hold buffers. The first route of r26 differs from
r24's because the clock-tree stage now keeps shared buffers on their flops, so the ECO
repaired a different database. The path was not probed.

Run r27, the new schedule to its global route
---------------------------------------------

Run r27 is ``make groute THREADS=12`` of 2a6ebae (the RTL of merge a35e806) from a new clone
and an empty build folder, run beside r26's ECO and ECO route and stopped at the global
route so that its detailed route would not meet r26's in memory. Its stages are hashed by
content, so ``make signoff`` at a later commit with the same flow inputs goes on from them.

.. list-table::
   :header-rows: 1

   * - figure
     - r26 (4c74200)
     - r27 (a35e806's RTL)
   * - cells after synthesis
     - 137,134
     - 125,746
   * - flops
     - 18,807
     - 18,862
   * - SLVT share after synthesis
     - 21.4%
     - 16.7%
   * - setup after placement (ideal clocks)
     - -38.0 ps
     - -93.5 ps
   * - setup and hold after the clock tree
     - -98.4 / +4.9 ps
     - -94.4 / +4.4 ps
   * - setup and hold after global-route repair
     - -22.9 / +5.0 ps
     - -2.2 / +5.0 ps
   * - overflow
     - 0
     - 0

The sequencer change added 55 flops and, by reading, about 500 cells, but synthesis moved
by about 11,800 cells. ABC's reported delay stayed at 5.17 ns and its area fell from
11,196 to 10,014: fewer XOR2 (-6,323), OAI21 (-5,266) and NAND2 (-4,298) cells and more
AO21 (+3,358) and AO32 (+2,319), which is a different mapping of the same datapath, not
logic taken away (the flops are all kept, and every flop count change is the sequencer's).
``signoff run --only rtl,equiv -j 1`` on r27's clock-tree database, linked as the final
database of a scratch folder beside its synthesized netlist, passed both: ``equiv`` 6 of 6
(196 s) and ``rtl`` 7 of 7 (1,612 s), with 18 of 58,587 compare points resting on 20,000
random cycles rather than a proof (lane 0 ``u_cmul.sum_x_q`` bits). The new mapping and the
restitching therefore keep the RTL's function up to the clock tree; the routed netlist is
not yet judged. The worst placement path of r27 runs from
``u_cfg_crossing.has_config_q`` through the ``core_ready`` fanout to the ``eq_last``
output (-93.5 ps with ideal clocks); the global-route repair left -2.2 ps on the same
output. r26's repair stopped at -22.9 ps on lane 2's ``u_cmul.k2_sum_q[8]``, the endpoint
where its ECO also stopped.

r26 after the ECO
-----------------

The ECO route routed every net again from its guides and ended with no marker after 12
passes (40,736, 9,663, 7,873, 323, 44, 18, 14, 14, 2, 2, 2, 0), in 173.2 minutes of
routing against run r24's 77.7, peak 43.8 GB, no antenna violation; the stage took
10,733 s. On its extraction the swaps round read setup -41.0 ps and hold -41.4 ps before
any change, and left setup -14.8 ps, hold -16.9 ps and 15 slew misses. The final stage's
own extraction and timing (flow timing, not ``signoff``)::

    final: setup WNS -14.9 ps, hold WNS -16.9 ps
    setup  u_reset_sync.stage_q[1] -> eq_last                         -14.89
    setup  u_reset_sync.stage_q[1] -> op_ready                        -12.87
    setup  g_lane[2].load_entry_enable_q[10] -> g_tile[2].tile_q[1][32] -10.81
    hold   u_reset_sync.stage_q[0] -> u_reset_sync.stage_q[1]          -16.95
    hold   g_lane[3].acc_high_next_re_q[0] -> u_reset_sync.stage_q[1]  -15.25
    hold   u_eq_feed.layers_q[79] -> out_fifo_q[2][88]                 -8.25
    hold   u_sequencer.port_opcode_q[3] -> port_opcode_q[0]            -5.12
    slew   15 pins over 320 ps at SS, worst _240165_/A2 428.4 ps

The internal setup paths are now within 11 ps; the worst two run from the core reset
synchronizer's second stage through the ready and valid gating to the output ports,
whose 400 ps output delay they miss. Every hold miss above 8 ps captures at a port
register whose clock the ECO's port step delayed: in the final database
``u_reset_sync.stage_q[1]`` and ``port_opcode_q[0]`` are clocked through the BUFx2 delay
cells ``eco_port_clock_1`` and ``_5`` behind the op branch's leaf twin, while
``stage_q[0]`` sits on a lanes leaf. The ECO's model had read hold +8.0 ps with those
cells on placement estimates, as in run r24. The take-back of 06802e8 removed only the
buffers that left a register late beyond the window, so it did not help these two.
The project's port-register check on the final database (``check_port_clocks`` in
``mk/signoff_steps.sh``) failed: the clk port registers stood at -12.5 to +46.6 ps from the
mean at slow (``u_sequencer.room_q``) and -20.8 to +38.9 ps at fast
(``u_eq_feed.out_fifo_q[3][64]``), against the ECO model's -14.2 to +23.7 and -28.6 to
+29.0 ps. The scan shift simulation of the routed netlist (``check_scan_shift``) passed in 1,691 s.
``signoff``'s own steps on this database were stopped at 05:56 on 2026-12-24, before a verdict, to free the machine for CI, so
r26 has no verdict, and function on its routed netlist is not judged here.

Next: keep synchronizer stages out of the port step's delay, or time each delayed register's
hold paths after the delay and take the buffer back where no cell on the path can be slowed,
and register the output gating near the ports rather than from the reset synchronizer's
fanout.

Trial t3, a hold margin behind the ECO's clock cells (the ECO stage of the change committed
with this paragraph, on r26's route database, 8 threads, hand-run beside r26's sign-off
steps, 2026-12-24): registers whose clock passes a delay cell, leaf twin or port leaf
that the ECO added get a hold uncertainty of 33 ps instead of 8 during its repair, since the
model read such registers 18 to 25 ps better than runs r24 and r26 routed them. 391
registers got it. The hold repair then found 1,445 endpoints under its margin against
1,135 and inserted 204 hold buffers against 97; setup ended at -34.9 ps as in r26's ECO.
It has not been routed, so its effect on the routed hold is not measured.
