#!/usr/bin/env bash
# Out-of-context synthesis, placement and timing of the SDRAM subsystem (bridge and controller), sdram_clk at
# 167 MHz and core_clk at 67 MHz, on several seeds side by side
#   SEEDS="1 2 3"  seeds to place and route
#   PARALLEL=<n>   nextpnr runs at once, one core each (default: every seed)
#   BUILD=<dir>    results (default build/sdram/ooc_subsystem)
#   RTL=<dir>      SDRAM sources to time (default rtl/sdram)
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL:-$root/rtl/sdram}
seeds=${SEEDS:-1 2 3}
build=${BUILD:-$root/build/sdram/ooc_subsystem}
mkdir -p "$build"

# DP16KD is declared only in the yosys simulation library, so that one module is copied out as a black box
library=$(yosys-config --datdir)/ecp5
{
  echo '(* blackbox *)'
  sed -n '/^module DP16KD(/,/^endmodule/p' "$library/cells_sim.v"
} > "$build/dp16kd_blackbox.v"

# same options as the top-level flow
start=$(date +%s)
yosys -q -l "$build/synth.log" -p "
  read_slang -DSYNTHESIS -v $build/dp16kd_blackbox.v -v $library/cells_bb.v \
    $root/rtl/ecp5/cx_sram_2p_2clk.sv $root/rtl/ecp5/cx_sync.sv $root/rtl/ecp5/cx_reset_sync.sv \
    $root/rtl/core/cx_secded72.sv $rtl/cx_sdram_map.sv $rtl/cx_sdram_fifo.sv \
    $rtl/cx_sdram_ctrl.sv $rtl/cx_sdram_bridge.sv $rtl/cx_sdram.sv --top cx_sdram
  synth_ecp5 -nowidelut -top cx_sdram -json $build/cx_sdram.json
  tee -o $build/stat.txt stat"
echo "synthesis, $(( $(date +%s) - start )) s"

cat > "$build/clocks.py" <<CLOCKS
ctx.addClock("sdram_clk", 167)
ctx.addClock("core_clk", 67)
CLOCKS

status=0
pids=()
for seed in $seeds; do
  while [ "$(jobs -rp | wc -l)" -ge "${PARALLEL:-99}" ]; do wait -n || true; done
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --json "$build/cx_sdram.json" --pre-pack "$build/clocks.py" --seed "$seed" \
    --report "$build/report_seed$seed.json" --log "$build/pnr_seed$seed.log" > /dev/null 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
echo "place and route, $(( $(date +%s) - start )) s"

# a seed without its figures fails the run
grep -E "^Info:\s+(TRELLIS_FF|TRELLIS_COMB|TRELLIS_RAMW|DP16KD):" "$build/pnr_seed${seeds%% *}.log" | sed "s/Info: *//"
for seed in $seeds; do
  sdram=$(grep "Max frequency for clock.*sdram_clk" "$build/pnr_seed$seed.log" | tail -1 | sed 's/.*: *//')
  core=$(grep "Max frequency for clock.*core_clk" "$build/pnr_seed$seed.log" | tail -1 | sed 's/.*: *//')
  echo "seed $seed: sdram_clk ${sdram:-missing}, core_clk ${core:-missing}"
  if [ -z "$sdram" ] || [ -z "$core" ] || [[ "$sdram" == *FAIL* ]] || [[ "$core" == *FAIL* ]]; then status=1; fi
done
exit $status
