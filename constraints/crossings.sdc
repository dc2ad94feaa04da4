# Asynchronous inputs and clock domain crossings, in ps

# rst_n clears the core reset synchronizer at any time, and in shift it
# passes straight through to the core, so it is bounded instead of timed.
# Capture holds it at 1 by case analysis, so there it starts no path.
if {$saq_mode ne "capture"} {
  set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
}

# trst_n clears the TAP while tck may be stopped.
set_max_delay 2500 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# In the scan modes tck clocks both sides of every crossing below, so they
# are timed paths there, with no exception.
if {!$saq_scan_mode} {
  # Configuration commit: the request and its acknowledge pass two-flop
  # synchronizers, and the shadow registers stay still while the core copies
  # them, so these paths need only a bound, not a capture edge.
  set_max_delay 2500 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

  # The configuration word leaves hold on or before the hclk edge that raises
  # the request, and cfg_pend takes it two clk_core edges after the request's
  # first synchronizer stage catches the request, two clk_core periods at the
  # least (1,818 ps in the 4K120 part, 1,506 ps in the 4K144 part). The word
  # must settle within one clk_core period, which leaves the other for the
  # latency of both trees and setup.
  set_max_delay $saq_core_period -ignore_clock_latency -from [get_cells {u_cdc.hold[*}] -to [get_cells {u_cdc.cfg_pend[*}]

  # Commit acknowledge and core status return to hclk through synchronizers.
  set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

  # The frame statistics are loaded two clk_core cycles before their request
  # rises (1,818 ps in the 4K120 part, 1,506 ps in the 4K144 part), and hclk
  # takes them only after the request has passed its synchronizer. A path
  # that settles within those two cycles is done before the request leaves,
  # however early the synchronizer then catches it.
  set stat_words [get_cells {u_stats.stat_bits[* u_stats.stat_dist[* u_stats.stat_activity[* u_stats.stat_count[*}]
  set bus_words [get_cells {u_cdc.bus_stat_bits[* u_cdc.bus_stat_dist[* u_cdc.bus_stat_activity[* u_cdc.bus_stat_count[*}]
  set_max_delay [expr {2 * $saq_core_period}] -ignore_clock_latency -from $stat_words -to $bus_words

  # The BIST start level enters clk_core through a synchronizer.
  set_max_delay 2500 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]

  # BIST status returns to the TAP through synchronizers on tck.
  set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
}
