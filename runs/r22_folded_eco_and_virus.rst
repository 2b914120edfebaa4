Run 22: the folded ECO scripts and the run 21 virus, signed off
===============================================================

The ECO and skew stages now share one file of steps (``flow/eco_round.tcl``, commit a72cb0f), and the skew stage
reads the SRAM outputs' capacitance limit from the slow Liberty instead of a written 64 fF. The stamps of ``eco``,
``eco2``, ``skew`` and ``finish`` changed, so those stages ran again from run 17's detailed route at 8 threads (eco
46, eco2 25, skew 23 minutes, finish 186 s). Every figure file of the three stages equals run 17's and 19's, and
``final.def``, ``final.v``, ``final_supplies.v`` and ``final.sdc`` are byte-identical to run 19's, so the layout is
the one that run 20 signed off. Then ``make signoff`` ran on this checkout, with the virus case of run 21.

Sign-off
--------

.. code-block:: text

   PASS  slack        60 of 60 items passed, 843 s
   PASS  power        5 of 5 items passed, 1322 s
   PASS  ir           2 of 2 items passed, 1550 s
   SIGNOFF PASS diveq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Slack, electrical figures, coverage (99.4% and 98.7%) and mutants (30 of 30, 18 of 20) equal run 20's. What the new
virus changes:

.. list-table::
   :header-rows: 1

   * - figure
     - run 20, virus of release 1.0
     - run 22, virus of run 21
   * - virus power, typical corner (sign-off)
     - 200.9 mW
     - 201.8 mW
   * - IR drop at the virus power, VDD and VSS (sign-off)
     - 7.19 and 8.10 mV (0.60%, 0.67%)
     - 7.22 and 8.14 mV (0.60%, 0.68%)
   * - IR drop at 1.25 times, VDD and VSS (``make ir-check``)
     - 8.98 and 10.12 mV at 251.1 mW
     - 9.03 and 10.20 mV at 252.2 mW
   * - worst current density (``make ir-check``)
     - Metal1 0.681 mA/um of 1
     - Metal1 0.683 mA/um of 1

The own checks that ``make signoff`` runs after sign-off all passed: ``check-clock`` (clk_dsp 2.108 ns insertion and
0.523 ns spread at the slow corner, the same as run 20 in every corner), ``scan-shift`` (eight chains exact),
``ir-check``, ``check-floorplan`` (54.0%) and ``xcheck`` (8,215 checks).

IR maps and the FIR lanes
-------------------------

``runs/r22_ir_drop_vdd.png`` and ``runs/r22_ir_drop_vss.png`` are on run 06's scale (0 to 42.5 mV). The maps read the
Metal1 nodes only, so the VSS map's worst is 10.17 mV against the check's 10.20 mV. ``scripts/ir_local.py`` with the
lanes at x = 80 to 1,300 um and the band at y = 142 to 1,294 um:

.. code-block:: text

   VDD: region worst 9.03 mV, mean 6.84 mV; rest of the band worst 8.54 mV, mean 3.15 mV; largest local excess 0.77 mV at (825, 1050) um
   VSS: region worst 10.17 mV, mean 7.59 mV; rest of the band worst 9.51 mV, mean 3.39 mV; largest local excess 0.83 mV at (775, 175) um

No 25 um spot stands more than 0.83 mV above the 200 um around it, so the clock buffers among the lanes make no hot
spot, and none was spread. The lanes' higher mean follows from their distance to the pins.

Release run
-----------

``signoff run signoff/diveq.toml --release -j 8`` on commit a0169ef, its own ``--out``, 30 minutes, with the kit's
extra DRC rules left out as the release bar does above 10,000 cells:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS diveq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run on this database: ``make views`` and ``make mbist-sim``. The layout is byte-identical to run 20's, where both
passed.
