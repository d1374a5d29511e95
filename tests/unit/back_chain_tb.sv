// Bench of classify, stat_accumulate and rd_search together: a picture's classifier streams in, the
// model's parameter words out
`timescale 1ns / 1ps
module back_chain_tb #(
  parameter int CANDIDATES = 4
);
  import hacksaw_pkg::*;

  localparam int MAX_WORDS = 16384;
  localparam int MAX_ITEMS = 8192;
  localparam int MAX_AREAS = 128;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_next = 1'b1;
  logic test_mode = 1'b0;

  always @(posedge clk) begin
    rst <= rst_next;
  end

  always #0.5 clk = ~clk;

  logic                 org_s_valid;
  logic [39:0]          org_s_data;
  logic                 org_s_ready;
  logic                 area_desc_valid;
  area_desc_t           area_desc;
  logic                 area_desc_ready;
  logic                 lp_valid;
  logic [2:0][3:0][9:0] lp_patch;
  logic [2:0][3:0]      lp_outside;
  logic                 lp_ctu_last;
  logic                 lp_ready;
  logic                 cp_valid;
  logic                 cp_comp;
  logic [2:0][2:0][9:0] cp_patch;
  logic [2:0][2:0]      cp_outside;
  logic                 cp_ctu_last;
  logic                 cp_ready;
  logic [2:0]           lane_valid;
  logic [2:0][7:0]      lane_class;
  logic [2:0][10:0]     lane_resid;
  logic [2:0]           lane_ctu_last;
  logic [2:0]           lane_ready;
  logic                 sweep_busy;
  logic                 bank_valid;
  logic                 bank_id;
  logic                 bank_take;
  logic                 srch_rd_en;
  logic [8:0]           srch_rd_class;
  logic [36:0]          srch_rd_luma0;
  logic [36:0]          srch_rd_luma1;
  logic [36:0]          srch_rd_chroma;
  logic                 search_done;
  logic                 ctu_desc_valid;
  ctu_desc_t            ctu_desc;
  logic                 ctu_desc_ready;
  logic                 sig_req_valid;
  logic                 sig_req_write;
  logic [5:0]           sig_req_cx;
  logic [63:0]          sig_req_data;
  logic                 sig_req_ready;
  logic                 sig_rsp_valid;
  logic [63:0]          sig_rsp_data;
  logic                 pw_valid;
  logic [63:0]          pw_data;
  logic                 pw_ready;

  classify u_classify (.*);
  stat_accumulate u_stat_accumulate (.*);
  rd_search #(.CANDIDATES(CANDIDATES)) u_rd_search (.*);

  logic [31:0]  counts [6];
  logic [17:0]  desc_mem [MAX_AREAS];
  logic [39:0]  org_mem [MAX_WORDS];
  logic [132:0] pair_mem [MAX_ITEMS];
  logic [100:0] item_mem [MAX_ITEMS];
  logic [92:0]  ctu_mem [64];
  logic [63:0]  word_mem [2048];
  string        dir;
  int           stall;
  int           errors = 0;

  initial begin
    if (!$value$plusargs("dir=%s", dir)) dir = "build/back/vectors/chain";
    if (!$value$plusargs("stall=%d", stall)) stall = 0;
    $readmemh({dir, "/len.hex"}, counts);
    $readmemh({dir, "/desc.hex"}, desc_mem);
    $readmemh({dir, "/org.hex"}, org_mem);
    $readmemh({dir, "/pairs.hex"}, pair_mem);
    $readmemh({dir, "/items.hex"}, item_mem);
    $readmemh({dir, "/ctu_desc.hex"}, ctu_mem);
    $readmemh({dir, "/words.hex"}, word_mem);
  end

  function automatic bit hold(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  // producers, held back until the sweep has ended as region_control would
  int org_index = 0;
  int desc_index = 0;
  int pair_index = 0;
  int item_index = 0;
  int ctu_index = 0;
  bit open;

  assign open = !sweep_busy;

  always @(posedge clk) begin
    if (rst) begin
      org_s_valid <= 1'b0;
      area_desc_valid <= 1'b0;
      lp_valid <= 1'b0;
      cp_valid <= 1'b0;
      ctu_desc_valid <= 1'b0;
    end else begin
      if (org_s_valid & org_s_ready) org_s_valid <= 1'b0;
      if ((!org_s_valid | org_s_ready) & open & (org_index < counts[1]) & !hold(stall)) begin
        org_s_valid <= 1'b1;
        org_s_data <= org_mem[org_index];
        org_index <= org_index + 1;
      end
      if (area_desc_valid & area_desc_ready) area_desc_valid <= 1'b0;
      if ((!area_desc_valid | area_desc_ready) & open & (desc_index < counts[0]) & !hold(stall)) begin
        area_desc_valid <= 1'b1;
        area_desc <= desc_mem[desc_index];
        desc_index <= desc_index + 1;
      end
      if (lp_valid & lp_ready) lp_valid <= 1'b0;
      if ((!lp_valid | lp_ready) & open & (pair_index < counts[2]) & !hold(stall)) begin
        lp_valid <= 1'b1;
        {lp_ctu_last, lp_outside, lp_patch} <= pair_mem[pair_index];
        pair_index <= pair_index + 1;
      end
      if (cp_valid & cp_ready) cp_valid <= 1'b0;
      if ((!cp_valid | cp_ready) & open & (item_index < counts[3]) & !hold(stall)) begin
        cp_valid <= 1'b1;
        {cp_ctu_last, cp_comp, cp_outside, cp_patch} <= item_mem[item_index];
        item_index <= item_index + 1;
      end
      if (ctu_desc_valid & ctu_desc_ready) ctu_desc_valid <= 1'b0;
      if ((!ctu_desc_valid | ctu_desc_ready) & open & (ctu_index < counts[4]) & !hold(stall)) begin
        ctu_desc_valid <= 1'b1;
        ctu_desc <= ctu_mem[ctu_index];
        ctu_index <= ctu_index + 1;
      end
    end
  end

  // signature store stand-in
  logic [63:0] sig_store [64];
  logic [63:0] answer_queue [$];

  initial begin
    for (int i = 0; i < 64; i++) sig_store[i] = {$urandom, $urandom};
  end

  always @(posedge clk) begin
    sig_rsp_valid <= 1'b0;
    if (rst) begin
      sig_req_ready <= 1'b0;
    end else begin
      sig_req_ready <= !hold(stall);
      if (sig_req_valid & sig_req_ready) begin
        if (sig_req_write) begin
          sig_store[sig_req_cx] <= sig_req_data;
        end else begin
          answer_queue.push_back(sig_store[sig_req_cx]);
        end
      end
      if ((answer_queue.size() > 0) & !hold(stall)) begin
        sig_rsp_valid <= 1'b1;
        sig_rsp_data <= answer_queue.pop_front();
      end
    end
  end

  // parameter words
  int word_index = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      pw_ready <= 1'b0;
    end else begin
      pw_ready <= !hold(stall);
      if (pw_valid & pw_ready) begin
        if (pw_data !== word_mem[word_index]) begin
          errors++;
          if (errors < 10) begin
            $display("word %0d: got %016x, expected %016x", word_index, pw_data, word_mem[word_index]);
          end
        end
        word_index <= word_index + 1;
      end
    end
  end

  initial begin
    repeat (8) @(posedge clk);
    rst_next <= 1'b0;
    fork
      begin
        wait (word_index == counts[5]);
        repeat (100) @(posedge clk);
      end
      begin
        repeat (300000) @(posedge clk);
        $display("watchdog: %0d of %0d words", word_index, counts[5]);
        errors++;
      end
    join_any
    if (pw_valid | bank_valid | (lane_valid != 3'b000)) begin
      $display("traffic after the last word");
      errors++;
    end
    if (errors == 0) begin
      $display("back chain: %0d areas, %0d CTUs, %0d words in %0d cycles", counts[0], counts[4], counts[5], cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
