include = ["signoff/guillemot_saq.limits.toml", "signoff/guillemot_saq_common.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/guillemot_saq.v"
def = "build/flow/final/guillemot_saq.def"
gds = "build/flow/final/guillemot_saq.gds"

# bump feed points, from the grid as built
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/flow/final/power_sources.toml"

# modes of the 4K120 part, clk_core at 909 ps

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SAQ_PART = "4k120" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { SAQ_PART = "4k120" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SAQ_PART = "4k120" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { SAQ_PART = "4k120" }
