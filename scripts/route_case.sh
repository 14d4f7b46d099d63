#!/usr/bin/env bash
# Synthesize, place and route one small test design of tests/cases, writing its routed JSON and SDF
#   route_case.sh <name> <build folder>    (tests/cases/<name>.v and <name>.lpf)
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
name=$1
mkdir -p "$2"
build=$(cd "$2" && pwd)

# Read from the top of the tree, so that the source locations in the netlist start with tests/cases
cd "$root"
yosys -q -l "$build/$name.yosys.log" -p "read_verilog tests/cases/$name.v; synth_ecp5 -top $name -json $build/$name.json"

# The planted cases are expected to fail timing, so the run must still write its results
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --json "$build/$name.json" \
    --lpf "tests/cases/$name.lpf" \
    --seed 1 \
    --timing-allow-fail \
    --write "$build/$name.routed.json" \
    --sdf "$build/$name.sdf" \
    --log "$build/$name.log" > "$build/$name.out" 2>&1
