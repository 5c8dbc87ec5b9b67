// ============================================================================
// pqe_axis_assert.sv : AXI4-Stream handshake and reset checks
// ============================================================================

`timescale 1ns/1ps

module pqe_axis_assert #(
  parameter string NAME         = "stream",
  parameter int    WIDTH        = 32,
  parameter bit    BLOCK_DRIVES_VALID = 0
) (
  input logic             clk,
  input logic             rst_n,
  input logic             tvalid,
  input logic             tready,
  input logic [WIDTH-1:0] tdata,
  input logic             tuser,
  input logic             tlast
);

  import pqe_tb_pkg::*;

  logic handshake_out;

  assign handshake_out = BLOCK_DRIVES_VALID ? tvalid : tready;

  // --------------------------------------------------------------------------
  // Reset observer
  // --------------------------------------------------------------------------
  // The reset pin as sampled at the last two edges. The block's own output
  // must be low from the second edge after assertion until two edges after
  // release, so the check looks two samples back. It starts as if the reset
  // had been high, so that nothing is judged before the reset has acted. A
  // small observer stands in for a sequence (Real life experiences of PSL,
  // slides 10 to 14).
  logic [1:0] reset_seen = 2'b11;

  always @(posedge clk)
    reset_seen <= {reset_seen[0], rst_n};

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  // Assertions (SVA lite) for RTL owners, section 3: valid held until ready.
  a_valid_held : assert property (@(posedge clk) disable iff (!rst_n)
    (tvalid && !tready) |=> tvalid)
    else note_assertion($sformatf("%s: TVALID dropped before TREADY", NAME));

  a_payload_stable : assert property (@(posedge clk) disable iff (!rst_n)
    (tvalid && !tready) |=> ($stable(tdata) && $stable(tuser) && $stable(tlast)))
    else note_assertion($sformatf("%s: TDATA, TUSER or TLAST changed while stalled", NAME));

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  a_quiet_in_reset : assert property (@(posedge clk)
    !reset_seen[1] |-> !handshake_out)
    else note_assertion($sformatf("%s: %s high while the block is in reset", NAME,
                                  BLOCK_DRIVES_VALID ? "TVALID" : "TREADY"));

endmodule
