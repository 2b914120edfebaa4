// T/2 sample delay line of one branch, entry 0 being the input register
module delay_line #(
  parameter  int LANES = 2,
  localparam int UPDATE_DELAY = (LANES == 2) ? 3 : 4,
  localparam int DEPTH = 24 + 2 * UPDATE_DELAY
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 smp_valid,
  input  logic [19:0]          newest,
  output logic [DEPTH*20-1:0]  line
);

  assign line[19:0] = newest;

  for (genvar k = 1; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic [19:0] entry;

    // Every gate is also open during reset, so that each gated flop sees a clock edge while its reset is low.
    clock_gate u_gate (.clk(clk), .enable(smp_valid | ~rst_n), .scan_en(scan_en), .gclk(entry_clk));

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= line[(k-1)*20 +: 20];
      end
    end

    assign line[k*20 +: 20] = entry;
  end

endmodule
