# Placement stage, last hook: the placed design must be constrained, its
# macros legal and every supply pin connected, or the flow stops here

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set problems {}

# Constraints
if {![check_setup -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops]} {
  lappend problems "check_setup reports unconstrained or unclocked endpoints, mixed clocks or loops"
}

# Macros inside the core, on the manufacturing grid, apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}

# Supply pins of every instance on VDD and VSS, and both nets one grid each
set open_supplies 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend problems "$open_supplies supply pins are not on their supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "check_power_grid $net: $message"
  }
}

foreach problem $problems {
  utl::warn FLW 720 $problem
}
if {[llength $problems] > 0} {
  utl::error FLW 721 "placed design fails [llength $problems] checks"
}
utl::info FLW 722 "placed design: constrained, [llength $macros] macros legal, supplies connected"
