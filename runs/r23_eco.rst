Run r23: why the ECO's model missed the routed slack, and a second ECO round that keeps every wire
===================================================================================================

Run r22's ECO modelled setup at -20.7 ps and hold at +8.0 ps; its routed and extracted
database read -70.2 ps and -1.6 ps (final stage), with 447 slew misses at the slow corner and
34 clock pins over the clock-pin slew limit at the typical corner (``signoff``). This record
gives the probes that found the causes, the changes to the ECO stage, and the runs on them.
The probe scripts are in ``runs/r23/``, exactly as run; each reads run r22's databases
(``5_route.odb`` and its extraction ``5_route.spef``, ``6_final.odb`` and ``6_final.spef``,
``5_2_eco.odb``) at the slow corner on 2 threads unless it says otherwise.

Probes
------

1. **The full reroute does not lengthen the nets** (``netlen.py`` on ``5_route.odb`` and
   ``5_2_eco.odb``). Of 146,489 signal nets in both, the routed length of nets over 5 um
   changed by a median factor of 1.00 (mean 0.989); 31 of 51,006 grew by more than 20%.
   The ECO route's full reroute is therefore not why slack fell.

2. **The worst path is a net whose extraction the placement estimate understates**
   (``slew_probe.tcl``). Run r22's worst setup path runs through ``_172343_``
   (BUFx3, net ``_114014_``, 240 um, 11 pins), whose far load ``_173508_/A2`` sees
   482.4 ps of slew on the extraction and 311.2 ps on the placement estimate. The net was
   as long before the ECO (52.0 fF and 6.70 kOhm in ``5_route.spef``, 53.1 fF and
   6.85 kOhm in ``6_final.spef``). The slow corner had 3,903 slew misses on the extraction
   and 2,277 on the estimate.

3. **Run first, repair_design repairs the extraction's misses** (``slew_probe2.tcl``: the
   ECO's own sequence of locking, ``global_route -start_incremental``, estimate, extraction,
   constraints). ``repair_design`` found 678 slew misses, inserted 1,251 buffers in 679
   nets, and left 3 of the 3,903 misses; ``_173508_/A2`` fell to 81.7 ps. With the threshold
   swaps run first, as in run r22's ECO (``slew_probe3.tcl``), the pin still read 463.7 ps
   after the swaps, and ``repair_design`` then stopped with ``RSZ-0074`` ("Failed to build
   tree from global routes ... found route to 1 pins, expected 2"). Run r22's ECO, on two
   corners, did not stop there, but its ``repair_design`` found only 585 misses and left
   ``_114014_`` unbuffered (``5_2_eco_placed.odb``: still driven by ``_172343_``, fanout 10).

4. **sta::worst_slack read far below the paths after swaps** (``fresh.tcl``). The swaps
   round's trial on run r22's routed ECO database (item "Second round" below) printed setup
   WNS -439.4 ps and -1,100.6 ps from ``sta::worst_slack -max`` after its passes, and the
   hold pass guard then undid a pass because setup read -884.1 ps. The path report in the
   same session showed -54.88 ps as the worst setup path, and a new session on the written
   database read -54.9 ps from both ``sta::worst_slack`` and the path search. The stage's
   steps now judge their passes by a path search (``worst_slack_ps``).

5. **The clock-pin slew misses sit on a few clock-gate leaves and the op branch**
   (``clkslew.tcl`` on ``6_final.odb``). The worst clock pin reads 95.8 ps at the slow corner
   against sign-off's 91.1 ps at the typical one. Of the 80 worst pins, 25 hang on one leaf
   under lane 2's first clock gate (BUFx12, 31 sinks) and 8 on the op branch's last buffers
   (BUFx16f, 6 to 9 sinks across the block). 426 clock pins read over 55 ps at the slow
   corner. The leaves spread over a tile, so their wire sets the slew.

6. **The flattened names keep their escapes in the database**. ``findInst`` found
   ``u_engine.g_lane\[0\]...tile_q\[0\]\[110\]$_DFFE_PP_`` and not the same name without the
   backslashes, which the timer's ``get_full_name`` returns (``split_probe.tcl``). The
   stage's name lookup (``db_inst_of_pin_name``) took only the plain form, so the hold and
   setup swap loops skipped every cell with a bracket in its name.

Changes to the ECO stage
------------------------

* Full mode: ``repair_design`` runs before the threshold swaps, on the extraction.
* Full mode: clock leaves whose sinks read over 58 ps at the slow corner get a twin buffer
  beside the sinks over the limit, topped up to half the leaf with the nearest sinks
  (``flow/eco_clock_leaves.tcl``), ahead of the branch balance and the port registers. On
  ``6_final.odb`` it split 30 leaves (the op branch's four, 26 under clock gates); on the
  placement estimate afterwards one leaf (channel_pair's) read over 58 ps
  (``split_probe.tcl``).
* Swaps mode (the second round, now in the chain to final as ``make eco-swaps``): it runs
  no resizer command and starts no incremental global route. Its setup step is an own loop
  (``setup_swaps``) of one threshold step a cell a pass, kept only where the cell's own slack
  rises and its hold slack keeps the margin, under the SLVT limit.
* Every pass judges WNS by a path search, and the name lookup tries the escaped form.

Second round on run r22's routed ECO database (trial ``sw``)
-----------------------------------------------------------

Extraction of ``5_2_eco.odb`` (``flow/spef.tcl``, 75 s on 2 threads), then
``ECO_REPAIR=swaps`` on it, 4 threads, before the last two changes above::

  eco: before, setup WNS -70.2 ps, hold WNS -15.9 ps
  eco: 12 clock cells swapped, setup WNS -70.2 ps, hold WNS -11.6 ps
  eco: 2194 SLVT cells with 60 ps or more of setup slack swapped to LVT ...; SLVT share 24.10%
  eco: setup swaps pass 1, 331 endpoints under the margin, 209 cells sped up, ...
  eco: 51 slew drivers and 360 hold cells swapped; ... 238 slew misses
  eco: 0 new or resized cells, 2818 threshold swaps in place
  eco: every net keeps its wires

A new session on the written database with the same extraction (``fresh.tcl``): setup
-54.9 ps (lane 2 ``load_reload_q`` to ``tile_q[0][23]``, through ``_228681_``, BUFx3 driving
45.4 fF and a far load with 141.3 ps of cell delay), hold -8.7 ps at the fast corner
(``u_pilot_writer.beat_data_q[57]``) and 238 slew misses at the slow corner, against
-70.2 ps and -15.9 ps before the round (sign-off read 447 slew misses at SS on this
database). No net lost its wires. The round needs no route: its 4.6 minutes
replace the second detailed route for what threshold swaps can reach.

Full-mode ECO trials on run r22's route database
------------------------------------------------

Each trial ran ``flow/eco.tcl`` (full mode) on ``5_route.odb`` and ``5_route.spef`` of run
r22 in a scratch folder of its own, with the code of the commit named, beside the ECO route
of trial h2. The model is the ECO's own timing at its end (estimate for changed nets,
extraction for the rest); none of these figures is a routed one.

============  ======  =======  ====================================================  ==============  ============  ===============
trial         commit  threads  ECO steps                                             setup model ps  hold model ps  new/resized
============  ======  =======  ====================================================  ==============  ============  ===============
h1            6b2f91b 12       run r22's order (swaps before repair_design)           +1.3            +8.0          2,555
h2            89a8039 12       repair_design first (working tree before the commit)  +1.3            +8.0          2,686
h3            89a8039 4        h2 and the clock-leaf split (24 leaves)                -9.3            +8.0          2,804
h4            35baee3 12       h3, the eq and pilot trims, own leaves for late ports  -20.6           +8.0          2,726
h5            e65a54a 12       h4 and the constraints read again (working tree)      -21.4           +8.0          2,736
h6            e65a54a 12       h5 without the trims                                   -9.9            +8.0          2,850
============  ======  =======  ====================================================  ==============  ============  ===============

h1 stopped at the first try on an edit of ``flow/eco.tcl`` made while it ran (OpenROAD reads
the script as it goes); it was run again from a worktree of its own, as were all later
trials. Before repair every trial read setup -185.2 ps and hold -32.1 ps; the port-branch
swaps took eq from +30.8 / +25.7 ps to about +18 / +21 ps (slow / fast) off the mean in each.
h2 was routed (below). On h4 the trims took one delay buffer out of eq (+18.5 / +21.5 ps to
an estimated +10.2 ps at the worse corner) and one out of pilot (+11.1 / +19.2 to +7.9 ps);
the worst model endpoint was then eq_data[25] at -20.6 ps. The step for late port registers
(from 35baee3) moved 117 port registers later than 22 ps onto 11 copies of their leaf
buffers, eight of them in the eq branch, on h4, h5 and h6 alike; it left the one driver
that carries only late registers (a delay buffer of the port-register step).

Trial h2 routed: the ECO route, the swaps round and the final stage
-------------------------------------------------------------------

Trial h2's placed database (repair_design first, no leaf split) was routed by
``flow/eco_route.tcl`` at 12 threads (10 for the router) from 09:09: 11,103 nets without
wires, the wires of 137,942 more removed, 149,045 nets routed from their guides. Markers by
pass: 65,895, 18,382, 14,955, 1,174, 365, 244, 190, 126, 52, 44, 42, 26, 26, 0 (14 passes,
96.4 minutes of passes, peak 45.9 GB), no antenna violation; 5,959 s for the stage. Then, with
the code of e65a54a (``runs/r23/post_route.sh``): extraction 77 s, swaps round 232 s,
final 248 s::

  eco: before, setup WNS -89.0 ps, hold WNS -1.5 ps
  eco: 592 SLVT cells with 60 ps or more of setup slack swapped to LVT ...; SLVT share 24.10%
  eco: setup swaps pass 1, 345 endpoints under the margin, 211 cells sped up, setup WNS -89.0 to -58.6 ps
  eco: after threshold swaps, setup WNS -58.7 ps, hold WNS -1.5 ps, 205 slew and capacitance misses
  eco: 38 slew drivers and 37 hold cells swapped; setup WNS -58.7 ps, hold WNS 1.8 ps, 69 slew misses
  eco: 0 new or resized cells, 887 threshold swaps in place
  eco: every net keeps its wires

A new session on the final database and its extraction (``fresh.tcl``, constraints read
after the extraction) read setup -58.7 ps (lane 1 ``x_q[19]``), hold +1.8 ps and 69 slew
misses at the slow corner. The final stage itself printed hold -12.9 ps, because it read the
constraints before its extraction; it now reads them after (93c6af0).

So the ECO's model missed the routed setup by 90 ps (+1.3 against -89.0 ps), more than on
run r22 (-20.7 against -70.2 ps), while hold came out within 10 ps of its model (+8.0 against
-1.5 ps) and slew misses fell from 447 to 205 before the swaps round. The worst routed paths
run inside the lanes (``x_q[19]``, ``tile_q[0][23]``); the model times the nets that repair
changed on a placement estimate, which on probe 2 understated a routed net's far-load slew
by a third. The swaps round recovers about 30 ps of it and no more by thresholds alone.


Trial h6 routed, and sign-off on h2 and h6
------------------------------------------

Trial h6's placed database (the ECO of e65a54a: repair_design first, 24 clock leaves split,
117 late port registers moved onto 11 copies of their leaf buffers, constraints read again,
no trims; model worst endpoint op_ready -9.9 ps) was routed from 10:49 at 12 threads: 149,190
nets from their guides, markers by pass 67,673, 18,808, 15,392, 1,368, 190, 113, 99, 28, 24,
24, 23, 23, 0; 95.2 minutes of passes, peak 46.5 GB, no antenna violation, 5,894 s for the
stage. The swaps round and final of 93c6af0 followed::

  eco: before, setup WNS -74.0 ps, hold WNS -41.0 ps
  eco: clock branch op   32 registers,  +45.7 /  +13.8 ps off the mean before,   +1.7 /   -0.9 ps after (5 swaps)
  eco: setup swaps pass 1, 466 endpoints under the margin, 286 cells sped up, setup WNS -74.0 to -61.7 ps
  eco: 44 slew drivers and 33 hold cells swapped; setup WNS -58.8 ps, hold WNS 0.8 ps, 72 slew misses
  final: setup WNS -58.8 ps, hold WNS 0.8 ps

``mk/signoff_steps.sh`` (``signoff run signoff/zeq.toml -D build=... -j 8 --record`` with the
own checks beside it) on each final database, hand-run, not a clean ``make``:

* h2 (2,433 s): SIGNOFF OPEN zeq (not signed off), 25 passed; open slack (setup/func/SS
  -58.7 ps on 116 of 38,400 endpoints; hold passes at every corner, +0.7 ps), clocks
  (clock-pin slew over 60 ps at TT on 29 pins, worst 92.7 ps) and electrical (slew on 69 pins
  at SS, worst 424.6 ps, 3 at TT; capacitance 23.05 to 23.33 fF on ``_159783_/Y`` against
  23.04). ``check_cells`` passes (SLVT 24.17%); ``check_port_clocks`` fails at the fast corner
  (+31.6 ps, ``u_channel_pair.g_bank[1].u_sram.read_data_q[116]``; slow -19.2 to +28.1 ps).
* h6 (2,499 s): SIGNOFF FAIL zeq (not signed off), 25 passed; failed: clocks, only on its
  pending row ("nothing fails under the pending row zeq:clocks: remove the row"), which is
  removed. Open: slack (setup/func/SS -58.8 ps on 157 endpoints, lane 0 ``load_reload_q`` to
  ``g_tile[2].tile_q[0][85]``; hold/FF -0.4 ps on one endpoint from ``pil_data[14]``) and
  electrical (slew on 72 pins at SS, worst 472.8 ps at ``_227695_/B1``, 7 at TT and FF;
  capacitance 23.05 to 23.3 fF on ``_159783_/Y``). DRC, LVS, routing, IR, rtl, equivalence and
  the bench pass. Every own check passes but the schedule: ``check_port_clocks`` (slow -19.8
  to +29.7 ps, fast -14.2 to +22.7 ps), ``check_cells`` (SLVT 24.19%), ``check_slices``,
  ``check_floorplan``, ``check_reset_x`` and ``check_scan_shift`` (1,375 s).

The pending rows of the port window and the SLVT share named no step, so the steps reported
them as failures rather than open items; both checks pass on h6 and the rows are gone.

Trial h7 ran the ECO of 93c6af0 (late port registers under any clock driver, a clock gate
included) on the same database at 4 threads to see the new step run: it moved the same 117
registers onto the same 11 copies, all of them leaf buffers, and ended; it was not routed.

What limits setup
-----------------

``path_probe.tcl`` on lane 1's ``x_q[19]``: on the ECO's model of h2 the worst path to it came
from ``select_b_q[28]`` at -18.3 ps; routed, from ``select_a_q[24]`` at -58.7 ps, through 13
cells of which nine are buffers that repair added (``wire*``, ``load_slew*``, ``rebuffer*``),
with 46 ps between the launch clock (321.4 ps) and the capture clock (275.5 ps) and 59.5 ps of
wire on the last net (30.5 fF). The lanes' paths cross their slice columns on long nets, and
their registers sit on leaves 45 ps apart. Neither threshold swaps nor buffering on a
placement estimate closes that. Not tried yet: delaying the capture clocks of the failing
lane registers where their own paths have the slack (a clock-skew ECO in the full mode), and
timing the ECO's changed nets on their global routes rather than on a placement estimate.

Refactor check
--------------

81f112d gives the two leaf steps one copy procedure and the two swap loops one path reader
(``duplicates`` listed both as repeated). On the same inputs at 12 threads its full-mode ECO
wrote a placed database bit for bit trial h6's (md5 ``03f9c9ae7562...``; 2,850 new or resized
cells, 5,015 nets to route), and its swaps round on h6's routed ECO database wrote a database
bit for bit the one of 93c6af0 (md5 ``92ff19eb2e4e...``; 976 threshold swaps, setup -58.8 ps,
hold +0.8 ps). So main's head, given run r22's route database, repeats trial h6 exactly; the
flow has not run from an empty folder since.
