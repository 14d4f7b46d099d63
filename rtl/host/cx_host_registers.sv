// Host-port registers at 0x0000 to 0x0FFF, and the eth_clk side of the core register handshake
//
// Local registers answer in one cycle. An address from 0x1000 to 0xFFFF goes to the core by a four-phase handshake,
// with address, write flag and data set up a cycle before the request rises and held until the acknowledge is seen.
// An access with no answer after TIMEOUT_CYCLES returns the timeout status, and its request stays up until the
// late acknowledge comes, so a later access, which waits for that handshake to close, never takes the late answer.
module cx_host_registers #(
  parameter int TIMEOUT_CYCLES = 1250
) (
  input  logic        clock,
  input  logic        reset_n,

  // accesses from the register channel
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [31:0] access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [31:0] access_read_data,
  output logic [1:0]  access_status,

  // clock status, the first three on eth_clk and the last two from other domains
  input  logic        link_pll_locked,
  input  logic        core_on_local_clock,
  input  logic        clock_loss,
  input  logic        link_active,
  input  logic        core_in_reset,

  // CONTROL pulses
  output logic        core_reset_request,
  output logic        link_retrain_request,
  output logic        sdram_reset_request,

  // core handshake
  output logic        bridge_request,
  output logic        bridge_write,
  output logic [15:0] bridge_address,
  output logic [31:0] bridge_write_data,
  input  logic        bridge_acknowledge,
  input  logic [31:0] bridge_read_data,
  input  logic [1:0]  bridge_status
);

  localparam logic [31:0] ID_VALUE       = 32'h4358_4C33;
  localparam logic [31:0] VERSION_VALUE  = 32'h0001_0000;
  localparam logic [1:0]  STATUS_DONE    = 2'd0;
  localparam logic [1:0]  STATUS_TIMEOUT = 2'd1;
  localparam logic [1:0]  STATUS_BAD     = 2'd2;
  localparam int          TIMER_WIDTH    = $clog2(TIMEOUT_CYCLES + 1);

  typedef enum logic [2:0] {
    ADDRESS_ID,
    ADDRESS_VERSION,
    ADDRESS_CONTROL,
    ADDRESS_CLOCK_STATUS,
    ADDRESS_CLOCK_LOSS_COUNT,
    ADDRESS_REGISTER_TIMEOUTS,
    ADDRESS_UNKNOWN
  } local_address_t;

  // Status from other domains
  logic [1:0] status_seen;

  cx_sync #(.WIDTH(2)) status_sync (
    .clock    (clock),
    .data_in  ({core_in_reset, link_active}),
    .data_out (status_seen)
  );

  logic acknowledge_seen;

  cx_sync #(.WIDTH(1)) acknowledge_sync (
    .clock    (clock),
    .data_in  (bridge_acknowledge),
    .data_out (acknowledge_seen)
  );

  // Decode, a cycle ahead of the strobe, because the register channel sets the address a cycle before it
  local_address_t local_address;
  logic           to_core;
  logic           out_of_range;
  logic           local_target;

  always_ff @(posedge clock) begin
    case (access_address[11:0])
      12'h000: local_address <= ADDRESS_ID;
      12'h004: local_address <= ADDRESS_VERSION;
      12'h008: local_address <= ADDRESS_CONTROL;
      12'h00C: local_address <= ADDRESS_CLOCK_STATUS;
      12'h010: local_address <= ADDRESS_CLOCK_LOSS_COUNT;
      12'h014: local_address <= ADDRESS_REGISTER_TIMEOUTS;
      default: local_address <= ADDRESS_UNKNOWN;
    endcase
    out_of_range <= access_address[31:16] != 16'd0;
    to_core      <= access_address[31:16] == 16'd0 && access_address[15:12] != 4'd0;
    local_target <= access_address[31:12] == 20'd0;
  end

  // Local registers
  logic        loss_seen;
  logic [31:0] loss_count;
  logic [31:0] timeout_count;
  logic        timeout_event;
  logic        local_write;

  assign local_write = access_valid && access_write && local_target;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      loss_seen            <= 1'b0;
      loss_count           <= '0;
      timeout_count        <= '0;
      core_reset_request   <= 1'b0;
      link_retrain_request <= 1'b0;
      sdram_reset_request  <= 1'b0;
    end else begin
      core_reset_request   <= local_write && local_address == ADDRESS_CONTROL && access_write_data[0];
      link_retrain_request <= local_write && local_address == ADDRESS_CONTROL && access_write_data[1];
      sdram_reset_request  <= local_write && local_address == ADDRESS_CONTROL && access_write_data[2];

      if (clock_loss)
        loss_seen <= 1'b1;
      else if (local_write && local_address == ADDRESS_CLOCK_STATUS && access_write_data[8])
        loss_seen <= 1'b0;

      if (local_write && local_address == ADDRESS_CLOCK_LOSS_COUNT)
        loss_count <= 32'(clock_loss);
      else if (clock_loss && loss_count != '1)
        loss_count <= loss_count + 32'd1;

      if (local_write && local_address == ADDRESS_REGISTER_TIMEOUTS)
        timeout_count <= 32'(timeout_event);
      else if (timeout_event && timeout_count != '1)
        timeout_count <= timeout_count + 32'd1;
    end

  logic [31:0] local_value;

  always_comb
    case (local_address)
      ADDRESS_ID:                local_value = ID_VALUE;
      ADDRESS_VERSION:           local_value = VERSION_VALUE;
      ADDRESS_CLOCK_STATUS:      local_value = {23'd0, loss_seen, 4'd0, status_seen[1], status_seen[0],
                                                core_on_local_clock, link_pll_locked};
      ADDRESS_CLOCK_LOSS_COUNT:  local_value = loss_count;
      ADDRESS_REGISTER_TIMEOUTS: local_value = timeout_count;
      default:                   local_value = '0;
    endcase

  // Core handshake
  logic                   core_pending;
  logic                   launch;
  logic                   orphan;
  logic [TIMER_WIDTH-1:0] timer;
  logic                   timer_last;
  logic                   answer;

  // timer_last is set exactly when the timer stands at TIMEOUT_CYCLES - 1
  assign answer        = core_pending && bridge_request && !orphan && acknowledge_seen;
  assign timeout_event = core_pending && !answer && timer_last;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      core_pending      <= 1'b0;
      launch            <= 1'b0;
      orphan            <= 1'b0;
      timer             <= '0;
      timer_last        <= 1'b0;
      bridge_request    <= 1'b0;
      bridge_write      <= 1'b0;
      bridge_address    <= '0;
      bridge_write_data <= '0;
    end else begin
      launch <= 1'b0;
      timer      <= core_pending ? timer + TIMER_WIDTH'(1) : '0;
      timer_last <= core_pending ? timer == TIMER_WIDTH'(TIMEOUT_CYCLES - 2) : TIMEOUT_CYCLES == 1;

      if (access_valid && to_core)
        core_pending <= 1'b1;

      // Set up, then raise the request a cycle later
      if (core_pending && !bridge_request && !launch && !acknowledge_seen) begin
        launch            <= 1'b1;
        bridge_write      <= access_write;
        bridge_address    <= access_address[15:0];
        bridge_write_data <= access_write_data;
      end
      if (launch && core_pending)
        bridge_request <= 1'b1;

      if (answer) begin
        bridge_request <= 1'b0;
        core_pending   <= 1'b0;
      end else if (timeout_event) begin
        core_pending <= 1'b0;
        orphan       <= bridge_request || launch;
      end

      if (orphan && acknowledge_seen) begin
        bridge_request <= 1'b0;
        orphan         <= 1'b0;
      end
    end

  // Answers
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      access_done      <= 1'b0;
      access_read_data <= '0;
      access_status    <= STATUS_DONE;
    end else begin
      access_done <= 1'b0;
      if (access_valid && !to_core) begin
        access_done      <= 1'b1;
        access_read_data <= out_of_range || local_address == ADDRESS_UNKNOWN || access_write ? 32'd0 : local_value;
        access_status    <= out_of_range || local_address == ADDRESS_UNKNOWN ? STATUS_BAD : STATUS_DONE;
      end else if (answer) begin
        access_done      <= 1'b1;
        access_read_data <= bridge_write ? 32'd0 : bridge_read_data;
        access_status    <= bridge_status;
      end else if (timeout_event) begin
        access_done      <= 1'b1;
        access_read_data <= '0;
        access_status    <= STATUS_TIMEOUT;
      end
    end

endmodule
