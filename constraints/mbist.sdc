# Memory BIST mode, at clk_core
set saq_mode mbist

source constraints/clocks.sdc

# Functional clocks on the trees, reset synchronizers in use.
set_case_analysis 0 [get_ports scan_mode]
# Scan shift off, clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# scan_in reaches only SI pins, which scan_en deselects in this mode.
set_case_analysis 0 [get_ports {scan_in[*]}]
# The BIST select is left free. It rises while traffic runs and falls after
# the last March element, so its loads are timed here at speed, and this
# mode times every path of func as well.

source constraints/derates.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
