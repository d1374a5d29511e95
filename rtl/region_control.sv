// Front-end control: walks the regions in slot order and loads the filter window.
// While one region is filtered and handed to dbk_out, the next one collects its rec
// and side words. One sequencer makes every row SRAM access: after filter_done it
// stores the filtered region's strip and, at the bottom of a CTU row, its pre-filter
// rows, and then loads the next region's top rows and strip into the window.
module region_control
  import hacksaw_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rst_next,
  input  logic                    test_mode,

  // input streams
  input  logic                    rec_s_valid,
  input  logic [39:0]             rec_s_data,
  output logic                    rec_s_ready,
  input  logic                    rec_pin_valid,
  input  logic                    side_s_valid,
  input  logic [31:0]             side_s_data,
  output logic                    side_s_ready,
  output logic                    links_open,
  input  logic                    sweep_busy,

  // picture settings
  output logic                    take_req,
  input  logic                    take_ack,
  input  cfg_t                    cfg,
  input  logic                    cfg_valid,

  // window loading
  output logic                    rec_we,
  output logic [6:0]              rec_index,
  output logic [39:0]             rec_data,
  output logic                    strip_we,
  output logic [3:0]              strip_index,
  output logic [119:0]            strip_data,
  output logic                    top_we,
  output logic [1:0]              top_plane,
  output logic [1:0]              top_row,
  output logic [199:0]            top_data,
  output logic                    shift_up,
  input  logic [19:0][19:0][9:0]  luma,
  input  logic [10:0][10:0][9:0]  cb,
  input  logic [10:0][10:0][9:0]  cr,

  // filter
  output logic                    filter_start,
  output region_t                 filter_region,
  output cfg_t                    filter_cfg,
  output side_blocks_t            filter_side,
  input  logic                    filter_done,

  // output window
  input  logic                    area_ready,
  output logic                    area_copy,
  output logic [30:0]             window_copy,
  output region_t                 area_region,
  output cfg_t                    area_cfg,

  // descriptors
  output logic                    area_desc_valid,
  output area_desc_t              area_desc,
  input  logic                    area_desc_ready,
  output logic                    ctu_desc_valid,
  output ctu_desc_t               ctu_desc,
  input  logic                    ctu_desc_ready,

  // pre-filter row SRAMs
  output logic [8:0]              pre_ce,
  output logic [8:0]              pre_we,
  output logic [8:0][7:0]         pre_addr,
  output logic [8:0][127:0]       pre_wd,
  input  logic [8:0][127:0]       pre_rd
);

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_STRIP_OUT,
    SEQ_ROWS_OUT,
    SEQ_CORNER,
    SEQ_ROW_COPY,
    SEQ_STRIP_IN,
    SEQ_TOP_IN
  } seq_phase_t;

  // state on the root clock
  logic        links_open_q;
  logic        next_first;
  logic        take_wait;
  logic        take_done;
  logic [7:0]  walk_x;
  logic [8:0]  walk_y;
  logic [9:0]  walk_luma_word;
  logic [3:0]  walk_luma_offset;
  logic [8:0]  walk_chroma_word;
  logic [3:0]  walk_chroma_offset;

  logic        load_valid;
  region_t     load_region;
  cfg_t        load_cfg;
  logic [9:0]  load_luma_word;
  logic [3:0]  load_luma_offset;
  logic [8:0]  load_chroma_word;
  logic [3:0]  load_chroma_offset;
  logic [6:0]  rec_count;
  logic [2:0]  side_count;
  logic        load_req;
  logic        load_busy;
  logic        fire_armed;

  logic        filtering;
  logic        copy_pending;
  logic        store_req;
  logic        store_busy;
  logic [9:0]  work_luma_word;
  logic [3:0]  work_luma_offset;
  logic [8:0]  work_chroma_word;
  logic [3:0]  work_chroma_offset;

  seq_phase_t  seq_phase;
  logic [3:0]  seq_index;
  logic [1:0]  seq_word;

  // sequencer pipeline: B reads the window and forms the address, W forms the write
  // word, C is the SRAM cycle, M has read data, R the read word
  logic        b_valid;
  seq_phase_t  b_phase;
  logic [3:0]  b_index;
  logic [10:0] b_strip_hot;
  logic [9:0]  b_row_hot;
  logic [9:0]  b_row_low_hot;
  logic [9:0]  b_row_high_hot;
  logic [9:0]  b_row_select_hot;
  logic [9:0]  b_keep_hot;
  logic [6:0]  b_corner_hot;
  logic        b_capture;
  logic [1:0]  b_word;
  logic [2:0]  b_word_hot;
  logic        b_access;
  logic        b_row_last;
  logic [10:0] b_word_index;
  logic [1:0]  b_strip_q;
  logic        w_valid;
  seq_phase_t  w_phase;
  logic [3:0]  w_index;
  logic [1:0]  w_word;
  logic        w_row_last;
  logic        w_access;
  logic        w_write;
  logic        w_store;
  logic        w_copy_gate;
  logic [8:0]  w_sram_hot;
  logic [7:0]  w_addr;
  logic        w_copy;
  logic [6:0]  w_corner_hot;
  logic        c_read;
  seq_phase_t  c_phase;
  logic [3:0]  c_index;
  logic [1:0]  c_word;
  logic        c_row_last;
  logic        m_read;
  seq_phase_t  m_phase;
  logic [3:0]  m_index;
  logic [1:0]  m_word;
  logic        m_row_last;
  logic        m_corner;
  logic [8:0]  m_hot;
  logic        r_valid;
  seq_phase_t  r_phase;
  logic        r_place;
  logic [1:0]  r_above_capture;
  logic        r_above_open;
  logic        r_row_last;
  logic [127:0] read_word;
  logic [69:0] corner_word;

  // Root gate. The activity of each cycle is registered and keeps the gate open in
  // the next one. Idle state does not change when clocked, so activity can only start
  // from a rec word on the link (a picture boundary). A rec word reaches the core stage
  // of the link at the earliest one cycle after it is held in the pin stage, so
  // root_wake, registered from the pin stage, opens the gate for the first word without
  // a path from the link into the gate enable. Between two regions of a picture the
  // next start is pending, which counts as activity, so the gate never closes with a
  // start due.
  logic root_active;
  logic root_wake;
  logic root_enable;
  logic root_clock;
  logic pipe_busy;
  logic unit_busy;

  assign pipe_busy = b_valid | w_valid | c_read | m_read | r_valid | top_we | strip_we;

  assign unit_busy = !links_open_q | rec_s_valid | side_s_valid | take_wait | take_done |
                     load_valid | (!next_first && !load_valid) | filtering | copy_pending | area_copy |
                     store_req | store_busy | load_busy | pipe_busy | (|pre_ce) | area_desc_valid |
                     ctu_desc_valid;

  always_ff @(posedge clk) begin
    root_active <= rst | unit_busy;
    root_wake <= rec_pin_valid;
  end

  (* keep *) logic root_rst;

  (* keep *) always_ff @(posedge clk) begin
    root_rst <= rst_next;
  end

  assign root_enable = root_active | root_wake | root_rst;

  clock_gate u_root_gate (
    .clk_in      (clk),
    .enable      (root_enable),
    .test_enable (test_mode),
    .clk_out     (root_clock)
  );

  // links stay closed until the sweep has ended and a configuration is in
  always_ff @(posedge root_clock) begin
    if (rst)
      links_open_q <= 1'b0;
    else if (cfg_valid && !sweep_busy)
      links_open_q <= 1'b1;
  end

  assign links_open = links_open_q;

  // next region of the slot order
  logic [7:0] width;
  logic [8:0] height;
  logic       walk_last_col;
  logic       walk_last_row;
  logic [1:0] walk_q;
  logic       walk_ctu_bottom;
  region_t    walk_region;
  area_desc_t walk_area;

  // The shadow settings change only at take_ack, which comes after the picture's last
  // region has started loading, so they serve the walker. The loading region keeps
  // its own copy for the filter, because the next picture may be taken before it
  // starts filtering.
  assign width = cfg.width;
  assign height = cfg.height;

  // The shadow settings sit by the register bank, across the die, so the walker
  // compares with local copies of the last column and row. These follow the settings
  // one cycle late, and the walker reads them at the earliest in the cycle after
  // take_ack. They stay on the ungated clock because the first take after a reset can
  // come while the root gate is closed.
  logic [7:0] width_last;
  logic [8:0] height_last;

  always_ff @(posedge clk) begin
    width_last <= width - 8'd1;
    height_last <= height - 9'd1;
  end

  assign walk_last_col = walk_x == width_last;
  assign walk_last_row = walk_y == height_last;
  assign walk_q = walk_y[1:0];
  assign walk_ctu_bottom = walk_q == 2'd3 || walk_last_row;

  always_comb begin
    walk_region.x = walk_x;
    walk_region.y = walk_y;
    walk_region.q = walk_q;
    walk_region.cx = {2'b00, walk_x[7:2]};
    walk_region.cy = {1'b0, walk_y[8:2]};
    walk_region.first_col = walk_x == 8'd0;
    walk_region.first_row = walk_y == 9'd0;
    walk_region.last_col = walk_last_col;
    walk_region.last_row = walk_last_row;
    walk_region.ctu_top = walk_q == 2'd0;
    walk_region.ctu_bottom = walk_ctu_bottom;
    walk_region.ctu_first = walk_q == 2'd0 && walk_x[1:0] == 2'd0;
    walk_region.ctu_last = walk_ctu_bottom && (walk_x[1:0] == 2'd3 || walk_last_col);
    walk_region.pic_first = walk_x == 8'd0 && walk_y == 9'd0;
    walk_region.pic_last = walk_last_col && walk_last_row;
  end

  // area geometry
  always_comb begin
    walk_area.luma_rows = 5'd16;
    walk_area.luma_width = 5'd16;
    walk_area.chroma_rows = 4'd8;
    walk_area.chroma_width = 4'd8;
    if (walk_region.first_row) begin
      walk_area.luma_rows = walk_area.luma_rows - 5'd4;
      walk_area.chroma_rows = walk_area.chroma_rows - 4'd3;
    end
    if (walk_last_row) begin
      walk_area.luma_rows = walk_area.luma_rows + 5'd4;
      walk_area.chroma_rows = walk_area.chroma_rows + 4'd3;
    end
    if (walk_region.first_col) begin
      walk_area.luma_width = walk_area.luma_width - 5'd4;
      walk_area.chroma_width = walk_area.chroma_width - 4'd3;
    end
    if (walk_last_col) begin
      walk_area.luma_width = walk_area.luma_width + 5'd4;
      walk_area.chroma_width = walk_area.chroma_width + 4'd3;
    end
  end

  // region start and picture settings
  (* keep *) logic start_fire;
  (* keep *) logic walk_start;
  logic take_fire;
  logic filter_fire;
  logic copy_fire;
  logic seq_load_begin;

  // The next picture starts in the cycle its first rec word is on the link, which is
  // when the last region of this picture has all its rec words.
  assign take_fire = next_first && (!load_valid || rec_count == 7'd96) && !take_wait && !take_done &&
                     rec_s_valid;

  // The region starts when no region is loading, both descriptors are taken and
  // either the picture goes on or its settings are taken:
  //   !load_valid && !area_desc_valid && !ctu_desc_valid && (!next_first || take_done)
  // start_fire is a flop loaded with that term's value at the next edge, formed from
  // the five flops' next values. A start sets load_valid, so no start follows a start;
  // without one, load_valid falls on filter_fire, the descriptor valids on their
  // readies, take_done rises on the take acknowledge, and next_first holds. Decoded
  // from the five flops in the cycle of use, the start reached some 300 descriptor
  // selects, the walker and the work slices across the core too late. The walker
  // and the work slices take kept copies loaded with the same value.
  logic start_next;
  (* keep *) logic work_start;

  assign start_next = !start_fire && !(load_valid && !filter_fire) &&
                      !(area_desc_valid && !area_desc_ready) && !(ctu_desc_valid && !ctu_desc_ready) &&
                      (!next_first || take_done || (take_ack && take_wait));

  always_ff @(posedge root_clock) begin
    if (rst)
      start_fire <= 1'b0;
    else
      start_fire <= start_next;
  end

  (* keep *) always_ff @(posedge root_clock) begin
    if (rst)
      walk_start <= 1'b0;
    else
      walk_start <= start_next;
  end

  (* keep *) always_ff @(posedge root_clock) begin
    if (rst)
      work_start <= 1'b0;
    else
      work_start <= start_next;
  end

  always_ff @(posedge root_clock) begin
    if (rst) begin
      take_req <= 1'b0;
      take_wait <= 1'b0;
      take_done <= 1'b0;
    end else begin
      take_req <= take_fire;
      if (take_fire)
        take_wait <= 1'b1;
      else if (take_ack)
        take_wait <= 1'b0;
      if (take_ack && take_wait)
        take_done <= 1'b1;
      else if (start_fire)
        take_done <= 1'b0;
    end
  end

  // walker: column offsets are the first pre-filter word and sample of window column 0
  always_ff @(posedge root_clock) begin
    if (rst) begin
      next_first <= 1'b1;
      walk_x <= '0;
      walk_y <= '0;
      walk_luma_word <= '1;
      walk_luma_offset <= 4'd8;
      walk_chroma_word <= '1;
      walk_chroma_offset <= 4'd9;
    end else if (walk_start) begin
      next_first <= 1'b0;
      if (!walk_ctu_bottom) begin
        walk_y <= walk_y + 9'd1;
      end else if (!walk_last_col) begin
        walk_x <= walk_x + 8'd1;
        walk_y <= {walk_y[8:2], 2'b00};
        walk_luma_word <= walk_luma_word + ((walk_luma_offset == 4'd8) ? 10'd2 : 10'd1);
        walk_luma_offset <= (walk_luma_offset == 4'd8) ? 4'd0 : walk_luma_offset + 4'd4;
        walk_chroma_word <= walk_chroma_word + ((walk_chroma_offset == 4'd1) ? 9'd0 : 9'd1);
        case (walk_chroma_offset)
          4'd9:    walk_chroma_offset <= 4'd5;
          4'd5:    walk_chroma_offset <= 4'd1;
          default: walk_chroma_offset <= 4'd9;
        endcase
      end else begin
        walk_x <= '0;
        walk_y <= walk_last_row ? 9'd0 : walk_y + 9'd1;
        next_first <= walk_last_row;
        walk_luma_word <= '1;
        walk_luma_offset <= 4'd8;
        walk_chroma_word <= '1;
        walk_chroma_offset <= 4'd9;
      end
    end
  end

  // Descriptors, pushed when the region starts loading. A start can only come while
  // no region is loading, so the gate opens on that registered state (look-ahead) and
  // the registers hold unless the start fires.
  logic desc_clock;
  logic load_idle;

  (* keep *) logic desc_rst;

  (* keep *) always_ff @(posedge clk) begin
    desc_rst <= rst_next;
  end

  clock_gate u_desc_gate (
    .clk_in      (clk),
    .enable      ((root_active & load_idle) | desc_rst),
    .test_enable (test_mode),
    .clk_out     (desc_clock)
  );

  always_ff @(posedge desc_clock) begin
    if (rst) begin
      load_region <= '0;
      load_cfg <= '0;
      area_desc <= '0;
      ctu_desc <= '0;
      load_luma_word <= '0;
      load_luma_offset <= '0;
      load_chroma_word <= '0;
      load_chroma_offset <= '0;
    end else if (start_fire) begin
      load_region <= walk_region;
      load_cfg <= cfg;
      area_desc <= walk_area;
      ctu_desc.cx <= walk_region.cx;
      ctu_desc.cy <= walk_region.cy;
      ctu_desc.cfg <= cfg;
      load_luma_word <= walk_luma_word;
      load_luma_offset <= walk_luma_offset;
      load_chroma_word <= walk_chroma_word;
      load_chroma_offset <= walk_chroma_offset;
    end
  end

  always_ff @(posedge root_clock) begin
    if (rst) begin
      area_desc_valid <= 1'b0;
      ctu_desc_valid <= 1'b0;
    end else if (start_fire) begin
      area_desc_valid <= 1'b1;
      ctu_desc_valid <= walk_region.ctu_first;
    end else begin
      if (area_desc_ready)
        area_desc_valid <= 1'b0;
      if (ctu_desc_ready)
        ctu_desc_valid <= 1'b0;
    end
  end

  // rec and side words of the loading region
  logic       rec_take;
  logic       side_take;
  logic [6:0] rec_count_next;
  logic [2:0] side_count_next;
  logic       load_valid_next;
  logic       window_free_next;

  assign rec_take = rec_s_valid & rec_s_ready;
  assign side_take = side_s_valid & side_s_ready;
  assign rec_count_next = start_fire ? 7'd0 : rec_count + 7'(rec_take);
  assign side_count_next = start_fire ? 3'd0 : side_count + 3'(side_take);
  assign load_valid_next = start_fire | (load_valid & !filter_fire);
  assign window_free_next = !(filter_fire | (filtering & !filter_done)) & !(filter_done | (copy_pending & !copy_fire));

  // The store of the filtered region starts on filter_done and never waits, so it
  // reads the strip and rows 16..19 out of the window before the next region's rec
  // words reach them. Strip word k is read 4 + k cycles after filter_done and rec word
  // 12k + 3 lands 7 + 12k cycles after it at the earliest. Rows 16..19 are read (row
  // copies or pre-filter words) within 30 cycles, and rec word 48 lands after 52.
  always_ff @(posedge root_clock) begin
    if (rst) begin
      rec_s_ready <= 1'b0;
      side_s_ready <= 1'b0;
      rec_count <= '0;
      side_count <= '0;
      rec_we <= 1'b0;
      rec_index <= '0;
    end else begin
      rec_s_ready <= load_valid_next && rec_count_next < 7'd96 && window_free_next;
      side_s_ready <= load_valid_next && side_count_next < 3'd4;
      rec_count <= rec_count_next;
      side_count <= side_count_next;
      rec_we <= rec_take;
      rec_index <= rec_count;
    end
  end

  logic rec_clock;

  (* keep *) logic rec_rst;

  (* keep *) always_ff @(posedge clk) begin
    rec_rst <= rst_next;
  end

  clock_gate u_rec_gate (
    .clk_in      (clk),
    .enable      ((rec_s_valid & rec_s_ready) | rec_rst),
    .test_enable (test_mode),
    .clk_out     (rec_clock)
  );

  always_ff @(posedge rec_clock) begin
    rec_data <= rec_s_data;
  end

  // side information
  logic [1:0]       above_capture;
  logic             above_high;
  logic [5:0][15:0] bottom_side;

  side_store u_side_store (
    .clk              (clk),
    .rst              (rst),
    .rst_next         (rst_next),
    .test_mode        (test_mode),
    .side_take        (side_take),
    .side_index       (side_count[1:0]),
    .side_block       (side_s_data[15:0]),
    .above_capture    (above_capture),
    .above_open       (r_above_open),
    .above_high       (above_high),
    .above_byte       (read_word[127:120]),
    .commit           (filter_fire),
    .commit_armed     (fire_armed),
    .commit_q         (load_region.q),
    .commit_first_col (load_region.first_col),
    .commit_first_row (load_region.first_row),
    .commit_bottom    (load_region.ctu_bottom && !load_region.last_row),
    .filter_side      (filter_side),
    .bottom_side      (bottom_side)
  );

  // filter start, filter done and the copy to dbk_out
  logic load_finished;
  logic fire_ready;

  assign load_finished = !load_req && !load_busy && !pipe_busy;
  // The window writes a rec word one edge after rec_we, so the start waits for rec_we
  // to drop and the filter never reads a sample before its last rec word is in.
  assign fire_ready = rec_count == 7'd96 && side_count == 3'd4 && load_finished && !rec_we &&
                      !filtering && !copy_pending && !store_req && !store_busy;
  assign filter_fire = load_valid && fire_ready;
  assign copy_fire = copy_pending && area_ready;

  // fire_armed is set once the loading region has all its words, a cycle ahead of any
  // filter_fire, and opens the work and side gates.
  always_ff @(posedge root_clock) begin
    if (rst) begin
      load_idle <= 1'b1;
      fire_armed <= 1'b0;
    end else begin
      load_idle <= !load_valid_next;
      fire_armed <= load_valid_next && rec_count_next == 7'd96 && side_count_next == 3'd4;
    end
  end

  always_ff @(posedge root_clock) begin
    if (rst) begin
      load_valid <= 1'b0;
      load_req <= 1'b0;
      filtering <= 1'b0;
      copy_pending <= 1'b0;
      filter_start <= 1'b0;
      area_copy <= 1'b0;
    end else begin
      if (start_fire) begin
        load_valid <= 1'b1;
        load_req <= !walk_region.pic_first;
      end else if (filter_fire) begin
        load_valid <= 1'b0;
      end
      if (seq_load_begin)
        load_req <= 1'b0;
      filter_start <= filter_fire;
      if (filter_fire)
        filtering <= 1'b1;
      else if (filter_done)
        filtering <= 1'b0;
      if (filter_done)
        copy_pending <= 1'b1;
      else if (copy_fire)
        copy_pending <= 1'b0;
      area_copy <= copy_fire;
    end
  end

  // Enables of the output window's row gates in dbk_out, one kept flop per gate (luma
  // rows 0 to 19, then chroma rows 0 to 10), each equal to area_copy | rst in every
  // cycle: loaded with rst_next, or with copy_fire outside reset, which is what area_copy
  // and rst load at the same edge. They run on the free-running clock so that they follow
  // rst_next while the root gate is shut. The row gates and their tile copies lie across
  // the core, and their enables are timed against a gate clock that arrives ahead of the
  // flops' clock: from one area_copy flop and one reset flop, through a shared OR, the
  // wire alone used up the cycle. With a flop of its own, each row's enable starts beside
  // its gates and needs no gate after it. Each flop is in its own generate block, so that
  // synthesis keeps them apart.
  for (genvar g = 0; g < 31; g++) begin : g_window_copy
    (* keep *) logic copy_q;

    (* keep *) always_ff @(posedge clk) begin
      copy_q <= rst_next | (!rst && copy_fire);
    end

    assign window_copy[g] = copy_q;
  end

  logic work_clock;

  (* keep *) logic work_rst;

  (* keep *) always_ff @(posedge clk) begin
    work_rst <= rst_next;
  end

  clock_gate u_work_gate (
    .clk_in      (clk),
    .enable      (fire_armed | work_rst),
    .test_enable (test_mode),
    .clk_out     (work_clock)
  );

  // The work registers load on filter_fire, which takes load_valid into some 150
  // multiplexer selects. Each of five slices gets its own kept copy of load_valid,
  // loaded with the same next value (from the work slices' copy of the start and
  // the slice's own copy), and forms its own fire from it.
  localparam int WORK_BITS = $bits(region_t) + $bits(cfg_t) + 27;
  localparam int WORK_SLICES = 5;

  logic [WORK_BITS-1:0] work_next;
  logic [WORK_BITS-1:0] work_q;

  assign work_next = {load_region, load_cfg, load_luma_word, load_luma_offset, load_chroma_word,
                      load_chroma_offset};

  for (genvar k = 0; k < WORK_SLICES; k++) begin : g_work_slice
    localparam int LOW = k * WORK_BITS / WORK_SLICES;
    localparam int WIDTH = (k + 1) * WORK_BITS / WORK_SLICES - LOW;

    (* keep *) logic  slice_valid;
    logic [WIDTH-1:0] slice_q;

    (* keep *) always_ff @(posedge root_clock) begin
      if (rst)
        slice_valid <= 1'b0;
      else
        slice_valid <= work_start | (slice_valid & !fire_ready);
    end

    always_ff @(posedge work_clock) begin
      if (rst)
        slice_q <= '0;
      else if (slice_valid && fire_ready)
        slice_q <= work_next[LOW +: WIDTH];
    end

    assign work_q[LOW +: WIDTH] = slice_q;
  end

  assign {filter_region, filter_cfg, work_luma_word, work_luma_offset, work_chroma_word,
          work_chroma_offset} = work_q;

  // the copy happens before the next filter_start, so the filter's copies serve it
  assign area_region = filter_region;
  assign area_cfg = filter_cfg;

  // sequencer jobs
  logic store_strip;
  logic store_rows;
  logic load_corner;
  logic load_copy;
  logic load_strip;
  logic load_top;
  logic seq_store_begin;

  assign store_strip = !filter_region.last_col;
  assign store_rows = filter_region.ctu_bottom && !filter_region.last_row;
  assign load_corner = !load_region.first_col;
  assign load_copy = !load_region.ctu_top;
  assign load_strip = !load_region.first_col;
  assign load_top = load_region.ctu_top && !load_region.first_row;

  assign seq_store_begin = seq_phase == SEQ_IDLE && store_req;
  assign seq_load_begin = seq_phase == SEQ_IDLE && !store_req && !store_busy && load_req &&
                          load_valid && !filtering && !copy_pending;

  // row lengths in words
  logic        a_top;
  logic        a_luma;
  logic [3:0]  a_luma_offset;
  logic [3:0]  a_chroma_offset;
  logic        a_last_col;
  logic        a_first_col;
  logic [1:0]  a_row_words;
  logic [1:0]  a_row_writes;
  logic        a_row_last;
  logic        a_phase_done;
  logic        a_access;
  logic [10:0] a_word_index;
  logic [9:0]  a_column_word;
  logic [8:0]  a_chroma_word;
  logic [2:0]  a_chroma_row;
  logic [3:0]  a_row;

  assign a_top = seq_phase == SEQ_TOP_IN;
  assign a_luma = seq_index < 4'd4;
  assign a_luma_offset = a_top ? load_luma_offset : work_luma_offset;
  assign a_chroma_offset = a_top ? load_chroma_offset : work_chroma_offset;
  assign a_last_col = a_top ? load_region.last_col : filter_region.last_col;
  assign a_first_col = a_top ? load_region.first_col : filter_region.first_col;
  assign a_chroma_row = 3'(seq_index - 4'd4);
  assign a_chroma_word = a_top ? load_chroma_word : work_chroma_word;

  always_comb begin
    if (a_luma) begin
      if (a_top || a_last_col)
        a_row_words = (a_luma_offset == 4'd8) ? 2'd3 : 2'd2;
      else
        a_row_words = (a_luma_offset == 4'd8) ? 2'd2 : 2'd1;
      a_row_writes = a_row_words;
    end else begin
      if (a_top || a_last_col)
        a_row_words = (a_chroma_offset == 4'd1) ? 2'd1 : 2'd2;
      else
        a_row_words = 2'd1;
      if (a_top || a_last_col)
        a_row_writes = a_row_words;
      else
        a_row_writes = (a_chroma_offset == 4'd1) ? 2'd0 : 2'd1;
    end
  end

  assign a_row_last = seq_word == a_row_words - 2'd1;

  always_comb begin
    case (seq_phase)
      SEQ_STRIP_OUT, SEQ_STRIP_IN, SEQ_ROW_COPY: a_phase_done = seq_index == 4'd9;
      SEQ_ROWS_OUT, SEQ_TOP_IN:                  a_phase_done = seq_index == 4'd9 && a_row_last;
      default:                                   a_phase_done = 1'b1;
    endcase
  end

  // Row copies take the rows without a corner sample first, so that the corner word
  // read just before them has arrived when the others need it.
  // Written as AND-OR terms rather than a case, which synthesis would map to a ROM.
  always_comb begin
    a_row = '0;
    a_row = a_row | ({4{seq_index == 4'd1}} & 4'd4);
    a_row = a_row | ({4{seq_index == 4'd2}} & 4'd7);
    a_row = a_row | ({4{seq_index == 4'd3}} & 4'd1);
    a_row = a_row | ({4{seq_index == 4'd4}} & 4'd2);
    a_row = a_row | ({4{seq_index == 4'd5}} & 4'd3);
    a_row = a_row | ({4{seq_index == 4'd6}} & 4'd5);
    a_row = a_row | ({4{seq_index == 4'd7}} & 4'd6);
    a_row = a_row | ({4{seq_index == 4'd8}} & 4'd8);
    a_row = a_row | ({4{seq_index == 4'd9}} & 4'd9);
  end

  // word k of a row is the column's first word plus k
  always_comb begin
    if (a_luma) begin
      a_column_word = a_top ? load_luma_word : work_luma_word;
      a_word_index = 11'(320 * int'(seq_index[1:0])) + {a_column_word[9], a_column_word} + 11'(seq_word);
    end else begin
      a_column_word = {a_chroma_word[8], a_chroma_word};
      a_word_index = 11'(160 * int'(a_chroma_row)) + {a_column_word[9], a_column_word} + 11'(seq_word);
    end
  end

  always_comb begin
    case (seq_phase)
      SEQ_STRIP_OUT, SEQ_STRIP_IN, SEQ_CORNER: a_access = 1'b1;
      SEQ_ROWS_OUT: a_access = seq_word < a_row_writes && !(a_first_col && seq_word == 2'd0);
      SEQ_TOP_IN:   a_access = !(a_first_col && seq_word == 2'd0);
      default:      a_access = 1'b0;
    endcase
  end

  // sequencer state
  always_ff @(posedge root_clock) begin
    if (rst) begin
      seq_phase <= SEQ_IDLE;
      seq_index <= '0;
      seq_word <= '0;
      store_req <= 1'b0;
      store_busy <= 1'b0;
      load_busy <= 1'b0;
    end else begin
      if (filter_done)
        store_req <= 1'b1;
      else if (seq_store_begin)
        store_req <= 1'b0;

      seq_word <= '0;
      seq_index <= '0;
      case (seq_phase)
        SEQ_IDLE: begin
          if (seq_store_begin) begin
            store_busy <= store_strip | store_rows;
            if (store_strip) begin
              seq_phase <= SEQ_STRIP_OUT;
              seq_index <= 4'd10;
            end else if (store_rows) begin
              seq_phase <= SEQ_ROWS_OUT;
            end
          end else if (seq_load_begin) begin
            load_busy <= 1'b1;
            if (load_corner)
              seq_phase <= SEQ_CORNER;
            else if (load_copy)
              seq_phase <= SEQ_ROW_COPY;
            else
              seq_phase <= SEQ_TOP_IN;
          end
        end

        SEQ_ROWS_OUT, SEQ_TOP_IN: begin
          seq_index <= a_row_last ? seq_index + 4'd1 : seq_index;
          seq_word <= a_row_last ? 2'd0 : seq_word + 2'd1;
        end

        default: begin
          seq_index <= (seq_index == 4'd10) ? 4'd0 : seq_index + 4'd1;
        end
      endcase

      // next phase of the job
      if (seq_phase != SEQ_IDLE && a_phase_done) begin
        seq_index <= '0;
        seq_word <= '0;
        case (seq_phase)
          SEQ_STRIP_OUT: begin
            if (store_rows)
              seq_phase <= SEQ_ROWS_OUT;
            else
              seq_phase <= SEQ_IDLE;
            store_busy <= store_rows;
          end
          SEQ_ROWS_OUT: begin
            seq_phase <= SEQ_IDLE;
            store_busy <= 1'b0;
          end
          SEQ_CORNER: begin
            if (load_copy)
              seq_phase <= SEQ_ROW_COPY;
            else
              seq_phase <= SEQ_STRIP_IN;
          end
          SEQ_ROW_COPY: begin
            if (load_strip)
              seq_phase <= SEQ_STRIP_IN;
            else
              seq_phase <= SEQ_IDLE;
            load_busy <= load_strip;
          end
          SEQ_STRIP_IN: begin
            if (load_top)
              seq_phase <= SEQ_TOP_IN;
            else
              seq_phase <= SEQ_IDLE;
            load_busy <= load_top;
          end
          default: begin
            seq_phase <= SEQ_IDLE;
            load_busy <= 1'b0;
          end
        endcase
      end
    end
  end

  // stage B: address and window reads, with the selects decoded into flops
  // Strip, row and corner selects are separate one-hot copies, each zero outside its
  // own phase, because every one of them fans out to hundreds of window samples.
  logic [3:0] a_index;
  logic       a_strip_out;
  logic       a_row_select;

  logic [9:0] a_row_hot;

  assign a_index = (seq_phase == SEQ_ROW_COPY) ? a_row : seq_index;
  assign a_strip_out = seq_phase == SEQ_STRIP_OUT;
  assign a_row_select = seq_phase == SEQ_ROWS_OUT || seq_phase == SEQ_ROW_COPY;

  always_comb begin
    for (int i = 0; i < 10; i++)
      a_row_hot[i] = a_row_select && a_index == 4'(i);
  end

  // The row select feeds about 300 packer inputs per bit, so it is kept in four
  // copies. Each copy sits in its own kept block to stop synthesis from merging them.
  (* keep *) always_ff @(posedge root_clock) begin
    if (rst)
      b_row_hot <= '0;
    else
      b_row_hot <= a_row_hot;
  end

  (* keep *) always_ff @(posedge root_clock) begin
    if (rst)
      b_row_low_hot <= '0;
    else
      b_row_low_hot <= a_row_hot;
  end

  (* keep *) always_ff @(posedge root_clock) begin
    if (rst)
      b_row_high_hot <= '0;
    else
      b_row_high_hot <= a_row_hot;
  end

  (* keep *) always_ff @(posedge root_clock) begin
    if (rst)
      b_row_select_hot <= '0;
    else
      b_row_select_hot <= a_row_hot;
  end

  always_ff @(posedge root_clock) begin
    if (rst) begin
      b_valid <= 1'b0;
      b_phase <= SEQ_IDLE;
      b_index <= '0;
      b_strip_hot <= '0;
      b_corner_hot <= '0;
      b_keep_hot <= '0;
      b_capture <= 1'b0;
      b_word <= '0;
      b_word_hot <= '0;
      b_access <= 1'b0;
      b_row_last <= 1'b0;
      b_word_index <= '0;
      b_strip_q <= '0;
    end else begin
      b_valid <= seq_phase != SEQ_IDLE;
      b_phase <= seq_phase;
      b_index <= a_index;
      for (int i = 0; i < 11; i++)
        b_strip_hot[i] <= a_strip_out && a_index == 4'(i);
      b_corner_hot[0] <= seq_phase == SEQ_ROW_COPY && a_index == 4'd1;
      b_corner_hot[1] <= seq_phase == SEQ_ROW_COPY && a_index == 4'd2;
      b_corner_hot[2] <= seq_phase == SEQ_ROW_COPY && a_index == 4'd3;
      b_corner_hot[3] <= seq_phase == SEQ_ROW_COPY && a_index == 4'd5;
      b_corner_hot[4] <= seq_phase == SEQ_ROW_COPY && a_index == 4'd6;
      b_corner_hot[5] <= seq_phase == SEQ_ROW_COPY && a_index == 4'd8;
      b_corner_hot[6] <= seq_phase == SEQ_ROW_COPY && a_index == 4'd9;
      b_capture <= a_strip_out || a_row_select;
      b_keep_hot <= a_row_hot & {10{seq_phase == SEQ_ROWS_OUT && a_row_last}};
      b_word <= seq_word;
      for (int k = 0; k < 3; k++)
        b_word_hot[k] <= seq_word == 2'(k);
      b_access <= a_access;
      b_row_last <= a_row_last;
      b_word_index <= a_word_index;
      b_strip_q <= (seq_phase == SEQ_STRIP_OUT) ? filter_region.q : load_region.q;
    end
  end

  // SRAM and address of the access
  logic       b_strip;
  logic       b_luma;
  logic [3:0] b_sram;
  logic [7:0] b_addr;
  logic       b_write;

  assign b_strip = b_phase == SEQ_STRIP_OUT || b_phase == SEQ_STRIP_IN || b_phase == SEQ_CORNER;
  assign b_luma = b_index < 4'd4;
  assign b_write = b_phase == SEQ_STRIP_OUT || b_phase == SEQ_ROWS_OUT;

  always_comb begin
    if (b_strip) begin
      b_sram = 4'd5 + {2'b00, b_strip_q};
      b_addr = (b_phase == SEQ_CORNER) ? 8'd250 : 8'd240 + {4'd0, b_index};
    end else if (b_luma) begin
      b_sram = {1'b0, b_word_index[10:8]};
      b_addr = b_word_index[7:0];
    end else if (b_word_index[9:0] >= 10'd720) begin
      b_sram = 4'd8;
      b_addr = 8'(b_word_index[9:0] - 10'd720);
    end else if (b_word_index[9:0] >= 10'd480) begin
      b_sram = 4'd7;
      b_addr = 8'(b_word_index[9:0] - 10'd480);
    end else if (b_word_index[9:0] >= 10'd240) begin
      b_sram = 4'd6;
      b_addr = 8'(b_word_index[9:0] - 10'd240);
    end else begin
      b_sram = 4'd5;
      b_addr = b_word_index[7:0];
    end
  end

  // strip words 0..9, and word 10 with column 16 rows 1..3 (chroma column 8 rows 1..2)
  // The horizontal edge at row 4 changes those samples after the region above has
  // passed them on, so the right neighbour reloads its column 0 from word 10.
  logic [10:0]   strip_hot;
  logic [127:0]  strip_word;
  logic [3999:0] luma_flat;
  logic [1209:0] cb_flat;
  logic [1209:0] cr_flat;

  assign strip_hot = b_strip_hot;
  assign luma_flat = luma;
  assign cb_flat = cb;
  assign cr_flat = cr;

  always_comb begin
    strip_word = '0;
    for (int k = 0; k < 6; k++)
      for (int m = 0; m < 3; m++)
        for (int j = 0; j < 4; j++)
          if (4 + 3 * k + m < 20)
            strip_word[10 * (4 * m + j) +: 10] = strip_word[10 * (4 * m + j) +: 10]
                                               | (luma_flat[10 * (20 * (4 + 3 * k + m) + 16 + j) +: 10]
                                                  & {10{strip_hot[k]}});
    for (int h = 0; h < 2; h++)
      for (int m = 0; m < 4; m++)
        for (int j = 0; j < 3; j++)
          strip_word[10 * (3 * m + j) +: 10] = strip_word[10 * (3 * m + j) +: 10]
                                             | (cb_flat[10 * (11 * (3 + 4 * h + m) + 8 + j) +: 10]
                                                & {10{strip_hot[6 + h]}})
                                             | (cr_flat[10 * (11 * (3 + 4 * h + m) + 8 + j) +: 10]
                                                & {10{strip_hot[8 + h]}});
    for (int r = 0; r < 3; r++)
      strip_word[10 * r +: 10] = strip_word[10 * r +: 10]
                               | (luma_flat[10 * (20 * (1 + r) + 16) +: 10] & {10{strip_hot[10]}});
    for (int r = 0; r < 2; r++) begin
      strip_word[10 * (3 + r) +: 10] = strip_word[10 * (3 + r) +: 10]
                                     | (cb_flat[10 * (11 * (1 + r) + 8) +: 10] & {10{strip_hot[10]}});
      strip_word[10 * (5 + r) +: 10] = strip_word[10 * (5 + r) +: 10]
                                     | (cr_flat[10 * (11 * (1 + r) + 8) +: 10] & {10{strip_hot[10]}});
    end
  end

  // bottom rows, and the selected row for the top-row copies
  logic [127:0]     packed_word;
  logic [19:0][9:0] row_samples;

  prefilter_packer u_packer (
    .clk           (clk),
    .rst           (rst),
    .rst_next      (rst_next),
    .test_mode     (test_mode),
    .luma_rows     (luma[19:16]),
    .cb_rows       (cb[10:8]),
    .cr_rows       (cr[10:8]),
    .row_hot       (b_row_hot),
    .row_low_hot   (b_row_low_hot),
    .row_high_hot  (b_row_high_hot),
    .row_select_hot (b_row_select_hot),
    .word_hot      (b_word_hot),
    .luma_offset   (work_luma_offset),
    .chroma_offset (work_chroma_offset),
    .keep_hot      (b_keep_hot),
    .capture       (b_capture),
    .strip_select  (b_phase == SEQ_STRIP_OUT),
    .strip_word    (strip_word),
    .bottom_side   (bottom_side),
    .packed_word   (packed_word),
    .row_samples   (row_samples)
  );

  // stage W: write word, and the access passed on to the SRAM ports
  always_ff @(posedge root_clock) begin
    if (rst) begin
      w_valid <= 1'b0;
      w_phase <= SEQ_IDLE;
      w_index <= '0;
      w_word <= '0;
      w_row_last <= 1'b0;
      w_access <= 1'b0;
      w_write <= 1'b0;
      w_store <= 1'b0;
      w_sram_hot <= '0;
      w_addr <= '0;
      w_copy <= 1'b0;
      w_corner_hot <= '0;
    end else begin
      w_valid <= b_valid;
      w_phase <= b_phase;
      w_index <= b_index;
      w_word <= b_word;
      w_row_last <= b_row_last;
      w_access <= b_access;
      w_write <= b_write;
      w_store <= b_valid && b_access && b_write;
      for (int s = 0; s < 9; s++)
        w_sram_hot[s] <= b_sram == 4'(s);
      w_addr <= b_addr;
      w_copy <= b_valid && b_phase == SEQ_ROW_COPY;
      w_corner_hot <= b_corner_hot;
    end
  end

  // copy of w_copy for the top gate, away from the 200 top_data selects
  (* keep *) always_ff @(posedge root_clock) begin
    if (rst)
      w_copy_gate <= 1'b0;
    else
      w_copy_gate <= b_valid && b_phase == SEQ_ROW_COPY;
  end

  // SRAM ports, sharing one address and one write word
  logic         issue;
  logic         wd_clock;
  logic [7:0]   issue_addr;
  logic [127:0] issue_wd;

  assign issue = w_valid && w_access;

  (* keep *) logic wd_rst;

  (* keep *) always_ff @(posedge clk) begin
    wd_rst <= rst_next;
  end

  clock_gate u_wd_gate (
    .clk_in      (clk),
    .enable      (w_store | wd_rst),
    .test_enable (test_mode),
    .clk_out     (wd_clock)
  );

  always_ff @(posedge wd_clock) begin
    issue_wd <= packed_word;
  end

  always_ff @(posedge root_clock) begin
    if (rst) begin
      pre_ce <= '0;
      pre_we <= '0;
      issue_addr <= '0;
    end else begin
      pre_ce <= {9{issue}} & w_sram_hot;
      pre_we <= {9{w_write}};
      if (issue)
        issue_addr <= w_addr;
    end
  end

  for (genvar s = 0; s < 9; s++) begin : g_sram_port
    assign pre_addr[s] = issue_addr;
    assign pre_wd[s] = issue_wd;
  end

  // stage C and M: SRAM cycle and read data

  always_ff @(posedge root_clock) begin
    if (rst) begin
      c_read <= 1'b0;
      c_phase <= SEQ_IDLE;
      c_index <= '0;
      c_word <= '0;
      c_row_last <= 1'b0;
      m_read <= 1'b0;
      m_phase <= SEQ_IDLE;
      m_index <= '0;
      m_word <= '0;
      m_row_last <= 1'b0;
      m_corner <= 1'b0;
      m_hot <= '0;
      r_valid <= 1'b0;
      r_phase <= SEQ_IDLE;
      r_row_last <= 1'b0;
    end else begin
      c_read <= w_valid && !w_write && w_access;
      c_phase <= w_phase;
      c_index <= w_index;
      c_word <= w_word;
      c_row_last <= w_row_last;
      m_read <= c_read;
      m_phase <= c_phase;
      m_index <= c_index;
      m_word <= c_word;
      m_row_last <= c_row_last;
      m_corner <= c_read && c_phase == SEQ_CORNER;
      m_hot <= c_read ? pre_ce : '0;
      r_valid <= m_read;
      r_phase <= m_phase;
      r_row_last <= m_row_last;
    end
  end

  logic read_clock;

  (* keep *) logic read_rst;

  (* keep *) always_ff @(posedge clk) begin
    read_rst <= rst_next;
  end

  clock_gate u_read_gate (
    .clk_in      (clk),
    .enable      (m_read | read_rst),
    .test_enable (test_mode),
    .clk_out     (read_clock)
  );

  logic [127:0] read_select;

  always_comb begin
    read_select = '0;
    for (int s = 0; s < 9; s++)
      read_select = read_select | (pre_rd[s] & {128{m_hot[s]}});
  end

  always_ff @(posedge read_clock) begin
    read_word <= read_select;
  end

  // stage R: strip words go straight to the window
  always_ff @(posedge root_clock) begin
    if (rst) begin
      strip_we <= 1'b0;
      strip_index <= '0;
    end else begin
      strip_we <= m_read && m_phase == SEQ_STRIP_IN;
      if (m_read && m_phase == SEQ_STRIP_IN)
        strip_index <= m_index;
    end
  end

  assign strip_data = read_word[119:0];

  // Rows 0..3 below a region come as row copies, because column 0 needs the corner
  // patch, so the window is never shifted.
  assign shift_up = 1'b0;

  // The corner word is taken straight from the read data, a cycle ahead of the read
  // word, because the first row copy that needs it is only four cycles behind it.
  logic corner_clock;

  (* keep *) logic corner_rst;

  (* keep *) always_ff @(posedge clk) begin
    corner_rst <= rst_next;
  end

  clock_gate u_corner_gate (
    .clk_in      (clk),
    .enable      (m_corner | corner_rst),
    .test_enable (test_mode),
    .clk_out     (corner_clock)
  );

  always_ff @(posedge corner_clock) begin
    corner_word <= read_select[69:0];
  end

  // top rows copied from window rows 16..19, with column 0 from the corner word
  logic        copy_load;
  logic [6:0]  corner_hot;
  logic [9:0]  copy_corner;
  logic [1:0]  copy_plane;
  logic [1:0]  copy_row;

  assign copy_load = w_copy;
  assign corner_hot = w_corner_hot;

  always_comb begin
    copy_corner = '0;
    for (int i = 0; i < 7; i++)
      copy_corner = copy_corner | (corner_word[10 * i +: 10] & {10{corner_hot[i]}});
    if (w_index < 4'd4) begin
      copy_plane = 2'd0;
      copy_row = w_index[1:0];
    end else if (w_index < 4'd7) begin
      copy_plane = 2'd1;
      copy_row = 2'(w_index - 4'd4);
    end else begin
      copy_plane = 2'd2;
      copy_row = 2'(w_index - 4'd7);
    end
  end

  // top rows from pre-filter words: sample i of the row is word k sample i + offset - 12k
  // The row, plane, corner and placement selects of stage R are decoded from the index
  // and word at stage M and registered, so that the top-row writes start at flops.
  logic           r_top;
  logic           r_luma;
  logic           r_cr;
  logic [1:0]     r_row;
  logic           r_patch;
  logic [6:0]     r_corner_hot;
  logic [9:0]     r_corner;
  logic [2:0][2:0] r_luma_place;
  logic [2:0][2:0] r_chroma_place;
  logic [2:0]     r_luma_align;
  logic [2:0]     r_chroma_align;
  logic [199:0]   place_data;
  logic [199:0]   place_mask;

  assign r_top = r_valid && r_phase == SEQ_TOP_IN;

  always_comb begin
    r_corner = '0;
    for (int i = 0; i < 7; i++)
      r_corner = r_corner | (corner_word[10 * i +: 10] & {10{r_corner_hot[i]}});
  end

  always_comb begin
    r_luma_align[0] = load_luma_offset == 4'd0;
    r_luma_align[1] = load_luma_offset == 4'd4;
    r_luma_align[2] = load_luma_offset == 4'd8;
    r_chroma_align[0] = load_chroma_offset == 4'd9;
    r_chroma_align[1] = load_chroma_offset == 4'd5;
    r_chroma_align[2] = load_chroma_offset == 4'd1;
    place_data = '0;
    place_mask = '0;
    for (int k = 0; k < 3; k++) begin
      for (int p = 0; p < 3; p++) begin
        for (int i = 0; i < 20; i++) begin
          if (i + 4 * p - 12 * k >= 0 && i + 4 * p - 12 * k < 12) begin
            place_data[10 * i +: 10] = place_data[10 * i +: 10]
                                     | (read_word[10 * (i + 4 * p - 12 * k) +: 10] & {10{r_luma_place[k][p]}});
            place_mask[10 * i +: 10] = place_mask[10 * i +: 10] | {10{r_luma_place[k][p]}};
          end
          if (i < 11 && i + 9 - 4 * p - 12 * k >= 0 && i + 9 - 4 * p - 12 * k < 12) begin
            place_data[10 * i +: 10] = place_data[10 * i +: 10]
                                     | (read_word[10 * (i + 9 - 4 * p - 12 * k) +: 10] & {10{r_chroma_place[k][p]}});
            place_mask[10 * i +: 10] = place_mask[10 * i +: 10] | {10{r_chroma_place[k][p]}};
          end
        end
      end
    end
    if (r_patch)
      place_data[9:0] = r_corner;
  end

  // Top-row placement and the spare-byte captures are decoded at stage M and
  // registered, because they drive the top and side gates (look-ahead).
  logic       m_place;
  logic       m_luma;
  logic [2:0] m_chroma_index;
  logic [1:0] m_chroma_row;
  logic [3:0] m_above_slot;
  logic [1:0] m_above_capture;

  assign m_place = m_read && m_phase == SEQ_TOP_IN && !(load_region.first_col && m_word == 2'd0);
  assign m_luma = m_index < 4'd4;
  assign m_chroma_index = 3'(m_index - 4'd4);
  assign m_chroma_row = (m_chroma_index >= 3'd3) ? 2'(m_chroma_index - 3'd3) : m_chroma_index[1:0];
  assign m_above_slot = 4'(3 * int'(m_word)) + {2'b00, m_chroma_row};

  always_comb begin
    m_above_capture[0] = m_place && !m_luma && (
                         (r_chroma_align[0] && m_above_slot == 4'd3) ||
                         (r_chroma_align[1] && m_above_slot == 4'd2) ||
                         (r_chroma_align[2] && m_above_slot == 4'd1));
    m_above_capture[1] = m_place && !m_luma && (
                         (r_chroma_align[0] && m_above_slot == 4'd4) ||
                         (r_chroma_align[1] && m_above_slot == 4'd3) ||
                         (r_chroma_align[2] && m_above_slot == 4'd2));
  end

  logic [1:0] m_row;
  logic       m_cr;

  assign m_cr = m_chroma_index >= 3'd3;
  assign m_row = m_luma ? m_index[1:0] : m_chroma_row;

  always_ff @(posedge root_clock) begin
    if (rst) begin
      r_place <= 1'b0;
      r_above_capture <= '0;
      r_above_open <= 1'b0;
      r_luma <= 1'b0;
      r_cr <= 1'b0;
      r_row <= '0;
      r_patch <= 1'b0;
      r_corner_hot <= '0;
      r_luma_place <= '0;
      r_chroma_place <= '0;
    end else begin
      r_place <= m_place;
      r_above_capture <= m_above_capture;
      r_above_open <= |m_above_capture;
      r_luma <= m_luma;
      r_cr <= m_cr;
      r_row <= m_row;
      r_patch <= !load_region.first_col && m_word == 2'd0 && m_row != 2'd0;
      for (int i = 0; i < 7; i++) begin
        if (m_luma)
          r_corner_hot[i] <= i == int'(m_row) - 1;
        else if (!m_cr)
          r_corner_hot[i] <= i == int'(m_row) + 2;
        else
          r_corner_hot[i] <= i == int'(m_row) + 4;
      end
      for (int k = 0; k < 3; k++) begin
        for (int p = 0; p < 3; p++) begin
          r_luma_place[k][p] <= m_luma && m_word == 2'(k) && r_luma_align[p];
          r_chroma_place[k][p] <= !m_luma && m_word == 2'(k) && r_chroma_align[p];
        end
      end
    end
  end

  logic top_clock;

  (* keep *) logic top_rst;

  (* keep *) always_ff @(posedge clk) begin
    top_rst <= rst_next;
  end

  clock_gate u_top_gate (
    .clk_in      (clk),
    .enable      (w_copy_gate | r_place | top_rst),
    .test_enable (test_mode),
    .clk_out     (top_clock)
  );

  always_ff @(posedge top_clock) begin
    if (copy_load) begin
      top_data <= row_samples;
      if (load_region.first_col == 1'b0 && (|corner_hot))
        top_data[9:0] <= copy_corner;
    end else begin
      top_data <= (top_data & ~place_mask) | place_data;
    end
  end

  always_ff @(posedge root_clock) begin
    if (rst) begin
      top_we <= 1'b0;
      top_plane <= '0;
      top_row <= '0;
    end else begin
      top_we <= copy_load || (r_top && r_row_last);
      if (copy_load) begin
        top_plane <= copy_plane;
        top_row <= copy_row;
      end else if (r_top) begin
        top_plane <= r_luma ? 2'd0 : (r_cr ? 2'd2 : 2'd1);
        top_row <= r_row;
      end
    end
  end

  // spare bytes of the pair above: block 2x + b sits in word k, row r with 3k + r = 3 + b - p
  assign above_capture = r_above_capture;
  assign above_high = r_cr;

endmodule
