# Tinamou-NVC build

BUILD := $(CURDIR)/build
NUM_CORES := 8
export NUM_CORES

include tools/flow.mk

PLATFORM := ihp-sg13g2
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_2P := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_1P := RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C
CORNERS := slow typ fast

.PHONY: all synth-channel place-channel cts-channel route-channel eco-channel views-channel \
	synth-top place-top cts-top route-top eco-top signoff-build signoff ci-flow ci \
	model-test unit-test bench early-channel early-top \
	equiv-channel check-channel check-top check-clock-trunks check-flat-timing check-ir-drop \
	check-bad-inputs four-state scan-shift lint-rtl strip-crossings rc-correlation clean FORCE
all: place-top

# Sources
COMMON_RTL := rtl/nvc_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv
CHANNEL_UNITS := bch_encoder bch_syndrome bch_chien bch_correct onfi_sequencer \
	onfi_datapath channel_control
TOP_UNITS := bm_solver solver_slice solver_arbiter striper gatherer block_allocator map_group vault_control reg_file
CHANNEL_RTL ?= $(COMMON_RTL) rtl/sram_2p_256x32.sv $(CHANNEL_UNITS:%=rtl/%.sv) rtl/nvc_channel.sv
TOP_RTL ?= $(COMMON_RTL) rtl/sram_1p_256x32.sv $(TOP_UNITS:%=rtl/%.sv) rtl/tinamou_nvc.sv
CHANNEL_SDC ?= constraints/nvc_channel.sdc
TOP_SDC ?= constraints/tinamou_nvc.sdc
SDC_INCLUDES := $(wildcard constraints/*.tcl)

# Partition views made from its placed database
CHANNEL_VIEWS := $(BUILD)/nvc_channel/views
CHANNEL_LEF := $(CHANNEL_VIEWS)/nvc_channel.lef
CHANNEL_LIB = $(CHANNEL_VIEWS)/nvc_channel_$(1).lib

# Synthesis inputs by level
SYNTH_RTL_nvc_channel = $(CHANNEL_RTL)
SDC_nvc_channel = $(CHANNEL_SDC)
SYNTH_LIBS_nvc_channel := $(CELL_LIB_slow) $(SRAM_DIR)/lib/$(SRAM_2P)_$(SRAM_CORNER_slow).lib
SYNTH_LEFS_nvc_channel := $(CELL_LEF) $(SRAM_DIR)/lef/$(SRAM_2P).lef
SYNTH_BLACKBOXES_nvc_channel :=
SYNTH_KEEP_nvc_channel :=

SYNTH_RTL_tinamou_nvc = $(TOP_RTL)
SDC_tinamou_nvc = $(TOP_SDC)
SYNTH_LIBS_tinamou_nvc := $(CELL_LIB_slow) $(SRAM_DIR)/lib/$(SRAM_1P)_$(SRAM_CORNER_slow).lib \
	$(call CHANNEL_LIB,slow)
SYNTH_LEFS_tinamou_nvc := $(CELL_LEF) $(SRAM_DIR)/lef/$(SRAM_1P).lef $(CHANNEL_LEF)
SYNTH_BLACKBOXES_tinamou_nvc :=

# Each channel's solver slice keeps its own cells, which placement then keeps
# beside that channel's partition
SYNTH_KEEP_tinamou_nvc := solver_slice

# Record the content of a stage's inputs, so that the stage is redone when
# that content changes and not when a checkout only touches the files.
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

$(BUILD)/synth/nvc_channel/inputs.sha: FORCE
	$(call record_inputs,$(CHANNEL_RTL) $(CHANNEL_SDC) $(SDC_INCLUDES) $(SYNTH_LIBS_nvc_channel) $(SYNTH_SCRIPT),$(SYNTH_SETTINGS))

$(BUILD)/synth/tinamou_nvc/inputs.sha: FORCE $(call CHANNEL_LIB,slow) $(CHANNEL_LEF)
	$(call record_inputs,$(TOP_RTL) $(TOP_SDC) $(SDC_INCLUDES) $(SYNTH_LIBS_tinamou_nvc) $(SYNTH_SCRIPT),$(SYNTH_SETTINGS) $(SYNTH_KEEP_tinamou_nvc))

synth-channel: $(BUILD)/synth/nvc_channel/netlist.v
synth-top: $(BUILD)/synth/tinamou_nvc/netlist.v

# Layout with the flow, one work folder per level
FLOW_WORK = $(BUILD)/flow/$(1)
FLOW_RESULTS = $(BUILD)/flow/$(1)/results/$(PLATFORM)/$(1)/base
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(call FLOW_WORK,$(1)) \
	BUILD=$(BUILD) SDC_FILE=$(abspath $(SDC_$(1))) NUM_CORES=$(NUM_CORES) \
	OPENROAD_EXE=$(OPENROAD_EXE) $(FLOW_TOOL_HOOKS) \
	-o $(call FLOW_RESULTS,$(1))/1_2_yosys.v -o $(call FLOW_RESULTS,$(1))/1_2_yosys.sdc

# Hooks by level
HOOKS_nvc_channel := channel
PDN_HOOKS_nvc_channel := flow/partition_band.tcl
HOOKS_tinamou_nvc := top
PDN_HOOKS_tinamou_nvc := flow/partition_power.tcl
TAPCELL_HOOKS_tinamou_nvc := flow/cut_short_rows.tcl
PLACE_HOOKS_tinamou_nvc := flow/top_global_place.tcl flow/fanout_tree.tcl flow/south_band_place.tcl
CTS_HOOKS_tinamou_nvc := flow/pre_cts.tcl
CTS_HOOKS_nvc_channel := flow/partition_band_cts.tcl
GRT_HOOKS_tinamou_nvc := flow/top_global_route.tcl flow/clock_balance.tcl flow/clock_latency.tcl
ECO_HOOKS_tinamou_nvc := flow/clock_balance.tcl flow/clock_latency.tcl

# Steps of the flow and the project files that each one reads
STEP_INPUTS_1_synth = $(BUILD)/synth/$(1)/netlist.v $(SDC_$(1)) $(SDC_INCLUDES) $(LEVEL_VIEWS_$(1))
STEP_INPUTS_2_1_floorplan = flow/$(1)/config.mk flow/tracks.tcl flow/fastroute.tcl \
	flow/scan_swap.tcl tools/flow.mk
STEP_INPUTS_2_2_floorplan_macro = flow/$(HOOKS_$(1))_macros.tcl flow/sram_registers.tcl $(TAPCELL_HOOKS_$(1)) \
	$(if $(filter tinamou_nvc,$(1)),flow/slice_regions.tcl)
STEP_INPUTS_2_4_floorplan_pdn = flow/pdn.tcl $(PDN_HOOKS_$(1))
STEP_INPUTS_3_2_place_iop = flow/$(HOOKS_$(1))_pins.tcl
STEP_INPUTS_3_3_place_gp = flow/scan_stitch.tcl $(PLACE_HOOKS_$(1))
STEP_INPUTS_3_5_place_dp = flow/place_repair.tcl flow/region_cells.tcl flow/pre_detail_place.tcl
STEP_INPUTS_4_1_cts = flow/post_cts.tcl flow/clock_latency.tcl $(CTS_HOOKS_$(1))
STEP_INPUTS_5_1_grt = flow/fastroute.tcl flow/clock_slew.tcl tools/pre_global_route.tcl $(GRT_HOOKS_$(1))
STEP_INPUTS_6_1_fill = flow/eco.tcl tools/pre_global_route.tcl $(ECO_HOOKS_$(1))
# The top's outline settings, where make's command line gives them, join its
# floorplan's record, so that a build folder tried at another outline redoes
# the floorplan. They are meant for the top alone. The partition's band
# height joins the partition's record in the same way, except at 0, which
# keeps the record of a build without it.
STEP_SETTINGS_2_1_floorplan = $(if $(filter tinamou_nvc,$(1)),$(foreach name,DIE_AREA CORE_AREA PARTITION_ORIGIN_X \
	PDN_STRAP_ORIGIN,$(if $(filter command line,$(origin $(name))),$(name)=$($(name)))))$(if \
	$(filter nvc_channel,$(1)),$(if $(filter command line,$(origin PARTITION_BAND_HEIGHT)),$(if \
	$(filter-out 0,$(PARTITION_BAND_HEIGHT)),PARTITION_BAND_HEIGHT=$(PARTITION_BAND_HEIGHT))))
FLOW_STEPS := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_4_floorplan_pdn 3_2_place_iop \
	3_3_place_gp 3_5_place_dp 4_1_cts 5_1_grt 6_1_fill

# Copy the netlist in, and remove the result of each step whose inputs changed;
# the flow then redoes that step and every later one. The flow's copy of the
# constraints sources the project's file, which reads its neighbours.
define flow_prepare
	@mkdir -p $(call FLOW_RESULTS,$(1))
	@cmp -s $(BUILD)/synth/$(1)/netlist.v $(call FLOW_RESULTS,$(1))/1_2_yosys.v \
	  || cp $(BUILD)/synth/$(1)/netlist.v $(call FLOW_RESULTS,$(1))/1_2_yosys.v
	@echo "source $(abspath $(SDC_$(1)))" > $(call FLOW_RESULTS,$(1))/1_2_yosys.sdc.new
	@cmp -s $(call FLOW_RESULTS,$(1))/1_2_yosys.sdc.new $(call FLOW_RESULTS,$(1))/1_2_yosys.sdc \
	  && rm $(call FLOW_RESULTS,$(1))/1_2_yosys.sdc.new \
	  || mv $(call FLOW_RESULTS,$(1))/1_2_yosys.sdc.new $(call FLOW_RESULTS,$(1))/1_2_yosys.sdc
	@$(foreach step,$(FLOW_STEPS),sum=$$({ cat $(call STEP_INPUTS_$(step),$(1)); $(if $(strip $(call STEP_SETTINGS_$(step),$(1))),echo "$(strip $(call STEP_SETTINGS_$(step),$(1)))";) } | sha256sum | cut -c1-32); \
	  record=$(call FLOW_WORK,$(1))/$(step).sha; \
	  if [ "$$sum" != "$$(cat $$record 2>/dev/null)" ]; then \
	    echo "flow: $(1) $(step) inputs changed"; \
	    rm -f $(call FLOW_RESULTS,$(1))/$(step).odb; \
	    echo $$sum > $$record; \
	  fi;)
endef

# Views for timing and pictures by level
LEVEL_VIEWS_tinamou_nvc = $(CHANNEL_LEF) $(foreach corner,$(CORNERS),$(call CHANNEL_LIB,$(corner)))
LEFS_nvc_channel := $(CELL_LEF) $(SRAM_DIR)/lef/$(SRAM_2P).lef
LEFS_tinamou_nvc := $(CELL_LEF) $(SRAM_DIR)/lef/$(SRAM_1P).lef $(CHANNEL_LEF)
LIBS_nvc_channel = $(CELL_LIB_$(1)) $(SRAM_DIR)/lib/$(SRAM_2P)_$(SRAM_CORNER_$(1)).lib
LIBS_tinamou_nvc = $(CELL_LIB_$(1)) $(SRAM_DIR)/lib/$(SRAM_1P)_$(SRAM_CORNER_$(1)).lib \
	$(call CHANNEL_LIB,$(1))

# Stages of a level and the result of the flow that ends each one
STAGE_RESULT_placed := 3_place
STAGE_RESULT_cts := 4_cts
STAGE_RESULT_routed := 5_route
STAGE_RESULT_final := 6_final
STAGE_TARGETS = $(call FLOW_RESULTS,$(1))/$(if $(filter final,$(2)),6_final.def,$(STAGE_RESULT_$(2)).odb) \
	$(call FLOW_RESULTS,$(1))/$(STAGE_RESULT_$(2)).sdc
STAGES := placed cts routed final

# Stream a level's GDS only when it is missing or older than its DEF or a
# block's GDS. The flow streams anew on every call, and a GDS streamed again
# differs in its dates, so a partition's earlier DRC and LVS runs would no
# longer stand for the file that the top's LVS reads.
GDS_BLOCKS_tinamou_nvc = $(call FLOW_RESULTS,nvc_channel)/6_final.gds
define stream_gds
	@gds=$(call FLOW_RESULTS,$(1))/6_final.gds; fresh=1; \
	for input in $(call FLOW_RESULTS,$(1))/6_final.def $(GDS_BLOCKS_$(1)); do \
	  [ -s $$gds ] && [ $$gds -nt $$input ] || fresh=0; \
	done; \
	[ $$fresh = 1 ] || $(call FLOW_MAKE,$(1)) $$gds
endef

# Run the flow to the end of a stage and copy its database out; then time it
# at both corners, write its DEF and draw it
define stage_rules
$(BUILD)/$(1)/$(2).odb: $(BUILD)/synth/$(1)/netlist.v $$(LEVEL_VIEWS_$(1)) FORCE
	$$(call flow_prepare,$(1))
	$$(call FLOW_MAKE,$(1)) $$(call STAGE_TARGETS,$(1),$(2))
	$$(if $$(filter final,$(2)),$$(call stream_gds,$(1)))
	@mkdir -p $(BUILD)/$(1)
	@cmp -s $$(call FLOW_RESULTS,$(1))/$$(STAGE_RESULT_$(2)).odb $$@ \
	  || cp $$(call FLOW_RESULTS,$(1))/$$(STAGE_RESULT_$(2)).odb $$@
	@cmp -s $$(call FLOW_RESULTS,$(1))/$$(STAGE_RESULT_$(2)).sdc $(BUILD)/$(1)/$(2).sdc \
	  || cp $$(call FLOW_RESULTS,$(1))/$$(STAGE_RESULT_$(2)).sdc $(BUILD)/$(1)/$(2).sdc

$(BUILD)/$(1)/$(2).def: $(BUILD)/$(1)/$(2).odb
	STAGE=$(2) LEVEL_LIBS_SLOW="$$(call LIBS_$(1),slow)" LEVEL_LIBS_FAST="$$(call LIBS_$(1),fast)" \
	  DESIGN_DB=$$< DESIGN_SDC=$(BUILD)/$(1)/$(2).sdc LEVEL_SDC=$(abspath $(SDC_$(1))) \
	  REPORT_DIR=$(BUILD)/$(1) \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  $$(LAYOUT_CMD) flow/report_stage.tcl > $(BUILD)/$(1)/report_$(2).log 2>&1 \
	  || { rm -f $$@; tail -20 $(BUILD)/$(1)/report_$(2).log; exit 1; }
	$(if $(filter routed final,$(2)),$$(call route_figures,$(1),$(2)))
	@cat $(BUILD)/$(1)/$(2)_summary.txt

$(BUILD)/$(1)/$(1)_$(2).png: $(BUILD)/$(1)/$(2).def
	LEVEL_LEFS="$(TECH_LEF) $$(LEFS_$(1))" DESIGN_DEF=$$< IMAGE=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/save_image.tcl > $(BUILD)/$(1)/save_image_$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/save_image_$(2).log; exit 1; }
	@echo "picture: $$@"
endef
$(foreach level,nvc_channel tinamou_nvc,$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

STAGE_FILES = $(BUILD)/$(1)/$(2).def $(BUILD)/$(1)/$(1)_$(2).png
place-channel: $(call STAGE_FILES,nvc_channel,placed)
cts-channel: $(call STAGE_FILES,nvc_channel,cts)
route-channel: $(call STAGE_FILES,nvc_channel,routed)
eco-channel: $(call STAGE_FILES,nvc_channel,final)
place-top: $(call STAGE_FILES,tinamou_nvc,placed)
cts-top: $(call STAGE_FILES,tinamou_nvc,cts)
route-top: $(call STAGE_FILES,tinamou_nvc,routed)
eco-top: $(call STAGE_FILES,tinamou_nvc,final)

# Partition views from the final database, one session for each corner. The
# constraints lose their driving cells, which would otherwise be counted into
# every arc of the view.
$(CHANNEL_VIEWS)/views.sdc: $(BUILD)/nvc_channel/final.odb
	@mkdir -p $(@D)
	grep -v "^ *set_driving_cell" $(BUILD)/nvc_channel/final.sdc > $@

$(call CHANNEL_LIB,%) $(CHANNEL_VIEWS)/nvc_channel_%.lef: $(CHANNEL_VIEWS)/views.sdc flow/abstract.tcl
	CORNER=$* CORNER_LIBS="$(call LIBS_nvc_channel,$*)" \
	  DESIGN_DB=$(BUILD)/nvc_channel/final.odb DESIGN_SDC=$< VIEW_DIR=$(CHANNEL_VIEWS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_CMD) flow/abstract.tcl > $(CHANNEL_VIEWS)/abstract_$*.log 2>&1 \
	  || { tail -20 $(CHANNEL_VIEWS)/abstract_$*.log; exit 1; }

$(CHANNEL_LEF): $(call CHANNEL_LIB,slow)
	cp $(CHANNEL_VIEWS)/nvc_channel_slow.lef $@

views-channel: $(CHANNEL_LEF) $(foreach corner,$(CORNERS),$(call CHANNEL_LIB,$(corner)))

# Floorplan and scan checks on the final database of a level
check-channel: $(BUILD)/nvc_channel/final.odb
	DESIGN_DB=$< LEVEL=nvc_channel $(LAYOUT_CMD) scripts/check_floorplan.tcl

check-top: $(BUILD)/tinamou_nvc/final.odb
	DESIGN_DB=$< LEVEL=tinamou_nvc $(LAYOUT_CMD) scripts/check_floorplan.tcl

# Every level from the netlists to GDS, the partition's views between them
signoff-build: eco-channel views-channel eco-top
	$(MAKE) --no-print-directory check-channel check-top

# Continuous integration: synthesis, the flow through global placement of the
# partition, its checks, and the proof of its last netlist against the RTL
ci-flow: $(BUILD)/synth/nvc_channel/netlist.v
	$(call flow_prepare,nvc_channel)
	$(call FLOW_MAKE,nvc_channel) $(call FLOW_RESULTS,nvc_channel)/3_3_place_gp.odb
	BUILD=$(BUILD) RESULTS=$(call FLOW_RESULTS,nvc_channel) LEVEL=nvc_channel \
	  LAYOUT_CMD="$(LAYOUT_CMD)" LEVEL_LIBS="$(call LIBS_nvc_channel,slow)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) scripts/ci_flow.sh; \
	  status=$$?; $(MAKE) --no-print-directory equiv-channel || status=1; exit $$status

equiv-channel: $(BUILD)/equiv/nvc_channel/ref/ref.v
	$(call equivalence_check,nvc_channel,$(BUILD)/ci/nvc_channel/netlist.v)

lint-rtl:
	verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module nvc_channel \
	  $(CHANNEL_RTL) $(SRAM_DIR)/verilog/$(SRAM_2P).v \
	  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/models/sg13g2_slgcp_1.v

# Top with the partition as a black box, for its early constraint check
$(BUILD)/synth/early/tinamou_nvc/netlist.v: $(TOP_RTL) rtl/nvc_channel.sv $(TOP_SDC) $(SDC_INCLUDES) $(SYNTH_SCRIPT)
	$(synthesize_early_top)

# Reference model self-test
model-test:
	@mkdir -p $(BUILD)/model
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -f model/model.f model/model_selftest.sv \
	  --top-module model_selftest -Mdir $(BUILD)/model/obj -o model_selftest > $(BUILD)/model/build.log 2>&1 \
	  || { tail -20 $(BUILD)/model/build.log; exit 1; }
	$(BUILD)/model/obj/model_selftest +seed=1 > $(BUILD)/model/run.log 2>&1; tail -3 $(BUILD)/model/run.log
	@grep -q "^MODEL PASS" $(BUILD)/model/run.log

# Chien search and correction at every root count
unit-test:
	tests/run_unit.sh

# Testbench, its mutants and its coverage on the RTL, by the sign-off command,
# and the coverage of the partition's modules alone
bench:
	signoff run signoff/tinamou_nvc.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench
	signoff run signoff/nvc_channel.toml --only coverage --out $(BUILD)/signoff/coverage_nvc_channel

# Constraints of each level before routing: the partition as CI places it,
# the top as synthesized with the partition left a black box
early-channel:
	signoff run signoff/nvc_channel.toml --early $(BUILD)/ci/nvc_channel/legalized.def \
	  --out $(BUILD)/signoff/early_nvc_channel
early-top: $(BUILD)/synth/early/tinamou_nvc/netlist.v
	signoff run signoff/tinamou_nvc.toml --early $< --out $(BUILD)/signoff/early_tinamou_nvc

# Everything that continuous integration runs
ci: model-test unit-test four-state bench bench-round-trip bench-roots-8 bench-bad-inputs ci-flow \
	early-channel early-top
	@echo "ci: all checks passed"

# Rebuild every level to GDS, then the whole sign-off and the project's own checks
# Both levels through the sign-off command with its release bars, the
# partition's run first, then the project's own checks. SIGNOFF_FLAGS= on
# make's command line runs the checks without the release bars.
SIGNOFF_FLAGS ?= --release
signoff: signoff-build
	status=0; \
	signoff run signoff/nvc_channel.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/nvc_channel || status=1; \
	signoff run signoff/tinamou_nvc.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/tinamou_nvc || status=1; \
	$(MAKE) --no-print-directory check-clock-trunks || status=1; \
	$(MAKE) --no-print-directory check-flat-timing || status=1; \
	$(MAKE) --no-print-directory check-merged-coupling || status=1; \
	$(MAKE) --no-print-directory strip-crossings || status=1; \
	$(MAKE) --no-print-directory check-ir-drop || status=1; \
	$(MAKE) --no-print-directory check-supply-em || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	exit $$status

# Clock trunks of each routed level against Metal4/Metal5 and double width
check-clock-trunks:
	for level in nvc_channel tinamou_nvc; do \
	  DESIGN_DB=$(BUILD)/$$level/final.odb $(LAYOUT_CMD) scripts/check_clock_trunks.tcl || exit 1; \
	done

# Flat timing of the top with the partitions' final netlists and parasitics in
# place of their views, one session for each corner: setup and hold at slow,
# hold at fast, and clk skew across both levels at each
FLAT_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(SRAM_1P).lef $(SRAM_DIR)/lef/$(SRAM_2P).lef
FLAT_LIBS = $(CELL_LIB_$(1)) $(SRAM_DIR)/lib/$(SRAM_1P)_$(SRAM_CORNER_$(1)).lib \
	$(SRAM_DIR)/lib/$(SRAM_2P)_$(SRAM_CORNER_$(1)).lib
# Arguments: corner, and optionally the top's SPEF, the partitions' SPEFs and
# the report folder
define flat_timing
	@mkdir -p $(or $(4),$(BUILD)/flat_timing/$(1))
	@echo "flat timing: $(1) corner, log in $(or $(4),$(BUILD)/flat_timing/$(1))"
	@CORNER=$(1) CORNER_LIBS="$(call FLAT_LIBS,$(1))" LEVEL_LEFS="$(FLAT_LEFS)" \
	  TOP_NETLIST=$(call FLOW_RESULTS,tinamou_nvc)/6_final.v TOP_SPEF=$(or $(2),$(BUILD)/tinamou_nvc/final_$(1).spef) \
	  CHANNEL_NETLIST=$(call FLOW_RESULTS,nvc_channel)/6_final.v \
	  CHANNEL_SPEF="$(or $(3),$(BUILD)/nvc_channel/final_$(1).spef)" \
	  TOP_SDC=constraints/tinamou_nvc.func.sdc REPORT_DIR=$(or $(4),$(BUILD)/flat_timing/$(1)) \
	  $(LAYOUT_CMD) scripts/flat_timing.tcl > $(or $(4),$(BUILD)/flat_timing/$(1))/flat_timing.log 2>&1; \
	  status=$$?; \
	  grep -E "^(  |Flat|Reading|Linking|Clocks|Insertion|Skew|Slack|Reports)" $(or $(4),$(BUILD)/flat_timing/$(1))/flat_timing.log; \
	  exit $$status
endef

check-flat-timing: $(BUILD)/nvc_channel/final.def $(BUILD)/tinamou_nvc/final.def
	status=0; \
	$(MAKE) --no-print-directory flat-timing-slow || status=1; \
	$(MAKE) --no-print-directory flat-timing-fast || status=1; \
	exit $$status

flat-timing-%: FORCE
	$(call flat_timing,$*)

# Coupling between the levels. Each level is extracted without the other's
# metal: the top's wires run over the partitions on Metal5 in their band and
# on TopMetal1, above the partitions' Metal4 and Metal5. The merged layout is
# extracted at each level with the other level's wires added as grounded
# shapes, and flat timing runs again on those extractions; the difference
# from check-flat-timing is the coupling's cost, which both levels carry.
MERGED := $(BUILD)/merged_coupling
PARTITION_NAMES := u_channel0 u_channel1 u_channel2 u_channel3
merged_wires = MODE=$(1) PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_CMD) scripts/merged_wires.tcl

.PHONY: check-merged-coupling merged-coupling-bad-input
check-merged-coupling: $(BUILD)/nvc_channel/final.def $(BUILD)/tinamou_nvc/final.def
	@mkdir -p $(MERGED)
	DESIGN_DB=$(BUILD)/nvc_channel/final.odb LAYERS="Metal4 Metal5" OUT=$(MERGED)/partition_wires.txt \
	  $(call merged_wires,dump_partition) > $(MERGED)/dump_partition.log 2>&1 || { tail -3 $(MERGED)/dump_partition.log; exit 1; }
	DESIGN_DB=$(BUILD)/tinamou_nvc/final.odb LAYERS="Metal5 TopMetal1" OUT_DIR=$(MERGED)/top_wires \
	  $(call merged_wires,dump_top) > $(MERGED)/dump_top.log 2>&1 || { tail -3 $(MERGED)/dump_top.log; exit 1; }
	DESIGN_DB=$(BUILD)/tinamou_nvc/final.odb WIRES=$(MERGED)/partition_wires.txt INSTANCES="$(PARTITION_NAMES)" \
	  LEVEL_LIBS_SLOW="$(call LIBS_tinamou_nvc,slow)" LEVEL_LIBS_FAST="$(call LIBS_tinamou_nvc,fast)" \
	  OUT_SPEF=$(MERGED)/tinamou_nvc.spef $(call merged_wires,merge) > $(MERGED)/merge_top.log 2>&1 \
	  || { tail -3 $(MERGED)/merge_top.log; exit 1; }
	for name in $(PARTITION_NAMES); do \
	  DESIGN_DB=$(BUILD)/nvc_channel/final.odb WIRES=$(MERGED)/top_wires/$$name.txt \
	    LEVEL_LIBS_SLOW="$(call LIBS_nvc_channel,slow)" LEVEL_LIBS_FAST="$(call LIBS_nvc_channel,fast)" \
	    OUT_SPEF=$(MERGED)/$$name.spef $(call merged_wires,merge) > $(MERGED)/merge_$$name.log 2>&1 \
	    || { tail -3 $(MERGED)/merge_$$name.log; exit 1; }; \
	done
	grep -h "^Merged wires: [0-9]" $(MERGED)/*.log
	python3 scripts/merged_coupling.py --pair tinamou_nvc $(BUILD)/tinamou_nvc/final_slow.spef $(MERGED)/tinamou_nvc_slow.spef \
	  $(foreach name,$(PARTITION_NAMES),--pair $(name) $(BUILD)/nvc_channel/final_slow.spef $(MERGED)/$(name)_slow.spef) \
	  | tee $(MERGED)/capacitance.txt
	status=0; \
	$(MAKE) --no-print-directory merged-timing-slow || status=1; \
	$(MAKE) --no-print-directory merged-timing-fast || status=1; \
	exit $$status

merged-timing-%: FORCE
	$(call flat_timing,$*,$(MERGED)/tinamou_nvc_$*.spef,$(foreach name,$(PARTITION_NAMES),$(MERGED)/$(name)_$*.spef),$(MERGED)/flat_$*)

# Each bad input must make it fail: a top without its partitions, and a wire
# file with a line cut short
merged-coupling-bad-input:
	@mkdir -p $(BAD)
	DESIGN_DB=$(BUILD)/tinamou_nvc/final.odb BAD_DB=$(BAD)/merged_no_partitions.odb \
	  $(LAYOUT_CMD) tests/cases/crossing_no_partitions_db.tcl > $(BAD)/doctor_merged.log 2>&1
	! DESIGN_DB=$(BAD)/merged_no_partitions.odb LAYERS="Metal5 TopMetal1" OUT_DIR=$(BAD)/merged_top_wires \
	  $(call merged_wires,dump_top) > $(BAD)/merged_no_partitions.log 2>&1
	grep "MERGED WIRES FAIL: no placed instance of nvc_channel" $(BAD)/merged_no_partitions.log
	! DESIGN_DB=$(BUILD)/nvc_channel/final.odb WIRES=tests/cases/merged_wires_cut.txt \
	  LEVEL_LIBS_SLOW="$(call LIBS_nvc_channel,slow)" LEVEL_LIBS_FAST="$(call LIBS_nvc_channel,fast)" \
	  OUT_SPEF=$(BAD)/merged_cut.spef $(call merged_wires,merge) > $(BAD)/merged_cut.log 2>&1
	grep "MERGED WIRES FAIL: .*unparsed line" $(BAD)/merged_cut.log
	@echo "bad inputs: the merged coupling check failed on each of its bad inputs"

# Static IR drop of the two levels added per rail, from each level's last
# whole sign-off run
check-ir-drop:
	python3 scripts/ir_drop_sum.py --partition $(BUILD)/signoff/nvc_channel/report.json \
	  --top $(BUILD)/signoff/tinamou_nvc/report.json

# Cells of each final layout by origin: logic, repairs, tree, diodes
cell-classes: $(BUILD)/nvc_channel/final.odb $(BUILD)/tinamou_nvc/final.odb
	for level in nvc_channel tinamou_nvc; do \
	  DESIGN_DB=$(BUILD)/$$level/final.odb $(LAYOUT_CMD) scripts/cell_classes.tcl || exit 1; \
	done

# Sign-off's supply feed points, where the chip's TopMetal2 straps cross each
# level's TopMetal1 straps. The files are committed; run this after a change
# of the power grid or the partitions' place.
power-sources: $(BUILD)/nvc_channel/final.odb $(BUILD)/tinamou_nvc/final.odb
	@mkdir -p $(BUILD)/power_sources
	DESIGN_DB=$(BUILD)/tinamou_nvc/final.odb INSTANCE=u_channel0 OUTPUT=$(BUILD)/power_sources/origin.txt \
	  $(LAYOUT_CMD) scripts/instance_origin.tcl
	DESIGN_DB=$(BUILD)/tinamou_nvc/final.odb OUTPUT=signoff/tinamou_nvc.power.toml \
	  $(LAYOUT_CMD) scripts/power_sources.tcl
	DESIGN_DB=$(BUILD)/nvc_channel/final.odb OUTPUT=signoff/nvc_channel.power.toml \
	  ORIGIN_Y=$$(cut -d' ' -f2 $(BUILD)/power_sources/origin.txt) $(LAYOUT_CMD) scripts/power_sources.tcl

# Nets that cross each quarter line of the top's strip on the routed top
strip-crossings: $(BUILD)/tinamou_nvc/final.odb
	DESIGN_DB=$< $(LAYOUT_CMD) scripts/strip_crossings.tcl

# Measure the flow's extraction and placement estimates against sign-off's
# extraction on both levels' final databases, and write the factors into
# flow/rc_correlation.tcl. The file is committed, so this runs only when the
# extraction rules or the kit change.
CORRELATION := $(BUILD)/rc_correlation
rc-correlation: $(BUILD)/nvc_channel/final.odb $(BUILD)/tinamou_nvc/final.odb
	@mkdir -p $(CORRELATION)
	$(foreach level,nvc_channel tinamou_nvc, \
	  signoff run signoff/$(level).toml --only parasitics --out $(BUILD)/signoff/parasitics_$(level) && \
	  $(foreach case,vias estimate, \
	    CASE=$(case) OUT_DIR=$(CORRELATION)/$(level) DESIGN_DB=$(BUILD)/$(level)/final.odb \
	      LEVEL_LIBS_SLOW="$(call LIBS_$(level),slow)" LEVEL_LIBS_FAST="$(call LIBS_$(level),fast)" \
	      LEVEL_SDC=constraints/$(level).func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	      VIA_RESISTANCE=flow/via_resistance.tcl $(if $(filter estimate,$(case)),ESTIMATE=1) \
	      $(LAYOUT_CMD) scripts/rc_timing.tcl > $(CORRELATION)/$(level).$(case).log 2>&1 &&) true;)
	python3 scripts/rc_correlation.py \
	  $(foreach corner,slow_1p08V_125C:slow fast_1p32V_m40C:fast,$(foreach level,nvc_channel tinamou_nvc, \
	    --pair $(lastword $(subst :, ,$(corner))) $(CORRELATION)/$(level)/vias.spef \
	    $(BUILD)/signoff/parasitics_$(level)/parasitics/$(firstword $(subst :, ,$(corner))).spef \
	    --estimate-pair $(lastword $(subst :, ,$(corner))) \
	    $(CORRELATION)/$(level)/estimate_$(lastword $(subst :, ,$(corner))).spef \
	    $(BUILD)/signoff/parasitics_$(level)/parasitics/$(firstword $(subst :, ,$(corner))).spef)) \
	  --clock-nets '^clknet_' --setrc $(PLATFORM_DIR)/setRC.tcl --tcl flow/rc_correlation.tcl

# Each of these checks on its bad input; the run fails if a check passes there
BAD := $(BUILD)/bad_inputs
check-bad-inputs:
	@mkdir -p $(BAD)
	! python3 scripts/rc_correlation.py --pair slow tests/cases/rc_reference.spef \
	  tests/cases/rc_unparsable.spef > $(BAD)/rc_unparsable.log
	grep -q "FAIL .*unparsable line" $(BAD)/rc_unparsable.log
	! python3 scripts/rc_correlation.py --pair slow tests/cases/rc_reference.spef \
	  tests/cases/rc_unmatched.spef > $(BAD)/rc_unmatched.log
	grep -q "FAIL .*no net of the flow's file" $(BAD)/rc_unmatched.log
	DESIGN_DB=$(BUILD)/tinamou_nvc/final.odb BAD_DB=$(BAD)/unrouted.odb \
	  $(LAYOUT_CMD) tests/cases/strip_unrouted_db.tcl > $(BAD)/doctor_unrouted.log 2>&1
	! DESIGN_DB=$(BAD)/unrouted.odb $(LAYOUT_CMD) scripts/strip_crossings.tcl > $(BAD)/strip.log 2>&1
	grep -q "STRIP CROSSINGS FAIL" $(BAD)/strip.log
	! python3 scripts/ir_drop_sum.py --partition tests/cases/ir_drop_partition.json \
	  --top tests/cases/ir_drop_top_over.json > $(BAD)/ir_drop.log
	grep -q "FAIL  sum on VDD" $(BAD)/ir_drop.log
	! env CORNER=fast CORNER_LIBS="$(call FLAT_LIBS,fast)" LEVEL_LEFS="$(FLAT_LEFS)" \
	  TOP_NETLIST=$(call FLOW_RESULTS,tinamou_nvc)/6_final.v TOP_SPEF=$(BUILD)/tinamou_nvc/final_fast.spef \
	  CHANNEL_NETLIST=$(call FLOW_RESULTS,nvc_channel)/6_final.v CHANNEL_SPEF=$(BUILD)/nvc_channel/final_fast.spef \
	  TOP_SDC=tests/cases/flat_timing_one_clock.sdc \
	  $(LAYOUT_CMD) scripts/flat_timing.tcl > $(BAD)/flat_timing.log 2>&1
	grep -q "FAIL  clock axil_clk is not defined" $(BAD)/flat_timing.log
	for level in nvc_channel tinamou_nvc; do \
	  DESIGN_DB=$(BUILD)/$$level/final.odb BAD_DB=$(BAD)/$$level.odb \
	    $(LAYOUT_CMD) tests/cases/floorplan_bad_db.tcl > $(BAD)/doctor_$$level.log 2>&1 || exit 1; \
	  ! DESIGN_DB=$(BAD)/$$level.odb LEVEL=$$level \
	    $(LAYOUT_CMD) scripts/check_floorplan.tcl > $(BAD)/floorplan_$$level.log 2>&1 || exit 1; \
	done
	grep -q "FAIL  channel between u_channel2 and u_channel3" $(BAD)/floorplan_tinamou_nvc.log
	grep -q "FAIL  .* pins but nand_\*" $(BAD)/floorplan_nvc_channel.log
	! UTILIZATION_TARGET=40 DESIGN_DB=$(BUILD)/nvc_channel/final.odb LEVEL=nvc_channel \
	  $(LAYOUT_CMD) scripts/check_floorplan.tcl > $(BAD)/utilization.log 2>&1
	grep -q "FAIL  utilization" $(BAD)/utilization.log
	tests/cases/broken_scan_copy.sh build/flow/nvc_channel/results/ihp-sg13g2/nvc_channel/base/6_final.v \
	  build/flow/nvc_channel/reports/ihp-sg13g2/nvc_channel/base/scan_chains.rpt $(BAD)/scan
	! CHANNEL_NETLIST=$(BAD)/scan/nvc_channel_cut.v SCAN_SHIFT_OUT=$(BAD)/scan/cut \
	  scripts/scan_shift.sh nvc_channel > $(BAD)/scan_shift.log 2>&1
	grep -q "chain 2 .*FAIL" $(BAD)/scan_shift.log
	DESIGN_DB=$(BUILD)/nvc_channel/final.odb BAD_DB=$(BAD)/trunks.odb \
	  $(LAYOUT_CMD) tests/cases/clock_trunk_bad_db.tcl > $(BAD)/doctor_trunks.log 2>&1
	! DESIGN_DB=$(BAD)/trunks.odb $(LAYOUT_CMD) scripts/check_clock_trunks.tcl > $(BAD)/trunks.log 2>&1
	grep -q "CLOCK TRUNKS FAIL" $(BAD)/trunks.log
	DESIGN_DB=$(BUILD)/nvc_channel/final.odb BAD_DB=$(BAD)/stray_cell.odb \
	  $(LAYOUT_CMD) tests/cases/cell_classes_bad_db.tcl > $(BAD)/doctor_stray_cell.log 2>&1
	! DESIGN_DB=$(BAD)/stray_cell.odb $(LAYOUT_CMD) scripts/cell_classes.tcl > $(BAD)/cell_classes.log 2>&1
	grep -q "FAIL  cells of no known class: stray_cell 1" $(BAD)/cell_classes.log
	$(MAKE) --no-print-directory check-handoff-bad-inputs pin-table-bad-input check-supply-em-bad-input \
	  views-bad-inputs crossing-table-bad-input merged-coupling-bad-input
	@echo "bad inputs: every check failed on its bad input"

# Shift a pattern through every scan chain of the final netlists of both levels
scan-shift:
	SCAN_SHIFT_OUT=$(BUILD)/scan_shift scripts/scan_shift.sh

# No control output unknown after reset, in a four-state simulation
four-state:
	scripts/four_state_reset.sh

# Hand-off views and the documents' generated tables
include handoff.mk docs.mk

# Strip crossings and routing bands of the top's outline
include outline.mk

# Checks of the hand-off views as written
include views.mk

# Testbench runs with the round-trip probes and at other root counts
include bench.mk

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/equiv $(BUILD)/ci \
	  $(BUILD)/nvc_channel $(BUILD)/tinamou_nvc

FORCE:
