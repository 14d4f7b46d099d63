#!/usr/bin/env bash
# Runs the primitive model and cell tests in Verilator and Icarus, with seeds and planted faults.
set -uo pipefail

repo=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$repo/build/cells}/test
mkdir -p "$build"
cd "$repo"

passed=0
failed=0

pass() {
  passed=$((passed + 1))
  echo "PASS $1"
}

fail() {
  failed=$((failed + 1))
  echo "FAIL $1"
}

for tool in verilator iverilog vvp yosys yosys-config; do
  if ! command -v "$tool" >/dev/null; then
    fail "$tool is not installed"
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "ecp5_tests: $passed passed, $failed failed"
  exit 1
fi

models="tb/ecp5/CLKDIVF.sv tb/ecp5/DCCA.sv tb/ecp5/DCSC.sv tb/ecp5/DELAYF.sv tb/ecp5/DP16KD.sv
        tb/ecp5/ECLKSYNCB.sv tb/ecp5/EHXPLLL.sv tb/ecp5/IDDRX2F.sv tb/ecp5/ODDRX2F.sv"
generic_memories="rtl/cells/cx_sram_1r1w.sv rtl/cells/cx_sram_2p_2clk.sv"
ecp5_memories="rtl/ecp5/cx_sram_1r1w.sv rtl/ecp5/cx_sram_2p_2clk.sv tb/ecp5/DP16KD.sv tb/ecp5/PDPW16KD.sv"
generic_cells="rtl/cells/cx_sync.sv rtl/cells/cx_reset_sync.sv rtl/cells/cx_clock_gate.sv rtl/cells/cx_clock_divider.sv"
ecp5_cells="rtl/ecp5/cx_sync.sv rtl/ecp5/cx_reset_sync.sv rtl/ecp5/cx_clock_gate.sv rtl/ecp5/cx_clock_divider.sv
            tb/ecp5/DCCA.sv tb/ecp5/EHXPLLL.sv"

# Builds one Verilator binary: name, top, then sources and options
build_verilator() {
  local name=$1 top=$2
  shift 2
  if verilator --binary --timing --timescale 1ns/1ps -Wno-ZERODLY -Itb/ecp5 -j 8 \
      --top "$top" -Mdir "$build/$name" -o "$name" "$@" > "$build/$name.build.log" 2>&1; then
    return 0
  fi
  fail "$name does not build, see $build/$name.build.log"
  return 1
}

build_icarus() {
  local name=$1 top=$2
  shift 2
  if iverilog -g2012 -Itb/ecp5 -s "$top" -o "$build/$name.vvp" "$@" > "$build/$name.build.log" 2>&1; then
    return 0
  fi
  fail "$name does not build, see $build/$name.build.log"
  return 1
}

# Runs a simulation that must pass: name, log, then the command
expect_pass() {
  local name=$1 log=$2
  shift 2
  "$@" > "$log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ] && grep -qE ': [0-9]+ passed, 0 failed$' "$log" && ! grep -qE '^FAIL|FATAL|%Error' "$log"; then
    pass "$name ($(grep -E ': [0-9]+ passed, 0 failed$' "$log"))"
  else
    fail "$name, exit $status: $(grep -m3 -E '^FAIL|FATAL|%Error' "$log" | tr '\n' ' ')"
  fi
}

# Runs a simulation with a planted fault that must make each named check fail
expect_catch() {
  local name=$1 log=$2 checks=$3
  shift 3
  "$@" > "$log" 2>&1
  local status=$?
  local missed=
  for check in $checks; do
    grep -qE "^FAIL (.* )?$check[: ]" "$log" || missed="$missed $check"
  done
  if [ "$status" -ne 0 ] && [ -z "$missed" ]; then
    pass "$name caught by $checks"
  else
    fail "$name not caught, exit $status, missed:$missed"
  fi
}

# Distinct values of one printed quantity over a set of logs
spread() {
  local pattern=$1
  shift
  cat "$@" | grep -E "^$pattern " | awk '{print $2}' | sort -u | wc -l
}

# The same value on every seed means the start phase is not random, and the
# check is shown to fail on logs that all come from one seed.
expect_spread() {
  local name=$1 pattern=$2 single=$3
  shift 3
  local values
  values=$(spread "$pattern" "$@")
  if [ "$values" -ge 2 ]; then
    pass "$name: $values different values over $# seeds"
  else
    fail "$name: $values different values over $# seeds"
  fi
  values=$(spread "$pattern" "$single" "$single" "$single")
  if [ "$values" -eq 1 ]; then
    pass "$name check caught one seed repeated"
  else
    fail "$name check found $values values in one seed repeated"
  fi
}

# Planted faults in copies of the design
planted=$build/planted
mkdir -p "$planted"
plant() {
  local source=$1 copy=$2 pattern=$3 replacement=$4
  sed "s/$pattern/$replacement/g" "$source" > "$planted/$copy"
  if cmp -s "$source" "$planted/$copy"; then
    fail "planted fault in $source no longer matches its line"
  fi
}
plant rtl/cells/cx_sram_1r1w.sv cx_sram_1r1w.sv \
  'if (SCRAMBLE_ON_COLLISION \&\& write_enable \&\& write_address == read_address)' "if (1'b0)"
plant rtl/cells/cx_sram_2p_2clk.sv cx_sram_2p_2clk.sv 'if (SCRAMBLE_ON_COLLISION \&\& ' "if (1'b0 \&\& "
plant rtl/ecp5/cx_sram_2p_2clk.sv ecp5_cx_sram_2p_2clk.sv \
  "(DATA_WIDTH == 18 ? 14'd3 : 14'd0)" "(DATA_WIDTH == 18 ? 14'd1 : 14'd0)"
plant rtl/ecp5/cx_sram_2p_2clk.sv ecp5_cx_sram_2p_2clk_unswapped.sv \
  '= {read_pins\[17:0\], read_pins\[35:18\]};' '= read_pins;'
plant tb/ecp5/PDPW16KD.sv PDPW16KD_low_half_twice.sv 'word_out\[35:18\];' 'word_out[17:0];'
plant tb/ecp5/PDPW16KD.sv PDPW16KD_no_byte_enable.sv '{9{byte_enable\[lane\]}}' "{9{1'b1}}"
plant rtl/cells/cx_reset_sync.sv cx_reset_sync.sv 'always_ff @(posedge clock or negedge reset_in_n)' \
  'always_ff @(posedge clock)'
plant rtl/cells/cx_clock_gate.sv cx_clock_gate.sv 'assign clock_out = clock_in \& enable_latched;' \
  'assign clock_out = clock_in \& enable;'
plant rtl/cells/cx_clock_divider.sv cx_clock_divider.sv 'HIGH_CYCLES = (DIVIDE + 1) \/ 2;' 'HIGH_CYCLES = DIVIDE \/ 2;'
plant rtl/cells/cx_sync.sv cx_sync.sv '\$urandom_range(1) == 1' "1'b0"
plant rtl/ecp5/cx_clocking.sv cx_clocking_cphase.sv 'PROBE_CPHASE = 1,' 'PROBE_CPHASE = 2,'
plant "$planted/cx_clocking_cphase.sv" cx_clocking_old_probe.sv 'PROBE_FPHASE = 4,' 'PROBE_FPHASE = 0,'
plant rtl/ecp5/cx_clocking.sv cx_clocking_inverted.sv 'if (sample_rise == sample_fall)' 'if (sample_rise != sample_fall)'
plant rtl/ecp5/cx_clocking.sv cx_clocking_good_stuck.sv "phase_good <= agree_count == 4'd15;" "phase_good <= 1'b1;"
plant rtl/ecp5/cx_clocking.sv cx_clocking_never_good.sv "phase_good <= agree_count == 4'd15;" "phase_good <= 1'b0;"
plant tb/ecp5/DELAYF.sv DELAYF.sv 'landing_time.push_back(landing);' \
  'landing_time.delete(); landing_value.delete(); landing_time.push_back(landing);'
plant tb/ecp5/IDDRX2F.sv IDDRX2F.sv 'localparam real \(SETUP\|HOLD\)_NS = 0.32;' 'localparam real \1_NS = 0.0;'

# Verilator, primitive models
if build_verilator models ecp5_models_tb $models tb/ecp5/test/ecp5_models_tb.sv; then
  logs=()
  for seed in 1 2 3 4 5 6; do
    expect_pass "verilator models seed $seed" "$build/models_$seed.log" "$build/models/models" +ecp5_seed=$seed
    logs+=("$build/models_$seed.log")
  done
  expect_spread "verilator PLL start phase" pll_phase_ns "$build/models_1.log" "${logs[@]}"
  expect_spread "verilator CLKDIVF start phase" clkdivf_phase "$build/models_1.log" "${logs[@]}"
  while read -r fault checks; do
    expect_catch "verilator models fault $fault" "$build/models_$fault.log" "$checks" \
      "$build/models/models" +fault="$fault"
  done <<'FAULTS'
no_reference pll_lock
input_jump pll_follows_drift
output_skew pll_outputs_aligned
oddr_order oddr_d0_first iddr_q0_first
eclk_ungated eclksyncb_stop
dcsc_mux dcsc_neg_no_runt dcsc_pos_no_runt
dcca_and dcca_no_runt
delay_direction delayf_move_up delayf_move_down delayf_top_flag
lock_hold_unset pll_lock_held
FAULTS
fi

# Verilator, primitive models with an inertial DELAYF that drops the edges in flight and an IDDRX2F without a
# sampling window
models_planted=$(echo "$models" | sed "s#tb/ecp5/DELAYF.sv#$planted/DELAYF.sv#; s#tb/ecp5/IDDRX2F.sv#$planted/IDDRX2F.sv#")
if build_verilator models_planted ecp5_models_tb $models_planted tb/ecp5/test/ecp5_models_tb.sv; then
  expect_catch "verilator models with DELAYF and IDDRX2F planted" "$build/models_planted.log" \
    "delayf_transport iddr_setup_hold_window" "$build/models_planted/models_planted" +ecp5_seed=1
fi

# Verilator, memories
if build_verilator sram_generic sram_tb $generic_memories tb/ecp5/test/sram_tb.sv; then
  for seed in 1 2; do
    expect_pass "verilator generic memories seed $seed" "$build/sram_generic_$seed.log" \
      "$build/sram_generic/sram_generic" +verilator+seed+$seed
  done
fi

if build_verilator sram_ecp5 sram_tb +define+ECP5_MAPPING $ecp5_memories tb/ecp5/test/sram_tb.sv; then
  for seed in 1 2; do
    expect_pass "verilator ECP5 memories seed $seed" "$build/sram_ecp5_$seed.log" \
      "$build/sram_ecp5/sram_ecp5" +verilator+seed+$seed +ecp5_seed=$seed
  done
fi

if build_verilator sram_generic_planted sram_tb "$planted/cx_sram_1r1w.sv" "$planted/cx_sram_2p_2clk.sv" \
    tb/ecp5/test/sram_tb.sv; then
  expect_catch "verilator generic memories without scrambling" "$build/sram_generic_planted.log" \
    "sram_collision_scrambled sram_write_then_read_scrambled sram_read_then_write_scrambled" \
    "$build/sram_generic_planted/sram_generic_planted"
fi

if build_verilator sram_ecp5_planted sram_tb +define+ECP5_MAPPING rtl/ecp5/cx_sram_1r1w.sv \
    "$planted/ecp5_cx_sram_2p_2clk.sv" tb/ecp5/DP16KD.sv tb/ecp5/PDPW16KD.sv tb/ecp5/test/sram_tb.sv; then
  expect_catch "verilator ECP5 memory with one x18 byte lane unwritten" "$build/sram_ecp5_planted.log" \
    "sram_random_traffic sram_two_clock_traffic" "$build/sram_ecp5_planted/sram_ecp5_planted"
fi

if build_verilator sram_ecp5_unswapped sram_tb +define+ECP5_MAPPING +define+SHORT_SUITE rtl/ecp5/cx_sram_1r1w.sv \
    "$planted/ecp5_cx_sram_2p_2clk_unswapped.sv" tb/ecp5/DP16KD.sv tb/ecp5/PDPW16KD.sv tb/ecp5/test/sram_tb.sv; then
  expect_catch "verilator ECP5 memory reading PDPW16KD halves unswapped" "$build/sram_ecp5_unswapped.log" \
    "1r1w_64x256.sram_random_traffic 1r1w_512x128_reg.sram_random_traffic 2p_512x72.sram_two_clock_traffic" \
    "$build/sram_ecp5_unswapped/sram_ecp5_unswapped"
fi

# Verilator, PDPW16KD pins, byte enables, chip selects, reset and output register
if build_verilator pdpw16kd pdpw16kd_tb tb/ecp5/PDPW16KD.sv tb/ecp5/test/pdpw16kd_tb.sv; then
  expect_pass "verilator PDPW16KD model" "$build/pdpw16kd.log" "$build/pdpw16kd/pdpw16kd" +ecp5_seed=1
fi
for fault in low_half_twice:pdpw_halves_swapped no_byte_enable:pdpw_byte_enable; do
  name=${fault%%:*}
  if build_verilator "pdpw16kd_$name" pdpw16kd_tb "$planted/PDPW16KD_$name.sv" tb/ecp5/test/pdpw16kd_tb.sv; then
    expect_catch "verilator PDPW16KD model planted $name" "$build/pdpw16kd_$name.log" "${fault#*:}" \
      "$build/pdpw16kd_$name/pdpw16kd_$name" +ecp5_seed=1
  fi
done

# Verilator, synchronizers, clock gate and divider
for mapping in generic ecp5; do
  if [ "$mapping" = generic ]; then
    sources=$generic_cells
    define=
  else
    sources=$ecp5_cells
    define=+define+ECP5_MAPPING
  fi
  if build_verilator "cells_$mapping" cells_tb $define $sources tb/ecp5/test/cells_tb.sv; then
    logs=()
    for seed in 1 2 3 4; do
      expect_pass "verilator $mapping cells seed $seed" "$build/cells_${mapping}_$seed.log" \
        "$build/cells_$mapping/cells_$mapping" +verilator+seed+$seed +ecp5_seed=$seed
      logs+=("$build/cells_${mapping}_$seed.log")
    done
    expect_spread "verilator $mapping divider start phase" divider_phase_ns "$build/cells_${mapping}_1.log" "${logs[@]}"
    expect_catch "verilator $mapping binary count through cx_sync" "$build/cells_${mapping}_binary.log" \
      sync_gray_count "$build/cells_$mapping/cells_$mapping" +fault=binary_count
  fi
done

if build_verilator cells_planted cells_tb "$planted/cx_sync.sv" "$planted/cx_reset_sync.sv" \
    "$planted/cx_clock_gate.sv" "$planted/cx_clock_divider.sv" tb/ecp5/test/cells_tb.sv; then
  expect_catch "verilator generic cells with planted faults" "$build/cells_planted.log" \
    "sync_delay reset_assert_immediate clock_gate divider_clock" "$build/cells_planted/cells_planted"
fi

# Verilator, divider phase detector over the lag sweep, and the probe phase of cx_clocking on the models
phase_sources="rtl/ecp5/cx_sync.sv rtl/ecp5/cx_reset_sync.sv tb/ecp5/DCCA.sv tb/ecp5/DCSC.sv tb/ecp5/ECLKSYNCB.sv
               tb/ecp5/CLKDIVF.sv tb/ecp5/EHXPLLL.sv tb/ecp5/test/divider_phase_tb.sv"
negative_lags=
for lag in -800 -750 -500; do
  negative_lags="$negative_lags accepted_lag_${lag}ps rejected_lag_${lag}ps"
done
negative_lags=${negative_lags# }
if build_verilator divider_phase divider_phase_tb rtl/ecp5/cx_clocking.sv $phase_sources; then
  for seed in 1 2 3 4; do
    expect_pass "verilator divider phase seed $seed" "$build/divider_phase_$seed.log" \
      "$build/divider_phase/divider_phase" +ecp5_seed=$seed
  done
  expect_catch "verilator divider phase with the probe at 3.333 ns" "$build/divider_phase_late_probe.log" \
    "$negative_lags" "$build/divider_phase/divider_phase" +probe_phase_ps=3333
  expect_catch "verilator divider phase verdict due in 15 probe cycles" "$build/divider_phase_short_settle.log" \
    "rejected_lag_-800ps rejected_lag_0ps rejected_lag_2400ps" "$build/divider_phase/divider_phase" \
    +settle_probe_cycles=15
fi
while read -r fault probe_ps checks; do
  if build_verilator "divider_phase_$fault" divider_phase_tb "$planted/cx_clocking_$fault.sv" $phase_sources; then
    expect_catch "verilator divider phase planted $fault" "$build/divider_phase_$fault.log" "$checks" \
      "$build/divider_phase_$fault/divider_phase_$fault" +ecp5_seed=1 +probe_phase_ps=$probe_ps
  fi
done <<FAULTS
old_probe 3333 probe_pll_offset probe_core_offset $negative_lags
inverted 2500 rx_sclk_aligned tx_sclk_aligned accepted_lag_0ps rejected_lag_0ps
good_stuck 2500 verdicts_exclusive rejected_lag_0ps
never_good 2500 link_clock_ready rx_sclk_aligned tx_sclk_aligned accepted_lag_0ps
FAULTS

# Memories synthesized by yosys and simulated as netlists, with the yosys
# models of the fabric cells and our DP16KD model
library=$(yosys-config --datdir)/ecp5
{
  echo '(* blackbox *)'
  sed -n '/^module DP16KD(/,/^endmodule/p' "$library/cells_sim.v"
} > "$build/dp16kd_blackbox.v"
printf '`include "common_sim.vh"\n`include "ccu2c_sim.vh"\n' > "$build/fabric_cells.v"
for shape in "cx_sram_1r1w 36 4096 0 0" "cx_sram_2p_2clk 64 1024 1 1" "cx_sram_1r1w 18 4096 1 0" \
    "cx_sram_1r1w 256 64 0 0" "cx_sram_2p_2clk 72 512 1 1"; do
  read -r module width depth output_register two_clocks <<< "$shape"
  name=netlist_${module}_${width}x${depth}
  if ! yosys -q -l "$build/$name.yosys.log" -p "read_slang -v $build/dp16kd_blackbox.v -v $library/cells_bb.v \
      rtl/ecp5/cx_sram_2p_2clk.sv rtl/ecp5/cx_sram_1r1w.sv --top $module -G WIDTH=$width -G DEPTH=$depth \
      -G OUTPUT_REGISTER=$output_register; synth_ecp5 -top $module; write_verilog -noattr $build/$name.v" \
      > /dev/null 2>&1; then
    fail "$name does not synthesize, see $build/$name.yosys.log"
    continue
  fi
  if build_verilator "$name" sram_netlist_tb -Wno-lint -Wno-style -Wno-SPECIFYIGN -I"$library" +define+NETLIST \
      +define+ECP5_MAPPING +define+NETLIST_WIDTH=$width +define+NETLIST_DEPTH=$depth \
      +define+NETLIST_OUTPUT_REGISTER=$output_register +define+NETLIST_TWO_CLOCKS=$two_clocks \
      "$build/fabric_cells.v" "$build/$name.v" tb/ecp5/DP16KD.sv tb/ecp5/PDPW16KD.sv tb/ecp5/test/sram_tb.sv; then
    expect_pass "verilator netlist of $module ${width}x$depth" "$build/$name.log" "$build/$name/$name" +ecp5_seed=1
  fi
done

# Icarus, with the largest memory left out of the ECP5 run for time
if build_icarus models_icarus ecp5_models_tb $models tb/ecp5/test/ecp5_models_tb.sv; then
  expect_pass "icarus models seed 1" "$build/models_icarus_1.log" vvp -n "$build/models_icarus.vvp" +ecp5_seed=1
  expect_catch "icarus ODDRX2F inputs reversed" "$build/models_icarus_oddr_order.log" \
    "oddr_d0_first iddr_q0_first" vvp -n "$build/models_icarus.vvp" +fault=oddr_order
fi

if build_icarus sram_generic_icarus sram_tb $generic_memories tb/ecp5/test/sram_tb.sv; then
  expect_pass "icarus generic memories" "$build/sram_generic_icarus.log" vvp -n "$build/sram_generic_icarus.vvp"
fi

if build_icarus sram_ecp5_icarus sram_tb -DECP5_MAPPING -DSHORT_SUITE $ecp5_memories tb/ecp5/test/sram_tb.sv; then
  expect_pass "icarus ECP5 memories without the full trace" "$build/sram_ecp5_icarus.log" \
    vvp -n "$build/sram_ecp5_icarus.vvp" +ecp5_seed=1
fi

if build_icarus pdpw16kd_icarus pdpw16kd_tb tb/ecp5/PDPW16KD.sv tb/ecp5/test/pdpw16kd_tb.sv; then
  expect_pass "icarus PDPW16KD model" "$build/pdpw16kd_icarus.log" vvp -n "$build/pdpw16kd_icarus.vvp" +ecp5_seed=1
fi

if build_icarus cells_generic_icarus cells_tb $generic_cells tb/ecp5/test/cells_tb.sv; then
  expect_pass "icarus generic cells" "$build/cells_generic_icarus.log" vvp -n "$build/cells_generic_icarus.vvp"
fi

if build_icarus cells_ecp5_icarus cells_tb -DECP5_MAPPING $ecp5_cells tb/ecp5/test/cells_tb.sv; then
  expect_pass "icarus ECP5 cells" "$build/cells_ecp5_icarus.log" vvp -n "$build/cells_ecp5_icarus.vvp" +ecp5_seed=1
fi

echo "ecp5_tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
