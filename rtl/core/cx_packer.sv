// Flit packer: fills the slots of each TX flit from the four response schedulers
//
// We build the flit for TX slot k during the flit before it, taking one offer a cycle: due responses by deadline
// and scheduler number, first fit, then snoops in the order they became free. The slots go into one of two flit
// buffers in distributed RAM, and the link reads the finished buffer word by word. A flit that the link does not
// open to us (a replay, or a full replay window) leaves the content where it is, and the next slot adds to it.
//
// The schedulers sit far from us on the die, so every signal between us goes from a register to a register. We
// choose from offers registered a cycle earlier and register the take, and a scheduler releases what we took in
// the cycle after the take. A take therefore shows in the offers we choose from two cycles later, so we take at
// most every other cycle from one scheduler, and judge its skid, the entry behind the offer, in the offer's place
// in between. The message of a take is read in the cycle after it from the scheduler's offer stage, which then
// holds the entry taken. A MemData's data stay in the schedulers' read buffer, and we read its line there in that
// cycle and the next.
module cx_packer
  import cx_pkg::*;
#(
  parameter int PACKER_LEAD = 4
) (
  input  logic                clock,
  input  logic                reset_n,
  input  logic                link_active,

  // TX flits of the link
  input  logic                tx_flit_announce,
  input  logic [11:0]         tx_flit_number,
  input  logic                tx_flit_open,
  input  logic                tx_word_request,
  input  logic [2:0]          tx_word_index,
  input  logic [11:0]         tx_word_flit,
  output logic [255:0]        tx_word_data,
  output logic                tx_flit_messages,
  input  logic [2:0][7:0]     peer_credit,

  // offers of the schedulers
  input  logic [3:0]          offer_valid,
  input  logic [3:0]          offer_present,
  input  cx_message_t [3:0]   offer_message,
  input  logic [3:0]          offer_has_data,
  input  logic [3:0][4:0]     offer_data_line,
  input  logic [3:0]          offer_data_zero,
  input  logic [3:0][8:0]     offer_tracker,
  input  logic [3:0]          skid_valid,
  input  logic [3:0][9:0]     skid_deadline,
  input  logic [3:0]          skid_has_data,
  input  logic [3:0]          offer_snoop_valid,
  input  cx_message_t [3:0]   offer_snoop_message,
  input  logic [3:0][1:0]     offer_room,
  output logic [3:0]          offer_take,
  output logic [3:0]          snoop_take,
  output logic [9:0]          tx_slot,
  output logic                tx_slot_start,
  output logic [9:0]          tx_slot_ahead,
  output logic                tx_slot_start_ahead,

  // the schedulers' read buffer, {scheduler, line, half}
  output logic                buffer_read_enable,
  output logic [7:0]          buffer_read_address,
  input  logic [255:0]        buffer_read_data,

  // tracker entries of the responses taken
  output logic                tracker_release_valid,
  output logic [8:0]          tracker_release_index,

  // events
  output logic                event_sent,
  output logic                event_late,
  output cx_message_t         event_message,
  output logic                event_dropped,
  output logic [3:0]          dropped_count
);

  if (PACKER_LEAD < 4 || PACKER_LEAD > 9) begin : lead_check
    $error("cx_packer needs PACKER_LEAD from 4 to 9 to finish a data message before the flit's first word");
  end

  localparam int FLIT_NUMBERS = 3072;
  localparam int SLOTS        = 15;

  // Slot windows. Slot k closes PACKER_LEAD - 2 cycles after the link announces flit k, so the last slot
  // write lands the cycle before the link asks for word 0.
  logic        synced;
  logic        armed;
  logic [3:0]  countdown;
  logic        closing;
  logic        announced_open;
  logic [11:0] announced_number;
  logic [11:0] slot_flit;
  logic [11:0] ahead_flit;
  logic        data_allowed;

  assign closing      = armed && countdown == 4'd1;
  assign data_allowed = !armed || countdown >= 4'd3;
  assign tx_slot       = slot_flit[9:0];
  assign tx_slot_ahead = ahead_flit[9:0];

  // Messages sent per class since the link became active (NDR, DRS, BISnp)
  logic [2:0][7:0] sent;
  logic [2:0]      credit_ok;

  always_comb
    for (int c = 0; c < 3; c++)
      credit_ok[c] = peer_credit[c] != sent[c];

  // Flit content being built
  logic       build_buffer;
  logic [3:0] used;
  logic [3:0] room;
  logic       stage_busy;

  assign room = 4'(SLOTS) - used;

  // Offers as the schedulers showed them in the previous cycle
  logic [3:0]      seen_valid;
  logic [3:0]      seen_present;
  logic [3:0][9:0] seen_deadline;
  logic [3:0]      seen_data;
  logic [3:0]      seen_skid_valid;
  logic [3:0][9:0] seen_skid_deadline;
  logic [3:0]      seen_skid_data;
  logic [3:0]      seen_snoop_valid;
  logic [3:0][9:0] seen_snoop_key;
  logic [3:0][1:0] seen_room;
  logic [3:0]      offer_take_before;
  logic [3:0]      snoop_take_before;

  always_ff @(posedge clock) begin
    seen_valid       <= offer_valid;
    seen_present     <= offer_present;
    seen_data        <= offer_has_data;
    seen_skid_valid  <= skid_valid;
    seen_skid_data   <= skid_has_data;
    seen_snoop_valid <= offer_snoop_valid;
    seen_room        <= offer_room;
    for (int i = 0; i < 4; i++) begin
      seen_deadline[i]      <= offer_message[i].arrival;
      seen_skid_deadline[i] <= skid_deadline[i];
      seen_snoop_key[i]     <= offer_snoop_message[i].arrival;
    end
  end

  // Choice of the offer
  logic [3:0]      use_skid;
  logic [3:0]      response_valid;
  logic [3:0][9:0] response_age;
  logic [3:0]      response_data;
  logic [3:0]      response_room;
  logic [3:0]      show_response;
  logic [3:0]      show_snoop;
  logic [3:0]      snoop;
  logic [3:0]      has_data;
  logic [3:0]      late;
  logic [3:0][1:0] credit_class;
  logic [3:0][9:0] age;
  logic [3:0]      fits;
  logic [3:0]      response_ok;
  logic [3:0]      snoop_ok;
  logic [3:0]      candidate;
  logic [3:0]      chosen;
  logic            take;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      // What we took two cycles ago is still shown in the offer stage, and an empty offer stage takes the skid at
      // that edge. Either way the skid is next. What we took in the last cycle is not shown as gone yet, so that
      // scheduler waits a cycle.
      use_skid[i]       = offer_take_before[i] || !seen_present[i];
      response_valid[i] = !offer_take[i] && (use_skid[i] ? seen_skid_valid[i] : seen_valid[i]);
      response_data[i]  = use_skid[i] ? seen_skid_data[i] : seen_data[i];
      response_age[i]   = slot_flit[9:0] - (use_skid[i] ? seen_skid_deadline[i] : seen_deadline[i]);
      response_room[i]  = seen_room[i][1] || (seen_room[i][0] && !offer_take_before[i]);

      // An offer for the slot after this one was read ahead of its slot and waits for it
      show_response[i] = response_valid[i] && response_age[i] != 10'h3FF && response_room[i];
      show_snoop[i]    = seen_snoop_valid[i] && !snoop_take[i] && !snoop_take_before[i] && !show_response[i];
      snoop[i]         = !show_response[i];
      has_data[i]      = show_response[i] && response_data[i];
      late[i]          = response_age[i] != 10'd0;
      age[i]           = show_response[i] ? response_age[i] : slot_flit[9:0] - seen_snoop_key[i];
      credit_class[i]  = snoop[i] ? 2'd2 : has_data[i] ? 2'd1 : 2'd0;
      fits[i]  = (has_data[i] ? room >= 4'd5 && data_allowed : room >= 4'd1) && credit_ok[credit_class[i]];
      response_ok[i] = show_response[i] && fits[i];
      snoop_ok[i]    = show_snoop[i] && fits[i];
    end

    candidate = response_ok != 4'd0 ? response_ok : snoop_ok;

    // Oldest deadline or free slot first, then the lower scheduler number. Schedulers offer only what is due,
    // apart from the next slot's offers held back above, so an age is read as up to 1,023 slots in the past.
    for (int i = 0; i < 4; i++) begin
      chosen[i] = candidate[i];
      for (int j = 0; j < 4; j++)
        if (j != i && candidate[j] && (j < i ? age[j] >= age[i] : age[j] > age[i]))
          chosen[i] = 1'b0;
    end

    take = link_active && synced && !stage_busy && candidate != 4'd0;
  end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      offer_take        <= '0;
      snoop_take        <= '0;
      offer_take_before <= '0;
      snoop_take_before <= '0;
    end else begin
      offer_take        <= take ? chosen & ~snoop : 4'd0;
      snoop_take        <= take ? chosen & snoop : 4'd0;
      offer_take_before <= offer_take;
      snoop_take_before <= snoop_take;
    end

  // Chosen offer, from what decides the slots and the counts
  logic         chosen_data;
  logic         chosen_late;
  logic         chosen_snoop;
  logic [1:0]   chosen_class;

  always_comb begin
    chosen_data  = 1'b0;
    chosen_late  = 1'b0;
    chosen_snoop = 1'b0;
    chosen_class = '0;
    for (int i = 0; i < 4; i++)
      if (chosen[i]) begin
        chosen_data  = chosen_data | has_data[i];
        chosen_late  = chosen_late | late[i];
        chosen_snoop = chosen_snoop | snoop[i];
        chosen_class = chosen_class | credit_class[i];
      end
  end

  // Offer taken in the previous cycle, from the scheduler's offer stage
  cx_message_t  taken_message;
  logic [6:0]   taken_line;
  logic         taken_zero;
  logic [8:0]   taken_tracker;
  logic [63:0]  taken_header;

  always_comb begin
    taken_message = '0;
    taken_line    = '0;
    taken_zero    = 1'b0;
    taken_tracker = '0;
    for (int i = 0; i < 4; i++) begin
      if (offer_take[i]) begin
        taken_message = taken_message | offer_message[i];
        taken_line    = taken_line | {2'(i), offer_data_line[i]};
        taken_zero    = taken_zero | offer_data_zero[i];
        taken_tracker = taken_tracker | offer_tracker[i];
      end
      if (snoop_take[i])
        taken_message = taken_message | offer_snoop_message[i];
    end

    // Header slot, the byte enables above it stay zero
    taken_header = {1'b0, taken_message.line, taken_message.tag, 7'd0,
                    taken_message.poison && taken_message.code == CODE_MEM_DATA,
                    taken_message.meta, taken_message.code};
  end

  // Slot writer. A message is written over one cycle, or three for a header and four data slots, into the even
  // and the odd slot memory. The first cycle is the one after the take, and writes the header straight from the
  // scheduler while the first half of the line is read. The next two write two data slots each from the read
  // buffer's output, so the last slot lands three cycles after the take.
  logic         stage_valid;
  logic [1:0]   stage_phase;
  logic         stage_data;
  logic [3:0]   stage_slot;
  logic         stage_buffer;
  logic [6:0]   stage_line;
  logic         stage_zero;
  logic [255:0] line_half;

  assign stage_busy = stage_valid && stage_data && stage_phase != 2'd2;

  assign buffer_read_enable  = stage_busy && !(stage_phase == 2'd0 ? taken_zero : stage_zero);
  assign buffer_read_address = stage_phase == 2'd0 ? {taken_line, 1'b0} : {stage_line, 1'b1};

  // a MemData whose data were ready at allocation has no line and is sent as zeros
  assign line_half = stage_zero ? 256'd0 : buffer_read_data;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      stage_valid <= 1'b0;
      stage_phase <= '0;
    end else if (take) begin
      stage_valid <= 1'b1;
      stage_phase <= '0;
    end else if (stage_valid && stage_data && stage_phase != 2'd2)
      stage_phase <= stage_phase + 2'd1;
    else
      stage_valid <= 1'b0;

  always_ff @(posedge clock) begin
    if (take) begin
      stage_data   <= chosen_data;
      stage_slot   <= used;
      stage_buffer <= build_buffer;
    end
    if (stage_valid && stage_phase == 2'd0) begin
      stage_line <= taken_line;
      stage_zero <= taken_zero;
    end
  end

  logic [3:0]   write_slot;
  logic [127:0] write_first;
  logic [127:0] write_second;
  logic         write_second_valid;
  logic         even_write;
  logic         odd_write;
  logic [3:0]   even_index;
  logic [3:0]   odd_index;
  logic [127:0] even_data;
  logic [127:0] odd_data;

  always_comb begin
    write_slot         = stage_phase == 2'd0 ? stage_slot : stage_slot + {1'b0, stage_phase, 1'b0} - 4'd1;
    write_first        = stage_phase == 2'd0 ? {64'd0, taken_header} : line_half[127:0];
    write_second       = line_half[255:128];
    write_second_valid = stage_phase != 2'd0;

    // The first slot of the pair is even or odd with the message's own start
    even_write = stage_valid && (write_slot[0] ? write_second_valid : 1'b1);
    odd_write  = stage_valid && (write_slot[0] ? 1'b1 : write_second_valid);
    even_data  = write_slot[0] ? write_second : write_first;
    odd_data   = write_slot[0] ? write_first : write_second;
    even_index = {stage_buffer, write_slot[0] ? 3'(write_slot[3:1] + 3'd1) : write_slot[3:1]};
    odd_index  = {stage_buffer, write_slot[3:1]};
  end

  // Flit buffers: even slots whole, odd slots in halves so that word c can read slot 2c-1 and 2c+1 together
  logic [127:0] even_memory [16];
  logic [63:0]  odd_low_memory [16];
  logic [63:0]  odd_high_memory [16];

  always_ff @(posedge clock) begin
    if (even_write)
      even_memory[even_index] <= even_data;
    if (odd_write) begin
      odd_low_memory[odd_index]  <= odd_data[63:0];
      odd_high_memory[odd_index] <= odd_data[127:64];
    end
  end

  // Window, content and credit state
  logic [3:0]  used_after;
  logic [3:0]  on_time;
  logic [3:0]  on_time_after;
  logic [3:0]  late_building;
  logic [3:0]  late_building_after;
  logic [3:0]  late_sending;
  logic [5:0]  late_backlog;
  logic        handing_over;
  logic        send_buffer;
  logic [3:0]  handed_used;
  logic [3:0]  send_used;
  logic [11:0] send_flit;
  logic [3:0]  handed_responses;

  assign used_after          = used + (take ? (chosen_data ? 4'd5 : 4'd1) : 4'd0);
  assign on_time_after       = on_time + 4'(take && !chosen_snoop && !chosen_late);
  assign late_building_after = late_building + 4'(take && !chosen_snoop && chosen_late);
  assign handing_over        = tx_word_request && tx_word_index == 3'd0 && link_active;

  // A flit whose word 0 the link reads after it dropped goes without messages, because the reset drops them
  assign send_used = link_active ? handed_used : 4'd0;

  function automatic logic [11:0] next_flit(input logic [11:0] number);
    return number == 12'(FLIT_NUMBERS - 1) ? 12'd0 : number + 12'd1;
  endfunction

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      synced              <= 1'b0;
      armed               <= 1'b0;
      countdown           <= '0;
      announced_open      <= 1'b0;
      announced_number    <= '0;
      slot_flit           <= '0;
      tx_slot_start       <= 1'b0;
      ahead_flit          <= '0;
      tx_slot_start_ahead <= 1'b0;
      build_buffer        <= 1'b0;
      used                <= '0;
      on_time             <= '0;
      late_building       <= '0;
      late_sending        <= '0;
      send_buffer         <= 1'b0;
      handed_used         <= '0;
      send_flit           <= '0;
      sent                <= '0;
      handed_responses    <= '0;
    end else if (!link_active) begin
      synced        <= 1'b0;
      armed         <= 1'b0;
      tx_slot_start <= 1'b0;
      used          <= '0;
      on_time       <= '0;
      late_building <= '0;
      late_sending  <= '0;
      handed_used   <= '0;
      sent          <= '0;
      handed_responses <= '0;
      tx_slot_start_ahead <= 1'b0;
    end else begin
      tx_slot_start <= 1'b0;
      used          <= used_after;
      on_time       <= on_time_after;
      late_building <= late_building_after;
      tx_slot_start_ahead <= 1'b0;

      if (handing_over) begin
        late_sending     <= '0;
        handed_responses <= '0;
      end

      if (take)
        sent[chosen_class] <= sent[chosen_class] + 8'd1;

      // The first announced flit after the link comes up starts the numbering
      if (tx_flit_announce) begin
        armed            <= 1'b1;
        countdown        <= 4'(PACKER_LEAD - 2);
        announced_open   <= tx_flit_open;
        announced_number <= tx_flit_number;
        if (!synced || tx_flit_number != slot_flit) begin
          synced              <= 1'b1;
          slot_flit           <= tx_flit_number;
          tx_slot_start       <= 1'b1;
          ahead_flit          <= tx_flit_number;
          tx_slot_start_ahead <= 1'b1;
        end
      end else if (armed)
        countdown <= countdown - 4'd1;

      // The schedulers register the slot, so they get it a cycle ahead. A new numbering reaches them a cycle late.
      if (!tx_flit_announce && armed && countdown == 4'd2) begin
        ahead_flit          <= next_flit(slot_flit);
        tx_slot_start_ahead <= 1'b1;
      end

      // Slot close: hand the content to an open flit, or keep it for the next slot, where its on-time
      // responses have become late
      if (closing) begin
        armed         <= 1'b0;
        slot_flit     <= next_flit(slot_flit);
        tx_slot_start <= 1'b1;
        on_time       <= '0;
        if (announced_open) begin
          send_buffer      <= build_buffer;
          handed_used      <= used_after;
          handed_responses <= on_time_after + late_building_after;
          send_flit        <= announced_number;
          late_sending     <= late_building_after;
          build_buffer     <= !build_buffer;
          used             <= '0;
          late_building    <= '0;
        end else
          late_building <= late_building_after + on_time_after;
      end
    end

  // Late responses are counted one a cycle from the link's read of word 0 of their flit, so those that a reset
  // drops from the buffers are never counted. The count goes on if the link drops meanwhile, because the flit
  // still leaves whole. Takes fill the buffers at one a cycle, so the backlog stays within the 30 they hold.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      late_backlog <= '0;
    else
      late_backlog <= late_backlog + (handing_over ? 6'(late_sending) : 6'd0) - 6'(late_backlog != 6'd0);

  // Responses that a link drop or core reset discards after we took them: those of the flit being built, and
  // those of a flit handed over whose word 0 the link has not read yet. Their schedulers and tracker entries no
  // longer count them. Snoops are not counted, as nowhere else.
  logic link_was_active;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      link_was_active <= 1'b0;
      event_dropped   <= 1'b0;
      dropped_count   <= '0;
    end else begin
      link_was_active <= link_active;
      event_dropped   <= link_was_active && !link_active;
      dropped_count   <= link_was_active && !link_active ? on_time + late_building + handed_responses : 4'd0;
    end

  // Events and tracker release
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      event_sent            <= 1'b0;
      event_late            <= 1'b0;
      event_message         <= '0;
      tracker_release_valid <= 1'b0;
      tracker_release_index <= '0;
    end else begin
      event_sent            <= offer_take != 4'd0 || snoop_take != 4'd0;
      event_late            <= late_backlog != 6'd0;
      tracker_release_valid <= offer_take != 4'd0;
      if (offer_take != 4'd0 || snoop_take != 4'd0) begin
        event_message         <= taken_message;
        tracker_release_index <= taken_tracker;
      end
    end

  // Word reads for the link, registered. Slots past the content read as zero.
  logic       read_buffer;
  logic [3:0] read_used;
  logic       word_buffer;
  logic [3:0] word_used;
  logic [2:0] word_c;
  logic [3:0] word_index;

  assign word_c      = tx_word_index;
  assign word_buffer = word_c == 3'd0 ? send_buffer : read_buffer;
  assign word_used   = word_c == 3'd0 ? send_used : read_used;
  assign word_index  = {word_buffer, word_c};

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      read_buffer      <= 1'b0;
      read_used        <= '0;
      tx_flit_messages <= 1'b0;
    end else if (tx_word_request && word_c == 3'd0) begin
      read_buffer      <= send_buffer;
      read_used        <= send_used;
      tx_flit_messages <= send_used != 4'd0;
    end

  always_ff @(posedge clock)
    if (tx_word_request) begin
      tx_word_data[63:0]    <= word_c != 3'd0 && {word_c, 1'b0} - 4'd1 < word_used ?
                               odd_high_memory[{word_buffer, 3'(word_c - 3'd1)}] : 64'd0;
      tx_word_data[191:64]  <= {word_c, 1'b0} < word_used ? even_memory[word_index] : 128'd0;
      tx_word_data[255:192] <= word_c != 3'd7 && {word_c, 1'b1} < word_used ? odd_low_memory[word_index] : 64'd0;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (reset_n && link_active) begin
      assert (!(tx_word_request && word_c == 3'd0 && synced && tx_word_flit != send_flit))
        else $error("cx_packer: link asks for flit %0d, the packer handed over %0d", tx_word_flit, send_flit);
      assert (!(tx_flit_announce && armed))
        else $error("cx_packer: flit %0d announced before the previous slot closed", tx_flit_number);
      assert (!(tx_flit_announce && synced && tx_flit_number != slot_flit))
        else $error("cx_packer: flit %0d announced while building slot %0d", tx_flit_number, slot_flit);
      for (int i = 0; i < 4; i++) begin
        assert (!(offer_valid[i] && (offer_message[i].code[5:3] != (offer_has_data[i] ? CLASS_DRS : CLASS_NDR) ||
                                     offer_has_data[i] != (offer_message[i].code == CODE_MEM_DATA))))
          else $error("cx_packer: scheduler %0d offers code 0x%02x with data %0d", i, offer_message[i].code,
                      offer_has_data[i]);
        assert (!(offer_snoop_valid[i] && offer_snoop_message[i].code[5:3] != CLASS_BISNP))
          else $error("cx_packer: scheduler %0d offers code 0x%02x as a snoop", i, offer_snoop_message[i].code);
      end
    end
`endif

endmodule
