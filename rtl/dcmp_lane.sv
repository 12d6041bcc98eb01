// ============================================================================
// dcmp_lane.sv
// One decode lane with four interleaved rANS states
// ============================================================================

module dcmp_lane
  import dcmp_tile_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Loop control
  input  logic                                loop_busy,
  input  logic                                window_enable,
  input  logic                                load_new,
  input  logic [1:0]                          load_index,
  input  logic                                stage4_valid_next,
  input  logic                                stream_ready_next,
  input  logic                                switch_now,
  input  logic [LANES-1:0]                    lanes_ready_next,
  input  logic [LANES-1:0]                    lanes_next_ready,
  input  logic                                stage4_final_next,
  input  logic                                switch_next,
  output logic                                segment_switch,

  // Tables of the banks named by stages 1 and 2
  input  logic [RANGES-1:1][CUM_BITS-1:0]     cum_stage1,
  input  logic [RANGES-1:0][FREQ_BITS-1:0]    freq_stage2,
  input  logic [RANGES-1:1][FREQ_BITS-1:0]    cum_stage2,
  input  logic [RANGES-1:0][BASE_BITS-1:0]    base_stage2,
  input  logic [RANGES-1:0][NB_BITS-1:0]      nb_stage2,

  // Next-state register writes
  input  logic [2:0]                          state_write,
  input  logic [4*STATE_BITS-1:0]             state_data,

  // Segment buffer
  input  logic [31:0]                         piece,
  input  logic                                piece_valid,
  input  logic                                segment_end,
  input  logic [63:0]                         next_half,
  input  logic                                next_valid,
  output logic                                piece_take,

  // Value and status
  input  logic [7:0]                          raw_byte,
  output logic [15:0]                         value,
  output logic                                ready_next,
  output logic                                lane_error,
  output logic                                state_error
);

  localparam logic [STATE_BITS-1:0] FINAL_STATE = 24'h01_0000;

  function automatic logic [STATE_BITS-1:0] csa_sum(
    input logic [STATE_BITS-1:0] a,
    input logic [STATE_BITS-1:0] b,
    input logic [STATE_BITS-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [STATE_BITS-1:0] csa_carry(
    input logic [STATE_BITS-1:0] a,
    input logic [STATE_BITS-1:0] b,
    input logic [STATE_BITS-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // ==========================================================================
  // Local loop control
  // ==========================================================================

  // Every lane takes the same stall decision as the control from the same inputs, so that the
  // stall register sits beside its loads and the decision crosses the tile only once.
  logic hold;
  logic hold_next;
  logic windows_ready_next;

  assign windows_ready_next = switch_now ? (&lanes_next_ready) : (&lanes_ready_next);
  assign hold_next          = (stage4_valid_next & ~(windows_ready_next & stream_ready_next)) | (switch_next & ~(&lanes_next_ready));

  logic stage4_valid;
  logic stage4_final;
  logic switch_pending;
  logic stage4_active;
  logic loop_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold           <= 1'b0;
      stage4_valid   <= 1'b0;
      stage4_final   <= 1'b0;
      switch_pending <= 1'b0;
    end else begin
      hold           <= hold_next;
      stage4_valid   <= stage4_valid_next;
      stage4_final   <= stage4_final_next;
      switch_pending <= switch_next;
    end
  end

  assign stage4_active  = stage4_valid & ~hold;
  assign segment_switch = switch_pending & ~hold;
  assign loop_enable    = loop_busy & ~hold;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic       loop_clk;
  logic       window_clk;
  logic [2:0] state_clk;

  dcmp_clock_gate u_loop_gate (
    .clk       (clk),
    .enable    (loop_enable | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (loop_clk)
  );

  dcmp_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_enable | piece_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  for (genvar p = 0; p < 3; p++) begin : g_state_gate
    dcmp_clock_gate u_state_gate (
      .clk       (clk),
      .enable    (state_write[p] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (state_clk[p])
    );
  end

  // ==========================================================================
  // Next-state register
  // ==========================================================================

  logic [4*STATE_BITS-1:0] next_states;
  logic [STATE_BITS-1:0]   entry_state;

  for (genvar p = 0; p < 3; p++) begin : g_state_piece
    logic [31:0] state_piece;

    always_ff @(posedge state_clk[p]) begin
      state_piece <= state_data[32*p +: 32];
    end

    assign next_states[32*p +: 32] = state_piece;
  end

  assign entry_state = next_states[STATE_BITS*load_index +: STATE_BITS];

  // ==========================================================================
  // Stage 1: range search and multiplier recoding
  // ==========================================================================

  logic [STATE_BITS-1:0] state1;
  logic [RANGES-1:1]     at_or_below;
  logic [RANGES-1:0]     select1;
  logic [STATE_BITS-1:0] next_state;
  logic [12:0]           high_bits;
  logic [5:0]            one1;
  logic [5:0]            two1;
  logic [5:0]            negative1;

  for (genvar k = 1; k < RANGES; k++) begin : g_compare
    assign at_or_below[k] = ~cum_stage1[k][12] & (cum_stage1[k][11:0] <= state1[11:0]);
  end

  assign select1[0]  = ~at_or_below[1];
  assign select1[15] = at_or_below[15];

  for (genvar k = 1; k < RANGES - 1; k++) begin : g_select
    assign select1[k] = at_or_below[k] & ~at_or_below[k+1];
  end

  // Radix-4 Booth digits of x[23:12]. Bit 23 alone adds a seventh row, which is never negative.
  assign high_bits = {state1[23:12], 1'b0};

  for (genvar i = 0; i < 6; i++) begin : g_booth
    logic [2:0] triplet;

    assign triplet      = high_bits[2*i +: 3];
    assign one1[i]      = triplet[1] ^ triplet[0];
    assign two1[i]      = (triplet == 3'b100) | (triplet == 3'b011);
    assign negative1[i] = triplet[2] & ~(triplet[1] & triplet[0]);
  end

  // ==========================================================================
  // Stage 2: table read and partial products
  // ==========================================================================

  logic [11:0]           slot2;
  logic [RANGES-1:0]     select2;
  logic [5:0]            one2;
  logic [5:0]            two2;
  logic [5:0]            negative2;
  logic                  top2;
  logic [FREQ_BITS-1:0]  freq2;
  logic [11:0]           cum2;
  logic [BASE_BITS-1:0]  base2;
  logic [NB_BITS-1:0]    nb2;
  logic [STATE_BITS-1:0] product [7];
  logic [STATE_BITS-1:0] correction;
  logic [STATE_BITS-1:0] sum_2a;
  logic [STATE_BITS-1:0] carry_2a;
  logic [STATE_BITS-1:0] sum_2b;
  logic [STATE_BITS-1:0] carry_2b;
  logic [STATE_BITS-1:0] sum_2c;
  logic [STATE_BITS-1:0] carry_2c;
  logic [STATE_BITS-1:0] sum_2d;
  logic [STATE_BITS-1:0] carry_2d;
  logic [STATE_BITS-1:0] sum_2e;
  logic [STATE_BITS-1:0] carry_2e;
  logic [STATE_BITS-1:0] sum_2f;
  logic [STATE_BITS-1:0] carry_2f;
  logic [STATE_BITS-1:0] minus_cum;

  always_comb begin
    freq2 = '0;
    cum2  = '0;
    base2 = '0;
    nb2   = '0;
    for (int s = 0; s < RANGES; s++) begin
      freq2 = freq2 | ({FREQ_BITS{select2[s]}} & freq_stage2[s]);
      base2 = base2 | ({BASE_BITS{select2[s]}} & base_stage2[s]);
      nb2   = nb2 | ({NB_BITS{select2[s]}} & nb_stage2[s]);
    end
    for (int s = 1; s < RANGES; s++) begin
      cum2 = cum2 | ({12{select2[s]}} & cum_stage2[s]);
    end
  end

  // A negative row is the inverted magnitude, completed by a one at its weight in the correction row.
  always_comb begin
    correction = '0;
    for (int i = 0; i < 6; i++) begin
      logic [STATE_BITS-1:0] magnitude;
      magnitude     = ({STATE_BITS{one2[i]}} & {12'd0, freq2}) | ({STATE_BITS{two2[i]}} & {11'd0, freq2, 1'b0});
      product[i]    = (negative2[i] ? ~magnitude : magnitude) << (2*i);
      correction[2*i] = negative2[i];
    end
    product[6] = top2 ? {freq2, 12'd0} : '0;
  end

  // Carry-save tree, ten rows to four
  // The inverse of cum needs a one at bit 0, which the adder of stage 3 takes as carry-in.
  assign minus_cum = ~{12'd0, cum2};
  assign sum_2a    = csa_sum(product[0], product[1], product[2]);
  assign carry_2a  = csa_carry(product[0], product[1], product[2]);
  assign sum_2b    = csa_sum(product[3], product[4], product[5]);
  assign carry_2b  = csa_carry(product[3], product[4], product[5]);
  assign sum_2c    = csa_sum(product[6], correction, {12'd0, slot2});
  assign carry_2c  = csa_carry(product[6], correction, {12'd0, slot2});
  assign sum_2d    = csa_sum(sum_2a, carry_2a, sum_2b);
  assign carry_2d  = csa_carry(sum_2a, carry_2a, sum_2b);
  assign sum_2e    = csa_sum(carry_2b, sum_2c, carry_2c);
  assign carry_2e  = csa_carry(carry_2b, sum_2c, carry_2c);
  assign sum_2f    = csa_sum(sum_2d, carry_2d, sum_2e);
  assign carry_2f  = csa_carry(sum_2d, carry_2d, sum_2e);

  // -cum passes to stage 3 as a row of its own, so the table read leaves the tree late.

  // ==========================================================================
  // Stage 3: multiply-add
  // ==========================================================================

  logic [STATE_BITS-1:0] row3 [4];
  logic [BASE_BITS-1:0]  base3;
  logic [NB_BITS-1:0]    nb3;
  logic [STATE_BITS-1:0] sum_3a;
  logic [STATE_BITS-1:0] carry_3a;
  logic [STATE_BITS-1:0] sum_3b;
  logic [STATE_BITS-1:0] carry_3b;
  logic [STATE_BITS-1:0] mixed3;
  logic                  need_one3;
  logic                  need_two3;
  logic [STATE_BITS-1:0] addend_a;
  logic [STATE_BITS-1:0] addend_b;
  logic [23:8]           half_sum;
  logic [23:9]           upper_ok;
  logic                  carry_8;
  logic                  carry_16;

  assign sum_3a   = csa_sum(row3[0], row3[1], row3[2]);
  assign carry_3a = csa_carry(row3[0], row3[1], row3[2]);
  assign sum_3b   = csa_sum(sum_3a, carry_3a, row3[3]);
  assign carry_3b = csa_carry(sum_3a, carry_3a, row3[3]);
  assign mixed3   = sum_3b + (carry_3b | 24'd1);

  // Renormalization bytes needed by x', found beside the adder rather than after it. The sum of
  // two rows is zero above bit k when bit k is zero and each higher bit of a ^ b equals a | b of
  // the bit below, so only the carries into bits 8 and 16 are waited for.
  assign addend_a  = sum_3b;
  assign addend_b  = carry_3b | 24'd1;
  assign half_sum  = addend_a[23:8] ^ addend_b[23:8];
  assign upper_ok  = half_sum[23:9] ~^ (addend_a[22:8] | addend_b[22:8]);
  assign carry_8   = addend_a[7:0] > ~addend_b[7:0];
  assign carry_16  = addend_a[15:0] > ~addend_b[15:0];
  assign need_one3 = ~(half_sum[16] ^ carry_16) & (&upper_ok[23:17]);
  assign need_two3 = ~(half_sum[8] ^ carry_8) & (&upper_ok[23:9]);

  // ==========================================================================
  // Stage 4: offset, renormalization and value
  // ==========================================================================

  logic [STATE_BITS-1:0] mixed4;
  logic [BASE_BITS-1:0]  base4;
  logic [NB_BITS-1:0]    nb4;
  logic [31:0]           unit_a;
  logic [31:0]           unit_b;
  logic                  unit_a_valid;
  logic                  unit_b_valid;
  logic [4:0]            position;
  logic                  need_one;
  logic                  need_two;
  logic [4:0]            consumed;
  logic [5:0]            position_sum;
  logic                  crossing;
  logic [63:0]           window;
  logic [22:0]           field;
  logic [15:0]           renorm_bytes;
  logic [6:0]            offset;
  logic [BASE_BITS-1:0]  exponent;
  logic                  overrun;
  logic                  final_ok;

  assign consumed = {need_two, need_one & ~need_two, nb4};

  // Bits of the step
  assign window       = {unit_b, unit_a};
  assign field        = window[{1'b0, position} +: 23];
  assign renorm_bytes = field[{2'd0, nb4} +: 16];
  assign offset       = field[6:0] & ~(7'h7f << nb4);

  // Value
  assign exponent = base4 + {1'b0, offset};
  assign value    = {raw_byte[7], exponent, raw_byte[6:0]};

  // Next state
  always_comb begin
    if (need_two) begin
      next_state = {mixed4[7:0], renorm_bytes[7:0], renorm_bytes[15:8]};
    end else if (need_one) begin
      next_state = {mixed4[15:0], renorm_bytes[7:0]};
    end else begin
      next_state = mixed4;
    end
  end

  // Window advance
  assign position_sum = {1'b0, position} + {1'b0, consumed};
  assign crossing     = stage4_active & position_sum[5];
  assign piece_take   = piece_valid & ~segment_switch & (crossing | ~unit_a_valid | ~unit_b_valid);

  logic [31:0] piece_fill;
  logic [31:0] unit_a_next;
  logic [31:0] unit_b_next;
  logic        unit_a_valid_next;
  logic        unit_b_valid_next;
  logic [4:0]  position_next;

  assign piece_fill = piece_take ? piece : '0;

  always_comb begin
    if (segment_switch) begin
      unit_a_next       = next_valid ? next_half[31:0] : '0;
      unit_b_next       = next_valid ? next_half[63:32] : '0;
      unit_a_valid_next = next_valid;
      unit_b_valid_next = next_valid;
      position_next     = '0;
    end else if (crossing) begin
      unit_a_next       = unit_b_valid ? unit_b : piece_fill;
      unit_b_next       = unit_b_valid ? piece_fill : '0;
      unit_a_valid_next = unit_b_valid | piece_take;
      unit_b_valid_next = unit_b_valid & piece_take;
      position_next     = position_sum[4:0];
    end else begin
      unit_a_next       = (piece_take & ~unit_a_valid) ? piece : unit_a;
      unit_b_next       = (piece_take & unit_a_valid) ? piece : unit_b;
      unit_a_valid_next = unit_a_valid | piece_take;
      unit_b_valid_next = unit_b_valid | (piece_take & unit_a_valid);
      position_next     = stage4_active ? position_sum[4:0] : position;
    end
  end

  // The window holds 23 bits after any step of up to 23 bits. A step never runs past unit A while
  // unit B is empty, so unit A alone may serve it.
  assign ready_next = segment_end
                    | (unit_a_valid & unit_b_valid & (piece_valid | (position <= 5'd18)))
                    | (unit_a_valid & ~unit_b_valid & piece_valid & (position <= 5'd18))
                    | (~unit_a_valid & piece_valid);

  // Checks
  assign overrun = unit_a_valid ? (~unit_b_valid & (position_sum > 6'd32)) : (consumed != 5'd0);

  // The final state is 2^16 when the bytes shifted in are zero and the rest of x' matches. The
  // check completes a cycle later, and the lane flag waits with it.
  logic check_pending;
  logic lane_pending;
  logic need_one_held;
  logic need_two_held;
  logic low_byte_zero;
  logic high_byte_zero;
  logic match_two;
  logic match_one;
  logic match_none;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pending <= 1'b0;
      lane_pending  <= 1'b0;
      lane_error    <= 1'b0;
      state_error   <= 1'b0;
    end else begin
      check_pending <= stage4_active & stage4_final;
      lane_pending  <= stage4_active & segment_end & overrun;
      lane_error    <= lane_pending;
      state_error   <= check_pending & ~final_ok;
    end
  end

  always_ff @(posedge clk) begin
    need_one_held  <= need_one;
    need_two_held  <= need_two;
    low_byte_zero  <= renorm_bytes[7:0] == 8'h00;
    high_byte_zero <= renorm_bytes[15:8] == 8'h00;
    match_two      <= mixed4[7:0] == 8'h01;
    match_one      <= mixed4[15:0] == 16'h0100;
    match_none     <= mixed4 == FINAL_STATE;
  end

  always_comb begin
    if (need_two_held) begin
      final_ok = match_two & low_byte_zero & high_byte_zero;
    end else if (need_one_held) begin
      final_ok = match_one & low_byte_zero;
    end else begin
      final_ok = match_none;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge loop_clk) begin
    state1      <= load_new ? entry_state : next_state;
    slot2       <= state1[11:0];
    select2     <= select1;
    one2        <= one1;
    two2        <= two1;
    negative2   <= negative1;
    top2        <= state1[23];
    row3[0]     <= sum_2f;
    row3[1]     <= carry_2f;
    row3[2]     <= carry_2e;
    row3[3]     <= minus_cum;
    base3       <= base2;
    nb3         <= nb2;
    mixed4      <= mixed3;
    need_one    <= need_one3;
    need_two    <= need_two3;
    base4       <= base3;
    nb4         <= nb3;
  end

  always_ff @(posedge window_clk) begin
    unit_a <= unit_a_next;
    unit_b <= unit_b_next;
  end

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      unit_a_valid <= 1'b0;
      unit_b_valid <= 1'b0;
      position     <= '0;
    end else begin
      unit_a_valid <= unit_a_valid_next;
      unit_b_valid <= unit_b_valid_next;
      position     <= position_next;
    end
  end

endmodule
