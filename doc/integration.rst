Zenith-EQ integration notes
===========================

The slice ``zeq`` is a hard ASAP7 block that equalizes one 4x4 MIMO component
carrier, so you place four of them in the modem. Each slice is an L-shaped
block whose missing north-east quarter takes the receive FFT's SRAM bank. The
first size estimate is 205 x 180 um, and the abstract LEF gives the final
outline and pin positions. The slice talks to the host DSP core, the FFT
side, the demapper and the AHB-Lite fabric. Its ports, operations and
registers are specified in the interface guide (Zenith-EQ interface), and
these notes cover what you need to connect, clock, power and start it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - what you connect
   * - ``clk``
     - Core clock at 1.125 GHz (889 ps), the same clock as the FFT side, the
       host's operation link and the demapper.
   * - ``hclk``
     - Fabric clock at 500 MHz. It needs no phase or frequency relation to
       ``clk``.
   * - ``rst_n``
     - Core reset, active low. You may assert and release it at any time,
       because the slice synchronizes the release.
   * - ``hresetn``
     - Fabric reset, active low. You must assert and release it on an
       ``hclk`` edge, as the AHB-Lite fabric does, because the slice uses it
       as a synchronous reset.
   * - ``test_mode``, ``scan_en``
     - 0 in functional use, driven by the chip's test controller for scan.

At power-up, start both clocks with both resets asserted. You may release
the two resets in either order. The core takes its first configuration copy
from the register bank, so its ready outputs stay low until the register
bank is out of reset and has sent that copy. ``STATUS.CORE_READY`` reads 1
when the core holds it.

The slice synchronizes both edges of ``rst_n``. Its core enters reset on the
second ``clk`` edge after ``rst_n`` falls, and ``op_ready``, ``pil_ready``,
``smp_ready`` and ``eq_valid`` fall on that edge, so every port output
changes only on a ``clk`` edge. Keep ``clk`` running for at least two cycles
while ``rst_n`` is low, at power-up too. A transfer that completes before the
core enters reset is lost with the core's other state.

At power-up, release ``hresetn`` no earlier than 16 ``clk`` cycles after
both clocks run with ``rst_n`` low. The status crossing keeps its
synchronizers and its fabric-side acknowledge free of reset, so that a reset
of either side alone never tears a transfer, and it needs these cycles to
settle to the core's reset state. An earlier release can show undefined
sticky error bits in ``STATUS``.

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
keeps working. The register contents and
the core's copy then differ until the next configuration write. After a
fabric reset you should write both registers again and wait for
``CFG_PENDING`` before the next chunk.

Outline and pins
----------------

With the origin at the south-west corner, the outline's vertices are (0, 0),
(W, 0), (W, H/2), (W/2, H/2), (W/2, H) and (0, H). The north edge of the
south-east arm is the notch floor, and the east edge of the north-west arm is
the notch wall. Both face the FFT's SRAM bank.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - partner
   * - notch floor
     - ``pil_valid``, ``pil_ready``, ``pil_data[127:0]``, ``pil_last``
     - FFT side, pilot estimates
   * - notch wall
     - ``smp_valid``, ``smp_ready``, ``smp_data[127:0]``, ``smp_last``
     - FFT side, antenna samples
   * - west
     - ``eq_valid``, ``eq_ready``, ``eq_data[127:0]``, ``eq_last``
     - demapper
   * - south
     - ``op_valid``, ``op_ready``, ``op_data[63:0]``
     - host DSP core
   * - south
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``, ``ahb_hrdata[31:0]``, ``ahb_hreadyout``,
       ``ahb_hresp``
     - AHB-Lite fabric
   * - south
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``test_mode``,
       ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - clock and reset generation, test controller
   * - north and east outer edges
     - none
     -

The slice routes signals on M1 to M7 and its power grid on M8 and M9, so plan
no chip routing across it.

Power
-----

The supply pins ``VDD`` and ``VSS`` are straps of the slice's M9 mesh. Connect
your grid to every one of them. The slice's own static drop, from its M9 pins
to the cells, stays within 3% of the supply on each rail, and the drop in
your grid above the pins comes on top of it. The slice is timed at 0.63 V at
the slow corner, so your supply, your grid's drop and the slice's 3% must
together leave at least that at the cells.

The slice's power and drop figures take 4 mW for each of the six SRAM macros,
because the macro abstract carries no power data. They are estimates until
you have the memory's own power model.

Timing at the ports
-------------------

The budgets below count from the mean arrival of the clock at the slice's
registers. An input budget is the time that your side may take after the
clock edge to present the input. An output budget is the time that your side
needs after the output arrives before its next capturing edge. The minimum
delay is 0 on every port, so the slice meets hold for inputs that change right
at the clock edge, and its outputs do not change before that edge.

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
and out of the 10 ns cycle. Each port has a register next to it, and the
clock arrives at each port register within 30 ps of the mean. The models
assume that a ``BUFx2`` drives each input and that each output drives 4 fF.
``rst_n`` is asynchronous and has no budget.

Scan
----

The slice has 17 scan chains. Chains 0 to 15 are on ``clk`` and chain 16 is on
``hclk``. For shifting you hold ``test_mode`` and ``scan_en`` at 1 and run
both clocks at up to 100 MHz. Each chain shifts from ``scan_in[i]`` to
``scan_out[i]``. Because the ASAP7 scan flop has only an inverted output, a
chain can invert the data that it shifts. The chain lengths and inversions
are part of the scan netlist.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - The routed layout. The kit has no layout for ``fakeram_256x128``, so the
       GDS holds each macro as an empty cell of that name at its placed
       position.
   * - abstract LEF
     - The L outline, the signal and supply pins, and obstructions over the
       routing layers.
   * - Liberty
     - Timing models at the slow corner (SS, 0.63 V, 100 C) and the fast
       corner (FF). The SRAM model has one typical view, so the SRAM paths
       in them are estimates.
   * - netlist and SDC
     - The final gate-level netlist, with the constraints for the functional
       and the shift mode.
   * - SPEF
     - Extracted parasitics for each corner.
   * - slice placement script
     - Places each tile and lane pipeline register at its site in its lane's
       column before global placement. You need it only to rebuild the
       layout.
   * - power and IR reports
     - Power from the sustained workload and static drop on each rail. They
       rest on the SRAM abstracts and are marked as estimates.
