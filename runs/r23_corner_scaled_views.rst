Run 23: hand-off views and memory BIST SDF with corner-scaled parasitics
========================================================================

``make views``, ``make views-check`` and ``make views-check-fails``, then ``make mbist-sim``, on two threads, at
commit 1891b13 of this branch. The database is the one of run 20 (run 19's finished layout, RTL bdd1e9b, flow
0c6a870), read in place and not changed.

Cause and fix
-------------

The kit's OpenRCX rules have a single corner, and until now the views wrote that nominal extraction as the SPEF of
every corner and wrote each timing model from it. The SDF of the gate-level memory BIST was made the same way.
Sign-off, and the flow's ECO and skew stages, time the slow corner with 12% more capacitance and the fast corner with
12% less. The slow model therefore asked too little hold at the inputs and gave too early a clock-to-output, and the
fast model gave too late a clock-to-output for the chip's hold checks on the outputs.

Each corner's session now extracts the wires, writes a copy of the SPEF whose ``*C_UNIT`` carries the corner's scale
(1.12 PF at slow, 1.00 PF at typical, 0.88 PF at fast) and reads it back before the model or the SDF is written. The
scaling is the ECO stages' own: ``scripts/corner_spef.tcl`` sources ``flow/eco_round.tcl`` and calls its
``read_scaled_spef`` with the session's one corner, and adds the typical corner's scale of 1.00. The slow and fast
factors stay defined once in ``flow/eco_round.tcl``. That file is left unchanged, because its content is an input of
the ECO, second ECO and skew stages, and a change would rebuild them from the signed-off database's routed design.
Each session still loads one corner only.

``views-check`` now also requires each corner's SPEF to carry that corner's scale in its unit. The block-side timing
already read the corner's own SPEF view, so the model and the block are compared on the same scaled parasitics
without a change there. ``views-check-fails`` gained a fourth case, the typical (nominal) SPEF given as the slow one.

Views
-----

The typical model is byte for byte that of run 20, and the typical SPEF differs from run 20's only in its date and in
writing the unit as ``1.00 PF``, which shows that reading the corner through ``define_corners`` changed nothing else.
The three SPEF files hold the same values and differ in their ``*C_UNIT`` line (they were byte-identical in run 20
but for the date).

.. list-table::
   :header-rows: 1

   * - view
     - size (bytes)
   * - ``diveq.gds``
     - 173,553,424
   * - ``diveq.lef``
     - 36,075
   * - ``diveq.v``, ``diveq_supplies.v``
     - 16,776,127, 20,658,369
   * - ``lib/diveq_slow.lib``, ``diveq_typical.lib``, ``diveq_fast.lib``
     - 128,128, 128,133, 128,126
   * - ``spef/diveq_slow.spef``, ``diveq_typical.spef``, ``diveq_fast.spef``
     - 148,972,137 each
   * - ``sdc/diveq_func.sdc``, ``diveq_shift.sdc``, ``diveq_mbist.sdc``
     - 69,329, 69,342, 70,021

The mode SDCs are smaller because each port budget's reference register is chosen at the slow corner, now on the
scaled parasitics: ``acc_wdata[20]`` for the 162 clk_reg budgets (was ``reg_rdata[28]``) and ``r_i_b[3]`` for the 158
clk_dsp budgets (was ``g_lane_a[0].u_fir.im_part[7]``). Everything else in them is unchanged.

``make views-check`` passed (views 8 minutes, check 95 s):

.. code-block:: text

   spef: slow *C_UNIT 1.12 PF, corner scale 1.12
   spef: typical *C_UNIT 1.00 PF, corner scale 1.00
   spef: fast *C_UNIT 0.88 PF, corner scale 0.88
   lef: 174 signal pins on their edges checked
   VIEWS CHECK PASS

The models' port arcs in the small top against the block's own timing with 5% OCV, before (run 20, nominal SPEF at
every corner) and after (ns). The bound is 5% of the path's clock and data delays plus 20 ps, and every arc passed in
both runs:

.. list-table::
   :header-rows: 1

   * - corner
     - arc
     - model, run 20
     - model, run 23
     - block, run 20
     - block, run 23
     - difference, run 23
     - bound, run 23
   * - slow
     - ``smp_a_i[0]`` setup
     - -1.0031
     - -1.0501
     - -0.8624
     - -0.9065
     - -0.1436
     - 0.1618
   * - slow
     - ``smp_a_i[0]`` hold
     - 1.1334
     - 1.1800
     - 1.2690
     - 1.3186
     - -0.1386
     - 0.1603
   * - slow
     - ``sym_i[0]`` clock-to-output
     - 2.4803
     - 2.5400
     - 2.5295
     - 2.5918
     - -0.0518
     - 0.1434
   * - typical
     - ``smp_a_i[0]`` setup
     - -0.7054
     - -0.7054
     - -0.6133
     - -0.6133
     - -0.0921
     - 0.1104
   * - typical
     - ``smp_a_i[0]`` hold
     - 0.7846
     - 0.7846
     - 0.8726
     - 0.8726
     - -0.0880
     - 0.1097
   * - typical
     - ``sym_i[0]`` clock-to-output
     - 1.6379
     - 1.6379
     - 1.6706
     - 1.6706
     - -0.0327
     - 0.0996
   * - fast
     - ``smp_a_i[0]`` setup
     - -0.5332
     - -0.5100
     - -0.4685
     - -0.4466
     - -0.0634
     - 0.0817
   * - fast
     - ``smp_a_i[0]`` hold
     - 0.5700
     - 0.5467
     - 0.6315
     - 0.6068
     - -0.0601
     - 0.0817
   * - fast
     - ``sym_i[0]`` clock-to-output
     - 1.1586
     - 1.1285
     - 1.1839
     - 1.1522
     - -0.0237
     - 0.0749

At the slow corner the nominal model asked 47 ps too little hold at ``smp_a_i[0]`` and gave a clock-to-output 60 ps
too early, while its setup was 47 ps too strict, since the longer clock tree outweighs the longer input path. At the
fast corner it asked 23 ps too much hold at the input and gave a clock-to-output 30 ps too late, which is optimistic
for the chip's hold checks on the outputs. The earliest clock-to-output of ``sym_i[0]`` in the block is now 2.3416 ns
at slow (0.198 ns under the model), 1.5110 ns at typical and 1.0424 ns at fast. The slow model's ``tap_tdo`` gives 2.70
to 3.03 ns from ``tck`` for loads up to 94 fF.

``make views-check-fails`` passed (2 minutes) and rejected each of the four cases:

.. code-block:: text

   no_taps:
   FAIL lef/taps/VDD/north: 0 taps on the north edge, expected 3
   FAIL lef/taps/VDD/south: 0 taps on the south edge, expected 2
   fast_as_slow:
   figure slow setup model_ns -0.5100 block_ns -0.9065 difference_ns +0.3965 bound_ns 0.1618
   figure slow hold model_ns 0.5467 block_ns 1.3186 difference_ns -0.7719 bound_ns 0.1603
   figure slow output model_ns 1.1285 block_ns 2.5918 difference_ns -1.4633 bound_ns 0.1434
   typical_as_slow:
   FAIL lib/slow/nom_voltage: 1.20 in the model, 1.08 in the slow cells
   FAIL lib/slow/nom_temperature: 25.0 in the model, 125 in the slow cells
   nominal_spef_as_slow:
   FAIL spef/slow/unit: capacitance unit 1.00 PF, the slow corner needs 1.12 PF
   figure slow setup model_ns -1.0501 block_ns -0.8624 difference_ns -0.1877 bound_ns 0.1589
   figure slow hold model_ns 1.1800 block_ns 1.2690 difference_ns -0.0890 bound_ns 0.1573
   figure slow output model_ns 2.5400 block_ns 2.5295 difference_ns +0.0105 bound_ns 0.1405
   views_check rejects every bad case, as it must

The nominal SPEF under the slow name is caught by its unit. Its timing happens to exceed the bound too, at setup only
(0.188 against 0.159 ns), and the block's figures then equal run 20's, but that margin is too thin to count on, so the
target requires the unit's failure.

Memory BIST of the routed netlist
---------------------------------

``make mbist-sim`` wrote each corner's SDF from its scaled extraction (182 s slow, 184 s fast) and ran the bench's
memory BIST through the TAP in Icarus, the two corners side by side (2,449 s slow, 2,460 s fast). Every bank passed
every run at both corners, and the verdict was ``MBIST SIM PASS`` at both:

.. list-table::
   :header-rows: 1

   * - banks
     - solid, up
     - checkerboard, down
     - inverse, stride 75 up
     - LFSR, stride 255 down
   * - 0 to 9 (``u_tapbank_a0`` to ``u_hist_s1``), slow corner
     - pass
     - pass
     - pass
     - pass
   * - 0 to 9 (``u_tapbank_a0`` to ``u_hist_s1``), fast corner
     - pass
     - pass
     - pass
     - pass

.. code-block:: text

   slow: left out 10 SRAM cells, clock to A_DOUT 5.1611 to 5.2601 ns rising and 5.0470 to 5.1267 ns falling, 5.2601 and 5.1267 ns used
   delay tck to tap_tdo 3.040 ns
   MBIST SIM PASS: slow: 40 of 40 bank results pass
   fast: left out 10 SRAM cells, clock to A_DOUT 1.8875 to 1.9179 ns rising and 1.8521 to 1.8754 ns falling, 1.8875 and 1.8521 ns used
   delay tck to tap_tdo 1.090 ns
   MBIST SIM PASS: fast: 40 of 40 bank results pass

Against run 20, on the same database (ns):

.. list-table::
   :header-rows: 1

   * - figure
     - slow, run 20
     - slow, run 23
     - fast, run 20
     - fast, run 23
   * - SRAM clock to ``A_DOUT`` used, rise and fall
     - 5.2503, 5.1192
     - 5.2601, 5.1267
     - 1.8880, 1.8525
     - 1.8875, 1.8521
   * - ``tck`` to ``tap_tdo`` in simulation
     - 2.900
     - 3.040
     - 1.160
     - 1.090
   * - ``A_BIST_CLK`` to ``A_DOUT`` of ``u_tapbank_a0`` in simulation
     - 5.120
     - 5.130
     - 1.850
     - 1.850
   * - sum of the cell delays that Icarus reads, against run 20
     - 1
     - 1.029
     - 1
     - 0.973
   * - longest wire delay left out, ``clk_reg`` to ``clkbuf_0_clk_reg/A``
     - 0.4595
     - 0.5038
     - 0.2111
     - 0.1917

The SRAM outputs drive short wires to their read registers, so their clock-to-output hardly moves. The simulated
delays come in steps of 10 ps, the precision of the kit's cell models. The SDF's use in Icarus is unchanged from run 16: the SRAM's
clock-to-output goes into the kit's model, and wire delays, conditional arcs and timing checks are left out.

``make mbist-sim-fails`` (solid, up at the slow corner with ``u_hist_a1:5a:17:1``, 2,751 s of simulation) failed
bank 3 alone, as it must. It wrote the slow SDF again, with the same figures, because the database file had been
copied to another folder in the meantime (byte-identical to the one read before):

.. code-block:: text

   stuck cell: bank 3 u_hist_a1 word 0000005a bit 17 stuck at 1
   bank 3 u_hist_a1    solid        up             FAIL bank_fail 1 failed 1 fail_bits 00020000 first_addr 5a
   MBIST SIM FAIL: slow: 9 of 10 bank results pass (10 bank lines)
   mbist_sim rejects the stuck-at cell, as it must

Not run or not checked
----------------------

* The views' SPEF carries the scale in its ``*C_UNIT`` and keeps the nominal values, as the ECO stages' copies do. A
  reader that takes only 1 PF as the unit would see the nominal capacitance at every corner. Only OpenSTA and
  OpenROAD were used to read the files.
* Resistance is not scaled, as in sign-off's corners and the ECO stages.
* The new reference registers of the mode SDCs were not compared with sign-off's own choice, which is made inside the
  sign-off command.
* The abstract, the GDS and the netlists are those of run 20 and were checked only as in run 15.
