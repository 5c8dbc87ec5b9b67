// ============================================================================
// pqe_haar.sv : Haar detail sums per region
// ============================================================================

module pqe_haar #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 gclk,
  input  logic                 pipe_clear,

  input  logic                 haar_valid,
  input  logic [LANES*8-1:0]   haar_upper_src,
  input  logic [LANES*8-1:0]   haar_upper_up,
  input  logic [LANES*8-1:0]   haar_lower_src,
  input  logic [LANES*8-1:0]   haar_lower_up,
  input  logic [9:0]           haar_col,
  input  logic [11:0]          haar_row,
  input  logic                 haar_first,

  output logic [7:0][20:0]     region_ds,
  output logic [7:0][20:0]     region_du,

  output logic                 haar_active
);

  if (LANES != 2) begin : g_lanes_check
    $error("pqe_haar is written for LANES = 2");
  end

  function automatic logic [7:0] difference(input logic [15:0] pair);
    return (pair[7:0] > pair[15:8]) ? pair[7:0] - pair[15:8] : pair[15:8] - pair[7:0];
  endfunction

  function automatic logic [8:0] vertical(input logic [15:0] upper, input logic [15:0] lower);
    logic [8:0] upper_sum;
    logic [8:0] lower_sum;
    upper_sum = {1'b0, upper[7:0]} + {1'b0, upper[15:8]};
    lower_sum = {1'b0, lower[7:0]} + {1'b0, lower[15:8]};
    return (upper_sum > lower_sum) ? upper_sum - lower_sum : lower_sum - upper_sum;
  endfunction

  // The two diagonal terms |h+g| + |h-g| of a block are 2*max(|h|, |g|),
  // with h and g the differences of its upper and lower rows.
  function automatic logic [10:0] detail(input logic [8:0] vertical_term, input logic [7:0] upper,
                                         input logic [7:0] lower);
    logic [7:0] larger;
    larger = (upper > lower) ? upper : lower;
    return 11'(vertical_term) + {2'b0, larger, 1'b0};
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: Haar block
  // --------------------------------------------------------------------------
  // Blocks of the overlap columns were counted in the previous stripe
  logic        in_core;
  logic        h1_valid;
  logic [15:0] h1_upper_src;
  logic [15:0] h1_upper_up;
  logic [15:0] h1_lower_src;
  logic [15:0] h1_lower_up;
  logic [2:0]  h1_region;
  logic        h1_first_block;

  assign in_core = haar_first || haar_col >= 10'd64;

  always_ff @(posedge clk) begin
    if (rst || pipe_clear) begin
      h1_valid <= 1'b0;
    end else begin
      h1_valid <= haar_valid && in_core;
    end
  end

  always_ff @(posedge gclk) begin
    if (haar_valid && in_core) begin
      h1_upper_src   <= haar_upper_src;
      h1_upper_up    <= haar_upper_up;
      h1_lower_src   <= haar_lower_src;
      h1_lower_up    <= haar_lower_up;
      h1_region      <= 3'(haar_col[9:6] - {3'b0, !haar_first});
      h1_first_block <= haar_row[5:0] == 6'd1 && haar_col[5:0] == 6'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: row differences and vertical term
  // --------------------------------------------------------------------------
  logic       h2_valid;
  logic [7:0] h2_upper_src;
  logic [7:0] h2_upper_up;
  logic [7:0] h2_lower_src;
  logic [7:0] h2_lower_up;
  logic [8:0] h2_vertical_src;
  logic [8:0] h2_vertical_up;
  logic [2:0] h2_region;
  logic       h2_first_block;

  always_ff @(posedge clk) begin
    if (rst || pipe_clear) begin
      h2_valid <= 1'b0;
    end else begin
      h2_valid <= h1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (h1_valid) begin
      h2_upper_src    <= difference(h1_upper_src);
      h2_upper_up     <= difference(h1_upper_up);
      h2_lower_src    <= difference(h1_lower_src);
      h2_lower_up     <= difference(h1_lower_up);
      h2_vertical_src <= vertical(h1_upper_src, h1_lower_src);
      h2_vertical_up  <= vertical(h1_upper_up, h1_lower_up);
      h2_region       <= h1_region;
      h2_first_block  <= h1_first_block;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: block detail
  // --------------------------------------------------------------------------
  logic        h3_valid;
  logic [10:0] h3_detail_src;
  logic [10:0] h3_detail_up;
  logic [2:0]  h3_region;
  logic        h3_first_block;

  always_ff @(posedge clk) begin
    if (rst || pipe_clear) begin
      h3_valid <= 1'b0;
    end else begin
      h3_valid <= h2_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (h2_valid) begin
      h3_detail_src  <= detail(h2_vertical_src, h2_upper_src, h2_lower_src);
      h3_detail_up   <= detail(h2_vertical_up, h2_upper_up, h2_lower_up);
      h3_region      <= h2_region;
      h3_first_block <= h2_first_block;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: region sums
  // --------------------------------------------------------------------------
  // A region's sums restart at its first block of the region row and are
  // read at its marker, long before the next region row reaches them.
  always_ff @(posedge gclk) begin
    if (h3_valid) begin
      if (h3_first_block) begin
        region_ds[h3_region] <= 21'(h3_detail_src);
        region_du[h3_region] <= 21'(h3_detail_up);
      end else begin
        region_ds[h3_region] <= region_ds[h3_region] + 21'(h3_detail_src);
        region_du[h3_region] <= region_du[h3_region] + 21'(h3_detail_up);
      end
    end
  end

  assign haar_active = haar_valid || h1_valid || h2_valid || h3_valid;

endmodule
