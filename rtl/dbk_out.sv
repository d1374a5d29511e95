// Output window of the deblocked area, its classifier rings, and the readers behind them.
// At area_copy the whole filtered window is copied, and the dbk link, the luma pair stream
// and the chroma item stream then read it each at its own pace. The left ring (window
// column -1) is kept per region row of the CTU from the left area's column 15. The top
// ring (row -1) is the previous area's row 15, or at the top of a CTU row it is read from
// the deblocked-row store, whose copy of the corner sample was overwritten (we take that
// one from the left ring). The window is free again once every reader and the store
// traffic have finished with it.
module dbk_out
  import hacksaw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,

  input  logic                   area_copy,
  input  logic [30:0]            window_copy,
  input  region_t                area_region,
  input  cfg_t                   area_cfg,
  output logic                   area_ready,
  input  logic [19:0][19:0][9:0] luma,
  input  logic [10:0][10:0][9:0] cb,
  input  logic [10:0][10:0][9:0] cr,

  output logic                   dbk_valid,
  output logic [39:0]            dbk_data,
  input  logic                   dbk_ready,

  output logic                   lp_valid,
  output logic [2:0][3:0][9:0]   lp_patch,
  output logic [2:0][3:0]        lp_outside,
  output logic                   lp_ctu_last,
  input  logic                   lp_ready,

  output logic                   cp_valid,
  output logic                   cp_comp,
  output logic [2:0][2:0][9:0]   cp_patch,
  output logic [2:0][2:0]        cp_outside,
  output logic                   cp_ctu_last,
  input  logic                   cp_ready,

  output logic [2:0]             dbk_row_ce,
  output logic [2:0]             dbk_row_we,
  output logic [2:0][7:0]        dbk_row_addr,
  output logic [2:0][127:0]      dbk_row_wd,
  input  logic [2:0][127:0]      dbk_row_rd,

  input  logic                   sig_req_valid,
  input  logic                   sig_req_write,
  input  logic [5:0]             sig_req_cx,
  input  logic [63:0]            sig_req_data,
  output logic                   sig_req_ready,
  output logic                   sig_rsp_valid,
  output logic [63:0]            sig_rsp_data
);

  logic unit_active;
  logic control_clk;
  logic area_clk;
  logic ring_write;

  logic link_busy;
  logic link_words_held;
  logic luma_busy;
  logic chroma_busy;
  logic port_busy;
  logic sig_busy;

  // area state
  region_t    region;
  logic       held;
  logic       area_start;
  logic       luma_pending;
  logic       chroma_pending;
  logic       luma_ring_ok;
  logic       chroma_ring_ok;
  logic [6:0] col_third;
  logic [1:0] col_phase;

  logic       luma_start;
  logic       chroma_start;
  logic       luma_ring_done;
  logic       chroma_ring_done;
  logic       ring_read;
  logic [3:0] digit_sum;
  logic [15:0] third_product;

  // The store words of region column x > 0 start at 4t + p + 1 (luma) and 2t + (p != 0)
  // (chroma), with t = (x - 1) / 3 and p = (x - 1) mod 3, so they need no adder. t is
  // floor(171(x - 1) / 512), exact below 256, and p follows from x mod 3, which is the
  // sum of the base-4 digits of x taken mod 3.
  logic [1:0] x_mod3;

  assign digit_sum = {2'b00, area_region.x[1:0]} + {2'b00, area_region.x[3:2]}
                   + {2'b00, area_region.x[5:4]} + {2'b00, area_region.x[7:6]};
  assign x_mod3 = 2'(digit_sum % 4'd3);
  assign third_product = ({8'd0, area_region.x} << 7) + ({8'd0, area_region.x} << 5)
                       + ({8'd0, area_region.x} << 3) + ({8'd0, area_region.x} << 1)
                       + {8'd0, area_region.x} - 16'd171;
  assign ring_read = area_region.ctu_top & ~area_region.first_row;

  // The offset of the area in its first store word is kept one-hot: luma -4, 0, 4, 8 and
  // chroma -3, 1, 5, 9, the negative ones for column 0. It selects the store data.
  logic [1:0] next_phase;
  logic [3:0] luma_shift;
  logic [3:0] chroma_shift;

  assign next_phase = (x_mod3 == 2'd0) ? 2'd2 : x_mod3 - 2'd1;

  // The store port takes its own copies of the read and write decisions, to keep the
  // region flags off its SRAM paths.
  logic port_read;
  logic port_write;

  // Registers loaded by the copy. Their gate opens only on a copy or a reset, so they take
  // no load condition of their own, which keeps area_copy off their multiplexers.
  clock_gate u_area_gate (
    .clk_in(clk),
    .enable(area_copy | rst),
    .test_enable(test_mode),
    .clk_out(area_clk)
  );

  always_ff @(posedge area_clk) begin
    port_read <= ring_read;
    port_write <= area_region.ctu_bottom & ~area_region.last_row;
  end

  always_ff @(posedge area_clk) begin
    region <= area_region;
    col_third <= third_product[15:9];
    col_phase <= next_phase;
    if (area_region.first_col) begin
      luma_shift <= 4'b0001;
      chroma_shift <= 4'b0001;
    end else begin
      luma_shift <= {next_phase == 2'd2, next_phase == 2'd1, next_phase == 2'd0, 1'b0};
      chroma_shift <= {next_phase == 2'd2, next_phase == 2'd0, next_phase == 2'd1, 1'b0};
    end
  end

  // Unit activity, worked out one cycle ahead so that every gate enable below comes from
  // flops. A copy and a signature request are seen in their own cycle by the gates that
  // take them. unit_active runs on the free-running clock because it must see both.
  always_ff @(posedge clk) begin
    unit_active <= rst | ~area_ready | area_copy | area_start | luma_pending | chroma_pending
                 | link_busy | luma_busy | chroma_busy | port_busy
                 | link_words_held | lp_valid | cp_valid | sig_req_valid | sig_busy;
  end

  clock_gate u_control_gate (
    .clk_in(clk),
    .enable(unit_active | area_copy | rst),
    .test_enable(test_mode),
    .clk_out(control_clk)
  );

  // The stream starts are registered from the next pending and ring flags, because they
  // open the stream buffer gates. The gates take copies of their own, kept apart from the
  // starts that load the stream buffers.
  logic luma_pending_next;
  logic chroma_pending_next;
  logic luma_ring_ok_next;
  logic chroma_ring_ok_next;

  always_comb begin
    luma_pending_next = luma_pending;
    if (area_copy)
      luma_pending_next = 1'b1;
    else if (luma_start)
      luma_pending_next = 1'b0;

    chroma_pending_next = chroma_pending;
    if (area_copy)
      chroma_pending_next = 1'b1;
    else if (chroma_start)
      chroma_pending_next = 1'b0;

    luma_ring_ok_next = luma_ring_ok;
    if (area_copy)
      luma_ring_ok_next = ~ring_read;
    else if (luma_ring_done)
      luma_ring_ok_next = 1'b1;

    chroma_ring_ok_next = chroma_ring_ok;
    if (area_copy)
      chroma_ring_ok_next = ~ring_read;
    else if (chroma_ring_done)
      chroma_ring_ok_next = 1'b1;
  end

  logic luma_start_open;
  logic chroma_start_open;

  (* keep *)
  always_ff @(posedge control_clk) begin
    if (rst)
      luma_start <= 1'b0;
    else
      luma_start <= luma_pending_next & luma_ring_ok_next;
  end

  (* keep *)
  always_ff @(posedge control_clk) begin
    if (rst)
      luma_start_open <= 1'b0;
    else
      luma_start_open <= luma_pending_next & luma_ring_ok_next;
  end

  (* keep *)
  always_ff @(posedge control_clk) begin
    if (rst)
      chroma_start <= 1'b0;
    else
      chroma_start <= chroma_pending_next & chroma_ring_ok_next;
  end

  (* keep *)
  always_ff @(posedge control_clk) begin
    if (rst)
      chroma_start_open <= 1'b0;
    else
      chroma_start_open <= chroma_pending_next & chroma_ring_ok_next;
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      held <= 1'b0;
      area_start <= 1'b0;
      luma_pending <= 1'b0;
      chroma_pending <= 1'b0;
      luma_ring_ok <= 1'b0;
      chroma_ring_ok <= 1'b0;
    end else begin
      area_start <= area_copy;
      if (area_copy)
        held <= 1'b1;

      luma_pending <= luma_pending_next;
      chroma_pending <= chroma_pending_next;
      luma_ring_ok <= luma_ring_ok_next;
      chroma_ring_ok <= chroma_ring_ok_next;
    end
  end

  // The ready is registered, so it comes a cycle after the last reader lets go.
  logic area_free;

  assign area_free = ~(area_copy | area_start | luma_pending | chroma_pending
                       | link_busy | luma_busy | chroma_busy | port_busy);

  always_ff @(posedge control_clk) begin
    if (rst)
      area_ready <= 1'b0;
    else
      area_ready <= area_free;
  end

  // Ring save. The rings take the finished area's row 15 and column 15 in the first cycle
  // of area_ready rather than at the next copy, so that their gate enables come from a flop
  // instead of the area_copy input. The window holds still until the next copy, and that
  // copy lands at the same edge at the earliest, so the saved samples are the same.
  // ring_save loads the top ring multiplexers and ring_open drives the ring gates only.
  // Synthesis merges equal flops unless each has keep.
  logic ring_save;
  logic ring_open;

  (* keep *)
  always_ff @(posedge control_clk) begin
    if (rst)
      ring_save <= 1'b0;
    else
      ring_save <= area_free & ~area_ready;
  end

  (* keep *)
  always_ff @(posedge control_clk) begin
    if (rst)
      ring_open <= 1'b0;
    else
      ring_open <= area_free & ~area_ready;
  end

  // output window, one gate per row. Each row gate opens on its own enable flop in
  // region_control (window_copy, luma rows first, then chroma rows), which holds area_copy
  // ORed with region_control's reset, one edge after this unit's. The window registers
  // have no reset, so the gates open during reset from its second edge, and once more
  // after it, which loads the window only while no area is in it.
  logic [19:0][19:0][9:0] window_luma;
  logic [10:0][10:0][9:0] window_cb;
  logic [10:0][10:0][9:0] window_cr;

  for (genvar r = 0; r < 20; r++) begin : g_luma_row
    logic row_clk;

    clock_gate u_row_gate (
      .clk_in(clk),
      .enable(window_copy[r]),
      .test_enable(test_mode),
      .clk_out(row_clk)
    );

    logic [19:0][9:0] row_samples;

    always_ff @(posedge row_clk) begin
      row_samples <= luma[r];
    end

    assign window_luma[r] = row_samples;
  end

  for (genvar r = 0; r < 11; r++) begin : g_chroma_row
    logic row_clk;

    clock_gate u_row_gate (
      .clk_in(clk),
      .enable(window_copy[20 + r]),
      .test_enable(test_mode),
      .clk_out(row_clk)
    );

    logic [10:0][9:0] cb_samples;
    logic [10:0][9:0] cr_samples;

    always_ff @(posedge row_clk) begin
      cb_samples <= cb[r];
      cr_samples <= cr[r];
    end

    assign window_cb[r] = cb_samples;
    assign window_cr[r] = cr_samples;
  end

  // top ring
  logic                top_clk;
  logic                top_enable;
  logic [19:0][9:0]    top_luma;
  logic [10:0][9:0]    top_cb;
  logic [10:0][9:0]    top_cr;
  logic [19:0]         top_luma_en;
  logic [19:0][9:0]    top_luma_value;
  logic [10:0]         top_cb_en;
  logic [10:0][9:0]    top_cb_value;
  logic [10:0]         top_cr_en;
  logic [10:0][9:0]    top_cr_value;

  // The ring save always moves row 15 into the ring. A top area replaces it with the store
  // words once it has been copied.
  assign top_enable = ring_open | ring_write | rst;

  clock_gate u_top_gate (
    .clk_in(clk),
    .enable(top_enable),
    .test_enable(test_mode),
    .clk_out(top_clk)
  );

  always_ff @(posedge top_clk) begin
    for (int c = 0; c < 20; c++) begin
      if (ring_save)
        top_luma[c] <= window_luma[15][c];
      else if (top_luma_en[c])
        top_luma[c] <= top_luma_value[c];
    end
    for (int c = 0; c < 11; c++) begin
      if (ring_save)
        top_cb[c] <= window_cb[7][c];
      else if (top_cb_en[c])
        top_cb[c] <= top_cb_value[c];
      if (ring_save)
        top_cr[c] <= window_cr[7][c];
      else if (top_cr_en[c])
        top_cr[c] <= top_cr_value[c];
    end
  end

  // Left ring of each region row: rows -1 to 19 (chroma -1 to 10) of the area's column 15
  // (chroma 7), saved by the ring save after the area. Row -1 is that area's top ring.
  logic [3:0]            left_due;
  logic [3:0][20:0][9:0] left_luma;
  logic [3:0][11:0][9:0] left_cb;
  logic [3:0][11:0][9:0] left_cr;

  for (genvar q = 0; q < 4; q++) begin : g_left_ring
    logic left_clk;
    logic left_enable;

    assign left_enable = (ring_open & left_due[q]) | rst;

    clock_gate u_left_gate (
      .clk_in(clk),
      .enable(left_enable),
      .test_enable(test_mode),
      .clk_out(left_clk)
    );

    logic [20:0][9:0] luma_samples;
    logic [11:0][9:0] cb_samples;
    logic [11:0][9:0] cr_samples;

    always_ff @(posedge left_clk) begin
      luma_samples[0] <= top_luma[15];
      cb_samples[0] <= top_cb[7];
      cr_samples[0] <= top_cr[7];
      for (int r = 0; r < 20; r++)
        luma_samples[r + 1] <= window_luma[r][15];
      for (int r = 0; r < 11; r++) begin
        cb_samples[r + 1] <= window_cb[r][7];
        cr_samples[r + 1] <= window_cr[r][7];
      end
    end

    assign left_luma[q] = luma_samples;
    assign left_cb[q] = cb_samples;
    assign left_cr[q] = cr_samples;
  end

  // Window rows extended by the rings: index 0 is row -1, index r + 1 window row r, and
  // sample 0 of each row is column -1. Rows past the window only ever lie below the
  // picture and read as zero.
  logic [20:0][9:0]       left_luma_now;
  logic [11:0][9:0]       left_cb_now;
  logic [11:0][9:0]       left_cr_now;
  logic [21:0][20:0][9:0] luma_ext;
  logic [12:0][11:0][9:0] cb_ext;
  logic [12:0][11:0][9:0] cr_ext;

  // Ring of the area's region row, selected by one-hot copies of q. left_due is the copy for
  // the left ring gates. Until the first copy after a reset it is clear, so that the first
  // ring save leaves the left rings alone.
  (* keep *)
  always_ff @(posedge area_clk) begin
    if (rst) begin
      left_due <= '0;
    end else begin
      for (int q = 0; q < 4; q++)
        left_due[q] <= area_region.q == 2'(q);
    end
  end

  // The select reaches several hundred multiplexer bits of the half rows, so every group of
  // four ring rows takes its own copy. keep stops synthesis from merging the copies again.
  for (genvar g = 0; g < 5; g++) begin : g_luma_ring
    logic [3:0] select;

    (* keep *)
    always_ff @(posedge area_clk) begin
      if (rst) begin
        select <= '0;
      end else begin
        for (int q = 0; q < 4; q++)
          select[q] <= area_region.q == 2'(q);
      end
    end

    for (genvar r = 4 * g; r < ((g == 4) ? 21 : 4 * g + 4); r++) begin : g_row
      assign left_luma_now[r] = ({10{select[0]}} & left_luma[0][r]) | ({10{select[1]}} & left_luma[1][r])
                              | ({10{select[2]}} & left_luma[2][r]) | ({10{select[3]}} & left_luma[3][r]);
    end
  end

  for (genvar g = 0; g < 3; g++) begin : g_chroma_ring
    logic [3:0] cb_select;
    logic [3:0] cr_select;

    (* keep *)
    always_ff @(posedge area_clk) begin
      if (rst) begin
        cb_select <= '0;
      end else begin
        for (int q = 0; q < 4; q++)
          cb_select[q] <= area_region.q == 2'(q);
      end
    end

    (* keep *)
    always_ff @(posedge area_clk) begin
      if (rst) begin
        cr_select <= '0;
      end else begin
        for (int q = 0; q < 4; q++)
          cr_select[q] <= area_region.q == 2'(q);
      end
    end

    for (genvar r = 4 * g; r < 4 * g + 4; r++) begin : g_row
      assign left_cb_now[r] = ({10{cb_select[0]}} & left_cb[0][r]) | ({10{cb_select[1]}} & left_cb[1][r])
                            | ({10{cb_select[2]}} & left_cb[2][r]) | ({10{cb_select[3]}} & left_cb[3][r]);
      assign left_cr_now[r] = ({10{cr_select[0]}} & left_cr[0][r]) | ({10{cr_select[1]}} & left_cr[1][r])
                            | ({10{cr_select[2]}} & left_cr[2][r]) | ({10{cr_select[3]}} & left_cr[3][r]);
    end
  end

  always_comb begin
    luma_ext[0] = {top_luma, left_luma_now[0]};
    for (int r = 0; r < 20; r++)
      luma_ext[r + 1] = {window_luma[r], left_luma_now[r + 1]};
    luma_ext[21] = '0;
    cb_ext[0] = {top_cb, left_cb_now[0]};
    cr_ext[0] = {top_cr, left_cr_now[0]};
    for (int r = 0; r < 11; r++) begin
      cb_ext[r + 1] = {window_cb[r], left_cb_now[r + 1]};
      cr_ext[r + 1] = {window_cr[r], left_cr_now[r + 1]};
    end
    cb_ext[12] = '0;
    cr_ext[12] = '0;
  end

  // first three rows of each plane, one row above the area's first
  logic [2:0][20:0][9:0] luma_start_rows;
  logic [2:0][11:0][9:0] cb_start_rows;
  logic [2:0][11:0][9:0] cr_start_rows;

  // The row choice takes kept copies of first_row, loaded with region, one for each
  // seven luma columns of a row and one for each chroma row, because the single flop
  // drove 1,350 multiplexer bits. Each copy sits in a generate block of its own, since
  // synthesis merges equal bits of a kept vector.
  logic [2:0][2:0] luma_first_row;
  logic [2:0]      cb_first_row;
  logic [2:0]      cr_first_row;

  for (genvar g = 0; g < 15; g++) begin : g_first_row_copy
    (* keep *) logic first_row_copy;

    (* keep *) always_ff @(posedge area_clk) begin
      first_row_copy <= area_region.first_row;
    end

    if (g < 9) begin : g_luma
      assign luma_first_row[g / 3][g % 3] = first_row_copy;
    end else if (g < 12) begin : g_cb
      assign cb_first_row[g - 9] = first_row_copy;
    end else begin : g_cr
      assign cr_first_row[g - 12] = first_row_copy;
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int c = 0; c < 21; c++) begin
        luma_start_rows[i][c] = luma_first_row[i][c / 7] ? luma_ext[i + 4][c] : luma_ext[i][c];
      end
      cb_start_rows[i] = cb_first_row[i] ? cb_ext[i + 3] : cb_ext[i];
      cr_start_rows[i] = cr_first_row[i] ? cr_ext[i + 3] : cr_ext[i];
    end
  end

  // One row port per plane, shared by the dbk link and a classifier stream, which wins.
  // The rows span most of the unit, so the port is two register stages deep: the grant
  // is registered as a one-hot row select, each half of the window is reduced to one row
  // in a register, and the two halves are combined as the reader takes the row. A row
  // requested in one cycle reaches its reader at the end of the second cycle after it.
  logic             luma_stream_request;
  logic [4:0]       luma_stream_index;
  logic             luma_link_request;
  logic [4:0]       luma_link_index;
  logic             luma_fetch;
  logic [20:0][9:0] luma_port_row;
  logic             chroma_stream_request;
  logic             chroma_stream_comp;
  logic [3:0]       chroma_stream_index;
  logic             chroma_link_request;
  logic             chroma_link_comp;
  logic [3:0]       chroma_link_index;
  logic [11:1]      cb_select;
  logic [11:1]      cr_select;
  logic             chroma_fetch;
  logic [11:0][9:0] chroma_port_row;

  always_ff @(posedge control_clk) begin
    if (chroma_stream_request | chroma_link_request) begin
      for (int r = 1; r <= 11; r++) begin
        if (chroma_stream_request) begin
          cb_select[r] <= ~chroma_stream_comp & (chroma_stream_index == 4'(r));
          cr_select[r] <= chroma_stream_comp & (chroma_stream_index == 4'(r));
        end else begin
          cb_select[r] <= ~chroma_link_comp & (chroma_link_index == 4'(r));
          cr_select[r] <= chroma_link_comp & (chroma_link_index == 4'(r));
        end
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      luma_fetch <= 1'b0;
      chroma_fetch <= 1'b0;
    end else begin
      luma_fetch <= luma_stream_request | luma_link_request;
      chroma_fetch <= chroma_stream_request | chroma_link_request;
    end
  end

  // half rows, one gate per plane
  logic                  luma_half_clk;
  logic                  chroma_half_clk;
  logic [1:0][20:0][9:0] luma_half;
  logic [1:0][11:0][9:0] chroma_half;

  clock_gate u_luma_half_gate (
    .clk_in(clk),
    .enable(luma_fetch | rst),
    .test_enable(test_mode),
    .clk_out(luma_half_clk)
  );

  clock_gate u_chroma_half_gate (
    .clk_in(clk),
    .enable(chroma_fetch | rst),
    .test_enable(test_mode),
    .clk_out(chroma_half_clk)
  );

  // The selects are one-hot, so the halves are AND-OR trees. Rows past the window select
  // nothing and read as zero.
  logic [1:0][20:0][9:0] luma_half_next;
  logic [1:0][11:0][9:0] chroma_half_next;

  // A luma row select reaches 210 multiplexer bits, so every group of seven columns
  // takes its own copy of the selects.
  for (genvar g = 0; g < 3; g++) begin : g_luma_port
    logic [20:1]          select;
    logic [1:0][6:0][9:0] half_next;

    (* keep *)
    always_ff @(posedge control_clk) begin
      if (luma_stream_request | luma_link_request) begin
        for (int r = 1; r <= 20; r++) begin
          if (luma_stream_request)
            select[r] <= luma_stream_index == 5'(r);
          else
            select[r] <= luma_link_index == 5'(r);
        end
      end
    end

    always_comb begin
      half_next = '0;
      for (int r = 1; r <= 10; r++) begin
        half_next[0] = half_next[0] | ({70{select[r]}} & luma_ext[r][7 * g +: 7]);
        half_next[1] = half_next[1] | ({70{select[r + 10]}} & luma_ext[r + 10][7 * g +: 7]);
      end
    end

    assign luma_half_next[0][7 * g +: 7] = half_next[0];
    assign luma_half_next[1][7 * g +: 7] = half_next[1];
  end

  always_comb begin
    chroma_half_next = '0;
    for (int r = 1; r <= 11; r++) begin
      chroma_half_next[0] = chroma_half_next[0] | ({120{cb_select[r]}} & cb_ext[r]);
      chroma_half_next[1] = chroma_half_next[1] | ({120{cr_select[r]}} & cr_ext[r]);
    end
  end

  always_ff @(posedge luma_half_clk) begin
    luma_half <= luma_half_next;
  end

  always_ff @(posedge chroma_half_clk) begin
    chroma_half <= chroma_half_next;
  end

  assign luma_port_row = luma_half[0] | luma_half[1];
  assign chroma_port_row = chroma_half[0] | chroma_half[1];

  // readers
  dbk_link_words u_link (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .unit_active(unit_active),
    .start(area_start),
    .first_row(region.first_row),
    .last_row(region.last_row),
    .first_col(region.first_col),
    .last_col(region.last_col),
    .busy(link_busy),
    .words_held(link_words_held),
    .luma_request(luma_link_request),
    .luma_index(luma_link_index),
    .luma_free(~luma_stream_request),
    .luma_row(luma_port_row),
    .chroma_request(chroma_link_request),
    .chroma_comp(chroma_link_comp),
    .chroma_index(chroma_link_index),
    .chroma_free(~chroma_stream_request),
    .chroma_row(chroma_port_row),
    .dbk_valid(dbk_valid),
    .dbk_data(dbk_data),
    .dbk_ready(dbk_ready)
  );

  luma_pair_stream u_luma_stream (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .unit_active(unit_active),
    .start(luma_start),
    .start_open(luma_start_open),
    .first_row(region.first_row),
    .last_row(region.last_row),
    .first_col(region.first_col),
    .last_col(region.last_col),
    .ctu_last(region.ctu_last),
    .start_rows(luma_start_rows),
    .busy(luma_busy),
    .port_request(luma_stream_request),
    .port_index(luma_stream_index),
    .port_row(luma_port_row),
    .lp_valid(lp_valid),
    .lp_patch(lp_patch),
    .lp_outside(lp_outside),
    .lp_ctu_last(lp_ctu_last),
    .lp_ready(lp_ready)
  );

  chroma_item_stream u_chroma_stream (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .unit_active(unit_active),
    .start(chroma_start),
    .start_open(chroma_start_open),
    .first_row(region.first_row),
    .last_row(region.last_row),
    .first_col(region.first_col),
    .last_col(region.last_col),
    .ctu_last(region.ctu_last),
    .start_rows_cb(cb_start_rows),
    .start_rows_cr(cr_start_rows),
    .busy(chroma_busy),
    .port_request(chroma_stream_request),
    .port_comp(chroma_stream_comp),
    .port_index(chroma_stream_index),
    .port_row(chroma_port_row),
    .cp_valid(cp_valid),
    .cp_comp(cp_comp),
    .cp_patch(cp_patch),
    .cp_outside(cp_outside),
    .cp_ctu_last(cp_ctu_last),
    .cp_ready(cp_ready)
  );

  // deblocked-row store and signatures
  dbk_row_port u_row_port (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .unit_active(unit_active),
    .start(area_start),
    .do_read(port_read),
    .do_write(port_write),
    .first_col(region.first_col),
    .last_col(region.last_col),
    .col_third(col_third),
    .col_phase(col_phase),
    .luma_shift(luma_shift),
    .chroma_shift(chroma_shift),
    .luma_row(window_luma[15]),
    .cb_row(window_cb[7]),
    .cr_row(window_cr[7]),
    .busy(port_busy),
    .top_luma_en(top_luma_en),
    .top_luma_value(top_luma_value),
    .top_cb_en(top_cb_en),
    .top_cb_value(top_cb_value),
    .top_cr_en(top_cr_en),
    .top_cr_value(top_cr_value),
    .ring_write(ring_write),
    .luma_ring_done(luma_ring_done),
    .chroma_ring_done(chroma_ring_done),
    .dbk_row_ce(dbk_row_ce),
    .dbk_row_we(dbk_row_we),
    .dbk_row_addr(dbk_row_addr),
    .dbk_row_wd(dbk_row_wd),
    .dbk_row_rd(dbk_row_rd),
    .sig_req_valid(sig_req_valid),
    .sig_req_write(sig_req_write),
    .sig_req_cx(sig_req_cx),
    .sig_req_data(sig_req_data),
    .sig_req_ready(sig_req_ready),
    .sig_busy(sig_busy),
    .sig_rsp_valid(sig_rsp_valid),
    .sig_rsp_data(sig_rsp_data)
  );

endmodule
