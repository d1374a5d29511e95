// Hacksaw-DBF deblocking and enhanced-SAO decision unit
module hacksaw_dbf
  import hacksaw_pkg::*;
#(
  parameter int CANDIDATES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rec_valid,
  input  logic [39:0] rec_data,
  output logic        rec_ready,
  input  logic        org_valid,
  input  logic [39:0] org_data,
  output logic        org_ready,
  input  logic        side_valid,
  input  logic [31:0] side_data,
  output logic        side_ready,

  output logic        dbk_valid,
  output logic [39:0] dbk_data,
  input  logic        dbk_ready,

  output logic        par_valid,
  output logic [63:0] par_data,
  input  logic        par_ready,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic rst;
  logic reg_rst;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst       (reg_rst)
  );

  // Core reset copies, one flop per unit, so that each unit's reset tree starts from a
  // flop placed among its own registers. The keep attribute stops synthesis from merging
  // the copies back into one flop. link_in, dbk_out and param_out take the synchronizer
  // output itself, because their port registers must be in reset from the second edge
  // with rst_n low (the first in test mode), and a copy would make them one edge late. Units with gates spread
  // across the die also take rst as rst_next and load a kept copy of it next to each
  // gate, so that a gate enable sees its reset from a nearby flop in the same cycle as
  // the unit's copy.
  logic rst_q_config_shadow;
  logic rst_q_region_control;
  logic rst_q_row_store;
  logic rst_q_filter_window;
  logic rst_q_filter_control;
  logic rst_q_classify;
  logic rst_q_stat_accumulate;
  logic rst_q_rd_search;

  (* keep *) always_ff @(posedge clk) begin
    rst_q_config_shadow <= rst;
  end

  (* keep *) always_ff @(posedge clk) begin
    rst_q_region_control <= rst;
  end

  (* keep *) always_ff @(posedge clk) begin
    rst_q_row_store <= rst;
  end

  (* keep *) always_ff @(posedge clk) begin
    rst_q_filter_window <= rst;
  end

  (* keep *) always_ff @(posedge clk) begin
    rst_q_filter_control <= rst;
  end

  (* keep *) always_ff @(posedge clk) begin
    rst_q_classify <= rst;
  end

  (* keep *) always_ff @(posedge clk) begin
    rst_q_stat_accumulate <= rst;
  end

  (* keep *) always_ff @(posedge clk) begin
    rst_q_rd_search <= rst;
  end

  // input links
  logic        links_open;
  logic        rec_s_valid;
  logic [39:0] rec_s_data;
  logic        rec_s_ready;
  logic        rec_pin_valid;
  logic        side_s_valid;
  logic [31:0] side_s_data;
  logic        side_s_ready;
  logic        org_s_valid;
  logic [39:0] org_s_data;
  logic        org_s_ready;

  link_in u_link_in (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .links_open   (links_open),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready),
    .org_valid    (org_valid),
    .org_data     (org_data),
    .org_ready    (org_ready),
    .side_valid   (side_valid),
    .side_data    (side_data),
    .side_ready   (side_ready),
    .rec_s_valid  (rec_s_valid),
    .rec_s_data   (rec_s_data),
    .rec_s_ready  (rec_s_ready),
    .rec_pin_valid (rec_pin_valid),
    .side_s_valid (side_s_valid),
    .side_s_data  (side_s_data),
    .side_s_ready (side_s_ready),
    .org_s_valid  (org_s_valid),
    .org_s_data   (org_s_data),
    .org_s_ready  (org_s_ready)
  );

  // configuration and status crossings
  logic        xfer_req;
  cfg_t        xfer_cfg;
  logic        xfer_ack;
  logic        status_req;
  logic [23:0] status_data;
  logic        status_ack;

  reg_bank u_reg_bank (
    .clk         (reg_clk),
    .rst         (reg_rst),
    .test_mode   (test_mode),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .xfer_req    (xfer_req),
    .xfer_cfg    (xfer_cfg),
    .xfer_ack    (xfer_ack),
    .status_req  (status_req),
    .status_data (status_data),
    .status_ack  (status_ack),
    .core_rst    (rst_q_config_shadow)
  );

  logic take_req;
  logic take_ack;
  cfg_t cfg;
  logic cfg_valid;

  config_shadow u_config_shadow (
    .clk         (clk),
    .rst         (rst_q_config_shadow),
    .test_mode   (test_mode),
    .xfer_req    (xfer_req),
    .xfer_cfg    (xfer_cfg),
    .xfer_ack    (xfer_ack),
    .status_req  (status_req),
    .status_data (status_data),
    .status_ack  (status_ack),
    .reg_rst     (reg_rst),
    .take_req    (take_req),
    .take_ack    (take_ack),
    .cfg         (cfg),
    .cfg_valid   (cfg_valid)
  );

  // front end
  logic                      sweep_busy;
  logic                      window_rec_we;
  logic [6:0]                window_rec_index;
  logic [39:0]               window_rec_data;
  logic                      window_strip_we;
  logic [3:0]                window_strip_index;
  logic [119:0]              window_strip_data;
  logic                      window_top_we;
  logic [1:0]                window_top_plane;
  logic [1:0]                window_top_row;
  logic [199:0]              window_top_data;
  logic                      window_shift_up;
  logic [19:0][19:0][9:0]    luma;
  logic [10:0][10:0][9:0]    cb;
  logic [10:0][10:0][9:0]    cr;
  logic                      filter_start;
  region_t                   filter_region;
  cfg_t                      filter_cfg;
  side_blocks_t              filter_side;
  logic                      filter_done;
  logic                      area_ready;
  logic                      area_copy;
  logic [30:0]               window_copy;
  region_t                   area_region;
  cfg_t                      area_cfg;
  logic                      area_desc_valid;
  area_desc_t                area_desc;
  logic                      area_desc_ready;
  logic                      ctu_desc_valid;
  ctu_desc_t                 ctu_desc;
  logic                      ctu_desc_ready;
  logic [8:0]                pre_ce;
  logic [8:0]                pre_we;
  logic [8:0][7:0]           pre_addr;
  logic [8:0][127:0]         pre_wd;
  logic [8:0][127:0]         pre_rd;

  region_control u_region_control (
    .clk             (clk),
    .rst             (rst_q_region_control),
    .rst_next        (rst),
    .test_mode       (test_mode),
    .rec_s_valid     (rec_s_valid),
    .rec_s_data      (rec_s_data),
    .rec_s_ready     (rec_s_ready),
    .rec_pin_valid   (rec_pin_valid),
    .side_s_valid    (side_s_valid),
    .side_s_data     (side_s_data),
    .side_s_ready    (side_s_ready),
    .links_open      (links_open),
    .sweep_busy      (sweep_busy),
    .take_req        (take_req),
    .take_ack        (take_ack),
    .cfg             (cfg),
    .cfg_valid       (cfg_valid),
    .rec_we          (window_rec_we),
    .rec_index       (window_rec_index),
    .rec_data        (window_rec_data),
    .strip_we        (window_strip_we),
    .strip_index     (window_strip_index),
    .strip_data      (window_strip_data),
    .top_we          (window_top_we),
    .top_plane       (window_top_plane),
    .top_row         (window_top_row),
    .top_data        (window_top_data),
    .shift_up        (window_shift_up),
    .luma            (luma),
    .cb              (cb),
    .cr              (cr),
    .filter_start    (filter_start),
    .filter_region   (filter_region),
    .filter_cfg      (filter_cfg),
    .filter_side     (filter_side),
    .filter_done     (filter_done),
    .area_ready      (area_ready),
    .area_copy       (area_copy),
    .window_copy     (window_copy),
    .area_region     (area_region),
    .area_cfg        (area_cfg),
    .area_desc_valid (area_desc_valid),
    .area_desc       (area_desc),
    .area_desc_ready (area_desc_ready),
    .ctu_desc_valid  (ctu_desc_valid),
    .ctu_desc        (ctu_desc),
    .ctu_desc_ready  (ctu_desc_ready),
    .pre_ce          (pre_ce),
    .pre_we          (pre_we),
    .pre_addr        (pre_addr),
    .pre_wd          (pre_wd),
    .pre_rd          (pre_rd)
  );

  // row SRAMs
  logic [2:0]        dbk_row_ce;
  logic [2:0]        dbk_row_we;
  logic [2:0][7:0]   dbk_row_addr;
  logic [2:0][127:0] dbk_row_wd;
  logic [2:0][127:0] dbk_row_rd;

  row_store u_row_store (
    .clk          (clk),
    .rst          (rst_q_row_store),
    .test_mode    (test_mode),
    .pre_ce       (pre_ce),
    .pre_we       (pre_we),
    .pre_addr     (pre_addr),
    .pre_wd       (pre_wd),
    .pre_rd       (pre_rd),
    .dbk_row_ce   (dbk_row_ce),
    .dbk_row_we   (dbk_row_we),
    .dbk_row_addr (dbk_row_addr),
    .dbk_row_wd   (dbk_row_wd),
    .dbk_row_rd   (dbk_row_rd)
  );

  // filter window and its lines
  logic                   filter_busy;
  logic [7:0]             line_vertical;
  logic [9:0]             line_horizontal;
  logic [3:0][5:0]        luma_line_write;
  logic [3:0][5:0][9:0]   luma_line_data;
  logic [1:0][3:0]        chroma_line_write;
  logic [1:0][3:0][9:0]   chroma_line_data;

  filter_window u_filter_window (
    .clk               (clk),
    .rst               (rst_q_filter_window),
    .rst_next          (rst),
    .test_mode         (test_mode),
    .rec_we            (window_rec_we),
    .rec_index         (window_rec_index),
    .rec_data          (window_rec_data),
    .strip_we          (window_strip_we),
    .strip_index       (window_strip_index),
    .strip_data        (window_strip_data),
    .top_we            (window_top_we),
    .top_plane         (window_top_plane),
    .top_row           (window_top_row),
    .top_data          (window_top_data),
    .shift_up          (window_shift_up),
    .filter_busy       (filter_busy),
    .line_vertical     (line_vertical),
    .line_horizontal   (line_horizontal),
    .luma_line_write   (luma_line_write),
    .luma_line_data    (luma_line_data),
    .chroma_line_write (chroma_line_write),
    .chroma_line_data  (chroma_line_data),
    .luma              (luma),
    .cb                (cb),
    .cr                (cr)
  );

  filter_control u_filter_control (
    .clk               (clk),
    .rst               (rst_q_filter_control),
    .rst_next          (rst),
    .test_mode         (test_mode),
    .filter_start      (filter_start),
    .filter_region     (filter_region),
    .filter_cfg        (filter_cfg),
    .filter_side       (filter_side),
    .filter_done       (filter_done),
    .luma              (luma),
    .cb                (cb),
    .cr                (cr),
    .filter_busy       (filter_busy),
    .line_vertical     (line_vertical),
    .line_horizontal   (line_horizontal),
    .luma_line_write   (luma_line_write),
    .luma_line_data    (luma_line_data),
    .chroma_line_write (chroma_line_write),
    .chroma_line_data  (chroma_line_data)
  );

  // deblocked output and classifier streams
  logic                     lp_valid;
  logic [2:0][3:0][9:0]     lp_patch;
  logic [2:0][3:0]          lp_outside;
  logic                     lp_ctu_last;
  logic                     lp_ready;
  logic                     cp_valid;
  logic                     cp_comp;
  logic [2:0][2:0][9:0]     cp_patch;
  logic [2:0][2:0]          cp_outside;
  logic                     cp_ctu_last;
  logic                     cp_ready;
  logic                     sig_req_valid;
  logic                     sig_req_write;
  logic [5:0]               sig_req_cx;
  logic [63:0]              sig_req_data;
  logic                     sig_req_ready;
  logic                     sig_rsp_valid;
  logic [63:0]              sig_rsp_data;

  dbk_out u_dbk_out (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .area_copy     (area_copy),
    .window_copy   (window_copy),
    .area_region   (area_region),
    .area_cfg      (area_cfg),
    .area_ready    (area_ready),
    .luma          (luma),
    .cb            (cb),
    .cr            (cr),
    .dbk_valid     (dbk_valid),
    .dbk_data      (dbk_data),
    .dbk_ready     (dbk_ready),
    .lp_valid      (lp_valid),
    .lp_patch      (lp_patch),
    .lp_outside    (lp_outside),
    .lp_ctu_last   (lp_ctu_last),
    .lp_ready      (lp_ready),
    .cp_valid      (cp_valid),
    .cp_comp       (cp_comp),
    .cp_patch      (cp_patch),
    .cp_outside    (cp_outside),
    .cp_ctu_last   (cp_ctu_last),
    .cp_ready      (cp_ready),
    .dbk_row_ce    (dbk_row_ce),
    .dbk_row_we    (dbk_row_we),
    .dbk_row_addr  (dbk_row_addr),
    .dbk_row_wd    (dbk_row_wd),
    .dbk_row_rd    (dbk_row_rd),
    .sig_req_valid (sig_req_valid),
    .sig_req_write (sig_req_write),
    .sig_req_cx    (sig_req_cx),
    .sig_req_data  (sig_req_data),
    .sig_req_ready (sig_req_ready),
    .sig_rsp_valid (sig_rsp_valid),
    .sig_rsp_data  (sig_rsp_data)
  );

  // classification and statistics
  logic [2:0]        lane_valid;
  logic [2:0][7:0]   lane_class;
  logic [2:0][10:0]  lane_resid;
  logic [2:0]        lane_ctu_last;
  logic [2:0]        lane_ready;

  classify u_classify (
    .clk             (clk),
    .rst             (rst_q_classify),
    .rst_next        (rst),
    .test_mode       (test_mode),
    .org_s_valid     (org_s_valid),
    .org_s_data      (org_s_data),
    .org_s_ready     (org_s_ready),
    .area_desc_valid (area_desc_valid),
    .area_desc       (area_desc),
    .area_desc_ready (area_desc_ready),
    .lp_valid        (lp_valid),
    .lp_patch        (lp_patch),
    .lp_outside      (lp_outside),
    .lp_ctu_last     (lp_ctu_last),
    .lp_ready        (lp_ready),
    .cp_valid        (cp_valid),
    .cp_comp         (cp_comp),
    .cp_patch        (cp_patch),
    .cp_outside      (cp_outside),
    .cp_ctu_last     (cp_ctu_last),
    .cp_ready        (cp_ready),
    .lane_valid      (lane_valid),
    .lane_class      (lane_class),
    .lane_resid      (lane_resid),
    .lane_ctu_last   (lane_ctu_last),
    .lane_ready      (lane_ready)
  );

  logic        bank_valid;
  logic        bank_id;
  logic        bank_take;
  logic        srch_rd_en;
  logic [8:0]  srch_rd_class;
  logic [36:0] srch_rd_luma0;
  logic [36:0] srch_rd_luma1;
  logic [36:0] srch_rd_chroma;
  logic        search_done;

  stat_accumulate u_stat_accumulate (
    .clk            (clk),
    .rst            (rst_q_stat_accumulate),
    .rst_next       (rst),
    .test_mode      (test_mode),
    .lane_valid     (lane_valid),
    .lane_class     (lane_class),
    .lane_resid     (lane_resid),
    .lane_ctu_last  (lane_ctu_last),
    .lane_ready     (lane_ready),
    .sweep_busy     (sweep_busy),
    .bank_valid     (bank_valid),
    .bank_id        (bank_id),
    .bank_take      (bank_take),
    .srch_rd_en     (srch_rd_en),
    .srch_rd_class  (srch_rd_class),
    .srch_rd_luma0  (srch_rd_luma0),
    .srch_rd_luma1  (srch_rd_luma1),
    .srch_rd_chroma (srch_rd_chroma),
    .search_done    (search_done)
  );

  // offset search and parameter output
  logic        pw_valid;
  logic [63:0] pw_data;
  logic        pw_ready;

  rd_search #(
    .CANDIDATES (CANDIDATES)
  ) u_rd_search (
    .clk            (clk),
    .rst            (rst_q_rd_search),
    .rst_next       (rst),
    .test_mode      (test_mode),
    .ctu_desc_valid (ctu_desc_valid),
    .ctu_desc       (ctu_desc),
    .ctu_desc_ready (ctu_desc_ready),
    .bank_valid     (bank_valid),
    .bank_id        (bank_id),
    .bank_take      (bank_take),
    .srch_rd_en     (srch_rd_en),
    .srch_rd_class  (srch_rd_class),
    .srch_rd_luma0  (srch_rd_luma0),
    .srch_rd_luma1  (srch_rd_luma1),
    .srch_rd_chroma (srch_rd_chroma),
    .search_done    (search_done),
    .sig_req_valid  (sig_req_valid),
    .sig_req_write  (sig_req_write),
    .sig_req_cx     (sig_req_cx),
    .sig_req_data   (sig_req_data),
    .sig_req_ready  (sig_req_ready),
    .sig_rsp_valid  (sig_rsp_valid),
    .sig_rsp_data   (sig_rsp_data),
    .pw_valid       (pw_valid),
    .pw_data        (pw_data),
    .pw_ready       (pw_ready)
  );

  param_out u_param_out (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .pw_valid  (pw_valid),
    .pw_data   (pw_data),
    .pw_ready  (pw_ready),
    .par_valid (par_valid),
    .par_data  (par_data),
    .par_ready (par_ready)
  );

  // Scan chains are stitched by the flow after synthesis.
  assign scan_out = 16'd0;

endmodule
