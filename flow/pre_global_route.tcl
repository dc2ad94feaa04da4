# Routing stage, before global routing: the stage reads only the flow's
# constraints, so shift and capture join them again for the repair on the
# routes
# The constraints pick the register whose clock arrival is nearest the mean
# as the reference of the port budgets, so the wires are estimated first.
estimate_parasitics -placement
source [file dirname [info script]]/timing_modes.tcl

# settings of the repair that the stage runs next
source $::env(SAQ_REPAIR_SETTINGS)

# Clock nets stay off M7, which the top keeps for its buses: upper levels
# on M4 to M6, leaves, which end on register and SRAM clock pins, below M7.
# Global routing's clock range misses the nets below the clock gates, so
# every net of the trees also gets its range by name.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(SAQ_CLOCK_TREE_LAYERS)
set leaf_pins [all_registers -clock_pins]
set ::saq_clock_leaf_nets [lsort -unique [lmap pin $leaf_pins {get_full_name [get_nets -of_objects $pin]}]]
set block [ord::get_db_block]
set pending [lmap port {clk_core hclk tck} {$block findNet $port}]
set ::saq_clock_tree_nets {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[$net getName] ni $::saq_clock_leaf_nets} {
    lappend ::saq_clock_tree_nets [$net getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]] || [string match *_mux.u_mux [$inst getName]]} {
      set output [$inst getFirstOutput]
      if {$output != "NULL" && [$output getNet] != "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
source $::env(SAQ_CLOCK_LAYERS)
