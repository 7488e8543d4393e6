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

A group of registers that loads in few of its unit's cycles may have a gate of its
own (*Group clock gates*). Such a gate hangs from the unit's gated clock and is
enabled by the group's load enable, and its registers load on every edge of it
without a hold multiplexer. Its enable must therefore hold every condition under
which one of the group's registers changes.

No register drives more than 24 loads, counting every sink pin that it reaches from
any of its outputs through buffers and inverters, its scan chain link among them. A
control register that steers a wide datapath, such as a stage counter or a
multiplexer select, is cloned in the RTL, one copy per group of at most 23 sinks, so
that the chain link still fits.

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
``kind`` and ``first``. From ``u_fe`` on, the fourth STF slot carries kind 6, which the
mapper builds as an STF slot and the window negates in its second half.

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
``rd_data[31:0]``  out  the head word, valid in the ``rd_ack`` cycle only
``head_valid[7]``  out  per channel: at least one word is buffered (registered)
=================  ===  =======================================================

Each requester (``sched_rd_*`` and ``fe_rd_*``) holds ``rd_req``, ``rd_chan`` and
``rd_pop`` until it is answered, and drops the request in the answer cycle. The port
serves one request at a time, ``u_sched`` first. An empty answer comes one edge after
the request is taken and an ack two edges after it.

``u_sched`` reads a channel's header with ``rd_pop``. ``u_fe`` requests only words
that the slot's data needs. It pops a word when the slot uses all of its remaining
bits, or when the frame's data ends in it. If the data ended exactly at the previous
slot's end inside a word, the next slot pops that word without using it.

When ``u_fe`` finds a channel empty (``rd_empty``), the frame still needs data,
because it asks only for words that it needs. It completes the slot with zero data
bits and reports the underrun with ``done_underrun``. ``u_mac_if`` declares the
underrun itself on every empty answer to ``u_fe``, and then drops that channel's words
until the next word with ``mac_first`` set. The drop decided at an edge applies
before the word processed at the same edge, so a payload word taken by the port one
cycle before the empty answer or later is dropped, and no payload word can sit in the
buffer ahead of the next header.

sched to fe
-----------

``u_sched`` issues one slot at a time with ``slot_valid`` and the descriptor, and
``u_fe`` takes it with ``slot_ready``. STF, LTF and END slots pass through ``u_fe``
without coded bits, the fourth STF slot with its kind set to 6. ``u_fe`` returns ``done_valid`` with ``done_chan`` and ``done_underrun``
once for every slot of every kind, in order. ``u_sched`` issues STF and LTF slots back
to back, but a PHR, PSDU or END slot only when the channel has no slot outstanding.
After an underrun the next slot of that channel is END. ``u_sched`` reads a channel's
next header only after the previous frame's last sample has left, so frames on one
channel are separated by a gap.

fe and intlv to mapper
----------------------

``u_fe`` writes a slot's coded sequence ``d`` into one half of ``u_intlv`` through
``u_intlv_ctl``, one bit a cycle (``wr_valid``, ``wr_pos``, ``wr_bit``; bit ``d[b]`` at
word ``b / 16``, bit ``b mod 16`` of the half, with the bit mask), when ``fill_free``
says a half is free. It then hands the half over with ``fill_done``, the descriptor
and the pilot state (generator and set) for that slot. ``u_intlv_ctl`` keeps a
two-entry queue of descriptors and offers the oldest full half to ``u_mapper``
(``half_full``, ``half_rd_en``, ``half_rd_addr``, ``half_rd_data`` three edges after the
enable, ``half_release``). Slots without coded bits still take a half, so the order of
slots is kept.

The front end's state word holds the scrambler in bits 8:0, the encoder in 14:9
(newest bit in 9), the pilot generator in 23:15, the pilot set in 27:24 and the bit
offset into the head word in 32:28. A first PSDU slot reads the word for the pilot
state only.

fe and state memory
-------------------

``u_fe`` reads word ``8 c`` (``32 c`` with two passes) at the start of every PHR or
PSDU slot except the first PHR slot, and writes it at the end of every PHR and PSDU
slot. The back end's words 1 to 7 (1 to 11 with two passes) are laid out in *Nizwa-TX
specification*, *Per-channel state*.

=====================  ===  ===========================================
signal                 dir  meaning
=====================  ===  ===========================================
``st_req``             out  request
``st_we``              out  write
``st_addr``            out  word, 6 bits (8 with two passes)
``st_wdata[63:0]``     out  write data
``st_gnt``             in   the request is taken in this cycle
``st_rvalid``          in   read data is valid (three cycles after the grant cycle)
``st_rdata[63:0]``     in   read data
=====================  ===  ===========================================

The back end (``u_window`` and ``u_interp`` through one port of ``u_window``) has a
second port of the same form. ``u_state_arb`` grants the back end first and never
grants it while the stall holds the back end's clock. The back end keeps at most one
read outstanding, and the arbiter holds its data until the back end's clock runs, so
the back end sees it four cycles after the grant cycle.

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
``tone_desc``     out  ``{chan, kind, first}`` in bits 6:4, 3:1 and 0
================  ===  ==================================================

The mapper sends the 128 bins of a slot in 128 consecutive cycles, starting only
when ``ifft_ready`` is high.

ifft to reorder
---------------

The IFFT reserves a half with ``wr_alloc`` (the cycle after ``tone_first``), passing
the descriptor, and writes its outputs in position order (``wr_valid``, ``wr_data``) to
word ``{half, bitrev7(p)}``. Position ``p`` of a slot whose bin 0 arrives in cycle
``t`` is written in cycle ``t + 137 + p``. ``u_reorder_ctl`` marks a half full once its
last word is written, and free when the back end releases it. ``ifft_ready`` is the
reorder's ``half_free``: high while a half can be reserved. The IFFT takes a first bin
in any cycle while it is high, during a flush too. Between slots its input is not
read.

IFFT twiddle multipliers
------------------------

Stages 1, 3 and 5 of the IFFT (specification, *IFFT*) each pass their result
register through a twiddle multiplier on the way to the next stage:

================  ======================  ================  =============================
instance          module                  distinct factors  form
================  ======================  ================  =============================
``u_twiddle1``    ``ifft_twiddle``        64                three Booth products
``u_twiddle3``    ``ifft_twiddle``        31                three Booth products
``u_twiddle5``    ``ifft_twiddle_span4``  7                 constant multiples, selected
================  ======================  ================  =============================

The factors come from ``ifft_twiddle_rom``, a table by position that
``scripts/twiddle_rom.py`` writes from the reference model. To change a factor, you
change the model and run ``make twiddle-rom``, not the table. Each entry
holds ``wr``, ``wi - wr`` and ``wr + wi`` as 12-bit numbers, and a position that the
table does not list takes exponent 0. The stage's position counter gives the
position of the next sample, so the factor is looked up one cycle ahead and
registered.

``ifft_twiddle`` registers the factors already recoded into six radix-4 Booth digits
each (negate, one, two), so that every digit select drives a single row of partial
products. Three ``ifft_booth`` instances then form ``k1 = wr (xr + xi)``,
``k2 = xr (wi - wr)`` and ``k3 = xi (wr + wi)``, and ``xr + xi`` is the only 17-bit
operand. The real part is ``k1 - k3`` and the imaginary part ``k1 + k2``, each with
half an LSB of Q10 (512) added, in 27 bits.

The factors of stage 5, ``W(e, 16)`` for ``e`` in 0, 1, 2, 3, 4, 6 and 9, have parts
of magnitude 0, 392, 724, 946 and 1,024 only. ``ifft_twiddle_span4`` therefore
multiplies each sample part by the four nonzero magnitudes as constants, and selects
the terms ``wr xr``, ``-wi xi``, ``wi xr`` and ``wr xi`` from these multiples by a
registered code of sign and one-hot magnitude. A negative term is inverted and
completed by a carry into the sum, and a zero part selects nothing. Stage 5 registers
its result twice and the codes are registered twice, so that no sample bit drives
more than 24 cells and no code bit more than 14.

Both forms register the upper 17 bits of each sum, which are the quotient rounded
up, and a flag that its lower 10 bits are zero, which after the added 512 marks a
tie. At the next stage's input the quotient's lowest bit is cleared on a tie, which
rounds half to even, and the result is saturated to 16 bits. A multiplier therefore
takes one cycle, and position ``p`` is written in cycle ``t + 137 + p`` (see *ifft
to reorder*). The factor registers are looked up from the position counter alone, so
the stage-depth check counts them as control, like the select copies. The multiplier
stage is the longest stage of the IFFT.

reorder to window
-----------------

======================  ===  ===================================================
signal                  dir  meaning
======================  ===  ===================================================
``slot_full``           out  the oldest unread half is full
``slot_desc``           out  its descriptor
``rd_en``               in   read word ``rd_addr`` of that half, from a register
``rd_addr[6:0]``        in   sample, from a register
``rd_data[31:0]``       out  I in 31:16, Q in 15:0, registered, two cycles later
``rd_release``          in   the back end has read the half (counted on its rise)
======================  ===  ===================================================

The read port and ``rd_release`` are clocked by the back end's gated clock
(``u_back_gate``, which the stall closes). The window restores the channel's state,
then sends the replayed inputs (four with one pass, seven with two) one every four
cycles without reading, reads the
160 samples one every four cycles from four cycles after the last replayed input,
then the eight extension samples one every two, and saves the state after them. A
frame's first slot has no restore and no replay. A run's first input (``x_start``)
reaches the interpolator seven cycles of the back end's clock after the window takes
a frame's first slot (``hist_clear``) or its last state word. With one pass that word
is the last history pair (the third ``hist_restore``). With two passes words 8 to 11
follow the history, one every five cycles, so the first input comes 27 cycles after
the third ``hist_restore``. Consecutive runs are separated by about 66 cycles when the next
half is already full.

window to interp
----------------

Besides the samples, ``u_window`` steers the interpolator's sample line of ten
positions with one pass and 13 with two, of which the taps use positions 0 to 6:

==================  ===  ==================================================================
signal              dir  meaning
==================  ===  ==================================================================
``x_start``         out  first input of a run, the first replayed one where there are any
``x_hold_first``    out  hold the input's phase 0 output (phases 0 and 1 with two passes)
``x_hold_rest``     out  hold the input's other outputs
``hist_clear``      out  clear the history, at a frame's first slot
``hist_restore``    out  shift the line down by two and load positions 4 and 5 from ``hist_in``
``hist_save``       out  shift the line down by two after ``hist_out`` is taken
``hist_in[47:0]``   out  restored pair, the newer sample in 23:0
``hist_out[47:0]``  in   positions 5 and 4 (8 and 7 with two passes), the lower one in 23:0
==================  ===  ==================================================================

With one pass the replayed inputs 0 and 1 are held in all phases, input 2 in phase 0
only, and input 3 not at all. In every slot but END the own input 158 is held in
phases 1 to 3 and input 159 in all phases. With two passes the replayed inputs 0 to 2
are held in all phases, input 3 in phases 0 and 1, and inputs 4 to 6 not at all. In
every slot but END the own input 156 is held in phases 2 and 3 and inputs 157 to 159
in all phases.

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
``block``   1      toggles from one run to the next
``sof``     1      first sample of a frame
``eof``     1      last sample of a frame
``hold``    1      the sample fills filter taps and is not sent
==========  =====  ============================================

A slot's run (640 samples for a frame's first slot, 656 for the others and 80 for
END with one pass, 640, 668 and 92 with two, the replayed ones included) is sent in
consecutive cycles. Between runs the stream carries ``valid = 0``. The interpolator's
output carries ``hold``. The first of two passes sends every sample on with its
``hold``, and the last pass turns a held sample into ``valid = 0`` at its output, so
``u_out`` never sees one.

Stall
-----

``u_out`` registers the stall (the skid buffer holds a sample whose channel has no
credit) and drives it to the clock gates of the back end. While it is high, the read
side of ``u_reorder_ctl``, ``u_window``, ``u_interp`` and every ``clip_pass`` hold
every register. The three-entry skid buffer of ``u_out`` takes the samples that the
last stage delivers before the gates close; a sample is taken only after an edge that
the stall let through.

Credits and admission
---------------------

``u_out`` registers ``dfe_credit`` at the port (on the ungated clock) and passes the counted
pulses to ``u_sched`` as ``credit_pulse``. A pulse counts only in a cycle in which the
registered ``cfg_configured`` is 1 and the registered load is 0, so both counters drop
the same pulses. It reports the last sample of each frame (``eof_sent_valid``,
``eof_sent_chan``). ``u_sched`` keeps ``space[c]`` (13 bits, signed) and admits slots.
``u_out`` keeps ``credit[c]`` (12 bits) for the per-sample check. The counters and
their load copies of channels ``2p`` and ``2p + 1`` are clocked through
``gen_pair[p].u_credit_gate``, which opens with a counted pulse or a sent sample of
either channel, with ``cfg_load``, and while any of the pair's four load copies is set.

Configuration
-------------

``u_ring`` delivers the configuration in the ``tx_clk`` domain as held registers,
cloned where they feed many sinks:

======================  =====================================================
signal                  meaning
======================  =====================================================
``cfg_depth_*[11:0]``   DFE depth, one copy for ``u_sched`` and one for ``u_out``
``cfg_margin[11:0]``    admission margin, signed
``cfg_clip_level[p]``   clip level of each pass, and ``cfg_clip_level_sq[p]``,
                        its square, one ``tx_clk`` cycle later
``cfg_configured``      the first transfer after ``tx_rst_n`` has landed
``cfg_load``            one-cycle pulse when it lands: load the credit counters
``cfg_status_clear``    one-cycle pulse: clear the sticky status bits
======================  =====================================================

Status returns as level signals: ``status_underrun[7:0]`` and
``status_bad_header[7:0]``.

Group clock gates
-----------------

Release 2.1 gives these groups a ``clock_gate`` of their own, with ``scan_en`` on its
test enable, 12 gates in all. Each gate's clock is its unit's gated clock (the root
gate's clock for ``u_out``, which has no unit gate). ``[c]`` runs over the eight
channels and ``[k]`` over the three skid entries.

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - Gate
     - Registers
     - Bits
     - Enable
   * - ``u_sched.gen_chan[c].u_chan_gate``
     - channel context: ``step_q``, ``index_q``, ``outstanding_q``, ``active_q``,
       ``space_q``, ``left_q``, ``mcs_q``
     - 40 each
     - the channel's issue or start, its header found or missing, its slot done or
       underrun, its frame's last sample sent, its ``cfg_load`` or its credit pulse
   * - ``u_sched.u_slot_gate``
     - slot descriptor (``slot_*_q``, ``phr_*_q``)
     - 56
     - ``issue_now``
   * - ``u_out.gen_skid[k].u_entry_gate``
     - skid entry ``k`` (I, Q, channel, ``sof``, ``eof``)
     - 29 each
     - a sample taken into entry ``k``, or a pop for entries 0 and 1

The always-on group's six gates (``u_mac_if.u_port_gate``, the four
``u_out.gen_pair[p].u_credit_gate`` and the reset tree's gate) hang from the ungated
``tx_clk`` and are described in the specification, *Always-on group*.

Group gates in the window, the interpolator, the front end and the interleaver were
tried and are not in the design, because they saved less power than layouts of one
RTL differ by (*Release 2.1 power trials*).

Reset tree
----------

``reset_tree`` releases one domain's reset through ``sync_cell`` and then one level of
registers per edge. With ``GATED`` set, which the top level sets for ``u_tx_reset``
only, the levels are clocked through ``gen_gate.u_tree_gate``, whose test enable is
the ``test_en`` input (``scan_en`` at the top level). Its enable ``gen_gate.tree_en``
is low only when ``sync_n`` and the last bit of ``gen_gate.count_q`` are both high.
The count has one bit per level, is cleared by ``rst_port_n`` and shifts ``sync_n`` in
on the ungated clock, so the gate passes exactly the three edges that carry the
release to the root, the branches and the leaves. The tree registers
(``root_q``, ``branch_q``, ``leaf_q``) load the level above them on every edge that
the gate passes, and at every edge that it stops they already hold that value. The
ring domain's tree has no gate.
