// ============================================================================
// pqe_tb_tests.svh : test sequences of the top-level testbench
// ============================================================================

// Included inside hawkbit_pqe_tb, so it has no include guard.

  // ==========================================================================
  // Shared steps
  // ==========================================================================
  function automatic int random_range(int low, int high);
    return low + int'(random_below(32'(high - low + 1)));
  endfunction

  // Source pixels per 1000 core cycles of one frame, from its first source
  // beat taken to its last
  function automatic int frame_rate(int frame);
    int     beats;
    longint first;
    longint last;
    beats = frame_src_beats();
    first = u_src.taken_at[frame * beats];
    last  = u_src.taken_at[(frame + 1) * beats - 1];
    $display("case %s frame %0d: %0d source pixels in %0d core cycles",
             case_name, frame, 4 * beats, last - first + 1);
    return int'((longint'(4 * beats) * 1000) / (last - first + 1));
  endfunction

  task automatic check_rate(int rate, string what);
    if (rate < RATE_MIN)
      fail($sformatf("%s: %0d source pixels per 1000 core cycles with both streams always valid, below %0d",
                     what, rate, RATE_MIN));
  endtask

  task automatic print_latency();
    if (latency_max < 0)
      fail("no region latency was measured");
    $display("worst score latency %0d core cycles, at %s", latency_max, latency_where);
    $display("FIGURE score_latency %0d", latency_max);
    if (latency_max > LATENCY_MAX)
      fail($sformatf("score latency %0d core cycles at %s, above %0d",
                     latency_max, latency_where, LATENCY_MAX));
  endtask

  // Polls STATUS until the frame that is streaming is BUSY
  task automatic wait_busy(string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_status(status);
      if (status[STATUS_BUSY])
        return;
    end
    fail($sformatf("%s: STATUS never showed BUSY", what));
  endtask

  task automatic wait_taken(int src_beats, int rec_beats, string what);
    longint still_since;
    int     src_mark;
    int     rec_mark;
    still_since = cycle;
    src_mark    = u_src.next;
    rec_mark    = u_rec.next;
    while (u_src.next < src_beats || u_rec.next < rec_beats) begin
      @(negedge core_clk);
      if (u_src.next != src_mark || u_rec.next != rec_mark) begin
        still_since = cycle;
        src_mark    = u_src.next;
        rec_mark    = u_rec.next;
      end
      if (cycle - still_since > 5000)
        fail($sformatf("%s: no beat taken for 5000 cycles while waiting for src beat %0d (at %0d) and rec beat %0d (at %0d)",
                       what, src_beats, u_src.next, rec_beats, u_rec.next));
    end
  endtask

  task automatic clear_status(logic [31:0] bits, string what);
    logic [31:0] status;
    apb_write(ADDR_STATUS_CLR, bits);
    read_status(status);
    if ((status & bits) != 0)
      fail($sformatf("%s: STATUS 0x%08h after STATUS_CLR of 0x%08h", what, status, bits));
  endtask

  function automatic void case_passed(string details);
    $display("CASE %s PASS %s", case_label, details);
    case_label = "";
  endfunction

  // Non-TUSER beats, which the idle block takes and discards
  task automatic load_discard_beats(int beats);
    @(negedge core_clk);
    for (int index = 0; index < beats; index++) begin
      u_src.beat[index]     = {2'b00, xorshift(random_state)};
      u_src.taken_at[index] = -1;
    end
    u_src.count = beats;
    u_src.next  = 0;
    u_src.limit = 0;
  endtask

  // ==========================================================================
  // workload
  // ==========================================================================
  task automatic test_workload();
    int rate;
    int worst_rate;

    load_case("workload");
    latency_on    = 1'b1;
    ready_percent = 100;
    program_case();
    stream();
    worst_rate = -1;
    for (int frame = 0; frame < case_frames; frame++) begin
      queue_frame(frame);
      arm();
      wait_frames(frame_target, $sformatf("workload frame %0d", frame));
      rate = frame_rate(frame);
      if (worst_rate < 0 || rate < worst_rate)
        worst_rate = rate;
    end
    wait_streams_done("workload");
    expect_idle("workload");

    // The streaming window, for a power run that leaves out the set-up
    $display("FIGURE stream_from_ns %0d", int'(u_src.taken_at[0] * period_ns));
    $display("FIGURE stream_to_ns %0d", int'(u_src.last_taken * period_ns));
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE pixels_per_kcycle %0d", worst_rate);
    print_latency();
    check_rate(worst_rate, "workload");
  endtask

  // ==========================================================================
  // stalls
  // ==========================================================================
  // Holds the score port until the FIFO is full and both inputs stop
  task automatic hold_until_stalled(string what);
    int     src_mark;
    int     rec_mark;
    longint still_since;

    src_mark    = u_src.next;
    rec_mark    = u_rec.next;
    still_since = cycle;
    while (cycle - still_since < 3000) begin
      @(negedge core_clk);
      if (u_src.next != src_mark || u_rec.next != rec_mark) begin
        src_mark    = u_src.next;
        rec_mark    = u_rec.next;
        still_since = cycle;
      end
      if (u_src.done() && u_rec.done())
        fail($sformatf("%s: score_tready held low for the whole frame, yet both inputs took all beats (%0d records cannot wait in a 16-entry FIFO)",
                       what, frame_records()));
      progress_at = cycle;
    end
    $display("%s: score FIFO full, inputs stalled at src beat %0d and rec beat %0d, %0d records taken",
             what, u_src.next, u_rec.next, records_seen);
    ready_hold_low = 1'b0;
  endtask

  task automatic test_stalls();
    load_case("odd");
    program_case();
    queue_frame(0);
    ready_percent  = 60;
    ready_hold_low = 1'b1;
    stream(1, 20, 30);
    arm();
    hold_until_stalled("case odd");

    // Source stops for a while mid-frame
    wait_taken(u_src.count * 5 / 10, 0, "stalls");
    u_src.limit = u_src.next;
    repeat (4000) begin
      @(posedge core_clk);
      progress_at = cycle;
    end
    u_src.limit = u_src.count;

    // Then the reconstructed stream
    wait_taken(0, u_rec.count * 8 / 10, "stalls");
    u_rec.limit = u_rec.next;
    repeat (4000) begin
      @(posedge core_clk);
      progress_at = cycle;
    end
    u_rec.limit = u_rec.count;

    wait_frames(frame_target, "stalls frame");
    wait_streams_done("stalls");
    expect_idle("stalls");
    $display("case odd scored under stalls, %0d records", records_seen);

    // A second fill, so that the FIFO storage wraps around
    load_case("wide");
    program_case();
    queue_frame(0);
    ready_percent  = 20;
    ready_hold_low = 1'b1;
    stream(1, 0, 0);
    arm();
    hold_until_stalled("case wide");
    wait_frames(frame_target, "stalls second frame");
    wait_streams_done("stalls second frame");
    expect_idle("stalls second frame");
    $display("case wide scored under stalls, %0d records in the run", records_seen);

    // The densest region records against a port held low
    load_case("burst");
    program_case();
    stream(0, 0, 0);
    owed_watch = 1'b1;
    drip_frame(0, 1, "burst_drip");
    drip_frame(1, 3, "burst_drip3");
    owed_watch = 1'b0;
    wait_streams_done("case burst");
    expect_idle("case burst");
  endtask

  // Holds score_tready low and lets up to credit_max records through each
  // time both inputs have stood still for longer than the score latency, so
  // every record in flight has been queued and the FIFO is at its space limit
  // whenever a region closes
  task automatic drip_frame(int frame, int credit_max, string label);
    int          quiet;
    int          src_mark;
    int          rec_mark;
    int          records_before;
    int          credits;
    longint      still_since;
    logic [31:0] status;

    case_label     = label;
    owed_max       = 0;
    credits        = 0;
    records_before = records_seen;
    queue_frame(frame);
    ready_credit   = 0;
    ready_hold_low = 1'b1;
    arm();

    while (frames_seen < frame_target) begin
      quiet       = random_range(LATENCY_MAX + 10, LATENCY_MAX + 50);
      src_mark    = u_src.next;
      rec_mark    = u_rec.next;
      still_since = cycle;
      while (cycle - still_since < quiet) begin
        @(negedge core_clk);
        if (u_src.next != src_mark || u_rec.next != rec_mark) begin
          src_mark    = u_src.next;
          rec_mark    = u_rec.next;
          still_since = cycle;
        end
      end
      ready_credit = random_range(1, credit_max);
      credits++;
      while (ready_credit != 0 && frames_seen < frame_target)
        @(negedge core_clk);
    end
    ready_credit   = 0;
    ready_hold_low = 1'b0;

    if (records_seen - records_before != frame_records() || expect_record.size() != 0)
      fail($sformatf("%s: %0d records taken for the frame, expected %0d, %0d still expected",
                     label, records_seen - records_before, frame_records(), expect_record.size()));
    read_status(status);
    if ((status & STATUS_STICKY) != 0)
      fail($sformatf("%s: STATUS 0x%08h after the frame", label, status));
    case_passed($sformatf("%0d records in order over %0d credits, at most %0d records owed at once",
                          frame_records(), credits, owed_max));
  endtask

  // ==========================================================================
  // ratios
  // ==========================================================================
  task automatic test_ratios();
    latency_on    = 1'b1;
    ready_percent = 100;
    run_case("bypass", 0, 10, 10);
    run_case("workload", 1, 5, 15);
    run_case("ratio2", 0, 15, 5);
    run_case("ratio3", 0, 10, 20);

    // Every phase on tap 3 across the first source pixels of stripes 1 and 2
    run_case("tap3", 0, 10, 10);
    print_latency();
  endtask

  // ==========================================================================
  // ratio_min
  // ==========================================================================
  // Refused ARM of one case, with the first frame of another waiting at the
  // ports, which must stay untaken
  task automatic refuse_case(string name, string waiting);
    logic [31:0] status;
    string       what;

    what = $sformatf("refused ARM of case %s", name);
    load_case(name);
    if (!case_refused)
      fail($sformatf("case %s is not marked as refused", name));
    program_case();
    load_case(waiting);
    stream(1, 10, 10);
    arm(1'b1, name);
    expect_quiet(3000, what);
    if (u_src.next != 0 || u_rec.next != 0 || !src_tvalid || !rec_tvalid)
      fail($sformatf("%s: %0d src and %0d rec beats taken", what, u_src.next, u_rec.next));
    read_status(status);
    if (!status[STATUS_CONFIG_ERR] || status[STATUS_ARMED] || status[STATUS_BUSY])
      fail($sformatf("%s: STATUS 0x%08h", what, status));
    clear_status(32'h1 << STATUS_CONFIG_ERR, what);
    $display("%s, %0d src and %0d rec beats of case %s left waiting", what,
             frame_src_beats(), frame_rec_beats(), waiting);
  endtask

  task automatic test_ratio_min();
    logic [31:0] refused_step;

    // Step one above the largest
    refuse_case("refused", "minratio");
    refused_step = shadow[2];

    // Smallest accepted step
    run_case("minratio", 0, 10, 10);
    $display("STEP_H %0d refused, STEP_H %0d scored", refused_step, shadow[2]);

    // Last source pixel a beat, a column and two columns past rec column Wr
    refuse_case("narrow_refused", "narrow");
    refuse_case("narrow_refused3", "narrow");
    refuse_case("narrow_refused64", "narrow");

    // The waiting frame, one beat wider, is scored
    program_case();
    queue_frame(0);
    arm();
    wait_frames(frame_target, "narrow after the refused ARMs");
    wait_streams_done("narrow after the refused ARMs");
    expect_idle("narrow after the refused ARMs");
    $display("narrow renditions refused, narrow scored with its last source pixel at rec column Wr, %0d records in the run",
             records_seen);
  endtask

  // ==========================================================================
  // geometry
  // ==========================================================================
  task automatic test_geometry();
    string names [2];

    // Scale-1 region sums at the bottom of their range
    latency_on    = 1'b1;
    ready_percent = 100;
    names         = '{"inverted192", "inverted192_floor"};
    foreach (names[index])
      if (selected(names[index]))
        inverted_case(names[index]);
    if (only_case == "")
      geometry_cases();
  endtask

  task automatic geometry_cases();
    int rate;
    int worst_rate;

    latency_on    = 1'b1;
    ready_percent = 100;
    run_case("odd", 0, 10, 10);
    run_case("small", 0, 20, 0);

    // Partial last regions, and filter sums clamped at 0 and 255
    run_case("edges", 0, 10, 10);
    run_case("tail40", 0, 0, 20);
    run_case("tail52", 0, 20, 0);
    run_case("inverted40", 0, 10, 10);
    run_case("unitrows", 0, 10, 10);
    run_case("tiny", 0, 10, 10);

    // Five stripes with unread rec lines, so the stripe records wrap their slots
    run_case("tall", 0, 10, 10);

    // More stripes and larger rec surpluses
    labelled_case("surplus8", 10, 10);
    labelled_case("surplus6", 10, 10);

    // The second frame's TUSER beats wait at the ports while the first drains
    run_case("wide");
    worst_rate = -1;
    for (int frame = 0; frame < case_frames; frame++) begin
      rate = frame_rate(frame);
      if (worst_rate < 0 || rate < worst_rate)
        worst_rate = rate;
    end
    print_latency();
    check_rate(worst_rate, "case wide");
  endtask

  task automatic labelled_case(string name, int src_gap, int rec_gap);
    case_label = name;
    run_case(name, 0, src_gap, rec_gap);
    case_passed($sformatf("%0d frames, %0d records, worst score latency %0d core cycles",
                          case_frames, case_records, case_latency));
  endtask

  // ==========================================================================
  // detail
  // ==========================================================================
  task automatic test_detail();
    latency_on    = 1'b1;
    ready_percent = 100;
    run_case("detail", 0, 10, 10);
    run_case("anticorrelated", 0, 0, 10);
    print_latency();
  endtask

  // ==========================================================================
  // malformed
  // ==========================================================================
  localparam int FAULT_TLAST_EARLY = 0;
  localparam int FAULT_TLAST_LATE  = 1;
  localparam int FAULT_TUSER       = 2;

  function automatic string fault_name(int fault);
    case (fault)
      FAULT_TLAST_EARLY: return "early TLAST";
      FAULT_TLAST_LATE:  return "late TLAST";
      default:           return "TUSER";
    endcase
  endfunction

  function automatic string stream_name(bit on_rec);
    if (on_rec)
      return "rec";
    return "src";
  endfunction

  // A record leaves only once its region is complete, so the records kept
  // before the aborted frame record are known from the line of the fault
  task automatic malformed_frame(string name, bit on_rec, int fault, int line, int records_kept);
    int          per_line;
    int          index;
    int          aborts_before;
    int          flag;
    logic [31:0] status;
    logic [31:0] expected;
    string       what;

    what = $sformatf("%s %s on %s, line %0d", name, fault_name(fault), stream_name(on_rec), line);
    load_case(name);
    program_case();
    // Single-stripe cases only, so a line is the beats over the height
    per_line = on_rec ? frame_rec_beats() / ((shadow[1] >> 16) & 32'h1FFF)
                      : frame_src_beats() / ((shadow[0] >> 16) & 32'h1FFF);
    case (fault)
      FAULT_TLAST_EARLY: begin
        index = line * per_line + per_line / 2;
        if (on_rec) u_rec.set_flags(index, 1'b0, 1'b1);
        else        u_src.set_flags(index, 1'b0, 1'b1);
      end
      FAULT_TLAST_LATE: begin
        index = (line + 1) * per_line - 1;
        if (on_rec) begin
          u_rec.set_flags(index, 1'b0, 1'b0);
          u_rec.set_flags(index + 1, 1'b0, 1'b1);
        end
        else begin
          u_src.set_flags(index, 1'b0, 1'b0);
          u_src.set_flags(index + 1, 1'b0, 1'b1);
        end
      end
      default: begin
        index = line * per_line + 1;
        if (on_rec) u_rec.set_flags(index, 1'b1, 1'b0);
        else        u_src.set_flags(index, 1'b1, 1'b0);
      end
    endcase

    aborts_before = aborts_seen;
    queue_frame(0);
    abort_allowed = 1'b1;
    stream(1, 10, 10);
    arm();

    // The stray TUSER beat is taken as a fault, not as a frame start
    if (fault == FAULT_TUSER) begin
      wait_taken(1, 1, what);
      u_src.start_allowed = 1'b1;
      u_rec.start_allowed = 1'b1;
    end

    wait_frames(frame_target, what, 1'b0);
    if (aborts_seen != aborts_before + 1)
      fail($sformatf("%s: the frame ended without the aborted frame record", what));
    if (abort_after != records_kept)
      fail($sformatf("%s: %0d region records before the aborted frame record, expected %0d",
                     what, abort_after, records_kept));
    wait_streams_done($sformatf("%s, rest of the frame discarded", what));
    u_src.start_allowed = 1'b0;
    u_rec.start_allowed = 1'b0;
    repeat (20) @(posedge core_clk);

    read_status(status);
    flag     = on_rec ? STATUS_REC_FRAMING_ERR : STATUS_SRC_FRAMING_ERR;
    expected = (32'h1 << flag) | (32'h1 << STATUS_ABORTED);
    if ((status & ~(32'h1 << STATUS_SYNC_DISCARD)) != expected)
      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h (SYNC_DISCARD aside)", what, status, expected));
    clear_status(STATUS_STICKY, what);
    $display("%s: aborted after %0d region records, STATUS 0x%08h", what, abort_after, status);
  endtask

  // Beats without TUSER on an idle block, each taken in the cycle after it
  // is first presented, so a stream of them moves at one every second cycle
  task automatic discard_pace(bit on_rec, int beats, string what);
    logic [31:0] status;
    longint      step;

    @(negedge core_clk);
    for (int index = 0; index < beats; index++) begin
      if (on_rec) begin
        u_rec.beat[index]     = {2'b00, xorshift(random_state)};
        u_rec.taken_at[index] = -1;
      end
      else begin
        u_src.beat[index]     = {2'b00, xorshift(random_state)};
        u_src.taken_at[index] = -1;
      end
    end
    if (on_rec) begin
      u_rec.count       = beats;
      u_rec.next        = 0;
      u_rec.gap_percent = 0;
      u_rec.limit       = beats;
    end
    else begin
      u_src.count       = beats;
      u_src.next        = 0;
      u_src.gap_percent = 0;
      u_src.limit       = beats;
    end
    wait_taken(on_rec ? 0 : beats, on_rec ? beats : 0, what);

    for (int index = 1; index < beats; index++) begin
      step = on_rec ? u_rec.taken_at[index] - u_rec.taken_at[index - 1]
                    : u_src.taken_at[index] - u_src.taken_at[index - 1];
      if (step != 2)
        fail($sformatf("%s: %s beat %0d discarded %0d core cycles after the one before, expected 2",
                       what, stream_name(on_rec), index, step));
    end
    read_status(status);
    if (status != (32'h1 << STATUS_SYNC_DISCARD))
      fail($sformatf("%s: STATUS 0x%08h after discarded %s beats, expected SYNC_DISCARD",
                     what, status, stream_name(on_rec)));
    clear_status(32'h1 << STATUS_SYNC_DISCARD, what);
  endtask

  // First beat of a line of frame 0, counted over every stripe, or the
  // frame's beat count for the line after the last
  function automatic int line_start(bit on_rec, int line);
    int ends;
    int beats;
    ends  = 0;
    beats = on_rec ? frame_rec_beats() : frame_src_beats();
    for (int index = 0; index < beats; index++) begin
      if (ends == line)
        return index;
      if (on_rec ? u_rec.beat[index][33] : u_src.beat[index][33])
        ends++;
    end
    if (ends == line)
      return beats;
    return -1;
  endfunction

  // A framing fault in a rec line that no tap reads. The rec stream is held
  // just ahead of the fault until the source has sent its stripe, so every
  // region record of that stripe and the ones before must leave before the
  // aborted frame record, and no region of a later stripe can.
  task automatic unread_line_fault(string name, int fault, int line, string label = "");
    int          index;
    int          stripe;
    int          src_end;
    int          regions;
    int          aborts_before;
    logic [31:0] status;
    logic [31:0] expected;
    string       what;

    what       = $sformatf("%s %s on rec, unread line %0d", name, fault_name(fault), line);
    case_label = label;
    load_case(name);
    program_case();
    index = line_start(1'b1, line);
    if (index < 0 || index == frame_rec_beats())
      fail($sformatf("%s: the case has no such line", what));
    case (fault)
      FAULT_TLAST_EARLY: begin
        index = index + (line_start(1'b1, line + 1) - index) / 2;
        u_rec.set_flags(index, 1'b0, 1'b1);
      end
      FAULT_TLAST_LATE: begin
        index = line_start(1'b1, line + 1) - 1;
        u_rec.set_flags(index, 1'b0, 1'b0);
        u_rec.set_flags(index + 1, 1'b0, 1'b1);
      end
      default: begin
        index = index + 1;
        u_rec.set_flags(index, 1'b1, 1'b0);
      end
    endcase

    // Stripe of the fault, and the region records of it and the stripes before
    stripe  = line / int'((shadow[1] >> 16) & 32'h1FFF);
    src_end = line_start(1'b0, (stripe + 1) * int'((shadow[0] >> 16) & 32'h1FFF));
    regions = 0;
    for (int record = 0; record < frame_records() - 1; record++)
      if (int'(case_record[record][62:57]) < 8 * (stripe + 1))
        regions++;

    aborts_before = aborts_seen;
    queue_frame(0);
    abort_allowed = 1'b1;
    stream(1, 10, 10);
    u_rec.limit = index;
    arm();
    wait_taken(src_end, index, what);
    repeat (LATENCY_MAX + 40) @(posedge core_clk);
    if (aborts_seen != aborts_before)
      fail($sformatf("%s: frame aborted before the faulty beat was sent", what));

    if (fault == FAULT_TUSER)
      u_rec.start_allowed = 1'b1;
    u_rec.limit = frame_rec_beats();
    wait_frames(frame_target, what, 1'b0);
    if (aborts_seen != aborts_before + 1)
      fail($sformatf("%s: the frame ended without the aborted frame record", what));
    if (abort_after != regions)
      fail($sformatf("%s: %0d region records before the aborted frame record, expected %0d",
                     what, abort_after, regions));
    wait_streams_done($sformatf("%s, rest of the frame discarded", what));
    u_rec.start_allowed = 1'b0;
    repeat (20) @(posedge core_clk);

    read_status(status);
    expected = (32'h1 << STATUS_REC_FRAMING_ERR) | (32'h1 << STATUS_ABORTED);
    if ((status & ~(32'h1 << STATUS_SYNC_DISCARD)) != expected)
      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h (SYNC_DISCARD aside)", what, status, expected));
    clear_status(STATUS_STICKY, what);
    $display("%s: aborted after %0d region records, STATUS 0x%08h", what, abort_after, status);
    if (label != "")
      case_passed($sformatf("%s (stripe %0d), aborted after %0d region records",
                            what, stripe, abort_after));
  endtask

  task automatic abort_while_busy(string name);
    logic [31:0] status;
    int          aborts_before;
    string       what;

    what = $sformatf("CTRL.ABORT in case %s", name);
    load_case(name);
    program_case();
    queue_frame(0);
    abort_allowed = 1'b1;
    stream(1, 10, 10);
    u_src.limit = frame_src_beats() / 2;
    aborts_before = aborts_seen;
    arm();
    wait_busy(what);
    apb_write(ADDR_CTRL, CTRL_ABORT);
    wait_frames(frame_target, what, 1'b0);
    if (aborts_seen != aborts_before + 1)
      fail($sformatf("%s: no aborted frame record", what));
    u_src.limit = u_src.count;
    wait_streams_done($sformatf("%s, rest of the frame discarded", what));
    read_status(status);
    if (!status[STATUS_ABORTED] || status[STATUS_SRC_FRAMING_ERR] || status[STATUS_REC_FRAMING_ERR]
        || status[STATUS_ARMED] || status[STATUS_BUSY])
      fail($sformatf("%s: STATUS 0x%08h", what, status));
    clear_status(STATUS_STICKY, what);
  endtask

  task automatic test_malformed();
    if (only_case == "")
      malformed_faults();
    first_beat_faults();
    last_beat_faults();
    if (selected("onebeat"))
      test_onebeat();
  endtask

  task automatic malformed_faults();
    logic [31:0] value;

    ready_percent = 80;

    // Region row 0 of ratio3 is complete by source line 70
    malformed_frame("small",  1'b0, FAULT_TLAST_EARLY, 9, 0);
    run_case("small", 0, 10, 10);
    malformed_frame("small",  1'b1, FAULT_TLAST_EARLY, 11, 0);
    run_case("small", 0, 10, 10);
    malformed_frame("small",  1'b0, FAULT_TLAST_LATE, 12, 0);
    run_case("small", 0, 10, 10);
    malformed_frame("small",  1'b1, FAULT_TLAST_LATE, 7, 0);
    run_case("small", 0, 10, 10);
    malformed_frame("ratio3", 1'b0, FAULT_TUSER, 70, 6);
    run_case("small", 0, 10, 10);
    malformed_frame("small",  1'b1, FAULT_TUSER, 20, 0);
    run_case("small", 0, 10, 10);

    // Faults in rec lines that no tap reads (unitrows reads lines 0 to 33
    // of 40, tall lines 0 to 9 of 12 in each stripe)
    unread_line_fault("unitrows", FAULT_TLAST_EARLY, 35);
    run_case("unitrows", 0, 10, 10);
    unread_line_fault("unitrows", FAULT_TLAST_LATE, 37);
    run_case("small", 0, 10, 10);
    unread_line_fault("unitrows", FAULT_TUSER, 39);
    run_case("small", 0, 10, 10);
    unread_line_fault("tall", FAULT_TLAST_EARLY, 4 * 12 + 11);
    run_case("small", 0, 10, 10);

    // The same in stripes that later stripes follow (tall reads lines 0 to 9
    // of 12, surplus8 0 to 5 of 16, surplus6 0 to 7 of 22 in each stripe)
    unread_line_fault("tall", FAULT_TLAST_EARLY, 1 * 12 + 10, "tall_stripe1");
    run_case("small", 0, 10, 10);
    unread_line_fault("surplus8", FAULT_TLAST_LATE, 3 * 16 + 15, "surplus8_stripe3");
    run_case("small", 0, 10, 10);
    unread_line_fault("surplus6", FAULT_TUSER, 0 * 22 + 8, "surplus6_stripe0");
    run_case("surplus6", 0, 10, 10);

    // CTRL.ABORT while busy
    abort_while_busy("small");
    run_case("small", 0, 10, 10);

    // New geometry programmed while idle after an abort. The constants of the
    // stream checks still hold the aborted frame's values, and the line record
    // of stripe 0 holds its single rec beat, so a wrong reload of those
    // constants while idle shows as a slower discard.
    abort_while_busy("minwidth");
    load_case("oneline");
    program_case();
    discard_pace(1'b1, 48, "idle discards after new settings");
    discard_pace(1'b0, 48, "idle discards after new settings");
    run_case("oneline", 0, 10, 10);
    run_case("minwidth", 0, 10, 10);

    // Setting and ARM written mid-frame
    load_case("small");
    program_case();
    queue_frame(0);
    stream(1, 10, 10);
    u_src.limit = frame_src_beats() / 2;
    arm();
    wait_busy("setting mid-frame");
    apb_write(ADDR_C1, shadow[4] ^ 32'h0000_1111, APB_ERROR);
    apb_write(ADDR_STEP_H, 32'd40000, APB_ERROR);
    apb_write(ADDR_CTRL, CTRL_ARM, APB_ERROR);
    apb_read_check(ADDR_C1, shadow[4], "C1 after a refused mid-frame write");
    apb_read_check(ADDR_STEP_H, shadow[2], "STEP_H after a refused mid-frame write");
    u_src.limit = u_src.count;
    wait_frames(frame_target, "setting mid-frame");
    wait_streams_done("setting mid-frame");
    expect_idle("setting mid-frame");
    read_status(value);
    if ((value & STATUS_STICKY) != 0)
      fail($sformatf("setting mid-frame: STATUS 0x%08h", value));
  endtask

  // ==========================================================================
  // Ends of a frame at its first beats
  // ==========================================================================
  localparam logic [31:0] STATUS_DISCARD = 32'h1 << STATUS_SYNC_DISCARD;
  localparam logic [31:0] STATUS_ABORT   = 32'h1 << STATUS_ABORTED;
  localparam logic [31:0] STATUS_FRAMING = (32'h1 << STATUS_SRC_FRAMING_ERR)
                                         | (32'h1 << STATUS_REC_FRAMING_ERR);

  task automatic expect_clean(string what);
    logic [31:0] status;
    read_status(status);
    if ((status & STATUS_STICKY) != 0 || status[STATUS_ARMED] || status[STATUS_BUSY])
      fail($sformatf("%s: STATUS 0x%08h after the frame record, expected 0", what, status));
  endtask

  // Scores the given frame of the loaded case from where both streams stand
  task automatic score_frame(int frame, int src_gap, int rec_gap, string what);
    queue_frame(frame);
    arm();
    stream(frame + 1, src_gap, rec_gap);
    wait_frames(frame_target, what);
    wait_streams_done(what);
    expect_clean(what);
  endtask

  // Frame 0 of a two-frame case, with faults that the caller has set, runs at
  // full rate into an aborted frame record with no region record. The rest of
  // frame 0 must be taken and discarded, and frame 1 then scores.
  task automatic fault_then_frame(string what, logic [31:0] required, logic [31:0] either);
    logic [31:0] status;
    int          aborts_before;

    aborts_before = aborts_seen;
    queue_frame(0);
    abort_allowed = 1'b1;
    arm();
    stream(1, 0, 0);

    // A stray TUSER beat is taken as a fault, not as a frame start
    wait_taken(1, 1, what);
    u_src.start_allowed = 1'b1;
    u_rec.start_allowed = 1'b1;

    wait_frames(frame_target, what, 1'b0);
    if (aborts_seen != aborts_before + 1 || abort_after != 0)
      fail($sformatf("%s: %0d aborted frame records after %0d region records, expected one after none",
                     what, aborts_seen - aborts_before, abort_after));
    wait_streams_done($sformatf("%s, rest of the frame discarded", what));
    u_src.start_allowed = 1'b0;
    u_rec.start_allowed = 1'b0;
    repeat (20) @(posedge core_clk);

    read_status(status);
    if ((status & ~either) != required || (either != 0 && (status & either) == 0))
      fail($sformatf("%s: STATUS 0x%08h after the aborted frame, expected 0x%08h with any of 0x%08h",
                     what, status, required, either));
    clear_status(STATUS_STICKY, what);
    $display("%s: aborted, STATUS 0x%08h, rest of the frame discarded", what, status);

    score_frame(1, 0, 0, $sformatf("%s, next frame", what));
  endtask

  // Case sof_fault has TLAST on the source TUSER beat, so the frame fails on
  // its first beat. Case stray_user has TUSER on src beat 3 and rec beat 5,
  // and either can end the frame first, so either framing bit is accepted.
  task automatic first_beat_faults();
    string       labels [2];
    logic [31:0] required;
    logic [31:0] either;
    string       what;

    labels = '{"sof_fault", "stray_user"};
    foreach (labels[index]) begin
      if (!selected(labels[index]))
        continue;
      case_label = labels[index];
      load_case(labels[index]);
      program_case();
      if (index == 0) begin
        u_src.set_flags(0, 1'b1, 1'b1);
        what     = "sof_fault TLAST on src beat 0";
        required = (32'h1 << STATUS_SRC_FRAMING_ERR) | STATUS_ABORT | STATUS_DISCARD;
        either   = 32'h0;
      end
      else begin
        u_src.set_flags(3, 1'b1, 1'b0);
        u_rec.set_flags(5, 1'b1, 1'b0);
        what     = "stray_user TUSER on src beat 3 and rec beat 5";
        required = STATUS_ABORT | STATUS_DISCARD;
        either   = STATUS_FRAMING;
      end
      fault_then_frame(what, required, either);
      case_passed($sformatf("%s aborted the frame, the rest was discarded, the next frame scored", what));
    end
  endtask

  // --------------------------------------------------------------------------
  // CTRL.ABORT against the first beats
  // --------------------------------------------------------------------------
  localparam int SPILL = 64;

  function automatic string outcome_name(byte outcome);
    case (outcome)
      "A":     return "frame aborted";
      "D":     return "disarmed with a TUSER beat taken";
      default: return "disarmed with the TUSER beats held";
    endcase
  endfunction

  // The frame is armed with both streams still, CTRL.ABORT is written, and
  // both streams present the frame from the given number of core cycles after
  // the setup phase of that write. The ABORT either meets an armed frame,
  // which it disarms, or a frame that has started, which it aborts. A TUSER
  // beat taken in the cycle in which the ABORT acts may go either way. Beats
  // without TUSER that follow are discarded, and the frame is then scored
  // from its first beat: the held TUSER beat, or a new copy of the frame.
  task automatic abort_trial(string name, int delay, output byte outcome);
    logic [31:0] status;
    logic [31:0] expected;
    int          aborts_before;
    int          frames_before;
    int          src_spill;
    int          rec_spill;
    int          src_written;
    int          rec_written;
    bit          src_taken;
    bit          rec_taken;
    string       what;

    what = $sformatf("CTRL.ABORT of case %s, streams %0d cycles after its setup phase", name, delay);
    load_case(name);
    program_case();
    src_spill     = (frame_src_beats() < SPILL) ? frame_src_beats() : SPILL;
    rec_spill     = (frame_rec_beats() < SPILL) ? frame_rec_beats() : SPILL;
    aborts_before = aborts_seen;
    frames_before = frames_seen;
    abort_allowed = 1'b1;
    arm();
    u_src.gap_percent = 0;
    u_rec.gap_percent = 0;

    fork
      apb_write(ADDR_CTRL, CTRL_ABORT);
      begin
        wait (apb_psel && !apb_penable);
        repeat (delay) @(posedge core_clk);
        @(negedge core_clk);
        u_src.limit = src_spill;
        u_rec.limit = rec_spill;
      end
    join
    u_src.start_allowed = 1'b0;
    u_rec.start_allowed = 1'b0;
    src_written = u_src.next;
    rec_written = u_rec.next;
    repeat (LATENCY_MAX) @(posedge core_clk);

    // Streams whose TUSER beat was taken discard the rest of the spill
    src_taken = u_src.next > 0;
    rec_taken = u_rec.next > 0;
    if (aborts_seen != aborts_before)
      outcome = "A";
    else if (src_taken || rec_taken)
      outcome = "D";
    else
      outcome = "H";
    if (frames_seen - frames_before != aborts_seen - aborts_before)
      fail($sformatf("%s: a frame record other than an aborted one", what));
    abort_allowed = 1'b0;
    wait_taken(src_taken ? src_spill : 0, rec_taken ? rec_spill : 0,
               $sformatf("%s, %s, beats without TUSER that follow", what, outcome_name(outcome)));
    if ((!src_taken && !(src_tvalid && src_tuser)) || (!rec_taken && !(rec_tvalid && rec_tuser)))
      fail($sformatf("%s: a stream without its TUSER beat taken no longer presents it", what));
    repeat (4) @(posedge core_clk);

    // Beats taken after the write completed were discarded
    read_status(status);
    expected = (outcome == "A") ? STATUS_ABORT : 32'h0;
    if (u_src.next > src_written || u_rec.next > rec_written)
      expected |= STATUS_DISCARD;
    if ((status & ~STATUS_DISCARD) != (expected & ~STATUS_DISCARD)
        || (expected[STATUS_SYNC_DISCARD] && !status[STATUS_SYNC_DISCARD])
        || (outcome == "H" && status != 32'h0))
      fail($sformatf("%s: STATUS 0x%08h with %0d src and %0d rec beats taken, %0d aborted frame records, expected 0x%08h",
                     what, status, u_src.next, u_rec.next, aborts_seen - aborts_before, expected));
    clear_status(STATUS_STICKY, what);

    @(negedge core_clk);
    if (src_taken) begin
      u_src.load({`PQE_CASE_ROOT, name, "/src.hex"}, case_src_beats);
      u_src.start_allowed = 1'b0;
    end
    if (rec_taken) begin
      u_rec.load({`PQE_CASE_ROOT, name, "/rec.hex"}, case_rec_beats);
      u_rec.start_allowed = 1'b0;
    end
    score_frame(0, 0, 0, $sformatf("%s, next frame", what));
  endtask

  // Delays 0 to 30 core cycles cover the cycles in which the ABORT acts. The
  // outcomes are printed in delay order as A (aborted), D (disarmed, TUSER
  // beat discarded) and H (disarmed, TUSER beat held). A TUSER beat can be
  // discarded only in the cycle in which the ABORT acts, which the clock
  // phase moves by a cycle at most between trials, so more than four D
  // outcomes in a sweep fail. A downward sweep meets the disarms before the
  // aborts.
  task automatic abort_sweep(string label, string names [], bit random_case, bit downward);
    string name;
    byte   outcome;
    byte   outcomes [31];
    string pattern;
    int    delay;
    int    counts [3];

    case_label = label;
    counts     = '{0, 0, 0};
    for (int trial = 0; trial <= 30; trial++) begin
      delay = downward ? 30 - trial : trial;
      name  = random_case ? names[random_below(names.size())] : names[0];
      abort_trial(name, delay, outcome);
      outcomes[delay] = outcome;
      case (outcome)
        "A":     counts[0]++;
        "D":     counts[1]++;
        default: counts[2]++;
      endcase
    end

    pattern = "";
    foreach (outcomes[index])
      pattern = {pattern, $sformatf("%c", outcomes[index])};
    $display("%s: outcomes over delays 0 to 30: %s", label, pattern);
    if (counts[0] == 0 || counts[2] == 0)
      fail($sformatf("%s: the sweep did not cross the cycle in which the ABORT acts (%s)", label, pattern));
    if (counts[1] > 4)
      fail($sformatf("%s: TUSER beats discarded at %0d delays (%s)", label, counts[1], pattern));
    case_passed($sformatf("%0d aborted, %0d disarmed with the TUSER beats discarded, %0d disarmed with them held, every next frame scored",
                          counts[0], counts[1], counts[2]));
  endtask

  // abort_early streams from 0 to 30 cycles of one geometry, and
  // abort_armed from 30 down to 0 with the settings of a random short case
  // for each delay
  task automatic abort_sweeps();
    string labels [2];
    string names  [];

    labels = '{"abort_early", "abort_armed"};
    foreach (labels[index]) begin
      if (!selected(labels[index]))
        continue;
      if (index == 0)
        names = '{"abort_early"};
      else
        names = '{"small", "tiny", "minwidth", "oneline", "edges", "sof_fault", "stray_user",
                  "abort_early", "onebeat"};
      abort_sweep(labels[index], names, index == 1, index == 1);
    end
  endtask

  // --------------------------------------------------------------------------
  // SYNC_DISCARD after an abort
  // --------------------------------------------------------------------------
  // The source presents a beat in 90% of cycles and the rec stream in 20%,
  // with idle gaps of 1 to 40 cycles, so either input buffer can be left
  // holding beats that wait for the other stream. Both streams stop after 150
  // to 210 source beats, STATUS is cleared, and CTRL.ABORT is written. Where
  // no beat is taken after that write begins, every beat that the block held
  // was part of the frame, and STATUS must read ABORTED alone. A few trials in
  // a hundred leave beats held, hence the number of trials.
  localparam int DISCARD_TRIALS = 160;

  task automatic test_discard_rate();
    logic [31:0] status;
    int          quiet;
    int          stop;
    int          src_mark;
    int          rec_mark;
    int          aborts_before;
    string       what;

    case_label = "discard_rate";
    load_case("discard_rate");
    program_case();
    u_src.gap_max = 40;
    u_rec.gap_max = 40;
    quiet = 0;
    for (int trial = 0; trial < DISCARD_TRIALS; trial++) begin
      what = $sformatf("discard_rate trial %0d", trial);
      reload_streams();
      aborts_before = aborts_seen;
      abort_allowed = 1'b1;
      arm();
      stream(1, 10, 80);
      stop = random_range(150, 210);
      wait_taken(stop, 0, what);
      @(negedge core_clk);
      u_src.limit = u_src.next;
      u_rec.limit = u_rec.next;
      for (int wait_cycle = 0; wait_cycle < 100 && (src_tvalid || rec_tvalid); wait_cycle++)
        @(posedge core_clk);
      apb_write(ADDR_STATUS_CLR, STATUS_STICKY);

      fork
        apb_write(ADDR_CTRL, CTRL_ABORT);
        begin
          wait (apb_psel && !apb_penable);
          src_mark = u_src.next;
          rec_mark = u_rec.next;
        end
      join
      wait_frames(frame_target, what, 1'b0);
      if (aborts_seen != aborts_before + 1)
        fail($sformatf("%s: no aborted frame record", what));
      wait_streams_done(what);
      repeat (20) @(posedge core_clk);

      read_status(status);
      if (u_src.next == src_mark && u_rec.next == rec_mark) begin
        quiet++;
        if (status != STATUS_ABORT)
          fail($sformatf("%s: STATUS 0x%08h with no beat taken after the ABORT write began, expected 0x%08h",
                         what, status, STATUS_ABORT));
      end
      else if ((status & ~STATUS_DISCARD) != STATUS_ABORT)
        fail($sformatf("%s: STATUS 0x%08h, expected ABORTED", what, status));
      clear_status(STATUS_STICKY, what);
    end
    if (quiet < DISCARD_TRIALS / 4)
      fail($sformatf("discard_rate: only %0d of %0d trials took no beat after the ABORT write", quiet, DISCARD_TRIALS));

    reload_streams();
    score_frame(0, 10, 80, "discard_rate after the aborts");
    u_src.gap_max = 0;
    u_rec.gap_max = 0;
    case_passed($sformatf("%0d trials, %0d with no beat taken after the ABORT write and STATUS 0x%08h, the next frame scored",
                          DISCARD_TRIALS, quiet, STATUS_ABORT));
  endtask

  // --------------------------------------------------------------------------
  // Next frame's TUSER beat taken before an abort
  // --------------------------------------------------------------------------
  // With rec lines of one beat, the block may take the next frame's rec TUSER
  // beat right behind the last rec beat of the frame. The source is held the
  // given number of beats short of its frame end, so the frame is still busy
  // when it is aborted. That beat belongs to the next frame, which must score.
  task automatic onebeat_trial(int held_back);
    logic [31:0] status;
    int          aborts_before;
    string       what;

    what = $sformatf("onebeat, source held %0d beats short, CTRL.ABORT after the next frame's rec TUSER beat was taken",
                     held_back);
    load_case("onebeat");
    program_case();
    aborts_before = aborts_seen;
    queue_frame(0);
    abort_allowed = 1'b1;
    arm();
    u_src.gap_percent = 0;
    u_rec.gap_percent = 0;
    u_src.limit       = frame_src_beats() - held_back;
    u_rec.limit       = frame_rec_beats() + 1;
    wait_taken(1, 1, what);
    u_rec.start_allowed = 1'b1;
    wait_taken(frame_src_beats() - held_back, 0, what);
    repeat (200) @(posedge core_clk);
    if (u_rec.next != frame_rec_beats() + 1)
      fail($sformatf("%s: rec beat %0d of %0d taken, so the next frame's TUSER beat is still at the port and the case is not reached",
                     what, u_rec.next, frame_rec_beats() + 1));

    apb_write(ADDR_CTRL, CTRL_ABORT);
    wait_frames(frame_target, what, 1'b0);
    if (aborts_seen != aborts_before + 1)
      fail($sformatf("%s: no aborted frame record", what));
    u_src.limit = frame_src_beats();
    wait_streams_done($sformatf("%s, rest of the source frame discarded", what));
    u_src.start_allowed = 1'b0;
    repeat (20) @(posedge core_clk);
    read_status(status);
    if (status != (STATUS_ABORT | STATUS_DISCARD))
      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, status, STATUS_ABORT | STATUS_DISCARD));
    clear_status(STATUS_STICKY, what);

    score_frame(1, 0, 0, $sformatf("%s, next frame", what));
  endtask

  // Near the frame end the last rec beat has left the input buffer at the
  // abort. With the source 16 beats short it is still there, ahead of the
  // next frame's TUSER beat.
  task automatic test_onebeat();
    case_label = "onebeat";
    for (int held_back = 2; held_back <= 16; held_back += 2)
      onebeat_trial(held_back);
    case_passed("source held 2 to 16 beats short, frame 1 scored each time from its rec TUSER beat taken before the abort of frame 0");
  endtask

  // --------------------------------------------------------------------------
  // Framing fault on the last beat
  // --------------------------------------------------------------------------
  // The faulty stream runs at full rate and the other presents a beat in
  // about 20% of cycles, so the faulty stream waits ahead with its last beat
  // in the input buffer. The frame of lastbeat_next follows that beat at once
  // on both streams. With rec lines of one beat the block can take the next
  // frame's rec TUSER beat behind the faulty one, and that beat must start
  // the next frame. Source lines are two beats at least, so the source buffer
  // never takes a beat past the last one of its frame.
  localparam int LAST_ROUNDS     = 6;
  localparam int NEXT_FRAME_WAIT = 20000;

  function automatic string last_fault_name(int fault);
    if (fault == FAULT_TUSER)
      return "TUSER";
    return "TLAST 0";
  endfunction

  task automatic last_beat_trial(bit on_rec, int fault, int round, output bit reached);
    logic [31:0] status;
    logic [31:0] expected;
    int          next_src;
    int          next_rec;
    int          last_src;
    int          last_rec;
    int          aborts_before;
    longint      armed_at;
    bit          src_early;
    bit          rec_early;
    string       what;
    string       note;

    what = $sformatf("lastbeat %s on the last %s beat, round %0d",
                     last_fault_name(fault), stream_name(on_rec), round);

    // Faulty frame, then the next frame's beats
    load_case("lastbeat_next", 1'b0);
    next_src = case_src_beats;
    next_rec = case_rec_beats;
    load_case("lastbeat");
    last_src = frame_src_beats() - 1;
    last_rec = frame_rec_beats() - 1;
    u_src.append({`PQE_CASE_ROOT, "lastbeat_next/src.hex"}, next_src);
    u_rec.append({`PQE_CASE_ROOT, "lastbeat_next/rec.hex"}, next_rec);
    if (on_rec)
      u_rec.set_flags(last_rec, fault == FAULT_TUSER, fault == FAULT_TUSER);
    else
      u_src.set_flags(last_src, fault == FAULT_TUSER, fault == FAULT_TUSER);
    program_case();

    aborts_before = aborts_seen;
    queue_frame(0);
    abort_allowed = 1'b1;
    arm();
    u_src.gap_percent = on_rec ? 80 : 0;
    u_rec.gap_percent = on_rec ? 0 : 80;
    u_src.limit       = u_src.count;
    u_rec.limit       = u_rec.count;

    // The faulty TUSER beat is taken as a fault. The TUSER beat behind the
    // last beat of either stream belongs to the next frame.
    u_src.early_start = last_src + 1;
    u_rec.early_start = last_rec + 1;
    if (fault == FAULT_TUSER) begin
      wait_taken(1, 1, what);
      if (on_rec)
        u_rec.start_allowed = 1'b1;
      else
        u_src.start_allowed = 1'b1;
    end

    wait_frames(frame_target, what, 1'b0);
    if (aborts_seen != aborts_before + 1 || abort_after != 0)
      fail($sformatf("%s: %0d aborted frame records after %0d region records, expected one after none",
                     what, aborts_seen - aborts_before, abort_after));
    src_early = u_src.next > last_src + 1;
    rec_early = u_rec.next > last_rec + 1;
    reached   = on_rec ? rec_early : src_early;

    // Rest of the faulty frame discarded
    wait_taken(last_src + 1, last_rec + 1, $sformatf("%s, rest of the frame", what));
    repeat (20) @(posedge core_clk);
    read_status(status);
    $display("%s: aborted, STATUS 0x%08h, next frame's TUSER beat taken before the abort on src %0d, on rec %0d",
             what, status, src_early, rec_early);
    expected = (32'h1 << (on_rec ? STATUS_REC_FRAMING_ERR : STATUS_SRC_FRAMING_ERR)) | STATUS_ABORT;
    if ((status & ~STATUS_DISCARD) != expected)
      fail($sformatf("%s: STATUS 0x%08h after the aborted frame, expected 0x%08h (SYNC_DISCARD aside)",
                     what, status, expected));

    // A next-frame beat discarded from here on shows as SYNC_DISCARD after
    // the next frame, or as that frame never ending
    apb_write(ADDR_STATUS_CLR, STATUS_STICKY);

    // Next frame, with its own settings
    load_case("lastbeat_next", 1'b0);
    program_case();
    queue_frame(0);
    arm();
    armed_at = cycle;
    while (frames_seen < frame_target) begin
      @(posedge core_clk);
      if (cycle - armed_at > NEXT_FRAME_WAIT) begin
        read_status(status);
        note = "";
        if (reached && status[STATUS_BUSY])
          note = $sformatf(", so the next frame's %s TUSER beat, taken behind the faulty beat, was lost with the aborted frame",
                           stream_name(on_rec));
        fail($sformatf("%s: no frame record of lastbeat_next %0d cycles after its ARM, STATUS 0x%08h, src beat %0d of %0d, rec beat %0d of %0d%s",
                       what, NEXT_FRAME_WAIT, status, u_src.next, u_src.count, u_rec.next, u_rec.count, note));
      end
    end
    wait_streams_done($sformatf("%s, next frame", what));
    expect_clean($sformatf("%s, next frame", what));
    u_src.start_allowed = 1'b0;
    u_rec.start_allowed = 1'b0;
    u_src.early_start   = -1;
    u_rec.early_start   = -1;
  endtask

  // lastbeat_src alternates the two faults over its rounds
  task automatic last_beat_faults();
    string labels [3];
    bit    reached;
    int    reached_count;
    int    fault;

    labels = '{"lastbeat_tlast", "lastbeat_tuser", "lastbeat_src"};
    foreach (labels[index]) begin
      if (!selected(labels[index]))
        continue;
      case_label    = labels[index];
      reached_count = 0;
      for (int round = 0; round < LAST_ROUNDS; round++) begin
        case (index)
          0:       fault = FAULT_TLAST_LATE;
          1:       fault = FAULT_TUSER;
          default: fault = (round % 2 == 0) ? FAULT_TLAST_LATE : FAULT_TUSER;
        endcase
        last_beat_trial(index < 2, fault, round, reached);
        if (reached)
          reached_count++;
      end
      if (index < 2 && reached_count == 0)
        fail($sformatf("%s: the next frame's rec TUSER beat was never taken before the abort, so the case is not reached",
                       labels[index]));
      case_passed($sformatf("%0d rounds aborted with the framing bit set, next frame's TUSER beat taken before the abort in %0d, the next frame scored each time",
                            LAST_ROUNDS, reached_count));
    end
  endtask

  // --------------------------------------------------------------------------
  // Scale-1 region sums at the bottom of their range
  // --------------------------------------------------------------------------
  task automatic inverted_case(string name);
    int msssim;
    msssim = 0;
    case_label = name;
    run_case(name, 0, 10, 10);
    for (int index = 0; index < case_records; index++)
      if (!case_record[index][63] && case_record[index][62:57] == 1 && case_record[index][56:51] == 1)
        msssim = int'(signed'(case_record[index][47:24]));
    case_passed($sformatf("%0d records, region (1,1) MSSSIM %0d", case_records, msssim));
  endtask

  // ==========================================================================
  // reset_core
  // ==========================================================================
  // An access fully inside the reset, once the APB side has seen it
  task automatic refused_at_once(bit write, logic [11:0] address, string what);
    logic [31:0] data;
    int          result;
    apb_access(write, address, 32'h0000_0123, 4'hF, data, result, what);
    if (result != APB_ERROR || apb_waits != 0 || data !== 32'h0)
      fail($sformatf("%s: %s of 0x%03h during the core reset gave %s after %0d wait states, data 0x%08h; expected PSLVERR at once",
                     what, access_name(write), address, result_name(result), apb_waits, data));
  endtask

  // Access in the first APB cycle after release, refused until the APB side sees the release
  task automatic access_after_core_release(string what, bit at_once = 1'b1);
    logic [31:0] data;
    int          result;
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_access(1'b0, ADDR_ID, '0, 4'h0, data, result, what);
      if (result == APB_OKAY) begin
        if (data !== ID_VALUE)
          fail($sformatf("%s: ID read 0x%08h after the core reset", what, data));
        return;
      end
      if (result != APB_ERROR || (at_once && apb_waits != 0) || data !== 32'h0)
        fail($sformatf("%s: access after release gave %s after %0d wait states, data 0x%08h",
                       what, result_name(result), apb_waits, data));
    end
    fail($sformatf("%s: APB still refused 40 accesses after the core reset", what));
  endtask

  task automatic measure_access(logic [11:0] address, logic [31:0] value, output real length_ns);
    realtime start;
    @(posedge apb_clk);
    start = $realtime;
    apb_write(address, value);
    length_ns = $realtime - start;
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    int          result;
    real         length_ns;
    int          steps;

    // Records waiting at the score port while the next frame streams
    load_case("small");
    program_case();
    ready_hold_low = 1'b1;
    queue_frame(0);
    stream(1, 10, 10);
    arm();
    wait_streams_done("first frame");
    for (int attempt = 0; attempt < 100; attempt++) begin
      read_status(data);
      if (!data[STATUS_BUSY])
        break;
    end
    reload_streams();
    queue_frame(0);
    stream(1, 10, 10);
    arm();
    wait_taken(frame_src_beats() / 2, frame_rec_beats() / 3, "second frame");
    if (!score_tvalid)
      fail("no record waiting at the score port before the core reset");

    assert_core_reset();
    #15.0;
    refused_at_once(1'b0, ADDR_STATUS, "core reset");
    refused_at_once(1'b1, ADDR_C1, "core reset");
    #20.0;

    // Both ports are used in the first cycle after release
    @(negedge core_clk);
    u_src.load({`PQE_CASE_ROOT, case_name, "/src.hex"}, case_src_beats);
    u_rec.load({`PQE_CASE_ROOT, case_name, "/rec.hex"}, case_rec_beats);
    u_src.start_allowed = 1'b0;
    u_rec.start_allowed = 1'b0;
    stream(1, 0, 0);
    release_core_reset();
    ready_hold_low = 1'b0;
    access_after_core_release("core reset in mid-traffic");
    check_defaults("settings after the core reset");
    if (u_src.next != 0 || u_rec.next != 0)
      fail("a TUSER beat was taken after the core reset without an ARM");

    program_case();
    queue_frame(0);
    arm();
    wait_frames(frame_target, "frame after the core reset");
    wait_streams_done("frame after the core reset");
    if (last_frame_record[61:48] != 0)
      fail("the frame number did not restart at 0 after the core reset");

    // Reset at every core cycle of a setting write, with beats waiting to be discarded
    measure_access(ADDR_STEP_V, 32'h0000_9000, length_ns);
    steps = int'((length_ns + 10.0) / period_ns) + 1;
    $display("setting write takes %.1f ns; core reset swept over %0d core cycles", length_ns, steps);
    load_discard_beats(100000);
    u_src.gap_percent = 50;
    u_src.limit       = u_src.count;
    for (int step = 0; step < steps; step++) begin
      apb_write(ADDR_STEP_V, 32'h0000_9000 + step);
      fork
        apb_access(1'b1, ADDR_STEP_V, 32'h0000_8000 + step, 4'hF, data, result);
        begin
          @(posedge apb_clk);
          #(step * period_ns + 0.2);
          assert_core_reset();
          #(RESET_MIN_NS + 5.0);
          release_core_reset();
          u_src.limit = u_src.count;
        end
      join
      access_after_core_release($sformatf("core reset %0d core cycles into a write", step));
      apb_read_check(ADDR_STEP_V, setting_default(3), $sformatf("STEP_V after a core reset %0d cycles into its write", step));
    end
    u_src.limit = u_src.next;
    repeat (4) @(posedge core_clk);
    clear_status(STATUS_STICKY, "after the sweep");

    run_case("small", 0, 10, 10, 1'b1);
  endtask

  // ==========================================================================
  // reset_apb
  // ==========================================================================
  bit apb_reset_active = 1'b0;
  bit poll_on          = 1'b0;
  bit poll_running     = 1'b0;

  task automatic poll_status();
    logic [31:0] data;
    int          result;
    poll_running = 1'b1;
    while (poll_on) begin
      if (apb_reset_active || !apb_rst_n)
        @(posedge apb_clk);
      else begin
        apb_access(1'b0, ADDR_STATUS, '0, 4'h0, data, result);
        if (result == APB_ERROR)
          fail("STATUS read refused during a frame");
        repeat (random_range(0, 20)) @(posedge apb_clk);
      end
    end
    poll_running = 1'b0;
  endtask

  task automatic access_after_apb_release(string what);
    apb_transfer(1'b0, ADDR_ID, '0, 4'h0, APB_OKAY, 1'b1, ID_VALUE,
                 $sformatf("%s, ID read in the first cycle after release", what));
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    int          result;
    real         length_ns;
    int          steps;

    // Frame in progress, with STATUS polled, through three APB resets
    load_case("detail");
    program_case();
    queue_frame(0);
    ready_percent = 70;
    stream(1, 15, 15);
    arm();
    poll_on = 1'b1;
    fork
      poll_status();
    join_none
    for (int hit = 0; hit < 3; hit++) begin
      repeat (random_range(800, 2500)) @(posedge core_clk);
      apb_reset_active = 1'b1;
      assert_apb_reset();
      #(RESET_MIN_NS + random_range(0, 30));
      release_apb_reset();
      access_after_apb_release($sformatf("APB reset %0d in mid-frame", hit));
      apb_reset_active = 1'b0;
    end
    poll_on = 1'b0;
    wait_frames(frame_target, "frame through APB resets", 1'b0);
    while (poll_running)
      @(posedge apb_clk);
    wait_streams_done("frame through APB resets");
    expect_idle("frame through APB resets");
    $display("detail scored through three APB resets");

    // Reset at every core cycle of a setting write while idle
    measure_access(ADDR_C2, 32'h0000_1000, length_ns);
    steps = int'((length_ns + 10.0) / period_ns) + 1;
    $display("setting write takes %.1f ns; APB reset swept over %0d core cycles", length_ns, steps);
    for (int step = 0; step < steps; step++) begin
      apb_write(ADDR_C2, 32'h0000_1000 + step);
      fork
        apb_access(1'b1, ADDR_C2, 32'h0000_2000 + step, 4'hF, data, result);
        begin
          @(posedge apb_clk);
          #(step * period_ns + 0.2);
          assert_apb_reset();
          #(RESET_MIN_NS);
          release_apb_reset();
        end
      join
      access_after_apb_release($sformatf("APB reset %0d core cycles into a write", step));
      apb_read(ADDR_C2, data);
      if (data != 32'h0000_1000 + step && data != 32'h0000_2000 + step)
        fail($sformatf("C2 read 0x%08h after an APB reset %0d cycles into its write, expected the old or the new value",
                       data, step));
      shadow[5] = data;
    end

    // A held STATUS_CLR must not be repeated after release
    load_discard_beats(2 * steps + 2);
    for (int step = 0; step < steps; step++) begin
      u_src.limit = u_src.next + 1;
      wait_taken(u_src.limit, 0, "discard beat");
      read_status(data);
      if (!data[STATUS_SYNC_DISCARD])
        fail($sformatf("SYNC_DISCARD not set by a discarded beat, STATUS 0x%08h", data));
      fork
        apb_access(1'b1, ADDR_STATUS_CLR, 32'h1 << STATUS_SYNC_DISCARD, 4'hF, data, result);
        begin
          @(posedge apb_clk);
          #(step * period_ns + 0.2);
          assert_apb_reset();
          // The core has cleared its side of the handshake by now
          #18.0;
          u_src.limit = u_src.next + 1;
          wait_taken(u_src.limit, 0, "discard beat in the APB reset");
          #(RESET_MIN_NS);
          release_apb_reset();
        end
      join
      access_after_apb_release($sformatf("APB reset %0d core cycles into STATUS_CLR", step));
      #60.0;
      read_status(data);
      if (!data[STATUS_SYNC_DISCARD])
        fail($sformatf("STATUS_CLR held by an APB reset %0d core cycles into it was performed after release (STATUS 0x%08h)",
                       step, data));
      clear_status(32'h1 << STATUS_SYNC_DISCARD, "after the STATUS_CLR check");
    end

    run_case("small", 0, 10, 10);
  endtask

  // ==========================================================================
  // reset_min
  // ==========================================================================
  localparam int HIT_CORE = 0;
  localparam int HIT_APB  = 1;
  localparam int HIT_BOTH = 2;

  bit noise_on      = 1'b0;
  bit noise_running = 1'b0;

  // Random register traffic, checked only for protocol and read data
  task automatic apb_noise();
    logic [31:0] data;
    int          result;
    int          pick;
    noise_running = 1'b1;
    while (noise_on) begin
      if (!apb_rst_n)
        @(posedge apb_clk);
      else begin
        pick = random_range(0, 5);
        case (pick)
          0: begin
            apb_access(1'b0, ADDR_ID, '0, 4'h0, data, result);
            if (result == APB_OKAY && data !== ID_VALUE)
              fail($sformatf("ID read 0x%08h during random traffic", data));
          end
          1: apb_access(1'b0, ADDR_STATUS, '0, 4'h0, data, result);
          2: apb_access(1'b0, ADDR_FRAME_COUNT, '0, 4'h0, data, result);
          3: apb_access(1'b1, ADDR_FLOOR, 32'd300, 4'hF, data, result);
          4: apb_access(1'b1, ADDR_C1, 32'd20000, 4'hF, data, result);
          default: apb_access(1'b0, ADDR_C2, '0, 4'h0, data, result);
        endcase
        repeat (random_range(0, 6)) @(posedge apb_clk);
      end
    end
    noise_running = 1'b0;
  endtask

  // Both resets at the minimum length, in the order and overlap given
  task automatic reset_hit(int kind, real apb_delay_ns);
    if (kind == HIT_CORE) begin
      assert_core_reset();
      #(RESET_MIN_NS);
      release_core_reset();
    end
    else if (kind == HIT_APB) begin
      assert_apb_reset();
      #(RESET_MIN_NS);
      release_apb_reset();
    end
    else
      fork
        begin
          if (apb_delay_ns < 0.0) #(-apb_delay_ns);
          assert_core_reset();
          #(RESET_MIN_NS);
          release_core_reset();
        end
        begin
          if (apb_delay_ns > 0.0) #(apb_delay_ns);
          assert_apb_reset();
          #(RESET_MIN_NS);
          release_apb_reset();
        end
      join
  endtask

  task automatic test_reset_min();
    logic [31:0] data;
    int          result;
    int          kind;
    real         delay_ns;
    real         length_ns;
    int          steps;
    string       names [3];

    names = '{"core_rst_n", "apb_rst_n", "both resets"};

    // From random traffic
    for (int hit = 0; hit < 6; hit++) begin
      kind     = random_range(0, 2);
      delay_ns = random_range(-20000, 20000) / 1000.0;
      if (hit % 2)
        load_case("detail");
      else
        load_case("small");
      program_case(1'b1);
      queue_frame(0);
      ready_percent = random_range(30, 100);
      stream(1, random_range(0, 40), random_range(0, 40));
      arm();
      noise_on = 1'b1;
      fork
        apb_noise();
      join_none
      repeat (random_range(20, frame_src_beats() * 2)) @(posedge core_clk);
      reset_hit(kind, delay_ns);
      noise_on = 1'b0;
      while (noise_running)
        @(posedge apb_clk);
      $display("%s at minimum length, %0d core cycles into case %s (APB offset %.3f ns)",
               names[kind], cycle, case_name, delay_ns);

      if (kind == HIT_APB) begin
        access_after_apb_release("APB reset in random traffic");
        wait_frames(frame_target, "frame through an APB reset", 1'b0);
        wait_streams_done("frame through an APB reset");
      end
      else begin
        ready_percent = 100;
        access_after_core_release("core reset in random traffic", kind == HIT_CORE);
        repeat (20) @(posedge core_clk);
        if (expect_record.size() != 0)
          fail("records still expected after the core reset");
        reload_streams();
        program_case(1'b1);
        queue_frame(0);
        stream(1, 10, 10);
        arm();
        wait_frames(frame_target, "frame after a core reset");
        wait_streams_done("frame after a core reset");
      end
      expect_idle("after a reset at minimum length");
      clear_status(STATUS_STICKY, "after a reset at minimum length");
    end

    // In every core cycle of a setting write
    ready_percent = 100;
    measure_access(ADDR_FLOOR, 32'd512, length_ns);
    steps = int'((length_ns + 5.0) / period_ns) + 1;
    for (kind = 0; kind < 3; kind++) begin
      $display("%s at minimum length swept over %0d core cycles of a setting write", names[kind], steps);
      for (int step = 0; step < steps; step++) begin
        delay_ns = random_range(-10000, 10000) / 1000.0;
        apb_write(ADDR_FLOOR, 32'd512 + step);
        fork
          apb_access(1'b1, ADDR_FLOOR, 32'd1024 + step, 4'hF, data, result);
          begin
            @(posedge apb_clk);
            #(step * period_ns + 0.2);
            reset_hit(kind, delay_ns);
          end
        join
        if (kind == HIT_APB)
          access_after_apb_release("APB reset in a write");
        else
          access_after_core_release("core reset in a write", kind == HIT_CORE);
        apb_read(ADDR_FLOOR, data);
        if (kind == HIT_APB ? (data != 32'd512 + step && data != 32'd1024 + step)
                            : (data != setting_default(6)))
          fail($sformatf("FLOOR read %0d after %s %0d core cycles into its write", data, names[kind], step));
      end
      shadow_defaults();
      run_case("small", 0, 10, 10, 1'b1);
    end

    test_mode_resets();
  endtask

  // Test mode, with scan_en low: the reset pins act without the synchronisers
  task automatic test_mode_resets();
    fork
      assert_core_reset();
      assert_apb_reset();
    join
    #(RESET_MIN_NS);
    test_mode = 1'b1;
    release_core_reset();
    release_apb_reset();
    repeat (2) @(posedge apb_clk);
    access_after_core_release("release in test mode");
    run_case("small", 0, 10, 10, 1'b1);

    // core_rst_n stops both streams at the first core_clk edge
    reload_streams();
    queue_frame(0);
    stream(1, 0, 0);
    arm();
    wait_taken(frame_src_beats() / 2, frame_rec_beats() / 2, "frame in test mode");
    assert_core_reset();
    @(posedge core_clk);
    @(negedge core_clk);
    if (src_tready || rec_tready || score_tvalid)
      fail($sformatf("test mode: src_tready %b, rec_tready %b, score_tvalid %b one core_clk edge after core_rst_n fell",
                     src_tready, rec_tready, score_tvalid));
    #(RESET_MIN_NS);
    release_core_reset();
    access_after_core_release("core reset in test mode");

    // Back to functional mode
    fork
      assert_core_reset();
      assert_apb_reset();
    join
    #(RESET_MIN_NS);
    test_mode = 1'b0;
    release_core_reset();
    release_apb_reset();
    access_after_core_release("release after test mode", 1'b0);
    reload_streams();
    run_case("small", 0, 10, 10, 1'b1);
    $display("test mode: resets from the pins, frames scored before and after");
  endtask

  // ==========================================================================
  // apb
  // ==========================================================================
  task automatic expect_armed(bit armed, string what);
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_ARMED] != armed || status[STATUS_BUSY])
      fail($sformatf("%s: STATUS 0x%08h, expected ARMED %0d and not BUSY", what, status, armed));
  endtask

  // Beats without TUSER on one stream of an armed block are taken and
  // discarded (specification 9.2). No TUSER beat has come, so the frame has
  // not started: STATUS shows ARMED and SYNC_DISCARD without BUSY, and
  // CTRL.ABORT then disarms with no frame record and ABORTED clear.
  task automatic armed_discard(bit on_rec);
    logic [31:0] status;
    string       what;
    int          count_before;

    what = $sformatf("%s beats without TUSER while armed", stream_name(on_rec));
    apb_read(ADDR_FRAME_COUNT, status);
    count_before = int'(status);
    reload_streams();
    arm();
    expect_armed(1'b1, {what, ", before the beats"});
    @(negedge core_clk);
    for (int index = 0; index < 4; index++) begin
      if (on_rec) begin
        u_rec.beat[index]     = {2'b00, xorshift(random_state)};
        u_rec.taken_at[index] = -1;
      end
      else begin
        u_src.beat[index]     = {2'b00, xorshift(random_state)};
        u_src.taken_at[index] = -1;
      end
    end
    if (on_rec) begin
      u_rec.count       = 4;
      u_rec.next        = 0;
      u_rec.gap_percent = 0;
      u_rec.limit       = 4;
    end
    else begin
      u_src.count       = 4;
      u_src.next        = 0;
      u_src.gap_percent = 0;
      u_src.limit       = 4;
    end
    wait_taken(on_rec ? 0 : 4, on_rec ? 4 : 0, what);
    repeat (20) @(posedge core_clk);
    read_status(status);
    if (status != ((32'h1 << STATUS_ARMED) | (32'h1 << STATUS_SYNC_DISCARD)))
      fail($sformatf("%s: STATUS 0x%08h, expected ARMED and SYNC_DISCARD without BUSY", what, status));
    apb_write(ADDR_CTRL, CTRL_ABORT);
    expect_quiet(600, {what, ", then ABORT"});
    apb_read_check(ADDR_STATUS, 32'h1 << STATUS_SYNC_DISCARD, {what, ", STATUS after ABORT"});
    apb_read_check(ADDR_FRAME_COUNT, 32'(count_before), {what, ", FRAME_COUNT after ABORT"});
    clear_status(32'h1 << STATUS_SYNC_DISCARD, what);
  endtask

  task automatic test_apb();
    if (only_case == "")
      apb_registers();
    abort_sweeps();
    if (selected("discard_rate"))
      test_discard_rate();
  endtask

  task automatic apb_registers();
    logic [31:0] data;
    logic [31:0] status;
    logic [11:0] unmapped [6];
    logic [11:0] read_only [5];

    unmapped  = '{12'h060, 12'h07C, 12'h0C0, 12'h100, 12'h7FC, 12'hFFC};
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_FRAME_COUNT, ADDR_LAST_MSSSIM, ADDR_LAST_DETAIL};

    // Reset values
    apb_read_check(ADDR_ID, ID_VALUE, "ID");
    apb_read_check(ADDR_CTRL, 32'h0, "CTRL reset value");
    apb_read_check(ADDR_STATUS_CLR, 32'h0, "STATUS_CLR reset value");
    check_defaults("reset value");

    // Every setting holds exactly its fields
    for (int index = 0; index < setting_count; index++) begin
      apb_write(setting_address(index), 32'hFFFF_FFFF);
      apb_read_check(setting_address(index), setting_mask(index), "all ones written");
      apb_write(setting_address(index), 32'h5A5A_A5A5 ^ 32'(index));
      apb_read_check(setting_address(index), (32'h5A5A_A5A5 ^ 32'(index)) & setting_mask(index), "pattern written");
      apb_write(setting_address(index), 32'h0);
      apb_read_check(setting_address(index), 32'h0, "zero written");
      apb_write(setting_address(index), setting_default(index));
    end

    // Refused accesses
    foreach (unmapped[index]) begin
      apb_read(unmapped[index], data, APB_ERROR);
      apb_write(unmapped[index], 32'h1234_5678, APB_ERROR);
    end
    apb_write(ADDR_C1, 32'h0000_0777, APB_ERROR, 4'b0111);
    apb_write(ADDR_C1, 32'h0000_0777, APB_ERROR, 4'b1110);
    apb_write(ADDR_C1, 32'h0000_0777, APB_ERROR, 4'b0000);
    apb_write(ADDR_CTRL, CTRL_ARM, APB_ERROR, 4'b0001);
    apb_read_check(ADDR_C1, setting_default(4), "C1 after writes with partial PSTRB");
    foreach (read_only[index])
      apb_write(read_only[index], 32'hFFFF_FFFF, APB_ERROR);
    apb_read_check(ADDR_ID, ID_VALUE, "ID after a write");
    apb_read_check(ADDR_STATUS, 32'h0, "STATUS after refused writes");

    // CTRL.ABORT while idle does nothing
    apb_write(ADDR_CTRL, CTRL_ABORT);
    expect_quiet(200, "ABORT while idle");
    apb_read_check(ADDR_STATUS, 32'h0, "STATUS after ABORT while idle");

    // CONFIG_ERR and STATUS_CLR
    apb_write(ADDR_C1, 32'h0);
    shadow[4] = 32'h0;
    arm(1'b1);
    apb_write(ADDR_STATUS_CLR, 32'h0);
    read_status(status);
    if (!status[STATUS_CONFIG_ERR])
      fail($sformatf("STATUS_CLR of 0 cleared CONFIG_ERR, STATUS 0x%08h", status));
    clear_status(32'h1 << STATUS_CONFIG_ERR, "CONFIG_ERR");
    apb_write(ADDR_C1, setting_default(4));
    shadow[4] = setting_default(4);

    // SYNC_DISCARD from a beat without TUSER while idle
    load_discard_beats(3);
    u_src.limit = 3;
    wait_taken(3, 0, "discarded beats");
    read_status(status);
    if (status != (32'h1 << STATUS_SYNC_DISCARD))
      fail($sformatf("STATUS 0x%08h after discarded beats, expected SYNC_DISCARD", status));
    clear_status(32'h1 << STATUS_SYNC_DISCARD, "SYNC_DISCARD");

    // Settings refused while armed and while busy
    load_case("small");
    program_case();
    queue_frame(0);
    arm();
    read_status(status);
    if (!status[STATUS_ARMED] || status[STATUS_BUSY])
      fail($sformatf("STATUS 0x%08h after ARM with no beats, expected ARMED", status));
    apb_write(ADDR_FLOOR, 32'd4096, APB_ERROR);
    apb_write(ADDR_COEF0 + 12'h3C, 32'h0, APB_ERROR);
    stream(1, 0, 0);
    u_src.limit = 40;
    wait_busy("settings while busy");
    apb_write(ADDR_FLOOR, 32'd4096, APB_ERROR);
    apb_write(ADDR_CTRL, CTRL_ARM, APB_ERROR);
    apb_write(ADDR_CTRL, CTRL_ARM, APB_ERROR, 4'b1110);
    apb_read_check(ADDR_FLOOR, shadow[6], "FLOOR after refused writes");
    apb_read_check(ADDR_COEF0 + 12'h3C, shadow[32], "COEF15 after a refused write");
    u_src.limit = u_src.count;
    wait_frames(frame_target, "frame with refused writes");
    wait_streams_done("frame with refused writes");
    expect_idle("frame with refused writes");

    // Results of the frame
    apb_read_check(ADDR_FRAME_COUNT, 32'd1, "FRAME_COUNT after one frame");
    apb_read_check(ADDR_LAST_MSSSIM, 32'(signed'(last_frame_record[47:24])), "LAST_MSSSIM");
    apb_read_check(ADDR_LAST_DETAIL, 32'(signed'(last_frame_record[23:0])), "LAST_DETAIL");

    // The reconstructed stream first, the source well after it
    reload_streams();
    queue_frame(0);
    arm();
    u_rec.limit = u_rec.count;
    repeat (600) @(posedge core_clk);
    if (u_src.next != 0 || u_rec.next == 0)
      fail($sformatf("rec stream alone: %0d src and %0d rec beats taken, expected none and at least its TUSER beat",
                     u_src.next, u_rec.next));
    u_src.limit = u_src.count;
    wait_frames(frame_target, "frame with the rec stream first");
    wait_streams_done("frame with the rec stream first");
    apb_read_check(ADDR_FRAME_COUNT, 32'd2, "FRAME_COUNT after two frames");

    // ABORT while armed disarms, with no frame record and ABORTED clear
    reload_streams();
    arm();
    expect_armed(1'b1, "ARM with no beats");
    apb_write(ADDR_CTRL, CTRL_ABORT);
    expect_quiet(600, "ABORT while armed");
    apb_read_check(ADDR_STATUS, 32'h0, "STATUS after ABORT while armed");
    apb_read_check(ADDR_FRAME_COUNT, 32'd2, "FRAME_COUNT after ABORT while armed");

    // A normal frame after the disarm
    queue_frame(0);
    arm();
    stream(1, 0, 0);
    wait_frames(frame_target, "frame after ABORT while armed");
    wait_streams_done("frame after ABORT while armed");
    expect_idle("frame after ABORT while armed");
    apb_read_check(ADDR_FRAME_COUNT, 32'd3, "FRAME_COUNT after the frame that followed ABORT while armed");

    // Beats without TUSER while armed are discarded and start no frame
    armed_discard(1'b1);
    armed_discard(1'b0);

    // ARM with ABORT in one write acts as ABORT
    reload_streams();
    arm();
    apb_write(ADDR_CTRL, CTRL_ARM | CTRL_ABORT);
    expect_armed(1'b0, "ARM and ABORT while armed");
    u_src.start_allowed = 1'b0;
    u_rec.start_allowed = 1'b0;
    stream(1, 0, 0);
    u_src.limit = 40;
    apb_write(ADDR_CTRL, CTRL_ARM | CTRL_ABORT);
    expect_quiet(600, "ARM and ABORT while idle");
    if (u_src.next != 0 || u_rec.next != 0)
      fail($sformatf("ARM and ABORT while idle: %0d src and %0d rec beats taken, expected the TUSER beats held",
                     u_src.next, u_rec.next));
    expect_armed(1'b0, "ARM and ABORT while idle");
    clear_status(STATUS_STICKY, "after the disarming writes");

    // ARM with ABORT while busy is refused whole, and the frame completes
    queue_frame(0);
    arm();
    wait_busy("ARM and ABORT while busy");
    apb_write(ADDR_CTRL, CTRL_ARM | CTRL_ABORT, APB_ERROR);
    u_src.limit = u_src.count;
    wait_frames(frame_target, "frame after ARM and ABORT while busy");
    wait_streams_done("frame after ARM and ABORT while busy");
    expect_idle("frame after ARM and ABORT while busy");
    apb_read_check(ADDR_FRAME_COUNT, 32'd4, "FRAME_COUNT after four frames");
  endtask
