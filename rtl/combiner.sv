// Sum of the two derotated branches and the east output registers
module combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        r_valid,
  input  logic [13:0] r_a_i,
  input  logic [13:0] r_a_q,
  input  logic [13:0] r_b_i,
  input  logic [13:0] r_b_q,
  input  logic [15:0] sym_index,
  input  logic        lock_level,

  output logic        z_valid,
  output logic [15:0] z_index,
  output logic [11:0] z_i,
  output logic [11:0] z_q,

  output logic [11:0] sym_i,
  output logic [11:0] sym_q,
  output logic        sym_valid,
  output logic        sym_lock
);

  function automatic logic [11:0] saturate12(input logic signed [14:0] value);
    if (value > 15'sd2047) begin
      return 12'h7FF;
    end else if (value < -15'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

  // Combiner register
  logic signed [14:0] sum_i;
  logic signed [14:0] sum_q;
  logic               z_clk;

  assign sum_i = $signed({r_a_i[13], r_a_i}) + $signed({r_b_i[13], r_b_i});
  assign sum_q = $signed({r_a_q[13], r_a_q}) + $signed({r_b_q[13], r_b_q});

  // Every gate is also open during reset, so that each gated flop sees a clock edge while its reset is low.
  clock_gate u_z_gate (.clk(clk), .enable(r_valid | ~rst_n), .scan_en(scan_en), .gclk(z_clk));

  always_ff @(posedge z_clk or negedge rst_n) begin
    if (!rst_n) begin
      z_i     <= '0;
      z_q     <= '0;
      z_index <= '0;
    end else begin
      z_i     <= saturate12(sum_i);
      z_q     <= saturate12(sum_q);
      z_index <= sym_index;
    end
  end

  // Output register
  logic out_clk;

  clock_gate u_out_gate (.clk(clk), .enable(z_valid | ~rst_n), .scan_en(scan_en), .gclk(out_clk));

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_i    <= '0;
      sym_q    <= '0;
      sym_lock <= 1'b0;
    end else begin
      sym_i    <= z_i;
      sym_q    <= z_q;
      sym_lock <= lock_level;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid   <= 1'b0;
      sym_valid <= 1'b0;
    end else begin
      z_valid   <= r_valid;
      sym_valid <= z_valid;
    end
  end

endmodule
