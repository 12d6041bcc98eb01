// ============================================================================
// dcmp_dispatch.sv
// Input framing, ring writes and descriptor credits
// ============================================================================

module dcmp_dispatch (
  input  logic                clk,
  input  logic                rst_n,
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

  localparam int         TILES   = 8;
  localparam logic [7:0] LEN_MIN = 8'd42;
  localparam logic [7:0] LEN_MAX = 8'd128;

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
  logic [1:0][1023:0]  entry_data;
  logic                head_valid;
  logic                head_first;
  logic                head_last;
  logic [1023:0]       head_data;

  assign take = in_valid & in_ready;

  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    logic          load;
    logic          entry_clk;
    logic          first_q;
    logic          last_q;
    logic [1023:0] data_q;

    assign load = take & (write_select == 1'(entry));

    dcmp_clock_gate u_gate (
      .clk       (clk),
      .enable    (load | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      first_q <= in_first;
      last_q  <= in_last;
      data_q  <= in_data;
    end

    assign entry_first[entry] = first_q;
    assign entry_last[entry]  = last_q;
    assign entry_data[entry]  = data_q;
  end

  assign head_valid = fill != 2'd0;
  assign head_first = entry_first[read_select];
  assign head_last  = entry_last[read_select];
  assign head_data  = entry_data[read_select];

  // --------------------------------------------------------------------------
  // Header check
  // --------------------------------------------------------------------------

  logic [7:0][7:0] header_length;
  logic [7:0]      length_legal;
  logic            header_legal;

  assign header_length = head_data[63:0];

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_length
    assign length_legal[tile] = (header_length[tile] >= LEN_MIN) & (header_length[tile] <= LEN_MAX);
  end

  assign header_legal = (&length_legal) & ~head_last;

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  logic       in_chunk;
  logic       in_chunk_next;
  logic       final_beat;
  logic       credit_ok;
  logic       pause_q;
  logic [7:0] need;
  logic [7:0] room;
  logic       room_ok;
  logic       drop;
  logic       header_error;
  logic       accept;
  logic       store;
  logic       discard;
  logic       commit;

  assign room_ok = &(room | ~need);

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

  assign fill_next       = fill + {1'b0, take} - {1'b0, pop};
  assign last_count_next = last_count + {1'b0, take & in_last} - {1'b0, pop & head_last};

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
      // Every beat with in_last leaves the framing in state search, so a
      // pause closes the port as soon as one is taken, ahead of the skid.
      in_ready     <= (fill_next != 2'd2) & ~(pause_q & (~in_chunk_next | (last_count_next != 2'd0)));
      in_chunk     <= in_chunk_next;
      pause_q      <= pause;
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

  logic [7:0] last_word_next;
  logic [7:0] credit_free_next;
  logic       commit_q;

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile
    logic [7:0]   remaining;
    logic [7:0]   remaining_next;
    logic [7:0]   pointer_next;
    logic [7:0]   used_next;
    logic [1:0]   credit;
    logic [1:0]   credit_next;
    logic [7:0]   rptr_column;
    logic [7:0]   rptr_local;
    logic         done_column;
    logic         done_local;
    logic [2:0]   error_column;
    logic         word_write;
    logic         column_clk;
    logic         column_wen;
    logic [6:0]   column_addr;
    logic [127:0] column_data;
    logic         descriptor_clk;
    logic         descriptor_valid;
    logic [6:0]   descriptor_base;
    logic [7:0]   descriptor_length;

    // Pointer and space
    assign word_write     = store & need[tile];
    assign remaining_next = accept ? header_length[tile] : remaining - {7'd0, word_write};
    assign pointer_next   = discard ? chunk_pointer[tile] : write_pointer[tile] + {7'd0, word_write};
    assign used_next      = pointer_next - rptr_local;

    assign last_word_next[tile] = remaining_next <= 8'd1;

    // Descriptor credits
    assign credit_next = credit - {1'b0, accept} + {1'b0, discard} + {1'b0, done_local};

    assign credit_free_next[tile] = credit_next != 2'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[tile] <= 8'd0;
        remaining           <= 8'd0;
        need[tile]          <= 1'b0;
        room[tile]          <= 1'b1;
        credit              <= 2'd3;
        rptr_column         <= 8'd0;
        rptr_local          <= 8'd0;
        done_column         <= 1'b0;
        done_local          <= 1'b0;
        error_column        <= 3'd0;
      end else begin
        write_pointer[tile] <= pointer_next;
        remaining           <= remaining_next;
        need[tile]          <= remaining_next != 8'd0;
        room[tile]          <= used_next < 8'd128;
        credit              <= credit_next;
        rptr_column         <= ring_rptr[tile];
        rptr_local          <= rptr_column;
        done_column         <= chk_done[tile];
        done_local          <= done_column;
        error_column        <= sts_error[tile];
      end
    end

    // Column register beside the ring
    dcmp_clock_gate u_column_gate (
      .clk       (clk),
      .enable    (word_write | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_addr <= write_pointer[tile][6:0];
      column_data <= head_data[128*tile +: 128];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_wen <= 1'b0;
      end else begin
        column_wen <= word_write;
      end
    end

    // Descriptor after the final write
    dcmp_clock_gate u_descriptor_gate (
      .clk       (clk),
      .enable    (commit_q | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      descriptor_base   <= chunk_pointer[tile][6:0];
      descriptor_length <= chunk_length[tile];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_beat         <= 1'b0;
      credit_ok          <= 1'b1;
      commit_q           <= 1'b0;
      event_dropped      <= 1'b0;
      event_header_error <= 1'b0;
      event_frame_error  <= 1'b0;
    end else begin
      final_beat         <= &last_word_next;
      credit_ok          <= &credit_free_next;
      commit_q           <= commit;
      event_dropped      <= drop;
      event_header_error <= header_error;
      event_frame_error  <= discard;
    end
  end

  assign event_commit = commit_q;
  assign chunk_open   = in_chunk;

endmodule
