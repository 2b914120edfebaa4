// BIST collar of one SRAM bank. It registers the functional request as the SRAM's input stage and the controller's
// broadcast as the BIST input stage, generating the write data from the address on the way. Every read is captured
// straight from the SRAM, and BIST reads are compared two stages later with the word regenerated from the delayed
// address, into a sticky per-bit fail register and the first failing address.
module mbist_collar #(
  parameter  int BANK = 0,
  parameter  int BANKS = 10,
  localparam int BUS_W = 33 + BANKS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        f_men,
  input  logic        f_wen,
  input  logic        f_ren,
  input  logic [7:0]  f_addr,
  input  logic [31:0] f_din,
  output logic [31:0] f_rdata,

  input  logic [BUS_W-1:0] bist_bus,
  input  logic [3:0]  result_sel,
  input  logic [40:0] result_in,
  output logic [40:0] result_out,
  output logic        bist_fail
);

  localparam logic [31:0] LFSR_POLY = 32'h04C1_1DB7;

  // Broadcast fields
  logic       bus_bist_en;
  logic       bus_read;
  logic       bus_write;
  logic [7:0] bus_addr;
  logic       bus_invert;
  logic       bus_inject;
  logic       bus_clear;
  logic [BANKS-1:0] mask;
  logic [1:0] pattern;
  logic [7:0] seed;
  logic [3:0] inject_bank;
  logic [4:0] inject_bit;

  assign bus_bist_en = bist_bus[0];
  assign bus_read    = bist_bus[1];
  assign bus_write   = bist_bus[2];
  assign bus_addr    = bist_bus[10:3];
  assign bus_invert  = bist_bus[11];
  assign bus_inject  = bist_bus[12];
  assign bus_clear   = bist_bus[13];
  assign mask[9:0]   = bist_bus[23:14];
  assign pattern     = bist_bus[25:24];
  assign seed        = bist_bus[33:26];
  assign inject_bank = bist_bus[37:34];
  assign inject_bit  = bist_bus[42:38];

  // mask bits of the tap banks that LANES = 3 and 4 add
  if (BANKS > 10) begin : g_mask_added
    assign mask[BANKS-1:10] = bist_bus[BUS_W-1:43];
  end

  function automatic logic [31:0] lfsr_word(input logic [7:0] value);
    logic [31:0] word;
    word = {value, 24'd0};
    for (int i = 0; i < 8; i++) begin
      word = word[31] ? {word[30:0], 1'b0} ^ LFSR_POLY : {word[30:0], 1'b0};
    end
    return word;
  endfunction

  function automatic logic [31:0] test_word(input logic [7:0] address, input logic invert);
    logic [31:0] word;
    case (pattern)
      2'd0:    word = '0;
      2'd1:    word = {16{~address[0], address[0]}};
      2'd2:    word = {16{address[0], ~address[0]}};
      default: word = lfsr_word(address ^ seed);
    endcase
    return word ^ {32{invert}};
  endfunction

  // Functional input stage
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [7:0]  addr_q;
  logic [31:0] din_q;
  logic        bist_en_q;
  logic        bist_en_d;
  logic        held;
  logic        request_clk;

  // Requests are dropped from the edge after the controller raises A_BIST_EN until two edges after the collar lowers
  // it, which covers the idle cycles that the SRAM needs around the change even if a client keeps issuing.
  assign held = bus_bist_en | bist_en_q | bist_en_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
    end else begin
      men_q <= f_men & ~held;
    end
  end

  clock_gate u_request_gate (.clk(clk), .enable(f_men), .scan_en(scan_en), .gclk(request_clk));

  always_ff @(posedge request_clk) begin
    wen_q  <= f_wen;
    ren_q  <= f_ren;
    addr_q <= f_addr;
    din_q  <= f_din;
  end

  // BIST input stage
  // These flops have no reset. A clk_dsp reset clears the broadcast, and bist_en_q then stays up for one more edge
  // after an operation, so the SRAM is idle around the change of A_BIST_EN even when the reset cuts a run short.
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [7:0]  bist_addr_q;
  logic        bist_invert_q;
  logic [31:0] bist_din_q;
  logic        clear_q;
  logic [31:0] inject_mask;

  assign inject_mask = (bus_inject && inject_bank == 4'(BANK)) ? 32'd1 << inject_bit : '0;

  always_ff @(posedge clk) begin
    bist_en_q     <= bus_bist_en | (bist_en_q & bist_men_q);
    bist_en_d     <= bist_en_q;
    bist_men_q    <= (bus_read | bus_write) & mask[BANK];
    bist_wen_q    <= bus_write;
    bist_ren_q    <= bus_read;
    bist_addr_q   <= bus_addr;
    bist_invert_q <= bus_invert;
    bist_din_q    <= test_word(bus_addr, bus_invert) ^ inject_mask;
    clear_q       <= bus_clear;
  end

  // SRAM
  logic [31:0] dout;

  sram_256x32 u_sram (
    .clk       (clk),
    .men       (men_q),
    .wen       (wen_q),
    .ren       (ren_q),
    .addr      (addr_q),
    .din       (din_q),
    .dout      (dout),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_din  (bist_din_q)
  );

  // Read capture
  logic        read_done;
  logic        bist_read_done;
  logic        check;
  logic [7:0]  check_addr_d;
  logic [7:0]  check_addr;
  logic        check_invert_d;
  logic        check_invert;
  logic [31:0] rdata_q;
  logic        rdata_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done      <= 1'b0;
      bist_read_done <= 1'b0;
      check          <= 1'b0;
    end else begin
      read_done      <= bist_en_q ? bist_men_q & bist_ren_q : men_q & ren_q;
      bist_read_done <= bist_en_q & bist_men_q & bist_ren_q;
      check          <= bist_read_done;
    end
  end

  always_ff @(posedge clk) begin
    check_addr_d   <= bist_addr_q;
    check_addr     <= check_addr_d;
    check_invert_d <= bist_invert_q;
    check_invert   <= check_invert_d;
  end

  clock_gate u_rdata_gate (.clk(clk), .enable(read_done), .scan_en(scan_en), .gclk(rdata_clk));

  always_ff @(posedge rdata_clk) begin
    rdata_q <= dout;
  end

  assign f_rdata = rdata_q;

  // Compare and results
  logic [31:0] mismatch;
  logic [31:0] fail_bits;
  logic [7:0]  first_addr;
  logic        failed;
  logic        fail_clk;
  logic        first_clk;

  assign mismatch = rdata_q ^ test_word(check_addr, check_invert);

  clock_gate u_fail_gate (.clk(clk), .enable(clear_q | check), .scan_en(scan_en), .gclk(fail_clk));

  always_ff @(posedge fail_clk) begin
    fail_bits <= clear_q ? '0 : fail_bits | mismatch;
  end

  clock_gate u_first_gate (
    .clk     (clk),
    .enable  (clear_q | (check & ~failed & |mismatch)),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    failed     <= ~clear_q;
    first_addr <= clear_q ? '0 : check_addr;
  end

  assign bist_fail  = failed;
  assign result_out = result_in | ((result_sel == 4'(BANK)) ? {failed, first_addr, fail_bits} : '0);

endmodule
