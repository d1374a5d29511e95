// Org splitter and the three classifier lanes.
// The splitter walks the org words of each area by its descriptor and sends luma words to one FIFO
// and chroma words, padding dropped, to another. Each luma pair and each chroma item is joined with
// its originals, then classified from its 3x3 neighbourhood and given its residual org - dbk.
// Lanes 0 and 1 take the left and right sample of a pair and move together, lane 2 takes chroma.
module classify
  import hacksaw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_next,
  input  logic                  test_mode,

  input  logic                  org_s_valid,
  input  logic [39:0]           org_s_data,
  output logic                  org_s_ready,

  input  logic                  area_desc_valid,
  input  area_desc_t            area_desc,
  output logic                  area_desc_ready,

  input  logic                  lp_valid,
  input  logic [2:0][3:0][9:0]  lp_patch,
  input  logic [2:0][3:0]       lp_outside,
  input  logic                  lp_ctu_last,
  output logic                  lp_ready,

  input  logic                  cp_valid,
  input  logic                  cp_comp,
  input  logic [2:0][2:0][9:0]  cp_patch,
  input  logic [2:0][2:0]       cp_outside,
  input  logic                  cp_ctu_last,
  output logic                  cp_ready,

  output logic [2:0]            lane_valid,
  output logic [2:0][7:0]       lane_class,
  output logic [2:0][10:0]      lane_resid,
  output logic [2:0]            lane_ctu_last,
  input  logic [2:0]            lane_ready
);

  // neighbours of a sample: centre, left, right, above, below, above-left, below-right,
  // above-right, below-left
  typedef logic [8:0][9:0] hood_t;

  function automatic logic [3:0] edge_type(input hood_t hood);
    logic [10:0] twice;
    twice = {hood[0], 1'b0};
    edge_type[0] = twice > ({1'b0, hood[1]} + {1'b0, hood[2]});
    edge_type[1] = twice > ({1'b0, hood[3]} + {1'b0, hood[4]});
    edge_type[2] = twice > ({1'b0, hood[5]} + {1'b0, hood[6]});
    edge_type[3] = twice > ({1'b0, hood[7]} + {1'b0, hood[8]});
  endfunction

  function automatic logic [10:0] residual(input logic [9:0] original, input logic [9:0] sample);
    residual = {1'b0, original} - {1'b0, sample};
  endfunction

  logic split_clk;
  logic luma_slice_clk;
  logic luma_stage_clk;
  logic chroma_slice_clk;
  logic chroma_stage_clk;

  // input buffers
  logic             org_valid;
  logic             org_valid_next;
  logic [39:0]      org_word;
  logic             org_pop;
  logic             desc_valid;
  area_desc_t       desc_head;
  logic             desc_pop;
  logic             pair_valid;
  logic [132:0]     pair_entry;
  logic             pair_pop;
  logic             chroma_valid;
  logic [100:0]     chroma_entry;
  logic             chroma_pop;

  sync_fifo #(.WIDTH(40), .ADDR_BITS(1)) u_org_buffer (
    .clk(clk),
    .rst(rst),
    .rst_next(rst_next),
    .test_mode(test_mode),
    .in_valid(org_s_valid),
    .in_ready(org_s_ready),
    .in_data(org_s_data),
    .out_valid(org_valid),
    .out_valid_next(org_valid_next),
    .out_ready(org_pop),
    .out_data(org_word)
  );

  sync_fifo #(.WIDTH($bits(area_desc_t)), .ADDR_BITS(1)) u_desc_buffer (
    .clk(clk),
    .rst(rst),
    .rst_next(rst_next),
    .test_mode(test_mode),
    .in_valid(area_desc_valid),
    .in_ready(area_desc_ready),
    .in_data(area_desc),
    .out_valid(desc_valid),
    .out_valid_next(),
    .out_ready(desc_pop),
    .out_data(desc_head)
  );

  sync_fifo #(.WIDTH(133), .ADDR_BITS(1)) u_pair_buffer (
    .clk(clk),
    .rst(rst),
    .rst_next(rst_next),
    .test_mode(test_mode),
    .in_valid(lp_valid),
    .in_ready(lp_ready),
    .in_data({lp_ctu_last, lp_outside, lp_patch}),
    .out_valid(pair_valid),
    .out_valid_next(),
    .out_ready(pair_pop),
    .out_data(pair_entry)
  );

  sync_fifo #(.WIDTH(101), .ADDR_BITS(1)) u_chroma_buffer (
    .clk(clk),
    .rst(rst),
    .rst_next(rst_next),
    .test_mode(test_mode),
    .in_valid(cp_valid),
    .in_ready(cp_ready),
    .in_data({cp_ctu_last, cp_comp, cp_outside, cp_patch}),
    .out_valid(chroma_valid),
    .out_valid_next(),
    .out_ready(chroma_pop),
    .out_data(chroma_entry)
  );

  // org splitter
  logic             split_active;
  logic             split_chroma;
  logic [4:0]       luma_rows_last;
  logic [2:0]       luma_words_last;
  logic [4:0]       chroma_rows_last;
  logic [1:0]       chroma_words_last;
  logic [1:0]       chroma_tail_last;
  logic [4:0]       row_count;
  logic [2:0]       word_count;
  logic             luma_push;
  logic             chroma_push;
  logic             luma_store_ready;
  logic             chroma_store_ready;
  logic             row_end;
  logic             area_end;
  logic [1:0]       chroma_samples_last;
  logic [3:0]       chroma_width_sum;
  logic             luma_mode_next;
  logic             chroma_mode_next;
  logic             luma_push_next;
  logic             chroma_push_next;

  assign chroma_width_sum = desc_head.chroma_width + 4'd3;
  assign desc_pop = desc_valid & ~split_active;
  assign luma_push = split_active & ~split_chroma & org_valid;
  assign chroma_push = split_active & split_chroma & org_valid;
  assign org_pop = (luma_push & luma_store_ready) | (chroma_push & chroma_store_ready);

  always_comb begin
    if (split_chroma) begin
      row_end = word_count[1:0] == chroma_words_last;
      area_end = row_end & (row_count == chroma_rows_last);
    end else begin
      row_end = word_count == luma_words_last;
      area_end = row_end & (row_count == luma_rows_last);
    end
  end

  assign chroma_samples_last = row_end ? chroma_tail_last : 2'd3;

  (* keep *) logic split_rst;

  (* keep *) always_ff @(posedge clk) begin
    split_rst <= rst_next;
  end

  // The splitter moves only on a descriptor or an org word at the buffer heads.
  clock_gate u_split_gate (
    .clk_in(clk),
    .enable(desc_valid | org_valid | split_rst),
    .test_enable(test_mode),
    .clk_out(split_clk)
  );

  always_ff @(posedge split_clk) begin
    if (rst) begin
      split_active <= 1'b0;
      split_chroma <= 1'b0;
      row_count <= '0;
      word_count <= '0;
      luma_rows_last <= '0;
      luma_words_last <= '0;
      chroma_rows_last <= '0;
      chroma_words_last <= '0;
      chroma_tail_last <= '0;
    end else if (desc_pop) begin
      split_active <= 1'b1;
      split_chroma <= 1'b0;
      row_count <= '0;
      word_count <= '0;
      luma_rows_last <= desc_head.luma_rows - 5'd1;
      luma_words_last <= desc_head.luma_width[4:2] - 3'd1;
      chroma_rows_last <= {desc_head.chroma_rows, 1'b0} - 5'd1;
      chroma_words_last <= chroma_width_sum[3:2] - 2'd1;
      chroma_tail_last <= desc_head.chroma_width[1:0] - 2'd1;
    end else if (org_pop) begin
      if (row_end) begin
        word_count <= '0;
        row_count <= row_count + 5'd1;
      end else begin
        word_count <= word_count + 3'd1;
      end
      if (area_end) begin
        row_count <= '0;
        split_chroma <= ~split_chroma;
        split_active <= ~split_chroma;
      end
    end
  end

  // Pushes into the stores one cycle ahead, for the stores' entry gates. They follow the
  // splitter registers and the org buffer's valid, and must be kept in step with both.
  always_comb begin
    luma_mode_next = split_active & ~split_chroma;
    chroma_mode_next = split_active & split_chroma;
    if (desc_pop) begin
      luma_mode_next = 1'b1;
      chroma_mode_next = 1'b0;
    end else if (org_pop & area_end) begin
      luma_mode_next = 1'b0;
      chroma_mode_next = ~split_chroma;
    end
  end

  assign luma_push_next = luma_mode_next & org_valid_next;
  assign chroma_push_next = chroma_mode_next & org_valid_next;

  // Original stores. The chroma lane needs the first chroma original of an area in the cycle that the
  // area starts, and on the link it sits behind all 64 luma words of a normal area, of which the luma
  // lanes have used none yet, so the luma store holds 64 words. The chroma store holds 16 words: the
  // splitter then passes the last chroma word about 60 cycles into an area, and the link still has
  // time to bring the next area's 64 luma words before that area starts about 140 cycles in. After
  // a taller area of the last region row the next area can wait two cycles for its first chroma
  // original, one of them in the slice at the chroma stage.
  logic             luma_org_valid;
  logic [39:0]      luma_org_word;
  logic             luma_org_pop;
  logic             chroma_org_valid;
  logic [41:0]      chroma_org_entry;
  logic             chroma_org_pop;

  sync_fifo #(.WIDTH(40), .ADDR_BITS(6)) u_luma_store (
    .clk(clk),
    .rst(rst),
    .rst_next(rst_next),
    .test_mode(test_mode),
    .in_valid(luma_push),
    .in_valid_next(luma_push_next),
    .in_ready(luma_store_ready),
    .in_data(org_word),
    .out_valid(luma_org_valid),
    .out_valid_next(),
    .out_ready(luma_org_pop),
    .out_data(luma_org_word)
  );

  sync_fifo #(.WIDTH(42), .ADDR_BITS(4)) u_chroma_store (
    .clk(clk),
    .rst(rst),
    .rst_next(rst_next),
    .test_mode(test_mode),
    .in_valid(chroma_push),
    .in_valid_next(chroma_push_next),
    .in_ready(chroma_store_ready),
    .in_data({chroma_samples_last, org_word}),
    .out_valid(chroma_org_valid),
    .out_valid_next(),
    .out_ready(chroma_org_pop),
    .out_data(chroma_org_entry)
  );

  // luma pair capture
  logic [2:0][3:0][9:0] pair_patch;
  logic [2:0][3:0]      pair_outside;
  logic                 pair_last;
  logic                 pair_half;
  logic                 luma_slice_valid;
  logic [39:0]          luma_slice_word;
  logic                 luma_slice_load;
  logic                 luma_slice_pop;
  logic                 luma_stage_valid;
  logic                 luma_stage_move;
  logic                 luma_out_move;
  hood_t [1:0]          luma_hood;
  hood_t [1:0]          luma_hood_next;
  logic [1:0][9:0]      luma_original;
  logic                 luma_stage_last;

  assign pair_patch = pair_entry[119:0];
  assign pair_outside = pair_entry[131:120];
  assign pair_last = pair_entry[132];

  assign luma_out_move = luma_stage_valid & (~lane_valid[0] | lane_ready[0]) & (~lane_valid[1] | lane_ready[1]);
  assign luma_stage_move = pair_valid & luma_slice_valid & (~luma_stage_valid | luma_out_move);
  assign pair_pop = luma_stage_move;
  assign luma_slice_pop = luma_stage_move & pair_half;
  assign luma_slice_load = ~luma_slice_valid | luma_slice_pop;
  assign luma_org_pop = luma_slice_load;

  // The stage takes its originals from a one-word slice placed beside it, so that its load no
  // longer waits for the store's valid to come across from the store. The slice takes the store's
  // head whenever it is empty or being emptied, which adds a cycle of latency and no bubble.
  (* keep *) logic luma_slice_rst;

  (* keep *) always_ff @(posedge clk) begin
    luma_slice_rst <= rst_next;
  end

  clock_gate u_luma_slice_gate (
    .clk_in(clk),
    .enable((luma_org_valid & ~luma_slice_valid) | (pair_valid & luma_slice_valid) | luma_slice_rst),
    .test_enable(test_mode),
    .clk_out(luma_slice_clk)
  );

  always_ff @(posedge luma_slice_clk) begin
    if (rst) begin
      luma_slice_valid <= 1'b0;
    end else if (luma_slice_load) begin
      luma_slice_valid <= luma_org_valid;
    end
  end

  always_ff @(posedge luma_slice_clk) begin
    if (luma_slice_load) begin
      luma_slice_word <= luma_org_word;
    end
  end

  // Sample j of the pair sits in patch column j + 1. An outside neighbour takes the sample's own value.
  for (genvar j = 0; j < 2; j++) begin : g_pair_sample
    for (genvar n = 0; n < 9; n++) begin : g_neighbour
      localparam int ROW = (n < 3) ? 1 : (((n == 3) || (n == 5) || (n == 7)) ? 0 : 2);
      localparam int COLUMN = j + (((n == 1) || (n == 5) || (n == 8)) ? 0 : (((n == 0) || (n == 3) || (n == 4)) ? 1 : 2));

      assign luma_hood_next[j][n] = pair_outside[ROW][COLUMN] ? pair_patch[1][j + 1] : pair_patch[ROW][COLUMN];
    end
  end

  (* keep *) logic luma_stage_rst;

  (* keep *) always_ff @(posedge clk) begin
    luma_stage_rst <= rst_next;
  end

  // luma stage, clocked while a pair waits or the stage is full
  clock_gate u_luma_stage_gate (
    .clk_in(clk),
    .enable(pair_valid | luma_stage_valid | luma_stage_rst),
    .test_enable(test_mode),
    .clk_out(luma_stage_clk)
  );

  always_ff @(posedge luma_stage_clk) begin
    if (rst) begin
      pair_half <= 1'b0;
      luma_stage_valid <= 1'b0;
    end else begin
      if (luma_stage_move) begin
        pair_half <= ~pair_half;
      end
      if (luma_stage_move) begin
        luma_stage_valid <= 1'b1;
      end else if (luma_out_move) begin
        luma_stage_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge luma_stage_clk) begin
    if (luma_stage_move) begin
      luma_hood <= luma_hood_next;
      luma_original[0] <= pair_half ? luma_slice_word[29:20] : luma_slice_word[9:0];
      luma_original[1] <= pair_half ? luma_slice_word[39:30] : luma_slice_word[19:10];
      luma_stage_last <= pair_last;
    end
  end

  // chroma item capture
  logic [2:0][2:0][9:0] item_patch;
  logic [2:0][2:0]      item_outside;
  logic                 item_comp;
  logic                 item_last;
  logic [1:0]           chroma_index;
  logic                 chroma_stage_valid;
  logic                 chroma_stage_move;
  logic                 chroma_out_move;
  hood_t                chroma_hood;
  hood_t                chroma_hood_next;
  logic [9:0]           chroma_original;
  logic                 chroma_stage_comp;
  logic                 chroma_stage_last;
  logic                 chroma_slice_valid;
  logic [41:0]          chroma_slice_entry;
  logic                 chroma_slice_load;
  logic                 chroma_slice_pop;
  logic                 chroma_copy_load;
  logic [39:0]          chroma_org_word;
  logic [1:0]           chroma_org_last;

  assign item_patch = chroma_entry[89:0];
  assign item_outside = chroma_entry[98:90];
  assign item_comp = chroma_entry[99];
  assign item_last = chroma_entry[100];
  assign chroma_org_word = chroma_slice_entry[39:0];
  assign chroma_org_last = chroma_slice_entry[41:40];

  assign chroma_out_move = chroma_stage_valid & (~lane_valid[2] | lane_ready[2]);
  assign chroma_stage_move = chroma_valid & chroma_slice_valid & (~chroma_stage_valid | chroma_out_move);
  assign chroma_pop = chroma_stage_move;
  assign chroma_slice_pop = chroma_stage_move & (chroma_index == chroma_org_last);
  assign chroma_slice_load = ~chroma_slice_valid | chroma_slice_pop;
  assign chroma_org_pop = chroma_slice_load;

  // chroma original slice, as for luma
  (* keep *) logic chroma_slice_rst;

  (* keep *) always_ff @(posedge clk) begin
    chroma_slice_rst <= rst_next;
  end

  clock_gate u_chroma_slice_gate (
    .clk_in(clk),
    .enable((chroma_org_valid & ~chroma_slice_valid) | (chroma_valid & chroma_slice_valid) | chroma_slice_rst),
    .test_enable(test_mode),
    .clk_out(chroma_slice_clk)
  );

  always_ff @(posedge chroma_slice_clk) begin
    if (rst) begin
      chroma_slice_valid <= 1'b0;
    end else if (chroma_slice_load) begin
      chroma_slice_valid <= chroma_org_valid;
    end
  end

  // The slice entry loads on the copies' load term (chroma_copy_load, below), which
  // has the value of chroma_slice_load.
  always_ff @(posedge chroma_slice_clk) begin
    if (chroma_copy_load) begin
      chroma_slice_entry <= chroma_org_entry;
    end
  end

  for (genvar n = 0; n < 9; n++) begin : g_chroma_neighbour
    localparam int ROW = (n < 3) ? 1 : (((n == 3) || (n == 5) || (n == 7)) ? 0 : 2);
    localparam int COLUMN = ((n == 1) || (n == 5) || (n == 8)) ? 0 : (((n == 0) || (n == 3) || (n == 4)) ? 1 : 2);

    assign chroma_hood_next[n] = item_outside[ROW][COLUMN] ? item_patch[1][1] : item_patch[ROW][COLUMN];
  end

  (* keep *) logic chroma_stage_rst;

  (* keep *) always_ff @(posedge clk) begin
    chroma_stage_rst <= rst_next;
  end

  clock_gate u_chroma_stage_gate (
    .clk_in(clk),
    .enable(chroma_valid | chroma_stage_valid | chroma_stage_rst),
    .test_enable(test_mode),
    .clk_out(chroma_stage_clk)
  );

  always_ff @(posedge chroma_stage_clk) begin
    if (rst) begin
      chroma_index <= '0;
      chroma_stage_valid <= 1'b0;
    end else begin
      if (chroma_slice_pop) begin
        chroma_index <= '0;
      end else if (chroma_stage_move) begin
        chroma_index <= chroma_index + 2'd1;
      end
      if (chroma_stage_move) begin
        chroma_stage_valid <= 1'b1;
      end else if (chroma_out_move) begin
        chroma_stage_valid <= 1'b0;
      end
    end
  end

  // The stage's data registers (hood, original and flags, some 100 selects) and the
  // slice entry move on terms of their own, formed from kept copies of
  // chroma_slice_valid and chroma_stage_valid. The copies' next values are formed
  // from the copies themselves, so that only the store's valid, the lane handshake,
  // the item index and the slice's last index reach them from outside, and the
  // copies and the data registers they load can lie together, apart from the two
  // flops' control loads (the pops, the gates and the stage state). With one move
  // for both, the data selects lay across classify from the slice flop and missed
  // setup at SS. Since ~v | (v & r) = ~v | r, the copy of the stage valid stands in
  // the output move too. chroma_copy_out, chroma_data_move and chroma_copy_load have
  // the values of chroma_out_move, chroma_stage_move and chroma_slice_load, as the
  // copies have the values of the flops they copy.
  (* keep *) logic chroma_slice_copy;
  (* keep *) logic chroma_stage_copy;
  logic            chroma_copy_out;
  logic            chroma_data_move;

  assign chroma_copy_out = chroma_stage_copy & (~lane_valid[2] | lane_ready[2]);
  assign chroma_data_move = chroma_valid & chroma_slice_copy & (~chroma_stage_copy | ~lane_valid[2] | lane_ready[2]);
  assign chroma_copy_load = ~chroma_slice_copy | (chroma_data_move & (chroma_index == chroma_org_last));

  (* keep *) always_ff @(posedge chroma_slice_clk) begin
    if (rst) begin
      chroma_slice_copy <= 1'b0;
    end else if (chroma_copy_load) begin
      chroma_slice_copy <= chroma_org_valid;
    end
  end

  (* keep *) always_ff @(posedge chroma_stage_clk) begin
    if (rst) begin
      chroma_stage_copy <= 1'b0;
    end else if (chroma_data_move) begin
      chroma_stage_copy <= 1'b1;
    end else if (chroma_copy_out) begin
      chroma_stage_copy <= 1'b0;
    end
  end

  always_ff @(posedge chroma_stage_clk) begin
    if (chroma_data_move) begin
      chroma_hood <= chroma_hood_next;
      chroma_original <= chroma_org_word[chroma_index * 10 +: 10];
      chroma_stage_comp <= item_comp;
      chroma_stage_last <= item_last;
    end
  end

  // lane outputs
  logic [2:0][7:0]  class_next;
  logic [2:0][10:0] resid_next;
  logic [2:0]       lane_move;

  for (genvar j = 0; j < 2; j++) begin : g_luma_lane
    assign class_next[j] = {luma_hood[j][0][9:6], edge_type(luma_hood[j])};
    assign resid_next[j] = residual(luma_original[j], luma_hood[j][0]);
  end

  assign class_next[2] = {1'b0, chroma_stage_comp, chroma_hood[0][9:8], edge_type(chroma_hood)};
  assign resid_next[2] = residual(chroma_original, chroma_hood[0]);
  assign lane_move = {chroma_out_move, luma_out_move, luma_out_move};

  logic [2:0] stage_full;

  assign stage_full = {chroma_stage_valid, luma_stage_valid, luma_stage_valid};

  for (genvar l = 0; l < 3; l++) begin : g_lane
    logic lane_clk;

    (* keep *) logic lane_rst;

    (* keep *) always_ff @(posedge clk) begin
      lane_rst <= rst_next;
    end

    clock_gate u_lane_gate (
      .clk_in(clk),
      .enable(stage_full[l] | lane_valid[l] | lane_rst),
      .test_enable(test_mode),
      .clk_out(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (rst) begin
        lane_valid[l] <= 1'b0;
        lane_class[l] <= '0;
        lane_resid[l] <= '0;
        lane_ctu_last[l] <= 1'b0;
      end else if (lane_move[l]) begin
        lane_valid[l] <= 1'b1;
        lane_class[l] <= class_next[l];
        lane_resid[l] <= resid_next[l];
        lane_ctu_last[l] <= (l == 2) ? chroma_stage_last : luma_stage_last;
      end else if (lane_ready[l]) begin
        lane_valid[l] <= 1'b0;
      end
    end
  end

endmodule
