# EQUIVALENCE CHECKS
# A check passes only on exit 0. No answer within the budget (exit 2) fails like a difference.
# The default goal is restored at the end, so this file can be included ahead of the flow's rules.
EQUIV_DEFAULT_GOAL := $(.DEFAULT_GOAL)
EQUIV_DESIGN_JSON = $(or $(DESIGN_JSON),design.json)
EQUIV_DIR = $(or $(BUILD),build/base)/equiv
EQUIV_DB = $(or $(BUILD),build/base)/place.odb
EQUIV_SYNTH_DIR = $(or $(SYNTH_DIR),$(or $(BUILD),build/base)/synth)
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 300
EQUIV_SCAN_OUTPUTS = scan_out

EQUIV_TOOL = eqcheck
EQUIV_REF = gatesyn ref --threads $(EQUIV_THREADS)
EQUIV_PNR = laypnr -threads $(EQUIV_THREADS) -no_splash -exit

EQUIV_TOP := $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' $(EQUIV_DESIGN_JSON) 2>/dev/null)
EQUIV_RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
               $(EQUIV_DESIGN_JSON) 2>/dev/null)
EQUIV_DEFINES := $(shell python3 -c 'import json,sys; print(" ".join("-D" + d for d in json.load(open(sys.argv[1])).get("defines") or []))' \
                   $(EQUIV_DESIGN_JSON) 2>/dev/null)
EQUIV_CLOCKS := $(shell python3 -c 'import json,sys; \
                  print(", ".join(repr(c["port"]) for c in json.load(open(sys.argv[1]))["clocks"]))' \
                  $(EQUIV_DESIGN_JSON) 2>/dev/null)
# The macros' views come last, as in synthesis
EQUIV_LIBS = $(SS_LIBS) $(MACRO_LIBS)

# Reference and job file in FOLDER, the netlist being FOLDER/in/net.v
# $(call equiv_job,FOLDER,REFERENCE OPTIONS,TEMPLATE)
# The checker refuses a path through a symbolic link, so the libraries and hints are resolved first.
equiv_job = test -n "$(EQUIV_LIBS)" || { echo "equiv: no libraries, the flow settings are not included"; exit 1; }; \
  test -n "$(EQUIV_RTL)" || { echo "equiv: no RTL, $(EQUIV_DESIGN_JSON) could not be read"; exit 1; }; \
  test -d "$(EQUIV_SYNTH_DIR)/stages" || { echo "equiv: no synthesis stages in $(EQUIV_SYNTH_DIR)"; exit 1; }; \
  $(EQUIV_REF) --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(2) --findings $(1)/in/ref.findings \
    -o $(1)/in/ref.v $(EQUIV_DEFINES) $(EQUIV_RTL) > $(1)/reference.log 2>&1 || \
    { tail -5 $(1)/reference.log; echo "equiv: no reference"; exit 1; }; \
  grep -v -E "^(wire|memory|module|file|box) " $(1)/in/ref.findings | sed 's/^/equiv: reference finding: /'; \
  liberty=$$(realpath $(EQUIV_LIBS) | sed "s/.*/'&'/" | paste -s -d, | sed 's/,/, /g') && \
  hints=$$(realpath $(EQUIV_SYNTH_DIR)/stages) && \
  sed -e "s|@TOP@|$(EQUIV_TOP)|" -e "s|@LIBERTY@|$$liberty|" -e "s|@CLOCKS@|$(EQUIV_CLOCKS)|" \
    -e "s|@HINTS@|$$hints|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
    $(3) > $(1)/job.yaml

# The job runs in the resolved FOLDER, with its inputs one folder below as the checker requires. The exit code
# is left in the shell variable status.
# $(call equiv_run,FOLDER,TAG)
equiv_run = echo "$(2): $(1)" && start=$$(date +%s) && \
  { (cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1); status=$$?; \
    grep -h "Found difference\|Verdict" $(1)/run.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[[a-z]*\] //'; \
    echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s"; }

# The settings export every variable, but these only make commands.
unexport equiv_job equiv_run

.PHONY: equiv equiv-inputs equiv-synth equiv-selftest

# LAYOUT NETLIST
# The netlist is written from the placed database, with the scan chains stitched. The RTL ties the scan outputs
# low, so they are taken off the reference and off a copy of the netlist.
EQUIV_LAYOUT = $(EQUIV_DIR)/layout
equiv-inputs:
	@test -f "$(EQUIV_DB)" || { echo "equiv: no placed database at $(EQUIV_DB)"; exit 1; }
	@rm -rf $(EQUIV_LAYOUT) && mkdir -p $(EQUIV_LAYOUT)/in
	@SCAN_DB=$(EQUIV_DB) SCAN_NETLIST=$(EQUIV_LAYOUT)/in/layout.v SCAN_CHAINS=$(EQUIV_LAYOUT)/chains.txt \
	  $(EQUIV_PNR) -log $(EQUIV_LAYOUT)/netlist.log flow/scan_netlist.tcl > /dev/null || \
	  { grep -h "rror" $(EQUIV_LAYOUT)/netlist.log | head -5; echo "equiv: no netlist from $(EQUIV_DB)"; exit 1; }
	@python3 tests/equiv/remove_ports.py --netlist $(EQUIV_LAYOUT)/in/layout.v --output $(EQUIV_LAYOUT)/in/net.v \
	  $(EQUIV_SCAN_OUTPUTS)
	@$(call equiv_job,$(EQUIV_LAYOUT),$(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)),tools/equiv_layout.yaml.in)

equiv: equiv-inputs
	@$(call equiv_run,$(EQUIV_LAYOUT),equiv); test $$status -eq 0

# SYNTHESIZED NETLIST
# Every port is compared, scan_out included, because synthesis keeps the RTL's ties.
EQUIV_SYNTH = $(EQUIV_DIR)/synth
equiv-synth:
	@test -f "$(EQUIV_SYNTH_DIR)/$(EQUIV_TOP).v" || { echo "equiv-synth: no netlist in $(EQUIV_SYNTH_DIR)"; exit 1; }
	@rm -rf $(EQUIV_SYNTH) && mkdir -p $(EQUIV_SYNTH)/in
	@cp $(EQUIV_SYNTH_DIR)/$(EQUIV_TOP).v $(EQUIV_SYNTH)/in/net.v
	@$(call equiv_job,$(EQUIV_SYNTH),,tools/equiv_synth.yaml.in)
	@$(call equiv_run,$(EQUIV_SYNTH),equiv-synth); test $$status -eq 0

# FAULT INJECTION
# One gate in the fan-in of an APB read data bit gets another function, and the layout job must find it.
# A gate near a port keeps the counterexample short. The first AND gate of the netlist took over five minutes.
EQUIV_SELFTEST = $(EQUIV_DIR)/selftest
equiv-selftest: equiv-inputs
	@rm -rf $(EQUIV_SELFTEST) && mkdir -p $(EQUIV_SELFTEST)/in
	@cp $(EQUIV_LAYOUT)/job.yaml $(EQUIV_SELFTEST)/
	@cp $(EQUIV_LAYOUT)/in/ref.v $(EQUIV_LAYOUT)/in/ref.v.boxes $(EQUIV_SELFTEST)/in/
	@python3 tests/equiv/break_netlist.py --netlist $(EQUIV_LAYOUT)/in/net.v --output $(EQUIV_SELFTEST)/in/net.v
	@$(call equiv_run,$(EQUIV_SELFTEST),equiv-selftest); \
	  if [ $$status -eq 0 ]; then echo "equiv-selftest: FAIL, the check passed the faulty netlist"; exit 1; fi; \
	  if [ $$status -ne 1 ] || ! grep -q "Verdict: NOT-EQUIVALENT" $(EQUIV_SELFTEST)/run.log; then \
	    echo "equiv-selftest: FAIL, the run ended without a difference"; exit 1; fi
	@echo "equiv-selftest: PASS, the check found the changed gate"

.DEFAULT_GOAL := $(EQUIV_DEFAULT_GOAL)
