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

  // The control in the west margin and each column's registers at its ring
  // load their own copy of the reset's last stage from the synchronizer in
  // the middle of the spine, so that no reset net crosses the die in the
  // cycle that it acts (R24). The copies are kept, or synthesis merges them
  // into one register again.
  logic rst_n;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_n <= rst_sync_n;
  end

  // --------------------------------------------------------------------------
  // Header check on arrival
  // --------------------------------------------------------------------------

  logic [7:0][7:0] in_length;
  logic [7:0]      length_legal;

  assign in_length = in_data[63:0];

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_length
    assign length_legal[tile] = (in_length[tile] >= LEN_MIN) & (in_length[tile] <= LEN_MAX);
  end

  // --------------------------------------------------------------------------
  // Input skid at the west edge
  // --------------------------------------------------------------------------

  logic [1:0]          fill;
  logic [1:0]          fill_next;
  logic                write_select;
  logic                read_select;
  logic                take;
  logic                pop;
  logic [1:0]          entry_first;
  logic [1:0]          entry_last;
  logic [1:0][7:0]     entry_legal;
  logic [1:0][1023:0]  entry_data;
  logic                head_valid;
  logic                head_first;
  logic                head_last;
  logic [7:0]          head_length_legal;
  logic                header_legal;
  logic [1023:0]       head_data;
  logic [7:0][7:0]     header_length;

  assign take = in_valid & in_ready;

  // Each entry is gated in slices of 32 data flops beside their pins, with
  // one more gate for the framing bits. The free entry under write_select
  // loads on every cycle with in_ready, valid or not, and only a taken beat
  // advances the pointer. So the gates follow registers alone: gated on
  // in_valid, they missed setup at the gate once the tree was built.
  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    logic          load;
    logic          entry_clk;
    logic          first_q;
    logic          last_q;
    logic [7:0]    legal_q;
    logic [1023:0] data_q;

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
      legal_q <= length_legal;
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

    assign entry_first[entry] = first_q;
    assign entry_last[entry]  = last_q;
    assign entry_legal[entry] = legal_q;
    assign entry_data[entry]  = data_q;
  end

  assign head_valid    = fill != 2'd0;
  assign header_legal  = (&head_length_legal) & ~head_last;
  assign head_data     = entry_data[read_select];
  assign header_length = head_data[63:0];

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  logic       in_chunk;
  logic       in_chunk_next;
  logic       final_beat;
  logic       credit_ok;
  logic       pause_q;
  logic [7:0] need;
  logic       room_ok;
  logic       drop;
  logic       header_error;
  logic       accept;
  logic       store;
  logic       discard;
  logic       commit;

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
  logic [1:0] last_count;
  logic [1:0] last_count_next;
  logic [1:0] fill_kept;
  logic [1:0] fill_popped;
  logic [1:0] last_count_kept;
  logic [1:0] last_count_popped;
  logic       ready_kept;
  logic       ready_popped;

  assign fill_kept         = fill + {1'b0, take};
  assign fill_popped       = fill_kept - 2'd1;
  assign last_count_kept   = last_count + {1'b0, take & in_last};
  assign last_count_popped = last_count_kept - {1'b0, head_last};
  assign fill_next         = pop ? fill_popped : fill_kept;
  assign last_count_next   = pop ? last_count_popped : last_count_kept;

  // Every beat with in_last leaves the framing in state search, so a pause
  // closes the port as soon as one is taken, ahead of the skid.
  assign ready_kept   = (fill_kept != 2'd2) & ~(pause_q & (~in_chunk_next | (last_count_kept != 2'd0)));
  assign ready_popped = (fill_popped != 2'd2) & ~(pause_q & (~in_chunk_next | (last_count_popped != 2'd0)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill         <= 2'd0;
      last_count   <= 2'd0;
      write_select <= 1'b0;
      read_select  <= 1'b0;
      in_ready     <= 1'b0;
      in_chunk     <= 1'b0;
      pause_q      <= 1'b0;
    end else begin
      fill         <= fill_next;
      last_count   <= last_count_next;
      write_select <= write_select ^ take;
      read_select  <= read_select ^ pop;
      in_ready     <= pop ? ready_popped : ready_kept;
      in_chunk     <= in_chunk_next;
      pause_q      <= pause;
    end
  end

  // Head flags for the framing
  logic       head_moves;
  logic       following_first;
  logic       following_last;
  logic [7:0] following_legal;

  // The framing reads its own copies of the head entry's flags, so that
  // read_select drives only the data multiplexer. When the head leaves or the
  // skid is empty, the copies load the beat taken in this cycle, or else the
  // entry written last.
  assign head_moves      = pop | ~head_valid;
  assign following_first = take ? in_first     : entry_first[~write_select];
  assign following_last  = take ? in_last      : entry_last[~write_select];
  assign following_legal = take ? length_legal : entry_legal[~write_select];

  always_ff @(posedge clk) begin
    if (head_moves) begin
      head_first        <= following_first;
      head_last         <= following_last;
      head_length_legal <= following_legal;
    end
  end

  // --------------------------------------------------------------------------
  // Header registers
  // --------------------------------------------------------------------------

  logic            header_clk;
  logic [7:0][7:0] chunk_length;
  logic [7:0][7:0] chunk_pointer;
  logic [7:0][7:0] write_pointer;

  dcmp_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (accept | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    chunk_length  <= header_length;
    chunk_pointer <= write_pointer;
  end

  // --------------------------------------------------------------------------
  // Per-tile pointers, credits and column registers
  // --------------------------------------------------------------------------

  // Each tile forms its next state both for a stored beat and for none, and
  // the framing decision selects last.
  logic [7:0] need_kept;
  logic [7:0] need_stored;
  logic [7:0] room_kept;
  logic [7:0] room_stored;
  logic [7:0] room_rewound;
  logic [7:0] last_word_kept;
  logic [7:0] last_word_stored;
  logic [7:0] credit_free_kept;
  logic [7:0] credit_free_taken;
  logic [7:0] credit_free_returned;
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
    logic         column_rst_n;
    logic         column_clk;
    logic         column_wen;
    logic [6:0]   column_addr;
    logic [127:0] column_data;
    logic         descriptor_clk;
    logic         descriptor_valid;
    logic [6:0]   descriptor_base;
    logic [7:0]   descriptor_length;

    // Pointer and space
    assign remaining_less = remaining - 8'd1;
    assign pointer_more   = write_pointer[tile] + 8'd1;
    assign used_kept      = write_pointer[tile] - rptr_local;
    assign used_more      = pointer_more - rptr_local;
    assign used_rewound   = chunk_pointer[tile] - rptr_local;

    assign need_kept[tile]        = remaining != 8'd0;
    assign need_stored[tile]      = need[tile] ? remaining_less != 8'd0 : need_kept[tile];
    assign room_kept[tile]        = used_kept < 8'd128;
    assign room_stored[tile]      = need[tile] ? used_more < 8'd128 : room_kept[tile];
    assign room_rewound[tile]     = used_rewound < 8'd128;
    assign last_word_kept[tile]   = remaining <= 8'd1;
    assign last_word_stored[tile] = need[tile] ? remaining_less <= 8'd1 : last_word_kept[tile];

    assign word_write     = store & need[tile];
    assign remaining_next = accept ? header_length[tile] : word_write ? remaining_less : remaining;
    assign pointer_next   = discard ? chunk_pointer[tile] : word_write ? pointer_more : write_pointer[tile];

    // Descriptor credits
    assign credit_kept     = credit + {1'b0, done_local};
    assign credit_taken    = credit_kept - 2'd1;
    assign credit_returned = credit_kept + 2'd1;
    assign credit_next     = accept ? credit_taken : discard ? credit_returned : credit_kept;

    assign credit_free_kept[tile]     = credit_kept != 2'd0;
    assign credit_free_taken[tile]    = credit_taken != 2'd0;
    assign credit_free_returned[tile] = credit_returned != 2'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[tile] <= 8'd0;
        remaining           <= 8'd0;
        need[tile]          <= 1'b0;
        credit              <= 2'd3;
        rptr_local          <= 8'd0;
        done_local          <= 1'b0;
      end else begin
        write_pointer[tile] <= pointer_next;
        remaining           <= remaining_next;
        need[tile]          <= accept | (store ? need_stored[tile] : need_kept[tile]);
        credit              <= credit_next;
        rptr_local          <= rptr_column;
        done_local          <= done_column;
      end
    end

    // Column registers and their reset copy
    (* keep *)
    always_ff @(posedge clk) begin
      column_rst_n <= rst_sync_n;
    end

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

    // Column register beside the ring
    dcmp_clock_gate u_column_gate (
      .clk       (clk),
      .enable    (word_write | ~column_rst_n),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_addr <= write_pointer[tile][6:0];
      column_data <= head_data[128*tile +: 128];
    end

    always_ff @(posedge clk) begin
      if (!column_rst_n) begin
        column_wen <= 1'b0;
      end else begin
        column_wen <= word_write;
      end
    end

    // Descriptor after the final write
    dcmp_clock_gate u_descriptor_gate (
      .clk       (clk),
      .enable    (commit_q | ~column_rst_n),
      .scan_en   (scan_en),
      .gated_clk (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      descriptor_base   <= chunk_pointer[tile][6:0];
      descriptor_length <= chunk_length[tile];
    end

    always_ff @(posedge clk) begin
      if (!column_rst_n) begin
        descriptor_valid <= 1'b0;
      end else begin
        descriptor_valid <= commit_q;
      end
    end

    assign ring_wen[tile]   = column_wen;
    assign ring_waddr[tile] = column_addr;
    assign ring_wdata[tile] = column_data;
    assign chk_valid[tile]  = descriptor_valid;
    assign chk_base[tile]   = descriptor_base;
    assign chk_len[tile]    = descriptor_length;
    assign tile_done[tile]  = done_column;
    assign tile_error[tile] = error_column;
  end

  // --------------------------------------------------------------------------
  // Chunk flags and events
  // --------------------------------------------------------------------------

  logic room_ok_next;
  logic final_beat_next;
  logic credit_ok_next;

  // An accepted header is legal, so after it every tile needs a word and none
  // is on its last.
  assign room_ok_next = accept  ? &room_kept :
                        discard ? &(room_rewound | ~need_kept) :
                        store   ? &(room_stored | ~need_stored) :
                                  &(room_kept | ~need_kept);

  assign final_beat_next = ~accept & (store ? &last_word_stored : &last_word_kept);

  assign credit_ok_next = accept  ? &credit_free_taken :
                          discard ? &credit_free_returned :
                                    &credit_free_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_ok            <= 1'b1;
      final_beat         <= 1'b0;
      credit_ok          <= 1'b1;
      commit_q           <= 1'b0;
      event_dropped      <= 1'b0;
      event_header_error <= 1'b0;
      event_frame_error  <= 1'b0;
    end else begin
      room_ok            <= room_ok_next;
      final_beat         <= final_beat_next;
      credit_ok          <= credit_ok_next;
      commit_q           <= commit;
      event_dropped      <= drop;
      event_header_error <= header_error;
      event_frame_error  <= discard;
    end
  end

  assign event_commit = commit_q;
  assign chunk_open   = in_chunk;

endmodule
