# Parasitics of the final layout, as sign-off extracts them
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

# The technology LEF gives the cuts no resistance. The platform's RC settings
# do, in kilohms, the library's unit.
set settings [open $::env(RC_FILE)]
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $settings

# The rules hold one model, so the slow (maximum RC), typical and fast
# (minimum RC) corners share one extraction. Rules with several models would
# need each corner's model named here.
set rules [open $::env(RULES_FILE)]
set models [regexp -all -line {^DensityModel\s+\d+} [read $rules]]
close $rules
if {$models != 1} {
  error "$::env(RULES_FILE) holds $models RC models, and the corners are mapped for one"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES_FILE)
foreach spef $::env(SPEF_FILES) { write_spef $spef }
