Runs
====

One row per run that reached a stage worth recording. Slack is at the slow corner
(1.08 V, 125 C) in ``func`` with ideal clocks, 5% OCV and 3% setup uncertainty, as the
placement step reports it. Hold is not judged before the clock tree. Overflow is the
global router's, on a trial global route of the placed design. Area is standard-cell
area with scan flip-flops, macros excluded. Each record below gives the cause and the
decision.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um²)
   * - r01
     - f7f8d98
     - synthesis, two passes
     - +0.18 (estimate)
     - --
     - --
     - --
     - --
     - 900,748 before scan (59,350 cells)
   * - r02
     - 8df3448
     - detailed placement, two passes
     - +0.57
     - 0.00
     - --
     - 0.0997 (placer)
     - --
     - 1,023,920
   * - r03
     - d327de1
     - detailed placement, one pass, density 0.65
     - +0.55
     - 0.00
     - --
     - 0.0999 (placer)
     - --
     - 865,609
   * - r04
     - d327de1
     - detailed placement, one pass, density 0.58
     - +0.70
     - 0.00
     - --
     - 9 gcell edges, 12.1% use
     - --
     - 865,609
   * - r05
     - 3e8c0a9
     - detailed placement, one pass, the committed flow (as in CI)
     - +0.65
     - 0.00
     - --
     - 9 gcell edges, 12.3% use
     - --
     - 864,364
   * - r06
     - f5994d4
     - detailed route, GDS (sign-off groups)
     - +0.751
     - 0.00
     - +0.052 at fast
     - 0
     - 0
     - 933,100
   * - r07
     - 85843dc
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.938
     - 0.00
     - +0.066 at fast
     - 0
     - 0
     - 941,910
   * - r08
     - 223ae57
     - GDS from a fresh clone, whole sign-off: SIGNOFF PASS, every project check
       passes, views built (release 1.0)
     - +0.736
     - 0.00
     - +0.079 at fast
     - 0
     - 0
     - 967,578
   * - r09
     - ce95696
     - GDS, sign-off groups: pin diodes and spare cells
     - +0.739
     - 0.00
     - +0.077 at fast
     - 0
     - 0
     - 976,236
   * - r10
     - bcd31b5
     - GDS from a fresh clone, filled, whole sign-off: SIGNOFF OPEN on TopMetal2
       density alone, every project check passes, views built (release 1.1)
     - +0.739
     - 0.00
     - +0.077 at fast
     - 0
     - TM2.c only
     - 976,236

   * - r11
     - f3413ff
     - 1.1 rebuilt and the idle-zero ECO applied, whole sign-off on both
       configurations: SIGNOFF OPEN on TopMetal2 density alone for each, every
       project check passes on the 1.2 layout, views built (release 1.2)
     - +0.739
     - 0.00
     - +0.077 at fast
     - 0
     - TM2.c only
     - 976,236

   * - t0 to t4
     - 8bee1a1 to 4920dee
     - global placement of each area trial of release 2.0, t3 kept last
       (``area_trials.rst``)
     - +0.68 to +0.83
     - 0.00
     - --
     - 9 gcell edges
     - --
     - 899,986 (t0) to 827,457 (t3)
   * - r12
     - 921c593
     - GDS from a fresh clone, whole sign-off: SIGNOFF OPEN on TopMetal2 density
       alone, every project check passes, views built (release 2.0)
     - +0.585
     - 0.00
     - +0.078 at fast
     - 0
     - TM2.c only
     - 905,852
   * - r13
     - 3994ad7
     - GDS from a fresh clone, whole sign-off: SIGNOFF OPEN on TopMetal2 density
       alone, frozen and every goal pass, every project check passes, views built
       (release 2.1)
     - +0.738
     - 0.00
     - +0.084 at fast
     - 0
     - TM2.c only
     - 903,174
   * - r14a
     - 2bd542e
     - first placement of ``nizwa_tx_2pass`` (two passes, outline sized at 52%):
       back end 56.5% local density, corner 58.1%; RTL and outline frozen
     - +0.73
     - 0.00
     - --
     - 0
     - --
     - --
   * - r14
     - a886be2
     - ``nizwa_tx_2pass``: GDS from a fresh clone, whole sign-off: SIGNOFF OPEN on
       TopMetal2 density alone, every goal passes, every project check passes, views
       built (release 2.2)
     - +0.889
     - 0.00
     - +0.078 at fast
     - 0
     - TM2.c only
     - 1,101,103
   * - r14
     - a886be2
     - ``nizwa_tx`` in the same clone after the two-pass macro (release 2.2)
     - see record
     - --
     - --
     - --
     - --
     - --
   * - p0
     - 2a68257
     - ``nizwa_tx_135``, release 2.1's RTL and flow at 7.40 ns on ``nizwa_tx``'s
       outline: placed and clock tree; the input buffer's read fails, twiddles +0.15 to
       +0.27 ns after the tree
     - -0.17
     - -2.74
     - --
     - --
     - --
     - 828,497 (45,636 cells)
   * - p1
     - 2a68257 and a patch
     - p0 with the twiddle pre-addition in the butterfly before: butterfly 1 +0.195 ns,
       twiddles no better; dropped
     - --
     - --
     - --
     - --
     - --
     - --
   * - p2 to p4
     - 7386834, 7ea863f
     - synthesis for delay, the read clock through a copy of its gate, setup repair
       with 0.30 ns in functional mode: +0.728 ns after the tree (estimated)
     - -0.17
     - --
     - --
     - --
     - --
     - (45,023 cells)
   * - p5, p6
     - 7ea863f, 99a70da
     - the grade's outline at 52%, routed; p6 with the pin weight in synthesis (fanout
       24): final +0.375 ns in the flow; outline and die goal frozen
     - --
     - --
     - +0.101 at fast
     - --
     - --
     - 833,142 (44,984 cells)
   * - r15
     - be34dde
     - ``nizwa_tx_135``: GDS from a fresh clone, whole sign-off: SIGNOFF OPEN on
       TopMetal2 density alone, every goal passes, every project check passes, views
       built (release 2.3)
     - +0.397
     - 0.00
     - +0.085 at fast
     - 0
     - TM2.c only
     - 918,827
   * - r15
     - be34dde
     - ``nizwa_tx`` and ``nizwa_tx_2pass`` in the same clone after the grade
     - see record
     - --
     - --
     - --
     - --
     - --
   * - p7
     - 97eacf2, fd915aa
     - ``nizwa_tx_tall``, release 2.1's netlist on ``nizwa_tx``'s floorplan turned a
       quarter turn counterclockwise, outline sized at 52%: routed to the GDS, +0.857
       ns in the flow; outline frozen
     - +0.58
     - 0.00
     - +0.100 at fast
     - 0.0994 (placer); global route 491 tracks at first, 0 at the end
     - 0
     - 826,690 (45,311 cells)
   * - r16
     - 2118b0e
     - ``nizwa_tx_tall``: GDS from a fresh clone beside the locked limits, whole
       sign-off: SIGNOFF OPEN on TopMetal2 density alone, every goal passes, every
       project check passes, views built; the three released macros equal their
       checksums (release 2.4)
     - +0.812
     - 0.00
     - +0.084 at fast
     - 0
     - TM2.c only
     - 902,354
   * - r17
     - 8885d07
     - the four released macros from a fresh clone beside the locked limits, equal to
       their checksums; crosstalk, glitch noise and current density on each: window
       crosstalk target and noise check missed on all four, current density passes
       (release 2.5 analysis, no layout changed)
     - window -0.556 (2.1) to -0.271 (2.2)
     - --
     - window -0.131 to -0.156 at fast
     - --
     - --
     - --
   * - x1
     - 8cecc6d
     - the four levels in the working tree with crosstalk repair on: routed to the GDS,
       sign-off's ``slack`` and ``ir`` and the crosstalk analysis, window target met on
       all four; not released
     - window +0.165 (2.2) to +0.367 (2.4)
     - --
     - window +0.039 (2.3) to +0.068 (2.4) at fast
     - --
     - --
     - --
   * - x2
     - e389568
     - ``nizwa_tx`` with crosstalk repair and the spaced tree rule, in a scratch clone:
       routed to the GDS, sign-off's ``slack`` and the crosstalk analysis; the rule is
       not taken (*Nizwa-TX specification*, *Clock trees*)
     - window +0.197
     - --
     - window +0.038 at fast
     - --
     - --
     - --
   * - x3
     - 819f082
     - the four levels in a scratch clone with crosstalk repair and the glitch repair
       settings: routed to the GDS, sign-off's ``slack`` and ``ir``, crosstalk and
       noise; tall passes both, the others leave 3 to 14 nets over, and 2.2 8 ps of
       hold; not released
     - window +0.065 (2.2) to +0.287 (2.4)
     - --
     - window -0.008 (2.2) to +0.056 (2.4) at fast
     - --
     - --
     - --
   * - x4
     - 891f642
     - ``nizwa_tx``, 2.2 and 2.3 as x3 with the wire's resistance in the glitch repair
       and trunks twice as wide, in scratch worktrees: more nets over (12 and 25 at slow
       on 2.1 and 2.3), fast hold negative, 2.2's post-route repair left 5 slew misses;
       not taken (*Nizwa-TX specification*, *Repair*)
     - window +0.224 (2.1), +0.235 (2.3)
     - --
     - window -0.006 (2.1), -0.004 (2.3) at fast
     - --
     - --
     - --
   * - x5
     - 891f642
     - 2.2 as x3 with post-route hold repaired to 0.13 ns, in a scratch worktree:
       routed to the GDS, sign-off's ``slack``, ``ir``, ``power``, ``size``,
       ``electrical`` and ``routing``, crosstalk and noise; window target met, 15 and 9
       nets over; idle power 1.544 mW, over its bound, so not released
     - window +0.186
     - --
     - window +0.023 at fast
     - --
     - --
     - --
   * - x6
     - 85a5bce
     - the four levels as x3 (2.2 as x5) with glitch repair sizing only the trees below
       the clock gates, in scratch worktrees: tall passes crosstalk, noise and idle power
       (1.366 mW) and is taken for release 2.5; 2.1 misses fast hold by 3 ps, 2.3 leaves
       19 nets over, 2.2's post-route repair left 9 slew misses
     - window +0.238 (2.1) to +0.282 (2.4)
     - --
     - window -0.003 (2.1) to +0.052 (2.4) at fast
     - --
     - --
     - --
   * - x7
     - 85a5bce
     - 2.2 as x6 with five post-route repair rounds: converged, but fast hold missed by
       0.039 ns, 20 nets over and idle power at its bound (1.500 mW); not taken
     - window +0.284
     - --
     - window -0.039 at fast
     - --
     - --
     - --
   * - x8
     - 941f6d6
     - 2.1 as x3 with the clock ports' tree roots kept as the tree builder sized them:
       spares check passes, window target met, 4 nets over, idle 1.401 mW; taken for
       release 2.5
     - window +0.120
     - --
     - window +0.021 at fast
     - --
     - --
     - --
   * - r18
     - 595357b, ac2104a, fd34807, 4a2fc70, 74bf81b, 1c408bc
     - release 2.5 from fresh clones beside the locked limits, in six parts: the
       repaired ``nizwa_tx``, ``nizwa_tx_135`` and ``nizwa_tx_tall`` signed off;
       ``nizwa_tx_2pass`` stays at 2.2 (*r18: release 2.5 run*)
     - +0.363 (2.3) to +0.879 (2.4)
     - --
     - +0.077 (2.1) to +0.087 (2.4) at fast
     - 0
     - TM2.c only
     - 963,452 (2.1), 976,791 (2.3), 962,100 (2.4)
   * - x9
     - 9df3e85
     - release 2.6 candidates of all four macros in the working build: fanout worst 24
       on each, idle 1.382, 1.483, 1.666 and 1.474 mW (``nizwa_tx``, two-pass, grade,
       tall); noise limits simulated again; its checksums taken for release 2.6
     - +0.307 (grade) to +0.786 (two-pass), after the last repair
     - 0.000
     - +0.101 to +0.103 at fast
     - --
     - --
     - --
   * - x10
     - 13ad31a
     - ``nizwa_tx`` with glitch-sensitive nets split at 30 fF instead of 60 fF: seven
       limit misses left after the repair rounds; not taken
     - --
     - --
     - --
     - --
     - --
     - --
   * - r19
     - 4f2cbf8, 13ad31a, 25d8a3a
     - release 2.6 (the standard's frame) from fresh clones beside the locked limits, in
       four parts: all four macros built anew and signed off in part c, the two-pass
       derivative's make again in part d, in part c's clone (*r19: release 2.6 run*)
     - +0.350 (grade) to +0.813 (two-pass)
     - --
     - +0.070 to +0.089 at fast
     - 0
     - TM2.c only
     - 983,668, 1,106,338 (two-pass), 985,941 (grade), 981,814 (tall)
   * - x11
     - ccc0d3b (flow changed in the working tree)
     - the four levels in a scratch clone with more glitch repair passes and rounds and the two-pass derivative repaired; nets over at slow 18, 25 and 1 (``nizwa_tx``, grade, tall); not taken
     - --
     - --
     - --
     - --
     - --
     - --
   * - x12
     - ccc0d3b (flow and checks changed in the working tree)
     - as x11 with a split that lands on a macro set past its halo: 17, 19 and 0 nets over; the two-pass derivative meets the window target (+0.119 ns setup) with 25 nets over and 1.474 mW idle; not taken
     - window +0.119 (two-pass)
     - --
     - window +0.044 at fast (two-pass)
     - --
     - --
     - --
   * - x13, x14
     - 1490157 (flow changed in the working tree)
     - splits halfway along the way round a macro, tree nets split too: x13's repair stopped with 12 slew misses; x14, with a place in a halo moved past its nearest edge, left 10, 7 and 0 nets over, the two-pass derivative 16
     - window +0.214 (two-pass, x14)
     - --
     - window +0.041 at fast (two-pass, x14)
     - --
     - --
     - --
   * - x15 to x19
     - 1490157 (flow changed in the working tree)
     - ``nizwa_tx`` with ten passes and eight rounds (x15: 8 nets over), with wire resistance counted (x16) or a 15 ps time constant (x17), both stopped on repair misses, with splits from 45 fF (x18: 3) and with a 20 ps time constant as well (x19: 2 nets over); x19 taken
     - --
     - --
     - --
     - --
     - --
     - --
   * - x20
     - 30f5672 (flow changed in the working tree)
     - the grade without tree-net splits: 9 nets over at slow and 4 at fast, within its stated 12 and 5
     - --
     - --
     - --
     - --
     - --
     - --
   * - r20
     - 30f5672, 7aa7d9d, 3fb766e
     - release 2.7 (the same RTL, new layouts) from fresh clones beside the locked limits,
       in three parts: the two-pass derivative signed off in part a, the grade and
       ``nizwa_tx`` in part b's clone, the tall derivative in part c (*r20: release 2.7
       run*)
     - +0.351 (grade) to +0.909 (two-pass)
     - --
     - +0.072 to +0.086 at fast
     - --
     - TM2.c only
     - 993,580, 1,177,248 (two-pass), 986,150 (grade), 992,858 (tall)
   * - r21
     - c49a559
     - release 2.8: ``nizwa_tx`` with bounded tree spans, from two fresh clones beside the
       locked limits, signed off in part a, analysed in part b (*r21: release 2.8 run*)
     - +0.881
     - --
     - +0.096 at fast
     - --
     - TM2.c only
     - 996,889
   * - r22
     - b3663c6
     - the four released layouts built again from a fresh clone, equal to their
       checksums, and analysed for the integration notes (*r22: analyses of the released
       layouts*)
     - --
     - --
     - --
     - --
     - --
     - --

Records: ``r01_first_synthesis.rst``, ``r02_r04_first_placement.rst``,
``r06_first_routing.rst``, ``r07_first_signoff.rst``, ``r08_release.rst``,
``r09_spares.rst``, ``r10_release.rst``, ``r11_release.rst``, and for release 2.0
``twiddle_q10.rst`` (the model's Q10 twiddle factors and their comparison with Q14),
``area_trials.rst`` (trials t0 to t4) and ``r12_release.rst``, and for release 2.1
``r12_register_activity.rst`` (each register's load share on release 2.0's RTL),
``t3_unit_gates.rst`` (trial t3's group gates inside the units, tried and not kept),
``r12_power_breakdown.rst`` (power by domain and unit on release 2.0's layout, idle
and sustained, each always-on register and where it goes, and the spread between
layouts of one RTL), ``power_trials.rst`` (each clock gate change, and the seed spread
it is judged against, on the database after the clock tree, with cells, idle and
sustained power, the ratio, clock tree cells and setup slack) and ``r13_release.rst``
(the release run, compared with r12 figure by figure), and for release 2.2
``r14_release.rst`` (both macros from one clone, the two-pass macro compared with
``nizwa_tx`` figure by figure), and for release 2.3 ``r15_release.rst`` (the grade's
placed runs p0 to p6, then all three macros from one clone, the grade compared with
release 2.1 figure by figure), and for release 2.4 ``r16_release.rst`` (the tall
derivative's placed run p7, its sign-off from a fresh clone, the comparison of the
released macros with their checksums, and the derivative compared with release 2.1
figure by figure), and for release 2.5 ``r17_release.rst`` (crosstalk, noise and
current density of the four released macros, and run x1's crosstalk repair) and
``r18_release.rst`` (the repaired macros' release run in four parts, their sign-offs,
the trials x4 to x8, and the repaired layouts' crosstalk, noise and current density),
and for release 2.6 ``r19_release.rst`` (the standard's frame: the release run in four
parts, its faults and their mends, the trials x9 and x10, and each macro against its
earlier release), and for release 2.7 ``r20_release.rst`` (the stated figures' checks on
the 2.6 layouts, the cause of the glitch noise, the trials x11 to x22, the release run
in three parts, and each macro against release 2.6), and for release 2.8
``r21_release.rst`` (the cause of ``nizwa_tx``'s glitch noise in its tree, the trials
x23 to x37, the release run in two parts, and ``nizwa_tx`` against release 2.7), and
``r22_analysis.rst`` (the released layouts built again and measured for the integration
notes).
``signoff.csv`` holds the figures that sign-off's ``record`` check
compares with (written by runs r16, r18, r19, r20 and r21).
