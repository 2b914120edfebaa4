// Nearest 1024-QAM decision of the combined symbol and its slicer error
module slicer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        z_valid,
  input  logic [11:0] z_i,
  input  logic [11:0] z_q,
  output logic [5:0]  decision_i,
  output logic [5:0]  decision_q,
  output logic [11:0] slice_err
);

  // Decision d = 32 times an odd number up to 31, given here as that odd number
  function automatic logic [5:0] decide(input logic signed [5:0] coarse);
    logic signed [4:0] level;
    if (coarse > 6'sd15) begin
      level = 5'sd15;
    end else if (coarse < -6'sd16) begin
      level = -5'sd16;
    end else begin
      level = coarse[4:0];
    end
    return {level, 1'b1};
  endfunction

  assign decision_i = decide(z_i[11:6]);
  assign decision_q = decide(z_q[11:6]);

  // Slicer error, |z - d| summed over both parts
  logic signed [12:0] diff_i;
  logic signed [12:0] diff_q;
  logic [11:0]        abs_i;
  logic [11:0]        abs_q;
  logic               err_clk;

  assign diff_i = $signed({z_i[11], z_i}) - $signed({{2{decision_i[5]}}, decision_i, 5'd0});
  assign diff_q = $signed({z_q[11], z_q}) - $signed({{2{decision_q[5]}}, decision_q, 5'd0});
  assign abs_i  = diff_i[12] ? 12'(-diff_i) : diff_i[11:0];
  assign abs_q  = diff_q[12] ? 12'(-diff_q) : diff_q[11:0];

  // Every gate is also open during reset, so that each gated flop sees a clock edge while its reset is low.
  clock_gate u_err_gate (.clk(clk), .enable(z_valid | ~rst_n), .scan_en(scan_en), .gclk(err_clk));

  always_ff @(posedge err_clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_err <= '0;
    end else begin
      slice_err <= abs_i + abs_q;
    end
  end

endmodule
