# Floorplan stage, before dead-logic removal and tie repair: revision cells kept

set block [ord::get_db_block]

# Each revision bit has a tie cell of either polarity, one of them unloaded.
# Dead-logic removal would delete the unloaded one and tie repair would
# replace the loaded one, leaving a metal-only change nothing to rewire to.
set cells 0
foreach inst [$block getInsts] {
  if {![regexp {^u_(ahb\.u_id_revision|tap\.u_version)\.g_bit\\?\[[0-3]\\?\]\.u_(high|low)$} [$inst getName]]} continue
  $inst setDoNotTouch 1
  set net [[$inst getFirstOutput] getNet]
  if {$net != "NULL"} {
    $net setDoNotTouch 1
  }
  incr cells
}
if {$cells != 16} {
  utl::error FLW 9711 "found $cells revision tie cells, expected 16 (eight bits, two cells each)"
}
utl::info FLW 9712 "Revision cells: $cells kept from dead-logic removal and tie repair."
