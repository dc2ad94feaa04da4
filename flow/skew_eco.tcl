# Routing stage, after detailed routing: clock skew ECO
# The tree builder balances the trees on placement estimates, and the routed
# wires move some leaves by several ps, so a few leaves end at the edges of
# tck's spread in the scan modes. Here the spread is measured on extracted
# wires in the capture scenes, where tck drives every tree and the clock
# gates follow their enables, as make clock-skew measures it, and the leaves
# at the edges of the worse corner are moved in, one change at a time. The
# changes are made on a leaf's driver and the three tree cells above it,
# where the cell drives SAQ_SKEW_ECO_LEAVES leaves or fewer: a buffer ahead
# of the cell for an early leaf, and on either side another buffer size of
# the tree's family, or of the RTL's clock gate, within two steps of the
# cell's own. A larger cell that legalization moves drags the wires of all
# its leaves.
# A change is kept where it raises neither the sum of the two corners'
# spreads over the target nor the larger one, lowers the sum or the reach
# of the leaves out of the target's width, and the registers that it
# moves keep their guards: hold at their data pins and of the paths that
# they launch, at SS and FF, setup likewise, or lose nothing where they were
# already under the guard. A resize keeps every net and its extracted wire,
# so it is timed in place. A new buffer would split a net whose extraction
# no longer fits it, so it is judged by a delay: in the first pass that of
# the tree's chain cells of its type, scaled for the larger input that it
# drives, and in later passes that of the pass before's new buffers as
# routed. Each pass then places the new and resized cells with every other
# cell locked, routes their nets again and measures every leaf once more.
# A leaf is the set of register and SRAM clock pins on one net, and its
# driver a buffer, inverter or clock gate of a tree.

set block [ord::get_db_block]
set ::eco_target $::env(SAQ_SKEW_ECO_TARGET)
set ::eco_hold_guard $::env(SAQ_SKEW_ECO_HOLD)
set ::eco_setup_guard $::env(SAQ_SKEW_ECO_SETUP)
set ::eco_insert_cells $::env(SAQ_SKEW_ECO_INSERT_CELLS)
set ::eco_sizes $::env(SAQ_SKEW_ECO_SIZES)
set ::eco_gate_sizes $::env(SAQ_SKEW_ECO_GATE_SIZES)
set eco_changes $::env(SAQ_SKEW_ECO_CHANGES)

source [file dirname [info script]]/timing_modes.tcl
source $::env(SAQ_EXTRACTION)
set ::tck_period [get_property [get_clocks tck] period]
set ::eco_scenes {capture_slow capture_fast}

# Latency of a clock pin from the tck edge that clocks it, the late arrival
# with the 5% late derate of constraints/derates.sdc taken out, as make
# clock-skew reads it: the rising edge, or the falling edge behind the
# inverter of a falling-edge register
proc eco_latency {name scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $name }
  set rise ""
  set fall ""
  foreach line [split $text \n] {
    if {![regexp {\(tck ([\^v])\) r \S+:(\S+) f \S+:(\S+)} $line -> source rise_late fall_late]} continue
    set launch [expr {$source eq "^" ? 0.0 : $::tck_period / 2.0}]
    foreach edge {rise fall} late [list $rise_late $fall_late] {
      if {![string is double -strict $late]} continue
      set late [expr {$launch + ($late - $launch) / 1.05}]
      if {[set $edge] eq "" || $late > [set $edge]} {
        set $edge $late
      }
    }
  }
  if {$rise eq "" || $fall eq ""} {
    utl::error FLW 9801 "Skew ECO: no tck arrival of both edges at $name in scene $scene."
  }
  # Registers take the rising edge at their pin, but for DFFL. A pin whose
  # rising edge comes after its falling one sits on an inverted branch.
  set master [[[sta::sta_to_db_pin [get_pins $name]] getInst] getMaster]
  set edge [expr {[string match DFFL* [$master getName]] ? "fall" : "rise"}]
  set start [expr {($edge eq "fall") != ($rise > $fall) ? $::tck_period / 2.0 : 0.0}]
  expr {($edge eq "rise" ? $rise : $fall) - $start}
}

proc eco_is_tree_cell {inst} {
  regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]
}

# register and SRAM clock pins by the driver of their net
set ::eco_leaves [dict create]
set ::eco_data_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![eco_is_tree_cell [$driver getInst]]} continue
  set name [[$driver getInst] getName]
  dict lappend ::eco_leaves $name [get_full_name $pin]
  set inst [$iterm getInst]
  foreach other [$inst getITerms] {
    if {[$other isInputSignal] && $other ne $iterm && [$other getNet] ne "NULL" &&
        [[$other getNet] getSigType] ni {POWER GROUND}} {
      dict lappend ::eco_data_pins $name "[$inst getName]/[[$other getMTerm] getName]"
    }
  }
}

# A leaf's earliest and latest pin at SS and FF, with the delay of the
# buffers chosen for it and not yet made
set ::eco_offsets [dict create]

proc eco_leaf_bounds {driver} {
  set bounds {}
  set offsets {0.0 0.0}
  if {[dict exists $::eco_offsets $driver]} {
    set offsets [dict get $::eco_offsets $driver]
  }
  foreach scene $::eco_scenes offset $offsets {
    set values [lmap name [dict get $::eco_leaves $driver] {eco_latency $name $scene}]
    lappend bounds [expr {[tcl::mathfunc::min {*}$values] + $offset}] [expr {[tcl::mathfunc::max {*}$values] + $offset}]
    if {$scene eq [lindex $::eco_scenes 0]} {
      set sum [expr {[tcl::mathop::+ {*}$values] + [llength $values] * $offset}]
    }
  }
  lappend bounds $sum
  return $bounds
}

# Mean arrival at SS of the clk_core leaves, those below the clk_core mux
proc eco_core_mean {bounds} {
  set sum 0.0
  dict for {driver -} $::eco_core_leaves {
    set sum [expr {$sum + [lindex [dict get $bounds $driver] 4]}]
  }
  expr {$sum / $::eco_core_pins}
}

# corner bounds over every leaf, with the leaves at the edges:
# {early_s late_s early_f late_f} {leaf ...}
proc eco_global_bounds {bounds} {
  set edges {1e9 -1e9 1e9 -1e9}
  set leaves {{} {} {} {}}
  dict for {driver leaf} $bounds {
    lassign $leaf min_s max_s min_f max_f
    foreach index {0 1 2 3} value [list $min_s $max_s $min_f $max_f] {
      set edge [lindex $edges $index]
      if {($index % 2 == 0 && $value < $edge) || ($index % 2 == 1 && $value > $edge)} {
        lset edges $index $value
        lset leaves $index $driver
      }
    }
  }
  return [list $edges $leaves]
}

proc eco_spreads {edges} {
  lassign $edges early_s late_s early_f late_f
  list [expr {$late_s - $early_s}] [expr {$late_f - $early_f}]
}

# the leaves below a cell of the tree
proc eco_leaves_below {inst} {
  set found {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set pending [lassign $pending cell]
    if {[dict exists $::eco_leaves [$cell getName]]} {
      lappend found [$cell getName]
    }
    set output [$cell getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [eco_is_tree_cell [$load getInst]]} {
        lappend pending [$load getInst]
      }
    }
  }
  return $found
}

# the clock gates at and below a cell of the tree
proc eco_gates_below {inst} {
  set found {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set pending [lassign $pending cell]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      lappend found $cell
    }
    set output [$cell getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [eco_is_tree_cell [$load getInst]]} {
        lappend pending [$load getInst]
      }
    }
  }
  return $found
}

# the clock input of a tree cell, and the tree cell that drives it
proc eco_clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  utl::error FLW 9802 "Skew ECO: [$inst getName] has no clock input A or CLK."
}

proc eco_parent_of {inst} {
  set driver [[[eco_clock_input $inst] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![eco_is_tree_cell [$driver getInst]]} {
    return NULL
  }
  return [$driver getInst]
}

# worst slack of the paths to a set of pins or from a set of clock pins, in
# some scenes
proc eco_worst_slack {direction kind pins scenes} {
  if {[llength $pins] == 0} {
    return 1e9
  }
  set worst 1e9
  foreach path [find_timing_paths -path_delay $kind -$direction [get_pins $pins] -scenes $scenes \
      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The guards' slacks of a set of leaves, at FF and at SS: hold at their data
# pins, hold of the paths that they launch, setup likewise. A leaf that
# moves later by (SS, FF) changes them by the factors below.
set ::eco_fast_scenes {fast shift_fast capture_fast}
set ::eco_slow_scenes {slow shift_slow capture_slow}
set ::eco_slack_kinds {
  {to min fast -1 f} {to min slow -1 s} {from min fast 1 f} {from min slow 1 s}
  {to max fast 1 f} {to max slow 1 s} {from max fast -1 f} {from max slow -1 s}
}
proc eco_leaf_slacks {drivers top} {
  set data {}
  set clocks {}
  foreach driver $drivers {
    lappend clocks {*}[dict get $::eco_leaves $driver]
    if {[dict exists $::eco_data_pins $driver]} {
      lappend data {*}[dict get $::eco_data_pins $driver]
    }
  }
  # the enables of the clock gates that move with them
  foreach gate [eco_gates_below $top] {
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK" &&
          [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend data "[$gate getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set slacks {}
  foreach kind $::eco_slack_kinds {
    lassign $kind direction delay corner
    lappend slacks [eco_worst_slack $direction $delay [expr {$direction eq "to" ? $data : $clocks}] \
      [set ::eco_${corner}_scenes]]
  }
  return $slacks
}

# the slacks once the leaves move later by a delay at SS and FF
proc eco_shifted_slacks {slacks delay_s delay_f} {
  lmap slack $slacks kind $::eco_slack_kinds {
    lassign $kind - - - sign corner
    expr {$slack + $sign * ($corner eq "s" ? $delay_s : $delay_f)}
  }
}

proc eco_guards_kept {before after} {
  foreach old $before new $after kind $::eco_slack_kinds {
    set guard [expr {[lindex $kind 1] eq "min" ? $::eco_hold_guard : $::eco_setup_guard}]
    if {$new < $guard && $new < $old - 0.1} {
      return 0
    }
  }
  return 1
}

# Changes: {insert DRIVER CELL} puts a buffer ahead of a driver's clock
# input, {resize INSTANCE CELL} swaps a cell's master. A resize keeps every
# net and its extracted wire, so it is timed in place and undone. A new
# buffer would split a net whose extraction no longer fits it, so inserts
# are judged by an expected delay (above) and made once a pass has chosen
# its changes.
set ::eco_resized [dict create]
proc eco_resize_cell {name cell} {
  set inst [[ord::get_db_block] findInst $name]
  set old [[$inst getMaster] getName]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells $name] $cell
  $inst setDoNotTouch $touch
  return $old
}

proc eco_insert_cell {name cell} {
  set inst [[ord::get_db_block] findInst $name]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set target [eco_clock_input $inst]
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  set new [insert_buffer -buffer_cell $cell -load_pins [get_pins "$name/[[$target getMTerm] getName]"] \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name clk_skew_eco -net_name clk_skew_eco_net]
  $inst setDoNotTouch $touch
  set db_new [sta::sta_to_db_inst $new]
  [[$db_new getFirstOutput] getNet] setSigType CLOCK
  $db_new setDoNotTouch 1
  return [$db_new getName]
}

# Delay of a buffer type in a chain of the tree: the median over the chain
# cells of that type, in each capture scene
proc eco_chain_delay {cell} {
  set delays {{} {}}
  foreach inst [eco_tree_cells] {
    if {[[$inst getMaster] getName] ne $cell} continue
    set input [eco_clock_input $inst]
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![eco_is_tree_cell [[lindex $loads 0] getInst]]} continue
    set in_name "[$inst getName]/[[$input getMTerm] getName]"
    set out_name "[$inst getName]/[[$output getMTerm] getName]"
    foreach scene $::eco_scenes index {0 1} {
      lset delays $index [concat [lindex $delays $index] \
        [expr {[eco_latency $out_name $scene] - [eco_latency $in_name $scene]}]]
    }
  }
  if {[llength [lindex $delays 0]] == 0} {
    utl::error FLW 9810 "Skew ECO: no $cell in a chain of the trees to time."
  }
  lmap values $delays {lindex [lsort -real $values] [expr {[llength $values] / 2}]}
}

# every cell of the trees above a leaf
proc eco_tree_cells {} {
  set cells [dict create]
  foreach driver [dict keys $::eco_leaves] {
    set inst [[ord::get_db_block] findInst $driver]
    while {$inst ne "NULL" && ![dict exists $cells [$inst getName]]} {
      dict set cells [$inst getName] $inst
      set inst [eco_parent_of $inst]
    }
  }
  dict values $cells
}

# Candidate changes for a leaf at an edge, {change cell_whose_subtree_moves},
# on its driver and the three tree cells above it: a buffer ahead of the
# cell on the early side, and on either side the buffer sizes of the family
# within two steps of the cell's own. The family's sizes do not order
# their delays on every load, so each size is timed.
proc eco_candidates {driver side} {
  set cell [[ord::get_db_block] findInst $driver]
  set found {}
  for {set level 0} {$level < 4 && $cell ne "NULL"} {incr level} {
    if {$side eq "early"} {
      foreach insert $::eco_insert_cells {
        lappend found [list [list insert [$cell getName] $insert] $cell]
      }
    }
    foreach sizes [list $::eco_sizes $::eco_gate_sizes] {
      set index [lsearch -exact $sizes [[$cell getMaster] getName]]
      if {$index < 0} continue
      for {set other [expr {max(0, $index - 2)}]} {$other <= min([llength $sizes] - 1, $index + 2)} {incr other} {
        if {$other != $index} {
          lappend found [list [list resize [$cell getName] [lindex $sizes $other]] $cell]
        }
      }
    }
    set cell [eco_parent_of $cell]
  }
  return $found
}

# The cost of a set of leaf bounds is the sum of the two corners' spreads
# over the target, then the larger spread, then how far the leaves reach out
# of a window of the target's width around each corner's present middle
# (::eco_window, set each round), which counts a leaf that moves in while
# another holds the edge.
proc eco_cost {bounds} {
  lassign [eco_global_bounds $bounds] edges
  lassign [eco_spreads $edges] spread_s spread_f
  set tail 0.0
  if {[info exists ::eco_window]} {
    lassign $::eco_window low_s high_s low_f high_f
    dict for {driver leaf} $bounds {
      lassign $leaf min_s max_s min_f max_f
      set tail [expr {$tail + max(0.0, $low_s - $min_s) + max(0.0, $max_s - $high_s) +
                      max(0.0, $low_f - $min_f) + max(0.0, $max_f - $high_f)}]
    }
  }
  list [expr {max($spread_s, $::eco_target) + max($spread_f, $::eco_target)}] [expr {max($spread_s, $spread_f)}] $tail
}

# the clk_core leaves
set ::eco_core_leaves [dict create]
set ::eco_core_pins 0
dict for {driver pins} $::eco_leaves {
  set top [$block findInst $driver]
  while {[eco_parent_of $top] ne "NULL"} {
    set top [eco_parent_of $top]
  }
  set root [[[eco_clock_input $top] getNet] getFirstOutput]
  if {$root ne "NULL" && [[$root getInst] getName] eq $::env(SAQ_SKEW_ECO_CORE_MUX)} {
    dict set ::eco_core_leaves $driver 1
    incr ::eco_core_pins [llength $pins]
  }
}
if {$::eco_core_pins == 0} {
  utl::error FLW 9813 "Skew ECO: no leaf lies below $::env(SAQ_SKEW_ECO_CORE_MUX)."
}

# measure every leaf
set bounds [dict create]
dict for {driver pins} $::eco_leaves {
  dict set bounds $driver [eco_leaf_bounds $driver]
}
# The mean clk_core arrival at SS may rise by SAQ_SKEW_ECO_MEAN_RISE while
# the spread comes down, and each pass ends with it no higher than
# SAQ_SKEW_ECO_MEAN_END over where the ECO found it.
set ::eco_mean_limit [expr {[eco_core_mean $bounds] + $::env(SAQ_SKEW_ECO_MEAN_RISE)}]
set ::eco_mean_end [expr {[eco_core_mean $bounds] + $::env(SAQ_SKEW_ECO_MEAN_END)}]
lassign [eco_global_bounds $bounds] edges
lassign $edges early_s late_s early_f late_f
utl::info FLW 9805 [format "Skew ECO: %d leaves, tck in capture from %.1f to %.1f ps at SS and %.1f to %.1f ps at FF, target %s ps; clk_core's mean %.2f ps at SS, at most %.2f ps after." \
  [dict size $::eco_leaves] $early_s $late_s $early_f $late_f $::eco_target [eco_core_mean $bounds] $::eco_mean_limit]
set ::eco_insert_delay [dict create]
# A buffer ahead of a leaf's driver loads a larger input than one in a chain
# does, and its delay is scaled for the first pass.
foreach cell $::eco_insert_cells {
  dict set ::eco_insert_delay $cell [lmap delay [eco_chain_delay $cell] {expr {$delay * $::env(SAQ_SKEW_ECO_INSERT_SCALE)}}]
  utl::info FLW 9811 [format "Skew ECO: a %s in a chain of the trees delays by %.1f ps at SS and %.1f ps at FF, taken as %.1f and %.1f ps ahead of a leaf." \
    $cell {*}[eco_chain_delay $cell] {*}[dict get $::eco_insert_delay $cell]]
}

for {set pass 1} {$pass <= $::env(SAQ_SKEW_ECO_PASSES)} {incr pass} {
  set inserts {}
  set kept 0
  set ::eco_resized [dict create]
  set done [dict create]
  for {set round 0} {$round < $eco_changes} {incr round} {
    lassign [eco_global_bounds $bounds] edges leaves
    lassign [eco_spreads $edges] spread_s spread_f
    lassign $edges early_s late_s early_f late_f
    set ::eco_window [list [expr {($early_s + $late_s - $::eco_target) / 2.0}] [expr {($early_s + $late_s + $::eco_target) / 2.0}] \
      [expr {($early_f + $late_f - $::eco_target) / 2.0}] [expr {($early_f + $late_f + $::eco_target) / 2.0}]]
    lassign [eco_cost $bounds] now now_max now_tail
    if {$now_max <= $::eco_target} break
    # the edges of each corner over the target, the worse corner first
    set order {}
    foreach corner [expr {$spread_s >= $spread_f ? {0 1} : {1 0}}] spread [expr {$spread_s >= $spread_f ? [list $spread_s $spread_f] : [list $spread_f $spread_s]}] {
      if {$spread > $::eco_target} {
        lappend order [expr {2 * $corner}] [expr {2 * $corner + 1}]
      }
    }
    set best {}
    set now_score [expr {$now + 0.1 * $now_tail}]
    set best_score $now_score
    foreach index $order {
      set driver [lindex $leaves $index]
      set side [expr {$index % 2 == 0 ? "early" : "late"}]
      if {[dict exists $done "$driver $side"]} continue
      set found 0
      foreach item [eco_candidates $driver $side] {
        lassign $item change top
        lassign $change kind name cell
        set moved [eco_leaves_below $top]
        if {[llength $moved] > $::env(SAQ_SKEW_ECO_LEAVES)} continue
        set trial $bounds
        if {$kind eq "insert"} {
          lassign [dict get $::eco_insert_delay $cell] delay_s delay_f
          foreach leaf $moved {
            lassign [dict get $bounds $leaf] min_s max_s min_f max_f sum
            dict set trial $leaf [list [expr {$min_s + $delay_s}] [expr {$max_s + $delay_s}] \
              [expr {$min_f + $delay_f}] [expr {$max_f + $delay_f}] \
              [expr {$sum + [llength [dict get $::eco_leaves $leaf]] * $delay_s}]]
          }
        } else {
          set old [eco_resize_cell $name $cell]
          foreach leaf $moved {
            dict set trial $leaf [eco_leaf_bounds $leaf]
          }
        }
        # the guards only for a change that would be kept
        lassign [eco_cost $trial] trial_cost trial_max trial_tail
        set trial_score [expr {$trial_cost + 0.1 * $trial_tail}]
        set allowed [expr {$trial_cost <= $now + 0.001 && $trial_max <= $now_max + 0.001 &&
                           [eco_core_mean $trial] <= $::eco_mean_limit}]
        set better [expr {$allowed && $trial_score < $best_score - 0.05}]
        set kept_guards 0
        if {$better} {
          if {$kind eq "insert"} {
            set before [eco_leaf_slacks $moved $top]
            set after [eco_shifted_slacks $before $delay_s $delay_f]
          } else {
            set after [eco_leaf_slacks $moved $top]
            eco_resize_cell $name $old
            set before [eco_leaf_slacks $moved $top]
          }
          set kept_guards [eco_guards_kept $before $after]
        } elseif {$kind ne "insert"} {
          eco_resize_cell $name $old
        }
        if {$kept_guards && $allowed && $trial_score < $now_score - 0.05} {
          set found 1
        }
        if {$better && $kept_guards} {
          set best [list $change $moved $trial]
          set best_score $trial_score
        }
      }
      if {!$found} {
        dict set done "$driver $side" 1
      }
    }
    if {[llength $best] == 0} {
      utl::info FLW 9806 [format "Skew ECO: no change brings the spreads of %.1f and %.1f ps down with the guards kept; the edges at SS are %s and %s, at FF %s and %s." \
        $spread_s $spread_f {*}$leaves]
      break
    }
    lassign $best change moved trial
    lassign $change kind name cell
    if {$kind eq "insert"} {
      lappend inserts $name $cell
      foreach leaf $moved {
        set offsets {0.0 0.0}
        if {[dict exists $::eco_offsets $leaf]} {
          set offsets [dict get $::eco_offsets $leaf]
        }
        dict set ::eco_offsets $leaf [lmap offset $offsets delay [dict get $::eco_insert_delay $cell] {expr {$offset + $delay}}]
      }
      set bounds $trial
    } else {
      eco_resize_cell $name $cell
      dict set ::eco_resized $name 1
      foreach leaf $moved {
        dict set bounds $leaf [eco_leaf_bounds $leaf]
      }
    }
    incr kept
    lassign [eco_cost $bounds] after_cost after_max
    utl::info FLW 9807 [format "Skew ECO: %s, %d leaves moved, the larger spread %.1f ps before and %.1f ps after." \
      [join $change { }] [llength $moved] $now_max $after_max]
  }

  # Mean recovery: where the changes left clk_core's mean at SS above
  # SAQ_SKEW_ECO_MEAN_END over where the ECO found it, the drivers of the
  # latest clk_core leaves, and the cell above each, take another size that
  # brings the mean down without raising either corner's spread.
  for {set round 0} {$round < $eco_changes && [eco_core_mean $bounds] > $::eco_mean_end} {incr round} {
    lassign [eco_cost $bounds] now now_max
    set now_mean [eco_core_mean $bounds]
    set late {}
    dict for {driver -} $::eco_core_leaves {
      lappend late [list $driver [lindex [dict get $bounds $driver] 1]]
    }
    set best {}
    set best_mean [expr {$now_mean - 0.005}]
    foreach item [lrange [lsort -real -decreasing -index 1 $late] 0 29] {
      set driver [lindex $item 0]
      foreach candidate [eco_candidates $driver late] {
        lassign $candidate change top
        lassign $change kind name cell
        if {$kind ne "resize" || ![dict exists $::eco_core_leaves $driver]} continue
        if {$top ne [$block findInst $driver] && $top ne [eco_parent_of [$block findInst $driver]]} continue
        set moved [eco_leaves_below $top]
        if {[llength $moved] > $::env(SAQ_SKEW_ECO_LEAVES)} continue
        set trial $bounds
        set old [eco_resize_cell $name $cell]
        foreach leaf $moved {
          dict set trial $leaf [eco_leaf_bounds $leaf]
        }
        lassign [eco_cost $trial] trial_cost trial_max
        set trial_mean [eco_core_mean $trial]
        if {$trial_mean < $best_mean && $trial_cost <= $now + 0.001 && $trial_max <= $now_max + 0.001} {
          set after [eco_leaf_slacks $moved $top]
          eco_resize_cell $name $old
          if {[eco_guards_kept [eco_leaf_slacks $moved $top] $after]} {
            set best [list $change $moved]
            set best_mean $trial_mean
          }
        } else {
          eco_resize_cell $name $old
        }
      }
    }
    if {[llength $best] == 0} {
      utl::info FLW 9814 [format "Skew ECO: no size brings clk_core's mean of %.2f ps at SS down to %.2f ps." \
        $now_mean $::eco_mean_end]
      break
    }
    lassign $best change moved
    lassign $change kind name cell
    eco_resize_cell $name $cell
    dict set ::eco_resized $name 1
    foreach leaf $moved {
      dict set bounds $leaf [eco_leaf_bounds $leaf]
    }
    incr kept
    utl::info FLW 9815 [format "Skew ECO: %s, clk_core's mean %.2f ps at SS before and %.2f ps after." \
      [join $change { }] $now_mean [eco_core_mean $bounds]]
  }

  if {$kept == 0} {
    utl::info FLW 9808 "Skew ECO: pass $pass changes nothing."
    break
  }
  set ::eco_new {}
  foreach {name cell} $inserts {
    lappend ::eco_new [eco_insert_cell $name $cell]
  }

  # New and resized cells are placed with every other cell locked, and the
  # nets on their pins are routed again.
  set changed [concat $::eco_new [dict keys $::eco_resized]]
  set touched {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $changed} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend touched [$iterm getNet]
        }
      }
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach name $::eco_new {
    [$block findInst $name] setDoNotTouch 1
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_skew_eco_drc.rpt -droute_end_iter 64 -verbose 1
  # clock nets off M7 (post_detail_route.tcl) before the leaves are measured
  clock_nets_off_m7

  # the spread on the new wires
  source $::env(SAQ_EXTRACTION)
  set ::eco_offsets [dict create]
  dict for {driver pins} $::eco_leaves {
    dict set bounds $driver [eco_leaf_bounds $driver]
  }
  lassign [eco_global_bounds $bounds] edges
  lassign $edges early_s late_s early_f late_f
  utl::info FLW 9809 [format "Skew ECO: pass %d, %d changes, %d new cells and %d resized; tck in capture from %.1f to %.1f ps at SS and %.1f to %.1f ps at FF once routed, clk_core's mean %.2f ps at SS." \
    $pass $kept [llength $::eco_new] [dict size $::eco_resized] $early_s $late_s $early_f $late_f [eco_core_mean $bounds]]
  # Later passes take each new buffer's delay as routed.
  foreach cell $::eco_insert_cells {
    set delays {{} {}}
    foreach name $::eco_new {
      set inst [$block findInst $name]
      if {[[$inst getMaster] getName] ne $cell} continue
      set in_name "$name/[[[eco_clock_input $inst] getMTerm] getName]"
      set out_name "$name/[[[$inst getFirstOutput] getMTerm] getName]"
      foreach scene $::eco_scenes index {0 1} {
        lset delays $index [concat [lindex $delays $index] \
          [expr {[eco_latency $out_name $scene] - [eco_latency $in_name $scene]}]]
      }
    }
    if {[llength [lindex $delays 0]] > 0} {
      dict set ::eco_insert_delay $cell [lmap values $delays {lindex [lsort -real $values] [expr {[llength $values] / 2}]}]
      utl::info FLW 9812 [format "Skew ECO: %d new %s cells delay by %.1f ps at SS and %.1f ps at FF as routed." \
        [llength [lindex $delays 0]] $cell {*}[dict get $::eco_insert_delay $cell]]
    }
  }
}
set_mode flow
