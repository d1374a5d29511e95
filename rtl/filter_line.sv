// Line filter across one deblocking edge, luma (CHROMA = 0) or chroma (CHROMA = 1).
// The samples of a line are captured with its strength and thresholds. The next
// stage makes the threshold tests and the branch choice, and adds p0 + q0 and the
// two three-sample sums that every filter equation shares (and the strong p2). The
// last stage finishes each branch's sums and keeps those of the chosen branch,
// flagging the samples to write back. Latency is three cycles.
module filter_line #(
  parameter int CHROMA = 0,
  localparam int TAPS = (CHROMA != 0) ? 2 : 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic                  in_valid,
  input  logic [TAPS-1:0][9:0]  in_p,
  input  logic [TAPS-1:0][9:0]  in_q,
  input  logic [1:0]            in_bs,
  input  logic [9:0]            in_alpha,
  input  logic [6:0]            in_beta,
  output logic [TAPS-1:0][9:0]  out_p,
  output logic [TAPS-1:0][9:0]  out_q,
  output logic [TAPS-1:0]       out_p_write,
  output logic [TAPS-1:0]       out_q_write
);

  // |a - b| < limit as two three-operand compares, to avoid a subtract before the compare
  function automatic logic below(input logic [9:0] a, input logic [9:0] b, input logic [9:0] limit);
    logic [11:0] ahead;
    logic [11:0] behind;
    ahead = {2'b00, a} - {2'b00, b} - {2'b00, limit};
    behind = {2'b00, b} - {2'b00, a} - {2'b00, limit};
    return ahead[11] && behind[11];
  endfunction

  // capture
  logic                 valid_c;
  logic [TAPS-1:0][9:0] p_c;
  logic [TAPS-1:0][9:0] q_c;
  logic [1:0]           bs_c;
  logic [9:0]           alpha_c;
  logic [6:0]           beta_c;

  always_ff @(posedge clk) begin
    if (rst)
      valid_c <= 1'b0;
    else
      valid_c <= in_valid;
  end

  always_ff @(posedge clk) begin
    p_c <= in_p;
    q_c <= in_q;
    bs_c <= in_bs;
    alpha_c <= in_alpha;
    beta_c <= in_beta;
  end

  // threshold tests
  logic [9:0] strong_limit;
  logic       edge_on;
  logic       near_edge;
  logic       p1_flat;
  logic       q1_flat;

  assign strong_limit = {2'b00, alpha_c[9:2]} + 10'd2;
  assign edge_on = valid_c && bs_c != 2'd0 && below(p_c[0], q_c[0], alpha_c);
  assign near_edge = below(p_c[0], q_c[0], strong_limit);
  assign p1_flat = below(p_c[1], p_c[0], {3'b000, beta_c});
  assign q1_flat = below(q_c[1], q_c[0], {3'b000, beta_c});

  // shared sums
  logic                 strong_s;
  logic                 normal_s;
  logic                 weak_s;
  logic [TAPS-1:0][9:0] p_s;
  logic [TAPS-1:0][9:0] q_s;
  logic [10:0]          centre_s;
  logic [11:0]          p_side_s;
  logic [11:0]          q_side_s;

  always_ff @(posedge clk) begin
    p_s <= p_c;
    q_s <= q_c;
    centre_s <= {1'b0, p_c[0]} + {1'b0, q_c[0]};
    p_side_s <= {2'b00, p_c[1]} + {2'b00, p_c[0]} + {2'b00, q_c[0]};
    q_side_s <= {2'b00, q_c[1]} + {2'b00, q_c[0]} + {2'b00, p_c[0]};
  end

  if (CHROMA != 0) begin : g_chroma

    // branch choice
    logic both_flat;
    logic strong_edge;

    assign both_flat = p1_flat && q1_flat;
    assign strong_edge = bs_c == 2'd2;

    always_ff @(posedge clk) begin
      if (rst) begin
        normal_s <= 1'b0;
        weak_s <= 1'b0;
      end
      else begin
        normal_s <= edge_on && both_flat && strong_edge;
        weak_s <= edge_on && both_flat && !strong_edge;
      end
    end

    assign strong_s = 1'b0;

    // normal p0 = (p1 + 2 p0 + q0 + 2) >> 2, weak p0 = (3 p0 + q0 + 2) >> 2
    logic [11:0] normal_p0_sum;
    logic [11:0] normal_q0_sum;
    logic [11:0] weak_p0_sum;
    logic [11:0] weak_q0_sum;
    logic [11:0] p1_sum;
    logic [11:0] q1_sum;

    assign normal_p0_sum = p_side_s + {2'b00, p_s[0]} + 12'd2;
    assign normal_q0_sum = q_side_s + {2'b00, q_s[0]} + 12'd2;
    assign weak_p0_sum = {1'b0, centre_s} + {1'b0, p_s[0], 1'b0} + 12'd2;
    assign weak_q0_sum = {1'b0, centre_s} + {1'b0, q_s[0], 1'b0} + 12'd2;
    assign p1_sum = p_side_s + {2'b00, p_s[1]} + 12'd2;
    assign q1_sum = q_side_s + {2'b00, q_s[1]} + 12'd2;

    always_ff @(posedge clk) begin
      out_p[0] <= normal_s ? normal_p0_sum[11:2] : weak_p0_sum[11:2];
      out_q[0] <= normal_s ? normal_q0_sum[11:2] : weak_q0_sum[11:2];
      out_p[1] <= p1_sum[11:2];
      out_q[1] <= q1_sum[11:2];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        out_p_write <= '0;
        out_q_write <= '0;
      end
      else begin
        out_p_write <= {normal_s, normal_s || weak_s};
        out_q_write <= {normal_s, normal_s || weak_s};
      end
    end

  end
  else begin : g_luma

    // side flatness, FS and branch choice
    logic       p2_flat;
    logic       q2_flat;
    logic [2:0] flat_count;
    logic       strong_edge;

    assign p2_flat = below(p_c[2], p_c[0], {3'b000, beta_c});
    assign q2_flat = below(q_c[2], q_c[0], {3'b000, beta_c});
    assign flat_count = {2'b00, p1_flat} + {2'b00, p2_flat} + {2'b00, q1_flat} + {2'b00, q2_flat};
    assign strong_edge = bs_c == 2'd2 && flat_count == 3'd4 && near_edge;

    always_ff @(posedge clk) begin
      if (rst) begin
        strong_s <= 1'b0;
        normal_s <= 1'b0;
        weak_s <= 1'b0;
      end
      else begin
        strong_s <= edge_on && strong_edge;
        normal_s <= edge_on && !strong_edge && flat_count >= 3'd3;
        weak_s <= edge_on && flat_count == 3'd2;
      end
    end

    // strong p2 and the outer taps of strong p0, ahead of the branch choice
    logic [10:0] p_tail_s;
    logic [10:0] q_tail_s;
    logic [12:0] p2_sum;
    logic [12:0] q2_sum;
    logic [9:0]  p2_new_s;
    logic [9:0]  q2_new_s;

    assign p2_sum = {1'b0, p_c[2], 2'b00} + {3'b000, p_c[2]} + {3'b000, p_c[1]} + {3'b000, p_c[0]} + {3'b000, q_c[0]} + 13'd4;
    assign q2_sum = {1'b0, q_c[2], 2'b00} + {3'b000, q_c[2]} + {3'b000, q_c[1]} + {3'b000, q_c[0]} + {3'b000, p_c[0]} + 13'd4;

    always_ff @(posedge clk) begin
      p_tail_s <= {1'b0, p_c[2]} + {1'b0, q_c[1]};
      q_tail_s <= {1'b0, q_c[2]} + {1'b0, p_c[1]};
      p2_new_s <= p2_sum[12:3];
      q2_new_s <= q2_sum[12:3];
    end

    // Each branch has its own adder from registers, and the flags only drive the
    // final select, because they fan out to every output bit.
    logic [12:0] strong_p0_sum;
    logic [12:0] strong_q0_sum;
    logic [11:0] normal_p0_sum;
    logic [11:0] normal_q0_sum;
    logic [11:0] weak_p0_sum;
    logic [11:0] weak_q0_sum;
    logic [11:0] strong_p1_sum;
    logic [11:0] strong_q1_sum;
    logic [11:0] normal_p1_sum;
    logic [11:0] normal_q1_sum;

    assign strong_p0_sum = {p_side_s, 1'b0} + {2'b00, p_tail_s} + 13'd4;
    assign strong_q0_sum = {q_side_s, 1'b0} + {2'b00, q_tail_s} + 13'd4;
    assign normal_p0_sum = p_side_s + {2'b00, p_s[0]} + 12'd2;
    assign normal_q0_sum = q_side_s + {2'b00, q_s[0]} + 12'd2;
    assign weak_p0_sum = {1'b0, centre_s} + {1'b0, p_s[0], 1'b0} + 12'd2;
    assign weak_q0_sum = {1'b0, centre_s} + {1'b0, q_s[0], 1'b0} + 12'd2;
    assign strong_p1_sum = p_side_s + {2'b00, p_s[2]} + 12'd2;
    assign strong_q1_sum = q_side_s + {2'b00, q_s[2]} + 12'd2;
    assign normal_p1_sum = p_side_s + {2'b00, p_s[1]} + 12'd2;
    assign normal_q1_sum = q_side_s + {2'b00, q_s[1]} + 12'd2;

    always_ff @(posedge clk) begin
      if (strong_s)
        out_p[0] <= strong_p0_sum[12:3];
      else if (normal_s)
        out_p[0] <= normal_p0_sum[11:2];
      else
        out_p[0] <= weak_p0_sum[11:2];
      if (strong_s)
        out_q[0] <= strong_q0_sum[12:3];
      else if (normal_s)
        out_q[0] <= normal_q0_sum[11:2];
      else
        out_q[0] <= weak_q0_sum[11:2];
      out_p[1] <= strong_s ? strong_p1_sum[11:2] : normal_p1_sum[11:2];
      out_q[1] <= strong_s ? strong_q1_sum[11:2] : normal_q1_sum[11:2];
      out_p[2] <= p2_new_s;
      out_q[2] <= q2_new_s;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        out_p_write <= '0;
        out_q_write <= '0;
      end
      else begin
        out_p_write <= {strong_s, strong_s || normal_s, strong_s || normal_s || weak_s};
        out_q_write <= {strong_s, strong_s || normal_s, strong_s || normal_s || weak_s};
      end
    end

  end

endmodule
