# Layout flow constraints
# scan_en and the BIST select are left free, so that repair also covers the
# shift paths and the BIST paths.
set saq_mode flow

source constraints/clocks.sdc

# Functional clocks on the trees, reset synchronizers in use.
set_case_analysis 0 [get_ports scan_mode]

source constraints/derates.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
