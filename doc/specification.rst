Itaugua-TDEC specification
==========================

Itaugua-TDEC is the 8-VSB equalizer and ATSC-M/H turbo decoder block of a
handheld mobile-TV demodulator. It takes one 10-bit real sample per symbol
from the front end's carrier and timing recovery, equalizes it with a
decision-feedback equalizer, and decodes the serially concatenated code on it
with an inner and an outer soft-in soft-out decoder (SISO). The decoded bytes
and a status packet per block leave on the east edge for the Reed-Solomon
frame decoder.

The block is one flat level, ``tdec``, in sky130hd with seven
``sky130_sram_1kbyte_1rw1r_8x1024_8`` macros, one 86.10 MHz clock (``clk``,
11.61 ns, eight clocks per symbol) and full scan. Every register is clocked by
the rising edge of ``clk``.

This document is the reference for the RTL, the reference model in
``model/`` and the testbench. Port timing and packet formats are in
:doc:`interface`.

Data flow
---------

.. code-block:: text

   in_* --> ingress --> equalizer --> symbol buffers u_sym0..2
                                          |
                                          v
                     +------------ inner SISO <------+
                     |                               |
                     v                               |
              extrinsic pages u_ext0..3 <--> interleaver
                     ^                               |
                     |                               v
                     +------------ outer SISO -------+--> byte packer --> out_*

A block is 1,024 symbols and arrives in 8,192 cycles. The equalizer writes
one 6-bit soft symbol per symbol into one of three symbol buffers. After the
block has ended, the two SISOs run five inner-outer iterations on it (ten
passes), exchanging 8-bit extrinsic values through the block's two extrinsic
pages. The last outer pass gives the decoded bits, which the byte packer sends
out a fixed number of cycles after the block's last symbol. Two blocks are in
flight at any time, one in each SISO.

Constants
---------

The names below are used by the RTL, the model (``model/params.py``) and the
testbench.

=====================  =======  ==================================================
Name                   Value    Meaning
=====================  =======  ==================================================
``BLOCK_SYMBOLS``      1,024    symbols per block
``SYMBOL_CYCLES``      8        cycles per symbol at the nominal sample rate
``FF_TAPS``            24       feedforward taps
``FB_TAPS``            48       feedback taps (parameter, 48 to 96 in steps of 8)
``CURSOR``             10       feedforward tap that holds the cursor
``SLOT_DELAY`` (D)     192      cycles from a block's last sample to its slot 0
``SLOT_LENGTHS``       8,192    slots 0 to 4: 1,638, 1,638, 1,638, 1,639 and 1,639 cycles, repeated for slots 5 to 9
``BYTE_DELAY`` (P)     256      cycles from the start of slot 9 to the first data byte
``LATENCY``            15,193   D + slots 0 to 8 (14,745) + P
``MIN_GAP``            7        fewest cycles between two accepted samples
``MAX_WAIT``           8        most cycles an accepted sample waits for the equalizer
``FLUSH_SLACK``        136      extra cycles a following sample may take before a flush
``WINDOW_END``         8,320    latest end of a block after the previous accepted one
``RESUME_INTERVAL``    14,745   earliest end after it that leaves the slot structure
``PASS_LIMIT``         1,500    cycles a pass may take, from its slot's start
``WINDOW``             32       trellis steps per window, both SISOs
``STREAMS``            12       trellis streams of the inner code
``ITERATIONS``         5        inner-outer iterations per block
``STATUS_BYTES``       8        bytes in a status packet
=====================  =======  ==================================================

Clocking and reset
------------------

``clk`` runs at 86.10 MHz in mode ``func``. In mode ``shift`` the same port
carries the 25 MHz scan clock ``scan_clk``. The front end's symbol clock is
not locked to ``clk``: 86.10 MHz is 24 ppm above eight times 10.762238 Msym/s,
so samples arrive eight cycles apart with a nine-cycle gap about once every
5,000 symbols. While the sampling instant drifts across a ``clk`` edge, the
timing recovery's jitter can move single samples to either side of it, so
that gaps of nine and seven cycles alternate (9, 7, 9, 7) for a while where
one nine-cycle gap would be ideal. Both gaps are normal input.

``rst_n`` asserts asynchronously and is released through the two-flop
synchronizer ``tdec_reset_sync``. With ``test_mode`` high the internal reset
follows ``rst_n`` directly. The design has one clock domain, so a reset clears
the whole block: blocks in flight are lost, the equalizer returns to its
initial coefficients, the configuration returns to its defaults and the
sequence number restarts at 0. The SRAMs are not cleared. No SRAM word is read
before it has been written after reset (see `Memories`_).

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind the wrapper
``tdec_clock_gate``. Their test enable is ``scan_en``, so that every gated
register shifts in scan mode. Registers behind a clock gate carry no reset:
the synchronizer's output can start low and then never falls, so a gated
register with an asynchronous reset would see neither a clock nor a reset
edge. The reset state of gated storage is set from the free-running clock
instead (the equalizer's first sequence after reset writes the initial
coefficients, and a count of sequences since reset masks delay-line entries
that were never filled).

Ingress and configuration
-------------------------

The input flops sit directly behind the pins. A word with ``in_valid`` high
and ``in_cfg`` low is a sample, and one with ``in_cfg`` high is a
configuration word. ``in_sync`` is read only with a sample and marks the first
symbol of a block.

Sample rules
~~~~~~~~~~~~

* A sample is accepted when it is sampled at least ``MIN_GAP`` (7) cycles
  after the previous accepted sample and the previous accepted sample has
  started its equalizer sequence at or before that edge (see `Sequence
  start`_). Otherwise it is dropped, together with its ``in_sync``, and the
  block being received is marked with a spacing error and will be discarded
  at its end. Every accepted sample therefore waits at most ``MAX_WAIT`` (8)
  cycles for the equalizer.
* A sample with ``in_sync`` starts a new block at position 0. If the previous
  block had fewer than 1,024 samples it is discarded (early sync).
* The 1,024th sample of a block ends it. The block is then offered to the
  scheduler (see `Block acceptance`_).
* The spacing is measured from the previous accepted sample. The first sample
  after reset is never dropped. A dropped sample has no other effect: it does
  not set ``outside`` and does not count as a sample that follows a block
  (see `Flush`_).
* A block with a spacing error goes on counting accepted samples and ends at
  its 1,024th sample or at an early sync, and is discarded once. If an early
  sync ends it, both reasons are reported.
* The samples of a block that is discarded later are still equalized as block
  symbols, so adaptation and the training reference apply to them, and a
  pending ``eq_restart`` is used by that block.
* Samples that belong to no block (before the first ``in_sync`` after reset,
  or after the 1,024th sample without a new ``in_sync``) still pass through
  the equalizer, because its filters need them, but their soft symbols are not
  written. They set the flag ``outside`` in the next status packet.

Configuration words
~~~~~~~~~~~~~~~~~~~

A configuration word is stored as pending and takes effect for the block that
starts with the next ``in_sync``, for the equalizer from that block's first
soft symbol on (the equalizer's output lags its input by ``CURSOR`` samples).
The tags, fields and defaults are given in :doc:`interface`.

Equalizer
---------

The equalizer is a decision-feedback equalizer with ``FF_TAPS`` feedforward
taps on the samples and ``FB_TAPS`` feedback taps on past decisions. It is
time-multiplexed over the eight clocks of a symbol, three feedforward and
``FB_TAPS/8`` feedback taps a clock, and runs one eight-clock sequence for
each accepted sample and each zero sample of a flush.

Sequence start
~~~~~~~~~~~~~~

Times below are pin edges: a sequence that starts at edge s is the one that a
sample sampled at s would start at once, and the equalizer is free at edges s
+ 8 and later. An accepted sample sampled at edge a starts its sequence at
``max(a, s' + 8)``, where s' is the start of the previous sequence of a real or
zero sample. Until then it waits in a one-entry holding register, at most
``MAX_WAIT`` cycles by the sample rules, and a sample that waits starts ahead
of any zero sample. So the sequences of real samples keep their order and
start at least eight cycles apart, whatever the gaps at the pins.

Arithmetic
~~~~~~~~~~

Let ``x[n]`` be the n-th sample into the equalizer (10-bit two's complement,
level L of the 8-level alphabet nominally at 32 L) and ``m = n - CURSOR`` the
symbol whose output is computed with sample n. All shifts are arithmetic
(floor), all products exact.

* ``acc_ff = sum(c[k] * x[n-k], k = 0..23)``, ``y_ff = acc_ff >>> 14``.
* ``acc_fb = sum(b[j] * d[m-j], j = 1..FB_TAPS)``, ``y_fb = acc_fb >>> 8``.
* ``y[m] = sat12(y_ff - y_fb)``, range -2,048 to 2,047.
* Slicer: ``q[m] = clamp(2 * floor(y[m] / 64) + 1, -7, 7)``.
* Reference ``d[m]``: the training level ``t[p]`` at block position p in a
  training block, else ``q[m]``. The feedback taps use ``d``.
* Error ``e[m] = sat10(32 * d[m] - y[m])``, range -512 to 511.
* Soft symbol ``s[m] = sat6((y[m] + 4) >>> 3)``, range -32 to 31, so that
  level L sits at 4 L.

``c[k]`` and ``b[j]`` are 16-bit signed and saturate. Initial values are
``c[CURSOR] = 16384`` (1.0) and all others 0.

Adaptation
~~~~~~~~~~

The coefficients are updated with the error of symbol m during the sequence
that computes symbol m + 2, tap by tap in the same clock in which the tap is
read. So ``y[m]`` is computed with the updates of errors up to ``e[m-3]``:

* ``c[k] += round(e[m] * x[m + CURSOR - k], ff_step)``
* ``b[j] -= round(e[m] * d[m-j], fb_step)``

where ``round(v, s) = (v + 2^(s-1)) >>> s`` for s > 0 and v for s = 0. The
updates round half up because a plain floor shift loses half an LSB on
average in every update, and the feedback taps then drift together in
decision-directed operation (290 to 682 wrong decisions per block in the
model, against 2 to 6 with rounding).

An update is made only for a symbol that belongs to a block, only while
``adapt`` is 1 for that block, and with that block's ``ff_step`` and
``fb_step``. Samples outside blocks and flush samples still move through the
delay lines. A restart sets the initial coefficients before the block's first
soft symbol and drops the two updates still in flight, so the block's first
two soft symbols are both computed with the initial coefficients. After reset
every delay line reads as zero. The decisions of the ``CURSOR`` sequences
after reset that compute no symbol (q = 1) enter the feedback line.

Flush
~~~~~

The last ``CURSOR`` soft symbols of a block need the ``CURSOR`` samples that
follow its 1,024th sample, normally the first samples of the next block. The
equalizer waits for these samples as long as the next block can still be
accepted within ``WINDOW_END`` cycles (see `Block acceptance`_), and feeds
zero samples in place of the missing ones only once it cannot.

Let t be the edge at which a block's 1,024th sample is sampled and f the
number of samples accepted after it. The next block can end within
``WINDOW_END`` cycles only if sample f + 1 is sampled by edge t + 8 (f + 1) +
``FLUSH_SLACK`` (136), because each later sample of that block starts its
sequence at least eight cycles after the one before and waits at most eight.
If at an edge e fewer than ``CURSOR`` samples have followed and e > t + 8 (f +
1) + 136, with f counting the samples accepted after t and before e, the flush
starts at e. From then on a zero sample starts a sequence at every edge at
which the equalizer is free, no accepted sample waits and none is sampled
and accepted, until ``CURSOR`` samples, real or zero, have started after the
1,024th. A sample accepted during the flush starts ahead of the zero samples
and counts among the ``CURSOR``. Zero samples stay in the delay line, and their
own outputs belong to no block. The flush follows the 1,024th sample of every
block, whether the block is later accepted or discarded, and its zero samples
count in the block's energy like any other input of its last soft symbols.

Zero samples therefore never fall between two samples of a block that is
accepted within ``WINDOW_END`` cycles of the previous one. A block accepted
after ``RESUME_INTERVAL`` cycles or more may find them between its first
samples if it paused that long, as it would after a gap in reception.

The sample that follows as number j (j up to ``CURSOR``) starts its sequence
by edge t + 8 j + 137. A real sample sampled by its limit t + 8 j + 136 waits
at most one cycle, because the one before it started by t + 8 (j - 1) + 137,
and a flush that starts at t + 8 j + 137 starts a sequence at that edge. The
equalizer writes a soft symbol 16 cycles after the start of the sequence that
completes it, so the soft symbol of position 1,023 - i (i < ``CURSOR``) is
written at most 8 (``CURSOR`` - i) + 153 cycles after t, 233 at most. Pass I1
reads these positions in the last windows of their streams, at least 60
cycles after its start, and D + 60 = 252.

Training sequence
~~~~~~~~~~~~~~~~~

In a training block, position p carries level ``t[p] = 2 (4 b0 + 2 b1 + b2) -
7`` where b0, b1, b2 are the next three output bits of an 11-bit Fibonacci
LFSR (``x^11 + x^9 + 1``; output bit ``s[10]``, new bit ``s[10] xor s[8]``
shifted in at bit 0), loaded with all ones at position 0. The first levels are
7, 7, 7, 5, -7, -7. Training occupies whole blocks. In a training block every
position carries ``t[p]``, and in a data block none does, so the outer code
always covers all 1,024 positions of a data block and no training symbol
enters its decoding. A training block is otherwise an ordinary block: it is
scheduled, decoded and delivered with the ``training`` flag in its status, so
that the schedule and the latency never depend on the block type. Its bytes
carry no data, and the receiver drops them by that flag.

Block energy
~~~~~~~~~~~~

For each block the equalizer sums ``e[m]^2`` over the block's 1,024 symbols and
reports ``min(65535, sum >> 12)`` in the status packet.

Codes
-----

The transmitter's outer code, permutation and inner code are defined here
because the SISOs decode them and the model's transmitter generates them.

Outer code
~~~~~~~~~~

A four-state feedforward code with state ``(a, b) = (u[k-1], u[k-2])``,
numbered ``s = 2 a + b``, started in state 0 and not terminated.

==========  =====================  ===================
Rate        Outputs of step k      Generators (octal)
==========  =====================  ===================
1/2         c0 = u^a^b, c1 = u^b   7, 5
1/4         c0, c1 as above,       7, 5, 6, 3
            c2 = u^a, c3 = a^b
==========  =====================  ===================

At rate 1/2 a block carries 1,024 information bits (128 bytes), and step k
gives the outer symbol at outer position k, ``(x2, x1) = (c0, c1)``. At rate
1/4 it carries 512 bits (64 bytes), and step k gives positions 2k ``(c0, c1)``
and 2k + 1 ``(c2, c3)``.

Permutation
~~~~~~~~~~~

Outer position k is sent as symbol ``pi(k) = (31 k + 64 k^2) mod 1024`` of the
block, a quadratic permutation. Because ``64 k^2 mod 1024`` depends only on
``k mod 16``, the interleaver computes it with two adders from ``32 k - k`` and
a 16-entry table.

Inner code
~~~~~~~~~~

Symbol i of a block belongs to stream ``i mod 12`` as its step ``i div 12``.
Streams 0 to 3 have 86 steps and streams 4 to 11 have 85. Each stream has its
own precoder and trellis encoder, both started in state 0 at the block start
and not terminated. Per step, with inputs ``(x2, x1)``:

* precoder: ``y2 = x2 ^ p``, next ``p = y2``
* trellis encoder: ``z1 = x1``, ``z0 = a``, next ``a = x1 ^ b``, next ``b = a``
* level: ``L = 2 (4 y2 + 2 z1 + z0) - 7``

The inner state is ``s = 4 p + 2 a + b``. Each state has four branches, one
for each ``(x2, x1)``, to four different next states, and every state can be
reached from every state in two steps.

SISO algorithm
--------------

Both SISOs run the sliding-window log-MAP algorithm with backward warm-up on
windows of 32 steps. Values below are integers. The a priori and extrinsic
values are log-likelihood ratios ``ln P(1)/P(0)`` in metric units, 8 bits,
written in the range -127 to 127.

Correction table
~~~~~~~~~~~~~~~~

``maxs(a, b) = max(a, b) + f(|a - b|)`` with ``f(d) = 2`` for d <= 3, 1 for
4 <= d <= 9 and 0 for d >= 10. A maxs over several values is a balanced tree
of pairs taken in the order listed, ``maxs(maxs(v0, v1), maxs(v2, v3))`` and
so on.

Branch metrics
~~~~~~~~~~~~~~

A priori terms are made non-negative: for bit value x and a priori value l,
``ap(x, l) = max(l, 0)`` if x = 1, else ``max(-l, 0)``, range 0 to 127.

* Inner: ``g = gch(r, L) + ap(x2, l2) + ap(x1, l1)`` with
  ``gch(r, L) = (r L - 2 L^2 + 322) >> 1``, where r is the 6-bit soft symbol.
  gch lies in 0 to 224, so g lies in 0 to 478.
* Outer: ``g = sum(ap(cj, lj))`` over the step's code bits, 0 to 254 at rate
  1/2 and 0 to 508 at rate 1/4. The outer SISO has no channel input and no a
  priori on the information bits.

Recursions
~~~~~~~~~~

* Inner, on the plain maximum (review finding R1):
  ``alpha[k+1](s') = max(alpha[k](s) + g)`` over the four branches into s',
  ``beta[k](s) = max(beta[k+1](s') + g)`` over the four branches out of s.
* Outer, on maxs over the two branches, in the order of increasing
  predecessor (forward) or input bit (backward).

State metrics are 12-bit unsigned. After each step, if bit 11 of every state
metric is set, bit 11 is cleared in all of them (rescaling by MSB clear). The
rescaling leaves every difference of metrics unchanged, so it has no effect on
any output.

Metric width
~~~~~~~~~~~~

With branch metrics in 0 to G and every state reachable in two steps, the
spread of a step's metrics is at most 2 G, and a metric can grow by at most G
in a step. MSB-clear rescaling is exact when ``2 G + G < 2^11``:

============  ====  ======  =====================
Recursion     G     3 G     Width
============  ====  ======  =====================
Inner         478   1,434   12 bits
Outer, 1/2    254   762     12 bits
Outer, 1/4    508   1,524   12 bits (plus 2 per step
                            of correction, 1,544)
============  ====  ======  =====================

The outer start state is forced by ``alpha[0] = (512, 0, 0, 0)``, which stays
inside the bound. The model asserts on every step that no metric leaves its
range (review finding R2).

Windows
~~~~~~~

The trellis is cut into windows of 32 steps: each inner stream into windows
of 32, 32 and 22 or 21 steps, and the outer block into 32 windows at rate 1/2
or 16 at rate 1/4.

* alpha starts at 0 in every state at the start of an inner stream and at
  ``(512, 0, 0, 0)`` at the start of the outer block, and runs on across
  windows.
* beta at the end of a stream or block is 0 in every state. At the end of
  any other window it is the result of a warm-up recursion that starts at 0
  in every state at the end of the next window and runs back over that
  window.

Outputs
~~~~~~~

For step k and each branch ``s -> s'`` the branch sum is
``M = alpha[k](s) + g + beta[k+1](s')``. The a posteriori value of a bit is
``maxs`` over the branches where the bit is 1, less ``maxs`` over those where
it is 0, and the extrinsic value is the a posteriori value less the bit's a
priori value, saturated to -127 to 127.

* Inner: bits x2 and x1. The 16 branches of each set are ordered by state
  s, then by the other input bit.
* Outer: code bits c0 to c3. The 4 branches of each set are ordered by state
  s, then by u. The information bit's a posteriori value ``A(u)`` is formed
  the same way, and the decision is 1 when ``A(u) > 0``.

Passes
~~~~~~

A pass processes one step a clock (at rate 1/4 the outer SISO reads the two
symbols of a step in two clocks, so it takes one step every two clocks). It
reads each position once and writes its extrinsic values back to the same
address later in the same pass.

======  ============================================  ===================================
Pass    Reads                                          Writes
======  ============================================  ===================================
I1      soft symbols, a priori taken as 0              inner extrinsic, all 1,024 positions
O1-O4   inner extrinsic at ``pi(position)``            outer extrinsic at ``pi(position)``
I2-I5   soft symbols and outer extrinsic               inner extrinsic
O5      inner extrinsic                                decisions, reliability counts
======  ============================================  ===================================

The reliability counts of pass O5 are ``weak``, the number of information
bits with ``|A(u)| < 16``, and ``marginal``, the number with ``16 <= |A(u)| <
48`` (saturated at 255).

Decoding performance
~~~~~~~~~~~~~~~~~~~~

The reference model decodes blocks at rate 1/2 on a multipath channel (taps
0.12 at -3 symbols, 1.0 at 0, -0.2 at 2, 0.1 at 7, 0.12 at 24 and -0.08 at 45)
after one training block, with six data blocks per point. The SNR is the
signal power at the sampler over the noise variance per sample. The training
block runs at ff_step 7 and fb_step 4, the data blocks at 12 and 11. Five
iterations correct every block from 13 dB on, where one symbol in 2.7 is
sliced wrongly and the uncoded bit error rate is 0.19. The table was made by
``python3 model/performance.py`` at commit ff5e3af. Its columns give the
bit error rate after each iteration and the blocks left with errors after
the fifth.

======  ======  ===========  ========  ========  ========  ========  ========  ===========
SNR dB  SER     uncoded BER  iter 1    iter 2    iter 3    iter 4    iter 5    failed
======  ======  ===========  ========  ========  ========  ========  ========  ===========
10      0.503   0.255        0.145     0.089     0.075     0.051     0.038     5 of 6
11      0.462   0.236        0.100     0.032     0.013     0.0047    0.0028    3 of 6
12      0.415   0.213        0.048     0.0031    0         0         0         0 of 6 [#]_
13      0.369   0.189        0.012     0         0         0         0         0 of 6
14      0.323   0.166        0.0021    0         0         0         0         0 of 6
16      0.221   0.115        0         0         0         0         0         0 of 6
======  ======  ===========  ========  ========  ========  ========  ========  ===========

.. [#] One run of six data blocks. Over 16 runs of 16 data blocks, 34 of 256
   blocks keep errors at 12 dB, about one block in eight, and none at 13 or
   14 dB (``python3 model/performance.py --snr 12 13 14 --runs 16 --blocks
   16`` at commit 69961bf).

Data blocks need ff_step 12 and fb_step 11, because at the defaults the
decision-directed equalizer drifts within a few blocks: with 9 and 5
throughout, the first data block that keeps errors is the 3rd or 4th at 12
dB, the 4th to 7th at 14 dB and the 8th to 14th at 16 dB, and nearly every
later one keeps errors too (``--snr 12 13 14 16 --runs 4 --blocks 16
--training-steps 9 5 --data-steps 9 5``, same commit). With 12 and 11 the
figures hold for at least 16 data blocks after a training block. The drift
is slower but not gone: over 8 runs of 64 data blocks, no block keeps errors
at 14 dB, and 28 of 512 do at 13 dB, the first of them the 18th of its run
(``--snr 13 14 --runs 8 --blocks 64``, same commit).

The first versions of the recursion modules ``tdec_inner_acs`` and
``tdec_outer_acs`` are the frozen reference of the recursions. No
restructuring has been made since, so no equivalence proof between versions
exists yet.

Memories
--------

==================  ======================================  =====================  ===================
Instances           Contents                                 Port 0 (write only)    Port 1 (read only)
==================  ======================================  =====================  ===================
u_sym0, u_sym1,     soft symbols, address = block position   equalizer              inner SISO
u_sym2              (6 bits in the low bits of the word)
u_ext0, u_ext1      page set A: bit x2, bit x1               SISO write-back        SISO read
u_ext2, u_ext3      page set B: bit x2, bit x1               SISO write-back        SISO read
==================  ======================================  =====================  ===================

Pages are addressed by block position (the inner symbol index). The inner
SISO reads and writes a position at its own address, the outer SISO at
``pi`` of its outer position. In a pass every address is read once and written
once, the write always later than the read by the SISO's pipeline, so no
address is read and written in the same cycle. Only one SISO uses a page set
at a time. Pass I1 does not read the pages, so no page word is read before it
is written. The inner SISO reads a symbol word only after the equalizer has
written it (see Flush: the tail of a block is written at most 233 cycles after
its last sample, and pass I1 reaches it at least D + 60 cycles after it).

An SRAM read port latches its address on a rising edge and gives data after
the falling edge. The data is captured in a flop in ``tdec_sram`` beside the
macro's pins, with no logic before it.

Block schedule
--------------

Slots
~~~~~

Each accepted block gets ten slots, counted from ``D`` cycles after the edge
at which its last sample was sampled. Slot lengths are 1,638, 1,638, 1,638,
1,639, 1,639 cycles, repeated for slots 5 to 9. Even slots hold inner passes
I1 to I5 and odd slots outer passes O1 to O5. A pass starts at the start of
its slot and must finish within ``PASS_LIMIT`` cycles.

Consecutive accepted blocks normally end 8,184 to 8,320 cycles apart (8,184
being the least that the sample rules allow), so block q+1's slot 0 starts
from 8 cycles before to 128 cycles after block q's slot 5. Its inner passes
then fall in block q's outer slots and the other way round, and the idle 138
cycles at the end of every slot absorb the shift. A block that ends
``RESUME_INTERVAL`` cycles or more after the previous accepted one starts its
slot 0 no earlier than that block's slot 9, so it finds each SISO free before
its own first pass there.

Block acceptance
~~~~~~~~~~~~~~~~

A block is offered when its 1,024th sample arrives with no spacing error. Let u
be the number of cycles from the edge at which the previous accepted block's
last sample was sampled to the edge of its own. The block is accepted when u
is at most ``WINDOW_END`` (8,320), when u is at least ``RESUME_INTERVAL``
(14,745), or when no block has been accepted since reset. Every other offered
block is discarded as late. By the sample rules u is never below 8,184, so the window needs no
lower limit.

The second limit serves the block after a discarded one. After one block
discarded for a spacing error, an early sync or its timing, the next block
that is on time with respect to it is accepted, except after an early
``in_sync`` that cut the discarded block after 17 to 819 samples at the
nominal spacing: the block that starts at that ``in_sync`` is discarded as
late, and the one after it is accepted. The accepted block ends at least
16,368 cycles after the last accepted block if the discarded block was
complete, and at least 14,745 if an early ``in_sync`` cut the discarded block
after 820 samples or more at the nominal spacing (819 give 14,744). A block
is in flight from its acceptance to the end of its slot 9, at edges t to t +
16,575 for a block whose last sample was sampled at edge t. Blocks in flight
are never dropped.

Discards (early sync, spacing error, late) are counted and reported in the
status packet of the next accepted block.

Buffers
~~~~~~~

The symbol buffers rotate: each accepted block takes the next buffer after the
previous accepted block's, and a new block always fills the buffer after the
last accepted one, so a discarded block's buffer is filled again. Accepted
blocks take page sets A and B in turn. A block's last symbol read (pass I5)
ends before the buffer is filled again, and its last page read (pass O5) ends
at least 123 cycles before the next block of the same page set starts pass I1
(two block intervals of at least 8,184 cycles, against slots 0 to 8 and the
1,500 cycles of pass O5).

Output
~~~~~~

The first data byte of a block is presented ``LATENCY`` (15,193) cycles after
the edge at which the block's last sample was sampled, at both rates, for
every block. Data byte n follows at ``8 n`` cycles after the first (rate 1/2,
128 bytes) or ``16 n`` (rate 1/4, 64 bytes), and status byte j at ``1,024 + 8
j``. Bits are packed first information bit to the most significant bit. The
byte packer holds bytes in a FIFO until their time, because the last outer
pass delivers each window's decisions in reverse order.

The latency is 15,193 cycles against the requirement of at most 18,432, and
the block interval with samples exactly eight cycles apart is 8,192 cycles
(each nine-cycle gap adds one cycle to the interval of its block, and each
seven-cycle gap takes one away).

Status packet
-------------

The status packet follows every data packet. Its fields are in
:doc:`interface`.

Unit boundaries
---------------

Each unit is one module. The internal interfaces are registered on the
driving side.

============================  =====================================================
Boundary                      Contents
============================  =====================================================
ingress to equalizer          accepted sample, its block tag (in block, position,
                              buffer, training), the block's settings and the
                              flush request
equalizer to ingress          a held sample that starts after the next pin edge
ingress to scheduler          block end with its outcome (offered or discarded,
                              reason), configuration for the block
equalizer to symbol buffers   write enable, buffer, address, 6-bit soft symbol
equalizer to scheduler        block energy at each block's last soft symbol
scheduler to SISOs            pass start, first or last pass, rate, buffer, page set
inner SISO to memories        read address (symbol buffer and pages alike); write
                              address and two extrinsic values
outer SISO to interleaver     read position; write position and two extrinsic
                              values; the interleaver applies ``pi``
memories to SISOs             read data four cycles after the read request
outer SISO to byte packer     decision bits with their index, counts at pass end
============================  =====================================================

Test structures
---------------

All flops become scan flops and are stitched after placement into 16 chains
by location, balanced within one flop. The 81 spare flops of the base
revision (see `Spare cells`_) are stitched with them. The place stage then
moves the extrinsic registers of the ECO site within their chains (see
`Spare cells`_), which keeps every chain's length. The scan ports stand
in the RTL, with ``scan_out`` tied low until stitching. No chain ends on the reset
synchronizer's first stage. The shift mode is timed at 25 MHz.

Pipeline offsets
----------------

With t the edge at which a block's last sample is sampled at the pins, the
ingress presents each sample to the equalizer at t + 1 and offers the block
to the scheduler at t + 1. Slot 0 starts at t + 192, where the inner SISO's
start flop is set, and slot 9 at t + 14,937. The equalizer writes a soft
symbol 15 cycles after it receives the sample that completes it, plus the
cycles that the sample waits for the equalizer (at most eight). Pass I1 ends
1,233 cycles after its start, an outer pass 1,100 cycles (rate 1/2) or 1,167
cycles (rate 1/4). The outer SISO's counts of pass O5 must be final 1,317
cycles after its start, because status byte 5 leaves then.

Size
----

The block is one flat level, so timing across a hierarchy of hardened
partitions does not arise.

The planned size is 76,000 cells. It is the setting of the sign-off's size
check, which accepts a synthesized count of up to 1.5 times the setting
(114,000). The requirements' estimate of 38,000 cells for the whole block
did not count window storage (review finding R6), and the units of this
specification do not fit in it.

The figures below come from the synthesis of the RTL of release 1.1 with
``FB_TAPS`` 48 (netlist sha256 ``7068a9d7...``), with those of release 1.0
beside them. Cells are counted by unit in ``reports/synth_units.rpt``,
which the floorplan stage writes from the synthesized netlist before any
cell is added (``report_unit_cells``). Registers are counted from the
synthesis's register list ``synth/registers.tsv``, and adders from its cell
list ``synth/cell_usage.rpt``.

==================  ==========  ==========  ==========  ==========================================
Unit                Cells       Cells 1.0   Registers   Largest register groups
==================  ==========  ==========  ==========  ==========================================
inner SISO          28,588      30,630      7,229       forward metric window 3,072, input
                                                        history 1,408, LLR tree 1,256
outer SISO          19,570      20,180      4,776       input rows 2,048, forward metric
                                                        window 1,536
equalizer           10,146      10,252      2,990       coefficients 1,152, sample and decision
                                                        lines 404
byte packer         3,697       5,341       1,200       byte store 1,024
scheduler           686         686         203
interleaver         369         374         146
ingress             324         329         110
SRAM wrappers       57          57          50          read data flops (the seven macros
                                                        count as cells)
top, reset          26          28          2           reset synchronizer
total               63,463      67,877      16,706
==================  ==========  ==========  ==========  ==========================================

Release 1.1 removed the hold multiplexers of the 5,504 registers that it
put behind row gates and added 329 clock gates in all, the one-hot enable
registers of the rows and the history's two 64-to-1 multiplexers. Release
1.0's sign-off counted 67,870 cells without the seven macros (record
Release run 1.0), and the plan of 76,000 left 8,123 cells above it. The
architecture's count before any RTL was 48,000, and the frozen RTL gave
67,419 cells (Synthesis and the feedback length). The changes of review
cases R9 to R12 added the ingress's flush timer, and the other units moved
by the synthesis of the flat netlist alone.

The equalizer, the inner SISO and the outer SISO alone come to 58,304 cells
and 14,995 registers, 20,304 cells above the estimate for the whole block.

* Equalizer. With 24 feedforward and 48 feedback taps it holds 72
  coefficients of 16 bits (1,152 registers, ``u_feedforward.ring`` 384 and
  ``u_feedback.ring`` 768), a line of 26 samples of 10 bits (260) and a
  line of 48 decisions of 3 bits (144). In each clock of a symbol it
  multiplies 3 coefficients by samples (16 by 10 bits) and 6 coefficients by
  decisions (16 bits by a level of -7 to 7), and updates the same 9
  coefficients, each by a product of the 10-bit error and its sample or
  decision, rounded and added with saturation to 16 bits. That takes 12
  multipliers (3 of 16 by 10 bits for the samples, 6 of 16 bits by a
  level, 3 of the error by a sample), the feedback updates' products picked
  from e, 3 e, 5 e and 7 e, 9 saturating 16-bit adders, and two adder trees
  of 6 terms with their accumulators. Synthesis maps them to 665 full
  adders and 716 XOR cells among the 10,252. Every step of 8 feedback taps
  adds one lane, that is 128 coefficient bits, 24 decision bits, a product,
  an update and a saturating adder, and 48 is the smallest accepted
  length.
* Inner SISO. It runs the forward, backward and warm-up recursions in the
  same step, each over 8 states with 4 branches, so 96 additions of 12 bits
  and 24 maxima of four a step, and forms the 32 branch sums of the
  outputs and their four maxima of 16 for the two bits. It keeps one window
  of forward metrics (32 steps of 8 states of 12 bits, 3,072 registers in
  ``g_alpha_row``) and 64 input words of 22 bits (1,408 in
  ``g_history_row``), both as rows behind clock gates (see `Clock gating
  and power`_). Every step reads 96 of the 3,072 window bits through a
  32-to-1 multiplexer and two history words through 64-to-1 multiplexers.
  In release 1.0 the window registers loaded through an enable, which the
  allowed cells build from a flop and a multiplexer.
* Outer SISO. Its recursions run over 4 states with 2 branches and the
  correction table, but its input rows keep four a priori values of 8 bits
  for each step of two windows (2,048 registers in ``g_store``), and its
  window of forward metrics holds 32 steps of 4 states of 12 bits (1,536
  in ``g_alpha``). It forms the a posteriori values of the four code bits
  and the information bit.

The window storage of the two SISOs and the taps and lines of the
equalizer hold 9,620 registers, a quarter of the estimate, before any
arithmetic. Reaching 38,000 would take shorter windows, fewer recursions in
parallel or fewer taps, and the specification allows none of these. Neither
function nor window length was cut.

Floorplan
---------

The die is a rectangle 1.6 times as wide as tall. Its core area is the cell
area with every flop counted as its scan twin, divided by the starting
utilization of 46%, plus the macros with their 10 um halos:

==============================  ===================================
Quantity                        Value
==============================  ===================================
cell area with scan flops       798,059 um\ :sup:`2`
macros with halos               7 x 475.3 x 466.46 = 1,551,959 um\ :sup:`2`
core area                       798,059 / 0.46 + 1,551,959 = 3,286,870 um\ :sup:`2`
die, on the row grid            2,307.36 x 1,444.32 um (3.333 mm\ :sup:`2`)
utilization on the grid         45.84%
==============================  ===================================

The outline is a limit of this specification from the RTL freeze on: the die
area is at most 3,333,000 um\ :sup:`2` (2,307.36 x 1,444.32 um), which is 46%
utilization of the area that macros and halos leave for the synthesis after
the changes for R9 to R12. From release 1.1 on, the outline, the macro
placement and the pins of release 1.0 are held (``die_size`` in the layout
settings), so that the block drops into the chip's floorplan unchanged. The
floorplan script still derives an outline from each synthesis, but only as a
check: it stops if the cells would fill more than 60% of the area that
macros and halos leave in the held outline, the density at which placement
was shown to route (review finding R7). The clock gating of release 1.1
removed the hold multiplexers of 5,504 registers, so the cells now fill
44.9% of that area (781,486 um\ :sup:`2` with scan flops), where the
derivation would give a die of 2,294.48 x 1,436.16 um. The floorplan check
(``make check-floorplan``) fails a die above the limit or off the held
outline, and with ``OUTLINE_REFERENCE`` naming a routed DEF of release 1.0
it also compares the die, the macros and the pins with that DEF.

The macros stand in two rows, 60 um apart. The north row (``u_sym0``,
``u_sym1``, ``u_ext0``, ``u_ext1``, mirrored MX) has its top edge at 1,401.50
um, 42.8 um below the north edge, and faces its read data and low address
pins down to the logic band. The south row (``u_sym2``, ``u_ext2``,
``u_ext3``, R0) stands under the three eastern columns with its top edge at
490.70 um, 44.24 um above the south edge, and leaves the south-west corner to
the equalizer. The band between the rows is 464 um tall. Both top edges lie
0.8 um above a multiple of 6.9 um, where macro edges route cleanly. Soft
blockages keep the 60 um gaps inside the rows for buffers and wires.

Inputs ``in_*`` are on the west edge and outputs ``out_*`` on the east edge
(met3). ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``
are on the south edge west of ``u_sym2`` (met2), and ``clk`` enters in the
gap between ``u_sym2`` and ``u_ext2``, under the centre of the band.

At placement the densities with scan cells in place are 57.4% in the band,
52.9% in the south-west corner, 59.5% west of the north row, 45.2% east of
the rows and at most 10% in the edge channels and the gaps between macros,
against the limit of 60% (review finding R7; layout of release 1.3.1). The
floorplan check fails any region above that limit.

Power grid
----------

The grid has met1 rails (0.48 um), met4 straps of 1.6 um at a 50 um pitch and
met5 straps of 3.0 um at a 60 um pitch. The met5 straps cross the SRAMs and
join their met4 rings. The supply pins of ``vccd1`` and ``vssd1`` are 6 um
pieces at both ends of every met5 strap, on the west and east edges, and the
static IR analysis feeds the grid only there. Signals use met1 to met4.

Clock tree
----------

One tree is built from a root at the centre of the band, fed by a trunk
buffer from the ``clk`` pin up the gap between ``u_sym2`` and ``u_ext2``. The
fourteen SRAM clock pins belong to the register tree and are balanced to its
mean insertion delay within 0.2 ns, and the register skew target is 0.3 ns.
The project's clock report gives both at every corner. Leaf clusters span at
most 100 um. Before the tree is built, each clock gate is placed at the
centre of the registers that it clocks. After the tree is built and the
repairs and legalization that follow it, whole branches that arrive more
than 0.12 ns late or early against the register mean are sized up, fed
from a higher level or delayed, and an early register whose driver also
serves registers inside that window gets a delay buffer of its own. A late
branch whose top already has the largest cell of its family, such as a
clock gate, is sped up inside instead: the first level below it that can
still be sized is sized up, one step a round. Each round is
judged on a trial global route, because routing moves branches by more
than the placement estimate foretells, and stands if the spread fell, or
if less time lies outside the window while the spread grew by at most
0.03 ns, and each round runs as a trial that can be taken back exactly.
After the registers, an SRAM clock pin that arrives earlier than the window
gets a buffer of its own in front of the pin. The same balance runs again
in the route stage on the routed layout, with each round's changes placed,
routed and extracted, on a window of 0.06 ns before the mean and 0.08 ns
after it, because the routed tree differs from the trial global route by up
to 0.1 ns, branch by branch, and the latest branches come out about 0.03 ns
later against the mean in the kit's extractor than in the router's. The
early side is the narrower since release 1.3, because the latest branch
cannot be brought earlier and the spread is closed from the early side.
Since release 1.3.1 the route stage then balances once more on the slow
corner's parasitics from the kit's extractor (OpenRCX), which the clock
report and sign-off read: each round's edits are placed and routed by the
router, extracted from a DEF of the session and read back before the round
is judged, on a window of 0.12 ns on both sides of the mean, and a round
stands only if the spread does not grow. Where late branches still carry
delay buffers that an earlier balance put in on the estimates of its
time, a round only takes those out, and the other changes follow once no
such round keeps anything.

The builder misjudges the delay behind each clock gate, so with the 329
gates whole gated branches come out early or late in their own direction.
The latest are the outer SISO's window rows, whose 48 registers a row lie
along 1,000 um of the east edge behind three buffer levels. With the
balance on the routes, the register spread at ss_100C_1v60 was within the
0.3 ns target by 0.006 ns in release 1.2 with the 81 spare flops among the
registers (record Spare cells and a metal-only ECO). In release 1.3 it was
0.306 ns, 0.006 ns over the target, with the latest register
(``u_outer_siso.g_store[0].row1[24]``) 0.180 ns after the mean and the
earliest 0.126 ns before it (record Contacts on spare outputs): that
register sat behind a delay buffer of the tree stage's balance that came
out late on the routes. With the balance on the kit's extraction the
spread is 0.272 ns (record Clock balance on the kit's extraction);
release 1.1, without the
balance on the routes, missed the target there (0.456 ns) and the SRAM pin
limit (0.256 ns).

Clock gating and power
----------------------

The power goal is at most 128 mW on the testbench's ``workload`` run at
tt_025C_1v80, counted as sign-off counts it, with 5 mW added for each SRAM.
Release 1.0 drew 151.2 mW, of which 57.7 mW are the SRAMs' and 93.5 mW the
logic's (record Power breakdown of release 1.0). A flop of the library that
is clocked in every cycle draws about 3.4 uW whether its data changes or
not, and its share of the clock tree 1.5 to 1.9 uW more, so storage that
loads in few cycles is put behind clock gates.

Every gate is a ``tdec_clock_gate`` with ``scan_en`` as its test enable. Its
enable pin is driven directly by a flop on the free-running clock, so the
enable is settled within the flop's clock-to-output time after the edge and
the gate's latch takes it during the low phase of the clock. The gated
registers load at the edge that ends the cycle in which the enable is high,
which is the edge at which they loaded with their hold multiplexers before.
Gated registers carry no reset (see `Clocking and reset`_).

=====================================  =========  =====  ==================================  ======================
Gated group                            Registers  Gates  Enable register                     Loads
=====================================  =========  =====  ==================================  ======================
inner forward metric window            3,072      32     ``alpha_write``, one-hot, decoded   one row per forward
(``g_alpha_row[r].entry``)                               from ``stage2_forward_valid`` and   step
                                                         ``stage2_alpha_address``
inner input history                    1,408      64     ``history_write``, a one-hot ring   one row per cycle
(``g_history_row[r].word``)                              that turns in every cycle
byte packer store                      1,024      128    ``row_write``, one-hot, decoded     one bit per decision
(``g_store[r].byte_bits``)                               from ``decision_valid`` and
                                                         ``decision_index[9:3]``
inner SISO step registers: input       2,146      1      ``busy``                            while a pass runs
words, branches, LLR tree, window
read
outer SISO front, backward and LLR     973        3      ``running`` (``start`` or           while a pass runs
tree registers                                           ``busy``, one cycle late)
outer SISO input rows and forward      3,584      96     decoded store and window writes     one row per step
window (release 1.0)
equalizer coefficient rings and lines  1,556      5      sequence and update flags           in most cycles
(release 1.0)
=====================================  =========  =====  ==================================  ======================

The history's two taps read the rows through 64-to-1 multiplexers of 22
bits. The forward tap's select counts down by one row in each cycle of the
data stage (the tap moves 2c + 1 words behind the newest one, and the
newest word moves one row a cycle), and the backward tap's select is the
row that the same edge overwrites, whose old word is read. Both selects are
flops. The byte packer's decisions are written one cycle later than before,
through the enable register, and each row is read at least 48 cycles after
its last write (rate 1/4, 146 at rate 1/2), which an assertion in the RTL
checks.

None of the new gated groups needs a value after reset. Every window row is
written by the forward recursion before the backward recursion reads it,
every history row that a tap reads was written in the same pass, every bit
of an output byte is written by the last pass before the byte leaves, and
the step registers are read only with ``wr_en`` or ``decision_valid``. The
equalizer's coefficients are the only gated storage with a reset value, and
they get it by the write after reset described in `Clocking and reset`_.

The expected saving of each step is the group's power from the record of
release 1.0, with its share of the clock tree, less what the step adds:
the gates and enable flops, each clocked in every cycle (about 5 uW each),
the rows that still load, and the multiplexers. Each step was then measured
by sign-off's power check on a routed layout.

==============================  ==========  ================================  ========  ==========
Step                            Group       Added                             Expected  Measured
==============================  ==========  ================================  ========  ==========
forward window row gates        15.8 mW     32 gates, 32 flops, one row of    -14 mW    -13.0 mW
                                            96 flops per step
history rows                    8.0 mW      64 gates, 76 flops, 2,090         -6 mW     -7.0 mW
                                            multiplexer bits that switch in
                                            every cycle
byte packer row gates           5.3 mW      128 gates, 132 flops              -4 mW     -4.0 mW
idle gating of both SISOs       15.6 mW     4 gates, 1 flop                   -7.4 mW   -7.4 mW
==============================  ==========  ================================  ========  ==========

The idle step is counted from the workload's idle cycles: the inner SISO's
2,146 step registers stand idle in 46% of them and the outer SISO's 973 in
52%, at about 5 uW a register. The byte packer's step was measured on a
layout that also had the gates placed at the centre of their registers.

The measured figures come from layouts of each step in turn (record Power
recovery). The four steps bring the block to 119.7 mW, and the release
layout of 1.1, with its clock balance and the pins of release 1.0, draws
118.6 mW in the base revision and 118.5 mW in the ECO revision (record
Release run 1.1). The clock balance on the routes of release 1.1.1 adds
0.9 mW in the clock tree: 119.5 mW and 119.4 mW (record Release run
1.1.1). The spare cells of release 1.2 add 2.6 mW, 1.9 mW of it in the
clock tree and about 0.4 mW in the spare flops: 122.1 mW in both revisions
(record Release run 1.2). Release 1.3 draws 122.9 mW in the base revision
and 122.8 mW in the ECO revision, 0.9 mW more in the clock tree, which the
narrower early window of the balance delays further (record Release run
1.3). Release 1.3.1 draws 122.7 mW and 122.6 mW, with the clock tree at
17.8 mW, after the balance on the kit's extraction took out 128 delay
buffers (record Release run 1.3.1). The plan's further means (the equalizer's rings as
rows, the buffering below the gates, the SRAM ports' clocks in idle cycles)
were not needed. The SRAMs' clock pins draw the same energy for every edge
whether a port is selected or not, so their selects alone would have saved
nothing.

Parasitics and margins
----------------------

Sign-off extracts the routed layout with OpenRCX and the kit's rules of each
corner (maximum at ss_100C_1v60, nominal at tt_025C_1v80, minimum at
ff_n40C_1v95) with the kit's cut resistances, and the hand-off SPEF files
are extracted the same way. The route and ECO stages repair and report on
the router's own extraction with the kit's maximum rules and cut
resistances. That extraction gives about 22% more ground capacitance than
OpenRCX (design review F1), so a route-stage setup slack of zero stands for
about +0.17 ns at sign-off, and this difference is the layout's setup
margin. Hold repair aims at +0.05 ns at every corner.

Port budgets in the other mode
------------------------------

The specification's port budgets cover ``in_*`` and ``out_*`` in mode
``func`` and the scan ports in mode ``shift``. So that every endpoint is
timed in both modes, the scan ports carry the functional budgets (5.2 ns in,
4.6 ns out) in ``func``, and the functional ports the tester's 10 ns in
``shift``. ``clk``, ``rst_n``, ``test_mode`` and ``scan_en`` are driven by
``sky130_fd_sc_hd__buf_2``. ``rst_n`` is bounded by a 5 ns maximum delay to
the synchronizer, with no hold check, because it is asynchronous.

ECO revision
------------

The revision ``tdec_eco`` differs from the base revision in one function.
The inner SISO's two extrinsic values are scaled by 3/4 after the extrinsic
register and before they fork to the page write registers:

* ``r = (3 e + 2 - s) >>> 2``, where s is 1 for a negative e and 0 otherwise,
  which is 3 e / 4 rounded to nearest with ties away from zero.
* ``r`` is saturated to -127 to 127. For e in -127 to 127, r lies in -95 to
  95, so the saturation never binds.

The outer SISO and pass O5 compute as in the base revision, from the scaled
inner values that they read, and the latency, the ports and the schedule do
not change.

On the channel and with the steps of `Decoding performance`_ the scaling
lowers the bit error rate where five iterations do not yet correct every
block. The table was made by ``python3 model/performance.py --eco --snr 10 11 12`` at commit
3f4da94, with the base revision's figures from the table above.

======  ==================  ==================  ==================
SNR dB  iter 5 BER, base    iter 5 BER, ECO     blocks with errors,
                                                base and ECO
======  ==================  ==================  ==================
10      0.038               0.025               5 and 5 of 6
11      0.0028              0.00016             3 and 1 of 6
12      0                   0                   0 and 0 of 6
======  ==================  ==================  ==================

The revision's RTL is a copy of ``rtl/`` to which make applies the patch
``eco/extrinsic_scale.patch``. The patch adds the scaler module
``tdec_extrinsic_scale`` and instantiates it twice in the inner SISO, where
it drives ``wr_ext2`` and ``wr_ext1``. For an 8-bit input, 3e/4 lies between
-96 and +95, so the saturation never acts and synthesis removes it.

From release 1.2 on, the revision is a metal-only change of the base
revision (see `Spare cells`_). Base wafers are held after the mcon contacts,
before met1. The revision uses the same cells in the same places and the
same contacts, and only met1 to met4 and via to via3 are new masks, seven in
all. Release 1.2 held the wafers after li1 and also needed a new mcon mask,
eight in all. No cell is added, moved or resized, and no register is added.

Spare cells
-----------

The base revision carries spare cells for the ECO revision and for later
changes. All of them are placed and tied in the base layout, and none is
in the RTL. Every input of a spare gate is held low by a tie cell
(``sky130_fd_sc_hd__conb_1``) of its own group, and every open output
carries a contact with a met1 pad (see `Contacts on spare outputs`_). The
spare gates and tie cells are dont_touch. The spare flops are not, because
a dont_touch flop stops the clock tree builder.

=================  =====  ==========================================================
Group              Count  Cells of each group
=================  =====  ==========================================================
grid group         81     2 ``inv_1``, ``nand2_1``, ``nor2_1``, ``xor2_1``,
                          ``xnor2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``,
                          ``fa_1``, ``buf_2``, ``buf_4``, 2 ``diode_2``,
                          ``sdfxtp_1`` and one tie cell (16 cells)
ECO-site cluster   1      the scaler's cells with half again, 12 ``buf_4``,
                          12 ``buf_8``, 16 ``diode_2`` and one tie cell for
                          every 12 cells (177 cells)
=================  =====  ==========================================================

The grid groups stand on a 150 um grid over the core. A grid point that
falls inside a macro halo, a soft blockage or outside the rows gets no
group, which leaves 81 of the 150 points. Each group is placed around its
point after the first global placement, its tie cell first with a free site
on each side (a tie cell that abuts some cells breaks a poly rule) and then
its cells, each at the free site nearest to the point. The placement script
finds free sites by querying the rows, the tap cells, the macros and the
blockages, and fixes the spare cells in place, so later placement steps
work around them.

The spare flops join the design before the scan chains are stitched. Their
clock pins are on ``clk`` when the tree is built, so the tree builder
balances them like every other register, and their scan enables are on
``scan_en``. The stitching orders them with the other flops by location,
and their data inputs stay tied low. A metal-only change can add neither a clock
sink nor a chain member, so a later change that needs a flop takes one of
these.

The cluster is sized from the ECO revision's scaler. Synthesis builds
``tdec_extrinsic_scale`` from the spare types alone (every other cell of the
library barred), at the 2.5 ns target between its ports that the scaler of
release 1.1.1 has. Without that target, synthesis builds a ripple of six
full adders, which takes about 7.7 ns at ss_100C_1v60. The result is 41
cells a copy:

============  ====  =================
Type          Copy  Cluster (2 x 1.5)
============  ====  =================
``o21ai_1``   10    30
``nand2_1``   8     24
``inv_1``     7     21
``a21oi_1``   5     15
``nor2_1``    5     15
``xnor2_1``   4     12
``xor2_1``    1     3
``buf_2``     1     3
============  ====  =================

The strong buffers drive the page-write wires, and the diodes are there for
antenna repairs. In the place stage, after the timing-driven global
placement, the 16 extrinsic registers (``u_inner_siso.u_llr.ext2`` and
``ext1``) are gathered at their median, and the cluster is placed around
them. No cluster cell lies farther than 50 um from that point (26.8 um in
the release layout, counted along x and y). The
counts follow the scaler's netlist, which make builds before the place
stage.

The scan chains are stitched before the place stage gathers the extrinsic
registers, so each register would keep the chain neighbour that it had
before the gathering, up to several hundred micrometres away. In release
1.2 ``ext1[2]`` drove the scaler and such a neighbour with a slew of 1.34 ns
(record Spare cells and a metal-only ECO). After the gathering, the place
stage therefore takes the gathered registers of each chain out of it,
joins their chain neighbours, and puts them back into the same chain as one
run, ahead of that chain's scan flop nearest to the gathering point. Each
register then drives the scan input of the next one beside it, and only
the last of each run drives a flop farther away. The timing-driven
placement has put repeaters on some chain links by then, and the links are
followed through them. No cell moves, so every spare cell keeps its place
of release 1.2, and every chain keeps its length. The chain report is
written from the netlist after the move.

The spares add 1,473 cells of 10,791 um\ :sup:`2`, 1.9% of the placed
cells and 1.2% of the cell area. The scan cell area from synthesis fills
45.5% of the area that macros and halos leave, where it filled 44.9%
without the spares.

Contacts on spare outputs
~~~~~~~~~~~~~~~~~~~~~~~~~

The base wafers are held after mcon, so every li1 pin that a metal-only
change can connect must have its mcon contact in the base revision. The
inputs of the spare gates have theirs on the tie routes, and the spare
flops theirs on the scan chains. The inputs A, B and CIN of ``fa_1`` have
met1 of their own, so they can be reached in met1 without a contact.

Every open li1 output of a spare cell gets a contact whose met1 is a pad.
These are the outputs of the spare gates and the unused HI output of each
spare tie cell. The contact is the via ``L1M1_PR_C``, whose met1 is a
0.29 um square (0.084 um\ :sup:`2`), so it meets the met1 minimum area of
0.083 um\ :sup:`2` alone. Its li1 and mcon shapes are those of the router's
own contact ``L1M1_PR``. The contact is fixed special wiring of a net that
has only that pin, named ``spare_pad_<instance>_<pin>``. The router loads
special wiring as fixed shapes and routes around it. The pad nets are
dont_touch, like the spare gates and tie cells. A separate met1 square is
avoided, because DEF writes it as a special path, and with such pads the
router's checker in sign-off found met1 spacing violations that the
KLayout deck did not (record Contacts on spare outputs).

The square must keep the met1 spacing of 0.14 um to the met1 rails of the
power grid, so its centre lies at least 0.525 um from the row edge (half
the rail width, 0.24 um, the spacing and half the square, 0.145 um). On the
two outermost tracks, 0.51 and 2.21 um above the row edge, it would come
within 0.125 um of the rail, so pads go on the inner met1 tracks only. On
those tracks the contact's centre is the first of these points at which
its 0.17 um li1 square lies inside the pin:

#. the router's own access point of the pin,
#. the crossing of a met1 track and a met2 track nearest to that access
   point,
#. the point on a met1 track nearest to that access point.

The router's access point can let the li1 square overhang the pin, which
the pad check does not allow. An output without such a point on an inner
track stops the stage. The lengthened pad (0.37 x 0.23 um) that an outer
track would need is not drawn, because every open output of the spare
types has a place on an inner track.

The pads are drawn in the global route stage, after the last legalization
(the detailed placement that follows the antenna repair) and before global
routing. The spare cells have been fixed since they were placed, so the
pads stay on their pins. The same stage checks the pads, and the route
stage checks them again after its repairs on the routes. Every pad net
must have one pin and one contact, and the contact's li1 square must lie
inside the union of that pin's li1 shapes. A failure, or a layout without
any pad net, stops the stage. ``make pad-check-demo`` moves one ``inv_1``
Y pad 0.46 um west, onto the A pin, and the check must fail on it.

The base layout has 1,295 pads (record Contacts on spare outputs):

===========  ======  =====
Cell         Pin     Pads
===========  ======  =====
``inv_1``    Y       183
``o21ai_1``  Y       111
``nand2_1``  Y       105
``a21oi_1``  Y       96
``nor2_1``   Y       96
``conb_1``   HI      95
``buf_4``    X       93
``xnor2_1``  Y       93
``buf_2``    X       84
``xor2_1``   X       84
``fa_1``     COUT    81
``fa_1``     SUM     81
``mux2_1``   X       81
``buf_8``    X       12
total                1,295
===========  ======  =====

The pads add no cell and no timing arc. Each adds about 0.1 fF to an open
output.

Metal-only ECO
~~~~~~~~~~~~~~

The ECO stage works on the routed base database in three sessions and a
merge of their results. Every contact of the base layout stays where it is,
because the base wafers already carry them:

#. The edit session takes the scaler's netlist, which sized the cluster,
   and assigns each of its cells to a free spare of the same type. The cells
   are taken in order from the scaler's inputs to its outputs, each to the
   free spare nearest to the mean of the pins that its inputs connect to.
   The inputs of each spare come off their tie net, and its pins are
   connected as the netlist says. Each scaler output then drives a strong
   spare buffer (``buf_8`` or ``buf_4``, the nearest free one), which
   drives the page-write loads. As in release 1.1.1, the next chain member's
   scan input stays on the extrinsic register, and every functional load
   moves to the scaler's output.

   Before any net changes, the session records the base contact of each
   li1 pin of each changed net, from the net's wiring in the base layout or
   from the pin's pad. The pad net of a used spare output is merged into
   the new net, which takes over its special wiring, and the pad net is
   removed. The contact at a rewired input passes from the tie net to the
   new net. Every changed net, the tie nets that lose pins included, loses
   its wiring except the contacts at its pins, and is routed again. The tie
   routes run from pin to pin through the contacts, so cutting back the
   branch of a removed pin would mostly cut the net as well. An li1 pin of a
   changed net without a base contact fails the stage. A pin with met1 of
   its own (the inputs of ``fa_1``) needs no contact and is reached in met1.

   The base ties all inputs of a spare to one net, so the router may set
   the contacts of two inputs closer than the 0.14 um met1 spacing that two
   nets need. Such a spare is left out of the assignment (one ``o21ai_1`` of
   a grid group in the base layout). Contacts of one changed net that
   lie closer than the spacing are held as one group.
#. The route session reads the edited layout and turns every other net
   into a special net, its wires into special wires of the same shapes,
   so that the router keeps them and routes only the changed nets around
   them. Each li1 pin of a changed net is given one access point, at its
   base contact with the base's via. For the route the pin is taken off its
   net, and a met1 terminal on the contact's met1 shape stands in its
   place, one terminal for each group of contacts. The router thus reaches
   the pin only through the base contact and draws no contact of its own.
   The routes use met1 to met4.
#. A script puts the routes of the changed nets, with the held contacts,
   the pads and a met1 patch over each group of contacts, into the edited
   layout and counts cells added, removed, moved and
   resized against the base layout. It fails if any of these is not zero,
   or if a net outside the changed ones differs. It then compares every
   contact of the base layout, in regular and special wiring, with those of
   the ECO layout by place and via, and fails on any difference in their
   count or place. Each of these failures stops the stage before sign-off is
   run.
#. The last session reads the merged layout and checks placement. Antenna
   violations on the changed nets are repaired by bridges to a higher
   layer, with every other net held, since no diode can be added, and any
   violation left fails the stage. The session reports timing, slew and
   capacitance, and the contacts of the final layout are compared with the
   base's once more.

``make eco-contacts-demo`` must see the pin check fail once, on an li1 pin
without a base contact, and pass a met1 pin. It must also see the contact
comparison fail once on contacts that differ in count and once on contacts
that differ in place.

The spare cells' positions, the base layout's other wires and its contacts
are thus kept. The sign-off configuration of the revision freezes the base
layers (the same cells in the same places, fill too), the clock tree, the
pins, their order, the outline, the ports and the layers li1, mcon, met5
and via4, with goals of 0 cells added and 0 cells moved.

The hand-off's list of changed GDS layers (``make eco-mask-layers``) fails
when any layer below met1 differs, mcon included. ``make
eco-mask-layers-demo`` must see it fail on a copy with one cell moved and on
a copy with one contact moved.

RTL freeze
----------

The RTL is frozen at commit f76b0fa. At that commit the synthesized cell
area with scan flops (795,358 um\ :sup:`2`) gave a die of 2,305.06 x 1,441.60
um, 3.323 mm\ :sup:`2`, at 46% of the area that the macros and halos leave. After
the freeze an RTL change needs a reason from a report, a review or a failing
test, and a change that the frozen recursions ``tdec_inner_acs`` and
``tdec_outer_acs`` take part in must be proved equal to them.

The cases R9 to R12 of the design review changed the ingress, the
equalizer's sequence control and the scheduler after the freeze (commit
37b6ce6). The recursions, the SISOs, the interleaver and the byte packer did
not change. The floorplan script computes the outline from each synthesis,
so the die grew with the cell area by 0.3% to the figures of the table
above.
