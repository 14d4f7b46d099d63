`timescale 1ns / 1ps
// PDPW16KD model: pin order, byte enables, chip selects, reset and output register
module pdpw16kd_tb;

  int passes = 0;
  int failures = 0;

  task automatic check(input bit ok, input string name, input string detail);
    if (ok) begin
      passes++;
      $display("PASS %s", name);
    end else begin
      failures++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  logic        write_clock = 1'b0;
  logic        read_clock = 1'b0;
  logic [35:0] data_in = '0;
  logic [8:0]  write_address = '0;
  logic [3:0]  byte_enable = '1;
  logic        write_clock_enable = 1'b0;
  logic [2:0]  write_select = 3'b101;
  logic [13:0] read_pins_address = '0;
  logic        read_clock_enable = 1'b0;
  logic        output_enable = 1'b0;
  logic [2:0]  read_select = 3'b011;
  logic        reset = 1'b0;
  logic [35:0] direct_out;
  logic [35:0] registered_out;

  initial forever #5.0 write_clock = !write_clock;
  initial forever #3.5 read_clock = !read_clock;

  // Both blocks share every input, one without and one with its output register.
  for (genvar index = 0; index < 2; index++) begin : blocks
    logic [35:0] data_out;

    PDPW16KD #(
      .REGMODE    (index == 1 ? "OUTREG" : "NOREG"),
      .CSDECODE_W ("0b101"),
      .CSDECODE_R ("0b011"),
      .GSR        ("DISABLED")
    ) block (
      .DI0  (data_in[0]),  .DI1  (data_in[1]),  .DI2  (data_in[2]),  .DI3  (data_in[3]),
      .DI4  (data_in[4]),  .DI5  (data_in[5]),  .DI6  (data_in[6]),  .DI7  (data_in[7]),
      .DI8  (data_in[8]),  .DI9  (data_in[9]),  .DI10 (data_in[10]), .DI11 (data_in[11]),
      .DI12 (data_in[12]), .DI13 (data_in[13]), .DI14 (data_in[14]), .DI15 (data_in[15]),
      .DI16 (data_in[16]), .DI17 (data_in[17]), .DI18 (data_in[18]), .DI19 (data_in[19]),
      .DI20 (data_in[20]), .DI21 (data_in[21]), .DI22 (data_in[22]), .DI23 (data_in[23]),
      .DI24 (data_in[24]), .DI25 (data_in[25]), .DI26 (data_in[26]), .DI27 (data_in[27]),
      .DI28 (data_in[28]), .DI29 (data_in[29]), .DI30 (data_in[30]), .DI31 (data_in[31]),
      .DI32 (data_in[32]), .DI33 (data_in[33]), .DI34 (data_in[34]), .DI35 (data_in[35]),
      .ADW0 (write_address[0]), .ADW1 (write_address[1]), .ADW2 (write_address[2]),
      .ADW3 (write_address[3]), .ADW4 (write_address[4]), .ADW5 (write_address[5]),
      .ADW6 (write_address[6]), .ADW7 (write_address[7]), .ADW8 (write_address[8]),
      .BE0  (byte_enable[0]), .BE1 (byte_enable[1]), .BE2 (byte_enable[2]), .BE3 (byte_enable[3]),
      .CEW  (write_clock_enable), .CLKW (write_clock),
      .CSW0 (write_select[0]), .CSW1 (write_select[1]), .CSW2 (write_select[2]),
      .ADR0 (read_pins_address[0]), .ADR1 (read_pins_address[1]), .ADR2 (read_pins_address[2]),
      .ADR3 (read_pins_address[3]), .ADR4 (read_pins_address[4]), .ADR5 (read_pins_address[5]),
      .ADR6 (read_pins_address[6]), .ADR7 (read_pins_address[7]), .ADR8 (read_pins_address[8]),
      .ADR9 (read_pins_address[9]), .ADR10 (read_pins_address[10]), .ADR11 (read_pins_address[11]),
      .ADR12 (read_pins_address[12]), .ADR13 (read_pins_address[13]),
      .CER  (read_clock_enable), .OCER (output_enable), .CLKR (read_clock),
      .CSR0 (read_select[0]), .CSR1 (read_select[1]), .CSR2 (read_select[2]), .RST (reset),
      .DO0  (data_out[0]),  .DO1  (data_out[1]),  .DO2  (data_out[2]),  .DO3  (data_out[3]),
      .DO4  (data_out[4]),  .DO5  (data_out[5]),  .DO6  (data_out[6]),  .DO7  (data_out[7]),
      .DO8  (data_out[8]),  .DO9  (data_out[9]),  .DO10 (data_out[10]), .DO11 (data_out[11]),
      .DO12 (data_out[12]), .DO13 (data_out[13]), .DO14 (data_out[14]), .DO15 (data_out[15]),
      .DO16 (data_out[16]), .DO17 (data_out[17]), .DO18 (data_out[18]), .DO19 (data_out[19]),
      .DO20 (data_out[20]), .DO21 (data_out[21]), .DO22 (data_out[22]), .DO23 (data_out[23]),
      .DO24 (data_out[24]), .DO25 (data_out[25]), .DO26 (data_out[26]), .DO27 (data_out[27]),
      .DO28 (data_out[28]), .DO29 (data_out[29]), .DO30 (data_out[30]), .DO31 (data_out[31]),
      .DO32 (data_out[32]), .DO33 (data_out[33]), .DO34 (data_out[34]), .DO35 (data_out[35])
    );
  end

  assign direct_out = blocks[0].data_out;
  assign registered_out = blocks[1].data_out;

  function automatic logic [35:0] swapped(logic [35:0] word);
    return {word[17:0], word[35:18]};
  endfunction

  task automatic write_word(input logic [8:0] address, input logic [35:0] word, input logic [3:0] lanes,
                            input logic [2:0] select);
    @(negedge write_clock);
    write_address = address;
    data_in = word;
    byte_enable = lanes;
    write_select = select;
    write_clock_enable = 1'b1;
    @(negedge write_clock);
    write_clock_enable = 1'b0;
    write_select = 3'b101;
    byte_enable = '1;
  endtask

  // One read edge, then the output after it settles
  task automatic read_word(input logic [13:0] pins, input logic [2:0] select, input logic enable);
    @(negedge read_clock);
    read_pins_address = pins;
    read_select = select;
    read_clock_enable = enable;
    output_enable = 1'b0;
    @(negedge read_clock);
    read_clock_enable = 1'b0;
    read_select = 3'b011;
  endtask

  initial begin
    logic [35:0] first, second, expected, held;

    first = 36'h9_1234_5678;
    second = 36'h6_fedc_ba98;
    repeat (2) @(negedge write_clock);

    // Pin order
    write_word(9'd5, first, 4'b1111, 3'b101);
    read_word({9'd5, 5'd0}, 3'b011, 1'b1);
    check(direct_out === swapped(first), "pdpw_halves_swapped",
          $sformatf("DO %h after writing %h, expected %h", direct_out, first, swapped(first)));

    read_word({9'd5, 5'b10110}, 3'b011, 1'b1);
    check(direct_out === swapped(first), "pdpw_read_low_address_unused",
          $sformatf("DO %h with ADR0..ADR4 set", direct_out));

    // Byte lanes 0 and 2 only
    write_word(9'd5, second, 4'b0101, 3'b101);
    read_word({9'd5, 5'd0}, 3'b011, 1'b1);
    expected = {first[35:27], second[26:18], first[17:9], second[8:0]};
    check(direct_out === swapped(expected), "pdpw_byte_enable",
          $sformatf("DO %h, expected %h", direct_out, swapped(expected)));

    // Chip selects
    write_word(9'd9, first, 4'b1111, 3'b101);
    write_word(9'd9, second, 4'b1111, 3'b100);
    read_word({9'd9, 5'd0}, 3'b011, 1'b1);
    check(direct_out === swapped(first), "pdpw_write_chip_select",
          $sformatf("DO %h, a write with CSW 100 changed the word", direct_out));

    read_word({9'd5, 5'd0}, 3'b010, 1'b1);
    check(direct_out === swapped(first), "pdpw_read_chip_select",
          $sformatf("DO %h, a read with CSR 010 changed the output", direct_out));

    read_word({9'd5, 5'd0}, 3'b011, 1'b0);
    check(direct_out === swapped(first), "pdpw_read_clock_enable",
          $sformatf("DO %h, a read with CER low changed the output", direct_out));

    // Output register: loaded from the latch on the next edge with OCER
    read_word({9'd5, 5'd0}, 3'b011, 1'b1);
    held = registered_out;
    @(negedge read_clock);
    output_enable = 1'b1;
    @(negedge read_clock);
    output_enable = 1'b0;
    check(held !== swapped(expected) && registered_out === swapped(expected), "pdpw_output_register",
          $sformatf("before OCER %h, after %h, expected %h", held, registered_out, swapped(expected)));

    read_word({9'd9, 5'd0}, 3'b011, 1'b1);
    @(negedge read_clock);
    check(registered_out === swapped(expected), "pdpw_output_register_holds",
          $sformatf("register %h changed without OCER", registered_out));

    // Synchronous reset of the output
    @(negedge read_clock);
    reset = 1'b1;
    output_enable = 1'b1;
    @(negedge read_clock);
    reset = 1'b0;
    output_enable = 1'b0;
    check(direct_out === '0 && registered_out === '0, "pdpw_sync_reset",
          $sformatf("DO %h and %h after RST", direct_out, registered_out));

    $display("pdpw16kd_tb: %0d passed, %0d failed", passes, failures);
    if (failures != 0)
      $fatal(1, "pdpw16kd_tb: %0d checks failed", failures);
    $finish;
  end

endmodule
