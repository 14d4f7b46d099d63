# crescograph-cxl build and test entry points
BUILD   ?= build
PYTHON  ?= python3
DOCS    := doc/interface.rst doc/specification.rst doc/design_review.rst

.PHONY: test test-host test-registers lint check-flow planted-faults ooc pack test-loopback test-top-short test-top-long test-link test-link-long check-docs test-model check-cells check-pins test-ecp5-models test-top-rates test-reset-ports synth pnr model utilization timing-signoff check-timing-scripts clean

# CI entry point; synthesis takes longest, so the checks run beside it
test:
	$(MAKE) --no-print-directory -j4 pack test-top-short planted-faults lint check-docs test-model check-cells \
	  check-pins check-flow check-timing-scripts test-link test-ecp5-models test-host test-registers

# Verilator -Wall on the core and the FPGA top level, with the waivers of flow/lint.vlt; the planted width fault
# must fail it
lint:
	bash flow/lint.sh
	! bash flow/lint.sh tests/cases/lint_bad.sv lint_bad > /dev/null 2>&1

# A document that fails to parse fails the build, and the bad case proves the check can fail
check-docs:
	$(PYTHON) scripts/check_docs.py $(DOCS)
	! $(PYTHON) scripts/check_docs.py tests/cases/bad_table.rst > /dev/null

test-model:
	$(PYTHON) -m pytest -q tests/model
	cd model && $(PYTHON) selftest.py

# Cell wrappers map onto the expected primitives, and a wrong count is caught
check-cells:
	bash scripts/check_cells.sh
	! bash scripts/check_cells.sh cx_sram_1r1w:36:4096:0:7:9 > /dev/null
	! bash scripts/check_cells.sh cx_sram_1r1w:256:64:0:15:18 > /dev/null

# The flow scripts build for the one device the documents name, with the recorded synthesis options
check-flow:
	$(PYTHON) scripts/check_flow.py --self-test
	$(PYTHON) scripts/check_flow.py

# Planted faults from the committed table, each in its own copy of the tree under build/faults
planted-faults:
	$(PYTHON) scripts/plant_faults.py run --jobs 4

# Behavioural ECP5 primitive models and the cells on them (about four minutes)
test-ecp5-models:
	bash tb/ecp5/test/run.sh

# Every top-level port has a pin and an I/O standard, and the planted faults are found
check-pins:
	$(PYTHON) scripts/check_lpf.py --self-test
	$(PYTHON) scripts/check_lpf.py constraints/cx_top.lpf rtl/top/cx_top.sv
	$(PYTHON) scripts/pin_plan.py --check

# FPGA top level: synthesis, then place, route and pack on the committed seed
synth:
	yosys -q -c flow/synth.tcl

pnr: synth
	bash flow/pnr.sh

# Every SDRAM pin register must land in its I/O cell, and the unpacked netlist, which has none there, must fail
pack: synth
	bash flow/pack.sh
	$(PYTHON) tb/sdram/check_io_registers.py $(BUILD)/top/cx_top_packed.json
	! $(PYTHON) tb/sdram/check_io_registers.py $(BUILD)/top/cx_top.json > /dev/null

SEED ?= 1
RUN  ?= build/top

# Hold from the routed SDF, and every clock crossing against constraints/crossings.csv, for one routed run
timing-signoff:
	$(PYTHON) scripts/hold_check.py $(RUN)/cx_top_seed$(SEED).sdf $(RUN)/cx_top_seed$(SEED).routed.json
	$(PYTHON) scripts/crossings.py $(RUN)/cx_top_seed$(SEED).sdf $(RUN)/cx_top_seed$(SEED).routed.json

# The sign-off and floorplan checks on their own cases; the planted hold violation, the unlisted crossing and the
# phase-locked paths outside their windows must fail, each for its own reason
CASES := $(BUILD)/timing-cases
TWO_CLOCKS := $(CASES)/crossing_two_clocks.sdf $(CASES)/crossing_two_clocks.routed.json
PHASE_LOCKED := $(CASES)/phase_locked_two_clocks.sdf $(CASES)/phase_locked_two_clocks.routed.json
check-timing-scripts:
	$(PYTHON) scripts/hold_check.py --self-test
	$(PYTHON) scripts/crossings.py --self-test
	$(PYTHON) scripts/floorplan_check.py --self-test
	bash scripts/route_case.sh bad_hold_gated_clock $(CASES)
	! $(PYTHON) scripts/hold_check.py $(CASES)/bad_hold_gated_clock.sdf $(CASES)/bad_hold_gated_clock.routed.json \
	  > $(CASES)/bad_hold_gated_clock.hold
	grep -q "FAIL, negative hold slack on gated_clock" $(CASES)/bad_hold_gated_clock.hold
	bash scripts/route_case.sh crossing_two_clocks $(CASES)
	$(PYTHON) scripts/hold_check.py --list tests/cases/crossing_two_clocks.csv $(TWO_CLOCKS)
	$(PYTHON) scripts/crossings.py --list tests/cases/crossing_two_clocks.csv $(TWO_CLOCKS)
	! $(PYTHON) scripts/crossings.py --list tests/cases/bad_crossing_unlisted.csv $(TWO_CLOCKS) > /dev/null
	bash scripts/route_case.sh phase_locked_two_clocks $(CASES)
	$(PYTHON) scripts/crossings.py --list tests/cases/phase_locked_two_clocks.csv $(PHASE_LOCKED)
	$(PYTHON) scripts/hold_check.py --list tests/cases/phase_locked_two_clocks.csv $(PHASE_LOCKED)
	! $(PYTHON) scripts/crossings.py --list tests/cases/bad_phase_locked_one_eclk.csv $(PHASE_LOCKED) \
	  > $(CASES)/one_eclk.crossings
	grep -q "crossing core_clock -> link_clock at slow_capture.* outside its 3.333 ns window" $(CASES)/one_eclk.crossings
	! $(PYTHON) scripts/hold_check.py --list tests/cases/bad_phase_locked_same_edge.csv $(PHASE_LOCKED) \
	  > $(CASES)/same_edge.hold
	grep -q "FAIL, negative hold slack on link_clock -> core_clock (direct_capture)" $(CASES)/same_edge.hold

# Utilization by unit beside the requirements' estimates, from the flow's synthesis run flat and with the units kept
utilization:
	$(PYTHON) scripts/unit_utilization.py --self-test
	$(PYTHON) scripts/unit_utilization.py --build $(BUILD)/utilization

# Each unit alone, out of context, on the committed seed (SEED=n for another), against a clock a third faster
# than its own; the figures go to runs/ooc-units.md
ooc:
	bash tb/core/bank/ooc.sh ooc_dir_bank
	bash tb/core/bank/ooc.sh cx_memory_arbiter
	bash tb/core/scheduler/ooc.sh
	bash tb/core/tracker/ooc.sh
	bash tb/core/unpack/ooc.sh
	bash tb/core/pack/ooc.sh
	bash tb/core/trace/ooc.sh
	bash tb/link/ooc.sh
	bash tb/host/ooc.sh

# The host port's unit bench with the trace stream's bench (11 tests), and the core registers' bench (7 tests)
test-host:
	$(PYTHON) tb/host/run.py --build $(BUILD)/host/sim --jobs 6

test-registers:
	$(PYTHON) tb/core/registers/run.py --build $(BUILD)/registers/sim

# Tester link model, host agent and scoreboard against the emulated device
test-loopback:
	$(MAKE) -C tb/top loopback

# The self-checking top-level testbench on the real top level
test-top-short:
	$(MAKE) -C tb/top short

test-top-long: test-link-long
	$(MAKE) -C tb/top long

# The link unit bench: its regression, the training tests and the core clock stops; the partner's restart needs
# the full eye search
test-link:
	TESTS="regression flit_reset_locked_clear alignment_stage_whole core_clock_stop" sh tb/link/run.sh

test-link-long:
	FAST=0 TESTS=partner_restart_in_alignment sh tb/link/run.sh

# Long runs at the stated rates, outside CI (runs/rates.md)
test-top-rates:
	$(MAKE) -C tb/top rates

# Every reset-port assertion fires on its planted fault, outside CI
test-reset-ports:
	$(MAKE) -C tb/top reset-ports

# Murphi models, run outside CI
model:
	$(MAKE) -C models all
	$(MAKE) -C models -j4 old

clean:
	rm -rf $(BUILD)/*
