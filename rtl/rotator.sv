// Lane sum, derotation, squared radius and error back-rotation of one branch
//
// When a symbol's MAC finishes, the lane accumulators are summed and rounded to the 14-bit branch output y, which
// one complex multiplier derotates by the NCO's cosine and sine. The multiplier recodes its registered operand into
// radix-4 Booth digits, each times the other operand as a select of one or two copies, and adds the weighted digits
// in its second stage. Three cycles after the derotation it squares the derotated output r for the squared radius,
// and eight cycles after it turns the radius error of the same symbol into the branch frame. The error register
// loads in the cycle before the update lane's first multiply of the slot that applies it.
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

  // The derotation takes the multiplier in cycle C + 4 of a slot and the squares in cycle C + 7. The radius error
  // of the symbol is held from cycle C + 12, and the error register must load (D_u - 1) C + 2 cycles after the slot
  // start. Where C + 12 meets a later symbol's derotation, the back-rotation waits a cycle. Where the error waits
  // beyond the multiplier, its product is held in the derotation's product register.
  localparam int BACK_DELAY = (8 % C == 0) ? 1 : 0;
  localparam int ERROR_WAIT = (UPDATE_DELAY - 2) * C - 12;

  // The coefficient register of the phase tracker holds the symbol's cosine and sine until cycle 2 C + 3, so a
  // copy for the back-rotation is needed only when that comes later.
  localparam bit BACK_COPY = (C + 12 + BACK_DELAY > 2 * C + 3);

  localparam int DIGITS = 8;

  // Values whose bits above the kept ones all equal the sign are in range
  function automatic logic [13:0] saturate14(input logic signed [31:0] value);
    if (value[31:13] == {19{value[13]}}) begin
      return value[13:0];
    end else begin
      return value[31] ? 14'h2000 : 14'h1FFF;
    end
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [31:0] value);
    if (value[31:15] == {17{value[15]}}) begin
      return value[15:0];
    end else begin
      return value[31] ? 16'h8000 : 16'h7FFF;
    end
  endfunction

  // saturate16 of (left + right + carry) * 2^27 + kept * 2^12, where left and right are an add's operand bits 29 to 27,
  // carry is the carry into bit 27 and kept holds the sum's bits 27 to 12
  function automatic logic [15:0] saturate16_select(input logic [2:0] left, input logic [2:0] right, input logic carry,
                                                    input logic [15:0] kept);
    logic [2:0]  top  [2];
    logic [15:0] pick [2];
    for (int c = 0; c < 2; c++) begin
      top[c]  = left + right + 3'(c);
      pick[c] = (top[c] == 3'b000 || top[c] == 3'b111) ? kept : (top[c][2] ? 16'h8000 : 16'h7FFF);
    end
    return carry ? pick[1] : pick[0];
  endfunction

  // One Booth digit (operand bits 2s + 1, 2s and 2s - 1) times a value: one or two copies, inverted when the digit
  // is negative. The carry that completes the negation is added with the term.
  function automatic logic signed [17:0] digit_term(input logic [2:0] bits, input logic signed [15:0] value,
                                                    input logic negative);
    logic               one;
    logic               two;
    logic signed [17:0] magnitude;
    one       = bits[1] ^ bits[0];
    two       = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    magnitude = ({18{one}} & 18'(value)) | ({18{two}} & (18'(value) <<< 1));
    return negative ? ~magnitude : magnitude;
  endfunction

  // Stage valids
  // back_line[k] is high k + 1 cycles after r_valid, so back_line[4] marks the cycle in which the error arrives.
  logic                  control_clk;
  logic                  sum_valid;
  logic                  partial_forward;
  logic                  rotated_valid;
  logic                  square_valid;
  logic [ERROR_WAIT+5:0] back_line;
  logic                  back_ready;
  logic                  back_go;
  logic                  back_forward;
  logic                  error_load;

  // The stage valids run on their own gated clock. Both rotators have the same control, and synthesis would
  // otherwise merge their flops, so that one flop drove the multiplier selects of both branches across the block.
  // Every gate is also open during reset, so that each gated flop sees a clock edge while its reset is low.
  clock_gate u_control_gate (.clk(clk),
                             .enable(sym_done | sum_valid | partial_forward | rotated_valid | r_valid | square_valid |
                                     (|back_line) | ~rst_n),
                             .scan_en(scan_en), .gclk(control_clk));

  always_ff @(posedge control_clk or negedge rst_n) begin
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

  assign back_ready   = back_line[3+BACK_DELAY];
  assign back_go      = back_line[4+BACK_DELAY];
  assign back_forward = back_line[5+BACK_DELAY];
  assign error_load   = back_line[5+ERROR_WAIT];

  // Carry-propagate adds: the two lane sums and the two products of multiplier stage 2
  // Each add is a kept Sklansky tree (rtl/prefix_adder.sv). The stage 2 products start at bit 2, below which only
  // the first digit has bits.
  localparam int ADDS = 4;

  logic [31:0] sum_left  [ADDS];
  logic [31:0] sum_right [ADDS];
  logic [31:0] sum_total [ADDS];
  logic [31:0] sum_carry [ADDS];

  for (genvar k = 0; k < ADDS; k++) begin : sum_tree
    localparam int WIDTH = (k < 2) ? 32 : 30;
    logic [WIDTH-1:0] total;
    logic [WIDTH-1:0] carry;

    prefix_adder #(.WIDTH(WIDTH)) u_add (.a(sum_left[k][WIDTH-1:0]), .b(sum_right[k][WIDTH-1:0]), .sum(total),
                                         .carry(carry));

    assign sum_total[k] = 32'(total);
    assign sum_carry[k] = 32'(carry);
  end

  // Three rows to two with full adders, the carries moved up a bit
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Lane sum: the rounding constant and the lanes in carry-save form
  logic [31:0]        lane_save_i;
  logic [31:0]        lane_save_q;
  logic [31:0]        lane_carry_i;
  logic [31:0]        lane_carry_q;
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;

  always_comb begin
    lane_save_i  = 32'd4096;
    lane_save_q  = 32'd4096;
    lane_carry_i = '0;
    lane_carry_q = '0;
    for (int l = 0; l < LANES; l++) begin
      {lane_carry_i, lane_save_i} = compress(lane_save_i, lane_carry_i, 32'($signed(acc_i[l*ACC_W +: ACC_W])));
      {lane_carry_q, lane_save_q} = compress(lane_save_q, lane_carry_q, 32'($signed(acc_q[l*ACC_W +: ACC_W])));
    end
  end

  assign sum_left[0]  = lane_save_i;
  assign sum_right[0] = lane_carry_i;
  assign sum_left[1]  = lane_save_q;
  assign sum_right[1] = lane_carry_q;
  assign sum_i        = sum_total[0];
  assign sum_q        = sum_total[1];

  // Cosine and sine for the back-rotation
  logic [29:0] back_cs;

  if (BACK_COPY) begin : g_back_copy
    logic back_cs_clk;

    clock_gate u_back_cs_gate (.clk(clk), .enable(r_valid | ~rst_n), .scan_en(scan_en), .gclk(back_cs_clk));

    always_ff @(posedge back_cs_clk or negedge rst_n) begin
      if (!rst_n) begin
        back_cs <= '0;
      end else begin
        back_cs <= cs;
      end
    end
  end else begin : g_back_direct
    assign back_cs = cs;
  end

  // Multiplier operands
  // The products are P F + Q G and P G - Q F, P and Q in Booth digits from the operand register. The derotation
  // takes P = y_q, Q = y_i, F = sine and G = cosine. The squares take r for all four. The back-rotation takes
  // P = cosine and Q = sine, loaded in the cycle before, with F = e_q and G = e_i from the radius error, which
  // arrives only in the cycle of the multiply.
  logic               rotated_clk;
  logic signed [31:0] rotated_re;
  logic signed [31:0] rotated_im;
  logic               operand_clk;
  logic signed [15:0] operand_p;
  logic signed [15:0] operand_q;

  clock_gate u_operand_gate (.clk(clk), .enable(sym_done | rotated_valid | back_ready | ~rst_n), .scan_en(scan_en),
                             .gclk(operand_clk));

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_p <= '0;
      operand_q <= '0;
    end else if (!rotated_valid && !back_ready) begin
      operand_p <= 16'(signed'(saturate14(sum_q >>> 13)));
      operand_q <= 16'(signed'(saturate14(sum_i >>> 13)));
    end else if (rotated_valid) begin
      operand_p <= 16'(signed'(saturate14(rotated_im >>> 14)));
      operand_q <= 16'(signed'(saturate14(rotated_re >>> 14)));
    end else begin
      operand_p <= 16'(signed'(back_cs[14:0]));
      operand_q <= 16'(signed'(back_cs[29:15]));
    end
  end

  logic signed [15:0] factor_f;
  logic signed [15:0] factor_g;

  assign factor_f = ({16{sum_valid}} & 16'(signed'(cs[29:15]))) | ({16{r_valid}} & 16'(signed'(r_q)))
                  | ({16{back_go}} & e_q);
  assign factor_g = ({16{sum_valid}} & 16'(signed'(cs[14:0]))) | ({16{r_valid}} & 16'(signed'(r_i)))
                  | ({16{back_go}} & e_i);

  // Multiplier stage 1, shared
  logic [16:0]        digits_p;
  logic [16:0]        digits_q;
  logic               partial_clk;
  logic signed [18:0] re_part [DIGITS];
  logic signed [18:0] im_part [DIGITS];

  assign digits_p = {operand_p, 1'b0};
  assign digits_q = {operand_q, 1'b0};

  clock_gate u_partial_gate (.clk(clk), .enable(sum_valid | r_valid | back_go | ~rst_n), .scan_en(scan_en),
                             .gclk(partial_clk));

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < DIGITS; s++) begin
        re_part[s] <= '0;
        im_part[s] <= '0;
      end
    end else begin
      for (int s = 0; s < DIGITS; s++) begin
        re_part[s] <= 19'(digit_term(digits_p[2*s +: 3], factor_f, operand_p[2*s+1]))
                    + 19'(digit_term(digits_q[2*s +: 3], factor_g, operand_q[2*s+1]))
                    + {18'd0, operand_p[2*s+1]} + {18'd0, operand_q[2*s+1]};
        im_part[s] <= 19'(digit_term(digits_p[2*s +: 3], factor_g, operand_p[2*s+1]))
                    + 19'(digit_term(digits_q[2*s +: 3], factor_f, ~operand_q[2*s+1]))
                    + {18'd0, operand_p[2*s+1]} + {18'd0, ~operand_q[2*s+1]};
      end
    end
  end

  // Multiplier stage 2, shared: weighted sum with the rounding constant, which the squares leave out
  // Each digit row enters with its sign bit inverted and the rows' offsets of -2^18 go into the constant, so that no
  // sign bit is copied up to bit 31. The eight rows and the constant are compressed in four full-adder levels (9, 6,
  // 4, 3, 2 rows).
  localparam logic [31:0] SIGN_OFFSET = 32'(-(64'd21845 << 18));

  logic [31:0]        re_weighted [9];
  logic [31:0]        im_weighted [9];
  logic [31:0]        re_weighted1 [6];
  logic [31:0]        im_weighted1 [6];
  logic [31:0]        re_weighted2 [4];
  logic [31:0]        im_weighted2 [4];
  logic [31:0]        re_weighted3 [3];
  logic [31:0]        im_weighted3 [3];
  logic [31:0]        re_weighted_save;
  logic [31:0]        im_weighted_save;
  logic [31:0]        re_weighted_carry;
  logic [31:0]        im_weighted_carry;
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;

  always_comb begin
    for (int s = 0; s < DIGITS; s++) begin
      re_weighted[s] = 32'({~re_part[s][18], re_part[s][17:0]}) << 2 * s;
      im_weighted[s] = 32'({~im_part[s][18], im_part[s][17:0]}) << 2 * s;
    end
    re_weighted[DIGITS] = square_valid ? SIGN_OFFSET : SIGN_OFFSET + 32'd8192;
    im_weighted[DIGITS] = SIGN_OFFSET + 32'd8192;

    for (int k = 0; k < 3; k++) begin
      {re_weighted1[2*k+1], re_weighted1[2*k]} = compress(re_weighted[3*k], re_weighted[3*k+1], re_weighted[3*k+2]);
      {im_weighted1[2*k+1], im_weighted1[2*k]} = compress(im_weighted[3*k], im_weighted[3*k+1], im_weighted[3*k+2]);
    end
    for (int k = 0; k < 2; k++) begin
      {re_weighted2[2*k+1], re_weighted2[2*k]} = compress(re_weighted1[3*k], re_weighted1[3*k+1], re_weighted1[3*k+2]);
      {im_weighted2[2*k+1], im_weighted2[2*k]} = compress(im_weighted1[3*k], im_weighted1[3*k+1], im_weighted1[3*k+2]);
    end
    {re_weighted3[1], re_weighted3[0]} = compress(re_weighted2[0], re_weighted2[1], re_weighted2[2]);
    {im_weighted3[1], im_weighted3[0]} = compress(im_weighted2[0], im_weighted2[1], im_weighted2[2]);
    re_weighted3[2] = re_weighted2[3];
    im_weighted3[2] = im_weighted2[3];
    {re_weighted_carry, re_weighted_save} = compress(re_weighted3[0], re_weighted3[1], re_weighted3[2]);
    {im_weighted_carry, im_weighted_save} = compress(im_weighted3[0], im_weighted3[1], im_weighted3[2]);
  end

  assign sum_left[2]  = 32'(re_weighted_save[31:2]);
  assign sum_right[2] = 32'(re_weighted_carry[31:2]);
  assign sum_left[3]  = 32'(im_weighted_save[31:2]);
  assign sum_right[3] = 32'(im_weighted_carry[31:2]);
  assign product_re   = {sum_total[2][29:0], re_weighted_save[1:0]};
  assign product_im   = {sum_total[3][29:0], im_weighted_save[1:0]};

  // Derotation product, and the back-rotation's while its error waits
  logic rotated_load;

  assign rotated_load = partial_forward | ((ERROR_WAIT > 0) & back_forward);

  clock_gate u_rotated_gate (.clk(clk), .enable(rotated_load | ~rst_n), .scan_en(scan_en), .gclk(rotated_clk));

  always_ff @(posedge rotated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_re <= '0;
      rotated_im <= '0;
    end else begin
      rotated_re <= product_re;
      rotated_im <= product_im;
    end
  end

  // Derotated output
  logic r_clk;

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

  // Squared radius of the branch output
  logic rho_clk;

  clock_gate u_rho_gate (.clk(clk), .enable(square_valid | ~rst_n), .scan_en(scan_en), .gclk(rho_clk));

  always_ff @(posedge rho_clk or negedge rst_n) begin
    if (!rst_n) begin
      rho_branch <= '0;
    end else begin
      rho_branch <= product_re[27:0];
    end
  end

  // Back-rotation: saturation into the error register
  logic signed [31:0] back_re;
  logic signed [31:0] back_im;
  logic               error_clk;

  assign back_re = (ERROR_WAIT > 0) ? rotated_re : product_re;
  assign back_im = (ERROR_WAIT > 0) ? rotated_im : product_im;

  clock_gate u_error_gate (.clk(clk), .enable(error_load | ~rst_n), .scan_en(scan_en), .gclk(error_clk));

  // With no wait the error saturates straight from the stage 2 adds, whose sum bits 29 to 27 decide the range (the
  // top three bits of a product). They are the operands' bits 29 to 27 plus the carry into bit 27, so the range and
  // the sign are formed for both carries while the carry tree works, and the carry into bit 27 selects one
  // (carry-select saturation). The result equals saturate16(product >>> 14).
  logic [31:0] back_error;

  if (ERROR_WAIT > 0) begin : g_error_held
    assign back_error = {saturate16(back_re >>> 14), saturate16(back_im >>> 14)};
  end else begin : g_error_select
    assign back_error = {saturate16_select(sum_left[2][29:27], sum_right[2][29:27], sum_carry[2][27],
                                           sum_total[2][27:12]),
                         saturate16_select(sum_left[3][29:27], sum_right[3][29:27], sum_carry[3][27],
                                           sum_total[3][27:12])};
  end

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= back_error;
    end
  end

endmodule
