Run 09: run 08's design in the outline first fixed from run 06
==============================================================

Commit 249c697, ``make place`` on 4 threads. RTL and synthesis as in run 08. The outline is the one first fixed from
run 06's placement (core 3,246.72 x 1,447.74 um), where run 08 still sized its core from the synthesized area. This
run checks that the timing of run 08 holds in a fixed outline.

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 09
   * - core (mm2)
     - 4.461
     - 4.700
   * - placed cells
     - 112,148
     - 112,331
   * - cell area (mm2)
     - 1.754
     - 1.756
   * - utilization
     - 50.4%
     - 47.9%
   * - WNS / TNS before setup repair (ns)
     - -0.909 / -104.3 (118 endpoints)
     - -0.742 / -98.3 (105 endpoints)
   * - WNS / TNS, func and mbist (ns)
     - -0.001 / -0.001
     - -0.004 / -0.004
   * - WNS shift (ns)
     - +0.985
     - +1.971
   * - placement time
     - 313 s
     - 297 s

The worst path is again the lane sum of branch a into the rotator's operand register, brought to zero by setup repair:

::

   0.406    0.406 ^ acc_i_a[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
   ...
   0.195    6.612 v wire41487/X (sg13g2_buf_2)
   0.089    6.701 ^ _134470_/Y (sg13g2_nand2_1)
            6.701 ^ u_rotator_a.digits_q[10]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
           -0.004   slack (VIOLATED)

The next endpoints are the radius error into ``e_q`` and the rotator's second stage into ``error_a`` (+0.003 ns), all
at zero because repair stops there. The placed target is met with 0.36 ns to spare. ``make check-floorplan`` passes on
this placement (0 failed).

The outline was fixed from run 06's placement, which held 1,950,870 um2 of standard cells, and this design has 10%
less, so the utilization is 47.9% against the 52% of the plan. The outline was therefore fixed again at RTL freeze from
this run's placed design: core 3,115.68 x 1,391.04 um (4.33 mm2, 51.9%), die 3,156.00 x 1,436.40 um (``doc/plan.rst``,
Outline).

Not checked here: hold (not repaired before the tree), the clock tree and routing.
