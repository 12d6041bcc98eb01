// ============================================================================
// dcmp_tb.sv
// Self-checking top-level bench of the decompressor
// ============================================================================

module dcmp_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int STIM_MAX   = 4096;
  localparam int EXPECT_MAX = 8192;
  localparam int CHUNK_MAX  = 64;
  localparam int OUTPUT_MAX = 256;
  localparam int BEATS      = 64;
  localparam int FAIL_LIMIT = 20;
  localparam int NO_LIMIT   = 32'h7fff_ffff;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_REG_STATUS = 8'h01;
  localparam logic [7:0] ADDR_CTRL       = 8'h04;
  localparam logic [7:0] ADDR_STATUS     = 8'h05;
  localparam logic [7:0] ADDR_CLEAR      = 8'h06;
  localparam logic [7:0] ADDR_CHUNKS_IN  = 8'h08;
  localparam logic [7:0] ADDR_CHUNKS_OUT = 8'h09;
  localparam logic [7:0] ADDR_DROPPED    = 8'h0A;
  localparam logic [7:0] ADDR_ERRORS     = 8'h0B;

  localparam logic [31:0] ID_VALUE    = 32'h4443_0801;
  localparam logic [31:0] HDR_ERR     = 32'h0000_0001;
  localparam logic [31:0] FRAME_ERR   = 32'h0000_0002;
  localparam logic [31:0] TILE_ERR    = 32'h0000_0004;
  localparam logic [31:0] LANE_ERR    = 32'h0000_0008;
  localparam logic [31:0] STATE_ERR   = 32'h0000_0010;
  localparam logic [31:0] TILE_BITS   = 32'h0000_001c;
  localparam logic [31:0] ERROR_BITS  = 32'h0000_001f;
  localparam logic [31:0] BUSY        = 32'h0000_0100;
  localparam logic [31:0] STATUS_MASK = 32'h0000_011f;
  localparam logic [31:0] BIT0_MASK   = 32'h0000_0001;
  localparam logic [31:0] FULL_MASK   = 32'hffff_ffff;
  localparam logic [31:0] NO_CHUNK    = 32'hffff_ffff;

  localparam int REG_DOMAIN_CYCLES  = 2;
  localparam int CORE_DOMAIN_CYCLES = 8;
  localparam int RESET_EDGES        = 3;
  localparam int RESET_HOLD         = 9;

  localparam int          SUB_WORDS     = 128;
  localparam int          SEGMENT_START = 42;
  localparam int unsigned STATE_LOW     = 32'h0001_0000;
  localparam int          RANGE_QUIET   = 0;
  localparam int          RANGE_ONE     = 14;
  localparam int          RANGE_RARE    = 15;

  localparam int LANE_QUIET       = 0;
  localparam int LANE_SPARSE      = 1;
  localparam int LANE_DENSE       = 2;
  localparam int LANE_HEAVY       = 3;
  localparam int DAMAGE_NONE      = 0;
  localparam int DAMAGE_NO_BYTE   = 1;
  localparam int DAMAGE_ONE_BYTE  = 2;
  localparam int DAMAGE_TWO_BYTES = 3;
  localparam int STYLE_DAMAGE     = 0;
  localparam int STYLE_DENSE      = 1;
  localparam int STYLE_GAPS       = 2;
  localparam int STYLE_QUIET      = 3;
  localparam int STYLE_HEAVY      = 4;
  localparam int STYLE_SINGLE     = 5;
  localparam int STYLE_LIGHT      = 6;
  localparam int SWEEP_PAIRS      = 12;
  localparam int SWEEP_STEP       = 4;
  localparam int LONG_CHUNKS      = 12;
  localparam int GAP_CHUNKS       = 20;
  localparam int DAMAGE_CHUNKS    = 192;
  localparam int RESET_POINTS     = 4;
  localparam int RESET_STEP       = 5;
  localparam int CORE_RESET_MIN   = 8;
  localparam int PORT_RESET_CYCLES = 150000;
  localparam int HELD_REG_CYCLES  = 12;
  localparam int STATUS_DELAYS    = 6;
  localparam int REG_RATIO        = 12;
  localparam int PAUSE_FIRST      = 8;
  localparam int PAUSE_LAST       = 60;
  localparam int RATE_EDGE_CHUNKS = 4;
  localparam int RATE_CASES       = 7;
  localparam int RATE_STIM_MAX    = 1600;

  localparam string RATE_CASE [RATE_CASES] = '{"rate_busy", "rate_tail", "rate_unread", "rate_refill",
                                                "rate_head", "rate_solo", "rate_pair"};

  localparam int GAP_PATTERN [14] = '{LANE_DENSE, LANE_QUIET, LANE_DENSE, LANE_QUIET, LANE_QUIET,
                                      LANE_DENSE, LANE_QUIET, LANE_QUIET, LANE_QUIET,
                                      LANE_DENSE, LANE_QUIET, LANE_QUIET, LANE_QUIET, LANE_QUIET};

  localparam real REG_PERIOD_NS  = 10.0;
  localparam real REG_OFFSET_NS  = 3.3;
  localparam real SCAN_STEP_NS   = 2.5;

  typedef struct packed {
    logic          first;
    logic          last;
    logic [1023:0] data;
  } beat_t;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic          clk_core   = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          clk_reg    = 1'b0;
  logic          rst_reg_n  = 1'b0;

  logic          in_valid   = 1'b0;
  logic          in_ready;
  logic          in_first   = 1'b0;
  logic          in_last    = 1'b0;
  logic [1023:0] in_data    = '0;

  logic          out_valid;
  logic          out_ready  = 1'b0;
  logic          out_first;
  logic          out_last;
  logic [1023:0] out_data;

  logic          reg_req    = 1'b0;
  logic          reg_ack;
  logic          reg_we     = 1'b0;
  logic [7:0]    reg_addr   = '0;
  logic [31:0]   reg_wdata  = '0;
  logic [31:0]   reg_rdata;

  logic          test_mode  = 1'b0;
  logic          scan_en    = 1'b0;
  logic [3:0]    scan_clk   = '0;
  logic [31:0]   scan_in    = '0;
  logic [31:0]   scan_out;

  dcmp_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_first  (out_first),
    .out_last   (out_last),
    .out_data   (out_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_clk0  (scan_clk[0]),
    .scan_clk1  (scan_clk[1]),
    .scan_clk2  (scan_clk[2]),
    .scan_clk3  (scan_clk[3]),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns       = 0.833;
  real core_high_ns    = 0.417;
  real core_low_ns     = 0.416;
  bit  core_clock_on   = 1'b0;
  bit  reg_clock_on    = 1'b0;

  always begin
    wait (core_clock_on);
    #(core_low_ns);
    clk_core = 1'b1;
    #(core_high_ns);
    clk_core = 1'b0;
  end

  initial begin
    #(REG_OFFSET_NS);
    forever begin
      wait (reg_clock_on);
      clk_reg = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string         test_name          = "";
  int unsigned   seed               = 1;
  int            fail_count         = 0;
  int            cycle              = 0;
  int            run_start          = 0;
  bit            armed              = 1'b0;
  bit            finished           = 1'b0;
  int unsigned   random_state [5]   = '{32'h1, 32'h2, 32'h3, 32'h4, 32'h5};

  // case data
  logic [1027:0] stim_mem    [STIM_MAX];
  logic [1023:0] expect_mem  [EXPECT_MAX];
  logic [31:0]   chunk_mem   [4*CHUNK_MAX];
  logic [31:0]   summary_mem [7];
  int            stim_count         = 0;
  int            expect_count       = 0;
  int            chunk_count        = 0;
  logic [31:0]   case_status        = '0;
  int            case_chunks_in     = 0;
  int            case_dropped       = 0;
  int            case_errors        = 0;
  int            entry_header     [CHUNK_MAX];
  int            entry_span       [CHUNK_MAX];
  logic [31:0]   entry_output     [CHUNK_MAX];
  logic [31:0]   entry_bits       [CHUNK_MAX];
  bit            output_undefined [OUTPUT_MAX];
  int            header_entry_at  [STIM_MAX];
  int            end_entry_at     [STIM_MAX];
  bit            search_after     [STIM_MAX];
  int            good_chunks      [$];

  // generated chunks
  int            lane_kind    [8][8];
  int            damage_tile        = -1;
  int            damage_lane        = -1;
  int            damage_state       = 0;
  int            damage_kind        = DAMAGE_NONE;
  int            single_lane        = 0;
  int            output_next        = 0;
  logic [127:0]  sub_words    [8][SUB_WORDS];
  int            sub_length   [8];
  int unsigned   table_freq   [16];
  int unsigned   table_cum    [16];
  logic [7:0]    table_base   [16];
  int            table_nb     [16];
  int            step_symbol  [64];
  int            step_offset  [64];
  int            step_bytes   [64];
  logic [15:0]   step_renorm  [64];

  // The generator's loops run to these variables instead of constants. The
  // simulator inlines every function and unrolls loops with constant bounds,
  // and the unrolled encoder was too large to compile.
  int            tiles              = 8;
  int            lanes              = 8;
  int            steps              = 64;
  int            ranges             = 16;

  // sender
  beat_t         send_queue [$];
  bit            send_hold          = 1'b0;
  int            send_idle_percent  = 0;
  bit            send_abort         = 1'b0;
  bit            in_taken           = 1'b0;
  bit            in_waiting         = 1'b0;
  beat_t         in_held            = '0;
  bit            in_ready_low       = 1'b0;
  int            beats_in           = 0;
  int            headers_in         = 0;
  int            header_cycle       = 0;
  int            final_cycle        = 0;

  // receiver
  int            expect_queue [$];
  int            out_beat           = 0;
  int            beats_out          = 0;
  int            beats_checked      = 0;
  int            chunks_checked     = 0;
  int            case_first_chunk   = 0;
  int            out_ready_percent  = 100;
  int            out_beat_limit     = NO_LIMIT;
  bit            out_waiting        = 1'b0;
  beat_t         out_held           = '0;
  int            chunk_first_cycle [$];
  int            chunk_last_cycle  [$];
  real           chunk_first_ns    [$];
  real           chunk_last_ns     [$];
  int            last_beat_cycle    = 0;
  int            lost_cycles        = 0;
  string         lost_where         = "";

  // reset edge counts
  int            core_low_edges     = 0;
  int            core_high_edges    = 0;
  bit            core_pulsed        = 1'b0;
  int            reg_low_edges      = 0;
  int            reg_high_edges     = 0;
  bit            reg_pulsed         = 1'b0;
  bit            reg_armed          = 1'b0;
  bit            reg_req_seen       = 1'b0;
  bit            reg_ack_seen       = 1'b0;
  bit            reg_busy           = 1'b0;
  real           ack_rise_ns        = 0.0;
  logic [31:0]   side_value         = '0;
  int            pause_falls        = 0;
  real           pause_fall_ns      = 0.0;
  real           core_reached_ns    = 0.0;
  bit            in_ready_seen      = 1'b0;
  bit            side_done          = 1'b0;
  int            side_cycles        = 0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string reason);
    fail_count++;
    $display("BENCH FAIL %s (cycle %0d, %0t)", reason, cycle, $realtime);
    if (fail_count >= FAIL_LIMIT) begin
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("RUN %s seed %0d: %0d chunks and %0d beats checked, %0d cycles, %0d failures",
             test_name, seed, chunks_checked, beats_checked, cycle - run_start, fail_count);
    if (cycle > run_start) begin
      $display("FIGURE cycles %0d", cycle - run_start);
    end
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", fail_count);
    end
    $finish;
  endfunction

  function automatic void abort_run(string reason);
    fail(reason);
    finish_run();
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Streams 0 to 4 serve the sender, the receiver, the sequence, the scan
  // inputs and the generated chunks, so that a change in one leaves the
  // others' draws alone.
  function automatic int unsigned draw(int stream);
    int unsigned x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x;
  endfunction

  function automatic bit chance(int stream, int percent);
    return (draw(stream) % 100) < percent;
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit header_legal(logic [1023:0] data, logic last);
    int length;
    if (last) begin
      return 1'b0;
    end
    for (int t = 0; t < 8; t++) begin
      length = int'(data[8*t +: 8]);
      if (length < 42 || length > 128) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int header_beats(logic [1023:0] data);
    int longest;
    longest = 0;
    for (int t = 0; t < 8; t++) begin
      if (int'(data[8*t +: 8]) > longest) begin
        longest = int'(data[8*t +: 8]);
      end
    end
    return longest;
  endfunction

  // beats after which the dispatcher is back in search
  function automatic void frame_case();
    bit in_chunk;
    int needed;
    int stored;
    logic first;
    logic last;
    in_chunk = 1'b0;
    needed   = 0;
    stored   = 0;
    for (int i = 0; i < stim_count; i++) begin
      first = stim_mem[i][1025];
      last  = stim_mem[i][1024];
      if (in_chunk && first) begin
        in_chunk = 1'b0;
      end
      if (!in_chunk) begin
        if (first && header_legal(stim_mem[i][1023:0], last)) begin
          in_chunk = 1'b1;
          needed   = header_beats(stim_mem[i][1023:0]);
          stored   = 0;
        end
      end else begin
        stored++;
        if (stored == needed || last) begin
          in_chunk = 1'b0;
        end
      end
      search_after[i] = !in_chunk;
    end
  endfunction

  task automatic load_case(string name);
    string base;
    int    outputs;
    base = {"tests/cases/", name};
    foreach (summary_mem[i]) begin
      summary_mem[i] = '0;
    end
    foreach (chunk_mem[i]) begin
      chunk_mem[i] = '0;
    end
    foreach (stim_mem[i]) begin
      stim_mem[i] = '0;
    end
    foreach (expect_mem[i]) begin
      expect_mem[i] = '0;
    end

    // files
    if (!file_exists({base, ".stim.hex"}) || !file_exists({base, ".expect.hex"}) ||
        !file_exists({base, ".chunks.hex"}) || !file_exists({base, ".summary.hex"})) begin
      abort_run({"case files missing for ", base});
    end
    $readmemh({base, ".summary.hex"}, summary_mem);
    $readmemh({base, ".chunks.hex"},  chunk_mem);
    $readmemh({base, ".stim.hex"},    stim_mem);
    $readmemh({base, ".expect.hex"},  expect_mem);

    // summary
    stim_count     = int'(summary_mem[0]);
    expect_count   = int'(summary_mem[1]);
    chunk_count    = int'(summary_mem[2]);
    case_status    = summary_mem[3];
    case_chunks_in = int'(summary_mem[4]);
    case_dropped   = int'(summary_mem[5]);
    case_errors    = int'(summary_mem[6]);
    if (stim_count < 1 || stim_count > STIM_MAX || expect_count > EXPECT_MAX ||
        expect_count % BEATS != 0 || chunk_count > CHUNK_MAX) begin
      abort_run($sformatf("case %s has a bad summary: %0d stim beats, %0d expect beats, %0d chunks",
                          name, stim_count, expect_count, chunk_count));
    end
    outputs = expect_count / BEATS;
    output_next = outputs;
    if (case_chunks_in != outputs) begin
      abort_run($sformatf("case %s: CHUNKS_IN %0d differs from %0d expected chunks",
                          name, case_chunks_in, outputs));
    end

    // chunk entries
    for (int i = 0; i < stim_count; i++) begin
      header_entry_at[i] = -1;
      end_entry_at[i]    = -1;
    end
    for (int i = 0; i < outputs; i++) begin
      output_undefined[i] = 1'b0;
    end
    good_chunks.delete();
    for (int e = 0; e < chunk_count; e++) begin
      entry_header[e] = int'(chunk_mem[4*e]);
      entry_span[e]   = int'(chunk_mem[4*e+1]);
      entry_output[e] = chunk_mem[4*e+2];
      entry_bits[e]   = chunk_mem[4*e+3];
      if (entry_span[e] < 1 || entry_header[e] + entry_span[e] > stim_count ||
          stim_mem[entry_header[e]][1025] !== 1'b1 ||
          (entry_output[e] != NO_CHUNK && int'(entry_output[e]) >= outputs)) begin
        abort_run($sformatf("case %s: chunk entry %0d is inconsistent", name, e));
      end
      header_entry_at[entry_header[e]] = e;
      end_entry_at[entry_header[e] + entry_span[e] - 1] = e;
      if (entry_output[e] != NO_CHUNK) begin
        output_undefined[entry_output[e]] = (entry_bits[e] & TILE_BITS) != 0;
        if (entry_bits[e] == 0) begin
          good_chunks.push_back(e);
        end
      end
    end
    frame_case();
    $display("CASE %s: %0d stim beats, %0d output chunks, %0d chunk entries, STATUS %08h",
             name, stim_count, outputs, chunk_count, case_status);
  endtask

  // ==========================================================================
  // Generated chunks
  // ==========================================================================

  // The bench encodes chunks of its own with the rANS steps run backward, so
  // that it can choose segment lengths and final states that the case files
  // leave out. A quiet lane codes every value in range 0, which takes no
  // segment bit, so its segment is empty.
  function automatic int unsigned below(int unsigned limit);
    return draw(4) % limit;
  endfunction

  function automatic void put_bits(int tile, int word, int position, logic [31:0] value, int count);
    int index;
    for (int m = 0; m < count; m++) begin
      index = position + m;
      sub_words[tile][word + index / 128][index % 128] = value[m];
    end
  endfunction

  function automatic void make_table(int tile);
    int moved;

    // frequencies
    table_freq[RANGE_QUIET] = 3000;
    table_freq[RANGE_ONE]   = 1;
    table_freq[RANGE_RARE]  = 16;
    for (int s = 1; s < RANGE_ONE; s++) begin
      table_freq[s] = 83;
    end
    for (int s = 1; s < RANGE_ONE - 1; s++) begin
      moved = int'(below(81)) - 40;
      table_freq[s]     += moved;
      table_freq[s + 1] -= moved;
    end
    table_cum[0] = 0;
    for (int s = 1; s < 16; s++) begin
      table_cum[s] = table_cum[s - 1] + table_freq[s - 1];
    end

    // bases and offset widths
    for (int s = 0; s < ranges; s++) begin
      table_base[s] = 8'(draw(4));
      if (s == RANGE_QUIET) begin
        table_nb[s] = 0;
      end else if (s < RANGE_ONE) begin
        table_nb[s] = 6 + int'(below(2));
      end else if (s == RANGE_ONE) begin
        table_nb[s] = 7;
      end else begin
        table_nb[s] = int'(below(8));
      end
      put_bits(tile, 0, 12 * s,      32'(table_freq[s]), 12);
      put_bits(tile, 0, 192 + 8 * s, 32'(table_base[s]), 8);
      put_bits(tile, 0, 320 + 4 * s, 32'(table_nb[s]),   3);
    end
  endfunction

  function automatic int pick_symbol(int kind);
    int roll;
    if (kind == LANE_QUIET || (kind == LANE_SPARSE && below(4) != 0)) begin
      return RANGE_QUIET;
    end
    if (kind == LANE_HEAVY) begin
      return below(4) == 0 ? RANGE_RARE : RANGE_ONE;
    end
    roll = int'(below(64));
    if (roll == 0) begin
      return RANGE_ONE;
    end
    if (roll == 1) begin
      return RANGE_RARE;
    end
    return 1 + int'(below(13));
  endfunction

  // Encodes one lane from word start on, writes its states and expected
  // values, and returns its segment length in words.
  function automatic int encode_lane(int tile, int lane, int start, int chunk, bit defined);
    int unsigned state [4];
    int unsigned freq;
    bit          damaged;
    int          s;
    int          count;
    int          position;
    int          byte_index;
    logic [7:0]  raw;
    logic [7:0]  exponent;

    // symbols and offsets in decode order
    damaged = tile == damage_tile && lane == damage_lane && damage_kind != DAMAGE_NONE;
    for (int j = 0; j < steps; j++) begin
      s = pick_symbol(lane_kind[tile][lane]);
      if (damaged && j >= steps - 4 && (j & 3) == damage_state) begin
        case (damage_kind)
          DAMAGE_ONE_BYTE:  s = RANGE_RARE;
          DAMAGE_TWO_BYTES: s = RANGE_ONE;
          default:          s = 1 + int'(below(13));
        endcase
      end
      step_symbol[j] = s;
      step_offset[j] = int'(below(1 << table_nb[s]));
    end

    // Final states. A damaged state ends off 2^16, and the range of its
    // last step sets how many renormalization bytes that step takes.
    for (int i = 0; i < 4; i++) begin
      state[i] = STATE_LOW;
    end
    if (damaged) begin
      state[damage_state] = damage_kind == DAMAGE_TWO_BYTES ? 32'h0010_0000 + below(256)
                                                             : STATE_LOW + 1 + below(255);
    end

    // backward pass
    position = 0;
    for (int j = steps - 1; j >= 0; j--) begin
      s     = step_symbol[j];
      freq  = table_freq[s];
      count = 0;
      step_renorm[j] = '0;
      while (state[j & 3] >= freq << 12) begin
        step_renorm[j] = {step_renorm[j][7:0], 8'(state[j & 3])};
        state[j & 3] >>= 8;
        count++;
      end
      step_bytes[j] = count;
      state[j & 3]  = ((state[j & 3] / freq) << 12) + state[j & 3] % freq + table_cum[s];
      position += table_nb[s] + 8 * count;
    end
    if (start + (position + 127) / 128 > SUB_WORDS) begin
      abort_run($sformatf("generated sub-stream of tile %0d runs past %0d words", tile, SUB_WORDS));
      return 0;
    end

    // initial states
    for (int i = 0; i < 4; i++) begin
      put_bits(tile, 4, 24 * (4 * lane + i), state[i], 24);
    end

    // segment in decode order
    position = 0;
    for (int j = 0; j < steps; j++) begin
      put_bits(tile, start, position, 32'(step_offset[j]) | (32'(step_renorm[j]) << table_nb[step_symbol[j]]),
               table_nb[step_symbol[j]] + 8 * step_bytes[j]);
      position += table_nb[step_symbol[j]] + 8 * step_bytes[j];
    end

    // expected values
    if (defined) begin
      for (int j = 0; j < steps; j++) begin
        byte_index = 8 * j + lane;
        raw        = sub_words[tile][10 + byte_index / 16][8 * (byte_index % 16) +: 8];
        exponent   = table_base[step_symbol[j]] + 8'(step_offset[j]);
        expect_mem[chunk * BEATS + j][16 * (8 * ((tile - j) & 7) + lane) +: 16] =
          {raw[7], exponent, raw[6:0]};
      end
    end
    return (position + 127) / 128;
  endfunction

  // Encodes a chunk from lane_kind and the damage settings, queues its
  // beats and expects its output. A damaged chunk's values are undefined.
  function automatic void queue_generated();
    int    chunk;
    int    start;
    int    length;
    int    longest;
    bit    defined;
    beat_t beat;
    chunk   = output_next;
    defined = damage_kind == DAMAGE_NONE;
    if (chunk >= OUTPUT_MAX || (defined && chunk >= EXPECT_MAX / BEATS)) begin
      abort_run($sformatf("no room for generated chunk %0d", chunk));
      return;
    end
    output_next++;
    output_undefined[chunk] = !defined;
    if (defined) begin
      for (int j = 0; j < steps; j++) begin
        expect_mem[chunk * BEATS + j] = '0;
      end
    end

    // sub-streams
    longest = 0;
    for (int t = 0; t < tiles; t++) begin
      for (int w = 0; w < SUB_WORDS; w++) begin
        sub_words[t][w] = '0;
      end
      make_table(t);
      for (int w = 10; w < SEGMENT_START; w++) begin
        sub_words[t][w] = {draw(4), draw(4), draw(4), draw(4)};
      end
      start = SEGMENT_START;
      for (int l = 0; l < lanes; l++) begin
        length = encode_lane(t, l, start, chunk, defined);
        put_bits(t, 0, 384 + 8 * l, 32'(length), 8);
        start += length;
      end
      sub_length[t] = start;
      if (start > longest) begin
        longest = start;
      end
    end

    // header with reserved bits set
    beat.first = 1'b1;
    beat.last  = 1'b0;
    for (int w = 0; w < 32; w++) begin
      beat.data[32 * w +: 32] = draw(4);
    end
    for (int t = 0; t < 8; t++) begin
      beat.data[8 * t +: 8] = 8'(sub_length[t]);
    end
    send_queue.push_back(beat);

    // data beats with random padding
    for (int j = 0; j < longest; j++) begin
      beat.first = 1'b0;
      beat.last  = j == longest - 1;
      for (int t = 0; t < tiles; t++) begin
        beat.data[128 * t +: 128] = j < sub_length[t] ? sub_words[t][j]
                                                       : {draw(4), draw(4), draw(4), draw(4)};
      end
      send_queue.push_back(beat);
    end
    expect_queue.push_back(chunk);
  endfunction

  // Queues count generated chunks of one style
  function automatic void queue_chunks(int count, int style);
    for (int c = 0; c < count; c++) begin
      damage_kind = DAMAGE_NONE;
      for (int t = 0; t < tiles; t++) begin
        for (int l = 0; l < lanes; l++) begin
          case (style)
            STYLE_DENSE:  lane_kind[t][l] = (c + t + l) % 8 == 0 ? LANE_QUIET : LANE_DENSE;
            STYLE_GAPS:   lane_kind[t][l] = GAP_PATTERN[(c + 3 * t + l) % $size(GAP_PATTERN)];
            STYLE_QUIET:  lane_kind[t][l] = LANE_QUIET;
            STYLE_HEAVY:  lane_kind[t][l] = LANE_HEAVY;
            STYLE_SINGLE: lane_kind[t][l] = l == single_lane ? LANE_DENSE : LANE_QUIET;
            STYLE_LIGHT:  lane_kind[t][l] = l == single_lane ? LANE_SPARSE : LANE_QUIET;
            default:      lane_kind[t][l] = LANE_SPARSE;
          endcase
        end
      end
      if (style == STYLE_DAMAGE) begin
        damage_kind  = DAMAGE_NO_BYTE + c / 64;
        damage_tile  = (c / 8) % 8;
        damage_lane  = c % 8;
        damage_state = int'(below(4));
      end
      queue_generated();
    end
    damage_kind = DAMAGE_NONE;
  endfunction

  // ==========================================================================
  // Stream driving and checking
  // ==========================================================================

  function automatic void check_beat(beat_t beat);
    int    chunk;
    int    line;
    logic [1023:0] want;
    if (expect_queue.size() == 0) begin
      fail("output beat taken with no chunk expected");
      return;
    end
    chunk = expect_queue[0];
    line  = chunk * BEATS + out_beat;
    if (beat.first !== (out_beat == 0)) begin
      fail($sformatf("out_first is %0b on beat %0d of expected chunk %0d", beat.first, out_beat, chunk));
    end
    if (beat.last !== (out_beat == BEATS - 1)) begin
      fail($sformatf("out_last is %0b on beat %0d of expected chunk %0d", beat.last, out_beat, chunk));
    end
    if (!output_undefined[chunk]) begin
      want = expect_mem[line];
      if (beat.data !== want) begin
        for (int m = 0; m < 64; m++) begin
          if (beat.data[16*m +: 16] !== want[16*m +: 16]) begin
            fail($sformatf("chunk %0d value %0d is %04h, expected %04h",
                           chunk, BEATS * out_beat + m, beat.data[16*m +: 16], want[16*m +: 16]));
            break;
          end
        end
      end
    end
    beats_checked++;
    // lost output cycles
    if (chunk_first_cycle.size() >= 2 && cycle > last_beat_cycle + 1) begin
      lost_cycles += cycle - last_beat_cycle - 1;
      if (lost_where.len() < 200) begin
        lost_where = {lost_where, $sformatf(" %0d before beat %0d of chunk %0d;",
                                            cycle - last_beat_cycle - 1, out_beat, chunks_checked - case_first_chunk)};
      end
    end
    last_beat_cycle = cycle;
    if (out_beat == 0) begin
      chunk_first_cycle.push_back(cycle);
      chunk_first_ns.push_back($realtime);
    end
    if (out_beat == BEATS - 1) begin
      chunk_last_cycle.push_back(cycle);
      chunk_last_ns.push_back($realtime);
      void'(expect_queue.pop_front());
      chunks_checked++;
      out_beat = 0;
    end else begin
      out_beat++;
    end
  endfunction

  // A pin reset acts within three edges and ends three edges after the pin
  // rises. The port registers reset synchronously, so they show it from the
  // fourth edge after the fall up to the fourth edge after the rise.
  function automatic bit core_reset_window();
    return core_low_edges > RESET_EDGES ||
           (core_pulsed && rst_core_n && core_high_edges <= RESET_EDGES);
  endfunction

  function automatic bit core_reset_near();
    return !rst_core_n || (core_pulsed && core_high_edges <= RESET_EDGES + 1);
  endfunction

  // Every decision is taken at the falling edge. The design's outputs come
  // from registers and hold from one rising edge to the next, so the values
  // seen here are the ones that the next rising edge acts on.
  function automatic void drive_input();
    beat_t beat;
    if (in_taken) begin
      in_valid = 1'b0;
      in_taken = 1'b0;
    end
    if (send_abort) begin
      send_queue.delete();
      in_valid   = 1'b0;
      in_waiting = 1'b0;
      send_abort = 1'b0;
    end

    // own sender rule
    if (in_waiting && !core_reset_near()) begin
      if (!in_valid || {in_first, in_last, in_data} !== in_held) begin
        fail("bench sender changed a beat before it was taken");
      end
    end

    // next beat
    if (!in_valid && send_queue.size() > 0 && !send_hold && !chance(0, send_idle_percent)) begin
      beat     = send_queue[0];
      in_valid = 1'b1;
      in_first = beat.first;
      in_last  = beat.last;
      in_data  = beat.data;
    end

    // transfer at the coming edge
    if (in_ready_low && in_ready) begin
      fail("in_ready is 1 while CTRL.PAUSE holds the dispatcher in search");
    end
    if (in_valid && in_ready) begin
      void'(send_queue.pop_front());
      in_taken = 1'b1;
      beats_in++;
      if (in_first) begin
        headers_in++;
        header_cycle = cycle;
      end
      if (in_last) begin
        final_cycle = cycle;
      end
    end
    in_waiting = in_valid && !in_ready;
    in_held    = {in_first, in_last, in_data};
  endfunction

  function automatic void drive_output();
    bit ready;
    ready = chance(1, out_ready_percent) && beats_out < out_beat_limit;
    out_ready = ready;

    // held beat
    if (out_waiting && !core_reset_near()) begin
      if (!out_valid) begin
        fail("out_valid fell before the offered beat was taken");
      end else if ({out_first, out_last, out_data} !== out_held) begin
        fail("an offered output beat changed before it was taken");
      end
    end

    if (out_valid && expect_queue.size() == 0) begin
      fail("out_valid is 1 with no chunk expected");
    end else if (out_valid && ready) begin
      check_beat({out_first, out_last, out_data});
      beats_out++;
    end
    out_waiting = out_valid && !ready;
    out_held    = {out_first, out_last, out_data};
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_low_edges  = core_low_edges + 1;
      core_high_edges = 0;
      if (core_low_edges == RESET_EDGES + 1) begin
        core_reached_ns = $realtime;
      end
    end else if (core_high_edges < 1000) begin
      core_high_edges = core_high_edges + 1;
      core_low_edges  = 0;
    end
  end

  // With no beat offered, in_ready falls outside a core reset only where
  // the core has set CTRL.PAUSE, which shows when it served a write.
  always @(negedge clk_core) begin
    if (in_ready_seen && !in_ready && core_low_edges <= RESET_EDGES) begin
      pause_falls++;
      pause_fall_ns = $realtime;
    end
    in_ready_seen = in_ready;
  end

  always @(negedge clk_core) begin
    cycle = cycle + 1;
    if (armed && !finished) begin
      if (core_reset_window()) begin
        if (in_ready) begin
          fail("in_ready is 1 during core reset");
        end
        if (out_valid) begin
          fail("out_valid is 1 during core reset");
        end
      end
      drive_input();
      drive_output();
    end
  end

  // ==========================================================================
  // Register port monitor
  // ==========================================================================

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_low_edges  = reg_low_edges + 1;
      reg_high_edges = 0;
    end else if (reg_high_edges < 1000) begin
      reg_high_edges = reg_high_edges + 1;
      reg_low_edges  = 0;
    end
  end

  always @(posedge reg_ack) begin
    ack_rise_ns = $realtime;
  end

  always @(negedge clk_reg) begin
    if (reg_armed && !finished) begin
      if (reg_low_edges > RESET_EDGES || (reg_pulsed && rst_reg_n && reg_high_edges <= RESET_EDGES)) begin
        if (reg_ack) begin
          fail("reg_ack is 1 during register reset");
        end
      end
      if (!reg_ack && reg_rdata != 0) begin
        fail($sformatf("reg_rdata is %08h while reg_ack is 0", reg_rdata));
      end
      if (rst_reg_n && reg_ack && !reg_ack_seen && !reg_req_seen) begin
        fail("reg_ack rose with no request");
      end
    end
    reg_ack_seen = reg_ack;
    reg_req_seen = reg_req;
  end

  // ==========================================================================
  // Register accesses
  // ==========================================================================

  function automatic int access_limit(logic [7:0] addr);
    if (addr == ADDR_ID || addr == ADDR_REG_STATUS) begin
      return REG_DOMAIN_CYCLES;
    end
    return CORE_DOMAIN_CYCLES;
  endfunction

  // Raises a request right away. The caller stands just after a falling
  // edge of clk_reg.
  task automatic reg_start(bit write, logic [7:0] addr, logic [31:0] data);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = data;
  endtask

  // The access times of the interface hold while the core clock runs out of
  // reset, so an access across a core reset is finished with timed at 0.
  task automatic reg_finish(output logic [31:0] value, input bit timed = 1'b1);
    int waited;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (!reg_ack && waited < 64);
    if (!reg_ack) begin
      abort_run($sformatf("register %02h never acknowledged", reg_addr));
    end
    if (timed && waited > access_limit(reg_addr)) begin
      fail($sformatf("register %02h acknowledged after %0d clk_reg cycles, limit %0d",
                     reg_addr, waited, access_limit(reg_addr)));
    end
    value   = reg_rdata;
    reg_req = 1'b0;
    waited  = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack && waited < 16);
    if (reg_ack) begin
      abort_run($sformatf("reg_ack of register %02h stays 1 after reg_req fell", reg_addr));
    end
  endtask

  task automatic reg_access(bit write, logic [7:0] addr, logic [31:0] data, output logic [31:0] value);
    @(negedge clk_reg);
    reg_start(write, addr, data);
    reg_finish(value);
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, addr, data, ignored);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] value);
    reg_access(1'b0, addr, '0, value);
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] want, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (want & mask)) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h",
                     what, addr, value, want, mask));
    end
  endtask

  task automatic check_registers(logic [31:0] status, int chunks_in, int chunks_out,
                                 int dropped, int errors, string what);
    logic [7:0]  addr [8] = '{ADDR_ID, ADDR_REG_STATUS, ADDR_CTRL, ADDR_STATUS,
                              ADDR_CHUNKS_IN, ADDR_CHUNKS_OUT, ADDR_DROPPED, ADDR_ERRORS};
    logic [31:0] want [8];
    logic [31:0] mask [8] = '{FULL_MASK, BIT0_MASK, BIT0_MASK, STATUS_MASK,
                              FULL_MASK, FULL_MASK, FULL_MASK, FULL_MASK};
    want = '{ID_VALUE, 32'h0, 32'h0, status, chunks_in, chunks_out, dropped, errors};
    foreach (addr[i]) begin
      reg_expect(addr[i], want[i], mask[i], what);
    end
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  function automatic beat_t stim_beat(int index);
    return {stim_mem[index][1025], stim_mem[index][1024], stim_mem[index][1023:0]};
  endfunction

  // queue beats and expected chunks
  function automatic void enqueue_stim(int from, int count);
    int entry;
    for (int i = from; i < from + count; i++) begin
      send_queue.push_back(stim_beat(i));
      entry = header_entry_at[i];
      if (entry >= 0 && entry_output[entry] != NO_CHUNK) begin
        expect_queue.push_back(int'(entry_output[entry]));
      end
    end
  endfunction

  function automatic int good_chunk(int index);
    return good_chunks[index % good_chunks.size()];
  endfunction

  function automatic void send_chunk(int entry);
    enqueue_stim(entry_header[entry], entry_span[entry]);
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_sent(int limit, string what);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || in_valid) && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (send_queue.size() > 0 || in_valid) begin
      abort_run($sformatf("%s: %0d input beats still not taken after %0d cycles",
                          what, send_queue.size(), limit));
    end
  endtask

  task automatic wait_drained(int limit, string what);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || in_valid || expect_queue.size() > 0) && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (send_queue.size() > 0 || in_valid || expect_queue.size() > 0) begin
      abort_run($sformatf("%s: %0d input beats and %0d output chunks outstanding after %0d cycles",
                          what, send_queue.size(), expect_queue.size(), limit));
    end
  endtask

  task automatic wait_beats_in(int count, int limit, string what);
    int waited;
    waited = 0;
    while (beats_in < count && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (beats_in < count) begin
      abort_run($sformatf("%s: input stalled at beat %0d of %0d", what, beats_in, count));
    end
  endtask

  task automatic wait_beats_out(int count, int limit, string what);
    int waited;
    waited = 0;
    while (beats_out < count && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (beats_out < count) begin
      abort_run($sformatf("%s: output stalled at beat %0d of %0d", what, beats_out, count));
    end
  endtask

  task automatic start_watchdog(int cycles);
    fork
      begin
        wait_core(cycles);
        abort_run($sformatf("watchdog: run not done after %0d cycles", cycles));
      end
    join_none
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_up(bit hold_core);
    core_clock_on = 1'b1;
    reg_clock_on  = 1'b1;
    rst_core_n    = 1'b0;
    rst_reg_n     = 1'b0;
    out_ready     = 1'b1;
    core_pulsed   = 1'b1;
    reg_pulsed    = 1'b1;
    wait (core_low_edges > RESET_EDGES);
    @(negedge clk_core);
    armed = 1'b1;
    repeat (RESET_HOLD) @(negedge clk_reg);
    reg_armed = 1'b1;
    #(1.7);
    rst_reg_n = 1'b1;
    if (!hold_core) begin
      release_core();
    end
    repeat (4) @(negedge clk_reg);
    run_start = cycle;
  endtask

  task automatic release_core();
    @(posedge clk_core);
    #(0.11);
    rst_core_n = 1'b1;
  endtask

  // Drops the core reset between clock edges, clears what was in flight once
  // the reset has acted, and returns right after the pin rises, so that a
  // beat queued by the caller is offered at the first edge.
  task automatic core_reset_pulse(int low_cycles, bit probe_registers);
    @(posedge clk_core);
    #(0.29);
    rst_core_n  = 1'b0;
    send_abort  = 1'b1;
    core_pulsed = 1'b1;
    wait (core_low_edges > RESET_EDGES);
    @(negedge clk_core);
    expect_queue.delete();
    out_beat    = 0;
    out_waiting = 1'b0;
    if (probe_registers) begin
      logic [31:0] value;
      repeat (4) @(negedge clk_reg);
      reg_expect(ADDR_REG_STATUS, 32'h1,    BIT0_MASK,   "core reset");
      reg_expect(ADDR_ID,         ID_VALUE, FULL_MASK,   "core reset");
      held_access(1'b0, ADDR_CHUNKS_IN, '0, value);
      if (value !== 32'h0) begin
        fail($sformatf("CHUNKS_IN read raised in core reset gives %08h, expected 0", value));
      end
      reg_expect(ADDR_CHUNKS_OUT, 32'h0,    FULL_MASK,   "after core reset");
      reg_expect(ADDR_STATUS,     32'h0,    FULL_MASK,   "after core reset");
      reg_expect(ADDR_CTRL,       32'h0,    FULL_MASK,   "after core reset");
      return;
    end
    wait_core(low_cycles);
    release_core();
  endtask

  // Raises an access while rst_core_n is low and holds the reset for a
  // while. A core register must not be acknowledged before the core domain
  // has left reset, and is served after it.
  task automatic held_access(bit write, logic [7:0] addr, logic [31:0] data, output logic [31:0] value);
    real rise_ns;
    bit  early;
    if (rst_core_n) begin
      abort_run("held_access called with the core out of reset");
    end
    side_done   = 1'b0;
    ack_rise_ns = 0.0;
    @(negedge clk_reg);
    fork
      begin
        reg_start(write, addr, data);
        reg_finish(side_value, 1'b0);
        side_done = 1'b1;
      end
    join_none
    early = 1'b0;
    repeat (HELD_REG_CYCLES) begin
      @(negedge clk_reg);
      if (reg_ack && !early) begin
        fail($sformatf("register %02h acknowledged while rst_core_n is held low", addr));
        early = 1'b1;
      end
    end
    release_core();
    rise_ns = $realtime;
    wait (side_done);
    value = side_value;
    if (!early && ack_rise_ns < rise_ns + RESET_EDGES * period_ns) begin
      fail($sformatf("register %02h acknowledged at %0.1f ns, before the core left reset (pin rose at %0.1f ns)",
                     addr, ack_rise_ns, rise_ns));
    end
  endtask

  // ==========================================================================
  // Throughput figure
  // ==========================================================================

  // rate from the second chunk on
  function automatic real window_rate();
    int first;
    int last;
    int chunks;
    chunks = chunk_last_cycle.size();
    if (chunks < 3) begin
      return 0.0;
    end
    first = chunk_first_cycle[1];
    last  = chunk_last_cycle[chunks - 1];
    return real'((chunks - 1) * BEATS * 64) / real'(last - first + 1);
  endfunction

  task automatic report_window(string figure, bit must_hold);
    real rate;
    rate = window_rate();
    if (chunk_last_cycle.size() < 3) begin
      fail($sformatf("%s needs three chunks or more, the case gave %0d", figure, chunk_last_cycle.size()));
      return;
    end
    $display("FIGURE %s %0.2f", figure, rate);
    $display("FIGURE %s_start_ns %0.1f", test_name, chunk_first_ns[1]);
    $display("FIGURE %s_end_ns %0.1f", test_name, chunk_last_ns[chunk_last_ns.size() - 1]);
    if (must_hold && rate < 63.5) begin
      fail($sformatf("%s is %0.2f, below 63.5", figure, rate));
    end
  endtask

  // rate over the chunks between the first and last few
  task automatic report_middle(string figure);
    int  first;
    int  last;
    real rate;
    first = RATE_EDGE_CHUNKS;
    last  = chunk_last_cycle.size() - 1 - RATE_EDGE_CHUNKS;
    if (last - first < 3) begin
      fail($sformatf("%s needs %0d chunks or more, the case gave %0d",
                     figure, 2 * RATE_EDGE_CHUNKS + 4, chunk_last_cycle.size()));
      return;
    end
    rate = real'((last - first + 1) * BEATS * 64) / real'(chunk_last_cycle[last] - chunk_first_cycle[first] + 1);
    $display("FIGURE %s %0.2f", figure, rate);
    if (rate < 63.5) begin
      fail($sformatf("%s is %0.2f over chunks %0d to %0d, below 63.5", figure, rate, first, last));
    end
  endtask

  // The dense and rate cases keep every sub-stream at 63 words or fewer, so
  // the block owes them 64 values in every cycle and not just the 63.5 goal.
  function automatic void check_no_loss(string name);
    if (lost_cycles > 0) begin
      fail($sformatf("%s: %0d output cycles lost from the second chunk on, with no sub-stream over 63 words:%s",
                     name, lost_cycles, lost_where));
    end
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // whole case at full rate
  task automatic run_playback();
    load_case(test_name);
    power_up(1'b0);
    start_watchdog(stim_count * 4 + 20000 + (test_name == "dense" ? RATE_CASES * RATE_STIM_MAX * 4 : 0));
    send_idle_percent = 0;
    out_ready_percent = 100;
    enqueue_stim(0, stim_count);
    wait_drained(stim_count * 4 + 4000, test_name);
    wait_core(40);
    if (test_name == "workload") begin
      report_window("values_per_cycle", 1'b0);
    end else if (test_name == "uneven") begin
      report_window("uneven_values_per_cycle", 1'b1);
    end else if (test_name == "dense") begin
      report_window("dense_values_per_cycle", 1'b1);
    end else if (test_name == "boundary") begin
      for (int i = 2; i < chunk_last_cycle.size(); i++) begin
        if (chunk_first_cycle[i] != chunk_last_cycle[i-1] + 1) begin
          fail($sformatf("%0d cycles lost between output chunks %0d and %0d",
                         chunk_first_cycle[i] - chunk_last_cycle[i-1] - 1, i - 1, i));
        end
      end
      // A cycle lost at every change of chunk would bring the rate to about
      // 63.1, so the bound also catches a boundary cost that the collector
      // moves away from the output chunk edges.
      $display("boundary: output rate %0.2f values per cycle", window_rate());
      if (window_rate() < 63.5) begin
        fail($sformatf("boundary output rate %0.2f is below 63.5", window_rate()));
      end
    end
    if (test_name == "dense") begin
      check_no_loss(test_name);
    end else if (lost_cycles > 0) begin
      $display("%s: %0d output cycles lost from the second chunk on:%s", test_name, lost_cycles, lost_where);
    end
    check_registers(case_status, case_chunks_in, case_chunks_in, case_dropped, case_errors, test_name);
    if (test_name == "dense") begin
      run_rate_cases(case_status, case_chunks_in, case_dropped, case_errors);
    end
  endtask

  // Chunk changes at full rate. Each case runs 24 chunks back to back whose
  // lanes hold their buffer slots late in the chunk, end their segments in
  // unread words or fill a 62-word sub-stream from two lanes, and is
  // measured over its middle chunks.
  task automatic run_rate_cases(logic [31:0] status, int chunks, int dropped, int errors);
    foreach (RATE_CASE[i]) begin
      load_case(RATE_CASE[i]);
      if (stim_count > RATE_STIM_MAX) begin
        abort_run($sformatf("case %s has %0d beats, more than the watchdog allows", RATE_CASE[i], stim_count));
      end
      chunk_first_cycle.delete();
      chunk_last_cycle.delete();
      chunk_first_ns.delete();
      chunk_last_ns.delete();
      lost_cycles      = 0;
      lost_where       = "";
      case_first_chunk = chunks_checked;
      enqueue_stim(0, stim_count);
      wait_drained(stim_count * 4, RATE_CASE[i]);
      wait_core(40);
      report_middle({RATE_CASE[i], "_values_per_cycle"});
      check_no_loss(RATE_CASE[i]);
      status  |= case_status;
      chunks  += case_chunks_in;
      dropped += case_dropped;
      errors  += case_errors;
      check_registers(status, chunks, chunks, dropped, errors, RATE_CASE[i]);
    end
  endtask

  // Malformed case, paced so that the STATUS bits of each error chunk are
  // read and cleared before the next chunk starts.
  task automatic run_malformed();
    logic [31:0] pending;
    logic [31:0] lenient;
    logic [31:0] value;
    int          entry;
    load_case("malformed");
    power_up(1'b0);
    start_watchdog(stim_count * 4 + 200 * chunk_count + 40000);
    pending = '0;
    for (int i = 0; i < stim_count; i++) begin
      enqueue_stim(i, 1);
      entry = end_entry_at[i];
      if (entry >= 0) begin
        pending |= entry_bits[entry];
      end
      if (search_after[i] && pending != 0) begin
        wait_drained(2000, "malformed");
        wait_core(32);
        reg_read(ADDR_STATUS, value);
        // Accept LANE_ERR and STATE_ERR beside TILE_ERR, because a chunk
        // that fails the table check may still be decoded and end off 2^16.
        lenient = (pending & TILE_ERR) != 0 ? (LANE_ERR | STATE_ERR) : 32'h0;
        if ((value & STATUS_MASK & ~lenient) !== (pending & ~lenient) ||
            (value & pending) !== pending) begin
          fail($sformatf("STATUS is %08h after the chunk ending at stim beat %0d, expected %08h",
                         value, i, pending));
        end
        reg_write(ADDR_CLEAR, value & ERROR_BITS);
        pending = '0;
      end
    end
    wait_drained(4000, "malformed");
    wait_core(32);
    check_registers(pending, case_chunks_in, case_chunks_in, case_dropped, case_errors, "malformed");

    // Final state check of every lane. Each chunk ends one state off 2^16
    // after a last step with no, one or two renormalization bytes, so that
    // ERRORS counts every chunk once.
    queue_chunks(DAMAGE_CHUNKS, STYLE_DAMAGE);
    wait_drained(DAMAGE_CHUNKS * 200, "malformed state check");
    wait_core(32);
    check_registers(STATE_ERR, case_chunks_in + DAMAGE_CHUNKS, case_chunks_in + DAMAGE_CHUNKS,
                    case_dropped, case_errors + DAMAGE_CHUNKS, "malformed state check");
  endtask

  // random input gaps and output stalls
  task automatic run_stalls();
    int idle_choice  [4] = '{10, 60, 30,  0};
    int ready_choice [4] = '{50, 90, 15, 70};
    int phase;
    load_case("workload");
    power_up(1'b0);
    start_watchdog(stim_count * 12 + LONG_CHUNKS * 1200 + 20000);

    // In func mode no scan clock may pass the clock muxes, so they run here
    // too and must change nothing.
    fork
      scan_clocks(1000000, 3);
    join_none

    enqueue_stim(0, stim_count);
    while (send_queue.size() > 0 || expect_queue.size() > 0) begin
      phase = int'(draw(2) % 4);
      send_idle_percent = idle_choice[phase];
      out_ready_percent = ready_choice[phase];
      wait_core(50 + draw(2) % 200);
    end
    send_idle_percent = 0;
    out_ready_percent = 100;
    wait_drained(4000, "stalls");
    wait_core(40);
    check_registers(case_status, case_chunks_in, case_chunks_in, case_dropped, case_errors, "stalls");

    // Long lane segments at full rate, where most lanes wait for words
    queue_chunks(LONG_CHUNKS, STYLE_DENSE);
    wait_drained(LONG_CHUNKS * 400, "stalls long segments");

    // Each long chunk is followed by an empty one whose header comes a few
    // cycles later every time, so that some are parsed while lanes of the
    // long chunk wait for words.
    for (int n = 0; n < 2 * SWEEP_PAIRS; n++) begin
      queue_chunks(1, n % 2 == 0 ? STYLE_HEAVY : STYLE_QUIET);
      wait_sent(400, "stalls header sweep");
      wait_core(n % 2 == 0 ? SWEEP_STEP * n / 2 : 0);
    end
    wait_drained(2000, "stalls header sweep");

    // Then with stalls, where each lane meets runs of one to four empty
    // segments between long ones
    queue_chunks(GAP_CHUNKS, STYLE_GAPS);
    while (send_queue.size() > 0 || expect_queue.size() > 0) begin
      phase = int'(draw(2) % 4);
      send_idle_percent = idle_choice[phase];
      out_ready_percent = ready_choice[phase];
      wait_core(50 + draw(2) % 200);
    end
    send_idle_percent = 0;
    out_ready_percent = 100;
    wait_drained(4000, "stalls long segments");
    wait_core(40);
    check_registers(case_status, case_chunks_in + LONG_CHUNKS + 2 * SWEEP_PAIRS + GAP_CHUNKS,
                    case_chunks_in + LONG_CHUNKS + 2 * SWEEP_PAIRS + GAP_CHUNKS, case_dropped,
                    case_errors, "stalls long segments");
  endtask

  task automatic run_reset_core();
    int mark;
    load_case("workload");
    power_up(1'b0);
    start_watchdog(30000 + PORT_RESET_CYCLES);
    out_ready_percent = 100;

    // mid-chunk on the input side
    mark = beats_in;
    send_chunk(good_chunk(0));
    wait_beats_in(mark + 20, 400, "reset_core input");
    core_reset_pulse(7, 1'b0);
    send_chunk(good_chunk(1));

    // reset during output and a read
    send_chunk(good_chunk(2));
    mark = beats_out;
    wait_beats_out(mark + BEATS + 21, 1500, "reset_core output");
    out_ready_percent = 60;
    @(negedge clk_reg);
    reg_busy = 1'b1;
    fork
      begin
        logic [31:0] count;
        reg_start(1'b0, ADDR_CHUNKS_IN, '0);
        reg_finish(count, 1'b0);
        if (count !== 32'd0 && count !== 32'd2) begin
          fail($sformatf("CHUNKS_IN read across a core reset gives %08h, expected 2 or 0", count));
        end
        reg_busy = 1'b0;
      end
    join_none
    repeat (2) @(negedge clk_reg);
    core_reset_pulse(40, 1'b0);
    send_chunk(good_chunk(3));
    wait (!reg_busy);
    wait_drained(1500, "reset_core after output reset");
    out_ready_percent = 100;

    // reset between chunks
    wait_core(30);
    core_reset_pulse(20, 1'b1);
    send_chunk(good_chunk(4));
    send_chunk(good_chunk(5));
    wait_drained(1500, "reset_core after idle reset");
    wait_core(40);
    check_registers(32'h0, 2, 2, 0, 0, "reset_core");

    // Resets in mid-decode, each followed by a chunk with one busy lane per
    // tile. That lane's buffer then holds two words when its first segment
    // starts, and the older one must come first. A dense lane ends a word
    // about every ten beats, so the resets step by half that.
    for (int lane = 0; lane < 8; lane++) begin
      single_lane = lane;
      for (int round = 0; round <= RESET_POINTS; round++) begin
        mark = beats_out;
        queue_chunks(1, STYLE_SINGLE);
        if (round < RESET_POINTS) begin
          wait_beats_out(mark + RESET_STEP * (round + 1), 600, "reset_core single lane");
          core_reset_pulse(8, 1'b0);
        end else begin
          wait_drained(1500, "reset_core single lane");
        end
      end
    end
    wait_core(40);
    check_registers(32'h0, 1, 1, 0, 0, "reset_core single lane");

    register_port_resets();
  endtask

  // The core registers are reached again once REG_STATUS.CORE_RESET reads 0
  task automatic wait_link();
    logic [31:0] value;
    for (int i = 0; i < 16; i++) begin
      reg_read(ADDR_REG_STATUS, value);
      if (!value[0]) begin
        return;
      end
    end
    fail("REG_STATUS.CORE_RESET stays 1 after a core reset");
  endtask

  // Minimum core reset, eight core cycles and shorter than a clk_reg period,
  // dropped and raised between core clock edges
  task automatic short_core_reset(output real fall_ns, output real rise_ns);
    @(posedge clk_core);
    #(0.29);
    rst_core_n  = 1'b0;
    core_pulsed = 1'b1;
    fall_ns     = $realtime;
    repeat (CORE_RESET_MIN) @(posedge clk_core);
    #(0.29);
    rst_core_n = 1'b1;
    rise_ns    = $realtime;
  endtask

  function automatic beat_t stray_beat();
    beat_t beat;
    beat.first = 1'b0;
    beat.last  = 1'b0;
    for (int w = 0; w < 32; w++) begin
      beat.data[32 * w +: 32] = draw(4);
    end
    return beat;
  endfunction

  // One core register access with a minimum core reset that starts
  // start_cycles core cycles after a falling edge of clk_reg. The request
  // rises at the next falling edge, REG_RATIO core cycles later, so the first
  // starts lie ahead of the request. A read of DROPPED must give the count
  // before the reset or 0, and the count when it completed before the reset.
  // A write of CTRL.PAUSE must be served exactly once, seen where in_ready
  // falls. Served before the reset reaches the core registers it is undone
  // by it, served after it holds.
  //
  // A write served in the last cycles before the reset reaches the registers
  // shows no fall of in_ready, because the reset clears in_ready at the edge
  // where the fall would show. No port tells such a write from one that was
  // acknowledged and never served. No fall with CTRL at 0 is therefore
  // accepted only where such a serve was possible, that is where clk_core
  // had an edge between the clk_reg edge that took the request and the edge
  // that the reset reached, and the acknowledge came after the pin fell.
  task automatic reset_in_access(bit write, int start_cycles, int strays, output int access_cycles,
                                 output string problem);
    logic [31:0] value;
    real         request_ns;
    real         fall_ns;
    real         rise_ns;
    real         left_ns;
    int          request_cycle;
    real         ack_ns;
    real         taken_ns;
    bit          hidden;
    string       what;
    problem = "";

    // DROPPED from 0 to strays
    if (!write) begin
      for (int i = 0; i < strays; i++) begin
        send_queue.push_back(stray_beat());
      end
      wait_sent(100, "strays ahead of a core reset");
      wait_core(8);
    end

    side_done   = 1'b0;
    ack_rise_ns = 0.0;
    @(negedge clk_reg);
    pause_falls = 0;
    fork
      begin
        @(negedge clk_reg);
        request_ns    = $realtime;
        request_cycle = cycle;
        reg_start(write, write ? ADDR_CTRL : ADDR_DROPPED, write ? 32'h1 : 32'h0);
        reg_finish(side_value, 1'b0);
        side_cycles = cycle - request_cycle;
        side_done   = 1'b1;
      end
    join_none
    if (start_cycles >= 0) begin
      wait_core(start_cycles);
      short_core_reset(fall_ns, rise_ns);
    end else begin
      fall_ns = 1.0e9;
      rise_ns = 1.0e9;
    end
    wait (side_done);
    value         = side_value;
    access_cycles = side_cycles;
    ack_ns        = ack_rise_ns;
    if (start_cycles < 0) begin
      wait_core(16);
      return;
    end
    left_ns = rise_ns + (RESET_EDGES + 1) * period_ns;
    if ($realtime < left_ns) begin
      #(left_ns - $realtime);
    end
    wait_core(16);

    what = $sformatf("core reset %0d core cycles after the clk_reg edge, %0.1f ns from the request, acknowledged at %0.1f ns",
                     start_cycles, fall_ns - request_ns, ack_ns - request_ns);
    taken_ns = request_ns + REG_PERIOD_NS / 2.0;
    hidden   = taken_ns < core_reached_ns - period_ns && ack_ns > fall_ns;

    if (!write) begin
      if (ack_ns < fall_ns && value !== strays) begin
        problem = $sformatf("DROPPED reads %08h, expected %0d before the reset (%s)", value, strays, what);
      end else if (request_ns > left_ns && value !== 32'h0) begin
        problem = $sformatf("DROPPED reads %08h, expected 0 after the reset (%s)", value, what);
      end else if (value !== strays && value !== 32'h0) begin
        problem = $sformatf("DROPPED reads %08h, a value it never held, expected %0d or 0 (%s)", value, strays, what);
      end
    end else begin
      wait_link();
      reg_read(ADDR_CTRL, value);
      if (pause_falls > 1) begin
        problem = $sformatf("the write of CTRL was served %0d times (%s)", pause_falls, what);
      end else if (ack_ns < fall_ns && value !== 32'h0) begin
        problem = $sformatf("CTRL reads %08h after a write completed before the reset (%s)", value, what);
      end else if (pause_falls == 1 && pause_fall_ns < core_reached_ns && value !== 32'h0) begin
        problem = $sformatf("CTRL reads %08h after a write served before the reset (%s)", value, what);
      end else if (pause_falls == 1 && pause_fall_ns > core_reached_ns && value !== 32'h1) begin
        problem = $sformatf("CTRL reads %08h after a write served once the core left reset (%s)", value, what);
      end else if (pause_falls == 0 && value !== 32'h0) begin
        problem = $sformatf("CTRL reads %08h with no fall of in_ready (%s)", value, what);
      end else if (pause_falls == 0 && !hidden) begin
        problem = $sformatf("the write of CTRL was acknowledged and never served (%s)", what);
      end
      if (value === 32'h1) begin
        reg_write(ADDR_CTRL, 32'h0);
      end
    end
  endtask

  // Minimum core resets at every core clock phase of a clk_reg period, each
  // met by a read of REG_STATUS raised 0 to 5 clk_reg cycles after the
  // reset starts. At least one of those reads must see CORE_RESET.
  task automatic core_reset_status();
    logic [31:0] value;
    real         fall_ns;
    real         rise_ns;
    bit          seen;
    int          missed;
    missed = 0;
    for (int phase = 0; phase < REG_RATIO; phase++) begin
      seen = 1'b0;
      for (int delay = 0; delay < STATUS_DELAYS; delay++) begin
        side_done = 1'b0;
        @(negedge clk_reg);
        fork
          begin
            repeat (delay) @(negedge clk_reg);
            reg_start(1'b0, ADDR_REG_STATUS, '0);
            reg_finish(side_value);
            side_done = 1'b1;
          end
        join_none
        wait_core(phase);
        short_core_reset(fall_ns, rise_ns);
        wait (side_done);
        seen |= side_value[0];
        repeat (6) @(negedge clk_reg);
      end
      if (!seen) begin
        missed++;
        $display("core reset status: a reset of %0d core cycles from %0.1f ns, phase %0d, never read as CORE_RESET",
                 CORE_RESET_MIN, fall_ns, phase);
      end
    end
    if (missed > 0) begin
      fail($sformatf("REG_STATUS.CORE_RESET misses minimum core resets at %0d of %0d phases", missed, REG_RATIO));
    end
  endtask

  // Register port against core resets: an access raised during a core
  // reset, a minimum reset at every core cycle of an access, and the status
  // bit for each such reset
  task automatic register_port_resets();
    logic [31:0] value;
    real         fall_ns;
    real         rise_ns;
    int          window;
    int          ignored;
    int          strays;
    int          missed;
    string       problem;
    string       what;

    // access raised in a held reset
    strays = 3;
    for (int i = 0; i < strays; i++) begin
      send_queue.push_back(stray_beat());
    end
    wait_sent(100, "strays ahead of a held core reset");
    wait_core(8);
    reg_expect(ADDR_DROPPED, strays, FULL_MASK, "strays ahead of a held core reset");
    @(posedge clk_core);
    #(0.29);
    rst_core_n  = 1'b0;
    core_pulsed = 1'b1;
    for (int i = 0; i < 16; i++) begin
      reg_read(ADDR_REG_STATUS, value);
      if (value[0]) begin
        break;
      end
    end
    if (!value[0]) begin
      fail("REG_STATUS.CORE_RESET stays 0 with rst_core_n held low");
    end
    held_access(1'b0, ADDR_DROPPED, '0, value);
    if (value !== 32'h0) begin
      fail($sformatf("DROPPED read raised in core reset gives %08h, expected 0 after the reset", value));
    end
    @(posedge clk_core);
    #(0.29);
    rst_core_n  = 1'b0;
    core_pulsed = 1'b1;
    repeat (4) @(negedge clk_reg);
    held_access(1'b1, ADDR_CTRL, 32'h1, value);
    reg_expect(ADDR_CTRL, 32'h1, FULL_MASK, "write of CTRL raised in core reset");

    // PAUSE would keep the strays out, so a reset clears it and DROPPED
    short_core_reset(fall_ns, rise_ns);
    wait_core(16);

    // access time without a reset, plus the clk_reg period ahead of the request
    reset_in_access(1'b0, -1, 0, window, problem);
    window += REG_RATIO;
    $display("reset in access: %0d core cycles from request to the end of the handshake", window);

    // reset at every core cycle of a counter read, then of a CTRL write
    for (int write = 0; write < 2; write++) begin
      missed = 0;
      for (int start = 0; start <= window; start++) begin
        reset_in_access(write == 1, start, 1 + start % 5, ignored, problem);
        if (problem != "") begin
          missed++;
          if (missed <= 4) begin
            $display("reset in access: %s", problem);
          end
        end
      end
      if (missed > 0) begin
        what = write == 1 ? "CTRL write" : "DROPPED read";
        fail($sformatf("%s across a core reset wrong at %0d of %0d starts", what, missed, window + 1));
      end
    end

    core_reset_status();
    wait_core(40);
    check_registers(32'h0, 0, 0, 0, 0, "register port resets");
  endtask

  // Cuts an access short with a register reset. The next request comes in
  // the first clk_reg cycle after the reset ends.
  task automatic reg_reset_during(bit write, logic [7:0] addr, logic [31:0] data, int hold);
    @(negedge clk_reg);
    reg_start(write, addr, data);
    repeat (hold) @(negedge clk_reg);
    #(3.7);
    if (expect_queue.size() == 0) begin
      fail("output finished before a register reset, decoding was not running");
    end
    rst_reg_n  = 1'b0;
    reg_pulsed = 1'b1;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    repeat (RESET_HOLD) @(negedge clk_reg);
    #(2.9);
    rst_reg_n = 1'b1;
    wait (reg_high_edges >= RESET_EDGES);
    @(negedge clk_reg);
  endtask

  // Register resets with decoding running, after the counts given
  task automatic register_resets(int chunks_before, int dropped, int errors);
    logic [31:0] value;
    int          chunks;
    chunks = 5;
    out_ready_percent = 10;
    for (int i = 0; i < chunks; i++) begin
      send_chunk(good_chunk(i));
    end
    wait_sent(3000, "register resets");
    wait_core(60);

    // core read cut short
    reg_reset_during(1'b0, ADDR_CHUNKS_OUT, '0, 2);
    reg_start(1'b0, ADDR_CHUNKS_IN, '0);
    reg_finish(value);
    if (value !== chunks_before + chunks) begin
      fail($sformatf("CHUNKS_IN reads %08h after register reset, expected %0d", value, chunks_before + chunks));
    end

    // register read cut short
    reg_reset_during(1'b0, ADDR_ID, '0, 1);
    reg_start(1'b0, ADDR_ID, '0);
    reg_finish(value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %08h after register reset", value));
    end

    // A write cut short may or may not take effect, so this one writes the
    // value that CTRL already holds.
    reg_reset_during(1'b1, ADDR_CTRL, 32'h0, 1);
    reg_start(1'b0, ADDR_CTRL, '0);
    reg_finish(value);
    if (value[0] !== 1'b0) begin
      fail($sformatf("CTRL reads %08h after register reset", value));
    end

    out_ready_percent = 100;
    wait_drained(4000, "register resets");
    wait_core(40);
    check_registers(32'h0, chunks_before + chunks, chunks_before + chunks, dropped, errors, "register resets");
  endtask

  // Drops out_ready just before each chunk's last beats, so that tiles
  // finish and go idle while the collector holds their beats. The credits
  // then come back to idle tiles after a long gap.
  task automatic run_idle_gaps();
    int tail [6] = '{0, 1, 3, 6, 7, 2};
    int mark;
    load_case("workload");
    power_up(1'b0);
    start_watchdog(20000);
    for (int round = 0; round < 6; round++) begin
      mark = beats_out;
      out_ready_percent = 100;
      out_beat_limit    = mark + BEATS - tail[round];
      send_chunk(good_chunk(round));
      wait_sent(1000, "idle_gaps");
      wait_beats_out(mark + BEATS - tail[round], 1000, "idle_gaps");
      wait_core(250 + draw(2) % 200);
      if (round == 5) begin
        out_beat_limit    = NO_LIMIT;
        out_ready_percent = 20;
      end
      send_chunk(good_chunk(round + 1));
      wait_sent(1000, "idle_gaps");
      wait_core(40);
      out_beat_limit = NO_LIMIT;
      wait_drained(1500, "idle_gaps");
      out_ready_percent = 100;
      wait_core(300);
    end
    wait_core(40);
    check_registers(32'h0, 12, 12, 0, 0, "idle_gaps");
  endtask

  // A chunk offered while a write of CTRL.PAUSE crosses, one core cycle
  // later each round, until PAUSE shuts the port before the header. When the
  // port has taken the header, and at most two data beats, before PAUSE
  // reached the dispatcher, those beats are a chunk in the block, so BUSY
  // must read 1 until its last output beat has left.
  task automatic busy_under_pause(output int rounds);
    int          mark;
    int          taken;
    int          held;
    int          beats;
    logic [31:0] value;
    held   = 0;
    rounds = 0;
    for (int offset = PAUSE_FIRST; offset <= PAUSE_LAST; offset++) begin
      rounds++;
      @(negedge clk_reg);
      mark = beats_in;
      reg_start(1'b1, ADDR_CTRL, 32'h1);
      wait_core(offset);
      beats = send_queue.size();
      single_lane = offset % 8;
      queue_chunks(1, offset % 2 == 0 ? STYLE_LIGHT : STYLE_QUIET);
      beats = send_queue.size() - beats;
      reg_finish(value);
      wait_core(40);
      taken = beats_in - mark;

      // header waiting at the head
      if (taken >= 1 && taken <= 3) begin
        held++;
        out_ready_percent = 0;
        reg_expect(ADDR_STATUS, BUSY, STATUS_MASK,
                   $sformatf("%0d beats of a %0d-beat chunk held under PAUSE, offered %0d cycles after reg_req",
                             taken, beats, offset));
        if (beats_in != mark + taken) begin
          fail($sformatf("the port took beat %0d of a chunk under PAUSE", beats_in - mark));
        end
      end else if (taken == 0) begin
        reg_expect(ADDR_STATUS, 32'h0, STATUS_MASK, "no beat taken before PAUSE");
      end

      // chunk completes once PAUSE is cleared
      reg_write(ADDR_CTRL, 32'h0);
      wait_beats_in(mark + beats, 400, "chunk held under PAUSE");
      wait_core(100);
      if (out_ready_percent == 0) begin
        reg_expect(ADDR_STATUS, BUSY, STATUS_MASK, "chunk decoded after PAUSE, output held");
      end
      out_ready_percent = 100;
      wait_drained(1500, "chunk held under PAUSE");
      reg_expect(ADDR_STATUS, 32'h0, STATUS_MASK, "last output beat of the chunk held under PAUSE");
      if (taken == 0) begin
        break;
      end
    end
    if (held == 0) begin
      fail("no offer left a header waiting under PAUSE");
    end
    $display("busy under PAUSE: %0d of %0d offers left a header waiting", held, rounds);
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [7:0]  unlisted [13] = '{8'h02, 8'h03, 8'h07, 8'h0c, 8'h0f, 8'h10, 8'h21,
                                   8'h44, 8'h45, 8'h48, 8'h80, 8'h84, 8'hff};
    beat_t       beat;
    int          mark;
    int          headers;
    int          entry;
    int          rounds;
    load_case("workload");
    power_up(1'b1);
    start_watchdog(60000);

    // core held in reset, a write of CTRL waits for it
    reg_expect(ADDR_ID,         ID_VALUE, FULL_MASK, "core in reset");
    reg_expect(ADDR_REG_STATUS, 32'h1,    BIT0_MASK, "core in reset");
    held_access(1'b1, ADDR_CTRL, 32'h1, value);
    reg_expect(ADDR_CTRL,       32'h1,    FULL_MASK, "write raised in core reset");
    reg_write (ADDR_CTRL,       32'h0);
    repeat (4) @(negedge clk_reg);
    reg_expect(ADDR_REG_STATUS, 32'h0,    BIT0_MASK, "core out of reset");

    // reset values
    check_registers(32'h0, 0, 0, 0, 0, "reset value");

    // read-only registers ignore writes
    reg_write(ADDR_ID,         32'h0);
    reg_write(ADDR_REG_STATUS, 32'hffff_ffff);
    reg_write(ADDR_STATUS,     32'hffff_ffff);
    reg_write(ADDR_CHUNKS_IN,  32'ha5a5_a5a5);
    reg_write(ADDR_CHUNKS_OUT, 32'h5a5a_5a5a);
    reg_write(ADDR_DROPPED,    32'h0000_0007);
    reg_write(ADDR_ERRORS,     32'h8000_0001);
    reg_write(ADDR_CLEAR,      32'hffff_ffff);
    check_registers(32'h0, 0, 0, 0, 0, "read-only write");

    // unlisted numbers
    foreach (unlisted[i]) begin
      reg_expect(unlisted[i], 32'h0, FULL_MASK, "unlisted number");
    end
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hffff_ffff);
    end
    reg_expect(ADDR_CTRL, 32'h0, FULL_MASK, "write to unlisted numbers");
    foreach (unlisted[i]) begin
      reg_expect(unlisted[i], 32'h0, FULL_MASK, "unlisted number after write");
    end

    // counters count
    send_chunk(good_chunk(0));
    wait_drained(1500, "registers first chunk");
    wait_core(20);
    reg_expect(ADDR_CHUNKS_IN,  32'd1, FULL_MASK, "one chunk");
    reg_expect(ADDR_CHUNKS_OUT, 32'd1, FULL_MASK, "one chunk");
    reg_expect(ADDR_STATUS,     32'h0, STATUS_MASK, "one chunk");

    // PAUSE between chunks
    reg_write(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_CTRL, 32'h1, BIT0_MASK, "PAUSE set");
    in_ready_low = 1'b1;
    mark = headers_in;
    send_chunk(good_chunk(1));
    wait_core(200);
    if (headers_in != mark) begin
      fail("a header was taken while CTRL.PAUSE was 1 and no chunk was open");
    end
    in_ready_low = 1'b0;
    reg_write(ADDR_CTRL, 32'h0);
    wait_drained(1500, "registers after PAUSE cleared");

    // PAUSE during a chunk
    out_ready_percent = 0;
    mark = beats_in;
    entry = good_chunk(2);
    send_chunk(entry);
    wait_beats_in(mark + 10, 200, "registers PAUSE in chunk");
    send_hold = 1'b1;
    reg_write(ADDR_CTRL, 32'h1);
    headers = headers_in;
    send_chunk(good_chunk(3));
    send_hold = 1'b0;
    wait_beats_in(mark + entry_span[entry], 400, "chunk started before PAUSE");
    wait_core(1);
    in_ready_low = 1'b1;
    wait_core(100);
    reg_expect(ADDR_STATUS,     BUSY,  STATUS_MASK, "output held");
    reg_expect(ADDR_CHUNKS_IN,  32'd3, FULL_MASK,   "output held");
    reg_expect(ADDR_CHUNKS_OUT, 32'd2, FULL_MASK,   "output held");
    out_ready_percent = 100;
    while (expect_queue.size() > 1) begin
      @(negedge clk_core);
    end
    wait_core(60);
    reg_expect(ADDR_STATUS, 32'h0, STATUS_MASK, "paused and empty");
    if (headers_in != headers) begin
      fail($sformatf("a header was taken %0d cycles after a chunk that started before CTRL.PAUSE",
                     header_cycle - final_cycle));
    end
    in_ready_low = 1'b0;
    reg_write(ADDR_CTRL, 32'h0);
    wait_drained(1500, "registers after second PAUSE");

    // sticky bits and CLEAR
    entry = good_chunk(4);
    beat = stim_beat(entry_header[entry] + 1);
    send_queue.push_back(beat);
    beat = stim_beat(entry_header[entry]);
    beat.data[15:8] = 8'd129;
    send_queue.push_back(beat);
    for (int i = 0; i < 6; i++) begin
      beat = stim_beat(entry_header[entry] + i);
      beat.last = (i == 5);
      send_queue.push_back(beat);
    end
    send_chunk(good_chunk(5));
    wait_drained(1500, "registers error beats");
    wait_core(20);
    reg_expect(ADDR_STATUS, HDR_ERR | FRAME_ERR, STATUS_MASK, "sticky bits");
    reg_write (ADDR_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, HDR_ERR | FRAME_ERR, STATUS_MASK, "write to STATUS");
    reg_write (ADDR_CLEAR,  HDR_ERR);
    reg_expect(ADDR_STATUS, FRAME_ERR, STATUS_MASK, "CLEAR of HDR_ERR");
    reg_write (ADDR_CLEAR,  FRAME_ERR);
    reg_expect(ADDR_STATUS, 32'h0, STATUS_MASK, "CLEAR of FRAME_ERR");

    wait_core(20);
    check_registers(32'h0, 5, 5, 2, 1, "registers");

    busy_under_pause(rounds);
    check_registers(32'h0, 5 + rounds, 5 + rounds, 2, 1, "busy under PAUSE");
    register_resets(5 + rounds, 2, 1);
  endtask

  task automatic run_idle();
    int idle_cycles;
    power_up(1'b0);
    idle_cycles = 3000;
    start_watchdog(idle_cycles + 4000);
    out_ready_percent = 100;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_core(idle_cycles);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    check_registers(32'h0, 0, 0, 0, 0, "idle");
  endtask

  // The four phased scan clocks with random chain inputs. Each chain's
  // input changes 1.25 ns after its own clock rises, clear of every edge.
  task automatic scan_clocks(int periods, int stream);
    int phase;
    for (int step = 0; step < 4 * periods; step++) begin
      phase = step % 4;
      scan_clk[phase]           = 1'b1;
      scan_clk[(phase + 2) % 4] = 1'b0;
      #(SCAN_STEP_NS / 2.0);
      for (int chain = 0; chain < 32; chain++) begin
        if (((chain >> 2) & 3) == phase) begin
          scan_in[chain] = draw(stream) % 2 == 1;
        end
      end
      #(SCAN_STEP_NS / 2.0);
    end
    scan_clk = '0;
  endtask

  task automatic run_shift();
    int periods;
    periods    = 300;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    #(10.0);
    $display("FIGURE shift_start_ns %0.1f", $realtime);
    scan_clocks(periods, 2);
    $display("FIGURE shift_end_ns %0.1f", $realtime);
    $display("shift: %0d scan clock periods", periods);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int high_ps;
    int total_ps;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      total_ps = int'(period_ns * 1000.0);
      high_ps  = total_ps / 2 + total_ps % 2;
      core_high_ns = real'(high_ps) / 1000.0;
      core_low_ns  = real'(total_ps - high_ps) / 1000.0;
    end
    random_state[0] = 32'h9e37_79b9 ^ seed;
    random_state[1] = 32'h7f4a_7c15 ^ (seed << 8);
    random_state[2] = 32'h94d0_49bb ^ (seed << 16);
    random_state[3] = 32'h2545_f491 ^ (seed << 24);
    random_state[4] = 32'h6a09_e667 ^ (seed * 32'h0001_0001);
    $display("RUN %s seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload",
      "uneven",
      "boundary",
      "special",
      "dense":      run_playback();
      "malformed":  run_malformed();
      "stalls":     run_stalls();
      "reset_core": run_reset_core();
      "idle_gaps":  run_idle_gaps();
      "registers":  run_registers();
      "idle":       run_idle();
      "shift":      run_shift();
      default:      abort_run({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
