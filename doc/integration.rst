Nizwa-TX integration notes
==========================

Nizwa-TX is delivered as a flat hard macro. ``make signoff`` writes the hand-off
views of release 1.2 into ``build/idle_zero/layout/views``, from the ECO's database,
and loads each one once (``make views`` does the same for the 1.1 layout in
``build/nizwa_tx/views``): the GDS, the LEF abstract, Liberty models at the slow and fast corners in the
functional and scan shift modes, the final netlist with and without physical cells,
SPEF for each corner and the SDC of each mode with the port delays written as numbers.
The figures on this page come from the release run r10 (commit bcd31b5, release
1.1) unless a section names another source. Release run r11 (commit f3413ff, release
1.2) gave the same figures for everything but the output ports ``dfe_i`` and
``dfe_q`` (*Release 1.2*). This page lists what the chip around the macro must
provide.

Outline and pins
----------------

The die is 1,786.08 x 1,194.48 um, the long side along the data flow from west to
east. The MAC port is on the west edge and the DFE port on the east edge, both on
Metal3. Clocks, resets, the ring and scan are on the north edge, on Metal4. Pins are
0.2 um wide and 1 um deep, at a pitch of 3.36 um. The table gives each group's span
along its edge (y for west and east, x for north). The LEF holds every pin's exact
rectangle.

=========  ===============  =====  ===  ========  ============  =================  ====================
edge       pins             count  dir  layer     clock         budget             span (um)
=========  ===============  =====  ===  ========  ============  =================  ====================
west       ``mac_valid``    1      in   Metal3    ``tx_clk``    3.8 ns input       540.96
west       ``mac_first``    1      in   Metal3    ``tx_clk``    3.8 ns input       544.32
west       ``mac_tag``      3      in   Metal3    ``tx_clk``    3.8 ns input       547.68 to 554.40
west       ``mac_data``     32     in   Metal3    ``tx_clk``    3.8 ns input       557.76 to 661.92
west       ``mac_ready``    8      out  Metal3    ``tx_clk``    4.3 ns output      685.44 to 708.96
west       ``mac_busy``     8      out  Metal3    ``tx_clk``    4.3 ns output      712.32 to 735.84
east       ``dfe_valid``    1      out  Metal3    ``tx_clk``    4.3 ns output      564.48
east       ``dfe_sof``      1      out  Metal3    ``tx_clk``    4.3 ns output      567.84
east       ``dfe_eof``      1      out  Metal3    ``tx_clk``    4.3 ns output      571.20
east       ``dfe_tag``      3      out  Metal3    ``tx_clk``    4.3 ns output      574.56 to 581.28
east       ``dfe_i``        12     out  Metal3    ``tx_clk``    4.3 ns output      584.64 to 621.60
east       ``dfe_q``        12     out  Metal3    ``tx_clk``    4.3 ns output      624.96 to 661.92
east       ``dfe_credit``   8      in   Metal3    ``tx_clk``    3.8 ns input       685.44 to 708.96
north      ``tx_clk``       1      in   Metal4    --            clock              1,448.16
north      ``tx_rst_n``     1      in   Metal4    --            asynchronous       1,451.52
north      ``ring_clk``     1      in   Metal4    --            clock              1,454.88
north      ``ring_rst_n``   1      in   Metal4    --            asynchronous       1,458.24
north      ``ring_in``      1      in   Metal4    ``ring_clk``  16 ns input        1,481.76
north      ``ring_shift``   1      in   Metal4    ``ring_clk``  16 ns input        1,485.12
north      ``ring_update``  1      in   Metal4    ``ring_clk``  16 ns input        1,488.48
north      ``ring_out``     1      out  Metal4    ``ring_clk``  16 ns output       1,491.84
north      ``scan_en``      1      in   Metal4    --            held in function   1,515.36
north      ``test_mode``    1      in   Metal4    --            held in function   1,518.72
north      ``scan_in``      9      in   Metal4    shift         16 ns input        1,522.08 to 1,548.96
north      ``scan_out``     9      out  Metal4    shift         16 ns output       1,552.32 to 1,579.20
=========  ===============  =====  ===  ========  ============  =================  ====================

Input budgets are the delay that the chip may take before the macro's pin, after the
clock edge at the macro's clock pin, and output budgets the delay that it leaves to
the chip after the pin. The Liberty models hold the setup, hold and clock-to-output
arcs that the block's own timing gives against those budgets. The models leave out
the bounds on paths between the two clocks, which the macro meets inside.

The shift models (``nizwa_tx_shift_slow.lib`` and ``nizwa_tx_shift_fast.lib``) are
written from the shift constraints, with ``scan_en`` and ``test_mode`` held at 1. In
test mode the reset bypass takes ``tx_rst_n`` and ``ring_rst_n`` straight to the
registers, so their setup times grow (at slow, 4.77 ns and 3.29 ns against 3.34 ns and
0.87 ns in the functional model). The minimum ``tx_clk`` period includes the shift
mode's clock uncertainty of 1.2 ns. Every other arc is within 1 ps of the functional
model's, because the kit's scan flip-flops check their data and scan inputs in either
mode.

Each pin of the LEF carries its antenna figures on its own layer for your router's
antenna check. An input gives the gate area of the cells on its net
(``ANTENNAGATEAREA``, 0.1807 um2 for an input buffer and 1.9344 um2 for a clock root)
and the diffusion area of the antenna diodes there (``ANTENNADIFFAREA``, 2.0154 um2
from the one diode on each input). An
output gives the diffusion area of its driver (0.7086 um2, or 0.6324 um2 on the three
outputs driven by a delay cell). The areas are
summed from the cells' and SRAMs' LEF over the final netlist.

Every input pin drives one buffer just inside the macro, or the clock tree's root on
the two clock pins, and carries an antenna diode (``sg13g2_antennanp``) beside that
cell, so a long wire of the chip's router to the pin has a diode at its gate. The
output pins are driven by buffers as before. The netlist without physical cells keeps
these 63 diodes, because the SPEF holds their pins.


Supplies
--------

The supply pins are the macro's TopMetal1 straps, which run north to south over the
whole core, from y = 7.34 to 1,187.14 um. Each is 2.2 um wide. ``VSS`` straps start at
x = 20.18 um and ``VDD`` straps at x = 57.98 um, each net at a pitch of 75.6 um (24 for
``VSS``, 23 for ``VDD``), so the two nets alternate every 37.8 um. Your TopMetal2 grid
must run east to west across them and drop vias onto every strap of its own net.
Nothing of the macro is drawn on TopMetal2, and the LEF leaves that layer free. The
abstract closes Metal1 to TopMetal1 over the whole outline, so route over the macro on
TopMetal2 only.

Sign-off's static IR drop, with ideal supplies on every strap, was 0.076% on ``VDD``
(0.907 mV) and 0.052% on ``VSS`` (0.627 mV) at the workload's 25.86 mW, against the
3% limit. The chip's grid adds its own drop to these figures, so give the macro's
straps a feed at every crossing.

Clocks
------

``tx_clk`` runs at 117.5 MHz (8.51 ns) and ``ring_clk`` at up to 25 MHz (40 ns). The
two are asynchronous, and the macro synchronizes every signal between them. The
macro has its own clock trees. Your clock tree must deliver each clock to its pin so
that the port budgets above hold from the macro's clock pin, and balance the macro's
insertion delay against the registers that face its ports. The table gives the
latency from each clock pin to the macro's sinks, measured by ``make clock-report``
on the final layout with the views' SPEF of each corner, without derates:

======  ============  =====  =====  =====  =====  ======
corner  clock         sinks  min    mean   max    spread
======  ============  =====  =====  =====  =====  ======
slow    ``tx_clk``    7,296  1.758  1.813  1.965  0.207
slow    ``ring_clk``  204    0.667  0.678  0.707  0.039
fast    ``tx_clk``    7,296  0.736  0.760  0.807  0.071
fast    ``ring_clk``  204    0.297  0.300  0.306  0.009
======  ============  =====  =====  =====  =====  ======

Times are in ns. The ``tx_clk`` sinks include the eight clock pins of the SRAMs. At the
port registers, which face your logic, sign-off's mean ``tx_clk`` arrival was 1.874 ns
at slow and 0.837 ns at fast, with 134 ps and 44 ps between the latest register and
the mean. For ``ring_clk`` it was 0.726 ns and 0.355 ns. The written SDC gives these
arrivals in its comments, and its port delays refer to a register's clock pin near the
mean arrival, as sign-off times them.

Resets and configuration
------------------------

Both resets are active low, asserted asynchronously and released through
synchronizers. ``tx_rst_n`` must stay low for at least four ``tx_clk`` cycles and
``ring_rst_n`` for at least four ``ring_clk`` cycles. Release them after the clocks
run. While ``tx_rst_n`` is low, ``mac_ready``, ``mac_busy`` and ``dfe_valid`` are low,
credit pulses are ignored and frames in progress are dropped. While ``ring_rst_n`` is
low, ``ring_out`` is 0, the ring ignores ``ring_shift`` and ``ring_update``, and the
``tx_clk`` domain keeps its traffic and configuration.

Bring the macro up in this order:

1. Assert both resets and the DFE's reset, with both clocks running.
2. Release ``ring_rst_n``. The ring acts on ``ring_shift`` and ``ring_update`` from the
   fifth ``ring_clk`` edge after the release.
3. Shift in the 80-bit configuration, bit 0 first, with ``DFE_DEPTH`` at least 1,024
   places per channel and ``MARGIN`` 0 for gapless output on all eight channels, and
   update. 1,024 is the reset value, so this step may be left out at that depth.
4. Release ``tx_rst_n``. The ring starts the first transfer by itself and the credit
   counters load the depth from it. ``mac_ready`` rises only after that transfer, at
   most a few ``ring_clk`` cycles later.

The DFE must empty its channel buffers whenever ``tx_rst_n`` is asserted, because the
credit counters restart from ``DFE_DEPTH`` after that reset. Drive both from the same
reset source, or hold the DFE in reset for at least as long. A depth written after
step 4 takes effect only after the next ``tx_rst_n``. Clip levels and ``MARGIN`` may be
changed at any time, and a change takes effect a few cycles after the update. Write
clip levels while no frame is sent: a level changed between two slots of a frame
applies to the previous slot's replayed samples too (*Nizwa-TX interface*).

Test
----

``scan_en`` and ``test_mode`` must be 0 in functional operation. In test,
``test_mode`` is 1, which bypasses the reset synchronizers so that the resets act
directly from the pins, and ``scan_en`` is 1 during shift. Both clocks shift at
40 ns (25 MHz). The nine chains are balanced by clock:

=====  ============  ======  ==========  ===========
chain  clock         length  input       output
=====  ============  ======  ==========  ===========
0-7    ``tx_clk``    911     scan_in[k]  scan_out[k]
8      ``ring_clk``  204     scan_in[8]  scan_out[8]
=====  ============  ======  ==========  ===========

Every chain ends on a flip-flop with an asynchronous reset, so each scan output is
known after reset. ``make scan-flush`` shifts a pattern through every chain of the
final netlist, and ``build/nizwa_tx/scan_chains.txt`` lists each chain's flip-flops in
order.

Spare cells
-----------

The macro holds 494 spare cells for metal-only fixes, in 38 clusters of 13 cells
(*Nizwa-TX specification*, *Spare cells*):

==================  ========  =====  ======================================
cell                back end  other  inputs
==================  ========  =====  ======================================
``sg13g2_dfrbp_1``  50        26     clock, data and reset tied low
``sg13g2_mux2_1``   25        13     tied low
``sg13g2_xor2_1``   25        13     tied low
``sg13g2_nand2_1``  50        26     tied high
``sg13g2_nor2_1``   50        26     tied low
``sg13g2_inv_2``    50        26     tied high
``sg13g2_tielo``    50        26     drive the spares' low inputs
``sg13g2_tiehi``    25        13     drive the spares' high inputs
==================  ========  =====  ======================================

Clusters stand on a 280 um grid over the core and a 140 um grid over the back end, the
window, interpolator, clip pass and output stage (x from 723 to 1,778 um and y from
564 to 1,187 um), where late fixes are most likely. Each cell is named
``spare_REGION_NN_CELL_K``, with the region ``back`` or ``core`` and the cluster's
number. ``make spares`` counts the spares by type and region, and checks that each input
is tied, that no tie drives over eight inputs, that every spare is fixed and that
every cluster is complete. The DEF gives each spare's place.

The spares' outputs are open, but those of the three inverters that release 1.2 uses
(*Release 1.2*), and their flip-flops are held in reset with no clock. Timing tools
list those 76 clock pins as unclocked, which you may ignore.

A metal-only fix reaches a spare this way: on the final database, start an
incremental global route, clear the spare's dont-touch flag, disconnect its inputs
from the tie and connect them and its output to the nets of the fix, destroy the
wires of every net whose pins changed, end the incremental route, and route in detail.
Then write the DEF and run ``make gds``, which draws the metal fill again. The Activ
fill depends only on the cell outlines, so the front-end layers stay as they were. The
port nets are dont-touch too, so that no repair puts a cell between a pin and its
buffer. A fix on a port net must clear that flag first and keep the diode on the pin's
side.

Release 1.2
-----------

Release 1.2 changes one output rule and nothing else at the ports: ``dfe_i`` and
``dfe_q`` read zero in every cycle in which ``dfe_valid`` is low, from the first
rising edge of ``tx_clk`` after ``tx_rst_n`` is asserted (*Nizwa-TX interface*, *DFE
port*). Up to release 1.1 they hold the last sample, and after power-up they are
unknown until the first one. Every sample sent with ``dfe_valid`` high is the same as
in 1.1. Your chip's four-state simulation no longer sees unknowns on these ports
after the first edge of reset, and a capture between slots records zeros.

The change is metal-only on the 1.1 layout, so you keep 1.1's base-layer masks.
Synthesis built each output register's hold path as an AND-OR multiplexer (an
``a22oi_1`` and an inverter, and for ``dfe_q[8]`` an ``a21o_1`` fed by a ``nor2b_1``),
in which the register's own Q enters exactly one input. The ECO
(``flow/eco_idle_zero.tcl``) finds the 24 registers from the ports, ties that input
low, and takes the zeros from three spare inverters whose inputs are tied high, eight
loads each: ``spare_back_13_inv_2_0``, ``spare_back_13_inv_2_1`` and
``spare_core_09_inv_2_0``. No cell is added, removed, moved or resized. The 24 Q nets
and the three new nets are rerouted below Metal5, and every other wire is held as it
was. ``doc/idle_zero_nets.png`` shows the rerouted nets.

The layer XOR of the 1.2 GDS against 1.1's (``make gds-xor``) gives these masks:

=========================================  ===========================================
masks                                      state
=========================================  ===========================================
every layer below Metal1, Activ fill too   unchanged, and every cell in its place
Metal1, Via4, Metal5, TopVia1, TopMetal1   unchanged, fill included
Via1, Via2, Via3                           changed (13, 142 and 8 shapes in the XOR)
Metal2, Metal3, Metal4                     changed, wires and fill (778, 411 and 12
                                           wire shapes; 242, 566 and 40 fill shapes)
=========================================  ===========================================

A tape-out of 1.2 therefore needs six new masks: Via1 to Via3 and Metal2 to Metal4.

The output ports' timing moves only by the lighter load on each Q net. The Liberty
arcs of ``dfe_i`` and ``dfe_q`` in the 1.2 views are at most 51 ps earlier than 1.1's
at the slow corner and 19 ps earlier at the fast corner (``make idle-zero-arcs``,
limit 0.1 ns), so re-time your chip with the 1.2 views. The arcs of every other port
move by 2 ps at most (``dfe_sof``, beside the new wires), by the same comparison over
the other 95 pins of the run r11 views.

491 spares stay free after the ECO, among them 73 inverters with a low output.
``build/idle_zero/layout/spares_used.txt`` lists the three in use, and ``make spares``
skips exactly those. The ECO followed the procedure under *Spare cells*, except that
the inverters keep their tied inputs, and with one more step: to keep Metal5 and
above, every net that the ECO does not touch is held as fixed during the detailed
route.

Power
-----

Standard-cell power, from the final netlist with its parasitics at the typical corner,
measured by ``make idle-power`` on the testbench's runs: 26.233 mW sustained (eight
channels busy) and 2.818 mW idle (configuration and ring polling only), 10.74%.
Sign-off's power check read 25.86 mW on the workload. In idle, the root clock gate
stops everything but the always-on registers (the port, credit and reset logic) and
their clock tree. The spare cells only leak, since nothing switches them.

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

Image levels are given against the in-band power. The eight channels agree within
0.2 dB, and the table gives all eight together.

=============================================  ==========
figure                                         value
=============================================  ==========
image 1                                        -20.1 dBc
image 2                                        -64.2 dBc
edge image against the band edge               -9.3 dB
edge image against the mean in-band density    -10.3 dB
=============================================  ==========

This confirms the specification's figure of about 10 dB for the band-edge image. The
interpolator's own response gives the same -9.30 dB between 76 sc and 52 sc. The
stopband deepens quickly beyond the edge image, so the whole image band lies 20 dB
below the signal. If your channel mask asks for more, the filtering after the macro
must provide it from 791.7 kHz off the channel centre.

The clipping noise is the clipped output less the same waveform with a clip level that
no sample reaches. The reset value of ``CLIP_LEVEL_1`` and the workload's setting are
both 1,024, so the two settings give the same figures. The workload's RMS level is
320.8, 10.1 dB below the clip level.

======================  ===============  =========  ===========
channels                samples clipped  in band    out of band
======================  ===============  =========  ===========
all eight               0.13%            -35.2 dBc  -46.1 dBc
1 (MCS 0), the most     0.59%            -27.2 dBc  -38.3 dBc
0 (MCS 6), the least    0.007%           -63.1 dBc  -72.2 dBc
======================  ===============  =========  ===========

Out of band here means every offset beyond 52.5 sc, the image bands included. The
figures come from ``make spectrum`` in run r08 (the reference model of commit
223ae57, one clip pass, with the clip filter running across slot boundaries).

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

``make metal-density`` measures each layer over the die (1,786.08 x 1,194.48 um) and
in the kit's eight windows of 800 um, drawn and filler shapes together, and runs the
kit's density deck on the same GDS. In run r10:

==========  ========  ==========================  ==================  ==============
layer       die       global rules                windows             window rules
==========  ========  ==========================  ==================  ==============
Activ       39.40%    AFil.g >= 35%, <= 55%       37.88% to 40.27%    met
GatPoly     19.95%    GFil.g >= 15%               --                  none
Metal1      47.53%    M1.j >= 35%, M1.k <= 60%    46.85% to 48.48%    met
Metal2      36.52%    M2.j >= 35%, M2.k <= 60%    34.67% to 38.28%    met
Metal3      41.64%    M3.j >= 35%, M3.k <= 60%    39.06% to 43.14%    met
Metal4      40.25%    M4.j >= 35%, M4.k <= 60%    38.19% to 42.24%    met
Metal5      45.51%    M5.j >= 35%, M5.k <= 60%    40.33% to 46.58%    met
TopMetal1   42.65%    TM1.c >= 25%, TM1.d <= 70%  42.25% to 43.45%    none
TopMetal2   0.00%     TM2.c >= 25%, TM2.d <= 70%  0.00%               none
==========  ========  ==========================  ==================  ==============

Every rule passes but TM2.c, the global minimum of TopMetal2, which your chip's
TopMetal2 grid and fill must meet over the macro. Metal2 has the least margin: keep
a metal change inside the macro from taking much free Metal2, or draw its fill again
with ``make gds``.

Timing with fill
----------------

``make fill-timing`` extracts the final database in the flow's extraction twice:
as delivered, and with every fill rectangle of the GDS added as a wire of ``VSS``.
Grounded fill loads each net at least as much as the floating fill does, so the second
figure is a bound. The fill added 19.2% to the nets' capacitance. Worst slack in ns,
run r10:

=====  ======  ===============  ===============  ==============  ==============
mode   corner  setup as built   setup with fill  hold as built   hold with fill
=====  ======  ===============  ===============  ==============  ==============
func   slow    0.621            0.447            0.236           0.278
func   fast    3.247            3.146            0.088           0.099
shift  slow    3.648            3.250            0.236           0.278
shift  fast    6.653            6.531            0.088           0.099
=====  ======  ===============  ===============  ==============  ==============

The flow's extraction reads setup about 0.12 ns below sign-off's (sign-off gave
+0.739 ns in ``func`` at slow without fill). The fill costs up to 0.17 ns of setup and
adds to hold, so the macro stays closed with fill in every mode and corner. Keep at
least 0.2 ns of setup margin for the fill in a chip-level timing run that reads the
views' SPEF, since that SPEF has no fill.

Open items
----------

``signoff/pending`` lists one item for each release's configuration after run r11,
TopMetal2's global density (TM2.c).
These points stay open and concern the chip:

- TopMetal2 is the chip's. Its grid and fill over the macro must bring it to the
  kit's 25% (*Fill and density*).
- The views' SPEF and sign-off's timing leave out the fill. Allow for it as *Timing
  with fill* gives. Crosstalk through the floating fill is not analysed.
- The band-edge image of the 4x interpolator is 9.3 dB below the band edge, and the
  first images are 20 dB below the signal (*Output spectrum*). Any further filtering
  that the channel mask needs is the front end's.
- A symbol's last seven samples leave with the channel's next slot, because the clip
  filter runs across slot boundaries. Each slot still sends 640 consecutive samples,
  and a frame's sample count and order at the DFE port are unchanged.
- Only one clip pass is built. ``CLIP_LEVEL_2`` is a register that nothing reads.
- The LEF closes every layer up to TopMetal1 over the whole outline. It and its
  antenna figures have been read only by the place-and-route tool's own reader, not
  by a chip-level router.
- Release 1.2 needs new masks for Via1 to Via3 and Metal2 to Metal4. The chip must be
  timed again with the 1.2 views, whose ``dfe_i`` and ``dfe_q`` arcs are up to 51 ps
  earlier (*Release 1.2*).
