# Timing models with faults that the view comparison must catch: one written
# without its corner's parasitics (SPOIL parasitics), one without the timer
# settings that sign-off times with (SPOIL settings), and one from another
# corner's cells, which the caller gives as LIB_FILES (SPOIL library)
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
if {$::env(SPOIL) ne "settings"} { source $::env(MODEL_SETTINGS) }
if {$::env(SPOIL) ne "parasitics"} { read_spef $::env(SPEF_FILE) }

set clock_tree_built 1
set saq_port_drivers 0
source constraints/func.sdc

write_timing_model -library_name $::env(LIBRARY_NAME) $::env(LIBERTY_FILE)
