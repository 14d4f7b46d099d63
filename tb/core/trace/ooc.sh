#!/usr/bin/env bash
# Out-of-context synthesis, placement and timing of cx_trace: core_clk at 67 MHz, the eth_clk read side at 167 MHz
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL:-$root/rtl/core}
seed=${SEED:-1}
build=${BUILD:-$root/build/trace/ooc}
mkdir -p "$build"

# DP16KD is declared only in the yosys simulation library, so that one module is taken as a black box
library=$(yosys-config --datdir)/ecp5
{
  echo '(* blackbox *)'
  sed -n '/^module DP16KD(/,/^endmodule/p' "$library/cells_sim.v"
} > "$build/dp16kd_blackbox.v"

yosys -q -l "$build/synth.log" -p "
  read_slang -DSYNTHESIS -v $build/dp16kd_blackbox.v -v $library/cells_bb.v \
    $root/rtl/ecp5/cx_sram_2p_2clk.sv $root/rtl/ecp5/cx_sync.sv $rtl/cx_trace.sv --top cx_trace
  synth_ecp5 -top cx_trace -json $build/cx_trace.json
  tee -o $build/stat.txt stat"

cat > "$build/clocks.py" <<'CLOCKS'
ctx.addClock("clock", 67)
ctx.addClock("read_clock", 167)
CLOCKS

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json "$build/cx_trace.json" --pre-pack "$build/clocks.py" --seed "$seed" \
  --report "$build/report_seed$seed.json" --log "$build/pnr_seed$seed.log"

# Utilization and the routed figure of each clock; a missing line fails the run
grep -E "^Info:\s+(TRELLIS_FF|TRELLIS_COMB|TRELLIS_RAMW|DP16KD):" "$build/pnr_seed$seed.log" | sed "s/Info: *//"
: > "$build/fmax.txt"
for clock in clock read_clock; do
  grep -E "Max frequency for clock +'$clock'" "$build/pnr_seed$seed.log" | tail -1 | sed 's/Info: *//' \
    >> "$build/fmax.txt"
done
cat "$build/fmax.txt"
[ "$(grep -c PASS "$build/fmax.txt")" -eq 2 ]
