Zenith-EQ slice specification
=============================

Zenith-EQ is the MIMO channel-estimation and MMSE equalizer slice of the
small-cell modem. One slice serves one 100 MHz component carrier with four
receive antennas and four layers, and the modem carries four slices. Each is
one flat ASAP7 block with the top module ``zeq``, clocked at 889 ps, with six
``fakeram_256x128`` SRAM macros inside an L-shaped outline. The missing
north-east quarter of the L holds the receive FFT's SRAM bank.

The slice takes pilot estimates, interpolates them to a channel matrix H for
every subcarrier, and reduces the augmented matrix [H ; sigma I] by complex
Householder QR. The weights W = R^-1 R^-H H^H follow by two triangular
solves, because R^H R = H^H H + sigma^2 I. Each received subcarrier is then
equalized as x = W y and sent to the demapper. The host DSP core drives the
slice with 64-bit operations, so the slice needs no fetch or branching.

The ports, the operation encoding, the register map and what you see at the
ports during reset are specified in the interface guide (Zenith-EQ interface).

Function
--------

Operations
~~~~~~~~~~

The host works in chunks of N subcarriers, where N is 1 to 64 and comes from
``CHUNK_SIZE``. For each chunk it sends one PILOT, one INTERP and one WEIGHTS,
and then one EQUALIZE that covers every OFDM symbol of the slot, normally 14. The
operation fields and the bank rule are given in the interface guide (section
Operations). The three memory pairs work as ping-pong banks, so the next
chunk's PILOT, INTERP and WEIGHTS run while the current chunk's EQUALIZE
operation reads the other weight bank.

.. list-table::
   :header-rows: 1

   * - operation
     - reads
     - writes
     - executed by
   * - PILOT
     - pilot stream
     - pilot bank
     - pilot writer
   * - INTERP
     - pilot bank
     - channel bank
     - interpolator
   * - WEIGHTS
     - channel bank
     - weight bank
     - lanes, tiles and scalar unit
   * - EQUALIZE
     - weight bank and sample stream
     - equalized stream
     - equalizer feed and lanes

The operation sequencer holds an 8-entry queue. When an operation is accepted
on the link, the sequencer copies N and sigma^2 from the core's configuration
copy into the queue entry, so a later register write never reaches it. Each
operation is then dispatched to the queue of its unit as soon as that queue has
room, and a unit executes its operations in order. A per-bank scoreboard holds
a reader until the last earlier writer of its bank has completed, and holds a
writer until all earlier readers of its bank have completed. Each wait points
to an earlier operation, so the unit queues cannot deadlock among
themselves. Each unit holds three operations, one of them running. An
EQUALIZE that waits for samples therefore holds back the PILOT of chunk
``k+4`` at most, behind the EQUALIZE operations of chunks ``k+1`` to ``k+3``,
which is why one EQUALIZE covers a whole chunk and the pilot source must not
run more than three chunks ahead of the sample source.

WEIGHTS and EQUALIZE share the lanes. The column-step sequencer arbitrates
between them cycle by cycle, as Datapath describes, and the order changes
timing only.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - function
     - size driver
   * - operation sequencer
     - ``zeq_sequencer``
     - operation queue, decode, bank scoreboard, dispatch to the unit queues
     - control
   * - pilot writer
     - ``zeq_pilot_writer``
     - writes each estimate (four 128-bit beats) into a pilot bank
     - small
   * - interpolator
     - ``zeq_interp``
     - builds H_k from P_m and P_m+1 by shift and add, one 128-bit word a
       cycle, with round half up and saturation
     - eight 17-bit add paths
   * - column-step sequencer
     - ``zeq_column_seq``
     - issues lane steps for up to four subcarriers in flight and shares
       the lanes between weight sets and equalization
     - control
   * - lanes and tiles
     - ``zeq_lane``, ``zeq_cmul``
     - ``LANES`` complex MAC lanes, each with a three-multiply complex
       multiplier and 40-bit I and Q accumulators, and its rows of the four
       8x4 tiles
     - 4,096 tile flops, 12 multipliers with 4 lanes
   * - reduction tree
     - ``zeq_reduce``
     - sums across the lanes for norms, dot products and equalized layers
     - adders
   * - scalar unit
     - ``zeq_scalar``, ``zeq_rsqrt``
     - reciprocal square root (table seed, one Newton step), the reciprocals
       of R_jj and the reflector scale
     - 3 multipliers
   * - equalizer feed
     - ``zeq_eq_feed``
     - sample skid buffer, one sample entry to each lane, output word assembly
     - 256 flops
   * - register bank
     - ``zeq_regbank``, ``zeq_cfg_crossing``, ``zeq_status_crossing``
     - AHB-Lite slave on ``hclk`` with the configuration and status registers,
       and the crossings to the core
     - small
   * - memory pairs
     - ``zeq_sram_pair``, ``zeq_sram``
     - ping-pong SRAM pairs with their registers
     - six macros

The tiles are distributed by row across the lanes. Rows l and l+4 of every
tile belong to lane l, so a lane reads its column pair and writes one entry
back without leaving its slice of the layout. Only three structures cross
the slices: the 4-to-1 reduction tree for norms, dot products and equalized
layers, the 32-bit broadcast bus for scalars and solved entries, and the SRAM
words, whose four complex entries map one to each lane. ``LANES`` is 4. A
3-lane build is the fallback if trial synthesis shows the slice too large,
provided that it meets the slot time (see Budgets).

Memories
~~~~~~~~

A 4x4 complex matrix is four 128-bit words, so the 64 subcarriers of a chunk
fill the 256 words of one macro. The six macros form three ping-pong pairs.

.. list-table::
   :header-rows: 1

   * - pair
     - written by
     - read by
     - words used per chunk
     - word layout
   * - pilot (P0, P1)
     - pilot writer
     - interpolator
     - 4(ceil(N/S) + 1), at most 132
     - word 4m+c is column c of estimate m, entry e is P_m[e][c]
   * - channel (C0, C1)
     - interpolator
     - tile loader, twice per subcarrier
     - 4N, at most 256
     - word 4k+c is column c of H_k, entry e is H_k[e][c]
   * - weight (W0, W1)
     - lanes
     - equalizer feed
     - 4N, at most 256
     - word 4k+l is row l of W_k, entry a is W_k[l][a]

Entry e of a word occupies bits 32e+31 to 32e, with I in the low half and Q
in the high half, as on the streams. Weight entry a is written from and read
into lane a, so the equalizer needs no transpose (see Datapath).

Each pair sits behind ``zeq_sram_pair``, which contains two ``zeq_sram`` and
one registered write bus shared by both macros. A read returns its data three
cycles after ``rd_en`` (input register, macro, output register), and a write
takes effect two edges after ``wr_en``. The ping-pong rule gives each bank one
writer or one reader at a time, so a macro never sees a read and a write in
one cycle. The wrapper carries an assertion for this.

Note that the macro model drives ``rd_out`` to X in any cycle with
``ce_in`` low. The output register therefore captures ``rd_out`` only in the
cycle after a read, and nothing reads ``rd_out`` later.

.. include:: datapath.rst

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - setup and hold uncertainty
     - domain
   * - ``clk``
     - 0.889 ns
     - 10 ns
     - 27 ps, 8 ps
     - sequencers, lanes, scalar unit, interpolator, SRAMs, streams and
       operation link
   * - ``hclk``
     - 2.0 ns
     - 10 ns
     - 60 ps, 8 ps
     - AHB-Lite register bank

The two clocks are asynchronous. Setup and hold are timed at the slow corner
(SS, 0.63 V, 100 C) and at the fast corner (FF), with 5% on-chip variation
on cells and nets.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

The configuration (``NOISE_VAR`` and ``CHUNK_SIZE``) crosses from ``hclk`` to
``clk`` by a toggle request and acknowledge. The register bank holds the data
stable from the request until the acknowledge returns, and the core captures
it only when the synchronized request toggles. Status returns to ``hclk`` the
same way. The held data registers on both sides have no reset, so a reset of
either domain in the middle of a transfer leaves the receiver with the old
copy or the complete new one, not with the reset values or a mixture.
Single-bit signals cross through two-stage synchronizers in ``zeq_sync``.

After each core reset the core asks for its first copy with a level
(``asking_q``), and the register bank answers it with a transfer whose held
data carries a mark. The mark is cleared by a fabric reset in the same cycle
as the reset returns the request toggle, so the core never takes that toggle
for an answer. The ask rises only once the bank's echo of the previous ask
(``answer_q``) has fallen, so every answer launched before the core reset has
landed by then. ``has_config_q`` is set only by a marked copy that is captured
while the core asks.

Each crossing is bounded by a ``set_max_delay`` of one ``clk`` period
(0.889 ns). No path inside one clock domain is declared false.

Resets
~~~~~~

The core reset ``rst_n`` is asserted and released through the two-stage
synchronizer in ``zeq_reset_sync``, so the core reset and the ready outputs
that it gates change only on a ``clk`` edge and never inside the setup window
of the neighbours' flops. Its output is the synchronous
reset of the other core flops. Registers whose value is always written
before it is read (tile entries, pipeline data) have no reset. The fabric
reset ``hresetn`` is released by the fabric on an ``hclk`` edge, so the
register bank uses it directly as a synchronous reset with an input delay on
``hclk``. A release synchronizer there would lose a write in the first cycle
after release, which AHB-Lite allows.

A reset of one domain alone has the following effect inside the slice. The
effect at the ports is given in the interface guide (section Resets).

.. list-table::
   :header-rows: 1

   * - event
     - inside the slice
   * - ``rst_n`` asserted
     - The synchronizer output falls on the second ``clk`` edge, and
       ``core_ready`` falls with it. ``core_ready`` gates ``op_ready``,
       ``pil_ready``, ``smp_ready`` and ``eq_valid`` combinationally, so no
       port accepts or presents a transfer from that edge. A third stage
       resets the sequencer, the feeds and the engine a cycle later, so the
       port gating sees the synchronizer's own output rather than the end of
       the reset tree. Queues, scoreboard, feeds and status
       counters return to their reset state. Tile entries, pipeline data and
       SRAM contents are kept but are treated as undefined.
   * - ``rst_n`` released
     - The core leaves reset on the second ``clk`` edge without a
       configuration copy and asks for one. The register bank, which sees the
       ask through a synchronizer, sends a fresh copy, and only out of its own
       reset. ``core_ready`` rises when the copy arrives. The feeds keep no framing state across the reset, because
       the stream sources restart with the core.
   * - ``hresetn`` asserted
     - The registers and sticky bits return to their reset values at the
       next ``hclk`` edge, and ``ahb_hreadyout`` stays 1. The core keeps its
       configuration copy and keeps working.
   * - ``hresetn`` released
     - The register bank takes a transfer in the first ``hclk`` cycle. No
       configuration transfer starts until the next write to ``NOISE_VAR`` or
       ``CHUNK_SIZE``, or until the core asks for a copy.

Test modes
~~~~~~~~~~

The slice has two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift``, both are 1, and ``clk`` and ``hclk`` run at 100 MHz under the same
clock names. With ``test_mode`` at 1 the core reset bypasses its synchronizer,
so scan controls it. Each clock gate is an ICG cell inside
``zeq_clock_gate`` with its test enable on ``scan_en``, so gated registers
shift too.

Floorplan
---------

Outline
~~~~~~~

The die is the L itself, a six-vertex polygon with its origin at the
south-west corner. With width W and height H, its vertices are (0, 0),
(W, 0), (W, H/2), (W/2, H/2), (W/2, H) and (0, H). The south-west quadrant
holds the lanes, the north-west arm holds the weight pair, and the south-east
arm holds the channel and pilot pairs. The north edge of the south-east arm
is the notch floor, and the east edge of the north-west arm is the notch
wall.

The height is set by the macros. A ``fakeram_256x128`` is 16.72 um wide and
84 um tall, so with a 2 um halo on every side it needs 88 um. Each arm must
be at least that tall, which gives H of at least 176 um. The first estimate
takes H = 180 um, which leaves 2 um in each arm.

Each pair stands face to face. The west macro is mirrored (MY) and the east
macro is not (R0), so both pin edges face the channel between them. The
channel holds the bank multiplexers, the interface registers and the SRAM
input hold buffers. The south-east arm holds the channel pair and the pilot
pair back to back, so C1 and P0 show each other their backs. The interpolator
is split over the two channels of that arm, with its read side in the pilot
pair's channel and its write side in the channel pair's channel, so those two
channels are 12 um wide instead of 10 um.

.. list-table:: Width of the south-east arm
   :header-rows: 1

   * - item
     - count
     - width (um)
   * - macro
     - 4
     - 66.88
   * - pair channel, macro edge to macro edge
     - 2
     - 24.00
   * - halo on an outer or back edge
     - 4
     - 8.00
   * - total
     -
     - 98.88

The south-east arm is W/2 wide, so W must be at least 198 um. The weight pair
has a 10 um channel and is 47.44 um wide with its outer halos. It hangs from
the north edge of the north-west arm, 12 um in from the west edge, so the
``eq_*`` pins beside it keep a strip of cells.

The width is then set by utilization. The placed standard cells must fill 48%
of the area left by the macros, their halos and the notch. The L covers
3WH/4, and each macro blocks 20.72 x 88 = 1,823.36 um2 with its halos,
10,940.2 um2 for all six. For a placed cell area A at H = 180 um, the width
is therefore::

    W = (A / 0.48 + 10,940.2) / (0.75 H)

A = 7,580 um2 gives the 198 um that the south-east arm needs, and 205 um
holds A = 8,030 um2. The rows stop short of the die edge by a core margin of
1.512 um at the sides and 1.62 um at the top and bottom, which takes another
1,200 um2 at 205 x 180 um. Counted on the core, the first estimate therefore
holds about 7,460 um2 of placed cells at 48%.

You take A from the first synthesis and add the growth from scan, hold
buffers, the clock tree and timing repair (see Budgets). The die is then
resized at the ratio of the first estimate, 205 to 180, to the smallest size
whose core holds A at 48% and that meets both minimums. At the top of the
area budget, 9,000 um2, that is about 217 x 190 um. The vertices lie on the
row height (0.27 um) and the site width (0.054 um), and the outline is frozen
at RTL freeze.

The smallest die at that ratio, about 200.5 x 176 um, holds about 6,900 um2
on its core. If A is smaller, the die narrows below 198 um to keep 48%, the
channel pair moves out of the south-east arm to the south-east corner of the
south-west quadrant, flush with the south edge, and the south-east arm keeps
only the pilot pair. The area table below gives the region areas for both
arrangements.

Frozen outline
~~~~~~~~~~~~~~

The RTL is frozen at commit f989eeb, and the outline with it. The floorplan
stage summed that commit's synthesized netlist and its growth to placement
as follows.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - synthesized cells (134,572)
     - 16,917.8
   * - scan twins of the plain flops
     - 1,363.9
   * - 5,000 hold buffers
     - 364.5
   * - 500 clock tree cells
     - 175.0
   * - timing repair, 10% of the synthesized area
     - 1,691.8
   * - placed cell area A
     - 20,512.9
   * - free core area needed at 48%
     - 42,735.3

Keeping the ratio of the first estimate, the smallest L whose core leaves
42,735.3 um2 after the six macros with halos (10,940.2 um2) and the core
margins is W = 290.304 um by H = 254.880 um. Its vertices are (0, 0),
(290.304, 0), (290.304, 127.440), (145.152, 127.440), (145.152, 254.880)
and (0, 254.880), its bounding box covers 73,992.7 um2, and the L itself
55,494.5 um2. The free core area is 42,852.8 um2, so A fills 47.9% of it.
``flow/settings/floorplan.tcl`` holds W and H, and the stage no longer sizes
the die. From the freeze on, an RTL change needs a reason from a report, a
review or a failing test.

Data flow and placement
~~~~~~~~~~~~~~~~~~~~~~~

The floorplan follows the data. Pilot beats enter on the notch floor above
the pilot pair at the east end of the south-east arm. The interpolator reads
the pilot pair and writes the channel pair at the arm's west end. The tile
loader carries channel words west into the lanes in the south-west quadrant.
The lanes write the weight pair in the west half of the north-west arm, and
the equalized layers leave on the west edge. Samples enter on the notch wall
into the sample buffer at the east end of the north-west arm, which also
holds the sequencers and the scalar unit. Signals may cross the macros on M5 to
M7, because the macros block M1 to M4 only.

.. code-block:: text

    y=H  +------------------------------+
         | W0 | ch | W1 | sample buffer |<- smp_* (notch wall)
         |  weight pair | sequencers,   |
   eq_* <-              | scalar unit   |            notch
         |                              |                  pil_* (notch floor)
    H/2  |                              +----------------------v-------+
         |  lane 0 to lane 3 columns    | C0 | ch | C1 || P0 | ch | P1 |
         |  spine: reduction, broadcast | write side   || read side    |
    y=0  +------------------------------+------------------------------+
           op_*  ahb_*  clocks, resets, scan (south edge)

The lane register columns run north and south in the south-west quadrant, one
column for each lane, in lane order from west to east, so the column pitch is
W / (2 LANES), 25.6 um at the first estimate. The reduction tree and the
broadcast bus run on a spine across the columns. The slice placement script
places every tile and lane pipeline register at a computed, bit-ordered site
in its lane's column and fixes it before global placement. One lane's 1,024
tile flops take 373 um2 as scan flops, a band about 4.2 um wide over the
quadrant's height at full row density.

Only registers are fixed. The lanes hold about 30,000 of the 44,500
synthesized cells, so at the budgeted 7,500 to 9,000 um2 of cells they need
5,000 to 6,000 um2. At 48% that calls for 10,400 to 12,500 um2 of free area,
more than the quadrant offers. The lane logic therefore spreads north into
the north-west arm and east into the elbow, the area round the inner corner
of the L.

Area by region
~~~~~~~~~~~~~~

The free area of each region is its area less the macros and halos in it,
counted on the die at H = 180 um, where the arms are 90 um tall. The core
margin takes about 1,200 um2 more along the die edge. The west strip of the
north-west arm reaches from the west edge to the east halo of W1, 58.95 um.
The cell area and the local utilization of each region are measured by
``scripts/region_areas.tcl`` on the placed database of run r04, whose die is
276.2 x 242.5 um. The utilization is the cell area over that die's free area
in the region (16,739, 9,592, 3,500 and 9,446 um2 in the order of the table).

.. list-table:: Free area with the channel pair in the south-east arm
   :header-rows: 1

   * - region
     - contents
     - free area (um2)
     - at 205 x 180 um (um2)
     - cell area (um2)
     - local utilization
   * - south-west quadrant
     - lane columns, spine, lane logic
     - 45 W
     - 9,225.0
     - 9,594
     - 57.3%
   * - north-west arm, east of the weight pair
     - sequencers, scalar unit, sample buffer, lane logic
     - 45 W - 5,305.7
     - 3,919.3
     - 2,413
     - 25.2%
   * - west strip of the north-west arm
     - weight pair channel, ``eq_*`` registers, hold buffers, lane logic
     - 1,659.0
     - 1,659.0
     - 901
     - 25.7%
   * - south-east arm
     - pair channels, interpolator, pilot writer
     - 45 W - 7,293.4
     - 1,931.6
     - 3,608
     - 38.2%
   * - whole die
     -
     - 135 W - 10,940.2
     - 16,734.8
     - 16,517
     - 48% target

With the channel pair in the south-west quadrant, the quadrant's free area is
45 W - 3,646.7 um2 and the south-east arm's is 45 W - 3,646.7 um2, with the
other rows unchanged.

Pins
~~~~

Each port group sits on the edge that faces its partner, in bit order, on the
0.048 um track grid of M5 on the south edge and the notch floor and of M4 on
the west edge and the notch wall. The spans below are those at the first
estimate of 205 x 180 um, measured from the south-west corner along the south
and west edges, and from the inner corner of the L along the notch edges.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - span (um)
     - pitch a pin (um)
   * - south
     - ``op_*``
     - 66
     - 8.2 to 61.5
     - 0.81
   * - south
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``test_mode``,
       ``scan_en``
     - 6
     - 63.6 to 73.8
     - 1.71
   * - south
     - ``scan_in``, ``scan_out``
     - 34
     - 75.9 to 106.6
     - 0.90
   * - south
     - ``ahb_*``
     - 86
     - 108.7 to 184.5
     - 0.88
   * - west
     - ``eq_*``
     - 131
     - 50.4 to 140.4
     - 0.69
   * - notch floor
     - ``pil_*``
     - 131
     - 6.2 to 96.4
     - 0.69
   * - notch wall
     - ``smp_*``
     - 131
     - 5.4 to 84.6
     - 0.60

The densest group, the sample stream on the notch wall, still has 12 tracks
a pin. The AHB-Lite pins lie below the macro row of the south-east arm, so
their wires cross the macros on M5 to reach the register bank.

Power grid
----------

The grid carries ``VDD`` and ``VSS``. Rails on M1 and M2 follow the rows,
straps on M5 and M6 tie them together and reach the macros, and sparse M7
straps carry the current up to a mesh on M8 and M9. The block's supply pins
are the M9 straps. The pitch of each layer is given per net.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps, and the connection to the macros
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - straps up to the mesh
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - mesh
   * - M9
     - vertical
     - 1.6
     - 10.8
     - mesh and supply pins

The macros' supply pins are horizontal M4 stripes across their full width,
and their obstruction covers M1 to M4. The M5 straps that cross a macro
therefore connect to its pins with V4, and the rails stop at the halos. The
notch is outside the die and carries no grid.

The static drop on each rail must stay within 3% of the supply, 21 mV at the
typical corner's 0.7 V. The slice is one flat level with no hardened block
below it, so all of the 3% belongs to this level, measured from the M9 pins.
The drop in the chip's grid above those pins is the chip's own.

The IR analysis takes the cells' power from the sustained workload of the
testbench and adds 4 mW for each macro, because the macro abstract carries no
power data. That is 24 mW for the six macros, about 34 mA at 0.7 V. The
power and drop figures therefore rest on the SRAM abstracts and are
estimates.

Power and drop reports
~~~~~~~~~~~~~~~~~~~~~~

``make power`` runs the workload on the final netlist and writes
``build/zeq/reports/power.txt``. The netlist is simulated with Verilator,
the cells modelled from the typical Liberty, and the activity is traced over
chunks 1 and 2 of the workload (7,801 to 22,596 ns, 16,642 ``clk`` cycles),
from the end of the first chunk to the end of the third. Both chunks have a
weight set in flight. The first chunk fills the pipeline and the last one
only drains, so they are left out. The report gives the power at the typical
corner (TT, 0.7 V, 25 C) with the final SPEF, split into the SRAMs
(4 mW each), the clock tree, the registers and the logic.

``make ir`` solves both rails with the same activity, the SRAMs at 4 mW
each and the sources on the M9 block pins, and writes
``build/zeq/reports/ir.txt`` with the worst drop in mV and in percent of
0.7 V. It fails when a rail drops more than 3%.

Strap pitch
~~~~~~~~~~~

The M5 and M6 straps take tracks in the lane quadrant, where the trial
global route overflows on the horizontal layers. Each crossing of an M5
strap with an M2 rail of its net is also a stack of V2, V3 and V4, whose M3
and M4 pads cut the tracks next to the rail. The table counts this on the
placed database of run r08 (``3_place.odb``) with the grid rebuilt by
``flow/pdn.tcl`` at each pitch, M7 to M9 unchanged. Blocked track length
counts every track within spacing and half a wire of a supply shape, in the
south-west quadrant.

.. list-table::
   :header-rows: 1

   * - M5 and M6 pitch (um)
     - M5 track length blocked
     - M6 track length blocked
     - M2 to M5 stacks, die (lane quadrant)
     - M4 track length under the pads
   * - 5.4
     - 7.9%
     - 14.3%
     - 29,982 (12,609)
     - 1.6%
   * - 10.8
     - 3.7%
     - 7.1%
     - 15,548 (6,538)
     - 0.8%
   * - 16.2
     - 2.6%
     - 4.8%
     - 10,636 (4,203)
     - 0.5%

Half of the 5,310 M4 tracks pass a pad at every strap of their rail's net,
whatever the pitch, so the pitch sets how often those tracks are cut. A
pitch of 21.6 um leaves some of the 16.72 um wide SRAMs without a strap of
each net (PDN-0233). At 16.2 um every macro still gets its straps.

The drop was then solved for several grids on the same placed database of
run r08, with OpenSTA's default activity (0.1 on every input, 559 mW in all
with the SRAMs at 4 mW each) rather than the workload's, so the figures
compare grids and do not predict the sign-off drop. M7 to M9 straps are
0.544, 1.6 and 1.6 um wide.

.. list-table::
   :header-rows: 1

   * - M5, M6, M7, M8 and M9 pitch (um)
     - worst drop, VDD
     - worst drop, VSS
   * - 5.4, 5.4, 21.6, 21.6, 21.6
     - 11.65%
     - 13.25%
   * - 5.4, 10.8, 21.6, 21.6, 21.6
     - 17.53%
     - 19.75%
   * - 10.8, 10.8, 21.6, 21.6, 21.6
     - 32.33%
     - 38.78%
   * - 10.8, 10.8, 10.8, 10.8, 10.8
     - 26.80%
     - 33.21%
   * - 10.8, 10.8, 10.8, 5.4, 5.4
     - 26.42%
     - 33.15%
   * - 5.4, 5.4, 10.8, 10.8, 10.8
     - 7.95%
     - 9.43%

The M5 pitch decides the drop, because the M1 and M2 rails (18 nm wide) carry
each cell's current sideways to the nearest M5 strap, and their drop grows
with the square of the distance. Wider M5 and M6 pitches free routing
tracks (run r11c) but cost three times the drop. The grid therefore keeps M5
and M6 at 5.4 um and halves the pitch of the M7 straps and the M8 and M9
mesh to 10.8 um, which takes a third off the drop. M7 is not a layer that
overflows, and M8 and M9 carry no signals. At 10.8 um the M7 straps take
12.3% of the M7 track length in the lane quadrant. The hot spots of these
trials lie in the north-west arm and west of the channel pair, not in the
lane quadrant, which stays below 5% at every pitch. The budget of 3% then
holds up to about 210 mW of workload power, and the sign-off analysis with
the workload's activity decides.

Planned size
~~~~~~~~~~~~

The first plan's 44,500 synthesized and 52,000 placed cells assumed about
7,500 cells a lane. With the lanes, tiles and scalar unit as built, the
synthesized design is 2.6 times that, and the figures below replace the
estimate. The function is unchanged, and no cell was added or removed to meet
a count.

The table gives cells and flops by unit from a synthesis that keeps the
hierarchy (``make units``, which runs ``scripts/unit_table.py`` on its
report; run units-9de742c on the RTL of commit 9de742c). Boundaries stop
optimization across units, so its total of 151,784 cells is 12% above the flat
netlist of the same RTL (135,175 cells and 18,786 flops, run r13). The
shares are what the table is for. The four lanes take 56% of the cells and
the scalar unit, with the rsqrt unit, 20%.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``u_cfg_crossing``
     - 264
     - 57
   * - ``u_engine.u_seq``
     - 4,010
     - 751
   * - ``u_engine.u_eq_feed``
     - 5,855
     - 1,471
   * - ``u_engine.g_lane[0].u_lane``
     - 21,186
     - 2,285
   * - ``u_engine.g_lane[1].u_lane``
     - 21,227
     - 2,285
   * - ``u_engine.g_lane[2].u_lane``
     - 21,214
     - 2,285
   * - ``u_engine.g_lane[3].u_lane``
     - 21,242
     - 2,285
   * - ``u_engine.u_reduce``
     - 3,189
     - 84
   * - ``u_engine.u_scalar``
     - 31,036
     - 2,861
   * - ``u_interp``
     - 9,897
     - 2,172
   * - ``u_pilot_writer``
     - 431
     - 156
   * - ``u_regbank``
     - 474
     - 70
   * - ``u_reset_sync``
     - 5
     - 2
   * - ``u_sequencer``
     - 4,936
     - 932
   * - ``u_channel_pair``
     - 2,117
     - 409
   * - ``u_pilot_pair``
     - 2,117
     - 409
   * - ``u_weight_pair``
     - 2,117
     - 409
   * - ``u_status_crossing``
     - 444
     - 94
   * - top level
     - 23
     - 0
   * - total
     - 151,784
     - 19,017

The flat netlist then grows through the flow as follows (RTL of 9de742c).

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - SLVT share
     - growth from
     - run
   * - synthesized
     - 135,175
     - 23.8%
     -
     - r15
   * - placed
     - 140,452
     -
     - scan stitching, port and fanout buffers, repair
     - r15
   * - after the clock tree
     - 148,840
     - 23.3%
     - the clock tree and 7,307 hold buffers
     - r15
   * - after repair on global routes
     - 149,176
     - 24.1%
     - slew buffers and threshold swaps
     - r13a
   * - routed
     - not reached
     -
     -
     -

The synthesized count stays below the specification's limit of 1.5 times
104,000, that is 156,000 cells.

Timing margins
~~~~~~~~~~~~~~

Each port has a register next to it. The requirements give no budget for the
ready signals, so the specification gives them the nearest stated figures,
311 ps for ``eq_ready`` as an input and 400 ps for ``op_ready``,
``pil_ready`` and ``smp_ready`` as outputs. The integration notes list every
port budget (section Timing at the ports). The budgets leave the following
time inside the slice for the path between the pin and its register, which
is the period less the budget and the setup uncertainty, before derates.

.. list-table::
   :header-rows: 1

   * - path
     - clock
     - outside budget
     - left inside
   * - ``pil_*``, ``smp_*`` and ``eq_ready`` inputs
     - ``clk``
     - 311 ps
     - 551 ps
   * - ``op_*`` inputs
     - ``clk``
     - 445 ps
     - 417 ps
   * - ``eq_*``, ``op_ready``, ``pil_ready`` and ``smp_ready`` outputs
     - ``clk``
     - 400 ps
     - 462 ps
   * - ``ahb_*`` inputs and outputs
     - ``hclk``
     - 1.0 ns
     - 940 ps

The specification also fixes the budgets that the requirements leave open.
``hresetn`` is driven from a fabric register and takes 1.0 ns on ``hclk``,
like the AHB-Lite inputs. In functional mode the scan ports are timed like
the other ports of their clock (311 ps in and 400 ps out on ``clk``, 1.0 ns
on ``hclk`` for chain 16). In shift mode the tester takes 3 ns of the 10 ns
cycle on each side of every port. Every port is driven by a
``BUFx2_ASAP7_75t_R`` and loaded with 4 fF, which is a neighbour's input and
about 18 um of M4.

The macro's model gives 218 ps from clock to ``rd_out`` and 50 ps of setup
and hold on each input, at one typical condition only. The constraints
derate it by 10%, twice the usual, because it has no slow or fast view. The
read path then leaves about 620 ps for the wire to the output register and
its setup. Each SRAM timing figure
rests on that model and is an estimate.
