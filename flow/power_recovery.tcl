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

# Second step: LVT cells to RVT. RVT leaks less again, and an RVT flop takes
# less energy at its clock pin on every edge (9.34 against 8.86 mW for the
# 4K144 part's flops on the sustained workload, all of them swapped, at TT).
# A flop's swap also moves its setup and hold times, so a flop is swapped
# only where its inputs keep hold slack in every fast scene, the scan modes
# included, and each swap that leaves an input under the hold floor is taken
# back. Synchronizer stages, tie cells, spares and cells kept from repair stay
# as they are, and no RVT cell may stand in the design before this step,
# since the dont-use list keeps repair from them.
if {[$db findMaster SDFHx1_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $::env(SAQ_RVT_LEF)
}
source [file dirname [info script]]/timing_modes.tcl
set_mode flow
estimate_parasitics -global_routing

set rvt_margin $::env(SAQ_RECOVERY_RVT_SETUP_MARGIN)
set hold_guard $::env(SAQ_RECOVERY_HOLD_GUARD)
set hold_floor $::env(SAQ_RECOVERY_HOLD_FLOOR)
set hold_scenes {fast shift_fast capture_fast}

set present 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
    incr present
  }
}
if {$present > 0} {
  utl::error FLW 9731 "Power recovery: $present RVT cells stand in the design before the RVT step."
}

# hold slack of every end under a limit, the worst over the fast scenes
proc hold_ends {limit scenes} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay min -scenes $scenes -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $limit] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
      dict set ends $name $slack
    }
  }
  return $ends
}

proc is_flop {master} {
  return [regexp {^(SDF|DFF)} $master]
}

# an input of the cell among the ends
proc input_in {inst ends} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [dict exists $ends "[$inst getName]/[[$iterm getMTerm] getName]"]} {
      return 1
    }
  }
  return 0
}

set guarded [hold_ends $hold_guard $hold_scenes]
set rvt_candidates {}
set flop_candidates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [dict exists $kept [$inst getName]] || [$inst isDoNotTouch]} continue
  if {[regexp {^(TIE|ICG|FILL|DECAP|TAP)} $name] || [string match spare* [$inst getName]] ||
      [string match *_sync.* [$inst getName]]} continue
  set twin [$db findMaster [string range $name 0 end-1]R]
  if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} continue
  if {[is_flop $name] && [input_in $inst $guarded]} continue
  set slack [swap_slack $inst]
  if {$slack eq "" || $slack < $rvt_margin} continue
  lappend rvt_candidates [list $inst $slack $twin]
  if {[is_flop $name]} {
    incr flop_candidates
  }
}
set hold_before [sta::worst_slack -min]
set slack_before [sta::worst_slack -max]

# All candidates are swapped, then swaps are taken back pass by pass: each
# cell under the setup margin, and each flop with an input under the hold
# floor. Taking a swap back restores its cell's own times, so the last pass
# leaves every swapped cell inside both bounds.
set rvt_swapped {}
foreach item $rvt_candidates {
  lassign $item inst slack twin
  lappend rvt_swapped [list $inst [$inst getMaster]]
  $inst swapMaster $twin
}
for {set pass 0} {$pass < 20} {incr pass} {
  set floor_ends [hold_ends $hold_floor $hold_scenes]
  set kept_swaps {}
  set reverted 0
  foreach item $rvt_swapped {
    lassign $item inst master
    set slack [swap_slack $inst]
    if {($slack ne "" && $slack < $rvt_margin) ||
        ([is_flop [$master getName]] && [input_in $inst $floor_ends])} {
      $inst swapMaster $master
      incr reverted
    } else {
      lappend kept_swaps $item
    }
  }
  set rvt_swapped $kept_swaps
  if {$reverted == 0} break
}
if {$reverted > 0} {
  utl::error FLW 9732 "Power recovery: RVT swaps still taken back after $pass passes."
}
set flops 0
foreach item $rvt_swapped {
  if {[is_flop [[lindex $item 1] getName]]} {
    incr flops
  }
}
utl::info FLW 9733 [format "Power recovery: %d of %d LVT cells over the %s ps margin swapped to RVT, %d of %d candidate flops among them; setup slack %.1f ps before and %.1f ps after, hold slack %.1f ps before and %.1f ps after." \
  [llength $rvt_swapped] [llength $rvt_candidates] $rvt_margin $flops $flop_candidates \
  $slack_before [sta::worst_slack -max] $hold_before [sta::worst_slack -min]]
