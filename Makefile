SIGNOFF_CONFIG := signoff/derrick_mhx.toml
SIGNOFF_JOBS ?= 8
# --record on the run whose figures runs/signoff.csv is to hold
SIGNOFF_FLAGS ?=

include flow/flow.mk
include flow/targets.mk
include flow/own_checks.mk
include flow/views.mk
include flow/handoff.mk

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

# every check on the routed design, then the project's own scripts on the same database; each runs even when one
# before it failed, and the target fails if any did
signoff: flow-final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-pin-order DB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-targets || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/signoff_bench
