// Memory BIST of a diveq gate-level netlist through the TAP, with SDF
`timescale 1ns/1ps
module mbist_gate_tb;

  // TAP instructions
  localparam logic [3:0] IrIdcode = 4'b0001;
  localparam logic [3:0] IrBistConfig = 4'b0100;
  localparam logic [3:0] IrBistRun = 4'b0101;
  localparam logic [3:0] IrBistStatus = 4'b0110;
  localparam logic [3:0] IrBistResult = 4'b0111;
  localparam logic [31:0] IdcodeValue = 32'h0D1E_0001;

  // Clocks
  // Half periods are rounded to the picosecond, so clk_dsp runs at 7.272 ns (137.51 MHz).
  localparam real DspHalf = 3.636;
  localparam real RegHalf = 10.0;
  localparam real TckHalf = 25.0;
  logic clk_dsp = 1'b0;
  logic clk_reg = 1'b0;
  logic tck = 1'b0;

  initial begin
    #1.3;
    forever #(DspHalf) clk_dsp = ~clk_dsp;
  end

  initial begin
    #4.7;
    forever #(RegHalf) clk_reg = ~clk_reg;
  end

  initial begin
    #17.9;
    forever #(TckHalf) tck = ~tck;
  end

  // Ports
  // The sample and register ports stay idle and the scan controls inactive, as in the mbist mode.
  logic rst_dsp_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic rst_tap_n = 1'b1;
  logic [9:0] smp_a_i = '0;
  logic [9:0] smp_a_q = '0;
  logic [9:0] smp_b_i = '0;
  logic [9:0] smp_b_q = '0;
  logic smp_valid = 1'b0;
  logic [11:0] sym_i;
  logic [11:0] sym_q;
  logic sym_valid;
  logic sym_lock;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic tap_tdo_en;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  diveq dut (.*);

  // SDF
  string sdf_file;
  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("MBIST GATE FAIL: no +sdf=FILE");
      $finish;
    end
    $display("sdf %s", sdf_file);
    $sdf_annotate(sdf_file, dut);
  end

  // Verdict
  int faults = 0;
  int bank_results = 0;
  int failed_results = 0;

  task automatic fault(input string text);
    $display("fault: %s", text);
    faults++;
  endtask

  // Wall time in simulation, so that a hung handshake ends as a failure
  real limit_us = 4000.0;
  initial begin
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("MBIST GATE FAIL: time-out at %0.1f us of simulated time", $realtime / 1000.0);
    $finish;
  end

  // Bank names
  string bank_names [10] = '{"u_tapbank_a0", "u_tapbank_a1", "u_hist_a0", "u_hist_a1", "u_hist_s0", "u_tapbank_b0",
                             "u_tapbank_b1", "u_hist_b0", "u_hist_b1", "u_hist_s1"};

  // Stuck-at cell
  // +stuck_cell=NAME:ADDRESS:BIT:VALUE (address in hex) sticks one bit of the array of the bank NAME. The kit's SRAM
  // model has no hook of its own, so the bit is put back at every falling edge of the macro's clock, between the write
  // at one rising edge and any read at the next.
  int stuck_bank = -1;
  int stuck_address = 0;
  int stuck_bit = 0;
  int stuck_value = 0;

  initial begin
    string text;
    string spaced;
    string name;
    if ($value$plusargs("stuck_cell=%s", text)) begin
      spaced = "";
      for (int i = 0; i < text.len(); i++) begin
        if (text.substr(i, i) == ":") spaced = {spaced, " "};
        else spaced = {spaced, text.substr(i, i)};
      end
      if ($sscanf(spaced, "%s %h %d %d", name, stuck_address, stuck_bit, stuck_value) == 4) begin
        foreach (bank_names[k]) begin
          if (bank_names[k] == name) stuck_bank = k;
        end
      end
      if (stuck_bank < 0 || stuck_address < 0 || stuck_address > 255 || stuck_bit < 0 || stuck_bit > 31) begin
        $display("MBIST GATE FAIL: +stuck_cell=%s does not name a bank, word, bit and value", text);
        $finish;
      end
      $display("stuck cell: bank %0d %s word %02h bit %0d stuck at %0d", stuck_bank, name, stuck_address, stuck_bit,
               stuck_value != 0);
    end
  end

  always @(negedge dut.u_tapbank_a0__u_sram__u_macro.A_BIST_CLK)
    if (stuck_bank == 0)
      dut.u_tapbank_a0__u_sram__u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_address][stuck_bit] = stuck_value != 0;
  always @(negedge dut.u_tapbank_a1__u_sram__u_macro.A_BIST_CLK)
    if (stuck_bank == 1)
      dut.u_tapbank_a1__u_sram__u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_address][stuck_bit] = stuck_value != 0;
  always @(negedge dut.u_hist_a0__u_sram__u_macro.A_BIST_CLK)
    if (stuck_bank == 2)
      dut.u_hist_a0__u_sram__u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_address][stuck_bit] = stuck_value != 0;
  always @(negedge dut.u_hist_a1__u_sram__u_macro.A_BIST_CLK)
    if (stuck_bank == 3)
      dut.u_hist_a1__u_sram__u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_address][stuck_bit] = stuck_value != 0;
  always @(negedge dut.u_hist_s0__u_sram__u_macro.A_BIST_CLK)
    if (stuck_bank == 4)
      dut.u_hist_s0__u_sram__u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_address][stuck_bit] = stuck_value != 0;
  always @(negedge dut.u_tapbank_b0__u_sram__u_macro.A_BIST_CLK)
    if (stuck_bank == 5)
      dut.u_tapbank_b0__u_sram__u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_address][stuck_bit] = stuck_value != 0;
  always @(negedge dut.u_tapbank_b1__u_sram__u_macro.A_BIST_CLK)
    if (stuck_bank == 6)
      dut.u_tapbank_b1__u_sram__u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_address][stuck_bit] = stuck_value != 0;
  always @(negedge dut.u_hist_b0__u_sram__u_macro.A_BIST_CLK)
    if (stuck_bank == 7)
      dut.u_hist_b0__u_sram__u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_address][stuck_bit] = stuck_value != 0;
  always @(negedge dut.u_hist_b1__u_sram__u_macro.A_BIST_CLK)
    if (stuck_bank == 8)
      dut.u_hist_b1__u_sram__u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_address][stuck_bit] = stuck_value != 0;
  always @(negedge dut.u_hist_s1__u_sram__u_macro.A_BIST_CLK)
    if (stuck_bank == 9)
      dut.u_hist_s1__u_sram__u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_address][stuck_bit] = stuck_value != 0;

  // Delays as annotated
  // The first A_DOUT change of bank 0 after reset and the first tap_tdo change show whether the SDF reached the
  // macro and the TAP's output path.
  real sram_clock_ns = -1.0;
  bit sram_delay_shown = 1'b0;
  real tck_rise_ns = -1.0;
  bit tdo_delay_shown = 1'b0;

  always @(posedge dut.u_tapbank_a0__u_sram__u_macro.A_BIST_CLK) sram_clock_ns = $realtime;
  always @(dut.u_tapbank_a0__u_sram__u_macro.A_DOUT) begin
    if (!sram_delay_shown && sram_clock_ns > 0.0 && !$isunknown(dut.u_tapbank_a0__u_sram__u_macro.A_DOUT)) begin
      $display("delay u_tapbank_a0 A_BIST_CLK to A_DOUT %0.3f ns", $realtime - sram_clock_ns);
      sram_delay_shown = 1'b1;
    end
  end

  always @(posedge tck) tck_rise_ns = $realtime;
  always @(tap_tdo) begin
    if (!tdo_delay_shown && rst_tap_n && tck_rise_ns > 0.0 && !$isunknown(tap_tdo)) begin
      $display("delay tck to tap_tdo %0.3f ns", $realtime - tck_rise_ns);
      tdo_delay_shown = 1'b1;
    end
  end

  // TAP
  // TMS and TDI change at the falling edge of tck and TDO is taken there, half a period after the rising edge that
  // launched it, as the north-edge budget allows.
  task automatic tck_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tdo = tap_tdo;
    tap_tms <= tms;
    tap_tdi <= tdi;
  endtask

  // Run-Test/Idle to Run-Test/Idle; bit i of data_out is the i-th bit out
  task automatic jtag_scan(input bit instruction, input logic [63:0] data_in, input int length,
                           output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    tck_step(1'b1, 1'b0, tdo);
    if (instruction) tck_step(1'b1, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tck_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tck_step(1'b1, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
  endtask

  task automatic jtag_ir(input logic [3:0] instruction);
    logic [63:0] captured;
    jtag_scan(1'b1, 64'(instruction), 4, captured);
    if (captured[3:0] !== 4'b0001) fault($sformatf("Capture-IR gave %04b, expected 0001", captured[3:0]));
  endtask

  task automatic jtag_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    jtag_scan(1'b0, data_in, length, data_out);
  endtask

  // Runs
  // Every pattern once and every address order at least once: linear up and down, and strided up and down with the
  // steps 75 and 255. A run takes about 28 us of simulated time, most of it at the TAP.
  string pattern_names [4] = '{"solid", "checkerboard", "inverse", "lfsr"};
  string sweep_names [4] = '{"up", "down", "stride75_up", "stride255_down"};
  bit sweep_reverse [4] = '{1'b0, 1'b1, 1'b0, 1'b1};
  logic [6:0] sweep_stride [4] = '{7'd0, 7'd0, 7'd37, 7'd127};
  logic [7:0] lfsr_seed = 8'hA7;

  // Result of one bank; each capture returns the select shifted in before it
  task automatic bist_result(input int bank, output logic [44:0] result);
    logic [63:0] captured;
    jtag_ir(IrBistResult);
    jtag_dr(64'(bank), 45, captured);
    jtag_dr(64'(bank), 45, captured);
    result = captured[44:0];
    if (result[3:0] !== 4'(bank)) fault($sformatf("BIST_RESULT select %0d, expected %0d", result[3:0], bank));
  endtask

  task automatic bist_run(input int run);
    logic [63:0] captured;
    logic [45:0] settings;
    logic [11:0] status;
    logic [9:0] bank_fail;
    logic [44:0] result;
    real started;
    real limit;
    string name;
    int checked;
    name = $sformatf("%s %s", pattern_names[run], sweep_names[run]);

    // inject_addr, inject_bit, inject_bank and inject are zero
    settings = {13'h0, 4'h0, 1'b0, lfsr_seed, 2'(run), sweep_stride[run], sweep_reverse[run], 10'h3FF};
    jtag_ir(IrBistConfig);
    jtag_dr(64'(settings), 46, captured);

    // start, then done
    jtag_ir(IrBistRun);
    jtag_dr(64'h1, 1, captured);
    if (captured[0] !== 1'b0) fault({name, ": BIST_RUN captured start high before the run"});
    started = $realtime;
    jtag_ir(IrBistStatus);
    limit = $realtime + 100.0 * 1000.0;
    status = '0;
    while ($realtime < limit) begin
      jtag_dr('0, 12, captured);
      status = captured[11:0];
      if (status[0] === 1'b1) break;
      if (status[1] !== 1'b1) fault($sformatf("%s: BIST_STATUS %03h, busy low before done", name, status));
    end
    if (status[0] !== 1'b1) begin
      fault($sformatf("%s: done never rose (BIST_STATUS %03h)", name, status));
      return;
    end
    if (status[1] !== 1'b0) fault($sformatf("%s: BIST_STATUS %03h, busy high with done", name, status));
    bank_fail = status[11:2];
    $display("run %s: done seen %0.2f us after start", name, ($realtime - started) / 1000.0);

    // Every flagged bank's result, and one clean bank's in each run so that the result path is read at gate level
    checked = (3 * run + 1) % 10;
    for (int bank = 0; bank < 10; bank++) begin
      if (bank_fail[bank] !== 1'b0 || bank == checked) begin
        bist_result(bank, result);
        $display("bank %0d %-12s %-12s %-14s %s bank_fail %b failed %b fail_bits %08h first_addr %02h", bank,
                 bank_names[bank], pattern_names[run], sweep_names[run],
                 bank_fail[bank] === 1'b0 && result[44] === 1'b0 && result[35:4] === 32'h0 ? "PASS" : "FAIL",
                 bank_fail[bank], result[44], result[35:4], result[43:36]);
        if (bank_fail[bank] === 1'b0 && result[44:4] !== '0) fault($sformatf("%s: bank %0d not flagged, result %011h", name, bank, result[44:4]));
        if (bank_fail[bank] !== 1'b0) failed_results++;
      end else begin
        $display("bank %0d %-12s %-12s %-14s PASS bank_fail 0", bank, bank_names[bank], pattern_names[run],
                 sweep_names[run]);
      end
      bank_results++;
    end

    // start low, then done low
    jtag_ir(IrBistRun);
    jtag_dr(64'h0, 1, captured);
    if (captured[0] !== 1'b1) fault({name, ": BIST_RUN captured start low at the end of the run"});
    jtag_ir(IrBistStatus);
    limit = $realtime + 20.0 * 1000.0;
    status = '1;
    while ($realtime < limit) begin
      jtag_dr('0, 12, captured);
      status = captured[11:0];
      if (status[1:0] === 2'b00) break;
    end
    if (status[1:0] !== 2'b00) fault($sformatf("%s: done or busy did not fall after start fell (BIST_STATUS %03h)", name, status));
  endtask

  // Sequence
  int run_mask = 4'hF;
  int runs = 0;

  initial begin
    logic [63:0] captured;
    logic tdo;
    void'($value$plusargs("runs=%h", run_mask));

    // power-on reset with the clocks running
    #150.0;
    rst_dsp_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_tap_n = 1'b0;
    #300.0;
    @(negedge tck);
    rst_tap_n = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_dsp);
    rst_dsp_n = 1'b1;

    // Test-Logic-Reset, Run-Test/Idle and IDCODE
    repeat (5) tck_step(1'b1, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
    jtag_ir(IrIdcode);
    jtag_dr('0, 32, captured);
    if (captured[31:0] !== IdcodeValue) fault($sformatf("IDCODE %08h, expected %08h", captured[31:0], IdcodeValue));

    for (int run = 0; run < 4; run++) begin
      if (!run_mask[run]) continue;
      bist_run(run);
      runs++;
    end

    if (runs == 0) fault("no run selected");
    if (faults == 0 && failed_results == 0) begin
      $display("MBIST GATE PASS: %0d runs, %0d bank results, %0.1f us simulated", runs, bank_results, $realtime / 1000.0);
    end else begin
      $display("MBIST GATE FAIL: %0d of %0d bank results failed, %0d other faults", failed_results, bank_results, faults);
    end
    $finish;
  end

endmodule
