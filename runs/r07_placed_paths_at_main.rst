Run 07: placed paths at the current main
========================================

Commit c4ed2e3, ``make place`` on 4 threads, RTL as in run 04 with the later flow changes (scan chains stitched by
placement, scan_en repaired at placement). This run only measures where the placed design stands before the RTL
changes of runs 08 and 09.

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - run 07
   * - logic cells after synthesis
     - 
     - 96,319
   * - placed cells
     - 126,510
     - 129,050
   * - cell area (mm2)
     - 1.930
     - 1.951
   * - utilization
     - 52.2%
     - 52.6%
   * - WNS / TNS, func and mbist (ns)
     - -1.068 / -154.2
     - -1.214 / -208.2
   * - WNS shift (ns)
     - +1.739
     - +1.784
   * - placement time
     - 982 s
     - 776 s

The failing endpoints, grouped by startpoint and endpoint register, from the placed database with placement
parasitics:

.. list-table::
   :header-rows: 1

   * - startpoint
     - endpoint
     - endpoints
     - worst slack (ns)
   * - rotator a back-rotation select
     - rotator a and b first product stage
     - 75
     - -1.21
   * - ``r_valid_a``
     - rotator a and b first product stage
     - 108
     - -1.16
   * - FIR lane accumulators of branch a
     - rotator a operand register (lane sum)
     - 28
     - -1.09
   * - rotator first product stage
     - error registers
     - 32
     - -0.96
   * - FIR lane operands
     - FIR lane first product stage
     - 66
     - -0.70
   * - ``r_i_a``
     - phase detector of tracker a
     - 5
     - -0.63
   * - ``error_b``
     - update lane b first product stage
     - 11
     - -0.54
   * - rotator first product stage
     - derotation product register
     - 8
     - -0.51

The worst path (from ``place_timing.txt``) starts at the back-rotation select, which synthesis has merged across
both rotators (``u_rotator_a.back_go`` drives the selects of rotator b too, as does ``r_valid_a``):

::

   0.510    0.510 v u_rotator_a.back_go$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
   0.304    1.820 ^ _102310_/X (sg13g2_mux2_2)
   ...
   0.263    7.920 ^ place44202/X (sg13g2_buf_8)
            7.930 ^ u_rotator_a.re_part[16]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
           -1.214   slack (VIOLATED)

The lane-sum path is a chain of 25 cells from ``acc_i_a[3]`` before its fanout buffers, most of them an
a221oi/o21ai ripple carry:

::

   0.399    0.399 ^ acc_i_a[3]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
   0.148    0.547 ^ _146003_/Y (sg13g2_nand2b_1)
   ...
   0.334    6.718 v _146239_/Y (sg13g2_o21ai_1)
   0.495    7.589 v place44647/X (sg13g2_buf_8)
            7.771 ^ u_rotator_a.operand_i[4]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
           -1.091   slack (VIOLATED)

A 32-bit sum of three operands needs about a dozen levels with a prefix carry, and synthesis asks for fast adders.
Counting cell levels between registers in the synthesized netlist gave 25 to 30 levels on every datapath stage, the
FIR lanes, the update lanes, the radius error and the trackers as much as the rotators. The ABC script ran four
rounds of mapping. Synthesis repeated with the mapper's verbose output shows the best mapped delay growing from 1,184
to 1,583 units over the rounds, and the mapper recovers area on every path up to that delay, so paths that meet it
without wire fail once placed. With the
first round alone the deepest stage has 20 levels and the area falls by 1.7% (1.939 against 1.971 mm2 after
synthesis). That change went into run 08 together with the rotator changes.

Not checked here: hold (not repaired before the tree), and anything after placement.
