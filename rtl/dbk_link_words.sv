// dbk link reader: the held area as link words, one a cycle.
// Rows are fetched through the window's row ports into a next-line register, in the cycles
// that the classifier streams leave the ports free, and move on to the line that the words
// are cut from. The next row is requested as soon as the next line is empty or moves on.
// The words leave through an output register with a skid entry, so that dbk_ready only
// enables registers.
module dbk_link_words (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             unit_active,

  input  logic             start,
  input  logic             first_row,
  input  logic             last_row,
  input  logic             first_col,
  input  logic             last_col,
  output logic             busy,
  output logic             words_held,

  output logic             luma_request,
  output logic [4:0]       luma_index,
  input  logic             luma_free,
  input  logic [20:0][9:0] luma_row,
  output logic             chroma_request,
  output logic             chroma_comp,
  output logic [3:0]       chroma_index,
  input  logic             chroma_free,
  input  logic [11:0][9:0] chroma_row,

  output logic             dbk_valid,
  output logic [39:0]      dbk_data,
  input  logic             dbk_ready
);

  // control registers, clocked while dbk_out is active
  logic state_clk;

  clock_gate u_state_gate (
    .clk_in(clk),
    .enable(unit_active | rst),
    .test_enable(test_mode),
    .clk_out(state_clk)
  );

  // row cursor: plane 0 luma, 1 Cb, 2 Cr, and the port index of the window row
  logic       load_active;
  logic [1:0] load_plane;
  logic [4:0] load_index;
  logic [4:0] load_last_index;
  logic       load_plane_end;
  logic       load_active_next;
  logic [1:0] load_plane_next;
  logic [4:0] load_index_next;
  logic       luma_open;
  logic       chroma_open;
  logic       room;
  logic       fetch;

  // fetch in flight, next line, line and word cursor
  logic             fetch_issued;
  logic             fetch_landing;
  logic             fetch_chroma;
  logic             next_valid;
  logic             next_chroma;
  logic             next_move;
  logic             line_valid;
  logic             line_chroma;
  logic [2:0]       word;
  logic [2:0]       last_word;
  logic             line_last;
  logic             push;
  logic             skid_valid;

  // edges of the area, copied at the start to keep the region flags off the fetch logic
  logic area_first_row;
  logic area_last_row;
  logic area_first_col;
  logic area_last_col;

  always_ff @(posedge state_clk) begin
    if (start) begin
      area_first_row <= first_row;
      area_last_row <= last_row;
      area_first_col <= first_col;
      area_last_col <= last_col;
    end
  end

  // Window rows are port index 1 and up, index 0 being the top ring.
  assign load_last_index = (load_plane == 2'd0) ? (area_last_row ? 5'd20 : 5'd16)
                                                : (area_last_row ? 5'd11 : 5'd8);
  assign load_plane_end = load_index == load_last_index;

  assign last_word = line_chroma ? ((area_last_col & ~area_first_col) ? 3'd2 : 3'd1)
                                 : 3'd3 + {2'b00, area_last_col} - {2'b00, area_first_col};
  assign push = line_valid & ~skid_valid;
  assign next_move = next_valid & (~line_valid | (~skid_valid & line_last));

  // The request goes to the far select registers of the row ports, so it is made from
  // registered flags only: luma_open and chroma_open say that the cursor has a row of
  // that plane and no fetch is in flight, and room that the next line will be free.
  assign room = ~next_valid | ~line_valid | (~skid_valid & line_last);
  assign luma_request = luma_open & room;
  assign chroma_request = chroma_open & room;
  assign fetch = ((luma_open & luma_free) | (chroma_open & chroma_free)) & room;

  assign luma_index = load_index;
  assign chroma_comp = load_plane[1];
  assign chroma_index = load_index[3:0];

  always_comb begin
    load_active_next = load_active;
    load_plane_next = load_plane;
    load_index_next = load_index;
    if (start) begin
      load_active_next = 1'b1;
      load_plane_next = 2'd0;
      load_index_next = first_row ? 5'd5 : 5'd1;
    end else if (fetch) begin
      if (!load_plane_end) begin
        load_index_next = load_index + 5'd1;
      end else begin
        load_index_next = area_first_row ? 5'd4 : 5'd1;
        load_plane_next = load_plane + 2'd1;
        load_active_next = load_plane != 2'd2;
      end
    end
  end

  always_ff @(posedge state_clk) begin
    if (rst) begin
      load_active <= 1'b0;
      load_plane <= 2'd0;
      load_index <= 5'd0;
      luma_open <= 1'b0;
      chroma_open <= 1'b0;
    end else begin
      load_active <= load_active_next;
      load_plane <= load_plane_next;
      load_index <= load_index_next;
      luma_open <= load_active_next & (load_plane_next == 2'd0) & ~fetch & ~fetch_issued;
      chroma_open <= load_active_next & (load_plane_next != 2'd0) & ~fetch & ~fetch_issued;
    end
  end

  // The port data is there in the second cycle after a granted request. The request
  // waits until the next line is empty or moves on, so the row always has room to land.
  always_ff @(posedge state_clk) begin
    if (rst) begin
      fetch_issued <= 1'b0;
      fetch_landing <= 1'b0;
      fetch_chroma <= 1'b0;
      next_valid <= 1'b0;
      next_chroma <= 1'b0;
    end else begin
      fetch_issued <= fetch;
      fetch_landing <= fetch_issued;
      if (fetch)
        fetch_chroma <= load_plane != 2'd0;
      if (fetch_landing) begin
        next_valid <= 1'b1;
        next_chroma <= fetch_chroma;
      end else if (next_move) begin
        next_valid <= 1'b0;
      end
    end
  end

  // The line gate needs the move decided a cycle ahead, so line_load repeats next_move from
  // the next values of the flags it reads.
  logic line_load;
  logic next_valid_next;
  logic line_valid_next;
  logic line_last_next;

  always_comb begin
    next_valid_next = next_valid;
    if (fetch_landing)
      next_valid_next = 1'b1;
    else if (next_move)
      next_valid_next = 1'b0;
    line_valid_next = line_valid;
    line_last_next = line_last;
    if (next_move) begin
      line_valid_next = 1'b1;
      line_last_next = 1'b0;
    end else if (push) begin
      line_valid_next = ~line_last;
      line_last_next = word + 3'd1 == last_word;
    end
  end

  // dbk_ready only picks between two outcomes worked out from flops: with the word taken
  // the skid entry empties, and with it held the skid entry fills on a push.
  logic skid_held_next;
  logic line_load_taken;
  logic line_load_held;

  assign skid_held_next = dbk_valid & (skid_valid | push);
  assign line_load_taken = next_valid_next & (~line_valid_next | line_last_next);
  assign line_load_held = next_valid_next & (~line_valid_next | (~skid_held_next & line_last_next));

  always_ff @(posedge state_clk) begin
    if (rst)
      line_load <= 1'b0;
    else
      line_load <= dbk_ready ? line_load_taken : line_load_held;
  end

  // line_last marks the line's last word. Every line has at least two words, so it is
  // clear on a new line.
  always_ff @(posedge state_clk) begin
    if (rst) begin
      line_valid <= 1'b0;
      line_chroma <= 1'b0;
      word <= 3'd0;
      line_last <= 1'b0;
    end else if (next_move) begin
      line_valid <= 1'b1;
      line_chroma <= next_chroma;
      word <= 3'd0;
      line_last <= 1'b0;
    end else if (push) begin
      line_valid <= ~line_last;
      word <= word + 3'd1;
      line_last <= word + 3'd1 == last_word;
    end
  end

  // next line and line
  logic             next_clk;
  logic             line_clk;
  logic [19:0][9:0] next_line;
  logic [19:0][9:0] line;

  clock_gate u_next_gate (
    .clk_in(clk),
    .enable(fetch_landing | rst),
    .test_enable(test_mode),
    .clk_out(next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (fetch_chroma)
      next_line <= {90'd0, chroma_row[11:1]};
    else
      next_line <= luma_row[20:1];
  end

  clock_gate u_line_gate (
    .clk_in(clk),
    .enable(line_load | rst),
    .test_enable(test_mode),
    .clk_out(line_clk)
  );

  always_ff @(posedge line_clk) begin
    line <= next_line;
  end

  // word of the cursor
  logic [2:0]      luma_group;
  logic [3:0]      chroma_start;
  logic [3:0]      chroma_last;
  logic [3:0][9:0] luma_word;
  logic [3:0][9:0] chroma_word;
  logic [39:0]     word_data;

  assign luma_group = word + {2'b00, area_first_col};
  assign chroma_start = (area_first_col ? 4'd3 : 4'd0) + {word[1:0], 2'b00};
  assign chroma_last = area_last_col ? 4'd10 : 4'd7;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      luma_word[s] = line[{luma_group, 2'b00} + 5'(s)];
      chroma_word[s] = '0;
      if (chroma_start + 4'(s) <= chroma_last)
        chroma_word[s] = line[chroma_start + 4'(s)];
    end
  end

  assign word_data = line_chroma ? chroma_word : luma_word;

  // output register and skid entry
  logic [39:0] skid_data;

  always_ff @(posedge state_clk) begin
    if (rst) begin
      dbk_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      dbk_valid <= dbk_ready ? skid_valid | push : dbk_valid | skid_valid | push;
      skid_valid <= dbk_ready ? 1'b0 : skid_held_next;
    end
  end

  always_ff @(posedge state_clk) begin
    if (push)
      skid_data <= word_data;
  end

  // The output word has its own gate, opened by the unit activity, so that it is closed in
  // idle. dbk_ready comes too late for a gate enable and only holds the word.
  logic output_clk;

  clock_gate u_output_gate (
    .clk_in(clk),
    .enable(unit_active | rst),
    .test_enable(test_mode),
    .clk_out(output_clk)
  );

  logic [39:0] fresh_data;
  logic [39:0] held_data;

  assign fresh_data = skid_valid ? skid_data : word_data;
  assign held_data = dbk_valid ? dbk_data : fresh_data;

  always_ff @(posedge output_clk) begin
    dbk_data <= dbk_ready ? fresh_data : held_data;
  end

  assign busy = load_active | fetch_issued | fetch_landing | next_valid | line_valid;
  assign words_held = dbk_valid | skid_valid;

endmodule
