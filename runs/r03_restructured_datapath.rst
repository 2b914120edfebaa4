Run 03: restructured datapath
=============================

Commit 27a644d, ``make place`` on 4 threads, same flow scripts as run 02.

Run 02 showed every worst path inside the datapath, and the first synthesis showed the multipliers to be most of the
cells. Yosys's Booth pass codes the wider operand of a product, so a 16 x 10 or 14 x 15 product became eight or more
rows and two carry chains in one stage. The multipliers were rewritten as sums of two- and three-bit operand slices,
shifted copies that map to short adder trees, and the stages were balanced to about 4.3 to 5.0 ns of logic each
(measured per unit at the slow corner with ideal wires). The rotator's shared multiplier now also forms the branch
squares in its idle cycle, and the update lane's rounding moved into the carry-in of the tap add. Every result bit and
the cycle timing stayed the same; the bench passed before and after.

.. image:: r03_restructured_datapath.png

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - run 03
   * - logic cells after synthesis
     - 130,665
     - 96,319
   * - flops
     - 11,150
     - 11,770
   * - placed cells
     - 188,508
     - 122,705
   * - cell area (mm2)
     - 2.457
     - 1.876
   * - core (mm2), at 52% from the synthesized area
     - 5.46
     - 4.65
   * - utilization
     - 54.1%
     - 51.0%
   * - WNS / TNS, func and mbist (ns)
     - -3.644 / -1,278.5
     - -1.418 / -147.6
   * - WNS shift (ns)
     - +0.945
     - +1.561
   * - synthesis / placement time
     - 269 s / 797 s
     - 211 s / 772 s

The design is now below the sign-off size ceiling of 102,000 logic cells. The worst endpoints, by startpoint:

.. list-table::
   :header-rows: 1

   * - startpoint
     - endpoints
     - worst slack (ns)
   * - FIR lane accumulator of branch a to the rotator's lane-sum operand
     - 33
     - -1.42
   * - rotator valid to its first product stage
     - 137
     - -1.09
   * - rotator products to the error and square registers
     - 60
     - -0.92
   * - FIR lanes (operand to product)
     - 42
     - -0.65
   * - update lane of branch b (tap accumulate)
     - 352
     - -0.23

The worst path has about 5.8 ns of logic and then an sg13g2_o21ai_1 that drives 128 fF of wire between the FIR lanes
and the rotator in 1.09 ns (slew 1.24 ns), because the flow's timing repair runs without rebuffering. Run 04 gives
long nets repeaters in the electrical repair.
