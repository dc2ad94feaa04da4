# Clock arrival at register and SRAM clock pins, by clock, in one mode and
# corner of a layout (make clock-skew). Gate clock pins do not count.
# SKEW_DB: database; SKEW_SPEF: its parasitics, or none for placement
# estimates; SKEW_MODE: func, shift or capture; SKEW_CORNER: a name for the
# report; LIB_FILES: that corner's libraries; SKEW_LIMIT: largest spread in
# ps; SKEW_TCK_SCAN_LIMIT: largest spread of tck in shift and capture;
# SKEW_SCAN_MUXES: PART:INSTANCE for each scan clock mux; SKEW_MEAN_LIMITS:
# MODE:CORNER:CLOCK:EARLIEST:LATEST for each window of a mean arrival, in
# ps; SKEW_OUT: table of every pin.

set mode $::env(SKEW_MODE)
set corner $::env(SKEW_CORNER)
set limit $::env(SKEW_LIMIT)
set scan_mode [expr {$mode in {shift capture}}]
set scan_limit $::env(SKEW_TCK_SCAN_LIMIT)
set mean_limits $::env(SKEW_MEAN_LIMITS)
set judged [dict create]
set muxes [dict create]
foreach item $::env(SKEW_SCAN_MUXES) {
  lassign [split $item :] part name
  dict set muxes $name $part
}

suppress_msg 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SKEW_DB)
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
  set parasitics [file tail $::env(SKEW_SPEF)]
} else {
  source [file dirname [info script]]/../tools/parasitics.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set clock_tree_built 1
source constraints/$mode.sdc

# In shift mode scan_en holds every clock gate open through its test enable.
# OpenSTA passes no clock through a gate whose enable is held at 1, so the
# enable is freed here; it reaches no clock pin, and no arrival moves.
# Capture holds scan_en at 0 as func does, and its gates follow their own
# enables, so it keeps the case analysis of its constraints.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# The spread is the tree's own, so the derates of the timing checks go.
unset_timing_derate

# Every loaded clock net must have its parasitics.
if {$parasitics ne "placement estimate"} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    puts "FAIL $mode $corner: report_parasitic_annotation gave no count"
    exit 1
  }
  set bare {}
  foreach name [lrange [split [string trim $annotation] \n] 1 end] {
    set driver [get_pins -quiet [string trim $name]]
    if {$driver eq ""} continue
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength [get_property $driver clocks]] > 0 && [llength $loads] > 0} {
      lappend bare [get_full_name $driver]
    }
  }
  if {[llength $bare] > 0} {
    puts "FAIL $mode $corner: [llength $bare] clock nets without parasitics, such as [lrange $bare 0 4]"
    exit 1
  }
}

source [file dirname [info script]]/clock_kind.tcl

# The first clock gate above a clock pin and the root of its path, through
# the tree's buffers, inverters and gates: {gate {port NAME}}, {gate {mux
# NAME}}, or {gate {stop DESCRIPTION}} where the path meets anything else
proc trace_clock {iterm} {
  global muxes
  set gate -
  set net [$iterm getNet]
  while {1} {
    if {$net == "NULL"} {
      return [list $gate [list stop "no net"]]
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports] == 1} {
        return [list $gate [list port [[lindex $ports 0] getName]]]
      }
      return [list $gate [list stop "undriven net [$net getName]"]]
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict exists $muxes $name]} {
      return [list $gate [list mux $name]]
    }
    set master [[$inst getMaster] getName]
    lassign [cell_kind $master] kind input
    if {$kind eq "gate" && $gate eq "-"} {
      set gate $name
    }
    if {$kind ni {repeater gate}} {
      return [list $gate [list stop "$name ($master)"]]
    }
    set net [[$inst findITerm $input] getNet]
  }
}

# The parts of tck in the scan modes: the TAP straight from the port, and
# each tree behind its scan clock mux
set scan_port [get_name [lindex [get_property [get_clocks tck] sources] 0]]
proc scan_part {root} {
  global muxes scan_port
  lassign $root kind name
  if {$kind eq "port" && $name eq $scan_port} {
    return TAP
  }
  if {$kind eq "mux"} {
    return [dict get $muxes $name]
  }
  return ""
}

set table [open $::env(SKEW_OUT) w]
puts $table "mode\tcorner\tclock\tpin\tlatency_ps\tgate\tleaf_net\tpart"
set failed 0
set domains {}
set parts [dict create]
set unplaced {}
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    puts "FAIL $mode $corner: [get_full_name $pin] is clocked by '$clocks'"
    set failed 1
    continue
  }
  set clock [lindex $clocks 0]
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]

  # Registers take the rising edge at their pin, but for DFFL. A pin whose
  # rising edge comes after its falling one sits on an inverted branch, so
  # the clock's falling edge at half the period started it.
  set iterm [sta::sta_to_db_pin $pin]
  set master [[[$iterm getInst] getMaster] getName]
  set edge [expr {[string match DFFL* $master] ? "fall" : "rise"}]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set inverted [expr {$rise > $fall}]
  set start [expr {($edge eq "fall") != $inverted ? $half : 0.0}]
  set latency [expr {($edge eq "rise" ? $rise : $fall) - $start}]
  if {$latency < 0} {
    puts "FAIL $mode $corner: [get_full_name $pin] arrives before its clock edge ($rise and $fall ps)"
    set failed 1
    continue
  }
  lassign [trace_clock $iterm] gate root
  set leaf [[$iterm getNet] getName]
  set part -
  if {$scan_mode && $clock eq "tck"} {
    set part [scan_part $root]
    if {$part eq ""} {
      lappend unplaced "[get_full_name $pin] ([join $root { }])"
      set part -
    } else {
      dict lappend parts $part [list $latency [get_full_name $pin]]
    }
  }
  puts $table "$mode\t$corner\t$clock\t[get_full_name $pin]\t[format %.2f $latency]\t$gate\t$leaf\t$part"
  dict lappend domains $clock [list $latency [get_full_name $pin] $gate $part]
}
close $table

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Spread by clock, with the gated and free pins apart
foreach clock [lsort [dict keys $domains]] {
  set pins [lsort -real -index 0 [dict get $domains $clock]]
  lassign [lindex $pins 0] early early_pin - early_part
  lassign [lindex $pins end] late late_pin - late_part
  set spread [expr {$late - $early}]
  set values [dict create gated {} free {}]
  foreach item $pins {
    dict lappend values [expr {[lindex $item 2] eq "-" ? "free" : "gated"}] [lindex $item 0]
  }
  foreach kind {gated free} {
    set group [dict get $values $kind]
    if {[llength $group] == 0} {
      set summary($kind) "none"
    } else {
      set summary($kind) [format "%d at %.1f to %.1f, mean %.1f" [llength $group] \
        [tcl::mathfunc::min {*}$group] [tcl::mathfunc::max {*}$group] [mean $group]]
    }
  }
  set split [expr {$scan_mode && $clock eq "tck"}]
  set bound [expr {$split ? $scan_limit : $limit}]
  set verdict [expr {$spread > $bound ? "FAIL" : "PASS"}]
  if {$split} {
    append early_pin " ($early_part part)"
    append late_pin " ($late_part part)"
    set empty 0
    foreach part [concat TAP [dict values $muxes]] {
      if {![dict exists $parts $part]} {
        incr empty
      }
    }
    if {[llength $unplaced] > 0 || $empty > 0} {
      set verdict FAIL
      append late_pin ", [llength $unplaced] pins in no part and $empty parts without pins"
    }
  }
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s skew %s %s %s: %d pins, %.1f to %.1f ps, mean %.1f ps, spread %.1f ps (limit %s), earliest %s, latest %s" \
    $verdict $mode $corner $clock [llength $pins] $early $late [mean [lmap item $pins {lindex $item 0}]] \
    $spread $bound $early_pin $late_pin]
  puts "  gated $summary(gated); free $summary(free); parasitics: $parasitics"
  foreach entry $mean_limits {
    lassign [split $entry :] limit_mode limit_corner limit_clock bound_early bound_late
    if {$limit_mode ne $mode || $limit_corner ne $corner || $limit_clock ne $clock} continue
    if {![string is double -strict $bound_early] || ![string is double -strict $bound_late]} {
      puts "FAIL mean $mode $corner $clock: no window in $entry"
      set failed 1
      dict set judged $entry 1
      continue
    }
    set clock_mean [mean [lmap item $pins {lindex $item 0}]]
    set mean_verdict [expr {$clock_mean < $bound_early || $clock_mean > $bound_late ? "FAIL" : "PASS"}]
    if {$mean_verdict eq "FAIL"} {
      set failed 1
    }
    puts [format "%s mean %s %s %s: %.1f ps (window %s to %s)" $mean_verdict $mode $corner $clock $clock_mean \
      $bound_early $bound_late]
    dict set judged $entry 1
  }
  if {!$split} {
    continue
  }
  if {[llength $unplaced] > 0} {
    puts "  part none: [llength $unplaced] pins whose clock path meets neither $scan_port nor a scan clock mux, such as [lrange $unplaced 0 4]"
  }
  foreach part [concat TAP [dict values $muxes]] {
    if {![dict exists $parts $part]} {
      puts "  part $part: no pins"
      continue
    }
    set group [lsort -real -index 0 [dict get $parts $part]]
    lassign [lindex $group 0] first first_pin
    lassign [lindex $group end] last last_pin
    puts [format "  part %s: %d pins, %.1f to %.1f ps, mean %.1f ps, spread %.1f ps, earliest %s, latest %s" \
      $part [llength $group] $first $last [mean [lmap item $group {lindex $item 0}]] [expr {$last - $first}] \
      $first_pin $last_pin]
  }
}
if {[dict size $domains] == 0} {
  puts "FAIL $mode $corner: no register clock pins"
  set failed 1
}
foreach entry $mean_limits {
  lassign [split $entry :] limit_mode limit_corner limit_clock
  if {$limit_mode eq $mode && $limit_corner eq $corner && ![dict exists $judged $entry]} {
    puts "FAIL mean $mode $corner $limit_clock: no pins of that clock"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
