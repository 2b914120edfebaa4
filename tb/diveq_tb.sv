// Top-level testbench of diveq, one run per +test=NAME
`timescale 1ns/1ps

module diveq_tb;

  // Register map
  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrControl = 12'h001;
  localparam logic [11:0] AddrLoop = 12'h002;
  localparam logic [11:0] AddrWindow = 12'h003;
  localparam logic [11:0] AddrLock = 12'h004;
  localparam logic [11:0] AddrStatus = 12'h008;
  localparam logic [11:0] AddrGain = 12'h00A;
  localparam logic [11:0] AddrSlotValid = 12'h00B;
  localparam logic [11:0] AddrErrorMean = 12'h00C;
  localparam logic [11:0] AddrWindows = 12'h00D;
  localparam logic [11:0] AddrTap = 12'h100;
  localparam logic [11:0] AddrHist = 12'h400;
  localparam logic [11:0] AddrTapBank = 12'h800;

  localparam logic [31:0] ControlReset = 32'h0000_0031;
  localparam logic [31:0] LoopReset = 32'h0004_0A10;
  localparam logic [31:0] WindowReset = 32'h00C0_100A;
  localparam logic [31:0] LockReset = 32'h0000_020C;
  localparam logic [31:0] GainReset = 32'h0400_0400;
  localparam logic [31:0] BistDeniedWord = 32'hB157_B157;
  localparam logic [31:0] ControlSnapForce = 32'h04;
  localparam logic [31:0] ControlPause = 32'h08;

  localparam int StatusCadence = 0;
  localparam int StatusFrozen = 6;
  localparam int StatusBistHold = 7;
  localparam int StatusClearBusy = 8;
  localparam int StatusBistDenied = 9;
  localparam logic [31:0] StatusModelMask = 32'h0000_1C3E;

  // TAP instructions
  localparam logic [3:0] IrIdcode = 4'b0001;
  localparam logic [3:0] IrBistConfig = 4'b0100;
  localparam logic [3:0] IrBistRun = 4'b0101;
  localparam logic [3:0] IrBistStatus = 4'b0110;
  localparam logic [3:0] IrBistResult = 4'b0111;
  localparam logic [3:0] IrBypass = 4'b1111;
  localparam logic [31:0] IdcodeValue = 32'h0D1E_0001;

  // Sizes
  localparam int MaxSamples = 1 << 14;
  localparam int MaxSymbols = 1 << 13;
  localparam int FirstWindowStart = 64;
  localparam int VerdictDelay = 64;

  // Clocks
  real period_ns = 7.2727;
  logic clk_dsp = 1'b0;
  logic clk_reg = 1'b0;
  logic tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #1.3;
    forever #(period_ns / 2.0) clk_dsp = ~clk_dsp;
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

  diveq dut (
    .clk_dsp    (clk_dsp),
    .rst_dsp_n  (rst_dsp_n),
    .smp_a_i    (smp_a_i),
    .smp_a_q    (smp_a_q),
    .smp_b_i    (smp_b_i),
    .smp_b_q    (smp_b_q),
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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Results
  string test_name = "";
  int error_count = 0;
  int check_count = 0;
  real deadline_ns = 1.0e5;
  real test_start_ns = 0.0;

  int printed_count = 0;
  int symbol_error_count = 0;

  function automatic void fail(input string text);
    error_count++;
    if (printed_count < 80) begin
      $display("ERROR %s at %0.3f ns: %s", test_name, $realtime, text);
    end
    printed_count++;
    if (printed_count == 80) begin
      $display("ERROR %s: further errors are only counted", test_name);
    end
  endfunction

  // Symbol mismatches are many once one is wrong, so only the first are shown
  function automatic void fail_symbol(input string text);
    symbol_error_count++;
    if (symbol_error_count <= 12) begin
      fail(text);
    end else begin
      error_count++;
    end
  endfunction

  function automatic void expect_word(input string what, input logic [31:0] got, input logic [31:0] expected);
    check_count++;
    if (got !== expected) begin
      fail($sformatf("%s: expected %08h, got %08h", what, expected, got));
    end
  endfunction

  function automatic void say(input string text);
    $display("%s: %s", test_name, text);
  endfunction

  // Watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime - test_start_ns > deadline_ns) begin
        fail($sformatf("watchdog: still running at %0.0f ns", $realtime));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // SRAM A_BIST_EN quiet cycles, judged by the SRAM model once the power-on reset has acted
  int quiet_violations_seen = 0;

  always @(negedge clk_dsp) begin
    if (sram_macro_checks::quiet_violations != quiet_violations_seen) begin
      fail($sformatf("%0d SRAM operations within a cycle of an A_BIST_EN change (SRAM QUIET lines)",
                     sram_macro_checks::quiet_violations - quiet_violations_seen));
      quiet_violations_seen = sram_macro_checks::quiet_violations;
    end
  end

  // Sizing from ID
  int lanes = 2;
  int cycles_per_symbol = 12;
  int half_symbol = 6;
  int window_k = 10;

  // DSP edges, and edges since rst_dsp_n rose
  longint dsp_edge = 0;
  int dsp_edges_released = 0;

  real dsp_edge_ns [128];

  always @(posedge clk_dsp) begin
    dsp_edge <= dsp_edge + 1;
    dsp_edge_ns[(dsp_edge + 1) % 128] = $realtime;
  end

  // Number of the first clk_dsp edge after a time within the last 120 edges
  function automatic longint first_dsp_edge_after(input real time_ns);
    longint edge_number;
    edge_number = dsp_edge;
    while (edge_number > dsp_edge - 120 && dsp_edge_ns[(edge_number - 1) % 128] > time_ns) edge_number--;
    return edge_number;
  endfunction

  always @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      dsp_edges_released <= 0;
    end else if (dsp_edges_released < 1000) begin
      dsp_edges_released <= dsp_edges_released + 1;
    end
  end

  // ------------------------------------------------------------------
  // Test cases from the reference model

  logic [63:0] case_meta [8];
  logic [63:0] case_config [32];
  logic [63:0] case_samples [MaxSamples];
  logic [63:0] case_expected [MaxSymbols];
  logic [63:0] case_taps [64];
  logic [63:0] case_status [8];
  logic [63:0] case_bins [MaxSymbols];
  logic [63:0] case_tapbanks [1024];
  int case_sample_count = 0;
  int case_symbol_count = 0;
  int case_config_count = 0;
  int case_flags = 0;

  // ------------------------------------------------------------------
  // Sample stream

  typedef enum int {StreamCase, StreamGrid} stream_kind_t;

  typedef struct {
    longint closing_edge;
    int index;
    bit check_value;
    logic [11:0] zi;
    logic [11:0] zq;
    bit check_lock;
    logic lock;
    bit droppable;
  } symbol_expect_t;

  stream_kind_t stream_kind = StreamGrid;
  int stream_samples = 0;
  int stream_symbols = 0;
  bit window_half = 1'b0;
  bit restart_next = 1'b0;
  logic [39:0] sample_history [64];
  bit idle_junk = 1'b1;
  bit idle_toggle = 1'b0;
  bit stream_stop = 1'b0;
  bit stream_running = 1'b0;
  longint next_due = 0;
  longint last_accepted_edge = 0;
  longint last_closing_edge = 0;
  bit grid_lock_check = 1'b0;
  int grid_lock_symbol = 1152;
  int grid_share_a = 8;
  symbol_expect_t expected_symbols [$];

  function automatic logic [11:0] widen(input logic [9:0] part);
    return {{2{part[9]}}, part};
  endfunction

  // Points of the 1024-QAM grid split over both branches, grid_share_a
  // sixteenths to branch a and the rest to branch b. The slicer, the radius
  // error and both phase detectors then see zero error, so the taps and phases
  // keep their reset values and every symbol is known here.
  function automatic logic [39:0] grid_sample();
    int level_i;
    int level_q;
    level_i = 2 * int'($urandom_range(0, 31)) - 31;
    level_q = 2 * int'($urandom_range(0, 31)) - 31;
    return {10'(level_i * grid_share_a), 10'(level_q * grid_share_a), 10'(level_i * (16 - grid_share_a)),
            10'(level_q * (16 - grid_share_a))};
  endfunction

  function automatic logic [39:0] random_sample();
    return 40'({$urandom, $urandom});
  endfunction

  function automatic logic [39:0] next_sample();
    if (stream_kind == StreamCase) return case_samples[stream_samples][39:0];
    return grid_sample();
  endfunction

  function automatic void expect_symbol(input longint closing_edge, input int sample_index);
    symbol_expect_t entry;
    logic [39:0] source;
    entry.closing_edge = closing_edge;
    entry.index = stream_symbols;
    entry.droppable = 1'b0;
    entry.check_value = 1'b0;
    entry.check_lock = 1'b0;
    entry.zi = '0;
    entry.zq = '0;
    entry.lock = 1'b0;
    case (stream_kind)
      StreamCase: begin
        if (stream_symbols >= case_symbol_count) begin
          fail("bench: more symbols than the case holds");
        end else begin
          entry.check_value = 1'b1;
          entry.check_lock = 1'b1;
          entry.lock = case_expected[stream_symbols][24];
          entry.zi = case_expected[stream_symbols][23:12];
          entry.zq = case_expected[stream_symbols][11:0];
        end
      end
      default: begin
        // only tap 11 is set (2.0), so y(n) = 2 x(2n + 1 - 11) and the rotator keeps it
        source = sample_index >= 11 ? sample_history[(sample_index - 11) % 64] : '0;
        entry.check_value = 1'b1;
        entry.zi = 2 * (widen(source[39:30]) + widen(source[19:10]));
        entry.zq = 2 * (widen(source[29:20]) + widen(source[9:0]));
        entry.check_lock = grid_lock_check;
        entry.lock = stream_symbols >= grid_lock_symbol;
      end
    endcase
    expected_symbols.push_back(entry);
  endfunction

  // A valid off the cadence starts a new window; symbols whose MAC may not have
  // finished by then may be dropped.
  function automatic void mark_droppable(input longint restart_edge);
    foreach (expected_symbols[i]) begin
      if (expected_symbols[i].closing_edge >= restart_edge - (cycles_per_symbol + 6)) begin
        expected_symbols[i].droppable = 1'b1;
      end
    end
  endfunction

  // Called at a falling edge: the sample is presented at the next rising edge
  // only, because smp_valid falls again a quarter period after every edge.
  task automatic present_sample(input logic [39:0] word);
    longint edge_number;
    bit accepted;
    edge_number = dsp_edge + 1;
    accepted = rst_dsp_n && (dsp_edges_released + 1 >= 3);
    {smp_a_i, smp_a_q, smp_b_i, smp_b_q} <= word;
    smp_valid <= 1'b1;
    if (accepted) begin
      sample_history[stream_samples % 64] = word;
      if (stream_samples > 0 && edge_number - last_accepted_edge != half_symbol) begin
        restart_next = 1'b1;
        mark_droppable(edge_number);
      end
      if (restart_next) begin
        window_half = 1'b0;
        restart_next = 1'b0;
      end
      if (window_half) begin
        last_closing_edge = edge_number;
        expect_symbol(edge_number, stream_samples);
        stream_symbols++;
        window_half = 1'b0;
      end else begin
        window_half = 1'b1;
      end
      stream_samples++;
      last_accepted_edge = edge_number;
    end
  endtask

  always @(posedge clk_dsp) begin
    #(period_ns / 4.0);
    smp_valid <= 1'b0;
    if (idle_junk) begin
      {smp_a_i, smp_a_q, smp_b_i, smp_b_q} <= random_sample();
    end else if (idle_toggle) begin
      {smp_a_i, smp_a_q, smp_b_i, smp_b_q} <= ~{smp_a_i, smp_a_q, smp_b_i, smp_b_q};
    end
  end

  // One process presents the stream at full rate; a count below 0 runs until
  // stream_stop is set.
  int stream_count = 0;
  bit stream_posted = 1'b0;

  initial begin
    int sent;
    forever begin
      wait (stream_posted);
      sent = 0;
      stream_running = 1'b1;
      while ((stream_count < 0 || sent < stream_count) && !stream_stop) begin
        @(negedge clk_dsp);
        if (dsp_edge + 1 >= next_due) begin
          present_sample(next_sample());
          next_due = dsp_edge + 1 + half_symbol;
          sent++;
        end
      end
      stream_running = 1'b0;
      stream_posted = 1'b0;
    end
  end

  task automatic run_stream(input int count);
    stream_count = count;
    stream_posted = 1'b1;
    wait (!stream_posted);
  endtask

  task automatic start_stream();
    stream_count = -1;
    stream_posted = 1'b1;
    stream_running = 1'b1;
    #0.01;
  endtask

  task automatic stop_stream();
    stream_stop = 1'b1;
    while (stream_running) begin
      @(negedge clk_dsp);
    end
    stream_stop = 1'b0;
  endtask

  task automatic wait_symbols_out();
    int waited;
    waited = 0;
    while (expected_symbols.size() > 0 && waited < 4 * cycles_per_symbol + 64) begin
      @(negedge clk_dsp);
      waited++;
    end
    if (expected_symbols.size() > 0) begin
      fail($sformatf("%0d symbols never appeared", expected_symbols.size()));
      expected_symbols.delete();
    end
    repeat (4) @(negedge clk_dsp);
  endtask

  always @(negedge rst_dsp_n) begin
    stream_samples = 0;
    stream_symbols = 0;
    window_half = 1'b0;
    restart_next = 1'b0;
    foreach (sample_history[i]) begin
      sample_history[i] = '0;
    end
    expected_symbols.delete();
  end

  // ------------------------------------------------------------------
  // Symbol monitor

  bit monitor_on = 1'b0;
  int latency_measured = -1;
  longint last_valid_edge = -1;
  bit gap_tracking = 1'b0;
  int gap_min = 1 << 30;
  int gap_max = 0;
  int symbols_seen = 0;
  int value_errors = 0;
  logic [11:0] held_i = '0;
  logic [11:0] held_q = '0;
  logic held_lock = 1'b0;
  int lock_fall_symbol = -1;
  int lock_rise_symbol = -1;
  bit reset_output_error = 1'b0;
  real symbol_time [MaxSymbols];
  logic [11:0] seen_i [MaxSymbols];
  logic [11:0] seen_q [MaxSymbols];

  function automatic int latency_limit();
    return latency_measured >= 0 ? latency_measured : cycles_per_symbol + 40;
  endfunction

  function automatic void check_outputs();
    symbol_expect_t entry;
    longint output_edge;
    int latency;
    if (!rst_dsp_n) begin
      if ((sym_valid !== 1'b0 || sym_lock !== 1'b0 || sym_i !== '0 || sym_q !== '0) && !reset_output_error) begin
        fail($sformatf("outputs not cleared in reset: valid %b lock %b i %03h q %03h", sym_valid, sym_lock, sym_i,
                       sym_q));
        reset_output_error = 1'b1;
      end
      held_i = '0;
      held_q = '0;
      held_lock = 1'b0;
      last_valid_edge = -1;
      return;
    end
    reset_output_error = 1'b0;

    // Outputs launched at edge dsp_edge are presented to the next stage at the
    // following edge, as samples driven before edge k are presented at k.
    output_edge = dsp_edge + 1;
    while (expected_symbols.size() > 0 && output_edge - expected_symbols[0].closing_edge > latency_limit()) begin
      if (!expected_symbols[0].droppable) begin
        fail_symbol($sformatf("symbol %0d (window closed at edge %0d) did not appear", expected_symbols[0].index,
                       expected_symbols[0].closing_edge));
      end
      void'(expected_symbols.pop_front());
    end

    if (sym_valid === 1'b1) begin
      while (expected_symbols.size() > 0 && expected_symbols[0].droppable && latency_measured >= 0
             && output_edge - expected_symbols[0].closing_edge != latency_measured) begin
        void'(expected_symbols.pop_front());
      end
      if (expected_symbols.size() == 0) begin
        fail_symbol($sformatf("sym_valid with no symbol due (i %0d q %0d)", $signed(sym_i), $signed(sym_q)));
      end else begin
        entry = expected_symbols.pop_front();
        latency = int'(output_edge - entry.closing_edge);
        if (latency_measured < 0) begin
          latency_measured = latency;
          if (latency != cycles_per_symbol + 10) begin
            fail($sformatf("latency %0d cycles, the interface gives C + 10 = %0d", latency, cycles_per_symbol + 10));
          end
        end else if (latency != latency_measured) begin
          fail_symbol($sformatf("symbol %0d: latency %0d cycles, earlier symbols %0d", entry.index, latency,
                         latency_measured));
        end
        if (entry.check_value && (sym_i !== entry.zi || sym_q !== entry.zq)) begin
          value_errors++;
          fail_symbol($sformatf("symbol %0d: expected i %0d q %0d, got i %0d q %0d", entry.index,
                         $signed(entry.zi), $signed(entry.zq), $signed(sym_i), $signed(sym_q)));
        end
        if (entry.check_lock && sym_lock !== entry.lock) begin
          value_errors++;
          fail_symbol($sformatf("symbol %0d: expected sym_lock %b, got %b", entry.index, entry.lock, sym_lock));
        end
        if (gap_tracking && last_valid_edge >= 0) begin
          if (dsp_edge - last_valid_edge < gap_min) gap_min = int'(dsp_edge - last_valid_edge);
          if (dsp_edge - last_valid_edge > gap_max) gap_max = int'(dsp_edge - last_valid_edge);
        end
        if (sym_lock === 1'b0 && held_lock === 1'b1) lock_fall_symbol = entry.index;
        if (sym_lock === 1'b1 && held_lock === 1'b0) lock_rise_symbol = entry.index;
        if (entry.index >= 0 && entry.index < MaxSymbols) begin
          symbol_time[entry.index] = $realtime;
          seen_i[entry.index] = sym_i;
          seen_q[entry.index] = sym_q;
        end
        last_valid_edge = dsp_edge;
        symbols_seen++;
        check_count++;
      end
      held_i = sym_i;
      held_q = sym_q;
      held_lock = sym_lock;
    end else begin
      if (sym_i !== held_i || sym_q !== held_q) begin
        fail_symbol("sym_i or sym_q changed without sym_valid");
        held_i = sym_i;
        held_q = sym_q;
      end
      if (sym_lock !== held_lock) begin
        fail_symbol("sym_lock changed without sym_valid");
        held_lock = sym_lock;
      end
    end
  endfunction

  always @(negedge clk_dsp) begin
    if (monitor_on) begin
      check_outputs();
    end
  end

  // ------------------------------------------------------------------
  // Register port

  int reg_timeout = 600;
  int reg_fast_min = 1 << 30;
  int reg_fast_max = 0;
  bit reg_abandon = 1'b0;
  bit reg_monitor_on = 1'b0;
  int dsp_reset_reg_cycles = 0;
  int dsp_reset_age = 1000;
  int reg_reset_age = 1000;
  logic ack_before = 1'b0;
  logic req_at_edge = 1'b0;

  // The master drives at falling edges, so the request is stable at rising
  // edges and the acknowledge at falling ones.
  always @(posedge clk_reg) begin
    req_at_edge <= reg_req;
  end

  always @(negedge clk_reg) begin
    if (!rst_dsp_n) begin
      dsp_reset_reg_cycles++;
      dsp_reset_age = 0;
    end else begin
      dsp_reset_reg_cycles = 0;
      if (dsp_reset_age < 1000) dsp_reset_age++;
    end
    if (!rst_reg_n) begin
      reg_reset_age = 0;
    end else if (reg_reset_age < 1000) begin
      reg_reset_age++;
    end
    if (reg_monitor_on) begin
      if (!rst_reg_n && reg_ack !== 1'b0) begin
        fail("reg_ack high while rst_reg_n is low");
      end
      if (reg_ack === 1'b1 && ack_before !== 1'b1) begin
        if (req_at_edge !== 1'b1) begin
          fail("reg_ack rose with no request");
        end
        // an acknowledge already in the synchronizer may still arrive
        if (dsp_reset_reg_cycles > 3) begin
          fail($sformatf("reg_ack rose while rst_dsp_n had been low for %0d clk_reg cycles", dsp_reset_reg_cycles));
        end
      end
      if (reg_ack === 1'b0 && ack_before === 1'b1 && req_at_edge === 1'b1 && reg_reset_age > 3 && dsp_reset_age > 3)
      begin
        fail("reg_ack fell while reg_req was still high");
      end
    end
    ack_before = reg_ack;
  end

  // One process performs every register access, so that the many calls below
  // stay small. done is 0 when the access was abandoned by a port reset.
  bit reg_posted = 1'b0;
  bit posted_write = 1'b0;
  logic [11:0] posted_address = '0;
  logic [31:0] posted_data = '0;
  logic [31:0] result_data = '0;
  int result_cycles = 0;
  bit result_done = 1'b0;

  initial begin
    forever begin
      wait (reg_posted);
      perform_access(posted_write, posted_address, posted_data, result_data, result_cycles, result_done);
      reg_posted = 1'b0;
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int cycles, output bit done);
    if (reg_posted) begin
      fail("bench: overlapping register accesses");
    end
    posted_write = write;
    posted_address = address;
    posted_data = data;
    reg_posted = 1'b1;
    wait (!reg_posted);
    read_data = result_data;
    cycles = result_cycles;
    done = result_done;
  endtask

  task automatic perform_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output int cycles, output bit done);
    int waited;
    read_data = '0;
    done = 1'b0;
    cycles = 0;
    @(negedge clk_reg);
    waited = 0;
    while (reg_ack !== 1'b0 && waited < reg_timeout && !reg_abandon) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_abandon) begin
      return;
    end
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    while (!reg_abandon && cycles < reg_timeout) begin
      @(negedge clk_reg);
      cycles++;
      if (reg_ack === 1'b1) break;
    end
    if (reg_abandon) begin
      return;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register %s of %03h not acknowledged in %0d clk_reg cycles", write ? "write" : "read", address,
                     reg_timeout));
      reg_req <= 1'b0;
      return;
    end
    read_data = reg_rdata;
    done = 1'b1;
    reg_req <= 1'b0;
    reg_we <= 1'($urandom);
    reg_addr <= 12'($urandom);
    reg_wdata <= $urandom;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack === 1'b1 && waited < reg_timeout && !reg_abandon);
    if (reg_ack === 1'b1 && !reg_abandon) begin
      fail($sformatf("reg_ack stayed high after reg_req fell (address %03h)", address));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    int cycles;
    bit done;
    reg_access(1'b1, address, data, ignored, cycles, done);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int cycles;
    bit done;
    reg_access(1'b0, address, '0, data, cycles, done);
  endtask

  task automatic reg_read_timed(input logic [11:0] address, output logic [31:0] data, output int cycles);
    bit done;
    reg_access(1'b0, address, '0, data, cycles, done);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    expect_word(what, data & mask, expected & mask);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(AddrStatus, status);
  endtask

  task automatic wait_status_bit(input int bit_index, input bit value, input real limit_ns, input string what,
                                 output bit seen);
    logic [31:0] status;
    real started;
    started = $realtime;
    seen = 1'b0;
    while ($realtime - started < limit_ns) begin
      read_status(status);
      if (status[bit_index] == value) begin
        seen = 1'b1;
        return;
      end
    end
    fail($sformatf("%s: STATUS bit %0d not %b within %0.0f ns", what, bit_index, value, limit_ns));
  endtask

  task automatic measure_register_port();
    logic [31:0] data;
    int cycles;
    repeat (8) begin
      reg_read_timed(AddrId, data, cycles);
      if (cycles < reg_fast_min) reg_fast_min = cycles;
      if (cycles > reg_fast_max) reg_fast_max = cycles;
    end
    say($sformatf("free register access %0d to %0d clk_reg cycles from request to acknowledge", reg_fast_min,
                  reg_fast_max));
  endtask

  // clk_reg cycles that a read of an SRAM may take beyond a free access
  function automatic int sram_read_allowance();
    return int'($ceil((cycles_per_symbol + 4) * period_ns / 20.0)) + 2;
  endfunction

  // ------------------------------------------------------------------
  // TAP

  typedef enum logic [3:0] {
    TapReset, TapIdle, TapSelectDr, TapCaptureDr, TapShiftDr, TapExit1Dr, TapPauseDr, TapExit2Dr, TapUpdateDr,
    TapSelectIr, TapCaptureIr, TapShiftIr, TapExit1Ir, TapPauseIr, TapExit2Ir, TapUpdateIr
  } tap_state_t;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic tms);
    case (state)
      TapReset: return tms ? TapReset : TapIdle;
      TapIdle: return tms ? TapSelectDr : TapIdle;
      TapSelectDr: return tms ? TapSelectIr : TapCaptureDr;
      TapCaptureDr: return tms ? TapExit1Dr : TapShiftDr;
      TapShiftDr: return tms ? TapExit1Dr : TapShiftDr;
      TapExit1Dr: return tms ? TapUpdateDr : TapPauseDr;
      TapPauseDr: return tms ? TapExit2Dr : TapPauseDr;
      TapExit2Dr: return tms ? TapUpdateDr : TapShiftDr;
      TapUpdateDr: return tms ? TapSelectDr : TapIdle;
      TapSelectIr: return tms ? TapReset : TapCaptureIr;
      TapCaptureIr: return tms ? TapExit1Ir : TapShiftIr;
      TapShiftIr: return tms ? TapExit1Ir : TapShiftIr;
      TapExit1Ir: return tms ? TapUpdateIr : TapPauseIr;
      TapPauseIr: return tms ? TapExit2Ir : TapPauseIr;
      TapExit2Ir: return tms ? TapUpdateIr : TapShiftIr;
      default: return tms ? TapSelectDr : TapIdle;
    endcase
  endfunction

  tap_state_t tap_state = TapReset;
  int tap_edges_released = 0;
  bit tap_monitor_on = 1'b0;
  bit tap_abort = 1'b0;

  // The TAP ignores the first two edges after rst_tap_n rises (reset synchronizer)
  always @(posedge tck or negedge rst_tap_n) begin
    if (!rst_tap_n) begin
      tap_state <= TapReset;
      tap_edges_released <= 0;
    end else if (tap_edges_released < 2) begin
      tap_edges_released <= tap_edges_released + 1;
      tap_state <= TapReset;
    end else begin
      tap_state <= tap_next(tap_state, tap_tms);
    end
  end

  always @(negedge tck) begin
    if (tap_monitor_on) begin
      if (tap_tdo_en !== (rst_tap_n && (tap_state == TapShiftDr || tap_state == TapShiftIr))) begin
        fail($sformatf("tap_tdo_en %b in TAP state %s", tap_tdo_en, tap_state.name()));
      end
      if ((!rst_tap_n || (tap_state != TapShiftDr && tap_state != TapShiftIr)) && tap_tdo !== 1'b0) begin
        fail($sformatf("tap_tdo high in TAP state %s%s", tap_state.name(), rst_tap_n ? "" : " with rst_tap_n low"));
      end
    end
  end

  task automatic tck_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tdo = tap_tdo;
    if (tap_abort) begin
      tap_tms <= 1'b1;
      tap_tdi <= 1'b0;
    end else begin
      tap_tms <= tms;
      tap_tdi <= tdi;
    end
  endtask

  task automatic tap_settle();
    @(posedge tck);
    #1.0;
  endtask

  // Five TMS-high cycles, then Run-Test/Idle
  task automatic jtag_reset_by_tms();
    logic tdo;
    repeat (5) tck_step(1'b1, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
    tap_settle();
  endtask

  // One process performs every scan, from Run-Test/Idle back to it; bit i of
  // data_out is the i-th bit out.
  bit scan_posted = 1'b0;
  bit posted_instruction = 1'b0;
  logic [63:0] posted_scan_in = '0;
  int posted_length = 0;
  int posted_pause_at = -1;
  logic [63:0] scan_result = '0;

  initial begin
    forever begin
      wait (scan_posted);
      perform_scan(posted_instruction, posted_scan_in, posted_length, posted_pause_at, scan_result);
      scan_posted = 1'b0;
    end
  end

  // pause_at >= 0 leaves the shift after that bit through Exit1, Pause and Exit2
  task automatic jtag_scan_pausing(input bit instruction, input logic [63:0] data_in, input int length,
                                   input int pause_at, output logic [63:0] data_out);
    posted_instruction = instruction;
    posted_scan_in = data_in;
    posted_length = length;
    posted_pause_at = pause_at;
    scan_posted = 1'b1;
    wait (!scan_posted);
    data_out = scan_result;
  endtask

  task automatic jtag_scan(input bit instruction, input logic [63:0] data_in, input int length,
                           output logic [63:0] data_out);
    jtag_scan_pausing(instruction, data_in, length, -1, data_out);
  endtask

  task automatic perform_scan(input bit instruction, input logic [63:0] data_in, input int length,
                              input int pause_at, output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    if (tap_state == TapReset && !tap_abort) begin
      tck_step(1'b0, 1'b0, tdo);
      tap_settle();
    end
    if (tap_state != TapIdle && !tap_abort) begin
      fail($sformatf("bench: scan started in TAP state %s", tap_state.name()));
    end
    tck_step(1'b1, 1'b0, tdo);
    if (instruction) tck_step(1'b1, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tck_step(i == length - 1 || i == pause_at, data_in[i], tdo);
      data_out[i] = tdo;
      if (i == pause_at && i < length - 1) begin
        tck_step(1'b0, 1'b0, tdo);
        tck_step(1'b0, 1'b0, tdo);
        tck_step(1'b1, 1'b0, tdo);
        tck_step(1'b0, 1'b0, tdo);
      end
    end
    tck_step(1'b1, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
    tap_settle();
  endtask

  task automatic jtag_ir(input logic [3:0] instruction);
    logic [63:0] captured;
    jtag_scan(1'b1, 64'(instruction), 4, captured);
    if (!tap_abort && captured[3:0] !== 4'b0001) begin
      fail($sformatf("Capture-IR gave %04b, expected 0001", captured[3:0]));
    end
  endtask

  task automatic jtag_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    jtag_scan(1'b0, data_in, length, data_out);
  endtask

  // ------------------------------------------------------------------
  // Memory BIST through the TAP

  function automatic logic [45:0] bist_settings(input logic [9:0] mask, input bit reverse, input logic [6:0] stride,
                                                input logic [1:0] pattern, input logic [7:0] seed, input bit inject,
                                                input logic [3:0] inject_bank, input logic [4:0] inject_bit,
                                                input logic [7:0] inject_addr);
    return {inject_addr, inject_bit, inject_bank, inject, seed, pattern, stride, reverse, mask};
  endfunction

  function automatic logic [31:0] lfsr_word(input logic [7:0] address, input logic [7:0] seed);
    logic [31:0] r;
    r = {address ^ seed, 24'h0};
    for (int i = 0; i < 8; i++) begin
      r = r[31] ? ((r << 1) ^ 32'h04C1_1DB7) : (r << 1);
    end
    return r;
  endfunction

  function automatic logic [31:0] background(input logic [7:0] address, input logic [45:0] settings);
    case (settings[19:18])
      2'd0: return 32'h0000_0000;
      2'd1: return address[0] ? 32'h5555_5555 : 32'hAAAA_AAAA;
      2'd2: return address[0] ? 32'hAAAA_AAAA : 32'h5555_5555;
      default: return lfsr_word(address, settings[27:20]);
    endcase
  endfunction

  // BIST bank number of tap bank register t
  function automatic int tapbank_bist_bank(input int t);
    case (t)
      0: return 0;
      1: return 1;
      2: return 5;
      default: return 6;
    endcase
  endfunction

  // Stuck-at cell that the SRAM model puts in one bank for +stuck_cell=NAME:ADDRESS:BIT:VALUE. March C- must
  // find it in every run that tests the bank, while the fault injection is only in the write data.
  int stuck_bank = -1;
  logic [7:0] stuck_address = '0;
  int stuck_bit = 0;
  bit stuck_value = 1'b0;

  function automatic int bank_number(input string name);
    string names [10];
    names = '{"u_tapbank_a0", "u_tapbank_a1", "u_hist_a0", "u_hist_a1", "u_hist_s0", "u_tapbank_b0", "u_tapbank_b1",
              "u_hist_b0", "u_hist_b1", "u_hist_s1"};
    foreach (names[k]) begin
      if (names[k] == name) return k;
    end
    return -1;
  endfunction

  task automatic read_stuck_cell();
    string text;
    string spaced;
    string name;
    int address;
    int value;
    if (!$value$plusargs("stuck_cell=%s", text)) return;
    spaced = "";
    for (int i = 0; i < text.len(); i++) begin
      spaced = {spaced, text.substr(i, i) == ":" ? " " : text.substr(i, i)};
    end
    if ($sscanf(spaced, "%s %h %d %d", name, address, stuck_bit, value) != 4 || bank_number(name) < 0
        || stuck_bit < 0 || stuck_bit > 31) begin
      fail($sformatf("+stuck_cell=%s does not name a bank, word, bit and value as NAME:ADDRESS:BIT:VALUE", text));
      return;
    end
    stuck_bank = bank_number(name);
    stuck_address = 8'(address);
    stuck_value = value != 0;
    say($sformatf("bank %0d (%s) has word %02h bit %0d stuck at %0d", stuck_bank, name, stuck_address, stuck_bit,
                  stuck_value));
  endtask

  // Banks that a run with these settings must report as failed because of the stuck cell
  function automatic logic [9:0] stuck_fail(input logic [45:0] settings);
    if (stuck_bank < 0 || !settings[stuck_bank]) return '0;
    return 10'(1 << stuck_bank);
  endfunction

  logic [45:0] bist_loaded = '0;
  bit bist_loaded_known = 1'b0;
  real bist_start_ns = 0.0;
  real bist_done_ns = 0.0;

  task automatic bist_load(input logic [45:0] settings);
    logic [63:0] captured;
    jtag_ir(IrBistConfig);
    jtag_dr(64'(settings), 46, captured);
    if (bist_loaded_known && captured[45:0] !== bist_loaded) begin
      fail($sformatf("BIST_CONFIG captured %012h, loaded before %012h", captured[45:0], bist_loaded));
    end
    bist_loaded = settings;
    bist_loaded_known = 1'b1;
  endtask

  task automatic bist_start_bit(input bit value, output bit captured_start);
    logic [63:0] captured;
    jtag_ir(IrBistRun);
    jtag_dr(64'(value), 1, captured);
    captured_start = captured[0];
  endtask

  task automatic bist_status(output logic [11:0] status);
    logic [63:0] captured;
    jtag_dr('0, 12, captured);
    status = captured[11:0];
  endtask

  // Starts a run with the loaded settings and waits for done; leaves start high
  task automatic bist_start_and_wait(output logic [9:0] bank_fail);
    logic [11:0] status;
    bit captured_start;
    real limit;
    bank_fail = '1;
    bist_start_bit(1'b1, captured_start);
    if (captured_start !== 1'b0) begin
      fail("BIST_RUN captured start high before the run");
    end
    bist_start_ns = $realtime;
    jtag_ir(IrBistStatus);
    limit = $realtime + 200.0 * 1000.0;
    status = '0;
    while ($realtime < limit) begin
      bist_status(status);
      if (status[0]) break;
      if (status[1] !== 1'b1) begin
        fail($sformatf("BIST_STATUS %03h: busy low before done", status));
      end
      if (status[11:2] !== '0) begin
        fail($sformatf("BIST_STATUS %03h: bank_fail not zero before done", status));
      end
    end
    if (!status[0]) begin
      fail("BIST done never rose");
      return;
    end
    bist_done_ns = $realtime;
    if (status[1] !== 1'b0) begin
      fail($sformatf("BIST_STATUS %03h: busy high with done", status));
    end
    bank_fail = status[11:2];
  endtask

  // Lowers start and waits for done to fall
  task automatic bist_release();
    logic [11:0] status;
    bit captured_start;
    real limit;
    bist_start_bit(1'b0, captured_start);
    if (captured_start !== 1'b1) begin
      fail("BIST_RUN captured start low at the end of a run");
    end
    jtag_ir(IrBistStatus);
    limit = $realtime + 20.0 * 1000.0;
    status = '1;
    while ($realtime < limit) begin
      bist_status(status);
      if (status[1:0] == 2'b00) break;
    end
    if (status[1:0] != 2'b00) begin
      fail($sformatf("BIST done or busy did not fall after start fell (status %03h)", status));
    end
  endtask

  // Shifts select in and returns the result captured for the previous select
  task automatic bist_result_shift(input logic [3:0] select, output logic [44:0] result);
    logic [63:0] captured;
    jtag_dr(64'(select), 45, captured);
    result = captured[44:0];
  endtask

  task automatic bist_read_result(input logic [3:0] bank, output logic [44:0] result);
    logic [44:0] ignored;
    jtag_ir(IrBistResult);
    bist_result_shift(bank, ignored);
    bist_result_shift(bank, result);
    if (result[3:0] !== bank) begin
      fail($sformatf("BIST_RESULT select field %0d, selected %0d", result[3:0], bank));
    end
  endtask

  task automatic check_tap_bank_contents(input logic [45:0] settings, input string when);
    logic [31:0] data;
    logic [31:0] expected;
    int address;
    for (int t = 0; t < 4; t++) begin
      if (!settings[tapbank_bist_bank(t)]) continue;
      for (int i = 0; i < 6; i++) begin
        address = i == 0 ? 0 : (i == 1 ? 255 : $urandom_range(0, 255));
        if (settings[28] && int'(settings[32:29]) == tapbank_bist_bank(t) && i == 2) begin
          address = int'(settings[45:38]);
        end
        reg_read(AddrTapBank + 12'(256 * t + address), data);
        expected = background(8'(address), settings);
        if (settings[28] && int'(settings[32:29]) == tapbank_bist_bank(t) && address == int'(settings[45:38])) begin
          expected[settings[37:33]] = ~expected[settings[37:33]];
        end
        if (stuck_bank == tapbank_bist_bank(t) && address == int'(stuck_address)) begin
          expected[stuck_bit] = stuck_value;
        end
        expect_word($sformatf("%s: TAPBANK %0d word %02h after the run", when, t, address), data, expected);
      end
    end
  endtask

  // The stuck cell's result is exactly its bit and its address, because no other read of its bank fails
  task automatic check_stuck_result(input logic [45:0] settings, input string when);
    logic [44:0] result;
    if (stuck_fail(settings) == '0) return;
    bist_read_result(4'(stuck_bank), result);
    expect_word({when, ": fail_bits of the bank with the stuck cell"}, result[35:4], 32'h1 << stuck_bit);
    expect_word({when, ": first_addr of the bank with the stuck cell"}, 32'(result[43:36]), 32'(stuck_address));
    expect_word({when, ": failed of the bank with the stuck cell"}, 32'(result[44]), 32'h1);
  endtask

  task automatic bist_full_run(input logic [45:0] settings, input string when, input logic [9:0] injected_fail);
    logic [9:0] bank_fail;
    logic [9:0] expected_fail;
    logic [44:0] result;
    logic [3:0] other;
    if (settings[28] && int'(settings[32:29]) == stuck_bank) begin
      fail({when, ": bench: injection into the bank with the stuck cell"});
    end
    expected_fail = injected_fail | stuck_fail(settings);
    bist_load(settings);
    bist_start_and_wait(bank_fail);
    if (bank_fail !== expected_fail) begin
      fail($sformatf("%s: bank_fail %03h, expected %03h", when, bank_fail, expected_fail));
    end
    check_stuck_result(settings, when);
    if (settings[28]) begin
      bist_read_result(4'(settings[32:29]), result);
      if (settings[settings[32:29]]) begin
        expect_word({when, ": fail_bits of the injected bank"}, result[35:4], 32'h1 << settings[37:33]);
        expect_word({when, ": first_addr of the injected bank"}, 32'(result[43:36]), 32'(settings[45:38]));
        expect_word({when, ": failed of the injected bank"}, 32'(result[44]), 32'h1);
      end else begin
        expect_word({when, ": result of an injected bank outside the mask"}, 32'(result[44:4]), 32'h0);
      end
    end
    do begin
      other = 4'((int'(settings[32:29]) + $urandom_range(1, 9)) % 10);
    end while (int'(other) == stuck_bank);
    bist_read_result(other, result);
    expect_word($sformatf("%s: result of passing bank %0d", when, other), 32'(result[44:4]), 32'h0);
    expect_word($sformatf("%s: fail_bits of passing bank %0d", when, other), result[35:4], 32'h0);
    bist_release();
    say($sformatf("%s: %0.1f us from start to done seen", when, (bist_done_ns - bist_start_ns) / 1000.0));
  endtask

  // ------------------------------------------------------------------
  // Resets

  // The clocks run before the resets fall, so that every reset synchronizer
  // output sees a falling edge in a two-state simulation too.
  task automatic power_on_reset();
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
    monitor_on = 1'b1;
    reg_monitor_on = 1'b1;
    tap_monitor_on = 1'b1;
  endtask

  // Releases rst_dsp_n at a falling edge of clk_dsp and presents junk at the
  // first two rising edges, which the interface says are ignored, so a stream
  // started next has its first sample at the third edge.
  task automatic release_dsp_reset_with_junk();
    @(negedge clk_dsp);
    rst_dsp_n = 1'b1;
    present_sample(random_sample());
    @(negedge clk_dsp);
    present_sample(random_sample());
    next_due = 0;
  endtask

  // Asserts rst_dsp_n at a random point of a clk_dsp period, keeps it low for
  // the given cycles and restarts a grid stream with junk at the first edges.
  task automatic dsp_reset_pulse(input int low_cycles, input bit restart);
    #(period_ns * $urandom_range(5, 95) / 100.0);
    rst_dsp_n = 1'b0;
    if (stream_running) stop_stream();
    repeat (low_cycles) @(negedge clk_dsp);
    release_dsp_reset_with_junk();
    if (restart) begin
      stream_kind = StreamGrid;
      start_stream();
    end
  endtask

  task automatic read_id();
    logic [31:0] id;
    reg_read(AddrId, id);
    if (id[31:8] !== 24'hD1E001 || !(id[7:0] inside {8'd2, 8'd3, 8'd4})) begin
      fail($sformatf("ID %08h, expected D1E001 and LANES 2 to 4", id));
      return;
    end
    lanes = int'(id[7:0]);
    cycles_per_symbol = 24 / lanes;
    half_symbol = cycles_per_symbol / 2;
  endtask

  // ------------------------------------------------------------------
  // Model cases

  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("missing vector file %s", path));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Every tap bank word that a snapshot writes: 2 LANES banks of 16 slots
  function automatic int tapbank_words();
    return 2 * lanes * 16 * cycles_per_symbol;
  endfunction

  task automatic load_case(input string name, output bit loaded);
    string directory;
    loaded = 1'b0;
    directory = {"tests/cases/", name, "/"};
    foreach (case_meta[i]) case_meta[i] = '1;
    foreach (case_config[i]) case_config[i] = '1;
    foreach (case_samples[i]) case_samples[i] = '1;
    foreach (case_expected[i]) case_expected[i] = '1;
    foreach (case_taps[i]) case_taps[i] = '1;
    foreach (case_status[i]) case_status[i] = '1;
    if (!file_present({directory, "meta.mem"}) || !file_present({directory, "config.mem"})
        || !file_present({directory, "samples.mem"}) || !file_present({directory, "expected.mem"})
        || !file_present({directory, "taps.mem"}) || !file_present({directory, "status.mem"})) begin
      return;
    end
    $readmemh({directory, "meta.mem"}, case_meta);
    if (case_meta[3][63:32] != 0) begin
      fail({directory, "meta.mem: fewer than four words"});
      return;
    end
    case_sample_count = int'(case_meta[0][31:0]);
    case_symbol_count = int'(case_meta[1][31:0]);
    case_config_count = int'(case_meta[2][31:0]);
    case_flags = int'(case_meta[3][31:0]);
    if (case_sample_count != 2 * case_symbol_count || case_sample_count > MaxSamples || case_symbol_count == 0
        || case_config_count > 32) begin
      fail($sformatf("%smeta.mem: %0d samples, %0d symbols, %0d config writes do not fit", directory,
                     case_sample_count, case_symbol_count, case_config_count));
      return;
    end
    $readmemh({directory, "config.mem"}, case_config);
    $readmemh({directory, "samples.mem"}, case_samples);
    $readmemh({directory, "expected.mem"}, case_expected);
    $readmemh({directory, "taps.mem"}, case_taps);
    $readmemh({directory, "status.mem"}, case_status);
    if (case_config_count > 0 && case_config[case_config_count - 1][63:44] != 0) begin
      fail({directory, "config.mem: fewer words than meta.mem gives"});
      return;
    end
    if (case_samples[case_sample_count - 1][63:40] != 0 || case_expected[case_symbol_count - 1][63:25] != 0) begin
      fail({directory, "samples.mem or expected.mem: fewer words than meta.mem gives"});
      return;
    end
    if ((case_sample_count < MaxSamples && case_samples[case_sample_count][63:40] == 0)
        || (case_symbol_count < MaxSymbols && case_expected[case_symbol_count][63:25] == 0)) begin
      fail({directory, "samples.mem or expected.mem: more words than meta.mem gives"});
      return;
    end
    if (case_flags[0] && case_taps[47][63:32] != 0) begin
      fail({directory, "taps.mem: fewer than 48 words"});
      return;
    end
    if (case_flags[1] && case_status[3][63:32] != 0) begin
      fail({directory, "status.mem: fewer than 4 words"});
      return;
    end
    if (case_flags[2]) begin
      foreach (case_bins[i]) case_bins[i] = '1;
      foreach (case_tapbanks[i]) case_tapbanks[i] = '1;
      if (!file_present({directory, "bins.mem"}) || !file_present({directory, "tapbanks.mem"})) return;
      $readmemh({directory, "bins.mem"}, case_bins);
      $readmemh({directory, "tapbanks.mem"}, case_tapbanks);
      if (case_bins[case_symbol_count - 1][63:24] != 0
          || (case_symbol_count < MaxSymbols && case_bins[case_symbol_count][63:24] == 0)) begin
        fail({directory, "bins.mem: not one word per symbol"});
        return;
      end
      if (case_tapbanks[tapbank_words() - 1][63:32] != 0 || case_tapbanks[tapbank_words()][63:32] == 0) begin
        fail($sformatf("%stapbanks.mem: not %0d words", directory, tapbank_words()));
        return;
      end
    end
    loaded = 1'b1;
    say($sformatf("case %s: %0d symbols, %0d config writes, flags %0d", name, case_symbol_count, case_config_count,
                  case_flags));
  endtask

  task automatic write_case_config();
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    for (int i = 0; i < case_config_count; i++) begin
      reg_write(case_config[i][43:32], case_config[i][31:0]);
    end
    for (int i = 0; i < case_config_count; i++) begin
      address = case_config[i][43:32];
      data = case_config[i][31:0];
      case (address)
        AddrControl: mask = 32'h0000_003F;
        AddrLoop: mask = 32'h000F_0F1F;
        AddrWindow: mask = 32'h00FF_FF1F;
        AddrLock: mask = 32'h0000_0FFF;
        default: mask = '0;
      endcase
      if (mask != 0) begin
        reg_expect(address, mask, data, $sformatf("config register %03h read back", address));
      end
      if (address == AddrWindow) begin
        window_k = int'(data[4:0]);
      end
    end
  endtask

  task automatic compare_case_taps(input string name);
    logic [31:0] data;
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 24; k++) begin
        reg_read(AddrTap + 12'(32 * b + k), data);
        expect_word($sformatf("%s: final tap %0d of branch %s (TAP %03h)", name, k, b == 0 ? "a" : "b",
                              AddrTap + 12'(32 * b + k)), data, case_taps[24 * b + k][31:0]);
      end
    end
  endtask

  function automatic int slicer_error(input logic [11:0] part);
    int z;
    int d;
    z = int'($signed(part));
    d = ((z >>> 6) <<< 6) + 32;
    if (d > 992) d = 992;
    if (d < -992) d = -992;
    return z > d ? z - d : d - z;
  endfunction

  // ERROR_MEAN of the last judged window, from the symbols seen at the port
  function automatic logic [31:0] error_mean_of(input int window);
    longint total;
    int first;
    first = FirstWindowStart + window * (1 << window_k);
    total = 0;
    for (int n = first; n < first + (1 << window_k) && n < MaxSymbols; n++) begin
      total += slicer_error(seen_i[n]) + slicer_error(seen_q[n]);
    end
    total = total >> window_k;
    return total > 65535 ? 32'hFFFF : 32'(total);
  endfunction

  task automatic compare_case_status(input string name);
    logic [31:0] data;
    reg_read(AddrStatus, data);
    expect_word({name, ": STATUS & 0x1C3E after the last symbol"}, data & StatusModelMask, case_status[0][31:0]);
    if (data[StatusCadence]) begin
      fail({name, ": STATUS.cadence_error set by a full-rate stream"});
    end
    reg_read(AddrGain, data);
    expect_word({name, ": GAIN after the last symbol"}, data, case_status[1][31:0]);
    reg_read(AddrSlotValid, data);
    expect_word({name, ": SLOT_VALID after the last symbol"}, data, case_status[2][31:0]);
    reg_read(AddrWindows, data);
    expect_word({name, ": WINDOWS after the last symbol"}, data, case_status[3][31:0]);
    if (case_status[3][31:0] > 0) begin
      reg_read(AddrErrorMean, data);
      expect_word({name, ": ERROR_MEAN of the last window, from its symbols"}, data,
                  error_mean_of(int'(case_status[3][31:0]) - 1));
    end
  endtask

  // Runs one model case; the block is fresh from rst_dsp_n on entry. A
  // process that reads registers while the case streams holds side_reads_busy
  // until its last access, so that the reads after the case do not overlap it.
  bit case_ended = 1'b0;
  bit side_reads_busy = 1'b0;

  task automatic run_case(input string name, output bit ran);
    bit loaded;
    int errors_before;
    ran = 1'b0;
    case_ended = 1'b0;
    load_case(name, loaded);
    if (!loaded) begin
      case_ended = 1'b1;
      return;
    end
    window_k = 10;
    write_case_config();
    stream_kind = StreamCase;
    errors_before = value_errors;
    run_stream(case_sample_count);
    wait_symbols_out();
    wait (!side_reads_busy);
    case_ended = 1'b1;
    if (stream_symbols != case_symbol_count) begin
      fail($sformatf("%s: %0d symbols presented, the case holds %0d", name, stream_symbols, case_symbol_count));
    end
    if (case_flags[0]) compare_case_taps(name);
    if (case_flags[1]) compare_case_status(name);
    say($sformatf("case %s: %0d symbols compared, %0d mismatches", name, case_symbol_count,
                  value_errors - errors_before));
    ran = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // workload, virus and the other model cases

  task automatic test_workload();
    bit ran;
    deadline_ns = 1.2e6;
    gap_tracking = 1'b1;
    run_case("workload", ran);
    if (!ran) return;
    if (gap_min != gap_max || gap_max != cycles_per_symbol) begin
      fail($sformatf("symbols %0d to %0d cycles apart at full rate, C is %0d", gap_min, gap_max, cycles_per_symbol));
    end
    if (latency_measured < 0) begin
      fail("no latency measured");
      return;
    end
    $display("FIGURE cycles_per_symbol %0d", gap_max);
    $display("FIGURE latency_cycles %0d", latency_measured);
  endtask

  // ------------------------------------------------------------------
  // Power virus

  // The virus case complements the upper seven bits of every part at every
  // sample and draws the lower three, so each part stays within eight codes of
  // full scale and toggles at least seven of its ten bits. Between samples the
  // bench complements every sample port at each clk_dsp cycle.
  localparam int VirusFullScale = 504;
  localparam int VirusToggleBits = 7;
  localparam int VirusLargestStep = 8;
  localparam int VirusPollSymbols = 128;
  localparam int VirusBinsRead = 48;
  localparam int VirusCheckedWindow = 2;
  localparam int VirusTailSymbols = 32;

  // +virus_fault runs: a register write after window 2 has closed, so that
  // its bins still match the case, or one tap-bank read in mid-window
  localparam int VirusFaultSymbol = 3140;
  localparam int VirusSkipSymbol = 700;

  typedef struct {
    real start_ns;
    real end_ns;
    logic [31:0] control;
    logic [31:0] loop;
    logic [31:0] status;
  } virus_poll_t;

  string virus_fault = "";
  bit virus_fault_done = 1'b0;
  bit virus_recording = 1'b0;
  int virus_sample_count = 0;
  real virus_sample_time [MaxSamples];
  logic [39:0] virus_sample_word [MaxSamples];
  virus_poll_t virus_polls [$];
  int virus_next_poll = 0;
  logic [31:0] virus_control = ControlReset;
  logic [31:0] virus_pause = '0;
  logic [31:0] virus_loop = LoopReset;

  // histogram results of window 0, kept for the summary after the case
  bit virus_frozen = 1'b0;
  int virus_bin_reads = 0;
  int virus_bin_mismatches = 0;
  int virus_port_bin_mismatches = 0;
  int virus_bins_chosen [3];
  int virus_covered [3];
  int virus_uncovered_run [3];

  // Samples as the block takes them
  always @(posedge clk_dsp) begin
    if (virus_recording && smp_valid === 1'b1 && virus_sample_count < MaxSamples) begin
      virus_sample_time[virus_sample_count] = $realtime;
      virus_sample_word[virus_sample_count] = {smp_a_i, smp_a_q, smp_b_i, smp_b_q};
      virus_sample_count++;
    end
  end

  function automatic logic [31:0] case_register(input logic [11:0] address, input logic [31:0] reset_value);
    logic [31:0] value;
    value = reset_value;
    for (int i = 0; i < case_config_count; i++) begin
      if (case_config[i][43:32] == address) value = case_config[i][31:0];
    end
    return value;
  endfunction

  function automatic bit full_scale(input logic [9:0] part);
    int value;
    value = int'($signed(part));
    return value >= VirusFullScale || value < -VirusFullScale;
  endfunction

  function automatic int sum_bin(input logic [11:0] zi, input logic [11:0] zq);
    longint rho;
    rho = longint'($signed(zi)) * longint'($signed(zi)) + longint'($signed(zq)) * longint'($signed(zq));
    return rho >> 12 > 255 ? 255 : int'(rho >> 12);
  endfunction

  task automatic virus_poll();
    virus_poll_t poll;
    poll.start_ns = $realtime;
    reg_read(AddrControl, poll.control);
    reg_read(AddrLoop, poll.loop);
    read_status(poll.status);
    poll.end_ns = $realtime;
    virus_polls.push_back(poll);
  endtask

  // Polls of CONTROL, LOOP and STATUS, and the register writes or reads of a
  // +virus_fault run, between the other reads of the case
  task automatic virus_due_actions();
    logic [31:0] data;
    if (stream_symbols >= virus_next_poll) begin
      virus_poll();
      virus_next_poll = stream_symbols + VirusPollSymbols;
    end
    if (virus_fault_done) return;
    if (virus_fault == "step" && stream_symbols >= VirusFaultSymbol) begin
      virus_loop = {virus_loop[31:5], 5'(VirusLargestStep + 1)};
      reg_write(AddrLoop, virus_loop);
      virus_fault_done = 1'b1;
    end
    if (virus_fault == "trackers" && stream_symbols >= VirusFaultSymbol) begin
      virus_control = virus_control & ~32'h2;
      reg_write(AddrControl, virus_control | virus_pause);
      virus_fault_done = 1'b1;
    end
    // by the specification a tap-bank read while snapshots run skips one snapshot of that branch
    if (virus_fault == "snapshot" && stream_symbols >= VirusSkipSymbol) begin
      reg_read(AddrTapBank, data);
      virus_fault_done = 1'b1;
    end
  endtask

  task automatic virus_idle_until(input int symbol);
    while (stream_symbols < symbol && stream_running) begin
      virus_due_actions();
      @(negedge clk_reg);
    end
  endtask

  // Window 2, the last that closes in the steady window, is frozen with pause
  // and its fullest bins are read while the case still streams, until they hold
  // every symbol of the window or 48 bins of a histogram have been read. The
  // reads come after the steady window, because the held bank keeps A_REN high
  // until pause falls.
  task automatic virus_histograms();
    int window_start;
    int window_end;
    int expected [3][256];
    int order [3][VirusBinsRead];
    bit chosen [3][256];
    int held;
    int best;
    int bin;
    int run;
    logic [31:0] data;
    logic [31:0] status;
    window_start = FirstWindowStart + VirusCheckedWindow * (1 << window_k);
    window_end = window_start + (1 << window_k);
    foreach (expected[h, j]) expected[h][j] = 0;
    foreach (chosen[h, j]) chosen[h][j] = 1'b0;
    for (int n = window_start; n < window_end; n++) begin
      for (int h = 0; h < 3; h++) expected[h][int'(case_bins[n][23 - 8 * h -: 8])]++;
    end
    for (int h = 0; h < 3; h++) begin
      held = 0;
      virus_bins_chosen[h] = 0;
      while (held < (1 << window_k) && virus_bins_chosen[h] < VirusBinsRead) begin
        best = -1;
        for (int j = 0; j < 256; j++) begin
          if (!chosen[h][j] && (best < 0 || expected[h][j] > expected[h][best])) best = j;
        end
        chosen[h][best] = 1'b1;
        order[h][virus_bins_chosen[h]] = best;
        held += expected[h][best];
        virus_bins_chosen[h]++;
      end
    end
    virus_idle_until(window_end - 64);
    virus_pause = ControlPause;
    reg_write(AddrControl, virus_control | virus_pause);
    virus_idle_until(window_end + 4);
    while (!virus_frozen && stream_running) begin
      virus_due_actions();
      read_status(status);
      virus_frozen = status[StatusFrozen];
    end
    if (!virus_frozen) begin
      fail($sformatf("virus: window %0d was not frozen by pause before the case ended", VirusCheckedWindow));
    end else begin
      for (int r = 0; r < VirusBinsRead; r++) begin
        for (int h = 0; h < 3; h++) begin
          if (r < virus_bins_chosen[h]) begin
            virus_due_actions();
            bin = order[h][r];
            reg_read(AddrHist + 12'(256 * h + bin), data);
            virus_bin_reads++;
            if (data != 32'(expected[h][bin])) begin
              virus_bin_mismatches++;
              fail($sformatf("virus: histogram %0d bin %0d of window %0d holds %0d, the case gives %0d", h, bin,
                             VirusCheckedWindow, data, expected[h][bin]));
            end
          end
        end
      end
      read_status(status);
      if (!status[StatusFrozen]) fail("virus: STATUS.frozen fell while pause was set");
      virus_frozen = status[StatusFrozen];
    end
    virus_pause = '0;
    reg_write(AddrControl, virus_control);

    // which symbols of the window the bins read account for
    for (int h = 0; h < 3; h++) begin
      virus_covered[h] = 0;
      virus_uncovered_run[h] = 0;
      run = 0;
      for (int n = window_start; n < window_end; n++) begin
        if (chosen[h][int'(case_bins[n][23 - 8 * h -: 8])]) begin
          virus_covered[h]++;
          run = 0;
        end else begin
          run++;
          if (run > virus_uncovered_run[h]) virus_uncovered_run[h] = run;
        end
      end
    end
    for (int n = window_start; n < window_end; n++) begin
      if (sum_bin(seen_i[n], seen_q[n]) != int'(case_bins[n][7:0])) virus_port_bin_mismatches++;
    end
  endtask

  // Runs beside run_case from the first sample to the last
  task automatic virus_observer();
    side_reads_busy = 1'b1;
    wait (stream_running || case_ended);
    if (stream_running && case_flags[2]) begin
      virus_control = case_register(AddrControl, ControlReset);
      virus_loop = case_register(AddrLoop, LoopReset);
      virus_histograms();
      virus_idle_until(case_symbol_count);
      // the tap reads after the case take longer than a poll interval
      virus_poll();
    end
    side_reads_busy = 1'b0;
  endtask

  task automatic check_virus_samples(input real start_ns, input real end_ns);
    int first;
    int last;
    int scale_errors;
    int toggle_errors;
    int gap_errors;
    int gap;
    longint toggled;
    real lead_cycles;
    real tail_cycles;
    logic [39:0] flips;
    check_count++;
    first = -1;
    last = -1;
    for (int i = 0; i < virus_sample_count; i++) begin
      if (virus_sample_time[i] >= start_ns && virus_sample_time[i] <= end_ns) begin
        if (first < 0) first = i;
        last = i;
      end
    end
    if (first <= 0) begin
      fail("virus: samples: none taken in the steady window, or none before it");
      return;
    end
    scale_errors = 0;
    toggle_errors = 0;
    gap_errors = 0;
    toggled = 0;
    for (int i = first; i <= last; i++) begin
      flips = virus_sample_word[i] ^ virus_sample_word[i - 1];
      for (int p = 0; p < 4; p++) begin
        if (!full_scale(virus_sample_word[i][39 - 10 * p -: 10])) begin
          scale_errors++;
          if (scale_errors <= 4) fail($sformatf("virus: sample %0d part %0d is %0d, not within 8 codes of full scale",
                                                i, p, $signed(virus_sample_word[i][39 - 10 * p -: 10])));
        end
        if ($countones(flips[39 - 10 * p -: 10]) < VirusToggleBits) begin
          toggle_errors++;
          if (toggle_errors <= 4) fail($sformatf("virus: sample %0d part %0d toggles %0d bits, fewer than %0d", i, p,
                                                 $countones(flips[39 - 10 * p -: 10]), VirusToggleBits));
        end
      end
      toggled += $countones(flips);
      gap = int'((virus_sample_time[i] - virus_sample_time[i - 1]) / period_ns + 0.5);
      if (gap != half_symbol) begin
        gap_errors++;
        if (gap_errors <= 4) fail($sformatf("virus: sample %0d came %0d cycles after the one before, not %0d", i, gap,
                                            half_symbol));
      end
    end
    lead_cycles = (virus_sample_time[first] - start_ns) / period_ns;
    tail_cycles = (end_ns - virus_sample_time[last]) / period_ns;
    if (lead_cycles > half_symbol || tail_cycles > cycles_per_symbol + 12) begin
      fail($sformatf("virus: samples: the stream leaves %0.1f cycles at the start of the window and %0.1f at its end",
                     lead_cycles, tail_cycles));
    end
    say({$sformatf("samples: %0d pairs in the steady window, %0d parts not within 8 codes of full scale, ",
                   last - first + 1, scale_errors),
         $sformatf("%0d toggling fewer than %0d of their 10 bits (mean %0.1f of 40 bits a pair), ", toggle_errors,
                   VirusToggleBits, real'(toggled) / real'(last - first + 1)),
         $sformatf("%0d gaps other than %0d cycles, the last pair %0.1f cycles before the window ends", gap_errors,
                   half_symbol, tail_cycles)});
  endtask

  task automatic check_virus_settings(input real start_ns, input real end_ns);
    int polls_before;
    int polls_after;
    int errors;
    real gap_ns;
    real widest_ns;
    virus_poll_t poll;
    check_count++;
    polls_before = 0;
    polls_after = 0;
    errors = 0;
    widest_ns = 0.0;
    foreach (virus_polls[i]) begin
      poll = virus_polls[i];
      if (poll.end_ns <= start_ns) polls_before++;
      if (poll.start_ns >= end_ns) polls_after++;
      if (i > 0) begin
        gap_ns = poll.start_ns - virus_polls[i - 1].end_ns;
        if (gap_ns > widest_ns) widest_ns = gap_ns;
      end
      if (!poll.control[0] || poll.loop[4:0] > VirusLargestStep || !(poll.control[1] || poll.status[1])) begin
        errors++;
        fail($sformatf("virus: CONTROL %02h, LOOP.mu_shift %0d and STATUS.released %b at %0.0f ns %s",
                       poll.control[5:0], poll.loop[4:0], poll.status[1], poll.start_ns,
                       "do not adapt at the largest step with both trackers running"));
      end
    end
    if (polls_before == 0 || polls_after == 0) begin
      fail($sformatf("virus: %0d register polls before the steady window and %0d after it, one of each needed",
                     polls_before, polls_after));
    end
    if (widest_ns > (VirusPollSymbols + 32) * cycles_per_symbol * period_ns) begin
      fail($sformatf("virus: register polls %0.0f ns apart", widest_ns));
    end
    say({$sformatf("step and trackers: %0d polls of CONTROL, LOOP and STATUS from before the steady window to ",
                   virus_polls.size()),
         $sformatf("after it, at most %0.1f us apart, %0d of them not adapting with mu_shift %0d or below ",
                   widest_ns / 1000.0, errors, VirusLargestStep),
         "(the largest step) and track_force or released set"});
  endtask

  // The last 16 snapshots of each branch are in slots n mod 16, so a skipped
  // or doubled snapshot anywhere in the case shifts every slot. One word a
  // slot and bank is read, as long as each shift of 1 to 15 slots changes one
  // of them.
  task automatic check_virus_snapshots();
    int banks;
    int errors;
    int forced;
    int blind;
    int tap;
    bit seen;
    logic [31:0] data;
    logic [31:0] expected [8][16];
    check_count++;
    banks = 2 * lanes;
    errors = 0;
    blind = 0;
    for (int t = 0; t < banks; t++) begin
      for (int s = 0; s < 16; s++) begin
        tap = s % cycles_per_symbol;
        expected[t][s] = case_tapbanks[(16 * t + s) * cycles_per_symbol + tap][31:0];
        reg_read(AddrTapBank + 12'(256 * t + 16 * s + tap), data);
        if (data !== expected[t][s]) begin
          errors++;
          if (errors <= 8) fail($sformatf("virus: tap bank %0d slot %0d tap %0d holds %08h, the case gives %08h", t, s,
                                          tap, data, expected[t][s]));
        end
      end
      for (int shift = 1; shift < 16; shift++) begin
        seen = 1'b0;
        for (int s = 0; s < 16; s++) begin
          if (expected[t][s] != expected[t][(s + shift) % 16]) seen = 1'b1;
        end
        if (!seen) blind++;
      end
    end
    if (blind > 0) fail($sformatf("virus: the words read cannot show %0d slot shifts", blind));
    forced = 0;
    foreach (virus_polls[i]) begin
      if (virus_polls[i].control[2]) forced++;
    end
    if (forced != virus_polls.size()) begin
      fail($sformatf("virus: snap_force clear in %0d of %0d register polls", virus_polls.size() - forced,
                     virus_polls.size()));
    end
    say({$sformatf("snapshots: snap_force set in %0d of %0d polls, %0d of %0d tap-bank words (one a slot and bank) ",
                   forced, virus_polls.size(), errors, 16 * banks),
         "differ from the case's last 16 snapshots of each branch, which are in slots n mod 16 when every ",
         $sformatf("symbol from 0 to %0d stores one", case_symbol_count - 1)});
  endtask

  task automatic report_virus_histograms();
    int window;
    int first;
    int planned;
    check_count++;
    window = 1 << window_k;
    first = FirstWindowStart + VirusCheckedWindow * window;
    planned = virus_bins_chosen[0] + virus_bins_chosen[1] + virus_bins_chosen[2];
    if (virus_bin_reads != planned) begin
      fail($sformatf("virus: %0d histogram bins read, %0d planned", virus_bin_reads, planned));
    end
    if (virus_port_bin_mismatches != 0) begin
      fail($sformatf("virus: bins.mem gives another sum bin than the port symbols for %0d symbols of window %0d",
                     virus_port_bin_mismatches, VirusCheckedWindow));
    end
    say({$sformatf("histograms: window %0d (symbols %0d to %0d) frozen by pause %0d, %0d of %0d bins read differ ",
                   VirusCheckedWindow, first, first + window - 1, virus_frozen, virus_bin_mismatches,
                   virus_bin_reads),
         $sformatf("from the case. The %0d, %0d and %0d fullest bins of the a, b and sum histograms hold ",
                   virus_bins_chosen[0], virus_bins_chosen[1], virus_bins_chosen[2]),
         $sformatf("%0d, %0d and %0d of ", virus_covered[0], virus_covered[1], virus_covered[2]),
         $sformatf("its %0d symbols, and at most %0d, %0d and %0d symbols in a row fall outside them", window,
                   virus_uncovered_run[0], virus_uncovered_run[1], virus_uncovered_run[2])});
  endtask

  // The steady window holds three histogram swaps, so that both banks of a pair
  // see their updates and their passes. It starts half a window before the
  // first swap and ends 32 symbols after the third, once that swap's monitor
  // pass is over and before the histogram check holds window 2.
  task automatic test_virus();
    bit ran;
    int first;
    int last;
    deadline_ns = 1.0e6;
    idle_junk = 1'b0;
    idle_toggle = 1'b1;
    void'($value$plusargs("virus_fault=%s", virus_fault));
    if (!(virus_fault inside {"", "step", "trackers", "snapshot"})) begin
      fail($sformatf("unknown +virus_fault=%s", virus_fault));
      return;
    end
    virus_recording = 1'b1;
    fork
      run_case("virus", ran);
      virus_observer();
    join
    if (!ran) return;
    if (!case_flags[2]) begin
      fail("virus: the case holds no bins.mem and tapbanks.mem");
      return;
    end
    first = FirstWindowStart + (1 << (window_k - 1));
    last = FirstWindowStart + ((VirusCheckedWindow + 1) << window_k) + VirusTailSymbols - 1;
    if (last >= case_symbol_count) begin
      fail("virus case too short for a steady window");
      return;
    end
    virus_poll();
    check_virus_samples(symbol_time[first], symbol_time[last]);
    check_virus_settings(symbol_time[first], symbol_time[last]);
    check_virus_snapshots();
    report_virus_histograms();
    $display("FIGURE virus_start_ns %0.1f", symbol_time[first]);
    $display("FIGURE virus_end_ns %0.1f", symbol_time[last]);
  endtask

  task automatic test_model_case(input string name, input real limit_ns);
    bit ran;
    deadline_ns = limit_ns;
    run_case(name, ran);
  endtask

  // Tap-bank reads of the restored branch around its restore (verdicts fall
  // at 1152 + 1024 w). The fade case restores branch b at 3200, where a read
  // can only move a snapshot of branch a, which no compared output depends on,
  // and the fade_a case restores branch a at 2176, where no snapshot is due.
  task automatic reads_across_restore(input int restore_symbol, input int branch);
    logic [31:0] data;
    int cycles;
    int reads;
    wait (stream_symbols >= restore_symbol - 10 || case_ended);
    reads = 0;
    while (stream_symbols < restore_symbol + 15 && !case_ended) begin
      reg_read_timed(AddrTapBank + 12'(256 * (2 * branch + $urandom_range(0, 1)) + $urandom_range(0, 255)), data,
                     cycles);
      reads++;
      if (cycles > reg_fast_max + sram_read_allowance()) begin
        fail($sformatf("TAPBANK read near the restore at symbol %0d took %0d clk_reg cycles, bound %0d",
                       restore_symbol, cycles, reg_fast_max + sram_read_allowance()));
      end
    end
    check_count++;
    say($sformatf("%0d tap-bank reads of branch %s across its restore", reads, branch == 0 ? "a" : "b"));
  endtask

  // A fade of each branch restored from a snapshot, then a fade with no
  // snapshot stored, which restores nothing
  task automatic test_fade();
    bit ran;
    deadline_ns = 1.5e6;
    fork
      run_case("fade", ran);
      reads_across_restore(3200, 1);
    join
    if (!ran) return;
    dsp_reset_pulse(20, 1'b0);
    repeat (4) @(negedge clk_dsp);
    fork
      run_case("fade_a", ran);
      reads_across_restore(2176, 0);
    join
    if (!ran) return;
    dsp_reset_pulse(20, 1'b0);
    repeat (4) @(negedge clk_dsp);
    run_case("fade_nosnap", ran);
  endtask

  // ------------------------------------------------------------------
  // cadence

  // One sample gap cycles after the last accepted one
  task automatic off_cadence_sample(input int gap);
    longint restart_edge;
    restart_edge = last_accepted_edge + gap;
    do begin
      @(negedge clk_dsp);
    end while (dsp_edge + 1 < restart_edge);
    present_sample(next_sample());
    next_due = dsp_edge + 1 + half_symbol;
  endtask

  task automatic test_cadence();
    logic [31:0] status;
    int gaps [8];
    deadline_ns = 2.0e5;
    gaps = '{2, 9, 3, 5, 7, 1, 4, 13};
    stream_kind = StreamGrid;
    grid_lock_check = 1'b1;
    grid_lock_symbol = 1 << 30;
    dsp_reset_pulse(10, 1'b0);
    run_stream(80);
    reg_expect(AddrStatus, 32'h1, 32'h0, "STATUS.cadence_error after a regular stream");
    for (int i = 0; i < 8; i++) begin
      // alternately in the middle of a window and at its end
      if (i % 2 == 1) run_stream(1);
      off_cadence_sample(gaps[i]);
      run_stream(6);
      gap_min = 1 << 30;
      gap_max = 0;
      gap_tracking = 1'b1;
      run_stream(40);
      gap_tracking = 1'b0;
      if (gap_min != cycles_per_symbol || gap_max != cycles_per_symbol) begin
        fail($sformatf("after a valid %0d cycles after the last, symbols %0d to %0d cycles apart", gaps[i], gap_min,
                       gap_max));
      end
      read_status(status);
      if (!status[StatusCadence]) begin
        fail($sformatf("STATUS.cadence_error not set by a valid %0d cycles after the last", gaps[i]));
      end
      reg_write(AddrStatus, 32'hFFFF_FDFE);
      reg_expect(AddrStatus, 32'h1, 32'h1, "STATUS.cadence_error after writing 0 to it");
      reg_write(AddrStatus, 32'h0000_0001);
      reg_expect(AddrStatus, 32'h1, 32'h0, "STATUS.cadence_error after writing 1 to it");
    end
    wait_symbols_out();
    reg_expect(AddrStatus, 32'h1, 32'h0, "STATUS.cadence_error after the last stream");
  endtask

  // ------------------------------------------------------------------
  // registers

  task automatic check_reset_values(input string when);
    reg_expect(AddrControl, '1, ControlReset, {"CONTROL reset value ", when});
    reg_expect(AddrLoop, '1, LoopReset, {"LOOP reset value ", when});
    reg_expect(AddrWindow, '1, WindowReset, {"WINDOW reset value ", when});
    reg_expect(AddrLock, '1, LockReset, {"LOCK reset value ", when});
    reg_expect(AddrGain, '1, GainReset, {"GAIN reset value ", when});
    reg_expect(AddrSlotValid, '1, 32'h0, {"SLOT_VALID reset value ", when});
    reg_expect(AddrErrorMean, '1, 32'h0, {"ERROR_MEAN reset value ", when});
    reg_expect(AddrWindows, '1, 32'h0, {"WINDOWS reset value ", when});
  endtask

  task automatic check_reset_taps();
    logic [31:0] data;
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 24; k++) begin
        reg_read(AddrTap + 12'(32 * b + k), data);
        expect_word($sformatf("tap %0d of branch %0d after reset", k, b), data, k == 11 ? 32'h0000_4000 : 32'h0);
      end
    end
  endtask

  task automatic check_read_write_fields();
    logic [31:0] value;
    logic [31:0] expected;
    for (int i = 0; i < 6; i++) begin
      value = $urandom;
      reg_write(AddrLoop, value);
      reg_expect(AddrLoop, 32'h000F_0F1F, value, "LOOP fields read back");
      value = $urandom;
      reg_write(AddrLock, value);
      reg_expect(AddrLock, 32'h0000_0FFF, value, "LOCK fields read back");
      value = $urandom;
      value[4:0] = 5'(i * 5);
      reg_write(AddrWindow, value);
      expected = value;
      expected[4:0] = value[4:0] < 10 ? 5'd10 : (value[4:0] > 16 ? 5'd16 : value[4:0]);
      reg_expect(AddrWindow, 32'h00FF_FF1F, expected, $sformatf("WINDOW read back after writing k = %0d", value[4:0]));
      value = $urandom & 32'hFFFF_FFF7;
      reg_write(AddrControl, value);
      reg_expect(AddrControl, 32'h0000_003F, value, "CONTROL fields read back");
    end
    for (int mu = 0; mu < 32; mu++) begin
      reg_write(AddrLoop, 32'(mu) | 32'h0003_0500);
      reg_expect(AddrLoop, 32'h000F_0F1F, 32'(mu) | 32'h0003_0500, $sformatf("LOOP with mu_shift %0d", mu));
    end
    reg_write(AddrControl, ControlReset);
    reg_write(AddrLoop, LoopReset);
    reg_write(AddrWindow, WindowReset);
    reg_write(AddrLock, LockReset);
  endtask

  task automatic check_unused_and_read_only();
    logic [11:0] unused [12];
    logic [31:0] previous;
    unused = '{12'h005, 12'h006, 12'h007, 12'h009, 12'h00E, 12'h0FF, 12'h118, 12'h13F, 12'h140, 12'h3FF, 12'h700,
               12'h7FF};
    foreach (unused[i]) begin
      reg_write(unused[i], $urandom);
      reg_expect(unused[i], '1, 32'h0, $sformatf("unused address %03h", unused[i]));
    end
    if (lanes == 2) begin
      reg_expect(12'hC00, '1, 32'h0, "unused address C00");
      reg_expect(12'hFFF, '1, 32'h0, "unused address FFF");
    end
    reg_write(AddrId, 32'h1234_5678);
    reg_expect(AddrId, '1, 32'hD1E0_0100 + 32'(lanes), "ID after a write to it");
    reg_write(AddrGain, 32'h1234_5678);
    reg_expect(AddrGain, '1, GainReset, "GAIN after a write to it");
    reg_write(AddrSlotValid, 32'hFFFF_FFFF);
    reg_expect(AddrSlotValid, '1, 32'h0, "SLOT_VALID after a write to it");
    reg_write(AddrWindows, 32'hFFFF_FFFF);
    reg_expect(AddrWindows, '1, 32'h0, "WINDOWS after a write to it");
    reg_write(AddrErrorMean, 32'hFFFF_FFFF);
    reg_expect(AddrErrorMean, '1, 32'h0, "ERROR_MEAN after a write to it");
    reg_write(AddrTap + 12'd11, 32'h7FFF_7FFF);
    reg_expect(AddrTap + 12'd11, '1, 32'h0000_4000, "TAP 11 after a write to it");
    reg_read(AddrTapBank + 12'h123, previous);
    reg_write(AddrTapBank + 12'h123, ~previous);
    reg_expect(AddrTapBank + 12'h123, '1, previous, "TAPBANK word after a write to it");
    reg_read(AddrHist + 12'h205, previous);
    reg_write(AddrHist + 12'h205, ~previous);
    reg_expect(AddrHist + 12'h205, '1, previous, "HIST word after a write to it");
  endtask

  function automatic logic [31:0] identity_word(input int t, input int tap);
    // lane 0 of each branch holds taps 0 to C - 1, and tap 11 is 2.0
    if ((t == 0 || t == 2) && tap == 11 && cycles_per_symbol == 12) return 32'h0000_4000;
    return 32'h0;
  endfunction

  // Tap-bank reads during forced snapshots. A BIST run first leaves a known
  // background in every tap bank, so a slot that a snapshot left incomplete or
  // shifted shows background words where coefficients belong. A full check
  // reads every tap word of every slot, a short one the first, a middle and the
  // last tap and the word after it.
  task automatic check_snapshot_reads(input bit full, input logic [7:0] seed);
    logic [45:0] settings;
    logic [9:0] bank_fail;
    logic [31:0] data;
    logic [31:0] slot_valid;
    logic [31:0] expected_background;
    int cycles;
    int t;
    int slot;
    int tap;
    int reads;

    settings = bist_settings(10'h3FF, 1'b0, 7'd0, 2'd3, seed, 1'b0, 4'd0, 5'd0, 8'd0);
    bist_load(settings);
    bist_start_and_wait(bank_fail);
    if (bank_fail !== stuck_fail(settings)) begin
      fail($sformatf("BIST run before the snapshot check failed banks %03h", bank_fail));
    end
    bist_release();
    reg_expect(AddrSlotValid, '1, 32'h0, "SLOT_VALID after a BIST run");

    // reads while every symbol stores a snapshot
    reg_write(AddrControl, ControlReset | ControlSnapForce);
    stream_kind = StreamGrid;
    grid_lock_check = 1'b0;
    stream_count = 2 * 22;
    stream_posted = 1'b1;
    stream_running = 1'b1;
    #0.01;
    reads = 0;
    while (stream_running) begin
      t = $urandom_range(0, 3);
      slot = $urandom_range(0, 15);
      tap = $urandom_range(0, 15);
      reg_read_timed(AddrTapBank + 12'(256 * t + 16 * slot + tap), data, cycles);
      reads++;
      say($sformatf("TAPBANK %0d slot %0d word %0d read %08h in %0d clk_reg cycles, %0d symbols presented", t, slot,
                    tap, data, cycles, stream_symbols));
      expected_background = background(8'(16 * slot + tap), settings);
      if (cycles > reg_fast_max + sram_read_allowance()) begin
        fail($sformatf("TAPBANK read took %0d clk_reg cycles during snapshots, bound %0d", cycles,
                       reg_fast_max + sram_read_allowance()));
      end
      if (tap >= cycles_per_symbol) begin
        expect_word($sformatf("TAPBANK %0d slot %0d word %0d (no tap)", t, slot, tap), data, expected_background);
      end else if (data !== expected_background && data !== identity_word(t, tap)) begin
        fail($sformatf("TAPBANK %0d slot %0d tap %0d read %08h during snapshots, neither background %08h nor tap %08h",
                       t, slot, tap, data, expected_background, identity_word(t, tap)));
      end
    end
    wait_symbols_out();
    reg_write(AddrControl, ControlReset);
    say($sformatf("%0d tap-bank reads during forced snapshots", reads));

    // every valid slot complete, background everywhere else
    reg_read(AddrSlotValid, slot_valid);
    say($sformatf("SLOT_VALID %08h after forced snapshots", slot_valid));
    if (slot_valid == 0) fail("no slot valid after forced snapshots");
    for (t = 0; t < 4; t++) begin
      for (slot = 0; slot < 16; slot++) begin
        for (tap = 0; tap <= cycles_per_symbol && tap < 16; tap++) begin
          if (!full && tap != 0 && tap != cycles_per_symbol / 2 + slot % 4 && tap < cycles_per_symbol - 1) continue;
          reg_read(AddrTapBank + 12'(256 * t + 16 * slot + tap), data);
          expected_background = background(8'(16 * slot + tap), settings);
          if (tap < cycles_per_symbol && slot_valid[16 * (t / 2) + slot]) begin
            expect_word($sformatf("TAPBANK %0d slot %0d tap %0d of a valid slot", t, slot, tap), data,
                        identity_word(t, tap));
          end else begin
            expect_word($sformatf("TAPBANK %0d slot %0d word %0d outside any snapshot", t, slot, tap), data,
                        expected_background);
          end
        end
      end
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    int cycles;
    int reads;
    bit seen;
    deadline_ns = 1.0e6;

    // reads of the frozen banks during the clear pass that follows a reset
    dsp_reset_pulse(10, 1'b0);
    reg_read(AddrStatus, data);
    if (!data[StatusClearBusy]) fail("STATUS.clear_busy not set right after rst_dsp_n");
    reads = 0;
    while (data[StatusClearBusy] && reads < 40) begin
      reg_read_timed(AddrHist + 12'($urandom_range(0, 767)), data, cycles);
      if (cycles > reg_fast_max + sram_read_allowance()) begin
        fail($sformatf("HIST read during the clear pass took %0d clk_reg cycles", cycles));
      end
      reads++;
      reg_read(AddrStatus, data);
    end
    expect_word("STATUS after the clear pass", data, 32'h0);
    for (int i = 0; i < 16; i++) begin
      reg_expect(AddrHist + 12'($urandom_range(0, 767)), '1, 32'h0, "HIST bin after the clear pass");
    end

    check_reset_values("after rst_dsp_n");
    check_reset_taps();
    check_unused_and_read_only();
    check_read_write_fields();

    // cadence_error is sticky and cleared by writing 1
    @(negedge clk_dsp);
    present_sample(grid_sample());
    repeat (2) @(negedge clk_dsp);
    present_sample(grid_sample());
    wait_status_bit(StatusCadence, 1'b1, 2000.0, "off-cadence valid", seen);
    reg_write(AddrStatus, 32'h0);
    reg_expect(AddrStatus, 32'h1, 32'h1, "cadence_error after writing 0");
    reg_write(AddrStatus, 32'hFFFF_FFFE);
    reg_expect(AddrStatus, 32'h1, 32'h1, "cadence_error after writing 1 to every other bit");
    reg_write(AddrStatus, 32'h1);
    reg_expect(AddrStatus, '1, 32'h0, "STATUS after writing 1 to cadence_error");

    check_snapshot_reads(1'b1, 8'h5C);
    check_snapshot_reads(1'b0, 8'hE3);
  endtask

  // ------------------------------------------------------------------
  // pause

  task automatic read_histogram(input int h, output longint total, output int odd_counted, output int counts [256]);
    logic [31:0] data;
    total = 0;
    odd_counted = 0;
    for (int j = 0; j < 256; j++) begin
      reg_read(AddrHist + 12'(256 * h + j), data);
      counts[j] = int'(data);
      total += longint'(data);
      if (j % 2 == 1 && j != 255 && data != 0) odd_counted++;
    end
  endtask

  // Each frozen histogram must hold exactly one window. Window 0 of a grid
  // stream from reset is known bin by bin.
  task automatic check_frozen_window(input string when, input bit exact);
    longint total;
    longint rho;
    int odd_counted;
    int counts [256];
    int expected [256];
    int bin;
    logic [31:0] status;
    foreach (expected[j]) expected[j] = 0;
    if (exact) begin
      for (int n = FirstWindowStart; n < FirstWindowStart + (1 << window_k); n++) begin
        rho = longint'($signed(seen_i[n])) * longint'($signed(seen_i[n]))
              + longint'($signed(seen_q[n])) * longint'($signed(seen_q[n]));
        bin = int'(rho >> 12);
        expected[bin > 255 ? 255 : bin]++;
      end
    end
    for (int h = 0; h < 3; h++) begin
      read_histogram(h, total, odd_counted, counts);
      check_count++;
      if (total != (longint'(1) << window_k)) begin
        fail($sformatf("%s: histogram %0d sums to %0d, the window is %0d symbols", when, h, total, 1 << window_k));
      end
      if (odd_counted != 0) begin
        fail($sformatf("%s: histogram %0d counts in %0d odd bins, which the grid stream never reaches", when, h,
                       odd_counted));
      end
      if (exact) begin
        for (int j = 0; j < 256; j++) begin
          if (counts[j] != expected[j]) begin
            fail($sformatf("%s: histogram %0d bin %0d holds %0d, expected %0d", when, h, j, counts[j], expected[j]));
          end
        end
      end
    end
    read_status(status);
    if (!status[StatusFrozen]) fail({when, ": STATUS.frozen fell while pause was set"});
  endtask

  task automatic set_pause(input bit value);
    reg_write(AddrControl, value ? (ControlReset | ControlPause) : ControlReset);
  endtask

  // Pause is set; waits for the frozen window, checks it, and releases pause
  task automatic pause_cycle(input string when, input bit exact);
    logic [31:0] windows_before;
    logic [31:0] windows_after;
    bit seen;
    wait_status_bit(StatusFrozen, 1'b1, 3.0 * (1 << window_k) * cycles_per_symbol * period_ns, when, seen);
    if (!seen) return;
    reg_read(AddrWindows, windows_before);
    check_frozen_window(when, exact);

    // the reads took longer than a window, and the swap waits meanwhile
    reg_read(AddrWindows, windows_after);
    if (windows_after > windows_before + 1) begin
      fail($sformatf("%s: WINDOWS went from %0d to %0d while paused", when, windows_before, windows_after));
    end
    set_pause(1'b0);
    wait_status_bit(StatusFrozen, 1'b0, 4000.0, {when, ": frozen after pause fell"}, seen);
    reg_read(AddrWindows, windows_before);
    seen = 1'b0;
    for (int i = 0; i < 400 && !seen; i++) begin
      reg_read(AddrWindows, windows_after);
      if (windows_after > windows_before) seen = 1'b1;
    end
    if (!seen) fail({when, ": no window judged after pause fell"});
  endtask

  // A register read of the frozen bank during its clear pass delays the pass
  // by one cycle. Pause is held over a whole window, so the next window waits
  // for the clear and its swap is made at the first symbol after it. That
  // window's verdict then fails on an err_thr of 0, so sym_lock falls exactly
  // V symbols after the swap. Returns the symbols from the write that lowers
  // pause to that fall.
  localparam int PhasePeriod = 132;

  task automatic paused_swap_delay(input int reads, output int delay);
    logic [31:0] data;
    int frozen_symbol;
    int write_symbol;
    bit seen;
    delay = -1;
    set_pause(1'b1);
    wait_status_bit(StatusFrozen, 1'b1, 3.0 * (1 << window_k) * cycles_per_symbol * period_ns,
                    "pause before a timed clear pass", seen);
    if (!seen) return;
    frozen_symbol = stream_symbols;

    // after the frozen window's verdict, and on until the next window is complete
    wait (stream_symbols >= frozen_symbol + VerdictDelay + 16);
    reg_write(AddrLock, LockReset & 32'hFFFF_FF00);
    lock_fall_symbol = -1;
    wait (stream_symbols >= frozen_symbol + (1 << window_k) + 8);

    // clk_reg and the symbol grid repeat every 132 clk_dsp edges, so every
    // call lowers pause at the same phase of both
    do begin
      @(negedge clk_dsp);
    end while (dsp_edge % PhasePeriod != 0);
    write_symbol = stream_symbols;
    set_pause(1'b0);
    for (int i = 0; i < reads; i++) begin
      reg_read(AddrHist + 12'($urandom_range(0, 255)), data);
      if (data > (1 << window_k)) begin
        fail($sformatf("HIST read during a clear pass returned %0d, more than a window", data));
      end
    end

    wait (stream_symbols >= write_symbol + VerdictDelay + 64);
    repeat (4 * cycles_per_symbol) @(negedge clk_dsp);
    reg_write(AddrLock, LockReset);
    if (lock_fall_symbol < write_symbol) begin
      fail($sformatf("sym_lock did not fall at the verdict of the window that waited for a clear (%0d reads)",
                     reads));
      return;
    end
    delay = lock_fall_symbol - write_symbol;
    say($sformatf("pause lowered at symbol %0d with %0d HIST reads after it: sym_lock fell at symbol %0d", write_symbol,
                  reads, lock_fall_symbol));
  endtask

  // Eight reads delay the clear by eight cycles, less than a symbol
  task automatic check_clear_read_delay();
    int quiet;
    int busy;
    grid_lock_check = 1'b0;
    paused_swap_delay(0, quiet);
    paused_swap_delay(8, busy);
    if (quiet >= 0 && busy >= 0 && (busy < quiet || busy > quiet + 1)) begin
      fail($sformatf("eight HIST reads in a clear pass moved the waiting swap by %0d symbols, at most 1 allowed",
                     busy - quiet));
    end
    wait (stream_symbols >= lock_fall_symbol + (1 << window_k) + 40);
    if (lock_rise_symbol <= lock_fall_symbol) fail("sym_lock did not rise again once err_thr was restored");
    grid_lock_check = 1'b1;
  endtask

  task automatic test_pause();
    logic [31:0] data;
    int cycles;
    bit seen;
    deadline_ns = 3.0e6;
    grid_lock_check = 1'b1;
    grid_lock_symbol = FirstWindowStart + (1 << window_k) + VerdictDelay;
    dsp_reset_pulse(10, 1'b1);

    // in the clear pass that follows the reset
    read_status(data);
    if (!data[StatusClearBusy]) fail("STATUS.clear_busy not set after the reset");
    set_pause(1'b1);
    read_status(data);
    if (data[StatusFrozen]) fail("STATUS.frozen set before the first window ended");
    pause_cycle("pause set in the clear pass after reset", 1'b1);

    // again as soon as it fell: the waiting swap freezes a window that stopped at 2^k
    set_pause(1'b1);
    pause_cycle("pause set again as soon as it fell", 1'b0);

    // in the clear pass after a swap
    wait_status_bit(StatusClearBusy, 1'b1, 3.0 * (1 << window_k) * cycles_per_symbol * period_ns,
                    "clear pass after a swap", seen);
    set_pause(1'b1);
    for (int i = 0; i < 6; i++) begin
      reg_read_timed(AddrHist + 12'($urandom_range(0, 767)), data, cycles);
      if (cycles > reg_fast_max + sram_read_allowance()) begin
        fail($sformatf("HIST read during a clear pass took %0d clk_reg cycles", cycles));
      end
    end
    pause_cycle("pause set during a clear pass", 1'b0);

    check_clear_read_delay();

    // at a random point of a window
    #(period_ns * cycles_per_symbol * $urandom_range(0, (1 << window_k) - 1));
    set_pause(1'b1);
    pause_cycle("pause set at a random point", 1'b0);

    reg_expect(AddrGain, '1, 32'h0400_0400, "GAIN with the grid stream");
    reg_expect(AddrErrorMean, '1, 32'h0, "ERROR_MEAN with the grid stream");
    reg_expect(AddrStatus, StatusModelMask, 32'h0000_103E, "STATUS with the grid stream");
    stop_stream();
    wait_symbols_out();
  endtask

  // ------------------------------------------------------------------
  // bist

  // GAIN changes at verdicts and at a BIST run only, and the first verdict
  // after a run judges window 0, which has no earlier window to find a fade
  // in. Branch a carries a quarter of the grid amplitude up to the run and
  // seven eighths after it. The gains before the run are then far from the
  // reset value, and the part of a window summed before the run holds more
  // than four times the branch b power of the first window after it.
  task automatic check_verdicts_across_bist();
    logic [45:0] settings;
    logic [31:0] gain_held;
    logic [31:0] windows;
    real verdict_due;
    bit seen;
    grid_share_a = 4;
    grid_lock_check = 1'b0;
    dsp_reset_pulse(10, 1'b1);
    wait (stream_symbols >= FirstWindowStart + (1 << window_k) + VerdictDelay + 16);
    reg_expect(AddrGain, '1, 32'h01C7_0FFF, "GAIN after the first verdict, branch a at a quarter of the grid");

    // half a window summed, then the run
    wait (stream_symbols >= FirstWindowStart + (3 << (window_k - 1)) + 64);
    grid_share_a = 14;
    settings = bist_settings(10'h3FF, 1'b0, 7'd0, 2'd1, 8'h00, 1'b0, 4'd0, 5'd0, 8'd0);
    gain_held = '1;
    fork
      bist_full_run(settings, "run in the middle of a window", '0);
      begin
        wait_status_bit(StatusBistHold, 1'b1, 20000.0, "bist_hold of a run in the middle of a window", seen);
        if (seen) reg_read(AddrGain, gain_held);
      end
    join
    reg_expect(AddrGain, '1, gain_held, "GAIN after a BIST run with symbols flowing, against GAIN during it");

    // the first verdict after the run
    verdict_due = bist_done_ns + real'(FirstWindowStart + (1 << window_k) + VerdictDelay - 48) * cycles_per_symbol
                  * period_ns;
    #(verdict_due - $realtime);
    reg_expect(AddrGain, '1, gain_held, "GAIN just before the first verdict after a BIST run");
    windows = '0;
    for (int i = 0; i < 200 && windows == 0; i++) begin
      reg_read(AddrWindows, windows);
    end
    expect_word("WINDOWS at the first verdict after a BIST run", windows, 32'h1);
    reg_expect(AddrStatus, 32'h0000_0C02, 32'h0000_0002, "STATUS released and no fade at the first verdict after BIST");
    reg_expect(AddrGain, '1, 32'h0FFF_014E, "GAIN at the first verdict after BIST, branch a at seven eighths");
    reg_expect(AddrSlotValid, '1, 32'h0001_0001, "SLOT_VALID after the first verdict after BIST");
    grid_share_a = 8;
  endtask

  task automatic test_bist();
    logic [63:0] captured;
    logic [63:0] pattern;
    logic [45:0] settings;
    logic [9:0] bank_fail;
    logic [44:0] result;
    logic [31:0] data;
    logic [11:0] status;
    logic [3:0] codes [5];
    bit seen;
    bit captured_start;
    deadline_ns = 3.0e6;

    // IDCODE selected by Test-Logic-Reset, then by its code
    jtag_reset_by_tms();
    jtag_dr('0, 32, captured);
    expect_word("IDCODE after Test-Logic-Reset", captured[31:0], IdcodeValue);
    jtag_ir(IrIdcode);
    jtag_dr(64'hFFFF_FFFF, 32, captured);
    expect_word("IDCODE", captured[31:0], IdcodeValue);

    // shifts left through Pause and taken up again
    jtag_scan_pausing(1'b1, 64'(IrBypass), 4, 1, captured);
    expect_word("Capture-IR through Pause-IR", 32'(captured[3:0]), 32'h1);
    pattern = {$urandom, $urandom};
    jtag_scan_pausing(1'b0, pattern, 40, 17, captured);
    expect_word("BYPASS through Pause-DR", captured[32:1], pattern[31:0]);
    jtag_ir(IrIdcode);
    jtag_scan_pausing(1'b0, '0, 32, 9, captured);
    expect_word("IDCODE through Pause-DR", captured[31:0], IdcodeValue);

    // BYPASS on its code and on unused codes
    codes = '{IrBypass, 4'b0000, 4'b0010, 4'b1000, 4'b1110};
    foreach (codes[i]) begin
      jtag_ir(codes[i]);
      pattern = {$urandom, $urandom};
      jtag_dr(pattern, 33, captured);
      expect_word($sformatf("BYPASS (IR %04b) first bit", codes[i]), 32'(captured[0]), 32'h0);
      expect_word($sformatf("BYPASS (IR %04b) delayed data", codes[i]), captured[32:1], pattern[31:0]);
    end

    // every bank, each pattern and address order, runs back to back
    stream_kind = StreamGrid;
    grid_lock_check = 1'b0;
    start_stream();
    settings = bist_settings(10'h3FF, 1'b0, 7'd0, 2'd0, 8'h00, 1'b0, 4'd0, 5'd0, 8'd0);
    bist_full_run(settings, "solid, linear up", '0);
    check_tap_bank_contents(settings, "solid, linear up");
    settings = bist_settings(10'h3FF, 1'b1, 7'd0, 2'd1, 8'h00, 1'b0, 4'd0, 5'd0, 8'd0);
    bist_full_run(settings, "checkerboard, linear down", '0);
    check_tap_bank_contents(settings, "checkerboard, linear down");
    settings = bist_settings(10'h3FF, 1'b0, 7'd37, 2'd2, 8'h00, 1'b0, 4'd0, 5'd0, 8'd0);
    bist_full_run(settings, "inverse checkerboard, stride 37 up", '0);
    check_tap_bank_contents(settings, "inverse checkerboard, stride 37 up");
    settings = bist_settings(10'h3FF, 1'b1, 7'd127, 2'd3, 8'hA7, 1'b0, 4'd0, 5'd0, 8'd0);
    bist_full_run(settings, "LFSR, stride 127 down", '0);
    check_tap_bank_contents(settings, "LFSR, stride 127 down");

    // fault injection: per-bit capture and first failing address
    settings = bist_settings(10'h3FF, 1'b0, 7'd0, 2'd1, 8'h00, 1'b1, 4'd3, 5'd17, 8'h5A);
    bist_full_run(settings, "injection in bank 3, bit 17 at 5A", 10'h008);
    settings = bist_settings(10'h3FF, 1'b1, 7'd5, 2'd3, 8'h3C, 1'b1, 4'd6, 5'd31, 8'hC3);
    bist_full_run(settings, "injection in bank 6, bit 31 at C3", 10'h040);
    check_tap_bank_contents(settings, "injection in bank 6, bit 31 at C3");
    settings = bist_settings(10'h3DF, 1'b0, 7'd0, 2'd0, 8'h00, 1'b1, 4'd5, 5'd0, 8'h00);
    bist_full_run(settings, "injection in bank 5 left out of the mask", '0);

    // a select above 9 reads no result
    jtag_ir(IrBistResult);
    bist_result_shift(4'd12, result);
    bist_result_shift(4'd12, result);
    expect_word("BIST_RESULT with select 12", 32'(result[44:4]), 32'h0);

    // start lowered in mid-run and raised again at once: the new run ends with done
    settings = bist_settings(10'h3FF, 1'b0, 7'd11, 2'd2, 8'h00, 1'b0, 4'd0, 5'd0, 8'd0);
    bist_load(settings);
    bist_start_bit(1'b1, captured_start);
    #4000.0;
    bist_start_bit(1'b0, captured_start);
    expect_word("BIST_RUN start in mid-run", 32'(captured_start), 32'h1);
    bist_start_and_wait(bank_fail);
    if (bank_fail !== stuck_fail(settings)) begin
      fail($sformatf("run started right after an abort: bank_fail %03h", bank_fail));
    end
    check_stuck_result(settings, "run started right after an abort");
    bist_release();
    check_tap_bank_contents(settings, "run started right after an abort");

    // slots valid before the next run
    reg_write(AddrControl, ControlReset | ControlSnapForce);
    repeat (40 * cycles_per_symbol) @(negedge clk_dsp);
    reg_write(AddrControl, ControlReset);
    reg_read(AddrSlotValid, data);
    if (data == 0) fail("no slot valid after forced snapshots");

    // during a run: SRAM reads answered at once, configuration writable, settings held
    settings = bist_settings(10'h3FF, 1'b0, 7'd3, 2'd1, 8'h00, 1'b0, 4'd0, 5'd0, 8'd0);
    bist_load(settings);
    reg_write(AddrStatus, 32'h200);
    fork
      begin
        bist_start_and_wait(bank_fail);
      end
      begin
        wait_status_bit(StatusBistHold, 1'b1, 20000.0, "bist_hold during a run", seen);
        if (seen) begin
          reg_read(AddrTapBank + 12'h0A5, data);
          expect_word("TAPBANK read while BIST holds the banks", data, BistDeniedWord);
          reg_read(AddrHist + 12'h1F0, data);
          expect_word("HIST read while BIST holds the banks", data, BistDeniedWord);
          reg_read(AddrStatus, data);
          if (data[StatusBistHold] && !data[StatusBistDenied]) fail("STATUS.bist_denied not set by a denied read");
          reg_write(AddrLock, 32'h0000_0307);
          reg_expect(AddrLock, '1, 32'h0000_0307, "LOCK written during a BIST run");
          reg_write(AddrLock, LockReset);
          reg_write(AddrControl, ControlReset | ControlPause);
        end
      end
    join
    jtag_ir(IrBistConfig);
    jtag_dr(64'(bist_settings(10'h001, 1'b1, 7'd9, 2'd3, 8'h11, 1'b1, 4'd0, 5'd1, 8'h01)), 46, captured);
    jtag_dr(64'(settings), 46, captured);
    expect_word("BIST_CONFIG after an update while start was high", captured[31:0], settings[31:0]);
    expect_word("BIST_CONFIG high bits after an update while start was high", 32'(captured[45:32]),
                32'(settings[45:32]));
    if (bank_fail !== stuck_fail(settings)) begin
      fail($sformatf("run with register reads during it: bank_fail %03h", bank_fail));
    end
    check_stuck_result(settings, "run with register reads during it");
    bist_release();

    // bist_denied is sticky and cleared by writing 1
    read_status(data);
    if (!data[StatusBistDenied]) fail("STATUS.bist_denied not sticky after the run");
    reg_write(AddrStatus, 32'hFFFF_FDFF);
    reg_expect(AddrStatus, 32'h200, 32'h200, "bist_denied after writing 0 to it");
    reg_write(AddrStatus, 32'h200);
    reg_expect(AddrStatus, 32'h200, 32'h0, "bist_denied after writing 1 to it");

    // after the run: slots invalid, histograms cleared, the first window complete
    reg_expect(AddrSlotValid, '1, 32'h0, "SLOT_VALID after a BIST run");
    reg_expect(AddrWindows, '1, 32'h0, "WINDOWS after a BIST run");
    for (int i = 0; i < 8; i++) begin
      reg_expect(AddrHist + 12'($urandom_range(0, 767)), '1, 32'h0, "HIST bin after the clear that follows BIST");
    end
    pause_cycle("first window after a BIST run", 1'b0);

    // rst_tap_n as soon as start rises aborts the run in its entry sequence
    settings = bist_settings(10'h3FF, 1'b0, 7'd0, 2'd1, 8'h00, 1'b0, 4'd0, 5'd0, 8'd0);
    bist_load(settings);
    bist_start_bit(1'b1, captured_start);
    #20.0;
    rst_tap_n = 1'b0;
    #100.0;
    @(negedge tck);
    rst_tap_n = 1'b1;
    wait_status_bit(StatusBistHold, 1'b0, 20000.0, "abort in the entry sequence", seen);
    bist_full_run(settings, "clean run after an abort in the entry sequence", '0);

    // rst_tap_n in mid-run, then a clean run passes on every bank
    settings = bist_settings(10'h3FF, 1'b0, 7'd0, 2'd3, 8'h42, 1'b0, 4'd0, 5'd0, 8'd0);
    bist_load(settings);
    bist_start_bit(1'b1, captured_start);
    #5000.0;
    @(posedge tck);
    #10.0;
    rst_tap_n = 1'b0;
    #120.0;
    @(negedge tck);
    rst_tap_n = 1'b1;
    jtag_reset_by_tms();
    jtag_dr('0, 32, captured);
    expect_word("IDCODE after rst_tap_n in mid-run", captured[31:0], IdcodeValue);
    jtag_ir(IrBistStatus);
    bist_status(status);
    expect_word("BIST_STATUS after rst_tap_n in mid-run", 32'(status), 32'h0);
    wait_status_bit(StatusBistHold, 1'b0, 40000.0, "abort by rst_tap_n", seen);
    jtag_ir(IrBistRun);
    jtag_dr('0, 1, captured);
    expect_word("BIST_RUN start after rst_tap_n", 32'(captured[0]), 32'h0);
    bist_full_run(settings, "clean run after rst_tap_n", '0);

    // five TMS-high cycles in mid-run, then a clean run
    settings = bist_settings(10'h3FF, 1'b1, 7'd64, 2'd1, 8'h00, 1'b0, 4'd0, 5'd0, 8'd0);
    bist_load(settings);
    bist_start_bit(1'b1, captured_start);
    #9000.0;
    jtag_reset_by_tms();
    jtag_ir(IrBistStatus);
    bist_status(status);
    if (status[1:0] != 2'b00) fail($sformatf("BIST_STATUS %03h after five TMS-high cycles in mid-run", status));
    wait_status_bit(StatusBistHold, 1'b0, 40000.0, "abort by five TMS-high cycles", seen);
    bist_full_run(settings, "clean run after five TMS-high cycles", '0);
    check_tap_bank_contents(settings, "clean run after five TMS-high cycles");

    check_verdicts_across_bist();
    stop_stream();
    wait_symbols_out();
  endtask

  // ------------------------------------------------------------------
  // resets

  // rst_reg_n pulse a given number of clk_reg cycles into an access (held
  // tap-bank read or write), then a write in the first cycle after release
  int reset_completed = 0;
  int reset_abandoned = 0;

  task automatic reg_reset_during_access(input int offset, input bit slow_read, input logic [31:0] in_flight,
                                         input logic [31:0] after);
    logic [31:0] data;
    int cycles;
    bit done;
    bit in_flight_done;
    fork
      begin
        if (slow_read) begin
          reg_access(1'b0, AddrTapBank + 12'($urandom_range(0, 1023)), '0, data, cycles, in_flight_done);
        end else begin
          reg_access(1'b1, AddrLock, in_flight, data, cycles, in_flight_done);
        end
      end
      begin
        @(posedge reg_req);
        repeat (offset) @(posedge clk_reg);
        // asynchronous, but clear of the falling edge at which the monitors sample
        #(20.0 * $urandom_range(5, 40) / 100.0);
        rst_reg_n = 1'b0;
        reg_abandon = 1'b1;
        reg_req <= 1'b0;
        repeat ($urandom_range(1, 3)) @(negedge clk_reg);
        // released just after a rising edge, so the request is up for the next one
        @(posedge clk_reg);
        #5.0;
        rst_reg_n = 1'b1;
        reg_abandon = 1'b0;
      end
    join
    if (in_flight_done) reset_completed++;
    else reset_abandoned++;
    reg_access(1'b1, AddrLock, after, data, cycles, done);
    if (done && cycles < reg_fast_min - 1) begin
      fail($sformatf("write after rst_reg_n acknowledged in %0d clk_reg cycles, a free access takes %0d", cycles,
                     reg_fast_min));
    end
    reg_read(AddrLock, data);
    expect_word($sformatf("LOCK after rst_reg_n %0d cycles into a %s and a write in the first cycle after", offset,
                          slow_read ? "held tap-bank read" : "write"), data & 32'hFFF, after & 32'hFFF);
    repeat (20) @(negedge clk_reg);
    reg_read(AddrLock, data);
    expect_word($sformatf("LOCK a while after rst_reg_n %0d cycles into a %s", offset,
                          slow_read ? "held tap-bank read" : "write"), data & 32'hFFF, after & 32'hFFF);
  endtask

  // First verdict on a grid stream with branch a at a quarter
  task automatic acquisition_after_verdict(input string when);
    reg_expect(AddrStatus, StatusModelMask, 32'h0000_100E, {"STATUS released, lock, sum_settled and error_ok, ",
                                                             when});
    reg_expect(AddrGain, '1, 32'h01C7_0FFF, {"GAIN, ", when});
    reg_expect(AddrWindows, '1, 32'h1, {"WINDOWS, ", when});
  endtask

  // Acquisition as after a power-on reset
  task automatic check_acquisition_reset(input string when);
    reg_expect(AddrStatus, StatusModelMask, 32'h0, {"STATUS verdict bits ", when});
    reg_expect(AddrGain, '1, GainReset, {"GAIN ", when});
    reg_expect(AddrSlotValid, '1, 32'h0, {"SLOT_VALID ", when});
    reg_expect(AddrErrorMean, '1, 32'h0, {"ERROR_MEAN ", when});
    reg_expect(AddrWindows, '1, 32'h0, {"WINDOWS ", when});
    reg_expect(AddrControl, '1, ControlReset, {"CONTROL ", when});
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] value;
    logic [63:0] captured;
    logic [45:0] settings;
    logic [9:0] bank_fail;
    logic [11:0] status;
    int cycles;
    int landed;
    int lost;
    bit done;
    bit seen;
    bit captured_start;
    deadline_ns = 2.0e6;
    landed = 0;
    lost = 0;
    stream_kind = StreamGrid;
    grid_lock_check = 1'b1;
    grid_lock_symbol = FirstWindowStart + (1 << window_k) + VerdictDelay;

    // rst_dsp_n alone with samples flowing and the port idle, then a write in
    // the first clk_reg cycle after release
    dsp_reset_pulse(10, 1'b1);
    repeat (60 * cycles_per_symbol) @(negedge clk_dsp);
    for (int i = 0; i < 3; i++) begin
      value = 32'h0000_0100 | 32'(i + 1);
      fork
        dsp_reset_pulse($urandom_range(4, 40), 1'b1);
        begin
          @(posedge rst_dsp_n);
          reg_access(1'b1, AddrLock, value, data, cycles, done);
        end
      join
      reg_expect(AddrLock, 32'hFFF, value, "LOCK written in the first clk_reg cycle after rst_dsp_n");
      reg_expect(AddrControl, '1, ControlReset, "CONTROL after rst_dsp_n");
      repeat (30 * cycles_per_symbol) @(negedge clk_dsp);
      reg_expect(AddrStatus, 32'h1, 32'h0, "cadence_error after junk at the first two edges after rst_dsp_n");
    end

    // rst_dsp_n in mid-access: the write is done once or not at all
    for (int i = 0; i < 8; i++) begin
      value = 32'h0000_0200 | 32'(i + 1);
      reg_write(AddrLock, LockReset);
      fork
        begin
          reg_access(1'b1, AddrLock, value, data, cycles, done);
          if (!done) fail("write across rst_dsp_n never acknowledged");
        end
        begin
          @(posedge reg_req);
          repeat (i) @(posedge clk_reg);
          dsp_reset_pulse($urandom_range(4, 60), 1'b1);
        end
      join
      reg_read(AddrLock, data);
      check_count++;
      if ((data & 32'hFFF) == (value & 32'hFFF)) begin
        landed++;
      end else if (data == LockReset) begin
        lost++;
      end else begin
        fail($sformatf("LOCK %08h after rst_dsp_n in mid-write of %08h", data, value));
      end
      reg_read(AddrId, data);
      expect_word("ID read right after a write across rst_dsp_n", data, 32'hD1E0_0100 + 32'(lanes));
    end
    say($sformatf("rst_dsp_n during 8 writes: %0d done after it, %0d cleared by it", landed, lost));

    // an access while the DSP domain is held in reset is done once it leaves
    for (int i = 0; i < 2; i++) begin
      value = 32'h0000_0300 | 32'(i + 1);
      fork
        begin
          #(period_ns * $urandom_range(5, 95) / 100.0);
          rst_dsp_n = 1'b0;
          stop_stream();
          repeat (60) @(negedge clk_reg);
          release_dsp_reset_with_junk();
          start_stream();
        end
        begin
          repeat (4) @(negedge clk_reg);
          reg_access(i == 0, i == 0 ? AddrLock : AddrId, value, data, cycles, done);
          if (i == 1) expect_word("ID read across a long rst_dsp_n", data, 32'hD1E0_0100 + 32'(lanes));
        end
      join
      if (i == 0) reg_expect(AddrLock, 32'hFFF, value, "LOCK written while rst_dsp_n was low");
    end

    // rst_dsp_n in mid-run of BIST: the run starts again and passes
    settings = bist_settings(10'h3FF, 1'b0, 7'd0, 2'd1, 8'h00, 1'b0, 4'd0, 5'd0, 8'd0);
    jtag_reset_by_tms();
    bist_load(settings);
    bist_start_bit(1'b1, captured_start);
    #6000.0;
    dsp_reset_pulse(30, 1'b1);
    jtag_ir(IrBistStatus);
    bist_start_ns = $realtime;
    status = '0;
    while (!status[0] && $realtime - bist_start_ns < 100000.0) begin
      bist_status(status);
    end
    if (!status[0]) fail("BIST run never finished after rst_dsp_n in mid-run");
    else if (status[11:2] != stuck_fail(settings)) begin
      fail($sformatf("BIST run after rst_dsp_n in mid-run failed banks %03h", status[11:2]));
    end
    bist_release();
    check_tap_bank_contents(settings, "BIST run across rst_dsp_n");

    // fresh start for the lock count of the grid stream; branch a at a quarter
    // of the grid, so that the first verdict moves GAIN off its reset value
    grid_share_a = 4;
    dsp_reset_pulse(12, 1'b1);

    // rst_reg_n alone at every point of held reads and writes
    reg_write(AddrControl, ControlReset | ControlSnapForce);
    for (int offset = 0; offset < 16; offset++) begin
      reg_reset_during_access(offset, offset % 2 == 0, 32'h0000_0400 | 32'(offset), 32'h0000_0500 | 32'(offset));
    end
    say($sformatf("rst_reg_n during 16 accesses: %0d acknowledged before it, %0d abandoned", reset_completed,
                  reset_abandoned));
    reg_expect(AddrControl, '1, ControlReset | ControlSnapForce, "CONTROL after rst_reg_n pulses");
    reg_write(AddrControl, ControlReset);

    // rst_tap_n alone in the middle of a scan, then a scan in the first cycle after
    for (int i = 0; i < 3; i++) begin
      fork
        begin
          jtag_ir(IrBypass);
          jtag_dr({$urandom, $urandom}, 40, captured);
        end
        begin
          repeat ($urandom_range(2, 40)) @(posedge tck);
          #(50.0 * $urandom_range(5, 40) / 100.0);
          rst_tap_n = 1'b0;
          tap_abort = 1'b1;
        end
        begin
          repeat (20) begin
            reg_read(AddrId, data);
            expect_word("ID read while the TAP is reset", data, 32'hD1E0_0100 + 32'(lanes));
          end
        end
      join
      @(negedge tck);
      rst_tap_n = 1'b1;
      tap_abort = 1'b0;
      tap_tms <= 1'b0;
      // TMS low from the first edge: the TAP leaves Test-Logic-Reset at the third
      repeat (3) begin
        logic tdo;
        tck_step(1'b0, 1'b0, tdo);
      end
      tap_settle();
      jtag_dr('0, 32, captured);
      expect_word("IDCODE read right after rst_tap_n", captured[31:0], IdcodeValue);
    end

    // rst_dsp_n alone with the trackers released: acquisition starts over
    wait (stream_symbols >= grid_lock_symbol + 16);
    acquisition_after_verdict("trackers released before rst_dsp_n");
    reg_read(AddrSlotValid, data);
    if (data == 0) fail("no valid slot before rst_dsp_n, so SLOT_VALID after it shows nothing");
    dsp_reset_pulse($urandom_range(4, 40), 1'b1);
    check_acquisition_reset("right after rst_dsp_n with the trackers released");
    wait (stream_symbols >= grid_lock_symbol - 16);
    reg_expect(AddrStatus, StatusModelMask, 32'h0, "STATUS just before the first verdict after rst_dsp_n");
    reg_expect(AddrWindows, '1, 32'h0, "WINDOWS just before the first verdict after rst_dsp_n");
    wait (stream_symbols >= grid_lock_symbol + 16);
    acquisition_after_verdict("first verdict after rst_dsp_n");
    grid_share_a = 8;
    stop_stream();
    wait_symbols_out();

    // With test_mode low the synchronizer holds the reset for two edges, and
    // those edges also clear a flop that only reloads its reset state. With
    // test_mode high the pin reaches the flops directly, so a pulse between two
    // rising edges of clk_dsp must clear acquisition by itself. test_mode
    // changes only while both inputs of the synchronizer's output mux are high.
    reg_expect(AddrStatus, 32'h2, 32'h2, "STATUS.released before a rst_dsp_n pulse with test_mode high");
    @(negedge clk_dsp);
    test_mode = 1'b1;
    @(posedge clk_dsp);
    #(period_ns * 0.1);
    rst_dsp_n = 1'b0;
    #(period_ns * 0.7);
    rst_dsp_n = 1'b1;
    check_acquisition_reset("after a rst_dsp_n pulse between two clk_dsp edges with test_mode high");
    repeat (4) @(negedge clk_dsp);
    test_mode = 1'b0;
    repeat (4) @(negedge clk_dsp);
    reg_expect(AddrStatus, StatusModelMask, 32'h0, "STATUS verdict bits once test_mode is low again");
  endtask

  // ------------------------------------------------------------------
  // port_reset

  // A write of LOCK whose request the master holds past its acknowledge, with a rst_dsp_n pulse of 62 ns at a
  // swept point of it, then a read of CONTROL as soon as reg_ack is low. The read must be performed after the
  // pulse, so it returns CONTROL's reset value and takes at least as long as a free access. Four clk_reg cycles
  // are eleven clk_dsp cycles, so each point is tried with the write taken at each of the four clk_reg edges of
  // that pattern.
  task automatic test_port_reset();
    logic [31:0] data;
    int cycles;
    int waited;
    int tries;
    string when;
    deadline_ns = 2.0e5;
    tries = 0;
    for (int hold = 1; hold <= 3; hold++) begin
      for (int offset = 7; offset < 110; offset += 8) begin
        for (int phase = 0; phase < 4; phase++) begin
          when = $sformatf("rst_dsp_n at +%0d ns of a LOCK write taken at clk_reg edge %0d of 4, held %0d past reg_ack",
                           offset, phase, hold);
          do @(negedge clk_reg); while (int'($floor(($realtime + 10.0) / 20.0)) % 4 != phase);
          reg_we <= 1'b1;
          reg_addr <= AddrLock;
          reg_wdata <= 32'h0000_0100 | 32'(offset);
          reg_req <= 1'b1;
          fork
            begin
              @(posedge clk_reg);
              #(1.0 * offset);
              rst_dsp_n = 1'b0;
              #62.0;
              rst_dsp_n = 1'b1;
            end
            begin
              waited = 0;
              do begin
                @(negedge clk_reg);
                waited++;
              end while (reg_ack !== 1'b1 && waited < reg_timeout);
              if (reg_ack !== 1'b1) fail({when, ": write never acknowledged"});
              repeat (hold) @(negedge clk_reg);
              reg_req <= 1'b0;
              waited = 0;
              do begin
                @(negedge clk_reg);
                waited++;
              end while (reg_ack !== 1'b0 && waited < reg_timeout);

              // the read, taken at the first clk_reg edge after the write's acknowledge is seen low
              reg_we <= 1'b0;
              reg_addr <= AddrControl;
              reg_req <= 1'b1;
              cycles = 0;
              do begin
                @(negedge clk_reg);
                cycles++;
              end while (reg_ack !== 1'b1 && cycles < reg_timeout);
              data = reg_rdata;
              reg_req <= 1'b0;
              waited = 0;
              do begin
                @(negedge clk_reg);
                waited++;
              end while (reg_ack !== 1'b0 && waited < reg_timeout);
            end
          join
          tries++;
          expect_word({"CONTROL read right after ", when}, data, ControlReset);
          if (cycles < reg_fast_min - 1) begin
            fail($sformatf("CONTROL read right after %s acknowledged in %0d clk_reg cycles, a free access takes %0d",
                           when, cycles, reg_fast_min));
          end
        end
      end
    end
    say($sformatf("%0d held LOCK writes with a rst_dsp_n pulse, each followed by a read of CONTROL", tries));
  endtask

  // ------------------------------------------------------------------
  // bist_reset

  // Bank 3's BIST_RESULT after the injection of BIST_CONFIG 0x16A2700403FF: failed, first_addr 5A, bit 17, select 3
  localparam logic [44:0] Bank3Failure = 45'h15A0_0020_0003;

  // Waits for done of a run that failed bank 3, with BIST_STATUS selected
  task automatic wait_bank3_failure(input string when);
    logic [11:0] status;
    real limit;
    limit = $realtime + 60000.0;
    status = '0;
    while (status != 12'h021 && $realtime < limit) begin
      bist_status(status);
      if (status != 12'h021 && status != 12'h002) begin
        fail($sformatf("BIST_STATUS %03h %s, expected 021 or 002", status, when));
      end
    end
    if (status != 12'h021) fail($sformatf("BIST_STATUS never 021 %s", when));
  endtask

  // A DR scan of BIST_STATUS or of bank 3's BIST_RESULT with rst_dsp_n low for 24 ns from a swept offset after the
  // edge that enters Select-DR, T, while the run that failed bank 3 is done. BIST_STATUS must read done with bank 3
  // failed (021) or the restarted run (002). Capture-DR is at T + 100 ns, and a fall of done from T on cannot pass
  // the TAP's synchronizer before it, so each BIST_RESULT capture is taken while done is seen and must read the
  // failure.
  task automatic test_bist_reset();
    logic [45:0] settings;
    logic [44:0] result;
    logic [63:0] captured;
    bit captured_start;
    bit status_scan;
    int offset;
    string when;
    int status_count;
    int result_count;
    deadline_ns = 1.0e6;
    settings = 46'h16A2_7004_03FF;
    jtag_reset_by_tms();
    bist_load(settings);
    jtag_ir(IrBistResult);
    bist_result_shift(4'd3, result);
    bist_start_bit(1'b1, captured_start);
    jtag_ir(IrBistStatus);
    wait_bank3_failure("before the first rst_dsp_n pulse");
    status_count = 0;
    result_count = 0;
    for (int i = 0; i < 12; i++) begin
      status_scan = i < 9;
      offset = status_scan ? 4 + 12 * i : 4 + 12 * (i - 9);
      when = $sformatf("with rst_dsp_n low from T + %0d to T + %0d ns", offset, offset + 24);
      if (!status_scan) jtag_ir(IrBistResult);
      fork
        jtag_dr(status_scan ? 64'h0 : 64'h3, status_scan ? 12 : 45, captured);
        begin
          @(negedge tck);
          @(posedge tck);
          #(1.0 * offset);
          rst_dsp_n = 1'b0;
          #24.0;
          rst_dsp_n = 1'b1;
        end
      join
      check_count++;
      if (status_scan) begin
        status_count++;
        if (captured[11:0] != 12'h021 && captured[11:0] != 12'h002) begin
          fail($sformatf("BIST_STATUS %03h captured %s, expected 021 or 002", captured[11:0], when));
        end
      end else begin
        result_count++;
        expect_word({"bank 3 BIST_RESULT [35:4] captured ", when}, captured[35:4], Bank3Failure[35:4]);
        expect_word({"bank 3 BIST_RESULT [44:36] captured ", when}, 32'(captured[44:36]), 32'(Bank3Failure[44:36]));
        expect_word({"BIST_RESULT select captured ", when}, 32'(captured[3:0]), 32'h3);
        jtag_ir(IrBistStatus);
      end
      wait_bank3_failure({"after a pulse ", when});
    end
    bist_release();
    say($sformatf("%0d BIST_STATUS and %0d BIST_RESULT scans across a 24 ns rst_dsp_n pulse", status_count,
                  result_count));
  endtask

  // ------------------------------------------------------------------
  // snap_bist

  // With BIST_RUN selected, raises start and returns the time of the tck edge that leaves Update-DR, at which start
  // rises
  task automatic raise_start(output real rise_ns);
    logic [63:0] captured;
    jtag_dr(64'h1, 1, captured);
    rise_ns = $realtime - 1.0;
  endtask

  // Place in the slot of the clk_dsp edge at which the controller takes the settings (edge 0), counted from the edge
  // that closed the last symbol window before it. The controller takes them at the third clk_dsp edge after start
  // rises, behind its two-flop synchronizer.
  function automatic int edge_zero_place(input real rise_ns);
    longint edge_zero;
    longint closing;
    edge_zero = first_dsp_edge_after(rise_ns) + 2;
    closing = last_closing_edge;
    while (closing > edge_zero) closing -= cycles_per_symbol;
    return int'(edge_zero - closing);
  endfunction

  // Idle tck cycles in Run-Test/Idle
  task automatic tck_idle(input int count);
    logic tdo;
    repeat (count) tck_step(1'b0, 1'b0, tdo);
  endtask

  // BIST started during a tap snapshot, with snap_force set so that a snapshot of C writes runs in every slot of C
  // cycles. Runs aborted soon after entry put edge 0 at every place of the slot, so during the store of every tap,
  // and the SRAM model checks the A_BIST_EN quiet cycles of each. A start rises 40 tck cycles (275 clk_dsp cycles)
  // after the last, which moves edge 0 one cycle earlier in the slot. SLOT_VALID shows that each run took the banks,
  // since a run ends with every slot invalid. A full run then checks that the snapshot under way stored nothing
  // after the hold: snap_force is cleared during the hold, so the last tap word of every slot must read the
  // march's background.
  task automatic test_snap_bist();
    logic [45:0] settings;
    logic [11:0] status;
    logic [63:0] captured;
    logic [31:0] data;
    bit seen;
    bit covered [16];
    real rise_ns;
    int place;
    int places;
    int address;
    deadline_ns = 1.0e6;
    settings = 46'h0000_0004_03FF;
    reg_write(AddrControl, ControlReset | ControlSnapForce);
    stream_kind = StreamGrid;
    grid_lock_check = 1'b0;
    start_stream();
    jtag_reset_by_tms();
    bist_load(settings);
    jtag_ir(IrBistRun);

    // aborted runs, start high for one DR scan of 6 tck cycles
    foreach (covered[i]) covered[i] = 1'b0;
    places = 0;
    for (int attempt = 0; attempt < 24 && places < cycles_per_symbol; attempt++) begin
      raise_start(rise_ns);
      jtag_dr(64'h0, 1, captured);
      place = edge_zero_place(rise_ns);
      fork
        tck_idle(28);
        begin
          reg_read(AddrSlotValid, data);
          if (data == '1) fail($sformatf("SLOT_VALID %08h after start %0d: the run did not take the banks", data,
                                         attempt));
        end
      join
      say($sformatf("start %0d: edge 0 at place %0d of the slot, SLOT_VALID %08h after", attempt, place, data));
      if (!covered[place]) places++;
      covered[place] = 1'b1;
    end
    check_count++;
    if (places < cycles_per_symbol) begin
      fail($sformatf("edge 0 reached %0d of the %0d places of a slot in 24 starts", places, cycles_per_symbol));
    end

    // a full run, snap_force cleared during it
    raise_start(rise_ns);
    bist_start_ns = $realtime;
    repeat (4) @(negedge clk_dsp);
    place = edge_zero_place(rise_ns);
    say($sformatf("full run: edge 0 at place %0d of the slot", place));
    wait_status_bit(StatusBistHold, 1'b1, 2000.0, "bist_hold of a run started during a snapshot", seen);
    reg_write(AddrControl, ControlReset);
    reg_expect(AddrStatus, 32'h80, 32'h80, "STATUS.bist_hold after clearing snap_force during the run");
    jtag_ir(IrBistStatus);
    status = '0;
    while (!status[0] && $realtime - bist_start_ns < 60000.0) begin
      bist_status(status);
    end
    expect_word("BIST_STATUS of a run started during a snapshot", 32'(status), 32'h001);
    repeat (2 * cycles_per_symbol) @(negedge clk_dsp);
    for (int t = 0; t < 4; t++) begin
      for (int slot = 0; slot < 16; slot++) begin
        address = 16 * slot + cycles_per_symbol - 1;
        reg_read(AddrTapBank + 12'(256 * t + address), data);
        expect_word($sformatf("TAPBANK %0d slot %0d tap %0d after a run started during a snapshot", t, slot,
                              cycles_per_symbol - 1), data, background(8'(address), settings));
      end
    end
    bist_release();
    stop_stream();
    wait_symbols_out();
  endtask

  // ------------------------------------------------------------------
  // Main

  task automatic run_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      "workload": test_workload();
      "virus": test_virus();
      "weak": test_model_case("weak", 1.2e6);
      "phase_step": test_model_case("phase_step", 1.2e6);
      "fade": test_fade();
      "complement": test_model_case("complement", 1.0e6);
      "rail": test_model_case("rail", 1.0e6);
      "cadence": test_cadence();
      "registers": test_registers();
      "pause": test_pause();
      "bist": test_bist();
      "resets": test_resets();
      "port_reset": test_port_reset();
      "bist_reset": test_bist_reset();
      "snap_bist": test_snap_bist();
      default: begin
        fail($sformatf("unknown test '%s'", name));
        known = 1'b0;
      end
    endcase
  endtask

  // A test after the first of a list starts with the stream stopped, the TAP and the DSP domain reset, and its
  // own watchdog time.
  task automatic between_tests();
    if (stream_running) stop_stream();
    wait_symbols_out();
    rst_tap_n = 1'b0;
    #100.0;
    @(negedge tck);
    rst_tap_n = 1'b1;
    dsp_reset_pulse(20, 1'b0);
    repeat (4) @(negedge clk_dsp);
    test_start_ns = $realtime;
    deadline_ns = 1.0e5;
  endtask

  // +test=NAME runs one test, +test=NAME,NAME,... runs them in turn
  initial begin
    string list;
    string names [$];
    int first;
    bit known;
    bit all_known;
    foreach (sample_history[i]) sample_history[i] = '0;
    foreach (symbol_time[i]) symbol_time[i] = 0.0;
    foreach (seen_i[i]) seen_i[i] = '0;
    foreach (seen_q[i]) seen_q[i] = '0;
    if (!$value$plusargs("test=%s", list)) begin
      list = "none";
    end
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.substr(i, i) == ",") begin
        names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
    test_name = names[0];
    #0.1;
    power_on_reset();
    sram_macro_checks::quiet_check_on = 1'b1;
    measure_register_port();
    read_id();
    read_stuck_cell();
    all_known = 1'b1;
    foreach (names[i]) begin
      if (i > 0) begin
        between_tests();
        test_name = names[i];
      end
      run_test(names[i], known);
      all_known &= known;
    end
    test_name = list;
    say($sformatf("%0d checks, %0d symbols seen, %0d errors (%0d on symbols), %0.1f us simulated", check_count,
                  symbols_seen, error_count, symbol_error_count, $realtime / 1000.0));
    if (all_known && check_count == 0) fail("no check was made");
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
