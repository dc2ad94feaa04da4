# A timing model of the block, timed as a cell of a top level
# The wrapper connects each of its ports to the same pin of the model.
read_liberty $::env(LIBERTY_FILE)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(WRAPPER_FILE)
link_design $::env(WRAPPER_TOP)

# The block's clocks, derates, loads and port budgets. Its case analysis and
# crossings name inner pins and cells, which the model has not got, and the
# SRAM's library is read only for the derate that names it. The derates act
# on the model's delays as they will at the top level; its checks already
# hold the block's own derates.
set clock_tree_built 1
set saq_port_drivers 0
set saq_mode func
source constraints/clocks.sdc
source constraints/derates.sdc
source constraints/ports.sdc

# The model's clock tree delays count only on propagated clocks.
set_propagated_clock [all_clocks]

source flow/views_figures.tcl
write_figures $::env(FIGURES_FILE)
