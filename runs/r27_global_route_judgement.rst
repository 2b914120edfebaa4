Runs 27 to 33: release 1.3's changes judged at global route
============================================================

Release 1.2 met setup only by delaying the squared-radius register's clock (the skew stage) and by 6 ps. Release 1.3
takes the skew stage out, so the datapath itself must reach +0.100 ns at sign-off. Global route reads 0.25 to 0.43 ns
worse than the extracted design (runs 11, 14 and 17), so detailed route starts only when global route reads -0.44 ns
or better. These runs went to global route alone, at 8 threads, with the kit's nominal parasitics. Each decided
what the next one changed.

- **Run 27** rebuilt release 1.2 (commit a4004a4) as it stands, for the figures before any change.
- **Run 28** (commit ae302ae) added the flow's changes: the ECO and global-route margins at +0.1 ns, the skew stage
  removed, the grid built right in the power grid stage, 96 clusters of spare cells, and the slot sequencer and
  ``bist_hold`` copies by region. The datapath RTL was release 1.2's.
- **Run 29** (commit ae302ae with the radius error's first four RTL changes) regrouped the squares' partial
  products (the tallest column of both squares and the correction 13 bits instead of 15), read the ring for both candidate indices, saturated the error on a short
  compare, and fed the error multiplier from the output register.
- **Run 30** (commit db00c7e) made every carry-propagate add of the rotators (lane sums, digit sums, stage 2
  products) and of the error multiplier a parallel-prefix tree fed by explicit full-adder rows, with the tree's levels
  kept as nets so that synthesis does not fold them back into ripple chains. Kogge-Stone trees on every add took
  synthesis to 106,512 logic cells against sign-off's ceiling of 102,000, so the kept trees are Sklansky trees and the
  stage 1 digit sums and error slices stay plain adds (100,410 cells).
- **Run 31** (commit c5cb1a4) took the error multiplier's stage 2 back to plain adds, since with its tree kept the
  radius error's own error register read worse at global route in a four-thread trial run.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, ns)
     - run 27
     - run 28
     - run 29
     - run 30
     - run 31
   * - synthesis, logic cells / flops
     - 96,158 / 12,354
     - 95,133 / 12,403
     - 100,088 / 12,403
     - 100,410 / 12,403 (sign-off's count)
     - 99,995 / 12,403
   * - placement WNS after repair
     - +0.040
     - -0.104
     - +0.053
     - +0.224
     - -0.269
   * - tree, before / after repair
     - -1.208 / -0.073
     - -1.682 / -0.155
     - -1.426 / -0.019
     - -1.355 / +0.109
     - -0.770 / -0.410
   * - global route, before / after repair
     - -0.874 / -0.806
     - -0.572 / -0.625
     - -0.702 / -0.658
     - -0.744 / -0.589
     - -0.970 / -0.859
   * - global route TNS after repair
     - -13.8
     - -28.9
     - -19.9
     - -15.3
     - -25.7
   * - hold at global route, fast
     - +0.013
     - +0.036
     - +0.031
     - +0.021
     - +0.028
   * - cells after global route
     - 129,389
     - 129,230
     - 134,639
     - 135,069
     - 134,494
   * - worst cone at global route
     - squared radius (``z_q`` to ``rho``), 22 gates
     - ``e_i[1]`` to rotator a's partial products
     - rotator b's stage 2 sum and saturation into ``error_b``
     - rotator a's stage 2 sum and saturation into ``error_a``
     - rotator a's stage 2 sum into ``error_a``, and rotator a's squared radius (-0.816)

Run 27's worst endpoints after global-route repair, grouped by register (78 below +0.1 ns):

.. code-block:: text

   g_hist[2].u_histogram.radius_sq[22]   -0.806   (the radius error's rho, named by the sum histogram's input)
   u_radius_error.distance[21]           -0.361
   error_a[12]                           -0.347
   u_rotator_a.digits_q[1]               -0.313
   e_q[13]                               -0.196

The squared-radius path was 20 gates of nand3_1 and nand4_1 in series, each 0.3 to 0.6 ns: a carry chain, not a wire.
After the radius error's changes (run 29) only three cones stay below -0.06 ns, all in the rotators, and the squared
radius is at -0.235 ns:

.. code-block:: text

   error_b   -0.658     (31 endpoints)
   error_a   -0.500     (27)
   u_rotator_a.im_part   -0.351
   g_hist[2].u_histogram.radius_sq   -0.235
   e_i       -0.054

The rotator's stage 2 sum of eight partial products and its saturation had been mapped by synthesis as ripple
chains, as had the stage 1 digit sums and the lane sums. Run 30 takes the rotator's and the error multiplier's adds
as parallel-prefix trees fed by explicit full-adder rows. Its worst endpoints after global-route repair (86 below
+0.1 ns):

.. code-block:: text

   error_a   -0.589   (30 endpoints)
   error_b   -0.327   (25)
   e_i       -0.301   (10)
   g_hist[0].u_histogram.radius_sq   -0.146   (rotator a's squared radius)
   u_rotator_a.im_part   -0.137
   e_q       -0.113

The worst path, ``u_rotator_a.re_part[40]`` to ``error_a[22]``, is 22 gates from 3.03 to 9.59 ns. It ends on the
saturation select, an a22oi_1 whose output drives 8 loads and a buf_4 to 8 more (0.85 ns together), and its launch
clock arrives 0.14 ns after the capture clock.

A first try of run 30's netlist stopped in global placement: the timing-driven iteration's rebuffering failed with
``[CRITICAL RSZ-2008] buffering pin _171368_/Y: wire step options empty`` on an xnor2_1 of the error multiplier's
kept tree (from commit b38ffbe, with Kogge-Stone trees). Setting dont_touch on that net moved the failure to the next
such net, and keeping the timing-driven repair virtual (``-keep_resize_below_overflow 0``) did not avoid it. The
Sklansky trees of run 30 placed without it.

Run 28's global-route repair made the worst slack worse (-0.572 to -0.625 ns) while it took TNS from -72.3 to
-28.9 ns. Repair to the +0.1 ns margin works on TNS and may give up the worst path. Runs 27 and 28 differ in the
flow as well as in the cells, so the spares' own cost is read at placement (``doc/plan.rst``, *Spare cells*):
+0.040 to +0.022 ns, with the same worst path.

Longest repeater chains on the placed databases (``make repeater-chains``, limit 8 in series on the watched control
nets):

.. list-table::
   :header-rows: 1

   * - net
     - run 27
     - run 28
   * - ``bist_hold``
     - 13 (639 loads, one net)
     - 7 at most over five copies; the acquisition's own copy 11 (443 loads), outside the limit
   * - ``slot_cycle``
     - 10 (396 loads)
     - 6 at most, one copy for each FIR lane
   * - ``slot_start``
     - 9
     - 2
   * - verdict
     - FAIL, four nets over 8
     - PASS

Run 31's worst endpoints (93 below +0.1 ns):

.. code-block:: text

   error_a   -0.859   (30 endpoints)
   g_hist[0].u_histogram.radius_sq   -0.816   (10, rotator a's squared radius)
   g_hist[2].u_histogram.radius_sq   -0.381   (9, the radius error's rho)
   u_rotator_a.im_part   -0.367
   u_rotator_a.rotated_re   -0.364
   error_b   -0.287   (19)

Runs 30 and 31 differ only in the radius error's stage 2, yet rotator a's cones moved by 0.27 ns and its squared
radius by 0.7 ns, while rotator b stayed within 0.04 ns. The same RTL also read differently at 4 and 8 threads (the
error multiplier's trees of run 30 gave -0.788 ns at 4 threads). The spread is that of placement and repair, not of
logic depth, and three causes show in run 31's worst path (``u_rotator_a.re_part[38]`` to ``error_a[17]``):

- **Clock.** The launching flop's clock arrives at 2.430 ns and the capturing flop's at 2.172 ns, so 0.26 ns of the
  miss is the tree's spread between the two register groups of one unit.
- **Weak gates on long nets.** An a221oi_1, the kit's only size, drives 43 fF in 0.78 ns. Repair after global route
  does not buffer, since rebuffering is left out of its moves (runs 03 and 14 strung chains with it).
- **Register placement.** Rotator a's squared-radius register sits by its histogram, so the last 0.7 ns of its path
  are four wire buffers.

These are the next attempt's fixes, to be judged at global route again: the rotators' register groups balanced by
the tree (or grouped under one clock gate), a buffer after single-size gates on the nets that placement reads as long,
and the squared-radius and error registers placed with their cones.

Run 32 (run 31's tree database, commit f749f84) tried the second of these in the global-route stage: after
repair_timing, the ECO's own sizing and buffering (``flow/eco_setup.tcl``) runs on the global routes to the same
+0.1 ns margin. It upsized 141 cells in three rounds and put a buf_4 after two single-size gates
(``route_setup.txt``):

.. code-block:: text

   start, below the margin of 0.100 ns: slow setup WNS -0.917 ns, TNS -34.024 ns
   round 1: _140492_ sg13g2_inv_2 -> sg13g2_inv_4, WNS -0.852 TNS -27.990
   round 1: place30555 sg13g2_buf_4 -> sg13g2_buf_8, WNS -0.767 TNS -27.129
   buffer: sg13g2_buf_4 after _145475_ (sg13g2_a221oi_1, 0.0368 pF, 0.738 ns on net _066717_)
   upsized 141, buffers 2
   end, against zero: WNS -0.219 ns, TNS -0.473 ns

After legalization and the stage's second global route the same design read -0.750 ns (TNS -26.4 ns), against
run 31's -0.859 ns. The second route alone took back 0.53 ns of what the repair saw on the first route's wires, so
a global-route figure after repair carries that much of the router's own spread. Run 32's worst endpoints:

.. code-block:: text

   error_a   -0.750   (30 endpoints)
   g_hist[0].u_histogram.radius_sq   -0.597   (10)
   u_rotator_a.im_part   -0.388
   error_b   -0.369   (20)
   g_hist[2].u_histogram.radius_sq   -0.332
   u_tracker_a.cross_b   -0.312

The global-route stage keeps the ECO's sizing, since it gained 0.11 ns at 20 s of run time (route stage 595 s
against 575 s). The gate of -0.44 ns is still missed by 0.31 ns, on rotator a's cones.

Run 33 (commit 390ad05) put run 30's error multiplier back, with the global-route stage of run 32. Its placement
and tree equal run 30's (+0.224 and +0.109 ns, the same netlist at the same 8 threads). Global route read -0.744 ns
before repair and -0.551 ns after (TNS -18.0 ns), the best of these runs, with 85 upsizes and 3 buffers. Fast-corner
hold read -0.003 ns after the second route, which the ECO rounds' hold repair is to take up. The plain adds of run
31 had come from a four-thread trial in which the kept tree read worse; at the project's 8 threads the kept tree
read better twice (runs 30 and 33), so main keeps it. Run 33's worst endpoints:

.. code-block:: text

   error_a   -0.551   (30 endpoints)
   error_b   -0.409   (28)
   e_i       -0.361   (11)
   e_q       -0.126
   u_rotator_a.im_part   -0.112
   u_rotator_a.re_part   -0.106

The gate of -0.44 ns is missed by 0.11 ns, on rotator a's error register.

Checks on the way
-----------------

- **Grid.** The power grid stage now removes the TopVia1 arrays that lie inside a larger one, puts every feeder
  finger and its arrays on the 5 nm drawing grid, and stops if any fault is left. On run 27's grid database the same
  test counts 224 and 208 TopMetal1 or TopVia1 shapes off the grid and 2,615 and 2,550 covered arrays on VDD and VSS.
  The new stage's grid, dumped box by box (122,953 boxes), equals run 27's grid after release 1.2's finish-stage
  repair exactly.
- **Spares in the netlist.** A first netlist with the spares gave each tie cell and its net one name, which Yosys
  rejects in Verilog (``Cannot add cell `\spare_c00_r00_tie0' because a signal with the same name was already
  created``), so sign-off's equiv and structure could not read it. The tie nets now take a ``_net`` suffix. On a tree
  database with the spares and the nets so named, sign-off's ``equiv`` passed 6 of 6 items and ``structure`` 7 of 7,
  and ``size`` passed.
- **Bench.** Sign-off's bench on commit db00c7e passed 17 of 17 items, 12 cycles per symbol and 22 cycles of
  latency. The radius error's assertion that its output register holds the z register's symbol when the partial
  products load is not evaluated there, since the bench builds without assertions.

Not run on these databases: detailed route and everything after it. The runs are kept only as these figures.
