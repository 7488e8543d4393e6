Verification
============

The design is verified at three levels: the reference model's own checks
(``model/tests``), a self-checking bench per unit (``tb/unit``), and the top-level
testbench (``tb/nizwa_tx_tb.sv``), which compares every output sample with the model.
The top-level bench was written from *Nizwa-TX interface* and this specification,
not from the RTL. Sign-off runs it on the RTL, measures coverage and draws mutants.
``make unit`` runs every unit bench, and a bench passes only when it prints ``UNIT PASS``.

Locked testbench
----------------

The top-level testbench is locked. Its six files (``tb/nizwa_tx_tb.sv``,
``tb/status_resets.svh``, ``tb/mac_model.sv``, ``tb/dfe_model.sv``,
``tb/ring_driver.sv`` and ``tb/power_bench.sv``) must stay equal to the locked
copies, which sign-off's ``lock`` check compares, so they are never edited. Their
expected samples in ``tests/cases`` are not locked, because they follow the model.
``make cases`` writes them from the model, and ``make cases-check`` fails when the
committed files differ from what it writes.

A fault that the locked bench cannot see is answered by a unit bench, by the
internal checks (*Internal checks*) or by another bench of the project, such as the
four-state check. At a release only the locked bench counts in sign-off's
``bench``, ``coverage`` and ``mutants``, so each such fault is listed below with the
check that catches it.

Top-level runs
--------------

Each run is a plusarg of the bench; sign-off runs all of them.

=================  =============================================================
run                what it shows
=================  =============================================================
``workload``       eight channels busy, MCS 0 to 6, one 2,047-octet frame, all
                   channels starting together, the DFE at 1,024 places draining at
                   640 samples per 14,100 cycles; no gap, ``symbol_cycles`` 640
``idle``           configuration and ring polling only; nothing leaves
``stalls``         negative margin, credit stalls in mid-slot, output still exact
``fullchan``       one channel's buffer full while the others run at MCS 6
``txreset``        ``tx_rst_n`` alone in mid-traffic, the DFE reset with it, an
                   offer in the first cycle after release, a frame right after
``single``         one frame on one channel, then idle
``errors``         underrun, invalid headers, an early header, a word in each
                   cycle around an underrun, status clear and read-back
``ringreset``      ``ring_rst_n`` alone in mid-traffic, updates in mid-traffic,
                   shifts in the first cycles after release
``resets``         both resets at minimum length, alone and together, in each
                   cycle of a transfer, from two random starts (seeds 1 and 2);
                   the status kept by ``ring_rst_n`` and cleared at once by
                   ``tx_rst_n``
``depth``          depth written during the reset; 640 places run dry
``staggered``      header reads of other channels while the front end holds two
                   words of a data slot; clip level 200, so that every channel
                   has clipped samples on the last and the first sample of slots
=================  =============================================================

Three more runs of the same bench take one frame each from case folders of their own
(``+test=single +cases=tests/cases/FOLDER``). Each is an extra bench of every macro's
sign-off configuration, so ``make bench-checks``, coverage and mutants take them, but
not sign-off's ``bench`` at a release, which holds a description's twelve runs.

===========  =================================================================
folder       what it shows
===========  =================================================================
``stf``      MCS 2, LENGTH 9, clip levels 4095, so nothing clips; its STF and
             header are the standard's (*Frame check* below)
``pilots``   MCS 3, LENGTH 230, with a PSDU whose scrambled data bits are all 1,
             so that inner PSDU slots differ only in their pilots
``cliptie``  MCS 2, LENGTH 9 at ``CLIP_LEVEL_1`` 144, drawn until gains of exactly
             32768 on odd components change samples at the port
===========  =================================================================

The RTL before the standard's frame and the tie rounding (commit f79a104) fails all
three at the frame's seventh sample, and the current RTL passes them.

Every run also checks that ``dfe_i`` and ``dfe_q`` read zero whenever ``dfe_valid``
is low (*Nizwa-TX interface*, *DFE port*). The check samples the ports at every
falling edge of ``tx_clk`` from the first assertion of ``tx_rst_n`` on, and skips the
interval from each assertion to the next rising edge, in which the registers, which
have no reset, may still hold the last sample. A run with a fault prints the first
faulty cycle and, at the end, the number of faulty samples, and does not pass.

``symbol_cycles`` is the figure that sign-off reads as ``bench_symbol_cycles``.
``tb/dfe_model.sv`` measures, for each channel, the cycles that each slot's samples
take at the DFE port. The clip filter defers a slot's last seven samples to the
channel's next slot, so the measured units are a frame's first 633 samples and then
each 640 samples from sample ``640 k - 7`` to ``640 k + 632``, which are the samples
that one slot sends. A unit counts as 640 cycles plus the idle cycles inside it, and
END's 71 samples are not measured. ``symbol_cycles`` is the largest count in the run.
A copy of the RTL with a one-cycle gap planted in the output stage inside a
channel's second slot gave 641 in ``workload``. Before the clip filter ran across
slot boundaries, the units were samples ``640 k`` to ``640 k + 639``.

The ``staggered`` frames are drawn by the case generator, which fails unless each
frame has a clipped sample on the last sample of a slot and on the first sample of a
slot where the continuous filter differs from one cut at the boundary. The RTL of
commit d5f20e8, which cuts the filter at every slot boundary, fails ``staggered`` at
channel 0's sample 633 and ``workload`` at a slot boundary of channel 1 with these
case files.

In runs r08 (release 1.0) and r11 (release 1.2) every run passed in sign-off's
``bench``, and coverage was 98.9% of lines and 97.8% of branches.

Frame check
-----------

The frame follows IEEE Std 802.15.4g-2012, clause 18.2, for option 1 (specification,
*Frame format*). ``model/tests/test_standard.py`` compares the model with figures
typed from the standard: the twelve STF tones, the LTF sequence, the 13 pilot sets in
order, the pilot signs from the PN9 generator, the scrambler seed of index 0, the
rotated copies of MCS 0 to 2, and, at the output, the STF's spectrum and the fourth
STF symbol's negated second half. All eight tests fail on the model of commit
f79a104.

``make frame-check`` reads the expected samples of the ``stf`` and ``pilots`` runs,
which the bench compares with the RTL's sample by sample. A 512-point DFT of samples
640 to 1151 (one STF period at the output rate) must hold at least 99.9% of the
energy on multiples of 8 and at most 0.01% on odd multiples of 4; the case gives
100.000% and 0.0000%. The fourth STF slot must equal the third in its first half and
be its negation in its second, away from the filters' reach. PSDU slots 10 to 13 must
each carry one of the standard's pilot sets, each the set after the previous slot's:
the check takes OFDM samples 20 to 147 of each slot at the base rate, finds the linear
phase that brings the data tones to 45 degrees, and reads the pilots as the tones on
the real axis. The case gives sets 5, 6, 7 and 8. ``make frame-check-fault`` shows it
failing on a fourth STF slot that repeats the third and on two swapped PSDU slots.

The standard's text was not on hand. Its figures were taken from a public
implementation of the PHY that reports agreement with the standard's Annex M example,
so a difference between that implementation and the standard would pass these checks
unseen.

Two-pass bench
--------------

``nizwa_tx_2pass`` has a bench of its own, ``tb/nizwa_tx_2pass_tb.sv`` with the DFE
model ``tb/dfe_model_2pass.sv``, and uses the locked MAC model and ring driver
unchanged. ``tb/gen_2pass_bench.py`` makes both files from the locked bench and DFE
model with a short list of exact edits, and refuses a source in which an edit does
not match exactly once. The edits set the deferral to 14, so the bench's slot
boundaries and the DFE model's spans follow the two-pass slots of 626, 640 and 78
samples. They also name the derivative and the new DFE model, read
``tests/cases/2pass`` and add the run ``edges``. The bench keeps the module name
``nizwa_tx_tb``, so that the locked power bench takes it unchanged for the
derivative's power runs. To change the derivative's bench,
you change the generator and run it. ``make bench-2pass-source`` makes both files
again and fails when they differ from the committed ones, and ``make
bench-2pass-source-fault`` gives the generator a locked bench without its deferral,
which it must refuse.

The two-pass DFE model also counts the samples of every slot. A slot must leave in
consecutive cycles unless its channel runs out of credit, and more than 14 cycles
must pass between the last sample of a slot and the first of the channel's next,
because the 14 held samples at the end of a run take a cycle each. A break anywhere
else, or none at a slot's end, fails the run with the slot's count, and an END slot
of other than 78 samples fails at its last sample. A break is a credit stall when
the DFE held at most four free places in one of its cycles (pulses that the design
may not have counted yet) and the next sample follows within eight cycles of the
last such cycle. ``make bench-2pass-slots-fault`` runs ``single`` on nizwa_tx's
one-pass RTL under the derivative's name with the one-pass expected samples, so that
only the count can fail, and it must fail at sample 626 of the first slot.

==========  =======================================================================
run         what it shows
==========  =======================================================================
``edges``   the workload's pattern of eight frames with eight data slots each, at
            clip levels 360 and 340, so that both passes clip samples within 14 of
            a slot boundary; all channels start together and the DFE drains a
            sample a cycle
==========  =======================================================================

A design description holds at most twelve runs, and the derivative's lists the
locked bench's twelve. ``edges`` stands in ``signoff/nizwa_tx_2pass.toml`` as an
extra bench of the same top, so sign-off's coverage and mutants count it, but its
``bench`` and ``gatesim`` do not run it, and at a release it does not count. ``make
bench-checks-2pass`` runs all thirteen runs on the RTL with the internal checks,
which bind into the derivative through ``CHECKED_TOP`` and take its
``CLIP_PASSES``. With two passes the window reads the four words of replay field
after the last history pair, one every five back-end cycles (unit interfaces, *fe
and state memory*), so a restored run's first input comes 20 cycles later than with
one pass. ``make bench-checks-2pass-fault`` gives the checks the one-pass figure,
and the pacing check must fail. The power bench instantiates the locked bench by
name, so it does not run the derivative's bench.

On the RTL of commit 282d70c every one of the thirteen runs passed ``make
bench-checks-2pass`` against the model's two-pass samples, with ``symbol_cycles``
640, and each of the three fault targets failed as it must.

135 MHz grade bench
-------------------

``nizwa_tx_135`` has the RTL of ``nizwa_tx``, so it runs the locked bench's twelve
runs against ``nizwa_tx``'s expected data (``tests/cases``), with the locked MAC
model, DFE model (deferral 7) and ring driver unchanged. Its bench top,
``tb/nizwa_tx_135_tb.sv``, differs from the locked bench only in the module that it
instantiates. ``tb/gen_135_bench.py`` writes it from the locked bench and refuses a
source in which that instance does not appear exactly once. The module keeps the
name ``nizwa_tx_tb``, so the locked power bench runs it unchanged. ``make
bench-135-source`` makes the file again and fails when it differs from the committed
one, and ``make bench-135-source-fault`` shows the generator refusing a bench with
no ``nizwa_tx`` instance and the comparison failing on a bench that still names
``nizwa_tx``.

``make bench-135`` runs sign-off's ``lock``, ``design`` and ``bench`` on the grade
(16 of 16, 640 symbol cycles), and ``make bench-checks-135`` runs the twelve runs
with the internal checks bound in through ``TOP_MODULE``. ``make mutants-135`` gave 98.8% of lines and 97.5% of branches
covered, and killed 27 of 30 mutants over all modules and 18 of 20 in control logic.
The five that the bench lets survive, numbered 7, 14, 22, 90 and 96 in the grade's
run, are the five changes that survive in release 2.1, because the RTL is the same. Each was applied by hand to a copy of the RTL, and
``make bench-checks-135`` failed on every one of them with the same runs and first
messages as in release 2.1, while the bench alone passed all twelve runs each time.
The grade changes no RTL, so it has no mutants of its own.

Tall derivative bench
---------------------

``nizwa_tx_tall`` also has the RTL of ``nizwa_tx`` under its own top name, so it runs
the locked bench's twelve runs against ``nizwa_tx``'s expected data with the locked
models unchanged. Its bench top, ``tb/nizwa_tx_tall_tb.sv``, is written by the same
generator (``tb/gen_135_bench.py --level tall``) and differs from the locked bench
only in the module that it instantiates. ``make bench-tall-source`` and ``make
bench-tall-source-fault`` check it as for the grade, and ``make netlist-tall`` shows
that its synthesized netlist is ``nizwa_tx``'s with the top module renamed. In run
r16 sign-off's bench passed 16 of 16 on the derivative, with 98.8% of lines and 97.5%
of branches covered and 27 of 30 and 18 of 20 mutants killed. The five survivors are
release 2.1's five, on the same lines. Each was applied by hand to a copy of the
derivative's RTL, and the bench with the internal checks bound in (``make
bench-checks`` with the derivative's top and the copy's source list) failed on every
one: mutant 7 in 7 of the 12 runs (the root gate held open by the interleaver), 14 in 7
(the root gate open with no listed condition), 22 in 2 (a ring synchronizer left set
while ``ring_rst_n`` is low), 90 in 6 (the root gate held open by the mapper) and 96 in
11 (the window's first input two cycles late). ``make bench-checks-tall`` on the
derivative's own RTL passed all 12 runs.

IFFT arithmetic
---------------

The model takes the twiddle factors in Q10 (specification, *IFFT*), and
``model/tests`` checks that no factor is a rounding tie and that the three factors
of the three-multiply form fit 12 bits. Three checks cover the IFFT's arithmetic
beyond the top-level bench, and a fourth its size.

``make unit-twiddle`` first writes the twiddle table again from the model and fails
unless it equals ``rtl/ifft_twiddle_rom.sv``. It then runs one multiplier of each
stage side by side (*Nizwa-TX unit interfaces*, *IFFT twiddle multipliers*) and
compares:

- every one of the 384 table entries with the model's ``wr``, ``wi - wr`` and
  ``wr + wi``;
- for each distinct factor of each stage (64, 31 and 7), every value of the sum
  ``xr + xi`` from -65,536 to 65,534, split so that ``xr`` and ``xi`` each take every
  16-bit value, with the products ``k1``, ``k2`` and ``k3`` (in stage 5 its four
  terms) held to exact integer products;
- 9,360 rounded and saturated complex products with the model's: for each factor the
  64 pairs of eight corner values (32,767, -32,768, -32,767, 16,384, -16,384, 1, -1
  and 0), 24 random inputs, and exact ties with an even and an odd quotient in each
  part where the factor allows one (384 in all).

That is 13,378,986 checks, in a few seconds. ``make unit-twiddle-fault`` flips one
Booth digit of one stage-3 factor during its sweep, and the bench must fail on that
factor's ``k2`` (131,069 errors).

``make unit-ifft`` runs 66 symbols from ``tb/unit/ifft_vectors.py`` through the
whole IFFT. Besides single bins, full-scale inputs and frame symbols, 11 symbols
drive the rails (the first stage's difference at 32,767 and -32,768, most negative
single bins, random rail values), and 10 carry 54 rounding ties built in stages 1, 3
and 5. The generator checks each built tie in the model and fails unless rounding it
to the odd neighbour changes the IFFT's output, so a wrong tie rule cannot pass.

=====  ===================  ==================
stage  ties, even quotient  ties, odd quotient
=====  ===================  ==================
1      20                   19
3      16                   16
5      14                   13
=====  ===================  ==================

The 66 symbols hold these 98 tie cases and 264 saturated products.

``make compare-arithmetic`` models release 1.2's Q14 factors beside the Q10 ones, over
300 random 16-QAM symbols at the IFFT output and over the eight frames of the
``workload`` run at the output port. It fails when either format's IFFT error against
an exact transform is less than 60 dB below the signal, or when the difference of
the two at the output port is less than 40 dB below it:

=====================================  ========  ========
figure                                 bound     result
=====================================  ========  ========
IFFT error against exact, Q14          60 dB     65.9 dB
IFFT error against exact, Q10          60 dB     63.9 dB
output port, Q10 less Q14              40 dB     56.3 dB
=====================================  ========  ========

``make compare-arithmetic-fault`` takes Q6 factors and must fail both the IFFT bound
(39.9 dB) and the output-port bound (39.7 dB). *Twiddle factors in Q10: model,
expected data and arithmetic comparison* records the run, the band levels and the
spectrum.

``make unit-cells`` counts the synthesized netlist by unit and fails when the IFFT
has more than the 17,500 cells of the specification's *Size and pass count*. The
frozen netlist gives 15,705. ``make unit-cells-fault`` sets the bound to 1,000, and
the count must fail.

Mutants
-------

Release 2.6's draw, in sign-off's ``mutants`` check of run r19 (RTL of commit b7440e8,
with the ``stf``, ``pilots`` and ``cliptie`` runs counted), caught 28 of 30 mutants
over all modules and 18 of 20 in control logic, with 98.9% of lines and 97.6% of
branches covered. Its survivors are 13 (``credit_pulse[1]`` held at 1 in the root
gate's enable), 22 (a status synchronizer's second stage never reset), 90 (the
mapper's ``start`` inverted in its busy flag, which holds the root gate open) and 96
(the window's pace register loaded with 2 in its idle state). Each was applied by hand
to a copy of the RTL and ``make bench-checks`` was run on it: 13 failed 10 of the 15
runs and 90 failed 9, each with the root gate open after 256 idle cycles; 22 failed
both ``resets`` runs with the synchronizer not cleared while ``ring_rst_n`` is low; 96
failed every run but ``idle`` with a run's first input 9 cycles after the window took
its first slot, not 7. The unmodified RTL passes all 15.

The two-pass derivative's draw, in sign-off's ``mutants`` check of run r14 (RTL of
commit 2bd542e, with the ``edges`` run counted), caught 27 of 30 mutants over all
modules and 18 of 20 in control logic, with 98.8% of lines and 97.6% of branches
covered. Its survivors 7, 16, 21, 90 and 96 are nizwa_tx's five changes under the
derivative's numbering. Each was applied by
hand to a copy of the derivative's RTL at commit a886be2 and ``make bench-checks``
was run on it with the derivative's design description. Each failed with the first
message of the table below (7 and 16 in idle, single, errors, both resets, depth,
staggered and edges; 21 in both resets; 90 in all of those but idle; 96 in every run
but idle), and every run passes on the unmodified RTL.

Release 2.1's draw, in sign-off's ``mutants`` check of run r13 (RTL of commit
3994ad7), caught 27 of 30 mutants over all modules and 18 of 20 in control logic, with
98.8% of lines and 97.5% of branches covered. Its survivors 7, 14, 22, 90 and 96 are
release 2.0's five changes again, and the internal checks below catch each of them.

Release 2.0's draw, from ``make mutants`` on the frozen RTL (commit 580e564), caught 27
of 30 mutants over all modules and 18 of 20 in control logic, with 98.8% of lines and
97.5% of branches covered. Its five survivors are the same five changes as in release
1.2's draw, under new numbers (7, 15, 22, 90 and 96), and the internal checks below
catch each of them. The history of the earlier draws follows.

Sign-off draws 30 mutants over all modules and 20 in control logic. After the
``staggered`` run and the status-clear check in ``errors`` were added, 27 of 30 and
18 of 20 were caught. The survivors changed no port in any run: a recording of every
output change over all twelve runs was identical to the unmutated design's.

The ``resets`` runs end with a status check across each reset alone. A rejected
header on every channel sets all of ``BAD_HEADER``. ``ring_rst_n`` alone must keep
those bits. Then ``tx_rst_n`` falls less than one ``tx_clk`` period before a
``ring_clk`` edge, and the ring captures the status at the third ``ring_clk`` edge
after the fall, which must show every bit cleared (*Nizwa-TX interface*, *Resets*).
A tx reset leaf that waits for the next clock edge instead of falling with the port
(``reset_tree.sv:51``, leaf 1, which resets channel 0 in ``u_mac_if``) keeps
``BAD_HEADER[0]`` set while the ring's first synchronizer stage samples it, and the
run fails with ``status not cleared at once by tx_rst_n: UNDERRUN 00000000 BAD_HEADER
00000001 at the third ring_clk edge``. With this check, sign-off's ``mutants`` check
catches 27 of 30 and 19 of 20. The figures come from ``signoff run --only
coverage,mutants`` on commit d5f20e8 with the ring change that leaves its busy to the
load and clear pulses (``rtl/ring.sv``), which moved two numbers of the draw (6 and 13
became 7 and 14). Coverage in that run is 98.9% of lines and 97.9% of branches.
Sign-off's ``gatesim`` passes all 24 items with the new check on both netlists of run
r07.

The clip filter change of commit 35785c1 changed the RTL and so the draw. In run r08
sign-off's ``mutants`` check caught 27 of 30 and 18 of 20. Survivors 7, 14, 20 and 90
are the table's 7, 15, 22 and 90 under release 2.0's numbering, survivor 95 is now
caught by the ``resets`` runs, and
survivor 96 is new: the window's pace register loaded with 2 in its idle state, which
starts every run two cycles late. The internal checks below catch all five.

Internal checks
~~~~~~~~~~~~~~~

The other survivors change no sample, no order and no count at the ports under the
specified inputs, so no run of the top-level bench can fail on them (survivor 96
shifts a slot's output by two cycles and nothing more). Sign-off's bench may not reach inside the
design, and its mutant runs simulate a flattened netlist without internal names, so
checks of internal signals cannot count there. ``tb/nizwa_tx_checks.sv`` binds them
into ``nizwa_tx`` instead, and ``make bench-checks`` runs every bench run on the RTL
with them in the simulator.

==========================  ================================================  ===================================
check                       what it asserts                                   from
==========================  ================================================  ===================================
root gate in idle           after 256 cycles with ``mac_busy`` at 0 and no    in idle only the always-on group,
                            MAC word, credit pulse or ring update, the root   the root gate and the ring domain
                            gate's enable is low, and the message names the   toggle (specification, *Clocks,
                            opening condition                                 resets and gating*)
memories in idle            in the same cycles every macro's MEN is low       a macro is disabled whenever its
                                                                              unit is idle (specification,
                                                                              *Memories*)
reset leaves                50 ps after ``tx_rst_n`` falls, and while it is   resets are asserted
                            low, every ``tx_clk`` reset leaf is asserted and  asynchronously and clear every
                            the request synchronizer cleared, and likewise    register at once (interface,
                            for ``ring_rst_n`` with the status, acknowledge   *Resets*)
                            and configured-flag synchronizers
first input of a run        ``x_start`` comes exactly seven back-end cycles   a run's first input reaches the
                            after ``hist_clear`` or the third                 interpolator seven cycles after
                            ``hist_restore`` (27 after the third              the slot is taken or restored
                            ``hist_restore`` with two passes), counting only  (unit interfaces, *reorder to
                            edges that the root gate and the stall let        window*)
                            through
reset tree gate             at every edge with ``tx_rst_n`` high that the     the tree's gate stops only edges
                            tree's gate stops, the root equals the inverted   at which the tree would hold
                            synchronizer output, each branch the root and     (unit interfaces, *Reset tree*)
                            each leaf its branch, so each tree register
                            holds what the ungated tree would load
==========================  ================================================  ===================================

The reset tree's gate takes the place of its registers' enables, and its count has no
twin in release 2.0's tree, so the register-by-register proof against 2.0 cannot pair
it. The reset tree gate check covers it instead. ``make bench-checks-fault`` runs
every bench run on a copy of the RTL whose gate closes on the count's second bit, one
edge early, and passes only when the checks fail with ``reset tree gate
closed while leaf 0 changes``. CI runs it.

Each survivor was applied by hand to a copy of ``rtl/``, and ``make bench-checks`` was
run with ``RTL_LIST`` naming the copy, on the release 2.0 RTL and again on the release
2.1 RTL (commit 3994ad7, after run r13, whose draw numbers survivor 15 as 14). Both
gave the failing runs and messages of the table. Every run passes on the unmodified
RTL. In each failing run below the top-level bench still prints its pass
line, so only the internal checks fail.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Survivor
     - Failing runs
     - First message
   * - 7, interleaver read enable stuck at 1 (``mapper.sv:155``)
     - idle, single, errors, resets (both), depth, staggered
     - root clock gate open after 256 idle cycles, opened by intlv, then memory enabled
       after 256 idle cycles: u_intlv B
   * - 15, a credit pulse stuck at 1 in the root gate's enable (``nizwa_tx.sv:318``)
     - idle, single, errors, resets (both), depth, staggered
     - root clock gate open after 256 idle cycles, opened by no listed condition
   * - 90, start inverted in the mapper's busy (``mapper.sv:276``)
     - single, errors, resets (both), depth, staggered
     - root clock gate open after 256 idle cycles, opened by mapper
   * - 22, status synchronizer 13 without reset (``sync_cell.sv:13``)
     - resets (both)
     - ring_rst_n fell 0.05 ns ago, but reset leaves 000000000 and synchronizers
       001000000000000000 are not cleared
   * - 96, pacing register loaded with 2 instead of 0 in the window's idle state
       (``window.sv:225``)
     - all but idle
     - first input of a run 9 back-end cycles after the window took a frame's first slot,
       not 7

Survivors 7, 15 and 90 also fail ``depth``, whose bench notes show the configuration
being written again over the ring after each filled frame; the gaps between MAC words
and credits then pass 256 cycles. This was read from the run's notes, not traced in
waveforms. The 1.x table left ``depth`` out, although the same changes on the release
1.1 RTL fail it as well. Survivor 95 of the earlier draw (a tx reset leaf without its
asynchronous assertion) is caught by sign-off's ``resets`` run with seed 2.

Survivors 7, 15 and 90 keep the root gate, and for 7 the interleaver's read port,
active in idle. They cost power only, which the idle-power check measures on the
final netlist. Survivor 22 cannot reach a port under the specified resets. In
functional mode the ring's reset leaves stay asserted through the first
``ring_clk`` edges after any reset, and the synchronizer's second stage loads the
cleared first stage at the first of them. In test mode the leaves follow the port,
and the stale bit would reach a capture only after a ``ring_rst_n`` pulse with no
``ring_clk`` edge in it, far below the minimum length of four cycles.

Survivor 96 starts every run of the window two cycles late. The samples and their
order stay the same, each slot still leaves in consecutive cycles, and the admission
bound of the specification's *Flow control* grows by 14 cycles, so no port check
fails. Every slot keeps the back end two cycles longer than the 722 of *Throughput*,
though, and the check holds the cycle of the first input that *Nizwa-TX unit
interfaces* states. A stall of three cycles forced into a first slot's count left the
check passing on the unmodified RTL in ``single``.

Gate level and the project's checks
------------------------------------

Sign-off's ``gatesim`` runs every bench run on the synthesized and the final netlist,
from three random starts and from all ones, which makes 24 items. ``make signoff``
runs the project's own checks on the final layout beside the sign-off command. The
last two columns give the figures of release 2.1 (run r13) and release 2.0 (run
r12). The run records of r10 and r11 give those of releases 1.1 and 1.2.

=====================  =========================================  ==========================  ====================
check                  what it holds                              release 2.1 (r13)           release 2.0 (r12)
=====================  =========================================  ==========================  ====================
``fanout``             no register drives over 24 loads, counted  worst 24 per output, 25     worst 24 per output,
                       over all its outputs through buffers and   per register                25 per register
                       inverters, its scan chain link among them  (``one_level_q[0]``)        (``line_q[3][3]``)
``stage-depth``        no arithmetic stage of the IFFT or the     shortest 5.495 ns           shortest 5.644 ns
                       clip chain, delay lines aside, has a
                       worst path under half the period
                       (4.255 ns)
``clip-latency``       at most 26 cycles from the interpolator    16 cycles                   16 cycles
                       to the ports without credit stalls
``xcheck``             no control output unknown after reset,     pass                        pass
                       and ``dfe_i`` and ``dfe_q`` known from
                       the first rising edge in reset, on the
                       RTL and the final netlist
``scan-flush``         every chain shifts at its length           9 chains, 7,285             9 chains, 7,282
                                                                  flip-flops                  flip-flops
``idle-power``         idle standard-cell power within 12% of     6.09% (1.315 mW)            11.39% (2.965 mW),
                       the sustained run and, from release 2.1,                               no bound in mW
                       at most 1.50 mW
``idle-power-cts``     the ratio on the database after the clock  5.57%                       10.95%
                       tree, within 11.5%
``clock-report``       each clock's insertion delay and skew on   pass                        not a final check
                       the final layout at slow and fast, and
                       fails when its script fails or writes
                       nothing
``spares``             a diode by the first cell of each of the   pass, 546 spares            pass, 546 spares
                       63 inputs, spares fixed, every input
                       tied, no tie over 8 loads
``fill-timing``        every slack positive with the fill as      +0.499 ns setup,            +0.364 ns setup,
                       grounded metal                             +0.100 ns hold              +0.102 ns hold
``antenna-deck``       the kit's antenna deck, made stricter,     pass                        pass
                       finds no marker
``metal-density``      each layer's density on the filled GDS,    every rule met but          every rule met but
                       beside the kit's density deck, failing     TM2.c                       TM2.c
                       where the two disagree
floorplan check        outline, die goal and ceiling, macros,     pass                        pass
                       strip, pins and layers on the final DEF
``views``              every hand-off view built and loaded       12 of 12                    12 of 12
=====================  =========================================  ==========================  ====================

``make idle-power-cts`` judges idle power on the database after the clock tree, where
the clock buffers first count. 11.5% there is the level at which idle power is to be
cut at its cause, before the final layout can miss the 12%. ``make signoff`` runs it
beside the other checks.

Each check was seen to fail on a faulty copy of its input, and ``make signoff`` runs
these fault tests again in every run: ``check-faults``, ``spares-fault``,
``spares-used-fault``, ``gds-xor-fault``, ``gds-fill-fault``, ``views-fault``,
``scan-flush-fault`` (a cut, a skipped link, a scan enable tied low, and a link from
an inverted output without its inverter), ``idle-power-fault``, ``fill-timing-fault``,
``antenna-deck-fault`` and ``equivalence-release-fault``. ``idle-power-fault`` keeps
the root gate open in idle and judges the ratio alone. The 1.50 mW bound has its own
fault test, ``make idle-power-bound-fault REFERENCE_LAYOUT=<2.0 build>``, which runs
the check on a final layout of release 2.0 and must fail on the bound. It needs that
layout, so ``make signoff`` does not run it. On r12's final layout it failed on the
bound (2.965 mW against 1.50 mW). ``clock-report`` has no fault test. In run r07 the
four-state check missed on the final netlist (``scan_out`` unknown after reset,
because the chains ended on flip-flops without a reset) and idle power read 12.12%.

``make gds-xor`` and the used-spares list of the spare check serve a later metal-only
change. The XOR holds every layer below Metal1, fill included, and the placement of
every cell that draws on those layers equal to the released layout, and it names the
changed metal and via layers. ``GDS_XOR_NEW`` names the changed layout, and the XOR
fails without one. ``SPARES_USED`` lists the spares that such a change connects,
which may then leave their ties.

Release 2.1 checks
------------------

Release 2.1 changes only the clocking, so every register must hold the same value as
in release 2.0 in every cycle, and the expected data stays as it is. These checks
hold the change:

==============================  ===============================================================
check                           what it holds
==============================  ===============================================================
locked bench                    every run on the RTL and both netlists, unchanged, with a MAC
                                in ``stalls`` that offers words to channels whose ready is low
reset tree gate check           the internal check above, and ``make bench-checks-fault``
equivalence with release 2.0    2.1's synthesized netlist against 2.0's, register by register,
                                with clock gates taken as enables
                                (``make equivalence-release``)
``[frozen]``                    sign-off keeps ports, pins, pin order and outline as in 2.0's
                                floorplan, which ``make reference`` rebuilds from commit
                                921c593
``make power-breakdown``        power by clock domain and by unit, idle and sustained, with
                                the always-on registers listed
``make idle-power``             idle standard-cell power on the final layout at most 1.50 mW,
                                besides the 12% ratio
sign-off goals                  ``power_mw`` at most 23.0 on the workload and
                                ``setup_slack_ns`` at least 0.30 at slow
``make register-activity``      each register's load share in its unit's busy cycles over the
                                workload's power window
==============================  ===============================================================

``make reference`` exports the commit that ``RELEASE_REF`` names (921c593) and builds
its netlist and floorplan with that commit's own Makefile into
``build/nizwa_tx/ref``. ``make signoff`` builds it first. Its rebuilt ``synth.v`` and
``1_floorplan.def`` are equal to those of run r12.

``make equivalence-release`` pairs the registers of both netlists, takes clock gates
as enables, holds ``scan_en`` at 0, turns the glitch rule off and compares the five
SRAMs at their pins. The transmit reset tree below its synchronizer is cut out of
both netlists, and its 47 leaf outputs become inputs that both share. This is needed
because the gated tree equals the ungated one only in states reached from reset,
while the proof pairs registers from any state. The bound check of the internal
checks covers the tree instead, and ``make bench-checks-fault`` shows it failing on a
gate that closes one edge early. ``make signoff`` runs the proof among its final
checks and its fault test among the fault tests.

=====================================  =========================================================
run (commit c436cb6)                   result
=====================================  =========================================================
``make equivalence-release``           pass, 7,236 registers paired and 37 clock gates taken as
                                       enables, in 2 s
``make equivalence-release-fault``     passes 2.0's MAC port with its word behind a gate opened by
                                       ``mac_valid``, fails the same gate opened by the registered
                                       valid, and the cut fails when told to expect 46 ports
=====================================  =========================================================

``make power-breakdown`` splits the standard-cell power of the idle power runs by
clock domain and by unit, idle and sustained, from the activity that those runs
recorded. Its rows must add up to the design's figure, and
``make power-breakdown-fault`` shows it failing without the workload's activity and
with one unit left out of the rows. Run record *r12 power breakdown* gives it on
release 2.0's final layout.

``make register-activity`` maps the RTL to generic registers with load enables, counts
each clock's ticks and each load enable's loads over the same 28,200-cycle window as
the idle-power check, and tables every unit's registers by load share with the groups
worth a gate. ``make register-activity-fault`` removes one counter from a copy of the
recording, and the script must fail on it. Run record *r12 register activity* gives
both on release 2.0's RTL (``holds no count for 1 of 209 counters``).

The unit benches were seen to fail on faulty gate enables: the reset-tree bench with
the gate closing one edge early, and the output-stage bench with the second channel's credit
left out of its pair's enable (commit 44304aa). The scheduler's bench failed with a
channel's credit pulse or done report left out of its gate's enable, and the
output-stage bench with the middle skid entry's shift left out (commit 5519d37).

Idle samples
------------

Release 1.2 brought in the rule that ``dfe_i`` and ``dfe_q`` read zero while
``dfe_valid`` is low, as a metal-only change of 1.1 with its RTL and bench changes
as patches. Release 2.0 carries both in ``rtl/out_stage.sv`` and the locked bench,
and release 1.2 is built from its own commit.

When the check was written, the patched bench ran on 1.1's RTL, and eleven of the
twelve runs failed (``idle`` sends no sample and passed). In ``workload`` the first
fault was at cycle 1,490 (12,679.9 ns), with 568,226 faulty samples, and in
``txreset`` at cycle 1,490, with 20,794. Without the reset interval the check also
failed the patched RTL in ``txreset`` (cycle 12,273), which is why the interval is
exempt. The rule changes no valid sample, and the expected files of the patched
copy were equal to 1.1's, 31 of 31.

The four-state check (``make xcheck``) takes ``+check_data`` by default, with which it
also requires ``dfe_i`` and ``dfe_q`` to be known from the first rising edge with
``tx_rst_n`` low. 1.1's RTL, synthesized and final netlists fail it (833 unknown
samples from 110.6 ns), and 1.2's pass.

Clip filter across slot boundaries
----------------------------------

``model/tests/test_review_cases.py`` holds the second review's case 3 in two tests: a
peak at the last sample of a slot, whose correction must reach the first samples of
the channel's next slot, and a peak at the first sample of a slot, whose correction
must reach back over the previous slot's last samples. Both pass the synthetic slots
through the model's replay and runs and compare the sent samples with one 15-tap
filter over the whole stream, and both show that a filter cut at the boundary
differs there. ``model/tests/test_back_end.py`` compares whole frames the same way.

Continuous integration
----------------------

``make ci`` is the test command that runs on every landing. It stops at the first
failure, and passes only when it prints ``ci: every check passed``.

==============================  =============================================================
target                          what it runs
==============================  =============================================================
``model-test``                  the reference model's own tests
``cases-check``                 the bench's expected samples written again from the model,
                                equal to the committed ones
``compare-arithmetic``          Q14 against Q10 at the IFFT and the output port
``compare-arithmetic-fault``    the comparison's failure with Q6 factors
``unit``                        every unit bench (13)
``unit-twiddle-fault``          the twiddle bench's failure on a flipped Booth digit
``bench``                       sign-off's ``lock``, ``design`` and ``bench`` on the RTL
``bench-checks``                every bench run with the internal checks bound in
``bench-checks-fault``          the reset tree gate check's failure on a gate that closes one
                                edge early
``mutants``                     sign-off's ``coverage`` and ``mutants``
``ci-flow``                     the flow through global placement, with its checks of
                                unconstrained endpoints, unmatched constraints, macros and
                                supply pins in both modes
``equivalence``                 the placed netlist against the RTL
``early``                       sign-off's early checks on the placed DEF
``floorplan-check``             the floorplan and the placed design against the floorplan
                                targets
``unit-cells``                  cells by unit, with the IFFT's bound
``unit-cells-fault``            the count's failure on a bound under the IFFT's cells
``antenna-deck-fault``          the strict antenna deck's failure on a faulty layout
==============================  =============================================================

The derived macros have their own targets with the suffixes ``-2pass``, ``-135`` and
``-tall``. CI runs the tall derivative's lock, design and bench, the check of its
generated top and bench with their fault tests, the flow through global placement,
the equivalence, the early checks, the floorplan check and its fault test, and ``make
netlist-tall``, which compares its synthesized netlist with ``nizwa_tx``'s with the top
module renamed. For ``nizwa_tx_2pass`` and ``nizwa_tx_135``, whose RTL and netlists are
unchanged since their releases, CI checks the generated tops and benches, the lock and
design, the early checks on the synthesized netlists, and the netlists and floorplan
DEFs against the checksums of their releases in ``runs/released.sha256``. Their flows
through global placement, bench checks, coverage and mutants run in ``make
signoff-2pass`` and ``make signoff-135``, and the tall derivative's bench checks,
coverage and mutants in ``make signoff-tall``.
