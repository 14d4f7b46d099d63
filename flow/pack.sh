#!/usr/bin/env bash
# Pack the synthesized top level for the device without placing it, as CI does
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/top

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --json "$build/cx_top.json" \
    --lpf "$root/constraints/cx_top.lpf" \
    --pack-only \
    --write "$build/cx_top_packed.json" \
    --log "$build/pack.log"
