Run 26: detailed route on the shared ECO steps, signed off with the virus of run 24
================================================================================

``flow/droute.tcl`` now routes, repairs antennas and counts markers and open nets with ``route_changed`` from
``flow/eco_round.tcl``, and reports through ``extract_and_report``, in place of its own copy of those steps.
``read_scaled_spef`` takes its corners as an argument, so ``scripts/corner_spef.tcl`` no longer sets the global
``repair_corners`` to one corner, and it names the platform's extraction rules as the flow does (the kit's librelane
file and the platform's are one file, by ``cmp``). The power table's default SPEF is now ``skew.spef``, the final
database's extraction (commit b532604).

The detailed route's stamp changed, so ``droute``, ``eco``, ``eco2``, ``skew`` and ``finish`` ran again from run 17's
global route at 8 threads: 62, 43, 25, 23 and 3 minutes. ``droute.spef``, ``eco.spef`` and ``eco2.spef`` equal run
22's except for the date line, the ECO figure files are identical, and ``final.def``, ``final.v``,
``final_supplies.v`` and ``final.sdc`` are byte-identical to run 22's, so the layout is the one that runs 20 and 22
signed off. The only new figures are the detailed route's own (run 22 kept run 17's detailed route), which now read
the extraction with sign-off's corner scaling:

.. code-block:: text

   droute_figures.txt   run 17 (nominal)   run 26 (scaled)
   setup_slow_wns_ns    -0.154             -0.410
   setup_slow_tns_ns    -0.743             -10.355
   hold_slow_wns_ns     +0.084             +0.111
   hold_fast_wns_ns     +0.003             -0.013

Run 17's sign-off of the same detailed route read -0.410 ns, so the stage's setup figure now agrees with it. The ECO
rounds then repair the hold misses, as in every run since run 17.

Sign-off
--------

``make signoff`` on commit e00e1be (flow b532604, RTL bdd1e9b), with the virus of run 24 (3,450 symbols, window
53,734 to 279,835 ns):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 69 s
   PASS  mutants      2 of 2 items passed, 1696 s
   PASS  gatesim      24 of 24 items passed, 1508 s
   PASS  power        5 of 5 items passed, 963 s
   PASS  ir           2 of 2 items passed, 1529 s
   PASS  slack        60 of 60 items passed, 1424 s
   SIGNOFF PASS diveq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Slack (+0.006 ns setup at the slow corner, +0.037 ns hold at the fast corner), the electrical figures, coverage
(99.4% and 98.7%) and mutants (30 of 30, 18 of 20, survivors 93 and 97) equal run 22's.

.. list-table::
   :header-rows: 1

   * - figure
     - run 22, virus of run 21
     - run 26, virus of run 24
   * - virus power, typical corner (sign-off)
     - 201.8 mW
     - 202.0 mW
   * - IR drop at the virus power, VDD and VSS (sign-off)
     - 7.22 and 8.14 mV
     - 7.22 and 8.13 mV (0.60%, 0.68%)
   * - IR drop at 1.25 times, VDD and VSS (``make ir-check``)
     - 9.03 and 10.20 mV at 252.2 mW
     - 9.02 and 10.20 mV at 252.5 mW
   * - worst current density (``make ir-check``)
     - Metal1 0.683 mA/um of 1
     - Metal1 0.689 mA/um of 1
   * - lanes against the band, mean VDD / VSS (``scripts/ir_local.py``)
     - 6.84 / 7.59 against 3.15 / 3.39 mV
     - 6.84 / 7.59 against 3.15 / 3.40 mV
   * - largest local excess, VDD / VSS
     - 0.77 / 0.83 mV
     - 0.78 / 0.83 mV

The other own checks of ``make signoff`` passed with run 22's figures: ``check-clock`` (clk_dsp 2.108 ns insertion
and 0.523 ns spread at the slow corner), ``scan-shift`` (eight chains exact), ``check-floorplan`` (54.0%) and
``xcheck`` (8,215 checks). The maps are ``runs/r26_ir_drop_vdd.png`` and ``runs/r26_ir_drop_vss.png``, on run 06's
scale (0 to 42.5 mV), and the layout picture
is ``runs/r26_layout.png`` (``make layout-png``).

The kit's extra DRC rules
-------------------------

Every sign-off leaves the kit's extra rules out (``[decks] extra_rules = false``), because two of their decks had not
finished after two hours on run 11. They ran once on run 22's GDS, whose database run 26 rebuilds byte for byte, with
sign-off's drc check alone and a copy of the configuration outside the repository that only sets ``extra_rules =
true``, on 3 cores:

.. code-block:: text

   signoff run diveq_extra_drc.toml --only drc -j 3
   PASS  drc          3 of 3 items passed, 9302 s
   deck: ran 862 KLayout rules (590 in every sign-off), 0 markers in every report (front, back, wells, extra0 to extra5)

Hand-off views and memory BIST with the changed scripts
--------------------------------------------------------

``scripts/corner_spef.tcl`` changed, so ``make views``, ``views-check`` and ``views-check-fails`` ran again on run
26's database, and ``make mbist-sim`` and ``mbist-sim-fails`` on run 22's (the same layout). Every view equals run 23's
byte for byte, apart from the SPEF files' date line. views-check passed at all three corners, with run 23's model
arcs (slow: setup -1.0501, hold 1.1800, clock-to-output 2.5400 ns), and views-check-fails rejected its four bad
cases. The memory BIST passed 40 of 40 bank results at the slow corner (3,229 s) and 40 of 40 at the fast corner
(3,230 s), with SRAM clock-to-output 5.260 and 1.888 ns. The stuck-at run (``u_hist_a1:5a:17:1``) failed bank 3
alone, with fail_bits 00020000 and first_addr 5a, as ``mbist-sim-fails`` requires.

Release run
-----------

``signoff run signoff/diveq.toml --release -j 8`` on commit 99fc126, its own ``--out``, 32 minutes, with the kit's
extra rules left out as the release bar does above 10,000 cells:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS diveq: 30 passed; not applicable: frozen, rebuilt, levels, faults

A second release run on commit a3d1bcd, after ``signoff/pending`` gained the project's own row ``power_units`` (the
virus's per-unit shortfall, which sign-off does not judge), gave the same verdict in 35 minutes.

Power by unit
-------------

``make power-units`` on run 26's database, with sign-off's power table as its last column, gives run 24's own
estimate row for row and the same verdict. The rows that fail:

.. code-block:: text

   unit                                workload mW   virus mW   ratio  flop toggles ratio  sign-off virus mW  verdict
   u_radius_error                            2.141      2.076    0.97                0.98              0.755  FAIL
   g_hist[0].u_histogram                     0.917      0.868    0.95                0.95              0.775  FAIL
   g_hist[2].u_histogram                     0.428      0.415    0.97                0.92              0.417  FAIL
   u_combiner                                0.188      0.187    0.99                1.00              0.142  FAIL
   u_slicer                                  0.089      0.088    0.99                1.87              0.024  FAIL
   u_jtag_tap                                0.017      0.017    1.00                   -              0.011  FAIL
   total                                   239.068    348.877    1.46                1.68            201.977
   POWER UNITS FAIL

Not run: a top-level IR drop with the chip's own grid, and the DRC density rules.
