// ============================================================================
// fakeregfile_128x64.sv : simulation model of the 128x64 register file
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,

  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------
  always_ff @(posedge rclk) begin
    if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in))) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------
  // Every word becomes unknown after a write with an unknown enable or
  // address, because any of them may have been written.
  always_ff @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int word = 0; word < 128; word++) begin
        memory[word] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // --------------------------------------------------------------------------
  // Collision check
  // --------------------------------------------------------------------------
  // The macro gives no defined result for a read and a write of one word in
  // the same cycle, and the design must never issue one.
  always @(posedge rclk) begin
    assert (!(ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in))
      else $error("fakeregfile_128x64: read and write of word %0d in one cycle", raddr_in);
  end

endmodule
