# A copy of the routed database with one clock tree buffer of the family
# swapped to its LVT twin, which has the same footprint and pins, so nothing
# is placed or routed again. The clock cell check must fail on it and name
# the buffer. CELLS_DB, CELLS_FAMILY, BAD_DIR.

read_db $::env(CELLS_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# first buffer of the family below the tck port, by level of the tree
set chosen ""
set queue [list [[$block findBTerm tck] getNet]]
while {$chosen eq "" && [llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      continue
    }
    if {$master in $::env(CELLS_FAMILY) && [regsub {_SL$} $master _L twin] && [$db findMaster $twin] != "NULL"} {
      set chosen $inst
      break
    }
    lappend queue [[$inst findITerm Y] getNet]
  }
}
if {$chosen eq ""} {
  puts "bad_clock_cells: no buffer of the family with an LVT twin below tck"
  exit 1
}

# The flow keeps the cells of tck's distribution from repair.
$chosen setDoNotTouch 0
$chosen swapMaster [$db findMaster $twin]
file mkdir $::env(BAD_DIR)
write_db $::env(BAD_DIR)/bad_clock_cells.odb
puts "bad_clock_cells: swapped [$chosen getName] to $twin"
