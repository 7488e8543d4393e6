Verification
============

The design is verified at three levels: the reference model's own checks
(``model/tests``), a self-checking bench per unit (``tb/unit``), and the top-level
testbench (``tb/nizwa_tx_tb.sv``), which compares every output sample with the model.
The top-level bench was written from *Nizwa-TX interface* and this specification,
not from the RTL. Sign-off runs it on the RTL, measures coverage and draws mutants.
``make unit`` runs every unit bench, and a bench passes only when it prints ``UNIT PASS``.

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

In run r08 (commit 223ae57) every run passes in sign-off's ``bench``, and coverage is
98.9% of lines and 97.8% of branches.

Mutants
-------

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
are those of the table below, survivor 95 is now caught by the ``resets`` runs, and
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
                            ``hist_restore``, counting only edges that the    the slot is taken or restored
                            root gate and the stall let through               (unit interfaces, *reorder to
                                                                              window*)
==========================  ================================================  ===================================

Each survivor was applied by hand to a copy of ``rtl/``, and ``make bench-checks`` was
run with ``RTL_LIST`` naming the copy. Every run passes on the unmodified RTL.

======================================================  ===========================  ==========================================
survivor                                                failing runs                 first message
======================================================  ===========================  ==========================================
7, interleaver read enable stuck at 1                   idle, single, errors,        root clock gate open after 256 idle
(``mapper.sv:155``)                                     resets (both), staggered     cycles, opened by intlv, then memory
                                                                                     enabled after 256 idle cycles, u_intlv B
14, a credit pulse stuck at 1 in the root gate's        idle, single, errors,        root clock gate open after 256 idle
enable (``nizwa_tx.sv:305``)                            resets (both), staggered     cycles, opened by no listed condition
90, start inverted in the mapper's busy                 single, errors, resets       root clock gate open after 256 idle
(``mapper.sv:276``)                                     (both), staggered            cycles, opened by mapper
20, status synchronizer 13 without reset                resets (both)                ring_rst_n fell 0.05 ns ago, but reset
(``sync_cell.sv:13``)                                                                leaves 000000000 and synchronizers
                                                                                     001000000000000000 are not cleared
95, tx reset leaf 1 without its asynchronous            all twelve                   tx_rst_n fell 0.05 ns ago, but reset
assertion (``reset_tree.sv:51``)                                                     leaves 0...010 and request synchronizer
                                                                                     0 are released
96, pacing register loaded with 2 instead of 0 in       all but idle                 first input of a run 9 back-end cycles
the window's idle state (``window.sv:225``)                                          after the window took a frame's first
                                                                                     slot, not 7
======================================================  ===========================  ==========================================

Survivors 7, 14 and 90 keep the root gate, and for 7 the interleaver's read port,
active in idle. They cost power only, which the idle-power check measures on the
final netlist. Survivor 20 cannot reach a port under the specified resets. In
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
from three random starts and from all ones; all 24 items pass in run r10. The
project's own checks, run by ``make signoff`` on the final layout of run r10:

=====================  ==========================================================  ======
check                  figure                                                      result
=====================  ==========================================================  ======
``fanout``             worst 24 loads, counted through buffers and inverters       pass
``stage-depth``        shortest arithmetic stage 5.55 ns against 4.26 ns           pass
``clip-latency``       16 cycles from the interpolator to the ports, limit 26      pass
``xcheck``             no control output unknown after reset, on the RTL, the      pass
                       synthesized and the final netlist
``scan-flush``         9 chains, 7,492 flip-flops, each shifts at its length       pass
``idle-power``         idle 2.818 mW against sustained 26.233 mW, 10.74%           pass
``spares``             a diode by the first cell of each of 63 inputs; 494         pass
                       spares fixed, every input tied, no tie over 8 loads
``fill-timing``        every slack positive with the fill as grounded metal        pass
``antenna-deck``       the kit's antenna deck, made stricter, finds no marker      pass
``views``              12 of 12 hand-off views built and loaded                    pass
=====================  ==========================================================  ======

Run r11 ran the same checks on the 1.2 layout, with the four-state check covering
the sample outputs too, and every one passed with the figures above (idle power
10.74% of 26.239 mW); the record is ``runs/r11_release.rst``.

In run r07 the four-state check missed on the final netlist (``scan_out`` unknown
after reset, because the chains ended on flip-flops without a reset) and idle power
read 12.12%. Each check was seen to fail on a faulty copy of its input (``make
check-faults``, ``make scan-flush-fault``, ``make idle-power-fault``, ``make
views-fault``, ``make spares-fault``, ``make fill-timing-fault``, ``make
antenna-deck-fault``, ``make gds-fill-fault``).

Release 1.2: idle samples
-------------------------

Release 1.2 adds one output rule (*Nizwa-TX interface*, *DFE port*): ``dfe_i`` and
``dfe_q`` read zero whenever ``dfe_valid`` is low, from the first rising edge of
``tx_clk`` after ``tx_rst_n`` is asserted. The bench change in ``eco/idle_zero``
checks it at every falling edge of ``tx_clk`` in every run, from the first assertion
of ``tx_rst_n``, and skips the interval from each assertion to the next rising edge.
A run with a fault prints its first cycle and, at the end, the number of faulty
samples, and does not pass. The reference model has no cycles and does not change, so
``make idle-zero-cases`` makes the bench's expected files again in the patched copy and
compares them with 1.1's: 31 of 31 are equal.

``make idle-zero-bench-fault`` runs the copy's bench on 1.1's RTL. Eleven of the twelve
runs fail; ``idle`` sends no sample and passes. In ``workload`` the first fault is at
cycle 1,490 (12,679.9 ns) and 568,226 samples are faulty; in ``txreset`` the first is
at cycle 1,490 with 20,794 faulty. Without the reset interval the check also fails
the patched RTL in ``txreset`` (cycle 12,273), which is why the interval is exempt.
The ECO's sign-off configuration plants the same fault: it reverts the RTL patch in
the copy, and ``bench`` must fail.

With ``+check_data`` the four-state check (``make xcheck``) also requires ``dfe_i``
and ``dfe_q`` to be known from the first rising edge with ``tx_rst_n`` low. 1.1's
RTL, synthesized and final netlists fail it (833 unknown samples from 110.6 ns), and
the patched copy's RTL, its synthesized netlist and the ECO's netlist pass.

Clip filter across slot boundaries
----------------------------------

``model/tests/test_review_cases.py`` holds the second review's case 3 in two tests: a
peak at the last sample of a slot, whose correction must reach the first samples of
the channel's next slot, and a peak at the first sample of a slot, whose correction
must reach back over the previous slot's last samples. Both pass the synthetic slots
through the model's replay and runs and compare the sent samples with one 15-tap
filter over the whole stream, and both show that a filter cut at the boundary
differs there. ``model/tests/test_back_end.py`` compares whole frames the same way.
