#!/bin/sh
# Build the link testbench with Verilator and run it for the given seeds
set -e
cd "$(dirname "$0")/../.."
build=build/link/sim
fast=${FAST:-1}
rtl=${RTL:-rtl/link}
build=${BUILD:-$build}
mkdir -p "$build"
verilator --binary --timing -O3 -Wno-fatal -Wno-WIDTH -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
  --top-module tb_link -Itb/link -GFAST="$fast" ${GENERICS:-} --Mdir "$build/obj_$fast" -o tb_link \
  rtl/cells/cx_sram_1r1w.sv rtl/cells/cx_reset_sync.sv \
  $rtl/cx_link_pkg.sv $rtl/cx_link_beat.sv $rtl/cx_link_delay_line.sv $rtl/cx_link_crc_data.sv \
  $rtl/cx_link_rx_lane.sv $rtl/cx_link_rx.sv $rtl/cx_link_rx_core.sv \
  $rtl/cx_link_control.sv $rtl/cx_link_tx_core.sv $rtl/cx_link_tx.sv $rtl/cx_link.sv \
  tb/link/tb_link_channel.sv tb/link/tb_stoppable_clock.sv tb/link/tb_link.sv > "$build/build_$fast.log" 2>&1 || {
  tail -40 "$build/build_$fast.log"; exit 1; }
# Tests: regression (the default), flit_reset_locked_clear, alignment_stage_whole, core_clock_stop, and
# partner_restart_in_alignment, which needs FAST=0 for the full eye search
status=0
for test in ${TESTS:-regression}; do
  for seed in ${SEEDS:-1}; do
    log=$build/${test}_${fast}_$seed.log
    "$build/obj_$fast/tb_link" +seed="$seed" +test="$test" > "$log" 2>&1 || status=1
    grep -E "FAIL|pass|seed" "$log"
    grep -q "^[0-9]* passed, 0 failed" "$log" || status=1
  done
done
exit $status
