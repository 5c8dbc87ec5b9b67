// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS    = 8;
  localparam int  APB_CHAIN = 7;
  localparam int  HISTORY   = 65536;
  localparam real PERIOD_NS = 10.0;

  // apb_clk runs at the shift rate too, 2 ns behind core_clk, because the
  // two clocks are independent on the tester.
  localparam real APB_SKEW_NS = 2.0;

  // Strobe 1 ns before the rising edge, after scan_in was driven at the
  // falling edge, so a chain with no flop shows a length of 0.
  localparam real STROBE_NS = PERIOD_NS / 2.0 - 1.0;

  // Test mode passes the reset pins straight to the synchronous resets on
  // the D side of the flops, which scan_en deselects, so they stay released.
  logic       core_clk   = 1'b0;
  logic       apb_clk    = 1'b0;
  logic       core_rst_n = 1'b1;
  logic       apb_rst_n  = 1'b1;
  logic       scan_en    = 1'b1;
  logic       test_mode  = 1'b1;
  logic [7:0] scan_in    = 8'h00;
  wire  [7:0] scan_out;

  int unsigned bound     = 0;
  int unsigned seed      = 1;
  int unsigned length    [CHAINS];
  bit          inverting [CHAINS];
  int unsigned errors    [CHAINS];
  int unsigned unknowns  [CHAINS];
  bit          lost      [CHAINS];
  bit          finished  [CHAINS];
  string       clock_name;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(APB_SKEW_NS);
    forever #(PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  hawkbit_pqe dut (
`include "dut_ports.svh"
  );

  // --------------------------------------------------------------------------
  // One shifting process per chain
  // --------------------------------------------------------------------------
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire clk = (chain == APB_CHAIN) ? apb_clk : core_clk;

    bit          history [HISTORY];
    logic        sample;
    logic [31:0] state;
    int unsigned cycle;
    int unsigned marker;
    int unsigned pattern;

    task automatic shift(input bit value);
      @(negedge clk);
      scan_in[chain] = value;
      history[cycle % HISTORY] = value;
      #(STROBE_NS);
      sample = scan_out[chain];
      cycle++;
    endtask

    function automatic bit next_bit();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state[0];
    endfunction

    initial begin
      cycle = 0;
      state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (32'(chain) << 24);
      wait (bound != 0);

      // Flush with zeros, longer than any chain can be
      repeat (bound + 1) shift(1'b0);
      if ($isunknown(sample)) unknowns[chain]++;
      inverting[chain] = (sample === 1'b1);

      // Marker
      marker = cycle;
      shift(1'b1);
      while (sample === inverting[chain] && cycle - marker <= bound + 1) begin
        shift(1'b0);
      end
      if ($isunknown(sample)) begin
        unknowns[chain]++;
        lost[chain] = 1'b1;
      end else if (sample === inverting[chain]) begin
        lost[chain] = 1'b1;
      end else begin
        length[chain] = cycle - 1 - marker;
      end

      // Pseudo-random pattern of twice the length, shifted out in full
      if (!lost[chain] && length[chain] > 0) begin
        pattern = 2 * length[chain];
        for (int unsigned step = 0; step < pattern + length[chain]; step++) begin
          shift(step < pattern ? next_bit() : 1'b0);
          if ($isunknown(sample)) begin
            unknowns[chain]++;
          end else if (sample !== (history[(cycle - 1 - length[chain]) % HISTORY] ^ inverting[chain])) begin
            errors[chain]++;
          end
        end
      end
      finished[chain] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("bound=%d", bound) || bound == 0 || bound > HISTORY - 2) begin
      $display("scan_shift_tb: FAIL, +bound must give the scan flop count, of at most %0d", HISTORY - 2);
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));

    for (int chain = 0; chain < CHAINS; chain++) begin
      wait (finished[chain]);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain == APB_CHAIN) clock_name = "apb_clk";
      else                    clock_name = "core_clk";
      $display("chain %0d %s length %0d inverting %0d lost %0d errors %0d unknown %0d",
               chain, clock_name, length[chain], inverting[chain], lost[chain],
               errors[chain], unknowns[chain]);
    end
    $display("scan_shift_tb: done at %0t", $time);
    $finish;
  end

endmodule
