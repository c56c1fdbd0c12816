// Rate-switch simulation: 200 on-the-fly switches, DSPCLK phase widths and capture words.
`timescale 1ns/1ps
module rate_switch_tb;

  localparam real SMP_PERIOD = 12.5;
  localparam real PCLK_PERIOD = 20.0;
  localparam real MIN_PHASE = 6.25 - 0.001;
  localparam integer CYCLES = 40000;
  localparam integer SWITCHES = 200;

  reg         smpclk = 1'b0;
  reg         smp_rst_n = 1'b0;
  reg         pclk = 1'b0;
  reg         presetn = 1'b0;
  reg         psel = 1'b0;
  reg         penable = 1'b0;
  reg         pwrite = 1'b0;
  reg  [11:0] paddr = 12'h0;
  reg  [31:0] pwdata = 32'h0;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  reg  [55:0] dig_data = 56'h0;
  reg         dig_valid = 1'b0;
  wire [63:0] res_data;
  wire        res_valid;

  dcr dut (
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .smpclk    (smpclk),
    .smp_rst_n (smp_rst_n),
    .dig_data  (dig_data),
    .dig_valid (dig_valid),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_ready (1'b1),
    .scanclk   (1'b0),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'h0),
    .scan_out  ()
  );

  always #(SMP_PERIOD / 2.0) smpclk = ~smpclk;

  initial begin
    #3.1;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // APB ACCESS
  task apb_write(input [11:0] addr, input [31:0] data);
    begin
      @(posedge pclk);
      psel <= 1'b1;
      pwrite <= 1'b1;
      paddr <= addr;
      pwdata <= data;
      @(posedge pclk);
      penable <= 1'b1;
      @(posedge pclk);
      while (!pready)
        @(posedge pclk);
      if (pslverr) begin
        $display("RATE SWITCH FAIL: pslverr on write of %h to %h", data, addr);
        $fatal(1);
      end
      psel <= 1'b0;
      penable <= 1'b0;
    end
  endtask

  // STIMULUS
  integer    cycle = 0;
  reg [31:0] word_time = 0;
  reg [31:0] noise = 32'h1234_5678;
  reg [27:0] word_m [0:65535];
  reg [27:0] word_r [0:65535];
  reg [13:0] sample [0:3];
  integer    lane;

  function [13:0] burst_sample(input [31:0] when, input [31:0] centre, input [3:0] noise_bits);
    begin
      if (when == centre)
        burst_sample = 14'd7000;
      else
        burst_sample = {{8{noise_bits[3]}}, noise_bits, 2'b00};
    end
  endfunction

  always @(posedge smpclk) begin
    cycle <= cycle + 1;
    if (dig_valid) begin
      word_m[word_time[15:0]] <= dig_data[27:0];
      word_r[word_time[15:0]] <= dig_data[55:28];
      word_time <= word_time + 1;
    end
  end

  task drive_word;
    reg [31:0] next;
    begin
      next = noise;
      next = next ^ (next << 13);
      next = next ^ (next >> 17);
      next = next ^ (next << 5);
      noise = next;
      sample[0] = burst_sample(word_time % 2048, 32'd700, next[3:0]);
      sample[1] = burst_sample(word_time % 2048, 32'd2047, next[7:4]);
      sample[2] = burst_sample(word_time % 2048, 32'd1300, next[11:8]);
      sample[3] = burst_sample(word_time % 2048, 32'd5000, next[15:12]);
      dig_data <= {sample[3], sample[2], sample[1], sample[0]};
      dig_valid <= 1'b1;
    end
  endtask

  // DSPCLK PHASES
  realtime last_rise = 0.0;
  realtime last_fall = 0.0;
  integer  phase_errors = 0;
  integer  period_errors = 0;
  integer  settled_edges = 0;
  integer  dsp_edges = 0;
  reg      settled = 1'b0;
  reg      settled_half = 1'b0;
  realtime interval;
  realtime expected;

  // Between switches DSPCLK runs at exactly the selected period, and it never
  // stops across a switch.
  always @(posedge dut.dsp_clk) begin
    if (last_fall > 0.0 && $realtime - last_fall < MIN_PHASE) begin
      phase_errors = phase_errors + 1;
      $display("RATE SWITCH FAIL: DSPCLK low phase %0.3f ns at %0.3f", $realtime - last_fall, $realtime);
    end
    if (last_rise > 0.0) begin
      interval = $realtime - last_rise;
      expected = settled_half ? 2.0 * SMP_PERIOD : SMP_PERIOD;
      if (interval > 2.0 * SMP_PERIOD + 0.001 || (settled && (interval < expected - 0.001 || interval > expected + 0.001))) begin
        period_errors = period_errors + 1;
        if (period_errors < 10)
          $display("RATE SWITCH FAIL: DSPCLK period %0.3f ns at %0.3f, half rate %0d", interval, $realtime, settled_half);
      end
      if (settled)
        settled_edges = settled_edges + 1;
    end
    last_rise = $realtime;
    dsp_edges = dsp_edges + 1;
  end

  always @(negedge dut.dsp_clk) begin
    if (last_rise > 0.0 && $realtime - last_rise < MIN_PHASE) begin
      phase_errors = phase_errors + 1;
      $display("RATE SWITCH FAIL: DSPCLK high phase %0.3f ns at %0.3f", $realtime - last_rise, $realtime);
    end
    last_fall = $realtime;
  end

  // CAPTURE WORDS INTO THE BANKS
  reg [31:0] shadow [0:1][0:1][0:511];
  reg [1:0]  written [0:1][0:1][0:511];
  reg        capturing [0:1];
  integer    windows_checked = 0;
  integer    word_errors = 0;
  integer    switches_in_window = 0;
  integer    switches_in_fft = 0;
  integer    channel;
  integer    bank;
  integer    address;

  task clear_shadow(input integer which);
    begin
      for (bank = 0; bank < 2; bank = bank + 1)
        for (address = 0; address < 512; address = address + 1)
          written[which][bank][address] = 2'd0;
    end
  endtask

  task take_write(input integer which, input integer which_bank, input en, input we, input [8:0] addr, input [31:0] data);
    begin
      if (capturing[which] && en && we) begin
        shadow[which][which_bank][addr] = data;
        if (written[which][which_bank][addr] != 2'd3)
          written[which][which_bank][addr] = written[which][which_bank][addr] + 2'd1;
      end
    end
  endtask

  function [31:0] packed_word(input [27:0] raw);
    begin
      packed_word = {raw[27], raw[27:14], 1'b0, raw[13], raw[13:0], 1'b0};
    end
  endfunction

  task check_window(input integer which, input [31:0] start);
    reg [27:0] raw;
    reg [9:0]  offset;
    integer    parity;
    begin
      for (address = 0; address < 1024; address = address + 1) begin
        offset = address;
        parity = ^offset;
        raw = (which == 0) ? word_m[(start + address) & 32'hffff] : word_r[(start + address) & 32'hffff];
        if (written[which][parity][offset[9:1]] != 2'd1) begin
          word_errors = word_errors + 1;
          if (word_errors < 10)
            $display("RATE SWITCH FAIL: channel %0d word %0d of window %0d written %0d times", which, address, start, written[which][parity][offset[9:1]]);
        end else if (shadow[which][parity][offset[9:1]] !== packed_word(raw)) begin
          word_errors = word_errors + 1;
          if (word_errors < 10)
            $display("RATE SWITCH FAIL: channel %0d word %0d of window %0d is %h, sent %h", which, address, start, shadow[which][parity][offset[9:1]], packed_word(raw));
        end
      end
      windows_checked = windows_checked + 1;
    end
  endtask

  always @(posedge dut.dsp_clk) begin
    take_write(0, 0, dut.bank_m0_p0_en, dut.bank_m0_p0_we, dut.bank_m0_p0_addr, dut.bank_m0_p0_wdata);
    take_write(0, 1, dut.bank_m1_p0_en, dut.bank_m1_p0_we, dut.bank_m1_p0_addr, dut.bank_m1_p0_wdata);
    take_write(1, 0, dut.bank_r0_p0_en, dut.bank_r0_p0_we, dut.bank_r0_p0_addr, dut.bank_r0_p0_wdata);
    take_write(1, 1, dut.bank_r1_p0_en, dut.bank_r1_p0_we, dut.bank_r1_p0_addr, dut.bank_r1_p0_wdata);
    if (dut.closed_m) begin
      check_window(0, dut.win_start_m);
      capturing[0] = 1'b0;
    end
    if (dut.closed_r) begin
      check_window(1, dut.win_start_r);
      capturing[1] = 1'b0;
    end
    if (dut.fft_done_m) begin
      clear_shadow(0);
      capturing[0] = 1'b1;
    end
    if (dut.fft_done_r) begin
      clear_shadow(1);
      capturing[1] = 1'b1;
    end
  end

  // SEQUENCE
  integer switch_count = 0;
  integer switch_done_cycle = 0;
  integer gap;
  reg     half = 1'b0;
  integer seed = 7;

  initial begin
    capturing[0] = 1'b1;
    capturing[1] = 1'b1;
    clear_shadow(0);
    clear_shadow(1);
    #100;
    smp_rst_n = 1'b1;
    presetn = 1'b1;
    #400;
    apb_write(12'h00C, 32'd2048);
    apb_write(12'h018, 32'd3000);
    apb_write(12'h004, 32'h1);
    @(posedge smpclk);
    fork
      begin
        while (cycle < CYCLES + 2000) begin
          drive_word;
          @(posedge smpclk);
        end
      end
      begin
        repeat (600)
          @(posedge smpclk);
        while (switch_count < SWITCHES) begin
          gap = 120 + ($unsigned($random(seed)) % 60);
          repeat (gap)
            @(posedge smpclk);
          half = ~half;
          settled = 1'b0;
          apb_write(12'h004, {30'h0, half, 1'b1});
          repeat (4)
            @(posedge smpclk);
          settled_half = half;
          settled = 1'b1;
          switch_count = switch_count + 1;
          switch_done_cycle = cycle;
          if (dut.cap_valid_m || dut.cap_valid_r)
            switches_in_window = switches_in_window + 1;
          if (dut.engine_busy_m || dut.engine_busy_r)
            switches_in_fft = switches_in_fft + 1;
        end
      end
    join_any
    wait (cycle >= CYCLES + 2000);
    $display("switches %0d (%0d inside a capture window, %0d during an FFT) by SMPCLK cycle %0d", switch_count, switches_in_window, switches_in_fft, switch_done_cycle);
    $display("DSPCLK edges %0d (%0d between switches), phase errors %0d, period errors %0d, windows checked %0d, word errors %0d", dsp_edges, settled_edges, phase_errors, period_errors, windows_checked, word_errors);
    if (switch_count < SWITCHES || switch_done_cycle > CYCLES || phase_errors != 0 || period_errors != 0 || settled_edges < 20000 || word_errors != 0 || windows_checked < 4 || switches_in_window < 20 || switches_in_fft < 20) begin
      $display("RATE SWITCH FAIL");
      $fatal(1);
    end
    $display("RATE SWITCH PASS");
    $finish;
  end

endmodule
