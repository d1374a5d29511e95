// Types shared between the units of hacksaw_dbf
package hacksaw_pkg;

  // picture settings, taken at a commit and carried with the picture
  typedef struct packed {
    logic        deblock_enable;
    logic [2:0]  sao_enable;        // [0] luma, [1] Cb, [2] Cr
    logic        merge_enable;
    logic [7:0]  width;             // regions, 1 to 240
    logic [8:0]  height;            // regions, 1 to 270
    logic [15:0] lambda;
    logic [4:0]  alpha_offset;      // two's complement
    logic [4:0]  beta_offset;
    logic [4:0]  chroma_qp_offset;
    logic [7:0]  commit_seq;        // sequence number of the transfer
    logic [15:0] pic_count;         // set by region_control at the picture's first region
  } cfg_t;

  // one region of the slot order
  typedef struct packed {
    logic [7:0] x;
    logic [8:0] y;
    logic [1:0] q;                  // region row inside the CTU
    logic [7:0] cx;
    logic [7:0] cy;
    logic       first_col;          // x == 0
    logic       first_row;          // y == 0
    logic       last_col;           // x == width - 1
    logic       last_row;           // y == height - 1
    logic       ctu_top;            // q == 0
    logic       ctu_bottom;         // last region row of its CTU row
    logic       ctu_first;          // first region of its CTU
    logic       ctu_last;           // last region of its CTU
    logic       pic_first;
    logic       pic_last;
  } region_t;

  // stored side information of one block
  typedef struct packed {
    logic [7:0] motion;
    logic       coded;
    logic       intra;
    logic [5:0] qp;
  } side_block_t;

  // the nine blocks that a region's edges need
  typedef struct packed {
    side_block_t [3:0] cur;         // 0 top-left, 1 top-right, 2 bottom-left, 3 bottom-right
    side_block_t [1:0] left;        // 0 upper, 1 lower
    side_block_t [1:0] above;       // 0 left, 1 right
    side_block_t       above_left;
  } side_blocks_t;

  // area geometry, for the org splitter
  typedef struct packed {
    logic [4:0] luma_rows;          // 12, 16 or 20
    logic [4:0] luma_width;         // 12, 16 or 20
    logic [3:0] chroma_rows;        // 5, 8 or 11
    logic [3:0] chroma_width;       // 5, 8 or 11
  } area_desc_t;

  // one CTU, for the search
  typedef struct packed {
    logic [7:0] cx;
    logic [7:0] cy;
    cfg_t       cfg;
  } ctu_desc_t;

  localparam int SAMPLE_BITS = 10;
  localparam int MAX_WIDTH = 240;
  localparam int MAX_HEIGHT = 270;

endpackage
