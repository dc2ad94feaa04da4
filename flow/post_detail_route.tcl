# Routing stage, after detailed routing: clock nets off M7, clock skew ECO,
# threshold swaps for power, hold ECO
# The router keeps the clock nets' layer ranges only as far as it can. Each
# clock net that still has wire on M7 is therefore routed again, with the
# free M7 tracks of the whole die closed by temporary obstructions that leave
# every other net's M7 wire where it is. The obstructions are removed before
# the stage writes its database.

set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]

# boxes of a net's wire on one layer, vias' pads included
proc layer_boxes {net layer} {
  set boxes {}
  if {[$net getWire] eq "NULL"} {
    return $boxes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        if {[$shape getTechLayer] eq $layer} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} continue
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
  return $boxes
}

proc m7_clock_nets {block layer} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [layer_boxes $net $layer]] > 0} {
      lappend nets $net
    }
  }
  return $nets
}

# Clock nets with wire on M7 routed again
proc clock_nets_off_m7 {} {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set clock_nets [m7_clock_nets $block $m7]
  utl::info FLW 9611 "Clock nets with wire on M7 after detailed routing: [llength $clock_nets]."

  if {[llength $clock_nets] > 0} {
    # M7 boxes that stay: bands, straps and the wire of other nets
    set kept {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $m7} {
        lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach net [$block getNets] {
      if {![$net isSpecial]} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $m7} {
            lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach net [$block getNets] {
      if {$net ni $clock_nets} {
        lappend kept {*}[layer_boxes $net $m7]
      }
    }

    # kept boxes by track
    # A box closes a track where a wire on it would come nearer than the
    # spacing (72 nm beside wires wider than 32 nm), with three spacings
    # along the track from the box's ends. An obstruction end also keeps
    # clear of the box ends on the tracks beside it, for the corner and
    # end-of-line keep-out rules.
    set dbu [$block getDefUnits]
    set half_width [expr {[$m7 getWidth] / 2}]
    set spacing [$m7 getSpacing]
    set wide_spacing [expr {round(0.072 * $dbu)}]
    set end_clearance [expr {round(0.08 * $dbu)}]
    set corner_reach [expr {$half_width + $end_clearance}]
    set margin [expr {3 * $spacing}]
    set die [$block getDieArea]
    set tracks [[$block findTrackGrid $m7] getGridX]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set first [lindex $tracks 0]
    set last [expr {[llength $tracks] - 1}]
    array unset taken
    array unset corners
    foreach box $kept {
      lassign $box x1 y1 x2 y2
      set reach [expr {$half_width + (min($x2 - $x1, $y2 - $y1) > [$m7 getWidth] ? $wide_spacing : $spacing)}]
      set low [expr {max(0, int(ceil(double($x1 - $reach + 1 - $first) / $pitch)))}]
      set high [expr {min($last, int(floor(double($x2 + $reach - 1 - $first) / $pitch)))}]
      for {set index $low} {$index <= $high} {incr index} {
        lappend taken($index) [list [expr {$y1 - $margin}] [expr {$y2 + $margin}]]
      }
      set low [expr {max(0, int(ceil(double($x1 - $corner_reach + 1 - $first) / $pitch)))}]
      set high [expr {min($last, int(floor(double($x2 + $corner_reach - 1 - $first) / $pitch)))}]
      for {set index $low} {$index <= $high} {incr index} {
        lappend corners($index) $y1 $y2
      }
    }

    # temporary obstructions on the free parts of every track
    set temporary {}
    for {set index 0} {$index <= $last} {incr index} {
      set x [lindex $tracks $index]
      set ends [expr {[info exists corners($index)] ? $corners($index) : {}}]
      set y [$die yMin]
      set spans [expr {[info exists taken($index)] ? [lsort -integer -index 0 $taken($index)] : {}}]
      lappend spans [list [$die yMax] [$die yMax]]
      foreach span $spans {
        lassign $span span_start span_end
        set bottom $y
        set top [expr {min($span_start, [$die yMax])}]
        foreach end [lsort -integer -increasing $ends] {
          if {abs($bottom - $end) < $end_clearance} {
            set bottom [expr {$end + $end_clearance}]
          }
        }
        foreach end [lsort -integer -decreasing $ends] {
          if {abs($top - $end) < $end_clearance} {
            set top [expr {$end - $end_clearance}]
          }
        }
        if {$top - $bottom > 2 * $spacing} {
          lappend temporary [odb::dbObstruction_create $block $m7 \
            [expr {$x - $half_width}] $bottom [expr {$x + $half_width}] $top]
        }
        set y [expr {max($y, $span_end)}]
      }
    }
    utl::info FLW 9612 "[llength $temporary] temporary M7 obstructions over the free tracks."

    # clock nets routed again
    global_route -start_incremental
    foreach net $clock_nets {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_clock_drc.rpt -droute_end_iter 64 -verbose 1

    foreach obstruction $temporary {
      odb::dbObstruction_destroy $obstruction
    }
    set left [llength [m7_clock_nets $block $m7]]
    if {$left > 0} {
      utl::warn FLW 9614 "$left clock nets keep wire on M7 after their second route."
    } else {
      utl::info FLW 9613 "No clock net has wire on M7 after the second route."
    }
  }
}

clock_nets_off_m7

# The skew ECO routes its nets again and takes them off M7 in each pass.
source [file dirname [info script]]/skew_eco.tcl

source [file dirname [info script]]/power_recovery.tcl
if {$::env(SAQ_HOLD_ECO_MARGIN) ne ""} {
  source [file dirname [info script]]/hold_eco.tcl
}
