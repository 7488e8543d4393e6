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
