Run 24: the power virus over three histogram swaps
==================================================

``make power-units``, ``make power-units-fails``, ``make bench``, ``make virus-checks-fails``, ``make model-test``
and ``make cases``, with the virus of commit b87d117 against that of run 21 (commit a88ad09). The database is run 22's
finished layout (flow a72cb0f, RTL bdd1e9b), byte-identical to run 20's, with the parasitics extracted after the skew
stage (``skew.spef``), typical corner, and no sign-off power table, so the table has no sign-off column. Every figure
is an estimate by the method of run 18. On this database run 21's virus gives exactly run 21's table.

The second histogram SRAM of each pair, its collar and the sum monitor now pass, and the branch-a histogram logic
rises from 0.88 to 0.95. The radius error, the branch-a and sum histogram logic, the combiner and the slicer still
draw less than the workload, and ``u_jtag_tap`` by one tck edge, so the target still fails.

Cause and fix: the histogram SRAMs
----------------------------------

We worked the SRAM power out from the simulation first. A module bound into the bench for this (not kept) counted, for
each histogram SRAM and every symbol, the cycles with ``A_MEN``, ``A_WEN`` and ``A_REN`` high, and the pin toggles.
OpenSTA takes the three enables as independent, so an access costs 33.4 pJ when ``A_WEN`` is high for the whole window
and 26.0 pJ when ``A_REN`` is, and about 24 pJ at the worst mix in between. The formula reproduces OpenROAD's figure of
every histogram SRAM within 0.001 mW. The collar holds ``A_WEN`` and ``A_REN`` at the last access, so the level between
accesses counts as much as the accesses themselves. The active bank reads and writes once a symbol and holds ``A_WEN`` 7
of every 12 cycles. A frozen bank is read by its monitor, cleared, and then holds ``A_WEN`` until the next swap, unless
``pause`` holds it after the monitor pass with ``A_REN`` high.

The workload's bank 0 has an ``A_MEN`` duty of 0.1197 with ``A_WEN`` high 0.732 of the time (0.514 mW), and bank 1
0.0783 and 0.835 (0.383 mW). A 2,796-symbol window like run 21's longest (symbols 72 to 2867) has the same active
split and a duty of 0.1223 in bank 0, but the bench's histogram check held window 0 with ``A_REN`` high from symbol
1110 to 1458 while it read 144 bins, so ``A_WEN`` is high only 0.604 of the time and bank 0 draws 0.491 mW (run 21
measured 0.487 mW with the reset loop gains). Without the check the same window gives 0.518 mW. With one or two swaps
in the window the access counts of a pair can at best tie with the workload's, so the case needs three.

The case now runs 3,450 symbols with the same samples, seed and loop gains, and ``restore_en`` clear. The steady
window runs from symbol 576 to 3167, half a histogram window before the first swap to 32 symbols after the third,
once that swap's monitor pass is over. The histogram check freezes window 2 instead of window 0, and its pause and
reads come after the steady window. Because window 2 lies on the inner rings, the bench now reads the fullest bins
only until they hold the whole window: 22, 36 and 32 bins hold all 1,024 symbols of the a, b and sum histograms,
against 608, 727 and 593 of window 0 in 48 bins before. The case runs on to symbol 3449, so that the reads end while
it streams and it ends 249 symbols after window 2's verdict. The bench also reads the settings once more at the last
sample, because the tap reads after the case take longer than a poll interval. ``scripts/power_units.sh`` takes the
bench's new window.

.. list-table:: Histogram SRAMs from the simulated duties and the SRAM's Liberty, against the workload
   :header-rows: 1

   * - case and window (symbols)
     - check
     - ``u_hist_a0`` duty, ``A_WEN``, ratio
     - ``u_hist_a1`` duty, ``A_WEN``, ratio
   * - run 21, 72 to 1499
     - window 0, 48 bins
     - 0.1514, 0.445, 1.09
     - 0.0479, 0.880, 0.70
   * - 2,796 symbols, 72 to 2867
     - window 0, 48 bins
     - 0.1223, 0.604, 0.96
     - 0.0763, 0.840, 0.98
   * - 2,796 symbols, 72 to 2867
     - none
     - 0.1209, 0.728, 1.01
     - 0.0763, 0.840, 0.98
   * - 3,450 symbols, 72 to 3449
     - window 0, 48 bins
     - 0.1272, 0.633, 1.00
     - 0.0786, 0.829, 1.00
   * - 3,450 symbols, 72 to 3449
     - window 1, 48 bins
     - 0.1260, 0.736, 1.05
     - 0.0798, 0.726, 0.95
   * - 3,450 symbols, 72 to 3449
     - none
     - 0.1260, 0.736, 1.05
     - 0.0786, 0.829, 1.00
   * - 3,450 symbols, 72 to 3167
     - window 2, after the window
     - 0.1306, 0.709, 1.07
     - 0.0706, 0.851, 0.93
   * - 3,450 symbols, 576 to 3167 (this case)
     - window 2, after the window
     - 0.1236, 0.733, 1.03
     - 0.0843, 0.822, 1.05

Every row uses run 21's samples, seed and loop gains. Run 21's own 2,796-symbol figures (0.487 and 0.383 mW) came
from a case with the reset loop gains. With the window ending after the third swap, a start at symbol 72 leaves bank
1 short (0.93), and starts later than 576 lower bank 0's margin (about 1.02 at symbol 700 and 1.01 at 800), so the
window starts in the middle of window 0. The branch-b and sum pairs give the same figures within 0.001.

The ring monitors run once a swap. The workload's window holds 8.4 passes a millisecond and the new one 13.3, so the
sum monitor passes too, though its largest difference is the ``settled`` flop, which holds 1 through the workload's
window and 0 through the virus's.

What stays short
----------------

- Radius error (0.97), branch-a and sum histogram logic (0.95 and 0.97), combiner and slicer (0.99). Every tap sees
  the full-scale alternating pattern, so one update at the largest step moves a branch output by 0.011 times the radius
  error, about 2.3 x 10\ :sup:`-5` ``|z|``\ :sup:`2` times the symbol's distance to the nearest ring. Above ``|z|`` of
  about 200 an update overshoots that distance, and the combined symbol wanders. Once it comes down to an inner ring,
  where the loop is stable, it mostly stays there. In this case that happens at about symbol 2,200, and from there the
  256-symbol means of ``|z|`` lie between 72 and 99 codes (792 in the workload), so the squared radius toggles 8.4 bits
  a symbol against 9.6 and the sum bin 2.5 against 3.8 (model). Run 21's window ended at 1499, inside the wandering
  part. On the model, no seed of the lower bits from 0 to 149 keeps every 256-symbol mean of ``|z|`` above 200 over the
  new window (the best mean over it is 318, against 296 for seed 46), and the other loop gains we tried (``kp`` 6 to 15,
  ``ki`` 0 to 15, a few seeds each) and all sixteen sign patterns of the four parts reach the inner rings too. The
  conditions fix the step and the sample scale, so a window long enough for three swaps cannot keep the combined symbol
  large. Branch a's histogram also holds the reset gain of 1,024, with one of its six serial steps adding, from symbol
  576 to 1151, and the gains 479 and 457 after that, against 1,023 in the workload.
- ``u_jtag_tap`` (16.8870 against 16.8874 uW). The TAP idles in Test-Logic-Reset in both runs, where the clock gate of
  its instruction register is open, so its power follows the tck edges that the simulation counts in each window:
  9,044 in 226.1 us for the virus and 9,506 in 237.6 us for the workload, 0.013% fewer a second. It is a property of
  the window's ends, not of the activity.

Results
-------

.. code-block:: text

   unit                                workload mW   virus mW   ratio  flop toggles ratio  verdict
   u_radius_error                            2.141      2.076    0.97                0.98  FAIL
   g_hist[0].u_histogram                     0.917      0.868    0.95                0.95  FAIL
   g_hist[2].u_histogram                     0.428      0.415    0.97                0.92  FAIL
   u_combiner                                0.188      0.187    0.99                1.00  FAIL
   u_slicer                                  0.089      0.088    0.99                1.87  FAIL
   u_jtag_tap                                0.017      0.017    1.00                   -  FAIL
   total                                   239.068    348.877    1.46                1.68
   of which the ten SRAMs                    2.981     22.406    7.52
   POWER UNITS FAIL

.. list-table:: Units and SRAMs that failed before or after, and the first banks of the histogram pairs
   :header-rows: 1

   * - unit
     - workload mW
     - run 21 virus mW
     - ratio
     - new virus mW
     - ratio
     - verdict
   * - ``u_radius_error``
     - 2.141
     - 2.135
     - 1.00
     - 2.076
     - 0.97
     - FAIL
   * - ``g_hist[0].u_histogram``
     - 0.917
     - 0.811
     - 0.88
     - 0.868
     - 0.95
     - FAIL
   * - ``g_hist[1].u_histogram``
     - 0.778
     - 0.795
     - 1.02
     - 0.857
     - 1.10
     - PASS
   * - ``g_hist[2].u_histogram``
     - 0.428
     - 0.414
     - 0.97
     - 0.415
     - 0.97
     - FAIL
   * - ``u_hist_a1`` (collar)
     - 0.466
     - 0.452
     - 0.97
     - 0.468
     - 1.00
     - PASS
   * - ``u_hist_b1`` (collar)
     - 0.475
     - 0.463
     - 0.97
     - 0.479
     - 1.01
     - PASS
   * - ``u_hist_s1`` (collar)
     - 0.466
     - 0.451
     - 0.97
     - 0.468
     - 1.01
     - PASS
   * - ``u_hist_a0``, ``b0``, ``s0`` (collars)
     - 0.481 to 0.501
     - 0.494 to 0.518
     - 1.03 to 1.04
     - 0.484 to 0.503
     - 1.00 to 1.01
     - PASS
   * - ``g_hist[2].u_monitor``
     - 0.146
     - 0.145
     - 0.99
     - 0.146
     - 1.00
     - PASS
   * - ``u_combiner``
     - 0.188
     - 0.188
     - 1.00
     - 0.187
     - 0.99
     - FAIL
   * - ``u_slicer``
     - 0.089
     - 0.091
     - 1.02
     - 0.088
     - 0.99
     - FAIL
   * - ``u_jtag_tap``
     - 0.017
     - 0.017
     - 1.00
     - 0.017
     - 1.00
     - FAIL
   * - SRAMs ``u_hist_a1``, ``b1``, ``s1``
     - 0.383
     - 0.268 to 0.269
     - 0.70
     - 0.403
     - 1.05
     - PASS
   * - SRAMs ``u_hist_a0``, ``b0``, ``s0``
     - 0.514
     - 0.558 to 0.559
     - 1.09
     - 0.529
     - 1.03
     - PASS
   * - total
     - 239.068
     - 346.799
     - 1.45
     - 348.877
     - 1.46
     - 

Every other unit and SRAM passes in both runs, and the annotation passes in full (12,354 of 12,354 flop pins, every
clock-gate, SRAM and port pin). The collars of the first banks keep 0.2 to 0.6% of margin and the second banks 0.3
to 0.7%.

.. list-table:: Cases measured with ``make power-units`` on this database
   :header-rows: 1

   * - case
     - steady window (symbols)
     - histogram check
     - rows failing
   * - run 21's, 1,500 symbols
     - 72 to 1499
     - window 0, 48 bins
     - 11: radius error 1.00, branch-a and sum histogram logic 0.88 and 0.97, the three second collars 0.97, sum
       monitor 0.99, the three second SRAMs 0.70
   * - 3,450 symbols, ``restore_en`` clear
     - 72 to 3449
     - window 1, 48 bins
     - 9: radius error 0.98, branch-a and sum histogram logic 0.93 and 0.97, combiner 1.00, sum monitor 0.99,
       ``u_jtag_tap`` 1.00, the three second SRAMs 0.95
   * - the same case (this commit)
     - 576 to 3167
     - window 2, after the window
     - 6: the rows above

Checks and times
----------------

.. code-block:: text

   make bench:              PASS bench 17 of 17 items passed, 29 s (29.7 s in all; 30 s and 30.4 s before)
   make virus-checks-fails: VIRUS FAILS PASS: every power-virus check fails on its bad input
   make power-units-fails:  power_units rejects both bad cases, as it must
   make model-test:         18 passed, 0 failed
   make cases:              tests/cases made again byte for byte
   make power-units:        POWER UNITS FAIL (the rows above)
   signoff run signoff/diveq.toml --only lock,design,bench --out build/signoff_bench:
                            PASS bench 17 of 17 items passed, 27 s (27.9 s in all), SIGNOFF PARTIAL, 3 passed

The virus run simulates 327.8 us instead of 157.3 us and takes 1.12 to 1.13 s instead of 0.78 s in sign-off's bench. The
bench's total, 27 to 30 s, is lost in the load of the flow jobs that ran beside it, both before and after. The bench
passes its four virus checks over the new window: 5,182 sample pairs at full scale and toggling at least 7 bits, 28
polls at ``mu_shift`` 8 with ``track_force``, every snapshot in place, and 0 of 90 histogram bins differing from the
case. ``virus-checks-fails`` now repeats a sample pair of symbol 3167, the last of the window, makes its register faults
at symbol 3140, after window 2 has closed, so that the bins read still match, and moves the branch-b bin of symbol 3000
within window 2.

Not done
--------

- Sign-off's power and IR drop were not run on the new virus window, nor ``make ir-check``. By our estimate the virus
  draws 0.6% more than run 21's in all.
- The coverage, mutants and gate-level simulation checks were not run, so CI's time is estimated. The virus run is
  0.35 s longer on the RTL; in run 22's mutants it was the first failing run of 10 of 53 mutants, so at most about 20 s
  of simulation is added over all mutants, a few seconds at eight jobs. On the netlists the run takes about twice as
  long (11.3 s a run on the final netlist in run 22).
- The SRAM figures of the windows in the first table other than this case's come from simulated duties with the
  Liberty formula, not from OpenROAD.
- The model's seed and gain figures above come from the model's combined symbol alone; only the three cases in the
  last table were measured with the power tool.
