// RGMII receive and the frame buffer from eth_rx_clk to eth_clk
//
// On eth_rx_clk we strip the preamble, check the FCS and write each good frame of 64 to 1,522 bytes into an 8 KB
// buffer behind a two-byte length record, and a bad frame is rewound and counted. Committed frames are published
// to eth_clk through a Gray pointer. On eth_clk the buffer is read through a four-byte prefetch queue, so the
// parser can take a byte every cycle or jump to the next frame.
module cx_host_mac_rx #(
  parameter int ADDRESS_WIDTH = 13,
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1
) (
  input  logic                     rx_clock,
  input  logic                     rx_reset_n,
  input  logic [7:0]               rgmii_rx_data,
  input  logic [1:0]               rgmii_rx_control,

  input  logic                     clock,
  input  logic                     reset_n,
  output logic                     byte_valid,
  output logic [7:0]               byte_data,
  output logic [POINTER_WIDTH-1:0] byte_pointer,
  input  logic                     byte_take,
  input  logic                     jump,
  input  logic [POINTER_WIDTH-1:0] jump_pointer,
  output logic                     frame_rejected
);

  localparam int          DEPTH          = 1 << ADDRESS_WIDTH;
  localparam int          GRANULE_WIDTH  = POINTER_WIDTH - 1;
  localparam logic [10:0] MINIMUM_LENGTH = 11'd64;
  localparam logic [10:0] MAXIMUM_LENGTH = 11'd1522;
  localparam logic [31:0] CRC_RESIDUE    = 32'hDEBB_20E3;

  // Each bit is its own XOR reduction, so synthesis builds a tree rather than a chain from the top bit
  function automatic logic [GRANULE_WIDTH-1:0] to_binary(input logic [GRANULE_WIDTH-1:0] gray);
    logic [GRANULE_WIDTH-1:0] binary;
    for (int i = 0; i < GRANULE_WIDTH; i++)
      binary[i] = ^(gray >> i);
    return binary;
  endfunction

  // ------------------------------------------------------------------------------------------------------------
  // eth_rx_clk side

  // Input registers, RX_CTL carries DV on the rising edge and DV XOR ER on the falling edge
  logic [7:0] rx_byte;
  logic       rx_valid;
  logic       rx_error;

  always_ff @(posedge rx_clock or negedge rx_reset_n)
    if (!rx_reset_n) begin
      rx_valid <= 1'b0;
      rx_error <= 1'b0;
    end else begin
      rx_valid <= rgmii_rx_control[0];
      rx_error <= rgmii_rx_control[0] ^ rgmii_rx_control[1];
    end

  always_ff @(posedge rx_clock)
    rx_byte <= rgmii_rx_data;

  // Free space against the reader's published pointer
  logic [GRANULE_WIDTH-1:0] read_granule_gray;
  logic [POINTER_WIDTH-1:0] read_pointer_seen;
  logic [GRANULE_WIDTH-1:0] read_granule_published_gray;

  cx_sync #(.WIDTH(GRANULE_WIDTH)) read_pointer_sync (
    .clock    (rx_clock),
    .data_in  (read_granule_published_gray),
    .data_out (read_granule_gray)
  );

  always_ff @(posedge rx_clock or negedge rx_reset_n)
    if (!rx_reset_n)
      read_pointer_seen <= '0;
    else
      read_pointer_seen <= {to_binary(read_granule_gray), 1'b0};

  // Frame state
  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    DATA,
    DISCARD,
    CHECK,
    COMMIT_LOW,
    COMMIT_HIGH
  } receive_state_t;

  receive_state_t           state;
  logic [POINTER_WIDTH-1:0] committed;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] used;
  logic [10:0]              length;
  logic [10:0]              stored_length;
  logic [31:0]              crc;
  logic [31:0]              crc_next;
  logic                     frame_bad;
  logic                     full;
  logic                     store;
  logic                     reject_toggle;

  cx_host_crc32 receive_crc (
    .crc_in  (crc),
    .data    (rx_byte),
    .crc_out (crc_next)
  );

  // The full flag is a cycle old, so it is raised two bytes early
  assign used = write_pointer - read_pointer_seen;

  always_ff @(posedge rx_clock or negedge rx_reset_n)
    if (!rx_reset_n)
      full <= 1'b0;
    else
      full <= used >= POINTER_WIDTH'(DEPTH - 2);

  assign store         = state == DATA && rx_valid && !frame_bad && !full && length != MAXIMUM_LENGTH;
  assign stored_length = length - 11'd4;

  always_ff @(posedge rx_clock or negedge rx_reset_n)
    if (!rx_reset_n) begin
      state         <= IDLE;
      committed     <= '0;
      write_pointer <= POINTER_WIDTH'(2);
      length        <= '0;
      crc           <= '1;
      frame_bad     <= 1'b0;
      reject_toggle <= 1'b0;
    end else begin
      case (state)
        IDLE, PREAMBLE: begin
          length        <= '0;
          crc           <= '1;
          frame_bad     <= 1'b0;
          write_pointer <= committed + POINTER_WIDTH'(2);
          if (!rx_valid) begin
            if (state == PREAMBLE)
              reject_toggle <= !reject_toggle;
            state <= IDLE;
          end else if (rx_byte == 8'hD5)
            state <= DATA;
          else if (rx_byte == 8'h55)
            state <= PREAMBLE;
          else
            state <= DISCARD;
        end

        DATA:
          if (rx_valid) begin
            crc    <= crc_next;
            length <= length == 11'h7FF ? length : length + 11'd1;
            if (store)
              write_pointer <= write_pointer + POINTER_WIDTH'(1);
            if (rx_error || full || length == MAXIMUM_LENGTH)
              frame_bad <= 1'b1;
          end else
            state <= CHECK;

        CHECK:
          if (frame_bad || length < MINIMUM_LENGTH || crc != CRC_RESIDUE) begin
            reject_toggle <= !reject_toggle;
            state         <= rx_valid ? PREAMBLE : IDLE;
          end else
            state <= COMMIT_LOW;

        COMMIT_LOW:
          state <= COMMIT_HIGH;

        COMMIT_HIGH: begin
          committed <= committed + POINTER_WIDTH'(2) + POINTER_WIDTH'(stored_length) +
                       POINTER_WIDTH'(stored_length[0]);
          state     <= rx_valid ? PREAMBLE : IDLE;
        end

        DISCARD:
          if (!rx_valid) begin
            reject_toggle <= !reject_toggle;
            state         <= IDLE;
          end

        default:
          state <= IDLE;
      endcase
    end

  // Buffer write port, registered
  logic                     memory_write;
  logic [ADDRESS_WIDTH-1:0] memory_write_address;
  logic [7:0]               memory_write_data;

  always_ff @(posedge rx_clock or negedge rx_reset_n)
    if (!rx_reset_n)
      memory_write <= 1'b0;
    else
      memory_write <= store || state == COMMIT_LOW || state == COMMIT_HIGH;

  always_ff @(posedge rx_clock)
    case (state)
      COMMIT_LOW: begin
        memory_write_address <= committed[ADDRESS_WIDTH-1:0];
        memory_write_data    <= stored_length[7:0];
      end
      COMMIT_HIGH: begin
        memory_write_address <= committed[ADDRESS_WIDTH-1:0] + ADDRESS_WIDTH'(1);
        memory_write_data    <= {5'd0, stored_length[10:8]};
      end
      default: begin
        memory_write_address <= write_pointer[ADDRESS_WIDTH-1:0];
        memory_write_data    <= rx_byte;
      end
    endcase

  // Commit publishing. Both clocks run at 125 MHz and either can be the faster, so a pointer that stepped every
  // cycle could move twice in one destination cycle. It is published in two-byte steps at most every other cycle,
  // which still keeps up with the line rate, and frames are padded to an even size for this.
  logic [GRANULE_WIDTH-1:0] committed_granule;
  logic [GRANULE_WIDTH-1:0] committed_granule_gray;
  logic                     publish_wait;

  always_ff @(posedge rx_clock or negedge rx_reset_n)
    if (!rx_reset_n) begin
      committed_granule      <= '0;
      committed_granule_gray <= '0;
      publish_wait           <= 1'b0;
    end else begin
      publish_wait <= 1'b0;
      if (!publish_wait && committed_granule != committed[POINTER_WIDTH-1:1]) begin
        committed_granule <= committed_granule + GRANULE_WIDTH'(1);
        publish_wait      <= 1'b1;
      end
      committed_granule_gray <= committed_granule ^ (committed_granule >> 1);
    end

  // ------------------------------------------------------------------------------------------------------------
  // Frame buffer

  logic                     memory_read;
  logic [POINTER_WIDTH-1:0] fetch_pointer;
  logic [7:0]               memory_read_data;

  cx_sram_2p_2clk #(.WIDTH(8), .DEPTH(DEPTH), .OUTPUT_REGISTER(1'b1)) frames (
    .write_clock   (rx_clock),
    .write_enable  (memory_write),
    .write_address (memory_write_address),
    .write_data    (memory_write_data),
    .read_clock    (clock),
    .read_enable   (memory_read),
    .read_address  (fetch_pointer[ADDRESS_WIDTH-1:0]),
    .read_data     (memory_read_data)
  );

  // ------------------------------------------------------------------------------------------------------------
  // eth_clk side

  logic [GRANULE_WIDTH-1:0] committed_gray_seen;
  logic [POINTER_WIDTH-1:0] committed_seen;

  cx_sync #(.WIDTH(GRANULE_WIDTH)) committed_sync (
    .clock    (clock),
    .data_in  (committed_granule_gray),
    .data_out (committed_gray_seen)
  );

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      committed_seen <= '0;
    else
      committed_seen <= {to_binary(committed_gray_seen), 1'b0};

  // Prefetch queue, two reads in flight and four entries
  logic [1:0]               in_flight;
  logic [7:0]               queue [4];
  logic [1:0]               queue_head;
  logic [1:0]               queue_tail;
  logic [2:0]               queue_count;
  logic [2:0]               occupancy;
  logic [POINTER_WIDTH-1:0] head_pointer;

  // occupancy counts the queue and the reads in flight together

  // The parser can jump to the end of a frame before all of it is published, so the fetch pointer may run ahead
  // of the committed pointer for a while and the distance is taken as signed. It is a cycle old, so the read made
  // in that cycle is taken off, and nothing is read in the cycle after a jump. A read in the cycle of the jump is
  // let through to keep the parser's state off the read enable, and it is dropped with the other reads in flight.
  // The distance is kept only as the three flags that the read needs.
  logic [POINTER_WIDTH-1:0] distance;
  logic                     unread_behind;
  logic                     unread_several;
  logic                     unread_one;
  logic                     jumped;
  logic                     available;

  assign distance = committed_seen - fetch_pointer;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      unread_behind  <= 1'b0;
      unread_several <= 1'b0;
      unread_one     <= 1'b0;
      jumped         <= 1'b0;
    end else begin
      unread_behind  <= distance[ADDRESS_WIDTH];
      unread_several <= distance[ADDRESS_WIDTH-1:1] != '0;
      unread_one     <= distance[0];
      jumped         <= jump;
    end

  assign available   = !unread_behind && (unread_several || (unread_one && !in_flight[0]));
  assign memory_read = !jumped && available && !occupancy[2];

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      fetch_pointer <= '0;
      head_pointer  <= '0;
      in_flight     <= '0;
      queue_head    <= '0;
      queue_tail    <= '0;
      queue_count   <= '0;
      occupancy     <= '0;
    end else if (jump) begin
      fetch_pointer <= jump_pointer;
      head_pointer  <= jump_pointer;
      in_flight     <= '0;
      queue_head    <= '0;
      queue_tail    <= '0;
      queue_count   <= '0;
      occupancy     <= '0;
    end else begin
      in_flight <= {in_flight[0], memory_read};
      if (memory_read)
        fetch_pointer <= fetch_pointer + POINTER_WIDTH'(1);
      if (in_flight[1])
        queue_tail <= queue_tail + 2'd1;
      if (byte_take) begin
        queue_head   <= queue_head + 2'd1;
        head_pointer <= head_pointer + POINTER_WIDTH'(1);
      end
      queue_count <= queue_count + 3'(in_flight[1]) - 3'(byte_take);
      occupancy   <= occupancy + 3'(memory_read) - 3'(byte_take);
    end

  always_ff @(posedge clock)
    if (in_flight[1])
      queue[queue_tail] <= memory_read_data;

  assign byte_valid   = queue_count != 3'd0;
  assign byte_data    = queue[queue_head];
  assign byte_pointer = head_pointer;

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  occupancy_counts_queue: assert property (@(posedge clock) disable iff (!reset_n)
    occupancy == queue_count + 3'(in_flight[0]) + 3'(in_flight[1]));
  /* verilator lint_on SYNCASYNCNET */
`endif

  // Release publishing
  logic [GRANULE_WIDTH-1:0] read_granule;
  logic                     release_wait;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      read_granule                <= '0;
      read_granule_published_gray <= '0;
      release_wait                <= 1'b0;
    end else begin
      release_wait <= 1'b0;
      if (!release_wait && read_granule != head_pointer[POINTER_WIDTH-1:1]) begin
        read_granule <= read_granule + GRANULE_WIDTH'(1);
        release_wait <= 1'b1;
      end
      read_granule_published_gray <= read_granule ^ (read_granule >> 1);
    end

  // Rejected frames, one toggle each
  logic reject_seen;
  logic reject_last;

  cx_sync #(.WIDTH(1)) reject_sync (
    .clock    (clock),
    .data_in  (reject_toggle),
    .data_out (reject_seen)
  );

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      reject_last    <= 1'b0;
      frame_rejected <= 1'b0;
    end else begin
      reject_last    <= reject_seen;
      frame_rejected <= reject_seen != reject_last;
    end

endmodule
