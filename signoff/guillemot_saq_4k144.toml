include = ["signoff/guillemot_saq_4k144.limits.toml", "signoff/guillemot_saq_common.toml", "signoff/power_sources.toml"]
design = "design_4k144.json"

[files]
synth = "build/flow_4k144/synth/guillemot_saq.v"
def = "build/flow_4k144/final/guillemot_saq.def"
gds = "build/flow_4k144/final/guillemot_saq.gds"

# Bump feed points, from the grid as built. Both parts share the bumps and
# the grid from M7 up, so they share the committed file.
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/flow_4k144/final/power_sources.toml"

# modes of the 4K144 part, clk_core at 753 ps

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SAQ_PART = "4k144" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { SAQ_PART = "4k144" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SAQ_PART = "4k144" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { SAQ_PART = "4k144" }

# Synthesis at 830 ps merges bits of the intake's column sums, so their
# names do not pair with the RTL's. make equiv PART=4k144 proves the
# synthesized netlist equal to the RTL.
[[retimed]]
registers = ["u_intake.partial_a*", "u_intake.partial_b*"]
reason = "synthesis of the 4K144 part merges and renames bits of the intake's partial column sums, which the equivalence proof of the synthesized netlist against the RTL covers"
