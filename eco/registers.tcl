# ECO step 2: registers that the patched netlist adds, clocked and stitched

source $::env(SCRIPTS_DIR)/load.tcl
load_design 0_start.odb 0_start.sdc
source [file dirname [info script]]/common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
write_lists $block 0_start

# Clocks at a flop, less tck where it comes with another clock, as through a
# scan clock mux whose select the timer does not resolve.
proc functional_clocks {inst} {
  set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] > 1} {
    set clocks [lsearch -all -inline -not -exact $clocks tck]
  }
  return $clocks
}

proc center_of_cells {block names} {
  set xs {}
  set ys {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst != "NULL"} {
      lassign [center $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# new registers of the patch
set registers {}
set neighbors [dict create]
set stream [open $::eco_results/1_patch.tsv]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    register { lappend registers [lrange $fields 1 end] }
    neighbors { dict set neighbors [lindex $fields 1] [lrange $fields 2 end] }
  }
}
close $stream

# chains of the routed release and the domain of each
set chain_header {}
set chains [dict create]
set stream [open $::env(ECO_CHAINS_IN)]
while {[gets $stream line] >= 0} {
  if {[string match #* $line]} {
    lappend chain_header $line
    continue
  }
  lassign [split $line " "] chain position name
  dict lappend chains $chain $name
}
close $stream
set chain_domains [dict create]
dict for {chain names} $chains {
  dict set chain_domains $chain [functional_clocks [$block findInst [lindex $names 0]]]
}

set report [open $::eco_results/2_registers.rpt w]
puts $report "New registers: [llength $registers]"
foreach register $registers {
  lassign $register name master clock_pin
  set references [lrange $register 3 end]
  set place [center_of_cells $block [dict get $neighbors $name]]
  if {$place eq ""} {
    set place [center_of_cells $block $references]
  }

  # A flop of a scanned domain becomes its scan twin, as in the scan swap of
  # the floorplan stage, unless it is a synchronizer's first stage.
  set domain [functional_clocks [$block findInst [lindex $references 0]]]
  set scan_chains [dict keys [dict filter $chain_domains value $domain]]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt] && [llength $scan_chains] > 0 \
      && ![string match {*_sync.stage1*} $name]} {
    set master SDFHx${drive}_ASAP7_75t_$vt
  } else {
    set scan_chains {}
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst == "NULL"} {
    utl::error ECO 201 "Could not create register $name as $master."
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED

  # clock from the nearest leaf of the tree that clocks its neighbours
  set best {}
  foreach reference $references {
    set net [[[$block findInst $reference] findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      continue
    }
    set gap [distance $place [center [$driver getInst]]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net [[$driver getInst] getName]]
    }
  }
  if {$best eq ""} {
    utl::error ECO 202 "No clock leaf found for register $name."
  }
  [$inst findITerm $clock_pin] connect [lindex $best 1]
  puts $report "$name $master at $place, clock [[lindex $best 1] getName] from [lindex $best 2]"

  # Stitched in ahead of the nearest flop of a chain of its domain. Every
  # link inverts, so the positions behind it change parity; the chain file
  # carries the new order for the shift simulation.
  if {[llength $scan_chains] == 0} {
    puts $report "  not stitched: domain $domain has no chain or the cell has no scan twin"
    continue
  }
  set best {}
  foreach chain $scan_chains {
    set position 0
    foreach flop [dict get $chains $chain] {
      set gap [distance $place [center [$block findInst $flop]]]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $chain $position $flop]
      }
      incr position
    }
  }
  lassign $best gap chain position next_name
  set next [$block findInst $next_name]
  set scan_in [[$next findITerm SI] getNet]
  set output [$inst findITerm QN]
  if {[$output getNet] == "NULL"} {
    $output connect [odb::dbNet_create $block ${name}_scan]
  }
  [$inst findITerm SI] connect $scan_in
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [$output getNet]
  dict set chains $chain [linsert [dict get $chains $chain] $position [$inst getName]]
  puts $report "  chain $chain position $position, ahead of $next_name"
}
close $report

set stream [open $::eco_results/scan_chains.txt w]
foreach line $chain_header {
  puts $stream $line
}
dict for {chain names} $chains {
  set position 0
  foreach name $names {
    puts $stream "$chain $position $name"
    incr position
  }
}
close $stream

global_connect
utl::info ECO 203 "[llength $registers] new registers."
write_db $::eco_results/2_registers.odb
