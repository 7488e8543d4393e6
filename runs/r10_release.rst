r10: release 1.1 run, whole sign-off from a fresh clone
=======================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran once, end to end,
in a fresh clone of commit bcd31b5 with an empty ``build/``: synthesis, the layout to
the filled GDS, the whole sign-off command with its density deck, the strict antenna
deck beside it, every project check, the timing with fill and the hand-off views. It
took 60.7 minutes and exited 0. ``runs/signoff.csv`` is the file that this run
recorded.

What changed since r08
----------------------

The RTL, the outline, the pins and the macro places are those of r08. The layout adds:

=================================  ===============================================================
change                             where
=================================  ===============================================================
a buffer and an antenna diode by   ``flow/place_prepare.tcl`` before global placement; the clock
each input pin                     ports' diodes join the tree's root in ``flow/cts.tcl``
494 spare cells in 38 clusters     ``flow/place_prepare.tcl``, planned in the specification's
                                   *Spare cells*
antenna figures on every LEF pin   ``flow/views_antenna.tcl``
fill on Activ, Metal1 to           ``flow/gds_fill.py`` after the GDS merge
TopMetal1
shift-mode Liberty models          ``flow/views_model.tcl``
density deck at sign-off           ``[decks] density = true``
=================================  ===============================================================

The first trial of the pin diodes showed two traps. ``buffer_ports -inputs`` on a net
that already had a diode put a new buffer on the pin and moved the diode behind it,
and the tree builder took a diode on ``tx_clk`` for a sink, which raised the skew from
105 to 855 ps. The flow therefore buffers the inputs once, before placement, and holds
the clock diodes off their nets while the tree is built (run r09).

Verdict
-------

::

  OPEN  drc          3 of 4 items passed, 2030 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
          at (893.04, 597.24) in nizwa_tx [open: the block draws nothing on TopMetal2, ...]
  SIGNOFF OPEN nizwa_tx (not signed off): 27 passed; open: drc; not applicable: lock,
  frozen, rebuilt, levels, faults, record
  figures: bench_symbol_cycles=640 synth_cells=51437 die_area_um2=2.1334e+06
  core_area_um2=2.0883e+06 cell_area_um2=9.7624e+05 wire_length_um=2.2124e+06
  power_mw=25.862 period_ns=8.51 setup_slack_ns=0.73878 hold_slack_ns=0.076945

The one open item is TopMetal2's global density, which ``signoff/pending`` lists,
because the macro draws nothing on the chip's layer. Every other density rule of the
kit passes with the fill, and the 862 rules of the main and extra decks find no
marker. ``lock`` is not applicable in a clone that has no locked copy beside it, and
passes in the working checkout on the same limits file.

Before and after
----------------

=================================  ===============  ===============
figure                             r08 (1.0)        r10 (1.1)
=================================  ===============  ===============
cells of the synthesized netlist   51,437           51,437
cells placed (sign-off)            58,896           59,504
utilization, specification         53.4%            53.9%
utilization, sign-off              65.7%            66.2%
setup, ``func`` at slow            +0.736 ns        +0.739 ns
setup, ``shift`` at slow           +2.161 ns        +3.684 ns
hold, fast                         +0.079 ns        +0.077 ns
hold, slow                         +0.198 ns        +0.229 ns
``tx_clk`` port skew, slow         84 ps            134 ps
power, workload at typical         25.68 mW         25.86 mW
idle power against sustained       10.90%           10.74%
static IR drop, VDD and VSS        0.057%, 0.057%   0.076%, 0.052%
wire length                        2.200 m          2.212 m
vias                               426,791          422,268
DRC markers                        0 (no density)   TM2.c only
strict antenna deck                not run          no marker
run time of ``make signoff``       51.8 min         60.7 min
=================================  ===============  ===============

The utilization by the specification counts the synthesized cells with the spares, the
pin buffers and the diodes, before placement (``place prepare`` in the log). Setup in
``shift`` gained 1.5 ns on its worst path, from ``tx_rst_n`` straight to the registers'
resets in test mode. The port now drives only its buffer by the pin, and repair buffers
the net behind it, where in r08 the port drove 34 fF of wire itself (arrival 4.57 ns
against 6.05 ns). The tree's root now stands by the pin with the diode, and ``tx_clk``'s latency
rose by about 150 ps, which moved the port skew. It stays well inside its 500 ps
limit.

Fill and density
----------------

The fill's own report, from the flow's GDS step (87 s on 8 threads, 417,696 boxes):

=========  =======  =======  =======  ====================
layer      boxes    before   after    windows after
=========  =======  =======  =======  ====================
Activ      9,174    34.82%   39.40%   37.88% to 40.27%
GatPoly    0        19.95%   19.95%   none
Metal1     47,365   29.36%   47.53%   46.85% to 48.48%
Metal2     108,776  14.52%   36.52%   34.67% to 38.28%
Metal3     106,798  16.00%   41.64%   39.06% to 43.14%
Metal4     57,206   12.78%   40.25%   38.19% to 42.24%
Metal5     72,113   9.79%    45.51%   40.33% to 46.58%
TopMetal1  16,264   5.72%    42.65%   none
TopMetal2  0        0.00%    0.00%    none
=========  =======  =======  =======  ====================

``make metal-density`` on the same GDS and the kit's density deck agree within 0.01
points and report only TM2.c. Metal2 has the least margin (1.5 points over its global
minimum), because the Via1 pads and the SRAMs, which the fill keeps clear on Metal1 to
Metal4, leave it the least free room.

Timing with fill
----------------

``make fill-timing`` extracted the final database in the flow's extraction without
fill and with every fill rectangle as a wire of ``VSS``, which bounds the floating
fill's load from above. The fill added 19.2% to the nets' capacitance (312.1 to
372.1 pF). Worst slack in ns:

=====  ======  ==============  ==============  ==============  ==============
mode   corner  setup without   setup with      hold without    hold with
=====  ======  ==============  ==============  ==============  ==============
func   slow    0.621           0.447           0.236           0.278
func   fast    3.247           3.146           0.088           0.099
shift  slow    3.648           3.250           0.236           0.278
shift  fast    6.653           6.531           0.088           0.099
=====  ======  ==============  ==============  ==============  ==============

The flow's extraction reads setup about 0.12 ns below sign-off's without fill (0.621
against 0.739). The fill costs at most 0.174 ns of setup in ``func`` and helps hold.

Project checks
--------------

::

  fanout: PASS, worst 24 loads at u_interp.line_q[3][3]$_DFFE_PP_/Q, limit 24
  stage depth: PASS, 17 stages at 4.255 ns or more (shortest 5.553 ns)
  clip latency: PASS, 16 cycles from the interpolator to the ports, limit 26
  xcheck: PASS, no control output unknown after reset (RTL, synthesized, final)
  scan flush: PASS, 9 chains and 7492 flops shifted 1679 cycles
  idle power: idle 2.818 mW, sustained 26.233 mW, ratio 10.74%, limit 12%
  spares: 63 input ports checked, diode within 5.0 um of the first cell
  spares: 494 spare cells, 0 open inputs, 0 ties over 8 loads, 0 not fixed
  spares: 38 clusters, 0 cell types short or over
  fill timing: PASS, every slack stays positive with fill
  views: wrote build/nizwa_tx/views/views.txt, 12 of 12 views loaded
  antenna deck: PASS, 31 rules and no marker in 16.9 minutes

Not checked
-----------

Sign-off's timing, SPEF and views leave the fill out. Its effect rests on the flow's
extraction above, with the fill modelled as grounded metal, and coupling between
signal nets through floating fill is not analysed. The spare cells were checked for
tied inputs, placement and tie fanout, not used in an actual metal-only change.
``mutants`` caught 27 of 30 and 18 of 20, the same survivors as in r08.
The fill step fails when a layer misses a density rule, which was seen once while
its settings were chosen (M1.j, M2.j, M2Fil.h, M3.j and M3Fil.h missed, exit 1). After
this run, ``make gds-fill-fault`` was added, and on this build it shows the fill failing
on a sparse Metal2 (M2.j 16.10%, M2Fil.h 11.87%) and on a layout that already holds fill.
