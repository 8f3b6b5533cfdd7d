Serifos-SAIC specification
==========================

Serifos-SAIC is the blind single-antenna interference-cancellation equalizer
of a multislot GPRS handset modem. It takes the derotated I/Q samples of one
GSM normal burst at a time, estimates a two-branch whitening filter and a
five-tap channel jointly from the burst, and runs a 16-state max-log-MAP
equalizer over the whitened burst. Every burst is processed in three passes.
The soft decisions (LLRs) of the third pass leave for the channel decoder at a
fixed time after the burst's last sample.

The block is one flat hard macro, ``serifos_saic``, on IHP SG13G2. It closes at
117 MHz at the slow corner (1.08 V, 125 C). This document is the reference for
the RTL, the reference model in ``model/saic_model.py`` and the testbench. The
ports and the register ring are described in the *Serifos-SAIC interface*
document, which you need beside this one.

Burst processing
----------------

A burst is 148 symbols long. Symbols 0 to 2 and 145 to 147 are tail symbols,
61 to 86 are the training sequence, and the remaining 116 symbols carry data.
After derotation, symbol ``n`` of a burst is the real value
``a[n] = 1 - 2*b[n]``, where ``b[n]`` is the transmitted bit. The tail bits are
0. The training bits are those of the training sequence code (TSC) configured
for the burst's slot.

The block keeps one sample ``x[n] = xi[n] + j*xq[n]`` per symbol. The real and
imaginary parts are treated as two real branches (the "virtual antennas" of
SAIC). A sample outside 0 to 147 reads as zero, and a symbol outside 0 to 147
reads as +1.

Each pass runs five phases one after another:

1. Correlation: the engine accumulates the normal-equation matrix of the joint
   whitening and channel estimate.
2. Solve: the LDL solver computes the 8 whitening taps and the 5 channel taps.
3. Whitening: the filter writes the whitened burst.
4. Forward recursion: the trellis stores the forward state metrics of every
   symbol.
5. Backward recursion: the trellis computes the backward metrics and one LLR
   per symbol.

Pass 1 correlates over the training sequence only. Passes 2 and 3 correlate
over the whole burst, using the hard decisions of the previous pass for the
data symbols. Only pass 3 writes LLRs to the LLR memory.

Fixed-point arithmetic
----------------------

The reference model defines every operation below bit-exactly, and the RTL
must give the same results. All values are two's complement integers. The
following operators are used.

``x >> s``
   Arithmetic shift right (floor division by ``2**s``).

``rnd(x, s)``
   Round half up: ``(x + 2**(s-1)) >> s``.

``rnd_away(x, s)``
   Round to nearest, ties away from zero:
   ``sign(x) * ((abs(x) + 2**(s-1)) >> s)``.

``sat(x, w)``
   Saturation to a ``w``-bit signed word, ``[-2**(w-1), 2**(w-1)-1]``.

``bitlen(m)``
   Number of bits of the unsigned value ``m`` (0 for 0).

Sums are formed exactly, in accumulators wide enough for every input, and are
rounded only where a rule below says so. The order of accumulation therefore
does not matter.

Known symbols
~~~~~~~~~~~~~

Symbol ``n`` is known when it is a tail symbol or a training symbol. Its value
is +1 for a tail symbol and ``1 - 2*t[n-61]`` for a training symbol, where
``t[0..25]`` are the 26 bits of the burst's TSC, as tabulated in 3GPP TS 45.002,
*Multiplexing and multiple access on the radio path*, section 5.2.3 (normal
burst training sequence codes 0 to 7). Bit ``t[0]`` is sent first.

In passes 2 and 3 an unknown symbol takes the hard decision of the previous
pass: ``a[n] = +1`` if that pass's raw LLR of symbol ``n`` was 0 or positive,
and -1 otherwise.

Correlation
~~~~~~~~~~~

The regressor of symbol position ``n`` has 13 elements, each a 12-bit signed
value::

   z[n] = ( xi[n], xi[n-1], xi[n-2], xi[n-3],
            xq[n], xq[n-1], xq[n-2], xq[n-3],
            S*a[n], S*a[n-1], S*a[n-2], S*a[n-3], S*a[n-4] )

with ``S = 1024``. The engine forms the 91 distinct elements of the symmetric
matrix ``R = sum over n of z[n] * z[n]^T``. Element ``e`` (0 to 90) is
``R[i][j]`` with ``i <= j``, numbered row by row: ``(0,0), (0,1), ..., (0,12),
(1,1), ..., (12,12)``. Each element is an exact 40-bit sum of 12 by 12 bit
products.

Pass 1 sums over ``n = 65 .. 86`` (22 positions), the positions at which all
five channel symbols are training symbols. Passes 2 and 3 sum over
``n = 4 .. 147`` (144 positions).

The engine has ``LANES`` multiply-accumulate lanes. One sweep reads the burst
once and accumulates ``LANES`` consecutive elements, so a pass takes
``ceil(91 / LANES)`` sweeps. Sweep ``k`` covers elements ``k*LANES`` to
``k*LANES + LANES - 1``, and lanes beyond element 90 are idle. Element ``e`` is
written to address ``e`` of the matrix memory as a 40-bit value sign-extended
to 48 bits.

Solver
~~~~~~

The model is that the whitened residual ``theta^T * z[n]`` is small, with the
coefficient of one channel tap ``S*a[n-t]`` fixed to -1. This is the
constrained tap ``t`` (0 to 4), and its coefficient is ``theta[c] = -1`` with
``c = 8 + t``, so ``ct = 1`` before scaling. The solver chooses ``t`` afresh
in each pass, from the correlation of the symbols with the samples, so that
the whitened burst can carry channel energy onto the constrained tap wherever
the burst's timing puts its paths. The constraint rests on the channel, not
on a branch, so the filter combines ``xi`` and ``xq`` in whatever proportion
the burst's carrier phase gives them. The other 12 coefficients solve
``A * u = b``. Unknown ``p`` (0 to 11) stands for the matrix index
``k(p) = p`` for ``p < c`` and ``k(p) = p + 1`` otherwise. ``A`` is ``R``
without row and column ``c``, and ``b`` is column ``c`` of ``R`` without its
own element. Indices ``p, q`` below run from 0 to 11.

Block normalization
   ``m`` is the largest ``abs(R[e])`` over all 91 elements, and
   ``sh = max(0, bitlen(m) - 22)``. Then ``A[p][q] = R[k(p)][k(q)] >> sh``,
   and ``b[p] = R[k(p)][c] >> sh``. The words are Q1.22 (24 bits, 22
   fraction bits), and every one shares the block exponent ``sh``. Diagonal
   loading then adds ``LOAD = 4096`` (2**-10) to each ``A[p][p]``.

Constrained tap
   The correlation of the symbols at lag ``l`` (0 to 4) with ``xi[n]`` and
   ``xq[n]``, at the block exponent, is::

      s[l] = (abs(R[0][8+l]) >> sh) + (abs(R[4][8+l]) >> sh)

   with ``s[l] = 0`` for ``l < 0``. Tap ``m`` (0 to 4) scores its own lag and
   the two lags before it::

      score[m] = rnd(3*s[m] + 2*s[m-1] + 2*s[m-2], 3)

   The constrained tap ``t`` is the ``m`` with the highest score, and the
   smallest such ``m`` when scores are equal. A score is below ``7 * 2**20``.

   The whitening filter reaches three symbols back, so it can bring the
   channel's energy at lags ``t-3`` to ``t`` onto the constrained tap. A
   channel spread over lags 0 to 2 scores highest at tap 2, which leaves
   filter taps on both sides of the constraint. A single path at lag ``L``
   scores ``3*s[L]`` at tap ``L`` and about ``2*s[L]`` at taps ``L+1`` and
   ``L+2``, so the constraint stays on the path itself. A later tap would
   move the whitened path towards the end of the burst and lose the last
   data symbol. The magnitudes are taken before the shift, so a burst and its
   rotation by 90 degrees (``xi' = -xq``, ``xq' = xi``, which turns
   ``R[0][8+l]`` into ``-R[4][8+l]`` and ``R[4][8+l]`` into ``R[0][8+l]``)
   score alike and constrain the same tap.

LDL factorization, for ``j = 0 .. 11``
   For ``i = j .. 11``::

      U[i][j] = sat(rnd((A[i][j] << 16) - sum_{k<j} L[i][k] * U[j][k], 16), 24)

   ``U`` is Q1.22 and ``L`` is Q7.16 (24 bits, 16 fraction bits).
   The pivot is ``D[j] = max(U[j][j], 256)``.
   Its reciprocal is formed by an iterative divider. ``kd[j]`` is the left
   shift that brings ``Dn = D[j] << kd[j]`` into ``[2**22, 2**23)``, and
   ``r[j] = floor((2**46 - 1) / Dn)``, a 24-bit unsigned value. Then, for
   ``i = j+1 .. 11``::

      L[i][j] = sat(rnd(U[i][j] * r[j], 30 - kd[j]), 24)

Forward substitution, for ``i = 0 .. 11``
   ``y[i] = sat(rnd((b[i] << 16) - sum_{k<i} L[i][k] * y[k], 16), 24)``,
   in Q1.22.

Diagonal scaling
   ``v[i] = sat(rnd(y[i] * r[i], 31 - kd[i]), 24)``, in Q8.15.

Back substitution, for ``i = 11 .. 0``
   ``u[i] = sat(rnd((v[i] << 16) - sum_{k>i} L[k][i] * u[k], 16), 24)``,
   in Q8.15.

Taps
   The coefficients in Q8.15 are ``theta[k(p)] = u[p]`` and
   ``theta[c] = -32768``. The taps are scaled by a power of two that brings
   the largest coefficient into [1, 2). With
   ``g = bitlen(max over k of abs(theta[k])) - 16`` (0 to 8), the 13 taps are
   16-bit Q1.14 words:

   ===========  ==========================================  =========
   Tap          Value                                       Address
   ===========  ==========================================  =========
   ``wi0-3``    ``sat(rnd(theta[k], 1 + g), 16)`` for       0 to 3
                ``wik``
   ``wq0-3``    ``sat(rnd(theta[k+4], 1 + g), 16)`` for     4 to 7
                ``wqk``
   ``c0-4``     ``sat(rnd(-theta[m+8], 1 + g), 16)`` for    8 to 12
                ``cm``
   ===========  ==========================================  =========

   The address is the word offset within the slot's 16-word block of the tap
   memory. Offsets 13 to 15 are not written. The taps are written after the
   back substitution, because ``g`` depends on every ``u[p]``.

   The scaling keeps the largest tap between 1.0 and 2.0, so the whitened
   burst and the branch-metric table stay at the scale of the input samples
   whatever the level of the constrained tap. ``ct`` is exactly
   ``2**(14-g)``.

Whitening
~~~~~~~~~

For ``n = 0 .. 147``::

   y[n] = sat(rnd(sum_{k=0..3} (wik * xi[n-k] + wqk * xq[n-k]), 12), 16)

``y`` is in units of a quarter of an input LSB. It is written to the whitened
region of the sample memory, bits 15 to 0, with bits 31 to 16 zero.

Branch metrics
~~~~~~~~~~~~~~

The trellis has 16 states. The state after symbol ``n`` is
``s = b[n] + 2*b[n-1] + 4*b[n-2] + 8*b[n-3]``. A transition at step ``n`` is
the 5-bit hypothesis ``h = b[n] + 2*p``, where ``p`` is the state after symbol
``n-1``, and it leads to state ``h mod 16``. Bit ``m`` of ``h`` is the
hypothesised ``b[n-m]``.

At the start of the forward recursion the branch-metric unit builds the table
of expected values ``T[h] = sum_{m=0..4} (1 - 2*bit_m(h)) * cm`` (19 bits,
exact). Note that ``T[h XOR 31] = -T[h]``. For every step and hypothesis::

   d[h]  = 4*y[n] - T[h]
   mg[h] = min(abs(d[h]) >> 9, 31)
   BM[h] = mg[h] * mg[h]                       (0 .. 961)

If symbol ``n`` is known and ``bit_0(h)`` contradicts it, ``BM[h] = 1023``.

State metrics are 16-bit words that wrap modulo ``2**16``. A comparison
``a < b`` means that ``(a - b) mod 2**16``, read as a signed 16-bit value, is
negative. The forward and backward metric sets each stay within a spread of
5,115 (an initial spread of 1,023 plus four steps of at most 1,023), and the
sums ``t[h]`` of the LLR step within 10,230, so every comparison is right. The minimum of equal values is that value, so the choice between
equal candidates does not affect any result.

Forward recursion
~~~~~~~~~~~~~~~~~

The recursion starts after symbol 2 with ``alpha_2[0] = 0`` and
``alpha_2[s] = 1023`` for every other state. For ``n = 3 .. 147`` and every
state ``s``, with the two predecessors ``p0 = s >> 1`` and ``p1 = p0 + 8``::

   alpha_n[s] = min(alpha_{n-1}[p0] + BM[2*p0 + bit_0(s)],
                    alpha_{n-1}[p1] + BM[2*p1 + bit_0(s)])     (mod 2**16)

Note that ``2*p + bit_0(s)`` is the hypothesis ``h``, so ``h mod 16 = s``. The
metrics ``alpha_n`` for ``n = 2 .. 147`` are written to the four metric
memories at address ``n``. States ``4m`` to ``4m+3`` are in memory ``m``, state
``4m+i`` in bits ``16i+15`` to ``16i``.

Backward recursion and LLRs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The recursion starts with ``beta_147[s] = 0`` for every state. For
``n = 147 down to 3``, every hypothesis ``h`` with ``p = h >> 1`` and
``s = h mod 16`` gives::

   t[h] = alpha_{n-1}[p] + BM[h] + beta_n[s]                   (mod 2**16)
   M0   = min of t[h] over h with bit_0(h) = 0
   M1   = min of t[h] over h with bit_0(h) = 1
   raw  = M1 - M0, read as a signed 16-bit value
   beta_{n-1}[p] = min(BM[2p] + beta_n[(2p) mod 16],
                       BM[2p+1] + beta_n[(2p+1) mod 16])       (mod 2**16)

A positive ``raw`` favours ``b[n] = 0`` (``a[n] = +1``). The hard decision of
symbol ``n`` is ``b[n] = 1`` when ``raw < 0``. The 6-bit LLR is::

   llr[n] = min(max(rnd_away(raw, LSH), -31), 31)

where ``LSH = 4 + llr_shift`` and ``llr_shift`` (0 to 3) is a field of the
slot's configuration.

LLRs and hard decisions are taken for the 116 data symbols, ``n = 3 .. 60`` and
``87 .. 144``. Output index ``k`` counts them in ascending symbol order (0 to
57 for symbols 3 to 60, 58 to 115 for symbols 87 to 144). Output word ``w``
(0 to 28) holds indices ``4w`` to ``4w+3``, index ``4w+i`` in bits ``6i+5`` to
``6i``, with bits 31 to 24 zero.

Schedule
--------

The phases run back to back, and the engine never waits for the intake. Only
the solver's time depends on the data, through the normalization of its
twelve reciprocals. The cycle counts of one pass are:

==============  ===================================================
Phase           Cycles from start to done
==============  ===================================================
Correlation     ``(K-1)*(N+LANES-5) + N + W + 8``, where
                ``K = ceil(91/LANES)``, ``W = 91 - (K-1)*LANES``, and
                ``N`` is 26 in pass 1 and 148 in passes 2 and 3
Solve           1,161 to 1,275
Whitening       312
Trellis         343 (pass 3: up to 371 while output reads hold the
                LLR memory)
==============  ===================================================

Each hand-over between phases adds one cycle, five in each pass with its start
and end. A burst therefore takes the whole-burst correlation, three solves,
whitenings and trellis runs, and 15 hand-overs, and the upper figure adds the
28 cycles by which output reads can hold the pass-3 trellis:

======  ======  ===========  ===========  =================  ==============
LANES   Sweeps  Correlation  Correlation  Correlation,       Burst
                pass 1       passes 2, 3  whole burst        processing
======  ======  ===========  ===========  =================  ==============
6       16      440          2,392        5,224              10,687-11,057
7       13      377          1,963        4,303              9,766-10,136
8       12      356          1,820        3,996              9,459-9,829
9       11      335          1,677        3,689              9,152-9,522
10      10      314          1,534        3,382              8,845-9,215
11      9       293          1,391        3,075              8,538-8,908
12      8       272          1,248        2,768              8,231-8,601
======  ======  ===========  ===========  =================  ==============

Every lane count stays below the 14,500-cycle bound, so the LLR words of a
burst are in memory at least 5,980 cycles before they are due. With the
source never idle, a burst's last sample waits both for the engine and for
the burst accepted two before it to start its output. At ``LANES`` = 6 the
engine sets the pace, and bursts are accepted once per processing time. From
7 lanes on the output queue does, because processing takes less than half the
latency. Two consecutive intervals then take 20,481 cycles (see *Burst
acceptance and output timing*), and the pass-3 writes of one burst can meet
the output reads of an earlier one, which the LLR write queue absorbs (see
*LLR write queue*).

The design uses ``LANES`` = 6 (see the run record of the first synthesis).

Memories
--------

All eight memories are IHP single-port SRAMs with bit masks
(``RM_IHPSG13_1P_*_c2_bm_bist``), instantiated through the wrapper
``saic_sram``. The wrapper ties the BIST pins inactive, the bit masks to all
ones and ``A_DLY`` high, and captures every read in a register at the macro's
pins. A read requested in cycle ``c`` is therefore available in cycle ``c+2``.
The macro holds its output until the next read, so from release 2.2 the
capture register is clocked through a clock gate only at the edge after a
read.
The slow-corner read access (6.4 ns for the 512x32 macro, 5.2 ns for 256x64,
5.0 ns for 256x16) leaves no room for logic before that register.

===================  =======  ===============================================
Instance             Macro    Contents and map
===================  =======  ===============================================
``u_sample_ram``     512x32   input bank 0 at 0-147 and bank 1 at 160-307
                              (``xi`` in bits 11-0, ``xq`` in 23-12), the
                              whitened burst at 320-467 (``y`` in bits 15-0)
``u_matrix_ram``     256x48   the 91 elements of ``R`` at 0-90 (40 bits,
                              sign-extended), solver workspace at 128-255
``u_metric_ram0-3``  256x64   ``alpha_n`` at address ``n``, states ``4m`` to
                              ``4m+3`` in memory ``m``
``u_llr_ram``        256x32   LLR words of buffer ``b`` at ``32b`` to
                              ``32b+28``
``u_tap_ram``        256x16   the 13 taps of slot ``s`` at ``16s`` to
                              ``16s+12``
===================  =======  ===============================================

Port sharing
~~~~~~~~~~~~

Only one engine unit (correlation, solver, whitening or trellis) runs at a
time, so the engine's requests never meet on a memory. The remaining cases
are these.

==================  ==========================  ================================
Memory              Requesters                  Rule
==================  ==========================  ================================
``u_sample_ram``    engine unit, intake         the engine unit wins; the intake
                                                writes from its queue in free
                                                cycles, the correlation engine
                                                leaves at least one free cycle
                                                in every sweep, and the
                                                whitening filter at least one
                                                in every 160 cycles
``u_llr_ram``       output stage, trellis       the output stage's reads win;
                                                the trellis writes through an
                                                eight-word queue
``u_matrix_ram``    correlation, solver         never at the same time
``u_tap_ram``       solver, whitening, trellis  never at the same time
==================  ==========================  ================================

LLR write queue
~~~~~~~~~~~~~~~

In pass 3 the backward recursion decides one symbol a cycle, so the trellis
completes an LLR word every fourth cycle, in two runs of 14 words on either
side of the training sequence with word 14 between them. Each word enters the
eight-word queue, and while the port is free it leaves in the next cycle. The
output stage reads a burst's 29 words in 29 consecutive cycles and holds the
port throughout. The queue then keeps every word completed from the cycle
before the first read to the second-last read, a span of 29 cycles, which
holds at most eight words. The queue can therefore fill but never overflows,
because a ninth word would need the port held for 33 cycles.
After the reads the queue drains one word a cycle while it gains at most one
in four, and the pass ends at most 28 cycles late.

The reads of one burst can meet the pass-3 writes of a later one only if the
engine is idle early enough, that is from 7 lanes on, where two bursts'
processing takes less than the 20,480-cycle latency. At 6 lanes two bursts
take at least 21,374 cycles, so every pass-3 write comes after the last read
of the burst before and the queue never holds more than one word. With the
source never idle, the reads of burst ``k+1`` fall at the end of the writes of
burst ``k+2`` when bursts ``k`` and ``k+2`` take about the same time. A source
that holds a last sample back can place the reads anywhere among the writes.
The testbench's contention case does so at 12 lanes, at every phase of both
runs, and must fill the queue to eight words. Every entry is therefore needed,
and the depth cannot be reduced.

Burst acceptance and output timing
----------------------------------

Only one burst is in the engine at a time. The intake accepts the last sample
of a burst only while the engine is idle and fewer than two bursts are waiting
for output, and processing starts in the next cycle. A burst waits for output
from the acceptance of its last sample through the edge at which its first
beat is high. ``smp_ready`` leaves a register, so a last sample held back by
the output queue is accepted one edge after the first beat of the burst
accepted two before it, 20,481 cycles after that burst's last sample.

The output stage keeps a start-time queue of two entries. Each entry holds the
burst's slot, its LLR buffer and its own cycle count, so the burst's context
is no longer needed once its last sample is in. The first beat is high exactly
20,480 cycles after the edge that accepts the last sample. Because
processing ends within 14,500 cycles, the LLR words are complete at least
5,980 cycles before they are due. An entry that is due before its burst is
complete sets the sticky ``late`` status bit.

Three bursts can be live at once: one waiting for output, one in the engine
and one arriving. The slot tag therefore travels in the start-time queue, the
configuration in the engine's own copy of the burst context (taken when the
last sample is accepted), and the arriving burst's context in the intake's
context register.

Configuration and clock-domain crossings
-----------------------------------------

``clk_eq`` clocks all processing, and ``clk_ring`` the register ring and the
configuration registers behind it. The two clocks are asynchronous.

Each crossing copies held registers under a four-phase request and acknowledge
handshake, with two-stage synchronizers (``saic_sync``) on the request and the
acknowledge. The copied data stands in a transfer register that has no reset
and loads only as its handshake leaves idle. Both crossings reset with the
``clk_eq`` domain: their ``clk_eq`` side through ``rst_eq_n``'s own
synchronizer, and their ``clk_ring`` side through a second synchronizer of
``rst_eq_n`` clocked by ``clk_ring`` (``u_crossing_reset_sync``). A
``clk_ring`` reset therefore leaves a copy, the frame that it carries and the
status copy alone. A ``clk_eq`` reset withdraws a copy in flight, which the
fetch after the reset replaces. Neither reset moves the data under capture.

* Configuration, ring to ``clk_eq``: a copy starts on an update, and on a fetch
  request that the ``clk_eq`` side raises after each of its resets. An update
  keeps its frame in ``update_frame``, which a ring reset does not clear, and
  an update during a copy is remembered and copied when the handshake is idle
  again. A copy for an update sends that frame, and a fetch alone sends the
  configuration registers (the defaults after a ring reset). The
  ring side also reports, through a synchronizer, that a copy is in progress or
  pending. After its reset, the ``clk_eq`` side applies the first copy at once
  and opens the intake only when no further copy is in progress or pending.
  Later copies are applied at the next frame strobe.
* Status, ``clk_eq`` to ring: the eight status bits are copied continuously,
  and an update loads the latest copy into the chain.
* Status clear, ring to ``clk_eq`` (from release 1.3): a clear update (an
  update sampled with ``ring_shift`` high) ORs frame bits 41:40 into
  ``clear_pending``, which is reset by ``rst_ring_n``. When a copy starts, the
  pending bits move into ``clear_transfer``, a transfer register that travels
  with the configuration copy as one more held field. The capture on the
  ``clk_eq`` side raises ``clear_pulse`` for one cycle per requested bit, and
  the pulse clears ``late`` or ``cut`` unless an event sets the bit in the
  same cycle. The pulse registers belong to the ring's ``clk_eq`` side, which
  has no clock gate, because a gated register would lose a clear while its
  gate is closed.

A frame strobe that coincides with a first sample takes effect first: the
value that the strobe applies is passed straight to the new burst's context.

Resets
------

Each reset pin passes ``saic_reset_sync``, two flip-flops clocked by the
domain's own clock. ``rst_eq_n`` asserts the ``clk_eq`` domain at once.
``clk_ring`` samples its reset pins as data instead, so the ring's registers,
and the ``clk_ring`` side of the crossings that ``rst_eq_n`` resets, change
only just after a ``clk_ring`` edge, the second after the fall or the third
if the first stage goes metastable. No register that a copy loads can then
change within its setup window. The crossings' synchronizer holds a
``rst_eq_n`` pulse in a third flip-flop that the pin clears, because the pulse
can be shorter than a ``clk_ring`` cycle. ``ring_so`` leaves a copy of
``chain[0]`` that a synchronizer of the ``clk_eq`` kind clears as soon as
``rst_ring_n`` falls. A domain leaves reset at the second rising edge after
its pin rises, and the crossings' ``clk_ring`` side at the third, so inputs
sampled at the third edge or later are the first that act. The pin registers
are reset too, so inputs sampled during reset are never acted on. A reset
pulse of 3 cycles of the domain's clock covers the synchronizer's two stages
with a cycle of margin. Every handshake recovers from any reset length,
because a reset side restarts from idle and the other side sees its
acknowledge or request fall.

A ``clk_eq`` reset drops every burst in flight and in the start-time queue,
clears the status, and closes the intake until the configuration is fetched
again. From release 1.3 the host can also clear the status from the ring, as
the *Serifos-SAIC interface* describes in *Clearing the status*. A
``clk_ring`` reset returns the chain and the configuration registers to their
reset values, while the ``clk_eq`` side keeps its applied configuration. An
update that acted before the ring reset is still copied, and a fetch during
the reset brings the defaults.

Scan and clock gating
---------------------

Full scan uses mux-D flip-flops, inserted in the layout flow. Chains never mix
clocks: seven chains on ``clk_eq`` and one on ``clk_ring``, so no lock-up
latches are needed. From release 2.0 the chains also carry the spare flops,
each in a chain of the clock that it runs on (see *Spare cells*). In the
``shift`` mode both clocks come from their ports at 20 MHz, ``scan_en`` opens
every clock gate through its test enable, and ``scan_mode`` bypasses the
reset synchronizers.

Clock gates are the kit's latch-based gate with test enable
(``sg13g2_slgcp_1``), instantiated through ``saic_clock_gate``, one per register
group with a common enable: the correlation lanes, the solver datapath, the
whitening pipeline, the trellis's table and LLR pipeline, and from release
2.2 the read capture of each memory.

Units
-----

===================  ==============================================  ======
Module               Function                                        Cells
===================  ==============================================  ======
``saic_trellis``     branch-metric table and units (``saic_bm``),    15,169
                     16 ACS units (``saic_acs``), LLR unit
                     (``saic_llr``), LLR write queue
``saic_corr``        regressor window, training sequence table       8,309
                     (``saic_corr_tsc``), ``LANES`` lanes
                     (``saic_corr_lane``), sweep control
``saic_solver``      sequencer, Booth multiplier datapath,           6,335
                     iterative divider
``saic_whiten``      8-tap two-branch filter on four time-shared     5,318
                     multipliers
``saic_intake``      pin registers, sample queue, burst framing      1,148
``saic_ring``        register ring and both crossings                595
``saic_llr_out``     start-time queue, beats, LLR memory port        304
``saic_sched``       pass sequencing and memory ports                247
===================  ==============================================  ======

Cell counts are logic cells without synthesis buffers at ``LANES`` = 6, from
run p5. Every SRAM, clock gate, synchronizer and reset synchronizer is
instantiated through its wrapper (``saic_sram``, ``saic_clock_gate``,
``saic_sync``, ``saic_reset_sync``), so each kind of cell stands in one place.

Floorplan and clocking
----------------------

The block is a rectangle with its long side east-west, so that samples enter
on the west edge and LLRs leave on the east edge. The outline was derived at
the first RTL freeze from the measured standard-cell area at the planned 52%
utilization, where utilization is the synthesized cell area (scan flops in,
synthesis buffers out) over the core area less the macros and their 30 um
halos. The spare cells are added after synthesis and do not count.

The outline has not changed since then. The floorplan check fails when the
synthesized cell area exceeds the area that the outline is sized on. From
release 2.0, whose RTL includes the status clear, that area is the measured
area of the folded RTL, rounded up.

=======================================  ============================
Quantity                                 Value
=======================================  ============================
standard-cell area at the first freeze   755,380 um2 (run p5)
free area needed at 52%                  1,452,654 um2
free area of the core                    1,450,019 um2
core                                     2,127.84 x 1,050.84 um
die                                      2,148.00 x 1,073.52 um
standard-cell area, release 2.0          756,572 um2 (run c15)
area the outline is sized on, from 2.0   756,600 um2
utilization, release 1.2                 52.09%
utilization, release 2.0                 52.18%
utilization with the spare cells         about 53.5% (18,601 um2 of
                                         spares, run c15)
=======================================  ============================

The north row holds the sample and matrix memories from the west, pins facing
south, with the ring pins in the gap east of them. The tap and LLR memories
stand in the south-west corner, pins facing north. The four metric memories
form a column at the east edge: ``u_metric_ram0`` (R0) at the top,
``u_metric_ram2`` (MX) and ``u_metric_ram3`` (R0) back to back at mid height,
and ``u_metric_ram1`` (MX) at the bottom, so that each memory's pins face one
of two bands between them. The inner pair stands one row (3.78 um) apart,
because abutted, the Metal2 shapes on their edges come 0.05 um apart. A 300 um column west of the metric memories holds
the ACS array, and the east region from x = 1,023 um holds the trellis and the
output stage. Macros are R0 or MX only, so their Metal4 supply pins stay
vertical and cross the Metal5 stripes.

Bit-ordered slices are placed and fixed before global placement: the 16 by 16
path-metric registers and the branch-metric registers in the ACS column, the
metric write and read registers along each metric memory's pins, and the
``LANES`` by 40 accumulators under the matrix memory.

The backward metrics leave the ACS array and the forward metrics leave the
read registers on the far side of the metric memories, so the LLR unit
registers the 16 metric sums before its minimum tree. That stage adds one
cycle to the LLR pipeline and none to the pass, whose done waits for the LLR
write queue.

Signals route on Metal1 to Metal5. The grid has Metal1 rails, Metal5
horizontal stripes (2.2 um at a pitch of eight rows, 30.24 um) over the core
and the macros, and TopMetal1 vertical stripes (2.2 um, 75.6 um pitch per
net), which are the block's supply pins. The Metal5 pitch is below the 38.8 um
height of the SRAMs' Metal4 supply pins, so every pin is crossed. Static IR
drop is analysed with feed points where the chip's TopMetal2 straps, assumed
every 150 um, cross the TopMetal1 stripes, and this one level carries the whole
3% of the supply.

``clk_eq`` enters on the south edge and ``clk_ring`` on the north edge. The
clock tree respects the kit's fanout limit of 8, and the SRAM clock pins hang
on an early branch so that the macros lead their registers, which widens the
read window and eases hold at the SRAM inputs. From release 1.1 the tree's
buffers are sized from their loads (see *Power*).

Clock tree
~~~~~~~~~~

From release 1.2 the tree is built as follows.

* Each clock port drives one ``sg13g2_buf_8`` placed at its pin, so the chip
  sees that buffer's input (8.0 fF at the slow corner) and a few um of wire.
* The clock gates (46, and 54 from release 2.2) each root a subtree. The ungated registers of
  ``clk_eq`` (1,346 in release 1.2, and from release 2.0 the spare flops
  too) are split by location into one group for every 256 registers,
  rounded up, and each group hangs behind a buffer of its own, so that every
  register sits in a subtree below one tree. In release 1.2 there are six
  groups of 115 to 275.
* The tree builder places each subtree's root at its registers' centre and
  each gate beside it, and it takes the subtree roots as plain sinks. Its
  buffers stand at most 400 um apart. Where it leaves out the upper levels of
  a compact subtree, so that a buffer drives more than 8 pins, the loads are
  split into groups of at most 8 behind buffers of their own. The few buffers
  above the subtrees are sized at 10 fF of load per unit of drive, and the
  rest at 23.4 fF.
* Each SRAM taps an early branch through a buffer beside the branch's driver,
  and a second buffer at its clock pin drives the pin.
* Subtrees that arrive later than the goal (2.05 ns at the slow corner, on
  the placement estimate) hang higher on the tree. The early subtrees then
  get chains of ``sg13g2_buf_2`` (0.105 ns each) to the latest one: behind
  the gate's output buffer, where the chain switches only while the gate is
  open, or ahead of an ungated group's buffer.
* The tree is routed globally, and every leaf whose registers' mean arrival
  lies more than 0.25 ns before the clock's mean is delayed by a chain to
  0.125 ns before it. The placement estimate misses the routes round the
  SRAMs, which global routes show. The window is wide, because the global
  routes misjudge single leaves by about 0.1 ns, and the balance stage after
  routing mends the rest on the extraction.
* Hold is repaired again on the global routes of the routing stage with a
  margin of 0.1 ns, against the skew that routing leaves.
* A clock balance stage between routing and the timing ECO (``make
  balance``) delays every ``clk_eq`` register that arrives more than 0.44 ns
  before the latest one on sign-off's extraction. A chain of ``sg13g2_buf_2``
  cells goes ahead of the highest clock input whose subtree holds no SRAM and
  stays before the latest register once delayed, and never ahead of a clock
  gate. The stage then repairs hold and routes the changes, and each of its
  later rounds does the same on its own extraction of the routed result. The
  timing ECO, whose rerouted nets are held to 400, starts from the balanced
  database.

The insertion delay follows from the stages between the pin and a register.
At the slow corner, on the placement estimate of the clock-tree stage (run
c9):

===================================  ======  ==============
Stage                                Count   Delay (ns)
===================================  ======  ==============
entry buffer, 730 um to the root     1       0.29
root and trunk above the subtrees    1 to 3  0.52 to 0.79
clock gate and its output buffer     2       0.27 to 0.43
subtree root, levels and leaf        2 to 4  0.47 to 0.88
balancing chains                     0 to 5  0 to 0.5
===================================  ======  ==============

A register therefore arrives 2.0 to 2.5 ns after the pin, 2.12 ns on average,
where release 1.1 took up to 28 stages and 3.6 ns. The large subtrees hang
higher on the tree and the small ones carry the chains. An ungated group
lacks the gate and its output buffer (0.3 ns), so most groups carry a chain
of two to four buffers too, which switches on every edge and costs a few
microwatts a buffer. Routed, the tree is 0.29 ns faster than this estimate on
average, because the estimate's clock wire is fitted over all clock nets,
most of them short leaf nets whose vias dominate, and gives the long trunks
too much resistance. Routed and extracted before the timing ECO, the registers of
``clk_eq`` arrive from 1.673 to 2.117 ns, 1.825 ns on average (run c9).

Release 1.2 holds the clock interface to these targets, which the sign-off
command does not measure and ``scripts/clock_check.py`` checks in
``make signoff``:

=================================================  =================
Target                                             Limit
=================================================  =================
``clk_eq`` mean register insertion, slow corner    2.3 ns at most
``clk_eq`` register arrivals, slow corner          within 0.50 ns
buffers on each clock port                         exactly one, at
                                                   its pin
clock pin capacitance, slow Liberty views          20 fF at most
power on the workload (see *Power*)                23.0 mW at most
routed setup after routing, slow and fast          0 ns at least
routed hold after routing, slow and fast           -0.05 ns at least
nets routed again after routing                    400 at most
=================================================  =================

From release 2.0 the same targets hold with the spare flops among the
registers (see *Spare cells*). The routed setup and hold hold for the
database as routing leaves it and for the database of each stage after
routing that changes it (the clock balance stage and the timing ECO), each
judged at that stage's start on sign-off's extraction. The nets routed again
are those of the clock balance stage and the timing ECO together.

Power
-----

Power is specified on the testbench's sustained workload (``test=workload``: 20
bursts at the full slot rate, 1.99 ms), in the functional mode at the typical
corner (1.20 V, 25 C), with parasitics extracted from the final layout. From
release 1.1 it is at most 24.0 mW, and from release 1.2 at most 23.0 mW.
Release 2.0 keeps the limit of 23.0 mW with its spare flops.

The target follows from the breakdown of release 1.0 (run c4, 29.89 mW) in the
power breakdown record (run t1, tree t0). The clock tree's 1,396 buffers, every one the
kit's largest buffer (``sg13g2_buf_16``), drew 12.3 mW: 7.9 mW inside the
buffers and 4.4 mW to switch the clock wires and pins. The kit's typical
Liberty gives a buffer's internal energy per output edge as nearly
proportional to its size:

=================  ===================
Buffer             Energy per edge
=================  ===================
``sg13g2_buf_16``  0.077 pJ
``sg13g2_buf_8``   0.039 pJ
``sg13g2_buf_4``   0.019 pJ
``sg13g2_buf_2``   0.010 pJ
=================  ===================

A leaf drives at most 8 registers within 60 um, about 40 fF, which a
``sg13g2_buf_2`` or ``sg13g2_buf_4`` switches in about 0.1 ns at the typical
corner. With the tree's buffers sized to their loads, so that on average a
buffer draws no more than a ``sg13g2_buf_4``, three quarters of their internal
power goes: 29.89 - 0.75 x 7.9 = 24.0 mW. The estimate leaves the switching of
the clock wires and pins, the registers, the logic and the SRAMs as they were.

Release 1.1 drew 22.71 mW (run c6), 0.89 mW of it in the tree builder's delay
buffers and the balancing chains. The shallow tree of release 1.2 removes the
delay buffers and most stages of the trunks, and adds entry buffers, group
buffers and SRAM taps (0.3 mW at the clock-tree stage, run t3). The 1.2
target of 23.0 mW leaves 0.3 mW over 1.1 for them and for the chains of the
leaf balance.

Spare cells
-----------

From release 2.0 the layout carries islands of spare cells, so that a later
change of the logic can be made in the metal layers alone. The spares stage
(``make spares``, ``flow/spares.tcl``) adds them after global placement and
before scan stitching, and writes the island list
(``build/flow/spares/islands.txt``) and the record of the spare cells
(``build/flow/spares/spares.txt``). From then on the spares are locked in
place, and no later stage sizes, moves or removes them.

Islands and their cells
~~~~~~~~~~~~~~~~~~~~~~~

Grid islands serve the ``clk_eq`` logic across the block. The ring island
stands beside the ring's handshake and transfer registers and holds flops of
both clocks. A ring port island holds ``clk_ring`` flops for ring registers
that the ring island does not reach. All cells have drive strength 1, apart
from ``sg13g2_buf_4``.

===========  ======================  ====  ====  =========
Kind         Master                  Grid  Ring  Ring port
===========  ======================  ====  ====  =========
``sdfeq``    ``sg13g2_sdfrbpq_1``    3     4     0
``sdfring``  ``sg13g2_sdfrbpq_1``    0     4     2
``nand2``    ``sg13g2_nand2_1``      2     2     1
``nor2``     ``sg13g2_nor2_1``       2     2     1
``inv``      ``sg13g2_inv_1``        2     2     1
``and2``     ``sg13g2_and2_1``       1     2     0
``or2``      ``sg13g2_or2_1``        1     2     0
``xor2``     ``sg13g2_xor2_1``       1     2     0
``mux2``     ``sg13g2_mux2_1``       1     2     1
``a21oi``    ``sg13g2_a21oi_1``      1     2     0
``o21ai``    ``sg13g2_o21ai_1``      1     2     0
``a21o``     ``sg13g2_a21o_1``       1     2     0
``nor2b``    ``sg13g2_nor2b_1``      1     4     0
``and3``     ``sg13g2_and3_1``       0     2     0
``buf4``     ``sg13g2_buf_4``        2     2     1
===========  ======================  ====  ====  =========

The ``sdfeq`` flops are clocked by ``clk_eq`` and the ``sdfring`` flops by
``clk_ring``. Each island also has the tie cells that its pins need
(``tielo`` and ``tiehi``, masters ``sg13g2_tielo`` and ``sg13g2_tiehi``), one
per 8 pins tied to a level, rounded up. A grid island therefore has 5
``tielo`` cells and one ``tiehi``, the ring island 9 and one, and a ring port
island 2 and one.

A spare cell is named ``spare_<island>_<kind>_<index>``, with the index
counted from 0 within the island and kind. Grid islands are named ``g00`` to
``g48`` in the order in which they are laid out, so the names of dropped
islands are missing. The ring island is ``ring``, and the ring port islands
are ``p0``, ``p1`` and so on. The tie nets of an island are
``spare_<island>_lo_<k>`` and ``spare_<island>_hi_<k>``, and the Q net of a
spare flop is ``spare_<island>_<kind>_<index>_q``.

Connections
~~~~~~~~~~~

====================  ========================================================
Pin                   Connection
====================  ========================================================
gate inputs           low, through the island's ``tielo`` cells
gate output           open
flop ``D``            low, through the island's ``tielo`` cells
flop ``RESET_B``      high, through the island's ``tiehi`` cell
flop ``SCE``          the scan enable tree from ``scan_en``
flop ``SCD``, ``Q``   the scan chain of the flop's clock, stitched by location
                      like the other registers
flop ``CLK``          an ungated leaf of the flop's clock
tie output            at most 8 loads, all in the same island
====================  ========================================================

Because the spare flops already hang on ungated leaves, a metal-only change
that uses one needs no change to the clock tree. Spare gates and tie cells are
``dont_touch`` and locked. Spare flops are locked but not ``dont_touch``,
because the scan stage cannot stitch a ``dont_touch`` cell, repair cannot
buffer a net into one, and the tree builder refuses one as a sink.

Placement
~~~~~~~~~

Every ``clk_eq`` register must lie within 150 um of the centre of an island
that holds ``clk_eq`` flops (a grid island or the ring island), where the
centre is the mean of the centres of the island's cells. Each ``clk_ring``
register must lie within 150 um of a ``clk_ring`` spare flop. The spares stage
places for a reach of 145 um, so that the few um by which legalization moves
the cells leave the 150 um target. Coordinates are in um from the lower left
corner of the block. The stage takes its points in this order:

1. Along the centre line of each of the two east bands, the gaps between the
   halos of the metric memories (y = 160.1 to 386.1 um and 687.4 to
   913.4 um), a row at a pitch of at most 200 um, which gives 5 points each.
2. Over the west region (1,314 by 1,051 um, west of the metric memories'
   halos), a grid at a pitch of at most 200 um, which gives 7 by 6 points.
   Points in a macro or its halo are dropped, and points in a slice band move
   to the nearest point outside it.
3. The ring island, beside the ring's handshake and transfer registers.
4. The ring port island ``p0``, beside the registers that the ring ports
   reach.
5. Further grid islands where ``clk_eq`` registers are still out of reach,
   and further ring port islands where ``clk_ring`` registers are. Each goes
   to the allowed point that covers the most registers out of reach. The
   trellis array's slice band is 300 by 360 um, so its middle lies more than
   150 um from any point outside it, and an island there may stand inside the
   band on free sites between the slice rows.
6. Grid islands are dropped where all registers within their reach lie
   within reach of another island, beginning with those that reach the
   fewest registers.

The stage fails if more than 49 islands result. Its result on the placement
of run c15 is:

====================================================  ========================
Quantity                                              Run c15
====================================================  ========================
islands                                               47
grid islands                                          44
ring islands                                          1
ring port islands                                     2
spare cells                                           1,166
spare flops                                           144 (136 on ``clk_eq``,
                                                      8 on ``clk_ring``)
tie cells                                             280
area of the spare cells                               18,601 um2
``clk_eq`` register farthest from an island           143.7 um
``clk_ring`` register farthest from a spare flop      92.5 um
====================================================  ========================

Of the grid islands, 5 were added for ``clk_eq`` registers out of reach, and
3 were dropped. The ring port island ``p1`` was added for two ``clk_ring``
registers of the ring's reset synchronizer.

Budgets
~~~~~~~

The spare flops hang on ungated leaves and switch on each edge of their
clock, so each adds about 4.5 uW of clock power with its share of the tree,
about 13.5 uW for a grid island. The limit of 49 islands follows from the
workload power, which must stay at or under 23.0 mW (see *Power*), where
release 1.3 drew 22.30 mW (run c11). The clock targets of release 1.2 (see
*Clock tree*) hold with the spare flops among the registers.

Spare check
~~~~~~~~~~~

``scripts/spare_check.tcl`` (``make check-spares``) holds a database to the
rules above. CI runs it at the placed stage on the scan-stitched database,
and ``make signoff`` at the routed stage on the database after the timing
ECO.

============  ================================================================
Rule          Condition
============  ================================================================
islands       each island has the cells of its type in the table above and
              at least one ``tielo`` and one ``tiehi`` cell, there is exactly
              one ring island, at least one grid and one ring port island,
              and at most 49 islands
distance      the two distances of *Placement*, 150 um each
connections   each spare cell connected as in *Connections*, with the scan
              enable, scan input and scan output traced through buffers to
              ``scan_en``, to a flop of the same clock or a ``scan_in`` port,
              and to a flop of the same clock or a ``scan_out`` port, and at
              the routed stage each spare flop on a leaf net that a clock
              buffer drives, with at most 8 sinks
ties          each tie cell drives 1 to 8 loads, all spares of its island
record        each cell of the spares stage's record present with the same
              master, location and orientation, no other spare cell, gates
              and tie cells ``dont_touch`` and flops not
============  ================================================================

``make check-spares-probe`` shows the check passing on the correct database
and failing on four damaged copies of it: one with an island removed, one with
a spare flop behind a clock gate, one with a spare flop whose scan input
floats, and one with a tie cell driving 9 loads. CI and ``make signoff`` run
the probe at the same stages as the check.

The status clear of release 1.3, which was added to the 1.2 layout as 21
cells, serves as a test case for the spares. ``make spare-map``
(``scripts/spare_map.tcl``) maps each of its cells onto the spares of run
c15. All 21 cells map. Of these, 19 go onto spares, most of them in the ring
island, and the 2 tie cells need no spare, because they only hold the ``RESET_B`` of
added flops high, which the ties of the spare flops already do. The farthest
spare used stands 133.4 um from the logic that its cell joins, and the two
``and3`` request gates take both ``and3`` cells of the ring island.

Test vectors
------------

The test set in ``tests/cases`` contains 16 synthetic bursts, two TDMA frames
of slots 0 to 7, and the LLR words that the reference model computes for them
under two slot configurations. It is written by ``model/gen_bursts.py`` from a
fixed seed, and you can rebuild it and check it from the repository root::

   python3 model/gen_bursts.py --seed 45002
   python3 model/check_model.py

Every file can be read with ``$readmemh``. The first line is a comment that
names the generator and its command line, and every further line holds one
value in hexadecimal, without addresses.

=========================  =====  ====  ==========================================
File                       Words  Bits  Content
=========================  =====  ====  ==========================================
``bursts.hex``             2368   24    148 samples per burst, burst ``k`` at lines
                                        ``148k`` to ``148k+147``, ``xi`` in bits
                                        11-0 and ``xq`` in bits 23-12
``burst_slot.hex``         16     3     slot of burst ``k`` (``k mod 8``)
``config0.hex``            8      5     configuration of slot ``s`` at line ``s``,
                                        ``tsc`` in bits 2-0 and ``llr_shift`` in
                                        bits 4-3
``config1.hex``            8      5     as ``config0.hex``
``expected_llr_cfg0.hex``  464    24    the 29 output words of burst ``k`` at lines
                                        ``29k`` to ``29k+28``, under ``config0``
``expected_llr_cfg1.hex``  464    24    the same under ``config1``
=========================  =====  ====  ==========================================

Line numbers count from 0 after the comment. A configuration holds for both
frames, so you must apply it before the first burst.

=====  ==========  ===========  ===========
Slot   TSC sent    ``config0``  ``config1``
=====  ==========  ===========  ===========
0      0           0, 2         7, 0
1      1           1, 2         6, 1
2      2           2, 2         5, 3
3      3           3, 2         4, 0
4      4           4, 2         3, 1
5      5           5, 2         2, 3
6      6           6, 2         1, 3
7      7           7, 2         0, 1
=====  ==========  ===========  ===========

Each configuration entry is given as ``tsc, llr_shift``. In ``config1``, each
slot carries the complement of its training sequence code, so its LLRs differ
from those of ``config0`` by more than the shift, and each ``tsc`` bit of each
slot is 0 in one configuration and 1 in the other. With the directed set,
each ``llr_shift`` bit of each slot also takes both values. A change of one
configuration bit therefore alters the output of a burst in that slot.

A burst is built from random data bits, tail bits 0 and the slot's training
sequence, with GMSK approximated by the main pulse of P. A. Laurent, *Exact
and approximate construction of digital phase modulations by superposition of
amplitude modulated pulses (AMP)*. The pulse is folded with a random complex
five-tap channel whose tap powers fall by 6 dB per symbol, and the sample
timing places the strongest five consecutive taps of the result at delays 0
to 4. One co-channel interferer (a GMSK burst with another training sequence
and its own data and channel) and white Gaussian noise are added. The wanted
signal is scaled to an RMS of 600 LSB per branch, and every sample is rounded
and clipped to 12 bits. Bursts 3 and 9 are taken at a carrier-to-interference
ratio of 10 dB and a signal-to-noise ratio of 25 dB, burst 6 at 0 dB and
15 dB, burst 13 at -3 dB and 20 dB, and all others at 5 dB and 20 dB.

A second set in the same formats is held in ``tests/cases/directed`` and is
written by ``python3 model/gen_bursts.py --directed --seed 45002 --bursts 8``.
Its bursts are built as above at carrier-to-interference ratios of 0 to 20 dB
and signal-to-noise ratios of 5 to 10 dB. A burst is kept only if an output
word changes when ``abs(d[h]) >> 9`` is reduced by one, ahead of the limit of
31 in ``mg[h]``, for every negative ``d[h]`` that is an exact multiple of 512,
for hypothesis 23 in the forward recursion and hypothesis 29 in the backward
recursion. Under this change the raw LLR of symbol ``n`` is formed from
``alpha_n[s] + beta_n[s]`` over the odd and the even states, as the trellis
forms it, which equals the LLR step for exact metrics. The fault model stands
for a clip that loses its correction at those exact multiples, which ordinary
bursts seldom reach. Burst ``k`` is sent in slot ``k``, and both
configurations of that slot carry the burst's training sequence code with an
``llr_shift`` at which the change shows. Two noiseless bursts follow the
searched ones, each through a single path of amplitude 600 at a random
carrier phase, the first at lag 3 and the second at lag 4. They are sent in
slots 0 and 1 with those slots' training sequence codes. Neither path
reaches the middle channel tap through the whitening filter, so these bursts
check that the solver constrains the tap at the path's lag. The last data
symbol of the second burst has its only sample beyond the burst, and its
LLR is 0. You can load the
set into the testbench with ``+cases=tests/cases/directed``.

Unit vectors
~~~~~~~~~~~~

For a unit testbench you can dump every intermediate of one burst::

   python3 model/saic_model.py dump tests/cases BURST [--config 1] [--hex-dir DIR]

The first line names the burst, its slot, ``tsc`` and ``llr_shift``. Every
other line reads ``NAME PASS INDEX VALUE``, with the pass number in decimal
(0 for the burst's final output), the index in decimal and the value in
hexadecimal, two's complement at the width below. The solver's intermediates
carry their names from the solver rules, except that the forward
substitution's ``y`` is called ``solve_y``. With ``--hex-dir`` the same values
are also written as one ``$readmemh`` file per quantity and pass
(``R_pass1.hex``, ``taps_pass1.hex``, ``alpha_pass1.hex``, ``llr_words.hex``
and so on). Where the index does not start at 0, the file begins with an
``@`` address, so that ``alpha`` and ``beta`` load at their symbol address.

=============================  =====  ==============================================
Name                           Bits   Index and content
=============================  =====  ==============================================
``sym``                        4      ``n`` (0-147), the bit ``b[n]`` used in the
                                      correlation
``R``                          40     element ``e`` (0-90)
``sh``                         8      0, the block exponent
``score``                      24     ``m`` (0-4), the score of tap ``m``
``tap``                        8      0, the constrained tap ``t``
``A``, ``U``, ``L``            24     ``12p+q``, unused entries 0
``b``, ``D``, ``r``            24     ``p`` (0-11)
``solve_y``, ``v``, ``u``      24     ``p`` (0-11)
``kd``                         8      ``p`` (0-11)
``taps``                       16     tap address (0-12)
``y``                          16     ``n`` (0-147), whitened sample
``alpha``, ``beta``            256    ``n`` (2-147), state ``s`` in bits ``16s+15`` to
                                      ``16s``
``raw``                        16     ``n`` (3-147), raw LLR
``dec``                        4      ``n`` (3-147), hard decision ``b[n]``
``llr``                        6      output index ``k`` (0-115), pass 0
``llr_words``                  24     output word ``w`` (0-28), pass 0
=============================  =====  ==============================================
