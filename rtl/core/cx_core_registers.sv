// Core registers at 0x1000 and up: status, latencies, ordering status, event counters and trace settings
//
// A request is a single-cycle strobe and its response follows in the next cycle. The block is reset only at
// power-on, so its counters, latencies and trace settings survive a core or link reset.
module cx_core_registers
  import cx_pkg::*;
#(
  parameter int INCREMENT_WIDTH = 10
) (
  input  logic                              clock,
  input  logic                              reset_n,

  // register bus from the host port
  input  logic                              register_request_valid,
  input  logic                              register_request_write,
  input  logic [15:0]                       register_address,
  input  logic [31:0]                       register_write_data,
  output logic                              register_response_valid,
  output logic [31:0]                       register_read_data,
  output logic [1:0]                        register_status,

  // core status
  input  logic                              sweep_done,
  input  logic                              link_active,
  input  logic                              sdram_ready,

  // ordering checker and counter events, counters in address order from CRC_ERRORS to TRACE_LOST
  input  logic [2:0]                        order_set,
  input  logic [16:0][INCREMENT_WIDTH-1:0]  counter_increment,

  // latencies for the schedulers
  output logic [9:0]                        latency_ndr,
  output logic [9:0]                        latency_drs,

  // trace settings and state
  output logic [2:0]                        trace_control,
  output logic                              trace_control_write,
  output logic [31:0]                       trace_filter,
  output logic [31:0]                       trace_trigger_code,
  output logic [30:0]                       trace_trigger_line,
  output logic [30:0]                       trace_trigger_mask,
  output logic [12:0]                       trace_post_count,
  input  logic [2:0]                        trace_status,
  input  logic [12:0]                       trace_write_pointer
);

  localparam int COUNTERS = 17;

  localparam logic [15:0] ADDRESS_CORE_STATUS         = 16'h1000;
  localparam logic [15:0] ADDRESS_LATENCY_NDR         = 16'h1004;
  localparam logic [15:0] ADDRESS_LATENCY_DRS         = 16'h1008;
  localparam logic [15:0] ADDRESS_LATENCY_FLOOR       = 16'h100C;
  localparam logic [15:0] ADDRESS_ORDER_STATUS        = 16'h1010;
  localparam logic [15:0] ADDRESS_FIRST_COUNTER       = 16'h1020;
  localparam logic [15:0] ADDRESS_TRACE_CONTROL       = 16'h1100;
  localparam logic [15:0] ADDRESS_TRACE_STATUS        = 16'h1104;
  localparam logic [15:0] ADDRESS_TRACE_FILTER        = 16'h1108;
  localparam logic [15:0] ADDRESS_TRACE_TRIGGER_CODE  = 16'h110C;
  localparam logic [15:0] ADDRESS_TRACE_TRIGGER_LINE  = 16'h1110;
  localparam logic [15:0] ADDRESS_TRACE_TRIGGER_MASK  = 16'h1114;
  localparam logic [15:0] ADDRESS_TRACE_POST_COUNT    = 16'h1118;
  localparam logic [15:0] ADDRESS_TRACE_WRITE_POINTER = 16'h111C;

  localparam logic [31:0] TRIGGER_CODE_MASK = 32'h80003F3F;

  function automatic logic [9:0] clamp(input logic [31:0] value, input int floor);
    if (value < 32'(floor))
      return 10'(floor);
    if (value > 32'(LATENCY_MAX))
      return 10'(LATENCY_MAX);
    return value[9:0];
  endfunction

  // Address decode
  logic        write;
  logic [15:0] counter_offset;
  logic        counter_hit;
  logic [4:0]  counter_index;
  logic        known;

  assign write          = register_request_valid && register_request_write;
  assign counter_offset = register_address - ADDRESS_FIRST_COUNTER;
  assign counter_hit    = counter_offset < 16'(4 * COUNTERS) && counter_offset[1:0] == 2'd0;
  assign counter_index  = counter_offset[6:2];

  always_comb
    unique case (register_address)
      ADDRESS_CORE_STATUS, ADDRESS_LATENCY_NDR, ADDRESS_LATENCY_DRS, ADDRESS_LATENCY_FLOOR, ADDRESS_ORDER_STATUS,
      ADDRESS_TRACE_CONTROL, ADDRESS_TRACE_STATUS, ADDRESS_TRACE_FILTER, ADDRESS_TRACE_TRIGGER_CODE,
      ADDRESS_TRACE_TRIGGER_LINE, ADDRESS_TRACE_TRIGGER_MASK, ADDRESS_TRACE_POST_COUNT,
      ADDRESS_TRACE_WRITE_POINTER:
        known = 1'b1;
      default:
        known = counter_hit;
    endcase

  // Read-write registers
  logic [2:0] order_status;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      latency_ndr         <= 10'(FLOOR_NDR);
      latency_drs         <= 10'(FLOOR_DRS);
      order_status        <= '0;
      trace_control       <= '0;
      trace_control_write <= 1'b0;
      trace_filter        <= '1;
      trace_trigger_code  <= '0;
      trace_trigger_line  <= '0;
      trace_trigger_mask  <= '0;
      trace_post_count    <= 13'd4096;
    end else begin
      trace_control_write <= write && register_address == ADDRESS_TRACE_CONTROL;

      // A status bit set in the cycle of its clear stays set
      order_status <= order_status & ~(write && register_address == ADDRESS_ORDER_STATUS ?
                                       register_write_data[2:0] : 3'd0) | order_set;

      if (write)
        unique case (register_address)
          ADDRESS_LATENCY_NDR:        latency_ndr        <= clamp(register_write_data, FLOOR_NDR);
          ADDRESS_LATENCY_DRS:        latency_drs        <= clamp(register_write_data, FLOOR_DRS);
          ADDRESS_TRACE_CONTROL:      trace_control      <= register_write_data[2:0];
          ADDRESS_TRACE_FILTER:       trace_filter       <= register_write_data;
          ADDRESS_TRACE_TRIGGER_CODE: trace_trigger_code <= register_write_data & TRIGGER_CODE_MASK;
          ADDRESS_TRACE_TRIGGER_LINE: trace_trigger_line <= register_write_data[30:0];
          ADDRESS_TRACE_TRIGGER_MASK: trace_trigger_mask <= register_write_data[30:0];
          ADDRESS_TRACE_POST_COUNT:   trace_post_count   <= register_write_data[12:0];
          default: ;
        endcase
    end

  // Event counters. A write clears the count held before this cycle's events, which are still counted.
  logic [COUNTERS-1:0][31:0] count;

  for (genvar i = 0; i < COUNTERS; i++) begin : counters
    logic        clear;
    logic [32:0] sum;

    assign clear = write && counter_hit && counter_index == 5'(i);
    assign sum   = 33'(count[i]) + 33'(counter_increment[i]);

    always_ff @(posedge clock or negedge reset_n)
      if (!reset_n)
        count[i] <= '0;
      else if (clear)
        count[i] <= 32'(counter_increment[i]);
      else
        count[i] <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  end

  // Read data and response
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    unique case (register_address)
      ADDRESS_CORE_STATUS:         read_value = {29'd0, sdram_ready, link_active, sweep_done};
      ADDRESS_LATENCY_NDR:         read_value = 32'(latency_ndr);
      ADDRESS_LATENCY_DRS:         read_value = 32'(latency_drs);
      ADDRESS_LATENCY_FLOOR:       read_value = {6'd0, 10'(FLOOR_DRS), 6'd0, 10'(FLOOR_NDR)};
      ADDRESS_ORDER_STATUS:        read_value = 32'(order_status);
      ADDRESS_TRACE_CONTROL:       read_value = 32'(trace_control);
      ADDRESS_TRACE_STATUS:        read_value = 32'(trace_status);
      ADDRESS_TRACE_FILTER:        read_value = trace_filter;
      ADDRESS_TRACE_TRIGGER_CODE:  read_value = trace_trigger_code;
      ADDRESS_TRACE_TRIGGER_LINE:  read_value = 32'(trace_trigger_line);
      ADDRESS_TRACE_TRIGGER_MASK:  read_value = 32'(trace_trigger_mask);
      ADDRESS_TRACE_POST_COUNT:    read_value = 32'(trace_post_count);
      ADDRESS_TRACE_WRITE_POINTER: read_value = 32'(trace_write_pointer);
      default:
        if (counter_hit)
          read_value = count[counter_index];
    endcase
  end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      register_response_valid <= 1'b0;
      register_read_data      <= '0;
      register_status         <= '0;
    end else begin
      register_response_valid <= register_request_valid;
      if (register_request_valid) begin
        register_read_data <= known && !register_request_write ? read_value : 32'd0;
        register_status    <= known ? 2'd0 : 2'd2;
      end
    end

endmodule
