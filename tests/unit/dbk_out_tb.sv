// Unit bench of dbk_out: windows from tests/unit/dbk_out_vectors.py, outputs checked word for word
module dbk_out_tb;
  import hacksaw_pkg::*;

  localparam int MAX_AREAS = 1400;
  localparam int WINDOW_SAMPLES = 642;
  localparam int MAX_DBK = 1400 * 130;
  localparam int MAX_ITEMS = 1400 * 180;
  localparam int MAX_WRITES = 4000;
  localparam int MAX_CYCLES = 2000000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_mode = 1'b0;

  always #0.5 clk = ~clk;

  // vectors
  logic [31:0]  counts [8];
  logic [44:0]  region_mem [MAX_AREAS];
  logic [9:0]   window_mem [MAX_AREAS * WINDOW_SAMPLES];
  logic [39:0]  dbk_mem [MAX_DBK];
  logic [132:0] lp_mem [MAX_ITEMS];
  logic [100:0] cp_mem [MAX_ITEMS];
  logic [153:0] write_mem [MAX_WRITES];

  // dut
  logic                   area_copy = 1'b0;
  logic [30:0]            window_copy;
  region_t                area_region = '0;
  cfg_t                   area_cfg = '0;
  logic                   area_ready;
  logic [19:0][19:0][9:0] luma = '0;
  logic [10:0][10:0][9:0] cb = '0;
  logic [10:0][10:0][9:0] cr = '0;
  logic                   dbk_valid;
  logic [39:0]            dbk_data;
  logic                   dbk_ready = 1'b0;
  logic                   lp_valid;
  logic [2:0][3:0][9:0]   lp_patch;
  logic [2:0][3:0]        lp_outside;
  logic                   lp_ctu_last;
  logic                   lp_ready = 1'b0;
  logic                   cp_valid;
  logic                   cp_comp;
  logic [2:0][2:0][9:0]   cp_patch;
  logic [2:0][2:0]        cp_outside;
  logic                   cp_ctu_last;
  logic                   cp_ready = 1'b0;
  logic [2:0]             dbk_row_ce;
  logic [2:0]             dbk_row_we;
  logic [2:0][7:0]        dbk_row_addr;
  logic [2:0][127:0]      dbk_row_wd;
  logic [2:0][127:0]      dbk_row_rd;
  logic                   sig_req_valid = 1'b0;
  logic                   sig_req_write = 1'b0;
  logic [5:0]             sig_req_cx = '0;
  logic [63:0]            sig_req_data = '0;
  logic                   sig_req_ready;
  logic                   sig_rsp_valid;
  logic [63:0]            sig_rsp_data;

  // region_control's window gate enables: area_copy ORed with its reset, which is one
  // edge after dbk_out's
  logic rst_late = 1'b1;
  always @(posedge clk) rst_late <= rst;
  assign window_copy = {31{area_copy | rst_late}};

  dbk_out dut (.*);

  // the three deblocked-row SRAMs on a gate like the one in row_store
  logic sram_clk;

  clock_gate u_sram_gate (
    .clk_in(clk),
    .enable((|dbk_row_ce) | rst),
    .test_enable(test_mode),
    .clk_out(sram_clk)
  );

  for (genvar i = 0; i < 3; i++) begin : g_sram
    sram_row u_sram (
      .clk(sram_clk),
      .test_mode(test_mode),
      .ce(dbk_row_ce[i]),
      .we(dbk_row_we[i]),
      .addr(dbk_row_addr[i]),
      .wd(dbk_row_wd[i]),
      .rd(dbk_row_rd[i])
    );
  end

  // settings
  string case_name;
  string case_dir;
  int    stall_percent;
  int    gap_percent;
  int    sig_percent;
  int    seed;
  int    errors = 0;

  int n_areas;
  int n_dbk;
  int n_lp;
  int n_cp;
  int n_writes;

  function automatic int chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR at %0t: %s", $time, message);
  endtask

  // The bench drives at the falling edge and a quarter period later looks at the beats
  // that the coming rising edge will move, since valid and ready hold until then.
  int copies = 0;
  int dbk_seen = 0;
  int lp_seen = 0;
  int cp_seen = 0;
  int cycle = 0;
  int writes_seen = 0;
  int write_area_first = 0;
  bit write_used [MAX_WRITES];

  // area copies, with optional gaps while the window is free
  int copy_cycle [MAX_AREAS];

  task automatic load_area(int area);
    int base;
    base = area * WINDOW_SAMPLES;
    area_region = region_t'(region_mem[area]);
    area_cfg = '0;
    for (int r = 0; r < 20; r++)
      for (int c = 0; c < 20; c++)
        luma[r][c] = window_mem[base + 20 * r + c];
    for (int r = 0; r < 11; r++)
      for (int c = 0; c < 11; c++) begin
        cb[r][c] = window_mem[base + 400 + 11 * r + c];
        cr[r][c] = window_mem[base + 521 + 11 * r + c];
      end
  endtask

  // writes of the previous area must all have happened
  task automatic close_writes(int area);
    for (int w = write_area_first; w < n_writes; w++) begin
      if (int'(write_mem[w][153:138]) >= area)
        break;
      if (!write_used[w])
        fail($sformatf("area %0d: store write sram %0d address %0d missing", write_mem[w][153:138],
                       write_mem[w][137:136], write_mem[w][135:128]));
      write_area_first = w + 1;
    end
  endtask

  task automatic check_write(int sram);
    bit found;
    found = 0;
    for (int w = write_area_first; w < n_writes; w++) begin
      if (int'(write_mem[w][153:138]) != copies - 1)
        break;
      if (int'(write_mem[w][137:136]) == sram && write_mem[w][135:128] == dbk_row_addr[sram]) begin
        found = 1;
        if (write_used[w])
          fail($sformatf("area %0d: store word sram %0d address %0d written twice", copies - 1,
                         sram, dbk_row_addr[sram]));
        write_used[w] = 1;
        if (dbk_row_wd[sram] != write_mem[w][127:0])
          fail($sformatf("area %0d: store word sram %0d address %0d: got %h expected %h",
                         copies - 1, sram, dbk_row_addr[sram], dbk_row_wd[sram], write_mem[w][127:0]));
      end
    end
    if (!found)
      fail($sformatf("area %0d: unexpected store write sram %0d address %0d", copies - 1, sram,
                     dbk_row_addr[sram]));
    writes_seen++;
  endtask

  // signature traffic against a shadow copy
  logic [63:0] sig_shadow [60];
  bit          sig_known [60];
  logic [63:0] sig_expect [$];
  logic [135:0] sig_write_expect [$];
  int          sig_reads = 0;
  int          sig_writes = 0;
  int          sig_waits = 0;

  // throughput
  longint gap_sum [2];
  int     gap_count [2];

  bit sig_sent = 0;

  always @(negedge clk) begin
    if (!rst) begin
      cycle++;

      // drive for the coming rising edge
      dbk_ready = !chance(stall_percent);
      lp_ready = !chance(stall_percent);
      cp_ready = !chance(stall_percent);
      if (sig_sent)
        sig_req_valid = 1'b0;
      sig_sent = 0;
      if (!sig_req_valid && copies < n_areas && chance(sig_percent)) begin
        int cx;
        cx = $urandom % 60;
        sig_req_valid = 1'b1;
        sig_req_cx = 6'(cx);
        sig_req_write = !sig_known[cx] || chance(50);
        sig_req_data = {$urandom, $urandom};
      end

      // area copies
      if (area_copy) begin
        area_copy = 1'b0;
      end else if (area_ready && copies < n_areas && !chance(gap_percent)) begin
        close_writes(copies);
        load_area(copies);
        area_copy = 1'b1;
        copy_cycle[copies] = cycle;
        if (copies > 0) begin
          region_t previous;
          int      rows;
          int      cols;
          int      items;
          previous = region_t'(region_mem[copies - 1]);
          rows = 16 + 4 * int'(previous.last_row) - 4 * int'(previous.first_row);
          cols = 16 + 4 * int'(previous.last_col) - 4 * int'(previous.first_col);
          items = rows * cols / 2;
          rows = 8 + 3 * int'(previous.last_row) - 3 * int'(previous.first_row);
          cols = 8 + 3 * int'(previous.last_col) - 3 * int'(previous.first_col);
          if (2 * rows * cols > items)
            items = 2 * rows * cols;
          gap_sum[previous.ctu_top && !previous.first_row] += cycle - copy_cycle[copies - 1] - items;
          gap_count[previous.ctu_top && !previous.first_row]++;
        end
        copies++;
      end

      // let the combinational outputs settle before looking at them
      #0.25;

      // dbk link
      if (dbk_valid && dbk_ready) begin
        if (dbk_seen >= n_dbk)
          fail("dbk word past the end");
        else if (dbk_data != dbk_mem[dbk_seen])
          fail($sformatf("dbk word %0d: got %h expected %h", dbk_seen, dbk_data, dbk_mem[dbk_seen]));
        dbk_seen++;
      end

      // luma pairs: outside cells carry no value
      if (lp_valid && lp_ready) begin
        if (lp_seen >= n_lp) begin
          fail("luma pair past the end");
        end else begin
          logic [132:0] expected;
          expected = lp_mem[lp_seen];
          if (lp_outside != expected[131:120] || lp_ctu_last != expected[132])
            fail($sformatf("pair %0d: outside %h last %0d, expected %h %0d", lp_seen, lp_outside,
                           lp_ctu_last, expected[131:120], expected[132]));
          for (int i = 0; i < 12; i++)
            if (!expected[120 + i] && lp_patch[i / 4][i % 4] != expected[10 * i +: 10])
              fail($sformatf("pair %0d cell %0d: got %0d expected %0d", lp_seen, i,
                             lp_patch[i / 4][i % 4], expected[10 * i +: 10]));
        end
        lp_seen++;
      end

      // chroma items
      if (cp_valid && cp_ready) begin
        if (cp_seen >= n_cp) begin
          fail("chroma item past the end");
        end else begin
          logic [100:0] expected;
          expected = cp_mem[cp_seen];
          if (cp_outside != expected[98:90] || cp_ctu_last != expected[100] || cp_comp != expected[99])
            fail($sformatf("chroma item %0d: comp %0d outside %h last %0d, expected %0d %h %0d",
                           cp_seen, cp_comp, cp_outside, cp_ctu_last, expected[99], expected[98:90],
                           expected[100]));
          for (int i = 0; i < 9; i++)
            if (!expected[90 + i] && cp_patch[i / 3][i % 3] != expected[10 * i +: 10])
              fail($sformatf("chroma item %0d cell %0d: got %0d expected %0d", cp_seen, i,
                             cp_patch[i / 3][i % 3], expected[10 * i +: 10]));
        end
        cp_seen++;
      end

      // store writes, apart from signature writes
      for (int s = 0; s < 3; s++) begin
        if (dbk_row_ce[s] && dbk_row_we[s]) begin
          if (s == 2 && dbk_row_addr[2] >= 8'd160) begin
            if (sig_write_expect.size() == 0)
              fail("signature write without a request");
            else if ({dbk_row_addr[2], dbk_row_wd[2]} != sig_write_expect.pop_front())
              fail("signature write reaches the wrong word");
          end else begin
            check_write(s);
          end
        end
      end

      // signature responses and requests
      if (sig_rsp_valid) begin
        if (sig_expect.size() == 0)
          fail("signature response without a read");
        else if (sig_rsp_data != sig_expect.pop_front())
          fail("signature read data");
        sig_reads++;
      end
      if (sig_req_valid && !sig_req_ready)
        sig_waits++;
      if (sig_req_valid && sig_req_ready) begin
        if (sig_req_write) begin
          sig_write_expect.push_back({8'd160 + 8'(sig_req_cx), 64'd0, sig_req_data});
          sig_shadow[sig_req_cx] = sig_req_data;
          sig_known[sig_req_cx] = 1;
          sig_writes++;
        end else begin
          sig_expect.push_back(sig_shadow[sig_req_cx]);
        end
        sig_sent = 1;
      end

    end
  end

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "mixed";
    if (!$value$plusargs("dir=%s", case_dir))
      case_dir = "build/dbkout/cases";
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    if (!$value$plusargs("gap=%d", gap_percent))
      gap_percent = 0;
    if (!$value$plusargs("sig=%d", sig_percent))
      sig_percent = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    $readmemh({case_dir, "/", case_name, "/len.hex"}, counts);
    n_areas = int'(counts[0]);
    n_dbk = int'(counts[1]);
    n_lp = int'(counts[2]);
    n_cp = int'(counts[3]);
    n_writes = int'(counts[4]);
    if (n_areas == 0 || n_areas > MAX_AREAS || n_writes > MAX_WRITES) begin
      $display("BENCH FAIL: case %s could not be read", case_name);
      $finish;
    end
    $readmemh({case_dir, "/", case_name, "/region.hex"}, region_mem, 0, n_areas - 1);
    $readmemh({case_dir, "/", case_name, "/window.hex"}, window_mem, 0,
              n_areas * WINDOW_SAMPLES - 1);
    $readmemh({case_dir, "/", case_name, "/dbk.hex"}, dbk_mem, 0, n_dbk - 1);
    $readmemh({case_dir, "/", case_name, "/lp.hex"}, lp_mem, 0, n_lp - 1);
    $readmemh({case_dir, "/", case_name, "/cp.hex"}, cp_mem, 0, n_cp - 1);
    if (n_writes > 0)
      $readmemh({case_dir, "/", case_name, "/wr.hex"}, write_mem, 0, n_writes - 1);

    repeat (8) @(negedge clk);
    if (area_ready || sig_req_ready)
      fail("ready during reset");
    rst = 1'b0;

    while ((copies < n_areas || !area_ready || dbk_seen < n_dbk || lp_seen < n_lp || cp_seen < n_cp
            || sig_req_valid || sig_expect.size() > 0 || sig_write_expect.size() > 0)
           && cycle < MAX_CYCLES)
      @(negedge clk);
    repeat (4) @(negedge clk);
    close_writes(n_areas);

    if (cycle >= MAX_CYCLES)
      fail("watchdog: the bench did not finish");
    if (dbk_seen != n_dbk || lp_seen != n_lp || cp_seen != n_cp || writes_seen != n_writes)
      fail($sformatf("counts: dbk %0d/%0d, pairs %0d/%0d, chroma %0d/%0d, writes %0d/%0d", dbk_seen,
                     n_dbk, lp_seen, n_lp, cp_seen, n_cp, writes_seen, n_writes));
    $display("case %s: %0d areas, %0d dbk words, %0d pairs, %0d chroma items, %0d store writes",
             case_name, n_areas, dbk_seen, lp_seen, cp_seen, writes_seen);
    $display("signatures: %0d writes, %0d reads, %0d cycles waiting", sig_writes, sig_reads, sig_waits);
    for (int k = 0; k < 2; k++)
      if (gap_count[k] > 0)
        $display("%s areas: %0d, mean overhead %0.2f cycles beyond the longest stream",
                 k ? "ring-read" : "other", gap_count[k], real'(gap_sum[k]) / gap_count[k]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
