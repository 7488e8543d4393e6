Release 2.0 area trials
=======================

Release 1.2 synthesizes to 51,526 cells, of which the IFFT takes 21,563 and its
three twiddle multipliers about 14,400. Release 2.0 tried four changes to the
multipliers, each on top of those already kept, at synthesis and at global
placement. A change stays only if it saves cells and the placed setup slack at the
slow corner stays at least +0.25 ns, since 1.x lost about 0.2 ns from placement to
the filled layout.

Each trial ran from a clean checkout of its RTL with the flow of commit ed91dc3::

  make CORE_UTILIZATION=0.52 THREADS=4 build/nizwa_tx/4_gplace.odb
  make place-density unit-cells

``CORE_UTILIZATION`` sizes each trial's own 3:2 core at 52% starting utilization, and
places the delay strip so that the back end's units keep release 1.2's local
utilization, as the frozen outline was later sized. Scan flip-flops, the clock
gates, the constraints with 5% OCV and 3% setup uncertainty, pin diodes and spare
cells are as in 1.x. Cells and their area come from synthesis (area with the macros'
405,416 um², as synthesis reports it); the scan area counts each flip-flop as its
scan twin, without the macros; unit counts are ``scripts/unit_cells.py``'s. Slack is
the slack that global placement reports at the slow corner.

Trials
------

======  ==============================  ======  ===========  ========  ======  ===================  =======  ======
trial   change                          cells   cell area    scan      IFFT    changed unit         slack    kept
                                                (um²)        area                                   (ns)
======  ==============================  ======  ===========  ========  ======  ===================  =======  ======
t0      release 1.2 (commit 8bee1a1)    51,526  1,196,447.6  899,986   21,563  twiddles 4,944,      +0.68    base
                                                                               4,876, 4,627
t1      Q10 factors, four multiplies    47,529  1,152,935.6  855,324   17,644  twiddles 3,576,      +0.81    yes
        (8f1ab0e)                                                              3,541, 3,360
t2      three multiplies in stages 1,   46,336  1,135,449.1  835,644   16,412  twiddles 3,265,      +0.73    yes
        3 and 5 (88324ff)                                                      3,186, 2,924
t3      span-4 stage by its own small   45,530  1,127,004.8  827,457   15,705  ``u_twiddle5``       +0.83    yes
        factor set (5f83e56)                                                   2,223
t4      stage-1 table folded onto an    45,495  1,127,187.3  827,640   15,656  ``u_twiddle1``       +0.76    no
        eighth of the circle (4920dee)                                         3,160
======  ==============================  ======  ===========  ========  ======  ===================  =======  ======

t1 is the numeric change itself: 12-bit factors halve the Booth rows of every
product and save 3,997 cells. t2 forms each complex product from three real
products with one 17-bit operand, ``xr + xi``, and saves 1,193 more. The pre-addition
sits inside the multiplier stage, which stays the longest stage of the IFFT (7.1 to
7.3 ns placed, against the 4.26 ns floor). t3 replaces the span-4 stage's Booth
multiplier by constant products for its seven factors, selected by position, and
saves 806 cells. t4 saves 35 cells but adds 183 um² of scan area and loses 0.07 ns,
so the outline would grow; the table is not folded (commit 3e6a51f restores the
unfolded table).

The kept changes meet both targets: 45,530 cells against the 47,500 of
``synth_cells``, and 15,705 IFFT cells against 17,500 (``make unit-cells``).

Outline and density
-------------------

========  =====================  ============  ====================  ==============
trial     core (um)              strip middle  back end / rest (%)   overflow
========  =====================  ============  ====================  ==============
t0        1,790.40 x 1,194.48    749.76        55.1 / 53.8           9 gcell edges
t1        1,753.92 x 1,171.80    689.76        55.2 / 53.8           9 gcell edges
t2        1,737.60 x 1,160.46    660.48        55.3 / 53.9           9 gcell edges
t3        1,730.88 x 1,156.68    651.84        55.4 / 53.9           9 gcell edges
t4        1,730.88 x 1,156.68    650.40        55.4 / 53.9           9 gcell edges
========  =====================  ============  ====================  ==============

The density columns are the placed cells' local density in the back end's region
and in the rest of the core (``make place-density``). Release 1.2's own first
placement (r11, on the 1.1 outline at 53.4%) read 56.8% and 55.4%, with 10 gcell
edges of overflow. Moving the strip west as the IFFT shrinks holds the back end
within 0.3 points of t0 while the die loses 4%.

Not measured here: routing, hold, power and IR drop, which the full layout of the
frozen RTL gives (run r12). The trial placements used the worktree's own
``THREADS=4``; the frozen design's layout uses eight threads.
