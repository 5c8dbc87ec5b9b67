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

  // FRONT SECTION BEGIN
  // FRONT SECTION END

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

  // MID SECTION BEGIN
  // MID SECTION END

  // --------------------------------------------------------------------------
  // Evaluator, pooling and score output
  // --------------------------------------------------------------------------
  // BACK SECTION BEGIN
  // BACK SECTION END

  // --------------------------------------------------------------------------
  // Scan ports, stitched after synthesis
  // --------------------------------------------------------------------------
  assign scan_out = '0;

endmodule
