# The block's own timing at one corner: netlist, the corner's SPEF and the
# constraints that its timing model was written from
suppress_msg 1212
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(NETLIST_FILE)
link_design guillemot_saq
read_spef $::env(SPEF_FILE)

# Every driver of a net with a load must be annotated. Unread inputs and
# unloaded tie cells have no wire, so they may stay bare.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
  error "report_parasitic_annotation gave no count"
}
set missing {}
foreach name [lrange [split [string trim $annotation] \n] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set driver [get_ports -quiet $name]
    set net [get_nets -quiet $name]
  }
  if {$driver eq ""} {
    lappend missing $name
    continue
  }
  if {$net in {"" NULL}} continue
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads > 0} { lappend missing $name }
}
puts "SPEF $count drivers unannotated, [llength $missing] of them with loads"
if {[llength $missing]} { error "loaded nets without parasitics: [lrange $missing 0 9]" }

set clock_tree_built 1
set saq_port_drivers 0
source constraints/func.sdc

source flow/views_figures.tcl
write_figures $::env(FIGURES_FILE)
