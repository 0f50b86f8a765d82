# Top-level sign-off configuration

include = ["signoff/tinamou_nvc.limits.toml", "signoff/tinamou_nvc.power.toml"]
design = "design.json"
related_clocks = [["clk", "axil_clk"]]

# The kit's DRC deck with its extra rules took over 48 minutes on the 7.18 mm2
# top without ending, and one of its six parts ran for over 3 h 11 min on the
# 6.27 mm2 top without ending, so every tool of a top-level run gets eight
# times its time-out
patience = 8

[files]
synth = "build/synth/tinamou_nvc/netlist.v"
def = "build/tinamou_nvc/final.def"
gds = "build/flow/tinamou_nvc/results/ihp-sg13g2/tinamou_nvc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tinamou_nvc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tinamou_nvc.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tinamou_nvc.capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "nvc_channel"
lef = "build/nvc_channel/views/nvc_channel.lef"
gds = "build/flow/nvc_channel/results/ihp-sg13g2/nvc_channel/base/6_final.gds"
lib = { slow = "build/nvc_channel/views/nvc_channel_slow.lib", typical = "build/nvc_channel/views/nvc_channel_typ.lib", fast = "build/nvc_channel/views/nvc_channel_fast.lib" }

[[crossing]]
scheme = "other"
from = ["ch0_rb_n", "ch1_rb_n", "ch2_rb_n", "ch3_rb_n", "rst_n", "axil_rst_n"]
to = ["u_channel0.*", "u_channel1.*", "u_channel2.*", "u_channel3.*"]
reason = "each partition synchronizes its dies' ready/busy pins and its reset itself, and its own sign-off run checks those synchronizers; both reset pins reach it only as the power-up clear of its reset synchronizer, low while both are low"

[[crossing]]
scheme = "synchroniser"
from = ["power_fail"]
reason = "power-fail is asynchronous"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each asserted and released on its own clock through a two-stage reset synchronizer in its domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift", "capture"]
reason = "test modes drive every reset from its pin through the synchronizer bypass"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32 bits wide and addressed by byte, so the two low address bits are ignored, as the interface specifies"

[[allow]]
what = "latch"
names = ["scan_lockup_23"]
reason = "lockup latch where scan chain 23 passes from the clk flip-flops to the axil_clk flip-flops"
