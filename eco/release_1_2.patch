diff --git a/model/gen_vectors.py b/model/gen_vectors.py
index afc8905..0fcc506 100755
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -155,6 +155,35 @@ def case_tall():
     return settings, natural_case(settings, (2301,))
 
 
+def case_burst():
+    # The last region column is 4 pixels wide, the narrowest that a frame can
+    # have, so its record follows the one beside it by a few cycles, the
+    # densest region records at LANES = 2. Stripe 0 closes its eight regions
+    # on one line, and the last region row is 4 lines tall.
+    settings = model.Settings(Ws=580, Hs=68, Wr=388, Hr=47, STEP_H=43691, STEP_V=43691)
+    assert settings.Ws % model.REGION == 4 and model.stripe_count(settings.Ws) == 2
+    assert model.filter_taps(settings.Hs - 1, settings.STEP_V, settings.Hr)[0][3] == settings.Hr - 1
+    return settings, natural_case(settings, (2401, 2402))
+
+
+def case_surplus8():
+    # Eight stripes at the largest width, with ten rec lines past the last
+    # that a tap reads in every stripe
+    settings = model.Settings(Ws=4096, Hs=8, Wr=2048, Hr=16, STEP_H=32768, STEP_V=32768)
+    assert model.stripe_count(settings.Ws) == 8
+    assert model.filter_taps(settings.Hs - 1, settings.STEP_V, settings.Hr)[0][3] == settings.Hr - 11
+    return settings, natural_case(settings, (2501,))
+
+
+def case_surplus6():
+    # Six stripes at ratios 3 and 4, with fourteen rec lines past the last
+    # that a tap reads in every stripe
+    settings = model.Settings(Ws=3072, Hs=24, Wr=1024, Hr=22, STEP_H=21845, STEP_V=16384)
+    assert model.stripe_count(settings.Ws) == 6
+    assert model.filter_taps(settings.Hs - 1, settings.STEP_V, settings.Hr)[0][3] == settings.Hr - 15
+    return settings, natural_case(settings, (2601,))
+
+
 def case_inverted40():
     # Every window is anti-correlated, so each term sits at FLOOR and the sums
     # of the 40-pixel regions (ten windows a row or column) are large enough
@@ -273,6 +302,9 @@ CASES = (
     ("inverted40", case_inverted40, "inverted image, last region 40x40"),
     ("unitrows", case_unitrows, "unit vertical step, rec lines left unused"),
     ("tall", case_tall, "five stripes, two rec lines left unused"),
+    ("burst", case_burst, "last region column 4 wide, two frames"),
+    ("surplus8", case_surplus8, "eight stripes, ten rec lines left unused"),
+    ("surplus6", case_surplus6, "six stripes, fourteen rec lines left unused"),
 )
 
 
diff --git a/model/pqe_model.py b/model/pqe_model.py
index 3e934d0..42036df 100644
--- a/model/pqe_model.py
+++ b/model/pqe_model.py
@@ -46,7 +46,7 @@ ADDR_LAST_MSSSIM = 0x058
 ADDR_LAST_DETAIL = 0x05C
 ADDR_COEF0       = 0x080
 
-ID_VALUE    = 0x50514501
+ID_VALUE    = 0x50514502
 BYPASS      = 65536
 STEP_MAX    = 57557
 STEP_MIN    = 16384
diff --git a/rtl/pqe_regs.sv b/rtl/pqe_regs.sv
index 9089f95..ab4ffaf 100644
--- a/rtl/pqe_regs.sv
+++ b/rtl/pqe_regs.sv
@@ -61,7 +61,7 @@ module pqe_regs
   localparam logic [11:0] ADDR_LAST_DETAIL = 12'h05C;
   localparam logic [5:0]  PAGE_COEF        = 6'h02;
 
-  localparam logic [31:0] ID_VALUE         = 32'h5051_4501;
+  localparam logic [31:0] ID_VALUE         = 32'h5051_4502;
   localparam logic [17:0] STEP_UNITY       = 18'd65536;
   localparam logic [17:0] STEP_H_MAX       = 18'd57557;
   localparam logic [17:0] STEP_MIN         = 18'd16384;
diff --git a/rtl/pqe_score_out.sv b/rtl/pqe_score_out.sv
index 25dc81b..519d1ad 100644
--- a/rtl/pqe_score_out.sv
+++ b/rtl/pqe_score_out.sv
@@ -177,4 +177,15 @@ module pqe_score_out (
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Overflow check
+  // --------------------------------------------------------------------------
+  // A record written while all entries are held and none leaves is lost, and
+  // the storage count wraps.
+`ifndef SYNTHESIS
+  a_no_write_when_full : assert property (@(posedge clk) disable iff (rst)
+    !(push && (occupancy == 5'(DEPTH)) && !take))
+    else $error("pqe_score_out: record written while the FIFO is full");
+`endif
+
 endmodule
diff --git a/tb/README.rst b/tb/README.rst
index cbea503..04f7d41 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -24,7 +24,10 @@ FRAME field of a frame record is compared with the bench's own count of frame
 records since the last core reset, since the case files number frames from 0.
 
 A run ends with ``BENCH PASS``, or with an ``ERROR`` line followed by
-``BENCH FAIL``. A record mismatch, an extra or missing record, a failed
+``BENCH FAIL``. The cases burst, surplus8 and surplus6 and the faults in unread
+lines of earlier stripes also print a line of their own, ``CASE label PASS``
+with their figures or ``CASE label FAIL`` with the failure, ahead of the
+``ERROR`` line. A record mismatch, an extra or missing record, a failed
 protocol assertion, an unexpected APB response, a TUSER beat taken while the
 block is not armed, and a time-out are failures. The bench uses no DPI, writes
 no files and connects to ``dut`` only through its ports.
@@ -55,10 +58,12 @@ Run          Plusargs    Cases                 Checks
 ===========  ==========  ====================  ===========================================================
 workload     (none)      workload              both frames, streams always valid, score_tready held high;
                                                rate floor of section 5; prints the figures of section 5
-stalls       seed 2      odd, wide             random TVALID gaps and score_tready; score port held until
+stalls       seed 2      odd, wide, burst      random TVALID gaps and score_tready; score port held until
                                                the FIFO is full and both inputs stop; each stream stopped
                                                for 4000 cycles mid-frame; the port held again on a wide
-                                               frame, so that the FIFO storage wraps around
+                                               frame, so that the FIFO storage wraps around; both frames
+                                               of burst with the port held low and records let through
+                                               by credits (below)
 ratios       seed 3      bypass, workload,     ratios 1, 1.5, 2 and 3 back to back, the settings changed
                          ratio2, ratio3        after each frame record
 ratio_min    seed 4      refused, minratio,    STEP_H 57558 refused with CONFIG_ERR, no record and the
@@ -72,18 +77,20 @@ geometry     seed 5      odd, small, edges,    partial regions and regions witho
                          tail40, tail52,       with 2, 4, 5 and 9 to 14 window columns or rows; every
                          inverted40,           window of inverted40 at the floor, so one count of
                          unitrows, tiny,       RECIP[10] moves the scores of its 40-pixel regions; unit
-                         tall, wide            vertical step with the upscaler on and unused rec lines;
-                                               filter sums clamped below 0 and above 255; five stripes
-                                               with two unused rec lines, so the four stripe records
-                                               wrap; eight stripes of eight lines, the second frame's
-                                               TUSER beats waiting while the first drains, and the rate
-                                               floor of section 5
+                         tall, surplus8,       vertical step with the upscaler on and unused rec lines;
+                         surplus6, wide        filter sums clamped below 0 and above 255; five, six and
+                                               eight stripes with 2, 14 and 10 unused rec lines in every
+                                               stripe, so the four stripe records wrap; eight stripes of
+                                               eight lines, the second frame's TUSER beats waiting while
+                                               the first drains, and the rate floor of section 5
 detail       seed 6      detail,               horizontal, vertical and diagonal detail; anti-correlated
                          anticorrelated        windows
 malformed    seed 7      small, ratio3,        early TLAST, late TLAST and a stray TUSER on each stream,
                          minwidth, oneline,    with the complete region records kept; the same faults in
-                         unitrows, tall        rec lines that no tap reads, with every region record
-                                               before the aborted frame record and REC_FRAMING_ERR set;
+                         unitrows, tall,       rec lines that no tap reads, in the last stripe and in
+                         surplus8, surplus6    stripes 0, 1 and 3 that later stripes follow, with every
+                                               region record up to the stripe of the fault before the
+                                               aborted frame record and REC_FRAMING_ERR set;
                                                CTRL.ABORT, a setting and ARM written mid-frame; each
                                                followed by a correct frame; after an abort of minwidth,
                                                the settings of oneline written and beats without TUSER
@@ -108,6 +115,24 @@ apb          seed 11     small                 ID, reset values, field widths, e
 reset_min    seed 12     small, detail         as above, from another start state and clock phase
 ===========  ==========  ====================  ===========================================================
 
+In the burst cases of the stalls run, score_tready is held low and a
+credit of one record (burst_drip), or of one to three (burst_drip3), is
+given each time both inputs have stood still for 70 to 110 core cycles,
+longer than the score latency. Every record in flight has then been queued,
+so each region of the frame closes with the FIFO at its space limit and no
+record leaving. The last region column of burst is 4 pixels wide, so its
+region closes 4 pixels after the one beside it and, on the last region row,
+just ahead of the frame record. Each case checks that every record arrives
+once and in order, and prints the most records owed at once, which are
+records whose last needed beats have been taken but which have not left the
+port.
+
+For a fault in the unread rec lines of stripe s, the rec stream is held just
+ahead of the faulty beat until the source stream has sent stripe s and 100
+more cycles have passed. Every region record of stripes 0 to s must then
+leave before the aborted frame record, and none of a later stripe, whose
+regions need rec lines that follow the fault.
+
 The reset_min runs end in test mode, with scan_en low. Both resets are
 asserted, test_mode is raised, and a frame must score after release. A core
 reset in mid-frame must then hold src_tready, rec_tready and score_tvalid low
@@ -138,7 +163,12 @@ APB                    PREADY low while the APB domain is in reset
 =====================  ====================================================================
 
 Each rule was seen to fail once, on a scratch stand-in for the block or a
-scratch copy of the bench that broke it. A corrupted expected record, a
+scratch copy of the bench that broke it.
+
+One assertion sits in the RTL, since the bench does not reach inside
+``dut``. ``a_no_write_when_full`` in pqe_score_out fails when a record is
+written into the score FIFO while all 16 entries are held and none leaves in
+that cycle. It is left out of synthesis. A corrupted expected record, a
 dropped record and a repeated record were each seen to end a run with BENCH
 FAIL.
 
diff --git a/tb/hawkbit_pqe_tb.sv b/tb/hawkbit_pqe_tb.sv
index 4ced863..9c68105 100644
--- a/tb/hawkbit_pqe_tb.sv
+++ b/tb/hawkbit_pqe_tb.sv
@@ -33,6 +33,7 @@ module hawkbit_pqe_tb;
   real         period_ns     = 0.943;
   logic [31:0] random_state  = 32'h1;
   bit          verdict_given = 1'b0;
+  string       case_label    = "";
 
   function automatic int unsigned random_below(int unsigned range);
     return xorshift(random_state) % range;
@@ -219,6 +220,8 @@ module hawkbit_pqe_tb;
   function automatic void fail(string message);
     if (!verdict_given) begin
       verdict_given = 1'b1;
+      if (case_label != "")
+        $display("CASE %s FAIL %s", case_label, message);
       $display("ERROR at %t (core cycle %0d): %s", $realtime, cycle, message);
       $display("BENCH FAIL");
     end
@@ -252,6 +255,7 @@ module hawkbit_pqe_tb;
 
   int          ready_percent  = 100;
   bit          ready_hold_low = 1'b0;
+  int          ready_credit   = 0;
   logic [31:0] ready_state    = 32'h2;
 
   bit          abort_allowed     = 1'b0;
@@ -346,18 +350,42 @@ module hawkbit_pqe_tb;
   always @(posedge core_clk) begin
     if (score_tvalid && !score_waiting)
       presented_at = cycle;
-    if (score_tvalid && score_tready)
+    if (score_tvalid && score_tready) begin
       check_record({score_tlast, score_tdata}, presented_at);
+      if (ready_credit > 0)
+        ready_credit--;
+    end
     score_waiting = score_tvalid && !score_tready;
 
-    if (ready_hold_low || !score_watch)
+    // While the port is held low, each credit lets exactly one record through
+    if (!score_watch)
       score_tready <= 1'b0;
+    else if (ready_hold_low)
+      score_tready <= ready_credit > 0;
     else if (ready_percent >= 100)
       score_tready <= 1'b1;
     else
       score_tready <= (xorshift(ready_state) % 100) < ready_percent;
   end
 
+  // Records whose last needed beats have been taken but which have not left
+  // the port yet, counted from the expected queue in output order
+  bit          owed_watch = 1'b0;
+  int          owed_max   = 0;
+
+  always @(negedge core_clk) begin
+    int owed;
+    if (owed_watch) begin
+      owed = 0;
+      while (owed < expect_record.size()
+             && u_src.taken_at[expect_src[owed]] >= 0
+             && u_rec.taken_at[expect_rec[owed]] >= 0)
+        owed++;
+      if (owed > owed_max)
+        owed_max = owed;
+    end
+  end
+
   function automatic void flush_expected();
     expect_record.delete();
     expect_src.delete();
@@ -558,7 +586,7 @@ module hawkbit_pqe_tb;
 
   function automatic void load_case(string name);
     string folder;
-    folder    = {"tests/cases/", name, "/"};
+    folder    = {`PQE_CASE_ROOT, name, "/"};
     case_name = name;
 
     for (int index = 0; index < MAX_META; index++)
@@ -835,8 +863,8 @@ module hawkbit_pqe_tb;
   // Streams restart from the first beat of the case
   task automatic reload_streams();
     @(negedge core_clk);
-    u_src.load({"tests/cases/", case_name, "/src.hex"}, case_src_beats);
-    u_rec.load({"tests/cases/", case_name, "/rec.hex"}, case_rec_beats);
+    u_src.load({`PQE_CASE_ROOT, case_name, "/src.hex"}, case_src_beats);
+    u_rec.load({`PQE_CASE_ROOT, case_name, "/rec.hex"}, case_rec_beats);
     u_src.start_allowed = 1'b0;
     u_rec.start_allowed = 1'b0;
   endtask
diff --git a/tb/pqe_tb_pkg.sv b/tb/pqe_tb_pkg.sv
index 965e745..d708c43 100644
--- a/tb/pqe_tb_pkg.sv
+++ b/tb/pqe_tb_pkg.sv
@@ -4,6 +4,11 @@
 
 `timescale 1ns/1ps
 
+// Case folder, moved by a define where the bench runs on a patched copy
+`ifndef PQE_CASE_ROOT
+`define PQE_CASE_ROOT "tests/cases/"
+`endif
+
 package pqe_tb_pkg;
 
   // --------------------------------------------------------------------------
@@ -27,7 +32,7 @@ package pqe_tb_pkg;
   localparam logic [11:0] ADDR_LAST_DETAIL = 12'h05C;
   localparam logic [11:0] ADDR_COEF0       = 12'h080;
 
-  localparam logic [31:0] ID_VALUE = 32'h5051_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5051_4502;
 
   localparam logic [31:0] CTRL_ARM   = 32'h1;
   localparam logic [31:0] CTRL_ABORT = 32'h2;
diff --git a/tb/pqe_tb_tests.svh b/tb/pqe_tb_tests.svh
index dffa2a4..7c3e62d 100644
--- a/tb/pqe_tb_tests.svh
+++ b/tb/pqe_tb_tests.svh
@@ -80,6 +80,11 @@
       fail($sformatf("%s: STATUS 0x%08h after STATUS_CLR of 0x%08h", what, status, bits));
   endtask
 
+  function automatic void case_passed(string details);
+    $display("CASE %s PASS %s", case_label, details);
+    case_label = "";
+  endfunction
+
   // Non-TUSER beats, which the idle block takes and discards
   task automatic load_discard_beats(int beats);
     @(negedge core_clk);
@@ -200,6 +205,70 @@
     wait_streams_done("stalls second frame");
     expect_idle("stalls second frame");
     $display("case wide scored under stalls, %0d records in the run", records_seen);
+
+    // The densest region records against a port held low
+    load_case("burst");
+    program_case();
+    stream(0, 0, 0);
+    owed_watch = 1'b1;
+    drip_frame(0, 1, "burst_drip");
+    drip_frame(1, 3, "burst_drip3");
+    owed_watch = 1'b0;
+    wait_streams_done("case burst");
+    expect_idle("case burst");
+  endtask
+
+  // Holds score_tready low and lets up to credit_max records through each
+  // time both inputs have stood still for longer than the score latency, so
+  // every record in flight has been queued and the FIFO is at its space limit
+  // whenever a region closes
+  task automatic drip_frame(int frame, int credit_max, string label);
+    int          quiet;
+    int          src_mark;
+    int          rec_mark;
+    int          records_before;
+    int          credits;
+    longint      still_since;
+    logic [31:0] status;
+
+    case_label     = label;
+    owed_max       = 0;
+    credits        = 0;
+    records_before = records_seen;
+    queue_frame(frame);
+    ready_credit   = 0;
+    ready_hold_low = 1'b1;
+    arm();
+
+    while (frames_seen < frame_target) begin
+      quiet       = random_range(LATENCY_MAX + 10, LATENCY_MAX + 50);
+      src_mark    = u_src.next;
+      rec_mark    = u_rec.next;
+      still_since = cycle;
+      while (cycle - still_since < quiet) begin
+        @(negedge core_clk);
+        if (u_src.next != src_mark || u_rec.next != rec_mark) begin
+          src_mark    = u_src.next;
+          rec_mark    = u_rec.next;
+          still_since = cycle;
+        end
+      end
+      ready_credit = random_range(1, credit_max);
+      credits++;
+      while (ready_credit != 0 && frames_seen < frame_target)
+        @(negedge core_clk);
+    end
+    ready_credit   = 0;
+    ready_hold_low = 1'b0;
+
+    if (records_seen - records_before != frame_records() || expect_record.size() != 0)
+      fail($sformatf("%s: %0d records taken for the frame, expected %0d, %0d still expected",
+                     label, records_seen - records_before, frame_records(), expect_record.size()));
+    read_status(status);
+    if ((status & STATUS_STICKY) != 0)
+      fail($sformatf("%s: STATUS 0x%08h after the frame", label, status));
+    case_passed($sformatf("%0d records in order over %0d credits, at most %0d records owed at once",
+                          frame_records(), credits, owed_max));
   endtask
 
   // ==========================================================================
@@ -293,6 +362,10 @@
     // Five stripes with unread rec lines, so the stripe records wrap their slots
     run_case("tall", 0, 10, 10);
 
+    // More stripes and larger rec surpluses
+    labelled_case("surplus8", 10, 10);
+    labelled_case("surplus6", 10, 10);
+
     // The second frame's TUSER beats wait at the ports while the first drains
     run_case("wide");
     worst_rate = -1;
@@ -305,6 +378,13 @@
     check_rate(worst_rate, "case wide");
   endtask
 
+  task automatic labelled_case(string name, int src_gap, int rec_gap);
+    case_label = name;
+    run_case(name, 0, src_gap, rec_gap);
+    case_passed($sformatf("%0d frames, %0d records, worst score latency %0d core cycles",
+                          case_frames, case_records, case_latency));
+  endtask
+
   // ==========================================================================
   // detail
   // ==========================================================================
@@ -456,46 +536,52 @@
     clear_status(32'h1 << STATUS_SYNC_DISCARD, what);
   endtask
 
-  // First beat of a rec line of frame 0, counted over every stripe, or the
+  // First beat of a line of frame 0, counted over every stripe, or the
   // frame's beat count for the line after the last
-  function automatic int rec_line_start(int line);
+  function automatic int line_start(bit on_rec, int line);
     int ends;
-    ends = 0;
-    for (int index = 0; index < frame_rec_beats(); index++) begin
+    int beats;
+    ends  = 0;
+    beats = on_rec ? frame_rec_beats() : frame_src_beats();
+    for (int index = 0; index < beats; index++) begin
       if (ends == line)
         return index;
-      if (u_rec.beat[index][33])
+      if (on_rec ? u_rec.beat[index][33] : u_src.beat[index][33])
         ends++;
     end
     if (ends == line)
-      return frame_rec_beats();
+      return beats;
     return -1;
   endfunction
 
   // A framing fault in a rec line that no tap reads. The rec stream is held
-  // just ahead of the fault until every source beat is in, so every region
-  // record must leave before the aborted frame record.
-  task automatic unread_line_fault(string name, int fault, int line);
+  // just ahead of the fault until the source has sent its stripe, so every
+  // region record of that stripe and the ones before must leave before the
+  // aborted frame record, and no region of a later stripe can.
+  task automatic unread_line_fault(string name, int fault, int line, string label = "");
     int          index;
+    int          stripe;
+    int          src_end;
     int          regions;
     int          aborts_before;
     logic [31:0] status;
     logic [31:0] expected;
     string       what;
 
-    what = $sformatf("%s %s on rec, unread line %0d", name, fault_name(fault), line);
+    what       = $sformatf("%s %s on rec, unread line %0d", name, fault_name(fault), line);
+    case_label = label;
     load_case(name);
     program_case();
-    index = rec_line_start(line);
+    index = line_start(1'b1, line);
     if (index < 0 || index == frame_rec_beats())
       fail($sformatf("%s: the case has no such line", what));
     case (fault)
       FAULT_TLAST_EARLY: begin
-        index = index + (rec_line_start(line + 1) - index) / 2;
+        index = index + (line_start(1'b1, line + 1) - index) / 2;
         u_rec.set_flags(index, 1'b0, 1'b1);
       end
       FAULT_TLAST_LATE: begin
-        index = rec_line_start(line + 1) - 1;
+        index = line_start(1'b1, line + 1) - 1;
         u_rec.set_flags(index, 1'b0, 1'b0);
         u_rec.set_flags(index + 1, 1'b0, 1'b1);
       end
@@ -505,14 +591,21 @@
       end
     endcase
 
-    regions       = frame_records() - 1;
+    // Stripe of the fault, and the region records of it and the stripes before
+    stripe  = line / int'((shadow[1] >> 16) & 32'h1FFF);
+    src_end = line_start(1'b0, (stripe + 1) * int'((shadow[0] >> 16) & 32'h1FFF));
+    regions = 0;
+    for (int record = 0; record < frame_records() - 1; record++)
+      if (int'(case_record[record][62:57]) < 8 * (stripe + 1))
+        regions++;
+
     aborts_before = aborts_seen;
     queue_frame(0);
     abort_allowed = 1'b1;
     stream(1, 10, 10);
     u_rec.limit = index;
     arm();
-    wait_taken(frame_src_beats(), index, what);
+    wait_taken(src_end, index, what);
     repeat (LATENCY_MAX + 40) @(posedge core_clk);
     if (aborts_seen != aborts_before)
       fail($sformatf("%s: frame aborted before the faulty beat was sent", what));
@@ -536,6 +629,9 @@
       fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h (SYNC_DISCARD aside)", what, status, expected));
     clear_status(STATUS_STICKY, what);
     $display("%s: aborted after %0d region records, STATUS 0x%08h", what, abort_after, status);
+    if (label != "")
+      case_passed($sformatf("%s (stripe %0d), aborted after %0d region records",
+                            what, stripe, abort_after));
   endtask
 
   task automatic abort_while_busy(string name);
@@ -596,6 +692,15 @@
     unread_line_fault("tall", FAULT_TLAST_EARLY, 4 * 12 + 11);
     run_case("small", 0, 10, 10);
 
+    // The same in stripes that later stripes follow (tall reads lines 0 to 9
+    // of 12, surplus8 0 to 5 of 16, surplus6 0 to 7 of 22 in each stripe)
+    unread_line_fault("tall", FAULT_TLAST_EARLY, 1 * 12 + 10, "tall_stripe1");
+    run_case("small", 0, 10, 10);
+    unread_line_fault("surplus8", FAULT_TLAST_LATE, 3 * 16 + 15, "surplus8_stripe3");
+    run_case("small", 0, 10, 10);
+    unread_line_fault("surplus6", FAULT_TUSER, 0 * 22 + 8, "surplus6_stripe0");
+    run_case("surplus6", 0, 10, 10);
+
     // CTRL.ABORT while busy
     abort_while_busy("small");
     run_case("small", 0, 10, 10);
@@ -708,8 +813,8 @@
 
     // Both ports are used in the first cycle after release
     @(negedge core_clk);
-    u_src.load({"tests/cases/", case_name, "/src.hex"}, case_src_beats);
-    u_rec.load({"tests/cases/", case_name, "/rec.hex"}, case_rec_beats);
+    u_src.load({`PQE_CASE_ROOT, case_name, "/src.hex"}, case_src_beats);
+    u_rec.load({`PQE_CASE_ROOT, case_name, "/rec.hex"}, case_rec_beats);
     u_src.start_allowed = 1'b0;
     u_rec.start_allowed = 1'b0;
     stream(1, 0, 0);
