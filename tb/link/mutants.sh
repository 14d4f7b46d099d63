#!/usr/bin/env bash
# Plant one fault at a time in a copy of the link RTL and require the testbench to report it
set -uo pipefail
cd "$(dirname "$0")/../.."
base=${BUILD:-build/link/mutants}
survivors=0

mutant() {
  local name=$1 file=$2 from=$3 to=$4 expect=$5 tests=${6:-regression}
  local dir=$base/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/link/*.sv "$dir/rtl/"
  if ! grep -qF -- "$from" "$dir/rtl/$file"; then
    echo "$name: pattern not found in $file"
    survivors=$((survivors + 1))
    return
  fi
  python3 - "$dir/rtl/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
PY
  RTL=$dir/rtl BUILD=$dir SEEDS=${SEED:-1} TESTS=$tests tb/link/run.sh > "$dir/run.log" 2>&1
  if grep -qE "FAIL.*($expect)" "$dir/run.log"; then
    echo "$name: caught: $(grep -m1 -E "FAIL.*($expect)" "$dir/run.log")"
  else
    echo "$name: NOT caught"
    survivors=$((survivors + 1))
  fi
}

mutant tx_advance cx_link.sv "TX_ADVANCE  = 96 + IO_LATENCY_UI" "TX_ADVANCE  = 97 + IO_LATENCY_UI" \
  "pin offset|flit grid|leaves B"
mutant accept_duplicate cx_link_rx_core.sv "header_seq == expected;" \
  "(header_seq == expected || behind == 8'd1);" "received flit"
mutant rx_crossing_phase cx_link_rx.sv "load      <= phase_valid && phase == 2'd1;" \
  "load      <= phase_valid && phase == 2'd0;" "RX crossing register"
mutant tx_crossing_phase cx_link_beat.sv "last_phase   <= phase_valid && phase == 2'd1 && !changed;" \
  "last_phase   <= phase_valid && phase == 2'd0 && changed;" "TX crossing register"
mutant no_replay_timeout cx_link_tx_core.sv "replay_timer == 9'(REPLAY_TIMEOUT - 1)" "1'b0" "window replay"
mutant no_header_patch cx_link_tx.sv "line_word = stored ^ {crc_change, 32'd0};" "line_word = stored;" \
  "bad CRC on flit|window replay|scoreboard"
mutant crc_init cx_link_pkg.sv "CRC_INIT    = 32'hFFFFFFFF" "CRC_INIT    = 32'hFFFFFFFE" "CRC at the pins"
mutant rx_crc_ignored cx_link_rx.sv "crc_good <= crc_state == CRC_RESIDUE;" "crc_good <= 1'b1;" \
  "corrupted|bad CRC on flit|scoreboard"
mutant rx_crc_flag_unheld cx_link_rx.sv "      if (load) begin" \
  "      cross_crc_good <= crc_good;
      if (load) begin" "RX crossing register"
mutant tx_word_before_crc cx_link_tx.sv "    r1_word <= hold[position[2]][position[1:0] * 64 +: 64];" \
  "    r1_word <= hold[position[2]][position[1:0] * 64 +: 64] ^ 64'h100_0000_0000;" "not whole"
mutant tx_crc_out_of_step cx_link_tx.sv "crc_state ^ {32{r2_in_step && crc_in_step}}" "~crc_state" "not whole"
mutant gap_not_filled cx_link_rx_core.sv "assign word_index  = flit_open ? word_next : 3'd0;" \
  "assign word_index  = c_word;" "B shows word" core_clock_stop
mutant missed_edge_ignored cx_link_rx.sv "end else if (loss_event || phase_missed)" "end else if (loss_event)" \
  "stays in state|corrupted" core_clock_stop
mutant grid_held_on_slip cx_link_tx_core.sv "grid      <= grid_following;" \
  "grid      <= grid_out_of_step ? grid : grid_following;" "before the previous slot closed" core_clock_stop

echo "$survivors mutants survived"
[ "$survivors" -eq 0 ]
