// ============================================================================
// dcmp_top.sv
// Decompressor top with eight tiles and their rings
// ============================================================================

module dcmp_top (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_reg,
  input  logic          rst_reg_n,
  input  logic          in_valid,
  output logic          in_ready,
  input  logic          in_first,
  input  logic          in_last,
  input  logic [1023:0] in_data,
  output logic          out_valid,
  input  logic          out_ready,
  output logic          out_first,
  output logic          out_last,
  output logic [1023:0] out_data,
  input  logic          reg_req,
  output logic          reg_ack,
  input  logic          reg_we,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic          scan_clk0,
  input  logic          scan_clk1,
  input  logic          scan_clk2,
  input  logic          scan_clk3,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Nets
  // --------------------------------------------------------------------------

  logic [3:0]         clk_column;
  logic               clk_top;
  logic               clk_regs;
  logic               rst_tile_n;
  logic               rst_regs_n;
  logic               rst_core_pin_n;
  logic               rst_reg_pin_n;
  logic               pause;
  logic [7:0]         ring_wen;
  logic [7:0][6:0]    ring_waddr;
  logic [7:0][127:0]  ring_wdata;
  logic [7:0]         ring_ren;
  logic [7:0][6:0]    ring_raddr;
  logic [7:0][127:0]  ring_rdata;
  logic [7:0][7:0]    ring_rptr;
  logic [7:0]         chk_valid;
  logic [7:0][6:0]    chk_base;
  logic [7:0][7:0]    chk_len;
  logic [7:0]         chk_done;
  logic [7:0]         val_valid;
  logic [7:0][127:0]  val_data;
  logic [7:0]         val_credit;
  logic [7:0][2:0]    sts_error;
  logic               event_dropped;
  logic               event_header_error;
  logic               event_frame_error;
  logic               event_commit;
  logic               event_chunk_out;
  logic               chunk_open;
  logic [7:0]         tile_done;
  logic [7:0][2:0]    tile_error;
  logic [31:0]        unused_scan_out;

  // Chains are stitched after synthesis
  assign scan_out = 32'd0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  dcmp_clk_rst u_clk_rst (
    .clk_core       (clk_core),
    .clk_reg        (clk_reg),
    .scan_clk       ({scan_clk3, scan_clk2, scan_clk1, scan_clk0}),
    .test_mode      (test_mode),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .clk_column     (clk_column),
    .clk_top        (clk_top),
    .clk_regs       (clk_regs),
    .rst_tile_n     (rst_tile_n),
    .rst_regs_n     (rst_regs_n),
    .rst_core_pin_n (rst_core_pin_n),
    .rst_reg_pin_n  (rst_reg_pin_n)
  );

  // --------------------------------------------------------------------------
  // Dispatcher
  // --------------------------------------------------------------------------

  dcmp_dispatch u_dispatch (
    .clk                (clk_top),
    .rst_sync_n         (rst_tile_n),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_first           (in_first),
    .in_last            (in_last),
    .in_data            (in_data),
    .pause              (pause),
    .ring_wen           (ring_wen),
    .ring_waddr         (ring_waddr),
    .ring_wdata         (ring_wdata),
    .ring_rptr          (ring_rptr),
    .chk_valid          (chk_valid),
    .chk_base           (chk_base),
    .chk_len            (chk_len),
    .chk_done           (chk_done),
    .sts_error          (sts_error),
    .event_dropped      (event_dropped),
    .event_header_error (event_header_error),
    .event_frame_error  (event_frame_error),
    .event_commit       (event_commit),
    .chunk_open         (chunk_open),
    .tile_done          (tile_done),
    .tile_error         (tile_error)
  );

  // --------------------------------------------------------------------------
  // Rings
  // --------------------------------------------------------------------------

  // Writes follow the top's clock and reads the tile's column clock
  dcmp_ring u_ring0 (
    .write_clk  (clk_top),
    .write_en   (ring_wen[0]),
    .write_addr (ring_waddr[0]),
    .write_data (ring_wdata[0]),
    .read_clk   (clk_column[0]),
    .read_en    (ring_ren[0]),
    .read_addr  (ring_raddr[0]),
    .read_data  (ring_rdata[0])
  );

  dcmp_ring u_ring1 (
    .write_clk  (clk_top),
    .write_en   (ring_wen[1]),
    .write_addr (ring_waddr[1]),
    .write_data (ring_wdata[1]),
    .read_clk   (clk_column[1]),
    .read_en    (ring_ren[1]),
    .read_addr  (ring_raddr[1]),
    .read_data  (ring_rdata[1])
  );

  dcmp_ring u_ring2 (
    .write_clk  (clk_top),
    .write_en   (ring_wen[2]),
    .write_addr (ring_waddr[2]),
    .write_data (ring_wdata[2]),
    .read_clk   (clk_column[2]),
    .read_en    (ring_ren[2]),
    .read_addr  (ring_raddr[2]),
    .read_data  (ring_rdata[2])
  );

  dcmp_ring u_ring3 (
    .write_clk  (clk_top),
    .write_en   (ring_wen[3]),
    .write_addr (ring_waddr[3]),
    .write_data (ring_wdata[3]),
    .read_clk   (clk_column[3]),
    .read_en    (ring_ren[3]),
    .read_addr  (ring_raddr[3]),
    .read_data  (ring_rdata[3])
  );

  dcmp_ring u_ring4 (
    .write_clk  (clk_top),
    .write_en   (ring_wen[4]),
    .write_addr (ring_waddr[4]),
    .write_data (ring_wdata[4]),
    .read_clk   (clk_column[0]),
    .read_en    (ring_ren[4]),
    .read_addr  (ring_raddr[4]),
    .read_data  (ring_rdata[4])
  );

  dcmp_ring u_ring5 (
    .write_clk  (clk_top),
    .write_en   (ring_wen[5]),
    .write_addr (ring_waddr[5]),
    .write_data (ring_wdata[5]),
    .read_clk   (clk_column[1]),
    .read_en    (ring_ren[5]),
    .read_addr  (ring_raddr[5]),
    .read_data  (ring_rdata[5])
  );

  dcmp_ring u_ring6 (
    .write_clk  (clk_top),
    .write_en   (ring_wen[6]),
    .write_addr (ring_waddr[6]),
    .write_data (ring_wdata[6]),
    .read_clk   (clk_column[2]),
    .read_en    (ring_ren[6]),
    .read_addr  (ring_raddr[6]),
    .read_data  (ring_rdata[6])
  );

  dcmp_ring u_ring7 (
    .write_clk  (clk_top),
    .write_en   (ring_wen[7]),
    .write_addr (ring_waddr[7]),
    .write_data (ring_wdata[7]),
    .read_clk   (clk_column[3]),
    .read_en    (ring_ren[7]),
    .read_addr  (ring_raddr[7]),
    .read_data  (ring_rdata[7])
  );

  // --------------------------------------------------------------------------
  // Tiles, column p holding tiles p and p + 4
  // --------------------------------------------------------------------------

  dcmp_tile u_tile0 (
    .clk        (clk_column[0]),
    .rst_n      (rst_tile_n),
    .ring_ren   (ring_ren[0]),
    .ring_raddr (ring_raddr[0]),
    .ring_rdata (ring_rdata[0]),
    .ring_rptr  (ring_rptr[0]),
    .chk_valid  (chk_valid[0]),
    .chk_base   (chk_base[0]),
    .chk_len    (chk_len[0]),
    .chk_done   (chk_done[0]),
    .val_valid  (val_valid[0]),
    .val_data   (val_data[0]),
    .val_credit (val_credit[0]),
    .sts_error  (sts_error[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (unused_scan_out[3:0])
  );

  dcmp_tile u_tile1 (
    .clk        (clk_column[1]),
    .rst_n      (rst_tile_n),
    .ring_ren   (ring_ren[1]),
    .ring_raddr (ring_raddr[1]),
    .ring_rdata (ring_rdata[1]),
    .ring_rptr  (ring_rptr[1]),
    .chk_valid  (chk_valid[1]),
    .chk_base   (chk_base[1]),
    .chk_len    (chk_len[1]),
    .chk_done   (chk_done[1]),
    .val_valid  (val_valid[1]),
    .val_data   (val_data[1]),
    .val_credit (val_credit[1]),
    .sts_error  (sts_error[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (unused_scan_out[7:4])
  );

  dcmp_tile u_tile2 (
    .clk        (clk_column[2]),
    .rst_n      (rst_tile_n),
    .ring_ren   (ring_ren[2]),
    .ring_raddr (ring_raddr[2]),
    .ring_rdata (ring_rdata[2]),
    .ring_rptr  (ring_rptr[2]),
    .chk_valid  (chk_valid[2]),
    .chk_base   (chk_base[2]),
    .chk_len    (chk_len[2]),
    .chk_done   (chk_done[2]),
    .val_valid  (val_valid[2]),
    .val_data   (val_data[2]),
    .val_credit (val_credit[2]),
    .sts_error  (sts_error[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (unused_scan_out[11:8])
  );

  dcmp_tile u_tile3 (
    .clk        (clk_column[3]),
    .rst_n      (rst_tile_n),
    .ring_ren   (ring_ren[3]),
    .ring_raddr (ring_raddr[3]),
    .ring_rdata (ring_rdata[3]),
    .ring_rptr  (ring_rptr[3]),
    .chk_valid  (chk_valid[3]),
    .chk_base   (chk_base[3]),
    .chk_len    (chk_len[3]),
    .chk_done   (chk_done[3]),
    .val_valid  (val_valid[3]),
    .val_data   (val_data[3]),
    .val_credit (val_credit[3]),
    .sts_error  (sts_error[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (unused_scan_out[15:12])
  );

  dcmp_tile u_tile4 (
    .clk        (clk_column[0]),
    .rst_n      (rst_tile_n),
    .ring_ren   (ring_ren[4]),
    .ring_raddr (ring_raddr[4]),
    .ring_rdata (ring_rdata[4]),
    .ring_rptr  (ring_rptr[4]),
    .chk_valid  (chk_valid[4]),
    .chk_base   (chk_base[4]),
    .chk_len    (chk_len[4]),
    .chk_done   (chk_done[4]),
    .val_valid  (val_valid[4]),
    .val_data   (val_data[4]),
    .val_credit (val_credit[4]),
    .sts_error  (sts_error[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (unused_scan_out[19:16])
  );

  dcmp_tile u_tile5 (
    .clk        (clk_column[1]),
    .rst_n      (rst_tile_n),
    .ring_ren   (ring_ren[5]),
    .ring_raddr (ring_raddr[5]),
    .ring_rdata (ring_rdata[5]),
    .ring_rptr  (ring_rptr[5]),
    .chk_valid  (chk_valid[5]),
    .chk_base   (chk_base[5]),
    .chk_len    (chk_len[5]),
    .chk_done   (chk_done[5]),
    .val_valid  (val_valid[5]),
    .val_data   (val_data[5]),
    .val_credit (val_credit[5]),
    .sts_error  (sts_error[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (unused_scan_out[23:20])
  );

  dcmp_tile u_tile6 (
    .clk        (clk_column[2]),
    .rst_n      (rst_tile_n),
    .ring_ren   (ring_ren[6]),
    .ring_raddr (ring_raddr[6]),
    .ring_rdata (ring_rdata[6]),
    .ring_rptr  (ring_rptr[6]),
    .chk_valid  (chk_valid[6]),
    .chk_base   (chk_base[6]),
    .chk_len    (chk_len[6]),
    .chk_done   (chk_done[6]),
    .val_valid  (val_valid[6]),
    .val_data   (val_data[6]),
    .val_credit (val_credit[6]),
    .sts_error  (sts_error[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (unused_scan_out[27:24])
  );

  dcmp_tile u_tile7 (
    .clk        (clk_column[3]),
    .rst_n      (rst_tile_n),
    .ring_ren   (ring_ren[7]),
    .ring_raddr (ring_raddr[7]),
    .ring_rdata (ring_rdata[7]),
    .ring_rptr  (ring_rptr[7]),
    .chk_valid  (chk_valid[7]),
    .chk_base   (chk_base[7]),
    .chk_len    (chk_len[7]),
    .chk_done   (chk_done[7]),
    .val_valid  (val_valid[7]),
    .val_data   (val_data[7]),
    .val_credit (val_credit[7]),
    .sts_error  (sts_error[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (unused_scan_out[31:28])
  );

  // --------------------------------------------------------------------------
  // Collector
  // --------------------------------------------------------------------------

  dcmp_collect u_collect (
    .clk             (clk_top),
    .rst_sync_n      (rst_tile_n),
    .scan_en         (scan_en),
    .val_valid       (val_valid),
    .val_data        (val_data),
    .val_credit      (val_credit),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_first       (out_first),
    .out_last        (out_last),
    .out_data        (out_data),
    .event_chunk_out (event_chunk_out)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  dcmp_regs u_regs (
    .clk_reg            (clk_regs),
    .rst_reg_n          (rst_regs_n),
    .rst_core_pin_n     (rst_core_pin_n),
    .reg_req            (reg_req),
    .reg_ack            (reg_ack),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .clk                (clk_top),
    .rst_sync_n         (rst_tile_n),
    .rst_reg_pin_n      (rst_reg_pin_n),
    .scan_en            (scan_en),
    .event_dropped      (event_dropped),
    .event_header_error (event_header_error),
    .event_frame_error  (event_frame_error),
    .event_commit       (event_commit),
    .event_chunk_out    (event_chunk_out),
    .chunk_open         (chunk_open),
    .tile_done          (tile_done),
    .tile_error         (tile_error),
    .pause              (pause)
  );

endmodule
