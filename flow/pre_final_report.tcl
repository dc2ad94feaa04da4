# Final stage, before the reports
# The platform gives M8 and M9 no resistance, which stops the drop analysis;
# these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# The abstract keeps the M7 bands, which the stock report deletes next.
write_abstract_lef $::env(RESULTS_DIR)/guillemot_saq.lef

# Bump feed points on the grid as built
source [file dirname [info script]]/../scripts/bumps.tcl
