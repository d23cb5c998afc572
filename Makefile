include flow/settings.mk
include tools/tools.mk

BUILD ?= build/flow
SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
LOGS = $(BUILD)/logs
HASHES = $(BUILD)/hash

DESIGN_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
FLOW_SDC = constraints/pvf_func.sdc
SHIFT_SDC = constraints/pvf_shift.sdc
export BUILD SYNTH_DIR NETLIST LOGS DESIGN_FILES FLOW_SDC SHIFT_SDC

.PHONY: all synth floorplan place check check_flow check_floorplan test_checks early versions clean FORCE
.DELETE_ON_ERROR:

all: place

# CONTENT HASHES
# A stage runs again only when the content of its inputs or settings changes. Each stamp is rewritten only when
# its sum differs, so a rebuilt input with the same content stops the chain there.
define content_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2) | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

SYNTH_INPUTS = $(DESIGN_JSON) $(DESIGN_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk
FLOORPLAN_INPUTS = $(NETLIST) $(SYNTH_DIR)/figures.txt $(FLOW_SDC) flow/setup.tcl flow/floorplan.tcl flow/macros.tcl \
                   flow/pins.tcl flow/power_grid.tcl flow/scan_swap.tcl
PLACE_INPUTS = $(BUILD)/floorplan.odb $(FLOW_SDC) flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/reports.tcl

$(HASHES)/synth.sum: FORCE
	$(call content_hash,$(SYNTH_INPUTS),"$(DESIGN_TOP)" "$(DONT_USE_CELLS)" "$(SS_LIBS)" "$(MACRO_LIBS)")
$(HASHES)/floorplan.sum: $(NETLIST) FORCE
	$(call content_hash,$(FLOORPLAN_INPUTS),"$(FLOW_DONT_USE_CELLS)" "$(CORE_CELL_AREA)" "$(CORE_UTILIZATION)" \
	  "$(CORE_ASPECT)" "$(CORE_MARGIN)" "$(CORE_GRID)" "$(MACRO_HALO)" "$(TAP_DISTANCE)" "$(SCAN_EXCLUDE)" \
	  "$(BUMP_PITCH)" "$(SIGNAL_LAYERS)" "$(CLOCK_LAYERS)")
$(HASHES)/place.sum: $(BUILD)/floorplan.odb FORCE
	$(call content_hash,$(PLACE_INPUTS),"$(PLACE_DENSITY)" "$(SCAN_CHAINS_CORE)" "$(SCAN_CHAINS_APB)" \
	  "$(ACCUMULATE_REGISTERS)")

# SYNTHESIS
synth: $(NETLIST)
$(NETLIST): $(HASHES)/synth.sum
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	@rm -rf $(SYNTH_DIR)/stages
	@echo "synthesis: $(DESIGN_TOP) from $(DESIGN_JSON)"
	@SYNTH_LIBS="$(SS_LIBS) $(MACRO_LIBS)" $(SYNTH_CMD) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@cat $(SYNTH_DIR)/figures.txt
$(SYNTH_DIR)/figures.txt: $(NETLIST)

# FLOORPLAN: outline, macros, taps, power grid, pins, scan swap
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(HASHES)/floorplan.sum
	@mkdir -p $(LOGS)
	$(call pnr,flow/floorplan.tcl,$(LOGS)/2_floorplan.log) || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }

# PLACEMENT: global placement, scan stitch, repair, detailed placement, placed timing
place: $(BUILD)/place.odb
$(BUILD)/place.odb: $(HASHES)/place.sum
	@mkdir -p $(LOGS)
	$(call pnr,flow/place.tcl,$(LOGS)/3_place.log) || { tail -20 $(LOGS)/3_place.log; exit 1; }
	$(call pnr,flow/reports.tcl,$(LOGS)/3_place_reports.log) || { tail -20 $(LOGS)/3_place_reports.log; exit 1; }
	@cat $(BUILD)/reports/place_summary.txt

# CHECKS
# check_flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply pin. check_floorplan holds the placed design to the floorplan and scan targets.
check: check_flow check_floorplan
check_flow: $(BUILD)/place.odb
	CHECK_SDC=$(FLOW_SDC) $(call pnr,flow/checks.tcl,$(LOGS)/4_checks_func.log) || \
	  { grep -h "FAIL\|Error" $(LOGS)/4_checks_func.log; exit 1; }
	@grep -h "^check" $(LOGS)/4_checks_func.log
	CHECK_SDC=$(SHIFT_SDC) $(call pnr,flow/checks.tcl,$(LOGS)/4_checks_shift.log) || \
	  { grep -h "FAIL\|Error" $(LOGS)/4_checks_shift.log; exit 1; }
	@grep -h "^check" $(LOGS)/4_checks_shift.log
check_floorplan: $(BUILD)/place.odb
	CHECK_DB=$(BUILD)/place.odb $(call pnr,scripts/check_floorplan.tcl,$(LOGS)/4_check_floorplan.log) || \
	  { grep -h "FAIL\|Error" $(LOGS)/4_check_floorplan.log; exit 1; }
	@grep -h "^floorplan" $(LOGS)/4_check_floorplan.log

# Each check must fail on its bad input from tests/cases
test_checks: $(BUILD)/place.odb
	@if CHECK_SDC=tests/cases/unmatched_port.sdc $(call pnr,flow/checks.tcl,$(LOGS)/5_case_unmatched_port.log); then \
	  echo "check_flow passed a constraint that matches nothing"; exit 1; fi
	@grep -h "FAIL" $(LOGS)/5_case_unmatched_port.log
	@if CHECK_DB=$(BUILD)/place.odb CHECK_CASE=tests/cases/floorplan_moved_macro.tcl \
	  $(call pnr,scripts/check_floorplan.tcl,$(LOGS)/5_case_moved_macro.log); then \
	  echo "check_floorplan passed a moved macro"; exit 1; fi
	@grep -h "FAIL" $(LOGS)/5_case_moved_macro.log

# The sign-off command's early pass on the placed DEF
early: $(BUILD)/place.odb
	signoff run signoff/pvf.toml --early $(BUILD)/place.def

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(SYNTH_DIR) $(LOGS) $(HASHES) $(BUILD)/reports $(BUILD)/*.odb $(BUILD)/*.def

FORCE:
