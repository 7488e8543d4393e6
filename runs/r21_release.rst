r21: release 2.8 run, ``nizwa_tx`` with bounded tree spans, from fresh clones
==============================================================================

Release 2.7's ``nizwa_tx`` layout left 8 nets over their glitch noise limits at slow
and 3 at fast, more than the figures of 4 and 2 that release 2.5 had stated, so its
noise check failed (run r20). Release 2.8 mends the cause in ``nizwa_tx``'s flow
settings (commit c49a559) and lays out and signs off ``nizwa_tx`` again. The trials x23
to x37 chose the settings in scratch clones. Run r21 built the layouts in two fresh
clones of c49a559 beside the locked limits, each with an empty ``build/``, and kept
every exit status (parts a and b, below).

The cause
---------

Of the 8 nets over at slow on 2.7, 7 were clock tree nets and one a ``scan_en`` net.
Six of the tree nets were 843 to 1,220 um long, of 110 to 155 fF, held through 0.8 to
1.3 kohm of which the ``sg13g2_inv_16`` or ``buf_16`` driver gave 0.27 kohm, so no size
of the driver held them. Most had cells on both sides of the delay strip
``u_ifft_dly`` (266.88 to 1,051.36 um wide, 593.46 to 657.82 um high), which stops
north-south routing below Metal5, so the router took them round the strip's end:
``clknet_4_8__f__00377_`` drives five leaf inverters above the strip and two below it
from (864, 680), 1,122 um of wire. ``clknet_1_0_0_ring_clk`` is a point-to-point trunk
of 843 um. After the tree step 19 tree nets had a load across the strip from their
driver (a probe of the 2.7 database). The seventh tree net, ``clknet_leaf_1__00404_``,
is a leaf net of 8 fF behind an ``sg13g2_inv_2``. A split of the long nets after the
tree is built unbalances the tree (run r20, part a).

Trials
------

Each a scratch clone of ``nizwa_tx``'s settings on commit b249812 with the change, its
layout to the GDS, then ``make crosstalk-extraction noise`` (nets over at slow / fast)
and ``make idle-power``; x23, x34 and x37 also ``make signoff-analysis crosstalk``.
``cts_buffer_distance`` is the new setting, the tree builder's longest way between two
cells of the tree. Figures in ns and mW.

=====  ==============================================  ==========================================
run    change                                          result
=====  ==============================================  ==========================================
x23    buffer distance 200 um                          0 / 0; window +0.344, +0.181 / +0.016;
                                                       idle 1.602 mW, over 1.50: the always-on
                                                       ``tx_clk`` tree has 88 buffers and
                                                       inverters against 45, padded to the later
                                                       gated sinks, 0.691 mW against 0.510
x24    160 um                                          3 / 1
x25    200 um and a smaller capacitance share for      stopped by hand: the tree step's report
       new tree cells                                  was x23's, so the option changed nothing
x26    the grade with 200 um                           8 / 3 against 9 / 4, on a limit table
                                                       simulated again for its new receiver
                                                       ``sg13g2_nand2_2`` (not committed)
x27    the two-pass derivative with 200 um             26 / 8 against 15 / 6
x28    240 um                                          2 / 1; idle 1.644 mW
x29    200 um on the trees behind the clock gates      stopped after the tree step: the trees
       alone, built first, then the clock ports'       built apart left ``tx_clk`` 1,363 ps of
       trees without it                                skew
x30    300 um                                          post-route repair stopped with one setup
                                                       miss after eight rounds
x31    400 um                                          3 / 0; idle 1.572 mW
x32    200 um, glitch repair of the gated trees        3 / 0; idle 1.505 mW
       alone (``glitch_clock_sizing gated``)
x33    x29 without the root gate's tree in the first   stopped after the tree step: 2,554 ps of
       build                                           skew
x34    400 um, gated sizing                            3 / 0; idle 1.439 mW; window hold at
                                                       fast -0.004 (func) and -0.013 (shift) on
                                                       scan links into ``u_ifft_dly.dout_q``
x35    300 um, gated sizing                            4 / 2; idle 1.390 mW; window setup -0.076
x36    240 um, gated sizing                            1 / 1; idle 1.514 mW
x37    x34 with post-route hold repair to 0.12 ns      3 / 0; idle 1.439 mW; window +0.303,
                                                       +0.242 / +0.019; taken for release 2.8
=====  ==============================================  ==========================================

The bound deepens the tree, and the always-on part of the ``tx_clk`` tree, which feeds
the clock gates and the always-on registers, is padded with chains of small buffers to
the gated sinks' later arrival, so every bound costs idle power. Sizing only the gated
trees saved 0.097 mW at 200 um (x23 against x32). The figures do not fall steadily with
the bound, since each bound gives another tree and placement; 400 um is the one that met
the idle bound, the window target and the stated noise together. The rc files of the
first trial script recorded the exit status of ``date`` rather than of make, so x30's
stop was read from its log; later trials took the status of make. Stopping x25 by its
process group also stopped the first x23 and x24 layouts, which were started again. x33
was started again once the root gate's instance name in its list was corrected. x37's
first analysis stopped on a content stamp that its idle power run, started beside it in
the same build folder, was writing; its analysis and crosstalk table were run again
after the idle power run, and the figures above are those.

Part a
------

Commit c49a559, in a fresh clone. A first start of the script was stopped by hand at
00:21, about a minute in, because it would have run the analyses and the sign-off in one
build folder side by side; the clone and its build folder were made again, and the
analyses moved to part b.

=======================================  =======  =======  =============================
step                                     started  ended    make's exit status
=======================================  =======  =======  =============================
``make gds`` (each level, side by side)  00:21    00:27    0, 0, 0, 0
``make release-compare``                 00:27    00:28    2: ``nizwa_tx``'s final DEF
                                                           and GDS differ from 2.7's, the
                                                           other 14 files are equal
``make signoff`` (``--record``)          00:28    01:07    0
=======================================  =======  =======  =============================

With ``runs/released.sha256`` renewed for ``nizwa_tx``'s final DEF and GDS, ``make
release-compare`` on part a's build passed (16 files equal), and ``make doc-picture``
wrote ``doc/routed.png`` from it.

Sign-off gave SIGNOFF OPEN on TM2.c alone (TopMetal2's global density, which the chip
owns), with every goal passing, and every project check and fault test of the make
passed:

::

    SIGNOFF OPEN nizwa_tx (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

Its project checks: fanout worst 24; the shortest stage 5.289 ns; idle power 1.439 mW
(6.37% of sustained), 1.255 mW after the tree (5.96%); timing with fill +0.699 / +0.122
ns setup / hold; 9 scan chains of 7,340 flip-flops flushed; 546 spares in 42 clusters;
12 of 12 views; the stricter antenna deck without a marker.

Part b
------

Commit c49a559, in a second fresh clone.

=======================================  =======  =======  =============================
step                                     started  ended    make's exit status
=======================================  =======  =======  =============================
``make gds``                             00:21    00:25    0
``final.def``, ``final.v`` and GDS       00:26    00:26    equal to part a's (``cmp`` 0,
digest against part a's                                    digest f56759d69535ac0a on both)
``make signoff-analysis``                00:26    00:31    0
``make crosstalk``                       00:31    00:32    0 (noise HELD: 3 and 0 against
                                                           the stated 4 and 2)
``make current-density``                 00:32    00:34    0
``make idle-power``                      00:34    00:48    0
``make power-breakdown``                 00:48    00:49    0
=======================================  =======  =======  =============================

``make noise`` with the new stated figures (3 and 0) on part b's build gave ``noise:
HELD, 3 nets over their limits at slow and 0 at fast, within the stated 3 and 0``.

The three nets over at slow are tree nets: ``clknet_5_1__f__00371_`` (55 mV over; its
driver below the strip, one of its three leaf inverters above it, 676 um of wire),
``clknet_4_0_0_ring_clk`` (4 mV; one load across the strip's west end) and the leaf net
``clknet_leaf_1__00373_`` (31 mV; 10.5 fF behind an ``sg13g2_inv_2``, which glitch
repair does not size). The first two lie within the 400 um bound by the straight way.

Against release 2.7
-------------------

======================================  ======================
figure (r21, release 2.7 in brackets)   ``nizwa_tx`` 2.8 (2.7)
======================================  ======================
standard-cell area, um²                 996,889 (993,580)
tree cells                              1,962 (1,894)
setup, ``func`` at slow, ns             +0.881 (+0.844)
hold at fast, ns                        +0.096 (+0.085)
port skew, ps                           152 (264)
workload power, mW                      22.33 (22.13)
idle power, mW                          1.439 (1.393)
window setup at slow, ns                +0.303 (+0.347)
window hold at slow, ns                 +0.242 (+0.124)
window hold at fast, ns                 +0.019 (+0.016)
estimate, port registers from mean, ns  0.363 (0.453)
nets over the noise limit, slow         3 (8)
nets over the noise limit, fast         0 (3)
current density, grid and signal        14.6% and 9.5% (18.3% and 9.4%)
======================================  ======================

The window figures are the worst of both modes. ``scripts/stated_figures.txt`` takes
``nizwa_tx``'s 3 and 0 nets.

Not run or not judged
---------------------

- The grade and the two-pass derivative were not laid out again: the bound at 200 um
  left them 8 and 26 nets over (x26, x27), and no other bound was tried on them.
- ``nizwa_tx``'s three nets over are not mended: the bound counts the straight way and
  not the way round the strip, and leaf nets are not sized by glitch repair.
- The noise check's fault tests (``make noise-fault``, ``crosstalk-fault``) were not run
  again; their code did not change since run r20.
