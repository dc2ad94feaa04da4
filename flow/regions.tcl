# Floorplan stage after pins.tcl (guides), and again after global placement (release)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Release after global placement
# The placer and the legalizer keep every cell outside a group out of its
# region, so the guides are dropped once global placement has set the module
# order. Repair, clock-tree and hold buffers are then never fenced out.
set placed 0
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    if {[$inst isPlaced]} {
      incr placed
    } else {
      incr unplaced
    }
  }
}
if {$placed > $unplaced} {
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  utl::info FLW 723 "region guides released after global placement"
  return
}

# Bank registers and clock gates beside the SRAM pins
# Every cell on a signal net of an SRAM pin goes to the channel of its pair.
# Nets of more than four pins are passed over, because a shared net such as an
# ungated clock would pull a whole domain into the channel.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set channel_cells [dict create]
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 4} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $macro && [[$inst getMaster] getType] eq "CORE"} {
        dict set channel_cells $inst $macro
      }
    }
  }
}

# Cells of each module, by the prefix of their names
# Names are compared without backslashes and with either separator, as in
# u_lane\[3\].u/_123_ from a kept hierarchy or u_lane\[3\].u.q\[0\] from a
# flat netlist. Cells without a module name stay free.
set module_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [dict exists $channel_cells $inst]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(u_[a-z0-9_]+(\[[0-9]+\])?)[./]} $name -> module]} {
    dict lappend module_cells $module $inst
  }
}

proc module_list {module_cells modules} {
  set cells {}
  foreach module $modules {
    if {[dict exists $module_cells $module]} {
      lappend cells {*}[dict get $module_cells $module]
    }
  }
  return $cells
}

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc add_guide {name cells x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1)}] [expr {round($y1)}] [expr {round($x2)}] [expr {round($y2)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  utl::info FLW 721 [format "guide %-13s %6d cells in (%.1f %.1f) (%.1f %.1f) um" $name [llength $cells] \
    [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}]]
}

# The SRAM row and the logic band below it
set row_bottom [$core yMax]
set row_west [$core xMax]
foreach macro $macros {
  set row_bottom [expr {min($row_bottom, [[$macro getBBox] yMin])}]
  set row_west [expr {min($row_west, [[$macro getBBox] xMin])}]
}
set gap [expr {2 * $dbu}]
set band_bottom [$core yMin]
set band_top [expr {$row_bottom - $gap}]
set band_height [expr {$band_top - $band_bottom}]

# Every planned module must have cells
set missing {}
foreach module {u_intake u_gather u_decision u_ratectl u_predictor u_record u_ahb u_cdc u_tap u_mbist} {
  if {![dict exists $module_cells $module]} {
    lappend missing $module
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 724 "no cells named after [join $missing {, }]"
}

# Lanes split half and half about the loop logic
set lanes [lsort -dictionary [lsearch -all -inline [dict keys $module_cells] {u_lane\[*}]]
if {[llength $lanes] < 8 || [llength $lanes] > 12} {
  utl::error FLW 722 "expected 8 to 12 lanes, found [llength $lanes]"
}
set half [expr {[llength $lanes] / 2}]

# Columns of the logic band, west to east
set loop [module_list $module_cells {u_gather u_decision u_ratectl}]
set configuration [module_list $module_cells {u_ahb u_cdc}]
set columns [list intake [module_list $module_cells u_intake]]
foreach lane [lrange $lanes 0 [expr {$half - 1}]] {
  lappend columns [string map {u_ {} [ _ ] {}} $lane] [module_list $module_cells [list $lane]]
}
lappend columns loop [concat $loop $configuration]
foreach lane [lrange $lanes $half end] {
  lappend columns [string map {u_ {} [ _ ] {}} $lane] [module_list $module_cells [list $lane]]
}
lappend columns predictor [module_list $module_cells u_predictor]
lappend columns record [module_list $module_cells u_record]

# Column widths follow cell area. Each guide holds its cells at 55% in the
# middle of its column, and the rest of the column is left to cells without
# a module name and to buffers.
set density 0.55
set total_area 0.0
foreach {name cells} $columns {
  set total_area [expr {$total_area + [cell_area $cells]}]
}
set column_count [expr {[llength $columns] / 2}]
set free_width [expr {[$core dx] - ($column_count - 1) * $gap}]
set x [$core xMin]
foreach {name cells} $columns {
  set area [cell_area $cells]
  set width [expr {$free_width * $area / $total_area}]
  set middle [expr {$x + $width / 2.0}]
  if {$name eq "loop"} {
    set loop_x1 $x
    set loop_x2 [expr {$x + $width}]
  } else {
    set guide_width [expr {min($width, $area / ($density * $band_height))}]
    add_guide $name $cells [expr {$middle - $guide_width / 2.0}] $band_bottom [expr {$middle + $guide_width / 2.0}] $band_top
  }
  set x [expr {$x + $width + $gap}]
}

# AHB slave and configuration crossing at the south of the middle column
set loop_width [expr {$loop_x2 - $loop_x1}]
set configuration_top [expr {$band_bottom + [cell_area $configuration] / ($density * $loop_width)}]
add_guide configuration $configuration $loop_x1 $band_bottom $loop_x2 $configuration_top
set loop_bottom [expr {$configuration_top + $gap}]
set loop_width [expr {min($loop_width, [cell_area $loop] / ($density * ($band_top - $loop_bottom)))}]
set loop_middle [expr {($loop_x1 + $loop_x2) / 2.0}]
add_guide loop $loop [expr {$loop_middle - $loop_width / 2.0}] $loop_bottom [expr {$loop_middle + $loop_width / 2.0}] $band_top

# TAP and BIST controller below the test pins
set test [module_list $module_cells {u_tap u_mbist}]
set test_side [expr {sqrt([cell_area $test] / $density)}]
set test_width [expr {min($row_west - $gap - [$core xMin], $test_side)}]
set test_height [expr {min([$core yMax] - $row_bottom, [cell_area $test] / ($density * $test_width))}]
add_guide test $test [$core xMin] [expr {[$core yMax] - $test_height}] [expr {[$core xMin] + $test_width}] [$core yMax]

# Bank registers in the channels
set pairs [dict create]
dict for {inst macro} $channel_cells {
  set box [$macro getBBox]
  set pin_edge [expr {[$macro getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  dict lappend pairs $pin_edge $inst
}
set pin_edges [lsort -integer [dict keys $pairs]]
for {set pair 0} {$pair < [llength $pin_edges] / 2} {incr pair} {
  set x1 [lindex $pin_edges [expr {2 * $pair}]]
  set x2 [lindex $pin_edges [expr {2 * $pair + 1}]]
  set cells [concat [dict get $pairs $x1] [dict get $pairs $x2]]
  add_guide channel_$pair $cells $x1 $row_bottom $x2 [$core yMax]
}
