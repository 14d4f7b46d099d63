// Frame parser, receive side of the transport and the register channel
//
// The first 54 bytes of each frame are shifted into a header register and checked there, as an ARP request for our
// address or as IPv4 and UDP to our port with a well-formed transport header. Good packets become events for the
// transport module, and everything else is counted and skipped. An in-order DATA packet on the register channel is
// carried out here a word at a time, and its reply is written into the retransmission slot that the transport
// module names.
module cx_host_parser #(
  parameter logic [47:0] DEVICE_MAC  = 48'h02_00_00_43_58_4C,
  parameter logic [31:0] DEVICE_IP   = 32'hC0_A8_0A_02,
  parameter logic [15:0] DEVICE_PORT = 16'd8200,
  parameter int          POINTER_WIDTH = 14
) (
  input  logic                     clock,
  input  logic                     reset_n,

  // receive buffer
  input  logic                     byte_valid,
  input  logic [7:0]               byte_data,
  input  logic [POINTER_WIDTH-1:0] byte_pointer,
  output logic                     byte_take,
  output logic                     jump,
  output logic [POINTER_WIDTH-1:0] jump_pointer,

  // events for the transport
  output logic                     arp_request,
  output logic [47:0]              arp_mac,
  output logic [31:0]              arp_ip,
  output logic                     packet_valid,
  output logic [3:0]               packet_flags,
  output logic [15:0]              packet_seq,
  output logic [15:0]              packet_ack,
  output logic [47:0]              source_mac,
  output logic [31:0]              source_ip,
  output logic [15:0]              source_port,
  output logic                     data_accept,
  output logic                     ack_request,
  output logic                     packet_dropped,
  input  logic                     connected,
  input  logic [15:0]              expected,

  // reply slot
  output logic                     fill_request,
  input  logic                     fill_grant,
  input  logic                     window_room,
  output logic                     fill_write,
  output logic [9:0]               fill_offset,
  output logic [7:0]               fill_data,
  output logic                     reply_commit,
  output logic [10:0]              reply_length,

  // register block
  output logic                     access_valid,
  output logic                     access_write,
  output logic [31:0]              access_address,
  output logic [31:0]              access_write_data,
  input  logic                     access_done,
  input  logic [31:0]              access_read_data,
  input  logic [1:0]               access_status
);

  localparam int          HEADER_BYTES = 54;
  localparam logic [3:0]  FLAG_SYN     = 4'b0001;
  localparam logic [3:0]  FLAG_RST     = 4'b0100;
  localparam logic [3:0]  FLAG_DATA    = 4'b1000;
  localparam logic [7:0]  OP_READ      = 8'd1;
  localparam logic [7:0]  OP_WRITE     = 8'd2;
  localparam logic [10:0] PAYLOAD_MAX  = 11'd1024;

  typedef enum logic [4:0] {
    LENGTH_LOW,
    LENGTH_HIGH,
    HEADER,
    HEADER_LAST,
    CHECK,
    COMPARE,
    VERIFY,
    DISPATCH,
    DATA,
    RELEASE,
    RELEASE_WAIT,
    WAIT_FILL,
    TRANSACTION_START,
    TRANSACTION_HEADER,
    TRANSACTION_SIZE,
    TRANSACTION_CHECK,
    WRITE_DATA,
    ACCESS,
    ACCESS_WAIT,
    READ_OUT,
    NEXT_WORD,
    STATUS,
    FINISH,
    SKIP
  } parser_state_t;

  parser_state_t state;
  logic          intake;

  // Frame record and header
  logic [10:0]              frame_length;
  logic [POINTER_WIDTH-1:0] frame_start;
  logic [POINTER_WIDTH-1:0] frame_end;
  logic [5:0]               offset;
  logic [8*HEADER_BYTES-1:0] header;
  logic [19:0]              checksum_sum;

  // Header fields, a field of n bytes at offset o sits at header[8*(54-o-n) +: 8*n]
  logic [47:0] destination_mac;
  logic [15:0] ether_type;
  logic [63:0] arp_fixed;
  logic [31:0] arp_target_ip;
  logic [7:0]  ip_version_length;
  logic [15:0] ip_total_length;
  logic [13:0] ip_fragment;
  logic [7:0]  ip_protocol;
  logic [31:0] ip_destination;
  logic [15:0] udp_destination;
  logic [15:0] udp_length;
  logic [7:0]  transport_version;
  logic [7:0]  transport_flags;
  logic [7:0]  transport_channel;
  logic [15:0] transport_length;
  logic        packet_channel;

  assign destination_mac   = header[8*48 +: 48];
  assign source_mac        = header[8*42 +: 48];
  assign ether_type        = header[8*40 +: 16];
  assign arp_fixed         = header[8*32 +: 64];
  assign arp_mac           = header[8*26 +: 48];
  assign arp_ip            = header[8*22 +: 32];
  assign arp_target_ip     = header[8*12 +: 32];
  assign ip_version_length = header[8*39 +: 8];
  assign ip_total_length   = header[8*36 +: 16];
  assign ip_fragment       = header[8*32 +: 14];
  assign ip_protocol       = header[8*30 +: 8];
  assign source_ip         = header[8*24 +: 32];
  assign ip_destination    = header[8*20 +: 32];
  assign source_port       = header[8*18 +: 16];
  assign udp_destination   = header[8*16 +: 16];
  assign udp_length        = header[8*14 +: 16];
  assign transport_version = header[8*11 +: 8];
  assign transport_flags   = header[8*10 +: 8];
  assign transport_channel = header[8*9 +: 8];
  assign packet_seq        = header[8*6 +: 16];
  assign packet_ack        = header[8*4 +: 16];
  assign transport_length  = header[8*2 +: 16];
  assign packet_flags      = transport_flags[3:0];
  assign packet_channel    = transport_channel[0];

  // Checks, first stage
  logic        mac_ours;
  logic        mac_broadcast;
  logic        type_arp;
  logic        type_ipv4;
  logic        arp_fields;
  logic        arp_target_ours;
  logic        ip_fields;
  logic        ip_destination_ours;
  logic        transport_fields;
  logic [15:0] ip_udp_difference;
  logic [15:0] udp_transport_difference;
  logic        ip_long_enough;
  logic [16:0] frame_surplus;
  logic [16:0] checksum_folded;

  // Checks, second stage
  logic        address_good;
  logic        arp_match;
  logic        ip_match;
  logic        lengths_match;
  logic        frame_long_enough;
  logic        checksum_good;

  // Checks, third stage
  logic arp_good;
  logic transport_good;

  // Register channel
  logic [10:0] remaining;
  logic [10:0] write_offset;
  logic [10:0] transaction_offset;
  logic [2:0]  byte_index;
  logic        operation_read;
  logic [7:0]  word_count;
  logic [7:0]  request_status;
  logic [7:0]  word_index;
  logic [31:0] word;
  logic [1:0]  status;
  logic [10:0] word_bytes;
  logic        operation_good;
  logic        write_fits;
  logic [11:0] header_end;
  logic [12:0] reply_room;
  logic        reply_fits;
  logic        word_last;

  // Byte intake. intake is set exactly in the states that take bytes (LENGTH_LOW, LENGTH_HIGH, HEADER,
  // TRANSACTION_HEADER and WRITE_DATA) and is kept as a register of its own, so the take needs no state decode.
  assign byte_take = byte_valid && intake;

  assign jump         = state == SKIP;
  assign jump_pointer = frame_end;

  // The end of the frame, needed only when it is skipped, follows the record a cycle behind
  always_ff @(posedge clock)
    frame_end <= frame_start + POINTER_WIDTH'(2) + POINTER_WIDTH'(frame_length) + POINTER_WIDTH'(frame_length[0]);

  // The header bytes go through a register first, so the take decision does not drive the 432 shift enables or
  // the IP header checksum, which is summed from the same register
  logic       header_shift;
  logic [7:0] header_byte;
  logic       checksum_add;
  logic       checksum_high;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      header_shift  <= 1'b0;
      checksum_add  <= 1'b0;
      checksum_high <= 1'b0;
      checksum_sum  <= '0;
    end else begin
      header_shift  <= state == HEADER && byte_take;
      checksum_add  <= state == HEADER && byte_take && offset >= 6'd14 && offset <= 6'd33;
      checksum_high <= !offset[0];
      if (state == LENGTH_HIGH)
        checksum_sum <= '0;
      else if (checksum_add)
        checksum_sum <= checksum_sum + (checksum_high ? {4'd0, header_byte, 8'd0} : {12'd0, header_byte});
    end

  always_ff @(posedge clock) begin
    header_byte <= byte_data;
    if (header_shift)
      header <= {header[8*HEADER_BYTES-9:0], header_byte};
  end

  // The DATA state's decisions are taken from the header and the connection a cycle early. Neither moves between
  // the two cycles, because the transport acts on this packet only after the DATA state.
  logic data_plain;
  logic data_in_order;

  always_ff @(posedge clock) begin
    data_plain    <= (packet_flags & (FLAG_DATA | FLAG_SYN | FLAG_RST)) == FLAG_DATA && connected;
    data_in_order <= packet_seq == expected;
  end

  // The size of a transaction's words and the room left in the reply are needed only once its header is in, and
  // the word index is compared in NEXT_WORD, which never follows a change of the index directly
  always_ff @(posedge clock) begin
    word_bytes <= {1'b0, word_count, 2'b00} + 11'd4;
    reply_room <= 13'(PAYLOAD_MAX) - 13'(header_end);
    word_last  <= word_index == word_count;
  end

  // Parser state
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      state          <= LENGTH_LOW;
      intake         <= 1'b1;
      frame_length   <= '0;
      frame_start    <= '0;
      offset         <= '0;
      arp_request    <= 1'b0;
      packet_valid   <= 1'b0;
      data_accept    <= 1'b0;
      ack_request    <= 1'b0;
      packet_dropped <= 1'b0;
      fill_request   <= 1'b0;
      fill_write     <= 1'b0;
      reply_commit   <= 1'b0;
      reply_length   <= '0;
      access_valid   <= 1'b0;
      remaining      <= '0;
      write_offset   <= '0;
      byte_index     <= '0;
      status         <= '0;
      operation_read <= 1'b0;
      access_write   <= 1'b0;
      word_count     <= '0;
      request_status <= '0;
      access_address <= '0;
      word_index     <= '0;
      word           <= '0;
      operation_good <= 1'b0;
      write_fits     <= 1'b0;
      header_end     <= '0;
      reply_fits     <= 1'b0;
      fill_offset    <= '0;
      fill_data      <= '0;
      transaction_offset <= '0;
    end else begin
      arp_request    <= 1'b0;
      packet_valid   <= 1'b0;
      data_accept    <= 1'b0;
      ack_request    <= 1'b0;
      packet_dropped <= 1'b0;
      fill_write     <= 1'b0;
      reply_commit   <= 1'b0;
      access_valid   <= 1'b0;

      case (state)
        LENGTH_LOW:
          if (byte_take) begin
            frame_start        <= byte_pointer;
            frame_length[7:0]  <= byte_data;
            state              <= LENGTH_HIGH;
          end

        LENGTH_HIGH:
          if (byte_take) begin
            frame_length[10:8] <= byte_data[2:0];
            offset             <= '0;
            state              <= HEADER;
          end

        HEADER:
          if (byte_take) begin
            offset <= offset + 6'd1;
            if (offset == 6'(HEADER_BYTES - 1)) begin
              intake <= 1'b0;
              state  <= HEADER_LAST;
            end
          end

        HEADER_LAST:
          state <= CHECK;

        CHECK:
          state <= COMPARE;

        COMPARE:
          state <= VERIFY;

        VERIFY:
          state <= DISPATCH;

        DISPATCH:
          if (arp_good) begin
            arp_request <= 1'b1;
            state       <= SKIP;
          end else if (transport_good) begin
            packet_valid <= 1'b1;
            state        <= DATA;
          end else begin
            packet_dropped <= 1'b1;
            state          <= SKIP;
          end

        DATA:
          if (!data_plain)
            state <= SKIP;
          else if (!data_in_order) begin
            ack_request <= 1'b1;
            state       <= SKIP;
          end else if (packet_channel) begin
            data_accept <= 1'b1;
            ack_request <= 1'b1;
            state       <= SKIP;
          end else begin
            fill_request <= 1'b1;
            state        <= RELEASE;
          end

        // The transport applies the packet's acknowledgement in the second of these cycles, before the window is
        // looked at
        RELEASE:
          state <= RELEASE_WAIT;

        RELEASE_WAIT:
          state <= WAIT_FILL;

        // A request is taken only when a slot is free for its reply, and otherwise the host sends it again
        WAIT_FILL:
          if (fill_grant) begin
            if (window_room) begin
              data_accept  <= 1'b1;
              remaining    <= transport_length[10:0];
              reply_length <= '0;
              state        <= TRANSACTION_START;
            end else begin
              packet_dropped <= 1'b1;
              state          <= SKIP;
            end
          end

        TRANSACTION_START: begin
          transaction_offset <= reply_length;
          header_end         <= 12'(reply_length) + 12'd8;
          write_offset       <= reply_length;
          byte_index         <= '0;
          intake             <= remaining >= 11'd8;
          state              <= remaining < 11'd8 ? FINISH : TRANSACTION_HEADER;
        end

        // The request header is copied into the reply as it arrives, with the reply bit set and the status
        // written last. Bytes that would fall past the slot are not written.
        TRANSACTION_HEADER:
          if (byte_take) begin
            case (byte_index)
              3'd0: begin
                operation_read <= byte_data == OP_READ;
                access_write   <= byte_data == OP_WRITE;
              end
              3'd1:    word_count <= byte_data;
              3'd2:    request_status <= byte_data;
              3'd3:    ;
              default: access_address <= {access_address[23:0], byte_data};
            endcase
            fill_write   <= !write_offset[10];
            fill_offset  <= write_offset[9:0];
            fill_data    <= byte_index == 3'd0 ? byte_data | 8'h80 : byte_index == 3'd2 ? 8'd0 : byte_data;
            write_offset <= write_offset + 11'd1;
            remaining    <= remaining - 11'd1;
            byte_index   <= byte_index + 3'd1;
            if (byte_index == 3'd7) begin
              intake <= 1'b0;
              state  <= TRANSACTION_SIZE;
            end
          end

        TRANSACTION_SIZE: begin
          operation_good <= (operation_read || access_write) && request_status == 8'd0;
          write_fits     <= !access_write || remaining >= word_bytes;
          reply_fits     <= !reply_room[12] && (operation_read ? 12'(word_bytes) : 12'd0) <= reply_room[11:0];
          state          <= TRANSACTION_CHECK;
        end

        TRANSACTION_CHECK: begin
          status     <= '0;
          word_index <= '0;
          byte_index <= '0;
          if (!(operation_good && write_fits && reply_fits))
            state <= FINISH;
          else begin
            intake <= access_write;
            state  <= access_write ? WRITE_DATA : ACCESS;
          end
        end

        WRITE_DATA:
          if (byte_take) begin
            word       <= {word[23:0], byte_data};
            remaining  <= remaining - 11'd1;
            byte_index <= byte_index + 3'd1;
            if (byte_index == 3'd3) begin
              byte_index <= '0;
              intake     <= 1'b0;
              state      <= status == 2'd0 ? ACCESS : NEXT_WORD;
            end
          end

        ACCESS: begin
          access_valid <= 1'b1;
          state        <= ACCESS_WAIT;
        end

        ACCESS_WAIT:
          if (access_done) begin
            status <= access_status;
            word   <= access_status == 2'd0 ? access_read_data : 32'd0;
            state  <= operation_read ? READ_OUT : NEXT_WORD;
          end

        READ_OUT: begin
          fill_write   <= 1'b1;
          fill_offset  <= write_offset[9:0];
          fill_data    <= word[31:24];
          word         <= {word[23:0], 8'd0};
          write_offset <= write_offset + 11'd1;
          byte_index   <= byte_index + 3'd1;
          if (byte_index == 3'd3) begin
            byte_index <= '0;
            state      <= NEXT_WORD;
          end
        end

        // After a failure the rest of a write is read and ignored, and the rest of a read is sent as zeros
        NEXT_WORD: begin
          access_address <= access_address + 32'd4;
          word_index     <= word_index + 8'd1;
          word           <= '0;
          if (word_last)
            state <= STATUS;
          else if (access_write) begin
            intake <= 1'b1;
            state  <= WRITE_DATA;
          end else
            state <= status == 2'd0 ? ACCESS : READ_OUT;
        end

        STATUS: begin
          fill_write   <= 1'b1;
          fill_offset  <= transaction_offset[9:0] + 10'd2;
          fill_data    <= {6'd0, status};
          reply_length <= write_offset;
          state        <= TRANSACTION_START;
        end

        FINISH: begin
          reply_commit <= 1'b1;
          ack_request  <= 1'b1;
          state        <= SKIP;
        end

        SKIP: begin
          fill_request <= 1'b0;
          intake       <= 1'b1;
          state        <= LENGTH_LOW;
        end

        default: begin
          intake <= 1'b0;
          state  <= SKIP;
        end
      endcase
    end

  assign access_write_data = word;

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  intake_follows_state: assert property (@(posedge clock) disable iff (!reset_n)
    intake == (state inside {LENGTH_LOW, LENGTH_HIGH, HEADER, TRANSACTION_HEADER, WRITE_DATA}));
  /* verilator lint_on SYNCASYNCNET */
`endif

  // Header checks in three stages, from the CHECK state to DISPATCH
  always_ff @(posedge clock) begin
    mac_ours          <= destination_mac == DEVICE_MAC;
    mac_broadcast     <= destination_mac == 48'hFFFF_FFFF_FFFF;
    type_arp          <= ether_type == 16'h0806;
    type_ipv4         <= ether_type == 16'h0800;
    arp_fields        <= arp_fixed == 64'h0001_0800_0604_0001;
    arp_target_ours   <= arp_target_ip == DEVICE_IP;
    ip_fields         <= ip_version_length == 8'h45 && ip_fragment == 14'd0 && ip_protocol == 8'd17;
    ip_destination_ours      <= ip_destination == DEVICE_IP && udp_destination == DEVICE_PORT;
    transport_fields  <= transport_version == 8'd1 && transport_flags[7:4] == 4'd0 &&
                         transport_channel[7:1] == 7'd0 && transport_length <= 16'(PAYLOAD_MAX);
    ip_udp_difference        <= ip_total_length - udp_length;
    udp_transport_difference <= udp_length - transport_length;
    ip_long_enough    <= ip_total_length >= 16'd40;
    frame_surplus     <= 17'(frame_length) - 17'(ip_total_length);
    checksum_folded   <= 17'(checksum_sum[15:0]) + 17'(checksum_sum[19:16]);

    address_good      <= mac_ours && type_ipv4;
    arp_match         <= type_arp && (mac_ours || mac_broadcast) && arp_fields && arp_target_ours;
    ip_match          <= ip_fields && ip_destination_ours && transport_fields;
    lengths_match     <= ip_udp_difference == 16'd20 && udp_transport_difference == 16'd20;
    frame_long_enough <= ip_long_enough && !frame_surplus[16] && frame_surplus[15:0] >= 16'd14;
    checksum_good     <= checksum_folded[15:0] + 16'(checksum_folded[16]) == 16'hFFFF;

    arp_good          <= arp_match;
    transport_good    <= address_good && ip_match && lengths_match && frame_long_enough && checksum_good;
  end

endmodule
