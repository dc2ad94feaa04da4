# Placement stage, after detailed placement: early static drop with the bumps as sources

# Legalized cells only: after global placement alone they sit off their rails
# and most of them read as cut off from the grid.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set supply 0.7
set margin 1.25
set logic_watts [expr {0.060 * $margin}]
set sram_watts [expr {0.002 * $margin}]
set limit_pct 3.0
set report_folder [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : [pwd]}]

# Wire resistance
# The platform's values are in kohm per um, the units of its Liberty files. A
# session without Liberty counts in ohm and metres and reads the grid far too
# good, so the units are set here. M8 and M9, which the platform leaves without
# resistance, take the values of its extraction rules.
set_cmd_units -resistance kOhm -distance um
if {[info exists ::env(SET_RC_TCL)]} {
  source $::env(SET_RC_TCL)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.0

# Load
# Until a routed run measures the power, the first estimate at 1.25 times
# stands in: 60 mW of logic shared out by cell area, and 2 mW an SRAM.
set cell_area 0.0
set cells {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
foreach inst $cells {
  set master [$inst getMaster]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$logic_watts * [$master getWidth] * [$master getHeight] / $cell_area}]
}
foreach inst $srams {
  set_pdnsim_inst_power -inst [$inst getName] -power $sram_watts
}
utl::info FLW 741 [format "load %.1f mW on %d cells and %d SRAMs" \
  [expr {1000 * ($logic_watts + [llength $srams] * $sram_watts)}] [llength $cells] [llength $srams]]

# Sources at the bumps
source [file join [file dirname [info script]] bumps.tcl]

# Drop per rail in % of 0.7 V, from the voltage of every cell pin
set failed 0
foreach net {VDD VSS} {
  set voltages [file join $report_folder ir_early_$net.csv]
  analyze_power_grid -net $net -vsrc [file join $bump_folder bumps_$net.vsrc] -voltage_file $voltages
  set csv [open $voltages]
  set lines [lrange [split [string trim [read $csv]] \n] 1 end]
  close $csv
  set worst 0.0
  set count 0
  foreach line $lines {
    set volts [string trim [lindex [split $line ,] end]]
    if {![string is double -strict $volts]} {
      utl::error FLW 746 "unreadable line in $voltages: $line"
    }
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 742 "no pin voltages for $net in $voltages"
  }
  if {$worst < 1e-4} {
    utl::error FLW 745 "$net drops [format %.3g $worst] V at the estimated load, which no grid of this kind does; the layer resistances were not read"
  }
  set percent [expr {100.0 * $worst / $supply}]
  utl::info FLW 743 [format "%s worst static drop %.2f mV, %.2f%% of %.1f V over %d pins (limit %.1f%%)" \
    $net [expr {1000 * $worst}] $percent $supply $count $limit_pct]
  if {$percent > $limit_pct} {
    set failed 1
  }
}
if {$failed} {
  utl::error FLW 744 "static drop above $limit_pct% of the supply"
}
