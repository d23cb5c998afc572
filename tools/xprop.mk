# SIMULATION CHECKS
# A run passes only when the simulator exits 0 and the bench printed its PASS line.
# A level's files are set here and not taken from the environment, because the settings export every variable, so
# a level's own checks run by make signoff from the block's make would otherwise read the block's design file.
XPROP_DESIGN_JSON = $(or $(DESIGN_JSON),design.json)
XPROP_DIR ?= build/checks/xprop
XPROP_THREADS ?= 2
CHECK_SIM = poppy sim --timescale 1ns/1ps --seed 1 --threads $(XPROP_THREADS) --build-threads $(XPROP_THREADS) $(XPROP_DEFINES)
CHECK_PNR = laypnr -threads $(XPROP_THREADS) -no_splash -exit

# A derivative's design file is written by make, so it may not exist yet when this file is read.
XPROP_RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
               $(XPROP_DESIGN_JSON) 2>/dev/null)
XPROP_MACROS := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' \
                  $(XPROP_DESIGN_JSON) 2>/dev/null)
XPROP_DEFINES := $(shell python3 -c 'import json,sys; print(" ".join("-D" + d for d in json.load(open(sys.argv[1])).get("defines") or []))' \
                   $(XPROP_DESIGN_JSON) 2>/dev/null)
XPROP_MACRO_MODELS = $(foreach macro,$(XPROP_MACROS),tb/models/$(macro).v)

# Gate level: the kit's RVT cell models, with -nospecify. The kit has models of RVT cells only, so the LVT and
# SLVT cells of a netlist get wrapper modules around their RVT twins, written into the build folder.
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(CELL_MODEL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v $(CELL_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
              $(CELL_MODEL_DIR)/asap7sc7p5t_OA_RVT_TT_201020.v $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
              $(CELL_MODEL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(CELL_MODEL_DIR)/empty.v
cell_aliases = python3 tests/xprop/cell_aliases.py --netlist $(1) --output $(2) $(CELL_MODELS) $(XPROP_MACRO_MODELS)

# One simulation as one shell command: $(call check_run,TOP,TAG,LOG,FILES,OPTIONS)
check_run = mkdir -p $(dir $(3)) && echo "$(2): $(3)" && start=$$(date +%s) && \
  { $(CHECK_SIM) --top $(1) $(5) $(4) > $(3) 2>&1; status=$$?; \
    grep -h "^$(2):\|rror" $(3) | head -20; \
    echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s"; \
    test $$status -eq 0 && grep -q "^$(2): PASS" $(3); }

# The settings export every variable, but these only make commands.
unexport cell_aliases check_run xprop_run scan_plusargs scan_run crossing_run

.PHONY: xprop xprop-netlist xprop-selftest scan-netlist scan-shift scan-shift-selftest

# FOUR-STATE RESET CHECK
XPROP_BENCH = tests/xprop/pvf_xprop_tb.sv
XPROP_NETLIST = $(or $(NETLIST),$(BUILD)/synth/pvf_top.v)
xprop_run = $(call check_run,pvf_xprop_tb,xprop,$(1),$(2),$(3))

xprop:
	@test -n "$(XPROP_RTL)" || { echo "xprop: no RTL, $(XPROP_DESIGN_JSON) could not be read"; exit 1; }
	@$(call xprop_run,$(XPROP_DIR)/rtl.log,$(XPROP_RTL) tb/models/*.v $(XPROP_BENCH))

xprop-netlist:
	@test -f "$(XPROP_NETLIST)" || { echo "xprop: no netlist at $(XPROP_NETLIST)"; exit 1; }
	@mkdir -p $(XPROP_DIR)
	@$(call cell_aliases,$(XPROP_NETLIST),$(XPROP_DIR)/cell_aliases.v)
	@$(call xprop_run,$(XPROP_DIR)/netlist.log,$(XPROP_NETLIST) $(CELL_MODELS) $(XPROP_MACRO_MODELS) \
	  $(XPROP_DIR)/cell_aliases.v $(XPROP_BENCH),-nospecify)

# The patch takes the reset off the output sender, so the check must fail on the patched copy.
XPROP_SELFTEST_DIR = $(XPROP_DIR)/selftest
xprop-selftest:
	@rm -rf $(XPROP_SELFTEST_DIR) && mkdir -p $(XPROP_SELFTEST_DIR)
	@cp -r rtl $(XPROP_SELFTEST_DIR)/rtl
	@patch -s -p1 -d $(XPROP_SELFTEST_DIR) < tests/xprop/bad_reset.patch
	@if $(call xprop_run,$(XPROP_SELFTEST_DIR)/rtl.log,$(addprefix $(XPROP_SELFTEST_DIR)/,$(XPROP_RTL)) \
	    tb/models/*.v $(XPROP_BENCH)); then \
	  echo "xprop-selftest: FAIL, the check passed a flop without reset"; exit 1; fi
	@grep -q "^xprop: FAIL" $(XPROP_SELFTEST_DIR)/rtl.log || \
	  { echo "xprop-selftest: FAIL, the run broke before its verdict"; exit 1; }
	@echo "xprop-selftest: PASS, the check failed on the flop without reset"

# SCAN SHIFT CHECK
# The netlist and the chain lengths are both written from the placed database. The lengths go to the bench as
# plusargs, so that a fault put into a copy of the netlist does not change what is expected.
SCAN_DIR ?= build/checks/scan
SCAN_DB ?= $(BUILD)/place.odb
SCAN_BENCH = tests/xprop/pvf_scan_shift_tb.sv
scan_plusargs = $$(awk '/^scan_chain /{printf "+length%d=%d +inversions%d=%d ", $$2, $$3, $$2, $$4}' $(SCAN_DIR)/chains.txt)
# The macros are stubs here, as shift mode drives their pins with whatever the chains hold.
SCAN_MACRO_MODELS = tests/xprop/macro_stubs.v
scan_run = $(call check_run,pvf_scan_shift_tb,scan-shift,$(1),$(2) $(CELL_MODELS) $(SCAN_MACRO_MODELS) \
             $(SCAN_DIR)/cell_aliases.v $(SCAN_BENCH),-nospecify $(scan_plusargs))

scan-netlist:
	@test -f "$(SCAN_DB)" || { echo "scan-shift: no placed database at $(SCAN_DB)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/pvf_top.v $(SCAN_DIR)/chains.txt
	@SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_DIR)/pvf_top.v SCAN_CHAINS=$(SCAN_DIR)/chains.txt \
	  $(CHECK_PNR) -log $(SCAN_DIR)/netlist.log flow/scan_netlist.tcl > /dev/null || \
	  { grep -h "rror" $(SCAN_DIR)/netlist.log | head -5; echo "scan-shift: FAIL, no netlist or chains"; exit 1; }
	@grep -h "^scan chain" $(SCAN_DIR)/netlist.log
	@python3 tests/xprop/cell_aliases.py --netlist $(SCAN_DIR)/pvf_top.v --output $(SCAN_DIR)/cell_aliases.v \
	  $(CELL_MODELS) $(SCAN_MACRO_MODELS)

scan-shift: scan-netlist
	@$(call scan_run,$(SCAN_DIR)/shift.log,$(SCAN_DIR)/pvf_top.v)

# Each faulty copy of the netlist must fail: two SI nets swapped, then one SI tied low.
scan-shift-selftest: scan-netlist
	@for fault in swap cut; do \
	  python3 tests/xprop/scan_fault.py --fault $$fault --netlist $(SCAN_DIR)/pvf_top.v \
	    --output $(SCAN_DIR)/fault_$$fault.v || exit 1; \
	  if $(call scan_run,$(SCAN_DIR)/fault_$$fault.log,$(SCAN_DIR)/fault_$$fault.v); then \
	    echo "scan-shift-selftest: FAIL, the check passed the $$fault fault"; exit 1; fi; \
	  grep -q "^scan-shift: FAIL" $(SCAN_DIR)/fault_$$fault.log || \
	    { echo "scan-shift-selftest: FAIL, the $$fault run broke before its verdict"; exit 1; }; \
	done
	@echo "scan-shift-selftest: PASS, the check failed on both faulty netlists"

# CLOCK-CROSSING CHECK
# The bench reads the level's core_clk period for its bound. An ECO level sets CROSSING_SATURATION, so that the
# snapshot's saturation enable is watched as well.
CROSSING_DIR = $(dir $(XPROP_DIR))crossing
CROSSING_BENCH = tests/crossing/pvf_crossing_tb.sv
CROSSING_DEFINES = $(if $(CROSSING_SATURATION),-DPVF_SATURATION)
# Set by an ECO level for itself alone, so a level that an ECO level's make calls does not take it
unexport CROSSING_SATURATION
CROSSING_PLUSARGS ?=
CROSSING_OPTIONS = $(CROSSING_DEFINES) +core_period_ps=$(or $(CORE_PERIOD_PS),1250) $(CROSSING_PLUSARGS)
crossing_run = $(call check_run,pvf_crossing_tb,crossing,$(1),$(2) tb/models/*.v $(CROSSING_BENCH),$(CROSSING_OPTIONS))

.PHONY: crossing crossing-selftest
crossing:
	@test -n "$(XPROP_RTL)" || { echo "crossing: no RTL, $(XPROP_DESIGN_JSON) could not be read"; exit 1; }
	@$(call crossing_run,$(CROSSING_DIR)/rtl.log,$(XPROP_RTL))

# The patch makes the core load the snapshot on every cycle of a core reset, so the check must fail on the patched
# copy, and on that rule.
CROSSING_SELFTEST_DIR = $(CROSSING_DIR)/selftest
CROSSING_FAULT = tests/cases/crossing_load_in_reset.patch
CROSSING_RTL_ROOT = $(patsubst %rtl/pvf_cfg_sync.sv,%,$(filter %/pvf_cfg_sync.sv,$(XPROP_RTL)))
crossing-selftest:
	@test -n "$(XPROP_RTL)" || { echo "crossing: no RTL, $(XPROP_DESIGN_JSON) could not be read"; exit 1; }
	@rm -rf $(CROSSING_SELFTEST_DIR) && mkdir -p $(CROSSING_SELFTEST_DIR)
	@cp --parents $(XPROP_RTL) $(CROSSING_SELFTEST_DIR)
	@patch -s -p1 -d $(CROSSING_SELFTEST_DIR)/$(CROSSING_RTL_ROOT) < $(CROSSING_FAULT)
	@if $(call crossing_run,$(CROSSING_SELFTEST_DIR)/rtl.log,$(addprefix $(CROSSING_SELFTEST_DIR)/,$(XPROP_RTL))); then \
	  echo "crossing-selftest: FAIL, the check passed a core that loads the snapshot throughout its reset"; exit 1; fi
	@grep -q "^crossing: FAIL" $(CROSSING_SELFTEST_DIR)/rtl.log || \
	  { echo "crossing-selftest: FAIL, the run broke before its verdict"; exit 1; }
	@grep -q "no new cfg_toggle to answer" $(CROSSING_SELFTEST_DIR)/rtl.log || \
	  { echo "crossing-selftest: FAIL, the check failed, but not on the loads without a toggle"; exit 1; }
	@echo "crossing-selftest: PASS, the check failed on the loads without a toggle"
