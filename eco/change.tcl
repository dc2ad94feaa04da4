# ECO step 1: the zero-target hold and the revision bits, on spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 0_start.sdc
source [file dirname [info script]]/common.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
write_lists $block 0_start

proc um {value} {
  format %.1f [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Registers by name pattern, with the bit index as the key
proc registers {pattern count} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName] -> index] && [[$inst getMaster] isSequential]} {
      dict set found $index $inst
    }
  }
  if {[dict size $found] != $count} {
    utl::error ECO 701 "found [dict size $found] registers matching $pattern, expected $count"
  }
  return $found
}

# Free spares
# A spare is free while every input is on its group's tie net and its
# output drives nothing.
set ::free_spares {}
foreach inst [$block getInsts] {
  if {![string match spare* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} continue
  set output [$inst getFirstOutput]
  if {$output != "NULL" && [$output getNet] != "NULL" && [llength [[$output getNet] getITerms]] > 1} continue
  lappend ::free_spares $inst
}
set ::spares_at_start [llength $::free_spares]
set ::used {}

# The nearest free spare of a master to a point, taken off the free list
proc take_spare {master point purpose} {
  set best ""
  set best_distance 0
  foreach inst $::free_spares {
    if {[[$inst getMaster] getName] ne $master} continue
    set distance [distance [center $inst] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error ECO 702 "no free spare $master left for $purpose"
  }
  take $best $purpose $best_distance
}

proc group_of {inst} {
  regexp {^(spare\d+|spare_channel\d+_\d+)_} [$inst getName] -> group
  return $group
}

# A free spare of a master in the group of another spare, or ""
proc free_beside {master partner} {
  set group [group_of $partner]
  foreach inst $::free_spares {
    if {[[$inst getMaster] getName] eq $master && [group_of $inst] eq $group} {
      return $inst
    }
  }
  return ""
}

proc take {inst purpose distance} {
  set ::free_spares [lsearch -all -inline -not -exact $::free_spares $inst]
  lappend ::used [list $inst $purpose $distance]
  $inst setDoNotTouch 0
  return $inst
}

# Moves a pin to another net; the tie nets and the revision nets are
# dont_touch, so their flag is lifted for the edit and set again
proc move_pin {iterm net} {
  set old [$iterm getNet]
  set flags {}
  foreach n [list $old $net] {
    if {$n != "NULL" && [$n isDoNotTouch]} {
      lappend flags $n
      $n setDoNotTouch 0
    }
  }
  if {$old != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach n $flags {
    $n setDoNotTouch 1
  }
}

# Inputs of a spare in pin order, from a list of nets, and its output on a
# new net of the given name
proc wire_spare {inst inputs name} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  set pins [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $pins]
  if {[llength $pins] != [llength $inputs]} {
    utl::error ECO 703 "[$inst getName] has [llength $pins] inputs, [llength $inputs] nets given"
  }
  foreach iterm $pins net $inputs {
    move_pin $iterm $net
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$inst getFirstOutput] connect $net
  return $net
}

# Zero target
# The rule clears both band flags of the stage 7 compare while target_sb is
# zero. target_sb holds its value for about eight cycles before the last
# block of its superblock reaches stage 7, so the detect has a whole cycle.
# The registers give QN, so each NAND4 is high for any set bit of its four.
set targets [registers {^u_ratectl\.target_sb\\?\[(\d+)\\?\]} 32]
set bands {}
dict for {index inst} [registers {^u_decision\.band_above\\?\[(\d)\\?\]} 8] {
  lappend bands $inst
}
dict for {index inst} [registers {^u_decision\.band_below\\?\[(\d)\\?\]} 8] {
  lappend bands $inst
}

# Sets of four cells, each a cell and its three nearest others that are
# left, so that every gate of the detect has short inputs
proc quartets {insts} {
  set left $insts
  set sets {}
  while {[llength $left] > 0} {
    set first [lindex [lsort -command {apply {{a b} {
      expr {[lindex [center $a] 0] + [lindex [center $a] 1] - [lindex [center $b] 0] - [lindex [center $b] 1]}
    }}} $left] 0]
    set others [lsearch -all -inline -not -exact $left $first]
    set others [lsort -command [list apply {{origin a b} {
      expr {[distance [center $a] $origin] - [distance [center $b] $origin]}
    }} [center $first]] $others]
    set quartet [list $first {*}[lrange $others 0 2]]
    lappend sets $quartet
    set left [lmap inst $left {if {$inst in $quartet} continue; set inst}]
  }
  return $sets
}

set any_nets [dict create]
set any_cells {}
set index 0
foreach flops [quartets [dict values $targets]] {
  set nets {}
  set bits {}
  foreach flop $flops {
    set qn [$flop findITerm QN]
    if {$qn == "NULL" || [$qn getNet] == "NULL"} {
      utl::error ECO 704 "[$flop getName] has no QN net"
    }
    lappend nets [$qn getNet]
    regexp {\[(\d+)\\?\]} [$flop getName] -> bit
    lappend bits $bit
  }
  set cell [take_spare NAND4xp25_ASAP7_75t_L [centroid $flops] "target_sb bits [join [lsort -integer $bits] {, }], any set"]
  dict set any_nets $cell [wire_spare $cell $nets eco_target_any_$index]
  lappend any_cells $cell
  incr index
}

set zero_nets {}
set zero_cells {}
set index 0
foreach cells [quartets $any_cells] {
  set cell [take_spare NOR4xp25_ASAP7_75t_L [centroid $cells] "target_sb zero over [llength $cells] of those"]
  lappend zero_nets [wire_spare $cell [lmap any $cells {dict get $any_nets $any}] eco_target_zero_$index]
  lappend zero_cells $cell
  incr index
}

# The band registers are scan flops, and the clear goes through their scan
# mux, so that their compare paths, the long ones at stage 7, keep their
# delay. SE becomes scan_en or zero, and SI is gated with scan_en, so that a
# zero target loads 0 in functional mode and shift is unchanged. The zero
# flag is made beside the two halves and buffered for each half of the
# registers.
set cell [take_spare AND2x2_ASAP7_75t_L [centroid $zero_cells] "target_sb zero"]
set zero [wire_spare $cell $zero_nets eco_target_zero]

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    utl::error ECO 710 "[$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

set scan_enable [pin_net [lindex $bands 0] SE]
set cell [take_spare OR2x2_ASAP7_75t_L [center $cell] "band registers' scan enable, scan_en or zero target"]
set enable [wire_spare $cell [list $scan_enable $zero] eco_band_scan_enable]

set bands [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $bands]
foreach half {0 1} {
  set flops [lrange $bands [expr {8 * $half}] [expr {8 * $half + 7}]]
  set cell [take_spare BUFx4_ASAP7_75t_L [centroid $flops] "band registers' scan enable, [expr {8 * $half}] to [expr {8 * $half + 7}] from the west"]
  set net [wire_spare $cell [list $enable] eco_band_scan_enable_$half]
  foreach flop $flops {
    move_pin [$flop findITerm SE] $net
  }
}

# Each band register's scan input through an AND2 with scan_en, or through a
# NAND2 and an inverter of one group where that group is nearer
foreach flop $bands {
  set si [$flop findITerm SI]
  set old [pin_net $flop SI]
  set local_enable $scan_enable
  set name [regsub -all {[^A-Za-z0-9]+} [regsub {\$.*$} [$flop getName] {}] _]
  set point [center $flop]
  set best ""
  foreach inst $::free_spares {
    set master [[$inst getMaster] getName]
    if {$master eq "AND2x2_ASAP7_75t_L"} {
      set kind and
    } elseif {$master eq "NAND2xp5_ASAP7_75t_L" && [free_beside INVx2_ASAP7_75t_L $inst] ne ""} {
      set kind nand
    } else {
      continue
    }
    set distance [distance [center $inst] $point]
    if {$best eq "" || $distance < [lindex $best 2] || ($distance == [lindex $best 2] && $kind eq "and")} {
      set best [list $inst $kind $distance]
    }
  }
  if {$best eq ""} {
    utl::error ECO 705 "no AND2 or NAND2 with an inverter left for [$flop getName]"
  }
  lassign $best cell kind distance
  take $cell "[$flop getName] SI gate" $distance
  $si disconnect
  if {$kind eq "and"} {
    $si connect [wire_spare $cell [list $old $local_enable] eco_${name}_si]
  } else {
    set inverter [free_beside INVx2_ASAP7_75t_L $cell]
    take $inverter "[$flop getName] SI gate inverter" [distance [center $inverter] $point]
    set gated [wire_spare $cell [list $old $local_enable] eco_${name}_si_n]
    $si connect [wire_spare $inverter [list $gated] eco_${name}_si]
  }
}

# Revision bits
# Each bit whose value changes has its loads moved to the partner cell.
proc revision_cell {stem bit polarity} {
  set pattern "^[string map {. \\.} $stem]\\.g_bit\\\\?\\\[$bit\\\\?\\\]\\.u_$polarity\$"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  utl::error ECO 706 "no revision cell ${stem}.g_bit\[$bit\].u_$polarity"
}

proc revision_value {stem} {
  set value 0
  for {set bit 0} {$bit < 4} {incr bit} {
    set high [revision_cell $stem $bit high]
    set net [[$high getFirstOutput] getNet]
    if {$net != "NULL" && [llength [$net getITerms]] > 1} {
      set value [expr {$value | (1 << $bit)}]
    }
  }
  return $value
}

set rewired 0
foreach {stem wanted} [list u_ahb.u_id_revision $::env(ECO_METAL_REVISION) u_tap.u_version $::env(ECO_VERSION)] {
  set before [revision_value $stem]
  for {set bit 0} {$bit < 4} {incr bit} {
    set high [revision_cell $stem $bit high]
    set low [revision_cell $stem $bit low]
    set want_high [expr {($wanted >> $bit) & 1}]
    set from [expr {$want_high ? $low : $high}]
    set to [expr {$want_high ? $high : $low}]
    set from_net [[$from getFirstOutput] getNet]
    if {$from_net == "NULL"} continue
    set loads [lsearch -all -inline -not -exact [$from_net getITerms] [$from getFirstOutput]]
    if {[llength $loads] == 0} continue
    set to_net [[$to getFirstOutput] getNet]
    if {$to_net == "NULL"} {
      set to_net [odb::dbNet_create $block eco_[regsub -all {[^A-Za-z0-9]+} [$to getName] _]]
      $to_net setDoNotTouch 1
      move_pin [$to getFirstOutput] $to_net
    }
    foreach load $loads {
      move_pin $load $to_net
    }
    incr rewired
  }
  set after [revision_value $stem]
  if {$after != $wanted} {
    utl::error ECO 707 "$stem reads [format 0x%X $after] after the rewiring, expected [format 0x%X $wanted]"
  }
  utl::info ECO 708 [format "%s: 0x%X to 0x%X" $stem $before $after]
}

# Report
set report [open $::eco_results/1_change.rpt w]
puts $report "Spares used: [llength $::used] of $::spares_at_start free at the start"
puts $report [format "%-28s %-22s %9s  %s" spare master distance purpose]
foreach entry $::used {
  lassign $entry inst purpose distance
  puts $report [format "%-28s %-22s %6s um  %s" [$inst getName] [[$inst getMaster] getName] [um $distance] $purpose]
}
puts $report "\nRevision bits rewired: $rewired"
set left [dict create]
foreach inst $::free_spares {
  dict incr left [[$inst getMaster] getName]
}
puts $report "\nSpares left by master:"
dict for {master count} $left {
  puts $report [format "  %-22s %4d" $master $count]
}
close $report
utl::info ECO 709 "[llength $::used] spares used, $rewired revision bits rewired, [llength $::free_spares] spares left."

write_db $::eco_results/$::env(ECO_OUTPUT)
