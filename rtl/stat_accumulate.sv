// Statistics banks and the read-modify-write loop of each lane.
// Each lane reads its class word in cycle t, adds the residual in t+1 and writes the result from a
// register in t+2, taking the result of either of its two previous updates instead of the SRAM word
// when their {bank, class} tags match. A bank closes when all three lanes have passed their CTU's last
// item, is offered to rd_search three cycles after its last update entered the loop, and is read and
// cleared there. After reset all ten SRAMs are swept to zero before any lane may start.
module stat_accumulate (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_next,
  input  logic             test_mode,

  input  logic [2:0]       lane_valid,
  input  logic [2:0][7:0]  lane_class,
  input  logic [2:0][10:0] lane_resid,
  input  logic [2:0]       lane_ctu_last,
  output logic [2:0]       lane_ready,

  output logic             sweep_busy,

  output logic             bank_valid,
  output logic             bank_id,
  input  logic             bank_take,

  input  logic             srch_rd_en,
  input  logic [8:0]       srch_rd_class,
  output logic [36:0]      srch_rd_luma0,
  output logic [36:0]      srch_rd_luma1,
  output logic [36:0]      srch_rd_chroma,
  input  logic             search_done
);

  typedef enum logic [1:0] {
    BANK_ACCUMULATE = 2'd0,
    BANK_CLOSE      = 2'd1,
    BANK_OFFER      = 2'd2,
    BANK_SEARCH     = 2'd3
  } bank_state_t;

  logic sweep_clk;
  logic owner_clk;
  logic clear_clk;
  logic owner_active;

  // lane input buffers
  logic [2:0]       head_valid;
  logic [2:0][19:0] head_entry;
  logic [2:0]       head_pop;
  logic [2:0][7:0]  head_class;
  logic [2:0][10:0] head_resid;
  logic [2:0]       head_last;

  for (genvar l = 0; l < 3; l++) begin : g_buffer
    sync_fifo #(.WIDTH(20), .ADDR_BITS(1)) u_buffer (
      .clk(clk),
      .rst(rst),
      .rst_next(rst_next),
      .test_mode(test_mode),
      .in_valid(lane_valid[l]),
      .in_ready(lane_ready[l]),
      .in_data({lane_ctu_last[l], lane_resid[l], lane_class[l]}),
      .out_valid(head_valid[l]),
      .out_valid_next(),
      .out_ready(head_pop[l]),
      .out_data(head_entry[l])
    );

    assign head_class[l] = head_entry[l][7:0];
    assign head_resid[l] = head_entry[l][18:8];
    assign head_last[l] = head_entry[l][19];
  end

  // sweep after reset
  logic [6:0] sweep_addr;
  logic       sweep_write;

  assign sweep_write = sweep_busy & ~rst;

  // The sweep gate takes a copy of sweep_busy of its own, to keep the lane and SRAM loads off
  // its enable. Both flops carry keep so that synthesis does not merge them.
  logic sweep_open;

  clock_gate u_sweep_gate (
    .clk_in(clk),
    .enable(sweep_open | rst),
    .test_enable(test_mode),
    .clk_out(sweep_clk)
  );

  (* keep *)
  always_ff @(posedge sweep_clk) begin
    if (rst)
      sweep_open <= 1'b1;
    else if (sweep_addr == 7'd127)
      sweep_open <= 1'b0;
  end

  (* keep *)
  always_ff @(posedge sweep_clk) begin
    if (rst) begin
      sweep_busy <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep_busy) begin
      sweep_addr <= sweep_addr + 7'd1;
      if (sweep_addr == 7'd127) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // bank ownership
  bank_state_t [1:0] bank_state;
  bank_state_t [1:0] bank_state_next;
  logic [1:0][2:0]   lane_done;
  logic [2:0]        lane_bank;
  logic [2:0]        issue;
  logic [1:0]        bank_closing;
  logic              offer_bank;
  logic              offer_bank_next;
  logic              search_bank;
  logic [2:0]        add_valid;
  logic [2:0]        write_valid;

  for (genvar l = 0; l < 3; l++) begin : g_issue
    assign issue[l] = head_valid[l] & ~sweep_busy
                    & (bank_state[lane_bank[l]] == BANK_ACCUMULATE) & ~lane_done[lane_bank[l]][l];
  end

  assign head_pop = issue;

  always_comb begin
    offer_bank_next = offer_bank;
    for (int b = 0; b < 2; b++) begin
      bank_closing[b] = (bank_state[b] == BANK_ACCUMULATE) & (&lane_done[b]);
      bank_state_next[b] = bank_state[b];
      case (bank_state[b])
        BANK_ACCUMULATE: begin
          if (bank_closing[b]) begin
            bank_state_next[b] = BANK_CLOSE;
          end
        end
        BANK_CLOSE: begin
          bank_state_next[b] = BANK_OFFER;
        end
        BANK_OFFER: begin
          if (bank_take & (offer_bank == b[0])) begin
            bank_state_next[b] = BANK_SEARCH;
            offer_bank_next = ~offer_bank;
          end
        end
        default: begin
          if (search_done & (search_bank == b[0])) begin
            bank_state_next[b] = BANK_ACCUMULATE;
          end
        end
      endcase
    end
  end

  // Bank ownership and the loop valids. owner_active is this cycle's activity worked out one
  // cycle ahead: a head can be valid only after a lane word was offered or while one is
  // held, and every bank step follows a closing or a bank outside accumulation. It sits on
  // the free-running clock because it must see the first lane word.
  always_ff @(posedge clk) begin
    owner_active <= rst | (|lane_valid) | (|head_valid) | (|add_valid) | (|write_valid)
                  | (|bank_closing) | (bank_state[0] != BANK_ACCUMULATE)
                  | (bank_state[1] != BANK_ACCUMULATE);
  end

  clock_gate u_owner_gate (
    .clk_in(clk),
    .enable(owner_active | rst),
    .test_enable(test_mode),
    .clk_out(owner_clk)
  );

  always_ff @(posedge owner_clk) begin
    if (rst) begin
      for (int b = 0; b < 2; b++) begin
        bank_state[b] <= BANK_ACCUMULATE;
        lane_done[b] <= '0;
      end
      lane_bank <= '0;
      offer_bank <= 1'b0;
      search_bank <= 1'b0;
      bank_valid <= 1'b0;
      bank_id <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_state[b] <= bank_state_next[b];
      end
      offer_bank <= offer_bank_next;
      bank_valid <= bank_state_next[offer_bank_next] == BANK_OFFER;
      bank_id <= offer_bank_next;
      if (bank_take) begin
        search_bank <= offer_bank;
      end
      for (int b = 0; b < 2; b++) begin
        if ((bank_state[b] == BANK_SEARCH) & (bank_state_next[b] == BANK_ACCUMULATE)) begin
          lane_done[b] <= '0;
        end
      end
      for (int l = 0; l < 3; l++) begin
        if (issue[l] & head_last[l]) begin
          lane_done[lane_bank[l]][l] <= 1'b1;
          lane_bank[l] <= ~lane_bank[l];
        end
      end
    end
  end

  // Update loop. The tags of the two previous updates are compared in the issue cycle, so the
  // add cycle sees only registered one-hot selects over the forwarded results and the SRAM words.
  logic [2:0]            add_bank;
  logic [2:0][7:0]       add_class;
  logic [2:0][10:0]      add_resid;
  logic [2:0]            add_from_write;
  logic [2:0]            add_from_held;
  logic [2:0][3:0]       add_from_sram;
  logic [2:0]            match_add;
  logic [2:0]            match_write;

  logic [2:0]            write_bank;
  logic [2:0][7:0]       write_class;
  logic [2:0][36:0]      write_word;

  logic [2:0][36:0]      held_word;

  logic [2:0][36:0]      add_base;
  logic [2:0][36:0]      add_result;
  logic [2:0][3:0][36:0] sram_word;

  (* keep *)
  always_ff @(posedge owner_clk) begin
    if (rst) begin
      add_valid <= '0;
      write_valid <= '0;
    end else begin
      add_valid <= issue;
      write_valid <= add_valid;
    end
  end

  // copy of write_valid for the held register gates
  logic [2:0] held_open;

  (* keep *)
  always_ff @(posedge owner_clk) begin
    if (rst)
      held_open <= '0;
    else
      held_open <= add_valid;
  end

  // tag compares
  always_comb begin
    for (int l = 0; l < 3; l++) begin
      match_add[l] = add_valid[l] & (add_bank[l] == lane_bank[l]) & (add_class[l] == head_class[l]);
      match_write[l] = write_valid[l] & (write_bank[l] == lane_bank[l]) & (write_class[l] == head_class[l]);
    end
  end

  // issue registers of each lane, clocked while its head is valid
  for (genvar l = 0; l < 3; l++) begin : g_issue_register
    logic issue_clk;

    clock_gate u_issue_gate (
      .clk_in(clk),
      .enable(head_valid[l] | rst),
      .test_enable(test_mode),
      .clk_out(issue_clk)
    );

    always_ff @(posedge issue_clk) begin
      if (issue[l]) begin
        add_bank[l] <= lane_bank[l];
        add_class[l] <= head_class[l];
        add_resid[l] <= head_resid[l];
        add_from_write[l] <= match_add[l];
        add_from_held[l] <= ~match_add[l] & match_write[l];
        for (int s = 0; s < 4; s++) begin
          add_from_sram[l][s] <= ~match_add[l] & ~match_write[l] & ({lane_bank[l], head_class[l][7]} == s[1:0]);
        end
      end
    end
  end

  // select and add
  // The forwarded words come from flops, so they are merged first and the SRAM words meet
  // only the last OR in front of the adder. The upper 13 bits of the sum move by the low
  // carry minus the residual's sign and nothing else, so they are taken from base, base + 1
  // and base - 1, formed beside the 11-bit low add and picked by its carry.
  logic [2:0][36:0] forward_base;
  logic [2:0][36:0] sram_base;
  logic [2:0][11:0] low_sum;
  logic [2:0][12:0] high_up;
  logic [2:0][12:0] high_down;
  logic [2:0][12:0] high_if_carry;
  logic [2:0][12:0] high_if_none;

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      forward_base[l] = ({37{add_from_write[l]}} & write_word[l]) | ({37{add_from_held[l]}} & held_word[l]);
      sram_base[l] = '0;
      for (int s = 0; s < 4; s++) begin
        sram_base[l] = sram_base[l] | ({37{add_from_sram[l][s]}} & sram_word[l][s]);
      end
      add_base[l] = forward_base[l] | sram_base[l];

      low_sum[l] = {1'b0, add_base[l][10:0]} + {1'b0, add_resid[l]};
      high_up[l] = add_base[l][23:11] + 13'd1;
      high_down[l] = add_base[l][23:11] - 13'd1;
      high_if_carry[l] = add_resid[l][10] ? add_base[l][23:11] : high_up[l];
      high_if_none[l] = add_resid[l][10] ? high_down[l] : add_base[l][23:11];

      add_result[l][36:24] = add_base[l][36:24] + 13'd1;
      add_result[l][23:11] = low_sum[l][11] ? high_if_carry[l] : high_if_none[l];
      add_result[l][10:0] = low_sum[l][10:0];
    end
  end

  // The write register of each lane is clocked through its own gate rather than loaded through an
  // enable, to keep the enable multiplexer out of the SRAM-to-register loop.
  for (genvar l = 0; l < 3; l++) begin : g_write
    logic        write_clk;
    logic        held_clk;
    logic        bank_q;
    logic [7:0]  class_q;
    logic [36:0] word_q;
    logic [36:0] held_q;

    clock_gate u_write_gate (
      .clk_in(clk),
      .enable(rst | add_valid[l]),
      .test_enable(test_mode),
      .clk_out(write_clk)
    );

    clock_gate u_held_gate (
      .clk_in(clk),
      .enable(rst | held_open[l]),
      .test_enable(test_mode),
      .clk_out(held_clk)
    );

    always_ff @(posedge write_clk) begin
      bank_q <= add_bank[l];
      class_q <= add_class[l];
      word_q <= add_result[l];
    end

    always_ff @(posedge held_clk) begin
      held_q <= word_q;
    end

    assign write_bank[l] = bank_q;
    assign write_class[l] = class_q;
    assign write_word[l] = word_q;
    assign held_word[l] = held_q;
  end

  // search read and clear
  logic       clear_valid;
  logic [8:0] clear_class;

  clock_gate u_clear_gate (
    .clk_in(clk),
    .enable(srch_rd_en | clear_valid | rst),
    .test_enable(test_mode),
    .clk_out(clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (rst) begin
      clear_valid <= 1'b0;
      clear_class <= '0;
    end else begin
      clear_valid <= srch_rd_en;
      if (srch_rd_en) begin
        clear_class <= srch_rd_class;
      end
    end
  end

  // SRAM ports, index {bank, half} for the luma lanes and {bank} for chroma
  logic [1:0][3:0]       luma_ren;
  logic [1:0][3:0][6:0]  luma_raddr;
  logic [1:0][3:0][63:0] luma_rdata;
  logic [1:0][3:0]       luma_wen;
  logic [1:0][3:0][6:0]  luma_waddr;
  logic [1:0][3:0][63:0] luma_wdata;
  logic [1:0]            chroma_ren;
  logic [1:0][6:0]       chroma_raddr;
  logic [1:0][63:0]      chroma_rdata;
  logic [1:0]            chroma_wen;
  logic [1:0][6:0]       chroma_waddr;
  logic [1:0][63:0]      chroma_wdata;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int s = 0; s < 4; s++) begin
        logic lane_read;
        logic search_read;
        logic lane_write;
        logic search_clear;
        lane_read = issue[l] & ({lane_bank[l], head_class[l][7]} == s[1:0]);
        search_read = srch_rd_en & ~srch_rd_class[8] & ({search_bank, srch_rd_class[7]} == s[1:0]);
        lane_write = write_valid[l] & ({write_bank[l], write_class[l][7]} == s[1:0]);
        search_clear = clear_valid & ~clear_class[8] & ({search_bank, clear_class[7]} == s[1:0]);
        luma_ren[l][s] = lane_read | search_read;
        luma_raddr[l][s] = search_read ? srch_rd_class[6:0] : head_class[l][6:0];
        luma_wen[l][s] = lane_write | search_clear | sweep_write;
        luma_waddr[l][s] = lane_write ? write_class[l][6:0] : (sweep_write ? sweep_addr : clear_class[6:0]);
        luma_wdata[l][s] = lane_write ? {27'd0, write_word[l]} : 64'd0;
        sram_word[l][s] = luma_rdata[l][s][36:0];
      end
    end
    for (int b = 0; b < 2; b++) begin
      logic lane_read;
      logic search_read;
      logic lane_write;
      logic search_clear;
      lane_read = issue[2] & (lane_bank[2] == b[0]);
      search_read = srch_rd_en & srch_rd_class[8] & (search_bank == b[0]);
      lane_write = write_valid[2] & (write_bank[2] == b[0]);
      search_clear = clear_valid & clear_class[8] & (search_bank == b[0]);
      chroma_ren[b] = lane_read | search_read;
      chroma_raddr[b] = search_read ? srch_rd_class[6:0] : head_class[2][6:0];
      chroma_wen[b] = lane_write | search_clear | sweep_write;
      chroma_waddr[b] = lane_write ? write_class[2][6:0] : (sweep_write ? sweep_addr : clear_class[6:0]);
      chroma_wdata[b] = lane_write ? {27'd0, write_word[2]} : 64'd0;
      sram_word[2][2 * b] = chroma_rdata[b][36:0];
      sram_word[2][2 * b + 1] = chroma_rdata[b][36:0];
    end
  end

  // The read data of a search read is the SRAM output through the bank and half select, because
  // the search takes it in the cycle right after its request.
  assign srch_rd_luma0 = sram_word[0][{search_bank, clear_class[7]}];
  assign srch_rd_luma1 = sram_word[1][{search_bank, clear_class[7]}];
  assign srch_rd_chroma = sram_word[2][{search_bank, 1'b0}];

  // Bank clock gates. Each SRAM clock pin has its own copy of its bank's gate, fed early in
  // the tree, so the enables are flops worked out a cycle ahead. They cover every access of
  // the next cycle and may stay open a cycle longer, because the SRAMs keep their own read
  // and write enables. A lane can read only with a head held or a word being offered, a
  // search reads only while its bank is offered or searched, and every write follows a loop
  // add, a search read or the sweep. They sit on the free-running clock like the activity.
  logic [1:0] bank_read_enable;
  logic [1:0] bank_write_enable;
  logic [1:0] bank_rclk;
  logic [1:0] bank_wclk;
  logic       lane_pending;
  logic [1:0] bank_read_open;
  logic [1:0] bank_write_open;

  assign lane_pending = (|lane_valid) | (|head_valid);

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      bank_read_open[b] <= (lane_pending & (bank_state_next[b] == BANK_ACCUMULATE))
                         | (bank_state_next[b] == BANK_OFFER) | (bank_state_next[b] == BANK_SEARCH);
      bank_write_open[b] <= sweep_busy | srch_rd_en
                          | (add_valid[0] & (add_bank[0] == b[0]))
                          | (add_valid[1] & (add_bank[1] == b[0]))
                          | (add_valid[2] & (add_bank[2] == b[0]));
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read_enable[b] = bank_read_open[b] | rst;
      bank_write_enable[b] = bank_write_open[b] | rst;
    end
  end

  clock_gate u_gate_b0_read (
    .clk_in(clk),
    .enable(bank_read_enable[0]),
    .test_enable(test_mode),
    .clk_out(bank_rclk[0])
  );

  clock_gate u_gate_b0_write (
    .clk_in(clk),
    .enable(bank_write_enable[0]),
    .test_enable(test_mode),
    .clk_out(bank_wclk[0])
  );

  clock_gate u_gate_b1_read (
    .clk_in(clk),
    .enable(bank_read_enable[1]),
    .test_enable(test_mode),
    .clk_out(bank_rclk[1])
  );

  clock_gate u_gate_b1_write (
    .clk_in(clk),
    .enable(bank_write_enable[1]),
    .test_enable(test_mode),
    .clk_out(bank_wclk[1])
  );

  // statistics SRAMs
  sram_stat u_stat_l0_b0_lo (
    .rclk(bank_rclk[0]),
    .wclk(bank_wclk[0]),
    .test_mode(test_mode),
    .ren(luma_ren[0][0]),
    .raddr(luma_raddr[0][0]),
    .rdata(luma_rdata[0][0]),
    .wen(luma_wen[0][0]),
    .waddr(luma_waddr[0][0]),
    .wdata(luma_wdata[0][0])
  );

  sram_stat u_stat_l0_b0_hi (
    .rclk(bank_rclk[0]),
    .wclk(bank_wclk[0]),
    .test_mode(test_mode),
    .ren(luma_ren[0][1]),
    .raddr(luma_raddr[0][1]),
    .rdata(luma_rdata[0][1]),
    .wen(luma_wen[0][1]),
    .waddr(luma_waddr[0][1]),
    .wdata(luma_wdata[0][1])
  );

  sram_stat u_stat_l0_b1_lo (
    .rclk(bank_rclk[1]),
    .wclk(bank_wclk[1]),
    .test_mode(test_mode),
    .ren(luma_ren[0][2]),
    .raddr(luma_raddr[0][2]),
    .rdata(luma_rdata[0][2]),
    .wen(luma_wen[0][2]),
    .waddr(luma_waddr[0][2]),
    .wdata(luma_wdata[0][2])
  );

  sram_stat u_stat_l0_b1_hi (
    .rclk(bank_rclk[1]),
    .wclk(bank_wclk[1]),
    .test_mode(test_mode),
    .ren(luma_ren[0][3]),
    .raddr(luma_raddr[0][3]),
    .rdata(luma_rdata[0][3]),
    .wen(luma_wen[0][3]),
    .waddr(luma_waddr[0][3]),
    .wdata(luma_wdata[0][3])
  );

  sram_stat u_stat_l1_b0_lo (
    .rclk(bank_rclk[0]),
    .wclk(bank_wclk[0]),
    .test_mode(test_mode),
    .ren(luma_ren[1][0]),
    .raddr(luma_raddr[1][0]),
    .rdata(luma_rdata[1][0]),
    .wen(luma_wen[1][0]),
    .waddr(luma_waddr[1][0]),
    .wdata(luma_wdata[1][0])
  );

  sram_stat u_stat_l1_b0_hi (
    .rclk(bank_rclk[0]),
    .wclk(bank_wclk[0]),
    .test_mode(test_mode),
    .ren(luma_ren[1][1]),
    .raddr(luma_raddr[1][1]),
    .rdata(luma_rdata[1][1]),
    .wen(luma_wen[1][1]),
    .waddr(luma_waddr[1][1]),
    .wdata(luma_wdata[1][1])
  );

  sram_stat u_stat_l1_b1_lo (
    .rclk(bank_rclk[1]),
    .wclk(bank_wclk[1]),
    .test_mode(test_mode),
    .ren(luma_ren[1][2]),
    .raddr(luma_raddr[1][2]),
    .rdata(luma_rdata[1][2]),
    .wen(luma_wen[1][2]),
    .waddr(luma_waddr[1][2]),
    .wdata(luma_wdata[1][2])
  );

  sram_stat u_stat_l1_b1_hi (
    .rclk(bank_rclk[1]),
    .wclk(bank_wclk[1]),
    .test_mode(test_mode),
    .ren(luma_ren[1][3]),
    .raddr(luma_raddr[1][3]),
    .rdata(luma_rdata[1][3]),
    .wen(luma_wen[1][3]),
    .waddr(luma_waddr[1][3]),
    .wdata(luma_wdata[1][3])
  );

  sram_stat u_stat_c_b0 (
    .rclk(bank_rclk[0]),
    .wclk(bank_wclk[0]),
    .test_mode(test_mode),
    .ren(chroma_ren[0]),
    .raddr(chroma_raddr[0]),
    .rdata(chroma_rdata[0]),
    .wen(chroma_wen[0]),
    .waddr(chroma_waddr[0]),
    .wdata(chroma_wdata[0])
  );

  sram_stat u_stat_c_b1 (
    .rclk(bank_rclk[1]),
    .wclk(bank_wclk[1]),
    .test_mode(test_mode),
    .ren(chroma_ren[1]),
    .raddr(chroma_raddr[1]),
    .rdata(chroma_rdata[1]),
    .wen(chroma_wen[1]),
    .waddr(chroma_waddr[1]),
    .wdata(chroma_wdata[1])
  );

endmodule
