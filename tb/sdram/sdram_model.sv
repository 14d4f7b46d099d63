// Behavioural 512 Mb x32 SDR SDRAM with timing checks
//
// The model registers commands on the rising clock, keeps the array sparse and drives each read word from tAC
// after the clock edge CL-1 cycles after the READ until tOH after the next edge. It supports burst length 1
// only, which is what the controller programs. Every timing rule below is checked in nanoseconds against the
// assumed -6 grade figures, and any violation ends the simulation with a message. Locations never written read
// back as X (a fixed scrambled pattern under Verilator).
//
// The read timing is seen at the FPGA's pins, so the board's clock and data delays are added to tAC and tOH.
// Commands and write data are taken as matched to the clock. Outside its valid window a driven word is X (random
// under Verilator). The defaults are zero, so a word changes exactly on the clock edge; +sdram_tac_ps,
// +sdram_toh_ps, +sdram_board_clock_ps and +sdram_board_data_ps set them, and so can a test at run time.
`timescale 1ns / 1ps

module sdram_model #(
  parameter real T_RCD_NS       = 18.0,
  parameter real T_RP_NS        = 18.0,
  parameter real T_RAS_NS       = 42.0,
  parameter real T_RAS_MAX_NS   = 120000.0,
  parameter real T_RC_NS        = 60.0,
  parameter real T_RRD_NS       = 12.0,
  parameter real T_WR_NS        = 12.0,
  parameter real T_RFC_NS       = 66.0,
  parameter int  T_MRD_CK       = 2,
  parameter real T_REFI_MAX_NS  = 7800.0,
  parameter real POWER_UP_NS    = 200000.0,
  parameter int  INIT_REFRESHES = 8,
  parameter int  CAS_LATENCY    = 3,
  parameter int  READ_TO_WRITE  = CAS_LATENCY + 2,
  parameter bit  STOP_ON_ERROR  = 1'b1,
  // Unwritten locations read as zero, which with zero check bytes is a good SECDED word, instead of a pattern
  parameter bit  UNWRITTEN_ZERO = 1'b0
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  localparam real EPSILON = 0.001;

  // storage, key {bank, row, column}
  logic [31:0] memory [bit [23:0]];

  // bank state
  bit  bank_active     [4];
  bit  bank_auto       [4];
  real auto_start      [4];
  bit  auto_after_read [4];
  int  bank_row        [4];
  real time_activate   [4];
  real time_idle       [4];
  real time_write      [4];

  // device state
  int  init_phase;            // 0 power-up, 1 precharge due, 2 refreshing, 3 ready
  int  init_refreshes;
  real time_first_edge;
  real time_last_edge;
  real clock_period;
  real time_last_activate;
  real time_last_refresh;
  real time_ready;
  bit  refreshed_since_ready;
  longint cycle;
  longint cycle_mode;
  longint cycle_read;
  bit  mode_set;

  // statistics the testbench reads
  int  errors;
  longint count_activate;
  longint count_read;
  longint count_write;
  longint count_refresh;
  longint count_mode;
  longint count_unwritten;
  real max_refresh_gap;

  // read pipeline
  bit          read_valid_pipe [CAS_LATENCY];
  logic [31:0] read_data_pipe  [CAS_LATENCY];
  logic [31:0] drive_data;
  logic [3:0]  drive_bytes;
  logic [3:0]  dqm_previous;

  // read timing in picoseconds
  int access_ps      /*verilator public_flat_rw*/;
  int hold_ps        /*verilator public_flat_rw*/;
  int board_clock_ps /*verilator public_flat_rw*/;
  int board_data_ps  /*verilator public_flat_rw*/;

  for (genvar lane = 0; lane < 4; lane++) begin : dq_lanes
    assign dq[8*lane +: 8] = drive_bytes[lane] ? drive_data[8*lane +: 8] : 'z;
  end

  initial begin
    access_ps      = 0;
    hold_ps        = 0;
    board_clock_ps = 0;
    board_data_ps  = 0;
    void'($value$plusargs("sdram_tac_ps=%d", access_ps));
    void'($value$plusargs("sdram_toh_ps=%d", hold_ps));
    void'($value$plusargs("sdram_board_clock_ps=%d", board_clock_ps));
    void'($value$plusargs("sdram_board_data_ps=%d", board_data_ps));
  end

  function automatic logic [31:0] undefined_word();
`ifdef VERILATOR
    return $urandom;
`else
    return 'x;
`endif
  endfunction

  // The previous word turns undefined at tOH and the new one, or high impedance, appears at tAC. tAC below tOH
  // is no part, so the hold is cut to the access time.
  task automatic drive_after_edge(input logic [3:0] bytes, input logic [31:0] value);
    realtime flight, hold, access;
    flight = (board_clock_ps + board_data_ps) / 1000.0;
    access = flight + access_ps / 1000.0;
    hold   = flight + (hold_ps < access_ps ? hold_ps : access_ps) / 1000.0;
    fork
      begin
        if (access > hold) begin
          #(hold);
          drive_bytes = drive_bytes | bytes;
          drive_data  = undefined_word();
          #(access - hold);
        end else begin
          #(access);
        end
        drive_bytes = bytes;
        drive_data  = value;
      end
    join_none
  endtask

  initial begin
    init_phase            = 0;
    init_refreshes        = 0;
    time_first_edge       = -1.0;
    time_last_edge        = -1.0;
    clock_period          = 8.0;
    time_last_activate    = -1.0e9;
    time_last_refresh     = -1.0e9;
    time_ready            = 0.0;
    refreshed_since_ready = 1'b0;
    cycle                 = 0;
    cycle_mode            = -1000;
    cycle_read            = -1000;
    mode_set              = 1'b0;
    errors                = 0;
    count_activate        = 0;
    count_read            = 0;
    count_write           = 0;
    count_refresh         = 0;
    count_mode            = 0;
    count_unwritten       = 0;
    max_refresh_gap       = 0.0;
    drive_bytes           = '0;
    drive_data            = '0;
    dqm_previous          = '0;
    for (int b = 0; b < 4; b++) begin
      bank_active[b]     = 1'b0;
      bank_auto[b]       = 1'b0;
      time_activate[b]   = -1.0e9;
      time_idle[b]       = -1.0e9;
      time_write[b]      = -1.0e9;
    end
    for (int i = 0; i < CAS_LATENCY; i++) read_valid_pipe[i] = 1'b0;
  end

  function automatic bit [23:0] key(input int bank, input int row, input int column);
    return {bank[1:0], row[12:0], column[8:0]};
  endfunction

  function automatic logic [31:0] unwritten_value(input bit [23:0] location);
    if (UNWRITTEN_ZERO) return '0;
`ifdef VERILATOR
    return {location[7:0], location[23:16], ~location[15:8], 8'hA5} ^ 32'h5EC0_DE00;
`else
    return 'x;
`endif
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("%.1f ns sdram_model: ERROR %s", $realtime, message);
    if (STOP_ON_ERROR) $fatal(1, "sdram_model: %s", message);
  endtask

  task automatic need(input bit condition, input string message);
    if (!condition) fail(message);
  endtask

  function automatic bit elapsed(input real since, input real minimum);
    return ($realtime - since) + EPSILON >= minimum;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // backdoor access for the testbench
  function automatic logic [31:0] peek(input int bank, input int row, input int column);
    bit [23:0] location;
    location = key(bank, row, column);
    return memory.exists(location) ? memory[location] : unwritten_value(location);
  endfunction

  function automatic bit written(input int bank, input int row, input int column);
    return memory.exists(key(bank, row, column));
  endfunction

  task automatic poke(input int bank, input int row, input int column, input logic [31:0] value);
    memory[key(bank, row, column)] = value;
  endtask

  task automatic flip(input int bank, input int row, input int column, input int bit_index);
    bit [23:0] location;
    location = key(bank, row, column);
    if (!memory.exists(location)) memory[location] = unwritten_value(location);
    memory[location][bit_index] = ~memory[location][bit_index];
  endtask

  // ---------------------------------------------------------------------------------------------
  // auto precharge runs on its own once its start time has passed
  task automatic advance_auto_precharge();
    for (int b = 0; b < 4; b++) begin
      if (bank_auto[b] && $realtime + EPSILON >= auto_start[b]) begin
        need(auto_start[b] - time_activate[b] + EPSILON >= T_RAS_NS,
             $sformatf("tRAS violated by auto precharge in bank %0d", b));
        bank_auto[b]   = 1'b0;
        bank_active[b] = 1'b0;
        time_idle[b]   = auto_start[b] + T_RP_NS;
      end
    end
  endtask

  function automatic bit bank_idle(input int b);
    return !bank_active[b] && !bank_auto[b] && ($realtime + EPSILON >= time_idle[b]);
  endfunction

  task automatic precharge_bank(input int b);
    if (bank_auto[b]) fail($sformatf("PRECHARGE to bank %0d during its auto precharge", b));
    if (bank_active[b]) begin
      need(elapsed(time_activate[b], T_RAS_NS), $sformatf("tRAS violated by PRECHARGE in bank %0d", b));
      need(elapsed(time_write[b], T_WR_NS), $sformatf("tWR violated by PRECHARGE in bank %0d", b));
      bank_active[b] = 1'b0;
      time_idle[b]   = $realtime + T_RP_NS;
    end
  endtask

  task automatic check_refresh_gap();
    real gap;
    if (init_phase == 3 && refreshed_since_ready) begin
      gap = $realtime - time_last_refresh;
      if (gap > max_refresh_gap) max_refresh_gap = gap;
      need(gap <= T_REFI_MAX_NS + EPSILON, $sformatf("refresh interval %.1f ns exceeds tREFI", gap));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  always @(posedge clk) begin
    bit [3:0] code;
    int       bank;
    int       column;
    bit [23:0] location;
    logic [31:0] value;
    logic [3:0] bytes;

    if (time_first_edge < 0.0) time_first_edge = $realtime;
    if (time_last_edge >= 0.0) clock_period = $realtime - time_last_edge;
    time_last_edge = $realtime;
    cycle++;

    advance_auto_precharge();
    check_refresh_gap();

    for (int b = 0; b < 4; b++) begin
      if (bank_active[b]) need(($realtime - time_activate[b]) <= T_RAS_MAX_NS, $sformatf("bank %0d open beyond tRAS max", b));
    end

    // read data go out from CL-1 to CL cycles after the READ, DQM acts two cycles after it is sampled
    for (int i = CAS_LATENCY - 1; i > 0; i--) begin
      read_valid_pipe[i] = read_valid_pipe[i-1];
      read_data_pipe[i]  = read_data_pipe[i-1];
    end
    read_valid_pipe[0] = 1'b0;
    value = read_data_pipe[CAS_LATENCY-1];
    bytes = read_valid_pipe[CAS_LATENCY-1] ? ~dqm_previous : 4'b0000;
    if (access_ps == 0 && hold_ps == 0 && board_clock_ps == 0 && board_data_ps == 0) begin
      drive_bytes = bytes;
      drive_data  = value;
    end else begin
      drive_after_edge(bytes, value);
    end
    dqm_previous = dqm;

    if (init_phase >= 1) begin
      if ($isunknown({cke, cs_n})) fail("unknown level on CKE or CS_n");
      if (cke !== 1'b1) fail("CKE low after power-up, power-down is not supported");
    end

    if (cs_n === 1'b0 && cke === 1'b1) begin
      code = {cs_n, ras_n, cas_n, we_n};
      if ($isunknown({ras_n, cas_n, we_n})) fail("unknown level on a command pin");
      bank = ba;

      if (code != 4'b0111 && init_phase == 0) begin
        need(elapsed(time_first_edge, POWER_UP_NS), "command before the power-up delay has passed");
        init_phase = 1;
      end

      case (code)
        4'b0111: ;

        // ACTIVE
        4'b0011: begin
          need(mode_set, "ACTIVE before the mode register is set");
          need(bank_idle(bank), $sformatf("ACTIVE to bank %0d that is not idle (tRP)", bank));
          need(elapsed(time_activate[bank], T_RC_NS), $sformatf("tRC violated in bank %0d", bank));
          need(elapsed(time_last_activate, T_RRD_NS), "tRRD violated");
          need(elapsed(time_last_refresh, T_RFC_NS), "tRFC violated by ACTIVE");
          need(cycle - cycle_mode >= T_MRD_CK, "tMRD violated by ACTIVE");
          bank_active[bank]   = 1'b1;
          bank_row[bank]      = a;
          time_activate[bank] = $realtime;
          time_last_activate  = $realtime;
          count_activate++;
        end

        // READ and WRITE
        4'b0101, 4'b0100: begin
          column = a[8:0];
          need(bank_active[bank] && !bank_auto[bank],
               $sformatf("%s to bank %0d that is not open", code[0] ? "READ" : "WRITE", bank));
          need(elapsed(time_activate[bank], T_RCD_NS), $sformatf("tRCD violated in bank %0d", bank));
          need(a[12:11] == 2'b00 && a[9] == 1'b0, "unused column address bits set");
          location = key(bank, bank_row[bank], column);
          if (code[0]) begin
            if (memory.exists(location)) begin
              value = memory[location];
            end else begin
              value = unwritten_value(location);
              count_unwritten++;
            end
            read_valid_pipe[0] = 1'b1;
            read_data_pipe[0]  = value;
            cycle_read         = cycle;
            count_read++;
          end else begin
            need(cycle - cycle_read >= READ_TO_WRITE, "WRITE too soon after READ, data bus contention");
            if ($isunknown(dq)) fail("unknown level on DQ during WRITE");
            value = memory.exists(location) ? memory[location] : unwritten_value(location);
            for (int i = 0; i < 4; i++) if (!dqm[i]) value[8*i +: 8] = dq[8*i +: 8];
            memory[location] = value;
            time_write[bank] = $realtime;
            count_write++;
          end
          if (a[10]) begin
            bank_auto[bank]       = 1'b1;
            auto_after_read[bank] = code[0];
            auto_start[bank]      = code[0] ? $realtime + clock_period : $realtime + T_WR_NS;
          end
        end

        // PRECHARGE
        4'b0010: begin
          if (a[10]) begin
            for (int b = 0; b < 4; b++) precharge_bank(b);
            if (init_phase == 1) init_phase = 2;
          end else begin
            precharge_bank(bank);
          end
        end

        // AUTO REFRESH
        4'b0001: begin
          for (int b = 0; b < 4; b++) need(bank_idle(b), $sformatf("REFRESH with bank %0d not idle", b));
          need(elapsed(time_last_refresh, T_RFC_NS), "tRFC violated by REFRESH");
          need(cycle - cycle_mode >= T_MRD_CK, "tMRD violated by REFRESH");
          need(init_phase >= 2, "REFRESH before the initial PRECHARGE ALL");
          time_last_refresh = $realtime;
          if (init_phase == 3) refreshed_since_ready = 1'b1;
          if (init_phase == 2) init_refreshes++;
          count_refresh++;
        end

        // LOAD MODE REGISTER
        4'b0000: begin
          for (int b = 0; b < 4; b++) need(bank_idle(b), $sformatf("LOAD MODE with bank %0d not idle", b));
          need(elapsed(time_last_refresh, T_RFC_NS), "tRFC violated by LOAD MODE");
          need(init_phase >= 2, "LOAD MODE before the initial PRECHARGE ALL");
          need(ba == 2'b00, "extended mode register is not supported");
          need(a[2:0] == 3'b000, "only burst length 1 is supported");
          need(a[3] == 1'b0, "interleaved bursts are not supported");
          need(a[6:4] == 3'(CAS_LATENCY), "CAS latency differs from the model's");
          need(a[8:7] == 2'b00 && a[12:10] == 3'b000, "reserved mode bits set");
          if (init_phase == 2) begin
            need(init_refreshes >= INIT_REFRESHES, "too few REFRESH commands before LOAD MODE");
            init_phase            = 3;
            time_ready            = $realtime;
            refreshed_since_ready = 1'b1;
          end
          mode_set   = 1'b1;
          cycle_mode = cycle;
          count_mode++;
        end

        4'b0110: fail("BURST TERMINATE is not expected with burst length 1");
        default: fail($sformatf("illegal command code %b", code));
      endcase
    end
  end

endmodule
