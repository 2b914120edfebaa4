Run 01: first synthesis of the full RTL and the choice of LANES
===============================================================

The full RTL (commit d0dfe06) was synthesized flat with the flow's script (``make synth``: Yosys with Booth
multipliers, a Kogge-Stone adder map and the delay-oriented ABC script at 7.272 ns, slow corner). We count logic
cells as all cells less buffers and tie cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - script
     - logic cells
     - flops
     - clock gates
   * - 2
     - flow (delay ABC script)
     - 130,665
     - 11,150
     - 279
   * - 2
     - area ABC script (``map -a``), same RTL
     - 111,318
     - 11,150
     - 279
   * - 3
     - ABC delay script at -D 5000, an RTL snapshot of 00:20
     - 124,661
     - 12,097
     - 299

The plan expected about 34,000 cells at ``LANES`` = 2, and ``LANES`` = 2 is the smallest setting that the
requirements accept, so ``LANES`` stays 2. It is still far from 34,000: the design is about 3.8 times the planned size
and above the sign-off ceiling of 102,000 logic cells (1.5 times the locked 68,000). The planned size is therefore
corrected from this run, and nothing is padded or cut. The ``LANES`` = 3 figure comes from a different ABC setting and
an earlier RTL, so it is an estimate of the trend only.

Where the cells go (each unit synthesized alone with the flow's script, datapath figures at 00:17):

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells each
   * - rotator (lane sum, derotation, error back-rotation)
     - 2
     - 13,915
   * - update_lane
     - 2
     - 8,631
   * - fir_lane
     - 4
     - 7,703
   * - radius_error
     - 1
     - 7,118
   * - acquisition
     - 1
     - 4,894
   * - phase_tracker
     - 2
     - 3,905
   * - tap_registers
     - 2
     - 2,273

The 24 real 16 x 10 multipliers that run in every cycle (FIR and update lanes), the 14 x 15 complex multiplier of each
rotator and the squares and products of the radius error make up most of it. The kit has no full-adder cell, so each
adder bit maps to several cells.
