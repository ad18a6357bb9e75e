Run r24: a clean run with the reload flag copied and a one-pass first route
============================================================================

Trial h6 (record "Run r23") left setup at -58.8 ps on 157 endpoints, and no clean
``make signoff`` had run since run r22, whose stage times summed to 5.37 hours, over the
5 hours that issue 12 asks for. This record gives the probes on trial h6's and run r22's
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
