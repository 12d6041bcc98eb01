// ============================================================================
// kit_cells.sv
// ASAP7 cells of the RTL as two-state models
// ============================================================================

module AO21x2_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B);
  assign Y = (A1 & A2) | B;
endmodule

module AO22x2_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module AOI22x1_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = ~((A1 & A2) | (B1 & B2));
endmodule

module OA21x2_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B);
  assign Y = (A1 | A2) & B;
endmodule

module INVx2_ASAP7_75t_R (output wire Y, input wire A);
  assign Y = ~A;
endmodule

module DFFHQNx1_ASAP7_75t_R (output wire QN, input wire CLK, input wire D);
  logic state;
  always_ff @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule

// The latch is an always_latch, so a flop on the gated clock sees the enable
// of the low phase before the edge.
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
