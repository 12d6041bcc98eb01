// ============================================================================
// dcmp_tables.sv
// Two banks of range tables held in flops
// ============================================================================

module dcmp_tables
  import dcmp_tile_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Writes from the header parser
  input  logic [WORD_BITS-1:0]                write_data,
  input  logic [2:0]                          table_write,
  input  logic                                write_bank,
  input  logic                                cum_shift,
  input  logic [CUM_BITS-1:0]                 cum_value,
  input  logic [3:0]                          freq_index,
  output logic [FREQ_BITS-1:0]                freq_value,

  // Views for the lane stages
  input  logic                                bank_stage1,
  input  logic                                bank_stage2,
  input  logic                                bank_stage2_next,
  output logic [RANGES-1:1][CUM_BITS-1:0]     cum_stage1,
  output logic [RANGES-1:0][FREQ_BITS-1:0]    freq_stage2,
  output logic [RANGES-1:1][FREQ_BITS-1:0]    cum_stage2,
  output logic [RANGES-1:0][BASE_BITS-1:0]    base_stage2,
  output logic [RANGES-1:0][NB_BITS-1:0]      nb_stage2
);

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [1:0][RANGES-1:0][FREQ_BITS-1:0]   freq_bank;
  logic [1:0][RANGES-1:1][CUM_BITS-1:0]    cum_bank;
  logic [1:0][RANGES-1:0][BASE_BITS-1:0]   base_bank;
  logic [1:0][RANGES-1:0][NB_BITS-1:0]     nb_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [2:0]                       word_clk;
    logic                             cum_clk;
    logic                             bank_selected;
    logic [WORD_BITS-1:0]             word0;
    logic [WORD_BITS-1:0]             word1;
    logic [63:0]                      base_high;
    logic [RANGES-1:0][NB_BITS-1:0]   nb;
    logic [RANGES-1:1][CUM_BITS-1:0]  cum;
    logic [2*WORD_BITS-1:0]           low_words;

    assign bank_selected = write_bank == 1'(b);

    for (genvar w = 0; w < 3; w++) begin : g_word_gate
      dcmp_clock_gate u_word_gate (
        .clk       (clk),
        .enable    ((table_write[w] & bank_selected) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (word_clk[w])
      );
    end

    dcmp_clock_gate u_cum_gate (
      .clk       (clk),
      .enable    ((cum_shift & bank_selected) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (cum_clk)
    );

    // Words 0 and 1 hold the frequencies and the low bases
    always_ff @(posedge word_clk[0]) begin
      word0 <= write_data;
    end

    always_ff @(posedge word_clk[1]) begin
      word1 <= write_data;
    end

    // Word 2 holds the high bases and the offset widths
    always_ff @(posedge word_clk[2]) begin
      base_high <= write_data[63:0];
      for (int s = 0; s < RANGES; s++) begin
        nb[s] <= write_data[64 + 4*s +: NB_BITS];
      end
    end

    // Cumulative frequencies arrive in order and shift down
    always_ff @(posedge cum_clk) begin
      cum[RANGES-1] <= cum_value;
      for (int k = 1; k < RANGES - 1; k++) begin
        cum[k] <= cum[k+1];
      end
    end

    assign low_words   = {word1, word0};
    assign cum_bank[b] = cum;
    assign nb_bank[b]  = nb;

    for (genvar s = 0; s < RANGES; s++) begin : g_field
      assign freq_bank[b][s] = low_words[FREQ_BITS*s +: FREQ_BITS];
      if (s < 8) begin : g_base_low
        assign base_bank[b][s] = low_words[192 + BASE_BITS*s +: BASE_BITS];
      end else begin : g_base_high
        assign base_bank[b][s] = base_high[BASE_BITS*(s-8) +: BASE_BITS];
      end
    end
  end

  // ==========================================================================
  // Frequency view of stage 2
  // ==========================================================================

  // The frequencies feed the multiplier, so stage 2 reads them from a copy of its bank held in
  // flops. The copy reloads when the bank of stage 2 changes or a write reaches the bank it holds.
  logic                                view_clk;
  logic                                view_load;
  logic                                view_bank;
  logic                                view_stale;
  logic                                view_hit;
  logic [RANGES-1:0][FREQ_BITS-1:0]    freq_view;

  assign view_hit  = (|table_write[1:0]) & (write_bank == bank_stage2_next);
  assign view_load = (bank_stage2_next != view_bank) | view_stale;

  dcmp_clock_gate u_view_gate (
    .clk       (clk),
    .enable    (view_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (view_clk)
  );

  always_ff @(posedge view_clk) begin
    freq_view <= freq_bank[bank_stage2_next];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      view_bank  <= 1'b0;
      view_stale <= 1'b1;
    end else begin
      if (view_load) begin
        view_bank <= bank_stage2_next;
      end
      view_stale <= view_hit | (view_stale & ~view_load);
    end
  end

  // ==========================================================================
  // Views
  // ==========================================================================

  assign freq_value  = freq_bank[write_bank][freq_index];
  assign cum_stage1  = cum_bank[bank_stage1];
  assign freq_stage2 = freq_view;
  assign base_stage2 = base_bank[bank_stage2];
  assign nb_stage2   = nb_bank[bank_stage2];

  for (genvar k = 1; k < RANGES; k++) begin : g_cum_stage2
    assign cum_stage2[k] = cum_bank[bank_stage2][k][11:0];
  end

endmodule
