// Equivalence miter of acquisition and its copy with mutant 97
module mutant97_miter (
    input logic        clk,
    input logic        rst_n,
    input logic        scan_en,
    input logic        m_valid,
    input logic [15:0] m_index,
    input logic [23:0] rho,
    input logic [27:0] rho_a,
    input logic [27:0] rho_b,
    input logic [11:0] slice_err,
    input logic        z_valid,
    input logic [15:0] z_index,
    input logic        slot_start,
    input logic [15:0] slot_index,
    input logic        snap_hold_a,
    input logic        snap_hold_b,
    input logic [4:0]  cfg_k,
    input logic [7:0]  cfg_err_thr,
    input logic [3:0]  cfg_fade_shift,
    input logic        cfg_pause,
    input logic        cfg_snap_en,
    input logic        cfg_restore_en,
    input logic        cfg_snap_force,
    input logic        cfg_track_force,
    input logic        bist_hold,
    input logic        bist_end,
    input logic [2:0]  hist_ready,
    input logic [2:0]  mon_done,
    input logic [2:0]  mon_settled
);

    logic        hist_count_original;
    logic        hist_count_mutant;
    logic        hist_swap_original;
    logic        hist_swap_mutant;
    logic        hold_clear_original;
    logic        hold_clear_mutant;
    logic [11:0] bin_gain_a_original;
    logic [11:0] bin_gain_a_mutant;
    logic [11:0] bin_gain_b_original;
    logic [11:0] bin_gain_b_mutant;
    logic        lock_level_original;
    logic        lock_level_mutant;
    logic        track_run_original;
    logic        track_run_mutant;
    logic        restore_go_a_original;
    logic        restore_go_a_mutant;
    logic        restore_go_b_original;
    logic        restore_go_b_mutant;
    logic [3:0]  restore_slot_a_original;
    logic [3:0]  restore_slot_a_mutant;
    logic [3:0]  restore_slot_b_original;
    logic [3:0]  restore_slot_b_mutant;
    logic        snap_go_a_original;
    logic        snap_go_a_mutant;
    logic        snap_go_b_original;
    logic        snap_go_b_mutant;
    logic [3:0]  snap_slot_a_original;
    logic [3:0]  snap_slot_a_mutant;
    logic [3:0]  snap_slot_b_original;
    logic [3:0]  snap_slot_b_mutant;
    logic        released_original;
    logic        released_mutant;
    logic        locked_original;
    logic        locked_mutant;
    logic        sum_settled_original;
    logic        sum_settled_mutant;
    logic        a_settled_original;
    logic        a_settled_mutant;
    logic        b_settled_original;
    logic        b_settled_mutant;
    logic        a_faded_original;
    logic        a_faded_mutant;
    logic        b_faded_original;
    logic        b_faded_mutant;
    logic        error_ok_original;
    logic        error_ok_mutant;
    logic [11:0] gain_a_original;
    logic [11:0] gain_a_mutant;
    logic [11:0] gain_b_original;
    logic [11:0] gain_b_mutant;
    logic [31:0] slot_valid_original;
    logic [31:0] slot_valid_mutant;
    logic [15:0] error_mean_original;
    logic [15:0] error_mean_mutant;
    logic [15:0] windows_original;
    logic [15:0] windows_mutant;

    acquisition original (
        .*,
        .hist_count      (hist_count_original),
        .hist_swap       (hist_swap_original),
        .hold_clear      (hold_clear_original),
        .bin_gain_a      (bin_gain_a_original),
        .bin_gain_b      (bin_gain_b_original),
        .lock_level      (lock_level_original),
        .track_run       (track_run_original),
        .restore_go_a    (restore_go_a_original),
        .restore_go_b    (restore_go_b_original),
        .restore_slot_a  (restore_slot_a_original),
        .restore_slot_b  (restore_slot_b_original),
        .snap_go_a       (snap_go_a_original),
        .snap_go_b       (snap_go_b_original),
        .snap_slot_a     (snap_slot_a_original),
        .snap_slot_b     (snap_slot_b_original),
        .released        (released_original),
        .locked          (locked_original),
        .sum_settled     (sum_settled_original),
        .a_settled       (a_settled_original),
        .b_settled       (b_settled_original),
        .a_faded         (a_faded_original),
        .b_faded         (b_faded_original),
        .error_ok        (error_ok_original),
        .gain_a          (gain_a_original),
        .gain_b          (gain_b_original),
        .slot_valid      (slot_valid_original),
        .error_mean      (error_mean_original),
        .windows         (windows_original)
    );

    acquisition_mutant mutant (
        .*,
        .hist_count      (hist_count_mutant),
        .hist_swap       (hist_swap_mutant),
        .hold_clear      (hold_clear_mutant),
        .bin_gain_a      (bin_gain_a_mutant),
        .bin_gain_b      (bin_gain_b_mutant),
        .lock_level      (lock_level_mutant),
        .track_run       (track_run_mutant),
        .restore_go_a    (restore_go_a_mutant),
        .restore_go_b    (restore_go_b_mutant),
        .restore_slot_a  (restore_slot_a_mutant),
        .restore_slot_b  (restore_slot_b_mutant),
        .snap_go_a       (snap_go_a_mutant),
        .snap_go_b       (snap_go_b_mutant),
        .snap_slot_a     (snap_slot_a_mutant),
        .snap_slot_b     (snap_slot_b_mutant),
        .released        (released_mutant),
        .locked          (locked_mutant),
        .sum_settled     (sum_settled_mutant),
        .a_settled       (a_settled_mutant),
        .b_settled       (b_settled_mutant),
        .a_faded         (a_faded_mutant),
        .b_faded         (b_faded_mutant),
        .error_ok        (error_ok_mutant),
        .gain_a          (gain_a_mutant),
        .gain_b          (gain_b_mutant),
        .slot_valid      (slot_valid_mutant),
        .error_mean      (error_mean_mutant),
        .windows         (windows_mutant)
    );

    // Environment, from the specification's section on clocks, resets and modes and the interface's ports. A solver
    // step is one clk_dsp cycle, because the clock gates are folded into clock enables, and every input other than
    // the reset comes from a clk_dsp flop and is free in every cycle. scan_en is low, as in the func and mbist modes.
    // rst_n is asserted in any cycle and released at an edge through reset_sync (test_mode low), and both copies
    // start in reset. Nothing is assumed of the BIST hold sequence, the symbol cadence or the settings.
    logic first_cycle = 1'b1;

    always_ff @(posedge clk) begin
        first_cycle <= 1'b0;
    end

    always_comb begin
        assume (!scan_en);
        if (first_cycle) begin
            assume (!rst_n);
        end
    end

`ifdef FAILING_CASE
    // The failing case checks the outputs alone, and its search is narrowed to one scenario of the environment above,
    // because a search over every input does not reach a port within ten minutes. There is no hold or reset, a symbol
    // comes every cycle, a window is two symbols, every histogram is ready up to the first swap and never after it,
    // so that the sequence after that swap runs to its end, and every monitor is done. The gain from that swap then
    // reaches bin_gain_a in cycle 129, after the lead-in, the window and the four jobs, and only that cycle is checked.
    logic [7:0] cycle = 8'd0;

    always_ff @(posedge clk) begin
        if (cycle != 8'hFF) begin
            cycle <= cycle + 8'd1;
        end
    end

    always_comb begin
        if (!first_cycle) begin
            assume (rst_n);
            assume (!bist_hold);
            assume (m_valid);
            assume (cfg_k == 5'd1);
            assume (mon_done == 3'b111);
            assume (hist_ready == ((cycle <= 8'd67) ? 3'b111 : 3'b000));
        end
    end
`endif

    // outputs equal in every cycle
    always_comb begin
        equal_hist_count: assert (hist_count_original == hist_count_mutant);
        equal_hist_swap: assert (hist_swap_original == hist_swap_mutant);
        equal_hold_clear: assert (hold_clear_original == hold_clear_mutant);
        equal_bin_gain_a: assert (bin_gain_a_original == bin_gain_a_mutant);
        equal_bin_gain_b: assert (bin_gain_b_original == bin_gain_b_mutant);
        equal_lock_level: assert (lock_level_original == lock_level_mutant);
        equal_track_run: assert (track_run_original == track_run_mutant);
        equal_restore_go_a: assert (restore_go_a_original == restore_go_a_mutant);
        equal_restore_go_b: assert (restore_go_b_original == restore_go_b_mutant);
        equal_restore_slot_a: assert (restore_slot_a_original == restore_slot_a_mutant);
        equal_restore_slot_b: assert (restore_slot_b_original == restore_slot_b_mutant);
        equal_snap_go_a: assert (snap_go_a_original == snap_go_a_mutant);
        equal_snap_go_b: assert (snap_go_b_original == snap_go_b_mutant);
        equal_snap_slot_a: assert (snap_slot_a_original == snap_slot_a_mutant);
        equal_snap_slot_b: assert (snap_slot_b_original == snap_slot_b_mutant);
        equal_released: assert (released_original == released_mutant);
        equal_locked: assert (locked_original == locked_mutant);
        equal_sum_settled: assert (sum_settled_original == sum_settled_mutant);
        equal_a_settled: assert (a_settled_original == a_settled_mutant);
        equal_b_settled: assert (b_settled_original == b_settled_mutant);
        equal_a_faded: assert (a_faded_original == a_faded_mutant);
        equal_b_faded: assert (b_faded_original == b_faded_mutant);
        equal_error_ok: assert (error_ok_original == error_ok_mutant);
        equal_gain_a: assert (gain_a_original == gain_a_mutant);
        equal_gain_b: assert (gain_b_original == gain_b_mutant);
        equal_slot_valid: assert (slot_valid_original == slot_valid_mutant);
        equal_error_mean: assert (error_mean_original == error_mean_mutant);
        equal_windows: assert (windows_original == windows_mutant);
    end

`ifndef FAILING_CASE
    // Induction needs the registers of both copies equal, except the ones that the mutant can make differ. The
    // mutant's judged_a differs only after a hold and before the next swap, and previous_a only while have_previous
    // is low. A fade test of branch a with have_previous low can then leave the subtractor's remainder, quotient and
    // low half different, but these are read only in the steps of a job, and the fade result is replaced by job 1 of
    // the next sequence with have_previous high, which always ends before seq_done rises.
    localparam logic [1:0] SEQ_IDLE = 2'd0;
    localparam logic [1:0] SEQ_LOW = 2'd2;
    localparam logic [1:0] SEQ_HIGH = 2'd3;

    logic original_running;
    logic original_stepping;
    logic original_testing;
    logic original_fade_due;
    logic original_stale_fade;

    assign original_running = original.seq_state != SEQ_IDLE;
    assign original_stepping = (original.seq_state == SEQ_LOW) || (original.seq_state == SEQ_HIGH);
    assign original_testing = original.seq_state == SEQ_HIGH;
    assign original_fade_due = original_running && (original.job <= 2'd1);
    assign original_stale_fade = !original.have_previous && (original.job == 2'd1);

    always_comb begin
        assert (original.phase == mutant.phase);
        assert (original.lead_count == mutant.lead_count);
        assert (original.window_count == mutant.window_count);
        assert (original.window_k == mutant.window_k);
        assert (original.metric_count == mutant.metric_count);
        assert (original.metric_open == mutant.metric_open);
        assert (original.metric_rho == mutant.metric_rho);
        assert (original.metric_rho_a == mutant.metric_rho_a);
        assert (original.metric_rho_b == mutant.metric_rho_b);
        assert (original.metric_err == mutant.metric_err);
        assert (original.sum_s == mutant.sum_s);
        assert (original.sum_a == mutant.sum_a);
        assert (original.sum_b == mutant.sum_b);
        assert (original.sum_e == mutant.sum_e);
        assert (original.judged_s == mutant.judged_s);
        assert (original.judged_b == mutant.judged_b);
        assert (original.judged_e == mutant.judged_e);
        assert (original.previous_b == mutant.previous_b);
        assert (original.judged_k == mutant.judged_k);
        assert (original.target == mutant.target);
        assert (original.have_judged == mutant.have_judged);
        assert (original.have_previous == mutant.have_previous);
        assert (original.seq_state == mutant.seq_state);
        assert (original.job == mutant.job);
        assert (original.step == mutant.step);
        assert (original.subtrahend == mutant.subtrahend);
        assert (original.seq_done == mutant.seq_done);
        assert (original.gain_next_a == mutant.gain_next_a);
        assert (original.gain_next_b == mutant.gain_next_b);
        assert (original.fade_b == mutant.fade_b);
        assert (original.monitor_seen == mutant.monitor_seen);
        assert (original.monitor_result == mutant.monitor_result);
        assert (original.verdict_wait == mutant.verdict_wait);
        assert (original.next_released == mutant.next_released);
        assert (original.next_locked == mutant.next_locked);
        assert (original.next_sum_settled == mutant.next_sum_settled);
        assert (original.next_a_settled == mutant.next_a_settled);
        assert (original.next_b_settled == mutant.next_b_settled);
        assert (original.next_a_faded == mutant.next_a_faded);
        assert (original.next_b_faded == mutant.next_b_faded);
        assert (original.next_error_ok == mutant.next_error_ok);
        assert (original.next_error_mean == mutant.next_error_mean);
        assert (original.pending_symbol == mutant.pending_symbol);
        assert (original.pending_gain == mutant.pending_gain);
        assert (original.pending_restore_a == mutant.pending_restore_a);
        assert (original.pending_restore_b == mutant.pending_restore_b);
        assert (original.pending_snap_a == mutant.pending_snap_a);
        assert (original.pending_snap_b == mutant.pending_snap_b);
        assert (original.slot_pointer_a == mutant.slot_pointer_a);
        assert (original.slot_pointer_b == mutant.slot_pointer_b);
        assert (original.slot_valid_a == mutant.slot_valid_a);
        assert (original.slot_valid_b == mutant.slot_valid_b);
        assert (!original_running || original.have_judged);
        assert (!original.seq_done || !original_running);
        assert (!original.have_judged || original.judged_a == mutant.judged_a);
        assert (!original.have_previous || original.previous_a == mutant.previous_a);
        assert (original_stale_fade || !original_stepping || original.remainder == mutant.remainder);
        assert (original_stale_fade || !original_stepping || original.quotient == mutant.quotient);
        assert (original_stale_fade || !original_testing || original.low_half == mutant.low_half);
        assert (original_stale_fade || !original_testing || original.low_carry == mutant.low_carry);
        assert (!original.have_previous || original_fade_due || original.fade_a == mutant.fade_a);
    end
`endif

endmodule
