// Top-level testbench of hacksaw_dbf, checked word for word against the reference model's cases
module hacksaw_dbf_tb;

  // storage, sized for the largest case
  localparam int MAX_PICS = 16;
  localparam int MAX_REC = 32768;
  localparam int MAX_SIDE = 2048;
  localparam int MAX_ORG = 32768;
  localparam int MAX_DBK = 32768;
  localparam int MAX_PAR = 4096;
  localparam int MAX_REG = 512;
  localparam int MAX_PLAY = 128;
  localparam int MAX_CTUS = 64;

  // link facts
  localparam int SLOT_CYCLES = 256;
  localparam int REC_PER_REGION = 96;
  localparam int SIDE_PER_REGION = 4;
  localparam int SWEEP_CYCLES = 128;
  localparam int REC = 0;
  localparam int SIDE = 1;
  localparam int ORG = 2;

  // register map
  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_PICTURE_SIZE = 8'h01;
  localparam logic [7:0] ADDR_LAMBDA = 8'h02;
  localparam logic [7:0] ADDR_DEBLOCK_OFFSETS = 8'h03;
  localparam logic [7:0] ADDR_COMMIT = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h05;
  localparam logic [7:0] ADDR_COMMIT_SEQ = 8'h06;
  localparam logic [31:0] RESET_CONTROL = 32'h0000_001F;
  localparam logic [31:0] RESET_PICTURE_SIZE = 32'h010E_00F0;
  localparam logic [31:0] RESET_LAMBDA = 32'h0000_0040;
  localparam logic [31:0] RESET_DEBLOCK_OFFSETS = 32'h0000_0000;

  // source pacing and checking modes
  localparam int FREE = 0;
  localparam int PACED = 1;
  localparam int STALLED = 2;

  // watchdogs
  localparam longint STALL_LIMIT = 40000;
  localparam int POLL_LIMIT = 20000;
  localparam int RECIPE_LIMIT = 2000;

  // register clock, and the STATUS delay after a picture start
  localparam real REG_PERIOD_NS = 4.0;
  localparam int STATUS_CORE_CYCLES = 2;
  localparam int STATUS_REG_CYCLES = 2;
  localparam int STATUS_START_CYCLES = 5;
  localparam int STATUS_QUIET_CYCLES = 20;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rec_valid = 1'b0;
  logic [39:0] rec_data = '0;
  logic rec_ready;
  logic org_valid = 1'b0;
  logic [39:0] org_data = '0;
  logic org_ready;
  logic side_valid = 1'b0;
  logic [31:0] side_data = '0;
  logic side_ready;
  logic dbk_valid;
  logic [39:0] dbk_data;
  logic dbk_ready = 1'b0;
  logic par_valid;
  logic [63:0] par_data;
  logic par_ready = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  hacksaw_dbf dut (
    .clk(clk),
    .rst_n(rst_n),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .org_valid(org_valid),
    .org_data(org_data),
    .org_ready(org_ready),
    .side_valid(side_valid),
    .side_data(side_data),
    .side_ready(side_ready),
    .dbk_valid(dbk_valid),
    .dbk_data(dbk_data),
    .dbk_ready(dbk_ready),
    .par_valid(par_valid),
    .par_data(par_data),
    .par_ready(par_ready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 0.909;

  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The register clock starts at an odd offset so that its edges wander across the core clock's.
  initial begin
    #1.337;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // run state
  string test_name = "";
  int seed = 1;
  longint cycle = 0;
  int errors = 0;
  int reported = 0;
  int mode = FREE;
  bit random_sinks = 1'b0;
  int par_hold_cycles = 0;
  int par_open_cycles = 0;
  int row_pause_cycles = 0;
  longint pause_until = 0;

  // dbk holds timed from the parameter headers, on one play entry
  int align_entry = -1;
  int align_offset = 0;
  longint header_cycle [0:MAX_CTUS-1];
  int header_words [0:MAX_CTUS-1];
  longint last_progress = 0;
  longint cycle_limit = 1000000;

  // loaded case
  string case_name = "";
  logic [31:0] len_mem [0:7];
  logic [31:0] pics_mem [0:8*MAX_PICS-1];
  logic [39:0] rec_mem [0:MAX_REC-1];
  logic [31:0] side_mem [0:MAX_SIDE-1];
  logic [39:0] org_mem [0:MAX_ORG-1];
  logic [39:0] dbk_mem [0:MAX_DBK-1];
  logic [63:0] par_mem [0:MAX_PAR-1];
  logic [31:0] reg_mem [0:2*MAX_REG-1];
  int n_pics = 0;
  int n_reg = 0;
  int pic_start [0:MAX_PICS-1][0:4];
  int pic_words [0:MAX_PICS-1][0:4];
  int pic_reg_start [0:MAX_PICS-1];
  int pic_reg_count [0:MAX_PICS-1];
  int pic_width [0:MAX_PICS-1];
  int pic_height [0:MAX_PICS-1];
  logic [31:0] pic_settings [0:MAX_PICS-1][0:3];
  int ctu_dbk_end [0:MAX_PICS-1][0:MAX_CTUS-1];

  // stream numbers in pic_start and pic_words
  localparam int S_REC = 0;
  localparam int S_SIDE = 1;
  localparam int S_ORG = 2;
  localparam int S_DBK = 3;
  localparam int S_PAR = 4;

  // pictures sent so far, with their count since the core reset
  int play_pic [0:MAX_PLAY-1];
  int play_count [0:MAX_PLAY-1];
  bit play_go [0:MAX_PLAY-1];
  longint play_go_cycle [0:MAX_PLAY-1];
  int play_len = 0;
  int since_reset = 0;

  // sources, indexed REC, SIDE, ORG
  int src_entry [0:2];
  int src_pos [0:2];
  int src_region [0:2];
  int src_region_end [0:2];
  bit src_region_open [0:2];
  bit src_anchored [0:2];
  bit src_anchor_wait [0:2];
  longint src_next_slot [0:2];
  longint src_slot_start [0:2];
  longint src_deadline [0:2];
  bit src_exempt [0:2];
  int src_gap [0:2];
  longint src_accepted [0:2];
  longint src_first_accept [0:2];
  longint src_last_accept [0:2];
  longint src_worst_late [0:2];
  int src_late_regions [0:2];
  int src_paced_regions [0:2];
  int src_allow [0:2];
  logic [31:0] rng [0:4];

  // output checkers
  int dbk_entry = 0;
  int dbk_pos = 0;
  longint dbk_checked = 0;
  int dbk_errors = 0;
  int par_entry = 0;
  int par_pos = 0;
  int par_left = 0;
  int par_record_len = 0;
  int par_ctu = 0;
  longint par_checked = 0;
  int par_errors = 0;
  int sink_gap [0:1];
  bit dbk_wait = 1'b0;
  logic [39:0] dbk_held = '0;
  bit par_wait = 1'b0;
  logic [63:0] par_held = '0;
  real first_rec_ns = 0.0;
  real last_output_ns = 0.0;

  // search time, from a CTU's last dbk word to its header
  int dbk_ctu = 0;
  longint ctu_areas_out [0:MAX_PLAY-1][0:MAX_CTUS-1];
  longint search_worst = 0;
  int searches = 0;

  // core reset sequencing, on clk, with the power-on reset under way at time zero
  bit core_reset_request = 1'b0;
  bit core_reset_busy = 1'b1;
  int core_reset_length = 16;
  int core_reset_restart = 0;
  int core_reset_edges = 0;
  int core_low_run = 0;
  int core_high_run = 0;
  bit core_hold = 1'b1;
  bit outputs_quiet = 1'b1;
  int core_resets = 0;

  // register port state
  int reg_low_run = 0;
  bit reg_reset_acted = 1'b0;
  bit reg_ack_before = 1'b0;
  bit reg_req_before = 1'b0;
  logic [7:0] seq_floor = '0;
  bit seq_floor_valid = 1'b0;
  logic [7:0] last_commit_seq = '0;
  longint reg_accesses = 0;
  int reg_resets = 0;
  real reg_request_ns = 0.0;

  // picture count due in STATUS, from the latest picture with its fifth rec word in
  int status_due_count = 0;
  real status_due_ns = 0.0;
  bit status_due_valid = 1'b0;
  bit status_due_probed = 1'b1;
  bit status_start_quiet = 1'b0;
  real core_quiet_ns = 1.0e12;
  real reg_quiet_ns = 1.0e12;
  int status_probes = 0;
  int status_checks = 0;

  // idle window
  bit idle_watch = 1'b0;
  logic [255:0] idle_outputs = '0;
  int idle_changes = 0;

  // reporting

  task automatic error(input string text);
    errors = errors + 1;
    if (reported < 40) begin
      $display("ERROR at %0.1f ns: %s", $realtime, text);
    end
    reported = reported + 1;
  endtask

  task automatic fatal(input string text);
    $display("ERROR at %0.1f ns: %s", $realtime, text);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic logic [31:0] next_random(input int stream);
    logic [31:0] x;
    x = rng[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng[stream] = x;
    return x;
  endfunction

  // geometry

  function automatic int ceil_div(input int a, input int b);
    return (a + b - 1) / b;
  endfunction

  function automatic int max_int(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int min_int(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  // region of slot k: CTUs in raster order, down each region column inside a CTU
  function automatic void slot_region(input int width, input int height, input int k, output int x, output int y);
    int index;
    index = 0;
    x = 0;
    y = 0;
    for (int cy = 0; cy < ceil_div(height, 4); cy++) begin
      for (int cx = 0; cx < ceil_div(width, 4); cx++) begin
        for (int rx = 4 * cx; rx <= min_int(4 * cx + 3, width - 1); rx++) begin
          for (int ry = 4 * cy; ry <= min_int(4 * cy + 3, height - 1); ry++) begin
            if (index == k) begin
              x = rx;
              y = ry;
              return;
            end
            index++;
          end
        end
      end
    end
  endfunction

  // dbk and org words of the area that region (x, y) emits
  function automatic int area_words(input int width, input int height, input int x, input int y);
    int luma_width;
    int luma_rows;
    int chroma_width;
    int chroma_rows;
    luma_width = ((x == width - 1) ? 16 * width - 1 : 16 * x + 11) - max_int(16 * x - 4, 0) + 1;
    luma_rows = ((y == height - 1) ? 16 * height - 1 : 16 * y + 11) - max_int(16 * y - 4, 0) + 1;
    chroma_width = ((x == width - 1) ? 8 * width - 1 : 8 * x + 4) - max_int(8 * x - 3, 0) + 1;
    chroma_rows = ((y == height - 1) ? 8 * height - 1 : 8 * y + 4) - max_int(8 * y - 3, 0) + 1;
    return luma_rows * ceil_div(luma_width, 4) + 2 * chroma_rows * ceil_div(chroma_width, 4);
  endfunction

  function automatic int region_words(input int link, input int pic, input int k);
    int x;
    int y;
    if (link == REC) return REC_PER_REGION;
    if (link == SIDE) return SIDE_PER_REGION;
    slot_region(pic_width[pic], pic_height[pic], k, x, y);
    return area_words(pic_width[pic], pic_height[pic], x, y);
  endfunction

  // words of a CTU's parameter record, from its header
  function automatic int par_record_words(input logic [63:0] header);
    int words;
    words = 1;
    if (!header[19] && !header[20]) begin
      if (header[16]) words += 16;
      if (header[17]) words += 4;
      if (header[18]) words += 4;
    end
    return words;
  endfunction

  // register file as the interface document gives it
  function automatic logic [31:0] register_value(input logic [7:0] addr, input logic [31:0] data);
    int width;
    int height;
    case (addr)
      ADDR_CONTROL: return data & 32'h0000_001F;
      ADDR_PICTURE_SIZE: begin
        width = int'(data[7:0]);
        height = int'(data[24:16]);
        width = min_int(max_int(width, 1), 240);
        height = min_int(max_int(height, 1), 270);
        return (32'(height) << 16) | 32'(width);
      end
      ADDR_LAMBDA: return data & 32'h0000_FFFF;
      ADDR_DEBLOCK_OFFSETS: return data & 32'h001F_1F1F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_setting(input int r);
    case (r)
      0: return RESET_CONTROL;
      1: return RESET_PICTURE_SIZE;
      2: return RESET_LAMBDA;
      default: return RESET_DEBLOCK_OFFSETS;
    endcase
  endfunction

  // case loading and checking

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fatal($sformatf("cannot open %s", path));
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string folder;
    int totals [0:4];
    int limits [0:4];
    logic [31:0] file [0:3];
    logic [63:0] header;
    int x;
    int y;
    int words;
    int expected_words [0:4];
    int position;
    int ctus;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    require_file({folder, "len.hex"});
    require_file({folder, "pics.hex"});
    require_file({folder, "rec.hex"});
    require_file({folder, "side.hex"});
    require_file({folder, "org.hex"});
    require_file({folder, "dbk.hex"});
    require_file({folder, "par.hex"});
    require_file({folder, "reg.hex"});
    $readmemh({folder, "len.hex"}, len_mem);
    n_pics = int'(len_mem[0]);
    for (int s = 0; s < 5; s++) totals[s] = int'(len_mem[1 + s]);
    n_reg = int'(len_mem[6]);
    limits[S_REC] = MAX_REC;
    limits[S_SIDE] = MAX_SIDE;
    limits[S_ORG] = MAX_ORG;
    limits[S_DBK] = MAX_DBK;
    limits[S_PAR] = MAX_PAR;
    if (n_pics < 1 || n_pics > MAX_PICS || n_reg > MAX_REG) fatal($sformatf("case %s: %0d pictures or %0d writes is beyond the bench's storage", name, n_pics, n_reg));
    for (int s = 0; s < 5; s++) begin
      if (totals[s] > limits[s]) fatal($sformatf("case %s: stream %0d has %0d words, beyond the bench's storage", name, s, totals[s]));
    end
    $readmemh({folder, "pics.hex"}, pics_mem);
    $readmemh({folder, "rec.hex"}, rec_mem);
    $readmemh({folder, "side.hex"}, side_mem);
    $readmemh({folder, "org.hex"}, org_mem);
    $readmemh({folder, "dbk.hex"}, dbk_mem);
    $readmemh({folder, "par.hex"}, par_mem);
    if (n_reg > 0) $readmemh({folder, "reg.hex"}, reg_mem);

    // picture table
    for (int p = 0; p < n_pics; p++) begin
      for (int s = 0; s < 5; s++) pic_start[p][s] = int'(pics_mem[8 * p + s]);
      pic_reg_start[p] = int'(pics_mem[8 * p + 5]);
      pic_reg_count[p] = int'(pics_mem[8 * p + 6]);
    end
    for (int p = 0; p < n_pics; p++) begin
      for (int s = 0; s < 5; s++) begin
        pic_words[p][s] = ((p + 1 < n_pics) ? pic_start[p + 1][s] : totals[s]) - pic_start[p][s];
      end
    end

    // settings of each picture, from the reset values and the writes so far
    file[0] = RESET_CONTROL;
    file[1] = RESET_PICTURE_SIZE;
    file[2] = RESET_LAMBDA;
    file[3] = RESET_DEBLOCK_OFFSETS;
    for (int p = 0; p < n_pics; p++) begin
      if (pic_reg_start[p] + pic_reg_count[p] > n_reg) fatal($sformatf("case %s: picture %0d writes past the end of reg.hex", name, p));
      for (int i = pic_reg_start[p]; i < pic_reg_start[p] + pic_reg_count[p]; i++) begin
        if (reg_mem[2 * i] < 4) file[reg_mem[2 * i]] = register_value(reg_mem[2 * i][7:0], reg_mem[2 * i + 1]);
      end
      for (int r = 0; r < 4; r++) pic_settings[p][r] = file[r];
      pic_width[p] = int'(file[1][7:0]);
      pic_height[p] = int'(file[1][24:16]);
    end

    // every stream must fit the picture size, and the parameter words its CTUs
    for (int p = 0; p < n_pics; p++) begin
      expected_words[S_REC] = REC_PER_REGION * pic_width[p] * pic_height[p];
      expected_words[S_SIDE] = SIDE_PER_REGION * pic_width[p] * pic_height[p];
      words = 0;
      if (ceil_div(pic_width[p], 4) * ceil_div(pic_height[p], 4) > MAX_CTUS) fatal($sformatf("case %s picture %0d: more CTUs than the bench keeps", name, p));
      for (int k = 0; k < pic_width[p] * pic_height[p]; k++) begin
        slot_region(pic_width[p], pic_height[p], k, x, y);
        words += area_words(pic_width[p], pic_height[p], x, y);
        ctu_dbk_end[p][(y / 4) * ceil_div(pic_width[p], 4) + x / 4] = words;
      end
      expected_words[S_ORG] = words;
      expected_words[S_DBK] = words;
      for (int s = 0; s < 4; s++) begin
        if (pic_words[p][s] != expected_words[s]) fatal($sformatf("case %s picture %0d: stream %0d has %0d words, %0dx%0d regions need %0d", name, p, s, pic_words[p][s], pic_width[p], pic_height[p], expected_words[s]));
      end
      position = 0;
      ctus = 0;
      while (position < pic_words[p][S_PAR]) begin
        header = par_mem[pic_start[p][S_PAR] + position];
        if (!header[63] || int'(header[7:0]) != ctus % ceil_div(pic_width[p], 4) || int'(header[15:8]) != ctus / ceil_div(pic_width[p], 4) || int'(header[39:24]) != p + 1) begin
          fatal($sformatf("case %s picture %0d: parameter word %0d (%h) is not the header of CTU %0d", name, p, position, header, ctus));
        end
        position += par_record_words(header);
        ctus++;
      end
      if (position != pic_words[p][S_PAR] || ctus != ceil_div(pic_width[p], 4) * ceil_div(pic_height[p], 4)) begin
        fatal($sformatf("case %s picture %0d: parameter words do not make %0d CTU records", name, p, ceil_div(pic_width[p], 4) * ceil_div(pic_height[p], 4)));
      end
    end
    $display("case %s: %0d pictures, %0d rec, %0d side, %0d org, %0d dbk and %0d par words, %0d register writes", name, n_pics, totals[S_REC], totals[S_SIDE], totals[S_ORG], totals[S_DBK], totals[S_PAR], n_reg);
  endtask

  // play list

  task automatic add_picture(input int pic, input bit go);
    if (play_len >= MAX_PLAY) fatal("play list full");
    play_pic[play_len] = pic;
    since_reset = since_reset + 1;
    play_count[play_len] = since_reset;
    play_go[play_len] = go;
    play_go_cycle[play_len] = cycle;
    play_len = play_len + 1;
  endtask

  task automatic release_picture(input int entry);
    play_go_cycle[entry] = cycle;
    play_go[entry] = 1'b1;
  endtask

  // core clock domain

  task automatic watch_core_reset();
    if (!rst_n) begin
      core_low_run = core_low_run + 1;
      core_high_run = 0;
    end else begin
      core_low_run = 0;
      if (core_high_run < 1000000) core_high_run = core_high_run + 1;
    end

    // The logic behind rst_n is reset from the second edge that sees it low (the first in test
    // mode). This block reads the ports as the edge before left them, so ready is checked from
    // the third edge (the second in test mode), and the sweep keeps the links closed after it.
    if (core_low_run >= 3 || (test_mode && core_low_run >= 2) || (core_high_run >= 1 && core_high_run <= SWEEP_CYCLES + 2)) begin
      if (rec_ready || org_ready || side_ready) begin
        error($sformatf("input link ready during core reset or sweep (rec %0b org %0b side %0b; rst_n low for %0d edges, then high for %0d)", rec_ready, org_ready, side_ready, core_low_run, core_high_run));
      end
    end
    if (core_low_run >= 3 && (dbk_valid || par_valid)) begin
      error($sformatf("output valid during core reset (dbk %0b par %0b)", dbk_valid, par_valid));
    end
  endtask

  task automatic describe_dbk(input int pic, input int pos, output string text);
    int x;
    int y;
    int first;
    int words;
    first = 0;
    text = "";
    for (int k = 0; k < pic_width[pic] * pic_height[pic]; k++) begin
      slot_region(pic_width[pic], pic_height[pic], k, x, y);
      words = area_words(pic_width[pic], pic_height[pic], x, y);
      if (pos < first + words) begin
        text = $sformatf("area of region (%0d, %0d), word %0d of %0d", x, y, pos - first, words);
        return;
      end
      first += words;
    end
  endtask

  task automatic take_dbk(input logic [39:0] data);
    int pic;
    logic [39:0] expected;
    string where;
    if (dbk_entry >= play_len) begin
      error($sformatf("dbk word %h with no picture outstanding", data));
      dbk_errors++;
      return;
    end
    pic = play_pic[dbk_entry];
    expected = dbk_mem[pic_start[pic][S_DBK] + dbk_pos];
    dbk_checked++;
    if (data !== expected) begin
      describe_dbk(pic, dbk_pos, where);
      error($sformatf("dbk mismatch: case %s picture %0d word %0d (dbk.hex word %0d, %s): expected %h, got %h", case_name, pic, dbk_pos, pic_start[pic][S_DBK] + dbk_pos, where, expected, data));
      dbk_errors++;
    end
    last_output_ns = $realtime;
    dbk_pos++;
    if (dbk_pos == ctu_dbk_end[pic][dbk_ctu]) begin
      ctu_areas_out[dbk_entry][dbk_ctu] = cycle;
      dbk_ctu++;
    end
    if (dbk_pos == pic_words[pic][S_DBK]) begin
      dbk_entry++;
      dbk_pos = 0;
      dbk_ctu = 0;
    end
  endtask

  task automatic take_par(input logic [63:0] data);
    int pic;
    logic [63:0] expected;
    if (par_entry >= play_len) begin
      error($sformatf("par word %h with no picture outstanding", data));
      par_errors++;
      return;
    end
    pic = play_pic[par_entry];
    expected = par_mem[pic_start[pic][S_PAR] + par_pos];

    // The header carries the picture count since the core reset, which the case counts from its first picture.
    if (par_left == 0) begin
      expected[39:24] = 16'(play_count[par_entry]);
      par_left = par_record_words(expected);
      par_record_len = par_left;
      if (par_entry == align_entry) begin
        header_cycle[par_ctu] = cycle;
        header_words[par_ctu] = par_left;
      end
      if (ctu_areas_out[par_entry][par_ctu] != 0) begin
        searches++;
        if (cycle - ctu_areas_out[par_entry][par_ctu] > search_worst) search_worst = cycle - ctu_areas_out[par_entry][par_ctu];
      end
    end
    last_output_ns = $realtime;
    par_checked++;
    if (data !== expected) begin
      error($sformatf("par mismatch: case %s picture %0d word %0d (par.hex word %0d, CTU record %0d, word %0d of %0d): expected %h, got %h", case_name, pic, par_pos, pic_start[pic][S_PAR] + par_pos, par_ctu, par_record_len - par_left, par_record_len, expected, data));
      par_errors++;
    end
    par_left--;
    if (par_left == 0) par_ctu++;
    par_pos++;
    if (par_pos == pic_words[pic][S_PAR]) begin
      par_entry++;
      par_pos = 0;
      par_ctu = 0;
      par_left = 0;
    end
  endtask

  task automatic check_outputs();
    // a valid word must hold until it moves, unless the core reset takes it away
    if (core_low_run == 0 && dbk_wait && (!dbk_valid || dbk_data !== dbk_held)) begin
      error($sformatf("dbk word %h dropped or changed before it moved", dbk_held));
    end
    if (core_low_run == 0 && par_wait && (!par_valid || par_data !== par_held)) begin
      error($sformatf("par word %h dropped or changed before it moved", par_held));
    end
    dbk_wait = dbk_valid && !dbk_ready && rst_n;
    dbk_held = dbk_data;
    par_wait = par_valid && !par_ready && rst_n;
    par_held = par_data;

    // Words after the first edge of a core reset belong to discarded pictures and are not checked.
    if (dbk_valid && dbk_ready) begin
      last_progress = cycle;
      if (core_low_run == 0 && outputs_quiet) begin
        error($sformatf("dbk word %h after a core reset, before any rec word", dbk_data));
      end
      if (core_low_run == 0) take_dbk(dbk_data);
    end
    if (par_valid && par_ready) begin
      last_progress = cycle;
      if (core_low_run == 0 && outputs_quiet) begin
        error($sformatf("par word %h after a core reset, before any rec word", par_data));
      end
      if (core_low_run == 0) take_par(par_data);
    end
  endtask

  function automatic string link_name(input int link);
    case (link)
      REC: return "rec";
      SIDE: return "side";
      default: return "org";
    endcase
  endfunction

  function automatic bit link_valid(input int link);
    case (link)
      REC: return rec_valid;
      SIDE: return side_valid;
      default: return org_valid;
    endcase
  endfunction

  function automatic bit link_ready(input int link);
    case (link)
      REC: return rec_ready;
      SIDE: return side_ready;
      default: return org_ready;
    endcase
  endfunction

  function automatic logic [39:0] link_word(input int link, input int pic, input int pos);
    case (link)
      REC: return rec_mem[pic_start[pic][S_REC] + pos];
      SIDE: return {8'h0, side_mem[pic_start[pic][S_SIDE] + pos]};
      default: return org_mem[pic_start[pic][S_ORG] + pos];
    endcase
  endfunction

  task automatic drive_link(input int link, input bit valid, input logic [39:0] word);
    case (link)
      REC: begin
        rec_valid <= valid;
        rec_data <= word;
      end
      SIDE: begin
        side_valid <= valid;
        side_data <= word[31:0];
      end
      default: begin
        org_valid <= valid;
        org_data <= word;
      end
    endcase
  endtask

  task automatic drop_valid(input int link);
    case (link)
      REC: rec_valid <= 1'b0;
      SIDE: side_valid <= 1'b0;
      default: org_valid <= 1'b0;
    endcase
  endtask

  task automatic restart_source(input int link, input int entry);
    src_entry[link] = entry;
    src_pos[link] = 0;
    src_region[link] = 0;
    src_region_end[link] = 0;
    src_region_open[link] = 1'b0;
    src_anchored[link] = 1'b0;
    src_anchor_wait[link] = 1'b0;
    src_gap[link] = 0;
  endtask

  // When paced, a region's words are offered from the start of its slot and must be in before the slot that the link's allowance names.
  task automatic accept_word(input int link);
    int pic;
    longint late;
    last_progress = cycle;
    src_accepted[link]++;
    if (src_accepted[link] == 1) src_first_accept[link] = cycle;
    if (link == REC && src_accepted[link] == 1) first_rec_ns = $realtime;
    src_last_accept[link] = cycle;
    if (link == REC) outputs_quiet = 1'b0;
    if (src_anchor_wait[link]) begin
      src_anchor_wait[link] = 1'b0;
      src_anchored[link] = 1'b1;
      src_slot_start[link] = cycle - 1;
      src_next_slot[link] = cycle - 1 + SLOT_CYCLES;
      src_deadline[link] = cycle - 1 + SLOT_CYCLES * src_allow[link];
      src_exempt[link] = 1'b1;
    end
    pic = play_pic[src_entry[link]];

    // The core counts a picture at least five clk cycles before its fifth rec word can come
    // in, and a read registered more than two clk and two reg_clk cycles later shows the count.
    if (link == REC && src_pos[link] == 0) status_start_quiet = status_quiet();
    if (link == REC && src_pos[link] == 4) begin
      status_due_count = play_count[src_entry[link]];
      status_due_ns = $realtime + (STATUS_CORE_CYCLES - STATUS_START_CYCLES) * period_ns + STATUS_REG_CYCLES * REG_PERIOD_NS;
      status_due_valid = !status_start_quiet && !status_quiet();
      status_due_probed = 1'b0;
    end
    src_pos[link]++;
    if (src_pos[link] == src_region_end[link]) begin
      src_region_open[link] = 1'b0;
      if (mode == PACED && !src_exempt[link]) begin
        late = cycle - src_slot_start[link];
        src_paced_regions[link]++;
        if (late > src_worst_late[link]) src_worst_late[link] = late;
        if (cycle > src_deadline[link]) begin
          src_late_regions[link]++;
          error($sformatf("%s link fell behind: region %0d of picture %0d finished %0d cycles after its slot started (allowed %0d)", link_name(link), src_region[link], pic, late, SLOT_CYCLES * src_allow[link]));
        end
      end
      src_region[link]++;
      if (link == REC && row_pause_cycles > 0 && src_region[link] % (4 * pic_width[pic]) == 0 && src_pos[link] != pic_words[pic][link]) begin
        pause_until = cycle + row_pause_cycles;
      end
      if (src_pos[link] == pic_words[pic][link]) begin
        src_entry[link]++;
        src_pos[link] = 0;
        src_region[link] = 0;
      end
    end
  endtask

  function automatic bit source_may_offer(input int link);
    longint start;
    int entry;
    entry = src_entry[link];
    if (core_hold || entry >= play_len || !play_go[entry]) return 1'b0;
    if (cycle < pause_until) return 1'b0;
    if (mode == PACED && !src_region_open[link] && src_anchored[link]) begin
      start = src_next_slot[link];
      if (src_region[link] == 0 && play_go_cycle[entry] > start) start = play_go_cycle[entry];
      if (cycle < start) return 1'b0;
    end
    if (mode == STALLED) begin
      if (src_gap[link] == 0) begin
        logic [31:0] r;
        r = next_random(link);
        if (r[9:0] < 3) src_gap[link] = 30 + int'(r[18:10]);
        else if (r[9:0] < 400) src_gap[link] = 1 + int'(r[21:20]);
      end
      if (src_gap[link] > 0) begin
        src_gap[link]--;
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic open_region(input int link);
    int pic;
    longint start;
    pic = play_pic[src_entry[link]];
    src_region_open[link] = 1'b1;
    src_region_end[link] = src_pos[link] + region_words(link, pic, src_region[link]);
    if (mode != PACED) return;
    if (!src_anchored[link]) begin
      src_anchor_wait[link] = 1'b1;
      return;
    end
    start = src_next_slot[link];
    if (src_region[link] == 0 && play_go_cycle[src_entry[link]] > start) start = play_go_cycle[src_entry[link]];
    src_slot_start[link] = start;
    src_next_slot[link] = start + SLOT_CYCLES;
    src_deadline[link] = start + SLOT_CYCLES * src_allow[link];
    src_exempt[link] = 1'b0;
  endtask

  function automatic bit source_moved(input int link);
    return link_valid(link) && link_ready(link);
  endfunction

  task automatic run_source(input int link, input bit moved);
    if (!link_valid(link) || moved) begin
      if (source_may_offer(link)) begin
        if (!src_region_open[link]) open_region(link);
        drive_link(link, 1'b1, link_word(link, play_pic[src_entry[link]], src_pos[link]));
      end else if (mode == STALLED) begin
        drive_link(link, 1'b0, {next_random(link)[7:0], next_random(link)});
      end else begin
        drop_valid(link);
      end
    end
  endtask

  // The last four dbk words of CTU c (in CTU row 1 or below, not the last CTU) wait until a set
  // time after the header of CTU c - 1. The search of a one-region-high CTU is slower than
  // its accumulation, so CTU c's bank is offered before CTU c - 1's signature is stored and
  // its search starts at once with a read of the signature above. The store is accepted about
  // a record's length after the header, and the area after the held words starts its
  // top-ring read seven cycles after their release, so the release time steps by one cycle
  // from CTU to CTU to bring that read next to the signature write and read.
  function automatic bit dbk_held_back();
    int pic;
    int columns;
    int ctus;
    int c;
    if (dbk_entry != align_entry) return 1'b0;
    pic = play_pic[dbk_entry];
    columns = ceil_div(pic_width[pic], 4);
    ctus = columns * ceil_div(pic_height[pic], 4);
    c = dbk_ctu;
    if (c < columns || c > ctus - 2 || dbk_pos != ctu_dbk_end[pic][c] - 4) return 1'b0;
    if (par_entry < align_entry || (par_entry == align_entry && (par_ctu < c - 1 || (par_ctu == c - 1 && par_left == 0)))) return 1'b1;
    return cycle < header_cycle[c - 1] + header_words[c - 1] + align_offset + (c - columns);
  endfunction

  task automatic run_sinks();
    logic [31:0] r;
    if (align_entry >= 0) begin
      dbk_ready <= !dbk_held_back();
      par_ready <= 1'b1;
      return;
    end
    if (par_hold_cycles > 0) begin
      dbk_ready <= 1'b1;
      par_ready <= (cycle % (par_hold_cycles + par_open_cycles)) >= par_hold_cycles;
      return;
    end
    if (!random_sinks) begin
      dbk_ready <= 1'b1;
      par_ready <= 1'b1;
      return;
    end
    for (int s = 0; s < 2; s++) begin
      if (sink_gap[s] == 0) begin
        r = next_random(3 + s);
        if (r[9:0] < 3) sink_gap[s] = 20 + int'(r[18:10]);
        else if (r[9:0] < 350) sink_gap[s] = 1 + int'(r[21:20]);
      end
      if (sink_gap[s] > 0) sink_gap[s]--;
    end
    dbk_ready <= (sink_gap[0] == 0);
    par_ready <= (sink_gap[1] == 0);
  endtask

  task automatic step_core_reset();
    if (core_reset_busy) begin
      if (!rst_n) core_reset_edges = core_reset_edges + 1;
      if (core_reset_edges >= core_reset_length) begin
        rst_n <= 1'b1;
        core_reset_busy = 1'b0;
        core_hold = 1'b0;
        core_quiet_ns = $realtime + STATUS_QUIET_CYCLES * REG_PERIOD_NS;
      end
    end else if (core_reset_request) begin
      core_reset_request = 1'b0;
      core_reset_busy = 1'b1;
      core_reset_edges = 0;
      core_hold = 1'b1;
      core_resets = core_resets + 1;
      rst_n <= 1'b0;
      core_quiet_ns = 1.0e12;
      status_due_count = 0;
      status_due_valid = 1'b0;
      for (int link = 0; link < 3; link++) begin
        restart_source(link, core_reset_restart);
        drop_valid(link);
      end
      dbk_entry = core_reset_restart;
      dbk_pos = 0;
      dbk_ctu = 0;
      par_entry = core_reset_restart;
      par_pos = 0;
      par_left = 0;
      par_ctu = 0;
      outputs_quiet = 1'b1;
    end
  endtask

  function automatic logic [255:0] output_snapshot();
    return {rec_ready, org_ready, side_ready, dbk_valid, dbk_data, par_valid, par_data, reg_ack, reg_rdata, scan_out};
  endfunction

  task automatic watchdog();
    bit pending;
    pending = (dbk_entry < play_len) || (par_entry < play_len);
    for (int link = 0; link < 3; link++) begin
      if (src_entry[link] < play_len && play_go[src_entry[link]]) pending = 1'b1;
    end
    if (!pending || core_reset_busy) last_progress = cycle;
    if (cycle - last_progress > STALL_LIMIT) begin
      fatal($sformatf("watchdog time-out: no link moved for %0d cycles (rec %0d side %0d org %0d words in, dbk %0d par %0d words out; entries rec %0d side %0d org %0d dbk %0d par %0d of %0d)", STALL_LIMIT, src_accepted[REC], src_accepted[SIDE], src_accepted[ORG], dbk_checked, par_checked, src_entry[REC], src_entry[SIDE], src_entry[ORG], dbk_entry, par_entry, play_len));
    end
    if (cycle > cycle_limit) fatal($sformatf("watchdog time-out: run longer than %0d cycles", cycle_limit));
  endtask

  always @(posedge clk) begin
    bit moved [0:2];
    cycle = cycle + 1;
    watch_core_reset();
    check_outputs();
    if (idle_watch && output_snapshot() !== idle_outputs) begin
      idle_changes++;
      error("an output changed during the idle stretch");
      idle_outputs = output_snapshot();
    end
    for (int link = 0; link < 3; link++) begin
      moved[link] = source_moved(link);
      if (moved[link]) accept_word(link);
    end
    step_core_reset();
    for (int link = 0; link < 3; link++) run_source(link, moved[link]);
    run_sinks();
    watchdog();
  end

  // register port checks
  always @(posedge reg_clk) begin
    if (!reg_rst_n) reg_low_run = reg_low_run + 1;
    else reg_low_run = 0;
    if (reg_low_run >= 3) reg_reset_acted = 1'b1;
    if (reg_low_run >= 3 && reg_ack) error("reg_ack high during the register reset");
    if (reg_reset_acted && reg_ack && !reg_ack_before && !reg_req_before) error("reg_ack rose without a request");
    reg_ack_before = reg_ack;
    reg_req_before = reg_req;
  end

  // Register port tasks start and end just after a rising edge of reg_clk.

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    int waited;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited == 1) reg_request_ns = $realtime;
      if (waited > 200) fatal($sformatf("no reg_ack for the %s of address %h", write ? "write" : "read", addr));
    end while (!reg_ack);
    rdata = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 200) fatal($sformatf("reg_ack stays high after the access to address %h", addr));
    end while (reg_ack);
    reg_accesses++;
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) error($sformatf("register %h (%s) reads %h, expected %h", addr, what, data, expected));
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) @(posedge reg_clk);
  endtask

  // A request may go out in the very cycle that the register reset ends.
  task automatic reg_reset(input int length, input bit first_write, input logic [7:0] addr, input logic [31:0] data);
    reg_rst_n <= 1'b0;
    reg_quiet_ns = 1.0e12;
    reg_cycles(length);
    reg_rst_n <= 1'b1;
    reg_quiet_ns = $realtime + STATUS_QUIET_CYCLES * REG_PERIOD_NS;
    reg_resets++;
    seq_floor_valid = 1'b0;
    if (first_write) reg_write_word(addr, data);
  endtask

  task automatic core_reset_start(input int length, input int restart);
    core_reset_length = length;
    core_reset_restart = restart;
    core_reset_request = 1'b1;
  endtask

  task automatic core_reset_wait();
    while (core_reset_request || core_reset_busy) @(posedge reg_clk);
  endtask

  // The core re-sends its status after either reset, and a change may wait behind that.
  function automatic bit status_quiet();
    return $realtime < core_quiet_ns || $realtime < reg_quiet_ns;
  endfunction

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
    if (status[31:27] !== 5'b0) error($sformatf("STATUS %h has unused bits set", status));

    // A request registered on the bound itself may see either count, so the check starts half a picosecond later.
    if (status_due_valid && reg_request_ns > status_due_ns + 0.0005 && reg_request_ns >= core_quiet_ns && reg_request_ns >= reg_quiet_ns) begin
      status_checks++;
      if (int'(status[15:0]) < status_due_count) begin
        error($sformatf("STATUS %h in a read registered at %0.3f ns: picture count %0d was due from %0.3f ns", status, reg_request_ns, status_due_count, status_due_ns));
      end
    end
  endtask

  // A count beyond the pictures sent can be the one from before a core reset, still crossing.
  // The first read is registered in the first reg_clk cycle after the picture's bound, and
  // the next follow without a gap.
  task automatic wait_picture_count(input int count);
    logic [31:0] status;
    int polls;
    int stale;
    int waited;
    polls = 0;
    stale = 0;
    waited = 0;
    while (status_due_count < count) begin
      reg_cycles(1);
      waited++;
      if (waited > 8 * POLL_LIMIT) fatal($sformatf("the fifth rec word of the picture counted %0d does not come in", count));
    end
    if (!status_due_probed && status_due_valid) begin
      while ($realtime + REG_PERIOD_NS <= status_due_ns + 0.0005) @(posedge reg_clk);
      status_probes++;
    end
    status_due_probed = 1'b1;
    forever begin
      read_status(status);
      if (int'(status[15:0]) > since_reset) begin
        stale++;
        if (stale == 20) error($sformatf("STATUS picture count %0d is beyond the %0d pictures sent since the core reset", status[15:0], since_reset));
      end else if (int'(status[15:0]) >= count) begin
        break;
      end
      polls++;
      if (polls > POLL_LIMIT) fatal($sformatf("STATUS picture count stays at %0d, waiting for %0d", status[15:0], count));
    end
  endtask

  task automatic wait_register_change(input logic [7:0] addr, input logic [7:0] previous, output logic [7:0] now);
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      reg_read(addr, data);
      now = data[7:0];
      if (now != previous) break;
      polls++;
      if (polls > POLL_LIMIT) fatal($sformatf("register %h stays at %h", addr, previous));
      reg_cycles(2);
    end
  endtask

  // The settings are in once a transfer that opened after the last write is open, or has been taken.
  task automatic commit_settings();
    logic [31:0] status;
    logic [31:0] data;
    logic [7:0] previous;
    int polls;
    if (!seq_floor_valid) fatal("bench: settings committed before they were written after a register reset");
    polls = 0;
    forever begin
      reg_read(ADDR_COMMIT_SEQ, data);
      previous = data[7:0];
      read_status(status);
      if (!status[24] && !status[25]) begin
        reg_write_word(ADDR_COMMIT, 32'h1);
        wait_register_change(ADDR_COMMIT_SEQ, previous, last_commit_seq);
        break;
      end
      if (status[24] && previous != seq_floor) begin
        last_commit_seq = previous;
        break;
      end
      polls++;
      if (polls > 200) fatal($sformatf("a transfer that opened before the settings were written stays open (STATUS %h, COMMIT_SEQ %h), so the next picture would take stale settings", status, previous));
      reg_cycles(4);
    end
    reg_cycles(4);
  endtask

  // the writes of a picture, or with from_first those of every picture up to it
  task automatic write_settings(input int pic, input bit from_first);
    int first;
    logic [31:0] data;
    first = from_first ? 0 : pic_reg_start[pic];
    if (first == pic_reg_start[pic] + pic_reg_count[pic]) return;
    for (int i = first; i < pic_reg_start[pic] + pic_reg_count[pic]; i++) begin
      reg_write_word(reg_mem[2 * i][7:0], reg_mem[2 * i + 1]);
    end
    reg_read(ADDR_COMMIT_SEQ, data);
    seq_floor = data[7:0];
    seq_floor_valid = 1'b1;
  endtask

  task automatic prepare_picture(input int pic, input bit from_first);
    write_settings(pic, from_first);
    commit_settings();
  endtask

  // every setting of a picture, as software writes them
  task automatic write_picture_settings(input int pic);
    for (int r = 0; r < 4; r++) reg_write_word(8'(r), pic_settings[pic][r]);
  endtask

  // The commit recipe of the settings: commit, wait until COMMIT_SEQ shows the new transfer
  // and STATUS no commit waiting, then wait four more register cycles before the picture.
  task automatic commit_by_recipe(input string what);
    logic [31:0] status;
    logic [31:0] data;
    logic [7:0] previous;
    real deadline;
    reg_read(ADDR_COMMIT_SEQ, data);
    previous = data[7:0];
    reg_write_word(ADDR_COMMIT, 32'h1);
    deadline = $realtime + RECIPE_LIMIT * REG_PERIOD_NS;
    forever begin
      reg_read(ADDR_COMMIT_SEQ, data);
      read_status(status);
      if (data[7:0] != previous && !status[25]) break;
      if ($realtime > deadline) begin
        fatal($sformatf("%s: no transfer of the commit within %0d register cycles (COMMIT_SEQ %h, %h before the commit; STATUS %h)", what, RECIPE_LIMIT, data[7:0], previous, status));
      end
    end
    last_commit_seq = data[7:0];
    reg_cycles(4);
  endtask

  // After a register reset its own transfer opens first, so that the file can be written again behind it.
  task automatic rewrite_settings(input int pic);
    logic [7:0] seq;
    wait_register_change(ADDR_COMMIT_SEQ, 8'h00, seq);
    write_settings(pic, 1'b1);
  endtask

  // both resets, then the case
  task automatic start_case(input string name, input int core_length);
    logic [7:0] seq;
    load_case(name);
    if (core_reset_busy) begin
      core_reset_length = core_length;
    end else begin
      core_reset_start(core_length, play_len);
    end
    reg_reset(8, 1'b0, 8'h0, 32'h0);
    core_reset_wait();
    since_reset = 0;
    wait_register_change(ADDR_COMMIT_SEQ, 8'h00, seq);
  endtask

  task automatic wait_entry_started(input int entry, input int link, input int words);
    while (src_entry[link] < entry || (src_entry[link] == entry && src_pos[link] < words)) @(posedge reg_clk);
  endtask

  task automatic wait_entry_done(input int entry);
    while (dbk_entry <= entry || par_entry <= entry || src_entry[REC] <= entry || src_entry[SIDE] <= entry || src_entry[ORG] <= entry) @(posedge reg_clk);
  endtask

  task automatic wait_all_done();
    if (play_len > 0) wait_entry_done(play_len - 1);
  endtask

  // Pictures first to last of the case, each committed once the one before has begun. Each
  // is released a few core cycles after a register cycle, a step more than the one before,
  // so that pictures that start at once meet the register clock at every phase.
  task automatic play_case(input int first, input int last);
    for (int p = first; p <= last; p++) begin
      if (since_reset > 0) wait_picture_count(since_reset);
      prepare_picture(p, 1'b0);
      repeat (play_len % 5) @(posedge clk);
      add_picture(p, 1'b1);
    end
    wait_picture_count(since_reset);
  endtask

  // a pause in core cycles, in which no unexpected word may come out
  task automatic drain(input int cycles);
    longint end_cycle;
    end_cycle = cycle + cycles;
    while (cycle < end_cycle) @(posedge reg_clk);
  endtask

  task automatic play_whole_case(input string name);
    start_case(name, 16);
    play_case(0, n_pics - 1);
    wait_all_done();
    drain(500);
  endtask

  // runs

  task automatic run_workload();
    longint window_start;
    real start_ns;
    real end_ns;
    mode = PACED;
    play_whole_case("workload");
    $display("FIGURE workload_start_ns %0d", longint'($floor(first_rec_ns)));
    $display("FIGURE workload_end_ns %0d", longint'($ceil(last_output_ns)));

    // idle stretch, clock running and no valid input
    @(posedge clk);
    start_ns = $realtime;
    idle_outputs = output_snapshot();
    idle_watch = 1'b1;
    window_start = cycle;
    while (cycle < window_start + 4000) @(posedge clk);
    idle_watch = 1'b0;
    end_ns = $realtime;
    $display("idle stretch: %0d cycles, %0d output changes", cycle - window_start, idle_changes);
    $display("FIGURE idle_start_ns %0d", longint'($ceil(start_ns)));
    $display("FIGURE idle_end_ns %0d", longint'($floor(end_ns)));
    @(posedge reg_clk);
  endtask

  task automatic run_throughput();
    int regions;
    longint span;
    mode = FREE;
    play_whole_case("basic");
    regions = 0;
    for (int e = 0; e < play_len; e++) regions += pic_width[play_pic[e]] * pic_height[play_pic[e]];
    span = src_last_accept[REC] - src_first_accept[REC];
    $display("throughput: %0d regions, first rec word at cycle %0d, last at cycle %0d", regions, src_first_accept[REC], src_last_accept[REC]);
    $display("FIGURE region_cycles %0d", (span + regions - 2) / (regions - 1));
  endtask

  task automatic run_stalls();
    mode = STALLED;
    random_sinks = 1'b1;
    play_whole_case("basic");
    play_whole_case("edges");
  endtask

  // A middle CTU row with free-running links, short CTUs behind a parameter sink that holds
  // ready low for long stretches and again behind timed dbk holds, then links that pause
  // after each CTU row.
  task automatic run_pressure();
    mode = FREE;
    start_case("pressure", 16);
    play_case(0, 0);
    wait_all_done();
    par_hold_cycles = 2000;
    par_open_cycles = 300;
    play_case(1, 1);
    wait_all_done();
    par_hold_cycles = 0;
    align_offset = -11;
    play_case(1, 1);
    align_entry = play_len - 1;
    wait_all_done();
    align_entry = -1;
    row_pause_cycles = 400;
    play_case(2, 2);
    wait_all_done();
    row_pause_cycles = 0;
    drain(500);
  endtask

  task automatic run_edges();
    mode = FREE;
    play_whole_case("edges");
    play_whole_case("tiny");
  endtask

  task automatic run_flat();
    mode = FREE;
    play_whole_case("flat");
  endtask

  task automatic run_noise();
    mode = PACED;
    play_whole_case("noise");
  endtask

  // register file checks, mid-picture commits, a commit while a transfer is open
  task automatic run_regs();
    logic [31:0] status;
    logic [31:0] data;
    logic [7:0] seq;
    logic [7:0] taken;
    int entry;
    mode = FREE;
    load_case("regs");

    // power-on, with a write in the first register cycle after the reset
    core_reset_length = 16;
    reg_reset(8, 1'b1, ADDR_LAMBDA, 32'h1234_BEEF);
    core_reset_wait();
    since_reset = 0;
    expect_register(ADDR_LAMBDA, 32'h0000_BEEF, "LAMBDA written in the first cycle after reset");
    expect_register(ADDR_CONTROL, RESET_CONTROL, "CONTROL reset value");
    expect_register(ADDR_PICTURE_SIZE, RESET_PICTURE_SIZE, "PICTURE_SIZE reset value");
    expect_register(ADDR_DEBLOCK_OFFSETS, RESET_DEBLOCK_OFFSETS, "DEBLOCK_OFFSETS reset value");
    wait_register_change(ADDR_COMMIT_SEQ, 8'h00, seq);
    reg_cycles(32);
    read_status(status);
    if (status[15:0] !== 16'h0 || status[26:24] !== 3'b000) begin
      error($sformatf("STATUS %h after reset: expected picture count 0, core out of reset, its transfer taken", status));
    end

    // fields, clamps and unused bits
    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFF);
    expect_register(ADDR_CONTROL, 32'h0000_001F, "CONTROL fields");
    reg_write_word(ADDR_LAMBDA, 32'hFFFF_FFFF);
    expect_register(ADDR_LAMBDA, 32'h0000_FFFF, "LAMBDA field");
    reg_write_word(ADDR_DEBLOCK_OFFSETS, 32'hFFFF_FFFF);
    expect_register(ADDR_DEBLOCK_OFFSETS, 32'h001F_1F1F, "DEBLOCK_OFFSETS fields");
    reg_write_word(ADDR_PICTURE_SIZE, 32'h0000_0000);
    expect_register(ADDR_PICTURE_SIZE, 32'h0001_0001, "PICTURE_SIZE clamped up");
    reg_write_word(ADDR_PICTURE_SIZE, 32'hFFFF_FFFF);
    expect_register(ADDR_PICTURE_SIZE, 32'h010E_00F0, "PICTURE_SIZE clamped down");
    reg_write_word(ADDR_PICTURE_SIZE, 32'h0105_00EF);
    expect_register(ADDR_PICTURE_SIZE, 32'h0105_00EF, "PICTURE_SIZE in range");
    reg_write_word(8'h07, 32'hFFFF_FFFF);
    expect_register(8'h07, 32'h0, "unlisted address");
    reg_write_word(8'hFF, 32'hFFFF_FFFF);
    expect_register(8'hFF, 32'h0, "unlisted address");
    reg_read(ADDR_COMMIT_SEQ, data);
    reg_write_word(ADDR_COMMIT_SEQ, 32'h0000_00A5);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_COMMIT_SEQ, data, "COMMIT_SEQ after writes to STATUS and COMMIT_SEQ");
    reg_read(ADDR_COMMIT, status);
    expect_register(ADDR_COMMIT_SEQ, data, "COMMIT_SEQ after a read of COMMIT");
    read_status(status);
    if (status[24] !== 1'b0) error($sformatf("STATUS %h: a transfer opened without a commit", status));

    // back to the reset values, then the case
    reg_write_word(ADDR_CONTROL, RESET_CONTROL);
    reg_write_word(ADDR_PICTURE_SIZE, RESET_PICTURE_SIZE);
    reg_write_word(ADDR_LAMBDA, RESET_LAMBDA);
    reg_write_word(ADDR_DEBLOCK_OFFSETS, RESET_DEBLOCK_OFFSETS);
    prepare_picture(0, 1'b0);
    add_picture(0, 1'b1);
    for (int p = 1; p < n_pics; p++) begin
      entry = play_len - 1;
      taken = last_commit_seq;

      // commit in the middle of the picture before
      wait_picture_count(p);
      wait_entry_started(entry, REC, pic_words[play_pic[entry]][S_REC] / 2);
      prepare_picture(p, 1'b0);
      seq = last_commit_seq;
      read_status(status);
      if (int'(status[15:0]) != p || status[23:16] !== taken || status[24] !== 1'b1) begin
        error($sformatf("STATUS %h during picture %0d: expected count %0d, taken sequence %h, transfer open", status, p - 1, p, taken));
      end
      if (src_entry[REC] != entry) $display("note: picture %0d had all its rec words in before the commit of picture %0d", p - 1, p);

      // On the last picture, a write after the commit and two more commits while the transfer is open.
      if (p == n_pics - 1) begin
        reg_write_word(ADDR_LAMBDA, 32'h0000_7FFF);
        reg_write_word(ADDR_COMMIT, 32'h1);
        reg_write_word(ADDR_COMMIT, 32'h1);
        read_status(status);
        if (status[25:24] !== 2'b11) error($sformatf("STATUS %h after commits on an open transfer: expected transfer open and commit waiting", status));
        expect_register(ADDR_COMMIT_SEQ, {24'h0, seq}, "COMMIT_SEQ while a commit waits");
      end
      add_picture(p, 1'b1);

      // the picture takes the transfer that was open when it began
      wait_picture_count(p + 1);
      read_status(status);
      if (status[23:16] !== seq) error($sformatf("STATUS %h once picture %0d started: expected taken sequence %h", status, p, seq));
      if (p == n_pics - 1) begin
        wait_register_change(ADDR_COMMIT_SEQ, seq, taken);
        if (taken !== seq + 8'd1) error($sformatf("COMMIT_SEQ went from %h to %h; one transfer follows any number of waiting commits", seq, taken));
        reg_cycles(16);
        read_status(status);
        if (status[25:24] !== 2'b01 || status[23:16] !== seq) begin
          error($sformatf("STATUS %h after the waiting commit: expected taken %h, a transfer open, no commit waiting", status, seq));
        end
      end else begin
        reg_cycles(24);
        read_status(status);
        if (status[25:24] !== 2'b00) error($sformatf("STATUS %h after picture %0d took its transfer: expected none open", status, p));
      end
    end
    wait_all_done();
    drain(500);
    read_status(status);
    if (int'(status[15:0]) != n_pics) error($sformatf("STATUS %h at the end: expected picture count %0d", status, n_pics));
    expect_register(ADDR_LAMBDA, 32'h0000_7FFF, "LAMBDA written after the last commit");

    // register reset alone, with a write in its first cycle
    reg_reset(8, 1'b1, ADDR_DEBLOCK_OFFSETS, 32'h0001_0203);
    expect_register(ADDR_DEBLOCK_OFFSETS, 32'h0001_0203, "DEBLOCK_OFFSETS written in the first cycle after reset");
    expect_register(ADDR_CONTROL, RESET_CONTROL, "CONTROL after the register reset");
    expect_register(ADDR_PICTURE_SIZE, RESET_PICTURE_SIZE, "PICTURE_SIZE after the register reset");
    expect_register(ADDR_LAMBDA, RESET_LAMBDA, "LAMBDA after the register reset");
    wait_register_change(ADDR_COMMIT_SEQ, 8'h00, seq);
    reg_cycles(16);
    read_status(status);
    if (status[24] !== 1'b1) error($sformatf("STATUS %h after the register reset: expected its transfer open until a picture takes it", status));

    // STATUS must show the core's count again, although the bank was reset.
    for (int polls = 0; int'(status[15:0]) != n_pics; polls++) begin
      if (polls == 100) begin
        error($sformatf("STATUS %h after the register reset: the picture count does not return to %0d", status, n_pics));
        break;
      end
      reg_cycles(8);
      read_status(status);
    end

    // A register reset of one edge in test mode acts without the synchronizer. Test mode opens
    // every clock gate, so the core is held in reset and the port is parked on an unlisted address.
    reg_write_word(ADDR_LAMBDA, 32'h0000_1357);
    reg_read(8'hFF, data);
    core_reset_start(64, play_len);
    reg_cycles(2);
    test_mode <= 1'b1;
    reg_cycles(1);
    reg_reset(1, 1'b0, 8'h0, 32'h0);
    reg_cycles(4);
    test_mode <= 1'b0;
    core_reset_wait();
    expect_register(ADDR_LAMBDA, RESET_LAMBDA, "LAMBDA after a register reset of one edge in test mode");
    drain(SWEEP_CYCLES + 200);

    // The last picture changes every setting from its default and from the first picture.
    for (int r = 0; r < 4; r++) begin
      if (pic_settings[n_pics - 1][r] === pic_settings[0][r] || pic_settings[n_pics - 1][r] === reset_setting(r)) begin
        fatal("case regs: the last picture does not change every setting");
      end
    end

    // both resets, then a picture by the commit recipe
    core_reset_start(8, play_len);
    reg_reset(8, 1'b0, 8'h0, 32'h0);
    core_reset_wait();
    since_reset = 0;
    write_picture_settings(0);
    expect_register(ADDR_COMMIT_SEQ, 32'h1, "COMMIT_SEQ after both resets");
    commit_by_recipe("after both resets");
    add_picture(0, 1'b1);
    wait_all_done();
    drain(500);

    // register reset alone, then the recipe again for the next picture
    reg_reset(8, 1'b0, 8'h0, 32'h0);
    write_picture_settings(n_pics - 1);
    expect_register(ADDR_COMMIT_SEQ, 32'h1, "COMMIT_SEQ after a register reset alone");
    commit_by_recipe("after a register reset alone");
    add_picture(n_pics - 1, 1'b1);
    wait_picture_count(since_reset);
    read_status(status);
    if (status[23:16] !== last_commit_seq) begin
      error($sformatf("STATUS %h once the picture after the register reset started: expected taken sequence %h", status, last_commit_seq));
    end
    wait_all_done();
    drain(500);
    $display("regs: picture of new settings committed after a register reset alone");
  endtask

  task automatic wait_middle(output int entry);
    entry = play_len - 1;
    wait_picture_count(since_reset);
    wait_entry_started(entry, REC, pic_words[play_pic[entry]][S_REC] / 2);
  endtask

  // resets in mid-traffic, each at its minimum length, and the register reset across a transfer
  task automatic run_resets();
    logic [31:0] status;
    int entry;
    int pic;
    int restart;
    mode = FREE;
    load_case("reset");
    for (int p = 1; p < n_pics; p++) begin
      for (int r = 0; r < 4; r++) begin
        if (pic_settings[p][r] !== pic_settings[0][r]) fatal("case reset: the settings change between pictures");
      end
    end

    // power-on, both at the minimum lengths
    core_reset_length = 8;
    reg_reset(8, 1'b1, reg_mem[0][7:0], reg_mem[1]);
    core_reset_wait();
    since_reset = 0;
    rewrite_settings(0);
    commit_settings();
    add_picture(0, 1'b1);
    play_case(1, 1);

    // core reset alone; the next picture is offered in the first cycle after it
    wait_middle(entry);
    since_reset = 0;
    restart = play_len;
    add_picture(2, 1'b1);
    core_reset_start(8, restart);
    core_reset_wait();
    $display("resets: core reset alone in picture %0d", play_pic[entry]);
    play_case(3, 3);

    // register reset alone, after which the picture must still complete with its settings
    wait_middle(entry);
    reg_reset(8, 1'b1, reg_mem[0][7:0], reg_mem[1]);
    rewrite_settings(0);
    wait_entry_done(entry);
    $display("resets: register reset alone in picture %0d", play_pic[entry]);

    // The register reset's own transfer holds the reset values, so a core reset clears it. This one is long enough to read STATUS.
    restart = play_len;
    core_reset_start(160, restart);
    reg_cycles(12);
    read_status(status);
    if (status[26] !== 1'b1) error($sformatf("STATUS %h during a core reset: expected core in reset", status));
    core_reset_wait();
    since_reset = 0;
    play_case(4, 5);

    // both together
    wait_middle(entry);
    restart = play_len;
    core_reset_start(8, restart);
    reg_reset(8, 1'b1, reg_mem[0][7:0], reg_mem[1]);
    core_reset_wait();
    since_reset = 0;
    $display("resets: both resets in picture %0d", play_pic[entry]);
    rewrite_settings(0);
    read_status(status);
    if (status[15:0] !== 16'h0 || status[26] !== 1'b0) error($sformatf("STATUS %h after both resets: expected picture count 0, core out of reset", status));
    commit_settings();
    add_picture(0, 1'b1);
    play_case(1, 1);
    wait_all_done();

    // register reset in each register cycle around the transfer that a picture takes as it begins
    pic = 2;
    for (int offset = -1; offset <= 9; offset++) begin
      commit_settings();
      drain(SWEEP_CYCLES + 200);
      add_picture(pic, 1'b0);
      entry = play_len - 1;
      fork
        begin
          reg_cycles(2);
          release_picture(entry);
        end
        begin
          reg_cycles(2 + offset);
          reg_reset(8, 1'b1, reg_mem[0][7:0], reg_mem[1]);
          rewrite_settings(0);
        end
      join
      wait_entry_done(entry);

      // The first core reset lets the core take the reset values at once, the second our settings.
      for (int again = 0; again < 2; again++) begin
        restart = play_len;
        core_reset_start(8, restart);
        core_reset_wait();
        since_reset = 0;
        if (again == 0) commit_settings();
      end
      pic = (pic + 1) % n_pics;
    end
    $display("resets: register reset at register cycles -1 to 9 from the start of a picture");

    // one more picture after the sweep
    commit_settings();
    add_picture(pic, 1'b1);
    wait_all_done();

    // core reset in every fourth core cycle from the start of a picture, then the next picture in full
    for (int offset = 0; offset <= 32; offset += 4) begin
      commit_settings();
      add_picture(pic, 1'b0);
      entry = play_len - 1;
      release_picture(entry);
      repeat (offset) @(posedge clk);
      since_reset = 0;
      restart = play_len;
      pic = (pic + 1) % n_pics;
      add_picture(pic, 1'b1);
      core_reset_start(8, restart);
      core_reset_wait();
      wait_entry_done(restart);
    end
    $display("resets: core reset at core cycles 0 to 32 from the start of a picture");

    // A core reset begun in test mode acts without the synchronizer. It ends in functional mode,
    // and the register port is parked on an unlisted address while every clock gate is open.
    reg_read(8'hFF, status);
    @(posedge clk);
    test_mode <= 1'b1;
    restart = play_len;
    core_reset_start(16, restart);
    repeat (8) @(posedge clk);
    test_mode <= 1'b0;
    core_reset_wait();
    since_reset = 0;
    commit_settings();
    add_picture(pic, 1'b1);
    wait_all_done();
    $display("resets: core reset begun in test mode");
    drain(500);
    $display("resets: %0d core resets and %0d register resets", core_resets, reg_resets);
  endtask

  // verdict

  task automatic finish_run();
    bit complete;
    complete = (dbk_entry == play_len) && (par_entry == play_len);
    if (!complete) error($sformatf("run ended with pictures outstanding (dbk entry %0d, par entry %0d of %0d)", dbk_entry, par_entry, play_len));
    $display("checked: dbk %0d words (%0d mismatches), par %0d words (%0d mismatches)", dbk_checked, dbk_errors, par_checked, par_errors);
    $display("sent: rec %0d, side %0d, org %0d words; %0d register accesses", src_accepted[REC], src_accepted[SIDE], src_accepted[ORG], reg_accesses);
    $display("STATUS delay: %0d picture starts read at their bound, %0d reads checked", status_probes, status_checks);
    if (searches > 0) $display("search: %0d CTU headers, the latest %0d cycles after the CTU's last dbk word", searches, search_worst);
    if (mode == PACED) begin
      for (int link = 0; link < 3; link++) begin
        $display("pace of the %s link: %0d regions checked, the latest finished %0d cycles after its slot started (allowed %0d), %0d late", link_name(link), src_paced_regions[link], src_worst_late[link], SLOT_CYCLES * src_allow[link], src_late_regions[link]);
      end
    end
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin : control
    for (int link = 0; link < 3; link++) begin
      restart_source(link, 0);
      src_accepted[link] = 0;
      src_first_accept[link] = 0;
      src_last_accept[link] = 0;
      src_worst_late[link] = 0;
      src_late_regions[link] = 0;
      src_paced_regions[link] = 0;
      src_next_slot[link] = 0;
      src_slot_start[link] = 0;
      src_deadline[link] = 0;
      src_exempt[link] = 1'b0;
    end
    src_allow[REC] = 1;
    src_allow[SIDE] = 2;
    src_allow[ORG] = 3;
    sink_gap[0] = 0;
    sink_gap[1] = 0;
    for (int e = 0; e < MAX_PLAY; e++) begin
      for (int c = 0; c < MAX_CTUS; c++) ctu_areas_out[e][c] = 0;
      play_go[e] = 1'b0;
      play_pic[e] = 0;
      play_count[e] = 0;
      play_go_cycle[e] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int s = 0; s < 5; s++) rng[s] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (s + 1);
    @(posedge reg_clk);
    $display("hacksaw_dbf_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "throughput": run_throughput();
      "stalls": run_stalls();
      "edges": run_edges();
      "pressure": run_pressure();
      "flat": run_flat();
      "noise": run_noise();
      "regs": run_regs();
      "resets": run_resets();
      default: fatal($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
