// ============================================================================
// pqe_eval.sv : window term evaluator and term logarithm
// ============================================================================

module pqe_eval
  import pqe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        pipe_clear,
  input  settings_t   cfg,

  input  logic        in_valid,
  input  window_t     in_entry,

  output logic        out_valid,
  output logic [1:0]  out_kind,
  output logic [2:0]  out_scale,
  output logic [2:0]  out_region,
  output logic [20:0] out_log
);

  localparam int STAGES = 12;

  function automatic logic [27:0] square(input logic [13:0] operand);
    square = '0;
    for (int i = 0; i < 14; i++) begin
      square = square + (28'(operand[i]) << (2 * i));
      for (int k = i + 1; k < 14; k++) begin
        square = square + (28'(operand[i] & operand[k]) << (i + k + 1));
      end
    end
  endfunction

  // Leading-zero count over 30 bits and the top 16 bits after alignment
  function automatic logic [20:0] normalize(input logic [29:0] operand);
    logic [4:0]  zeros;
    logic [29:0] aligned;
    zeros = '0;
    for (int i = 0; i < 30; i++) begin
      if (operand[i]) begin
        zeros = 5'(29 - i);
      end
    end
    aligned   = operand << zeros;
    normalize = {zeros, aligned[29:14]};
  endfunction

  // --------------------------------------------------------------------------
  // Local copies of the constants
  // --------------------------------------------------------------------------
  logic [23:0] c1;
  logic [24:0] c1_c2;
  logic [16:0] floor_q16;

  always_ff @(posedge clk) begin
    c1        <= cfg.c1;
    c1_c2     <= 25'(cfg.c1) + 25'(cfg.c2);
    floor_q16 <= cfg.floor_q16;
  end

  // --------------------------------------------------------------------------
  // Valid bits and tags
  // --------------------------------------------------------------------------
  logic [STAGES:1] valid;
  logic [7:0]      tag [1:STAGES];

  always_ff @(posedge clk) begin
    if (rst || pipe_clear) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag[1] <= {in_entry.kind, in_entry.scale, in_entry.region};
    for (int k = 2; k <= STAGES; k++) begin
      tag[k] <= tag[k-1];
    end
  end

  assign out_valid  = valid[STAGES];
  assign out_kind   = tag[STAGES][7:6];
  assign out_scale  = tag[STAGES][5:3];
  assign out_region = tag[STAGES][2:0];

  // --------------------------------------------------------------------------
  // Stage 1: squares, cross product and the constant sums
  // --------------------------------------------------------------------------
  // C1 rides in the square of Sx and in the low cross product, and is
  // cancelled in the C2 sums, so that stage 2 adds at most three terms.
  logic [29:0] square_x_c1_s1;
  logic [27:0] square_y_s1;
  logic [29:0] cross_low_c1_s1;
  logic [20:0] cross_high_s1;
  logic [29:0] sxy_c_s1;
  logic [29:0] sss_c_s1;

  always_ff @(posedge clk) begin
    square_x_c1_s1  <= 30'(square(in_entry.sx)) + 30'(c1);
    square_y_s1     <= square(in_entry.sy);
    cross_low_c1_s1 <= 30'(in_entry.sx) * 30'({in_entry.sy[6:0], 1'b0}) + 30'(c1);
    cross_high_s1   <= in_entry.sx * in_entry.sy[13:7];
    sxy_c_s1        <= {in_entry.sxy, 7'd0} + 30'(c1_c2);
    sss_c_s1        <= {in_entry.sss, 6'd0} + 30'(c1_c2);
  end

  // --------------------------------------------------------------------------
  // Stage 2: numerators and denominators
  // --------------------------------------------------------------------------
  logic [29:0]        n1;
  logic [29:0]        d1;
  logic signed [30:0] n2;
  logic [29:0]        d2;

  logic [29:0]        n1_s2;
  logic [29:0]        d1_s2;
  logic [29:0]        d2_s2;
  logic signed [30:0] n2_s2;

  assign n1 = 30'({cross_high_s1, 8'd0}) + cross_low_c1_s1;
  assign d1 = square_x_c1_s1 + 30'(square_y_s1);
  assign n2 = $signed({1'b0, sxy_c_s1}) - $signed(31'({cross_high_s1, 8'd0}))
            - $signed({1'b0, cross_low_c1_s1});
  assign d2 = sss_c_s1 - square_x_c1_s1 - 30'(square_y_s1);

  always_ff @(posedge clk) begin
    n1_s2 <= n1;
    d1_s2 <= d1;
    d2_s2 <= d2;
    n2_s2 <= n2;
  end

  // --------------------------------------------------------------------------
  // Stage 3: mantissas and exponents
  // --------------------------------------------------------------------------
  logic [4:0]        zeros_d1;
  logic [4:0]        zeros_d2;
  logic [4:0]        zeros_x;
  logic [4:0]        zeros_n;
  logic [15:0]       mantissa_d1;
  logic [15:0]       mantissa_d2;
  logic [15:0]       mantissa_x;
  logic [15:0]       mantissa_n;

  logic [15:0]       mantissa_d1_s3;
  logic [15:0]       mantissa_d2_s3;
  logic [15:0]       mantissa_x_s3;
  logic [15:0]       mantissa_n_s3;
  logic signed [7:0] shift_s3;
  logic              positive_s3;

  assign {zeros_d1, mantissa_d1} = normalize(d1_s2);
  assign {zeros_d2, mantissa_d2} = normalize(d2_s2);
  assign {zeros_x, mantissa_x}   = normalize((tag[2][5:3] == 3'd4) ? n1_s2 : d1_s2);
  assign {zeros_n, mantissa_n}   = normalize(n2_s2[29:0]);

  // With e = 29 - zeros, sh = 15 + eP - eU before the product carries
  always_ff @(posedge clk) begin
    mantissa_d1_s3 <= mantissa_d1;
    mantissa_d2_s3 <= mantissa_d2;
    mantissa_x_s3  <= mantissa_x;
    mantissa_n_s3  <= mantissa_n;
    shift_s3       <= 8'sd15 + $signed({3'd0, zeros_n}) + $signed({3'd0, zeros_x})
                    - $signed({3'd0, zeros_d1}) - $signed({3'd0, zeros_d2});
    positive_s3    <= !n2_s2[30] && (n2_s2 != '0);
  end

  // --------------------------------------------------------------------------
  // Stage 4: mantissa products, in thirds
  // --------------------------------------------------------------------------
  logic [21:0]       denominator_low_s4;
  logic [20:0]       denominator_middle_s4;
  logic [20:0]       denominator_high_s4;
  logic [21:0]       numerator_low_s4;
  logic [20:0]       numerator_middle_s4;
  logic [20:0]       numerator_high_s4;
  logic signed [7:0] shift_s4;
  logic              positive_s4;

  always_ff @(posedge clk) begin
    denominator_low_s4    <= mantissa_d1_s3 * mantissa_d2_s3[5:0];
    denominator_middle_s4 <= mantissa_d1_s3 * mantissa_d2_s3[10:6];
    denominator_high_s4   <= mantissa_d1_s3 * mantissa_d2_s3[15:11];
    numerator_low_s4      <= mantissa_n_s3 * mantissa_x_s3[5:0];
    numerator_middle_s4   <= mantissa_n_s3 * mantissa_x_s3[10:6];
    numerator_high_s4     <= mantissa_n_s3 * mantissa_x_s3[15:11];
    shift_s4              <= shift_s3;
    positive_s4           <= positive_s3;
  end

  // --------------------------------------------------------------------------
  // Stage 5: product mantissas mP and mU
  // --------------------------------------------------------------------------
  logic [31:0]       denominator;
  logic [31:0]       numerator;

  logic [15:0]       divisor_s5;
  logic [15:0]       numerator_s5;
  logic signed [7:0] shift_s5;
  logic              positive_s5;

  assign denominator = {denominator_high_s4, 11'd0} + 32'({denominator_middle_s4, 6'd0})
                     + 32'(denominator_low_s4);
  assign numerator   = {numerator_high_s4, 11'd0} + 32'({numerator_middle_s4, 6'd0})
                     + 32'(numerator_low_s4);

  always_ff @(posedge clk) begin
    divisor_s5   <= denominator[31] ? denominator[31:16] : denominator[30:15];
    numerator_s5 <= numerator[31] ? numerator[31:16] : numerator[30:15];
    shift_s5     <= shift_s4 + $signed({7'd0, denominator[31]}) - $signed({7'd0, numerator[31]});
    positive_s5  <= positive_s4;
  end

  // --------------------------------------------------------------------------
  // Stages 6 to 8: reciprocal, and mU times its estimate in halves
  // --------------------------------------------------------------------------
  logic [16:0]       estimate;
  logic              correction;

  logic [15:0]       numerator_s6;
  logic signed [7:0] shift_s6;
  logic              positive_s6;
  logic [15:0]       numerator_s7;
  logic signed [7:0] shift_s7;
  logic              positive_s7;

  logic [24:0]       product_low_s8;
  logic [23:0]       product_high_s8;
  logic [15:0]       numerator_s8;
  logic signed [7:0] shift_s8;
  logic              positive_s8;

  pqe_recip u_recip (
    .clk        (clk),
    .divisor    (divisor_s5),
    .estimate   (estimate),
    .correction (correction)
  );

  always_ff @(posedge clk) begin
    numerator_s6    <= numerator_s5;
    shift_s6        <= shift_s5;
    positive_s6     <= positive_s5;
    numerator_s7    <= numerator_s6;
    shift_s7        <= shift_s6;
    positive_s7     <= positive_s6;
    product_low_s8  <= numerator_s7 * estimate[8:0];
    product_high_s8 <= numerator_s7 * estimate[16:9];
    numerator_s8    <= numerator_s7;
    shift_s8        <= shift_s7;
    positive_s8     <= positive_s7;
  end

  // --------------------------------------------------------------------------
  // Stage 9: w = mU * r, with the saturation and floor limits
  // --------------------------------------------------------------------------
  // The floor test floor(w / 2^sh) < FLOOR is done as w < FLOOR * 2^sh, and
  // the saturation test as any bit of w at or above 16 + sh, so that neither
  // waits for the shifter in stage 10.
  logic [32:0] product;
  logic [32:0] product_corrected;
  logic [48:0] floor_scaled;

  logic [31:0] w_s9;
  logic [4:0]  shift_s9;
  logic [32:0] floor_limit_s9;
  logic [31:0] upper_mask_s9;
  logic        saturate_s9;
  logic        vanish_s9;

  assign product           = {product_high_s8, 9'd0} + 33'(product_low_s8);
  assign product_corrected = product + 33'(numerator_s8);
  assign floor_scaled      = 49'(floor_q16) << shift_s8[4:0];

  always_ff @(posedge clk) begin
    w_s9           <= correction ? product_corrected[31:0] : product[31:0];
    shift_s9       <= shift_s8[4:0];
    floor_limit_s9 <= {floor_scaled[48:32] != '0, floor_scaled[31:0]};
    upper_mask_s9  <= 32'hffff_0000 << shift_s8[4:0];
    saturate_s9    <= positive_s8 && (shift_s8 < 0);
    vanish_s9      <= !positive_s8 || (shift_s8 > 8'sd31);
  end

  // --------------------------------------------------------------------------
  // Stage 10: saturation and floor
  // --------------------------------------------------------------------------
  logic [31:0] shifted;
  logic        above;
  logic        below;
  logic [16:0] term_s10;

  assign shifted = w_s9 >> shift_s9;
  assign above   = saturate_s9 || ((w_s9 & upper_mask_s9) != '0);
  assign below   = {1'b0, w_s9} < floor_limit_s9;

  always_ff @(posedge clk) begin
    if (vanish_s9) begin
      term_s10 <= floor_q16;
    end else if (above) begin
      term_s10 <= 17'd65536;
    end else if (below) begin
      term_s10 <= floor_q16;
    end else begin
      term_s10 <= {1'b0, shifted[15:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Stages 11 and 12: term logarithm
  // --------------------------------------------------------------------------
  pqe_log2 #(
    .WIDTH (17),
    .BIAS  (16)
  ) u_log (
    .clk       (clk),
    .value     (term_s10),
    .log_value (out_log)
  );

endmodule
