#!/usr/bin/env bash
# Verilator lint (-Wall) of the core on the generic cells and of the FPGA top level on the ECP5 wrappers, with
# the waivers in flow/lint.vlt. Any other warning fails.
#   flow/lint.sh                 lint the design
#   flow/lint.sh <file.sv> <top> lint one extra file alone (the planted-fault case in tests/cases)
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

packages="rtl/core/cx_pkg.sv rtl/link/cx_link_pkg.sv"
design=$(ls rtl/core/*.sv rtl/link/*.sv rtl/sdram/*.sv rtl/host/*.sv | grep -v '_pkg\.sv$')
options="--lint-only -Wall --timing --timescale-override 1ns/1ps flow/lint.vlt"

if [ $# -eq 2 ]; then
  verilator $options --top-module "$2" "$1"
  exit
fi

echo "lint: cx_core on the generic cells"
verilator $options --top-module cx_core rtl/cells/*.sv $packages $design

echo "lint: cx_top on the ECP5 wrappers and the behavioural primitive models"
verilator $options --top-module cx_top -Itb/ecp5 tb/ecp5/*.sv tb/top/IDDRX1F.sv tb/top/ODDRX1F.sv \
    rtl/ecp5/cx_sram_*.sv rtl/ecp5/cx_clock_*.sv rtl/ecp5/cx_sync.sv rtl/ecp5/cx_reset_sync.sv \
    $packages $design rtl/ecp5/cx_clocking.sv rtl/ecp5/cx_link_io.sv rtl/top/cx_top.sv
echo "lint: clean"
