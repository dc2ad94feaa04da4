include = ["signoff/guillemot_saq.limits.toml", "signoff/guillemot_saq_common.toml", "signoff/power_sources.toml"]
name = "guillemot_saq_eco"
design = "build/eco/design.json"

# the ECO's netlist is proved against the patched RTL and its synthesis
[files]
synth = "build/eco/synth/guillemot_saq.v"
def = "build/eco/final/guillemot_saq.def"
gds = "build/eco/final/guillemot_saq.gds"

# bump feed points; the grid is that of 1.0
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/eco/final/power_sources.toml"

# Everything but the changed cones stands as signed off in 1.0.
[frozen]
start = "build/flow/final/guillemot_saq.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The change rewrites the fan-in of 67 registers (the decision's 48 segment
# and 16 predicted flags, bit 0 of the AHB read data and bits 28 and 29 of
# the TAP shift register). Their cones in the patched netlist hold 783
# cells, against 386 in 1.0, and repair adds a few dozen, so about 850 cells
# and 1,200 nets are planned to change.
[[goal]]
figure = "cells_added"
max = 1700

[[goal]]
figure = "nets_rerouted"
max = 2400
