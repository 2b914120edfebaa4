// Top level of the diversity equalizer. Each branch runs west to east through its input register, delay line,
// LANES FIR lanes with their tap registers, update lane and tap-bank controllers, and its rotator and phase
// tracker. The combiner, slicer and radius error close the loop at the east end, and acquisition, the histograms
// and ring monitors decide release, lock, gains, snapshots and restores. The register bridge, register bank, TAP
// and BIST controller sit under the north SRAM row.
module diveq #(
    parameter int LANES = 2
) (
    input  logic [9:0]  smp_a_i,
    input  logic [9:0]  smp_a_q,
    input  logic [9:0]  smp_b_i,
    input  logic [9:0]  smp_b_q,
    input  logic        smp_valid,
    output logic [11:0] sym_i,
    output logic [11:0] sym_q,
    output logic        sym_valid,
    output logic        sym_lock,

    input  logic        clk_reg,
    input  logic        rst_reg_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  logic        tck,
    input  logic        rst_tap_n,
    input  logic        tap_tms,
    input  logic        tap_tdi,
    output logic        tap_tdo,
    output logic        tap_tdo_en,

    input  logic        clk_dsp,
    input  logic        rst_dsp_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int C = 24 / LANES;
    localparam int ACC_W = 27 + $clog2(C);
    localparam int UPDATE_DELAY = (LANES == 2) ? 3 : 4;
    localparam int DEPTH = 24 + 2 * UPDATE_DELAY;
    localparam int WINDOW = 26;
    localparam int WINDOW_START = 2 * UPDATE_DELAY - 2;
    localparam int TAP_BANKS = 2 * LANES;
    localparam int BANKS = 10 + 2 * (LANES - 2);

    // register-map number of the tap bank of each lane: the lanes of branch a, then those of branch b
    function automatic int bank_a(input int lane);
        return lane;
    endfunction

    function automatic int bank_b(input int lane);
        return LANES + lane;
    endfunction

    // scan chains are stitched by the flow
    assign scan_out = '0;

    // resets
    logic dsp_rst_n;
    logic reg_rst_n;
    logic tap_rst_n;

    reset_sync u_reset_dsp (
        .clk       (clk_dsp),
        .rst_n_in  (rst_dsp_n),
        .test_mode (test_mode),
        .rst_n_out (dsp_rst_n)
    );

    reset_sync u_reset_reg (
        .clk       (clk_reg),
        .rst_n_in  (rst_reg_n),
        .test_mode (test_mode),
        .rst_n_out (reg_rst_n)
    );

    reset_sync u_reset_tap (
        .clk       (tck),
        .rst_n_in  (rst_tap_n),
        .test_mode (test_mode),
        .rst_n_out (tap_rst_n)
    );

    // configuration and status
    logic        cfg_adapt_en;
    logic        cfg_track_force;
    logic        cfg_snap_force;
    logic        cfg_pause;
    logic        cfg_snap_en;
    logic        cfg_restore_en;
    logic [4:0]  cfg_mu_shift;
    logic [3:0]  cfg_kp;
    logic [3:0]  cfg_ki;
    logic [4:0]  cfg_k;
    logic [7:0]  cfg_ring_bins;
    logic [7:0]  cfg_ring_thr;
    logic [7:0]  cfg_err_thr;
    logic [3:0]  cfg_fade_shift;
    logic        bist_end;

    // bist_hold copies by region: the acquisition, each branch's lanes, then each histogram with its ring monitor.
    // The register bank sits beside histogram a and takes its copy.
    localparam int HOLD_ACQUISITION = 0;
    localparam int HOLD_BRANCH_A = 1;
    localparam int HOLD_BRANCH_B = 2;
    localparam int HOLD_HISTOGRAM = 3;
    localparam int HOLD_COPIES = 6;

    logic [HOLD_COPIES-1:0] bist_hold;

    // sample input and slot sequencer; the lane copies are numbered a0 to a(LANES-1), then the b lanes
    logic [19:0]          sample_a;
    logic [19:0]          sample_b;
    logic [15:0]          slot_index;
    logic [1:0]           slot_lane;
    logic [1:0]           update_shift;
    logic [2*LANES-1:0]   lane_slot_start;
    logic [2*LANES-1:0]   lane_slot_read;
    logic [2*LANES*4-1:0] lane_slot_cycle;
    logic [2*LANES*4-1:0] lane_slot_cycle_q;
    logic [2*LANES-1:0]   lane_fir_shift;
    logic [1:0]           update_slot_start;
    logic [1:0]           update_error_pulse;
    logic                 acquisition_slot_start;
    logic                 sym_done;
    logic [15:0]          sym_index;
    logic                 cadence_error_pulse;

    sample_input #(
        .LANES (LANES)
    ) u_sample_input (
        .clk                    (clk_dsp),
        .rst_n                  (dsp_rst_n),
        .scan_en                (scan_en),
        .smp_a_i                (smp_a_i),
        .smp_a_q                (smp_a_q),
        .smp_b_i                (smp_b_i),
        .smp_b_q                (smp_b_q),
        .smp_valid              (smp_valid),
        .sample_a               (sample_a),
        .sample_b               (sample_b),
        .slot_index             (slot_index),
        .slot_lane              (slot_lane),
        .update_shift           (update_shift),
        .lane_slot_start        (lane_slot_start),
        .lane_slot_read         (lane_slot_read),
        .lane_slot_cycle        (lane_slot_cycle),
        .lane_slot_cycle_q      (lane_slot_cycle_q),
        .lane_fir_shift         (lane_fir_shift),
        .update_slot_start      (update_slot_start),
        .update_error_pulse     (update_error_pulse),
        .acquisition_slot_start (acquisition_slot_start),
        .sym_done               (sym_done),
        .sym_index              (sym_index),
        .cadence_error_pulse    (cadence_error_pulse)
    );

    // delay lines
    logic [DEPTH*20-1:0] line_a;
    logic [DEPTH*20-1:0] line_b;

    delay_line #(
        .LANES (LANES)
    ) u_delay_a (
        .clk       (clk_dsp),
        .rst_n     (dsp_rst_n),
        .scan_en   (scan_en),
        .smp_valid (smp_valid),
        .newest    (sample_a),
        .line      (line_a)
    );

    delay_line #(
        .LANES (LANES)
    ) u_delay_b (
        .clk       (clk_dsp),
        .rst_n     (dsp_rst_n),
        .scan_en   (scan_en),
        .smp_valid (smp_valid),
        .newest    (sample_b),
        .line      (line_b)
    );

    // acquisition commands
    logic        lock_level;
    logic        track_run;
    logic        restore_go_a;
    logic        restore_go_b;
    logic [3:0]  restore_slot_a;
    logic [3:0]  restore_slot_b;
    logic        snap_go_a;
    logic        snap_go_b;
    logic [3:0]  snap_slot_a;
    logic [3:0]  snap_slot_b;

    // register reads of taps and tap banks
    logic                 tap_rd_branch;
    logic [4:0]           tap_rd_index;
    logic [31:0]          tap_rd_data_a;
    logic [31:0]          tap_rd_data_b;
    logic [TAP_BANKS-1:0] tb_rd_req;
    logic [7:0]           tb_rd_addr;
    logic [TAP_BANKS-1:0] tb_rd_ack;
    logic [31:0]          tb_rd_data_bank [TAP_BANKS];
    logic [31:0]          tb_rd_data;

    always_comb begin
        tb_rd_data = '0;
        for (int t = 0; t < TAP_BANKS; t++) begin
            tb_rd_data = tb_rd_data | tb_rd_data_bank[t];
        end
    end

    // tap-bank functional ports, by register-map bank number
    logic        tb_men [TAP_BANKS];
    logic        tb_wen [TAP_BANKS];
    logic        tb_ren [TAP_BANKS];
    logic [7:0]  tb_addr [TAP_BANKS];
    logic [31:0] tb_din [TAP_BANKS];
    logic [31:0] tb_rdata [TAP_BANKS];

    // branch a datapath
    logic [24*32-1:0]       coeffs_a;
    logic [24*48-1:0]       taps_a;
    logic [LANES*ACC_W-1:0] acc_i_a;
    logic [LANES*ACC_W-1:0] acc_q_a;
    logic [LANES*32-1:0]    operand_a;
    logic                   update_en_a;
    logic [4:0]             update_index_a;
    logic [47:0]            update_data_a;
    logic [LANES-1:0]       load_en_a;
    logic [LANES*4-1:0]     load_cycle_a;
    logic [LANES*32-1:0]    load_data_a;
    logic [LANES-1:0]       read_wait_a;
    logic                   r_valid_a;
    logic [13:0]            r_i_a;
    logic [13:0]            r_q_a;
    logic [27:0]            rho_a;
    logic [31:0]            error_a;
    logic [29:0]            cs_a;

    for (genvar l = 0; l < LANES; l++) begin : g_lane_a
        fir_lane #(
            .LANES (LANES)
        ) u_fir (
            .clk           (clk_dsp),
            .rst_n         (dsp_rst_n),
            .scan_en       (scan_en),
            .slot_read     (lane_slot_read[l]),
            .slot_cycle    (lane_slot_cycle[l*4 +: 4]),
            .slot_cycle_q  (lane_slot_cycle_q[l*4 +: 4]),
            .fir_shift     (lane_fir_shift[l]),
            .coeffs        (coeffs_a[l*C*32 +: C*32]),
            .samples       (line_a[l*C*20 +: (C+1)*20]),
            .operand_coeff (operand_a[l*32 +: 32]),
            .acc_i         (acc_i_a[l*ACC_W +: ACC_W]),
            .acc_q         (acc_q_a[l*ACC_W +: ACC_W])
        );

        tap_bank_ctrl #(
            .LANES (LANES)
        ) u_bank_ctrl (
            .clk              (clk_dsp),
            .rst_n            (dsp_rst_n),
            .scan_en          (scan_en),
            .bist_hold        (bist_hold[HOLD_BRANCH_A]),
            .slot_start       (lane_slot_start[l]),
            .slot_read        (lane_slot_read[l]),
            .slot_cycle       (lane_slot_cycle[l*4 +: 4]),
            .restore_go       (restore_go_a),
            .restore_slot     (restore_slot_a),
            .snap_go          (snap_go_a),
            .snap_slot        (snap_slot_a),
            .snap_coeff       (operand_a[l*32 +: 32]),
            .branch_read_wait (read_wait_a),
            .tb_rd_req        (tb_rd_req[bank_a(l)]),
            .tb_rd_addr       (tb_rd_addr),
            .tb_rd_ack        (tb_rd_ack[bank_a(l)]),
            .tb_rd_data       (tb_rd_data_bank[bank_a(l)]),
            .read_wait        (read_wait_a[l]),
            .f_men            (tb_men[bank_a(l)]),
            .f_wen            (tb_wen[bank_a(l)]),
            .f_ren            (tb_ren[bank_a(l)]),
            .f_addr           (tb_addr[bank_a(l)]),
            .f_din            (tb_din[bank_a(l)]),
            .f_rdata          (tb_rdata[bank_a(l)]),
            .load_en          (load_en_a[l]),
            .load_cycle       (load_cycle_a[l*4 +: 4]),
            .load_data        (load_data_a[l*32 +: 32])
        );
    end

    tap_registers #(
        .LANES  (LANES),
        .BRANCH (0)
    ) u_taps_a (
        .clk           (clk_dsp),
        .rst_n         (dsp_rst_n),
        .scan_en       (scan_en),
        .update_en     (update_en_a),
        .update_index  (update_index_a),
        .update_data   (update_data_a),
        .load_en       (load_en_a),
        .load_cycle    (load_cycle_a),
        .load_data     (load_data_a),
        .tap_rd_branch (tap_rd_branch),
        .tap_rd_index  (tap_rd_index),
        .tap_rd_data   (tap_rd_data_a),
        .taps          (taps_a),
        .coeffs        (coeffs_a)
    );

    update_lane #(
        .LANES (LANES)
    ) u_update_a (
        .clk                 (clk_dsp),
        .rst_n               (dsp_rst_n),
        .scan_en             (scan_en),
        .slot_start          (update_slot_start[0]),
        .slot_lane           (slot_lane),
        .update_shift        (update_shift),
        .cadence_error_pulse (update_error_pulse[0]),
        .restore_go          (restore_go_a),
        .bist_hold           (bist_hold[HOLD_BRANCH_A]),
        .cfg_adapt_en        (cfg_adapt_en),
        .cfg_mu_shift        (cfg_mu_shift),
        .samples             (line_a[WINDOW_START*20 +: WINDOW*20]),
        .error               (error_a),
        .taps                (taps_a),
        .update_en           (update_en_a),
        .update_index        (update_index_a),
        .update_data         (update_data_a)
    );

    // branch b datapath
    logic [24*32-1:0]       coeffs_b;
    logic [24*48-1:0]       taps_b;
    logic [LANES*ACC_W-1:0] acc_i_b;
    logic [LANES*ACC_W-1:0] acc_q_b;
    logic [LANES*32-1:0]    operand_b;
    logic                   update_en_b;
    logic [4:0]             update_index_b;
    logic [47:0]            update_data_b;
    logic [LANES-1:0]       load_en_b;
    logic [LANES*4-1:0]     load_cycle_b;
    logic [LANES*32-1:0]    load_data_b;
    logic [LANES-1:0]       read_wait_b;
    logic                   r_valid_b;
    logic [13:0]            r_i_b;
    logic [13:0]            r_q_b;
    logic [27:0]            rho_b;
    logic [31:0]            error_b;
    logic [29:0]            cs_b;

    for (genvar l = 0; l < LANES; l++) begin : g_lane_b
        fir_lane #(
            .LANES (LANES)
        ) u_fir (
            .clk           (clk_dsp),
            .rst_n         (dsp_rst_n),
            .scan_en       (scan_en),
            .slot_read     (lane_slot_read[LANES + l]),
            .slot_cycle    (lane_slot_cycle[(LANES + l)*4 +: 4]),
            .slot_cycle_q  (lane_slot_cycle_q[(LANES + l)*4 +: 4]),
            .fir_shift     (lane_fir_shift[LANES + l]),
            .coeffs        (coeffs_b[l*C*32 +: C*32]),
            .samples       (line_b[l*C*20 +: (C+1)*20]),
            .operand_coeff (operand_b[l*32 +: 32]),
            .acc_i         (acc_i_b[l*ACC_W +: ACC_W]),
            .acc_q         (acc_q_b[l*ACC_W +: ACC_W])
        );

        tap_bank_ctrl #(
            .LANES (LANES)
        ) u_bank_ctrl (
            .clk              (clk_dsp),
            .rst_n            (dsp_rst_n),
            .scan_en          (scan_en),
            .bist_hold        (bist_hold[HOLD_BRANCH_B]),
            .slot_start       (lane_slot_start[LANES + l]),
            .slot_read        (lane_slot_read[LANES + l]),
            .slot_cycle       (lane_slot_cycle[(LANES + l)*4 +: 4]),
            .restore_go       (restore_go_b),
            .restore_slot     (restore_slot_b),
            .snap_go          (snap_go_b),
            .snap_slot        (snap_slot_b),
            .snap_coeff       (operand_b[l*32 +: 32]),
            .branch_read_wait (read_wait_b),
            .tb_rd_req        (tb_rd_req[bank_b(l)]),
            .tb_rd_addr       (tb_rd_addr),
            .tb_rd_ack        (tb_rd_ack[bank_b(l)]),
            .tb_rd_data       (tb_rd_data_bank[bank_b(l)]),
            .read_wait        (read_wait_b[l]),
            .f_men            (tb_men[bank_b(l)]),
            .f_wen            (tb_wen[bank_b(l)]),
            .f_ren            (tb_ren[bank_b(l)]),
            .f_addr           (tb_addr[bank_b(l)]),
            .f_din            (tb_din[bank_b(l)]),
            .f_rdata          (tb_rdata[bank_b(l)]),
            .load_en          (load_en_b[l]),
            .load_cycle       (load_cycle_b[l*4 +: 4]),
            .load_data        (load_data_b[l*32 +: 32])
        );
    end

    tap_registers #(
        .LANES  (LANES),
        .BRANCH (1)
    ) u_taps_b (
        .clk           (clk_dsp),
        .rst_n         (dsp_rst_n),
        .scan_en       (scan_en),
        .update_en     (update_en_b),
        .update_index  (update_index_b),
        .update_data   (update_data_b),
        .load_en       (load_en_b),
        .load_cycle    (load_cycle_b),
        .load_data     (load_data_b),
        .tap_rd_branch (tap_rd_branch),
        .tap_rd_index  (tap_rd_index),
        .tap_rd_data   (tap_rd_data_b),
        .taps          (taps_b),
        .coeffs        (coeffs_b)
    );

    update_lane #(
        .LANES (LANES)
    ) u_update_b (
        .clk                 (clk_dsp),
        .rst_n               (dsp_rst_n),
        .scan_en             (scan_en),
        .slot_start          (update_slot_start[1]),
        .slot_lane           (slot_lane),
        .update_shift        (update_shift),
        .cadence_error_pulse (update_error_pulse[1]),
        .restore_go          (restore_go_b),
        .bist_hold           (bist_hold[HOLD_BRANCH_B]),
        .cfg_adapt_en        (cfg_adapt_en),
        .cfg_mu_shift        (cfg_mu_shift),
        .samples             (line_b[WINDOW_START*20 +: WINDOW*20]),
        .error               (error_b),
        .taps                (taps_b),
        .update_en           (update_en_b),
        .update_index        (update_index_b),
        .update_data         (update_data_b)
    );

    // rotators and phase trackers
    logic [15:0] e_i;
    logic [15:0] e_q;
    logic        z_valid;
    logic [15:0] z_index;
    logic [11:0] z_i;
    logic [11:0] z_q;
    logic [5:0]  decision_i;
    logic [5:0]  decision_q;

    rotator #(
        .LANES (LANES)
    ) u_rotator_a (
        .clk        (clk_dsp),
        .rst_n      (dsp_rst_n),
        .scan_en    (scan_en),
        .sym_done   (sym_done),
        .acc_i      (acc_i_a),
        .acc_q      (acc_q_a),
        .cs         (cs_a),
        .r_valid    (r_valid_a),
        .r_i        (r_i_a),
        .r_q        (r_q_a),
        .rho_branch (rho_a),
        .e_i        (e_i),
        .e_q        (e_q),
        .error      (error_a)
    );

    rotator #(
        .LANES (LANES)
    ) u_rotator_b (
        .clk        (clk_dsp),
        .rst_n      (dsp_rst_n),
        .scan_en    (scan_en),
        .sym_done   (sym_done),
        .acc_i      (acc_i_b),
        .acc_q      (acc_q_b),
        .cs         (cs_b),
        .r_valid    (r_valid_b),
        .r_i        (r_i_b),
        .r_q        (r_q_b),
        .rho_branch (rho_b),
        .e_i        (e_i),
        .e_q        (e_q),
        .error      (error_b)
    );

    phase_tracker #(
        .LANES (LANES)
    ) u_tracker_a (
        .clk        (clk_dsp),
        .rst_n      (dsp_rst_n),
        .scan_en    (scan_en),
        .z_valid    (z_valid),
        .track_run  (track_run),
        .decision_i (decision_i),
        .decision_q (decision_q),
        .r_i        (r_i_a),
        .r_q        (r_q_a),
        .sym_done   (sym_done),
        .cfg_kp     (cfg_kp),
        .cfg_ki     (cfg_ki),
        .cs         (cs_a)
    );

    phase_tracker #(
        .LANES (LANES)
    ) u_tracker_b (
        .clk        (clk_dsp),
        .rst_n      (dsp_rst_n),
        .scan_en    (scan_en),
        .z_valid    (z_valid),
        .track_run  (track_run),
        .decision_i (decision_i),
        .decision_q (decision_q),
        .r_i        (r_i_b),
        .r_q        (r_q_b),
        .sym_done   (sym_done),
        .cfg_kp     (cfg_kp),
        .cfg_ki     (cfg_ki),
        .cs         (cs_b)
    );

    // combiner, slicer and radius error
    logic        m_valid;
    logic [23:0] rho;
    logic [11:0] slice_err;

    combiner u_combiner (
        .clk        (clk_dsp),
        .rst_n      (dsp_rst_n),
        .scan_en    (scan_en),
        .r_valid    (r_valid_a),
        .r_a_i      (r_i_a),
        .r_a_q      (r_q_a),
        .r_b_i      (r_i_b),
        .r_b_q      (r_q_b),
        .sym_index  (sym_index),
        .lock_level (lock_level),
        .z_valid    (z_valid),
        .z_index    (z_index),
        .z_i        (z_i),
        .z_q        (z_q),
        .sym_i      (sym_i),
        .sym_q      (sym_q),
        .sym_valid  (sym_valid),
        .sym_lock   (sym_lock)
    );

    slicer u_slicer (
        .clk        (clk_dsp),
        .rst_n      (dsp_rst_n),
        .scan_en    (scan_en),
        .z_valid    (z_valid),
        .z_i        (z_i),
        .z_q        (z_q),
        .decision_i (decision_i),
        .decision_q (decision_q),
        .slice_err  (slice_err)
    );

    radius_error u_radius_error (
        .clk      (clk_dsp),
        .rst_n    (dsp_rst_n),
        .scan_en  (scan_en),
        .z_valid  (z_valid),
        .z_i      (z_i),
        .z_q      (z_q),
        .z_held_i (sym_i),
        .z_held_q (sym_q),
        .m_valid  (m_valid),
        .rho      (rho),
        .e_i      (e_i),
        .e_q      (e_q)
    );

    // acquisition
    logic [2:0]  hist_ready;
    logic [2:0]  hist_clear_busy;
    logic [2:0]  hist_frozen;
    logic        hist_count;
    logic        hist_swap;
    logic        hold_clear;
    logic [11:0] bin_gain_a;
    logic [11:0] bin_gain_b;
    logic [2:0]  mon_done;
    logic [2:0]  mon_settled;
    logic        st_released;
    logic        st_lock;
    logic        st_sum_settled;
    logic        st_a_settled;
    logic        st_b_settled;
    logic        st_a_faded;
    logic        st_b_faded;
    logic        st_error_ok;
    logic [11:0] gain_a;
    logic [11:0] gain_b;
    logic [31:0] slot_valid;
    logic [15:0] error_mean;
    logic [15:0] windows;

    // the metric bus index is the combiner's, which holds symbol n until the next symbol
    acquisition u_acquisition (
        .clk             (clk_dsp),
        .rst_n           (dsp_rst_n),
        .scan_en         (scan_en),
        .m_valid         (m_valid),
        .m_index         (z_index),
        .rho             (rho),
        .rho_a           (rho_a),
        .rho_b           (rho_b),
        .slice_err       (slice_err),
        .z_valid         (z_valid),
        .z_index         (z_index),
        .slot_start      (acquisition_slot_start),
        .slot_index      (slot_index),
        .snap_hold_a     (|read_wait_a),
        .snap_hold_b     (|read_wait_b),
        .cfg_k           (cfg_k),
        .cfg_err_thr     (cfg_err_thr),
        .cfg_fade_shift  (cfg_fade_shift),
        .cfg_pause       (cfg_pause),
        .cfg_snap_en     (cfg_snap_en),
        .cfg_restore_en  (cfg_restore_en),
        .cfg_snap_force  (cfg_snap_force),
        .cfg_track_force (cfg_track_force),
        .bist_hold       (bist_hold[HOLD_ACQUISITION]),
        .bist_end        (bist_end),
        .hist_ready      (hist_ready),
        .hist_count      (hist_count),
        .hist_swap       (hist_swap),
        .hold_clear      (hold_clear),
        .bin_gain_a      (bin_gain_a),
        .bin_gain_b      (bin_gain_b),
        .mon_done        (mon_done),
        .mon_settled     (mon_settled),
        .lock_level      (lock_level),
        .track_run       (track_run),
        .restore_go_a    (restore_go_a),
        .restore_go_b    (restore_go_b),
        .restore_slot_a  (restore_slot_a),
        .restore_slot_b  (restore_slot_b),
        .snap_go_a       (snap_go_a),
        .snap_go_b       (snap_go_b),
        .snap_slot_a     (snap_slot_a),
        .snap_slot_b     (snap_slot_b),
        .released        (st_released),
        .locked          (st_lock),
        .sum_settled     (st_sum_settled),
        .a_settled       (st_a_settled),
        .b_settled       (st_b_settled),
        .a_faded         (st_a_faded),
        .b_faded         (st_b_faded),
        .error_ok        (st_error_ok),
        .gain_a          (gain_a),
        .gain_b          (gain_b),
        .slot_valid      (slot_valid),
        .error_mean      (error_mean),
        .windows         (windows)
    );

    // histograms and ring monitors: index 0 branch a, 1 branch b, 2 sum
    logic [27:0] hist_radius [3];
    logic [11:0] hist_gain [3];
    logic [2:0]  hist_rd_req;
    logic [7:0]  hist_rd_addr;
    logic [2:0]  hist_rd_ack;
    logic [31:0] hist_rd_data [3];
    logic        hist_men [6];
    logic        hist_wen [6];
    logic        hist_ren [6];
    logic [7:0]  hist_addr [6];
    logic [31:0] hist_din [6];
    logic [31:0] hist_rdata [6];

    assign hist_radius[0] = rho_a;
    assign hist_radius[1] = rho_b;
    assign hist_radius[2] = {4'd0, rho};
    assign hist_gain[0] = bin_gain_a;
    assign hist_gain[1] = bin_gain_b;
    assign hist_gain[2] = '0;

    for (genvar h = 0; h < 3; h++) begin : g_hist
        logic        mon_start;
        logic        mon_rd_req;
        logic [7:0]  mon_rd_addr;
        logic        mon_rd_last;
        logic        mon_rd_grant;
        logic        mon_rd_valid;
        logic [16:0] mon_rd_data;

        histogram #(
            .SCALED (h != 2)
        ) u_histogram (
            .clk          (clk_dsp),
            .rst_n        (dsp_rst_n),
            .scan_en      (scan_en),
            .sym_valid    (m_valid),
            .radius_sq    (hist_radius[h]),
            .gain         (hist_gain[h]),
            .sym_count    (hist_count),
            .sym_swap     (hist_swap),
            .hold_clear   (hold_clear),
            .bist_hold    (bist_hold[HOLD_HISTOGRAM + h]),
            .ready        (hist_ready[h]),
            .clear_busy   (hist_clear_busy[h]),
            .frozen       (hist_frozen[h]),
            .mon_start    (mon_start),
            .mon_rd_req   (mon_rd_req),
            .mon_rd_addr  (mon_rd_addr),
            .mon_rd_last  (mon_rd_last),
            .mon_rd_grant (mon_rd_grant),
            .mon_rd_valid (mon_rd_valid),
            .mon_rd_data  (mon_rd_data),
            .hist_rd_req  (hist_rd_req[h]),
            .hist_rd_addr (hist_rd_addr),
            .hist_rd_ack  (hist_rd_ack[h]),
            .hist_rd_data (hist_rd_data[h]),
            .bank0_men    (hist_men[2*h]),
            .bank0_wen    (hist_wen[2*h]),
            .bank0_ren    (hist_ren[2*h]),
            .bank0_addr   (hist_addr[2*h]),
            .bank0_din    (hist_din[2*h]),
            .bank0_rdata  (hist_rdata[2*h]),
            .bank1_men    (hist_men[2*h+1]),
            .bank1_wen    (hist_wen[2*h+1]),
            .bank1_ren    (hist_ren[2*h+1]),
            .bank1_addr   (hist_addr[2*h+1]),
            .bank1_din    (hist_din[2*h+1]),
            .bank1_rdata  (hist_rdata[2*h+1])
        );

        ring_monitor u_monitor (
            .clk       (clk_dsp),
            .rst_n     (dsp_rst_n),
            .scan_en   (scan_en),
            .start     (mon_start),
            .bist_hold (bist_hold[HOLD_HISTOGRAM + h]),
            .ring_bins (cfg_ring_bins),
            .ring_thr  (cfg_ring_thr),
            .rd_req    (mon_rd_req),
            .rd_addr   (mon_rd_addr),
            .rd_last   (mon_rd_last),
            .rd_grant  (mon_rd_grant),
            .rd_valid  (mon_rd_valid),
            .rd_data   (mon_rd_data),
            .done      (mon_done[h]),
            .settled   (mon_settled[h])
        );
    end

    // register port
    logic        acc_valid;
    logic        acc_we;
    logic [11:0] acc_addr;
    logic [23:0] acc_wdata;
    logic        acc_done;
    logic [31:0] acc_rdata;

    register_bridge u_register_bridge (
        .clk_reg   (clk_reg),
        .rst_reg_n (reg_rst_n),
        .clk_dsp   (clk_dsp),
        .rst_dsp_n (dsp_rst_n),
        .scan_en   (scan_en),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata[23:0]),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .acc_valid (acc_valid),
        .acc_we    (acc_we),
        .acc_addr  (acc_addr),
        .acc_wdata (acc_wdata),
        .acc_done  (acc_done),
        .acc_rdata (acc_rdata)
    );

    register_bank #(
        .LANES (LANES)
    ) u_register_bank (
        .clk                 (clk_dsp),
        .rst_n               (dsp_rst_n),
        .scan_en             (scan_en),
        .acc_valid           (acc_valid),
        .acc_we              (acc_we),
        .acc_addr            (acc_addr),
        .acc_wdata           (acc_wdata),
        .acc_done            (acc_done),
        .acc_rdata           (acc_rdata),
        .cfg_adapt_en        (cfg_adapt_en),
        .cfg_track_force     (cfg_track_force),
        .cfg_snap_force      (cfg_snap_force),
        .cfg_pause           (cfg_pause),
        .cfg_snap_en         (cfg_snap_en),
        .cfg_restore_en      (cfg_restore_en),
        .cfg_mu_shift        (cfg_mu_shift),
        .cfg_kp              (cfg_kp),
        .cfg_ki              (cfg_ki),
        .cfg_k               (cfg_k),
        .cfg_ring_bins       (cfg_ring_bins),
        .cfg_ring_thr        (cfg_ring_thr),
        .cfg_err_thr         (cfg_err_thr),
        .cfg_fade_shift      (cfg_fade_shift),
        .cadence_error_pulse (cadence_error_pulse),
        .bist_hold           (bist_hold[HOLD_HISTOGRAM]),
        .st_released         (st_released),
        .st_lock             (st_lock),
        .st_sum_settled      (st_sum_settled),
        .st_a_settled        (st_a_settled),
        .st_b_settled        (st_b_settled),
        .st_frozen           (&hist_frozen),
        .st_clear_busy       (|hist_clear_busy),
        .st_a_faded          (st_a_faded),
        .st_b_faded          (st_b_faded),
        .st_error_ok         (st_error_ok),
        .gain_a              (gain_a),
        .gain_b              (gain_b),
        .slot_valid          (slot_valid),
        .error_mean          (error_mean),
        .windows             (windows),
        .tap_rd_branch       (tap_rd_branch),
        .tap_rd_index        (tap_rd_index),
        .tap_rd_data         (tap_rd_data_a | tap_rd_data_b),
        .hist_rd_req         (hist_rd_req),
        .hist_rd_addr        (hist_rd_addr),
        .hist_rd_ack         (hist_rd_ack),
        .hist_rd_data_a      (hist_rd_data[0]),
        .hist_rd_data_b      (hist_rd_data[1]),
        .hist_rd_data_s      (hist_rd_data[2]),
        .tb_rd_req           (tb_rd_req),
        .tb_rd_addr          (tb_rd_addr),
        .tb_rd_ack           (tb_rd_ack),
        .tb_rd_data          (tb_rd_data)
    );

    // TAP and BIST controller
    logic        bist_start;
    logic        bist_done;
    logic        bist_done_low;
    logic [BANKS+35:0] bist_config;
    logic [3:0]        result_sel;
    logic [BANKS-1:0]  bank_fail;
    logic [40:0]       result_north;
    logic [40:0]       result_south;
    logic [BANKS+32:0] bist_bus;

    jtag_tap #(
        .BANKS (BANKS)
    ) u_jtag_tap (
        .tck         (tck),
        .rst_n       (tap_rst_n),
        .scan_en     (scan_en),
        .tms         (tap_tms),
        .tdi         (tap_tdi),
        .tdo         (tap_tdo),
        .tdo_en      (tap_tdo_en),
        .bist_start  (bist_start),
        .bist_done   (bist_done),
        .bist_done_low (bist_done_low),
        .bist_config (bist_config),
        .result_sel  (result_sel),
        .bank_fail   (bank_fail),
        .result      (result_north | result_south)
    );

    mbist_ctrl #(
        .HOLD_COPIES (HOLD_COPIES),
        .BANKS       (BANKS)
    ) u_mbist_ctrl (
        .clk       (clk_dsp),
        .rst_n     (dsp_rst_n),
        .scan_en   (scan_en),
        .start     (bist_start),
        .done_low  (bist_done_low),
        .settings  (bist_config),
        .done      (bist_done),
        .bist_hold (bist_hold),
        .bist_end  (bist_end),
        .bist_bus  (bist_bus)
    );

    // SRAM banks with their collars, north row west to east, then south row; results chained along each row, with the
    // tap banks that LANES = 3 and 4 add at the ends of the rows
    logic [40:0] chain [BANKS];

    mbist_collar #(
        .BANK  (0),
        .BANKS (BANKS)
    ) u_tapbank_a0 (
        .clk        (clk_dsp),
        .rst_n      (dsp_rst_n),
        .scan_en    (scan_en),
        .f_men      (tb_men[bank_a(0)]),
        .f_wen      (tb_wen[bank_a(0)]),
        .f_ren      (tb_ren[bank_a(0)]),
        .f_addr     (tb_addr[bank_a(0)]),
        .f_din      (tb_din[bank_a(0)]),
        .f_rdata    (tb_rdata[bank_a(0)]),
        .bist_bus   (bist_bus),
        .result_sel (result_sel),
        .result_in  ('0),
        .result_out (chain[0]),
        .bist_fail  (bank_fail[0])
    );

    mbist_collar #(
        .BANK  (1),
        .BANKS (BANKS)
    ) u_tapbank_a1 (
        .clk        (clk_dsp),
        .rst_n      (dsp_rst_n),
        .scan_en    (scan_en),
        .f_men      (tb_men[bank_a(1)]),
        .f_wen      (tb_wen[bank_a(1)]),
        .f_ren      (tb_ren[bank_a(1)]),
        .f_addr     (tb_addr[bank_a(1)]),
        .f_din      (tb_din[bank_a(1)]),
        .f_rdata    (tb_rdata[bank_a(1)]),
        .bist_bus   (bist_bus),
        .result_sel (result_sel),
        .result_in  (chain[0]),
        .result_out (chain[1]),
        .bist_fail  (bank_fail[1])
    );

    mbist_collar #(
        .BANK  (2),
        .BANKS (BANKS)
    ) u_hist_a0 (
        .clk        (clk_dsp),
        .rst_n      (dsp_rst_n),
        .scan_en    (scan_en),
        .f_men      (hist_men[0]),
        .f_wen      (hist_wen[0]),
        .f_ren      (hist_ren[0]),
        .f_addr     (hist_addr[0]),
        .f_din      (hist_din[0]),
        .f_rdata    (hist_rdata[0]),
        .bist_bus   (bist_bus),
        .result_sel (result_sel),
        .result_in  (chain[1]),
        .result_out (chain[2]),
        .bist_fail  (bank_fail[2])
    );

    mbist_collar #(
        .BANK  (3),
        .BANKS (BANKS)
    ) u_hist_a1 (
        .clk        (clk_dsp),
        .rst_n      (dsp_rst_n),
        .scan_en    (scan_en),
        .f_men      (hist_men[1]),
        .f_wen      (hist_wen[1]),
        .f_ren      (hist_ren[1]),
        .f_addr     (hist_addr[1]),
        .f_din      (hist_din[1]),
        .f_rdata    (hist_rdata[1]),
        .bist_bus   (bist_bus),
        .result_sel (result_sel),
        .result_in  (chain[2]),
        .result_out (chain[3]),
        .bist_fail  (bank_fail[3])
    );

    mbist_collar #(
        .BANK  (4),
        .BANKS (BANKS)
    ) u_hist_s0 (
        .clk        (clk_dsp),
        .rst_n      (dsp_rst_n),
        .scan_en    (scan_en),
        .f_men      (hist_men[4]),
        .f_wen      (hist_wen[4]),
        .f_ren      (hist_ren[4]),
        .f_addr     (hist_addr[4]),
        .f_din      (hist_din[4]),
        .f_rdata    (hist_rdata[4]),
        .bist_bus   (bist_bus),
        .result_sel (result_sel),
        .result_in  (chain[3]),
        .result_out (chain[4]),
        .bist_fail  (bank_fail[4])
    );

    mbist_collar #(
        .BANK  (5),
        .BANKS (BANKS)
    ) u_tapbank_b0 (
        .clk        (clk_dsp),
        .rst_n      (dsp_rst_n),
        .scan_en    (scan_en),
        .f_men      (tb_men[bank_b(0)]),
        .f_wen      (tb_wen[bank_b(0)]),
        .f_ren      (tb_ren[bank_b(0)]),
        .f_addr     (tb_addr[bank_b(0)]),
        .f_din      (tb_din[bank_b(0)]),
        .f_rdata    (tb_rdata[bank_b(0)]),
        .bist_bus   (bist_bus),
        .result_sel (result_sel),
        .result_in  ('0),
        .result_out (chain[5]),
        .bist_fail  (bank_fail[5])
    );

    mbist_collar #(
        .BANK  (6),
        .BANKS (BANKS)
    ) u_tapbank_b1 (
        .clk        (clk_dsp),
        .rst_n      (dsp_rst_n),
        .scan_en    (scan_en),
        .f_men      (tb_men[bank_b(1)]),
        .f_wen      (tb_wen[bank_b(1)]),
        .f_ren      (tb_ren[bank_b(1)]),
        .f_addr     (tb_addr[bank_b(1)]),
        .f_din      (tb_din[bank_b(1)]),
        .f_rdata    (tb_rdata[bank_b(1)]),
        .bist_bus   (bist_bus),
        .result_sel (result_sel),
        .result_in  (chain[5]),
        .result_out (chain[6]),
        .bist_fail  (bank_fail[6])
    );

    mbist_collar #(
        .BANK  (7),
        .BANKS (BANKS)
    ) u_hist_b0 (
        .clk        (clk_dsp),
        .rst_n      (dsp_rst_n),
        .scan_en    (scan_en),
        .f_men      (hist_men[2]),
        .f_wen      (hist_wen[2]),
        .f_ren      (hist_ren[2]),
        .f_addr     (hist_addr[2]),
        .f_din      (hist_din[2]),
        .f_rdata    (hist_rdata[2]),
        .bist_bus   (bist_bus),
        .result_sel (result_sel),
        .result_in  (chain[6]),
        .result_out (chain[7]),
        .bist_fail  (bank_fail[7])
    );

    mbist_collar #(
        .BANK  (8),
        .BANKS (BANKS)
    ) u_hist_b1 (
        .clk        (clk_dsp),
        .rst_n      (dsp_rst_n),
        .scan_en    (scan_en),
        .f_men      (hist_men[3]),
        .f_wen      (hist_wen[3]),
        .f_ren      (hist_ren[3]),
        .f_addr     (hist_addr[3]),
        .f_din      (hist_din[3]),
        .f_rdata    (hist_rdata[3]),
        .bist_bus   (bist_bus),
        .result_sel (result_sel),
        .result_in  (chain[7]),
        .result_out (chain[8]),
        .bist_fail  (bank_fail[8])
    );

    mbist_collar #(
        .BANK  (9),
        .BANKS (BANKS)
    ) u_hist_s1 (
        .clk        (clk_dsp),
        .rst_n      (dsp_rst_n),
        .scan_en    (scan_en),
        .f_men      (hist_men[5]),
        .f_wen      (hist_wen[5]),
        .f_ren      (hist_ren[5]),
        .f_addr     (hist_addr[5]),
        .f_din      (hist_din[5]),
        .f_rdata    (hist_rdata[5]),
        .bist_bus   (bist_bus),
        .result_sel (result_sel),
        .result_in  (chain[8]),
        .result_out (chain[9]),
        .bist_fail  (bank_fail[9])
    );

    assign result_north = chain[(LANES == 2) ? 4 : BANKS - 2];
    assign result_south = chain[(LANES == 2) ? 9 : BANKS - 1];

    // tap banks of the lanes that LANES = 3 and 4 add
    if (LANES >= 3) begin : g_lane2_banks
        mbist_collar #(
            .BANK  (10),
            .BANKS (BANKS)
        ) u_tapbank_a2 (
            .clk        (clk_dsp),
            .rst_n      (dsp_rst_n),
            .scan_en    (scan_en),
            .f_men      (tb_men[bank_a(2)]),
            .f_wen      (tb_wen[bank_a(2)]),
            .f_ren      (tb_ren[bank_a(2)]),
            .f_addr     (tb_addr[bank_a(2)]),
            .f_din      (tb_din[bank_a(2)]),
            .f_rdata    (tb_rdata[bank_a(2)]),
            .bist_bus   (bist_bus),
            .result_sel (result_sel),
            .result_in  (chain[4]),
            .result_out (chain[10]),
            .bist_fail  (bank_fail[10])
        );

        mbist_collar #(
            .BANK  (11),
            .BANKS (BANKS)
        ) u_tapbank_b2 (
            .clk        (clk_dsp),
            .rst_n      (dsp_rst_n),
            .scan_en    (scan_en),
            .f_men      (tb_men[bank_b(2)]),
            .f_wen      (tb_wen[bank_b(2)]),
            .f_ren      (tb_ren[bank_b(2)]),
            .f_addr     (tb_addr[bank_b(2)]),
            .f_din      (tb_din[bank_b(2)]),
            .f_rdata    (tb_rdata[bank_b(2)]),
            .bist_bus   (bist_bus),
            .result_sel (result_sel),
            .result_in  (chain[9]),
            .result_out (chain[11]),
            .bist_fail  (bank_fail[11])
        );
    end

    if (LANES >= 4) begin : g_lane3_banks
        mbist_collar #(
            .BANK  (12),
            .BANKS (BANKS)
        ) u_tapbank_a3 (
            .clk        (clk_dsp),
            .rst_n      (dsp_rst_n),
            .scan_en    (scan_en),
            .f_men      (tb_men[bank_a(3)]),
            .f_wen      (tb_wen[bank_a(3)]),
            .f_ren      (tb_ren[bank_a(3)]),
            .f_addr     (tb_addr[bank_a(3)]),
            .f_din      (tb_din[bank_a(3)]),
            .f_rdata    (tb_rdata[bank_a(3)]),
            .bist_bus   (bist_bus),
            .result_sel (result_sel),
            .result_in  (chain[10]),
            .result_out (chain[12]),
            .bist_fail  (bank_fail[12])
        );

        mbist_collar #(
            .BANK  (13),
            .BANKS (BANKS)
        ) u_tapbank_b3 (
            .clk        (clk_dsp),
            .rst_n      (dsp_rst_n),
            .scan_en    (scan_en),
            .f_men      (tb_men[bank_b(3)]),
            .f_wen      (tb_wen[bank_b(3)]),
            .f_ren      (tb_ren[bank_b(3)]),
            .f_addr     (tb_addr[bank_b(3)]),
            .f_din      (tb_din[bank_b(3)]),
            .f_rdata    (tb_rdata[bank_b(3)]),
            .bist_bus   (bist_bus),
            .result_sel (result_sel),
            .result_in  (chain[11]),
            .result_out (chain[13]),
            .bist_fail  (bank_fail[13])
        );
    end

endmodule
