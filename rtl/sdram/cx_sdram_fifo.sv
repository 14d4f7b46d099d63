// Dual-clock FIFO with Gray pointers and a prefetch ring on the read side
//
// The write side writes the memory and passes its Gray pointer through cx_sync, and the read side does the same
// the other way. The read side prefetches into a ring of registers, two more than the memory's read latency,
// so read_data comes from flops, a pop can happen every cycle, and neither the memory read nor any data
// register waits for the pop decision. With READ_REGISTER the block RAM's own output register is used, which
// takes its long clock-to-output delay off the fabric path at the cost of a cycle of latency. Each side has a
// clear that holds its pointers at zero; the bridge applies both clears together through its handshake, so the
// pointers never disagree. The writer must keep within write_free; the FIFO does not check it again, which keeps
// the full compare off the write path.
//
// The bits of a synchronized pointer may arrive up to one destination cycle apart, so a Gray pointer that moves
// twice within one destination cycle can be seen as a value it never held. The side on the faster clock
// therefore publishes a copy of its pointer that moves by one at most every WRITE_STEP or READ_STEP cycles, which
// must be longer than the other clock's period. The copy lags the pointer only while it moves fast. The write
// side can also publish whole granules of 2^WRITE_GRANULE entries, which moves its copy less often still.
module cx_sdram_fifo #(
  parameter int WIDTH         = 72,
  parameter int ADDRESS_WIDTH = 9,
  parameter int WRITE_STEP    = 1,
  parameter int READ_STEP     = 1,
  parameter int WRITE_GRANULE = 0,
  // the memory's output register, which adds a cycle of read latency and one prefetch register
  parameter bit READ_REGISTER = 1'b0
) (
  input  logic                     write_clock,
  input  logic                     write_reset_n,
  input  logic                     write_clear,
  input  logic                     write_enable,
  input  logic [WIDTH-1:0]         write_data,
  output logic                     write_full,
  output logic [ADDRESS_WIDTH:0]   write_free,

  input  logic                     read_clock,
  input  logic                     read_reset_n,
  input  logic                     read_clear,
  input  logic                     read_pop,
  output logic                     read_valid,
  output logic [WIDTH-1:0]         read_data,
  output logic [ADDRESS_WIDTH:0]   read_count
);

  localparam int DEPTH           = 1 << ADDRESS_WIDTH;
  localparam int POINTER_WIDTH   = ADDRESS_WIDTH + 1;
  localparam int PUBLISHED_WIDTH = POINTER_WIDTH - WRITE_GRANULE;
  localparam int LATENCY         = READ_REGISTER ? 2 : 1;
  localparam int RING            = LATENCY + 2;

  function automatic logic [POINTER_WIDTH-1:0] to_gray(input logic [POINTER_WIDTH-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] to_binary(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] binary;
    binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  function automatic logic [PUBLISHED_WIDTH-1:0] granules_to_binary(input logic [PUBLISHED_WIDTH-1:0] gray);
    logic [PUBLISHED_WIDTH-1:0] binary;
    binary[PUBLISHED_WIDTH-1] = gray[PUBLISHED_WIDTH-1];
    for (int i = PUBLISHED_WIDTH - 2; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // ------------------------------------------------------------------------------------------------
  // write side
  logic [POINTER_WIDTH-1:0]   write_pointer;
  logic [POINTER_WIDTH-1:0]   write_pointer_plus_one;
  logic [POINTER_WIDTH-1:0]   read_gray_synced;
  logic [POINTER_WIDTH-1:0]   read_pointer_seen;
  logic [POINTER_WIDTH-1:0]   write_used;
  logic                       write_accept;
  logic [PUBLISHED_WIDTH-1:0] write_published;
  logic [PUBLISHED_WIDTH-1:0] write_gray;
  logic [PUBLISHED_WIDTH-1:0] write_gray_synced;
  logic [3:0]                 write_spacing;

  assign write_used         = write_pointer - read_pointer_seen;
  assign write_full         = write_clear || (write_used == POINTER_WIDTH'(DEPTH));
  assign write_free         = write_clear ? '0 : POINTER_WIDTH'(DEPTH) - write_used;
  assign write_accept       = write_enable && !write_clear;

  // both compares are made before the write is known, which keeps them off the write enable's path
  logic write_behind;

  assign write_behind = write_accept ? (write_published != write_pointer_plus_one[POINTER_WIDTH-1:WRITE_GRANULE]) :
                                       (write_published != write_pointer[POINTER_WIDTH-1:WRITE_GRANULE]);

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer          <= '0;
      write_pointer_plus_one <= POINTER_WIDTH'(1);
      write_published        <= '0;
      write_spacing          <= '0;
      write_gray             <= '0;
      read_pointer_seen      <= '0;
    end else if (write_clear) begin
      write_pointer          <= '0;
      write_pointer_plus_one <= POINTER_WIDTH'(1);
      write_published        <= '0;
      write_spacing          <= '0;
      write_gray             <= '0;
      read_pointer_seen      <= '0;
    end else begin
      read_pointer_seen <= to_binary(read_gray_synced);
      if (write_accept) begin
        write_pointer          <= write_pointer_plus_one;
        write_pointer_plus_one <= write_pointer_plus_one + 1'b1;
      end
      // publish whole granules, counting this cycle's write
      if (write_spacing != '0) begin
        write_spacing <= write_spacing - 1'b1;
      end else if (write_behind) begin
        write_published <= write_published + 1'b1;
        write_gray      <= (write_published + 1'b1) ^ ((write_published + 1'b1) >> 1);
        write_spacing   <= 4'(WRITE_STEP - 1);
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge write_clock) begin
    if (write_enable && write_full && !write_clear) $error("cx_sdram_fifo: write into a full FIFO");
  end
`endif

  cx_sync #(.WIDTH(PUBLISHED_WIDTH), .STAGES(2)) u_write_to_read (
    .clock    (read_clock),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  // ------------------------------------------------------------------------------------------------
  // storage
  logic                     fetch;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] pop_pointer;
  logic [WIDTH-1:0]         memory_data;

  cx_sram_2p_2clk #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OUTPUT_REGISTER(READ_REGISTER)) u_memory (
    .write_clock   (write_clock),
    .write_enable  (write_accept),
    .write_address (write_pointer[ADDRESS_WIDTH-1:0]),
    .write_data    (write_data),
    .read_clock    (read_clock),
    .read_enable   (fetch),
    .read_address  (read_pointer[ADDRESS_WIDTH-1:0]),
    .read_data     (memory_data)
  );

  // ------------------------------------------------------------------------------------------------
  // read side, the prefetch registers form a ring so that a pop moves two index bits and no data
  logic [POINTER_WIDTH-1:0] write_pointer_seen;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_published;
  logic [3:0]               read_spacing;
  logic [LATENCY-1:0]       in_flight;
  logic [2:0]               in_flight_count;
  logic [2:0]               held;
  logic                     room;
  logic [RING-1:0][WIDTH-1:0] queue;
  logic [1:0]               queue_head;
  logic [1:0]               queue_tail;
  logic                     pop;
  logic                     arriving;

  function automatic logic [1:0] ring_next(input logic [1:0] index);
    return (index == 2'(RING - 1)) ? 2'd0 : index + 1'b1;
  endfunction

  always_comb begin
    in_flight_count = '0;
    for (int i = 0; i < LATENCY; i++) in_flight_count += 3'(in_flight[i]);
  end

  assign arriving   = in_flight[LATENCY-1];
  assign pop        = read_pop && (held != '0);
  assign room       = (held + in_flight_count) <= 3'(RING - 1);
  assign fetch      = !read_clear && (write_pointer_seen != read_pointer) && room;
  assign read_valid = (held != '0);
  assign read_data  = queue[queue_head];
  // every fetched entry is in flight, held or popped, so counting pops gives the count with one subtraction
  assign read_count = write_pointer_seen - pop_pointer;

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer       <= '0;
      pop_pointer        <= '0;
      read_published     <= '0;
      read_spacing       <= '0;
      read_gray          <= '0;
      write_pointer_seen <= '0;
      in_flight          <= '0;
      held               <= '0;
      queue_head         <= 2'd0;
      queue_tail         <= 2'd0;
    end else if (read_clear) begin
      read_pointer       <= '0;
      pop_pointer        <= '0;
      read_published     <= '0;
      read_spacing       <= '0;
      read_gray          <= '0;
      write_pointer_seen <= '0;
      in_flight          <= '0;
      held               <= '0;
      queue_head         <= 2'd0;
      queue_tail         <= 2'd0;
    end else begin
      write_pointer_seen <= POINTER_WIDTH'(granules_to_binary(write_gray_synced)) << WRITE_GRANULE;
      in_flight          <= LATENCY'({in_flight, fetch});
      if (fetch) read_pointer <= read_pointer + 1'b1;
      if (read_spacing != '0) begin
        read_spacing <= read_spacing - 1'b1;
      end else if (read_published != read_pointer || fetch) begin
        read_published <= read_published + 1'b1;
        read_gray      <= to_gray(read_published + 1'b1);
        read_spacing   <= 4'(READ_STEP - 1);
      end
      held <= held - 3'(pop) + 3'(arriving);
      if (pop) begin
        pop_pointer <= pop_pointer + 1'b1;
        queue_head  <= ring_next(queue_head);
      end
      if (arriving) queue_tail <= ring_next(queue_tail);
    end
  end

  always_ff @(posedge read_clock) begin
    if (arriving) queue[queue_tail] <= memory_data;
  end

  cx_sync #(.WIDTH(POINTER_WIDTH), .STAGES(2)) u_read_to_write (
    .clock    (write_clock),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

endmodule
