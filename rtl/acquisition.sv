// Acquisition control. It counts metric-bus symbols into windows of 2^k after a lead-in of 64, swaps the three
// histograms together and sums rho, rho_a, rho_b and the slicer error over each window. After a swap a shared
// two-cycle subtractor divides for both gains and compares for fades, and once the three ring monitors have reported
// the verdict is held until symbol E_w + V. Each result then takes effect on its own bus: lock and tracker release on
// the symbol bus, gains on the metric bus, restore and snapshot commands on the slot bus.
module acquisition (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        m_valid,
    input  logic [15:0] m_index,
    input  logic [23:0] rho,
    input  logic [27:0] rho_a,
    input  logic [27:0] rho_b,
    input  logic [11:0] slice_err,

    input  logic        z_valid,
    input  logic [15:0] z_index,

    input  logic        slot_start,
    input  logic [15:0] slot_index,
    input  logic        snap_hold_a,
    input  logic        snap_hold_b,

    input  logic [4:0]  cfg_k,
    input  logic [7:0]  cfg_err_thr,
    input  logic [3:0]  cfg_fade_shift,
    input  logic        cfg_pause,
    input  logic        cfg_snap_en,
    input  logic        cfg_restore_en,
    input  logic        cfg_snap_force,
    input  logic        cfg_track_force,

    input  logic        bist_hold,
    input  logic        bist_end,

    input  logic [2:0]  hist_ready,
    output logic        hist_count,
    output logic        hist_swap,
    output logic        hold_clear,
    output logic [11:0] bin_gain_a,
    output logic [11:0] bin_gain_b,
    input  logic [2:0]  mon_done,
    input  logic [2:0]  mon_settled,

    output logic        lock_level,
    output logic        track_run,
    output logic        restore_go_a,
    output logic        restore_go_b,
    output logic [3:0]  restore_slot_a,
    output logic [3:0]  restore_slot_b,
    output logic        snap_go_a,
    output logic        snap_go_b,
    output logic [3:0]  snap_slot_a,
    output logic [3:0]  snap_slot_b,

    output logic        released,
    output logic        locked,
    output logic        sum_settled,
    output logic        a_settled,
    output logic        b_settled,
    output logic        a_faded,
    output logic        b_faded,
    output logic        error_ok,
    output logic [11:0] gain_a,
    output logic [11:0] gain_b,
    output logic [31:0] slot_valid,
    output logic [15:0] error_mean,
    output logic [15:0] windows
);

    localparam int LEAD_IN = 64;
    localparam logic [15:0] VERDICT_DELAY = 16'd64;
    localparam logic [11:0] GAIN_RESET = 12'd1024;

    typedef enum logic [1:0] {
        HOLD,
        LEAD,
        RUN
    } phase_t;

    typedef enum logic [1:0] {
        SEQ_IDLE,
        SEQ_LOAD,
        SEQ_LOW,
        SEQ_HIGH
    } seq_state_t;

    // symbol index x has reached y when x - y, modulo 2^16, is in the lower half
    function automatic logic reached(input logic [15:0] x, input logic [15:0] y);
        return 16'(x - y) < 16'h8000;
    endfunction

    // window counting
    phase_t      phase;
    logic [6:0]  lead_count;
    logic [16:0] window_count;
    logic [4:0]  window_k;
    logic        window_full;
    logic        all_ready;
    logic        window_open;
    logic        symbol_live;

    assign symbol_live = m_valid && !bist_hold;
    assign all_ready = &hist_ready;
    assign window_full = (window_count == (17'd1 << window_k));
    assign window_open = symbol_live && all_ready
                         && (((phase == LEAD) && (lead_count == LEAD_IN[6:0])) || ((phase == RUN) && window_full));
    assign hist_swap = symbol_live && (phase == RUN) && window_full && all_ready;
    assign hist_count = window_open || (symbol_live && (phase == RUN) && !window_full);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= LEAD;
            lead_count <= '0;
        end else if (bist_hold) begin
            phase <= HOLD;
            lead_count <= '0;
        end else if (bist_end) begin
            phase <= LEAD;
        end else if (symbol_live && (phase == LEAD)) begin
            if (lead_count != LEAD_IN[6:0]) begin
                lead_count <= lead_count + 7'd1;
            end else if (all_ready) begin
                phase <= RUN;
            end
        end
    end

    logic window_clk;

    // every gate is open during reset, so that each gated flop sees a clock edge while its reset is low
    clock_gate u_gate_window (
        .clk     (clk),
        .enable  (hist_count || bist_hold || !rst_n),
        .scan_en (scan_en),
        .gclk    (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_count <= '0;
            window_k <= 5'd10;
        end else if (bist_hold) begin
            window_count <= '0;
            window_k <= 5'd10;
        end else if (window_open) begin
            window_count <= 17'd1;
            window_k <= cfg_k;
        end else begin
            window_count <= window_count + 17'd1;
        end
    end

    // window sums, one cycle after the metric bus
    logic        metric_count;
    logic        metric_open;
    logic [23:0] metric_rho;
    logic [27:0] metric_rho_a;
    logic [27:0] metric_rho_b;
    logic [11:0] metric_err;
    logic [39:0] sum_s;
    logic [43:0] sum_a;
    logic [43:0] sum_b;
    logic [27:0] sum_e;
    logic        metric_clk;
    logic        sum_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_count <= 1'b0;
            metric_open <= 1'b0;
        end else begin
            metric_count <= hist_count;
            metric_open <= window_open;
        end
    end

    clock_gate u_gate_metric (
        .clk     (clk),
        .enable  (hist_count || !rst_n),
        .scan_en (scan_en),
        .gclk    (metric_clk)
    );

    always_ff @(posedge metric_clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_rho <= '0;
            metric_rho_a <= '0;
            metric_rho_b <= '0;
            metric_err <= '0;
        end else begin
            metric_rho <= rho;
            metric_rho_a <= rho_a;
            metric_rho_b <= rho_b;
            metric_err <= slice_err;
        end
    end

    clock_gate u_gate_sum (
        .clk     (clk),
        .enable  (metric_count || !rst_n),
        .scan_en (scan_en),
        .gclk    (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_s <= '0;
            sum_a <= '0;
            sum_b <= '0;
            sum_e <= '0;
        end else if (metric_open) begin
            sum_s <= {16'd0, metric_rho};
            sum_a <= {16'd0, metric_rho_a};
            sum_b <= {16'd0, metric_rho_b};
            sum_e <= {16'd0, metric_err};
        end else begin
            sum_s <= sum_s + {16'd0, metric_rho};
            sum_a <= sum_a + {16'd0, metric_rho_a};
            sum_b <= sum_b + {16'd0, metric_rho_b};
            sum_e <= sum_e + {16'd0, metric_err};
        end
    end

    // judged window, latched at the swap
    logic [39:0] judged_s;
    logic [43:0] judged_a;
    logic [43:0] judged_b;
    logic [27:0] judged_e;
    logic [43:0] previous_a;
    logic [43:0] previous_b;
    logic [4:0]  judged_k;
    logic [15:0] target;
    logic        have_judged;
    logic        have_previous;
    logic        judged_clk;

    clock_gate u_gate_judged (
        .clk     (clk),
        .enable  (hist_swap || bist_hold || !rst_n),
        .scan_en (scan_en),
        .gclk    (judged_clk)
    );

    always_ff @(posedge judged_clk or negedge rst_n) begin
        if (!rst_n) begin
            judged_s <= '0;
            judged_a <= '0;
            judged_b <= '0;
            judged_e <= '0;
            previous_a <= '0;
            previous_b <= '0;
            judged_k <= 5'd10;
            target <= '0;
            have_judged <= 1'b0;
            have_previous <= 1'b0;
        end else if (bist_hold) begin
            have_judged <= 1'b0;
            have_previous <= 1'b0;
        end else begin
            judged_s <= sum_s;
            judged_a <= sum_a;
            judged_b <= sum_b;
            judged_e <= sum_e;
            previous_a <= judged_a;
            previous_b <= judged_b;
            judged_k <= window_k;
            target <= m_index + VERDICT_DELAY;
            have_judged <= 1'b1;
            have_previous <= have_judged;
        end
    end

    // pause latched at the swap
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_clear <= 1'b0;
        end else if (bist_hold || !cfg_pause) begin
            hold_clear <= 1'b0;
        end else if (hist_swap) begin
            hold_clear <= 1'b1;
        end
    end

    // gain divides and fade compares on one subtractor: jobs 0 and 2 divide for branch a and b, 1 and 3 compare
    seq_state_t  seq_state;
    logic [1:0]  job;
    logic [3:0]  step;
    logic [59:0] remainder;
    logic [59:0] subtrahend;
    logic [29:0] low_half;
    logic        low_carry;
    logic [11:0] quotient;
    logic [12:0] quotient_next;
    logic [30:0] high_result;
    logic        job_divide;
    logic        job_branch_b;
    logic [43:0] job_sum;
    logic [43:0] job_previous;
    logic [3:0]  job_shift;
    logic        seq_done;
    logic [11:0] gain_next_a;
    logic [11:0] gain_next_b;
    logic        fade_a;
    logic        fade_b;
    logic        seq_clk;

    assign job_divide = !job[0];
    assign job_branch_b = job[1];
    assign job_sum = job_branch_b ? judged_b : judged_a;
    assign job_previous = job_branch_b ? previous_b : previous_a;
    assign job_shift = job_divide ? 4'd12 : cfg_fade_shift;
    assign high_result = {1'b0, remainder[59:30]} + {1'b0, ~subtrahend[59:30]} + {30'd0, low_carry};
    assign quotient_next = {quotient, high_result[30]};

    clock_gate u_gate_seq (
        .clk     (clk),
        .enable  ((seq_state != SEQ_IDLE) || hist_swap || bist_hold || !rst_n),
        .scan_en (scan_en),
        .gclk    (seq_clk)
    );

    always_ff @(posedge seq_clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_state <= SEQ_IDLE;
            job <= '0;
            step <= '0;
            remainder <= '0;
            subtrahend <= '0;
            low_half <= '0;
            low_carry <= 1'b0;
            quotient <= '0;
            seq_done <= 1'b0;
            gain_next_a <= GAIN_RESET;
            gain_next_b <= GAIN_RESET;
            fade_a <= 1'b0;
            fade_b <= 1'b0;
        end else if (bist_hold) begin
            seq_state <= SEQ_IDLE;
            seq_done <= 1'b0;
        end else if (hist_swap) begin
            seq_state <= SEQ_LOAD;
            job <= '0;
            seq_done <= 1'b0;
        end else begin
            case (seq_state)
                SEQ_LOAD: begin
                    if (job_divide) begin
                        remainder <= {12'd0, judged_s, 8'd0};
                        step <= 4'd12;
                    end else begin
                        remainder <= {16'd0, job_previous};
                        step <= 4'd0;
                    end
                    subtrahend <= {16'd0, job_sum} << job_shift;
                    quotient <= '0;
                    seq_state <= SEQ_LOW;
                end
                SEQ_LOW: begin
                    // a divide step tests remainder >= subtrahend, a fade test previous > shifted sum
                    {low_carry, low_half} <= {1'b0, remainder[29:0]} + {1'b0, ~subtrahend[29:0]} + {30'd0, job_divide};
                    seq_state <= SEQ_HIGH;
                end
                SEQ_HIGH: begin
                    if (job_divide && high_result[30]) begin
                        remainder <= {high_result[29:0], low_half};
                    end
                    quotient <= quotient_next[11:0];
                    subtrahend <= {1'b0, subtrahend[59:1]};
                    step <= step - 4'd1;
                    if (step != 4'd0) begin
                        seq_state <= SEQ_LOW;
                    end else begin
                        case (job)
                            2'd0: gain_next_a <= quotient_next[12] ? 12'd4095 : quotient_next[11:0];
                            2'd1: fade_a <= high_result[30];
                            2'd2: gain_next_b <= quotient_next[12] ? 12'd4095 : quotient_next[11:0];
                            default: fade_b <= high_result[30];
                        endcase
                        job <= job + 2'd1;
                        if (job == 2'd3) begin
                            seq_state <= SEQ_IDLE;
                            seq_done <= 1'b1;
                        end else begin
                            seq_state <= SEQ_LOAD;
                        end
                    end
                end
                default: begin
                    seq_state <= SEQ_IDLE;
                end
            endcase
        end
    end

    // monitor reports
    logic [2:0] monitor_seen;
    logic [2:0] monitor_result;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            monitor_seen <= '0;
            monitor_result <= '0;
        end else if (bist_hold || hist_swap) begin
            monitor_seen <= '0;
        end else begin
            for (int h = 0; h < 3; h++) begin
                if (mon_done[h]) begin
                    monitor_seen[h] <= 1'b1;
                    monitor_result[h] <= mon_settled[h];
                end
            end
        end
    end

    // verdict
    logic        verdict_wait;
    logic        decide;
    logic [27:0] mean_shifted;
    logic [15:0] mean_now;
    logic        error_ok_now;
    logic        release_now;
    logic        faded_now_a;
    logic        faded_now_b;

    assign decide = verdict_wait && seq_done && (&monitor_seen);
    assign mean_shifted = judged_e >> judged_k;
    assign mean_now = (mean_shifted[27:16] != '0) ? 16'hFFFF : mean_shifted[15:0];
    assign error_ok_now = (mean_now < {8'd0, cfg_err_thr});
    assign release_now = released || monitor_result[2];
    assign faded_now_a = have_previous && fade_a;
    assign faded_now_b = have_previous && fade_b;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            verdict_wait <= 1'b0;
        end else if (bist_hold) begin
            verdict_wait <= 1'b0;
        end else if (hist_swap) begin
            verdict_wait <= 1'b1;
        end else if (decide) begin
            verdict_wait <= 1'b0;
        end
    end

    // decided results, waiting for symbol E_w + V
    logic        next_released;
    logic        next_locked;
    logic        next_sum_settled;
    logic        next_a_settled;
    logic        next_b_settled;
    logic        next_a_faded;
    logic        next_b_faded;
    logic        next_error_ok;
    logic [15:0] next_error_mean;
    logic        next_clk;

    clock_gate u_gate_next (
        .clk     (clk),
        .enable  (decide || !rst_n),
        .scan_en (scan_en),
        .gclk    (next_clk)
    );

    always_ff @(posedge next_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_released <= 1'b0;
            next_locked <= 1'b0;
            next_sum_settled <= 1'b0;
            next_a_settled <= 1'b0;
            next_b_settled <= 1'b0;
            next_a_faded <= 1'b0;
            next_b_faded <= 1'b0;
            next_error_ok <= 1'b0;
            next_error_mean <= '0;
        end else begin
            next_released <= release_now;
            next_locked <= release_now && monitor_result[2] && error_ok_now;
            next_sum_settled <= monitor_result[2];
            next_a_settled <= monitor_result[0];
            next_b_settled <= monitor_result[1];
            next_a_faded <= faded_now_a;
            next_b_faded <= faded_now_b;
            next_error_ok <= error_ok_now;
            next_error_mean <= mean_now;
        end
    end

    // pending actions per bus
    logic pending_symbol;
    logic pending_gain;
    logic pending_restore_a;
    logic pending_restore_b;
    logic pending_snap_a;
    logic pending_snap_b;
    logic apply_symbol;
    logic apply_gain;
    logic restore_due;
    logic snap_due;
    logic restore_fire_a;
    logic restore_fire_b;
    logic snap_fire_a;
    logic snap_fire_b;

    assign apply_symbol = z_valid && pending_symbol && reached(z_index, target);
    assign apply_gain = m_valid && pending_gain && reached(m_index, target);
    assign restore_due = slot_start && reached(slot_index, target - 16'd1);
    assign snap_due = slot_start && reached(slot_index, target);
    assign restore_fire_a = restore_due && pending_restore_a;
    assign restore_fire_b = restore_due && pending_restore_b;
    assign snap_fire_a = snap_due && pending_snap_a && !snap_hold_a;
    assign snap_fire_b = snap_due && pending_snap_b && !snap_hold_b;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_symbol <= 1'b0;
            pending_gain <= 1'b0;
            pending_restore_a <= 1'b0;
            pending_restore_b <= 1'b0;
            pending_snap_a <= 1'b0;
            pending_snap_b <= 1'b0;
        end else if (bist_hold) begin
            pending_symbol <= 1'b0;
            pending_gain <= 1'b0;
            pending_restore_a <= 1'b0;
            pending_restore_b <= 1'b0;
            pending_snap_a <= 1'b0;
            pending_snap_b <= 1'b0;
        end else if (decide) begin
            pending_symbol <= 1'b1;
            pending_gain <= 1'b1;
            pending_restore_a <= faded_now_a && cfg_restore_en;
            pending_restore_b <= faded_now_b && cfg_restore_en;
            pending_snap_a <= cfg_snap_en && monitor_result[2] && !faded_now_a;
            pending_snap_b <= cfg_snap_en && monitor_result[2] && !faded_now_b;
        end else begin
            if (apply_symbol) begin
                pending_symbol <= 1'b0;
            end
            if (apply_gain) begin
                pending_gain <= 1'b0;
            end
            if (restore_fire_a) begin
                pending_restore_a <= 1'b0;
            end
            if (restore_fire_b) begin
                pending_restore_b <= 1'b0;
            end
            if (snap_fire_a) begin
                pending_snap_a <= 1'b0;
            end
            if (snap_fire_b) begin
                pending_snap_b <= 1'b0;
            end
        end
    end

    // symbol bus: lock and release
    logic status_clk;

    assign lock_level = apply_symbol ? next_locked : locked;
    assign track_run = (apply_symbol ? next_released : released) || cfg_track_force;

    clock_gate u_gate_status (
        .clk     (clk),
        .enable  (apply_symbol || bist_hold || !rst_n),
        .scan_en (scan_en),
        .gclk    (status_clk)
    );

    always_ff @(posedge status_clk or negedge rst_n) begin
        if (!rst_n) begin
            released <= 1'b0;
            locked <= 1'b0;
            sum_settled <= 1'b0;
            a_settled <= 1'b0;
            b_settled <= 1'b0;
            a_faded <= 1'b0;
            b_faded <= 1'b0;
            error_ok <= 1'b0;
            error_mean <= '0;
            windows <= '0;
        end else if (bist_hold) begin
            released <= 1'b0;
            locked <= 1'b0;
            sum_settled <= 1'b0;
            a_settled <= 1'b0;
            b_settled <= 1'b0;
            a_faded <= 1'b0;
            b_faded <= 1'b0;
            error_ok <= 1'b0;
            error_mean <= '0;
            windows <= '0;
        end else begin
            released <= next_released;
            locked <= next_locked;
            sum_settled <= next_sum_settled;
            a_settled <= next_a_settled;
            b_settled <= next_b_settled;
            a_faded <= next_a_faded;
            b_faded <= next_b_faded;
            error_ok <= next_error_ok;
            error_mean <= next_error_mean;
            if (windows != 16'hFFFF) begin
                windows <= windows + 16'd1;
            end
        end
    end

    // metric bus: gains
    logic gain_clk;

    assign bin_gain_a = apply_gain ? gain_next_a : gain_a;
    assign bin_gain_b = apply_gain ? gain_next_b : gain_b;

    clock_gate u_gate_gain (
        .clk     (clk),
        .enable  (apply_gain || bist_hold || !rst_n),
        .scan_en (scan_en),
        .gclk    (gain_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_a <= GAIN_RESET;
            gain_b <= GAIN_RESET;
        end else if (bist_hold) begin
            gain_a <= GAIN_RESET;
            gain_b <= GAIN_RESET;
        end else begin
            gain_a <= gain_next_a;
            gain_b <= gain_next_b;
        end
    end

    // slot bus: restores and snapshots
    logic [3:0]  slot_pointer_a;
    logic [3:0]  slot_pointer_b;
    logic [15:0] slot_valid_a;
    logic [15:0] slot_valid_b;
    logic        slot_clk_a;
    logic        slot_clk_b;
    logic        snap_force_a;
    logic        snap_force_b;

    assign restore_slot_a = slot_pointer_a - 4'd1;
    assign restore_slot_b = slot_pointer_b - 4'd1;
    assign restore_go_a = restore_fire_a && slot_valid_a[restore_slot_a] && !bist_hold;
    assign restore_go_b = restore_fire_b && slot_valid_b[restore_slot_b] && !bist_hold;

    // a branch with a tap-bank register read waiting takes no snapshot at this slot start, so that the read goes
    // first and every slot marked valid is written; a verdict snapshot then waits for the next slot start
    assign snap_force_a = slot_start && cfg_snap_force && !snap_hold_a;
    assign snap_force_b = slot_start && cfg_snap_force && !snap_hold_b;
    assign snap_go_a = (snap_fire_a || snap_force_a) && !restore_go_a && !bist_hold;
    assign snap_go_b = (snap_fire_b || snap_force_b) && !restore_go_b && !bist_hold;

    assign snap_slot_a = slot_pointer_a;
    assign snap_slot_b = slot_pointer_b;
    assign slot_valid = {slot_valid_b, slot_valid_a};

    clock_gate u_gate_slot_a (
        .clk     (clk),
        .enable  (snap_go_a || bist_hold || !rst_n),
        .scan_en (scan_en),
        .gclk    (slot_clk_a)
    );

    clock_gate u_gate_slot_b (
        .clk     (clk),
        .enable  (snap_go_b || bist_hold || !rst_n),
        .scan_en (scan_en),
        .gclk    (slot_clk_b)
    );

    always_ff @(posedge slot_clk_a or negedge rst_n) begin
        if (!rst_n) begin
            slot_pointer_a <= '0;
            slot_valid_a <= '0;
        end else if (bist_hold) begin
            slot_pointer_a <= '0;
            slot_valid_a <= '0;
        end else begin
            slot_pointer_a <= slot_pointer_a + 4'd1;
            slot_valid_a[slot_pointer_a] <= 1'b1;
        end
    end

    always_ff @(posedge slot_clk_b or negedge rst_n) begin
        if (!rst_n) begin
            slot_pointer_b <= '0;
            slot_valid_b <= '0;
        end else if (bist_hold) begin
            slot_pointer_b <= '0;
            slot_valid_b <= '0;
        end else begin
            slot_pointer_b <= slot_pointer_b + 4'd1;
            slot_valid_b[slot_pointer_b] <= 1'b1;
        end
    end

endmodule
