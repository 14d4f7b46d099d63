// Memory arbiter: the eight banks' memory ports into the SDRAM bridge's single request port
//
// A bank is granted round-robin whenever the output register is free or being taken, and its command moves into
// that register, so each bank's commands leave in the order the bank sent them. Read data from the bridge go back
// to every bank and scheduler unchanged, and each picks its own by the bank and entry in read_id.
//
// A bank has at most one write between taking its RwD and the arbiter taking the write's command, so the write
// data wait here, in an eight-word write buffer addressed by bank, and not in the bank: the tracker's data go to
// one place, and a granted write reads its data by the grant.
module cx_memory_arbiter
  import cx_pkg::*;
(
  input  logic                     clock,
  input  logic                     reset_n,

  // from the banks
  input  logic [BANKS-1:0]         bank_valid,
  output logic [BANKS-1:0]         bank_ready,
  input  logic [BANKS-1:0]         bank_write,
  input  logic [BANKS-1:0][30:0]   bank_line,
  input  logic [BANKS-1:0][15:0]   bank_id,
  output logic [BANKS-1:0]         bank_write_taken,

  // write data of the RwD a bank takes, at most one bank a cycle; partial is MemWrPtl's opcode bit
  input  logic [BANKS-1:0]         write_take,
  input  logic                     write_partial,
  input  logic [63:0]              write_byte_enable,
  input  logic [511:0]             write_data,

  // to the bridge
  output logic                     request_valid,
  input  logic                     request_ready,
  output logic [1:0]               request_opcode,
  output logic [30:0]              request_line,
  output logic [511:0]             request_data,
  output logic [63:0]              request_byte_enable,
  output logic [15:0]              request_id,

  // read data from the bridge, broadcast
  input  logic                     response_valid,
  input  logic [15:0]              response_id,
  input  logic [511:0]             response_data,
  input  logic                     response_poison,
  output logic                     read_valid,
  output logic [15:0]              read_id,
  output logic [511:0]             read_data,
  output logic                     read_poison
);

  typedef struct packed {
    logic         write;
    logic [30:0]  line;
    logic [15:0]  id;
  } command_t;

  typedef struct packed {
    logic [1:0]   opcode;
    logic [63:0]  byte_enable;
    logic [511:0] data;
  } write_t;

  logic             load;
  logic [2:0]       last_grant;
  logic [2:0]       grant;
  logic             grant_valid;
  command_t         selected;
  write_t           write_buffer [BANKS];
  write_t           buffered;
  write_t           incoming;
  logic [2:0]       write_bank;

  assign load = !request_valid || request_ready;

  // first requesting bank after the last one granted
  always_comb begin
    grant       = last_grant;
    grant_valid = 1'b0;
    for (int step = BANKS; step >= 1; step--) begin
      if (bank_valid[3'(last_grant + 3'(step))]) begin
        grant       = 3'(last_grant + 3'(step));
        grant_valid = 1'b1;
      end
    end
  end

  always_comb begin
    bank_ready = '0;
    if (load && grant_valid)
      bank_ready[grant] = 1'b1;
  end

  // A case on the grant maps into fewer LUTs than an indexed select or an AND-OR.
  always_comb begin
    case (grant)
      3'd0:    selected = {bank_write[0], bank_line[0], bank_id[0]};
      3'd1:    selected = {bank_write[1], bank_line[1], bank_id[1]};
      3'd2:    selected = {bank_write[2], bank_line[2], bank_id[2]};
      3'd3:    selected = {bank_write[3], bank_line[3], bank_id[3]};
      3'd4:    selected = {bank_write[4], bank_line[4], bank_id[4]};
      3'd5:    selected = {bank_write[5], bank_line[5], bank_id[5]};
      3'd6:    selected = {bank_write[6], bank_line[6], bank_id[6]};
      default: selected = {bank_write[7], bank_line[7], bank_id[7]};
    endcase
  end

  // write buffer: written when a bank takes its RwD, read asynchronously by the grant (distributed RAM)
  always_comb begin
    write_bank = '0;
    for (int bank = 0; bank < BANKS; bank++)
      if (write_take[bank]) write_bank = 3'(bank);
    incoming.opcode      = (write_partial && !(&write_byte_enable)) ? 2'd2 : 2'd1;
    incoming.byte_enable = write_partial ? write_byte_enable : '1;
    incoming.data        = write_data;
  end

  always_ff @(posedge clock)
    if (|write_take)
      write_buffer[write_bank] <= incoming;

  assign buffered = write_buffer[grant];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      last_grant    <= 3'(BANKS - 1);
    end else if (load) begin
      request_valid <= grant_valid;
      if (grant_valid)
        last_grant <= grant;
    end

    // Loading whenever the register is free keeps the enable off the data LUTs, and request_valid says
    // whether the register holds a command.
    if (load) begin
      request_opcode      <= selected.write ? buffered.opcode : 2'd0;
      request_line        <= selected.line;
      request_data        <= buffered.data;
      request_byte_enable <= buffered.byte_enable;
      request_id          <= selected.id;
    end
  end

`ifndef SYNTHESIS
  // the tracker sends one RwD a cycle, so one bank at most takes write data
  always_ff @(posedge clock)
    if (reset_n)
      assert ($onehot0(write_take))
        else $error("memory arbiter: write data taken by banks %b in one cycle", write_take);
`endif

  // the bridge took the write in the output register, named by the bank in its id
  always_comb begin
    bank_write_taken = '0;
    if (request_valid && request_ready && request_opcode != 2'd0)
      bank_write_taken[request_id[15:13]] = 1'b1;
  end

  assign read_valid  = response_valid;
  assign read_id     = response_id;
  assign read_data   = response_data;
  assign read_poison = response_poison;

endmodule
