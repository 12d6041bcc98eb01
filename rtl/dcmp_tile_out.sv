// ============================================================================
// dcmp_tile_out.sv
// Output beat register and collector credit counter
// ============================================================================

module dcmp_tile_out
  import dcmp_tile_pkg::*;
(
  input  logic                     clk,
  input  logic                     root_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     beat,
  input  logic [LANES-1:0][15:0]   values,
  input  logic                     credit_return,
  output logic                     credit_ok_next,

  output logic                     val_valid,
  output logic [16*LANES-1:0]      val_data
);

  localparam logic [2:0] CREDITS = 3'd6;

  // ==========================================================================
  // Beat register
  // ==========================================================================

  logic data_clk;

  dcmp_clock_gate u_data_gate (
    .clk       (root_clk),
    .enable    (beat | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      val_valid <= 1'b0;
    end else begin
      val_valid <= beat;
    end
  end

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      val_data <= '0;
    end else begin
      val_data <= values;
    end
  end

  // ==========================================================================
  // Credits, on the wake clock
  // ==========================================================================

  logic [2:0] credits;
  logic [2:0] credits_next;

  assign credits_next = credits - {2'd0, val_valid} + {2'd0, credit_return};

  // The beat formed now takes one of the credits left after this cycle.
  assign credit_ok_next = beat ? (credits_next >= 3'd2) : (credits_next != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDITS;
    end else begin
      credits <= credits_next;
    end
  end

endmodule
