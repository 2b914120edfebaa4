// Time-shared complex multiply-accumulate of one FIR lane
//
// In cycle j of a slot the lane selects its tap j and the sample that goes with it, and registers both as operands.
// The 16 x 10 products are split on the five two-bit slices of the sample, each a sum of two copies of the
// coefficient, the slices are weighted and summed in the second multiplier stage, and the accumulator adds one
// complex product per cycle, restarting on the first tap. The sample index moves up by one once the delay line has
// shifted during the slot.
module fir_lane #(
  parameter  int LANES = 2,
  localparam int C = 24 / LANES,
  localparam int ACC_W = 27 + $clog2(C)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   slot_read,
  input  logic [3:0]             slot_cycle,
  input  logic [3:0]             slot_cycle_q,
  input  logic                   fir_shift,
  input  logic [C*32-1:0]        coeffs,
  input  logic [(C+1)*20-1:0]    samples,

  output logic [31:0]            operand_coeff,
  output logic [ACC_W-1:0]       acc_i,
  output logic [ACC_W-1:0]       acc_q
);

  localparam int SLICES = 5;

  // Tap and sample select
  // The Q half of the coefficient select has its own copy of the slot cycle, equal to slot_cycle in every cycle, so
  // that neither copy drives more than about 50 mux inputs.
  logic [4:0]  sample_select;
  logic [31:0] coeff_selected;
  logic [19:0] sample_selected;

  assign sample_select   = {1'b0, slot_cycle} + {4'd0, fir_shift};
  assign coeff_selected  = {coeffs[slot_cycle_q*32+16 +: 16], coeffs[slot_cycle*32 +: 16]};
  assign sample_selected = samples[sample_select*20 +: 20];

  // Operand registers
  logic        operand_clk;
  logic [19:0] operand_sample;
  logic        operand_valid;
  logic        operand_first;

  // Every gate is also open during reset, so that each gated flop sees a clock edge while its reset is low.
  clock_gate u_operand_gate (.clk(clk), .enable(slot_read | ~rst_n), .scan_en(scan_en), .gclk(operand_clk));

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_coeff  <= '0;
      operand_sample <= '0;
    end else begin
      operand_coeff  <= coeff_selected;
      operand_sample <= sample_selected;
    end
  end

  // Multiplier stage 1: each two-bit slice of the sample times the coefficient, the top slice signed
  function automatic logic signed [18:0] slice_times(input logic [1:0] slice, input logic signed [15:0] value,
                                                     input logic top);
    logic signed [18:0] low;
    logic signed [18:0] high;
    low  = slice[0] ? 19'(value) : 19'sd0;
    high = slice[1] ? 19'(value) <<< 1 : 19'sd0;
    return top ? low - high : low + high;
  endfunction

  logic signed [15:0] c_i;
  logic signed [15:0] c_q;
  logic [9:0]         x_i;
  logic [9:0]         x_q;

  assign c_i = operand_coeff[15:0];
  assign c_q = operand_coeff[31:16];
  assign x_i = operand_sample[9:0];
  assign x_q = operand_sample[19:10];

  logic               partial_clk;
  logic               partial_valid;
  logic               partial_first;
  logic signed [18:0] re_part [SLICES];
  logic signed [18:0] im_part [SLICES];

  clock_gate u_partial_gate (.clk(clk), .enable(operand_valid | ~rst_n), .scan_en(scan_en), .gclk(partial_clk));

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        re_part[s] <= '0;
        im_part[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        re_part[s] <= slice_times(x_i[2*s +: 2], c_i, s == SLICES - 1)
                    - slice_times(x_q[2*s +: 2], c_q, s == SLICES - 1);
        im_part[s] <= slice_times(x_q[2*s +: 2], c_i, s == SLICES - 1)
                    + slice_times(x_i[2*s +: 2], c_q, s == SLICES - 1);
      end
    end
  end

  // Multiplier stage 2: weighted sum of the slices
  logic               product_clk;
  logic               product_valid;
  logic               product_first;
  logic signed [26:0] product_re;
  logic signed [26:0] product_im;
  logic signed [26:0] weighted_re;
  logic signed [26:0] weighted_im;

  always_comb begin
    weighted_re = '0;
    weighted_im = '0;
    for (int s = 0; s < SLICES; s++) begin
      weighted_re = weighted_re + (27'(re_part[s]) <<< 2 * s);
      weighted_im = weighted_im + (27'(im_part[s]) <<< 2 * s);
    end
  end

  clock_gate u_product_gate (.clk(clk), .enable(partial_valid | ~rst_n), .scan_en(scan_en), .gclk(product_clk));

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re <= '0;
      product_im <= '0;
    end else begin
      product_re <= weighted_re;
      product_im <= weighted_im;
    end
  end

  // Accumulator
  logic acc_clk;

  clock_gate u_acc_gate (.clk(clk), .enable(product_valid | ~rst_n), .scan_en(scan_en), .gclk(acc_clk));

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (product_first) begin
      acc_i <= ACC_W'(product_re);
      acc_q <= ACC_W'(product_im);
    end else begin
      acc_i <= acc_i + ACC_W'(product_re);
      acc_q <= acc_q + ACC_W'(product_im);
    end
  end

  // Stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else begin
      operand_valid <= slot_read;
      operand_first <= slot_read & (slot_cycle == 4'd0);
      partial_valid <= operand_valid;
      partial_first <= operand_first;
      product_valid <= partial_valid;
      product_first <= partial_first;
    end
  end

endmodule
