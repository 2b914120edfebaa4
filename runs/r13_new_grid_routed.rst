Run 13: the grid of run 10 routed, and sign-off's layout, decks and timing on it
=================================================================================

Commit 15ef535's flow, continued from run 12's global route (``make droute finish``, 8 threads), then
``signoff run --only layout,decks,timing``. The netlist, placement and tree are run 11's, so the differences to run 11
come from the grid alone. The finish stage ran on the detailed route directly, since the ECO stage did not exist yet.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11 (old grid)
     - run 13 (new grid)
   * - detailed route: markers, unrouted nets, antenna nets
     - 0, 0, 1
     - 0, 0, 1
   * - routed wire (sign-off)
     - 6.22 m
     - 6.22 m
   * - setup WNS / TNS, slow, func (sign-off)
     - -0.347 / -13.78 ns
     - -0.425 / -15.25 ns, 141 endpoints
   * - hold WNS, slow / fast (sign-off)
     - -0.079 / -0.015 ns
     - +0.061 / -0.022 ns
   * - VDD-to-VSS short (routing, LVS)
     - one, on Metal5
     - none; LVS clean
   * - IR drop at the virus power, sign-off (limit 1.46%)
     - 31.5 mV (2.62%)
     - 7.27 mV (0.61%)
   * - IR drop at 1.25 times the virus power, ``make ir-check`` (limit 22 mV)
     - 39.3 mV VDD, 38.8 mV VSS, three layers over their current limits
     - 8.16 mV VDD, 9.09 mV VSS, every layer within its limit
   * - DRC, main decks
     - front, back and wells clean
     - back: 7,254 TV1.a, 95,300 off-grid TopVia1 and 68 off-grid TopMetal1 edges

The grid removes the short and brings both IR figures well inside their limits, with the worst current density at
45% of the kit's limit on Metal1 and 30% on Metal5. The setup difference of 0.08 ns to run 11 is within what
detailed routing varies between runs of the same placement, and the worst path (the BIST address into a histogram
gate's enable) is not one that crosses the SRAM rows.

The DRC markers are the grid's own. Each Metal5 strap lies on a followpin of its own rail, so where a TopMetal1
strap crosses it two TopVia1 arrays are made, one for the followpin's stack and one for the strap, and their cuts
overlap into shapes 1.26 um long (TV1.a). The feeder fingers under the supply pins are cut at half-way points that
fall off the 5 nm grid, and so do the arrays centred in them. Commit 249e05f repairs both in the finish stage
(``flow/grid_repair.tcl``): on this layout it removes 5,165 covered arrays and moves 27 fingers with their 405 arrays
onto the grid, and both rails stay whole.

Sign-off's timing also showed why the flow's own figures after detailed route were 0.35 ns better than sign-off's
(-0.072 ns against -0.425 ns here): the kit's extraction rules are nominal, and sign-off times the slow corner with
12% more capacitance and the fast corner with 12% less. The ECO stage now reads its SPEF the same way, and reads
this layout at exactly sign-off's -0.425 ns and -0.022 ns.

Not run on this layout: the function and logic checks (the netlist is run 11's), the project's scan, clock and
floorplan checks, and DRC after the grid repair.
