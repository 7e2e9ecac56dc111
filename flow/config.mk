# ============================================================================
# config.mk : ORFS design configuration of emuwren_ord
# ============================================================================

DESIGN_ROOT                    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR                       := $(DESIGN_ROOT)/flow
HOOKS_DIR                      := $(DESIGN_ROOT)/flow/hooks

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM                =  asap7
export DESIGN_NAME             =  emuwren_ord
export SYNTH_NETLIST_FILES     ?= $(DESIGN_ROOT)/build/flow/synth/synth.v
export SDC_FILE                =  $(DESIGN_ROOT)/constraints/emuwren_ord.sdc

# The flow unsets SDC_FILE after synthesis, and the hooks read the
# constraints again after the tree, so they get the path under this name.
export FLOW_SDC                =  $(SDC_FILE)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# The netlist holds RVT and LVT cells. SLVT views are loaded for setup repair
# after the tree, and are barred everywhere else by the dont-use list.
export ASAP7_USE_VT            =  RVT LVT SLVT
export CORNER                  =  WC

MACRO_NAMES                    =  fakeram_256x128 fakeram7_256x32
MACRO_LIBS                     =  $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS         =  $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS         =  $(MACRO_LIBS)

# The macros have a typical view only, which serves both corners.
export CORNERS                 =  slow fast
export SLOW_LIB_FILES          =  $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES          =  $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline, macro row and pins come from the plan that the floorplan
# script writes from the netlist. The flow makes the outline from the two
# areas, and the footprint hook does the rest of the plan.
export FLOORPLAN_PLAN          ?= $(WORK_HOME)/plan/plan.tcl
export DIE_AREA                := $(shell sed -n 's/.*-die_area {\(.*\)}.*/\1/p' $(FLOORPLAN_PLAN))
export CORE_AREA               := $(shell sed -n 's/.*-core_area {\(.*\)}.*/\1/p' $(FLOORPLAN_PLAN))

export FOOTPRINT_TCL           =  $(HOOKS_DIR)/footprint.tcl
export POST_FLOORPLAN_TCL      =  $(FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL             =  $(HOOKS_DIR)/tapcell.tcl
export PDN_TCL                 =  $(HOOKS_DIR)/pdn.tcl
export POST_PDN_TCL            =  $(HOOKS_DIR)/post_pdn.tcl

export MACRO_HALO              =  1.08
export MIN_ROUTING_LAYER       =  M2
export MAX_ROUTING_LAYER       =  M7
export CLOCK_MIN_LAYER         =  M6
export CLOCK_MAX_LAYER         =  M7
export MIN_CLK_ROUTING_LAYER   =  $(CLOCK_MIN_LAYER)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY           =  0.65

# Timing-driven placement is asked for by argument, because the stock switch
# also strips the synthesized buffers first. Every port gets one buffer, the
# release readys too: they still reach the release registers' load enables
# unregistered, through that buffer and its tree.
export GPL_TIMING_DRIVEN       =  0
export GLOBAL_PLACEMENT_ARGS   =  -timing_driven
export DONT_BUFFER_PORTS       =  0

export POST_GLOBAL_PLACE_TCL   =  $(HOOKS_DIR)/post_global_place.tcl
export POST_RESIZE_TCL         =  $(HOOKS_DIR)/post_resize.tcl
export PRE_DETAIL_PLACE_TCL    =  $(HOOKS_DIR)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL   =  $(HOOKS_DIR)/post_detail_place.tcl

# scan stitch; each scan output gets a buffer of its own
export SCAN_OUT_BUFFER         =  BUFx2_ASAP7_75t_R
export ASYNC_INPUTS            =  clk_sel por_n rst_n
export CORE_CLOCK              =  ck_core

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export CTS_BUF_LIST            =  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUFFER         =  BUFx16f_ASAP7_75t_L
export CTS_SRAM_GATE_CELL      =  ICGx8DC_ASAP7_75t_L
export CTS_SRAM_FEEDER         =  BUFx6f_ASAP7_75t_L
export CTS_GATE_CELL           =  ICGx3_ASAP7_75t_L
export CLOCK_PORT_BUFFER       =  BUFx4f_ASAP7_75t_L
export CTS_MAX_SLEW            =  60
export CLOCK_REACH             =  75
export CLOCK_SRAM_CLIMB        =  20
export CLOCK_SRAM_GATES_PER_NET = 2
export CLOCK_GATE_GROUP        =  8
export CLOCK_LEAF_GATES        =  g_port*
export CTS_GATE_FEEDER         =  BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE        =  64
export CTS_BUF_DISTANCE        ?= 100
export CTS_ARGS                =  -buf_list {$(CTS_BUF_LIST)} -root_buf $(CTS_ROOT_BUFFER) \
                                  -sink_clustering_size $(CTS_CLUSTER_SIZE) -apply_ndr none \
                                  -distance_between_buffers $(CTS_BUF_DISTANCE)

# spare cells, about 1% of the layout's cells
export SPARE_CELLS             =  600
export SPARE_MIN_CLUSTERS      =  2

# The stock repair after the tree would time the ports against the ideal
# clock. The post-tree hook reads the constraints again and repairs.
export SKIP_CTS_REPAIR_TIMING  =  1
export PRE_CTS_TCL             =  $(HOOKS_DIR)/pre_cts.tcl
export POST_CTS_TCL            =  $(HOOKS_DIR)/post_cts.tcl

# Repair margins in ps, largest SLVT share in percent. The hold margin comes on
# top of the constraints' 10 ps of hold uncertainty, and the ECO stage repairs
# what the extracted layout still misses.
export SETUP_SLACK_MARGIN      =  10
export HOLD_SLACK_MARGIN       =  5
export SLVT_SHARE              =  24

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL    =  $(HOOKS_DIR)/pre_global_route.tcl

# Fillers carry the rails alone, so they cannot break spacing to routed wires
# as decap cells could.
export FILL_CELLS              =  $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# The stock rules follow the netlist, the libraries and a few scripts. The
# plan, this file and every hook are added to the stage that reads them, so
# that a change redoes that stage and the ones after it.
STAGE_RESULTS                  := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)

$(STAGE_RESULTS)/2_1_floorplan.odb: $(FLOORPLAN_PLAN) $(DESIGN_CONFIG) $(FLOW_DIR)/constraints.tcl \
                                    $(POST_FLOORPLAN_TCL)
$(STAGE_RESULTS)/2_4_floorplan_pdn.odb: $(FLOW_DIR)/pdn.tcl $(POST_PDN_TCL)
$(STAGE_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(HOOKS_DIR)/macro_row.tcl $(FLOW_DIR)/scan_stitch.tcl \
                                   $(FLOW_DIR)/scan_cells.tcl
$(STAGE_RESULTS)/3_4_place_resized.odb: $(POST_RESIZE_TCL)
$(STAGE_RESULTS)/3_5_place_dp.odb: $(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL) $(HOOKS_DIR)/macro_row.tcl \
                                   $(FLOW_DIR)/constraints.tcl $(FLOW_DIR)/density.tcl
$(STAGE_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(HOOKS_DIR)/clock_cells.tcl $(CTS_HOOK) $(FLOW_DIR)/spares.tcl \
                              $(FLOW_DIR)/tree_constraints.tcl $(FLOW_DIR)/vt_budget.tcl $(ROUTER_HOOK) \
                              $(FLOW_DIR)/scan_reorder.tcl $(FLOW_DIR)/scan_cells.tcl
$(STAGE_RESULTS)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(ROUTER_HOOK)
