// ============================================================================
// pqe_apb_assert.sv : APB4 transfer and reset checks
// ============================================================================

`timescale 1ns/1ps

module pqe_apb_assert (
  input logic        clk,
  input logic        rst_n,
  input logic        psel,
  input logic        penable,
  input logic        pwrite,
  input logic [11:0] paddr,
  input logic [31:0] pwdata,
  input logic [3:0]  pstrb,
  input logic [31:0] prdata,
  input logic        pready,
  input logic        pslverr
);

  import pqe_tb_pkg::*;

  logic access;
  logic done;

  assign access = psel && penable;
  assign done   = psel && penable && pready;

  // --------------------------------------------------------------------------
  // Reset observer
  // --------------------------------------------------------------------------
  // The bridge registers clear on the first edge at which their synchronised
  // reset is active, which is the third edge after apb_rst_n falls.
  logic [2:0] reset_seen = 3'b111;

  always @(posedge clk)
    reset_seen <= {reset_seen[1:0], rst_n};

  // --------------------------------------------------------------------------
  // Requester
  // --------------------------------------------------------------------------
  a_setup_then_access : assert property (@(posedge clk) disable iff (!rst_n)
    (psel && !penable) |=> access)
    else note_assertion("APB: setup phase not followed by an access phase");

  a_request_held : assert property (@(posedge clk) disable iff (!rst_n)
    (access && !pready) |=> (access && $stable(paddr) && $stable(pwrite)
                             && $stable(pwdata) && $stable(pstrb)))
    else note_assertion("APB: request changed while PREADY was low");

  // --------------------------------------------------------------------------
  // Completer
  // --------------------------------------------------------------------------
  a_error_with_ready : assert property (@(posedge clk) disable iff (!rst_n)
    pslverr |-> done)
    else note_assertion("APB: PSLVERR outside the last cycle of an access phase");

  a_error_reads_zero : assert property (@(posedge clk) disable iff (!rst_n)
    (done && pslverr && !pwrite) |-> (prdata == 32'h0))
    else note_assertion($sformatf("APB: refused read of 0x%03h returned 0x%08h", paddr, prdata));

  a_ready_low_in_reset : assert property (@(posedge clk)
    (!reset_seen[2] && !reset_seen[1]) |-> !pready)
    else note_assertion("APB: PREADY high while the bridge is in reset");

endmodule
