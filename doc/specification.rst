Nizwa-TX specification
======================

Nizwa-TX is the transmit baseband of a smart-meter collector. It takes frames for
eight sub-GHz channels from the MAC, builds IEEE 802.15.4g MR-OFDM option 1 symbols
for each channel, and streams 12-bit I/Q samples at four times the OFDM sample rate
to the digital front end (DFE). One datapath serves the eight channels, one symbol
at a time. The block is a flat hard macro on IHP SG13G2 with five SRAMs, closed at
117.5 MHz at the slow corner (1.08 V, 125 C).

The same RTL builds two macros. ``nizwa_tx`` has one clip pass. ``nizwa_tx_2pass``
has two, whose second pass clips the peaks that the filtered noise of the first lets
grow back, and a larger state memory. Both have the same ports, pins, clocks, modes
and constraints. Where this document gives a figure for one pass, the two-pass figure
follows it, and ``P`` stands for the pass count ``CLIP_PASSES``.

This document is the plan of record: it fixes the arithmetic bit for bit, the unit
structure and the budgets. What is visible at the ports and in the registers is in
*Nizwa-TX interface*. The reference model (``model/``) implements this document and
is the golden source for every test.

Throughput
----------

An OFDM symbol is 128 samples plus a 32-sample cyclic prefix at 1.333 MS/s, so a
slot of 160 samples lasts 120 us. After 4x interpolation a slot is 640 samples, and
120 us is exactly 14,100 cycles of ``tx_clk`` at 117.5 MHz. The back end sends one
slot of one channel in 640 consecutive cycles. Eight channels therefore need 5,120
of every 14,100 cycles, which leaves room for gaps between slots and for credit
stalls. Because each clip filter reaches seven samples into the next slot, the 640
samples that a slot sends are the last ``7 P`` of the channel's previous symbol and
the first ``640 - 7 P`` of its own (see *Clip chain*). With its state restore, the
replay and the state save, the back end is busy for 722 cycles with an ordinary slot
in the testbench's workload run with one pass, so eight slots occupy it for 5,776 of
the 14,100 cycles. Two passes replay 12 more samples and save four more words, about
760 cycles a slot.

Units
-----

Units are listed in data-flow order, which is also their west-to-east order on the
die. The instance names are those of the top level, the same in ``nizwa_tx`` and
``nizwa_tx_2pass``.

=================  ==============  =====================================================  ==============
instance           module          function                                               memory
=================  ==============  =====================================================  ==============
``u_mac_if``       ``mac_if``      port registers, eight channel buffers, ready, busy     ``u_in_buf``
``u_sched``        ``sched``       frame sequencing, admission, slot issue                --
``u_fe``           ``fe``          scrambler, encoder, puncturing, repetition             --
``u_intlv_ctl``    ``intlv``       interleaver ping-pong control                          ``u_intlv``
``u_mapper``       ``mapper``      constellation, pilots, STF and LTF tones               --
``u_ifft``         ``ifft``        128-point IFFT, radix-2 then radix-2^2 SDF             ``u_ifft_dly``
``u_reorder_ctl``  ``reorder``     bit-reversed write, ping-pong of two slots             ``u_reorder``
``u_window``       ``window``      prefix read, raised-cosine edges, overlap-add          --
``u_interp``       ``interp``      4x interpolating FIR                                   --
``u_state_arb``    ``state_arb``   arbitration of the per-channel state memory            ``u_state``
``gen_clip[p]``    ``clip_pass``   clip, noise filter, subtract (``CLIP_PASSES`` times)   --
``u_out``          ``out_stage``   credit counters, skid buffer, output registers, stall  --
``u_ring``         ``ring``        configuration ring and its crossings                   --
=================  ==============  =====================================================  ==============

The front end (``u_sched`` to ``u_ifft``) and the back end (the read side of
``u_reorder`` to ``u_out``) are decoupled by the reorder ping-pong. The front end
builds a channel's next slot while the back end sends the previous one.

Size and pass count
~~~~~~~~~~~~~~~~~~~

Release 2.6's RTL synthesizes to 45,781 cells with one clip pass (run r19). ``make
unit-cells`` counts them by unit, and gives each cell that synthesis leaves without a
name of its own to the unit whose named cells it feeds. Its count, on run r19's
netlist, takes in the five SRAMs among the rest:

==============  ======  ==============  ======
unit            cells   unit            cells
==============  ======  ==============  ======
``u_ifft``      15,650  ``u_mac_if``    1,777
clip pass       9,544   ``u_out``       1,675
``u_interp``    7,038   ``u_ring``      1,519
``u_window``    3,006   ``u_fe``        1,209
``u_sched``     2,685   the rest        1,683
==============  ======  ==============  ======

Two bounds hold the size. Synthesis must give at most 47,500 cells, which the
sign-off configuration holds as its ``synth_cells`` goal, and the IFFT at most
17,500, which ``make unit-cells`` checks. Inside the IFFT the twiddle multipliers of
stages 1, 3 and 5 take 3,251, 3,163 and 2,193 cells, and the delay lines outside
``u_ifft_dly`` take 2,016 flip-flops. The requirements estimate about 32,000 cells,
and the design stays about 43% above that, mainly in the IFFT (planned at about
11,000 cells), the clip pass and the interpolator. No logic has been added or
removed to move the count. Release 2.0 took the IFFT down from 21,563 cells with
12-bit twiddle factors and the multipliers of *Nizwa-TX unit interfaces*, *IFFT
twiddle multipliers*, as *Release 2.0 area trials* records.

``nizwa_tx`` is built with one clip pass (``CLIP_PASSES`` = 1), which the
requirements accept, and refuses a second at elaboration, because its 64x64 state
memory cannot hold the second pass's state. ``nizwa_tx_2pass`` is generated from
``nizwa_tx``'s top by ``scripts/derive_top.py`` (``make top-2pass``, checked by ``make
top-check``), which changes only the module's name, sets ``CLIP_PASSES`` to 2 and takes
the 256x64 state memory. Its size is given in *Two-pass derivative*.

Number formats
--------------

Samples and coefficients between units are 12-bit two's complement, except inside
the IFFT and between the IFFT and the window, where I and Q are 16 bits each. The
IFFT's twiddle factors are coefficients too: 12-bit two's complement with 10
fraction bits (Q10), at most 1,024 in magnitude (see *IFFT*).

Every scaling uses the two operations below, and nothing else rounds.

``rne(v, s)``
  The integer ``v`` divided by ``2**s`` and rounded to the nearest integer, ties to
  the even integer. ``rne(v, 0)`` is ``v``.

``sat(v, w)``
  ``v`` limited to the range of a ``w``-bit two's complement number.

Frame format
------------

A frame is written by the MAC as one header word followed by the PSDU, four octets
a word, octet 0 in bits 7:0. The header word carries:

=========  ======  ===============================================
bits       field   meaning
=========  ======  ===============================================
10:0       LENGTH  PSDU length in octets, 1 to 2047
18:16      MCS     modulation and coding scheme, 0 to 6
others     --      ignored
=========  ======  ===============================================

A header with MCS 7 or LENGTH 0 is rejected (see *Nizwa-TX interface*).

The frame is the MR-OFDM option 1 PPDU of IEEE Std 802.15.4g-2012, clause 18.2, sent
with phyOFDMInterleaving 0 (an interleaving depth of one symbol) and scrambler seed
index 0. MCS 0 to 3 are the standard's option 1 MCS. MCS 4 to 6 (rate 3/4 and 16-QAM)
go beyond option 1 and use the same rules with the standard's puncturing and 16-QAM
mapping. Each frame is sent as a sequence of slots:

========  =====  =========================================================
slot      count  content
========  =====  =========================================================
STF       4      short training symbol, ordinary 32-sample prefix; the fourth
                 has the second half of its symbol negated
LTF1      1      long training symbol read from sample 64 (64 to 127, 0 to 95)
LTF2      1      long training symbol with an ordinary prefix
PHR       3      36 header bits at MCS 0
PSDU      N      data symbols at the header's MCS
END       1      16 input samples: the last window tail and the interpolator flush
========  =====  =========================================================

The LTF's 320 samples (a 64-sample prefix and the long symbol twice) are sent as the
two slots LTF1 and LTF2. The window's tail of LTF1 is the cyclic continuation of the
long symbol, so the overlap-add joins the two slots without an edge.

MCS parameters
~~~~~~~~~~~~~~

===  ==========  ====  ==========  ===  =====  =====  =====
MCS  modulation  rate  repetition  bpt  NCBPS  NDBPS  NROW
===  ==========  ====  ==========  ===  =====  =====  =====
0    BPSK        1/2   4           1    96     12     3
1    BPSK        1/2   2           1    96     24     6
2    QPSK        1/2   2           2    192    48     6
3    QPSK        1/2   1           2    192    96     12
4    QPSK        3/4   1           2    192    144    12
5    16-QAM      1/2   1           4    384    192    12
6    16-QAM      3/4   1           4    384    288    12
===  ==========  ====  ==========  ===  =====  =====  =====

``bpt`` is bits per data tone, NCBPS the coded bits per symbol after repetition,
NDBPS the data bits per symbol and NROW the interleaver's row count, 12 divided by the
repetition. ``U = NCBPS / repetition`` is the number of distinct coded bits per
symbol.

PHR
~~~

The PHR is a 36-bit vector sent bit 0 first, at MCS 0, unscrambled, in three slots
of 12 bits (standard, 18.2.1.3). Each field is written most significant bit first,
so bit 0 is the top bit of MCS.

========  ==========================================
bits      content
========  ==========================================
0 to 4    RATE, the MCS (zero-extended)
5         0 (reserved)
6 to 16   LENGTH
17, 18    0 (reserved)
19, 20    scrambler seed index, always 0
21        0 (reserved)
22 to 29  HCS over bits 0 to 21
30 to 35  tail, six zeros
========  ==========================================

The HCS is a CRC-8 with polynomial x^8 + x^2 + x + 1. The register starts at 0xFF.
For each of bits 0 to 21 in order, the feedback is the bit XOR register bit 7, the
register shifts left by one (bit 0 becomes 0), and 0x07 is XORed in when the
feedback is 1. The HCS is the complement of the final register, and HCS bit
``22 + i`` is the complement of register bit ``7 - i``.

PSDU bits
~~~~~~~~~

The PSDU bit stream is the PSDU octets, each sent LSB first, in order (so word bit
``b`` of PSDU word ``w`` is stream bit ``32 w + b``). The last word's unused octets
are ignored. The stream is followed by six tail bits and then by pad bits up to a
whole number of symbols:

- ``NSYM = ceil((8 LENGTH + 6) / NDBPS)``
- pad bits: ``NSYM NDBPS - 8 LENGTH - 6``

PN9 generator
~~~~~~~~~~~~~

The scrambler and the pilot signs use the standard's PN9 generator,
x^9 + x^5 + 1, as a 9-bit register ``r``. Each step computes ``o = r[5] XOR r[0]``
and shifts ``r = {o, r[8:1]}``; ``o`` is the output bit.

Scrambler
~~~~~~~~~

At the first PSDU bit the generator is set to 0x017 (000010111, the standard's seed
for index 0, 18.2.3.11). It steps once for every PSDU, tail and pad bit. A PSDU bit
is XORed with the output bit, and a pad bit (0 before scrambling) is the output bit
itself. A tail bit is sent as 0.

Underrun
~~~~~~~~

When the MAC has delivered only the first ``K`` PSDU words, the underrun happens at
stream bit ``32 K``. From that bit to the end of the slot's data bits, the data bits
are 0; they are scrambled and encoded like data, and the slot's tail and pad bits,
pilots and length stay as planned. The END slot follows at once, and the frame's
remaining PSDU slots are not sent.

Convolutional encoder
~~~~~~~~~~~~~~~~~~~~~

K = 7 with generators 133 and 171 (octal). With ``x[n]`` the input bit and
``x[n-1]`` to ``x[n-6]`` the register, the outputs are the parity of
``{x[n], x[n-1], ..., x[n-6]}`` masked by ``1011011`` (``a``) and ``1111001``
(``b``), leftmost bit ``x[n]``. The register is 0 at the first PHR bit and again at
the first PSDU bit. It runs across slot boundaries.

Rate 1/2 sends ``a[n], b[n]`` for each input bit. Rate 3/4 takes input bits in
groups of three, ``n = 3m, 3m+1, 3m+2``, and sends ``a[3m], b[3m], a[3m+1],
b[3m+2]``. NDBPS is a multiple of 3 at rate 3/4, so groups never straddle a slot.

Interleaver and repetition
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``U`` coded bits ``c[k]`` of a slot are permuted (standard, 18.2.3.5) and then
repeated. With ``s = max(bpt / 2, 1)`` and ``R = NROW``:

- ``i = (U / R) (k mod R) + floor(k / R)``
- ``j = s floor(i / s) + (i + U - floor(R i / U)) mod s``
- ``d[r U + j] = c[k]`` for every copy ``r = 0 .. repetition - 1``

The slot's coded sequence ``d`` has NCBPS bits. Data tone ``t`` (0 to 95) takes bits
``d[t bpt]`` to ``d[t bpt + bpt - 1]``, so copy ``r`` fills data tones ``r M`` to
``r M + M - 1`` with ``M = 96 / repetition``.

Tones
~~~~~

The IFFT input is in bin order, bin ``k`` = 0 to 127, where bin ``k`` is subcarrier
``k`` for ``k < 64`` and ``k - 128`` otherwise. The active subcarriers are -52 to -1
and 1 to 52 (104 tones); the others are zero.

A PHR or PSDU slot has eight pilots on one of the standard's 13 pilot sets for
option 1 (the standard's pilot set table). The first PHR slot takes set 1, and each later slot of the frame
takes the set after its predecessor's, set 1 following set 13:

===  =========================================
set  pilot subcarriers
===  =========================================
1    -38, -26, -14, -2, 10, 22, 34, 46
2    -46, -34, -22, -10, 2, 14, 26, 38
3    -42, -30, -18, -6, 6, 18, 30, 42
4    -50, -38, -26, -14, -2, 10, 22, 50
5    -46, -34, -22, -10, 2, 14, 34, 46
6    -42, -30, -18, -6, 6, 18, 26, 38
7    -50, -38, -26, -14, -2, 30, 42, 50
8    -46, -34, -22, -10, 10, 22, 34, 46
9    -42, -30, -18, -6, 2, 14, 26, 38
10   -50, -38, -26, 6, 18, 30, 42, 50
11   -46, -34, -14, -2, 10, 22, 34, 46
12   -42, -30, -22, -10, 2, 14, 26, 38
13   -50, -18, -6, 6, 18, 30, 42, 50
===  =========================================

The other 96 active subcarriers are the data tones, numbered ``t`` = 0 to 95 in
increasing subcarrier order (from -52).

Data tone values, I and Q, 16 bits each:

==========  =============================================================
modulation  mapping
==========  =============================================================
BPSK        ``d0 = 0``: (-16384, 0); ``d0 = 1``: (16384, 0)
QPSK        I from ``d0``, Q from ``d1``; 0 gives -11585, 1 gives 11585
16-QAM      I from ``d0 d1``, Q from ``d2 d3``, first bit on the left:
            00 -15543, 01 -5181, 11 5181, 10 15543
==========  =============================================================

With repetition (MCS 0 to 2), copy ``g`` of a data tone ``t`` is rotated by
``j**e``, with ``e`` taken modulo 4 from ``t mod 4`` (standard, 18.2.3.6):

==========  ======================  ======================
copy ``g``  repetition 2            repetition 4
==========  ======================  ======================
0           ``2 (t mod 4) + 1``     ``2 (t mod 4) + 1``
1           0                       ``3 (t mod 4) + 2``
2           --                      0
3           --                      ``t mod 4``
==========  ======================  ======================

Rotation by ``j`` takes (I, Q) to (-Q, I).

Pilots are (16384, 0) for a pilot bit of 1 and (-16384, 0) for 0. The pilot bits
come from a second PN9 generator, set to 0x1FF at the first PHR slot. Each PHR and
PSDU slot takes eight output bits for its pilots in increasing subcarrier order.

The STF tones (18.2.1.1) are subcarriers -48, -40, ... -8 and 8, 16, ... 48, each
(24117, 0). The standard boosts them by ``sqrt(104 / 12)`` against a unit tone, which
is 48234 here and does not fit the IFFT's 16-bit input, so the STF is built at half
that value and the window doubles it (see *Window*).

The LTF tones (18.2.1.2) are the standard's fixed sequence, (16384, 0) for +1 and
(-16384, 0) for -1. From subcarrier -52 to -1 and from 1 to 52:

- ``-++----++--+++--++-----++-----++-+--+-++++--++-++-++``
- ``+-+-++--+-++++-+++++-+-+-+-++-+---++++++------+-++-+``

END has all 128 bins zero.

IFFT
----

The IFFT computes ``x[n] = (1/128) sum X[k] exp(+j 2 pi k n / 128)`` through seven
butterfly stages, each scaled by 1/2. Inputs and outputs are 16-bit I and Q. The
stage structure is a radix-2 first stage followed by three radix-2^2 stage pairs.
The model and the RTL must round at exactly these points.

Butterfly
  For inputs ``a`` and ``c`` (complex, 16 bits), the outputs are
  ``sat(rne(a + c, 1), 16)`` and ``sat(rne(a - c, 1), 16)``, on I and Q apart.

Rotation by +j
  ``(re, im)`` becomes ``(-im, re)`` before the butterfly sum, at full width (the
  sum is formed before rounding, so -(-32768) does not overflow).

Twiddle
  ``W(e, N) = exp(+j 2 pi e / N)`` in Q10: ``wr = round(1024 cos)``,
  ``wi = round(1024 sin)``. A product ``(xr + j xi)(wr + j wi)`` is
  ``sat(rne(xr wr - xi wi, 10), 16)`` and ``sat(rne(xr wi + xi wr, 10), 16)``.
  Exponent 0 gives exactly (1024, 0) and is applied as a multiply all the same.

  No table value is a rounding tie, so the rounding rule of the table does not
  matter. Of the 69 distinct factors that stages 1, 3 and 5 apply, the scaled value
  nearest to a tie is ``1024 cos(2 pi 13 / 128)`` = 822.4845, 0.0155 from 822.5. The
  model test ``test_twiddle_table_holds_no_tie`` checks every factor against a margin
  of 0.01.

  The sums are exact integers, so any form that gives them exactly may be built. One
  such form takes three multiplies, ``k1 = wr (xr + xi)``, ``k2 = xr (wi - wr)`` and
  ``k3 = xi (wr + wi)``, with real part ``k1 - k3`` and imaginary part ``k1 + k2``.
  ``|wi - wr|`` and ``|wr + wi|`` are at most 1,448 for every factor, so all three
  factors fit 12 bits (``test_three_multiply_factors_fit_12_bits``). *Nizwa-TX unit
  interfaces*, *IFFT twiddle multipliers* describes the forms that the RTL builds.

Stages, with ``v`` the working vector of 128 samples, index bits ``b6 .. b0``:

1. Span 64. For ``m`` 0 to 63: butterfly of ``v[m]`` and ``v[m+64]``. The difference
   output is multiplied by ``W(m, 128)``.
2. Span 32, within each half of 64: plain butterfly of ``v[m]`` and ``v[m+32]``.
3. Span 16, within each quarter of 32 at offset ``32 h`` inside its half: ``c`` is
   ``v[m+16]`` rotated by +j when ``h = 1``. After the butterfly, with ``g`` 0 for the
   sum and 1 for the difference, the output is multiplied by ``W(m (h + 2 g), 64)``,
   ``m`` = 0 to 15.
4. Span 8: plain butterfly.
5. Span 4: as stage 3 with ``h`` the stage-4 half, twiddle ``W(m (h + 2 g), 16)``,
   ``m`` = 0 to 3.
6. Span 2: plain butterfly.
7. Span 1: as stage 3 with ``h`` the stage-6 half and no twiddle.

After stage 7, position ``p`` of the vector holds time sample ``n = bitrev7(p)``.
The SDF pipeline accepts bins in natural order, one per cycle, and delivers
positions in order. The first stage's 64-sample delay line is the single-port
``u_ifft_dly`` (two samples a word, writes and reads in alternate cycles); the
other delay lines (32 + 16 + 8 + 4 + 2 + 1 = 63 samples) are flip-flops.

A symbol's second half leaves the pipeline only while samples enter. After a
symbol's last input the IFFT keeps advancing with zero input, with its clock gate
and memory enabled, until the symbol's last output is written to ``u_reorder``,
unless the next symbol follows at once.

Reorder
-------

``u_reorder`` (2P 256x32) holds two slots, one per half of 128 words. The IFFT
writes position ``p`` to word ``bitrev7(p)`` of its half, I in bits 31:16 and Q in
bits 15:0. The back end reads sample ``(start + i) mod 128`` with ``start`` 64 for
LTF1 and 96 otherwise: for ``i`` = 0 to 167 in an ordinary slot (160 samples and the
8-sample extension), and for ``i`` = 0 to 15 in the END slot, which has no
extension.

Window
------

The window overlaps ``T = 8`` samples. With ``s[i]`` the slot samples read from
``u_reorder`` and ``tail[i]`` the channel's saved tail:

- ``wu = 20, 173, 455, 824, 1224, 1593, 1875, 2028`` and ``wd[i] = 2048 - wu[i]``
- ``c = 1`` in the STF slots, which doubles them, and ``c = 0`` in the others
- ``v[i] = -s[i]`` for ``i >= 96`` in the fourth STF slot (the second half of its
  symbol and the extension), and ``v[i] = s[i]`` otherwise
- ``y[i] = sat(rne(v[i] wu[i], 13 - c) + tail[i], 12)`` for ``i < 8``
- ``y[i] = sat(rne(v[i], 2 - c), 12)`` for ``8 <= i < L``
- new ``tail[i] = sat(rne(v[L + i] wd[i], 13 - c), 12)`` for ``i < 8``, in every slot but END

I and Q are treated alike. The first slot of a frame (STF 0) starts with a zero tail.
The END slot reads 16 zero samples, so its output is the old tail followed by eight
zeros, and it saves no tail.

Interpolator
------------

The interpolator is a 28-tap FIR at four times the rate, in four phases of seven
taps. For window outputs ``x[m]`` it sends
``y[4 m + q] = sat(rne(sum over t = 0..6 of h[4 t + q] x[m - t], 10), 12)`` for
``q = 0, 1, 2, 3`` in that order. The coefficients are symmetric, Q10 (each phase sums to
1,023 or 1,024), designed as a Kaiser window (beta 5) on a sinc with cutoff 0.135 of the
output rate:

``h[0..13] = -3, -7, -5, 12, 38, 46, 6, -81, -161, -140, 55, 411, 807, 1069`` and
``h[27 - n] = h[n]``.

Its history ``x[m-1]`` to ``x[m-6]`` belongs to the channel and is zero at the first
slot of a frame. At the end of every slot but END the channel's last ``R + 6`` window
outputs are saved, with ``R = 3 P + 1`` (10 outputs with one pass, 13 with two). The
channel's next slot restores the older six as history and replays the newer ``R``
through the filter before its own inputs (see *Clip chain*), so its own first input
again finds the previous slot's last six outputs as history. A slot of ``L`` window
outputs gives ``4 L`` output samples (640, or 64 for END), and the replayed inputs
give ``4 R`` more (16 or 28).

Seven taps a phase are what six samples of history allow. The image of the band
edge (subcarrier 52) is attenuated by only about 10 dB, and the window's edges and
the clip filters do not improve on that. A longer filter needs more history per
channel than ``u_state`` holds.

Per-channel state
-----------------

In ``nizwa_tx``, ``u_state`` (1P 64x64) gives each channel eight words at addresses
``8 c`` to ``8 c + 7``. Word 0 belongs to the front end (scrambler, encoder, pilot
generator and set, and the bit offset into the channel's head word). Words 1 to 7
belong to the back end and hold the window tail and the last ten window outputs
``x[L-10]`` to ``x[L-1]`` of a slot of ``L`` outputs. A sample is 24 bits with I above Q.

=======  =====  ==================================================================
word     bits   content
=======  =====  ==================================================================
0        32:0   front end
1 to 4   47:0   window tail, the odd sample above the even one
1 to 6   63:48  replay field ``R``: word ``w`` holds ``R[16 w - 1 : 16 w - 16]``,
                and ``R[24 r + 23 : 24 r]`` is ``x[L-4+r]``, ``r`` = 0 to 3
5        47:0   ``x[L-6]`` in 47:24, ``x[L-5]`` in 23:0
6        47:0   ``x[L-8]``, ``x[L-7]``
7        47:0   ``x[L-10]``, ``x[L-9]``
=======  =====  ==================================================================

``u_window`` writes words 1 to 7 in order after every slot but END, and reads them in
order before every slot but a frame's first, END included. The tail comes from the
window, the replay field from the window's record of the last four inputs that it
sent to the interpolator, and words 5 to 7 from positions 4 to 9 of the
interpolator's sample line. Word 0 bits 63:33 and word 7 bits 63:48 are unused. A
frame's first slot never reads its state, so the memory needs no clearing after
power-up, a reset or an aborted frame. The front end and the back end own disjoint
words, so the order in which their requests are served does not change any value.

In ``nizwa_tx_2pass``, ``u_state`` (1P 256x64) gives each channel 32 words at
addresses ``32 c`` to ``32 c + 31``, and the arbiter's address is 8 bits. Word 0 is the
front end's, as above. The back end saves the tail and the last 13 window outputs
``x[L-13]`` to ``x[L-1]``, 504 bits, in words 1 to 11:

=======  =====  ==================================================================
word     bits   content
=======  =====  ==================================================================
0        32:0   front end
1 to 4   47:0   window tail, the odd sample above the even one
5        47:0   ``x[L-9]`` in 47:24, ``x[L-8]`` in 23:0
6        47:0   ``x[L-11]``, ``x[L-10]``
7        47:0   ``x[L-13]``, ``x[L-12]``
1 to 11  63:48  replay field ``R`` of 176 bits: word ``w`` holds ``R[16 w - 1 : 16 w - 16]``,
                and ``R[24 r + 31 : 24 r + 8]`` is ``x[L-7+r]``, ``r`` = 0 to 6
=======  =====  ==================================================================

The window writes and reads words 1 to 11 in order, as it does words 1 to 7 with one
pass. ``R[7:0]``, word 0 bits 63:33 and words 8 to 11 bits 47:0 hold no state. The
address widths and the channel's word count follow ``CLIP_PASSES``, so ``nizwa_tx``
keeps its 6-bit addresses.

Clip chain
----------

Each pass ``p`` (1 to ``CLIP_PASSES``) takes samples ``x = (I, Q)`` and the clip level
``A`` (12-bit unsigned, ring register ``CLIP_LEVEL_p``):

1. ``P = I^2 + Q^2`` (24 bits, unsigned).
2. If ``P <= A^2`` the clipping noise ``n`` is zero. Otherwise:
3. ``z`` is the number of leading zeros of ``P`` in 24 bits, ``e`` is ``z`` rounded
   down to even, and ``Pn = P * 2^e``.
4. ``R = T[floor(Pn / 2^17)]`` with ``T[k] = round(16384 sqrt(128 / (k + 0.5)))``
   for ``k`` = 32 to 127 (``T[32]`` = 32515, ``T[127]`` = 16416).
5. ``G = min(65535, rne(A R 2^(e/2), 10))``, the gain in Q16.
6. ``nI = I - rne(I G, 16)`` and ``nQ = Q - rne(Q G, 16)``.

The noise passes a 15-tap shaping filter (Q11, symmetric, Kaiser beta 4 on a sinc
with cutoff 0.12 of the sample rate, sum 2,048):

``g[0..7] = -7, -22, -28, 11, 119, 280, 427, 488`` and ``g[14 - n] = g[n]``.

The filter runs over each frame's whole stream of interpolated samples ``x[0]`` to
``x[N-1]``, all its slots in order, with ``N = 640 S + 64`` for ``S`` full slots
(STF to the last PSDU slot) and the END slot. The pass output for sample ``m`` is

``y[m] = sat(x[m] - sat(rne(sum over t = -7..7 of g[t + 7] n[m - t], 11), 12), 12)``

where ``n[k]`` is zero for ``k < 0`` and ``k >= N``. A tap therefore reads zero only
before the frame's first sample and after its last, never at a slot boundary. Frames
and channels never share taps. Because ``T`` has 96 entries, a clipped sample lands
within 0.78% of the level, not exactly on it. With two passes the second pass runs in
the same way over the first pass's whole output stream, with its own level
``CLIP_LEVEL_2``.

Samples per slot
~~~~~~~~~~~~~~~~

A slot's last seven outputs need the first seven samples of the channel's next slot,
which the front end builds a round later. With two passes the second pass's last
seven outputs need the first pass's first seven outputs of the next slot, which need
seven samples more, so 14 in all. Each slot therefore defers ``D = 7 P`` outputs to
the channel's next slot:

======================  ==========================================  ==============
slot                    sends                                       samples
======================  ==========================================  ==============
first slot (STF 0)      ``y[0]`` to ``y[639 - D]``                  633 or 626
``j``, 0 < ``j`` < S    ``y[640 j - D]`` to ``y[640 j + 639 - D]``  640
END                     ``y[640 S - D]`` to ``y[N - 1]``            71 or 78
======================  ==========================================  ==============

A frame sends ``N`` samples in order, as before. A slot cut short by an underrun is
completed as an ordinary slot, and END follows it. A frame dropped by ``tx_rst_n``
has sent some first ``K`` samples, and the deferred samples of its last finished
slot are lost with it.

The back end makes the deferred outputs by replay. Before its own samples, every slot
but a frame's first passes the last ``4 R`` interpolated samples of the channel's
previous slot through the passes once more, regenerated from the saved window
outputs (see *Interpolator* and *Per-channel state*). This sequence of replayed and
own samples is the slot's run:

======================  ==============  ==============
slot                    run, one pass   run, two passes
======================  ==============  ==============
first slot (STF 0)      640             640
``j``, 0 < ``j`` < S    656             668
END                     80              92
======================  ==============  ==============

Each sample carries a hold bit. The first ``4 R - D`` replayed samples (9 or 14) and,
except in END, the last ``D`` own samples (7 or 14) are held: they fill the taps of
their neighbours, and are not sent. The hold bit travels through every pass but the
last untouched, with the sample's valid bit, and clears the valid bit only at the last
pass's output, because the second pass needs the first pass's outputs on both sides of
the samples that it sends. Each sample also carries a block bit that toggles from run
to run, and a tap contributes zero when its sample belongs to another run or the
cycle holds no sample. Within a run the taps are the frame's consecutive samples, and
every run is longer than the filter, so the block bit identifies it. END's last
outputs read zero past the frame's end through the same mask, so END needs no flush
cycles.

A replayed sample's noise is formed again when it is replayed, with the clip level in
force at that time. A clip level written while a frame is sent takes effect at the
pass input from the cycle in which the transfer lands (its square one cycle later),
so the frame's samples around that cycle and the ``D`` that the next slot of each
channel sends are clipped with a mix of the two levels. The model does not cover this
case. Write the clip levels while no frame is being sent.

The requirements allow the chain 48 cycles with two passes and 22 fewer with one:
at most ``4 + 22 P`` cycles without credit stalls, 26 for ``nizwa_tx`` and 48 for
``nizwa_tx_2pass``. A deferred sample counts from the interpolator's output of its
replayed copy, which is the copy that is sent. An RTL assertion holds this, and
*Clip chain latency budget* gives the chain's actual latency.

Flow control
------------

``u_sched`` admits a slot of channel ``c`` before the front end starts it. With
``space[c]`` the channel's DFE space not yet promised, a slot that sends ``n``
samples (``640 - D`` for a frame's first slot, 640, or ``64 + D`` for END, see
*Samples per slot*) is admitted when
``space[c] >= n + MARGIN``, where ``MARGIN`` is the signed ring register.
``space[c]`` is loaded with ``DFE_DEPTH`` when the block is configured after
``tx_rst_n``, grows by one for every credit pulse, and shrinks by ``n`` at
admission. ``u_sched`` looks at one channel per cycle, in the order 0 to 7 and back
to 0. It stays on a channel whose next slot is admissible until that slot is issued,
and then moves on, so after a slot of channel ``a`` the next slot issued is from the
first channel after ``a`` in that order whose slot is admissible when it is looked
at. The back end sends admitted slots in the order of admission. Costs of 640
and 64 would promise the deferred samples one slot early, so the space could
never reach ``DFE_DEPTH`` between two slots of a frame, and a DFE of 640 places
would stop the frame for good after its first slot.

``u_out`` keeps ``credit[c]``, loaded and incremented the same way and decremented by
every sample sent. Its 24 output registers (``dfe_i``, ``dfe_q``) have no reset. They
are on the ungated ``tx_clk``, load the head of the skid buffer when a sample leaves
and load zero in every other cycle, so the samples read zero while ``dfe_valid`` is
low (*Nizwa-TX interface*, *DFE port*). When the sample at the head of the skid
buffer belongs to a channel with no credit, ``u_out`` raises the stall. The stall is
registered and stops the back end's clock gates (the read side of ``u_reorder``, the
window, the interpolator and every clip pass) on the next edge, and the skid buffer
in ``u_out`` takes the samples already in flight. Clock gates stop the back end with
a handful of loads, so no register drives more than 24 of them.

Admission latency bounds the DFE depth needed for gapless output. A slot is admitted
when the channel has ``640 + MARGIN`` free places, and it may then wait for the
front end (at most two slots, 1,280 cycles) and for the other seven channels' slots
ahead of it in the back end (7 x 722 = 5,054 cycles, about 5,300 with two passes)
before its first sample leaves. At one sample per 22 cycles the DFE drains about 290
samples in that time (about 300 with two passes). A DFE
depth of 1,024 per channel with ``MARGIN`` 0 therefore sustains all eight channels
without a gap, and 1,024 is the reset value of ``DFE_DEPTH``. A depth of 640 is not
enough: the next slot could only be admitted once the DFE were empty.

Clip chain latency budget
~~~~~~~~~~~~~~~~~~~~~~~~~

A pass takes 14 cycles: a sample on its inputs in cycle 0 is on its outputs in cycle
14. The noise is formed from the residue ``65536 - G`` as ``x (65536 - G) / 2^16``
rounded to the nearest integer, with a tie going to the neighbour of the same parity
as ``x``. This equals ``x - rne(x G, 16)``, so each component needs one multiply.

=====  ====================================================================
stage  logic
=====  ====================================================================
1      ``P = I^2 + Q^2``
2      leading-zero pairs, even shift, table lookup, ``P > A^2``
3      ``A R``
4      shift by ``e/2``, rounding, limit to 65535, ``65536 - G``
5      noise from ``x (65536 - G)``, the first filter tap
6-12   filter taps, a delay line (the filter's group delay)
13     run masks, folding of the symmetric taps, eight constant products,
       sums in pairs
14     sum, rounding, saturation, subtraction from the delayed sample,
       saturation
=====  ====================================================================

The output stage adds 2 cycles. The chain therefore takes ``2 + 14 P`` cycles: 16
with one pass (limit 26) and 30 with two (limit 48). The hold bit travels with the
sample and only clears its valid bit at the last pass's output. Pass latency and the
two-cycle output path are held by assertions in the RTL, and ``make clip-latency``
counts the register stages of the netlist against the limit.

Clocks, resets and gating
-------------------------

``tx_clk`` (8.51 ns) clocks the datapath, ``ring_clk`` (40 ns, asynchronous) the
configuration ring. Both resets are active low, asserted asynchronously and released
through a two-stage synchronizer (``sync_cell``) followed by a tree of reset
registers: two levels in the ring domain and three in the ``tx_clk`` domain, each
register driving at most 24 loads. ``test_mode`` bypasses the synchronizers and trees
at the leaves, so that resets come straight from the ports in test.

A root clock gate stops everything in the ``tx_clk`` domain except the always-on
group, and each unit has its own gate below the root. Every gate is a ``clock_gate``
wrapper around the kit's ``sg13g2_slgcp_1``, with ``scan_en`` on its test enable.
Idle means no frame anywhere, every buffer empty and the pipeline drained, with
``ring_clk`` running. In idle only the always-on group, the root gate and the ring
domain toggle. Idle standard-cell power on the final layout must stay within 12% of
the sustained workload's and at or below 1.50 mW.

Always-on group
~~~~~~~~~~~~~~~

The registers that must see every cycle are clocked by the ungated ``tx_clk``:

- the registers that catch a port strobe (``mac_valid`` and the eight ``dfe_credit``
  bits), and the MAC port's ready, ready-seen and busy flags;
- every register that feeds the root gate's enable, the stall or the wake logic, such
  as the stall registers and ``u_out``'s busy, credit pulse, load and configured
  flags (``loading`` here, not its copies ``load``) and frame-end report;
- the reset synchronizers, the ring's request synchronizer with its acknowledge and
  awake flags, and the count of the reset tree's gate;
- the output port registers. They have no reset and load zero on every edge without a
  sample, so ``dfe_i`` and ``dfe_q`` read zero after a reset and after the last
  sample. Behind a gate they would keep a stale or unknown sample.

The other registers of the group are clocked through gates on the ungated ``tx_clk``
that open only in cycles in which those registers can change. Of the 286 registers
that release 2.0 clocked on the ungated ``tx_clk``, 199 are behind these gates, and
the other 87 stay on the ungated clock with the two bits of the reset tree gate's
count:

====================================  ==================================  ====================================
gate                                  registers                           open in a cycle with
====================================  ==================================  ====================================
``u_mac_if.u_port_gate``              the port's word, tag and first      ``mac_valid`` at the port
                                      flag (36)
``u_out.gen_pair[p].u_credit_gate``   credit counters and load copies of  a returned credit of the pair while
                                      channels ``2p`` and ``2p + 1`` (28  counting, a sent sample of the pair,
                                      for each of the four pairs)         ``cfg_load``, or any of the pair's
                                                                          own four load copies
``u_tx_reset.gen_gate.u_tree_gate``   the ``tx_clk`` reset tree below     the synchronizer's output low, and the
                                      its synchronizer: root, 3           three edges after it rises
                                      branches and 47 leaves
====================================  ==================================  ====================================

The reset tree's gate is kept open by a three-bit count on the ungated clock. The
count is cleared by ``tx_rst_n`` and shifts the synchronizer's output in, one bit per
edge, and the gate closes once the synchronizer's output and the count's last bit are
both high. The count follows the synchronizer as the tree's registers do, which
sign-off's crossing check requires of every register that the port clears. The
synchronizer releases at the second rising edge after the port, or at the third when
the port's release comes too close before the first, and the root, the branches and
the leaves follow on the next three edges, which the gate passes, so the logic acts
from the sixth or the seventh edge (*Nizwa-TX interface*, *Resets*). The
assertion of ``tx_rst_n`` stays asynchronous and reaches every tree register whether
the gate is open or not. Note that a count started by the port's release, rather than
by the synchronizer's, would close the gate with the branches and leaves still
asserted.

Gates inside the units
~~~~~~~~~~~~~~~~~~~~~~

The scheduler is busy in every cycle of a workload, while its channel contexts and
slot descriptor load in under 5% of them. Each of these groups, and each entry of the
output stage's skid buffer, has a gate of its own:

======================================  ===============================================  ============================
gate                                    registers                                        open in a cycle with
======================================  ===============================================  ============================
``u_sched.gen_chan[c].u_chan_gate``     channel ``c``'s step, index, outstanding,        any of the channel's load
                                        active, space, left and ``mcs`` registers (40)   conditions
``u_sched.u_slot_gate``                 the slot descriptor (56)                         ``issue_now``
``u_out.gen_skid[k].u_entry_gate``      skid entry ``k`` (29, for each of the three)     a sample taken into the
                                                                                         entry, or a shift on a pop
======================================  ===============================================  ============================

Each gate's enable is exactly the old load enable of its registers. The registers load
on every edge of the gate and have no hold multiplexer, so each of them holds the same
value as in release 2.0 in every cycle. Every gate hangs from its unit's gated clock,
so whatever closes the unit's gate still stops it.

Gates for groups in the window, the interpolator, the front end and the interleaver
were tried as well and taken out again. They saved 0.63 mW of sustained power, less
than the 1.30 mW that layouts of one RTL differ by (*Release 2.1 power trials*).

Memories
--------

==============  ================================  ======================================
instance        macro                             use
==============  ================================  ======================================
``u_in_buf``    RM_IHPSG13_2P_512x32_c2_bm_bist   channel buffers, 64 words each
``u_intlv``     RM_IHPSG13_2P_256x16_c2_bm_bist   interleaver halves of 128 words
``u_ifft_dly``  RM_IHPSG13_1P_64x64_c2_bm_bist    first IFFT stage's 64-sample delay line
``u_reorder``   RM_IHPSG13_2P_256x32_c2_bm_bist   two slots of 128 samples
``u_state``     RM_IHPSG13_1P_64x64_c2_bm_bist    eight words per channel
==============  ================================  ======================================

In ``nizwa_tx_2pass`` the state memory ``u_state`` is RM_IHPSG13_1P_256x64_c2_bm_bist
(784.48 by 118.78 um, against 64.36 um high for the 64x64), 32 words per channel, in
the wrapper ``sram_1p_256x64``. The kit has no single-port macro of 128 words of this
width. The other four macros are the same in both.

Each macro sits in a wrapper (``sram_2p_512x32``, ``sram_2p_256x16``,
``sram_1p_64x64``, ``sram_2p_256x32``) that ties the BIST pins off, ties ``A_DLY``
and ``B_DLY`` to 1 and registers the read data in flip-flops at the pins. A read
issued at edge ``t`` is in the wrapper's register after edge ``t + 1``. Write data,
address and enables come straight from registers, and a macro is disabled (MEN low)
whenever its unit is idle.

Floorplan
---------

The die is a 3:2 rectangle with the long side west to east, the direction of the
data flow. Its outline is sized at RTL freeze for 52% starting utilization, which is
the area of the synthesized cells, with every flip-flop counted as its scan twin,
over the core less the macros' outlines. For release 2.0 the cells take 827,457 um²
and the macros 405,416 um², so the core needs 827,457 / 0.52 + 405,416 =
1,996,679 um². At 3:2 on whole sites (0.48 um) and rows (3.78 um) that gives a core
of 1,730.88 by 1,156.68 um (3,606 sites by 306 rows), and the cells then take 51.8%
of its 1,596,658 um² less the macros. With core margins of 7.68 and 7.56 um the die
is 1,746.24 by 1,171.80 um, or 2,046,244 um².

Release 2.1 keeps this outline with release 2.0's pins, pin order, macro places,
rows, halos and power grid. Its cells take 51.8% of the core less the macros at the
floorplan, as 2.0's did.

The die area is a goal of the sign-off configuration, which the floorplan check also
holds, and the locked limit of 2,133,437 um² (release 1.2's die of 1,786.08 by
1,194.48 um) stays as the ceiling. The floorplan takes the outline from the flow's
settings, so added cells raise the utilization while the outline stays. The
floorplan step and the floorplan check report that figure. Sign-off's own utilization
counts the macros and reads higher. With ``CORE_UTILIZATION`` set, the floorplan
sizes the core from the netlist instead, as at the freeze.

=========  ==============  =============================================  ============
row        orientation     macros, west to east                           row width
=========  ==============  =============================================  ============
north      R0, pins south  ``u_intlv``, ``u_state``, then the north pins  1,419 um
south      MX, pins north  ``u_in_buf``, ``u_reorder``                    1,448 um
interior   R0, pins south  ``u_ifft_dly``, midway up the band             --
=========  ==============  =============================================  ============

Every macro keeps a 20 um halo with a hard placement blockage, and the pins face
the core. The south row needs 1,448 um of the core's 1,730.88 um width (20 um
halos around ``u_in_buf``'s 685.49 um and ``u_reorder``'s 702.83 um), and the north
row 1,419 um with its 134 um of north pins. The band between the rows is 759.94 um
high, and the delay strip ``u_ifft_dly`` (784.48 by 64.36 um) sits midway up it.

The strip's middle bounds the back end's region, which runs from there to the core's
east edge, and from the lower of the strip and the east pins to the core's top. The
back end holds the window, the interpolator, the clip pass, the output stage and the
state arbiter (``u_window``, ``u_interp``, ``gen_clip*``, ``u_out``,
``u_state_arb``), and the IFFT and the front end take the rest of the core. The
middle stands in the flow's settings (``strip_middle``), 651.84 um east of the
core's west edge. It was set at the freeze so that the region's free area holds the
back end's 349,082 um² of cells, scan flip-flops counted, at release 1.2's local
utilization of 58.6%, which asks for 595,703 um². With ``CORE_UTILIZATION`` set, the
floorplan finds the middle by moving it west from the core's east edge, one site at
a time, until the region's area, less the part of ``u_state`` inside it and the
strip's east half, reaches that figure. At 651.84 um it is 595,759 um². The
floorplan check plans the strip from the same setting, and ``make place-density``
reports the local density of the back end and of the rest after global placement.

Pins sit on a 3.36 um pitch (a multiple of both track pitches) in named groups: the
MAC port on Metal3 on the west edge, the DFE port on Metal3 on the east edge, and
clocks, resets, the ring and scan on Metal4 on the north edge, east of the north
row. Signals route on Metal2 to Metal5.

The grid has Metal1 rails, TopMetal1 straps 2.2 um wide at a 75.6 um pitch, which
are the block's supply pins, and Metal5 stripes 2 um wide at a 12 um pitch over each
SRAM, crossing its Metal4 supply pins. Nothing is drawn on TopMetal2.

Two-pass derivative
~~~~~~~~~~~~~~~~~~~

``nizwa_tx_2pass``'s RTL of release 2.6 synthesizes to 56,894 cells (run r19),
against a goal of 60,000 in its sign-off configuration and the locked ceiling of
64,000. ``make unit-cells-2pass`` on run r19's netlist, the five SRAMs among the rest:

==================  ======  ==================  ======
unit                cells   unit                cells
==================  ======  ==================  ======
``u_ifft``          15,712  ``u_sched``         2,651
``gen_clip[0]``     9,538   ``u_ring``          2,372
``gen_clip[1]``     9,519   ``u_mac_if``        1,776
``u_interp``        7,431   ``u_out``           1,682
``u_window``        3,309   the rest            2,909
==================  ======  ==================  ======

Against ``nizwa_tx``'s 45,781 the second pass adds 9,519, the second clip level and
its square in the ring 853, and the longer replay 696 in the window and the
interpolator (unit counts of both netlists).

Its outline follows the same rule as ``nizwa_tx``'s. The cells take 1,009,955 um²
with scan flip-flops counted and the macros 448,107 um², so the core needs
1,009,955 / 0.52 + 448,107 = 2,390,328 um². At 3:2 on whole sites and rows that is a
core of 1,893.60 by 1,262.52 um and a die of 1,908.96 by 1,277.64 um (2,438,964 um²),
which is the die goal of its configuration. Its locked limits set no die area.

The macros keep ``nizwa_tx``'s rows, with the 256x64 ``u_state`` in the north row.
The back end grows to 31,594 cells (519,419 um² with scan flip-flops), which the
region east of the strip's middle and above the DFE pins would hold only at about
72%. The region therefore also takes the south-east corner east of ``u_reorder``'s
halo, below the strip, and the DFE pin group is lowered on the east edge to meet it
(its pins between y = 255 and 400 um). The second pass and ``u_out`` are placed
there. The strip's middle was set at the freeze, by the same search as above, so
that the region's free area holds the back end's cells at 58.6%: 886,617 um², of
which 285,193 um² is the corner, with the middle at 801.60 um.

On the first global placement ``make place-density-2pass`` gave a local density of
56.5% over the whole back end (55.8% in its northern part, 58.1% in the corner) and
52.8% for the rest, with no bin of 158 um above 60%. No fence holds the second pass
and ``u_out``; 81.4% of their cell area lands in the corner.

135 MHz grade
~~~~~~~~~~~~~

``nizwa_tx_135`` is ``nizwa_tx`` closed at 7.40 ns (135.1 MHz) at the slow corner,
for a chip that clocks its transmitter from a 135 MHz system clock. Its RTL is
``nizwa_tx``'s with the top renamed (``scripts/derive_top.py --grade 135``). It has
the same ports, pin names, widths, edges and order, the same five SRAMs, clocks,
resets, modes, ring map and nine scan chains, and it sends the same samples in the
same cycles, so its clip chain stays at 16 cycles.

**Clocks and budgets.** ``tx_clk`` is 7.40 ns with 0.222 ns (3%) of setup
uncertainty, 50 ps of hold uncertainty and 5% OCV, timed at slow for setup and at
both corners for hold. ``ring_clk`` (40 ns) and the 25 MHz shift clock are
``nizwa_tx``'s. Its own constraint files (``nizwa_tx_135_func.sdc`` and
``nizwa_tx_135_crossings.sdc``) carry the figures that follow from the period: the
clock, its setup uncertainty and the one-period bound of 7.40 ns on the crossings
and on the resets. Shift mode keeps ``nizwa_tx_shift.sdc``.

The port budgets stay in nanoseconds, because the delays outside lie in the chip's
wiring and in the neighbours' logic: 3.8 ns in from the MAC and the DFE, 4.3 ns out,
16 ns on the ring and scan ports. They count from the mean clock arrival at the
registers, so the insertion cancels but for each port register's offset from the
mean. An output path therefore has 7.40 - 4.3 - 0.222 = 2.88 ns for the register's
clock-to-output, the output buffer, any hold cells and the wire, and an input path
7.40 - 3.8 - 0.222 = 3.38 ns for the input buffer, the wire, the logic and the
capturing flip-flop's setup. The port registers stay on branches balanced to the
mean, within sign-off's window of 500 ps.

A path between registers may take 7.40 - 0.222 = 7.18 ns with the flip-flop's setup
and the clock terms, and 6.88 ns to keep the +0.30 ns of setup margin that the
configuration asks of sign-off for the fill. Every arithmetic stage of the IFFT and
the clip chain must still take at least half the period, 3.70 ns, so that a later
release can reach the period by logic alone.

**Memories.** Each SRAM's read data is registered on arrival, so its read path runs
from the macro's clock pin through its clock-to-output, derated by 5%, to a scan
flip-flop's setup. At slow, on the grade's final layout:

==============  ==========  =====================  ============
SRAM            read clock  clock-to-output, late  read slack
==============  ==========  =====================  ============
``u_in_buf``    ``B_CLK``   6.93 ns                see below
``u_reorder``   ``B_CLK``   5.57 ns                about 1.0 ns
``u_intlv``     ``B_CLK``   5.36 ns                about 1.3 ns
``u_state``     ``A_CLK``   5.44 ns                about 1.3 ns
``u_ifft_dly``  ``A_CLK``   5.45 ns                about 1.2 ns
==============  ==========  =====================  ============

The input buffer's 512x32 is the slowest. With about 0.32 ns of setup it leaves
7.40 - 0.222 - 6.93 - 0.32 = -0.07 ns before its wire, and no synthesis, sizing or
retiming reaches a path from a macro pin straight into a register. Its ``B_CLK``
therefore takes the clock about 0.5 ns ahead of the registers that capture its data.
The clock tree step (``flow/cts_early.tcl``) finds the pin by query, follows its leaf
up the tree and past the clock gate that it hangs on (``u_mac_if.u_gate``), and
drives the pin from a copy of that gate, with the gate's own enable and test enable,
on the upstream net whose arrival comes closest to the lead. The pin so stays gated
as before. Its inputs have over 2 ns of setup at slow to give, and its address and
control pins gain the same lead for hold. The other four SRAMs keep their leaves.

**RTL.** The retiming was chosen before the implementation, from release 2.1's RTL
placed at 7.40 ns on ``nizwa_tx``'s floorplan. There the failing endpoints were the
input buffer's read registers (-0.17 ns) and, among the logic, the twiddle products
(+0.17 ns to +0.35 ns), with every butterfly at +0.79 ns or more (*r15: release 2.3
run*, *Placed runs*). Moving the twiddle multiplier's pre-addition, ``x_r + x_i``, into
the butterfly stage before it cost that stage about 0.8 ns and gained the products
nothing, since the multiplier's rows and final sum, not the pre-addition, set their
depth. A split stage would have halves of about 3.3 to 3.5 ns, under 3.70 ns. No
retiming was therefore kept, and the grade's RTL is ``nizwa_tx``'s.

**Implementation.** The grade closes by implementation alone:

- synthesis aims 0.30 ns below the period, with the 5% derate counted and at a high
  effort, and weighs input pins against area, so that no register is read by more
  than 23 cells before the scan path is added;
- the clock tree step repairs setup with 0.30 ns in hand in functional mode, with
  ``scan_en`` held low, and repairs with buffers of twice the smallest drive or more;
- the input buffer's early read clock, as above.

**Size and outline.** The first synthesis at 7.40 ns, of release 2.1's RTL with
``nizwa_tx``'s synthesis settings, gave 45,636 cells (15,726 in ``u_ifft``, 9,668 in
``gen_clip[0]`` and 7,043 in ``u_interp``), so the configuration's goal of 50,000
stands against the plan's estimate of about 48,000 and the locked ceiling of 64,000.
With the grade's synthesis settings the RTL of release 2.6 gives 45,264 cells (run
r19). ``make unit-cells-135`` on run r19's netlist, the five SRAMs among the rest:

==================  ======  ==================  ======
unit                cells   unit                cells
==================  ======  ==================  ======
``u_ifft``          15,588  ``u_sched``         2,650
``gen_clip[0]``     9,585   ``u_mac_if``        1,717
``u_interp``        6,880   ``u_out``           1,601
``u_window``        3,056   ``u_ring``          1,389
``u_fe``            1,154   the rest            1,649
==================  ======  ==================  ======

The cells take 833,142 um² with scan flip-flops counted and the macros 405,416 um²,
so at 52% starting utilization the core needs 833,142 / 0.52 + 405,416 = 2,007,612
um². At 3:2 on whole sites and rows that is a core of 1,735.68 by 1,160.46 um and a
die of 1,751.04 by 1,175.58 um (2,058,488 um²), the die goal of the grade's
configuration; its locked limits set no die area. The grade is therefore not a
drop-in for ``nizwa_tx``'s footprint, which is 4.80 by 3.78 um smaller. It keeps
``nizwa_tx``'s macro rows, pin edges and pin order and the back end's region, whose
strip middle at 649.44 um gives 602,055 um² free for the back end's 352,690 um² of
cells (58.6%). On the first global placement ``make place-density-135`` gave 55.5%
in the back end's region and 54.0% elsewhere, with no bin of 158 um above 60%.

Tall derivative
~~~~~~~~~~~~~~~

``nizwa_tx_tall`` is ``nizwa_tx`` on a portrait outline, for a chip that places the
transmitter in a slot along one side of its die, with the MAC to the south and the
front end to the north. Its RTL is ``nizwa_tx``'s with the top renamed
(``scripts/derive_top.py --grade tall``), and its synthesized netlist equals
``nizwa_tx``'s but for the top module's name (``make netlist-tall``). It has the same
ports, pin names and widths, clocks, resets, modes, ring map, nine scan chains and
constraint files, and it sends the same samples in the same cycles. Only the outline,
the pin edges and the floorplan change, and these are the derivative's own targets,
in place of the requirements' west, east and north edges and 3:2 outline:

- the MAC port on the south edge and the DFE port on the north edge, on Metal4, and
  the clocks, resets, ring and scan on the west edge, on Metal3;
- along each edge, ``nizwa_tx``'s order turned a quarter turn counterclockwise, at
  ``nizwa_tx``'s pitch of 3.36 um (seven Metal4 or eight Metal3 tracks) with its group
  gaps of 20.16 um, so that a chip can turn its own bus order with the macro;
- a 2:3 outline with the long side from south to north, sized for 52% starting
  utilization, within the locked die area of 2,050,000 um².

Every other target is ``nizwa_tx``'s, judged on the derivative's final layout. The
floorplan check holds the derivative to its edges, layers, order, pitch, outline ratio
and macro orientations, as it holds the other levels to theirs.

**Pins.** The table gives each group's span along its edge (x on the south and north
edges, y on the west edge), from bit 0 to the highest bit, from the floorplan that
``make floorplan-tall`` builds (``scripts/pin_table.py``). Pins are 0.2 um wide and
1 um deep. The budgets are ``nizwa_tx``'s (*Nizwa-TX integration notes*, *Outline and
pins*).

=====  ===============  =====  ===  ======  ====================
edge   pins             count  dir  layer   span (um)
=====  ===============  =====  ===  ======  ====================
south  ``mac_busy``     8      out  Metal4  469.92 to 446.40
south  ``mac_ready``    8      out  Metal4  496.80 to 473.28
south  ``mac_data``     32     in   Metal4  624.48 to 520.32
south  ``mac_tag``      3      in   Metal4  634.56 to 627.84
south  ``mac_first``    1      in   Metal4  637.92
south  ``mac_valid``    1      in   Metal4  641.28
west   ``tx_clk``       1      in   Metal3  1,428.00
west   ``tx_rst_n``     1      in   Metal3  1,431.36
west   ``ring_clk``     1      in   Metal3  1,434.72
west   ``ring_rst_n``   1      in   Metal3  1,438.08
west   ``ring_in``      1      in   Metal3  1,461.60
west   ``ring_shift``   1      in   Metal3  1,464.96
west   ``ring_update``  1      in   Metal3  1,468.32
west   ``ring_out``     1      out  Metal3  1,471.68
west   ``scan_en``      1      in   Metal3  1,495.20
west   ``test_mode``    1      in   Metal3  1,498.56
west   ``scan_in``      9      in   Metal3  1,501.92 to 1,528.80
west   ``scan_out``     9      out  Metal3  1,532.16 to 1,559.04
north  ``dfe_credit``   8      in   Metal4  496.80 to 473.28
north  ``dfe_q``        12     out  Metal4  557.28 to 520.32
north  ``dfe_i``        12     out  Metal4  597.60 to 560.64
north  ``dfe_tag``      3      out  Metal4  607.68 to 600.96
north  ``dfe_eof``      1      out  Metal4  611.04
north  ``dfe_sof``      1      out  Metal4  614.40
north  ``dfe_valid``    1      out  Metal4  617.76
=====  ===============  =====  ===  ======  ====================

**Outline.** The cells take 826,690 um² with scan flip-flops counted and the macros
405,416 um², so at 52% the core needs 826,690 / 0.52 + 405,416 = 1,995,204 um². At 2:3
that is a width of 1,153.3 um, or 1,153.44 um in whole sites, and a height of 1.5
times that, 1,730.16 um, or 1,731.24 um in whole rows. The core is therefore 1,153.44
by 1,731.24 um and the die, with ``nizwa_tx``'s margins of 7.68 and 7.56 um, 1,168.80
by 1,746.36 um (2,041,146 um²), against the locked 2,050,000 um². The width over the
height is 0.666 against 0.667. The RTL is frozen, so the outline was fixed at the
first synthesis and stands in the derivative's settings.

**Floorplan.** The floorplan is ``nizwa_tx``'s turned a quarter turn
counterclockwise. The floorplan script plans it in ``nizwa_tx``'s frame from the
derivative's settings (``floorplan_turn 1``), finds the macros and pin groups by query
as before, and turns each macro's box and orientation and each pin onto the die as it
places them. The released levels have no turn, and their floorplans are unchanged byte
for byte.

==============  ===========  ======================  =================================
macro           orientation  lower left corner (um)  place
==============  ===========  ======================  =================================
``u_in_buf``    MXR90        941.28, 26.46           east column, south end, by the MAC
``u_reorder``   MXR90        1,023.84, 729.54        east column, above ``u_in_buf``
``u_intlv``     R90          7.68, 26.46             west column, south end
``u_state``     R90          7.68, 464.94            west column, above ``u_intlv``
``u_ifft_dly``  R90          510.72, 260.82          upright strip in the middle
==============  ===========  ======================  =================================

``nizwa_tx``'s south row becomes the east column and its north row the west column,
each flush with its core edge, and each SRAM's pins face the middle of the core. The
columns need 1,448.3 um (east) and 1,418.8 um with the west pins of the 1,731.24 um
core, and take 240 and 157 um of its width with their halos. The delay strip stands
upright in the middle with its pins, and the IFFT, to the east. The back end's region
lies north of the strip's middle, which was set at 647.40 um from the core's south
edge so that the region's 596,649 um² of free area holds the back end's 349,493 um²
of cells at 58.6%, as in ``nizwa_tx``. The scan chains are stitched as in
``nizwa_tx``'s frame, so both ends of every chain lie near the scan pins on the west
edge. On the first global placement ``make place-density-tall`` gave 55.5% in the back
end's region and 53.8% elsewhere, against the placement density of 58%, and one bin
of 96 by 216 um reached 60.2%.

**Grid at the turned SRAMs.** In ``nizwa_tx`` the Metal5 stripes of the macro grid
cross each SRAM's Metal4 supply bars, which run north to south. Turned, the bars run
west to east, parallel to Metal5. The grid script therefore finds each turned macro's
supply bars from its pin shapes, joins the bars of one net that share a row (``VDD!``
by the pins and ``VDDARRAY!`` beyond, both on ``VDD``), and lays a Metal5 stripe of
2 um (the narrowest bar, where it is smaller) along each row across the macro. The
stripe takes vias along the whole of every bar below it, and meets each TopMetal1
strap that crosses the macro. The 512x32 and 256x32 have 112 bars in 80 rows, the
256x16 64 bars in 48 rows and each 64x64 200 bars in 136 rows. The power grid step
runs the connectivity check on both nets, which fails on any supply shape not joined
to the grid. With the straps alone, ``u_state``'s 64 ``VDDARRAY!`` bars, 18.9 um long,
lay between straps of their net and were cut off.

**Routing.** The rows stay horizontal, so the data flow now runs across them and its
buses take the vertical layers. The global route of the placed and repaired design
(``make congestion-map-tall``, from the route guides) compares with ``nizwa_tx``'s as
follows:

==========  ==========  =====================  =====================
layer       direction   ``nizwa_tx``           ``nizwa_tx_tall``
==========  ==========  =====================  =====================
Metal2      vertical    38.8% used             38.7% used
Metal3      horizontal  30.3%                  29.9%
Metal4      vertical    21.0%                  26.1%
Metal5      horizontal  15.5%                  11.1%
==========  ==========  =====================  =====================

The use is the router's own report of demand over its derated resources. Metal4 takes
about a quarter more and Metal5 about a quarter less, as the buses turn. The first
routes overflowed by 491 tracks on 375 gcell edges, against 1,007 on 753 in
``nizwa_tx``, and the router cleared both. The derivative's wire is 2,964,071 um at
global route against 2,997,351 um. ``doc/congestion_tall.png`` and
``doc/congestion.png`` show each layer's use by gcell on the two macros' 2.6 layouts;
the figures above are from run r16.

Input pins
~~~~~~~~~~

The chip's router joins long wires to the macro's input pins and cannot see the
gates behind them, so every input pin carries its own antenna diode
(``sg13g2_antennanp``) inside the macro. Before global placement, each input port
gets a buffer just inside the core by its pin, with the diode against the buffer's
west side on the port's net. Both are fixed in place, a 4.8 um gap is kept free of
other fixed cells east of the buffer so that repair can resize it in place, and the
port's net is marked dont_touch, so that no later repair inserts a cell between the
pin and the buffer. The scan inputs get their buffers before the chains exist, and
scan stitching joins each chain behind its buffer. The output ports are buffered at
scan stitching, and no later step buffers an input again, because that would move
the diode behind the new buffer.

The clock ports ``tx_clk`` and ``ring_clk`` get only a diode by the pin. The tree
builder takes a diode on a clock net for a sink and hangs it on a leaf, so the clock
tree step takes each clock port's diode off the net while the tree is built, then
puts it back on the port's net against the tree's root, which the builder places by
the pin. The final database then has exactly one diode and one other cell on each
of the 63 input nets.

Scan chains
~~~~~~~~~~~

Every flip-flop but the spares is a scan flip-flop, swapped in after the floorplan.
After the first global placement the ``tx_clk`` flip-flops are split by position into
eight chains and the ``ring_clk`` flip-flops form a ninth. Each chain runs down the
west half of its column and back up the east half, so both of its ends lie near the
scan pins on the north edge, and it ends on a flip-flop with an asynchronous reset.

The 24-load limit is counted per register: every input pin that a register reaches
from any of its outputs, through buffers and inverters, counts once, and a chain adds
its next scan data pin (or the scan output) to each flip-flop's loads. A flip-flop
that already drives 24 loads before stitching is copied beside itself. The copy takes
the same data, clock, reset and scan enable nets and half of the loads, and joins a
chain like any other flip-flop. Only a flip-flop with an asynchronous reset is copied,
because a flip-flop without one and its copy can power up apart, which sign-off's
random runs of the RTL showed. Such a flip-flop stays over the limit, and the fanout
check fails on it. In ``nizwa_tx`` and ``nizwa_tx_tall`` one flip-flop is copied,
``u_ring.gen_level[0].one_level_q[0]``; the other two macros have none at the limit.

Chains are columns of the placement, and a column of datapath registers may hold no
flip-flop that fits to end a chain. Such a chain takes the nearest fitting flip-flop
of another ``tx_clk`` chain that has more than one.

Spare cells
~~~~~~~~~~~

Spare cells let you make a late logic fix by changing metal alone. They stand in
clusters of 13 cells on a regular grid over the rows, placed before global placement
and fixed there.

==================  ===========  ==============================================
cell                per cluster  inputs
==================  ===========  ==============================================
``sg13g2_dfrbp_1``  2            clock, data and reset tied low (held in reset)
``sg13g2_mux2_1``   1            tied low
``sg13g2_xor2_1``   1            tied low
``sg13g2_nand2_1``  2            tied high
``sg13g2_nor2_1``   2            tied low
``sg13g2_inv_2``    2            tied high
``sg13g2_tielo``    2            eight and seven inputs
``sg13g2_tiehi``    1            six inputs
==================  ===========  ==============================================

Each tie cell drives at most eight inputs, the kit's fanout limit. The flip-flops
have no running clock and are held in reset, so a four-state simulation sees 0 on
them from the start. Their outputs and those of the gates are left open.

The grid has a pitch of 280 um over the whole core and 140 um over the back end,
where late fixes are most likely. The grid is centred on the core, and the coarse
grid takes every other point of the fine one. The script finds the back end's region
from the floorplan as *Floorplan* defines it (from the middle of ``u_ifft_dly`` to the
core's east edge, and from the lower of that macro and the lowest DFE pin to the
core's top edge). Grid points inside a macro's halo are dropped. The number of
clusters therefore follows from the outline and the strip, and the placement step
reports the clusters, the spare cells and their area.

Spare names begin with ``spare_``, then the region (``back`` or ``core``) and the
cluster's number. The gates and ties are dont_touch, so repair neither sizes nor
removes them. The flip-flops are not, because the tree builder stops on a dont_touch
flip-flop, but with no clock and no timing path no repair reaches them. They are
plain flip-flops, and scan stitching takes only scan flip-flops, so they stay out of
the chains. For a fix, you take a spare's inputs off its tie and join them and its
output to the nets of the fix, then route the changed nets again.

Clocking
--------

``tx_clk`` enters on the north edge and feeds the reset synchronizers, the
always-on registers, the gates of the always-on group and the root gate
``u_root_gate``. The root gate opens on any unit's ``busy``, on a word in the MAC
port register and on a credit pulse. Below it, each unit has its own gate, and
``u_back_gate`` stops the read side of the reorder memory while the stall is high;
the window, interpolator and clip passes close their own gates on the stall too. The
ring's own gate ``u_cfg_gate`` sits beside the root gate and opens in the capture
cycle and the cycle after it. It clocks the configuration registers, the configured
flag and the load and status-clear pulses, so each pulse rises at the capture edge
and falls at the next. The ring asks the root gate to open only while a pulse is
high, which is the one cycle in which the units behind the root gate must see it.

With one clip pass there are 35 gates: the root, back-end and ring gates, 14 gates of
the units, 6 in the always-on group and 12 inside the units. The second pass adds its
own, 36 in all. A gate's
clock pin is earlier than its registers' (1.87 ns of mean insertion at the leaves at
slow in run r19), so its enable loses slack with every micron between the gate and
its registers. After global placement, every leaf gate (one that drives no other
gate) is therefore set at the centroid of the registers and memories that it clocks,
and detailed placement legalizes it. Gates that drive other gates stay where the
placer put them. The clock tree step reports setup in the functional mode, with
``scan_en`` held low, and counts the trees' cells and the clock gates.

``ring_clk`` clocks only the ring's shift register, held configuration and the
synchronizers of the returning status. The two clocks are asynchronous, and every
signal between them passes a ``sync_cell`` or is held data qualified by a
synchronized request. The constraints bound each crossing with a maximum delay of
one ``tx_clk`` period and cut its hold check.

Crosstalk and current density
-----------------------------

Sign-off times every coupling as capacitance to ground and does not judge current
density. A chip team that takes the macro times it with switching neighbours and
checks the current in its grid and clock nets, so each level's final layout is
analysed for both, as it stands, without writing anything back to it.
``make crosstalk`` gives the crosstalk timing and the glitch noise, and
``make current-density`` the currents. Both need sign-off's own figures of the same
layout, which ``make signoff-analysis`` writes (``signoff run --only slack,ir``).

Extraction
~~~~~~~~~~

The router's extractor reads the final database with the kit's rules and the
technology LEF's via resistances, as sign-off does, and keeps every coupling by pair
of nets, summed over all layers. The slow copy counts the capacitance 12% high and
the fast copy 12% low, as sign-off extracts them (*max RC* and *min RC*), through the
unit in each copy's header. Each layout is extracted twice, without fill and with the
fill as ``make fill-timing`` models it, as rectangles of the ground net.

Grounded fill turns each coupling through the fill into capacitance to ground. Real
fill floats, so part of that coupling still reaches the neighbour through the fill
(two coupling capacitances in series), which the grounded model drops. The grounded
model therefore lowers the coupling shares, and the extraction without fill is the
one for noise. It raises each net's total capacitance, and slower edges are pushed
further by their neighbours, so for delay the worse of the two extractions counts.

This extraction holds more coupling than sign-off's. On ``nizwa_tx`` in release 2.1
the nets total 286 pF at typical against sign-off's 278 pF, and the couplings 57% of
that against 18%, because sign-off's extractor grounds every coupling below 0.1 fF
and this one sums them by pair.

Crosstalk timing
~~~~~~~~~~~~~~~~

Two figures are made in each mode at slow and fast, with the constraints that
sign-off reads, so with its uncertainty and 5% derates.

The estimate times every coupling doubled on late edges and removed on early edges
(``read_spef -coupling_reduction_factor``, 2 on the late side and 0 on the early).
It is not a bound. An opposite edge of a different slew at the worst moment can cost
more than twice the coupling, so a real path can be slower than the estimate.

The window figure is the router's own crosstalk model. A late edge is delayed by the
neighbours whose timing windows meet it, each by its share of the victim's wire, and
an early edge is hastened by every neighbour, windows or not. The model runs only
under the tool's sign-off aim, which also adds terms that are not crosstalk: a factor
on late data, stacked inputs and port delays that grow with the period. These are set
to neutral (``tools/``, *Tools*), and each endpoint's delta is its slack without the
model less its slack with it, in the same session. The model left every clock pin's
arrival as it was in every session, so the window figure puts no crosstalk on the
clock trees and the trees are judged by the estimate too (*Clock trees*). At 1.2 V
and more the tool may also ask for more hold after short clock phases, which no
setting turns off. The endpoint deltas hold that term, which errs on the safe side,
and the worst-path tables give the change in the check's own setup or hold time apart.

An endpoint's crosstalk slack is sign-off's slack at that endpoint less its delta.
The targets are a positive window slack for setup at slow and hold at slow and fast,
in both modes. ``build/LEVEL/reports/crosstalk.txt`` gives both figures beside
sign-off's for every mode, corner and check, then the worst paths with their loss
split into data, launch clock, capture clock, common path and the check.

Without repair a layout misses the window target through weak drivers on long,
heavily coupled nets: every macro as released up to 2.4 did (run r17: setup -0.271 to
-0.556 ns, hold -0.110 to -0.375 ns). With ``crosstalk_repair`` set, post-route repair
times with the window model on the coupled extraction of each corner, scaled as
sign-off extracts, holds every data net's slew to 0.5 ns at slow
(``crosstalk_max_slew``), which sizes up the weak drivers, and repairs setup to a
margin of 0.35 ns (``crosstalk_setup_margin``), the growth of the worst window delta
from the extraction without fill to the one with it, since the fill comes after
repair. Hold is repaired to 0.1 ns. Release 2.7 sets it on all four levels; releases
2.5 and 2.6 left the two-pass derivative without it, whose 2.6 layout missed the target
in both modes (setup -1.230 ns, hold -0.425 ns at slow and -0.172 ns at fast, run
r19). Release 2.8 repairs ``nizwa_tx``'s hold after routing to 0.12 ns (*Repair*). Worst
of both modes, in ns, on the released layouts (run r21 for ``nizwa_tx``'s 2.8 layout,
run r20 for the 2.7 layouts of the others):

====================  ==========  ==========  ==========  ==========
window figure         nizwa_tx    135         tall        2pass
====================  ==========  ==========  ==========  ==========
setup, slow           +0.303      +0.262      +0.152      +0.175
hold, slow            +0.242      +0.169      +0.237      +0.104
hold, fast            +0.019      +0.035      +0.036      +0.042
====================  ==========  ==========  ==========  ==========

Clock trees
~~~~~~~~~~~

A delta on a tree net moves every path below it, so the trees are judged on their
own: each sink's insertion without crosstalk, late and early with it, and the
registers on port paths against their mean, which sign-off holds within 3% of the
period or 0.5 ns (the smaller is taken). The tree builder gives its own wide-spacing
rule to the levels that it picks (42 of ``nizwa_tx``'s 1,819 clock nets in release
2.1), and
``clock_tree_rule`` in the settings can give it to every net above the leaves
(``spaced``).

The window model gives no clock pin a delta, so the trees' crosstalk comes from the
estimate alone. On the released layouts (run r21 for ``nizwa_tx`` 2.8, run r20 for the
others) it moves the ``tx_clk`` registers on port paths at slow up to 0.363 ns from
their mean on ``nizwa_tx`` (0.453 ns on its 2.7 layout, 0.334 ns on the grade, 0.268 ns
on the tall derivative and 0.339 ns on the two-pass derivative), against 0.06 to
0.14 ns without crosstalk. The noise check finds 3, 8, 0 and 13 clock nets over their
limit at slow on ``nizwa_tx``, the grade, the tall derivative and the two-pass
derivative. Before any repair (run r17, releases up to 2.4) the port registers moved
up to 0.383 ns on ``nizwa_tx``, and 0 to 9 clock nets were over on each macro.

Releases up to 2.4 keep the default rule. The spaced rule alone was built on
``nizwa_tx`` with the crosstalk repair (run x2). It moved the estimate's port
registers only from 0.383 to 0.371 ns, most likely because the rule leaves out the
leaf nets, whose couplings it does not space (not measured apart), and it moved
``ring_clk``'s registers further (0.167 ns against r17's 0.127 ns), so the trees'
timing alone does not choose it. It is taken with the trunks on Metal4 and Metal5 as
part of the glitch repair (*Repair*), which cut the nets over their noise limit at
slow from 174, 103 and 123 (r17) to 4, 12 and 0 on ``nizwa_tx``, the grade and the
tall derivative in release 2.5 (r18). On the released layouts 3 (``nizwa_tx`` 2.8,
r21), 9 and 0 (2.7, r20) are over at slow, and ``nizwa_tx``'s tree spans are bounded
(*Repair*). Releases 2.5 to 2.8 take ``spaced`` and the upper trunk layers on these three levels, and the
two-pass derivative keeps the default rule. No layer asks for double
width for current density (*Current density*), and double width against the trunks'
own resistance made the noise worse (run x4, *Repair*).

Glitch noise
~~~~~~~~~~~~

A glitch is a fault on every net that is sampled with no clock relation or is itself
a clock. ``make noise`` finds these nets in the final database, takes their couplings
from the extraction without fill, and judges each at slow (1.08 V) and fast (1.32 V).
The extraction without fill is the one for noise, because grounded fill turns part of
each coupling into capacitance to ground and so lowers the shares.

Nets
^^^^

The nets are found by query, not by name, in the functional mode:

===============  ==================================================================
category         nets
===============  ==================================================================
clock            the clock ports and the timer's clock network, gated clocks included
reset            from the ports of the sign-off configuration's reset crossings
                 (``tx_rst_n``, ``ring_rst_n``) through every combinational cell to
                 the asynchronous and data pins, the ``test_mode`` bypass included
reset tree       from the registers that a reset port clears directly (the
                 synchronizers, the tree registers and the gate's count) to the next
                 register
first stage      the data input of each synchronizer's first stage, back through
                 buffers and inverters to its source register or tie cell. The
                 sources are the registers of the synchroniser crossings, and a first
                 stage is a register on another clock that a source reaches. A reset
                 synchronizer's first stage is the directly cleared register whose
                 data input a tie cell holds
scan_en          the port and its buffer tree
test_mode        the port and its buffer tree
sram             each SRAM port's ``CLK``, ``MEN``, ``WEN``, bit write masks ``BM``
                 and ``BIST_EN``
tied reset       the tie cells' trees that reach an asynchronous pin
===============  ==================================================================

The bit write masks are write enables of single bits, registered in the macro as
``WEN`` is. ``BIST_EN`` switches the macro's clock, select and write enable to its
BIST inputs, so a glitch on it is a glitch on all three. Registers without a reset
are reset flip-flops whose ``RESET_B`` a tie cell holds, often through buffers that
repair builds on the constant, and a glitch there clears them at any time.

Limits
^^^^^^

Each receiving input is simulated with the kit's cell netlists and device models in
the circuit simulator, at slow (``mos_ss``, 1.08 V, 125 C) and fast (``mos_ff``,
1.32 V, -40 C; -55 C for the SRAMs, as their Liberty views). The input is swept in a
DC analysis from its held level, low and then high. The stage that it drives is every
node channel-connected to a transistor that it gates, and the acting nodes are those of
the stage that gate another transistor or leave the cell (for a flip-flop's ``CLK``,
its internal clock inverter). The limit is the input's distance from its held level
where the first acting node reaches unity gain. Every other input is set to each rail
in turn and every acting node is started at each rail, so that a storage cell starts
in each state, and the least figure is kept. The SRAMs' netlists in the kit hold their
input stages, so each macro pin is followed down its hierarchy to the leaf cells whose
transistors it gates (a multiplexer on ``CLK``, ``MEN`` and ``WEN``, a multiplexing
flip-flop on the masks), and these are simulated the same way.

``scripts/noise_limit.py`` writes the table ``scripts/noise_limits.txt``, which is
committed. The main receiving inputs have these limits:

======================================  ===========  ===========  ===========  ===========
input                                   slow, low    slow, high   fast, low    fast, high
======================================  ===========  ===========  ===========  ===========
clock pins of flip-flops, inverters     476 mV       469 mV       578 mV       567 mV
clock gate ``CLK``                      462 mV       473 mV       557 mV       570 mV
flip-flop ``RESET_B``                   510 mV       455 mV       617 mV       535 mV
flip-flop ``D``                         468 mV       477 mV       563 mV       583 mV
flip-flop ``SCE``                       480 mV       467 mV       573 mV       565 mV
``sg13g2_buf_4`` ``A``                  498 mV       452 mV       607 mV       539 mV
SRAM ``CLK``, ``MEN``, ``WEN``, ``BM``  501 mV       470 mV       600 mV       565 mV
SRAM ``BIST_EN``                        466 mV       461 mV       564 mV       558 mV
======================================  ===========  ===========  ===========  ===========

"Low" is a net held low against a rising glitch, and "high" a net held high against a
falling one. The least of all are 460 mV held low (``sg13g2_nor3_1`` ``B``) and
452 mV held high (``sg13g2_buf_4``) at slow, and 544 mV and 535 mV at fast. A net is
judged against the least limit of its receivers. An output port's
receiver is the chip's, so the least standard-cell limit stands in for it.

Figures
^^^^^^^

A net's coupling share is its couplings over its total capacitance, from the SPEF,
without receiver pin capacitance. A coupling listed under both nets counts once for
each, and one between two nodes of the same net is left out of both. Supply times the
share bounds the glitch of a quiet victim with no holding driver. Where that bound
exceeds the limit, the check takes a first-order figure instead:

    V = Vdd (R Cc / t) (1 - exp(-t / (R C)))

summed over the aggressors that switch the same way (rising against a net held low).
R is the driver's holding resistance, the least-squares slope of its Liberty cell delay
against load at that corner (``cell_fall`` for a net held low, ``cell_rise`` for one
held high), plus the largest wire resistance from the driver. A tie cell has no delay
arc, so its resistance is simulated with the limits, and its net is judged only at
the level that it holds. C is the net's total, Cc each aggressor's coupling and t its
driver's fastest slew at the fast corner with the coupled extraction, in the functional
mode. The timer's case analysis holds ``scan_en`` and ``test_mode`` still, but both
switch between the modes, so their trees' slews are read again with it lifted. A net
that the timer holds constant from a tie cell is quiet. The figure is first order:
every aggressor switches at once with its fastest edge, and the ramp is the timer's
slew, shorter than the full edge.

A net whose figure exceeds its limit must be fixed at its cause: wider spacing or a
shorter parallel run where one neighbour carries much of the coupling, and a
stronger holding driver where ``R C`` is well above the aggressors' edges, which
leaves the figure close to the bound.

Each report, ``build/LEVEL/reports/noise.txt``, gives the worst net of each category
at each corner, every first-order figure with its driver, resistance, time constant
and largest aggressor, and then every net. ``make noise-fault`` shows the check
failing on a missing extraction, on a line that it cannot read, on a net list without
first stages, on an extraction with one first-stage net's coupling raised, held to the
clean run's own counts, and on a stated file without the level's figure.
``CROSSTALK_SPEF_DIR`` names the folder of the extractions (``bare_slow.spef`` and
``bare_fast.spef``). ``make noise-limits`` lists every level's nets and simulates
their receivers again, and needs the simulator.

Stated figures
^^^^^^^^^^^^^^

A target that a level misses stays listed with its best figure, and no later layout
may leave it worse. ``scripts/stated_figures.txt`` gives each level's stated figures:
the window slack for setup at slow and hold at slow and fast, or ``target`` where the
level holds the target itself, and the nets over their noise limits at slow and at
fast. ``make crosstalk`` fails on a window slack under its stated figure in either mode,
and ``make noise`` on more nets over than stated at either corner. Within the stated
figures a missed target gives ``HELD``, naming what is missed, and only a met target
gives ``PASS``. A missing or unreadable figure fails, and ``make crosstalk-fault``
shows the crosstalk table failing on a slack under the stated figure and on a stated
file without the level's figure. A release whose layout betters a figure lowers it in
the file with its run record.

========================  ==========  ==========  ==========  ==========
stated figure             nizwa_tx    135         tall        2pass
========================  ==========  ==========  ==========  ==========
window setup, slow        target      target      target      target
window hold, slow         target      target      target      target
window hold, fast         target      target      target      target
nets over, slow           3           9           0           15
nets over, fast           0           4           0           6
========================  ==========  ==========  ==========  ==========

Repair
^^^^^^

The layout settings below fix the listed nets at their causes. Each is a setting of a
level, in ``flow/settings.tcl`` or the level's own settings file. Releases up to 2.4
keep each off. Releases 2.5 and 2.6 take the values below on ``nizwa_tx``, the grade
and the tall derivative, with the crosstalk repair (*Crosstalk timing*), and release
2.7 adds the splits round the macros on every level and the two-pass derivative's
repairs of its data nets (below). Release 2.8 bounds ``nizwa_tx``'s tree spans and
sizes only its gated trees (below).

============================  ======================  ==============================================
setting                       value                   effect
============================  ======================  ==============================================
``tie_cells``                 ``local``               every pin of a tie that holds asynchronous
                                                      pins takes a tie cell of its own beside it, in
                                                      place of a buffered tree
``glitch_net_rule``           ``spaced``              the listed data nets are routed at twice each
                                                      layer's spacing
``clock_tree_rule``           ``spaced``, 2pass:      every tree net above the leaves takes the tree
                              ``default``             builder's spacing rule
``clock_trunk_layers``        ``Metal4-Metal5``,      the trunks are routed on the upper layers
                              2pass: none
``glitch_time_constant``      ``0.025``,              every driver holds its net's wire capacitance
                              ``nizwa_tx``:           within 25 ps at slow (20 ps)
                              ``0.020``
``glitch_split_capacitance``  ``0.06``,               a net of more wire capacitance, in pF, is
                              ``nizwa_tx``:           split by a buffer
                              ``0.045``
``glitch_macro_clearance``    ``2.0``                 a split of a net that goes round a macro sets
                                                      its buffer halfway along the way round, this
                                                      far in um past the halo (2.7)
``glitch_route_passes``       ``10``                  passes of glitch repair after global routing,
                                                      up to the first that repairs nothing (2 up to
                                                      2.6)
``eco_rounds``                ``8``                   post-route repair rounds, up to the first that
                                                      leaves nothing (3 up to 2.6)
``glitch_clock_sizing``       ``all``, tall and       repair sizes the tree nets' drivers, with
                              ``nizwa_tx``:           ``gated`` only below the clock gates, with
                              ``gated``, 2pass:       ``none`` no tree net (``nizwa_tx`` from 2.8)
                              ``none``
``cts_buffer_distance``       ``0``, ``nizwa_tx``:    the tree builder buffers and balances the tree
                              ``400``                 so that no two of its cells lie further apart,
                                                      in um (2.8)
``glitch_port_roots``         ``kept``, 135:          the clock ports' tree roots keep the tree
                              ``sized``               builder's size
============================  ======================  ==============================================

The tie trees were the largest group over the limit: repair builds them from the
smallest buffers for the fanout limit, and their long nets keep nearly the whole
bound. A tie cell beside its pin leaves a net of a few femtofarads.

With a time constant, the flow takes a driver of strength N to hold its net through
4.4 kohm / N at slow, the Liberty delay slope of ``sg13g2_buf_1``. After global
routing, on the router's estimate taken 1.4 times, and again in post-route repair on
the extraction, it sizes every weaker driver within its family. Where the family has
no cell strong enough, or layout may not size it (a register), a buffer is set behind
the driver. A net of over 60 fF is split by a buffer, because its own wire resistance
would hold it too weakly whatever drove it, and the tree's trunks are sized but never
split. The figure depends on the share and the aggressors' edges as well, which the
flow does not know before extraction, so 25 ps is chosen from a trial layout of
``nizwa_tx``: 745 of the 756 nets whose bound exceeded their limit would have met it
with their driver alone holding them within 25 ps, and the rest were long nets, for
which the split and the spacing are meant. Note that a trunk of the tree is only
sized, so a trunk of about a millimetre can still hold its level too weakly through
its own wire. The check stays the judge, and you must run it on every layout that
these settings change.

A split of a net whose driver and loads lie across a macro follows the wire round the
macro. The macros block Metal2 to Metal4 and their supply stripes Metal5, so the router
takes such a net round the macro's end: on ``nizwa_tx``'s 2.6 layout 19 of the 24 nets
over at slow had a load across a macro from their driver, with 573 to 1,290 um of wire
(the scan enable net ``glitch_net15987`` ran 851 um between cells 200 um apart across
the delay strip), and most of them crossed the delay strip in the core's middle. A
buffer set halfway on the straight line landed on the macro, legalization moved it
beside one end of the wire, and the split shortened nothing, so post-route repair
ended with 20 nets still to split. The flow now sets the buffer halfway along the way
round, ``glitch_macro_clearance`` past the halo (``split_location`` in
``flow/glitch_nets.tcl``), and moves a place that falls within a halo out past its
nearest edge. With up to ten passes after global routing and eight post-route rounds,
each stopping at the first that has nothing left, the splits converge (trials x11 to
x15, *r20: release 2.7 run*).

The same test finds the tree nets that go round a macro, and ``glitch_clock_splits``
would split those where no size of the driver holds them. Every level keeps it off:
a split after the tree is built delays the sinks behind it, and on ``nizwa_tx`` the
registers on port paths went 1.290 ns (``ring_clk``) and 0.578 ns (``tx_clk``) from
their mean at slow, against the 0.500 and 0.255 ns window (run r20, part a). The tree
nets that cross a macro are therefore only sized, and most nets left over their limit
on the 2.7 layouts are tree nets: 7 of ``nizwa_tx``'s 8 at slow, 8 of the grade's 9 and
13 of the two-pass derivative's 15, of which 6, 5 and 7 go round a macro (run r20).

On ``nizwa_tx``'s 2.7 layout six of those tree nets were 843 to 1,220 um long, of 110
to 155 fF held through 0.8 to 1.3 kohm, most with cells on both sides of the delay
strip. ``cts_buffer_distance`` gives the tree builder the longest way between two cells
of the tree, so that it buffers the long spans and balances the tree with those buffers
in it. The bound deepens the tree: by the tree builder's report the latest ``tx_clk``
sink comes at 2.132 ns with 400 um against 1.979 ns on 2.7, and the always-on part of
the tree, which feeds the clock gates and the always-on registers, is padded to match
(45 buffers and inverters on 2.7, 88 with 200 um in run x23 and 71 with 400 um in run
r21), so the bound costs idle power. With every tree net sized, 200 um left no net over but drew
1.602 mW in idle, over the bound of 1.50 mW (run x23). Sizing only the gated trees
(``glitch_clock_sizing gated``), 200, 240, 300 and 400 um left 3 / 0, 1 / 1, 4 / 2 and
3 / 0 nets over at slow / fast, with 1.505, 1.514, 1.390 and 1.439 mW in idle (runs
x32, x36, x35 and x34); 300 um missed the window target for setup (-0.076 ns). The
figures do not fall steadily with the bound, because each bound gives another tree and
placement. ``nizwa_tx`` takes 400 um with gated sizing, and repairs hold after routing
to 0.12 ns (``eco_hold_margin``), since at 0.1 ns that tree left the window figure of
hold at fast at -0.004 and -0.013 ns on scan links into the delay strip's output
registers (x34). Its 2.8 layout leaves 3 nets over at slow and none at fast, all tree
nets, and draws 1.439 mW in idle (run r21). With 200 um and each its own tree sizing, the
grade left 8 nets over at slow (run x26, against 9) and the two-pass derivative 26 (run
x27, against 15), so both keep 0.

On ``nizwa_tx`` the splits round the macros left two scan enable and two reset nets of
50 to 57 fF held mostly through their wire, under the split threshold, and two short
nets of high coupling share behind size-1 drivers, which met the 25 ps time constant
(8 nets over at slow, run x15). ``nizwa_tx`` therefore splits from 45 fF and holds a
20 ps time constant. Counting 6 kohm per pF of wire (x16) or a 15 ps time constant
(x17) instead left post-route repair with misses after its last round.

Run x4 tried both remedies of a wire's resistance on ``nizwa_tx``, the grade and the
two-pass macro, before the splits followed the wire round the macros:

- ``glitch_wire_resistance`` at 11 kohm per pF, the median of the data nets of 40
  to 200 fF in run x3, counts the wire in the holding time constant and splits a net
  whose wire alone takes half of it, with three passes after global routing
  (``glitch_route_passes``);
- ``clock_trunk_width`` at 2 routes the trunks twice as wide.

Both made it worse. The wide trunks read about 20% more capacitance and coupling
(``clknet_4_4_0__00384_``: 148 fF, 88 fF coupled, against 122 and 69 fF), since the
coupling through the layers above and below grows with the width, and post-route
repair left 17 to 38 nets to split after its three rounds. ``nizwa_tx`` ended with
12 nets over at slow and 3 at fast (3 and 1 in run x3), the grade 25 and 15 (12 and
5), fast hold by the window figure went negative on both (-0.006 and -0.004 ns), and
the two-pass macro's post-route repair stopped with 5 slew misses. Both settings stay
at their defaults (0 and 1) on every level.

Glitch repair also costs idle power. Sizing the drivers of the trees above the clock
gates, which run while the macro idles, raised the always-on tree's idle power on the
tall derivative from 0.605 to 0.776 mW, and its idle power from 1.344 mW (r16) to
1.516 mW, over the bound of 1.50 mW (r18, part a). With ``glitch_clock_sizing gated``,
repair sizes only the tree nets below a clock gate, found as the nets that the clock
ports do not reach through buffers and inverters alone. The tall derivative takes it
(run x6). In release 2.7 its idle power is 1.474 mW (run r20), and no net is over
its noise limit. The grade keeps ``all``, because gated sizing left it with 19 nets
over at slow (run x6); its 2.7 layout draws 1.666 mW in idle against 1.725 mW (run
r20). ``nizwa_tx`` kept ``all`` up to 2.7, since gated sizing alone left its fast hold
at -0.003 ns by the window figure (run x6), and takes ``gated`` from 2.8 with its
tree's buffer distance (above), which shortens the always-on trunks: sizing them too
cost it 0.097 mW in idle (runs x23 and x32).

Each clock port's tree root stands beside the port's diode, where the spares check
holds it. On ``nizwa_tx`` glitch repair sized the ``tx_clk`` root from ``inv_8`` to
``inv_16``, and placement moved it 7.56 um from the diode (r18, part b). With
``glitch_port_roots kept`` the roots stay as the tree builder sized them, and
``nizwa_tx`` takes it (run x8). On the grade the sized root stays beside its diode, so
the grade keeps ``sized``.

The two-pass derivative takes the crosstalk repair, the local tie cells, the spaced
rule of its glitch-sensitive data nets and glitch repair of its data nets, but leaves
its clock trees as the tree builder makes them (``clock_tree_rule default``, no trunk
layers, ``glitch_clock_sizing none``). With every repair on, release 2.2's netlist
went over the idle power bound (1.544 mW, run x5), since glitch repair sized the trees
above the clock gates, and with gated sizing it missed fast hold by the window figure
or left slew misses (runs x6 and x7). With the trees left alone, release 2.6's netlist
met the window target in both modes and drew 1.474 mW in idle (run x12). Releases 2.2
to 2.6 built it with every repair off, and its 2.6 layout missed the window target
(setup -1.230 ns) with 169 nets over at slow. Its 2.7 layout: window +0.175 ns setup
and +0.042 ns hold at fast, 15 nets over at slow and 6 at fast, idle 1.474 mW (run
r20).

Current density
~~~~~~~~~~~~~~~

The technology LEF gives average current limits (``DCCURRENTDENSITY AVERAGE``) in mA
per um of wire width on the metals and in mA per cut on the vias. It gives no RMS or
peak limit, so neither is judged.

=========================  ==============  ====================  ==============
layer                      limit           layer                 limit
=========================  ==============  ====================  ==============
Metal1                     1 mA/um         Via1 to Via4          0.4 mA a cut
Metal2 to Metal5           2 mA/um         TopVia1               1.4 mA a cut
TopMetal1                  15 mA/um        TopVia2               10 mA a cut
TopMetal2                  16 mA/um        Cont                  none given
=========================  ==============  ====================  ==============

The supply grid is judged from sign-off's current files, which give the current in
each piece of the solved grid of both nets, on every layer and through every via
array, SRAM pin and pin stack. The files give no width or cut count, so
``scripts/current_density.tcl`` takes each piece's width and each array's cuts from
the final database, and the check fails on a piece that it cannot place. Sign-off
solves at the typical corner's power. The check measures the power of the same
workload at slow, typical and fast (``scripts/corner_power.tcl``) and scales the
currents by the ratio of the largest to the typical, about 1.22 at fast. The current
ratio is only about 1.11, because the fast corner's supply is higher, so the scaling
errs on the safe side. A strap of a block pin carries no current along its length in
sign-off's solve, which feeds each pin along all of it, so each strap is also judged
with its whole current fed from one end.

Signal nets are judged by their average current, their extracted capacitance times
the supply times half their toggle rate in the workload, at the worst corner, all of
it on the net's narrowest wire or its via with the fewest cuts. Every routed net is
judged, the clock nets and the nets that toggle most among them.

On the 2.6 layouts (run r19) the worst share of a limit is 19.6% on the supply grid
(the two-pass derivative's ``VSS`` Metal1 in a cell's pin, 0.25 um wide) and 9.5% on a
signal net (a clock net below the tall derivative's clip pass gate, on a 0.20 um
Metal5 wire). No
layer asks for double width on the tree nets.
