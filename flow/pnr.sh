#!/usr/bin/env bash
# Place, route and pack the FPGA top level after flow/synth.tcl.
#   SEED=<n>     another seed (the committed seed is 1)
#   RUN=<dir>    take cx_top.json from <dir> and write the results there (default build/top), so that several
#                seeds or syntheses can run side by side
#   ALLOW_FAIL=1 let an exploratory run finish and write its report although a clock fails; a release run
#                never sets it
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=${RUN:-$root/build/top}
seed=${SEED:-1}

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --json "$build/cx_top.json" \
    --lpf "$root/constraints/cx_top.lpf" \
    --seed "$seed" \
    ${ALLOW_FAIL:+--timing-allow-fail} \
    --textcfg "$build/cx_top_seed$seed.config" \
    --report "$build/cx_top_seed$seed.report.json" \
    --detailed-timing-report \
    --write "$build/cx_top_seed$seed.routed.json" \
    --sdf "$build/cx_top_seed$seed.sdf" \
    --log "$build/pnr_seed$seed.log"

python3 "$root/scripts/placement_png.py" "$build/cx_top_seed$seed.routed.json" "$build/placement_seed$seed.png"

ecppack --input "$build/cx_top_seed$seed.config" --bit "$build/cx_top_seed$seed.bit"
