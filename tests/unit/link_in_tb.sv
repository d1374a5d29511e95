// Unit bench of link_in: random stalls on both sides, closed links and resets
`timescale 1ns/1ps
module link_in_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_mode = 1'b0;
  logic links_open = 1'b0;

  always #0.4545 clk = !clk;

  // link 0 rec, 1 org, 2 side
  logic [2:0]       in_valid = 3'b000;
  logic [2:0][39:0] in_data = '0;
  logic [2:0]       in_ready;
  logic [2:0]       out_valid;
  logic [2:0][39:0] out_data;
  logic [2:0]       out_ready = 3'b000;
  logic [31:0]      side_out;

  link_in dut (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .links_open   (links_open),
    .rec_valid    (in_valid[0]),
    .rec_data     (in_data[0]),
    .rec_ready    (in_ready[0]),
    .org_valid    (in_valid[1]),
    .org_data     (in_data[1]),
    .org_ready    (in_ready[1]),
    .side_valid   (in_valid[2]),
    .side_data    (in_data[2][31:0]),
    .side_ready   (in_ready[2]),
    .rec_s_valid  (out_valid[0]),
    .rec_s_data   (out_data[0]),
    .rec_s_ready  (out_ready[0]),
    .rec_pin_valid (rec_pin_valid),
    .side_s_valid (out_valid[2]),
    .side_s_data  (side_out),
    .side_s_ready (out_ready[2]),
    .org_s_valid  (out_valid[1]),
    .org_s_data   (out_data[1]),
    .org_s_ready  (out_ready[1])
  );

  assign out_data[2] = {8'd0, side_out};

  // The rec core stage fills only from a word held in the pin stage the cycle before,
  // which region_control relies on to open its root gate a cycle ahead.
  logic rec_pin_valid;
  logic rec_pin_before = 1'b0;
  logic rec_core_before = 1'b0;

  always @(posedge clk) begin
    if (out_valid[0] && !rec_core_before && !rec_pin_before) begin
      fail("rec word in the core stage with no word in the pin stage the cycle before");
    end
    rec_pin_before <= rec_pin_valid;
    rec_core_before <= out_valid[0];
  end

  int errors = 0;
  int sent [3];
  int received [3];
  int send_percent = 100;
  int take_percent = 100;
  logic [39:0] expected_rec [$];
  logic [39:0] expected_org [$];
  logic [39:0] expected_side [$];

  function automatic int pending(input int link);
    case (link)
      0: return expected_rec.size();
      1: return expected_org.size();
      default: return expected_side.size();
    endcase
  endfunction

  function automatic logic [39:0] oldest(input int link);
    case (link)
      0: return expected_rec[0];
      1: return expected_org[0];
      default: return expected_side[0];
    endcase
  endfunction

  task automatic push(input int link, input logic [39:0] word);
    case (link)
      0: expected_rec.push_back(word);
      1: expected_org.push_back(word);
      default: expected_side.push_back(word);
    endcase
  endtask

  task automatic pop(input int link);
    case (link)
      0: void'(expected_rec.pop_front());
      1: void'(expected_org.pop_front());
      default: void'(expected_side.pop_front());
    endcase
  endtask

  task automatic fail(input string what);
    errors++;
    $display("ERROR at %0t: %s", $time, what);
  endtask

  function automatic logic [39:0] word_of(input int link, input int count);
    logic [39:0] word;
    word = {8'(link), 32'(count * 32'h9e3779b1)};
    if (link == 2) begin
      word[39:32] = 8'd0;
    end
    return word;
  endfunction

  // senders and receivers act just after the edge
  logic [2:0] valid_before = 3'b000;
  logic [2:0][39:0] data_before;
  logic [2:0] moved;
  logic open_before = 1'b0;
  logic rst_before = 1'b1;

  always @(posedge clk) begin
    // what moved at this edge
    moved = in_valid & in_ready;
    for (int link = 0; link < 3; link++) begin
      if (moved[link]) begin
        push(link, in_data[link]);
        sent[link]++;
      end
      if (out_valid[link] && out_ready[link]) begin
        if (pending(link) == 0) begin
          fail($sformatf("link %0d gives a word that was never sent", link));
        end
        else begin
          if (out_data[link] !== oldest(link)) begin
            fail($sformatf("link %0d gives %h, expected %h", link, out_data[link], oldest(link)));
          end
          pop(link);
        end
        received[link]++;
      end
    end
    valid_before = out_valid & ~out_ready;
    data_before = out_data;
    open_before = links_open;
    rst_before = rst;

    #0.1;
    // a reset empties the buffers
    if (rst) begin
      expected_rec.delete();
      expected_org.delete();
      expected_side.delete();
    end

    // ready from registers: low after an edge that saw the links closed or the reset
    if ((!open_before || rst_before) && in_ready !== 3'b000) begin
      fail("ready while the links are closed or in reset");
    end
    for (int link = 0; link < 3; link++) begin
      if (valid_before[link] && !rst_before && (!out_valid[link] || out_data[link] !== data_before[link])) begin
        fail($sformatf("link %0d drops or changes a word that has not moved", link));
      end
    end

    // new words and stalls; a sender holds its word until it moves
    for (int link = 0; link < 3; link++) begin
      if (!in_valid[link] || moved[link]) begin
        in_valid[link] = $urandom_range(0, 99) < send_percent;
        in_data[link] = word_of(link, sent[link]);
      end
      out_ready[link] = $urandom_range(0, 99) < take_percent;
    end
  end

  initial begin
    int seed;
    int cycles;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    repeat (5) @(posedge clk);
    #0.2 rst = 1'b0;
    repeat (20) @(posedge clk);
    if (received[0] + received[1] + received[2] != 0) begin
      fail("words pass while the links are closed");
    end
    #0.2 links_open = 1'b1;

    // full rate both sides
    send_percent = 100;
    take_percent = 100;
    repeat (5) @(posedge clk);
    cycles = received[0];
    repeat (200) @(posedge clk);
    if (received[0] - cycles != 200 || received[1] - cycles < 199) begin
      fail($sformatf("full rate gives %0d words in 200 cycles", received[0] - cycles));
    end

    // random stalls, then resets in mid-traffic
    for (int round = 0; round < 40; round++) begin
      send_percent = $urandom_range(10, 100);
      take_percent = $urandom_range(10, 100);
      repeat ($urandom_range(50, 400)) @(posedge clk);
      if (round % 5 == 4) begin
        #0.2;
        rst = 1'b1;
        links_open = 1'b0;
        repeat ($urandom_range(1, 8)) @(posedge clk);
        #0.2 rst = 1'b0;
        repeat ($urandom_range(0, 10)) @(posedge clk);
        #0.2 links_open = 1'b1;
      end
    end

    // drain
    send_percent = 0;
    take_percent = 100;
    repeat (20) @(posedge clk);
    for (int link = 0; link < 3; link++) begin
      if (pending(link) != 0) begin
        fail($sformatf("link %0d keeps %0d words", link, pending(link)));
      end
      if (received[link] < 1000) begin
        fail($sformatf("link %0d moved only %0d words", link, received[link]));
      end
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
