// ============================================================================
// pqe_stream_driver.sv : AXI4-Stream pixel source for the testbench
// ============================================================================

`timescale 1ns/1ps

module pqe_stream_driver #(
  parameter string NAME  = "src",
  parameter int    DEPTH = 1 << 17
) (
  input  logic        clk,
  input  longint      cycle,
  output logic [31:0] tdata,
  output logic        tuser,
  output logic        tlast,
  output logic        tvalid,
  input  logic        tready
);

  import pqe_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Beats, each {tlast, tuser, tdata}
  // --------------------------------------------------------------------------
  logic [33:0] beat     [DEPTH];
  longint      taken_at [DEPTH];

  int          count       = 0;
  int          next        = 0;
  int          limit       = 0;
  int          gap_percent = 0;
  int          gap_max     = 0;
  int          gap_left    = 0;
  logic [31:0] random_state = 32'h1;

  // Set by the testbench while an ARM is issued or in force
  bit          start_allowed = 1'b0;
  bit          drop          = 1'b0;

  // The beat at this index is the next frame's TUSER beat, which the block
  // may take behind the last beat of the frame before it is armed
  int          early_start   = -1;

  longint      first_taken = -1;
  longint      last_taken  = -1;
  int          errors      = 0;
  string       first_error = "";

  initial begin
    tvalid = 1'b0;
    tdata  = '0;
    tuser  = 1'b0;
    tlast  = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Loading
  // --------------------------------------------------------------------------
  function automatic void load(string path, int beats);
    if (beats > DEPTH) begin
      report_error($sformatf("%s: %0d beats exceed the driver depth of %0d", NAME, beats, DEPTH));
      beats = DEPTH;
    end
    $readmemh(path, beat, 0, beats - 1);
    for (int index = 0; index < beats; index++)
      taken_at[index] = -1;
    count       = beats;
    next        = 0;
    limit       = 0;
    early_start = -1;
    gap_left    = 0;
    first_taken = -1;
    last_taken  = -1;
  endfunction

  // Beats of another case behind the loaded ones, so that the next frame
  // follows at once
  function automatic void append(string path, int beats);
    if (count + beats > DEPTH) begin
      report_error($sformatf("%s: %0d beats exceed the driver depth of %0d", NAME, count + beats, DEPTH));
      beats = DEPTH - count;
    end
    $readmemh(path, beat, count, count + beats - 1);
    for (int index = count; index < count + beats; index++)
      taken_at[index] = -1;
    count += beats;
  endfunction

  function automatic void set_flags(int index, bit user, bit last);
    beat[index][33] = last;
    beat[index][32] = user;
  endfunction

  function automatic bit done();
    return next >= limit && !tvalid;
  endfunction

  function automatic void report_error(string message);
    if (errors == 0)
      first_error = message;
    errors++;
    $display("ERROR at %t: %s", $realtime, message);
  endfunction

  // Idle cycles make up gap_percent of the cycles. With gap_max set they come
  // in gaps of 1 to gap_max cycles, each started before a beat with the
  // probability that gives that share.
  function automatic bit idle_cycle();
    logic [31:0] value;
    if (gap_percent == 0)
      return 1'b0;
    value = xorshift(random_state);
    if (gap_max == 0)
      return (value % 100) < gap_percent;
    if (gap_left > 0) begin
      gap_left--;
      return 1'b1;
    end
    if ((value % (32'(100 - gap_percent) * 32'(gap_max + 1))) >= 32'(2 * gap_percent))
      return 1'b0;
    gap_left = int'(xorshift(random_state) % 32'(gap_max));
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (tvalid && tready && !drop) begin
      if (tuser && !start_allowed && next != early_start)
        report_error($sformatf("%s: TUSER beat %0d taken while the block was not armed", NAME, next));
      if (tuser)
        start_allowed = 1'b0;
      taken_at[next] = cycle;
      if (first_taken < 0)
        first_taken = cycle;
      last_taken = cycle;
      next++;
    end

    if (drop)
      tvalid <= 1'b0;
    else if (tvalid && !tready)
      tvalid <= 1'b1;
    else if (next < limit && next < count && !idle_cycle()) begin
      tvalid <= 1'b1;
      {tlast, tuser, tdata} <= beat[next];
    end
    else
      tvalid <= 1'b0;
  end

endmodule
