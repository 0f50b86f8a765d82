# Channel partition

export DESIGN_NAME = nvc_channel
export PLATFORM = ihp-sg13g2
PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist

# Netlist and constraints, copied in by the project's Makefile
BUILD ?= $(PROJECT)/build
export SYNTH_NETLIST_FILES = $(BUILD)/synth/nvc_channel/netlist.v
export SDC_FILE ?= $(PROJECT)/constraints/nvc_channel.sdc
export LEVEL_SDC = $(SDC_FILE)

# Corners, with the SRAM views
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# Floorplan: 2,561 sites by 181 rows, one row and ten sites of margin. The
# outline is wide and shallow, so that four partitions span the top's die.
export DIE_AREA = 0 0 1229.28 684.18
export CORE_AREA = 4.8 3.78 1224.48 680.4
export MAKE_TRACKS = $(PROJECT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT)/flow/fastroute.tcl
export LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan_swap.tcl

# SRAM strip
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/channel_macros.tcl
export STRIP_SOUTH_BAND = 190
export SRAM_PIN_HALO = 40
export SRAM_REGISTER_BAND = 15
export STRIP_GAP = 10

# Power grid: TopMetal1 straps are the supply pins
export PDN_TCL = $(PROJECT)/flow/pdn.tcl
export PDN_STRAP_PITCH = 78.08
export PDN_STRAP_WIDTH = 2.2
export PDN_STRAP_ORIGIN = 19.52
export PDN_SRAM_WIDTH = 2.0
export PDN_SRAM_PITCH = 20

# Band along the north edge (um) where Metal5 is left to the parent, apart
# from the grid's via stack pads. Zero gives no band. The top at 5.38 mm2
# routes with a band of 150 um; without it, its global routing overflowed by
# 20,942 tracks, with 289 gcell edges short of free tracks (run 17).
export PARTITION_BAND_HEIGHT = 150
export POST_PDN_TCL = $(PROJECT)/flow/partition_band.tcl
# With a band, the clock tree's cells in it move below it after the tree is
# built, 30 um clear of it and spread over a fifth of their height in the
# band, so that no trunk needs an east-west run on Metal3 there
export PARTITION_BAND_CTS_TCL = $(PROJECT)/flow/partition_band_cts.tcl
export PARTITION_BAND_CTS_CLEARANCE = 30
export PARTITION_BAND_CTS_SPREAD = 0.2
# Over the SRAM strip, and this far (um) east of its halo, the band starts at
# the halo's top, which leaves the partition's trunks a corridor of Metal5
export PARTITION_BAND_CORRIDOR_EAST = 160

# Pins
export PRE_IO_PLACEMENT_TCL = $(PROJECT)/flow/channel_pins.tcl
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3
export PIN_EDGE_CLEARANCE = 10
# The column starts 100 um east of the SRAM strip's halo, so that the top's
# two map SRAMs above the partition's west part leave every pin free.
export PIN_COLUMN_GAP = 100

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/place_repair.tcl

# Scan chains, stitched by location after the first global placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scan_stitch.tcl
export SCAN_CHAINS = clk:0-3
export SCAN_MAX_LENGTH = 700
export SCAN_END_EXCLUDE = \.stage1\y

# Clock tree and repair
# The tree is held to 0.15 ns of skew with the SRAMs' clock pins among its
# sinks. Left free, the builder hung the SRAMs on a tree of their own that
# reached them 0.75 ns before the flops, which broke the 0.6 ns skew across
# the hierarchy. The SRAMs' hold times (up to 0.96 ns at the slow corner) are
# then met by hold repair on their inputs.
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 100 -max_skew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# Routing, cell fill and the closing ECO. The global routing layers of
# flow/fastroute.tcl are set again by the hook that the project's Makefile
# gives the flow before global routing.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/clock_slew.tcl
export CLOCK_SLEW_GUARD = 0.3
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export POST_DENSITY_FILL_TCL = $(PROJECT)/flow/eco.tcl
export ECO_HOLD_MARGIN = 0.05
export ECO_SETUP_MARGIN = 0.2
export ECO_SLEW_GUARD = 15
export ECO_FILL_CELLS = $(FILL_CELLS)
export ECO_SLEW_MARGIN = 0
export ECO_ROUNDS = 3
# A wire that still breaks the slew limit after the repairs is cut half way
# along with this buffer (flow/eco.tcl)
export ECO_SPLIT_BUFFER = sg13g2_buf_8
