#!/usr/bin/env bash
# Out-of-context synthesis, placement and timing of the flit link alone
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/link/ooc}
rtl=${RTL:-$root/rtl/link}
mkdir -p "$build"
seed=${SEED:-1}

# SYNTH=0 places another seed on the last netlist
if [ "${SYNTH:-1}" != 0 ]; then

# DP16KD is declared only in the yosys simulation library, so one module is copied out as a black box
library=$(yosys-config --datdir)/ecp5
{
  echo '(* blackbox *)'
  sed -n '/^module DP16KD(/,/^endmodule/p' "$library/cells_sim.v"
} > "$build/dp16kd_blackbox.v"
yosys -q -l "$build/synth.log" -p "
  read_slang -DSYNTHESIS -v $build/dp16kd_blackbox.v -v $library/cells_bb.v \
    $root/rtl/ecp5/cx_sram_2p_2clk.sv $root/rtl/ecp5/cx_sram_1r1w.sv $root/rtl/ecp5/cx_reset_sync.sv \
    $rtl/cx_link_pkg.sv $rtl/cx_link_beat.sv $rtl/cx_link_delay_line.sv $rtl/cx_link_crc_data.sv \
    $rtl/cx_link_rx_lane.sv $rtl/cx_link_rx.sv $rtl/cx_link_rx_core.sv \
    $rtl/cx_link_control.sv $rtl/cx_link_tx_core.sv $rtl/cx_link_tx.sv \
    $rtl/cx_link.sv --top cx_link
  synth_ecp5 -top cx_link -json $build/cx_link.json
  tee -o $build/stat.txt stat"

# An undriven net is an implicit wire from a misplaced declaration, which simulation may not show
if grep -q "has no driver" "$build/synth.log"; then
  grep "has no driver" "$build/synth.log" | head -5
  exit 1
fi

fi

# Link clocks a third above 150 MHz, the core clock a third above 50 MHz
cat > "$build/clocks.py" <<'PY'
ctx.addClock("rx_sclk", 200)
ctx.addClock("tx_sclk", 200)
ctx.addClock("core_clk", 67)
PY

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json "$build/cx_link.json" --pre-pack "$build/clocks.py" --seed "$seed" \
  --report "$build/report_seed$seed.json" --log "$build/pnr_seed$seed.log"
grep -A4 "Max frequency" "$build/pnr_seed$seed.log" | tail -5
