// ============================================================================
// dcmp_tile_ctrl.sv
// Descriptor queue, loop sequencing, stall and release pointer
// ============================================================================

module dcmp_tile_ctrl
  import dcmp_tile_pkg::*;
(
  input  logic                    clk,
  input  logic                    root_clk,
  input  logic                    rst_n,

  // Descriptors and root gate
  input  logic                    chunk_valid,
  input  logic [6:0]              chunk_base,
  input  logic [7:0]              chunk_length,
  input  logic                    activity,
  output logic                    root_enable,

  // Header parser
  output logic                    parse_available,
  output logic [6:0]              parse_base,
  output logic [7:0]              parse_length,
  output logic [1:0]              parse_sequence,
  input  logic                    parse_done,
  input  logic                    states_full,
  input  logic [1:0]              states_sequence,
  input  logic                    parsed_error,
  output logic                    states_taken,

  // Raw plane
  output logic                    raw_available,
  output logic [6:0]              raw_base,
  input  logic                    raw_fetched,
  input  logic                    raw_ready_next,
  output logic                    raw_pop,
  output logic                    raw_half,

  // Lanes and output
  input  logic [LANES-1:0]        lane_ready,
  input  logic [LANES-1:0]        next_ready,
  input  logic [LANES-1:0]        lane_error,
  input  logic [LANES-1:0]        state_error,
  input  logic                    credit_ok_next,
  output logic                    loop_busy,
  output logic                    window_enable,
  output logic                    load_new,
  output logic [1:0]              load_index,
  output logic                    stage4_valid_next,
  output logic                    stream_ready_next,
  output logic                    switch_now,
  output logic                    stage4_final_next,
  output logic                    switch_next,
  output logic                    stage4_active,
  output logic                    chunk_end,
  output logic [1:0]              end_sequence,
  output logic                    bank_stage1,
  output logic                    bank_stage2,
  output logic                    bank_stage2_next,

  // Release and completion
  output logic [7:0]              release_pointer,
  output logic                    done,
  output logic [2:0]              done_error
);

  localparam logic [3:0] FINAL_STEPS  = 4'hF;
  localparam logic [7:0] HEADER_WORDS = 8'd10;

  // ==========================================================================
  // Descriptor queue, on the wake clock
  // ==========================================================================

  logic [2:0][7:0] entry_start;
  logic [2:0][7:0] entry_length;
  logic [1:0]      count;
  logic [7:0]      tail;
  logic [7:0]      new_start;
  logic [1:0]      write_index;
  logic            push;
  logic            pop;
  logic            closing;
  logic            finished;

  // Bit 7 of the start follows the running tail, so a base below the tail has wrapped.
  assign new_start   = {tail[7] ^ (chunk_base < tail[6:0]), chunk_base};
  assign pop         = finished;
  assign push        = chunk_valid & ((count != 2'd3) | pop);
  assign write_index = count - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= '0;
      tail        <= '0;
      root_enable <= 1'b0;
    end else begin
      count       <= count + {1'b0, push} - {1'b0, pop};
      root_enable <= (count != 2'd0) | chunk_valid | activity | closing | finished | done;
      if (push) begin
        tail <= new_start + chunk_length;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (push & (write_index == 2'(i))) begin
        entry_start[i]  <= new_start;
        entry_length[i] <= chunk_length;
      end else if (pop & (i < 2)) begin
        entry_start[i]  <= entry_start[(i+1)%3];
        entry_length[i] <= entry_length[(i+1)%3];
      end
    end
  end

  // ==========================================================================
  // Chunk sequencing
  // ==========================================================================

  logic [1:0] head_sequence;
  logic [1:0] parse_index;
  logic [1:0] raw_index;

  assign parse_available = parse_index < count;
  assign parse_sequence  = head_sequence + parse_index;
  assign parse_base      = entry_start[parse_index][6:0];
  assign parse_length    = entry_length[parse_index];
  assign raw_available   = raw_index < count;
  assign raw_base        = entry_start[raw_index][6:0];

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      head_sequence <= '0;
      parse_index   <= '0;
      raw_index     <= '0;
    end else begin
      head_sequence <= head_sequence + {1'b0, finished};
      parse_index   <= parse_index + {1'b0, parse_done} - {1'b0, finished};
      raw_index     <= raw_index + {1'b0, raw_fetched} - {1'b0, finished};
    end
  end

  // ==========================================================================
  // Loop tags, shared by all lanes
  // ==========================================================================

  logic            hold;
  logic            advance;
  logic [4:1]      stage_valid;
  logic [4:1][5:0] stage_step;
  logic [4:1][1:0] stage_sequence;
  logic [4:1]      stage_free;
  logic            entering;
  logic [1:0]      entry_index;
  logic            start;
  logic            recirculate;
  logic            valid4_next;
  logic            segment_switch;
  logic            hold_next;
  logic            windows_next;

  assign advance = ~hold;

  for (genvar k = 1; k <= 4; k++) begin : g_free
    assign stage_free[k] = ~stage_valid[k] | (stage_step[k][5:2] == FINAL_STEPS);
  end

  // New states enter once every stage holds a final step or nothing.
  assign start       = states_full & ~entering & (&stage_free);
  assign recirculate = stage_valid[4] & (stage_step[4][5:2] != FINAL_STEPS);
  assign load_new    = start | entering;
  assign load_index  = entering ? entry_index : 2'd0;

  assign stage4_active    = advance & stage_valid[4];
  assign segment_switch   = advance & stage_valid[3] & (stage_step[3] == 6'd0);
  assign chunk_end        = stage4_active & (stage_step[4] == 6'd63);
  assign end_sequence     = stage_sequence[4];
  assign states_taken     = advance & load_new & (load_index == 2'd3);
  assign raw_pop          = stage4_active & stage_step[4][0];
  assign raw_half         = stage_step[4][0];
  assign bank_stage1      = stage_sequence[1][0];
  assign bank_stage2      = stage_sequence[2][0];
  assign bank_stage2_next = advance ? stage_sequence[1][0] : stage_sequence[2][0];
  assign loop_busy        = (|stage_valid) | load_new;
  assign window_enable    = stage_valid[3] | stage_valid[4];

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      entering    <= 1'b0;
      entry_index <= '0;
    end else if (advance) begin
      stage_valid[1] <= recirculate | load_new;
      stage_valid[2] <= stage_valid[1];
      stage_valid[3] <= stage_valid[2];
      stage_valid[4] <= stage_valid[3];
      if (load_new) begin
        entering    <= load_index != 2'd3;
        entry_index <= load_index + 2'd1;
      end
    end
  end

  always_ff @(posedge root_clk) begin
    if (advance) begin
      stage_step[1]     <= recirculate ? stage_step[4] + 6'd4 : {4'd0, load_index};
      stage_sequence[1] <= recirculate ? stage_sequence[4] : states_sequence;
      stage_step[2]     <= stage_step[1];
      stage_sequence[2] <= stage_sequence[1];
      stage_step[3]     <= stage_step[2];
      stage_sequence[3] <= stage_sequence[2];
      stage_step[4]     <= stage_step[3];
      stage_sequence[4] <= stage_sequence[3];
    end
  end

  // ==========================================================================
  // Stall
  // ==========================================================================

  // Decided a cycle ahead for the step that stage 4 will hold next. A lane's readiness does not
  // depend on this cycle's advance, except across the switch to a new segment. The switch itself
  // waits until every lane holds the first word of its new segment, because the window loads
  // from that word in the cycle of the switch.
  assign valid4_next       = advance ? stage_valid[3] : stage_valid[4];
  assign stage4_valid_next = valid4_next;
  assign stage4_final_next = (advance ? stage_step[3][5:2] : stage_step[4][5:2]) == FINAL_STEPS;
  assign switch_next       = advance ? (stage_valid[2] & (stage_step[2] == 6'd0)) : (stage_valid[3] & (stage_step[3] == 6'd0));
  assign windows_next      = segment_switch ? (&next_ready) : (&lane_ready);
  assign stream_ready_next = raw_ready_next & credit_ok_next;
  assign switch_now        = segment_switch;
  assign hold_next         = (valid4_next & ~(windows_next & stream_ready_next)) | (switch_next & ~(&next_ready));

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  // ==========================================================================
  // Chunk status
  // ==========================================================================

  // Lane flags arrive two cycles after their step, so the chunk closes two cycles after its last step.
  logic       lane_seen;
  logic       state_seen;
  logic       tile_error_current;
  logic       tile_error_end;
  logic       lane_now;
  logic       state_now;

  assign lane_now  = |lane_error;
  assign state_now = |state_error;

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      lane_seen  <= 1'b0;
      state_seen <= 1'b0;
      closing    <= 1'b0;
      finished   <= 1'b0;
      done       <= 1'b0;
    end else begin
      closing  <= chunk_end;
      finished <= closing;
      done     <= finished;
      if (finished) begin
        lane_seen  <= 1'b0;
        state_seen <= 1'b0;
      end else begin
        lane_seen  <= lane_seen | lane_now;
        state_seen <= state_seen | state_now;
      end
    end
  end

  // A chunk that fails the table check reports TILE_ERR alone.
  always_ff @(posedge root_clk) begin
    if (segment_switch) begin
      tile_error_current <= parsed_error;
    end
    if (chunk_end) begin
      tile_error_end <= tile_error_current;
    end
    if (finished) begin
      done_error <= tile_error_end ? 3'b001 : {state_seen | state_now, lane_seen | lane_now, 1'b0};
    end
  end

  // ==========================================================================
  // Release pointer
  // ==========================================================================

  logic       header_released;
  logic       header_step;
  logic [7:0] end_pointer;
  logic [7:0] pointer_step;
  logic       raw_deferred;

  // The header of the head chunk is released once it is parsed and the chunk before has gone.
  assign end_pointer  = entry_start[0] + entry_length[0];
  assign header_step  = (parse_index != 2'd0) & ~header_released & ~finished;
  assign pointer_step = (header_step ? HEADER_WORDS : 8'd0) + {7'd0, raw_pop} + {7'd0, raw_deferred};

  // A raw word of the next chunk finished in the closing cycle is released a cycle later, so that
  // the pointer shows the chunk's end exactly.
  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      release_pointer <= '0;
      header_released <= 1'b0;
      raw_deferred    <= 1'b0;
    end else if (finished) begin
      release_pointer <= end_pointer;
      header_released <= 1'b0;
      raw_deferred    <= raw_pop;
    end else begin
      release_pointer <= release_pointer + pointer_step;
      header_released <= header_released | header_step;
      raw_deferred    <= 1'b0;
    end
  end

endmodule
