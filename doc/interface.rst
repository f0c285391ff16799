Interface
=========

``tdec`` has one clock, no backpressure on either side, and exchanges data
and status in band. Every input is sampled on the rising edge of ``clk`` by a
flop directly behind the pin, and every output comes straight from a flop.
Cycle numbers below count rising edges of ``clk``.

Ports
-----

============  ====  =====  =====  ===============================================
Port          Dir   Width  Edge   Function
============  ====  =====  =====  ===============================================
in_data       in    10     west   sample (two's complement) or configuration word
in_valid      in    1      west   word valid
in_sync       in    1      west   sample is the first symbol of a block
in_cfg        in    1      west   word is a configuration word
out_data      out   8      east   data or status byte, 0 when out_valid is low
out_valid     out   1      east   byte valid
out_start     out   1      east   first byte of a data or status packet
out_status    out   1      east   byte belongs to a status packet
clk           in    1      south  clock, 86.10 MHz (scan: 25 MHz)
rst_n         in    1      south  reset, active low, asynchronous assertion
test_mode     in    1      south  scan test: reset bypasses its synchronizer
scan_en       in    1      south  scan shift enable, also enables every clock gate
scan_in       in    16     south  scan chain inputs
scan_out      out   16     south  scan chain outputs
============  ====  =====  =====  ===============================================

In functional operation ``test_mode`` and ``scan_en`` are held at 0.

Input words
-----------

A word is presented for one cycle with ``in_valid`` high.

======  =======  ===================================================
in_cfg  in_sync  Meaning
======  =======  ===================================================
0       0        sample
0       1        sample, first of a block
1       x        configuration word: tag in_data[9:7], value in_data[6:0]
======  =======  ===================================================

Samples are nominally eight cycles apart, with an occasional gap of nine
and, while the front end's sampling instant jitters about a ``clk`` edge,
gaps of nine and seven in turn. A sample is accepted at least seven cycles
after the previous accepted one if that one has started in the equalizer,
which holds whenever gaps of seven follow gaps of nine. A wait left by a gap
of seven lasts through gaps of eight, into the next block too, until a gap
of nine, and a ninth gap of seven with no nine since the first drops its
sample. Configuration words may use any cycle,
including the cycles between samples. The rules for samples, blocks and
discards are given in the specification (sections Ingress and configuration
and Block acceptance).

Configuration words
-------------------

``in_data[9:7]`` is the tag and ``in_data[6:0]`` the value. A configuration
word is stored in a pending register and takes effect for the block that
starts with the next ``in_sync``, for the equalizer from that block's first
soft symbol on. A word arriving while two blocks are in flight never
changes them.

===  ================  =========  ========  ==============================================
Tag  Name              Bits       Default   Effect
===  ================  =========  ========  ==============================================
0    ``ff_step``       [3:0]      9         feedforward step shift (mu_ff);
                                            data blocks: 12 (specification,
                                            Decoding performance)
1    ``fb_step``       [3:0]      5         feedback step shift (mu_fb);
                                            data blocks: 11 (specification,
                                            Decoding performance)
2    ``outer_rate``    [0]        0         0: rate 1/2, 1: rate 1/4
3    ``training``      [0]        0         1: blocks carry the training sequence
                                            in all 1,024 positions
4    ``adapt``         [0]        1         0: coefficients are frozen
5    ``eq_restart``    none       none      coefficients return to their initial values
                                            at the next block's first soft symbol
6-7  reserved                               ignored
===  ================  =========  ========  ==============================================

Tags 0 to 4 are held until changed. Tag 5 acts once.

Output packets
--------------

For every accepted block the block sends one data packet and then one status
packet. If the block's last sample is sampled at edge t, the first data byte
is sampled by the receiver at edge t + 15,193.

=============  ======================  ==========================  =========
Packet         Bytes                   Byte n at edge              Flags
=============  ======================  ==========================  =========
data, 1/2      128                     t + 15,193 + 8 n            out_start on byte 0
data, 1/4      64                      t + 15,193 + 16 n           out_start on byte 0
status         8                       t + 15,193 + 1,024 + 8 n    out_start on byte 0,
                                                                   out_status on all
=============  ======================  ==========================  =========

In every other cycle ``out_valid``, ``out_start``, ``out_status`` and
``out_data`` are 0. Data byte n holds information bits 8 n to 8 n + 7, bit 8 n
in ``out_data[7]``.

Status packet
~~~~~~~~~~~~~

====  ======  ===========================================================
Byte  Bits    Field
====  ======  ===========================================================
0     7:0     number of blocks accepted since reset before this one,
              modulo 256 (discarded blocks take no number)
1     0       rate (1: rate 1/4)
1     1       training block
1     2       at least one block was discarded since the previous block
              was accepted
1     3       a discarded block ended with an early ``in_sync``
1     4       a discarded block had a spacing error
1     5       a complete block was discarded for its timing
1     6       samples outside any block were seen since the previous block
              was accepted
1     7       0
2     7:0     number of discarded blocks since the previous block was
              accepted, saturating at 255
3     7:0     equalizer error energy, bits 15:8
4     7:0     equalizer error energy, bits 7:0
5     7:0     weak decision count, bits 15:8 (at most 1,024)
6     7:0     weak decision count, bits 7:0
7     7:0     marginal decision count, saturating at 255
====  ======  ===========================================================

The flags and the discard count of bytes 1 and 2 cover the interval from the
acceptance of the previous accepted block to the acceptance of this one. The
fields are defined in the specification (sections Equalizer and SISO
algorithm).

Reset
-----

While the internal reset is asserted no input word is accepted and every
output is 0. ``rst_n`` low forces the outputs to 0 at once. If ``rst_n`` is
first sampled high at edge r, the internal reset is released after edge r + 1,
and the first input word that is accepted is the one sampled at edge r + 2.
With ``test_mode`` high it is the word sampled at edge r.
After the release the block is in its reset state: no block is in flight, the
configuration has its defaults, the equalizer has its initial coefficients and
the next block with ``in_sync`` is received normally. Blocks in flight when
reset was asserted are lost without a status packet, and a packet being sent
is cut off at the assertion.

Shared resources
----------------

Where two requests can meet on one address or resource, the outcome is fixed
as follows.

=======================================  ==============================================
Case                                     Outcome
=======================================  ==============================================
page read and write-back at one address  never in one cycle: the write-back of a
                                         position follows its read in the same pass
two SISOs and one page set               never: blocks in flight use different page
                                         sets, and a block's passes alternate
equalizer write and inner SISO read of   never at one address: pass I1 reads a block's
one symbol buffer                        last symbols long after D
buffer rotation after a discard          the next block fills the discarded block's
                                         buffer; buffers in flight are never written
configuration word while two blocks are  stored as pending; applies to the block that
in flight                                starts with the next ``in_sync``
two configuration words of one tag       the later one wins
before an ``in_sync``
rate change between blocks               each block keeps the rate that was pending at
                                         its ``in_sync``; the two blocks in flight may
                                         have different rates
sample during an equalizer flush         the sample starts at the end of the current
                                         zero sample's sequence, ahead of the next zero
                                         sample, and counts among the ``CURSOR`` samples
``in_sync`` on the 1,025th sample        starts a new block; the previous one has
                                         ended normally
=======================================  ==============================================
