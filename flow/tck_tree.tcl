# tck distribution, built once the clk_core and hclk trees stand
# The tree builder leaves the tck net alone. A trunk runs from the tck pin to
# the two scan clock muxes, a delay on the branch into u_hclk_mux lifts the
# hclk tree to the clk_core tree in the scan modes, and a delay ahead of the
# TAP's leaves brings the TAP to the mean of the muxed registers. Each delay
# is sized on the shift scenes at SS and FF together, from two cell types
# whose delays scale differently between the corners.

set block [ord::get_db_block]
set ::dbu [$block getDefUnits]
set tck_net [$block findNet tck]
set core_pin [$block findITerm u_clk_core_mux.u_mux/B1]
set hclk_pin [$block findITerm u_hclk_mux.u_mux/B1]
if {$tck_net == "NULL" || $core_pin == "NULL" || $hclk_pin == "NULL"} {
  utl::error FLW 9501 "The tck net or a scan clock mux input is missing."
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc sta_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# New cells of the tck distribution, kept by repair once they stand
set ::tck_cells {}
proc tck_buffer {master loads x y name} {
  set pins [lmap iterm $loads {get_pins -quiet [sta_name $iterm]}]
  if {[llength $pins] != [llength $loads] || [llength $pins] == 0} {
    utl::error FLW 9514 "tck: [llength $pins] of [llength $loads] load pins found for a new $master."
  }
  set inst [insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  set db_inst [sta::sta_to_db_inst $inst]
  lappend ::tck_cells $db_inst
  return $db_inst
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 9502 "[$inst getName] has no input."
}

# TAP leaves. The inverter that synthesis puts ahead of a falling-edge
# register takes the family's inverter size and a branch of its own (below).
set tap_pins {}
set fall_inputs {}
set ::fall_pins {}
foreach iterm [$tck_net getITerms] {
  if {[$iterm isInputSignal] && $iterm != $core_pin && $iterm != $hclk_pin} {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      replace_cell [get_cells [$inst getName]] $::env(SAQ_TCK_INVERTER_CELL)
      lappend ::tck_cells $inst
      lappend fall_inputs $iterm
      foreach load [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend ::fall_pins $load
        }
      }
    } else {
      lappend tap_pins $iterm
    }
  }
}
if {[llength $tap_pins] == 0} {
  utl::error FLW 9517 "tck: no TAP clock pin on the tck net."
}
set leaf_sinks $::env(SAQ_TCK_LEAF_SINKS)
set leaf_count [expr {max(1, int(ceil([llength $tap_pins] / double($leaf_sinks))))}]
set ordered [lsort -real -index 1 [lmap iterm $tap_pins {list $iterm {*}[pin_center $iterm]}]]
set per_leaf [expr {int(ceil([llength $ordered] / double($leaf_count)))}]
set tap_leaves {}
for {set i 0} {$i < $leaf_count} {incr i} {
  set group [lrange $ordered [expr {$i * $per_leaf}] [expr {($i + 1) * $per_leaf - 1}]]
  set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
  lappend tap_leaves [tck_buffer $::env(SAQ_TCK_LEAF_CELL) [lmap item $group {lindex $item 0}] $x $y tck_tap_leaf]
}
set tap_x [expr {[tcl::mathop::+ {*}[lmap leaf $tap_leaves {lindex [pin_center [input_of $leaf]] 0}]] / [llength $tap_leaves]}]
set tap_y [expr {[tcl::mathop::+ {*}[lmap leaf $tap_leaves {lindex [pin_center [input_of $leaf]] 1}]] / [llength $tap_leaves]}]
set tap_root [tck_buffer $::env(SAQ_TCK_LEAF_CELL) [lmap leaf $tap_leaves {input_of $leaf}] $tap_x $tap_y tck_tap_root]
utl::info FLW 9503 [format "tck: %d TAP clock pins on %d leaves at (%.1f, %.1f) um." \
  [llength $tap_pins] $leaf_count $tap_x $tap_y]

# Trunk to the muxes, with repeaters on the straight line back to the pin
lassign [pin_center $core_pin] mux_x mux_y
set trunk_end [tck_buffer $::env(SAQ_TCK_TRUNK_CELL) [list $core_pin $hclk_pin] $mux_x $mux_y tck_trunk]
set port_box [[lindex [$tck_net getBTerms] 0] getBBox]
set pin_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $::dbu}]
set pin_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $::dbu}]
set length [expr {abs($mux_x - $pin_x) + abs($mux_y - $pin_y)}]
set repeaters [expr {max(0, int(ceil($length / $::env(SAQ_TCK_TRUNK_STEP))) - 1)}]
set head $trunk_end
for {set i 1} {$i <= $repeaters} {incr i} {
  set share [expr {$i / double($repeaters + 1)}]
  set head [tck_buffer $::env(SAQ_TCK_TRUNK_CELL) [list [input_of $head]] \
    [expr {$mux_x + ($pin_x - $mux_x) * $share}] [expr {$mux_y + ($pin_y - $mux_y) * $share}] tck_trunk]
}
utl::info FLW 9504 [format "tck: trunk of %d cells over %.0f um to the scan clock muxes." \
  [expr {$repeaters + 1}] $length]

# Register clock pins behind a pin, through buffers, inverters and gates
proc sinks_below {iterm} {
  set sinks {}
  set pending [list [[[$iterm getInst] getFirstOutput] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        set output [$inst getFirstOutput]
        if {$output != "NULL" && [$output getNet] != "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

# Mean rising arrival of every step-th pin, derates taken out, in a scene
proc mean_arrival {pins scene} {
  set sum 0.0
  set count 0
  set step [expr {max(1, [llength $pins] / 2000)}]
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    set pin [lindex $pins $i]
    set name [sta_name $pin]
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $name }
    if {[regexp {\(tck \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early / 0.95 + $late / 1.05) / 2.0}]
      incr count
    }
  }
  set sampled [expr {([llength $pins] + $step - 1) / $step}]
  if {$count == 0 || $count < 0.95 * $sampled} {
    utl::error FLW 9505 "tck: rising arrivals read at $count of $sampled pins in scene $scene."
  }
  return [expr {$sum / $count}]
}

proc pin_arrival {iterm scene} {
  set name [sta_name $iterm]
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $name }
  if {![regexp {\(tck \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    utl::error FLW 9506 "No rising tck arrival at [sta_name $iterm] in scene $scene."
  }
  expr {($early / 0.95 + $late / 1.05) / 2.0}
}

# Latency of a falling-edge register, from the falling edge of tck
proc fall_latency {iterm scene} {
  set name [sta_name $iterm]
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $name }
  if {![regexp {\(tck v\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    utl::error FLW 9512 "No falling-edge arrival at $name in scene $scene."
  }
  set half [expr {[get_property [get_clocks tck] period] / 2.0}]
  expr {($early / 0.95 + $late / 1.05) / 2.0 - $half}
}

set ::scenes {shift_slow shift_fast}

# A part's offset from clk_core's mean is weighed by corner. Hold at SS has
# about 20 ps more margin than at FF, and setup in the scan modes has the
# whole tck period, so an offset at SS counts for half of one at FF.
set ::scene_weights [dict create shift_slow $::env(SAQ_TCK_SS_WEIGHT) shift_fast 1.0]
set ::core_sinks [sinks_below $core_pin]
set ::hclk_sinks [sinks_below $hclk_pin]
set ::tap_sinks $tap_pins
proc part_means {} {
  set means {}
  foreach scene $::scenes {
    foreach part {core hclk tap} {
      dict set means $part $scene [mean_arrival [set ::${part}_sinks] $scene]
    }
    set sum 0.0
    foreach pin $::fall_pins {
      set sum [expr {$sum + [fall_latency $pin $scene]}]
    }
    dict set means fall $scene [expr {[llength $::fall_pins] > 0 ? $sum / [llength $::fall_pins] : 0.0}]
  }
  return $means
}

# A delay chain ahead of a pin: pairs of the first cell type nearest the
# driver, then the second type. A pair stands at the pin and a trunk step
# away toward the core's middle row, so that each of its cells drives that
# much wire, as the trunk's repeaters do, and its delay scales between the
# corners as theirs does. Cells of the second type stand at the pin.
# Returns the cells of the chain.
proc build_chain {targets counts x y name} {
  set core [[ord::get_db_block] getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $::dbu}]
  set step $::env(SAQ_TCK_TRUNK_STEP)
  set far_y [expr {$y < $middle ? $y + $step : $y - $step}]
  lassign $::delay_cells spanned stacked
  lassign $counts pairs singles
  set cells {}
  for {set i 0} {$i < $singles} {incr i} {
    set inst [tck_buffer $stacked $targets $x $y $name]
    set targets [list [input_of $inst]]
    lappend cells $inst
  }
  for {set i 0} {$i < 2 * $pairs} {incr i} {
    set inst [tck_buffer $spanned $targets $x [expr {$i % 2 == 0 ? $far_y : $y}] $name]
    set targets [list [input_of $inst]]
    lappend cells $inst
  }
  return $cells
}

proc remove_chain {cells} {
  if {[llength $cells] == 0} return
  set names [lmap inst $cells {$inst getName}]
  remove_buffers {*}$names
  set block [ord::get_db_block]
  foreach inst $cells name $names {
    if {[$block findInst $name] != "NULL"} {
      utl::error FLW 9515 "tck: $name is still there after its chain was removed."
    }
    set ::tck_cells [lsearch -all -inline -not -exact $::tck_cells $inst]
  }
}

# Delay of each cell type in a chain, by scene: the median over its cells,
# from the arrivals at their inputs and outputs
proc cell_delays {cells} {
  set delays {}
  set medians {}
  foreach scene $::scenes {
    foreach inst $cells {
      set master [[$inst getMaster] getName]
      dict lappend delays "$master $scene" \
        [expr {[pin_arrival [$inst getFirstOutput] $scene] - [pin_arrival [input_of $inst] $scene]}]
    }
  }
  foreach master $::delay_cells {
    foreach scene $::scenes {
      if {![dict exists $delays "$master $scene"]} continue
      set values [lsort -real [dict get $delays "$master $scene"]]
      dict set medians $master $scene [lindex $values [expr {[llength $values] / 2}]]
    }
  }
  return $medians
}

# Pairs of the first cell type and cells of the second that come nearest
# the target at both corners
proc fit_counts {target delays} {
  lassign $::delay_cells first second
  set best {}
  set best_error 1e9
  for {set a 0} {$a <= 20} {incr a} {
    for {set b 0} {$b <= 40} {incr b} {
      set error 0.0
      foreach scene $::scenes {
        set delay [expr {2 * $a * [dict get $delays $first $scene] + $b * [dict get $delays $second $scene]}]
        set error [expr {max($error, [dict get $::scene_weights $scene] * abs($delay - [dict get $target $scene]))}]
      }
      if {$error < $best_error - 0.05} {
        set best [list $a $b]
        set best_error $error
      }
    }
  }
  return $best
}

set ::delay_cells $::env(SAQ_TCK_DELAY_CELLS)
estimate_parasitics -placement
set before [part_means]

# trial chains measure the two cell types in place
lassign [pin_center $hclk_pin] hclk_x hclk_y
set trial [build_chain $hclk_pin {2 3} $hclk_x $hclk_y tck_hclk_delay]
estimate_parasitics -placement
set delays [cell_delays $trial]
remove_chain $trial
foreach master $::delay_cells {
  utl::info FLW 9507 [format "tck: %s delays %.1f ps at SS and %.1f ps at FF in a chain." $master \
    [dict get $delays $master shift_slow] [dict get $delays $master shift_fast]]
}

# A branch's chain, sized to bring the part to clk_core's mean at SS and FF.
# Cells load each other and the trunk, so the trial's delays are only the
# start. Each chain is built and measured, the two types' delays are fitted
# by least squares to every chain measured so far, and the nearest counts
# by that fit, or else an untried neighbour of the best chain, come next.
# A pair traded for three stacked cells moves the two corners about 3 ps
# apart, the finest step of the two types, so the neighbours include it.
proc chain_delay {part pin counts x y name base} {
  set chain [build_chain $pin $counts $x $y $name]
  estimate_parasitics -placement
  set means [part_means]
  set delays {}
  foreach scene $::scenes {
    set left [expr {[dict get $means core $scene] - [dict get $means $part $scene]}]
    dict set delays $scene [expr {[dict get $base $scene] - $left}]
  }
  utl::info FLW 9511 [format "tck: %s with %s, %.1f ps left at SS and %.1f ps at FF." $part $counts \
    [expr {[dict get $base shift_slow] - [dict get $delays shift_slow]}] \
    [expr {[dict get $base shift_fast] - [dict get $delays shift_fast]}]]
  remove_chain $chain
  return $delays
}

proc least_squares {observations scene} {
  set saa 0.0; set sab 0.0; set sbb 0.0; set sad 0.0; set sbd 0.0
  foreach {a b delays} $observations {
    set d [dict get $delays $scene]
    set saa [expr {$saa + $a * $a}]
    set sab [expr {$sab + $a * $b}]
    set sbb [expr {$sbb + $b * $b}]
    set sad [expr {$sad + $a * $d}]
    set sbd [expr {$sbd + $b * $d}]
  }
  set det [expr {$saa * $sbb - $sab * $sab}]
  list [expr {($sad * $sbb - $sbd * $sab) / $det / 2.0}] [expr {($saa * $sbd - $sab * $sad) / $det}]
}

proc balance_branch {part pin x y name delays} {
  estimate_parasitics -placement
  set means [part_means]
  foreach scene $::scenes {
    dict set base $scene [expr {[dict get $means core $scene] - [dict get $means $part $scene]}]
  }
  lassign $::delay_cells spanned stacked

  # the trial's delays stand as one pair and one cell
  set observations {}
  foreach scene $::scenes {
    dict set pair $scene [expr {2 * [dict get $delays $spanned $scene]}]
    dict set single $scene [dict get $delays $stacked $scene]
  }
  lappend observations 1 0 $pair 0 1 $single

  set tried {}
  set best_error 1e9
  for {set round 0} {$round < 12} {incr round} {
    set model {}
    foreach scene $::scenes {
      lassign [least_squares $observations $scene] per_cell per_single
      dict set model $spanned $scene $per_cell
      dict set model $stacked $scene $per_single
    }
    set counts [fit_counts $base $model]
    if {$counts in $tried} {
      set counts ""
      lassign $best pairs singles
      foreach {da db} {1 0 -1 0 0 1 0 -1 1 -1 -1 1 1 -2 -1 2 1 -3 -1 3} {
        set next [list [expr {$pairs + $da}] [expr {$singles + $db}]]
        if {[lindex $next 0] >= 0 && [lindex $next 1] >= 0 && $next ni $tried} {
          set counts $next
          break
        }
      }
      if {$counts eq ""} break
    }
    lappend tried $counts
    set given [chain_delay $part $pin $counts $x $y $name $base]
    lappend observations {*}$counts $given
    set error 0.0
    foreach scene $::scenes {
      set error [expr {max($error, [dict get $::scene_weights $scene] * abs([dict get $base $scene] - [dict get $given $scene]))}]
    }
    if {$error < $best_error} {
      set best $counts
      set best_error $error
    }
    if {$best_error < 1.5} break
  }
  set chain [build_chain $pin $best $x $y $name]
  if {$best_error > $::env(SAQ_TCK_BALANCE_LIMIT)} {
    utl::error FLW 9516 [format "tck: the %s delay comes no nearer than %.1f ps to clk_core's mean, weighed by corner, over %s ps." \
      $part $best_error $::env(SAQ_TCK_BALANCE_LIMIT)]
  }
  utl::info FLW 9508 [format "tck: %s delay of %d pairs of %s and %d %s, %.1f ps from clk_core's mean at worst, weighed by corner." \
    $part [lindex $best 0] $spanned [lindex $best 1] $stacked $best_error]
  return $chain
}

# hclk's branch lifts the hclk tree to the clk_core tree, then the TAP's
# branch comes to the muxed registers' mean.
set hclk_chain [balance_branch hclk $hclk_pin $hclk_x $hclk_y tck_hclk_delay $delays]
lassign [pin_center [input_of $tap_root]] root_x root_y
set tap_chain [balance_branch tap [input_of $tap_root] $root_x $root_y tck_tap_delay $delays]

# The falling-edge registers' own branch: the chain's cells pass the falling
# edge later than the rising one, by about 1.5 ps a cell at SS once routed,
# so their inverter is fed by a chain of its own, brought to clk_core's mean.
if {[llength $fall_inputs] > 0} {
  lassign [pin_center [lindex $fall_inputs 0]] fall_x fall_y
  set fall_chain [balance_branch fall $fall_inputs $fall_x $fall_y tck_fall_delay $delays]
}

estimate_parasitics -placement
set after [part_means]
foreach scene $::scenes corner {SS FF} {
  utl::info FLW 9509 [format "tck at %s, mean arrival before and after: clk_core %.1f and %.1f, hclk %.1f and %.1f, TAP %.1f and %.1f, falling-edge registers %.1f and %.1f ps." \
    $corner [dict get $before core $scene] [dict get $after core $scene] [dict get $before hclk $scene] \
    [dict get $after hclk $scene] [dict get $before tap $scene] [dict get $after tap $scene] \
    [dict get $before fall $scene] [dict get $after fall $scene]]
}

# the parts again once repair has run (post_cts.tcl)
proc report_tck_parts {tag} {
  set means [part_means]
  foreach scene $::scenes corner {SS FF} {
    utl::info FLW 9518 [format "tck at %s %s: clk_core %.1f, hclk %.1f, TAP %.1f, falling-edge registers %.1f ps." \
      $corner $tag [dict get $means core $scene] [dict get $means hclk $scene] [dict get $means tap $scene] \
      [dict get $means fall $scene]]
  }
}

foreach inst $::tck_cells {
  $inst setDoNotTouch 1
}
foreach mux {u_clk_core_mux.u_mux u_hclk_mux.u_mux} {
  [$block findInst $mux] setDoNotTouch 1
}
utl::info FLW 9510 "tck: [llength $::tck_cells] cells in the distribution, kept from repair."
