// ============================================================================
// pqe_pkg.sv : shared types of Hawkbit-PQE
// ============================================================================

package pqe_pkg;

  // --------------------------------------------------------------------------
  // Settings, stable while a frame is armed or busy
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [12:0]       src_width;
    logic [12:0]       src_height;
    logic [12:0]       rec_width;
    logic [12:0]       rec_height;
    logic [17:0]       step_h;
    logic [17:0]       step_v;
    logic              bypass;
    logic [23:0]       c1;
    logic [23:0]       c2;
    logic [16:0]       floor_q16;
    logic [4:0][16:0]  weight;
    logic [4:0][20:0]  norm;
    logic [15:0][31:0] coef;
  } settings_t;

  // --------------------------------------------------------------------------
  // Window queue entries
  // --------------------------------------------------------------------------
  localparam logic [1:0] KIND_WINDOW = 2'd0;
  localparam logic [1:0] KIND_REGION = 2'd1;
  localparam logic [1:0] KIND_FRAME  = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  scale;
    logic [2:0]  region;
    logic [13:0] sx;
    logic [13:0] sy;
    logic [21:0] sxy;
    logic [22:0] sss;
  } window_t;

  // --------------------------------------------------------------------------
  // Region side information
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [5:0]      col;
    logic [5:0]      row;
    logic [20:0]     ds;
    logic [20:0]     du;
    logic [4:0][4:0] nx;
    logic [4:0][4:0] ny;
  } region_t;

endpackage
