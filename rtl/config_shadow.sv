// Core side of the configuration and status crossings (clk)
//
// The shadow takes an open transfer from the register bank when the next picture is
// about to start (take_req), or at once after a core reset until it has taken one.
// Status (picture count and the sequence number of the last transfer taken) goes back
// to the bank as held values whenever it changes.
module config_shadow
  import hacksaw_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic        xfer_req,
  input  cfg_t        xfer_cfg,
  output logic        xfer_ack,

  output logic        status_req,
  output logic [23:0] status_data,
  input  logic        status_ack,

  input  logic        reg_rst,

  input  logic        take_req,
  output logic        take_ack,
  output cfg_t        cfg,
  output logic        cfg_valid
);

  typedef enum logic [1:0] {
    STATUS_IDLE,
    STATUS_LOAD,
    STATUS_REQ,
    STATUS_DROP
  } status_state_t;

  // crossings in
  logic xfer_req_sync;
  logic status_ack_sync;
  logic reg_rst_sync;

  bit_sync u_xfer_req_sync (
    .clk (clk),
    .d   (xfer_req),
    .q   (xfer_req_sync)
  );

  bit_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  bit_sync u_reg_rst_sync (
    .clk (clk),
    .d   (reg_rst),
    .q   (reg_rst_sync)
  );

  // taking a transfer
  logic armed_q;
  logic ack_q;
  logic cfg_valid_q;
  logic take_ack_q;
  logic take;

  // A request still high from before the core reset may already have been answered,
  // so after a reset only a request that rises afresh is taken. The bank withdraws
  // an open transfer when it sees the core in reset, which arms us again.
  assign take = xfer_req_sync & !ack_q & armed_q & (take_req | !cfg_valid_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      armed_q <= 1'b0;
      ack_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      take_ack_q <= 1'b0;
    end
    else begin
      if (!xfer_req_sync) begin
        armed_q <= 1'b1;
      end
      if (take) begin
        ack_q <= 1'b1;
      end
      else if (!xfer_req_sync) begin
        ack_q <= 1'b0;
      end
      if (take) begin
        cfg_valid_q <= 1'b1;
      end
      take_ack_q <= take_req;
    end
  end

  // Shadow settings. A take can only come with take_req or before the first take, so
  // the gate opens on those two flops and the settings hold unless the take fires.
  logic shadow_clk;
  cfg_t shadow_q;

  clock_gate u_shadow_gate (
    .clk_in      (clk),
    .enable      (take_req | !cfg_valid_q | rst),
    .test_enable (test_mode),
    .clk_out     (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      shadow_q.deblock_enable <= 1'b1;
      shadow_q.sao_enable <= 3'b111;
      shadow_q.merge_enable <= 1'b1;
      shadow_q.width <= 8'(MAX_WIDTH);
      shadow_q.height <= 9'(MAX_HEIGHT);
      shadow_q.lambda <= 16'h0040;
      shadow_q.alpha_offset <= 5'd0;
      shadow_q.beta_offset <= 5'd0;
      shadow_q.chroma_qp_offset <= 5'd0;
      shadow_q.commit_seq <= 8'd0;
      shadow_q.pic_count <= 16'd0;
    end
    else if (take) begin
      shadow_q.deblock_enable <= xfer_cfg.deblock_enable;
      shadow_q.sao_enable <= xfer_cfg.sao_enable;
      shadow_q.merge_enable <= xfer_cfg.merge_enable;
      shadow_q.width <= xfer_cfg.width;
      shadow_q.height <= xfer_cfg.height;
      shadow_q.lambda <= xfer_cfg.lambda;
      shadow_q.alpha_offset <= xfer_cfg.alpha_offset;
      shadow_q.beta_offset <= xfer_cfg.beta_offset;
      shadow_q.chroma_qp_offset <= xfer_cfg.chroma_qp_offset;
      shadow_q.commit_seq <= xfer_cfg.commit_seq;
      shadow_q.pic_count <= 16'd0;
    end
  end

  // picture count
  logic        count_clk;
  logic [15:0] pic_count_q;

  clock_gate u_count_gate (
    .clk_in      (clk),
    .enable      (take_req | rst),
    .test_enable (test_mode),
    .clk_out     (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      pic_count_q <= 16'd0;
    end
    else begin
      pic_count_q <= pic_count_q + 16'd1;
    end
  end

  // status to the bank
  status_state_t status_state_q;
  logic          status_req_q;
  logic          resend_q;
  logic          status_start;
  logic          status_clk;
  logic [23:0]   status_now;
  logic [23:0]   status_data_q;

  assign status_now = {shadow_q.commit_seq, pic_count_q};

  // The bank loses its copy in its own reset, so the status is sent again after one.
  // The status word is registered in the load state, a cycle after the start, and
  // goes out with the request.
  //
  // After a core reset an acknowledge of a request from before the reset can still
  // be on its way through the synchronizer, and would be taken for the next one. So
  // no status goes out until the core has taken a transfer: the bank opens that only
  // after it has seen the core in reset and out of it, by which time its acknowledge
  // has fallen. Until then the word is zero, as is the bank's cleared copy.
  logic status_load_q;

  assign status_start = (status_state_q == STATUS_IDLE) & !status_ack_sync & cfg_valid_q
                        & (resend_q | (status_now != status_data_q));

  always_ff @(posedge clk) begin
    if (rst) begin
      status_state_q <= STATUS_IDLE;
      status_req_q <= 1'b0;
      status_load_q <= 1'b0;
      resend_q <= 1'b1;
    end
    else begin
      status_load_q <= status_start;
      resend_q <= resend_q & !status_start | reg_rst_sync;
      case (status_state_q)
        STATUS_IDLE: begin
          if (status_start) begin
            status_state_q <= STATUS_LOAD;
          end
        end
        STATUS_LOAD: begin
          status_state_q <= STATUS_REQ;
          status_req_q <= 1'b1;
        end
        STATUS_REQ: begin
          if (status_ack_sync) begin
            status_state_q <= STATUS_DROP;
            status_req_q <= 1'b0;
          end
        end
        default: begin
          if (!status_ack_sync) begin
            status_state_q <= STATUS_IDLE;
          end
        end
      endcase
    end
  end

  // The word is held through a core reset too: the bank may still take it for a few
  // reg_clk edges after the request falls, until it sees the core in reset and clears
  // its own copy. It has no reset, and is always loaded before a request rises.
  clock_gate u_status_gate (
    .clk_in      (clk),
    .enable      (status_load_q),
    .test_enable (test_mode),
    .clk_out     (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_data_q <= status_now;
  end

  assign xfer_ack = ack_q;
  assign status_req = status_req_q;
  assign status_data = status_data_q;
  assign take_ack = take_ack_q;
  assign cfg_valid = cfg_valid_q;

  always_comb begin
    cfg = shadow_q;
    cfg.pic_count = pic_count_q;
  end

endmodule
