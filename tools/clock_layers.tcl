# Router settings for the clock nets: a layer range for each net of the
# trees by name (::saq_clock_tree_nets, ::saq_clock_leaf_nets), since global
# routing's clock range does not reach the nets below the clock gates
set_net_routing -layers $::env(SAQ_CLOCK_TREE_LAYERS) {*}$::saq_clock_tree_nets
set_net_routing -layers $::env(SAQ_CLOCK_LEAF_LAYERS) {*}$::saq_clock_leaf_nets
utl::info FLW 9601 "Clock nets: [llength $::saq_clock_tree_nets] on $::env(SAQ_CLOCK_TREE_LAYERS), [llength $::saq_clock_leaf_nets] leaves on $::env(SAQ_CLOCK_LEAF_LAYERS)."
