# yeppoon_chip: flow targets

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_DIR ?= build/flow
DESIGN_JSON ?= design.json
STAGE_TIME_LIMIT ?= 3600
export FLOW_DIR DESIGN_JSON
export TMPDIR := /tmp

YOSYS := yosys
OPENROAD := openroad -no_init -exit
RUN := timeout $(STAGE_TIME_LIMIT)

# A stage writes its whole output to its log, which make shows the end of
# when the stage fails
define logged
	@echo "$(2)"
	@$(RUN) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
STAMPS := $(FLOW_DIR)/stamps
SETTINGS := flow/settings.tcl flow/procs.tcl flow/layer_rc.tcl
SDC := $(wildcard constraints/*.sdc)

# Each stage reruns when the content of its inputs changes, not their dates:
# its stamp holds a hash of the inputs and the previous stage's stamp, and is
# rewritten only when that hash changes.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan scan_replace pdn place ci-place check-floorplan check-floorplan-bad clean-flow FORCE
.PHONY: ci bench early check-reset-x check-reset-x-bad check-scan check-scan-bad check-scan-protocol-bad check-spi-select-bad checks
FORCE:

$(FLOW_DIR)/reports $(FLOW_DIR)/logs:
	@mkdir -p $@

# Synthesis
$(STAMPS)/1_synth: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL) flow/synth.tcl flow/abc_delay.script $(SETTINGS))

$(FLOW_DIR)/1_synth.v: $(STAMPS)/1_synth | $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	$(call logged,$(YOSYS) -c flow/synth.tcl,$(FLOW_DIR)/logs/1_synth.log)

synth: $(FLOW_DIR)/1_synth.v

# Floorplan, pad ring, macros and keep-out
$(STAMPS)/2_1_floorplan: $(STAMPS)/1_synth FORCE
	$(call stamp,$< flow/floorplan.tcl $(SETTINGS) $(SDC))

$(FLOW_DIR)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan | $(FLOW_DIR)/1_synth.v
	$(call logged,$(OPENROAD) flow/floorplan.tcl,$(FLOW_DIR)/logs/2_1_floorplan.log)

floorplan: $(FLOW_DIR)/2_1_floorplan.odb

# Scan flip-flops, ahead of the power grid
$(STAMPS)/2_2_scan_replace: $(STAMPS)/2_1_floorplan FORCE
	$(call stamp,$< flow/scan_replace.tcl)

$(FLOW_DIR)/2_2_scan_replace.odb: $(STAMPS)/2_2_scan_replace | $(FLOW_DIR)/2_1_floorplan.odb
	$(call logged,$(OPENROAD) flow/scan_replace.tcl,$(FLOW_DIR)/logs/2_2_scan_replace.log)

scan_replace: $(FLOW_DIR)/2_2_scan_replace.odb

# Power grid
$(STAMPS)/2_3_pdn: $(STAMPS)/2_2_scan_replace FORCE
	$(call stamp,$< flow/pdn.tcl)

$(FLOW_DIR)/2_3_pdn.odb: $(STAMPS)/2_3_pdn | $(FLOW_DIR)/2_2_scan_replace.odb
	$(call logged,$(OPENROAD) flow/pdn.tcl,$(FLOW_DIR)/logs/2_3_pdn.log)

pdn: $(FLOW_DIR)/2_3_pdn.odb

# Placement with scan chains, and its picture
$(STAMPS)/3_place: $(STAMPS)/2_3_pdn FORCE
	$(call stamp,$< flow/place.tcl flow/scan_chains.tcl flow/layout_image.py)

$(FLOW_DIR)/3_place.odb: $(STAMPS)/3_place | $(FLOW_DIR)/2_3_pdn.odb
	$(call logged,$(OPENROAD) flow/place.tcl,$(FLOW_DIR)/logs/3_place.log)

place: $(FLOW_DIR)/3_place.odb

# Clock tree, routing, ECO and GDS
-include flow/backend.mk
-include scripts/final_checks.mk

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/3_place.odb
	$(RUN) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_floorplan.log

# The check must fail on a settings file that turns a macro and allows a
# signal layer above Metal5, and name both faults
BAD_CASE := tests/cases/floorplan_bad
check-floorplan-bad: $(FLOW_DIR)/3_place.odb
	@if CHECK_SETTINGS=$(BAD_CASE)/settings.tcl $(RUN) $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed the bad input"; exit 1; \
	fi
	@while read -r line; do \
	  grep -qF -- "$$line" $(FLOW_DIR)/logs/check_floorplan_bad.log || { echo "check_floorplan missed: $$line"; exit 1; }; \
	done < $(BAD_CASE)/expected.txt
	@echo "check_floorplan failed on the bad input as expected"

# CI: the flow through placement, then the floorplan checks
ci-place: place check-floorplan check-floorplan-bad

clean-flow:
	rm -rf $(FLOW_DIR)

# Sign-off command: lock, design, testbench, coverage and mutants on the RTL
SIGNOFF := signoff run signoff/yeppoon_chip.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := build/signoff
CI_CHECKS ?= lock,design,bench,coverage,mutants,placement,goals
BENCH_JOBS ?= $(SIGNOFF_JOBS)

# The outline's goal is judged on the placed database, since the die is
# fixed from the floorplan on. The power goal needs the routed chip and
# its workload run, so this run leaves it to the whole sign-off run.
bench: $(FLOW_DIR)/3_place.odb
	$(SIGNOFF) --only $(CI_CHECKS) -D final_dir=$(FLOW_DIR) -D final_odb=3_place.odb -D power_goal=signoff/placed_goals.toml \
	  -j $(BENCH_JOBS) --out $(SIGNOFF_OUT)/rtl

# Constraints of every mode and corner on the placed database
early: $(FLOW_DIR)/3_place.odb
	$(SIGNOFF) --early $(FLOW_DIR)/3_place.odb -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early

# Four-state reset check, from RTL in Icarus
CHECKS := build/checks
check-reset-x:
	$(RUN) tclsh scripts/reset_xcheck/reset_xcheck.tcl -design $(DESIGN_JSON) -out $(CHECKS)/reset_xcheck

# The check must fail, not stop, on a copy of the RTL whose out_clk divider
# has no reset, and name the output
RESET_X_BAD := tests/cases/reset_x_bad
check-reset-x-bad:
	@rm -rf $(CHECKS)/reset_x_bad && mkdir -p $(CHECKS)/reset_x_bad
	@cp -r rtl $(CHECKS)/reset_x_bad/ && cp $(DESIGN_JSON) $(CHECKS)/reset_x_bad/design.json
	@patch -s -d $(CHECKS)/reset_x_bad -p1 < $(RESET_X_BAD)/out_clk_without_reset.patch
	@status=0; $(RUN) tclsh scripts/reset_xcheck/reset_xcheck.tcl -design $(CHECKS)/reset_x_bad/design.json \
	    -out $(CHECKS)/reset_x_bad/run > $(CHECKS)/reset_x_bad/result.txt || status=$$?; \
	  cat $(CHECKS)/reset_x_bad/result.txt; \
	  if [ $$status -ne 1 ]; then echo "reset_xcheck ended with status $$status on the bad input, not 1"; exit 1; fi
	@while read -r line; do \
	  grep -qF -- "$$line" $(CHECKS)/reset_x_bad/result.txt || { echo "reset_xcheck missed: $$line"; exit 1; }; \
	done < $(RESET_X_BAD)/expected.txt
	@echo "reset_xcheck failed on the bad input as expected"

# Scan shift simulation through every chain of the placed netlist
SCAN_ODB ?= $(FLOW_DIR)/3_place.odb
$(CHECKS)/scan_shift/yeppoon_chip_scan.v: $(SCAN_ODB)
	@mkdir -p $(@D)
	SCAN_ODB=$< SCAN_NETLIST=$@ $(RUN) $(OPENROAD) -log $(@D)/write_netlist.log scripts/scan_shift/write_netlist.tcl > /dev/null

check-scan: $(CHECKS)/scan_shift/yeppoon_chip_scan.v
	$(RUN) tclsh scripts/scan_shift/scan_shift.tcl -design $(DESIGN_JSON) -netlist $< -out $(CHECKS)/scan_shift

# The simulation must fail on a copy of the netlist whose chain 2 is cut
SCAN_BAD := tests/cases/scan_bad
check-scan-bad: $(CHECKS)/scan_shift/yeppoon_chip_scan.v
	@mkdir -p $(CHECKS)/scan_bad
	@sed -f $(SCAN_BAD)/cut_chain2.sed $< > $(CHECKS)/scan_bad/yeppoon_chip_scan.v
	@if cmp -s $< $(CHECKS)/scan_bad/yeppoon_chip_scan.v; then echo "cut_chain2.sed changed nothing"; exit 1; fi
	@status=0; $(RUN) tclsh scripts/scan_shift/scan_shift.tcl -design $(DESIGN_JSON) \
	    -netlist $(CHECKS)/scan_bad/yeppoon_chip_scan.v -out $(CHECKS)/scan_bad/run > $(CHECKS)/scan_bad/result.txt || status=$$?; \
	  cat $(CHECKS)/scan_bad/result.txt; \
	  if [ $$status -ne 1 ]; then echo "scan_shift ended with status $$status on the bad input, not 1"; exit 1; fi
	@while read -r line; do \
	  grep -qF -- "$$line" $(CHECKS)/scan_bad/result.txt || { echo "scan_shift missed: $$line"; exit 1; }; \
	done < $(SCAN_BAD)/expected.txt
	@echo "scan_shift failed on the bad input as expected"

# The shift protocol assertion must fire when the control pins change 15 ns
# after a rising edge, before the falling edge
SCAN_PROTOCOL_BAD := tests/cases/scan_protocol_bad
check-scan-protocol-bad: $(CHECKS)/scan_shift/yeppoon_chip_scan.v
	@mkdir -p $(CHECKS)/scan_protocol_bad
	@status=0; $(RUN) tclsh scripts/scan_shift/scan_shift.tcl -design $(DESIGN_JSON) -netlist $< \
	    -control_phase 15.0 -out $(CHECKS)/scan_protocol_bad/run > $(CHECKS)/scan_protocol_bad/result.txt || status=$$?; \
	  cat $(CHECKS)/scan_protocol_bad/result.txt; \
	  if [ $$status -ne 1 ]; then echo "scan_shift ended with status $$status on the bad input, not 1"; exit 1; fi
	@while read -r line; do \
	  grep -qF -- "$$line" $(CHECKS)/scan_protocol_bad/result.txt || { echo "scan_shift missed: $$line"; exit 1; }; \
	done < $(SCAN_PROTOCOL_BAD)/expected.txt
	@echo "scan_shift failed on the bad protocol as expected"

include scripts/bench_checks.mk
include scripts/read_path.mk
include scripts/views.mk
include scripts/power/power.mk

checks: check-reset-x check-reset-x-bad check-scan check-scan-bad check-scan-protocol-bad check-spi-select-bad \
  check-read-path-placed check-read-path-placed-bad

# The project's checks on the final chip, then the whole sign-off run
.PHONY: final-checks signoff
final-checks: $(FLOW_DIR)/6_final.gds
	$(MAKE) check-final check-final-bad
	$(MAKE) check-scan CHECKS=$(CHECKS)/final_scan SCAN_ODB=$(FLOW_DIR)/6_final.odb
	$(MAKE) check-read-path-bad
	$(MAKE) check-read-path

# SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=
signoff: final-checks views
	$(SIGNOFF) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/full $(SIGNOFF_ARGS)

# Landing check: the README's test command
#
# The RTL checks run beside the flow through placement, and then the sign-off
# run on the RTL and the checks on the placed design run side by side. Every
# part has a fixed thread count, 15 cores in all. The flow keeps its own 8
# because placement depends on it, the sign-off run takes 7 and each other
# job on the placed design 2.
CI_BENCH_JOBS ?= 7
CI_RTL_CHECKS := check-reset-x check-reset-x-bad check-spi-select-bad
CI_PLACED_JOBS ?= 4
CI_EARLY_JOBS ?= 2
CI_LOGS := build/ci

# The second make takes the RTL checks as done (-o), so that every other
# target of checks still runs. A lane's log is printed when the lane ends.
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@$(MAKE) -j 1 -k $(CI_RTL_CHECKS) > $(CI_LOGS)/rtl.log 2>&1 & rtl=$$!; \
	{ $(MAKE) place && $(MAKE) -j $(CI_PLACED_JOBS) -k --output-sync=target --no-print-directory bench ci-place early checks \
	    $(addprefix -o ,$(CI_RTL_CHECKS)) BENCH_JOBS=$(CI_BENCH_JOBS) SIGNOFF_JOBS=$(CI_EARLY_JOBS); } > $(CI_LOGS)/placed.log 2>&1 & placed=$$!; \
	rtl_status=0; wait $$rtl || rtl_status=$$?; \
	cat $(CI_LOGS)/rtl.log; echo "ci: RTL lane ended with status $$rtl_status after $$SECONDS s"; \
	placed_status=0; wait $$placed || placed_status=$$?; \
	cat $(CI_LOGS)/placed.log; echo "ci: flow and placed-design lane ended with status $$placed_status after $$SECONDS s"; \
	[ $$rtl_status -eq 0 ] && [ $$placed_status -eq 0 ]
