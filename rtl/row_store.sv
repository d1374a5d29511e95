// Pre-filter and deblocked row SRAMs on one clock branch
module row_store (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,

  // pre-filter rows, 0..4 luma, 5..8 chroma and strips
  input  logic [8:0]        pre_ce,
  input  logic [8:0]        pre_we,
  input  logic [8:0][7:0]   pre_addr,
  input  logic [8:0][127:0] pre_wd,
  output logic [8:0][127:0] pre_rd,

  // deblocked row above and signatures
  input  logic [2:0]        dbk_row_ce,
  input  logic [2:0]        dbk_row_we,
  input  logic [2:0][7:0]   dbk_row_addr,
  input  logic [2:0][127:0] dbk_row_wd,
  output logic [2:0][127:0] dbk_row_rd
);

  logic store_enable;
  logic store_clock;

  assign store_enable = (|pre_ce) | (|dbk_row_ce) | rst;

  clock_gate u_store_gate (
    .clk_in      (clk),
    .enable      (store_enable),
    .test_enable (test_mode),
    .clk_out     (store_clock)
  );

  // pre-filter luma rows
  sram_row u_pre_luma_0 (
    .clk       (store_clock),
    .test_mode (test_mode),
    .ce        (pre_ce[0]),
    .we        (pre_we[0]),
    .addr      (pre_addr[0]),
    .wd        (pre_wd[0]),
    .rd        (pre_rd[0])
  );

  sram_row u_pre_luma_1 (
    .clk       (store_clock),
    .test_mode (test_mode),
    .ce        (pre_ce[1]),
    .we        (pre_we[1]),
    .addr      (pre_addr[1]),
    .wd        (pre_wd[1]),
    .rd        (pre_rd[1])
  );

  sram_row u_pre_luma_2 (
    .clk       (store_clock),
    .test_mode (test_mode),
    .ce        (pre_ce[2]),
    .we        (pre_we[2]),
    .addr      (pre_addr[2]),
    .wd        (pre_wd[2]),
    .rd        (pre_rd[2])
  );

  sram_row u_pre_luma_3 (
    .clk       (store_clock),
    .test_mode (test_mode),
    .ce        (pre_ce[3]),
    .we        (pre_we[3]),
    .addr      (pre_addr[3]),
    .wd        (pre_wd[3]),
    .rd        (pre_rd[3])
  );

  sram_row u_pre_luma_4 (
    .clk       (store_clock),
    .test_mode (test_mode),
    .ce        (pre_ce[4]),
    .we        (pre_we[4]),
    .addr      (pre_addr[4]),
    .wd        (pre_wd[4]),
    .rd        (pre_rd[4])
  );

  // pre-filter chroma rows and strips
  sram_row u_pre_chroma_0 (
    .clk       (store_clock),
    .test_mode (test_mode),
    .ce        (pre_ce[5]),
    .we        (pre_we[5]),
    .addr      (pre_addr[5]),
    .wd        (pre_wd[5]),
    .rd        (pre_rd[5])
  );

  sram_row u_pre_chroma_1 (
    .clk       (store_clock),
    .test_mode (test_mode),
    .ce        (pre_ce[6]),
    .we        (pre_we[6]),
    .addr      (pre_addr[6]),
    .wd        (pre_wd[6]),
    .rd        (pre_rd[6])
  );

  sram_row u_pre_chroma_2 (
    .clk       (store_clock),
    .test_mode (test_mode),
    .ce        (pre_ce[7]),
    .we        (pre_we[7]),
    .addr      (pre_addr[7]),
    .wd        (pre_wd[7]),
    .rd        (pre_rd[7])
  );

  sram_row u_pre_chroma_3 (
    .clk       (store_clock),
    .test_mode (test_mode),
    .ce        (pre_ce[8]),
    .we        (pre_we[8]),
    .addr      (pre_addr[8]),
    .wd        (pre_wd[8]),
    .rd        (pre_rd[8])
  );

  // deblocked row above
  sram_row u_dbk_row_0 (
    .clk       (store_clock),
    .test_mode (test_mode),
    .ce        (dbk_row_ce[0]),
    .we        (dbk_row_we[0]),
    .addr      (dbk_row_addr[0]),
    .wd        (dbk_row_wd[0]),
    .rd        (dbk_row_rd[0])
  );

  sram_row u_dbk_row_1 (
    .clk       (store_clock),
    .test_mode (test_mode),
    .ce        (dbk_row_ce[1]),
    .we        (dbk_row_we[1]),
    .addr      (dbk_row_addr[1]),
    .wd        (dbk_row_wd[1]),
    .rd        (dbk_row_rd[1])
  );

  sram_row u_dbk_row_2 (
    .clk       (store_clock),
    .test_mode (test_mode),
    .ce        (dbk_row_ce[2]),
    .we        (dbk_row_we[2]),
    .addr      (dbk_row_addr[2]),
    .wd        (dbk_row_wd[2]),
    .rd        (dbk_row_rd[2])
  );

endmodule
