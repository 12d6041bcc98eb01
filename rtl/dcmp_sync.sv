// ============================================================================
// dcmp_sync.sv
// Two-flop synchronizer with a plain first stage
// ============================================================================

module dcmp_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic data_in_n;
  logic stage1_n;
  logic stage2;

  // The kit flop has only QN, so the input is inverted ahead of it and the
  // second stage takes QN directly, leaving no gate between the two stages.
  assign data_in_n = ~data_in;

  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK (clk),
    .D   (data_in_n),
    .QN  (stage1_n)
  );

  always_ff @(posedge clk) begin
    stage2 <= stage1_n;
  end

  assign data_out = stage2;

endmodule
