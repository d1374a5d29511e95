// Luma classifier stream: one pair of samples a cycle with the 3x4 patch around it.
// Three window rows, extended by the left and top rings, sit in a row buffer. The pair
// cursor walks the area in row order and reads its patch from the buffer. Early in each
// row the row after next is fetched through the row port, and at the end of the row the
// buffer moves up and takes it.
module luma_pair_stream (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,

  input  logic                  start,
  input  logic                  first_row,
  input  logic                  last_row,
  input  logic                  first_col,
  input  logic                  last_col,
  input  logic                  ctu_last,
  input  logic [2:0][20:0][9:0] start_rows,
  output logic                  busy,

  output logic                  port_claim,
  output logic [4:0]            port_index,
  input  logic [20:0][9:0]      port_row,

  output logic                  lp_valid,
  output logic [2:0][3:0][9:0]  lp_patch,
  output logic [2:0][3:0]       lp_outside,
  output logic                  lp_ctu_last,
  input  logic                  lp_ready
);

  logic       active;
  logic [4:0] row;
  logic [4:0] col;

  logic       step;
  logic [4:0] first_row_index;
  logic [4:0] last_row_index;
  logic [4:0] first_col_index;
  logic [4:0] last_col_index;
  logic       row_end;
  logic       area_end;

  assign first_row_index = first_row ? 5'd4 : 5'd0;
  assign last_row_index = last_row ? 5'd19 : 5'd15;
  assign first_col_index = first_col ? 5'd4 : 5'd0;
  assign last_col_index = last_col ? 5'd18 : 5'd14;

  logic next_valid;

  assign row_end = col == last_col_index;
  assign area_end = row_end & (row == last_row_index);
  assign step = active & (~lp_valid | lp_ready) & (~row_end | area_end | next_valid);

  // Row buffer, columns -1 to 19 indexed from 0. The port index counts rows from -1, so
  // row r + 2 is index r + 3; index 21 lies below the picture and reads as zero. The
  // fetch is decided from registers alone because the port select fans out to every
  // sample of the window.
  logic                   buffer_clk;
  logic                   next_clk;
  logic [2:0][20:0][9:0]  buffer;
  logic [20:0][9:0]       next_row;

  assign port_claim = active & ~next_valid & (row != last_row_index);
  assign port_index = row + 5'd3;

  clock_gate u_buffer_gate (
    .clk_in(clk),
    .enable(start | (step & row_end) | rst),
    .test_enable(test_mode),
    .clk_out(buffer_clk)
  );

  clock_gate u_next_gate (
    .clk_in(clk),
    .enable(port_claim | rst),
    .test_enable(test_mode),
    .clk_out(next_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (start) begin
      buffer <= start_rows;
    end else begin
      buffer[0] <= buffer[1];
      buffer[1] <= buffer[2];
      buffer[2] <= next_row;
    end
  end

  always_ff @(posedge next_clk) begin
    next_row <= port_row;
  end

  always_ff @(posedge clk) begin
    if (rst)
      next_valid <= 1'b0;
    else if (start || (step && row_end))
      next_valid <= 1'b0;
    else if (port_claim)
      next_valid <= 1'b1;
  end

  // pair cursor
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      row <= 5'd0;
      col <= 5'd0;
    end else if (start) begin
      active <= 1'b1;
      row <= first_row_index;
      col <= first_col_index;
    end else if (step) begin
      if (!row_end) begin
        col <= col + 5'd2;
      end else begin
        col <= first_col_index;
        row <= row + 5'd1;
        active <= ~area_end;
      end
    end
  end

  // patch of the cursor
  logic [2:0][3:0][9:0] patch;
  logic [2:0][3:0]      outside;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 4; j++) begin
        patch[i][j] = '0;
        if (col + 5'(j) <= 5'd20)
          patch[i][j] = buffer[i][col + 5'(j)];
        outside[i][j] = (i == 0 && first_row && row == 5'd4)
                      || (i == 2 && last_row && row == 5'd19)
                      || (j == 0 && first_col && col == 5'd4)
                      || (j == 3 && last_col && col == 5'd18);
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst)
      lp_valid <= 1'b0;
    else if (step)
      lp_valid <= 1'b1;
    else if (lp_ready)
      lp_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (step) begin
      lp_patch <= patch;
      lp_outside <= outside;
      lp_ctu_last <= ctu_last & area_end;
    end
  end

  assign busy = active;

endmodule
