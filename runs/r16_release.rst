r16: release 2.4 run, the tall derivative and the released macros, from a fresh clone
=====================================================================================

One script ran these makes in turn in a fresh clone of commit 2118b0e, placed beside
the locked limits so that sign-off's lock check applied, with an empty ``build/``,
and kept each exit status. No make was stopped by hand. ``runs/signoff.csv`` holds the
figures that the sign-off run recorded (``SIGNOFF_ARGS=--record``).

==================================  ===========  ===========  ===================
step                                started      ended        make's exit status
==================================  ===========  ===========  ===================
``make release-compare``            08:01        08:12        0
``make signoff-tall``               08:12        09:25        0
``make doc-picture-tall``           09:25        09:25        0
``make congestion-map-tall`` and    09:25        09:25        0 each
``make congestion-map``
``make place-density-tall``         09:25        09:25        0
``make endpoints-tall``             09:25        09:25        0
``make power-breakdown-tall``       09:25        09:26        0
``make arcs-release-tall``          09:26        09:27        0
``make endpoints`` (``nizwa_tx``)   09:27        09:27        0
==================================  ===========  ===========  ===================

The sign-off command itself ran from 08:15 to 08:49; the make's project checks and
fault tests ran beside it and after it. A first attempt, from a clone of commit
f30b22b at 07:24, was stopped by hand at 07:59 during its sign-off's DRC, because the
same targets run in the working tree had shown the views fault test expecting the
missing antenna figure on Metal3, where the derivative's ``mac_valid`` pin is on
Metal4. Commit 2118b0e mended the pattern, and r16 is the run from its fresh clone;
the stopped attempt's release comparison had also passed, 12 of 12.

``make release-compare`` built the three released macros to their GDS with the new
scripts and compared them with the checksums of run r15. ``make signoff-tall`` ran
with ``THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record CHECK_THREADS=4``, and the
reports after it with ``THREADS=8``.

Sign-off of ``nizwa_tx_tall``
-----------------------------

::

  OPEN  drc          3 of 4 items passed, 2070 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
          at (584.40, 873.18) in nizwa_tx_tall [open: the block draws nothing on
          TopMetal2, which the chip owns and fills; its global minimum density of 25%
          is met at chip level, not in the block]
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_symbol_cycles=640 synth_cells=45311 die_area_um2=2.0411e+06
    core_area_um2=1.9969e+06 cell_area_um2=9.0235e+05 wire_length_um=2.0435e+06
    power_mw=21.566 period_ns=8.51 setup_slack_ns=0.81162 hold_slack_ns=0.083914
    timed_endpoints=32252 exceptions=10 excepted_endpoints=2910 max_delays_ns=8.51
  SIGNOFF OPEN nizwa_tx_tall (not signed off): 29 passed; open: drc; not applicable:
    rebuilt, levels, faults, record

Every other check passed: lock, design, size, structure, bench (16 of 16), coverage
(98.8% of lines, 97.5% of branches), mutants (27 of 30, 18 of 20), gatesim (24 of 24),
equiv, rtl, crossings, frozen (the ports against ``nizwa_tx``'s floorplan), placement,
macros (every supply pin of every SRAM reaches the grid), grid, routing (no router
violation), antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions and goals (640 cycles, 45,311 cells against 47,500,
21.57 mW against 23.0, +0.812 ns against +0.30, and the die of 2,041,146 um² against
the locked 2,050,000 and the configuration's 2,041,146). The mutants leave release
2.1's five survivors, drawn on the same lines.

Project checks of the derivative
--------------------------------

====================  =============================================================
check                 result on the final layout
====================  =============================================================
``fanout``            PASS, 24 loads at most (``u_tx_reset.branch_q[0]``)
``stage-depth``       PASS, shortest 5.514 ns (clip stage 2) against 4.255 ns
``clip-latency``      PASS, 16 cycles against 26
``xcheck``            PASS on the RTL and the final netlist
``scan-flush``        PASS, 9 chains and 7,285 flip-flops
``idle-power``        PASS, 1.344 mW and 6.16% (5.71% after the clock tree)
``spares``            PASS, 63 of 63 diodes, 494 spares in 38 clusters
``fill-timing``       PASS, +0.451 ns setup and +0.100 ns hold with fill
``metal-density``     every layer met with fill but TopMetal2; Metal2 38.1% the least
``antenna-deck``      PASS, 31 rules and no marker
``clock-report``      PASS at slow and fast
``floorplan-check``   PASS on the floorplan, the placement and the final layout
``views``             12 of 12 built and loaded
``equivalence``       the placed netlist proved equal to the RTL
====================  =============================================================

Every fault test of ``make signoff-tall`` failed on its faulty input: the floorplan
check's (a macro moved, the die widened, ``mac_valid`` moved to the west edge), the
fanout, stage depth and clip latency checks, xcheck, the spares, the GDS XOR and fill,
the views and their antenna figures, the scan flush, idle power with the root gate on
(47.42%), fill timing, the antenna deck, the clock report, and ``make
netlist-tall-fault``.

The released macros
-------------------

``make release-compare`` built ``nizwa_tx``, ``nizwa_tx_2pass`` and ``nizwa_tx_135``
from synthesis to the GDS with the scripts of this release and compared each
macro's synthesized netlist, floorplan DEF, final DEF and GDS digest with
``runs/released.sha256``:

::

  released check: nizwa_tx/synth.v equal, 8090504489ebe92e
  released check: nizwa_tx/1_floorplan.def equal, a359682c2757d5f5
  released check: nizwa_tx/final.def equal, f68003cdbba93602
  released check: nizwa_tx/final.gds equal, 4e0ed04502cdb9ea
  released check: nizwa_tx_2pass/synth.v equal, 54a8569741415864
  released check: nizwa_tx_2pass/1_floorplan.def equal, 12134d199096c11f
  released check: nizwa_tx_2pass/final.def equal, 242cd36602d29a18
  released check: nizwa_tx_2pass/final.gds equal, ffb1dc5f7f44719e
  released check: nizwa_tx_135/synth.v equal, 4fafa77fee962dd3
  released check: nizwa_tx_135/1_floorplan.def equal, c42eac0396309cfc
  released check: nizwa_tx_135/final.def equal, cebf019a0888f8bc
  released check: nizwa_tx_135/final.gds equal, 28da16f8d4fecf42
  released check: PASS, 12 files equal their release

The changes of this release reach the floorplan, grid, scan stitching, load and
check scripts that the released macros read, and each takes effect only where a
level's settings give a turn. No released macro's layout changed, so none was signed
off again. Their sign-off figures stay those of runs r13 to r15.

Placed runs
-----------

The derivative reached its targets with the first arrangement, ``nizwa_tx``'s
floorplan turned, so no other arrangement was placed. The table sets its placed run
p7 beside ``nizwa_tx``'s layout of run r15, the same netlist on its own outline. Slack
is at slow in functional mode, after detailed placement with ideal clocks and after
the clock tree with the tree built and wires estimated from the placement (``make
endpoints``). Overflow is the global router's on the placed and repaired design.

=============  ==========  ==========  ===============  =====================================  ================================
run            placed      clock tree  route overflow   worst endpoints by unit, placed        change tried
=============  ==========  ==========  ===============  =====================================  ================================
``nizwa_tx``   +0.737 ns   +0.721 ns   1,007 tracks on  twiddle 5 +0.737, twiddle 1 +0.874,    release 2.1's floorplan
(r15)                                  753 edges, then  input buffer +0.877, twiddle 3
                                       0                +0.943, clip +0.947
p7             +0.526 ns   +0.787 ns   491 tracks on    twiddle 1 +0.526, twiddle 5 +0.657,    the floorplan turned a quarter
                                       375 edges, then  interpolator +0.727, twiddle 3         turn counterclockwise, SRAMs
                                       0                +0.758, input buffer +0.875            turned to face the middle,
                                                                                               Metal5 laid on their bars
=============  ==========  ==========  ===============  =====================================  ================================

The twiddle products lose about 0.2 ns at placement, where their buses now run across
the rows, and get it back once the tree and repair are in (+0.857 ns in the flow at
the end). The first global routes overflow by half as much as ``nizwa_tx``'s, and
both clear. On the first global placement ``make place-density-tall`` gave 55.5% in
the back end's region and 53.8% elsewhere, and one bin of 96 by 216 um at 60.2%.

Before and after
----------------

======================================  =====================  =====================
figure                                  ``nizwa_tx`` (2.1)     ``nizwa_tx_tall``
======================================  =====================  =====================
cells, sign-off's count (macros aside)  45,311                 45,311
cell area, placed (sign-off)            903,174 um²            902,354 um²
die                                     1,746.24 x 1,171.80    1,168.80 x 1,746.36
                                        um                     um
core                                    1,730.88 x 1,156.68    1,153.44 x 1,731.24
                                        um                     um
utilization at the floorplan            51.8%                  51.9%
utilization, final (sign-off)           65.4%                  65.5%
placed cells (final)                    53,534                 53,438
setup, ``func`` at slow, typical, fast  +0.738, +2.923,        +0.812, +2.859,
                                        +3.334 ns              +3.299 ns
setup, ``shift`` at slow, typical,      +3.886, +5.675,        +4.263, +5.907,
fast                                    +6.694 ns              +6.846 ns
hold, ``func`` at slow, typical, fast   +0.232, +0.145,        +0.233, +0.137,
                                        +0.084 ns              +0.084 ns
hold, ``shift`` at slow, typical, fast  +0.232, +0.145,        +0.233, +0.137,
                                        +0.084 ns              +0.084 ns
setup and hold with fill                +0.499, +0.100 ns      +0.451, +0.100 ns
power, workload at typical (sign-off)   21.33 mW               21.57 mW
clock power (sign-off)                  4.84 mW                5.03 mW
idle power, final                       1.315 mW               1.344 mW
idle against sustained, final           6.09%                  6.16%
idle against sustained, clock tree      5.57%                  5.71%
``tx_clk`` mean insertion, slow, fast   1.743, 0.723 ns        1.725, 0.721 ns
``tx_clk`` spread, slow, fast           0.229, 0.084 ns        0.165, 0.056 ns
``ring_clk`` mean insertion, slow       0.567 ns               0.706 ns
port register skew (sign-off)           83 ps                  48 ps
static IR drop, VDD and VSS             0.070%, 0.064%         0.055%, 0.052%
least metal density (Metal2)            37.20%                 38.11%
clip chain latency                      16 cycles (limit 26)   16 cycles (limit 26)
shortest arithmetic stage               5.50 ns (limit 4.26)   5.51 ns (limit 4.26)
timed endpoints                         32,252                 32,252
scan flip-flops, chains                 7,285, 9               7,285, 9
======================================  =====================  =====================

Wires and vias
--------------

Signal wire by layer from sign-off's routing check, and vias by lower layer from the
router's summary after detailed routing:

==========  ==========  ===============  =================  ==============================
layer       direction   ``nizwa_tx``     ``nizwa_tx_tall``  change
==========  ==========  ===============  =================  ==============================
Metal2      vertical    612,446 um       604,237 um         -1.3%
Metal3      horizontal  717,281 um       703,120 um         -2.0%
Metal4      vertical    376,971 um       517,568 um         +37.3%
Metal5      horizontal  363,230 um       218,619 um         -39.8%
all                     2,069,928 um     2,043,544 um       -1.3%
Via1                    187,746          187,602
Via2                    165,907          164,530
Via3                    24,810           24,375
Via4                    10,303           7,431
all (sign-  f)          388,944          384,046
==========  ==========  ===============  =================  ==============================

The long buses of the data flow moved from Metal5 to Metal4 with the turn, as the
plan expected, and Metal2 and Metal3, which carry most pin access, hardly changed.
The global router's final report, and ``make congestion-map`` from the route guides
(each gcell at the use of its busier edge along the layer):

==========  ==============  ==============  ==============  ==============
layer       router's use,   router's use,   mean edge use,  mean edge use,
            ``nizwa_tx``    tall            ``nizwa_tx``    tall
==========  ==============  ==============  ==============  ==============
Metal2      38.78%          38.71%          43.3%           42.4%
Metal3      30.29%          29.86%          34.6%           34.3%
Metal4      20.99%          26.14%          20.5%           25.0%
Metal5      15.47%          11.14%          13.9%           10.5%
==========  ==============  ==============  ==============  ==============

Gcells over 80% of their tracks: Metal2 2.3% and 2.9%, Metal3 1.8% and 1.3%, Metal4
0.1% in both, Metal5 0.01% and none; over 100% after the router's last pass, 0.12% of Metal2's
in ``nizwa_tx`` and 0.04% of Metal3's in the derivative, which detailed routing
cleared in both. The pictures ``doc/congestion_tall.png`` and ``doc/congestion.png`` show
each macro's four layers side by side (Metal2 to Metal5 from the left, dark blue
unused, green at 60%, yellow at 80%, red at 100% and over, grey under the SRAMs'
obstructions, north up).

Power
-----

Standard-cell power in mW at the typical corner, from ``make power-breakdown`` on each
final layout with its extracted parasitics. ``nizwa_tx``'s figures are run r13's.

=========================================  =========  =========  =========  =========
domain                                     2.1        tall       2.1        tall
                                           idle       idle       sus.       sus.
=========================================  =========  =========  =========  =========
always-on ``tx_clk``: tree                 0.4733     0.4905     0.4733     0.4905
always-on ``tx_clk``: registers            0.4376     0.4376     0.4622     0.4702
always-on ``tx_clk``: logic                0.0000     0.0000     0.0118     0.0104
behind ``u_root_gate``: tree               0.0012     0.0012     4.2263     4.3900
behind ``u_root_gate``: registers          0.0059     0.0059     12.7010    12.7267
behind ``u_root_gate``: logic              0.0088     0.0088     2.9711     2.9826
``ring_clk``: tree, registers, logic       0.3160     0.3276     0.3106     0.3221
reset trees                                0.0394     0.0395     0.0404     0.0396
clock gates and their enables              0.0144     0.0144     0.1067     0.1062
standard cells                             1.3153     1.3438     21.5880    21.8055
=========================================  =========  =========  =========  =========

=============================  ==========  ==========  ==========  ==========
unit                           2.1         tall        2.1         tall
                               idle        idle        sus.        sus.
=============================  ==========  ==========  ==========  ==========
(clock tree)                   0.5758      0.6045      4.8381      5.0264
``gen_clip[0]``                0.0037      0.0037      6.5713      6.5893
``u_ifft``                     0.0050      0.0050      3.4996      3.5019
``u_interp``                   0.0019      0.0019      2.9341      2.9744
``u_window``                   0.0009      0.0008      1.2245      1.2171
``u_sched``                    0.0012      0.0011      0.7037      0.6980
``u_out``                      0.2904      0.2904      0.6528      0.6563
``u_mac_if``                   0.1463      0.1461      0.1722      0.1744
``u_ring``                     0.2451      0.2450      0.2421      0.2415
=============================  ==========  ==========  ==========  ==========

The derivative takes 1% more sustained power, almost all in the clock tree behind the
root gate (+0.16 mW), which spans a taller core. The always-on tree has 63 cells
against 53 and takes 0.017 mW more.

Worst paths by unit
-------------------

``make endpoints`` on each final layout, at slow with the tree built and the views'
extracted wires. No unit has an endpoint under +0.30 ns in either.

======================  ===========  ===========  ===============================================
unit                    2.1 (ns)     tall (ns)    derivative's worst endpoint
======================  ===========  ===========  ===============================================
``u_interp``            +0.705       +0.715       ``sum_i_q[22]``
``u_ifft.u_twiddle1``   +0.699       +0.766       ``imag_high_q[16]``
``u_ifft.u_twiddle3``   +0.665       +0.776       ``real_high_q[16]``
``gen_clip[0]``         +0.776       +0.803       ``u_filter_q.tap[0][11]``
``u_ifft.u_twiddle5``   +0.747       +0.874       ``imag_high_q[16]``
``u_in_buf``            +1.019       +0.994       ``b_dout_q[9]``, from the SRAM's ``B_DOUT``
``u_window``            +1.062       +1.084       ``product_q[27]``
``u_ring``              +1.293       +1.153       ``gen_level[0].one_square_q[23]``
``u_sched``             +1.513       +1.183       ``gen_chan[2].left_q[12]``
``u_ifft.u_stage3``     +1.579       +1.360       ``result_q[17]``
ports                   +2.043       +1.911       ``scan_out[0]``
======================  ===========  ===========  ===============================================

Clock tree and SRAMs
--------------------

The ``tx_clk`` tree starts at the west edge's pin, 1,428 um up, against the north
edge's pin of ``nizwa_tx``. ``make clock-report-tall`` at slow and fast, without
derates:

=================================  =====================  =====================
figure                             ``nizwa_tx``           ``nizwa_tx_tall``
=================================  =====================  =====================
``tx_clk`` registers, slow         1.682 to 1.880 ns,     1.667 to 1.821 ns,
                                   mean 1.744             mean 1.725
``tx_clk`` SRAM clock pins, slow   1.651 to 1.737 ns      1.655 to 1.704 ns
``tx_clk`` registers, fast         0.693 to 0.757 ns      0.696 to 0.752 ns
``ring_clk`` registers, slow       0.560 to 0.581 ns      0.701 to 0.712 ns
``report_clock_skew`` setup, slow  1.976 ns               1.844 ns
=================================  =====================  =====================

``report_clock_skew``'s figure is no spread of the sinks. Run r17 named the pair
behind it: on both macros the launch is a register at the leaves that drives the root
gate's enable (``u_out.credit_pulse[6]`` at 1.959 ns on ``nizwa_tx``,
``u_reorder_ctl.busy_q`` at 1.912 ns on the derivative) and the capture is the root
gate ``u_root_gate``'s own clock pin near the root (0.215 and 0.292 ns), plus the
setup uncertainty of 0.255 ns, less the common path (0.023 and 0.031 ns). The sinks'
spread is the registers' rows above.

Each SRAM at slow on the final layout, with the views' extracted wires (``make
endpoints`` with the tree built): its clock pin's arrival, the slack of its read path
into the registers that take its data, and the worst setup and hold of its inputs.
Hold is repaired at both corners before and after routing, with 0.1 ns in hand, so the
slow corner's larger SRAM hold (about 1.03 ns on the 512x32's ``A_DIN``) is met
there too.

==============  =========  =================  =================  =================
SRAM            clock      read, 2.1 / tall   input setup        input hold
==============  =========  =================  =================  =================
``u_in_buf``    ``B_CLK``  +1.019 / +0.994    +6.750 / +6.718    +0.263 / +0.277
``u_reorder``   ``B_CLK``  +1.779 / +1.905    +6.672 / +6.589    +0.215 / +0.256
``u_intlv``     ``B_CLK``  +2.289 / +2.418    +6.823 / +6.644    +0.251 / +0.274
``u_state``     ``A_CLK``  +2.191 / +2.312    +6.847 / +6.828    +0.238 / +0.246
``u_ifft_dly``  ``A_CLK``  +1.978 / +2.108    +6.682 / +6.643    +0.276 / +0.250
==============  =========  =================  =================  =================

The nine scan chains, ordered on the new placement in ``nizwa_tx``'s frame, keep
their counts: 885 or 886 flip-flops in each of the eight ``tx_clk`` chains and 204 in
the ring's. The ``tx_clk`` chains run 12.8 to 15.7 mm against 14.7 to 17.0 mm in
``nizwa_tx``, and the ring's chain 8.3 mm against 6.1 mm.

Not checked
-----------

Crosstalk is not analysed, and sign-off's timing leaves out the fill (bounded by
``make fill-timing-tall``). The derivative's RTL is release 2.1's, so its mutants are
release 2.1's draw. The five survivors were applied by hand to copies of the
derivative's RTL after the run, and the bench with the internal checks failed on each
(*Nizwa-TX verification*, *Tall derivative bench*); sign-off's bench alone does not
catch them.
