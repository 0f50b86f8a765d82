# Top level

export DESIGN_NAME = tinamou_nvc
export PLATFORM = ihp-sg13g2
PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist

# Netlist and constraints, copied in by the project's Makefile
BUILD ?= $(PROJECT)/build
export SYNTH_NETLIST_FILES = $(BUILD)/synth/tinamou_nvc/netlist.v
export SDC_FILE ?= $(PROJECT)/constraints/tinamou_nvc.sdc
export LEVEL_SDC = $(SDC_FILE)

# Corners, with the SRAM and partition views
CHANNEL_VIEWS := $(BUILD)/nvc_channel/views
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(CHANNEL_VIEWS)/nvc_channel.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds \
	$(BUILD)/flow/nvc_channel/results/ihp-sg13g2/nvc_channel/base/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(CHANNEL_VIEWS)/nvc_channel_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(CHANNEL_VIEWS)/nvc_channel_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(CHANNEL_VIEWS)/nvc_channel_typ.lib

# Floorplan: 10,793 sites by 272 rows, the 5:1 outline of 5.38 mm2 within the
# goal of 5.40 mm2. Each channel's maps and allocators stand in the strip above
# its own partition, so the strip carries only narrow, registered signals
# between the quarters. The strip's global routing overflowed this outline
# until each channel's solver slice was fenced above its partition's pins and
# the partitions left a band of Metal5 to the top (run 17); without the band
# it still overflowed by 20,942 tracks. Layout 18 (runs 14 and 16) stood on
# 5,600.16 x 1,118.88 um.
export DIE_AREA = 0 0 5196.00 1035.72
export CORE_AREA = 7.68 3.78 5188.32 1031.94
export MAKE_TRACKS = $(PROJECT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT)/flow/fastroute.tcl
# Keep more of Metal3 than in the partition, since the strip's wires run
# mostly east and west
export LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.3 Metal4-TopMetal1 0.15
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan_swap.tcl

# Partitions in a row along the south edge, each channel's map SRAMs on the
# north edge of its quarter. The partition pitch is 16 strap pitches and
# 2,602 sites, which leaves channels of 20 um. The band south of the
# partitions is four rows: at eight, the placer spread 4,408 cells of the
# strip into it, whose nets then ran round the partitions (run 17).
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/top_macros.tcl
export PARTITION_ORIGIN_X = 109.44
export PARTITION_PITCH = 1249.28
export PARTITION_SOUTH_BAND = 15.12
# The two maps of a channel stand 10.08 um apart. Abutted, the NWells at their
# facing edges left less than the 1.8 um of PWell that rule NW.b1 asks for
# (8 markers on run 13's layout).
export MAP_GAP = 10.08
export POST_TAPCELL_TCL = $(PROJECT)/flow/cut_short_rows.tcl
export MIN_ROW_LENGTH = 15
export SRAM_PIN_HALO = 40
export SRAM_REGISTER_BAND = 15
export MACRO_PLACE_HALO = 0 0
export SOLVER_UNIT = u_solver
export SLICE_UNITS = u_arbiter.g_slice*
export SOLVER_DENSITY = 0.55
export SYNC_COLUMN_WIDTH = 60
export WEST_SYNCHRONIZERS = ^u_(axil_reset|power_sync)\.
export CENTRE_SYNCHRONIZERS = ^u_core_reset\.
# Each channel's solver slice and boundary registers are kept in a region
# above that channel's partition pins, beside the solver's fence.
export POST_MACRO_PLACE_TCL = $(PROJECT)/flow/slice_regions.tcl

# Power grid: TopMetal1 straps on the partitions' pitch and origin
export PDN_TCL = $(PROJECT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT)/flow/partition_power.tcl
export PDN_STRAP_PITCH = 78.08
export PDN_STRAP_WIDTH = 2.2
export PDN_STRAP_ORIGIN = 128.96
export PDN_SRAM_WIDTH = 2.0
export PDN_SRAM_PITCH = 20

# Pins
export PRE_IO_PLACEMENT_TCL = $(PROJECT)/flow/top_pins.tcl
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3
export STREAM_PIN_SPAN = 360

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT)/flow/pre_detail_place.tcl
# Repair cells join the fenced region they are placed in, so that the
# legalizer does not pile them up at the solver fence's edges
export REGION_REPAIR_CELLS = 1
export PARTITION_DIODES = sg13g2_antennanp

# Scan chains after the partitions' own, on bits 16 to 23. Seven chains of
# 700 cannot hold the top's clk flops, so clk fills all eight and the
# axil_clk flops take the start of bit 23, ahead of a lockup latch.
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/top_global_place.tcl
# The band south of the partitions is blocked during global placement
# (flow/south_band_place.tcl) and open again after it, for the NAND channels'
# port buffers, the clock tree and the repairs. Open to placement, it took
# 133 registers and 2,294 other cells of the strip, and its clock branch was
# the latest of the tree (run 17).
export PRE_GLOBAL_PLACE_TCL = $(PROJECT)/flow/south_band_place.tcl
export SOUTH_BAND_BLOCKED = 1
# The core reset and scan enable get trees of their own (flow/fanout_tree.tcl):
# with the flow's repairs the reset was 41 buffers deep after the ECO, and
# its recovery path ended at -0.013 ns in flat timing (run 13).
export FANOUT_TREE_MIN_SINKS = 1000
export SCAN_CHAINS = clk:16-23 axil_clk:23
export SCAN_MAX_LENGTH = 700
export SCAN_END_EXCLUDE = \.stage1\y

# Clock tree and repair
# The tree is held to 0.15 ns of skew, counted at the partitions' flops through
# their insertion delay, and buffers stand up to 300 um apart on the double-width
# trunks. The builder's default of 151 um gave 38 to 50 levels and 4.9 ns of
# latency over the 6 mm die. The axil_clk tree does not wait for the clk tree
# here: flow/post_cts.tcl delays it at its port to meet clk at the register
# file, as the clock plan asks.
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 300 -max_skew 0.15 -no_tree_balance
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/post_cts.tcl
export PRE_CTS_TCL = $(PROJECT)/flow/pre_cts.tcl
export CLOCK_MATCH = axil_clk clk u_regs.*
export PARTITION_MATCH = u_channel* $(CHANNEL_VIEWS)/nvc_channel_slow.lib
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100
# Repair slews to 25% under the limit. Sign-off extracts the slow corner with
# resistance and capacitance some 11% over the flow's rules, and found slews
# up to 16% over the limit where the flow, at a margin of 15%, saw none.
export SLEW_MARGIN = 25

# Routing, cell fill and the closing ECO. The global routing layers of
# flow/fastroute.tcl are set again by the hook that the project's Makefile
# gives the flow before global routing.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/top_global_route.tcl
# Clock buffers whose loads see over 0.2 ns on the global routes are upsized
# before detailed routing. At 0.3 ns a solver branch of the tree ended 0.5 ns
# late after routing, with 0.32 ns edges, and flat skew read 0.97 ns.
export CLOCK_SLEW_GUARD = 0.2
# Then clk is balanced again on the global routes (flow/clock_balance.tcl):
# every subtree whose latest sink comes more than 0.1 ns early is delayed at
# its root by buffers, in two passes. At 5.38 mm2 the tree built on placement
# estimates read 0.859 ns of skew on the global routes, and flat skew after
# routing 0.818 ns, over the 0.6 ns limit. On the final layout two passes
# took the global routes' figure from 0.703 to 0.412 ns with 48 buffers, and
# flat skew after routing is 0.492 ns at the slow corner (run 17). The
# target is the arrival that 99% of the sinks reach (flow/clock_balance.tcl).
export CLOCK_BALANCE = clk
export CLOCK_BALANCE_TOLERANCE = 0.1
export CLOCK_BALANCE_BUFFER = sg13g2_buf_4
export CLOCK_BALANCE_PASSES = 2
export CLOCK_BALANCE_PERCENTILE = 99
# The closing ECO balances once more on the extracted routes (flow/eco.tcl)
export CLOCK_BALANCE_ECO_PASSES = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export POST_DENSITY_FILL_TCL = $(PROJECT)/flow/eco.tcl
# The ECO repairs hold to 0.04 ns, over the 31 ps by which the flow's fast
# corner read hold better than sign-off on the top (run 12).
export ECO_HOLD_MARGIN = 0.04
# The ECO times on extracted parasitics scaled to sign-off's
# (flow/rc_correlation.tcl), which read setup within 18 ps of it. Each
# endpoint it repairs reroutes nets through the crowded strip, and at a
# margin of 0.2 ns the first round touched 2,873 nets and left 70 slew
# violations (run 12). The port budgets count from the mean clock arrival,
# and in flat timing the partitions' flops, 0.19 ns later than the top's on
# average, move that mean, so a port path that the top alone met by 2 ps
# failed by 10 ps there (run 19). Every round repairs setup to 0.1 ns,
# which touched 1,409 nets and then 72.
export ECO_SETUP_MARGIN = 0.1
export ECO_ROUND_SETUP_MARGIN = 0.1
# The ECO's slews are scaled to sign-off's, so it keeps only 3% under the
# limit. At 15%, and with repair_design at the placement's 25% margin, it
# buffered 700 nets, and their reroutes through the strip broke more slews
# than they mended (run 12).
export ECO_SLEW_GUARD = 3
export ECO_FILL_CELLS = $(FILL_CELLS)
export ECO_SLEW_MARGIN = 3
export ECO_ROUNDS = 3
# A wire that still breaks the slew limit after the repairs is cut half way
# along with this buffer (flow/eco.tcl)
export ECO_SPLIT_BUFFER = sg13g2_buf_8
