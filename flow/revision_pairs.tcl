# Placement stage, after global placement: each unloaded revision cell beside its twin

set block [ord::get_db_block]

# The unloaded cell has no net to pull it, so global placement leaves it
# anywhere. Set beside the loaded one, it stays there through legalization,
# and a later revision finds the other polarity within a cell or two.
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(u_(?:ahb\.u_id_revision|tap\.u_version)\.g_bit\\?\[[0-3]\\?\]\.u_)(high|low)$} [$inst getName] -> stem polarity]} continue
  set partner [$block findInst ${stem}[expr {$polarity eq "high" ? "low" : "high"}]]
  if {$partner == "NULL"} {
    utl::error FLW 9721 "revision cell [$inst getName] has no partner"
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net != "NULL" && [llength [$net getITerms]] > 1} continue
  set box [$partner getBBox]
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus PLACED
  incr moved
}
if {$moved != 8} {
  utl::error FLW 9722 "moved $moved unloaded revision cells beside their twins, expected 8"
}
utl::info FLW 9723 "Revision cells: $moved unloaded cells set beside their twins."
