// Simulation model of RM_IHPSG13_1P_256x32_c2_bm_bist, with an optional stuck-at cell for the memory BIST run
`timescale 1ns/1ps

// The testbench sets quiet_check_on once its resets have acted and fails a run whose quiet_violations is not zero.
package sram_macro_checks;
  bit quiet_check_on = 1'b0;
  int quiet_violations = 0;
endpackage

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  import sram_macro_checks::*;

  reg [31:0] memory [0:255];
  reg [31:0] read_data;

  // Port selected by A_BIST_EN
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // Stuck-at cell
  // +stuck_cell=NAME:ADDRESS:BIT:VALUE (address in hex) sticks one bit of the array in every instance whose path
  // contains NAME. The cell always reads as VALUE, while a write-through still returns the word being written.
  bit        stuck = 1'b0;
  bit [7:0]  stuck_address = '0;
  int        stuck_bit = 0;
  int        stuck_value = 0;
  string     stuck_text;
  string     stuck_spaced;
  string     stuck_name;
  int        stuck_fields;

  function automatic bit path_contains(input string path, input string name);
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    if ($value$plusargs("stuck_cell=%s", stuck_text)) begin
      stuck_spaced = "";
      for (int i = 0; i < stuck_text.len(); i++) begin
        if (stuck_text.substr(i, i) == ":") begin
          stuck_spaced = {stuck_spaced, " "};
        end else begin
          stuck_spaced = {stuck_spaced, stuck_text.substr(i, i)};
        end
      end
      stuck_fields = $sscanf(stuck_spaced, "%s %h %d %d", stuck_name, stuck_address, stuck_bit, stuck_value);
      if (stuck_fields != 4 || stuck_bit < 0 || stuck_bit > 31) begin
        $fatal(1, "+stuck_cell=%s: expected NAME:ADDRESS:BIT:VALUE with a bit from 0 to 31", stuck_text);
      end
      if (path_contains($sformatf("%m"), stuck_name)) begin
        stuck = 1'b1;
        $display("%m: word %02h bit %0d stuck at %0d", stuck_address, stuck_bit, stuck_value != 0);
      end
    end
  end

  function automatic logic [31:0] array_word(input logic [7:0] word_address);
    logic [31:0] word;
    word = memory[word_address];
    if (stuck && word_address == stuck_address) word[stuck_bit] = stuck_value != 0;
    return word;
  endfunction

  // Read, write and write-through, one cycle each
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= (array_word(address) & ~mask) | (data & mask);
      if (read) read_data <= (array_word(address) & ~mask) | (data & mask);
    end else if (enable && read) begin
      read_data <= array_word(address);
    end
  end

  assign A_DOUT = read_data;

  // A_BIST_EN quiet cycles
  // No operation on either port at the edge that first samples a new A_BIST_EN, nor at the edges before and after
  // it. An operation is judged one edge later, once the next A_BIST_EN is known. An unknown A_BIST_EN counts as a
  // change. The message gives A_BIST_EN at the last four edges, oldest first.
  bit bist_en_1 = 1'b0;
  bit bist_en_2 = 1'b0;
  bit bist_en_3 = 1'b0;
  bit men_1 = 1'b0;
  bit bist_men_1 = 1'b0;
  bit write_1 = 1'b0;

  always @(posedge clock) begin
    if (quiet_check_on && (men_1 || bist_men_1)
        && (A_BIST_EN !== bist_en_1 || bist_en_1 != bist_en_2 || bist_en_2 != bist_en_3)) begin
      quiet_violations++;
      if (quiet_violations <= 20) begin
        $display("SRAM QUIET %m at %0.3f ns: A_MEN %b, A_BIST_MEN %b, write %b one edge before, A_BIST_EN %b%b%b%b",
                 $realtime, men_1, bist_men_1, write_1, bist_en_3, bist_en_2, bist_en_1, A_BIST_EN);
      end
    end
    bist_en_3 = bist_en_2;
    bist_en_2 = bist_en_1;
    bist_en_1 = A_BIST_EN === 1'b1;
    men_1 = A_MEN === 1'b1;
    bist_men_1 = A_BIST_MEN === 1'b1;
    write_1 = write === 1'b1;
  end

endmodule
