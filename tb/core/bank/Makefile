# Directory bank and memory arbiter unit tests: make -C tb/core/bank [test|arbiter|mutants|ooc]

ROOT     := $(abspath ../../..)
BUILD    ?= $(ROOT)/build/bank
RTL      ?= $(ROOT)/rtl/core
VERILATE := verilator --binary --timing --assert --timescale 1ns/1ps -j 8 -Wno-fatal -Wno-lint -Wno-style \
            --x-assign unique --x-initial unique

BANK_SOURCES := $(ROOT)/rtl/core/cx_pkg.sv $(ROOT)/rtl/core/cx_secded36.sv $(ROOT)/rtl/cells/cx_sram_1r1w.sv \
                $(RTL)/cx_dir_fifo.sv $(RTL)/cx_dir_bank.sv
ARBITER_SOURCES := $(ROOT)/rtl/core/cx_pkg.sv $(RTL)/cx_memory_arbiter.sv

# test name:seed:cycles
RUNS := random:1:20000 random:2:20000 random:3:20000 random:4:40000 pressure:5:20000 pressure:6:20000 \
        link_reset:7:30000 link_reset:8:30000 core_reset:9:20000 park:10:0 burst:11:0 reserve:12:0 \
        lost_entry:13:0 overdue:14:0 late_park:15:0

.PHONY: test arbiter mutants ooc

$(BUILD)/sim/tb_dir_bank: $(BANK_SOURCES) tb_dir_bank.sv
	mkdir -p $(BUILD)
	$(VERILATE) --top-module tb_dir_bank -Mdir $(BUILD)/sim -o tb_dir_bank $^ > $(BUILD)/sim.log 2>&1 || \
	  { cat $(BUILD)/sim.log; exit 1; }

$(BUILD)/arbiter/tb_memory_arbiter: $(ARBITER_SOURCES) tb_memory_arbiter.sv
	mkdir -p $(BUILD)
	$(VERILATE) --top-module tb_memory_arbiter -Mdir $(BUILD)/arbiter -o tb_memory_arbiter $^ \
	  > $(BUILD)/arbiter.log 2>&1 || { cat $(BUILD)/arbiter.log; exit 1; }

# Every run must print its PASS line; a crash, an assertion or a missing line is a failure.
test: $(BUILD)/sim/tb_dir_bank
	@mkdir -p $(BUILD)/runs
	@failed=0; for run in $(RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; seed=$${rest%%:*}; count=$${rest#*:}; \
	  log=$(BUILD)/runs/$$name-$$seed.log; \
	  timeout 600 $(BUILD)/sim/tb_dir_bank +test=$$name +seed=$$seed +cycles=$$count > $$log 2>&1; \
	  if grep -q "^PASS $$name seed $$seed" $$log && ! grep -qE "%Error|%Warning|ERROR|Assertion failed" $$log; then \
	    echo "pass $$name seed $$seed: $$(grep -E "^$$name seed" $$log | cut -d: -f2- | cut -c1-150)"; \
	  else \
	    echo "FAIL $$name seed $$seed, see $$log"; grep -m3 -E "ERROR|%Error|Assertion|FAIL" $$log; failed=1; \
	  fi; \
	done; exit $$failed

# The second run drives two write takes in one cycle and must stop on the arbiter's assertion.
arbiter: $(BUILD)/arbiter/tb_memory_arbiter
	@$(BUILD)/arbiter/tb_memory_arbiter > $(BUILD)/arbiter-run.log 2>&1; status=$$?; cat $(BUILD)/arbiter-run.log; \
	  grep -q "^PASS" $(BUILD)/arbiter-run.log && [ $$status -eq 0 ]
	@log=$(BUILD)/arbiter-double-take.log; $(BUILD)/arbiter/tb_memory_arbiter +double_take > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "Assertion failed.*write data taken by banks" $$log && ! grep -q "^PASS" $$log; \
	  then echo "pass double take: $$(grep -m1 'Assertion failed' $$log)"; \
	  else echo "FAIL double take, exit status $$status, see $$log"; grep -m3 -E "ERROR|FAIL" $$log; exit 1; fi

mutants:
	python3 mutants.py --build $(BUILD)/mutants

ooc:
	bash ooc.sh
