// Simulation model of the fakeram_256x128 macro, with the pin names of its LEF
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];
  integer     i;

  // A write stores the word whole. The read port returns the old word.
  always @(posedge clk) begin
    if (ce_in) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (i = 0; i < 256; i = i + 1)
          mem[i] <= {128{1'bx}};
      end
      else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
