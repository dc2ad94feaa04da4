# Wire parasitics for every layout stage, read in place of the platform's
# setRC.tcl. The router's estimates then come from the extraction rules that
# timing sign-off extracts with, so the tree is balanced and hold is repaired
# against wires as they will be extracted.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
