# Scan flop swap, first step of the floorplan stage

set block [ord::get_db_block]
set db [ord::get_db]
set scan_clocks {clk_core hclk}

# The first stage of a synchronizer stays a plain flop, so that it keeps a
# single input and stays off the chains.
set first_stage_pattern {*_sync.stage1*}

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

set enable_net [$block findNet scan_en]
if {$enable_net == "NULL"} {
  utl::error FLW 9101 "scan_en has no net to connect the scan flops to."
}

# Candidates and their domains are found before the first edit, because every
# edit makes the timer search the clock network again.
set candidates {}
set skipped [dict create clock 0 first_stage 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    if {[string match DFFHQx4* $master]} {
      utl::error FLW 9102 "[$inst getName] is a $master, which has no scan twin."
    }
    continue
  }
  set clocks [functional_clocks $inst]
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni $scan_clocks} {
    dict incr skipped clock
  } elseif {[string match $first_stage_pattern [$inst getName]]} {
    dict incr skipped first_stage
  } else {
    lappend candidates [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  }
}

# Each flop keeps its name, so sign-off pairs it with its RTL register. The
# outline is drawn after this step, so it is sized with the scan flops.
foreach candidate $candidates {
  lassign $candidate inst scan_name
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
}

utl::info FLW 9103 "Scan swap: [llength $candidates] flops swapped, [dict get $skipped clock] on other clocks\
  and [dict get $skipped first_stage] synchronizer first stages left plain."
