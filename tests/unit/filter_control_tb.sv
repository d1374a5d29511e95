// Unit bench of filter_control with filter_window: whole regions against the model
module filter_control_tb;
  import hacksaw_pkg::*;

  localparam int CASES = 300;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_next = 1'b1;

  always #0.4545 clk = !clk;

  always @(posedge clk) begin
    rst <= rst_next;
  end

  // vectors
  logic [207:0] cases [CASES];
  logic [39:0]  rec_words [CASES * 96];
  logic [119:0] strip_words [CASES * 10];
  logic [199:0] top_words [CASES * 10];
  logic [199:0] expected_rows [CASES * 42];

  // window load ports
  logic         rec_we;
  logic [6:0]   rec_index;
  logic [39:0]  rec_data;
  logic         strip_we;
  logic [3:0]   strip_index;
  logic [119:0] strip_data;
  logic         top_we;
  logic [1:0]   top_plane;
  logic [1:0]   top_row;
  logic [199:0] top_data;
  logic         shift_up;

  // filter handshake
  logic         filter_start;
  region_t      filter_region;
  cfg_t         filter_cfg;
  side_blocks_t filter_side;
  logic         filter_done;

  // private ports
  logic                   filter_busy;
  logic [7:0]             line_vertical;
  logic [9:0]             line_horizontal;
  logic [3:0][5:0]        luma_line_write;
  logic [3:0][5:0][9:0]   luma_line_data;
  logic [1:0][3:0]        chroma_line_write;
  logic [1:0][3:0][9:0]   chroma_line_data;

  logic [19:0][19:0][9:0] luma;
  logic [10:0][10:0][9:0] cb;
  logic [10:0][10:0][9:0] cr;

  filter_window u_window (
    .clk               (clk),
    .rst               (rst),
    .rst_next          (rst_next),
    .test_mode         (1'b0),
    .rec_we            (rec_we),
    .rec_index         (rec_index),
    .rec_data          (rec_data),
    .strip_we          (strip_we),
    .strip_index       (strip_index),
    .strip_data        (strip_data),
    .top_we            (top_we),
    .top_plane         (top_plane),
    .top_row           (top_row),
    .top_data          (top_data),
    .shift_up          (shift_up),
    .filter_busy       (filter_busy),
    .line_vertical     (line_vertical),
    .line_horizontal   (line_horizontal),
    .luma_line_write   (luma_line_write),
    .luma_line_data    (luma_line_data),
    .chroma_line_write (chroma_line_write),
    .chroma_line_data  (chroma_line_data),
    .luma              (luma),
    .cb                (cb),
    .cr                (cr)
  );

  filter_control u_control (
    .clk               (clk),
    .rst               (rst),
    .rst_next          (rst_next),
    .test_mode         (1'b0),
    .filter_start      (filter_start),
    .filter_region     (filter_region),
    .filter_cfg        (filter_cfg),
    .filter_side       (filter_side),
    .filter_done       (filter_done),
    .luma              (luma),
    .cb                (cb),
    .cr                (cr),
    .filter_busy       (filter_busy),
    .line_vertical     (line_vertical),
    .line_horizontal   (line_horizontal),
    .luma_line_write   (luma_line_write),
    .luma_line_data    (luma_line_data),
    .chroma_line_write (chroma_line_write),
    .chroma_line_data  (chroma_line_data)
  );

  function automatic logic [15:0] slot(input logic [207:0] vector, input int index);
    return vector[16 * index +: 16];
  endfunction

  int errors = 0;
  int min_cycles = 1000;
  int max_cycles = 0;
  int filtered = 0;

  // Loads go out in random order, up to one on each port in a cycle, with gaps.
  // The bench drives at the falling edge, away from the gated clocks' rising edges.
  // The top rows are always loaded through the top-row port, also for a region whose
  // rows come from the region above, because the window no longer shifts.
  task automatic load_region(input int n);
    int rec_order [$];
    int strip_order [$];
    int top_order [$];
    for (int i = 0; i < 96; i++)
      rec_order.push_back(i);
    for (int i = 0; i < 10; i++)
      strip_order.push_back(i);
    for (int i = 0; i < 10; i++)
      top_order.push_back(i);
    rec_order.shuffle();
    strip_order.shuffle();
    top_order.shuffle();
    @(negedge clk);
    while (rec_order.size() + strip_order.size() + top_order.size() > 0) begin
      rec_we = 1'b0;
      strip_we = 1'b0;
      top_we = 1'b0;
      rec_index = 7'($urandom);
      strip_index = 4'($urandom);
      top_plane = 2'($urandom);
      top_row = 2'($urandom);
      if (rec_order.size() > 0 && $urandom_range(3) != 0) begin
        rec_index = 7'(rec_order[0]);
        rec_data = rec_words[96 * n + rec_order[0]];
        rec_we = 1'b1;
        void'(rec_order.pop_front());
      end
      if (strip_order.size() > 0 && $urandom_range(3) == 0) begin
        strip_index = 4'(strip_order[0]);
        strip_data = strip_words[10 * n + strip_order[0]];
        strip_we = 1'b1;
        void'(strip_order.pop_front());
      end
      if (top_order.size() > 0 && $urandom_range(3) == 0) begin
        top_plane = (top_order[0] < 4) ? 2'd0 : (top_order[0] < 7 ? 2'd1 : 2'd2);
        top_row = (top_order[0] < 4) ? 2'(top_order[0]) : (top_order[0] < 7 ? 2'(top_order[0] - 4) : 2'(top_order[0] - 7));
        top_data = top_words[10 * n + top_order[0]];
        top_we = 1'b1;
        void'(top_order.pop_front());
      end
      @(negedge clk);
    end
    rec_we = 1'b0;
    strip_we = 1'b0;
    top_we = 1'b0;
  endtask

  task automatic check_window(input int n);
    logic [199:0] row;
    for (int r = 0; r < 20; r++) begin
      row = expected_rows[42 * n + r];
      for (int c = 0; c < 20; c++) begin
        if (luma[r][c] !== row[10 * c +: 10]) begin
          if (errors < 20)
            $display("case %0d luma (%0d, %0d): %0d, expected %0d", n, r, c, luma[r][c], row[10 * c +: 10]);
          errors++;
        end
      end
    end
    for (int r = 0; r < 11; r++) begin
      for (int c = 0; c < 11; c++) begin
        row = expected_rows[42 * n + 20 + r];
        if (cb[r][c] !== row[10 * c +: 10]) begin
          if (errors < 20)
            $display("case %0d cb (%0d, %0d): %0d, expected %0d", n, r, c, cb[r][c], row[10 * c +: 10]);
          errors++;
        end
        row = expected_rows[42 * n + 31 + r];
        if (cr[r][c] !== row[10 * c +: 10]) begin
          if (errors < 20)
            $display("case %0d cr (%0d, %0d): %0d, expected %0d", n, r, c, cr[r][c], row[10 * c +: 10]);
          errors++;
        end
      end
    end
  endtask

  // vector folder, build/filter unless +vectors=DIR is given
  string folder = "build/filter";

  initial begin
    logic [207:0] vector;
    logic [15:0]  flags;
    int           cycles;
    region_t      region;
    cfg_t         cfg;
    side_blocks_t side;
    void'($value$plusargs("vectors=%s", folder));
    $readmemh({folder, "/region_case.hex"}, cases);
    $readmemh({folder, "/region_rec.hex"}, rec_words);
    $readmemh({folder, "/region_strip.hex"}, strip_words);
    $readmemh({folder, "/region_top.hex"}, top_words);
    $readmemh({folder, "/region_expect.hex"}, expected_rows);
    rec_we = 1'b0;
    strip_we = 1'b0;
    top_we = 1'b0;
    shift_up = 1'b0;
    filter_start = 1'b0;
    filter_region = '0;
    filter_cfg = '0;
    filter_side = '0;
    repeat (6) @(negedge clk);
    rst_next = 1'b0;
    repeat (2) @(negedge clk);

    for (int n = 0; n < CASES; n++) begin
      vector = cases[n];
      flags = slot(vector, 0);
      load_region(n);
      repeat ($urandom_range(2)) @(negedge clk);

      // region, settings and blocks stay stable until filter_done
      region = region_t'({$urandom, $urandom});
      region.first_col = flags[0];
      region.first_row = flags[1];
      region.last_col = flags[2];
      region.last_row = flags[3];
      cfg = cfg_t'({$urandom, $urandom, $urandom});
      cfg.deblock_enable = flags[4];
      cfg.alpha_offset = 5'(slot(vector, 1));
      cfg.beta_offset = 5'(slot(vector, 2));
      cfg.chroma_qp_offset = 5'(slot(vector, 3));
      for (int b = 0; b < 4; b++)
        side.cur[b] = slot(vector, 4 + b);
      side.left[0] = slot(vector, 8);
      side.left[1] = slot(vector, 9);
      side.above[0] = slot(vector, 10);
      side.above[1] = slot(vector, 11);
      side.above_left = slot(vector, 12);
      filter_region = region;
      filter_cfg = cfg;
      filter_side = side;
      filter_start = 1'b1;
      @(negedge clk);
      filter_start = 1'b0;
      cycles = 1;
      while (!filter_done && cycles < 100) begin
        @(negedge clk);
        cycles++;
      end
      if (!filter_done) begin
        $display("case %0d: no filter_done", n);
        errors++;
      end
      if (flags[4]) begin
        filtered++;
        min_cycles = cycles < min_cycles ? cycles : min_cycles;
        max_cycles = cycles > max_cycles ? cycles : max_cycles;
      end
      check_window(n);
      @(negedge clk);
      if (filter_done) begin
        $display("case %0d: filter_done longer than one cycle", n);
        errors++;
      end
      filter_region = region_t'({$urandom, $urandom});
      filter_side = {$urandom, $urandom, $urandom, $urandom, $urandom};
      if (errors > 40)
        break;
    end

    $display("filter_control_tb: %0d regions, %0d filtered in %0d to %0d cycles from filter_start to filter_done, %0d errors",
             CASES, filtered, min_cycles, max_cycles, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #1000000;
    $display("filter_control_tb: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
