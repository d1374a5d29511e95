// Unit bench of classify: model vectors, random stalls, or dbk_out pacing with a stall count
module classify_tb;
  import hacksaw_pkg::*;

  localparam int MAX_WORDS = 16384;
  localparam int MAX_ITEMS = 8192;
  localparam int MAX_AREAS = 64;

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

  classify dut (.*);

  // vectors
  logic [31:0]  counts [4];
  logic [17:0]  desc_mem [MAX_AREAS];
  logic [39:0]  org_mem [MAX_WORDS];
  logic [132:0] pair_mem [MAX_ITEMS];
  logic [100:0] item_mem [MAX_ITEMS];
  logic [39:0]  pair_result [MAX_ITEMS];
  logic [19:0]  item_result [MAX_ITEMS];
  logic [3:0]   kinds [MAX_AREAS];
  logic [15:0]  area_pairs [MAX_AREAS];
  logic [15:0]  area_items [MAX_AREAS];
  string        dir;
  int           stall;
  bit           paced;
  int           errors = 0;

  initial begin
    if (!$value$plusargs("dir=%s", dir)) dir = "build/back/vectors/classify";
    if (!$value$plusargs("stall=%d", stall)) stall = 0;
    paced = $test$plusargs("paced");
    $readmemh({dir, "/len.hex"}, counts);
    $readmemh({dir, "/desc.hex"}, desc_mem);
    $readmemh({dir, "/org.hex"}, org_mem);
    $readmemh({dir, "/pairs.hex"}, pair_mem);
    $readmemh({dir, "/items.hex"}, item_mem);
    $readmemh({dir, "/pair_results.hex"}, pair_result);
    $readmemh({dir, "/item_results.hex"}, item_result);
    $readmemh({dir, "/kinds.hex"}, kinds);
    $readmemh({dir, "/area_pairs.hex"}, area_pairs);
    $readmemh({dir, "/area_items.hex"}, area_items);
  end

  function automatic bit hold(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  // area pacing as dbk_out would do it: an area's streams start together, after the previous
  // area's have ended and no earlier than one region period after the previous start
  int  cycle = 0;
  int  area = 0;
  int  area_start = 0;
  int  pair_end = 0;
  int  item_end = 0;
  int  pairs_taken = 0;
  int  items_taken = 0;
  bit  area_open = 1'b0;
  int  stall_cycles = 0;
  int  normal_areas = 0;
  bit  steady;

  // a normal area after a normal one, where the originals must never hold up a stream
  assign steady = (area > 0) & (kinds[area] == 1) & (kinds[area - 1] == 1);

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst & paced) begin
      pairs_taken <= pairs_taken + (lp_valid & lp_ready);
      items_taken <= items_taken + (cp_valid & cp_ready);
      if (!area_open & (area < counts[0]) & ((cycle >= area_start + 140) | (area == 0))) begin
        area_open <= 1'b1;
        area_start <= cycle;
        pair_end <= pair_end + area_pairs[area];
        item_end <= item_end + area_items[area];
      end
      if (area_open) begin
        if (steady & ((lp_valid & !lp_ready) | (cp_valid & !cp_ready))) begin
          stall_cycles <= stall_cycles + 1;
          $display("stall in area %0d, cycle %0d of the area", area, cycle - area_start);
        end
        if ((pairs_taken + (lp_valid & lp_ready) == pair_end) & (items_taken + (cp_valid & cp_ready) == item_end)) begin
          area_open <= 1'b0;
          area <= area + 1;
          normal_areas <= normal_areas + steady;
        end
      end
    end
  end

  // producers
  int org_index = 0;
  int desc_index = 0;
  int pair_index = 0;
  int item_index = 0;
  bit pair_allowed;
  bit item_allowed;

  assign pair_allowed = !paced | (area_open & (pair_index < pair_end));
  assign item_allowed = !paced | (area_open & (item_index < item_end));

  always @(posedge clk) begin
    if (rst) begin
      org_s_valid <= 1'b0;
      area_desc_valid <= 1'b0;
      lp_valid <= 1'b0;
      cp_valid <= 1'b0;
    end else begin
      if (org_s_valid & org_s_ready) org_s_valid <= 1'b0;
      if ((!org_s_valid | org_s_ready) & (org_index < counts[1]) & !hold(stall)) begin
        org_s_valid <= 1'b1;
        org_s_data <= org_mem[org_index];
        org_index <= org_index + 1;
      end
      if (area_desc_valid & area_desc_ready) area_desc_valid <= 1'b0;
      if ((!area_desc_valid | area_desc_ready) & (desc_index < counts[0]) & !hold(stall)) begin
        area_desc_valid <= 1'b1;
        area_desc <= desc_mem[desc_index];
        desc_index <= desc_index + 1;
      end
      if (lp_valid & lp_ready) lp_valid <= 1'b0;
      if ((!lp_valid | lp_ready) & (pair_index < counts[2]) & pair_allowed & !hold(stall)) begin
        lp_valid <= 1'b1;
        {lp_ctu_last, lp_outside, lp_patch} <= pair_mem[pair_index];
        pair_index <= pair_index + 1;
      end
      if (cp_valid & cp_ready) cp_valid <= 1'b0;
      if ((!cp_valid | cp_ready) & (item_index < counts[3]) & item_allowed & !hold(stall)) begin
        cp_valid <= 1'b1;
        {cp_ctu_last, cp_comp, cp_outside, cp_patch} <= item_mem[item_index];
        item_index <= item_index + 1;
      end
    end
  end

  // consumers and checks
  int lane_count [3] = '{0, 0, 0};

  always @(posedge clk) begin
    if (rst) begin
      lane_ready <= '0;
    end else begin
      for (int l = 0; l < 3; l++) begin
        lane_ready[l] <= paced ? 1'b1 : !hold(stall);
      end
      for (int l = 0; l < 3; l++) begin
        if (lane_valid[l] & lane_ready[l]) begin
          logic [19:0] expected;
          if (l < 2) begin
            expected = pair_result[lane_count[l]][20 * l +: 20];
          end else begin
            expected = item_result[lane_count[l]];
          end
          if ({lane_ctu_last[l], lane_resid[l], lane_class[l]} !== expected) begin
            errors++;
            if (errors < 10) begin
              $display("lane %0d item %0d: got class %02x resid %0d last %0d, expected class %02x resid %0d last %0d",
                       l, lane_count[l], lane_class[l], $signed(lane_resid[l]), lane_ctu_last[l],
                       expected[7:0], $signed(expected[18:8]), expected[19]);
            end
          end
          lane_count[l]++;
        end
      end
    end
  end

  // The chroma stage's data registers move on kept copies of the slice and stage
  // valids: once reset has dropped, each copy must equal its flop in every cycle.
  bit copies_checked = 1'b0;
  always @(posedge clk) begin
    if (copies_checked && (dut.chroma_slice_copy !== dut.chroma_slice_valid ||
                           dut.chroma_stage_copy !== dut.chroma_stage_valid)) begin
      if (errors < 20)
        $display("ERROR: chroma copies slice %b stage %b differ from their flops %b %b",
                 dut.chroma_slice_copy, dut.chroma_stage_copy, dut.chroma_slice_valid, dut.chroma_stage_valid);
      errors++;
    end
    if (!rst)
      copies_checked <= 1'b1;
  end

  // ready ports are low during reset
  always @(posedge clk) begin
    if (rst & (org_s_ready | area_desc_ready | lp_ready | cp_ready) & cycle > 2) begin
      $display("BENCH FAIL: a ready port is high during reset");
      $finish;
    end
  end

  initial begin
    repeat (8) @(posedge clk);
    rst_next <= 1'b0;
    fork
      begin
        wait (lane_count[0] == counts[2] & lane_count[1] == counts[2] & lane_count[2] == counts[3]);
        repeat (20) @(posedge clk);
      end
      begin
        repeat (200000) @(posedge clk);
        $display("watchdog: lanes at %0d %0d %0d of %0d %0d", lane_count[0], lane_count[1], lane_count[2],
                 counts[2], counts[3]);
        errors++;
      end
    join_any
    if (lane_valid != 3'b000) begin
      $display("lane valid left high after the last item");
      errors++;
    end
    if (paced) begin
      $display("paced: %0d areas in %0d cycles, %0d normal areas after normal ones, %0d stream stall cycles in them",
               counts[0], cycle, normal_areas, stall_cycles);
      $display("FIGURE cycles %0d", cycle);
      if (stall_cycles != 0) errors++;
    end
    if (errors == 0) begin
      $display("classify: %0d pairs, %0d chroma items checked", counts[2], counts[3]);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
