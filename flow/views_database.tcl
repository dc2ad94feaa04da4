# Netlist of the final database
read_db $::env(ODB_FILE)

# netlist without the cells that have no signal pins (taps, fill, decaps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
