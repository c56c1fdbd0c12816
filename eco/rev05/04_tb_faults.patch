--- a/tb/dcr_tb.sv
+++ b/tb/dcr_tb.sv
@@ -144,6 +144,7 @@
   reg          delivered [0:1023];
   logic [31:0] seen_start [0:1023];
   reg          seen_valid [0:1023];
+  logic [63:0] seen_beats [0:4095];
   integer      figure_max = 0;
   integer      figure_count = 0;
   integer      last_rate_switch_edge = -1;
@@ -168,6 +169,7 @@
   integer      lock_state_m = 0;
   integer      lock_state_r = 0;
   logic [31:0] hist_words [0:511];
+  real         pready_rise = 0.0;
 
   // COUNTER STATE
   // A read of OVERRUNS or DROPS clears the counts that it returns, so the
@@ -509,6 +511,8 @@
     delivered[seq % 1024] = 1'b1;
     seen_start[records_seen] = start_m;
     seen_valid[records_seen] = beat[0][16];
+    for (b = 0; b < 4; b = b + 1)
+      seen_beats[4 * records_seen + b] = beat[b];
     records_seen = records_seen + 1;
     last_seq = seq;
   endtask
@@ -2163,6 +2167,363 @@
     run_case("overload", 1'b0, 1'b0);
   endtask
 
+  // READ_RESET
+  // Reads met by smp_rst_n at 1 ns steps from the start of their setup
+  // phase. PCLK and SMPCLK meet in the same phase again every 100 ns, so
+  // each delay is tried from the PCLK fall in each of the five phases. The
+  // delays sit 0.25 ns off whole nanoseconds to keep the reset off every
+  // clock edge.
+  localparam real         SWEEP_OFFSET    = 0.25;
+  localparam real         SWEEP_STEP      = 1.0;
+  localparam integer      SWEEP_STEPS     = 251;
+  localparam integer      CLOCK_PHASES    = 5;
+  localparam logic [31:0] SWEEP_THRESHOLD = 32'd777;
+  localparam logic [31:0] SWEEP_PERIOD    = 32'd12345;
+
+  always @(posedge pready)
+    pready_rise = $realtime;
+
+  task automatic wait_pclk_phase(input integer phase);
+    @(negedge pclk);
+    while ($rtoi(($realtime - PCLK_PHASE) / PCLK_PERIOD) % CLOCK_PHASES != phase)
+      @(negedge pclk);
+  endtask
+
+  // Accesses are refused at once until the DSPCLK reset is out.
+  task automatic wait_smp_answers();
+    logic [31:0] rdata;
+    bit err;
+    integer cycles;
+    integer refused;
+    apb_acquire();
+    refused = 0;
+    forever begin
+      apb_transfer(1'b0, ADDR_ID, 32'h0, rdata, err, cycles);
+      if (!err)
+        break;
+      refused = refused + 1;
+      if (refused > 16)
+        fail("APB still refused 16 accesses after smp_rst_n release");
+      @(negedge pclk);
+    end
+    if (rdata !== ID_VALUE)
+      fail($sformatf("first read after smp_rst_n release gave ID 0x%08h", rdata));
+    apb_release();
+  endtask
+
+  task automatic read_meets_reset(input logic [11:0] addr, input logic [31:0] value, input real delay,
+                                  inout integer refused, inout integer answered, inout integer early);
+    real start;
+    logic [31:0] rdata;
+    bit err;
+    integer cycles;
+    rdata = 32'h0;
+    err = 1'b0;
+    psel = 1'b1;
+    penable = 1'b0;
+    pwrite = 1'b0;
+    paddr = addr;
+    pwdata = 32'h0;
+    start = $realtime;
+    pready_rise = -1.0;
+    fork
+      begin
+        #(delay);
+        smp_rst_n = 1'b0;
+      end
+      begin
+        @(negedge pclk);
+        penable = 1'b1;
+        cycles = 0;
+        forever begin
+          #0.1;
+          cycles = cycles + 1;
+          if (pready === 1'b1)
+            break;
+          if (cycles >= APB_TIMEOUT)
+            fail($sformatf("read of 0x%03h met by smp_rst_n %0.2f ns into it did not end", addr, delay));
+          @(negedge pclk);
+        end
+        rdata = prdata;
+        err = pslverr;
+        @(negedge pclk);
+        psel = 1'b0;
+        penable = 1'b0;
+      end
+    join
+    if (pready_rise < start)
+      fail($sformatf("read of 0x%03h ended with no rise of pready", addr));
+
+    if (start + delay < pready_rise) begin
+      if (err && rdata !== 32'h0)
+        fail($sformatf("read of 0x%03h met by smp_rst_n %0.2f ns into it ended with pslverr and prdata 0x%08h",
+                       addr, delay, rdata));
+      if (!err && rdata !== value)
+        fail($sformatf("read of 0x%03h met by smp_rst_n %0.2f ns into it ended with pslverr low and prdata 0x%08h, the register held 0x%08h",
+                       addr, delay, rdata, value));
+      if (err)
+        refused = refused + 1;
+      else
+        answered = answered + 1;
+    end else begin
+      if (err || rdata !== value)
+        fail($sformatf("read of 0x%03h that ended before smp_rst_n gave 0x%08h with pslverr %0d, the register held 0x%08h",
+                       addr, rdata, err, value));
+      early = early + 1;
+    end
+  endtask
+
+  task automatic read_reset_sweep(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] reset_value,
+                                  input string name);
+    integer step;
+    integer refused;
+    integer answered;
+    integer early;
+    real delay;
+    refused = 0;
+    answered = 0;
+    early = 0;
+    for (step = 0; step < SWEEP_STEPS * CLOCK_PHASES; step = step + 1) begin
+      delay = SWEEP_OFFSET + SWEEP_STEP * (step / CLOCK_PHASES);
+      reg_write(ADDR_THRESHOLD, SWEEP_THRESHOLD);
+      reg_write(ADDR_PERIOD, SWEEP_PERIOD);
+      reg_expect(addr, value);
+
+      apb_lock = 1'b1;
+      wait_pclk_phase(step % CLOCK_PHASES);
+      read_meets_reset(addr, value, delay, refused, answered, early);
+      apb_lock = 1'b0;
+
+      wait_smp(4);
+      smp_rst_n = 1'b1;
+      wait_smp_answers();
+      reg_expect(addr, reset_value);
+    end
+    $display("NOTE %s reads met by smp_rst_n from %0.2f to %0.2f ns: %0d ended with pslverr, %0d with the value held, %0d ended before the reset",
+             name, SWEEP_OFFSET, delay, refused, answered, early);
+    if (refused == 0)
+      fail($sformatf("no read of %s met by smp_rst_n ended with pslverr, so the sweep missed the request", name));
+    if (answered == 0)
+      fail($sformatf("no read of %s met by smp_rst_n ended with its value, so the sweep missed the answer", name));
+  endtask
+
+  task automatic read_reset_run();
+    if (smp_period != 12.5 || PCLK_PERIOD != 20.0)
+      fail($sformatf("read_reset runs with SMPCLK 12.5 ns and PCLK 20 ns, not %0.3f and %0.1f", smp_period, PCLK_PERIOD));
+    watchdog_edge = smp_edge + 4000000;
+    reset_both();
+    read_reset_sweep(ADDR_THRESHOLD, SWEEP_THRESHOLD, RESET_THRESHOLD, "THRESHOLD");
+    read_reset_sweep(ADDR_PERIOD, SWEEP_PERIOD, RESET_PERIOD, "PERIOD");
+  endtask
+
+  // TRUE DELAY
+  // Limits of the reference model's self-check: record T and T_env against
+  // the true delay.
+  localparam real    DELAY_LIMIT    = 0.05;
+  localparam integer ENVELOPE_LIMIT = 6;
+
+  // The generator delays the measurement template by a fraction of a sample
+  // that the case files do not hold, so the figures are repeated here.
+  task automatic delay_fraction(input string name, output real fraction);
+    if (name == "offset7990")
+      fraction = 0.1111;
+    else if (name == "ref_lost")
+      fraction = 0.3125;
+    else if (name == "offset2000")
+      fraction = 0.8125;
+    else
+      fail($sformatf("no delay fraction for case %s", name));
+  endtask
+
+  function automatic integer nearest_burst(input bit reference, input integer word);
+    integer b;
+    integer best;
+    integer distance;
+    integer best_distance;
+    best = -1;
+    best_distance = 0;
+    for (b = 0; b < burst_count; b = b + 1)
+      if (bursts[b][32] == reference) begin
+        distance = integer'(bursts[b][31:0]) - word;
+        if (distance < 0)
+          distance = -distance;
+        if (best < 0 || distance < best_distance) begin
+          best = integer'(bursts[b][31:0]);
+          best_distance = distance;
+        end
+      end
+    return best;
+  endfunction
+
+  // The true delay is twice the word offset of the two bursts in the
+  // record's windows plus the fraction. The reference burst is the one
+  // nearest the measurement burst less half of T_env.
+  task automatic record_delay(input integer index, output real delay, output real truth, output integer envelope);
+    integer burst_m;
+    integer burst_r;
+    real fraction;
+    envelope = integer'($signed(seen_beats[4 * index + 1][63:32]));
+    delay_fraction(case_name, fraction);
+    burst_m = nearest_burst(1'b0, integer'(seen_beats[4 * index][63:32]));
+    burst_r = nearest_burst(1'b1, burst_m - envelope / 2);
+    truth = 2.0 * real'(burst_m - burst_r) + fraction;
+    delay = real'(longint'(seen_beats[4 * index + 2])) / 65536.0;
+  endtask
+
+  task automatic check_delay(input integer index, inout real worst);
+    integer envelope;
+    real truth;
+    real delay;
+    real error;
+    record_delay(index, delay, truth, envelope);
+    error = delay - truth;
+    if (error < 0.0)
+      error = -error;
+    if (error > DELAY_LIMIT)
+      fail($sformatf("record %0d (S_m %0d, status 0x%0h) is marked valid with T %0.5f, the true delay is %0.5f, %0.5f samples off",
+                     index, seen_start[index], seen_beats[4 * index][31:16], delay, truth, error));
+    if (envelope - $rtoi(truth) > ENVELOPE_LIMIT || $rtoi(truth) - envelope > ENVELOPE_LIMIT)
+      fail($sformatf("record %0d (S_m %0d) has T_env %0d, the true delay is %0.5f", index, seen_start[index], envelope, truth));
+    if (error > worst)
+      worst = error;
+  endtask
+
+  task automatic expect_case_record(input integer index, input string why);
+    integer b;
+    for (b = 0; b < 4; b = b + 1)
+      if (seen_beats[4 * index + b] !== expected[4 * index + b])
+        fail($sformatf("record %0d %s, so it is an average of one refresh, but beat %0d is 0x%016h, the case gives 0x%016h",
+                       index, why, b, seen_beats[4 * index + b], expected[4 * index + b]));
+  endtask
+
+  task automatic check_window_starts();
+    integer i;
+    if (records_seen != expected_count)
+      fail($sformatf("%0d records, the case has %0d windows", records_seen, expected_count));
+    for (i = 0; i < records_seen; i = i + 1)
+      if (seen_start[i] != expected[4 * i][63:32])
+        fail($sformatf("record %0d has S_m %0d, the case's window starts at %0d", i, seen_start[i], expected[4 * i][63:32]));
+  endtask
+
+  // AVG_VALIDITY
+  // A case of single refreshes run with longer averages. A refresh that is
+  // not valid ends its average, so the record after it, and record 0, must
+  // equal the case's record, and every valid record must give the delay.
+  task automatic average_case(input string name, input logic [31:0] average);
+    integer i;
+    integer valid_count;
+    integer averaged;
+    real worst;
+    load_case(name);
+    if (params[2] != 1)
+      fail($sformatf("case %s is not a case of single refreshes", name));
+    reset_both();
+    clear_results();
+    configure_case(1'b0);
+    reg_write(ADDR_AVG_LENGTH, average);
+    format_only = 1'b1;
+    start_words();
+    drain();
+    check_counters(1'b0);
+    check_window_starts();
+
+    valid_count = 0;
+    averaged = 0;
+    worst = 0.0;
+    for (i = 0; i < records_seen; i = i + 1) begin
+      if (seen_valid[i]) begin
+        check_delay(i, worst);
+        valid_count = valid_count + 1;
+        if (!seen_beats[4 * i][17])
+          averaged = averaged + 1;
+      end
+      if (i == 0)
+        expect_case_record(i, "is the first after reset");
+      else if (!seen_valid[i - 1])
+        expect_case_record(i, "follows an invalid record");
+    end
+    $display("NOTE case %s at AVG_LENGTH %0d: %0d valid records, %0d of them averages of more than one refresh, T at most %0.5f samples off",
+             name, average, valid_count, averaged, worst);
+    if (averaged == 0)
+      fail($sformatf("case %s at AVG_LENGTH %0d gave no valid record averaged over more than one refresh", name, average));
+  endtask
+
+  task automatic avg_validity_run();
+    average_case("offset7990", 32'd2);
+    if (seen_valid[0])
+      fail("record 0 of case offset7990 is marked valid, but its window closed before any reference window");
+    average_case("ref_lost", 32'd8);
+  endtask
+
+  // LINES_BETWEEN
+  // LINES is written halfway between the start of a reference pass and the
+  // start of the measurement pass paired with it, both taken from the case's
+  // window positions: a pass starts about one FFT after its window closes.
+  localparam integer FFT_CYCLES   = 5200;
+  localparam integer LINES_MARGIN = 500;    // words each side of the write
+
+  task automatic lines_between_run();
+    integer target [0:1];
+    logic [31:0] lines [0:1];
+    integer t;
+    integer i;
+    integer record;
+    integer start_m;
+    integer start_r;
+    integer word;
+    integer envelope;
+    real delay;
+    real truth;
+    real worst;
+    target[0] = 1;
+    lines[0] = 32'h0000_0080;               // first 128, step 0: the step alone changes
+    target[1] = 3;
+    lines[1] = 32'h0000_012C;               // first 300, step 0: the first line alone changes
+    load_case("offset2000");
+    if (expected_count < 5)
+      fail("case offset2000 lists fewer than five records");
+    reset_both();
+    clear_results();
+    configure_case(1'b0);
+    format_only = 1'b1;
+    start_words();
+
+    // writes
+    for (t = 0; t < 2; t = t + 1) begin
+      record = target[t];
+      start_m = integer'(expected[4 * record][63:32]);
+      start_r = start_m - integer'($signed(expected[4 * record + 1][63:32])) / 2;
+      if (start_m - start_r < 2 * LINES_MARGIN)
+        fail($sformatf("windows at %0d and %0d are too close to write LINES between their passes", start_r, start_m));
+      word = (start_m + start_r) / 2 + 1023 + FFT_CYCLES;
+      wait_word(32'(word));
+      reg_write(ADDR_LINES, lines[t]);
+      $display("NOTE LINES 0x%08h written at word %0d, reference pass from about word %0d, measurement pass from about word %0d",
+               lines[t], words_sent, start_r + 1023 + FFT_CYCLES, start_m + 1023 + FFT_CYCLES);
+    end
+    drain();
+    check_counters(1'b0);
+    check_window_starts();
+
+    expect_case_record(0, "comes before any LINES write");
+    for (t = 0; t < 2; t = t + 1) begin
+      record = target[t];
+      if (seen_valid[record]) begin
+        record_delay(record, delay, truth, envelope);
+        fail($sformatf("record %0d is marked valid, but LINES changed between its reference pass and its measurement pass (T %0.5f, pbar %0d, true delay %0.5f)",
+                       record, delay, $signed(seen_beats[4 * record + 3][63:32]), truth));
+      end
+      if (!seen_valid[record + 1] || !seen_beats[4 * (record + 1)][17])
+        fail($sformatf("record %0d after the LINES write has status 0x%0h, expected a valid first refresh",
+                       record + 1, seen_beats[4 * (record + 1)][31:16]));
+    end
+    worst = 0.0;
+    for (i = 0; i < records_seen; i = i + 1)
+      if (seen_valid[i])
+        check_delay(i, worst);
+    $display("NOTE records of the LINES writes marked invalid, valid records at most %0.5f samples off", worst);
+  endtask
+
   // MAIN
   initial begin : main
     integer i;
@@ -2178,15 +2539,26 @@
     #1;
     $display("TEST %s, SMPCLK %0.3f ns, PCLK %0.1f ns", test_name, smp_period, PCLK_PERIOD);
 
-    if (test_name == "workload" || test_name == "offset0" || test_name == "offset2000" ||
-        test_name == "offset4000" || test_name == "offset7990")
+    // The sign-off takes twelve runs at most, so the runs of revision 0x05
+    // follow those of the same stimulus or reset.
+    if (test_name == "workload" || test_name == "offset0" || test_name == "offset4000")
+      run_case(test_name, 1'b0, 1'b0);
+    else if (test_name == "offset2000") begin
+      run_case(test_name, 1'b0, 1'b0);
+      lines_between_run();
+    end
+    else if (test_name == "offset7990") begin
       run_case(test_name, 1'b0, 1'b0);
+      avg_validity_run();
+    end
     else if (test_name == "half")
       half_run();
     else if (test_name == "overrun")
       overrun_run();
-    else if (test_name == "smp_reset")
+    else if (test_name == "smp_reset") begin
       smp_reset_run();
+      read_reset_run();
+    end
     else if (test_name == "p_reset")
       p_reset_run();
     else if (test_name == "backpressure")
@@ -2195,11 +2567,19 @@
       regs_run();
     else if (test_name == "lost_jitter")
       lost_jitter_run();
+    else if (test_name == "read_reset")
+      read_reset_run();
+    else if (test_name == "avg_validity")
+      avg_validity_run();
+    else if (test_name == "lines_between")
+      lines_between_run();
     else
       fail($sformatf("unknown test %s", test_name));
 
     if (figure_count > 0)
       $display("FIGURE refresh_dsp_cycles %0d", figure_max);
+    else if (test_name == "read_reset")
+      $display("NOTE refresh_dsp_cycles not measured, the run makes no record");
     else if (!backpressure)
       fail("no record was timed for refresh_dsp_cycles");
     else
