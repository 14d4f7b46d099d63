#!/usr/bin/env bash
# Synthesizes each ECP5 cell wrapper with yosys and checks what it maps to.
#
# Usage: scripts/check_cells.sh [MODULE:WIDTH:DEPTH:OUTPUT_REGISTER:BLOCKS:DATA_WIDTH ...]
# With arguments, only the given memory cases are checked.
set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$repo/build/cells}/check
mkdir -p "$build"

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

finish() {
  echo "check_cells: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

if ! command -v yosys >/dev/null || ! command -v yosys-config >/dev/null; then
  fail "yosys is not installed"
  finish
fi

if ! bash "$repo/flow/dp16kd_blackbox.sh" "$build/dp16kd_blackbox.v"; then
  fail "no DP16KD declaration from flow/dp16kd_blackbox.sh"
  finish
fi
library=$(yosys-config --datdir)/ecp5

# Fabric cells must never drive a clock pin of a block RAM, flop, clock
# buffer or PLL.
fabric='t:LUT4 t:TRELLIS_FF %u t:CCU2C %u t:L6MUX21 %u t:PFUMX %u t:TRELLIS_DPR16X4 %u'
clock_check="select -set clocked t:DP16KD t:PDPW16KD %u t:TRELLIS_FF %u t:DCCA %u t:EHXPLLL %u;
  select -set clock_nets @clocked %ci1:+[CLKA,CLKB,CLKW,CLKR,CLK,CLKI] @clocked %d;
  select -set clock_drivers @clock_nets %ci1 @clock_nets %d;
  select -assert-none @clock_drivers $fabric %i"

# Runs yosys on one top with the given parameters and checks.
synthesize() {
  local name=$1 top=$2 parameters=$3 checks=$4 sources=$5
  local log=$build/$name.log
  if yosys -q -l "$log" -p "read_slang -v $build/dp16kd_blackbox.v -v $library/cells_bb.v $sources \
      --top $top $parameters; synth_ecp5 -top $top; stat; $checks" >/dev/null 2>&1; then
    pass "$name"
  else
    fail "$name: $(grep -m1 -E 'ERROR|Assertion' "$log" || echo "yosys failed, see $log")"
  fi
}

# Memory: exact block count, one DP16KD data width or PDPW16KD for a data
# width of 36, output registers as asked, no LUT RAM and no fabric on any
# clock.
check_memory() {
  local module=$1 width=$2 depth=$3 output_register=$4 blocks=$5 data_width=$6
  local regmode=NOREG blocks_check
  [ "$output_register" = 1 ] && regmode=OUTREG
  if [ "$data_width" = 36 ]; then
    blocks_check="select -assert-count $blocks t:PDPW16KD; select -assert-none t:DP16KD;
     select -assert-count $blocks t:PDPW16KD r:DATA_WIDTH_W=36 %i r:DATA_WIDTH_R=36 %i;
     select -assert-count $blocks t:PDPW16KD r:REGMODE=$regmode %i r:GSR=DISABLED %i r:RESETMODE=SYNC %i"
  else
    blocks_check="select -assert-count $blocks t:DP16KD; select -assert-none t:PDPW16KD;
     select -assert-count $blocks t:DP16KD r:DATA_WIDTH_A=$data_width %i r:DATA_WIDTH_B=$data_width %i;
     select -assert-count $blocks t:DP16KD r:REGMODE_B=$regmode %i r:GSR=DISABLED %i r:RESETMODE=SYNC %i"
  fi
  synthesize "${module}_${width}x${depth}_reg${output_register}_${blocks}_blocks" "$module" \
    "-G WIDTH=$width -G DEPTH=$depth -G OUTPUT_REGISTER=$output_register" \
    "$blocks_check;
     select -assert-none t:TRELLIS_DPR16X4 t:\$mem* %u;
     $clock_check" \
    "$repo/rtl/ecp5/cx_sram_2p_2clk.sv $repo/rtl/ecp5/cx_sram_1r1w.sv"
}

if [ $# -gt 0 ]; then
  for case in "$@"; do
    IFS=: read -r module width depth output_register blocks data_width <<< "$case"
    if [ -z "$data_width" ]; then
      fail "bad case $case"
      continue
    fi
    check_memory "$module" "$width" "$depth" "$output_register" "$blocks" "$data_width"
  done
  finish
fi

# Memories of the design: directory bank, trace (one slice and full size),
# replay buffer, scheduler calendar, a deeper registered memory, directory
# payload without its check bits, and a small odd shape.
check_memory cx_sram_1r1w    36 4096 0 8  9
check_memory cx_sram_2p_2clk 72 2048 0 8  9
check_memory cx_sram_2p_2clk 72 8192 0 32 9
check_memory cx_sram_2p_2clk 64 1024 1 4  18
check_memory cx_sram_1r1w    64 1024 1 4  18
check_memory cx_sram_1r1w    18 1024 1 1  18
check_memory cx_sram_1r1w    18 4096 1 4  9
check_memory cx_sram_1r1w    29 4096 0 8  4
check_memory cx_sram_1r1w    5  100  0 1  18

# Wide memories of at most 512 words on PDPW16KD: the unpacker's RwD store,
# the schedulers' read buffer, the SDRAM bridge's response, command and data
# FIFOs, and a registered shape. The scheduler entries tie at two blocks and
# stay on DP16KD.
check_memory cx_sram_1r1w    256 64  0 8 36
check_memory cx_sram_1r1w    128 512 0 4 36
check_memory cx_sram_2p_2clk 72  512 0 2 36
check_memory cx_sram_2p_2clk 38  512 0 2 36
check_memory cx_sram_2p_2clk 36  512 0 1 36
check_memory cx_sram_1r1w    72  512 1 2 36
check_memory cx_sram_1r1w    36  1024 0 2 18

# Clock gate: one DCCA and nothing else
synthesize cx_clock_gate cx_clock_gate "" \
  "select -assert-count 1 t:DCCA; select -assert-count 0 t:LUT4 t:TRELLIS_FF %u; $clock_check" \
  "$repo/rtl/ecp5/cx_clock_gate.sv"

# Divider: one PLL whose output leaves without fabric in its path
synthesize cx_clock_divider_150_by_3 cx_clock_divider "-G DIVIDE=3 -G INPUT_FREQUENCY_KHZ=150000" \
  "select -assert-count 1 t:EHXPLLL r:CLKI_DIV=3 %i r:CLKOP_DIV=12 %i;
   select -assert-count 1 t:EHXPLLL a:FREQUENCY_PIN_CLKI=150.000 %i a:FREQUENCY_PIN_CLKOP=50.000 %i;
   select -assert-none w:clock_out %ci1 w:clock_out %d $fabric %i;
   $clock_check" \
  "$repo/rtl/ecp5/cx_clock_divider.sv"

# Synchronizers: two chains on one signal must stay two chains.
cat > "$build/sync_pair.sv" <<'EOF'
module sync_pair (input logic clock, input logic [2:0] data_in, output logic [2:0] first, output logic [2:0] second,
                  input logic reset_in_n, output logic [1:0] reset_out_n);
  cx_sync #(.WIDTH (3), .STAGES (2)) sync_first (.clock (clock), .data_in (data_in), .data_out (first));
  cx_sync #(.WIDTH (3), .STAGES (2)) sync_second (.clock (clock), .data_in (data_in), .data_out (second));
  cx_reset_sync #(.STAGES (3)) reset_first (.clock (clock), .reset_in_n (reset_in_n), .reset_out_n (reset_out_n[0]));
  cx_reset_sync #(.STAGES (3)) reset_second (.clock (clock), .reset_in_n (reset_in_n), .reset_out_n (reset_out_n[1]));
endmodule
EOF
synthesize sync_pair sync_pair "" \
  "select -assert-count 18 t:TRELLIS_FF; select -assert-count 6 t:TRELLIS_FF r:SRMODE=ASYNC %i; $clock_check" \
  "$repo/rtl/ecp5/cx_sync.sv $repo/rtl/ecp5/cx_reset_sync.sv $build/sync_pair.sv"

finish
