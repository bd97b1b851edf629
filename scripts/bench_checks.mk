# Checks of the testbench's own assertions, included by the Makefile

SPI_SELECT_BAD := tests/cases/spi_select_bad
SPI_SELECT_DIR := $(CHECKS)/spi_select_bad

BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_SOURCES := tb/models/kit_cells.v tb/models/sram_model.v $(wildcard tb/models/RM_*.v) $(RTL) $(BENCH_FILES)

.PHONY: check-spi-select-bad

$(SPI_SELECT_DIR)/obj/bench: $(BENCH_SOURCES) tb/yeppoon_tb_tests.svh
	@mkdir -p $(SPI_SELECT_DIR)
	$(RUN) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  -j 4 --Mdir $(@D) --top-module yeppoon_tb -o bench -Itb -Imodel -Irtl $(BENCH_SOURCES) \
	  > $(SPI_SELECT_DIR)/build.log 2>&1 || { tail -n 30 $(SPI_SELECT_DIR)/build.log; exit 1; }

# The spi run must pass as it is, and fail with the select assertion's
# messages when the host drops spi_cs_n with spi_sck high and raises spi_sck
# 5 ns after spi_cs_n falls
check-spi-select-bad: $(SPI_SELECT_DIR)/obj/bench
	@status=0; $(RUN) $< +test=spi > $(SPI_SELECT_DIR)/good.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(SPI_SELECT_DIR)/good.log; then \
	    echo "the spi run failed without the select fault (status $$status), see $(SPI_SELECT_DIR)/good.log"; exit 1; \
	  fi
	@status=0; $(RUN) $< +test=spi +spi_select_fault > $(SPI_SELECT_DIR)/bad.log 2>&1 || status=$$?; \
	  grep -E '^ERROR .*spi_(cs_n|sck)|^BENCH' $(SPI_SELECT_DIR)/bad.log; \
	  if [ $$status -ne 0 ]; then echo "the bench ended with status $$status on the bad input"; exit 1; fi; \
	  if ! grep -qx 'BENCH FAIL' $(SPI_SELECT_DIR)/bad.log || grep -qx 'BENCH PASS' $(SPI_SELECT_DIR)/bad.log; then \
	    echo "the bench passed the bad input"; exit 1; \
	  fi
	@while read -r line; do \
	  grep -qF -- "$$line" $(SPI_SELECT_DIR)/bad.log || { echo "the bench missed: $$line"; exit 1; }; \
	done < $(SPI_SELECT_BAD)/expected.txt
	@echo "the SPI select assertion failed on the bad input as expected"

# Clock gates' enable shares in the workload, for the tree stage's power
# report. flow/gate_shares.tcl is committed; rerun this after an RTL change.
GATE_SHARES_DIR := build/power/gate_shares
.PHONY: gate-shares

$(GATE_SHARES_DIR)/obj/bench: $(BENCH_SOURCES) tb/yeppoon_tb_tests.svh scripts/power/trace_top.sv
	@mkdir -p $(GATE_SHARES_DIR)
	$(RUN) verilator --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  -j 4 --Mdir $(@D) --top-module trace_top -o bench -Itb -Imodel -Irtl $(BENCH_SOURCES) scripts/power/trace_top.sv \
	  > $(GATE_SHARES_DIR)/build.log 2>&1 || { tail -n 30 $(GATE_SHARES_DIR)/build.log; exit 1; }

gate-shares: $(GATE_SHARES_DIR)/obj/bench
	$(RUN) $< +test=workload +period_ns=8.696 +vcd=$(GATE_SHARES_DIR)/workload.vcd > $(GATE_SHARES_DIR)/run.log 2>&1
	@grep -qx 'BENCH PASS' $(GATE_SHARES_DIR)/run.log || { tail -n 20 $(GATE_SHARES_DIR)/run.log; exit 1; }
	python3 scripts/power/gate_shares.py $(GATE_SHARES_DIR)/workload.vcd flow/gate_shares.tcl
