# clk_core period of each part, in ps

# SAQ_PART names the part being built or timed: 4k120 for guillemot_saq and
# 4k144 for guillemot_saq_4k144. The parts differ only in this period and
# in the bounds that count clk_core cycles, which crossings.sdc derives
# from it.
set saq_part_periods {4k120 909 4k144 753}
if {![info exists ::env(SAQ_PART)] || ![dict exists $saq_part_periods $::env(SAQ_PART)]} {
  error "SAQ_PART must name a part, one of: [dict keys $saq_part_periods]"
}
set saq_core_period [dict get $saq_part_periods $::env(SAQ_PART)]

# Synthesis of the 4K144 part aims at a longer period. At 753 ps its netlist
# starts the floorplan at 52.77%, over the 52.5% top of the window, and at
# 820 ps at 52.51%, so synthesis aims at 830 ps (52.46%) and repair after
# placement closes the rest at 753 ps.
set saq_synthesis_periods {4k120 909 4k144 830}
if {[info exists ::env(SAQ_SYNTHESIS)] && $::env(SAQ_SYNTHESIS) eq "1"} {
  set saq_core_period [dict get $saq_synthesis_periods $::env(SAQ_PART)]
}
