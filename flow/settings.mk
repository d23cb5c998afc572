# DESIGN
DESIGN_TOP ?= pvf_top
LANES ?= 3
DESIGN_JSON ?= design.json
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8

# SPEED GRADE
# The core_clk period and the port budgets of the track and vertex interfaces, in ps, which the constraints read.
# A speed grade's own file (flow/pvf900.mk) sets them over these, the 800 MHz block's.
CORE_PERIOD_PS ?= 1250
TRACK_BUDGET_PS ?= 810
VERTEX_BUDGET_PS ?= 560

# LIBRARIES
# Setup is closed at the slow corner. LVT and RVT only, so the SLVT share stays at zero; a speed grade may read SLVT
# in the layout too.
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS ?= RVT LVT
# The cells' Liberty of each flavour at one corner: $(call cell_libs,FLAVOURS,CORNER)
cell_libs = $(foreach vt,$(1), \
              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz)
SS_LIBS = $(call cell_libs,$(VT_FLAVOURS),SS)
# Synthesis reads only the flavours that it may use (SYNTH_VT_FLAVOURS).
SYNTH_VT_FLAVOURS ?= $(VT_FLAVOURS)
SYNTH_SS_LIBS = $(call cell_libs,$(SYNTH_VT_FLAVOURS),SS)
# Hold is repaired at the slow and the fast corner together. The macros have one typical view, read at both.
FF_LIBS = $(call cell_libs,$(VT_FLAVOURS),FF)
MACRO_NAMES ?= fakeram_256x64 fakeregfile_64x64
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
# The cells' LEF and GDS of each flavour, named R, L and SL in the kit
VT_LAYOUTS = $(patsubst %VT,%,$(VT_FLAVOURS))
CELL_LEFS = $(foreach vt,$(VT_LAYOUTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Flops map to DFFHQN only, because DFFHQx4 has no scan twin. Scan flops come in by the swap after the floorplan.
DONT_USE_CELLS ?= *DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF*
FLOW_DONT_USE_CELLS ?= *DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7*

# SYNTHESIS
SYNTH_SDC = constraints/pvf_func.sdc

# FLOORPLAN
# The outline was frozen at RTL freeze with the cell area that synthesis then reported. Left empty, the
# outline follows the area that synthesis reports.
CORE_CELL_AREA ?= 8422.6
CORE_UTILIZATION ?= 0.52
CORE_ASPECT ?= 1.6
# Die margin and outline step: 2.16 um is a whole number of rows (0.27) and of M4 tracks (0.048), so macros flush
# with the core edge keep their pins on track. Two steps of margin make the die 144.72 um high, which takes three
# rows of 16 um bump pads of each rail at the 50 um pitch.
CORE_MARGIN ?= 4.32
CORE_GRID ?= 2.16
MACRO_HALO ?= 2.16 1.08
# Pins are placed by flow/pins.tcl, or copied from another revision's floorplan DEF when this names one.
PIN_SOURCE_DEF ?=
TAP_DISTANCE ?= 25
SCAN_EXCLUDE ?= *u_core_reset_sync.* *u_apb_reset_sync.*

# POWER GRID
# Bumps of each rail every 50 um in x and y, each over a 16 um pad on the M9 straps of its rail.
BUMP_PITCH ?= 50
# First bump of each rail in die coordinates, on an M9 strap of its own net, and the pad over it
# A checkerboard: each VSS row lies 25 um above a VDD row, and the first VDD row next to the south edge, where
# the parent arrays and accumulators draw most current. Five columns and three rows of each rail fit the die.
BUMP_ORIGIN_VDD ?= 16.82 10
BUMP_ORIGIN_VSS ?= 10.57 35
BUMP_PAD ?= 16
# Feed points along the strap under each pad
BUMP_POINT_STEP ?= 2
# The feed points, written from the routed block for the sign-off drop analysis
POWER_SOURCES_FILE ?= signoff/power_sources.toml

# PLACEMENT
PLACE_DENSITY ?= 0.62
# Cells, taps and macros over the core, after placement repairs
PLACE_UTILIZATION_MAX ?= 0.70
SCAN_CHAINS_CORE ?= 7
SCAN_CHAINS_APB ?= 1

# CLOCK TREE
# LVT buffers for the tree, with the skew bounded so that the port registers stay near the mean arrival.
CTS_ROOT_BUFFER ?= BUFx12f_ASAP7_75t_L
CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_CLUSTER_SIZE ?= 24
CTS_CLUSTER_DIAMETER ?= 40
CTS_MAX_SKEW ?= 30
# Leaf buffer of each macro, sized for its 25 fF clock pins
CTS_MACRO_BUFFER ?= BUFx8_ASAP7_75t_L
SETUP_MARGIN ?= 10
# Hold is repaired to the 10 ps target plus 2 ps, the most by which the flow's extraction has read hold better
# than the sign-off's. The macros' clock pins carry 5 ps of hold uncertainty above the clock's 8 ps.
HOLD_MARGIN ?= 12
MACRO_HOLD_UNCERTAINTY ?= 13

# ROUTING
# M1 holds the cell pins only, so signals route on M2 to M7 and reach M1 through the pins.
SIGNAL_LAYERS ?= M2-M7
CLOCK_LAYERS ?= M4-M7
SUPPLY_TOP_LAYER ?= M9
GRT_LAYERS ?= M2-M7
GRT_ADJUSTMENT ?= 0.25
# Detailed routing starts only within this setup miss at global route (1% of the core_clk period).
ROUTE_SETUP_LIMIT ?= 12
DROUTE_END_ITER ?= 64
FILL_CELLS ?= FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

# SPARES AND THE ECO
# Gate types of the spare groups (flow/spare_plan.tcl), onto which the ECO stage maps its cones, from the slow RVT
# Liberty
SPARE_GATES ?= $(foreach type,AND2x2 OR2x2 NAND2x1 NOR2x1 INVx1 AOI21x1 OAI21x1 XOR2x1 XNOR2x1 BUFx2,$(type)_ASAP7_75t_R)
# Spread points of single spare gates over the core, at least
SPARE_SPREAD_MIN ?= 12
# Width and height in um of a lane group's box, which keeps 8 um from every macro
SPARE_LANE_BOX ?= 20 12
# Largest distance in um of a lane group from its sorted store's read data, where a level sets one
SPARE_LANE_REACH ?=
# The change's wiring stays on M2 to this layer at least, and up to the highest layer that its rerouted nets already
# use in the base revision, so that no further mask changes.
ECO_TOP_LAYER ?= M5
# A weak spare gate whose loads reach farther than this, in um, drives them through a spare buffer.
ECO_DRIVE_REACH ?= 40
# The change's register inputs take spare hold buffers while their placement estimate of hold at FF lies under
# HOLD_MARGIN plus this guard, in ps. make eco-hold-trial shows the rule act on a copy at a margin of
# ECO_HOLD_TRIAL_MARGIN, above every endpoint's hold.
ECO_HOLD_GUARD ?= 5
ECO_HOLD_TRIAL_MARGIN ?= 60
# The change may give away at most this much setup at SS, in ps, against its base on the flow's own extraction, or the
# stage stops. make eco-setup-trial shows the stop act on a copy with the allowance set to ECO_SETUP_TRIAL_GIVE.
ECO_SETUP_GIVE ?= 10
ECO_SETUP_TRIAL_GIVE ?= 0
SPARE_MAP_LIBS = $(filter %_RVT_SS_nldm_211120.lib.gz %_INVBUF_RVT_SS_nldm_220122.lib.gz,$(SS_LIBS))

# REPORTS
# The open-component sum registers within a lane, for the accumulate loop report
ACCUMULATE_REGISTERS ?= u_fit.slot_sum_*

export
unexport cell_libs
