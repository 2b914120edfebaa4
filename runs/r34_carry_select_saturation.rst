Runs 34 to 37: carry-select saturation, and the first routed run of release 1.3
==============================================================================

Runs 27 to 33 (``runs/r27_global_route_judgement.rst``) left the rotators' error registers and the radius error's
``e_i`` and ``e_q`` as the worst cones at global route. Each of them ends in a saturation to 16 bits whose range test
read the top bits of a finished sum: after the carry tree, an XOR for each sum bit, a compare of three (rotator) or
twelve (radius error) bits, and a select that fans out to 16 register inputs. These runs take that test off the end
of the carry tree. All ran at 8 threads with the kit's nominal parasitics at global route.

The change (commit 5d82f3d)
---------------------------

- ``rtl/prefix_adder.sv`` gives the carry into each bit as well as the sum.
- **Rotator.** Bits 31 to 29 of a stage 2 product (bits 29 to 27 of its 30-bit add) decide the range. They equal the
  add's operand bits 29 to 27 plus the carry into bit 27, so both outcomes (in range, and the sign) are formed from
  three-bit adds of the operands for a carry of 0 and of 1 while the tree works, and the carry into bit 27 selects
  one. Where the error waits a cycle (``ERROR_WAIT`` > 0, not at ``LANES`` = 2) the old function stays.
- **Radius error.** Bits 33 to 22 of each 34-bit stage 2 sum must be all 0 or all 1. Whether ``left + right +
  carry`` equals a constant needs no carry chain: bit i of the sum equals the constant's bit exactly when the carry
  into bit i is ``left_i ^ right_i ^ K_i``, and that carry is the one bit i - 1 passes on when its own bit is right.
  Only bit 22's test waits for the carry into bit 22, which selects between the two precomputed outcomes.

No register was added or renamed. ``make equiv-saturation`` proves both modules equal to their 30a62c7 versions
(Yosys ``equiv_make``, ``equiv_simple -seq 2`` and ``equiv_induct -seq 2``; 4,894 and 2,819 cells proven, none
unproven), and ``make equiv-saturation-fails`` leaves 32 and 30 cells unproven on copies with one wrong term each.
Sign-off's bench passed 17 of 17 items, coverage 3 of 3 and mutants 2 of 2 (30 of 30 and 18 of 20, survivors 93 and
97 as before) on this RTL. Synthesis: 97,944 logic cells and 12,403 flops (sign-off's size: 97,957), against 100,364
for 30a62c7.

Global route
------------

.. list-table::
   :header-rows: 1

   * - figure (slow corner, ns)
     - run 34
     - run 35
     - run 36
   * - design
     - 30a62c7 (main before the change)
     - rotator change alone
     - 5d82f3d (rotator and radius error)
   * - synthesis, logic cells
     - 100,364
     - 99,599
     - 97,944
   * - placement WNS after repair / utilization
     - +0.025 / 55.5%
     - -0.055 / 55.2%
     - +0.086 / 54.9%
   * - tree, before / after repair
     - -1.499 / -0.106
     - -1.511 / -0.315
     - -2.658 / +0.020
   * - global route, before / after repair
     - -0.757 / -0.718
     - -0.712 / -0.570
     - -0.669 / -0.653
   * - global route TNS after repair
     - -23.9
     - -22.2
     - -18.1
   * - hold at global route, slow / fast
     - +0.126 / +0.020
     - +0.160 / +0.029
     - +0.186 / +0.044
   * - cells after global route
     - 135,123
     - 134,121
     - 132,560

Worst endpoints after global-route repair, grouped by register:

.. code-block:: text

   run 34                          run 35                               run 36
   error_b   -0.718  (30)          error_a   -0.570  (24)               error_b   -0.653  (30)
   e_q       -0.427  (15)          e_i       -0.509  (15)               error_a   -0.550  (16)
   error_a   -0.391  (30)          u_rotator_a.re_part  -0.461  (14)    g_hist[2]...radius_sq  -0.406  (9)
   g_hist[2]...radius_sq  -0.254   u_rotator_b.digits_p -0.353  (13)    u_tracker_a.cross_b    -0.153
                                   error_b   -0.296  (14)

The radius error's change took ``e_i`` and ``e_q`` off the list (run 36: none below zero), and with them the
rotators' partial products that ``e_i`` feeds. The rotators' error registers stay the worst cone, by an amount that
moves between branch a and b from run to run (error_b -0.718, -0.296 and -0.653 ns in runs 34 to 36 with the same
rotator RTL in runs 35 and 36). Run 36's worst path, ``u_rotator_b.re_part[122]`` to ``error_b[29]``, is 23 gates
from 2.93 to 9.69 ns: the stage 2 rows and the carry tree to 7.92 ns, where a buf_8 and a buf_16 carry one tree node
to its loads (0.35 ns), then the sum bit (xor2_1), the carry select (nand2b_2 and a22oi_1, 0.65 ns) and a buf_4
before the register (0.31 ns). The launch clock arrives at 2.466 ns and the capture clock at 2.205 ns (0.11 ns of it
given back as reconvergence pessimism).

Run 36 went on to detailed route, against the gate of -0.44 ns that ``runs/r27_global_route_judgement.rst`` set.
Eleven global routes in runs 27 to 36 read between -0.55 and -0.86 ns, and the same RTL moved by up to 0.42 ns
between runs (error_b, runs 35 and 36), so a further global route would not decide more than a routed one; runs 11, 14
and 17 put the global-route reading 0.25 to 0.43 ns below the extracted one. The routed run measures that offset
for this flow, which the plan for release 1.3 asks for after the first routed run.

Run 37: the placer's net weights
--------------------------------

In every run, the placer's two timing-driven iterations read the worst slack as -25 ns (``GPL-0106 Timing-driven:
worst slack -2.4999999e-08``), while the design placed without timing repair reads -3.5 ns at worst (run 36's
netlist, placed again alone at 4 threads with a report straight after global placement). The timing-driven weights
run from 1 to their maximum between the tenth percentile and that worst slack, so with the default maximum of 1.9 a
net on a real -3.5 ns path weighed about 1.1. Run 37 (5d82f3d with ``place_net_weight_max`` 7.4) sets the maximum
so that such a net weighs 1.9. Which net reads -25 ns inside the placer was not found: a probe that called the
resizer's slack search outside the placer crashed (signal 11 in ``insertBufferBeforeLoads``).

Run 37 placed at -0.031 ns after repair (run 36: +0.086), read -0.051 ns after the tree (+0.020) and -0.770 ns at
global route after repair (-0.653), with TNS -13.2 ns against -18.1 ns and fast-corner hold +0.004 ns. The placer
still reported -25 ns as its worst slack. Its worst endpoints:

.. code-block:: text

   error_b   -0.770   (15 endpoints)
   g_hist[1].u_histogram.radius_sq   -0.492
   u_rotator_b.rotated_re            -0.479
   error_a   -0.303   (16)
   g_hist[2].u_histogram.radius_sq   -0.299

The heavier weights took total negative slack down and the worst path up, within the spread seen between runs 35
and 36, so main keeps the default weights and run 37's setting is not committed.

Detailed route and ECO of run 36
--------------------------------

Run 36 went on from its global route at 8 threads: detailed route 63 minutes to no marker (one antenna round), then
the two ECO rounds and the finish stage. Slow-corner setup at each stage, with sign-off's capacitance scale on
extracted wires from detailed route on:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold, fast (ns)
     - worst endpoint
   * - placement, after repair (ideal clocks)
     - +0.086
     - 0
     -
     -
   * - tree, after repair
     - +0.020
     - 0
     - +0.044 (global route)
     -
   * - global route, after repair
     - -0.653
     - -18.1
     - +0.044
     - ``error_b[29]``
   * - detailed route
     - -0.414
     - -7.74
     - -0.001
     - ``e_q[3]`` to ``u_rotator_a.im_part[131]``
   * - ECO round 1 (99 upsized, 9 buffers, 8 slew repairs)
     - -0.142
     - -0.18
     - +0.030
     - ``u_rotator_a.re_part[120]`` to ``error_a[22]``
   * - ECO round 2 (6 upsized, 4 buffers)
     - -0.056
     - -0.056
     - +0.031
     - ``u_combiner.z_q[11]`` to ``g_hist[2].u_histogram.radius_sq[23]``
   * - sign-off (func and mbist, slow)
     - -0.056141
     - 1 of 27,137 endpoints
     -
     - the same

Offsets measured on this run: global route read 0.24 ns below detailed route and 0.60 ns below sign-off; the ECO
rounds gained 0.36 ns. Sign-off's slack equals the second ECO round's to the picosecond.

Sign-off (``make signoff`` on commit 5d82f3d, ``build/signoff/full``): ``SIGNOFF FAIL``, 27 checks passed, two
failed:

- **slack**: setup -0.056 ns at the slow corner in func and mbist, one endpoint, the radius error's squared radius
  (``z_q[11]`` to ``radius_sq[23]``). The path is 22 gates, most of them nand3_1, nand4_1, a221oi_1 and o21ai_1, the
  kit's only sizes, which is why neither ECO round could lift it: synthesis mapped the squared radius's final add as
  a carry chain. Every other endpoint of every mode and corner meets zero. Hold: +0.0305 ns at worst (fast corner, func and mbist;
  target +0.030), +0.166 ns at the slow corner; shift mode setup +1.214 ns.
- **clocks**: clock slew 152.79 ps against 150 ps at the typical corner on ``u_jtag_tap.state[0]`` and one other tck
  pin (2 of 12,499 clock pins), in all three modes. Release 1.2 passed this item.

Passed on the same database: lock, design, size (97,957 cells), structure, placement, bench (17 of 17), equiv,
coverage, crossings, antenna, rtl (297 of 38,810 compare points on 20,000 random cycles), grid, macros, LVS (10 of 10,
with the 960 spares and 384 ties), DRC (main decks), parasitics, electrical (28 of 28), corners, power (203.8 mW
virus, typical), gatesim (24 of 24), mutants, exceptions, constrained, sdc, ir, routing and goals.

The project's own checks on the same database:

- ``make check-clock``: clk_dsp insertion 1.807 ns and skew 0.286 ns at the slow corner (targets 3.0 and 0.40 ns;
  release 1.2: 2.108 and 0.523 ns), 0.186 and 0.122 ns of skew at typical and fast. No skew stage.
- ``make ir-check``: 9.09 mV on VDD and 10.10 mV on VSS at 1.25 times the virus power (limit 22 mV), Metal1 at 0.985
  of its current limit at worst (VSS).
- ``make check-floorplan``: passed, 54.9% utilization, 96 spare clusters with 1,344 cells all found, 20.6 um from
  their grid points at most, none on a chain.
- ``make xcheck``: ``RESET X PASS: 8215 checks``.
- ``make scan-shift`` first failed: ``netlist has 12499 scan flops, chain file lists 12403``. The 96 spare flops
  are scan flops off every chain, and the check counted them. It now counts the spare flops by the settings' prefix,
  requires one for each of the 96 clusters, and compares the rest with the chain file: all eight chains then passed
  (``SCAN SHIFT PASS: 8 chains``, 297 s). A copy of the netlist with one spare flop renamed fails with ``netlist has
  95 spare scan flops, the settings give one for each of 96 clusters``. ``make scan-shift-fails`` passed again with the changed
  script on run 36's netlist (the unparsed chain line, and chains 3 and 5 failing alone).
- ``make repeater-chains``: 8 in series at most on the watched nets on the placed database and on the final one
  (limit 8, PASS); the acquisition's own ``bist_hold`` copy, left out, has 14.
- ``make views``, ``views-check`` (``VIEWS CHECK PASS``, slow setup arc -1.0175 ns in the model against -0.8777 in
  the block, within its 0.158 ns bound) and ``views-check-fails`` (every bad case rejected), with the spare list
  ``diveq_spares.csv`` (86,910 bytes).
- ``make mbist-sim``: FAIL. The slow corner gave ``MBIST GATE PASS: 4 runs, 40 bank results``. At the fast corner all
  40 bank results read ``PASS bank_fail 0``, but the script stopped on ``MBIST SIM FAIL: fast: 674 unparsed lines (SDF
  messages among them)``, Icarus's SDF annotation messages that its parser does not know for this netlist, so the
  fast corner is a miss until the parser reads them. ``mbist-sim-fails`` was not run.
- ``make power-units``: FAIL, as in release 1.2: the virus draws 350.9 mW against the workload's 239.6 mW (1.46
  times), and less than the workload in u_radius_error (0.98), g_hist[0] and g_hist[2]'s histogram logic (0.95 and
  0.97), u_hist_a0 (1.00 by value, below by the check's rounding), u_combiner, u_slicer and u_jtag_tap.

Not run on this database: the kit's extra DRC rules (``make drc-extra``, about two and a half hours on three cores),
since the layout is not signed off and a release needs another route; and the release run.

Pictures: ``runs/r36_layout.png`` (``make layout-png``) and ``runs/r36_ir_drop_vdd.png`` (``make ir-map``, 0 to 22 mV,
the scale of run 06's map).

What limits setup now, and the next attempt's fixes:

- the squared radius's final add, mapped as a carry chain (the one failing endpoint): its rows can go through
  full-adder levels into the kept Sklansky tree, as the rotator's and error multiplier's do. A first version of that
  change was written; Yosys's equivalence proof against 5d82f3d did not finish in 900 s on the loaded machine, so it
  is neither proved nor committed;
- ``e_i`` and ``e_q`` drive both rotators' operand multiplexers across the die (four wire buffers, 0.78 ns, at
  detailed route): one copy of each register by rotator;
- single-size gates (xor2_1, a22oi_1, a221oi_1) on nets of 40 to 80 fF at the rotators' error registers, which the
  ECO rounds buffer only where the net is long;
- the tck tree's slew at two pins, 2.8 ps over, a larger buffer at that leaf.


``runs/signoff.csv`` is sign-off's own record of this run (``make signoff`` runs it with ``--record``), and so holds
run 36's figures in place of run 26's.
