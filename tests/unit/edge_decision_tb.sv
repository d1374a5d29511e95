// Unit bench of edge_decision against the model's segment parameters
module edge_decision_tb;
  import hacksaw_pkg::*;

  localparam int COUNT = 20000;
  localparam int LATENCY = 2;

  logic clk = 1'b0;

  always #0.4545 clk = !clk;

  // vector slots: P, Q, alpha, beta and chroma QP offsets, bs, luma alpha and beta,
  // chroma alpha and beta
  logic [159:0] vectors [COUNT];

  function automatic logic [15:0] slot(input logic [159:0] vector, input int index);
    return vector[16 * index +: 16];
  endfunction

  side_block_t block_p;
  side_block_t block_q;
  cfg_t        cfg;
  logic [1:0]  bs;
  logic [9:0]  luma_alpha;
  logic [6:0]  luma_beta;
  logic [9:0]  chroma_alpha;
  logic [6:0]  chroma_beta;

  edge_decision u_dut (
    .clk          (clk),
    .rst          (1'b0),
    .test_mode    (1'b0),
    .block_p      (block_p),
    .block_q      (block_q),
    .cfg          (cfg),
    .bs           (bs),
    .luma_alpha   (luma_alpha),
    .luma_beta    (luma_beta),
    .chroma_alpha (chroma_alpha),
    .chroma_beta  (chroma_beta)
  );

  int errors = 0;

  // vector folder, build/filter unless +vectors=DIR is given
  string folder = "build/filter";

  // The offsets are held for the two cycles of the pipeline, as filter_control
  // holds them for a whole region.
  initial begin
    logic [159:0] vector;
    logic [159:0] expected;
    void'($value$plusargs("vectors=%s", folder));
    $readmemh({folder, "/edge_decision.hex"}, vectors);
    cfg = '0;
    for (int n = 0; n < COUNT; n++) begin
      vector = vectors[n];
      @(negedge clk);
      block_p = slot(vector, 0);
      block_q = slot(vector, 1);
      cfg.alpha_offset = slot(vector, 2)[4:0];
      cfg.beta_offset = slot(vector, 3)[4:0];
      cfg.chroma_qp_offset = slot(vector, 4)[4:0];
      repeat (LATENCY) @(posedge clk);
      #0.1;
      expected = vector;
      if (bs !== slot(expected, 5)[1:0] || luma_alpha !== slot(expected, 6)[9:0] || luma_beta !== slot(expected, 7)[6:0]
          || chroma_alpha !== slot(expected, 8)[9:0] || chroma_beta !== slot(expected, 9)[6:0]) begin
        $display("segment %0d: bs %0d luma %0d/%0d chroma %0d/%0d, expected %0d luma %0d/%0d chroma %0d/%0d", n,
                 bs, luma_alpha, luma_beta, chroma_alpha, chroma_beta,
                 slot(expected, 5), slot(expected, 6), slot(expected, 7), slot(expected, 8), slot(expected, 9));
        errors++;
        if (errors > 20)
          break;
      end
    end
    $display("edge_decision_tb: %0d segments checked, %0d errors", COUNT, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
