// Scan shift and capture simulation of the stitched netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam real SCAN_HALF = 20.0;

  reg         scanclk = 1'b0;
  reg         smpclk = 1'b0;
  reg         smpclk_running = 1'b0;  // smpclk free-running while scan_en is high
  reg         pclk = 1'b0;
  reg         scan_en = 1'b1;
  reg  [15:0] scan_in = 16'h0;
  wire [15:0] scan_out;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire [63:0] res_data;
  wire        res_valid;

  `include "scan_shift_data.vh"

  dcr dut (
    .pclk      (pclk),
    .presetn   (HOLD_PRESETN),
    .psel      (HOLD_PSEL),
    .penable   (HOLD_PENABLE),
    .pwrite    (HOLD_PWRITE),
    .paddr     (HOLD_PADDR),
    .pwdata    (HOLD_PWDATA),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .smpclk    (smpclk),
    .smp_rst_n (HOLD_SMP_RST_N),
    .dig_data  (HOLD_DIG_DATA),
    .dig_valid (HOLD_DIG_VALID),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_ready (HOLD_RES_READY),
    .scanclk   (scanclk),
    .scan_en   (scan_en),
    .test_mode (HOLD_TEST_MODE),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // EXPECTED VALUES
  reg [CHAINS-1:0] load_in    [0:LOAD_CYCLES-1];
  reg [CHAINS-1:0] load_out   [0:LOAD_CYCLES-1];
  reg              load_state [0:FLOPS-1];
  reg [CHAINS-1:0] unload_out [0:LONGEST-1];

  integer shift_checked [0:CHAINS-1];
  integer shift_errors  [0:CHAINS-1];
  integer shift_total = 0;
  integer shift_wrong = 0;
  integer state_errors = 0;
  integer state_unknown = 0;
  integer capture_checked = 0;
  integer capture_errors = 0;
  integer capture_unknown = 0;
  integer short_chains = 0;
  integer cycle;
  integer chain;
  integer index;
  reg     failed;

  // The digitizer's clock may keep running through shift, and must not reach
  // any chain. It stops low before each change of scan_en.
  always #6.25 if (smpclk_running) smpclk = ~smpclk;

  task scan_pulse;
    begin
      #SCAN_HALF scanclk = 1'b1;
      #(SCAN_HALF / 2.0);
    end
  endtask

  initial begin
    $readmemb(FILE_LOAD_IN, load_in);
    $readmemb(FILE_LOAD_OUT, load_out);
    $readmemb(FILE_LOAD_STATE, load_state);
    $readmemb(FILE_UNLOAD_OUT, unload_out);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      shift_checked[chain] = 0;
      shift_errors[chain] = 0;
    end

    // LOAD
    // Each bit must leave scan_out exactly the chain's length of clocks after
    // it entered, and the walking one that leads shows an extra or missing
    // flop at once.
    #1 smpclk_running = 1'b1;
    for (cycle = 0; cycle < LOAD_CYCLES; cycle = cycle + 1) begin
      scan_in = load_in[cycle];
      scan_pulse;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (load_out[cycle][chain] !== 1'bx) begin
          shift_checked[chain] = shift_checked[chain] + 1;
          if (scan_out[chain] !== load_out[cycle][chain]) begin
            shift_errors[chain] = shift_errors[chain] + 1;
            if (shift_errors[chain] <= 3)
              $display("shift: chain %0d after %0d clocks gives %b, expected %b", chain, cycle + 1, scan_out[chain], load_out[cycle][chain]);
          end
        end
      end
      #(SCAN_HALF / 2.0) scanclk = 1'b0;
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("shift: chain %2d  %4d flops  %4d bits compared  %0d wrong", chain, CHAIN_LENGTHS[chain*16 +: 16], shift_checked[chain], shift_errors[chain]);
      shift_total = shift_total + shift_checked[chain];
      shift_wrong = shift_wrong + shift_errors[chain];
      if (shift_checked[chain] < 2)
        short_chains = short_chains + 1;
    end

    // LOADED STATE
    // Every listed flop must hold the bit that its place in the chain list
    // gives, which the scan outputs alone cannot show for order inside a chain.
    for (index = 0; index < FLOPS; index = index + 1) begin
      if (flop_q[index] === 1'bx || flop_q[index] === 1'bz)
        state_unknown = state_unknown + 1;
      if (flop_q[index] !== load_state[index]) begin
        state_errors = state_errors + 1;
        if (state_errors <= 5)
          $display("load: flop %0d of flops.txt holds %b, expected %b", index, flop_q[index], load_state[index]);
      end
    end
    $display("load: %0d flops compared, %0d wrong, %0d unknown", FLOPS, state_errors, state_unknown);

    // CAPTURE
    // scan_en falls while every clock is low, so the selects pass smpclk and
    // pclk and the gate latches settle before the one pulse on both.
    smpclk_running = 1'b0;
    smpclk = 1'b0;
    scan_in = 16'h0;
    #(SCAN_HALF / 2.0) scan_en = HOLD_SCAN_EN;
    #(SCAN_HALF / 2.0);
    smpclk = 1'b1;
    pclk = 1'b1;
    #(SCAN_HALF / 2.0);
    smpclk = 1'b0;
    pclk = 1'b0;
    #(SCAN_HALF / 2.0) scan_en = 1'b1;
    #(SCAN_HALF / 2.0);
    smpclk_running = 1'b1;

    // UNLOAD
    for (cycle = 0; cycle < LONGEST; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle < CHAIN_LENGTHS[chain*16 +: 16] && (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz))
          capture_unknown = capture_unknown + 1;
        if (unload_out[cycle][chain] !== 1'bx) begin
          capture_checked = capture_checked + 1;
          if (scan_out[chain] !== unload_out[cycle][chain]) begin
            capture_errors = capture_errors + 1;
            if (capture_errors <= 5)
              $display("capture: chain %0d position %0d captured %b, expected %b", chain, CHAIN_LENGTHS[chain*16 +: 16] - 1 - cycle, scan_out[chain], unload_out[cycle][chain]);
          end
        end
      end
      scan_pulse;
      #(SCAN_HALF / 2.0) scanclk = 1'b0;
    end
    $display("capture: %0d predicted flops compared (%0d tied, %0d from held ports, %0d from other flops), %0d of them changed by the pulse, %0d wrong",
      capture_checked, PREDICTED_TIE, PREDICTED_PORT, PREDICTED_FLOP, PREDICTED_CHANGE, capture_errors);
    $display("capture: %0d flops not predicted, %0d of all flops unknown after the pulse", FLOPS - PREDICTED, capture_unknown);

    // VERDICT
    failed = shift_wrong != 0 || short_chains != 0 || state_errors != 0 || capture_errors != 0
      || capture_checked != PREDICTED || PREDICTED_CHANGE == 0;
    if (failed) begin
      $display("SCAN SHIFT FAIL: %0d of %0d shifted bits wrong, %0d of %0d loaded flops wrong, %0d of %0d captured values wrong",
        shift_wrong, shift_total, state_errors, FLOPS, capture_errors, capture_checked);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d shifted bits, %0d loaded flops and %0d captured values as expected",
      CHAINS, shift_total, FLOPS, capture_checked);
    $finish;
  end

endmodule
