// Time-shared complex multiply-accumulate of one FIR lane
//
// In cycle j of a slot the lane selects its tap j and the sample that goes with it, and registers both as operands.
// The 16 x 10 products are split on three slices of the sample (bits 9:6, 5:3 and 2:0), the slices are weighted and
// summed in the second multiplier stage, and the accumulator adds one complex product per cycle, restarting on the
// first tap. The sample index moves up by one once the delay line has shifted during the slot.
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
  input  logic                   fir_shift,
  input  logic [C*32-1:0]        coeffs,
  input  logic [(C+1)*20-1:0]    samples,

  output logic [31:0]            operand_coeff,
  output logic [ACC_W-1:0]       acc_i,
  output logic [ACC_W-1:0]       acc_q
);

  // Tap and sample select
  logic [4:0]  sample_select;
  logic [31:0] coeff_selected;
  logic [19:0] sample_selected;

  assign sample_select   = {1'b0, slot_cycle} + {4'd0, fir_shift};
  assign coeff_selected  = coeffs[slot_cycle*32 +: 32];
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

  // Multiplier stage 1
  logic signed [15:0] c_i;
  logic signed [15:0] c_q;
  logic signed [3:0]  x_i_high;
  logic signed [3:0]  x_q_high;
  logic signed [3:0]  x_i_mid;
  logic signed [3:0]  x_q_mid;
  logic signed [3:0]  x_i_low;
  logic signed [3:0]  x_q_low;

  assign c_i      = operand_coeff[15:0];
  assign c_q      = operand_coeff[31:16];
  assign x_i_high = operand_sample[9:6];
  assign x_q_high = operand_sample[19:16];
  assign x_i_mid  = {1'b0, operand_sample[5:3]};
  assign x_q_mid  = {1'b0, operand_sample[15:13]};
  assign x_i_low  = {1'b0, operand_sample[2:0]};
  assign x_q_low  = {1'b0, operand_sample[12:10]};

  logic               partial_clk;
  logic               partial_valid;
  logic               partial_first;
  logic signed [20:0] re_high;
  logic signed [20:0] re_mid;
  logic signed [20:0] re_low;
  logic signed [20:0] im_high;
  logic signed [20:0] im_mid;
  logic signed [20:0] im_low;

  clock_gate u_partial_gate (.clk(clk), .enable(operand_valid | ~rst_n), .scan_en(scan_en), .gclk(partial_clk));

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      re_high <= '0;
      re_mid  <= '0;
      re_low  <= '0;
      im_high <= '0;
      im_mid  <= '0;
      im_low  <= '0;
    end else begin
      re_high <= c_i * x_i_high - c_q * x_q_high;
      re_mid  <= c_i * x_i_mid - c_q * x_q_mid;
      re_low  <= c_i * x_i_low - c_q * x_q_low;
      im_high <= c_i * x_q_high + c_q * x_i_high;
      im_mid  <= c_i * x_q_mid + c_q * x_i_mid;
      im_low  <= c_i * x_q_low + c_q * x_i_low;
    end
  end

  // Multiplier stage 2
  logic               product_clk;
  logic               product_valid;
  logic               product_first;
  logic signed [26:0] product_re;
  logic signed [26:0] product_im;

  clock_gate u_product_gate (.clk(clk), .enable(partial_valid | ~rst_n), .scan_en(scan_en), .gclk(product_clk));

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re <= '0;
      product_im <= '0;
    end else begin
      product_re <= (27'(re_high) <<< 6) + (27'(re_mid) <<< 3) + 27'(re_low);
      product_im <= (27'(im_high) <<< 6) + (27'(im_mid) <<< 3) + 27'(im_low);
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
