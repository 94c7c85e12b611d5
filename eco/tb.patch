--- a/tb/acq_model_pkg.sv
+++ b/tb/acq_model_pkg.sv
@@ -188,6 +188,8 @@
     int interval;
     int beats_taken;
     bit active;
+    bit dwell_done;
+    // STATUS.done, kept from one pass to the next
     bit done;
     bit [5:0] signs;
 
@@ -212,6 +214,7 @@
       interval = 0;
       beats_taken = 0;
       active = 1;
+      dwell_done = 0;
       done = 0;
       failure = "";
       for (int lane = 0; lane < LANES; lane++) begin
@@ -223,17 +226,30 @@
       end
     endfunction
 
+    // an abort leaves done as it is
     function void drop();
       active = 0;
+      dwell_done = 0;
+    endfunction
+
+    function void take_last_beat();
+      done = 1;
+    endfunction
+
+    function void reset_done();
       done = 0;
     endfunction
 
+    function bit [31:0] status(bit busy, bit accepting, bit reporting);
+      return {28'd0, done, reporting, accepting, busy};
+    endfunction
+
     function int total_beats();
       return cfg == null ? 0 : BEATS_PER_INTERVAL * cfg.intervals;
     endfunction
 
     function void accept(bit [255:0] data);
-      if (!active || done) begin
+      if (!active || dwell_done) begin
         return;
       end
       if (beat == 0) begin
@@ -254,7 +270,7 @@
           interval++;
           if (interval == cfg.intervals) begin
             merge();
-            done = 1;
+            dwell_done = 1;
           end
         end
       end
--- a/tb/e5acq_tb.sv
+++ b/tb/e5acq_tb.sv
@@ -154,6 +154,7 @@
   longint abort_fell_edge = -1;
   longint request_edge = 0;
   longint accept_edge = 0;
+  longint last_beat_edge = 0;
   bit sweep_error = 0;
   int passes_done = 0;
   int beats_checked = 0;
@@ -638,6 +639,7 @@
   function automatic void take_core_reset();
     shadow = new();
     rank = 0;
+    model.reset_done();
     if (state != ARMED) begin
       state = IDLE;
       model.drop();
@@ -666,10 +668,10 @@
       return -1;
     end
     case (state)
-      IDLE: return 0;
-      RUN: return 3;
-      TAIL: return 1;
-      REPORT: return 5;
+      IDLE: return int'(model.status(0, 0, 0));
+      RUN: return int'(model.status(1, 1, 0));
+      TAIL: return int'(model.status(1, 0, 0));
+      REPORT: return int'(model.status(1, 0, 1));
       default: return -1;
     endcase
   endfunction
@@ -779,7 +781,7 @@
         if (model.beats_taken == 1) begin
           first_beat_edge = edge_count;
         end
-        if (model.done) begin
+        if (model.dwell_done) begin
           real ratio = real'(model.beats_taken) / real'(edge_count - first_beat_edge + 1);
           if (ratio < min_beats_per_cycle) begin
             min_beats_per_cycle = ratio;
@@ -804,7 +806,9 @@
       rank++;
       if (rank == LIST_DEPTH) begin
         last_report = expected_report;
+        last_beat_edge = edge_count;
         passes_done++;
+        model.take_last_beat();
         state = IDLE;
       end
     end
@@ -1081,7 +1085,7 @@
     end
   endtask
 
-  task automatic read_register(bit [11:0] address, int force_error = -1);
+  task automatic read_register(bit [11:0] address, int force_error = -1, string what = "", bit at_once = 0);
     logic [31:0] data;
     logic error;
     bit dropped;
@@ -1096,9 +1100,13 @@
       expect_data = '0;
       known = 1;
     end
-    apb_access(0, address, '0, 0, data, error, dropped);
+    apb_access(0, address, '0, at_once, data, error, dropped);
+    if (what != "") begin
+      what = {", ", what};
+    end
     if (error !== expect_error) begin
-      fail($sformatf("read %03h in state %s: pslverr %b, expected %b", address, state.name(), error, expect_error));
+      fail($sformatf("read %03h in state %s: pslverr %b, expected %b%s", address, state.name(), error, expect_error,
+                     what));
     end else if (!error && address[11:2] == ADDR_STATUS[11:2]) begin
       bit [31:0] other_data;
       bit planned_fits = status_at(response_core_edge, expect_data) && data === expect_data;
@@ -1109,10 +1117,11 @@
         take_known();
       end
       if (!status_at(response_core_edge, expect_data)) begin
-        fail($sformatf("STATUS taken at clk edge %0d, where the testbench has no exact value (state %s)",
-                       response_core_edge, state.name()));
+        fail($sformatf("STATUS taken at clk edge %0d, where the testbench has no exact value (state %s)%s",
+                       response_core_edge, state.name(), what));
       end else if (data !== expect_data) begin
-        fail($sformatf("STATUS taken at clk edge %0d: %08h, expected %08h", response_core_edge, data, expect_data));
+        fail($sformatf("STATUS taken at clk edge %0d: %08h, expected %08h%s", response_core_edge, data, expect_data,
+                       what));
       end
     end else if (known && data !== expect_data) begin
       fail($sformatf("read %03h in state %s: %08h, expected %08h", address, state.name(), data, expect_data));
@@ -1437,6 +1446,11 @@
       ready_percent = 100;
       if (step % 2 == 0 || step == 5) begin
         restart_after_reset(after);
+      end else if (step == 3) begin
+        stream_from_rise(after);
+        wait_setup_edge();
+        read_register(ADDR_STATUS, -1, "first read after a core reset in the dwell", 1);
+        read_register(ADDR_CONFIG);
       end else begin
         stream_from_rise(after);
         wait_setup_edge();
@@ -1447,6 +1461,7 @@
       end
     end
     wait_idle(6000, "pass after a core reset");
+    read_register(ADDR_STATUS, -1, "after a full report");
 
     // apb answers during a long core reset
     @(negedge clk);
@@ -1459,8 +1474,8 @@
     repeat (3) @(posedge pclk);
     drive_reset(CORE, 1);
     repeat (3) @(posedge pclk);
+    read_register(ADDR_STATUS, -1, "first read after a core reset of an idle engine with done set");
     read_register(ADDR_CONFIG);
-    read_register(ADDR_STATUS);
 
     sweep_release();
     sweep_release_edge();
@@ -1825,6 +1840,16 @@
     read_register(ADDR_STATUS);
     wait_idle(10000, "pass across APB resets");
 
+    // done stays set through an APB reset, read in the first transfer after it
+    read_register(ADDR_STATUS, -1, "after a full report");
+    @(posedge pclk);
+    #5.0;
+    drive_reset(APB, 0);
+    repeat (3) @(posedge pclk);
+    #5.0;
+    drive_reset(APB, 1);
+    read_register(ADDR_STATUS, -1, "first read after an APB reset with done set", 1);
+
     // a configuration write cut by the APB reset may land or not
     for (int step = 0; step < 3; step++) begin
       bit [31:0] old_value = shadow.config_word();
@@ -1984,6 +2009,10 @@
     read_register(ADDR_STATUS);
     hold_report = 0;
     wait_idle(2000, "held report");
+    read_register(ADDR_STATUS, -1, "after a full report");
+    write_register(ADDR_CTRL, 32'h2);
+    write_register(ADDR_CTRL, 32'h3);
+    read_register(ADDR_STATUS, -1, "after aborts while idle with done set");
     read_all_registers();
 
     // abort with the stream paused at beat 57 of block 7 of interval 1
@@ -1997,7 +2026,7 @@
     abort_pass(32'h2, "cor_ready after an abort in the dwell");
     $display("PLAN refused reference: setup %0d abort %0d", setup_count(issue_index(request_time)),
              core_take_edge(edge_time(APB, issue_index(request_time))) + 1);
-    read_register(ADDR_STATUS);
+    read_register(ADDR_STATUS, -1, "after an abort in the dwell");
     repeat (30) @(negedge clk);
 
     cfg = satellite_config(4, 19, 2, 4, 2, seed + 2);
@@ -2011,7 +2040,7 @@
     start_pass(source);
     wait_beats(BEATS + 20);
     abort_pass(32'h3);
-    read_register(ADDR_STATUS);
+    read_register(ADDR_STATUS, -1, "after an abort with a start in the dwell");
     repeat (30) @(negedge clk);
 
     // abort at edge n+6 after the dwell's last beat, with the last block still in the pipeline
@@ -2054,7 +2083,7 @@
       if (cor_ready || state != IDLE) begin
         fail($sformatf("abort at n+6: cor_ready %b, state %s after it", cor_ready, state.name()));
       end
-      read_register(ADDR_STATUS);
+      read_register(ADDR_STATUS, -1, "after the abort at n+6");
       repeat (30) @(negedge clk);
     end
 
@@ -2108,7 +2137,7 @@
     repeat (3) @(negedge clk);
     abort_pass();
     hold_report = 0;
-    read_register(ADDR_STATUS);
+    read_register(ADDR_STATUS, -1, "after an abort in the report");
     write_register(ADDR_CTRL, 32'h2);
     repeat (40) @(negedge clk);
 
@@ -2286,15 +2315,20 @@
   // STATUS read at the edges around the dwell's end where it changes: the last beat (n) and the edge after, the
   // last edge of the drain and the first of the report, the last report beat taken and the edge after
   localparam int STATUS_OFFSETS[6] = '{0, 1, 15, 16, 23, 24};
-  localparam bit [31:0] STATUS_VALUES[6] = '{32'h3, 32'h1, 32'h1, 32'h5, 32'h5, 32'h0};
+  localparam bit [31:0] STATUS_VALUES[6] = '{32'h3, 32'h1, 32'h1, 32'h5, 32'h5, 32'h8};
+
+  // a start taken at the edge of the last report beat, the core entering reset at that edge, and at n+19 in
+  // mid-report
+  localparam int MEETING_OFFSETS[3] = '{23, 23, 19};
 
   task automatic test_tail();
     acq_config cfg = satellite_config(33, 7, 3, 4, 2, seed);
     acq_stimulus source = new(cfg, seed, 15);
-    set_watchdog(60000);
+    set_watchdog(90000);
     source.add_signal(500, 50, 20);
     source.add_signal(511, -45, 25, 1, 1);
     run_pass(cfg, source);
+    read_register(ADDR_STATUS, -1, "after a full report");
     if (report_complete("tail") && (!report_holds(500) || !report_holds(511))) begin
       fail("bins 500 and 511 missing from the report");
     end
@@ -2345,7 +2379,7 @@
         begin
           repeat (3) @(posedge pclk);
           #1.0;
-          read_register(ADDR_STATUS);
+          read_register(ADDR_STATUS, -1, $sformatf("read at n+%0d", STATUS_OFFSETS[step]));
         end
         release_beats(last_at - 15, 16);
       join
@@ -2365,6 +2399,62 @@
       step++;
       attempt = -1;
     end
+
+    // the same hold, with the start's request or the core's entry into reset at n + offset
+    foreach (MEETING_OFFSETS[step]) begin
+      int total = BEATS_PER_INTERVAL * cfg.intervals;
+      int reports = passes_done;
+      bit whole = MEETING_OFFSETS[step] == 23;
+      longint event_at;
+      longint last_at;
+      string what = "core reset";
+      if (step == 0) begin
+        what = "start";
+      end
+      what = $sformatf("%s at n+%0d", what, MEETING_OFFSETS[step]);
+      program_config(cfg);
+      source = new(cfg, seed + 10 + step, 20);
+      add_random_signals(source, 3, 20, 40);
+      start_pass(source, total - 16);
+      wait_beats(total - 16);
+      @(posedge pclk);
+      repeat (clear_issue_skip($realtime + 5.0 * PCLK_PERIOD)) @(posedge pclk);
+      #1.0;
+      event_at = core_take_edge($realtime - 1.0 + 5.0 * PCLK_PERIOD);
+      if (step == 0 && window_take(event_at, other_take_edge($realtime - 1.0 + 5.0 * PCLK_PERIOD)) >= 0) begin
+        event_at = window_take(event_at, other_take_edge($realtime - 1.0 + 5.0 * PCLK_PERIOD));
+      end
+      last_at = event_at - MEETING_OFFSETS[step];
+      fork
+        begin
+          if (step == 0) begin
+            repeat (3) @(posedge pclk);
+            #1.0;
+            write_register(ADDR_CTRL, 32'h1, 1);
+          end else begin
+            // rst_n falls in mid-cycle, so the entry is the second edge after it
+            #(edge_time(CORE, event_at - 3) + 0.5 * period_ns - $realtime);
+            drive_reset(CORE, 0);
+            repeat (5) @(posedge clk);
+            #(0.5 * period_ns);
+            drive_reset(CORE, 1);
+          end
+        end
+        release_beats(last_at - 15, 16);
+      join
+      if (step == 0) begin
+        take_known();
+      end
+      if (accept_edge != last_at || (step == 0 ? response_core_edge : entry_edge[CORE] + 1) != event_at) begin
+        fail($sformatf("%s: last beat at edge %0d, planned %0d, request taken at %0d and entry at %0d, planned %0d",
+                       what, accept_edge, last_at, response_core_edge, entry_edge[CORE] + 1, event_at));
+      end
+      if (passes_done - reports != int'(whole) || (whole && last_beat_edge != event_at)) begin
+        fail($sformatf("%s: %0d whole reports, the last beat at edge %0d", what, passes_done - reports,
+                       last_beat_edge));
+      end
+      read_register(ADDR_STATUS, -1, {"first read after the ", what});
+    end
   endtask
 
   // back-to-back passes
@@ -2947,7 +3037,8 @@
 
     // abort at edge n + offset, n the edge at which the last beat is or would be accepted
     // the last 16 beats are held and let go together, so that they run up to n without a gap
-    for (int offset = -6; offset <= 22; offset++) begin
+    // At n+23 the abort meets the report's last beat, which is taken, so that report is whole.
+    for (int offset = -6; offset <= 23; offset++) begin
       longint issue;
       longint request_at;
       longint abort_at;
@@ -3003,6 +3094,7 @@
       foreach (problems[index]) begin
         fail(problems[index]);
       end
+      read_register(ADDR_STATUS, -1, {"after ", where});
       weak_pass(cfg, offset + 10, where);
     end
   endtask
@@ -3011,6 +3103,7 @@
   function automatic void abort_last_check(string where, int offset, longint abort_at, longint last_at,
                                            int last_beats, int report_beats, output string problems[$]);
     int expected_beats = offset < 16 ? 0 : offset - 15;
+    bit whole = offset == 23;
     if (offset < 0 && (ready_fell_edge != abort_at + 1 || accept_edge != abort_at)) begin
       problems.push_back($sformatf("%s: cor_ready low from edge %0d and last beat at %0d, expected %0d and %0d",
                                    where, ready_fell_edge, accept_edge, abort_at + 1, abort_at));
@@ -3018,9 +3111,14 @@
     if (offset >= 0 && accept_edge != last_at) begin
       problems.push_back($sformatf("%s: last beat at edge %0d, planned %0d", where, accept_edge, last_at));
     end
-    if (last_beats_taken != last_beats || report_beats_checked - report_beats != expected_beats) begin
-      problems.push_back($sformatf("%s: %0d report beats came out, expected %0d without the last", where,
-                                   report_beats_checked - report_beats, expected_beats));
+    if (last_beats_taken - last_beats != int'(whole) || report_beats_checked - report_beats != expected_beats) begin
+      problems.push_back($sformatf("%s: %0d report beats came out and the last %0d times, expected %0d and %0d",
+                                   where, report_beats_checked - report_beats, last_beats_taken - last_beats,
+                                   expected_beats, whole));
+    end
+    if (whole && last_beat_edge != abort_at) begin
+      problems.push_back($sformatf("%s: last report beat taken at edge %0d, the abort executes at %0d", where,
+                                   last_beat_edge, abort_at));
     end
   endfunction
 
