// ============================================================================
// pqe_sync.sv : two-stage synchroniser
// ============================================================================

module pqe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Both stages are plain flops without reset, because no logic may sit
  // between a possibly metastable first stage and the second.
  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
