`timescale 1ns / 1ps
// Unit testbench harness of the trace stream: entry memory, a capture stand-in and a connection opened on cue
module tb_trace_stream;

  logic clock;
  logic reset_n /*verilator public_flat_rw*/;

  initial begin
    clock   = 1'b0;
    reset_n = 1'b0;
  end

  always #4.0 clock = !clock;

  // Capture stand-in: the entry with index n holds n, one entry a cycle up to write_target. A clear rounds the
  // index up to a multiple of 8,192 and moves the pointer and the toggle in the same cycle.
  localparam int DEPTH = 8192;

  logic [31:0] write_target   /*verilator public_flat_rw*/;
  logic [31:0] write_index    /*verilator public_flat_rw*/;
  logic [31:0] clear_requests /*verilator public_flat_rw*/;
  logic [31:0] open_delay     /*verilator public_flat_rw*/;
  logic [31:0] clears_done;
  logic [31:0] open_countdown;
  logic        write_enable;
  logic [71:0] write_entry;

  logic        trace_read_enable;
  logic [12:0] trace_read_address;
  logic [71:0] trace_read_data;
  logic        trace_clear_toggle;
  logic        connected;
  logic        connection_open;

  initial begin
    write_target   = '0;
    clear_requests = '0;
    open_delay     = '0;
  end

  assign write_enable = clear_requests == clears_done && write_index != write_target;
  assign write_entry  = {8'hC3, write_index, ~write_index};

  always @(posedge clock)
    if (!reset_n) begin
      write_index        <= '0;
      clears_done        <= clear_requests;
      open_countdown     <= '0;
      trace_clear_toggle <= 1'b0;
      connected          <= 1'b0;
      connection_open    <= 1'b0;
    end else begin
      connection_open <= 1'b0;
      if (clear_requests != clears_done) begin
        clears_done        <= clears_done + 1;
        write_index        <= (write_index + 32'(DEPTH - 1)) & ~32'(DEPTH - 1);
        trace_clear_toggle <= !trace_clear_toggle;
        open_countdown     <= open_delay;
        if (open_delay == 0) begin
          connected       <= 1'b1;
          connection_open <= 1'b1;
        end
      end else if (write_enable)
        write_index <= write_index + 1;

      if (open_countdown != 0) begin
        open_countdown <= open_countdown - 1;
        if (open_countdown == 1) begin
          connected       <= 1'b1;
          connection_open <= 1'b1;
        end
      end
    end

  cx_sram_2p_2clk #(.WIDTH(72), .DEPTH(DEPTH), .OUTPUT_REGISTER(1'b1)) entries (
    .write_clock   (clock),
    .write_enable  (write_enable && reset_n),
    .write_address (write_index[12:0]),
    .write_data    (write_entry),
    .read_clock    (clock),
    .read_enable   (trace_read_enable),
    .read_address  (trace_read_address),
    .read_data     (trace_read_data)
  );

  // Device under test
  logic        busy;
  logic        fill_write;
  logic [9:0]  fill_offset;
  logic [7:0]  fill_data;
  logic        commit;
  logic [10:0] commit_length;

  cx_host_trace_stream stream (
    .clock               (clock),
    .reset_n             (reset_n),
    .trace_read_enable   (trace_read_enable),
    .trace_read_address  (trace_read_address),
    .trace_read_data     (trace_read_data),
    .trace_write_pointer (write_index[12:0]),
    .trace_clear_toggle  (trace_clear_toggle),
    .connected           (connected),
    .connection_open     (connection_open),
    .register_fill       (1'b0),
    .filled_count        (4'd0),
    .busy                (busy),
    .fill_write          (fill_write),
    .fill_offset         (fill_offset),
    .fill_data           (fill_data),
    .commit              (commit),
    .commit_length       (commit_length)
  );

  // First payload after reset, and the cycles after the clear at which the open and the stream's own clear
  // were seen. The clear is read inside the stream only to show which offsets the sweep reached. The last byte
  // of a payload is written in the cycle of its commit, so the copy takes the slot with that byte in place.
  logic [8*1024-1:0] slot;
  logic [8*1024-1:0] slot_next;
  logic [8*1024-1:0] first_payload  /*verilator public_flat_rw*/;
  logic [31:0]       first_length   /*verilator public_flat_rw*/;
  logic [31:0]       payload_count  /*verilator public_flat_rw*/;
  logic [31:0]       clear_age;
  logic [31:0]       open_age       /*verilator public_flat_rw*/;
  logic [31:0]       cleared_age    /*verilator public_flat_rw*/;

  always_comb begin
    slot_next = slot;
    if (fill_write)
      slot_next[8*fill_offset +: 8] = fill_data;
  end

  always @(posedge clock)
    if (!reset_n) begin
      payload_count <= '0;
      clear_age     <= '0;
      open_age      <= '1;
      cleared_age   <= '1;
    end else begin
      slot <= slot_next;
      if (commit) begin
        payload_count <= payload_count + 1;
        if (payload_count == 0) begin
          first_payload <= slot_next;
          first_length  <= 32'(commit_length);
        end
      end

      clear_age <= clear_requests != clears_done ? 32'd0 : clear_age + 1;
      if (connection_open)
        open_age <= clear_age;
      if (stream.cleared)
        cleared_age <= clear_age;
    end

endmodule
