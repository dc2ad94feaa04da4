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

# Cells and nets of a database, by prefix: 0_start for the routed release,
# which the first step writes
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
