// Unit bench of stat_accumulate: lane streams in, a search stand-in reads and checks every bank
module stat_accumulate_tb;

  localparam int MAX_ITEMS = 16384;
  localparam int MAX_CTUS = 16;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_next = 1'b1;
  logic test_mode = 1'b0;

  always @(posedge clk) begin
    rst <= rst_next;
  end

  always #0.5 clk = ~clk;

  logic [2:0]       lane_valid;
  logic [2:0][7:0]  lane_class;
  logic [2:0][10:0] lane_resid;
  logic [2:0]       lane_ctu_last;
  logic [2:0]       lane_ready;
  logic             sweep_busy;
  logic             bank_valid;
  logic             bank_id;
  logic             bank_take;
  logic             srch_rd_en;
  logic [8:0]       srch_rd_class;
  logic [36:0]      srch_rd_luma0;
  logic [36:0]      srch_rd_luma1;
  logic [36:0]      srch_rd_chroma;
  logic             search_done;

  stat_accumulate dut (.*);

  logic [31:0]  counts [4];
  logic [19:0]  lane0_mem [MAX_ITEMS];
  logic [19:0]  lane1_mem [MAX_ITEMS];
  logic [19:0]  lane2_mem [MAX_ITEMS];
  logic [110:0] bank_mem [MAX_CTUS * 384];
  string        dir;
  int           stall;
  bit           slow;
  bit           reset_mid;
  int           errors = 0;

  initial begin
    if (!$value$plusargs("dir=%s", dir)) dir = "build/back/vectors/stat";
    if (!$value$plusargs("stall=%d", stall)) stall = 0;
    slow = $test$plusargs("slow");
    reset_mid = $test$plusargs("reset_mid");
    $readmemh({dir, "/len.hex"}, counts);
    $readmemh({dir, "/lane0.hex"}, lane0_mem);
    $readmemh({dir, "/lane1.hex"}, lane1_mem);
    $readmemh({dir, "/lane2.hex"}, lane2_mem);
    $readmemh({dir, "/banks.hex"}, bank_mem);
  end

  function automatic bit hold(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  // lane producers
  int lane_index [3];

  always @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
      lane_index <= '{0, 0, 0};
    end else begin
      for (int l = 0; l < 3; l++) begin
        if (lane_valid[l] & lane_ready[l]) lane_valid[l] <= 1'b0;
        if ((!lane_valid[l] | lane_ready[l]) & (lane_index[l] < counts[l]) & !hold(stall)) begin
          lane_valid[l] <= 1'b1;
          {lane_ctu_last[l], lane_resid[l], lane_class[l]} <= (l == 0) ? lane0_mem[lane_index[l]]
                                                             : ((l == 1) ? lane1_mem[lane_index[l]] : lane2_mem[lane_index[l]]);
          lane_index[l] <= lane_index[l] + 1;
        end
      end
    end
  end

  // search stand-in: take, read all classes once (checking each word), then free the bank
  int  ctu = 0;
  int  wait_cycles = 0;
  int  read_index = 0;
  bit  reading = 1'b0;
  bit  expected_bank = 1'b0;
  bit  check_valid = 1'b0;
  int  check_index = 0;
  int  done_delay = -1;

  always @(posedge clk) begin
    bank_take <= 1'b0;
    search_done <= 1'b0;
    srch_rd_en <= 1'b0;
    check_valid <= srch_rd_en;
    check_index <= srch_rd_class;
    if (rst) begin
      ctu <= 0;
      reading <= 1'b0;
      expected_bank <= 1'b0;
      wait_cycles <= 0;
      done_delay <= -1;
      check_valid <= 1'b0;
    end else begin
      if (bank_valid & !reading & !bank_take & (done_delay < 0)) begin
        if (wait_cycles >= (slow ? 3000 : (stall > 0 ? 3 : 0))) begin
          bank_take <= 1'b1;
          reading <= 1'b1;
          read_index <= 0;
          wait_cycles <= 0;
          if (bank_id !== expected_bank) begin
            $display("offered bank %0d, expected %0d", bank_id, expected_bank);
            errors++;
          end
          expected_bank <= !expected_bank;
        end else begin
          wait_cycles <= wait_cycles + 1;
        end
      end
      if (reading & !bank_take & !hold(stall)) begin
        srch_rd_en <= 1'b1;
        srch_rd_class <= 9'(read_index);
        read_index <= read_index + 1;
        if (read_index == 383) begin
          reading <= 1'b0;
          done_delay <= 1 + ($urandom % 4);
        end
      end
      if (done_delay == 0) begin
        search_done <= 1'b1;
        ctu <= ctu + 1;
      end
      if (done_delay >= 0) done_delay <= done_delay - 1;
    end
  end

  always @(posedge clk) begin
    if (!rst & check_valid) begin
      logic [110:0] expected;
      expected = bank_mem[ctu * 384 + check_index];
      if (check_index < 256) begin
        if ((srch_rd_luma0 !== expected[110:74]) | (srch_rd_luma1 !== expected[73:37])) begin
          errors++;
          if (errors < 10) begin
            $display("CTU %0d class %0d: luma lanes read %0d/%0d and %0d/%0d, expected %0d/%0d and %0d/%0d",
                     ctu, check_index, srch_rd_luma0[36:24], $signed(srch_rd_luma0[23:0]),
                     srch_rd_luma1[36:24], $signed(srch_rd_luma1[23:0]), expected[110:98],
                     $signed(expected[97:74]), expected[73:61], $signed(expected[60:37]));
          end
        end
      end else if (srch_rd_chroma !== expected[36:0]) begin
        errors++;
        if (errors < 10) begin
          $display("CTU %0d class %0d: chroma lane read %0d/%0d, expected %0d/%0d", ctu, check_index,
                   srch_rd_chroma[36:24], $signed(srch_rd_chroma[23:0]), expected[36:24], $signed(expected[23:0]));
        end
      end
    end
  end

  // reset behaviour: no lane accepts during reset, and the sweep takes 128 cycles after it
  int since_reset = 0;
  int reset_cycles = 0;

  always @(posedge clk) begin
    since_reset <= rst ? 0 : since_reset + 1;
    reset_cycles <= rst ? reset_cycles + 1 : 0;
    if (rst & (reset_cycles > 0) & (lane_ready != 3'b000)) begin
      $display("a lane is ready during reset");
      errors++;
    end
    if (!rst & (sweep_busy !== (since_reset < 128))) begin
      $display("sweep_busy %0d at cycle %0d after reset", sweep_busy, since_reset);
      errors++;
    end
  end

  task automatic apply_reset();
    rst_next <= 1'b1;
    repeat (8) @(posedge clk);
    rst_next <= 1'b0;
  endtask

  initial begin
    int timeout;
    timeout = slow ? 200000 : 100000;
    repeat (8) @(posedge clk);
    rst_next <= 1'b0;
    fork
      begin
        if (reset_mid) begin
          // a reset while lanes are in the second CTU and the first may be under search, then the
          // whole stream again from the start
          wait (lane_index[0] > counts[0] * 3 / 10);
          repeat (37) @(posedge clk);
          apply_reset();
        end
        wait (ctu == counts[3]);
        repeat (20) @(posedge clk);
      end
      begin
        repeat (timeout) @(posedge clk);
        $display("watchdog: %0d of %0d CTUs searched, lanes at %0d %0d %0d", ctu, counts[3],
                 lane_index[0], lane_index[1], lane_index[2]);
        errors++;
      end
    join_any
    if (bank_valid) begin
      $display("a bank is offered after the last CTU");
      errors++;
    end
    if (errors == 0) begin
      $display("stat_accumulate: %0d CTUs read back", counts[3]);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
