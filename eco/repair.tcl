# ECO steps 5 and 7: timing repair that touches only the new cells and
# their nets, on placement estimates or on the routed wires

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 0_start.sdc
source [file dirname [info script]]/common.tcl

set block [ord::get_db_block]
set start_cells [read_cells 0_start]
set step [file rootname $::env(ECO_OUTPUT)]
set report $::eco_results/$step.rpt
file delete $report

# Parasitics as in the flow's stages, read again once the timing modes have
# added the scan scenes
proc parasitics {} {
  if {$::env(ECO_PARASITICS) eq "routed"} {
    extract_parasitics -for_timing
  } else {
    estimate_parasitics -placement
  }
}
parasitics
source [file dirname [info script]]/../flow/timing_modes.tcl
parasitics
set new_cells [new_cells $block $start_cells]
report_timing_summary $report "before repair" $block $new_cells

# An old gate's net that also feeds new cells gets a buffer of its own for
# the new loads, placed at the old driver. Repair can then work on the new
# side alone, and the old paths through that gate keep their loads. A
# register's output stays one net that repair may buffer: the new logic
# often sits far from the registers that it reads (the stored segments, for
# one), and an old path that starts there pays at most one buffer.
set db [ord::get_db]
set buffer_master [$db findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set isolated 0
set index 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver != "NULL" && [dict exists $new_names [[$driver getInst] getName]]} {
    continue
  }
  set old_loads 0
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $new_names [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    } else {
      incr old_loads
    }
  }
  if {$old_loads == 0 && [llength [$net getBTerms]] == 0 || [llength $new_loads] == 0} {
    continue
  }
  if {[llength $new_loads] == 1 && [string match eco_isolation_* [[[lindex $new_loads 0] getInst] getName]]} {
    continue
  }
  if {$driver != "NULL" && [[[$driver getInst] getMaster] isSequential]} {
    continue
  }
  while {[$block findInst eco_isolation_$index] != "NULL"} {
    incr index
  }
  # The net's name must differ from the cell's: a netlist names both in one
  # scope.
  set name eco_isolation_$index
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block ${name}_out]
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm [lindex $::env(MIN_BUF_CELL_AND_PORTS) 1]] connect $net
  [$buffer findITerm [lindex $::env(MIN_BUF_CELL_AND_PORTS) 2]] connect $output
  if {$driver != "NULL"} {
    $buffer setLocation {*}[center [$driver getInst]]
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
  }
  $buffer setPlacementStatus PLACED
  dict set new_names $name 1
  incr isolated
}
if {$isolated > 0} {
  global_connect
  legalize $block $start_cells
  parasitics
  report_timing_summary $report "with $isolated buffers between old nets and new loads" $block \
    [new_cells $block $start_cells]
}

# Every old cell is held and locked in place, and so is every net that an
# old gate or port drives into old loads.
set held_nets 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  set old_gate [expr {$driver == "NULL" || (![dict exists $new_names [[$driver getInst] getName]]
    && ![[[$driver getInst] getMaster] isSequential])}]
  set old_loads [llength [$net getBTerms]]
  set new_pins 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_names [[$iterm getInst] getName]]} {
      incr new_pins
    } elseif {[$iterm isInputSignal]} {
      incr old_loads
    }
  }
  if {$new_pins == 0 || ($old_gate && $old_loads > 0)} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
set held [dict create]
set statuses {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $new_names $name]} {
    dict set held $name [[$inst getMaster] getName]
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
  }
}
utl::info ECO 501 "Repair holds [dict size $held] cells and $held_nets nets; [dict size $new_names] cells are free."

set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_REPAIR_SETTINGS)
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again

# Hold repair may also pad old paths whose nets the ECO changed, such as a
# register that lost its old cone loads and now reaches the next scan input
# sooner. Only untouched nets stay held for it.
foreach net [$block getNets] {
  $net setDoNotTouch 1
}
set touched [touched_nets $block 0_start]
foreach net $touched {
  $net setDoNotTouch 0
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves -skip_placing_again

foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

set changed 0
dict for {name master} $held {
  set inst [$block findInst $name]
  if {$inst == "NULL" || [[$inst getMaster] getName] ne $master} {
    incr changed
    utl::warn ECO 502 "Repair changed held cell $name."
  }
}
if {$changed > 0} {
  utl::error ECO 503 "Repair changed $changed held cells."
}

legalize $block $start_cells
parasitics
report_timing_summary $report "after repair" $block [new_cells $block $start_cells]

set stream [open $report a]
puts $stream "\nnew cells after repair: [llength [new_cells $block $start_cells]]"
puts $stream "buffers put between old nets and new loads: $isolated"
close $stream

write_db $::eco_results/$::env(ECO_OUTPUT)
