// Deblocked-row store traffic of dbk_out and the signature port of rd_search.
// A bottom area writes its row 15 (chroma row 7) as whole twelve-sample words, keeping
// the unfinished word of each plane for the next region column. A top area reads the
// words under its top ring and places their samples in the ring. Both run as five steps
// on fixed SRAMs: luma words 0 to 2 with Cr words 0 and 1 beside them, then Cb words 0
// and 1. Signature accesses take u_dbk_row_2 in any cycle that the steps leave it free.
module dbk_row_port (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,

  input  logic                  start,
  input  logic                  do_read,
  input  logic                  do_write,
  input  logic                  first_col,
  input  logic                  last_col,
  input  logic [6:0]            col_third,
  input  logic [1:0]            col_phase,
  input  logic [3:0]            luma_shift,
  input  logic [3:0]            chroma_shift,
  input  logic [19:0][9:0]      luma_row,
  input  logic [10:0][9:0]      cb_row,
  input  logic [10:0][9:0]      cr_row,
  output logic                  busy,

  output logic [19:0]           top_luma_en,
  output logic [19:0][9:0]      top_luma_value,
  output logic [10:0]           top_cb_en,
  output logic [10:0][9:0]      top_cb_value,
  output logic [10:0]           top_cr_en,
  output logic [10:0][9:0]      top_cr_value,
  output logic                  luma_ring_done,
  output logic                  chroma_ring_done,

  output logic [2:0]            dbk_row_ce,
  output logic [2:0]            dbk_row_we,
  output logic [2:0][7:0]       dbk_row_addr,
  output logic [2:0][127:0]     dbk_row_wd,
  input  logic [2:0][127:0]     dbk_row_rd,

  input  logic                  sig_req_valid,
  input  logic                  sig_req_write,
  input  logic [5:0]            sig_req_cx,
  input  logic [63:0]           sig_req_data,
  output logic                  sig_req_ready,
  output logic                  sig_busy,
  output logic                  sig_rsp_valid,
  output logic [63:0]           sig_rsp_data
);

  // Offset of the area's first column from the start of its first store word, one-hot in
  // luma_shift and chroma_shift. The negative offsets belong to region column 0, whose
  // window starts left of the picture.
  localparam int LUMA_OFFSET [4] = '{-4, 0, 4, 8};
  localparam int CHROMA_OFFSET [4] = '{-3, 1, 5, 9};

  logic [8:0] luma_base;
  logic [7:0] chroma_base;

  assign luma_base = first_col ? 9'd0 : {col_third, col_phase + 2'd1};
  assign chroma_base = first_col ? 8'd0 : {col_third, col_phase != 2'd0};

  // step sequencer, one-hot because the steps select the SRAM data directly
  logic [4:0] step;
  logic       reading;
  logic [4:0] step_now;
  logic       running;
  logic       read_now;

  // A top area is a bottom area only in the last CTU row, which is never written, so an
  // area either reads or writes.
  assign step_now = {step[4:1], step[0] | (start & (do_read | do_write))};
  assign running = |step_now;
  assign read_now = start ? do_read : reading;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= 5'd0;
      reading <= 1'b0;
    end else begin
      step <= {step_now[3:0], 1'b0};
      if (running)
        reading <= read_now;
    end
  end

  assign busy = |step;

  // Words of a bottom area: the unfinished word, then the window row. Samples right of
  // the area land only in positions that are never written, and past window column 19
  // the line is zero, which completes the last word at the picture's right edge.
  logic [7:0][9:0]  luma_part;
  logic [8:0][9:0]  cb_part;
  logic [8:0][9:0]  cr_part;
  logic [35:0][9:0] luma_line;
  logic [23:0][9:0] cb_line;
  logic [23:0][9:0] cr_line;
  logic [1:0]       luma_words;
  logic [1:0]       chroma_words;

  always_comb begin
    for (int i = 0; i < 36; i++) begin
      luma_line[i] = '0;
      for (int code = 0; code < 4; code++) begin
        if (luma_shift[code]) begin
          if (i < LUMA_OFFSET[code])
            luma_line[i] = luma_part[i];
          else if (i - LUMA_OFFSET[code] <= 19)
            luma_line[i] = luma_row[i - LUMA_OFFSET[code]];
        end
      end
    end
    for (int i = 0; i < 24; i++) begin
      cb_line[i] = '0;
      cr_line[i] = '0;
      for (int code = 0; code < 4; code++) begin
        if (chroma_shift[code]) begin
          if (i < CHROMA_OFFSET[code]) begin
            cb_line[i] = cb_part[i];
            cr_line[i] = cr_part[i];
          end else if (i - CHROMA_OFFSET[code] <= 10) begin
            cb_line[i] = cb_row[i - CHROMA_OFFSET[code]];
            cr_line[i] = cr_row[i - CHROMA_OFFSET[code]];
          end
        end
      end
    end
  end

  // complete words, and at the right edge also the last one
  assign luma_words = (luma_shift[3] ? 2'd2 : 2'd1) + {1'b0, last_col};
  assign chroma_words = {1'b0, chroma_shift[2] | chroma_shift[3]} + {1'b0, last_col};

  // unfinished words, kept for the next region column
  logic part_clk;
  logic part_enable;

  assign part_enable = (step_now[4] & ~read_now) | rst;

  clock_gate u_part_gate (
    .clk_in(clk),
    .enable(part_enable),
    .test_enable(test_mode),
    .clk_out(part_clk)
  );

  always_ff @(posedge part_clk) begin
    luma_part <= luma_line[19:12];
    if (chroma_shift[2] | chroma_shift[3]) begin
      cb_part <= cb_line[20:12];
      cr_part <= cr_line[20:12];
    end else begin
      cb_part <= cb_line[8:0];
      cr_part <= cr_line[8:0];
    end
  end

  // accesses of the current step
  logic [8:0]       luma_word;
  logic             chroma_index;
  logic [7:0]       chroma_word;
  logic             luma_use;
  logic             cb_use;
  logic             cr_use;
  logic [11:0][9:0] luma_data;
  logic [11:0][9:0] cb_data;
  logic [11:0][9:0] cr_data;

  // the following words' addresses are added up during the first step
  logic [8:0] luma_word_1;
  logic [8:0] luma_word_2;
  logic [7:0] chroma_word_1;

  always_ff @(posedge clk) begin
    if (start) begin
      luma_word_1 <= luma_base + 9'd1;
      luma_word_2 <= luma_base + 9'd2;
      chroma_word_1 <= chroma_base + 8'd1;
    end
  end

  assign luma_word = step_now[0] ? luma_base : step_now[1] ? luma_word_1 : luma_word_2;
  assign chroma_index = step_now[1] | step_now[4];
  assign chroma_word = chroma_index ? chroma_word_1 : chroma_base;
  assign luma_use = step_now[0]
                  | (step_now[1] & (read_now | (luma_words >= 2'd2)))
                  | (step_now[2] & (read_now | (luma_words == 2'd3)));
  assign cr_use = (step_now[0] & (read_now | (chroma_words >= 2'd1)))
                | (step_now[1] & (read_now | (chroma_words == 2'd2)));
  assign cb_use = (step_now[3] & (read_now | (chroma_words >= 2'd1)))
                | (step_now[4] & (read_now | (chroma_words == 2'd2)));

  always_comb begin
    luma_data = ({120{step_now[0]}} & luma_line[11:0])
              | ({120{step_now[1]}} & luma_line[23:12])
              | ({120{step_now[2]}} & luma_line[35:24]);
    if (chroma_index) begin
      cb_data = cb_line[23:12];
      cr_data = cr_line[23:12];
    end else begin
      cb_data = cb_line[11:0];
      cr_data = cr_line[11:0];
    end
  end

  // signature requests take u_dbk_row_2 when the steps leave it free
  logic own_row_2;
  logic sig_take;
  logic sig_read_issued;

  assign own_row_2 = step_now[0] | step_now[1];
  assign sig_req_ready = ~rst & ~own_row_2;
  assign sig_take = sig_req_valid & sig_req_ready;

  // SRAM ports: luma words 0 to 255 in u_dbk_row_0, the rest and Cb in u_dbk_row_1
  always_comb begin
    dbk_row_ce[0] = luma_use & ~luma_word[8];
    dbk_row_we[0] = ~read_now;
    dbk_row_addr[0] = luma_word[7:0];
    dbk_row_wd[0] = {8'd0, luma_data};

    dbk_row_ce[1] = (luma_use & luma_word[8]) | cb_use;
    dbk_row_we[1] = ~read_now;
    dbk_row_addr[1] = (step_now[3] | step_now[4]) ? (8'd64 + chroma_word) : luma_word[7:0];
    dbk_row_wd[1] = (step_now[3] | step_now[4]) ? {8'd0, cb_data} : {8'd0, luma_data};

    dbk_row_ce[2] = cr_use | sig_take;
    dbk_row_we[2] = own_row_2 ? ~read_now : sig_req_write;
    dbk_row_addr[2] = own_row_2 ? chroma_word : (8'd160 + {2'b00, sig_req_cx});
    dbk_row_wd[2] = own_row_2 ? {8'd0, cr_data} : {64'd0, sig_req_data};
  end

  // read data of the top ring, used in the cycle after each read
  logic       luma_captured;
  logic [1:0] luma_captured_word;
  logic       luma_captured_high;
  logic       cb_captured;
  logic       cb_captured_word;
  logic       cr_captured;
  logic       cr_captured_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_captured <= 1'b0;
      cb_captured <= 1'b0;
      cr_captured <= 1'b0;
      sig_read_issued <= 1'b0;
    end else begin
      luma_captured <= luma_use & read_now;
      cb_captured <= cb_use & read_now;
      cr_captured <= cr_use & read_now;
      sig_read_issued <= sig_take & ~sig_req_write;
    end
  end

  always_ff @(posedge clk) begin
    luma_captured_word <= {step_now[2], step_now[1]};
    luma_captured_high <= luma_word[8];
    cb_captured_word <= chroma_index;
    cr_captured_word <= step_now[1];
  end

  logic [11:0][9:0] luma_read;
  logic [11:0][9:0] cb_read;
  logic [11:0][9:0] cr_read;

  assign luma_read = luma_captured_high ? dbk_row_rd[1][119:0] : dbk_row_rd[0][119:0];
  assign cb_read = dbk_row_rd[1][119:0];
  assign cr_read = dbk_row_rd[2][119:0];

  // Ring column c sits at position c + offset of the words read, that is in word
  // (c + offset) / 12 at sample (c + offset) mod 12.
  always_comb begin
    for (int c = 0; c < 20; c++) begin
      top_luma_en[c] = 1'b0;
      top_luma_value[c] = '0;
      for (int code = 0; code < 4; code++) begin
        if (luma_shift[code] && c + LUMA_OFFSET[code] >= 0) begin
          if (luma_captured_word == 2'((c + LUMA_OFFSET[code]) / 12))
            top_luma_en[c] = luma_captured;
          top_luma_value[c] = luma_read[(c + LUMA_OFFSET[code]) % 12];
        end
      end
    end
    for (int c = 0; c < 11; c++) begin
      top_cb_en[c] = 1'b0;
      top_cr_en[c] = 1'b0;
      top_cb_value[c] = '0;
      top_cr_value[c] = '0;
      for (int code = 0; code < 4; code++) begin
        if (chroma_shift[code] && c + CHROMA_OFFSET[code] >= 0) begin
          if (cb_captured_word == 1'((c + CHROMA_OFFSET[code]) / 12))
            top_cb_en[c] = cb_captured;
          if (cr_captured_word == 1'((c + CHROMA_OFFSET[code]) / 12))
            top_cr_en[c] = cr_captured;
          top_cb_value[c] = cb_read[(c + CHROMA_OFFSET[code]) % 12];
          top_cr_value[c] = cr_read[(c + CHROMA_OFFSET[code]) % 12];
        end
      end
    end
  end

  assign luma_ring_done = luma_captured & (luma_captured_word == 2'd2);
  assign chroma_ring_done = cb_captured & cb_captured_word;

  // signature read data
  always_ff @(posedge clk) begin
    if (rst)
      sig_rsp_valid <= 1'b0;
    else
      sig_rsp_valid <= sig_read_issued;
  end

  always_ff @(posedge clk) begin
    if (sig_read_issued)
      sig_rsp_data <= dbk_row_rd[2][63:0];
  end

  assign sig_busy = sig_read_issued | sig_rsp_valid;

endmodule
