# Procedures shared by the ECO steps

set ::eco_results $::env(RESULTS_DIR)

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_spacer {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

# Pins of a net as text, to tell later whether its connections changed
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  lsort $pins
}

# Cells and nets of a database, by prefix: 0_start for the routed release, which
# the first step writes, and a route step's own for the next one
proc write_lists {block prefix} {
  set stream [open $::eco_results/${prefix}_cells.tsv w]
  foreach inst [$block getInsts] {
    puts $stream [join [list [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] \
      {*}[$inst getLocation] [$inst getOrient]] \t]
  }
  close $stream
  set stream [open $::eco_results/${prefix}_nets.tsv w]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      puts $stream "[$net getName]\t[net_pins $net]"
    }
  }
  close $stream
}

proc read_cells {prefix} {
  set cells [dict create]
  set stream [open $::eco_results/${prefix}_cells.tsv]
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] name master status x y orient
    dict set cells $name [list $master $status $x $y $orient]
  }
  close $stream
  return $cells
}

# Cells that the ECO added: not in the start list, fillers aside
proc new_cells {block start_cells} {
  set cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![is_spacer $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Legalization moves the new cells alone. Every start cell is locked for it
# and gets its own status back afterwards; the check then fails the step if a
# start cell stands anywhere else.
proc legalize {block start_cells} {
  set statuses {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      lappend statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  check_start_cells $block $start_cells
}

proc check_start_cells {block start_cells} {
  set moved 0
  set missing 0
  dict for {name entry} $start_cells {
    lassign $entry master status x y orient
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      if {![string match FILL* $master] && ![string match DECAP* $master]} {
        incr missing
      }
      continue
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      incr moved
      if {$moved <= 10} {
        utl::warn ECO 101 "Start cell $name moved from $x $y $orient to [$inst getLocation] [$inst getOrient]."
      }
    }
  }
  if {$moved > 0} {
    utl::error ECO 102 "$moved start cells moved."
  }
  return $missing
}

# Nets whose pins differ from those of a listed database, and the nets of
# cells that stand elsewhere or have another size now
proc touched_nets {block prefix} {
  set reference_pins [dict create]
  set stream [open $::eco_results/${prefix}_nets.tsv]
  while {[gets $stream line] >= 0} {
    set tab [string first \t $line]
    dict set reference_pins [string range $line 0 [expr {$tab - 1}]] [string range $line [expr {$tab + 1}] end]
  }
  close $stream
  set reference_cells [read_cells $prefix]

  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $reference_pins $name] || [dict get $reference_pins $name] ne [net_pins $net]} {
      dict set nets $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_spacer $inst] || ![dict exists $reference_cells $name]} {
      continue
    }
    lassign [dict get $reference_cells $name] master status x y orient
    if {[list $master $x $y $orient] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  dict values $nets
}

# Worst slack and total negative slack by scene, appended to a report, and
# the worst paths into the registers that new cells drive
proc report_timing_summary {file title block new_cells} {
  set stream [open $file a]
  puts $stream "\n== $title"
  puts $stream [format "%-12s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene {slow fast shift_slow shift_fast capture_slow capture_fast} {
    puts $stream [format "%-12s %10.1f %12.1f %10.1f %12.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  close $stream

  set ends {}
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
          lappend ends [sta::db_to_sta_pin $load]
        }
      }
    }
  }
  if {[llength $ends] > 0} {
    report_checks -path_delay max -scenes slow -to $ends -format end -group_path_count 10 >> $file
    report_checks -path_delay min -scenes fast -to $ends -format end -group_path_count 10 >> $file
  }
}
