# ECO step 8: fillers and decaps back in the rows before the final stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 0_start.sdc
source [file dirname [info script]]/common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set start_cells [read_cells 0_start]

# Only new cells can stand where a filler stood, since every start cell is
# where it was. They are looked up by row.
set taken [dict create]
foreach inst [new_cells $block $start_cells] {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set restored 0
set left_out 0
set stream [open $::eco_results/4_spacers.tsv]
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    incr left_out
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $stream

filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_start_cells $block $start_cells

set added 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    incr added
  }
}
set report [open $::eco_results/8_fill.rpt w]
puts $report "Fillers and decaps of the routed release put back: $restored"
puts $report "Left out where new cells stand: $left_out"
puts $report "New fillers in the gaps: $added"
close $report

write_db $::eco_results/8_fill.odb
