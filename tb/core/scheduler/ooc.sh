#!/usr/bin/env bash
# Out-of-context synthesis, placement and timing at 67 MHz of one scheduler, or of the shared read buffer
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
unit=${1:-cx_scheduler}
rtl=${RTL:-$root/rtl/core}
seed=${SEED:-1}
build=${BUILD:-$root/build/scheduler/ooc}/$unit
mkdir -p "$build"

# DP16KD is declared only in the yosys simulation library, so one module is copied out as a black box
library=$(yosys-config --datdir)/ecp5
{
  echo '(* blackbox *)'
  sed -n '/^module DP16KD(/,/^endmodule/p' "$library/cells_sim.v"
} > "$build/dp16kd_blackbox.v"

yosys -q -l "$build/synth.log" -p "
  read_slang -DSYNTHESIS $build/dp16kd_blackbox.v -v $library/cells_bb.v \
    $root/rtl/ecp5/cx_sram_2p_2clk.sv $root/rtl/ecp5/cx_sram_1r1w.sv $root/rtl/core/cx_pkg.sv \
    $rtl/cx_scheduler_list.sv $rtl/cx_scheduler_buffer.sv $rtl/cx_scheduler.sv --top $unit
  synth_ecp5 -top $unit -json $build/$unit.json
  tee -o $build/stat.txt stat"

# core_clk a third above 50 MHz
echo 'ctx.addClock("clock", 67)' > "$build/clocks.py"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json "$build/$unit.json" --pre-pack "$build/clocks.py" --seed "$seed" \
  --report "$build/report_seed$seed.json" --log "$build/pnr_seed$seed.log"
grep -E "^Info:\s+(TRELLIS_FF|TRELLIS_COMB|TRELLIS_RAMW|DP16KD):" "$build/pnr_seed$seed.log" | sed "s/Info: *//"
grep "Max frequency" "$build/pnr_seed$seed.log" | tail -1 | sed 's/Info: *//'
