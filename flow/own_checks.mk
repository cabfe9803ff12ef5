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
