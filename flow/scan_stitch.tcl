# Scan chain stitch, after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 15
set leaf_fanout 32
set branch_fanout 12
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc center_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Buffer at an input port, whose output net it returns
# The placement's port buffers went in before the chains, when scan_in had
# no load, so the stitch adds its own.
proc port_buffer {block master port_name name port_net} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[center_of [[$block findBTerm $port_name] getBBox]]
  $buffer setPlacementStatus PLACED
  return $net
}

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

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Net that carries a port's value past its port buffers
proc loaded_net {net} {
  while {$net != "NULL"} {
    set loads [input_pins $net]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst getFirstOutput] getNet]
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 9201 "The design has no port $name."
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Output net of a flop, made where nothing read it
proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# West half north to south, then east half south to north, so that both ends
# of a chain lie near the test pins on the north edge.
proc strip_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set middle [expr {[llength $flops] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $flops 0 [expr {$middle - 1}]]]
  set east [lsort -integer -index 2 [lrange $flops $middle end]]
  concat $west $east
}

# Sinks split at the median of the longer side until each group fits
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set middle [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$middle - 1}]] $limit] \
    [split_sinks [lrange $sorted $middle end] $limit]
}

# scan flops by domain
set domains [dict create clk_core {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [functional_clocks $inst]
  if {![dict exists $domains $clock]} {
    utl::error FLW 9202 "Scan flop [$inst getName] is clocked by '$clock'."
  }
  dict lappend domains $clock [list $inst {*}[center $inst]]
}

# Chains by place
# The clk_core flops are cut by x into 15 strips of equal length, and the hclk
# flops form chain 15. Strips are matched west to east to the scan_in pins.
set core_flops [lsort -integer -index 1 [dict get $domains clk_core]]
set count [llength $core_flops]
set pins {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  lappend pins [list $chain [[$bterm getBBox] xMin]]
}
set chains [dict create]
set strip 0
foreach pin [lsort -integer -index 1 $pins] {
  set first [expr {$strip * $count / $core_chains}]
  set last [expr {($strip + 1) * $count / $core_chains - 1}]
  dict set chains [lindex $pin 0] [strip_order [lrange $core_flops $first $last]]
  incr strip
}
dict set chains $core_chains [strip_order [dict get $domains hclk]]

# Links
# SDFH has only QN, so every link inverts, and the order file tells the parity
# to the shift simulation.
set scan_mode_net [loaded_net [port_net $block scan_mode]]
set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order_file "# chain position instance; each link inverts, so position k holds the\
  scan_in bit inverted when k is odd, and scan_out shows the last flop inverted"
dict for {chain flops} $chains {
  set port [port_net $block "scan_in\[$chain\]"]
  set net [loaded_net $port]
  if {$net eq $port} {
    set net [port_buffer $block $buffer_master "scan_in\[$chain\]" scan_in_buffer_$chain $port]
  }
  set position 0
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
    puts $order_file "$chain $position [$inst getName]"
    incr position
  }

  # The tie that held scan_out low gives way to an AND with scan_mode, which
  # keeps the output still outside scan test.
  set tie_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {1} {
    set driver [$tie_net getFirstOutput]
    if {$driver == "NULL"} {
      utl::error FLW 9203 "scan_out\[$chain\] has no driver to replace."
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[string match TIELO* $driver_master]} break
    if {![string match BUF* $driver_master]} {
      utl::error FLW 9204 "scan_out\[$chain\] is driven by $driver_master, not by a tie."
    }
    set tie_net [[$driver_inst findITerm A] getNet]
  }
  set location [center $driver_inst]
  odb::dbInst_destroy $driver_inst
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_mode_net
  set port [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {$tie_net eq $port} {
    set tie_net [odb::dbNet_create $block scan_out_gated_$chain]
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $tie_net
    [$buffer findITerm Y] connect $port
    $buffer setLocation {*}[center_of [[$block findBTerm "scan_out\[$chain\]"] getBBox]]
    $buffer setPlacementStatus PLACED
  }
  [$gate findITerm Y] connect $tie_net
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  set clock [expr {$chain < $core_chains ? "clk_core" : "hclk"}]
  utl::info FLW 9205 "Scan chain $chain on $clock: [llength $flops] flops from scan_in\[$chain\] to scan_out\[$chain\]."
}
close $order_file

# scan_en buffer tree
# Placement repair may have buffered scan_en already. That tree is taken down
# below the port buffer, and the enable gets a tree by place instead.
set enable_net [port_net $block scan_en]
set first [lindex [input_pins $enable_net] 0]
if {[llength [input_pins $enable_net]] == 1 && [string match BUF* [[[$first getInst] getMaster] getName]]} {
  set enable_net [[[$first getInst] getFirstOutput] getNet]
}
set sinks {}
set old_cells {}
set old_nets {}
set pending [list $enable_net]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [input_pins $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|CKBUF)} $master]} {
      lappend old_cells $inst
      set output [[$inst getFirstOutput] getNet]
      lappend old_nets $output
      lappend pending $output
    } else {
      lappend sinks [list $iterm {*}[center $inst]]
    }
  }
}
foreach sink $sinks {
  [lindex $sink 0] disconnect
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}
utl::info FLW 9208 "scan_en: [llength $sinks] pins, [llength $old_cells] earlier buffers removed."

set level 0
set limit $leaf_fanout
while {[llength $sinks] > $limit} {
  set drivers {}
  set index 0
  foreach group [split_sinks $sinks $limit] {
    set name "scan_en_tree_${level}_$index"
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      [lindex $sink 0] connect $net
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr index
  }
  utl::info FLW 9206 "scan_en tree level $level: $index buffers."
  set sinks $drivers
  set limit $branch_fanout
  incr level
}
foreach sink $sinks {
  [lindex $sink 0] connect $enable_net
}

# supplies of the new gates and buffers
global_connect
