// Two-operand add by a Sklansky carry tree whose levels are kept as nets, with the carry into each bit
//
// Synthesis maps for area any logic whose required time is set by a longer path elsewhere in the design, and it
// turns plain adds into ripple chains. Kept levels hold the tree's depth at log2(WIDTH). A propagate term that no
// later level reads is passed on as a wire.
module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int LEVELS = $clog2(WIDTH);

  (* keep *) logic [WIDTH-1:0] carry_generate  [LEVELS+1];
  (* keep *) logic [WIDTH-1:0] carry_propagate [LEVELS+1];

  assign carry_generate[0]  = a & b;
  assign carry_propagate[0] = a ^ b;

  // At each level the upper half of every block of 2 SPAN bits joins the top bit of the lower half.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      localparam int LOWER = ((bit_index >> (level + 1)) << (level + 1)) + SPAN - 1;

      if ((bit_index & SPAN) != 0) begin : g_join
        assign carry_generate[level+1][bit_index] = carry_generate[level][bit_index]
                                                  | (carry_propagate[level][bit_index] & carry_generate[level][LOWER]);
      end else begin : g_hold
        assign carry_generate[level+1][bit_index] = carry_generate[level][bit_index];
      end

      if ((bit_index & SPAN) != 0 && (bit_index >> (level + 1)) != 0 && level + 1 < LEVELS) begin : g_widen
        assign carry_propagate[level+1][bit_index] = carry_propagate[level][bit_index]
                                                   & carry_propagate[level][LOWER];
      end else begin : g_pass
        assign carry_propagate[level+1][bit_index] = carry_propagate[level][bit_index];
      end
    end
  end

  // carry[k] is the carry into bit k
  assign carry = {carry_generate[LEVELS][WIDTH-2:0], 1'b0};
  assign sum   = carry_propagate[0] ^ carry;

endmodule
