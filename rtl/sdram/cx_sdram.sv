// SDRAM subsystem: core-side bridge and controller
module cx_sdram #(
  parameter int ID_WIDTH             = 9,
  parameter int ADDRESS_WIDTH        = 9,
  parameter int COUNTER_WIDTH        = 16,
  parameter int CLOCK_PS             = 8000,
  parameter int T_RCD_PS             = 18000,
  parameter int T_RP_PS              = 18000,
  parameter int T_RAS_PS             = 42000,
  parameter int T_RC_PS              = 60000,
  parameter int T_RRD_PS             = 12000,
  parameter int T_WR_PS              = 12000,
  parameter int T_RFC_PS             = 66000,
  parameter int T_MRD_CYCLES         = 2,
  parameter int T_REFI_PS            = 7800000,
  parameter int POWER_UP_PS          = 200000000,
  parameter int INIT_REFRESHES       = 8,
  parameter int CAS_LATENCY          = 3,
  parameter int CAPTURE_DELAY        = CAS_LATENCY + 1,
  parameter int TURNAROUND_CYCLES    = CAS_LATENCY + 2,
  parameter int REFRESH_SLACK_CYCLES = 160
) (
  input  logic                     power_reset_n,

  // core side
  input  logic                     core_clk,
  input  logic                     core_reset_n,
  input  logic                     request_valid,
  output logic                     request_ready,
  input  logic [1:0]               request_opcode,
  input  logic [30:0]              request_line,
  input  logic [ID_WIDTH-1:0]      request_id,
  input  logic [511:0]             request_data,
  input  logic [63:0]              request_byte_enable,
  output logic                     response_valid,
  output logic [ID_WIDTH-1:0]      response_id,
  output logic [511:0]             response_data,
  output logic                     response_poison,
  input  logic                     sdram_reset_request,
  output logic                     sdram_ready,
  output logic [COUNTER_WIDTH-1:0] corrected_increment,
  output logic [COUNTER_WIDTH-1:0] uncorrectable_increment,
  output logic [COUNTER_WIDTH-1:0] out_of_range_increment,
  output logic [COUNTER_WIDTH-1:0] poisoned_increment,

  // SDRAM
  input  logic                     sdram_clk,
  output logic                     sdram_cke,
  output logic                     sdram_cs_n,
  output logic                     sdram_ras_n,
  output logic                     sdram_cas_n,
  output logic                     sdram_we_n,
  output logic [1:0]               sdram_ba,
  output logic [12:0]              sdram_a,
  output logic [3:0]               sdram_dqm,
  output logic [31:0]              sdram_dq_out,
  output logic                     sdram_dq_oe,
  input  logic [31:0]              sdram_dq_in
);

  localparam int COUNT_WIDTH = ADDRESS_WIDTH + 1;

  // resets
  logic bridge_reset_n;
  logic sdram_reset_n;

  cx_reset_sync #(.STAGES(2)) u_core_reset (
    .clock       (core_clk),
    .reset_in_n  (power_reset_n),
    .reset_out_n (bridge_reset_n)
  );

  cx_reset_sync #(.STAGES(2)) u_sdram_reset (
    .clock       (sdram_clk),
    .reset_in_n  (power_reset_n),
    .reset_out_n (sdram_reset_n)
  );

  // bridge to controller
  logic                     command_valid;
  logic                     command_ready;
  logic [1:0]               command_opcode;
  logic [30:0]              command_line;
  logic [ID_WIDTH-1:0]      command_id;
  logic                     write_valid_if_pop;
  logic                     write_valid_if_hold;
  logic                     write_pop;
  logic [63:0]              write_data;
  logic [7:0]               write_byte_enable;
  logic [COUNT_WIDTH-1:0]   write_count;
  logic                     word_valid;
  logic [ID_WIDTH-1:0]      word_id;
  logic [63:0]              word_data;
  logic                     word_poison;
  logic [COUNT_WIDTH-1:0]   response_free;
  logic                     drain;
  logic                     restart;
  logic                     initialized;
  logic                     idle;
  logic [COUNTER_WIDTH-1:0] corrected_count;
  logic [COUNTER_WIDTH-1:0] uncorrectable_count;
  logic [COUNTER_WIDTH-1:0] out_of_range_count;
  logic [COUNTER_WIDTH-1:0] poisoned_count;

  cx_sdram_bridge #(
    .ID_WIDTH      (ID_WIDTH),
    .ADDRESS_WIDTH (ADDRESS_WIDTH),
    .COUNTER_WIDTH (COUNTER_WIDTH)
  ) u_bridge (
    .core_clk                       (core_clk),
    .bridge_reset_n                 (bridge_reset_n),
    .core_reset_n                   (core_reset_n),
    .request_valid                  (request_valid),
    .request_ready                  (request_ready),
    .request_opcode                 (request_opcode),
    .request_line                   (request_line),
    .request_id                     (request_id),
    .request_data                   (request_data),
    .request_byte_enable            (request_byte_enable),
    .response_valid                 (response_valid),
    .response_id                    (response_id),
    .response_data                  (response_data),
    .response_poison                (response_poison),
    .sdram_reset_request            (sdram_reset_request),
    .sdram_ready                    (sdram_ready),
    .corrected_increment            (corrected_increment),
    .uncorrectable_increment        (uncorrectable_increment),
    .out_of_range_increment         (out_of_range_increment),
    .poisoned_increment             (poisoned_increment),
    .sdram_clk                      (sdram_clk),
    .sdram_reset_n                  (sdram_reset_n),
    .controller_command_valid       (command_valid),
    .controller_command_ready       (command_ready),
    .controller_command_opcode      (command_opcode),
    .controller_command_line        (command_line),
    .controller_command_id          (command_id),
    .controller_write_valid_if_pop  (write_valid_if_pop),
    .controller_write_valid_if_hold (write_valid_if_hold),
    .controller_write_pop           (write_pop),
    .controller_write_data          (write_data),
    .controller_write_byte_enable   (write_byte_enable),
    .controller_write_count         (write_count),
    .controller_response_valid      (word_valid),
    .controller_response_id         (word_id),
    .controller_response_data       (word_data),
    .controller_response_poison     (word_poison),
    .controller_response_free       (response_free),
    .controller_drain               (drain),
    .controller_restart             (restart),
    .controller_initialized         (initialized),
    .controller_idle                (idle),
    .controller_corrected           (corrected_count),
    .controller_uncorrectable       (uncorrectable_count),
    .controller_out_of_range        (out_of_range_count),
    .controller_poisoned            (poisoned_count)
  );

  cx_sdram_ctrl #(
    .ID_WIDTH             (ID_WIDTH),
    .COUNT_WIDTH          (COUNT_WIDTH),
    .COUNTER_WIDTH        (COUNTER_WIDTH),
    .CLOCK_PS             (CLOCK_PS),
    .T_RCD_PS             (T_RCD_PS),
    .T_RP_PS              (T_RP_PS),
    .T_RAS_PS             (T_RAS_PS),
    .T_RC_PS              (T_RC_PS),
    .T_RRD_PS             (T_RRD_PS),
    .T_WR_PS              (T_WR_PS),
    .T_RFC_PS             (T_RFC_PS),
    .T_MRD_CYCLES         (T_MRD_CYCLES),
    .T_REFI_PS            (T_REFI_PS),
    .POWER_UP_PS          (POWER_UP_PS),
    .INIT_REFRESHES       (INIT_REFRESHES),
    .CAS_LATENCY          (CAS_LATENCY),
    .CAPTURE_DELAY        (CAPTURE_DELAY),
    .TURNAROUND_CYCLES    (TURNAROUND_CYCLES),
    .REFRESH_SLACK_CYCLES (REFRESH_SLACK_CYCLES)
  ) u_controller (
    .clock               (sdram_clk),
    .reset_n             (sdram_reset_n),
    .command_valid       (command_valid),
    .command_ready       (command_ready),
    .command_opcode      (command_opcode),
    .command_line        (command_line),
    .command_id          (command_id),
    .write_valid_if_pop  (write_valid_if_pop),
    .write_valid_if_hold (write_valid_if_hold),
    .write_pop           (write_pop),
    .write_data          (write_data),
    .write_byte_enable   (write_byte_enable),
    .write_count         (write_count),
    .response_valid      (word_valid),
    .response_id         (word_id),
    .response_data       (word_data),
    .response_poison     (word_poison),
    .response_free       (response_free),
    .drain               (drain),
    .restart             (restart),
    .initialized         (initialized),
    .idle                (idle),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .out_of_range_count  (out_of_range_count),
    .poisoned_count      (poisoned_count),
    .sdram_cke           (sdram_cke),
    .sdram_cs_n          (sdram_cs_n),
    .sdram_ras_n         (sdram_ras_n),
    .sdram_cas_n         (sdram_cas_n),
    .sdram_we_n          (sdram_we_n),
    .sdram_ba            (sdram_ba),
    .sdram_a             (sdram_a),
    .sdram_dqm           (sdram_dqm),
    .sdram_dq_out        (sdram_dq_out),
    .sdram_dq_oe         (sdram_dq_oe),
    .sdram_dq_in         (sdram_dq_in)
  );

endmodule
