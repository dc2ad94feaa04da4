# Setup and hold of the paths from the BIST select register, at one corner of
# a routed layout, in the mbist mode's sign-off constraints. SELECT_LAYOUT:
# DEF or database; SELECT_SPEF: its parasitics; SELECT_CORNER: SS or FF;
# SELECT_SDC: mode file (constraints/mbist.sdc); LIB_FILES; PLATFORM_DIR
# for a DEF. SAQ_PART picks the clk_core period, as the constraints read it.

foreach name {SELECT_LAYOUT SELECT_SPEF SELECT_CORNER SELECT_SDC LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL bist-select: $name is not set"
    exit 1
  }
}
set layout $::env(SELECT_LAYOUT)
set corner $::env(SELECT_CORNER)
foreach path [list $layout $::env(SELECT_SPEF) $::env(SELECT_SDC)] {
  if {![file isfile $path]} {
    puts "FAIL bist-select: $path is missing"
    exit 1
  }
}

suppress_msg 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {[file extension $layout] eq ".def"} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_def $layout
} else {
  read_db $layout
}
read_spef $::env(SELECT_SPEF)

set clock_tree_built 1
source $::env(SELECT_SDC)
set_propagated_clock [all_clocks]

set select [get_cells -quiet {u_mbist.bist_sel*}]
if {[llength $select] != 1} {
  puts "FAIL bist-select: [llength $select] cells named u_mbist.bist_sel*, not one"
  exit 1
}
set clock_pin [get_pins -of_objects $select -filter "direction == input && is_clock"]
if {[llength $clock_pin] != 1} {
  puts "FAIL bist-select: no clock pin on [get_full_name $select]"
  exit 1
}

# Endpoints are grouped by their register's name up to the first index or
# suffix, so each bank's entry registers read as one group.
proc endpoint_group {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]+$} $name {} name
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

set failed 0
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -from $clock_pin -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "FAIL bist-select $check $corner: no timed path from [get_full_name $select]"
    set failed 1
    continue
  }
  array unset worst
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || ![string is double -strict $slack]} {
      puts "FAIL bist-select $check $corner: slack '$slack' at [get_full_name [get_property $path endpoint]] does not parse"
      set failed 1
      continue
    }
    set group [endpoint_group [get_property $path endpoint]]
    if {![info exists worst($group)] || $slack < [lindex $worst($group) 0]} {
      set worst($group) [list $slack [get_full_name [get_property $path endpoint]] 1]
    }
  }
  set first [lindex $paths 0]
  puts [format "bist-select %s %s: worst %+.1f ps at %s, over %d endpoints" $check $corner \
    [get_property $first slack] [get_full_name [get_property $first endpoint]] [llength $paths]]
  set rows {}
  foreach group [array names worst] {
    lappend rows [list $group {*}$worst($group)]
  }
  foreach row [lsort -real -index 1 $rows] {
    lassign $row group slack endpoint
    puts [format "  %s %s %+.1f %s" $check $corner $slack $group]
  }
}
exit $failed
