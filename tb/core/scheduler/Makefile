# Response scheduler unit tests: make -C tb/core/scheduler [test|mutants|ooc]

ROOT     := $(abspath ../../..)
BUILD    ?= $(ROOT)/build/scheduler
RTL      ?= $(ROOT)/rtl/core
ASSERT   ?= --assert
DEFINES  ?=
VERILATE := verilator --binary --timing $(ASSERT) $(DEFINES) --timescale 1ns/1ps -j 8 -Wno-fatal -Wno-lint -Wno-style \
            --x-assign unique --x-initial unique

SOURCES := $(ROOT)/rtl/core/cx_pkg.sv $(ROOT)/rtl/cells/cx_sram_1r1w.sv $(RTL)/cx_scheduler_list.sv \
           $(RTL)/cx_scheduler_buffer.sv $(RTL)/cx_scheduler.sv

# test name:seed:cycles
RUNS := light:1:40000 light:2:40000 light:3:40000 random:4:30000 random:5:30000 random:6:60000 fence:7:30000 \
        fence:8:30000 order:20:40000 order:21:40000 order_groups:24:40000 refence:9:40000 refence:10:40000 \
        pressure:11:30000 buffer:22:40000 full:12:40000 full:13:40000 late:14:30000 late:15:30000 overdue:25:30000 \
        link_reset:16:30000 link_reset:17:30000 core_reset:18:20000 core_reset:19:20000

.PHONY: test mutants ooc

$(BUILD)/sim/tb_scheduler: $(SOURCES) tb_scheduler.sv
	@mkdir -p $(BUILD)
	$(VERILATE) --top-module tb_scheduler -Mdir $(BUILD)/sim -o tb_scheduler $^ > $(BUILD)/sim.log 2>&1 || \
	  { cat $(BUILD)/sim.log; exit 1; }

# Every run must print its PASS line; a crash, an assertion or a missing line is a failure.
test: $(BUILD)/sim/tb_scheduler
	@mkdir -p $(BUILD)/runs
	@failed=0; for run in $(RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; seed=$${rest%%:*}; count=$${rest#*:}; \
	  log=$(BUILD)/runs/$$name-$$seed.log; \
	  timeout 600 $(BUILD)/sim/tb_scheduler +test=$$name +seed=$$seed +cycles=$$count > $$log 2>&1; \
	  if grep -q "^PASS $$name seed $$seed" $$log && ! grep -qE "%Error|%Warning|ERROR|Assertion failed" $$log; then \
	    echo "pass $$name seed $$seed: $$(grep -E "^$$name seed" $$log | cut -d: -f2-)"; \
	  else \
	    echo "FAIL $$name seed $$seed, see $$log"; grep -m3 -E "ERROR|%Error|Assertion|FAIL" $$log; failed=1; \
	  fi; \
	done; exit $$failed

mutants:
	bash mutants.sh

ooc:
	bash ooc.sh cx_scheduler
	bash ooc.sh cx_scheduler_buffer
