# Gate form of the RTL for gatesyn, the candidate of an RTL-to-RTL check
# words: OUT_FILE THREADS TOP RTL_FILES..
lassign $argv out threads top
set sources [lrange $argv 3 end]

set_thread_count $threads
read_liberty {*}$::env(SYNTH_LIBS)

# Registers keep their RTL names and polarity, so that the check pairs them
# one to one with the reference.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator .

# the part's defines, from its design list
set defines {}
foreach name $::env(SYNTH_DEFINES) {
  lappend defines -define $name
}
read_rtl {*}$defines -top $top -ignore_assertions {*}$sources

# The run stops once the words are split into bits. The suffix .gates.v of
# the dump asks for generic gates, which the checker reads as a netlist.
synthesize -effort 0 -provable -stop_after blast -dump blast=$out.gates.v
file rename -force $out.gates.v $out
