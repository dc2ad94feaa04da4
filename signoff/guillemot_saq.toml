include = ["signoff/guillemot_saq.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/guillemot_saq.v"
def = "build/flow/final/guillemot_saq.def"
gds = "build/flow/final/guillemot_saq.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
mode = "func"
workload = "test=workload"

# bump feed points, from the grid as built
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/flow/final/power_sources.toml"

# scan flops and chains are inserted after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# AHB-Lite inputs that a word-only slave does not need
[[allow]]
what = "unread_input"
names = ["hsize", "haddr[0]", "haddr[1]", "htrans[0]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every access is a word access and every active transfer is served alike, so the size, the byte address bits and the SEQ/NONSEQ bit are not read; no register has a field above bit 23"
