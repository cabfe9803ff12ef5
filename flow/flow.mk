FLOW_HOME ?= /opt/orfs/flow
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK := $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/derrick_mhx/$(FLOW_VARIANT)

# DFFHQx4 has no scan twin, so registers map to DFFHQN and are swapped for SDFH after the floorplan.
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

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-final flow-eco flow-views flow-timing flow-check flow-pin-order flow-picture flow-clean

# the flow does not know the hook scripts, so a stage whose own script changed is removed before make sees it
stale = @for script in $(2); do \
	  if [ -f $(FLOW_RESULTS)/$(1) ] && [ $(FLOW_ROOT)/flow/$$script -nt $(FLOW_RESULTS)/$(1) ]; then \
	    rm -f $(FLOW_RESULTS)/$(1); fi; done

flow-synth:
	$(call stale,1_2_yosys.v,synth.tcl)
	$(ORFS) synth

flow-floorplan: flow-synth
	$(call stale,2_1_floorplan.odb,scan_swap.tcl pins.tcl link_pin_order.txt)
	$(call stale,2_2_floorplan_macro.odb,floorplan.tcl)
	$(call stale,2_4_floorplan_pdn.odb,pdn.tcl)
	$(ORFS) floorplan

flow-place: flow-floorplan
	$(call stale,3_3_place_gp.odb,port_registers.tcl global_place_post.tcl scan_stitch.tcl)
	$(call stale,3_5_place_dp.odb,place_repair.tcl)
	$(ORFS) place

# the clock tree and later stages repair at both corners
LATE_CORNERS = CORNERS='WC BC'

flow-cts: flow-place
	$(call stale,4_1_cts.odb,clock_prepare.tcl clock_finish.tcl scan_reorder.tcl post_cts.tcl)
	$(ORFS) $(LATE_CORNERS) cts

flow-grt: flow-cts
	$(call stale,5_1_grt.odb,global_route_pre.tcl)
	$(ORFS) $(LATE_CORNERS) grt

flow-route: flow-grt
	$(ORFS) $(LATE_CORNERS) route

flow-final: flow-route
	$(ORFS) $(LATE_CORNERS) finish

# post-route repair (flow/eco.tcl) on the detail-routed database, ahead of fill: the router's output is kept as
# 5_2_route_pre_eco.odb and the repaired database takes its name, so that the fill and final stages that follow
# (make flow-final) read it. A new router output, or a changed script, runs the round again.
ECO_MARK := $(FLOW_RESULTS)/5_2_eco.done
flow-eco: flow-grt
	$(ORFS) $(LATE_CORNERS) $(FLOW_RESULTS)/5_2_route.odb
	@if [ ! -f $(ECO_MARK) ] || [ $(FLOW_RESULTS)/5_2_route.odb -nt $(ECO_MARK) ]; then \
	  cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_pre_eco.odb; \
	elif [ $(FLOW_ROOT)/flow/eco.tcl -nt $(ECO_MARK) ] || [ $(FLOW_ROOT)/flow/eco_route.tcl -nt $(ECO_MARK) ]; then :; \
	else echo "ECO round is up to date"; exit 0; fi; \
	$(ORFS) $(LATE_CORNERS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco && \
	$(ORFS) $(LATE_CORNERS) ECO_ROUTE_END_ITERATION=1 ECO_ROUTE_THREADS=4 run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_route.tcl \
	  RUN_LOG_NAME_STEM=5_2_eco_route && touch $(ECO_MARK)
	$(ORFS) $(LATE_CORNERS) finish

# hand-off views: GDS, netlist, SDC and SPEF come from the final stage, the LEF and one Liberty view for each corner
# from a session of its own, since with both corners loaded the fast view takes the slow clock-to-output
flow-views: flow-final
	$(ORFS) CORNERS=WC do-generate_abstract
	$(ORFS) CORNERS=BC do-generate_abstract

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
