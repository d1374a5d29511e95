// The deblocking window holds 20x20 luma samples and 11x11 of each chroma component
// in flops. Region loading writes it through the rec, strip and top-row ports, and
// the filter lines write their results back by pass and step. Luma line l always
// serves edge 4 (l < 2) or 12 (l >= 2) on the rows or columns of parity l % 2, and
// chroma line 0 serves Cb and line 1 Cr, so every sample has at most one filter
// writer in each pass. Every window row sits behind its own clock gate, and the
// rows with strip columns have a second gate for columns 0 to 3 (chroma 0 to 2).
// Row gate enables are registered a cycle ahead of the write, so the rec, strip and
// top words are all written one edge after their write enable.
module filter_window (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        rst_next,
  input  logic                        test_mode,

  // region loading
  input  logic                        rec_we,
  input  logic [6:0]                  rec_index,
  input  logic [39:0]                 rec_data,
  input  logic                        strip_we,
  input  logic [3:0]                  strip_index,
  input  logic [119:0]                strip_data,
  input  logic                        top_we,
  input  logic [1:0]                  top_plane,
  input  logic [1:0]                  top_row,
  input  logic [199:0]                top_data,
  input  logic                        shift_up,             // unused, the loader never shifts

  // filter write-back
  input  logic                        filter_busy,
  input  logic [7:0]                  line_vertical,
  input  logic [9:0]                  line_horizontal,
  input  logic [3:0][5:0]             luma_line_write,
  input  logic [3:0][5:0][9:0]        luma_line_data,
  input  logic [1:0][3:0]             chroma_line_write,
  input  logic [1:0][3:0][9:0]        chroma_line_data,

  // contents
  output logic [19:0][19:0][9:0]      luma,
  output logic [10:0][10:0][9:0]      cb,
  output logic [10:0][10:0][9:0]      cr
);

  // Rec words. The word select is decoded into one-hot flops first, because rec_index
  // comes from region_control and each word drives forty sample selects.
  logic        rec_pending;
  logic [95:0] rec_hit;
  logic [15:0] rec_luma_row;
  logic [1:0][7:0] rec_chroma_row;
  logic [39:0] rec_sample;
  logic        rec_hit_clock;
  logic        rec_clock;

  (* keep *) logic rec_hit_rst;

  (* keep *) always_ff @(posedge clk) begin
    rec_hit_rst <= rst_next;
  end

  clock_gate u_rec_hit_gate (
    .clk_in      (clk),
    .enable      (rec_we | rec_pending | rec_hit_rst),
    .test_enable (test_mode),
    .clk_out     (rec_hit_clock)
  );

  always_ff @(posedge rec_hit_clock) begin
    if (rst) begin
      rec_pending <= 1'b0;
      rec_hit <= '0;
      rec_luma_row <= '0;
      rec_chroma_row <= '0;
    end
    else begin
      rec_pending <= rec_we;
      for (int w = 0; w < 96; w++)
        rec_hit[w] <= rec_we && rec_index == 7'(w);
      for (int r = 0; r < 16; r++)
        rec_luma_row[r] <= rec_we && rec_index[6:2] == 5'(r);
      for (int k = 0; k < 2; k++)
        for (int r = 0; r < 8; r++)
          rec_chroma_row[k][r] <= rec_we && rec_index[6:1] == 6'(32 + 8 * k + r);
    end
  end

  (* keep *) logic rec_rst;

  (* keep *) always_ff @(posedge clk) begin
    rec_rst <= rst_next;
  end

  clock_gate u_rec_gate (
    .clk_in      (clk),
    .enable      (rec_we | rec_rst),
    .test_enable (test_mode),
    .clk_out     (rec_clock)
  );

  always_ff @(posedge rec_clock) begin
    rec_sample <= rec_data;
  end

  // Strip words, registered like the rec words (one cycle of write latency). The
  // loader starts the filter only after strip_we has been low for a cycle, so the
  // last strip word is in before the filter reads the window.
  logic         strip_pending;
  logic [9:0]   strip_hit;
  logic [119:0] strip_sample;
  logic         strip_hit_clock;
  logic         strip_clock;

  (* keep *) logic strip_hit_rst;

  (* keep *) always_ff @(posedge clk) begin
    strip_hit_rst <= rst_next;
  end

  clock_gate u_strip_hit_gate (
    .clk_in      (clk),
    .enable      (strip_we | strip_pending | strip_hit_rst),
    .test_enable (test_mode),
    .clk_out     (strip_hit_clock)
  );

  always_ff @(posedge strip_hit_clock) begin
    if (rst) begin
      strip_pending <= 1'b0;
      strip_hit <= '0;
    end
    else begin
      strip_pending <= strip_we;
      for (int w = 0; w < 10; w++)
        strip_hit[w] <= strip_we && strip_index == 4'(w);
    end
  end

  (* keep *) logic strip_rst;

  (* keep *) always_ff @(posedge clk) begin
    strip_rst <= rst_next;
  end

  clock_gate u_strip_gate (
    .clk_in      (clk),
    .enable      (strip_we | strip_rst),
    .test_enable (test_mode),
    .clk_out     (strip_clock)
  );

  always_ff @(posedge strip_clock) begin
    strip_sample <= strip_data;
  end

  // top rows, registered the same way
  logic         top_pending;
  logic [3:0]   top_luma_hit;
  logic [1:0][2:0] top_chroma_hit;
  logic [199:0] top_sample;
  logic         top_hit_clock;
  logic         top_clock;

  (* keep *) logic top_hit_rst;

  (* keep *) always_ff @(posedge clk) begin
    top_hit_rst <= rst_next;
  end

  clock_gate u_top_hit_gate (
    .clk_in      (clk),
    .enable      (top_we | top_pending | top_hit_rst),
    .test_enable (test_mode),
    .clk_out     (top_hit_clock)
  );

  always_ff @(posedge top_hit_clock) begin
    if (rst) begin
      top_pending <= 1'b0;
      top_luma_hit <= '0;
      top_chroma_hit <= '0;
    end
    else begin
      top_pending <= top_we;
      for (int r = 0; r < 4; r++)
        top_luma_hit[r] <= top_we && top_plane == 2'd0 && top_row == 2'(r);
      for (int k = 0; k < 2; k++)
        for (int r = 0; r < 3; r++)
          top_chroma_hit[k][r] <= top_we && top_plane == 2'(1 + k) && top_row == 2'(r);
    end
  end

  (* keep *) logic top_rst;

  (* keep *) always_ff @(posedge clk) begin
    top_rst <= rst_next;
  end

  clock_gate u_top_gate (
    .clk_in      (clk),
    .enable      (top_we | top_rst),
    .test_enable (test_mode),
    .clk_out     (top_clock)
  );

  always_ff @(posedge top_clock) begin
    top_sample <= top_data;
  end

  // Write-back registers, open while the filter runs. Its steps and write flags are
  // all zero by its last busy cycle.
  logic window_clock;

  (* keep *) logic window_rst;

  (* keep *) always_ff @(posedge clk) begin
    window_rst <= rst_next;
  end

  clock_gate u_window_gate (
    .clk_in      (clk),
    .enable      (filter_busy | window_rst),
    .test_enable (test_mode),
    .clk_out     (window_clock)
  );

  // The write-back steps and write flags arrive a cycle ahead of the line results
  // and are registered here, so that only local flops drive the sample selects.
  logic [7:0]      vertical_step;
  logic [9:0]      horizontal_step;
  logic [3:0][5:0] luma_write;
  logic [1:0][3:0] chroma_write;

  always_ff @(posedge window_clock) begin
    if (rst) begin
      vertical_step <= '0;
      horizontal_step <= '0;
      luma_write <= '0;
      chroma_write <= '0;
    end
    else begin
      vertical_step <= line_vertical;
      horizontal_step <= line_horizontal;
      luma_write <= luma_line_write;
      chroma_write <= chroma_line_write;
    end
  end

  // write-back row enables, decoded a cycle ahead
  logic       horizontal_next;
  logic [3:0] luma_line_active;
  logic [1:0] chroma_line_active;

  assign horizontal_next = |line_horizontal;

  for (genvar l = 0; l < 4; l++) begin : g_luma_active
    assign luma_line_active[l] = |luma_line_write[l];
  end

  for (genvar m = 0; m < 2; m++) begin : g_chroma_active
    assign chroma_line_active[m] = |chroma_line_write[m];
  end

  // luma rows
  for (genvar r = 0; r < 20; r++) begin : g_luma_row
    localparam bit ROW_VERTICAL = r >= 4;
    localparam bit ROW_HORIZONTAL = (r >= 1 && r <= 6) || (r >= 9 && r <= 14);
    localparam int ROW_STEP = ROW_VERTICAL ? (r - 4) / 2 : 0;
    localparam int ROW_PARITY = ROW_VERTICAL ? (r - 4) % 2 : 0;
    localparam int ROW_EDGE = (r < 8) ? 0 : 1;
    localparam int ROW_SLOT = ROW_HORIZONTAL ? r - 8 * ROW_EDGE - 1 : 0;

    logic row_vertical;
    logic row_horizontal;
    logic row_filter;
    logic row_clock;
    logic strip_row_clock;

    assign row_vertical = ROW_VERTICAL && line_vertical[ROW_STEP] && (luma_line_active[ROW_PARITY] || luma_line_active[2 + ROW_PARITY]);
    assign row_horizontal = ROW_HORIZONTAL && horizontal_next && (luma_line_write[2 * ROW_EDGE][ROW_SLOT] || luma_line_write[2 * ROW_EDGE + 1][ROW_SLOT]);

    always_ff @(posedge window_clock) begin
      if (rst)
        row_filter <= 1'b0;
      else
        row_filter <= row_vertical || row_horizontal;
    end

    if (r < 4) begin : g_top_gate
      (* keep *) logic row_rst;

      (* keep *) always_ff @(posedge clk) begin
        row_rst <= rst_next;
      end

      clock_gate u_row_gate (
        .clk_in      (clk),
        .enable      (top_luma_hit[r] | row_filter | row_rst),
        .test_enable (test_mode),
        .clk_out     (row_clock)
      );

      assign strip_row_clock = row_clock;
    end
    else begin : g_region_gate
      (* keep *) logic row_rst;

      (* keep *) always_ff @(posedge clk) begin
        row_rst <= rst_next;
      end

      clock_gate u_row_gate (
        .clk_in      (clk),
        .enable      (rec_luma_row[r - 4] | row_filter | row_rst),
        .test_enable (test_mode),
        .clk_out     (row_clock)
      );

      // Each strip row gate decodes its own copy of the strip hit, kept next to it and
      // away from the sample selects.
      (* keep *) logic strip_row_hit;

      (* keep *) always_ff @(posedge strip_hit_clock) begin
        if (rst)
          strip_row_hit <= 1'b0;
        else
          strip_row_hit <= strip_we && strip_index == 4'((r - 4) / 3);
      end

      (* keep *) logic strip_row_rst;

      (* keep *) always_ff @(posedge clk) begin
        strip_row_rst <= rst_next;
      end

      clock_gate u_strip_row_gate (
        .clk_in      (clk),
        .enable      (strip_row_hit | row_filter | strip_row_rst),
        .test_enable (test_mode),
        .clk_out     (strip_row_clock)
      );
    end

    for (genvar c = 0; c < 20; c++) begin : g_sample
      logic [9:0] sample_q;
      logic [9:0] sample_next;

      // sources that exist at this position
      localparam bit HAS_TOP = r < 4;
      localparam bit HAS_REC = r >= 4 && c >= 4;
      localparam bit HAS_STRIP = r >= 4 && c < 4;
      localparam bit HAS_VERTICAL = r >= 4 && ((c >= 1 && c <= 6) || (c >= 9 && c <= 14));
      localparam bit HAS_HORIZONTAL = c >= 1 && ((r >= 1 && r <= 6) || (r >= 9 && r <= 14));

      // writers and slots
      localparam int REC_WORD = HAS_REC ? 4 * (r - 4) + (c - 4) / 4 : 0;
      localparam int REC_LANE = HAS_REC ? (c - 4) % 4 : 0;
      localparam int STRIP_WORD = HAS_STRIP ? (r - 4) / 3 : 0;
      localparam int STRIP_LANE = HAS_STRIP ? 4 * ((r - 4) % 3) + c : 0;
      localparam int V_EDGE = (c < 8) ? 0 : 1;
      localparam int V_LINE = HAS_VERTICAL ? 2 * V_EDGE + (r - 4) % 2 : 0;
      localparam int V_STEP = HAS_VERTICAL ? (r - 4) / 2 : 0;
      localparam int V_SLOT = HAS_VERTICAL ? c - 8 * V_EDGE - 1 : 0;
      localparam int H_EDGE = (r < 8) ? 0 : 1;
      localparam int H_LINE = HAS_HORIZONTAL ? 2 * H_EDGE + (c - 1) % 2 : 0;
      localparam int H_STEP = HAS_HORIZONTAL ? (c - 1) / 2 : 0;
      localparam int H_SLOT = HAS_HORIZONTAL ? r - 8 * H_EDGE - 1 : 0;

      logic top_write;
      logic rec_write;
      logic strip_write;
      logic vertical_write;
      logic horizontal_write;
      logic hold;

      assign top_write = HAS_TOP && top_luma_hit[HAS_TOP ? r : 0];
      assign rec_write = HAS_REC && rec_hit[REC_WORD];
      assign strip_write = HAS_STRIP && strip_hit[STRIP_WORD];
      assign vertical_write = HAS_VERTICAL && vertical_step[V_STEP] && luma_write[V_LINE][V_SLOT];
      assign horizontal_write = HAS_HORIZONTAL && horizontal_step[H_STEP] && luma_write[H_LINE][H_SLOT];

      // Writers never meet on one sample, so the select is a plain AND-OR.
      assign hold = !(top_write || rec_write || strip_write || vertical_write || horizontal_write);
      assign sample_next = ({10{horizontal_write}} & luma_line_data[H_LINE][H_SLOT])
                         | ({10{vertical_write}} & luma_line_data[V_LINE][V_SLOT])
                         | ({10{strip_write}} & strip_sample[10 * STRIP_LANE +: 10])
                         | ({10{rec_write}} & rec_sample[10 * REC_LANE +: 10])
                         | ({10{top_write}} & top_sample[10 * c +: 10])
                         | ({10{hold}} & sample_q);

      if (HAS_STRIP) begin : g_strip_clock
        always_ff @(posedge strip_row_clock)
          sample_q <= sample_next;
      end
      else begin : g_row_clock
        always_ff @(posedge row_clock)
          sample_q <= sample_next;
      end

      assign luma[r][c] = sample_q;
    end
  end

  // chroma rows, Cb (k = 0) and Cr (k = 1)
  for (genvar k = 0; k < 2; k++) begin : g_chroma
    logic [10:0][10:0][9:0] plane;

    for (genvar r = 0; r < 11; r++) begin : g_row
      localparam bit ROW_VERTICAL = r >= 3;
      localparam bit ROW_HORIZONTAL = r >= 1 && r <= 4;
      localparam int ROW_STEP = ROW_VERTICAL ? r - 3 : 0;
      localparam int ROW_SLOT = ROW_HORIZONTAL ? r - 1 : 0;

      logic row_vertical;
      logic row_horizontal;
      logic row_filter;
      logic row_clock;
      logic strip_row_clock;

      assign row_vertical = ROW_VERTICAL && line_vertical[ROW_STEP] && chroma_line_active[k];
      assign row_horizontal = ROW_HORIZONTAL && horizontal_next && chroma_line_write[k][ROW_SLOT];

      always_ff @(posedge window_clock) begin
        if (rst)
          row_filter <= 1'b0;
        else
          row_filter <= row_vertical || row_horizontal;
      end

      if (r < 3) begin : g_top_gate
        (* keep *) logic row_rst;

        (* keep *) always_ff @(posedge clk) begin
          row_rst <= rst_next;
        end

        clock_gate u_row_gate (
          .clk_in      (clk),
          .enable      (top_chroma_hit[k][r] | row_filter | row_rst),
          .test_enable (test_mode),
          .clk_out     (row_clock)
        );

        assign strip_row_clock = row_clock;
      end
      else begin : g_region_gate
        (* keep *) logic row_rst;

        (* keep *) always_ff @(posedge clk) begin
          row_rst <= rst_next;
        end

        clock_gate u_row_gate (
          .clk_in      (clk),
          .enable      (rec_chroma_row[k][r - 3] | row_filter | row_rst),
          .test_enable (test_mode),
          .clk_out     (row_clock)
        );

        // Each strip row gate decodes its own copy of the strip hit, kept next to it and
        // away from the sample selects.
        (* keep *) logic strip_row_hit;

        (* keep *) always_ff @(posedge strip_hit_clock) begin
          if (rst)
            strip_row_hit <= 1'b0;
          else
            strip_row_hit <= strip_we && strip_index == 4'(6 + 2 * k + (r - 3) / 4);
        end

        (* keep *) logic strip_row_rst;

        (* keep *) always_ff @(posedge clk) begin
          strip_row_rst <= rst_next;
        end

        clock_gate u_strip_row_gate (
          .clk_in      (clk),
          .enable      (strip_row_hit | row_filter | strip_row_rst),
          .test_enable (test_mode),
          .clk_out     (strip_row_clock)
        );
      end

      for (genvar c = 0; c < 11; c++) begin : g_sample
        logic [9:0] sample_q;
        logic [9:0] sample_next;

        localparam bit HAS_TOP = r < 3;
        localparam bit HAS_REC = r >= 3 && c >= 3;
        localparam bit HAS_STRIP = r >= 3 && c < 3;
        localparam bit HAS_VERTICAL = r >= 3 && c >= 1 && c <= 4;
        localparam bit HAS_HORIZONTAL = r >= 1 && r <= 4 && c >= 1;

        localparam int REC_WORD = HAS_REC ? 64 + 16 * k + 2 * (r - 3) + (c - 3) / 4 : 0;
        localparam int REC_LANE = HAS_REC ? (c - 3) % 4 : 0;
        localparam int STRIP_WORD = HAS_STRIP ? 6 + 2 * k + (r - 3) / 4 : 0;
        localparam int STRIP_LANE = HAS_STRIP ? 3 * ((r - 3) % 4) + c : 0;
        localparam int V_STEP = HAS_VERTICAL ? r - 3 : 0;
        localparam int V_SLOT = HAS_VERTICAL ? c - 1 : 0;
        localparam int H_STEP = HAS_HORIZONTAL ? c - 1 : 0;
        localparam int H_SLOT = HAS_HORIZONTAL ? r - 1 : 0;

        logic top_write;
        logic rec_write;
        logic strip_write;
        logic vertical_write;
        logic horizontal_write;
        logic hold;

        assign top_write = HAS_TOP && top_chroma_hit[k][HAS_TOP ? r : 0];
        assign rec_write = HAS_REC && rec_hit[REC_WORD];
        assign strip_write = HAS_STRIP && strip_hit[STRIP_WORD];
        assign vertical_write = HAS_VERTICAL && vertical_step[V_STEP] && chroma_write[k][V_SLOT];
        assign horizontal_write = HAS_HORIZONTAL && horizontal_step[H_STEP] && chroma_write[k][H_SLOT];

        assign hold = !(top_write || rec_write || strip_write || vertical_write || horizontal_write);
        assign sample_next = ({10{horizontal_write}} & chroma_line_data[k][H_SLOT])
                           | ({10{vertical_write}} & chroma_line_data[k][V_SLOT])
                           | ({10{strip_write}} & strip_sample[10 * STRIP_LANE +: 10])
                           | ({10{rec_write}} & rec_sample[10 * REC_LANE +: 10])
                           | ({10{top_write}} & top_sample[10 * c +: 10])
                           | ({10{hold}} & sample_q);

        if (HAS_STRIP) begin : g_strip_clock
          always_ff @(posedge strip_row_clock)
            sample_q <= sample_next;
        end
        else begin : g_row_clock
          always_ff @(posedge row_clock)
            sample_q <= sample_next;
        end

        assign plane[r][c] = sample_q;
      end
    end
  end

  assign cb = g_chroma[0].plane;
  assign cr = g_chroma[1].plane;

endmodule
