# Keep-out, utilization and clock figures of the final chip, included by the Makefile

FINAL_ODB ?= $(FLOW_DIR)/6_final.odb
FINAL_GDS ?= $(FLOW_DIR)/6_final.gds
# Prefix of the extraction (PREFIX_slow.spef, PREFIX_fast.spef); empty to
# extract the database afresh into the checks folder
FINAL_SPEF ?= $(FLOW_DIR)/6_final
FINAL_CHECKS ?= build/checks/final
FINAL_BAD_CHECKS ?= build/checks/final_bad
FINAL_BAD_CASE := tests/cases/final_bad

FINAL_TOP = $(shell echo 'source flow/settings.tcl; puts $$design_top' | tclsh)
FINAL_PLATFORM = $(shell echo 'source flow/settings.tcl; puts $$platform_dir' | tclsh)

.PHONY: check-final check-final-bad

# One step of check_final.tcl: step, database, checks folder, extraction prefix
final_step = FINAL_STEP=$(1) FINAL_ODB=$(2) FINAL_CHECKS=$(3) FINAL_SPEF=$(4) $(RUN) $(OPENROAD) scripts/check_final.tcl

final_gds = $(RUN) klayout -zz -r scripts/keepout_gds.py -rd gds=$(1) -rd geometry=$(2)/keepout.txt \
  -rd top=$(FINAL_TOP) -rd layer_properties=$(FINAL_PLATFORM)/sg13g2.lyp

# Every part runs whatever the earlier ones gave. Its result lines go to the
# terminal and to result.txt, and a part that stops without a FAIL line of
# its own gets one, so that a crash or a time-out is never read as a pass.
define final_part
	@status=0; $(2) > $(1).log 2>&1 || status=$$?; \
	{ grep -E '^(PASS|FAIL|note|  )' $(1).log || true; } | tee -a $(dir $(1))result.txt; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(1).log; then \
	  echo "FAIL $(notdir $(1)) ended with status $$status, see $(1).log" | tee -a $(dir $(1))result.txt; \
	fi
endef

define final_verdict
	@for corner in slow fast; do \
	  if [ -f $(1)/clocks_$$corner.txt ]; then echo "Clocks at the $$corner corner"; cat $(1)/clocks_$$corner.txt; fi; \
	done
	@if grep -q '^FAIL' $(1)/result.txt; then \
	  echo "FINAL CHECKS FAIL: $$(grep -c '^FAIL' $(1)/result.txt) failed, see $(1)"; exit 1; \
	fi
	@echo "FINAL CHECKS PASS"
endef

final_spef = $(if $(FINAL_SPEF),$(FINAL_SPEF),$(1)/final)

check-final:
	@mkdir -p $(FINAL_CHECKS)
	@rm -f $(FINAL_CHECKS)/*.log $(FINAL_CHECKS)/*.txt $(FINAL_CHECKS)/final*.spef
	$(call final_part,$(FINAL_CHECKS)/layout,$(call final_step,layout,$(FINAL_ODB),$(FINAL_CHECKS),))
	$(call final_part,$(FINAL_CHECKS)/keepout_gds,$(call final_gds,$(FINAL_GDS),$(FINAL_CHECKS)))
	$(if $(FINAL_SPEF),,$(call final_part,$(FINAL_CHECKS)/extract,$(call final_step,extract,$(FINAL_ODB),$(FINAL_CHECKS),$(FINAL_CHECKS)/final)))
	$(call final_part,$(FINAL_CHECKS)/clocks_slow,$(call final_step,slow,$(FINAL_ODB),$(FINAL_CHECKS),$(call final_spef,$(FINAL_CHECKS))))
	$(call final_part,$(FINAL_CHECKS)/clocks_fast,$(call final_step,fast,$(FINAL_ODB),$(FINAL_CHECKS),$(call final_spef,$(FINAL_CHECKS))))
	$(call final_verdict,$(FINAL_CHECKS))

# The checks must fail on a copy of the final database with a cell, a signal
# wire and a supply strap in the keep-out, and on settings with a macro lead
# window that no tree meets, and name each fault. Only the slow corner is
# timed, since the lead is bounded there. The copy is timed on the
# extraction of the database that it was made from, because the extraction
# writes the added net, which reaches no pin, with an empty connection list
# that the timer rejects.
check-final-bad:
	@mkdir -p $(FINAL_BAD_CHECKS)
	@rm -f $(FINAL_BAD_CHECKS)/*.log $(FINAL_BAD_CHECKS)/*.txt $(FINAL_BAD_CHECKS)/*.spef $(FINAL_BAD_CHECKS)/bad.odb
	FINAL_ODB=$(FINAL_ODB) BAD_ODB=$(FINAL_BAD_CHECKS)/bad.odb $(RUN) $(OPENROAD) $(FINAL_BAD_CASE)/add_keepout_faults.tcl \
	  > $(FINAL_BAD_CHECKS)/add_keepout_faults.log 2>&1
	$(call final_part,$(FINAL_BAD_CHECKS)/layout,$(call final_step,layout,$(FINAL_BAD_CHECKS)/bad.odb,$(FINAL_BAD_CHECKS),))
	$(if $(FINAL_SPEF),,$(call final_part,$(FINAL_BAD_CHECKS)/extract,$(call final_step,extract,$(FINAL_ODB),$(FINAL_BAD_CHECKS),$(FINAL_BAD_CHECKS)/final)))
	$(call final_part,$(FINAL_BAD_CHECKS)/clocks_slow,CHECK_SETTINGS=$(FINAL_BAD_CASE)/settings.tcl \
	  $(call final_step,slow,$(FINAL_BAD_CHECKS)/bad.odb,$(FINAL_BAD_CHECKS),$(call final_spef,$(FINAL_BAD_CHECKS))))
	@if ! grep -q '^FAIL' $(FINAL_BAD_CHECKS)/result.txt; then echo "check_final passed the bad input"; exit 1; fi
	@while read -r line; do \
	  grep -qF -- "$$line" $(FINAL_BAD_CHECKS)/result.txt || { echo "check_final missed: $$line"; exit 1; }; \
	done < $(FINAL_BAD_CASE)/expected.txt
	@echo "check_final failed on the bad input as expected"
