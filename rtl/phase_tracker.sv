// Decision-directed phase tracker of one branch
//
// The phase error of symbol n compares the branch's derotated output with the combined decision, and a PI loop
// filter turns it into the next frequency word and phase step. The NCO phase is written only after the coefficient
// register has taken the phase of symbol n + 1, and the coefficient register loads the cosine and sine when each
// symbol's lane sum is registered, so p(n) corrects exactly symbol n + 2 at every LANES. One sine table serves
// both: it gives the sine in the cycle after each phase write, which is held, and the cosine otherwise.
module phase_tracker #(
  parameter  int LANES = 2,
  localparam int C = 24 / LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        z_valid,
  input  logic        track_run,
  input  logic [5:0]  decision_i,
  input  logic [5:0]  decision_q,
  input  logic [13:0] r_i,
  input  logic [13:0] r_q,
  input  logic        sym_done,
  input  logic [3:0]  cfg_kp,
  input  logic [3:0]  cfg_ki,

  output logic [29:0] cs
);

  // The phase of symbol n + 2 is written C + 8 + NCO_WAIT cycles after slot n starts. It must come after the
  // coefficient load of symbol n + 1 (2 C + 4) and before the one of symbol n + 2 (3 C + 4).
  localparam int NCO_WAIT = (C - 4 > 5) ? C - 4 : 5;

  logic [NCO_WAIT-2:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[NCO_WAIT-3:0], z_valid};
    end
  end

  // Phase detector stage 1
  // The products use the decision divided by 32, so the rounding shift is five bits instead of ten. Each is a sum
  // of copies of r, one for each bit of the six-bit decision.
  function automatic logic signed [19:0] times_level(input logic signed [13:0] value, input logic [5:0] level);
    logic signed [19:0] sum;
    sum = '0;
    for (int k = 0; k < 5; k++) begin
      sum = sum + (level[k] ? 20'(value) <<< k : 20'sd0);
    end
    return sum - (level[5] ? 20'(value) <<< 5 : 20'sd0);
  endfunction

  logic               detect_clk;
  logic               run;
  logic signed [19:0] cross_a;
  logic signed [19:0] cross_b;

  // Every gate is also open during reset, so that each gated flop sees a clock edge while its reset is low.
  clock_gate u_detect_gate (.clk(clk), .enable(z_valid | ~rst_n), .scan_en(scan_en), .gclk(detect_clk));

  always_ff @(posedge detect_clk or negedge rst_n) begin
    if (!rst_n) begin
      run     <= 1'b0;
      cross_a <= '0;
      cross_b <= '0;
    end else begin
      run     <= track_run;
      cross_a <= times_level(r_q, decision_i);
      cross_b <= times_level(r_i, decision_q);
    end
  end

  // Phase detector stage 2
  // The phase error stays within 16 bits for every input, so it needs no saturation.
  logic               error_clk;
  logic signed [20:0] cross_sum;
  logic signed [15:0] phase_error;

  assign cross_sum = 21'(cross_a) - 21'(cross_b) + 21'sd16;

  clock_gate u_error_gate (.clk(clk), .enable(stage[0] | ~rst_n), .scan_en(scan_en), .gclk(error_clk));

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_error <= '0;
    end else begin
      phase_error <= 16'(cross_sum >>> 5);
    end
  end

  // Loop filter
  logic [23:0] error_wide;
  logic        frequency_clk;
  logic        step_clk;
  logic [23:0] frequency;
  logic [23:0] step;

  assign error_wide = 24'(phase_error);

  clock_gate u_frequency_gate (.clk(clk), .enable(stage[1] & run | ~rst_n), .scan_en(scan_en), .gclk(frequency_clk));

  always_ff @(posedge frequency_clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
    end else begin
      frequency <= frequency + (error_wide << cfg_ki);
    end
  end

  clock_gate u_step_gate (.clk(clk), .enable(stage[2] | ~rst_n), .scan_en(scan_en), .gclk(step_clk));

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= frequency + (error_wide << cfg_kp);
    end
  end

  // NCO
  logic        phase_write;
  logic        phase_clk;
  logic [23:0] phase;

  assign phase_write = stage[NCO_WAIT-2] & run;

  clock_gate u_phase_gate (.clk(clk), .enable(phase_write | ~rst_n), .scan_en(scan_en), .gclk(phase_clk));

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + step;
    end
  end

  // Sine table, addressed with the upper ten phase bits
  // The sine is read in the cycle after a phase write. The cosine load comes at least three cycles after it.
  logic        sine_turn;
  logic [1:0]  quadrant;
  logic [8:0]  index_up;
  logic [8:0]  index_down;
  logic        sine_negative;
  logic        cosine_negative;
  logic        table_negative;
  logic [13:0] magnitude;
  logic [14:0] table_value;

  assign quadrant        = phase[23:22];
  assign index_up        = {1'b0, phase[21:14]};
  assign index_down      = 9'd256 - index_up;
  assign sine_negative   = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];
  assign table_negative  = sine_turn ? sine_negative : cosine_negative;
  assign table_value     = table_negative ? -{1'b0, magnitude} : {1'b0, magnitude};

  sine_table u_sine (.index((sine_turn ^ quadrant[0]) ? index_up : index_down), .value(magnitude));

  logic        sine_clk;
  logic [14:0] sine_held;
  logic        cs_clk;

  clock_gate u_sine_gate (.clk(clk), .enable(sine_turn | ~rst_n), .scan_en(scan_en), .gclk(sine_clk));

  always_ff @(posedge sine_clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_held <= '0;
    end else begin
      sine_held <= table_value;
    end
  end

  // Coefficient register
  clock_gate u_cs_gate (.clk(clk), .enable(sym_done | ~rst_n), .scan_en(scan_en), .gclk(cs_clk));

  always_ff @(posedge cs_clk or negedge rst_n) begin
    if (!rst_n) begin
      cs <= {15'd0, 15'd16383};
    end else begin
      cs <= {sine_held, table_value};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_turn <= 1'b0;
    end else begin
      sine_turn <= phase_write;
    end
  end

  // Loop delay
  // At a coefficient load C cycles after the one before, exactly one decision is held, that of the previous symbol,
  // and the phase of every older one has reached the table and the held sine, so p(n) is first used by symbol n + 2.
  // Written without an implication because Yosys reads none.
  two_symbol_delay: assert property (@(posedge clk)
    !(rst_n && sym_done && $past(sym_done, C)) || ($countones({stage, z_valid}) == 1 && !sine_turn));

endmodule
