# A routed copy of the final layout in which the TAP's branch of tck runs
# late: a chain of buffers goes in ahead of the branch, so that the spread of
# tck in shift at SS lies between the scan modes' limit and the general one,
# and the change is routed and extracted again. The clock skew check must
# fail on it and name the TAP as the part of the latest pin. SKEW_DB,
# SKEW_SPEF, LIB_FILES (slow corner), RULES_FILE, SKEW_LIMIT,
# SKEW_TCK_SCAN_LIMIT, SKEW_SCAN_MUXES, BAD_DIR.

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
source [file dirname [info script]]/../../tools/parasitics.tcl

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
set head [[$branch getFirstOutput] getInst]
set head_pin "[$head getName]/[lindex [role $head] 1]"
# The flow keeps the cells of tck's distribution from repair; the copy's
# chain goes in ahead of one of them.
$head setDoNotTouch 0
set location [lmap value [$head getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]

# earliest and latest arrival of tck, and the TAP's latest, as the check
# takes them
proc arrivals {} {
  global half tap_pins
  set all {}
  set tap {}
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
  }
  set early [tcl::mathfunc::min {*}$all]
  set late [tcl::mathfunc::max {*}$all]
  return [list [expr {$late - $early}] [tcl::mathfunc::max {*}$tap] $late]
}

# A count of 0 resizes the head to the cell instead, a finer step where one
# buffer ahead of the branch already overshoots the window.
set head_master [[$head getMaster] getName]
proc insert_chain {cell count} {
  global head head_pin location
  if {$count == 0} {
    replace_cell [get_cells [$head getName]] $cell
    return {}
  }
  set made {}
  for {set index 0} {$index < $count} {incr index} {
    lappend made [insert_buffer -buffer_cell $cell -load_pins [get_pins $head_pin] -location $location \
      -buffer_name bad_skew_tap -net_name bad_skew_tap]
  }
  return $made
}

# Each SLVT buffer, one to three deep, is tried on placement estimates, and
# the one whose spread, moved by the difference that the extracted wires
# make, lands nearest the middle of the two limits is routed.
lassign [arrivals] extracted_spread
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
lassign [arrivals] estimated_spread
set offset [expr {$extracted_spread - $estimated_spread}]
set trials {}
foreach cell [lsort [get_lib_cells */BUF*_SL]] {
  if {![get_property $cell is_buffer]} {
    continue
  }
  foreach count {0 1 2 3} {
    set made [insert_chain [get_name $cell] $count]
    estimate_parasitics -placement
    lappend trials [list [get_name $cell] $count [lindex [arrivals] 0]]
    if {$count == 0} {
      replace_cell [get_cells [$head getName]] $head_master
    } else {
      remove_buffers $made
    }
  }
}

# A chain that misses the window after routing is not tried again, and the
# next guess takes the difference that it showed.
set rounds 0
set chain {}
set tried {}
while {1} {
  set best [lindex [lsort -real -index 3 [lmap trial $trials {
    if {[lrange $trial 0 1] in $tried} {
      continue
    }
    list {*}$trial [expr {abs([lindex $trial 2] + $offset - $target)}]
  }]] 0]
  lassign $best cell count predicted
  lappend tried [list $cell $count]
  if {[llength $chain] > 0 || [[$head getMaster] getName] ne $head_master} {
    global_route -start_incremental
    if {[llength $chain] > 0} {
      remove_buffers $chain
    }
    replace_cell [get_cells [$head getName]] $head_master
  }
  set chain [insert_chain $cell $count]
  detailed_placement
  set touched {}
  foreach inst [concat [list $head] [lmap buffer $chain {sta::sta_to_db_inst $buffer}]] {
    foreach term [$inst getITerms] {
      if {[$term getSigType] ni {POWER GROUND} && [$term getNet] != "NULL"} {
        lappend touched [$term getNet]
      }
    }
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route
  extract_parasitics -ext_model_file $::env(RULES_FILE)
  file mkdir $::env(BAD_DIR)
  write_spef $::env(BAD_DIR)/bad_skew_tap.spef
  read_spef $::env(BAD_DIR)/bad_skew_tap.spef
  lassign [arrivals] spread tap_late late
  puts [format "bad_skew_tap: %d x %s ahead of %s (0: the head resized), the TAP's branch: tck spread in shift at SS %.1f ps (%.1f foreseen), TAP latest %.1f ps, latest of all %.1f ps" \
    $count $cell $head_pin $spread [expr {$predicted + $offset}] $tap_late $late]
  incr rounds
  if {$spread >= $low + 1.0 && $spread <= $high - 1.0 && $tap_late >= $late} {
    break
  }
  if {$rounds == 6} {
    puts "bad_skew_tap: no chain put the spread between [expr {$low + 1.0}] and [expr {$high - 1.0}] ps with the TAP latest"
    exit 1
  }
  set offset [expr {$spread - $predicted}]
}

write_db $::env(BAD_DIR)/bad_skew_tap.odb
