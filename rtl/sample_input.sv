// Input registers, cadence check and slot sequencer
//
// Both branches' samples are registered at the west pins, and a valid is expected every C/2 cycles. Every second
// valid on cadence closes a symbol window and starts a slot of C cycles, in which each FIR lane reads one tap per
// cycle. A valid off cadence raises the error pulse, opens a new window and drops every symbol whose MAC has not
// finished, so the symbols after it keep their latency. The shift counts tell the lanes how far the delay line has
// moved since their slot began, so they read the right sample even when the stream pauses or stops.
module sample_input #(
  parameter  int LANES = 2,
  localparam int LANE_COPIES = 2 * LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [9:0]  smp_a_i,
  input  logic [9:0]  smp_a_q,
  input  logic [9:0]  smp_b_i,
  input  logic [9:0]  smp_b_q,
  input  logic        smp_valid,

  output logic [19:0] sample_a,
  output logic [19:0] sample_b,

  output logic [15:0] slot_index,
  output logic [1:0]  slot_lane,
  output logic [1:0]  update_shift,

  output logic [LANE_COPIES-1:0]   lane_slot_start,
  output logic [LANE_COPIES-1:0]   lane_slot_read,
  output logic [LANE_COPIES*4-1:0] lane_slot_cycle,
  output logic [LANE_COPIES*4-1:0] lane_slot_cycle_q,
  output logic [LANE_COPIES-1:0]   lane_fir_shift,
  output logic [1:0]               update_slot_start,
  output logic [1:0]               update_error_pulse,
  output logic                     acquisition_slot_start,

  output logic        sym_done,
  output logic [15:0] sym_index,
  output logic        cadence_error_pulse
);

  localparam int C = 24 / LANES;
  localparam int HALF = C / 2;
  localparam int MAC_CYCLES = C + 3;
  localparam logic [3:0] AGE_LIMIT = 4'(MAC_CYCLES);
  localparam logic [2:0] GAP_ON_CADENCE = 3'(HALF);
  localparam logic [2:0] GAP_LATE = 3'(HALF + 1);
  localparam logic [1:0] LAST_LANE = 2'(LANES - 1);

  // Input registers
  logic sample_clk;

  // Every gate is also open during reset, so that each gated flop sees a clock edge while its reset is low.
  clock_gate u_sample_gate (.clk(clk), .enable(smp_valid | ~rst_n), .scan_en(scan_en), .gclk(sample_clk));

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_a <= '0;
      sample_b <= '0;
    end else begin
      sample_a <= {smp_a_q, smp_a_i};
      sample_b <= {smp_b_q, smp_b_i};
    end
  end

  // Cadence
  logic [2:0] gap;
  logic       started;
  logic       window_open;
  logic       on_cadence;
  logic       restart;
  logic       close;

  assign on_cadence = gap == GAP_ON_CADENCE;
  assign restart    = smp_valid & started & ~on_cadence;
  assign close      = smp_valid & started & on_cadence & window_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap         <= '0;
      started     <= 1'b0;
      window_open <= 1'b0;
    end else begin
      if (smp_valid) begin
        gap         <= 3'd1;
        started     <= 1'b1;
        window_open <= ~close;
      end else if (gap != GAP_LATE) begin
        gap <= gap + 3'd1;
      end
    end
  end

  // Slot sequencer
  logic       slot_start;
  logic [3:0] slot_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start          <= 1'b0;
      slot_age            <= AGE_LIMIT;
      slot_lane           <= LAST_LANE;
      cadence_error_pulse <= 1'b0;
    end else begin
      slot_start          <= close;
      cadence_error_pulse <= restart;
      if (close) begin
        slot_age  <= '0;
        slot_lane <= (slot_lane == LAST_LANE) ? 2'd0 : slot_lane + 2'd1;
      end else if (slot_age != AGE_LIMIT) begin
        slot_age <= slot_age + 4'd1;
      end
    end
  end

  logic index_clk;

  clock_gate u_index_gate (.clk(clk), .enable(close | ~rst_n), .scan_en(scan_en), .gclk(index_clk));

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_index <= '1;
    end else begin
      slot_index <= slot_index + 16'd1;
    end
  end

  // Sequencer copies, lanes a0 to a(LANES-1) first
  // Each FIR lane with its tap-bank controller, each update lane and the acquisition get their own copy of the slot
  // registers that they read, so that the copy is placed among its loads. A single set spread over the core was
  // buffered into long repeater chains. A FIR lane's coefficient select takes a second copy of the slot age for its Q
  // half. Every copy counts from the same inputs and reset as the sequencer above and equals it in every cycle.
  for (genvar copy = 0; copy < LANE_COPIES; copy++) begin : g_lane_copy
    logic       start;
    logic [3:0] age;
    logic [3:0] age_q;
    logic       shift;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        start <= 1'b0;
        age   <= AGE_LIMIT;
        age_q <= AGE_LIMIT;
        shift <= 1'b0;
      end else begin
        start <= close;
        if (close) begin
          age   <= '0;
          age_q <= '0;
          shift <= 1'b0;
        end else begin
          if (age != AGE_LIMIT) begin
            age <= age + 4'd1;
          end
          if (age_q != AGE_LIMIT) begin
            age_q <= age_q + 4'd1;
          end
          shift <= shift | smp_valid;
        end
      end
    end

    assign lane_slot_start[copy]          = start;
    assign lane_slot_read[copy]           = age < 4'(C);
    assign lane_slot_cycle[copy*4 +: 4]   = age;
    assign lane_slot_cycle_q[copy*4 +: 4] = age_q;
    assign lane_fir_shift[copy]           = shift;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_slot_start      <= '0;
      update_error_pulse     <= '0;
      acquisition_slot_start <= 1'b0;
    end else begin
      update_slot_start      <= {2{close}};
      update_error_pulse     <= {2{restart}};
      acquisition_slot_start <= close;
    end
  end

  // Update lane shift count, kept across the next slot start for the last read of a sequence
  logic [1:0] shift_base;

  assign shift_base = slot_start ? 2'd0 : update_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_shift <= '0;
    end else if (smp_valid && shift_base != 2'd2) begin
      update_shift <= shift_base + 2'd1;
    end else begin
      update_shift <= shift_base;
    end
  end

  // Symbols in the MAC
  // A restart clears every symbol that started its slot within the last C + 3 cycles.
  logic [MAC_CYCLES-1:0] mac_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_live <= '0;
    end else if (restart) begin
      mac_live <= '0;
    end else begin
      mac_live <= {mac_live[MAC_CYCLES-2:0], slot_start};
    end
  end

  assign sym_done = mac_live[MAC_CYCLES-1];

  // A slot that started since the finishing one has already advanced slot_index.
  logic sym_clk;

  clock_gate u_sym_gate (.clk(clk), .enable(sym_done | ~rst_n), .scan_en(scan_en), .gclk(sym_clk));

  always_ff @(posedge sym_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_index <= '0;
    end else begin
      sym_index <= slot_index - {15'd0, slot_age != AGE_LIMIT};
    end
  end

endmodule
