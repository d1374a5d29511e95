// Statistics SRAM wrapper, 128 x 64, one read and one write port
module sram_stat (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        test_mode,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  // keep the macro idle during scan shift
  logic macro_ren;
  logic macro_wen;

  assign macro_ren = ren & !test_mode;
  assign macro_wen = wen & !test_mode;

  // words are always written whole
  fakeregfile_128x64 u_macro (
    .rclk      (rclk),
    .wclk      (wclk),
    .ren_in    (macro_ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (macro_wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
