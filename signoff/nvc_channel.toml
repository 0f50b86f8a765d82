# Channel partition sign-off configuration

include = ["signoff/nvc_channel.limits.toml", "signoff/nvc_channel.power.toml"]
design = "designs/nvc_channel.json"

[files]
synth = "build/synth/nvc_channel/netlist.v"
def = "build/nvc_channel/final.def"
gds = "build/flow/nvc_channel/results/ihp-sg13g2/nvc_channel/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nvc_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nvc_channel.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/nvc_channel.capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the top's map SRAMs, which the bench around the partition simulates
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# port budgets toward the top, derived in the specification from the top's wires
[[timing.port]]
name = ["cmd_*", "dump_*", "rd_*", "loc_*", "peak_clear", "ppb_log2*", "rsp_*", "syn_*", "fill_peak*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["nand_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[crossing]]
scheme = "synchroniser"
from = ["nand_rb_n"]
reason = "ready/busy pins of the two dies are asynchronous"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_clear_n"]
modes = ["func"]
reason = "asynchronous reset pin, asserted and released on the clock through the partition's own two-stage reset synchronizer, which the power-up clear resets at once while both of the top's reset pins are low"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_clear_n"]
modes = ["shift", "capture"]
reason = "test modes drive every reset from the pin through the synchronizer bypass"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ppb_log2"]
reason = "the pages-per-block setting reaches every partition, but the command row already carries the page, so the partition reads none of it"
