// Two-flop reset synchronizer, bypassed in test mode
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic meta_q;
  logic sync_q;

  // The second stage also takes the raw input, so the reset asserts at the first
  // edge that sees it and releases two edges after the input rises.
  always_ff @(posedge clk) begin
    meta_q <= rst_n_in;
    sync_q <= meta_q & rst_n_in;
  end

  assign rst = test_mode ? !rst_n_in : !sync_q;

endmodule
