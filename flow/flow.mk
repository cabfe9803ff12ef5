FLOW_HOME ?= /opt/orfs/flow
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK := $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/derrick_mhx/$(FLOW_VARIANT)

# DFFHQx4 has no scan twin, so registers map to DFFHQN and are swapped for SDFH ahead of the floorplan's sizing.
# The platform sets DONT_USE_CELLS itself, so the list must come from the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=8 \
  OPENROAD_EXE=$(shell command -v openroad) \
  YOSYS_EXE=$(shell command -v yosys) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-eco flow-final flow-stamp-adopt flow-timing flow-check flow-pin-order flow-picture flow-clean

# the clock tree and later stages repair at both corners
LATE_CORNERS = CORNERS='WC BC'

# A stage is kept when the content of what it reads is unchanged, whatever the file dates (flow/stage_stamp.tcl):
# the check touches its results so that ORFS's date rules agree, or removes them so that ORFS runs the stage again.
# Under make -n the check only reports what would run again, and ORFS's dry run below it follows the file dates.
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/derrick_mhx/$(FLOW_VARIANT)
STAMP = DONT_USE_CELLS='$(FLOW_DONT_USE)' $(LATE_CORNERS) \
  tclsh $(FLOW_ROOT)/flow/stage_stamp.tcl $(FLOW_RESULTS) $(FLOW_LOGS)
STAMP_CHECK = $(STAMP) $(if $(findstring n,$(firstword -$(MAKEFLAGS))),preview,check)

# the route, repair and final stages build through the file rules below, in a make of their own that starts after
# the stamp check and so sees what it removed
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk

flow-synth:
	+@$(STAMP_CHECK) synth
	+$(ORFS) synth
	@$(STAMP) write synth

flow-floorplan: flow-synth
	+@$(STAMP_CHECK) floorplan
	+$(ORFS) floorplan
	@$(STAMP) write floorplan

flow-place: flow-floorplan
	+@$(STAMP_CHECK) place
	+$(ORFS) place
	@$(STAMP) write place

flow-cts: flow-place
	+@$(STAMP_CHECK) cts
	+$(ORFS) $(LATE_CORNERS) cts
	@$(STAMP) write cts

flow-grt: flow-cts
	+@$(STAMP_CHECK) grt
	+$(ORFS) $(LATE_CORNERS) grt
	@$(STAMP) write grt

flow-route: flow-grt
	+@$(STAMP_CHECK) route
	+$(FLOW_MAKE) $(FLOW_RESULTS)/5_2_route_pre_eco.odb
	@$(STAMP) write route

flow-eco: flow-route
	+@$(STAMP_CHECK) eco
	+$(FLOW_MAKE) $(FLOW_RESULTS)/5_2_route.odb
	@$(STAMP) write eco

flow-final: flow-eco
	+@$(STAMP_CHECK) finish
	+$(FLOW_MAKE) $(FLOW_RESULTS)/6_final.gds
	@$(STAMP) write finish

# stamps for results already built from this checkout's files, without running a stage; from the first stage whose
# results are missing or older than those of the stage before, nothing is adopted
flow-stamp-adopt:
	@$(STAMP) adopt

# detailed route: the router's output is kept as 5_2_route_pre_eco.odb for the repair round, which writes
# 5_2_route.odb, the database that ORFS's fill and final stages read
$(FLOW_RESULTS)/5_2_route_pre_eco.odb:
	+$(ORFS) $(LATE_CORNERS) do-5_2_route
	cp $(FLOW_RESULTS)/5_2_route.odb $@

# post-route repair on the detail-routed database: threshold-voltage swaps only, so the wires stay. flow/eco.tcl
# finds the swaps, and flow/eco_apply.tcl makes them on the router's database in a session without the global
# router
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_2_route_pre_eco.odb
	rm -f $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_eco_swaps.txt
	+$(ORFS) $(LATE_CORNERS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	+$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_2_eco_apply
	test -s $(FLOW_RESULTS)/5_2_route.odb

# fill and the final stage; GDS merging depends on a phony target in ORFS and would run on every call
$(FLOW_RESULTS)/6_final.gds:
	+$(ORFS) $(LATE_CORNERS) finish

# placed timing at the slow corner, in both modes
flow-timing: flow-place
	cd $(FLOW_ROOT) && for mode in func shift; do \
	  FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=$(FLOW_VARIANT) MODE=$$mode openroad -exit -no_init -threads 8 flow/report_timing.tcl \
	    > $(FLOW_WORK)/timing_$(FLOW_VARIANT)_$$mode.log 2>&1 || exit 1; \
	  tail -5 $(FLOW_WORK)/timing_$(FLOW_VARIANT)_$$mode.log; done

# floorplan and scan targets held on the placed database
flow-check: flow-place
	cd $(FLOW_ROOT) && FLOW_VARIANT=$(FLOW_VARIANT) openroad -exit -no_init -threads 8 flow/check_floorplan.tcl

flow-pin-order:
	cd $(FLOW_ROOT) && tclsh flow/pin_order.tcl > flow/link_pin_order.txt

flow-clean:
	$(ORFS) clean_all

# layout picture of the placed design for the documents
flow-picture: flow-place
	cd $(FLOW_ROOT) && PICTURE_DB=$(FLOW_RESULTS)/3_place.odb PICTURE_DUMP=$(FLOW_WORK)/picture.txt \
	  openroad -exit -no_init flow/picture.tcl > $(FLOW_WORK)/picture.log 2>&1
	cd $(FLOW_ROOT) && python3 flow/picture.py $(FLOW_WORK)/picture.txt doc/images/placed.png
