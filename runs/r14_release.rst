r14: release 2.2 run, the two-pass macro beside nizwa_tx, from a fresh clone
============================================================================

``make signoff-2pass`` and then ``make signoff``, each with ``THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record CHECK_THREADS=4``, ran in one fresh clone of commit a886be2 with
an empty ``build/``. The RTL is that of commit 2bd542e, which commit c3e2072 declared
frozen for the two-pass macro, with its outline and die goal set from its first
synthesis and placement (run r14a, in ``README.rst``). ``nizwa_tx``'s RTL gives the
netlist of release 2.1 byte for byte. ``make signoff`` started while the two-pass
run's last fault test (the idle power's, a gate-level workload) was still running, once
the two-pass sign-off command had ended. The two-pass half took 80 minutes and its
make printed no error; its exit status was not kept, because the script that waited
on it was stopped to start ``nizwa_tx``'s half early. ``nizwa_tx``'s half took 64
minutes and exited 0. ``runs/signoff.csv`` holds the figures that both sign-off runs
recorded.

Sign-off
--------

``nizwa_tx_2pass``::

  OPEN  drc          3 of 4 items passed
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
          at (954.48, 638.82) in nizwa_tx_2pass [open: the block draws nothing on
          TopMetal2, ...]
  PASS  goals        4 of 4 items passed
  figures: bench_symbol_cycles=640 synth_cells=56482 die_area_um2=2.439e+06
    core_area_um2=2.3907e+06 cell_area_um2=1.1011e+06 wire_length_um=2.5395e+06
    power_mw=30.77 period_ns=8.51 setup_slack_ns=0.88943 hold_slack_ns=0.078434
  SIGNOFF OPEN nizwa_tx_2pass (not signed off): 28 passed; open: drc; not applicable:
    frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, size, structure, bench (16 of 16), grid,
antenna, crossings, equiv, placement, parasitics, electrical, corners, slack (39 of
39), coverage, exceptions, constrained, clocks, sdc, gatesim (24 of 24), power,
routing, macros, ir, rtl, lvs and mutants. The goals of 640 symbol cycles, 60,000
cells, +0.30 ns setup and the die passed. The sign-off command took 41 minutes, most
of it in ``drc``.

``nizwa_tx``: see *nizwa_tx in this run* below.

Project checks of the two-pass macro
------------------------------------

==========================  ==========================================================
check                       result
==========================  ==========================================================
``fanout``                  PASS, worst 24 loads (``u_interp.line_q[3][3]``)
``stage-depth``             PASS, both passes checked, shortest stage 5.059 ns (the
                            first pass's normalize and look up), limit 4.255 ns
``clip-latency``            PASS, 2 passes in the netlist, 30 cycles, limit 48
``xcheck``                  PASS on the RTL and the final netlist
``scan-flush``              PASS, 9 chains, 8,728 flip-flops
``idle-power``              PASS, 4.27% and 1.331 mW (31.209 mW sustained), limits
                            12% and 1.50 mW
``idle-power-cts``          PASS, 3.90% after the clock tree (limit 11.5%)
``spares``                  PASS, 63 pin diodes, 715 spares in 55 clusters
``fill-timing``             PASS, +0.646 ns setup and +0.103 ns hold with fill
``views``                   PASS, 12 of 12 views loaded
``metal-density``           every rule met but TM2.c; Metal2 37.01%, the least
``clock-report``            PASS, ``tx_clk`` 1.699 ns mean at slow, 0.702 ns at fast
``antenna-deck``            PASS, 31 rules and no marker in 22.6 minutes
floorplan check             PASS on the final DEF, die against the goal
fault tests                 each check failed on its faulty input: check-faults,
                            spares, used spares, layer XOR, fill, views, scan flush,
                            idle power, fill timing, antenna deck, clock report
==========================  ==========================================================

The checks against releases 2.0 and 2.1 (the proof against 2.0's netlist and the
netlist comparison with 2.1's) belong to ``nizwa_tx`` and do not run for the
derivative. After the run, ``make power-breakdown-2pass`` ran on its build folder.

Cells by unit
-------------

``make unit-cells`` on each synthesized netlist (its total counts a few cells more
than sign-off's count):

======================  ================  ================
unit                    ``nizwa_tx``      two passes
======================  ================  ================
``u_ifft``              15,659            15,732
``gen_clip[0]``         9,464             9,497
``gen_clip[1]``         --                9,481
``u_interp``            7,036             7,402
``u_window``            2,922             3,225
``u_sched``             2,662             2,660
``u_ring``              1,523             2,384
``u_out``               1,663             1,673
``u_state_arb``         309               316
every other unit        4,078             4,117
total                   45,316            56,487
======================  ================  ================

The second pass adds 9,481 cells, the second clip level and its square in the ring
861, and the longer replay 669 in the window and the interpolator.

Power
-----

Standard-cell power in mW at the typical corner, from ``make power-breakdown`` on each
final layout with its extracted parasitics, on this run's build folders. ``nizwa_tx``'s
figures equal run r13's.

=========================================  =========  =========  =========  =========
domain                                     1 pass     2 passes   1 pass     2 passes
                                           idle       idle       sus.       sus.
=========================================  =========  =========  =========  =========
always-on ``tx_clk``: tree                 0.4733     0.4529     0.4733     0.4529
always-on ``tx_clk``: registers            0.4376     0.4377     0.4622     0.4595
always-on ``tx_clk``: logic                0.0000     0.0000     0.0118     0.0102
MAC port gate: tree, registers, logic      0.0144     0.0146     0.0158     0.0172
credit gates: tree, registers, logic       0.0008     0.0008     0.1624     0.1598
behind ``u_root_gate``: tree               0.0012     0.0016     4.2263     6.7623
behind ``u_root_gate``: registers          0.0059     0.0078     12.7010    19.2046
behind ``u_root_gate``: logic              0.0088     0.0109     2.9711     3.5551
behind ``u_ring.u_cfg_gate``               0.0027     0.0040     0.0044     0.0069
``ring_clk``: tree, registers, logic       0.3160     0.3463     0.3106     0.3409
reset trees                                0.0394     0.0394     0.0404     0.0407
clock gates and their enables              0.0144     0.0144     0.1067     0.1103
shared, output port and other logic        0.0008     0.0007     0.1019     0.0894
standard cells                             1.3153     1.3312     21.5880    31.2096
=========================================  =========  =========  =========  =========

=============================  ==========  ==========  ==========  ==========
unit                           1 pass      2 passes    1 pass      2 passes
                               idle        idle        sus.        sus.
=============================  ==========  ==========  ==========  ==========
(clock tree)                   0.5758      0.5601      4.8381      7.3554
``gen_clip[0]``                0.0037      0.0037      6.5713      6.5867
``gen_clip[1]``                --          0.0037      --          6.5820
``u_ifft``                     0.0050      0.0051      3.4996      3.5043
``u_interp``                   0.0019      0.0020      2.9341      3.1980
``u_window``                   0.0009      0.0010      1.2245      1.4297
``u_sched``                    0.0012      0.0012      0.7037      0.6922
``u_out``                      0.2904      0.2904      0.6528      0.6440
``u_mac_if``                   0.1463      0.1465      0.1722      0.1749
``u_ring``                     0.2451      0.2725      0.2421      0.2708
=============================  ==========  ==========  ==========  ==========

The second pass costs 6.58 mW at full load, and the clock tree 2.5 mW more, since the
back end's tree now reaches two passes on a larger die. In idle the second pass is
behind the root gate and costs nothing. The ring's 0.03 mW more is the second clip
level's registers in the ring's shift path. Sign-off's own power check read 30.77 mW
(clock 7.31 mW), against 21.33 mW for ``nizwa_tx``. The plan expected about 28 mW.

Before and after
----------------

======================================  =====================  =====================
figure                                  ``nizwa_tx``           ``nizwa_tx_2pass``
======================================  =====================  =====================
cells, sign-off's count (macros aside)  45,311                 56,482
cell area, placed (sign-off)            903,174 um²            1,101,103 um²
die                                     1,746.24 x 1,171.80    1,908.96 x 1,277.64
                                        um                     um
utilization at the floorplan            51.8%                  52.0%
clock gates                             35                     36
clock tree cells (final)                1,782                  2,204
setup, ``func`` at slow                 +0.738 ns              +0.889 ns
setup, ``shift`` at slow                +3.886 ns              +3.802 ns
hold, worst, ``func`` and ``shift``     +0.084, +0.084 ns      +0.078, +0.078 ns
(fast)
setup and hold with fill                +0.499, +0.100 ns      +0.646, +0.103 ns
power, workload at typical (sign-off)   21.33 mW               30.77 mW
idle power, final                       1.315 mW               1.331 mW
idle against sustained, final           6.09%                  4.27%
idle against sustained, clock tree      5.57%                  3.90%
``tx_clk`` mean insertion, slow, fast   1.743, 0.723 ns        1.699, 0.702 ns
static IR drop, VDD and VSS             0.070%, 0.064%         0.053%, 0.064%
wire length                             2.069928 m             2.539502 m
vias                                    388,944                479,188
least metal density (Metal2)            37.20%                 37.01%
clip chain latency                      16 cycles (limit 26)   30 cycles (limit 48)
timed endpoints                         32,252                 38,232
scan flip-flops                         7,285                  8,728
coverage, mutants                       98.8%, 97.5%; 27 of    98.8%, 97.6%; 27 of
                                        30, 18 of 20           30, 18 of 20
======================================  =====================  =====================

The worst setup path of the two-pass macro runs in the IFFT's third twiddle unit, as
in ``nizwa_tx``. The first global placement read +0.81 ns, detailed placement +0.73
ns, routing +0.80 ns, and sign-off +0.889 ns. The second pass's worst path
(``gen_clip[1].u_filter_i.partial[0]``) had +0.87 ns at placement.

Worst shift-mode path
---------------------

In every release the worst path of the ``shift`` mode at slow runs from the port
``tx_rst_n`` through the bypass multiplexer of a reset leaf (``test_mode`` takes the
reset straight from the port in test) to the asynchronous reset pins of that leaf's
registers, checked for recovery against the one-period maximum delay that the
crossing constraints set on the reset. The 0.7 ns fall from r12 to r13 is the length
of that buffered port net:

=====================  ======================================  ========  =====  =======
run                    endpoint                                arrival   cells  slack
=====================  ======================================  ========  =====  =======
r12 (2.0)              ``u_sched.gen_chan[0].space_q[4]``      3.596 ns  15     +4.591
r13 (2.1)              ``u_window.valid_q[5]``                 4.356 ns  20     +3.886
r14, two passes        ``u_ifft.u_position_twiddle3.count_q``  4.409 ns  21     +3.802
=====================  ======================================  ========  =====  =======

In r13 the path reaches the window's leaf in the back end, east of the delay strip,
through 20 cells, against the scheduler's leaf near the west in r12. Placement moved
the leaf multiplexers with the reset tree's new gate, and repair buffered the port's
net to them again. The path is a test-mode reset, not a functional one, and keeps 3.8
ns in both macros.

Output spectrum
---------------

From ``make spectrum`` on the reference model, all eight channels of the workload:

==========  =========  ======  ==========  =======  ===========  ==========  ========
setting     level      passes  over level  in band  out of band  above       largest
                                                                 +0.5 dB     excess
==========  =========  ======  ==========  =======  ===========  ==========  ========
workload    1024       1       0.1246%     -35.2    -46.1        0.0474%     +2.24 dB
workload    1024/1024  2       0.1246%     -32.9    -43.5        0.0225%     +1.08 dB
RMS + 6 dB  643        1       3.1312%     -23.0    -35.1        1.2073%     +3.39 dB
RMS + 6 dB  643/643    2       3.1312%     -21.0    -32.8        0.5711%     +1.48 dB
==========  =========  ======  ==========  =======  ===========  ==========  ========

Noise is in dBc against the in-band power. The unclipped output's RMS is 322.2, so
the second setting is 643. The second pass halves the share of samples more than
0.5 dB over the level and the largest excess, and raises the clipping noise by about
2 dB in band and 2.3 to 2.6 dB out of band at the same level.

nizwa_tx in this run
--------------------

::

  OPEN  drc          3 of 4 items passed
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
          at (873.12, 585.90) in nizwa_tx [open: ...]
  PASS  frozen       4 of 4 items passed
  PASS  goals        6 of 6 items passed
  figures: bench_symbol_cycles=640 synth_cells=45311 die_area_um2=2.0462e+06
    core_area_um2=2.0021e+06 cell_area_um2=9.0317e+05 wire_length_um=2.0699e+06
    power_mw=21.334 period_ns=8.51 setup_slack_ns=0.73835 hold_slack_ns=0.083764
  SIGNOFF OPEN nizwa_tx (not signed off): 29 passed; open: drc; not applicable:
    rebuilt, levels, faults, record

``nizwa_tx``'s synthesized netlist, floorplan, global placement, final DEF and final
netlist are identical, byte for byte, to run r13's, and every figure of sign-off's
report equals r13's but the coverage, which the generic RTL moved from 97.47% to
97.48% of branches (98.84% of lines in both). ``make netlist-release`` passed against
release 2.1's commit, and ``make equivalence-release`` against 2.0's. The draw's
survivors are 7, 14, 22, 90 and 96, release 2.1's. Every project check passed on the
final layout, as in r13, and ``make power-breakdown`` on this run's build gave r13's
figures, idle 1.3153 mW and sustained 21.5880 mW.

Not checked
-----------

Crosstalk is not analysed, and sign-off's timing leaves out the fill (bounded by
``make fill-timing``). The two-pass macro's ``edges`` run is an extra bench of its
configuration, so sign-off's ``bench`` and ``gatesim`` do not run it; ``make
bench-checks-2pass`` does. No fence holds the second pass and ``u_out`` in the
south-east corner, where 81.4% of their cell area landed at the first placement.
