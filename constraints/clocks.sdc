# Clocks, in ps

# The scan modes, shift and capture, hold clk_core and hclk still, and tck
# drives every tree through the scan clock muxes.
set saq_scan_mode [expr {$saq_mode in {shift capture}}]

# core clock, 1.1 GHz in the 4K120 part and 1.33 GHz in the 4K144 part
source constraints/part.sdc
if {!$saq_scan_mode} {
  create_clock -name clk_core -period $saq_core_period [get_ports clk_core]
  set_clock_uncertainty -setup 30 [get_clocks clk_core]
  set_clock_uncertainty -hold 8 [get_clocks clk_core]
}

# AHB clock, 400 MHz
if {!$saq_scan_mode} {
  create_clock -name hclk -period 2500 [get_ports hclk]
  set_clock_uncertainty -setup 30 [get_clocks hclk]
  set_clock_uncertainty -hold 8 [get_clocks hclk]
}

# test clock, 100 MHz
# In the scan modes it is the only clock, and the scan clock muxes carry it
# onto the clk_core and hclk trees.
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]
