# Cells with an input on a clock net, by master (make clock-cells)
# CELLS_DB: database; LIB_FILES: libraries of one corner; CELLS_RTL: the RTL
# sources; CELLS_MUXES: PART:INSTANCE for each scan clock mux; CELLS_FAMILY:
# masters that the flow may insert on clock nets; CELLS_LIMIT: most of them;
# CELLS_OUT: table of every cell.

suppress_msg 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CELLS_DB)
set saq_mode func
source constraints/func.sdc
set block [ord::get_db_block]
set failed 0

proc fail {message} {
  global failed
  puts "FAIL clock-cells: $message"
  set failed 1
}

# Cell type without drive strength and threshold (AO22x1_ASAP7_75t_L and
# AO22x2_ASAP7_75t_SL are both AO22), and the threshold
proc cell_type {master} {
  regsub {x[0-9p]+[a-z]*_.*$} $master "" type
  return $type
}
proc threshold {master} {
  if {![regexp {_([A-Z]+)$} $master -> suffix]} {
    return unknown
  }
  set names {SL SLVT L LVT R RVT SRAM SRAM-VT}
  return [expr {[dict exists $names $suffix] ? [dict get $names $suffix] : $suffix}]
}

source [file dirname [info script]]/clock_kind.tcl

# Kit cells that each RTL module instantiates, and the modules behind each
# instance name
set kit_cells [dict create]
set instances [dict create]
foreach path $::env(CELLS_RTL) {
  set file [open $path]
  set module -
  set pending -
  foreach line [split [read $file] \n] {
    regexp {^\s*module\s+(\w+)} $line -> module
    if {[regexp {^\s*(\w+)\s*#\s*\($} $line -> type]} {
      set pending $type
    } elseif {[regexp {^\s*\)\s*(\w+)\s*\($} $line -> name] && $pending ne "-"} {
      dict lappend instances $name $pending
      set pending -
    } elseif {[regexp {^\s*(\w+)\s+(\w+)\s*\($} $line -> type name]} {
      if {[get_lib_cells -quiet */$type] ne ""} {
        dict set kit_cells $module $name [cell_type $type]
      } else {
        dict lappend instances $name $type
      }
    }
  }
  close $file
}
if {[dict size $kit_cells] == 0} {
  fail "no kit cell is instantiated in the RTL ($::env(CELLS_RTL))"
}

# An instance is the RTL's own when its last name is a kit cell of the
# module that its parent instance names, of the same cell type; repair may
# have changed its drive strength and threshold.
proc rtl_module {inst} {
  global kit_cells instances block
  set path [split [$inst getName] .]
  set leaf [lindex $path end]
  if {[llength $path] == 1} {
    set modules [list [$block getName]]
  } else {
    regsub {\\?\[.*$} [lindex $path end-1] "" parent
    set modules [expr {[dict exists $instances $parent] ? [dict get $instances $parent] : {}}]
  }
  foreach module [lsort -unique $modules] {
    if {[dict exists $kit_cells $module $leaf] &&
        [dict get $kit_cells $module $leaf] eq [cell_type [[$inst getMaster] getName]]} {
      return $module
    }
  }
  return ""
}

set muxes [lmap item $::env(CELLS_MUXES) {lindex [split $item :] end}]
foreach name $muxes {
  set inst [$block findInst $name]
  if {$inst == "NULL" || [rtl_module $inst] eq ""} {
    fail "scan clock mux $name is not a kit cell that the RTL places"
  }
}
set family $::env(CELLS_FAMILY)
if {[llength $family] == 0} {
  fail "no buffer family is named for the clock nets"
}

# register and SRAM clock pins
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [sta::sta_to_db_pin $pin] 1
}

# Walk from the clock ports through buffers, inverters, clock gates and the
# scan clock muxes. Each cell gets one class, from its first clock input.
set ports [lsort -unique [lmap clock [all_clocks] {get_name [lindex [get_property $clock sources] 0]}]]
set queue {}
foreach port $ports {
  lappend queue [[$block findBTerm $port] getNet]
}
set seen [dict create]
set cells [dict create]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      fail "clock net [$net getName] reaches the output port [$port getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $cells $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    lassign [cell_kind $master] kind clock_pin
    set module [rtl_module $inst]
    set onward 0
    if {[dict exists $sinks $iterm]} {
      set class [expr {[$inst isBlock] ? "SRAM clock pin" : "register clock pin"}]
    } elseif {$module ne "" && $kind eq "gate" && $pin eq $clock_pin} {
      set class "clock gate of the RTL"
      set onward 1
    } elseif {$module ne "" && $name in $muxes} {
      set class "scan clock mux of the RTL"
      set onward 1
    } elseif {$module ne ""} {
      set class "other kit cell of the RTL"
    } elseif {$kind eq "repeater" && [string match hold* $name]} {
      set class "hold buffer"
    } elseif {$kind eq "repeater"} {
      set class "inserted buffer or inverter"
      set onward 1
    } elseif {$kind eq "gate" && $pin eq $clock_pin} {
      set class "clock gate not in the RTL"
      set onward 1
    } else {
      set class "other cell"
    }
    dict set cells $name [list $master $class $pin [$net getName] $module]
    if {$onward} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] != "NULL"} {
          lappend queue [$term getNet]
        }
      }
    }
  }
}

# Verdict on each cell, and the table
set table [open $::env(CELLS_OUT) w]
puts $table "instance\tmaster\tclass\tpin\tnet\trtl_module\tfault"
set counts [dict create]
set inserted 0
set faulty {}
foreach name [lsort [dict keys $cells]] {
  lassign [dict get $cells $name] master class pin net module
  dict incr counts [list $class $master]
  set faults {}
  switch -- $class {
    "inserted buffer or inverter" {
      incr inserted
      if {$master ni $family} {
        lappend faults "not in the named family"
      }
      if {[threshold $master] ne "SLVT"} {
        lappend faults "[threshold $master], not SLVT"
      }
    }
    "hold buffer" - "clock gate not in the RTL" - "other cell" {
      lappend faults "$class on a clock net"
    }
  }
  if {[lindex [cell_kind $master] 0] eq "none" && ![string match "SRAM*" $class]} {
    lappend faults "no Liberty view"
  }
  puts $table "$name\t$master\t$class\t$pin\t$net\t[expr {$module eq {} ? {-} : $module}]\t[expr {$faults eq {} ? {-} : [join $faults {, }]}]"
  if {[llength $faults] > 0} {
    lappend faulty "$name ($master) on $net: [join $faults {, }]"
  }
}
close $table

puts [format "%-30s %-28s %8s" class master cells]
foreach key [lsort [dict keys $counts]] {
  lassign $key class master
  puts [format "%-30s %-28s %8d" $class $master [dict get $counts $key]]
}

puts "cells that the RTL places on clock nets, not counted:"
foreach name [lsort [dict keys $cells]] {
  lassign [dict get $cells $name] master class pin net module
  if {$module ne "" && ![string match "*clock pin" $class]} {
    puts "  $name $master ($module), $class"
  }
}
set elsewhere {}
foreach inst [$block getInsts] {
  set module [rtl_module $inst]
  if {$module ne "" && ![dict exists $cells [$inst getName]]} {
    lappend elsewhere "[$inst getName] [[$inst getMaster] getName] ($module)"
  }
}
puts "kit cells of the RTL on no clock net: [expr {$elsewhere eq {} ? {none} : [join $elsewhere {, }]}]"

foreach message $faulty {
  fail $message
}
if {[dict size $sinks] == 0 || $inserted == 0} {
  fail "the walk from $ports found [dict size $sinks] clock pins and $inserted buffers and inverters"
}
set limit $::env(CELLS_LIMIT)
set verdict [expr {$inserted > $limit ? "FAIL" : "PASS"}]
puts "$verdict clock-cells count: $inserted buffers and inverters inserted on clock nets, at most $limit"
if {$verdict eq "FAIL"} {
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS clock-cells: every inserted cell on the clock nets from $ports is an SLVT cell of the family ($family)"
