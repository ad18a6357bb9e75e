# Zenith-EQ

Zenith-EQ is a 4x4 MIMO channel-estimation and MMSE equalizer slice for one
100 MHz component carrier of a 5G NR small-cell modem. It interpolates pilot
estimates to every subcarrier, reduces each augmented channel matrix by
complex Householder QR on four multiply-accumulate lanes, solves for the MMSE
weights and applies them to the antenna samples. It is one flat ASAP7 block,
`zeq`, with six 256x128 SRAMs inside an L-shaped outline, clocked at
1.125 GHz (889 ps). The level is flat, so the block's own timing is the only
timing, and no timing across a hierarchy needs checking.

![Placed layout](doc/layout.png)

The picture shows the placed design of run r08 on the frozen RTL (drawn by
`flow/picture.py` in the placement stage): the weight pair in the north-west
arm, the channel and pilot pairs in the south-east arm, the four lane
register columns (red) in the south-west quadrant, and the notch where the
FFT's SRAM bank sits. No routed layout exists yet.

**Status: not signed off.** The RTL is frozen (commit f989eeb) and the
outline with it. The frozen design is through placement and clock tree
synthesis with setup 65 ps short of 889 ps. No run has reached a routed
database or a `signoff` verdict yet (see Open items).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 889 ps at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | clk WNS -65.1 ps, TNS -4.78 ns after the clock tree, parasitics from placement (not met) | r08, 3fe8962 |
| hold | no negative slack at either corner | -1.75 ps after the clock tree, on a lane flop's scan input with `scan_en` free as the flow times it (not met) | r08, 3fe8962 |
| fabric clock | 2.0 ns, 60 ps uncertainty | hclk setup WNS +316.2 ps, hold +11.0 ps after the clock tree | r08, 3fe8962 |
| port budgets and modes | 311, 445, 400 ps and 1.0 ns; `func` and `shift` | `signoff --early` on the placed database: placement, sdc, constrained and exceptions pass in both modes (lock is compared in CI, not in the run folder) | r08, 3fe8962 |
| skew at port registers | under 30 ps | clk 85.6 ps (slow) and 78.9 ps (fast), hclk 3.7 ps (not met) | r08, 3fe8962 |
| clock insertion | reported | clk 483.8 ps mean at the port registers (slow), 322.5 ps (fast); hclk 167.9 ps | r08, 3fe8962 |
| slot time | at most 500 us | 378.6 us (`chunk_cycles` 8,321) | bench workload, d1ff922 |
| column step | at most 20 cycles from tile read to tile write | 20 cycles | `model/schedule.py`, f989eeb |
| weight set (plan) | 64 cycles with 4 lanes | 73.2 cycles (not met) | `model/schedule.py`, f989eeb |
| utilization | at most 48% of the area left by macros, halos and the notch | 43.8% placed, 46.82% after the clock tree | r08, 3fe8962 |
| outline | L, frozen at RTL freeze | 290.304 x 254.880 um, 73,992.7 um2 bounding box (doc/plan.rst, Frozen outline) | f989eeb |
| SLVT share | at most 25% of cells | 20.1% placed, 19.6% after the clock tree | r08, 3fe8962 |
| slice sites | every tile and lane pipeline register at its scripted site | 8,916 registers at their sites after the clock tree (not routed) | r08, 3fe8962 |
| scan | full scan, 16 core chains and one fabric chain, shift at 100 MHz | 17 chains of 1,160 and 142 flops; the shift simulation (zero-delay Icarus) passes all 18,702 scan flops on the clock-tree netlist, not yet on a routed one | r08, 3fe8962 |
| cells (estimate) | about 52,000 as placed | 139,019 placed, 151,713 after the clock tree | r08, 3fe8962 |
| lanes | 3 or 4 | 4: the 3-lane schedule misses the slot time (515 us) | r01, 4e8076b |
| bench, coverage, mutants | bit-exact; 90% lines and branches; 26 of 30 and 14 of 20 | 16 of 16 items; 99.4% and 98.5%; 29 of 30 and 19 of 20 | `signoff --only bench,coverage,mutants`, d1ff922 |
| four-state reset check | no unknown control output after reset (Icarus) | 729 cycles, none unknown | `scripts/check_reset_x.py`, f989eeb |
| weak-channel weights | float MMSE with sigma^2 = `NOISE_VAR` | worst channel -39.0 dB or better against a -20 dB limit | `model/evm.py`, 0c1ab86 |
| routing, antennas, IR drop, power, DRC, LVS | M1 to M7 signals, M8 and M9 power; 3% per rail | not reached (see Open items) | |

Every timing figure is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
27 ps setup uncertainty, with parasitics estimated from placement. SRAM
timing rests on the macro's one typical view, and power and IR drop, once
measured, rest on its abstract (4 mW for each SRAM): both are estimates.

## Running it

The project needs the installed tools: Yosys with `read_slang`, OpenROAD,
Icarus Verilog, Verilator, KLayout, the ORFS ASAP7 platform in `$FLOW_HOME`,
and `signoff`, the sign-off tool that judges the design. Only `SIGNOFF PASS`
from `signoff run signoff/zeq.toml` is signed off.

| command | what it does |
|---|---|
| `make ci` | the test command (about 63 minutes): sign-off's lock, design, bench, coverage and mutant checks, the schedule, model, weak-channel and reset checks, the flow through placement, `signoff run --early` on the placed database and the floorplan and cell checks |
| `make place` | synthesis, floorplan with grid and scan, slice placement, placement and a trial global route into `build/zeq` |
| `make signoff` | every stage to GDS and the views, then `signoff run signoff/zeq.toml --record` and the own checks on the routed database (`mk/signoff_steps.sh`) |
| `make synth LANES=3` | the 3-lane trial synthesis into `build/zeq-lanes3` |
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

- **No routed database and no `signoff` verdict yet.** Run r09, `make
  signoff` from a clean checkout (commit fb03a87, with the route settings of
  a59fb0c pulled in before its route stage), is on the RTL before the freeze.
  Its synthesis, floorplan, placement and clock tree ended as in runs r05 and
  r06 (setup -456 ps after the tree). Its global route was stopped by hand
  after 3 h 20 min: a stack showed FastRoute estimating the parasitics of the
  whole design in every maze pass for its timing-critical nets, which commit
  6ef6722 turns off. The global route of run r08 on the frozen RTL was
  restarted with that setting. Antenna, fill, GDS, views, power, IR drop,
  DRC, LVS, gate-level simulation of a final netlist and the routed scan
  shift simulation have not run on either.
- **Setup timing at 889 ps is not met.** After the clock tree the frozen
  design misses by 65.1 ps (TNS -4.78 ns). The worst path is the operation
  link into the sequencer's room flag, where the 5% derates on about 430 ps of
  clock insertion take 55 ps; the next is a lane
  accumulator's carry buffered three times into the shift stage
  (`runs/r08_frozen_placement.rst`). Hold misses by 1.7 ps.
- **Skew at the port registers is 85.6 ps**, against the plan's 30 ps. The
  port registers sit at the die's edges and arrive between 445.8 and 531.5 ps,
  all later than the 427.4 ps mean of the 18,700 clk registers (run r10 in
  `runs/r08_frozen_placement.rst`). The check uses the mean-arrival procedure
  that the constraints source for the port budgets.
- **The placement does not route cleanly yet.** The trial global route (10
  iterations) of r08 overflows 5,146 edges, all in the lane quadrant, half of
  r06's 10,902; spreading further (r08b) gave 4,094 and 17 ps more setup miss.
  The full global route of r09's placement (r06's settings) did not end in
  3 h 20 min with critical nets on.
- **The weight set takes 73.2 cycles** against the plan's 64. The slot time is
  still met (378.6 us of 500). The 3-lane packed schedule takes 93 cycles
  against 87 and a 21-cycle column step. The 3-lane RTL was synthesized once
  after the datapath timing changes (117,348 cells), a reading of it found
  the lane read selects too narrow for three row slots (fixed in a1a0c4e),
  and it has never been simulated.
- **The design is about 2.7 times the requirements' estimate of 52,000 placed
  cells** (139,019 placed). The lanes' own control copies and the one-hot
  read selects of f989eeb added 19,000 synthesized cells for 340 ps of
  timing. The synthesized count (134,572) is within the sign-off size limit
  of 156,000.
- **Two mutants survive** (the bars pass with 29 of 30 and 19 of 20). The
  pilot writer's final index (survivor 15) and the sigma reload (survivor
  102) each reload a register with the value that it already holds. A bounded
  and inductive check with yosys-abc, run in a scratch folder and not kept in
  the repository, found no input that shows either; `signoff` gives up on
  the proof and keeps them as survivors.
- **Power-up order of the resets.** The status crossing keeps its
  synchronizers free of reset, so `hresetn` must be released at least 16
  `clk` cycles after both clocks run with `rst_n` low; an earlier release can
  show undefined sticky bits (doc/integration.rst). A four-state simulation
  showed this, and the design was not changed for it.
- **CI takes about 63 minutes** (`.ci/run` from a clean clone of 879dd61
  with an empty HOME: 9 steps passed, none failed, the schedule open),
  because synthesis and placement of the full design take 52 of them.
- **Placement does not repeat exactly from a clean build.** That CI run
  placed at -70.4 ps (TNS -1.23 ns, 139,014 cells) against r08's -76.5 ps
  from the same inputs. Two syntheses of the same inputs (f989eeb and
  879dd61) gave netlists that differ in 66 lines of net names, which moves
  the placement.
