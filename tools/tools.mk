# SYNTHESIS
# The SDC sources the sign-off command's SDC procedures, so synthesis may read from their folder.
SYNTH_TOOL = gatesyn
SYNTH_CMD = $(SYNTH_TOOL) tools/synth.tcl

# LAYOUT
# The router runs plain OpenROAD Tcl. A run ends non-zero when a script stops on an error.
PNR_TOOL = laypnr
PNR_CMD = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit

# A stage script runs as: $(call pnr,SCRIPT,LOG)
pnr = $(PNR_CMD) -log $(2) $(1) > /dev/null

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) --version

# ROUTER OPTIONS AND HOOKS
# The tree builder bounds skew only when told, and spends it on timing otherwise.
CTS_TOOL_OPTIONS = -max_skew $(CTS_MAX_SKEW)
# Repair on extracted wires, sourced by flow/route.tcl after detailed routing
ROUTED_REPAIR_HOOK = tools/routed_repair.tcl
export CTS_TOOL_OPTIONS ROUTED_REPAIR_HOOK

# TESTBENCH RUNNER
# tb/run.sh builds the bench with this command, which takes Verilator's options.
BENCH_VERILATE = poppy verilate

# SPARE MAPPING
# The ECO stage maps its cone onto the spare types with this command, given the cone and the mapped netlist.
SPARE_MAP_CMD = $(SYNTH_TOOL) tools/spare_map.tcl

# CUT PROOF
# The ECO stage's cone script proves each net of the base layout that it taps equal to the cone input it stands in
# for, with this command, given the two modules' paths.
CUT_PROVE_CMD = sh tools/prove_equal.sh
