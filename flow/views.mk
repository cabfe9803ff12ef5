VIEWS_DIR ?= $(FLOW_ROOT)/build/views
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_DB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_NETLIST ?= $(VIEWS_RESULTS)/6_final.v
VIEWS_DEF ?= $(VIEWS_RESULTS)/6_final.def
VIEWS_SPEF ?= $(VIEWS_RESULTS)/6_final.spef
VIEWS_THREADS ?= 4

VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWS_INPUTS := $(VIEWS_DB) $(VIEWS_GDS) $(VIEWS_NETLIST) $(VIEWS_DEF) $(VIEWS_SPEF)

# the corners' Liberty lists come from the flow, so that the views see the same cells and macro views as repair did
views_libs = $(shell $(ORFS) -s print-$(1)_LIB_FILES | sed 's/^[A-Z_]*: //')
views_env = cd $(FLOW_ROOT) && VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) PLATFORM_DIR=$(VIEWS_PLATFORM)
views_openroad = openroad -exit -no_init -threads $(VIEWS_THREADS)

.PHONY: views views-inputs

views: views-inputs $(VIEWS_DIR)/manifest.txt
	@cat $(VIEWS_DIR)/manifest.txt

views-inputs:
	@for file in $(VIEWS_INPUTS); do \
	  [ -f $$file ] || { echo "views: $$file is missing; the final stage (make) writes it"; exit 1; }; done

# Each openroad session waits for the one before, so that a parallel make never loads two databases at once.
# stand-alone constraints, SS parasitics and the block's own port paths
$(VIEWS_WORK)/sdc.done: $(VIEWS_DB) $(FLOW_ROOT)/constraints/derrick_mhx_func.sdc $(FLOW_ROOT)/constraints/derrick_mhx_shift.sdc \
  $(FLOW_ROOT)/flow/views_sdc.tcl
	mkdir -p $(VIEWS_WORK)
	$(views_env) VIEWS_LIBS='$(call views_libs,WC)' $(views_openroad) flow/views_sdc.tcl \
	  > $(VIEWS_WORK)/views_sdc.log 2>&1 || { tail -20 $(VIEWS_WORK)/views_sdc.log; exit 1; }
	touch $@

$(VIEWS_WORK)/SS.done: $(VIEWS_WORK)/sdc.done $(FLOW_ROOT)/flow/views.tcl
	$(views_env) VIEWS_CORNER=SS VIEWS_LIBS='$(call views_libs,WC)' $(views_openroad) flow/views.tcl \
	  > $(VIEWS_WORK)/views_SS.log 2>&1 || { tail -20 $(VIEWS_WORK)/views_SS.log; exit 1; }
	touch $@

$(VIEWS_WORK)/FF.done: $(VIEWS_WORK)/SS.done $(FLOW_ROOT)/flow/views.tcl
	$(views_env) VIEWS_CORNER=FF VIEWS_EXTRACT=1 VIEWS_LIBS='$(call views_libs,BC)' $(views_openroad) flow/views.tcl \
	  > $(VIEWS_WORK)/views_FF.log 2>&1 || { tail -20 $(VIEWS_WORK)/views_FF.log; exit 1; }
	touch $@

# the stand-alone func constraints read back at FF must give what the committed ones gave
$(VIEWS_WORK)/sdc_check.done: $(VIEWS_WORK)/FF.done $(FLOW_ROOT)/flow/views_sdc_check.tcl
	$(views_env) VIEWS_LIBS='$(call views_libs,BC)' $(views_openroad) flow/views_sdc_check.tcl \
	  > $(VIEWS_WORK)/views_sdc_check.log 2>&1 || { tail -20 $(VIEWS_WORK)/views_sdc_check.log; exit 1; }
	diff $(VIEWS_WORK)/func_committed.sdc $(VIEWS_WORK)/func_stand_alone.sdc > $(VIEWS_WORK)/sdc_check.diff || \
	  { echo "views: derrick_mhx_func.sdc reads differently from the committed constraints"; head $(VIEWS_WORK)/sdc_check.diff; exit 1; }
	touch $@

# the SS extraction against the flow's own, below the header
$(VIEWS_WORK)/spef_check.done: $(VIEWS_WORK)/sdc.done $(VIEWS_SPEF)
	ours=$$(grep -v '^\*DATE' $(VIEWS_DIR)/derrick_mhx_SS.spef | sha256sum) && \
	  flows=$$(grep -v '^\*DATE' $(VIEWS_SPEF) | sha256sum) && [ "$$ours" = "$$flows" ] || \
	  { echo "views: derrick_mhx_SS.spef differs from $(VIEWS_SPEF)"; exit 1; }
	touch $@

# layout views, copied
$(VIEWS_DIR)/derrick_mhx.gds: $(VIEWS_GDS)
	cp $< $@
$(VIEWS_DIR)/derrick_mhx.v: $(VIEWS_NETLIST)
	cp $< $@
$(VIEWS_DIR)/derrick_mhx.odb: $(VIEWS_DB)
	cp $< $@
$(VIEWS_DIR)/link_pin_order.txt: $(FLOW_ROOT)/flow/link_pin_order.txt
	cp $< $@

# the abstract read back against the routed DEF and the pin order
$(VIEWS_WORK)/lef_check.done: $(VIEWS_WORK)/SS.done $(VIEWS_DEF) $(FLOW_ROOT)/flow/link_pin_order.txt \
  $(FLOW_ROOT)/flow/views_lef_check.tcl
	cd $(FLOW_ROOT) && tclsh flow/views_lef_check.tcl $(VIEWS_DIR)/derrick_mhx.lef $(VIEWS_DEF) flow/link_pin_order.txt \
	  > $(VIEWS_WORK)/lef_check.txt || { cat $(VIEWS_WORK)/lef_check.txt; exit 1; }
	touch $@

# port timing of the SS view against the block's own
$(VIEWS_DIR)/liberty_compare.txt: $(VIEWS_WORK)/sdc_check.done $(VIEWS_NETLIST) $(FLOW_ROOT)/flow/views_compare.tcl
	$(views_env) VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_LIBS='$(call views_libs,WC)' $(views_openroad) flow/views_compare.tcl \
	  > $(VIEWS_WORK)/views_compare.log 2>&1 || { rm -f $@; tail -20 $(VIEWS_WORK)/views_compare.log; exit 1; }

VIEWS := derrick_mhx.gds derrick_mhx.lef derrick_mhx_SS.lib derrick_mhx_FF.lib derrick_mhx.v derrick_mhx_SS.spef \
  derrick_mhx_FF.spef derrick_mhx_func.sdc derrick_mhx_shift.sdc link_pin_order.txt derrick_mhx.odb

$(VIEWS_DIR)/manifest.txt: $(VIEWS_WORK)/sdc_check.done $(VIEWS_WORK)/spef_check.done $(VIEWS_WORK)/lef_check.done \
  $(VIEWS_DIR)/liberty_compare.txt $(addprefix $(VIEWS_DIR)/,derrick_mhx.gds derrick_mhx.v derrick_mhx.odb link_pin_order.txt) \
  $(FLOW_ROOT)/flow/views_manifest.sh
	$(FLOW_ROOT)/flow/views_manifest.sh $(VIEWS_DIR) $(VIEWS_DB) $(VIEWS)
