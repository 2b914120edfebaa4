Run 08: one mapping round, Booth rotator, rotator control kept apart
====================================================================

Commit 71e7724, ``make place`` on 4 threads.

Run 07 left every failing path at 25 to 30 cells of logic, and the synthesis log showed why: of the four mapping rounds
in the ABC script, the three after the first made the best delay worse (1,184 to 1,583 units) while the mapper
recovered area on every path up to that delay. The script now stops after the first round. Synthesis takes half the
time, the deepest register-to-register path has 20 cells, and the design is 4% smaller.

Two rotator changes went in with it. Synthesis had merged the stage valids of both rotators, so ``r_valid_a`` and
``u_rotator_a.back_go`` drove the multiplier selects of rotator b across the middle of the block (run 07 had 75
failing endpoints in rotator b from those two flops). The stage valids now run on a gated clock of each rotator's own.
The multiplier takes its registered operand in radix-4 Booth digits, so the first stage is a select of one or two
copies and one add instead of two adds, and the operand register now also loads the cosine and sine in the cycle before
the back-rotation, which leaves one select in front of the multiplier for the late operands (the tracker's cosine and
sine, the radius error). The cycle of every stage is unchanged, and the bench passed bit for bit before the run (the
first version had an inverted carry bit widened before the inversion, which the bench caught at symbol 0).

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - run 08
   * - logic cells after synthesis
     - 96,319
     - 92,199
   * - flops / clock gates
     - 11,770 / 275
     - 11,790 / 277
   * - placed cells
     - 129,050
     - 112,148
   * - cell area (mm2)
     - 1.951
     - 1.754
   * - core (mm2), from the synthesized area
     - 4.646
     - 4.461
   * - utilization
     - 52.6%
     - 50.4%
   * - WNS / TNS before setup repair (ns)
     - -2.233 / -581.6 (1,773 endpoints)
     - -0.909 / -104.3 (118 endpoints)
   * - WNS / TNS, func and mbist (ns)
     - -1.214 / -208.2
     - -0.001 / -0.001
   * - WNS shift (ns)
     - +1.784
     - +0.985
   * - synthesis / placement time
     - 152 s / 776 s
     - 74 s / 313 s

The placed target (WNS no worse than -0.36 ns) is met with 0.36 ns to spare. The worst path is still the lane sum of
branch a, now into the Booth operand register; setup repair brought it from -0.909 ns to zero:

::

   0.350    0.350 v acc_q_a[37]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   ...
   0.126    6.662 v _134132_/Y (sg13g2_o21ai_1)
            6.662 v u_rotator_a.digits_p[7]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
           -0.001   slack (VIOLATED)

After repair no group of endpoints is worse than -0.001 ns. The nearest are the lane sums of both branches, the radius
error into ``e_i``, the combiner into the sum histogram and into the trackers, and the rotators' second stage into the
error registers, all at 0.0 to +0.07 ns because repair stops at zero. The shift mode's worst path is the reset from
``rst_dsp_n`` through the repair's buffer chain to the FIR lanes, bounded by one clk_dsp period (+0.985 ns).

The utilization fell below the 52% of the floorplan target, because the outline follows the synthesized area with a
growth allowance taken from the earlier, deeper netlist (30%; placement added 22% here). The floorplan check holds it
only to its ceiling, and the outline is fixed from the placed design at RTL freeze.

We also tried, on the rotator alone, copying the lane accumulators into the rotator for a cycle and saturating r in the
second multiplier stage instead, which keeps every cycle of the schedule. With ideal clocks and a small trial
placement it moved 1.2 ns of failure from the lane sum into the saturation of r, so it was not taken.

Not checked here: hold (not repaired before the tree), the clock tree and routing, and the other LANES settings,
which elaborate but are not simulated.
