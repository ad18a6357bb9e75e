# Zenith-EQ

Zenith-EQ is a 4x4 MIMO channel-estimation and MMSE equalizer slice for one
100 MHz component carrier of a 5G NR small-cell modem. It interpolates pilot
estimates to every subcarrier, reduces each augmented channel matrix by
complex Householder QR on four multiply-accumulate lanes, solves for the MMSE
weights and applies them to the antenna samples. It is one flat ASAP7 block,
`zeq`, with six 256x128 SRAMs inside an L-shaped outline, clocked at
1.125 GHz (889 ps). The level is flat, so the block's own timing is the only
timing, and no timing across a hierarchy needs checking.

![Routed layout](doc/layout.png)

The picture shows the routed design of the second ECO round on clean run r30 (record "Run
r30: a clean run of main to sign-off", section "ECO round 2"): the final stage's GDS after
the ECO, the kept-wire ECO route and the threshold-swap round of 26d0694 (M2 to M7, drawn by `flow/routed_picture.py`): the weight pair in the
north-west arm, the channel and pilot pairs in the south-east arm, the four lanes in the
south-west quadrant, whose vertical M7 wiring (cyan) carries their traffic to the reduction
tree, and the empty notch where the FFT's SRAM bank
sits. M8 and M9 (the grid's top straps) are left out.

**Status: not signed off.** On 2026-12-24 three RTL faults were mended, each
with a testbench test that fails before the mend: in the 3-lane build the
weight word lost antenna 0's and 1's columns (79a73c8) and the scalar unit took
column 3's leading entry from the wrong row slot (c1dd98a), and in either build
a fabric reset near a core release gave the core a stale configuration copy and
raised its ready outputs while `hresetn` was held (208dc86). The testbench now
runs on a 3-lane build too (`make bench-lanes3`, 12 of 12 runs, a CI step). The
core reset's second stage now gates only the ports and the crossings, and a third
stage resets the rest of the core a cycle later (4907841), which took the reset
synchronizer and the ready gating off the worst paths. The switch of `scan_en`
has no timing check in any mode, as the integration notes now say. The
bench also checks the start-up and drain of a lone WEIGHTS exactly (fe1846e).
CI runs ci-local37 (fe1846e), ci-local38 (6c1a239) and ci-local39 (87a4f49, the
head with all of run r30's records, 2026-12-26) passed 12 of 12 steps.

Clean run r30 (record "Run r30: a clean run of main to sign-off"; a new clone of
9976680 and an empty folder, `make route` and then `make signoff` at `THREADS=12`, on the
new machine with 2.6 GHz cores) repeated run r29's stages exactly up to the first route and
went on to its verdict: **SIGNOFF OPEN zeq, 25 checks passed, none failed**; open: slack
(setup -5.15 ps on 3 endpoints in lane 2, hold -11.44 ps at FF on 5 endpoints into
`u_sequencer.room_q`), clocks (port skew 51.1 ps and clock-pin slew 139.0 ps at TT on
`room_q`, behind one badly placed clock-leaf twin) and electrical (21 slew pins at SS).
Routing passes with no marker, and `equiv`, `gatesim`, `rtl`, `drc` and `lvs` pass. The
stages took 3.9 hours from the empty folder to the views, and `make signoff`'s steps 50
minutes more. The ECO's clock-leaf split now moves a compact half of a leaf (26d0694). A
second ECO round on r30's final database with it (`make signoff ECO_FROM=...`, not a clean
run) cleared the clock and electrical misses: its `make signoff` gave **SIGNOFF FAIL zeq,
25 checks passed**, failing clocks and electrical only because their pending rows had
nothing left under them (the rows are now gone), with slack open at -1.93 ps setup on one
endpoint in lane 1 and -5.01 ps hold at FF on two in lane 2. This is the best routed
database so far, and it is not signed off.

Clean run r28 (record "Run r28: the reset and crossing mends through a clean
run, to the ECO route") of 4907841, from an empty folder on the machine with
2.0 GHz cores, reached its final stage: placement -64.1 ps, clock tree -120.6
ps, global-route repair -0.08 ps with no overflow, a first route of 100.6
minutes, an ECO whose model ended at setup +4.0 ps and hold +8.0 ps, and an
ECO route that destroyed every wire and routed all nets again (196.7 minutes),
after which setup read -83.9 ps. `signoff`, run by hand in main's checkout at
c39c31b against r28's build folder, so on main's RTL, gave **SIGNOFF FAIL zeq,
24 checks passed**: `equiv`, `bench` and `gatesim` pass, so the 3-lane mends
leave the 4-lane netlist equal; `routing` fails on one M4 spacing marker and
`record` on a run that was not recorded; slack (setup -56.17 ps in lane 1,
hold -7.99 ps at FF), clocks (port skew 84.2 ps at SS on the reset
synchronizer's second stage, against 44.45 ps) and electrical (73 slew pins)
stay open.

A second ECO round on r28's final database (record "Run r28, ECO round 2";
`make signoff ECO_FROM=...` at 275d399, not a clean run) routed only the nets
without wires and kept the rest (`flow/eco_route.sh`, which retries once a
pin stops the router with DRT-1231, as it did once in this round). It took
setup to -17.85 ps and slew to 6 pins, and brought the reset synchronizer into
the port window, but one of its clock-leaf splits led the router to route a lane 2
clock net again at 2.4 times its capacitance, and hold fell to -42.07 ps at FF in
lane 2, 17 clock pins there broke the 60 ps limit at TT, and the eq port
registers stand +37.8 ps late at FF. Its own `make signoff` gave **SIGNOFF FAIL
zeq, 24 checks passed**: routing fails on the same single M4 marker, and slack,
clocks and electrical stay open. The three worst slew pins hang on `test_mode`
straight from its port, and the ECO now buffers that port (56727a3, not yet
through a routed run).

Main itself (the 3-lane mends, the branch rule and the new ECO route) is in
clean run r29 (5e73516), which on 2026-12-25 reached its global route (-10.0
ps, no overflow) and its first detailed route (9,997 markers after two passes, 104.4
minutes; record "Run r29"), before its ECO; its placement now legalizes
again with a wider search when global placement leaves a cell inside the
notch (5e73516). A whole clean run took about 7.5 hours on the machine
with 2.0 GHz cores, over the 5 hours allowed; run r30 took 4.7 hours with its
sign-off steps on the 2.6 GHz machine.

Clean run r26 (record "Run r26: a clean run of the restitching fix on a slower
machine, and run r27's start on the new schedule") of 4c74200, before the new
schedule, ended its ECO route with no marker after 12 passes, and its final
stage timed setup at -14.9 ps (the reset synchronizer through the ready gating
to `eq_last`) and hold at -17.0 ps (flow timing on its own extraction, no
`signoff` verdict).

Clean run r24 (record "Run r24: a clean run with
the reload flag copied and a one-pass first route"; a new clone of f06a575 and
an empty folder, `make signoff THREADS=12`, 2026-12-23) is the first clean run
to end inside 5 hours: about 4.3 hours of stage time, with a first detailed
route of two passes (57 minutes) that serves only the ECO's extraction. The
lanes now copy their reload flag once for every four bit slices (10cf835),
which took the pre-ECO setup from -185.2 to -88.1 ps; after the ECO, the ECO
route (no marker, 77.7 minutes) and the swaps round, `signoff` read setup
-10.7 ps on 9 endpoints, hold -10.3 ps at FF on 12, slew over the limit on 59
pins at SS and clock-pin slew 61.4 ps on 5 pins at TT, and gave **SIGNOFF FAIL
zeq, 20 checks passed**, failing equiv, rtl, gatesim, power and ir as well:
the clock-tree stage's scan restitching had moved two buffers that fed logic
onto other flops. That fault is fixed and checked in the stage (7cb7efd), and
clean run r25 at 7cb7efd started on 2026-12-23 at 19:14 and was stopped at
21:23 in its ECO route, at the end of the session's time; no run with the fix
has reached a verdict yet. The outline is frozen; the RTL changed after the
freeze (f989eeb) by 9de742c, 4e50164 and the reload copies. Run r18 (record "Run r18: chains along the clock leaves
and a lighter M2") rebuilt the design from an empty build folder and is the
first run whose detailed route ended: no marker after 8 passes in 80.6
minutes on 10 threads, no antenna violation. `signoff` judged that routed
database before the ECO (SIGNOFF FAIL, 24 checks passed): DRC, LVS,
routing, the grid and static IR drop, crossings, equivalence with the
synthesized netlist and the bench on both netlists pass; setup misses by
144.7 ps, slew is over its limit on 3,953 pins at the slow corner, clock
pins slew over 60 ps, hold misses by up to 3.1 ps, and the check against
the RTL pairs 7,226 registers' next states as different. The ECO stage
repaired slew and rerouted 2,691 nets without markers in 86.9 minutes, and
`signoff` on the final database gave SIGNOFF OPEN: 24 checks passed, and
setup (-72.35 ps on 234 endpoints), hold (-14.5 ps at FF on 4), slew (219
pins at SS), clock-pin slew (74 pins at TT) and the RTL comparison stay open.
The routed scan shift simulation and the port-register, slice, cell and
floorplan checks pass on it. No clean `make signoff` has reached a verdict: clean run r19 (851f320) routed in 101 minutes at 12 threads and was lost with its machine during the ECO route (record "Run r19"), and clean run r20 (b0ec68a) overflowed 199 global-route edges once the fitted wire capacitance made placement repair more (46.0% against 44.3%) and was stopped in detailed routing (record "Run r20"); the global-route stage now stops a run on any overflow.

Run r21 (record "Run r21: the global route's overflow at the slice columns' east edge, and a route") started clean at 561a598, overflowed 107 global-route edges along the east edge of the lane slice columns, and went on in the same folder at 029b3a0, which keeps 5% rather than 15% of M4 to M7 from the global route: no overflow, then a detailed route with no marker in 12 passes (88 minutes of passes, 45.7 GB peak on 10 threads). It is therefore not a clean run. `signoff` on that routed database before any ECO (build folder `zeq-pre`) gave SIGNOFF FAIL with 24 checks passed: slack (setup -185.2 ps, hold -32.7 ps at FF), clocks (port skew 67.8 ps at SS, clock-pin slew on 27 pins at TT) and electrical (slew on 3,903 pins at SS) stay open, and `rtl` failed only because its pending row had nothing left under it: the RTL comparison passes on this netlist, and the row is gone. Its ECO route stopped in the first pass on DRT-1231 (a pin of an unchanged, routed net without an access point in one routing worker), so the run has no ECO'd database from `make`. Routing the ECO's placed database again from scratch in a scratch folder ended with no marker in 12 passes, and its extraction timed setup at -70.18 ps and hold at -1.62 ps (flow timing, record "Run r21"): the best routed database so far, not yet from `make`. `signoff` on it gave SIGNOFF FAIL with 24 checks passed, failing `rtl` only on the pending row that main has since removed (so SIGNOFF OPEN on main's list, read, not rerun); slack (-70.2 ps setup, -17.0 ps hold at FF), clocks (clock-pin slew on 34 pins at TT) and electrical (slew on 447 pins at SS) stay open; `signoff`'s port-skew item passes, but the project's 30 ps window is still missed by late port registers (+34.8 ps slow, `check_port_clocks`).

Run r22 (record "Run r22: a clean run, and a threshold-swap ECO round on the extraction") is the fourth clean attempt: a new clone at d26a808 and an empty folder. Its placement, clock tree, global route, detailed route (no marker in 12 passes, 98.2 minutes, 45.0 GB) and ECO databases are bit for bit run r21's, so the stages repeat exactly at 12 threads. Its ECO route was killed at 04:46 on 2026-12-23 by a `pkill` aimed at a trial in another folder; `make` went on in the same folder at the same commit, reusing the stages before by content hash; the ECO route (a full reroute from the guides) then ended with no marker after 12 passes in 6,527 s, and the final database is bit for bit the hand-made `zeq-rr` (final stage: setup -70.2 ps, hold -1.6 ps on its own extraction). `make signoff`'s steps then gave **SIGNOFF OPEN zeq (not signed off), 25 checks passed; open: slack, clocks, electrical** (the figures of `zeq-rr` below), with the own checks `check_cells` (SLVT 25.58%) and `check_port_clocks` (+34.8 ps slow, +33.2 ps fast) failing and the schedule open on its pending row. The stage wall times sum to 5.37 hours at 12 threads, over the 5 hours allowed for a clean run; the two detailed routes take 6,101 and 6,527 s of it. Probes on r21's rerouted ECO database found two causes that the ECO stage now addresses (9200a96, not yet through a routed `make`): it read the SDC before the extraction, so the register that the port budgets count from was picked on estimated wires and the ECO saw the pilot inputs' hold 23 ps better than `signoff`; and the port clock branches stand late on the extraction (eq +29.8 ps, pilot +21.9 ps at SS), which the ECO now reduces by swapping their clock cells' thresholds. The same database has 25.58% SLVT cells, over the 25% of the project's cell check, which the ECO now brings back under 24.5%. A second ECO round by threshold swaps alone (`make eco-swaps`) is not in the chain: on its last trial 661 nets lost their wires.

Run r23 (record "Run r23: why the ECO's model missed the routed slack, and a second ECO round that keeps every wire", 2026-12-23) is a set of hand-run trials on clean run r22's route database, not a clean run. Probes found that the ECO ran `repair_design` after the threshold swaps, which left nets such as the 240 um `_114014_` (482 ps of slew at its far loads on the extraction, 311 ps on the placement estimate) unbuffered; that `sta::worst_slack` read -884 ps after threshold swaps where the paths read -54.9 ps; that the flattened names keep their escapes in the database, so the swap loops skipped every cell with a bracket in its name; and that the clock-pin slew misses sit on a few clock-gate leaves and the op branch's last buffers. The ECO stage now runs `repair_design` first, splits the clock leaves over 58 ps at the slow corner (24 on r22's database), gives late port registers copies of their clock drivers, reads the constraints again on the changed tree, and `make eco-swaps` (threshold swaps alone, every wire kept) is in the chain to `final`, which now reads the constraints after its extraction. Trial h6 (the ECO of e65a54a, an ECO route with no marker after 13 passes in 95.2 minutes, 46.5 GB, then the swaps round and final of 93c6af0) gave **SIGNOFF FAIL zeq (not signed off), 25 checks passed**, failing only `clocks` on its pending row, which had nothing left under it: the clock-pin slew and port skew now pass, and the row is gone. Open: slack (setup -58.8 ps on 157 endpoints; hold -0.4 ps at FF on one endpoint) and electrical (slew on 72 pins at SS, capacitance 23.3 fF against 23.04 on one pin). Every own check passes but the schedule: `check_port_clocks` (-19.8 to +29.7 ps slow, -14.2 to +22.7 ps fast) and `check_cells` (SLVT 24.19%). Trial h2, without the leaf split, reached setup -58.7 ps with hold met, and 29 clock pins over the slew limit. The ECO's model read setup +1.3 ps where trial h2's routed database read -89.0 ps: it times the nets it changes on a placement estimate, and the worst routed paths run inside the lanes across long nets, launched about 45 ps later than captured. No clean `make signoff` has run on the changed flow.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 889 ps at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | not met: r30's second ECO round (26d0694, `make signoff ECO_FROM`, 2026-12-26) `signoff` setup/func/SS -1.93 ps on 1 of 38,584 endpoints (lane 1 `g_first[3].first5_q` to `acc_high_next_im_q[9]`); clean run r30 (9976680, `make signoff`, 2026-12-26) `signoff` setup/func/SS -5.15 ps on 3 of 38,584 endpoints (lane 2 `select_b_q[14]` to `x_q[24]`), -127.1 ps on the first route's extraction before the ECO. Before: r28's second ECO round (275d399, `make signoff ECO_FROM`, 2026-12-25) `signoff` setup/func/SS -17.85 ps on 9 of 38,584 endpoints (lane 1 `select_a_q[4]` to `x_q[23]`); run r28 (4907841 layout, `signoff` at c39c31b) -56.17 ps on 22. Before: clean run r24 (f06a575, `make signoff`, 2026-12-23; its netlist carries the restitching fault): `signoff` setup/func/SS -10.7 ps on 9 of 38,456 endpoints (lane 2 `shifted_re_q[18]` to `g_tile[3].tile_q[0][106]`), -88.1 ps on the first route's extraction before the ECO. Earlier: not met: `signoff` on the final database after the ECO, setup/func/SS -72.35 ps on 234 of 38,414 endpoints (lane 1 `select_b_q[15]` to `x_q[11]`); before the ECO -144.74 ps on 2,430; -14.3 ps on global-route parasitics | r30 ECO round 2, 26d0694; r30, 9976680; r28 ECO round 2, 275d399; r28, 4907841; r18, 416a06f; r21 (029b3a0, routed, before any ECO): `signoff` setup/func/SS -185.2 ps on 1,603 endpoints (lane 2 `load_reload_q` through its fanout tree to the tile enables, launched 62.7 ps later than captured), -43.6 ps on global-route parasitics after repair; after the ECO, routed again from scratch (scratch build `zeq-rr`, 13bf4a5, not `make`): `signoff` -70.2 ps on 218 endpoints; clean run r22 (d26a808, `make signoff`): the same final database bit for bit, the same figure; trial h6 (run r23, ECO of e65a54a and swaps round and final of 93c6af0 on r22's route database, hand-run): `signoff` -58.8 ps on 157 endpoints (lane 0 `load_reload_q` to `tile_q[0][85]`); trial h2 (run r23, e65a54a): -58.7 ps on 116 |
| hold | no negative slack at either corner | not met: r30's second ECO round (26d0694, `signoff`): -5.01 ps at FF on 2 endpoints (lane 2 `e6_q[26]` to `g_tile[3].tile_q[0][51]`'s scan input), met at SS and TT; clean run r30 (9976680, `signoff`): -11.44 ps at FF on 5 endpoints and -0.09 ps at TT on 1, lane 3 `x_q[25]` to `u_sequencer.room_q`'s scan input, `room_q` clocked late. Before: r28's second ECO round (275d399, `signoff`): -19.87 ps at SS, -31.39 ps at TT, -42.07 ps at FF on 4, 19 and 77 endpoints in lane 2, behind a clock net rerouted at 2.4 times its capacitance; run r28 (`signoff` at c39c31b): -7.99 ps at FF on 5. Before: clean run r24 (f06a575, `make signoff`): -10.3 ps at FF on 12 endpoints (`port_opcode_q[3]` to `port_opcode_q[0]/SI`), -6.0 ps at TT, -4.1 ps at SS (the reset synchronizer), where the ECO's model read +8 ps before the ECO route. Earlier: not met: `signoff` after the ECO, -2.6 ps (SS), -5.6 ps (TT), -14.5 ps (FF) on 2 to 4 endpoints (lane 3 `select_r_q[15]` to `u_seq.loader_reload_q`); 3,940 hold buffers after the tree (7,869 in r17 before the chains were reordered along the leaves), 832 on global routes, 231 in the ECO | r30 ECO round 2, 26d0694; r30, 9976680; r28 ECO round 2, 275d399; r28, 4907841; r18, 416a06f; r21 (029b3a0, before any ECO): -14.5 (SS), -24.0 (TT), -32.7 ps (FF) from `pil_data[35]`; after the ECO and full reroute (`zeq-rr`): -3.9 (SS), -11.1 (TT), -17.0 ps (FF) on 340 endpoints from the `pil_data` and `smp_data` inputs, the same on clean run r22 (d26a808); cause: the ECO picked the port-budget register on estimated wires (record "Run r22"); trial h6 (run r23, ECO of e65a54a, swaps round and final of 93c6af0, hand-run): -0.4 ps at FF on one endpoint (`pil_data[14]`); trial h2 (run r23, ECO of 89a8039's working tree, swaps round and final of e65a54a): met at every corner (+0.7 ps) |
| fabric clock | 2.0 ns, 60 ps uncertainty | met: hclk setup WNS +394.9 ps, hold +8.4 ps on the final database's extraction (flow timing); no hclk path among `signoff`'s slack misses | r18, 416a06f |
| port budgets and modes | 311, 445, 400 ps and 1.0 ns; `func` and `shift` | clean run r30 (9976680, `signoff`): no port among the 3 setup misses (lane 2) nor the 5 hold misses (`room_q`'s scan input); not counted as met while slack fails. Before: r28's second ECO round (275d399, `signoff`): no port among the 9 setup misses (lane 1 and sequencer registers; `eq_last` +4.08 ps in the final stage's flow timing) nor among the 40 worst hold misses read (lane 2 tiles); not counted as met while slack fails. Before: not met: clean run r24 (f06a575, `make signoff`): `signoff` output setup -7.0 ps on `eq_last`; clean run r26's final stage (4c74200, flow timing): -14.9 ps on `eq_last` and -12.9 ps on `op_ready`, each from the reset synchronizer through the ready gating; clean run r28 (4907841, with the third reset stage): the global-route repair ended at -0.08 ps inside lane 2 with no port path at the top, not yet routed or judged by `signoff`. The modes are met: sdc, constrained and exceptions pass in both (`signoff` on r18's final database) | r28 ECO round 2, 275d399; r24, f06a575; r26, 4c74200; r18, 416a06f |
| skew at port registers | within 30 ps of the mean at both corners | not met: r30's second ECO round (26d0694, `check_port_clocks` in `make signoff`): -12.0 to +35.9 ps slow (`room_q`), -18.9 to +36.8 ps fast (eq registers); `signoff`'s port skew passes there; clean run r30 (9976680, `check_port_clocks` in `make signoff`): -11.2 to +51.1 ps slow (`u_sequencer.room_q`), -17.6 to +36.3 ps fast (eq registers); `signoff` port skew 51.1 ps at SS on `room_q` against 44.45. Before: r28's second ECO round (275d399, `check_port_clocks` in `make signoff`): -15.8 to +31.3 ps slow, -20.0 to +37.8 ps fast (late eq registers); `signoff`'s port skew passes there; run r28's final database: -84.2 to +38.0 ps slow, and `signoff` port skew 84.2 ps at SS on `u_reset_sync.stage_q[1]`. Before: clean run r24 (f06a575, `make signoff`): not met, -16.6 to +41.1 ps slow, -19.5 to +36.5 ps fast (`check_port_clocks`). Earlier: not met by the project's 30 ps window: `check_port_clocks` on r21's ECO'd and rerouted database (13bf4a5, 2026-12-23, SPEF of its final stage) puts the clk port registers at -23.9 to +34.8 ps from the mean at slow and -23.3 to +33.2 ps at fast (late ones: `u_eq_feed.out_fifo_q[0][34]`, `u_channel_pair.g_bank[1].u_sram.read_data_q[116]`; the ECO delays only early ones), hclk within 9.9 ps; `signoff`'s own port-skew item, with its wider limit, passes on that database; before the ECO `signoff` measured 67.8 ps at SS on 5 of 981 registers (r21, 029b3a0); last met by the 30 ps window on r18: -27.0 to +9.9 ps (slow) and -22.1 to +18.5 ps (fast) | r28 ECO round 2, 275d399; r28, 4907841; r21, 13bf4a5 and 029b3a0; r18, 416a06f; clean run r22, d26a808: the same figures (`check_port_clocks` in `make signoff`); met on trial h6 (run r23, 93c6af0, hand-run): -19.8 to +29.7 ps slow, -14.2 to +22.7 ps fast (`check_port_clocks` in `mk/signoff_steps.sh`); trial h2 (run r23, e65a54a): +31.6 ps fast |
| clock insertion | at most 330 ps mean at the slow corner (specification, Clock tree) | met: mean clk arrival of all 18,640 registers 315.0 ps slow, 210.0 ps fast on the final database (`check_port_clocks`); r21 before any ECO: 299.5 ps slow, 200.6 ps fast over 18,633 registers, skew 103.4 ps slow (`scripts/report_clock_tree.tcl` on the route's final database) | r18, 416a06f; r21, 029b3a0 |
| slot time | at most 500 us | met: 354.5 us (`chunk_cycles` 7,791) on `signoff`'s bench at a35e806 (the new weight-set schedule, RTL only, `signoff --only design,bench`, 2026-12-24); 378.7 us (`chunk_cycles` 8,321) on the final run before it | a35e806 (bench); r18, 416a06f; r21, 13bf4a5 (2026-12-23) |
| column step | at most 20 cycles from tile read to tile write | met with 4 lanes: 20 cycles (`model/schedule.py` in the sign-off steps) | r18, 416a06f |
| weight set (plan) | 64 cycles with 4 lanes | met in the model and on the RTL's bench at a35e806: 64.0 cycles (`model/schedule.py`, whose grants the RTL equals; the bench's lone WEIGHTS of 64 and 32 subcarriers 2,048 cycles apart), with no margin; not yet synthesized or routed. The bench also holds each lone WEIGHTS to its specified start-up and drain, first equalized beat exactly 64N + 146 cycles after the transfer (4,242 and 2,194 cycles in CI run ci-local37, fe1846e). Before: 73.2 cycles up to run r26 (4c74200) | a35e806 (2026-12-24); r18, 416a06f |
| utilization | at most 48% of the area left by macros, halos and the notch | 44.3% placed (r21: 44.7%) | r18, ff4dc15; r21, 561a598 |
| outline | L, frozen at RTL freeze | 290.304 x 254.880 um, 73,992.7 um2 bounding box (specification, Frozen outline) | f989eeb |
| SLVT share | at most 25% of cells | met on clean run r24 (f06a575, `make signoff`): 23.26% (34,135 cells, `check_cells`). Earlier: not met on r21's ECO'd and rerouted database: 25.58% (37,721 of 147,460 cells, `check_cells`); 23.8% synthesized, 24.4% after repair on global routes, 24.6% after the ECO's repair on r18 (own check); r21: 23.4% synthesized; the ECO now recovers SLVT cells with 60 ps of slack to LVT, 24.10% on a trial on that database (ECO timing, not `make`) | r18, d382e1f and e191b6b; r21, 561a598 and 13bf4a5; clean run r22, d26a808: 25.58% (`check_cells` in `make signoff`); trial x2, 9200a96; met on trials h2 and h6 (run r23, e65a54a and 93c6af0, hand-run): 24.17% and 24.19% (`check_cells`) |
| slice sites | every tile and lane pipeline register at its scripted site | 8,980 lane registers at their sites on the final database (`check_slices`) | r18, 416a06f |
| scan | full scan, 16 core chains and one fabric chain, shift at 100 MHz | the shift simulation passes all 17 chains on the routed final netlist (1,618 s); the floorplan and scan check traces all 17 | r18, 416a06f |
| cells (estimate) | about 52,000 as placed | clean run r28 (4907841, 2026-12-24): 125,144 synthesized, 130,909 placed (main after the 3-lane mends: 125,122 synthesized); table by unit in the specification (Planned size). Earlier: clean run r24 (f06a575) 137,134 synthesized, 141,890 placed | r28, 4907841; r24, f06a575 |
| global route | no overflow | met on r21 (029b3a0): 0 overflowed edges with 5% of M4 to M7 kept back (15% gave 107 edges after 30 passes at the slice columns' east edge, 561a598); met on r18 and r19 at 15%; not met on r20 (b0ec68a, 199 edges at 10 passes); the stage stops a run on overflow (48b7b76) | r18, d382e1f; r19, 851f320; r20, b0ec68a; r21, 561a598 and 029b3a0 |
| lanes | 3 or 4 | 4: the 3-lane build's row mapping misses the slot time, at about 100 cycles a weight set and 8 a subcarrier (about 620 us a slot; the bench measures 100.72 cycles a weight set and 13,708 cycles a workload chunk at 3 lanes); the packed schedule, which exists only in the model, would take 515 us | r01, 4e8076b; 3-lane bench, ci-local30 (63936b8) |
| bench, coverage, mutants | bit-exact; 90% lines and branches; 26 of 30 and 14 of 20 | met in CI run ci-local37 (fe1846e, 2026-12-26): bench 16 of 16 with the start-up check of a lone WEIGHTS, coverage and mutants pass, survivors 15 and 105 as before, 3-lane bench passes. Before: ci-local34 (ee6cbcf, 2026-12-25), the same without that check. Earlier: met: 16 of 16 items with the tests of the three mended faults; 99.46% and 98.34%; 29 of 30 and 19 of 20, survivors 15 and 105 proved equal (`signoff` groups in CI run ci-local30); the 3-lane build passes 12 of 12 bench runs (`make bench-lanes3` in the same CI run) | ci-local37, fe1846e; ci-local34, ee6cbcf; ci-local30, 63936b8 (2026-12-24) |
| four-state reset check | no unknown control output after reset (Icarus) | met: 729 cycles, none unknown (`scripts/check_reset_x.py` in the sign-off steps) | r18, 416a06f |
| weak-channel weights | float MMSE with sigma^2 = `NOISE_VAR` | met: worst channel -39.0 dB or better against a -20 dB limit (`model/evm.py`) | ci-local7, 08b3dde |
| static IR drop | 3% per rail with 4 mW a SRAM | met: `signoff` on the final database with the workload's activity (111.7 mW with 4 mW for each SRAM; estimate, since the SRAMs rest on their abstract): VDD 8.56 mV (1.22%), VSS 6.42 mV (0.92%); r21 after the ECO and full reroute: VDD 7.50 mV (1.07%), VSS 6.39 mV (0.91%) at 112.4 mW (estimate) | r18, 416a06f; r21, 13bf4a5 (2026-12-23) |
| routing, antennas, power, DRC, LVS | M1 to M7 signals, M8 and M9 power; no router marker | met on clean run r30 (9976680, `make signoff`): ECO route without marker after 9 passes, no antenna violation, `signoff` routing, drc, lvs, grid and ir pass. Before: not met: one M4 spacing marker (`net20578` against an obstruction at the notch's west edge) on run r28 and its second ECO round, where `signoff` routing fails; drc, lvs, grid, ir and no antenna violation pass on both. Before: met on the final database: detailed route and ECO route without markers, no antenna violation; `signoff` drc (156 of 780 windows drawn), lvs, routing, grid and placement pass; r21 after the ECO and full reroute: no router marker, no antenna violation, `signoff` drc (156 of 780 windows), lvs, routing and grid pass | r30, 9976680; r28 ECO round 2, 275d399; r28, 4907841; r18, 416a06f; r21, 13bf4a5 (2026-12-23) |
| slew, capacitance | the kit's limits at every corner | met on r30's second ECO round (26d0694, `signoff`): slew, capacitance and clock-pin slew pass at every corner. Not met on clean run r30 (9976680, `signoff`): slew over 320 ps on 21 pins at SS (worst 356.1 ps), clock-pin slew 139.0 ps at TT on 7 pins (worst `room_q`), capacitance met. Before: r28's second ECO round (275d399, `signoff`): slew over 320 ps on 6 pins at SS (three `test_mode` loads at 360 ps), clock-pin slew 93.3 ps at TT on 17 pins in lane 2; run r28 (`signoff` at c39c31b): 73 pins at SS, clock-pin slew met; capacitance met on both. Before: clean run r24 (f06a575, `make signoff`): slew over 320 ps on 59 pins at SS (worst 454 ps), 5 at TT, capacitance met; clock-pin slew 61.4 ps on 5 pins at TT. Earlier: not met: after the ECO slew over 320 ps on 219 pins at SS (worst 577 ps) and 5 at TT, capacitance 23.05 and 23.22 fF on one pin (limit 23.04); before the ECO 3,953 pins; clock-pin slew over 60 ps at TT on 74 pins, on the leaves that carry the SRAM clocks | r28 ECO round 2, 275d399; r28, 4907841; r18, 416a06f; r21 (029b3a0, before any ECO): 3,903 pins at SS (worst 658.8 ps), capacitance 24.06 fF on one pin; after the ECO and full reroute (`zeq-rr`, not `make`): slew on 447 pins at SS (worst 560.8 ps), capacitance passes, clock-pin slew over 60 ps at TT on 34 pins (worst 91.1 ps); clean run r22 (d26a808, `make signoff`): the same; trial h6 (run r23, 93c6af0, hand-run): slew on 72 pins at SS (worst 472.8 ps), 7 at TT and FF, capacitance 23.05 to 23.3 fF on `_159783_/Y` (limit 23.04), clock-pin slew passes; trial h2 (run r23, e65a54a): 69 pins at SS, 29 clock pins over 60 ps at TT |
| netlist against RTL | the final netlist equals the RTL | met on r21's routed netlist (029b3a0, before any ECO, synthesis keeping register names): `rtl` passes with 14 of 58,768 compare points resting on 20,000 random cycles rather than a proof; `equiv` and `gatesim` (24 of 24) pass; on r18's netlist (names from before 27d3b11) `rtl` paired 7,226 registers' next states as different | r21, 029b3a0; r18, d382e1f |

Closed as of 2026-12-23, each on the run and commit its table row names:
IR drop, clock insertion, the fabric clock, the constraint modes, DRC,
LVS, routing and antennas, slice sites, scan, utilization, the global
route (r21, 029b3a0), capacitance and the netlist's comparison with the RTL
(both also on clean run r22, d26a808, `make signoff`, where DRC, LVS and
routing pass too), the bench, coverage, mutants and the reset check, and on
2026-12-24 the weight-set schedule (a35e806, model and bench, not yet
routed). Met on
trial h6 (run r23, 2026-12-23: the ECO of e65a54a, the swaps round and final
of 93c6af0, hand-run on r22's route database, not a clean run), and
gone from `signoff/pending`: the clock-pin slew and `signoff`'s clock checks,
the project's port-register window (+29.7 ps slow, +22.7 ps fast against
30 ps) and the SLVT share (24.19%). Open, the three rows of `signoff/pending`:
setup and hold at 889 ps with the port budgets (the `zeq:slack` row), the
port-register window and a clean `make signoff` that passes within 5 hours. Their last `signoff` figures are those of clean run r30
(9976680, 2026-12-26, SIGNOFF OPEN with 25 passed): -5.15 ps setup on 3
endpoints, -11.44 ps hold at FF on 5, 21 slew pins at SS, port skew 51.1 ps and
clock-pin slew 139.0 ps at TT on `room_q`, and the port window at +51.1 ps slow
(`check_port_clocks`). Its second ECO round (26d0694, not a clean run) met slew,
clock-pin slew and port skew, so those rows are gone, and left setup at -1.93 ps,
hold at -5.01 ps and the port window at +36.8 ps fast. Routing, which failed on
one M4 marker on run r28 and its second ECO round, passes on both.
The block is not signed off, and v1.0 is not tagged.

Every timing figure is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
27 ps setup uncertainty, with parasitics estimated from placement or global
routes as the row says. SRAM timing rests on the macro's one typical view,
and power and IR drop, once measured, rest on its abstract (4 mW for each
SRAM): both are estimates.

## Running it

The project needs the installed tools: Yosys with `read_slang`, OpenROAD,
Icarus Verilog, Verilator, KLayout, the ORFS ASAP7 platform in `$FLOW_HOME`,
and `signoff`, the sign-off tool that judges the design. Only `SIGNOFF PASS`
from `signoff run signoff/zeq.toml` is signed off.

| command | what it does |
|---|---|
| `make ci` | the test command (11.1 minutes of steps at `THREADS=2` and `CI_JOBS=2` from a clean clone, run ci-local7 on 08b3dde), in two groups side by side: sign-off's lock, design, bench, coverage and mutant checks with the schedule, model, weak-channel, reset and mutant equivalence checks, and the flow through a global placement for wirelength alone (`make ci-place`) with `signoff run --early` and the floorplan and cell checks on that database. `THREADS` sets OpenROAD's threads and `CI_JOBS` sign-off's jobs (8 each by default) |
| `make mutant-equivalence` | the proof that the two surviving mutants (the pilot writer's final index and the sigma reload) change no output |
| `make place` | synthesis, floorplan with grid and scan, slice placement, placement and a trial global route into `build/zeq` |
| `make signoff` | every stage to GDS (synthesis, floorplan, placement, clock tree, global route with repair, a first detailed route of two passes for the ECO's extraction, extraction, ECO repair, ECO route, extraction, threshold-swap ECO round, final) and the views, then `signoff run signoff/zeq.toml --record` with the own checks on the routed database beside it (`mk/signoff_steps.sh`) |
| `make final BUILD=build/zeq-eco2 ECO_FROM=build/zeq` | a further ECO round: extraction, ECO repair, ECO route and final stage on the final database of another build folder (`make signoff` with the same variables judges it) |
| `make eco-swaps` | the second ECO round, by threshold swaps alone on the extraction of the routed ECO database (`build/zeq/5_5_eco_swaps.odb`, which `final` reads); it runs no resizer command, keeps every wire and needs no route, and it stops on any net without wires (record "Run r23") |
| `make views` | the hand-off views in `build/zeq/views` (GDS, abstract LEF with the L, netlist, SDC per mode, SPEF, Liberty at SS and FF) and their readback with an SRAM in the notch |
| `make power`, `make ir` | the workload's power on the final netlist and the static drop of each rail (estimates that rest on the SRAM abstract; run r18's final database: 93.1 mW, VDD 1.22%, VSS 0.92%) |
| `make units` | the table of cells and flops by unit, from a synthesis that keeps the hierarchy |
| `make synth LANES=3` | the 3-lane trial synthesis into `build/zeq-lanes3` |
| `make bench-lanes3` | every run of the testbench on a 3-lane build (Verilator, about five minutes to build on two jobs); the 64-cycle weight set is judged at 4 lanes only, and the 3-lane figure is printed |
| `python3 model/make_cases.py` | regenerates `tests/cases` from the reference model |

`.ci/run` installs what a fresh machine lacks and runs `make ci`. A stage is
rebuilt when the content of its inputs changes. `build/` is a scratch folder
and is never committed. The own checks are `scripts/check_*` and
`model/schedule.py`; each prints its progress and ends on PASS or FAIL.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`, `datapath.rst`), the interface guide, the integration notes and the design review table |
| `rtl/` | the RTL, one module per file |
| `sim/` | the SRAM macro's simulation model |
| `model/` | the bit-exact reference model, the float comparison and the schedule check |
| `tests/cases/` | test vectors generated by the model |
| `tb/` | the self-checking testbench |
| `constraints/` | one SDC per mode |
| `flow/` | one Tcl script per stage, with settings by stage |
| `mk/` | the CI and sign-off step lists |
| `signoff/` | the locked limits, the sign-off configuration and the open items |
| `scripts/` | the project's own checks for targets that `signoff` does not measure |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

Each miss with a figure also stands in `signoff/pending`.

- **No clean `signoff` verdict yet.** Run r18 rebuilt the design in the
  main checkout from an empty build folder (record "Run r18: chains along
  the clock leaves and a lighter M2"): synthesis 137 s, floorplan 105 s,
  placement 1,458 s, clock tree 374 s, global route and repair 817 s (no
  overflow), detailed route 5,074 s (no marker after 8 passes, 80.6 minutes
  of routing on 10 threads), extraction 73 s, ECO repair 423 s, ECO route
  5,453 s (no marker), final 363 s. `signoff` on the routed database before
  the ECO failed on slack, electrical, clocks and rtl; on the final database
  after the ECO it gave SIGNOFF OPEN with the same four open (table above).
  The ECO stage, run on a routed database for the first time, needed three
  fixes (timing without extracted parasitics, overlaps after legalization,
  wires rewritten by extraction). r18's stages to the final database took
  14,277 s (4.0 hours) of stage time, with the ECO route's three full-chip passes
  the largest part after the route itself; the 5-hour clean run has not been
  tried.
- **Detailed routing memory.** The router keeps a whole batch of workers in
  memory until the batch ends, so it peaked at 47.8 GB on 10 threads as on 12
  (run r17), with up to 8 GB in swap. On a routed database (the ECO) the peak
  was higher; with jemalloc preloaded (the ECO route stage does this) the
  memory went back between batches. The route stage saves the database after
  every pass and goes on from the last one (`drt_iterN.odb` under
  `build/zeq/route_snapshots`). Loaded in a scratch session, r18's database
  after pass 2 (8,274 markers) went on to 8,070 markers in one 16.4-minute
  pass, but a resumed route first spends three passes routing only nets
  without wires before it repairs again. The stage's own restart has not
  been run through make.
- **Pin access in the lane quadrant.** The markers of the first two
  detailed-route passes of r18 lie in the lane quadrant (80% below
  y = 120 um), in one column inside each lane and along the quadrant's top,
  and they rise with the cell area of each 10 um bin. The route ended
  without markers, but lower density there is the next step for route time.
- **Setup timing at 889 ps is not met.** `signoff` read -144.74 ps on
  2,430 endpoints of r18's routed database before the ECO, about 130 ps
  worse than the global-route estimate (-14.3 ps), and -72.35 ps on 234
  endpoints after it. Two causes were found on r18's data. The
  ECO repaired with its new and changed nets timed as no wire (EST-0027), so
  its own -13.2 ps read -72.35 ps once routed; it now estimates those nets
  from placement and keeps the extraction on the rest. And the platform's
  wire capacitance is 15 to 31% low on M3, M5 and M7, because it leaves out
  part of the coupling: fitted to r18's extraction over 146,751 routed nets,
  M2 to M7 take 0.189, 0.182, 0.206, 0.213, 0.199 and 0.213 fF/um, and the
  placement estimate of r18's routed database then reads -137.0 ps against
  the extraction's -144.7 ps (-73.3 ps with the platform's values; record
  "Wire capacitance against the extraction", `make wire-capacitance`). Every
  stage loads the fitted values from commit ce0eb86 on; no run has used them
  yet. The ECO now swaps thresholds first, which needs no new wires (on
  r18's final database, -72.3 to -35.6 ps with 444 swaps), and buffers,
  sizes and routes only what is left.
- **The comparison with the RTL** (`signoff`'s rtl check) failed on r18's
  final netlist with 7,226 of 18,882 registers' next states differing as it
  paired them. Synthesis had packed small unpacked arrays into one word and
  named their flops after it, and named flops that drive a port wire after
  the alias first in the alphabet, so 830 flop names were absent from the
  RTL. Synthesis now keeps each register's own name (commit 27d3b11), and
  the two final-index registers whose low bits it ties to 1 are listed in
  `signoff/zeq.toml` as moved. On that synthesized netlist, read from a
  floorplan database, every rtl item passes (924 s, 14 of 58,768 points on
  20,000 random cycles). No routed run carries the new netlist yet (record
  "Register names for the comparison with the RTL").
- **Static IR drop** passes on r18's final database (`signoff`: 111.7 mW
  with the workload's activity and 4 mW for each SRAM, VDD 1.22%, VSS
  0.92%; estimates that rest on the SRAM abstract).
- **Hold buffers and scan order.** The clock-tree stage now reorders each
  scan chain along the clock leaves (the leaf changes along the chains fell
  from 11,243 to 1,281), and the tree's hold repair needed 3,940 buffers
  instead of 7,869. The chains keep their flops and ports. The hold buffers
  left end on functional D pins (541), SRAM write data (512) and scan inputs
  (198), among others.
- **The weight set took 73.2 cycles** against the plan's 64 up to run r26
  (4c74200). Merge a35e806 changes the sequencer's schedule (finer waits, a
  split reload, a solve wait counter and a grant that prefers norm passes,
  record "Weight-set schedule study") to 64.0 cycles in `model/schedule.py`,
  with the RTL's grants equal to the model's, 7,791 cycles between chunks
  (354.5 us a slot) and a bench test that holds a weight set to 64 cycles. It
  has no margin: the figure sits exactly on the plan's 64, and the change has
  not yet been through synthesis or a routed run. The 3-lane packed schedule
  takes 93 cycles against 87 and a 21-cycle column step; the schedule check
  reports these and judges only the built 4 lanes. The 3-lane RTL was
  synthesized once after the datapath timing changes (117,348 cells), a
  reading of it found the lane read selects too narrow for three row slots
  (fixed in a1a0c4e), and `make bench-lanes3` runs the testbench on it.
- **The design is about 2.7 times the requirements' estimate of 52,000 placed
  cells** (140,371 placed in r13a). The specification's Planned size section
  gives the cells and flops by unit (the four lanes 56%, the scalar unit
  20%). The synthesized count (135,175) is within the sign-off size limit of
  156,000.
- **SLVT share.** Synthesis gives 19.6% to 26.2% SLVT cells for small RTL
  changes, because ABC picks the threshold by delay. The frozen RTL with the
  timing changes gives 23.8%, and repair on r13a's global routes reached
  24.1%, close to the 25% limit. Setup repair and the ECO swap thresholds,
  so a routed design can pass the limit; keeping SLVT for the repair (LVT
  and RVT only at mapping) is not tried.
- **Two mutants survive** (the bars pass with 29 of 30 and 19 of 20): the
  pilot writer's final index and the sigma reload, each of which reloads a
  register with the value that it already holds. `signoff` gives up on
  their proof and keeps them as survivors.
  `scripts/check_mutant_equivalence.py` (a CI step, or `make
  mutant-equivalence`) proves with ABC's `dprove` that neither changes an
  output under any input sequence from a start of all zeros. The sigma
  reload is proved on the column sequencer with every input free
  (interpolation, a miter of 1,656 flops on the RTL of 589939f). The final
  index is proved with the original and the mutated pilot writer side by
  side behind the sequencer, whose other inputs are free (property directed
  reachability, 619 flops). Undefined bits are taken as 0 in both, and
  other power-up values of the registers without reset are not covered. The
  check fails on the two different mutants that it keeps for this
  (`control_pilot`, `control_sigma`).
- **The operation queue test checks one way of filling it**: PILOT, INTERP,
  WEIGHTS and EQUALIZE in order with both streams held, after which exactly
  20 operations are taken. Other mixes and one stream held alone are not
  tested.
- **Power-up order of the resets.** The status crossing keeps its
  synchronizers free of reset, so `hresetn` must be released at least 16
  `clk` cycles after both clocks run with `rst_n` low; an earlier release can
  show undefined sticky bits (integration notes). A four-state simulation
  showed this, and the design was not changed for it.
- **CI is timed at reduced thread counts, not at its defaults of 8 and 8.**
  `.ci/run` from a clean clone of 08b3dde with an empty HOME, `THREADS=2`
  and `CI_JOBS=2`, took 664 s of steps: ten steps passed, none failed, and
  the schedule stayed open (run ci-local7). Timing repair and the
  timing-driven placement are left to `make place`, so CI reports no placed
  timing.
- **Placement repeats.** Run r16 (12 threads, new clone) reproduced run
  r15's synthesis (135,175 cells) and its placement figures at 8 threads
  (140,452 cells, WNS -82.1 ps, TNS -1.06 ns). The databases were not
  compared byte for byte.
- **Views from a final database that is not signed off.** `make views` ran on
  run r18's final database after the ECO (not a clean run): GDS, abstract
  LEF with the L, netlist, SDC per mode, SPEF, and Liberty at SS and FF
  written one corner a session, and the readback with an SRAM in the notch
  passed (clk to `eq_valid` 650.6 ps slow, 424.3 ps fast). The abstract
  obstructs M8 over the L as well, because the block's own M8 mesh runs
  there. `make power` and `make ir` ran on the same database: 93.1 mW at the
  typical corner with 4 mW for each SRAM (clock tree 13.1, registers 25.0,
  logic 31.0), and a worst drop of 1.22% on VDD and 0.92% on VSS, both
  estimates (record "Run r18").
