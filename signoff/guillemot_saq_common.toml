# Power, scan, allowances and crossings of both parts

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[power]
mode = "func"
workload = "test=workload"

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

# the slave has no error response
[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "every transfer ends with an OKAY response: unmapped addresses read as zero and ignore writes"

# Crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.acknowledge", "u_cdc.stat_request", "u_cdc.stat_acknowledge", "u_cdc.core_up", "u_tap.bist_start"]
reason = "four-phase request and acknowledge levels of the configuration and statistics handshakes, the core's reset state, and the BIST start level, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.bist_active", "u_mbist.bist_done", "u_mbist.bist_fail", "u_predictor.prev_valid", "u_cdc.sof_early_seen"]
reason = "status flags that change at most once per BIST run or frame; software reads each bit on its own"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.hold"]
to = ["u_cdc.cfg_pend"]
reason = "the configuration stays in hold from the request until the acknowledge returns, and clk_core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_stats.stat_bits", "u_stats.stat_dist", "u_stats.stat_activity", "u_stats.stat_count"]
to = ["u_cdc.bus_stat_bits", "u_cdc.bus_stat_dist", "u_cdc.bus_stat_activity", "u_cdc.bus_stat_count"]
reason = "the frame's statistics stay unchanged while the statistics request is up, and hclk takes them on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset is asserted at once and released through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP reset of IEEE 1149.1 clears every TAP register at once, and the test controller releases it with tck stopped"
