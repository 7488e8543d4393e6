Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who
received only the requirements and the plan. Each finding below was shown with a
worked case. The plan was then changed as the table says, without easing any
requirement. A second round of cases, read from the plan and the requirements,
follows in the same form.

The *covered by* column names the bench run (``+test=NAME`` of the top-level
testbench) or the flow run that shows the case. *Status* says whether that run has
been run on the design and passed; the figures are from run r07 (commit 85843dc, one
clip pass).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - The LTF was one unit of 1,280 samples against 640-sample admission. Admitted at
       640 credits it stalls after about 700 samples, freezes the shared back end for
       thousands of cycles and starves the other channels.
     - high
     - The LTF is sent as two 160-sample slots, each through the IFFT and admitted on
       its own (the first read from sample 64). A slot is admitted on its own length
       plus a signed ring margin.
     - ``workload``: eight channels start frames together with the DFE at its minimum
       depth; no DFE gap, ``symbol_cycles`` 640.
     - passes
   * - 2
     - With one ready for all channels, a held offer for a full channel blocked the
       others: channel 3 full at MCS 0 frees a word every 37,600 cycles, while channel
       5 at MCS 6 needs nine words every 14,100.
     - medium
     - Ready is per channel and offers are not sticky.
     - ``fullchan``: one channel's buffer full while the others run at MCS 6; no
       underrun on the others.
     - passes
   * - 3
     - Credit counters counted up from zero and lost the DFE's contents at a
       ``tx_rst_n`` alone, and never reached the admission level again.
     - high
     - Counters load the DFE depth when the block is configured after the reset;
       pulses are ignored during the reset; the DFE is emptied by the same reset.
     - ``txreset``: ``tx_rst_n`` alone in mid-traffic with the bench's DFE following
       the interface; traffic resumes and credits match.
     - passes
   * - 4
     - Per-channel state was restored from an uninitialised ``u_state`` in the first
       frame after power-up or a reset.
     - high
     - A frame's first slot starts from the defined state and never reads ``u_state``.
     - Gate-level runs from random and all-ones starts (sign-off ``gatesim``);
       ``txreset`` sends a frame right after a mid-frame reset.
     - passes, RTL and gate level (sign-off ``gatesim``, run r07)
   * - 5
     - The IFFT kept a symbol's last samples until more input arrived, so a lone
       channel's last symbol and ``dfe_eof`` never came out.
     - medium
     - After a symbol's last input the IFFT advances with zero input until its last
       output is in ``u_reorder``.
     - ``single``: one frame on one channel, then idle.
     - passes
   * - 6
     - After a reset or an underrun a data word could be taken as a header.
     - medium
     - New port ``mac_first``; words are dropped until a flagged header; MCS 7 and
       LENGTH 0 are rejected with a sticky status bit.
     - ``txreset`` (reset mid-frame with the MAC holding its word), ``errors``
       (underrun, invalid headers).
     - passes
   * - 7
     - The first floorplan put a macro row across the east third and an interior
       ``u_state`` strip across four datapaths.
     - high
     - North row ``u_intlv``, ``u_state``; south row ``u_in_buf``, ``u_reorder``;
       ``u_ifft_dly`` interior inside the IFFT's region; R90 strips as the fallback.
     - First global placement: congestion, overflow and density per region, in runs/.
     - run: r04, worst bin 59.3%, 9 gcell edges short
   * - 8
     - One reset synchronizer per domain drove thousands of reset pins, and the
       configuration strobe at least 34 loads.
     - high
     - Loads are counted through buffers and inverters; each reset feeds a tree of
       reset registers; registers with many sinks are cloned in the RTL; the stall
       acts through the back end's clock gates.
     - The fanout script on the placed and the final netlist.
     - passes: 24 loads on the final layout (run r07)
   * - 9
     - The utilization basis was unstated, and with one pass the die was narrower than
       the south macro row.
     - medium
     - Utilization is standard-cell area over core area less the macro outlines; the
       outline must hold both rows for the chosen pass count.
     - The floorplan check in CI.
     - passes in CI
   * - 10
     - The IFFT estimate could not hold its own delay lines (63 samples of 32 bits).
     - medium
     - IFFT re-estimated at 11,000 cells; ``CLIP_PASSES`` set from the first synthesis.
     - First synthesis: cells by unit, in runs/.
     - run: r01

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A DFE of 640 places per channel cannot sustain a channel: the next slot is
       admitted only when the DFE is empty, and the IFFT and the other channels' slots
       then leave a gap at every symbol. ``symbol_cycles`` still reads 640.
     - high
     - The specification states the admission-to-output delay (front end and up to
       seven other slots) and sets the minimum depth for gapless output, and the reset
       value of ``DFE_DEPTH``, to 1,024.
     - ``workload``: eight channels against a DFE model that consumes at the constant
       rate from the first sample and fails on any gap; ``depth`` shows 640.
     - passes (workload and depth)
   * - 2
     - The credit counters loaded the DFE depth when ``tx_rst_n`` was released, before a
       programmed value could cross from the ring, so they took the reset value.
     - high
     - The counters load at the first configuration transfer after ``tx_rst_n``, which
       the ring starts by itself with the values it holds; ``mac_ready`` stays low and
       nothing is admitted until then. A depth written while ``tx_rst_n`` is low is used.
     - ``depth``: depth written during the reset; ``resets``: resets in each cycle of a
       transfer.
     - passes (depth and resets)
   * - 3
     - The clipping-noise filter keeps no per-channel state, so at every slot boundary
       of a continuous frame the correction is cut off from its centre value to zero.
     - medium
     - Not fixed yet. Carrying the filter across slots needs about 14 samples of state
       a pass and a channel, more than the eight words of ``u_state`` hold. The
       truncation is in the specification and the model, and the case is listed as
       open.
     - ``model/tests/test_review_cases.py``: a peak at a slot's last sample; the
       correction must continue into the next slot. Marked as an expected failure.
     - fails as expected; listed
   * - 4
     - After an underrun a late payload word could be written behind the empty buffer
       and later be read as the next frame's header.
     - high
     - The underrun is decided in ``u_mac_if`` in the same cycle as the empty answer,
       and the drop starts in that cycle, so no payload word can follow. A header that
       arrives before the previous frame's last word is rejected, so headers only ever
       sit where the read side expects them.
     - ``errors``: a word in each cycle around an underrun, and an early header.
     - passes
