# Router settings for clock leaf nets: the layer range of each leaf net
# (::saq_clock_leaf_nets), which global routing's -clock range does not cover
set_net_routing -layers $::env(SAQ_CLOCK_LEAF_LAYERS) {*}$::saq_clock_leaf_nets
utl::info FLW 9601 "Clock leaf nets on $::env(SAQ_CLOCK_LEAF_LAYERS): [llength $::saq_clock_leaf_nets]."
