r20: release 2.7 run, glitch splits round the macros, from fresh clones
=======================================================================

Release 2.6's layouts left more nets over their glitch noise limits than the figures
that releases 2.5 and 2.2 had stated, and the two-pass derivative's crosstalk window
figure fell from release 2.2's. Release 2.7 holds each level to its stated figure in
``make crosstalk`` and ``make noise`` (``scripts/stated_figures.txt``), mends the cause
in the glitch repair, and lays out and signs off all four macros again. The trials x11
to x22 chose the settings in scratch clones. Run r20 built the layouts in three fresh
clones beside the locked limits, each with an empty ``build/``, signed them off one at
a time and kept every exit status (parts a to c, below).

The checks against the 2.6 layouts
-----------------------------------

Before the mend, the tables of commit 82f73a3 ran on the release 2.6 layouts (the
working build, whose final DEFs are equal to ``runs/released.sha256`` of 2.6; the
two-pass derivative's and the tall derivative's were rebuilt first, since their
content stamps had new inputs, and came out equal). Each level fails:

=====================  ======================================================================
level                  verdict on its 2.6 layout
=====================  ======================================================================
``nizwa_tx``           ``noise: FAIL, 24 nets over their limits at slow and 17 at fast, more
                       than the stated 4 and 2``
``nizwa_tx_135``       ``noise: FAIL, 25 nets over their limits at slow and 16 at fast, more
                       than the stated 12 and 5``
``nizwa_tx_tall``      ``noise: FAIL, 1 nets over their limits at slow and 0 at fast, more
                       than the stated 0 and 0``
``nizwa_tx_2pass``     ``crosstalk: FAIL, window slack -1.230 ns under the stated -0.271 ns,
                       func slow setup``, and so for slow hold (-0.420 and -0.425 ns
                       against -0.329 ns) and fast hold (-0.169 and -0.172 ns against
                       -0.154 ns) in both modes; its noise is held (169 and 23 nets, as
                       stated)
=====================  ======================================================================

``make noise-fault crosstalk-fault`` on ``nizwa_tx``'s 2.6 layout passed: the noise table
failed on the raised extraction held to the clean run's 24 and 17 nets (``25 nets
over ... more than the stated 24 and 17``) and both tables on a stated file without the
level's figure.

The cause
---------

Of ``nizwa_tx``'s 24 nets over at slow on 2.6, 19 have a load across a macro from their
driver, by the test that the flow now makes (``round_macro`` in
``flow/glitch_nets.tcl``), with 573 to 1,290 um of wire each; the macro that most of them meet is the delay
strip ``u_ifft_dly`` (266.88 to 1051.36 um wide and 64 um high, in the core's middle). The macros block Metal2 to Metal4 and their supply stripes Metal5, so
such a net is routed round the macro's end: the scan enable net ``glitch_net15987``
runs 851 um between a ``sg13g2_buf_16`` at (826.08, 714.42) and its one load at
(824.64, 514.08), with 2.49 kohm of wire resistance, and the clock net
``clknet_4_8__f__00377_`` 864 um. Glitch repair set a split's buffer halfway on the
straight line between driver and loads, on the strip, and legalization moved it beside
one end of the wire (``DPL-9537``: ``glitch_buffer16243`` by 202.5 um), so the split
shortened nothing. Post-route repair ended its three rounds with 20 nets still to
split, 15 of them among the 17 data nets over the limit (18 still to split on the
grade and 4 on the tall derivative, whose strip runs the other way). The 7 clock nets
over are tree nets, 5 of them across a macro, which repair only sized, never split.

Trials
------

All in scratch clones, each level's layout to the GDS, then ``make crosstalk-extraction``
and ``make noise`` (nets over at slow / fast); the two-pass derivative also with
``make signoff-analysis`` and ``make crosstalk``. Figures in ns.

=====  ==============================================  ==========================================
run    change (each on the one before, unless said)    result
=====  ==============================================  ==========================================
x11    ``glitch_route_passes`` 6 and ``eco_rounds``    ``nizwa_tx`` 18 / 10, grade 25 / 16, tall
       6; the two-pass derivative with the crosstalk   1 / 0: the repairs still left 14, 19 and 1
       repair, local ties and glitch repair of its     nets to split after six rounds; the
       data nets, its trees left alone                 two-pass analysis was stopped by hand
x12    a split that lands on a macro sets its buffer   ``nizwa_tx`` 17 / 10, grade 19 / 13, tall
       past the halo on the loads' side                0 / 0; two-pass window +0.119, +0.100 /
                                                       +0.044, 25 / 13 nets, sign-off setup
                                                       +0.846, hold +0.086, idle 1.474 mW
x13    the buffer halfway along the way round the      ``nizwa_tx``'s post-route repair stopped
       macro; tree nets that go round a macro split    with 12 slew misses after six rounds; the
       where no size holds them                        grade's run was stopped by hand
x14    a place left in a halo moves past its nearest   ``nizwa_tx`` 10 / 1, grade 7 / 2, tall
       edge (x13's moved it past the far one, beside   0 / 0; two-pass window +0.214, +0.092 /
       the earlier buffer)                             +0.041, 16 / 9 nets, sign-off setup
                                                       +0.876, hold +0.091
x15    ``glitch_route_passes`` 10, ``eco_rounds`` 8    ``nizwa_tx`` 8 / 0, repair left nothing to
                                                       split
x16    x15 with 6 kohm per pF of wire on ``nizwa_tx``  post-route repair stopped: window setup
                                                       -0.275 after eight rounds
x17    x15 with a 15 ps time constant on ``nizwa_tx``  post-route repair stopped: 6 slew misses
                                                       and window setup -0.063
x18    x15 with splits from 45 fF on ``nizwa_tx``      3 / 0, window setup +0.039 after repair
x19    x18 with a 20 ps time constant on ``nizwa_tx``  2 / 0, window setup +0.355 after repair;
                                                       taken for release 2.7
x20    the grade at 30f5672 without the tree-net       9 / 4, idle 1.666 mW (x14's grade with
       splits (after part a, below); x21, with         the splits: 1.844 mW, over 1.725 mW)
       gated sizing, was stopped by hand
x22    ``nizwa_tx`` with the splits of tree nets       post-route repair stopped: one setup miss
       below the clock gates alone                     after eight rounds
=====  ==============================================  ==========================================

Idle power of the trials with tree-net splits: ``nizwa_tx`` 1.467 mW (x15), the tall
derivative 1.474 mW (x14, gated sizing), the two-pass derivative 1.477 mW (x14, no
tree net split). x13 to x19 split the tree nets that go round a macro; part a showed
what that does to the trees' balance.

Part a
------

Commit 30f5672, in ``/work`` beside the locked limits. The four layouts were built side
by side, then the analyses began beside the two-pass derivative's sign-off.

=======================================  =======  =======  =============================
step                                     started  ended    make's exit status
=======================================  =======  =======  =============================
``make gds`` (each, side by side)        17:12    17:21    0, 0, 0, 0
``make released-check``                  17:20    17:21    0 (netlists and floorplans
                                                           equal to 2.6's)
``make signoff-analysis``                17:21    17:29    0
``make crosstalk``                       17:29    17:32    2
``make signoff-2pass`` (``--record``)    17:21    18:45    0
=======================================  =======  =======  =============================

``nizwa_tx``'s crosstalk table failed on the trees: the tree nets that go round a
macro had been split after the tree was built, and the registers on port paths came
1.290 ns (``ring_clk``) and 0.578 ns (``tx_clk``) from their mean at slow, without
crosstalk, against the 0.500 and 0.255 ns window; window hold at fast was -0.002 ns.
The analyses and the script's later sign-offs were stopped by hand at 17:33: the
script was held, and once the two-pass make had ended (18:45) it was let go to record
that make's exit status (at 18:47) and ended by hand with the sign-off that it had
just begun, two seconds in. Commit 7aa7d9d leaves the trees unsplit on every level.
The two-pass derivative sizes no tree net, so its layout does not depend on that
setting, and part b built it again
equal. Its sign-off is part a's:

::

    SIGNOFF OPEN nizwa_tx_2pass (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Part b
------

Commit 7aa7d9d, in a fresh clone.

=======================================  =======  =======  =============================
step                                     started  ended    make's exit status
=======================================  =======  =======  =============================
``make gds`` (each, side by side)        17:34    17:49    0, 0, 0, 0
two-pass ``final.def``, ``final.v`` and  17:49    17:49    equal to part a's (``cmp`` 0,
GDS digest against part a's                                digest 2d5d016d004b5948 on both)
``make released-check``                  17:49    17:49    0
``make signoff-analysis``, then          17:49    18:00    0, 2 (noise check), 0
``crosstalk``, ``current-density``
the same for the tall derivative         18:00    18:10    0, 2 (noise check), 0
the same for the grade                   18:10    18:21    0, 0, 0
the same for the two-pass derivative     18:21    18:32    0, 0, 0
=======================================  =======  =======  =============================

The tall layout left one scan enable net, ``glitch_net13951`` (59.3 fF, just under the
split threshold of 60 fF), 5 mV over its limit at slow (474 against 469 mV), against
its stated figure of none. The script was stopped by hand at 18:12, before its
sign-offs, and commit 3fb766e gives the tall derivative ``nizwa_tx``'s thresholds
(its netlist is ``nizwa_tx``'s). That commit changes only the tall derivative's
settings file (and documents), so the grade's and ``nizwa_tx``'s layouts of part b
stand and their sign-offs ran in part b's clone (part c's script).

Part c
------

Commit 3fb766e, in a fresh clone: the tall layout and its analyses, then the sign-offs
one at a time, the grade and ``nizwa_tx`` in part b's clone.

=======================================  =======  =======  =============================
step                                     started  ended    make's exit status
=======================================  =======  =======  =============================
``make gds-tall``                        18:12    18:17    0
``make released-check``                  18:17    18:19    0
``make signoff-analysis-tall``, then     18:19    18:28    0, 0, 0
``crosstalk-tall`` and
``current-density-tall``
``make signoff-135`` (``--record``,      18:45    19:29    0
part b's clone)
``make signoff-tall`` (``--record``)     19:29    20:12    0
``make signoff`` (``--record``, part     20:12    21:04    0
b's clone)
=======================================  =======  =======  =============================

The four sign-offs (the two-pass derivative's in part a) gave SIGNOFF OPEN on TM2.c
alone (TopMetal2's global density, which the chip owns), with every goal passing, and
every project check and fault test of each make passed:

::

    SIGNOFF OPEN nizwa_tx_2pass (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN nizwa_tx_135 (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN nizwa_tx_tall (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN nizwa_tx (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

Their project checks: fanout worst 24 on each; the shortest stage 5.50, 4.81, 4.50 and
5.28 ns (``nizwa_tx``, two-pass, grade, tall); idle power 1.393, 1.474, 1.666 and
1.474 mW (6.22%, 4.72%, 6.48% and 6.56% of sustained); timing with fill +0.602 /
+0.105, +0.640 / +0.112, +0.342 / +0.102 and +0.435 / +0.110 ns setup / hold; 9 scan
chains of 7,340, 8,784, 7,339 and 7,340 flip-flops flushed; 546, 715, 546 and 494
spares; 12 of 12 views; the stricter antenna deck without a marker.

Against release 2.6
-------------------

======================================  ======================  ======================  ======================  ======================
figure (r20, release 2.6 in             ``nizwa_tx``            two-pass                grade                   tall
brackets)                               2.7 (2.6)               2.7 (2.6)               2.7 (2.6)               2.7 (2.6)
======================================  ======================  ======================  ======================  ======================
standard-cell area, um²                 993,580 (983,668)       1,177,248 (1,106,338)   986,150 (985,941)       992,858 (981,814)
setup, ``func`` at slow, ns             +0.844 (+0.796)         +0.909 (+0.813)         +0.351 (+0.350)         +0.646 (+0.779)
hold at fast, ns                        +0.085 (+0.070)         +0.086 (+0.086)         +0.072 (+0.088)         +0.082 (+0.089)
workload power, mW                      22.13 (22.01)           30.71 (30.62)           25.38 (25.39)           22.19 (22.07)
idle power, mW                          1.393 (1.382)           1.474 (1.483)           1.666 (1.666)           1.474 (1.474)
window setup at slow, ns                +0.347 (+0.354)         +0.175 (-1.230)         +0.262 (+0.296)         +0.152 (+0.346)
window hold at slow, ns                 +0.124 (+0.147)         +0.104 (-0.425)         +0.169 (+0.174)         +0.237 (+0.252)
window hold at fast, ns                 +0.016 (+0.025)         +0.042 (-0.172)         +0.035 (+0.022)         +0.036 (+0.032)
nets over the noise limit, slow         8 (24)                  15 (169)                9 (25)                  0 (1)
nets over the noise limit, fast         3 (17)                  6 (23)                  4 (16)                  0 (0)
======================================  ======================  ======================  ======================  ======================

The window figures are the worst of both modes. The standard-cell area grows by the
crosstalk repair's and the glitch repair's cells. The earlier figures are run r19's.
Current density, worst share of the LEF's average limit, grid and signal nets:
``nizwa_tx`` 18.3% and 9.4%, the two-pass derivative 15.3% and 9.8%, the grade 16.0%
and 8.0%, the tall derivative 16.0% and 9.5% (r19: 18.4% and 9.0%, 19.6% and 8.5%,
15.9% and 8.1%, 14.7% and 9.5%).

The stated figures in ``scripts/stated_figures.txt`` take the bettered ones: the
two-pass derivative's window target itself and 15 and 6 nets, the grade's 9 and 4.
``nizwa_tx`` keeps 4 and 2, which its 2.7 layout misses.

Not run or not judged
---------------------

- ``nizwa_tx``'s noise check fails on its 2.7 layout (8 and 3 nets over against the
  stated 4 and 2); ``make crosstalk`` exits 2 on it alone.
- Power by unit (``make power-breakdown``) was not run on the 2.7 layouts; the
  integration notes' clock latency tables by macro, metal densities and strap currents
  stay release 2.6's, and only the port registers' clock arrivals are given for 2.7.
- The tree nets that go round a macro are not split (part a); splitting only those
  below the clock gates left a setup miss (x22).
