# Routing stage, after the skew ECO: threshold swaps for power on the routed
# layout
# Repair leaves SLVT cells on paths that have slack to spare, and SLVT leaks
# several times more than LVT and takes more energy a transition. A swap to the LVT cell of the same
# footprint keeps every pin and wire where it is, so no routing is redone.
# Paths keep the part's margin (route.mk) on the extracted wires, and the
# clock cells are left alone, since the trees are SLVT by design.

set block [ord::get_db_block]
set margin $::env(SAQ_RECOVERY_SETUP_MARGIN)

# Sign-off's mbist mode, which leaves the BIST select free and so times
# every path of func as well, joins the flow's modes at SS. The flow's own
# constraints leave scan_en free, and some paths read up to 9 ps more slack
# under them than under sign-off's (a lane multiplier path of the 4K144 part
# +43.9 ps against +34.7 ps).
if {![info exists ::saq_recovery_modes]} {
  set ::saq_recovery_modes 1
  read_sdc -mode mbist $::env(SAQ_MBIST_SDC)
  set_mode mbist
  set_propagated_clock [all_clocks]
  define_scene mbist_slow -mode mbist \
    -liberty [concat [lmap lib [get_libs *_SS_*] {get_name $lib}] fakeram_256x128]
  set_mode flow
}

source $::env(SAQ_EXTRACTION)

# clock cells kept
set kept [dict create]
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {[string match ICG* [[$inst getMaster] getName]] ||
      ($output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK")} {
    dict set kept [$inst getName] 1
  }
}

# SLVT cells by the setup slack at their output, latest first
proc worst_slack_of {iterms} {
  set worst ""
  foreach iterm $iterms {
    set slack [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc output_slack {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  return [worst_slack_of $outputs]
}

# A swap also changes the load on the nets into the cell, so their drivers
# must keep the margin as well.
proc input_driver_slack {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        lappend drivers $driver
      }
    }
  }
  return [worst_slack_of $drivers]
}

# The timer carries the worst slew of any input on, so a slower edge also
# reaches the outputs of the cells that the swapped cell drives.
proc load_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set slack [output_slack [$load getInst]]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc swap_slack {inst} {
  set slacks {}
  foreach slack [list [output_slack $inst] [input_driver_slack $inst] [load_slack $inst]] {
    if {$slack ne ""} {
      lappend slacks $slack
    }
  }
  if {[llength $slacks] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$slacks]
}

set db [ord::get_db]
set candidates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $name] || [dict exists $kept [$inst getName]]} continue
  set twin [$db findMaster [string range $name 0 end-2]L]
  if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} continue
  set slack [swap_slack $inst]
  if {$slack eq "" || $slack < $margin} continue
  lappend candidates [list $inst $slack $twin]
}
set candidates [lsort -real -decreasing -index 1 $candidates]
set slack_before [sta::worst_slack -max]

# Setup ends within the watch band over the margin, with their slack now.
# Sign-off's constraints budget the ports apart from the flow's, so a port
# path that the flow reads over the margin can be sign-off's worst; a swap
# beside such a path, on a net that it shares, must not cost it anything.
set watch_band [expr {$margin + $::env(SAQ_RECOVERY_WATCH)}]
# The stage sources this file inside a procedure, so the list is global.
set ::saq_recovery_watched {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $watch_band] {
  set pin [get_property $path endpoint]
  lappend ::saq_recovery_watched [list $pin [get_property $pin slack_max]]
}
proc watched_kept {} {
  foreach item $::saq_recovery_watched {
    lassign $item pin slack
    if {[get_property $pin slack_max] < $slack} {
      return 0
    }
  }
  return 1
}

# One candidate at a time, most slack first: a swap stays where its cell,
# the drivers of its inputs and the cells that it drives keep the margin and
# no watched end loses slack, and is taken back otherwise.
set swapped 0
foreach item $candidates {
  lassign $item inst slack twin
  set master [$inst getMaster]
  $inst swapMaster $twin
  set slack [swap_slack $inst]
  if {($slack ne "" && $slack < $margin) || ![watched_kept]} {
    $inst swapMaster $master
  } else {
    incr swapped
  }
}
utl::info FLW 9701 [format "Power recovery: %d of %d SLVT cells over the %s ps margin swapped to LVT, %d ends under %s ps watched, setup slack %.1f ps before and %.1f ps after." \
  $swapped [llength $candidates] $margin [llength $::saq_recovery_watched] $watch_band $slack_before [sta::worst_slack -max]]
