// ============================================================================
// dcmp_collect.sv
// Per-tile output queues, transport, rotation and output stage
// ============================================================================

module dcmp_collect (
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic              scan_en,
  input  logic [7:0]        val_valid,
  input  logic [7:0][127:0] val_data,
  output logic [7:0]        val_credit,
  output logic              out_valid,
  input  logic              out_ready,
  output logic              out_first,
  output logic              out_last,
  output logic [1023:0]     out_data,
  output logic              event_chunk_out
);

  localparam int TILES      = 8;
  localparam int ENTRIES    = 6;
  localparam int SKID       = 4;
  localparam int CREDITS    = SKID + 1;
  localparam int SLICE_BITS = 32;
  localparam int SLICES     = 128 / SLICE_BITS;
  localparam int PINS       = TILES * SLICES;

  logic                    pop_decision;
  logic                    credit_return;
  logic [TILES-1:0]        pushed;
  logic [TILES-1:0]        local_pop;
  logic [TILES-1:0]        local_rst_n;
  logic [TILES-1:0][127:0] read_word;
  logic [TILES-1:0]        carried;
  logic [TILES-1:0][127:0] carry;

  // --------------------------------------------------------------------------
  // Queues beside the tile columns
  // --------------------------------------------------------------------------

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_queue
    logic                      queue_rst_n;
    logic [ENTRIES-1:0]        write_slot;
    logic [ENTRIES-1:0]        read_slot;
    logic                      push_q;
    logic                      pop_q;
    logic                      credit_q;
    logic [ENTRIES-1:0][127:0] slot_data;
    logic [127:0]              read_data;

    // Reset copies
    //
    // Every queue, the control in the middle of the spine and the output
    // stage at the east edge load their own copy of the reset's last stage
    // from the synchronizer in the middle of the spine. With one register
    // for the whole top, the reset crossed the die to its loads in one cycle
    // (R24: -192.9 ps at the queues' pointers). The copies are kept, or
    // synthesis merges them into one register again.
    (* keep *)
    always_ff @(posedge clk) begin
      queue_rst_n <= rst_sync_n;
    end

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
      logic         entry_clk;
      logic [127:0] entry_data;

      dcmp_clock_gate u_gate (
        .clk       (clk),
        .enable    ((val_valid[tile] & write_slot[entry]) | ~queue_rst_n),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= val_data[tile];
      end

      assign slot_data[entry] = entry_data;
    end

    // Slot pointers, one-hot
    always_ff @(posedge clk) begin
      if (!queue_rst_n) begin
        write_slot <= ENTRIES'(1);
        read_slot  <= ENTRIES'(1);
        push_q     <= 1'b0;
      end else begin
        if (val_valid[tile]) begin
          write_slot <= {write_slot[ENTRIES-2:0], write_slot[ENTRIES-1]};
        end
        if (pop_q) begin
          read_slot <= {read_slot[ENTRIES-2:0], read_slot[ENTRIES-1]};
        end
        push_q <= val_valid[tile];
      end
    end

    // Local copies of the pop decision
    //
    // The queue pops in the cycle in which it drives val_credit, one cycle
    // after the decision, so the credit still reaches the tile three cycles
    // after val_valid. Both copies are kept apart, or synthesis merges all
    // sixteen into one register beside the control.
    (* keep *)
    always_ff @(posedge clk) begin
      pop_q <= pop_decision;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      credit_q <= pop_decision;
    end

    // Read multiplexer
    always_comb begin
      read_data = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        read_data = read_data | ({128{read_slot[entry]}} & slot_data[entry]);
      end
    end

    assign pushed[tile]      = push_q;
    assign local_pop[tile]   = pop_q;
    assign local_rst_n[tile] = queue_rst_n;
    assign read_word[tile]   = read_data;
    assign val_credit[tile]  = credit_q;
  end

  // --------------------------------------------------------------------------
  // Pop control in the middle of the spine
  // --------------------------------------------------------------------------

  logic                control_rst_n;
  logic [TILES-1:0]    filled;
  logic [2:0]          credit_count;
  logic [2:0]          credit_next;
  logic                relay_pop;

  (* keep *)
  always_ff @(posedge clk) begin
    control_rst_n <= rst_sync_n;
  end

  // Queue fill as seen from here, one cycle behind the queues
  for (genvar tile = 0; tile < TILES; tile++) begin : gen_fill
    logic [2:0] occupancy;
    logic [2:0] occupancy_next;

    assign occupancy_next = occupancy + {2'd0, pushed[tile]} - {2'd0, pop_decision};
    assign filled[tile]   = occupancy_next != 3'd0;

    always_ff @(posedge clk) begin
      if (!control_rst_n) begin
        occupancy <= 3'd0;
      end else begin
        occupancy <= occupancy_next;
      end
    end
  end

  // Output credits
  //
  // One credit for each place in the output stage. A credit is busy for
  // five cycles: the decision, the local pop, the transport, the pin
  // register and the return from the east edge, so five keep a beat a cycle.
  assign credit_next = credit_count - {2'd0, pop_decision} + {2'd0, credit_return};

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      credit_count <= 3'(CREDITS);
      pop_decision <= 1'b0;
    end else begin
      credit_count <= credit_next;
      pop_decision <= (&filled) & (credit_next != 3'd0);
    end
  end

  // Decision on its way east, kept apart from the queues' copies
  (* keep *)
  always_ff @(posedge clk) begin
    relay_pop <= pop_decision;
  end

  // --------------------------------------------------------------------------
  // Transport registers between the columns and the east edge
  // --------------------------------------------------------------------------

  // The scan flops have QN only, so alternate stages of a copy chain are
  // stored inverted (_n) and each stage loads from the last one's QN without
  // an inverter. The transport and pin registers hold the inverted word.

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_carry
    logic carry_valid;

    for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
      logic                  slice_clk;
      logic [SLICE_BITS-1:0] carry_n;

      dcmp_clock_gate u_gate (
        .clk       (clk),
        .enable    (local_pop[tile] | ~local_rst_n[tile]),
        .scan_en   (scan_en),
        .gated_clk (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        carry_n <= ~read_word[tile][slice*SLICE_BITS +: SLICE_BITS];
      end

      assign carry[tile][slice*SLICE_BITS +: SLICE_BITS] = ~carry_n;
    end

    always_ff @(posedge clk) begin
      carry_valid <= local_pop[tile];
    end

    assign carried[tile] = carry_valid;
  end

  // --------------------------------------------------------------------------
  // Rotation
  // --------------------------------------------------------------------------

  logic                    output_rst_n;
  logic [TILES-1:0][127:0] rotate_one;
  logic [TILES-1:0][127:0] rotate_two;
  logic [TILES-1:0][127:0] incoming;

  (* keep *)
  always_ff @(posedge clk) begin
    output_rst_n <= rst_sync_n;
  end

  // Group g takes tile (g + k) & 7, in three steps of 1, 2 and 4 groups.
  // Each group counts the beats itself, and each 32-bit slice of a group
  // loads its own copy of the count, so that a select net stays within its
  // slice. The copies are kept apart, or synthesis merges them again.
  for (genvar group = 0; group < TILES; group++) begin : gen_rotate
    logic [2:0] rotate_beat;
    logic [2:0] rotate_next;

    assign rotate_next = !output_rst_n   ? 3'd0 :
                         carried[group] ? rotate_beat + 3'd1 :
                                          rotate_beat;

    // Kept, or synthesis merges the count into the slices' copies and the
    // netlist loses a register of the RTL.
    (* keep *)
    always_ff @(posedge clk) begin
      rotate_beat <= rotate_next;
    end

    for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
      logic [2:0] slice_beat;

      (* keep *)
      always_ff @(posedge clk) begin
        slice_beat <= rotate_next;
      end

      assign rotate_one[group][slice*SLICE_BITS +: SLICE_BITS] = slice_beat[0] ? carry[(group + 1) % TILES][slice*SLICE_BITS +: SLICE_BITS] : carry[group][slice*SLICE_BITS +: SLICE_BITS];
      assign rotate_two[group][slice*SLICE_BITS +: SLICE_BITS] = slice_beat[1] ? rotate_one[(group + 2) % TILES][slice*SLICE_BITS +: SLICE_BITS] : rotate_one[group][slice*SLICE_BITS +: SLICE_BITS];
      assign incoming[group][slice*SLICE_BITS +: SLICE_BITS]   = slice_beat[2] ? rotate_two[(group + 4) % TILES][slice*SLICE_BITS +: SLICE_BITS] : rotate_two[group][slice*SLICE_BITS +: SLICE_BITS];
    end
  end

  // --------------------------------------------------------------------------
  // Output stage at the east edge
  // --------------------------------------------------------------------------

  // Every beat that arrives is written into the skid, a four-place queue,
  // whatever out_ready says, and goes on into the pin register when that is
  // free: straight from the rotation when the skid holds nothing older,
  // else from the skid's oldest place. A beat that passes straight through
  // is written and read in the same cycle, so the skid stays empty. The
  // skid's clock gates thus depend on registered state only. out_ready
  // reaches no clock gate: it selects, on the pin register's D side, between
  // the next word and the word held (R35: out_ready to the skid's and the
  // pin register's gate enables missed setup by 175.9 ps after the tree,
  // since a gate sees the clock ahead of its registers).
  //
  // Five credits cover the pin register and the four places, so a beat
  // reaches a full skid only in a cycle in which the pin register takes the
  // oldest place: that place is read before the clock edge and written at
  // it.
  //
  // The control below drives the pin flags. Each 32-bit pin slice keeps its
  // own copy of the arrival, the pin valid, the skid pointers and the empty
  // flag, updated by the same rules, for its own gate enables and selects.
  // The skid becomes empty when the pin register takes the oldest place
  // without an arrival and the read pointer moves onto the write pointer.
  logic                       out_valid_n;
  logic                       out_first_n;
  logic                       out_last_n;
  logic                       arrive;
  logic [5:0]                 arrive_beat;
  logic [SKID-1:0]            skid_first;
  logic [SKID-1:0]            skid_last;
  logic                       next_first;
  logic                       next_last;
  logic [SKID-1:0]            skid_write;
  logic [SKID-1:0]            skid_read;
  logic                       skid_empty;
  logic                       pin_load;
  logic                       pin_load_n;
  logic [SKID+2:0]            control_next_n;
  logic [SKID+2:0]            control_n;
  logic                       out_valid_next_n;
  logic [SKID-1:0]            skid_turn;
  logic                       skid_match;
  logic                       transfer;
  logic                       out_ready_n;
  logic [1023:0]              incoming_beat;
  logic [PINS-1:0][SKID-1:0]  skid_load;
  logic [PINS-1:0]            slice_rst_n;
  logic [SKID-1:0][1023:0]    skid_data;

  assign incoming_beat = incoming;
  assign skid_turn     = {skid_read[SKID-2:0], skid_read[SKID-1]};
  assign skid_match    = |(skid_turn & skid_write);
  assign transfer      = out_valid & out_ready;
  assign out_ready_n   = ~out_ready;

  // The pin register loads when it is free (empty, or taken in this cycle)
  // and has a word to take, and always in reset. The hold multiplexers
  // reset through their word inputs, and with both selects unknown a
  // four-state simulation kept the control unknown through reset.
  dcmp_ready_select u_load (
    .out_ready  (out_ready),
    .load_ready (arrive | ~skid_empty),
    .load_held  (~out_valid & (arrive | ~skid_empty) | ~output_rst_n),
    .load       (pin_load)
  );

  dcmp_ready_select_n u_load_n (
    .out_ready_n  (out_ready_n),
    .load_ready_n (~(arrive | ~skid_empty)),
    .load_held_n  (~(~out_valid & (arrive | ~skid_empty)) & output_rst_n),
    .load_n       (pin_load_n)
  );

  // Kept apart from the slices' copies of the arrival, as the beat count
  (* keep *)
  always_ff @(posedge clk) begin
    arrive        <= relay_pop;
    credit_return <= transfer;
  end

  // Skid places, in slices of 32 flops
  for (genvar entry = 0; entry < SKID; entry++) begin : gen_skid
    for (genvar slice = 0; slice < PINS; slice++) begin : gen_slice
      logic                  slice_clk;
      logic [SLICE_BITS-1:0] skid_q;

      dcmp_clock_gate u_gate (
        .clk       (clk),
        .enable    (skid_load[slice][entry] | ~slice_rst_n[slice]),
        .scan_en   (scan_en),
        .gated_clk (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        skid_q <= incoming_beat[slice*SLICE_BITS +: SLICE_BITS];
      end

      assign skid_data[entry][slice*SLICE_BITS +: SLICE_BITS] = skid_q;
    end
  end

  // Pin register, in slices of 32 flops, inverted
  for (genvar slice = 0; slice < PINS; slice++) begin : gen_pin
    logic                  slice_clk;
    logic                  slice_arrive;
    logic                  slice_valid;
    logic                  slice_empty;
    logic [SKID-1:0]       slice_write;
    logic [SKID-1:0]       slice_read;
    logic [3:0]            slice_load;
    logic [3:0]            slice_load_n;
    logic [SLICE_BITS-1:0] pin_next_n;
    logic [SKID-1:0]       slice_turn;
    logic                  slice_match;
    logic [SKID:0]         state_next_n;
    logic [SKID:0]         state_n;
    logic                  valid_next_n;
    logic                  valid_n;
    logic [SLICE_BITS-1:0] next_word;
    logic [SLICE_BITS-1:0] pin_n;
    logic                  pin_rst_n;

    // Reset copy of the slice, for its control and its gates and those of
    // its skid places. With one copy for the output stage, the reset
    // reached the slices' pointers through seven buffers along the edge
    // (trial placement: -46.9 ps at gen_pin[3].slice_write). The copies are
    // kept apart, or synthesis merges them into one register again.
    (* keep *)
    always_ff @(posedge clk) begin
      pin_rst_n <= rst_sync_n;
    end

    assign slice_rst_n[slice] = pin_rst_n;

    // Local control
    //
    // Each quarter of the slice has its own pair of decision gates, so
    // that every gate drives at most 13 multiplexers beside it (R41b: a
    // pair for each half drove 16 to 21, and the complement's gate took
    // 111.6 ps at 144 ps of slew, on the worst path at -50.7 ps). The read
    // pointer and the empty flag are held inverted behind the first
    // quarter's multiplexers, and the valid flag behind one gate of its
    // own, so that every register behind out_ready sees it at its last
    // gate.
    for (genvar quarter = 0; quarter < 4; quarter++) begin : gen_quarter
      dcmp_ready_select u_load (
        .out_ready  (out_ready),
        .load_ready (slice_arrive | ~slice_empty),
        .load_held  (~slice_valid & (slice_arrive | ~slice_empty) | ~pin_rst_n),
        .load       (slice_load[quarter])
      );

      dcmp_ready_select_n u_load_n (
        .out_ready_n  (out_ready_n),
        .load_ready_n (~(slice_arrive | ~slice_empty)),
        .load_held_n  (~(~slice_valid & (slice_arrive | ~slice_empty)) & pin_rst_n),
        .load_n       (slice_load_n[quarter])
      );
    end

    (* keep *)
    always_ff @(posedge clk) begin
      slice_arrive <= relay_pop;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!pin_rst_n) begin
        slice_write <= SKID'(1);
      end else if (slice_arrive) begin
        slice_write <= {slice_write[SKID-2:0], slice_write[SKID-1]};
      end
    end

    // Pointer and empty flag: on a load the read pointer turns, and the
    // skid empties when the turned pointer meets the write pointer with no
    // arrival. Without a load an arrival fills it. Reset forces both words
    // to the reset state.
    assign slice_turn  = {slice_read[SKID-2:0], slice_read[SKID-1]};
    assign slice_match = |(slice_turn & slice_write);

    dcmp_ready_hold #(.WIDTH(SKID + 1)) u_state (
      .load        (slice_load[0]),
      .load_n      (slice_load_n[0]),
      .next_word   (pin_rst_n ? {slice_empty | (~slice_arrive & slice_match), slice_turn} : {1'b1, SKID'(1)}),
      .word        (pin_rst_n ? {~slice_arrive & slice_empty, slice_read}                 : {1'b1, SKID'(1)}),
      .word_next_n (state_next_n)
    );

    dcmp_ready_valid u_valid (
      .out_ready    (out_ready),
      .valid_held_n (~(pin_rst_n & slice_valid)),
      .word_ready_n (~(pin_rst_n & (slice_arrive | ~slice_empty))),
      .valid_next_n (valid_next_n)
    );

    (* keep *)
    always_ff @(posedge clk) begin
      state_n <= state_next_n;
      valid_n <= valid_next_n;
    end

    assign slice_read  = ~state_n[SKID-1:0];
    assign slice_empty = ~state_n[SKID];
    assign slice_valid = ~valid_n;

    assign skid_load[slice] = {SKID{slice_arrive}} & slice_write;

    // Next word: the oldest place, or the rotation's beat when the skid is
    // empty. Both selects are registered state.
    always_comb begin
      next_word = {SLICE_BITS{slice_empty}} & incoming_beat[slice*SLICE_BITS +: SLICE_BITS];
      for (int entry = 0; entry < SKID; entry++) begin
        next_word = next_word | ({SLICE_BITS{~slice_empty & slice_read[entry]}} & skid_data[entry][slice*SLICE_BITS +: SLICE_BITS]);
      end
    end

    // The gate opens whenever there is a word to take; out_ready decides on
    // the D side whether it is taken.
    dcmp_clock_gate u_gate (
      .clk       (clk),
      .enable    (slice_arrive | ~slice_empty | ~pin_rst_n),
      .scan_en   (scan_en),
      .gated_clk (slice_clk)
    );

    for (genvar quarter = 0; quarter < 4; quarter++) begin : gen_hold
      dcmp_ready_hold #(.WIDTH(SLICE_BITS / 4)) u_hold (
        .load        (slice_load[quarter]),
        .load_n      (slice_load_n[quarter]),
        .next_word   (next_word[quarter*(SLICE_BITS/4) +: SLICE_BITS/4]),
        .word        (~pin_n[quarter*(SLICE_BITS/4) +: SLICE_BITS/4]),
        .word_next_n (pin_next_n[quarter*(SLICE_BITS/4) +: SLICE_BITS/4])
      );
    end

    always_ff @(posedge slice_clk) begin
      pin_n <= pin_next_n;
    end

    assign out_data[slice*SLICE_BITS +: SLICE_BITS] = ~pin_n;
  end

  // Beat count and frame flags
  //
  // Each beat is tagged first or last as it arrives, from a count of the
  // arrivals, and its tags wait in the skid beside it, so that the flags
  // load with the beat under the same decision as the data. Counted at
  // each load instead, the count's compare lay behind out_ready (R38
  // placement: -153.7 ps at out_last_n through the count's four gates).
  always_ff @(posedge clk) begin
    if (!output_rst_n) begin
      arrive_beat <= 6'd0;
    end else if (arrive) begin
      arrive_beat <= arrive_beat + 6'd1;
    end
  end

  for (genvar entry = 0; entry < SKID; entry++) begin : gen_tag
    always_ff @(posedge clk) begin
      if (arrive & skid_write[entry]) begin
        skid_first[entry] <= arrive_beat == 6'd0;
        skid_last[entry]  <= arrive_beat == 6'd63;
      end
    end
  end

  assign next_first = skid_empty ? (arrive_beat == 6'd0)  : |(skid_read & skid_first);
  assign next_last  = skid_empty ? (arrive_beat == 6'd63) : |(skid_read & skid_last);

  // Pointers and pin flags, held inverted behind the load decision as in
  // the slices
  always_ff @(posedge clk) begin
    if (!output_rst_n) begin
      skid_write <= SKID'(1);
    end else if (arrive) begin
      skid_write <= {skid_write[SKID-2:0], skid_write[SKID-1]};
    end
  end

  dcmp_ready_hold #(.WIDTH(SKID + 3)) u_control (
    .load        (pin_load),
    .load_n      (pin_load_n),
    .next_word   (output_rst_n ? {next_last, next_first, skid_empty | (~arrive & skid_match), skid_turn} : {3'b001, SKID'(1)}),
    .word        (output_rst_n ? {out_last, out_first, ~arrive & skid_empty, skid_read}              : {3'b001, SKID'(1)}),
    .word_next_n (control_next_n)
  );

  dcmp_ready_valid u_valid (
    .out_ready    (out_ready),
    .valid_held_n (~(output_rst_n & out_valid)),
    .word_ready_n (~(output_rst_n & (arrive | ~skid_empty))),
    .valid_next_n (out_valid_next_n)
  );

  always_ff @(posedge clk) begin
    control_n   <= control_next_n;
    out_valid_n <= out_valid_next_n;
  end

  assign skid_read   = ~control_n[SKID-1:0];
  assign skid_empty  = ~control_n[SKID];
  assign out_first_n = control_n[SKID+1];
  assign out_last_n  = control_n[SKID+2];

  always_ff @(posedge clk) begin
    event_chunk_out <= transfer & out_last;
  end

  assign out_valid = ~out_valid_n;
  assign out_first = ~out_first_n;
  assign out_last  = ~out_last_n;

endmodule
