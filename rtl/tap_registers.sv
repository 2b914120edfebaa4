// The 24 complex taps of one branch, with the update, restore and register read ports
//
// Each tap is 24 bits a part, its upper 16 bits being the coefficient that the FIR uses. A tap loads either the
// update lane's result or, during a restore, the coefficient pair read from its lane's tap bank with zero guard
// bits. The update and a restore never write one lane in the same cycle, so each lane has one write bus.
module tap_registers #(
  parameter  int LANES = 2,
  parameter  int BRANCH = 0,
  localparam int C = 24 / LANES
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 update_en,
  input  logic [4:0]           update_index,
  input  logic [47:0]          update_data,

  input  logic [LANES-1:0]     load_en,
  input  logic [LANES*4-1:0]   load_cycle,
  input  logic [LANES*32-1:0]  load_data,

  input  logic                 tap_rd_branch,
  input  logic [4:0]           tap_rd_index,
  output logic [31:0]          tap_rd_data,

  output logic [24*48-1:0]     taps,
  output logic [24*32-1:0]     coeffs
);

  // Reset state is a single real coefficient of 1.0 at tap 11.
  localparam int CENTRE = 11;
  localparam logic [47:0] UNITY = {24'd0, 24'h40_0000};

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [47:0] write_data;

    assign write_data = load_en[l]
                      ? {load_data[l*32+16 +: 16], 8'd0, load_data[l*32 +: 16], 8'd0}
                      : update_data;

    for (genvar j = 0; j < C; j++) begin : g_tap
      localparam int K = l * C + j;

      logic        write;
      logic        tap_clk;
      logic [47:0] tap;

      assign write = (update_en && update_index == 5'(K)) || (load_en[l] && load_cycle[l*4 +: 4] == 4'(j));

      // Every gate is also open during reset, so that each gated flop sees a clock edge while its reset is low.
      clock_gate u_gate (.clk(clk), .enable(write | ~rst_n), .scan_en(scan_en), .gclk(tap_clk));

      always_ff @(posedge tap_clk or negedge rst_n) begin
        if (!rst_n) begin
          tap <= (K == CENTRE) ? UNITY : '0;
        end else begin
          tap <= write_data;
        end
      end

      assign taps[K*48 +: 48]   = tap;
      assign coeffs[K*32 +: 32] = {tap[47:32], tap[23:8]};
    end
  end

  // Register read, zero while the other branch is addressed so that the two branches can be ORed
  logic selected;
  logic selected_q;
  logic read_clk;

  assign selected = tap_rd_branch == 1'(BRANCH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected_q <= 1'b0;
    end else begin
      selected_q <= selected;
    end
  end

  clock_gate u_read_gate (.clk(clk), .enable(selected | selected_q | ~rst_n), .scan_en(scan_en), .gclk(read_clk));

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_rd_data <= '0;
    end else if (selected && tap_rd_index < 5'd24) begin
      tap_rd_data <= coeffs[tap_rd_index*32 +: 32];
    end else begin
      tap_rd_data <= '0;
    end
  end

endmodule
