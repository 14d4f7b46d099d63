// Read data buffer of the four response schedulers, 32 lines for each
//
// A line from the memory bridge holds on read_data for four cycles, and we write it in the first two as two 256-bit
// halves. The packer reads a line back the same way, half 0 in the cycle after its take and half 1 in the next,
// and its slot writer takes the halves straight from the memory's output. Lines are addressed as
// {scheduler, line, half}.
module cx_scheduler_buffer (
  input  logic                clock,
  input  logic                reset_n,

  // read data, broadcast by the memory arbiter
  input  logic                read_valid,
  input  logic [15:0]         read_id,
  input  logic [511:0]        read_data,

  // the line that the addressed scheduler gives the incoming data
  input  logic [3:0]          write_accept,
  input  logic [3:0][4:0]     write_line,

  // reads of the packer
  input  logic                packer_read_enable,
  input  logic [7:0]          packer_read_address,
  output logic [255:0]        packer_read_data
);

  // Writes
  logic       writing;
  logic [1:0] write_owner;
  logic [4:0] write_held_line;
  logic [1:0] arriving;
  logic       accepted;
  logic       write_enable;
  logic [7:0] write_address;

  assign arriving      = read_id[15:14];
  assign accepted      = read_valid && write_accept[arriving];
  assign write_enable  = accepted || writing;
  assign write_address = accepted ? {arriving, write_line[arriving], 1'b0} : {write_owner, write_held_line, 1'b1};

  always_ff @(posedge clock) begin
    if (!reset_n)
      writing <= 1'b0;
    else
      writing <= accepted;
    if (accepted) begin
      write_owner     <= arriving;
      write_held_line <= write_line[arriving];
    end
  end

  // A scheduler frees a line in the cycle of the packer's first read and can give it to new read data no sooner
  // than two cycles later, so the two ports never meet on one word.
  cx_sram_1r1w #(
    .WIDTH                 (256),
    .DEPTH                 (256),
    .SCRAMBLE_ON_COLLISION (1'b1)
  ) u_lines (
    .clock         (clock),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (writing ? read_data[511:256] : read_data[255:0]),
    .read_enable   (packer_read_enable),
    .read_address  (packer_read_address),
    .read_data     (packer_read_data)
  );

`ifndef SYNTHESIS
  // The bridge holds a line for four cycles and sends the next one no sooner
  logic [511:0] held_data;
  always_ff @(posedge clock)
    if (reset_n) begin
      if (accepted)
        held_data <= read_data;
      if (writing)
        assert (read_data == held_data)
          else $error("cx_scheduler_buffer: read data changed while its second half was written");
      assert (!(read_valid && writing))
        else $error("cx_scheduler_buffer: read data arrived while the previous line was being written");
      // a line is never written while the packer reads it
      assert (!(write_enable && packer_read_enable && write_address[7:1] == packer_read_address[7:1]))
        else $error("cx_scheduler_buffer: line %0d of scheduler %0d written while the packer reads it",
                    write_address[5:1], write_address[7:6]);
    end
`endif

endmodule
