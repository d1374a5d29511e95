// Bench of the front end (region_control, row_store, filter_window, filter_control)
// against the reference model's region windows, which tests/unit/region_windows.py
// writes to the build folder. Every window is compared before filtering, at
// filter_start, and after it, at area_copy.
module front_filter_tb;
  import hacksaw_pkg::*;

  localparam int MAX_PICS = 16;
  localparam int MAX_REGIONS = 400;
  localparam int WINDOW_SAMPLES = 400 + 2 * 121;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_next = 1'b1;
  logic test_mode = 1'b0;

  always @(posedge clk) begin
    rst <= rst_next;
  end

  always #0.5 clk = !clk;

  int cycle = 0;

  always @(posedge clk)
    cycle++;

  // vectors
  string       folder;
  logic [31:0] lengths [2];
  logic [31:0] pics [MAX_PICS * 8];
  logic [39:0] rec_words [MAX_REGIONS * 96];
  logic [31:0] side_words [MAX_REGIONS * 4];
  logic [10:0] windows [MAX_REGIONS * 2 * WINDOW_SAMPLES];
  int          pic_total;
  int          region_total;
  int          gaps;
  int          seed;

  // DUT ports
  logic                   rec_s_valid = 1'b0;
  logic                   rec_pending = 1'b0;
  logic [39:0]            rec_s_data = '0;
  logic                   rec_s_ready;
  logic                   side_s_valid = 1'b0;
  logic [31:0]            side_s_data = '0;
  logic                   side_s_ready;
  logic                   links_open;
  logic                   take_req;
  logic                   take_ack = 1'b0;
  cfg_t                   cfg = '0;
  logic                   rec_we;
  logic [6:0]             rec_index;
  logic [39:0]            rec_data;
  logic                   strip_we;
  logic [3:0]             strip_index;
  logic [119:0]           strip_data;
  logic                   top_we;
  logic [1:0]             top_plane;
  logic [1:0]             top_row;
  logic [199:0]           top_data;
  logic                   shift_up;
  logic [19:0][19:0][9:0] luma;
  logic [10:0][10:0][9:0] cb;
  logic [10:0][10:0][9:0] cr;
  logic                   filter_start;
  region_t                filter_region;
  cfg_t                   filter_cfg;
  side_blocks_t           filter_side;
  logic                   filter_done;
  logic                   area_ready = 1'b0;
  logic                   area_copy;
  logic [30:0]            window_copy;
  region_t                area_region;
  cfg_t                   area_cfg;
  logic                   area_desc_valid;
  area_desc_t             area_desc;
  logic                   ctu_desc_valid;
  ctu_desc_t              ctu_desc;
  logic [8:0]             pre_ce;
  logic [8:0]             pre_we;
  logic [8:0][7:0]        pre_addr;
  logic [8:0][127:0]      pre_wd;
  logic [8:0][127:0]      pre_rd;
  logic [2:0][127:0]      dbk_row_rd;
  logic                   filter_busy;
  logic [7:0]             line_vertical;
  logic [9:0]             line_horizontal;
  logic [3:0][5:0]        luma_line_write;
  logic [3:0][5:0][9:0]   luma_line_data;
  logic [1:0][3:0]        chroma_line_write;
  logic [1:0][3:0][9:0]   chroma_line_data;

  region_control u_region_control (
    .clk (clk), .rst (rst), .rst_next (rst_next), .test_mode (test_mode),
    .rec_pin_valid (rec_pending),
    .rec_s_valid (rec_s_valid), .rec_s_data (rec_s_data), .rec_s_ready (rec_s_ready),
    .side_s_valid (side_s_valid), .side_s_data (side_s_data), .side_s_ready (side_s_ready),
    .links_open (links_open), .sweep_busy (1'b0),
    .take_req (take_req), .take_ack (take_ack), .cfg (cfg), .cfg_valid (1'b1),
    .rec_we (rec_we), .rec_index (rec_index), .rec_data (rec_data),
    .strip_we (strip_we), .strip_index (strip_index), .strip_data (strip_data),
    .top_we (top_we), .top_plane (top_plane), .top_row (top_row), .top_data (top_data),
    .shift_up (shift_up), .luma (luma), .cb (cb), .cr (cr),
    .filter_start (filter_start), .filter_region (filter_region), .filter_cfg (filter_cfg),
    .filter_side (filter_side), .filter_done (filter_done),
    .area_ready (area_ready), .area_copy (area_copy), .window_copy (window_copy), .area_region (area_region), .area_cfg (area_cfg),
    .area_desc_valid (area_desc_valid), .area_desc (area_desc), .area_desc_ready (1'b1),
    .ctu_desc_valid (ctu_desc_valid), .ctu_desc (ctu_desc), .ctu_desc_ready (1'b1),
    .pre_ce (pre_ce), .pre_we (pre_we), .pre_addr (pre_addr), .pre_wd (pre_wd), .pre_rd (pre_rd)
  );

  row_store u_row_store (
    .clk (clk), .rst (rst), .test_mode (test_mode),
    .pre_ce (pre_ce), .pre_we (pre_we), .pre_addr (pre_addr), .pre_wd (pre_wd), .pre_rd (pre_rd),
    .dbk_row_ce ('0), .dbk_row_we ('0), .dbk_row_addr ('0), .dbk_row_wd ('0), .dbk_row_rd (dbk_row_rd)
  );

  filter_window u_filter_window (
    .clk (clk), .rst (rst), .rst_next (rst_next), .test_mode (test_mode),
    .rec_we (rec_we), .rec_index (rec_index), .rec_data (rec_data),
    .strip_we (strip_we), .strip_index (strip_index), .strip_data (strip_data),
    .top_we (top_we), .top_plane (top_plane), .top_row (top_row), .top_data (top_data),
    .shift_up (shift_up),
    .filter_busy (filter_busy), .line_vertical (line_vertical), .line_horizontal (line_horizontal),
    .luma_line_write (luma_line_write), .luma_line_data (luma_line_data),
    .chroma_line_write (chroma_line_write), .chroma_line_data (chroma_line_data),
    .luma (luma), .cb (cb), .cr (cr)
  );

  filter_control u_filter_control (
    .clk (clk), .rst (rst), .rst_next (rst_next), .test_mode (test_mode),
    .filter_start (filter_start), .filter_region (filter_region), .filter_cfg (filter_cfg),
    .filter_side (filter_side), .filter_done (filter_done),
    .luma (luma), .cb (cb), .cr (cr),
    .filter_busy (filter_busy), .line_vertical (line_vertical), .line_horizontal (line_horizontal),
    .luma_line_write (luma_line_write), .luma_line_data (luma_line_data),
    .chroma_line_write (chroma_line_write), .chroma_line_data (chroma_line_data)
  );

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, text);
  endfunction

  // settings of picture p
  function automatic cfg_t picture_cfg(int p);
    cfg_t c;
    c = '0;
    c.width = 8'(pics[8 * p]);
    c.height = 9'(pics[8 * p + 1]);
    c.deblock_enable = pics[8 * p + 2][0];
    c.alpha_offset = 5'(pics[8 * p + 3]);
    c.beta_offset = 5'(pics[8 * p + 4]);
    c.chroma_qp_offset = 5'(pics[8 * p + 5]);
    c.sao_enable = 3'b111;
    c.commit_seq = 8'(p);
    c.pic_count = 16'(p + 1);
    return c;
  endfunction

  // configuration stand-in
  int takes = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (take_req) begin
        @(negedge clk);
        if (takes < pic_total)
          cfg = picture_cfg(takes);
        takes++;
        take_ack = 1'b1;
        @(negedge clk);
        take_ack = 1'b0;
      end
    end
  end

  // sources, with the link's pin stage modelled as busy for the whole rec stream
  initial begin
    wait (!rst && links_open);
    rec_pending = 1'b1;
    for (int w = 0; w < 96 * region_total; w++) begin
      if (gaps != 0 && ($urandom % 5) == 0) begin
        @(negedge clk);
        rec_s_valid = 1'b0;
        repeat ($urandom % 4) @(negedge clk);
      end
      @(negedge clk);
      rec_s_valid = 1'b1;
      rec_s_data = rec_words[w];
      do @(posedge clk); while (!rec_s_ready);
    end
    @(negedge clk);
    rec_s_valid = 1'b0;
    rec_pending = 1'b0;
  end

  initial begin
    wait (!rst && links_open);
    for (int w = 0; w < 4 * region_total; w++) begin
      if (gaps != 0 && ($urandom % 3) == 0)
        repeat ($urandom % 30) begin
          @(negedge clk);
          side_s_valid = 1'b0;
        end
      @(negedge clk);
      side_s_valid = 1'b1;
      side_s_data = side_words[w];
      do @(posedge clk); while (!side_s_ready);
    end
    @(negedge clk);
    side_s_valid = 1'b0;
  end

  // window compare: half 0 before filtering, half 1 after
  function automatic void compare_window(int n, int half);
    int base;
    base = (2 * n + half) * WINDOW_SAMPLES;
    for (int r = 0; r < 20; r++)
      for (int c = 0; c < 20; c++)
        if (!windows[base + 20 * r + c][10] && luma[r][c] !== windows[base + 20 * r + c][9:0])
          fail($sformatf("region %0d %s filtering: luma (%0d, %0d) is %0d, expected %0d", n,
                         half == 0 ? "before" : "after", r, c, luma[r][c], windows[base + 20 * r + c][9:0]));
    for (int k = 0; k < 2; k++)
      for (int r = 0; r < 11; r++)
        for (int c = 0; c < 11; c++) begin
          logic [10:0] e;
          logic [9:0]  v;
          e = windows[base + 400 + 121 * k + 11 * r + c];
          v = k == 0 ? cb[r][c] : cr[r][c];
          if (!e[10] && v !== e[9:0])
            fail($sformatf("region %0d %s filtering: chroma %0d (%0d, %0d) is %0d, expected %0d", n,
                           half == 0 ? "before" : "after", k, r, c, v, e[9:0]));
        end
  endfunction

  int started = 0;
  int copied = 0;
  int first_rec = -1;
  int last_rec = 0;

  always @(negedge clk) begin
    if (filter_start) begin
      compare_window(started, 0);
      started++;
    end
  end

  always @(posedge clk) begin
    if (area_copy) begin
      compare_window(copied, 1);
      copied++;
    end
    if (rec_s_valid && rec_s_ready) begin
      if (first_rec < 0)
        first_rec = cycle;
      last_rec = cycle;
    end
  end

  // dbk_out stand-in
  always @(negedge clk) begin
    if (gaps == 0)
      area_ready <= 1'b1;
    else if (area_copy)
      area_ready <= 1'b0;
    else if (!area_ready)
      area_ready <= ($urandom % 6) == 0;
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/front/vectors";
    if (!$value$plusargs("gaps=%d", gaps))
      gaps = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $readmemh({folder, "/front_len.hex"}, lengths);
    $readmemh({folder, "/front_pics.hex"}, pics);
    $readmemh({folder, "/front_rec.hex"}, rec_words);
    $readmemh({folder, "/front_side.hex"}, side_words);
    $readmemh({folder, "/front_win.hex"}, windows);
    pic_total = int'(lengths[0]);
    region_total = int'(lengths[1]);
    if (region_total == 0 || region_total > MAX_REGIONS)
      $fatal(1, "no vectors in %s", folder);

    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_next = 1'b0;

    fork
      wait (copied == region_total);
      begin
        repeat (600 * region_total) @(posedge clk);
        fail("watchdog: the run did not finish");
      end
    join_any
    repeat (20) @(posedge clk);

    $display("regions %0d, windows compared %0d before and %0d after filtering", region_total, started, copied);
    if (gaps == 0)
      $display("FIGURE region_cycles %0d", (last_rec - first_rec + region_total - 2) / (region_total - 1));
    if (errors != 0)
      $fatal(1, "BENCH FAIL (%0d errors)", errors);
    $display("BENCH PASS");
    $finish;
  end

endmodule
