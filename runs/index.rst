Runs
====

Every run that decided something has a record beside this table. Timing is at the slow corner (1.08 V, 125 C) with
5% OCV and 3% setup uncertainty; before the clock tree it uses ideal clocks and placement parasitics. Area is the
standard-cell area without the SRAMs (494,885 um2) and fill. For the runs that reached sign-off, timing is
sign-off's own, on extracted parasitics, and area is that of the finished layout.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (mm2)
     - record
   * - 01
     - d0dfe06
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1.802
     - r01_first_synthesis.rst
   * - 02
     - 55a4fcc
     - placement (first try at the estimated outline failed, GPL-0301)
     - -3.644
     - -1,278.5
     - not repaired
     - 
     - 
     - 2.457
     - r02_first_placement.rst
   * - 03
     - 27a644d
     - placement
     - -1.418
     - -147.6
     - not repaired
     - 
     - 
     - 1.876
     - r03_restructured_datapath.rst
   * - 04
     - c735b64
     - placement
     - -1.068
     - -154.2
     - not repaired
     - 
     - 
     - 1.930
     - r04_long_net_repeaters.rst
   * - 05
     - fd0f646
     - global route (detailed route stopped), on run 02's placement
     - -4.257
     - -5,690
     - -0.051
     - 0
     - 
     - 
     - r05_tree_and_global_route_trial.rst
   * - 06
     - c4ed2e3
     - GDS and the whole sign-off (killed by the memory limit during DRC)
     - -2.759
     - -2,154
     - -0.036
     - 0
     - not finished
     - 2.266
     - r06_first_full_pass.rst
   * - 07
     - c4ed2e3
     - placement
     - -1.214
     - -208.2
     - not repaired
     - 
     - 
     - 1.951
     - r07_placed_paths_at_main.rst
   * - 08
     - 71e7724
     - placement
     - -0.001
     - -0.001
     - not repaired
     - 
     - 
     - 1.754
     - r08_single_mapping_round.rst
   * - 09
     - 249c697
     - placement, in run 06's outline
     - -0.004
     - -0.004
     - not repaired
     - 
     - 
     - 1.756
     - r09_fixed_outline.rst
   * - 10
     - 56bcfdf
     - power grid only, on the first full pass's placement and routed layout (IR 10.8 mV at 1.25 times the virus
       power, was 42.5 mV)
     - 
     - 
     - 
     - 
     - 
     - 
     - r10_power_grid_study.rst
   * - 11
     - d8b3519
     - GDS and the whole sign-off (stopped with two DRC decks unfinished)
     - -0.347
     - -13.78
     - -0.079
     - 0
     - not finished
     - 2.070
     - r11_frozen_design_full_pass.rst
   * - 12
     - 15ef535
     - global route, with the grid of run 10
     - -0.623
     - -38.2
     - +0.065
     - 0
     - 
     - 
     - r12_new_grid_global_route.rst
   * - 13
     - 15ef535
     - GDS with the grid of run 10 on run 12's global route; sign-off's layout, decks and timing only
     - -0.425
     - -15.25
     - -0.022
     - 0
     - 102,622 markers of the grid (TopVia1)
     - 2.070
     - r13_new_grid_routed.rst
   * - 14
     - 249e05f (sign-off at 04c42f8)
     - GDS and the whole sign-off: SIGNOFF OPEN, setup alone open
     - -0.350
     - -33.97
     - +0.031
     - 0
     - clean
     - 2.155
     - r14_closure_pass.rst
   * - 15
     - 3946858
     - hand-off views of run 14's database and their read-back (passed)
     - 
     - 
     - 
     - 
     - 
     - 
     - r15_views.rst
   * - 16
     - 3946858
     - memory BIST at gate level on run 14's netlist with SDF, slow and fast corners: 40 of 40 bank results pass at each
     - 
     - 
     - 
     - 
     - 
     - 
     - r16_mbist_gate_sim.rst
   * - 18
     - b797eb4
     - power by unit on run 14's database, workload against virus (``make power-units``): the virus draws 1.52 times
       the workload's power but less in fourteen small units and three SRAMs (fails)
     - 
     - 
     - 
     - 
     - 
     - 
     - r18_power_units.rst
   * - 17
     - de76bbf (RTL bdd1e9b)
     - GDS and the whole sign-off: SIGNOFF FAIL on one SRAM output's capacitance (64.55 fF against 64); setup, hold and
       every other check pass
     - +0.006
     - 0
     - +0.037
     - 0
     - clean
     - 2.182
     - r17_write_stage_and_eco.rst
   * - 19
     - 0c6a870 (RTL bdd1e9b)
     - run 17's database from eco2: skew stage with SRAM outputs buffered within 10% of their limit, finish and the
       whole sign-off; every check passes but the stale pending row
     - +0.006
     - 0
     - +0.037
     - 0
     - clean
     - 
     - r19_sram_output_margin.rst
   * - 20
     - 0c6a870 (RTL bdd1e9b)
     - run 19's database unchanged: the whole sign-off with the pending list empty gives SIGNOFF PASS, and so does
       the release run; the own checks, the views and the memory BIST of the routed netlist pass on it
     - +0.006
     - 0
     - +0.037
     - 0
     - clean
     - 2.182
     - r20_signoff_pass.rst
   * - 21
     - a88ad09 (RTL bdd1e9b)
     - power by unit on the finished database of dd0d21c with the new virus (loop gains kp 13 and ki 10, toggling
       idle sample ports): trackers, sample input, combiner, slicer and branch-b histogram pass; radius error and sum
       monitor within 1%, the second histogram SRAM of each pair at 0.70 (fails)
     - 
     - 
     - 
     - 
     - 
     - 
     - r21_virus_worst_case.rst
   * - 22
     - a72cb0f (RTL bdd1e9b)
     - eco to finish again with the folded ECO scripts (a layout byte-identical to run 19's) and ``make signoff`` with
       the run 21 virus: SIGNOFF PASS, 201.8 mW, every own check passes
     - +0.006
     - 0
     - +0.037
     - 0
     - clean
     - 2.182
     - r22_folded_eco_and_virus.rst
   * - 23
     - 1891b13 (RTL bdd1e9b)
     - hand-off views and memory BIST SDF of run 20's database with each corner's capacitance scale (slow 1.12, fast
       0.88): views and their read-back pass, the slow model's clock-to-output 60 ps later than run 20's; memory BIST
       passes on every bank at both corners
     - 
     - 
     - 
     - 
     - 
     - 
     - r23_corner_scaled_views.rst
   * - 24
     - b87d117 (RTL bdd1e9b)
     - power by unit on run 22's database with the virus over three histogram swaps (3,450 symbols, steady window
       576 to 3167, histogram check on window 2 after it): every SRAM, collar and monitor passes (second SRAMs 1.05);
       radius error 0.97, branch-a and sum histogram logic 0.95 and 0.97, combiner and slicer 0.99 and
       ``u_jtag_tap`` (one tck edge) still fail
     - 
     - 
     - 
     - 
     - 
     - 
     - r24_virus_three_swaps.rst
   * - 25
     - c299ae8 (RTL bdd1e9b)
     - proofs of sign-off's surviving mutants 93 and 97 (``make mutant-proofs``), outside the flow: each mutated
       module equals the RTL's at every output with ``scan_en`` low, by k-induction in 3 and 7 s, and each proof
       fails on an observable mutant of the same line
     - 
     - 
     - 
     - 
     - 
     - 
     - r25_mutant_proofs.rst
   * - 26
     - b532604 (RTL bdd1e9b)
     - droute to finish again with detailed route on the shared ECO steps (a layout byte-identical to run 22's),
       ``make signoff`` with the run 24 virus: SIGNOFF PASS, 202.0 mW, every own check passes; the kit's extra DRC
       rules on run 22's GDS: 862 rules, no marker
     - +0.006
     - 0
     - +0.037
     - 0
     - clean
     - 2.182
     - r26_droute_fold_and_signoff.rst
   * - 27
     - a4004a4 (RTL bdd1e9b)
     - global route: release 1.2 rebuilt as it stands, the figures before release 1.3's changes
     - -0.806
     - -13.8
     - +0.013
     - 0
     -
     - 1.845 (placed)
     - r27_global_route_judgement.rst
   * - 28
     - ae302ae
     - global route: the flow's changes, spares and the control-net copies, with release 1.2's datapath
     - -0.625
     - -28.9
     - +0.036
     - 0
     -
     - 1.852 (placed)
     - r27_global_route_judgement.rst
   * - 29
     - ae302ae with the radius error's first four changes (2468ef9)
     - global route: squared radius, ring lookup, saturation and the error multiplier's operand
     - -0.658
     - -19.9
     - +0.031
     - 0
     -
     -
     - r27_global_route_judgement.rst
   * - 30
     - db00c7e
     - global route: the rotators' and the error multiplier's adds as kept prefix trees
     - -0.589
     - -15.3
     - +0.021
     - 0
     -
     - 1.909 (placed)
     - r27_global_route_judgement.rst
   * - 31
     - c5cb1a4
     - global route: the error multiplier's stage 2 back to plain adds (main's RTL); rotator a's cones 0.27 to 0.7 ns
       worse than in run 30 from placement and clock spread
     - -0.859
     - -25.7
     - +0.028
     - 0
     -
     - 1.903 (placed)
     - r27_global_route_judgement.rst
   * - 32
     - f749f84
     - global route from run 31's tree: the ECO's sizing and buffering on the global routes after repair_timing
     - -0.750
     - -26.4
     - +0.041
     - 0
     -
     -
     - r27_global_route_judgement.rst
   * - 33
     - 390ad05
     - global route: run 30's error multiplier with run 32's global-route sizing (main's RTL); best of runs 27 to 33
     - -0.551
     - -18.0
     - -0.003
     - 0
     -
     - 1.909 (placed)
     - r27_global_route_judgement.rst
   * - 34
     - 30a62c7
     - global route: main before the carry-select saturation
     - -0.718
     - -23.9
     - +0.020 (fast)
     - 0
     - 
     - 1.910 (placed)
     - r34_carry_select_saturation.rst
   * - 35
     - 5d82f3d (rotator part)
     - global route: the rotator's carry-select saturation alone
     - -0.570
     - -22.2
     - +0.029 (fast)
     - 0
     - 
     - 1.899 (placed)
     - r34_carry_select_saturation.rst
   * - 36
     - 5d82f3d
     - finished layout of release 1.3's design; sign-off FAIL on one setup endpoint (-0.056 ns, squared radius) and tck clock slew at two pins (152.79 of 150 ps)
     - -0.056
     - -0.056
     - +0.031
     - 0
     - clean (main decks)
     - 2.221 (final)
     - r34_carry_select_saturation.rst
   * - 37
     - 5d82f3d with place_net_weight_max 7.4
     - global route: heavier timing-driven net weights in placement; not kept
     - -0.770
     - -13.2
     - +0.004 (fast)
     - 0
     - 
     - 1.882 (placed)
     - r34_carry_select_saturation.rst
   * - 38
     - 0facad4 (first three port mends)
     - detailed route, stopped: the bench's new bist_reset test found a defect in the mend
     - -0.627 (global route)
     - -7.2
     - +0.001 (fast)
     - 0
     - 
     - 
     - r38_port_defects.rst
   * - 39
     - 4663141 (every port mend), flow 03e9d74
     - sign-off: FAIL on setup (one endpoint) and on a misnamed crossing entry
     - -0.048
     - -0.048
     - passed
     - 0
     - clean
     - 
     - r38_port_defects.rst
   * - 40
     - 1a84e9c (RTL 4663141)
     - run 39's detailed route with the ECO round's buffer bound at 20 fF, finish, ``make signoff``: SIGNOFF PASS, 29
       passed; own checks as in the record
     - +0.078
     - 0
     - +0.035
     - 0
     - clean (main decks)
     - 2.222 (final)
     - r40_eco_buffer_bound.rst
   * - 41
     - 32ad4c1 (RTL 4663141)
     - run 40's first ECO round with a second round after it, finish, sign-off: SIGNOFF PASS, 29 passed (a first
       sign-off beside other jobs ran out of memory); own checks as in the record
     - +0.105
     - 0
     - +0.035
     - 0
     - clean (main decks)
     - 2.222 (final)
     - r41_second_eco_round.rst
