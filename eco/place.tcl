# ECO step 4: the new cells placed among the locked cells of the routed release

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_cones.odb 0_start.sdc
source [file dirname [info script]]/common.tcl

set block [ord::get_db_block]
set start_cells [read_cells 0_start]

# Fillers and decaps leave the rows for the whole ECO. The list lets the
# last step put back each one that still has room, under its own name.
set stream [open $::eco_results/4_spacers.tsv w]
foreach inst [$block getInsts] {
  if {[is_spacer $inst]} {
    puts $stream [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
  }
}
close $stream
remove_fillers

# Start places
# Each new cell goes to the mean of the cells and ports on its nets, new
# cells counting at their last estimate. Nets of more than 30 pins (clock
# leaves, scan enable) would pull everything to the middle and are left out.
set new_cells [new_cells $block $start_cells]
set core [$block getCoreArea]
set core_center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set places [dict create]
set neighbours [dict create]
foreach inst $new_cells {
  set fixed {}
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 30} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $start_cells [$other_inst getName]]} {
        lappend fixed [center $other_inst]
      } else {
        lappend moving $other_inst
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  dict set neighbours $inst [list $fixed $moving]
  dict set places $inst $core_center
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $new_cells {
    lassign [dict get $neighbours $inst] fixed moving
    set points [concat $fixed [lmap other $moving {dict get $places $other}]]
    if {[llength $points] == 0} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    dict set places $inst [list $x $y]
  }
}
foreach inst $new_cells {
  lassign [dict get $places $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

legalize $block $start_cells

# distance from the start places, for the report
set moved {}
foreach inst $new_cells {
  lappend moved [expr {[distance [center $inst] [dict get $places $inst]] / double([$block getDefUnits])}]
}
set report [open $::eco_results/4_place.rpt w]
puts $report "New cells placed: [llength $new_cells]"
if {[llength $moved] > 0} {
  puts $report [format "Legalization moved them %.2f um on average, %.2f um at most" \
    [expr {[tcl::mathop::+ {*}$moved] / [llength $moved]}] [tcl::mathfunc::max {*}$moved]]
}
close $report

write_db $::eco_results/4_place.odb
write_def $::eco_results/4_place.def
