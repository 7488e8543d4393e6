Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who
received only the requirements and the plan. Each finding below was shown with a
worked case. The plan was then changed as the table says, without easing any
requirement. A second round of cases, read from the plan and the requirements,
follows in the same form. A third round reviewed the change that carries the clip
filter across slot boundaries, after the RTL freeze, from the specification, the
interface and the proposed change alone.

The *covered by* column names the bench run (``+test=NAME`` of the top-level
testbench) or the flow run that shows the case. *Status* says whether that run has
been run on the design and passed; the figures are from run r08 (commit 223ae57, one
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
     - passes, RTL and gate level (sign-off ``gatesim``, run r08)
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
     - passes: 24 loads on the final layout (run r08)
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
     - Fixed after the freeze by the change that the third round reviews: each slot
       defers its last 7 outputs to the channel's next slot, which first replays the
       previous slot's last 16 interpolated samples from state kept in the spare bits
       of ``u_state``.
     - ``model/tests/test_review_cases.py``: peaks at a slot's last and first sample
       against a direct 15-tap filter; ``staggered``: a clipped sample at a slot
       boundary on every channel.
     - passes (model and bench)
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

Third round: clip filter across slots
-------------------------------------

The proposed change defers each slot's last 7 outputs to the channel's next slot and
replays the previous slot's last four window outputs there, with their state in the
spare bits of ``u_state``. The reviewer rebuilt the proposed slot runs on the
reference model and compared every sample with one 15-tap filter over the whole
interpolated frame: three frames (MCS 0, 6 and 3 at clip levels 300, 250 and 400), peaks
at a slot's last and first sample, and a frame ended by an underrun were all equal,
with 633, 640 and 71 samples sent per slot. The cases below are the faults found.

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
     - The proposed rule for ``symbol_cycles`` started a span at every sample ``n`` with
       ``(n + 7) mod 640 = 0`` but guarded only ``n >= 640``. Slot 1 starts at
       ``n = 633``, so its span would open at the previous frame's END and read about
       100,000 cycles, and a frame's first slot would not be measured.
     - medium
     - Spans start at sample 0 and at ``640 k - 7``, end at ``640 k + 632``, and END
       never closes one. The first slot is measured as 633 samples in 633 cycles.
     - ``workload``: ``symbol_cycles`` 640; a one-cycle gap planted in a copy of the
       output stage reads 641.
     - passes
   * - 2
     - A symbol's last 7 samples now leave with the channel's next slot, about 14,100
       cycles later in the sustained workload, and so does their path from the
       interpolator. Read literally, "a symbol's 640 output samples take 640 cycles"
       and the clip chain's latency from the interpolator no longer describe one
       symbol. No design can meet the literal reading with a continuous filter, since
       a symbol's last outputs depend on the next symbol.
     - medium
     - The specification states both readings: every slot sends 640 consecutive
       samples in 640 cycles (the previous slot's last 7 and its own first 633), and a
       deferred sample's latency counts from the interpolator's output of its
       replayed copy, which is the copy that is sent. The README's target table says
       so beside both figures.
     - ``workload`` (``symbol_cycles``); ``make clip-latency`` (16 cycles)
     - passes; reading listed
   * - 3
     - The reason given for refusing two passes overstated the flip-flops that a second
       pass's extra state would take (1,344 against 448 to 576).
     - low
     - The specification gives the corrected figures: a second pass needs 56 to 72 more
       bits per channel than the state memory holds (504 against 448), about 576
       flip-flops beside the pass's 9,250 cells. ``CLIP_PASSES`` other than 1 is
       refused at elaboration in the simulator and in synthesis.
     - Elaboration with ``CLIP_PASSES=2`` stops; model test (``ValueError``).
     - passes
   * - 4
     - A clip level written between two slots of a frame is applied twice to the 16
       replayed samples (once in each slot), so around that boundary the output
       matches neither level's filter.
     - low
     - Stated in the specification (*Clip chain*) and in the interface's order table:
       a level change takes effect from the next slot run, and levels should be
       written while no frame is sent. The model keeps one level per frame.
     - none; the bench changes levels only between frames
     - documented only

Cases worked without a fault: the state budget bit by bit (240 of 448 bits in words
1 to 7, word 0 untouched, so the front end and the back end still own disjoint
words); the first slot of a frame (no replay, zero history, 633 samples); the END
slot's flush (taps past the frame's last sample read zero through the run mask, no
extra cycles); a frame ended by an underrun (an ordinary slot and then END); a
``tx_clk`` reset in mid-slot (a prefix of the frame is sent, and a frame's first slot
still never reads its state); credits and admission at 640 and at 1,024 places; the
back end's budget (eight ordinary slots in 5,776 of 14,100 cycles, measured in the
workload run); stalls during the replay; and the order of the window tail and the
interpolator history in the save and the restore.

Release 1.2: idle outputs
-------------------------

One reviewer who had no part in the change read the requirements and the plan of
release 1.2 (*Nizwa-TX integration*, *Release 1.2*) against the 1.1 sources and the
sign-off command's documentation. Each finding was checked against the sources, and
the plan was changed as the table says. Rows continue the first round's numbers.
*Status* gives the result of release run r11.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 11
     - Sign-off of the ECO with the 1.1 design file would compare the 1.2 netlist with
       1.1's ``out_stage``. In a cycle with ``pop`` low and a nonzero sample, 1.1 holds
       and the netlist loads zero, so all 24 registers mismatch, and the bench,
       coverage and mutants would run 1.1's bench without the new check.
     - high
     - The ECO's configuration names the patched copy's design file, RTL and bench. A
       fault that reverts the RTL patch in the copy must fail the bench.
     - The ECO's sign-off run: ``rtl``, ``equiv``, ``bench`` and the fault
       ``rtl_patch_reverted``.
     - passes
   * - 12
     - The idle check would fail on correct 1.2 RTL at every reset in mid-traffic: the
       bench samples between edges, ``tx_rst_n`` falls a quarter period after an edge,
       ``dfe_valid`` falls at once, and ``dfe_i`` holds the last sample until the next
       rising edge.
     - medium
     - The rule and the check exempt the interval from the assertion of ``tx_rst_n``
       to the first rising edge after it.
     - ``txreset`` and both ``resets`` runs on the patched RTL (bench) and on the
       patched and ECO netlists (``gatesim``).
     - passes
   * - 13
     - A model that wrote zero samples for idle cycles would break the bit-exact
       check: the model has no cycles, so the zeros would stand where the next real
       sample is expected.
     - medium
     - The model does not change. The patched copy's expected sample files must equal
       1.1's.
     - ``make idle-zero-cases``: 31 of 31 files equal.
     - passes
   * - 14
     - The ties of a spare cluster already drive 15 of their 16 allowed loads, so 24
       hold inputs tied to them would push a tie over eight loads or pull tie nets
       across 24 clusters, and the spare check fails on spares whose inputs left their
       ties.
     - medium
     - The zeros come from spare cells with a low output (an ``inv_2`` whose input is
       tied high), at most eight loads each. The spare check skips exactly the spares
       that the ECO's written list names as used.
     - ``electrical`` at sign-off; ``make spares`` on the 1.2 layout.
     - passes
   * - 15
     - Sign-off reads a DEF, not the layout tool's own database, so a frozen start in
       that form could not be read; and an ECO writing into the 1.1 folder would make
       the 1.1 configuration judge the 1.2 layout.
     - low
     - ``[frozen]`` starts at 1.1's final DEF. The ECO writes its database, DEF,
       netlist and GDS to a folder of its own, which the project checks read.
     - Both sign-off runs in ``make signoff``.
     - passes

Release 2.0: area recovery on a smaller outline
-----------------------------------------------

One reviewer who had no part in the change read the requirements and the plan of
release 2.0 (*Nizwa-TX architecture plan*, *Release 2.0: area recovery on a smaller
outline*, then with bit-exact products) against the 1.2 sources, runs and the sign-off
command's documentation, and worked the budgets by arithmetic. Rows 16 to 18 are that
round. No functional fault was found in the three-multiply identity.

A second reviewer, who also had no part in the change, then read the requirements,
the revised plan and the 1.2 sources, worked the arithmetic in the model and
synthesized slices of the IFFT in a scratch folder. Rows 19 to 22 are that round.
*Status* gives the result of release run r12.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 16
     - Idle power judged at the first placement, before any clock tree, would miss
       the clock buffers, which were 1.110 of 2.840 mW idle (39%) in r08. A final
       ratio of 11.9% reads about 7.5 to 9.5% at placement, below the 11.5% at which
       idle power is to be cut, so 12% could be missed with 0.1 point left.
     - medium
     - The ratio is judged on the database after the clock tree (``make
       idle-power-cts``, 11.5%), and again on the final layout (12%).
     - ``make idle-power-cts`` on the first full layout, ``make idle-power`` in r12.
     - passes: 10.95% after the clock tree, 11.39% final
   * - 17
     - Bit-exact Q14 products could not reach the cell targets: a 17 by 17
       three-multiply product has 513 partial-product bits against 576, about 1,300
       cells over three stages, which leaves the IFFT near 18,600 to 19,000.
     - medium
     - Twiddle factors become 12-bit Q10, as the requirements give coefficients;
       three real products with one 17-bit operand (330 bits); one form for the
       span-4 stage by trial; targets of 47,500 cells and 17,500 for the IFFT; the
       expected data follows the model.
     - The area trials (runs, *Release 2.0 area trials*), ``make
       compare-arithmetic``, ``make unit-twiddle``, sign-off's ``goals``.
     - passes: 45,525 cells, IFFT 15,705, 63.9 dB
   * - 18
     - A trial kept at -0.40 ns placed would end near -0.60 ns with fill, since 1.x
       lost about 0.2 ns from placement to the filled layout; two changes to the
       twiddle units, judged alone, could together exceed the margin.
     - medium
     - Each trial is judged on top of those already kept, and stays only while the
       placed setup slack at the slow corner is at least +0.25 ns.
     - The area trials, with placed slack on every row; ``make fill-timing`` in r12.
     - passes: +0.73 ns or more placed, +0.364 ns with fill
   * - 19
     - With the delay strip over the south row's first gap, the back end's region
       keeps its west edge while the die shrinks: at 45,500 cells its units would
       fill about 59.7% of the region's free area against 54.9% for 1.2 sized alike,
       and a density report by location would not show it.
     - medium
     - The strip's middle is set from the back end's units (``gen_clip``,
       ``u_interp``, ``u_window``, ``u_out``, ``u_state_arb``, scan flip-flops
       counted) at release 1.2's local utilization of 58.6%. The density report gives
       each region's local density. A bound on it, and a count of back-end cells
       placed outside the region, were not added.
     - The floorplan check (strip at its planned place), ``make place-density`` in
       every area trial and in r12.
     - passes: back end 55.4% against 56.8% in 1.2
   * - 20
     - The 40 dB bound on the output port's difference never trips before the 60 dB
       bound on the IFFT's error, and Q6 factors miss it by only 0.3 dB (39.7 dB).
     - low
     - The bound stays the requirement's 40 dB. The fault test greps the output
       port's own failing line as well as the IFFT's, so it shows that each bound can
       fail.
     - ``make compare-arithmetic-fault``.
     - passes: Q6 gives 39.9 and 39.7 dB, both fail
   * - 21
     - The plan's quick figures (68.9 and 65.6 dB, 0.79 LSB, 64 dB) cannot be had at
       the mapper's 16-QAM levels; measured there they are 65.9 and 63.9 dB, 0.68 LSB
       rms per part and 62.6 dB, so the IFFT's margin to 60 dB is 3.9 dB.
     - low
     - The run record states the measure and the levels, and gives both sets of
       figures; the plan's are reproduced with levels raised by the square root of
       two.
     - Runs, *Twiddle factors in Q10*.
     - stated in the record
   * - 22
     - The stage-depth check names every register of a stage; a registered
       pre-addition or new factor registers would be reported as unsorted, so the
       check would fail on correct RTL.
     - low
     - The pre-addition joins the multiplier stage without a register of its own,
       and the factor registers of the span-4 stage (``selects_q``) join the exempt
       control row beside ``digits_q``.
     - ``make stage-depth`` on the final layout.
     - passes: shortest stage 5.644 ns

Points the second reviewer checked and found sound: the three-multiply identity at
every factor for rail inputs, with every intermediate within 27 signed bits and the
sums equal to the four-multiply sums; the Booth recoding of 12-bit factors at 1,024,
-1,024, 1,448, 0 and the rails; the nearest table value to a tie (0.0155); the digit
registers' fanout (at most 21 loads with scan in the slices); both macro rows on the
smaller outline down to about 29,560 cells; the pins on the shorter edges; IR drop.
Not checked by the reviewer: the whole design's layout, hold, congestion, the power
grid on the new outline, scan, mutants and the exhaustive multiplier bench.

Release 2.1: power recovery on release 2.0's footprint
------------------------------------------------------

One reviewer who had no part in the change read the requirements and the plan of
release 2.1 (*Nizwa-TX architecture plan*, *Release 2.1: power recovery on release
2.0's footprint*) against release 2.0's output stage, MAC port, window, interpolator,
reset tree and ring, the locked bench and runs r08 and r12. Every case was worked
cycle by cycle from the sources, and nothing was run. Each finding was checked
against the RTL, and the plan was changed as the table says. Rows 19 to 22 belong to
release 2.0, and these continue at 23. *Status* gives the result of release run r13.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 23
     - A gate on the output port registers, which have no reset, opened only by a
       sent sample. After power-up with ``tx_rst_n`` low no sample is sent, so
       ``dfe_i`` and ``dfe_q`` stay unknown. A reset just after a sample leaves that
       sample on them with ``dfe_valid`` low. The idle-output check fails in every
       run.
     - high
     - The output port registers stay on the ungated ``tx_clk`` and load zero on every
       edge without a sample, as in release 2.0.
     - ``txreset`` and ``resets`` with the idle-output check of the locked bench;
       ``make xcheck``.
     - passes: ``txreset``, ``resets`` (both seeds) and ``make xcheck`` in r13
   * - 24
     - A gate on the MAC port's word and tag opened only by an accepted word. Word A
       for channel 2 is taken, and in the next cycle word B is offered for channel 5,
       whose ready is low. The closed gate keeps tag 2 and word A while the port's
       valid flag is 1, so A is written twice: one PSDU word too many, or a repeated
       header that is rejected.
     - high
     - The word, tag and first flag are clocked through ``u_mac_if.u_port_gate`` on
       the ungated ``tx_clk``, opened by ``mac_valid`` at the port, so they load with
       every offered word as in release 2.0.
     - ``stalls``, whose MAC offers words to channels with ready low; the equivalence
       proof against release 2.0.
     - passes: ``stalls`` in r13; the proof pairs 7,236 registers
   * - 25
     - A group gate in the back end enabled by its load enable alone ignores the
       credit stall. With the interpolator's input side on ``x_valid`` alone, a stall
       that starts while ``x_valid`` is 1 opens the gate at every stalled edge and
       shifts the same sample in again. The output is wrong after about a quarter of
       the stalls.
     - high
     - Every group gate in a unit hangs from the unit's gated clock and is enabled by
       exactly its registers' old load enable, stall terms included. The gates tried
       in the interpolator, the window, the front end and the interleaver were taken
       out again, because they saved less power than layouts of one RTL differ by.
     - ``stalls``; the equivalence proof against release 2.0.
     - passes: ``stalls`` in r13; the proof pairs 7,236 registers
   * - 26
     - A gate on the ``tx_clk`` reset tree held open for three edges after the port's
       release. The synchronizer releases at the second edge and the root at the
       third, so the gate closes with the branches and leaves still asserted and the
       logic stays in reset. A count cleared by a leaf would never start.
     - high
     - The gate is open while the synchronizer's output is low and for three edges
       after it rises, counted by a shift register on the ungated clock that
       ``tx_rst_n`` clears. The leaves release at the fifth edge as in release 2.0.
     - ``resets`` at the minimum length, whose first access acts at the same edge as
       in release 2.0; the tree-gate check of ``make bench-checks``; ``make
       bench-checks-fault``.
     - passes: ``resets`` (both seeds), the tree-gate check and its fault test in r13
   * - 27
     - The list of always-on registers to move behind gates held some that must see
       every cycle, and one power figure was misread. With the stall register behind
       a gate that opens only on credits, sent samples and loads, a head sample
       without credit never raises the stall and the skid buffer overflows. With
       ``u_out``'s busy flag behind it, the root gate stays open in idle. The 0.858 mW
       that run r08 gives for ``u_out`` belongs to all 167 of its always-on
       registers, not to the 112 credit counter and load copy registers alone.
     - high
     - Every always-on register that feeds the root gate's enable, the stall or the
       wake logic stays on the ungated clock. The power breakdown lists each of the
       286 registers and where it goes, and the figures were corrected.
     - ``make power-breakdown`` and its fault test, with run record *r12 power
       breakdown*; ``stalls``; ``make idle-power-cts`` and ``make idle-power``.
     - passes: idle 1.315 mW final, 1.142 mW after the clock tree, in r13

Release 2.2: two-pass derivative
--------------------------------

One reviewer who had no part in the change read the requirements, the plan of
release 2.2 (*Nizwa-TX architecture plan*, *Release 2.2*), this specification's
sections on the state memory, the clip chain, the slots and the flow control, the
floorplan, the ring map and the locked limits and bench models, and worked the cases
by arithmetic. Nothing was run. Each finding was checked against the sources, and the
plan was changed as the table says. Rows 28 to 31 are that review. Rows 32 to 35 are
the project's own review of the RTL change, made while it was written, from the RTL
and the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 28
     - The locked DFE model measures each slot across the next one. With two passes a
       frame's first slot sends 626 samples, and a model with a deferral of 7 counts a
       slot from sample 633 to 1,272, so every span takes in seven samples of the
       channel's next slot, about 5,300 cycles later. The symbol figure reads about
       6,000 against 640.
     - high
     - The derivative's bench keeps the locked MAC model, ring driver and power bench,
       and has a DFE model of its own with a deferral of 14 (slots of 626, 640 and
       78).
     - The derivative's bench at sign-off (``bench``, goal ``bench_symbol_cycles``).
     - passes: 640 cycles in r14, every slot counted by the DFE model
   * - 29
     - The second pass misses the samples next to the ones it sends. In slot ``j`` the
       second pass sends outputs ``640 j - 14`` to ``640 j - 8`` and needs the first
       pass's outputs from ``640 j - 21``. If the first pass drops its held samples,
       the second reads zero noise there, and 14 samples a slot differ from the model
       whenever they clip. If it keeps them, 654 samples leave per slot against a cost
       of 640.
     - high
     - A run replays 28 samples. The hold bit marks the first 14 replayed and the last
       14 own samples, passes through the first pass and clears the valid bit only at
       the last pass's output.
     - The derivative's bench against the model's expected data, with the ``edges``
       workload whose samples clip at slot edges; the DFE model's count per slot.
     - passes: sign-off ``bench`` and ``gatesim`` in r14; ``edges`` in ``make
       bench-checks-2pass``; ``make bench-2pass-slots-fault`` fails at sample 626
   * - 30
     - The back end no longer fits its region. It grows to about 34,000 cells (about
       0.55 mm² with scan twins). East of the delay strip's middle and above the DFE
       pins, less the 256x64 and half the strip, the region offers about 0.76 mm², a
       local density of about 72% against release 1.2's 58.6%.
     - medium
     - The back end's region also takes the south-east corner east of ``u_reorder``,
       with the DFE pins lowered to meet it, and the second pass and ``u_out`` sit
       there. The region is sized at 58.6% before the die is frozen.
     - ``make place-density-2pass`` on the derivative's first placement; the
       floorplan check.
     - back end 56.5% (corner 58.1%), rest 52.8%; 81.4% of the second pass and
       ``u_out`` in the corner; floorplan check passes in r14
   * - 31
     - The front end's state word collides with the back end's words. The front end
       addresses ``{channel, 3'd0}`` and the arbiter has 6-bit addresses. Kept so, the
       504 bits of a channel run into the next channel's words. With only the arbiter
       widened, channel 1's front-end word at address 8 lands on channel 0's back-end
       word 8.
     - medium
     - Channel ``c`` owns addresses ``32 c`` to ``32 c + 31``, the front end's word at
       ``32 c``. The arbiter's address is 8 bits, and the widths follow
       ``CLIP_PASSES``, so ``nizwa_tx`` keeps 6 bits and its release 2.1 netlist.
     - The derivative's bench with all eight channels in flight (``fullchan``,
       ``workload``); ``make netlist-release``.
     - passes: ``fullchan`` and ``workload`` in r14; ``make netlist-release``
   * - 32
     - Two top modules drift apart. A fix made in ``nizwa_tx``'s top and not in a
       hand-kept copy for the derivative leaves the derivative with the old logic,
       and no bench of ``nizwa_tx`` shows it.
     - medium
     - The derivative's top is generated from ``nizwa_tx``'s by
       ``scripts/derive_top.py``, which changes only the name, the pass count and the
       state memory, each exactly once. ``make top-check`` makes it again and compares
       it with the committed file.
     - ``make top-check`` and ``make top-check-fault`` in CI.
     - passes
   * - 33
     - A generic RTL changes ``nizwa_tx``. Rewriting the one-pass hold marks as range
       tests (``count >= 158``) also marks the window's eight tail reads (counts 160 to
       167). Their hold bits never reach a sent sample, but the registers that carry
       them differ, so the netlist is no longer release 2.1's and a register-paired
       proof fails on them.
     - medium
     - The one-pass hold marks keep their release 2.1 expressions, chosen by the pass
       count at elaboration, and the two-pass marks stop at count 159.
     - ``make netlist-release``.
     - passes: 45,311 cells, equal byte for byte
   * - 34
     - The replay register does not fill whole state-word fields. Seven inputs take 168
       bits, 10.5 fields of 16 bits, so a register saved and restored a field at a time
       comes back shifted by 8 bits, and every replayed sample is wrong.
     - high
     - The register has 176 bits (11 fields) with the 8 spare bits below the oldest
       input, which the replay reads from bits 31:8. Each replayed input shifts in at
       the top again, so the seven rotate back to their places.
     - The derivative's bench against the model's expected data (every ordinary slot
       and END replays).
     - passes: every run in r14
   * - 35
     - The derivative built with the one-pass parameter. A flow that passes
       ``CLIP_PASSES=1`` to the two-pass top, as ``nizwa_tx``'s synthesis does, builds
       one pass with a 256x64 state memory and addresses of 8 bits.
     - medium
     - Both tops refuse at elaboration a pass count that their state memory does not
       match (``CLIP_PASSES is 1, but the state memory has 256 words``), and the window
       refuses a state that its address does not reach.
     - Elaboration of ``nizwa_tx`` with ``CLIP_PASSES=2`` and of ``nizwa_tx_2pass``
       with 1 and 3, by hand.
     - fails as required, by hand

Release 2.3: 135 MHz grade
--------------------------

One reviewer who had no part in the change read the requirements, the plan of
release 2.3 (*Nizwa-TX architecture plan*, *Release 2.3*), the proposed locked limits,
the constraints, the IFFT and clip RTL, the SRAM wrappers, runs r11, r13 and r14, the
kit's SRAM Liberty at slow and the sign-off command's timing help, and worked the
cases by arithmetic. Nothing was run. The plan was changed as the table says. Rows 36
to 38 are that review. Rows 39 to 42 are the project's own review of the flow changes
that closed the grade, made while they were written, from the runs that they changed.
Figures are from run r15.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 36
     - The input buffer's read path fails at 7.40 ns, and no logic change reaches it.
       The 512x32's ``B_CLK`` to ``B_DOUT`` is about 6.60 ns at slow, 6.93 ns with the
       5% derate. With 0.222 ns of uncertainty and about 0.32 ns of setup the path has
       about -0.07 ns before its wire, against the +0.30 ns goal.
     - high
     - Each SRAM is budgeted from its own Liberty with derate and setup (*Nizwa-TX
       specification*, *135 MHz grade*). ``u_in_buf``'s ``B_CLK`` takes an early branch
       of about 0.5 ns in the clock tree step, found by query, through a copy of its
       clock gate.
     - Sign-off ``slack`` on the grade, and ``make clock-report-135``, which lists each
       SRAM clock pin against the registers that take its read data.
     - passes: +0.397 ns at sign-off on this path; lead +0.529 ns at slow
   * - 37
     - The output budget counted clock insertion that sign-off cancels, and its remedy
       did harm. Shortening the port registers' branches by 0.1 ns costs 0.1 ns of input
       setup and about 0.04 ns of output hold at fast, and past 500 ps from the mean it
       fails sign-off's ``clocks`` check.
     - medium
     - The budget is stated from the mean arrival, 2.88 ns for an output path. The port
       registers stay on branches balanced to the mean, and the integration notes give
       the insertion for the chip.
     - Sign-off ``slack`` and ``clocks`` on the grade; port arcs beside 2.1's in the
       integration notes (``make arcs-release-135``).
     - passes: port registers within 59 ps of the mean
   * - 38
     - Once the implementation has helped, the stage-depth rule forbids a new stage. A
       split of a path of P ns gives halves of about 0.42 + (P - 0.84) / 2 ns, so it
       meets 3.70 ns only for P of about 7.40 ns or more.
     - medium
     - The retiming is chosen first, on release 2.1's RTL placed at 7.40 ns, from the
       failing endpoints by unit and the depths of their stages. Logic moves across an
       existing register before a stage is added, and a split stands only where both
       halves measure 3.70 ns. The one move tried, the twiddle pre-addition, gained
       nothing and was dropped, so no stage was added.
     - ``make stage-depth-135`` on the final layout; the placed runs and stage depths in
       *r15: release 2.3 run*.
     - passes: shortest stage 5.139 ns (clip stage 2)
   * - 39
     - An early branch taken above the SRAM's clock gate on a plain buffer would clock
       the input buffer's read port in every cycle, also while the MAC interface is
       stopped, which costs idle power and changes what the port sees against the RTL.
     - medium
     - Above its gate the branch is a copy of the gate, with the gate's own enable and
       test enable, so the pin is gated exactly as before. Below the gate it is a copy
       of the leaf's driver, on a net of the same polarity.
     - Sign-off ``equiv`` and ``rtl`` on the grade; ``make idle-power-135``.
     - passes
   * - 40
     - Synthesis for delay reads a register with more cells. Built with the margin and
       the derate alone, ``u_interp.line_q[3][19]`` drives 25 loads on the final layout,
       one over the specification's 24 with the scan path.
     - medium
     - Synthesis weighs input pins against area (a pin weight of 0.5), which keeps
       every register at 23 loads or fewer before scan, for 0.4% more cell area.
     - ``make fanout-135`` on the final layout.
     - passes: 24 loads at most
   * - 41
     - A setup repair with a margin and ``scan_en`` free spends itself on the shift
       paths, which the functional constraints then time at 7.40 ns (-1.9 ns), though
       shift mode times them at 40 ns. In one run it left the interpolator at +0.04 ns
       behind two of the smallest buffers in a row, 0.8 ns of the path.
     - medium
     - The grade repairs setup with the margin in functional mode, ``scan_en`` held low,
       and then frees it for hold repair as before. Repair buffers of the smallest drive
       are not used.
     - The placed runs in *r15: release 2.3 run*; sign-off ``slack`` in both modes.
     - passes
   * - 42
     - The grade's changes reach files that the released macros read (the clock tree
       step, the settings, the synthesis script, the clock report and the idle power
       check), so either macro could change without notice.
     - medium
     - Each change takes effect only where the grade's settings set it. The released
       netlists are compared byte for byte with releases 2.1 and 2.2, and both macros
       were built and signed off again in the release run.
     - ``make netlist-release``, ``make netlist-release-2pass`` in CI; run r15.
     - passes: both netlists equal; both layouts equal r14's, each SIGNOFF OPEN on
       TM2.c alone

Release 2.4: tall derivative
----------------------------

One reviewer who had no part in the change read the requirements, the whole plan with
its section on release 2.4 (*Nizwa-TX architecture plan*, *Release 2.4*), and the
kit's SRAM LEF and Liberty files and technology LEF, and worked the cases by
arithmetic. Nothing was run. The plan was changed as the table says. Rows 43 to 47
are that review. Rows 48 to 51 are the project's own review of the flow changes that
turned the floorplan, made while they were written, from the runs that they changed.
Figures are from run r16.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 43
     - The derivative's pin edges and outline contradict targets that it was said to
       keep. With the MAC pins south, the front end north and the ring and scan west on
       a portrait die, a floorplan check held to the requirements' sides fails at the
       first placement, and a setting per level would move a target without saying so.
       The frozen RTL also came with no die goal.
     - high
     - The edges, the order turned with them and the 2:3 outline are the derivative's
       own targets, set in its specification (*Nizwa-TX specification*, *Tall
       derivative*). The floorplan check holds every level to its own edges, layers,
       order, pitch, ratio and macro orientations. The die goal is locked at
       2,050,000 um².
     - ``make floorplan-check-tall`` and ``make floorplan-check-fault-tall`` in CI;
       sign-off goal ``die_area_um2``.
     - passes: die 2,041,146 um²; the check fails on a pin moved to the west edge
   * - 44
     - A checksum of a released GDS changes on every rebuild, because the GDS writer
       stamps the date in its library and structure records. Every released macro would
       then be signed off again, and a real change would hide among them.
     - medium
     - The checksums of each released macro's netlist, floorplan DEF and final DEF, and
       of its GDS with the date stamps set aside, are committed with the run that made
       them. CI compares the netlists and floorplan DEFs, and the release run the rest.
     - CI on each landing; the release run's comparison, in *r16: release 2.4 run*.
     - passes: 12 of 12 files equal in r16; CI compares the 6 netlists and floorplans
   * - 45
     - CI ran sign-off's early check on the new level only, so a landing that edits the
       shared constraint files could break ``nizwa_tx_2pass`` or ``nizwa_tx_135`` and
       still pass.
     - medium
     - CI runs the early check on every level, on the placed database where it places
       and otherwise on the synthesized netlist that it builds, and its time with four
       levels is measured before the landing.
     - CI, with its time in the README.
     - passes: early check on all four levels, lock 3 of 3 on each
   * - 46
     - The hold target named the fast corner only. At slow the 512x32's ``A_DIN``
       needs 1.03 ns of hold and ``A_ADDR`` 0.85 ns, against 0.40 and 0.34 ns at fast,
       so a path repaired against fast alone fails at slow.
     - medium
     - Hold is a target at slow and at fast in both modes. The flow repairs hold at both
       corners with the SRAM views of each, with 0.1 ns in hand, before and after
       routing.
     - Sign-off ``slack`` on the derivative; each SRAM's input hold at slow in *r16:
       release 2.4 run*.
     - passes: hold +0.233 ns at slow and +0.084 ns at fast in both modes; SRAM inputs
       +0.246 ns or more at slow
   * - 47
     - A pitch kept in microns may leave the track grid when a group moves between
       Metal3 and Metal4: four Metal3 tracks (1.68 um) are 3.5 Metal4 tracks.
     - low
     - The pitch is 3.36 um, eight Metal3 and seven Metal4 tracks. The pin positions by
       edge stand in the integration notes.
     - Floorplan check (pitch and gaps along each edge); the integration notes' pin
       table.
     - passes: 3.36 um and 20.16 um more between groups on all three edges
   * - 48
     - ``nizwa_tx``'s macro grid does not reach a turned SRAM. Its Metal5 stripes run
       parallel to the turned Metal4 supply bars and cross none of them. With the
       TopMetal1 straps alone, joined by stacked vias where they cross a bar of their
       net, ``u_state``'s 64 ``VDDARRAY!`` bars, 18.9 um long, lay between straps of
       their net and were cut off from the grid.
     - high
     - The grid script finds each turned macro's bars from its pin shapes and lays a
       Metal5 stripe along each row of bars of one net, which joins the row's
       ``VDD!`` and ``VDDARRAY!`` sections and meets every strap across the macro. The
       grid step's connectivity check on both nets fails on any supply shape left out.
     - The grid step on every level; sign-off ``macros``, ``grid`` and ``ir``.
     - passes: IR drop 0.055% and 0.052%
   * - 49
     - A turned floorplan written into the shared floorplan, grid, scan and check
       scripts could move a released macro without notice.
     - medium
     - Every turn is a proc that returns its input unchanged when the level has no turn,
       and the released levels keep their own grid commands. Their floorplan DEFs are
       compared with the committed checksums in CI, and their final DEFs and GDS in the
       release run.
     - CI; the release run's comparison.
     - passes: released layouts unchanged in r16
   * - 50
     - The scan stitcher ends every chain near the north edge, where ``nizwa_tx``'s scan
       pins are. Turned, those pins are in the west edge's northern part, and chains
       ordered on the die's own north would end up to about 1.1 mm east of them (by
       reasoning from the stitching order; not run).
     - low
     - The stitcher orders flip-flops by their places in ``nizwa_tx``'s frame, so both
       ends of each chain lie near the west edge again.
     - The scan stitching step's report of each chain's length; ``make scan-flush-tall``.
     - passes: 885 or 886 flip-flops a ``tx_clk`` chain, 12.8 to 15.7 mm
   * - 51
     - The floorplan check accepted a pin on any layer from Metal1 to Metal5, in any
       order and at any pitch, so a group on the wrong layer or turned the wrong way
       passed.
     - medium
     - The check derives each pin's edge and layer from its group's edge in the frame,
       turned with the level, and checks the order along the edge and the pitch and gaps
       between pins.
     - ``make floorplan-check`` on every level; ``make floorplan-check-fault-tall``.
     - passes

Release 2.5: crosstalk and current density
------------------------------------------

One reviewer who had no part in the change read the requirements, the whole plan with
its section on release 2.5 (*Nizwa-TX architecture plan*, *Release 2.5*), the place
and route tool's help on its coupling and crosstalk commands, sign-off's help on
timing and IR, the technology LEF's current limits and the four macros' recorded
figures, and worked the cases by arithmetic and one small RC calculation. Nothing was
run. The plan was changed as the table says. Rows 52 to 56 are that review. Rows 57 to
66 are the project's own review of the analyses and the repairs, made while they were
written, from the runs that they changed. Figures are from run r17 unless a row names
another.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 52
     - The tool's crosstalk timing adds terms that are not crosstalk: a factor of 1.04
       on late data below 1.2 V, stacked-input terms and more hold after short clock
       phases. On ``nizwa_tx_135`` the factor alone costs about 0.26 ns of a 6.5 ns
       path, so the window figure would read negative before any neighbour switched.
     - high
     - The session sets the factor to 1 and the stacked inputs, port growth and pin
       terms to 0, and takes each endpoint's delta against the same session with the
       model off. The crosstalk slack is sign-off's slack less that delta. The extra
       hold term has no setting, so it stays in the delta, on the safe side, and the
       path tables show the check's own time apart. Early edges are not windowed in
       the model, as the specification says.
     - ``make crosstalk`` on each level in r17, both modes at slow and fast.
     - done on all four, which take the crosstalk repair from release 2.7 (r20: setup
       +0.347, +0.262, +0.152 and +0.175 ns, hold at fast +0.016, +0.035, +0.036 and
       +0.042 ns for ``nizwa_tx``, the grade, the tall and the two-pass derivative)
   * - 53
     - The glitch list left out the asynchronously sampled nets: the reset nets up to
       the synchronizers, the ``test_mode`` bypass, the reset trees and the
       synchronizers' first stages.
     - high
     - The noise check lists those with the clocks, ``scan_en``, ``test_mode`` and the
       SRAM clocks, selects, write enables and bit masks, found by query in the final
       database. The project added the tie trees on asynchronous pins (row 61).
     - ``make noise`` on each level in r17; ``make noise-fault``.
     - open on every 2.6 layout (r19, nets over at slow): ``nizwa_tx`` 24 (``scan_en``,
       clock, reset tree and ``test_mode`` nets), the grade 25, the tall derivative 1 (a
       ``scan_en`` net, 7 mV over) and the two-pass derivative 169. On the three
       repaired layouts the worst are held through 1 to 2.6 kohm, nearly all of it
       their own wire; on the two-pass derivative through weak drivers as well. The
       2.5 layouts had 4, 12, 0 and, for the two-pass 2.2, 184. Splitting at 30 fF on ``nizwa_tx`` left seven limit misses
       after the repair rounds (run x10)
   * - 54
     - Doubling and removing the couplings was called a bound, though an opposite
       edge at the worst moment can cost more than twice the coupling.
     - medium
     - The doubled and removed figure is an estimate, named so in every report and
       document. The targets and the chip team's margins come from the window figure.
       The charge-sharing glitch figure stays a bound for a quiet victim.
     - Both figures side by side in each crosstalk report and in the run record.
     - done
   * - 55
     - The tool's own commands would have stood outside ``tools/``.
     - medium
     - The estimate uses OpenROAD's ``read_spef -coupling_reduction_factor`` in the
       project's scripts. The coupled extraction and the window model are procs of a
       hook in ``tools/``, and the coupling shares come from the SPEF by the
       project's own script.
     - ``tools/crosstalk.tcl``; ``tools/README.rst``.
     - done
   * - 56
     - One tree rule for every macro would carry a fix into macros that pass.
     - medium
     - The tree nets' rule, the crosstalk repair and the glitch repair are settings
       of each level. The two-pass derivative keeps them off in release 2.5 and builds
       as released in 2.2.
     - CI's netlist and floorplan comparisons; r17's and r18's release comparisons.
     - passes: 16 of 16 files equal their checksums in r17, in each part of r18, and in
       r19 (parts b and d, against run x9's); in r20 (2.7) the netlists and floorplans
       equal 2.6's and the two-pass layout of part b equals part a's
   * - 57
     - The router's extraction keeps every coupling by pair, summed over the layers,
       and sign-off's grounds each below 0.1 fF. On ``nizwa_tx`` the couplings are 57%
       of 286 pF against sign-off's 18% of 278 pF, so the two figures and the noise
       shares are on the router's side of that gap.
     - medium
     - Kept, because the grounded couplings are real coupling, and the figures err on
       the safe side. The specification gives both totals.
     - The crosstalk extraction's log.
     - noted
   * - 58
     - The window model gave no clock pin a delta in any session, so the trees would
       pass by construction.
     - medium
     - The trees are also judged by the estimate, whose late and early arrivals move
       each sink by up to 0.35 ns at slow.
     - The clock tree tables of each crosstalk report.
     - open: by the estimate, the ``tx_clk`` port registers leave sign-off's window on
       every 2.7 layout at slow (r20: 0.453, 0.334, 0.268 and 0.339 ns for
       ``nizwa_tx``, the grade, the tall and the two-pass derivative, against 0.255,
       0.222, 0.255 and 0.255 ns)
   * - 59
     - The fill lowers the coupling shares but slows the weak edges further, so the
       window figure was worse with fill on every macro (``nizwa_tx`` setup -0.083 ns
       without, -0.556 ns with), and a repair timed without fill would stop short.
     - high
     - Crosstalk repair holds every data slew to 0.5 ns at slow and repairs setup to a
       0.35 ns margin, the growth of the worst window delta from the bare layout to
       the filled one.
     - Run x1; run r18.
     - passes: filled window setup +0.165 to +0.367 ns in x1, +0.120 to +0.282 ns on
       the three 2.5 releases in r18, +0.296 to +0.354 ns on the three repaired 2.6
       layouts in r19, +0.152 to +0.347 ns on the four 2.7 layouts in r20
   * - 60
     - The tool keeps its sign-off aim in the database, so a layout written with the
       model on would carry it into every later timing session of the router.
     - medium
     - Repair turns the model off while it writes a layout, and the estimate ends any
       aim first.
     - Run x1: the estimate sessions' slacks without crosstalk equal the window
       sessions' own.
     - passes
   * - 61
     - Registers without a reset are reset flip-flops whose ``RESET_B`` a tie cell
       holds through buffer trees that repair builds, and a glitch there clears them.
     - high
     - The noise check lists those tie trees as their own category.
     - ``make noise``.
     - done on the three repaired layouts: with a tie cell beside each pin (``tie_cells
       local``) no tied reset net is over in r18 or r19 (85, 47 and 59 in r17); on all
       four 2.7 layouts, the two-pass derivative's included, none is over (r20; 85 on
       the two-pass derivative 2.6, built without the tie setting)
   * - 62
     - A stale list of fill rectangles overlapped signal wires, which the plain
       extraction took silently (48,713 shapes touched other nets).
     - medium
     - The crosstalk extraction makes the list again from the layout's fill every
       time, and the coupled extraction stops on metal that touches another net.
     - ``make crosstalk-extraction``.
     - passes
   * - 63
     - Glitch repair sizes the drivers of the trees above the clock gates, which run
       while the macro idles. The tall derivative's idle power rose from 1.344 to
       1.516 mW (r18) and the two-pass derivative's to 1.544 mW (run x5), over the
       bound of 1.50 mW.
     - high
     - ``glitch_clock_sizing gated`` sizes only the tree nets below a clock gate. The
       two derivatives keep releases 2.2 and 2.4 until a repaired layout passes.
     - ``make idle-power`` in the sign-offs of r18; runs x5, x6 and x7.
     - done on the tall derivative (1.366 mW in r18, 1.474 mW in 2.6, 1.474 mW in
       2.7); the two-pass derivative 2.7 takes the data-net repairs and sizes no tree
       net (``glitch_clock_sizing none``): 1.474 mW (r20)
   * - 64
     - The nets left over the noise limit are held through their own wire, which a
       stronger driver cannot help.
     - medium
     - Counting the wire's resistance in glitch repair, and trunks of twice the width,
       were built on three levels (run x4).
     - Run x4.
     - not taken: both made it worse (12 and 25 nets over at slow on ``nizwa_tx`` and
       the grade, against 3 and 12), so both settings stay off; most of those nets went
       round a macro, which row 76 mends
   * - 65
     - The grade's idle power with the repair is 1.729 mW, 4 uW over the 1.725 mW that
       the project holds it to.
     - medium
     - None in release 2.5. Gated sizing gives 1.651 mW but leaves 19 nets over the
       noise limit against 12 (run x6).
     - ``make idle-power-135`` in the sign-off of r18.
     - passes on the grade 2.6: 1.666 mW against 1.725 mW (r19); 2.5 drew 1.729 mW
   * - 66
     - Glitch repair sized ``nizwa_tx``'s ``tx_clk`` tree root from ``inv_8`` to
       ``inv_16``, and placement moved it 7.56 um from the port's diode, which the
       spares check refuses (r18, part b).
     - high
     - ``glitch_port_roots kept`` leaves the clock ports' roots as the tree builder
       sized them on ``nizwa_tx``; the grade's sized root stays beside its diode.
     - ``make spares`` in the sign-offs of r18; run x8.
     - passes: the spares check passes on ``nizwa_tx`` 2.5 and the grade 2.5 (r18,
       parts d and b)

Release 2.6: the standard's frame and the checks' claims
--------------------------------------------------------

Rows 67 to 72 are findings against release 2.5, each stated with a worked case from
the requirements, the specification, the reference model and the RTL. Rows 73 and 74
are faults that the first layouts of the new RTL showed (run r19, part a). Figures are
from run r19 unless a row names another.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 67
     - The frame was the specification's own, not IEEE 802.15.4g MR-OFDM option 1:
       a one-frame run of MCS 2 at clip levels 4095 put 53.5% of the STF's energy on
       odd multiples of 4, the fourth STF slot repeated the third, and a frame of MCS 3
       with all data bits 1 carried pilots on subcarriers -48, -35, ... 44, none of the
       standard's sets. The LTF, the PHR's layout and HCS, the scrambler's seed, the
       repetition of MCS 0 to 2 and the interleaver's rows differed as well.
     - high
     - The specification, the model and the RTL take every table and rule of the frame
       from the standard's clause 18.2 for option 1 (*Frame format* to *Tones*, and
       *Window* for the STF's boost and negated half); MCS 4 to 6 stay beyond it.
     - ``model/tests/test_standard.py``; the ``stf`` and ``pilots`` runs of every
       macro's bench; ``make frame-check`` and its fault.
     - passes: the eight model tests fail on the model of f79a104 and pass; both runs
       fail on the RTL of f79a104 and pass; the STF holds 100.000% of its energy on
       multiples of 8, and PSDU slots 10 to 13 carry sets 5 to 8. The figures were
       typed from a public implementation that reports agreement with the standard's
       Annex M, not from the standard's text.
   * - 68
     - With ``CLIP_LEVEL_1`` 144, the sample (289, 3) has a gain of exactly 32768, and
       the clip filter took the noise (144, 2) where step 6 gives (145, 1): frames
       with such a gain on an odd component sent samples 1 LSB off the model.
     - medium
     - The first filter tap rounds a tie to the neighbour of the sample's parity,
       taken from a register of its own (row 73), in every pass of both macros.
     - ``make unit-clip_pass`` (46 tie samples); the ``cliptie`` run of every macro's
       bench.
     - passes: the unit bench fails on the RTL of f79a104 with 46 errors and passes;
       the ``cliptie`` run fails on it and passes.
   * - 69
     - The fanout check counted each output pin of a register alone, so a register
       with 24 loads on Q and its chain link on Q_N passed as 24; the 2.5 layouts of
       ``nizwa_tx`` and the tall derivative had such a register
       (``u_ring.gen_level[0].one_level_q[0]``).
     - medium
     - The check counts each register over all its outputs, its chain link among
       them, and stitching copies a flip-flop at the limit that has a reset, sharing
       its loads, instead of linking through Q_N.
     - ``make fanout`` in every sign-off; the ``fanout_split`` fault of
       ``check-faults``.
     - passes: the fault fails the new count and passed the old one; worst 24 on each
       2.6 layout.
   * - 70
     - The grade's idle bound was set at 1.73 mW, where release 2.1's 1.50 mW scaled
       by the clock gives 1.725 mW; release 2.5 drew 1.729 mW.
     - low
     - The bound is 1.725 mW, printed to three decimals so that its fault test reads
       it.
     - ``make idle-power`` in the grade's sign-off.
     - passes: 1.666 mW on the grade 2.6.
   * - 71
     - The interface promised exact edge counts after asynchronous reset events (a
       status capture at the third ``ring_clk`` edge after ``tx_rst_n`` falls, the
       ring acting from the fifth edge after ``ring_rst_n``'s release), which a
       synchronizer takes one edge later when the event comes close before an edge.
     - medium
     - Each count carries the extra edge (*Nizwa-TX interface*, *Resets*; the
       specification's *Always-on group*; the integration notes' bring-up).
     - read from ``rtl/sync_cell.sv``, ``rtl/reset_tree.sv``, ``rtl/ring.sv`` and the
       constraints; no run, since a zero-delay simulation cannot show the late edge.
     - done in the documents
   * - 72
     - Rules a user had to guess: the buffer's size with a waiting header, credit
       levels held for several cycles, ``mac_busy``'s delay, the first transfer's
       bound, the credit count's ceiling, ``DFE_DEPTH - MARGIN``, what gapless means,
       a header after a premature one, and whether either clock may stop or slow.
     - low
     - Each is stated where a reader looks first, with bounds read from the RTL.
     - read from the RTL; no run.
     - done in the documents
   * - 73
     - The tie rounding read the sample's low bit in 18 more places, which put the
       first pass's delay-line register ``gen_clip[0].u_clip.line_q[4][0]``, which
       has no reset and so cannot be copied, at 25 loads with its chain link (part a).
     - medium
     - Each clip filter takes the parity from a copy register loaded with the
       sample's low bit.
     - ``make fanout`` in every sign-off; ``make unit-clip_pass`` and
       ``bench-checks``.
     - passes: worst 24 on each 2.6 layout
   * - 74
     - On the grade, glitch repair grew ``input_buffer_tx_rst_n`` to ``sg13g2_buf_8``
       over ``input_diode_tx_clk``, which clock tree building had moved into the room
       left beside the buffer, and detailed routing stopped on the overlap (part a).
     - medium
     - Glitch repair grows a fixed cell only into the room free up to the next fixed
       cell of its row, within the same bound.
     - the grade's layout and sign-off.
     - passes: the grade 2.6 routes and passes ``drc``

Release 2.7: the stated figures of crosstalk and noise
------------------------------------------------------

Rows 75 and 76 are findings against release 2.6: its new layouts left two missed
targets worse than the figures already stated for them, which no check showed. Figures
are from run r20 unless a row names another.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 75
     - A missed target's check failed on every layout alike, so a new layout could
       leave it worse than its stated figure unseen: on 2.6 the two-pass window setup
       fell from -0.271 to -1.230 ns and the nets over their noise limit at slow rose
       from 4, 12 and 0 to 24, 25 and 1 on ``nizwa_tx``, the grade and the tall
       derivative (r19).
     - high
     - ``scripts/stated_figures.txt`` gives each level's stated figure; the crosstalk
       and noise tables fail under it and report a missed target that holds it apart.
     - ``make crosstalk`` and ``make noise`` on the 2.6 layouts (each level fails);
       ``make noise-fault`` and ``crosstalk-fault``.
     - done: each level's check fails on its 2.6 layout, and on the
       2.7 layouts the crosstalk check passes on all four and the noise check
       passes on the tall derivative, holds the grade (9 and 4 nets against 12 and 5)
       and the two-pass derivative (15 and 6 against 169 and 23), and fails on
       ``nizwa_tx`` (8 and 3 against 4 and 2); on ``nizwa_tx`` 2.8 it holds 3 and 0
       against 4 and 2 (r21, row 77)
   * - 76
     - Glitch repair split a net that runs round a macro by a buffer halfway on the
       straight line, on the macro, which legalization moved beside one end of the
       wire, so the split shortened nothing and the net stayed held through hundreds
       of um of its own wire (``glitch_net15987``: 851 um between cells 200 um apart
       across the delay strip).
     - high
     - The buffer goes halfway along the way round the macro; more passes and rounds,
       each stopping once nothing is left; ``nizwa_tx`` and the tall derivative split
       from 45 fF with a 20 ps time constant; the two-pass derivative takes the
       data-net repairs. Splitting tree nets as well stays off, since it moved the
       port registers' clock (*Nizwa-TX specification*, *Repair*).
     - trials x11 to x22; ``make noise`` on each layout of r20.
     - done: nets over at slow 24, 25, 1 and 169 on 2.6, 8, 9, 0 and
       15 on 2.7 (``nizwa_tx``, the grade, the tall and the two-pass derivative); most
       left are tree nets, which the flow does not split (run r20, part a)
   * - 77
     - ``nizwa_tx``'s tree nets that cross the delay strip, or span most of the core,
       were 843 to 1,220 um long and held through 0.8 to 1.3 kohm, which no size of
       their driver mends, and a split after the tree is built unbalanced the tree:
       8 nets over at slow and 3 at fast on 2.7, against the stated 4 and 2 (r20).
     - high
     - The tree builder bounds the way between two cells of ``nizwa_tx``'s tree to
       400 um and balances the buffers that this takes; glitch repair sizes only the
       gated trees, since the bound pads the always-on tree and costs idle power;
       post-route hold repair keeps 0.12 ns for the window figure of hold at fast
       (*Nizwa-TX specification*, *Repair*).
     - trials x23 to x37; ``make noise``, ``make crosstalk`` and ``make idle-power``
       on r21's layout.
     - done: 3 nets over at slow and none at fast, idle 1.439 mW, window +0.303 /
       +0.242 / +0.019 ns (r21); the target of none over is still missed, on tree
       nets with one cell across the strip and a leaf net behind a size-2 inverter
