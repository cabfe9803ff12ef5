PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_ROOT)/flow

export DESIGN_NAME = derrick_mhx
export DESIGN_NICKNAME = derrick_mhx
export PLATFORM = asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(RTL_DIR)/mhx_pkg.sv $(filter-out %/mhx_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/derrick_mhx_func.sdc
export FLOW_SCAN_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 888.889
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# the register file is a black box with its own LEF and Liberty
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# The scan swap runs ahead of the sizing, so that the utilization holds for the netlist that placement starts from,
# scan flops included. 52.3 keeps the die inside the specification's die-area band of 45,750 to 46,680 um2, which
# 52.0 exceeds with this RTL, and the utilization within the target's tolerance of one point (specification,
# section RTL freeze).
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export CORE_UTILIZATION = 52.3
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 2
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M7

# placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/clock_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)

# from the tree on, repair sees the slow and the fast corner (flow.mk sets CORNERS for those stages)
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
# hold margin of the paths from the scan inputs at global route (flow/global_route_pre.tcl). In run route4 global
# route met +10.0 ps there, and after detailed routing sign-off read -16.3 ps at FF from scan_in[0] to its first
# register. The same margin on every endpoint left 27,276 endpoints to repair, too many for the run (release1).
# With 30 ps, run release3 still read -8.4 ps there at FF: its routed tree moved the registers' mean arrival, from
# which the scan inputs' budgets count, by about 40 ps against global route's estimate. 70 ps covers that shift;
# the few delay cells on 32 scan-input wires cost no functional path.
export GRT_HOLD_SLACK_MARGIN = 70

# repair margins: run route2 left 176 pins over the slew limit at SS after detailed routing, where repair had
# worked to the limit itself on global-route parasitics
export SLEW_MARGIN = 15
export SETUP_SLACK_MARGIN = 10

# global route: capacity by layer (see the script)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl

# detailed route: no bound on the router's passes; a marker report after every pass, so that the first pass can be
# mapped by region (flow/report_markers.tcl)
export DETAILED_ROUTE_ARGS = -drc_report_iter_step 1 -verbose 1
# no antenna repair after the router, which would route again from the start; sign-off finds no antenna rule to
# judge in this kit (not applicable in run route3)
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

export SKIP_REPORT_METRICS = 1
