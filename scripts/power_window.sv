// Steady window of a bench run for the power measurement, bound into diveq_tb

// The simulator's SAIF writer starts counting at $dumpvars and ignores $dumpoff, so the window opens with $dumpvars
// at its first symbol and, with +power_saif, the run ends with $finish at its last one. T1 then covers the window
// alone. Without +power_saif the run goes on to the bench's own verdict.
module power_window;

  int first = 72;
  int last = -1;
  int final_symbol;
  string saif = "";

  initial begin
    void'($value$plusargs("power_first=%d", first));
    void'($value$plusargs("power_last=%d", last));
    void'($value$plusargs("power_saif=%s", saif));
    if (saif != "") $dumpfile(saif);
    wait (diveq_tb.case_symbol_count > 0);
    final_symbol = last < 0 ? diveq_tb.case_symbol_count + last : last;
    if (first < 0 || final_symbol <= first || final_symbol >= diveq_tb.case_symbol_count) begin
      $display("POWER WINDOW ERROR symbols %0d to %0d of %0d", first, final_symbol, diveq_tb.case_symbol_count);
      $finish;
    end
    while (diveq_tb.symbol_time[first] == 0.0) @(diveq_tb.symbols_seen);
    if (saif != "") $dumpvars(0, diveq_tb.dut);
    $display("POWER WINDOW start_ns %0.3f symbol %0d", $realtime, first);
    while (diveq_tb.symbol_time[final_symbol] == 0.0) @(diveq_tb.symbols_seen);
    $display("POWER WINDOW end_ns %0.3f symbol %0d errors %0d", $realtime, final_symbol, diveq_tb.error_count);
    if (saif != "") $finish;
  end

endmodule

bind diveq_tb power_window u_power_window ();

// Kit clock gate as its Liberty function, since the simulator reads neither the kit's primitives nor its delayed
// pins
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic open;

  always_latch begin
    if (!CLK) open = GATE | SCE;
  end

  assign GCLK = CLK & open;

endmodule
