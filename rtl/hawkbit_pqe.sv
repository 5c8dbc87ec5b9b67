// ============================================================================
// hawkbit_pqe.sv : perceptual quality estimator top level
// ============================================================================

module hawkbit_pqe
  import pqe_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  input  logic [31:0] src_tdata,
  input  logic        src_tuser,
  input  logic        src_tlast,
  input  logic        src_tvalid,
  output logic        src_tready,

  input  logic [31:0] rec_tdata,
  input  logic        rec_tuser,
  input  logic        rec_tlast,
  input  logic        rec_tvalid,
  output logic        rec_tready,

  output logic [63:0] score_tdata,
  output logic        score_tlast,
  output logic        score_tvalid,
  input  logic        score_tready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int PATHS = (LANES + 1) / 2;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_rst;
  logic apb_rst;

  pqe_reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  pqe_reset_sync u_rst_apb (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst       (apb_rst)
  );

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  logic        req_toggle;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_strb;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        ack_err;

  pqe_apb_bridge u_apb (
    .apb_clk     (apb_clk),
    .apb_rst     (apb_rst),
    .core_rst_in (core_rst),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr),
    .pwdata      (apb_pwdata),
    .pstrb       (apb_pstrb),
    .pprot       (apb_pprot),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .req_toggle  (req_toggle),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_strb    (req_strb),
    .ack_toggle  (ack_toggle),
    .ack_rdata   (ack_rdata),
    .ack_err     (ack_err)
  );

  settings_t   cfg;
  logic        cmd_arm;
  logic        cmd_abort;
  logic        frame_armed;
  logic        frame_busy;
  logic        evt_src_err;
  logic        evt_rec_err;
  logic        evt_discard;
  logic        evt_abort;
  logic        frame_done;
  logic [23:0] frame_msssim;
  logic [23:0] frame_detail;

  pqe_regs u_regs (
    .clk          (core_clk),
    .rst          (core_rst),
    .apb_rst_in   (apb_rst),
    .req_toggle   (req_toggle),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .req_strb     (req_strb),
    .ack_toggle   (ack_toggle),
    .ack_rdata    (ack_rdata),
    .ack_err      (ack_err),
    .cfg          (cfg),
    .cmd_arm      (cmd_arm),
    .cmd_abort    (cmd_abort),
    .frame_armed  (frame_armed),
    .frame_busy   (frame_busy),
    .evt_src_err  (evt_src_err),
    .evt_rec_err  (evt_rec_err),
    .evt_discard  (evt_discard),
    .evt_abort    (evt_abort),
    .frame_done   (frame_done),
    .frame_msssim (frame_msssim),
    .frame_detail (frame_detail)
  );

  // --------------------------------------------------------------------------
  // Stream inputs, sequencing and upscaler
  // --------------------------------------------------------------------------
  logic                 pipe_clear;
  logic                 frame_start;
  logic                 out_space_ok;

  logic                 pix_valid;
  logic [LANES*8-1:0]   pix_src;
  logic [LANES*8-1:0]   pix_up;
  logic [12:0]          pix_x;
  logic [12:0]          pix_y;
  logic [2:0]           pix_stripe;
  logic                 pix_eol;
  logic                 pix_eof;

  localparam int FRONT_COLUMN_DEPTH  = 8;
  localparam int FRONT_COLUMN_PIXELS = (LANES > 2) ? 4 : 2;

  logic                                src_head_valid;
  logic [31:0]                         src_head_data;
  logic                                src_head_user;
  logic                                src_head_last;
  logic                                src_head_pop;
  logic                                src_hold;
  logic                                src_stall;
  logic [1:0]                          src_limit;
  logic                                src_purge;
  logic                                src_one_left;

  logic                                rec_head_valid;
  logic [31:0]                         rec_head_data;
  logic                                rec_head_user;
  logic                                rec_head_last;
  logic                                rec_head_pop;
  logic                                rec_hold;
  logic                                rec_stall;
  logic [1:0]                          rec_limit;
  logic                                rec_purge;
  logic                                rec_one_left;

  logic                                front_flush;
  logic                                src_push;
  logic                                src_space;
  logic                                rec_push;
  logic                                rec_space;
  logic                                front_rec_done;
  logic [2:0]                          h_stripe;
  logic [2:0]                          geo_stripe;
  logic                                geo_valid;
  logic [7:0]                          geo_src_last;
  logic [7:0]                          geo_rec_last;
  logic                                geo_first;
  logic signed [2:0]                   geo_offset;
  logic [15:0]                         geo_frac;
  logic [$clog2(FRONT_COLUMN_DEPTH):0] col_base;
  logic                                col_freed;
  logic                                vcol_valid;
  logic [FRONT_COLUMN_PIXELS*8-1:0]    col_data;
  logic                                front_frame_end;

  logic                                line_wr_en;
  logic [6:0]                          line_wr_addr;
  logic [1:0]                          line_wr_slot;
  logic                                line_rd_en;
  logic [6:0]                          line_rd_addr;
  logic                                line_rd_bank;
  logic [7:0]                          line_rd_rows;
  logic [3:0]                          line_rd_phase;

  pqe_axis_in u_src_in (
    .clk        (core_clk),
    .rst        (core_rst),
    .s_tdata    (src_tdata),
    .s_tuser    (src_tuser),
    .s_tlast    (src_tlast),
    .s_tvalid   (src_tvalid),
    .s_tready   (src_tready),
    .hold_sof   (src_hold),
    .stall      (src_stall),
    .limit      (src_limit),
    .purge      (src_purge),
    .one_left   (src_one_left),
    .head_valid (src_head_valid),
    .head_data  (src_head_data),
    .head_user  (src_head_user),
    .head_last  (src_head_last),
    .head_pop   (src_head_pop)
  );

  pqe_axis_in u_rec_in (
    .clk        (core_clk),
    .rst        (core_rst),
    .s_tdata    (rec_tdata),
    .s_tuser    (rec_tuser),
    .s_tlast    (rec_tlast),
    .s_tvalid   (rec_tvalid),
    .s_tready   (rec_tready),
    .hold_sof   (rec_hold),
    .stall      (rec_stall),
    .limit      (rec_limit),
    .purge      (rec_purge),
    .one_left   (rec_one_left),
    .head_valid (rec_head_valid),
    .head_data  (rec_head_data),
    .head_user  (rec_head_user),
    .head_last  (rec_head_last),
    .head_pop   (rec_head_pop)
  );

  pqe_seq #(
    .LANES    (LANES),
    .CB_DEPTH (FRONT_COLUMN_DEPTH)
  ) u_seq (
    .clk          (core_clk),
    .rst          (core_rst),
    .cfg          (cfg),
    .cmd_arm      (cmd_arm),
    .cmd_abort    (cmd_abort),
    .out_space_ok (out_space_ok),
    .frame_done   (frame_done),
    .frame_armed  (frame_armed),
    .frame_busy   (frame_busy),
    .evt_src_err  (evt_src_err),
    .evt_rec_err  (evt_rec_err),
    .evt_discard  (evt_discard),
    .evt_abort    (evt_abort),
    .pipe_clear   (pipe_clear),
    .frame_start  (frame_start),
    .flush        (front_flush),
    .src_valid    (src_head_valid),
    .src_user     (src_head_user),
    .src_last     (src_head_last),
    .src_pop      (src_head_pop),
    .src_hold     (src_hold),
    .src_stall    (src_stall),
    .src_limit    (src_limit),
    .src_purge    (src_purge),
    .src_one_left (src_one_left),
    .rec_valid    (rec_head_valid),
    .rec_user     (rec_head_user),
    .rec_last     (rec_head_last),
    .rec_pop      (rec_head_pop),
    .rec_hold     (rec_hold),
    .rec_stall    (rec_stall),
    .rec_limit    (rec_limit),
    .rec_purge    (rec_purge),
    .rec_one_left (rec_one_left),
    .src_push     (src_push),
    .src_space    (src_space),
    .rec_push     (rec_push),
    .rec_space    (rec_space),
    .rec_done     (front_rec_done),
    .h_stripe     (h_stripe),
    .geo_stripe   (geo_stripe),
    .geo_valid    (geo_valid),
    .geo_src_last (geo_src_last),
    .geo_rec_last (geo_rec_last),
    .geo_first    (geo_first),
    .geo_offset   (geo_offset),
    .geo_frac     (geo_frac),
    .col_base     (col_base),
    .col_freed    (col_freed),
    .frame_end    (front_frame_end),
    .wr_en        (line_wr_en),
    .wr_addr      (line_wr_addr),
    .wr_slot      (line_wr_slot),
    .rd_en        (line_rd_en),
    .rd_addr      (line_rd_addr),
    .rd_bank      (line_rd_bank),
    .rd_rows      (line_rd_rows),
    .rd_phase     (line_rd_phase)
  );

  pqe_upscale_v #(
    .LANES (LANES)
  ) u_upv (
    .clk       (core_clk),
    .rst       (core_rst),
    .flush     (front_flush),
    .cfg       (cfg),
    .wr_en     (line_wr_en),
    .wr_addr   (line_wr_addr),
    .wr_slot   (line_wr_slot),
    .wr_data   (rec_head_data),
    .rd_en     (line_rd_en),
    .rd_addr   (line_rd_addr),
    .rd_bank   (line_rd_bank),
    .rd_rows   (line_rd_rows),
    .rd_phase  (line_rd_phase),
    .col_valid (vcol_valid),
    .col_data  (col_data)
  );

  pqe_upscale_h #(
    .LANES    (LANES),
    .CB_DEPTH (FRONT_COLUMN_DEPTH)
  ) u_uph (
    .clk          (core_clk),
    .rst          (core_rst),
    .flush        (front_flush),
    .cfg          (cfg),
    .src_push     (src_push),
    .src_data     (src_head_data),
    .src_space    (src_space),
    .rec_push     (rec_push),
    .rec_data     (rec_head_data),
    .rec_space    (rec_space),
    .rec_done     (front_rec_done),
    .geo_stripe   (geo_stripe),
    .geo_valid    (geo_valid),
    .geo_src_last (geo_src_last),
    .geo_rec_last (geo_rec_last),
    .geo_first    (geo_first),
    .geo_offset   (geo_offset),
    .geo_frac     (geo_frac),
    .h_stripe     (h_stripe),
    .col_valid    (vcol_valid),
    .col_data     (col_data),
    .col_base     (col_base),
    .col_freed    (col_freed),
    .frame_end    (front_frame_end),
    .pix_valid    (pix_valid),
    .pix_src      (pix_src),
    .pix_up       (pix_up),
    .pix_x        (pix_x),
    .pix_y        (pix_y),
    .pix_stripe   (pix_stripe),
    .pix_eol      (pix_eol),
    .pix_eof      (pix_eof)
  );

  // --------------------------------------------------------------------------
  // Scale clock gates
  // --------------------------------------------------------------------------
  logic [4:0] scale_clk;
  logic [4:0] pyr_active;
  logic [4:0] haar_active;
  logic [4:0] bsum_active;
  logic [4:0] win_active;

  for (genvar scale = 0; scale < 5; scale++) begin : g_scale_gate
    pqe_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (core_rst | pyr_active[scale] | haar_active[scale] |
                    bsum_active[scale] | win_active[scale]),
      .test_enable (scan_en),
      .gclk        (scale_clk[scale])
    );
  end

  // --------------------------------------------------------------------------
  // Pyramid, Haar details, block sums and windows
  // --------------------------------------------------------------------------
  logic [PATHS-1:0]       win_valid;
  window_t [PATHS-1:0]    win_entry;
  logic                   region_valid;
  region_t                region_info;

  logic                 full_valid;
  logic [LANES*8-1:0]   full_src;
  logic [LANES*8-1:0]   full_up;
  logic [9:0]           full_col;
  logic [11:0]          full_row;
  logic                 full_first;
  logic [4:1]           coarse_valid;
  logic [4:1][7:0]      coarse_src;
  logic [4:1][7:0]      coarse_up;
  logic [4:1][8:0]      coarse_col;
  logic [4:1][10:0]     coarse_row;
  logic [4:1]           coarse_first;
  logic                 haar_valid;
  logic [LANES*8-1:0]   haar_upper_src;
  logic [LANES*8-1:0]   haar_upper_up;
  logic [LANES*8-1:0]   haar_lower_src;
  logic [LANES*8-1:0]   haar_lower_up;
  logic [9:0]           haar_col;
  logic [11:0]          haar_row;
  logic                 haar_first;
  logic [7:0][20:0]     region_ds;
  logic [7:0][20:0]     region_du;
  logic [1:0]           sum_valid;
  logic [1:0][2:0]      sum_scale;
  logic [1:0][13:0]     sum_sx;
  logic [1:0][13:0]     sum_sy;
  logic [1:0][21:0]     sum_sxy;
  logic [1:0][22:0]     sum_sss;
  logic [1:0][7:0]      sum_block;
  logic [1:0]           sum_first;

  pqe_pyramid #(
    .LANES (LANES)
  ) u_pyr (
    .clk            (core_clk),
    .rst            (core_rst),
    .scale_clk      (scale_clk),
    .pipe_clear     (pipe_clear),
    .pix_valid      (pix_valid),
    .pix_src        (pix_src),
    .pix_up         (pix_up),
    .pix_x          (pix_x),
    .pix_y          (pix_y),
    .pix_stripe     (pix_stripe),
    .pix_eol        (pix_eol),
    .full_valid     (full_valid),
    .full_src       (full_src),
    .full_up        (full_up),
    .full_col       (full_col),
    .full_row       (full_row),
    .full_first     (full_first),
    .coarse_valid   (coarse_valid),
    .coarse_src     (coarse_src),
    .coarse_up      (coarse_up),
    .coarse_col     (coarse_col),
    .coarse_row     (coarse_row),
    .coarse_first   (coarse_first),
    .haar_valid     (haar_valid),
    .haar_upper_src (haar_upper_src),
    .haar_upper_up  (haar_upper_up),
    .haar_lower_src (haar_lower_src),
    .haar_lower_up  (haar_lower_up),
    .haar_col       (haar_col),
    .haar_row       (haar_row),
    .haar_first     (haar_first),
    .pyr_active     (pyr_active)
  );

  pqe_haar #(
    .LANES (LANES)
  ) u_haar (
    .clk            (core_clk),
    .rst            (core_rst),
    .gclk           (scale_clk[0]),
    .pipe_clear     (pipe_clear),
    .haar_valid     (haar_valid),
    .haar_upper_src (haar_upper_src),
    .haar_upper_up  (haar_upper_up),
    .haar_lower_src (haar_lower_src),
    .haar_lower_up  (haar_lower_up),
    .haar_col       (haar_col),
    .haar_row       (haar_row),
    .haar_first     (haar_first),
    .region_ds      (region_ds),
    .region_du      (region_du),
    .haar_active    (haar_active[0])
  );

  assign haar_active[4:1] = '0;

  pqe_blocksum #(
    .LANES (LANES)
  ) u_bsum (
    .clk            (core_clk),
    .rst            (core_rst),
    .scale_clk      (scale_clk),
    .pipe_clear     (pipe_clear),
    .full_valid     (full_valid),
    .full_src       (full_src),
    .full_up        (full_up),
    .full_col       (full_col),
    .full_row       (full_row),
    .full_first     (full_first),
    .coarse_valid   (coarse_valid),
    .coarse_src     (coarse_src),
    .coarse_up      (coarse_up),
    .coarse_col     (coarse_col),
    .coarse_row     (coarse_row),
    .coarse_first   (coarse_first),
    .sum_valid      (sum_valid),
    .sum_scale      (sum_scale),
    .sum_sx         (sum_sx),
    .sum_sy         (sum_sy),
    .sum_sxy        (sum_sxy),
    .sum_sss        (sum_sss),
    .sum_block      (sum_block),
    .sum_first      (sum_first),
    .bsum_active    (bsum_active)
  );

  pqe_window #(
    .LANES (LANES)
  ) u_win (
    .clk            (core_clk),
    .rst            (core_rst),
    .cfg            (cfg),
    .pipe_clear     (pipe_clear),
    .pix_valid      (pix_valid),
    .pix_x          (pix_x),
    .pix_y          (pix_y),
    .pix_stripe     (pix_stripe),
    .pix_eol        (pix_eol),
    .pix_eof        (pix_eof),
    .sum_valid      (sum_valid),
    .sum_scale      (sum_scale),
    .sum_sx         (sum_sx),
    .sum_sy         (sum_sy),
    .sum_sxy        (sum_sxy),
    .sum_sss        (sum_sss),
    .sum_block      (sum_block),
    .sum_first      (sum_first),
    .region_ds      (region_ds),
    .region_du      (region_du),
    .win_valid      (win_valid),
    .win_entry      (win_entry),
    .region_valid   (region_valid),
    .region_info    (region_info)
  );

  assign win_active = '0;

  // --------------------------------------------------------------------------
  // Evaluator, pooling and score output
  // --------------------------------------------------------------------------
  logic [PATHS-1:0]       log_valid;
  logic [PATHS-1:0][1:0]  log_kind;
  logic [PATHS-1:0][2:0]  log_scale;
  logic [PATHS-1:0][2:0]  log_region;
  logic [PATHS-1:0][20:0] log_value;
  logic                   record_valid;
  logic [63:0]            record_data;
  logic                   pool_frame_valid;
  logic [23:0]            pool_msssim;
  logic [23:0]            pool_detail;

  for (genvar path = 0; path < PATHS; path++) begin : g_eval
    pqe_eval u_eval (
      .clk        (core_clk),
      .rst        (core_rst),
      .pipe_clear (pipe_clear),
      .cfg        (cfg),
      .in_valid   (win_valid[path]),
      .in_entry   (win_entry[path]),
      .out_valid  (log_valid[path]),
      .out_kind   (log_kind[path]),
      .out_scale  (log_scale[path]),
      .out_region (log_region[path]),
      .out_log    (log_value[path])
    );
  end

  pqe_pool #(
    .PATHS (PATHS)
  ) u_pool (
    .clk          (core_clk),
    .rst          (core_rst),
    .pipe_clear   (pipe_clear),
    .frame_start  (frame_start),
    .cfg          (cfg),
    .log_valid    (log_valid),
    .log_kind     (log_kind),
    .log_scale    (log_scale),
    .log_region   (log_region),
    .log_value    (log_value),
    .region_valid (region_valid),
    .region_info  (region_info),
    .record_valid (record_valid),
    .record_data  (record_data),
    .frame_valid  (pool_frame_valid),
    .frame_msssim (pool_msssim),
    .frame_detail (pool_detail)
  );

  pqe_score_out u_out (
    .clk             (core_clk),
    .rst             (core_rst),
    .pipe_clear      (pipe_clear),
    .frame_start     (frame_start),
    .marker_in       (win_valid[0] && (win_entry[0].kind != KIND_WINDOW)),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .frame_valid     (pool_frame_valid),
    .frame_msssim_in (pool_msssim),
    .frame_detail_in (pool_detail),
    .score_tdata     (score_tdata),
    .score_tlast     (score_tlast),
    .score_tvalid    (score_tvalid),
    .score_tready    (score_tready),
    .out_space_ok    (out_space_ok),
    .frame_done      (frame_done),
    .frame_msssim    (frame_msssim),
    .frame_detail    (frame_detail)
  );

  // --------------------------------------------------------------------------
  // Scan ports, stitched after synthesis
  // --------------------------------------------------------------------------
  assign scan_out = '0;

endmodule
