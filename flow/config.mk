# bme on ASAP7, OpenROAD-flow-scripts settings

export BME_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BME_SCRIPTS = $(BME_ROOT)/flow/scripts

export DESIGN_NAME = bme
export DESIGN_NICKNAME = bme
export PLATFORM = asap7
export WORK_HOME ?= $(BME_ROOT)/build/flow

# Design
export VERILOG_FILES = $(addprefix $(BME_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BME_ROOT)/design.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(BME_ROOT)/constraints/bme_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

# SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                        $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Floorplan
# Die, core, macro columns and pins come from the sizing step in flow.mk.
BME_PLAN = $(WORK_HOME)/objects/asap7/bme/base/bme_plan
-include $(BME_PLAN).mk
export BME_PLAN_TCL = $(BME_PLAN).tcl
export FOOTPRINT_TCL = $(BME_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BME_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(BME_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(BME_SCRIPTS)/pdn.tcl
export MAX_ROUTING_LAYER = M7
$(WORK_HOME)/results/asap7/bme/base/2_1_floorplan.odb: $(BME_PLAN).mk $(BME_PLAN).tcl $(BME_ROOT)/flow/pin_order.cfg

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Scan flops replace every flop after the floorplan; the 16 chains are stitched
# by location after global placement, which also reconnects the supplies.
export POST_FLOORPLAN_TCL = $(BME_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(BME_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(BME_SCRIPTS)/place_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(BME_SCRIPTS)/place_supplies.tcl

# Clock tree
# Our trunk and the SRAM clock pins are set around the tree builder's own
# balanced tree; the constraints are read again once the tree is built.
export PRE_CTS_TCL = $(BME_SCRIPTS)/cts.tcl
export POST_CTS_TCL = $(BME_SCRIPTS)/post_cts.tcl
export BME_FLOW_SDC := $(BME_ROOT)/constraints/bme_flow.sdc
# The tree is built of SLVT cells, which cut the insertion delay by about 55 ps
# at the slow corner against LVT.
export BME_CLOCK_GATE = ICGx4_ASAP7_75t_SL
export BME_TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx16f_ASAP7_75t_SL -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_size 40 -sink_clustering_max_diameter 50
# clock_balance.tcl aims every branch at the median arrival of the built tree.
export BME_CLOCK_TARGET_PERCENT = 50
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15

# Routing
# Clock nets go on M5 to M7, the layers the tree was estimated on.
export MIN_CLK_ROUTING_LAYER = M5
# Detailed routing stops at a fixed iteration; route_eco.tcl then reroutes the
# nets of any marker left, in rounds of its own.
export DETAILED_ROUTE_END_ITERATION = 20
export POST_DETAIL_ROUTE_TCL = $(BME_SCRIPTS)/route_eco.tcl

# Timing ECO on the routed database
# Sign-off read 6 ps less hold slack than the flow's last repair at FF, so the
# ECO keeps a margin of its own.
export BME_ECO_HOLD_MARGIN = 5

# Final report
export PRE_FINAL_REPORT_TCL = $(BME_SCRIPTS)/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(BME_SCRIPTS)/final_timing.tcl
