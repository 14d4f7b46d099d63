#!/usr/bin/env bash
# Out-of-context synthesis, placement and timing of one directory bank (or the memory arbiter) at 67 MHz
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
unit=${1:-cx_dir_bank}
rtl=${RTL:-$root/rtl/core}
seed=${SEED:-1}
build=${BUILD:-$root/build/bank/ooc}/$unit
mkdir -p "$build"

# DP16KD is declared only in the yosys simulation library, so that one module is copied out as a black box
library=$(yosys-config --datdir)/ecp5
{
  echo '(* blackbox *)'
  sed -n '/^module DP16KD(/,/^endmodule/p' "$library/cells_sim.v"
} > "$build/dp16kd_blackbox.v"

sources="$root/rtl/ecp5/cx_sram_2p_2clk.sv $root/rtl/ecp5/cx_sram_1r1w.sv $root/rtl/core/cx_pkg.sv"
case $unit in
  cx_dir_bank)       sources="$sources $root/rtl/core/cx_secded36.sv $rtl/cx_dir_fifo.sv $rtl/cx_dir_bank.sv" ;;
  cx_memory_arbiter) sources="$sources $rtl/cx_memory_arbiter.sv" ;;
  ooc_dir_bank)      sources="$sources $root/rtl/core/cx_secded36.sv $rtl/cx_dir_fifo.sv $rtl/cx_dir_bank.sv"
                     sources="$sources $root/tb/core/bank/ooc_dir_bank.sv" ;;
  *) echo "ooc.sh: unknown unit $unit" >&2; exit 1 ;;
esac

start=$(date +%s)
yosys -q -l "$build/synth.log" -p "
  read_slang -DSYNTHESIS -v $build/dp16kd_blackbox.v -v $library/cells_bb.v $sources --top $unit
  synth_ecp5 -nowidelut -top $unit -json $build/$unit.json
  tee -o $build/stat.txt stat"

# core_clk a third above 50 MHz
echo 'ctx.addClock("clock", 67)' > "$build/clocks.py"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json "$build/$unit.json" --pre-pack "$build/clocks.py" --seed "$seed" \
  --report "$build/report_seed$seed.json" --log "$build/pnr_seed$seed.log" > /dev/null 2>&1
echo "$unit seed $seed, $(( $(date +%s) - start )) s"
grep -E "^Info:\s+(TRELLIS_FF|TRELLIS_COMB|TRELLIS_RAMW|DP16KD):" "$build/pnr_seed$seed.log" | sed "s/Info: *//"
grep "Max frequency" "$build/pnr_seed$seed.log" | tail -1 | sed 's/Info: *//'
