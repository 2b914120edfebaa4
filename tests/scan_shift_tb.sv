// Scan shift through all eight chains of a diveq gate-level netlist
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int RANDOM_BITS = 512;
  localparam int WALK_BITS = 64;
  localparam int PATTERN_BITS = RANDOM_BITS + 2 * WALK_BITS;

  logic clk_dsp = 0;
  logic clk_reg = 0;
  logic tck = 0;
  logic rst_dsp_n = 0;
  logic rst_reg_n = 0;
  logic rst_tap_n = 0;
  logic test_mode = 1;
  logic scan_en = 1;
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

  // Clocks
  // Each clock gets its own period (40, 46 and 54 ns), so that a flop on the wrong clock drops or repeats bits
  // instead of shifting in step with its chain.
  real period [3] = '{40.0, 46.0, 54.0};
  always #(period[0] / 2) clk_dsp = ~clk_dsp;
  always #(period[1] / 2) clk_reg = ~clk_reg;
  always #(period[2] / 2) tck = ~tck;

  // Chain lengths and clocks from the plusargs
  int length [CHAINS];
  int clock_of [CHAINS];
  int cycles [CHAINS];
  logic in_bits [CHAINS][MAX_CYCLES];
  logic out_bits [CHAINS][MAX_CYCLES];
  bit done [CHAINS];
  bit setup_error = 0;
  bit shift_start = 0;

  string name;
  int value;
  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      name = $sformatf("length%0d=%%d", c);
      if (!$value$plusargs(name, value)) begin
        $display("chain %0d has no +length%0d", c, c);
        setup_error = 1;
      end
      length[c] = value;
      name = $sformatf("clock%0d=%%d", c);
      if (!$value$plusargs(name, value) || value < 0 || value > 2) begin
        $display("chain %0d has no valid +clock%0d", c, c);
        setup_error = 1;
        value = 0;
      end
      clock_of[c] = value;
      cycles[c] = length[c] + PATTERN_BITS;
      if (length[c] < 1 || cycles[c] > MAX_CYCLES) begin
        $display("chain %0d length %0d is outside 1 to %0d", c, length[c], MAX_CYCLES - PATTERN_BITS);
        setup_error = 1;
      end
    end
    if (setup_error) begin
      $display("SCAN SHIFT FAIL: bad arguments");
      $finish;
    end
  end

  // Stimulus
  // Each chain gets its own PRBS31 seed, so that two chains crossed over show as failures. The pattern section is
  // 512 random bits, a single one among zeros and a single zero among ones, and the random sequence fills the rest.
  initial begin
    logic [30:0] lfsr;
    int k;
    #1;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr = 31'h2545_f491 ^ (31'h0137_5a0b * (c + 1));
      for (k = 0; k < cycles[c]; k++) begin
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        if (k >= RANDOM_BITS && k < RANDOM_BITS + WALK_BITS) in_bits[c][k] = (k == RANDOM_BITS + WALK_BITS / 2);
        else if (k >= RANDOM_BITS + WALK_BITS && k < PATTERN_BITS) in_bits[c][k] = (k != RANDOM_BITS + 3 * WALK_BITS / 2);
        else in_bits[c][k] = lfsr[0];
      end
    end
  end

  // Reset release
  // 410 ns lies at least 4 ns from every edge of the three clocks.
  initial begin
    #410;
    rst_dsp_n = 1;
    rst_reg_n = 1;
    rst_tap_n = 1;
    #200;
    shift_start = 1;
  end

  // Shift
  // Scan-out is sampled and scan-in driven at three quarters of the chain's clock period after the rising edge, away
  // from both edges. A chain whose falling-edge flops come first then still shows exactly its length in cycles.
  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    wire clock = clock_of[c] == 0 ? clk_dsp : clock_of[c] == 1 ? clk_reg : tck;
    initial begin
      wait (shift_start);
      for (int k = 0; k < cycles[c]; k++) begin
        @(posedge clock);
        #(0.75 * period[clock_of[c]]);
        out_bits[c][k] = scan_out[c];
        scan_in[c] = in_bits[c][k];
      end
      done[c] = 1;
    end
  end

  // Check
  // The found length is the smallest delay at which scan-out follows scan-in for every bit that delay leaves to
  // compare, with at least the pattern section compared. Unknowns are counted from the expected length on.
  int found;
  int mismatches;
  int unknowns;
  int failures = 0;
  bit match;
  string found_text;
  string clock_name [3] = '{"clk_dsp", "clk_reg", "tck"};
  initial begin
    wait (shift_start);
    for (int c = 0; c < CHAINS; c++) wait (done[c]);
    for (int c = 0; c < CHAINS; c++) begin
      found = -1;
      for (int d = 1; d <= cycles[c] - PATTERN_BITS && found < 0; d++) begin
        match = 1;
        for (int t = d; t < cycles[c] && match; t++) match = out_bits[c][t] === in_bits[c][t - d];
        if (match) found = d;
      end
      mismatches = 0;
      unknowns = 0;
      for (int t = length[c]; t < cycles[c]; t++) begin
        if (out_bits[c][t] !== 1'b0 && out_bits[c][t] !== 1'b1) unknowns++;
        else if (out_bits[c][t] !== in_bits[c][t - length[c]]) mismatches++;
      end
      if (found == length[c] && mismatches == 0 && unknowns == 0) begin
        $display("chain %0d %s length %0d found %0d compared %0d mismatches 0 unknown 0 PASS", c,
                 clock_name[clock_of[c]], length[c], found, cycles[c] - length[c]);
      end else begin
        failures++;
        if (found < 0) found_text = "none";
        else found_text = $sformatf("%0d", found);
        $display("chain %0d %s length %0d found %s compared %0d mismatches %0d unknown %0d FAIL", c,
                 clock_name[clock_of[c]], length[c], found_text, cycles[c] - length[c], mismatches, unknowns);
      end
    end
    if (failures) $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    else $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end
endmodule
