// Testbench of diveq at one LANES: a model case against the port, or memory BIST of every bank
`timescale 1ns/1ps

module lanes_tb #(
  parameter int LANES = 2
);

  localparam int C = 24 / LANES;
  localparam int BANKS = 10 + 2 * (LANES - 2);
  localparam int CONFIG_BITS = 46 + BANKS - 10;
  localparam int STATUS_BITS = 2 + BANKS;
  localparam int LATENCY = C + 10;
  localparam int MAX_SAMPLES = 1 << 13;
  localparam int MAX_SYMBOLS = 1 << 12;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_GAIN = 12'h00A;
  localparam logic [11:0] ADDR_SLOT_VALID = 12'h00B;
  localparam logic [11:0] ADDR_WINDOWS = 12'h00D;
  localparam logic [11:0] ADDR_TAP = 12'h100;
  localparam logic [11:0] ADDR_TAPBANK = 12'h800;
  localparam logic [31:0] STATUS_MODEL_MASK = 32'h0000_1C3E;

  localparam logic [3:0] IR_BIST_CONFIG = 4'b0100;
  localparam logic [3:0] IR_BIST_RUN = 4'b0101;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0110;
  localparam logic [3:0] IR_BIST_RESULT = 4'b0111;

  // Clocks
  logic clk_dsp = 1'b0;
  logic clk_reg = 1'b0;
  logic tck = 1'b0;

  initial begin
    #1.3;
    forever #3.63635 clk_dsp = ~clk_dsp;
  end

  initial begin
    #4.7;
    forever #10.0 clk_reg = ~clk_reg;
  end

  initial begin
    #17.9;
    forever #25.0 tck = ~tck;
  end

  // Ports
  logic        rst_dsp_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        rst_tap_n = 1'b1;
  logic [39:0] sample = '0;
  logic        smp_valid = 1'b0;
  logic [11:0] sym_i;
  logic [11:0] sym_q;
  logic        sym_valid;
  logic        sym_lock;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;
  logic        tap_tdo_en;
  logic [7:0]  scan_out;

  diveq #(
    .LANES (LANES)
  ) dut (
    .smp_a_i    (sample[39:30]),
    .smp_a_q    (sample[29:20]),
    .smp_b_i    (sample[19:10]),
    .smp_b_q    (sample[9:0]),
    .smp_valid  (smp_valid),
    .sym_i      (sym_i),
    .sym_q      (sym_q),
    .sym_valid  (sym_valid),
    .sym_lock   (sym_lock),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .tck        (tck),
    .rst_tap_n  (rst_tap_n),
    .tap_tms    (tap_tms),
    .tap_tdi    (tap_tdi),
    .tap_tdo    (tap_tdo),
    .tap_tdo_en (tap_tdo_en),
    .clk_dsp    (clk_dsp),
    .rst_dsp_n  (rst_dsp_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // Results
  string test_name = "";
  int    error_count = 0;
  int    check_count = 0;

  function automatic void fail(input string text);
    error_count++;
    if (error_count <= 40) $display("ERROR lanes %0d %s at %0.1f ns: %s", LANES, test_name, $realtime, text);
  endfunction

  function automatic void expect_word(input string what, input logic [63:0] got, input logic [63:0] expected);
    check_count++;
    if (got !== expected) fail($sformatf("%s: expected %0h, got %0h", what, expected, got));
  endfunction

  initial begin
    #20.0e6;
    fail("watchdog: still running after 20 ms");
    $display("LANES FAIL");
    $finish;
  end

  // clk_dsp edges; an input driven after edge k is taken at edge k + 1
  longint dsp_edge = 0;

  always @(posedge clk_dsp) dsp_edge <= dsp_edge + 1;

  // ------------------------------------------------------------------
  // Register port, driven at falling edges of clk_reg

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    read_data = 'x;
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 600);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register %s of %03h not acknowledged", write ? "write" : "read", address));
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < 600);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  // ------------------------------------------------------------------
  // TAP, driven at falling edges of tck from Run-Test/Idle back to it; bit i of data_out is the i-th bit out

  task automatic tck_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tdo = tap_tdo;
    tap_tms = tms;
    tap_tdi = tdi;
  endtask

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
    @(posedge tck);
    #1.0;
  endtask

  task automatic jtag_ir(input logic [3:0] instruction);
    logic [63:0] captured;
    jtag_scan(1'b1, 64'(instruction), 4, captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("Capture-IR gave %04b", captured[3:0]));
  endtask

  task automatic jtag_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    jtag_scan(1'b0, data_in, length, data_out);
  endtask

  // ------------------------------------------------------------------
  // Resets, with the clocks running before they fall

  // The assertions start once the resets have been low for 200 ns, because the flops start from random values and
  // several have no reset.
  initial $assertoff;

  task automatic power_on_reset();
    tap_tms = 1'b1;
    #150.0;
    rst_dsp_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_tap_n = 1'b0;
    #200.0;
    $asserton;
    #100.0;
    @(negedge tck);
    rst_tap_n = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_dsp);
    rst_dsp_n = 1'b1;
    repeat (4) @(negedge tck);
    tap_tms = 1'b0;
    repeat (2) @(negedge tck);
  endtask

  task automatic check_id();
    logic [31:0] id;
    reg_read(ADDR_ID, id);
    expect_word("ID", id, 32'hD1E0_0100 + LANES);
  endtask

  // ------------------------------------------------------------------
  // Model case: samples at the full rate, every symbol and its latency against the model, then taps and status

  logic [63:0] case_meta [4];
  logic [63:0] case_config [8];
  logic [63:0] case_samples [MAX_SAMPLES];
  logic [63:0] case_expected [MAX_SYMBOLS];
  logic [63:0] case_taps [48];
  logic [63:0] case_status [4];
  int          sample_count = 0;
  int          symbol_count = 0;
  longint      sample_edge [MAX_SAMPLES];
  int          symbols_seen = 0;
  int          symbol_errors = 0;
  bit          symbols_checked = 1'b0;

  always @(negedge clk_dsp) begin
    longint latency;
    logic [24:0] expected;
    if (symbols_checked && sym_valid === 1'b1) begin
      if (symbols_seen >= symbol_count) begin
        fail($sformatf("sym_valid beyond the %0d symbols of the case", symbol_count));
      end else begin
        latency = dsp_edge + 1 - sample_edge[2 * symbols_seen + 1];
        expected = case_expected[symbols_seen][24:0];
        check_count++;
        if (latency != LATENCY || {sym_lock, sym_i, sym_q} !== expected) begin
          symbol_errors++;
          if (symbol_errors <= 12) begin
            fail($sformatf("symbol %0d: expected (%0d, %0d) lock %b, got (%0d, %0d) lock %b, latency %0d of %0d",
                           symbols_seen, $signed(expected[23:12]), $signed(expected[11:0]), expected[24],
                           $signed(sym_i), $signed(sym_q), sym_lock, latency, LATENCY));
          end
        end
      end
      symbols_seen++;
    end
  end

  function automatic bit load_case(input string directory);
    int handle;
    foreach (case_meta[i]) case_meta[i] = '1;
    foreach (case_samples[i]) case_samples[i] = '1;
    foreach (case_expected[i]) case_expected[i] = '1;
    foreach (case_taps[i]) case_taps[i] = '1;
    foreach (case_status[i]) case_status[i] = '1;
    foreach (case_config[i]) case_config[i] = '1;
    handle = $fopen({directory, "/meta.mem"}, "r");
    if (handle == 0) begin
      fail({"no case in ", directory});
      return 1'b0;
    end
    $fclose(handle);
    $readmemh({directory, "/meta.mem"}, case_meta);
    $readmemh({directory, "/config.mem"}, case_config);
    $readmemh({directory, "/samples.mem"}, case_samples);
    $readmemh({directory, "/expected.mem"}, case_expected);
    $readmemh({directory, "/taps.mem"}, case_taps);
    $readmemh({directory, "/status.mem"}, case_status);
    sample_count = int'(case_meta[0]);
    symbol_count = int'(case_meta[1]);
    if (case_meta[3] != 64'(LANES) || symbol_count == 0 || sample_count != 2 * symbol_count
        || sample_count > MAX_SAMPLES || case_meta[2] > 8 || case_samples[sample_count - 1][63:40] != 0
        || case_expected[symbol_count - 1][63:25] != 0 || case_taps[47][63:32] != 0 || case_status[3][63:32] != 0) begin
      fail({directory, ": not a whole case of this LANES"});
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic test_case(input string directory);
    logic [31:0] data;
    longint waited;
    if (!load_case(directory)) return;
    power_on_reset();
    check_id();

    // configuration before the first sample
    for (int i = 0; i < int'(case_meta[2]); i++) begin
      reg_write(case_config[i][43:32], case_config[i][31:0]);
    end

    // one sample pair every C / 2 cycles
    symbols_checked = 1'b1;
    @(negedge clk_dsp);
    for (int m = 0; m < sample_count; m++) begin
      sample = case_samples[m][39:0];
      smp_valid = 1'b1;
      sample_edge[m] = dsp_edge + 1;
      @(negedge clk_dsp);
      smp_valid = 1'b0;
      sample = 40'({$urandom, $urandom});
      repeat (C / 2 - 1) @(negedge clk_dsp);
    end
    waited = 0;
    while (symbols_seen < symbol_count && waited < 2 * LATENCY) begin
      @(negedge clk_dsp);
      waited++;
    end
    repeat (2 * C) @(negedge clk_dsp);
    symbols_checked = 1'b0;
    expect_word("symbols seen", 64'(symbols_seen), 64'(symbol_count));
    $display("lanes %0d %s: %0d symbols, %0d of them wrong", LANES, test_name, symbol_count, symbol_errors);

    // W(N) and the status words in force for the last symbol
    for (int k = 0; k < 48; k++) begin
      reg_read(ADDR_TAP + 12'(32 * (k / 24) + k % 24), data);
      expect_word($sformatf("final tap %0d of branch %s", k % 24, k < 24 ? "a" : "b"), data, case_taps[k][31:0]);
    end
    reg_read(ADDR_STATUS, data);
    expect_word("STATUS & 0x1C3E", data & STATUS_MODEL_MASK, case_status[0][31:0]);
    reg_read(ADDR_GAIN, data);
    expect_word("GAIN", data, case_status[1][31:0]);
    reg_read(ADDR_SLOT_VALID, data);
    expect_word("SLOT_VALID", data, case_status[2][31:0]);
    reg_read(ADDR_WINDOWS, data);
    expect_word("WINDOWS", data, case_status[3][31:0]);
  endtask

  // ------------------------------------------------------------------
  // Memory BIST of every bank through the TAP, with the bank numbers, register lengths and tap-bank registers of
  // the interface at this LANES

  typedef struct {
    logic [BANKS-1:0] mask;
    logic [1:0]       pattern;
    bit               inject;
    int               inject_bank;
    int               inject_bit;
    int               inject_addr;
  } bist_run_t;

  function automatic logic [CONFIG_BITS-1:0] config_word(input bist_run_t run);
    logic [CONFIG_BITS-1:0] word;
    word = '0;
    word[9:0] = run.mask[9:0];
    word[19:18] = run.pattern;
    word[28] = run.inject;
    word[32:29] = 4'(run.inject_bank);
    word[37:33] = 5'(run.inject_bit);
    word[45:38] = 8'(run.inject_addr);
    for (int k = 10; k < BANKS; k++) word[46 + k - 10] = run.mask[k];
    return word;
  endfunction

  function automatic logic [31:0] background(input int address, input logic [1:0] pattern);
    case (pattern)
      2'd1: return address % 2 ? 32'h5555_5555 : 32'hAAAA_AAAA;
      2'd2: return address % 2 ? 32'hAAAA_AAAA : 32'h5555_5555;
      default: return '0;
    endcase
  endfunction

  // BIST bank of TAPBANK t = LANES b + l, the tap bank of lane l of branch b
  function automatic int tapbank_bank(input int t);
    int branch;
    int lane;
    branch = t / LANES;
    lane = t % LANES;
    if (lane < 2) return branch == 0 ? lane : 5 + lane;
    return 10 + 2 * (lane - 2) + branch;
  endfunction

  // The shifted value reaches Update-DR only in its last CONFIG_BITS bits, so a longer or shorter register shows in
  // what comes out and in what it holds afterwards.
  task automatic bist_load(input logic [CONFIG_BITS-1:0] settings);
    logic [63:0] data_in;
    logic [63:0] captured;
    data_in = 64'h5A5A_C3C3_5A5A_C3C3;
    data_in[63 -: CONFIG_BITS] = settings;
    jtag_ir(IR_BIST_CONFIG);
    jtag_dr(data_in, 64, captured);
    jtag_dr(data_in, 64, captured);
    expect_word($sformatf("BIST_CONFIG of %0d bits: what comes out after it", CONFIG_BITS),
                captured[63:CONFIG_BITS], 64'(data_in[63 - CONFIG_BITS:0]));
    expect_word("BIST_CONFIG: the settings loaded before", 64'(captured[CONFIG_BITS-1:0]), 64'(settings));
  endtask

  task automatic bist_status(output logic [63:0] status);
    jtag_dr('1, 64, status);
  endtask

  task automatic bist_result(input int select, output logic [44:0] result);
    logic [63:0] captured;
    jtag_dr(64'(select), 45, captured);
    jtag_dr(64'(select), 45, captured);
    result = captured[44:0];
  endtask

  task automatic bist_run(input bist_run_t run, input string name);
    logic [63:0] status;
    logic [63:0] captured;
    logic [44:0] result;
    logic [63:0] expected;
    logic [31:0] data;
    logic [31:0] word;
    real limit;
    bist_load(config_word(run));
    jtag_ir(IR_BIST_RUN);
    jtag_dr(64'd1, 1, captured);
    jtag_ir(IR_BIST_STATUS);
    limit = $realtime + 100.0e3;
    do begin
      bist_status(status);
    end while (status[0] !== 1'b1 && $realtime < limit);

    // done with the failing banks, the register STATUS_BITS long
    expected = '1;
    expected[STATUS_BITS-1:0] = '0;
    expected[0] = 1'b1;
    if (run.inject && run.mask[run.inject_bank]) expected[2 + run.inject_bank] = 1'b1;
    expect_word($sformatf("%s: BIST_STATUS of %0d bits, then ones", name, STATUS_BITS), status, expected);

    // every bank's result, and a select beyond them
    jtag_ir(IR_BIST_RESULT);
    for (int k = 0; k <= BANKS; k++) begin
      bist_result(k, result);
      expected = {41'd0, 4'(k)};
      if (run.inject && k == run.inject_bank && run.mask[k]) begin
        expected[35:4] = 32'd1 << run.inject_bit;
        expected[43:36] = 8'(run.inject_addr);
        expected[44] = 1'b1;
      end
      expect_word($sformatf("%s: BIST_RESULT of bank %0d", name, k), 64'(result), expected);
    end

    // every word of every tap bank holds its background word, with the injected bit inverted where it was written
    for (int t = 0; t < 8; t++) begin
      for (int a = 0; a < 256; a++) begin
        reg_read(ADDR_TAPBANK + 12'(256 * t + a), data);
        word = '0;
        if (t < 2 * LANES) begin
          word = background(a, run.pattern);
          if (run.inject && tapbank_bank(t) == run.inject_bank && a == run.inject_addr) word[run.inject_bit] ^= 1'b1;
        end
        expect_word($sformatf("%s: register %03h, word %0d of %s", name, ADDR_TAPBANK + 12'(256 * t + a), a,
                              t < 2 * LANES ? $sformatf("tap bank %0d (BIST bank %0d)", t, tapbank_bank(t))
                                            : "no tap bank"), 64'(data), 64'(word));
      end
    end

    jtag_ir(IR_BIST_RUN);
    jtag_dr(64'd0, 1, captured);
    jtag_ir(IR_BIST_STATUS);
    limit = $realtime + 10.0e3;
    do begin
      bist_status(status);
    end while (status[1:0] !== 2'b00 && $realtime < limit);
    expect_word({name, ": BIST_STATUS after start fell"}, 64'(status[1:0]), 64'd0);
    $display("lanes %0d %s: %s done", LANES, test_name, name);
  endtask

  // No samples, so no snapshot writes a tap bank. The first run tests every bank, and the others inject a fault into
  // TAPBANK 2 LANES - 1 and TAPBANK 2, which are added banks at LANES = 3 and 4 (11 and 10, or 13 and 10).
  task automatic test_bist();
    bist_run_t run;
    power_on_reset();
    check_id();
    run.mask = '1;
    run.pattern = 2'd1;
    run.inject = 1'b0;
    run.inject_bank = 0;
    run.inject_bit = 0;
    run.inject_addr = 0;
    bist_run(run, "every bank, checkerboard");

    run.inject = 1'b1;
    run.inject_bank = tapbank_bank(2 * LANES - 1);
    run.inject_bit = 17;
    run.inject_addr = 'h5A;
    bist_run(run, $sformatf("every bank, checkerboard, fault in bank %0d", run.inject_bank));

    run.pattern = 2'd2;
    run.inject_bank = tapbank_bank(2);
    run.inject_bit = 3;
    run.inject_addr = 'hC7;
    bist_run(run, $sformatf("every bank, inverse checkerboard, fault in bank %0d", run.inject_bank));
  endtask

  // ------------------------------------------------------------------

  initial begin
    string directory;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    case (test_name)
      "case": begin
        if (!$value$plusargs("case=%s", directory)) directory = "";
        test_name = {"case ", directory};
        test_case(directory);
      end
      "bist": test_bist();
      default: fail({"no such test: ", test_name});
    endcase
    if (check_count == 0) fail("nothing was checked");
    $display("lanes %0d %s: %0d checks, %0d errors", LANES, test_name, check_count, error_count);
    if (error_count == 0) begin
      $display("LANES PASS");
    end else begin
      $display("LANES FAIL");
    end
    $finish;
  end

endmodule
