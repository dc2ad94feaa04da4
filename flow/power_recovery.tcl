# Routing stage, last step: threshold swaps for power on the routed layout
# Repair at 753 ps leaves SLVT cells on paths that have slack to spare, and
# SLVT leaks several times more than LVT. A swap to the LVT cell of the same
# footprint keeps every pin and wire where it is, so no routing is redone.
# Paths keep the part's margin (route.mk) on the extracted wires, and the
# clock cells are left alone, since the trees are SLVT by design.

set block [ord::get_db_block]
set margin $::env(SAQ_RECOVERY_SETUP_MARGIN)

estimate_parasitics -global_routing

# clock cells kept
set kept [dict create]
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {[string match ICG* [[$inst getMaster] getName]] ||
      ($output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK")} {
    dict set kept [$inst getName] 1
  }
}

# SLVT cells by the setup slack at their output, latest first
proc worst_slack_of {iterms} {
  set worst ""
  foreach iterm $iterms {
    set slack [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc output_slack {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  return [worst_slack_of $outputs]
}

# A swap also changes the load on the nets into the cell, so their drivers
# must keep the margin as well.
proc input_driver_slack {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        lappend drivers $driver
      }
    }
  }
  return [worst_slack_of $drivers]
}

# The timer carries the worst slew of any input on, so a slower edge also
# reaches the outputs of the cells that the swapped cell drives.
proc load_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set slack [output_slack [$load getInst]]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc swap_slack {inst} {
  set slacks {}
  foreach slack [list [output_slack $inst] [input_driver_slack $inst] [load_slack $inst]] {
    if {$slack ne ""} {
      lappend slacks $slack
    }
  }
  if {[llength $slacks] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$slacks]
}

set db [ord::get_db]
set candidates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $name] || [dict exists $kept [$inst getName]]} continue
  set twin [$db findMaster [string range $name 0 end-2]L]
  if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} continue
  set slack [swap_slack $inst]
  if {$slack eq "" || $slack < $margin} continue
  lappend candidates [list $inst $slack $twin]
}
set candidates [lsort -real -decreasing -index 1 $candidates]
set slack_before [sta::worst_slack -max]

# Every candidate is swapped, then each swap that left its cell, a driver of
# its inputs or a cell that it drives under the margin is taken back, pass by pass. Taking a swap
# back only adds slack,
# so the last pass leaves every swapped cell at the margin or above.
set swapped {}
foreach item $candidates {
  lassign $item inst slack twin
  lappend swapped [list $inst [$inst getMaster]]
  $inst swapMaster $twin
}
for {set pass 0} {$pass < 20} {incr pass} {
  set kept_swaps {}
  set reverted 0
  foreach item $swapped {
    lassign $item inst master
    set slack [swap_slack $inst]
    if {$slack ne "" && $slack < $margin} {
      $inst swapMaster $master
      incr reverted
    } else {
      lappend kept_swaps $item
    }
  }
  set swapped $kept_swaps
  if {$reverted == 0} break
}
utl::info FLW 9701 [format "Power recovery: %d of %d SLVT cells over the %s ps margin swapped to LVT, setup slack %.1f ps before and %.1f ps after." \
  [llength $swapped] [llength $candidates] $margin $slack_before [sta::worst_slack -max]]
