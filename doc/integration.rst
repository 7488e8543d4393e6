Nizwa-TX integration notes
==========================

Nizwa-TX is delivered as a flat hard macro with GDS, LEF, Liberty views at the slow,
typical and fast corners, the final netlist, SPEF and the SDC of each mode. This page
lists what the chip around it must provide.

Clocks and resets
-----------------

``tx_clk`` runs at 117.5 MHz and ``ring_clk`` at up to 25 MHz. The two are
asynchronous, and the macro synchronizes every signal between them. Both resets are
active low and may be asserted at any time; each must stay low for at least four
cycles of its own clock. Release them after the clocks run.

The DFE must empty its channel buffers whenever ``tx_rst_n`` is asserted, because
the macro's credit counters restart from ``DFE_DEPTH`` after that reset. Drive both
from the same reset source, or hold the DFE in reset for at least as long.

Configuration
-------------

Write ``DFE_DEPTH`` while ``tx_rst_n`` is low. The macro loads its credit counters
from the first configuration transfer after the reset, which the ring starts by
itself. A depth written later takes effect only after the next ``tx_rst_n``. For
gapless output on all eight channels, the DFE needs 1,024 places per channel with
``MARGIN`` 0.

Clip levels and ``MARGIN`` may be changed at any time. A change takes effect a few
cycles after the update, between two samples, so a slot may be sent partly with the
old value.

Pins and supplies
-----------------

The MAC port is on the west edge, the DFE port on the east edge, and clocks, resets,
the ring and scan on the north edge. Signals use Metal1 to Metal5. The supply pins are
the macro's TopMetal1 straps, which the chip connects from its TopMetal2 grid.
Nothing of the macro is drawn on TopMetal2.

Test
----

``scan_en`` and ``test_mode`` must be 0 in functional operation. In test, both are 1
during shift and both clocks run at 40 ns. ``test_mode`` bypasses the reset
synchronizers, so the resets act directly from the pins.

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
figures come from the reference model of commit 85843dc with one clip pass.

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
Metal1      28.88%    M1.j >= 35%, M1.k <= 60%    28.30% to 29.25%    met
Metal2      14.28%    M2.j >= 35%, M2.k <= 60%    9.66% to 17.47%     M2Fil.h missed
Metal3      15.52%    M3.j >= 35%, M3.k <= 60%    10.31% to 19.23%    M3Fil.h missed
Metal4      12.57%    M4.j >= 35%, M4.k <= 60%    6.32% to 17.40%     M4Fil.h missed
Metal5      9.97%     M5.j >= 35%, M5.k <= 60%    5.44% to 13.67%     M5Fil.h missed
TopMetal1   5.72%     TM1.c >= 25%, TM1.d <= 70%  5.72% to 5.77%      none
TopMetal2   0.00%     TM2.c >= 25%, TM2.d <= 70%  0.00%               none
==========  ========  ==========================  ==================  ==============

The window rules MnFil.h and MnFil.k ask for 25% to 75% on Metal1 to Metal5. Every
layer misses its minimum global density and none exceeds a maximum. The target also
runs the kit's own density check (``run_drc.py --density_only``) on the same GDS as a
measurement. It agrees with the table within 0.01 points and reports M1.j to M5.j,
M2Fil.h to M5Fil.h in all eight windows, TM1.c and TM2.c. It also reports AFil.g,
because Activ covers 34.61% of the die against 35%. TopMetal2 belongs to the chip.
The chip's fill must bring every layer over the macro up to the kit's limits. The
figures are from run r07's GDS (commit 85843dc).

Clock latency and skew
----------------------

``make clock-report`` reads the final database with the extracted parasitics in the
functional mode, in one session per corner. It gives the latency from each clock port
to the clock pins of the registers and of the SRAMs, on the rising edge and without
the 5% derates. The slow corner is 1.08 V and 125 C, and the fast corner 1.32 V and
-40 C (the SRAMs' fast views are at -55 C). Both read the flow's single extracted SPEF.

======  ============  =====  =======  =======  =======  =======
corner  clock, sinks  count  min      mean     max      max-min
======  ============  =====  =======  =======  =======  =======
slow    tx_clk, regs  7,004  1.746    1.792    1.868    0.122
slow    tx_clk, SRAM  8      1.755    1.775    1.809    0.054
slow    ring_clk      204    0.620    0.626    0.641    0.022
fast    tx_clk, regs  7,004  0.781    0.803    0.823    0.042
fast    tx_clk, SRAM  8      0.780    0.789    0.794    0.013
fast    ring_clk      204    0.287    0.291    0.294    0.007
======  ============  =====  =======  =======  =======  =======

Times are in ns. The eight SRAM clock pins are the A and B clocks of the three
two-port memories and the clocks of the two single-port ones. Over all 7,012 sinks of
``tx_clk`` the skew is 0.122 ns at slow and 0.043 ns at fast.

``report_clock_skew`` gives 1.892 ns (setup) and 1.431 ns (hold) for ``tx_clk`` at
slow, and 0.954 ns and 0.582 ns at fast. These include the derates, the clock
uncertainty and the reconvergence credit. Its pair is a unit's busy register and the
enable check of the root clock gate, which sits at the root of the tree by design, so
the figure describes the gating and not the balance of the tree. For ``ring_clk`` it
gives 1.238 ns and -0.092 ns at slow, and 1.216 ns and -0.066 ns at fast, which is
mostly the 1.2 ns setup uncertainty of that clock. The shift mode was not measured.
The figures are from run r07's final layout (commit 85843dc).
