// Unit bench of rd_search: model statistics in, parameter words and signature writes checked word for word
`timescale 1ns / 1ps
module rd_search_tb #(
  parameter int CANDIDATES = 4
);
  import hacksaw_pkg::*;

  localparam int MAX_CTUS = 64;
  localparam int MAX_WORDS = 2048;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_next = 1'b1;
  logic test_mode = 1'b0;

  always @(posedge clk) begin
    rst <= rst_next;
  end

  always #0.5 clk = ~clk;

  logic        ctu_desc_valid;
  ctu_desc_t   ctu_desc;
  logic        ctu_desc_ready;
  logic        bank_valid;
  logic        bank_id;
  logic        bank_take;
  logic        srch_rd_en;
  logic [8:0]  srch_rd_class;
  logic [36:0] srch_rd_luma0;
  logic [36:0] srch_rd_luma1;
  logic [36:0] srch_rd_chroma;
  logic        search_done;
  logic        sig_req_valid;
  logic        sig_req_write;
  logic [5:0]  sig_req_cx;
  logic [63:0] sig_req_data;
  logic        sig_req_ready;
  logic        sig_rsp_valid;
  logic [63:0] sig_rsp_data;
  logic        pw_valid;
  logic [63:0] pw_data;
  logic        pw_ready;

  rd_search #(.CANDIDATES(CANDIDATES)) dut (.*);

  logic [31:0]  counts [2];
  logic [92:0]  desc_mem [MAX_CTUS];
  logic [110:0] bank_mem [MAX_CTUS * 384];
  logic [63:0]  word_mem [MAX_WORDS];
  logic [7:0]   ctu_words [MAX_CTUS];
  logic [69:0]  signature_mem [MAX_CTUS];
  logic [56:0]  totals_mem [MAX_CTUS];
  string        dir;
  int           stall;
  int           errors = 0;
  int           cycle = 0;

  initial begin
    if (!$value$plusargs("dir=%s", dir)) dir = "build/back/vectors/search";
    if (!$value$plusargs("stall=%d", stall)) stall = 0;
    $readmemh({dir, "/len.hex"}, counts);
    $readmemh({dir, "/desc.hex"}, desc_mem);
    $readmemh({dir, "/banks.hex"}, bank_mem);
    $readmemh({dir, "/words.hex"}, word_mem);
    $readmemh({dir, "/ctu_words.hex"}, ctu_words);
    $readmemh({dir, "/signatures.hex"}, signature_mem);
    $readmemh({dir, "/totals.hex"}, totals_mem);
  end

  function automatic bit hold(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  // CTU descriptors, sent ahead as region_control would
  int desc_index = 0;

  always @(posedge clk) begin
    if (rst) begin
      ctu_desc_valid <= 1'b0;
    end else begin
      if (ctu_desc_valid & ctu_desc_ready) ctu_desc_valid <= 1'b0;
      if ((!ctu_desc_valid | ctu_desc_ready) & (desc_index < counts[0]) & !hold(stall)) begin
        ctu_desc_valid <= 1'b1;
        ctu_desc <= desc_mem[desc_index];
        desc_index <= desc_index + 1;
      end
    end
  end

  // statistics bank stand-in: the next bank may be offered while one is searched, and read data
  // comes the cycle after the request
  int  takes = 0;
  int  bank_ctu = 0;
  bit  searching = 1'b0;
  int  reads = 0;
  bit  [383:0] read_seen;
  int  offer_delay = 0;
  int  take_cycle [MAX_CTUS];
  int  done_cycle [MAX_CTUS];

  always @(posedge clk) begin
    srch_rd_luma0 <= 37'($urandom);
    srch_rd_luma1 <= 37'($urandom);
    srch_rd_chroma <= 37'($urandom);
    if (rst) begin
      bank_valid <= 1'b0;
      bank_id <= 1'b0;
      searching <= 1'b0;
      takes <= 0;
      offer_delay <= 3;
    end else begin
      if (!bank_valid & !bank_take & (takes < counts[0])) begin
        if (offer_delay == 0) begin
          bank_valid <= 1'b1;
        end else begin
          offer_delay <= offer_delay - 1;
        end
      end
      if (bank_take) begin
        if (!bank_valid | searching) begin
          $display("bank_take without an offered bank or during a search");
          errors++;
        end
        if (bank_id !== takes[0]) begin
          $display("bank_id %0d at take %0d", bank_id, takes);
          errors++;
        end
        bank_valid <= 1'b0;
        bank_id <= !bank_id;
        searching <= 1'b1;
        reads <= 0;
        read_seen <= '0;
        bank_ctu <= takes;
        take_cycle[takes] <= cycle;
        takes <= takes + 1;
        offer_delay <= (stall > 0) ? ($urandom % 1500) : 100;
      end
      if (srch_rd_en) begin
        logic [110:0] entry;
        if (!searching) begin
          $display("read of class %0d outside a search", srch_rd_class);
          errors++;
        end
        if (read_seen[srch_rd_class]) begin
          $display("class %0d read twice", srch_rd_class);
          errors++;
        end
        read_seen[srch_rd_class] <= 1'b1;
        reads <= reads + 1;
        entry = bank_mem[bank_ctu * 384 + srch_rd_class];
        if (srch_rd_class < 256) begin
          srch_rd_luma0 <= entry[110:74];
          srch_rd_luma1 <= entry[73:37];
        end else begin
          srch_rd_chroma <= entry[36:0];
        end
      end
      if (search_done) begin
        if (!searching | (reads != 384)) begin
          $display("search_done after %0d reads", reads);
          errors++;
        end
        searching <= 1'b0;
        done_cycle[bank_ctu] <= cycle;
      end
    end
  end

  // signature store stand-in: in-order answers after a random delay
  logic [63:0] sig_store [64];
  logic [63:0] answer_queue [$];
  int          answer_delay = 0;
  int          signature_index = 0;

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
          if ({sig_req_cx, sig_req_data} !== signature_mem[signature_index][69:0]) begin
            $display("signature write %0d: cx %0d %016x, expected cx %0d %016x", signature_index, sig_req_cx,
                     sig_req_data, signature_mem[signature_index][69:64], signature_mem[signature_index][63:0]);
            errors++;
          end
          sig_store[sig_req_cx] <= sig_req_data;
          signature_index <= signature_index + 1;
        end else begin
          answer_queue.push_back(sig_store[sig_req_cx]);
          answer_delay <= 1 + ((stall > 0) ? ($urandom % 6) : 0);
        end
      end
      if (answer_queue.size() > 0) begin
        if (answer_delay <= 1) begin
          sig_rsp_valid <= 1'b1;
          sig_rsp_data <= answer_queue.pop_front();
        end else begin
          answer_delay <= answer_delay - 1;
        end
      end
    end
  end

  // parameter words
  int word_index = 0;
  int words_of_ctu = 0;
  int word_ctu = 0;
  int last_word_cycle [MAX_CTUS];

  always @(posedge clk) begin
    if (rst) begin
      pw_ready <= 1'b0;
    end else begin
      pw_ready <= !hold(stall);
      if (pw_valid & pw_ready) begin
        if (pw_data !== word_mem[word_index]) begin
          errors++;
          if (errors < 10) begin
            $display("word %0d (CTU %0d): got %016x, expected %016x", word_index, word_ctu, pw_data,
                     word_mem[word_index]);
          end
        end
        word_index <= word_index + 1;
        if (words_of_ctu + 1 == ctu_words[word_ctu]) begin
          words_of_ctu <= 0;
          last_word_cycle[word_ctu] <= cycle;
          word_ctu <= word_ctu + 1;
        end else begin
          words_of_ctu <= words_of_ctu + 1;
        end
      end
    end
  end

  // The cost totals are also checked inside the search, because a small error in them seldom changes
  // a decision. State 7 is DECIDE_MERGE, the one cycle in which both totals are final.
  int decide_index = 0;

  always @(posedge clk) begin
    if (!rst && (dut.state == 4'd7)) begin
      if (dut.new_total !== totals_mem[decide_index][27:0]) begin
        errors++;
        $display("CTU %0d: J_new %07x, expected %07x", decide_index, dut.new_total, totals_mem[decide_index][27:0]);
      end
      if (totals_mem[decide_index][56] && (dut.left_total !== totals_mem[decide_index][55:28])) begin
        errors++;
        $display("CTU %0d: J_left %07x, expected %07x", decide_index, dut.left_total, totals_mem[decide_index][55:28]);
      end
      decide_index <= decide_index + 1;
    end
  end

  initial begin
    repeat (8) @(posedge clk);
    rst_next <= 1'b0;
    fork
      begin
        wait ((word_index == counts[1]) & (signature_index == counts[0]));
        repeat (50) @(posedge clk);
      end
      begin
        repeat (400000) @(posedge clk);
        $display("watchdog: %0d of %0d words, %0d of %0d signatures", word_index, counts[1],
                 signature_index, counts[0]);
        errors++;
      end
    join_any
    if (pw_valid | sig_req_valid | bank_valid) begin
      $display("traffic after the last CTU");
      errors++;
    end
    begin
      int worst;
      int worst_done;
      worst = 0;
      worst_done = 0;
      for (int i = 0; i < counts[0]; i++) begin
        if (last_word_cycle[i] - take_cycle[i] > worst) worst = last_word_cycle[i] - take_cycle[i];
        if (done_cycle[i] - take_cycle[i] > worst_done) worst_done = done_cycle[i] - take_cycle[i];
      end
      $display("CANDIDATES %0d: bank held %0d cycles, take to last word at most %0d cycles", CANDIDATES,
               worst_done, worst);
      $display("FIGURE cycles %0d", worst);
    end
    if (errors == 0) begin
      $display("rd_search: %0d CTUs, %0d words, %0d signatures checked", counts[0], counts[1], counts[0]);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
