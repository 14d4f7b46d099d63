#!/usr/bin/env bash
# Whole-design layout on several seeds side by side: one synthesis, then flow/pnr.sh and the timing sign-off for
# each seed in a folder of its own.
#   DIR=<folder>     where the seeds go (default build/layout); each seed writes DIR/seed<n>
#   SEEDS="1 2 3 4"  the seeds; nextpnr runs on one core, so each seed takes one
#   SYNTH=0          take DIR/cx_top.json from an earlier synthesis instead of running flow/synth.tcl
#   ALLOW_FAIL=1     let each seed finish and report although a clock fails
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
dir=$(mkdir -p "${DIR:-$root/build/layout}" && cd "${DIR:-$root/build/layout}" && pwd)
seeds=${SEEDS:-1 2 3 4}

if [ "${SYNTH:-1}" != 0 ]; then
    (cd "$root" && yosys -q -c flow/synth.tcl) > "$dir/synth.log" 2>&1
    cp "$root/build/top/cx_top.json" "$root/build/top/synth_stat.txt" "$dir/"
fi
test -s "$dir/cx_top.json"

# Each seed's place and route, then its hold and crossing checks; a seed that fails does not stop the others
status=0
pids=()
for seed in $seeds; do
    mkdir -p "$dir/seed$seed"
    ln -sfn ../cx_top.json "$dir/seed$seed/cx_top.json"
    (
        RUN="$dir/seed$seed" SEED=$seed bash "$root/flow/pnr.sh" > "$dir/seed$seed/pnr.out" 2>&1
        make -C "$root" --no-print-directory timing-signoff RUN="$dir/seed$seed" SEED=$seed \
            > "$dir/seed$seed/signoff.out" 2>&1
    ) &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done

for seed in $seeds; do
    echo "seed $seed"
    grep "Max frequency for clock" "$dir/seed$seed/pnr_seed$seed.log" | tail -n 6 || status=1
    tail -n 3 "$dir/seed$seed/signoff.out" || status=1
done
exit $status
