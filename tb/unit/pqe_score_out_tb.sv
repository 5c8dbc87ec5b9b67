// ============================================================================
// pqe_score_out_tb.sv : unit testbench of the score FIFO
// ============================================================================

`timescale 1ns/1ps

module pqe_score_out_tb;

  localparam int DEPTH          = 16;
  localparam int RESERVE        = 6;
  localparam int FILL_ROUNDS    = 4;
  localparam int RANDOM_CYCLES  = 40000;
  localparam int WAIT_LIMIT     = 2000;
  localparam int ERROR_LIMIT    = 10;

  // The space flag is registered from counts that do not yet hold the markers
  // of the two cycles before it, so markers on consecutive cycles reach 12
  // outstanding records before it falls. Four more then fill all 16 entries.
  localparam int LATE_MARKERS   = RESERVE - 2;

  localparam int READY_LOW      = 0;
  localparam int READY_HIGH     = 1;
  localparam int READY_RANDOM   = 2;
  localparam int READY_BURSTS   = 3;

  int          seed         = 1;
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] random_bits();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned range);
    return random_bits() % range;
  endfunction

  function automatic logic [63:0] random_word();
    return {random_bits(), random_bits()};
  endfunction

  // ==========================================================================
  // Unit
  // ==========================================================================
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        pipe_clear = 1'b0;
  logic        frame_start = 1'b0;
  logic        marker_in = 1'b0;
  logic        record_valid = 1'b0;
  logic [63:0] record_data = '0;
  logic        frame_valid = 1'b0;
  logic [23:0] frame_msssim_in = '0;
  logic [23:0] frame_detail_in = '0;
  logic [63:0] score_tdata;
  logic        score_tlast;
  logic        score_tvalid;
  logic        score_tready = 1'b0;
  logic        out_space_ok;
  logic        frame_done;
  logic [23:0] frame_msssim;
  logic [23:0] frame_detail;

  pqe_score_out dut (.*);

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Reference and checks
  // ==========================================================================
  logic [63:0] expected [$];
  int          in_flight     = 0;
  logic        space_ok      = 1'b0;
  logic        frame_pushed  = 1'b0;
  logic [23:0] last_msssim   = '0;
  logic [23:0] last_detail   = '0;
  logic [13:0] frame_number  = '0;
  longint      cycle         = 0;
  int          records_in    = 0;
  int          records_out   = 0;
  int          frames_in     = 0;
  int          errors        = 0;
  int          full_cycles   = 0;
  string       phase         = "reset";
  bit          depth_seen [DEPTH+1];

  task automatic fail(input string message);
    $display("ERROR at cycle %0d (%s): %s", cycle, phase, message);
    errors++;
    if (errors >= ERROR_LIMIT) begin
      $display("UNIT FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst) begin
      if (score_tvalid) begin
        fail("score_tvalid high in reset");
      end
      expected.delete();
      in_flight    = 0;
      space_ok     = 1'b0;
      frame_pushed = 1'b0;
      frame_number = '0;
    end else begin
      // Outputs against the reference
      if (score_tvalid != (expected.size() != 0)) begin
        fail($sformatf("score_tvalid %0b with %0d records queued", score_tvalid, expected.size()));
      end else if (score_tvalid && score_tdata != expected[0]) begin
        fail($sformatf("record %0d: got %016h, expected %016h", records_out, score_tdata, expected[0]));
      end else if (score_tvalid && score_tlast != expected[0][63]) begin
        fail($sformatf("record %0d: score_tlast %0b, expected %0b", records_out, score_tlast, expected[0][63]));
      end
      if (out_space_ok != space_ok) begin
        fail($sformatf("out_space_ok %0b, expected %0b (%0d queued, %0d in flight)", out_space_ok, space_ok,
                       expected.size(), in_flight));
      end
      if (frame_done != frame_pushed) begin
        fail($sformatf("frame_done %0b, expected %0b", frame_done, frame_pushed));
      end else if (frame_done && (frame_msssim != last_msssim || frame_detail != last_detail)) begin
        fail($sformatf("frame scores %06h %06h, expected %06h %06h", frame_msssim, frame_detail,
                       last_msssim, last_detail));
      end

      // Bench contract
      if (record_valid && frame_valid) begin
        fail("bench drove a region and a frame record together");
      end
      if (expected.size() + in_flight > DEPTH) begin
        fail($sformatf("bench overfilled the unit: %0d queued, %0d in flight", expected.size(), in_flight));
      end
      depth_seen[expected.size()] = 1'b1;
      if (expected.size() == DEPTH) begin
        full_cycles++;
      end

      // Next state
      space_ok     = (expected.size() + in_flight + RESERVE <= DEPTH);
      frame_pushed = frame_valid;
      if (score_tvalid && score_tready) begin
        void'(expected.pop_front());
        records_out++;
      end
      if (record_valid) begin
        expected.push_back(record_data);
        records_in++;
      end
      if (frame_valid) begin
        expected.push_back({2'b10, frame_number, frame_msssim_in, frame_detail_in});
        last_msssim  = frame_msssim_in;
        last_detail  = frame_detail_in;
        frame_number = frame_number + 14'd1;
        records_in++;
        frames_in++;
      end
      in_flight = in_flight + int'(marker_in) - int'(record_valid || frame_valid);
      if (in_flight < 0) begin
        fail("record without a marker");
      end
    end
  end

  // ==========================================================================
  // Upstream and score port
  // ==========================================================================
  // Each marker is followed by its record after 1 to delay_max cycles, in
  // marker order. Markers are sent while out_space_ok is high, and at most
  // LATE_MARKERS more after it falls.
  typedef struct {
    bit     frame;
    longint due;
  } pending_t;

  pending_t pending [$];
  int       marker_percent = 0;
  int       frame_percent  = 10;
  int       markers_left   = -1;
  int       delay_max      = 8;
  int       ready_mode     = READY_LOW;
  int       ready_percent  = 50;
  int       late_budget    = 0;
  int       burst_left     = 0;
  bit       frame_open     = 1'b0;

  always @(negedge clk) begin
    marker_in       = 1'b0;
    frame_start     = 1'b0;
    record_valid    = 1'b0;
    frame_valid     = 1'b0;
    record_data     = random_word();
    frame_msssim_in = 24'(random_word());
    frame_detail_in = 24'(random_word());

    if (!rst) begin
      // Records of earlier markers
      if (pending.size() != 0 && pending[0].due <= cycle) begin
        if (pending[0].frame) begin
          frame_valid = 1'b1;
        end else begin
          record_valid = 1'b1;
        end
        void'(pending.pop_front());
      end

      // Markers
      if (out_space_ok) begin
        late_budget = LATE_MARKERS;
      end
      if (markers_left != 0 && random_below(100) < marker_percent && (out_space_ok || late_budget > 0)) begin
        pending_t entry;
        entry.frame = (random_below(100) < frame_percent);
        entry.due   = cycle + 1 + longint'(random_below(delay_max));
        pending.push_back(entry);
        marker_in   = 1'b1;
        frame_start = !frame_open;
        frame_open  = !entry.frame;
        if (!out_space_ok) begin
          late_budget--;
        end
        if (markers_left > 0) begin
          markers_left--;
        end
      end
    end

    // Score port
    case (ready_mode)
      READY_LOW: score_tready = 1'b0;
      READY_HIGH: score_tready = 1'b1;
      READY_RANDOM: score_tready = (random_below(100) < ready_percent);
      default: begin
        if (burst_left == 0) begin
          score_tready = !score_tready;
          burst_left   = 1 + random_below(24);
        end
        burst_left--;
      end
    endcase
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================
  task automatic wait_until_settled(input string what);
    int waited = 0;
    while (pending.size() != 0 || markers_left > 0) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("%s: upstream still waiting after %0d cycles", what, WAIT_LIMIT));
        return;
      end
    end
    @(posedge clk);
  endtask

  task automatic drain(input string what);
    int waited = 0;
    ready_mode    = (random_below(2) == 0) ? READY_RANDOM : READY_BURSTS;
    ready_percent = 10 + random_below(90);
    while (expected.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("%s: %0d records still queued after %0d cycles", what, expected.size(), WAIT_LIMIT));
        return;
      end
    end
  endtask

  // Queue exactly `depth` records with the port held, hold, then drain
  task automatic fill(input int depth);
    string what = $sformatf("fill to %0d", depth);
    phase          = what;
    ready_mode     = READY_LOW;
    marker_percent = 100;
    delay_max      = 1 + random_below(12);
    markers_left   = depth;
    wait_until_settled(what);
    marker_percent = 0;
    markers_left   = -1;
    if (expected.size() != depth) begin
      fail($sformatf("%s: %0d records queued", what, expected.size()));
    end
    repeat (random_below(16)) @(posedge clk);
    drain(what);
  endtask

  // Random rates, stalls and bursts
  task automatic traffic(input int cycles);
    int left = cycles;
    phase        = "random traffic";
    markers_left = -1;
    while (left > 0) begin
      int length     = 20 + random_below(400);
      marker_percent = (random_below(4) == 0) ? 100 : random_below(100);
      delay_max      = 1 + random_below(24);
      ready_mode     = random_below(4);
      ready_percent  = random_below(100);
      repeat (length) @(posedge clk);
      left -= length;
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) * 32'h9e37_79b9 + 32'h1;
    end

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);

    for (int round = 0; round < FILL_ROUNDS; round++) begin
      for (int depth = 0; depth <= DEPTH; depth++) begin
        fill(depth);

        // Move the indices to another start position
        phase          = "index shift";
        ready_mode     = READY_HIGH;
        marker_percent = 100;
        markers_left   = 1 + random_below(DEPTH);
        wait_until_settled("index shift");
        drain("index shift");
      end
    end

    traffic(RANDOM_CYCLES);

    phase          = "end";
    marker_percent = 0;
    wait_until_settled("end");
    drain("end");
    repeat (4) @(posedge clk);

    for (int depth = 0; depth <= DEPTH; depth++) begin
      if (!depth_seen[depth]) begin
        fail($sformatf("depth %0d never reached", depth));
      end
    end
    if (records_in != records_out) begin
      fail($sformatf("%0d records in, %0d out", records_in, records_out));
    end

    $display("records %0d (frames %0d), cycles %0d, cycles full %0d", records_out, frames_in, cycle,
             full_cycles);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
