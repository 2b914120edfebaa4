Run 04: repeaters on long nets
==============================

Commit c735b64, ``make place`` on 4 threads, RTL as in run 03.

Run 03's worst path ended in an sg13g2_o21ai_1 driving 128 fF of wire from the FIR lanes to the rotator in 1.09 ns,
because the placement stage's timing repair runs without rebuffering (rebuffering had strung long buffer chains on
side paths on the stub design). The electrical repair after global placement now puts repeaters on every net longer
than 300 um (``repair_design -max_wire_length``).

.. image:: r04_long_net_repeaters.png

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 04
   * - placed cells
     - 122,705
     - 126,510
   * - cell area (mm2)
     - 1.876
     - 1.930
   * - utilization
     - 51.0%
     - 52.2%
   * - WNS / TNS, func and mbist (ns)
     - -1.418 / -147.6
     - -1.068 / -154.2
   * - WNS shift (ns)
     - +1.561
     - +1.739
   * - placement time
     - 772 s
     - 982 s

The worst endpoints by startpoint:

.. list-table::
   :header-rows: 1

   * - startpoint
     - endpoints
     - worst slack (ns)
   * - FIR lane accumulators of branch a to the rotator's lane-sum operand
     - 35
     - -1.07
   * - rotator valid to its first product stage
     - 124
     - -1.06
   * - rotator products to the error and square registers
     - 38
     - -0.96
   * - rotator back-rotation select
     - 37
     - -0.75
   * - FIR lanes (operand to product)
     - 47
     - -0.66
   * - update lane of branch b (tap accumulate)
     - 373
     - -0.24

The placed target (WNS no worse than -0.36 ns) is still missed by 0.71 ns. What is left is logic depth in the
rotator's lane sum and first product stage (about 5.8 ns of cells before any wire on the worst path of run 03), where
the operand select between derotation, squares and back-rotation sits in front of the multiplier, and wire between
the FIR lanes of branch a and its rotator. Synthesis also merges the two rotators' identical control flops, so one
flop drives both branch halves. These are the next changes: the operand select moved one cycle earlier where its
inputs allow, the lane sum split over two stages inside the rotator's budget, and the duplicate control flops kept
apart.
