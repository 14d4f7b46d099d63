# SDRAM unit tests: make -C tb/sdram [secded|map|fifo|unit|throughput|fails|equiv|ooc|ooc-subsystem]

ROOT     := $(abspath ../..)
BUILD    ?= $(ROOT)/build/sdram
JOBS     ?= 4
CELLS    := $(ROOT)/rtl/cells/cx_sync.sv $(ROOT)/rtl/cells/cx_reset_sync.sv $(ROOT)/rtl/cells/cx_sram_2p_2clk.sv
VERILATE := verilator --binary --timing --timescale 1ns/1ps -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style

CODES := $(ROOT)/rtl/core/cx_secded72.sv $(ROOT)/rtl/core/cx_secded36.sv
RTL   := $(ROOT)/rtl/core/cx_secded72.sv $(ROOT)/rtl/sdram/cx_sdram_map.sv $(ROOT)/rtl/sdram/cx_sdram_fifo.sv \
         $(ROOT)/rtl/sdram/cx_sdram_ctrl.sv $(ROOT)/rtl/sdram/cx_sdram_bridge.sv $(ROOT)/rtl/sdram/cx_sdram.sv

SEED ?= 1

.PHONY: all secded map fifo unit throughput fails equiv ooc ooc-subsystem

all: secded map fifo unit throughput

$(BUILD)/secded/tb_secded: $(CODES) tb_secded.sv
	mkdir -p $(dir $@)
	$(VERILATE) --top-module tb_secded -Mdir $(BUILD)/secded -o tb_secded $^

$(BUILD)/map/tb_sdram_map: $(ROOT)/rtl/sdram/cx_sdram_map.sv tb_sdram_map.sv
	mkdir -p $(dir $@)
	$(VERILATE) --top-module tb_sdram_map -Mdir $(BUILD)/map -o tb_sdram_map $^

# the two directions of the bridge: sdram_clk to core_clk in pairs, core_clk to sdram_clk
FIFO_SOURCES := $(ROOT)/rtl/cells/cx_sync.sv $(ROOT)/rtl/cells/cx_sram_2p_2clk.sv $(ROOT)/rtl/sdram/cx_sdram_fifo.sv \
                tb_sdram_fifo.sv

$(BUILD)/fifo/fast_to_slow/tb: $(FIFO_SOURCES)
	mkdir -p $(dir $@)
	$(VERILATE) -GWRITE_STEP=3 -GWRITE_GRANULE=1 --top-module tb_sdram_fifo -Mdir $(BUILD)/fifo/fast_to_slow -o tb $^

$(BUILD)/fifo/slow_to_fast/tb: $(FIFO_SOURCES)
	mkdir -p $(dir $@)
	$(VERILATE) -GREAD_STEP=3 -GWRITE_HALF_NS=10.0 -GREAD_HALF_NS=4.0 --top-module tb_sdram_fifo \
	  -Mdir $(BUILD)/fifo/slow_to_fast -o tb $^

$(BUILD)/unit/tb_sdram: $(CELLS) $(RTL) sdram_model.sv tb_sdram.sv
	mkdir -p $(dir $@)
	$(VERILATE) --top-module tb_sdram -Mdir $(BUILD)/unit -o tb_sdram $^

secded: $(BUILD)/secded/tb_secded
	$(BUILD)/secded/tb_secded

map: $(BUILD)/map/tb_sdram_map
	$(BUILD)/map/tb_sdram_map

# the bridge's command and write-data FIFOs, read on sdram_clk through the block RAM's output register
$(BUILD)/fifo/slow_to_fast_registered/tb: $(FIFO_SOURCES)
	mkdir -p $(dir $@)
	$(VERILATE) -GREAD_STEP=3 -GWRITE_HALF_NS=10.0 -GREAD_HALF_NS=4.0 -GREAD_REGISTER=1 --top-module tb_sdram_fifo \
	  -Mdir $(BUILD)/fifo/slow_to_fast_registered -o tb $^

fifo: $(BUILD)/fifo/fast_to_slow/tb $(BUILD)/fifo/slow_to_fast/tb $(BUILD)/fifo/slow_to_fast_registered/tb
	$(BUILD)/fifo/fast_to_slow/tb +seed=$(SEED) +verilator+seed+$(SEED)
	$(BUILD)/fifo/slow_to_fast/tb +seed=$(SEED) +verilator+seed+$(SEED)
	$(BUILD)/fifo/slow_to_fast_registered/tb +seed=$(SEED) +verilator+seed+$(SEED)

# A whole run simulates about 2 ms, so a hang is declared after ten times that rather than the bench's 200 ms
unit: $(BUILD)/unit/tb_sdram
	$(BUILD)/unit/tb_sdram +test=all +seed=$(SEED) +verilator+seed+$(SEED) +timeout_us=20000

# saturated runs over the whole device, half reads, with 0, 25 and 50 % of all accesses partial writes
throughput: $(BUILD)/unit/tb_sdram
	$(BUILD)/unit/tb_sdram +test=throughput +share=0 +operations=40000 +seed=$(SEED)
	$(BUILD)/unit/tb_sdram +test=throughput +share=25 +operations=40000 +seed=$(SEED) +require=4000000
	$(BUILD)/unit/tb_sdram +test=throughput +share=50 +operations=40000 +seed=$(SEED)

fails:
	BUILD=$(BUILD) JOBS=$(JOBS) ./check_fails.sh

# the controller against the one before its DQ-side copies; a decision copy with the wrong side-count bit and a
# register copy loaded with the wrong kind must fail
equiv:
	BUILD=$(BUILD)/equiv ./equiv_ctrl.sh
	sed 's/!side_count_dq\[3\] && !return_busy_dq/!side_count_dq[2] \&\& !return_busy_dq/' $(ROOT)/rtl/sdram/cx_sdram_ctrl.sv \
	  > $(BUILD)/equiv/poison_push_dq_bad.sv
	! cmp -s $(ROOT)/rtl/sdram/cx_sdram_ctrl.sv $(BUILD)/equiv/poison_push_dq_bad.sv
	! GATE=$(BUILD)/equiv/poison_push_dq_bad.sv BUILD=$(BUILD)/equiv_bad ./equiv_ctrl.sh > /dev/null 2>&1
	sed 's/next_is_write_dq <= entry_is_write/next_is_write_dq <= entry_reading/' \
	  $(ROOT)/rtl/sdram/cx_sdram_ctrl.sv > $(BUILD)/equiv/next_is_write_dq_bad.sv
	! cmp -s $(ROOT)/rtl/sdram/cx_sdram_ctrl.sv $(BUILD)/equiv/next_is_write_dq_bad.sv
	! GATE=$(BUILD)/equiv/next_is_write_dq_bad.sv BUILD=$(BUILD)/equiv_bad_register ./equiv_ctrl.sh > /dev/null 2>&1

# the controller alone, synthesized as the top-level flow does
ooc:
	mkdir -p $(BUILD)/ooc
	yosys -q -l $(BUILD)/ooc/yosys.log -p "read_slang -DSYNTHESIS $(ROOT)/rtl/core/cx_secded72.sv \
	  $(ROOT)/rtl/sdram/cx_sdram_map.sv $(ROOT)/rtl/sdram/cx_sdram_ctrl.sv --top cx_sdram_ctrl; \
	  synth_ecp5 -nowidelut -top cx_sdram_ctrl -json $(BUILD)/ooc/ctrl.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 167 --seed $(SEED) \
	  --json $(BUILD)/ooc/ctrl.json --report $(BUILD)/ooc/report_seed$(SEED).json -l $(BUILD)/ooc/nextpnr_seed$(SEED).log

# bridge and controller together, three seeds
ooc-subsystem:
	BUILD=$(BUILD)/ooc_subsystem ./ooc_subsystem.sh
