# Netlist of a stage's database, without taps, for the equivalence check
read_db $::env(ODB_FILE)
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_FILE)
