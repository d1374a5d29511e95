// Pre-filter row packer: bottom window rows into 12-sample SRAM words
// Each of the ten rows (luma 0..3, Cb 0..2, Cr 0..2) keeps the samples of its
// unfinished word from the previous region column, and a row is packed as those
// samples followed by the window row. We register the selected row, its kept samples
// and the word selects first, and form word k from the registers a cycle later. The
// same row register carries the strip words and the next region's top rows.
module prefilter_packer (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_next,
  input  logic                   test_mode,

  // window rows 16..19 and chroma rows 8..10
  input  logic [3:0][19:0][9:0]  luma_rows,
  input  logic [2:0][10:0][9:0]  cb_rows,
  input  logic [2:0][10:0][9:0]  cr_rows,

  // row 0..9 and word of the row, one-hot, and the column alignment
  // keep_hot marks the row whose last word is being packed, so that its kept samples
  // are replaced.
  // The row select comes in four equal copies, to split its fanout: row_hot for the
  // kept samples, one for each half of the row mux, and row_select_hot for the word
  // selects and the spare byte.
  input  logic [9:0]             row_hot,
  input  logic [9:0]             row_low_hot,
  input  logic [9:0]             row_high_hot,
  input  logic [9:0]             row_select_hot,
  input  logic [2:0]             word_hot,
  input  logic [3:0]             luma_offset,
  input  logic [3:0]             chroma_offset,
  input  logic [9:0]             keep_hot,
  input  logic                   capture,

  // strip word, zero unless strip_select
  input  logic                   strip_select,
  input  logic [127:0]           strip_word,

  // side information of blocks 2x-4 .. 2x+1 of the bottom block row
  input  logic [5:0][15:0]       bottom_side,

  // one cycle after capture
  output logic [127:0]           packed_word,
  output logic [19:0][9:0]       row_samples
);

  // word and alignment selects, index 3k + p
  logic [8:0] luma_hot;
  logic [5:0] chroma_hot;
  logic [2:0] luma_align;
  logic [2:0] chroma_align;
  logic       row_luma;
  logic       row_chroma;

  assign row_luma = |row_select_hot[3:0];
  assign row_chroma = |row_select_hot[9:4];

  assign luma_align[0] = luma_offset == 4'd0;
  assign luma_align[1] = luma_offset == 4'd4;
  assign luma_align[2] = luma_offset == 4'd8;
  assign chroma_align[0] = chroma_offset == 4'd9;
  assign chroma_align[1] = chroma_offset == 4'd5;
  assign chroma_align[2] = chroma_offset == 4'd1;

  for (genvar k = 0; k < 3; k++) begin : g_word_select
    for (genvar p = 0; p < 3; p++) begin : g_align_select
      assign luma_hot[3 * k + p] = word_hot[k] && luma_align[p] && row_luma;
      if (k < 2) begin : g_chroma_select
        assign chroma_hot[3 * k + p] = word_hot[k] && chroma_align[p] && row_chroma;
      end
    end
  end

  // kept samples, right-aligned
  logic [3:0][79:0] luma_pending;
  logic [5:0][89:0] chroma_pending;

  for (genvar r = 0; r < 4; r++) begin : g_luma_keep
    logic        keep_clock;
    logic [79:0] kept;

    (* keep *) logic keep_rst;

    (* keep *) always_ff @(posedge clk) begin
      keep_rst <= rst_next;
    end

    clock_gate u_keep_gate (
      .clk_in      (clk),
      .enable      (keep_hot[r] | keep_rst),
      .test_enable (test_mode),
      .clk_out     (keep_clock)
    );

    always_ff @(posedge keep_clock) begin
      kept <= luma_rows[r][15:8];
    end

    assign luma_pending[r] = kept;
  end

  for (genvar m = 0; m < 6; m++) begin : g_chroma_keep
    logic             keep_clock;
    logic [10:0][9:0] window_row;
    logic [89:0]      kept;

    assign window_row = (m < 3) ? cb_rows[m % 3] : cr_rows[m % 3];

    (* keep *) logic keep_rst;

    (* keep *) always_ff @(posedge clk) begin
      keep_rst <= rst_next;
    end

    clock_gate u_keep_gate (
      .clk_in      (clk),
      .enable      (keep_hot[m + 4] | keep_rst),
      .test_enable (test_mode),
      .clk_out     (keep_clock)
    );

    always_ff @(posedge keep_clock) begin
      kept <= {window_row[7:0], kept[89:80]};
    end

    assign chroma_pending[m] = kept;
  end

  // row select
  logic [199:0] luma_row;
  logic [109:0] chroma_row;
  logic [79:0]  luma_kept;
  logic [89:0]  chroma_kept;

  always_comb begin
    luma_row = '0;
    luma_kept = '0;
    chroma_row = '0;
    chroma_kept = '0;
    for (int r = 0; r < 4; r++) begin
      luma_row = luma_row | (luma_rows[r] & {{100{row_high_hot[r]}}, {100{row_low_hot[r]}}});
      luma_kept = luma_kept | (luma_pending[r] & {80{row_hot[r]}});
    end
    for (int m = 0; m < 3; m++) begin
      chroma_row = chroma_row | (cb_rows[m] & {{10{row_high_hot[m + 4]}}, {100{row_low_hot[m + 4]}}})
                              | (cr_rows[m] & {{10{row_high_hot[m + 7]}}, {100{row_low_hot[m + 7]}}});
      chroma_kept = chroma_kept | (chroma_pending[m] & {90{row_hot[m + 4]}})
                                | (chroma_pending[m + 3] & {90{row_hot[m + 7]}});
    end
  end

  // spare byte: block 3j + r of this word column sits at 1 + p + 3k + r in bottom_side
  logic [95:0] side_flat;
  logic [15:0] block;
  logic [7:0]  spare;

  assign side_flat = bottom_side;

  always_comb begin
    block = '0;
    for (int k = 0; k < 2; k++)
      for (int p = 0; p < 3; p++)
        for (int r = 0; r < 3; r++)
          if (1 + p + 3 * k + r < 6)
            block = block | (side_flat[16 * (1 + p + 3 * k + r) +: 16]
                             & {16{chroma_hot[3 * k + p] && (row_select_hot[4 + r] || row_select_hot[7 + r])}});
    spare = (|row_select_hot[9:7]) ? block[15:8] : block[7:0];
  end

  // Selected row, kept samples and word selects. Only one of the row and strip
  // sources is non-zero, so they are simply ORed.
  logic             packer_clock;
  logic [199:0]     row_q;
  logic [89:0]      kept_q;
  logic [8:0]       luma_hot_q;
  logic [5:0]       chroma_hot_q;
  logic [7:0]       spare_q;

  (* keep *) logic row_rst;

  (* keep *) always_ff @(posedge clk) begin
    row_rst <= rst_next;
  end

  clock_gate u_row_gate (
    .clk_in      (clk),
    .enable      (capture | row_rst),
    .test_enable (test_mode),
    .clk_out     (packer_clock)
  );

  always_ff @(posedge packer_clock) begin
    row_q <= luma_row | {90'd0, chroma_row} | {72'd0, strip_word};
    kept_q <= {10'd0, luma_kept} | chroma_kept;
    luma_hot_q <= luma_hot;
    chroma_hot_q <= chroma_hot;
    spare_q <= spare;
  end

  assign row_samples = row_q;

  // luma word k with p kept groups: sample s is kept sample 8 - 4p + s, or window column 12k + s - 4p
  logic [119:0] luma_samples;

  always_comb begin
    luma_samples = '0;
    for (int s = 0; s < 12; s++) begin
      for (int k = 0; k < 3; k++) begin
        for (int p = 0; p < 3; p++) begin
          if (k == 0 && s < 4 * p)
            luma_samples[10 * s +: 10] = luma_samples[10 * s +: 10]
                                       | (kept_q[10 * (8 - 4 * p + s) +: 10] & {10{luma_hot_q[3 * k + p]}});
          else if (12 * k + s - 4 * p < 20)
            luma_samples[10 * s +: 10] = luma_samples[10 * s +: 10]
                                       | (row_q[10 * (12 * k + s - 4 * p) +: 10] & {10{luma_hot_q[3 * k + p]}});
        end
      end
    end
  end

  // chroma word k, kept count 9, 5 or 1 for p = 0, 1, 2
  logic [119:0] chroma_samples;

  always_comb begin
    chroma_samples = '0;
    for (int s = 0; s < 12; s++) begin
      for (int k = 0; k < 2; k++) begin
        for (int p = 0; p < 3; p++) begin
          if (k == 0 && s < 9 - 4 * p)
            chroma_samples[10 * s +: 10] = chroma_samples[10 * s +: 10]
                                         | (kept_q[10 * (4 * p + s) +: 10] & {10{chroma_hot_q[3 * k + p]}});
          else if (12 * k + s - 9 + 4 * p < 11)
            chroma_samples[10 * s +: 10] = chroma_samples[10 * s +: 10]
                                         | (row_q[10 * (12 * k + s - 9 + 4 * p) +: 10] & {10{chroma_hot_q[3 * k + p]}});
        end
      end
    end
  end

  // Luma, chroma and strip words are zero when not selected
  logic strip_q;

  always_ff @(posedge packer_clock) begin
    strip_q <= strip_select;
  end

  assign packed_word = {8'd0, luma_samples} | {spare_q, chroma_samples} | (row_q[127:0] & {128{strip_q}});

endmodule
