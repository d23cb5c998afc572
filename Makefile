VARIANT ?= base
# A speed grade's or a derivative's own settings stand over the 800 MHz block's.
GRADES = pvf900
DERIVATIVES = pvf2lane
# The 32-bit memory derivative: the block with each 256x64 store made of two 256x32 macros
MEMORY_DERIVATIVES = pvf32
# The derivative's ECO revision (pvf2lane_eco) takes the derivative's settings, and the grade's (pvf900_eco) the
# grade's.
ECO_VARIANTS = eco pvf2lane_eco pvf900_eco
ifneq ($(filter $(VARIANT),$(GRADES) $(DERIVATIVES) $(MEMORY_DERIVATIVES)),)
include flow/$(VARIANT).mk
endif
ifeq ($(VARIANT),pvf2lane_eco)
include flow/pvf2lane.mk
endif
ifeq ($(VARIANT),pvf900_eco)
include flow/pvf900.mk
endif
include flow/settings.mk
include tools/tools.mk

# The cell kit's folder comes from FLOW_HOME in the environment (README, "What the build needs"). Without it make
# stops here, before any stage reads a file under a path that starts at the root. Goals that only run the bench or
# copy sources need no kit.
KIT_FREE_GOALS = bench bench-quick bench-long eco-src versions clean
ifneq ($(filter-out $(KIT_FREE_GOALS),$(or $(MAKECMDGOALS),all)),)
ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME is not set: set it to the flow folder whose platforms/asap7 holds the ASAP7 cells' Liberty, LEF and GDS)
endif
ifeq ($(wildcard $(PLATFORM_DIR)/lef/*.lef),)
$(error no ASAP7 LEF files under $(PLATFORM_DIR): FLOW_HOME ($(FLOW_HOME)) must name the flow folder that holds platforms/asap7)
endif
endif

BUILD = build/$(VARIANT)
BASE_BUILD = $(or $(if $(filter pvf2lane_eco,$(VARIANT)),build/pvf2lane),$(if $(filter pvf900_eco,$(VARIANT)),build/pvf900),build/base)

# The ECO revision is synthesized from a patched copy of the sources, which eco-src writes.
ECO_SRC = build/eco/src
ifneq ($(filter $(VARIANT),$(ECO_VARIANTS)),)
DESIGN_JSON = $(BUILD)/design.json
CROSSING_SATURATION = 1
XPROP_DIR = build/checks/$(VARIANT)/xprop
SCAN_DIR = build/checks/$(VARIANT)/scan
SCAN_DB = $(BUILD)/final/pvf_top.odb
endif
# A speed grade and a derivative keep their checks apart, and scan shift reads their routed database. Their design
# files are the block's with the grade's period (grade-design), which only the sign-off command reads, or with the
# derivative's lane count (derivative-design) or memories (memory-derivative-design), from which the derivative is
# also built.
ifneq ($(filter $(VARIANT),$(GRADES) $(DERIVATIVES) $(MEMORY_DERIVATIVES)),)
XPROP_DIR = build/checks/$(VARIANT)/xprop
SCAN_DIR = build/checks/$(VARIANT)/scan
SCAN_DB = $(BUILD)/final/pvf_top.odb
endif
ifneq ($(filter $(VARIANT),$(GRADES)),)
GRADE_DESIGN_JSON = $(BUILD)/design.json
endif
SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
LOGS = $(BUILD)/logs
HASHES = $(BUILD)/hash
FINAL = $(BUILD)/final
VIEWS = $(BUILD)/views

DESIGN_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
DESIGN_DEFINES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' $(DESIGN_JSON) 2>/dev/null)
FLOW_SDC = constraints/pvf_func.sdc
SHIFT_SDC = constraints/pvf_shift.sdc
export BUILD SYNTH_DIR NETLIST LOGS DESIGN_FILES DESIGN_DEFINES FLOW_SDC SHIFT_SDC

.PHONY: all synth floorplan place cts route repair final views picture eco-picture power_sources clock_report path_groups check check_flow check_floorplan test_checks early versions clean FORCE
.DELETE_ON_ERROR:

all: final

# CONTENT HASHES
# A stage runs again only when the content of its inputs or settings changes. Each stamp is rewritten only when
# its sum differs, so a rebuilt input with the same content stops the chain there. A missing input stops the stage.
define content_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1) || { rm -f $@.new; exit 1; }; printf '%s\n' $(2) | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

SYNTH_INPUTS = $(DESIGN_JSON) $(DESIGN_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk
FLOORPLAN_INPUTS = $(NETLIST) $(SYNTH_DIR)/figures.txt $(FLOW_SDC) flow/setup.tcl flow/floorplan.tcl flow/macros.tcl \
                   flow/pins.tcl flow/pins_copy.tcl flow/power_grid.tcl flow/scan_swap.tcl $(PIN_SOURCE_DEF)
PLACE_INPUTS = $(BUILD)/floorplan.odb $(FLOW_SDC) flow/setup.tcl flow/place.tcl flow/spares.tcl flow/spare_plan.tcl \
               flow/scan_stitch.tcl flow/reports.tcl

$(HASHES)/synth.sum: FORCE
	$(call content_hash,$(SYNTH_INPUTS),"$(DESIGN_TOP)" "$(DESIGN_DEFINES)" "$(DONT_USE_CELLS)" "$(SYNTH_SS_LIBS)" "$(MACRO_LIBS)")
$(HASHES)/floorplan.sum: $(NETLIST) FORCE
	$(call content_hash,$(FLOORPLAN_INPUTS),"$(FLOW_DONT_USE_CELLS)" "$(CORE_CELL_AREA)" "$(CORE_UTILIZATION)" \
	  "$(CORE_ASPECT)" "$(CORE_MARGIN)" "$(CORE_GRID)" "$(MACRO_HALO)" "$(TAP_DISTANCE)" "$(SCAN_EXCLUDE)" \
	  "$(BUMP_PITCH)" "$(SIGNAL_LAYERS)" "$(CLOCK_LAYERS)" $(if $(MACRO_PAIR_GAP),"$(MACRO_PAIR_GAP)" "$(MACRO_NAMES)"))
# The ECO revision has stage rules of its own (ECO REVISION below), so these stand for every other build.
ifeq ($(filter $(VARIANT),$(ECO_VARIANTS)),)
$(HASHES)/place.sum: $(BUILD)/floorplan.odb FORCE
	$(call content_hash,$(PLACE_INPUTS),"$(PLACE_DENSITY)" "$(SCAN_CHAINS_CORE)" "$(SCAN_CHAINS_APB)" \
	  "$(ACCUMULATE_REGISTERS)" "$(SPARE_LANE_BOX)" $(if $(SPARE_LANE_REACH),"$(SPARE_LANE_REACH)"))
CTS_INPUTS = $(BUILD)/place.odb $(FLOW_SDC) flow/setup.tcl flow/cts.tcl flow/find_loop.tcl
$(HASHES)/cts.sum: $(BUILD)/place.odb FORCE
	$(call content_hash,$(CTS_INPUTS),"$(CTS_ROOT_BUFFER)" "$(CTS_BUFFERS)" "$(CTS_CLUSTER_SIZE)" \
	  "$(CTS_CLUSTER_DIAMETER)" "$(CTS_TOOL_OPTIONS)" "$(CTS_MACRO_BUFFER)" "$(SETUP_MARGIN)" "$(HOLD_MARGIN)" "$(MACRO_HOLD_UNCERTAINTY)")

ROUTE_INPUTS = $(BUILD)/cts.odb $(FLOW_SDC) flow/setup.tcl flow/route.tcl flow/find_loop.tcl $(ROUTED_REPAIR_HOOK)
$(HASHES)/route.sum: $(BUILD)/cts.odb FORCE
	$(call content_hash,$(ROUTE_INPUTS),"$(GRT_LAYERS)" "$(GRT_ADJUSTMENT)" "$(ROUTE_SETUP_LIMIT)" \
	  "$(DROUTE_END_ITER)" "$(FILL_CELLS)" "$(SETUP_MARGIN)" "$(HOLD_MARGIN)" "$(MACRO_HOLD_UNCERTAINTY)" "$(ROUTED_REPAIR_HOOK)")
endif

# SYNTHESIS
synth: $(NETLIST)
$(NETLIST): $(HASHES)/synth.sum
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	@rm -rf $(SYNTH_DIR)/stages
	@echo "synthesis: $(DESIGN_TOP) from $(DESIGN_JSON)"
	@SYNTH_LIBS="$(SYNTH_SS_LIBS) $(MACRO_LIBS)" $(SYNTH_CMD) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@cat $(SYNTH_DIR)/figures.txt
$(SYNTH_DIR)/figures.txt: $(NETLIST)

ifeq ($(filter $(VARIANT),$(ECO_VARIANTS)),)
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

# CLOCK TREE: macro clock pins off, trees, macros on the register tree, setup and hold repair at SS and FF
cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(HASHES)/cts.sum
	@mkdir -p $(LOGS)
	$(call pnr,flow/cts.tcl,$(LOGS)/4_cts.log) || { tail -20 $(LOGS)/4_cts.log; exit 1; }

# ROUTING: global route and its judgement, repair, detailed route, fill, extraction at SS and FF
route: $(BUILD)/fill.odb
$(BUILD)/fill.odb: $(HASHES)/route.sum
	@mkdir -p $(LOGS)
	$(call pnr,flow/route.tcl,$(LOGS)/5_route.log) || { tail -20 $(LOGS)/5_route.log; exit 1; }
	@cat $(BUILD)/reports/route_summary.txt
endif

# ROUTED REPAIR OF A SPEED GRADE: SLVT swaps in place on the paths that still miss, and fill placed again
# The finishing stages read LAYOUT_DB: the routed and filled layout, or a grade's repaired one.
ifneq ($(filter $(VARIANT),$(GRADES)),)
LAYOUT_DB = $(BUILD)/repair.odb
REPAIR_INPUTS = $(BUILD)/fill.odb $(BUILD)/slow.spef $(BUILD)/fast.spef $(FLOW_SDC) flow/setup.tcl flow/vt_repair.tcl \
                scripts/vt_class.tcl
$(HASHES)/repair.sum: $(BUILD)/fill.odb FORCE
	$(call content_hash,$(REPAIR_INPUTS),"$(SETUP_MARGIN)" "$(HOLD_MARGIN)" "$(SLVT_SHARE_MAX)" \
	  "$(VT_REPAIR_ROUNDS)" "$(VT_REPAIR_FILL_CELLS)")
repair: $(LAYOUT_DB)
$(LAYOUT_DB): $(HASHES)/repair.sum
	@mkdir -p $(LOGS)
	$(call pnr,flow/vt_repair.tcl,$(LOGS)/5_vt_repair.log) || { tail -20 $(LOGS)/5_vt_repair.log; exit 1; }
	@cat $(BUILD)/reports/vt_repair_summary.txt
else
LAYOUT_DB = $(BUILD)/fill.odb
endif

# FINISH: final DEF and database, GDS, hand-off views and the timing of each mode at SS and FF
final: $(FINAL)/$(DESIGN_TOP).gds views $(BUILD)/reports/final_func.txt $(BUILD)/reports/final_shift.txt
	@cat $(BUILD)/reports/final_func.txt $(BUILD)/reports/final_shift.txt
views: $(VIEWS)/$(DESIGN_TOP).gds $(VIEWS)/$(DESIGN_TOP)_slow.lib $(VIEWS)/$(DESIGN_TOP)_fast.lib \
       $(BUILD)/reports/final_func.txt $(BUILD)/reports/final_shift.txt

$(FINAL)/$(DESIGN_TOP).def: $(LAYOUT_DB) flow/finish.tcl
	@mkdir -p $(LOGS)
	$(call pnr,flow/finish.tcl,$(LOGS)/6_finish.log) || { tail -20 $(LOGS)/6_finish.log; exit 1; }

# KLayout merges the DEF with the cells' GDS. The macros have no layout and stay empty.
GDS_CELLS = $(foreach vt,$(VT_LAYOUTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fake(ram|ram7|regfile)_.*
$(FINAL)/$(DESIGN_TOP).gds: $(FINAL)/$(DESIGN_TOP).def scripts/gds_merge.py
	klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd def_file=$< -rd gds_files="$(GDS_CELLS)" -rd top=$(DESIGN_TOP) -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	  -rd out=$@ -r scripts/gds_merge.py > $(LOGS)/6_gds_merge.log 2>&1 || { tail -20 $(LOGS)/6_gds_merge.log; exit 1; }
$(VIEWS)/$(DESIGN_TOP).gds: $(FINAL)/$(DESIGN_TOP).gds
	cp $< $@

# Timing views: one corner a session, from constraints without the input driving cell, which the integrating
# level sets itself.
MODEL_SDC = $(VIEWS)/$(DESIGN_TOP)_model.sdc
$(MODEL_SDC): $(FLOW_SDC) $(FINAL)/$(DESIGN_TOP).def
	grep -v '^set_driving_cell' $< > $@
$(VIEWS)/$(DESIGN_TOP)_%.lib: $(MODEL_SDC) flow/timing_model.tcl
	VIEW_CORNER=$* MODEL_SDC=$(MODEL_SDC) $(call pnr,flow/timing_model.tcl,$(LOGS)/6_model_$*.log) || \
	  { tail -20 $(LOGS)/6_model_$*.log; exit 1; }

$(BUILD)/reports/final_%.txt: $(FINAL)/$(DESIGN_TOP).def flow/final_timing.tcl constraints/pvf_%.sdc
	TIMING_MODE=$* $(call pnr,flow/final_timing.tcl,$(LOGS)/6_timing_$*.log) || { tail -20 $(LOGS)/6_timing_$*.log; exit 1; }

# PICTURES: doc/images/pvf_layout.png and pvf_placed.png. OpenROAD draws at 0.05 um a pixel, where the cells still
# show, and KLayout scales the picture down.
PICTURE_WIDTH ?= 800
picture: doc/images/pvf_layout.png doc/images/pvf_placed.png
# $(call draw_picture,DEF,BUILD FOLDER[,CELLS TO MARK])
define draw_picture
	@mkdir -p $(@D) $(2)/logs
	PICTURE_DEF=$(1) PICTURE_FILE=$(2)/$(@F) $(if $(3),PICTURE_MARK="$(3)") QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit -log $(2)/logs/7_$(basename $(@F)).log scripts/layout_picture.tcl > /dev/null
	klayout -zz -rd source=$(2)/$(@F) $(if $(3),-rd marks=$(2)/$(@F).marks) -rd width=$(PICTURE_WIDTH) -rd out=$@ \
	  -r scripts/picture_scale.py
endef
doc/images/pvf_layout.png: $(FINAL)/$(DESIGN_TOP).def scripts/layout_picture.tcl scripts/picture_scale.py
	$(call draw_picture,$<,$(BUILD))
doc/images/pvf_placed.png: $(BUILD)/place.def scripts/layout_picture.tcl scripts/picture_scale.py
	$(call draw_picture,$<,$(BUILD))

# The ECO revisions, with the spares that the change took marked
.PHONY: derivative-eco-picture
eco-picture: doc/images/pvf_eco_layout.png
derivative-eco-picture: doc/images/pvf2lane_eco_layout.png
eco_spares = $(shell awk '/^taken /{print $$2}' $(1)/reports/eco_summary.txt)
unexport eco_spares
doc/images/pvf_eco_layout.png: build/eco/final/$(DESIGN_TOP).def build/eco/reports/eco_summary.txt \
                               scripts/layout_picture.tcl scripts/picture_scale.py
	$(call draw_picture,$<,build/eco,$(call eco_spares,build/eco))
doc/images/pvf2lane_eco_layout.png: build/pvf2lane_eco/final/$(DESIGN_TOP).def build/pvf2lane_eco/reports/eco_summary.txt \
                                    scripts/layout_picture.tcl scripts/picture_scale.py
	$(call draw_picture,$<,build/pvf2lane_eco,$(call eco_spares,build/pvf2lane_eco))
doc/images/pvf900_eco_layout.png: build/pvf900_eco/final/$(DESIGN_TOP).def build/pvf900_eco/reports/eco_summary.txt \
                                  scripts/layout_picture.tcl scripts/picture_scale.py
	$(call draw_picture,$<,build/pvf900_eco,$(call eco_spares,build/pvf900_eco))

# POWER SOURCES: feed points of the bumps on the M9 straps, for the sign-off drop analysis
power_sources: $(FINAL)/$(DESIGN_TOP).def
	SOURCES_DB=$(FINAL)/$(DESIGN_TOP).odb SOURCES_FILE=$(POWER_SOURCES_FILE) \
	  $(call pnr,scripts/power_sources.tcl,$(LOGS)/7_power_sources.log) || { tail -20 $(LOGS)/7_power_sources.log; exit 1; }
	@grep "power sources" $(LOGS)/7_power_sources.log

clock_report: $(FINAL)/$(DESIGN_TOP).def
	CLOCK_DB=$(FINAL)/$(DESIGN_TOP).odb CLOCK_SPEF_DIR=$(BUILD) $(call pnr,scripts/clock_report.tcl,$(LOGS)/4_clock_report.log) || \
	  { tail -20 $(LOGS)/4_clock_report.log; exit 1; }
	@cat $(BUILD)/reports/clock_summary.txt

# Worst path of each loop and interface at SS setup and FF hold, and the block's worst endpoints
path_groups: $(FINAL)/$(DESIGN_TOP).def scripts/path_groups.tcl
	PATHS_DB=$(FINAL)/$(DESIGN_TOP).odb PATHS_SPEF_DIR=$(BUILD) PATHS_FILE=$(BUILD)/reports/path_groups.txt \
	  $(call pnr,scripts/path_groups.tcl,$(LOGS)/7_path_groups.log) || { tail -20 $(LOGS)/7_path_groups.log; exit 1; }
	@cat $(BUILD)/reports/path_groups.txt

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
# An ECO revision has no placement of its own: its routed database is checked, with the spares that the change took
# exempt from the tie rule (the stage's state file names them) and fill left out of the utilization.
ifeq ($(filter $(VARIANT),$(ECO_VARIANTS)),)
FLOORPLAN_CHECK_DB = $(BUILD)/place.odb
FLOORPLAN_ECO_STATE =
else
FLOORPLAN_CHECK_DB = $(BUILD)/fill.odb
FLOORPLAN_ECO_STATE = $(BUILD)/eco_state.tcl
endif
check_floorplan: $(FLOORPLAN_CHECK_DB)
	CHECK_DB=$(FLOORPLAN_CHECK_DB) CHECK_ECO_STATE=$(FLOORPLAN_ECO_STATE) \
	  $(call pnr,scripts/check_floorplan.tcl,$(LOGS)/4_check_floorplan.log) || \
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
	@if CHECK_DB=$(BUILD)/place.odb CHECK_CASE=tests/cases/floorplan_spare_near_macro.tcl \
	  $(call pnr,scripts/check_floorplan.tcl,$(LOGS)/5_case_spare_near_macro.log); then \
	  echo "check_floorplan passed a spare beside a macro"; exit 1; fi
	@grep -h "spare_cells .*FAIL.*from a macro" $(LOGS)/5_case_spare_near_macro.log

# An ECO revision's floorplan check must fail when the state file leaves out one spare that the change took, and
# when a spare that it took lies beyond the spare plan's group spacing from the pins it connects
.PHONY: eco-floorplan-selftest
eco-floorplan-selftest: $(FLOORPLAN_CHECK_DB)
	@python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  out = re.sub(r'^(set taken \{)\S+ ?', r'\1', text, count=1, flags=re.M); \
	  sys.exit('no taken spare to drop') if out == text else open(sys.argv[2], 'w').write(out)" \
	  $(FLOORPLAN_ECO_STATE) $(BUILD)/reports/eco_state_one_spare_less.tcl
	@if CHECK_DB=$(FLOORPLAN_CHECK_DB) CHECK_ECO_STATE=$(BUILD)/reports/eco_state_one_spare_less.tcl \
	  $(call pnr,scripts/check_floorplan.tcl,$(LOGS)/5_case_eco_spare_unlisted.log); then \
	  echo "check_floorplan passed a spare that the change took but the state file leaves out"; exit 1; fi
	@grep -h "spare_cells .*FAIL.*not tied low" $(LOGS)/5_case_eco_spare_unlisted.log
	@if CHECK_DB=$(FLOORPLAN_CHECK_DB) CHECK_ECO_STATE=$(FLOORPLAN_ECO_STATE) CHECK_CASE=tests/cases/floorplan_eco_spare_far.tcl \
	  $(call pnr,scripts/check_floorplan.tcl,$(LOGS)/5_case_eco_spare_far.log); then \
	  echo "check_floorplan passed a spare that the change took from beyond the group spacing"; exit 1; fi
	@grep -h "spare_reach .*FAIL.*beyond the group spacing" $(LOGS)/5_case_eco_spare_far.log

# A memory derivative's floorplan check must fail when a store's near half stands away from its far half
.PHONY: pair-gap-selftest
pair-gap-selftest: $(BUILD)/place.odb
	@if CHECK_DB=$(BUILD)/place.odb CHECK_CASE=tests/cases/floorplan_pair_gap.tcl \
	  $(call pnr,scripts/check_floorplan.tcl,$(LOGS)/5_case_pair_gap.log); then \
	  echo "check_floorplan passed a store's halves too far apart"; exit 1; fi
	@grep -h "macros .*FAIL.*u_hi stands" $(LOGS)/5_case_pair_gap.log

# The sign-off command's early pass on the placed DEF
early: $(BUILD)/place.odb
	signoff run signoff/pvf.toml --early $(BUILD)/place.def

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(SYNTH_DIR) $(LOGS) $(HASHES) $(BUILD)/reports $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.spef \
	  $(BUILD)/*.png $(FINAL) $(VIEWS)

FORCE:

# ECO REVISION
# The patch in eco/ holds the RTL, model, testbench and document changes of the late change. It is applied to a
# copy of the checkout's sources, so the base revision's files stay as they are and still rebuild the base.
ECO_SOURCES = rtl tb model doc/*.rst tests/cases design.json
ECO_PATCH = eco/pvf_eco.patch

.PHONY: eco-src
eco-src: build/eco/design.json
build/eco/design.json: $(ECO_PATCH) scripts/eco_design.py $(shell git ls-files $(ECO_SOURCES))
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@git ls-files -z $(ECO_SOURCES) | xargs -0 cp --parents -t $(ECO_SRC)
	patch -s -p1 -d $(ECO_SRC) --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH)
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@

# The ECO revision's routed database is the base revision's, changed by flow/eco.tcl to the logic of the patched
# netlist. Its stamp stands in the route stamp, and it has no floorplan, placement or clock-tree stage of its own,
# so those targets are empty for it.
ECO_EDITS = $(BUILD)/eco_edits.tcl
ECO_CELLS_MAX ?= 400
# The base revision's final layout: the grade's is its routed repair stage's, the others' their routed fill.
ECO_BASE_DB = $(BASE_BUILD)/$(if $(filter pvf900_eco,$(VARIANT)),repair,fill).odb
ECO_INPUTS = $(BASE_BUILD)/final/$(DESIGN_TOP).def $(BASE_BUILD)/views/$(DESIGN_TOP).v $(ECO_BASE_DB) $(BASE_BUILD)/slow.spef $(BASE_BUILD)/fast.spef $(BASE_BUILD)/synth/$(DESIGN_TOP).v \
             $(NETLIST) $(FLOW_SDC) flow/setup.tcl flow/eco.tcl flow/eco_procs.tcl flow/eco_route.tcl flow/eco_db.tcl \
             flow/eco_finish.tcl scripts/eco_cones.py scripts/eco_splice.py tools/spare_map.tcl tools/prove_equal.sh
export ECO_EDITS ECO_CELLS_MAX

.PHONY: eco
eco:
	$(MAKE) final
	$(MAKE) eco-src
	$(MAKE) VARIANT=eco final

# The cone script: $(call eco_cones,EDITS FILE,ENDPOINT REPORT,CONE FOLDER)
define eco_cones
python3 scripts/eco_cones.py --base $(BASE_BUILD)/synth/$(DESIGN_TOP).v --eco $(NETLIST) \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --liberty $(filter %.gz,$(SS_LIBS)) --max-cells $(ECO_CELLS_MAX) \
	  --tcl $(1) --report $(2) --cone $(3) --map-command "$(SPARE_MAP_CMD)" \
	  --layout $(BASE_BUILD)/views/$(DESIGN_TOP).v --prover "$(CUT_PROVE_CMD)"
endef
unexport eco_cones

# THE PLAN OF AN ECO REVISION
# The cone script alone, into a folder of its own, and the base layout's timing at the taps and endpoints that its
# edits would touch: the figures of a change's plan, made before the stage runs.
ECO_PLAN = $(BUILD)_plan
.PHONY: eco-plan
eco-plan: $(NETLIST)
	rm -rf $(ECO_PLAN)
	mkdir -p $(ECO_PLAN)
	$(call eco_cones,$(ECO_PLAN)/eco_edits.tcl,$(ECO_PLAN)/eco_endpoints.txt,$(ECO_PLAN)/cone) > $(ECO_PLAN)/eco_cones.log
	ECO_BASE_BUILD=$(BASE_BUILD) ECO_BASE_DB=$(ECO_BASE_DB) PLAN_EDITS=$(ECO_PLAN)/eco_edits.tcl \
	  PLAN_REPORT=$(ECO_PLAN)/plan_timing.txt $(call pnr,scripts/eco_plan_timing.tcl,$(ECO_PLAN)/plan_timing.log) || \
	  { tail -20 $(ECO_PLAN)/plan_timing.log; exit 1; }
	@grep -v "^endpoint " $(ECO_PLAN)/eco_endpoints.txt
	@grep "^tap_top_layer\|^summary" $(ECO_PLAN)/plan_timing.txt

ifneq ($(filter $(VARIANT),$(ECO_VARIANTS)),)
$(HASHES)/route.sum: $(NETLIST) FORCE
	$(call content_hash,$(ECO_INPUTS),"$(GRT_LAYERS)" "$(DROUTE_END_ITER)" "$(FILL_CELLS)" "$(SETUP_MARGIN)" \
	  "$(HOLD_MARGIN)" "$(MACRO_HOLD_UNCERTAINTY)" "$(ECO_CELLS_MAX)" "$(SPARE_GATES)" "$(ECO_TOP_LAYER)" "$(ECO_DRIVE_REACH)" \
	  "$(ECO_HOLD_GUARD)" "$(ECO_SETUP_GIVE)")
$(BUILD)/fill.odb: $(HASHES)/route.sum
	@mkdir -p $(LOGS) $(BUILD)/reports
	$(call eco_cones,$(ECO_EDITS),$(BUILD)/reports/eco_endpoints.txt,$(BUILD)/cone)
	ECO_BASE_BUILD=$(BASE_BUILD) ECO_BASE_DB=$(ECO_BASE_DB) $(call pnr,flow/eco.tcl,$(LOGS)/5_eco.log) || { tail -20 $(LOGS)/5_eco.log; exit 1; }
	$(call pnr,flow/eco_route.tcl,$(LOGS)/5_eco_route.log) || { tail -20 $(LOGS)/5_eco_route.log; exit 1; }
	python3 scripts/eco_splice.py $(BUILD)/eco_edit.def $(BUILD)/eco_route.def $(BUILD)/eco_nets.txt $(BUILD)/eco_routed.def
	$(call pnr,flow/eco_db.tcl,$(LOGS)/5_eco_db.log) || { tail -20 $(LOGS)/5_eco_db.log; exit 1; }
	$(call pnr,flow/eco_finish.tcl,$(LOGS)/5_eco_finish.log) || { tail -20 $(LOGS)/5_eco_finish.log; exit 1; }
	@cat $(BUILD)/reports/eco_summary.txt
$(BUILD)/floorplan.odb $(HASHES)/place.sum $(BUILD)/place.odb $(HASHES)/cts.sum $(BUILD)/cts.odb: ;
endif

# SPEED GRADES
# make grade builds the 900 MHz grade in build/pvf900, with the settings of flow/pvf900.mk, after the base
# revision's floorplan, whose pins it copies. Its design file gives the bench the grade's core_clk period as
# +period_ns; the sources, bench and everything else are the block's.
.PHONY: grade grade-design grade-picture
grade:
	$(MAKE) floorplan
	$(MAKE) VARIANT=pvf900 grade-design final
grade-picture:
	$(MAKE) VARIANT=pvf900 doc/images/pvf900_layout.png

ifneq ($(filter $(VARIANT),$(GRADES)),)
grade-design: $(GRADE_DESIGN_JSON)
$(GRADE_DESIGN_JSON): design.json flow/$(VARIANT).mk scripts/level_design.py
	@mkdir -p $(@D)
	python3 scripts/level_design.py design.json $@ --config flow/$(VARIANT).mk --period-ps $(CORE_PERIOD_PS)
endif

# DERIVATIVES
# make derivative builds the two-lane derivative in build/pvf2lane, with the settings of flow/pvf2lane.mk, from the
# block's sources with the lane count set in its design file.
.PHONY: derivative derivative-design derivative-picture
derivative:
	$(MAKE) VARIANT=pvf2lane derivative-design
	$(MAKE) VARIANT=pvf2lane final
derivative-picture:
	$(MAKE) VARIANT=pvf2lane doc/images/pvf2lane_layout.png

# make derivative-eco makes the late change on the derivative's routed layout, as make eco does on the block's. Its
# design file is the patched copy's at two lanes.
.PHONY: derivative-eco
derivative-eco:
	$(MAKE) derivative
	$(MAKE) eco-src
	$(MAKE) VARIANT=pvf2lane_eco derivative-eco-design
	$(MAKE) VARIANT=pvf2lane_eco final
ifeq ($(VARIANT),pvf2lane_eco)
ECO_BENCH_DATA = $(foreach file,$(BENCH_DATA) tests/cases/vectors_2lane_expect_clear.hex,$(ECO_SRC)/$(file))
.PHONY: derivative-eco-design
derivative-eco-design: $(DESIGN_JSON)
$(DESIGN_JSON): build/eco/design.json flow/pvf2lane.mk scripts/level_design.py
	@mkdir -p $(@D)
	python3 scripts/level_design.py build/eco/design.json $@ --config flow/pvf2lane.mk --lanes $(LANES) \
	  --interval $(EVENT_INTERVAL) --data $(ECO_BENCH_DATA)
$(HASHES)/synth.sum: $(DESIGN_JSON)
endif

# make grade-eco makes the late change on the 900 MHz grade's routed layout, as make eco does on the block's. Its
# design file is the patched copy's at the grade's period.
.PHONY: grade-eco grade-eco-picture
grade-eco:
	$(MAKE) grade
	$(MAKE) eco-src
	$(MAKE) VARIANT=pvf900_eco grade-eco-design
	$(MAKE) VARIANT=pvf900_eco final
grade-eco-picture:
	$(MAKE) doc/images/pvf900_eco_layout.png
ifeq ($(VARIANT),pvf900_eco)
.PHONY: grade-eco-design
grade-eco-design: $(DESIGN_JSON)
$(DESIGN_JSON): build/eco/design.json flow/pvf900.mk scripts/level_design.py
	@mkdir -p $(@D)
	python3 scripts/level_design.py build/eco/design.json $@ --config flow/pvf900.mk --period-ps $(CORE_PERIOD_PS)
$(HASHES)/synth.sum: $(DESIGN_JSON)
endif

ifneq ($(filter $(VARIANT),$(DERIVATIVES)),)
derivative-design: $(DESIGN_JSON)
$(DESIGN_JSON): design.json flow/$(VARIANT).mk scripts/level_design.py
	@mkdir -p $(@D)
	python3 scripts/level_design.py design.json $@ --config flow/$(VARIANT).mk --lanes $(LANES) \
	  --interval $(EVENT_INTERVAL) --data $(BENCH_DATA)
# Synthesis reads the sources and defines from the design file, so make writes it first.
$(HASHES)/synth.sum: $(DESIGN_JSON)
endif

# MEMORY DERIVATIVES
# make memory-derivative builds the 32-bit memory derivative in build/pvf32, with the settings of flow/pvf32.mk,
# after the base revision's floorplan, whose pins it copies. Its design file lists the store wrapper's second
# implementation (STORE_FILES) in place of the block's and names its macros; the rest is the block's.
.PHONY: memory-derivative memory-derivative-design memory-derivative-picture
memory-derivative:
	$(MAKE) floorplan
	$(MAKE) VARIANT=pvf32 memory-derivative-design
	$(MAKE) VARIANT=pvf32 final
memory-derivative-picture:
	$(MAKE) VARIANT=pvf32 doc/images/pvf32_layout.png

ifneq ($(filter $(VARIANT),$(MEMORY_DERIVATIVES)),)
memory-derivative-design: $(DESIGN_JSON)
$(DESIGN_JSON): design.json flow/$(VARIANT).mk scripts/level_design.py
	@mkdir -p $(@D)
	python3 scripts/level_design.py design.json $@ --config flow/$(VARIANT).mk \
	  --replace-file rtl/pvf_sram_sp256x64.sv $(STORE_FILES) --macros $(MACRO_NAMES)
$(HASHES)/synth.sum: $(DESIGN_JSON)
endif

ifneq ($(filter $(VARIANT),$(GRADES) $(DERIVATIVES) $(MEMORY_DERIVATIVES)),)
doc/images/$(VARIANT)_layout.png: $(FINAL)/$(DESIGN_TOP).def scripts/layout_picture.tcl scripts/picture_scale.py
	$(call draw_picture,$<,$(BUILD))
endif

# OWN CHECKS
# The reset check, the scan shift check and the equivalence jobs name their tools, so their rules stand in tools/.
include tools/xprop.mk
include tools/equiv.mk

# SIGN-OFF
SIGNOFF_CONFIG = signoff/pvf.toml
CI_OUT = build/ci

.PHONY: bench bench-quick bench-long ci
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# The same runs on the team's simulator, and the status-counter runs that take minutes each, on the base RTL and
# on the patched RTL of the ECO revision
bench-quick:
	BENCH_VERILATE="$(BENCH_VERILATE)" tb/run.sh build/bench-quick
bench-long: eco-src
	BENCH_VERILATE="$(BENCH_VERILATE)" tb/run.sh build/bench-long "" tb/long_runs.txt
	cd $(ECO_SRC) && BENCH_VERILATE="$(BENCH_VERILATE)" tb/run.sh $(CURDIR)/build/bench-long-eco "" tb/long_runs.txt

# CONTINUOUS INTEGRATION
# Five branches, each running its steps one at a time. The sign-off command's early passes take about eight minutes
# each, so each layout level has a branch of its own. The block's: its flow through placement with its checks,
# equivalence of the placed netlist, the reset and crossing checks and the early pass on the placed DEF. The 900 MHz
# grade's and the 32-bit memory derivative's, whose pins come from the block's floorplan, which the three branches
# wait for: each level's placement with its floorplan check and early pass, and the memory derivative's bench, whose
# design file only its branch writes. The two-lane derivative's, which shares no build folder with the others: its
# bench, placement and early pass, then the bench of the three ECO revisions on the patched sources. The block's
# function, coverage and mutants, which read only the sources.
.PHONY: ci-floorplan ci-block ci-grade ci-memory-derivative ci-derivative ci-function
ci:
	$(MAKE) -j 5 ci-block ci-grade ci-memory-derivative ci-derivative ci-function
ci-floorplan:
	$(MAKE) SERIAL_STEPS=1 floorplan
ci-block: ci-floorplan
	$(MAKE) SERIAL_STEPS=1 place check test_checks equiv equiv-selftest xprop xprop-selftest crossing crossing-selftest
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def --out $(CI_OUT)/early -j $(THREADS)
ci-grade: ci-floorplan
	$(MAKE) SERIAL_STEPS=1 VARIANT=pvf900 grade-design place check_floorplan
	signoff run signoff/pvf900.toml --early build/pvf900/place.def --out $(CI_OUT)/grade-early -j $(THREADS)
ci-memory-derivative: ci-floorplan
	$(MAKE) SERIAL_STEPS=1 VARIANT=pvf32 memory-derivative-design
	signoff run signoff/pvf32.toml --only design,bench --out $(CI_OUT)/memory-derivative-function -j $(THREADS)
	$(MAKE) SERIAL_STEPS=1 VARIANT=pvf32 place check_floorplan pair-gap-selftest
	signoff run signoff/pvf32.toml --early build/pvf32/place.def --out $(CI_OUT)/memory-derivative-early -j $(THREADS)
ci-derivative:
	$(MAKE) SERIAL_STEPS=1 VARIANT=pvf2lane derivative-design
	signoff run signoff/pvf2lane.toml --only design,bench --out $(CI_OUT)/derivative-function -j $(THREADS)
	$(MAKE) SERIAL_STEPS=1 VARIANT=pvf2lane place check_floorplan
	signoff run signoff/pvf2lane.toml --early build/pvf2lane/place.def --out $(CI_OUT)/derivative-early -j $(THREADS)
	$(MAKE) SERIAL_STEPS=1 eco-src
	signoff run signoff/pvf_eco.toml --only design,bench --out $(CI_OUT)/eco-function -j $(THREADS)
	$(MAKE) SERIAL_STEPS=1 VARIANT=pvf2lane_eco derivative-eco-design
	signoff run signoff/pvf2lane_eco.toml --only design,bench --out $(CI_OUT)/derivative-eco-function -j $(THREADS)
	$(MAKE) SERIAL_STEPS=1 VARIANT=pvf900_eco grade-eco-design
	signoff run signoff/pvf900_eco.toml --only design,bench --out $(CI_OUT)/grade-eco-function -j $(THREADS)
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function -j $(THREADS)

# A branch's sub-make takes its goals one at a time by .NOTPARALLEL and keeps to the jobserver. With -j 1 instead,
# GNU make leaves the jobserver and warns from every sub-make.
ifeq ($(SERIAL_STEPS),1)
.NOTPARALLEL:
endif

# TARGETS CHECKS
# The Vt mix and the pin sides of the routed block, which the sign-off command does not measure. The Vt mix counts
# standard cells only, without fill, tap and decap cells.
SLVT_SHARE_MAX ?= 0.28
PIN_ORDER = $(VIEWS)/$(DESIGN_TOP).pins

.PHONY: vt_share pin_order targets-selftest
vt_share: $(FINAL)/$(DESIGN_TOP).def
	@mkdir -p $(LOGS)
	CHECK_DB=$(FINAL)/$(DESIGN_TOP).odb $(call pnr,scripts/vt_share.tcl,$(LOGS)/7_vt_share.log) || \
	  { grep -h "FAIL\|Error" $(LOGS)/7_vt_share.log; exit 1; }
	@grep -h "^vt_share" $(LOGS)/7_vt_share.log

pin_order: $(PIN_ORDER)
	@grep -h "^pin_order" $(LOGS)/7_pin_order.log
$(PIN_ORDER): $(FINAL)/$(DESIGN_TOP).def scripts/pin_order.tcl
	@mkdir -p $(@D) $(LOGS)
	CHECK_DB=$(FINAL)/$(DESIGN_TOP).odb PINS_FILE=$@ $(call pnr,scripts/pin_order.tcl,$(LOGS)/7_pin_order.log) || \
	  { grep -h "FAIL\|Error" $(LOGS)/7_pin_order.log; exit 1; }
views: $(PIN_ORDER)

# Each bad input must fail on the figure it spoils, not on an error of its own.
targets-selftest: $(FINAL)/$(DESIGN_TOP).def
	@mkdir -p $(LOGS)
	@if CHECK_DB=$(FINAL)/$(DESIGN_TOP).odb CHECK_CASE=tests/cases/vt_share_slvt_swap.tcl \
	  $(call pnr,scripts/vt_share.tcl,$(LOGS)/7_case_slvt_swap.log); then \
	  echo "vt_share passed an SLVT share over the limit"; exit 1; fi
	@grep -h "^vt_share slvt .*FAIL" $(LOGS)/7_case_slvt_swap.log
	@if CHECK_DB=$(FINAL)/$(DESIGN_TOP).odb CHECK_CASE=tests/cases/pin_order_ready_south.tcl \
	  PINS_FILE=$(LOGS)/7_case_ready_south.pins $(call pnr,scripts/pin_order.tcl,$(LOGS)/7_case_ready_south.log); then \
	  echo "pin_order passed trk_ready on the south edge"; exit 1; fi
	@grep -h "^pin_order edges .*FAIL.*trk_ready" $(LOGS)/7_case_ready_south.log

# PINS OF A SPEED GRADE
# A grade's pin order file must equal the base revision's line for line. The self-test swaps two pins in a copy.
PIN_ORDER_BASE = $(BASE_BUILD)/views/$(DESIGN_TOP).pins
pin_order_compare = if cmp -s $(PIN_ORDER_BASE) $(1); then echo "pin-order-base: PASS, $(1) equals $(PIN_ORDER_BASE)"; \
  else diff $(PIN_ORDER_BASE) $(1) | head -4; echo "pin-order-base: FAIL, $(1) differs from $(PIN_ORDER_BASE)"; exit 1; fi
unexport pin_order_compare
.PHONY: pin-order-base pin-order-base-selftest
pin-order-base: $(PIN_ORDER)
	@$(call pin_order_compare,$(PIN_ORDER))
pin-order-base-selftest: $(PIN_ORDER)
	@awk 'NR == 2 { held = $$0; next } NR == 3 { print; print held; next } { print }' $(PIN_ORDER) > $(LOGS)/7_case_pins_swapped.pins
	@if ( $(call pin_order_compare,$(LOGS)/7_case_pins_swapped.pins) ); then \
	  echo "pin-order-base-selftest: FAIL, the comparison passed two swapped pins"; exit 1; fi
	@echo "pin-order-base-selftest: PASS, the comparison failed on two swapped pins"

# MASKS OF AN ECO REVISION
# The wiring shapes that differ from the base revision, layer by layer. The held layers must not change, and no net
# may be rewired but those whose pins the change altered. The self-test holds M3, which the change does use, and
# leaves one changed net off the list of those whose pins changed.
HELD_LAYERS ?= V7 M8 V8 M9
LAYER_CHANGES = python3 scripts/layer_changes.py --tech-lef $(TECH_LEF) --before $(BASE_BUILD)/final/$(DESIGN_TOP).def \
                --after $(BUILD)/final/$(DESIGN_TOP).def
.PHONY: eco-layers eco-layers-selftest
eco-layers:
	$(LAYER_CHANGES) --held $(HELD_LAYERS) --report $(BUILD)/reports/layer_changes.txt \
	  --nets $(BUILD)/reports/layer_changes_nets.txt --changed-pins $(BUILD)/eco_nets.txt
eco-layers-selftest:
	@if $(LAYER_CHANGES) --held M3 --report $(BUILD)/reports/layer_changes_held_m3.txt > /dev/null; then \
	  echo "layer_changes passed a change on a held layer"; exit 1; fi
	@grep -h "^M3 " $(BUILD)/reports/layer_changes_held_m3.txt
	@tail -n +2 $(BUILD)/eco_nets.txt > $(BUILD)/reports/layer_changes_one_net_less.txt
	@if $(LAYER_CHANGES) --report $(BUILD)/reports/layer_changes_untouched.txt \
	  --changed-pins $(BUILD)/reports/layer_changes_one_net_less.txt > /dev/null; then \
	  echo "layer_changes passed a rerouted net whose pins did not change"; exit 1; fi
	@grep -h "^untouched_nets_rerouted 1 " $(BUILD)/reports/layer_changes_untouched.txt

# TRIALS OF THE ECO STAGE
# Each trial runs the stage again in a folder of its own, from a copy of the level's synthesized netlist, design file
# and stamps, with the stage's own stamp removed so that it reruns: $(call eco_trial,FOLDER)
define eco_trial
rm -rf $(1)
mkdir -p $(1)
cp -a $(BUILD)/synth $(BUILD)/design.json $(BUILD)/hash $(1)/
rm -f $(1)/hash/route.sum
endef
unexport eco_trial

# HOLD RULE OF THE ECO STAGE
# The ECO stage again, on a copy, with HOLD_MARGIN raised to ECO_HOLD_TRIAL_MARGIN: the stage must put in at least one
# spare hold buffer and pass its routed hold check.
HOLD_TRIAL = $(BUILD)_hold_trial
.PHONY: eco-hold-trial
eco-hold-trial:
	$(call eco_trial,$(HOLD_TRIAL))
	$(MAKE) BUILD=$(HOLD_TRIAL) HOLD_MARGIN=$(ECO_HOLD_TRIAL_MARGIN) $(HOLD_TRIAL)/fill.odb
	@grep -h "^hold " $(HOLD_TRIAL)/reports/eco_summary.txt || \
	  { echo "eco-hold-trial: FAIL, no spare hold buffer at a margin of $(ECO_HOLD_TRIAL_MARGIN) ps"; exit 1; }
	@echo "eco-hold-trial: PASS, the stage buffered hold at a margin of $(ECO_HOLD_TRIAL_MARGIN) ps"

# SETUP STOP OF THE ECO STAGE
# The ECO stage again on a copy, with the setup it may give away set to ECO_SETUP_TRIAL_GIVE ps: on a level whose
# change costs some setup in the flow's timing (the grade's, VARIANT=pvf900_eco), the stage must stop and say so.
SETUP_TRIAL = $(BUILD)_setup_trial
.PHONY: eco-setup-trial
eco-setup-trial:
	$(call eco_trial,$(SETUP_TRIAL))
	@if $(MAKE) BUILD=$(SETUP_TRIAL) ECO_SETUP_GIVE=$(ECO_SETUP_TRIAL_GIVE) $(SETUP_TRIAL)/fill.odb \
	  > $(SETUP_TRIAL).log 2>&1; then \
	  echo "eco-setup-trial: FAIL, the stage passed with $(ECO_SETUP_TRIAL_GIVE) ps of setup to give away"; exit 1; fi
	@grep -h -m1 "the change gives away .* ps of setup at SS" $(SETUP_TRIAL).log || \
	  { echo "eco-setup-trial: FAIL, the stage stopped for another cause (see $(SETUP_TRIAL).log)"; exit 1; }
	@grep -h "^base slow \|^eco slow " $(SETUP_TRIAL)/reports/eco_summary.txt
	@echo "eco-setup-trial: PASS, the stage stopped with $(ECO_SETUP_TRIAL_GIVE) ps of setup to give away"

# SIGN-OFF RUN
# From a clean checkout: the layout, then the sign-off command, then the project's own checks of what the command
# does not measure. Every part runs, and the target fails if any part failed.
# Both revisions of the block, both revisions of the 900 MHz grade, both revisions of the two-lane derivative and the
# 32-bit memory derivative are built and judged, base first. The other levels' checks run the same scripts on their own builds; the self-tests, which show that
# each check can fail, run once.
SIGNOFF_FLAGS ?=
OWN_CHECKS = xprop xprop-selftest crossing crossing-selftest scan-shift scan-shift-selftest vt_share pin_order \
             clock_report targets-selftest
ECO_OWN_CHECKS = xprop crossing crossing-selftest scan-shift vt_share pin_order clock_report eco-layers \
                 eco-layers-selftest check_floorplan eco-floorplan-selftest
GRADE_OWN_CHECKS = xprop crossing scan-shift vt_share pin_order pin-order-base pin-order-base-selftest clock_report \
                   check_floorplan
DERIVATIVE_OWN_CHECKS = xprop crossing scan-shift vt_share pin_order clock_report check_floorplan
MEMORY_DERIVATIVE_OWN_CHECKS = xprop crossing scan-shift vt_share pin_order pin-order-base clock_report check_floorplan \
                               pair-gap-selftest
GRADE_ECO_OWN_CHECKS = $(ECO_OWN_CHECKS) pin-order-base

.PHONY: signoff
signoff: all
	@status=0; \
	signoff run signoff/pvf.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k xprop-netlist XPROP_NETLIST=build/base/views/$(DESIGN_TOP).v $(OWN_CHECKS) || status=1; \
	$(MAKE) eco || status=1; \
	signoff run signoff/pvf_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k VARIANT=eco xprop-netlist XPROP_NETLIST=build/eco/views/$(DESIGN_TOP).v $(ECO_OWN_CHECKS) || status=1; \
	$(MAKE) grade || status=1; \
	signoff run signoff/pvf900.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k VARIANT=pvf900 xprop-netlist XPROP_NETLIST=build/pvf900/views/$(DESIGN_TOP).v $(GRADE_OWN_CHECKS) || status=1; \
	$(MAKE) grade-eco || status=1; \
	signoff run signoff/pvf900_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k VARIANT=pvf900_eco xprop-netlist XPROP_NETLIST=build/pvf900_eco/views/$(DESIGN_TOP).v \
	  $(GRADE_ECO_OWN_CHECKS) || status=1; \
	$(MAKE) derivative || status=1; \
	signoff run signoff/pvf2lane.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k VARIANT=pvf2lane xprop-netlist XPROP_NETLIST=build/pvf2lane/views/$(DESIGN_TOP).v $(DERIVATIVE_OWN_CHECKS) || \
	  status=1; \
	$(MAKE) derivative-eco || status=1; \
	signoff run signoff/pvf2lane_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k VARIANT=pvf2lane_eco xprop-netlist XPROP_NETLIST=build/pvf2lane_eco/views/$(DESIGN_TOP).v \
	  $(ECO_OWN_CHECKS) || status=1; \
	$(MAKE) memory-derivative || status=1; \
	signoff run signoff/pvf32.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k VARIANT=pvf32 xprop-netlist XPROP_NETLIST=build/pvf32/views/$(DESIGN_TOP).v \
	  $(MEMORY_DERIVATIVE_OWN_CHECKS) || status=1; \
	echo "make signoff: exit $$status"; \
	exit $$status
