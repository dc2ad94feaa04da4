# Extraction of the routed wires for timing in a layout session, with the
# extraction rules that sign-off extracts with. The router's extraction
# reaches timing only with -for_timing; without it timing keeps whatever
# wires it had before. The process corner is defined once a session.
if {![info exists ::saq_extraction_corner]} {
  define_process_corner -ext_model_index 0 X
  set ::saq_extraction_corner 1
}
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
