# Scan shift mode, tck alone
set saq_mode shift

source constraints/clocks.sdc

# tck on the clk_core and hclk trees, reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes SI, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are held still while tck shifts.
set_case_analysis 0 [get_ports {clk_core hclk}]

source constraints/derates.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
