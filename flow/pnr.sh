#!/usr/bin/env bash
# Place, route and pack the FPGA top level after flow/synth.tcl.
#   SEED=<n>     another seed (the committed seed is 1)
#   RUN=<dir>    take cx_top.json from <dir> and write the results there (default build/top), so that several
#                seeds or syntheses can run side by side
#   ALLOW_FAIL=1 let an exploratory run finish and write its report although a clock fails; a release run
#                never sets it
#   FLOORPLAN=1  place the link, SDRAM and host-port units in the regions of flow/floorplan.py
#   FLOORPLAN_REGIONS=sdram,...  with FLOORPLAN=1, only the named regions
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=${RUN:-$root/build/top}
seed=${SEED:-1}

if [ "${FLOORPLAN:-0}" = 1 ]; then
    # The floorplan script runs pack, placement, the moves into the regions, a refining placement and the
    # route itself (flow/floorplan.py says why). nextpnr writes no textual configuration after a script, so
    # the routed design is read back once to write it.
    FLOW_DIR="$root/flow" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
        --json "$build/cx_top.json" \
        --lpf "$root/constraints/cx_top.lpf" \
        --seed "$seed" \
        ${ALLOW_FAIL:+--timing-allow-fail} \
        --run "$root/flow/floorplan.py" \
        --report "$build/cx_top_seed$seed.report.json" \
        --detailed-timing-report \
        --write "$build/cx_top_seed$seed.routed.json" \
        --sdf "$build/cx_top_seed$seed.sdf" \
        --log "$build/pnr_seed$seed.log"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
        --json "$build/cx_top_seed$seed.routed.json" \
        --lpf "$root/constraints/cx_top.lpf" \
        --no-pack --no-place --no-route \
        --textcfg "$build/cx_top_seed$seed.config" \
        --log "$build/pnr_seed${seed}_config.log"
    python3 "$root/scripts/floorplan_check.py" "$build/cx_top_seed$seed.routed.json"
else
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
        --json "$build/cx_top.json" \
        --lpf "$root/constraints/cx_top.lpf" \
        --seed "$seed" \
        ${ALLOW_FAIL:+--timing-allow-fail} \
        --pre-place "$root/flow/place_detectors.py" \
        --textcfg "$build/cx_top_seed$seed.config" \
        --report "$build/cx_top_seed$seed.report.json" \
        --detailed-timing-report \
        --write "$build/cx_top_seed$seed.routed.json" \
        --sdf "$build/cx_top_seed$seed.sdf" \
        --log "$build/pnr_seed$seed.log"
fi

python3 "$root/scripts/placement_png.py" "$build/cx_top_seed$seed.routed.json" "$build/placement_seed$seed.png"

ecppack --input "$build/cx_top_seed$seed.config" --bit "$build/cx_top_seed$seed.bit"
