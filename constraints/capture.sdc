# Scan capture mode, tck alone
# The tester has shifted a pattern in, holds the primary inputs, drops
# scan_en and gives one tck pulse, which every scan flop takes from its
# functional D, before scan_en rises again to shift the response out.
set saq_mode capture

source constraints/clocks.sdc

# tck on the clk_core and hclk trees, reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes its functional D, and every clock gate follows its
# functional enable.
set_case_analysis 0 [get_ports scan_en]
# scan_in reaches only SI pins, which scan_en deselects in this mode.
set_case_analysis 0 [get_ports {scan_in[*]}]
# The functional clocks are held still while tck captures.
set_case_analysis 0 [get_ports {clk_core hclk}]
# The tester holds rst_n high through shift and capture. With scan_mode at 1
# the reset bypass would pass it straight to the synchronous reset of every
# clk_core flop, so it is held at 1 here and starts no path.
set_case_analysis 1 [get_ports rst_n]

source constraints/derates.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
