# Timing model of the block at one corner
# Each corner is written in a session of its own, with only its libraries and
# parasitics loaded.
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
source $::env(MODEL_SETTINGS)
read_spef $::env(SPEF_FILE)

# Functional constraints on the built clock trees. The ports' driving cells
# stay out, since a model writer can count the clock port's driver into every
# arc.
set clock_tree_built 1
set saq_port_drivers 0
source constraints/func.sdc

write_timing_model -library_name $::env(LIBRARY_NAME) $::env(LIBERTY_FILE)
