#!/bin/bash
# Plants one fault at a time in copies of the SDRAM sources and expects the named check to fail on it.
# Usage: check_fails.sh [fault name ...]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/sdram}/mutants
jobs=${JOBS:-4}
mkdir -p "$build"

cells="rtl/cells/cx_sync.sv rtl/cells/cx_reset_sync.sv rtl/cells/cx_sram_2p_2clk.sv"
sdram="rtl/core/cx_secded72.sv rtl/sdram/cx_sdram_map.sv rtl/sdram/cx_sdram_fifo.sv rtl/sdram/cx_sdram_ctrl.sv
       rtl/sdram/cx_sdram_bridge.sv rtl/sdram/cx_sdram.sv"

# name | bench | file to change or - | sed expression or - | verilator options or - | run arguments | expected message
faults=(
  "trcd_short|sdram|-|-|-GT_RCD_PS=10000|+test=errors|tRCD violated"
  "trp_short|sdram|-|-|-GT_RP_PS=10000|+test=errors|not idle (tRP)"
  "twr_short|sdram|-|-|-GT_WR_PS=0|+test=errors|not idle (tRP)"
  "turnaround_short|sdram|-|-|-GTURNAROUND_CYCLES=4|+test=errors|WRITE too soon after READ"
  "refresh_late|sdram|-|-|-GREFRESH_SLACK_CYCLES=-200|+test=random +operations=400|exceeds tREFI"
  "init_refreshes|sdram|-|-|-GINIT_REFRESHES=1|+test=errors|too few REFRESH commands"
  "power_up_short|sdram|-|-|-GPOWER_UP_SHORTFALL_PS=500000|+test=errors|before the power-up delay"
  "capture_late|sdram|-|-|-GCAPTURE_DELAY=5|+test=errors|FAIL data word"
  "throughput_bar|sdram|-|-|-|+test=throughput +share=25 +operations=4000 +require=6000000|below the required"
  "stage_sweep|sdram|-|-|-|+test=sdram_reset +sweep=2|no drain started with a read in"
  "poison_dropped|sdram|rtl/sdram/cx_sdram_ctrl.sv|s/merge_poison <= fixed_uncorrectable \&\& (write_byte_enable != 8'hFF);/merge_poison <= 1'b0;/|-|+test=errors|FAIL poison 0"
  "last_column_stolen|sdram|rtl/sdram/cx_sdram_ctrl.sv|s/(cur_index <= 5'd15) \&\&/(cur_index <= 5'd16) \&\&/|-|+test=random +operations=400|last column of the current operation did not issue"
  "check_columns_swapped|sdram|rtl/sdram/cx_sdram_ctrl.sv|s/cur_index_dq\[0\] ? check_bytes\[7:4\] : check_bytes\[3:0\]/cur_index_dq[0] ? check_bytes[3:0] : check_bytes[7:4]/;s/offset == 5'd16) check_low/offset == 5'd16) check_high/;s/offset == 5'd17) check_high/offset == 5'd17) check_low/|-|+test=errors|FAIL poison 1"
  "response_in_core_reset|sdram|rtl/sdram/cx_sdram_bridge.sv|s/assembled       <= !discard \&\& core_reset_n;/assembled       <= 1'b1;/;s/assign response_valid = assembled \&\& core_reset_n;/assign response_valid = assembled;/|-|+test=core_reset|FAIL response"
  "drain_not_waited|sdram|rtl/sdram/cx_sdram_bridge.sv|s/(command_count == '0) \&\& controller_idle/1'b1/|-|+test=sdram_reset +timeout_us=3000|FAIL"
  "counter_snapshot|sdram|rtl/sdram/cx_sdram_bridge.sv|s/snapshot_seen\[c\] <= snapshot\[c\];/snapshot_seen[c] <= '0;/|-|+test=errors|FAIL errors: corrected words"
  "secded_columns|secded|rtl/core/cx_secded72.sv|s/== 5 \&\& index < 64/== 6 \&\& index < 64/|-||FAIL 72 column"
  "map_divider|map|rtl/sdram/cx_sdram_map.sv|s/+ (dividend << 1) + dividend/+ dividend/|-||FAIL line"
  "fifo_binary_pointer|fifo|rtl/sdram/cx_sdram_fifo.sv|s/return binary ^ (binary >> 1);/return binary;/g;s/binary\[i\] = binary\[i+1\] ^ gray\[i\];/binary[i] = gray[i];/g|-GWRITE_STEP=3 -GWRITE_GRANULE=1||FAIL read"
)

run_fault() {
  local entry=$1
  local name bench file expression options arguments message work sources top status
  IFS='|' read -r name bench file expression options arguments message <<< "$entry"
  work=$build/$name
  rm -rf "$work"
  mkdir -p "$work/rtl/sdram" "$work/rtl/core" "$work/rtl/cells" "$work/tb/sdram"
  cp "$root"/rtl/sdram/*.sv "$work/rtl/sdram/"
  cp "$root"/rtl/core/cx_secded72.sv "$root"/rtl/core/cx_secded36.sv "$work/rtl/core/"
  cp "$root"/rtl/cells/*.sv "$work/rtl/cells/"
  cp "$root"/tb/sdram/*.sv "$work/tb/sdram/"
  if [ "$file" != "-" ]; then
    sed -i "$expression" "$work/$file"
    if cmp -s "$work/$file" "$root/$file"; then
      echo "$name: MISSED, the fault did not apply"
      return
    fi
  fi
  case $bench in
    sdram)  top=tb_sdram;      sources="$cells $sdram tb/sdram/sdram_model.sv tb/sdram/tb_sdram.sv" ;;
    secded) top=tb_secded;     sources="rtl/core/cx_secded72.sv rtl/core/cx_secded36.sv tb/sdram/tb_secded.sv" ;;
    map)    top=tb_sdram_map;  sources="rtl/sdram/cx_sdram_map.sv tb/sdram/tb_sdram_map.sv" ;;
    fifo)   top=tb_sdram_fifo; sources="rtl/cells/cx_sync.sv rtl/cells/cx_sram_2p_2clk.sv rtl/sdram/cx_sdram_fifo.sv tb/sdram/tb_sdram_fifo.sv" ;;
  esac
  [ "$options" = "-" ] && options=""
  # shellcheck disable=SC2086
  (cd "$work" && verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style $options \
    --top-module $top -Mdir obj -o bench $sources) > "$work/build.log" 2>&1
  if [ ! -x "$work/obj/bench" ]; then
    echo "$name: MISSED, build failed, see $work/build.log"
    return
  fi
  # shellcheck disable=SC2086
  "$work/obj/bench" $arguments > "$work/run.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -qF "$message" "$work/run.log"; then
    echo "$name: caught: $(grep -m1 -F "$message" "$work/run.log" | sed 's/^ *//')"
  else
    echo "$name: MISSED (exit $status), see $work/run.log"
  fi
}

# names on the command line pick a subset
if [ $# -gt 0 ]; then
  chosen=()
  for entry in "${faults[@]}"; do
    for name in "$@"; do [ "${entry%%|*}" = "$name" ] && chosen+=("$entry"); done
  done
  faults=("${chosen[@]}")
fi

for entry in "${faults[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  run_fault "$entry" > "$build/${entry%%|*}.result" &
done
wait

missed=0
for entry in "${faults[@]}"; do
  cat "$build/${entry%%|*}.result"
  grep -q "MISSED" "$build/${entry%%|*}.result" && missed=$((missed + 1))
done
echo "$missed of ${#faults[@]} planted faults missed"
[ $missed -eq 0 ]
