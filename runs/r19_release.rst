r19: release 2.6 run, the standard's frame, from fresh clones
==============================================================

Release 2.6 changes the RTL of every macro: the frame of IEEE Std 802.15.4g-2012 for
option 1, the clip noise at a rounding tie, and the register fanout counted over all
outputs with scan stitching that copies a flip-flop at the limit. Run r19 built the
four new layouts and signed them off in four parts, parts a to c each one script in a
fresh clone of its commit beside the locked limits, with an empty ``build/``, keeping
every exit status. Parts a and b were stopped by hand, and part c ended with the stop
of its session during the two-pass derivative's make; part d ran that make again in
part c's clone and build (below). Release 2.6 is the layouts of parts b and c, which
are equal to each other and to ``runs/released.sha256``.

====  ========  ============================================================================
part  commit    what it built and checked
====  ========  ============================================================================
a     4f2cbf8   the four layouts side by side, then ``nizwa_tx``'s sign-off and the analyses;
                stopped by hand
b     13ad31a   the four layouts against the checksums of run x9 (``make release-compare``),
                the analyses of all four, and ``nizwa_tx``'s sign-off; stopped by hand
c     25d8a3a   the four layouts side by side, the four sign-offs one at a time, and the
                checksums; ended with its session in the fourth sign-off
d     25d8a3a   the two-pass sign-off again in part c's clone and build, then the checksums
====  ========  ============================================================================

Part a
------

=======================================  =======  =======  =============================
step                                     started  ended    make's exit status
=======================================  =======  =======  =============================
``make gds`` (each, side by side)        04:24    04:30    0, 0, 0; 2 for the grade
``make signoff`` and the analyses        04:30    04:34    stopped by hand
=======================================  =======  =======  =============================

The grade's detailed routing stopped on an overlap (DPL-0033): glitch repair had grown
``input_buffer_tx_rst_n`` to ``sg13g2_buf_8`` over ``input_diode_tx_clk``, which clock
tree building moves beside the ``tx_clk`` root after placement, into the room that
placement leaves east of the buffer. ``nizwa_tx``'s fanout check, the first of its
final checks, failed:

::

    scan stitch: gen_clip\[0\].u_clip.line_q\[4\]\[0\]$_DFF_P_ drives 24 loads and has no reset, so it stays over 24 with its chain link
    fanout: FAIL, 1 of 7421 registers over 24 loads, worst 25 at gen_clip[0].u_clip.line_q[4][0]$_DFF_P_

The tie rounding read the sample's low bit in 18 more places. The part was stopped
by hand at 04:34. Commit b7440e8 gives each clip filter a parity register of its own,
and commit 9df3e85 lets glitch repair grow a fixed cell only into the room free up to
the next fixed cell of its row. Run x9 built the four layouts of 9df3e85 in the
working build: fanout worst 24 on each, setup after the last repair +0.356, +0.786,
+0.307 and +0.359 ns (``nizwa_tx``, two-pass, grade, tall), idle power 1.382, 1.483,
1.666 and 1.474 mW. The new netlists put glitch-sensitive nets on receivers that the
noise limit table did not hold (``sg13g2_nor3_1`` A first), so ``make noise-limits``
simulated it again, and commit 13ad31a took the table and run x9's checksums.

Part b
------

=======================================  =======  =======  =============================
step                                     started  ended    make's exit status
=======================================  =======  =======  =============================
``make release-compare``                 04:58    05:14    0 (16 of 16 files equal)
``make signoff-analysis`` (main, 135,    05:14    05:47    0, 0, 0, 0
tall, 2pass)
``make crosstalk`` (each)                05:20    05:48    2, 2, 2, 2 (noise check)
``make current-density`` (each)          05:22    05:51    0, 0, 0, 0
``make signoff`` (``--record``)          05:14    05:56    2 (stage-depth check)
``make signoff-135``                     05:56    05:59    stopped by hand
=======================================  =======  =======  =============================

``nizwa_tx``'s sign-off gave SIGNOFF OPEN on TM2.c alone, with every goal passing,
and every final check and fault test passed but one:

::

    stage depth: unsorted register gen_clip[0].u_clip.parity_i$_DFF_P_ (0 rows)
    stage depth: unsorted register gen_clip[0].u_clip.parity_q$_DFF_P_ (0 rows)
    stage depth: FAIL, 0 stages under 4.255 ns, 2 unsorted registers, 0 other faults

The check knew no stage of the new parity registers. Commit 25d8a3a sorts them as
delay copies beside ``copy_i`` and ``copy_q``, and the check then passed on all four
layouts of run x9. The part was stopped by hand in the grade's sign-off, at 05:59, so
that every sign-off would run at the mended commit.

Each ``make crosstalk`` exits 2 on the glitch noise check alone. The analyses of part
b hold for the released layouts, which part c rebuilt equal.

Part c
------

=======================================  =======  =======  =============================
step                                     started  ended    make's exit status
=======================================  =======  =======  =============================
``make gds`` (each, side by side)        05:59    06:05    0, 0, 0, 0
``make signoff`` (``--record``)          06:04    06:52    0
``make signoff-135`` (``--record``)      06:52    07:40    0
``make signoff-tall`` (``--record``)     07:40    08:36    0
``make signoff-2pass`` (``--record``)    08:36    --       ended with the session
``make release-compare``                 --       --       not reached
=======================================  =======  =======  =============================

The three sign-offs that ended gave SIGNOFF OPEN on TM2.c alone (TopMetal2's
global density, which the chip owns), with every goal passing, and every project
check and fault test of each make passed. In the two-pass derivative's make, the
sign-off command had ended (the fourth line below) when the session stopped, which
ended its project checks and fault tests and the script. The lines are the sign-off
command's verdicts:

::

    SIGNOFF OPEN nizwa_tx (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN nizwa_tx_135 (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN nizwa_tx_tall (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN nizwa_tx_2pass (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Part d
------

Part d ran in part c's clone of 25d8a3a and its ``build/``, so that make rebuilt
nothing of the layouts: their content stamps were unchanged, and the make went
straight to the sign-off command.

=======================================  =======  =======  =============================
step                                     started  ended    make's exit status
=======================================  =======  =======  =============================
``make signoff-2pass`` (``--record``)    10:25    11:26    0
``make release-compare``                 11:26    11:27    0 (16 of 16 files equal)
``make power-breakdown-2pass``           12:05    12:06    0
=======================================  =======  =======  =============================

The sign-off command gave the same verdict and the same figures as in part c, and
its ``--record`` wrote the same rows into ``runs/signoff.csv``:

::

    SIGNOFF OPEN nizwa_tx_2pass (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Every project check and fault test of the make passed: fanout worst 24, the shortest
stage 5.119 ns against 4.255 ns, the clip chain 30 cycles against 48, no unknown after
reset, 9 scan chains of 8,784 flip-flops flushed, idle power 1.483 mW (4.76% of
31.124 mW sustained), 715 spares in 55 clusters and 63 of 63 input diodes, timing with
fill +0.498 ns setup and +0.096 ns hold, 12 of 12 views loaded, and the stricter
antenna deck without a marker. ``make release-compare`` compared the four layouts of
the build with ``runs/released.sha256``, which part c's own layouts are.

Against the earlier releases
----------------------------

=====================================  ==============  ==============  ==============  ==============
figure (r19, the earlier release in    ``nizwa_tx``    two-pass        grade           tall
brackets)                              2.6 (2.5)       2.6 (2.2)       2.6 (2.5)       2.6 (2.5)
=====================================  ==============  ==============  ==============  ==============
synthesized cells                      45,781          56,894          45,264          45,781
                                       (45,311)        (56,482)        (44,979)        (45,311)
standard-cell area, um²                983,668         1,106,338       985,941         981,814
                                       (963,452)       (1.1011e6)      (976,791)       (962,100)
setup, ``func`` at slow, ns            +0.796          +0.813          +0.350          +0.779
                                       (+0.731)        (+0.889)        (+0.363)        (+0.879)
hold at fast, ns                       +0.070          +0.086          +0.088          +0.089
                                       (+0.077)        (+0.078)        (+0.084)        (+0.087)
workload power, mW                     22.01           30.62           25.39           22.07
                                       (21.83)         (30.77)         (25.40)         (21.48)
idle power, mW                         1.382           1.483           1.666           1.474
                                       (1.401)         (1.331)         (1.729)         (1.366)
scan flip-flops                        7,340           8,784           7,339           7,340
                                       (7,285)         (8,728)         (7,285)         (7,285)
window setup at slow, ns               +0.354          -1.230          +0.296          +0.346
                                       (+0.120)        (-0.271)        (+0.211)        (+0.282)
window hold at fast, ns                +0.025          -0.172          +0.022          +0.032
                                       (+0.021)        (-0.154)        (+0.009)        (+0.052)
nets over the noise limit at slow      24              169             25              1
                                       (4)             (184)           (12)            (0)
current density, grid and signal       18.4%, 9.0%     19.6%, 8.5%     15.9%, 8.1%     14.7%, 9.5%
=====================================  ==============  ==============  ==============  ==============

The earlier figures are from runs r18 (2.5), r14 and r17 (two-pass 2.2). The two-pass
figures are part d's. The new
frame adds about 240 cells in the mapper and a few in the front end, the window and
the clip passes; scan stitching adds one copied flip-flop to ``nizwa_tx`` and the tall
derivative. The noise check misses on every layout with more nets over than before;
the repair settings are release 2.5's (*Nizwa-TX specification*, *Glitch noise*).

Not run or not judged
---------------------

- The noise check fails on all four layouts (``make crosstalk`` exits 2 on it alone).
- The two-pass derivative builds without the crosstalk and glitch repairs and misses
  the crosstalk window target.
- The comparisons with releases 2.0, 2.1 and 2.2 were not run, since the RTL changed.
