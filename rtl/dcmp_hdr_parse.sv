// ============================================================================
// dcmp_hdr_parse.sv
// Header parser for tables, states and segment bounds
// ============================================================================

module dcmp_hdr_parse
  import dcmp_tile_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Chunk to parse
  input  logic                          parse_available,
  input  logic [6:0]                    parse_base,
  input  logic [7:0]                    parse_length,
  input  logic [1:0]                    parse_sequence,
  output logic                          parse_done,

  // Ring reads
  output logic                          read_request,
  output logic [6:0]                    read_address,
  input  logic                          read_grant,
  input  logic                          read_return,
  input  logic [63:0]                   segment_data,

  // Table writes
  output logic [2:0]                    table_write,
  output logic                          table_bank,
  output logic                          cum_shift,
  output logic [CUM_BITS-1:0]           cum_value,
  output logic [3:0]                    freq_index,
  input  logic [FREQ_BITS-1:0]          freq_value,

  // Next states
  output logic [5:0]                    state_write,
  input  logic                          states_taken,
  output logic                          states_full,
  output logic [1:0]                    states_sequence,
  output logic                          parsed_error,

  // Segment bounds
  output logic                          info_valid,
  output logic [LANES-1:0][6:0]         info_start,
  output logic [LANES-1:0][6:0]         info_count
);

  localparam int         HEADER_WORDS  = 10;
  localparam int         FIRST_STATE   = 4;
  localparam logic [7:0] FIRST_SEGMENT = 8'd42;

  logic                  active;
  logic [3:0]            issued;
  logic [3:0]            returned;
  logic [6:0]            base;
  logic [7:0]            length;
  logic                  sum_run;
  logic                  sum_done;
  logic [3:0]            sum_step;
  logic                  add_run;
  logic [3:0]            add_step;
  logic [FREQ_BITS-1:0]  freq_read;
  logic                  bound_run;
  logic                  bound_done;
  logic [3:0]            bound_step;
  logic [15:0]           total;
  logic                  sum_error;
  logic [15:0]           total_next;
  logic [11:0]           running_end;
  logic [7:0]            previous_end;
  logic [7:0]            clipped_end;
  logic [63:0]           segment_lengths;
  logic [LANES-1:0][INFO_BITS-1:0] info;

  logic start;
  logic loading;
  logic segment_load;
  logic segment_shift;
  logic info_push;
  logic sum_last;
  logic bound_last;

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  // The sums start with word 1 and the segment bounds with word 3, while the other words arrive.
  assign start         = ~active & parse_available & ~states_full;
  assign loading       = active & read_return;
  assign sum_last      = add_run & (add_step == 4'd15);
  assign bound_last    = bound_run & (bound_step == 4'd8);
  assign segment_load  = loading & (returned == 4'd3);
  assign segment_shift = bound_run & ~bound_step[3];
  assign info_push     = bound_run & (bound_step != 4'd0);
  assign parse_done    = active & sum_done & bound_done & (returned == 4'(HEADER_WORDS));
  assign read_request  = active & (issued != 4'(HEADER_WORDS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      issued      <= '0;
      returned    <= '0;
      sum_run     <= 1'b0;
      sum_done    <= 1'b0;
      sum_step    <= '0;
      add_run     <= 1'b0;
      add_step    <= '0;
      bound_run   <= 1'b0;
      bound_done  <= 1'b0;
      bound_step  <= '0;
      states_full <= 1'b0;
      info_valid  <= 1'b0;
    end else begin
      if (start) begin
        active     <= 1'b1;
        issued     <= '0;
        returned   <= '0;
        sum_done   <= 1'b0;
        bound_done <= 1'b0;
        info_valid <= 1'b0;
      end
      if (read_grant) begin
        issued <= issued + 4'd1;
      end
      if (loading) begin
        returned <= returned + 4'd1;
      end

      // Cumulative frequencies, one read ahead of the add
      if (loading & (returned == 4'd1)) begin
        sum_run  <= 1'b1;
        sum_step <= '0;
      end else if (sum_run) begin
        sum_run  <= sum_step != 4'd15;
        sum_step <= sum_step + 4'd1;
      end
      add_run  <= sum_run;
      add_step <= sum_step;
      if (sum_last) begin
        sum_done <= 1'b1;
      end

      // Segment bounds, published as soon as they are known
      if (segment_load) begin
        bound_run  <= 1'b1;
        bound_step <= '0;
      end else if (bound_last) begin
        bound_run  <= 1'b0;
        bound_done <= 1'b1;
        info_valid <= 1'b1;
      end else if (bound_run) begin
        bound_step <= bound_step + 4'd1;
      end

      if (parse_done) begin
        active      <= 1'b0;
        states_full <= 1'b1;
      end
      if (states_taken) begin
        states_full <= 1'b0;
      end
    end
  end

  // Chunk fields
  always_ff @(posedge clk) begin
    if (start) begin
      base            <= parse_base;
      length          <= parse_length;
      states_sequence <= parse_sequence;
      read_address    <= parse_base;
    end else if (read_grant) begin
      read_address <= read_address + 7'd1;
    end
  end

  // ==========================================================================
  // Word routing
  // ==========================================================================

  assign table_bank = states_sequence[0];

  for (genvar w = 0; w < 3; w++) begin : g_table_write
    assign table_write[w] = loading & (returned == 4'(w));
  end

  for (genvar w = 0; w < 6; w++) begin : g_state_write
    assign state_write[w] = loading & (returned == 4'(FIRST_STATE + w));
  end

  // ==========================================================================
  // Cumulative frequencies and checks
  // ==========================================================================

  assign freq_index = sum_step;
  assign total_next = total + {4'd0, freq_read};
  assign cum_shift  = add_run & ~sum_last;
  assign cum_value  = total_next[CUM_BITS-1:0];

  always_ff @(posedge clk) begin
    freq_read <= freq_value;
    if (start) begin
      total <= '0;
    end else if (add_run) begin
      total <= total_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      running_end  <= {4'd0, FIRST_SEGMENT};
      previous_end <= FIRST_SEGMENT;
    end else begin
      if (segment_shift) begin
        running_end <= running_end + {4'd0, segment_lengths[7:0]};
      end
      if (info_push) begin
        previous_end <= clipped_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_last) begin
      sum_error <= total_next != 16'd4096;
    end
    if (parse_done) begin
      parsed_error <= sum_error | (running_end != {4'd0, length});
    end
  end

  // ==========================================================================
  // Segment bounds
  // ==========================================================================

  logic segment_clk;
  logic info_clk;

  dcmp_clock_gate u_segment_gate (
    .clk       (clk),
    .enable    (segment_load | segment_shift | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (segment_clk)
  );

  dcmp_clock_gate u_info_gate (
    .clk       (clk),
    .enable    (info_push | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (info_clk)
  );

  always_ff @(posedge segment_clk) begin
    if (segment_load) begin
      segment_lengths <= segment_data;
    end else begin
      segment_lengths <= {8'd0, segment_lengths[63:8]};
    end
  end

  // A segment that runs past the sub-stream is cut at its end.
  assign clipped_end = (running_end > {4'd0, length}) ? length : running_end[7:0];

  always_ff @(posedge info_clk) begin
    info[LANES-1] <= {base + previous_end[6:0], 7'(clipped_end - previous_end)};
    for (int l = 0; l < LANES - 1; l++) begin
      info[l] <= info[l+1];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_info
    assign info_start[l] = info[l][13:7];
    assign info_count[l] = info[l][6:0];
  end

endmodule
