// ============================================================================
// dcmp_ready_select.sv
// Load decision of the output stage from out_ready, and the pin register's
// D-side hold, as kit cells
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

module dcmp_ready_select_n (
  input  logic out_ready,
  input  logic load_ready,
  input  logic load_held,
  output logic load_n
);

  // The complement of dcmp_ready_select's decision, from a gate of its own,
  // for the pin register's hold multiplexers.
  AOI21x1_ASAP7_75t_R u_select_n (
    .A1 (out_ready),
    .A2 (load_ready),
    .B  (load_held),
    .Y  (load_n)
  );

endmodule

module dcmp_ready_hold #(
  parameter int WIDTH = 32
) (
  input  logic             load,
  input  logic             load_n,
  input  logic [WIDTH-1:0] next_word,
  input  logic [WIDTH-1:0] word,
  output logic [WIDTH-1:0] word_next_n
);

  // word_next_n = ~(load ? next_word : word), one AOI22 a bit beside its pin
  // flop, so that the load decision is the last gate ahead of the flop
  // (R38 placement: synthesis folded the decision into the next word's
  // gates in the inner column, and the pin register missed by 178.4 ps).
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : gen_bit
    AOI22x1_ASAP7_75t_R u_hold (
      .A1 (load),
      .A2 (next_word[bit_index]),
      .B1 (load_n),
      .B2 (word[bit_index]),
      .Y  (word_next_n[bit_index])
    );
  end

endmodule
