// Row SRAM wrapper, 256 x 128
module sram_row (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wd,
  output logic [127:0] rd
);

  // keep the macro idle during scan shift
  logic macro_ce;

  assign macro_ce = ce & !test_mode;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (rd)
  );

endmodule
