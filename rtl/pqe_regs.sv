// ============================================================================
// pqe_regs.sv : register file and acknowledge side of the handshake
// ============================================================================

module pqe_regs
  import pqe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        apb_rst_in,

  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_strb,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,
  output logic        ack_err,

  output settings_t   cfg,
  output logic        cmd_arm,
  output logic        cmd_abort,
  input  logic        frame_armed,
  input  logic        frame_busy,
  input  logic        evt_src_err,
  input  logic        evt_rec_err,
  input  logic        evt_discard,
  input  logic        evt_abort,
  input  logic        frame_done,
  input  logic [23:0] frame_msssim,
  input  logic [23:0] frame_detail
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_STATUS_CLR  = 12'h00C;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h010;
  localparam logic [11:0] ADDR_SRC_SIZE    = 12'h014;
  localparam logic [11:0] ADDR_REC_SIZE    = 12'h018;
  localparam logic [11:0] ADDR_STEP_H      = 12'h01C;
  localparam logic [11:0] ADDR_STEP_V      = 12'h020;
  localparam logic [11:0] ADDR_C1          = 12'h024;
  localparam logic [11:0] ADDR_C2          = 12'h028;
  localparam logic [11:0] ADDR_FLOOR       = 12'h02C;
  localparam logic [11:0] ADDR_WEIGHT0     = 12'h030;
  localparam logic [11:0] ADDR_WEIGHT1     = 12'h034;
  localparam logic [11:0] ADDR_WEIGHT2     = 12'h038;
  localparam logic [11:0] ADDR_WEIGHT3     = 12'h03C;
  localparam logic [11:0] ADDR_WEIGHT4     = 12'h040;
  localparam logic [11:0] ADDR_NORM0       = 12'h044;
  localparam logic [11:0] ADDR_NORM1       = 12'h048;
  localparam logic [11:0] ADDR_NORM2       = 12'h04C;
  localparam logic [11:0] ADDR_NORM3       = 12'h050;
  localparam logic [11:0] ADDR_NORM4       = 12'h054;
  localparam logic [11:0] ADDR_LAST_MSSSIM = 12'h058;
  localparam logic [11:0] ADDR_LAST_DETAIL = 12'h05C;
  localparam logic [5:0]  PAGE_COEF        = 6'h02;

  localparam logic [31:0] ID_VALUE         = 32'h5051_4503;
  localparam logic [17:0] STEP_UNITY       = 18'd65536;
  localparam logic [17:0] STEP_H_MAX       = 18'd57557;
  localparam logic [17:0] STEP_MIN         = 18'd16384;
  localparam logic [16:0] FLOOR_MAX        = 17'd65536;
  localparam logic [12:0] SIZE_MAX         = 13'd4096;

  // Catmull-Rom taps, phase 15 first, tap 0 in the low byte
  localparam logic [511:0] COEF_RESET = {
    32'hFE40_0200, 32'hFD3D_0600, 32'hFC3B_0AFF, 32'hFC38_0EFE,
    32'hFB33_14FE, 32'hFB2F_19FD, 32'hFC29_1EFD, 32'hFC24_24FC,
    32'hFD1E_29FC, 32'hFD19_2FFB, 32'hFE14_33FB, 32'hFE0E_38FC,
    32'hFF0A_3BFC, 32'h0006_3DFD, 32'h0002_40FE, 32'h0000_4000
  };

  // --------------------------------------------------------------------------
  // Synchronisers from the APB domain
  // --------------------------------------------------------------------------
  logic apb_in_reset;
  logic req_seen;

  pqe_sync #(
    .WIDTH (1)
  ) u_apb_rst_sync (
    .clk (clk),
    .d   (apb_rst_in),
    .q   (apb_in_reset)
  );

  pqe_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_seen)
  );

  // --------------------------------------------------------------------------
  // Request wait and capture
  // --------------------------------------------------------------------------
  logic [1:0]  request_wait;
  logic        request_new;
  logic        take;
  logic        access_valid;
  logic        perform;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_strb;

  // A request is taken only after two more cycles without APB reset. The
  // bridge clears its toggle in reset, and this wait lets the reset indication
  // catch up so that a cleared toggle never repeats the last access.
  assign request_new = (req_seen != ack_toggle) & ~apb_in_reset & ~access_valid;
  assign take        = request_wait[1] & request_new;
  assign perform     = access_valid & ~apb_in_reset;

  always_ff @(posedge clk) begin
    if (rst | apb_in_reset) begin
      request_wait <= '0;
      access_valid <= 1'b0;
      ack_toggle   <= 1'b0;
    end else begin
      request_wait <= {request_wait[0] & request_new, request_new};
      access_valid <= take;
      if (access_valid) begin
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  // Capture of the held access
  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= req_write;
      access_addr  <= req_addr;
      access_wdata <= req_wdata;
      access_strb  <= req_strb;
    end
  end

  // --------------------------------------------------------------------------
  // Decode and read data
  // --------------------------------------------------------------------------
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

  logic [4:0]  status_sticky;
  logic [31:0] frame_count;
  logic [23:0] last_msssim;
  logic [23:0] last_detail;

  logic [31:0] read_data;
  logic        in_map;
  logic        read_only;
  logic        setting;
  logic        select_ctrl;
  logic        select_status_clr;

  always_comb begin
    read_data         = '0;
    in_map            = 1'b1;
    read_only         = 1'b0;
    setting           = 1'b1;
    select_ctrl       = 1'b0;
    select_status_clr = 1'b0;
    case (access_addr)
      ADDR_ID: begin
        read_data = ID_VALUE;
        read_only = 1'b1;
        setting   = 1'b0;
      end
      ADDR_CTRL: begin
        select_ctrl = 1'b1;
        setting     = 1'b0;
      end
      ADDR_STATUS: begin
        read_data = {25'd0, status_sticky, frame_busy, frame_armed};
        read_only = 1'b1;
        setting   = 1'b0;
      end
      ADDR_STATUS_CLR: begin
        select_status_clr = 1'b1;
        setting           = 1'b0;
      end
      ADDR_FRAME_COUNT: begin
        read_data = frame_count;
        read_only = 1'b1;
        setting   = 1'b0;
      end
      ADDR_SRC_SIZE:    read_data = {3'd0, src_height, 3'd0, src_width};
      ADDR_REC_SIZE:    read_data = {3'd0, rec_height, 3'd0, rec_width};
      ADDR_STEP_H:      read_data = {14'd0, step_h};
      ADDR_STEP_V:      read_data = {14'd0, step_v};
      ADDR_C1:          read_data = {8'd0, c1};
      ADDR_C2:          read_data = {8'd0, c2};
      ADDR_FLOOR:       read_data = {15'd0, floor_q16};
      ADDR_WEIGHT0:     read_data = {15'd0, weight[0]};
      ADDR_WEIGHT1:     read_data = {15'd0, weight[1]};
      ADDR_WEIGHT2:     read_data = {15'd0, weight[2]};
      ADDR_WEIGHT3:     read_data = {15'd0, weight[3]};
      ADDR_WEIGHT4:     read_data = {15'd0, weight[4]};
      ADDR_NORM0:       read_data = {11'd0, norm[0]};
      ADDR_NORM1:       read_data = {11'd0, norm[1]};
      ADDR_NORM2:       read_data = {11'd0, norm[2]};
      ADDR_NORM3:       read_data = {11'd0, norm[3]};
      ADDR_NORM4:       read_data = {11'd0, norm[4]};
      ADDR_LAST_MSSSIM: begin
        read_data = {{8{last_msssim[23]}}, last_msssim};
        read_only = 1'b1;
        setting   = 1'b0;
      end
      ADDR_LAST_DETAIL: begin
        read_data = {{8{last_detail[23]}}, last_detail};
        read_only = 1'b1;
        setting   = 1'b0;
      end
      default: begin
        if (access_addr[11:6] == PAGE_COEF && access_addr[1:0] == 2'd0) begin
          read_data = coef[access_addr[5:2]];
        end else begin
          in_map  = 1'b0;
          setting = 1'b0;
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Access checks
  // --------------------------------------------------------------------------
  logic idle;
  logic write_refused;
  logic arm_refused;
  logic access_error;
  logic write_done;
  logic arm_request;
  logic config_ok;

  assign idle          = ~frame_armed & ~frame_busy;
  assign write_refused = access_write & ((access_strb != 4'b1111) | read_only | (setting & ~idle));
  assign arm_refused   = access_write & select_ctrl & access_wdata[0] & frame_busy;
  assign access_error  = ~in_map | write_refused | arm_refused;
  assign write_done    = perform & access_write & ~access_error;

  // ABORT wins when both command bits are written together.
  assign arm_request   = write_done & select_ctrl & access_wdata[0] & ~access_wdata[1] & idle;

  always_ff @(posedge clk) begin
    if (perform) begin
      ack_rdata <= access_error ? 32'd0 : read_data;
      ack_err   <= access_error;
    end
  end

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  logic step_bypass;

  assign step_bypass = (step_h == STEP_UNITY) & (step_v == STEP_UNITY);

  always_ff @(posedge clk) begin
    if (rst) begin
      src_width  <= 13'd1920;
      src_height <= 13'd1080;
      rec_width  <= 13'd1280;
      rec_height <= 13'd720;
      step_h     <= 18'h0AAAB;
      step_v     <= 18'h0AAAB;
      bypass     <= 1'b0;
      c1         <= 24'd26634;
      c2         <= 24'd239708;
      floor_q16  <= 17'd256;
      weight[0]  <= 17'd2936;
      weight[1]  <= 17'd18717;
      weight[2]  <= 17'd19667;
      weight[3]  <= 17'd15486;
      weight[4]  <= 17'd8736;
      norm[0]    <= 21'd1462864;
      norm[1]    <= 21'd198354;
      norm[2]    <= 21'd103944;
      norm[3]    <= 21'd75608;
      norm[4]    <= 21'd65530;
      coef       <= COEF_RESET;
    end else begin
      bypass <= step_bypass;
      if (write_done & setting) begin
        case (access_addr)
          ADDR_SRC_SIZE: begin
            src_width  <= access_wdata[12:0];
            src_height <= access_wdata[28:16];
          end
          ADDR_REC_SIZE: begin
            rec_width  <= access_wdata[12:0];
            rec_height <= access_wdata[28:16];
          end
          ADDR_STEP_H:  step_h    <= access_wdata[17:0];
          ADDR_STEP_V:  step_v    <= access_wdata[17:0];
          ADDR_C1:      c1        <= access_wdata[23:0];
          ADDR_C2:      c2        <= access_wdata[23:0];
          ADDR_FLOOR:   floor_q16 <= access_wdata[16:0];
          ADDR_WEIGHT0: weight[0] <= access_wdata[16:0];
          ADDR_WEIGHT1: weight[1] <= access_wdata[16:0];
          ADDR_WEIGHT2: weight[2] <= access_wdata[16:0];
          ADDR_WEIGHT3: weight[3] <= access_wdata[16:0];
          ADDR_WEIGHT4: weight[4] <= access_wdata[16:0];
          ADDR_NORM0:   norm[0]   <= access_wdata[20:0];
          ADDR_NORM1:   norm[1]   <= access_wdata[20:0];
          ADDR_NORM2:   norm[2]   <= access_wdata[20:0];
          ADDR_NORM3:   norm[3]   <= access_wdata[20:0];
          ADDR_NORM4:   norm[4]   <= access_wdata[20:0];
          default:      coef[access_addr[5:2]] <= access_wdata;
        endcase
      end
    end
  end

  always_comb begin
    cfg.src_width  = src_width;
    cfg.src_height = src_height;
    cfg.rec_width  = rec_width;
    cfg.rec_height = rec_height;
    cfg.step_h     = step_h;
    cfg.step_v     = step_v;
    cfg.bypass     = bypass;
    cfg.c1         = c1;
    cfg.c2         = c2;
    cfg.floor_q16  = floor_q16;
    cfg.weight     = weight;
    cfg.norm       = norm;
    cfg.coef       = coef;
  end

  // --------------------------------------------------------------------------
  // Arming check
  // --------------------------------------------------------------------------
  logic geometry_bad;
  logic step_bad;
  logic bypass_size_bad;
  logic constant_bad;

  assign geometry_bad    = (src_width[1:0] != 2'd0)  | (src_width[12:3] == 10'd0)
                         | (src_height[1:0] != 2'd0) | (src_height[12:3] == 10'd0)
                         | (rec_width[1:0] != 2'd0)  | (rec_width[12:3] == 10'd0)
                         | (rec_height == 13'd0)
                         | (src_width > SIZE_MAX)    | (src_height > SIZE_MAX)
                         | (rec_width > SIZE_MAX)    | (rec_height > SIZE_MAX);
  assign step_bad        = ~step_bypass
                         & ((step_h > STEP_H_MAX) | (step_h < STEP_MIN)
                          | (step_v > STEP_UNITY) | (step_v < STEP_MIN));
  assign bypass_size_bad = step_bypass
                         & ((rec_width != src_width) | (rec_height != src_height));
  assign constant_bad    = (c1 == 24'd0) | (c2 == 24'd0)
                         | (floor_q16 == 17'd0) | (floor_q16 > FLOOR_MAX);

  // --------------------------------------------------------------------------
  // Narrow rendition check
  // --------------------------------------------------------------------------
  // The frame is refused when the last source column maps beyond Wr, that is
  // when ix(Ws-1) > Wr. The product (Ws-1) * STEP_H is summed from radix-4
  // digit multiples over three stages, and the multiples are registered on
  // their own, so that every stage holds a single adder. Only 12 bits of
  // Ws-1 and 16 bits of STEP_H are kept, which covers every geometry and step
  // that the other rules accept.
  function automatic logic [17:0] digit_multiple(input logic [1:0] digit, input logic [15:0] step,
                                                 input logic [17:0] triple);
    case (digit)
      2'd0:    return 18'd0;
      2'd1:    return 18'(step);
      2'd2:    return {1'b0, step, 1'b0};
      default: return triple;
    endcase
  endfunction

  logic [11:0]        last_column;
  logic [15:0]        step_single;
  logic [17:0]        step_triple;
  logic signed [18:0] step_offset;
  logic [5:0][17:0]   digit_product;
  logic [2:0][19:0]   pair_sum;
  logic [23:0]        low_sum;
  logic [19:0]        high_sum;
  logic [27:0]        last_product;
  logic signed [28:0] last_position;
  logic               narrow_bad;

  always_ff @(posedge clk) begin
    last_column   <= 12'(src_width - 13'd1);
    step_single   <= step_h[15:0];
    step_triple   <= 18'(step_h[15:0]) + {1'b0, step_h[15:0], 1'b0};
    step_offset   <= (signed'({1'b0, step_h}) - 19'sd65536) >>> 1;
    for (int digit = 0; digit < 6; digit++) begin
      digit_product[digit] <= digit_multiple(last_column[2*digit+1 -: 2], step_single, step_triple);
    end
    for (int pair = 0; pair < 3; pair++) begin
      pair_sum[pair] <= 20'(digit_product[2*pair]) + {digit_product[2*pair+1], 2'd0};
    end
    low_sum       <= 24'(pair_sum[0]) + {pair_sum[1], 4'd0};
    high_sum      <= pair_sum[2];
    last_product  <= 28'(low_sum) + {high_sum, 8'd0};
    last_position <= signed'({1'b0, last_product}) + 29'(step_offset);
  end

  assign narrow_bad = ~step_bypass & ({1'b0, last_position[27:16]} > rec_width);

  // The result lags the settings by seven cycles. An ARM still sees every
  // setting written before it, because two accesses are always more than ten
  // cycles apart.
  always_ff @(posedge clk) begin
    config_ok <= ~(geometry_bad | step_bad | narrow_bad | bypass_size_bad | constant_bad);
  end

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_arm   <= 1'b0;
      cmd_abort <= 1'b0;
    end else begin
      cmd_arm   <= arm_request & config_ok;
      cmd_abort <= write_done & select_ctrl & access_wdata[1];
    end
  end

  // --------------------------------------------------------------------------
  // Status and frame results
  // --------------------------------------------------------------------------
  logic [4:0] status_set;
  logic [4:0] status_clear;

  // STATUS bits 6 to 2. An event in the cycle of a clear leaves its bit set.
  assign status_set   = {evt_discard, evt_abort, evt_rec_err, evt_src_err, arm_request & ~config_ok};
  assign status_clear = (write_done & select_status_clr) ? access_wdata[6:2] : 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_sticky <= '0;
      frame_count   <= '0;
      last_msssim   <= '0;
      last_detail   <= '0;
    end else begin
      status_sticky <= (status_sticky & ~status_clear) | status_set;
      if (frame_done) begin
        frame_count <= frame_count + 32'd1;
        last_msssim <= frame_msssim;
        last_detail <= frame_detail;
      end
    end
  end

endmodule
