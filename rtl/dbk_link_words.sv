// dbk link reader: the held area as link words, one a cycle.
// Rows come one at a time from the window's row ports into a line buffer, in the cycles
// that the classifier streams leave the ports free, and the words are cut from the line.
// The next row is loaded as the last word of a line goes out, so a free port costs no gap.
module dbk_link_words (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  input  logic             start,
  input  logic             first_row,
  input  logic             last_row,
  input  logic             first_col,
  input  logic             last_col,
  output logic             busy,

  output logic [4:0]       luma_index,
  input  logic             luma_free,
  input  logic [20:0][9:0] luma_row,
  output logic             chroma_comp,
  output logic [3:0]       chroma_index,
  input  logic             chroma_free,
  input  logic [11:0][9:0] chroma_row,

  output logic             dbk_valid,
  output logic [39:0]      dbk_data,
  input  logic             dbk_ready
);

  // row cursor: plane 0 luma, 1 Cb, 2 Cr, and the window row
  logic       load_active;
  logic [1:0] load_plane;
  logic [4:0] load_row;
  logic [4:0] load_last_row;
  logic       load_plane_end;
  logic       port_free;
  logic       load;

  // line buffer and word cursor
  logic             line_valid;
  logic             line_chroma;
  logic [2:0]       word;
  logic [2:0]       last_word;
  logic             line_end;
  logic             step;

  assign load_last_row = (load_plane == 2'd0) ? (last_row ? 5'd19 : 5'd15) : (last_row ? 5'd10 : 5'd7);
  assign load_plane_end = load_row == load_last_row;
  assign port_free = (load_plane == 2'd0) ? luma_free : chroma_free;

  assign last_word = line_chroma ? ((last_col & ~first_col) ? 3'd2 : 3'd1)
                                 : 3'd3 + {2'b00, last_col} - {2'b00, first_col};
  assign line_end = word == last_word;
  assign step = line_valid & (~dbk_valid | dbk_ready);
  assign load = load_active & port_free & (~line_valid | (step & line_end));

  // window rows are port index 1 and up, index 0 being the top ring
  assign luma_index = load_row + 5'd1;
  assign chroma_comp = load_plane[1];
  assign chroma_index = load_row[3:0] + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_active <= 1'b0;
      load_plane <= 2'd0;
      load_row <= 5'd0;
    end else if (start) begin
      load_active <= 1'b1;
      load_plane <= 2'd0;
      load_row <= first_row ? 5'd4 : 5'd0;
    end else if (load) begin
      if (!load_plane_end) begin
        load_row <= load_row + 5'd1;
      end else begin
        load_row <= first_row ? 5'd3 : 5'd0;
        load_plane <= load_plane + 2'd1;
        load_active <= load_plane != 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
      line_chroma <= 1'b0;
      word <= 3'd0;
    end else if (load) begin
      line_valid <= 1'b1;
      line_chroma <= load_plane != 2'd0;
      word <= 3'd0;
    end else if (step) begin
      line_valid <= ~line_end;
      word <= word + 3'd1;
    end
  end

  // line buffer
  logic             line_clk;
  logic [19:0][9:0] line;

  clock_gate u_line_gate (
    .clk_in(clk),
    .enable(load | rst),
    .test_enable(test_mode),
    .clk_out(line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (load_plane == 2'd0)
      line <= luma_row[20:1];
    else
      line <= {90'd0, chroma_row[11:1]};
  end

  // word of the cursor
  logic [2:0]      luma_group;
  logic [3:0]      chroma_start;
  logic [3:0]      chroma_last;
  logic [3:0][9:0] luma_word;
  logic [3:0][9:0] chroma_word;

  assign luma_group = word + {2'b00, first_col};
  assign chroma_start = (first_col ? 4'd3 : 4'd0) + {word[1:0], 2'b00};
  assign chroma_last = last_col ? 4'd10 : 4'd7;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      luma_word[s] = line[{luma_group, 2'b00} + 5'(s)];
      chroma_word[s] = '0;
      if (chroma_start + 4'(s) <= chroma_last)
        chroma_word[s] = line[chroma_start + 4'(s)];
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst)
      dbk_valid <= 1'b0;
    else if (step)
      dbk_valid <= 1'b1;
    else if (dbk_ready)
      dbk_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (step)
      dbk_data <= line_chroma ? chroma_word : luma_word;
  end

  assign busy = load_active | line_valid;

endmodule
