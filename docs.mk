# Document tables and their checks

DOCS_WORK := $(BUILD)/docs_work
.PHONY: pin-table pin-table-bad-input check-supply-em check-supply-em-bad-input

# Pin table of the top from the hand-off abstract, or from an abstract of the
# final database when there is none. The database is read as it stands, so
# this target never starts the flow.
HANDOFF_LEF := $(BUILD)/handoff/tinamou_nvc/tinamou_nvc.lef
PIN_ODB ?= $(BUILD)/tinamou_nvc/final.odb
PIN_LEF = $(if $(wildcard $(HANDOFF_LEF)),$(HANDOFF_LEF),$(DOCS_WORK)/tinamou_nvc.lef)
pin-table:
	@mkdir -p $(DOCS_WORK) doc/generated
	$(if $(wildcard $(HANDOFF_LEF)),,printf 'read_db %s\nwrite_abstract_lef %s\n' \
	  $(abspath $(PIN_ODB)) $(DOCS_WORK)/tinamou_nvc.lef > $(DOCS_WORK)/abstract.tcl && \
	  $(LAYOUT_CMD) $(DOCS_WORK)/abstract.tcl > $(DOCS_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(DOCS_WORK)/abstract.log; exit 1; })
	python3 scripts/pin_table.py $(PIN_LEF) -o doc/generated/tinamou_nvc_pins.rst

pin-table-bad-input:
	@mkdir -p $(DOCS_WORK)
	! python3 scripts/pin_table.py tests/cases/pin_table_off_edge.lef \
	  -o $(DOCS_WORK)/pin_table_bad.rst > $(DOCS_WORK)/pin_table_bad.log
	grep -q "FAIL  pin stray_in .* is on no edge" $(DOCS_WORK)/pin_table_bad.log
	@echo "pin table: failed on its bad input"

# Supply currents of each level's last whole sign-off run against the
# technology LEF's limits
SUPPLY_EM_RUNS ?= $(BUILD)/signoff/nvc_channel $(BUILD)/signoff/tinamou_nvc
check-supply-em:
	status=0; \
	for run in $(SUPPLY_EM_RUNS); do \
	  python3 scripts/supply_em.py $$run || status=1; \
	done; \
	exit $$status

check-supply-em-bad-input:
	@mkdir -p $(DOCS_WORK)
	! python3 scripts/supply_em.py tests/cases/supply_em_over --nets VDD > $(DOCS_WORK)/supply_em_bad.log
	grep -q "FAIL  VDD Metal1: worst 1.3636" $(DOCS_WORK)/supply_em_bad.log
	@echo "supply electromigration: failed on its bad input"
