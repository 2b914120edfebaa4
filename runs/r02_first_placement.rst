Run 02: first placement of the full RTL
=======================================

Commit 55a4fcc (RTL of d0dfe06), ``make place`` on 4 threads. The first attempt at the specification's estimated
outline (core 2.80 mm2) stopped in global placement:

::

   [ERROR GPL-0301] Utilization 101.968 % exceeds 100%

The outline was then derived from the synthesized cell area (1.80 mm2), grown by 30% for scan flops, repair and the
tree, with the SRAMs, at 52% and 2.2:1: die 3534.72 x 1606.50 um, core 3494.40 x 1561.14 um (5.46 mm2).

.. image:: r02_first_placement.png

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells
     - 188,508 (130,688 after synthesis; repair added about 50,000 buffers)
   * - cell area
     - 2.457 mm2 (1.802 mm2 after synthesis)
   * - utilization (cells and SRAMs over the core)
     - 54.1%
   * - WNS / TNS at the slow corner, func and mbist
     - -3.644 ns / -1,278.5 ns
   * - WNS shift
     - +0.945 ns
   * - stage times
     - synthesis 269 s, floorplan 4 s, scan 1 s, power grid 7 s, placement 797 s

Timing uses ideal clocks, placement parasitics, 5% OCV, 3% setup uncertainty and the scan flops and clock gates.
The worst endpoints, grouped (the same groups were seen on a trial outline of 5.91 mm2):

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst slack (ns)
     - cause
   * - rotator ``re_part``, ``im_part``
     - -3.64
     - the back-rotation select and the sine and cosine mux ahead of the sliced products and their sum, in one cycle
   * - radius error squares
     - -2.34
     - both squares of z and their sum in one cycle
   * - update lane products
     - -1.84
     - the step-size shift sits in the product stage
   * - rotator error outputs
     - -1.82
     - the partial-product sum feeds the error register directly
   * - tap coefficients and taps
     - -1.37
     - the update index decode fans out to every tap register
   * - FIR lane operands
     - -1.26
     - the snapshot coefficient path from the tap-bank controller

Hold is not repaired before the clock tree, so the SRAM inputs show their 0.84 ns hold requirement (-0.63 ns), as
expected. The datapath stages were then restructured (run 03).
