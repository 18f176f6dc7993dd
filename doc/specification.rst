Warehou-NPD detector specification
==================================

Warehou-NPD is the data detector of a two-dimensional magnetic recording disk
controller. On every rising edge of the 800 MHz detector clock ``det_clk`` it
takes two 8-bit equalized samples and four neighbor-track decision bits, and
it delivers two decided bits, so a continuous stream runs at 1.6 Gb/s. The
detector is a 16-state radix-4 Viterbi detector. Its branch metrics whiten
pattern-dependent noise with predictor taps, a mean and a variance class read
from tables per on-track condition and neighbor context, and an LMS unit
adapts those tables from the final decisions. A 144-bit bus of the read-path
decoder passes through the block in exactly two cycles. The host configures
the block over a 32-bit AHB-Lite slave on the 200 MHz fabric clock
``fab_clk``.

The block is one flat level in ASAP7 with about 75,000 synthesized cells and
11 register-file macros. This document defines the function bit-exactly. The
reference model (``model/npd_model.py``) follows it and produces every result
that the testbench checks. Ports, registers and the outcome of colliding
requests are in :doc:`interface`, and the physical plan is in
:doc:`floorplan`.

Notation
--------

Bits are 0 or 1. Samples and decisions are numbered in time, and sample *n*
belongs to decision bit *b(n)*. The NRZ value of a bit is *x(n) = 2 b(n) - 1*.
Pair *m* holds samples *2m* (slot 0, ``sample_data[7:0]``) and *2m+1* (slot 1,
``sample_data[15:8]``). Samples are two's complement. ``>>>`` is an arithmetic
shift right, ``clamp(a, lo, hi)`` limits *a* to the range, and ``sign(a)`` is
-1, 0 or +1.

Only valid pairs count in this numbering. A cycle without a valid pair is a
gap, and gaps leave every history in the detector unchanged. The survivors
still move on in a gap (see `Survivors and decisions`_), so the pairs ahead of
a gap are decided with a shorter merge depth, and their decisions can differ
from those of the same stream without the gap.

Target and trellis
------------------

The upstream equalizer shapes the channel to a monic five-tap target
*h(D) = 1 + h1 D + h2 D^2 + h3 D^3 + h4 D^4*, the form used in "An Infinite
Impulse Response Equalizer for Magnetic Recording Channels" (section
"Simulation Results and Discussions"), where *1 + 2D - 2D^3 - D^4* is the
longitudinal example. The target's memory of four bits gives the 16 trellis
states. The predictor and its monic constraint follow "NPML detection with
IIR equalization target" (sections II and III): the noise that the
equalizer colors is whitened by a short predictor before the metric is
formed.

The state before pair *m* is *S = b(2m-1) + 2 b(2m-2) + 4 b(2m-3) +
8 b(2m-4)*, so bit 0 of a state is its newest bit. A radix-4 step takes the
two input bits *b(2m)* and *b(2m+1)* and moves to

    *S' = b(2m+1) + 2 b(2m) + 4 (S & 1) + 8 ((S >> 1) & 1)*.

The four predecessors of *S'* are *P(j) = (S' >> 2) + 4 j* for *j* = 0 to 3.
Every state also keeps a candidate bit *q(S)*, the newest real path bit
older than the state's own four (*b(2m-5)* on its survivor). The candidate is
a register of its own. It is never read from a survivor position, because a
survivor position can hold filler after a gap.

Conditions and contexts
-----------------------

The on-track condition of sample *n* is formed from three of its newest
bits,

    *c(n) = 4 b(n) + 2 b(n-1) + b(n-3)*.

These are the bits of the target's three largest taps that include the
newest one. *b(n-2)* has no tap in *1 + 2D - 2D^3 - D^4*, so leaving it out
costs nothing, and *b(n-4)* is left to the mean and variance of each
condition. A condition of the three newest bits would leave a tap of weight
2 unresolved, and the reference model then missed many bits even on a
stream without noise, which is why the condition skips a bit.

A five-tap target gives 32 expected levels per sample, while the 16 lanes
with two candidates resolve four bits of each sample. A target whose *D^2*
tap is not zero therefore has a tap that the metric treats as noise. On a
noiseless stream with the start tables of the reference model, the example
target and targets with *D^2* taps of +1 and +2 give no bit errors in 2,000
bits, while taps of -1 and -2 give 180 and 333. Resolving every bit would
take 32 metrics per slot, a lane structure other than the one fixed for this
block, so the detector is specified for targets whose *D^2* tap is 0 or
positive.

In a step from predecessor *P(j)* into *S'*, slot 0 has
*c0 = 4 ((S' >> 1) & 1) + 2 ((S' >> 2) & 1) + (j & 1)*, because *b(2m-3)* is
bit 2 of the predecessor, and slot 1 has *c1 = 4 (S' & 1) + 2 ((S' >> 1) & 1) +
((S' >> 3) & 1)*. Both slots take the candidate *q(P(j))*, so the candidate
is *b(n-5)* for slot 0 and *b(n-6)* for slot 1.

Each neighbor word carries one bit of the upper and one of the lower
adjacent track for each slot (see :doc:`interface`). The neighbor context of
sample *n* is

    *k(n) = 8 u(n) + 4 l(n) + 2 u(n-1) + l(n-1)*,

where *u* and *l* are the upper and lower neighbor bits aligned with sample
*n*. For slot 0, *u(n-1)* and *l(n-1)* come from slot 1 of the previous valid
pair.

The active head and zone set ``SET`` (two bits, a register) is sampled with
each pair. A table entry is addressed by set, context and condition:

    *index = 128 set + 8 k + c*, 0 to 511.

Table entry
-----------

An entry is 32 bits. ``NUM_TAPS`` (*T*, 1 to 3, 1 in this build) sets how
many predictor taps it holds. Fields are packed from bit 0 upward, and the
bits above the last field are reserved (stored, read back as written, and
ignored by the datapath).

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - format
     - meaning
   * - tap *j* (*j* = 1 to *T*)
     - ``[6j-1 : 6j-6]``
     - signed 6 bits, value / 32
     - predictor coefficient *p_j* for sample *n-j*
   * - mean
     - ``[6T+7 : 6T]``
     - signed 8 bits, sample units
     - mean *mu* of the whitened sample for this condition
   * - variance class
     - ``[6T+12 : 6T+8]``
     - unsigned 5 bits
     - *v*, noise variance *2^(v/4)* in sample units squared

With *T* = 2 the entry uses bits 24:0, with *T* = 1 bits 18:0 and with
*T* = 3 bits 30:0.

Branch metric
-------------

For sample *n* in condition *c*, with entry *(p, mu, v)* for that condition,
context and set, and the configuration register ``CAND_WEIGHT`` *kappa*
(signed 6 bits), the detector forms for each candidate value *q*:

::

    z      = 32 y(n) - sum over j = 1..T of p_j y(n-j)
    r32(q) = z - 32 mu - 32 kappa (2q - 1)
    r(q)   = clamp((r32(q) + 16) >>> 5, -255, 255)
    m(q)   = min(1023, ((r(q) * r(q) * SCALE[v]) >> 5) + LOGVAR[v])

*z* fits 17 bits, *r32* 16 bits and the metric 10 bits. The candidate term
stands for the oldest path bit, whose contribution the predictor's view of
the target makes the largest outside the condition. The host sets
*kappa* from the target and the taps, and 0 turns it off.

``SCALE[v]`` is *round(256 x 2^(-v/4))*, the inverse variance with 8
fractional bits, and ``LOGVAR[v]`` is *round(8 ln(2) v / 4)*, the log-variance
term at the same weight of 8 per unit of *r^2 / sigma^2*:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - v
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - SCALE
     - 256
     - 215
     - 181
     - 152
     - 128
     - 108
     - 91
     - 76
     - 64
     - 54
     - 45
     - 38
     - 32
     - 27
     - 23
     - 19
   * - LOGVAR
     - 0
     - 1
     - 3
     - 4
     - 6
     - 7
     - 8
     - 10
     - 11
     - 12
     - 14
     - 15
     - 17
     - 18
     - 19
     - 21
   * - MEDIAN
     - 0
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 2
     - 2
     - 2
     - 3
     - 3
     - 4
     - 4
     - 5
     - 6

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - v
     - 16
     - 17
     - 18
     - 19
     - 20
     - 21
     - 22
     - 23
     - 24
     - 25
     - 26
     - 27
     - 28
     - 29
     - 30
     - 31
   * - SCALE
     - 16
     - 13
     - 11
     - 10
     - 8
     - 7
     - 6
     - 5
     - 4
     - 3
     - 3
     - 2
     - 2
     - 2
     - 1
     - 1
   * - LOGVAR
     - 22
     - 24
     - 25
     - 26
     - 28
     - 29
     - 30
     - 32
     - 33
     - 35
     - 36
     - 37
     - 39
     - 40
     - 42
     - 43
   * - MEDIAN
     - 7
     - 9
     - 10
     - 12
     - 15
     - 17
     - 21
     - 24
     - 29
     - 35
     - 41
     - 49
     - 58
     - 69
     - 82
     - 98

``MEDIAN[v]`` is *round(0.455 x 2^(v/4))*, the median of *r^2* for a
Gaussian residual of that variance, and is used only by the LMS unit.

Sample history
--------------

The predictor reads *y(n-1)* to *y(n-T)*. For slot 1 these are slot 0 of the
same pair and then earlier valid pairs. For slot 0 they come from earlier
valid pairs only. After reset every history value is 0, and so is the
neighbor history (*u* and *l* of the sample before the first).

Add-compare-select
------------------

Sixteen lanes, one for each slot and condition, deliver *m(0)* and *m(1)* of
their slot's sample every cycle, 32 metrics in all. For a valid pair the
detector computes, for each state *S'* and predecessor *j*,

    *M(j) = PM(P(j)) + m0[c0(j)](q(P(j))) + m1[c1](q(P(j)))  mod 2^14*,

where ``m0`` and ``m1`` are the metrics of slot 0 and slot 1. Path metrics are
14-bit unsigned and wrap. *a* is less than *b* when bit 13 of
*(a - b) mod 2^14* is set. The spread of the path metrics stays below 4,092,
two steps of the largest pair metric (2,046), so every comparison that the
detector makes is well inside the 8,192 that the wrap allows. The winner is
chosen by a fixed tree, so that ties are defined:

::

    w01 = (M(1) < M(0)) ? 1 : 0
    w23 = (M(3) < M(2)) ? 3 : 2
    w   = (M(w23) < M(w01)) ? w23 : w01

The state then takes *PM'(S') = M(w)*, *q'(S') = w & 1* (the bit *b(2m-3)*
of the winning predecessor) and the survivor of *P(w)* shifted by two.

Path metrics and candidates reset to 0. For a gap, path metrics and
candidates keep their values.

Survivors and decisions
-----------------------

Each state keeps a survivor of 64 bits, position 0 the newest. In a valid
step, the new survivor of *S'* is the winning predecessor's survivor moved up
by two places, with *b(2m+1)* in position 0 and *b(2m)* in position 1. In a
gap, every survivor moves up by two places with filler bits (0) in positions
0 and 1. A 32-entry valid record moves with the survivors, so the pair in
positions 63:62 is known to be real or filler.

Decisions are read from the survivor of the best state, the state with the
smallest path metric (best-state decoding). ``decision_bits[0]`` is its
position 63, the older bit (slot 0), and ``decision_bits[1]`` is position 62.
``decision_valid`` is the valid record of that pair, so filler leaves with
``decision_valid`` low. The best state is found among the path metrics that
go with that step of the survivors, with the order and the tree of the
add-compare-select. For each group *g* = 0 to 3, the tree over states *4g* to
*4g+3* (state *4g+j* in place of *M(j)*) gives the group winner, and the same
tree over the four group winners (group *g* in place of *M(g)*) gives the best
state. Ties therefore go to the lower index. After reset every path metric is
0, so the best state is 0.

A burst that ends in a long gap shows why state 0 is not good enough. While
the survivors move on with filler, the path metrics hold, so the last real
pairs of the burst reach positions 63:62 with no later sample behind them.
The newest bits of state 0 are 0000 by definition, and its survivor would give
them as zeros. The best state's survivor gives the maximum-likelihood
decisions of the trellis as far as it goes.

The exchange runs one cycle behind the add-compare-select, so that the
path-metric loop ends at its own registers. The winner *w* of every state and
the pair's valid bit are registered with the path metrics on edge 8, and the
survivors take the step on edge 9 from those registers. Positions 61:0 are
stored for every state. In a continuous stream the newest four equal the
state index, but after a gap they hold filler while the state still holds the
last real bits, so they can't be left implicit. On edge 40 every state
registers its positions 63:62, from positions 61:60 of the predecessor that
its registered winner names (of the state itself in a gap), together with the
valid record of that pair. The path metrics that go with this step are those
written on edge 39. The search runs beside it in two registered stages: the
four group winners and their path metrics on edge 40, and the best group with
the pair of each group winner on edge 41. The output register takes the best
group's pair on edge 42.

Pipeline and latency
--------------------

Every stage runs on every cycle and carries its pair's valid bit, so the
latency is fixed. Counting the edge that registers a pair at the ports as
edge 1:

.. list-table::
   :header-rows: 1

   * - edge
     - register that the pair reaches
   * - 1
     - port registers (samples, neighbor word, valid)
   * - 2
     - table macros latch the read address (set, context from the skew FIFO)
   * - 3
     - entry registers (macro data comes 218 ps after edge 2)
   * - 4
     - predictor products
   * - 5
     - residuals *r(0)* and *r(1)*
   * - 6
     - squares
   * - 7
     - branch metrics (scale and log-variance added, saturated)
   * - 8
     - path metrics, candidates and winner decisions
   * - 9
     - survivor positions 1:0
   * - 39
     - survivor positions 61:60
   * - 40
     - positions 63:62 of every state, and the four group winners of the
       best-state search
   * - 41
     - best group, and the pair of each group winner
   * - 42
     - ``decision_valid`` and ``decision_bits`` output registers
   * - 43
     - receiver

The latency is 42 cycles, from edge 1 to the receiver's edge 43, at the limit
of 42.

Input alignment
---------------

Neighbor words come with their own valid and usually lead the samples by a
few words. A neighbor word registered at the ports on edge *e* enters a
16-word skew FIFO on edge *e+1*. A valid pair registered on edge *t* reads the
FIFO on edge *t+1* and takes the oldest word that entered on or before edge
*t*, so a word must arrive at least one cycle ahead of its pair.

The FIFO reports an error on the edge that finds it, and the status bits and
``LMS_EN`` change on that same edge. If the FIFO is empty when a pair reads
it, the pair uses a word of zeros, and ``FIFO_UNDERFLOW`` and ``ALIGN_LOST``
are set and ``LMS_EN`` is cleared on edge *t+1*. A word that arrives while 16
words are held (after the same edge's read) is dropped, and ``FIFO_OVERFLOW``
and ``ALIGN_LOST`` are set and ``LMS_EN`` is cleared on the edge at which it
would have entered. One lost or extra word misaligns every later context,
and the FIFO can't realign itself. A word lost or added upstream that causes
neither error is not detected. While ``ALIGN_LOST`` is set, a write to
``CTRL`` leaves ``LMS_EN`` at 0 whatever it writes.

The host realigns the streams with a flush. On the edge at which the
detector acts on a ``CTRL`` write with ``FIFO_FLUSH`` = 1, the FIFO becomes
empty. The words it holds and a word entering on that edge are dropped
without setting ``FIFO_OVERFLOW``, and a pair that reads on that edge still
takes its word first. ``FIFO_LEVEL`` reads 0 after the flush. The flush
clears ``ALIGN_LOST`` on the same edge, but the write is judged with
``ALIGN_LOST`` as it was before that edge, so a write of ``FIFO_FLUSH`` and
``LMS_EN`` together while the flag is set leaves ``LMS_EN`` at 0. An error on
the flush edge itself (only an underflow can fall there) wins and leaves
``ALIGN_LOST`` set, while the flag of an error on any earlier edge is
cleared. A flush does not touch path metrics, survivors, histories (the
neighbor history included), ``SET``, ``CAND_WEIGHT`` or the tables.

A cycle is misaligned from the edge of an underflow or overflow through the
edge of the flush that ends it, so the pair that reads the FIFO on the flush
edge is misaligned too. A mark of each misaligned cycle follows its record
through the delay line, and no pair read in a misaligned cycle adapts the
tables (see LMS adaptation). The LMS unit therefore never trains on a context
that the FIFO has found wrong, however soon the host enables LMS again after
the flush, and the host needs no wait of its own.

A typical recovery after an overflow goes as follows. The host reads
``STATUS`` = 0x1005 (``FIFO_OVERFLOW``, ``ALIGN_LOST``, 16 words), has the
upstream stop both streams, writes ``CTRL`` = 0x2 and clears the sticky bit
with ``STATUS`` = 0x1. The upstream then restarts both streams together, with
the neighbor words ahead as after a detector reset, and the host writes
``CTRL`` = 0x1 to enable LMS again. Pairs read in misaligned cycles may
still reach the LMS input after that write, and are skipped.

The delay line holds, for each cycle, the two samples, the neighbor word,
the set and the valid bit (23 bits), two cycles to a 46-bit word of the
32x46 macro. It delivers each cycle's record to the LMS unit exactly 64
cycles after edge 1. It writes a word every second cycle and reads a word
every second cycle, one cycle ahead of the write to the same row, so no row
is read on the edge that rewrites it. Registers after the read make up the
early read. The word has no spare bit, so the mark of a misaligned cycle runs
beside the delay line in a line of 64 registers.

Tables
------

Three copies of the table are kept, all on ``det_clk``:

.. list-table::
   :header-rows: 1

   * - copy
     - macros
     - organisation
   * - slot 0
     - four fakeregfile_64x64
     - macro *k* holds conditions *2k* (bits 31:0) and *2k+1* (bits 63:32);
       row = *16 set + k(n)*
   * - slot 1
     - four fakeregfile_64x64
     - the same as slot 0
   * - master
     - two fakeregfile_128x64
     - macro = *index[8]*, row = *index[7:1]*, half = *index[0]*

Each slot reads its four macros every cycle at its own row, 256 bits, with
the set and context of its own sample. Every table write goes to the master
and to both slot copies on the same edge. The write data nets carry the
32-bit entry to both halves of every macro and the write mask selects the
half.

The read and write clock pins of a macro have their own clock buffers, so a
read of a row on the edge that writes it can return old, new or mixed bits
under the write mask. Each slot compares its read row with the write row on
the edge that latches its read address. On a match, the written entry is
taken from a register that holds the write data, in place of that half of the
macro word (the condition names the macro and the half). A detection read on
the edge that writes an entry therefore returns the new entry. The master
copy never uses a half that is written on the edge that reads it, because the
LMS unit forwards the written entry instead.

Table contents are not reset, and the host must load all entries that the
stream can address before it starts detection.

LMS adaptation
--------------

The LMS unit updates at most one entry per cycle from the delayed samples
and the final decisions. Decisions are delayed by 23 cycles so that each
pair's decision bits meet its delayed samples at the LMS input register on
edge 65 (64 cycles after edge 1). The *i*-th valid pair after reset that
reaches the LMS input (counting from 0) adapts slot *i mod 2*; the other
sample of the pair is not used.

An update uses the sample *n* of pair *m*, its condition *c(n)*, the
candidate that the trellis gave the pair, *q = b(2m-5)*,
context *k(n)*, the set of its pair and the history *y(n-1)* to *y(n-T)*, all
from the decisions and the delayed records. It is skipped when ``LMS_EN`` is
0 after edge 65, which registers the pair at the LMS input, when any of the
four cycles at the LMS input up to and including its own (pairs *m-3* to *m*,
in cycles) held no valid pair or a pair read in a misaligned cycle, or when
that cycle's slot was taken by a host table access. A pair read in a
misaligned cycle still counts for the slot of the pairs after it. The
update is a sign-sign LMS step on the entry *(p, mu, v)*:

::

    e    = sign(r32(q))                 from the formula of the branch metric
    p_j' = clamp(p_j + e sign(y(n-j)), -32, 31)      for j = 1..T
    mu'  = clamp(mu + e, -128, 127)
    v'   = v + 1  if r(q)^2 > MEDIAN[v] and v < 31
           v - 1  if r(q)^2 < MEDIAN[v] and v > 0
           v      otherwise

The step uses ``CAND_WEIGHT`` as it stands after edge 65. Reserved bits keep their values. The variance step holds *MEDIAN[v]* at the
median of *r^2*, which for a Gaussian residual is *0.455 sigma^2*.

Updates take effect in order. The update of a pair registered on edge *t*
writes all three copies on edge *t+69*, and it starts from the entry as left
by every earlier update and host write, including those still in flight
(the unit forwards them). A detection read on edge *t+69* itself returns the
new entry, so the pair registered on edge *t+68* and every later pair see it,
and the pair registered on edge *t+67* and every earlier pair see the old
one.

Host table accesses use the same pipeline. When a request reaches the
detector domain, the table access takes the LMS input slot of the next
cycle, whose update is dropped. A host write replaces the whole entry, lands
on all three copies in order with the updates around it, and later updates
start from it. A host read returns the entry as left by every earlier update
and write.

Decoder bus
-----------

``decoder_in_valid`` and ``decoder_in_data`` pass through two free-running
register stages to ``decoder_out_valid`` and ``decoder_out_data``. A word
registered on edge 1 is registered by the receiver on edge 3, a latency of
exactly two cycles. The valid bit is 0 while the detector domain is in reset,
and the data is not reset.

Configuration and clock domains
-------------------------------

The AHB-Lite slave runs on ``fab_clk``. It holds the address, write data and
direction of a transfer and passes them to the detector domain with a
four-phase request and acknowledge handshake through two-flop synchronizers.
The detector domain samples the held values when the synchronized request
rises, performs the register or table access, holds the read data and raises
the acknowledge. The two clocks are asynchronous, and only these signals and
``det_ready`` cross:

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - request
     - fab_clk
     - det_clk
     - two-flop synchronizer
   * - acknowledge
     - det_clk
     - fab_clk
     - two-flop synchronizer
   * - ``det_ready``
     - det_clk
     - fab_clk
     - two-flop synchronizer, reset to 0
   * - held address, write data, direction
     - fab_clk
     - det_clk
     - held while the request is high, sampled after it is synchronized
   * - held read data
     - det_clk
     - fab_clk
     - held while the acknowledge is high, sampled after it is synchronized

If the request falls before the detector has finished an access, as after a
fabric reset, the detector still completes the access but raises no
acknowledge, so that a late acknowledge can't be taken as the answer to the
bridge's next request.

The detector acts on a register write on one ``det_clk`` edge, the second
after the synchronized request rises. Every bit of the write takes effect on
that edge, and the rules for a ``CTRL`` or ``STATUS`` write that meets a skew
FIFO error (see Input alignment) refer to it.

The detector domain keeps ``det_ready``. It is cleared by a detector reset
and set again 16 cycles after the reset ends, once the synchronized request
reads low. The detector acts only on a rising request while ``det_ready`` is
set. The register map, the error responses and the reset rules are in
:doc:`interface`.

Resets
------

``det_rst_n`` and ``fab_rst_n`` are active low and synchronous to their own
clock. Each is registered once at the boundary, and that register resets its
domain. No flip-flop has an asynchronous reset, because no ASAP7 scan
flip-flop has one. A detector reset clears the path metrics, candidates,
histories, the skew FIFO, the pipeline valid bits, the status bits and the
configuration (``LMS_EN`` off, ``SET`` and ``CAND_WEIGHT`` 0). It leaves the
table macros as they were. A detector reset acts on the edge after the first
one that samples ``det_rst_n`` low. A table write due on or before that edge
completes, and later ones in flight are lost. A fabric reset clears the
bridge only.

Clock gates and scan
--------------------

Clock gates sit behind a wrapper around the ASAP7 ICGx1 cell, whose test
enable is ``scan_enable``, so every gate is open during shift. Gates serve
the lane sample histories, path metrics and candidates (enabled by the pair
valid), the LMS pipeline (enabled while it holds an update or host access)
and the configuration registers. Port registers are never behind a gate.

The scan ports ``scan_enable``, ``scan_in[7:0]`` and ``scan_out[7:0]`` are in
the RTL, with the outputs tied low. The flow replaces every flip-flop with a
scan flip-flop and stitches eight chains by location: chain 7 holds the
``fab_clk`` flip-flops and chains 0 to 6 the ``det_clk`` ones, so no chain
mixes clocks and no lockup latch is needed.

Size
----

The branch-metric array sets most of the area. The plan estimated 49,000
synthesized cells at two predictor taps, and ``NUM_TAPS`` is set within 1 to
3 to come nearest that figure. One tap comes nearest (:doc:`../runs/sizing`),
and the block is built with ``NUM_TAPS`` = 1. Synthesis of the frozen RTL
(``make synth``, closure run) gives 74,899 cells by unit, and 73,998 cells
(9,227 um²) in the flat netlist, once the buffers at the module boundaries
are gone. Yosys counts them before placement, so they are estimates.

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
     - synthesized cells
     - area (um²)
   * - branch-metric array (16 lanes and their sample copies)
     - 36,000
     - 36,967
     - 4,555
   * - add-compare-select
     - 6,000 with the survivors
     - 24,445
     - 2,881
   * - survivor exchange and best-state search
     - (above)
     - 5,891
     - 876
   * - LMS adaptation
     - 3,500
     - 2,919
     - 407
   * - input alignment and table read
     - 1,500
     - 3,080
     - 397
   * - AHB bridge and configuration registers
     - 1,500
     - 965
     - 121
   * - decoder bus
     - 500
     - 580
     - 97
   * - total, with the top level's own cells
     - 49,000
     - 74,899
     - 9,342

The add-compare-select is about four times its estimate, and it alone
accounts for most of the difference. The radix-4 loop closes in one 1.25 ns
cycle, so every state compares its four candidates in all six pairs at once
instead of in a tree, the candidate sums use parallel-prefix carries, each
candidate register is kept in four copies to cut its fan-out, and ABC maps
the loop for delay with a tighter target than the rest. Each of these costs
cells to save depth. Nothing was added to reach a size and no function was
cut, so the measured count stands in place of the plan's.

The block is signed off as one flat level, so there is no hierarchy whose
levels would need a flat timing run across them, and the whole IR-drop
limit of 2% belongs to this level.

The outline is a 1.6:1 rectangle at 52% utilization of the cells and macros
after the clock tree and hold repair. In the first full pass (RTL of commit
b92e75f, :doc:`../runs/first_full_pass`) synthesis gave 9,203 um² of cells,
the scan flip-flops added 364 um², and the clock tree with its repair, 2,512
hold buffers among them, brought the cells to 10,376 um², 8.5% more. With
the 2,537 um² of the register files that is 12,913 um², so 52% needs a core
of 12,913 / 0.52 = 24,833 um². The core is inset 1.08 um (four rows) on every
side and made of whole rows (0.27 um) and sites (0.054 um). A core of 460
rows and 3,703 sites, 199.96 × 124.20 um (24,835 um²), gives 52.0%, and the die
is then 202.12 × 126.36 um (25,540 um², 1.600:1). This outline is part of the
limits (a die of 25,280 to 25,600 um²), and the flow settings give the core as
3,703 sites by 460 rows. The floorplan stage still prints its own estimate
from the synthesized area with a 12% allowance (204.9 × 128.1 um for the
closure run), which is how the first full pass was sized (204.71 × 127.98 um,
where the same cells filled 50.7% of the core).
