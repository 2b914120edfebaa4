// Lane sum, derotation, squared radius and error back-rotation of one branch
//
// When a symbol's MAC finishes, the lane accumulators are summed and rounded to the 14-bit branch output y, which
// one complex multiplier derotates by the NCO's cosine and sine. The multiplier takes the operand in two-bit
// slices, each times the cosine and the sine as a sum of two copies, and adds the weighted slices in its second
// stage. Three cycles after the derotation it squares the derotated output r for the squared radius, and eight
// cycles after it turns the radius error of the same symbol into the branch frame. The error register loads in the cycle
// before the update lane's first multiply of the slot that applies it.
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

  localparam int SLICES = 8;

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

  // Two bits of the operand times a 15-bit value, the upper bit weighing -2 in the top slice
  function automatic logic signed [17:0] slice_times(input logic [1:0] slice, input logic signed [14:0] value,
                                                     input logic top);
    logic signed [17:0] low;
    logic signed [17:0] high;
    low  = slice[0] ? 18'(value) : 18'sd0;
    high = slice[1] ? 18'(value) <<< 1 : 18'sd0;
    return top ? low - high : low + high;
  endfunction

  // Stage valids
  // back_line[k] is high k + 1 cycles after r_valid, so back_line[4] marks the cycle in which the error arrives.
  logic                  sum_valid;
  logic                  partial_forward;
  logic                  rotated_valid;
  logic                  square_valid;
  logic [ERROR_WAIT+5:0] back_line;
  logic                  back_go;
  logic                  back_forward;
  logic                  error_load;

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

  assign back_go      = back_line[4+BACK_DELAY];
  assign back_forward = back_line[5+BACK_DELAY];
  assign error_load   = back_line[5+ERROR_WAIT];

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

  // Operand register: y from the lane sum, then r for the squares
  logic               rotated_clk;
  logic signed [31:0] rotated_re;
  logic signed [31:0] rotated_im;
  logic               operand_clk;
  logic signed [13:0] operand_i;
  logic signed [13:0] operand_q;

  // Every gate is also open during reset, so that each gated flop sees a clock edge while its reset is low.
  clock_gate u_operand_gate (.clk(clk), .enable(sym_done | rotated_valid | ~rst_n), .scan_en(scan_en),
                             .gclk(operand_clk));

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_i <= '0;
      operand_q <= '0;
    end else if (sym_done) begin
      operand_i <= saturate14(sum_i >>> 13);
      operand_q <= saturate14(sum_q >>> 13);
    end else begin
      operand_i <= saturate14(rotated_re >>> 14);
      operand_q <= saturate14(rotated_im >>> 14);
    end
  end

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

  // Multiplier stage 1, shared
  // Both products are A cos + B sin and B cos - A sin. The derotation takes A and B from y, the squares take them
  // and the cosine and sine from r, and the back-rotation takes A = e_q and B = e_i, which gives the error's
  // quadrature part in the first product and its in-phase part in the second.
  logic               square_go;
  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  logic signed [14:0] cosine;
  logic signed [14:0] sine;

  assign square_go = r_valid;
  assign operand_a = back_go ? e_q : 16'(operand_i);
  assign operand_b = back_go ? e_i : 16'(operand_q);

  always_comb begin
    if (square_go) begin
      cosine = 15'(signed'(r_i));
      sine   = 15'(signed'(r_q));
    end else if (back_go) begin
      cosine = back_cs[14:0];
      sine   = back_cs[29:15];
    end else begin
      cosine = cs[14:0];
      sine   = cs[29:15];
    end
  end

  logic               partial_clk;
  logic signed [18:0] re_part [SLICES];
  logic signed [18:0] im_part [SLICES];

  clock_gate u_partial_gate (.clk(clk), .enable(sum_valid | square_go | back_go | ~rst_n), .scan_en(scan_en),
                             .gclk(partial_clk));

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        re_part[s] <= '0;
        im_part[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        re_part[s] <= 19'(slice_times(operand_a[2*s +: 2], cosine, s == SLICES - 1))
                    + 19'(slice_times(operand_b[2*s +: 2], sine, s == SLICES - 1));
        im_part[s] <= 19'(slice_times(operand_b[2*s +: 2], cosine, s == SLICES - 1))
                    - 19'(slice_times(operand_a[2*s +: 2], sine, s == SLICES - 1));
      end
    end
  end

  // Multiplier stage 2, shared: weighted sum with the rounding constant, which the squares leave out
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;

  always_comb begin
    product_re = square_valid ? 32'sd0 : 32'sd8192;
    product_im = 32'sd8192;
    for (int s = 0; s < SLICES; s++) begin
      product_re = product_re + (32'(re_part[s]) <<< 2 * s);
      product_im = product_im + (32'(im_part[s]) <<< 2 * s);
    end
  end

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

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= {saturate16(back_re >>> 14), saturate16(back_im >>> 14)};
    end
  end

endmodule
