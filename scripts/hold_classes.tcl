# Hold buffers of a layout stage by chain, with the worst hold path through
# each chain in every scene of the repair steps (flow, shift and capture at
# SS and FF), whether that path's ends sit on one clock leaf, and the worst
# setup path at SS. `make hold-classes` runs it on the final stage; HOLD_DB
# and HOLD_SDC name the database and constraints in RESULTS_DIR, HOLD_SPEF
# (optional) the parasitics and HOLD_OUT the table.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_DB) $::env(HOLD_SDC)
source [file dirname [info script]]/../flow/timing_modes.tcl
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

# buffers and inverters that repair put between a hold buffer and its sinks
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^(BUF|INV|HB)} $master] && ![string match hold* [$inst getName]]}]
}

# first non-hold driver upstream of a hold buffer
proc chain_source {inst} {
  while {1} {
    set input [lindex [lmap iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else { continue }
    }] 0]
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] > 0} {
        return [list port [[lindex $bterms 0] getName]]
      }
      return [list none ""]
    }
    set upstream [$driver getInst]
    if {![is_hold_buffer $upstream]} {
      return [list cell $driver]
    }
    set inst $upstream
  }
}

# register and macro pins downstream of a hold buffer, through hold buffers
proc chain_sinks {inst} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[is_hold_buffer [$load getInst]] || [is_repeater [$load getInst]]} {
          lappend queue [$load getInst]
        } else {
          lappend sinks $load
        }
      }
    }
  }
  return $sinks
}

proc sink_class {load source_kind source} {
  set inst [$load getInst]
  set master [$inst getMaster]
  set pin [[$load getMTerm] getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    return sram_pin
  }
  if {$pin eq "SI"} {
    return scan_link
  }
  if {$pin eq "SE"} {
    return scan_enable
  }
  if {[regexp {sync\.stage1|u_cdc\.cfg_pend|u_cdc\.bus_stat_} $name]} {
    return crossing
  }
  if {$source_kind eq "port"} {
    return port_input
  }
  if {$source_kind eq "cell" && [string match input* [[$source getInst] getName]]} {
    return port_input
  }
  if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
    return register
  }
  return logic
}

# Clock leaves at both ends of a path between registers: one when both
# clock pins hang on the same net, two when not, - where an end is a port
proc path_leaves {start end} {
  set nets {}
  foreach pin [list $start $end] {
    if {[get_property $pin is_port]} {
      return -
    }
    set clock [[[sta::sta_to_db_pin $pin] getInst] findITerm CLK]
    if {$clock == "NULL" || [$clock getNet] == "NULL"} {
      return -
    }
    lappend nets [[$clock getNet] getName]
  }
  return [expr {[lindex $nets 0] eq [lindex $nets 1] ? "one" : "two"}]
}

# worst path through each pin in one scene: slack in time units, start, end,
# the clock leaves at its ends and the cell at its end
proc scene_paths {pins mode scene delay} {
  set_mode $mode
  set found [lmap pin $pins {
    set ends [expr {$pin eq "" ? {} : [find_timing_paths -through $pin -path_delay $delay -scenes $scene -group_path_count 1]}]
    if {[llength $ends] == 0} {
      list - - - - -
    } else {
      set end [lindex $ends 0]
      set start_pin [get_property $end startpoint]
      set end_pin [get_property $end endpoint]
      set end_cell [expr {[get_property $end_pin is_port] ? "port" : [[[[sta::sta_to_db_pin $end_pin] getInst] getMaster] getName]}]
      list [format %.1f [get_property $end slack]] [get_full_name $start_pin] [get_full_name $end_pin] \
        [path_leaves $start_pin $end_pin] $end_cell
    }
  }]
  set_mode flow
  return $found
}

set chains {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  set source [chain_source $inst]
  set head 1
  set input [lindex [lmap iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }] 0]
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal] && [is_hold_buffer [$iterm getInst]]} {
      set head 0
    }
  }
  if {!$head} {
    continue
  }
  lappend chains [list $inst $source]
}

set rows {}
set setup_pins {}
set sink_pins {}
set counted 0
foreach chain $chains {
  lassign $chain inst source
  lassign $source source_kind source_object
  set buffers 0
  set queue [list $inst]
  set seen {}
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    incr buffers
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && [is_hold_buffer [$load getInst]]} {
            lappend queue [$load getInst]
          }
        }
      }
    }
  }
  incr counted $buffers
  set sinks [chain_sinks $inst]
  set classes [lsort -unique [lmap load $sinks { sink_class $load $source_kind $source_object }]]
  set first [lindex $sinks 0]
  set first_name [expr {$first eq "" ? "-" : "[[$first getInst] getName]/[[$first getMTerm] getName]"}]
  lappend setup_pins [get_pins -quiet "[$inst getName]/Y"]
  lappend sink_pins [expr {$first eq "" ? "" : [get_pins -quiet $first_name]}]
  set source_name [expr {$source_kind eq "cell" ? "[[$source_object getInst] getName]/[[$source_object getMTerm] getName]" : $source_object}]
  lappend rows [list [$inst getName] $buffers $source_name [join $classes ,] [llength $sinks] $first_name]
}

set setup [scene_paths $setup_pins flow slow max]
set header {}
set holds {}
foreach {mode scene} {flow fast flow slow shift shift_fast shift shift_slow capture capture_fast capture capture_slow} {
  lappend header "hold_$scene"
  lappend holds [scene_paths $setup_pins $mode $scene min]
}

set out [open $::env(HOLD_OUT) w]
puts $out "head\tbuffers\tsource\tsink_class\tsinks\tfirst_sink\tsetup_slow\tsetup_start\tsetup_end\t[join $header \t]\tbinding\thold_start\thold_end\tleaves\tend_cell"
for {set index 0} {$index < [llength $rows]} {incr index} {
  set binding -
  set worst 1e30
  set start -
  set end -
  set leaves -
  set end_cell -
  set slacks {}
  foreach scene_name $header column $holds {
    lassign [lindex $column $index] slack path_start path_end path_leaves path_cell
    lappend slacks $slack
    if {$slack ne "-" && $slack < $worst} {
      set worst $slack
      set binding $scene_name
      set start $path_start
      set end $path_end
      set leaves $path_leaves
      set end_cell $path_cell
    }
  }
  lassign [lindex $setup $index] setup_slack setup_start setup_end
  puts $out "[join [lindex $rows $index] \t]\t$setup_slack\t$setup_start\t$setup_end\t[join $slacks \t]\t$binding\t$start\t$end\t$leaves\t$end_cell"
}
close $out
puts "hold buffers: $counted in [llength $chains] chains, table in $::env(HOLD_OUT)"
