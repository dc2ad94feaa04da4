include = ["signoff/guillemot_saq_eco.limits.toml", "signoff/guillemot_saq_common.toml", "signoff/power_sources.toml"]
name = "guillemot_saq_eco"
design = "build/eco/design.json"

# the ECO's netlist is proved against the patched RTL and its synthesis
[files]
synth = "build/eco/synth/guillemot_saq.v"
def = "build/eco/final/guillemot_saq.def"
gds = "build/eco/final/guillemot_saq.gds"

# bump feed points; the grid is that of 1.6
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/eco/final/power_sources.toml"

# A metal-only change: every cell of the routed 1.6 layout, fillers and
# spares included, stays in its place and size, and the pins and outline
# are those of 1.6.
[frozen]
start = "build/flow/final/guillemot_saq.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = """Release 1.6.1 changes metal only: spare cells of the 1.6 layout are
reconnected and the touched nets rerouted, so no cell may be added, removed,
moved or resized."""
