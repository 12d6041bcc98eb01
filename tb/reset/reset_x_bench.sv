// ============================================================================
// reset_x_bench.sv
// Four-state reset and idle run of the top
// ============================================================================

`timescale 1ns/1ps

module reset_x_bench;

  localparam int  RESET_REG_CYCLES = 10;
  localparam int  HOLD_CYCLES      = 8;
  localparam int  IDLE_REG_CYCLES  = 200;
  localparam int  ACK_LIMIT        = 20;
  localparam int  REPORT_LIMIT     = 20;
  localparam real RELEASE_SKEW_NS  = 2.3;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic          clk_core   = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          clk_reg    = 1'b0;
  logic          rst_reg_n  = 1'b0;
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

  always #5 clk_reg = ~clk_reg;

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

  // Each domain is judged once its reset has been held for eight of its cycles
  initial begin
    repeat (HOLD_CYCLES) @(posedge clk_core);
    core_armed = 1'b1;
  end

  initial begin
    repeat (HOLD_CYCLES) @(posedge clk_reg);
    reg_armed = 1'b1;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int accesses = 0;

  task automatic read_register(logic [7:0] address);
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

  initial begin
    // Both resets from power-up, released apart from any clock edge
    repeat (RESET_REG_CYCLES) @(posedge clk_reg);
    #RELEASE_SKEW_NS;
    rst_reg_n  = 1'b1;
    rst_core_n = 1'b1;

    // Idle with a few register reads in each domain
    repeat (IDLE_REG_CYCLES / 2) @(posedge clk_reg);
    read_register(8'h00);
    read_register(8'h01);
    read_register(8'h05);
    read_register(8'h08);
    repeat (IDLE_REG_CYCLES / 2) @(posedge clk_reg);

    $display("CHECKED %0d core cycles, %0d register cycles, %0d unknown or high samples",
             core_checks, reg_checks, failures);
    if (accesses != 4) begin
      $display("RESET X FAIL: %0d of 4 register reads ended", accesses);
    end else if (failures != 0) begin
      $display("RESET X FAIL: %0d unknown or high samples", failures);
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
