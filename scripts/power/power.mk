# Power breakdown of the final chip, included by the Makefile. It reads the
# workload activity and typical extraction of the whole sign-off run.

POWER_REPORT := build/power/report
POWER_SIGNOFF ?= $(SIGNOFF_OUT)/full
.PHONY: power-report

power-report:
	@mkdir -p $(POWER_REPORT)
	POWER_ODB=$(FLOW_DIR)/6_final.odb POWER_SIGNOFF=$(POWER_SIGNOFF) POWER_OUT=$(POWER_REPORT) \
	  $(RUN) $(OPENROAD) -threads 4 scripts/power/breakdown.tcl > $(POWER_REPORT)/breakdown.log 2>&1 \
	  || { tail -n 20 $(POWER_REPORT)/breakdown.log; exit 1; }
	$(RUN) python3 scripts/power/workload_vcd.py $(POWER_SIGNOFF) $(POWER_REPORT)/registers.tsv $(POWER_REPORT)/vcd
	$(RUN) python3 scripts/power/register_loads.py $(POWER_REPORT)/registers.tsv $(POWER_REPORT)/vcd $(POWER_SIGNOFF) \
	  > $(POWER_REPORT)/register_loads.log
	@cat $(POWER_REPORT)/breakdown.log $(POWER_REPORT)/register_loads.log > $(POWER_REPORT)/report.txt
	@echo "power breakdown in $(POWER_REPORT)/report.txt"
