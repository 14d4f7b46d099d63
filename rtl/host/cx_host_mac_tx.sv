// Frame builder and RGMII transmit on eth_clk
//
// Each frame is built from the fields that the transport latched: preamble, header bytes, payload from the
// retransmission slot, padding to 60 bytes, FCS and inter-frame gap. Frame bytes come through four registered
// stages from a byte index that runs ahead of the wire, so no position arithmetic sits in front of the output.
// Every byte goes out on both clock edges, low nibble first, with TX_CTL high.
module cx_host_mac_tx #(
  parameter logic [47:0] DEVICE_MAC  = 48'h02_00_00_43_58_4C,
  parameter logic [31:0] DEVICE_IP   = 32'hC0_A8_0A_02,
  parameter logic [15:0] DEVICE_PORT = 16'd8200
) (
  input  logic        clock,
  input  logic        reset_n,

  // frame fields from the transport
  input  logic        transmit_start,
  input  logic        transmit_arp,
  input  logic [47:0] transmit_mac,
  input  logic [31:0] transmit_ip,
  input  logic [15:0] transmit_port,
  input  logic [3:0]  transmit_flags,
  input  logic        transmit_channel,
  input  logic [15:0] transmit_seq,
  input  logic [15:0] transmit_ack,
  input  logic [10:0] transmit_length,
  input  logic [2:0]  transmit_slot,
  output logic        transmit_busy,

  // retransmission slot read port, two cycles of latency
  output logic        slot_read,
  output logic [12:0] slot_read_address,
  input  logic [7:0]  slot_read_data,

  output logic [7:0]  rgmii_tx_data,
  output logic [1:0]  rgmii_tx_control
);

  localparam int          PREAMBLE_BYTES = 8;
  localparam int          HEADER_BYTES   = 54;
  localparam int          ARP_BYTES      = 42;
  localparam int          MINIMUM_BYTES  = 60;
  localparam int          GAP_BYTES      = 12;
  localparam logic [19:0] CHECKSUM_FIXED = 20'h4500 + 20'h4000 + 20'h4011 +
                                           20'(DEVICE_IP[31:16]) + 20'(DEVICE_IP[15:0]);

  // Latched fields
  logic        frame_arp;
  logic [47:0] frame_mac;
  logic [31:0] frame_ip;
  logic [15:0] frame_port;
  logic [3:0]  frame_flags;
  logic        frame_channel;
  logic [15:0] frame_seq;
  logic [15:0] frame_ack;
  logic [10:0] frame_length;
  logic [10:0] read_last;
  logic [2:0]  frame_slot;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [11:0] frame_bytes;
  logic [11:0] payload_end;
  logic [11:0] frame_last_position;
  logic [11:0] fcs_last_position;
  logic [11:0] last_position;
  logic [19:0] checksum_sum;
  logic [16:0] checksum_folded;
  logic [15:0] checksum;

  always_ff @(posedge clock)
    if (transmit_start) begin
      frame_arp     <= transmit_arp;
      frame_mac     <= transmit_mac;
      frame_ip      <= transmit_ip;
      frame_port    <= transmit_port;
      frame_flags   <= transmit_flags;
      frame_channel <= transmit_channel;
      frame_seq     <= transmit_seq;
      frame_ack     <= transmit_ack;
      frame_length  <= transmit_length;
      read_last     <= transmit_length - 11'd1;
      frame_slot    <= transmit_slot;
      ip_length     <= 16'(transmit_length) + 16'd40;
      udp_length    <= 16'(transmit_length) + 16'd20;
      payload_end   <= 12'(transmit_length) + 12'(HEADER_BYTES);
      frame_bytes   <= transmit_arp || transmit_length < 11'(MINIMUM_BYTES - HEADER_BYTES) ?
                       12'(MINIMUM_BYTES) : 12'(transmit_length) + 12'(HEADER_BYTES);
    end

  // Last position of each phase. The start loads every end position with a value that the position never
  // reaches, and the true ends follow from frame_bytes a cycle later, long before the preamble ends. No end can
  // then match in the wrong phase, whatever the registers held before the start.
  always_ff @(posedge clock)
    if (transmit_start) begin
      frame_last_position <= '1;
      fcs_last_position   <= '1;
      last_position       <= '1;
    end else begin
      frame_last_position <= 12'(PREAMBLE_BYTES - 1) + frame_bytes;
      fcs_last_position   <= 12'(PREAMBLE_BYTES + 4 - 1) + frame_bytes;
      last_position       <= 12'(PREAMBLE_BYTES + 4 + GAP_BYTES - 1) + frame_bytes;
    end

  // Header checksum, settled during the preamble
  always_ff @(posedge clock) begin
    checksum_sum    <= CHECKSUM_FIXED + 20'(ip_length) + 20'(frame_ip[31:16]) + 20'(frame_ip[15:0]);
    checksum_folded <= 17'(checksum_sum[15:0]) + 17'(checksum_sum[19:16]);
    checksum        <= ~(checksum_folded[15:0] + 16'(checksum_folded[16]));
  end

  // Position on the wire and its phases
  typedef enum logic [1:0] {
    PREAMBLE,
    FRAME,
    FCS,
    GAP
  } phase_t;

  logic [11:0] position;
  logic        active;
  phase_t      phase;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      active        <= 1'b0;
      position      <= '0;
      phase         <= PREAMBLE;
      transmit_busy <= 1'b0;
    end else if (transmit_start) begin
      active        <= 1'b1;
      position      <= '0;
      phase         <= PREAMBLE;
      transmit_busy <= 1'b1;
    end else if (active) begin
      position <= position + 12'd1;
      if (position == 12'(PREAMBLE_BYTES - 1))
        phase <= FRAME;
      if (position == frame_last_position)
        phase <= FCS;
      if (position == fcs_last_position)
        phase <= GAP;
      if (position == last_position) begin
        active        <= 1'b0;
        transmit_busy <= 1'b0;
      end
    end

  // Header bytes by index, for UDP frames and for ARP replies
  function automatic logic [7:0] udp_byte(input logic [5:0] index);
    case (index)
      6'd0:    return frame_mac[47:40];
      6'd1:    return frame_mac[39:32];
      6'd2:    return frame_mac[31:24];
      6'd3:    return frame_mac[23:16];
      6'd4:    return frame_mac[15:8];
      6'd5:    return frame_mac[7:0];
      6'd6:    return DEVICE_MAC[47:40];
      6'd7:    return DEVICE_MAC[39:32];
      6'd8:    return DEVICE_MAC[31:24];
      6'd9:    return DEVICE_MAC[23:16];
      6'd10:   return DEVICE_MAC[15:8];
      6'd11:   return DEVICE_MAC[7:0];
      6'd12:   return 8'h08;
      6'd14:   return 8'h45;
      6'd16:   return ip_length[15:8];
      6'd17:   return ip_length[7:0];
      6'd20:   return 8'h40;
      6'd22:   return 8'h40;
      6'd23:   return 8'h11;
      6'd24:   return checksum[15:8];
      6'd25:   return checksum[7:0];
      6'd26:   return DEVICE_IP[31:24];
      6'd27:   return DEVICE_IP[23:16];
      6'd28:   return DEVICE_IP[15:8];
      6'd29:   return DEVICE_IP[7:0];
      6'd30:   return frame_ip[31:24];
      6'd31:   return frame_ip[23:16];
      6'd32:   return frame_ip[15:8];
      6'd33:   return frame_ip[7:0];
      6'd34:   return DEVICE_PORT[15:8];
      6'd35:   return DEVICE_PORT[7:0];
      6'd36:   return frame_port[15:8];
      6'd37:   return frame_port[7:0];
      6'd38:   return udp_length[15:8];
      6'd39:   return udp_length[7:0];
      6'd42:   return 8'h01;
      6'd43:   return {4'd0, frame_flags};
      6'd44:   return {7'd0, frame_channel};
      6'd46:   return frame_seq[15:8];
      6'd47:   return frame_seq[7:0];
      6'd48:   return frame_ack[15:8];
      6'd49:   return frame_ack[7:0];
      6'd50:   return {5'd0, frame_length[10:8]};
      6'd51:   return frame_length[7:0];
      default: return 8'h00;
    endcase
  endfunction

  function automatic logic [7:0] arp_byte(input logic [5:0] index);
    case (index)
      6'd0:    return frame_mac[47:40];
      6'd1:    return frame_mac[39:32];
      6'd2:    return frame_mac[31:24];
      6'd3:    return frame_mac[23:16];
      6'd4:    return frame_mac[15:8];
      6'd5:    return frame_mac[7:0];
      6'd6:    return DEVICE_MAC[47:40];
      6'd7:    return DEVICE_MAC[39:32];
      6'd8:    return DEVICE_MAC[31:24];
      6'd9:    return DEVICE_MAC[23:16];
      6'd10:   return DEVICE_MAC[15:8];
      6'd11:   return DEVICE_MAC[7:0];
      6'd12:   return 8'h08;
      6'd13:   return 8'h06;
      6'd15:   return 8'h01;
      6'd16:   return 8'h08;
      6'd18:   return 8'h06;
      6'd19:   return 8'h04;
      6'd21:   return 8'h02;
      6'd22:   return DEVICE_MAC[47:40];
      6'd23:   return DEVICE_MAC[39:32];
      6'd24:   return DEVICE_MAC[31:24];
      6'd25:   return DEVICE_MAC[23:16];
      6'd26:   return DEVICE_MAC[15:8];
      6'd27:   return DEVICE_MAC[7:0];
      6'd28:   return DEVICE_IP[31:24];
      6'd29:   return DEVICE_IP[23:16];
      6'd30:   return DEVICE_IP[15:8];
      6'd31:   return DEVICE_IP[7:0];
      6'd32:   return frame_mac[47:40];
      6'd33:   return frame_mac[39:32];
      6'd34:   return frame_mac[31:24];
      6'd35:   return frame_mac[23:16];
      6'd36:   return frame_mac[15:8];
      6'd37:   return frame_mac[7:0];
      6'd38:   return frame_ip[31:24];
      6'd39:   return frame_ip[23:16];
      6'd40:   return frame_ip[15:8];
      6'd41:   return frame_ip[7:0];
      default: return 8'h00;
    endcase
  endfunction

  // The byte index runs four cycles behind the position. Stage one picks a byte from each half group of four by
  // the two low index bits, stage two picks the half, stage three picks the group and works out the region, and
  // stage four forms the byte, so the byte for index j is ready as position j + 8 starts.
  logic [11:0] build_index;
  logic [11:0] half_index;
  logic [11:0] group_index;
  logic [7:0]  half_byte [7][2];
  logic [7:0]  group_byte [7];
  logic [7:0]  header_stage;
  logic        header_region;
  logic        payload_region;

  always_ff @(posedge clock)
    if (transmit_start)
      build_index <= 12'd0 - 12'd4;
    else
      build_index <= build_index + 12'd1;

  always_ff @(posedge clock) begin
    half_index <= build_index;
    for (int group = 0; group < 7; group++)
      for (int half = 0; half < 2; half++)
        half_byte[group][half] <= frame_arp ? arp_byte({3'(group), 1'(half), build_index[1:0]}) :
                                              udp_byte({3'(group), 1'(half), build_index[1:0]});
  end

  always_ff @(posedge clock) begin
    group_index <= half_index;
    for (int group = 0; group < 7; group++)
      group_byte[group] <= half_byte[group][half_index[2]];
  end

  always_ff @(posedge clock) begin
    header_stage   <= group_index[5:3] == 3'd7 ? 8'h00 : group_byte[group_index[5:3]];
    header_region  <= group_index < (frame_arp ? 12'(ARP_BYTES) : 12'(HEADER_BYTES));
    payload_region <= !frame_arp && group_index >= 12'(HEADER_BYTES) && group_index < payload_end;
  end

  // Payload reads start two cycles ahead of stage four. The start is armed by the frame and found a cycle
  // early from the byte index.
  logic        reading;
  logic        read_armed;
  logic        read_due;
  logic [10:0] read_count;

  always_ff @(posedge clock)
    read_due <= build_index == 12'(HEADER_BYTES - 1) && !transmit_start;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      reading    <= 1'b0;
      read_armed <= 1'b0;
      read_count <= '0;
    end else if (transmit_start) begin
      reading    <= 1'b0;
      read_armed <= !transmit_arp && transmit_length != 11'd0;
      read_count <= '0;
    end else if (reading) begin
      read_count <= read_count + 11'd1;
      if (read_count == read_last)
        reading <= 1'b0;
    end else if (read_armed && read_due) begin
      reading    <= 1'b1;
      read_armed <= 1'b0;
    end

  assign slot_read         = reading;
  assign slot_read_address = {frame_slot, read_count[9:0]};

  // Stage four and the output register with the FCS
  logic [7:0]  frame_byte;
  logic [31:0] crc;
  logic [31:0] crc_next;

  always_ff @(posedge clock)
    frame_byte <= header_region ? header_stage : payload_region ? slot_read_data : 8'h00;

  cx_host_crc32 transmit_crc (
    .crc_in  (crc),
    .data    (frame_byte),
    .crc_out (crc_next)
  );

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      crc              <= '1;
      rgmii_tx_data    <= '0;
      rgmii_tx_control <= '0;
    end else if (!active || phase == GAP) begin
      crc              <= '1;
      rgmii_tx_data    <= '0;
      rgmii_tx_control <= '0;
    end else if (phase == PREAMBLE) begin
      rgmii_tx_data    <= position == 12'(PREAMBLE_BYTES - 1) ? 8'hD5 : 8'h55;
      rgmii_tx_control <= 2'b11;
    end else if (phase == FRAME) begin
      crc              <= crc_next;
      rgmii_tx_data    <= frame_byte;
      rgmii_tx_control <= 2'b11;
    end else begin
      crc              <= {8'd0, crc[31:8]};
      rgmii_tx_data    <= ~crc[7:0];
      rgmii_tx_control <= 2'b11;
    end

endmodule
