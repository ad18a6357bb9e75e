Zenith-EQ integration notes
===========================

The slice ``zeq`` is a hard ASAP7 block that equalizes one 4x4 MIMO component
carrier, so you place four of them in the modem. Each slice is an L-shaped
block of 290.304 x 254.880 um whose missing north-east quarter takes the
receive FFT's SRAM bank. The slice talks to the host DSP core, the FFT side,
the demapper and the AHB-Lite fabric. Its ports, operations and registers are
specified in the interface guide (Zenith-EQ interface), and these notes cover
what you need to place, connect, clock, power, start and test it.

The slice is not signed off yet. Run r18 is the first run with a routed
database; its views have not been built, so the hand-off views so far come
from the clock-tree database of run r08 (commit 3fe8962), and several figures
below come from that database. Every such figure names its run, and those
that only the final run can give are marked as still to be filled from it.
Open items lists what is missing.

Outline, pins and the notch
---------------------------

With the origin at the south-west corner, the outline's vertices are (0, 0),
(290.304, 0), (290.304, 127.440), (145.152, 127.440), (145.152, 254.880) and
(0, 254.880). The notch is the box from (145.152, 127.440) to
(290.304, 254.880). Its south edge, the north edge of the south-east arm, is
the notch floor, and its west edge, the east edge of the north-west arm, is
the notch wall. Both face the FFT's SRAM bank.

Each port group sits on the edge that faces its partner, in bit order. The
spans below were measured on the abstract written from run r08's clock-tree
database. Pins are placed at the floorplan and no later stage moves them.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span of pin centres (um)
     - partner
   * - notch floor
     - ``pil_valid``, ``pil_ready``, ``pil_data[127:0]``, ``pil_last``
     - M5
     - x 154.332 to 281.100
     - FFT side, pilot estimates
   * - notch wall
     - ``smp_valid``, ``smp_ready``, ``smp_data[127:0]``, ``smp_last``
     - M4
     - y 135.516 to 246.828
     - FFT side, antenna samples
   * - west
     - ``eq_valid``, ``eq_ready``, ``eq_data[127:0]``, ``eq_last``
     - M4
     - y 71.868 to 198.300
     - demapper
   * - south
     - ``op_valid``, ``op_ready``, ``op_data[63:0]``
     - M5
     - x 12.204 to 86.508
     - host DSP core
   * - south
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``test_mode``, ``scan_en``
     - M5
     - x 91.212 to 103.308
     - clock and reset generation, test controller
   * - south
     - ``scan_in[16:0]``, ``scan_out[16:0]``
     - M5
     - x 108.060 to 150.300
     - test controller
   * - south
     - ``ahb_*`` (86 pins)
     - M5
     - x 154.476 to 260.652
     - AHB-Lite fabric
   * - north and east outer edges
     - none
     -
     -
     -

The abstract LEF describes the L, not its bounding box. An OVERLAP-layer
polygon gives the outline, and M1 to M8 are obstructed over the L alone, so
you can place the FFT's SRAM bank and its logic in the notch and route over
the notch on every layer. M1 to M7 carry the slice's signals and M8 its own
power mesh, and M9 holds its supply pins. Plan no chip signal routing across
the L.

Three points of the tools matter at the notch:

- Your technology LEF must declare a layer of type OVERLAP. The kit's
  technology LEF has it commented out. Uncomment it in your copy, or create
  the layer after reading the kit's file with
  ``odb::dbTechLayer_create $tech OVERLAP OVERLAP``, as the readback of the
  views does.
- ``place_macro`` compares bounding boxes, so it refuses a macro in the notch
  with MPL-0041. Give it ``-allow_overlap``, or set the location through odb.
- ``check_placement`` never reports one block on another. Its overlap check,
  ``cut_rows`` and ``detailed_placement`` use the OVERLAP shapes, but its
  padding check uses the slice's bounding box. It therefore fails with
  DPL-0011 and DPL-0033 on ``u_slice`` as soon as a standard cell stands in
  the notch, although the placement is legal. Check that report by hand.

These were seen with the installed OpenROAD. Global placement and routing at
the integrating level were not tried with the abstract.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - functional period
     - shift period
     - setup and hold uncertainty
     - what you connect
   * - ``clk``
     - 889 ps (1.125 GHz)
     - 10 ns
     - 27 ps, 8 ps
     - the core clock, shared with the FFT side, the host's operation link
       and the demapper
   * - ``hclk``
     - 2.0 ns (500 MHz)
     - 10 ns
     - 60 ps, 8 ps
     - the AHB-Lite fabric clock, with no phase or frequency relation to
       ``clk``

The slice's own tree carries each clock from its pin to the registers. Its
insertion delay is part of every arc of the Liberty models, so you balance
your tree to the ``clk`` pin of each slice. Run r08 gave the following at the
slow corner (SS, 0.63 V, 100 C) and the fast corner (FF), with parasitics
estimated from placement. The routed figures are still to be filled from the
final run.

.. list-table::
   :header-rows: 1

   * - figure (run r08, after the clock tree)
     - slow
     - fast
   * - ``clk`` insertion, mean of all registers (measured by run r10 on
       this tree)
     - 427.4 ps
     -
   * - ``clk`` insertion at the port registers
     - 445.8 to 531.5 ps, mean 483.8 ps
     - 291.4 to 370.4 ps, mean 322.5 ps
   * - ``hclk`` insertion at the port registers
     - mean 167.9 ps, spread 3.7 ps
     -

The port budgets below count from the mean clock arrival at the slice's
registers. You therefore clock the partner registers at that time after the
``clk`` pin, or you count the difference in your own budget. The
specification asks that every port register is clocked within 30 ps of the
mean, and run r08 misses this (see Open items).

Timing at the ports
-------------------

An input budget is the time that your side may take after the clock edge to
present the input. An output budget is the time that your side needs after
the output arrives before its next capturing edge. The minimum delay is 0 on
every port, so the slice meets hold for inputs that change right at the clock
edge, and its outputs do not change before that edge.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - budget
     - set by
   * - ``pil_valid``, ``pil_data``, ``pil_last``
     - in
     - ``clk``
     - 311 ps
     - requirements
   * - ``smp_valid``, ``smp_data``, ``smp_last``
     - in
     - ``clk``
     - 311 ps
     - requirements
   * - ``eq_ready``
     - in
     - ``clk``
     - 311 ps
     - specification
   * - ``op_valid``, ``op_data``
     - in
     - ``clk``
     - 445 ps
     - requirements
   * - ``eq_valid``, ``eq_data``, ``eq_last``
     - out
     - ``clk``
     - 400 ps
     - requirements
   * - ``op_ready``, ``pil_ready``, ``smp_ready``
     - out
     - ``clk``
     - 400 ps
     - specification
   * - ``ahb_*`` inputs and outputs
     - in, out
     - ``hclk``
     - 1.0 ns
     - requirements
   * - ``hresetn``
     - in
     - ``hclk``
     - 1.0 ns
     - specification
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``clk``
     - 311 ps in, 400 ps out
     - specification
   * - ``scan_in[16]``, ``scan_out[16]``
     - in, out
     - ``hclk``
     - 1.0 ns
     - specification

The requirements set no budget for the ready signals, the fabric reset or the
scan ports in functional mode, so the specification gives each the figure of
the interface that it belongs to. In the shift mode every port has 3.0 ns in
and out of the 10 ns cycle. Each port has a register next to it. The
constraints assume that a ``BUFx2_ASAP7_75t_R`` drives each input and that
each output drives 4 fF. ``rst_n`` is asynchronous and has no budget.

Resets and power-up
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - what you connect
   * - ``rst_n``
     - Core reset, active low. You may assert and release it at any time,
       because the slice synchronizes both edges.
   * - ``hresetn``
     - Fabric reset, active low. You must assert and release it on an
       ``hclk`` edge, as the AHB-Lite fabric does, because the slice uses it
       as a synchronous reset.

At power-up you bring the slice up in this order:

#. Hold ``rst_n`` and ``hresetn`` low while the supply ramps.
#. Start ``clk`` and ``hclk``.
#. Keep ``rst_n`` low for at least two ``clk`` cycles, and keep ``hresetn``
   low until at least 16 ``clk`` cycles after both clocks run with ``rst_n``
   low.
#. Release the two resets, in either order.

The status crossing keeps its synchronizers and its fabric-side acknowledge
free of reset, so that a reset of either side alone never tears a transfer.
It needs the 16 cycles to settle to the core's reset state, and an earlier
release of ``hresetn`` can show undefined sticky error bits in ``STATUS``.

The core enters reset on the second ``clk`` edge after ``rst_n`` falls, and
``op_ready``, ``pil_ready``, ``smp_ready`` and ``eq_valid`` fall on that edge,
so every port output changes only on a ``clk`` edge. Keep ``clk`` running for
at least two cycles while ``rst_n`` is low, at power-up too. A transfer that
completes before the core enters reset is lost with the core's other state.
After the release, the core takes its first configuration copy from the
register bank, so its ready outputs stay low until the register bank is out
of reset and has sent that copy. ``STATUS.CORE_READY`` reads 1 when the core
holds it.

Starting and configuring the slice
----------------------------------

After each release of ``rst_n``, power-up included, you bring the slice into
use as follows:

#. Poll ``STATUS`` until ``CORE_READY`` is 1.
#. Write ``NOISE_VAR`` and ``CHUNK_SIZE`` with word transfers.
#. Poll ``STATUS`` until ``CFG_PENDING`` is 0.
#. Send the first chunk's PILOT, INTERP and WEIGHTS, and then its EQUALIZE
   operations.

The pilot and sample sources must be reset with the slice's core. Each drops
the beats that the slice has not accepted and starts again at the first beat
of the first chunk that the host sends after the reset. The slice keeps no
framing state across a core reset and takes the first beat it accepts as the
first beat of an operation.

Send one EQUALIZE for all the symbols of a chunk (``SYMBOLS`` 13 for 14
symbols), because the queues hold only three operations of a kind. With this
order the slice takes the pilots of the next three chunks while it waits for
the samples of the current one. A source that sends the pilots of chunk
``k+4`` before the samples of chunk ``k`` can deadlock the slice.

The same procedure applies whenever you change the configuration in use.
Write the registers, wait for ``CFG_PENDING`` to read 0, and only then send
the operations that need the new values. Operations that were accepted
earlier keep the values that they took on acceptance, so you can shorten the
last chunk of a slot (for example to 12 subcarriers) while the previous
chunk's EQUALIZE is still queued.

Core reset during operation
---------------------------

A core reset alone loses every queued and running operation, and the banks
hold undefined data afterwards. The registers keep their values, and the core
fetches a fresh copy of them by itself. After the release you wait for
``CORE_READY`` and then resend the current chunk's operations from its PILOT
onwards. The pilot and sample sources restart with the same chunk.

An output symbol that the reset cut off ends without ``eq_last``, and the
slice sends nothing to mark it. The demapper must drop the beats that it
received since the last ``eq_last`` when the slice's core reset is asserted,
so take the slice's ``rst_n`` into the demapper's own reset or its
symbol-framing logic. ``EQ_COUNT`` restarts from 0 at the release.

A fabric reset alone returns the registers to their reset values and clears
the sticky bits, while the core keeps the configuration that it holds and
keeps working. The register contents and the core's copy then differ until
the next configuration write. After a fabric reset you should write both
registers again and wait for ``CFG_PENDING`` before the next chunk.

Power and the supply grid
-------------------------

The supply pins ``VDD`` and ``VSS`` are the straps of the slice's M9 mesh,
each 1.6 um wide, in pairs at a pitch of 10.8 um with 0.4 um between the two
nets. There are 27 straps of each net, with their west edges at
x = 2.712 + 10.8 k um for ``VSS`` and x = 4.712 + 10.8 k um for ``VDD``
(k = 0 to 26). They run from y = 1.611 um to y = 253.269 um for k up to 12,
and to y = 126.440 um from k = 13. The slice's grid has rails on M1 and M2,
straps on M5 and M6, sparse M7 straps and the M8 and M9 mesh. Connect your
grid to every one of the M9 straps, from above or by M9 straps of your own on
the same tracks. M8 is obstructed over the L.

The slice is one flat level and uses the whole 3% IR-drop budget of each
rail, measured from its M9 pins to its cells (21 mV at the typical corner's
0.7 V). The drop in your grid above the pins adds to it, so your grid needs a
budget of its own on top of the slice's 3%. The slice is timed at 0.63 V at
the slow corner, so your supply, your grid's drop and the slice's 3% must
together leave at least that at the cells.

The slice's power and drop figures take 4 mW for each of the six SRAM macros,
because the macro abstract carries no power data, so they are estimates. On
run r18's final database, which is not signed off, the worst static drop is
1.22% on ``VDD`` and 0.92% on ``VSS`` at 111.7 mW with the workload's
activity.

Scan and test pins
------------------

The slice has full scan with 17 chains. Chains 0 to 15 are on ``clk`` and
chain 16 is on ``hclk``, so no chain crosses a clock domain. On run r08's
clock-tree netlist the 16 core chains hold 1,160 flops each and the fabric
chain 142, 18,702 scan flops in all. A core chain then loads in 11.6 us at
100 MHz. The lengths on the routed netlist are still to be confirmed by the
final run.

For shifting you hold ``test_mode`` and ``scan_en`` at 1 and ``rst_n`` at 1,
and run both clocks at up to 100 MHz. Each chain shifts from ``scan_in[i]``
to ``scan_out[i]``. Because the ASAP7 scan flop has only an inverted output,
a chain can invert the data that it shifts. The scan shift simulation
(``scripts/check_scan_shift.py``) shifts every chain of run r08's clock-tree
netlist, and it has not run on a routed netlist.

In functional use you drive ``test_mode`` and ``scan_en`` to 0. With
``test_mode`` at 1 the core reset bypasses its synchronizer, so that scan
controls it. Only the functional and the shift modes are constrained and
timed. Capture with ``test_mode`` at 1 has no constraints, and no test
patterns are part of the hand-off.

The switch of ``scan_en`` has no timing check in any mode, because each mode
holds it constant. It selects the scan input of every flop and opens every
clock gate on both clocks, so you must change it only while ``clk`` and
``hclk`` are stopped low, and leave at least one 10 ns shift period before the
next edge of either clock. The delay of its buffer tree is not reported, so
the 10 ns is a margin and not a checked figure.

SRAM model
----------

The six memories are the kit's ``fakeram_256x128``, which is an abstract only.
Its Liberty has one typical view (218 ps from clock to ``rd_out``, 50 ps of
setup and hold on each input), its LEF has pins on one long edge on M4 with
an obstruction on M1 to M4, and the kit has no layout and no power model for
it. This has the following effects on what you receive:

- Every SRAM path in the slow and fast models rests on the typical view,
  derated by 10% instead of 5%, so those arcs are estimates.
- The GDS holds each macro as an empty cell of that name at its placed
  position. DRC and LVS cannot see inside it.
- Power and IR drop take 4 mW for each macro.
- The simulation model drives ``rd_out`` to X in every cycle with ``ce_in``
  low. The slice registers the read data once and never reads ``rd_out``
  later.

When the real memory replaces the abstract, the slice must be rebuilt and its
views written again.

Hand-off views
--------------

``make views`` writes every view from the final database
(``build/zeq/6_final.odb``, which the final stage writes after the timing ECO)
into ``build/zeq/views``. None of them is committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``zeq.gds``
     - The routed layout with its filler cells, a copy of the final GDS. Each
       SRAM is an empty cell (see SRAM model).
   * - ``zeq.lef``
     - The abstract: the OVERLAP polygon of the L, obstructions on M1 to M8
       over the L alone, signal pins on their edges (M4 and M5) and the
       supply pins on M9.
   * - ``zeq.v``
     - The final gate-level netlist with the scan chains stitched.
   * - ``zeq_func.sdc``, ``zeq_shift.sdc``
     - The constraints of each mode with every number resolved.
   * - ``zeq.spef``
     - Extracted parasitics. ASAP7 has one set of extraction rules, so this
       one file serves both corners.
   * - ``zeq_ss.lib``, ``zeq_ff.lib``
     - Timing models at the slow corner (SS, 0.63 V, 100 C) and the fast
       corner (FF), functional mode.

The project's constraints count the port budgets from the mean clock arrival
through procedures that the sign-off tool supplies, which your tools cannot
source. ``flow/views_sdc.tcl`` therefore reads each mode's constraints in a
session with the clock tree built, both corners and the SPEF loaded, and
writes them out with ``write_sdc``. Every budget then stands as a
``set_input_delay`` or ``set_output_delay`` with ``-reference_pin`` on the
clock pin of the register nearest the mean arrival. The file starts with its
units (ps and fF) and keeps the port drivers and loads.

``flow/views.tcl`` writes each model in a session of its own with one corner
loaded, because with both loaded the fast model takes the slow clock-to-output
and hides hold misses at your level. It reads ``zeq_func.sdc`` without its
``set_driving_cell`` lines, because ``write_timing_model`` would add the clock
port's driver to every arc (about 25 ps on ASAP7). The models are of the
functional mode, with ``test_mode`` and ``scan_en`` at 0. The shift mode has
no model, so you time it at your level with the netlist, the SPEF and
``zeq_shift.sdc``. Note that ``write_timing_model`` lists ``VDD`` and ``VSS``
as plain input pins without arcs.

``flow/abstract.tcl`` writes the tool's abstract, replaces its obstructions
with the OVERLAP polygon and the obstructions over the L, and fails on any
obstruction or pin shape in the notch, a blocked layer that does not cover
the L exactly, a signal pin off the edge of the L or off its edge's layer, a
supply shape off M9, or a port without a pin.

``flow/views_readback.tcl`` ends the target. It reads the LEF and both models
back into OpenROAD with the kit, builds a top level with the slice at the
origin and a ``fakeram_256x128`` 4 um inside the notch, and fails on any
fault. It checks the obstructions and pins as the LEF reader holds them, the
model pins against the LEF pins, the two macros against each other's OVERLAP
shapes, ``check_placement`` with the macros, that ``detailed_placement``
leaves four buffers in the notch where they stand, and that the fast model's
clock-to-output lies below the slow one's. You can point it at another
abstract with ``VIEW_LEF``. On the views of run r08's clock-tree database,
built in 9 minutes with two threads, it printed the following::

    views_readback: added layer OVERLAP to the kit technology
    views_readback: zeq is 290.304 254.880 um, obstructions on OVERLAP, M1, M2, M3, M4, M5, M6, M7, M8
    views_readback: notch at 145.152 127.440 290.304 254.880
    views_readback: 585 signal pins, shapes by layer: M5 323 M4 262 {M9 supply} 28
    views_readback: zeq_ss at slow: 587 pins, timing arcs hold 357, setup 358, min clock tree path 2, max clock tree path 2, Reg Clk to Q 182
    views_readback: zeq_ff at fast: 587 pins, timing arcs hold 357, setup 358, min clock tree path 2, max clock tree path 2, Reg Clk to Q 182
    views_readback: u_fft_sram placed at 149.148 131.220 um
    views_readback: u_fft_sram stands clear of the OVERLAP shapes of u_slice
    views_readback: check_placement passes with u_slice and u_fft_sram (it allows one block on another)
    views_readback: detailed_placement leaves 4 buffers in the notch in place
    [WARNING DPL-0011] Padding check failed (1).
    [ERROR DPL-0033] detailed placement checks failed.
    views_readback: check_placement reports a padding failure of u_slice alone, from its bounding box (OpenROAD limitation)
    views_readback: slow: clk to eq_valid 895.8 ps, op_valid setup slack 924.5 ps
    views_readback: fast: clk to eq_valid 588.9 ps, op_valid setup slack 873.4 ps
    views_readback: PASS

The ``VDD`` and ``VSS`` pins of the models account for the two pins more
than the 585 signal pins. The timing arcs fold in the slice's clock tree, so
``eq_valid`` follows the ``clk`` pin by 895.8 ps at the slow corner and
588.9 ps at the fast corner. Given an abstract without the OVERLAP polygon,
the readback fails::

    views_readback: FAULT zeq has no OVERLAP shape, so every tool takes its bounding box as the block
    views_readback: FAULT zeq leaves no notch free
    views_readback: FAULT u_fft_sram at 149.148 131.220 165.868 215.220 overlaps u_slice at 0.000 0.000 290.304 254.880
    views_readback: check_placement passes with u_slice and u_fft_sram (it allows one block on another)
    views_readback: FAULT detailed_placement moved fft_buffer_0 from 169.830 131.220 to 290.304 131.220 um
    ...
    views_readback: FAIL (7 faults)

Slice placement script
----------------------

The tile and lane pipeline registers are placed in bit-ordered slices by a
script of their own, ``flow/slices.tcl``. ``flow/place.tcl`` sources it after
reading the constraints and before global placement. You run
it on the block's netlist with ``make place-db``, which synthesizes
``build/zeq/1_synth.v``, floorplans it into ``build/zeq/2_floorplan.odb``
(rows, taps, grid and scan flops) and then places. It uses the die and core
boxes that ``flow/place.tcl`` recovers, and its settings stand in
``flow/settings/place.tcl``.

The script takes every flop whose instance name begins with
``u_engine.g_lane[L].u_lane.``, for each lane L. That covers the lane's rows
of the four tiles and its pipeline registers. It places each lane's flops in
a column of its own in the south-west quadrant, west to east in lane order,
each column centred in its share of the quadrant's width. Within a column the
flops are ordered by bit slice from the south, then by register and index.
Tile entries take slice ``bit mod 32``, so bit b of every entry shares slice b,
and pipeline registers spread their width over the 32 slices. The columns
fill the quadrant's full height at 25% flop density (settings
``slice_height_fraction`` and ``slice_flop_density``), step over the taps, and
take the orientation of each row. With ``slice_stagger`` at 1, every other row
starts half a step further east, so that no stripe of flops stands on every
row of one column; run r16 placed the stripes unstaggered, and three of them
carried most of its global-route overflow. Every flop is set FIRM, and every site is
written to ``build/zeq/reports/slices.txt`` (lane, x, y, orientation and
instance). Run r16 placed 2,245 flops in each of the four lanes.

``scripts/check_slices.tcl`` confirms the sites on any later database. Run it
with the database and the site list::

    DATABASE=build/zeq/6_final.odb SITES=build/zeq/reports/slices.txt \
      openroad -no_init -no_splash -exit scripts/check_slices.tcl

It fails if a lane register has no listed site, stands anywhere other than
its listed site and orientation, is no longer FIRM or LOCKED, or lies outside
the south-west quadrant, if a listed site holds no register, or if the
columns do not run west to east in lane order. ``make signoff`` runs it on the
final database. On run r08's clock-tree database it passed with 8,916
registers at their sites, and it has not run on a routed database.

Open items
----------

The block is not signed off, and the following items are open. Each miss
with a figure also stands in the project's list of open items
(``signoff/pending``).

- No clean run has reached a sign-off verdict. On run r18's final database
  after its ECO ``signoff`` gave SIGNOFF OPEN: DRC, LVS, routing, the grid,
  static IR drop (see Power and the supply grid), crossings, port skew and
  the bench on the final netlist pass,
  and setup, hold, slew, clock-pin slew and its comparison with the RTL stay
  open. The views were built from that database and read back; they are not
  signed off.
- Setup at 889 ps is not met: -72.35 ps on 234 endpoints after the ECO, and
  hold -14.5 ps on 4 endpoints at the fast corner.
- The port registers lie -27.0 to +18.5 ps from the mean clock arrival on
  r18's final database at the two corners (the project's own check). Time
  the port paths flat, or with the models, instead of trusting the budgets
  alone.
- The SRAM arcs, power and IR drop are estimates (see SRAM model).
- ``hresetn`` must wait the 16 ``clk`` cycles of Resets and power-up. The
  design was not changed for it.
- The slice has 140,516 cells placed in run r18, about 2.7 times the
  requirements' estimate of 52,000, which is why the outline is
  290.304 x 254.880 um and not the first estimate of 205 x 180 um.
- The OpenROAD limitations of Outline, pins and the notch apply at your
  level: the OVERLAP layer, ``place_macro`` and the padding check of
  ``check_placement``.
- Capture in test mode is not constrained, and no test patterns exist.
- The route stage places filler cells, and the flow adds no metal fill.
  On r18's routed database before the ECO ``signoff``'s DRC passed, on the
  156 of 780 windows that it drew.
