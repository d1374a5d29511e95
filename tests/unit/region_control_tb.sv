// Unit bench of region_control with row_store: a window model and a stand-in filter
// The bench keeps the picture as the filter stand-in leaves it. Every window at
// filter_start must equal that picture, every strip and pre-filter word written to
// the row SRAMs must hold its samples and side information, and the regions,
// descriptors and settings must follow the slot order.

module region_control_tb;
  import hacksaw_pkg::*;

  localparam int MAX_PICS = 16;
  localparam int MAX_REGIONS = 4000;
  localparam int LUMA_ROWS = 16 * 270;
  localparam int LUMA_COLS = 3840;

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

  // pictures of the run
  int pic_count;
  int pic_width [MAX_PICS];
  int pic_height [MAX_PICS];
  cfg_t pic_cfg [MAX_PICS];
  int gaps;
  int filter_delay_fixed;
  int seed;

  // regions in slot order
  int region_total;
  int region_pic [MAX_REGIONS];
  int region_x [MAX_REGIONS];
  int region_y [MAX_REGIONS];

  // DUT ports
  logic                   rec_s_valid = 1'b0;
  logic                   rec_pending = 1'b0;
  logic [39:0]            rec_s_data = '0;
  logic                   rec_s_ready;
  logic                   side_s_valid = 1'b0;
  logic [31:0]            side_s_data = '0;
  logic                   side_s_ready;
  logic                   links_open;
  logic                   sweep_busy = 1'b1;
  logic                   take_req;
  logic                   take_ack = 1'b0;
  cfg_t                   cfg = '0;
  logic                   cfg_valid = 1'b0;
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
  logic                   filter_done = 1'b0;
  logic                   area_ready = 1'b0;
  logic                   area_copy;
  logic [30:0]            window_copy;
  region_t                area_region;
  cfg_t                   area_cfg;
  logic                   area_desc_valid;
  area_desc_t             area_desc;
  logic                   area_desc_ready = 1'b0;
  logic                   ctu_desc_valid;
  ctu_desc_t              ctu_desc;
  logic                   ctu_desc_ready = 1'b0;
  logic [8:0]             pre_ce;
  logic [8:0]             pre_we;
  logic [8:0][7:0]        pre_addr;
  logic [8:0][127:0]      pre_wd;
  logic [8:0][127:0]      pre_rd;
  logic [2:0][127:0]      dbk_row_rd;

  region_control dut (
    .clk (clk), .rst (rst), .rst_next (rst_next), .test_mode (test_mode),
    .rec_pin_valid (rec_pending),
    .rec_s_valid (rec_s_valid), .rec_s_data (rec_s_data), .rec_s_ready (rec_s_ready),
    .side_s_valid (side_s_valid), .side_s_data (side_s_data), .side_s_ready (side_s_ready),
    .links_open (links_open), .sweep_busy (sweep_busy),
    .take_req (take_req), .take_ack (take_ack), .cfg (cfg), .cfg_valid (cfg_valid),
    .rec_we (rec_we), .rec_index (rec_index), .rec_data (rec_data),
    .strip_we (strip_we), .strip_index (strip_index), .strip_data (strip_data),
    .top_we (top_we), .top_plane (top_plane), .top_row (top_row), .top_data (top_data),
    .shift_up (shift_up), .luma (luma), .cb (cb), .cr (cr),
    .filter_start (filter_start), .filter_region (filter_region), .filter_cfg (filter_cfg),
    .filter_side (filter_side), .filter_done (filter_done),
    .area_ready (area_ready), .area_copy (area_copy), .window_copy (window_copy), .area_region (area_region), .area_cfg (area_cfg),
    .area_desc_valid (area_desc_valid), .area_desc (area_desc), .area_desc_ready (area_desc_ready),
    .ctu_desc_valid (ctu_desc_valid), .ctu_desc (ctu_desc), .ctu_desc_ready (ctu_desc_ready),
    .pre_ce (pre_ce), .pre_we (pre_we), .pre_addr (pre_addr), .pre_wd (pre_wd), .pre_rd (pre_rd)
  );

  row_store u_row_store (
    .clk (clk), .rst (rst), .test_mode (test_mode),
    .pre_ce (pre_ce), .pre_we (pre_we), .pre_addr (pre_addr), .pre_wd (pre_wd), .pre_rd (pre_rd),
    .dbk_row_ce ('0), .dbk_row_we ('0), .dbk_row_addr ('0), .dbk_row_wd ('0), .dbk_row_rd (dbk_row_rd)
  );

  // error count
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, text);
  endfunction

  // picture content, from a hash of its position
  function automatic logic [9:0] rec_value(int pic, int plane, int row, int col);
    int unsigned h;
    h = 32'(pic) * 32'd1000003 ^ 32'(plane) * 32'd7919 ^ 32'(row) * 32'd65537 ^ 32'(col) * 32'd131 ^ 32'(seed);
    h = h * 32'd1103515245 + 32'd12345;
    h = h ^ (h >> 13);
    h = h * 32'd2654435761;
    return 10'(h >> 16);
  endfunction

  function automatic logic [15:0] side_value(int pic, int bx, int by);
    int unsigned h;
    h = 32'(pic) * 32'd7777 ^ 32'(bx) * 32'd31337 ^ 32'(by) * 32'd104729 ^ 32'(seed) * 32'd3;
    h = h * 32'd1664525 + 32'd1013904223;
    h = h ^ (h >> 15);
    h = h * 32'd2246822519;
    return 16'(h >> 12);
  endfunction

  // picture as the stand-in filter left it
  logic [9:0] cur_luma [LUMA_ROWS][LUMA_COLS];
  logic [9:0] cur_chroma [2][LUMA_ROWS / 2][LUMA_COLS / 2];
  int         cur_pic = -1;

  function automatic void start_picture(int pic);
    for (int r = 0; r < 16 * pic_height[pic]; r++)
      for (int c = 0; c < 16 * pic_width[pic]; c++)
        cur_luma[r][c] = rec_value(pic, 0, r, c);
    for (int k = 0; k < 2; k++)
      for (int r = 0; r < 8 * pic_height[pic]; r++)
        for (int c = 0; c < 8 * pic_width[pic]; c++)
          cur_chroma[k][r][c] = rec_value(pic, 1 + k, r, c);
    cur_pic = pic;
  endfunction

  // expected region descriptor
  function automatic region_t expected_region(int n);
    region_t e;
    int w;
    int h;
    int x;
    int y;
    w = pic_width[region_pic[n]];
    h = pic_height[region_pic[n]];
    x = region_x[n];
    y = region_y[n];
    e.x = 8'(x);
    e.y = 9'(y);
    e.q = 2'(y % 4);
    e.cx = 8'(x / 4);
    e.cy = 8'(y / 4);
    e.first_col = x == 0;
    e.first_row = y == 0;
    e.last_col = x == w - 1;
    e.last_row = y == h - 1;
    e.ctu_top = y % 4 == 0;
    e.ctu_bottom = y % 4 == 3 || y == h - 1;
    e.ctu_first = y % 4 == 0 && x % 4 == 0;
    e.ctu_last = (y % 4 == 3 || y == h - 1) && (x % 4 == 3 || x == w - 1);
    e.pic_first = x == 0 && y == 0;
    e.pic_last = x == w - 1 && y == h - 1;
    return e;
  endfunction

  function automatic logic [15:0] block_at(int pic, int bx, int by);
    if (bx < 0 || by < 0 || bx >= 2 * pic_width[pic] || by >= 2 * pic_height[pic])
      return '0;
    return side_value(pic, bx, by);
  endfunction

  // window model with the load ports of filter_window
  logic                   bench_we = 1'b0;
  logic [19:0][19:0][9:0] bench_luma;
  logic [10:0][10:0][9:0] bench_cb;
  logic [10:0][10:0][9:0] bench_cr;
  logic                   filtering = 1'b0;
  logic                   copy_wait = 1'b0;

  always @(posedge clk) begin
    logic [19:0][19:0][9:0] l;
    logic [10:0][10:0][9:0] b;
    logic [10:0][10:0][9:0] r;
    l = luma;
    b = cb;
    r = cr;
    if (shift_up) begin
      for (int i = 0; i < 4; i++)
        l[i] = luma[16 + i];
      for (int i = 0; i < 3; i++) begin
        b[i] = cb[8 + i];
        r[i] = cr[8 + i];
      end
    end
    if (rec_we) begin
      if (rec_index < 64) begin
        for (int s = 0; s < 4; s++)
          l[4 + rec_index / 4][4 + 4 * (rec_index % 4) + s] = rec_data[10 * s +: 10];
      end else begin
        for (int s = 0; s < 4; s++) begin
          int i;
          i = rec_index - 64;
          if (i < 16)
            b[3 + (i % 16) / 2][3 + 4 * (i % 2) + s] = rec_data[10 * s +: 10];
          else
            r[3 + (i % 16) / 2][3 + 4 * (i % 2) + s] = rec_data[10 * s +: 10];
        end
      end
    end
    if (strip_we) begin
      if (strip_index < 6) begin
        for (int m = 0; m < 3; m++)
          for (int j = 0; j < 4; j++)
            if (4 + 3 * strip_index + m < 20)
              l[4 + 3 * strip_index + m][j] = strip_data[10 * (4 * m + j) +: 10];
      end else begin
        for (int m = 0; m < 4; m++)
          for (int j = 0; j < 3; j++)
            if (strip_index < 8)
              b[3 + 4 * (strip_index - 6) + m][j] = strip_data[10 * (3 * m + j) +: 10];
            else
              r[3 + 4 * (strip_index - 8) + m][j] = strip_data[10 * (3 * m + j) +: 10];
      end
    end
    if (top_we) begin
      if (top_plane == 0)
        for (int c = 0; c < 20; c++)
          l[top_row][c] = top_data[10 * c +: 10];
      else if (top_plane == 1)
        for (int c = 0; c < 11; c++)
          b[top_row][c] = top_data[10 * c +: 10];
      else
        for (int c = 0; c < 11; c++)
          r[top_row][c] = top_data[10 * c +: 10];
    end
    if (bench_we) begin
      l = bench_luma;
      b = bench_cb;
      r = bench_cr;
    end
    if ((rec_we || strip_we || top_we || shift_up) && (filtering || copy_wait))
      fail("window load while the region is filtered or waits for its copy");
    luma <= l;
    cb <= b;
    cr <= r;
  end

  // configuration stand-in
  int takes = 0;

  initial begin
    repeat (30) @(posedge clk);
    @(negedge clk);
    cfg = pic_cfg[0];
    cfg.pic_count = '0;
    cfg_valid = 1'b1;
  end

  initial begin
    forever begin
      @(posedge clk);
      if (take_req) begin
        int wait_cycles;
        wait_cycles = 1 + ($urandom % 2);
        repeat (wait_cycles - 1) @(posedge clk);
        @(negedge clk);
        if (takes < pic_count) begin
          cfg = pic_cfg[takes];
          cfg.pic_count = 16'(takes + 1);
        end
        takes++;
        take_ack = 1'b1;
        @(negedge clk);
        take_ack = 1'b0;
      end
    end
  end

  initial begin
    repeat (140) @(posedge clk);
    @(negedge clk);
    sweep_busy = 1'b0;
  end

  // the picture is taken in the cycle its first rec word is offered
  int edges = 0;
  int first_offer = 0;
  int offers_seen = 0;
  int early_takes = 0;

  always @(posedge clk) begin
    edges++;
    if (rec_s_valid && rec_first_word && offers_seen < first_offers) begin
      first_offer = edges;
      offers_seen++;
    end
    if (take_req && edges != first_offer + 1)
      fail($sformatf("take_req %0d cycles after the picture's first rec word was offered", edges - first_offer));
    if (take_req && dut.load_valid)
      early_takes++;
  end

  // links_open
  always @(posedge clk) begin
    if (!rst && links_open && (sweep_busy || !cfg_valid))
      fail("links open before the sweep ended and the settings came");
  end

  // rec and side sources. The link's pin stage is modelled as busy for the whole rec
  // stream, which opens the root gate ahead of every word as the real link does.
  logic rec_first_word = 1'b0;
  int   first_offers = 0;
  task automatic random_gap();
    if (gaps != 0 && ($urandom % 4) == 0) begin
      int n;
      n = 1 + ($urandom % 6);
      repeat (n) begin
        @(negedge clk);
        rec_s_valid = 1'b0;
      end
    end
  endtask

  initial begin
    @(posedge links_open);
    rec_pending = 1'b1;
    for (int n = 0; n < region_total; n++) begin
      int p;
      int x;
      int y;
      p = region_pic[n];
      x = region_x[n];
      y = region_y[n];
      for (int w = 0; w < 96; w++) begin
        logic [39:0] word;
        for (int s = 0; s < 4; s++) begin
          if (w < 64)
            word[10 * s +: 10] = rec_value(p, 0, 16 * y + w / 4, 16 * x + 4 * (w % 4) + s);
          else if (w < 80)
            word[10 * s +: 10] = rec_value(p, 1, 8 * y + (w - 64) / 2, 8 * x + 4 * ((w - 64) % 2) + s);
          else
            word[10 * s +: 10] = rec_value(p, 2, 8 * y + (w - 80) / 2, 8 * x + 4 * ((w - 80) % 2) + s);
        end
        random_gap();
        @(negedge clk);
        rec_s_valid = 1'b1;
        rec_s_data = word;
        rec_first_word = w == 0 && x == 0 && y == 0;
        if (rec_first_word)
          first_offers++;
        do @(posedge clk); while (!rec_s_ready);
      end
    end
    @(negedge clk);
    rec_s_valid = 1'b0;
    rec_pending = 1'b0;
  end

  int side_words_sent = 0;

  initial begin
    @(posedge links_open);
    for (int n = 0; n < region_total; n++) begin
      for (int b = 0; b < 4; b++) begin
        // the last side word of a picture now and then comes well after the next picture's first rec word
        if (gaps != 0 && b == 3 && (n + 1 == region_total || region_pic[n + 1] != region_pic[n]) &&
            ($urandom % 2) == 0) begin
          repeat (300) begin
            @(negedge clk);
            side_s_valid = 1'b0;
          end
        end else if (gaps != 0 && ($urandom % 3) == 0) begin
          int k;
          k = $urandom % 40;
          repeat (k) begin
            @(negedge clk);
            side_s_valid = 1'b0;
          end
        end
        @(negedge clk);
        side_s_valid = 1'b1;
        side_s_data = {16'($urandom), block_at(region_pic[n], 2 * region_x[n] + b % 2, 2 * region_y[n] + b / 2)};
        do @(posedge clk); while (!side_s_ready);
        side_words_sent++;
      end
    end
    @(negedge clk);
    side_s_valid = 1'b0;
  end

  // descriptor sinks
  int area_descs = 0;
  int ctu_descs = 0;
  int ctu_expected [$];

  always @(negedge clk) begin
    area_desc_ready <= (gaps == 0) || ($urandom % 4 != 0);
    ctu_desc_ready <= (gaps == 0) || ($urandom % 3 != 0);
  end

  always @(posedge clk) begin
    if (!rst && area_desc_valid && area_desc_ready) begin
      region_t e;
      area_desc_t a;
      e = expected_region(area_descs);
      a.luma_rows = 5'(16 - (e.first_row ? 4 : 0) + (e.last_row ? 4 : 0));
      a.luma_width = 5'(16 - (e.first_col ? 4 : 0) + (e.last_col ? 4 : 0));
      a.chroma_rows = 4'(8 - (e.first_row ? 3 : 0) + (e.last_row ? 3 : 0));
      a.chroma_width = 4'(8 - (e.first_col ? 3 : 0) + (e.last_col ? 3 : 0));
      if (area_desc !== a)
        fail($sformatf("area descriptor %0d is %h, expected %h", area_descs, area_desc, a));
      area_descs++;
    end
    if (!rst && ctu_desc_valid && ctu_desc_ready) begin
      int n;
      region_t e;
      cfg_t c;
      n = ctu_expected.pop_front();
      e = expected_region(n);
      c = pic_cfg[region_pic[n]];
      c.pic_count = 16'(region_pic[n] + 1);
      if (ctu_desc.cx !== e.cx || ctu_desc.cy !== e.cy || ctu_desc.cfg !== c)
        fail($sformatf("CTU descriptor %0d is (%0d, %0d), expected (%0d, %0d)", ctu_descs,
                       ctu_desc.cx, ctu_desc.cy, e.cx, e.cy));
      ctu_descs++;
    end
  end

  // stand-in filter: checks the loaded window, then changes every sample that the real filter may write
  int filtered = 0;
  int copies = 0;
  int window_checks = 0;
  int first_rec_time = -1;
  int last_rec_time = 0;
  logic [19:0][19:0][9:0] after_luma;
  logic [10:0][10:0][9:0] after_cb;
  logic [10:0][10:0][9:0] after_cr;

  always @(posedge clk) begin
    if (rec_s_valid && rec_s_ready) begin
      if (first_rec_time < 0)
        first_rec_time = cycle;
      last_rec_time = cycle;
    end
  end

  function automatic void check_window(int n);
    int p;
    int x;
    int y;
    int w;
    int h;
    p = region_pic[n];
    x = region_x[n];
    y = region_y[n];
    w = pic_width[p];
    h = pic_height[p];
    for (int r = 0; r < 20; r++) begin
      for (int c = 0; c < 20; c++) begin
        int px;
        int py;
        px = 16 * x - 4 + c;
        py = 16 * y - 4 + r;
        // column 0 below row 16 is left as the strip brought it, and nothing reads it
        if (px >= 0 && py >= 0 && px < 16 * w && py < 16 * h && !(x > 0 && c == 0 && r >= 17))
          if (luma[r][c] !== cur_luma[py][px])
            fail($sformatf("region %0d (%0d, %0d) luma window (%0d, %0d) is %0d, expected %0d",
                           n, x, y, r, c, luma[r][c], cur_luma[py][px]));
      end
    end
    for (int k = 0; k < 2; k++) begin
      for (int r = 0; r < 11; r++) begin
        for (int c = 0; c < 11; c++) begin
          int px;
          int py;
          logic [9:0] v;
          px = 8 * x - 3 + c;
          py = 8 * y - 3 + r;
          v = k == 0 ? cb[r][c] : cr[r][c];
          if (px >= 0 && py >= 0 && px < 8 * w && py < 8 * h && !(x > 0 && c == 0 && r >= 9))
            if (v !== cur_chroma[k][py][px])
              fail($sformatf("region %0d (%0d, %0d) chroma %0d window (%0d, %0d) is %0d, expected %0d",
                             n, x, y, k, r, c, v, cur_chroma[k][py][px]));
        end
      end
    end
    window_checks++;
  endfunction

  function automatic void check_side(int n);
    int p;
    int bx;
    int by;
    side_blocks_t e;
    p = region_pic[n];
    bx = 2 * region_x[n];
    by = 2 * region_y[n];
    e.cur[0] = block_at(p, bx, by);
    e.cur[1] = block_at(p, bx + 1, by);
    e.cur[2] = block_at(p, bx, by + 1);
    e.cur[3] = block_at(p, bx + 1, by + 1);
    e.left[0] = block_at(p, bx - 1, by);
    e.left[1] = block_at(p, bx - 1, by + 1);
    e.above[0] = block_at(p, bx, by - 1);
    e.above[1] = block_at(p, bx + 1, by - 1);
    e.above_left = block_at(p, bx - 1, by - 1);
    if (filter_side !== e)
      fail($sformatf("region %0d side blocks %h, expected %h", n, filter_side, e));
  endfunction

  // window positions that the filter may write
  function automatic logic luma_written(int r, int c, region_t e);
    logic v;
    logic hz;
    v = r >= 4 && ((c >= 1 && c <= 6 && !e.first_col) || (c >= 9 && c <= 14));
    hz = (c >= 1 && c <= (e.last_col ? 19 : 16)) && ((r >= 1 && r <= 6 && !e.first_row) || (r >= 9 && r <= 14));
    return v || hz;
  endfunction

  function automatic logic chroma_written(int r, int c, region_t e);
    logic v;
    logic hz;
    v = r >= 3 && c >= 1 && c <= 4 && !e.first_col;
    hz = c >= 1 && c <= (e.last_col ? 10 : 8) && r >= 1 && r <= 4 && !e.first_row;
    return v || hz;
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      if (filter_start) begin
        int n;
        int p;
        int x;
        int y;
        region_t e;
        cfg_t c;
        n = filtered;
        if (n >= region_total) begin
          fail("filter_start beyond the last region");
        end else begin
          p = region_pic[n];
          x = region_x[n];
          y = region_y[n];
          e = expected_region(n);
          if (p != cur_pic)
            start_picture(p);
          if (filter_region !== e)
            fail($sformatf("region %0d is %p, expected %p", n, filter_region, e));
          c = pic_cfg[p];
          c.pic_count = 16'(p + 1);
          if (filter_cfg !== c)
            fail($sformatf("region %0d settings differ", n));
          check_side(n);
          check_window(n);
          filtering = 1'b1;

          // new samples
          after_luma = luma;
          after_cb = cb;
          after_cr = cr;
          for (int r = 0; r < 20; r++)
            for (int cc = 0; cc < 20; cc++)
              if (luma_written(r, cc, e)) begin
                int px;
                int py;
                px = 16 * x - 4 + cc;
                py = 16 * y - 4 + r;
                after_luma[r][cc] = 10'($urandom);
                if (px >= 0 && py >= 0 && px < 16 * pic_width[p] && py < 16 * pic_height[p])
                  cur_luma[py][px] = after_luma[r][cc];
              end
          for (int r = 0; r < 11; r++)
            for (int cc = 0; cc < 11; cc++)
              if (chroma_written(r, cc, e)) begin
                int px;
                int py;
                px = 8 * x - 3 + cc;
                py = 8 * y - 3 + r;
                after_cb[r][cc] = 10'($urandom);
                after_cr[r][cc] = 10'($urandom);
                if (px >= 0 && py >= 0 && px < 8 * pic_width[p] && py < 8 * pic_height[p]) begin
                  cur_chroma[0][py][px] = after_cb[r][cc];
                  cur_chroma[1][py][px] = after_cr[r][cc];
                end
              end

          // filter time
          begin
            int d;
            d = filter_delay_fixed > 0 ? filter_delay_fixed : 4 + ($urandom % 40);
            repeat (d) @(negedge clk);
          end
          bench_luma = after_luma;
          bench_cb = after_cb;
          bench_cr = after_cr;
          bench_we = 1'b1;
          @(negedge clk);
          bench_we = 1'b0;
          filter_done = 1'b1;
          filtering = 1'b0;
          copy_wait = 1'b1;
          @(negedge clk);
          filter_done = 1'b0;
          filtered++;
        end
      end
    end
  end

  // dbk_out stand-in
  initial begin
    forever begin
      @(negedge clk);
      if (gaps == 0)
        area_ready = 1'b1;
      else if (!area_ready)
        area_ready = ($urandom % 8) == 0;
    end
  end

  // Each output-window row gate opens on its own enable flop, which must equal
  // area_copy | rst in every cycle after the first edge.
  bit window_checked = 1'b0;
  always @(posedge clk) begin
    if (window_checked && window_copy !== {31{area_copy | rst}})
      fail($sformatf("window_copy %b differs from area_copy | rst (%b | %b)", window_copy, area_copy, rst));
    window_checked <= 1'b1;
  end

  // The region start is a flop loaded a cycle ahead. Once reset has dropped it must
  // equal, in every cycle, the start term of the five flops behind it, the walker's
  // and the work slices' kept copies must equal it, and each work slice's copy of
  // load_valid must equal load_valid.
  bit start_checked = 1'b0;
  always @(posedge clk) begin
    if (start_checked) begin
      if (dut.start_fire !== (!dut.load_valid && !dut.area_desc_valid && !dut.ctu_desc_valid &&
                              (!dut.next_first || dut.take_done)))
        fail($sformatf("start_fire %b differs from its term (load %b area %b ctu %b first %b taken %b)",
                       dut.start_fire, dut.load_valid, dut.area_desc_valid, dut.ctu_desc_valid,
                       dut.next_first, dut.take_done));
      if (dut.walk_start !== dut.start_fire || dut.work_start !== dut.start_fire)
        fail($sformatf("start copies walk %b work %b differ from start_fire %b",
                       dut.walk_start, dut.work_start, dut.start_fire));
      if ({dut.g_work_slice[4].slice_valid, dut.g_work_slice[3].slice_valid, dut.g_work_slice[2].slice_valid,
           dut.g_work_slice[1].slice_valid, dut.g_work_slice[0].slice_valid} !== {5{dut.load_valid}})
        fail($sformatf("a work slice's copy of load_valid differs from load_valid %b", dut.load_valid));
    end
    if (!rst)
      start_checked <= 1'b1;
  end

  always @(posedge clk) begin
    if (area_copy) begin
      int n;
      n = copies;
      if (!area_ready)
        fail("area_copy without area_ready");
      if (n != filtered - 1)
        fail($sformatf("area_copy %0d out of turn (%0d regions filtered)", n, filtered));
      if (area_region !== expected_region(n))
        fail($sformatf("area_copy %0d region %p", n, area_region));
      if (luma !== after_luma || cb !== after_cb || cr !== after_cr)
        fail($sformatf("area_copy %0d: window changed since filter_done", n));
      copies++;
      copy_wait <= 1'b0;
      if (gaps != 0 && ($urandom % 2) == 0)
        area_ready <= 1'b0;
    end
  end

  // row SRAM writes: strips of the last filtered region and pre-filter rows
  int strip_writes = 0;
  int row_writes = 0;

  always @(posedge clk) begin
    for (int s = 0; s < 9; s++) begin
      if (pre_ce[s] && pre_we[s]) begin
        int n;
        int p;
        int x;
        int y;
        int a;
        n = filtered - 1;
        p = region_pic[n];
        x = region_x[n];
        y = region_y[n];
        a = int'(pre_addr[s]);
        if (s >= 5 && a >= 240) begin
          logic [127:0] e;
          logic [127:0] mask;
          int k;
          k = a - 240;
          e = '0;
          mask = '0;
          if (s - 5 != y % 4)
            fail($sformatf("strip of region %0d written to u_pre_chroma_%0d", n, s - 5));
          if (k < 6) begin
            for (int m = 0; m < 3; m++)
              for (int j = 0; j < 4; j++)
                if (4 + 3 * k + m < 20) begin
                  e[10 * (4 * m + j) +: 10] = after_luma[4 + 3 * k + m][16 + j];
                  mask[10 * (4 * m + j) +: 10] = '1;
                end
          end else if (k < 10) begin
            for (int m = 0; m < 4; m++)
              for (int j = 0; j < 3; j++) begin
                e[10 * (3 * m + j) +: 10] = k < 8 ? after_cb[3 + 4 * (k - 6) + m][8 + j]
                                                  : after_cr[3 + 4 * (k - 8) + m][8 + j];
                mask[10 * (3 * m + j) +: 10] = '1;
              end
          end else if (k == 10) begin
            for (int r = 0; r < 3; r++)
              e[10 * r +: 10] = after_luma[1 + r][16];
            for (int r = 0; r < 2; r++) begin
              e[10 * (3 + r) +: 10] = after_cb[1 + r][8];
              e[10 * (5 + r) +: 10] = after_cr[1 + r][8];
            end
            mask[69:0] = '1;
          end else begin
            fail($sformatf("write to unused strip address %0d", a));
          end
          if ((pre_wd[s] & mask) !== (e & mask))
            fail($sformatf("strip word %0d of region %0d is %h, expected %h", k, n, pre_wd[s] & mask, e));
          strip_writes++;
        end else begin
          int wordnum;
          int plane;
          int row;
          int j;
          logic [127:0] e;
          e = '0;
          if (!(y % 4 == 3 || y == pic_height[p] - 1) || y == pic_height[p] - 1)
            fail($sformatf("pre-filter write by region %0d, which is not a bottom region", n));
          if (s < 5) begin
            wordnum = 256 * s + a;
            plane = 0;
            row = wordnum / 320;
            j = wordnum % 320;
            for (int i = 0; i < 12; i++)
              if (12 * j + i < 16 * pic_width[p])
                e[10 * i +: 10] = cur_luma[16 * y + 12 + row][12 * j + i];
          end else begin
            int m;
            wordnum = 240 * (s - 5) + a;
            m = wordnum / 160;
            j = wordnum % 160;
            plane = 1 + m / 3;
            row = m % 3;
            for (int i = 0; i < 12; i++)
              if (12 * j + i < 8 * pic_width[p])
                e[10 * i +: 10] = cur_chroma[m / 3][8 * y + 5 + row][12 * j + i];
            e[127:120] = plane == 1 ? block_at(p, 3 * j + row, 2 * y + 1)[7:0]
                                    : block_at(p, 3 * j + row, 2 * y + 1)[15:8];
          end
          if (pre_wd[s] !== e)
            fail($sformatf("pre-filter word (plane %0d row %0d word %0d) by region %0d (%0d, %0d) is %h, expected %h",
                           plane, row, j, n, x, y, pre_wd[s], e));
          row_writes++;
        end
      end
    end
    if ($countones(pre_ce) > 1)
      fail("two row SRAM accesses in one cycle");
  end

  // run
  function automatic void add_picture(int w, int h);
    cfg_t c;
    c = '0;
    c.deblock_enable = 1'($urandom);
    c.sao_enable = 3'($urandom);
    c.merge_enable = 1'($urandom);
    c.width = 8'(w);
    c.height = 9'(h);
    c.lambda = 16'($urandom);
    c.alpha_offset = 5'($urandom);
    c.beta_offset = 5'($urandom);
    c.chroma_qp_offset = 5'($urandom);
    c.commit_seq = 8'(pic_count);
    pic_width[pic_count] = w;
    pic_height[pic_count] = h;
    pic_cfg[pic_count] = c;
    for (int cy = 0; cy < (h + 3) / 4; cy++)
      for (int cx = 0; cx < (w + 3) / 4; cx++)
        for (int x = 4 * cx; x < 4 * cx + 4 && x < w; x++)
          for (int y = 4 * cy; y < 4 * cy + 4 && y < h; y++) begin
            if (x == 4 * cx && y == 4 * cy)
              ctu_expected.push_back(region_total);
            region_pic[region_total] = pic_count;
            region_x[region_total] = x;
            region_y[region_total] = y;
            region_total++;
          end
    pic_count++;
  endfunction

  initial begin
    string set;
    if (!$value$plusargs("gaps=%d", gaps))
      gaps = 1;
    if (!$value$plusargs("filter_delay=%d", filter_delay_fixed))
      filter_delay_fixed = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("set=%s", set))
      set = "shapes";
    void'($urandom(seed));
    pic_count = 0;
    region_total = 0;
    if (set == "shapes") begin
      add_picture(5, 6);
      add_picture(1, 1);
      add_picture(2, 1);
      add_picture(1, 3);
      add_picture(4, 5);
      add_picture(7, 2);
      add_picture(1, 6);
      add_picture(9, 9);
      add_picture(3, 4);
    end else if (set == "wide") begin
      add_picture(240, 5);
      add_picture(123, 2);
    end else if (set == "tall") begin
      add_picture(2, 270);
      add_picture(3, 137);
    end else begin
      add_picture(8, 8);
    end

    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_next = 1'b0;

    fork
      begin
        wait (copies == region_total);
        repeat (50) @(posedge clk);
      end
      begin
        repeat (400 * region_total + 5000) @(posedge clk);
        fail("watchdog: the run did not finish");
      end
    join_any

    if (area_descs != region_total)
      fail($sformatf("%0d area descriptors, expected %0d", area_descs, region_total));
    if (ctu_expected.size() != 0)
      fail($sformatf("%0d CTU descriptors missing", ctu_expected.size()));
    if (takes != pic_count)
      fail($sformatf("%0d takes, expected %0d", takes, pic_count));
    if (dut.root_enable)
      fail("root clock still enabled when idle");
    $display("regions %0d, windows checked %0d, strip words %0d, pre-filter words %0d, CTU descriptors %0d",
             region_total, window_checks, strip_writes, row_writes, ctu_descs);
    $display("pictures taken while the last region of the one before was loading: %0d", early_takes);
    if (gaps == 0)
      $display("FIGURE region_cycles %0d", (last_rec_time - first_rec_time + region_total - 2) / (region_total - 1));
    if (errors != 0)
      $fatal(1, "BENCH FAIL (%0d errors)", errors);
    $display("BENCH PASS");
    $finish;
  end

endmodule
