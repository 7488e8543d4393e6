r15: release 2.3 run, the 135 MHz grade beside the released macros, from a fresh clone
======================================================================================

``make signoff-135``, ``make signoff`` and ``make signoff-2pass``, each with
``THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record CHECK_THREADS=4``, ran in one fresh
clone of commit be34dde with an empty ``build/``. The grade's RTL is release 2.1's
under the grade's name; its flow settings were frozen with its outline and die goal at
commit c017177 (runs p5 and p6 below). ``runs/signoff.csv`` holds the figures that
the three sign-off runs recorded.

================================  ===========  ===========  ==========================
step                              started      ended        make's exit status
================================  ===========  ===========  ==========================
``make signoff-135``              01:25        02:42        0
grade's picture, power            02:40        02:42        0 each
breakdowns and endpoints
``make signoff``                  02:42        04:07        0
``make arcs-release-135``         04:07        04:07        0
``make signoff-2pass``            03:33        05:26        0
================================  ===========  ===========  ==========================

The steps were meant to run one after the other from one script. Once the grade's
sign-off command had ended (02:08), that script was stopped at 02:40 and a second one
started the grade's reports and ``nizwa_tx``'s half, while the grade's make ran on
to its last fault tests; likewise ``make signoff-2pass`` started at 03:33, once
``nizwa_tx``'s sign-off command had ended (03:25), while its make ran on. The exit
status of each make that ran on was kept by tracing the process (``strace``), and
each was 0. The sign-off commands themselves never overlapped: the grade's ran from
01:29 to 02:08, ``nizwa_tx``'s from 02:45 to 03:25 and the two-pass macro's from
03:37 to 04:30. The last make's fault tests, its idle power fault above all (a
gate-level workload of the larger netlist), took until 05:26.

Sign-off of ``nizwa_tx_135``
----------------------------

::

  OPEN  drc          3 of 4 items passed
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
          at (875.52, 587.79) in nizwa_tx_135 [open: the block draws nothing on
          TopMetal2, ...]
  PASS  goals        5 of 5 items passed
  figures: bench_symbol_cycles=640 synth_cells=44979 die_area_um2=2.0585e+06
    core_area_um2=2.0142e+06 cell_area_um2=9.1883e+05 wire_length_um=2.0906e+06
    power_mw=24.975 period_ns=7.4 setup_slack_ns=0.39654 hold_slack_ns=0.085021
  SIGNOFF OPEN nizwa_tx_135 (not signed off): 28 passed; open: drc; not applicable:
    lock, rebuilt, levels, faults, record

Every other check passed: design, size, structure, bench (16 of 16, at 7.4 ns),
crossings, placement, grid, parasitics, electrical, antenna, slack (39 of 39),
corners, exceptions, clocks (16 of 16), constrained, frozen (ports and pin order, 0
changes), sdc, coverage, gatesim (24 of 24), macros, routing, power, equiv, ir, lvs,
rtl and mutants. The goals of 640 symbol cycles, 50,000 cells, 27.0 mW, +0.30 ns setup
and the die passed. The lock check found no locked limits beside the clone, which
lies outside the project's working folder, and so did not apply. In the working
folder ``signoff run signoff/nizwa_tx_135.toml --only lock`` passed 3 of 3 on the
same limits files.

Project checks of the grade
---------------------------

==========================  ==========================================================
check                       result
==========================  ==========================================================
``fanout``                  PASS, worst 24 loads (``u_tx_reset.branch_q[0]``)
``stage-depth``             PASS, shortest stage 5.139 ns (clip stage 2, normalize and
                            look up), limit 3.700 ns
``clip-latency``            PASS, 16 cycles, limit 26
``xcheck``                  PASS on the RTL and the final netlist
``scan-flush``              PASS, 9 chains, 7,285 flip-flops
``idle-power``              PASS, 6.31% and 1.595 mW (25.264 mW sustained), limits
                            12% and 1.73 mW
``idle-power-cts``          PASS, 5.90% after the clock tree (limit 11.5%)
``spares``                  PASS, 63 pin diodes, spares in 42 clusters
``fill-timing``             PASS, +0.243 ns setup and +0.096 ns hold with fill
``views``                   PASS, 12 of 12 views loaded
``metal-density``           every rule met but TM2.c; Metal2 37.20%, the least
``clock-report``            PASS, ``tx_clk`` 1.673 ns mean at slow, 0.709 ns at fast;
                            ``u_in_buf``'s ``B_CLK`` 0.529 ns ahead of its read
                            registers at slow
``antenna-deck``            PASS, 31 rules and no marker in 21.5 minutes
floorplan check             PASS on the final DEF, die against the goal, 57.09% placed
fault tests                 each check failed on its faulty input: check-faults,
                            spares, used spares, layer XOR, fill, views, scan flush,
                            idle power (47.20% with the root gate held open), fill
                            timing, antenna deck, clock report
==========================  ==========================================================

The checks against releases 2.0 and 2.1 belong to ``nizwa_tx``. After the sign-off,
``make doc-picture-135``, ``make power-breakdown-135`` (final and after the clock
tree) and ``make endpoints-135`` on the final layout ran on the same build folder.

Placed runs
-----------

The retiming and the implementation were chosen on these runs, each from synthesis
to the clock tree at 7.40 ns with the grade's constraints, scan flip-flops, clock
gates, OCV and uncertainty, at ``THREADS=8``. Slack is at slow in functional mode,
after detailed placement with ideal clocks and after the clock tree with the tree
built and wires estimated from the placement. ``make endpoints-135`` sorted the
endpoints by unit. Runs p0 to p4 used ``nizwa_tx``'s outline, p5 and p6 the grade's.
Runs p2 to p4 ran on the working tree between commits 2a68257 and 7ea863f, which
holds their settings, and p1 on a patch of the IFFT that was not kept.

====  ======  ==========  ===========  ====================================  ================================================
run   cells   placed      clock tree   worst endpoints by unit (clock tree)  change tried
====  ======  ==========  ===========  ====================================  ================================================
p0    45,636  -0.17 ns    +0.002 ns    input buffer read +0.002, twiddle 3   release 2.1's RTL and flow; read clock 0.14 ns
                                       +0.151, interpolator +0.232,          early below its gate
                                       twiddle 5 +0.258, twiddle 1 +0.269
p1    45,639  --          +0.050 ns    interpolator +0.050, input buffer     twiddles 1 and 3 take ``x_r + x_i`` from the
                                       +0.058, twiddle 3 +0.101, twiddle 1   butterfly before them; read clock 0.22 ns early
                                       +0.165, butterfly 1 +0.195
p2    45,023  -0.17 ns    -0.033 ns    input buffer read -0.033 (0.11 ns     release 2.1's RTL; synthesis aims 0.30 ns below
                                       early), interpolator +0.113,          the period with the derate, at high effort
                                       twiddle 3 +0.230, twiddle 1 +0.347
p3    45,023  --          +0.038 ns    interpolator +0.038 behind two        read clock through a copy of its gate (0.43 ns
                                       smallest buffers; all others over     early); setup repaired with 0.30 ns in hand,
                                       +0.30                                 ``scan_en`` free
p4    45,023  --          +0.728 ns    none under +0.30                      setup repaired in functional mode; no repair
                                                                             buffer of the smallest drive
p5    45,023  --          +0.364 ns    input buffer read; sign-off +0.394    the grade's outline at 52% (1,731.36 by 1,156.68
                                       ns on the final layout, but one       um core); routed to the GDS
                                       register at 25 loads
p6    44,984  --          +0.359 ns    input buffer read +0.375 at the       synthesis weighs pins against area (0.5); outline
                                       final layout; fanout 24               sized again (1,735.68 by 1,160.46 um)
====  ======  ==========  ===========  ====================================  ================================================

Run p0 shows the read path of row 36 and, among the logic, the twiddle products. The
butterflies had +0.74 ns or more, butterfly 3 +0.743 ns and butterfly 4 +0.945 ns.
``make stage-depth-135`` on p0's placement gave these depths, the arrival at the
stage's registers with ideal clocks:

=====================  ========  =====================  ========
stage                  p0 (ns)   stage                  p0 (ns)
=====================  ========  =====================  ========
butterfly 1            5.728     twiddle 1 product      6.635
butterfly 2            5.748     twiddle 3 product      6.480
butterfly 3            5.836     twiddle 5 product      6.563
butterfly 4            5.777     clip 1 square sum      6.068
butterfly 5            5.817     clip 2 normalize       5.626
butterfly 6            5.936     clip 3 level x root    6.448
butterfly 7            5.889     clip 4 gain, residue   5.626
clip 5 noise           6.375     clip 13 tap products   6.431
clip 14 sum, subtract  6.280
=====================  ========  =====================  ========

A split of the twiddle products, 6.5 ns of logic with about 0.7 ns of clock-to-output
and setup, would give halves of about 3.5 ns, under the 3.70 ns that the
specification asks of a stage, so the one move that the rule allows was tried first:
the pre-addition ``x_r + x_i`` of the twiddle multiplier into the butterfly stage
that registers ``x`` (p1, behind a parameter of the IFFT). It cost butterfly 1 about
0.8 ns (+0.195 ns on the new sum's register), because the sum follows the
butterfly's rounding and saturation, and gained the products nothing: twiddle 3 read
+0.101 ns and twiddle 1 +0.165 ns, within the spread between layouts, since the
Booth rows and the final sum, not the pre-addition, set their depth. It was taken out
again, and the grade keeps release 2.1's RTL. Synthesis for delay (p2) then gave every
twiddle product and butterfly more margin than the move could have, and the clock
tree step's changes (p3, p4) closed the rest.

On p6's first global placement, on the grade's own outline, ``make place-density-135``
gave a local density of 55.5% in the back end's region (602,055 um² free, 335,114 um²
of cells) and 54.0% elsewhere, with no bin of 158 um above 60% (worst 59.3%).

Cells by unit
-------------

``make unit-cells`` on each synthesized netlist (its total counts a few cells more
than sign-off's count). The first synthesis is run p0's, release 2.1's RTL at 7.40 ns
with ``nizwa_tx``'s synthesis settings:

======================  ================  ================  ================
unit                    ``nizwa_tx``      grade, first      grade, frozen
======================  ================  ================  ================
``u_ifft``              15,659            15,726            15,745
``gen_clip[0]``         9,464             9,668             9,499
``u_interp``            7,036             7,043             6,893
``u_window``            2,922             2,945             2,980
``u_sched``             2,662             2,656             2,584
``u_ring``              1,523             1,523             1,394
``u_out``               1,663             1,667             1,606
``u_mac_if``            1,765             1,784             1,727
every other unit        2,622             2,624             2,556
total                   45,316            45,636            44,984
======================  ================  ================  ================

Synthesis for delay maps the same logic into fewer, larger cells: the frozen
netlist's cell area with scan flip-flops is 833,142 um², 0.6% over the first
synthesis's, with 652 cells fewer.

Power
-----

Standard-cell power in mW at the typical corner, from ``make power-breakdown`` on each
final layout with its extracted parasitics. ``nizwa_tx``'s figures are run r13's, at
8.51 ns.

=========================================  =========  =========  =========  =========
domain                                     2.1        grade      2.1        grade
                                           idle       idle       sus.       sus.
=========================================  =========  =========  =========  =========
always-on ``tx_clk``: tree                 0.4733     0.6399     0.4733     0.6399
always-on ``tx_clk``: registers            0.4376     0.5032     0.4622     0.5230
always-on ``tx_clk``: logic                0.0000     0.0000     0.0118     0.0162
behind ``u_root_gate``: tree               0.0012     0.0013     4.2263     5.1247
behind ``u_root_gate``: registers          0.0059     0.0060     12.7010    14.5812
behind ``u_root_gate``: logic              0.0088     0.0093     2.9711     3.5222
``ring_clk``: tree, registers, logic       0.3160     0.3535     0.3106     0.3475
reset trees                                0.0394     0.0434     0.0404     0.0452
clock gates and their enables              0.0144     0.0166     0.1067     0.1216
standard cells                             1.3153     1.5945     21.5880    25.2647
=========================================  =========  =========  =========  =========

=============================  ==========  ==========  ==========  ==========
unit                           2.1         grade       2.1         grade
                               idle        idle        sus.        sus.
=============================  ==========  ==========  ==========  ==========
(clock tree)                   0.5758      0.7795      4.8381      5.9489
``gen_clip[0]``                0.0037      0.0038      6.5713      7.5675
``u_ifft``                     0.0050      0.0052      3.4996      4.0344
``u_interp``                   0.0019      0.0019      2.9341      3.4296
``u_window``                   0.0009      0.0009      1.2245      1.4143
``u_sched``                    0.0012      0.0012      0.7037      0.8190
``u_out``                      0.2904      0.3339      0.6528      0.7518
``u_mac_if``                   0.1463      0.1687      0.1722      0.2022
``u_ring``                     0.2451      0.2498      0.2421      0.2442
=============================  ==========  ==========  ==========  ==========

The clock is 1.15 times faster, and the sustained power 1.17 times higher (25.26 mW
against 21.59 mW). The registers and logic behind the root gate grew with the clock
(1.15 and 1.19 times), and the clock tree by 1.23 times. Its always-on part was built
with 65 cells against release 2.1's 53 and takes 0.64 mW against 0.47 mW, which is
most of the idle power's rise. The tree's rebuilding for the new placement, not the
early read branch, which hangs below the root gate, accounts for those cells; the
placement that put them there was not analysed further. In idle only the
always-on group, the root gate and the ring domain toggle, which put 1.595 mW against
1.315 mW, 21% more. After the clock tree, the figures are 1.419 mW idle and 24.071 mW
sustained (5.90%). Sign-off's own power check read 24.97 mW (clock 5.95 mW), against
the goal of 27.0 mW and 21.33 mW for ``nizwa_tx``; the plan expected about 24.5 mW.

Before and after
----------------

======================================  =====================  =====================
figure                                  ``nizwa_tx`` (2.1)     ``nizwa_tx_135``
======================================  =====================  =====================
clock                                   8.51 ns                7.40 ns
cells, sign-off's count (macros aside)  45,311                 44,979
cell area, placed (sign-off)            903,174 um²            918,827 um²
die                                     1,746.24 x 1,171.80    1,751.04 x 1,175.58
                                        um                     um
utilization at the floorplan            51.8%                  51.8%
clock gates                             35                     36 (the copy for the
                                                               read clock)
clock tree cells (final)                1,782                  1,766
setup, ``func`` at slow                 +0.738 ns              +0.397 ns
setup, ``shift`` at slow                +3.886 ns              +3.823 ns
hold, worst, ``func`` and ``shift``     +0.084, +0.084 ns      +0.085, +0.085 ns
(fast)
setup and hold with fill                +0.499, +0.100 ns      +0.243, +0.096 ns
power, workload at typical (sign-off)   21.33 mW               24.97 mW
idle power, final                       1.315 mW               1.595 mW
idle against sustained, final           6.09%                  6.31%
idle against sustained, clock tree      5.57%                  5.90%
``tx_clk`` mean insertion, slow, fast   1.743, 0.723 ns        1.673, 0.709 ns
port register skew (sign-off, slow)     --                     59 ps
static IR drop, VDD and VSS             0.070%, 0.064%         0.071%, 0.063%
wire length                             2.069928 m             2.090613 m
vias                                    388,944                392,164
least metal density (Metal2)            37.20%                 37.20%
clip chain latency                      16 cycles (limit 26)   16 cycles (limit 26)
shortest arithmetic stage               5.50 ns (limit 4.26)   5.14 ns (limit 3.70)
timed endpoints                         32,252                 32,254
scan flip-flops                         7,285                  7,285
coverage, mutants                       98.8%, 97.5%; 27 of    98.8%, 97.5%; 27 of
                                        30, 18 of 20           30, 18 of 20
======================================  =====================  =====================

Worst paths by unit
-------------------

``make endpoints`` on each final layout, at slow with the tree built and the flow's
extracted wires: ``nizwa_tx`` of run r14 (the same layout as r13) at 8.51 ns, and the
grade at 7.40 ns. No unit has an endpoint under +0.30 ns in either.

======================  ===========  ===========  ===============================================
unit                    2.1 (ns)     grade (ns)   grade's worst endpoint
======================  ===========  ===========  ===============================================
``u_in_buf``            +1.021       +0.375       ``b_dout_q[21]``, from the SRAM's ``B_DOUT``
``u_ifft.u_twiddle1``   +0.794       +0.513       ``real_high_q[15]``
``u_ifft.u_twiddle3``   +0.761       +0.570       ``real_high_q[16]``
``gen_clip[0]``         +0.859       +0.589       ``u_filter_q.partial[1][19]``
``u_ifft.u_twiddle5``   +0.870       +0.708       ``real_high_q[16]``
``u_interp``            +0.869       +0.770       ``sum_i_q[20]``
``u_window``            +1.174       +0.872       ``product_q[27]``
``u_ifft.u_stage2``     +1.657       +1.349       ``feedback_q[20]``
``u_ifft.u_stage3``     +1.701       +1.387       ``result_q[18]``
``u_sched``             +1.676       +1.162       ``gen_chan[5].step_q[0]``
``u_ring``              +1.398       +1.220       ``gen_level[0].one_square_q[23]``
ports                   +2.155       +1.502       ``scan_out[0]``
======================  ===========  ===========  ===============================================

SRAM read paths
---------------

Each SRAM's read path at slow on the grade's final layout, from its clock pin through
its clock-to-output, derated, to the capturing register, and the worst setup at its
inputs (``make endpoints-135``). The clock-to-output is the arrival at the data pin
less the clock pin's, with the 5% late derate.

==============  =========  =========  ===============  ==========  =========  ===========
SRAM            clock      clock pin  clock-to-output  read slack  2.1 read   input setup
==============  =========  =========  ===============  ==========  =========  ===========
``u_in_buf``    ``B_CLK``  1.232 ns   6.933 ns         +0.375 ns   +1.021 ns  +5.178 ns
``u_reorder``   ``B_CLK``  1.659 ns   5.569 ns         +1.039 ns   +1.836 ns  +5.642 ns
``u_intlv``     ``B_CLK``  1.693 ns   5.360 ns         +1.258 ns   +2.316 ns  +5.719 ns
``u_state``     ``A_CLK``  1.685 ns   5.442 ns         +1.292 ns   +2.213 ns  +5.623 ns
``u_ifft_dly``  ``A_CLK``  1.680 ns   5.448 ns         +1.162 ns   +2.027 ns  +5.500 ns
==============  =========  =========  ===============  ==========  =========  ===========

The input buffer's read registers take the clock at about 1.75 ns, so its ``B_CLK``,
at 1.23 ns with the derate, leads them by about 0.5 ns. Without that lead its read
path would have about -0.13 ns. Its inputs give up the same lead and keep over 5 ns.

Clock tree
----------

``make clock-report-135`` on the final layout, with the views' SPEF, no derates:

======  ============  =====  =====  =====  =====  ======
corner  clock         sinks  min    mean   max    spread
======  ============  =====  =====  =====  =====  ======
slow    ``tx_clk``    7,089  1.204  1.673  1.759  0.555
slow    ``ring_clk``  204    0.936  0.947  0.958  0.022
fast    ``tx_clk``    7,089  0.512  0.709  0.741  0.229
fast    ``ring_clk``  204    0.361  0.371  0.377  0.016
======  ============  =====  =====  =====  =====  ======

The registers alone spread by 0.136 ns at slow (1.623 to 1.759 ns). The early branch
runs from the MAC interface's gated tree (``clknet_leaf_5__00399_``, 1.108 ns at the
clock tree step) through a copy of ``u_mac_if.u_gate``; the tree step read the pin at
1.797 ns on its leaf and 1.339 ns on the branch, 0.458 ns early, and the final layout
0.529 ns. Sign-off's ``clocks`` check passed, with the port registers 59 ps from their
mean at most.

nizwa_tx and nizwa_tx_2pass in this run
---------------------------------------

The grade's changes reach files that both released macros read: the clock tree step
and the settings (each change takes effect only under the grade's settings), the
synthesis script (likewise), the clock report (new lines) and the idle power check
(the period from the design description). Both macros were therefore built and
signed off again in this clone.

``nizwa_tx``::

  OPEN  drc          3 of 4 items passed
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
          at (873.12, 585.90) in nizwa_tx [open: ...]
  PASS  frozen       4 of 4 items passed
  PASS  goals        6 of 6 items passed
  figures: bench_symbol_cycles=640 synth_cells=45311 die_area_um2=2.0462e+06
    core_area_um2=2.0021e+06 cell_area_um2=9.0317e+05 wire_length_um=2.0699e+06
    power_mw=21.334 period_ns=8.51 setup_slack_ns=0.73835 hold_slack_ns=0.083764
  SIGNOFF OPEN nizwa_tx (not signed off): 28 passed; open: drc; not applicable:
    lock, rebuilt, levels, faults, record

``nizwa_tx``'s synthesized netlist, floorplan, global placement, final DEF and final
netlist are identical, byte for byte, to run r14's (and so to r13's), and every
figure of sign-off's report equals r14's but the simulator's run time. The lock check
did not apply in the clone, as for the grade. ``make netlist-release`` passed against
release 2.1's commit and ``make equivalence-release`` against 2.0's, within ``make
signoff``. Every project check passed on its final layout (fanout 24, 17
stages at 4.255 ns or more, clip chain 16 cycles, xcheck, scan flush, idle power,
spares, fill timing, clock report, the views and the antenna deck), and every fault
test failed on its faulty input, as in r14.

``nizwa_tx_2pass``::

  OPEN  drc          3 of 4 items passed
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
          at (954.48, 638.82) in nizwa_tx_2pass [open: ...]
  PASS  goals        4 of 4 items passed
  figures: bench_symbol_cycles=640 synth_cells=56482 die_area_um2=2.439e+06
    core_area_um2=2.3907e+06 cell_area_um2=1.1011e+06 wire_length_um=2.5395e+06
    power_mw=30.77 period_ns=8.51 setup_slack_ns=0.88943 hold_slack_ns=0.078434
  SIGNOFF OPEN nizwa_tx_2pass (not signed off): 27 passed; open: drc; not applicable:
    lock, frozen, rebuilt, levels, faults, record

The two-pass macro's synthesized netlist, floorplan, final DEF and final netlist are
identical, byte for byte, to run r14's, and every figure of sign-off's report equals
r14's but the simulator's run time. ``make netlist-release-2pass`` compared its
netlist with the one that release 2.2's commit a886be2 builds, within ``make
signoff-2pass``. Every project check passed on its final layout with r14's
figures (fanout 24, 24 stages at 4.255 ns or more, clip chain 30 cycles, xcheck, scan
flush of 8,728 flip-flops, idle power 1.331 mW and 4.27%, 3.90% after the clock tree,
spares, fill timing, clock report, the views and the antenna deck), and every fault
test failed on its faulty input, the new comparison's among them.

Not checked
-----------

Crosstalk is not analysed, and sign-off's timing leaves out the fill (bounded by
``make fill-timing-135``). The grade has no RTL change of its own, so its mutants are
release 2.1's draw; the five survivors are caught by the internal checks only, as in
release 2.1.
