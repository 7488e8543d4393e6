Verification
============

The design is verified at three levels: the reference model's own checks
(``model/tests``), a self-checking bench per unit (``tb/unit``), and the top-level
testbench (``tb/nizwa_tx_tb.sv``), which compares every output sample with the model.
The top-level bench was written from *Nizwa-TX interface* and this specification,
not from the RTL. Sign-off runs it on the RTL, measures coverage and draws mutants.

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
                   cycle of a transfer, from two random starts (seeds 1 and 2)
``depth``          depth written during the reset; 640 places run dry
``staggered``      header reads of other channels while the front end holds two
                   words of a data slot
=================  =============================================================

Results on commit d327de1 and later: every run passes in sign-off's ``bench``;
coverage is 98.9% of lines and 97.9% of branches.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 in control logic. After the
``staggered`` run and the status-clear check in ``errors`` were added, 27 of 30 and
18 of 20 are caught. The survivors below change no port in any run: a recording of
every output change over all twelve runs is identical to the unmutated design's.
They are listed, not hidden, and no test was written that pretends to catch them.

======================================================  =========================================
survivor                                                why no port shows it
======================================================  =========================================
``mapper.sv:155`` interleaver read enable stuck at 1    extra reads of the same word; power only
``nizwa_tx.sv:304`` a credit pulse stuck in the root    the root gate never closes; extra root
gate's enable                                           edges change no state; power only
``mapper.sv:276`` start inverted in the mapper's busy   the root gate stays open; power only
``sync_cell.sv:13`` one status synchronizer without     the ring's leaves hold reset through the
reset                                                   fourth edge, so the stage reloads 0 first
``reset_tree.sv:51`` a tx reset leaf without its        two status bits clear up to one cycle
asynchronous assertion                                  late; no capture can see it
======================================================  =========================================

The three power-only survivors are for the idle-power check to judge once it exists.

Gate level and the project's checks
------------------------------------

Sign-off's ``gatesim`` runs every bench run on the synthesized and the final netlist,
from three random starts and from all ones; all 24 items pass in run r07. The
project's own checks, run by ``make signoff`` on the final layout of run r07:

=====================  =========================================================  ======
check                  figure                                                     result
=====================  =========================================================  ======
``fanout``             worst 24 loads, counted through buffers and inverters      pass
``stage-depth``        shortest arithmetic stage 5.50 ns against 4.26 ns          pass
``clip-latency``       16 cycles from the interpolator to the ports, limit 26     pass
``xcheck`` (RTL)       no control output unknown after reset                      pass
``xcheck`` (netlist)   ``scan_out`` unknown after reset: chains end on flip-flops  miss
                       without a reset
``scan-flush``         9 chains, 7,208 flip-flops, each shifts at its length      pass
``idle-power``         idle 3.069 mW against sustained 25.325 mW, 12.12%           miss
=====================  =========================================================  ======

Each check was seen to fail on a faulty copy of its input (``make check-faults``,
``make scan-flush-fault``, ``make idle-power-fault``).

Listed misses
-------------

``model/tests/test_review_cases.py`` holds the second review's case 3: a peak at the
last sample of a slot must be corrected on the first samples of the channel's next
slot. The design keeps no filter state across slots, so the test fails; it is marked
as an expected failure, and pytest reports an error if it ever passes.
