// Four-state reset check: no control output is unknown once the resets have acted.
`timescale 1ns/1ps
module reset_x_tb;

  reg         smpclk = 1'b0;
  reg         smp_rst_n = 1'b1;
  reg         pclk = 1'b0;
  reg         presetn = 1'b1;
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
  wire [15:0] scan_out;
  integer     unknown = 0;
  integer     checked = 0;
  reg         judging = 1'b0;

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
    .scanclk   (1'b1),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'h0),
    .scan_out  (scan_out)
  );

  always #6.25 smpclk = ~smpclk;

  initial begin
    #2.7;
    forever #10.0 pclk = ~pclk;
  end

  // CONTROL OUTPUTS AND CLOCKS
  // scanclk idles high here, as a pulled-up test pin would, and no block
  // clock may then be unknown.
  always @(negedge smpclk or negedge pclk) begin
    if (judging) begin
      checked = checked + 1;
      if ($isunknown({pready, pslverr, res_valid, scan_out, dut.u_clkgen.smp_clk, dut.u_clkgen.dsp_clk, dut.u_clkgen.p_clk})) begin
        unknown = unknown + 1;
        if (unknown < 10)
          $display("RESET X FAIL at %0t: pready %b pslverr %b res_valid %b scan_out %b clocks %b%b%b", $time, pready, pslverr, res_valid, scan_out,
            dut.u_clkgen.smp_clk, dut.u_clkgen.dsp_clk, dut.u_clkgen.p_clk);
      end
    end
  end

  task apb_read(input [11:0] addr, output [31:0] data);
    begin
      @(posedge pclk);
      psel <= 1'b1;
      pwrite <= 1'b0;
      paddr <= addr;
      @(posedge pclk);
      penable <= 1'b1;
      @(posedge pclk);
      while (pready !== 1'b1)
        @(posedge pclk);
      data = prdata;
      psel <= 1'b0;
      penable <= 1'b0;
    end
  endtask

  reg [31:0] value;

  initial begin
    #30;
    smp_rst_n = 1'b0;
    presetn = 1'b0;
    #1;
    judging = 1'b1;
    #200;
    smp_rst_n = 1'b1;
    presetn = 1'b1;
    repeat (200)
      @(posedge smpclk);
    apb_read(12'h000, value);
    if ($isunknown(value) || value !== 32'h4443_5201) begin
      $display("RESET X FAIL: ID reads %h", value);
      unknown = unknown + 1;
    end
    apb_read(12'h008, value);
    if ($isunknown(value)) begin
      $display("RESET X FAIL: STATUS reads %h", value);
      unknown = unknown + 1;
    end
    repeat (2000)
      @(posedge smpclk);
    $display("control outputs sampled %0d times, unknown %0d times", checked, unknown);
    if (unknown != 0 || checked < 1000) begin
      $display("RESET X FAIL");
      $fatal(1);
    end
    $display("RESET X PASS");
    $finish;
  end

endmodule
