# Floorplan stage, after floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Logic band and the west end of the SRAM row
set band_top $die_height
set row_west $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin] / double($dbu))}]
    set row_west [expr {min($row_west, [[$inst getBBox] xMin] / double($dbu))}]
  }
}
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]

# Ports in the given order, evenly over one edge segment
proc spread_pins {ports edge layer from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDefUnits]
  set step [expr {($to - $from) / double([llength $ports])}]
  set position [expr {$from + $step / 2.0}]
  foreach port $ports {
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
      south { set location [list $position 0] }
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Pixel stream west and record east, over the logic band
spread_pins [port_names pix_*] west M4 $core_ly $band_top
spread_pins [port_names rec_*] east M4 $core_ly $band_top

# Rate target, AHB-Lite, core clock and reset on the south edge
# The group sits under the middle column, one pin every 0.288 um (six M5
# tracks), with clk_core and rst_n at the centre of the die. The rate target
# and the AHB outputs lie west of them, the AHB inputs east.
set west_part [concat [port_names rt_*] [port_names hrdata*] hreadyout hresp]
set east_part [lsearch -all -inline -not -regexp [port_names h*] {^(hrdata|hreadyout|hresp)}]
set south [concat $west_part clk_core rst_n $east_part]
set south_pitch 0.288
set south_from [expr {$die_width / 2.0 - ([llength $west_part] + 1) * $south_pitch}]
spread_pins $south south M5 $south_from [expr {$south_from + [llength $south] * $south_pitch}]

# TAP and scan ports north, over the TAP and BIST controller
set test [concat tck trst_n tms tdi tdo scan_mode scan_en [port_names scan_in*] [port_names scan_out*]]
spread_pins $test north M5 $core_lx [expr {$row_west - 1.0}]

# Every port placed
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND} && [$port getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 711 "port [$port getName] has no place on an edge"
  }
}
