# Hand-off views written from the final database, included by the Makefile

VIEW_ODB ?= $(FLOW_DIR)/6_final.odb
VIEWS ?= build/views
# Run record that the database belongs to, named in the generated files
VIEW_RUN ?= v1_9

.PHONY: pad-list scan-chain-view

pad-list scan-chain-view: export VIEW_ODB := $(VIEW_ODB)
pad-list scan-chain-view: export VIEW_DIR := $(VIEWS)
pad-list scan-chain-view: export VIEW_SOURCE := the final database of run $(VIEW_RUN)

# Pad sites by side with signal, cell and bond pad centre
pad-list: $(VIEW_ODB)
	@mkdir -p $(VIEWS)
	$(call logged,$(OPENROAD) -threads 1 scripts/views/pad_list.tcl,$(VIEWS)/pad_list.log)
	@grep -E '^((south|east|north|west):|wrote )' $(VIEWS)/pad_list.log

# Scan flip-flops and lockup latches of every chain in shift order
scan-chain-view: $(VIEW_ODB)
	@mkdir -p $(VIEWS)
	$(call logged,$(OPENROAD) -threads 1 scripts/views/scan_chains.tcl,$(VIEWS)/scan_chains.log)
	@grep -E '^(# chain|wrote) ' $(VIEWS)/scan_chains.log

# Every hand-off view: the filled GDS, the LEF abstract, Liberty models of
# func at each corner (one session a corner), the netlist with and without
# supply pins, the extraction of each corner, the SDC of each mode, the pad
# list and the scan chains
.PHONY: views
views: pad-list scan-chain-view $(FLOW_DIR)/6_final.gds
	@mkdir -p $(VIEWS)
	for corner in slow typ fast; do \
	  VIEWS_DIR=$(VIEWS) VIEW_CORNER=$$corner $(RUN) $(OPENROAD) -threads 1 -log $(VIEWS)/views_$$corner.log \
	    flow/views.tcl > /dev/null || exit 1; \
	done
	cp $(FLOW_DIR)/6_final.gds $(VIEWS)/yeppoon_chip.gds
	cp $(FLOW_DIR)/6_final_slow.spef $(VIEWS)/yeppoon_chip_slow.spef
	cp $(FLOW_DIR)/6_final.spef $(VIEWS)/yeppoon_chip_typ.spef
	cp $(FLOW_DIR)/6_final_fast.spef $(VIEWS)/yeppoon_chip_fast.spef
	mkdir -p $(VIEWS)/sdc && cp constraints/yeppoon_func.sdc constraints/yeppoon_shift.sdc constraints/yeppoon_bist.sdc \
	  constraints/yeppoon_clocks.sdc constraints/yeppoon_ports.sdc constraints/yeppoon_async.sdc $(VIEWS)/sdc/
	@ls $(VIEWS)
