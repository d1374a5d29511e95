// Boundary strength and luma and chroma thresholds of one edge segment
module edge_decision
  import hacksaw_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  side_block_t block_p,
  input  side_block_t block_q,
  input  cfg_t        cfg,
  output logic [1:0]  bs,
  output logic [9:0]  luma_alpha,
  output logic [6:0]  luma_beta,
  output logic [9:0]  chroma_alpha,
  output logic [6:0]  chroma_beta
);

  // ALPHA table, 0 below index 16 and 255 from index 52
  function automatic logic [7:0] alpha_value(input logic [5:0] index);
    case (index)
      6'd16: return 8'd4;
      6'd17: return 8'd4;
      6'd18: return 8'd5;
      6'd19: return 8'd6;
      6'd20: return 8'd6;
      6'd21: return 8'd7;
      6'd22: return 8'd8;
      6'd23: return 8'd9;
      6'd24: return 8'd10;
      6'd25: return 8'd11;
      6'd26: return 8'd13;
      6'd27: return 8'd14;
      6'd28: return 8'd16;
      6'd29: return 8'd18;
      6'd30: return 8'd20;
      6'd31: return 8'd23;
      6'd32: return 8'd25;
      6'd33: return 8'd29;
      6'd34: return 8'd32;
      6'd35: return 8'd36;
      6'd36: return 8'd40;
      6'd37: return 8'd45;
      6'd38: return 8'd51;
      6'd39: return 8'd57;
      6'd40: return 8'd64;
      6'd41: return 8'd72;
      6'd42: return 8'd81;
      6'd43: return 8'd91;
      6'd44: return 8'd102;
      6'd45: return 8'd114;
      6'd46: return 8'd128;
      6'd47: return 8'd144;
      6'd48: return 8'd161;
      6'd49: return 8'd181;
      6'd50: return 8'd203;
      6'd51: return 8'd228;
      default: return (index < 6'd16) ? 8'd0 : 8'd255;
    endcase
  endfunction

  // clip3(0, 63, base + offset) with a signed 5-bit offset
  function automatic logic [5:0] table_index(input logic [5:0] base, input logic [4:0] offset);
    logic [7:0] sum;
    sum = {2'b00, base} + {{3{offset[4]}}, offset};
    if (sum[7])
      return 6'd0;
    else if (sum[6])
      return 6'd63;
    else
      return sum[5:0];
  endfunction

  // BETA[i] is 0 below 16, else 2 + ((i - 16) >> 1)
  function automatic logic [4:0] beta_value(input logic [5:0] index);
    logic [5:0] above;
    above = index - 6'd16;
    if (index < 6'd16)
      return 5'd0;
    else
      return 5'd2 + above[5:1];
  endfunction

  // strength and averaged QP
  logic [6:0] qp_sum;
  logic [1:0] strength;
  logic [5:0] qp_average;
  logic [5:0] qp_chroma;

  assign qp_sum = {1'b0, block_p.qp} + {1'b0, block_q.qp} + 7'd1;
  assign qp_average = qp_sum[6:1];
  assign qp_chroma = table_index(qp_average, cfg.chroma_qp_offset);

  always_comb begin
    if (block_p.intra || block_q.intra)
      strength = 2'd2;
    else if (block_p.coded || block_q.coded || block_p.motion != block_q.motion)
      strength = 2'd1;
    else
      strength = 2'd0;
  end

  logic [1:0] strength_q;
  logic [5:0] qp_average_q;
  logic [5:0] qp_chroma_q;

  always_ff @(posedge clk) begin
    strength_q <= strength;
    qp_average_q <= qp_average;
    qp_chroma_q <= qp_chroma;
  end

  // table lookups
  logic [5:0] luma_alpha_index;
  logic [5:0] luma_beta_index;
  logic [5:0] chroma_alpha_index;
  logic [5:0] chroma_beta_index;

  assign luma_alpha_index = table_index(qp_average_q, cfg.alpha_offset);
  assign luma_beta_index = table_index(qp_average_q, cfg.beta_offset);
  assign chroma_alpha_index = table_index(qp_chroma_q, cfg.alpha_offset);
  assign chroma_beta_index = table_index(qp_chroma_q, cfg.beta_offset);

  always_ff @(posedge clk) begin
    bs <= strength_q;
    luma_alpha <= {alpha_value(luma_alpha_index), 2'b00};
    luma_beta <= {beta_value(luma_beta_index), 2'b00};
    chroma_alpha <= {alpha_value(chroma_alpha_index), 2'b00};
    chroma_beta <= {beta_value(chroma_beta_index), 2'b00};
  end

endmodule
