# Top-level testbench in Verilator and cocotb: make -C tb/top [short|long|loopback|run TEST=name BENCH=top]
ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/toptb
RESULTS := $(BUILD)/results
SEED    ?= 1
JOBS    ?= 6

export PYTHONPATH := $(ROOT)/model:$(CURDIR)

# Sources
ECP5_MODELS := $(wildcard $(ROOT)/tb/ecp5/*.sv)
X1_MODELS   := $(foreach cell,IDDRX1F ODDRX1F,$(if $(wildcard $(ROOT)/tb/ecp5/$(cell).sv),,$(CURDIR)/$(cell).sv))
CELLS       := $(wildcard $(ROOT)/rtl/cells/*.sv)
FPGA_TOP    := $(ROOT)/rtl/ecp5/cx_clocking.sv $(ROOT)/rtl/ecp5/cx_link_io.sv $(ROOT)/rtl/top/cx_top.sv

CORE := $(wildcard $(ROOT)/rtl/core/*_pkg.sv $(ROOT)/rtl/link/*_pkg.sv) \
        $(filter-out %_pkg.sv,$(wildcard $(ROOT)/rtl/core/*.sv $(ROOT)/rtl/link/*.sv $(ROOT)/rtl/sdram/*.sv \
                                         $(ROOT)/rtl/host/*.sv))

SDRAM_MODEL     := $(wildcard $(ROOT)/tb/sdram/sdram_model.sv)
CROSSING_BINDS  ?= $(CURDIR)/crossing_binds.sv
RESET_PORT_BINDS := $(CURDIR)/reset_port_assertions.sv
TESTBENCH       := $(CURDIR)/crossing_hold_check.sv $(CURDIR)/tester_link.sv $(CURDIR)/rgmii_phy.sv \
                   $(SDRAM_MODEL) $(CROSSING_BINDS) $(RESET_PORT_BINDS) $(CURDIR)/domain_faults.sv $(CURDIR)/clock_switch_check.sv \
                   $(CURDIR)/cx_top_harness.sv

TOP_SOURCES      := $(CELLS) $(ECP5_MODELS) $(X1_MODELS) $(CORE) $(FPGA_TOP) $(TESTBENCH)
LOOPBACK_SOURCES := $(CURDIR)/tester_link.sv $(CURDIR)/rgmii_phy.sv $(CURDIR)/tester_loopback_harness.sv

VERILATOR_BASE := --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN \
                  -I$(ROOT)/tb/ecp5 --x-assign unique --x-initial unique
TOP_OPTIONS      := $(VERILATOR_BASE) $(if $(SDRAM_MODEL),+define+TOP_SDRAM_MODEL)
LOOPBACK_OPTIONS := $(VERILATOR_BASE)

# A model or cell that raises an error stops the simulation and fails the test. ERROR_LIMIT lets a run go on
# past such errors to see what follows; it is never raised in CI.
ERROR_LIMIT ?= 1
# EXTRA_PLUSARGS turns on debug output, such as +tester_hunt_debug for the tester's flit hunt
EXTRA_PLUSARGS ?=
# The SDRAM model reads like a -6 grade part at CAS latency 3 (tAC 5.4 ns, tOH 2.5 ns) with no board delay
SDRAM_TIMING = +sdram_tac_ps=5400 +sdram_toh_ps=2500
PLUSARGS = +ecp5_seed=$(TEST_SEED) +verilator+seed+$(TEST_SEED) +verilator+rand+reset+2 \
           +verilator+error+limit+$(ERROR_LIMIT) $(SDRAM_TIMING) $(EXTRA_PLUSARGS)
TEST_SEED = $(shell printf '%s-%s' '$(SEED)' '$*' | cksum | awk '{ print $$1 % 2147483646 + 1 }')

SHORT_TESTS    := test_link_training test_reads_and_writes test_crc_errors_and_replays \
                  test_idle_latency_at_floor_with_drift
LONG_TESTS     := $(SHORT_TESTS) test_same_line_back_to_back test_directory_evictions \
                  test_writeback_crossing_snoop test_biconflict test_parked_requests_beyond_queue \
                  test_sdram_reset_mid_traffic test_latency_change_mid_traffic \
                  test_idle_latency_over_retrains_and_resets test_each_reset_mid_traffic \
                  test_core_reset_keeps_training test_trace_capture_over_udp \
                  test_host_port_under_loss_and_reset test_host_reset_keeps_control_requests \
                  test_core_reset_during_sweep test_hung_core_held_in_reset test_hung_core_clock_stopped \
                  test_core_clock_stop_and_return \
                  test_clock_loss_mid_traffic \
                  test_power_on_first_accesses test_core_reset_after_write_completions \
                  test_parked_request_served_a_calendar_lap_late test_parked_request_served_late_within_a_calendar_lap \
                  test_reads_behind_full_inflight_table_served_late \
                  test_requests_behind_full_conflict_queue_served_late test_write_behind_full_tracker_served_late \
                  test_pin_offset_over_lane_phases \
                  test_sdram_read_timing_slow_part test_sdram_read_timing_fast_part \
                  test_clock_loss_slow_lock_detector
# The long set runs every top-level test on three seeds
LONG_SEEDS     ?= 1 2 3
LONG_RUNS      := $(foreach seed,$(LONG_SEEDS),$(addsuffix .s$(seed),$(LONG_TESTS)))
LOOPBACK_TESTS := test_loopback_training test_loopback_traffic test_loopback_resets \
                  test_loopback_planted_faults test_loopback_pattern_checks \
                  test_loopback_register_port

# The build targets give the sources; the test runs give none, so parallel runs never rebuild the model
TOP_RUN = $(MAKE) --no-print-directory -f $(CURDIR)/sim.mk \
          TOPLEVEL=cx_top_harness COCOTB_TEST_MODULES=test_top SIM_BUILD=$(BUILD)/top \
          VERILATOR_OPTIONS="$(TOP_OPTIONS)" COCOTB_PLUSARGS="$(PLUSARGS)"
LOOPBACK_RUN = $(MAKE) --no-print-directory -f $(CURDIR)/sim.mk \
          TOPLEVEL=tester_loopback_harness COCOTB_TEST_MODULES=test_tester_loopback SIM_BUILD=$(BUILD)/loopback \
          VERILATOR_OPTIONS="$(LOOPBACK_OPTIONS)" COCOTB_PLUSARGS="$(PLUSARGS)"

.PHONY: short long loopback crossing-check crossing-fault reset-ports build-top build-loopback run clean

short: crossing-check
	$(MAKE) --no-print-directory -j$(JOBS) $(addprefix $(RESULTS)/loopback-,$(addsuffix .xml,$(LOOPBACK_TESTS))) \
	  $(addprefix $(RESULTS)/top-,$(addsuffix .xml,$(SHORT_TESTS))) crossing-fault
	python3 $(CURDIR)/summary.py $(RESULTS) --known $(CURDIR)/known_misses.txt $(addprefix loopback-,$(LOOPBACK_TESTS)) $(addprefix top-,$(SHORT_TESTS))

long: crossing-check
	$(MAKE) --no-print-directory -j$(JOBS) $(addprefix $(RESULTS)/loopback-,$(addsuffix .xml,$(LOOPBACK_TESTS))) \
	  $(addprefix $(RESULTS)/top-,$(addsuffix .xml,$(LONG_RUNS)))
	python3 $(CURDIR)/summary.py $(RESULTS) --known $(CURDIR)/known_misses.txt $(addprefix loopback-,$(LOOPBACK_TESTS)) $(addprefix top-,$(LONG_RUNS))

loopback:
	$(MAKE) --no-print-directory -j$(JOBS) $(addprefix $(RESULTS)/loopback-,$(addsuffix .xml,$(LOOPBACK_TESTS)))
	python3 $(CURDIR)/summary.py $(RESULTS) $(addprefix loopback-,$(LOOPBACK_TESTS))

# Every reset-port assertion must fire on its planted fault, and none on the unplanted copy
reset-ports:
	python3 $(ROOT)/tests/reset_ports/plant.py --build $(BUILD)/reset_ports --jobs $(JOBS)

# The hold-window checker must flag a late source and pass a steady one
crossing-check:
	mkdir -p $(BUILD)/crossing
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module crossing_hold_check_tb \
	  -Mdir $(BUILD)/crossing -o check $(CURDIR)/crossing_hold_check.sv $(CURDIR)/crossing_hold_check_tb.sv \
	  > $(BUILD)/crossing/build.log 2>&1
	$(BUILD)/crossing/check

# The phase-locked crossing checks must fire on the RX crossing register loaded one link cycle late
crossing-fault: build-top
	rm -rf $(BUILD)/crossing-fault
	! $(MAKE) --no-print-directory run BENCH=top TEST=test_link_training RESULTS=$(BUILD)/crossing-fault \
	  EXTRA_PLUSARGS=+crossing_fault_late_load > $(BUILD)/crossing-fault.log 2>&1
	grep -q "rx_crossing_check: source changed" $(BUILD)/crossing-fault/top-test_link_training.log

build-top:
	mkdir -p $(BUILD)/top
	$(TOP_RUN) VERILOG_SOURCES="$(TOP_SOURCES)" $(BUILD)/top/Vtop

build-loopback:
	mkdir -p $(BUILD)/loopback
	$(LOOPBACK_RUN) VERILOG_SOURCES="$(LOOPBACK_SOURCES)" $(BUILD)/loopback/Vtop

# Each test runs in a simulation of its own, so it starts from power-up with its own seed
# A name ending in .sN is the same test on another seed. An old result file is removed first, because cocotb's
# makefile would otherwise take it as up to date and the summary would count a run that never happened.
$(RESULTS)/top-%.xml: build-top
	mkdir -p $(RESULTS)
	rm -f $@
	-$(TOP_RUN) COCOTB_TEST_FILTER='[.]$(basename $*)$$' COCOTB_RANDOM_SEED=$(TEST_SEED) COCOTB_RESULTS_FILE=$@ $@ \
	  > $(RESULTS)/top-$*.log 2>&1

$(RESULTS)/loopback-%.xml: build-loopback
	mkdir -p $(RESULTS)
	rm -f $@
	-$(LOOPBACK_RUN) COCOTB_TEST_FILTER='[.]$(basename $*)$$' COCOTB_RANDOM_SEED=$(TEST_SEED) COCOTB_RESULTS_FILE=$@ $@ \
	  > $(RESULTS)/loopback-$*.log 2>&1

# Long runs at the stated rates, outside CI: make -C tb/top rates. The probes that the tests read are made public
# by a Verilator configuration file, which is rewritten only when the probe list changes, and the model is built
# in a folder of its own.
RATE_TESTS  := test_link_full_rate test_required_load test_required_load_interleaved test_same_line_each_bank \
               test_drs_latency_at_maximum
RATE_PROBES := $(BUILD)/rates/probes.vlt
RATE_RUN = $(MAKE) --no-print-directory -f $(CURDIR)/sim.mk \
          TOPLEVEL=cx_top_harness COCOTB_TEST_MODULES=test_rates SIM_BUILD=$(BUILD)/rates \
          VERILATOR_OPTIONS="$(TOP_OPTIONS)" COCOTB_PLUSARGS="$(PLUSARGS)"

.PHONY: rates build-rates

rates:
	$(MAKE) --no-print-directory -j$(JOBS) $(addprefix $(RESULTS)/rates-,$(addsuffix .xml,$(RATE_TESTS)))
	python3 $(CURDIR)/summary.py $(RESULTS) $(addprefix rates-,$(RATE_TESTS))

build-rates:
	mkdir -p $(BUILD)/rates
	python3 $(CURDIR)/scenarios_rates.py > $(RATE_PROBES).new
	if cmp -s $(RATE_PROBES).new $(RATE_PROBES); then rm $(RATE_PROBES).new; else mv $(RATE_PROBES).new $(RATE_PROBES); fi
	$(RATE_RUN) VERILOG_SOURCES="$(TOP_SOURCES) $(RATE_PROBES)" $(BUILD)/rates/Vtop

$(RESULTS)/rates-%.xml: build-rates
	mkdir -p $(RESULTS)
	rm -f $@
	-$(RATE_RUN) COCOTB_TEST_FILTER='[.]$*$$' COCOTB_RANDOM_SEED=$(TEST_SEED) COCOTB_RESULTS_FILE=$@ $@ \
	  > $(RESULTS)/rates-$*.log 2>&1

run:
	rm -f $(RESULTS)/$(BENCH)-$(TEST).xml
	$(MAKE) --no-print-directory $(RESULTS)/$(BENCH)-$(TEST).xml
	python3 $(CURDIR)/summary.py $(RESULTS) $(BENCH)-$(TEST)

clean:
	rm -rf $(BUILD)
