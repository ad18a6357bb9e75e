Run r24: a clean run with the reload flag copied and a one-pass first route
============================================================================

Trial h6 (record "Run r23") left setup at -58.8 ps on 157 endpoints, and no clean
``make signoff`` had run since run r22, whose stage times summed to 5.37 hours, over the
5 hours allowed for a clean run. This record gives the probes on trial h6's and run r22's
databases that led to two changes, and the clean run on them. The probe scripts are in
``runs/r24/``, exactly as run, on 2 or 3 threads at the slow corner.

Probes
------

1. **One register starts 151 of the 157 failing paths** (``short.tcl`` on h6's
   ``6_final.odb`` and ``6_final.spef``). The start points of the 157 endpoints under 0 ps:
   151 at a lane's ``load_reload_q``, ending at tile entries ``g_tile[t].tile_q``, and 6 at
   lane 1's ``select_a_q``, ending at ``x_q``. The worst path (-58.8 ps) runs 844 ps from
   ``g_lane[0].u_lane.load_reload_q`` to ``g_tile[2].tile_q[0][85]`` through a fanout tree
   of 13 cells, among them a BUFx2 driving 50.7 fF (218.5 ps of slew) and a BUFx6f of
   211.7 ps; the flag is launched at 323.8 ps and the tile entry captured at 258.4 ps
   (after its clock gate), 65 ps apart. One flag register fed the load enable and load
   value of every tile entry of its lane, and the placement puts entry bit b in slice b,
   so the one register drove loads along the lane's whole column.

2. **A first route of one pass extracts like the full route** (``spefcmp.py`` and
   ``wns.tcl``). Run r22's route saved a database after each pass; its first pass took 21
   of the route's 98 minutes and left 46,678 markers. Extracted like the route stage's
   database, it read setup -175.6 ps on 1,571 endpoints, TNS -60.7 ns and 3,534 slew
   misses at the slow corner, against -185.2 ps, 1,706, -71.4 ns and 3,903 on the full
   route's extraction. Per net, the total capacitance of the one-pass route over the
   full route's lay within 0.80 to 1.35 for 90% of the 146,489 nets (median 1.003), and
   between the full route and the ECO route of the same run within 0.80 to 1.25 (median
   1.000). The ECO route routes every net again from its guides, so the first route's
   wires serve only the ECO's extraction.

Changes
-------

* ``rtl/zeq_lane.sv`` (10cf835): eight copies of the reload flag in each lane, each a
  register of its own (``g_reload[c].reload_q``: one kept vector was merged by synthesis
  into one flop with seven buffers), each serving the tile entry bits of four slices; the
  placement spreads them along the column as it does every lane register. 28 flops
  more; synthesis gives 18,807 flops and 137,134 cells (run r22: 18,779 and 135,822).
  ``make ci`` at f06a575 (in the working folder, not a clean clone, ``THREADS=3``,
  ``CI_JOBS=4``): 10 passed, 0 failed, with the schedule open on its pending row as
  before. A first form, which wrote the tile entries bit by bit in their ``always_ff``,
  gave synthesis 512 write ports a tile and had not ended its memory steps after 10
  minutes; it was stopped, and the entries' next value is now formed bit by bit in a
  function and written whole.
* ``flow/route.tcl`` (f06a575): the first detailed route stops after its first pass;
  antennas on its wires are counted and left to the ECO route.

3. **Design-repair margins made the ECO's model worse** (trial t1: the full-mode ECO of
   71fa84a on run r22's route database, 3 threads, hand-run, stopped after writing its
   placed database once the r24 route needed the memory). With ``-slew_margin 10
   -cap_margin 5``, ``repair_design`` found 1,227 slew misses against 678 without, and
   buffered 1,223 nets with 2,174 buffers against 679 nets and 1,252; the model's setup
   read -149.1 ps after it (-185.2 ps without), -84.1 ps after the threshold swaps (-93.9
   ps) and -33.5 ps at the end of the ECO (-9.9 ps on trial h6's ECO), with 6,582 nets to
   route against 5,015. The margins were taken out again (6e19b69) and are not in run r24.
   The slew misses that they aimed at: on trial h6's routed database (``slew_h6.tcl``) most
   of the 72 misses at the slow corner lie 0.2 to 3% over the 320 ps limit, on nets of 70
   to 160 um driven by flops (SDFHx1), BUFx2 and NAND2x1 cells; the worst (470.5 ps) is a
   BUFx2 in the reload flag's fanout tree, which the copied flag removes.

The run
-------

A new clone of f06a575 and an empty build folder, ``make signoff THREADS=12``, started
2026-12-23 14:31 and ended 18:53 (stage times in ``runs/runs.csv``, rows r24-*). The ECO
and swaps-round commits that followed (71fa84a, 6e19b69, 64961fa) were not in it.

* Synthesis: 137,134 cells, 18,807 flops. Placement: setup -37.95 ps on placement
  estimates (r22: -56.7 ps). Clock tree: -98.4 ps, hold +4.9 ps. Global route: no overflow.
* First route, two passes (``-droute_end_iter 1`` ends after the pass numbered 1): 38,667
  and then 9,028 markers, 54.1 minutes of routing, peak 44.3 GB; the stage took 3,443 s
  against r22's 6,101.
* ECO: on the first route's extraction setup read -88.1 ps and hold -30.5 ps before any
  change (r22: -185.2 ps): the copied flag took the reload paths out of the worst list.
  1,995 new or resized cells, 721 threshold swaps, 3,585 nets to route; its model ended
  at setup +5.0 ps and hold +8.0 ps.
* ECO route: every net from its guides, no marker after 12 passes (40,806, 9,187, 8,278,
  340, 23, 12, 12, 2, 2, 2, 2, 0), 77.7 minutes, peak 45.4 GB, no antenna violation.
* Swaps round on the routed database's extraction: setup -49.0 to -10.7 ps, hold -44.9 to
  -10.3 ps, 59 slew misses left. Final: setup -10.73 ps, hold -10.32 ps on its extraction.
* Stage times: 12,915 s from synthesis to the final database, the views at ``-j 3``, and
  2,375 s of sign-off steps: about 4.3 hours, inside the 5 hours allowed for a clean run.

``signoff`` (``mk/signoff_steps.sh``, ``-j 8 --record``)::

    SIGNOFF FAIL zeq (not signed off): 20 passed; failed: gatesim, equiv, rtl, power, ir,
    clocks; open: slack, electrical
    fail registers: 42 of 18807 registers' next states differ from the synthesised netlist:
    u_engine.u_reduce.sum_im_q[0], ...
    fail macros: 2 of 834 macro inputs differ from the synthesised netlist:
    u_pilot_pair.g_bank[1].u_sram.u_macro/wd_in[125], u_pilot_pair.g_bank[0].u_sram.u_macro/wd_in[125]
    fail setup/func/SS: -0.010727 ns ... 9 of 38456 endpoints miss
    fail hold/func/FF: -0.010318 ns, u_sequencer.port_opcode_q[3]$_DFF_P_/QN to
    u_sequencer.port_opcode_q[0]$_DFF_P_/SI; 12 of 38450 endpoints miss
    fail slew/func/SS: 59 pins over; worst _244045_/A2 0.454 ns (at most 0.32)
    fail slew/func/TT: 61.429 ps (at most 60), ...g_tile[0].tile_q[1][29]$_DFFE_PP_/CLK; 5 of 18807 pins over

DRC, LVS (traced), routing, the grid, parasitics, macros, sdc, exceptions, constrained,
crossings, the bench, coverage and mutants passed. ``power`` and ``ir`` stopped because the
workload fails on the final netlist. Own checks: ``check_port_clocks`` failed (clk port
registers -16.6 to +41.1 ps from the mean at slow, -19.5 to +36.5 ps at fast); the schedule
stays open; ``check_scan_shift`` (1,364 s), reset, floorplan, cells and slices passed.

The netlist fault
-----------------

``nets_check.tcl`` found no net without a driver or with two drivers on the run's
clock-tree, global-route, ECO and final databases, so the fault is a wrong connection.
``signoff run --only equiv`` on the run's own databases, each taken as the final database
(``bis_*`` folders, 2 jobs each): ``3_place.odb`` passes, ``4_cts.odb``,
``5_1_global_route.odb`` and ``5_2_eco_placed.odb`` fail on the same 42 registers and 2
SRAM inputs. ``tail_probe.tcl`` on the placement and clock-tree databases traced each
scan_out port back to its chain's last flop: on the placement, scan_out[1] comes from lane
0's ``acc_im_q[0]`` through ``wire18569``, whose output also feeds two cells of the
reduction tree, and scan_out[15] from ``u_pilot_pair.write_data_q[125]`` through
``wire17732``, which also feeds ``wd_in[125]`` of both pilot SRAMs; on the clock-tree
database those buffers' inputs hang on ``active1_q`` and ``u_interp...word_q[55]``, the
chains' new last flops. The restitching step moved the input of the first buffer towards
the port, which was shared with logic; on run r22's netlist no chain ended on a shared
buffer.

The fix (7cb7efd): the tail step takes the first buffer from which the path drives only
the port, and stops on a shared inverter; the stage compares the source of every logic pin
(every input but SI of every cell but buffers and inverters, and every output port but
scan_out, traced back through buffers and inverters with their parity) before and after
restitching, and stops on any change. On r24's placement (trials s3 and s4, 6 threads):
the old tail step with the new comparison stops on exactly the 4 pins of the two nets
(``restitch_check_old_tail.txt``); the new step passes on 311,158 pins, and ``signoff run
--only equiv`` on trial s3's clock-tree database passes, 6 of 6.

Trials on the swaps round
-------------------------

* **s1** (64961fa, the swaps round on trial h6's routed ECO database, 4 threads): the
  timer pin lookup escaped the brackets of names that the database keeps escaped, so it
  matched no flop; with that fixed and flops allowed as slew drivers, 56 drivers were
  swapped against 44 and the model kept 39 slew misses against 72; setup (-58.8 ps) and
  hold (+0.8 ps) as before.
* **s2** (64961fa on r24's routed ECO database, then final): 7 slew misses in the model
  against 59; setup -10.7 ps and hold -10.3 ps as r24. Not judged by ``signoff``, since
  the netlist carries the same fault.

What is open
------------

Run r24 is the first clean run to end inside 5 hours, and its setup (-10.7 ps on 9
endpoints) is the best routed figure so far; its verdict is void for function because of
the restitching fault. Clean run r25 (7cb7efd, the fixed restitching and the swaps-round
fix) started at 19:14 on 2026-12-23. Still open on r24's figures: hold (-10.3 ps at FF on
12 endpoints, scan inputs and the reset synchronizer, after the ECO route; the model read
+8 ps), slew (59 pins at SS, worst 454 ps), 5 clock pins at 61.4 ps at TT, the port
register window (+41.1 ps), and the schedule.

The hold misses (``hold_probe.tcl`` on r24's final database and extraction, 3 threads):
the worst two at the fast corner capture at ``u_sequencer.port_opcode_q[0]`` (SI) and
``u_reset_sync.stage_q[1]`` (D), both port registers on the op branch whose clocks the ECO
changed: their clock runs through ``clkbuf_2_2__f_clock_tap_op_net_twin``, the ECO's twin of
a slow leaf (47.5 ps at the fast corner driving 22.2 fF), and then through an
``eco_port_clock_*`` BUFx2 (18.3 ps) that the ECO's port-window step added to delay early
port registers. They arrive at 223.5 ps against 173.4 and 176.3 ps at their launching flops,
and the ECO repaired hold on these clock nets' placement estimates (+8 ps in its model).
Not yet done: timing the ECO's new clock nets on their global routes before its hold
repair, or a hold margin for paths whose capture clock passes through cells that the ECO
added.

Trial h1, a hold-only ECO round whose changed nets alone are routed again
(``hold_eco_trial.tcl`` and ``hold_eco_route_trial.tcl``, hand-run on r24's final database
and extraction, 4 and 10 threads, 2026-12-23): ``repair_timing -hold`` at the ECO's 8 ps
margin found 228 endpoints under it, inserted 36 hold buffers and changed 147 cells in all;
the model read hold +8.0 ps and setup -10.7 ps; 291 nets lost their wires and no unchanged
cell moved. The detailed route of those nets alone took 19.5 minutes for its first pass
(peak 45.0 GB, 499 markers after it), as long as a full route's first pass: the router
visits every region whatever the number of nets, which answers the question of ECO
routing for this design. Its second pass was stopped after about 8 minutes, because run
r25's route had started beside it and the machine held 13 GB in swap; the trial reached
no routed database and no routed hold figure.

Trial t2, the port step's overshoot (the full-mode ECO of the port-step change, committed with this record,
on r24's route database, 6 threads, hand-run, 2026-12-23): the port-register step delays
early port registers with BUFx2 cells on their clock pins, and on r24 it left the leaves
behind ``eco_port_clock_1``, ``_4``, ``_5`` and ``_6`` driving only late registers; those
include ``port_symbols_q[2]`` (the port window's +41.1 ps in ``signoff``) and the capture
registers of the two worst hold misses. Clean run r25's ECO did the same (port registers
-42.4 to +23.7 ps slow before the step, up to +34.4 ps after). The step now measures each
delayed register again and takes its last delay buffer back while it stands late beyond
the window. On trial t2 it took back 4 buffers: ``u_reset_sync.stage_q[1]`` (+24.1 / -12.1
ps slow / fast after its delay), ``port_opcode_q[2]`` (+24.5 / -11.8), ``port_opcode_q[0]``
(+24.2 / -12.0) and ``port_symbols_q[2]`` (+36.8 / -1.4); the port registers then stood at
-23.8 to +25.0 ps slow and -27.5 to +28.9 ps fast (r24: -11.3 to +36.8 and -17.1 to +28.9).
Its model then read setup +5.2 ps and hold +8.0 ps, as r24's ECO did. Not yet through a
routed run.
