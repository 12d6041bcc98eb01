// ============================================================================
// dcmp_dispatch.sv
// Input framing, ring writes and descriptor credits
// ============================================================================

module dcmp_dispatch (
  input  logic                clk,
  input  logic                rst_sync_n,
  input  logic                scan_en,
  input  logic                in_valid,
  output logic                in_ready,
  input  logic                in_first,
  input  logic                in_last,
  input  logic [1023:0]       in_data,
  input  logic                pause,
  output logic [7:0]          ring_wen,
  output logic [7:0][6:0]     ring_waddr,
  output logic [7:0][127:0]   ring_wdata,
  input  logic [7:0][7:0]     ring_rptr,
  output logic [7:0]          chk_valid,
  output logic [7:0][6:0]     chk_base,
  output logic [7:0][7:0]     chk_len,
  input  logic [7:0]          chk_done,
  input  logic [7:0][2:0]     sts_error,
  output logic                event_dropped,
  output logic                event_header_error,
  output logic                event_frame_error,
  output logic                event_commit,
  output logic                chunk_open,
  output logic [7:0]          tile_done,
  output logic [7:0][2:0]     tile_error
);

  localparam int         TILES      = 8;
  localparam logic [7:0] LEN_MIN    = 8'd42;
  localparam logic [7:0] LEN_MAX    = 8'd128;
  localparam int         SLICE_BITS = 32;
  localparam int         SLICES     = 1024 / SLICE_BITS;

  // --------------------------------------------------------------------------
  // Reset copies
  // --------------------------------------------------------------------------

  // The control in the west margin, each column's transport registers and
  // each column's registers at its ring load their own copy of the reset's
  // last stage from the synchronizer in the middle of the spine, so that no
  // reset net crosses the die in the cycle that it acts (R24). The copies are
  // kept, or synthesis merges them into one register again.
  logic rst_n;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_n <= rst_sync_n;
  end

  // --------------------------------------------------------------------------
  // Input skid at the west edge
  // --------------------------------------------------------------------------

  logic [1:0]         fill;
  logic               write_select;
  logic               read_select;
  logic               read_select_next;
  logic               take;
  logic               skid_valid;
  logic               skid_pop;
  logic               pop;
  logic [1:0]         entry_first;
  logic [1:0]         entry_last;
  logic [1:0]         entry_legal;
  logic [1:0][1023:0] entry_data;

  assign take = in_valid & in_ready;

  // Each entry is gated in slices of 32 data flops beside their pins, with
  // one more gate for the framing bits. The free entry under write_select
  // loads on every cycle with in_ready, valid or not, and only a taken beat
  // advances the pointer. So the gates follow registers alone, and the input
  // pins reach nothing but the entry flops.
  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    logic            load;
    logic            entry_clk;
    logic            first_q;
    logic            last_q;
    logic [1023:0]   data_q;
    logic [7:0][7:0] length;
    logic [7:0]      length_legal;

    assign load = in_ready & (write_select == 1'(entry));

    dcmp_clock_gate u_gate (
      .clk       (clk),
      .enable    (load | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      first_q <= in_first;
      last_q  <= in_last;
    end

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
        slice_q <= in_data[slice*SLICE_BITS +: SLICE_BITS];
      end

      assign data_q[slice*SLICE_BITS +: SLICE_BITS] = slice_q;
    end

    // Header check of the stored beat
    assign length = data_q[63:0];

    for (genvar tile = 0; tile < TILES; tile++) begin : gen_length
      assign length_legal[tile] = (length[tile] >= LEN_MIN) & (length[tile] <= LEN_MAX);
    end

    assign entry_first[entry] = first_q;
    assign entry_last[entry]  = last_q;
    assign entry_legal[entry] = (&length_legal) & ~last_q;
    assign entry_data[entry]  = data_q;
  end

  assign skid_valid       = fill != 2'd0;
  assign read_select_next = read_select ^ skid_pop;

  // --------------------------------------------------------------------------
  // Head stage at the west edge
  // --------------------------------------------------------------------------

  logic          head_valid;
  logic          head_valid_next;
  logic          head_first;
  logic          head_last;
  logic          header_legal;
  logic [1023:0] head_data;

  // The head register takes the skid's oldest entry whenever it is empty or
  // its beat leaves, so the framing judges registered flags and every column
  // takes its word from a flop at the west edge.
  assign skid_pop        = skid_valid & (pop | ~head_valid);
  assign head_valid_next = skid_pop | (head_valid & ~pop);

  // The valid flag and the read pointer are kept apart from their copies in
  // the columns and slices, or synthesis merges each into one of them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= 1'b0;
    end else begin
      read_select <= read_select_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      head_first   <= entry_first[read_select];
      head_last    <= entry_last[read_select];
      header_legal <= entry_legal[read_select];
    end
  end

  // Each slice of 32 head flops has its own copy of the read pointer for its
  // multiplexer, so that no select net fans out to the whole word.
  //
  // The scan flops have QN only, so alternate stages of a copy chain are
  // stored inverted (_n) and each stage loads from the last one's QN without
  // an inverter. The head holds the inverted word.
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_head
    logic                  head_clk;
    logic                  head_select;
    logic [SLICE_BITS-1:0] head_n;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_select <= 1'b0;
      end else begin
        head_select <= read_select_next;
      end
    end

    dcmp_clock_gate u_gate (
      .clk       (clk),
      .enable    (skid_pop | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_n <= ~entry_data[head_select][slice*SLICE_BITS +: SLICE_BITS];
    end

    assign head_data[slice*SLICE_BITS +: SLICE_BITS] = ~head_n;
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  logic       in_chunk;
  logic       in_chunk_next;
  logic       pause_q;
  logic [7:0] tile_room;
  logic [7:0] tile_credit;
  logic [7:0] tile_last;
  logic       room_ok;
  logic       credit_ok;
  logic       final_beat;
  logic       drop;
  logic       header_error;
  logic       accept;
  logic       store;
  logic       discard;
  logic       commit;

  // Each tile keeps its own flags for room, credit and last word, and the
  // framing gathers them here from registers.
  assign room_ok    = &tile_room;
  assign credit_ok  = &tile_credit;
  assign final_beat = &tile_last;

  always_comb begin
    pop          = 1'b0;
    drop         = 1'b0;
    header_error = 1'b0;
    accept       = 1'b0;
    store        = 1'b0;
    discard      = 1'b0;
    if (head_valid) begin
      if (!in_chunk) begin
        if (!head_first) begin
          pop  = 1'b1;
          drop = 1'b1;
        end else if (!header_legal) begin
          pop          = 1'b1;
          drop         = 1'b1;
          header_error = 1'b1;
        end else if (credit_ok && !pause_q) begin
          pop    = 1'b1;
          accept = 1'b1;
        end
      end else begin
        // A header inside a chunk ends it here and stays at the head, so that
        // it is judged again as a header in state search on the next cycle.
        if (head_first) begin
          discard = 1'b1;
        end else if (head_last != final_beat) begin
          pop     = 1'b1;
          discard = 1'b1;
        end else if (room_ok) begin
          pop   = 1'b1;
          store = 1'b1;
        end
      end
    end
  end

  assign commit        = store & final_beat;
  assign in_chunk_next = accept | (in_chunk & ~discard & ~commit);

  // Skid pointers and ready
  logic [1:0] fill_bound;
  logic       last_waiting;
  logic       ready_next;

  // in_ready is set only where the skid keeps a free entry even if a beat is
  // taken in this cycle, so in_valid stays out of its cone. A pause closes
  // the port after every open cycle, and keeps it closed while the framing
  // is in search or a beat with in_last waits, because a beat taken in this
  // cycle is seen only in the next.
  assign fill_bound   = fill + {1'b0, in_ready} - {1'b0, skid_pop};
  assign last_waiting = (head_valid & head_last)
                      | ((fill == 2'd2) & (|entry_last))
                      | ((fill == 2'd1) & entry_last[read_select]);
  assign ready_next   = (fill_bound != 2'd2) & ~(pause_q & (in_ready | ~in_chunk_next | last_waiting));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill         <= 2'd0;
      write_select <= 1'b0;
      in_ready     <= 1'b0;
      in_chunk     <= 1'b0;
      pause_q      <= 1'b0;
    end else begin
      fill         <= fill + {1'b0, take} - {1'b0, skid_pop};
      write_select <= write_select ^ take;
      in_ready     <= ready_next;
      in_chunk     <= in_chunk_next;
      pause_q      <= pause;
    end
  end

  // --------------------------------------------------------------------------
  // Header registers
  // --------------------------------------------------------------------------

  logic            header_clk;
  logic [7:0][7:0] header_length;
  logic [7:0][7:0] chunk_length_n;
  logic [7:0][7:0] chunk_pointer_n;
  logic [7:0][7:0] chunk_pointer;
  logic [7:0][7:0] write_pointer;

  assign header_length = head_data[63:0];
  assign chunk_pointer = ~chunk_pointer_n;

  dcmp_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (accept | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    chunk_length_n  <= ~header_length;
    chunk_pointer_n <= ~write_pointer;
  end

  // --------------------------------------------------------------------------
  // Per-tile pointers, credits and column registers
  // --------------------------------------------------------------------------

  logic [7:0] need;
  logic       commit_q;

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile
    logic [7:0]   remaining;
    logic [7:0]   remaining_less;
    logic [7:0]   remaining_next;
    logic [7:0]   pointer_more;
    logic [7:0]   pointer_next;
    logic [7:0]   used_kept;
    logic [7:0]   used_more;
    logic [7:0]   used_rewound;
    logic         need_kept;
    logic         need_stored;
    logic         room_kept;
    logic         room_stored;
    logic         room_rewound;
    logic         room_next;
    logic         last_word_kept;
    logic         last_word_stored;
    logic [1:0]   credit;
    logic [1:0]   credit_kept;
    logic [1:0]   credit_taken;
    logic [1:0]   credit_returned;
    logic [1:0]   credit_next;
    logic [7:0]   rptr_column;
    logic [7:0]   rptr_local;
    logic         done_column;
    logic         done_local;
    logic [2:0]   error_column;
    logic         word_write;
    logic         head_held;
    logic         transport_rst_n;
    logic         transport_clk;
    logic         transport_write;
    logic [6:0]   transport_addr;
    logic [127:0] transport_data;
    logic         carry_clk;
    logic         carry_valid;
    logic [6:0]   carry_base;
    logic [7:0]   carry_length;
    logic         column_rst_n;
    logic         column_clk;
    logic         column_wen_n;
    logic [6:0]   column_addr_n;
    logic [127:0] column_data_n;
    logic         descriptor_clk;
    logic         descriptor_valid_n;
    logic [6:0]   descriptor_base_n;
    logic [7:0]   descriptor_length_n;

    // Pointer and space
    assign remaining_less = remaining - 8'd1;
    assign pointer_more   = write_pointer[tile] + 8'd1;
    assign used_kept      = write_pointer[tile] - rptr_local;
    assign used_more      = pointer_more - rptr_local;
    assign used_rewound   = chunk_pointer[tile] - rptr_local;

    assign need_kept        = remaining != 8'd0;
    assign need_stored      = need[tile] ? remaining_less != 8'd0 : need_kept;
    assign room_kept        = used_kept < 8'd128;
    assign room_stored      = need[tile] ? used_more < 8'd128 : room_kept;
    assign room_rewound     = used_rewound < 8'd128;
    assign last_word_kept   = remaining <= 8'd1;
    assign last_word_stored = need[tile] ? remaining_less <= 8'd1 : last_word_kept;

    assign word_write     = store & need[tile];
    assign remaining_next = accept ? header_length[tile] : word_write ? remaining_less : remaining;
    assign pointer_next   = discard ? chunk_pointer[tile] : word_write ? pointer_more : write_pointer[tile];

    // An accepted header is legal, so after it the tile needs a word and is
    // not on its last.
    assign room_next = accept  ? room_kept :
                       discard ? room_rewound | ~need_kept :
                       store   ? room_stored | ~need_stored :
                                 room_kept | ~need_kept;

    // Descriptor credits
    assign credit_kept     = credit + {1'b0, done_local};
    assign credit_taken    = credit_kept - 2'd1;
    assign credit_returned = credit_kept + 2'd1;
    assign credit_next     = accept ? credit_taken : discard ? credit_returned : credit_kept;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[tile] <= 8'd0;
        remaining           <= 8'd0;
        need[tile]          <= 1'b0;
        credit              <= 2'd3;
        tile_room[tile]     <= 1'b1;
        tile_credit[tile]   <= 1'b1;
        tile_last[tile]     <= 1'b0;
        rptr_local          <= 8'd0;
        done_local          <= 1'b0;
      end else begin
        write_pointer[tile] <= pointer_next;
        remaining           <= remaining_next;
        need[tile]          <= accept | (store ? need_stored : need_kept);
        credit              <= credit_next;
        tile_room[tile]     <= room_next;
        tile_credit[tile]   <= credit_next != 2'd0;
        tile_last[tile]     <= ~accept & (store ? last_word_stored : last_word_kept);
        rptr_local          <= rptr_column;
        done_local          <= done_column;
      end
    end

    // Head copy and reset copies of the column
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_held <= 1'b0;
      end else begin
        head_held <= head_valid_next;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      transport_rst_n <= rst_sync_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      column_rst_n <= rst_sync_n;
    end

    // Transport registers halfway to the ring
    // The word and address load whenever the head holds a beat, stored or
    // not, so the gate follows a register copy. Only transport_write marks a
    // word for the ring.
    dcmp_clock_gate u_transport_gate (
      .clk       (clk),
      .enable    (head_held | ~transport_rst_n),
      .scan_en   (scan_en),
      .gated_clk (transport_clk)
    );

    always_ff @(posedge transport_clk) begin
      transport_addr <= write_pointer[tile][6:0];
      transport_data <= head_data[128*tile +: 128];
    end

    always_ff @(posedge clk) begin
      if (!transport_rst_n) begin
        transport_write <= 1'b0;
      end else begin
        transport_write <= word_write;
      end
    end

    // Tile status beside the tile
    always_ff @(posedge clk) begin
      if (!column_rst_n) begin
        rptr_column  <= 8'd0;
        done_column  <= 1'b0;
        error_column <= 3'd0;
      end else begin
        rptr_column  <= ring_rptr[tile];
        done_column  <= chk_done[tile];
        error_column <= sts_error[tile];
      end
    end

    // Column register beside the ring, inverted
    dcmp_clock_gate u_column_gate (
      .clk       (clk),
      .enable    (transport_write | ~column_rst_n),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_addr_n <= ~transport_addr;
      column_data_n <= ~transport_data;
    end

    always_ff @(posedge clk) begin
      if (!column_rst_n) begin
        column_wen_n <= 1'b1;
      end else begin
        column_wen_n <= ~transport_write;
      end
    end

    // Descriptor carry halfway to the tile
    dcmp_clock_gate u_carry_gate (
      .clk       (clk),
      .enable    (commit_q | ~transport_rst_n),
      .scan_en   (scan_en),
      .gated_clk (carry_clk)
    );

    always_ff @(posedge carry_clk) begin
      carry_base   <= ~chunk_pointer_n[tile][6:0];
      carry_length <= ~chunk_length_n[tile];
    end

    always_ff @(posedge clk) begin
      if (!transport_rst_n) begin
        carry_valid <= 1'b0;
      end else begin
        carry_valid <= commit_q;
      end
    end

    // Descriptor after the final write, inverted
    dcmp_clock_gate u_descriptor_gate (
      .clk       (clk),
      .enable    (carry_valid | ~column_rst_n),
      .scan_en   (scan_en),
      .gated_clk (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      descriptor_base_n   <= ~carry_base;
      descriptor_length_n <= ~carry_length;
    end

    always_ff @(posedge clk) begin
      if (!column_rst_n) begin
        descriptor_valid_n <= 1'b1;
      end else begin
        descriptor_valid_n <= ~carry_valid;
      end
    end

    assign ring_wen[tile]   = ~column_wen_n;
    assign ring_waddr[tile] = ~column_addr_n;
    assign ring_wdata[tile] = ~column_data_n;
    assign chk_valid[tile]  = ~descriptor_valid_n;
    assign chk_base[tile]   = ~descriptor_base_n;
    assign chk_len[tile]    = ~descriptor_length_n;
    assign tile_done[tile]  = done_column;
    assign tile_error[tile] = error_column;
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_q           <= 1'b0;
      event_dropped      <= 1'b0;
      event_header_error <= 1'b0;
      event_frame_error  <= 1'b0;
    end else begin
      commit_q           <= commit;
      event_dropped      <= drop;
      event_header_error <= header_error;
      event_frame_error  <= discard;
    end
  end

  // A header that waits in the skid or the head, as behind PAUSE in state
  // search, keeps the chunk open for BUSY.
  logic header_waiting;

  assign header_waiting = (head_valid & head_first)
                        | ((fill == 2'd2) & (|entry_first))
                        | ((fill == 2'd1) & entry_first[read_select]);

  assign event_commit = commit_q;
  assign chunk_open   = in_chunk | header_waiting;

endmodule
