// Deblocking of one region in the window, in a fixed schedule of 27 or 29 cycles.
// A one-hot phase register runs the ten edge segments of the region through
// edge_decision into a segment table, then issues the vertical edges (eight steps)
// and the horizontal edges (eight or ten steps) to four luma and two chroma filter
// lines, reading the window at each step. The phase register only feeds small
// registered copies: each line has its own one-hot step select, and the window gets
// its write-back steps one cycle early, so that it can register them next to its rows.
module filter_control
  import hacksaw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_next,
  input  logic                   test_mode,

  // region handshake
  input  logic                   filter_start,
  input  region_t                filter_region,
  input  cfg_t                   filter_cfg,
  input  side_blocks_t           filter_side,
  output logic                   filter_done,

  // window contents
  input  logic [19:0][19:0][9:0] luma,
  input  logic [10:0][10:0][9:0] cb,
  input  logic [10:0][10:0][9:0] cr,

  // window write-back
  output logic                   filter_busy,
  output logic [7:0]             line_vertical,
  output logic [9:0]             line_horizontal,
  output logic [3:0][5:0]        luma_line_write,
  output logic [3:0][5:0][9:0]   luma_line_data,
  output logic [1:0][3:0]        chroma_line_write,
  output logic [1:0][3:0][9:0]   chroma_line_data
);

  // Phase i is the i-th cycle after filter_start. Segment i enters edge_decision
  // in phase i and lands in the table at the end of phase i + 2. Vertical step k
  // issues in phase 4 + k and horizontal step k in phase 14 + k, and each line's
  // result is written to the window four phases after its issue.
  // The horizontal pass starts once vertical step 5 has landed, not step 7, because
  // it reads only rows 1 to 6 and 9 to 14 (chroma 1 to 4), which steps 6 and 7 never write.
  localparam int PHASES = 28;
  localparam int VERTICAL_ISSUE = 4;
  localparam int HORIZONTAL_ISSUE = 14;
  localparam int LINE_LATENCY = 4;
  localparam int LAST_PHASE = HORIZONTAL_ISSUE + 7 + LINE_LATENCY;
  localparam int LAST_PHASE_WIDE = HORIZONTAL_ISSUE + 9 + LINE_LATENCY;

  // root gate
  // control_active is a registered copy of filter_busy | filter_done, so that the
  // enable is an OR of three flops.
  logic control_active;
  logic control_enable;
  logic control_clock;

  (* keep *) logic control_rst;

  (* keep *) always_ff @(posedge clk) begin
    control_rst <= rst_next;
  end

  assign control_enable = filter_start | control_active | control_rst;

  clock_gate u_control_gate (
    .clk_in      (clk),
    .enable      (control_enable),
    .test_enable (test_mode),
    .clk_out     (control_clock)
  );

  // phase sequence
  logic [PHASES-1:0] phase;
  logic              finish;

  assign finish = (phase[LAST_PHASE] && !filter_region.last_col) || phase[LAST_PHASE_WIDE];

  always_ff @(posedge control_clock) begin
    if (rst) begin
      phase <= '0;
      filter_busy <= 1'b0;
      filter_done <= 1'b0;
      control_active <= 1'b0;
    end
    else if (filter_start && !filter_busy) begin
      phase <= PHASES'(filter_cfg.deblock_enable);
      filter_busy <= filter_cfg.deblock_enable;
      filter_done <= !filter_cfg.deblock_enable;
      control_active <= 1'b1;
    end
    else if (finish) begin
      phase <= '0;
      filter_busy <= 1'b0;
      filter_done <= 1'b1;
      control_active <= 1'b1;
    end
    else begin
      phase <= phase << 1;
      filter_done <= 1'b0;
      control_active <= filter_busy;
    end
  end

  // write-back steps for the window, one cycle ahead of the line results
  always_ff @(posedge control_clock) begin
    if (rst) begin
      line_vertical <= '0;
      line_horizontal <= '0;
    end
    else begin
      line_vertical <= phase[VERTICAL_ISSUE + LINE_LATENCY - 2 +: 8];
      line_horizontal <= phase[HORIZONTAL_ISSUE + LINE_LATENCY - 2 +: 10] & {{2{filter_region.last_col}}, 8'hff};
    end
  end

  // The ten segments and their blocks (P left of or above Q):
  //   0 left[0]/cur[0]   1 cur[0]/cur[1]   2 left[1]/cur[2]   3 cur[2]/cur[3]   vertical
  //   4 above_left/left[0]   5 above[0]/cur[0]   6 above[1]/cur[1]            horizontal, upper
  //   7 left[0]/left[1]      8 cur[0]/cur[2]     9 cur[1]/cur[3]              horizontal, lower
  side_block_t [9:0] segment_p;
  side_block_t [9:0] segment_q;

  assign segment_p = {filter_side.cur[1], filter_side.cur[0], filter_side.left[0],
                      filter_side.above[1], filter_side.above[0], filter_side.above_left,
                      filter_side.cur[2], filter_side.left[1], filter_side.cur[0], filter_side.left[0]};
  assign segment_q = {filter_side.cur[3], filter_side.cur[2], filter_side.left[1],
                      filter_side.cur[1], filter_side.cur[0], filter_side.left[0],
                      filter_side.cur[3], filter_side.cur[2], filter_side.cur[1], filter_side.cur[0]};

  // segment decisions
  side_block_t block_p;
  side_block_t block_q;

  always_comb begin
    block_p = '0;
    block_q = '0;
    for (int j = 0; j < 10; j++) begin
      block_p |= {16{phase[j]}} & segment_p[j];
      block_q |= {16{phase[j]}} & segment_q[j];
    end
  end

  logic [1:0] decided_bs;
  logic [9:0] decided_luma_alpha;
  logic [6:0] decided_luma_beta;
  logic [9:0] decided_chroma_alpha;
  logic [6:0] decided_chroma_beta;

  edge_decision u_edge_decision (
    .clk          (control_clock),
    .rst          (rst),
    .test_mode    (test_mode),
    .block_p      (block_p),
    .block_q      (block_q),
    .cfg          (filter_cfg),
    .bs           (decided_bs),
    .luma_alpha   (decided_luma_alpha),
    .luma_beta    (decided_luma_beta),
    .chroma_alpha (decided_chroma_alpha),
    .chroma_beta  (decided_chroma_beta)
  );

  // Segment table, one gate per entry so that no entry needs a hold path. The entry
  // gates take clk itself, because a write flag is only ever high while the root is open.
  logic [9:0][1:0] segment_bs;
  logic [9:0][7:0] segment_luma_alpha;
  logic [9:0][4:0] segment_luma_beta;
  logic [9:0][7:0] segment_chroma_alpha;
  logic [9:0][4:0] segment_chroma_beta;

  // entry write enables, each high in phase j + 2
  logic [9:0] segment_write;

  always_ff @(posedge control_clock) begin
    if (rst)
      segment_write <= '0;
    else
      segment_write <= phase[1 +: 10];
  end

  for (genvar j = 0; j < 10; j++) begin : g_segment
    logic       entry_clock;
    logic [1:0] bs_q;
    logic [7:0] luma_alpha_q;
    logic [4:0] luma_beta_q;
    logic [7:0] chroma_alpha_q;
    logic [4:0] chroma_beta_q;

    (* keep *) logic entry_rst;

    (* keep *) always_ff @(posedge clk) begin
      entry_rst <= rst_next;
    end

    clock_gate u_entry_gate (
      .clk_in      (clk),
      .enable      (segment_write[j] | entry_rst),
      .test_enable (test_mode),
      .clk_out     (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      bs_q <= decided_bs;
      luma_alpha_q <= decided_luma_alpha[9:2];
      luma_beta_q <= decided_luma_beta[6:2];
      chroma_alpha_q <= decided_chroma_alpha[9:2];
      chroma_beta_q <= decided_chroma_beta[6:2];
    end

    assign segment_bs[j] = bs_q;
    assign segment_luma_alpha[j] = luma_alpha_q;
    assign segment_luma_beta[j] = luma_beta_q;
    assign segment_chroma_alpha[j] = chroma_alpha_q;
    assign segment_chroma_beta[j] = chroma_beta_q;
  end

  // issue steps, next cycle's
  logic [7:0] vertical_next;
  logic [9:0] horizontal_next;

  assign vertical_next = phase[VERTICAL_ISSUE - 1 +: 8];
  assign horizontal_next = phase[HORIZONTAL_ISSUE - 1 +: 10];

  // Luma line l serves edge 4 (l < 2) or 12, on rows 4 + 2k + l % 2 of the vertical
  // pass and columns 1 + 2k + l % 2 of the horizontal pass. The edge at picture
  // column 0 or row 0 is skipped, and so are the columns left of the picture.
  // Columns 17 to 19 are filtered only in the last region column.
  for (genvar l = 0; l < 4; l++) begin : g_luma_line
    localparam int EDGE = (l < 2) ? 4 : 12;
    localparam int PARITY = l % 2;

    logic [5:0][9:0] read;
    logic [59:0]     vertical_samples [8];
    logic [59:0]     horizontal_samples [10];
    logic [7:0]      vertical_step;
    logic [9:0]      horizontal_step;
    logic [9:0]      segment_select;
    logic            valid_next;
    logic            line_valid;
    logic [1:0]      line_bs;
    logic [9:0]      line_alpha;
    logic [6:0]      line_beta;

    // own step select and valid
    always_comb begin
      valid_next = (|vertical_next) && (l >= 2 || !filter_region.first_col);
      for (int k = 0; k < 10; k++) begin
        if (1 + 2 * k + PARITY <= 19 && (l >= 2 || !filter_region.first_row))
          valid_next |= horizontal_next[k] && (k < 8 || filter_region.last_col) && (1 + 2 * k + PARITY >= 4 || !filter_region.first_col);
      end
    end

    // The step selects take no reset, because they only steer samples into a line
    // whose valid is low until the first region. They carry the keep attribute, so
    // that synthesis does not merge the copies of all lines into one flop per step.
    always_ff @(posedge control_clock) begin
      if (rst)
        line_valid <= 1'b0;
      else
        line_valid <= valid_next;
    end

    (* keep *) always_ff @(posedge control_clock) begin
      vertical_step <= vertical_next;
      horizontal_step <= horizontal_next;
    end

    // candidate lines, p2 first
    for (genvar k = 0; k < 8; k++) begin : g_vertical
      for (genvar s = 0; s < 6; s++) begin : g_tap
        assign vertical_samples[k][10 * s +: 10] = luma[4 + 2 * k + PARITY][EDGE - 3 + s];
      end
    end

    for (genvar k = 0; k < 10; k++) begin : g_horizontal
      if (1 + 2 * k + PARITY <= 19) begin : g_inside
        for (genvar s = 0; s < 6; s++) begin : g_tap
          assign horizontal_samples[k][10 * s +: 10] = luma[EDGE - 3 + s][1 + 2 * k + PARITY];
        end
      end
      else begin : g_outside
        assign horizontal_samples[k] = '0;
      end
    end

    always_comb begin
      read = '0;
      segment_select = '0;
      for (int k = 0; k < 8; k++) begin
        read |= {60{vertical_step[k]}} & vertical_samples[k];
        segment_select[(l < 2 ? 0 : 1) + (k < 4 ? 0 : 2)] |= vertical_step[k];
      end
      for (int k = 0; k < 10; k++) begin
        read |= {60{horizontal_step[k]}} & horizontal_samples[k];
        if (1 + 2 * k + PARITY <= 19)
          segment_select[(l < 2 ? 4 : 7) + (1 + 2 * k + PARITY <= 3 ? 0 : (1 + 2 * k + PARITY <= 11 ? 1 : 2))] |= horizontal_step[k];
      end
    end

    always_comb begin
      line_bs = '0;
      line_alpha = '0;
      line_beta = '0;
      for (int j = 0; j < 10; j++) begin
        line_bs |= {2{segment_select[j]}} & segment_bs[j];
        line_alpha |= {10{segment_select[j]}} & {segment_luma_alpha[j], 2'b00};
        line_beta |= {7{segment_select[j]}} & {segment_luma_beta[j], 2'b00};
      end
    end

    logic [2:0][9:0] result_p;
    logic [2:0][9:0] result_q;
    logic [2:0]      write_p;
    logic [2:0]      write_q;

    filter_line #(
      .CHROMA (0)
    ) u_line (
      .clk          (control_clock),
      .rst          (rst),
      .test_mode    (test_mode),
      .in_valid     (line_valid),
      .in_p         ({read[0], read[1], read[2]}),
      .in_q         ({read[5], read[4], read[3]}),
      .in_bs        (line_bs),
      .in_alpha     (line_alpha),
      .in_beta      (line_beta),
      .out_p        (result_p),
      .out_q        (result_q),
      .next_p_write (write_p),
      .next_q_write (write_q)
    );

    assign luma_line_data[l] = {result_q, result_p[0], result_p[1], result_p[2]};
    assign luma_line_write[l] = {write_q, write_p[0], write_p[1], write_p[2]};
  end

  // Chroma line 0 filters Cb and line 1 Cr, at window column 3 on rows 3 + k and at
  // window row 3 on columns 1 + k, with the same skips as luma.
  for (genvar m = 0; m < 2; m++) begin : g_chroma_line
    logic [10:0][10:0][9:0] plane;
    logic [3:0][9:0]        read;
    logic [39:0]            vertical_samples [8];
    logic [39:0]            horizontal_samples [10];
    logic [7:0]             vertical_step;
    logic [9:0]             horizontal_step;
    logic [9:0]             segment_select;
    logic                   valid_next;
    logic                   line_valid;
    logic [1:0]             line_bs;
    logic [9:0]             line_alpha;
    logic [6:0]             line_beta;

    assign plane = (m == 0) ? cb : cr;

    // own step select and valid
    always_comb begin
      valid_next = (|vertical_next) && !filter_region.first_col;
      for (int k = 0; k < 10; k++)
        valid_next |= horizontal_next[k] && !filter_region.first_row && (k < 8 || filter_region.last_col) && (k >= 2 || !filter_region.first_col);
    end

    // The step selects take no reset, because they only steer samples into a line
    // whose valid is low until the first region. They carry the keep attribute, so
    // that synthesis does not merge the copies of all lines into one flop per step.
    always_ff @(posedge control_clock) begin
      if (rst)
        line_valid <= 1'b0;
      else
        line_valid <= valid_next;
    end

    (* keep *) always_ff @(posedge control_clock) begin
      vertical_step <= vertical_next;
      horizontal_step <= horizontal_next;
    end

    // candidate lines, p1 first
    for (genvar k = 0; k < 8; k++) begin : g_vertical
      for (genvar s = 0; s < 4; s++) begin : g_tap
        assign vertical_samples[k][10 * s +: 10] = plane[3 + k][1 + s];
      end
    end

    for (genvar k = 0; k < 10; k++) begin : g_horizontal
      for (genvar s = 0; s < 4; s++) begin : g_tap
        assign horizontal_samples[k][10 * s +: 10] = plane[1 + s][1 + k];
      end
    end

    always_comb begin
      read = '0;
      segment_select = '0;
      for (int k = 0; k < 8; k++) begin
        read |= {40{vertical_step[k]}} & vertical_samples[k];
        segment_select[k < 4 ? 0 : 2] |= vertical_step[k];
      end
      for (int k = 0; k < 10; k++) begin
        read |= {40{horizontal_step[k]}} & horizontal_samples[k];
        segment_select[4 + (k < 2 ? 0 : (k < 6 ? 1 : 2))] |= horizontal_step[k];
      end
    end

    always_comb begin
      line_bs = '0;
      line_alpha = '0;
      line_beta = '0;
      for (int j = 0; j < 10; j++) begin
        line_bs |= {2{segment_select[j]}} & segment_bs[j];
        line_alpha |= {10{segment_select[j]}} & {segment_chroma_alpha[j], 2'b00};
        line_beta |= {7{segment_select[j]}} & {segment_chroma_beta[j], 2'b00};
      end
    end

    logic [1:0][9:0] result_p;
    logic [1:0][9:0] result_q;
    logic [1:0]      write_p;
    logic [1:0]      write_q;

    filter_line #(
      .CHROMA (1)
    ) u_line (
      .clk          (control_clock),
      .rst          (rst),
      .test_mode    (test_mode),
      .in_valid     (line_valid),
      .in_p         ({read[0], read[1]}),
      .in_q         ({read[3], read[2]}),
      .in_bs        (line_bs),
      .in_alpha     (line_alpha),
      .in_beta      (line_beta),
      .out_p        (result_p),
      .out_q        (result_q),
      .next_p_write (write_p),
      .next_q_write (write_q)
    );

    assign chroma_line_data[m] = {result_q, result_p[0], result_p[1]};
    assign chroma_line_write[m] = {write_q, write_p[0], write_p[1]};
  end

endmodule
