#!/usr/bin/env bash
# Plants one fault at a time in a copy of the scheduler, or gives the testbench one bad input, and requires the
# named check to report it. A fault that leaves the RTL unchanged, a build failure or a silent run is a miss.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/scheduler}/mutants
mkdir -p "$build"

# name @ file @ sed expression @ test:seed:cycles @ text the run must print @ plusargs @ assertions on or off
faults=(
  "zero_line_flag_lost@cx_scheduler.sv@s/    offer_data_zero       = o_zero;/    offer_data_zero       = 1'b0;/@random:4:20000@zero line:@@on"
  "line_of_next_entry@cx_scheduler.sv@s/    offer_data_line       = o_line_index;/    offer_data_line       = n_line_index;/@random:4:20000@data:@@on"
  "dropped_with_last_take@cx_scheduler.sv@s/busy_count - 10'(release_response) + /busy_count + /@link_reset:16:20000@dropped count:@@on"
  "walker_not_ahead@cx_scheduler.sv@s/want_splice   = active \&\& walked != slot_next \&\& !splice_busy;/want_splice   = active \&\& walked != tx_slot \&\& !splice_busy;/@light:1:20000@exact slot:@@on"
  "calendar_lifo@cx_scheduler.sv@s/calendar_write_data = b_row_empty ? {b_entry, b_entry} : {b_row_head, b_entry};/calendar_write_data = b_row_empty ? {b_entry, b_entry} : {b_entry, b_row_tail};/@light:2:20000@deadline order:@@off"
  "calendar_lifo_asserted@cx_scheduler.sv@s/calendar_write_data = b_row_empty ? {b_entry, b_entry} : {b_row_head, b_entry};/calendar_write_data = b_row_empty ? {b_entry, b_entry} : {b_entry, b_row_tail};/@light:2:20000@calendar row@@on"
  "fence_ignored@cx_scheduler.sv@s/return served(status.kind) \&\& status.generation == generation \&\& status.line == line;/return 1'b0;/@fence:7:20000@fence hold:@@off"
  "fence_ignored_asserted@cx_scheduler.sv@s/return served(status.kind) \&\& status.generation == generation \&\& status.line == line;/return 1'b0;/@fence:7:20000@still holds its response@@on"
  "fence_without_line@cx_scheduler.sv@s/return served(status.kind) \&\& status.generation == generation \&\& status.line == line;/return served(status.kind) \&\& status.generation == generation;/@fence:7:20000@fence clear:@@on"
  "acknowledgement_unfenced@cx_scheduler.sv@s/ev_fenced = ev_status.kind == KIND_ACK \&\& ev_aux\[10\];/ev_fenced = 1'b0;/@fence:8:20000@acknowledgement fence:@@off"
  "acknowledgement_unfenced_asserted@cx_scheduler.sv@s/ev_fenced = ev_status.kind == KIND_ACK \&\& ev_aux\[10\];/ev_fenced = 1'b0;/@fence:8:20000@fence read of entry@@on"
  "dropped_without_snoops@cx_scheduler.sv@s/dropped_count <= busy_count - 10'(release_response) + 10'(4'd8 - snoop_empty_count) - 10'(snoop_taken);/dropped_count <= busy_count - 10'(release_response);/@link_reset:16:20000@dropped count:@@on"
  "buffer_halves_swapped@cx_scheduler_buffer.sv@s/(writing ? read_data\[511:256\] : read_data\[255:0\])/(writing ? read_data[255:0] : read_data[511:256])/@light:1:20000@data:@@on"
  "rotation_lost@cx_scheduler.sv@s/if ((b_op == OP_ALLOC \&\& b_past) || b_op == OP_ROTATE)/if (b_op == OP_ALLOC \&\& b_past)/@late:14:20000@drain:@@off"
  "overdue_ignored@cx_scheduler.sv@s/    a_overdue   = alloc_overdue\[op_port\];/    a_overdue   = 1'b0;/@overdue:25:20000@fields:@@on"
  "reserve_ignored@cx_scheduler.sv@s/available >= (request ? 11'd2 : 11'd1)/available >= 11'd1/@full:12:20000@reserve:@@on"
  "fresh_entry_reused@cx_scheduler.sv@s/        fresh              <= fresh + 10'd1;/        fresh              <= fresh;/@light:1:5000@allocation:@@off"
  "fresh_entry_reused_asserted@cx_scheduler.sv@s/        fresh              <= fresh + 10'd1;/        fresh              <= fresh;/@light:1:5000@allocated twice@@on"
  "data_not_awaited@cx_scheduler.sv@s/ev_ready = ev_aux\[5\] || ev_filled;/ev_ready = 1'b1;/@late:14:20000@ready:@@on"
  "fill_flag_missed@cx_scheduler.sv@s/ev_filled     <= line_filled\[ev_aux_next\[4:0\]\] || (line_fill_done \&\& filling_line == ev_aux_next\[4:0\]);/ev_filled     <= line_filled[ev_aux_next[4:0]];/@late:14:20000@judged with line@@on"
  "fill_slot_flag_missed@cx_scheduler.sv@s/!(fill_valid\[ev_port_next\] \&\& /!(1'b0 \&\& /@random:4:20000@judged with its fill@@on"
  "snoop_codes_swapped@cx_scheduler.sv@s/offer_snoop_message.code    = snoop_offer.data ? CODE_BI_SNP_DATA : CODE_BI_SNP_INV;/offer_snoop_message.code    = snoop_offer.data ? CODE_BI_SNP_INV : CODE_BI_SNP_DATA;/@fence:7:20000@snoop: snoop offer@@on"
  "snoop_key_ahead@cx_scheduler.sv@s/queue_store\[queue_write\[2:0\]\] <= {snoop_free_slot, tx_slot};/queue_store[queue_write[2:0]] <= {snoop_free_slot, tx_slot + 10'd5};/@fence:7:20000@snoop key:@@on"
  "late_pass_restarted@cx_scheduler.sv@s/if (tx_slot_start \&\& !late_pass_left)/if (tx_slot_start)/;s/(!due_now || late_turn)/1'b1/@late:14:20000@late bound:@@on"
  "line_groups_ignored@cx_scheduler.sv@s/    return group_holds(line) || drains != '0;/    return drains != '0;/@order_groups:24:40000@line order:@@on"
  "group_first_kept@cx_scheduler.sv@s/            group_first_held\[g\] <= 1'b0;/            group_first_held[g] <= group_first_held[g];/@order_groups:24:40000@line order:@@on"
  "overflow_ignored@cx_scheduler.sv@s/  assign overflow        = b_previous_holds \&\& group_hit == '0 \&\& group_free == '0;/  assign overflow        = 1'b0;/@full:12:40000@line order:@@on"
  "busy_count_not_released@cx_scheduler.sv@s/busy_count <= busy_count + 10'(alloc_fire) - 10'(release_response);/busy_count <= busy_count + 10'(alloc_fire);/@light:1:20000@entries counted busy@@on"
  "snoop_drains_kept@cx_scheduler.sv@s/        snoop_drains\[s\] <= snoop_drains\[s\] > drains_ending ? snoop_drains\[s\] - drains_ending : 2'd0;/        snoop_drains[s] <= snoop_drains[s];/@full:12:40000@drain:@@on"
  "predecessor_ignored@cx_scheduler.sv@s/    b_previous_holds = b_served \&\& occupancy_data\[30\]/    b_previous_holds = 1'b0 \&\& occupancy_data[30]/@order_groups:24:40000@line order:@@on"
  "early_snoop_unreported@cx_scheduler.sv@s/    return served(status.kind) \&\& status.generation == generation \&\& status.line == line;/    return 1'b0;/;s/          event_early_snoop <= !audit_reallocated \&\&/          event_early_snoop <= 1'b0 \&\&/@fence:7:20000@early report:@@off"
  "early_snoop_reallocation_kept@cx_scheduler.sv@s/                            !(allocated_before \&\& allocated_entry == snoop_offer.named);/                            1'b1;/@refence:27:80000@early report:@@on"
  "room_lines_raised@cx_scheduler.sv@s/  localparam int         ROOM_LINES   = 10;/  localparam int         ROOM_LINES   = 14;/@buffer:22:40000@read buffer lines:@@on"
  "grant_without_request@cx_scheduler.sv@s/      asking_alloc\[p\] = alloc_valid\[p\] \&\& !(alloc_fire/      asking_alloc[p] = 1'b1 \&\& !(alloc_fire/@light:1:5000@no longer asks@@on"
  "bad_fill_order@-@-@random:4:20000@out of order@+bad_fill_order@on"
  "bad_expected_late@-@-@light:1:5000@late flag:@+bad_expect_late@on"
  "bad_stray_read@-@-@light:1:5000@written while the packer reads it@+bad_stray_read@on"
)

caught=0
missed=0
for fault in "${faults[@]}"; do
  IFS='@' read -r name file expression run text plusargs assertions <<< "$fault"
  rtl=$build/$name/rtl
  rm -rf "$build/$name"
  mkdir -p "$rtl"
  cp "$root"/rtl/core/cx_scheduler*.sv "$rtl/"
  if [ "$file" != "-" ]; then
    sed -i "$expression" "$rtl/$file"
    if cmp -s "$rtl/$file" "$root/rtl/core/$file"; then
      echo "MISS $name: the fault did not change $file"
      missed=$((missed + 1))
      continue
    fi
  fi
  assert_flag=--assert
  [ "$assertions" = "off" ] && assert_flag=--no-assert
  if ! make -s -C "$here" BUILD="$build/$name" RTL="$rtl" ASSERT="$assert_flag" "$build/$name/sim/tb_scheduler" \
      > "$build/$name/build.log" 2>&1; then
    echo "MISS $name: the copy does not build, see $build/$name/build.log"
    missed=$((missed + 1))
    continue
  fi
  IFS=':' read -r test seed cycles <<< "$run"
  timeout 600 "$build/$name/sim/tb_scheduler" +test="$test" +seed="$seed" +cycles="$cycles" $plusargs \
    > "$build/$name/run.log" 2>&1
  line=$(grep -m1 -F "$text" "$build/$name/run.log")
  if [ -n "$line" ] && ! grep -q "^PASS" "$build/$name/run.log"; then
    echo "caught $name: ${line:0:150}"
    caught=$((caught + 1))
  else
    echo "MISS $name: no '$text' in $build/$name/run.log"
    missed=$((missed + 1))
  fi
done
echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
