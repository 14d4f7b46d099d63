// Flit link constants and CRC-32C networks
package cx_link_pkg;

  localparam int FRAME_LANE   = 16;
  localparam int FLIT_NUMBERS = 3072;

  // flit types
  localparam logic [1:0] TYPE_IDLE     = 2'd0;
  localparam logic [1:0] TYPE_PROTOCOL = 2'd1;
  localparam logic [1:0] TYPE_TRAINING = 2'd2;

  // TX flit kinds on the crossing, type values plus a replay marker
  localparam logic [1:0] KIND_IDLE     = 2'd0;
  localparam logic [1:0] KIND_PROTOCOL = 2'd1;
  localparam logic [1:0] KIND_REPLAY   = 2'd3;

  // TX line modes, MODE_START being the first superframe of a new pattern sequence
  localparam logic [1:0] MODE_OFF     = 2'd0;
  localparam logic [1:0] MODE_PATTERN = 2'd1;
  localparam logic [1:0] MODE_FLITS   = 2'd2;
  localparam logic [1:0] MODE_START   = 2'd3;

  // frame nibbles, bit 0 first in time
  localparam logic [3:0] FRAME_SUPERFRAME = 4'b0011;
  localparam logic [3:0] FRAME_FLIT       = 4'b0001;
  localparam logic [3:0] ALIGN_MARKER     = 4'b0111;
  localparam logic [3:0] ALIGN_FILL       = 4'b0001;

  // Reflected form of 0x1EDC6F41. The residue is the register left after a flit and its own CRC.
  localparam logic [31:0] CRC_POLY    = 32'h82F63B78;
  localparam logic [31:0] CRC_INIT    = 32'hFFFFFFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hB798B438;

  function automatic logic [31:0] crc_zero_step(input logic [31:0] value);
    return (value >> 1) ^ (value[0] ? CRC_POLY : 32'h0);
  endfunction

  // Rows of the 64-bit step, one link word, followed by some zero bits. Register bit i meets data bit i, so
  // both share one set of columns.
  function automatic logic [31:0][63:0] crc_rows_64(input int ahead);
    logic [31:0][63:0] rows;
    logic [31:0] column;
    rows = '0;
    column = CRC_POLY;
    for (int k = 0; k < ahead; k++)
      column = crc_zero_step(column);
    for (int i = 63; i >= 0; i--) begin
      for (int o = 0; o < 32; o++)
        rows[o][i] = column[o];
      column = crc_zero_step(column);
    end
    return rows;
  endfunction

  // 32 zero bits
  function automatic logic [31:0] crc_zero_32(input logic [31:0] value);
    logic [31:0] result;
    result = value;
    for (int k = 0; k < 32; k++)
      result = crc_zero_step(result);
    return result;
  endfunction

  // Rows of the CRC change caused by a change of the 64-bit header, over the 2,016 bits the CRC covers
  function automatic logic [31:0][63:0] crc_rows_header();
    logic [31:0][63:0] rows;
    logic [31:0] column;
    rows = '0;
    column = CRC_POLY;
    for (int i = 2015; i >= 0; i--) begin
      if (i < 64)
        for (int o = 0; o < 32; o++)
          rows[o][i] = column[o];
      column = crc_zero_step(column);
    end
    return rows;
  endfunction

  localparam logic [31:0][63:0] CRC_ROWS_64       = crc_rows_64(0);
  localparam logic [31:0][63:0] CRC_ROWS_64_AHEAD = crc_rows_64(32);
  localparam logic [31:0][63:0] CRC_ROWS_HEADER   = crc_rows_header();

  // The transmitter keeps its register 32 zero bits ahead, because zero steps commute with every other step
  // and the CRC then needs no step of its own after word 30
  localparam logic [31:0] CRC_INIT_AHEAD = crc_zero_32(CRC_INIT);

  function automatic logic [31:0] crc_step_64(input logic [31:0] state, input logic [63:0] data);
    logic [63:0] bits;
    logic [31:0] result;
    bits = data;
    bits[31:0] = bits[31:0] ^ state;
    for (int o = 0; o < 32; o++)
      result[o] = ^(bits & CRC_ROWS_64[o]);
    return result;
  endfunction

  function automatic logic [31:0] crc_header_change(input logic [63:0] change);
    logic [31:0] result;
    for (int o = 0; o < 32; o++)
      result[o] = ^(change & CRC_ROWS_HEADER[o]);
    return result;
  endfunction

  // PRBS-7, x^7 + x^6 + 1, four bits a link cycle, new bit 0 sent first
  function automatic logic [10:0] prbs7_advance(input logic [6:0] state);
    logic [6:0] next;
    logic [3:0] bits;
    next = state;
    for (int i = 0; i < 4; i++) begin
      next = {next[5:0], next[6] ^ next[5]};
      bits[i] = next[0];
    end
    return {bits, next};
  endfunction

  // Emission cycle of core word j in the 32-cycle TX grid, (4j + 1) / 3
  function automatic logic [5:0] tx_word_at(input logic [4:0] grid);
    logic [5:0] found;
    found = '0;
    for (int j = 0; j < 24; j++)
      if ((4 * j + 1) / 3 == int'(grid))
        found = {1'b1, 5'(j)};
    return found;
  endfunction

endpackage
