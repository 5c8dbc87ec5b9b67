// ============================================================================
// pqe_recip.sv : exact reciprocal of the denominator mantissa
// ============================================================================

// The reciprocal ceil(2^31 / divisor) is returned as estimate + correction,
// and the correction comes one cycle after the estimate. The estimate is a
// linear interpolation over 256 segments that is never high and at most one
// below the exact value, so the product with it can start while the one-bit
// correction is still being found from the residue.

module pqe_recip (
  input  logic        clk,
  input  logic [15:0] divisor,
  output logic [16:0] estimate,
  output logic        correction
);

  // Segment i starts at 2^15 + 128 i, with base 2^38 / start and slope
  // 2^38 / (start * (start + 128)), both truncated.
  function automatic logic [31:0] segment(input logic [7:0] index);
    logic [63:0] start;
    segment = '0;
    for (int i = 0; i < 256; i++) begin
      start = 64'(32768 + 128 * i);
      if (index == 8'(i)) begin
        segment = {8'((64'd1 << 38) / (start * (start + 64'd128))), 24'((64'd1 << 38) / start)};
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Segment look-up
  // --------------------------------------------------------------------------
  logic [23:0] base_s1;
  logic [7:0]  slope_s1;
  logic [6:0]  offset_s1;
  logic [15:0] divisor_s1;

  always_ff @(posedge clk) begin
    {slope_s1, base_s1} <= segment(divisor[14:7]);
    offset_s1           <= divisor[6:0];
    divisor_s1          <= divisor;
  end

  // --------------------------------------------------------------------------
  // Interpolation
  // --------------------------------------------------------------------------
  logic [14:0] descent;
  logic [23:0] interpolated;
  logic [15:0] divisor_s2;

  assign descent      = slope_s1 * offset_s1;
  assign interpolated = base_s1 - 24'(descent);

  always_ff @(posedge clk) begin
    estimate   <= interpolated[23:7];
    divisor_s2 <= divisor_s1;
  end

  // --------------------------------------------------------------------------
  // Residue check
  // --------------------------------------------------------------------------
  // divisor * estimate lies within one divisor of 2^31, so its low 18 bits
  // give the signed excess over 2^31. A negative excess means the estimate
  // is one too low.
  logic [17:0] residue_low_s3;
  logic [8:0]  residue_high_s3;
  logic [17:0] residue;

  always_ff @(posedge clk) begin
    residue_low_s3  <= 18'(divisor_s2) * 18'(estimate[8:0]);
    residue_high_s3 <= divisor_s2[8:0] * 9'(estimate[16:9]);
  end

  assign residue    = residue_low_s3 + {residue_high_s3, 9'd0};
  assign correction = residue[17];

endmodule
