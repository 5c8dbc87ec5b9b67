// ============================================================================
// xcheck_tb.v : four-state reset check of the control outputs
// ============================================================================
`timescale 1ns/1ps

module xcheck_tb;

  reg         core_clk = 1'b0;
  reg         apb_clk  = 1'b0;
  reg         core_rst_n = 1'b0;
  reg         apb_rst_n  = 1'b0;
  reg         psel     = 1'b0;
  reg         penable  = 1'b0;
  reg         pwrite   = 1'b0;
  reg  [11:0] paddr    = 12'h000;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire        src_tready;
  wire        rec_tready;
  wire [63:0] score_tdata;
  wire        score_tlast;
  wire        score_tvalid;
  wire [7:0]  scan_out;

  integer     errors  = 0;
  integer     samples = 0;

  always #0.4715 core_clk = ~core_clk;
  always #2.5    apb_clk  = ~apb_clk;

  hawkbit_pqe dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .src_tdata    (32'd0),
    .src_tuser    (1'b0),
    .src_tlast    (1'b0),
    .src_tvalid   (1'b0),
    .src_tready   (src_tready),
    .rec_tdata    (32'd0),
    .rec_tuser    (1'b0),
    .rec_tlast    (1'b0),
    .rec_tvalid   (1'b0),
    .rec_tready   (rec_tready),
    .score_tdata  (score_tdata),
    .score_tlast  (score_tlast),
    .score_tvalid (score_tvalid),
    .score_tready (1'b1),
    .apb_psel     (psel),
    .apb_penable  (penable),
    .apb_pwrite   (pwrite),
    .apb_paddr    (paddr),
    .apb_pwdata   (32'd0),
    .apb_pstrb    (4'hF),
    .apb_pprot    (3'd0),
    .apb_prdata   (prdata),
    .apb_pready   (pready),
    .apb_pslverr  (pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // Control outputs
  wire [6:0] control = {src_tready, rec_tready, score_tvalid, score_tlast,
                        pready, pslverr, ^scan_out};

  task check_known;
    begin
      samples = samples + 1;
      if (^control === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("XCHECK unknown control output at %0t ns: tready %b/%b tvalid %b tlast %b pready %b pslverr %b scan_out %b",
                   $time, src_tready, rec_tready, score_tvalid, score_tlast, pready, pslverr, scan_out);
      end
    end
  endtask

  // Reset, then sample every core cycle
  initial begin
    #40;
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    repeat (20) @(posedge core_clk);
    repeat (200) begin
      @(negedge core_clk);
      check_known;
    end

    // One register read through the handshake
    @(posedge apb_clk);
    psel    <= 1'b1;
    paddr   <= 12'h000;
    @(posedge apb_clk);
    penable <= 1'b1;
    repeat (40) begin
      @(posedge apb_clk);
      check_known;
      if (pready === 1'b1) begin
        psel    <= 1'b0;
        penable <= 1'b0;
      end
    end
    repeat (100) begin
      @(negedge core_clk);
      check_known;
    end

    if (errors == 0 && samples > 0)
      $display("XCHECK PASS %0d samples", samples);
    else
      $display("XCHECK FAIL %0d of %0d samples unknown", errors, samples);
    $finish;
  end

endmodule
