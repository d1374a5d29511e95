// Unit bench of the SRAM wrappers and the macro models
`timescale 1ns/1ps
module sram_tb;

  logic clk = 1'b0;
  logic test_mode = 1'b0;

  always #0.4545 clk = !clk;

  // row SRAM
  logic         row_ce = 1'b0;
  logic         row_we = 1'b0;
  logic [7:0]   row_addr = 8'd0;
  logic [127:0] row_wd = 128'd0;
  logic [127:0] row_rd;

  sram_row u_row (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (row_ce),
    .we        (row_we),
    .addr      (row_addr),
    .wd        (row_wd),
    .rd        (row_rd)
  );

  // statistics SRAM, both ports on one clock as in the design
  logic        stat_ren = 1'b0;
  logic [6:0]  stat_raddr = 7'd0;
  logic [63:0] stat_rdata;
  logic        stat_wen = 1'b0;
  logic [6:0]  stat_waddr = 7'd0;
  logic [63:0] stat_wdata = 64'd0;

  sram_stat u_stat (
    .rclk      (clk),
    .wclk      (clk),
    .test_mode (test_mode),
    .ren       (stat_ren),
    .raddr     (stat_raddr),
    .rdata     (stat_rdata),
    .wen       (stat_wen),
    .waddr     (stat_waddr),
    .wdata     (stat_wdata)
  );

  int errors = 0;
  logic [127:0] row_model [256];
  logic [63:0]  stat_model [128];
  logic         row_known [256];
  logic         stat_known [128];
  logic         four_state;

  task automatic fail(input string what);
    errors++;
    $display("ERROR at %0t: %s", $time, what);
  endtask

  function automatic logic [127:0] wide_random();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  initial begin
    int seed;
    logic unknown;
    logic [127:0] held;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    unknown = 1'bx;
    four_state = $isunknown(unknown);
    for (int i = 0; i < 256; i++) begin
      row_known[i] = 1'b0;
    end
    for (int i = 0; i < 128; i++) begin
      stat_known[i] = 1'b0;
    end

    // row SRAM: whole-word writes over old data, reads the cycle after
    for (int step = 0; step < 3000; step++) begin
      @(posedge clk);
      #0.1;
      if (step > 0 && row_ce && !row_we && row_known[row_addr] && row_rd !== row_model[row_addr]) begin
        fail($sformatf("row read %0d gives %h, expected %h", row_addr, row_rd, row_model[row_addr]));
      end
      if (row_ce && row_we) begin
        row_model[row_addr] = row_wd;
        row_known[row_addr] = 1'b1;
      end
      held = row_rd;
      row_ce = $urandom_range(0, 3) != 0;
      row_we = $urandom_range(0, 1);
      row_addr = 8'($urandom_range(0, 15));
      row_wd = wide_random();
      if (!row_ce) begin
        @(posedge clk);
        #0.1;
        if (row_rd !== held) begin
          fail("row read data changes without ce");
        end
        row_ce = 1'b0;
      end
    end

    // test mode keeps the row SRAM idle
    @(posedge clk);
    #0.1;
    row_ce = 1'b1;
    row_we = 1'b1;
    row_addr = 8'd3;
    row_wd = wide_random();
    test_mode = 1'b1;
    @(posedge clk);
    #0.1;
    test_mode = 1'b0;
    row_we = 1'b0;
    @(posedge clk);
    #0.1;
    if (row_known[3] && row_rd !== row_model[3]) begin
      fail("a write in test mode reached the row SRAM");
    end
    row_ce = 1'b0;

    // statistics SRAM: one read and one write port
    for (int step = 0; step < 3000; step++) begin
      @(posedge clk);
      #0.1;
      if (step > 0 && stat_ren && stat_known[stat_raddr]) begin
        if (stat_wen && stat_waddr == stat_raddr) begin
          if (four_state && !$isunknown(stat_rdata)) begin
            fail("a read of the word being written gives defined data");
          end
        end
        else if (stat_rdata !== stat_model[stat_raddr]) begin
          fail($sformatf("stat read %0d gives %h, expected %h", stat_raddr, stat_rdata, stat_model[stat_raddr]));
        end
      end
      if (stat_wen) begin
        stat_model[stat_waddr] = stat_wdata;
        stat_known[stat_waddr] = 1'b1;
      end
      stat_ren = $urandom_range(0, 3) != 0;
      stat_wen = $urandom_range(0, 1);
      stat_raddr = 7'($urandom_range(0, 15));
      stat_waddr = 7'($urandom_range(0, 15));
      stat_wdata = {$urandom, $urandom};
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
