// ECP5 mapping of cx_sram_2p_2clk onto DP16KD or PDPW16KD block RAMs
//
// We pick the block shape that needs the fewest blocks, and on a tie the one
// with the fewest rows, then tile the memory with it. A DP16KD is written on
// port A and read on port B at one of its widths up to 18 bits. A PDPW16KD
// (512 x 36) is taken only where it needs fewer blocks than every DP16KD
// width, which happens only for wide memories of at most 512 words. The row
// of a write is decoded by the block's own chip select, and the row of a read
// is chosen in fabric with a select delayed to match the read latency. Read
// data of a word written in the same window are undefined, as in the generic
// model, and SCRAMBLE_ON_COLLISION has no effect.
module cx_sram_2p_2clk #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1024,
  parameter bit OUTPUT_REGISTER = 1'b0,
  /* verilator lint_off UNUSEDPARAM */
  parameter bit SCRAMBLE_ON_COLLISION = 1'b1,
  /* verilator lint_on UNUSEDPARAM */
  localparam int ADDRESS_WIDTH = DEPTH > 1 ? $clog2(DEPTH) : 1
) (
  input  logic                     write_clock,
  input  logic                     write_enable,
  input  logic [ADDRESS_WIDTH-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     read_clock,
  input  logic                     read_enable,
  input  logic [ADDRESS_WIDTH-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  // Block geometry
  function automatic int block_depth(int data_width);
    case (data_width)
      1:       return 16384;
      2:       return 8192;
      4:       return 4096;
      9:       return 2048;
      18:      return 1024;
      default: return 512;
    endcase
  endfunction

  function automatic int row_count(int data_width);
    return (DEPTH + block_depth(data_width) - 1) / block_depth(data_width);
  endfunction

  function automatic int block_count(int data_width);
    return (WIDTH + data_width - 1) / data_width * row_count(data_width);
  endfunction

  function automatic bit fits_better(int candidate, int best);
    return block_count(candidate) < block_count(best) ||
           (block_count(candidate) == block_count(best) && row_count(candidate) < row_count(best));
  endfunction

  function automatic int best_data_width();
    int best;
    best = 18;
    if (block_count(36) < block_count(best))
      best = 36;
    if (fits_better(9, best))
      best = 9;
    if (fits_better(4, best))
      best = 4;
    if (fits_better(2, best))
      best = 2;
    if (fits_better(1, best))
      best = 1;
    return best;
  endfunction

  localparam int DATA_WIDTH = best_data_width();
  localparam bit WIDE = DATA_WIDTH == 36;
  localparam int BLOCK_ADDRESS_WIDTH = $clog2(block_depth(DATA_WIDTH));
  localparam int LOW_ADDRESS_BITS = 14 - BLOCK_ADDRESS_WIDTH;
  localparam int COLUMNS = (WIDTH + DATA_WIDTH - 1) / DATA_WIDTH;
  localparam int ROWS = row_count(DATA_WIDTH);
  localparam int ROW_BITS = ROWS > 1 ? $clog2(ROWS) : 1;
  localparam int PADDED_WIDTH = COLUMNS * DATA_WIDTH;
  localparam int PADDED_ADDRESS_WIDTH = ADDRESS_WIDTH > BLOCK_ADDRESS_WIDTH ? ADDRESS_WIDTH : BLOCK_ADDRESS_WIDTH;

  logic [PADDED_ADDRESS_WIDTH-1:0] write_address_padded;
  logic [PADDED_ADDRESS_WIDTH-1:0] read_address_padded;
  logic [PADDED_WIDTH-1:0]         write_data_padded;
  logic [ROW_BITS-1:0]             write_row;
  logic [ROW_BITS-1:0]             read_row;
  logic [PADDED_WIDTH-1:0]         row_data [ROWS];

  assign write_address_padded = PADDED_ADDRESS_WIDTH'(write_address);
  assign read_address_padded  = PADDED_ADDRESS_WIDTH'(read_address);
  assign write_data_padded    = PADDED_WIDTH'(write_data);

  if (ROWS > 1) begin : row_address
    assign write_row = write_address_padded[BLOCK_ADDRESS_WIDTH +: ROW_BITS];
    assign read_row  = read_address_padded[BLOCK_ADDRESS_WIDTH +: ROW_BITS];
  end else begin : single_row
    assign write_row = '0;
    assign read_row  = '0;
  end

  // Read pipeline enables and row select
  logic                read_enable_delayed;
  logic [ROW_BITS-1:0] read_row_array;
  logic [ROW_BITS-1:0] read_row_selected;

  always_ff @(posedge read_clock) begin
    read_enable_delayed <= read_enable;
    if (read_enable)
      read_row_array <= read_row;
  end

  if (OUTPUT_REGISTER) begin : row_select_registered
    logic [ROW_BITS-1:0] read_row_output;

    always_ff @(posedge read_clock)
      if (read_enable_delayed)
        read_row_output <= read_row_array;

    assign read_row_selected = read_row_output;
  end else begin : row_select_direct
    assign read_row_selected = read_row_array;
  end

  assign read_data = row_data[read_row_selected][WIDTH-1:0];

  // Block array
  for (genvar row = 0; row < ROWS; row++) begin : rows
    // Rows past the eight that the chip select decodes are gated in fabric
    logic row_write_enable;

    if (ROW_BITS > 3) begin : upper_row_gate
      assign row_write_enable = write_enable && write_row[ROW_BITS-1:3] == row / 8;
    end else begin : no_upper_row_gate
      assign row_write_enable = write_enable;
    end

    logic [2:0] write_chip_select;
    assign write_chip_select = 3'(write_row);

    for (genvar column = 0; column < COLUMNS; column++) begin : columns
      if (WIDE) begin : wide
        logic [8:0]  write_word_address;
        logic [8:0]  read_word_address;
        logic [35:0] write_word;
        logic [35:0] read_pins;

        assign write_word_address = write_address_padded[8:0];
        assign read_word_address  = read_address_padded[8:0];
        assign write_word = write_data_padded[column*36 +: 36];

        // The read port gives the halves of the word swapped: DI0..DI17 come
        // back on DO18..DO35 and DI18..DI35 on DO0..DO17.
        assign row_data[row][column*36 +: 36] = {read_pins[17:0], read_pins[35:18]};

        PDPW16KD #(
          .DATA_WIDTH_W        (36),
          .DATA_WIDTH_R        (36),
          .REGMODE             (OUTPUT_REGISTER ? "OUTREG" : "NOREG"),
          .RESETMODE           ("SYNC"),
          .ASYNC_RESET_RELEASE ("SYNC"),
          .CSDECODE_W          (row % 8 == 0 ? "0b000" : row % 8 == 1 ? "0b001" :
                                row % 8 == 2 ? "0b010" : row % 8 == 3 ? "0b011" :
                                row % 8 == 4 ? "0b100" : row % 8 == 5 ? "0b101" :
                                row % 8 == 6 ? "0b110" : "0b111"),
          .CSDECODE_R          ("0b000"),
          .GSR                 ("DISABLED")
        ) block (
          .CLKW  (write_clock),
          .CEW   (row_write_enable),
          .CSW0  (write_chip_select[0]),
          .CSW1  (write_chip_select[1]),
          .CSW2  (write_chip_select[2]),
          .BE0   (1'b1),
          .BE1   (1'b1),
          .BE2   (1'b1),
          .BE3   (1'b1),
          .ADW0  (write_word_address[0]),
          .ADW1  (write_word_address[1]),
          .ADW2  (write_word_address[2]),
          .ADW3  (write_word_address[3]),
          .ADW4  (write_word_address[4]),
          .ADW5  (write_word_address[5]),
          .ADW6  (write_word_address[6]),
          .ADW7  (write_word_address[7]),
          .ADW8  (write_word_address[8]),
          .DI0   (write_word[0]),  .DI1  (write_word[1]),  .DI2  (write_word[2]),  .DI3  (write_word[3]),
          .DI4   (write_word[4]),  .DI5  (write_word[5]),  .DI6  (write_word[6]),  .DI7  (write_word[7]),
          .DI8   (write_word[8]),  .DI9  (write_word[9]),  .DI10 (write_word[10]), .DI11 (write_word[11]),
          .DI12  (write_word[12]), .DI13 (write_word[13]), .DI14 (write_word[14]), .DI15 (write_word[15]),
          .DI16  (write_word[16]), .DI17 (write_word[17]), .DI18 (write_word[18]), .DI19 (write_word[19]),
          .DI20  (write_word[20]), .DI21 (write_word[21]), .DI22 (write_word[22]), .DI23 (write_word[23]),
          .DI24  (write_word[24]), .DI25 (write_word[25]), .DI26 (write_word[26]), .DI27 (write_word[27]),
          .DI28  (write_word[28]), .DI29 (write_word[29]), .DI30 (write_word[30]), .DI31 (write_word[31]),
          .DI32  (write_word[32]), .DI33 (write_word[33]), .DI34 (write_word[34]), .DI35 (write_word[35]),

          // A 36-bit read takes its word address on ADR5..ADR13.
          .CLKR  (read_clock),
          .CER   (read_enable),
          .OCER  (OUTPUT_REGISTER ? read_enable_delayed : 1'b1),
          .RST   (1'b0),
          .CSR0  (1'b0),
          .CSR1  (1'b0),
          .CSR2  (1'b0),
          .ADR0  (1'b0),
          .ADR1  (1'b0),
          .ADR2  (1'b0),
          .ADR3  (1'b0),
          .ADR4  (1'b0),
          .ADR5  (read_word_address[0]),
          .ADR6  (read_word_address[1]),
          .ADR7  (read_word_address[2]),
          .ADR8  (read_word_address[3]),
          .ADR9  (read_word_address[4]),
          .ADR10 (read_word_address[5]),
          .ADR11 (read_word_address[6]),
          .ADR12 (read_word_address[7]),
          .ADR13 (read_word_address[8]),
          .DO0   (read_pins[0]),  .DO1  (read_pins[1]),  .DO2  (read_pins[2]),  .DO3  (read_pins[3]),
          .DO4   (read_pins[4]),  .DO5  (read_pins[5]),  .DO6  (read_pins[6]),  .DO7  (read_pins[7]),
          .DO8   (read_pins[8]),  .DO9  (read_pins[9]),  .DO10 (read_pins[10]), .DO11 (read_pins[11]),
          .DO12  (read_pins[12]), .DO13 (read_pins[13]), .DO14 (read_pins[14]), .DO15 (read_pins[15]),
          .DO16  (read_pins[16]), .DO17 (read_pins[17]), .DO18 (read_pins[18]), .DO19 (read_pins[19]),
          .DO20  (read_pins[20]), .DO21 (read_pins[21]), .DO22 (read_pins[22]), .DO23 (read_pins[23]),
          .DO24  (read_pins[24]), .DO25 (read_pins[25]), .DO26 (read_pins[26]), .DO27 (read_pins[27]),
          .DO28  (read_pins[28]), .DO29 (read_pins[29]), .DO30 (read_pins[30]), .DO31 (read_pins[31]),
          .DO32  (read_pins[32]), .DO33 (read_pins[33]), .DO34 (read_pins[34]), .DO35 (read_pins[35])
        );
      end else begin : narrow
        logic [13:0] port_a_address;
        logic [13:0] port_b_address;
        logic [17:0] port_a_data;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [17:0] port_b_data;
        /* verilator lint_on UNUSEDSIGNAL */

        // x18 uses the two lowest address pins of a write port as byte enables.
        assign port_a_address = 14'(write_address_padded[BLOCK_ADDRESS_WIDTH-1:0]) << LOW_ADDRESS_BITS |
                                (DATA_WIDTH == 18 ? 14'd3 : 14'd0);
        assign port_b_address = 14'(read_address_padded[BLOCK_ADDRESS_WIDTH-1:0]) << LOW_ADDRESS_BITS;
        assign port_a_data = 18'(write_data_padded[column*DATA_WIDTH +: DATA_WIDTH]);
        assign row_data[row][column*DATA_WIDTH +: DATA_WIDTH] = port_b_data[DATA_WIDTH-1:0];

        DP16KD #(
          .DATA_WIDTH_A        (DATA_WIDTH),
          .DATA_WIDTH_B        (DATA_WIDTH),
          .REGMODE_A           ("NOREG"),
          .REGMODE_B           (OUTPUT_REGISTER ? "OUTREG" : "NOREG"),
          .RESETMODE           ("SYNC"),
          .ASYNC_RESET_RELEASE ("SYNC"),
          .CSDECODE_A          (row % 8 == 0 ? "0b000" : row % 8 == 1 ? "0b001" :
                                row % 8 == 2 ? "0b010" : row % 8 == 3 ? "0b011" :
                                row % 8 == 4 ? "0b100" : row % 8 == 5 ? "0b101" :
                                row % 8 == 6 ? "0b110" : "0b111"),
          .CSDECODE_B          ("0b000"),
          .WRITEMODE_A         ("NORMAL"),
          .WRITEMODE_B         ("NORMAL"),
          .GSR                 ("DISABLED")
        ) block (
          .CLKA  (write_clock),
          .CEA   (row_write_enable),
          .OCEA  (1'b0),
          .WEA   (row_write_enable),
          .RSTA  (1'b0),
          .CSA0  (write_chip_select[0]),
          .CSA1  (write_chip_select[1]),
          .CSA2  (write_chip_select[2]),
          .ADA0  (port_a_address[0]),
          .ADA1  (port_a_address[1]),
          .ADA2  (port_a_address[2]),
          .ADA3  (port_a_address[3]),
          .ADA4  (port_a_address[4]),
          .ADA5  (port_a_address[5]),
          .ADA6  (port_a_address[6]),
          .ADA7  (port_a_address[7]),
          .ADA8  (port_a_address[8]),
          .ADA9  (port_a_address[9]),
          .ADA10 (port_a_address[10]),
          .ADA11 (port_a_address[11]),
          .ADA12 (port_a_address[12]),
          .ADA13 (port_a_address[13]),
          .DIA0  (port_a_data[0]),
          .DIA1  (port_a_data[1]),
          .DIA2  (port_a_data[2]),
          .DIA3  (port_a_data[3]),
          .DIA4  (port_a_data[4]),
          .DIA5  (port_a_data[5]),
          .DIA6  (port_a_data[6]),
          .DIA7  (port_a_data[7]),
          .DIA8  (port_a_data[8]),
          .DIA9  (port_a_data[9]),
          .DIA10 (port_a_data[10]),
          .DIA11 (port_a_data[11]),
          .DIA12 (port_a_data[12]),
          .DIA13 (port_a_data[13]),
          .DIA14 (port_a_data[14]),
          .DIA15 (port_a_data[15]),
          .DIA16 (port_a_data[16]),
          .DIA17 (port_a_data[17]),
          /* verilator lint_off PINCONNECTEMPTY */
          .DOA0  (), .DOA1  (), .DOA2  (), .DOA3  (), .DOA4  (), .DOA5  (),
          .DOA6  (), .DOA7  (), .DOA8  (), .DOA9  (), .DOA10 (), .DOA11 (),
          .DOA12 (), .DOA13 (), .DOA14 (), .DOA15 (), .DOA16 (), .DOA17 (),
          /* verilator lint_on PINCONNECTEMPTY */

          .CLKB  (read_clock),
          .CEB   (read_enable),
          .OCEB  (OUTPUT_REGISTER ? read_enable_delayed : 1'b1),
          .WEB   (1'b0),
          .RSTB  (1'b0),
          .CSB0  (1'b0),
          .CSB1  (1'b0),
          .CSB2  (1'b0),
          .ADB0  (port_b_address[0]),
          .ADB1  (port_b_address[1]),
          .ADB2  (port_b_address[2]),
          .ADB3  (port_b_address[3]),
          .ADB4  (port_b_address[4]),
          .ADB5  (port_b_address[5]),
          .ADB6  (port_b_address[6]),
          .ADB7  (port_b_address[7]),
          .ADB8  (port_b_address[8]),
          .ADB9  (port_b_address[9]),
          .ADB10 (port_b_address[10]),
          .ADB11 (port_b_address[11]),
          .ADB12 (port_b_address[12]),
          .ADB13 (port_b_address[13]),
          .DIB0  (1'b0), .DIB1  (1'b0), .DIB2  (1'b0), .DIB3  (1'b0), .DIB4  (1'b0), .DIB5  (1'b0),
          .DIB6  (1'b0), .DIB7  (1'b0), .DIB8  (1'b0), .DIB9  (1'b0), .DIB10 (1'b0), .DIB11 (1'b0),
          .DIB12 (1'b0), .DIB13 (1'b0), .DIB14 (1'b0), .DIB15 (1'b0), .DIB16 (1'b0), .DIB17 (1'b0),
          .DOB0  (port_b_data[0]),
          .DOB1  (port_b_data[1]),
          .DOB2  (port_b_data[2]),
          .DOB3  (port_b_data[3]),
          .DOB4  (port_b_data[4]),
          .DOB5  (port_b_data[5]),
          .DOB6  (port_b_data[6]),
          .DOB7  (port_b_data[7]),
          .DOB8  (port_b_data[8]),
          .DOB9  (port_b_data[9]),
          .DOB10 (port_b_data[10]),
          .DOB11 (port_b_data[11]),
          .DOB12 (port_b_data[12]),
          .DOB13 (port_b_data[13]),
          .DOB14 (port_b_data[14]),
          .DOB15 (port_b_data[15]),
          .DOB16 (port_b_data[16]),
          .DOB17 (port_b_data[17])
        );
      end
    end
  end

endmodule
