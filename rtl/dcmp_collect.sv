// ============================================================================
// dcmp_collect.sv
// Per-tile output queues, rotation and output register
// ============================================================================

module dcmp_collect (
  input  logic              clk,
  input  logic              rst_n,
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

  logic                    pop;
  logic [TILES-1:0]        pushed;
  logic [TILES-1:0][127:0] head;

  // --------------------------------------------------------------------------
  // Queues beside the tile columns
  // --------------------------------------------------------------------------

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_queue
    logic [ENTRIES-1:0]        write_slot;
    logic [ENTRIES-1:0]        read_slot;
    logic                      push_q;
    logic                      pop_q;
    logic [ENTRIES-1:0][127:0] slot_data;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
      logic         entry_clk;
      logic [127:0] entry_data;

      dcmp_clock_gate u_gate (
        .clk       (clk),
        .enable    ((val_valid[tile] & write_slot[entry]) | ~rst_n),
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
      if (!rst_n) begin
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

    // Head word
    always_comb begin
      head[tile] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        head[tile] = head[tile] | ({128{read_slot[entry]}} & slot_data[entry]);
      end
    end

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
  // Output register and skid at the east edge
  // --------------------------------------------------------------------------

  logic                    main_valid;
  logic                    main_first;
  logic                    main_last;
  logic [TILES-1:0][127:0] main_data;
  logic                    skid_valid;
  logic                    skid_first;
  logic                    skid_last;
  logic                    main_load;
  logic                    skid_load;

  assign transfer  = main_valid & out_ready;
  assign main_load = (pop | skid_valid) & (~main_valid | out_ready);
  assign skid_load = pop & (skid_valid | (main_valid & ~out_ready));

  // Each group is gated in slices of 32 flops, so that every gate stands
  // beside its flops at the east edge. One gate for a whole group put the
  // gate 300 ps ahead of its flops, and its enable, which follows
  // out_ready, then missed setup at the gate.
  for (genvar group = 0; group < TILES; group++) begin : gen_group
    for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
      logic                   main_clk;
      logic                   skid_clk;
      logic [SLICE_BITS-1:0]  main_word;
      logic [SLICE_BITS-1:0]  skid_word;
      logic [SLICE_BITS-1:0]  incoming_word;

      assign incoming_word = incoming[group][slice*SLICE_BITS +: SLICE_BITS];

      dcmp_clock_gate u_main_gate (
        .clk       (clk),
        .enable    (main_load | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (main_clk)
      );

      dcmp_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (skid_load | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
      );

      always_ff @(posedge main_clk) begin
        main_word <= skid_valid ? skid_word : incoming_word;
      end

      always_ff @(posedge skid_clk) begin
        skid_word <= incoming_word;
      end

      assign main_data[group][slice*SLICE_BITS +: SLICE_BITS] = main_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid      <= 1'b0;
      main_first      <= 1'b0;
      main_last       <= 1'b0;
      skid_valid      <= 1'b0;
      skid_first      <= 1'b0;
      skid_last       <= 1'b0;
      event_chunk_out <= 1'b0;
    end else begin
      main_valid <= main_load | (main_valid & ~out_ready);
      skid_valid <= skid_load | (skid_valid & ~main_load);
      if (main_load) begin
        main_first <= skid_valid ? skid_first : (beat == 6'd0);
        main_last  <= skid_valid ? skid_last : (beat == 6'd63);
      end
      if (skid_load) begin
        skid_first <= beat == 6'd0;
        skid_last  <= beat == 6'd63;
      end
      event_chunk_out <= transfer & main_last;
    end
  end

  assign out_valid = main_valid;
  assign out_first = main_first;
  assign out_last  = main_last;
  assign out_data  = main_data;

endmodule
