// ============================================================================
// pqe_apb_bridge.sv : APB4 slave and request side of the handshake
// ============================================================================

module pqe_apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        core_rst_in,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,    // not decoded
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        req_toggle,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  // --------------------------------------------------------------------------
  // Synchronisers from the core domain
  // --------------------------------------------------------------------------
  logic core_in_reset;
  logic ack_seen;

  pqe_sync #(
    .WIDTH (1)
  ) u_core_rst_sync (
    .clk (apb_clk),
    .d   (core_rst_in),
    .q   (core_in_reset)
  );

  pqe_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (apb_clk),
    .d   (ack_toggle),
    .q   (ack_seen)
  );

  // --------------------------------------------------------------------------
  // Request launch and answer
  // --------------------------------------------------------------------------
  logic waiting;
  logic ack_arrived;
  logic launch;
  logic ack_match;
  logic answer;
  logic refuse;

  // An access also launches from its access phase, because its setup phase
  // can fall in the last cycles of an APB reset. The answered cycle is
  // excluded so that a finished access is not sent again.
  assign launch    = psel & ~waiting & ~pready;
  assign ack_match = waiting & (ack_seen == req_toggle);

  // A matching acknowledge is only taken after one more cycle without core
  // reset. The core clears its toggle in reset, and this wait lets the reset
  // indication catch up so that a cleared toggle is never taken for an answer.
  assign answer = ack_arrived & ack_match;

  // Refusal of every unanswered access during core reset
  assign refuse = psel & ~(penable & pready);

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      req_toggle  <= 1'b0;
      waiting     <= 1'b0;
      ack_arrived <= 1'b0;
      pready      <= 1'b0;
      pslverr     <= 1'b0;
      prdata      <= '0;
    end else if (core_in_reset) begin
      req_toggle  <= 1'b0;
      waiting     <= 1'b0;
      ack_arrived <= 1'b0;
      pready      <= refuse;
      pslverr     <= refuse;
      prdata      <= '0;
    end else begin
      if (launch) begin
        req_toggle <= ~req_toggle;
      end
      waiting     <= launch | (waiting & ~answer);
      ack_arrived <= ack_match & ~answer;
      pready      <= answer;
      pslverr     <= answer & ack_err;
      if (answer) begin
        prdata <= ack_rdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Held access
  // --------------------------------------------------------------------------
  // The fields are loaded only at a launch. They then stay stable for as long
  // as the core may take them, also after a reset of either domain.
  always_ff @(posedge apb_clk) begin
    if (launch & ~apb_rst & ~core_in_reset) begin
      req_write <= pwrite;
      req_addr  <= paddr;
      req_wdata <= pwdata;
      req_strb  <= pstrb;
    end
  end

endmodule
