// Register port, register file and the held copy for the core (reg_clk)
//
// The bank serves the four-phase register port and keeps the register file. A commit
// copies the file into the held copy and opens a four-phase transfer to the core; a
// commit that comes while a transfer is open is remembered and opens the next one.
// Transfers also open by themselves after the register reset and after the core
// leaves reset. A commit withdraws such an automatic transfer while the core has not
// taken it, so that the commit's own transfer follows at once. Status comes back
// from the core as held values with its own handshake.
module reg_bank
  import hacksaw_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        xfer_req,
  output cfg_t        xfer_cfg,
  input  logic        xfer_ack,

  input  logic        status_req,
  input  logic [23:0] status_data,
  output logic        status_ack,

  input  logic        core_rst
);

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_PICTURE_SIZE = 8'h01;
  localparam logic [7:0] ADDR_LAMBDA = 8'h02;
  localparam logic [7:0] ADDR_DEBLOCK_OFFSETS = 8'h03;
  localparam logic [7:0] ADDR_COMMIT = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h05;
  localparam logic [7:0] ADDR_COMMIT_SEQ = 8'h06;

  typedef enum logic [1:0] {
    XFER_IDLE,
    XFER_LOAD,
    XFER_REQ,
    XFER_DROP
  } xfer_state_t;

  // crossings in
  logic xfer_ack_sync;
  logic status_req_sync;
  logic core_rst_sync;

  bit_sync u_xfer_ack_sync (
    .clk (clk),
    .d   (xfer_ack),
    .q   (xfer_ack_sync)
  );

  bit_sync u_status_req_sync (
    .clk (clk),
    .d   (status_req),
    .q   (status_req_sync)
  );

  bit_sync u_core_rst_sync (
    .clk (clk),
    .d   (core_rst),
    .q   (core_rst_sync)
  );

  // Register port. The request is registered and the access made a cycle later,
  // while the requester still holds address and data, so that every gate enable of
  // the bank comes from a flop.
  logic        access;
  logic        access_q;
  logic        write_strobe;
  logic        read_strobe;
  logic        commit;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;

  assign access = reg_req & !ack_q & !access_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_q <= 1'b0;
      write_strobe <= 1'b0;
      read_strobe <= 1'b0;
      commit <= 1'b0;
    end
    else begin
      access_q <= access;
      write_strobe <= access & reg_write;
      read_strobe <= access & !reg_write;
      commit <= access & reg_write & (reg_addr == ADDR_COMMIT);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_q <= 1'b0;
    end
    else if (access_q) begin
      ack_q <= 1'b1;
    end
    else if (!reg_req) begin
      ack_q <= 1'b0;
    end
  end

  // register file
  logic        file_clk;
  logic        deblock_enable_q;
  logic [2:0]  sao_enable_q;
  logic        merge_enable_q;
  logic [7:0]  width_q;
  logic [8:0]  height_q;
  logic [15:0] lambda_q;
  logic [4:0]  alpha_offset_q;
  logic [4:0]  beta_offset_q;
  logic [4:0]  chroma_qp_offset_q;
  logic [7:0]  width_clamped;
  logic [8:0]  height_clamped;

  clock_gate u_file_gate (
    .clk_in      (clk),
    .enable      (write_strobe | rst),
    .test_enable (test_mode),
    .clk_out     (file_clk)
  );

  always_comb begin
    width_clamped = reg_wdata[7:0];
    if (reg_wdata[7:0] == 8'd0) begin
      width_clamped = 8'd1;
    end
    else if (reg_wdata[7:0] > 8'(MAX_WIDTH)) begin
      width_clamped = 8'(MAX_WIDTH);
    end
  end

  always_comb begin
    height_clamped = reg_wdata[24:16];
    if (reg_wdata[24:16] == 9'd0) begin
      height_clamped = 9'd1;
    end
    else if (reg_wdata[24:16] > 9'(MAX_HEIGHT)) begin
      height_clamped = 9'(MAX_HEIGHT);
    end
  end

  always_ff @(posedge file_clk) begin
    if (rst) begin
      deblock_enable_q <= 1'b1;
      sao_enable_q <= 3'b111;
      merge_enable_q <= 1'b1;
      width_q <= 8'(MAX_WIDTH);
      height_q <= 9'(MAX_HEIGHT);
      lambda_q <= 16'h0040;
      alpha_offset_q <= 5'd0;
      beta_offset_q <= 5'd0;
      chroma_qp_offset_q <= 5'd0;
    end
    else begin
      if (reg_addr == ADDR_CONTROL) begin
        deblock_enable_q <= reg_wdata[0];
        sao_enable_q <= reg_wdata[3:1];
        merge_enable_q <= reg_wdata[4];
      end
      if (reg_addr == ADDR_PICTURE_SIZE) begin
        width_q <= width_clamped;
        height_q <= height_clamped;
      end
      if (reg_addr == ADDR_LAMBDA) begin
        lambda_q <= reg_wdata[15:0];
      end
      if (reg_addr == ADDR_DEBLOCK_OFFSETS) begin
        alpha_offset_q <= reg_wdata[4:0];
        beta_offset_q <= reg_wdata[12:8];
        chroma_qp_offset_q <= reg_wdata[20:16];
      end
    end
  end

  // transfer to the core
  xfer_state_t state_q;
  logic        commit_waiting_q;
  logic        auto_pending_q;
  logic        auto_open_q;
  logic        withdraw;
  logic        start_wait_q;
  logic        core_rst_seen_q;
  logic [7:0]  seq_q;
  logic        req_q;
  logic [1:0]  drain_q;
  logic        start;
  logic        transfer_open;
  logic        held_clk;
  cfg_t        held_q;

  assign transfer_open = state_q != XFER_IDLE;

  // A new transfer waits until the core side has dropped its acknowledge and is out
  // of reset, so that an old acknowledge is never taken for the new request.
  assign start = !transfer_open & !xfer_ack_sync & !core_rst_sync & (commit | commit_waiting_q | auto_pending_q);

  // An open transfer that the bank opened by itself, with no commit behind it, is
  // withdrawn when a commit comes, as for a core reset, and the commit opens the next.
  assign withdraw = auto_open_q & (commit | commit_waiting_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= XFER_IDLE;
      req_q <= 1'b0;
      drain_q <= 2'd0;
      commit_waiting_q <= 1'b0;
      auto_pending_q <= 1'b1;
      auto_open_q <= 1'b0;
      start_wait_q <= 1'b1;
      seq_q <= 8'd0;
    end
    else begin
      commit_waiting_q <= (commit_waiting_q | commit) & !start;
      auto_pending_q <= (auto_pending_q | core_rst_seen_q & !core_rst_sync) & !start;
      start_wait_q <= ((commit_waiting_q | commit) | (auto_pending_q | core_rst_seen_q & !core_rst_sync)) & !start;
      if (start) begin
        seq_q <= seq_q + 8'd1;
        auto_open_q <= !(commit | commit_waiting_q);
      end

      // The core drops a request that it has not taken when it resets, so an open
      // transfer is withdrawn and a new one follows once the core is out of reset.
      // An automatic transfer is withdrawn the same way by a commit. The core may
      // still have answered a withdrawn request in the few core cycles before it
      // saw it fall, so that answer is given three cycles to show before a low
      // acknowledge is believed.
      case (state_q)
        XFER_IDLE: begin
          if (start) begin
            state_q <= XFER_LOAD;
          end
        end
        XFER_LOAD: begin
          if (core_rst_sync | withdraw) begin
            state_q <= XFER_IDLE;
          end
          else begin
            state_q <= XFER_REQ;
            req_q <= 1'b1;
          end
        end
        XFER_REQ: begin
          if (xfer_ack_sync | core_rst_sync | withdraw) begin
            state_q <= XFER_DROP;
            req_q <= 1'b0;
          end
          if (!xfer_ack_sync & (core_rst_sync | withdraw)) begin
            drain_q <= 2'd3;
          end
        end
        default: begin
          if (drain_q != 2'd0) begin
            drain_q <= drain_q - 2'd1;
          end
          else if (!xfer_ack_sync) begin
            state_q <= XFER_IDLE;
          end
        end
      endcase
    end
  end

  // core reset edge
  always_ff @(posedge clk) begin
    core_rst_seen_q <= core_rst_sync;
  end

  // Held copy, changed only when a transfer opens. The gate is open while a start is
  // due, which start_wait_q (a copy of the two pending flags) and commit cover.
  clock_gate u_held_gate (
    .clk_in      (clk),
    .enable      (commit | start_wait_q | rst),
    .test_enable (test_mode),
    .clk_out     (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (start) begin
      held_q.deblock_enable <= deblock_enable_q;
      held_q.sao_enable <= sao_enable_q;
      held_q.merge_enable <= merge_enable_q;
      held_q.width <= width_q;
      held_q.height <= height_q;
      held_q.lambda <= lambda_q;
      held_q.alpha_offset <= alpha_offset_q;
      held_q.beta_offset <= beta_offset_q;
      held_q.chroma_qp_offset <= chroma_qp_offset_q;
      held_q.commit_seq <= seq_q + 8'd1;
      held_q.pic_count <= 16'd0;
    end
  end

  // status from the core
  logic        status_ack_q;
  logic        status_clk;
  logic        status_take;
  logic [23:0] status_q;

  assign status_take = status_req_sync & !status_ack_q & !core_rst_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_ack_q <= 1'b0;
    end
    else if (status_take) begin
      status_ack_q <= 1'b1;
    end
    else if (!status_req_sync) begin
      status_ack_q <= 1'b0;
    end
  end

  // The gate is open while the core requests, and the copy holds unless it is taken.
  clock_gate u_status_gate (
    .clk_in      (clk),
    .enable      (status_req_sync | core_rst_sync | rst),
    .test_enable (test_mode),
    .clk_out     (status_clk)
  );

  // the picture count restarts with the core, so the copy is cleared during its reset
  always_ff @(posedge status_clk) begin
    if (rst | core_rst_sync) begin
      status_q <= 24'd0;
    end
    else if (status_take) begin
      status_q <= status_data;
    end
  end

  // read data
  logic read_clk;

  always_comb begin
    read_value = 32'd0;
    case (reg_addr)
      ADDR_CONTROL: begin
        read_value[0] = deblock_enable_q;
        read_value[3:1] = sao_enable_q;
        read_value[4] = merge_enable_q;
      end
      ADDR_PICTURE_SIZE: begin
        read_value[7:0] = width_q;
        read_value[24:16] = height_q;
      end
      ADDR_LAMBDA: begin
        read_value[15:0] = lambda_q;
      end
      ADDR_DEBLOCK_OFFSETS: begin
        read_value[4:0] = alpha_offset_q;
        read_value[12:8] = beta_offset_q;
        read_value[20:16] = chroma_qp_offset_q;
      end
      ADDR_STATUS: begin
        read_value[23:0] = status_q;
        read_value[24] = transfer_open;
        read_value[25] = commit_waiting_q;
        read_value[26] = core_rst_sync;
      end
      ADDR_COMMIT_SEQ: begin
        read_value[7:0] = seq_q;
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  clock_gate u_read_gate (
    .clk_in      (clk),
    .enable      (read_strobe | rst),
    .test_enable (test_mode),
    .clk_out     (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      rdata_q <= 32'd0;
    end
    else begin
      rdata_q <= read_value;
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

  assign xfer_req = req_q;
  assign xfer_cfg = held_q;
  assign status_ack = status_ack_q;

endmodule
