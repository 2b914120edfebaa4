Run 05: clock tree and global route, trial on run 02's placement
================================================================

Commit fd0f646 scripts (``make cts route`` on 4 threads), started from the placement of run 02, which holds the
older RTL. The figures are estimates for the current design.

Splitting every clock gate into copies that drive at most eight registers made the tree's limits reachable: before
the split, gated nets spanned up to 2 mm and each gate grew its own deep tree. clk_dsp from ``make check-clock``:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ns)
     - skew (ns)
   * - slow
     - 2.766
     - 0.403
   * - typical
     - 1.938
     - 0.317
   * - fast
     - 1.488
     - 0.279

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow WNS / TNS (ns)
     - hold slow WNS (ns)
     - hold fast WNS (ns)
   * - after the tree and repair
     - -3.853 / -3,110
     - +0.102
     - +0.049
   * - after global route, no repair
     - -4.257 / -5,690
     - -0.051
     - -0.038

Global route had no overflow (11.86 m of wire; Metal2 56%, Metal3 51%). Antenna repair needed five rounds and about
55 minutes. Detailed route was stopped after its first pass (31 minutes, 52,366 violations, mostly Metal2 spacing and
shorts).

.. image:: r05_tree_trial_congestion.png

Found on the way: ``scan_en`` drives every clock gate's SCE pin unbuffered, because the modes hold it by case
analysis and repair skips it (slew 13.6 ns at placement). flow/cts.tcl now lifts the case analysis for that repair;
it was tried on its own against the tree database, not in a full stage run, and ``place.tcl`` needs the same.
Next: the same stages on the current RTL's placement, repair after global route, fewer antenna rounds before
detailed route.
