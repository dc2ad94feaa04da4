# Constraints of one mode for integration, as plain SDC
# The port budgets count from the mean clock arrival, so each delay is written
# with the reference pin that the sign-off helper picks with every corner
# loaded.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env(LIB_FILES_$corner) { read_liberty -corner $corner $lib }
}
read_db $::env(ODB_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF_FILE_$corner)
}

set clock_tree_built 1
source $::env(MODE_SDC)
write_sdc -no_timestamp $::env(SDC_FILE).raw

# The writer's header names the tool and the libraries, and each driving cell
# names the slow corner's library; both go, so the file loads at any corner.
set raw [open $::env(SDC_FILE).raw]
set text [read $raw]
close $raw
regsub -all -line {^#.*(generated-by|libraries):.*\n} $text {} text
regsub -all {(set_driving_cell[^\n]*) -library \S+} $text {\1} text
set out [open $::env(SDC_FILE) w]
puts $out "# [file rootname [file tail $::env(SDC_FILE)]]: [file tail $::env(MODE_SDC)] with its port budgets against the final clock trees, in ps and fF"
puts -nonewline $out $text
close $out
file delete $::env(SDC_FILE).raw
