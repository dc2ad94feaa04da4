# Any stage after the power grid: bump feed points for the drop runs and for sign-off

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set bump_pitch 50.0
set bump_first 25.0
set pad_size 16.0
set supply_volts {VDD 0.7 VSS 0.0}
set bump_folder [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : [pwd]}]

# M9 straps
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Bumps wholly on the die
# Each bump feeds three points (its centre line and 6 um either side) on every
# M9 strap of its net under the pad, which models a 16 um bump better than a
# single point.
set points {VDD {} VSS {}}
set bump_count {VDD 0 VSS 0}
for {set i 0} {$bump_first + $bump_pitch * $i + $pad_size / 2 <= $die_width} {incr i} {
  set net [expr {$i % 2 == 0 ? "VDD" : "VSS"}]
  set x [expr {$bump_first + $bump_pitch * $i}]
  for {set j 0} {$bump_first + $bump_pitch * $j + $pad_size / 2 <= $die_height} {incr j} {
    set y [expr {$bump_first + $bump_pitch * $j}]
    set found 0
    foreach strap [dict get $straps $net] {
      lassign $strap x1 y1 x2 y2
      set middle [expr {($x1 + $x2) / 2.0 / $dbu}]
      if {abs($middle - $x) > $pad_size / 2} {
        continue
      }
      foreach dy {-6.0 0.0 6.0} {
        set point_y [expr {$y + $dy}]
        if {$point_y * $dbu >= $y1 && $point_y * $dbu <= $y2} {
          dict lappend points $net [list $middle $point_y [expr {($x2 - $x1) / double($dbu)}]]
          incr found
        }
      }
    }
    if {$found == 0} {
      utl::error FLW 731 "no M9 strap of $net under the bump at ($x, $y) um"
    }
    dict incr bump_count $net
    utl::info FLW 732 [format "bump %s at (%.0f, %.0f) um, %d feed points" $net $x $y $found]
  }
}

# Sign-off sources
set toml [open [file join $bump_folder power_sources.toml] w]
puts $toml "# Feed points on M9 under the package bumps, written by scripts/bumps.tcl from the built grid."
puts $toml "# signoff/guillemot_saq.toml includes a committed copy, which must equal the last build's."
puts $toml "\[power\]"
foreach net {VDD VSS} {
  set entries {}
  foreach point [dict get $points $net] {
    lappend entries [format {["M9", %.3f, %.3f]} {*}[lrange $point 0 1]]
  }
  puts $toml "sources.$net = \[\n  [join $entries ",\n  "]\n\]"
}
close $toml

# Sources for analyze_power_grid
foreach net {VDD VSS} {
  set vsrc [open [file join $bump_folder bumps_$net.vsrc] w]
  foreach point [dict get $points $net] {
    lassign $point x y width
    puts $vsrc [format "%.3f, %.3f, %.3f, %.2f" $x $y $width [dict get $supply_volts $net]]
  }
  close $vsrc
}
utl::info FLW 733 "[dict get $bump_count VDD] VDD and [dict get $bump_count VSS] VSS bumps, sources in $bump_folder"
