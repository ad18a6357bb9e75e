Run r18: chains along the clock leaves and a lighter M2
=======================================================

Run r18 rebuilt the design from an empty build folder in the main checkout,
at 12 threads (detailed routing at 10), with each stage started on committed
files: synthesis, floorplan and placement at ff4dc15, the clock tree at
e3d3e1d, global and detailed routing at d382e1f. It is not a clean run in the
sense of the release, because it ran outside a new clone, and make kept the
placement with ``-o place-db`` after the picture script (an input of
placement whose drawing did not change) was refactored.

Two changes were made before the clock tree, both from runs r16 and r17:

* The scan chains are reordered after the tree so that neighbours share a clock
  leaf (``flow/restitch.tcl``). Along the 17 chains the clock leaf changed
  11,243 times before and 1,281 times after; 11,230 scan inputs moved and 69
  scan-path buffers were removed.
* The global route keeps 40% of M2 and 30% of M3 (0.25 before). The trial route
  on this placement then carried 16% less wire on M2 and 7% less on M3, for
  0.3% more wirelength, without overflow. With 0.5 and 0.4 one edge overflowed.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - figures
   * - synthesis
     - 137 s
     - 135,175 cells, 18,786 flops, SLVT 23.8%
   * - floorplan
     - 105 s
     - grid E, utilization estimate 0.480
   * - placement
     - 1,458 s
     - 140,516 cells, 44.3%, WNS -45.0 ps, TNS -0.36 ns (the same figures as
       r17, placed at 3 threads, so placement repeats across thread counts here)
   * - clock tree
     - 374 s
     - WNS -54.3 ps, TNS -2.69 ns, hold -3.0 ps (pilot pair SRAM write data),
       **3,940 hold buffers** on 1,419 endpoints (r17: 755 s, 7,869)
   * - global route and repair
     - 817 s
     - 0 overflowed edges; after repair 2 setup endpoints left, worst
       ``u_engine.u_seq.bus_q[3]`` at -14.3 ps; 832 hold buffers (r17: 881)

The hold buffers after the tree end on these pins (the first buffer of each
chain followed through buffers and inverters)::

  SDFHx1 D (functional)   541     SRAM wd_in   512     SDFHx1 SI   198
  AO21x1 A1               181     SRAM addr_in  59     other       ~300

Scan inputs now take about 200 chains where r16's tree had 4,532 scan
inputs behind hold buffers. The SRAM write data inputs need the model's 50 ps
of hold and keep about five buffers each.

Setup after the tree is worse than r17's (-54.3 against -38.1 ps). The worst
path runs from lane 0's ``acc_re_q`` into the reduction tree, which the reorder
does not touch; the moved scan inputs add wire to the flops' outputs, and that
was not measured apart. After repair on global routes both runs end near
-14 ps.

Detailed route
--------------

The router ran on 10 threads from the saved global route and saved the
database and the marker report after every pass. It ended with no marker in
80.6 minutes, the first detailed route of this design to end::

  pass   markers   minutes   peak GB
  0       50,183     20.1      47.5
  1        9,841     27.9      47.8
  2        8,274     18.0      47.8
  3          277      9.4      47.8
  4           19      1.5
  5           16      0.3
  6           16      0.1
  7            0      2.6

Run r17 (12 threads, 0.25 on M2 and M3, 7,869 + 881 hold buffers) needed 40.8
and 56.6 minutes for passes 0 and 1 and stood at 56,626 and 11,775 markers.
Ten threads did not lower the peak: both runs reached 47.5 to 47.8 GB, and up
to 8 GB went to swap, so the memory follows the design rather than the thread
count on this machine. The antenna check found no violation, and 251,342
fill cells were placed after routing. The route stage took 5,074 s in all.

Pass 0's markers lie in the lane quadrant (80% of them below y = 120 um), in
one column inside each lane's slice block (x = 10-20, 50-60, 90-100 and
130-140 um), mostly M2 end-of-line keep-outs. Across 10 um bins the markers
rise with the cell area: 46 a bin below 30% cell area, 80 to 90 at 40 to 50%,
115 to 153 at 50 to 60%. Pass 1's markers (the ones that took the later
passes) cluster along the top of the lane quadrant (y = 100-120 um, 21% of
them) and at its east edge under the elbow (x = 150-160 um, y = 90-110 um),
where the lanes' wires turn towards the reduction tree, on M2 to M4. The maps
beside this record (``r18_markers_pass0.png``, ``r18_markers_pass1.png``) were
drawn by ``flow/markers.py`` from the pass reports; the report of a pass keeps at most 10,000 markers of one
type, which cut pass 0's M2 end-of-line keep-outs short.

Sign-off of the routed database before the ECO
----------------------------------------------

The final stage ran on a copy of the route stage's database (build folder
``zeq-pre``, not a make stage) and wrote the database, netlist, SPEF and GDS
in 286 s; ``signoff run signoff/zeq.toml -D build=build/zeq-pre -j 4
--record`` then judged it in 65 minutes and wrote its figures to ``runs/signoff.csv``.
The layout picture of the README is this GDS
(``flow/routed_picture.py``, M2 to M7). Signoff's figures::

  SIGNOFF FAIL zeq (not signed off): 24 passed; failed: rtl, slack,
        clocks, electrical
  PASS  size, placement, structure, design, grid, bench, coverage, equiv,
        macros, crossings, power, lvs, parasitics, corners, ir, gatesim,
        exceptions, constrained, sdc, routing, drc, mutants, goals
  PASS  drc         the deck ran on 156 of the die's 780 windows; 103,013
                    markers lie in 19 rules that stock blocks break too
  PASS  ir          VDD 8.57 mV (1.22%), VSS 6.41 mV (0.92%) with the
                    workload's activity, 111.0 mW with 4 mW for each SRAM
  FAIL  electrical  slew over 320 ps on 3,953 pins at SS (worst 590 ps),
                    33 at TT, 13 at FF; capacitance on 5 to 6 pins
  FAIL  slack       setup/func/SS -144.74 ps on 2,430 of 38,414 endpoints,
                    lane 2 select_r_q[15] to u_seq.bus_q[31]; hold -0.1 to
                    -3.1 ps on 1 to 5 endpoints (scan_in[15] into the pilot
                    pair's read data, pilot SRAM write data at FF)
  FAIL  rtl         7,226 of 18,882 registers' next states differ from the
                    RTL; 588 RTL and 285 netlist registers have no partner

The clock check then failed too: clock-pin slew over 60 ps at TT on 61 of
18,786 pins (worst 164 ps at ``u_scalar.coeff_im_low_q[14]``) and one port
register of 978 60.6 ps before the mean (limit 44.45 ps). The slow clock
pins hang on leaves that also carry an SRAM clock pin: the clock-tree stage
connects each SRAM's clock to its address register's leaf net after the tree
is built, and the weight pair's ``clknet_leaf_12`` then spans 59 x 83 um round
the SRAMs with 32 sinks.

The project's own timing on the same database and SPEF agrees: setup
-144.7 ps and hold -9.0 ps (the latter with the flow's margins). The worst
setup path starts at a flop whose QN pin drives 33 fF at a 424 ps slew. The
slew and setup misses are what the ECO stage repairs.

The ``rtl`` failure is new: no earlier run reached this check. The bench
passes on the synthesized and final netlists from random starts and from
all ones (``gatesim``, 24 of 24), and the final netlist is proved equal to
the synthesized one (``equiv``), so the misses lie between the RTL and the
synthesized netlist as the check pairs registers. Its unpaired registers
include all 4,096 lane ``tile_q`` bits, although the netlist keeps those
registers under names such as ``g_tile[0].tile_q[1][55]$_DFFE_PP_``, the
accumulators' top bits and the multiplier's ``k1_sum_q`` to ``k3_carry_q``,
which synthesis can merge with equal registers. Of the paired registers 477
differ, mostly the multiplier's carry-save ``p_*_sum_q`` and ``p_*_carry_q``
and ``u_interp.stage1_*``. The cause has not been shown.

ECO attempts
------------

Three defects of the ECO stage, never run on a routed database before,
showed on this run, and each was fixed before the next attempt:

1. Timing read no extracted parasitics. ``extract_parasitics`` leaves them
   in the database, and OpenSTA sees them only through ``read_spef``: the
   first attempt timed the routed wires as ideal (setup +191.0 ps, hold
   -77.2 ps) and delayed 524 port registers against that.
2. Legalization with the neighbours locked left 41 resized cells overlapping
   them (``DPL-0033``). The ECO now legalizes again with every cell free and
   no padding, and reroutes the cells that move (60).
3. Extraction rewrote the wires in memory. After ``extract_parasitics`` the
   database wrote a DEF with 599 of its 270,663 patches and a tenth of its
   path segments, and the ECO's router, given that database, counted 4.6
   million markers at 70% of its first pass. Extraction now runs in a stage
   of its own (``spef``, 73 s) that writes only the SPEF.

On the extracted parasitics the ECO repaired 695 slew and 7 capacitance
violations (999 buffers), took setup from -144.7 to -13.2 ps (873 cells
resized, 551 of them to a faster threshold) and hold to +8.0 ps (231 hold
buffers), and delayed the clocks of 329 port registers, which took them
from -60.6 to +9.6 ps to -27.6 to +9.3 ps of the mean at the slow corner.
SLVT stood at 24.6% after it (check_cells, limit 25%). 2,691 nets lost their
wires.

Routing the ECO in the timing session went to 66 GB (21 GB in swap), so the
route moved to a stage of its own (``eco-route``). The router holds a whole
batch of workers in memory until the batch ends, so its memory follows the
design and not the thread count; with jemalloc preloaded it handed each
batch's memory back between batches (swap 22 GB before, under 10 GB beside
the sign-off run after). On a routed database the router's first three
passes route only the nets without wires (2,691), yet they visit every
region. The ECO route ended with no marker and no antenna violation after
86.9 minutes on 10 threads (stage 5,453 s, peak 39.6 GB)::

  pass   markers   minutes
  0       40,813     29.1
  1        3,744     29.3
  2        2,144     11.3
  3           69      8.0
  4            9      3.1
  5            9      1.5
  6            0      4.4

Pass 0's markers were mostly shorts on M3 (6,765), M5 (3,882) and M2
(3,005), where the new wires were forced past the old ones.

Final database after the ECO
----------------------------

The final stage (363 s) timed the ECO'd database on its own extraction:
setup WNS -72.35 ps (TNS -3.06 ns), hold WNS -14.53 ps. The ECO's repair had
reached -13.2 ps and +8.0 ps on the old SPEF with estimates for the changed
nets; the rerouted nets and the port-register clock step moved both. The
worst setup paths now run inside the lanes, from the operand selects to
``x_q`` (lane 1 ``select_b_q[15]`` to ``x_q[11]``, -72.35 ps); the worst hold
path runs from lane 3's ``select_r_q[15]`` to ``u_seq.loader_reload_q``
(-14.53 ps at the fast corner) and on tile registers from the multiplier's
``x_im_q`` (-10.2 ps). A second ECO round on the ECO'd database has not run.

Sign-off of the final database after the ECO
--------------------------------------------

``mk/signoff_steps.sh`` on the final database (2,929 s of steps, signoff on
8 jobs with ``--record``)::

  SIGNOFF OPEN zeq (not signed off): 24 passed; open: rtl, slack, clocks,
        electrical
  PASS  drc (156 of 780 windows), lvs, routing, grid, ir (VDD 8.56 mV,
        1.22%; VSS 6.42 mV, 0.92%; 111.7 mW with 4 mW for each SRAM),
        bench, gatesim, equiv, crossings, coverage, mutants and the rest
  open  slack       setup/func/SS -72.35 ps on 234 endpoints (from -144.74
                    on 2,430); hold -2.6 (SS), -5.6 (TT), -14.5 ps (FF) on
                    2 to 4 endpoints
  open  electrical  slew over 320 ps on 219 pins at SS (from 3,953), 5 at
                    TT; capacitance 23.05 and 23.22 fF on one pin at TT and FF
  open  clocks      clock-pin slew over 60 ps at TT on 74 pins (the SRAM
                    leaves); port skew passes
  open  rtl         unchanged

The own checks on the same database: the routed scan shift simulation of all
17 chains passes (1,618 s), as do check_port_clocks (clk port registers -27.0
to +9.9 ps of the mean at slow and -22.1 to +18.5 ps at fast, within 30 ps),
check_slices (8,980 lane registers at their sites), check_cells (SLVT
24.56%) and check_reset_x. check_floorplan stopped on a call that this
OpenROAD lacks (``dbWire getShapes``) in its count of signal wires above M7;
signoff's routing check already holds the wires to M7, so that count was
removed, and the check then passed on the same database (17 chains traced).
The schedule check stays open as before.

Hand-off views, power and drop
------------------------------

``make views`` ran on the same final database and its readback passed (clk
to ``eq_valid`` 650.6 ps slow, 424.3 ps fast). ``make power`` and ``make
ir`` ran on the final netlist with the workload's activity (every pin
annotated from the trace, 16,642 clk cycles)::

  SRAM (estimate, 6 x 4 mW)             24.00 mW  25.8%
  clock tree                            13.10 mW  14.1%
  registers                             25.00 mW  26.9%
  logic                                 31.00 mW  33.3%
  total (estimate)                      93.10 mW

  rail   worst mV % supply    mean mV   power mW   result
  VDD        8.55    1.22%       1.03      93.10   within
  VSS        6.43    0.92%       0.94      93.10   within

Both are estimates, because the SRAMs rest on their abstract. signoff's own
power figure for the run is 111.7 mW with the same 4 mW for each SRAM, from
its own activity window; its drop agrees (1.22% and 0.92%).

Going on from a saved pass
--------------------------

To see whether a stopped route can go on, the database that the route stage
saved after pass 2 (``drt_iter2.odb``, 8,274 markers) was loaded in a
scratch session and routed for one pass on 10 threads with jemalloc
(``detailed_route -droute_end_iter 1``). The router took the saved wires as
its starting point: the pass took 16.4 minutes, peaked at 45.2 GB and ended
with 8,070 markers, where a route from the global route starts at 50,183.
On a routed database the router spends its first three passes routing only
nets without wires, and repairs markers from the fourth on, so a resumed
route pays about three such sweeps before it goes on repairing. The route
stage's own restart from a snapshot was not run through make.
