`timescale 1ns / 1ps
// Behavioural model of the ECP5 PDPW16KD block RAM, 512 x 36 pseudo dual port
//
// Written from the ECP5 and ECP5-5G Memory Usage Guide (pseudo dual-port
// RAM), the yosys ECP5 cell library's port list and nextpnr's lowering of
// the cell onto the DP16KD site, for the mode that our memory wrappers use:
// 36 bits on both ports. A write at CLKW takes ADW0..ADW8 and the byte lanes
// that BE0..BE3 enable (BE0 for DI0..DI8 and so on). A read at CLKR takes the
// word address on ADR5..ADR13 and returns the word with its halves swapped,
// DI0..DI17 on DO18..DO35 and DI18..DI35 on DO0..DO17. Both ports act only
// when their chip select matches CSDECODE, and RST clears the read output.
// A read and a write of one word collide when neither clock has an edge
// between them, and the read then gets the old word XOR a random pattern.
module PDPW16KD #(
  parameter integer DATA_WIDTH_W = 36,
  parameter integer DATA_WIDTH_R = 36,
  parameter REGMODE = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_W = "0b000",
  parameter CSDECODE_R = "0b000",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter CLKWMUX = "CLKW",
  parameter CLKRMUX = "CLKR",
  // Initial contents; only all zeros is modelled.
  parameter [319:0] INITVAL_00 = 320'h0, parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0, parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0, parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0, parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0, parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0, parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0, parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0, parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0, parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0, parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0, parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0, parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0, parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0, parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0, parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0, parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0, parameter [319:0] INITVAL_3F = 320'h0
) (
  input  DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24,
  input  DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12,
  input  DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0,
  input  ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0,
  input  BE3, BE2, BE1, BE0,
  input  CEW, CLKW, CSW2, CSW1, CSW0,
  input  ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5,
  input  ADR4, ADR3, ADR2, ADR1, ADR0,
  input  CER, OCER, CLKR, CSR2, CSR1, CSR0, RST,
  output DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24,
  output DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12,
  output DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0
);

  `include "ecp5_model_random.svh"

  localparam integer WORDS = 512;

  function automatic logic [2:0] decode_value(string text);
    logic [2:0] value;
    if (text.len() != 5 || text[0] != "0" || text[1] != "b")
      $fatal(1, "CSDECODE %s is not of the form 0bxxx", text);
    for (int i = 0; i < 3; i++)
      value[2 - i] = text[2 + i] == "1";
    return value;
  endfunction

  // Mode decode, at run time as in the DP16KD model
  bit output_registered;
  bit asynchronous_reset;
  logic [2:0] write_decode;
  logic [2:0] read_decode;

  initial begin
    string text;
    if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36)
      $fatal(1, "%m: only 36-bit write and read ports are modelled");
    text = string'(REGMODE);
    if (text != "NOREG" && text != "OUTREG")
      $fatal(1, "%m: REGMODE %s is not NOREG or OUTREG", text);
    output_registered = text == "OUTREG";
    text = string'(RESETMODE);
    if (text != "SYNC" && text != "ASYNC")
      $fatal(1, "%m: RESETMODE %s is not SYNC or ASYNC", text);
    asynchronous_reset = text == "ASYNC";
    text = string'(CLKWMUX);
    if (text != "CLKW")
      $fatal(1, "%m: CLKWMUX = %s is not modelled", text);
    text = string'(CLKRMUX);
    if (text != "CLKR")
      $fatal(1, "%m: CLKRMUX = %s is not modelled", text);
    write_decode = decode_value(string'(CSDECODE_W));
    read_decode = decode_value(string'(CSDECODE_R));
    if ((
         INITVAL_00 | INITVAL_01 | INITVAL_02 | INITVAL_03 | INITVAL_04 | INITVAL_05 | INITVAL_06 | INITVAL_07 |
         INITVAL_08 | INITVAL_09 | INITVAL_0A | INITVAL_0B | INITVAL_0C | INITVAL_0D | INITVAL_0E | INITVAL_0F |
         INITVAL_10 | INITVAL_11 | INITVAL_12 | INITVAL_13 | INITVAL_14 | INITVAL_15 | INITVAL_16 | INITVAL_17 |
         INITVAL_18 | INITVAL_19 | INITVAL_1A | INITVAL_1B | INITVAL_1C | INITVAL_1D | INITVAL_1E | INITVAL_1F |
         INITVAL_20 | INITVAL_21 | INITVAL_22 | INITVAL_23 | INITVAL_24 | INITVAL_25 | INITVAL_26 | INITVAL_27 |
         INITVAL_28 | INITVAL_29 | INITVAL_2A | INITVAL_2B | INITVAL_2C | INITVAL_2D | INITVAL_2E | INITVAL_2F |
         INITVAL_30 | INITVAL_31 | INITVAL_32 | INITVAL_33 | INITVAL_34 | INITVAL_35 | INITVAL_36 | INITVAL_37 |
         INITVAL_38 | INITVAL_39 | INITVAL_3A | INITVAL_3B | INITVAL_3C | INITVAL_3D | INITVAL_3E | INITVAL_3F) != 0)
      $fatal(1, "%m: non-zero INITVAL is not modelled");
  end

  // Port pins gathered
  logic [35:0] data_in;
  logic [8:0]  write_address;
  logic [3:0]  byte_enable;
  logic [2:0]  write_select;
  logic [8:0]  read_address;
  logic [2:0]  read_select;

  assign data_in = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24,
                    DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12,
                    DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
  assign write_address = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
  assign byte_enable = {BE3, BE2, BE1, BE0};
  assign write_select = {CSW2, CSW1, CSW0};
  assign read_address = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5};
  assign read_select = {CSR2, CSR1, CSR0};

  // Array and read output
  logic [35:0] memory [WORDS];
  logic [35:0] latch;
  logic [35:0] registered_word;
  logic [35:0] late_data;
  int unsigned late_count;
  int unsigned late_count_seen;
  int unsigned refresh;

  // Edge bookkeeping for collisions
  realtime     write_time [WORDS];
  logic [35:0] word_before_write [WORDS];
  realtime     write_edge;
  realtime     read_edge;
  realtime     read_time;
  integer      read_word;

  initial begin
    model_random_start($sformatf("%m"));
    for (int i = 0; i < WORDS; i++) begin
      memory[i] = '0;
      write_time[i] = -1.0;
    end
    latch = '0;
    registered_word = '0;
    late_data = '0;
    late_count = 0;
    late_count_seen = 0;
    refresh = 0;
    write_edge = -1.0;
    read_edge = -1.0;
    read_time = -1.0;
    read_word = -1;
  end

  // Base XOR a random pattern, never equal to the base nor to the word to avoid
  function automatic logic [35:0] scramble(logic [35:0] base, logic [35:0] avoid);
    logic [35:0] result;
    result = base ^ ({18'(model_random_below(32'h4_0000)), 18'(model_random_below(32'h4_0000))} | 36'h1);
    if (result == avoid)
      result = result ^ 36'h2;
    return result;
  endfunction

  function automatic logic [35:0] latch_view();
    return late_count != late_count_seen ? late_data : latch;
  endfunction

  always @(posedge CLKW) begin
    realtime previous_edge;
    integer word;
    logic [35:0] mask, old_data, new_data;

    previous_edge = write_edge;
    write_edge = $realtime;
    if (CEW && write_select == write_decode) begin
      word = integer'(write_address);
      for (int lane = 0; lane < 4; lane++)
        mask[lane*9 +: 9] = {9{byte_enable[lane]}};
      old_data = memory[word];
      new_data = (old_data & ~mask) | (data_in & mask);

      // A read of this word since our previous edge now holds undefined data.
      if (read_word == word && read_time == read_edge && read_time > previous_edge) begin
        late_data = scramble(latch, new_data);
        late_count = late_count + 1;
        refresh = refresh + 1;
      end

      word_before_write[word] = old_data;
      memory[word] = new_data;
      write_time[word] = $realtime;
    end
  end

  always @(posedge CLKR) begin
    realtime previous_edge;
    integer word;
    bit changed;

    previous_edge = read_edge;
    read_edge = $realtime;
    changed = 1'b0;

    // The output register takes the latch as it stood before this edge.
    if (output_registered) begin
      if (!asynchronous_reset && RST) begin
        registered_word = '0;
        changed = 1'b1;
      end else if (OCER) begin
        registered_word = latch_view();
        changed = 1'b1;
      end
    end

    if (CER && read_select == read_decode) begin
      word = integer'(read_address);
      latch = memory[word];
      if (write_time[word] == write_edge && write_time[word] > previous_edge)
        latch = scramble(word_before_write[word], memory[word]);
      late_count_seen = late_count;
      read_word = word;
      read_time = $realtime;
      changed = 1'b1;
    end

    if (!asynchronous_reset && RST) begin
      latch = '0;
      late_count_seen = late_count;
      changed = 1'b1;
    end
    if (changed)
      refresh = refresh + 1;
  end

  always @(posedge RST)
    if (asynchronous_reset) begin
      latch = '0;
      registered_word = '0;
      late_count_seen = late_count;
      refresh = refresh + 1;
    end

  // Outputs are driven after the edge's time step so that flops on the same
  // clock edge still see the old data.
  logic [35:0] word_out;

  always @(refresh)
    word_out <= output_registered ? registered_word : latch_view();

  assign {DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9,
          DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0} = word_out[35:18];
  assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27,
          DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18} = word_out[17:0];

endmodule
