Nizwa-TX unit interfaces
========================

This is the internal part of the specification: the signals between units, their
timing and the order rules that the units must keep. All signals are in the
``tx_clk`` domain unless the ring is named. A signal ending in ``_q`` comes straight
from a register.

Common rules
------------

Every unit in the ``tx_clk`` domain has these inputs:

============  ===========================================================
signal        meaning
============  ===========================================================
``clk``       ``tx_clk`` behind the root clock gate
``rst_n``     a bus of reset leaves; each leaf drives at most 24 reset pins
``scan_en``   test enable of the unit's own clock gates
============  ===========================================================

A unit with its own gate instantiates ``clock_gate`` on ``clk`` and reports ``busy``
(registered) for the root gate's enable. A unit may hold state without a reset where
no output depends on it before it is written (datapath and memory read registers).
Only control state (state machines, counters, valid bits, pointers) is reset, and
each unit groups its reset flip-flops so that no reset leaf drives more than 24 of
them. The unit declares the width of its ``rst_n`` bus as a parameter ``RESETS``.
The tree of reset registers lives in the top level.

No register drives more than 24 loads, counting the sink pins that it reaches through
buffers and inverters. A control register that steers a wide datapath, such as a
stage counter or a multiplexer select, is cloned in the RTL, one copy per group of at
most 24 sinks.

Slot descriptor
---------------

A slot travels through the front end with a descriptor:

==============  =====  ==============================================================
field           width  meaning
==============  =====  ==============================================================
``chan``        3      channel
``kind``        3      0 STF, 1 LTF1, 2 LTF2, 3 PHR, 4 PSDU, 5 END
``index``       2      STF slot 0 to 3, PHR slot 0 to 2, otherwise 0
``first``       1      first slot of a frame (STF 0)
``mcs``         3      the header's MCS; PHR slots carry 0
``ndata``       9      PSDU data bits in this slot (PSDU only)
``ntail``       3      tail bits in this slot (PSDU only)
``npad``        9      pad bits in this slot (PSDU only)
``firstdata``   1      first PSDU slot (scrambler and encoder start)
``phr``         36     the PHR vector (PHR slots only)
==============  =====  ==============================================================

``ndata + ntail + npad`` is NDBPS for a PSDU slot. The back end needs only ``chan``,
``kind`` and ``first``.

mac_if to sched and fe
----------------------

``u_mac_if`` owns the channel buffers in ``u_in_buf`` (channel ``c`` uses words
``64 c`` to ``64 c + 63``) and their pointers and counts. Its read side serves one
request at a time:

=================  ===  =======================================================
signal             dir  meaning
=================  ===  =======================================================
``rd_req``         in   a request for the head word of channel ``rd_chan``
``rd_chan[2:0]``   in   channel
``rd_pop``         in   with ``rd_req``: remove the head word after reading it
``rd_ack``         out  pulse: ``rd_data`` is the head word
``rd_empty``       out  pulse instead of ``rd_ack``: the channel had no word
``rd_data[31:0]``  out  the head word
``head_valid[7]``  out  per channel: at least one word is buffered (registered)
``underrun[2:0]``  in   with ``underrun_valid``: the frame of that channel ended early
=================  ===  =======================================================

``u_sched`` reads a channel's header with ``rd_pop``. ``u_fe`` reads PSDU words; it
pops a word once the last of its bits that the frame uses is taken. The requesters
share the port through a fixed priority, ``u_sched`` first.

When ``u_fe`` finds a channel empty (``rd_empty``) while the frame still needs data,
it completes the slot with zero data bits and reports the underrun. ``u_mac_if``
then drops that channel's words until the next word with ``mac_first`` set. The drop
starts in the same cycle as the empty answer, so a word written in that cycle is
already dropped, and no payload word can sit in the buffer ahead of the next header.

sched to fe
-----------

``u_sched`` issues one slot at a time with ``slot_valid`` and the descriptor, and
``u_fe`` takes it with ``slot_ready``. STF, LTF and END slots pass through ``u_fe``
unchanged. ``u_fe`` returns ``done_valid`` with ``done_chan`` and ``done_underrun``
when it has finished a slot, and ``u_sched`` never issues a channel's next PHR or PSDU
slot before the previous one of that channel is done. After an underrun the next
slot of that channel is END.

fe and intlv to mapper
----------------------

``u_fe`` writes a slot's coded sequence ``d`` into one half of ``u_intlv`` through
``u_intlv_ctl`` (bit ``d[b]`` at word ``b / 16``, bit ``b mod 16`` of the half, with the
bit mask). It then hands the half to ``u_mapper`` with the descriptor and the pilot
state (pilot generator and set) for that slot. ``u_intlv_ctl`` keeps the two halves'
full and empty flags. Slots without coded bits still take a half, so the order of
slots is kept.

fe and state memory
-------------------

``u_fe`` reads word ``8 c`` at the start of every PHR or PSDU slot except the first
PHR slot, and writes it at the end of every PHR and PSDU slot.

=====================  ===  ===========================================
signal                 dir  meaning
=====================  ===  ===========================================
``st_req``             out  request
``st_we``              out  write
``st_addr[5:0]``       out  word
``st_wdata[63:0]``     out  write data
``st_gnt``             in   the request is taken in this cycle
``st_rvalid``          in   read data is valid (two cycles after grant)
``st_rdata[63:0]``     in   read data
=====================  ===  ===========================================

The back end (``u_window`` and ``u_interp`` through one port of ``u_window``) has a
second port of the same form. ``u_state_arb`` grants the back end first and never
grants it while the stall holds the back end's clock.

mapper to ifft
--------------

================  ===  ==================================================
signal            dir  meaning
================  ===  ==================================================
``ifft_ready``    in   the IFFT can take a whole slot of 128 bins now
``tone_valid``    out  a bin
``tone_i[15:0]``  out  I
``tone_q[15:0]``  out  Q
``tone_first``    out  with the slot's bin 0; the descriptor is valid
``tone_desc``     out  ``chan``, ``kind``, ``first``
================  ===  ==================================================

The mapper sends the 128 bins of a slot in 128 consecutive cycles, starting only
when ``ifft_ready`` is high.

ifft to reorder
---------------

The IFFT writes outputs in position order through ``u_reorder_ctl`` into the half it
was given, and passes each slot's descriptor along. ``u_reorder_ctl`` marks a half full
once its last word is written, and free when the back end releases it. ``ifft_ready``
is high only when a half will be free for the slot's outputs.

reorder to window
-----------------

======================  ===  ===================================================
signal                  dir  meaning
======================  ===  ===================================================
``slot_full``           out  the oldest unread half is full
``slot_desc``           out  its descriptor
``rd_en``               in   read word ``rd_addr`` of that half
``rd_addr[6:0]``        in   sample
``rd_data[31:0]``       out  I in 31:16, Q in 15:0, registered, two cycles later
``release``             in   the back end has read the half
======================  ===  ===================================================

The read port and ``release`` are clocked by the back end's gated clock.

Back-end sample stream
----------------------

The interpolator, every clip pass and ``u_out`` pass samples in this form, one per
cycle:

==========  =====  ============================================
field       width  meaning
==========  =====  ============================================
``valid``   1      a sample
``i``       12     I
``q``       12     Q
``chan``    3      channel
``block``   1      toggles from one slot to the next
``sof``     1      first sample of a frame
``eof``     1      last sample of a frame
==========  =====  ============================================

A slot's 640 samples (64 for END) are sent in consecutive cycles. Between slots the
stream carries ``valid = 0``.

Stall
-----

``u_out`` registers the stall and drives it to the clock gates of the back end. While
it is high, the read side of ``u_reorder_ctl``, ``u_window``, ``u_interp`` and every
``clip_pass`` hold every register. The skid buffer of ``u_out`` absorbs the samples
that the last stage delivers before the gates close.

Credits and admission
---------------------

``u_out`` registers ``dfe_credit`` at the port (always-on) and passes the registered
pulses to ``u_sched``. It reports every sample that it sends (``sent_valid``,
``sent_chan``). ``u_sched`` keeps ``space[c]`` and admits slots. ``u_out`` keeps
``credit[c]`` for the per-sample check.

Configuration
-------------

``u_ring`` delivers the configuration in the ``tx_clk`` domain as held registers,
cloned where they feed many sinks:

======================  =====================================================
signal                  meaning
======================  =====================================================
``cfg_depth[11:0]``     DFE depth, loaded into ``space`` and ``credit``
``cfg_margin[11:0]``    admission margin, signed
``cfg_clip_level_*``    clip level of each pass, with its square precomputed
``cfg_configured``      the first transfer after ``tx_rst_n`` has landed
``cfg_load``            one-cycle pulse when it lands: load the credit counters
``cfg_status_clear``    one-cycle pulse: clear the sticky status bits
======================  =====================================================

Status returns as level signals: ``status_underrun[7:0]`` and
``status_bad_header[7:0]``.
