# Functional mode
set saq_mode func

source constraints/clocks.sdc

# Functional clocks on the trees, reset synchronizers in use.
set_case_analysis 0 [get_ports scan_mode]
# Scan shift off, clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# scan_in reaches only SI pins, which scan_en deselects in this mode.
set_case_analysis 0 [get_ports {scan_in[*]}]
# Traffic without BIST: the SRAMs belong to the predictor. The BIST select
# flop gives bist_sel inverted on QN, so QN is held at 1. Its changes, and
# the BIST paths, are timed in mbist.
set_case_analysis 1 [get_pins {u_mbist.bist_sel*/QN}]

source constraints/derates.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
