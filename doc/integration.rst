Nizwa-TX integration notes
==========================

Nizwa-TX is delivered as a flat hard macro. ``make views`` (also run by ``make
signoff``) writes its hand-off views into ``build/nizwa_tx/views`` and loads each one
once: the GDS, the LEF abstract, Liberty models at the slow and fast corners in the
functional and scan shift modes, the final netlist with and without physical cells,
SPEF for each corner and the SDC of each mode with the port delays written as numbers.
The figures on this page come from the release run r08 (commit 223ae57) unless a
section names another source. This page lists what the chip around the macro must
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
output gives the diffusion area of its driver (0.6324 or 0.7086 um2). The areas are
summed from the cells' and SRAMs' LEF over the final netlist.

Every input pin drives one buffer just inside the macro, or the clock tree's root on
the two clock pins, and carries an antenna diode (``sg13g2_antennanp``) beside that
cell, so a long wire of the chip's router to the pin has a diode at its gate. The
output pins are driven by buffers as before. The netlist without physical cells keeps
these 63 diodes, because the SPEF holds their pins.

The macro also holds 494 spare cells named ``spare_*`` for metal-only fixes
(*Nizwa-TX specification*, *Spare cells*). Their inputs are tied and their outputs are
open. A timing check lists the clock pins of the 76 spare flip-flops as unclocked,
because their clocks are tied low.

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

Sign-off's static IR drop, with ideal supplies on every strap, was 0.057% on ``VDD``
(0.685 mV) and 0.057% on ``VSS`` (0.688 mV) at the workload's 25.68 mW, against the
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
slow    ``tx_clk``    7,296  1.588  1.675  1.779  0.190
slow    ``ring_clk``  204    0.785  0.798  0.813  0.028
fast    ``tx_clk``    7,296  0.647  0.696  0.719  0.071
fast    ``ring_clk``  204    0.319  0.325  0.330  0.011
======  ============  =====  =====  =====  =====  ======

Times are in ns. The ``tx_clk`` sinks include the eight clock pins of the SRAMs. At the
port registers, which face your logic, sign-off's mean ``tx_clk`` arrival was 1.724 ns
at slow and 0.758 ns at fast, with 84 ps and 35 ps between the latest register and
the mean. For ``ring_clk`` it was 0.854 ns and 0.388 ns. The written SDC gives these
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

Power
-----

Standard-cell power, from the final netlist with its parasitics at the typical corner,
measured by ``make idle-power`` on the testbench's runs: 26.058 mW sustained (eight
channels busy) and 2.840 mW idle (configuration and ring polling only), 10.90%.
Sign-off's power check read 25.68 mW on the workload. In idle, the root clock gate
stops everything but the always-on registers (the port, credit and reset logic), whose
clock tree is 1.11 mW of the 2.84 mW.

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

Metal density
-------------

The GDS is delivered without metal fill. ``make metal-density`` confirms this, since
no shape lies on any metal's filler datatype. It measures the density of each metal
over the die (1,786.08 x 1,194.48 um, the layout's extent) and in the windows of the
kit's window rules, 800 um square and stepped by 400 um, with the last row and column
on the die's edge (eight windows). Drawn and filler shapes count and slit shapes do
not, as in the kit's deck. The limits are read from the kit's rule values.

==========  ========  ==========================  ==================  ==============
layer       die       global rules                windows             window rules
==========  ========  ==========================  ==================  ==============
Metal1      29.24%    M1.j >= 35%, M1.k <= 60%    28.72% to 29.61%    met
Metal2      14.41%    M2.j >= 35%, M2.k <= 60%    9.87% to 17.58%     M2Fil.h missed
Metal3      15.67%    M3.j >= 35%, M3.k <= 60%    10.35% to 19.49%    M3Fil.h missed
Metal4      12.82%    M4.j >= 35%, M4.k <= 60%    6.57% to 17.33%     M4Fil.h missed
Metal5      10.09%    M5.j >= 35%, M5.k <= 60%    5.49% to 13.89%     M5Fil.h missed
TopMetal1   5.72%     TM1.c >= 25%, TM1.d <= 70%  5.72% to 5.77%      none
TopMetal2   0.00%     TM2.c >= 25%, TM2.d <= 70%  0.00%               none
==========  ========  ==========================  ==================  ==============

The window rules MnFil.h and MnFil.k ask for 25% to 75% on Metal1 to Metal5. Every
layer misses its minimum global density and none exceeds a maximum. The target also
runs the kit's own density check (``run_drc.py --density_only``) on the same GDS as a
measurement. It agrees with the table within 0.01 points and reports M1.j to M5.j,
M2Fil.h to M5Fil.h in all eight windows, TM1.c and TM2.c. It also reports AFil.g, the
global Activ density (34.61% of the die against 35% on the GDS of run r07; the r08
report gives the marker without the figure). TopMetal2 belongs to the chip.
The chip's fill must bring every layer over the macro up to the kit's limits. The
figures are from run r08's GDS (commit 223ae57).

Open items
----------

``signoff/pending`` is empty after run r08. These points stay open and concern the
chip:

- The macro has no metal fill, and every metal layer is below the kit's minimum
  density on its own (*Metal density*). The chip's fill must cover the macro's area.
- The band-edge image of the 4x interpolator is 9.3 dB below the band edge, and the
  first images are 20 dB below the signal (*Output spectrum*). Any further filtering
  that the channel mask needs is the front end's.
- A symbol's last seven samples leave with the channel's next slot, because the clip
  filter runs across slot boundaries. Each slot still sends 640 consecutive samples,
  and a frame's sample count and order at the DFE port are unchanged.
- Only one clip pass is built. ``CLIP_LEVEL_2`` is a register that nothing reads.
- The LEF closes every layer up to TopMetal1 over the whole outline. It has not been
  read by a chip-level router other than the place-and-route tool's own check.
