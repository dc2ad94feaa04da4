# Final stage, before the reports
# The platform gives M8 and M9 no resistance, which stops the drop analysis;
# these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Abstract for the top
# The abstract leaves the 16 M7 bands open for the top's buses and blocks M7
# between them, where the block's own wires and straps may run. The stock
# report deletes every obstruction next, so these never reach the DEF.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
  }
}
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set band_width 4.8
set band_pitch 14.4
set x 0.0
for {set band 4.8} {$band < $die_width} {set band [expr {$band + $band_pitch}]} {
  create_obstruction -layer M7 -region [list $x 0 $band $die_height]
  set x [expr {min($band + $band_width, $die_width)}]
}
if {$x < $die_width} {
  create_obstruction -layer M7 -region [list $x 0 $die_width $die_height]
}
write_abstract_lef $::env(RESULTS_DIR)/guillemot_saq.lef

# Bump feed points on the grid as built
source [file dirname [info script]]/../scripts/bumps.tcl
