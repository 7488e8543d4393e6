r12: release 2.0 run, the smaller IFFT on its own outline, from a fresh clone
=============================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record CHECK_THREADS=4`` ran
once, end to end, in a fresh clone of commit 921c593 with an empty ``build/``. It
synthesized the frozen RTL, laid it out to the filled GDS, ran the whole sign-off
command on ``signoff/nizwa_tx.toml``, and beside it the strict antenna deck, the idle
power after the clock tree, every project check on the final layout, the hand-off
views and the fault tests. It took 54 minutes and exited 0.
``runs/signoff.csv`` is the file that this run recorded; the rows of release 1.2's
retired configuration are gone from it.

A first attempt at commit 50af7c2 built the same layout (its final DEF and database
have the same SHA-256 as this run's) and passed everything but ``check-faults``, which
stopped at once: ``make signoff`` runs its checks side by side and lets none of them
rebuild a stage, and the detailed placement that the fault test starts from is not on
the way to the GDS, so no make had built it (``Error: bad_layout.tcl, 8 ORD-0007``).
Commit 921c593 builds it before the checks start.

Sign-off
--------

::

  OPEN  drc          3 of 4 items passed, 1952 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
          at (873.12, 585.90) in nizwa_tx [open: the block draws nothing on TopMetal2, ...]
  PASS  goals        4 of 4 items passed, 0 s
  figures: bench_symbol_cycles=640 synth_cells=45525 die_area_um2=2.0462e+06
    core_area_um2=2.0021e+06 cell_area_um2=9.0585e+05 wire_length_um=2.1087e+06
    power_mw=25.653 period_ns=8.51 setup_slack_ns=0.58505 hold_slack_ns=0.077924
  SIGNOFF OPEN nizwa_tx (not signed off): 28 passed; open: drc; not applicable:
    frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, size, placement, structure, grid, antenna,
bench (16 of 16), crossings, equiv, parasitics, electrical, corners, slack (39 of 39),
coverage, constrained, exceptions, clocks, sdc, gatesim (24 of 24), routing, power,
macros, ir, rtl, lvs and mutants. TopMetal2's global density (TM2.c) is the one open
item, as in every release, and ``signoff/pending`` lists it.

The worst setup path runs from ``u_ifft.u_stage3.result_q[1]`` into
``u_twiddle3.real_high_q[15]``, through the new three-multiply product. The worst
hold is at the delay memory's data pins (``u_ifft.hold_second_q[12]`` to
``u_ifft_dly.u_macro/A_DIN[12]``, fast corner), as in 1.x.

Project checks
--------------

==========================  ==========================================================
check                       result
==========================  ==========================================================
``fanout``                  PASS, worst 24 loads (``u_mac_if.port_first_q``)
``stage-depth``             PASS, shortest stage 5.644 ns (clip gain and residue)
``clip-latency``            PASS, 16 cycles, limit 26
``xcheck``                  PASS on the RTL and the synthesized netlist
``scan-flush``              PASS, 9 chains, 7,282 flip-flops
``idle-power``              PASS, 11.39% (2.965 mW idle, 26.021 mW sustained)
``idle-power-cts``          PASS, 10.95% after the clock tree (limit 11.5%)
``spares``                  PASS, 63 pin diodes, 546 spares
``fill-timing``             PASS, +0.364 ns setup and +0.102 ns hold with fill
``views``                   PASS, 12 of 12 views loaded
``metal-density``           every rule met but TM2.c; Metal2 37.01%, the least
``antenna-deck``            PASS, 31 rules and no marker in 15.5 minutes
floorplan check             PASS on the final DEF
fault tests                 each check failed on its faulty input: check-faults,
                            spares, used spares, layer XOR, fill, views, scan flush
                            (cut, skip, enable, inverted link), idle power, fill
                            timing, antenna deck
==========================  ==========================================================

The layer XOR and the used-spares check stay for a later metal-only change, and
their fault tests ran on this layout. After the run, ``make clock-report`` on its
database gave the insertion delays in *Nizwa-TX integration notes*, *Clocks*
(``tx_clk`` 1.851 ns mean at slow, 0.773 ns at fast).

One register, ``u_interp.line_q[3][3]``, came out of synthesis with 24 loads, and a
chain's next scan data pin made 25 on the first full layout. A copy of the flop
sharing its loads passed the fanout check and equivalence, but sign-off's ``rtl``
check then found 13 differences in ``u_interp.sum_q_q`` in its random runs, because
the line register has no reset and the copy powers up apart from it. Scan stitching
now gives that flop the scan twin with an inverted output (``sg13g2_sdfrbp_1``) and
takes its chain link from Q_N through an inverter, so Q keeps its 24 loads and the
chain its polarity. The scan flush follows the link, and a copy without the inverter
fails it.

Idle power after the clock tree was 10.95%, under the 11.5% at which it would have
been cut at its cause. On the final layout it is 11.39%, up from 10.74% in r11: the
flip-flops' share is the same (1.708 mW), and the clock tree's rose from 1.090 to
1.238 mW with the new tree. The full-load figure fell by 0.2 mW.

Before and after
----------------

======================================  =====================  =====================
figure                                  r11 (release 1.2)      r12 (release 2.0)
======================================  =====================  =====================
cells, sign-off's count (macros aside)  51,521                 45,525
IFFT cells (``make unit-cells``)        21,563                 15,705
clip pass, interpolator, window         9,503, 7,060, 2,939    9,471, 7,023, 2,937
scheduler, MAC port, output, ring       2,713, 1,878, 1,735,   2,699, 1,861, 1,718,
                                        1,520                  1,517
cell area, placed (sign-off)            976,236 um²            905,852 um²
die                                     1,786.08 x 1,194.48    1,746.24 x 1,171.80
                                        um, 2,133,437 um²      um, 2,046,244 um²
utilization at the floorplan            53.4% (outline of      51.8%
(cells over core less macros)           1.0)
setup, ``func`` at slow                 +0.739 ns              +0.585 ns
setup, ``shift`` at slow                +3.684 ns              +4.591 ns
hold, worst (fast)                      +0.077 ns              +0.078 ns
setup and hold with fill                +0.447, +0.099 ns      +0.364, +0.102 ns
power, workload at typical              25.87 mW               25.65 mW
idle power against sustained            10.74%                 11.39%
static IR drop, VDD and VSS             0.076%, 0.052%         0.087%, 0.059%
wire length                             2.212696 m             2.108665 m
vias                                    422,277                391,299
least metal density (Metal2)            36.52%                 37.01%
timed endpoints                         32,994                 32,198
IFFT error against an exact transform   65.9 dB below signal   63.9 dB below signal
output port against release 1.2         --                     56.3 dB below signal
DRC, LVS, strict antenna deck           TM2.c only, clean,     TM2.c only, clean,
                                        no marker              no marker
======================================  =====================  =====================

The IFFT lost 5,858 cells and the design 5,996; the other units moved by a few dozen
cells each, as flat synthesis builds them anew. The die shrank 4.1% while the back
end's region kept its free area at the first global placement (594,991 um² against
597,760 in r11), so the strip moved 63 um west. Setup lost 0.15 ns on the twiddle
path, with 0.36 ns left once the fill is counted. Wire and vias fell with the die and
the multipliers.

First global placement
----------------------

``make place-density`` on the same placement (the database is bit for bit that of
trial t3 of *Release 2.0 area trials*): the back end's region reads 55.4% local
density over 594,991 um² free and the rest 53.9% over 1,001,667 um², against 56.8%
and 55.4% in r11. The worst of the 12 x 8 bins holds 59.6%, none over 60%. The trial
global route overflows on 9 gcell edges (10 in r11) and uses 12.0 to 15.0% of
Metal2 to Metal5; its tightest area (1036.8, 619.2) to (1065.6, 648.0) um is filled
to 101%, and 0.0% of the die is over 100%. Rows of the bin map, north first::

     0%  mac  mac  31%  42%  41%  42%  41%  43%  59%  59%  59%
    52%  52%  52%  57%  59%  59%  59%  59%  59%  59%  59%  58%
    59%  59%  59%  59%  59%  58%  59%  59%  59%  59%  59%  59%
    59%  50%  36%  36%  36%  37%  37%  51%  58%  59%  58%  59%
    58%  57%  53%  54%  53%  54%  54%  56%  59%  58%  59%  59%
    58%  58%  58%  59%  60%  58%  58%  58%  58%  59%  59%  58%
    37%  43%  41%  43%  38%  53%  54%  53%  54%  54%  58%  59%
     0%  mac  mac  mac   0%  mac  mac  mac  mac   0%  56%  57%

The floorplan check fails on release 1.2's outline, as it must: on r11's floorplan
it reports the core, the die, the die against the release goal and the strip's
place as failures (four of them).

Not checked
-----------

Crosstalk is not analysed, and sign-off's timing leaves out the fill (bounded by
``make fill-timing``). The cells-by-unit figures rest on the project's own count,
which gives anonymous cells to the unit they feed first. The local density of the
regions is reported, not bounded.
