# ECO step 3: the changed cones from the patched netlist, and the sweep of
# the old cone logic that they leave without loads

source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_registers.odb 0_start.sdc
source [file dirname [info script]]/common.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Net that carries an input port's value past its port buffer
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    utl::error ECO 301 "Port $name has no net."
  }
  set net [$bterm getNet]
  set loads [input_pins $net]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
  }
  return $net
}

# Net at an output pin of a register, macro or cell, made where nothing read it
proc output_net {block name pin} {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    utl::error ECO 302 "No cell $name in the database."
  }
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || ![$iterm isOutputSignal]} {
    utl::error ECO 303 "$name has no output pin $pin."
  }
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "${name}_$pin"]
    $iterm connect $net
  }
  return $net
}

proc source_net {block kind name pin} {
  if {$kind eq "port"} {
    return [port_net $block $name]
  }
  output_net $block $name $pin
}

# patch records
set cells {}
set pins {}
set endpoints {}
set stream [open $::eco_results/1_patch.tsv]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    cell { lappend cells [lrange $fields 1 end] }
    pin { lappend pins [lrange $fields 1 end] }
    endpoint { lappend endpoints [lrange $fields 1 end] }
  }
}
close $stream

# new cells, then their inputs
foreach cell $cells {
  lassign $cell name master source
  set master_object [$db findMaster $master]
  if {$master_object == "NULL"} {
    utl::error ECO 304 "No master $master for $name."
  }
  if {[odb::dbInst_create $block $master_object $name] == "NULL"} {
    utl::error ECO 305 "Could not create $name."
  }
}
foreach pin $pins {
  lassign $pin name input kind source source_pin
  [[$block findInst $name] findITerm $input] connect [source_net $block $kind $source $source_pin]
}

# Endpoints move to their new nets. At an output port the buffers between the
# old logic and the port stay, and the one nearest the old logic takes the
# new net.
set old_nets {}
set lost_pins {}
foreach endpoint $endpoints {
  lassign $endpoint kind name pin source_kind source source_pin
  set net [source_net $block $source_kind $source $source_pin]
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    set driver [$old getFirstOutput]
    set load {}
    while {$driver != "NULL" && [is_buffer [$driver getInst]] && [llength [input_pins $old]] + [llength [$old getBTerms]] == 1} {
      set load [[$driver getInst] findITerm A]
      set old [$load getNet]
      set driver [$old getFirstOutput]
    }
    if {$load eq ""} {
      $bterm disconnect
      $bterm connect $net
    } else {
      $load disconnect
      $load connect $net
    }
  } else {
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  if {$old != "NULL"} {
    lappend old_nets [$old getName]
  }
}

# Sweep
# A cell of the old logic goes once none of its outputs has a load; its
# input nets are then looked at in turn. Registers, macros, fillers and taps
# never go.
set swept [dict create]
set swept_names {}
set destroyed_nets 0
while {[llength $old_nets] > 0} {
  set old_nets [lassign $old_nets name]
  set net [$block findNet $name]
  if {$net == "NULL" || [$net isSpecial]} {
    continue
  }
  if {[llength [input_pins $net]] > 0 || [llength [$net getBTerms]] > 0} {
    lappend lost_pins $name
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} {
      continue
    }
    set loaded 0
    set inputs {}
    foreach pin [$inst getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net == "NULL" || [$pin_net isSpecial]} {
        continue
      }
      lappend inputs [$pin_net getName]
      if {[$pin isOutputSignal] && ([llength [input_pins $pin_net]] > 0 || [llength [$pin_net getBTerms]] > 0)} {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    dict incr swept [[$inst getMaster] getName]
    lappend swept_names [$inst getName]
    odb::dbInst_destroy $inst
    lappend old_nets {*}$inputs
  }
  set net [$block findNet $name]
  if {$net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr destroyed_nets
  }
}

# Every input of a new cell and every endpoint must have a driven net.
set check_pins {}
set new_cells [lmap cell $cells {$block findInst [lindex $cell 0]}]
foreach endpoint $endpoints {
  lassign $endpoint kind name pin
  if {$kind eq "inst"} {
    lappend check_pins [[$block findInst $name] findITerm $pin]
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend check_pins $iterm
    }
  }
}
set open_pins 0
foreach iterm $check_pins {
  set net [$iterm getNet]
  if {$net == "NULL" || ([$net getFirstOutput] == "NULL" && [llength [$net getBTerms]] == 0)} {
    incr open_pins
    utl::warn ECO 306 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver."
  }
}
if {$open_pins > 0} {
  utl::error ECO 307 "$open_pins pins of the new logic have no driver."
}

global_connect

set swept_count [tcl::mathop::+ 0 {*}[dict values $swept]]
set report [open $::eco_results/3_cones.rpt w]
puts $report "Cells copied from the patched netlist: [llength $cells]"
puts $report "Endpoints moved to new nets: [llength $endpoints]"
puts $report "Cells swept: $swept_count"
dict for {master count} [lsort -stride 2 $swept] {
  puts $report "  $master $count"
}
puts $report "Nets destroyed: $destroyed_nets"
puts $report "Nets that lost pins and stay: [llength [lsort -unique $lost_pins]]"
puts $report "\nCells swept:"
foreach name [lsort $swept_names] {
  puts $report "  $name"
}
close $report
utl::info ECO 308 "[llength $cells] cells added, $swept_count swept, [llength $endpoints] endpoints moved."

write_db $::eco_results/3_cones.odb
