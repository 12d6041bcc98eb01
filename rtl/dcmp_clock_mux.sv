// ============================================================================
// dcmp_clock_mux.sv
// Static clock select between function and shift
// ============================================================================

module dcmp_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // The kit has no clock mux cell, so an AO22 passes one of the two clocks.
  // test_mode is static in each mode, so the select needs no glitch guard.
  INVx2_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (test_mode_n),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
