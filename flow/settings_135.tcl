# Nizwa-TX 135 MHz grade settings
# Read at the end of flow/settings.tcl when TOP is nizwa_tx_135; each value here replaces nizwa_tx's.

# Constraints
# The grade's own files carry the figures that follow from the 7.40 ns transmit period; shift mode is shared.
set sdc_func {constraints/nizwa_tx_135_func.sdc constraints/nizwa_tx_135_crossings.sdc}
set sdc_shift {constraints/nizwa_tx_shift.sdc constraints/nizwa_tx_135_crossings.sdc}
