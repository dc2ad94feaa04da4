# Clock tree stage, before the tree: every clock gate to the centroid of
# the clock pins behind it, then legalization

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc center_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock pins below a gate, through buffers and inverters that placement
# repair may have put on its output. A pin is taken where it lies, so an
# SRAM's gate goes to the SRAM's clock pin and not to the macro's middle.
proc gate_sinks {gate} {
  set sinks {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net == "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst getFirstOutput] getNet]
      } else {
        lappend sinks [center_of [$iterm getBBox]]
      }
    }
  }
  return $sinks
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set moved 0
set distances {}
foreach gate $gates {
  set sinks [gate_sinks $gate]
  if {[llength $sinks] == 0} {
    utl::warn FLW 9301 "Clock gate [$gate getName] drives no clock pin and stays where it is."
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / double([llength $sinks]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks]))}]
  set box [$gate getBBox]
  lassign [center_of $box] old_x old_y
  lappend distances [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
  $gate setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $gate setPlacementStatus PLACED
  incr moved
}
if {$moved > 0} {
  utl::info FLW 9302 [format "Clock gates: %d moved to the centroid of their clock pins, by %.1f um on average and %.1f um at most." \
    $moved [expr {[tcl::mathop::+ {*}$distances] / $moved}] [tcl::mathfunc::max {*}$distances]]
}

detailed_placement
check_placement -verbose

# distance from each gate to its centroid once legal
set offsets {}
foreach gate $gates {
  set sinks [gate_sinks $gate]
  if {[llength $sinks] == 0} continue
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / double([llength $sinks])}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks])}]
  lassign [center_of [$gate getBBox]] gate_x gate_y
  lappend offsets [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
}
if {[llength $offsets] > 0} {
  utl::info FLW 9303 [format "Clock gates after legalization: %.1f um from their centroid on average, %.1f um at most." \
    [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [tcl::mathfunc::max {*}$offsets]]
}

# The tck net is built after the trees by tck_tree.tcl, which needs their
# latencies.
set_cts_config -skip_nets tck

# The scan clock muxes of the RTL stand at the root of every tree. Repair
# swapped their threshold after the tck delays were fitted, which moved the
# clk_core registers 3.7 ps at SS, so they take their final cell here, and
# tck_tree.tcl keeps it from repair.
foreach mux [get_cells {u_clk_core_mux.u_mux u_hclk_mux.u_mux}] {
  replace_cell $mux $::env(SAQ_CLOCK_MUX_CELL)
}

# Root of the clk_core tree. Left to itself the builder put a small cell
# (BUFx4 or BUFx5) beside the mux to drive 100 to 125 um of wire to a
# branch point far north of the registers, and its tree below came out
# different with every placement. A strong cell a short step from the mux,
# toward the clock pins that the mux drives, is kept from the builder, which
# then builds the tree from its output.
set mux [$block findInst u_clk_core_mux.u_mux]
set mux_net [[$mux getFirstOutput] getNet]
set root_loads {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$mux_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [center_of [$iterm getBBox]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  lappend root_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
lassign [center_of [[$mux getFirstOutput] getBBox]] mux_x mux_y
set to_x [expr {$sum_x / [llength $root_loads] - $mux_x}]
set to_y [expr {$sum_y / [llength $root_loads] - $mux_y}]
set step [expr {$::env(SAQ_CLOCK_ROOT_STEP) * $dbu / hypot($to_x, $to_y)}]
set root_x [expr {($mux_x + $to_x * $step) / $dbu}]
set root_y [expr {($mux_y + $to_y * $step) / $dbu}]
set root [insert_buffer -buffer_cell $::env(SAQ_CLOCK_ROOT_CELL) -load_pins $root_loads \
  -location [list $root_x $root_y] -buffer_name clk_core_root -net_name clk_core_root_net]
[sta::sta_to_db_inst $root] setDoNotTouch 1
detailed_placement
utl::info FLW 9304 [format "clk_core root: %s at (%.1f, %.1f) um ahead of %d clock pins." \
  $::env(SAQ_CLOCK_ROOT_CELL) $root_x $root_y [llength $root_loads]]
