Run 13: hand-off views of run 11's database
===========================================

Commit 71a1050, ``make views VIEWS_DB=...`` on run 11's finished database (the frozen design in the old grid, not
signed off), then ``make views-check`` and ``make views-check-fails``, on two threads. This run tries the views and
their read-back before the final database exists. Its figures belong to run 11's layout and must be made again from
the final one.

The views took about eight minutes: three corner sessions of about 90 s each (extraction, SPEF, timing model, and at
typical the abstract and netlists) and three sessions for the modes' SDC. A trial of the slow session used 1.6 GB.

.. list-table::
   :header-rows: 1

   * - view
     - size (bytes)
   * - ``diveq.gds``
     - 165,172,988
   * - ``diveq.lef``
     - 35,913
   * - ``diveq.v``
     - 15,910,695
   * - ``diveq_supplies.v``
     - 19,600,637
   * - ``lib/diveq_slow.lib``, ``diveq_typical.lib``, ``diveq_fast.lib``
     - 128,133, 128,135, 128,137
   * - ``spef/diveq_slow.spef`` and the others
     - 142,429,024 each
   * - ``sdc/diveq_func.sdc``, ``diveq_shift.sdc``, ``diveq_mbist.sdc``
     - 72,955, 72,968, 73,647

Read back
---------

``make views-check`` passed. The GDS has the one top cell ``diveq`` at 3,156.000 by 1,436.400 um, each mode's SDC
reads on the netlist without a warning, and the abstract's 174 signal pins lie on their edges. The taps are at their
places, but 5 um wide, because run 11 predates the 56 um taps of run 10's grid:

::

    tap: VDD north 1/6 at 519.00 to 524.00 um, 5.00 um wide, centre -4.50 um from its place
    note: VDD tap 5.00 um wide, the flow's settings give 56.00 um

The port arcs of the models against the block's own timing in the same top (ns):

.. list-table::
   :header-rows: 1

   * - corner
     - arc
     - model
     - block, 5% OCV
     - block, no OCV
     - bound
   * - slow
     - ``smp_a_i[0]`` setup
     - -0.9927
     - -0.8564
     - -0.9909
     - 0.1545
   * - slow
     - ``smp_a_i[0]`` hold
     - 1.1260
     - 1.2570
     - 1.1242
     - 0.1528
   * - slow
     - ``sym_i[0]`` clock-to-output
     - 2.4213
     - 2.4614
     - 2.3442
     - 0.1372
   * - typical
     - ``smp_a_i[0]`` setup
     - -0.6995
     - -0.6100
     - -0.6978
     - 0.1078
   * - typical
     - ``smp_a_i[0]`` hold
     - 0.7803
     - 0.8656
     - 0.7785
     - 0.1070
   * - typical
     - ``sym_i[0]`` clock-to-output
     - 1.5890
     - 1.6186
     - 1.5415
     - 0.0971
   * - fast
     - ``smp_a_i[0]`` setup
     - -0.5335
     - -0.4702
     - -0.5318
     - 0.0816
   * - fast
     - ``smp_a_i[0]`` hold
     - 0.5702
     - 0.6302
     - 0.5686
     - 0.0816
   * - fast
     - ``sym_i[0]`` clock-to-output
     - 1.1166
     - 1.1386
     - 1.0844
     - 0.0742

The models' setup and hold equal the block's timing without derates to 2 ps, so ``write_timing_model`` leaves the 5%
OCV of the functional constraints out of its check arcs. Against the block as signed off, with its derates, the slow
model asks 0.136 ns too little setup and 0.131 ns too little hold. The bound of the check is that share of the derates
(5% of the clock and data delays of the path) plus 20 ps, and the slow setup passes it by 18 ps. The integration notes
tell the chip to add it back. The models' single clock-to-output per output is also the late one, and the earliest of
the block was lower by 0.19 ns at slow, 0.13 ns at typical and 0.09 ns at fast.

The models' clock tree arcs on run 11's layout (ns, rising edge, earliest and latest):

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - clk_dsp
     - 1.845, 2.109
     - 1.208, 1.398
     - 0.862, 1.010
   * - clk_reg
     - 0.795, 0.989
     - 0.540, 0.638
     - 0.387, 0.454
   * - tck
     - 0.824, 0.886
     - 0.550, 0.582
     - 0.389, 0.421

``make views-check-fails`` passed: the check rejected the abstract without VDD's taps (``FAIL lef/taps/VDD/north: 0
taps on the north edge, expected 3``), the fast model in the slow one's place with its header rewritten (setup
+0.323 ns, hold -0.687 ns and clock-to-output -1.345 ns from the block against bounds of about 0.15 ns), and the
typical model under the slow one's name (``FAIL lib/slow/nom_voltage: 1.20 in the model, 1.08 in the slow cells``).

Not done or not checked
-----------------------

* The views of the final database, which was not ready. The clock insertion table in the integration notes stays
  empty until that run.
* The three SPEF files are equal, because the kit's OpenRCX rules have one corner. Sign-off's parasitic corners may
  differ from them.
* The abstract was routed only in a trial top outside the project's scripts: a die of 3,456.00 by 1,736.40 um with
  the block at (149.76, 149.94) um, pins placed by ``place_pins``, Metal2 to Metal5. With the block's own tracks
  (0.48 um in x, 0.42 um in y) all 174 nets routed with no violation and no pin off track. With the platform's stock
  tracks 142 pins were off track (DRT-0419) and the router still ended clean. The obstructions cover the signal pins
  on their own layers, as ``write_abstract_lef`` writes them, which OpenROAD's router accepts. Other routers were not
  tried. In the same trial top, two TopMetal2 straps of each rail along the block's north and south edges and a
  macro grid with only ``add_pdn_connect -layers {TopMetal1 TopMetal2}`` gave one TopVia2 array on each of the ten
  taps, each of its own rail. No drop was computed at the top.
* The abstract carries gate and diffusion areas but no metal area of the block's wire to each pin.
* The models have no arcs on ``scan_in``, ``scan_en`` and ``test_mode``, which ``func`` holds, and the mode SDCs name
  the netlist's registers and SRAM pins, so they serve flat timing only.
* The netlist with supply pins is checked only for being there, and the GDS only for its top cell and outline.
