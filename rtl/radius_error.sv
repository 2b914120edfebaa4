// Radius-directed error of the combined symbol
//
// The squared radius of z is registered first, then the nearest ring is looked up from (rho + 2047) >> 12, which
// decides it exactly, and the distance D = R - rho is formed. The ring is read for both rho >> 12 and the next index,
// and the rounding bit picks one, so the lookup does not wait for the rounding add. The error z D / 1024 is
// multiplied in two stages (each three-bit slice of z times D as shifted copies of D, then their weighted sum,
// rounding and saturation to 16 bits), with z taken from the output register so that the z register drives only the
// squared radius and the slicer.
module radius_error (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        z_valid,
  input  logic [11:0] z_i,
  input  logic [11:0] z_q,
  input  logic [11:0] z_held_i,
  input  logic [11:0] z_held_q,

  output logic        m_valid,
  output logic [23:0] rho,

  output logic [15:0] e_i,
  output logic [15:0] e_q
);

  localparam int SLICES = 4;

  // Square of a 12-bit two's complement value, less the constant of its sign row
  // We add only the upper half of the partial-product array, doubled, to the diagonal terms, which halves the
  // array. Each diagonal term u_i 4^i then shares its column with u_(i-1) u_i and the two are replaced by u_i ~u_(i-1)
  // in that column and u_i u_(i-1) in the next, so that the tallest column of the two squares and the correction is
  // 13 bits instead of 15 and the compressor tree needs one full-adder level less. With u = z[10:0] and s = z[11],
  // z^2 = u^2 + s (1024 - u) 2^12 modulo 2^24. We take 1024 - u as ~u - 1023, so the sign row needs no subtraction
  // ahead of the sum, and the -1023 of both squares is added once.
  function automatic logic [23:0] square(input logic [11:0] z);
    logic [23:0] total;
    logic [23:0] row;
    total = '0;
    for (int i = 0; i < 11; i++) begin
      row = '0;
      if (i == 0) begin
        row[0] = z[0];
      end else begin
        row[2*i]   = z[i] & ~z[i-1];
        row[2*i+1] = z[i] & z[i-1];
      end
      for (int j = i + 2; j < 11; j++) begin
        row[i+j+1] = z[i] & z[j];
      end
      total = total + row;
    end
    return total + (z[11] ? {1'b0, ~z[10:0], 12'd0} : 24'd0);
  endfunction

  // Squared radius
  logic [23:0] sign_correction;
  logic        rho_clk;

  always_comb begin
    case ({z_i[11], z_q[11]})
      2'b00: sign_correction = 24'd0;
      2'b01, 2'b10: sign_correction = 24'(-(1023 << 12));
      default: sign_correction = 24'(-(2046 << 12));
    endcase
  end

  // Every gate is also open during reset, so that each gated flop sees a clock edge while its reset is low.
  clock_gate u_rho_gate (.clk(clk), .enable(z_valid | ~rst_n), .scan_en(scan_en), .gclk(rho_clk));

  always_ff @(posedge rho_clk or negedge rst_n) begin
    if (!rst_n) begin
      rho <= '0;
    end else begin
      rho <= square(z_i) + square(z_q) + sign_correction;
    end
  end

  // Nearest ring and distance
  logic [11:0] ring_base;
  logic        ring_round;
  logic [8:0]  ring_index;
  logic [8:0]  ring_index_next;
  logic [7:0]  ring_low;
  logic [7:0]  ring_high;
  logic [7:0]  ring;
  logic [23:0] offset;
  logic        distance_clk;
  logic        distance_valid;
  logic signed [23:0] distance;

  assign ring_base       = rho[23:12];
  assign ring_round      = rho[11] & (rho[10:0] != 11'd0);
  assign ring_index      = (ring_base > 12'd511) ? 9'd511 : ring_base[8:0];
  assign ring_index_next = (ring_base > 12'd510) ? 9'd511 : ring_base[8:0] + 9'd1;

  ring_table u_ring (.index(ring_index), .value(ring_low));
  ring_table u_ring_next (.index(ring_index_next), .value(ring_high));

  assign ring = ring_round ? ring_high : ring_low;

  // D = ring 2^13 + 2048 - rho, with the ring added to the upper bits alone, so that only an 11-bit add waits for
  // the lookup
  assign offset = 24'd2048 - rho;

  clock_gate u_distance_gate (.clk(clk), .enable(m_valid | ~rst_n), .scan_en(scan_en), .gclk(distance_clk));

  always_ff @(posedge distance_clk or negedge rst_n) begin
    if (!rst_n) begin
      distance <= '0;
    end else begin
      distance <= {offset[23:13] + {3'd0, ring}, offset[12:0]};
    end
  end

  // Error stage 1: each three-bit slice of z times the distance, the upper bit weighing -4 in the top slice
  function automatic logic signed [27:0] slice_times(input logic [2:0] slice, input logic signed [23:0] value,
                                                     input logic top);
    logic signed [27:0] low;
    logic signed [27:0] high;
    low  = (slice[0] ? 28'(value) : 28'sd0) + (slice[1] ? 28'(value) <<< 1 : 28'sd0);
    high = slice[2] ? 28'(value) <<< 2 : 28'sd0;
    return top ? low - high : low + high;
  endfunction

  logic               partial_clk;
  logic               partial_valid;
  logic signed [27:0] i_part [SLICES];
  logic signed [27:0] q_part [SLICES];

  clock_gate u_partial_gate (.clk(clk), .enable(distance_valid | ~rst_n), .scan_en(scan_en), .gclk(partial_clk));

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        i_part[s] <= '0;
        q_part[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        i_part[s] <= slice_times(z_held_i[3*s +: 3], distance, s == SLICES - 1);
        q_part[s] <= slice_times(z_held_q[3*s +: 3], distance, s == SLICES - 1);
      end
    end
  end

  // Carry-propagate adds of error stage 2
  // Each add is a kept Sklansky tree (rtl/prefix_adder.sv). The stage 2 sums start at bit 3, below which only the
  // first slice has bits, so they carry nothing.
  localparam int ADDS = 2;

  logic [36:0] sum_left  [ADDS];
  logic [36:0] sum_right [ADDS];
  logic [36:0] sum_total [ADDS];
  logic [36:0] sum_carry [ADDS];

  for (genvar k = 0; k < ADDS; k++) begin : sum_tree
    localparam int WIDTH = 34;
    logic [WIDTH-1:0] total;

    logic [WIDTH-1:0] carry;

    prefix_adder #(.WIDTH(WIDTH)) u_add (.a(sum_left[k][WIDTH-1:0]), .b(sum_right[k][WIDTH-1:0]), .sum(total),
                                         .carry(carry));

    assign sum_total[k] = 37'(total);
    assign sum_carry[k] = 37'(carry);
  end

  // Three rows to two with full adders, the carries moved up a bit
  function automatic logic [73:0] compress(input logic [36:0] a, input logic [36:0] b, input logic [36:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Error stage 2: weighted sum with the rounding constant, and saturation
  // saturate16 of (left + right + carry) * 2^22 + kept * 2^7 in 34 bits, where left and right are an add's operand
  // bits 33 to 22, carry is the carry into bit 22, kept holds the sum's bits 22 to 7 and sign its bit 33. The value is
  // in range when sum bits 33 to 22 are all 0 or all 1. Whether left + right + carry equals a constant K needs no
  // carry chain: sum bit i equals K's bit i exactly when the carry into bit i is left_i ^ right_i ^ K_i, and that is
  // the carry out of bit i - 1 when bit i - 1 is right, (left & right) | ((left ^ right) & ~K) there. Only bit 0's
  // test waits for the carry in, so both outcomes are formed while the carry tree works and the carry selects one.
  function automatic logic [15:0] saturate16_select(input logic [11:0] left, input logic [11:0] right,
                                                    input logic carry, input logic [15:0] kept, input logic sign);
    logic [11:0] half;
    logic        zeros;
    logic        ones;
    logic        in_range [2];
    half  = left ^ right;
    zeros = &(half[11:1] ~^ (left[10:0] | right[10:0]));
    ones  = &(~half[11:1] ~^ (left[10:0] & right[10:0]));
    for (int c = 0; c < 2; c++) begin
      in_range[c] = (zeros & (half[0] == 1'(c))) | (ones & (~half[0] == 1'(c)));
    end
    if (carry ? in_range[1] : in_range[0]) begin
      return kept;
    end else begin
      return sign ? 16'h8000 : 16'h7FFF;
    end
  endfunction

  // Each slice enters with its sign bit inverted and the slices' offsets of -2^27 go into the constant, so that no
  // sign bit is copied up to bit 36. The four slices and the constant are compressed in three full-adder levels (5,
  // 4, 3, 2 rows).
  localparam logic [36:0] SIGN_OFFSET = 37'(-(64'd585 << 27));
  logic [36:0]        weighted_i [5];
  logic [36:0]        weighted_q [5];
  logic [73:0]        weighted_i1;
  logic [73:0]        weighted_q1;
  logic [73:0]        weighted_i2;
  logic [73:0]        weighted_q2;
  logic [73:0]        weighted_i3;
  logic [73:0]        weighted_q3;
  logic signed [36:0] product_i;
  logic signed [36:0] product_q;
  logic               error_clk;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      weighted_i[s] = 37'({~i_part[s][27], i_part[s][26:0]}) << 3 * s;
      weighted_q[s] = 37'({~q_part[s][27], q_part[s][26:0]}) << 3 * s;
    end
    weighted_i[SLICES] = SIGN_OFFSET + 37'd512;
    weighted_q[SLICES] = SIGN_OFFSET + 37'd512;
  end

  assign weighted_i1 = compress(weighted_i[0], weighted_i[1], weighted_i[2]);
  assign weighted_q1 = compress(weighted_q[0], weighted_q[1], weighted_q[2]);
  assign weighted_i2 = compress(weighted_i1[36:0], weighted_i1[73:37], weighted_i[3]);
  assign weighted_q2 = compress(weighted_q1[36:0], weighted_q1[73:37], weighted_q[3]);
  assign weighted_i3 = compress(weighted_i2[36:0], weighted_i2[73:37], weighted_i[4]);
  assign weighted_q3 = compress(weighted_q2[36:0], weighted_q2[73:37], weighted_q[4]);

  assign sum_left[0]  = 37'(weighted_i3[36:3]);
  assign sum_right[0] = 37'(weighted_i3[73:40]);
  assign sum_left[1]  = 37'(weighted_q3[36:3]);
  assign sum_right[1] = 37'(weighted_q3[73:40]);
  assign product_i    = {sum_total[0][33:0], weighted_i3[2:0]};
  assign product_q    = {sum_total[1][33:0], weighted_q3[2:0]};

  clock_gate u_error_gate (.clk(clk), .enable(partial_valid | ~rst_n), .scan_en(scan_en), .gclk(error_clk));

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      e_i <= '0;
      e_q <= '0;
    end else begin
      e_i <= saturate16_select(sum_left[0][33:22], sum_right[0][33:22], sum_carry[0][22], sum_total[0][22:7],
                               sum_total[0][33]);
      e_q <= saturate16_select(sum_left[1][33:22], sum_right[1][33:22], sum_carry[1][22], sum_total[1][22:7],
                               sum_total[1][33]);
    end
  end

  // Stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid        <= 1'b0;
      distance_valid <= 1'b0;
      partial_valid  <= 1'b0;
    end else begin
      m_valid        <= z_valid;
      distance_valid <= m_valid;
      partial_valid  <= distance_valid;
    end
  end

  // The output register takes z in the cycle after the z register, and symbols are at least six cycles apart, so
  // both hold the same symbol whenever the partial products load.
  z_held_same: assert property (@(posedge clk) !(distance_valid && (z_held_i != z_i || z_held_q != z_q)));

endmodule
