Zenith-EQ design review
=======================

The slice plan was reviewed before any design work by reviewers who had no
part in it and had only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets, and reported only faults that they
could show. Each row below is one such fault with its failing case. The plan
was then fixed as the row says, and the specification (Zenith-EQ slice
specification) carries the fix. The last column names the bench run or flow
run that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Noise variance and chunk size taken at dispatch reach operations that
       were already sent. The 14 EQUALIZE of chunk 50 wait about 4,100 cycles
       behind WEIGHTS of chunk 50. The host then writes ``CHUNK_SIZE`` = 12
       for the slot's last chunk, the undispatched EQUALIZE take 12 beats
       each, and the sample stream slips 52 beats a symbol.
     - serious
     - Both values are copied into the queue entry when the operation is
       accepted on the link. ``CFG_PENDING`` shows when the last write has
       reached the core, and the host waits for it.
     - bench run ``test=reconfig,case=reconfig,rsqrt``
   * - R2
     - With ``LANES`` = 3 and the row mapping, a weight set takes 100 cycles
       and a subcarrier 8. A chunk then takes 13,568 cycles and a slot
       617 us, against 500 us.
     - serious
     - A 3-lane build uses a packed schedule of at most 87 cycles per weight
       set and 6 per subcarrier, merged by the reduction tree. The
       specification and the model give both schedules, and 3 lanes stands
       only if its bench meets the slot time.
     - CI step ``schedule`` (4 lanes judged, 3 lanes reported), and the figure
       ``chunk_cycles`` of bench run ``test=workload,case=workload`` against
       the goal ``slot_us``
   * - R3
     - PILOT cannot know how many estimates to take. At spacing 4 a chunk of
       64 subcarriers sends 17 estimates (68 beats), and at spacing 2 it
       sends 33 (132 beats). A writer that takes 132 absorbs the next chunk's
       pilots, and every later bank shifts.
     - serious
     - PILOT carries the spacing and takes ceil(N/S) + 1 estimates.
       ``pil_last`` marks the last beat of the set.
     - ``test=workload,case=workload`` (spacing 4) and
       ``test=stress,case=spacing2,chunk12,chunks,seed=2,chain``
   * - R4
     - A zero leading entry breaks the reflector. With H[0][1], H[1][0],
       H[2][2] and H[3][3] at 0.5 and sigma at 0.1, column 0 has x_0 = 0.
       The phase from rsqrt(0) is 0, the step becomes the projection
       I - ww^H, R_00 is 0, and the weights of layer 0 are wrong for a
       channel with a condition number of 1.
     - serious
     - When abs(x_j)^2 is 0 the phase is 1 and no status bit is set. Only a
       squared column norm of 0 sets ``NORM_ERR``. The rsqrt output spans
       1/3 to 2^15.
     - bench run ``test=stress,case=small,chunk12,permuted,zerocol,fullscale,small,seed=1``
   * - R5
     - No weight word layout gives one entry per lane at both write and read
       while the sample is broadcast. After the solve, lane a holds column a
       of W, and the equalizer needs W[l][a] in lane l.
     - moderate
     - Word l holds row l of W, and entry a is written from and read into
       lane a. Lane a keeps y_a and the reduction tree delivers x_l, so a
       subcarrier takes 4 cycles with no transpose.
     - every bench run, bit-exact against the model, and CI step ``schedule``
   * - R6
     - A release synchronizer on the fabric reset loses the first access. A
       NONSEQ write sampled at the second ``hclk`` edge after release meets
       a register bank still in reset and completes OKAY with its data
       dropped.
     - serious
     - ``hresetn`` is used directly as a synchronous reset with an input
       delay on ``hclk``, and ``ahb_hreadyout`` is high during reset.
     - bench runs ``test=registers`` and
       ``test=fabric_reset,case=small,seed=6``
   * - R7
     - A fabric reset during a configuration handshake corrupts the core's
       copy. Data and request return to their reset values before the core
       captures, so the core takes sigma^2 = 0 or a mixture that was never
       written. A core reset does the same to the status path.
     - serious
     - The request is a toggle, and the held data registers on both sides
       have no reset, so the receiver gets the old copy or the complete new
       one.
     - bench runs ``test=fabric_reset,case=small,seed=6`` and
       ``test=core_reset,case=small,chunk12,seed=5``
   * - R8
     - An operation in the first cycle after a core reset uses a stale
       configuration. ``op_ready`` rises at release, but the fresh copy
       arrives about 8 to 10 ns later.
     - serious
     - ``op_ready``, ``pil_ready`` and ``smp_ready`` stay low after a core
       reset until the core holds its first copy.
     - bench run ``test=core_reset,case=small,chunk12,seed=5``
   * - R9
     - A core reset in mid-stream shifts the streams. After 20 of 64 sample
       beats the FFT side still holds beat 21, which the next EQUALIZE takes
       as subcarrier 0. The pilot stream shifts the same way.
     - serious
     - ``pil_last`` and ``smp_last`` frame the streams, and a mismatch sets
       ``FRAME_ERR``. The pilot and sample sources are reset with the core
       and restart at the first beat of the chunk that the host resends (S1
       below replaced an earlier discard rule). The integration notes tell
       the demapper to drop a symbol cut off by the reset.
     - bench runs ``test=core_reset,case=small,chunk12,seed=5``,
       ``test=resend,case=chunks,seed=10`` and
       ``test=errors,case=opcode,small,seed=4``
   * - R10
     - The headroom bound was too low. With I and Q at full scale an entry
       has magnitude sqrt(2), so the column norm reaches 3 times full scale
       at sigma = full scale, and the reflector's leading entry reaches 2.
     - moderate
     - The Q formats are sized for 3 times full scale and for 2.
     - bench run ``test=stress,case=small,chunk12,permuted,zerocol,fullscale,small,seed=1``
   * - R11
     - The south-east arm cannot hold two SRAM pairs side by side and the
       interpolator between them, 2 x 47.44 + 15 = 109.9 um against 103 um
       at a width of 205 um.
     - serious
     - The pairs stand back to back, 98.88 um with halos, and the
       interpolator is split over the two pair channels. This needs a width
       of at least 198 um. Below that the channel pair moves to the
       south-east corner of the south-west quadrant, and the specification
       gives the region areas for that case.
     - CI steps ``flow`` and ``floorplan`` on the placed database, and the
       congestion report of global placement
   * - R12
     - The lanes do not fit the south-west quadrant at 48%. They need 10,100
       to 12,100 um2 of free area, against about 9,200 um2.
     - serious
     - Only registers are fixed in the lane columns, so lane logic spreads
       into the elbow and the north-west arm, where the sequencer, rsqrt unit
       and sample buffer sit east of the weight pair. The specification gives
       an area table by region.
     - CI step ``flow``, and ``scripts/region_areas.tcl`` on the placed
       database of run r04 (lane quadrant at 57.3%, the arms at 25% to 38%)
   * - R13
     - The cell limit of 104,000 is twice the requirements' 52,000, so a
       synthesized netlist far above the estimate still passes.
     - serious as reported
     - No change. The limit is a ceiling on the synthesized netlist, set at
       twice the estimate because synthesis settings alone move the count by
       half. The 52,000 cells are an estimate of the placed size, which the
       project's own script measures and the README shows against the
       target. ``LANES`` is set to come nearest to it.
     - CI step ``cells`` on the placed database, and the run table
   * - R14
     - The limits hold no budget for ``pil_ready``, ``smp_ready``,
       ``op_ready`` and ``eq_ready``.
     - moderate
     - No change to the limits, because the requirements give none. The
       specification sets 400 ps for the ready outputs and 311 ps for
       ``eq_ready``, and the constraints apply them.
     - CI step ``early`` (sign-off's sdc and constrained checks) and the
       timing group of ``make signoff``
   * - R15
     - The growth from synthesis to placement was understated. SRAM input
       hold buffers (about 2,200 with shared write data), scan hold buffers
       (about 2,760 for 10,000 flops) and the clock tree (about 500) add
       5,500 to 7,400 cells.
     - moderate
     - The growth is budgeted at about 7,500 cells, 44,500 synthesized and
       52,000 placed, and the two macros of a pair share one write-data bus.
     - the size report of ``make floorplan``, CI step ``cells``, and the cell
       counts after clock tree synthesis in the run table

The reviewers also worked the following cases through and found them sound:

- R^H R = H^H H + sigma^2 I, so R^-1 R^-H H^H is the MMSE weight.
- Ping-pong banks with the scoreboard keep each single-port SRAM to one user
  at a time.
- Each wait of the in-order unit queues points to an earlier operation, so
  the queues cannot deadlock.
- The norm step of 19 cycles is within the 20-cycle column step.
- Four lanes give 7,680 cycles a chunk and 349.5 us a slot.
- Each port edge holds its pins at ASAP7 pitches.
- Registering ``rd_out`` once avoids the X that the macro model drives when
  ``ce_in`` is low.

Second review
-------------

A second reading of the plan against the requirements found the cases below.
Each held for the plan, and each now has a bench run that fails on the
design before the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After a core reset each feed dropped beats up to the next ``last``.
       At power-up no stream is cut, so PILOT 0 lost its whole set and took
       chunk 1's pilots, and a reset in mid-chunk left the two feeds at
       different chunks.
     - serious
     - The discard rule is gone. The pilot and sample sources are reset with
       the core and restart at the first beat of the chunk that the host
       resends, and the first beat accepted after a reset is the first beat
       of an operation.
     - bench run ``test=resend,case=chunks,seed=10``
   * - S2
     - The core reset was asserted asynchronously and cleared the ready
       outputs in mid-cycle, inside the setup window of the neighbours' flops,
       while static timing saw only clock-edge paths.
     - serious
     - The reset synchronizer also synchronizes assertion. The core reset and
       the ready outputs change only on the second ``clk`` edge after
       ``rst_n`` falls.
     - bench run ``test=reset_timing,case=small,seed=11``
   * - S3
     - With one EQUALIZE a symbol and two-entry unit queues, 14 EQUALIZE
       operations filled the queues, so the next chunk's PILOT could not be
       accepted. A pilot source that sent chunk 1's pilots before chunk 0's
       last samples deadlocked the slice.
     - serious
     - One EQUALIZE covers all the symbols of a chunk (field ``SYMBOLS``),
       and each unit holds three operations. The slice takes the pilots of
       the next three chunks while an EQUALIZE waits for samples, and the
       interface guide bounds the pilot source's lead to that.
     - bench run ``test=lookahead,case=lookahead``

The same review asked whether the noise rows use sigma or sigma^2. The design
already converts ``NOISE_VAR`` to sigma by a square root at the start of each
WEIGHTS, so the case did not hold. Because the bench compares the design with
a model that shares this conversion, ``model/evm.py`` now also compares the
model's weights with floating-point MMSE weights on weak channels, where the
noise rows dominate, and fails when sigma^2 is used in place of sigma.


Review of the weight-set schedule
---------------------------------

The sequencer's schedule was changed so that a weight set takes 64 cycles in
steady state, against 73.2 before (finer waits on the tile's wait counter, a
reload split around the last column step, a second wait counter for the
solves, and a grant that prefers a ready norm pass). The change was reviewed
by a reader who had no part in it. The reader replayed every tile-entry and
scalar-register access of 39 bench runs against program order (126,239
grants, none out of order), including chunks of 1 to 13 subcarriers,
back-to-back WEIGHTS, zero columns at ``NOISE_VAR`` 0 and a core reset in the
middle of a WEIGHTS, and found no result that changed. Two faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - With bit 1 of tile 3's decoded wait allowance held at 0, updates
       (1, 2), norm 2 and the third forward multiply-accumulate wait their
       full done count. A lone WEIGHTS of 64 subcarriers then takes 4,317
       cycles instead of 4,217 and the chunk 7,887 instead of 7,787, and
       every bench run still passes.
     - minor
     - The bench measures the weight-set time against the specified 64
       cycles.
     - bench run ``test=stress,case=workload,seed=9,lone``
   * - T2
     - The last back scale of a WEIGHTS is granted at cycle B. With a drain
       of 5 cycles, ``wt_done`` came at B + 8, and the next WEIGHTS could
       switch the weight bank at B + 10, the cycle in which the last weight
       word is written. It was correct, with no cycle to spare, so a start
       one cycle earlier in either unit would write the word to the wrong
       bank.
     - minor
     - The drain is 9 cycles, which gives back the 4 cycles of margin that
       the schedule had before the change, at 4 cycles a WEIGHTS and none a
       weight set.
     - every bench run, and the CI step ``schedule``
