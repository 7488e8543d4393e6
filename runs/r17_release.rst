r17: crosstalk and current density of the four released macros, from a fresh clone
===================================================================================

One script ran these makes in a fresh clone of commit 8885d07, placed beside the
locked limits so that sign-off's lock check applied, with an empty ``build/``, and
kept each exit status. No make was stopped by hand. After the release comparison the
four macros were analysed side by side, each in its own sequence of makes. No layout
changed, so no macro was signed off again.

=======================================  =======  =======  =============================
step                                     started  ended    make's exit status
=======================================  =======  =======  =============================
``make release-compare``                 11:31    11:45    0
``make signoff-analysis`` (each level)   11:45    11:58    0, 0, 0, 0
``make crosstalk`` (each level)          11:55    11:59    2, 2, 2, 2 (targets missed)
``make current-density`` (each level)    11:57    12:02    0, 0, 0, 0
``make views``, ``make clock-report``    11:59    12:06    0 each
(each level)
``make crosstalk-fault``                 12:06    12:06    0
``make noise-fault``                     12:06    12:06    0
``make current-density-fault``           12:06    12:06    0
=======================================  =======  =======  =============================

The levels are ``nizwa_tx`` (release 2.1), ``nizwa_tx_2pass`` (2.2), ``nizwa_tx_135``
(2.3) and ``nizwa_tx_tall`` (2.4), in that order where four figures are given.
``make release-compare`` built all four to their GDS and found the 16 files equal to
``runs/released.sha256``, so the analyses read the released layouts. Each
``make crosstalk`` exits 2 because its window slack is negative and its noise check
fails on every macro (below). ``make signoff-analysis`` is sign-off's own ``slack``
and ``ir`` checks of the layout (``signoff run --only slack,ir``), whose timing facts
and current files the analyses read, and each passed.

Crosstalk timing
----------------

Window figure and estimate beside sign-off's slack, in ns. Each is the worst
endpoint's sign-off slack less its delta, over the extraction without fill and the one
with fill, whichever is worse (the window figure's worst was with fill everywhere, the
estimate's without).

=====================  ==========  ==========  ==========  ==========
check, mode            nizwa_tx    2pass       135         tall
=====================  ==========  ==========  ==========  ==========
setup, func, slow
  sign-off             +0.738      +0.889      +0.397      +0.812
  window               -0.556      -0.271      -0.337      -0.338
  estimate             -0.232      +0.034      -0.395      -0.225
hold, func, slow
  sign-off             +0.231      +0.246      +0.223      +0.233
  window               -0.265      -0.329      -0.198      -0.374
  estimate             -0.224      -0.501      -0.193      -0.192
hold, func, fast
  sign-off             +0.084      +0.078      +0.085      +0.084
  window               -0.131      -0.154      -0.110      -0.156
  estimate             -0.109      -0.239      -0.100      -0.084
setup, shift, slow
  window               +2.564      +2.354      +2.738      +3.085
hold, shift, slow
  window               -0.269      -0.332      -0.199      -0.375
hold, shift, fast
  window               -0.134      -0.157      -0.110      -0.157
=====================  ==========  ==========  ==========  ==========

Setup at fast stays above +2.1 ns in every mode and figure. The window target is missed
on every macro, for setup at slow and for hold at both corners.

The worst window paths lose their slack in the data alone. With crosstalk on, every
launch and capture clock arrival is unchanged, and the check's own time moves by at
most 0.023 ns. Some of the worst paths in the functional mode at slow, with the session's slack with
crosstalk and its loss (ns, the extraction with fill):

=====  =====  ======  =====  ====================================================================
check  level  slack   loss   path
=====  =====  ======  =====  ====================================================================
setup  2.1    -1.069  2.604  ``u_fe.bit_q[0]`` to ``u_fe.wr_bit`` (a ``nor3_1`` driving 68 fF, 1.33 ns slew)
setup  2.1    -0.484  0.974  ``u_interp.line_q[3][2]`` to ``u_interp.sum_q_q[22]``
setup  2.2    -0.570  2.056  ``u_ifft_dly.dout_q[37]`` to ``u_ifft.u_stage1.feedback_q[7]``
setup  2.3    -0.587  0.953  ``u_ifft.u_stage3.result_q[17]`` to ``u_ifft.u_twiddle3.real_high_q[16]``
setup  2.4    -0.597  1.408  ``gen_clip[0].u_clip.u_gain.residue_i_copy[5]`` to its filter's tap
hold   2.1    -0.029  0.474  ``u_ifft.hold_first_q[8]`` to ``u_ifft_dly`` ``A_DIN[40]``
hold   2.2    -0.216  0.874  ``u_ifft.hold_second_q[7]`` to ``u_ifft_dly`` ``A_DIN[7]``
hold   2.3    -0.036  0.412  ``u_ifft.hold_first_q[4]`` to ``u_ifft_dly`` ``A_DIN[36]``
hold   2.4    -0.193  0.787  ``u_mac_if.write_data_q[29]`` to ``u_in_buf`` ``A_DIN[29]``
=====  =====  ======  =====  ====================================================================

The cause is the same on every macro: weak drivers on long, heavily coupled nets,
whose slow edges the neighbours push furthest. The fill raises each net's capacitance
and slows those edges further, so the window figure is worse with fill even though the
fill lowers the coupling shares. On hold, the SRAMs' data and address inputs, which need
0.7 to 1.0 ns of hold at slow, lose most.

Clock trees
-----------

The window model gave no clock pin a delta. The estimate moves the ``tx_clk`` sinks
by up to these amounts at slow (fast in brackets), and the ``tx_clk`` port registers
from their mean by up to the given figure, against sign-off's window of 0.255 ns
(0.222 ns for the 135 MHz grade, 3% of its period):

=====================  ===============  ===============  ===============  ===============
figure                 nizwa_tx         2pass            135              tall
=====================  ===============  ===============  ===============  ===============
insertion, without     1.782 to 2.013   1.768 to 1.985   1.326 to 1.925   1.807 to 1.958
late, at most          +0.329 (+0.116)  +0.349 (+0.137)  +0.345 (+0.147)  +0.249 (+0.087)
early, at most         -0.308 (-0.103)  -0.313 (-0.124)  -0.313 (-0.129)  -0.225 (-0.077)
port registers,        0.087 to 0.383   0.072 to 0.314   0.057 to 0.229   0.050 to 0.248
without to estimate
=====================  ===============  ===============  ===============  ===============

The insertion figures carry sign-off's derates. ``ring_clk`` moves by at most
+0.279 ns (135) and its port registers stay within 0.287 ns of their mean, against
0.5 ns. By the estimate, the ``tx_clk`` port registers leave sign-off's window on
``nizwa_tx``, ``nizwa_tx_2pass`` and ``nizwa_tx_135``, and stay within it on
``nizwa_tx_tall``.

``report_clock_skew``'s figure is no spread of the sinks. ``make clock-report`` now
names the pair behind it. At slow, on every level, the launch is a register at the
leaves and the capture is the clock pin of the root gate ``u_root_gate``, whose enable
these registers drive, plus the setup uncertainty:

=============  ========  ====================================  =======  =======  ======  ======
level          figure    launch                                latency  capture  uncert  common
=============  ========  ====================================  =======  =======  ======  ======
``nizwa_tx``   1.976     ``u_out.credit_pulse[6]``             1.959    0.215    0.255   -0.023
2pass          1.924     ``u_mac_if.port_valid_q``             1.865    0.177    0.255   -0.019
135            1.828     ``u_out.credit_pulse[0]``             1.830    0.203    0.222   -0.021
tall           1.844     ``u_reorder_ctl.busy_q``              1.912    0.292    0.255   -0.031
=============  ========  ====================================  =======  =======  ======  ======

The registers' own spread at slow is 0.229 ns (``nizwa_tx``) and 0.165 ns (tall).

Glitch noise
------------

Nets over their limit (slow/fast) by category, out of every listed net:

=============  ==========  ==========  ==========  ==========
category       nizwa_tx    2pass       135         tall
=============  ==========  ==========  ==========  ==========
clock          5 / 0       3 / 1       9 / 2       0 / 0
reset          21 / 1      18 / 0      10 / 0      9 / 1
reset tree     8 / 3       10 / 4      7 / 1       8 / 1
first stage    1 / 0       1 / 0       3 / 0       0 / 0
scan_en        50 / 5      60 / 4      23 / 0      45 / 1
test_mode      4 / 1       5 / 2       3 / 1       1 / 0
sram           0 / 0       0 / 0       1 / 0       1 / 0
tied reset     85 / 11     87 / 7      47 / 5      59 / 2
nets over      174         184         103         123
=============  ==========  ==========  ==========  ==========

The worst net of each macro is a tied reset, clearing registers at any time: on
``nizwa_tx`` ``net599``, 78.8% coupled, 690 mV against 455 mV at slow (first-order
figure), and the reset tree's gate enable ``_01777_``, driven by a ``nand2_1`` beside
``clknet_0__00382_``, 773 mV against 472 mV. About 80% of the nets over are held by a
``buf_1`` or ``inv_1`` (about 4.3 kohm at slow) on long nets with coupling shares of 55
to 87%, whose own time constants (90 to 120 ps) are well above the aggressors' edges
(15 to 50 ps), so the first-order figure stays near the bound. In about a quarter one
neighbour holds over 20% of the net's capacitance. ``make noise-fault`` failed on each
faulty input.

Current density
---------------

Every level passes. The fast corner draws the most current, and sign-off's currents,
solved at typical, are scaled by the ratio of the measured powers (about 1.22; the
current ratio is 1.11). Worst share of the LEF's average limit:

=============================  ==============  ==============  ==============  ==============
segment                        nizwa_tx        2pass           135             tall
=============================  ==============  ==============  ==============  ==============
Metal1 (rails and cell pins)   17.69%          14.62%          17.62%          12.07%
Via1 to Via4 (five cuts)       2.74%           2.37%           2.42%           2.18%
TopVia1                        1.96%           1.69%           1.73%           1.56%
Metal4, Metal5, SRAM pins      0.04%           0.04%           0.04%           0.01%
TopMetal1 strap, from one end  5.66%           9.71%           6.75%           6.93%
signal net (a clock, Metal5)   10.52%          8.33%           10.20%          8.95%
supply current, typ / fast     17.8 / 21.7 mA  25.6 / 31.3 mA  20.8 / 25.4 mA  18.0 / 22.0 mA
=============================  ==============  ==============  ==============  ==============

Each report (``build/LEVEL/reports/current-density.txt``) gives every block pin's
current. ``make current-density-fault`` failed on the small case.

Fix in the working tree
-----------------------

Post-route repair with the crosstalk window model on (``crosstalk_repair``), data
slews held to 0.5 ns and setup repaired to a 0.35 ns margin, was run on each level in
the working tree (run x1, commit 8cecc6d with the setting on, not a release run). It
met the window target on all four:

=====================  ==========  ==========  ==========  ==========
window figure, func    nizwa_tx    2pass       135         tall
=====================  ==========  ==========  ==========  ==========
setup, slow            +0.245      +0.165      +0.279      +0.367
hold, slow             +0.137      +0.160      +0.171      +0.167
hold, fast             +0.047      +0.051      +0.039      +0.068
sign-off setup, slow   +0.828      +0.900      +0.394      +0.813
=====================  ==========  ==========  ==========  ==========

Run x2 built ``nizwa_tx`` again with the crosstalk repair and the spaced tree rule. The
window target was met (+0.197, +0.179 and +0.038 ns), but the estimate's ``tx_clk``
port registers moved only from 0.383 to 0.371 ns from their mean, so the rule is not
taken.

Run x3 added the glitch repair settings to the crosstalk repair in a scratch clone at
commit 819f082: a tie cell beside each pin of a tie tree on asynchronous pins
(``tie_cells local``), the listed data nets spaced (``glitch_net_rule spaced``), the
tree nets above the leaves spaced and its trunks on Metal4 and Metal5, and every driver
of a listed net holding its wire within 25 ps at slow. Each level was routed to the
GDS, with sign-off's ``slack`` and ``ir``, and then ``power``, ``size``,
``electrical`` and ``routing``, the crosstalk analysis, current density and the noise
check, this with the limit table made again for the repair's new receivers (commit
0659105):

==========================  ==========  ==========  ==========  ==========
figure                      nizwa_tx    2pass       135         tall
==========================  ==========  ==========  ==========  ==========
window setup, slow          +0.144      +0.065      +0.211      +0.287
window hold, slow           +0.192      +0.157      +0.179      +0.195
window hold, fast           +0.023      -0.008      +0.022      +0.056
nets over, slow / fast      3 / 1       14 / 7      12 / 5      0 / 0
sign-off setup, slow        +0.747      +0.804      +0.363      +0.877
sign-off hold, fast         +0.077      +0.077      +0.084      +0.092
workload power (mW)         21.894      31.038      25.399      21.627
tie cells, buffers added    6,345, 198  7,689, 259  6,345, 221  6,345, 160
==========================  ==========  ==========  ==========  ==========

On the tall derivative both targets are met, and sign-off's power, size, electrical
and routing checks pass on all four. On ``nizwa_tx`` three clock trunks of about a
millimetre stay over, by up to 60 mV: 0.7 to 0.9 kohm of their holding resistance is
in their own wire behind ``buf_16`` and ``inv_16`` drivers, so sizing cannot help, and
making them wide made the data nets beside them fail. The two-pass macro misses hold at
fast by 8 ps on a scan capture path (17 ps in the shift mode), where the repair's
crosstalk delta is 0.085 to 0.094 ns. On the two-pass macro and the grade some split
buffers stand far from the middle of their nets, likely beside the SRAMs. With every
setting at its default, the working tree at commit 82929a7 built all four macros equal
to their checksums (``make release-compare``, 16 of 16).

No repaired layout is released yet, and none was signed off. Not analysed: crosstalk through
the fill's floating coupling (the grounded model drops it), the glitch width against the
receivers' dynamic response (the limits are DC), and the RMS and peak currents, for
which the LEF gives no limit.
