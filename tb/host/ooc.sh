#!/usr/bin/env bash
# Out-of-context synthesis, placement and timing of the host port with eth_clk at 200 MHz and eth_rx_clk at 167 MHz
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL:-$root/rtl/host}
seed=${SEED:-1}
build=${BUILD:-$root/build/host/ooc}
mkdir -p "$build"

# DP16KD is declared only in the yosys simulation library, so that one module is copied out as a black box
library=$(yosys-config --datdir)/ecp5
{
  echo '(* blackbox *)'
  sed -n '/^module DP16KD(/,/^endmodule/p' "$library/cells_sim.v"
} > "$build/dp16kd_blackbox.v"

# The top-level flow synthesizes with -nowidelut, so the unit is timed the same way unless told otherwise
synth_options=${SYNTH_OPTIONS--nowidelut}

start=$(date +%s)
yosys -q -l "$build/synth.log" -p "
  read_slang -DSYNTHESIS $build/dp16kd_blackbox.v -v $library/cells_bb.v \
    $root/rtl/ecp5/cx_sram_2p_2clk.sv $root/rtl/ecp5/cx_sram_1r1w.sv $root/rtl/ecp5/cx_sync.sv \
    $rtl/cx_host_crc32.sv $rtl/cx_host_mac_rx.sv $rtl/cx_host_parser.sv $rtl/cx_host_registers.sv \
    $rtl/cx_host_transport.sv $rtl/cx_host_mac_tx.sv $rtl/cx_host_trace_stream.sv $rtl/cx_host_port.sv \
    $rtl/cx_register_bridge_core.sv $root/tb/host/ooc_host_port.sv --top ooc_host_port
  synth_ecp5 $synth_options -top ooc_host_port -json $build/ooc_host_port.json
  tee -o $build/stat.txt stat"

# eth_rx_clk a third above 125 MHz and core_clk a third above 50 MHz. eth_clk gets 60 % in hand, because its
# paths in the whole design spread over the device and came out about a third slower than out of context.
cat > "$build/clocks.py" <<CLOCKS
ctx.addClock("eth_clk", 200)
ctx.addClock("eth_rx_clk", 167)
ctx.addClock("core_clk", 67)
CLOCKS

status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json "$build/ooc_host_port.json" --pre-pack "$build/clocks.py" --seed "$seed" \
  --report "$build/report_seed$seed.json" --log "$build/pnr_seed$seed.log" > /dev/null 2>&1 || status=$?
echo "ooc_host_port seed $seed, $(( $(date +%s) - start )) s"
grep -E "^Info:\s+(TRELLIS_FF|TRELLIS_COMB|TRELLIS_RAMW|DP16KD):" "$build/pnr_seed$seed.log" | sed "s/Info: *//"
grep "Max frequency" "$build/pnr_seed$seed.log" | tail -3 | sed 's/Info: *//'
exit $status
