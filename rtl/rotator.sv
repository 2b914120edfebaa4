// Lane sum, derotation and error back-rotation of one branch
//
// When a symbol's MAC finishes, the lane accumulators are summed and rounded to the 14-bit branch output y, which
// one complex multiplier then derotates by the NCO's cosine and sine: partial products on four slices of the
// operand, their weighted sum with the rounding constant, and saturation. Eight cycles later the radius error of
// the same symbol takes the multiplier in a cycle the derotation leaves free, with the sine negated, and is turned
// into the branch frame. Its register loads in the cycle before the update lane's first multiply of the slot that
// applies it. The squared radius of the branch output is formed in two stages on the halves of each part.
module rotator #(
  parameter  int LANES = 2,
  localparam int C = 24 / LANES,
  localparam int ACC_W = 27 + $clog2(C),
  localparam int UPDATE_DELAY = (LANES == 2) ? 3 : 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   sym_done,
  input  logic [LANES*ACC_W-1:0] acc_i,
  input  logic [LANES*ACC_W-1:0] acc_q,
  input  logic [29:0]            cs,

  output logic                   r_valid,
  output logic [13:0]            r_i,
  output logic [13:0]            r_q,
  output logic [27:0]            rho_branch,

  input  logic [15:0]            e_i,
  input  logic [15:0]            e_q,
  output logic [31:0]            error
);

  // The derotation takes the multiplier in cycle C + 4 of a slot, the radius error of the symbol is held from cycle
  // C + 12, and the error register must load (D_u - 1) C + 2 cycles after the slot start.
  localparam int BACK_DELAY = (8 % C == 0) ? 1 : 0;
  localparam int ERROR_WAIT = (UPDATE_DELAY - 2) * C - 12;

  function automatic logic [13:0] saturate14(input logic signed [31:0] value);
    if (value > 32'sd8191) begin
      return 14'h1FFF;
    end else if (value < -32'sd8192) begin
      return 14'h2000;
    end else begin
      return value[13:0];
    end
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [31:0] value);
    if (value > 32'sd32767) begin
      return 16'h7FFF;
    end else if (value < -32'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Lane sum
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;

  always_comb begin
    sum_i = 32'sd4096;
    sum_q = 32'sd4096;
    for (int l = 0; l < LANES; l++) begin
      sum_i = sum_i + 32'($signed(acc_i[l*ACC_W +: ACC_W]));
      sum_q = sum_q + 32'($signed(acc_q[l*ACC_W +: ACC_W]));
    end
  end

  logic               sum_clk;
  logic               sum_valid;
  logic signed [13:0] y_i;
  logic signed [13:0] y_q;

  // Every gate is also open during reset, so that each gated flop sees a clock edge while its reset is low.
  clock_gate u_sum_gate (.clk(clk), .enable(sym_done | ~rst_n), .scan_en(scan_en), .gclk(sum_clk));

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_i <= '0;
      y_q <= '0;
    end else begin
      y_i <= saturate14(sum_i >>> 13);
      y_q <= saturate14(sum_q >>> 13);
    end
  end

  // Cosine and negated sine of the symbol, kept for its back-rotation
  logic        back_cs_clk;
  logic [29:0] back_cs;

  clock_gate u_back_cs_gate (.clk(clk), .enable(r_valid | ~rst_n), .scan_en(scan_en), .gclk(back_cs_clk));

  always_ff @(posedge back_cs_clk or negedge rst_n) begin
    if (!rst_n) begin
      back_cs <= '0;
    end else begin
      back_cs <= {15'(-$signed(cs[29:15])), cs[14:0]};
    end
  end

  // Multiplier stage 1, shared
  // Both products are A cos + B sin and B cos - A sin, with A and B the operand's parts and the sine negated for
  // the back-rotation.
  logic               back_go;
  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  logic signed [14:0] cosine;
  logic signed [14:0] sine;

  assign operand_a = back_go ? e_i : {{2{y_i[13]}}, y_i};
  assign operand_b = back_go ? e_q : {{2{y_q[13]}}, y_q};
  assign cosine    = back_go ? back_cs[14:0] : cs[14:0];
  assign sine      = back_go ? back_cs[29:15] : cs[29:15];

  logic signed [4:0] a_slice [4];
  logic signed [4:0] b_slice [4];

  assign a_slice[3] = {operand_a[15], operand_a[15:12]};
  assign b_slice[3] = {operand_b[15], operand_b[15:12]};
  assign a_slice[2] = {1'b0, operand_a[11:8]};
  assign b_slice[2] = {1'b0, operand_b[11:8]};
  assign a_slice[1] = {1'b0, operand_a[7:4]};
  assign b_slice[1] = {1'b0, operand_b[7:4]};
  assign a_slice[0] = {1'b0, operand_a[3:0]};
  assign b_slice[0] = {1'b0, operand_b[3:0]};

  logic               partial_clk;
  logic               partial_forward;
  logic signed [20:0] re_part [4];
  logic signed [20:0] im_part [4];

  clock_gate u_partial_gate (.clk(clk), .enable(sum_valid | back_go | ~rst_n), .scan_en(scan_en), .gclk(partial_clk));

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        re_part[k] <= '0;
        im_part[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        re_part[k] <= a_slice[k] * cosine + b_slice[k] * sine;
        im_part[k] <= b_slice[k] * cosine - a_slice[k] * sine;
      end
    end
  end

  // Multiplier stage 2, shared: weighted sum with the rounding constant
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;

  assign product_re = (32'(re_part[3]) <<< 12) + (32'(re_part[2]) <<< 8) + (32'(re_part[1]) <<< 4) + 32'(re_part[0])
                    + 32'sd8192;
  assign product_im = (32'(im_part[3]) <<< 12) + (32'(im_part[2]) <<< 8) + (32'(im_part[1]) <<< 4) + 32'(im_part[0])
                    + 32'sd8192;

  // Derotation: product register, then saturation into r
  logic               rotated_clk;
  logic               rotated_valid;
  logic signed [31:0] rotated_re;
  logic signed [31:0] rotated_im;
  logic               r_clk;

  clock_gate u_rotated_gate (.clk(clk), .enable(partial_forward | ~rst_n), .scan_en(scan_en), .gclk(rotated_clk));

  always_ff @(posedge rotated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_re <= '0;
      rotated_im <= '0;
    end else begin
      rotated_re <= product_re;
      rotated_im <= product_im;
    end
  end

  clock_gate u_r_gate (.clk(clk), .enable(rotated_valid | ~rst_n), .scan_en(scan_en), .gclk(r_clk));

  always_ff @(posedge r_clk or negedge rst_n) begin
    if (!rst_n) begin
      r_i <= '0;
      r_q <= '0;
    end else begin
      r_i <= saturate14(rotated_re >>> 14);
      r_q <= saturate14(rotated_im >>> 14);
    end
  end

  // Back-rotation: saturation into the error register
  logic error_load;
  logic error_clk;

  clock_gate u_error_gate (.clk(clk), .enable(error_load | ~rst_n), .scan_en(scan_en), .gclk(error_clk));

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= {saturate16(product_im >>> 14), saturate16(product_re >>> 14)};
    end
  end

  // Squared radius of the branch output, on halves of each part: r^2 = h^2 2^14 + h l 2^8 + l^2
  logic signed [6:0]  r_i_high;
  logic signed [6:0]  r_q_high;
  logic signed [7:0]  r_i_low;
  logic signed [7:0]  r_q_low;
  logic               square_clk;
  logic               square_valid;
  logic [14:0]        square_high;
  logic signed [15:0] square_cross;
  logic [15:0]        square_low;
  logic               rho_clk;

  assign r_i_high = r_i[13:7];
  assign r_q_high = r_q[13:7];
  assign r_i_low  = {1'b0, r_i[6:0]};
  assign r_q_low  = {1'b0, r_q[6:0]};

  clock_gate u_square_gate (.clk(clk), .enable(r_valid | ~rst_n), .scan_en(scan_en), .gclk(square_clk));

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_high  <= '0;
      square_cross <= '0;
      square_low   <= '0;
    end else begin
      square_high  <= r_i_high * r_i_high + r_q_high * r_q_high;
      square_cross <= r_i_high * r_i_low + r_q_high * r_q_low;
      square_low   <= r_i_low * r_i_low + r_q_low * r_q_low;
    end
  end

  clock_gate u_rho_gate (.clk(clk), .enable(square_valid | ~rst_n), .scan_en(scan_en), .gclk(rho_clk));

  always_ff @(posedge rho_clk or negedge rst_n) begin
    if (!rst_n) begin
      rho_branch <= '0;
    end else begin
      rho_branch <= ({13'd0, square_high} << 14) + (28'(square_cross) <<< 8) + {12'd0, square_low};
    end
  end

  // Stage valids
  // back_line[k] is high k + 1 cycles after r_valid, so back_line[4] marks the cycle in which the error arrives.
  logic [ERROR_WAIT+5:0] back_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid       <= 1'b0;
      partial_forward <= 1'b0;
      rotated_valid   <= 1'b0;
      r_valid         <= 1'b0;
      square_valid    <= 1'b0;
      back_line       <= '0;
    end else begin
      sum_valid       <= sym_done;
      partial_forward <= sum_valid;
      rotated_valid   <= partial_forward;
      r_valid         <= rotated_valid;
      square_valid    <= r_valid;
      back_line       <= {back_line[ERROR_WAIT+4:0], r_valid};
    end
  end

  assign back_go    = back_line[4+BACK_DELAY];
  assign error_load = back_line[5+ERROR_WAIT];

endmodule
