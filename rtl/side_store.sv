// Side information of the loading region and of its neighbours
// The four blocks of the loading region are collected from the side link. When the
// region starts filtering, its nine blocks are put together: the left pair from the
// store of its region row, the pair above from the previous slot or, at the top of
// a CTU row, from the spare fields read with the top rows, and the corner block from
// the previous slot or from the previous column's top region.
module side_store
  import hacksaw_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_next,
  input  logic               test_mode,

  // side words of the loading region
  input  logic               side_take,
  input  logic [1:0]         side_index,
  input  logic [15:0]        side_block,

  // spare bytes read with the top rows
  input  logic [1:0]         above_capture,
  input  logic               above_open,
  input  logic               above_high,
  input  logic [7:0]         above_byte,

  // region entering the filter
  input  logic               commit,
  input  logic               commit_armed,
  input  logic [1:0]         commit_q,
  input  logic               commit_first_col,
  input  logic               commit_first_row,
  input  logic               commit_bottom,

  output side_blocks_t       filter_side,
  output logic [5:0][15:0]   bottom_side
);

  // blocks of the loading region
  side_block_t [3:0] current;
  logic              current_clock;

  (* keep *) logic current_rst;

  (* keep *) always_ff @(posedge clk) begin
    current_rst <= rst_next;
  end

  clock_gate u_current_gate (
    .clk_in      (clk),
    .enable      (side_take | current_rst),
    .test_enable (test_mode),
    .clk_out     (current_clock)
  );

  // Each group resets from its own kept copy, to keep the unit's reset tree off these
  // registers.
  always_ff @(posedge current_clock) begin
    if (current_rst) begin
      current <= '0;
    end else begin
      current[side_index] <= side_block;
    end
  end

  // pair above from the spare fields
  side_block_t [1:0] read_above;
  logic              read_clock;

  (* keep *) logic read_rst;

  (* keep *) always_ff @(posedge clk) begin
    read_rst <= rst_next;
  end

  clock_gate u_read_gate (
    .clk_in      (clk),
    .enable      (above_open | read_rst),
    .test_enable (test_mode),
    .clk_out     (read_clock)
  );

  side_block_t [1:0] read_next;

  always_comb begin
    read_next = read_above;
    if (above_capture[0] && above_high)
      read_next[0][15:8] = above_byte;
    if (above_capture[0] && !above_high)
      read_next[0][7:0] = above_byte;
    if (above_capture[1] && above_high)
      read_next[1][15:8] = above_byte;
    if (above_capture[1] && !above_high)
      read_next[1][7:0] = above_byte;
  end

  always_ff @(posedge read_clock) begin
    if (read_rst)
      read_above <= '0;
    else
      read_above <= read_next;
  end

  // nine blocks of the committed region
  side_blocks_t composed;

  side_block_t [3:0][1:0] left_store;
  side_block_t [1:0]      above_previous;
  side_block_t            corner_previous;
  side_block_t            corner_top;
  logic [5:0][15:0]       bottom_queue;

  always_comb begin
    composed.cur = current;
    composed.left = commit_first_col ? '0 : left_store[commit_q];
    if (commit_first_row)
      composed.above = '0;
    else if (commit_q != 2'd0)
      composed.above = above_previous;
    else
      composed.above = read_above;
    if (commit_first_row || commit_first_col)
      composed.above_left = '0;
    else if (commit_q != 2'd0)
      composed.above_left = corner_previous;
    else
      composed.above_left = corner_top;
  end

  // Neighbour stores. The gate opens on commit_armed, which is high in every cycle a
  // commit can come, and the registers hold unless it does.
  logic store_clock;

  (* keep *) logic store_rst;

  (* keep *) always_ff @(posedge clk) begin
    store_rst <= rst_next;
  end

  clock_gate u_store_gate (
    .clk_in      (clk),
    .enable      (commit_armed | store_rst),
    .test_enable (test_mode),
    .clk_out     (store_clock)
  );

  logic [2:0] store_group_rst;

  for (genvar g = 0; g < 3; g++) begin : g_store_rst
    (* keep *) logic group_rst;

    (* keep *) always_ff @(posedge clk) begin
      group_rst <= rst_next;
    end

    assign store_group_rst[g] = group_rst;
  end

  always_ff @(posedge store_clock) begin
    if (store_group_rst[0]) begin
      filter_side <= '0;
    end else if (commit) begin
      filter_side <= composed;
    end
  end

  always_ff @(posedge store_clock) begin
    if (store_group_rst[1]) begin
      left_store <= '0;
    end else if (commit) begin
      left_store[commit_q] <= {current[3], current[1]};
    end
  end

  always_ff @(posedge store_clock) begin
    if (store_group_rst[2]) begin
      above_previous <= '0;
      corner_previous <= '0;
      corner_top <= '0;
      bottom_queue <= '0;
    end else if (commit) begin
      above_previous <= {current[3], current[2]};
      corner_previous <= composed.left[1];
      if (commit_q == 2'd0)
        corner_top <= composed.above[1];
      if (commit_bottom)
        bottom_queue <= {current[3], current[2], bottom_queue[5:2]};
    end
  end

  assign bottom_side = bottom_queue;

endmodule
