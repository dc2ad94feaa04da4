# A routed copy of the final layout with one clk_core leaf late: a buffer
# goes in ahead of the registers of the leaf that drives the most of them,
# and the change is routed and extracted again. The clock skew check must
# fail on it. SKEW_DB, LIB_FILES (slow corner), RULES_FILE, BAD_DIR.

suppress_msg 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SKEW_DB)
set clock_tree_built 1
source constraints/func.sdc

# leaf with the most clk_core register pins
set counts [dict create]
foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
  dict incr counts [[[sta::sta_to_db_pin $pin] getNet] getName]
}
set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
puts "bad_skew: a buffer ahead of the [dict get $counts $leaf] registers of $leaf"

# Fill cells give way, so that the buffer finds a site.
remove_fillers
global_route -start_incremental
set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets $leaf] \
  -buffer_name bad_skew_buffer -net_name bad_skew_leaf]
detailed_placement

# Both nets at the new buffer are routed anew.
set block [ord::get_db_block]
set input [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
foreach name [list $leaf [get_full_name $input]] {
  set wire [[$block findNet $name] getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route
extract_parasitics -ext_model_file $::env(RULES_FILE)

file mkdir $::env(BAD_DIR)
write_db $::env(BAD_DIR)/bad_skew.odb
write_spef $::env(BAD_DIR)/bad_skew.spef
