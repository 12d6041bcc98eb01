// ============================================================================
// dcmp_ready_select.sv
// Load decision of the output stage from out_ready, as a kit cell
// ============================================================================

module dcmp_ready_select (
  input  logic out_ready,
  input  logic load_ready,
  input  logic load_held,
  output logic load
);

  // load = load_held | (out_ready & load_ready), where load_ready and
  // load_held come from registered state and load_held implies load_ready.
  // out_ready's outside budget leaves it little time, so it enters the
  // decision at the last gate, which synthesis keeps as drawn (trial tree:
  // out_ready passed two gates and a buffer in each slice, and the pin
  // register missed setup by up to 157 ps).
  AO21x2_ASAP7_75t_R u_select (
    .A1 (out_ready),
    .A2 (load_ready),
    .B  (load_held),
    .Y  (load)
  );

endmodule
