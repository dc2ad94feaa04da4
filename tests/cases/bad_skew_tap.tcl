# A routed copy of the final layout in which the TAP's branch of tck runs
# late: repeaters of the branch's chain become their LVT twins, so that the
# spread of tck in shift at SS lies between the scan modes' limit and the
# general one. The twins keep each footprint, so the copy keeps the layout's
# wires and parasitics. The clock skew check must fail on it and name the
# TAP as the part of the latest pin. SKEW_DB, SKEW_SPEF, LIB_FILES (slow
# corner, LVT and SLVT), SKEW_LIMIT, SKEW_TCK_SCAN_LIMIT, SKEW_SCAN_MUXES,
# BAD_DIR.

suppress_msg 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SKEW_DB)
read_spef $::env(SKEW_SPEF)
set clock_tree_built 1
source constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
unset_timing_derate

set block [ord::get_db_block]
set muxes [lmap item $::env(SKEW_SCAN_MUXES) {lindex [split $item :] end}]
set low $::env(SKEW_TCK_SCAN_LIMIT)
set high $::env(SKEW_LIMIT)
set target [expr {($low + $high) / 2.0}]
set half [expr {[get_property [get_clocks tck] period] / 2.0}]
set port [[$block findBTerm [get_name [lindex [get_property [get_clocks tck] sources] 0]]] getNet]

# Kind of a cell from its Liberty view and the pin by which the clock enters
# it: {repeater A}, {gate CLK} or {other}
proc role {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq ""} {
    return other
  }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return [list repeater [get_name [lindex [get_lib_pins -of_objects $cell -filter "direction == input"] 0]]]
  }
  if {[get_property $cell is_clock_gate]} {
    return [list gate [get_name [lindex [get_lib_pins -of_objects $cell -filter "direction == input && is_clock"] 0]]]
  }
  return other
}

proc output_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# Nets above a clock pin up to the port, through repeaters and clock gates;
# empty where the path meets a scan clock mux or any other cell
proc nets_above {iterm} {
  global muxes
  set nets {}
  set net [$iterm getNet]
  while {$net != "NULL"} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    lassign [role $inst] kind input
    if {[$inst getName] in $muxes || $kind eq "other"} {
      return {}
    }
    set net [[$inst findITerm $input] getNet]
  }
  return $nets
}

# TAP pins, those that reach the port through no mux
set tap_pins {}
set tap_terms {}
set paths {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set nets [nets_above $iterm]
  if {[llength $nets] > 0 && [lindex $nets end] eq $port} {
    lappend tap_pins [get_full_name $pin]
    lappend tap_terms $iterm
    lappend paths [lreverse $nets]
  }
}
if {[llength $tap_pins] == 0} {
  puts "bad_skew_tap: no register hangs on tck without a scan clock mux"
  exit 1
}

# The branch is the highest net that every TAP path passes and that leads to
# no mux and no other register.
proc reaches_only {net allowed} {
  global muxes
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst getName] in $muxes} {
        return 0
      }
      if {[lindex [role $inst] 0] ne "other"} {
        lappend queue [[output_of $inst] getNet]
      } elseif {$iterm ni $allowed} {
        return 0
      }
    }
  }
  return 1
}
set branch ""
foreach net [lindex $paths 0] {
  set shared 1
  foreach path $paths {
    if {$net ni $path} {
      set shared 0
    }
  }
  if {$shared && [$net getFirstOutput] != "NULL" && [reaches_only $net $tap_terms]} {
    set branch $net
    break
  }
}
# Where the TAP's registers hang on branches of their own from the port
# (its falling-edge register has one), the branch that carries most of them
# serves.
if {$branch eq ""} {
  set counts [dict create]
  foreach path $paths {
    if {[llength $path] > 1} {
      dict incr counts [lindex $path 1]
    }
  }
  foreach {net count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    if {[$net getFirstOutput] != "NULL" && [reaches_only $net $tap_terms]} {
      set branch $net
      break
    }
  }
}
if {$branch eq ""} {
  puts "bad_skew_tap: the TAP has no branch of its own below the tck port"
  exit 1
}
set branch_pins {}
foreach pin $tap_pins path $paths {
  if {$branch in $path} {
    lappend branch_pins $pin
  }
}
set head [[$branch getFirstOutput] getInst]
set head_pin "[$head getName]/[lindex [role $head] 1]"

# The repeaters that every register of the branch sits behind: the head and
# each one that the one before drives alone, down to the first that drives
# more than one cell.
proc branch_chain {first} {
  set chain [list $first]
  set inst $first
  while {1} {
    set net [[output_of $inst] getNet]
    if {$net eq "NULL"} {
      break
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || [lindex [role [lindex $loads 0]] 0] ne "repeater"} {
      break
    }
    set inst [lindex $loads 0]
    lappend chain $inst
  }
  return $chain
}

# spread of tck, the TAP's latest arrival, the latest of all and the latest
# behind the branch, as the check takes them
proc arrivals {} {
  global half tap_pins branch_pins
  set all {}
  set tap {}
  set behind {}
  foreach pin [all_registers -clock_pins] {
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] tck] < 0} {
      continue
    }
    set master [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]
    set edge [expr {[string match DFFL* $master] ? "fall" : "rise"}]
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    set start [expr {($edge eq "fall") != ($rise > $fall) ? $half : 0.0}]
    set latency [expr {($edge eq "rise" ? $rise : $fall) - $start}]
    lappend all $latency
    if {[get_full_name $pin] in $tap_pins} {
      lappend tap $latency
    }
    if {[get_full_name $pin] in $branch_pins} {
      lappend behind $latency
    }
  }
  set early [tcl::mathfunc::min {*}$all]
  set late [tcl::mathfunc::max {*}$all]
  return [list [expr {$late - $early}] [tcl::mathfunc::max {*}$tap] $late [tcl::mathfunc::max {*}$behind]]
}

# SLVT repeaters of the chain with an LVT twin of the same footprint. A swap
# to the twin keeps every pin and wire where it is, so the copy keeps the
# layout's routing and parasitics and only the cells' delays change.
set db [ord::get_db]
set steps {}
foreach inst [branch_chain $head] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match *_SL $name]} {
    continue
  }
  set twin [$db findMaster [string range $name 0 end-2]L]
  if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth]} {
    # The flow keeps the cells of tck's distribution from repair.
    $inst setDoNotTouch 0
    lappend steps [list $inst $master $twin]
  }
}
if {[llength $steps] == 0} {
  puts "bad_skew_tap: the TAP's branch has no SLVT repeater with an LVT twin"
  exit 1
}

# Each swap's delay on the latest pin behind the branch, one at a time, then
# swaps, largest first, while the foreseen spread stays under the window's
# top, until it reaches the window.
lassign [arrivals] spread tap_late late branch_late
set early [expr {$late - $spread}]
set bottom [expr {$low + 1.0}]
set top [expr {$high - 1.0}]
set delays {}
foreach step $steps {
  lassign $step inst master twin
  replace_cell [get_cells [$inst getName]] [$twin getName]
  lassign [arrivals] - - - moved
  replace_cell [get_cells [$inst getName]] [$master getName]
  lappend delays [list {*}$step [expr {$moved - $branch_late}]]
}
set chosen {}
set foreseen $branch_late
foreach item [lsort -real -decreasing -index 3 $delays] {
  if {max($foreseen, $late) - $early >= $bottom} {
    break
  }
  lassign $item inst master twin delay
  if {max($foreseen + $delay, $late) - $early <= $top} {
    lappend chosen $item
    set foreseen [expr {$foreseen + $delay}]
  }
}
foreach item $chosen {
  lassign $item inst master twin
  replace_cell [get_cells [$inst getName]] [$twin getName]
}
lassign [arrivals] spread tap_late late
puts [format "bad_skew_tap: %d of %d SLVT repeaters from %s down swapped to LVT: tck spread in shift at SS %.1f ps (%.1f foreseen), TAP latest %.1f ps, latest of all %.1f ps" \
  [llength $chosen] [llength $steps] $head_pin $spread [expr {max($foreseen, $late) - $early}] $tap_late $late]
if {$spread < $bottom || $spread > $top || $tap_late < $late} {
  puts "bad_skew_tap: no set of swaps put the spread between $bottom and $top ps with the TAP latest"
  exit 1
}

file mkdir $::env(BAD_DIR)
write_db $::env(BAD_DIR)/bad_skew_tap.odb
file copy -force $::env(SKEW_SPEF) $::env(BAD_DIR)/bad_skew_tap.spef
