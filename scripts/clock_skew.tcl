# Clock arrival at register and SRAM clock pins, by clock, in one mode and
# corner of a layout (make clock-skew). Gate clock pins do not count.
# SKEW_DB: database; SKEW_SPEF: its parasitics, or none for placement
# estimates; SKEW_MODE: func, shift or capture; SKEW_CORNER: a name for the
# report; LIB_FILES: that corner's libraries; SKEW_LIMIT: largest spread in
# ps; SKEW_OUT: table of every pin.

set mode $::env(SKEW_MODE)
set corner $::env(SKEW_CORNER)
set limit $::env(SKEW_LIMIT)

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

# Gate above a clock pin, through the tree's buffers and inverters
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net != "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return -
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|CKBUF|INV|CKINV|HB)} $master]} {
      return -
    }
    set input [lsearch -inline -not -exact [lmap term [$inst getITerms] {
      expr {[$term isInputSignal] ? $term : ""}
    }] ""]
    set net [[lindex $input 0] getNet]
  }
  return -
}

set table [open $::env(SKEW_OUT) w]
puts $table "mode\tcorner\tclock\tpin\tlatency_ps\tgate\tleaf_net"
set failed 0
set domains {}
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
  set gate [gate_above $iterm]
  set leaf [[$iterm getNet] getName]
  puts $table "$mode\t$corner\t$clock\t[get_full_name $pin]\t[format %.2f $latency]\t$gate\t$leaf"
  dict lappend domains $clock [list $latency [get_full_name $pin] $gate]
}
close $table

# Spread by clock, with the gated and free pins apart
foreach clock [lsort [dict keys $domains]] {
  set pins [lsort -real -index 0 [dict get $domains $clock]]
  lassign [lindex $pins 0] early early_pin
  lassign [lindex $pins end] late late_pin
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
      set mean [expr {[tcl::mathop::+ {*}$group] / double([llength $group])}]
      set summary($kind) [format "%d at %.1f to %.1f, mean %.1f" [llength $group] \
        [tcl::mathfunc::min {*}$group] [tcl::mathfunc::max {*}$group] $mean]
    }
  }
  set verdict [expr {$spread > $limit ? "FAIL" : "PASS"}]
  if {$spread > $limit} {
    set failed 1
  }
  puts [format "%s skew %s %s %s: %d pins, %.1f to %.1f ps, spread %.1f ps (limit %s), earliest %s, latest %s" \
    $verdict $mode $corner $clock [llength $pins] $early $late $spread $limit $early_pin $late_pin]
  puts "  gated $summary(gated); free $summary(free); parasitics: $parasitics"
}
if {[dict size $domains] == 0} {
  puts "FAIL $mode $corner: no register clock pins"
  set failed 1
}
if {$failed} {
  exit 1
}
