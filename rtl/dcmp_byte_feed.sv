// ============================================================================
// dcmp_byte_feed.sv
// Ring read arbiter, raw-plane buffer and lane segment buffers
// ============================================================================

module dcmp_byte_feed
  import dcmp_tile_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Ring
  output logic                          ring_read,
  output logic [6:0]                    ring_address,
  output logic                          read_landing,
  input  logic [WORD_BITS-1:0]          read_data,
  output logic                          busy,

  // Raw plane
  input  logic                          raw_available,
  input  logic [6:0]                    raw_base,
  output logic                          raw_fetched,
  input  logic                          raw_pop,
  input  logic                          raw_half,
  output logic [63:0]                   raw_bytes,
  output logic                          raw_ready_next,

  // Header parser
  input  logic                          parse_request,
  input  logic [6:0]                    parse_address,
  output logic                          parse_grant,
  output logic                          parse_return,

  // Segment bounds and chunk changes
  input  logic                          info_valid,
  input  logic [1:0]                    info_sequence,
  input  logic [LANES-1:0][6:0]         info_start,
  input  logic [LANES-1:0][6:0]         info_count,
  input  logic [LANES-1:0]              segment_switch,
  input  logic                          chunk_end,
  input  logic [1:0]                    end_sequence,

  // Lane windows
  output logic [LANES-1:0][31:0]        piece,
  output logic [LANES-1:0]              piece_valid,
  output logic [LANES-1:0]              segment_end,
  output logic [LANES-1:0][63:0]        next_half,
  output logic [LANES-1:0]              next_valid,
  output logic [LANES-1:0]              next_ready,
  input  logic [LANES-1:0]              piece_take
);

  localparam logic [1:0] KIND_LANE   = 2'd0;
  localparam logic [1:0] KIND_RAW    = 2'd1;
  localparam logic [1:0] KIND_PARSER = 2'd2;
  localparam logic [1:0] KIND_FIRST  = 2'd3;
  // Twelve raw words take the read slots that go idle early in a chunk, while every other buffer
  // is full, so that the header reads and lead words near the change leave the raw buffer above
  // its low mark.
  localparam int         RAW_SLOTS   = 12;
  localparam logic [3:0] LAST_RAW    = 4'(RAW_SLOTS - 1);
  localparam logic [6:0] FIRST_RAW   = 7'd10;
  localparam logic [6:0] FAST_WORDS  = 7'd5;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic       second;
    logic [2:0] lane;
    logic [1:0] tag;
  } read_id_t;

  read_id_t issue;
  read_id_t flight1;
  read_id_t flight2;
  read_id_t landed;

  logic [LANES-1:0]        lane_request;
  logic [LANES-1:0]        lane_urgent;
  logic [LANES-1:0]        lane_first_class;
  logic [LANES-1:0]        lane_second_class;
  logic [LANES-1:0]        lane_current;
  logic [LANES-1:0]        class_low;
  logic [LANES-1:0]        class_current;
  logic [LANES-1:0]        lane_grant;
  logic [LANES-1:0][6:0]   fetch_address;
  logic [LANES-1:0][1:0]   fetch_tag;
  logic [LANES-1:0]        request_first;
  logic [LANES-1:0]        request_second;
  logic [LANES-1:0][6:0]   request_address;
  logic [LANES-1:0][1:0]   request_tag;

  logic                    raw_request;
  logic                    raw_grant;
  logic                    raw_low;
  logic [3:0]              raw_fill;
  logic [3:0]              raw_count;
  logic [3:0]              raw_read;
  logic [3:0]              raw_write;
  logic [4:0]              raw_word;
  logic                    raw_arrive;

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  logic             lane_turn;
  logic [LANES-1:0] lane_pick;
  logic [LANES-1:0] lane_first;
  logic [6:0]       lane_address;
  logic [2:0]       lane_index;
  logic [1:0]       lane_tag;
  logic             lane_first_word;
  logic             lane_second_word;

  // The grant goes first to a raw buffer running low, then to a lane running low in its current
  // segment, other lanes in their current segment, the parser, a lane without the first word of
  // its next segment, one without the second, one with no other word of it, the raw buffer and
  // last the other lanes.
  assign raw_request    = raw_available & (raw_fill != 4'(RAW_SLOTS));
  assign raw_low        = raw_request & (raw_fill < 4'd3);
  assign class_low      = lane_urgent & lane_current;
  assign class_current  = lane_request & lane_current;
  assign raw_grant      = raw_low | (raw_request & ~parse_request & ~(|class_current) & ~(|lane_first_class) & ~(|lane_second_class) & ~(|lane_urgent));
  assign parse_grant    = parse_request & ~raw_low & ~(|class_current);
  assign lane_turn      = ~raw_grant & ~parse_grant;

  always_comb begin
    if (|class_low) begin
      lane_pick = class_low;
    end else if (|class_current) begin
      lane_pick = class_current;
    end else if (|lane_first_class) begin
      lane_pick = lane_first_class;
    end else if (|lane_second_class) begin
      lane_pick = lane_second_class;
    end else if (|lane_urgent) begin
      lane_pick = lane_urgent;
    end else begin
      lane_pick = lane_request;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_first[l] = lane_pick[l] & ~(|(lane_pick & LANES'((1 << l) - 1)));
    end
  end

  assign lane_grant = lane_turn ? lane_first : '0;

  always_comb begin
    lane_address    = '0;
    lane_index      = '0;
    lane_tag        = '0;
    lane_first_word = 1'b0;
    lane_second_word = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lane_address     = lane_address | ({7{lane_first[l]}} & request_address[l]);
      lane_index       = lane_index | ({3{lane_first[l]}} & 3'(l));
      lane_tag         = lane_tag | ({2{lane_first[l]}} & request_tag[l]);
      lane_first_word  = lane_first_word | (lane_first[l] & request_first[l]);
      lane_second_word = lane_second_word | (lane_first[l] & request_second[l]);
    end
  end

  always_comb begin
    issue.valid  = raw_grant | parse_grant | (|lane_grant);
    issue.lane   = lane_index;
    issue.tag    = lane_tag;
    issue.second = lane_turn & lane_second_word;
    if (raw_grant) begin
      issue.kind   = KIND_RAW;
      ring_address = raw_base + FIRST_RAW + {2'd0, raw_word};
    end else if (parse_grant) begin
      issue.kind   = KIND_PARSER;
      ring_address = parse_address;
    end else begin
      issue.kind   = lane_first_word ? KIND_FIRST : KIND_LANE;
      ring_address = lane_address;
    end
  end

  assign ring_read = issue.valid;

  // ==========================================================================
  // Reads in flight
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight1.valid <= 1'b0;
      flight2.valid <= 1'b0;
      landed.valid  <= 1'b0;
    end else begin
      flight1.valid <= issue.valid;
      flight2.valid <= flight1.valid;
      landed.valid  <= flight2.valid;
    end
  end

  always_ff @(posedge clk) begin
    flight1.kind   <= issue.kind;
    flight1.second <= issue.second;
    flight1.lane   <= issue.lane;
    flight1.tag    <= issue.tag;
    flight2.kind   <= flight1.kind;
    flight2.second <= flight1.second;
    flight2.lane   <= flight1.lane;
    flight2.tag    <= flight1.tag;
    landed.kind    <= flight2.kind;
    landed.second  <= flight2.second;
    landed.lane    <= flight2.lane;
    landed.tag     <= flight2.tag;
  end

  assign read_landing = flight2.valid;
  assign busy         = flight1.valid | flight2.valid | landed.valid;
  assign parse_return = landed.valid & (landed.kind == KIND_PARSER);
  assign raw_arrive   = landed.valid & (landed.kind == KIND_RAW);

  // ==========================================================================
  // Raw-plane buffer
  // ==========================================================================

  logic [RAW_SLOTS-1:0]                raw_clk;
  logic [RAW_SLOTS-1:0][WORD_BITS-1:0] raw_slot;
  logic [3:0]                          raw_count_next;

  for (genvar j = 0; j < RAW_SLOTS; j++) begin : g_raw_slot
    logic [WORD_BITS-1:0] word;

    dcmp_clock_gate u_raw_gate (
      .clk       (clk),
      .enable    ((raw_arrive & (raw_write == 4'(j))) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (raw_clk[j])
    );

    always_ff @(posedge raw_clk[j]) begin
      word <= read_data;
    end

    assign raw_slot[j] = word;
  end

  assign raw_count_next = raw_count + {3'd0, raw_arrive} - {3'd0, raw_pop};
  assign raw_ready_next = raw_count_next != 4'd0;
  assign raw_fetched    = raw_grant & (raw_word == 5'd31);
  assign raw_bytes      = raw_slot[raw_read][64*raw_half +: 64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_fill  <= '0;
      raw_count <= '0;
      raw_read  <= '0;
      raw_write <= '0;
      raw_word  <= '0;
    end else begin
      raw_fill  <= raw_fill + {3'd0, raw_grant} - {3'd0, raw_pop};
      raw_count <= raw_count_next;
      if (raw_arrive) begin
        raw_write <= (raw_write == LAST_RAW) ? 4'd0 : raw_write + 4'd1;
      end
      if (raw_pop) begin
        raw_read <= (raw_read == LAST_RAW) ? 4'd0 : raw_read + 4'd1;
      end
      if (raw_grant) begin
        raw_word <= raw_word + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Lane segment buffers
  // ==========================================================================

  // Fetches of a finished chunk stop a cycle after its last step. The last read they can still
  // issue reaches the pins before the release of the chunk's words does.
  logic       chunk_ended;
  logic [1:0] ended_sequence;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_ended <= 1'b0;
    end else begin
      chunk_ended <= chunk_end;
    end
  end

  always_ff @(posedge clk) begin
    ended_sequence <= end_sequence;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [6:0]                  remaining;
    logic [1:0]                  pending;
    logic [1:0]                  slot_valid;
    logic [1:0][1:0]             slot_tag;
    logic [1:0][WORD_BITS-1:0]   slot_data;
    logic [1:0]                  slot_clk;
    logic                        read_slot;
    logic                        write_slot;
    logic [1:0]                  piece_index;
    logic [6:0]                  words_left;
    logic [6:0]                  words_left_minus;
    logic                        piece_last;
    logic [1:0]                  window_tag;
    logic [1:0]                  new_tag;
    logic [2:0]                  level;
    logic                        fetch_ahead;
    logic                        fast;
    logic                        pieces_low;
    logic                        running_low;
    logic                        request_flag;
    logic                        urgent_flag;
    logic                        current_flag;
    logic                        settle;
    logic                        arrive;
    logic                        keep;
    logic                        load;
    logic                        abort;
    logic                        word_done;
    logic                        head_new;
    logic                        second_new;
    logic                        next_held;
    logic                        head_current;
    logic                        second_current;
    logic                        ahead_current;
    logic                        fetch_current;
    logic                        fetch_later;
    logic                        later_taken;
    logic                        ring_grant;
    logic                        first_grant;
    logic                        first_arrive;
    logic                        first_want;
    logic                        first_flag;
    logic                        first_pending;
    logic                        first_valid;
    logic                        first_asked;
    logic                        second_grant;
    logic                        second_arrive;
    logic                        second_want;
    logic                        second_flag;
    logic                        second_pending;
    logic                        second_valid;
    logic                        copy;
    logic                        catch;
    logic                        place;
    logic                        place_slot;
    logic                        copy_slot;
    logic                        owed;
    logic                        owed_start;
    logic                        owed_request;
    logic                        upper_active;
    logic [1:0]                  first_tag;
    logic [1:0]                  second_tag;
    logic [1:0]                  first_request_tag;
    logic [6:0]                  first_address;
    logic [6:0]                  second_address;
    logic [WORD_BITS-1:0]        first_data;
    logic [WORD_BITS-1:0]        second_data;
    logic [WORD_BITS/2-1:0]      upper_data;
    logic                        first_clk;
    logic                        second_clk;
    logic                        upper_clk;

    // Request source, the lead words of the next segment unless the current segment asks, and a
    // second word still owed to the current segment before anything else
    assign owed_request       = owed & second_flag;
    assign request_first[l]   = (first_flag | second_flag) & (owed_request | ~(request_flag & current_flag));
    assign request_second[l]  = request_first[l] & ~first_flag;
    assign request_address[l] = request_first[l] ? (first_flag ? first_address : second_address) : fetch_address[l];
    assign request_tag[l]     = request_first[l] ? first_request_tag : fetch_tag[l];
    assign ring_grant         = lane_grant[l] & ~request_first[l];
    assign first_grant        = lane_grant[l] & request_first[l] & ~request_second[l];
    assign second_grant       = lane_grant[l] & request_second[l];

    // Fetch pointer of the two-word buffer, which holds a segment from its third word on
    assign load  = info_valid & (fetch_tag[l] != info_sequence) & ((remaining == 7'd0) | segment_switch[l]);
    assign abort = chunk_ended & (fetch_tag[l] == ended_sequence);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        remaining    <= '0;
        fetch_tag[l] <= 2'd3;
      end else if (load) begin
        fetch_address[l] <= info_start[l] + 7'd2;
        remaining        <= (info_count[l] < 7'd2) ? 7'd0 : info_count[l] - 7'd2;
        fetch_tag[l]     <= info_sequence;
      end else if (abort) begin
        remaining <= '0;
      end else if (ring_grant) begin
        fetch_address[l] <= fetch_address[l] + 7'd1;
        remaining        <= remaining - 7'd1;
      end
    end

    // Requests are registered. A flag is a cycle old, so it rests for a cycle after a grant or a
    // change of segment, and a buffer that has drained since only asks a cycle later.
    assign level          = {2'd0, slot_valid[0]} + {2'd0, slot_valid[1]} + {1'b0, pending} + {2'd0, owed};
    assign fetch_ahead    = (|(slot_valid & {slot_tag[1] == fetch_tag[l], slot_tag[0] == fetch_tag[l]})) | (pending != 2'd0);
    assign head_current   = slot_valid[read_slot] & (slot_tag[read_slot] == window_tag);
    assign second_current = slot_valid[~read_slot] & (slot_tag[~read_slot] == window_tag);
    assign ahead_current  = upper_active ? head_current : second_current;
    assign fetch_current  = fetch_tag[l] == (segment_switch[l] ? new_tag : window_tag);
    assign fetch_later    = fetch_tag[l] != window_tag;

    // A lane runs low when its one word ahead is down to its last piece, or to its last two in a
    // segment of five words or more. Such a segment averages 10 bits a step or more and can take
    // 23 bits a cycle, so it asks while two pieces and the window still cover the wait for a word.
    assign pieces_low  = fast ? piece_index[1] : (&piece_index);
    assign running_low = (fetch_tag[l] == window_tag) & (pending == 2'd0) & ~ahead_current & piece_valid[l] & pieces_low;

    // The first two words of the next segment are fetched into registers of their own as soon as
    // the parser has published the segment's bounds, so that neither the words of the current
    // segment nor its unread tail can hold them back at the change of segment. The change moves
    // the first word's upper half aside and the second word into the buffer, which frees both
    // registers for the segment after. Only the first word holds the change. A second word that
    // has not arrived by then is owed, asked for first, and written to its slot on arrival.
    assign first_asked = first_pending | (first_valid & (first_tag == info_sequence));
    assign first_want  = info_valid & (info_count[l] != 7'd0) & (info_sequence != window_tag) & ~first_asked & ~owed;
    assign second_want = (info_valid & (info_count[l] > 7'd1) & (info_sequence != window_tag) & first_asked
                          & ~second_pending & ~(second_valid & (second_tag == info_sequence)) & ~owed)
                       | (owed & ~second_pending & ~catch);

    // Before the change the buffer takes at most one word of the next segment, so that a slot is
    // free for the second word at the change.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_flag <= 1'b0;
        urgent_flag  <= 1'b0;
        current_flag <= 1'b0;
        first_flag   <= 1'b0;
        second_flag  <= 1'b0;
        settle       <= 1'b0;
        later_taken  <= 1'b0;
      end else begin
        request_flag <= (remaining != 7'd0) & (level < 3'd2) & ~(fetch_later & later_taken) & ~segment_switch[l];
        urgent_flag  <= ~fetch_ahead | running_low;
        current_flag <= fetch_current;
        first_flag   <= first_want;
        second_flag  <= second_want;
        settle       <= lane_grant[l] | load | abort;
        if (segment_switch[l]) begin
          later_taken <= 1'b0;
        end else if (ring_grant & fetch_later) begin
          later_taken <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!owed) begin
        first_address     <= info_start[l];
        second_address    <= info_start[l] + 7'd1;
        first_request_tag <= info_sequence;
      end
    end

    assign lane_request[l]     = (request_flag | first_flag | second_flag) & ~settle;
    assign lane_first_class[l]  = lane_request[l] & request_first[l] & ~request_second[l];
    assign lane_second_class[l] = lane_request[l] & request_second[l] & ~owed_request;
    assign lane_urgent[l]       = lane_request[l] & ((~request_first[l] & urgent_flag) | owed_request);
    assign lane_current[l]      = (current_flag & request_flag) | owed_request;

    // Arrivals, dropping words of a segment left behind. A word lands in the free slot even when
    // dropped, so the slot's gate waits for no decision, and only a kept word becomes valid.
    assign arrive        = landed.valid & (landed.kind == KIND_LANE) & (landed.lane == 3'(l));
    assign first_arrive  = landed.valid & (landed.kind == KIND_FIRST) & (landed.lane == 3'(l)) & ~landed.second;
    assign second_arrive = landed.valid & (landed.kind == KIND_FIRST) & (landed.lane == 3'(l)) & landed.second;
    assign keep          = arrive & (landed.tag != (segment_switch[l] ? window_tag : window_tag - 2'd1));

    // The second word goes to the slot that an arrival cannot take. With a word of the new segment
    // held, nothing is in flight and the write slot is free, otherwise the other one is. The window
    // reads that slot after the upper half, so an owed word lands in the read slot.
    assign next_held  = head_new | second_new;
    assign copy       = segment_switch[l] & second_valid & (second_tag == new_tag);
    assign catch      = second_arrive & ((segment_switch[l] & (landed.tag == new_tag)) | (owed & (landed.tag == window_tag)));
    assign place      = copy | catch;
    assign copy_slot  = next_held ? write_slot : ~write_slot;
    assign place_slot = segment_switch[l] ? copy_slot : read_slot;
    assign owed_start = segment_switch[l] & (info_count[l] > 7'd1) & ~place;

    for (genvar j = 0; j < 2; j++) begin : g_slot
      logic [WORD_BITS-1:0] word;
      logic                 copy_here;

      assign copy_here = place & (place_slot == 1'(j));

      dcmp_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    ((arrive & (write_slot == 1'(j))) | copy_here | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (slot_clk[j])
      );

      always_ff @(posedge slot_clk[j]) begin
        word <= (copy_here & copy) ? second_data : read_data;
      end

      assign slot_data[j] = word;
    end

    // Lead words of the next segment, and the upper half of the current one's first
    dcmp_clock_gate u_first_gate (
      .clk       (clk),
      .enable    (first_arrive | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (first_clk)
    );

    always_ff @(posedge first_clk) begin
      first_data <= read_data;
    end

    dcmp_clock_gate u_second_gate (
      .clk       (clk),
      .enable    (second_arrive | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (second_clk)
    );

    always_ff @(posedge second_clk) begin
      second_data <= read_data;
    end

    dcmp_clock_gate u_upper_gate (
      .clk       (clk),
      .enable    ((segment_switch[l] & next_valid[l]) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (upper_clk)
    );

    always_ff @(posedge upper_clk) begin
      upper_data <= first_data[WORD_BITS-1:WORD_BITS/2];
    end

    always_ff @(posedge clk) begin
      if (first_arrive) begin
        first_tag <= landed.tag;
      end
      if (second_arrive) begin
        second_tag <= landed.tag;
      end
    end

    // Window side
    assign new_tag        = window_tag + 2'd1;
    assign head_new       = slot_valid[read_slot] & (slot_tag[read_slot] == new_tag);
    assign second_new     = slot_valid[~read_slot] & (slot_tag[~read_slot] == new_tag);
    assign next_valid[l]  = first_valid & (first_tag == new_tag);
    assign next_half[l]   = first_data[63:0];
    assign next_ready[l]  = next_valid[l] | (info_count[l] == 7'd0);
    assign piece_valid[l] = upper_active | head_current;
    assign piece[l]       = upper_active ? upper_data[32*piece_index[0] +: 32] : slot_data[read_slot][32*piece_index +: 32];
    assign segment_end[l] = words_left == 7'd0;
    assign word_done      = piece_take[l] & piece_last;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending          <= '0;
        slot_valid       <= '0;
        read_slot        <= 1'b0;
        write_slot       <= 1'b0;
        piece_index      <= '0;
        piece_last       <= 1'b0;
        words_left       <= '0;
        words_left_minus <= '0;
        window_tag       <= 2'd3;
        fast             <= 1'b0;
        first_pending    <= 1'b0;
        first_valid      <= 1'b0;
        second_pending   <= 1'b0;
        second_valid     <= 1'b0;
        owed             <= 1'b0;
        upper_active     <= 1'b0;
      end else begin
        pending        <= pending + {1'b0, ring_grant} - {1'b0, arrive};
        first_pending  <= (first_pending & ~first_arrive) | first_grant;
        second_pending <= (second_pending & ~second_arrive) | second_grant;

        if (first_arrive) begin
          first_valid <= 1'b1;
        end else if (segment_switch[l]) begin
          first_valid <= 1'b0;
        end

        if (second_arrive & ~catch) begin
          second_valid <= 1'b1;
        end else if (segment_switch[l]) begin
          second_valid <= 1'b0;
        end

        if (segment_switch[l]) begin
          owed <= owed_start;
        end else if (catch) begin
          owed <= 1'b0;
        end

        for (int j = 0; j < 2; j++) begin
          if ((keep & (write_slot == 1'(j))) | (place & (place_slot == 1'(j)))) begin
            slot_valid[j] <= 1'b1;
          end else if (segment_switch[l] & (slot_tag[j] == window_tag)) begin
            slot_valid[j] <= 1'b0;
          end else if (word_done & ~upper_active & (read_slot == 1'(j))) begin
            slot_valid[j] <= 1'b0;
          end
        end

        if (keep) begin
          write_slot <= ~write_slot;
        end

        // The window opens on the first word, its upper half follows, then the second word and
        // the rest of the segment from the two-word buffer.
        if (segment_switch[l]) begin
          window_tag       <= new_tag;
          words_left       <= info_count[l];
          fast             <= info_count[l] >= FAST_WORDS;
          words_left_minus <= info_count[l] - 7'd1;
          read_slot        <= copy_slot;
          upper_active     <= next_valid[l];
          piece_index      <= next_valid[l] ? 2'd2 : 2'd0;
          piece_last       <= 1'b0;
        end else if (piece_take[l]) begin
          piece_index <= piece_index + 2'd1;
          piece_last  <= piece_index == 2'd2;
          if (word_done) begin
            upper_active     <= 1'b0;
            read_slot        <= upper_active ? read_slot : ~read_slot;
            words_left       <= words_left_minus;
            words_left_minus <= words_left_minus - 7'd1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (keep) begin
        slot_tag[write_slot] <= landed.tag;
      end
      if (place) begin
        slot_tag[place_slot] <= segment_switch[l] ? new_tag : window_tag;
      end
    end
  end

endmodule
