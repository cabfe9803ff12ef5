SIGNOFF_CONFIG := signoff/derrick_mhx.toml
SIGNOFF_JOBS ?= 8

include flow/flow.mk
include flow/targets.mk
include flow/own_checks.mk
-include flow/views.mk

.PHONY: all model model-faults bench early check-floorplan ci signoff views clean

# flow.mk comes first and would otherwise make its first stage the default
.DEFAULT_GOAL := all
all: flow-final

# protocol and pipeline models, outside CI
model:
	$(MAKE) -C model model

model-faults:
	$(MAKE) -C model model-faults

# bench and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff_bench

# constraints and taps on the placed database
early: flow-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_JOBS)

check-floorplan: flow-check

ci:
	bash tests/ci.sh

# every check on the routed design
signoff: flow-final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

# GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of the routed design (flow/views.mk)
views:

clean:
	rm -rf build/flow build/signoff build/signoff_bench
