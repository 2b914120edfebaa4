// IEEE 1149.1 TAP with IDCODE, BYPASS and the memory BIST registers. All data registers share one shift register, whose
// length follows the instruction. The BIST settings and start are held here in tck; done and the results come from
// clk_dsp, done through a synchronizer and the results only while that synchronized done is high.
module jtag_tap #(
  parameter  int BANKS = 10,
  localparam int CONFIG_W = 36 + BANKS,
  localparam int STATUS_W = 2 + BANKS
) (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        bist_start,
  input  logic        bist_done,
  output logic        bist_done_low,
  output logic [CONFIG_W-1:0] bist_config,
  output logic [3:0]  result_sel,
  input  logic [BANKS-1:0] bank_fail,
  input  logic [40:0] result
);

  localparam logic [31:0] IDCODE_VALUE = 32'h0D1E_0001;

  localparam logic [3:0] IDCODE      = 4'b0001;
  localparam logic [3:0] BIST_CONFIG = 4'b0100;
  localparam logic [3:0] BIST_RUN    = 4'b0101;
  localparam logic [3:0] BIST_STATUS = 4'b0110;
  localparam logic [3:0] BIST_RESULT = 4'b0111;

  // TAP states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  logic [3:0] state;
  logic [3:0] next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  logic reset_state;

  assign reset_state = next_state == TEST_LOGIC_RESET;

  // Done from clk_dsp
  logic done_sync;
  logic busy;

  sync_2ff #(.WIDTH(1)) u_done_sync (.clk(tck), .rst_n(rst_n), .d(bist_done), .q(done_sync));

  assign busy = bist_start & ~done_sync;

  // Done seen low, for the controller. After a DSP reset with start high it waits for this before the new run clears
  // the results, so a capture that still sees the old done never reads half-cleared results.
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      bist_done_low <= 1'b0;
    end else begin
      bist_done_low <= ~done_sync;
    end
  end

  // Instruction register
  logic [3:0] ir_shift;
  logic [3:0] ir_shift_next;
  logic [3:0] ir;
  logic       ir_shift_clk;
  logic       ir_clk;

  assign ir_shift_next = state == CAPTURE_IR ? 4'b0001 : {tdi, ir_shift[3:1]};

  clock_gate u_ir_shift_gate (
    .clk     (tck),
    .enable  (state == CAPTURE_IR || state == SHIFT_IR),
    .scan_en (scan_en),
    .gclk    (ir_shift_clk)
  );

  always_ff @(posedge ir_shift_clk) begin
    ir_shift <= ir_shift_next;
  end

  clock_gate u_ir_gate (.clk(tck), .enable(state == UPDATE_IR || reset_state), .scan_en(scan_en), .gclk(ir_clk));

  always_ff @(posedge ir_clk or negedge rst_n) begin
    if (!rst_n) begin
      ir <= IDCODE;
    end else begin
      ir <= reset_state ? IDCODE : ir_shift;
    end
  end

  // Data registers
  // One shift register as long as BIST_CONFIG serves every DR. The bit shifted in enters at the top of the selected
  // register, so a shorter register leaves the bits above it unused.
  logic [CONFIG_W-1:0] dr_shift;
  logic [CONFIG_W-1:0] dr_shift_next;
  logic [CONFIG_W-1:0] dr_capture;
  logic [CONFIG_W-1:0] dr_shifted;
  logic                dr_shift_clk;
  logic [STATUS_W-1:0] status;
  logic [40:0]         bank_result;

  assign status      = {done_sync ? bank_fail : {BANKS{1'b0}}, busy, done_sync};
  assign bank_result = done_sync ? result : '0;

  always_comb begin
    dr_capture = '0;
    dr_shifted = {tdi, dr_shift[CONFIG_W-1:1]};
    case (ir)
      IDCODE: begin
        dr_capture[31:0] = IDCODE_VALUE;
        dr_shifted[31]   = tdi;
      end
      BIST_CONFIG: begin
        dr_capture = bist_config;
      end
      BIST_RUN: begin
        dr_capture[0] = bist_start;
        dr_shifted[0] = tdi;
      end
      BIST_STATUS: begin
        dr_capture[STATUS_W-1:0] = status;
        dr_shifted[STATUS_W-1]   = tdi;
      end
      BIST_RESULT: begin
        dr_capture[44:0] = {bank_result, result_sel};
        dr_shifted[44]   = tdi;
      end
      default: begin
        dr_shifted[0] = tdi;
      end
    endcase
  end

  assign dr_shift_next = state == CAPTURE_DR ? dr_capture : dr_shifted;

  clock_gate u_dr_shift_gate (
    .clk     (tck),
    .enable  (state == CAPTURE_DR || state == SHIFT_DR),
    .scan_en (scan_en),
    .gclk    (dr_shift_clk)
  );

  always_ff @(posedge dr_shift_clk) begin
    dr_shift <= dr_shift_next;
  end

  // Held BIST registers
  // The settings and the result select have no reset, so a TAP reset never changes what clk_dsp may be reading.
  logic config_clk;
  logic select_clk;

  clock_gate u_config_gate (
    .clk     (tck),
    .enable  (state == UPDATE_DR && ir == BIST_CONFIG && !bist_start),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    bist_config <= dr_shift;
  end

  clock_gate u_select_gate (
    .clk     (tck),
    .enable  (state == UPDATE_DR && ir == BIST_RESULT),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    result_sel <= dr_shift[3:0];
  end

  // Start is raised only while done is seen low, so a done that is still high never answers a new start.
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else if (reset_state) begin
      bist_start <= 1'b0;
    end else if (state == UPDATE_DR && ir == BIST_RUN) begin
      bist_start <= dr_shift[0] && (bist_start || !done_sync);
    end
  end

  // TDO, launched on the rising edge with the bit that the standard drives on the following falling edge
  logic ir_out;
  logic dr_out;

  assign ir_out = (state == CAPTURE_IR || state == SHIFT_IR) ? ir_shift_next[0] : ir_shift[0];
  assign dr_out = (state == CAPTURE_DR || state == SHIFT_DR) ? dr_shift_next[0] : dr_shift[0];

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo    <= (next_state == SHIFT_IR && ir_out) || (next_state == SHIFT_DR && dr_out);
      tdo_en <= next_state == SHIFT_IR || next_state == SHIFT_DR;
    end
  end

endmodule
