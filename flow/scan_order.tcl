# Scan chains stitched again once the trees stand, by clock leaf and then by
# place
# Two flops on one leaf net see almost no skew between them, so their link
# seldom needs a hold buffer. Chains keep their ports and domains.

set block [ord::get_db_block]
set core_chains 15

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Output net of a flop, made where nothing reads it
proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Net that carries a port's value past its port buffers
proc loaded_net {net} {
  while {$net != "NULL"} {
    set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""}
    }] ""]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst getFirstOutput] getNet]
  }
  return $net
}

# Chain heads and tails: the net that the scan_in port drives through its
# buffers, and the AND at scan_out that takes the last flop.
set heads [dict create]
set tails [dict create]
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port == "NULL" || [$port getNet] == "NULL"} {
    utl::error FLW 9404 "The design has no net at scan_in\[$chain\]."
  }
  dict set heads $chain [loaded_net [$port getNet]]
  set gate [$block findInst scan_out_gate_$chain]
  if {$gate == "NULL"} {
    utl::error FLW 9401 "Scan chain $chain has no scan_out_gate_$chain."
  }
  dict set tails $chain [$gate findITerm A]
}

# scan flops by domain and leaf
set domains [dict create clk_core {} hclk {}]
set old_nets {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [functional_clocks $inst]
  if {![dict exists $domains $clock]} {
    utl::error FLW 9402 "Scan flop [$inst getName] is clocked by '$clock'."
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf == "NULL"} {
    utl::error FLW 9403 "Scan flop [$inst getName] has no clock net."
  }
  dict lappend domains $clock [list $inst {*}[center $inst] [$leaf getName]]
  set net [[$inst findITerm SI] getNet]
  if {$net != "NULL"} {
    lappend old_nets [$net getName]
  }
}

# Leaves in order of place
# Leaves are sorted by the x of their centroid and cut into as many strips
# as the domain has chains, of equal flop counts, matched west to east to
# the scan_in pins. In a strip the west half runs north to south and the
# east half south to north, so both ends lie near the test pins on the north
# edge; the flops of a leaf stay together and follow the same direction.
proc leaf_groups {flops} {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [lindex $flop 3] $flop
  }
  set groups {}
  dict for {leaf members} $leaves {
    set x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / double([llength $members])}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 2}]] / double([llength $members])}]
    lappend groups [list $leaf $x $y $members]
  }
  return $groups
}

proc strip_order {groups} {
  set groups [lsort -real -index 1 $groups]
  set total [tcl::mathop::+ 0 {*}[lmap group $groups {llength [lindex $group 3]}]]
  set west {}
  set east {}
  set count 0
  foreach group $groups {
    if {$count < $total / 2} {
      lappend west $group
    } else {
      lappend east $group
    }
    incr count [llength [lindex $group 3]]
  }
  set order {}
  foreach group [lsort -real -decreasing -index 2 $west] {
    lappend order {*}[lsort -integer -decreasing -index 2 [lindex $group 3]]
  }
  foreach group [lsort -real -index 2 $east] {
    lappend order {*}[lsort -integer -index 2 [lindex $group 3]]
  }
  return $order
}

# Strips of a domain: leaves by x, each strip filled to its share; the leaf
# at a cut is shared by the two strips.
proc cut_strips {groups strips} {
  set groups [lsort -real -index 1 $groups]
  set total [tcl::mathop::+ 0 {*}[lmap group $groups {llength [lindex $group 3]}]]
  set result {}
  set current {}
  set filled 0
  set strip 0
  foreach group $groups {
    lassign $group leaf x y members
    while {[llength $members] > 0} {
      set share [expr {($strip + 1) * $total / $strips - $filled}]
      set taken [lrange $members 0 [expr {$share - 1}]]
      set members [lrange $members $share end]
      lappend current [list $leaf $x $y $taken]
      incr filled [llength $taken]
      if {$filled == ($strip + 1) * $total / $strips} {
        lappend result $current
        set current {}
        incr strip
      }
    }
  }
  if {[llength $current] > 0} {
    lappend result $current
  }
  return $result
}

set pins {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  lappend pins [list $chain [[$bterm getBBox] xMin]]
}
set chains [dict create]
set strips [cut_strips [leaf_groups [dict get $domains clk_core]] $core_chains]
foreach pin [lsort -integer -index 1 $pins] strip $strips {
  dict set chains [lindex $pin 0] [strip_order $strip]
}
dict set chains $core_chains [strip_order [leaf_groups [dict get $domains hclk]]]

# Links
foreach name $old_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
    }
  }
}
dict for {chain tail} $tails {
  lappend old_nets [[$tail getNet] getName]
  $tail disconnect
}

set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order_file "# chain position instance; each link inverts, so position k holds the\
  scan_in bit inverted when k is odd, and scan_out shows the last flop inverted"
set same_leaf 0
set links 0
set length 0
dict for {chain flops} $chains {
  set net [dict get $heads $chain]
  set position 0
  set previous_leaf ""
  foreach flop $flops {
    lassign $flop inst x y leaf
    [$inst findITerm SI] connect $net
    if {$position > 0} {
      incr links
      if {$leaf eq $previous_leaf} {
        incr same_leaf
      }
      incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    set previous_x $x
    set previous_y $y
    set net [output_net $block $inst]
    set previous_leaf $leaf
    puts $order_file "$chain $position [$inst getName]"
    incr position
  }
  [dict get $tails $chain] connect $net
  set clock [expr {$chain < $core_chains ? "clk_core" : "hclk"}]
  utl::info FLW 9406 "Scan chain $chain on $clock: [llength $flops] flops."
}
close $order_file

# Nets that only the old links read go, with the buffers that drove them.
set removed 0
set pending $old_nets
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net == "NULL" || [has_loads $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver != "NULL"} {
    set inst [$driver getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
          lappend pending [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  odb::dbNet_destroy $net
}
utl::info FLW 9407 [format "Scan links: %d of %d join flops on one clock leaf (%.1f%%), %.0f um between flop centres; %d buffers of the old links removed." \
  $same_leaf $links [expr {100.0 * $same_leaf / $links}] [expr {$length / double([$block getDefUnits])}] $removed]
