r13: release 2.1 run, clock power cut on release 2.0's footprint, from a fresh clone
====================================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record CHECK_THREADS=4`` ran
once, end to end, in a fresh clone of commit 0f54718 with an empty ``build/``. The RTL
is that of 3994ad7, frozen after the trials of ``power_trials.rst``. The run rebuilt
release 2.0's netlist and floorplan from commit 921c593 (``make reference``),
synthesized the RTL, laid it out to the filled GDS, ran the whole sign-off command on
``signoff/nizwa_tx.toml``, and beside it the strict antenna deck, the idle power after
the clock tree, every project check on the final layout, the hand-off views and the
fault tests. It took 62 minutes and exited 0. ``runs/signoff.csv`` is the file that
this run recorded.

Two attempts came before it. The first, at commit 2ae6db7, was stopped once sign-off
had failed ``crossings`` and ``rtl``: the reset tree's binary count, cleared by the
port and loading from itself, read as the first stage of a new synchronizer, and the
skid entries, written from three generate blocks, read as a memory. Commit 3994ad7
made the count a shift of the synchronizer's output and gave each entry registers of
its own, with the gates opening at the same edges. The second attempt, at 3994ad7,
passed everything but ``views-fault``, whose faulty copy looked for a ``sg13g2_buf_1``
in front of ``dfe_valid`` where hold repair had put a delay cell; commit 0f54718 takes
the port's own cell. That attempt built the same final DEF, bit for bit, as this run.

Sign-off
--------

::

  OPEN  drc          3 of 4 items passed
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
          at (873.12, 585.90) in nizwa_tx [open: the block draws nothing on TopMetal2, ...]
  PASS  frozen       4 of 4 items passed
  PASS  goals        6 of 6 items passed
  figures: bench_symbol_cycles=640 synth_cells=45311 die_area_um2=2.0462e+06
    core_area_um2=2.0021e+06 cell_area_um2=9.0317e+05 wire_length_um=2.0699e+06
    power_mw=21.334 period_ns=8.51 setup_slack_ns=0.73835 hold_slack_ns=0.083764
  SIGNOFF OPEN nizwa_tx (not signed off): 29 passed; open: drc; not applicable:
    rebuilt, levels, faults, record

Every other check passed: lock, design, size, structure, bench (16 of 16), grid,
antenna, crossings, equiv, placement, parasitics, electrical, corners, slack (39 of
39), coverage, exceptions, constrained, clocks, sdc, gatesim (24 of 24), power,
routing, macros, ir, rtl, lvs and mutants. The frozen check found the ports, pins,
pin order and outline equal to those of release 2.0's rebuilt floorplan. The goals of
23.0 mW workload power, +0.30 ns setup, 47,500 cells and the die all passed.
TopMetal2's global density (TM2.c) is the one open item, as in every release, and
``signoff/pending`` lists it.

The worst setup path runs from ``u_ifft.u_stage3.result_q[0]`` into
``u_twiddle3.imag_high_q[16]``, the third twiddle unit as in 2.0. The worst hold is at
the input buffer's read address (``u_mac_if.read_addr_q[2]`` to
``u_in_buf.u_macro/B_ADDR[2]``, fast corner).

Project checks
--------------

==========================  ==========================================================
check                       result
==========================  ==========================================================
``fanout``                  PASS, worst 24 loads (``u_tx_reset.branch_q[0]``)
``stage-depth``             PASS, shortest stage 5.495 ns (clip normalize and look up)
``clip-latency``            PASS, 16 cycles, limit 26
``xcheck``                  PASS on the RTL and the final netlist
``scan-flush``              PASS, 9 chains, 7,285 flip-flops
``idle-power``              PASS, 6.09% and 1.315 mW (21.588 mW sustained), limits
                            12% and 1.50 mW
``idle-power-cts``          PASS, 5.57% after the clock tree (limit 11.5%)
``spares``                  PASS, 63 pin diodes, 546 spares in 42 clusters
``fill-timing``             PASS, +0.499 ns setup and +0.100 ns hold with fill
``views``                   PASS, 12 of 12 views loaded
``metal-density``           every rule met but TM2.c; Metal2 37.20%, the least
``clock-report``            PASS, ``tx_clk`` 1.743 ns mean at slow, 0.723 ns at fast
``equivalence-release``     PASS, 7,236 registers paired with release 2.0's netlist,
                            37 clock gates taken as enables
``antenna-deck``            PASS, 31 rules and no marker in 17.4 minutes
floorplan check             PASS on the final DEF
fault tests                 each check failed on its faulty input: check-faults,
                            spares, used spares, layer XOR, fill, views, scan flush
                            (cut, skip, enable, inverted link), idle power, fill
                            timing, antenna deck, proof against release 2.0
==========================  ==========================================================

The proof against release 2.0 lets off ``scan_en`` held at 0, the glitch rule on
clocks and resets, clock gates taken as enables and the five SRAMs compared at their
pins, and the transmit reset tree below its synchronizer, which both netlists lose
before the proof (47 leaves become shared inputs). The bound checks of ``make
bench-checks`` cover the tree, and ``make bench-checks-fault`` shows them failing on
a gate that closes one edge early; CI runs both.

After the run, these ran on its build folder:

- ``make power-breakdown``, on the final layout and after the clock tree, and ``make
  power-breakdown-fault`` (the script as of commit 96744f7, which names a gate with
  brackets in its rows as the run's own copy did not).
- ``make unit-cells``: 45,316 cells, 15,659 in the IFFT (limit 17,500).
- ``make arcs-release REFERENCE_VIEWS=<r12's views>``: all 236 arcs of each of the four
  models are in both releases; *Nizwa-TX integration notes*, *Release 2.1*, gives the
  changes by pin group.
- The five mutants that sign-off's draw leaves alive (7, 14, 22, 90 and 96, the same
  changes as in 2.0) were applied by hand to copies of ``rtl/``, and ``make
  bench-checks`` failed on each, in the same runs as for release 2.0.

Power by domain
---------------

Standard-cell power in mW at the typical corner, from ``make power-breakdown``. The
final layout uses its extracted parasitics, the database after the clock tree placement
estimates. The 2.1 rows on the ungated clock sum the new gates' branches.

=========================================  =========  =========  =========  =========
domain                                     r12 idle   r13 idle   r12 sus.   r13 sus.
=========================================  =========  =========  =========  =========
always-on ``tx_clk``: tree                 1.1183     0.4733     1.1183     0.4733
always-on ``tx_clk``: registers            1.1982     0.4376     1.0943     0.4622
always-on ``tx_clk``: logic                0.0024     0.0000     0.0485     0.0118
MAC port gate: tree, registers, logic      --         0.0144     --         0.0158
credit gates: tree, registers, logic       --         0.0008     --         0.1624
reset tree gate: tree                      --         0.0000     --         0.0000
behind ``u_root_gate``: tree               0.0013     0.0012     5.2898     4.2263
behind ``u_root_gate``: registers          0.0060     0.0059     14.7139    12.7010
behind ``u_root_gate``: logic              0.0090     0.0088     3.0596     2.9711
behind ``u_ring.u_cfg_gate``               0.0026     0.0027     0.0022     0.0044
``ring_clk``: tree, registers, logic       0.3335     0.3160     0.3279     0.3106
reset trees                                0.2893     0.0394     0.2902     0.0404
clock gates and their enables              0.0036     0.0144     0.0587     0.1067
shared, output port and other logic        0.0006     0.0008     0.0179     0.1019
standard cells                             2.9648     1.3153     26.0213    21.5880
=========================================  =========  =========  =========  =========

After the clock tree the same rows give 1.142 mW idle and 20.523 mW sustained (r12:
2.702 and 24.683). The always-on group shrank from 286 registers on a 117-cell tree
to 90 on a 53-cell tree (85 port, stall, wake and flag registers, the synchronizer's
two stages and the tree gate's three-bit count). In idle, the tree and registers on
the ungated clock take 0.911 mW, the ``ring_clk`` domain 0.316 mW and the reset trees
0.039 mW. At full load the registers behind the root gate fell by 2.0 mW and their
tree by 1.1 mW, almost all in the scheduler, whose channel contexts and descriptor now
tick only on their loads.

Power by unit
-------------

=============================  ==========  ==========  ==========  ==========
unit                           r12 idle    r13 idle    r12 sus.    r13 sus.
=============================  ==========  ==========  ==========  ==========
``gen_clip[0]``                0.0037      0.0037      6.5809      6.5713
(clock tree)                   1.2381      0.5758      6.5260      4.8381
``u_ifft``                     0.0050      0.0050      3.4991      3.4996
``u_interp``                   0.0019      0.0019      2.9509      2.9341
``u_sched``                    0.0012      0.0012      2.3695      0.7037
``u_out``                      0.8587      0.2904      1.3207      0.6528
``u_window``                   0.0009      0.0009      1.2274      1.2245
``u_mac_if``                   0.3170      0.1463      0.3064      0.1722
``u_tx_reset``                 0.2759      0.0279      0.2769      0.0289
``u_ring``                     0.2451      0.2451      0.2399      0.2421
every other unit               0.0173      0.0171      0.7236      0.7207
total                          2.9648      1.3153      26.0213     21.5880
=============================  ==========  ==========  ==========  ==========

Sign-off's own power check, on its whole workload with the final netlist, read
21.33 mW (clock 4.84 mW, sequential 13.26 mW, combinational 3.12 mW, memories
0.12 mW), against 25.65 mW in r12.

Before and after
----------------

======================================  =====================  =====================
figure                                  r12 (release 2.0)      r13 (release 2.1)
======================================  =====================  =====================
cells, sign-off's count (macros aside)  45,525                 45,311
IFFT cells (``make unit-cells``)        15,705                 15,659
cell area, placed (sign-off)            905,852 um²            903,174 um²
clock gates                             17                     35
clock tree cells (final)                1,723                  1,782
die, core, pins, pin order              1,746.24 x 1,171.80    the same (``frozen``)
                                        um
setup, ``func`` at slow                 +0.585 ns              +0.738 ns
setup, ``shift`` at slow                +4.591 ns              +3.886 ns
hold, worst (fast)                      +0.078 ns              +0.084 ns
setup and hold with fill                +0.364, +0.102 ns      +0.499, +0.100 ns
power, workload at typical (sign-off)   25.65 mW               21.33 mW
idle power, final                       2.965 mW               1.315 mW
idle against sustained, final           11.39%                 6.09%
idle against sustained, clock tree      10.95%                 5.57%
``tx_clk`` mean insertion, slow, fast   1.851, 0.773 ns        1.743, 0.723 ns
static IR drop, VDD and VSS             0.087%, 0.059%         0.070%, 0.064%
wire length                             2.108665 m             2.069928 m
vias                                    391,299                388,944
least metal density (Metal2)            37.01%                 37.20%
timed endpoints                         32,198                 32,252
scan flip-flops                         7,282                  7,285
DRC, LVS, strict antenna deck           TM2.c only, clean,     TM2.c only, clean,
                                        no marker              no marker
coverage, mutants                       98.8%, 97.5%; 27 of    98.8%, 97.5%; 27 of
                                        30, 18 of 20           30, 18 of 20
======================================  =====================  =====================

Shift setup fell by 0.7 ns and keeps 3.9 ns; the cause was not traced. Hold at the output ports is met with delay cells, as
repair chose, on ``dfe_valid`` and ``dfe_i[1]`` among others.

Not checked
-----------

Crosstalk is not analysed, and sign-off's timing leaves out the fill (bounded by
``make fill-timing``). The idle-bound fault test needs a 2.0 layout, so it ran once by
hand on r12's (it failed on the bound, 2.965 mW), not in this run. The clock report has
no fault test. The register-by-register proof leaves out the transmit reset tree,
which rests on the bench's checks.
