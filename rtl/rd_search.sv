// Rate-distortion search, one output CTU at a time.
// We read each class of the offered bank once, in the order luma 0..255, Cb, Cr, and cost CANDIDATES
// magnitudes a cycle, so a class takes ceil(7 / CANDIDATES) cycles. A compare tree keeps the cheapest
// magnitude, and the same class data also prices the left CTU's offset for merge-left. After the last
// class we decide the components and the merges, send the header and offset words, and store the
// signature of the final set for the CTU below.
module rd_search
  import hacksaw_pkg::*;
#(
  parameter int CANDIDATES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_next,
  input  logic        test_mode,

  input  logic        ctu_desc_valid,
  input  ctu_desc_t   ctu_desc,
  output logic        ctu_desc_ready,

  input  logic        bank_valid,
  input  logic        bank_id,
  output logic        bank_take,
  output logic        srch_rd_en,
  output logic [8:0]  srch_rd_class,
  input  logic [36:0] srch_rd_luma0,
  input  logic [36:0] srch_rd_luma1,
  input  logic [36:0] srch_rd_chroma,
  output logic        search_done,

  output logic        sig_req_valid,
  output logic        sig_req_write,
  output logic [5:0]  sig_req_cx,
  output logic [63:0] sig_req_data,
  input  logic        sig_req_ready,
  input  logic        sig_rsp_valid,
  input  logic [63:0] sig_rsp_data,

  output logic        pw_valid,
  output logic [63:0] pw_data,
  input  logic        pw_ready
);

  localparam int STEPS = (7 + CANDIDATES - 1) / CANDIDATES;
  localparam int LEVELS = (CANDIDATES > 4) ? 3 : ((CANDIDATES > 2) ? 2 : 1);
  localparam int SLOTS = 2 ** LEVELS;
  localparam int STAGES = 8 + LEVELS;
  localparam int ACCUMULATE_STAGE = 7 + LEVELS;
  localparam logic [8:0] LAST_CLASS = 9'd383;

  typedef enum logic [3:0] {
    IDLE,
    START,
    RUN,
    DRAIN,
    DECIDE_ON,
    DECIDE_SUM,
    DECIDE_TOTAL,
    DECIDE_MERGE,
    WAIT_ABOVE,
    HEADER,
    WORDS,
    STORE_SIGNATURE
  } state_t;

  // n * m * m for m = 1..7 given one-hot is high + middle + low, each a shifted n
  function automatic logic [19:0] count_high(input logic [12:0] n, input logic [6:0] hot);
    logic [19:0] wide;
    wide = {7'd0, n};
    count_high = ({20{hot[0]}} & wide) | ({20{hot[1]}} & (wide << 2)) | ({20{hot[2]}} & (wide << 3))
               | ({20{hot[3] | hot[4]}} & (wide << 4)) | ({20{hot[5] | hot[6]}} & (wide << 5));
  endfunction

  function automatic logic [19:0] count_middle(input logic [12:0] n, input logic [6:0] hot);
    logic [19:0] wide;
    wide = {7'd0, n};
    count_middle = ({20{hot[2]}} & wide) | ({20{hot[4]}} & (wide << 3)) | ({20{hot[5]}} & (wide << 2))
                 | ({20{hot[6]}} & (wide << 4));
  endfunction

  function automatic logic [19:0] count_low(input logic [12:0] n, input logic [6:0] hot);
    count_low = {20{hot[4] | hot[6]}} & {7'd0, n};
  endfunction

  // 2 * m * |s| is the sum of these two
  function automatic logic [26:0] sum_low(input logic [23:0] magnitude, input logic [2:0] m);
    logic [26:0] wide;
    wide = {3'd0, magnitude};
    sum_low = ({27{m[0]}} & (wide << 1)) + ({27{m[1]}} & (wide << 2));
  endfunction

  function automatic logic [26:0] sum_high(input logic [23:0] magnitude, input logic [2:0] m);
    sum_high = {27{m[2]}} & ({3'd0, magnitude} << 3);
  endfunction

  function automatic logic [6:0] one_hot(input logic [2:0] m);
    one_hot = '0;
    for (int i = 1; i < 8; i++) begin
      one_hot[i - 1] = m == i[2:0];
    end
  endfunction

  function automatic logic [63:0] rotate(input logic [63:0] value, input int amount);
    rotate = (value << amount) | (value >> (64 - amount));
  endfunction

  logic unit_clk;
  logic search_active;
  state_t state;
  logic fetch_advance;

  // CTU descriptors
  logic      desc_valid;
  ctu_desc_t desc_head;
  logic      desc_pop;
  ctu_desc_t ctu;

  sync_fifo #(.WIDTH($bits(ctu_desc_t)), .ADDR_BITS(2)) u_desc_fifo (
    .clk(clk),
    .rst(rst),
    .rst_next(rst_next),
    .test_mode(test_mode),
    .in_valid(ctu_desc_valid),
    .in_ready(ctu_desc_ready),
    .in_data(ctu_desc),
    .out_valid(desc_valid),
    .out_valid_next(),
    .out_ready(desc_pop),
    .out_data(desc_head)
  );

  // Banks are offered in CTU order, so bank_id is not needed here.
  logic take;

  assign take = (state == IDLE) & desc_valid & bank_valid & ~bank_take;
  assign desc_pop = take;

  // The descriptor register follows the FIFO head for as long as the search is idle, so
  // its wide load enable comes from a flop instead of the take decision. It is only read
  // outside IDLE, where it holds the head that was taken.
  logic ctu_open;

  always_ff @(posedge unit_clk) begin
    if (rst)
      ctu_open <= 1'b1;
    else
      ctu_open <= ((state == IDLE) & ~take) | ((state == STORE_SIGNATURE) & sig_req_valid & sig_req_ready);
  end

  always_ff @(posedge unit_clk) begin
    if (ctu_open) begin
      ctu <= desc_head;
    end
  end

  // Rate costs lambda * (m + 1) for m = 1..7, fixed for the CTU. The products take lambda
  // from a kept copy loaded together with the descriptor register, and they are loaded
  // in START by rate_load, which is high exactly in START (the only way in is a take,
  // and START lasts one cycle). Each product is one add or subtract.
  (* keep *) logic [15:0] rate_lambda;
  logic             rate_load;
  logic [19:0]      lambda_1;
  logic [19:0]      lambda_2;
  logic [19:0]      lambda_4;
  logic [19:0]      lambda_8;
  logic [6:0][19:0] rate_cost;

  (* keep *) always_ff @(posedge unit_clk) begin
    if (ctu_open) begin
      rate_lambda <= desc_head.cfg.lambda;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst)
      rate_load <= 1'b0;
    else
      rate_load <= take;
  end

  assign lambda_1 = 20'(rate_lambda);
  assign lambda_2 = lambda_1 << 1;
  assign lambda_4 = lambda_1 << 2;
  assign lambda_8 = lambda_1 << 3;

  always_ff @(posedge unit_clk) begin
    if (rate_load) begin
      rate_cost[0] <= lambda_2;
      rate_cost[1] <= lambda_2 + lambda_1;
      rate_cost[2] <= lambda_4;
      rate_cost[3] <= lambda_4 + lambda_1;
      rate_cost[4] <= lambda_4 + lambda_2;
      rate_cost[5] <= lambda_8 - lambda_1;
      rate_cost[6] <= lambda_8;
    end
  end

  // class data
  logic [36:0]            read_first;
  logic [36:0]            read_second;
  logic [12:0]            sum_count;
  logic [24:0]            sum_value;
  logic [12:0]            class_count;
  logic [23:0]            class_magnitude;
  logic                   class_negative;
  logic [24:0]            negated_value;

  // One token per cost step moves down the pipeline with its class and step. Token 0 is the step
  // being issued, and the first step of a class also issues the class's read.
  logic [STAGES-1:0]      token_valid;
  logic [STAGES-1:0][8:0] token_class;
  logic [STAGES-1:0][1:0] token_step;
  logic [STAGES-1:0]      token_negative;
  logic [STAGES-1:0]      token_first;
  logic [STAGES-1:0]      token_last;

  always_comb begin
    for (int i = 0; i < STAGES; i++) begin
      token_first[i] = token_valid[i] & (token_step[i] == 2'd0);
      token_last[i] = token_valid[i] & (token_step[i] == 2'(STEPS - 1));
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      token_valid <= '0;
      srch_rd_en <= 1'b0;
      srch_rd_class <= '0;
    end else begin
      if (state == START) begin
        token_valid[0] <= 1'b1;
        srch_rd_en <= 1'b1;
        srch_rd_class <= '0;
      end else if (token_last[0] & (token_class[0] == LAST_CLASS)) begin
        token_valid[0] <= 1'b0;
        srch_rd_en <= 1'b0;
      end else begin
        srch_rd_en <= token_last[0];
        if (token_last[0]) begin
          srch_rd_class <= token_class[0] + 9'd1;
        end
      end
      for (int i = 1; i < STAGES; i++) begin
        token_valid[i] <= token_valid[i - 1];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (state == START) begin
      token_class[0] <= '0;
      token_step[0] <= '0;
    end else if (token_last[0]) begin
      token_class[0] <= token_class[0] + 9'd1;
      token_step[0] <= '0;
    end else begin
      token_step[0] <= token_step[0] + 2'd1;
    end
    for (int i = 1; i < STAGES; i++) begin
      token_class[i] <= token_class[i - 1];
      token_step[i] <= token_step[i - 1];
      token_negative[i] <= token_negative[i - 1];
    end
    token_negative[0] <= 1'b0;
    token_negative[5] <= class_negative;
  end

  // read words, then n and s, then |s|
  assign negated_value = -sum_value;

  always_ff @(posedge unit_clk) begin
    if (token_first[1]) begin
      read_first <= token_class[1][8] ? srch_rd_chroma : srch_rd_luma0;
      read_second <= token_class[1][8] ? 37'd0 : srch_rd_luma1;
    end
    sum_count <= read_first[36:24] + read_second[36:24];
    sum_value <= {read_first[23], read_first[23:0]} + {read_second[23], read_second[23:0]};
    if (token_first[3]) begin
      class_count <= sum_count;
      class_negative <= sum_value[24];
      class_magnitude <= sum_value[24] ? negated_value[23:0] : sum_value[23:0];
    end
  end

  // Offset files. Each is a ring of 24 words of 16 offsets, read and written only in word order, so
  // the word at its head is the one in use: the new file takes finished words at its tail, the left
  // file turns once per 16 classes during the search, and the new file turns once per word sent.
  // Each pass is 24 steps, which leaves a file in order for its next use.
  logic [1:0][63:0]       file_head;
  logic                   left_file;
  logic                   write_file;
  logic                   word_write;
  logic [63:0]            word_write_data;
  logic                   left_turn;
  logic                   send_turn;
  logic [1:0]             file_step;
  logic [63:0]            left_head;
  logic [63:0]            write_head;
  logic [63:0]            file_word;

  for (genvar f = 0; f < 2; f++) begin : g_file
    logic             file_clk;
    logic             take_word;
    logic [23:0][63:0] ring;

    assign take_word = word_write & (write_file == f[0]);
    assign file_step[f] = take_word | ((left_file == f[0]) & left_turn) | ((write_file == f[0]) & send_turn);

    (* keep *) logic file_rst;

    (* keep *) always_ff @(posedge clk) begin
      file_rst <= rst_next;
    end

    clock_gate u_gate (
      .clk_in(clk),
      .enable(file_rst | file_step[f]),
      .test_enable(test_mode),
      .clk_out(file_clk)
    );

    always_ff @(posedge file_clk) begin
      ring <= {(take_word ? word_write_data : ring[0]), ring[23:1]};
    end

    assign file_head[f] = ring[0];
  end

  assign left_head = file_head[left_file];
  assign write_head = file_head[write_file];
  assign left_turn = token_first[3] & (token_class[3][3:0] == 4'd15);
  assign send_turn = fetch_advance;

  // left offset of the class
  logic [3:0] left_offset;
  logic [6:0] left_hot;
  logic [2:0] left_magnitude;
  logic       left_negative;

  // The class select is decoded a stage early, so the offset read is an AND-OR of the
  // file head rather than a compare per offset.
  logic [15:0] left_select;

  always_ff @(posedge unit_clk) begin
    for (int i = 0; i < 16; i++) begin
      left_select[i] <= token_class[2][3:0] == 4'(i);
    end
  end

  always_comb begin
    left_offset = '0;
    for (int i = 0; i < 16; i++) begin
      left_offset = left_offset | ({4{left_select[i]}} & left_head[i * 4 +: 4]);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (token_first[3]) begin
      left_negative <= left_offset[3];
      left_magnitude <= left_offset[3] ? 3'(-left_offset) : left_offset[2:0];
      left_hot <= one_hot(left_offset[3] ? 3'(-left_offset) : left_offset[2:0]);
    end
  end

  // candidate magnitudes of each slot, and their rate cost, for the coming step
  logic [CANDIDATES-1:0][2:0]  slot_m;
  logic [CANDIDATES-1:0][6:0]  slot_hot;
  logic [CANDIDATES-1:0][19:0] slot_rate;

  always_ff @(posedge unit_clk) begin
    for (int j = 0; j < CANDIDATES; j++) begin
      logic [4:0] m;
      m = 5'(1 + j) + 5'(token_step[3]) * 5'(CANDIDATES);
      slot_m[j] <= (m > 5'd7) ? 3'd0 : m[2:0];
      slot_hot[j] <= (m > 5'd7) ? 7'd0 : one_hot(m[2:0]);
      slot_rate[j] <= (m > 5'd7) ? 20'd0 : rate_cost[m[2:0] - 3'd1];
    end
  end

  // cost J = (n m^2 + lambda (m + 1)) - 2 m |s|, one two-input add a cycle
  logic [CANDIDATES-1:0][19:0]      slot_count_upper;
  logic [CANDIDATES-1:0][19:0]      slot_count_lower;
  logic [CANDIDATES-1:0][26:0]      slot_sum_lower;
  logic [CANDIDATES-1:0][26:0]      slot_sum_upper;
  logic [CANDIDATES-1:0][2:0]       slot_m_first;
  logic [CANDIDATES-1:0][19:0]      slot_count_cost;
  logic [CANDIDATES-1:0][26:0]      slot_sum_cost;
  logic [CANDIDATES-1:0][2:0]       slot_m_cost;
  logic [LEVELS:0][SLOTS-1:0][27:0] tree_cost;
  logic [LEVELS:0][SLOTS-1:0][2:0]  tree_m;
  logic [LEVELS:0][SLOTS-1:0]       tree_ok;

  always_ff @(posedge unit_clk) begin
    for (int j = 0; j < CANDIDATES; j++) begin
      slot_count_upper[j] <= count_high(class_count, slot_hot[j]) + count_middle(class_count, slot_hot[j]);
      slot_count_lower[j] <= count_low(class_count, slot_hot[j]) + slot_rate[j];
      slot_sum_lower[j] <= sum_low(class_magnitude, slot_m[j]);
      slot_sum_upper[j] <= sum_high(class_magnitude, slot_m[j]);
      slot_m_first[j] <= slot_m[j];
      slot_count_cost[j] <= slot_count_upper[j] + slot_count_lower[j];
      slot_sum_cost[j] <= slot_sum_lower[j] + slot_sum_upper[j];
      slot_m_cost[j] <= slot_m_first[j];
    end
  end

  // Level 0 holds the costs, then the compare tree takes one level a cycle. On equal cost the
  // smaller magnitude, always on the left, stays.
  always_ff @(posedge unit_clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (j < CANDIDATES) begin
        tree_cost[0][j] <= {8'd0, slot_count_cost[j]} - {1'b0, slot_sum_cost[j]};
        tree_m[0][j] <= slot_m_cost[j];
        tree_ok[0][j] <= slot_m_cost[j] != 3'd0;
      end else begin
        tree_cost[0][j] <= '0;
        tree_m[0][j] <= '0;
        tree_ok[0][j] <= 1'b0;
      end
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (i < (SLOTS >> level)) begin
          logic right_wins;
          right_wins = tree_ok[level - 1][2 * i + 1]
                     & (~tree_ok[level - 1][2 * i]
                        | ($signed(tree_cost[level - 1][2 * i + 1]) < $signed(tree_cost[level - 1][2 * i])));
          tree_cost[level][i] <= right_wins ? tree_cost[level - 1][2 * i + 1] : tree_cost[level - 1][2 * i];
          tree_m[level][i] <= right_wins ? tree_m[level - 1][2 * i + 1] : tree_m[level - 1][2 * i];
          tree_ok[level][i] <= tree_ok[level - 1][2 * i] | tree_ok[level - 1][2 * i + 1];
        end else begin
          tree_cost[level][i] <= '0;
          tree_m[level][i] <= '0;
          tree_ok[level][i] <= 1'b0;
        end
      end
    end
  end

  // best magnitude of the class, over its steps
  logic [27:0] best_cost;
  logic [2:0]  best_m;
  logic [27:0] base_cost;
  logic [2:0]  base_m;
  logic        root_wins;
  logic [27:0] merged_cost;
  logic [2:0]  merged_m;

  assign base_cost = token_first[ACCUMULATE_STAGE] ? 28'd0 : best_cost;
  assign base_m = token_first[ACCUMULATE_STAGE] ? 3'd0 : best_m;
  assign root_wins = tree_ok[LEVELS][0] & ($signed(tree_cost[LEVELS][0]) < $signed(base_cost));
  assign merged_cost = root_wins ? tree_cost[LEVELS][0] : base_cost;
  assign merged_m = root_wins ? tree_m[LEVELS][0] : base_m;

  function automatic logic [1:0] component_of(input logic [8:0] class_index);
    component_of = class_index[8] ? (class_index[6] ? 2'd2 : 2'd1) : 2'd0;
  endfunction

  logic        result_valid;
  logic [3:0]  result_class;
  logic [2:0]  result_hot;
  logic        result_word_end;
  logic        result_negative;
  logic [27:0] result_cost;
  logic [2:0]  result_m;

  always_ff @(posedge unit_clk) begin
    best_cost <= merged_cost;
    best_m <= merged_m;
    result_class <= token_class[ACCUMULATE_STAGE][3:0];
    for (int k = 0; k < 3; k++) begin
      result_hot[k] <= component_of(token_class[ACCUMULATE_STAGE]) == 2'(k);
    end
    result_word_end <= token_class[ACCUMULATE_STAGE][3:0] == 4'd15;
    result_negative <= token_negative[ACCUMULATE_STAGE];
    result_cost <= merged_cost;
    result_m <= merged_m;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= token_last[ACCUMULATE_STAGE];
    end
  end

  // Adders for the 14-bit halves of the wide sums below. The carry enters through an extra low bit,
  // so that a + b + carry stays one adder.
  function automatic logic [14:0] add_carry_out(input logic [13:0] a, input logic [13:0] b, input logic carry);
    logic [15:0] total;
    total = {1'b0, a, 1'b1} + {1'b0, b, carry};
    add_carry_out = total[15:1];
  endfunction

  function automatic logic [13:0] add_carry(input logic [13:0] a, input logic [13:0] b, input logic carry);
    logic [14:0] total;
    total = add_carry_out(a, b, carry);
    add_carry = total[13:0];
  endfunction

  // left offset priced on this CTU: D = n m^2 -+ 2 m |s|
  logic [19:0] left_count_upper;
  logic [19:0] left_count_lower;
  logic [26:0] left_sum_lower;
  logic [26:0] left_sum_upper;
  logic        left_opposite;
  logic [19:0] left_count_cost;
  logic [26:0] left_sum_cost;
  logic [27:0] left_operand;
  logic        left_add;
  logic [13:0] left_cost_low;
  logic        left_cost_carry;
  logic [13:0] left_count_high;
  logic [13:0] left_operand_high;
  logic [13:0] left_cost_high;

  assign left_operand = left_add ? {1'b0, left_sum_cost} : ~{1'b0, left_sum_cost};

  always_ff @(posedge unit_clk) begin
    left_count_upper <= count_high(class_count, left_hot) + count_middle(class_count, left_hot);
    left_count_lower <= count_low(class_count, left_hot);
    left_sum_lower <= sum_low(class_magnitude, left_magnitude);
    left_sum_upper <= sum_high(class_magnitude, left_magnitude);
    left_opposite <= left_negative ^ class_negative;
    left_count_cost <= left_count_upper + left_count_lower;
    left_sum_cost <= left_sum_lower + left_sum_upper;
    left_add <= left_opposite;
    {left_cost_carry, left_cost_low} <= add_carry_out(left_count_cost[13:0], left_operand[13:0], ~left_add);
    left_count_high <= {8'd0, left_count_cost[19:14]};
    left_operand_high <= left_operand[27:14];
    left_cost_high <= add_carry(left_count_high, left_operand_high, left_cost_carry);
  end

  // Per-component sums, the left total, offset words and signatures. The sums need no more than 28
  // bits: a class costs at least -14 |s| and prices the left offset at most 49 n + 14 |s|, and a CTU's
  // samples bound the sum of n and of |s| over its classes, which keeps every total within 100 million.
  // Each sum is kept as two 14-bit halves, and the high half adds the low half's carry one cycle
  // later, so that no add in these loops is wider than 15 bits. The halves are whole one cycle after
  // the last result, before DRAIN ends.
  logic [2:0]       best_take;
  logic [2:0]       best_high_take;
  logic [2:0][13:0] best_low;
  logic [2:0][13:0] best_high;
  logic [2:0]       best_carry;
  logic [13:0]      cost_high;
  logic [2:0]       left_on;
  logic             left_take;
  logic             left_high_take;
  logic [13:0]      left_low;
  logic [13:0]      left_high;
  logic             left_carry;
  logic [2:0][63:0] word_signature;
  logic [59:0]      word_low;
  logic [3:0]       result_offset;

  assign result_offset = result_negative ? 4'(-{1'b0, result_m}) : {1'b0, result_m};
  assign best_take = {3{result_valid}} & result_hot;
  assign word_write = result_valid & result_word_end;
  assign word_write_data = {result_offset, word_low};

  // only the components that are on in the left set count for merge-left
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      left_take <= 1'b0;
    end else begin
      left_take <= token_first[6] & left_on[component_of(token_class[6])];
    end
  end

  always_ff @(posedge unit_clk) begin
    cost_high <= result_cost[27:14];
    if (state == START) begin
      best_high_take <= '0;
      best_low <= '0;
      best_high <= '0;
      best_carry <= '0;
      left_high_take <= 1'b0;
      left_low <= '0;
      left_high <= '0;
      left_carry <= 1'b0;
      word_signature <= '0;
    end else begin
      best_high_take <= best_take;
      left_high_take <= left_take;
      for (int k = 0; k < 3; k++) begin
        if (best_take[k]) begin
          {best_carry[k], best_low[k]} <= {1'b0, best_low[k]} + {1'b0, result_cost[13:0]};
        end
        if (best_high_take[k]) begin
          best_high[k] <= add_carry(best_high[k], cost_high, best_carry[k]);
        end
        if (word_write & result_hot[k]) begin
          word_signature[k] <= rotate(word_signature[k], 1) ^ word_write_data;
        end
      end
      if (left_take) begin
        {left_carry, left_low} <= {1'b0, left_low} + {1'b0, left_cost_low};
      end
      if (left_high_take) begin
        left_high <= add_carry(left_high, left_cost_high, left_carry);
      end
      if (result_valid) begin
        for (int i = 0; i < 15; i++) begin
          if (result_class[3:0] == 4'(i)) begin
            word_low[i * 4 +: 4] <= result_offset;
          end
        end
      end
    end
  end

  // decision
  logic [2:0]       new_on;
  logic [2:0][27:0] new_part;
  logic [15:0]      new_low;
  logic [27:0]      new_total;
  logic [27:0]      left_total;
  logic [63:0]      new_signature;
  logic [63:0]      above_signature;
  logic             above_wait;
  logic             merge_left;
  logic             merge_above;
  logic [2:0]       final_on;
  logic [63:0]      final_signature;
  logic [63:0]      left_signature;
  logic             merge_possible;
  logic [2:0]       sao_enable;

  assign merge_possible = ctu.cfg.merge_enable;
  assign sao_enable = ctu.cfg.sao_enable;
  assign left_total = {left_high, left_low};

  // J_new in two halves, as the sums
  always_ff @(posedge unit_clk) begin
    if (state == DECIDE_ON) begin
      for (int k = 0; k < 3; k++) begin
        new_on[k] <= sao_enable[k] & best_high[k][13];
        new_part[k] <= (sao_enable[k] & best_high[k][13]) ? {best_high[k], best_low[k]} : 28'd0;
      end
    end
    if (state == DECIDE_SUM) begin
      new_low <= 16'(new_part[0][13:0]) + 16'(new_part[1][13:0]) + 16'(new_part[2][13:0]);
    end
    if (state == DECIDE_TOTAL) begin
      new_total[13:0] <= new_low[13:0];
      new_total[27:14] <= new_part[0][27:14] + new_part[1][27:14] + new_part[2][27:14] + 14'(new_low[15:14]);
      new_signature <= rotate({61'd0, new_on}, 24)
                     ^ ({64{new_on[0]}} & rotate(word_signature[0], 8))
                     ^ ({64{new_on[1]}} & rotate(word_signature[1], 4))
                     ^ ({64{new_on[2]}} & word_signature[2]);
    end
  end

  // state machine
  logic       fetch_active;
  logic [4:0] fetch_index;
  logic       fetch_valid;
  logic       fetch_move;
  logic [2:0] send_on;

  assign fetch_move = fetch_valid & (~pw_valid | pw_ready);
  assign fetch_advance = fetch_active & (~fetch_valid | fetch_move);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      state <= IDLE;
      bank_take <= 1'b0;
      search_done <= 1'b0;
      left_file <= 1'b0;
      write_file <= 1'b1;
      left_on <= '0;
      left_signature <= '0;
      merge_left <= 1'b0;
      merge_above <= 1'b0;
      final_on <= '0;
      final_signature <= '0;
      above_signature <= '0;
      above_wait <= 1'b0;
      sig_req_valid <= 1'b0;
      sig_req_write <= 1'b0;
      sig_req_cx <= '0;
      sig_req_data <= '0;
      pw_valid <= 1'b0;
      pw_data <= '0;
      fetch_active <= 1'b0;
      fetch_index <= '0;
      fetch_valid <= 1'b0;
      file_word <= '0;
      send_on <= '0;
    end else begin
      bank_take <= take;
      search_done <= token_first[1] & (token_class[1] == LAST_CLASS);

      // signature port
      if (sig_req_valid & sig_req_ready) begin
        sig_req_valid <= 1'b0;
      end
      if (above_wait & sig_rsp_valid) begin
        above_signature <= sig_rsp_data;
        above_wait <= 1'b0;
      end

      // offset words behind the header
      if (fetch_move) begin
        pw_valid <= 1'b1;
        pw_data <= file_word;
      end else if (pw_ready) begin
        pw_valid <= 1'b0;
      end
      if (fetch_advance) begin
        fetch_valid <= send_on[component_of({fetch_index, 4'd0})];
        file_word <= write_head;
        fetch_index <= fetch_index + 5'd1;
        if (fetch_index == 5'd23) begin
          fetch_active <= 1'b0;
        end
      end else if (fetch_move) begin
        fetch_valid <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (take) begin
            state <= START;
            write_file <= ~left_file;
            if (desc_head.cfg.merge_enable & (desc_head.cy != 8'd0)) begin
              sig_req_valid <= 1'b1;
              sig_req_write <= 1'b0;
              sig_req_cx <= desc_head.cx[5:0];
              above_wait <= 1'b1;
            end
          end
        end
        START: begin
          state <= RUN;
        end
        RUN: begin
          if (~token_valid[0]) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (~(|token_valid) & ~result_valid) begin
            state <= DECIDE_ON;
          end
        end
        DECIDE_ON: begin
          state <= DECIDE_SUM;
        end
        DECIDE_SUM: begin
          state <= DECIDE_TOTAL;
        end
        DECIDE_TOTAL: begin
          state <= DECIDE_MERGE;
        end
        DECIDE_MERGE: begin
          merge_left <= merge_possible & (ctu.cx != 8'd0) & ($signed(left_total) <= $signed(new_total));
          state <= WAIT_ABOVE;
        end
        WAIT_ABOVE: begin
          if (~above_wait) begin
            merge_above <= merge_possible & (ctu.cy != 8'd0) & ~merge_left & (new_signature == above_signature);
            if (merge_left) begin
              final_on <= left_on;
              final_signature <= left_signature;
            end else begin
              final_on <= new_on;
              final_signature <= new_signature;
              left_on <= new_on;
              left_signature <= new_signature;
              left_file <= write_file;
            end
            state <= HEADER;
          end
        end
        HEADER: begin
          if (~pw_valid | pw_ready) begin
            pw_valid <= 1'b1;
            pw_data <= {1'b1, 23'd0, ctu.cfg.pic_count, 3'd0, merge_above, merge_left, final_on, ctu.cy, ctu.cx};
            send_on <= final_on;
            fetch_active <= ~merge_left & ~merge_above & (|final_on);
            fetch_index <= '0;
            state <= WORDS;
          end
        end
        WORDS: begin
          if (~fetch_active & ~fetch_valid) begin
            sig_req_valid <= 1'b1;
            sig_req_write <= 1'b1;
            sig_req_cx <= ctu.cx[5:0];
            sig_req_data <= final_signature;
            state <= STORE_SIGNATURE;
          end
        end
        default: begin
          if (sig_req_valid & sig_req_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Unit gate. search_active is the activity of this cycle worked out one cycle ahead, so
  // the gate enable comes from flops. A take needs an offered bank, and bank_valid opens the
  // gate for it directly, because the offer is not known here a cycle early. The
  // descriptor FIFO has gates of its own.
  always_ff @(posedge clk) begin
    search_active <= rst | (state != IDLE) | take | bank_take | search_done | pw_valid | sig_req_valid
                   | above_wait;
  end

  (* keep *) logic unit_rst;

  (* keep *) always_ff @(posedge clk) begin
    unit_rst <= rst_next;
  end

  clock_gate u_unit_gate (
    .clk_in(clk),
    .enable(search_active | bank_valid | unit_rst),
    .test_enable(test_mode),
    .clk_out(unit_clk)
  );

endmodule
