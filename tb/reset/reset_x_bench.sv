// ============================================================================
// reset_x_bench.sv
// Four-state reset and first chunk of the top
// ============================================================================

`timescale 1ns/1ps

module reset_x_bench;

  localparam int  RESET_REG_CYCLES = 10;
  localparam int  HOLD_CYCLES      = 8;
  localparam int  IDLE_REG_CYCLES  = 200;
  localparam int  ACK_LIMIT        = 20;
  localparam int  REPORT_LIMIT     = 20;
  localparam real RELEASE_SKEW_NS  = 2.3;
  localparam int  INPUT_LIMIT      = 400;
  localparam int  OUTPUT_LIMIT     = 2000;
  localparam int  CHUNK_BEATS      = 64;
  localparam int  CASE_BEATS       = 1024;
  localparam logic [7:0] HEADER_LENGTH = 8'd58;

  // Release times of the two orders apart, in ns. The core leaves reset
  // after its minimum of eight cycles, before clk_reg has had an edge.
  localparam real PIN_FALL_NS      = 0.5;
  localparam real REG_FIRST_EDGE   = 8.0;
  localparam real EARLY_RELEASE_NS = 8.5;
  localparam real LATE_RELEASE_NS  = 130.0;
  localparam real REG_EARLY_NS     = 90.5;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic          clk_core   = 1'b0;
  logic          rst_core_n;
  logic          clk_reg    = 1'b0;
  logic          rst_reg_n;
  logic          in_valid   = 1'b0;
  logic          in_ready;
  logic          in_first   = 1'b0;
  logic          in_last    = 1'b0;
  logic [1023:0] in_data    = '0;
  logic          out_valid;
  logic          out_ready  = 1'b1;
  logic          out_first;
  logic          out_last;
  logic [1023:0] out_data;
  logic          reg_req    = 1'b0;
  logic          reg_ack;
  logic          reg_we     = 1'b0;
  logic [7:0]    reg_addr   = '0;
  logic [31:0]   reg_wdata  = '0;
  logic [31:0]   reg_rdata;
  logic          test_mode  = 1'b0;
  logic          scan_en    = 1'b0;
  logic          scan_clk0  = 1'b0;
  logic          scan_clk1  = 1'b0;
  logic          scan_clk2  = 1'b0;
  logic          scan_clk3  = 1'b0;
  logic [31:0]   scan_in    = '0;
  logic [31:0]   scan_out;

  dcmp_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_first  (out_first),
    .out_last   (out_last),
    .out_data   (out_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_clk0  (scan_clk0),
    .scan_clk1  (scan_clk1),
    .scan_clk2  (scan_clk2),
    .scan_clk3  (scan_clk3),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // 833 ps in whole picoseconds
  always begin
    #0.417 clk_core = 1'b1;
    #0.416 clk_core = 1'b0;
  end

  // +order=together (default), core_first or reg_first
  string order;
  real   reg_first_ns;

  initial begin
    if (!$value$plusargs("order=%s", order)) begin
      order = "together";
    end
    reg_first_ns = order == "together" ? 5.0 : REG_FIRST_EDGE;
    #(reg_first_ns);
    forever begin
      clk_reg = 1'b1;
      #5;
      clk_reg = 1'b0;
      #5;
    end
  end

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  int  failures    = 0;
  bit  core_armed  = 1'b0;
  bit  reg_armed   = 1'b0;
  int  core_checks = 0;
  int  reg_checks  = 0;

  initial $timeformat(-9, 3, " ns", 0);

  task automatic check(string name, logic [31:0] value);
    if ((^value) === 1'bx) begin
      failures++;
      if (failures <= REPORT_LIMIT) begin
        $display("UNKNOWN %s = %h at %t", name, value, $realtime);
      end
    end
  endtask

  // scan_out is low whenever test_mode is low
  task automatic check_low(string name, logic [31:0] value);
    if (test_mode === 1'b0 && (^value) !== 1'bx && value !== '0) begin
      failures++;
      if (failures <= REPORT_LIMIT) begin
        $display("HIGH %s = %h at %t", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (core_armed) begin
      core_checks++;
      check("in_ready", in_ready);
      check("out_valid", out_valid);
      check("out_first", out_first);
      check("out_last", out_last);
      check("scan_out", scan_out);
      check_low("scan_out", scan_out);
    end
  end

  always @(negedge clk_reg) begin
    if (reg_armed) begin
      reg_checks++;
      check("reg_ack", reg_ack);
      if (reg_ack !== 1'b1) begin
        check("reg_rdata", reg_rdata);
      end
    end
  end

  // Core outputs in every cycle, for the comparison of presets
  int trace_file = 0;

  initial begin
    string path;
    if ($value$plusargs("trace=%s", path)) begin
      trace_file = $fopen(path, "w");
    end
  end

  always @(negedge clk_core) begin
    if (trace_file != 0 && core_armed) begin
      $fdisplay(trace_file, "%0d %b %b %b %b %h", core_checks, in_ready, out_valid, out_first, out_last, out_data);
    end
  end

  // Each domain is judged once its reset has been held for eight of its cycles
  initial begin
    wait (rst_core_n === 1'b0);
    repeat (HOLD_CYCLES) @(posedge clk_core);
    core_armed = 1'b1;
  end

  initial begin
    wait (rst_reg_n === 1'b0);
    repeat (HOLD_CYCLES) @(posedge clk_reg);
    reg_armed = 1'b1;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int accesses = 0;

  task automatic read_register(logic [7:0] address, logic [31:0] expected, bit judged = 1'b1);
    int waited;
    @(negedge clk_reg);
    reg_addr = address;
    reg_req  = 1'b1;
    waited   = 0;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge clk_reg);
      waited++;
    end
    $display("READ %02h = %08h after %0d cycles", address, reg_rdata, waited);
    if (judged && reg_ack === 1'b1 && reg_rdata !== expected) begin
      failures++;
      $display("READ %02h gives %08h, expected %08h", address, reg_rdata, expected);
    end
    reg_req = 1'b0;
    waited  = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack === 1'b0) begin
      accesses++;
    end
  endtask

  // ==========================================================================
  // First header
  // ==========================================================================

  // A legal header offered with no register write ahead of it must be taken.
  bit header_taken = 1'b0;

  task automatic send_header();
    int waited;
    waited = 0;
    @(negedge clk_core);
    in_valid = 1'b1;
    in_first = 1'b1;
    in_last  = 1'b0;
    in_data  = '0;
    for (int tile = 0; tile < 8; tile++) begin
      in_data[8*tile +: 8] = HEADER_LENGTH;
    end
    while (!header_taken && waited < INPUT_LIMIT) begin
      @(posedge clk_core);
      header_taken = in_ready === 1'b1;
      @(negedge clk_core);
      waited++;
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    if (header_taken) begin
      $display("HEADER taken after %0d core cycles", waited);
    end else begin
      $display("HEADER FAIL: not taken in %0d core cycles, in_ready %b", INPUT_LIMIT, in_ready);
    end
  endtask

  // ==========================================================================
  // Data beats and output of the first chunk
  // ==========================================================================

  // +chunk_stim and +chunk_expect name a case whose first chunk has the
  // header above. Its data beats follow the register reads, and its 64
  // output beats must match the model's. Without them the run ends after
  // the header, as on netlists.
  logic [1027:0] case_stim   [CASE_BEATS];
  logic [1023:0] case_expect [CASE_BEATS];
  bit            chunk_run   = 1'b0;
  int            data_taken  = 0;
  int            data_beats  = 0;
  int            out_beats   = 0;
  int            out_wrong   = 0;

  initial begin
    string stim_path;
    string expect_path;
    if ($value$plusargs("chunk_stim=%s", stim_path) && $value$plusargs("chunk_expect=%s", expect_path)) begin
      $readmemh(stim_path, case_stim);
      $readmemh(expect_path, case_expect);
      chunk_run = 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (chunk_run && core_armed && out_valid === 1'b1 && out_ready === 1'b1) begin
      if (out_beats < CHUNK_BEATS && out_data !== case_expect[out_beats]) begin
        out_wrong++;
        if (out_wrong <= REPORT_LIMIT) begin
          $display("DATA beat %0d differs from the model at %t", out_beats, $realtime);
        end
      end
      out_beats++;
    end
  end

  task automatic send_data();
    int waited;
    bit taken;
    logic [1023:0] header;
    header = '0;
    for (int tile = 0; tile < 8; tile++) begin
      header[8*tile +: 8] = HEADER_LENGTH;
    end
    if (case_stim[0] !== {4'b0010, header}) begin
      $display("CHUNK FAIL: the case does not start with the bench's header");
      return;
    end

    for (int beat = 1; beat <= int'(HEADER_LENGTH); beat++) begin
      @(negedge clk_core);
      in_valid = 1'b1;
      in_first = case_stim[beat][1025];
      in_last  = case_stim[beat][1024];
      in_data  = case_stim[beat][1023:0];
      taken    = 1'b0;
      waited   = 0;
      while (!taken && waited < INPUT_LIMIT) begin
        @(posedge clk_core);
        taken = in_ready === 1'b1;
        if (!taken) begin
          @(negedge clk_core);
          waited++;
        end
      end
      if (!taken) begin
        break;
      end
      data_taken++;
    end
    @(negedge clk_core);
    in_valid = 1'b0;
    in_last  = 1'b0;
    in_data  = '0;
    data_beats = int'(HEADER_LENGTH);

    waited = 0;
    while (out_beats < CHUNK_BEATS && waited < OUTPUT_LIMIT) begin
      @(posedge clk_core);
      waited++;
    end
    $display("CHUNK %0d of %0d data beats taken, %0d of %0d output beats, %0d differ from the model",
             data_taken, data_beats, out_beats, CHUNK_BEATS, out_wrong);
  endtask

  // ==========================================================================
  // Resets in each order
  // ==========================================================================

  task automatic release_resets();
    if (order == "together") begin
      rst_core_n = 1'b0;
      rst_reg_n  = 1'b0;
      repeat (RESET_REG_CYCLES) @(posedge clk_reg);
      #RELEASE_SKEW_NS;
      rst_reg_n  = 1'b1;
      rst_core_n = 1'b1;
      return;
    end

    // Both pins fall together. Until then the flops hold whatever power-up
    // gave them, unknown here.
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    #(PIN_FALL_NS);
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    if (order == "core_first") begin
      #(EARLY_RELEASE_NS - PIN_FALL_NS);
      rst_core_n = 1'b1;
      #(LATE_RELEASE_NS - EARLY_RELEASE_NS);
      rst_reg_n = 1'b1;
    end else begin
      #(REG_EARLY_NS - PIN_FALL_NS);
      rst_reg_n = 1'b1;
      #(LATE_RELEASE_NS - REG_EARLY_NS);
      rst_core_n = 1'b1;
    end
  endtask

  `include "preset.svh"

  initial begin
    int reads;
    release_resets();
    $display("ORDER %s: clk_reg first rises at %0.1f ns, resets released by %t", order, reg_first_ns, $realtime);

    // Idle, the first header, then a few register reads in each domain. The
    // open chunk shows as STATUS.BUSY. Its data beats and output follow,
    // and the counters show the chunk once it has left.
    repeat (IDLE_REG_CYCLES / 2) @(posedge clk_reg);
    preset_registers();
    send_header();
    read_register(8'h00, 32'h4443_0801);
    read_register(8'h01, 32'h0000_0000);
    read_register(8'h05, 32'h0000_0100, header_taken);
    read_register(8'h08, 32'h0000_0000);
    reads = 4;
    if (chunk_run && header_taken) begin
      send_data();
      read_register(8'h05, 32'h0000_0000);
      read_register(8'h08, 32'h0000_0001);
      read_register(8'h09, 32'h0000_0001);
      read_register(8'h0B, 32'h0000_0000);
      reads = 8;
    end
    repeat (IDLE_REG_CYCLES / 2) @(posedge clk_reg);

    $display("CHECKED %0d core cycles, %0d register cycles, %0d unknown or high samples or wrong reads",
             core_checks, reg_checks, failures);
    if (accesses != reads) begin
      $display("RESET X FAIL: %0d of %0d register reads ended", accesses, reads);
    end else if (chunk_run && (data_taken != data_beats || data_beats == 0)) begin
      $display("RESET X FAIL: %0d of %0d data beats taken", data_taken, data_beats);
    end else if (chunk_run && (out_beats != CHUNK_BEATS || out_wrong != 0)) begin
      $display("RESET X FAIL: %0d of %0d output beats, %0d differ from the model", out_beats, CHUNK_BEATS, out_wrong);
    end else if (!header_taken) begin
      $display("RESET X FAIL: the first header was not taken");
    end else if (failures != 0) begin
      $display("RESET X FAIL: %0d unknown or high samples or wrong reads", failures);
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
