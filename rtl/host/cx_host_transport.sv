// Connection state of the reliable transport and the choice of the next frame to send
//
// The window is kept as the oldest unacknowledged sequence number (base) and three offsets from it, for the packets
// filled into retransmission slots, those sent at least once and the next one to send, and slot i holds the packet
// whose sequence number ends in i. One timer runs for the oldest packet. It restarts when that packet is first
// sent, when an acknowledgement releases packets and when a resend starts, and when it reaches RETRANSMIT_CYCLES
// every packet from base on is sent again. Frames leave in the order ARP reply, RST, SYN-ACK, DATA, pure ACK.
// Packet events are registered on entry, so SYN and RST act a cycle after the parser's strobe and an
// acknowledgement two cycles after it.
module cx_host_transport #(
  parameter int RETRANSMIT_CYCLES = 125_000
) (
  input  logic        clock,
  input  logic        reset_n,

  // events from the parser
  input  logic        arp_request,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,
  input  logic        packet_valid,
  input  logic [3:0]  packet_flags,
  input  logic [15:0] packet_seq,
  input  logic [15:0] packet_ack,
  input  logic [47:0] source_mac,
  input  logic [31:0] source_ip,
  input  logic [15:0] source_port,
  input  logic        data_accept,
  input  logic        ack_request,

  // slot filling
  input  logic        reply_commit,
  input  logic [10:0] reply_length,
  input  logic        trace_commit,
  input  logic [10:0] trace_length,
  output logic [2:0]  fill_slot,
  output logic [3:0]  filled_count,
  output logic        connected,
  output logic        connection_open,
  output logic [15:0] expected,

  // transmitter
  input  logic        transmit_busy,
  output logic        transmit_start,
  output logic        transmit_arp,
  output logic [47:0] transmit_mac,
  output logic [31:0] transmit_ip,
  output logic [15:0] transmit_port,
  output logic [3:0]  transmit_flags,
  output logic        transmit_channel,
  output logic [15:0] transmit_seq,
  output logic [15:0] transmit_ack,
  output logic [10:0] transmit_length,
  output logic [2:0]  transmit_slot,

  output logic        retransmission
);

  localparam logic [3:0] FLAG_SYN   = 4'b0001;
  localparam logic [3:0] FLAG_ACK   = 4'b0010;
  localparam logic [3:0] FLAG_RST   = 4'b0100;
  localparam logic [3:0] FLAG_DATA  = 4'b1000;
  localparam int         TIMER_WIDTH = $clog2(RETRANSMIT_CYCLES + 1);

  // Connection
  logic [15:0] first_seq;
  logic [15:0] free_count;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] peer_port;

  // Window
  logic [15:0] base;
  logic [3:0]  filled;
  logic [3:0]  transmitted;
  logic [3:0]  next_send;
  logic [10:0] slot_length [8];
  logic [7:0]  slot_channel;

  // Pending control frames
  logic        arp_pending;
  logic [47:0] arp_target_mac;
  logic [31:0] arp_target_ip;
  logic        reset_pending;
  logic [47:0] reset_mac;
  logic [31:0] reset_ip;
  logic [15:0] reset_port;
  logic        synack_pending;
  logic        ack_pending;

  // Retransmission timer
  logic [TIMER_WIDTH-1:0] timer;
  logic                   timer_expired;

  // Packet events
  logic        packet_rst;
  logic        packet_syn;
  logic        packet_other;
  logic        packet_acknowledge;
  logic [15:0] packet_next_seq;
  logic [15:0] ack_distance;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      packet_rst         <= 1'b0;
      packet_syn         <= 1'b0;
      packet_other       <= 1'b0;
      packet_acknowledge <= 1'b0;
    end else begin
      packet_rst         <= packet_valid && (packet_flags & FLAG_RST) != 4'd0;
      packet_syn         <= packet_valid && (packet_flags & (FLAG_RST | FLAG_SYN)) == FLAG_SYN;
      packet_other       <= packet_valid && (packet_flags & (FLAG_RST | FLAG_SYN)) == 4'd0;
      packet_acknowledge <= packet_valid && (packet_flags & (FLAG_RST | FLAG_SYN | FLAG_ACK)) == FLAG_ACK;
    end

  always_ff @(posedge clock) begin
    packet_next_seq <= packet_seq + 16'd1;
    ack_distance    <= packet_ack - base;
  end

  // Cumulative acknowledgement. No DATA start falls in the two cycles after the packet's strobe, so the offsets
  // after the release are worked out a cycle ahead from offsets that stand still, or from the resend that may
  // come between.
  logic [3:0] acknowledged_count;
  logic       resend;
  logic       release_valid;
  logic [3:0] release_count;
  logic [3:0] release_next_send;
  logic [3:0] release_transmitted;
  logic       release_empty;

  assign acknowledged_count = ack_distance[3:0] + 4'd1;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      release_valid <= 1'b0;
      release_count <= '0;
    end else begin
      release_valid <= packet_acknowledge && connected && ack_distance[15:4] == 12'd0 &&
                       ack_distance[3:0] < transmitted;
      release_count <= acknowledged_count;
    end

  always_ff @(posedge clock) begin
    release_next_send   <= resend || next_send <= acknowledged_count ? 4'd0 : next_send - acknowledged_count;
    release_transmitted <= transmitted - acknowledged_count;
    release_empty       <= transmitted == acknowledged_count;
  end

  // Frame choice, a cycle before the start. A DATA pick is made only when the slot will still hold a packet in
  // the next cycle, so the start needs no second look at the window. data_waiting says so a cycle ahead, and the
  // pick is held off wherever the window can still move under it: a packet and its acknowledgement on their way
  // to a release, the release itself, a connection event and an expired timer. A DATA start and a release
  // therefore never meet. A resend that falls due in the cycle of a DATA start waits a cycle. A pure ACK is
  // picked only when the window holds nothing to send, so it never goes ahead of a reply that carries the
  // acknowledgement. The pick is kept one-hot, with picked set beside any of its flags.
  logic picked;
  logic pick_arp;
  logic pick_reset;
  logic pick_synack;
  logic pick_data;
  logic pick_ack;
  logic choose_arp;
  logic choose_reset;
  logic choose_synack;
  logic choose_data;
  logic choose_ack;
  logic send_arp;
  logic send_reset;
  logic send_synack;
  logic send_data;
  logic send_ack;
  logic commit;

  logic data_waiting;

  assign commit = reply_commit || trace_commit;
  assign resend = connected && transmitted != 4'd0 && timer_expired && !send_data;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      data_waiting <= 1'b0;
    else
      data_waiting <= connected && !packet_rst && !packet_syn && next_send != filled &&
                      !(release_valid && release_count == filled);

  always_comb begin
    choose_arp    = 1'b0;
    choose_reset  = 1'b0;
    choose_synack = 1'b0;
    choose_data   = 1'b0;
    choose_ack    = 1'b0;
    if (!picked && !transmit_busy && !transmit_start) begin
      if (arp_pending)
        choose_arp = 1'b1;
      else if (reset_pending)
        choose_reset = 1'b1;
      else if (synack_pending)
        choose_synack = 1'b1;
      else if (data_waiting && !packet_valid && !packet_acknowledge && !release_valid && !packet_rst && !packet_syn &&
               !timer_expired)
        choose_data = 1'b1;
      else if (connected && ack_pending && !data_waiting && next_send == filled && !packet_rst && !packet_syn)
        choose_ack = 1'b1;
    end
  end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      picked      <= 1'b0;
      pick_arp    <= 1'b0;
      pick_reset  <= 1'b0;
      pick_synack <= 1'b0;
      pick_data   <= 1'b0;
      pick_ack    <= 1'b0;
    end else begin
      picked      <= choose_arp || choose_reset || choose_synack || choose_data || choose_ack;
      pick_arp    <= choose_arp;
      pick_reset  <= choose_reset;
      pick_synack <= choose_synack;
      pick_data   <= choose_data;
      pick_ack    <= choose_ack;
    end

  assign send_arp    = pick_arp;
  assign send_reset  = pick_reset;
  assign send_synack = pick_synack;
  assign send_data   = pick_data && connected;
  assign send_ack    = pick_ack && connected;

  // The slot being filled only moves on a commit, and the next fill starts cycles later, so it is registered.
  // The slot and sequence numbers of a start are registered too, because nothing that moves them can happen in
  // the cycle of a DATA or ACK pick, and the sum of base and the packets sent does not move with a release.
  logic [2:0]  send_slot;
  logic [15:0] send_seq;
  logic [15:0] acknowledged_seq;

  assign filled_count = filled;

  always_ff @(posedge clock) begin
    fill_slot        <= base[2:0] + filled[2:0];
    send_slot        <= base[2:0] + next_send[2:0];
    send_seq         <= base + 16'(next_send);
    acknowledged_seq <= base + 16'(transmitted);
  end

  // Window and timer
  logic [3:0] released;
  logic       first_send;
  logic [3:0] transmitted_next;
  logic       transmitted_none;
  logic [3:0] next_kept;
  logic [3:0] next_moved;
  logic       timer_restart;

  // A release never exceeds the packets sent, so the window empties exactly when the release takes them all. A
  // release never meets a DATA start, so the two are worked out apart.
  always_comb begin
    released         = release_valid ? release_count : 4'd0;
    first_send       = next_send == transmitted;
    transmitted_next = send_data && first_send ? transmitted + 4'd1 :
                       release_valid ? release_transmitted : transmitted;
    transmitted_none = release_valid ? release_empty : transmitted == 4'd0 && !(send_data && first_send);
    next_kept        = release_valid ? release_next_send : next_send;
    next_moved       = next_send + 4'd1;
    timer_restart    = (send_data && transmitted == 4'd0) || release_valid || resend;
  end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      free_count      <= '0;
      connected       <= 1'b0;
      connection_open <= 1'b0;
      expected        <= '0;
      first_seq       <= '0;
      peer_mac        <= '0;
      peer_ip         <= '0;
      peer_port       <= '0;
      base            <= '0;
      filled          <= '0;
      transmitted     <= '0;
      next_send       <= '0;
      arp_pending     <= 1'b0;
      arp_target_mac  <= '0;
      arp_target_ip   <= '0;
      reset_pending   <= 1'b0;
      reset_mac       <= '0;
      reset_ip        <= '0;
      reset_port      <= '0;
      synack_pending  <= 1'b0;
      ack_pending     <= 1'b0;
      timer           <= '0;
      timer_expired   <= 1'b0;
      retransmission  <= 1'b0;
    end else begin
      free_count      <= free_count + 16'd1;
      connection_open <= 1'b0;
      retransmission  <= 1'b0;

      if (arp_request) begin
        arp_pending    <= 1'b1;
        arp_target_mac <= arp_mac;
        arp_target_ip  <= arp_ip;
      end else if (send_arp)
        arp_pending <= 1'b0;

      if (send_reset)
        reset_pending <= 1'b0;
      if (send_synack)
        synack_pending <= 1'b0;
      if (send_data || send_ack)
        ack_pending <= 1'b0;
      if (ack_request)
        ack_pending <= 1'b1;
      if (data_accept)
        expected <= expected + 16'd1;

      base        <= base + 16'(released);
      filled      <= filled + 4'(commit) - released;
      transmitted <= transmitted_next;
      next_send   <= resend ? 4'd0 : send_data ? next_moved : next_kept;
      if (resend)
        retransmission <= 1'b1;

      if (timer_restart || transmitted_none) begin
        timer         <= '0;
        timer_expired <= 1'b0;
      end else if (!timer_expired) begin
        timer         <= timer + TIMER_WIDTH'(1);
        timer_expired <= timer == TIMER_WIDTH'(RETRANSMIT_CYCLES - 2);
      end

      // Connection events
      if (packet_rst) begin
        connected      <= 1'b0;
        filled         <= '0;
        transmitted    <= '0;
        next_send      <= '0;
        synack_pending <= 1'b0;
        ack_pending    <= 1'b0;
      end else if (packet_syn) begin
        connected       <= 1'b1;
        connection_open <= 1'b1;
        expected        <= packet_next_seq;
        first_seq       <= free_count;
        base            <= free_count + 16'd1;
        filled          <= '0;
        transmitted     <= '0;
        next_send       <= '0;
        peer_mac        <= source_mac;
        peer_ip         <= source_ip;
        peer_port       <= source_port;
        synack_pending  <= 1'b1;
        ack_pending     <= 1'b0;
      end else if (packet_other && !connected) begin
        reset_pending <= 1'b1;
        reset_mac     <= source_mac;
        reset_ip      <= source_ip;
        reset_port    <= source_port;
      end
    end

  // Length and channel of each slot
  always_ff @(posedge clock)
    if (commit) begin
      slot_length[fill_slot]  <= reply_commit ? reply_length : trace_length;
      slot_channel[fill_slot] <= trace_commit;
    end

  // Frame fields for the transmitter
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      transmit_start <= 1'b0;
    else
      transmit_start <= send_arp || send_reset || send_synack || send_data || send_ack;

  // Frame fields, which follow the pick alone because they are used only when a start follows
  always_ff @(posedge clock) begin
    transmit_arp     <= pick_arp;
    transmit_mac     <= pick_arp ? arp_target_mac : pick_reset ? reset_mac : peer_mac;
    transmit_ip      <= pick_arp ? arp_target_ip : pick_reset ? reset_ip : peer_ip;
    transmit_port    <= pick_reset ? reset_port : peer_port;
    transmit_flags   <= pick_reset ? FLAG_RST : pick_synack ? FLAG_SYN | FLAG_ACK :
                        pick_data ? FLAG_DATA | FLAG_ACK : FLAG_ACK;
    transmit_channel <= pick_data && slot_channel[send_slot];
    transmit_seq     <= pick_reset ? 16'd0 : pick_synack ? first_seq : pick_data ? send_seq : acknowledged_seq;
    transmit_ack     <= pick_reset ? 16'd0 : expected - 16'd1;
    transmit_length  <= pick_data ? slot_length[send_slot] : 11'd0;
    transmit_slot    <= send_slot;
  end

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  start_apart_from_release: assert property (@(posedge clock) disable iff (!reset_n) !(send_data && release_valid));
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
