// Register bank in clk_dsp. An access from the bridge is latched, decoded and answered with a one-cycle done pulse.
// Configuration and status reads finish at once, tap reads after the datapath's select delay, and histogram and tap
// bank reads once the owning unit acknowledges. SRAM reads while BIST holds the banks get the fixed answer and set
// STATUS.bist_denied. An access whose request falls before it is answered is dropped without a done, and an SRAM
// read already sent is still waited for, so that its late acknowledge is never taken for the next access.
module register_bank #(
    parameter int LANES = 2
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    input  logic                 acc_valid,
    input  logic                 acc_we,
    input  logic [11:0]          acc_addr,
    input  logic [23:0]          acc_wdata,
    output logic                 acc_done,
    output logic [31:0]          acc_rdata,

    output logic                 cfg_adapt_en,
    output logic                 cfg_track_force,
    output logic                 cfg_snap_force,
    output logic                 cfg_pause,
    output logic                 cfg_snap_en,
    output logic                 cfg_restore_en,
    output logic [4:0]           cfg_mu_shift,
    output logic [3:0]           cfg_kp,
    output logic [3:0]           cfg_ki,
    output logic [4:0]           cfg_k,
    output logic [7:0]           cfg_ring_bins,
    output logic [7:0]           cfg_ring_thr,
    output logic [7:0]           cfg_err_thr,
    output logic [3:0]           cfg_fade_shift,

    input  logic                 cadence_error_pulse,
    input  logic                 bist_hold,
    input  logic                 st_released,
    input  logic                 st_lock,
    input  logic                 st_sum_settled,
    input  logic                 st_a_settled,
    input  logic                 st_b_settled,
    input  logic                 st_frozen,
    input  logic                 st_clear_busy,
    input  logic                 st_a_faded,
    input  logic                 st_b_faded,
    input  logic                 st_error_ok,
    input  logic [11:0]          gain_a,
    input  logic [11:0]          gain_b,
    input  logic [31:0]          slot_valid,
    input  logic [15:0]          error_mean,
    input  logic [15:0]          windows,

    output logic                 tap_rd_branch,
    output logic [4:0]           tap_rd_index,
    input  logic [31:0]          tap_rd_data,

    output logic [2:0]           hist_rd_req,
    output logic [7:0]           hist_rd_addr,
    input  logic [2:0]           hist_rd_ack,
    input  logic [31:0]          hist_rd_data_a,
    input  logic [31:0]          hist_rd_data_b,
    input  logic [31:0]          hist_rd_data_s,

    output logic [2*LANES-1:0]   tb_rd_req,
    output logic [7:0]           tb_rd_addr,
    input  logic [2*LANES-1:0]   tb_rd_ack,
    input  logic [31:0]          tb_rd_data
);

    localparam logic [31:0] ID_VALUE = 32'hD1E0_0100 + LANES;
    localparam logic [31:0] DENIED_VALUE = 32'hB157_B157;
    localparam int TAP_BANKS = 2 * LANES;
    localparam logic [1:0] TAP_WAIT_CYCLES = 2'd2;

    typedef enum logic [2:0] {
        IDLE,
        EXEC,
        TAP_WAIT,
        SRAM_WAIT
    } access_state_t;

    access_state_t state;
    logic [11:0] addr;
    logic        write;
    logic        abandoned;
    logic [1:0]  wait_count;
    logic        addr_clk;

    // access latch
    // every gate is open during reset, so that each gated flop sees a clock edge while its reset is low
    clock_gate u_gate_addr (
        .clk     (clk),
        .enable  (((state == IDLE) && acc_valid) || !rst_n),
        .scan_en (scan_en),
        .gclk    (addr_clk)
    );

    always_ff @(posedge addr_clk or negedge rst_n) begin
        if (!rst_n) begin
            addr <= '0;
            write <= 1'b0;
        end else begin
            addr <= acc_addr;
            write <= acc_we;
        end
    end

    // decode
    logic       small_region;
    logic       tap_region;
    logic       hist_region;
    logic       bank_region;
    logic       tap_target;
    logic       hist_target;
    logic       bank_target;
    logic       sram_target;
    logic [1:0] hist_index;
    logic [2:0] bank_index;

    assign small_region = (addr[11:4] == 8'h00);
    assign tap_region = (addr[11:6] == 6'b000100);
    assign hist_region = (addr[11:10] == 2'b01);
    assign bank_region = addr[11];
    assign hist_index = addr[9:8];
    assign bank_index = addr[10:8];
    assign tap_target = tap_region && (addr[4:0] < 5'd24);
    assign hist_target = hist_region && (hist_index != 2'd3);
    assign bank_target = bank_region && ({1'b0, bank_index} < 4'(TAP_BANKS));
    assign sram_target = hist_target || bank_target;

    assign tap_rd_branch = addr[5];
    assign tap_rd_index = addr[4:0];
    assign hist_rd_addr = addr[7:0];
    assign tb_rd_addr = addr[7:0];

    // access sequencing
    logic execute;
    logic write_cycle;
    logic denied;
    logic sram_ack;
    logic tap_ready;
    logic late_denied;

    assign execute = (state == EXEC) && acc_valid;
    assign write_cycle = execute && write;
    assign late_denied = (state == SRAM_WAIT) && !sram_ack && bist_hold && acc_valid && !abandoned;
    assign denied = (execute && !write && sram_target && bist_hold) || late_denied;
    assign sram_ack = |(hist_rd_ack & hist_rd_req) || |(tb_rd_ack & tb_rd_req);
    assign tap_ready = (state == TAP_WAIT) && (wait_count == TAP_WAIT_CYCLES);

    // an abandoned SRAM read is finished silently, even when the next request is already up
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abandoned <= 1'b0;
        end else if (state != SRAM_WAIT) begin
            abandoned <= 1'b0;
        end else if (!acc_valid) begin
            abandoned <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            wait_count <= '0;
            hist_rd_req <= '0;
            tb_rd_req <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (acc_valid) begin
                        state <= EXEC;
                    end
                end
                EXEC: begin
                    wait_count <= '0;
                    if (!execute || write) begin
                        state <= IDLE;
                    end else if (tap_target) begin
                        state <= TAP_WAIT;
                    end else if (sram_target && !bist_hold) begin
                        state <= SRAM_WAIT;
                        for (int h = 0; h < 3; h++) begin
                            hist_rd_req[h] <= hist_target && (hist_index == h[1:0]);
                        end
                        for (int t = 0; t < TAP_BANKS; t++) begin
                            tb_rd_req[t] <= bank_target && (bank_index == t[2:0]);
                        end
                    end else begin
                        state <= IDLE;
                    end
                end
                TAP_WAIT: begin
                    wait_count <= wait_count + 2'd1;
                    if (!acc_valid || tap_ready) begin
                        state <= IDLE;
                    end
                end
                SRAM_WAIT: begin
                    // The unit's request is kept until its acknowledge even when the access is abandoned. A read
                    // that BIST caught before its unit served it is answered as denied and withdrawn, because the
                    // unit serves no read while the banks are held.
                    if (sram_ack || bist_hold) begin
                        state <= IDLE;
                        hist_rd_req <= '0;
                        tb_rd_req <= '0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // configuration registers
    logic [5:0] control;
    logic [4:0] mu_shift;
    logic [3:0] loop_kp;
    logic [3:0] loop_ki;
    logic [4:0] window_k;
    logic [7:0] ring_bins;
    logic [7:0] ring_thr;
    logic [7:0] err_thr;
    logic [3:0] fade_shift;
    logic       control_clk;
    logic       loop_clk;
    logic       window_clk;
    logic       lock_clk;
    logic [4:0] k_written;

    clock_gate u_gate_control (
        .clk     (clk),
        .enable  ((write_cycle && (addr == 12'h001)) || !rst_n),
        .scan_en (scan_en),
        .gclk    (control_clk)
    );

    clock_gate u_gate_loop (
        .clk     (clk),
        .enable  ((write_cycle && (addr == 12'h002)) || !rst_n),
        .scan_en (scan_en),
        .gclk    (loop_clk)
    );

    clock_gate u_gate_window (
        .clk     (clk),
        .enable  ((write_cycle && (addr == 12'h003)) || !rst_n),
        .scan_en (scan_en),
        .gclk    (window_clk)
    );

    clock_gate u_gate_lock (
        .clk     (clk),
        .enable  ((write_cycle && (addr == 12'h004)) || !rst_n),
        .scan_en (scan_en),
        .gclk    (lock_clk)
    );

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            control <= 6'h31;
        end else begin
            control <= acc_wdata[5:0];
        end
    end

    always_ff @(posedge loop_clk or negedge rst_n) begin
        if (!rst_n) begin
            mu_shift <= 5'h10;
            loop_kp <= 4'hA;
            loop_ki <= 4'h4;
        end else begin
            mu_shift <= acc_wdata[4:0];
            loop_kp <= acc_wdata[11:8];
            loop_ki <= acc_wdata[19:16];
        end
    end

    // k is stored clamped to 10 .. 16
    always_comb begin
        if (acc_wdata[4:0] < 5'd10) begin
            k_written = 5'd10;
        end else if (acc_wdata[4:0] > 5'd16) begin
            k_written = 5'd16;
        end else begin
            k_written = acc_wdata[4:0];
        end
    end

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_k <= 5'd10;
            ring_bins <= 8'h10;
            ring_thr <= 8'hC0;
        end else begin
            window_k <= k_written;
            ring_bins <= acc_wdata[15:8];
            ring_thr <= acc_wdata[23:16];
        end
    end

    always_ff @(posedge lock_clk or negedge rst_n) begin
        if (!rst_n) begin
            err_thr <= 8'h0C;
            fade_shift <= 4'h2;
        end else begin
            err_thr <= acc_wdata[7:0];
            fade_shift <= acc_wdata[11:8];
        end
    end

    assign cfg_adapt_en = control[0];
    assign cfg_track_force = control[1];
    assign cfg_snap_force = control[2];
    assign cfg_pause = control[3];
    assign cfg_snap_en = control[4];
    assign cfg_restore_en = control[5];
    assign cfg_mu_shift = mu_shift;
    assign cfg_kp = loop_kp;
    assign cfg_ki = loop_ki;
    assign cfg_k = window_k;
    assign cfg_ring_bins = ring_bins;
    assign cfg_ring_thr = ring_thr;
    assign cfg_err_thr = err_thr;
    assign cfg_fade_shift = fade_shift;

    // sticky status bits, an event wins over a clear in the same cycle
    logic cadence_error;
    logic bist_denied;
    logic status_write;

    assign status_write = write_cycle && (addr == 12'h008);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cadence_error <= 1'b0;
            bist_denied <= 1'b0;
        end else begin
            if (cadence_error_pulse) begin
                cadence_error <= 1'b1;
            end else if (status_write && acc_wdata[0]) begin
                cadence_error <= 1'b0;
            end
            if (denied) begin
                bist_denied <= 1'b1;
            end else if (status_write && acc_wdata[9]) begin
                bist_denied <= 1'b0;
            end
        end
    end

    // read data
    logic [31:0] small_data;
    logic [31:0] sram_data;

    always_comb begin
        small_data = '0;
        case (addr[3:0])
            4'h0: small_data = ID_VALUE;
            4'h1: small_data = {26'd0, control};
            4'h2: small_data = {12'd0, loop_ki, 4'd0, loop_kp, 3'd0, mu_shift};
            4'h3: small_data = {8'd0, ring_thr, ring_bins, 3'd0, window_k};
            4'h4: small_data = {20'd0, fade_shift, err_thr};
            4'h8: small_data = {19'd0, st_error_ok, st_b_faded, st_a_faded, bist_denied, st_clear_busy, bist_hold,
                                st_frozen, st_b_settled, st_a_settled, st_sum_settled, st_lock, st_released,
                                cadence_error};
            4'hA: small_data = {4'd0, gain_b, 4'd0, gain_a};
            4'hB: small_data = slot_valid;
            4'hC: small_data = {16'd0, error_mean};
            4'hD: small_data = {16'd0, windows};
            default: small_data = '0;
        endcase
    end

    always_comb begin
        if (hist_rd_req[0]) begin
            sram_data = hist_rd_data_a;
        end else if (hist_rd_req[1]) begin
            sram_data = hist_rd_data_b;
        end else if (hist_rd_req[2]) begin
            sram_data = hist_rd_data_s;
        end else begin
            sram_data = tb_rd_data;
        end
    end

    always_comb begin
        acc_done = 1'b0;
        acc_rdata = '0;
        if (execute && (write || !(tap_target || (sram_target && !bist_hold)))) begin
            acc_done = 1'b1;
            if (denied) begin
                acc_rdata = DENIED_VALUE;
            end else if (!write && small_region) begin
                acc_rdata = small_data;
            end
        end else if (tap_ready && acc_valid) begin
            acc_done = 1'b1;
            acc_rdata = tap_rd_data;
        end else if ((state == SRAM_WAIT) && sram_ack && acc_valid && !abandoned) begin
            acc_done = 1'b1;
            acc_rdata = sram_data;
        end else if (late_denied) begin
            acc_done = 1'b1;
            acc_rdata = DENIED_VALUE;
        end
    end

endmodule
