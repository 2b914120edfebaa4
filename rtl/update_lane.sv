// Radius-directed tap update of one branch
//
// At every slot start a sequence begins that applies the error of symbol n = slot - D_u + 1 to the C taps of lane
// n mod LANES, one tap a cycle: the sample for tap j is selected in cycle j + 1 of the slot, multiplied by the error
// in two stages (two-bit slices of the sample, then their weighted sum), shifted by the step size while the tap is
// read, added to the tap with the rounding carry and saturated in cycle j + 5, and written to the tap in cycle j + 6
// (in cycle j + 5 at C = 6). The FIR reads tap j in cycle j of each slot, so the result is first used in slot n + D_u.
// A restore in the same slot, a cleared adapt_en, the first D_u - 1 slots and the slots still holding symbols from
// before a cadence restart make no update.
module update_lane #(
  parameter  int LANES = 2,
  localparam int C = 24 / LANES,
  localparam int UPDATE_DELAY = (LANES == 2) ? 3 : 4,
  localparam int WINDOW = 26
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 slot_start,
  input  logic [1:0]           slot_lane,
  input  logic [1:0]           update_shift,
  input  logic                 cadence_error_pulse,
  input  logic                 restore_go,
  input  logic                 bist_hold,
  input  logic                 cfg_adapt_en,
  input  logic [4:0]           cfg_mu_shift,

  input  logic [WINDOW*20-1:0] samples,
  input  logic [31:0]          error,
  input  logic [24*48-1:0]     taps,

  output logic                 update_en,
  output logic [4:0]           update_index,
  output logic [47:0]          update_data
);

  localparam logic [1:0] SKIP_START = 2'(UPDATE_DELAY - 1);
  localparam int SLICES = 5;
  localparam int LANE_OFFSET = (LANES - (UPDATE_DELAY - 1) % LANES) % LANES;

  // Sequence control
  logic [1:0] skip;
  logic       live;
  logic       reading;
  logic [3:0] read_count;
  logic [4:0] read_tap;
  logic [2:0] lane_sum;
  logic [1:0] lane;
  logic       start_live;

  assign lane_sum   = {1'b0, slot_lane} + 3'(LANE_OFFSET);
  assign lane       = (lane_sum >= 3'(LANES)) ? 2'(lane_sum - 3'(LANES)) : lane_sum[1:0];
  assign start_live = cfg_adapt_en & (skip == 2'd0) & ~(restore_go & ~bist_hold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip       <= SKIP_START;
      live       <= 1'b0;
      reading    <= 1'b0;
      read_count <= '0;
      read_tap   <= '0;
    end else begin
      if (cadence_error_pulse) begin
        skip <= SKIP_START;
      end else if (slot_start && skip != 2'd0) begin
        skip <= skip - 2'd1;
      end

      if (slot_start) begin
        live       <= start_live;
        reading    <= 1'b1;
        read_count <= '0;
        read_tap   <= 5'(lane * C);
      end else begin
        if (cadence_error_pulse) begin
          live <= 1'b0;
        end
        if (reading) begin
          reading    <= read_count != 4'(C - 1);
          read_count <= read_count + 4'd1;
          read_tap   <= read_tap + 5'd1;
        end
      end
    end
  end

  // Sample select
  // The window starts at delay-line entry 2 D_u - 2, where the sample for tap 0 sits at the start of the slot.
  logic [4:0]  sample_select;
  logic [19:0] sample_selected;
  logic        sample_clk;
  logic [19:0] operand_sample;
  logic        operand_valid;
  logic [4:0]  operand_tap;

  assign sample_select   = read_tap + {3'd0, update_shift};
  assign sample_selected = samples[sample_select*20 +: 20];

  // Every gate is also open during reset, so that each gated flop sees a clock edge while its reset is low.
  clock_gate u_sample_gate (.clk(clk), .enable(reading | ~rst_n), .scan_en(scan_en), .gclk(sample_clk));

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_sample <= '0;
      operand_tap    <= '0;
    end else begin
      operand_sample <= sample_selected;
      operand_tap    <= read_tap;
    end
  end

  // Multiplier stage 1: each two-bit slice of the conjugate sample times the error, the top slice signed
  function automatic logic signed [18:0] slice_times(input logic [1:0] slice, input logic signed [15:0] value,
                                                     input logic top);
    logic signed [18:0] low;
    logic signed [18:0] high;
    low  = slice[0] ? 19'(value) : 19'sd0;
    high = slice[1] ? 19'(value) <<< 1 : 19'sd0;
    return top ? low - high : low + high;
  endfunction

  logic signed [15:0] e_i;
  logic signed [15:0] e_q;
  logic [9:0]         x_i;
  logic [9:0]         x_q;

  assign e_i = error[15:0];
  assign e_q = error[31:16];
  assign x_i = operand_sample[9:0];
  assign x_q = operand_sample[19:10];

  logic               partial_clk;
  logic               partial_valid;
  logic [4:0]               partial_tap;
  logic signed [18:0] re_part [SLICES];
  logic signed [18:0] im_part [SLICES];

  clock_gate u_partial_gate (.clk(clk), .enable(operand_valid | ~rst_n), .scan_en(scan_en), .gclk(partial_clk));

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        re_part[s] <= '0;
        im_part[s] <= '0;
      end
      partial_tap <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        re_part[s] <= slice_times(x_i[2*s +: 2], e_i, s == SLICES - 1)
                    + slice_times(x_q[2*s +: 2], e_q, s == SLICES - 1);
        im_part[s] <= slice_times(x_i[2*s +: 2], e_q, s == SLICES - 1)
                    - slice_times(x_q[2*s +: 2], e_i, s == SLICES - 1);
      end
      partial_tap <= operand_tap;
    end
  end

  // Multiplier stage 2: weighted sum of the slices
  logic               product_clk;
  logic               product_valid;
  logic [4:0]         product_tap;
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
      product_re  <= '0;
      product_im  <= '0;
      product_tap <= '0;
    end else begin
      product_re  <= weighted_re;
      product_im  <= weighted_im;
      product_tap <= partial_tap;
    end
  end

  // Step-size shift, and the tap read before it is written
  // Nothing else writes that tap in between: the update writes and restore loads that end in those cycles go to
  // other taps, and a restore in this slot drops the whole sequence.
  logic [4:0]         mu;
  logic [4:0]         shift;
  logic signed [20:0] shifted_re;
  logic signed [20:0] shifted_im;
  logic               step_clk;
  logic               step_valid;
  logic [4:0]         step_tap;
  logic signed [19:0] step_re;
  logic signed [19:0] step_im;
  logic               round_re;
  logic               round_im;
  logic signed [23:0] tap_re;
  logic signed [23:0] tap_im;

  always_comb begin
    if (cfg_mu_shift < 5'd8) begin
      mu = 5'd8;
    end else if (cfg_mu_shift > 5'd27) begin
      mu = 5'd27;
    end else begin
      mu = cfg_mu_shift;
    end
  end

  // Rounding by mu adds bit mu - 1 of v to v >> mu, so we shift by mu - 1 and the tap accumulate adds the last bit
  // as its carry. A shift of 27 or more gives zero, as does any larger one, so mu is limited to 27.
  assign shift      = mu - 5'd1;
  assign shifted_re = 21'(product_re >>> shift);
  assign shifted_im = 21'(product_im >>> shift);

  clock_gate u_step_gate (.clk(clk), .enable(product_valid | ~rst_n), .scan_en(scan_en), .gclk(step_clk));

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_re  <= '0;
      step_im  <= '0;
      round_re <= 1'b0;
      round_im <= 1'b0;
      step_tap <= '0;
      tap_re   <= '0;
      tap_im   <= '0;
    end else begin
      step_re  <= shifted_re[20:1];
      step_im  <= shifted_im[20:1];
      round_re <= shifted_re[0];
      round_im <= shifted_im[0];
      step_tap <= product_tap;
      tap_re   <= taps[product_tap*48 +: 24];
      tap_im   <= taps[product_tap*48+24 +: 24];
    end
  end

  // Tap accumulate with saturation
  logic signed [24:0] sum_re;
  logic signed [24:0] sum_im;

  assign sum_re = 25'(tap_re) + 25'(step_re) + 25'(round_re);
  assign sum_im = 25'(tap_im) + 25'(step_im) + 25'(round_im);

  function automatic logic [23:0] saturate24(input logic signed [24:0] value);
    if (value > 25'sh7F_FFFF) begin
      return 24'h7F_FFFF;
    end else if (value < -25'sh80_0000) begin
      return 24'h80_0000;
    end else begin
      return value[23:0];
    end
  endfunction

  // Write stage: the saturated sum is registered, so that the adder and the write to the 24 taps are timed apart.
  // Its valid follows step_valid without the cadence restart, so that the writes that a restart keeps are the same
  // as without this stage, one cycle later. At C = 6 the registered write would land in the cycle in which the FIR
  // reads that tap for the next symbol, so there the sum is written as it is formed.
  logic write_clk;
  logic write_valid;

  clock_gate u_write_gate (.clk(clk), .enable(step_valid | ~rst_n), .scan_en(scan_en), .gclk(write_clk));

  if (C > 6) begin : g_write_stage
    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        update_index <= '0;
        update_data  <= '0;
      end else begin
        update_index <= step_tap;
        update_data  <= {saturate24(sum_im), saturate24(sum_re)};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_valid <= 1'b0;
      end else begin
        write_valid <= step_valid;
      end
    end
  end else begin : g_write_direct
    logic unused_write_clk;

    assign unused_write_clk = write_clk;
    assign update_index = step_tap;
    assign update_data  = {saturate24(sum_im), saturate24(sum_re)};
    assign write_valid  = step_valid;
  end

  assign update_en = write_valid;

  // Stage valids, cleared by a cadence restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      step_valid    <= 1'b0;
    end else if (cadence_error_pulse) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      step_valid    <= 1'b0;
    end else begin
      operand_valid <= reading & live;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
      step_valid    <= product_valid;
    end
  end

endmodule
