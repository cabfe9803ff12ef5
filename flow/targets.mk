.PHONY: check-targets

# outline, pin, layer, vt, port skew and aclk_en budget targets on the final database (TARGET_DB, FLOORPLAN_DB to hold another)
check-targets:
	cd $(FLOW_ROOT) && FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=$(FLOW_VARIANT) openroad -exit -no_init -threads 8 flow/check_targets.tcl
