Run 15: hand-off views of run 14's database
===========================================

Commit 3946858, ``make views``, ``make views-check`` and ``make views-check-fails`` on run 14's finished database, two
threads. The scripts were first tried on run 11's layout, which is how the limits below were found; the figures here
are all run 14's.

.. list-table::
   :header-rows: 1

   * - view
     - size (bytes)
   * - ``diveq.gds``
     - 173,318,126
   * - ``diveq.lef``
     - 36,191
   * - ``diveq.v``
     - 16,652,371
   * - ``diveq_supplies.v``
     - 20,513,283
   * - ``lib/diveq_slow.lib``, ``diveq_typical.lib``, ``diveq_fast.lib``
     - 128,132, 128,134, 128,136
   * - ``spef/diveq_slow.spef`` and the others
     - 148,534,766 each
   * - ``sdc/diveq_func.sdc``, ``diveq_shift.sdc``, ``diveq_mbist.sdc``
     - 71,259, 71,272, 71,951

``make views-check`` passed. The GDS has the one top cell ``diveq`` at 3,156.000 by 1,436.400 um, each mode's SDC
reads on the netlist without a warning, the abstract's 174 signal pins lie on their edges, and the ten taps are at
their places, 56 um wide (VDD north at 468 to 524, 1,520 to 1,576 and 2,572 to 2,628 um, south at 994 to 1,050 and
2,046 to 2,102 um; each VSS tap 4 um east of its VDD tap). The models' port arcs against the block's own timing in
the small top (ns):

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
     - -0.8833
     - -0.7491
     - -0.8814
     - 0.1523
   * - slow
     - ``smp_a_i[0]`` hold
     - 1.0111
     - 1.1400
     - 1.0092
     - 0.1508
   * - slow
     - ``sym_i[0]`` clock-to-output
     - 2.4740
     - 2.5164
     - 2.3966
     - 0.1398
   * - typical
     - ``smp_a_i[0]`` setup
     - -0.6325
     - -0.5442
     - -0.6307
     - 0.1064
   * - typical
     - ``smp_a_i[0]`` hold
     - 0.7094
     - 0.7934
     - 0.7076
     - 0.1058
   * - typical
     - ``sym_i[0]`` clock-to-output
     - 1.6187
     - 1.6463
     - 1.5679
     - 0.0984
   * - fast
     - ``smp_a_i[0]`` setup
     - -0.4884
     - -0.4260
     - -0.4866
     - 0.0807
   * - fast
     - ``smp_a_i[0]`` hold
     - 0.5251
     - 0.5841
     - 0.5234
     - 0.0807
   * - fast
     - ``sym_i[0]`` clock-to-output
     - 1.1330
     - 1.1542
     - 1.0992
     - 0.0750

The models' setup and hold equal the block's timing without derates to 2 ps, so ``write_timing_model`` leaves the 5%
OCV of the functional constraints out of its check arcs: at the slow corner the model asks 0.134 ns too little setup
and 0.129 ns too little hold. The bound is that share of the derates (5% of the clock and data delays of the path)
plus 20 ps. Each output's single clock-to-output is the late one; the block's earliest ``sym_i[0]`` was lower by
0.20 ns at slow, 0.13 ns at typical and 0.09 ns at fast. The integration notes tell the chip how much to add.

``make views-check-fails`` passed: it rejected the abstract without VDD's taps, the fast model in the slow one's place
(caught by its timing alone, hold -0.431 ns and clock-to-output -0.898 ns from the block against bounds of 0.15 ns),
and the typical model under the slow one's name.

Not done or not checked:

* The three SPEF files are the kit's nominal extraction, equal at every corner, while sign-off times the slow corner
  with 12% more capacitance and the fast corner with 12% less. The slow model is therefore somewhat optimistic against
  sign-off's slow timing; scaling the views' SPEF and models as the ECO stage does is not done yet.
* The abstract was routed only in a trial top outside the project's scripts, on run 11's abstract: all 174 nets routed
  with no violation on the block's own tracks (0.48 um in x, 0.42 um in y), and a macro grid with only
  ``add_pdn_connect -layers {TopMetal1 TopMetal2}`` gave one TopVia2 array on each tap. No drop was computed at the top.
* The abstract carries gate and diffusion areas but no metal area of the block's wire to each pin.
* The models have no arcs on ``scan_in``, ``scan_en`` and ``test_mode``, which ``func`` holds, and the mode SDCs name the
  netlist's registers and SRAM pins, so they serve flat timing only.
* The netlist with supply pins is checked only for being there, and the GDS only for its top cell and outline.
