// ============================================================================
// dcmp_ready_valid.sv
// Next output valid from out_ready, as a kit cell
// ============================================================================

module dcmp_ready_valid (
  input  logic out_ready,
  input  logic valid_held_n,
  input  logic word_ready_n,
  output logic valid_next_n
);

  // valid_next = word_ready | (valid_held & ~out_ready), with both terms
  // gated by the reset in registered state. Its complement is
  // (valid_held_n | out_ready) & word_ready_n, one OA21 with out_ready at
  // its last gate.
  OA21x2_ASAP7_75t_R u_valid (
    .A1 (valid_held_n),
    .A2 (out_ready),
    .B  (word_ready_n),
    .Y  (valid_next_n)
  );

endmodule
