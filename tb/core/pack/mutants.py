#!/usr/bin/env python3
"""Plant one fault at a time in a copy of the packer and require the named check to report it."""

import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "tb/core/unpack"))

from mutants import main  # noqa: E402

# name: (file, text, replacement, bench, pattern the bench must print)
PACKER = {
    "deadline_order_reversed": ("cx_packer.sv", "(j < i ? age[j] >= age[i] : age[j] > age[i])",
                                "(j < i ? age[j] <= age[i] : age[j] < age[i])", "unit", r"FAIL deadline order"),
    "snoops_with_responses": ("cx_packer.sv", "candidate = response_ok != 4'd0 ? response_ok : snoop_ok;",
                              "candidate = response_ok | snoop_ok;", "unit", r"FAIL (responses first|snoop order)"),
    "snoop_order_reversed": ("cx_packer.sv", "(j < i ? age[j] >= age[i] : age[j] > age[i])",
                             "(j < i ? age[j] >= age[i] : age[j] > age[i]) != snoop[i]", "unit",
                             r"FAIL snoop order"),
    "four_slot_data": ("cx_packer.sv", "room >= 4'd5", "room >= 4'd4", "unit", r"FAIL five slots"),
    "credits_ignored": ("cx_packer.sv", "credit_ok[c] = peer_credit[c] != sent[c];", "credit_ok[c] = 1'b1;",
                        "unit", r"FAIL credits"),
    "closed_flit_not_late": ("cx_packer.sv", "late_building <= late_building_after + on_time_after;",
                             "late_building <= late_building_after;", "unit", r"FAIL late (event|count)"),
    "late_kept_over_link_reset": ("cx_packer.sv", "      late_building <= '0;\n      late_sending  <= '0;",
                                  "      late_sending  <= '0;", "unit", r"FAIL late (event|count)"),
    "content_after_link_drop": ("cx_packer.sv", "assign send_used = link_active ? handed_used : 4'd0;",
                                "assign send_used = handed_used;", "unit",
                                r"FAIL (flit messages|slot bytes|late (event|count))"),
    "late_counted_at_take": ("cx_packer.sv", "late_backlog != 6'd0;",
                             "late_backlog != 6'd0 || take && !chosen_snoop && chosen_late;", "unit",
                             r"FAIL late (event|count)"),
    "poison_on_every_code": ("cx_packer.sv", "taken_message.poison && taken_message.code == CODE_MEM_DATA",
                             "taken_message.poison", "unit", r"FAIL slot bytes"),
    "release_index": ("cx_packer.sv", "tracker_release_index <= taken_tracker;",
                      "tracker_release_index <= offer_tracker[0];", "unit", r"FAIL tracker release"),
    "stale_slot_read": ("cx_packer.sv", "{word_c, 1'b0} < word_used ? even_memory",
                        "{word_c, 1'b0} <= word_used ? even_memory", "unit", r"FAIL slot bytes"),
    "no_slot_start": ("cx_packer.sv", "        slot_flit     <= next_flit(slot_flit);\n        tx_slot_start <= 1'b1;",
                      "        slot_flit     <= next_flit(slot_flit);", "unit", r"FAIL slot start"),
    "slot_stuck": ("cx_packer.sv", "slot_flit     <= next_flit(slot_flit);", "slot_flit     <= slot_flit;", "unit",
                   r"FAIL slot:|announced while building"),
    "header_bytes": ("cx_packer.sv", "odd_high_memory[{word_buffer, 3'(word_c - 3'd1)}] : 64'd0;",
                     "odd_high_memory[{word_buffer, 3'(word_c - 3'd1)}] : odd_high_memory[word_index];", "unit",
                     r"FAIL header bytes"),
    "idle_flagged_protocol": ("cx_packer.sv", "tx_flit_messages <= send_used != 4'd0;",
                              "tx_flit_messages <= 1'b1;", "unit", r"FAIL flit messages"),
    "snoop_not_sent_event": ("cx_packer.sv", "event_sent            <= offer_take != 4'd0 || snoop_take != 4'd0;",
                             "event_sent            <= offer_take != 4'd0;", "unit", r"FAIL (event sent|sent count)"),
    "event_message_stale": ("cx_packer.sv", "event_message         <= taken_message;",
                            "event_message         <= offer_message[0];", "unit", r"FAIL event message"),
    "scheduler_3_snoops_stuck": ("cx_packer.sv", "snoop_ok[i]    = show_snoop[i] && fits[i];",
                                 "snoop_ok[i]    = show_snoop[i] && fits[i] && i != 3;", "unit",
                                 r"FAIL (drain|choice)"),
    "fourteen_slots": ("cx_packer.sv", "localparam int SLOTS        = 15;", "localparam int SLOTS        = 14;",
                       "unit", r"FAIL full flits"),
    "two_takes": ("cx_packer.sv", "offer_take        <= take ? chosen & ~snoop : 4'd0;",
                  "offer_take        <= take ? candidate & ~snoop : 4'd0;", "unit", r"FAIL take"),
    "stage_overwritten": ("cx_packer.sv", "assign stage_busy = stage_valid && stage_data && stage_phase != 2'd2;",
                          "assign stage_busy = stage_valid && stage_data && stage_phase == 2'd0;", "unit",
                          r"FAIL (slot bytes|model decode|choice)"),
    "data_window_late": ("cx_packer.sv", "countdown >= 4'd3", "countdown >= 4'd2", "unit",
                         r"FAIL (slot bytes|model decode|choice)"),
    "wrong_choice": ("cx_packer.sv", "fits[i]  = (has_data[i] ? room >= 4'd5 && data_allowed : room >= 4'd1)",
                     "fits[i]  = (has_data[i] ? room >= 4'd5 && data_allowed : room >= 4'd2)", "unit",
                     r"FAIL choice"),
    "model_decode": ("cx_packer.sv", "taken_message.meta, taken_message.code};",
                     "taken_message.meta, taken_message.code ^ 6'h04};", "unit", r"FAIL model decode"),
    # the registered handshake with the schedulers
    "next_slot_taken": ("cx_packer.sv", "response_age[i] != 10'h3FF", "response_age[i] != 10'h3FE", "unit",
                        r"FAIL (due|choice)"),
    "late_flag_stuck": ("cx_packer.sv", "late[i]          = response_age[i] != 10'd0;",
                        "late[i]          = 1'b0;", "unit", r"FAIL late (event|count)"),
    "skid_ignored": ("cx_packer.sv", "use_skid[i]       = offer_take_before[i] || !seen_present[i];",
                     "use_skid[i]       = !seen_present[i];", "unit", r"FAIL (choice|take)"),
    "room_after_take": ("cx_packer.sv",
                        "response_room[i]  = seen_room[i][1] || (seen_room[i][0] && !offer_take_before[i]);",
                        "response_room[i]  = seen_room[i][0];", "unit", r"FAIL (choice|room)"),
    "response_taken_twice": ("cx_packer.sv", "response_valid[i] = !offer_take[i] && (",
                             "response_valid[i] = (", "unit", r"FAIL (choice|take)"),
    "snoop_taken_twice": ("cx_packer.sv", "!snoop_take[i] && !snoop_take_before[i] && !show_response[i];",
                          "!snoop_take[i] && !show_response[i];", "unit", r"FAIL (choice|take)"),
    "slot_ahead_late": ("cx_packer.sv", "if (!tx_flit_announce && armed && countdown == 4'd2) begin",
                        "if (!tx_flit_announce && armed && countdown == 4'd1) begin", "unit", r"FAIL slot ahead"),
    # the line read from the schedulers' read buffer
    "line_halves_swapped": ("cx_packer.sv", "{stage_line, 1'b1}", "{stage_line, 1'b0}", "unit",
                            r"FAIL (slot bytes|model decode)"),
    "zero_line_read": ("cx_packer.sv", "assign line_half = stage_zero ? 256'd0 : buffer_read_data;",
                       "assign line_half = buffer_read_data;", "unit", r"FAIL (slot bytes|model decode)"),
    "line_read_late": ("cx_packer.sv", "assign buffer_read_enable  = stage_busy && ",
                       "assign buffer_read_enable  = stage_valid && stage_data && stage_phase != 2'd0 && ", "unit",
                       r"FAIL (slot bytes|model decode)"),
    # responses that a link drop discards after their take
    "dropped_handed_flit_forgotten": ("cx_packer.sv", "on_time + late_building + handed_responses",
                                      "on_time + late_building", "unit", r"FAIL dropped"),
    "dropped_while_down": ("cx_packer.sv", "event_dropped   <= link_was_active && !link_active;",
                           "event_dropped   <= !link_active;", "unit", r"FAIL dropped"),
}

if __name__ == "__main__":
    sys.exit(main(PACKER, Path(os.environ.get("MUTANT_BUILD", ROOT / "build/unpack/mutants/packer"))))
