// ============================================================================
// pqe_pool.sv : region and frame pooling of the term logarithms
// ============================================================================

module pqe_pool
  import pqe_pkg::*;
#(
  parameter int PATHS = 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   pipe_clear,
  input  logic                   frame_start,
  input  settings_t              cfg,

  input  logic [PATHS-1:0]       log_valid,
  input  logic [PATHS-1:0][1:0]  log_kind,
  input  logic [PATHS-1:0][2:0]  log_scale,
  input  logic [PATHS-1:0][2:0]  log_region,
  input  logic [PATHS-1:0][20:0] log_value,

  input  logic                   region_valid,
  input  region_t                region_info,

  output logic                   record_valid,
  output logic [63:0]            record_data,
  output logic                   frame_valid,
  output logic [23:0]            frame_msssim,
  output logic [23:0]            frame_detail
);

  `include "pqe_log2_table.svh"

  localparam int COLUMNS     = 8;
  localparam int SCALES      = 5;
  localparam int INFO_DEPTH  = 8;
  localparam int SUM_WIDTH   = 29;
  localparam int STEPS       = 9;

  // The pooling is done on magnitudes, because every L is at most 0:
  // floor(-s * R / 2^16) = -ceil(s * R / 2^16), so each floor of the
  // specification becomes a ceiling, and the sign returns at the end.

  // ==========================================================================
  // Sums of -L per region column and scale
  // ==========================================================================
  // Sums of scale j hold at most (16 >> j)^2 windows of 2^20 each
  function automatic logic [SUM_WIDTH-1:0] sum_mask(input int scale);
    sum_mask = SUM_WIDTH'((30'd1 << (SUM_WIDTH - 2 * scale)) - 30'd1);
  endfunction

  logic                                           filled [COLUMNS][SCALES];
  logic [SUM_WIDTH-1:0]                           total [COLUMNS][SCALES];
  logic [SUM_WIDTH-1:0]                           total_read [COLUMNS][SCALES];

  logic [PATHS-1:0]                               log_window;
  logic [PATHS-1:0][SUM_WIDTH-1:0]                log_wide;
  logic [PATHS-1:0][SUM_WIDTH-1:0]                total_sum;
  logic                                           same_target;

  logic                                           start;
  logic [2:0]                                     head_column;

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      for (int scale = 0; scale < SCALES; scale++) begin
        total_read[column][scale] = filled[column][scale] ? total[column][scale] : '0;
      end
    end
  end

  // Targets decoded one-hot, so that each read is a single AND-OR level
  logic                 hit [PATHS][COLUMNS][SCALES];
  logic [SUM_WIDTH-1:0] current [PATHS];

  always_comb begin
    for (int path = 0; path < PATHS; path++) begin
      current[path] = '0;
      for (int column = 0; column < COLUMNS; column++) begin
        for (int scale = 0; scale < SCALES; scale++) begin
          hit[path][column][scale] = log_window[path] && (log_region[path] == 3'(column))
                                     && (log_scale[path] == 3'(scale));
          current[path] = current[path] | (hit[path][column][scale] ? total_read[column][scale] : '0);
        end
      end
    end
  end

  for (genvar path = 0; path < PATHS; path++) begin : g_path
    assign log_window[path] = log_valid[path] && (log_kind[path] == KIND_WINDOW);
    assign log_wide[path]   = SUM_WIDTH'($signed(log_value[path]));
  end

  // Two paths can add to one sum in the same cycle
  if (PATHS > 1) begin : g_two_paths
    assign same_target  = log_window[1] && (log_region[1] == log_region[0])
                          && (log_scale[1] == log_scale[0]);
    assign total_sum[0] = current[0] - log_wide[0] - (same_target ? log_wide[1] : '0);
    assign total_sum[1] = current[1] - log_wide[1];
  end else begin : g_one_path
    assign same_target  = 1'b0;
    assign total_sum[0] = current[0] - log_wide[0];
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      for (int scale = 0; scale < SCALES; scale++) begin
        for (int path = PATHS - 1; path >= 0; path--) begin
          if (hit[path][column][scale]) begin
            total[column][scale] <= total_sum[path] & sum_mask(scale);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      for (int scale = 0; scale < SCALES; scale++) begin
        if (rst || pipe_clear) begin
          filled[column][scale] <= 1'b0;
        end else begin
          if (start && (head_column == 3'(column))) begin
            filled[column][scale] <= 1'b0;
          end
          for (int path = 0; path < PATHS; path++) begin
            if (hit[path][column][scale]) begin
              filled[column][scale] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Region side information
  // ==========================================================================
  typedef struct packed {
    logic [5:0]  col;
    logic [5:0]  row;
    logic [21:0] ds_plus;
    logic [21:0] du_plus;
    logic [4:0]  nx0;
    logic [3:0]  nx1;
    logic [2:0]  nx2;
    logic [1:0]  nx3;
    logic        nx4;
    logic [4:0]  ny0;
    logic [3:0]  ny1;
    logic [2:0]  ny2;
    logic [1:0]  ny3;
    logic        ny4;
  } info_t;

  info_t             info_store [INFO_DEPTH];
  logic [2:0]        write_index;
  logic [2:0]        read_index;
  logic [3:0]        stored;
  logic              head_load;

  info_t             head;
  logic              head_valid;
  logic [SCALES-1:0] head_present;
  logic [16:0]       head_recip;
  logic [7:0]        head_select;

  info_t             next;
  logic [SCALES-1:0] next_present;
  info_t             arriving;

  assign head_load = (!head_valid || start) && (stored != '0);
  assign next      = info_store[read_index];

  // Window counts are at most 16 >> j, so each keeps 5 - j bits
  always_comb begin
    arriving.col     = region_info.col;
    arriving.row     = region_info.row;
    arriving.ds_plus = 22'(region_info.ds) + 22'd1;
    arriving.du_plus = 22'(region_info.du) + 22'd1;
    arriving.nx0     = region_info.nx[0][4:0];
    arriving.nx1     = region_info.nx[1][3:0];
    arriving.nx2     = region_info.nx[2][2:0];
    arriving.nx3     = region_info.nx[3][1:0];
    arriving.nx4     = region_info.nx[4][0];
    arriving.ny0     = region_info.ny[0][4:0];
    arriving.ny1     = region_info.ny[1][3:0];
    arriving.ny2     = region_info.ny[2][2:0];
    arriving.ny3     = region_info.ny[3][1:0];
    arriving.ny4     = region_info.ny[4][0];
  end

  always_comb begin
    next_present[0] = (next.nx0 != '0) && (next.ny0 != '0);
    next_present[1] = (next.nx1 != '0) && (next.ny1 != '0);
    next_present[2] = (next.nx2 != '0) && (next.ny2 != '0);
    next_present[3] = (next.nx3 != '0) && (next.ny3 != '0);
    next_present[4] = next.nx4 && next.ny4;
  end

  always_ff @(posedge clk) begin
    if (region_valid) begin
      info_store[write_index] <= arriving;
    end
    if (head_load) begin
      head         <= next;
      head_present <= next_present;
      head_recip   <= pqe_recip(next.nx0);
      head_select  <= 8'd1 << next.col[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pipe_clear) begin
      write_index <= '0;
      read_index  <= '0;
      stored      <= '0;
      head_valid  <= 1'b0;
    end else begin
      write_index <= write_index + 3'(region_valid);
      read_index  <= read_index + 3'(head_load);
      stored      <= stored + 4'(region_valid) - 4'(head_load);
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (start) begin
        head_valid <= 1'b0;
      end
    end
  end

  assign head_column = head.col[2:0];

  // ==========================================================================
  // Markers
  // ==========================================================================
  logic           marker_region;
  logic           marker_frame;
  logic [3:0]     waiting;
  logic           frame_waiting;
  logic [STEPS:1] step;
  logic           engine_free;
  logic           frame_begin;
  logic           frame_busy;
  logic           rate_ready;

  assign marker_region = log_valid[0] && (log_kind[0] == KIND_REGION);
  assign marker_frame  = log_valid[0] && (log_kind[0] == KIND_FRAME);

  // A region enters at step 0 and the next may follow at step 7, when the
  // weight multiplier is free for its first product.
  assign engine_free = (step[6:1] == '0);
  assign start       = ((waiting != '0) || marker_region) && engine_free && head_valid;
  assign frame_begin = frame_waiting && (waiting == '0) && !marker_region && !start
                       && (step == '0) && rate_ready && !frame_busy;

  always_ff @(posedge clk) begin
    if (rst || pipe_clear) begin
      waiting       <= '0;
      frame_waiting <= 1'b0;
      step          <= '0;
    end else begin
      waiting <= waiting + 4'(marker_region) - 4'(start);
      step    <= {step[STEPS-1:1], start};
      if (marker_frame) begin
        frame_waiting <= 1'b1;
      end else if (frame_begin) begin
        frame_waiting <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Region score engine
  // ==========================================================================
  // Step 0 is the cycle of start.
  //
  // Step   shared multiplier   scale 2   weight multiplier   detail log
  //  0     x0                  -         -                   LD(DU + 1)
  //  1     x1                  x2        W3 y3               LD(DS + 1)
  //  2     y0                  y2        W4 y4               -
  //  3     y1                  -         W2 y2               DETAIL
  //  4     -                   -         W0 y0               -
  //  5     -                   -         W1 y1               -
  //  7     -                   -         a * NORM[J]         -
  //  8     record
  //  9     frame sums

  // --------------------------------------------------------------------------
  // Fields kept while the region is in the engine
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [5:0]         col;
    logic [5:0]         row;
    logic [2:0]         scales;
    logic signed [21:0] detail;
  } record_info_t;

  record_info_t       front;
  record_info_t       back;
  logic [21:0]        front_ds_plus;
  logic [20:0]        log_detail;
  logic [20:0]        log_du_step3;
  logic signed [21:0] detail;
  logic [SCALES-1:0]  front_present;
  logic [3:0]         front_nx1;
  logic [4:0]         front_ny0;
  logic [3:0]         front_ny1;
  logic [2:0]         front_nx2;
  logic [2:0]         front_ny2;
  logic [2:0]         head_scales;

  always_comb begin
    head_scales = 3'd0;
    for (int scale = 0; scale < SCALES; scale++) begin
      if (head_present[scale]) begin
        head_scales = 3'(scale + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      front.col     <= head.col;
      front.row     <= head.row;
      front.scales  <= head_scales;
      front_ds_plus <= head.ds_plus;
      front_present <= head_present;
      front_nx1     <= head.nx1;
      front_ny0     <= head.ny0;
      front_ny1     <= head.ny1;
      front_nx2     <= head.nx2;
      front_ny2     <= head.ny2;
    end
    if (step[3]) begin
      front.detail <= detail;
    end
    if (step[7]) begin
      back <= front;
    end
  end

  // --------------------------------------------------------------------------
  // Detail ratio
  // --------------------------------------------------------------------------
  pqe_log2 #(
    .WIDTH (22),
    .BIAS  (0)
  ) u_log_detail (
    .clk       (clk),
    .value     (step[1] ? front_ds_plus : head.du_plus),
    .log_value (log_detail)
  );

  always_ff @(posedge clk) begin
    log_du_step3 <= log_detail;
  end

  assign detail = $signed({1'b0, log_du_step3}) - $signed({1'b0, log_detail});

  // --------------------------------------------------------------------------
  // Sums of the closing region
  // --------------------------------------------------------------------------
  logic [SUM_WIDTH-1:0] closing [SCALES];
  logic [22:0]          half_x3;
  logic [22:0]          x3;
  logic [22:0]          half_y3;
  logic [20:0]          y4_snap;

  // The column is selected one-hot from the head, so the sums reach the
  // shared multiplier through a single AND-OR level.
  always_comb begin
    for (int scale = 0; scale < SCALES; scale++) begin
      closing[scale] = '0;
      for (int column = 0; column < COLUMNS; column++) begin
        closing[scale] = closing[scale] | ((head_select[column] && filled[column][scale])
                                           ? total[column][scale] : '0);
      end
    end
  end

  // Scales 3 and 4 pool at most two window columns and rows, so RECIP is
  // 65536 or 32768 there and each ceiling is a halving.
  assign half_x3 = (closing[3][22:0] + 23'd1) >> 1;
  assign x3      = (head.nx3 == 2'd2) ? half_x3 : closing[3][22:0];
  assign half_y3 = (x3 + 23'd1) >> 1;

  always_ff @(posedge clk) begin
    if (start) begin
      y4_snap <= closing[4][20:0];
    end
  end

  // --------------------------------------------------------------------------
  // Shared multiplier for scales 0 and 1
  // --------------------------------------------------------------------------
  // The result is ceil(v * RECIP[n] / 2^16), with RECIP[1] = 65536 passed
  // straight through so that the multiplier is 16 bits wide. Operand and
  // factor are registered a step ahead, except at step 0, where they come
  // from the sums and the head.
  logic             shared_busy;
  logic [28:0]      shared_operand;
  logic [16:0]      shared_recip;
  logic [26:0]      shared_operand_next;
  logic [16:0]      shared_recip_next;

  logic [3:0][32:0] shared_part;
  logic [24:0]      shared_pass;
  logic             shared_bypass;
  logic [44:0]      shared_sum;
  logic [24:0]      shared_value;

  assign shared_busy    = step[1] || step[2] || step[3];
  assign shared_operand = shared_busy ? 29'(shared_operand_next) : closing[0];
  assign shared_recip   = shared_busy ? shared_recip_next : head_recip;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      shared_part[part] <= shared_operand * shared_recip[4 * part +: 4];
    end
    shared_pass   <= shared_operand[24:0];
    shared_bypass <= shared_recip[16];
  end

  assign shared_sum   = 45'(shared_part[0]) + 45'({shared_part[1], 4'd0})
                        + 45'({shared_part[2], 8'd0}) + {shared_part[3], 12'd0} + 45'd65535;
  assign shared_value = shared_bypass ? shared_pass : shared_sum[40:16];

  always_ff @(posedge clk) begin
    if (start) begin
      shared_operand_next <= closing[1][26:0];
      shared_recip_next   <= pqe_recip(5'(head.nx1));
    end else if (step[1]) begin
      shared_operand_next <= 27'(shared_value);
      shared_recip_next   <= pqe_recip(front_ny0);
    end else if (step[2]) begin
      shared_operand_next <= 27'(shared_value);
      shared_recip_next   <= pqe_recip(5'(front_ny1));
    end
  end

  // --------------------------------------------------------------------------
  // Scale 2
  // --------------------------------------------------------------------------
  // RECIP is 65536, 32768, 21845 or 16384 here, and 21845 is 0x5555. One
  // register holds s2, then x2.
  logic [24:0] third;
  logic [2:0]  third_count;
  logic [40:0] third_scaled;
  logic [24:0] third_value;

  assign third_scaled = 41'(third) * 41'd21845 + 41'd65535;

  always_comb begin
    case (third_count)
      3'd1:    third_value = third;
      3'd2:    third_value = 25'((26'(third) + 26'd1) >> 1);
      3'd3:    third_value = third_scaled[40:16];
      3'd4:    third_value = 25'((26'(third) + 26'd3) >> 2);
      default: third_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (start) begin
      third       <= closing[2][24:0];
      third_count <= head.nx2;
    end else if (step[1]) begin
      third       <= third_value;
      third_count <= front_ny2;
    end
  end

  // --------------------------------------------------------------------------
  // Weight multiplier and accumulator
  // --------------------------------------------------------------------------
  // Operand and factor are set up a step ahead, so the multiplier starts
  // from registers.
  logic [24:0] weight_operand;
  logic [20:0] weight_factor;
  logic [40:0] accumulator;
  logic [40:0] accumulator_next;

  logic [30:0] weight_low;
  logic [29:0] weight_middle;
  logic [29:0] weight_upper;
  logic [29:0] weight_high;
  logic [39:0] score_sum;

  always_ff @(posedge clk) begin
    weight_low    <= weight_operand * weight_factor[5:0];
    weight_middle <= weight_operand * weight_factor[10:6];
    weight_upper  <= weight_operand * weight_factor[15:11];
    weight_high   <= weight_operand * weight_factor[20:16];
  end

  assign accumulator_next = (step[2] ? 41'd65535 : accumulator) + 41'(weight_low)
                            + 41'({weight_middle, 6'd0}) + 41'({weight_upper, 11'd0})
                            + 41'({weight_high, 16'd0});

  // MSSSIM = floor(-P / 2^16) is the complement of (P - 1) >> 16, so the
  // product is summed with 2^40 - 1 and inverted.
  assign score_sum = ~(40'(weight_low) + 40'({weight_middle, 6'd0})
                       + 40'({weight_upper, 11'd0}) + 40'({weight_high, 16'd0})
                       + 40'hff_ffff_ffff);

  always_ff @(posedge clk) begin
    if (step[2] || step[3] || step[4] || step[5] || step[6]) begin
      accumulator <= accumulator_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      weight_operand <= head_present[3] ? 25'(cfg.weight[3]) : '0;
      weight_factor  <= 21'((head.ny3 == 2'd2) ? half_y3 : x3);
    end else if (step[1]) begin
      weight_operand <= front_present[4] ? 25'(cfg.weight[4]) : '0;
      weight_factor  <= y4_snap;
    end else if (step[2]) begin
      weight_operand <= front_present[2] ? 25'(cfg.weight[2]) : '0;
      weight_factor  <= third_value[20:0];
    end else if (step[3]) begin
      weight_operand <= 25'(cfg.weight[0]);
      weight_factor  <= 21'(shared_value);
    end else if (step[4]) begin
      weight_operand <= front_present[1] ? 25'(cfg.weight[1]) : '0;
      weight_factor  <= 21'(shared_value);
    end else if (step[6]) begin
      weight_operand <= accumulator_next[40:16];
      case (front.scales)
        3'd1:    weight_factor <= cfg.norm[0];
        3'd2:    weight_factor <= cfg.norm[1];
        3'd3:    weight_factor <= cfg.norm[2];
        3'd4:    weight_factor <= cfg.norm[3];
        default: weight_factor <= cfg.norm[4];
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Region record
  // --------------------------------------------------------------------------
  logic [23:0] msssim_step9;

  assign record_valid = step[8];
  assign record_data  = {1'b0, back.col, back.row, back.scales, score_sum[39:16],
                         24'(back.detail)};

  always_ff @(posedge clk) begin
    msssim_step9 <= score_sum[39:16];
  end

  // ==========================================================================
  // Frame score
  // ==========================================================================
  logic signed [35:0] msssim_total;
  logic signed [33:0] detail_total;

  always_ff @(posedge clk) begin
    if (rst || pipe_clear || frame_start) begin
      msssim_total <= '0;
      detail_total <= '0;
    end else if (step[9]) begin
      msssim_total <= msssim_total + 36'($signed(msssim_step9));
      detail_total <= detail_total + 34'(back.detail);
    end
  end

  // --------------------------------------------------------------------------
  // RF = floor(2^24 / NR), one quotient bit a cycle after frame_start
  // --------------------------------------------------------------------------
  // floor(floor(2^24 / C) / R) equals floor(2^24 / (C * R)), so two passes
  // by the region column and row counts replace a multiply.
  localparam logic [1:0] RATE_DONE   = 2'd0;
  localparam logic [1:0] RATE_COLUMN = 2'd1;
  localparam logic [1:0] RATE_ROW    = 2'd2;

  logic [6:0]  region_columns;
  logic [6:0]  region_rows;
  logic [6:0]  divisor;
  logic [1:0]  rate_phase;
  logic [4:0]  rate_steps;
  logic [24:0] rate;
  logic [5:0]  remainder;
  logic [6:0]  partial;

  assign region_columns = 7'((cfg.src_width + 13'd63) >> 6);
  assign region_rows    = 7'((cfg.src_height + 13'd63) >> 6);
  assign divisor        = (rate_phase == RATE_ROW) ? region_rows : region_columns;
  assign partial        = {remainder, rate[24]};
  assign rate_ready     = (rate_phase == RATE_DONE);

  always_ff @(posedge clk) begin
    if (rst || pipe_clear) begin
      rate_phase <= RATE_DONE;
      rate_steps <= '0;
    end else if (frame_start) begin
      rate_phase <= RATE_COLUMN;
      rate_steps <= 5'd24;
    end else if (rate_phase != RATE_DONE) begin
      rate_steps <= (rate_steps == '0) ? 5'd24 : rate_steps - 5'd1;
      if (rate_steps == '0) begin
        rate_phase <= (rate_phase == RATE_COLUMN) ? RATE_ROW : RATE_DONE;
      end
    end
  end

  // RF also rotates once through itself for each frame product
  always_ff @(posedge clk) begin
    if (frame_start) begin
      rate      <= 25'h100_0000;
      remainder <= '0;
    end else if (rate_phase != RATE_DONE) begin
      if (partial >= divisor) begin
        rate      <= {rate[23:0], 1'b1};
        remainder <= 6'(partial - divisor);
      end else begin
        rate      <= {rate[23:0], 1'b0};
        remainder <= partial[5:0];
      end
      if (rate_steps == '0) begin
        remainder <= '0;
      end
    end else if (frame_busy) begin
      rate <= {rate[23:0], rate[24]};
    end
  end

  // --------------------------------------------------------------------------
  // Frame products, one bit of RF a cycle from the top
  // --------------------------------------------------------------------------
  // Only the low 48 bits of sum * RF reach bits 47:24, so the product is kept
  // modulo 2^48. MSSSIM goes first and DETAIL second through one adder.
  localparam logic [1:0] PRODUCT_IDLE   = 2'd0;
  localparam logic [1:0] PRODUCT_MSSSIM = 2'd1;
  localparam logic [1:0] PRODUCT_DETAIL = 2'd2;

  logic [1:0]  product_phase;
  logic [4:0]  product_steps;
  logic [47:0] product;
  logic [47:0] product_operand;
  logic [47:0] product_next;

  assign frame_busy   = (product_phase != PRODUCT_IDLE);
  assign product_next = {product[46:0], 1'b0} + (rate[24] ? product_operand : 48'd0);

  always_ff @(posedge clk) begin
    if (rst || pipe_clear) begin
      product_phase <= PRODUCT_IDLE;
      product_steps <= '0;
      frame_valid   <= 1'b0;
    end else begin
      frame_valid <= (product_phase == PRODUCT_DETAIL) && (product_steps == '0);
      if (frame_begin) begin
        product_phase <= PRODUCT_MSSSIM;
        product_steps <= 5'd24;
      end else if (frame_busy) begin
        product_steps <= (product_steps == '0) ? 5'd24 : product_steps - 5'd1;
        if (product_steps == '0) begin
          product_phase <= (product_phase == PRODUCT_MSSSIM) ? PRODUCT_DETAIL : PRODUCT_IDLE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_begin) begin
      product_operand <= 48'(msssim_total);
    end else if (frame_busy && (product_steps == '0)) begin
      product_operand <= 48'(detail_total);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_begin) begin
      product <= '0;
    end else if (frame_busy) begin
      product <= (product_steps == '0) ? '0 : product_next;
      if ((product_steps == '0) && (product_phase == PRODUCT_MSSSIM)) begin
        frame_msssim <= product_next[47:24];
      end
      if ((product_steps == '0) && (product_phase == PRODUCT_DETAIL)) begin
        frame_detail <= product_next[47:24];
      end
    end
  end

endmodule
