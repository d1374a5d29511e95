// Unit bench of filter_line, luma and chroma, against the model's line vectors
module filter_line_tb;

  localparam int COUNT = 20000;
  localparam int LATENCY = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.4545 clk = !clk;

  // vector slots: p0 p1 p2 q0 q1 q2 bs alpha beta, new p0 p1 p2 q0 q1 q2, write mask
  logic [255:0] luma_vectors [COUNT];
  logic [255:0] chroma_vectors [COUNT];

  function automatic logic [15:0] slot(input logic [255:0] vector, input int index);
    return vector[16 * index +: 16];
  endfunction

  // luma line
  logic            luma_valid;
  logic [2:0][9:0] luma_p;
  logic [2:0][9:0] luma_q;
  logic [1:0]      luma_bs;
  logic [9:0]      luma_alpha;
  logic [6:0]      luma_beta;
  logic [2:0][9:0] luma_out_p;
  logic [2:0][9:0] luma_out_q;
  logic [2:0]      luma_next_p;
  logic [2:0]      luma_next_q;
  logic [2:0]      luma_write_p;
  logic [2:0]      luma_write_q;

  filter_line #(.CHROMA(0)) u_luma (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (1'b0),
    .in_valid     (luma_valid),
    .in_p         (luma_p),
    .in_q         (luma_q),
    .in_bs        (luma_bs),
    .in_alpha     (luma_alpha),
    .in_beta      (luma_beta),
    .out_p        (luma_out_p),
    .out_q        (luma_out_q),
    .next_p_write (luma_next_p),
    .next_q_write (luma_next_q)
  );

  // chroma line
  logic            chroma_valid;
  logic [1:0][9:0] chroma_p;
  logic [1:0][9:0] chroma_q;
  logic [1:0]      chroma_bs;
  logic [9:0]      chroma_alpha;
  logic [6:0]      chroma_beta;
  logic [1:0][9:0] chroma_out_p;
  logic [1:0][9:0] chroma_out_q;
  logic [1:0]      chroma_next_p;
  logic [1:0]      chroma_next_q;
  logic [1:0]      chroma_write_p;
  logic [1:0]      chroma_write_q;

  filter_line #(.CHROMA(1)) u_chroma (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (1'b0),
    .in_valid     (chroma_valid),
    .in_p         (chroma_p),
    .in_q         (chroma_q),
    .in_bs        (chroma_bs),
    .in_alpha     (chroma_alpha),
    .in_beta      (chroma_beta),
    .out_p        (chroma_out_p),
    .out_q        (chroma_out_q),
    .next_p_write (chroma_next_p),
    .next_q_write (chroma_next_q)
  );

  // The write flags lead the samples by a cycle, as the window registers them.
  always_ff @(posedge clk) begin
    luma_write_p <= luma_next_p;
    luma_write_q <= luma_next_q;
    chroma_write_p <= chroma_next_p;
    chroma_write_q <= chroma_next_q;
  end

  // stimulus at the falling edge: one vector a cycle, with a random idle cycle now and then
  int luma_sent [$];
  int chroma_sent [$];
  int errors = 0;
  int luma_checked = 0;
  int chroma_checked = 0;
  int luma_next = 0;
  int chroma_next = 0;

  task automatic drive();
    logic [255:0] vector;
    luma_valid = 1'b0;
    chroma_valid = 1'b0;
    luma_p = {3{10'h3ff}};
    chroma_p = {2{10'h3ff}};
    luma_bs = 2'd2;
    chroma_bs = 2'd2;
    if (luma_next < COUNT && $urandom_range(7) != 0) begin
      vector = luma_vectors[luma_next];
      luma_valid = 1'b1;
      luma_p = {slot(vector, 2)[9:0], slot(vector, 1)[9:0], slot(vector, 0)[9:0]};
      luma_q = {slot(vector, 5)[9:0], slot(vector, 4)[9:0], slot(vector, 3)[9:0]};
      luma_bs = slot(vector, 6)[1:0];
      luma_alpha = slot(vector, 7)[9:0];
      luma_beta = slot(vector, 8)[6:0];
      luma_sent.push_back(luma_next);
      luma_next++;
    end
    else begin
      luma_sent.push_back(-1);
    end
    if (chroma_next < COUNT && $urandom_range(7) != 0) begin
      vector = chroma_vectors[chroma_next];
      chroma_valid = 1'b1;
      chroma_p = {slot(vector, 1)[9:0], slot(vector, 0)[9:0]};
      chroma_q = {slot(vector, 4)[9:0], slot(vector, 3)[9:0]};
      chroma_bs = slot(vector, 6)[1:0];
      chroma_alpha = slot(vector, 7)[9:0];
      chroma_beta = slot(vector, 8)[6:0];
      chroma_sent.push_back(chroma_next);
      chroma_next++;
    end
    else begin
      chroma_sent.push_back(-1);
    end
  endtask

  // A sample that is not written keeps its value, so the expected value of an
  // unwritten sample is its input.
  task automatic check_luma(input int index);
    logic [255:0] vector;
    logic [5:0]   mask;
    vector = luma_vectors[index];
    mask = slot(vector, 15)[5:0];
    if ({luma_write_q, luma_write_p} !== mask) begin
      $display("luma line %0d: write %b, expected %b", index, {luma_write_q, luma_write_p}, mask);
      errors++;
    end
    for (int i = 0; i < 3; i++) begin
      if (mask[i] && luma_out_p[i] !== slot(vector, 9 + i)[9:0]) begin
        $display("luma line %0d: p%0d %0d, expected %0d", index, i, luma_out_p[i], slot(vector, 9 + i));
        errors++;
      end
      if (!mask[i] && slot(vector, 9 + i) != slot(vector, i)) begin
        $display("luma line %0d: p%0d changes without a write", index, i);
        errors++;
      end
      if (mask[3 + i] && luma_out_q[i] !== slot(vector, 12 + i)[9:0]) begin
        $display("luma line %0d: q%0d %0d, expected %0d", index, i, luma_out_q[i], slot(vector, 12 + i));
        errors++;
      end
      if (!mask[3 + i] && slot(vector, 12 + i) != slot(vector, 3 + i)) begin
        $display("luma line %0d: q%0d changes without a write", index, i);
        errors++;
      end
    end
    luma_checked++;
  endtask

  task automatic check_chroma(input int index);
    logic [255:0] vector;
    logic [5:0]   mask;
    vector = chroma_vectors[index];
    mask = slot(vector, 15)[5:0];
    if ({1'b0, chroma_write_q, 1'b0, chroma_write_p} !== mask) begin
      $display("chroma line %0d: write %b %b, expected %b", index, chroma_write_q, chroma_write_p, mask);
      errors++;
    end
    for (int i = 0; i < 2; i++) begin
      if (mask[i] && chroma_out_p[i] !== slot(vector, 9 + i)[9:0]) begin
        $display("chroma line %0d: p%0d %0d, expected %0d", index, i, chroma_out_p[i], slot(vector, 9 + i));
        errors++;
      end
      if (!mask[i] && slot(vector, 9 + i) != slot(vector, i)) begin
        $display("chroma line %0d: p%0d changes without a write", index, i);
        errors++;
      end
      if (mask[3 + i] && chroma_out_q[i] !== slot(vector, 12 + i)[9:0]) begin
        $display("chroma line %0d: q%0d %0d, expected %0d", index, i, chroma_out_q[i], slot(vector, 12 + i));
        errors++;
      end
      if (!mask[3 + i] && slot(vector, 12 + i) != slot(vector, 3 + i)) begin
        $display("chroma line %0d: q%0d changes without a write", index, i);
        errors++;
      end
    end
    chroma_checked++;
  endtask

  // vector folder, build/filter unless +vectors=DIR is given
  string folder = "build/filter";

  initial begin
    int luma_index;
    int chroma_index;
    void'($value$plusargs("vectors=%s", folder));
    $readmemh({folder, "/filter_line_luma.hex"}, luma_vectors);
    $readmemh({folder, "/filter_line_chroma.hex"}, chroma_vectors);
    luma_valid = 1'b0;
    chroma_valid = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    while (luma_checked < COUNT || chroma_checked < COUNT) begin
      @(negedge clk);
      drive();
      @(posedge clk);
      #0.1;
      if (luma_sent.size() >= LATENCY) begin
        luma_index = luma_sent.pop_front();
        if (luma_index >= 0)
          check_luma(luma_index);
        else if (luma_write_p !== 3'b000 || luma_write_q !== 3'b000) begin
          $display("luma write without a line");
          errors++;
        end
      end
      if (chroma_sent.size() >= LATENCY) begin
        chroma_index = chroma_sent.pop_front();
        if (chroma_index >= 0)
          check_chroma(chroma_index);
        else if (chroma_write_p !== 2'b00 || chroma_write_q !== 2'b00) begin
          $display("chroma write without a line");
          errors++;
        end
      end
      if (errors > 20)
        break;
    end
    $display("filter_line_tb: %0d luma and %0d chroma lines checked, %0d errors", luma_checked, chroma_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2000000;
    $display("filter_line_tb: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
