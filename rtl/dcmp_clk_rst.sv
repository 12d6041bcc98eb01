// ============================================================================
// dcmp_clk_rst.sv
// Clock selection by mode and reset synchronization
// ============================================================================

module dcmp_clk_rst (
  input  logic       clk_core,
  input  logic       clk_reg,
  input  logic [3:0] scan_clk,
  input  logic       test_mode,
  input  logic       rst_core_n,
  input  logic       rst_reg_n,
  output logic [3:0] clk_column,
  output logic       clk_top,
  output logic       clk_regs,
  output logic       rst_tile_n,
  output logic       rst_regs_n,
  output logic       rst_core_pin_n,
  output logic       rst_reg_pin_n
);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  for (genvar column = 0; column < 4; column++) begin : gen_column_clock
    dcmp_clock_mux u_column_mux (
      .clk_func  (clk_core),
      .clk_test  (scan_clk[column]),
      .test_mode (test_mode),
      .clk_out   (clk_column[column])
    );
  end

  dcmp_clock_mux u_top_mux (
    .clk_func  (clk_core),
    .clk_test  (scan_clk[0]),
    .test_mode (test_mode),
    .clk_out   (clk_top)
  );

  dcmp_clock_mux u_regs_mux (
    .clk_func  (clk_reg),
    .clk_test  (scan_clk[0]),
    .test_mode (test_mode),
    .clk_out   (clk_regs)
  );

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  logic core_sync_n;

  dcmp_sync u_core_sync (
    .clk      (clk_top),
    .data_in  (rst_core_n),
    .data_out (core_sync_n)
  );

  // The pipeline has one stage after the synchronizer. Each tile registers
  // rst_tile_n in its rst_n port register, and the top's units register it
  // in copies of their own beside their loads, so tiles and top leave reset
  // on the same edge.
  assign rst_tile_n = core_sync_n | test_mode;

  // --------------------------------------------------------------------------
  // Register reset
  // --------------------------------------------------------------------------

  logic regs_sync_n;

  dcmp_sync u_regs_sync (
    .clk      (clk_regs),
    .data_in  (rst_reg_n),
    .data_out (regs_sync_n)
  );

  assign rst_regs_n = regs_sync_n | test_mode;

  // --------------------------------------------------------------------------
  // Each reset pin in the other domain
  // --------------------------------------------------------------------------

  // The register port takes the other domain's pin and not its synchronized
  // reset, which does not act while that domain's clock is stopped.
  logic core_pin_n;
  logic regs_pin_n;

  dcmp_sync u_core_pin_sync (
    .clk      (clk_regs),
    .data_in  (rst_core_n),
    .data_out (core_pin_n)
  );

  dcmp_sync u_regs_pin_sync (
    .clk      (clk_top),
    .data_in  (rst_reg_n),
    .data_out (regs_pin_n)
  );

  assign rst_core_pin_n = core_pin_n | test_mode;
  assign rst_reg_pin_n  = regs_pin_n | test_mode;

endmodule
