OWN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OWN_RESULTS := $(OWN_ROOT)/build/flow/results/asap7/derrick_mhx/$(or $(FLOW_VARIANT),base)

.PHONY: scan-sim xcheck

# shift through all 32 chains of a gate netlist in Icarus
scan-sim: NETLIST ?= $(OWN_RESULTS)/6_final.v
scan-sim:
	cd $(OWN_ROOT) && python3 tests/scan_sim.py $(abspath $(NETLIST)) --work build/own_sim/scan_$(basename $(notdir $(NETLIST)))

# control outputs known after reset, on the synthesized netlist because Icarus cannot elaborate the RTL
xcheck: NETLIST ?= $(OWN_RESULTS)/1_2_yosys.v
xcheck:
	cd $(OWN_ROOT) && python3 tests/xcheck.py $(abspath $(NETLIST)) --work build/own_sim/xcheck_$(basename $(notdir $(NETLIST)))

.PHONY: mutant-proofs

# the two surviving mutants that no bench run can catch are equivalent: these proofs show the behaviour they change
# never occurs
mutant-proofs:
	cd $(OWN_ROOT) && for proof in arbiter_mask golden_clear; do \
	  sby -f -d build/formal/$$proof tests/formal/$$proof.sby prove > build/formal_$$proof.log 2>&1 \
	    || { tail -20 build/formal_$$proof.log; exit 1; }; \
	  tail -1 build/formal_$$proof.log; done
