# Falcon-RPL flow settings

# Design
export DESIGN_NAME = falcon_rpl
export DESIGN_NICKNAME = falcon_rpl
export PLATFORM = asap7
export VERILOG_FILES ?= $(shell $(or $(PYTHON_EXE),python3) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE = flow/constraints/falcon_rpl.sdc

# Library set
include build/libs/libset.mk

# Synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Leave the platform's ripple-carry adder map out, so that adders are built as parallel
# prefix adders. The ripple map left the realigner's offset arithmetic 400 ps short.
export ADDER_MAP_FILE =

# Floorplan
export FLOORPLAN_FILE ?= $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/floorplan.tcl
export PRE_FLOORPLAN_TCL = flow/scripts/outline.tcl
export POST_FLOORPLAN_TCL = flow/scripts/post_floorplan.tcl
export PIN_ORDER_DIR = flow/pins
export MACRO_PLACEMENT_TCL = flow/scripts/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/scripts/pdn.tcl

# Placement
export CORNERS = slow fast
export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = flow/scripts/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/place_repair.tcl

# Clock tree
export SKIP_REPORT_METRICS = 1
export PRE_CTS_TCL = flow/scripts/pre_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CTS_SNAPSHOTS = 1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
# -max_iterations of the setup repair after the tree, as on global routes. It does not
# bound the time: the repair's own count passed it in both stages (1,487 after the
# tree in run r12, 17 minutes; 925 on global routes in r11).
export CTS_SETUP_ITERATIONS = 400
export FLOW_SDC_FILE = flow/constraints/falcon_rpl.sdc

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = flow/scripts/post_global_route.tcl
# The stock repair after global routing has no iteration limit: the hook repairs instead
export SKIP_INCREMENTAL_REPAIR = 1
export GRT_SETUP_ITERATIONS = 400
# Repair passes after the last incremental global route, on the routes that it gave
# (flow/scripts/post_global_route.tcl)
export GRT_RECOVER_PASSES = 3

# Fill cells
# Rows that hold LVT cells take LVT fillers: the platform lists only the first Vt's
# (DPL-0050, No fillers found for LVTN)
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
	DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R \
	FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
	DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L

# Finishing
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = flow/scripts/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = flow/scripts/post_final_report.tcl
