// ============================================================================
// dcmp_tile.sv
// Hardened decoder tile with eight lanes
// ============================================================================

module dcmp_tile
  import dcmp_tile_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  output logic                  ring_ren,
  output logic [6:0]            ring_raddr,
  input  logic [WORD_BITS-1:0]  ring_rdata,
  output logic [7:0]            ring_rptr,

  input  logic                  chk_valid,
  input  logic [6:0]            chk_base,
  input  logic [7:0]            chk_len,
  output logic                  chk_done,

  output logic                  val_valid,
  output logic [WORD_BITS-1:0]  val_data,
  input  logic                  val_credit,
  output logic [2:0]            sts_error,

  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  // Chains are stitched after synthesis.
  assign scan_out = 4'd0;

  // ==========================================================================
  // Wake group of input port registers on the column clock
  // ==========================================================================

  logic       rst_n_q;
  logic       chk_valid_q;
  logic [6:0] chk_base_q;
  logic [7:0] chk_len_q;
  logic       val_credit_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      chk_valid_q  <= 1'b0;
      val_credit_q <= 1'b0;
    end else begin
      chk_valid_q  <= chk_valid;
      val_credit_q <= val_credit;
    end
  end

  always_ff @(posedge clk) begin
    chk_base_q <= chk_base;
    chk_len_q  <= chk_len;
  end

  // ==========================================================================
  // Root gate
  // ==========================================================================

  logic root_enable;
  logic root_clk;
  logic activity;

  dcmp_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (root_enable | ~rst_n_q),
    .scan_en   (scan_en),
    .gated_clk (root_clk)
  );

  // ==========================================================================
  // Ring port registers
  // ==========================================================================

  logic                 ring_read;
  logic [6:0]           ring_address;
  logic                 read_landing;
  logic                 read_clk;
  logic [WORD_BITS-1:0] ring_rdata_q;
  logic [7:0]           release_pointer;
  logic                 feed_busy;

  dcmp_clock_gate u_read_gate (
    .clk       (root_clk),
    .enable    (read_landing | ~rst_n_q),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ring_rdata_q <= ring_rdata;
  end

  always_ff @(posedge root_clk) begin
    if (!rst_n_q) begin
      ring_ren   <= 1'b0;
      ring_raddr <= '0;
      ring_rptr  <= '0;
    end else begin
      ring_ren   <= ring_read;
      ring_raddr <= ring_address;
      ring_rptr  <= release_pointer;
    end
  end

  // ==========================================================================
  // Completion port registers
  // ==========================================================================

  logic       done;
  logic [2:0] done_error;

  always_ff @(posedge root_clk) begin
    if (!rst_n_q) begin
      chk_done  <= 1'b0;
      sts_error <= '0;
    end else begin
      chk_done  <= done;
      sts_error <= done ? done_error : 3'd0;
    end
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  logic                               parse_available;
  logic [6:0]                         parse_base;
  logic [7:0]                         parse_length;
  logic [1:0]                         parse_sequence;
  logic                               parse_done;
  logic                               parse_request;
  logic [6:0]                         parse_address;
  logic                               parse_grant;
  logic                               parse_return;
  logic [2:0]                         table_write;
  logic                               table_bank;
  logic                               cum_shift;
  logic [CUM_BITS-1:0]                cum_value;
  logic [3:0]                         freq_index;
  logic [FREQ_BITS-1:0]               freq_value;
  logic [5:0]                         state_write;
  logic                               states_taken;
  logic                               states_full;
  logic [1:0]                         states_sequence;
  logic                               parsed_error;
  logic                               info_valid;
  logic [LANES-1:0][6:0]              info_start;
  logic [LANES-1:0][6:0]              info_count;

  logic                               raw_available;
  logic [6:0]                         raw_base;
  logic                               raw_fetched;
  logic                               raw_pop;
  logic                               raw_half;
  logic [63:0]                        raw_bytes;
  logic                               raw_ready_next;

  logic                               loop_busy;
  logic                               window_enable;
  logic                               load_new;
  logic [1:0]                         load_index;
  logic                               stage4_valid_next;
  logic                               stream_ready_next;
  logic                               switch_now;
  logic                               stage4_final_next;
  logic                               switch_next;
  logic                               stage4_active;
  logic [LANES-1:0]                   segment_switch;
  logic                               chunk_end;
  logic [1:0]                         end_sequence;
  logic                               bank_stage1;
  logic                               bank_stage2;
  logic                               bank_stage2_next;
  logic                               credit_ok_next;

  logic [RANGES-1:1][CUM_BITS-1:0]    cum_stage1;
  logic [RANGES-1:0][FREQ_BITS-1:0]   freq_stage2;
  logic [RANGES-1:1][FREQ_BITS-1:0]   cum_stage2;
  logic [RANGES-1:0][BASE_BITS-1:0]   base_stage2;
  logic [RANGES-1:0][NB_BITS-1:0]     nb_stage2;

  logic [LANES-1:0][31:0]             piece;
  logic [LANES-1:0]                   piece_valid;
  logic [LANES-1:0]                   segment_end;
  logic [LANES-1:0][63:0]             next_half;
  logic [LANES-1:0]                   next_valid;
  logic [LANES-1:0]                   next_ready;
  logic [LANES-1:0]                   piece_take;
  logic [LANES-1:0][15:0]             values;
  logic [LANES-1:0]                   lane_ready;
  logic [LANES-1:0]                   lane_error;
  logic [LANES-1:0]                   state_error;

  assign activity = ring_ren | feed_busy | val_valid | chk_done;

  dcmp_tile_ctrl u_ctrl (
    .clk             (clk),
    .root_clk        (root_clk),
    .rst_n           (rst_n_q),
    .chunk_valid     (chk_valid_q),
    .chunk_base      (chk_base_q),
    .chunk_length    (chk_len_q),
    .activity        (activity),
    .root_enable     (root_enable),
    .parse_available (parse_available),
    .parse_base      (parse_base),
    .parse_length    (parse_length),
    .parse_sequence  (parse_sequence),
    .parse_done      (parse_done),
    .states_full     (states_full),
    .states_sequence (states_sequence),
    .parsed_error    (parsed_error),
    .states_taken    (states_taken),
    .raw_available   (raw_available),
    .raw_base        (raw_base),
    .raw_fetched     (raw_fetched),
    .raw_ready_next  (raw_ready_next),
    .raw_pop         (raw_pop),
    .raw_half        (raw_half),
    .lane_ready      (lane_ready),
    .next_ready      (next_ready),
    .lane_error      (lane_error),
    .state_error     (state_error),
    .credit_ok_next  (credit_ok_next),
    .loop_busy         (loop_busy),
    .window_enable     (window_enable),
    .load_new          (load_new),
    .load_index        (load_index),
    .stage4_valid_next (stage4_valid_next),
    .stream_ready_next (stream_ready_next),
    .switch_now        (switch_now),
    .stage4_final_next (stage4_final_next),
    .switch_next       (switch_next),
    .stage4_active     (stage4_active),
    .chunk_end         (chunk_end),
    .end_sequence    (end_sequence),
    .bank_stage1     (bank_stage1),
    .bank_stage2       (bank_stage2),
    .bank_stage2_next  (bank_stage2_next),
    .release_pointer (release_pointer),
    .done            (done),
    .done_error      (done_error)
  );

  dcmp_hdr_parse u_hdr_parse (
    .clk             (root_clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .parse_available (parse_available),
    .parse_base      (parse_base),
    .parse_length    (parse_length),
    .parse_sequence  (parse_sequence),
    .parse_done      (parse_done),
    .read_request    (parse_request),
    .read_address    (parse_address),
    .read_grant      (parse_grant),
    .read_return     (parse_return),
    .segment_data    (ring_rdata_q[63:0]),
    .table_write     (table_write),
    .table_bank      (table_bank),
    .cum_shift       (cum_shift),
    .cum_value       (cum_value),
    .freq_index      (freq_index),
    .freq_value      (freq_value),
    .state_write     (state_write),
    .states_taken    (states_taken),
    .states_full     (states_full),
    .states_sequence (states_sequence),
    .parsed_error    (parsed_error),
    .info_valid      (info_valid),
    .info_start      (info_start),
    .info_count      (info_count)
  );

  dcmp_tables u_tables (
    .clk              (root_clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .write_data       (ring_rdata_q),
    .table_write      (table_write),
    .write_bank       (table_bank),
    .cum_shift        (cum_shift),
    .cum_value        (cum_value),
    .freq_index       (freq_index),
    .freq_value       (freq_value),
    .bank_stage1      (bank_stage1),
    .bank_stage2      (bank_stage2),
    .bank_stage2_next (bank_stage2_next),
    .cum_stage1       (cum_stage1),
    .freq_stage2      (freq_stage2),
    .cum_stage2       (cum_stage2),
    .base_stage2      (base_stage2),
    .nb_stage2        (nb_stage2)
  );

  dcmp_byte_feed u_byte_feed (
    .clk            (root_clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .ring_read      (ring_read),
    .ring_address   (ring_address),
    .read_landing   (read_landing),
    .read_data      (ring_rdata_q),
    .busy           (feed_busy),
    .raw_available  (raw_available),
    .raw_base       (raw_base),
    .raw_fetched    (raw_fetched),
    .raw_pop        (raw_pop),
    .raw_half       (raw_half),
    .raw_bytes      (raw_bytes),
    .raw_ready_next (raw_ready_next),
    .parse_request  (parse_request),
    .parse_address  (parse_address),
    .parse_grant    (parse_grant),
    .parse_return   (parse_return),
    .info_valid     (info_valid),
    .info_sequence  (states_sequence),
    .info_start     (info_start),
    .info_count     (info_count),
    .segment_switch (segment_switch),
    .chunk_end      (chunk_end),
    .end_sequence   (end_sequence),
    .piece          (piece),
    .piece_valid    (piece_valid),
    .segment_end    (segment_end),
    .next_half      (next_half),
    .next_valid     (next_valid),
    .next_ready     (next_ready),
    .piece_take     (piece_take)
  );

  // Lane l holds states 4l to 4l+3, three 32-bit pieces of the six state words.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [2:0]  lane_state_write;
    logic [95:0] lane_state_data;

    for (genvar p = 0; p < 3; p++) begin : g_piece
      assign lane_state_write[p]         = state_write[(3*l + p) / 4];
      assign lane_state_data[32*p +: 32] = ring_rdata_q[32*((3*l + p) % 4) +: 32];
    end

    dcmp_lane u_lane (
      .clk            (root_clk),
      .rst_n          (rst_n_q),
      .scan_en        (scan_en),
      .loop_busy         (loop_busy),
      .window_enable     (window_enable),
      .load_new          (load_new),
      .load_index        (load_index),
      .stage4_valid_next (stage4_valid_next),
      .stream_ready_next (stream_ready_next),
      .switch_now        (switch_now),
      .lanes_ready_next  (lane_ready),
      .lanes_next_ready  (next_ready),
      .stage4_final_next (stage4_final_next),
      .switch_next       (switch_next),
      .segment_switch    (segment_switch[l]),
      .cum_stage1     (cum_stage1),
      .freq_stage2    (freq_stage2),
      .cum_stage2     (cum_stage2),
      .base_stage2    (base_stage2),
      .nb_stage2      (nb_stage2),
      .state_write    (lane_state_write),
      .state_data     (lane_state_data),
      .piece          (piece[l]),
      .piece_valid    (piece_valid[l]),
      .segment_end    (segment_end[l]),
      .next_half      (next_half[l]),
      .next_valid     (next_valid[l]),
      .piece_take     (piece_take[l]),
      .raw_byte       (raw_bytes[8*l +: 8]),
      .value          (values[l]),
      .ready_next     (lane_ready[l]),
      .lane_error     (lane_error[l]),
      .state_error    (state_error[l])
    );
  end

  dcmp_tile_out u_tile_out (
    .clk            (clk),
    .root_clk       (root_clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .beat           (stage4_active),
    .values         (values),
    .credit_return  (val_credit_q),
    .credit_ok_next (credit_ok_next),
    .val_valid      (val_valid),
    .val_data       (val_data)
  );

endmodule
