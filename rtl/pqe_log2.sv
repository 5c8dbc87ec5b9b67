// ============================================================================
// pqe_log2.sv : base-2 logarithm by table interpolation
// ============================================================================

module pqe_log2 #(
  parameter int WIDTH = 17,
  parameter int BIAS  = 16
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  output logic [20:0]      log_value
);

  `include "pqe_log2_table.svh"

  localparam int ZERO_BITS = $clog2(WIDTH);

  // Segment start T[i] and rise T[i+1] - T[i]
  function automatic logic [26:0] segment(input logic [5:0] index);
    segment = '0;
    for (int i = 0; i < 64; i++) begin
      if (index == 6'(i)) begin
        segment = {11'(pqe_log2_t(7'(i + 1)) - pqe_log2_t(7'(i))), 16'(pqe_log2_t(7'(i)))};
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Normalise and look up
  // --------------------------------------------------------------------------
  logic [ZERO_BITS-1:0] zeros;
  logic [WIDTH-1:0]     aligned;
  logic [15:0]          fraction;

  always_comb begin
    zeros = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i]) begin
        zeros = ZERO_BITS'(WIDTH - 1 - i);
      end
    end
  end

  assign aligned  = value << zeros;
  assign fraction = aligned[WIDTH-2 -: 16];

  logic [4:0]  exponent_s1;
  logic [15:0] start_s1;
  logic [10:0] rise_s1;
  logic [9:0]  offset_s1;

  always_ff @(posedge clk) begin
    exponent_s1            <= 5'(WIDTH - 1 - BIAS) - 5'(zeros);
    {rise_s1, start_s1}    <= segment(fraction[15:10]);
    offset_s1              <= fraction[9:0];
  end

  // --------------------------------------------------------------------------
  // Interpolate
  // --------------------------------------------------------------------------
  logic [20:0] increment;
  logic [25:0] interpolated;

  assign increment    = rise_s1 * offset_s1;
  assign interpolated = {start_s1, 10'd0} + 26'(increment);

  always_ff @(posedge clk) begin
    log_value <= {exponent_s1, interpolated[25:10]};
  end

endmodule
