// Memory BIST controller. When it is idle and sees the TAP's start, it takes the settings, holds all banks, drains the
// functional clients, raises A_BIST_EN and steps through March C- at one operation per cycle. The operations leave on
// a registered broadcast to every collar. Exit mirrors entry, and done completes a four-phase handshake with start,
// so a fall of start at any point ends the run through the same exit sequence.
module mbist_ctrl #(
  parameter  int HOLD_COPIES = 1,
  parameter  int BANKS = 10,
  localparam int SETTINGS_W = 36 + BANKS,
  localparam int BUS_W = 33 + BANKS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        done_low,
  input  logic [SETTINGS_W-1:0] settings,
  output logic        done,
  output logic [HOLD_COPIES-1:0] bist_hold,
  output logic        bist_end,
  output logic [BUS_W-1:0] bist_bus
);

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] ENTRY = 3'd1;
  localparam logic [2:0] RUN   = 3'd2;
  localparam logic [2:0] EXIT  = 3'd3;
  localparam logic [2:0] DONE  = 3'd4;

  // A snapshot or restore that started just before bist_hold still issues for up to C = 12 cycles, plus the collar
  // stage, so the banks are switched to BIST only after 16 quiet cycles.
  localparam logic [4:0] ENTRY_DRAIN = 5'd16;

  logic [2:0] state;
  logic [4:0] count;
  logic       aborted;
  logic       start_sync;
  logic       take;
  logic       march_end;
  logic       exit_end;

  logic       done_low_sync;

  sync_2ff #(.WIDTH(1)) u_start_sync (.clk(clk), .rst_n(rst_n), .d(start), .q(start_sync));
  sync_2ff #(.WIDTH(1)) u_done_low_sync (.clk(clk), .rst_n(rst_n), .d(done_low), .q(done_low_sync));

  // A run starts only once the TAP has seen done low, which after a reset of this domain may take a few tck edges
  assign take     = state == IDLE && start_sync && done_low_sync;
  assign exit_end = state == EXIT && count == 5'd3;

  // Settings of the run
  // The TAP loads its copy only while start is low, so it is stable whenever take is high.
  logic [SETTINGS_W-1:0] settings_q;
  logic        settings_clk;

  clock_gate u_settings_gate (.clk(clk), .enable(take), .scan_en(scan_en), .gclk(settings_clk));

  always_ff @(posedge settings_clk) begin
    settings_q <= settings;
  end

  logic [BANKS-1:0] mask;
  logic       reverse;
  logic [6:0] stride;
  logic [1:0] pattern;
  logic [7:0] seed;
  logic       inject_on;
  logic [3:0] inject_bank;
  logic [4:0] inject_bit;
  logic [7:0] inject_addr;

  assign mask[9:0]   = settings_q[9:0];
  assign reverse     = settings_q[10];
  assign stride      = settings_q[17:11];
  assign pattern     = settings_q[19:18];
  assign seed        = settings_q[27:20];
  assign inject_on   = settings_q[28];
  assign inject_bank = settings_q[32:29];
  assign inject_bit  = settings_q[37:33];
  assign inject_addr = settings_q[45:38];

  // mask bits of the tap banks that LANES = 3 and 4 add, above the ten-bank settings and broadcast
  if (BANKS > 10) begin : g_mask_added
    assign mask[BANKS-1:10]     = settings_q[SETTINGS_W-1:46];
    assign bist_bus[BUS_W-1:43] = mask[BANKS-1:10];
  end

  // Handshake and sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
    end else begin
      case (state)
        ENTRY: begin
          count <= count + 5'd1;
          if (!start_sync) begin
            state <= EXIT;
            count <= '0;
          end else if (count == ENTRY_DRAIN) begin
            state <= RUN;
          end
        end
        RUN: begin
          count <= '0;
          if (!start_sync || march_end) begin
            state <= EXIT;
          end
        end
        EXIT: begin
          count <= count + 5'd1;
          if (exit_end) begin
            state <= (start_sync && !aborted) ? DONE : IDLE;
          end
        end
        DONE: begin
          if (!start_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          count <= '0;
          if (take) begin
            state <= ENTRY;
          end
        end
      endcase
    end
  end

  // An aborted run returns to idle without done. A start raised again during its exit then gets a run of its own
  // instead of the old run's done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aborted  <= 1'b0;
      done     <= 1'b0;
      bist_end <= 1'b0;
    end else begin
      aborted  <= !take && (aborted || !start_sync);
      done     <= (exit_end && start_sync && !aborted) || (state == DONE && start_sync);
      bist_end <= exit_end;
    end
  end

  // bist_hold is kept once for each group of its loads, so that each copy is placed among them. The copies share
  // their inputs and reset, so they are equal in every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_hold <= '0;
    end else begin
      for (int copy = 0; copy < HOLD_COPIES; copy++) begin
        bist_hold[copy] <= take || (bist_hold[copy] && !exit_end);
      end
    end
  end

  // March C- sequencer
  // Elements 0 and 5 have one operation per address, elements 1 to 4 a read (phase 0) and a write (phase 1).
  logic [2:0] element;
  logic       phase;
  logic [7:0] addr;
  logic       sequence_clk;
  logic [7:0] step;
  logic [7:0] step_down;
  logic       down;
  logic       next_down;
  logic       last_op;
  logic       element_end;

  assign step        = {stride, 1'b1};
  assign step_down   = {~stride, 1'b1};
  assign down        = (element == 3'd3 || element == 3'd4) ^ reverse;
  assign next_down   = (element == 3'd2 || element == 3'd3) ^ reverse;
  assign last_op     = element == 3'd0 || element == 3'd5 || phase;
  assign element_end = last_op && addr == (down ? 8'd0 : step_down);
  assign march_end   = element_end && element == 3'd5;

  clock_gate u_sequence_gate (
    .clk     (clk),
    .enable  (state == ENTRY || state == RUN),
    .scan_en (scan_en),
    .gclk    (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (state == ENTRY) begin
      element <= '0;
      phase   <= 1'b0;
      addr    <= reverse ? step_down : 8'd0;
    end else if (!last_op) begin
      phase <= 1'b1;
    end else if (element_end) begin
      element <= element + 3'd1;
      phase   <= 1'b0;
      addr    <= next_down ? step_down : 8'd0;
    end else begin
      phase <= 1'b0;
      addr  <= addr + (down ? step_down : step);
    end
  end

  // Broadcast stage
  logic       running;
  logic       op_write;
  logic       bus_bist_en;
  logic       bus_read;
  logic       bus_write;
  logic [7:0] bus_addr;
  logic       bus_invert;
  logic       bus_inject;
  logic       bus_clear;

  logic       bist_en_rise;
  logic       bist_en_fall;

  assign running      = state == RUN;
  assign op_write     = element == 3'd0 || phase;
  assign bist_en_rise = state == ENTRY && count == ENTRY_DRAIN - 5'd1 && start_sync;
  assign bist_en_fall = state == EXIT && count == 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_bist_en <= 1'b0;
      bus_read    <= 1'b0;
      bus_write   <= 1'b0;
      bus_inject  <= 1'b0;
      bus_clear   <= 1'b0;
    end else begin
      bus_bist_en <= bist_en_rise || (bus_bist_en && !bist_en_fall);
      bus_read    <= running && !op_write;
      bus_write   <= running && op_write;
      bus_inject  <= running && op_write && inject_on && addr == inject_addr;
      bus_clear   <= take;
    end
  end

  // The inverse background is written in elements 1 and 3 and read in elements 2 and 4.
  always_ff @(posedge clk) begin
    bus_addr   <= addr;
    bus_invert <= phase ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  end

  assign bist_bus[42:0] = {inject_bit, inject_bank, seed, pattern, mask[9:0], bus_clear, bus_inject, bus_invert,
                           bus_addr, bus_write, bus_read, bus_bist_en};

endmodule
