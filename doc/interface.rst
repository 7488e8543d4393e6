Nizwa-TX interface
==================

This document gives everything that is visible at the ports and in the registers of
``nizwa_tx``, in enough detail to verify the block from outside. The arithmetic that
turns frames into samples is in *Nizwa-TX specification*. The two-pass macro
``nizwa_tx_2pass`` has the same ports, registers and behaviour, except that it clips
twice, with ``CLIP_LEVEL_2`` for its second pass, and defers 14 samples a slot instead
of seven, as *DFE port* gives. The 135 MHz grade ``nizwa_tx_135`` has the ports,
registers and behaviour of ``nizwa_tx`` cycle for cycle, clocked at up to 135.1 MHz
(``tx_clk`` of 7.40 ns).

Ports
-----

=================  ===  =====  ========  ================================================
port               dir  width  clock     meaning
=================  ===  =====  ========  ================================================
``tx_clk``         in   1      --        datapath clock, 117.5 MHz
``tx_rst_n``       in   1      async     datapath reset, active low
``ring_clk``       in   1      --        configuration ring clock, 25 MHz
``ring_rst_n``     in   1      async     ring reset, active low
``mac_valid``      in   1      tx_clk    a word is offered
``mac_first``      in   1      tx_clk    the word is a frame's header
``mac_tag``        in   3      tx_clk    channel of the word
``mac_data``       in   32     tx_clk    header word, then PSDU octets, four a word
``mac_ready``      out  8      tx_clk    per channel: a word of this channel is taken
``mac_busy``       out  8      tx_clk    per channel: a frame is in progress
``dfe_valid``      out  1      tx_clk    a sample
``dfe_tag``        out  3      tx_clk    channel of the sample
``dfe_i``          out  12     tx_clk    I, two's complement
``dfe_q``          out  12     tx_clk    Q, two's complement
``dfe_sof``        out  1      tx_clk    first sample of a frame
``dfe_eof``        out  1      tx_clk    last sample of a frame
``dfe_credit``     in   8      tx_clk    per channel: each cycle high returns one place
``ring_in``        in   1      ring_clk  serial data into the ring
``ring_shift``     in   1      ring_clk  shift the ring by one bit
``ring_update``    in   1      ring_clk  load the configuration, capture the status
``ring_out``       out  1      ring_clk  serial data out of the ring
``scan_en``        in   1      --        scan shift enable, 0 in functional mode
``test_mode``      in   1      --        test mode, 0 in functional mode
``scan_in``        in   9      --        chains 0 to 7 on tx_clk, chain 8 on ring_clk
``scan_out``       out  9      --        chain outputs
=================  ===  =====  ========  ================================================

Every ``tx_clk`` input is registered at the port and every ``tx_clk`` output comes
straight from a register. ``ring_out`` comes straight from the last bit of the ring.

MAC port
--------

A word moves in a cycle in which ``mac_valid`` is high and ``mac_ready[mac_tag]`` is
high. An offer is not sticky: in any cycle the MAC may offer a word of any channel
whose ready it sees high. A word offered while its channel's ready is low is not
taken, and the MAC may offer another channel's word in the next cycle. ``mac_ready``
falls while the channel's buffer still has room for the word that the MAC may send in
the same cycle, so a word offered while ready is high is never lost.

Each channel's buffer holds 64 words, not counting the header of a frame that waits
for its first slot. A frame starts once its header word is at the head of the buffer
and its first slot is admitted. The MAC must then stay ahead of the air rate, which at
MCS 6 is nine words per slot of 14,100 cycles.

After any reset, and after an underrun or a rejected header, the block drops the
channel's words until one with ``mac_first`` set. A header with MCS 7 or LENGTH 0 is
rejected: the word is dropped, the channel's ``BAD_HEADER`` status bit is set, and
the words that follow are dropped up to the next ``mac_first``. The block counts each
frame's words from its LENGTH. A word with ``mac_first`` set that arrives before the
previous frame's last word is rejected like a bad header, so that a payload word can
never be taken for a header. The earlier frame then ends by underrun, and the channel
drops words until that underrun has happened and a new word with ``mac_first`` set
arrives. The MAC port does not show that underrun. A header that arrives after the
old frame's last sample (``dfe_eof``) is accepted, and one that arrives earlier may be
rejected. A word without ``mac_first`` that arrives after a frame's last word is
dropped without status.

``mac_busy[c]`` is high while channel ``c`` has a word in its buffer, or a frame that
has started and whose last sample has not yet left on the DFE port. It rises at most
three cycles after a header of ``c`` that is not rejected is taken, and falls two cycles
after the frame's last sample (``dfe_eof``), once no word of ``c`` is left.

An underrun happens when the front end needs a PSDU word of a channel whose buffer
is empty. The slot in progress is completed with zero data bits, the frame ends with
its END slot, the channel's ``UNDERRUN`` status bit is set, and the rest of the
frame's words are dropped. No word that arrives after the underrun is taken as a
header unless it has ``mac_first`` set.

DFE port
--------

The block sends at most one sample per cycle, with ``dfe_valid`` high. A channel's
samples leave in order. The first sample of a frame has ``dfe_sof`` set and the last
(the END slot's last sample) has ``dfe_eof`` set. A frame of ``NSYM`` PSDU slots
gives ``640 (4 + 2 + 3 + NSYM) + 64`` samples.

``dfe_i`` and ``dfe_q`` read zero in every cycle in which ``dfe_valid`` is low,
from the second rising edge of ``tx_clk`` after ``tx_rst_n`` is asserted. Between the
assertion of ``tx_rst_n`` and that edge, ``dfe_valid`` is already low while ``dfe_i``
and ``dfe_q`` may hold any value, because the data registers have no reset and the
assertion reaches their inputs asynchronously. You must not read the data in that
interval. Release 1.1 and earlier hold the last sample while ``dfe_valid`` is low, and
leave ``dfe_i`` and ``dfe_q`` unknown after power-up until the first sample.

Channel ``c`` may send a sample only while its credit count is above zero. The count
is loaded with ``DFE_DEPTH`` when the block becomes configured after ``tx_rst_n``
(below), grows by one for every place returned and shrinks by one for every sample
sent. Each cycle in which ``dfe_credit[c]`` is high returns one place. Pulses must
never raise a channel's credit count above 4095. A pulse counts from the second cycle
after it is seen at the port. A pulse and a sample of the same channel in one cycle
leave the count unchanged.
Pulses are ignored while ``tx_rst_n`` is low and until the block is configured.

A slot of channel ``c`` is admitted when the channel's unpromised space reaches the
number of samples that the slot sends plus ``MARGIN``. Each clip pass reaches seven
samples into the next slot, so every slot but a frame's first sends the last ``D``
samples of the channel's previous slot before the first ``640 - D`` of its own, with
``D`` = 7 in ``nizwa_tx`` and 14 in ``nizwa_tx_2pass``:

====================  ============  ==================
slot                  ``nizwa_tx``  ``nizwa_tx_2pass``
====================  ============  ==================
a frame's first       633           626
any other but END     640           640
END                   71            78
====================  ============  ==================

(see *Nizwa-TX specification*, *Clip chain*). Admitted slots are sent in the order of admission, each
in consecutive cycles unless a credit stall interrupts it.
When the sample at the head of the output has no credit, the whole back end stops
until a credit for that channel arrives, so a negative ``MARGIN`` can hold up other
channels.

For gapless output on all eight channels the DFE needs at least 1,024 places per
channel with ``MARGIN`` 0 (see *Nizwa-TX specification*, *Flow control*). Gapless
means that a DFE taking one sample every 14,100 / 640 cycles of ``tx_clk`` from a
frame's first sample never finds the channel empty before its last. A DFE with
640 places per channel runs dry between consecutive full slots of a frame.

Configuration ring
------------------

The ring is an 80-bit shift register ``SR`` clocked by ``ring_clk``. On a rising edge:

================  =================  ====================================================
``ring_shift``    ``ring_update``    action
================  =================  ====================================================
1                 x                  ``SR = {ring_in, SR[79:1]}``; ``ring_out`` shows ``SR[0]``
0                 1                  configuration = ``SR[63:0]``; ``SR[79:64]`` = status
0                 0                  nothing
================  =================  ====================================================

A write shifts in 80 bits, bit 0 first, and then updates. A read updates, which
captures the status, and shifts out 80 bits, bit 0 first; the host shifts the same
configuration back in so that the next update leaves it unchanged. A read sends its
configuration again, ``STATUS_CLEAR`` included, so write ``STATUS_CLEAR`` back to 0
after a clear. After ``ring_rst_n``, ``SR`` is 0, so write before the first read, or the
read's update loads zeros.

Registers
~~~~~~~~~

==========  ================  ==========  ===========================================
bits        name              reset       meaning
==========  ================  ==========  ===========================================
11:0        ``DFE_DEPTH``     1024        DFE places per channel, unsigned
23:12       ``MARGIN``        0           admission margin, signed
35:24       ``CLIP_LEVEL_1``  1024        clip magnitude of pass 1, unsigned
47:36       ``CLIP_LEVEL_2``  1024        clip magnitude of pass 2, unused in ``nizwa_tx``
48          ``STATUS_CLEAR``  0           a transfer that carries 1 clears the status
63:49       --                0           write 0, ignored
71:64       ``UNDERRUN``      0           per channel: an underrun ended a frame (sticky)
79:72       ``BAD_HEADER``    0           per channel: a header was rejected (sticky)
==========  ================  ==========  ===========================================

The reset values are those of the ring's held configuration. ``SR`` resets to 0.
``DFE_DEPTH - MARGIN`` must be at least 640.

Transfer to ``tx_clk``
~~~~~~~~~~~~~~~~~~~~~~

An update copies ``SR[63:0]`` into the ring's held configuration and starts a
transfer to the ``tx_clk`` domain by a four-phase handshake. The values take effect
there at once when the transfer lands, at most three ``ring_clk`` cycles and four
``tx_clk`` cycles after the update. The handshake is free again at most eight
``ring_clk`` cycles and eight ``tx_clk`` cycles after the update.

An update during a transfer changes the held configuration only once that transfer
has completed; the later update is then sent by a transfer of its own. Of several
updates during one transfer, only the last is sent.

``DFE_DEPTH`` is loaded into the credit counters only by the first transfer after
``tx_rst_n``. The ring starts that transfer by itself as soon as it sees the
``tx_clk`` side out of reset, with the values it holds. That transfer lands at most
eight ``ring_clk`` cycles and 13 ``tx_clk`` cycles after the later of the two releases,
and ``mac_ready`` rises one ``tx_clk`` cycle after it lands. To use a depth other than
the reset value, write it while ``tx_rst_n`` is low, or write it and then reset the
``tx_clk`` domain. Until the first transfer lands, ``mac_ready`` stays low and no slot
is admitted.

The status bits cross to ``ring_clk`` through synchronizers and are captured by an
update. A status bit set in the ``tx_clk`` domain shows in a capture at the fourth
rising edge of ``ring_clk`` after it is set, or at any later one.

Resets
------

Both resets are asserted asynchronously and released through synchronizers.

``tx_rst_n``
  Every ``tx_clk`` register is cleared at once. Frames in progress are dropped
  without an END slot, the channel buffers are emptied, ``mac_ready``, ``mac_busy``
  and ``dfe_valid`` are low, credit pulses are ignored and the status bits are
  cleared. ``dfe_i`` and ``dfe_q`` have no reset and read zero from the second rising
  edge of ``tx_clk`` after the assertion (see *DFE port*). A dropped frame never sends
  the ``D`` samples that its last finished slot deferred. The ``tx_clk`` side of the
  ring returns to its reset values and waits for the first transfer. The DFE's channel
  buffers must be emptied by the same reset (see *Nizwa-TX integration*). The
  ``tx_clk`` logic ignores the first five rising edges of ``tx_clk`` after the release,
  may act on the sixth, and acts on every one from the seventh. ``mac_ready`` rises only
  after the first transfer. A status capture at the fourth rising edge of ``ring_clk``
  after ``tx_rst_n`` falls, or at any later one, shows the status bits cleared.

``ring_rst_n``
  Every ``ring_clk`` register is cleared: ``SR`` is 0 and the held configuration
  returns to its reset values. The ``tx_clk`` domain keeps its configuration and its
  traffic. A transfer in progress completes if the ``tx_clk`` side has already taken
  it, and is lost otherwise. No transfer starts until the next update, unless the
  ``tx_clk`` side still waits for its first transfer, which then carries the reset
  values. The ring ignores ``ring_shift`` and ``ring_update`` on the first four rising
  edges of ``ring_clk`` after the release, may act on the fifth, and acts on every one
  from the sixth. The status synchronizers are cleared too, so a capture at the eighth
  rising edge after the release, or at any later one, shows the status, and an earlier
  one may show the status bits cleared.

Minimum lengths
  ``tx_rst_n`` must stay low for at least 4 ``tx_clk`` cycles and ``ring_rst_n`` for
  at least 4 ``ring_clk`` cycles and 4 ``tx_clk`` cycles. Assertion reaches every
  register directly, so the length only has to cover the reset pins' pulse width and
  the removal time at the synchronizers; four cycles also make the release of either
  handshake side visible to the other before it can start a new transfer.

With ``test_mode`` high the synchronizers and reset trees are bypassed and each reset
acts directly.

Order at shared resources
-------------------------

======================================  ==================================================
requests that meet                      outcome
======================================  ==================================================
a MAC word for a channel whose ready    not taken; no status; the MAC may offer another
is low                                  channel's word next
a credit pulse and a sample of the      the count is unchanged
same channel in one cycle
a credit pulse during ``tx_rst_n`` or   ignored
before the first transfer
an update during a transfer             sent after it; the last of several wins
an update in the same cycle as a shift  the shift is done and the update is ignored
``u_state`` requests of the front end   the back end is served first; they own different
and the back end in one cycle           words, so the order changes no value
a header before the previous frame's    rejected (``BAD_HEADER``); the old frame ends by
last word                               underrun; words dropped until the next header
a clip level transfer while a frame     the new level applies from the cycle the transfer
is sent                                 lands, and the next slot of each channel clips
                                        its ``D`` deferred samples again at the level
                                        then in force. The model does not cover this, so
                                        write levels while no frame is sent
======================================  ==================================================
