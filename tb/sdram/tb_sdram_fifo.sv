// Dual-clock FIFO with a fast and a slow side, near empty and near full, against sequence numbers
`timescale 1ns / 1ps

module tb_sdram_fifo #(
  parameter int  ADDRESS_WIDTH = 3,
  parameter int  WRITE_STEP    = 1,
  parameter int  READ_STEP     = 1,
  parameter int  WRITE_GRANULE = 0,
  parameter bit  READ_REGISTER = 1'b0,
  parameter real WRITE_HALF_NS = 4.0,
  parameter real READ_HALF_NS  = 10.0
);

  localparam int WIDTH = 32;

  logic write_clock = 1'b0;
  logic read_clock  = 1'b0;
  logic write_reset_n = 1'b0;
  logic read_reset_n  = 1'b0;

  initial forever #(WRITE_HALF_NS) write_clock = ~write_clock;
  initial begin
    #(1.3);
    forever #(READ_HALF_NS) read_clock = ~read_clock;
  end

  logic                   write_enable = 1'b0;
  logic [WIDTH-1:0]       write_data = '0;
  logic                   write_full;
  logic [ADDRESS_WIDTH:0] write_free;
  logic                   read_pop = 1'b0;
  logic                   read_valid;
  logic [WIDTH-1:0]       read_data;
  logic [ADDRESS_WIDTH:0] read_count;

  cx_sdram_fifo #(
    .WIDTH         (WIDTH),
    .ADDRESS_WIDTH (ADDRESS_WIDTH),
    .WRITE_STEP    (WRITE_STEP),
    .READ_STEP     (READ_STEP),
    .WRITE_GRANULE (WRITE_GRANULE),
    .READ_REGISTER (READ_REGISTER)
  ) dut (
    .write_clock   (write_clock),
    .write_reset_n (write_reset_n),
    .write_clear   (1'b0),
    .write_enable  (write_enable),
    .write_data    (write_data),
    .write_full    (write_full),
    .write_free    (write_free),
    .read_clock    (read_clock),
    .read_reset_n  (read_reset_n),
    .read_clear    (1'b0),
    .read_pop      (read_pop),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .read_count    (read_count)
  );

  int written = 0;
  int received = 0;
  int failures = 0;
  int phase = 0;

  // writer: bursts with gaps, nearly always writing in phase 1 so the FIFO stays full, stopped in phase 2;
  // each word is the count of words accepted before it, and the writer keeps to write_full as the bridge does
  always @(posedge write_clock) begin
    if (write_reset_n) begin
      if (write_enable && !write_full) written++;
      #0.1;
      write_enable = !write_full && ((phase == 2) ? 1'b0 :
                     (phase == 1) ? ($urandom % 8 != 0) : ($urandom % 4 != 0 && (written % 23) < 17));
      write_data   = written;
    end
  end

  // reader: keeps up in phase 0, lags in phase 1
  always @(posedge read_clock) begin
    if (read_reset_n) begin
      if (read_pop && read_valid) begin
        if (read_data !== received) begin
          failures++;
          if (failures <= 10) $display("%t FAIL read %0d, expected %0d", $realtime, read_data, received);
        end
        received++;
      end
      // the prefetch ring holds two entries more than the memory's read latency beyond the memory itself
      if (read_count > (1 << ADDRESS_WIDTH) + (READ_REGISTER ? 4 : 3)) begin
        failures++;
        if (failures <= 10) $display("%t FAIL read count %0d beyond the depth", $realtime, read_count);
      end
      #0.1;
      read_pop = (phase == 1) ? ($urandom % 3 == 0) : 1'b1;
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    #50;
    write_reset_n = 1'b1;
    read_reset_n  = 1'b1;
    #200000;
    phase = 1;
    #200000;
    phase = 0;
    #200000;
    phase = 2;
    #5000;
    // a write side that publishes granules keeps back the last incomplete one
    $display("tb_sdram_fifo: %0d written, %0d received, %0d failures", written, received, failures);
    if (written - received >= (1 << WRITE_GRANULE) || received < 1000) begin
      failures++;
      $display("FAIL %0d words written but %0d received", written, received);
    end
    if (failures != 0) $fatal(1, "tb_sdram_fifo FAILED");
    $display("tb_sdram_fifo PASSED");
    $finish;
  end

endmodule
