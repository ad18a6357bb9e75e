Zenith-EQ interface
===================

The slice ``zeq`` equalizes one 4x4 MIMO component carrier. You send it
operations on a 64-bit link, pilot estimates and antenna samples on two
128-bit streams, and configuration over AHB-Lite. It returns equalized layers
on a 128-bit stream. This guide gives everything that you can see at the
ports and registers. The numerical result of every operation is defined by
the reference model in ``model/``, and the Q formats of every stored quantity
are given in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``clk``
     - in
     - Core clock, 1.125 GHz (889 ps). Every stream and the operation link are
       sampled on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to ``clk``. Assertion and release
       are both synchronized inside the slice by two stages, so they take
       effect on the second ``clk`` edge.
   * - ``hclk``
     - in
     - Fabric clock, 500 MHz, asynchronous to ``clk``. The AHB-Lite port is
       sampled on its rising edge.
   * - ``hresetn``
     - in
     - Fabric reset, active low, synchronous to ``hclk``. The fabric must
       assert and release it on an ``hclk`` edge.
   * - ``test_mode``
     - in
     - 0 in functional use. At 1 the core reset bypasses its synchronizer so
       that scan can control it.
   * - ``scan_en``
     - in
     - 0 in functional use. At 1 every scan chain shifts, and every clock gate
       is open.
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - Scan chains. Chains 0 to 15 are on ``clk`` and chain 16 on ``hclk``.
       ``scan_out`` is 0 in the RTL, and the chains are stitched in layout.

Data ports
----------

Every stream uses the usual valid/ready rule: a beat is transferred at a
rising edge of ``clk`` where both ``valid`` and ``ready`` are 1. A sender must
hold ``valid`` and the data stable until the beat is transferred, and may not
wait for ``ready`` before it raises ``valid``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``op_valid``, ``op_ready``, ``op_data``
     - in, out, in
     - 1, 1, 64
     - Operation link from the host DSP core.
   * - ``pil_valid``, ``pil_ready``, ``pil_data``, ``pil_last``
     - in, out, in, in
     - 1, 1, 128, 1
     - Pilot estimates. ``pil_last`` marks the last beat of a chunk's set.
   * - ``smp_valid``, ``smp_ready``, ``smp_data``, ``smp_last``
     - in, out, in, in
     - 1, 1, 128, 1
     - Antenna samples, one beat per subcarrier. ``smp_last`` marks the last
       beat of a symbol.
   * - ``eq_valid``, ``eq_ready``, ``eq_data``, ``eq_last``
     - out, in, out, out
     - 1, 1, 128, 1
     - Equalized layers to the demapper, one beat per subcarrier.
       ``eq_last`` marks the last beat of a symbol.

A 128-bit word carries four complex entries. Entry ``e`` occupies bits
``32e+31`` to ``32e``, with I in the low half and Q in the high half, each a
16-bit two's-complement number.

.. list-table::
   :header-rows: 1

   * - stream
     - entry ``e`` of a beat
   * - pilot
     - Four beats make one estimate ``P``. Beat ``c`` of an estimate is its
       column ``c``, and entry ``e`` is ``P[e][c]`` (receive antenna ``e``,
       layer ``c``).
   * - sample
     - Entry ``e`` is the sample ``y[e]`` of receive antenna ``e``.
   * - equalized
     - Entry ``e`` is the estimate ``x[e]`` of layer ``e``.

Operations
----------

The host sends one 64-bit operation per transfer on the operation link.
Reserved bits are ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:60
     - ``OPCODE``
     - 1 PILOT, 2 INTERP, 3 WEIGHTS, 4 EQUALIZE. Any other value is unknown.
   * - 52
     - ``SPACING``
     - Pilot spacing ``S``: 0 for 2 subcarriers, 1 for 4.
   * - 50
     - ``WBANK``
     - Weight bank, 0 or 1.
   * - 49
     - ``CBANK``
     - Channel bank, 0 or 1.
   * - 48
     - ``PBANK``
     - Pilot bank, 0 or 1.
   * - 19:16
     - ``SYMBOLS``
     - Number of symbols of an EQUALIZE, minus one (0 to 15 for 1 to 16).
   * - 15:0
     - ``TAG``
     - Tag of an EQUALIZE, shown in ``EQ_COUNT`` when it completes.

When the slice accepts an operation, it copies the chunk size ``N`` and the
noise variance from the configuration that the core holds at that moment into
the operation. A later register write never changes an operation that has
already been accepted.

.. list-table::
   :header-rows: 1

   * - operation
     - fields
     - function
   * - PILOT
     - ``PBANK``, ``SPACING``
     - Takes ``E = ceil(N/S) + 1`` estimates (``4E`` beats) from the pilot
       stream into pilot bank ``PBANK``. The last of them must carry
       ``pil_last``.
   * - INTERP
     - ``PBANK``, ``CBANK``, ``SPACING``
     - Builds the channel matrix of subcarriers 0 to ``N-1`` into channel
       bank ``CBANK`` from the estimates in pilot bank ``PBANK``.
   * - WEIGHTS
     - ``CBANK``, ``WBANK``
     - Computes the MMSE weights of subcarriers 0 to ``N-1`` from channel bank
       ``CBANK`` and the operation's noise variance into weight bank
       ``WBANK``.
   * - EQUALIZE
     - ``WBANK``, ``SYMBOLS``, ``TAG``
     - Takes ``N`` sample beats for each of its ``SYMBOLS + 1`` symbols, the
       last beat of each symbol with ``smp_last``, and sends ``N`` equalized
       beats a symbol, the last of each with ``eq_last``, using weight bank
       ``WBANK``.

An operation writes only entries 0 to ``N-1`` (estimates 0 to ``E-1``) of its
bank, and the other entries keep their contents. INTERP writes one channel
word a cycle, so it runs for at least ``4N`` cycles. A weight set takes at
least 32 cycles, and an equalized subcarrier 4.

Subcarrier ``k`` of a chunk is interpolated from estimates ``m = floor(k/S)``
and ``m+1`` at offset ``r = k mod S``. For each I and Q value the result is
``sat16(P_m + ((r * (P_m+1 - P_m) + S/2) >> log2(S)))``, where the difference
is exact, the shift is arithmetic (round half up), and ``sat16`` saturates to
the 16-bit range.

Order of execution
~~~~~~~~~~~~~~~~~~

Operations of one kind execute one after another in the order that they were
accepted. Operations of different kinds run concurrently, subject to the bank
rule:

- An operation that reads a bank starts only after every earlier operation
  that writes that bank has completed.
- An operation that writes a bank starts only after every earlier operation
  that reads or writes that bank has completed.

"Earlier" means accepted earlier on the link. PILOT writes its pilot bank.
INTERP reads its pilot bank and writes its channel bank. WEIGHTS reads its
channel bank and writes its weight bank. EQUALIZE reads its weight bank. An
operation that reads a bank that no operation has written since reset gets
undefined data.

Equalized beats leave in the order of the EQUALIZE operations, and the beats
of one operation in subcarrier order. WEIGHTS and EQUALIZE share the
multiply-accumulate lanes, and the order in which their cycles interleave is
free: it changes timing, never a result.

Sample beats are assigned to EQUALIZE operations in order, ``N`` beats for
each symbol, and pilot beats to PILOT operations in order, ``4E`` beats each.
The slice may accept beats of an operation ahead of the moment at which the
operation starts. A symbol and a pilot set end on their beat counts. A beat
that carries ``last`` before the final beat of its symbol or set, or a final
beat without ``last``, sets the sticky ``FRAME_ERR`` bit, and the count is
kept.

The slice holds up to 8 accepted operations in its queue and up to three
operations of each kind in its units, one of them running. You send the
operations of a chunk in the order PILOT, INTERP, WEIGHTS and EQUALIZE, one
EQUALIZE for all the chunk's symbols, and alternate the banks from chunk to
chunk. While the EQUALIZE of chunk ``k`` waits for samples, the slice then
accepts and completes the PILOT operations of chunks ``k+1`` to ``k+3``. A
pilot source that holds back the samples of chunk ``k`` until it has sent
the pilots of chunk ``k+4`` or later can deadlock the slice.

An operation with an unknown opcode is accepted, dropped, and sets the sticky
``OPCODE_ERR`` bit. A column whose squared norm is 0 during WEIGHTS sets the
sticky ``NORM_ERR`` bit, and the result is the model's (the largest
reciprocal code). A leading entry of 0 in a nonzero column is an ordinary case
and sets no bit.

Registers
---------

.. list-table:: AHB-Lite ports, all sampled or driven on ``hclk``
   :header-rows: 1

   * - port
     - direction
     - width
   * - ``ahb_hsel``, ``ahb_hready``, ``ahb_hwrite``
     - in
     - 1 each
   * - ``ahb_htrans``
     - in
     - 2
   * - ``ahb_hsize``
     - in
     - 3
   * - ``ahb_haddr``
     - in
     - 12
   * - ``ahb_hwdata``
     - in
     - 32
   * - ``ahb_hrdata``
     - out
     - 32
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1 each

The AHB-Lite port is a 32-bit slave with no wait states. ``ahb_hreadyout`` is
always 1, also during reset, and ``ahb_hresp`` is always 0 (OKAY). A transfer
is taken in its address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are 1. Only word transfers (``ahb_hsize`` = 2) write a
register. A write of another size, a write to a read-only register and a
write to an unmapped address are ignored. A read of any size returns the
whole register, and unmapped addresses read 0. The
address is ``ahb_haddr[11:0]``, and bits 1:0 are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5A45_000L
     - Bits 3:0 give the number of lanes ``L`` (4 as delivered).
   * - 0x008
     - ``NOISE_VAR``
     - RW
     - 0
     - Bits 15:0: noise variance sigma^2 as an unsigned fraction of 2^16
       (full scale squared is 1.0). Bits 31:16 read 0.
   * - 0x00C
     - ``CHUNK_SIZE``
     - RW
     - 64
     - Bits 6:0: subcarriers per chunk ``N``, 1 to 64. A write whose 32-bit
       value is 0 or more than 64 is ignored and sets ``CFG_ERR``.
   * - 0x010
     - ``STATUS``
     - RO, W1C
     - 0
     - See below.
   * - 0x014
     - ``EQ_COUNT``
     - RO
     - 0
     - Bits 15:0: ``TAG`` of the last completed EQUALIZE. Bits 31:16: number
       of completed EQUALIZE operations since the last core reset, modulo
       65536.

.. list-table:: ``STATUS``
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``CFG_PENDING``
     - 1 from a write to ``NOISE_VAR`` or ``CHUNK_SIZE`` until the core holds
       the values of the last such write. It returns to 0 within 64 ``hclk``
       cycles of the last write while neither reset is asserted. A
       ``CHUNK_SIZE`` write that is ignored leaves ``CFG_PENDING``
       unchanged.
   * - 1
     - ``CORE_READY``
     - 1 while the core is out of reset and holds a copy of the configuration.
   * - 2
     - ``CORE_IDLE``
     - 1 while the core is ready and no accepted operation is queued or
       running.
   * - 8
     - ``OPCODE_ERR``
     - Sticky. An operation with an unknown opcode was dropped.
   * - 9
     - ``FRAME_ERR``
     - Sticky. A stream's ``last`` flag did not match the beat count.
   * - 10
     - ``NORM_ERR``
     - Sticky. WEIGHTS met a column with a squared norm of 0.
   * - 11
     - ``CFG_ERR``
     - Sticky. A ``CHUNK_SIZE`` write was out of range. Set by the write
       itself, so the next read shows it.

Writing 1 to a sticky bit clears it. An error that the core detects appears in
``STATUS`` within 64 ``hclk`` cycles, unless a core reset follows within 64
``clk`` cycles, in which case it can be lost. ``CORE_READY``, ``CORE_IDLE`` and
``EQ_COUNT`` follow the core within 64 ``hclk`` cycles. An EQUALIZE completes
when its last equalized beat is transferred.

You change the configuration as follows: write ``NOISE_VAR`` and
``CHUNK_SIZE``, poll ``STATUS`` until ``CFG_PENDING`` is 0, and only then send
the operations that need the new values.

Resets
------

A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` asserted
     - The core enters reset on the second ``clk`` edge after ``rst_n``
       falls, because the assertion is synchronized like the release, and
       ``clk`` must run for at least two cycles while ``rst_n`` is low.
       From that edge ``op_ready``, ``pil_ready``, ``smp_ready`` and
       ``eq_valid`` are 0, so they change only on a ``clk`` edge. A transfer
       taken before that edge is lost with the rest of the core's state. Every queued and running operation is lost. An
       output symbol that was cut off stays incomplete, and the demapper must
       drop it. The registers
       keep their values, ``STATUS.CORE_READY`` reads 0, and ``EQ_COUNT``
       keeps its last value until ``CORE_READY`` returns, when it reads 0.
   * - ``rst_n`` released
     - The core requests a fresh copy of the configuration from the register
       bank, which sends it only after it has seen the release and only out of
       its own reset. The three ready outputs stay 0 until the core holds that
       copy, so a core released while ``hresetn`` is held gets the registers'
       values from after the fabric reset. A register write during the
       core reset leaves ``CFG_PENDING`` at 1 until the copy arrives. The
       first pilot beat accepted after release is the first beat of the
       first PILOT, and the first sample beat is the first beat of the first
       EQUALIZE.
   * - ``hresetn`` asserted
     - The registers return to their reset values, and the sticky bits are
       cleared. The core keeps the configuration that it holds, and keeps
       working. An error that the core detects while ``hresetn`` is low can be
       lost. ``EQ_COUNT`` reads 0 until the next status transfer, and
       ``CORE_READY``, ``CORE_IDLE`` and ``EQ_COUNT`` show the core's values
       again within 64 ``hclk`` cycles of release.
   * - ``hresetn`` released
     - The register bank accepts a transfer in the first ``hclk`` cycle after
       release. No configuration transfer starts until the next write to
       ``NOISE_VAR`` or ``CHUNK_SIZE``, or until the core requests a copy
       after a reset of its own.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Two operations on one bank
     - The bank rule above.
   * - WEIGHTS and EQUALIZE at the same time
     - They share the lanes in a free order. Results do not change.
   * - A register write while a configuration transfer is in flight
     - The transfer completes with the values that it carries, and a new
       transfer then carries the newest values. ``CFG_PENDING`` stays 1
       until the core holds them.
   * - An operation accepted while a configuration transfer is in flight
     - It takes the copy that the core holds when it is accepted.
   * - A fabric reset during a configuration transfer
     - The core ends with either the copy that it held before or the complete
       new copy, never a mixture or the reset values.
   * - A core reset during a status transfer
     - ``STATUS`` and ``EQ_COUNT`` keep either the old or the complete new
       values.
   * - A write of 1 to a sticky bit in the cycle where the core sets it
     - The bit stays set.
   * - A read whose address phase is the data phase of a write to the same
       register
     - The read returns the new value.
   * - A stream beat while the core is in reset
     - It is not accepted. The pilot and sample sources must be reset with
       the core: each drops the beats that were not accepted and restarts at
       the first beat of the chunk that the host sends first after the reset.

Throughput
----------

With four lanes the plan gives a weight set 64 cycles and an equalized
subcarrier 4, so a chunk of 64 subcarriers with 14 symbols takes 7,680 cycles
when the streams never stall. The README gives the measured chunk time. The
testbench measures the steady-state cycles between the last
equalized beats of two consecutive full chunks, taken where the link carries
the next chunk's WEIGHTS between them, so that the interval holds one chunk of
weight sets and one of equalization.

A weight set must take at most 64 cycles in steady state. For ``N`` a
multiple of 4 from 32 to 64, ``model/schedule.py`` gives a WEIGHTS of ``N``
subcarriers ``64N + 125`` cycles from its start to its completion, and the
125 cycles of start-up and drain do not change with ``N``. You can therefore
measure the weight-set time as the difference between a WEIGHTS of 64 and one
of 32 subcarriers on the same banks, each sent alone and timed from its
transfer on the link to the first equalized beat of a one-symbol EQUALIZE
sent right behind it. The difference must be at most 32 x 64 = 2,048 cycles.

The start-up and drain cancel in that difference, so each time is also
specified on its own. With four lanes, a WEIGHTS sent to an idle slice starts
3 cycles after its transfer, and the EQUALIZE behind it transfers its first
equalized beat 18 cycles after the WEIGHTS completes, provided that its
samples are already offered and ``eq_ready`` is 1. The first equalized beat
is therefore transferred exactly ``64N + 146`` cycles after the WEIGHTS, which
is 4,242 cycles for 64 subcarriers and 2,194 for 32, as the model prints.
