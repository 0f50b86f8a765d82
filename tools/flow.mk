# Tools and their options

# Programs
SYNTH_EXE := gatesyn
export OPENROAD_EXE := /usr/local/bin/laypnr
EQUIV_EXE := eqcheck

# Layout sessions outside the flow's own steps
LAYOUT_CMD = $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES)

# Flow hooks that use the placer's own commands
FLOW_TOOL_HOOKS = PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/pre_global_route.tcl \
	ECO_ROUTE_TCL=$(CURDIR)/tools/pre_global_route.tcl

# Add the router's own figures to a stage summary: the congestion that global
# routing left (GRT-9010, GRT-9011) and the violations of the last detailed
# route, the closing ECO's where it routed
define route_figures
	@logs=$(call FLOW_WORK,$(1))/logs/$(PLATFORM)/$(1)/base; \
	  { grep -h "GRT-9011" $$logs/5_1_grt.log | tail -1 | sed 's/^.*GRT-9011\] /global route: /'; \
	    grep -h "GRT-9010" $$logs/5_1_grt.log | tail -1 | sed 's/^.*GRT-9010\] /global route: /'; \
	    grep -h "Number of violations" $$logs/5_2_route.log $(if $(filter final,$(2)),$$logs/6_1_fill.log) \
	      | tail -1 | sed 's/^.*= */detailed route violations: /'; } >> $(BUILD)/$(1)/$(2)_summary.txt
endef

# Synthesis settings
SYNTH_THREADS := 6
SYNTH_EFFORT := medium
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dly* \
	sg13g2_antennanp sg13g2_decap* sg13g2_fill*
SYNTH_SDC_DIRS = /opt/signoff $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_SETTINGS = $(SYNTH_EXE) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(SYNTH_SDC_DIRS)

# Synthesize one level into build/synth/LEVEL
$(BUILD)/synth/%/netlist.v: $(BUILD)/synth/%/inputs.sha
	@echo "synthesis: $* from $(words $(SYNTH_RTL_$*)) sources"
	@rm -rf $(@D)/stages
	cd $(CURDIR) && DESIGN_NAME=$* SYNTH_OUT=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) TECH_LEF=$(TECH_LEF) \
	  SYNTH_LIBS="$(SYNTH_LIBS_$*)" SYNTH_LEFS="$(SYNTH_LEFS_$*)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RTL="$(SYNTH_RTL_$*)" \
	  SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$*)" SYNTH_KEEP_UNITS="$(SYNTH_KEEP_$*)" \
	  SYNTH_SDC=$(SDC_$*) SYNTH_SDC_DIRS="$(SYNTH_SDC_DIRS)" \
	  $(SYNTH_EXE) $(SYNTH_SCRIPT) \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth.log

# Reference of the RTL for the equivalence check, without the scan outputs,
# which the RTL ties low and the stitched chains drive
$(BUILD)/equiv/%/ref/ref.v: $(BUILD)/synth/%/inputs.sha
	@mkdir -p $(@D)
	$(SYNTH_EXE) ref --top $* $(foreach lib,$(SYNTH_LIBS_$*),--lib $(lib)) \
	  $(foreach box,$(SYNTH_BLACKBOXES_$*),--blackbox $(box)) --remove-port scan_out \
	  --findings $(@D)/findings.txt -o $@ $(SYNTH_RTL_$*) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }

# Prove a netlist of the flow equal to the RTL. The check refuses inputs in its
# working folder and paths through links, so it runs in the resolved folder with
# the designs one level below. The control rule is off because the kit's only
# flop with a set pin is a scan flop: a register that resets to 1 is built as
# a reset flop holding the complement, and then has no partner in the reference.
EQUIV_WALL_S := 1800
define equivalence_check
	@mkdir -p $(BUILD)/equiv/$(1)/in
	sed -E -e '/^module /,/\);/{/^ *scan_out,$$/d}' \
	  -e 's/^( *)output (\[[0-9]+:0\] )?scan_out;/\1wire \2scan_out;/' $(2) > $(BUILD)/equiv/$(1)/in/netlist.v
	cp $(BUILD)/equiv/$(1)/ref/ref.v $(BUILD)/equiv/$(1)/ref/ref.v.boxes $(BUILD)/equiv/$(1)/in/
	rm -rf $(BUILD)/equiv/$(1)/in/stages
	cp -r $(BUILD)/synth/$(1)/stages $(BUILD)/equiv/$(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS_$(1)),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(BUILD)/equiv/$(1)/job.yaml
	cd $$(realpath $(BUILD)/equiv/$(1)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: $(1) FAILED (exit $$status)"; exit 1; fi; \
	  echo "equivalence: $(1) passed"
endef

empty :=
space := $(empty) $(empty)
comma := ,

# Top with the partition left a black box, for the early constraint check in CI
define synthesize_early_top
	@mkdir -p $(@D)
	@rm -rf $(@D)/stages
	cd $(CURDIR) && DESIGN_NAME=tinamou_nvc SYNTH_OUT=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) TECH_LEF=$(TECH_LEF) \
	  SYNTH_LIBS="$(CELL_LIB_slow) $(SRAM_DIR)/lib/$(SRAM_1P)_$(SRAM_CORNER_slow).lib" \
	  SYNTH_LEFS="$(CELL_LEF) $(SRAM_DIR)/lef/$(SRAM_1P).lef" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RTL="$(TOP_RTL) rtl/nvc_channel.sv" \
	  SYNTH_BLACKBOXES="nvc_channel" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIRS="$(SYNTH_SDC_DIRS)" \
	  $(SYNTH_EXE) $(SYNTH_SCRIPT) \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth.log
endef

# Four-state simulation of the RTL after reset
export SIM = poppy sim --top four_state_tb --seed $(or $(SEED),1) -f

# Testbench runs outside the sign-off command: on the RTL with another root
# count, and on the hand-off netlists with the kit's cell models, whose
# specify blocks are left out because timing is static timing's job
TESTBENCH_SIM = poppy sim --top tinamou_nvc_tb --seed $(or $(SEED),1) --threads $(NUM_CORES)
BENCH_SIM = $(TESTBENCH_SIM) -f
GATE_SIM = $(TESTBENCH_SIM) -nospecify -f

# Count the cells of each of the top's units in a synthesis that keeps them
# apart. The units' boundaries stop some optimization, so the sum is a little
# over the flat count that the flow places.
unit-sizes: $(call CHANNEL_LIB,slow) $(CHANNEL_LEF)
	@mkdir -p $(BUILD)/synth/units
	cd $(CURDIR) && DESIGN_NAME=tinamou_nvc SYNTH_OUT=$(BUILD)/synth/units SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) TECH_LEF=$(TECH_LEF) \
	  SYNTH_LIBS="$(SYNTH_LIBS_tinamou_nvc)" SYNTH_LEFS="$(SYNTH_LEFS_tinamou_nvc)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RTL="$(SYNTH_RTL_tinamou_nvc)" \
	  SYNTH_KEEP_UNITS="$(TOP_UNITS)" SYNTH_SDC=$(SDC_tinamou_nvc) SYNTH_SDC_DIRS="$(SYNTH_SDC_DIRS)" \
	  $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(BUILD)/synth/units/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/synth/units/synth.log; exit 1; }
	python3 scripts/unit_sizes.py $(BUILD)/synth/units/cells.rpt
