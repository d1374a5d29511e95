// Unit bench of param_out: random stalls on both sides and resets in mid-traffic
`timescale 1ns/1ps
module param_out_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_mode = 1'b0;

  always #0.4545 clk = !clk;

  logic        pw_valid = 1'b0;
  logic [63:0] pw_data = 64'd0;
  logic        pw_ready;
  logic        par_valid;
  logic [63:0] par_data;
  logic        par_ready = 1'b0;

  param_out dut (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .pw_valid  (pw_valid),
    .pw_data   (pw_data),
    .pw_ready  (pw_ready),
    .par_valid (par_valid),
    .par_data  (par_data),
    .par_ready (par_ready)
  );

  int errors = 0;
  int sent = 0;
  int received = 0;
  int send_percent = 100;
  int take_percent = 100;
  logic [63:0] expected [$];

  task automatic fail(input string what);
    errors++;
    $display("ERROR at %0t: %s", $time, what);
  endtask

  logic        moved;
  logic        held_before = 1'b0;
  logic        rst_before = 1'b1;
  logic [63:0] data_before;

  always @(posedge clk) begin
    moved = pw_valid & pw_ready;
    if (moved) begin
      expected.push_back(pw_data);
      sent++;
    end
    if (par_valid && par_ready) begin
      if (expected.size() == 0) begin
        fail("a word that was never sent");
      end
      else begin
        if (par_data !== expected[0]) begin
          fail($sformatf("par_data %h, expected %h", par_data, expected[0]));
        end
        void'(expected.pop_front());
      end
      received++;
    end
    held_before = par_valid & !par_ready;
    data_before = par_data;
    rst_before = rst;

    #0.1;
    if (rst) begin
      expected.delete();
    end
    if (rst_before && (par_valid || pw_ready)) begin
      fail("par_valid or pw_ready after a reset edge");
    end
    if (held_before && !rst_before && (!par_valid || par_data !== data_before)) begin
      fail("a parameter word drops or changes before it moves");
    end
    if (!pw_valid || moved) begin
      pw_valid = $urandom_range(0, 99) < send_percent;
      pw_data = {$urandom, $urandom};
    end
    par_ready = $urandom_range(0, 99) < take_percent;
  end

  initial begin
    int seed;
    int start_count;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    repeat (5) @(posedge clk);
    #0.2 rst = 1'b0;

    // one word a cycle at full rate
    repeat (10) @(posedge clk);
    start_count = received;
    repeat (300) @(posedge clk);
    if (received - start_count != 300) begin
      fail($sformatf("full rate gives %0d words in 300 cycles", received - start_count));
    end

    // receiver stopped: the FIFO fills and holds
    take_percent = 0;
    repeat (30) @(posedge clk);
    if (pw_ready) begin
      fail("pw_ready with the FIFO full");
    end

    for (int round = 0; round < 40; round++) begin
      send_percent = $urandom_range(5, 100);
      take_percent = $urandom_range(5, 100);
      repeat ($urandom_range(50, 400)) @(posedge clk);
      if (round % 6 == 5) begin
        #0.2 rst = 1'b1;
        repeat ($urandom_range(1, 8)) @(posedge clk);
        #0.2 rst = 1'b0;
      end
    end

    send_percent = 0;
    take_percent = 100;
    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d words kept", expected.size()));
    end
    if (received < 2000) begin
      fail($sformatf("only %0d words moved", received));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000.0;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
