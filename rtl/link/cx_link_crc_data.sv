// Data part of the 64-bit CRC-32C step as trees of four-input parities. The parities are kept nets, because the
// synthesis tool otherwise shares terms across the 32 outputs and needs five levels of logic.
module cx_link_crc_data
  import cx_link_pkg::*;
#(
  parameter bit AHEAD = 1'b0
) (
  input  logic [63:0] data,
  output logic [31:0] part
);

  localparam logic [31:0][63:0] ROWS = AHEAD ? CRC_ROWS_64_AHEAD : CRC_ROWS_64;

  // Data bits of a row, packed to the bottom
  function automatic logic [63:0][5:0] row_taps(input logic [63:0] row);
    logic [63:0][5:0] taps;
    int n;
    taps = '0;
    n = 0;
    for (int i = 0; i < 64; i++)
      if (row[i]) begin
        taps[n] = 6'(i);
        n++;
      end
    return taps;
  endfunction

  function automatic int row_weight(input logic [63:0] row);
    int n;
    n = 0;
    for (int i = 0; i < 64; i++)
      n += int'(row[i]);
    return n;
  endfunction

  for (genvar o = 0; o < 32; o++) begin : outputs
    localparam logic [63:0][5:0] TAPS   = row_taps(ROWS[o]);
    localparam int               WEIGHT = row_weight(ROWS[o]);

    (* keep *) logic [15:0] first;
    (* keep *) logic [3:0]  second;

    for (genvar g = 0; g < 16; g++) begin : first_level
      logic [3:0] taken;

      for (genvar k = 0; k < 4; k++) begin : taps
        if (4 * g + k < WEIGHT) begin : used
          assign taken[k] = data[TAPS[4 * g + k]];
        end else begin : unused
          assign taken[k] = 1'b0;
        end
      end

      assign first[g] = ^taken;
    end

    for (genvar g = 0; g < 4; g++) begin : second_level
      assign second[g] = ^first[4 * g +: 4];
    end

    assign part[o] = ^second;
  end

endmodule
