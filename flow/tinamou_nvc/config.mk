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

# Corners, with the SRAM and partition views
CHANNEL_VIEWS := $(BUILD)/nvc_channel/views
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(CHANNEL_VIEWS)/nvc_channel.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(CHANNEL_VIEWS)/nvc_channel_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(CHANNEL_VIEWS)/nvc_channel_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(CHANNEL_VIEWS)/nvc_channel_typ.lib

# Floorplan: 10,632 sites by 270 rows, a 5:1 outline
export DIE_AREA = 0 0 5103.36 1020.6
export CORE_AREA = 7.68 3.78 5095.68 1016.82
export MAKE_TRACKS = $(PROJECT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT)/flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan_swap.tcl

# Partitions in a row along the south edge, map SRAMs along the north edge.
# The partition pitch is 15 strap pitches and 2,440 sites.
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/top_macros.tcl
export PARTITION_ORIGIN_X = 219.36
export PARTITION_PITCH = 1171.2
export PARTITION_SOUTH_BAND = 30.24
export MAP_GAP = 0
export SRAM_PIN_HALO = 40
export SRAM_REGISTER_BAND = 15
export MACRO_PLACE_HALO = 0 0
export SOLVER_UNIT = u_solver
export SOLVER_DENSITY = 0.65

# Power grid: TopMetal1 straps on the partitions' pitch and origin
export PDN_TCL = $(PROJECT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT)/flow/partition_power.tcl
export PDN_STRAP_PITCH = 78.08
export PDN_STRAP_WIDTH = 2.2
export PDN_STRAP_ORIGIN = 238.88
export PDN_SRAM_WIDTH = 2.0
export PDN_SRAM_PITCH = 20

# Pins
export PRE_IO_PLACEMENT_TCL = $(PROJECT)/flow/top_pins.tcl
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3
export STREAM_PIN_SPAN = 1270

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/place_repair.tcl

# Clock tree and repair
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100
