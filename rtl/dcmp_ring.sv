// ============================================================================
// dcmp_ring.sv
// One tile's 2 KB ring from two macros
// ============================================================================

module dcmp_ring (
  input  logic         write_clk,
  input  logic         write_en,
  input  logic [6:0]   write_addr,
  input  logic [127:0] write_data,
  input  logic         read_clk,
  input  logic         read_en,
  input  logic [6:0]   read_addr,
  output logic [127:0] read_data
);

  // Low half
  dcmp_ring_ram u_ram_low (
    .write_clk  (write_clk),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data[63:0]),
    .read_clk   (read_clk),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data[63:0])
  );

  // High half
  dcmp_ring_ram u_ram_high (
    .write_clk  (write_clk),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data[127:64]),
    .read_clk   (read_clk),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data[127:64])
  );

endmodule
