# Power grid stage (PDN_TCL); the flow runs pdngen after it

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump columns
# The package puts bumps at (25 + 50i, 25 + 50j) um from the die's lower-left
# corner on 16 um pads, VDD in even columns and VSS in odd ones. A column
# counts where its pads lie wholly on the die.
set bump_pitch 50.0
set pad_size 16.0
set columns {VDD {} VSS {}}
for {set i 0} {25.0 + $bump_pitch * $i + $pad_size / 2 <= $die_width} {incr i} {
  dict lappend columns [expr {$i % 2 == 0 ? "VDD" : "VSS"}] [expr {25.0 + $bump_pitch * $i}]
}

# Strap shares by region
# East of the last VDD column and west of the first VSS column a rail is fed
# from one side only, and an even share of M6 and M8 drops over 3% there. Three
# straps in four go to that rail in these strips, and two in four elsewhere.
set vdd_east [tcl::mathfunc::max {*}[dict get $columns VDD]]
set vss_west [tcl::mathfunc::min {*}[dict get $columns VSS]]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35

# Denser M5 in the 4K144 part
# On the 4K120 grid the 4K144 part dropped VSS 10.26 mV at 1.25 times (limit
# 7.32 mV), at a 58 uW clock buffer halfway between two VSS straps. Where a
# rail lies far from its bumps, it gets an M5 strap 0.6 um on each side of
# every strap of the other rail, so that its rails reach a strap within
# 1.05 um: VSS from x = 100 um east, VDD from 50 to 100 um and from 150 um
# east, each zone starting halfway between two bump columns. The VSS rails
# also end 4 um past their first strap in the west, where a clock buffer
# dropped 8.74 mV, so VSS gets a strap 0.6 um west of the first VDD strap.
set dense_grid [expr {$::env(SAQ_PART) eq "4k144"}]
set vdd_west [tcl::mathfunc::min {*}[dict get $columns VDD]]
set vss_east [tcl::mathfunc::max {*}[dict get $columns VSS]]
set dense_vss_x [expr {($vss_west + $vdd_east) / 2}]
set dense_zones [list VSS $dense_vss_x $core_ux 1.35 \
                      VDD [expr {($vdd_west + $vss_west) / 2}] $dense_vss_x 4.05 \
                      VDD [expr {($vdd_east + $vss_east) / 2}] $core_ux 4.05]
if {$dense_grid} {
  foreach {net x1 x2 other_offset} $dense_zones {
    set other [expr {$core_lx + $other_offset + 5.4 * ceil(($x1 - $core_lx - $other_offset) / 5.4)}]
    foreach side {-0.6 0.6} {
      set first [expr {$other + $side}]
      set count [expr {int(floor((min($x2, $core_ux - 0.06) - $first) / 5.4)) + 1}]
      add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 5.28 -pitch 5.4 -number_of_straps $count -nets $net \
        -offset [expr {$first - $core_lx}]
    }
  }
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 5.28 -pitch 5.4 -number_of_straps 1 -nets VSS -offset 0.75
}

# M6 in slots of 2.7 um; the first and third of every four here
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 0.675

# M7 in the free two thirds, one pair in the middle of each 9.6 um gap
# between the reserved bands (4.8 um on a 14.4 um pitch from x = 4.8 um)
set m7_first [expr {4.8 + 4.8 + 2.4}]
set m7_offset [expr {fmod($m7_first - $core_lx, 14.4)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.256 -pitch 14.4 -offset $m7_offset

# M8 in slots of 2.8 um; the first and third of every four here
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.0 -pitch 11.2 -offset 0.6

# M9 under the bump columns, five straps across each pad
foreach net {VDD VSS} {
  foreach column [dict get $columns $net] {
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 3.2 -number_of_straps 5 -nets $net \
      -offset [expr {$column - 6.4 - $core_lx}]
  }
}

# Vias; V6 and V8 cut pitches for the deck's cut spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins on M4, from the M5 straps
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen -skip_trim

# Regional straps
# The second and fourth slots of M6 and M8 are drawn between the base straps,
# as runs of one net that break for 2 um where the net changes.
proc add_strap {net layer x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set supply [$block findNet $net]
  set wire [lindex [$supply getSWires] 0]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  odb::dbSBox_create $wire $tech_layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] STRIPE
}

set core_uy [expr {[$core yMax] / double($dbu)}]
set boundaries [list $core_lx $vss_west $vdd_east $core_ux]
set shares {{VSS VSS} {VDD VSS} {VDD VDD}}
foreach {layer slot} {M6 2.7 M8 2.8} {
  set base {}
  foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend base [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  foreach slot_index {1 3} share_index {0 1} {
    set runs {}
    for {set region 0} {$region < 3} {incr region} {
      set net [lindex $shares $region $share_index]
      set x2 [lindex $boundaries [expr {$region + 1}]]
      if {[llength $runs] > 0 && [lindex $runs end 0] eq $net} {
        lset runs end 2 $x2
      } else {
        lappend runs [list $net [lindex $boundaries $region] $x2]
      }
    }
    foreach strap [lsort -unique $base] {
      lassign $strap y1 y2
      set shift [expr {$slot_index * $slot}]
      if {$y2 + $shift > $core_uy} {
        continue
      }
      foreach run $runs {
        lassign $run net x1 x2
        set x1 [expr {$x1 == $core_lx ? $x1 : $x1 + 1.0}]
        set x2 [expr {$x2 == $core_ux ? $x2 : $x2 - 1.0}]
        add_strap $net $layer $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}]
      }
    }
  }
}

# One more M6 VSS strap in four east of x = 100 um in the 4K144 part
if {$dense_grid} {
  set base {}
  foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box xMin] == [$core xMin]} {
        lappend base [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  foreach strap [lsort -unique $base] {
    lassign $strap y1 y2
    if {$y2 + 1.35 <= $core_uy} {
      add_strap VSS M6 $dense_vss_x [expr {$y1 + 1.35}] $core_ux [expr {$y2 + 1.35}]
    }
  }
}

# SRAM channel straps
# The M5 straps keep the core corner's pitch and do not follow the SRAM pairs,
# so a channel can hold a single strap of a rail, up to 5 um from parts of its
# rows, where a strong clock leaf buffer may sit. Each channel gets a VDD and a
# VSS strap within 1.5 um of both ends of its rows, unless the pitch already
# puts one there.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
  }
}
set macros [lsort -integer -index 0 $macros]

set m5_boxes {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend m5_boxes [list $net [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
}

set strap_width 0.12
for {set pair 0} {$pair < [llength $macros] / 2} {incr pair} {
  set channel_lx [lindex $macros [expr {2 * $pair}] 1]
  set channel_ux [lindex $macros [expr {2 * $pair + 1}] 0]
  set sram_ly [lindex $macros [expr {2 * $pair}] 2]
  set row_lx $channel_ux
  set row_ux $channel_lx
  set row_ly $core_uy
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $channel_lx && [$box xMax] <= $channel_ux && [$box yMax] > $sram_ly} {
      set row_lx [expr {min($row_lx, [$box xMin])}]
      set row_ux [expr {max($row_ux, [$box xMax])}]
      set row_ly [expr {min($row_ly, [$box yMin] / double($dbu))}]
    }
  }
  if {$row_lx >= $row_ux} {
    utl::error FLW 741 "no rows found in SRAM channel $pair"
  }
  set row_lx [expr {$row_lx / double($dbu)}]
  set row_ux [expr {$row_ux / double($dbu)}]

  foreach {net west_x east_x} [list VDD [expr {$row_lx + 0.2}] [expr {$row_ux - 0.2 - $strap_width}] \
                                    VSS [expr {$row_lx + 0.6}] [expr {$row_ux - 0.6 - $strap_width}]] {
    foreach end [list $row_lx $row_ux] x [list $west_x $east_x] {
      set near 0
      foreach strap $m5_boxes {
        lassign $strap strap_net x1 x2
        if {$strap_net eq $net && $x2 > $row_lx && $x1 < $row_ux && abs(($x1 + $x2) / 2 - $end) <= 1.5} {
          set near 1
        }
      }
      if {$near} {
        continue
      }

      # step inwards past a strap of the other rail
      set step [expr {$end == $row_lx ? 0.2 : -0.2}]
      for {set tries 0} {$tries < 6} {incr tries} {
        set clash 0
        foreach strap $m5_boxes {
          lassign $strap strap_net x1 x2
          if {$x2 > $x - 0.2 && $x1 < $x + $strap_width + 0.2} {
            set clash 1
          }
        }
        if {!$clash} {
          break
        }
        set x [expr {$x + $step}]
      }
      if {$clash} {
        utl::error FLW 742 "channel $pair: no room for a $net strap near x = $end um"
      }
      set x [expr {round($x * $dbu) / double($dbu)}]
      add_strap $net M5 $x $row_ly [expr {$x + $strap_width}] $core_uy
      lappend m5_boxes [list $net $x [expr {$x + $strap_width}]]
      utl::info FLW 743 [format "channel %d: %s strap on M5 at x = %.3f um" $pair $net $x]
    }
  }
}

# Vias to the regional straps, made by the flow's pdngen over the wires in place
pdngen -reset
define_pdn_grid -name regional -existing
add_pdn_connect -grid regional -layers {M2 M5}
add_pdn_connect -grid regional -layers {M5 M6}
add_pdn_connect -grid regional -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid regional -layers {M7 M8}
add_pdn_connect -grid regional -layers {M8 M9} -cut_pitch 0.114
