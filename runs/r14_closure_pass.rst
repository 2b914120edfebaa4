Run 14: flops kept one for one, buffered gate enables, the new grid and an ECO stage
=====================================================================================

Commit 249e05f's flow from synthesis to GDS (``make finish``, 8 threads), then the whole sign-off (``make
signoff-run``, commit 04c42f8, whose flow files equal 249e05f's) and the project's own checks. The RTL is the frozen
RTL of commit 7fdb498.

What changed against run 11, each for a cause that run 11 or run 13 showed:

- Synthesis keeps every flop of the RTL. Yosys's synth steps run without FSM recoding and with ``opt -keepdc``, so that
  opt_merge no longer merges flops that share their inputs. In run 11 it had merged the BIST collars' address and
  control pipelines across the ten banks, the lanes' valids and slot counters, the trackers' stage pipelines and the
  histograms' step counters, and sign-off's ``rtl`` check could not pair 2,231 registers. The cost is 308 flops
  (12,098 against 11,790) and 4,246 logic cells (96,445 against 92,199), since the logic behind the unmerged flops is
  no longer shared.
- After the clock gates are split, a buf_8 in the middle of each gate's copies drives their GATE pins (267 buffers).
- Placement and the tree repair setup to 0.3 ns beyond the clock, and slew and capacitance 20% and 25% inside the
  limits.
- The grid of run 10, with the finish stage's repair of its TopVia1 arrays and feeder fingers (run 13).
- A new ECO stage repairs slew, capacitance, setup and hold on the extracted wires of the detailed route, read with
  sign-off's corner scaling (capacitance times 1.12 at the slow corner and 0.88 at the fast), and routes again.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS / TNS, slow (ns)
     - hold WNS, slow / fast (ns)
     - other
   * - synthesis
     - 72 s
     -
     -
     - 96,445 logic cells, 12,098 flops, 277 clock gates
   * - placement (chains stitched)
     - 343 s
     - +0.032 / 0
     - not repaired
     - 117,512 cells, 1.828 mm2, 53.6%
   * - clock trees, after repair
     - 283 s
     - -0.093 / -0.489
     - +0.132 / +0.048
     - 1,166 gate copies, 267 enable buffers, 126,800 cells
   * - global route, after repair
     - 411 s
     - -0.670 / -24.5
     - +0.162 / +0.025
     - no overflow, 9.05 m
   * - detailed route
     - 4,014 s
     - -0.424 / -29.8 (sign-off's extraction)
     - +0.066 / -0.018
     - 0 markers, 0 opens, 1 antenna net
   * - ECO stage
     - 2,532 s
     - -0.350 / -34.0
     - +0.139 / +0.031
     - 11 cells added, 19 resized, 191 nets rerouted, 0 markers, 0 antenna nets

The placement database was written again after the run: ``make signoff`` in the project's build folder found stamps
that held the run's own folder name and began the flow again from the floorplan, and it was stopped at placement.
Placement alone was then rerun from the same grid (its scan chains and slack came out identical) and the stamps were
made independent of the folder (commit 6548079). Every later stage's database is the run's own.

Sign-off
--------

``SIGNOFF OPEN``: 28 checks passed, and the only open one is setup at the slow corner. Timing, by mode and corner
(ns):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - -0.350 (TNS -33.97, 313 endpoints)
     - +1.802
     - +2.386
     - +0.139
     - +0.082
     - +0.031
   * - shift
     - +0.837
     - +3.352
     - +4.790
     - +0.139
     - +0.082
     - +0.032
   * - mbist
     - -0.350 (TNS -33.97, 313 endpoints)
     - +1.802
     - +2.386
     - +0.139
     - +0.082
     - +0.031

Lines from sign-off's output:

.. code-block:: text

   OPEN  slack        58 of 60 items passed, 927 s
         fail setup/func/slow_1p08V_125C: -0.34957 ns (at least 0), u_update_a.round_re$_DFF_PN0_/Q to coeffs_a[0]$_DFF_PN0_/D; 313 of 26495 endpoints miss, by 33.97 ns in all
   PASS  electrical   28 of 28 items passed, 920 s
   PASS  drc          3 of 3 items passed, 1392 s
   PASS  ir           2 of 2 items passed, 1733 s
   SIGNOFF OPEN diveq (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Items by class, run 11 (old grid, merged flops) against run 14:

.. list-table::
   :header-rows: 1

   * - class
     - run 11
     - run 14
   * - setup
     - -0.347 ns, 115 endpoints (51 clock-gate enables)
     - -0.350 ns, 313 endpoints, none on a clock-gate enable
   * - hold
     - -0.079 ns slow, -0.015 ns fast, on SRAM BIST inputs
     - met, +0.031 ns at the fast corner
   * - slew
     - 96 GATE pins at up to 3.157 ns
     - none
   * - capacitance
     - 4 SRAM A_DOUT pins at up to 77.1 fF
     - none
   * - antenna
     - 1 net (ratio 209)
     - none
   * - routing and LVS shorts
     - 1 (Metal5)
     - none
   * - IR drop at the virus power
     - 31.5 mV (2.62%)
     - 7.89 mV (0.66%) at 198.1 mW
   * - rtl
     - 2,231 registers and 90 SRAM inputs unproved
     - passed; 480 of 37,895 points rest on random cycles (multiplier products)
   * - DRC, main decks
     - no verdict (the extra decks had not finished)
     - clean; the extra rules are left out above 10,000 cells

The routed lengths of run 11's four worst SRAM output nets went from 289, 279, 368 and 274 um to 127, 41, 114 and
231 um (``scripts/def_net_length.py``): placement repair with the capacitance margin put a buffer beside the SRAM where
the capture flop sat far away.

The 313 setup misses are 283 tap-update registers of branch a (``coeffs_a``, from ``u_update_a.step_re`` and
``round_re``, worst -0.350 ns), 16 rotator registers (``u_rotator_a.digits_p``, ``im_part``, ``error_b``, worst
-0.272 ns), three squared-radius registers and one register-port read. The worst path is the coefficient adder of the
update lane: 17 gates from ``round_re`` to ``coeffs_a[0]``, then two buffers to the tap register. Branch b's update
lane, the same logic, meets timing. Three repairs were tried on this class:

1. placement and the tree repaired to 0.3 ns beyond the clock, which stopped at +0.032 ns placed and -0.093 ns after
   the tree;
2. the ECO stage on sign-off's extraction, which took WNS from -0.424 to -0.350 ns (20 cells resized, 56 pin swaps),
   limited because the resizer has no parasitics for the nets it changes (EST-0027) and stops early;
3. the same ECO with the repair judged on placement parasitics and 0.35 ns of margin (outside the flow, on a copy of
   the detailed route), which resized 114 cells and gave -0.420 ns and TNS -24.6 ns, and left fast hold at -0.016 ns.

None moves the adder's depth. The next step is the register stage in the adaptation path that the latency budget
allows (22 of 24 cycles used).

The project's own checks on the same database all passed: ``make check-clock`` (table below), ``make scan-shift``
(all eight chains exact: six of 1,984 or 1,985 flops on clk_dsp, 77 on clk_reg, 115 on tck), ``make ir-check``,
``make check-floorplan`` and ``make xcheck`` (8,215 checks).

.. list-table::
   :header-rows: 1

   * - corner
     - clk_dsp insertion / skew (ns)
     - clk_reg (ns)
     - tck (ns)
   * - slow
     - 1.904 / 0.318
     - 0.924 / 0.125
     - 0.911 / 0.083
   * - typical
     - 1.214 / 0.202
     - 0.589 / 0.074
     - 0.587 / 0.058
   * - fast
     - 0.834 / 0.140
     - 0.406 / 0.059
     - 0.396 / 0.033

IR drop at 1.25 times the virus power (247.6 mW, typical corner), ``make ir-check``: 8.87 mV on VDD and 9.87 mV on VSS
against 22 mV, with the worst current density at 70% of the kit's limit on Metal1 (VSS) and 34% on Metal5. The maps
are ``r14_ir_drop_vdd.png`` and ``r14_ir_drop_vss.png``, on the 0 to 42.5 mV scale of run 06's map. The worst drop
lies at the west end of the logic band, the part farthest from any supply pin.

The kit's extra DRC rules are left out of the configuration above 10,000 cells. They were run once on this GDS on
their own (``signoff run --only drc`` with ``extra_rules = true`` in a copy of the configuration, its own ``--out``,
from 22:58): the decks extra 1, 2, 3 and 5 finished within 38 minutes with no marker, and extra 0 and 4, each flat on
one thread, had not finished after 76 minutes and were stopped at the end of the session, so that run has no
verdict.

Not run: the DRC density rules, and a release run, since sign-off did not pass.
