--- a/tb/dcr_tb.sv
+++ b/tb/dcr_tb.sv
@@ -106,6 +106,7 @@
   string       case_name = "";
   string       test_name = "";
   real         smp_period = 12.5;
+  reg          stimulus_only = 1'b0;      // the case lists no records and no history
 
   // SMPCLK SIDE STATE
   integer      smp_edge = 0;                // number of the coming SMPCLK rise
@@ -250,8 +251,9 @@
     require_lines({dir, "/template_r.hex"}, 1024);
     require_lines({dir, "/bursts.hex"}, -1);
     require_lines({dir, "/twiddle.hex"}, 512);
-    require_lines({dir, "/records.hex"}, -1);
-    require_lines({dir, "/history.hex"}, 512);
+    require_lines({dir, "/records.hex"}, stimulus_only ? 1 : -1);
+    if (!stimulus_only)
+      require_lines({dir, "/history.hex"}, 512);
 
     // Fill with values that a valid file never holds, so a short file shows.
     for (i = 0; i < 16; i = i + 1)
@@ -273,7 +275,8 @@
     $readmemh({dir, "/bursts.hex"}, bursts);
     $readmemh({dir, "/twiddle.hex"}, twiddle);
     $readmemh({dir, "/records.hex"}, expected);
-    $readmemh({dir, "/history.hex"}, history);
+    if (!stimulus_only)
+      $readmemh({dir, "/history.hex"}, history);
 
     // params
     for (i = 9; i < 16; i = i + 1)
@@ -316,8 +319,10 @@
       fail("records.hex has no end line");
     if (expected_count != params[8])
       fail($sformatf("records.hex holds %0d records, params.hex says %0d", expected_count, params[8]));
-    if (expected_count == 0)
+    if (expected_count == 0 && !stimulus_only)
       fail("case expects no record, so nothing can be compared");
+    if (expected_count != 0 && stimulus_only)
+      fail($sformatf("case %s lists records, but it was loaded as a stimulus-only case", name));
 
     $display("CASE %s: PERIOD %0d, LINES 0x%08h, AVG_LENGTH %0d, THRESHOLD %0d, half_rate %0d, %0d words, %0d bursts, %0d records",
              name, params[0], params[1], params[2], params[3], params[4], params[7], burst_count, expected_count);
@@ -2331,6 +2336,8 @@
       fraction = 0.3125;
     else if (name == "offset2000")
       fraction = 0.8125;
+    else if (name == "skip_pairing")
+      fraction = -0.222;
     else
       fail($sformatf("no delay fraction for case %s", name));
   endtask
@@ -2524,6 +2531,366 @@
     $display("NOTE records of the LINES writes marked invalid, valid records at most %0.5f samples off", worst);
   endtask
 
+  // SKIP_PAIRING
+  // Windows of the skip_pairing case fall due 5,906 words after their
+  // channel's close, where the banks may still be busy, so some reference
+  // windows are skipped and measurement windows pair with reference bursts
+  // one or two periods back. The model cannot tell which windows are
+  // skipped, so every valid record is judged against the true delay to the
+  // reference burst that its T_env names, and a record that pairs a
+  // different number of periods back from the valid record before it must
+  // start a new average.
+  localparam real PAIRING_LIMIT = 0.02;
+
+  task automatic skip_pairing_run();
+    logic [31:0] overruns;
+    integer i;
+    integer envelope;
+    integer back [0:1023];
+    integer depth_low;
+    integer depth_high;
+    integer valid_count;
+    real delay;
+    real truth;
+    real error;
+    real worst;
+    stimulus_only = 1'b1;
+    load_case("skip_pairing");
+    stimulus_only = 1'b0;
+    reset_both();
+    clear_results();
+    configure_case(1'b0);
+    format_only = 1'b1;
+    start_words();
+    drain();
+
+    take_overruns(overruns);
+    reg_expect(ADDR_DROPS, 32'h0);
+    reg_expect(ADDR_RECORDS, 32'(records_seen));
+    $display("NOTE case skip_pairing: %0d records, OVERRUNS 0x%08h", records_seen, overruns);
+    if (records_seen < 12)
+      fail($sformatf("case skip_pairing gave %0d records, at least 12 expected", records_seen));
+    if (overruns_r_taken == 0)
+      fail("case skip_pairing skipped no reference window");
+
+    valid_count = 0;
+    depth_low = -1;
+    depth_high = -1;
+    worst = 0.0;
+    for (i = 0; i < records_seen; i = i + 1) begin
+      back[i] = -1;
+      if (seen_valid[i]) begin
+        record_delay(i, delay, truth, envelope);
+        back[i] = $rtoi(truth / (2.0 * real'(params[0])) + 0.5);
+        error = delay - truth;
+        if (error < 0.0)
+          error = -error;
+        $display("NOTE record %0d S_m %0d status 0x%0h T_env %0d T %0.5f, true delay %0.5f to the reference burst %0d periods back",
+                 i, seen_start[i], seen_beats[4 * i][31:16], envelope, delay, truth, back[i]);
+        if (error > PAIRING_LIMIT)
+          fail($sformatf("record %0d (S_m %0d, status 0x%0h) is marked valid with T %0.5f, the true delay to the reference burst %0d periods back that its T_env %0d names is %0.5f, %0.5f samples off",
+                         i, seen_start[i], seen_beats[4 * i][31:16], delay, back[i], envelope, truth, error));
+        if (envelope - $rtoi(truth) > ENVELOPE_LIMIT || $rtoi(truth) - envelope > ENVELOPE_LIMIT)
+          fail($sformatf("record %0d (S_m %0d) has T_env %0d, the true delay is %0.5f", i, seen_start[i], envelope, truth));
+        if (i > 0 && back[i - 1] >= 0 && back[i] != back[i - 1] && !seen_beats[4 * i][17])
+          fail($sformatf("record %0d pairs with the reference burst %0d periods back and record %0d with the one %0d periods back, but record %0d continues the average",
+                         i, back[i], i - 1, back[i - 1], i));
+        if (depth_low < 0 || back[i] < depth_low)
+          depth_low = back[i];
+        if (back[i] > depth_high)
+          depth_high = back[i];
+        if (error > worst)
+          worst = error;
+        valid_count = valid_count + 1;
+      end
+    end
+    $display("NOTE case skip_pairing: %0d valid records pair %0d to %0d periods back, T at most %0.5f samples off",
+             valid_count, depth_low, depth_high, worst);
+    if (valid_count == 0)
+      fail("case skip_pairing gave no valid record");
+    if (depth_low == depth_high)
+      fail("no two valid records of case skip_pairing pair with reference bursts a different number of periods back");
+  endtask
+
+  // RESTART_PAIRING
+  // Case offset7990 with a restart written right after a record, while no
+  // window is open. Its measurement burst comes 10 words ahead of the
+  // reference burst, so after the new search the first measurement window
+  // closes before the first reference window, when the only reference
+  // result is from before the restart. A record whose measurement window
+  // opened after the restart must not be valid with such a result, nor
+  // continue an average that holds a record from before the restart.
+  task automatic restart_case(input string how, input logic [31:0] average, input integer after);
+    logic [31:0] restart_word;
+    integer i;
+    integer j;
+    integer b;
+    integer burst_r;
+    integer envelope;
+    integer recovered;
+    real delay;
+    real truth;
+    real worst;
+    load_case("offset7990");
+    if (expected_count <= after + 2)
+      fail($sformatf("case offset7990 lists too few records for a restart after %0d records", after));
+    reset_both();
+    clear_results();
+    configure_case(1'b0);
+    reg_write(ADDR_AVG_LENGTH, average);
+    format_only = 1'b1;
+    start_words();
+    wait_records(after);
+
+    // restart
+    restart_word = words_sent;
+    if (how == "CTRL.search")
+      reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_SEARCH);
+    else if (how == "CTRL.enable") begin
+      reg_write(ADDR_CTRL, 32'h0);
+      restart_word = words_sent;
+      reg_write(ADDR_CTRL, CTRL_ENABLE);
+    end else if (how == "PERIOD")
+      reg_write(ADDR_PERIOD, params[0]);
+    else
+      fail($sformatf("no restart by %s", how));
+    restart_issue_word = restart_word;
+    restart_done_word = restart_word;
+    restart_period = params[0];
+    post_restart_records = 0;
+    restart_watch = 1'b1;
+    $display("NOTE restart by %s at word %0d after %0d records, AVG_LENGTH %0d", how, restart_word, after, average);
+
+    // A write inside a window would leave it unclear which side of the
+    // restart the window belongs to, so the record must come early enough.
+    for (b = 0; b < burst_count; b = b + 1)
+      if (integer'(bursts[b][31:0]) <= integer'(restart_word) + 8 &&
+          integer'(restart_word) < integer'(bursts[b][31:0]) + 1024 + 8)
+        fail($sformatf("the restart at word %0d was written while the window of the burst at word %0d may be open",
+                       restart_word, bursts[b][31:0]));
+    drain();
+    reg_expect(ADDR_RECORDS, 32'(records_seen));
+
+    recovered = 0;
+    worst = 0.0;
+    for (i = 0; i < records_seen; i = i + 1)
+      if (seen_valid[i] && seen_start[i] >= restart_word) begin
+        if (!seen_beats[4 * i][17]) begin
+          j = i - 1;
+          while (j >= 0 && seen_start[j] >= restart_word && !seen_beats[4 * j][17])
+            j = j - 1;
+          if (j >= 0 && seen_start[j] < restart_word)
+            fail($sformatf("record %0d (S_m %0d, status 0x%0h) continues an average that holds record %0d (S_m %0d) from before the restart by %s at word %0d",
+                           i, seen_start[i], seen_beats[4 * i][31:16], j, seen_start[j], how, restart_word));
+        end
+        envelope = integer'($signed(seen_beats[4 * i + 1][63:32]));
+        burst_r = nearest_burst(1'b1, nearest_burst(1'b0, integer'(seen_start[i])) - envelope / 2);
+        if (burst_r < integer'(restart_word)) begin
+          record_delay(i, delay, truth, envelope);
+          fail($sformatf("record %0d (S_m %0d, status 0x%0h) is marked valid, but its T_env %0d names the reference burst at word %0d, before the restart by %s at word %0d (T %0.5f)",
+                         i, seen_start[i], seen_beats[4 * i][31:16], envelope, burst_r, how, restart_word, delay));
+        end
+        check_delay(i, worst);
+        recovered = recovered + 1;
+      end else if (seen_valid[i]) begin
+        check_delay(i, worst);
+      end
+    $display("NOTE restart by %s: %0d valid records after it, valid records at most %0.5f samples off", how, recovered, worst);
+    if (recovered == 0)
+      fail($sformatf("no valid record followed the restart by %s at word %0d", how, restart_word));
+  endtask
+
+  task automatic restart_pairing_run();
+    restart_case("CTRL.search", 32'd2, 3);    // after a whole average
+    restart_case("CTRL.enable", 32'd2, 2);    // with an average open
+    restart_case("PERIOD", 32'd4, 3);         // with an average of four open
+  endtask
+
+  // INVALID_ENDS_AVERAGE
+  // Case offset2000 at AVG_LENGTH 8 with THRESHOLD above every envelope
+  // while the third measurement window is open and the reference channel
+  // waits. That window alone closes unlocked, and the measurement channel
+  // searches and locks again two periods on, where it pairs with a reference
+  // burst 2,000 words ahead, as before. The refresh after the invalid one
+  // thus differs from the average before it only in following an invalid
+  // refresh, and must start a new average for that reason alone.
+  localparam logic [31:0] LONG_AVERAGE = 32'd8;
+
+  function automatic integer pairing_offset(input integer index);
+    integer envelope;
+    integer burst_m;
+    envelope = integer'($signed(seen_beats[4 * index + 1][63:32]));
+    burst_m = nearest_burst(1'b0, integer'(seen_start[index]));
+    return burst_m - nearest_burst(1'b1, burst_m - envelope / 2);
+  endfunction
+
+  task automatic invalid_ends_average_run();
+    integer target;
+    integer start_m;
+    integer raised;
+    integer restored;
+    integer b;
+    integer i;
+    integer bad;
+    integer first;
+    integer offset_before;
+    integer offset_after;
+    real worst;
+    target = 2;
+    load_case("offset2000");
+    if (expected_count < target + 3)
+      fail($sformatf("case offset2000 lists %0d records, %0d needed", expected_count, target + 3));
+    reset_both();
+    clear_results();
+    configure_case(1'b0);
+    reg_write(ADDR_AVG_LENGTH, LONG_AVERAGE);
+    format_only = 1'b1;
+    start_words();
+
+    // unlocked window
+    start_m = integer'(expected[4 * target][63:32]);
+    wait_word(32'(start_m + 300));
+    raised = words_sent;
+    reg_write(ADDR_THRESHOLD, 32'h7FFF);
+    if (words_sent + 8 >= start_m + 1024)
+      fail($sformatf("THRESHOLD was raised at words %0d to %0d, too late for the window at %0d", raised, words_sent, start_m));
+    wait_word(32'(start_m + 1024 + 300));
+    restored = words_sent;
+    reg_write(ADDR_THRESHOLD, params[3]);
+    $display("NOTE THRESHOLD 0x7FFF written at word %0d and %0d written back at word %0d, around the window at %0d",
+             raised, params[3], restored, start_m);
+
+    // Both writes must fall in the wait of the reference channel.
+    for (b = 0; b < burst_count; b = b + 1)
+      if (bursts[b][32] && integer'(bursts[b][31:0]) <= words_sent + 8 &&
+          raised < integer'(bursts[b][31:0]) + 1024 + 8)
+        fail($sformatf("THRESHOLD was above the envelope while the reference window of the burst at word %0d may have been open",
+                       bursts[b][31:0]));
+    drain();
+    reg_expect(ADDR_RECORDS, 32'(records_seen));
+    reg_expect(ADDR_DROPS, 32'h0);
+    reg_expect(ADDR_OVERRUNS, 32'h0);
+
+    // records around the unlocked window
+    bad = -1;
+    for (i = 0; i < records_seen; i = i + 1)
+      if (integer'(seen_start[i]) == start_m)
+        bad = i;
+    if (bad < 1 || bad + 1 >= records_seen)
+      fail($sformatf("no record before and after the one of the window at %0d (%0d records)", start_m, records_seen));
+    if (seen_valid[bad])
+      fail($sformatf("record %0d (S_m %0d) is marked valid, but THRESHOLD was above every envelope at its window's close", bad, start_m));
+    first = bad - 1;
+    while (first > 0 && !seen_beats[4 * first][17])
+      first = first - 1;
+    if (!seen_valid[first] || !seen_beats[4 * first][17])
+      fail($sformatf("record %0d, the first of the average that record %0d ends, is not a valid first refresh (status 0x%0h)",
+                     first, bad, seen_beats[4 * first][31:16]));
+    offset_before = pairing_offset(first);
+    offset_after = pairing_offset(bad + 1);
+    $display("NOTE record %0d (S_m %0d) invalid, record %0d (S_m %0d) status 0x%0h pairs %0d words apart, the average from record %0d %0d words apart",
+             bad, start_m, bad + 1, seen_start[bad + 1], seen_beats[4 * (bad + 1)][31:16], offset_after, first, offset_before);
+
+    if (!seen_beats[4 * (bad + 1)][17])
+      fail($sformatf("record %0d (S_m %0d, status 0x%0h) continues an average, but record %0d before it is invalid",
+                     bad + 1, seen_start[bad + 1], seen_beats[4 * (bad + 1)][31:16], bad));
+    if (!seen_valid[bad + 1])
+      fail($sformatf("record %0d (S_m %0d, status 0x%0h) after the invalid record is not valid, so nothing showed why it started an average",
+                     bad + 1, seen_start[bad + 1], seen_beats[4 * (bad + 1)][31:16]));
+    if (offset_after - offset_before > 511 || offset_before - offset_after > 512)
+      fail($sformatf("record %0d pairs %0d words apart and record %0d %0d words apart, so a new pairing alone starts the average",
+                     bad + 1, offset_after, first, offset_before));
+
+    worst = 0.0;
+    for (i = 0; i < records_seen; i = i + 1)
+      if (seen_valid[i])
+        check_delay(i, worst);
+    $display("NOTE invalid refresh ends its average, valid records at most %0.5f samples off", worst);
+  endtask
+
+  // DROP_IN_PASS
+  // Case offset7990 with CTRL.search written twice while the measurement
+  // pass of record 1 runs. The second write would drop the reference result
+  // that the pass and its fit still read, so the drop must wait until the
+  // fit is done. The pass starts one FFT after its window closes, at most
+  // FFT_CYCLES words at full rate, and runs with its fit for about 460
+  // more, while no window is open. Writes that came before the pass start
+  // would leave record 1 without a reference result, and writes after its
+  // fit would follow the record, so both misses fail below.
+  task automatic drop_in_pass_run();
+    integer target;
+    integer start_m;
+    integer started;
+    integer written;
+    integer i;
+    integer envelope;
+    integer burst_r;
+    integer recovered;
+    real delay;
+    real truth;
+    real worst;
+    target = 1;
+    load_case("offset7990");
+    if (expected_count < target + 4)
+      fail($sformatf("case offset7990 lists %0d records, %0d needed", expected_count, target + 4));
+    reset_both();
+    clear_results();
+    configure_case(1'b0);
+    format_only = 1'b1;
+    start_words();
+
+    // two restarts
+    start_m = integer'(expected[4 * target][63:32]);
+    if (params[4][0])
+      fail("case offset7990 runs at half rate, so words do not count DSP cycles");
+    wait_word(32'(start_m + 1024 + FFT_CYCLES));
+    started = words_sent;
+    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_SEARCH);
+    written = words_sent;
+    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_SEARCH);
+    if (records_seen != target)
+      fail($sformatf("%0d records had arrived when the second CTRL.search ended, the fit of record %0d should still run", records_seen, target));
+    restart_issue_word = written;
+    restart_done_word = written;
+    restart_period = params[0];
+    post_restart_records = 0;
+    restart_watch = 1'b1;
+    $display("NOTE CTRL.search written at words %0d and %0d, after the measurement pass of the window at %0d started",
+             started, written, start_m);
+    drain();
+    reg_expect(ADDR_RECORDS, 32'(records_seen));
+    reg_expect(ADDR_DROPS, 32'h0);
+    reg_expect(ADDR_OVERRUNS, 32'h0);
+
+    // record of the running pass
+    if (records_seen <= target || integer'(seen_start[target]) != start_m)
+      fail($sformatf("no record %0d of the window at %0d", target, start_m));
+    if (!seen_valid[target])
+      fail($sformatf("record %0d (S_m %0d, status 0x%0h) of the pass that ran at the restarts is not valid",
+                     target, start_m, seen_beats[4 * target][31:16]));
+
+    // every valid record
+    recovered = 0;
+    worst = 0.0;
+    for (i = 0; i < records_seen; i = i + 1)
+      if (seen_valid[i]) begin
+        envelope = integer'($signed(seen_beats[4 * i + 1][63:32]));
+        burst_r = nearest_burst(1'b1, nearest_burst(1'b0, integer'(seen_start[i])) - envelope / 2);
+        if (seen_start[i] >= written && burst_r < written) begin
+          record_delay(i, delay, truth, envelope);
+          fail($sformatf("record %0d (S_m %0d, status 0x%0h) is marked valid, but its T_env %0d names the reference burst at word %0d, before the restarts at word %0d (T %0.5f, true delay %0.5f)",
+                         i, seen_start[i], seen_beats[4 * i][31:16], envelope, burst_r, written, delay, truth));
+        end
+        check_delay(i, worst);
+        if (seen_start[i] >= written)
+          recovered = recovered + 1;
+      end
+    $display("NOTE restarts in a measurement pass: %0d valid records after them, valid records at most %0.5f samples off", recovered, worst);
+    if (recovered == 0)
+      fail($sformatf("no valid record followed the restarts at word %0d", written));
+    expect_case_record(target, "comes from windows before the restarts");
+  endtask
+
   // MAIN
   initial begin : main
     integer i;
@@ -2546,15 +2913,20 @@
     else if (test_name == "offset2000") begin
       run_case(test_name, 1'b0, 1'b0);
       lines_between_run();
+      invalid_ends_average_run();
     end
     else if (test_name == "offset7990") begin
       run_case(test_name, 1'b0, 1'b0);
       avg_validity_run();
+      restart_pairing_run();
+      drop_in_pass_run();
     end
     else if (test_name == "half")
       half_run();
-    else if (test_name == "overrun")
+    else if (test_name == "overrun") begin
       overrun_run();
+      skip_pairing_run();
+    end
     else if (test_name == "smp_reset") begin
       smp_reset_run();
       read_reset_run();
@@ -2573,6 +2945,14 @@
       avg_validity_run();
     else if (test_name == "lines_between")
       lines_between_run();
+    else if (test_name == "skip_pairing")
+      skip_pairing_run();
+    else if (test_name == "restart_pairing")
+      restart_pairing_run();
+    else if (test_name == "invalid_ends_average")
+      invalid_ends_average_run();
+    else if (test_name == "drop_in_pass")
+      drop_in_pass_run();
     else
       fail($sformatf("unknown test %s", test_name));
 
