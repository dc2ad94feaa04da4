# Synthesis of guillemot_saq for gatesyn
# words: OUT_DIR THREADS SDC RTL_FILES..
lassign $argv out threads sdc
set sources [lrange $argv 3 end]
file mkdir $out

# libraries, slow corner, macros last
set_thread_count $threads
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer -none

# Registers keep their names and places, so that sign-off can pair them with
# the RTL, and a register never holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised across module borders and then grouped back into its
# modules, so the flat netlist names every cell by its module path.
set_keep_hierarchy -all -across
set_flatten_separator .

# the part's defines, from its design list
set defines {}
foreach name $::env(SYNTH_DEFINES) {
  lappend defines -define $name
}
read_rtl {*}$defines -top guillemot_saq -ignore_assertions {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# Synthesis aims 5% beyond the layout's late derate, which leaves room for
# what placement adds to wires and cells.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# results
write_netlist -flat -paths $out/guillemot_saq.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate -path_count 20 > $out/estimate.txt
report_checks -path_delay max -group_path_count 20 -format full > $out/paths.txt
report_self_check > $out/self_check.txt
