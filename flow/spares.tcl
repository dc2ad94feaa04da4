# Floorplan stage, after tie repair and the guides: spare groups on a fixed grid

# Hooks run inside a procedure, so the procedures below share their state
# through a namespace.
namespace eval spares {
  foreach name {block db dbu rows taken site_width search_um clock_net channels} {
    variable $name
  }

  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]

  # Group contents, in placement order along one row
  set full_cells {
    TIELOx1 TIEHIx1 INVx2 INVx2 INVx2 NAND2xp5 NOR2xp33 AND2x2 OR2x2
    NAND4xp25 NOR4xp25 AOI22xp5 OAI22xp5 XOR2xp5 BUFx4 DFFHQNx1
  }
  set channel_cells {TIELOx1 TIEHIx1 INVx2 NAND2xp5 NOR2xp33 AOI22xp5 BUFx4}

  # Beside the SRAM row the west strip holds the TAP and few clk_core
  # registers, so a flop there would need a clock leaf of its own. Its groups
  # leave the flop out.
  set strip_cells [lsearch -all -inline -not -exact $full_cells DFFHQNx1]

  # Grid in um. Full groups stand on rows 21.6 um apart, 22.32 um apart along
  # a row, every other row offset by half a pitch, the outer rows 7.56 um in
  # from the core edge; that leaves every site within about 13.7 um of a
  # group. Channel groups stand 21.6 um apart on each channel's centre line.
  set pitch_x 22.32
  set pitch_y 21.6
  set edge_y 7.56
  set channel_pitch 21.6
  set search_um 6.0

  # The ungated core clock, which the spare flops join as ordinary sinks
  set clock_mux [$block findInst u_clk_core_mux.u_mux]
  if {$clock_mux == "NULL"} {
    utl::error FLW 9701 "no core clock mux u_clk_core_mux.u_mux for the spare flops"
  }
  set clock_net [[$clock_mux findITerm Y] getNet]
  if {$clock_net == "NULL"} {
    utl::error FLW 9702 "the core clock mux drives no net"
  }

  # Rows with the cells already placed in them (taps and end caps)
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set site_width [[[lindex [lindex $rows 0] 0] getSite] getWidth]
  proc um {value} {
    variable dbu
    format %.2f [expr {$value / double($dbu)}]
  }

  proc width_of {cells} {
    set width 0
    foreach cell $cells {
      incr width [[[ord::get_db] findMaster ${cell}_ASAP7_75t_L] getWidth]
    }
    return $width
  }

  # A free stretch of one row for a group of the given width, nearest to the
  # point (x, y) and within the search distance, or {} if none
  proc free_spot {x y width} {
    variable rows
    variable taken
    variable site_width
    variable dbu
    variable search_um
    set reach [expr {round($search_um * $dbu)}]
    set best {}
    set best_distance $reach
    foreach entry $rows {
      lassign $entry row row_lx row_ly row_ux row_uy
      set dy [expr {abs(($row_ly + $row_uy) / 2 - $y)}]
      if {$dy >= $best_distance} continue
      set start [expr {$row_lx + (($x - $width / 2 - $row_lx) / $site_width) * $site_width}]
      for {set step 0} {$step * $site_width <= $best_distance} {incr step} {
        foreach lx [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
          set ux [expr {$lx + $width}]
          if {$lx < $row_lx || $ux > $row_ux} continue
          set clash 0
          if {[dict exists $taken $row_ly]} {
            foreach span [dict get $taken $row_ly] {
              if {[lindex $span 0] < $ux && [lindex $span 1] > $lx} {
                set clash 1
                break
              }
            }
          }
          if {$clash} continue
          set distance [expr {hypot($lx + $width / 2 - $x, $dy)}]
          if {$distance < $best_distance} {
            set best [list $row $lx $row_ly $ux]
            set best_distance $distance
          }
        }
      }
    }
    return $best
  }

  # One group: its cells abutted from the left of the spot, inputs on the
  # group's low tie, outputs open, the flop clocked from the core clock
  proc place_group {name cells spot} {
    variable block
    variable db
    variable clock_net
    variable taken
    lassign $spot row lx ly ux
    set orient [$row getOrient]
    set low_net [odb::dbNet_create $block ${name}_low]
    set insts {}
    set x $lx
    set index 0
    foreach cell $cells {
      set master [$db findMaster ${cell}_ASAP7_75t_L]
      set kind [string tolower [regsub {x.*$} $cell {}]]
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
      $inst setOrient $orient
      $inst setLocation $x $ly
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      incr index
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {$cell eq "TIELOx1"} {
            $iterm connect $low_net
          }
        } elseif {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low_net
        }
      }
      lappend insts $inst
    }
    dict lappend taken $ly [list $lx $ux]
    return $insts
  }

  # Logic area and channels
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set macros [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $macros]
  set channels {}
  for {set pair 0} {$pair < [llength $macros] / 2} {incr pair} {
    set west [lindex $macros [expr {2 * $pair}]]
    set east [lindex $macros [expr {2 * $pair + 1}]]
    lappend channels [list [$west xMax] [$west yMin] [$east xMin]]
  }
  proc in_channel {x y} {
    variable channels
    foreach channel $channels {
      lassign $channel lx ly ux
      if {$x > $lx && $x < $ux && $y > $ly} {
        return 1
      }
    }
    return 0
  }

  set full_width [width_of $full_cells]
  set channel_width [width_of $channel_cells]
  set spares {}
  set groups 0
  set channel_groups 0
  set missed 0

  # Full groups on the staggered grid. A point over an SRAM or its halo takes
  # the nearest free row within the search distance, or is dropped.
  set halo [expr {round(2.5 * $dbu)}]
  set row_bottom [$core yMax]
  foreach box $macros {
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
  }
  set step_x [expr {round($pitch_x * $dbu)}]
  set step_y [expr {round($pitch_y * $dbu)}]
  set row_index 0
  for {set y [expr {[$core yMin] + round($edge_y * $dbu)}]} {$y < [$core yMax]} {incr y $step_y} {
    set offset [expr {$row_index % 2 ? 0 : $step_x / 2}]
    for {set x [expr {[$core xMin] + $offset}]} {$x <= [$core xMax]} {incr x $step_x} {
      if {[in_channel $x $y]} continue
      set inside 0
      foreach box $macros {
        if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo && $y >= [$box yMin] - $halo && $y <= [$box yMax]} {
          set inside 1
        }
      }
      set spot [free_spot $x $y $full_width]
      if {$spot eq {}} {
        if {!$inside} {
          utl::warn FLW 9706 "no free row for a spare group near ([um $x], [um $y]) um"
          incr missed
        }
        continue
      }
      set cells [expr {$y > $row_bottom ? $strip_cells : $full_cells}]
      lappend spares {*}[place_group [format spare%03d $groups] $cells $spot]
      incr groups
    }
    incr row_index
  }

  # Reduced groups up each channel, on the line midway between the rows'
  # ends, from the channel's lowest row
  set channel_index 0
  foreach channel $channels {
    lassign $channel lx ly ux
    set bottom [$core yMax]
    foreach entry $rows {
      lassign $entry row row_lx row_ly row_ux row_uy
      if {$row_lx >= $lx && $row_ux <= $ux} {
        set bottom [expr {min($bottom, $row_ly)}]
      }
    }
    set x [expr {($lx + $ux) / 2}]
    set step [expr {round($channel_pitch * $dbu)}]
    for {set y [expr {$bottom + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
      set spot [free_spot $x $y $channel_width]
      if {$spot eq {}} {
        utl::warn FLW 9706 "no free row for a channel spare group near ([um $x], [um $y]) um"
        incr missed
        continue
      }
      lappend spares {*}[place_group [format spare_channel%d_%d $channel_index $channel_groups] $channel_cells $spot]
      incr channel_groups
    }
    incr channel_index
  }

  if {$missed > 0} {
    utl::error FLW 9703 "$missed spare groups found no free row within $search_um um of their grid point"
  }

  # Every spare but the flops is kept from repair. The flops stay free, so the
  # tree builder can drive their clock pins.
  set area 0.0
  set flops 0
  foreach inst $spares {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match DFF* [$master getName]]} {
      incr flops
    } else {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare*_low [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  set clocked 0
  foreach iterm [$clock_net getITerms] {
    if {[string match spare* [[$iterm getInst] getName]]} {
      incr clocked
    }
  }
  if {$clocked != $flops} {
    utl::error FLW 9705 "$clocked of $flops spare flops have their clock pin on [$clock_net getName]"
  }
  utl::info FLW 9704 [format "Spares: %d full and %d channel groups, %d cells with %d flops on %s, %.1f um2." \
    $groups $channel_groups [llength $spares] $flops [$clock_net getName] $area]
}
