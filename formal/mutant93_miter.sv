// Equivalence miter of phase_tracker and its copy with mutant 93
module mutant93_miter (
    input logic        clk,
    input logic        rst_n,
    input logic        scan_en,
    input logic        z_valid,
    input logic        track_run,
    input logic [5:0]  decision_i,
    input logic [5:0]  decision_q,
    input logic [13:0] r_i,
    input logic [13:0] r_q,
    input logic        sym_done,
    input logic [3:0]  cfg_kp,
    input logic [3:0]  cfg_ki
);

    logic [29:0] cs_original;
    logic [29:0] cs_mutant;

    phase_tracker original (
        .*,
        .cs         (cs_original)
    );

    phase_tracker_mutant mutant (
        .*,
        .cs         (cs_mutant)
    );

    // Environment, from the specification's section on clocks, resets and modes and the interface's ports. A solver
    // step is one clk_dsp cycle, because the clock gates are folded into clock enables, and every input other than
    // the reset comes from a clk_dsp flop and is free in every cycle. scan_en is low, as in the func and mbist modes.
    // rst_n is asserted in any cycle and released at an edge through reset_sync (test_mode low), and both copies
    // start in reset. Nothing is assumed of the symbol cadence, the release of the tracker or the loop settings.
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

    // outputs equal in every cycle
    always_comb begin
        equal_cs: assert (cs_original == cs_mutant);
    end

    // The failing case checks the outputs alone.
`ifndef FAILING_CASE
    // Induction needs every register pair equal, and the phase error of the original equal to what the mutant would
    // load from the cross products, except in the cycle after they were loaded.
    logic [15:0] error_from_cross;

    assign error_from_cross = 16'(original.cross_sum >>> 5);

    always_comb begin
        assert (original.stage == mutant.stage);
        assert (original.run == mutant.run);
        assert (original.cross_a == mutant.cross_a);
        assert (original.cross_b == mutant.cross_b);
        assert (original.phase_error == mutant.phase_error);
        assert (original.frequency == mutant.frequency);
        assert (original.step == mutant.step);
        assert (original.phase == mutant.phase);
        assert (original.sine_held == mutant.sine_held);
        assert (original.sine_turn == mutant.sine_turn);
        assert (original.stage[0] || original.phase_error == error_from_cross);
    end
`endif

endmodule
