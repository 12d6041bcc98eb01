// ============================================================================
// dcmp_collect.sv
// Per-tile output queues, rotation and output register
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
  localparam int SLICE_BITS = 32;
  localparam int SLICES     = 128 / SLICE_BITS;

  logic                    rst_n;
  logic                    pop;
  logic [TILES-1:0]        pushed;
  logic [TILES-1:0][127:0] head;

  // Reset copies
  //
  // Every queue and the control at the east end load their own copy of the
  // reset's last stage from the synchronizer in the middle of the spine.
  // With one register for the whole top, the reset crossed the die to its
  // loads in one cycle (R24: -192.9 ps at the queues' pointers). The copies
  // are kept, or synthesis merges them into one register again.
  (* keep *)
  always_ff @(posedge clk) begin
    rst_n <= rst_sync_n;
  end

  // --------------------------------------------------------------------------
  // Queues beside the tile columns
  // --------------------------------------------------------------------------

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_queue
    logic [ENTRIES-1:0]        write_slot;
    logic [ENTRIES-1:0]        read_slot;
    logic                      push_q;
    logic                      pop_q;
    logic [ENTRIES-1:0][127:0] slot_data;
    logic                      queue_rst_n;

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
        pop_q      <= 1'b0;
      end else begin
        if (val_valid[tile]) begin
          write_slot <= {write_slot[ENTRIES-2:0], write_slot[ENTRIES-1]};
        end
        if (pop) begin
          read_slot <= {read_slot[ENTRIES-2:0], read_slot[ENTRIES-1]};
        end
        push_q <= val_valid[tile];
        pop_q  <= pop;
      end
    end

    // Head word register
    //
    // The head word is a register beside the queue, so that the wire along
    // the spine starts at a flop. It takes the entry under the read slot
    // that follows, or the word written into that entry in this cycle. Both
    // choices are made ahead of pop, which comes last from the east end.
    logic [ENTRIES-1:0] read_after;
    logic [127:0]       move_entry;
    logic               write_stay;
    logic               write_move;
    logic [127:0]       stay_word;
    logic [127:0]       move_word;
    logic               head_clk;
    logic [127:0]       head_q;

    assign read_after = {read_slot[ENTRIES-2:0], read_slot[ENTRIES-1]};

    always_comb begin
      move_entry = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        move_entry = move_entry | ({128{read_after[entry]}} & slot_data[entry]);
      end
    end

    assign write_stay = val_valid[tile] & (|(write_slot & read_slot));
    assign write_move = val_valid[tile] & (|(write_slot & read_after));
    assign stay_word  = write_stay ? val_data[tile] : head_q;
    assign move_word  = write_move ? val_data[tile] : move_entry;

    dcmp_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (pop | val_valid[tile] | ~queue_rst_n),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_q <= pop ? move_word : stay_word;
    end

    assign head[tile] = head_q;

    assign val_credit[tile] = pop_q;
    assign pushed[tile]     = push_q;
  end

  // --------------------------------------------------------------------------
  // Pop control
  // --------------------------------------------------------------------------

  logic [TILES-1:0] nonempty;
  logic [1:0]       out_count;
  logic [1:0]       out_count_next;
  logic             out_room;
  logic [5:0]       beat;
  logic             transfer;

  // The queue heads are always on their way to the output, so a pop loads
  // the output register on the next edge and the queues advance with it.
  assign pop = (&nonempty) & out_room;

  // Queue fill as seen from here
  for (genvar tile = 0; tile < TILES; tile++) begin : gen_fill
    logic [2:0] occupancy;
    logic [2:0] occupancy_next;

    assign occupancy_next = occupancy + {2'd0, pushed[tile]} - {2'd0, pop};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupancy      <= 3'd0;
        nonempty[tile] <= 1'b0;
      end else begin
        occupancy      <= occupancy_next;
        nonempty[tile] <= occupancy_next != 3'd0;
      end
    end
  end

  // Output space and beat count
  assign out_count_next = out_count + {1'b0, pop} - {1'b0, transfer};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= 2'd0;
      out_room  <= 1'b0;
      beat      <= 6'd0;
    end else begin
      out_count <= out_count_next;
      out_room  <= ~out_count_next[1];
      beat      <= beat + {5'd0, pop};
    end
  end

  // --------------------------------------------------------------------------
  // Rotation
  // --------------------------------------------------------------------------

  logic [TILES-1:0][127:0] rotate_one;
  logic [TILES-1:0][127:0] rotate_two;
  logic [TILES-1:0][127:0] incoming;

  // Group g takes tile (g + k) & 7, in three steps of 1, 2 and 4 groups
  for (genvar group = 0; group < TILES; group++) begin : gen_rotate
    assign rotate_one[group] = beat[0] ? head[(group + 1) % TILES] : head[group];
    assign rotate_two[group] = beat[1] ? rotate_one[(group + 2) % TILES] : rotate_one[group];
    assign incoming[group]   = beat[2] ? rotate_two[(group + 4) % TILES] : rotate_two[group];
  end

  // --------------------------------------------------------------------------
  // Output register pair at the east edge
  // --------------------------------------------------------------------------

  // The two output registers are written in turn and read in turn through a
  // multiplexer at the pins. Their gates follow pop alone, which comes from
  // registers: with a main register and a skid, the main gate followed
  // out_ready and missed setup at the gate by 140 ps once the tree was built.
  logic                         output_valid;
  logic                         write_entry;
  logic [TILES*SLICES-1:0]      read_entry;
  logic [1:0]                   output_first;
  logic [1:0]                   output_last;
  logic [1:0][TILES-1:0][127:0] output_data;

  assign transfer = output_valid & out_ready;

  for (genvar entry = 0; entry < 2; entry++) begin : gen_output
    logic load;

    assign load = pop & (write_entry == 1'(entry));

    // Gated in slices of 32 flops, so that every gate stands beside its
    // flops at the east edge
    for (genvar group = 0; group < TILES; group++) begin : gen_group
      for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
        logic                  slice_clk;
        logic [SLICE_BITS-1:0] slice_q;

        dcmp_clock_gate u_gate (
          .clk       (clk),
          .enable    (load | ~rst_n),
          .scan_en   (scan_en),
          .gated_clk (slice_clk)
        );

        always_ff @(posedge slice_clk) begin
          slice_q <= incoming[group][slice*SLICE_BITS +: SLICE_BITS];
        end

        assign output_data[entry][group][slice*SLICE_BITS +: SLICE_BITS] = slice_q;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        output_first[entry] <= 1'b0;
        output_last[entry]  <= 1'b0;
      end else if (load) begin
        output_first[entry] <= beat == 6'd0;
        output_last[entry]  <= beat == 6'd63;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid    <= 1'b0;
      write_entry     <= 1'b0;
      read_entry      <= '0;
      event_chunk_out <= 1'b0;
    end else begin
      output_valid    <= out_count_next != 2'd0;
      write_entry     <= write_entry ^ pop;
      read_entry      <= read_entry ^ {(TILES*SLICES){transfer}};
      event_chunk_out <= transfer & out_last;
    end
  end

  // One copy of the read pointer a slice, each beside its 32 pins. With a
  // copy a group, its 128 multiplexers took three buffer levels and out_data
  // missed by 103 ps at placement (R24).
  for (genvar group = 0; group < TILES; group++) begin : gen_read
    for (genvar slice = 0; slice < SLICES; slice++) begin : gen_read_slice
      assign out_data[group*128 + slice*SLICE_BITS +: SLICE_BITS] =
        output_data[read_entry[group*SLICES + slice]][group][slice*SLICE_BITS +: SLICE_BITS];
    end
  end

  assign out_valid = output_valid;
  assign out_first = output_first[read_entry[0]];
  assign out_last  = output_last[read_entry[0]];

endmodule
