# Asynchronous inputs and clock domain crossings, in ps

# rst_n clears the core reset synchronizer at any time, and in scan mode it
# passes straight through to the core, so it is bounded instead of timed.
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n clears the TAP while tck may be stopped.
set_max_delay 2500 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

if {$saq_mode ne "shift"} {
  # Configuration commit: the request and its acknowledge pass two-flop
  # synchronizers, and the shadow registers stay still while the core copies
  # them, so these paths need only a bound, not a capture edge.
  set_max_delay 2500 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

  # Commit acknowledge and core status return to hclk through synchronizers.
  set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

  # The BIST start toggle enters clk_core through a synchronizer.
  set_max_delay 2500 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]

  # BIST status returns to the TAP through synchronizers on tck.
  set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
}
