Run 12: the grid of run 10 through global route
===============================================

Commit 15ef535, ``make route`` on 8 threads: the frozen design of run 11 with the grid of run 10 (Metal5 straps on
their own rail's followpins, 56 um pins with TopMetal1 feeders, TopMetal1 straps of 6 um every 48 um). We stopped at
global route, which is where a denser grid would first show as congestion.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11 (old grid)
     - run 12 (new grid)
   * - placed WNS / TNS, slow (ns)
     - +0.004 / 0
     - +0.004 / 0
   * - after the tree and repair, setup WNS / TNS, slow (ns)
     - -0.025 / -0.044
     - -0.025 / -0.044
   * - global route before repair, setup WNS / TNS, slow (ns)
     - -0.913 / -365.2
     - -1.015 / -343.4
   * - global route after repair, setup WNS / TNS, slow (ns)
     - -0.597 / -39.8
     - -0.623 / -38.2
   * - hold WNS after repair, slow / fast (ns)
     - +0.052 / +0.028
     - +0.065 / +0.022
   * - Metal5 resource and usage
     - 968,414 tracks, 16.6%
     - 886,488 tracks, 17.9%
   * - overflow, wire
     - 0, 8.55 m
     - 0, 8.53 m

The new grid takes 8.5% of the Metal5 routing resource and leaves global route without overflow, with Metal2 and
Metal3 at 57% and 53% as before. Placement and the tree came out the same as in run 11. Not run: detailed route, DRC,
the IR check on a routed layout with this grid, and sign-off.
