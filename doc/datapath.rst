Datapath
--------

The datapath (``zeq_engine``) holds four matrix tiles, the multiply-accumulate
lanes, a reduction tree across the lanes, one 32-bit broadcast bus, the
scalar unit with its reciprocal square root, the column-step sequencer and
the equalizer feed. The reference model ``model/zeq_model.py`` defines every
result bit for bit. This section gives the formats and the arithmetic, so
that you can read the model against the RTL, and the schedule that the
sequencer follows.

Number formats
~~~~~~~~~~~~~~

Every stored value is a complex pair of 16-bit two's-complement numbers, I in
the low half and Q in the high half. A format Qm.n has n fraction bits.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - reason for the range
   * - samples y, pilot estimates, H in the channel bank
     - Q1.15
     - full scale of the streams
   * - tile entries during the QR: [H ; sigma I], reflectors w, R
     - Q3.13
     - an entry at full scale in I and Q has magnitude sqrt(2), so a column
       norm of [H ; sigma I] reaches 3, and a reflector's leading entry
       reaches 2
   * - H reloaded into tile rows 4 to 7
     - Q1.15
     - as loaded
   * - forward partial sum t_l = conj(R_ll) z_l
     - Q3.13
     - at most \|R_ll\| <= 3
   * - conj(z), where z is a column of R^-H H^H
     - Q1.15
     - R^-H H^H is the conjugate transpose of the upper block of Q, so
       \|z\| <= 1
   * - back partial sum t'_l = R_ll w_l
     - Q6.10
     - keeps 10 fraction bits for the error that ``model/evm.py`` reports,
       and larger values saturate
   * - weights W
     - Q8.8
     - \|W\| <= 1 / (2 sigma), 128 at ``NOISE_VAR`` 1
   * - equalized layers x
     - Q1.15
     - full scale of the stream

Products are 34 bits, lane accumulators 40 bits and the tree output 42 bits,
so no sum wraps. Every write-back to a tile, to the weight bank or to the
output stream rounds half up and saturates::

    rnd(v, k) = floor((v + 2^(k-1)) / 2^k)     for k >= 1, and v for k = 0
    sat16(v)  = min(max(v, -32768), 32767)

A shift by k is applied to I and Q alike. Scalars from the scalar unit are a
16-bit mantissa with an exponent, and the exponent sets k.

Complex multiply
~~~~~~~~~~~~~~~~

Each lane has one complex multiplier in the three-multiply, five-add form.
For X = a + ib and Y = c + id::

    k1 = c (a + b)     k2 = a (d - c)     k3 = b (c + d)
    re = k1 - k3       im = k1 + k2

For conj(X) Y the pre-add becomes a - b and re = k1 + k3. The pre-adds are 17
bits and the products 16 x 17 bits are kept at full width, so the result
equals the four-multiply form bit for bit. The multiplier is pipelined by
hand because neither synthesis nor placement retimes, and it has no
carry-propagate adder of its own. Stage one registers the pre-adds. Stage two
recodes the 16-bit factor of each product into eight radix-4 Booth digits and
compresses the eight rows and their sign-correction row into a sum and a carry
row, 40 bits wide. A product that is to be subtracted (k3 in the plain form,
or the whole result of an update or solve step) has the signs of its digits
inverted, so no separate negation is needed. Stage three does the post-adds
and adds the addend of a solve step, still in carry-save form. The accumulate
stage then makes the only carry-propagate add of the lane, in two 20-bit
halves. The carry out of the low half is registered and joins the high half
in the next cycle, so an accumulator holds its value as a 40-bit word plus a
pending carry of weight 2^20. The shift stage settles that carry before it
shifts. The reduction tree takes every lane's settled accumulator from a
register, because the lanes lie far apart, and adds the four in its own
cycle with two carry-save levels and one carry-propagate add.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

The scalar unit has one reciprocal square root, which accepts one operation a
cycle and returns it five cycles later. For an unsigned input v of up to 40
bits it returns a mantissa m and an exponent e with 1/sqrt(v) = m 2^-15 2^-e.

#. Normalize. e = floor((bit length of v - 1) / 2), and u = v 4^(7-e),
   truncated, lies in [2^14, 2^16).
#. Seed. The top eight bits i = u >> 8 select
   y0 = (isqrt(floor(2^29 / (2i + 1))) + 1) >> 1, which is 1/sqrt of the
   interval midpoint with 10 fraction bits. The RTL computes the 192-entry
   table, and a second table of y0^2, from the same formula at elaboration.
#. Newton step, three products. s = y0^2, h = 3 2^16 - ((u s) >> 18),
   m = min((y0 h + 2^11) >> 12, 32767).

An input of 0 returns m = 32767, e = 0 and a zero flag. The unit serves three
operations of every norm step: ``|x_j|^2``, ``||x||^2`` and the tau term below.

Noise rows
~~~~~~~~~~

At the start of a WEIGHTS the sequencer converts the operation's
``NOISE_VAR`` (sigma^2 as an unsigned fraction of 2^16) into the Q3.13 code
sigma = round(sqrt(NOISE_VAR 2^10)), by a 13-step digit-by-digit square root.
It rounds up when the remainder exceeds the root. ``NOISE_VAR`` 0xFFFF gives
8192, which is 1.0.

Householder column step
~~~~~~~~~~~~~~~~~~~~~~~

A tile is loaded with rows 0 to 3 set to H in Q3.13 (each part rounded as
rnd(h, 2)) and rows 4 to 7 set to sigma I. Rows l and l + 4 live in lane l.
Column j is reduced with x = rows j to 7 of column j and three passes over
the lanes.

The norm pass accumulates ``n = sum |x_i|^2`` through the tree, and the lane
that holds row j passes ``p = |x_j|^2`` on directly. The rsqrt unit returns
(m_n, e_n) for n and (m_p, e_p, u_p) for p, where u_p is the normalized
input. If n is 0, the NORM_ERR pulse is raised and the results are the
model's.

The reflector pass writes ``w = x / ||x|| + e^(i theta) e_j`` over column j::

    w_i = sat16(rnd(x_i m_n, 2 + e_n))                 for i != j
    w_j = sat16(rnd(x_j v, 1 + e_p)),  v = (m_p + (m_n >> (e_n - e_p))) >> 1

Because ``x_j (1/||x|| + 1/|x_j|) = x_j / ||x|| + e^(i theta)``, the leading
entry needs no phase of its own. When p = 0 the phase is 1 and w_j = 8192
(1.0) with no status bit, so a permuted channel works.

The scalar unit forms g = (m_p m_n) >> 15 and from it two results:

* The reciprocal of conj(R_jj), which the solves use. ``R_jj = -e^(i theta) ||x||``,
  so q_j = -x_j g with each part rounded by rnd(., e_p), saturated to
  [-32767, 32767] and stored with exponent e_n. When p = 0, q_j = (-m_n, 0).
  The reciprocal is the stored mantissa times 2^(-2-e_n).
* ``tau = 1 / (1 + |x_j| / ||x||)`` as the square of an rsqrt. The ratio is
  r = min((u_p g) >> (14 + e_n - e_p), 32768), or 0 when p = 0. The rsqrt of
  (32768 + r) 2 returns m_t, and tau = (m_t m_t) >> 15 in Q1.15.

Column 3 needs the norm pass and q_3 only.

Each update step to a column k > j takes two passes. The dot pass forms
d = sum conj(w_i) a_i through the tree. The scalar unit normalizes d to 16
bits with s = max(0, b - 15), where b is the larger of the two parts' bit
lengths in two's complement without the sign bit, so -2^k counts k bits, and
forms c = rnd((d >> s) tau, 15). The update
pass then writes::

    a_i = sat16(a_i + rnd(-(w_i c), 26 - s))     for i >= j

After the four columns, rows 0 to 3 hold R above the diagonal. The diagonal
holds w_j and is not used again, because the solves take q_j instead.

Triangular solves
~~~~~~~~~~~~~~~~~

The sequencer reloads H from the channel bank into rows 4 to 7 (Q1.15, not
rounded), columns 0 to 2 once update (2, 3) has read them and column 3 after
its norm pass, so lane a holds row a of H, which is antenna column a of H^H.
Lane a solves R^H z = conj(H[a][.]) and R w = z, and w is column a of W.
Entry R_kl is broadcast on the bus from lane k, and conj(q_l) from the scalar
unit. Every intermediate is written back to row a + 4, column l. The forward
solve works on conj(z)::

    z_0 = sat16(rnd(H[a][0] conj(q_0), 2 + e_0))
    t_l = sat16(rnd(H[a][l] 2^13 - sum_{k<l} z_k R_kl, 15))      l = 1, 2, 3
    z_l = sat16(rnd(t_l conj(q_l), e_l))

and the back solve gives the weights::

    w_3 = sat16(rnd(conj(z_3) conj(q_3), 9 + e_3))
    t'_l = sat16(rnd(conj(z_l) 2^6 - sum_{k>l} w_k R_lk, 11))    l = 2, 1, 0
    w_l = sat16(rnd(t'_l conj(q_l), 4 + e_l))

Each lane computes 20 products. The last step of each layer l writes w_l from
all four lanes in the same cycle, so weight word 4k + l is row l of W with
entry a from lane a.

Equalization
~~~~~~~~~~~~

Lane a keeps the sample entry y_a for a whole subcarrier. In four successive
cycles it reads weight word l, multiplies W[l][a] y_a, and the tree gives::

    x_l = sat16(rnd(sum_a W[l][a] y_a, 8))

An equalized subcarrier therefore takes 4 lane cycles and needs no transpose.

Column-step pipeline
~~~~~~~~~~~~~~~~~~~~

A norm step reads column j in its norm pass and writes the reflector in its
reflector pass. The sequencer books the reflector pass when it grants the
norm pass, so the time from the first tile read to the last tile write is
fixed.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - tile read into the operand registers
     - 1
   * - pre-add
     - 1
   * - Booth rows, then post-add in carry-save form
     - 2
   * - further row of the pair, accumulate with the carry settled
     - 2
   * - reduction tree on the registered accumulators
     - 1
   * - rsqrt: normalize, seed, three Newton products, round
     - 5
   * - broadcast and reflector pass reads, one per row
     - 2
   * - pre-add, products and accumulate of the reflector pass
     - 4
   * - shift by the scalar's exponent
     - 1
   * - round half up, add, saturate and tile write
     - 1
   * - total, first read to last write
     - 20

The specification's limit is 20 cycles, so the norm step has no cycle to
spare. ``model/schedule.py`` derives the 20 cycles from the same pipeline
constants as the sequencer.

Weight-set schedule, four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to four subcarriers are in flight, one per tile. Each tile runs the same
33-step program in order, and the sequencer issues at most one lane step a
cycle. A weight set uses 58 lane cycles. The program reduces columns 0 to 2,
reloads H words 0 to 2 into rows 4 to 7, runs the forward scale of layer 0,
the norm pass of column 3 and the reload of word 3, and then the rest of the
forward solve and the back solve. Rows 4 to 7 of column c are last read by
update (c, 3) for c <= 2 and by the norm pass for c = 3, so each part of the
reload follows the step that frees its columns. The forward scale of layer 0
needs only column 0 and q_0, so it runs ahead of the norm pass of column 3. A
reload writes rows 4 to 7 alone, and the channel bank is not written during a
WEIGHTS, so both parts load the words that the first load read.

Each tile has two wait counters, one for the load and the reduction steps and
one for the solve steps. A granted step raises its counter to its done count
less one, if that is higher, and both counters count down by one a cycle. A
reload raises neither. A waiting step issues once its counter is at most its
allowance. The dot and update passes after the first of each column do not
wait, because in-order issue keeps them behind the first.

.. list-table::
   :header-rows: 1

   * - steps
     - lane cycles
     - counter
     - done count
   * - load H and sigma I (channel bank, no lane)
     - 0
     - reduction
     - 4
   * - norm pass of column j, with its booked reflector pass
     - 2 + 2
     - reduction
     - 19 (2 for column 3)
   * - dot passes of column j, one per k > j
     - 2 each
     - reduction
     - 12
   * - update passes of column j, one per k > j
     - 2 each
     - reduction
     - 7
   * - reload of words 0 to 2, and of word 3 (channel bank, no lane)
     - 0
     - none
     - none
   * - forward and back multiply-accumulate of L products
     - L
     - solve
     - L + 6
   * - forward and back scale steps
     - 1
     - solve
     - 7

.. list-table::
   :header-rows: 1

   * - waiting step
     - allowance
   * - update (j, j + 1)
     - 2 (2 - j)
   * - norm pass of column c > 0
     - 2 (3 - c)
   * - forward multiply-accumulate of layer l
     - l - 1
   * - end of the program
     - 4
   * - every other waiting step
     - 0

A pass reads rows 4 to 7 first and rows 0 to 3 a cycle later, in the order in
which the reflector and update passes write them, so the next pass may start
a cycle before the last row is written. That gives the done counts of 19 and
7. An allowance lets a step issue before the last step on its counter is done,
where the step depends only on an earlier one. Update (j, j + 1) needs only
the coefficient of dot (j, j + 1). The 2 - j dots after that one each hold the
lane for 2 cycles, and the counter follows the last of them, so a counter of
2 (2 - j) or less means that the coefficient is ready. The norm pass of column
c reads the column that update (c - 1, c) wrote, and 3 - c updates follow
that one. A forward multiply-accumulate of layer l reads the column of the
scale before it as its last product, l - 1 cycles after its first. A tile
ends 3 cycles after its last back scale and takes its next subcarrier a cycle
later at the earliest, so the load's first write comes after that scale's
write. Norm 0 reads only column 0, the first word of the load.

A solve step also needs the reloaded word of its layer's column. Each tile
keeps a landed flag for each column, which is cleared when the tile takes a
new subcarrier and set two cycles before the word's tile write, the distance
from a grant to the step's first read. A solve step is granted only while the
flag of its column is set.

The sequencer grants a pending equalizer subcarrier first, then a ready norm
pass, then any ready step, each from the oldest tile. A step is ready when
its wait is over and its read cycles are free. Norm passes go first because
each one starts the longest wait of its tile's program. A norm pass is not
granted 1 to 4, 10 or 11 cycles after another. This keeps the rsqrt unit at
one operation a cycle and lets each register of the scalar unit hold one norm
step at a time (the leading entry is kept per tile). Counted from the last
read of the norm pass, \|x_j\|^2 enters the rsqrt unit after 4 cycles and n
after 5, and the tau term after 15, because the products g, x_j g and u_p g
each take a Booth stage and an add stage. A load or reload writes each tile
column a cycle after the channel word arrives, because every lane registers
its entries of the word first, and a lane registers its results again before
they form a weight word. The channel bank read port serves one burst at a
time, reloads first: four words for a load, and three or one for a reload.

``model/schedule.py`` simulates this issue logic cycle by cycle. It gives
4,221 cycles for a WEIGHTS of 64 subcarriers and 64.0 cycles per weight set
in steady state, the planned figure. The testbench measures the same 2,048
cycles between a lone WEIGHTS of 64 subcarriers and one of 32. A chunk of 64
subcarriers with 14 symbols needs about 64 x 64 + 14 x 64 x 4 = 7,680 lane
cycles, and the testbench's workload run measured 7,791 cycles between
chunks, so slot_us = 7,791 x 51.1875 x 0.889 / 1000 = 354 us. A WEIGHTS ends
9 cycles after its last tile finishes, so that its last weight word is
written before the next WEIGHTS can switch the weight bank.

Three-lane build
~~~~~~~~~~~~~~~~

With ``LANES`` = 3, lane l holds the rows congruent to l modulo 3, so a pass
over a column takes three issue cycles, and the solves and the equalizer
iterate over the antenna rows that each lane holds. The RTL elaborates and
synthesizes with this mapping, and ``make bench-lanes3`` runs the testbench
on it.

The row mapping alone needs about 100 cycles per weight set and 8 per
equalized subcarrier, which misses the slot time. The packed schedule
spreads the solve of the fourth antenna and the fourth entry of every word
over all three lanes and merges the partial sums in the tree. A weight set
then uses 236 lane slots (79 cycles of three lanes), and an equalized
subcarrier 16 products, or 6 cycles. ``model/schedule.py`` places the
packed steps modulo a period with four subcarriers in flight. Its greedy
placement finds 93 cycles per weight set, above the planned 87, because the
dependent chain of one weight set is then longer than four periods. Three
rows per pass also make the norm step 21 cycles even when the rsqrt result
is forwarded to the bus one cycle early, one above the limit. The packed
schedule exists only in the model. ``model/schedule.py`` judges the lane count
that the build uses (``LANES``, 4 unless set) and reports the other count's
figures without failing on them, so ``LANES=3 python3 model/schedule.py``
fails on these two misses.
