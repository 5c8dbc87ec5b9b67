// ============================================================================
// hawkbit_pqe_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module hawkbit_pqe_tb;

  import pqe_tb_pkg::*;

  // ==========================================================================
  // Run options
  // ==========================================================================
  // The block is built with its default LANES, which the bench never overrides
  localparam int LANES = 2;

  localparam int  APB_TIMEOUT      = 200;
  localparam int  WATCHDOG_CYCLES  = 60000;
  localparam real RESET_MIN_NS     = 25.0;
  localparam real APB_PERIOD_NS    = 5.0;
  localparam real DRIVE_DELAY_NS   = 0.1;
  localparam int  MAX_RECORDS      = 1024;
  localparam int  MAX_META         = 5 + 2 * MAX_RECORDS;
  localparam int  MAX_WRITES       = 64;

  // A frame with both streams always valid must reach 95% of the rated
  // LANES pixels a cycle, the specification's sustained throughput.
  localparam int  RATE_MIN         = LANES * 950;
  localparam int  LATENCY_MAX      = 60;

  string       test_name     = "workload";
  int          seed          = 1;
  real         period_ns     = 0.943;
  logic [31:0] random_state  = 32'h1;
  bit          verdict_given = 1'b0;
  string       case_label    = "";

  function automatic int unsigned random_below(int unsigned range);
    return xorshift(random_state) % range;
  endfunction

  // +case=LABEL runs only the labelled case of that name in the run
  string only_case = "";
  bit    case_ran  = 1'b0;

  function automatic bit selected(string label);
    if (only_case != "" && only_case != label)
      return 1'b0;
    case_ran = 1'b1;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic    core_clk     = 1'b0;
  logic    apb_clk      = 1'b0;
  int      core_high_ps = 471;
  int      core_low_ps  = 472;
  int      apb_phase_ps = 1000;
  realtime core_edge_at = 0.0;
  realtime apb_edge_at  = 0.0;
  longint  cycle        = 0;

  always @(posedge core_clk) begin
    cycle        <= cycle + 1;
    core_edge_at  = $realtime;
  end

  always @(posedge apb_clk)
    apb_edge_at = $realtime;

  // ==========================================================================
  // Block
  // ==========================================================================
  logic        core_rst_n = 1'b0;
  logic        apb_rst_n  = 1'b0;

  logic [31:0] src_tdata;
  logic        src_tuser;
  logic        src_tlast;
  logic        src_tvalid;
  logic        src_tready;
  logic [31:0] rec_tdata;
  logic        rec_tuser;
  logic        rec_tlast;
  logic        rec_tvalid;
  logic        rec_tready;

  logic [63:0] score_tdata;
  logic        score_tlast;
  logic        score_tvalid;
  logic        score_tready = 1'b0;

  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [3:0]  apb_pstrb   = '0;
  logic [2:0]  apb_pprot   = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [7:0]  scan_out;
  logic        test_mode = 1'b0;

  hawkbit_pqe dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .src_tdata    (src_tdata),
    .src_tuser    (src_tuser),
    .src_tlast    (src_tlast),
    .src_tvalid   (src_tvalid),
    .src_tready   (src_tready),
    .rec_tdata    (rec_tdata),
    .rec_tuser    (rec_tuser),
    .rec_tlast    (rec_tlast),
    .rec_tvalid   (rec_tvalid),
    .rec_tready   (rec_tready),
    .score_tdata  (score_tdata),
    .score_tlast  (score_tlast),
    .score_tvalid (score_tvalid),
    .score_tready (score_tready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_pprot    (apb_pprot),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Protocol checks
  // ==========================================================================
  // The checkers watch the port nets from the bench, because the sign-off
  // rules for a bench allow no bind statement.
  pqe_axis_assert #(
    .NAME               ("src"),
    .WIDTH              (32),
    .BLOCK_DRIVES_VALID (1'b0)
  ) u_src_assert (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tvalid (src_tvalid),
    .tready (src_tready),
    .tdata  (src_tdata),
    .tuser  (src_tuser),
    .tlast  (src_tlast)
  );

  pqe_axis_assert #(
    .NAME               ("rec"),
    .WIDTH              (32),
    .BLOCK_DRIVES_VALID (1'b0)
  ) u_rec_assert (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tvalid (rec_tvalid),
    .tready (rec_tready),
    .tdata  (rec_tdata),
    .tuser  (rec_tuser),
    .tlast  (rec_tlast)
  );

  pqe_axis_assert #(
    .NAME               ("score"),
    .WIDTH              (64),
    .BLOCK_DRIVES_VALID (1'b1)
  ) u_score_assert (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tvalid (score_tvalid),
    .tready (score_tready),
    .tdata  (score_tdata),
    .tuser  (1'b0),
    .tlast  (score_tlast)
  );

  pqe_apb_assert u_apb_assert (
    .clk     (apb_clk),
    .rst_n   (apb_rst_n),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // ==========================================================================
  // Stream sources
  // ==========================================================================
  pqe_stream_driver #(.NAME("src")) u_src (
    .clk    (core_clk),
    .cycle  (cycle),
    .tdata  (src_tdata),
    .tuser  (src_tuser),
    .tlast  (src_tlast),
    .tvalid (src_tvalid),
    .tready (src_tready)
  );

  pqe_stream_driver #(.NAME("rec")) u_rec (
    .clk    (core_clk),
    .cycle  (cycle),
    .tdata  (rec_tdata),
    .tuser  (rec_tuser),
    .tlast  (rec_tlast),
    .tvalid (rec_tvalid),
    .tready (rec_tready)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================
  function automatic void fail(string message);
    if (!verdict_given) begin
      verdict_given = 1'b1;
      if (case_label != "")
        $display("CASE %s FAIL %s", case_label, message);
      $display("ERROR at %t (core cycle %0d): %s", $realtime, cycle, message);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void pass();
    if (!verdict_given) begin
      verdict_given = 1'b1;
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  function automatic string describe(logic [64:0] record);
    if (record[63])
      return $sformatf("frame record %017h (TLAST %0d, ABORTED %0d, FRAME %0d, MSSSIM %0d, DETAIL %0d)",
                       record, record[64], record[62], record[61:48],
                       $signed(record[47:24]), $signed(record[23:0]));
    return $sformatf("region record %017h (TLAST %0d, COL %0d, ROW %0d, SCALES %0d, MSSSIM %0d, DETAIL %0d)",
                     record, record[64], record[62:57], record[56:51], record[50:48],
                     $signed(record[47:24]), $signed(record[23:0]));
  endfunction

  // ==========================================================================
  // Score port
  // ==========================================================================
  logic [64:0] expect_record [$];
  int          expect_src    [$];
  int          expect_rec    [$];

  int          ready_percent  = 100;
  bit          ready_hold_low = 1'b0;
  int          ready_credit   = 0;
  logic [31:0] ready_state    = 32'h2;

  bit          abort_allowed     = 1'b0;
  int          frames_seen       = 0;
  int          aborts_seen       = 0;
  int          abort_after       = 0;
  int          records_seen      = 0;
  int          frame_number      = 0;
  int          record_in_frame   = 0;
  logic [64:0] last_frame_record = '0;

  bit          latency_on     = 1'b0;
  int          latency_max    = -1;
  string       latency_where  = "";
  int          case_latency   = -1;
  longint      presented_at   = 0;
  bit          score_waiting  = 1'b0;
  longint      progress_at    = 0;
  longint      traffic_at     = 0;

  function automatic void check_record(logic [64:0] got, longint presented);
    logic [64:0] want;
    int          src_index;
    int          rec_index;
    longint      needed_at;
    int          latency;

    records_seen++;
    progress_at = cycle;
    traffic_at  = cycle;

    if (got[64] && got[62] && abort_allowed) begin
      want = {1'b1, 1'b1, 1'b1, 14'(frame_number), 48'h0};
      if (got !== want)
        fail($sformatf("aborted frame mismatch at record %0d of the frame: got %s, expected %s",
                       record_in_frame, describe(got), describe(want)));
      while (expect_record.size() > 0) begin
        want = expect_record.pop_front();
        void'(expect_src.pop_front());
        void'(expect_rec.pop_front());
        if (want[64])
          break;
      end
      abort_allowed = 1'b0;
      abort_after   = record_in_frame;
      aborts_seen++;
    end
    else begin
      if (expect_record.size() == 0)
        fail($sformatf("extra record: got %s with none expected", describe(got)));
      want      = expect_record.pop_front();
      src_index = expect_src.pop_front();
      rec_index = expect_rec.pop_front();
      if (want[63])
        want[61:48] = 14'(frame_number);
      if (got !== want)
        fail($sformatf("record mismatch at record %0d of frame %0d: got %s, expected %s",
                       record_in_frame, frame_number, describe(got), describe(want)));

      if (latency_on && !got[63]) begin
        needed_at = u_src.taken_at[src_index];
        if (u_rec.taken_at[rec_index] > needed_at)
          needed_at = u_rec.taken_at[rec_index];
        if (u_src.taken_at[src_index] < 0 || u_rec.taken_at[rec_index] < 0)
          $display("NOTE region COL %0d ROW %0d left before its last needed beats were taken",
                   got[62:57], got[56:51]);
        else begin
          latency = int'(presented - needed_at);
          if (latency > case_latency)
            case_latency = latency;
          if (latency > latency_max) begin
            latency_max   = latency;
            latency_where = $sformatf("COL %0d ROW %0d of frame %0d", got[62:57], got[56:51], frame_number);
          end
        end
      end
    end

    record_in_frame++;
    if (got[64]) begin
      last_frame_record = got;
      frame_number++;
      frames_seen++;
      record_in_frame = 0;
    end
  endfunction

  // Nothing is taken before the first reset has been released, since a
  // netlist that starts from random state may present anything until then
  bit          score_watch    = 1'b0;

  always @(posedge core_clk) begin
    if (score_tvalid && !score_waiting)
      presented_at = cycle;
    if (score_tvalid && score_tready) begin
      check_record({score_tlast, score_tdata}, presented_at);
      if (ready_credit > 0)
        ready_credit--;
    end
    score_waiting = score_tvalid && !score_tready;

    // While the port is held low, each credit lets exactly one record through
    if (!score_watch)
      score_tready <= 1'b0;
    else if (ready_hold_low)
      score_tready <= ready_credit > 0;
    else if (ready_percent >= 100)
      score_tready <= 1'b1;
    else
      score_tready <= (xorshift(ready_state) % 100) < ready_percent;
  end

  // Records whose last needed beats have been taken but which have not left
  // the port yet, counted from the expected queue in output order
  bit          owed_watch = 1'b0;
  int          owed_max   = 0;

  always @(negedge core_clk) begin
    int owed;
    if (owed_watch) begin
      owed = 0;
      while (owed < expect_record.size()
             && u_src.taken_at[expect_src[owed]] >= 0
             && u_rec.taken_at[expect_rec[owed]] >= 0)
        owed++;
      if (owed > owed_max)
        owed_max = owed;
    end
  end

  function automatic void flush_expected();
    expect_record.delete();
    expect_src.delete();
    expect_rec.delete();
    abort_allowed   = 1'b0;
    record_in_frame = 0;
  endfunction

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  longint run_limit = 3000000;

  always @(posedge core_clk) begin
    if ((src_tvalid && src_tready) || (rec_tvalid && rec_tready)) begin
      progress_at = cycle;
      traffic_at  = cycle;
    end
    if (assertion_failures != 0)
      fail($sformatf("protocol assertion failed: %s", first_assertion));
    if (u_src.errors != 0)
      fail(u_src.first_error);
    if (u_rec.errors != 0)
      fail(u_rec.first_error);
    if (cycle - progress_at > WATCHDOG_CYCLES)
      fail($sformatf("watchdog time-out: no beat, record or APB transfer for %0d core cycles",
                     WATCHDOG_CYCLES));
    if (cycle > run_limit)
      fail($sformatf("watchdog time-out: run limit of %0d core cycles reached", run_limit));
  end

  // ==========================================================================
  // APB requester
  // ==========================================================================
  localparam int APB_OKAY      = 0;
  localparam int APB_ERROR     = 1;
  localparam int APB_ABANDONED = 2;

  bit          apb_owned    = 1'b0;
  bit          apb_start    = 1'b0;
  bit          apb_finished = 1'b0;
  bit          apb_write_request;
  logic [11:0] apb_address_request;
  logic [31:0] apb_data_request;
  logic [3:0]  apb_strobe_request;
  int          apb_expected_result;
  bit          apb_check_data;
  logic [31:0] apb_expected_data;
  string       apb_what;
  logic [31:0] apb_data_response;
  int          apb_result   = 0;
  int          apb_waits    = 0;
  logic [31:0] apb_state    = 32'h3;

  // String literals of unequal length must not meet in a conditional
  // expression, which pads the shorter one, so names come from functions
  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string result_name(int result);
    case (result)
      APB_OKAY:  return "OKAY";
      APB_ERROR: return "PSLVERR";
      default:   return "abandoned";
    endcase
  endfunction

  // One process carries out and checks every transfer, which keeps the
  // compiled bench small. Requests change shortly after the clock edge and
  // responses are sampled on it. The requester shares apb_rst_n, so a
  // transfer in flight is abandoned when that reset asserts.
  initial forever begin
    wait (apb_start);
    apb_start         = 1'b0;
    apb_data_response = '0;
    apb_result        = APB_ABANDONED;
    apb_waits         = 0;

    @(posedge apb_clk);
    #(DRIVE_DELAY_NS);
    if (apb_rst_n) begin
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = apb_write_request;
      apb_paddr   = apb_address_request;
      apb_pwdata  = apb_write_request ? apb_data_request : xorshift(apb_state);
      apb_pstrb   = apb_write_request ? apb_strobe_request : 4'h0;
      apb_pprot   = 3'(xorshift(apb_state));

      @(posedge apb_clk);
      #(DRIVE_DELAY_NS);
      if (apb_rst_n) begin
        apb_penable = 1'b1;
        forever begin
          @(posedge apb_clk);
          if (!apb_rst_n || apb_pready)
            break;
          apb_waits++;
          if (apb_waits > APB_TIMEOUT)
            fail($sformatf("%s: APB time-out, %s of 0x%03h not answered in %0d cycles",
                           apb_what, access_name(apb_write_request), apb_address_request, APB_TIMEOUT));
        end
        if (apb_rst_n) begin
          apb_data_response = apb_prdata;
          apb_result        = apb_pslverr ? APB_ERROR : APB_OKAY;
          progress_at       = cycle;
          #(DRIVE_DELAY_NS);
          if (apb_rst_n) begin
            apb_psel    = 1'b0;
            apb_penable = 1'b0;
          end
        end
      end
    end

    if (apb_expected_result >= 0 && apb_result != apb_expected_result)
      fail($sformatf("%s: APB %s of 0x%08h to 0x%03h (PSTRB %b) gave %s, expected %s",
                     apb_what, access_name(apb_write_request),
                     apb_write_request ? apb_data_request : 32'h0, apb_address_request,
                     apb_write_request ? apb_strobe_request : 4'h0,
                     result_name(apb_result), result_name(apb_expected_result)));
    if (apb_check_data && apb_data_response !== apb_expected_data)
      fail($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h",
                     apb_what, apb_address_request, apb_data_response, apb_expected_data));
    apb_finished = 1'b1;
  end

  // An expected result below 0 accepts any answer
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                              int expected, bit check_data, logic [31:0] expected_data, string what);
    while (apb_owned)
      @(posedge apb_clk);
    apb_owned           = 1'b1;
    apb_write_request   = write;
    apb_address_request = address;
    apb_data_request    = data;
    apb_strobe_request  = strobe;
    apb_expected_result = expected;
    apb_check_data      = check_data;
    apb_expected_data   = expected_data;
    apb_what            = what;
    apb_finished        = 1'b0;
    apb_start           = 1'b1;
    wait (apb_finished);
    apb_owned = 1'b0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output int result,
                            input string what = "APB access");
    apb_transfer(write, address, data, strobe, -1, 1'b0, '0, what);
    read_data = apb_data_response;
    result    = apb_result;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, int expected = APB_OKAY,
                           logic [3:0] strobe = 4'hF, string what = "register write");
    apb_transfer(1'b1, address, data, strobe, expected, 1'b0, '0, what);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input int expected = APB_OKAY);
    apb_transfer(1'b0, address, '0, 4'h0, expected, 1'b0, '0, "register read");
    data = apb_data_response;
  endtask

  task automatic apb_read_check(logic [11:0] address, logic [31:0] expected, string what);
    apb_transfer(1'b0, address, '0, 4'h0, APB_OKAY, 1'b1, expected, what);
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_transfer(1'b0, ADDR_STATUS, '0, 4'h0, APB_OKAY, 1'b0, '0, "STATUS read");
    status = apb_data_response;
  endtask


  // ==========================================================================
  // Cases
  // ==========================================================================
  string       case_name      = "";
  logic [43:0] case_write     [MAX_WRITES];
  int          case_writes    = 0;
  logic [64:0] case_record    [MAX_RECORDS];
  logic [31:0] case_meta      [MAX_META];
  int          case_src_beats = 0;
  int          case_rec_beats = 0;
  int          case_records   = 0;
  int          case_frames    = 0;
  bit          case_refused   = 1'b0;

  logic [31:0] shadow [SETTINGS];

  // Loops around transfers run to a variable, so that Verilator does not
  // unroll them and the compiled bench stays small
  int          setting_count = SETTINGS;

  // Without streams only the settings, records and counts are loaded
  function automatic void load_case(string name, bit streams = 1'b1);
    string folder;
    folder    = {`PQE_CASE_ROOT, name, "/"};
    case_name = name;

    for (int index = 0; index < MAX_META; index++)
      case_meta[index] = '1;
    $readmemh({folder, "meta.hex"}, case_meta);
    case_src_beats = case_meta[0];
    case_rec_beats = case_meta[1];
    case_records   = case_meta[2];
    case_frames    = case_meta[3];
    case_refused   = case_meta[4][0];
    if (case_meta[0] === '1 || case_meta[4] === '1 || case_frames == 0 || case_records > MAX_RECORDS)
      fail($sformatf("case %s: meta.hex is missing or malformed", name));
    if (case_meta[5 + 2 * case_records] !== '1 && !case_refused)
      fail($sformatf("case %s: meta.hex holds more needed beats than records", name));

    for (int index = 0; index < MAX_WRITES; index++)
      case_write[index] = '1;
    $readmemh({folder, "settings.hex"}, case_write);
    case_writes = 0;
    while (case_writes < MAX_WRITES && case_write[case_writes] !== '1)
      case_writes++;
    if (case_writes == 0)
      fail($sformatf("case %s: settings.hex is missing or empty", name));
    for (int index = 0; index < case_writes; index++)
      if (setting_index(case_write[index][43:32]) < 0)
        fail($sformatf("case %s: settings.hex writes 0x%03h, which is no setting",
                       name, case_write[index][43:32]));

    if (case_records > 0) begin
      for (int index = 0; index < MAX_RECORDS; index++)
        case_record[index] = '1;
      $readmemh({folder, "records.hex"}, case_record);
      if (case_record[case_records - 1] === '1 || case_record[case_records] !== '1)
        fail($sformatf("case %s: records.hex does not hold %0d records", name, case_records));
    end

    if (streams) begin
      u_src.load({folder, "src.hex"}, case_src_beats);
      u_rec.load({folder, "rec.hex"}, case_rec_beats);
    end
  endfunction

  function automatic int frame_src_beats();
    return case_src_beats / case_frames;
  endfunction

  function automatic int frame_rec_beats();
    return case_rec_beats / case_frames;
  endfunction

  function automatic int frame_records();
    return case_records / case_frames;
  endfunction

  function automatic void queue_frame(int frame);
    int first;
    first = frame * frame_records();
    for (int index = first; index < first + frame_records(); index++) begin
      expect_record.push_back(case_record[index]);
      expect_src.push_back(int'(case_meta[5 + 2 * index]));
      expect_rec.push_back(int'(case_meta[6 + 2 * index]));
    end
  endfunction

  function automatic logic [31:0] case_setting(int index);
    logic [31:0] value;
    value = setting_default(index);
    for (int write = 0; write < case_writes; write++)
      if (setting_index(case_write[write][43:32]) == index)
        value = case_write[write][31:0];
    return value;
  endfunction

  function automatic void shadow_defaults();
    for (int index = 0; index < SETTINGS; index++)
      shadow[index] = setting_default(index);
  endfunction

  // A controller writes what differs from the block's current settings
  task automatic program_case(bit every = 1'b0);
    logic [31:0] value;
    for (int index = 0; index < setting_count; index++) begin
      value = case_setting(index);
      if (every || value !== shadow[index]) begin
        apb_write(setting_address(index), value);
        shadow[index] = value;
      end
    end
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================
  // The frame record that the next wait ends on, counted before the ARM so
  // that a record arriving during the transfer is not missed
  int frame_target = 0;

  // The settings may come from another case than the waiting beats
  task automatic arm(bit refused = 1'b0, string settings_case = "");
    logic [31:0] status;
    if (settings_case == "")
      settings_case = case_name;
    frame_target        = frames_seen + 1;
    u_src.start_allowed = !refused;
    u_rec.start_allowed = !refused;
    apb_write(ADDR_CTRL, CTRL_ARM);
    read_status(status);
    if (refused) begin
      if (!status[STATUS_CONFIG_ERR] || status[STATUS_ARMED] || status[STATUS_BUSY])
        fail($sformatf("refused ARM of case %s: STATUS 0x%08h, expected CONFIG_ERR and neither ARMED nor BUSY",
                       settings_case, status));
    end
    else if (status[STATUS_CONFIG_ERR])
      fail($sformatf("ARM of case %s refused: STATUS 0x%08h", settings_case, status));
  endtask

  function automatic void stream(int frames = 0, int src_gap = 0, int rec_gap = 0);
    if (frames == 0)
      frames = case_frames;
    u_src.gap_percent = src_gap;
    u_rec.gap_percent = rec_gap;
    u_src.limit       = frames * frame_src_beats();
    u_rec.limit       = frames * frame_rec_beats();
  endfunction

  // Polls STATUS as a controller would, until the frame record has been
  // taken. Fails when no beat and no record has moved for 4000 cycles.
  task automatic wait_frames(int target, string what, bit poll = 1'b1);
    logic [31:0] status;
    longint      start;
    start      = cycle;
    traffic_at = cycle;
    while (frames_seen < target) begin
      if (poll) begin
        read_status(status);
        if ((status & (STATUS_STICKY & ~(32'h1 << STATUS_SYNC_DISCARD))) != 0)
          fail($sformatf("%s: error bits in STATUS 0x%08h during a correct frame", what, status));
        repeat (40) @(posedge core_clk);
      end
      else
        @(posedge core_clk);
      if (cycle - traffic_at > 4000)
        fail($sformatf("%s: time-out, no beat or record for 4000 cycles, %0d of %0d frame records, %0d records pending, src beat %0d of %0d, rec beat %0d of %0d",
                       what, frames_seen, target, expect_record.size(),
                       u_src.next, u_src.limit, u_rec.next, u_rec.limit));
    end
  endtask

  function automatic string held_note(bit held);
    if (held)
      return " (a TUSER beat is held)";
    return "";
  endfunction

  // Fails once neither stream has moved for the given number of cycles
  task automatic wait_streams_done(string what, int still_limit = 5000);
    longint still_since;
    int     src_mark;
    int     rec_mark;
    still_since = cycle;
    src_mark    = u_src.next;
    rec_mark    = u_rec.next;
    while (!(u_src.done() && u_rec.done())) begin
      @(negedge core_clk);
      if (u_src.next != src_mark || u_rec.next != rec_mark) begin
        still_since = cycle;
        src_mark    = u_src.next;
        rec_mark    = u_rec.next;
      end
      if (cycle - still_since > still_limit)
        fail($sformatf("%s: beats not taken for %0d cycles, src %0d of %0d%s, rec %0d of %0d%s",
                       what, still_limit,
                       u_src.next, u_src.limit, held_note(src_tvalid && src_tuser),
                       u_rec.next, u_rec.limit, held_note(rec_tvalid && rec_tuser)));
    end
  endtask

  task automatic expect_idle(string what);
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_ARMED] || status[STATUS_BUSY])
      fail($sformatf("%s: STATUS 0x%08h still ARMED or BUSY after the frame record", what, status));
  endtask

  task automatic expect_quiet(int cycles, string what);
    int records_before;
    records_before = records_seen;
    repeat (cycles) @(posedge core_clk);
    if (records_seen != records_before || expect_record.size() != 0)
      fail($sformatf("%s: %0d records taken, %0d still expected",
                     what, records_seen - records_before, expect_record.size()));
  endtask

  // Programs, arms and scores every frame of a case, or the first frames
  task automatic run_case(string name, int frames = 0, int src_gap = 0, int rec_gap = 0,
                          bit every = 1'b0);
    load_case(name);
    if (frames == 0)
      frames = case_frames;
    program_case(every);
    stream(frames, src_gap, rec_gap);
    case_latency = -1;
    for (int frame = 0; frame < frames; frame++) begin
      queue_frame(frame);
      arm();
      wait_frames(frame_target, $sformatf("case %s frame %0d", name, frame));
    end
    wait_streams_done($sformatf("case %s", name));
    expect_idle($sformatf("case %s", name));
    $display("case %-15s %0d frames scored, %0d records", name, frames, frames * frame_records());
    if (latency_on) begin
      $display("case %-15s worst score latency %0d core cycles", name, case_latency);
      if (case_latency > LATENCY_MAX)
        fail($sformatf("case %s: score latency %0d core cycles, above %0d", name, case_latency, LATENCY_MAX));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Moves a reset edge clear of the clock edge that samples it, so that the
  // bench's reset observers and the block's synchronisers agree.
  task automatic clear_of_edges();
    realtime core_next;
    realtime apb_next;
    forever begin
      core_next = core_edge_at + period_ns;
      apb_next  = apb_edge_at + APB_PERIOD_NS;
      if ($realtime - core_edge_at < 0.15 || core_next - $realtime < 0.05
          || $realtime - apb_edge_at < 0.15 || apb_next - $realtime < 0.05)
        #0.11;
      else
        return;
    end
  endtask

  // The bench's stream sources share core_rst_n, so they drop TVALID and
  // present nothing more until the test streams again
  task automatic assert_core_reset();
    clear_of_edges();
    core_rst_n  = 1'b0;
    u_src.drop  = 1'b1;
    u_rec.drop  = 1'b1;
    u_src.limit = 0;
    u_rec.limit = 0;
    fork
      begin
        repeat (2) @(posedge core_clk);
        @(negedge core_clk);
        flush_expected();
        frame_number = 0;
      end
    join_none
  endtask

  task automatic release_core_reset();
    clear_of_edges();
    core_rst_n = 1'b1;
    u_src.drop = 1'b0;
    u_rec.drop = 1'b0;
    shadow_defaults();
  endtask

  task automatic assert_apb_reset();
    clear_of_edges();
    apb_rst_n   = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic release_apb_reset();
    clear_of_edges();
    apb_rst_n = 1'b1;
  endtask

  // Streams restart from the first beat of the case
  task automatic reload_streams();
    @(negedge core_clk);
    u_src.load({`PQE_CASE_ROOT, case_name, "/src.hex"}, case_src_beats);
    u_rec.load({`PQE_CASE_ROOT, case_name, "/rec.hex"}, case_rec_beats);
    u_src.start_allowed = 1'b0;
    u_rec.start_allowed = 1'b0;
  endtask

  task automatic check_defaults(string what);
    for (int index = 0; index < setting_count; index++)
      apb_read_check(setting_address(index), setting_default(index), what);
    apb_read_check(ADDR_STATUS, 32'h0, what);
    apb_read_check(ADDR_FRAME_COUNT, 32'h0, what);
    apb_read_check(ADDR_LAST_MSSSIM, 32'h0, what);
    apb_read_check(ADDR_LAST_DETAIL, 32'h0, what);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  `include "pqe_tb_tests.svh"

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    int core_period_ps;

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("case=%s", only_case));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'd2654435761);
    if (random_state == 0)
      random_state = 32'h1;
    ready_state          = random_state ^ 32'h5A5A_0F0F;
    apb_state            = random_state ^ 32'h0F0F_5A5A;
    u_src.random_state   = random_state ^ 32'h1234_5678;
    u_rec.random_state   = random_state ^ 32'h8765_4321;

    core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ps   = core_period_ps / 2;
    core_low_ps    = core_period_ps - core_high_ps;
    period_ns      = core_period_ps / 1000.0;
    // The phase of apb_clk moves with the seed; 5000 and 943 ps share no factor
    apb_phase_ps   = 700 + int'((32'(seed) * 32'd2719) % 32'd4300);
    $display("run %s, seed %0d, core_clk %0d ps, apb_clk 5000 ps from %0d ps",
             test_name, seed, core_period_ps, apb_phase_ps);

    fork
      forever begin
        #(core_low_ps / 1000.0) core_clk = 1'b1;
        #(core_high_ps / 1000.0) core_clk = 1'b0;
      end
      begin
        #(apb_phase_ps / 1000.0);
        forever begin
          apb_clk = 1'b1;
          #2.5 apb_clk = 1'b0;
          #2.5;
        end
      end
    join_none

    shadow_defaults();
    #40.0;
    release_core_reset();
    score_watch = 1'b1;
    #3.0;
    release_apb_reset();
    repeat (4) @(posedge apb_clk);

    case (test_name)
      "workload":   test_workload();
      "stalls":     test_stalls();
      "ratios":     test_ratios();
      "ratio_min":  test_ratio_min();
      "geometry":   test_geometry();
      "detail":     test_detail();
      "malformed":  test_malformed();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      "reset_min":  test_reset_min();
      "apb":        test_apb();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    if (only_case != "" && !case_ran)
      fail($sformatf("run %s has no case %s", test_name, only_case));

    expect_quiet(200, "end of run");
    pass();
  end

endmodule
