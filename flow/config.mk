# ============================================================================
# config.mk
# OpenROAD-flow-scripts settings for aydin_gcm
# ============================================================================

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export PLATFORM        = asap7
export DESIGN_NAME     = aydin_gcm
export DESIGN_NICKNAME = aydin_gcm

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE      = $(PROJECT_DIR)/constraints/func.sdc
export GRADE_SDC    ?= $(PROJECT_DIR)/build/grade.sdc

# Own hooks and checks read the committed SDCs by these names, since the flow
# drops SDC_FILE after synthesis. Stages after synthesis read FLOW_SDC.
export FUNC_SDC      = $(SDC_FILE)
export FLOW_SDC      = $(PROJECT_DIR)/constraints/flow.sdc

export SRAM_MASTERS    = fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Synthesis maps at SS. Later stages repair at SS and FF together, the SRAMs
# with their one typical view in both.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# LVT comes first, so flops and clock buffers are LVT. SLVT is measured after
# placement against its 28% share.
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) and ABC run inside synth were slow at this
# size, so adders go to ABC as plain logic.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0
export ABC_CLOCK_PERIOD_IN_PS = 909

# Every module with logic keeps its own level, so the share functions, the
# lanes and the wrappers reach OpenROAD as separate modules and no pass
# optimizes across two shares.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is fixed since RTL freeze, when 52% starting utilization gave
# it. The margin of 16 rows leaves room for the pins' escapes and the edge of
# the grid.
export FLOORPLAN_DIE          = 283.500 177.120
export FLOORPLAN_UTILIZATION  = 52
export FLOORPLAN_ASPECT_RATIO = 1.6
export FLOORPLAN_MARGIN       = 4.32
export PRE_FLOORPLAN_TCL      = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scan_replace.tcl

export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)/macro_place.tcl
export MACRO_HALO             = 2.0
export MACRO_CHANNEL          = 10.0
export MACRO_STACK_GAP        = 1.08
export MACRO_ROWS_HALO_X      = 2.0
export MACRO_ROWS_HALO_Y      = 2.0
export POST_MACRO_PLACE_TCL   = $(FLOW_DIR)/pin_place.tcl

# Six M5 tracks a pin on both long edges
export SOUTH_PIN_ORDER        = $(FLOW_DIR)/south_pin_order.txt
export PIN_LAYER              = M5
export PIN_PITCH              = 0.288

export PDN_TCL                = $(FLOW_DIR)/pdn.tcl
# An M5 strap pair goes inside a rail end beside an SRAM when the nearest
# pair stands further than this (um) from it (pdn.tcl).
export ROW_END_STRAP_GAP      = 2.0

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# M1 serves pin access only. M8 and M9 carry power. The clock range holds
# the tree above its leaves.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M6
export MAX_CLK_ROUTING_LAYER = M7
export FASTROUTE_TCL         = $(FLOW_DIR)/fastroute.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY       = 0.62

# The repairs of the placement stages aim 10% under the transition limit.
# The tree stage and global routing, whose repairs come last before the
# wires are real, have margins of their own (TREE_SLEW_MARGIN,
# GRT_SLEW_MARGIN).
export SLEW_MARGIN = 10

# Cells that placement and repair add join the supplies after each step. The
# chains are stitched once the cells have their global places.
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export MODE_BUFFER            = BUFx12f_ASAP7_75t_R
export MODE_BUFFER_STEP       = 60
export POST_RESIZE_TCL        = $(FLOW_DIR)/supply_connect.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/supply_connect.tcl
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export TNS_END_PERCENT     = 100

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAINS      = 16
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Estimated parasitics everywhere take the clock wires on M5.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# The builder makes one tree from each clock pin's buffer to the clock
# gates' and ungated registers' clock pins, and nothing below the gates: each
# gate drives at most CLOCK_GATE_SINKS registers within CLOCK_GATE_SPAN um
# straight (cts_pre.tcl). SLVT buffers every 50 um at most and gates in
# groups of up to eight within 30 um hold the insertion delay under the limit
# at SS. The ungated registers' clusters are like the gates' groups. The
# builder's own rule on the root nets is left off: the trunk rule comes after
# repair.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL \
  -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 30 \
  -distance_between_buffers 50 \
  -clk_nets {clk_trunk ring_clk_trunk}

export PRE_CTS_TCL           = $(FLOW_DIR)/cts_pre.tcl
export CLOCK_INPUT_BUFFER    = BUFx24_ASAP7_75t_SL
export CLOCK_GATE_CELL       = ICGx4_ASAP7_75t_SL
# Gates of 7 to 16 registers are ICGx5. The double-width ICGx5p33DC that
# T5 to T8 used joins its pins on M2 through V1 cuts of its own, three of
# them off the 18 nm grid, and the router's cuts beside them broke the
# deck's corner spacing (V1.S.2): every marker of T7 (one) and T8 (three)
# lies in a copy of that cell. ICGx5 has only on-grid cuts, and a CLK pin of
# 2.2 fF against 5.9 fF.
export CLOCK_GATE_SIZES      = 3 ICGx2_ASAP7_75t_SL 6 ICGx4_ASAP7_75t_SL 16 ICGx5_ASAP7_75t_SL
export CLOCK_GATE_SINKS      = 16
export CLOCK_GATE_SPAN       = 20
export CLOCK_GATE_SHORT_SPAN = 10
export SRAM_CLOCK_BUFFER     = BUFx24_ASAP7_75t_SL
export CLOCK_REGISTER_BUFFER = BUFx16f_ASAP7_75t_SL
export TREE_SLEW_MARGIN      = 20
export TRUNK_SLEW_TARGET     = 40
export TRUNK_FANOUT          = 12
export LEAF_SLEW_TARGET      = 50
export POST_CTS_TCL          = $(FLOW_DIR)/cts_post.tcl

# Timing is repaired in the hook, once the SDC has been read with the tree.
# In T5 setup lost 25 ps from this stage's estimate to the extracted layout
# (+8.4 to -16.3 ps) and hold lost 4.6 ps from global route (+5.7 to +1.1
# ps), and the block is to keep 5 ps of hold for flat timing at the top. The
# margins cover those losses.
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = 30
export HOLD_SLACK_MARGIN      = 12

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
# The repair after global routing aims 35% under the transition limit
# (route_pre.tcl).
export GRT_SLEW_MARGIN      = 35
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_guides.tcl

# ----------------------------------------------------------------------------
# Repair after routing
# ----------------------------------------------------------------------------

# Repair on the routed layout aims past the limits, and keeps 5 ps of hold
# for flat timing at the top. The buffers that it adds drive nets that have
# no wires until they are routed, and are timed without them (EST-0027): in
# T8, 23 test-enable pins that a margin of 10 had repaired read up to
# 137.2 ps once routed. The transition margin is 20 for that reason.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_post.tcl
export ECO_SLEW_MARGIN       = 20
export ECO_SETUP_MARGIN      = 5
export ECO_HOLD_MARGIN       = 6
