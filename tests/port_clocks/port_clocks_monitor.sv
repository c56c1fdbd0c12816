// Counts the clock edges at every SRAM port beside the testbench and checks them against the port enables.
module port_clock_check #(
  parameter string NAME = ""
) (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        enable,
  input  wire        scan_en,
  input  wire        port_clk
);

  longint unsigned cycles;        // functional cycles since reset release
  longint unsigned accesses;
  longint unsigned edges;
  longint unsigned shift_cycles;  // cycles with scan_en high since reset release
  longint unsigned shift_edges;
  longint unsigned errors;
  longint unsigned cycle_edges;
  bit              expected;
  bit              started;
  bit              released;

  // SUMMARY EDGES
  // Each edge is sorted by the signals at the edge itself rather than by the
  // flags of the clk process, because both processes wake in the same time
  // step. The enable and scan_en read here are those that decided the edge.
  always @(posedge port_clk) begin
    cycle_edges = cycle_edges + 1;
    if (released && (enable !== 1'bx) && (scan_en !== 1'bx)) begin
      if (scan_en === 1'b1)
        shift_edges = shift_edges + 1;
      else
        edges = edges + 1;
    end
  end

  // The gate's latch is open while the clock is low, so the enable and the
  // test enable just before a rising edge decide that edge. Each falling
  // edge closes the cycle before it.
  always @(posedge clk) begin
    expected = (enable === 1'b1) || (scan_en === 1'b1);
    started = (enable !== 1'bx) && (scan_en !== 1'bx);
    if (started && released) begin
      if (scan_en === 1'b1)
        shift_cycles = shift_cycles + 1;
      else begin
        cycles = cycles + 1;
        if (enable === 1'b1)
          accesses = accesses + 1;
      end
    end
  end

  // The summary starts with the first cycle after the domain's reset is
  // first released, and a later reset does not stop it. The flag is set on
  // a falling edge, so no rising edge races it.
  always @(negedge clk) begin
    if (started && cycle_edges != (expected ? 1 : 0)) begin
      errors = errors + 1;
      if (errors <= 5)
        $error("PORT CLOCKS %s: %0d edges in a cycle with enable %0b at %0t ps", NAME, cycle_edges, expected, $time);
    end
    cycle_edges = 0;
    if (reset_n === 1'b1)
      released = 1'b1;
  end

endmodule

module port_clocks_monitor;

  // PORTS
  port_clock_check #(.NAME("u_bank_m0 port 0")) u_bank_m0_p0 (
    .clk      (dcr_tb.dut.u_bank_m0.clk),
    .reset_n  (dcr_tb.dut.dsp_rst_sync_n),
    .enable   (dcr_tb.dut.u_bank_m0.p0_en),
    .scan_en  (dcr_tb.dut.u_bank_m0.test_enable),
    .port_clk (dcr_tb.dut.u_bank_m0.u_macro.clk0)
  );

  port_clock_check #(.NAME("u_bank_m0 port 1")) u_bank_m0_p1 (
    .clk      (dcr_tb.dut.u_bank_m0.clk),
    .reset_n  (dcr_tb.dut.dsp_rst_sync_n),
    .enable   (dcr_tb.dut.u_bank_m0.p1_en),
    .scan_en  (dcr_tb.dut.u_bank_m0.test_enable),
    .port_clk (dcr_tb.dut.u_bank_m0.u_macro.clk1)
  );

  port_clock_check #(.NAME("u_bank_m1 port 0")) u_bank_m1_p0 (
    .clk      (dcr_tb.dut.u_bank_m1.clk),
    .reset_n  (dcr_tb.dut.dsp_rst_sync_n),
    .enable   (dcr_tb.dut.u_bank_m1.p0_en),
    .scan_en  (dcr_tb.dut.u_bank_m1.test_enable),
    .port_clk (dcr_tb.dut.u_bank_m1.u_macro.clk0)
  );

  port_clock_check #(.NAME("u_bank_m1 port 1")) u_bank_m1_p1 (
    .clk      (dcr_tb.dut.u_bank_m1.clk),
    .reset_n  (dcr_tb.dut.dsp_rst_sync_n),
    .enable   (dcr_tb.dut.u_bank_m1.p1_en),
    .scan_en  (dcr_tb.dut.u_bank_m1.test_enable),
    .port_clk (dcr_tb.dut.u_bank_m1.u_macro.clk1)
  );

  port_clock_check #(.NAME("u_bank_r0 port 0")) u_bank_r0_p0 (
    .clk      (dcr_tb.dut.u_bank_r0.clk),
    .reset_n  (dcr_tb.dut.dsp_rst_sync_n),
    .enable   (dcr_tb.dut.u_bank_r0.p0_en),
    .scan_en  (dcr_tb.dut.u_bank_r0.test_enable),
    .port_clk (dcr_tb.dut.u_bank_r0.u_macro.clk0)
  );

  port_clock_check #(.NAME("u_bank_r0 port 1")) u_bank_r0_p1 (
    .clk      (dcr_tb.dut.u_bank_r0.clk),
    .reset_n  (dcr_tb.dut.dsp_rst_sync_n),
    .enable   (dcr_tb.dut.u_bank_r0.p1_en),
    .scan_en  (dcr_tb.dut.u_bank_r0.test_enable),
    .port_clk (dcr_tb.dut.u_bank_r0.u_macro.clk1)
  );

  port_clock_check #(.NAME("u_bank_r1 port 0")) u_bank_r1_p0 (
    .clk      (dcr_tb.dut.u_bank_r1.clk),
    .reset_n  (dcr_tb.dut.dsp_rst_sync_n),
    .enable   (dcr_tb.dut.u_bank_r1.p0_en),
    .scan_en  (dcr_tb.dut.u_bank_r1.test_enable),
    .port_clk (dcr_tb.dut.u_bank_r1.u_macro.clk0)
  );

  port_clock_check #(.NAME("u_bank_r1 port 1")) u_bank_r1_p1 (
    .clk      (dcr_tb.dut.u_bank_r1.clk),
    .reset_n  (dcr_tb.dut.dsp_rst_sync_n),
    .enable   (dcr_tb.dut.u_bank_r1.p1_en),
    .scan_en  (dcr_tb.dut.u_bank_r1.test_enable),
    .port_clk (dcr_tb.dut.u_bank_r1.u_macro.clk1)
  );

  port_clock_check #(.NAME("u_twiddle port 0")) u_twiddle_p0 (
    .clk      (dcr_tb.dut.u_twiddle.clk),
    .reset_n  (dcr_tb.dut.dsp_rst_sync_n),
    .enable   (dcr_tb.dut.u_twiddle.p0_en),
    .scan_en  (dcr_tb.dut.u_twiddle.test_enable),
    .port_clk (dcr_tb.dut.u_twiddle.u_macro.clk0)
  );

  port_clock_check #(.NAME("u_twiddle port 1")) u_twiddle_p1 (
    .clk      (dcr_tb.dut.u_twiddle.clk),
    .reset_n  (dcr_tb.dut.dsp_rst_sync_n),
    .enable   (dcr_tb.dut.u_twiddle.p1_en),
    .scan_en  (dcr_tb.dut.u_twiddle.test_enable),
    .port_clk (dcr_tb.dut.u_twiddle.u_macro.clk1)
  );

  port_clock_check #(.NAME("u_history port 0")) u_history_p0 (
    .clk      (dcr_tb.dut.u_history.clk),
    .reset_n  (dcr_tb.dut.dsp_rst_sync_n),
    .enable   (dcr_tb.dut.u_history.p0_en),
    .scan_en  (dcr_tb.dut.u_history.test_enable),
    .port_clk (dcr_tb.dut.u_history.u_macro.clk0)
  );

  port_clock_check #(.NAME("u_history port 1")) u_history_p1 (
    .clk      (dcr_tb.dut.u_history.clk),
    .reset_n  (dcr_tb.dut.dsp_rst_sync_n),
    .enable   (dcr_tb.dut.u_history.p1_en),
    .scan_en  (dcr_tb.dut.u_history.test_enable),
    .port_clk (dcr_tb.dut.u_history.u_macro.clk1)
  );

  port_clock_check #(.NAME("u_avg_re port 0")) u_avg_re_p0 (
    .clk      (dcr_tb.dut.u_avg_re.clk),
    .reset_n  (dcr_tb.dut.dsp_rst_sync_n),
    .enable   (dcr_tb.dut.u_avg_re.p0_en),
    .scan_en  (dcr_tb.dut.u_avg_re.test_enable),
    .port_clk (dcr_tb.dut.u_avg_re.u_macro.clk0)
  );

  port_clock_check #(.NAME("u_avg_re port 1")) u_avg_re_p1 (
    .clk      (dcr_tb.dut.u_avg_re.clk),
    .reset_n  (dcr_tb.dut.dsp_rst_sync_n),
    .enable   (dcr_tb.dut.u_avg_re.p1_en),
    .scan_en  (dcr_tb.dut.u_avg_re.test_enable),
    .port_clk (dcr_tb.dut.u_avg_re.u_macro.clk1)
  );

  port_clock_check #(.NAME("u_avg_im port 0")) u_avg_im_p0 (
    .clk      (dcr_tb.dut.u_avg_im.clk),
    .reset_n  (dcr_tb.dut.dsp_rst_sync_n),
    .enable   (dcr_tb.dut.u_avg_im.p0_en),
    .scan_en  (dcr_tb.dut.u_avg_im.test_enable),
    .port_clk (dcr_tb.dut.u_avg_im.u_macro.clk0)
  );

  port_clock_check #(.NAME("u_avg_im port 1")) u_avg_im_p1 (
    .clk      (dcr_tb.dut.u_avg_im.clk),
    .reset_n  (dcr_tb.dut.dsp_rst_sync_n),
    .enable   (dcr_tb.dut.u_avg_im.p1_en),
    .scan_en  (dcr_tb.dut.u_avg_im.test_enable),
    .port_clk (dcr_tb.dut.u_avg_im.u_macro.clk1)
  );

  // REPORT
  // Only the PASS line counts. A port fails on a wrong cycle, on no
  // functional cycle, or when its edges differ from its accesses or its shift
  // edges from its shift cycles.
  final begin
    longint unsigned errors;
    integer idle;
    integer unbalanced;
    errors = 0;
    idle = 0;
    unbalanced = 0;
    $display("PORT CLOCKS %s: cycles %0d accesses %0d edges %0d shift cycles %0d shift edges %0d", u_bank_m0_p0.NAME,
      u_bank_m0_p0.cycles, u_bank_m0_p0.accesses, u_bank_m0_p0.edges, u_bank_m0_p0.shift_cycles, u_bank_m0_p0.shift_edges);
    errors = errors + u_bank_m0_p0.errors;
    if (u_bank_m0_p0.cycles == 0)
      idle = idle + 1;
    if (u_bank_m0_p0.edges != u_bank_m0_p0.accesses || u_bank_m0_p0.shift_edges != u_bank_m0_p0.shift_cycles)
      unbalanced = unbalanced + 1;
    $display("PORT CLOCKS %s: cycles %0d accesses %0d edges %0d shift cycles %0d shift edges %0d", u_bank_m0_p1.NAME,
      u_bank_m0_p1.cycles, u_bank_m0_p1.accesses, u_bank_m0_p1.edges, u_bank_m0_p1.shift_cycles, u_bank_m0_p1.shift_edges);
    errors = errors + u_bank_m0_p1.errors;
    if (u_bank_m0_p1.cycles == 0)
      idle = idle + 1;
    if (u_bank_m0_p1.edges != u_bank_m0_p1.accesses || u_bank_m0_p1.shift_edges != u_bank_m0_p1.shift_cycles)
      unbalanced = unbalanced + 1;
    $display("PORT CLOCKS %s: cycles %0d accesses %0d edges %0d shift cycles %0d shift edges %0d", u_bank_m1_p0.NAME,
      u_bank_m1_p0.cycles, u_bank_m1_p0.accesses, u_bank_m1_p0.edges, u_bank_m1_p0.shift_cycles, u_bank_m1_p0.shift_edges);
    errors = errors + u_bank_m1_p0.errors;
    if (u_bank_m1_p0.cycles == 0)
      idle = idle + 1;
    if (u_bank_m1_p0.edges != u_bank_m1_p0.accesses || u_bank_m1_p0.shift_edges != u_bank_m1_p0.shift_cycles)
      unbalanced = unbalanced + 1;
    $display("PORT CLOCKS %s: cycles %0d accesses %0d edges %0d shift cycles %0d shift edges %0d", u_bank_m1_p1.NAME,
      u_bank_m1_p1.cycles, u_bank_m1_p1.accesses, u_bank_m1_p1.edges, u_bank_m1_p1.shift_cycles, u_bank_m1_p1.shift_edges);
    errors = errors + u_bank_m1_p1.errors;
    if (u_bank_m1_p1.cycles == 0)
      idle = idle + 1;
    if (u_bank_m1_p1.edges != u_bank_m1_p1.accesses || u_bank_m1_p1.shift_edges != u_bank_m1_p1.shift_cycles)
      unbalanced = unbalanced + 1;
    $display("PORT CLOCKS %s: cycles %0d accesses %0d edges %0d shift cycles %0d shift edges %0d", u_bank_r0_p0.NAME,
      u_bank_r0_p0.cycles, u_bank_r0_p0.accesses, u_bank_r0_p0.edges, u_bank_r0_p0.shift_cycles, u_bank_r0_p0.shift_edges);
    errors = errors + u_bank_r0_p0.errors;
    if (u_bank_r0_p0.cycles == 0)
      idle = idle + 1;
    if (u_bank_r0_p0.edges != u_bank_r0_p0.accesses || u_bank_r0_p0.shift_edges != u_bank_r0_p0.shift_cycles)
      unbalanced = unbalanced + 1;
    $display("PORT CLOCKS %s: cycles %0d accesses %0d edges %0d shift cycles %0d shift edges %0d", u_bank_r0_p1.NAME,
      u_bank_r0_p1.cycles, u_bank_r0_p1.accesses, u_bank_r0_p1.edges, u_bank_r0_p1.shift_cycles, u_bank_r0_p1.shift_edges);
    errors = errors + u_bank_r0_p1.errors;
    if (u_bank_r0_p1.cycles == 0)
      idle = idle + 1;
    if (u_bank_r0_p1.edges != u_bank_r0_p1.accesses || u_bank_r0_p1.shift_edges != u_bank_r0_p1.shift_cycles)
      unbalanced = unbalanced + 1;
    $display("PORT CLOCKS %s: cycles %0d accesses %0d edges %0d shift cycles %0d shift edges %0d", u_bank_r1_p0.NAME,
      u_bank_r1_p0.cycles, u_bank_r1_p0.accesses, u_bank_r1_p0.edges, u_bank_r1_p0.shift_cycles, u_bank_r1_p0.shift_edges);
    errors = errors + u_bank_r1_p0.errors;
    if (u_bank_r1_p0.cycles == 0)
      idle = idle + 1;
    if (u_bank_r1_p0.edges != u_bank_r1_p0.accesses || u_bank_r1_p0.shift_edges != u_bank_r1_p0.shift_cycles)
      unbalanced = unbalanced + 1;
    $display("PORT CLOCKS %s: cycles %0d accesses %0d edges %0d shift cycles %0d shift edges %0d", u_bank_r1_p1.NAME,
      u_bank_r1_p1.cycles, u_bank_r1_p1.accesses, u_bank_r1_p1.edges, u_bank_r1_p1.shift_cycles, u_bank_r1_p1.shift_edges);
    errors = errors + u_bank_r1_p1.errors;
    if (u_bank_r1_p1.cycles == 0)
      idle = idle + 1;
    if (u_bank_r1_p1.edges != u_bank_r1_p1.accesses || u_bank_r1_p1.shift_edges != u_bank_r1_p1.shift_cycles)
      unbalanced = unbalanced + 1;
    $display("PORT CLOCKS %s: cycles %0d accesses %0d edges %0d shift cycles %0d shift edges %0d", u_twiddle_p0.NAME,
      u_twiddle_p0.cycles, u_twiddle_p0.accesses, u_twiddle_p0.edges, u_twiddle_p0.shift_cycles, u_twiddle_p0.shift_edges);
    errors = errors + u_twiddle_p0.errors;
    if (u_twiddle_p0.cycles == 0)
      idle = idle + 1;
    if (u_twiddle_p0.edges != u_twiddle_p0.accesses || u_twiddle_p0.shift_edges != u_twiddle_p0.shift_cycles)
      unbalanced = unbalanced + 1;
    $display("PORT CLOCKS %s: cycles %0d accesses %0d edges %0d shift cycles %0d shift edges %0d", u_twiddle_p1.NAME,
      u_twiddle_p1.cycles, u_twiddle_p1.accesses, u_twiddle_p1.edges, u_twiddle_p1.shift_cycles, u_twiddle_p1.shift_edges);
    errors = errors + u_twiddle_p1.errors;
    if (u_twiddle_p1.cycles == 0)
      idle = idle + 1;
    if (u_twiddle_p1.edges != u_twiddle_p1.accesses || u_twiddle_p1.shift_edges != u_twiddle_p1.shift_cycles)
      unbalanced = unbalanced + 1;
    $display("PORT CLOCKS %s: cycles %0d accesses %0d edges %0d shift cycles %0d shift edges %0d", u_history_p0.NAME,
      u_history_p0.cycles, u_history_p0.accesses, u_history_p0.edges, u_history_p0.shift_cycles, u_history_p0.shift_edges);
    errors = errors + u_history_p0.errors;
    if (u_history_p0.cycles == 0)
      idle = idle + 1;
    if (u_history_p0.edges != u_history_p0.accesses || u_history_p0.shift_edges != u_history_p0.shift_cycles)
      unbalanced = unbalanced + 1;
    $display("PORT CLOCKS %s: cycles %0d accesses %0d edges %0d shift cycles %0d shift edges %0d", u_history_p1.NAME,
      u_history_p1.cycles, u_history_p1.accesses, u_history_p1.edges, u_history_p1.shift_cycles, u_history_p1.shift_edges);
    errors = errors + u_history_p1.errors;
    if (u_history_p1.cycles == 0)
      idle = idle + 1;
    if (u_history_p1.edges != u_history_p1.accesses || u_history_p1.shift_edges != u_history_p1.shift_cycles)
      unbalanced = unbalanced + 1;
    $display("PORT CLOCKS %s: cycles %0d accesses %0d edges %0d shift cycles %0d shift edges %0d", u_avg_re_p0.NAME,
      u_avg_re_p0.cycles, u_avg_re_p0.accesses, u_avg_re_p0.edges, u_avg_re_p0.shift_cycles, u_avg_re_p0.shift_edges);
    errors = errors + u_avg_re_p0.errors;
    if (u_avg_re_p0.cycles == 0)
      idle = idle + 1;
    if (u_avg_re_p0.edges != u_avg_re_p0.accesses || u_avg_re_p0.shift_edges != u_avg_re_p0.shift_cycles)
      unbalanced = unbalanced + 1;
    $display("PORT CLOCKS %s: cycles %0d accesses %0d edges %0d shift cycles %0d shift edges %0d", u_avg_re_p1.NAME,
      u_avg_re_p1.cycles, u_avg_re_p1.accesses, u_avg_re_p1.edges, u_avg_re_p1.shift_cycles, u_avg_re_p1.shift_edges);
    errors = errors + u_avg_re_p1.errors;
    if (u_avg_re_p1.cycles == 0)
      idle = idle + 1;
    if (u_avg_re_p1.edges != u_avg_re_p1.accesses || u_avg_re_p1.shift_edges != u_avg_re_p1.shift_cycles)
      unbalanced = unbalanced + 1;
    $display("PORT CLOCKS %s: cycles %0d accesses %0d edges %0d shift cycles %0d shift edges %0d", u_avg_im_p0.NAME,
      u_avg_im_p0.cycles, u_avg_im_p0.accesses, u_avg_im_p0.edges, u_avg_im_p0.shift_cycles, u_avg_im_p0.shift_edges);
    errors = errors + u_avg_im_p0.errors;
    if (u_avg_im_p0.cycles == 0)
      idle = idle + 1;
    if (u_avg_im_p0.edges != u_avg_im_p0.accesses || u_avg_im_p0.shift_edges != u_avg_im_p0.shift_cycles)
      unbalanced = unbalanced + 1;
    $display("PORT CLOCKS %s: cycles %0d accesses %0d edges %0d shift cycles %0d shift edges %0d", u_avg_im_p1.NAME,
      u_avg_im_p1.cycles, u_avg_im_p1.accesses, u_avg_im_p1.edges, u_avg_im_p1.shift_cycles, u_avg_im_p1.shift_edges);
    errors = errors + u_avg_im_p1.errors;
    if (u_avg_im_p1.cycles == 0)
      idle = idle + 1;
    if (u_avg_im_p1.edges != u_avg_im_p1.accesses || u_avg_im_p1.shift_edges != u_avg_im_p1.shift_cycles)
      unbalanced = unbalanced + 1;
    if (errors == 0 && idle == 0 && unbalanced == 0)
      $display("PORT CLOCKS PASS");
    else
      $display("PORT CLOCKS FAIL: %0d wrong cycles, %0d ports without a cycle, %0d ports whose edges differ from their accesses or shift cycles",
        errors, idle, unbalanced);
  end

endmodule
