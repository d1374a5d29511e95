// Skid buffers of the rec, org and side links
// Each link has two skid buffers in series. The first sits at the west pins and the
// second is placed near the consumer, so that the consumer's ready only loads local
// enables and the ready that crosses the die back to the pins comes from a register.
// The pin stage writes its entries in turn, so the valid pin loads no wide enable.
module link_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        links_open,

  input  logic        rec_valid,
  input  logic [39:0] rec_data,
  output logic        rec_ready,
  input  logic        org_valid,
  input  logic [39:0] org_data,
  output logic        org_ready,
  input  logic        side_valid,
  input  logic [31:0] side_data,
  output logic        side_ready,

  output logic        rec_s_valid,
  output logic [39:0] rec_s_data,
  input  logic        rec_s_ready,
  output logic        rec_pin_valid,
  output logic        side_s_valid,
  output logic [31:0] side_s_data,
  input  logic        side_s_ready,
  output logic        org_s_valid,
  output logic [39:0] org_s_data,
  input  logic        org_s_ready
);

  // pin stage to core stage
  logic [39:0] rec_pin_data;
  logic        rec_pin_ready;
  logic        org_pin_valid;
  logic [39:0] org_pin_data;
  logic        org_pin_ready;
  logic        side_pin_valid;
  logic [31:0] side_pin_data;
  logic        side_pin_ready;

  // rec link
  skid_buffer #(.WIDTH(40), .PIN(1'b1)) u_rec (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .open      (links_open),
    .in_valid  (rec_valid),
    .in_data   (rec_data),
    .in_ready  (rec_ready),
    .out_valid (rec_pin_valid),
    .out_data  (rec_pin_data),
    .out_ready (rec_pin_ready)
  );

  skid_buffer #(.WIDTH(40)) u_core_rec (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .open      (1'b1),
    .in_valid  (rec_pin_valid),
    .in_data   (rec_pin_data),
    .in_ready  (rec_pin_ready),
    .out_valid (rec_s_valid),
    .out_data  (rec_s_data),
    .out_ready (rec_s_ready)
  );

  // org link
  skid_buffer #(.WIDTH(40), .PIN(1'b1)) u_org (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .open      (links_open),
    .in_valid  (org_valid),
    .in_data   (org_data),
    .in_ready  (org_ready),
    .out_valid (org_pin_valid),
    .out_data  (org_pin_data),
    .out_ready (org_pin_ready)
  );

  skid_buffer #(.WIDTH(40)) u_core_org (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .open      (1'b1),
    .in_valid  (org_pin_valid),
    .in_data   (org_pin_data),
    .in_ready  (org_pin_ready),
    .out_valid (org_s_valid),
    .out_data  (org_s_data),
    .out_ready (org_s_ready)
  );

  // side link
  skid_buffer #(.WIDTH(32), .PIN(1'b1)) u_side (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .open      (links_open),
    .in_valid  (side_valid),
    .in_data   (side_data),
    .in_ready  (side_ready),
    .out_valid (side_pin_valid),
    .out_data  (side_pin_data),
    .out_ready (side_pin_ready)
  );

  skid_buffer #(.WIDTH(32)) u_core_side (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .open      (1'b1),
    .in_valid  (side_pin_valid),
    .in_data   (side_pin_data),
    .in_ready  (side_pin_ready),
    .out_valid (side_s_valid),
    .out_data  (side_s_data),
    .out_ready (side_s_ready)
  );

endmodule
