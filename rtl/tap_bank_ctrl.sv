// Functional port of one lane's tap bank: snapshots, restores and register reads
//
// A snapshot writes the lane's coefficient j in cycle j + 2 of its slot, taking it from the FIR operand register
// that holds it in cycle j + 1. A restore reads coefficient j in cycle j + 2, and the word comes back three cycles
// later. The tap loads it in the cycle in which the update lane would have written that tap, which is cycle j + 6
// after a one-cycle hold at C = 12 and 8, and cycle j + 5 at C = 6. Register reads go between these. A snapshot waits
// one slot when a restore starts with it or when any bank of the branch has a register read waiting at its slot
// start, so the branch's banks always store the same symbol's taps.
module tap_bank_ctrl #(
  parameter  int LANES = 2,
  localparam int C = 24 / LANES
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             bist_hold,

  input  logic             slot_start,
  input  logic             slot_read,
  input  logic [3:0]       slot_cycle,

  input  logic             restore_go,
  input  logic [3:0]       restore_slot,
  input  logic             snap_go,
  input  logic [3:0]       snap_slot,
  input  logic [31:0]      snap_coeff,
  input  logic [LANES-1:0] branch_read_wait,

  input  logic             tb_rd_req,
  input  logic [7:0]       tb_rd_addr,
  output logic             tb_rd_ack,
  output logic [31:0]      tb_rd_data,
  output logic             read_wait,

  output logic             f_men,
  output logic             f_wen,
  output logic             f_ren,
  output logic [7:0]       f_addr,
  output logic [31:0]      f_din,
  input  logic [31:0]      f_rdata,

  output logic             load_en,
  output logic [3:0]       load_cycle,
  output logic [31:0]      load_data
);

  localparam logic [3:0] LAST = 4'(C - 1);

  // FIR operand stage, one cycle behind the tap select
  logic       operand_valid;
  logic [3:0] operand_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_cycle <= '0;
    end else begin
      operand_valid <= slot_read;
      operand_cycle <= slot_cycle;
    end
  end

  // Starts at a slot boundary
  logic restore_start;
  logic snap_want;
  logic snap_start;

  assign restore_start = slot_start & restore_go & ~bist_hold;

  logic       restoring;
  logic [3:0] restore_count;
  logic [3:0] restore_bank_slot;
  logic       snapping;
  logic       snap_waiting;
  logic [3:0] snap_bank_slot;
  logic [3:0] snap_next_slot;

  assign snap_want      = slot_start & (snap_go | snap_waiting) & ~bist_hold;
  assign snap_start     = snap_want & ~restore_start & ~(|branch_read_wait);
  assign snap_next_slot = snap_go ? snap_slot : snap_bank_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restoring         <= 1'b0;
      restore_count     <= '0;
      restore_bank_slot <= '0;
      snapping          <= 1'b0;
      snap_waiting      <= 1'b0;
      snap_bank_slot    <= '0;
    end else begin
      if (restore_start) begin
        restoring         <= 1'b1;
        restore_count     <= '0;
        restore_bank_slot <= restore_slot;
      end else if (restoring) begin
        restoring     <= restore_count != LAST;
        restore_count <= restore_count + 4'd1;
      end

      if (snap_want) begin
        snapping       <= snap_start;
        snap_waiting   <= ~snap_start;
        snap_bank_slot <= snap_next_slot;
      end else begin
        if (bist_hold) begin
          snap_waiting <= 1'b0;
        end
        if (snapping && operand_valid && operand_cycle == LAST) begin
          snapping <= 1'b0;
        end
      end
    end
  end

  // Port decision, registered into the request
  // Restore reads, snapshot writes and register reads never share a cycle.
  logic       reading_busy;
  logic       issue_restore;
  logic       issue_snap;
  logic       issue_read;
  logic       issue;
  logic [7:0] issue_addr;

  assign read_wait     = tb_rd_req & ~reading_busy;
  assign issue_restore = restoring;
  assign issue_snap    = snapping & operand_valid & ~restoring;
  assign issue_read    = read_wait & ~bist_hold & ~restoring & ~snapping;
  assign issue         = issue_restore | issue_snap | issue_read;

  always_comb begin
    if (issue_restore) begin
      issue_addr = {restore_bank_slot, restore_count};
    end else if (issue_snap) begin
      issue_addr = {snap_bank_slot, operand_cycle};
    end else begin
      issue_addr = tb_rd_addr;
    end
  end

  logic request_clk;
  logic din_clk;

  // Every gate is also open during reset, so that each gated flop sees a clock edge while its reset is low.
  clock_gate u_request_gate (.clk(clk), .enable(issue | ~rst_n), .scan_en(scan_en), .gclk(request_clk));
  clock_gate u_din_gate (.clk(clk), .enable(issue_snap | ~rst_n), .scan_en(scan_en), .gclk(din_clk));

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      f_addr <= '0;
    end else begin
      f_addr <= issue_addr;
    end
  end

  always_ff @(posedge din_clk or negedge rst_n) begin
    if (!rst_n) begin
      f_din <= '0;
    end else begin
      f_din <= snap_coeff;
    end
  end

  // Read returns, three cycles after the request
  logic [2:0] return_restore;
  logic [2:0] return_read;
  logic [2:0][3:0] return_cycle;
  logic       request_restore;
  logic       request_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_men           <= 1'b0;
      f_wen           <= 1'b0;
      f_ren           <= 1'b0;
      request_restore <= 1'b0;
      request_read    <= 1'b0;
      return_restore  <= '0;
      return_read     <= '0;
      return_cycle    <= '0;
      reading_busy    <= 1'b0;
    end else begin
      f_men           <= issue;
      f_wen           <= issue_snap;
      f_ren           <= issue_restore | issue_read;
      request_restore <= issue_restore;
      request_read    <= issue_read;
      return_restore  <= {return_restore[1:0], request_restore};
      return_read     <= bist_hold ? 3'd0 : {return_read[1:0], request_read};
      return_cycle    <= {return_cycle[1:0], f_addr[3:0]};
      if (issue_read) begin
        reading_busy <= 1'b1;
      end else if (tb_rd_ack || bist_hold) begin
        reading_busy <= 1'b0;
      end
    end
  end

  // Restore load stage, where the update lane registers its sum
  logic load_clk;

  clock_gate u_load_gate (.clk(clk), .enable(return_restore[2] | ~rst_n), .scan_en(scan_en), .gclk(load_clk));

  if (C > 6) begin : g_load_stage
    always_ff @(posedge load_clk or negedge rst_n) begin
      if (!rst_n) begin
        load_cycle <= '0;
        load_data  <= '0;
      end else begin
        load_cycle <= return_cycle[2];
        load_data  <= f_rdata;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        load_en <= 1'b0;
      end else begin
        load_en <= return_restore[2];
      end
    end
  end else begin : g_load_direct
    logic unused_load_clk;

    assign unused_load_clk = load_clk;
    assign load_cycle = return_cycle[2];
    assign load_data  = f_rdata;
    assign load_en    = return_restore[2];
  end

  assign tb_rd_ack  = return_read[2] & ~bist_hold;
  assign tb_rd_data = tb_rd_ack ? f_rdata : 32'd0;

endmodule
