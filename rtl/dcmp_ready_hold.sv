// ============================================================================
// dcmp_ready_hold.sv
// Hold multiplexers behind the load decision, as kit cells
// ============================================================================

module dcmp_ready_hold #(
  parameter int WIDTH = 32
) (
  input  logic             load,
  input  logic             load_n,
  input  logic [WIDTH-1:0] next_word,
  input  logic [WIDTH-1:0] word,
  output logic [WIDTH-1:0] word_next_n
);

  // word_next_n = ~(load ? next_word : word), one AOI22 a bit beside its
  // flop, so that the load decision is the last gate ahead of the flop
  // (R38 placement: synthesis folded the decision into the next word's
  // gates in the inner column, and the pin register missed by 178.4 ps).
  // Both words come from registered state, the reset included.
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
