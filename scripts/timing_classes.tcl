# Setup endpoints under a slack bar in one mode of a routed layout, with the
# cells, delays and wire of each endpoint's worst path, for
# scripts/timing_classes.py. CLASSES_LAYOUT: DEF or database;
# CLASSES_SPEF: its parasitics; CLASSES_MODE: func or mbist; CLASSES_OUT:
# output folder; CLASSES_BAR: bar in ps (38 by default); CLASSES_FULL:
# endpoints whose worst path is also reported in full (optional). SAQ_PART
# picks the clk_core period, as the constraints read it.

set mode $::env(CLASSES_MODE)
if {$mode ni {func mbist}} {
  puts "FAIL timing-classes: CLASSES_MODE is $mode, not func or mbist"
  exit 1
}
set layout $::env(CLASSES_LAYOUT)
set spef $::env(CLASSES_SPEF)
set out_dir $::env(CLASSES_OUT)
foreach path [list $layout $spef] {
  if {![file isfile $path]} {
    puts "FAIL timing-classes: $path is missing"
    exit 1
  }
}
file mkdir $out_dir
set started [clock milliseconds]

# SS libraries of the Vt flavours that the flow uses, and the SRAM's view
set project [file normalize [file dirname [info script]]/..]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set config [open $project/flow/config.mk]
set config_text [read $config]
close $config
if {![regexp -line {^export ASAP7_USE_VT = (.+)$} $config_text -> flavours]} {
  puts "FAIL timing-classes: flow/config.mk sets no ASAP7_USE_VT"
  exit 1
}
set libs {}
foreach flavour $flavours {
  foreach family {AO OA SIMPLE INVBUF SEQ} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      puts "FAIL timing-classes: [llength $found] SS libraries of $family $flavour in $platform/lib/NLDM, not one"
      exit 1
    }
    lappend libs {*}$found
  }
}
lappend libs $platform/lib/NLDM/fakeram_256x128.lib

suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}

# layout
if {[file extension $layout] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $flavour]_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_def $layout
} else {
  read_db $layout
}
read_spef $spef
set block [ord::get_db_block]

# Every driver with loads must have its parasitics. Spares, unused adder
# outputs and unused ports have none and drive nothing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "FAIL timing-classes: report_parasitic_annotation gave no count"
  exit 1
}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "FAIL timing-classes: report_parasitic_annotation names $name, which is no pin or port"
    exit 1
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  puts "FAIL timing-classes: [llength $bare] loaded nets without parasitics, such as [lrange $bare 0 4]"
  exit 1
}

# constraints, run from the project so that their own sources resolve
set clock_tree_built 1
cd $project
source constraints/$mode.sdc
set_propagated_clock [all_clocks]
set loaded [clock milliseconds]

# worst path of every endpoint under the bar
set bar [expr {[info exists ::env(CLASSES_BAR)] ? $::env(CLASSES_BAR) : 38}]
set worst [sta::worst_slack -max]
set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
  -slack_max [sta::time_sta_ui [expr {$bar * 1e-12}]] -sort_by_slack]
set searched [clock milliseconds]

# Database net of a path pin, whether an instance pin or a port
proc pin_net {pin} {
  global block
  if {[get_property $pin is_port]} {
    set port [$block findBTerm [get_full_name $pin]]
    return [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  }
  return [[sta::sta_to_db_pin $pin] getNet]
}

# Clock to output of the launching register: the arrival at its output less
# the latest clock edge at its clock pin that comes before it
proc launch_delay {start arrival} {
  set clock_pins [get_pins -quiet -of_objects [$start instance] -filter "is_clock"]
  set delay ""
  foreach clock_pin $clock_pins {
    foreach edge {rise fall} {
      set edge_arrival [get_property $clock_pin arrival_max_$edge]
      if {$edge_arrival eq "" || $edge_arrival > $arrival} continue
      set gap [expr {$arrival - $edge_arrival}]
      if {$delay eq "" || $gap < $delay} {
        set delay $gap
      }
    }
  }
  return $delay
}

set dbu [$block getDbUnitsPerMicron]
set rows {}
set seen [dict create]
foreach end $ends {
  set end_pin [get_property $end endpoint]
  set end_name [get_full_name $end_pin]
  if {[dict exists $seen $end_name]} continue
  dict set seen $end_name 1
  set start_pin [get_property $end startpoint]

  # endpoint kind
  if {[get_property $end_pin is_port]} {
    set kind output
  } elseif {[[[[sta::sta_to_db_pin $end_pin] getMTerm] getMaster] isBlock]} {
    set kind sram
  } elseif {[regexp {/(RESETN|SETN)$} $end_name]} {
    set kind recovery
  } elseif {[regexp {/ENA$} $end_name]} {
    set kind gate
  } else {
    set kind register
  }

  # Cell and net delays along the data path. Some timers begin the points at
  # the launching register's output, others at its clock pin, so the clock
  # to output arc is added where the points leave it out.
  set points [get_property $end points]
  set cells 0
  set cell_delay 0.0
  set net_delay 0.0
  set nets [dict create]
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous eq ""} {
      set first_arrival $arrival
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        set launch [launch_delay $pin $arrival]
        if {$launch ne ""} {
          incr cells
          set cell_delay [expr {$cell_delay + $launch}]
          set first_arrival [expr {$arrival - $launch}]
        }
      }
    } else {
      lassign $previous previous_pin previous_arrival
      set step [expr {$arrival - $previous_arrival}]
      set same_cell [expr {![get_property $pin is_port] && ![get_property $previous_pin is_port]
        && [$pin instance] eq [$previous_pin instance]}]
      if {$same_cell} {
        incr cells
        set cell_delay [expr {$cell_delay + $step}]
      } else {
        set net_delay [expr {$net_delay + $step}]
        set net [pin_net $previous_pin]
        if {$net ne "NULL"} {
          dict set nets [$net getName] $net
        }
      }
    }
    set previous [list $pin $arrival]
  }

  # routed length of every net that the path crosses, all branches counted
  set wire 0
  dict for {name net} $nets {
    set routed [$net getWire]
    if {$routed eq "NULL"} continue
    set length [$routed getLength]
    if {![string is wideinteger -strict $length]} {
      puts "FAIL timing-classes: the wire of $name gives no length ($length)"
      exit 1
    }
    incr wire $length
  }

  set slack [get_property $end slack]
  set start_clock [get_property $end startpoint_clock]
  set end_clock [get_property $end endpoint_clock]
  lappend rows [list $end_name [get_full_name $start_pin] [format %.1f $slack] $kind \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
    [expr {[$end is_path_delay] ? "max_delay" : "-"}] $cells [format %.1f $cell_delay] [format %.1f $net_delay] \
    [dict size $nets] [format %.2f [expr {double($wire) / $dbu}]] [format %.1f $first_arrival] \
    [format %.1f [lindex $previous 1]] [format %.1f [expr {[lindex $previous 1] + $slack}]]]
}
set measured [clock milliseconds]

set table $out_dir/$mode.tsv
set out [open $table w]
puts $out "# mode $mode"
puts $out "# part $::env(SAQ_PART)"
puts $out "# period $saq_core_period"
puts $out "# bar $bar"
puts $out "# worst [format %.1f $worst]"
puts $out "# layout [file normalize $layout]"
puts $out "# spef [file normalize $spef]"
puts $out "# wire routed length of the path's nets in um, every branch counted"
puts $out [join {endpoint startpoint slack kind start_clock end_clock exception cells cell_delay net_delay nets
  wire_um start_arrival arrival required} \t]
foreach row $rows {
  puts $out [join $row \t]
}
close $out

# full reports of chosen endpoints
if {[info exists ::env(CLASSES_FULL)] && $::env(CLASSES_FULL) ne ""} {
  set report $out_dir/${mode}_paths.rpt
  file delete $report
  foreach name $::env(CLASSES_FULL) {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      puts "FAIL timing-classes: no pin or port $name for a full report"
      exit 1
    }
    report_checks -path_delay max -to $pin -format full_clock_expanded \
      -fields {fanout cap slew input_pins} -digits 1 >> $report
  }
}

puts [format "timing-classes %s at %.0f ps: worst %.1f ps, %d endpoints under %s ps, table in %s" \
  $mode $saq_core_period $worst [llength $rows] $bar $table]
puts [format "timing-classes %s: read %.1f s, search %.1f s, paths %.1f s" $mode \
  [expr {($loaded - $started) / 1000.0}] [expr {($searched - $loaded) / 1000.0}] \
  [expr {($measured - $searched) / 1000.0}]]
