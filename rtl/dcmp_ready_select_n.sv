// ============================================================================
// dcmp_ready_select_n.sv
// Complement of the output stage's load decision, as a kit cell
// ============================================================================

module dcmp_ready_select_n (
  input  logic out_ready_n,
  input  logic load_ready_n,
  input  logic load_held_n,
  output logic load_n
);

  // load_n = ~(load_held | (out_ready & load_ready)), formed from the
  // complements as (load_ready_n | out_ready_n) & load_held_n, so that a
  // cell of double drive serves the hold multiplexers and out_ready's
  // complement enters at the last gate (R39 placement: an AOI21x1 drove
  // them through three slew buffers).
  OA21x2_ASAP7_75t_R u_select_n (
    .A1 (load_ready_n),
    .A2 (out_ready_n),
    .B  (load_held_n),
    .Y  (load_n)
  );

endmodule
