Nizwa-TX integration notes
==========================

Nizwa-TX is delivered as a flat hard macro. ``make signoff`` writes the hand-off
views into ``build/nizwa_tx/views`` from the final database and loads each one once
(``make views`` does the same on its own): the GDS, the LEF abstract, Liberty models
at the slow and fast corners in the functional and scan shift modes, the final
netlist with and without physical cells, SPEF for each corner and the SDC of each
mode with the port delays written as numbers.

The figures on this page are those of the released layouts: ``nizwa_tx`` 2.8 and the
other three macros 2.7 (*Nizwa-TX release notes*). Run r22 built the four layouts again
from the sources, equal to their released checksums, and measured them with the
project's own analysis targets: the clock latencies, crosstalk, glitch noise, current
density and strap currents, power and power by unit, metal densities, timing with fill,
the scan chains, the views and the port arcs. Sign-off's own figures of the same
layouts (setup and hold slack, workload power, IR drop, and the clock arrivals that it
read at the port registers) come from the releases' sign-off runs, r21 for ``nizwa_tx``
and r20 for the others. The README's target table gives the slacks, the power and the
IR drop, and the table below the arrivals. Balance your clock tree against these
arrivals (means in ns; the sinks' column is ``make clock-report``'s in run r22, with
the views' SPEF and without derates):

==================  ==========  ==========  ==========  ==========  =========  =====================
level               tx_clk      tx_clk      ring_clk    ring_clk    port       tx_clk sinks, slow
                    slow        fast        slow        fast        skew       min, mean, max
==================  ==========  ==========  ==========  ==========  =========  =====================
``nizwa_tx``        2.190       1.025       1.076       0.499       152 ps     1.995, 2.095, 2.171
``nizwa_tx_2pass``  1.831       0.820       0.655       0.314       66 ps      1.713, 1.765, 1.926
``nizwa_tx_135``    2.008       0.926       0.750       0.389       187 ps     1.487, 1.923, 2.106
``nizwa_tx_tall``   2.012       0.938       0.672       0.321       119 ps     1.809, 1.910, 2.033
==================  ==========  ==========  ==========  ==========  =========  =====================

This page lists what the chip around the macro must provide. Release 2.6 keeps the
ports, pins, outline, supply straps and constraints of release 2.5, but it sends the
frame of IEEE Std 802.15.4g-2012 for MR-OFDM option 1, so every view and the expected
data of your chip's simulation are new (*Nizwa-TX release notes*, *Release 2.6*).
Releases 2.7 and 2.8 keep 2.6's netlists, pins, outlines, straps, constraints and
expected data and lay the macros out again (2.8 ``nizwa_tx`` alone), so their masks and
views are new. *Release 2.1* says what changes for you if you hold release 2.0, and
*Release 2.0* what changed from 1.2 to 2.0.

Outline and pins
----------------

The outline, the pins, their order and the port budgets are those of release 2.0.
Sign-off's frozen check holds the ports, pins, pin order and outline against 2.0's
floorplan, rebuilt from commit 921c593. The die is 1,746.24 x 1,171.80 um, the long
side along the data flow from west to east. The MAC port is on the west edge and the
DFE port on the east edge, both on Metal3. Clocks, resets, the ring and scan are on
the north edge, on Metal4. Pins are 0.2 um wide and 1 um deep, at a pitch of 3.36 um.
The table gives each group's span along its edge (y for west and east, x for north),
from bit 0 to the highest bit. The LEF holds every pin's exact rectangle.

=========  ===============  =====  ===  ======  ============  ================  ====================
edge       pins             count  dir  layer   clock         budget            span (um)
=========  ===============  =====  ===  ======  ============  ================  ====================
west       ``mac_valid``    1      in   Metal3  ``tx_clk``    3.8 ns input      527.52
west       ``mac_first``    1      in   Metal3  ``tx_clk``    3.8 ns input      530.88
west       ``mac_tag``      3      in   Metal3  ``tx_clk``    3.8 ns input      534.24 to 540.96
west       ``mac_data``     32     in   Metal3  ``tx_clk``    3.8 ns input      544.32 to 648.48
west       ``mac_ready``    8      out  Metal3  ``tx_clk``    4.3 ns output     672.00 to 695.52
west       ``mac_busy``     8      out  Metal3  ``tx_clk``    4.3 ns output     698.88 to 722.40
east       ``dfe_valid``    1      out  Metal3  ``tx_clk``    4.3 ns output     554.40
east       ``dfe_sof``      1      out  Metal3  ``tx_clk``    4.3 ns output     557.76
east       ``dfe_eof``      1      out  Metal3  ``tx_clk``    4.3 ns output     561.12
east       ``dfe_tag``      3      out  Metal3  ``tx_clk``    4.3 ns output     564.48 to 571.20
east       ``dfe_i``        12     out  Metal3  ``tx_clk``    4.3 ns output     574.56 to 611.52
east       ``dfe_q``        12     out  Metal3  ``tx_clk``    4.3 ns output     614.88 to 651.84
east       ``dfe_credit``   8      in   Metal3  ``tx_clk``    3.8 ns input      675.36 to 698.88
north      ``tx_clk``       1      in   Metal4  --            clock             1,428.00
north      ``tx_rst_n``     1      in   Metal4  --            asynchronous      1,431.36
north      ``ring_clk``     1      in   Metal4  --            clock             1,434.72
north      ``ring_rst_n``   1      in   Metal4  --            asynchronous      1,438.08
north      ``ring_in``      1      in   Metal4  ``ring_clk``  16 ns input       1,461.60
north      ``ring_shift``   1      in   Metal4  ``ring_clk``  16 ns input       1,464.96
north      ``ring_update``  1      in   Metal4  ``ring_clk``  16 ns input       1,468.32
north      ``ring_out``     1      out  Metal4  ``ring_clk``  16 ns output      1,471.68
north      ``scan_en``      1      in   Metal4  --            held in function  1,495.20
north      ``test_mode``    1      in   Metal4  --            held in function  1,498.56
north      ``scan_in``      9      in   Metal4  shift         16 ns input       1,501.92 to 1,528.80
north      ``scan_out``     9      out  Metal4  shift         16 ns output      1,532.16 to 1,559.04
=========  ===============  =====  ===  ======  ============  ================  ====================

Input budgets are the delay that the chip may take before the macro's pin, after the
clock edge at the macro's clock pin, and output budgets the delay that it leaves to
the chip after the pin. The Liberty models hold the setup, hold and clock-to-output
arcs that the block's own timing gives against those budgets. The models leave out
the bounds on paths between the two clocks, which the macro meets inside.

The shift models (``nizwa_tx_shift_slow.lib`` and ``nizwa_tx_shift_fast.lib``) are
written from the shift constraints, with ``scan_en`` and ``test_mode`` held at 1. In
test mode the reset bypass takes ``tx_rst_n`` and ``ring_rst_n`` straight to the
registers, so their setup times grow. At slow and the tables' smallest transitions
they are 0.97 ns and 2.37 ns, against -0.31 ns and 1.25 ns in the functional model.
The minimum ``tx_clk`` period includes the shift mode's clock uncertainty of 1.2 ns
(8.66 ns at slow, against 7.71 ns in the functional model). Every clock-to-output arc
is within 1 ps of the functional model's, because the kit's scan flip-flops check their
data and scan inputs in either mode. These figures are read from ``nizwa_tx`` 2.8's
models of run r22.

Each pin of the LEF carries its antenna figures on its own layer for your router's
antenna check. An input gives the gate area of the cells on its net
(``ANTENNAGATEAREA``, 0.1807 um2 for an input buffer, 0.7254 um2 on ``test_mode`` and
``tx_rst_n``, whose buffers repair sized, and 1.9344 um2 for each clock's root) and the
diffusion area of the antenna diodes there (``ANTENNADIFFAREA``, 2.0154 um2 from the one
diode on each input). An output gives the diffusion area of its driver: 0.7086 um2 on
the 19 outputs that a buffer drives, and 0.6772 um2 on 35 and 0.6324 um2 on 2 that a
delay cell of the hold repair drives. The areas are summed from the cells' and SRAMs'
LEF over the final netlist; the figures are ``nizwa_tx`` 2.8's LEF of run r22.

Every input pin drives one buffer just inside the macro, or the clock tree's root on
the two clock pins, and carries an antenna diode (``sg13g2_antennanp``) beside that
cell, so a long wire of the chip's router to the pin has a diode at its gate. The
output pins are driven by buffers or delay cells. The netlist without physical cells
keeps these 63 diodes, because the SPEF holds their pins.


Supplies
--------

The power grid is release 2.0's. The supply pins are the macro's TopMetal1 straps,
which run north to south over the whole core, from y = 7.34 to 1,164.46 um. Each is
2.2 um wide. ``VSS`` straps start at x = 20.18 um and ``VDD`` straps at x = 57.98 um,
each net at a pitch of 75.6 um (23 straps of each), so the two nets alternate every
37.8 um. Your TopMetal2 grid must run east to west across them and drop vias onto
every strap of its own net. Nothing of the macro is drawn on TopMetal2, and the LEF
leaves that layer free. The abstract closes Metal1 to TopMetal1 over the whole
outline, so route over the macro on TopMetal2 only.

Sign-off's static IR drop on ``nizwa_tx`` 2.8, with ideal supplies on every strap, was
0.057% on ``VDD`` (0.688 mV) and 0.055% on ``VSS`` (0.665 mV) at the workload's 22.33
mW, against the 3% limit (run r21). The chip's grid adds its own drop to these figures,
so give the macro's straps a feed at every crossing.

Clocks
------

``tx_clk`` runs at 117.5 MHz (8.51 ns) and ``ring_clk`` at up to 25 MHz (40 ns). The
two are asynchronous, and the macro synchronizes every signal between them. ``tx_clk``
may run at any rate up to its rated one, and the throughput scales with it.
``ring_clk`` may stop while no update, shift or transfer is in progress. It must run
from the release of ``tx_rst_n`` until ``mac_ready`` rises, because the ring starts
the first transfer itself.

The macro has its own clock trees. Your clock tree must deliver each clock to its pin
so that the port budgets above hold from the macro's clock pin, and balance the
macro's insertion delay against the registers that face its ports. The table gives the
latency from each clock pin to each macro's sinks, measured by ``make clock-report``
(and its ``-2pass``, ``-135`` and ``-tall`` twins) in run r22, with the views' SPEF of
each corner and without derates:

==================  ======  ============  =====  =====  =====  =====  ======
level               corner  clock         sinks  min    mean   max    spread
==================  ======  ============  =====  =====  =====  =====  ======
``nizwa_tx``        slow    ``tx_clk``    7,144  1.995  2.095  2.171  0.176
``nizwa_tx``        slow    ``ring_clk``  204    1.005  1.015  1.031  0.026
``nizwa_tx``        fast    ``tx_clk``    7,144  0.832  0.913  0.959  0.127
``nizwa_tx``        fast    ``ring_clk``  204    0.432  0.435  0.443  0.011
``nizwa_tx_2pass``  slow    ``tx_clk``    8,564  1.713  1.765  1.926  0.214
``nizwa_tx_2pass``  slow    ``ring_clk``  228    0.612  0.617  0.625  0.013
``nizwa_tx_2pass``  fast    ``tx_clk``    8,564  0.723  0.745  0.775  0.052
``nizwa_tx_2pass``  fast    ``ring_clk``  228    0.270  0.272  0.274  0.004
``nizwa_tx_135``    slow    ``tx_clk``    7,143  1.487  1.923  2.106  0.619
``nizwa_tx_135``    slow    ``ring_clk``  204    0.683  0.686  0.693  0.011
``nizwa_tx_135``    fast    ``tx_clk``    7,143  0.647  0.829  0.903  0.256
``nizwa_tx_135``    fast    ``ring_clk``  204    0.323  0.324  0.327  0.004
``nizwa_tx_tall``   slow    ``tx_clk``    7,144  1.809  1.910  2.033  0.225
``nizwa_tx_tall``   slow    ``ring_clk``  204    0.622  0.628  0.636  0.014
``nizwa_tx_tall``   fast    ``tx_clk``    7,144  0.761  0.823  0.872  0.112
``nizwa_tx_tall``   fast    ``ring_clk``  204    0.258  0.265  0.269  0.011
==================  ======  ============  =====  =====  =====  =====  ======

Times are in ns. The ``tx_clk`` sinks include the eight clock pins of the SRAMs. The
written SDC gives the mean arrivals of the table in its comments, and its port delays
refer to a register's clock pin near the mean arrival. Sign-off times the port
registers, which face your logic, with its own extraction and derates, and the table
at the top of this page gives the mean arrivals that it read there. On ``nizwa_tx`` no
``tx_clk`` port register was more than 133 ps (slow) and 147 ps (fast) from that mean,
and no ``ring_clk`` port register more than 19 ps and 10 ps (run r21).

Timers that report clock skew (``report_clock_skew``) give about 2.08 ns for
``tx_clk`` at slow on ``nizwa_tx``. That figure is no spread of the registers. It comes
from the root clock gate ``u_root_gate``, whose clock pin sits near the root (0.362 ns)
while the registers that drive its enable sit at the leaves (``u_sched.busy_q`` at
2.227 ns), plus the setup uncertainty of 0.255 ns, less 0.038 ns of common path. The
gate's enable check meets its setup with that skew counted. The registers' own spread
is the 0.176 ns of the table (``make clock-report``, which names the pair). The
derivatives' figures come from the same gate, whose enable register sits at the leaves:
1.890 ns on the two-pass derivative (``u_state_arb.busy_q`` at 1.948 ns, the gate at
0.283 ns), 2.025 ns on the grade (``u_mapper.busy_q`` at 2.126 ns, the gate at 0.292 ns,
with its uncertainty of 0.222 ns) and 2.067 ns on the tall derivative
(``u_mapper.busy_q`` at 2.128 ns, the gate at 0.286 ns), all at slow (run r22).

Resets and configuration
------------------------

Both resets are active low, asserted asynchronously and released through
synchronizers. ``tx_rst_n`` must stay low for at least four ``tx_clk`` cycles and
``ring_rst_n`` for at least four ``ring_clk`` cycles and four ``tx_clk`` cycles.
Release them after the clocks run. While ``tx_rst_n`` is low, ``mac_ready``,
``mac_busy`` and ``dfe_valid`` are low, credit pulses are ignored and frames in
progress are dropped. ``dfe_i`` and ``dfe_q`` read zero from the second rising edge
of ``tx_clk`` after ``tx_rst_n`` is asserted, as in every cycle in which ``dfe_valid``
is low, so your four-state simulation sees no unknown on them after that edge
(*Nizwa-TX interface*, *DFE port*). While
``ring_rst_n`` is low, ``ring_out`` is 0, the ring ignores ``ring_shift`` and
``ring_update``, and the ``tx_clk`` domain keeps its traffic and configuration.

Bring the macro up in this order:

1. Assert both resets and the DFE's reset, with both clocks running.
2. Release ``ring_rst_n``. The ring may ignore ``ring_shift`` and ``ring_update`` up to
   the fifth rising edge of ``ring_clk`` after the release, so shift from the sixth
   edge on.
3. Shift in the 80-bit configuration, bit 0 first, with ``DFE_DEPTH`` at least 1,024
   places per channel and ``MARGIN`` 0 for gapless output on all eight channels, and
   update. 1,024 is the reset value, so this step may be left out at that depth.
4. Release ``tx_rst_n``. The ring starts the first transfer by itself and the credit
   counters load the depth from it. ``mac_ready`` rises only after that transfer, at
   most eight ``ring_clk`` cycles and 14 ``tx_clk`` cycles after the release.

The DFE must empty its channel buffers whenever ``tx_rst_n`` is asserted, because the
credit counters restart from ``DFE_DEPTH`` after that reset. Drive both from the same
reset source, or hold the DFE in reset for at least as long. A depth written after
step 4 takes effect only after the next ``tx_rst_n``. Clip levels and ``MARGIN`` may be
changed at any time, and a change takes effect a few cycles after the update. Write
clip levels while no frame is sent, because a level changed between two slots of a
frame applies to the previous slot's replayed samples too (*Nizwa-TX interface*).

Test
----

``scan_en`` and ``test_mode`` must be 0 in functional operation. In test,
``test_mode`` is 1, which bypasses the reset synchronizers so that the resets act
directly from the pins, and ``scan_en`` is 1 during shift. Both clocks shift at
40 ns (25 MHz). The nine chains are balanced by clock:

==========  ============  ================================  ==========  ===========
chain       clock         length                            input       output
==========  ============  ================================  ==========  ===========
0 to 7      ``tx_clk``    892 each                          scan_in[k]  scan_out[k]
8           ``ring_clk``  204                               scan_in[8]  scan_out[8]
==========  ============  ================================  ==========  ===========

The chains hold 7,340 flip-flops, and ``make scan-flush`` shifted a pattern through all
of them in run r22. The grade's chains hold 7,339 and the tall derivative's 7,340, in
nine chains of the same clocks, with 891 to 893 in each ``tx_clk`` chain and 204 in the
``ring_clk`` chain, and the two-pass derivative's 8,784, with 1,069 or 1,070 in each
``tx_clk`` chain and 228 in the ``ring_clk`` chain (run r22). Every chain ends on a
flip-flop with an asynchronous reset, so each scan output is known after reset, and no
chain inverts, so your patterns need no inversion. A flip-flop that already drives the
specification's limit of 24 loads, counted over all its outputs, is copied at stitching,
and the copy takes half of the loads and a place in a chain of its own (*Nizwa-TX
specification*, *Scan chains*). In ``nizwa_tx`` and ``nizwa_tx_tall`` the copy is of
``u_ring.gen_level[0].one_level_q[0]``. ``build/nizwa_tx/scan_chains.txt`` lists each
chain's flip-flops in order.

Spare cells
-----------

The macro holds 546 spare cells for metal-only fixes, in 42 clusters of 13 cells, 29
of them over the back end (*Nizwa-TX specification*, *Spare cells*):

==================  ========  =====  ======================================
cell                back end  other  inputs
==================  ========  =====  ======================================
``sg13g2_dfrbp_1``  58        26     clock, data and reset tied low
``sg13g2_mux2_1``   29        13     tied low
``sg13g2_xor2_1``   29        13     tied low
``sg13g2_nand2_1``  58        26     tied high
``sg13g2_nor2_1``   58        26     tied low
``sg13g2_inv_2``    58        26     tied high
``sg13g2_tielo``    58        26     drive the spares' low inputs
``sg13g2_tiehi``    29        13     drive the spares' high inputs
==================  ========  =====  ======================================

Clusters stand on a 280 um grid over the core and a 140 um grid over the back end, the
window, interpolator, clip pass and output stage (x from 659 to 1,739 um and y from
554 to 1,164 um), where late fixes are most likely. Each cell is named
``spare_REGION_NN_CELL_K``, with the region ``back`` or ``core`` and the cluster's
number. ``make spares`` counts the spares by type and region, and checks that each input
is tied, that no tie drives over eight inputs, that every spare is fixed and that
every cluster is complete. The DEF gives each spare's place. The cluster grid is laid
out from the core, the macros' halos and the east pins, which are release 2.0's, so
release 2.1 has the same clusters in the same places.

Every spare's output is open, and the spare flip-flops are held in reset with no
clock. Timing tools list their 84 clock pins as unclocked, which you may ignore.

A metal-only fix reaches a spare this way: on the final database, start an
incremental global route, clear the spare's dont-touch flag, disconnect its inputs
from the tie and connect them and its output to the nets of the fix, destroy the
wires of every net whose pins changed, end the incremental route, and route in detail.
To keep the upper metal layers as they are, hold every net that the fix does not
touch as fixed during the detailed route. Then write the DEF and run ``make gds``,
which draws the metal fill again. The Activ fill depends only on the cell outlines,
so the front-end layers stay as they were. The port nets are dont-touch too, so that
no repair puts a cell between a pin and its buffer. A fix on a port net must clear
that flag first and keep the diode on the pin's side.

Two checks confirm such a fix. ``make gds-xor GDS_XOR_NEW=FILE`` compares the fixed
GDS with the final one layer by layer, fails if any layer below Metal1 differs, and
lists the metal and via layers that changed, which are the masks that the fix needs.
``make spares SPARES_USED=FILE`` then skips the spares that the file names, one
instance a line, and still checks every other one. Re-time your chip with the views
of the fixed database.

Crosstalk, noise and current density
------------------------------------

Each macro's final layout is analysed with switching neighbours and for current
density (*Nizwa-TX specification*, *Crosstalk and current density*). The figures below
are those of the released layouts (run r22). All four have the crosstalk repair and
glitch repair of their data nets in their layouts; the two-pass derivative leaves its
clock trees as the tree builder makes them, and ``nizwa_tx``'s tree spans are bounded to
400 um.

Crosstalk margins
~~~~~~~~~~~~~~~~~

The window figure is each endpoint's sign-off slack less its crosstalk delta in the
router's crosstalk model, the worse of the layout without fill and with the fill
grounded. The estimate, with every coupling doubled on late edges and removed on early
ones, stands beside it. It is no bound. Figures in ns, functional mode:

=========================  ===========  ===========  ===========  ===========
check                      nizwa_tx     135          tall         2pass
=========================  ===========  ===========  ===========  ===========
setup at slow, window      +0.303       +0.262       +0.152       +0.175
setup at slow, estimate    +0.310       +0.116       -0.048       +0.049
hold at slow, window       +0.249       +0.180       +0.241       +0.121
hold at slow, estimate     -0.044       -0.104       -0.033       -0.281
hold at fast, window       +0.030       +0.039       +0.042       +0.042
hold at fast, estimate     -0.082       -0.068       -0.035       -0.101
=========================  ===========  ===========  ===========  ===========

Every macro keeps a positive window slack in both modes, but little of it at fast
(+0.019 ns on ``nizwa_tx`` in the shift mode), at register data inputs. The scan shift
mode keeps more than +3.4 ns of setup at slow.

Your own paths into and out of the macro time against the port budgets from the mean
clock arrival, which the macro's crosstalk does not move in the window model. By the
estimate, the ``tx_clk`` registers on port paths move from their mean by up to
0.363 ns at slow on ``nizwa_tx``, 0.334 ns on the grade, 0.268 ns on the tall
derivative and 0.339 ns on the two-pass derivative, against 0.137, 0.113, 0.102 and
0.059 ns without crosstalk. Allow for that much where your timing to the macro's ports
is tight.

The tree nets of ``nizwa_tx``, the grade and the tall derivative above the leaves take
the tree builder's wide-spacing rule, and their trunks run on Metal4 and Metal5. The
two-pass derivative keeps the builder's own choice of levels.

Glitch noise
~~~~~~~~~~~~

The tall derivative has no net over its receivers' limits. ``nizwa_tx`` has 3 at slow,
all clock tree nets, up to 55 mV over, and none at fast, its stated figure; the
grade 9 at slow (8 clock nets and a ``scan_en`` net) and 4 at fast; the two-pass
derivative 15 at slow (13 clock nets, a reset net and a ``scan_en`` net) and 6 at fast
(*Nizwa-TX specification*, *Stated figures*). Most of the clock nets over cross the
delay strip, and the flow sizes tree nets but does not split them. Keep ``scan_en`` and
``test_mode`` quiet and low through the functional mode, and do not route your own
fast wires across the macro, whose abstract closes Metal1 to TopMetal1 anyway.

Supply currents
~~~~~~~~~~~~~~~

Current density passes on every released layout: the worst segment takes at most
16.0% of the LEF's average limit on the grid (the grade's and the tall derivative's;
14.6% on ``nizwa_tx``, a ``VSS`` Metal1 wire in a cell pin) and 9.8% on a signal net (a
clock net of the two-pass derivative; 9.5% on ``nizwa_tx``), at the fast corner, which
draws the most. For your grid check, each strap (supply pin) carries this current at
the fast corner (sign-off's typical solve scaled by the power ratio, about 1.22), in mA,
from west to east. Strap ``k`` of ``VDD`` is at x = 57.98 + 75.6 k um and of ``VSS`` at
x = 20.18 + 75.6 k um, from k = 0:

``nizwa_tx`` (22.7 mA a net):

- ``VDD``: 0.52 0.50 0.51 0.46 0.49 0.48 0.51 0.56 0.69 0.89 0.95 1.05 1.13 1.07 1.15
  1.12 1.21 1.57 1.59 1.72 1.65 1.50 1.40
- ``VSS``: 0.40 0.43 0.48 0.46 0.48 0.48 0.49 0.52 0.62 0.75 0.92 1.01 1.10 1.11 1.15
  1.12 1.16 1.45 1.58 1.72 1.75 1.72 1.82

``nizwa_tx_135`` (25.8 mA a net):

- ``VDD``: 0.61 0.60 0.58 0.53 0.57 0.67 0.81 0.94 0.93 1.05 1.11 1.16 1.16 1.11 1.42
  1.43 1.44 1.66 1.60 1.76 1.67 1.58 1.45
- ``VSS``: 0.47 0.54 0.55 0.51 0.56 0.62 0.75 0.86 0.92 0.94 1.09 1.14 1.18 1.15 1.33
  1.40 1.39 1.69 1.61 1.75 1.78 1.78 1.82

``nizwa_tx_tall`` (22.6 mA a net; 15 ``VDD`` and 16 ``VSS`` straps at the same x
positions, running the height of its core):

- ``VDD``: 0.98 1.94 2.41 2.49 2.61 2.73 1.52 1.27 1.71 1.37 1.21 1.19 0.80 0.17 0.17
- ``VSS``: 0.80 1.55 2.02 2.20 2.40 2.51 2.41 1.45 1.75 1.41 1.23 1.20 0.72 0.63 0.16
  0.13

``nizwa_tx_2pass`` (31.2 mA a net; 25 straps of each net at the same x positions,
running the height of its core):

- ``VDD``: 0.58 0.55 0.53 0.54 0.52 0.39 0.40 0.40 0.43 0.52 0.60 0.72 0.88 0.98 1.09
  1.14 1.36 1.75 1.82 2.36 2.71 2.76 2.80 2.66 2.69
- ``VSS``: 0.46 0.49 0.51 0.52 0.55 0.39 0.39 0.38 0.42 0.45 0.57 0.67 0.82 0.93 1.04
  1.13 1.29 1.60 1.74 2.17 2.57 2.77 3.00 3.05 3.27

The east end of each macro but the tall derivative carries the back end and draws the
most. The LEF gives no RMS or peak limit, so neither was judged.

Release 2.4: the tall derivative
--------------------------------

Release 2.4 adds ``nizwa_tx_tall``, ``nizwa_tx`` on a portrait outline for a chip that
places the transmitter in a slot along one side of its die, with the MAC to the south
and the front end to the north. It is a new macro with its own LEF, GDS, Liberty
models, netlists, SPEF, SDC and outline, 1,168.80 by 1,746.36 um, with ``nizwa_tx``'s
pin names, widths, layers by group and budgets, and its function sample for sample,
so your chip's expected data stay as they are. It is not a drop-in for ``nizwa_tx``'s
footprint. ``make signoff-tall`` writes its views into ``build/nizwa_tx_tall/views``
under the names ``nizwa_tx_tall*``. The figures of this section are those of its
released 2.7 layout (run r22). The pins are those of release 2.4's floorplan, which
2.7 keeps.

Pins
~~~~

Each pin group keeps its edge relative to the data flow, turned a quarter turn
counterclockwise against ``nizwa_tx``: the MAC port is on the south edge and the DFE
port on the north edge, both on Metal4, and the clocks, resets, ring and scan are on
the west edge, on Metal3. Along each edge the order is ``nizwa_tx``'s turned the same
way, so ``mac_valid`` is the easternmost MAC pin and ``mac_busy[7]`` the westernmost.
Pins are 0.2 um wide and 1 um deep, at a pitch of 3.36 um (seven Metal4 or eight
Metal3 tracks) with 20.16 um more between groups. The table gives each group's span
along its edge (x on the south and north edges, y on the west edge), from bit 0 to the
highest bit (``scripts/pin_table.py`` on the floorplan). The budgets are those of
*Outline and pins* above, and the LEF holds every pin's exact rectangle.

=====  ===============  =====  ===  ======  ====================
edge   pins             count  dir  layer   span (um)
=====  ===============  =====  ===  ======  ====================
south  ``mac_busy``     8      out  Metal4  469.92 to 446.40
south  ``mac_ready``    8      out  Metal4  496.80 to 473.28
south  ``mac_data``     32     in   Metal4  624.48 to 520.32
south  ``mac_tag``      3      in   Metal4  634.56 to 627.84
south  ``mac_first``    1      in   Metal4  637.92
south  ``mac_valid``    1      in   Metal4  641.28
west   ``tx_clk``       1      in   Metal3  1,428.00
west   ``tx_rst_n``     1      in   Metal3  1,431.36
west   ``ring_clk``     1      in   Metal3  1,434.72
west   ``ring_rst_n``   1      in   Metal3  1,438.08
west   ``ring_in``      1      in   Metal3  1,461.60
west   ``ring_shift``   1      in   Metal3  1,464.96
west   ``ring_update``  1      in   Metal3  1,468.32
west   ``ring_out``     1      out  Metal3  1,471.68
west   ``scan_en``      1      in   Metal3  1,495.20
west   ``test_mode``    1      in   Metal3  1,498.56
west   ``scan_in``      9      in   Metal3  1,501.92 to 1,528.80
west   ``scan_out``     9      out  Metal3  1,532.16 to 1,559.04
north  ``dfe_credit``   8      in   Metal4  496.80 to 473.28
north  ``dfe_q``        12     out  Metal4  557.28 to 520.32
north  ``dfe_i``        12     out  Metal4  597.60 to 560.64
north  ``dfe_tag``      3      out  Metal4  607.68 to 600.96
north  ``dfe_eof``      1      out  Metal4  611.04
north  ``dfe_sof``      1      out  Metal4  614.40
north  ``dfe_valid``    1      out  Metal4  617.76
=====  ===============  =====  ===  ======  ====================

The supply pins are the TopMetal1 straps, 2.2 um wide at 37.8 um, running the height
of the core, 15 of ``VDD`` and 16 of ``VSS``. The README's target table gives sign-off's
static IR drop, with ideal supplies on every strap, and *Supply currents* the current of
each strap.

Power
~~~~~

======================  ==========================  ==========================
figure                  final, extracted            after the clock tree,
                        parasitics                  estimated
======================  ==========================  ==========================
sustained               22.469 mW                   20.931 mW
idle                    1.474 mW                    1.286 mW
idle against sustained  6.56%                       6.14%
bound                   12% and 1.50 mW             11.5%
======================  ==========================  ==========================

The README's target table gives sign-off's power check on the workload, against the
goal of 23.0 mW. By unit (``make power-breakdown-tall``), the clock tree takes 5.42 mW
of the sustained figure against 5.51 mW in ``nizwa_tx`` 2.8, and its buffers 0.733 mW
in idle against 0.698 mW.

Clocks
~~~~~~

*Clocks* gives the derivative's latencies, and the table at the top of this page the
arrivals that sign-off read at its port registers. Balance your clock tree against
these figures for the derivative. Its ``tx_clk`` tree from the west edge has a mean of
1.910 ns at slow, 0.185 ns earlier than ``nizwa_tx`` 2.8's tree, whose spans are
bounded, with a spread of 0.225 ns against 0.176 ns, and its ``ring_clk`` tree arrives
0.387 ns earlier (0.628 ns against 1.015 ns).

Port arcs
~~~~~~~~~

``make arcs-release-tall`` compared the derivative's four Liberty models with
``nizwa_tx`` 2.8's, built in the same tree (run r22). Every arc is in both, 236 arcs on
119 pins in each view. The delays change by pin group as follows (ns, derivative less
``nizwa_tx``, the range over the group's pins of each pin's largest change):

===============  ====  ================  ================
pins             pins  slow              fast
===============  ====  ================  ================
``dfe_i``        12    -0.557 to -0.213  -0.199 to -0.069
``dfe_q``        12    -0.498 to -0.266  -0.187 to -0.087
``dfe_tag``      3     -0.758 to -0.555  -0.259 to -0.184
``dfe_valid``    1     -0.275            -0.089
``dfe_sof``      1     -0.507            -0.201
``dfe_eof``      1     -0.151            -0.050
``mac_ready``    8     -0.536 to -0.324  -0.210 to -0.122
``mac_busy``     8     -0.244 to -0.174  -0.085 to -0.059
``scan_out``     9     -0.538 to +0.380  -0.186 to +0.157
``ring_out``     1     -1.075            -0.374
``tx_clk``       1     -0.263            -0.105
``ring_clk``     1     -0.414            -0.183
===============  ====  ================  ================

Every functional output of the derivative leaves earlier than ``nizwa_tx``'s, by up to
0.76 ns at slow (``dfe_tag[1]``) and 1.08 ns on ``ring_out``, and ``scan_out`` moves both
ways, from -0.54 to +0.38 ns. Its clock trees arrive earlier (*Clocks*) and its
registers and buffers stand elsewhere on the new outline; the two causes were not
separated. Time your chip with the derivative's own views, and check hold again at the
registers that capture its outputs. The report of the comparison is in
``build/nizwa_tx_tall/reports/arcs-release.txt``.

Release 2.3: the 135 MHz grade
------------------------------

Release 2.3 adds ``nizwa_tx_135``, ``nizwa_tx`` closed at 7.40 ns (135.1 MHz) at the
slow corner, for a chip that clocks its transmitter from a 135 MHz system clock. It
is a new macro with its own LEF, GDS, Liberty models, netlists, SPEF, SDC and outline,
1,751.04 by 1,175.58 um against ``nizwa_tx``'s 1,746.24 by 1,171.80 um, with the same
pin names, pin edges, pin order and layers. It is not a drop-in for ``nizwa_tx``'s
footprint. Its function is ``nizwa_tx``'s sample for sample, so your chip's expected
data stay as they are. ``make signoff-135`` writes its views into
``build/nizwa_tx_135/views`` under the names ``nizwa_tx_135*``. The figures of this
section are those of its released 2.7 layout (run r22).

Clock ``tx_clk`` at 7.40 ns with 3% setup uncertainty. The port budgets are
``nizwa_tx``'s in nanoseconds (3.8 ns in, 4.3 ns out, 16 ns on the ring and scan
ports), counted from the mean clock arrival at the port registers, so your chip
balances its clock tree against the grade's mean arrivals in the table at the top of
this page, not against ``nizwa_tx``'s.

Power
~~~~~

======================  ==========================  ==========================
figure                  final, extracted            after the clock tree,
                        parasitics                  estimated
======================  ==========================  ==========================
sustained               25.717 mW                   23.976 mW
idle                    1.666 mW                    1.335 mW
idle against sustained  6.48%                       5.57%
bound                   12% and 1.725 mW            11.5%
======================  ==========================  ==========================

The README's target table gives sign-off's power check on the workload, against the
goal of 27.0 mW. The sustained power grows about as the clock, 1.14 times ``nizwa_tx``
2.8's 22.611 mW at 8.51 ns for 1.15 times its clock, and by unit (``make
power-breakdown-135``) the clock tree takes 6.12 mW of the sustained figure against
5.51 mW in ``nizwa_tx``. The idle power is above the plan's estimate of about 1.5 mW,
because the clock tree's buffers take 0.851 mW (51%) of it in idle, against 0.698 mW in
``nizwa_tx``. The project holds the idle power to 1.725 mW, release 2.1's 1.50 mW
scaled by the clock.

Clocks
~~~~~~

*Clocks* gives the grade's latencies. The earliest ``tx_clk`` sink is ``u_in_buf``'s
read clock ``B_CLK``, which the macro clocks 0.472 ns (slow) and 0.200 ns (fast) ahead
of the registers that take its data, because the input buffer's read path needs that
lead at 7.40 ns. Without it the registers' spread is 0.376 ns at slow.

Port arcs
~~~~~~~~~

``make arcs-release-135 REFERENCE_VIEWS=build/nizwa_tx/views REFERENCE_TOP=nizwa_tx``
compared the grade's four Liberty models with ``nizwa_tx`` 2.8's, built in the same tree
(run r22). Every arc is in both, 236 arcs on 119 pins in each view. The delays change
by pin group as follows (ns, grade less ``nizwa_tx``, the range over the group's pins of
each pin's largest change):

===============  ====  ================  ================
pins             pins  slow              fast
===============  ====  ================  ================
``dfe_i``        12    -0.492 to -0.235  -0.178 to -0.084
``dfe_q``        12    -0.324 to -0.194  -0.115 to -0.057
``dfe_tag``      3     -1.555 to -0.663  -0.545 to -0.178
``dfe_valid``    1     +0.030            +0.022
``dfe_sof``      1     -0.436            -0.187
``dfe_eof``      1     -0.985            -0.383
``mac_ready``    8     -1.012 to -0.214  -0.396 to -0.065
``mac_busy``     8     -0.497 to -0.371  -0.183 to -0.117
``scan_out``     9     -1.258 to -0.727  -0.492 to -0.339
``ring_out``     1     -1.090            -0.389
``tx_clk``       1     -0.585            -0.239
``ring_clk``     1     -0.414            -0.145
===============  ====  ================  ================

Every output of the grade but ``dfe_valid`` leaves earlier than ``nizwa_tx``'s, by up
to 1.56 ns at slow (``dfe_tag[2]``), and ``dfe_valid`` 0.03 ns later. If your chip
swaps ``nizwa_tx`` for the grade, time it again with the grade's views, and check hold
again at the registers that capture the outputs. The report of the comparison is in
``build/nizwa_tx_135/reports/arcs-release.txt``.

Release 2.2: the two-pass macro
-------------------------------

Release 2.2 adds a second macro, ``nizwa_tx_2pass``, built from the same RTL with two
clip passes and a 256x64 state memory, beside ``nizwa_tx``, which is release 2.1's
unchanged (its synthesized netlist equals 2.1's byte for byte). The two-pass macro has
its own LEF, GDS, Liberty models and outline, 1,908.96 by 1,277.64 um against
``nizwa_tx``'s 1,746.24 by 1,171.80 um, with the same pin names, pin edges, pin order
and layers. The DFE pin group sits lower on its east edge. ``make signoff-2pass``
writes its views into ``build/nizwa_tx_2pass/views`` under the names
``nizwa_tx_2pass*``. The figures of this section are those of its released 2.7 layout
(run r22), but for the output spectrum, which comes from the reference model. The
crosstalk, noise and current-density figures are in *Crosstalk, noise and current
density*.

At the DFE port a frame's first slot sends 626 samples, an ordinary slot 640 and END
78, so each slot sends the last 14 samples of the channel's previous symbol first
(*Nizwa-TX interface*, *DFE port*). A frame's sample count and order are unchanged.
``CLIP_LEVEL_2`` sets the second pass's clip level, and its reset value is 1,024.

Power
~~~~~

======================  ==========================  ==========================
figure                  final, extracted            after the clock tree,
                        parasitics                  estimated
======================  ==========================  ==========================
sustained               31.215 mW                   29.575 mW
idle                    1.474 mW                    1.289 mW
idle against sustained  4.72%                       4.36%
bound                   12% and 1.50 mW             11.5%
======================  ==========================  ==========================

The README's target table gives sign-off's power check on the workload. By unit
(``make power-breakdown-2pass``), the two clip passes take 6.58 mW and 6.60 mW of the
sustained figure and the clock tree 7.23 mW. In idle the always-on tree and registers
take 1.01 mW and the ring domain 0.37 mW. The second pass sits behind the root gate and
adds 0.004 mW to idle power. Idle power is 0.035 mW above ``nizwa_tx`` 2.8's 1.439 mW
and 0.026 mW under the bound of 1.50 mW; most of the difference is the always-on part
of the ``tx_clk`` tree, 0.567 mW against 0.535 mW.

Clocks
~~~~~~

*Clocks* gives the two-pass macro's latencies, and the table at the top of this page
the arrivals that sign-off read at its port registers. Balance your clock tree against
these figures for the two-pass macro, not against ``nizwa_tx``'s.

Output spectrum
~~~~~~~~~~~~~~~

``make spectrum`` compares one and two passes on the reference model's output for the
sustained workload, with both passes at the same level. The peak regrowth is the share
of output samples whose magnitude exceeds the last pass's level by more than 0.5 dB,
and the largest excess. The workload's unclipped RMS level is 322.1, so the second
setting, 6 dB above it, is 643. The figures come from ``make spectrum`` on the
reference model of commit 20efd21, release 2.6's model.

==========  ======  ======  ==========  =========  ===========  ============  =========
setting     level   passes  over level  in band    out of band  over +0.5 dB  largest
==========  ======  ======  ==========  =========  ===========  ============  =========
workload    1,024   1       0.194%      -40.8 dBc  -50.0 dBc    0.187%        +1.04 dB
workload    1,024   2       0.194%      -37.1 dBc  -46.2 dBc    0.0024%       +0.74 dB
RMS + 6 dB  643     1       2.06%       -24.2 dBc  -35.2 dBc    0.90%         +2.78 dB
RMS + 6 dB  643     2       2.06%       -22.1 dBc  -32.8 dBc    0.39%         +1.60 dB
==========  ======  ======  ==========  =========  ===========  ============  =========

*Over level* counts the samples that the first pass clips. At the workload's level the
second pass takes the peak regrowth from 0.187% to 0.0024% of the samples and the
largest excess from 1.04 to 0.74 dB, and 6 dB above the RMS level from 0.90% to 0.39%
and from 2.78 to 1.60 dB. Its noise adds to the first's: at the same level the
clipping noise rises by 3.7 dB in band and 3.8 dB out of band at the workload's level,
and by 2.1 and 2.4 dB 6 dB above the RMS level. To keep the noise outside the band as with
one pass, raise the levels, and judge the trade-off against your amplifier's back-off
with your own signal. The interpolator's images are as for ``nizwa_tx``
(*Output spectrum*).

Release 2.1
-----------

Release 2.1 is release 2.0 with less clock power, and a chip built around 2.0 takes
it in 2.0's place. The ports, pins, pin order, die, core, macro places, rows, halos,
power grid and constraints are 2.0's. The netlist and the layout are new on every
layer, so 2.1 is a new mask set, but the chip's floorplan and routing need no change.
Only the clock gating inside the macro changed (*Nizwa-TX release notes*, *Release
2.1*, and *Nizwa-TX specification*, *Clocks, resets and gating*).

Every register holds the same value as in release 2.0 in every cycle, so the expected
data of your chip's simulation stays as it is. The locked testbench passes unchanged
with 2.0's expected data. The synthesized netlist is proved equal to 2.0's register by
register, with clock gates taken as enables. The transmit reset tree below its
synchronizer is cut out of that proof and covered by the testbench's check of the
tree's gate instead (*Verification*, *Release 2.1 checks*).

To move a chip from release 2.0 to 2.1:

1. Replace every view with 2.1's: the GDS, the LEF, the four Liberty models, both
   netlists, the SPEF and the SDC. Every mask changes, so the layer XOR of the
   metal-only procedure does not apply between 2.0 and 2.1.
2. Keep the chip's floorplan and routing. The outline, the pins and the supply straps
   stand where 2.0's stood, and the LEF still closes Metal1 to TopMetal1 over the
   outline.
3. Re-time the chip with the 2.1 views. Every port arc moves with the new layout and
   clock trees, and sign-off holds every port to its budget.
4. Check hold again at the chip's registers that receive an output whose
   clock-to-output delay got earlier, because those paths are now shorter, and at the
   chip's drivers of ``dfe_credit``, whose hold requirement grew by up to 0.73 ns at
   slow and 0.21 ns at fast.
5. Keep the expected data of the chip's simulation.

``make arcs-release REFERENCE_VIEWS=<2.0 views>`` compares every port arc of the four
Liberty models with 2.0's. It fails when an arc is missing from either release and
reports each pin's largest change of delay. It sets no limit on the change, because
sign-off holds the ports to their budgets. Run on r13's views against r12's, it found
every one of the 236 arcs of each model in both releases. The table gives the largest change of each group in ns, at slow and at fast, where a
negative change is earlier than in 2.0:

=======================================  ===============================
pins                                     slow, fast
=======================================  ===============================
``mac_ready``                            -0.137, -0.078
``mac_busy``                             -0.062, -0.046
``dfe_valid``, ``dfe_sof``, ``dfe_eof``  -0.463, -0.169
``dfe_tag``                              -0.901, -0.324
``dfe_i`` and ``dfe_q``                  +0.251, -0.071
``ring_out``                             -0.194, -0.085
``scan_out``                             -0.697, -0.244
input setup                              -2.587 to +0.692, -0.869 to +0.255
input hold                               +0.732, +0.209 (``dfe_credit``)
=======================================  ===============================

The table gives the other figures that an integrator of 2.0 used. The 2.0 column
repeats the figures of run r12.

===================================  ===========  ================================
figure                               2.0 (r12)    2.1 (r13)
===================================  ===========  ================================
clock gates in the RTL               17           35
mean ``tx_clk`` insertion, slow      1.851 ns     1.743 ns
mean ``tx_clk`` insertion, fast      0.773 ns     0.723 ns
scan flip-flops                      7,282        7,285
``tx_clk`` chain length              884 and 885  885 and 886
idle standard-cell power             2.965 mW     1.315 mW
idle power against full load         11.39%       6.09%
workload power (sign-off)            25.65 mW     21.33 mW
static IR drop on ``VDD``            0.087%       0.070%
setup, ``func`` at slow (sign-off)   +0.585 ns    +0.738 ns
===================================  ===========  ================================

Release 2.0
-----------

This section is kept for a chip built around release 1.2. Release 2.0 was a new
tape-out of the same design, so such a chip takes in 2.0 or 2.1 as a new block, with
the changes below and, for 2.1, those of *Release 2.1*. Every port, handshake, reset
behaviour and register stays, and ``dfe_i`` and ``dfe_q`` still read zero while
``dfe_valid`` is low. These points changed from 1.2 to 2.0:

- The footprint. The die shrank from 1,786.08 x 1,194.48 um to 1,746.24 x
  1,171.80 um, with the same margins, pin edges, pin layers, pitch and group order.
  Every pin moved. Along their edges the west pins moved 13.44 um south, the east pins
  10.08 um south and the north pins 20.16 um west, and the east and north edges moved
  in by 39.84 um and 22.68 um. Take the places from the new LEF (*Outline and pins*).
- The supplies. The straps kept their width, pitch and offsets, but they are 22.68 um
  shorter and the easternmost ``VSS`` strap is gone, so each net has 23.
- The masks. Every cell was placed anew, so every mask changed, and the layer XOR of
  the metal-only procedure does not apply between 1.2 and 2.0.
- The output samples. The IFFT's twiddle factors are 12-bit Q10 instead of 16-bit
  Q14, so the outputs are not bit-exact with 1.2's. Over the testbench's workload
  21.5% of the samples differ, by 3 LSB at most, and the difference lies 56.3 dB
  below the signal. The spectrum's band figures did not move (*Output spectrum*).
  Expected data for your chip's simulation must come from the 2.0 reference model,
  which 2.1 keeps (*Nizwa-TX release notes*, *Release 2.0*).
- The timing. Every Liberty arc changed with the new layout and clock trees, and no
  project check compares the arcs of 1.2 with those of a later release. Re-time such a
  chip with the views of the release that it takes in.

The table gives the other figures that an integrator of 1.2 used. The 1.2 column
repeats the figures of release 1.2's integration notes, and the 2.0 column those of
run r12.

===================================  ==================  ==================
figure                               1.2                 2.0
===================================  ==================  ==================
mean ``tx_clk`` insertion, slow      1.813 ns            1.851 ns
mean ``tx_clk`` insertion, fast      0.760 ns            0.773 ns
scan flip-flops                      7,492               7,282
``tx_clk`` chain length              911                 884 and 885
free spare cells                     491                 546
idle power against full load         10.74%              11.39%
static IR drop on ``VDD``            0.076%              0.087%
===================================  ==================  ==================

Power
-----

Standard-cell power comes from the testbench's runs, measured by ``make idle-power``
on the final netlist with its parasitics and by ``make idle-power-cts`` on the
database after the clock tree, both at the typical corner. The sustained run keeps
eight channels busy, and the idle run does configuration and ring polling only.

======================  ==========================  ==========================
figure                  final, extracted            after the clock tree,
                        parasitics                  estimated
======================  ==========================  ==========================
sustained               22.611 mW                   21.050 mW
idle                    1.439 mW                    1.255 mW
idle against sustained  6.37%                       5.96%
bound                   12% and 1.50 mW             11.5%
======================  ==========================  ==========================

The figures are ``nizwa_tx`` 2.8's (run r22). The final ratio is held to the
specification's 12%, and the final idle power to 1.50 mW, and the ratio after the clock
tree to 11.5%. Sign-off's power check read 22.33 mW on the workload (run r21), against
the sign-off configuration's goal of 23.0 mW. In idle, the root clock gate stops
everything but the registers on the ungated ``tx_clk`` (those that catch a port strobe,
the stall and wake logic, the output port and the synchronizers). The gates of the MAC
port's word, the credit counters and the reset tree open only in cycles in which their
registers can change. The clock tree's buffers take 0.698 mW (48%) of the final idle
figure, of which the always-on part of the ``tx_clk`` tree takes 0.535 mW (``make
power-breakdown``). By unit, the sustained figure's largest shares are the clip chain's
6.59 mW, the clock tree's 5.51 mW, the IFFT's 3.53 mW and the interpolator's 3.11 mW.
The spare cells only leak, since nothing switches them.

Output spectrum
---------------

Each channel's output runs at 5.333 MS/s, four times the OFDM rate of 1.333 MS/s (a
slot of 160 samples every 120 us). The subcarrier spacing is therefore 10.417 kHz,
and the signal occupies subcarriers -52 to 52. The 4x interpolator leaves images of
that band around every multiple of 1.333 MHz. ``make spectrum`` measures them on the
reference model's output for the eight frames of the testbench's sustained workload.
It averages Hann-windowed periodograms of 2,048 samples, half overlapped, over each
channel's frame, and writes ``reports/spectrum.txt`` in the build folder.

The bands are defined in subcarrier spacings (``sc``) of the frequency offset from the
channel centre. A bin belongs to a band when its centre lies inside it.

==============  ============================================================
band            offsets
==============  ============================================================
in band         -52.5 to 52.5 sc (546.9 kHz either side)
image 1         within 52.5 sc of +128 sc or -128 sc (1.333 MHz)
image 2         within 52.5 sc of 256 sc (2.667 MHz, the edge of the output band)
band edge       51.5 to 52.5 sc on either side
edge image      75.5 to 76.5 sc on either side (52 sc mirrored about 64 sc)
==============  ============================================================

Image levels are given against the in-band power. The eight channels' image levels
agree within 0.1 dB, their edge images against the band edge within 0.1 dB and
against the mean in-band density within 0.3 dB, and the table gives all eight
together.

=============================================  ==========
figure                                         value
=============================================  ==========
image 1                                        -20.2 dBc
image 2                                        -64.2 dBc
edge image against the band edge               -9.4 dB
edge image against the mean in-band density    -11.2 dB
=============================================  ==========

This confirms the specification's figure of about 10 dB for the band-edge image. The
interpolator's own response gives -9.30 dB between 76 sc and 52 sc, within 0.1 dB of it. The
stopband deepens quickly beyond the edge image, so the whole image band lies 20 dB
below the signal. If your channel mask asks for more, the filtering after the macro
must provide it from 791.7 kHz off the channel centre.

The clipping noise is the clipped output less the same waveform with a clip level that
no sample reaches. The reset value of ``CLIP_LEVEL_1`` and the workload's setting are
both 1,024, so the two settings give the same figures. The workload's RMS level is
320.6, 10.1 dB below the clip level.

======================  ===============  =========  ===========
channels                samples clipped  in band    out of band
======================  ===============  =========  ===========
all eight               0.19%            -40.8 dBc  -50.0 dBc
2 (MCS 1), the most     0.20%            -40.8 dBc  -50.0 dBc
0 (MCS 6), the least    0.19%            -40.9 dBc  -50.1 dBc
======================  ===============  =========  ===========

Out of band here means every offset beyond 52.5 sc, the image bands included.
Channels 0, 1, 4, 5 and 6 have the fewest clipped samples, 81 each.
The clipped samples lie almost all in the preamble: the STF's twelve power-boosted
tones peak every 64 output samples, and 79 of channel 0's 81 samples over the level
lie in the frame's first 2,560 output samples, as do 79 of channel 1's 81 and 79 of
channel 2's 86 (the rest lie later in the frame). Every frame starts with the same
preamble, so the channels' clipping noise differs by 0.1 dB at most, whatever their
MCS. The figures come from ``make spectrum`` on the reference model of commit
20efd21, release 2.6's model (the standard's frame, Q10 twiddle factors, one clip
pass, with the clip filter running across slot boundaries), and the sample
positions from the same model's frames of channels 0 to 2, counted apart from that
make. Against release 2.0's model the image figures moved by 0.1 dB and the edge
image against the mean in-band density by 0.9 dB (its cause was not analysed), and
the clipping figures changed with the preamble (release 2.0's model: 0.12% clipped, -35.2 dBc in band and -46.1 dBc out of
band over all eight channels).

Fill and density
----------------

The delivered GDS carries fill on Activ and on Metal1 to TopMetal1, drawn in the top
cell ``nizwa_tx`` on the kit's filler datatypes (Activ 1/22, Metal1 8/22, Metal2
10/22, Metal3 30/22, Metal4 50/22, Metal5 67/22, TopMetal1 126/22). Nothing is drawn
on TopMetal2, and GatPoly needs no fill. Activ fill keeps 1.1 um off every cell
outline, so no front-end shape lies over a cell. Metal fill keeps the kit's clearance
to drawn metal and pins, and stays off the SRAMs on Metal1 to Metal4, where they draw
their own metal. The fill is not in the DEF or the database, so the views' SPEF and
sign-off's timing do not see it (*Timing with fill*).

``make metal-density`` measures each metal layer over the die (1,746.24 x
1,171.80 um) and in the kit's eight windows of 800 um, drawn and filler shapes
together, and runs the kit's density deck on the same GDS. The fill step of
``make gds`` reports Activ and GatPoly in the same way. Layers without a window rule
are marked so in the table. On ``nizwa_tx`` 2.8 (run r22):

==========  ==========================  ============  ==================================
layer       global rules                window rules  die, then windows
==========  ==========================  ============  ==================================
Activ       AFil.g >= 35%, <= 55%       yes           40.30%, 38.93% to 41.23%
GatPoly     GFil.g >= 15%               none          19.18%
Metal1      M1.j >= 35%, M1.k <= 60%    yes           46.39%, 46.06% to 47.34%
Metal2      M2.j >= 35%, M2.k <= 60%    yes           36.71%, 34.19% to 38.50%
Metal3      M3.j >= 35%, M3.k <= 60%    yes           41.07%, 37.54% to 42.92%
Metal4      M4.j >= 35%, M4.k <= 60%    yes           38.15%, 34.46% to 39.70%
Metal5      M5.j >= 35%, M5.k <= 60%    yes           43.09%, 36.35% to 44.71%
TopMetal1   TM1.c >= 25%, TM1.d <= 70%  none          42.66%
TopMetal2   TM2.c >= 25%, TM2.d <= 70%  none          0.00%
==========  ==========================  ============  ==================================

Every rule but TM2.c is met with the fill, on this macro and on the other three
(README, target table).
TM2.c, the global minimum of TopMetal2, must be met by your chip's TopMetal2 grid and
fill over the macro, since the macro draws nothing there.
Metal2, at 36.71% against its 35%, has the least margin, so keep a metal change inside
the macro from taking much of that layer's free area, or draw its fill again with
``make gds``.

Timing with fill
----------------

``make fill-timing`` extracts the final database in the flow's extraction twice:
as delivered, and with every fill rectangle of the GDS added as a wire of ``VSS``.
Grounded fill loads each net at least as much as the floating fill does, so the second
figure is a bound. On ``nizwa_tx`` 2.8 the fill added 19.0% to the nets' capacitance.
Worst slack in ns (run r22):

=====  ======  ===============  ===============  ==============  ==============
mode   corner  setup as built   setup with fill  hold as built   hold with fill
=====  ======  ===============  ===============  ==============  ==============
func   slow    0.798            0.699            0.317           0.271
func   fast    3.242            3.194            0.126           0.122
shift  slow    5.197            5.061            0.317           0.271
shift  fast    7.126            7.084            0.126           0.122
=====  ======  ===============  ===============  ==============  ==============

Sign-off, with its own extraction, gives +0.881 ns in ``func`` at slow without fill
(README, target table), and the flow's extraction reads setup 0.08 ns below it. The
fill costs 0.10 ns of setup in ``func`` at slow and up to 0.14 ns in ``shift``, and up
to 0.05 ns of hold at slow, so the macro stays closed with fill in every mode and
corner. The README's target table gives the other macros' worst slacks with fill. Keep
at least 0.2 ns of setup margin for the fill in a functional chip-level timing run that
reads the views' SPEF, since that SPEF has no fill.

Open items
----------

``signoff/pending`` lists one item for each of the four macros, TopMetal2's global
density (TM2.c), and in run r21 sign-off of ``nizwa_tx`` 2.8 gave SIGNOFF OPEN on that
rule alone. These points stay open and concern the chip:

- TopMetal2 is the chip's. Its grid and fill over the macro must bring it to the
  kit's 25% (*Fill and density*).
- The views' SPEF and sign-off's timing leave out the fill. Allow for it as *Timing
  with fill* gives. Crosstalk through the floating fill is not analysed.
- The band-edge image of the 4x interpolator is 9.4 dB below the band edge, and the
  first images are 20 dB below the signal (*Output spectrum*). Any further filtering
  that the channel mask needs is the front end's.
- A symbol's last seven samples leave with the channel's next slot, because the clip
  filter runs across slot boundaries. Each slot still sends 640 consecutive samples,
  and a frame's sample count and order at the DFE port are unchanged.
- ``nizwa_tx`` has one clip pass, and its ``CLIP_LEVEL_2`` is a register that
  nothing reads. ``nizwa_tx_2pass`` uses it.
- The LEF closes every layer up to TopMetal1 over the whole outline. It and its
  antenna figures have been read only by the place-and-route tool's own reader, not
  by a chip-level router.
- Release 2.6 needs every mask anew, new views and new expected data, and releases 2.7
  and 2.8 new masks and views. Their pins and straps are 2.5's, so the chip keeps its
  floorplan and routing, and must be timed again with the released views. No netlist
  of 2.6 is proved equal to an earlier release's, since the samples changed.
- Three of the four macros leave nets over their glitch noise limits, each within its
  stated figure (*Crosstalk, noise and current density*).
- ``nizwa_tx_135`` replaces ``nizwa_tx`` only with a new footprint, 4.80 by 3.78 um
  larger, and the chip must be timed again with its views at 7.40 ns. Its port arcs
  are in *Release 2.3*, and the clock arrivals to balance against at the top of this
  page.
