HANDOFF_OUT ?= $(FLOW_ROOT)/build/handoff_checks
GOLDEN_DB ?= $(FLOW_RESULTS)/6_final.odb
GOLDEN_SPEF ?= $(basename $(GOLDEN_DB)).spef
GOLDEN_RUN ?= $(FLOW_VARIANT)
GOLDEN_PICTURE ?= $(FLOW_ROOT)/doc/images/macros.png
DB ?= $(FLOW_RESULTS)/6_final.odb
PIN_ORDER_DOC ?= doc/interface.rst

.PHONY: golden-loop check-pin-order outline

# worst slack of the golden lookup loop per requester and bank, setup at SS and hold at FF, one session per corner
golden-loop:
	mkdir -p $(HANDOFF_OUT)
	cd $(FLOW_ROOT) && for corner in SS FF; do \
	  FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=$(FLOW_VARIANT) CORNER=$$corner GOLDEN_DB=$(abspath $(GOLDEN_DB)) \
	    GOLDEN_SPEF=$(abspath $(GOLDEN_SPEF)) GOLDEN_OUT=$(HANDOFF_OUT) GOLDEN_RUN=$(GOLDEN_RUN) \
	    openroad -exit -no_init -threads 4 flow/golden_loop.tcl > $(HANDOFF_OUT)/golden_loop_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_OUT)/golden_loop_$$corner.log; exit 1; }; \
	  sed -n '/^whole loop/,/^$$/p' $(HANDOFF_OUT)/golden_loop_$$corner.txt; done
	cd $(FLOW_ROOT) && python3 flow/macro_picture.py $(HANDOFF_OUT)/golden_loop_layout_SS.txt $(GOLDEN_PICTURE)

# link and north-edge pins of DB against the interface document's ports and pin order
check-pin-order:
	cd $(FLOW_ROOT) && PIN_ORDER_DB=$(abspath $(DB)) PIN_ORDER_DOC=$(abspath $(PIN_ORDER_DOC)) \
	  openroad -exit -no_init -threads 1 flow/check_pin_order.tcl

# die, core, pin centres per edge and port, and supply straps of DB, as the integration notes give them
outline:
	cd $(FLOW_ROOT) && OUTLINE_DB=$(abspath $(DB)) openroad -exit -no_init -threads 1 flow/report_outline.tcl
