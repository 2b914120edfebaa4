// Four-state reset check: no control output of diveq is unknown after the resets
`timescale 1ns/1ps
module reset_x_tb;
  logic clk_dsp = 0;
  logic clk_reg = 0;
  logic tck = 0;
  logic rst_dsp_n = 0;
  logic rst_reg_n = 0;
  logic rst_tap_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [9:0] smp_a_i = '0;
  logic [9:0] smp_a_q = '0;
  logic [9:0] smp_b_i = '0;
  logic [9:0] smp_b_q = '0;
  logic smp_valid = 0;
  logic [11:0] sym_i;
  logic [11:0] sym_q;
  logic sym_valid;
  logic sym_lock;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic tap_tms = 1;
  logic tap_tdi = 0;
  logic tap_tdo;
  logic tap_tdo_en;

  diveq dut (.*);

  always #3.63635 clk_dsp = ~clk_dsp;
  always #10 clk_reg = ~clk_reg;
  always #25 tck = ~tck;

  // reset held for a few cycles of the slowest clock; +noreset never asserts it, the bad case
  initial begin
    if ($test$plusargs("noreset")) begin
      rst_dsp_n = 1;
      rst_reg_n = 1;
      rst_tap_n = 1;
    end else begin
      #200;
      rst_dsp_n = 1;
      rst_reg_n = 1;
      rst_tap_n = 1;
    end
  end

  // samples at full rate with changing values, so the datapath moves
  integer count = 0;
  always @(negedge clk_dsp) begin
    count <= count + 1;
    smp_valid <= (count % 6) == 0;
    smp_a_i <= count[9:0];
    smp_a_q <= ~count[9:0];
    smp_b_i <= count[10:1];
    smp_b_q <= 10'd100;
  end

  // control outputs after reset, checked on every falling edge of their clocks
  integer errors = 0;
  integer checks = 0;
  always @(negedge clk_dsp) begin
    if ($realtime > 400) begin
      checks = checks + 1;
      if ((^{sym_valid, sym_lock}) === 1'bx) begin
        errors = errors + 1;
        if (errors < 10) $display("unknown clk_dsp control output at %0t: sym_valid %b sym_lock %b", $realtime, sym_valid, sym_lock);
      end
    end
  end
  always @(negedge clk_reg) begin
    if ($realtime > 400) begin
      checks = checks + 1;
      if ((^{reg_ack}) === 1'bx) begin
        errors = errors + 1;
        if (errors < 10) $display("unknown reg_ack at %0t", $realtime);
      end
    end
  end
  always @(negedge tck) begin
    if ($realtime > 400) begin
      checks = checks + 1;
      if ((^{tap_tdo_en}) === 1'bx) begin
        errors = errors + 1;
        if (errors < 10) $display("unknown tap_tdo_en at %0t", $realtime);
      end
    end
  end

  initial begin
    #40000;
    if (checks == 0) $display("RESET X FAIL: nothing was checked");
    else if (errors != 0) $display("RESET X FAIL: %0d unknown control outputs in %0d checks", errors, checks);
    else $display("RESET X PASS: %0d checks", checks);
    $finish;
  end
endmodule
