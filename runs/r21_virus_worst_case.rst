Run 21: the power virus made the worst case where it can be
============================================================

``make power-units``, ``make power-units-fails``, ``make bench``, ``make virus-checks-fails`` and ``make
model-test``, with the virus of commit 95c06ef against that of dd0d21c. The database is the finished layout of the
flow at dd0d21c (RTL bdd1e9b), with the parasitics extracted after the skew stage (``skew.spef``), typical corner.
The RTL and bench come from this checkout (``POWER_SOURCE`` left at ``.``), and no sign-off power table was given, so
the table has no sign-off column. Every figure is an estimate by the method of run 18.

Run 18 found the virus below the workload in fourteen small units and in the SRAMs ``u_hist_a1``, ``b1`` and ``s1``.
On this database the old virus draws 1.44 times the workload in all and less in the same units, with
``g_hist[1].u_monitor`` now passing and ``u_mbist_ctrl`` failing at equal power (0.171 mW in both runs, an idle
unit). The new virus passes in the trackers, the sample input and the branch-b histogram logic. It comes within 1%
in the radius error, combiner, slicer and sum monitor, and the target still fails on the histogram logic of branch a
and of the sum, on the second histogram collar of each pair and on the second histogram SRAM of each pair.

Cause and fix
-------------

Every part of the virus samples changes sign at every sample, which the ten-bit toggle condition forces, so each
symbol's 24 samples carry the same signs. With fixed taps the FIR outputs of all symbols would then differ only by
the three low bits, and only the taps and the trackers make the symbols differ. With the reset loop gains (``kp`` 10,
``ki`` 4) each tracker turned by about one table step a symbol, and the combined symbol hardly moved: over the steady
window the model gives 74 different decisions and 112 sum bins, and the combined symbol toggles 6.3 bits a symbol
against 12.0 in the workload. The case now sets ``kp`` and ``ki`` to 13. Each phase then moves by a large and
irregular step at every symbol and the branches add at a new angle each time: 393 decisions, 176 sum bins, 12.0
toggles a symbol, and a phase error that toggles 23.9 bits a symbol against 13.5. On the model, 13 and 13 was among
the five best of all 256 pairs for the activity of the combined symbol and of the histogram bins, and the one that
held up best with other sample seeds. A second pair, ``kp`` and ``ki`` 12 with another sample seed, was measured
with the power tool as well and left 15 rows failing instead of 13.

The sample input fell short because the workload's bench drives random data on the sample ports between valid
samples and the virus held them. The bench now complements every sample port at each clk_dsp cycle between samples.
The block takes no data then, so the three conditions and their checks are unchanged.

What stays short
----------------

- Radius error, combiner, slicer and ``g_hist[2].u_monitor`` (0.99). The combined symbol now toggles as often as in
  the workload, where its bits are already close to random, but its magnitude is smaller. The radius-directed
  error settles the virus's sum on the inner rings, at a mean of 388 codes against the workload's 792 (model), so
  the squares and products of these units switch fewer upper bits. No register moves the rings.
- ``g_hist[0].u_histogram`` (0.85) and ``g_hist[2].u_histogram`` (0.97). Branch a's histogram multiplies each squared
  radius by the branch gain in six serial steps. The workload holds a gain of 1,023 for branch a, with five of the six
  steps adding, while the virus keeps the reset gain of 1,024 (one step adding) up to the first verdict at symbol
  1152, which is 1,080 of the window's 1,428 symbols. The sum histogram takes the squared radius unscaled, and its bin
  toggles 3.3 times a symbol against 3.8, for the smaller magnitude above.
- SRAMs ``u_hist_a1``, ``b1`` and ``s1`` (0.70) and their collars (0.97). A histogram pair takes one read and one write
  per symbol in its active bank, and one pass of 256 reads and one of 256 writes in the other bank after each swap.
  Both runs count at the same rate, so only the share of the window that each bank is active can differ. The
  workload's window holds 1,700 symbols with bank 0 active and 1,024 with bank 1, and one pass in each, so its
  ``A_MEN`` duties are 0.1197 and 0.0783. The virus window starts at symbol 72 (the bench's figure, which sign-off
  and ``power_units.sh`` use), and bank 1 is active only from symbol 1088. The length of the case decides the split,
  as the table below shows for the SRAM power computed from the simulated duties with the SRAM's Liberty (the same
  formula gives OpenROAD's figures within 0.002 mW). No length puts both banks at or above the workload. Register
  reads reach only the frozen bank, one per handshake (6 to 8 clk_reg cycles to the acknowledge and its release),
  and each leaves ``A_REN`` high, which the independent-duty estimate charges as a cheaper access, so they lower
  the estimate rather than raise it.

.. list-table::
   :header-rows: 1

   * - virus case, symbols
     - ``u_hist_a0`` mW
     - ``u_hist_a1`` mW
   * - workload
     - 0.512
     - 0.382
   * - 1,500 (this case)
     - 0.559
     - 0.268
   * - 1,700
     - 0.508
     - 0.322
   * - 1,850
     - 0.478
     - 0.352
   * - 1,950
     - 0.460
     - 0.370
   * - 2,050
     - 0.444
     - 0.385
   * - 2,110
     - 0.436
     - 0.393
   * - 2,796 (a second swap in the window)
     - 0.487
     - 0.383

The lengths were simulated with the reset loop gains, and the branch-b and sum SRAMs give the same figures. A longer
case also lets the taps settle, which lowered the activity of the combined symbol on the model (sum bin toggles
from 3.3 to 2.5 a symbol at 2,796 symbols), so the case stays at 1,500 symbols and the bench's time is unchanged
(157.3 us simulated, as before).

Results
-------

.. code-block:: text

   unit                                workload mW   virus mW   ratio  flop toggles ratio  verdict
   u_radius_error                            2.141      2.127    0.99                0.99  FAIL
   g_hist[0].u_histogram                     0.917      0.782    0.85                0.81  FAIL
   u_tracker_a                               1.057      1.273    1.20                1.49  PASS
   u_tracker_b                               1.010      1.208    1.19                1.38  PASS
   u_sample_input                            0.656      0.910    1.39                1.24  PASS
   u_hist_b1                                 0.475      0.463    0.97                0.62  FAIL
   u_hist_a1                                 0.466      0.452    0.97                0.63  FAIL
   u_hist_s1                                 0.466      0.452    0.97                0.64  FAIL
   g_hist[2].u_histogram                     0.428      0.414    0.97                0.94  FAIL
   g_hist[2].u_monitor                       0.146      0.145    0.99                0.99  FAIL
   u_combiner                                0.188      0.186    0.99                1.00  FAIL
   u_slicer                                  0.089      0.088    0.99                1.88  FAIL
   SRAM u_hist_s1                            0.383      0.269    0.70                   -  FAIL
   SRAM u_hist_b1                            0.383      0.269    0.70                   -  FAIL
   SRAM u_hist_a1                            0.383      0.269    0.70                   -  FAIL
   total                                   239.068    347.690    1.45                1.69
   of which the ten SRAMs                    2.981     22.110    7.42
   POWER UNITS FAIL

.. list-table:: Units and SRAMs that failed before or after
   :header-rows: 1

   * - unit
     - workload mW
     - old virus mW
     - ratio
     - new virus mW
     - ratio
     - verdict
   * - ``u_radius_error``
     - 2.141
     - 1.493
     - 0.70
     - 2.127
     - 0.99
     - FAIL
   * - ``u_tracker_a``
     - 1.057
     - 0.675
     - 0.64
     - 1.273
     - 1.20
     - PASS
   * - ``u_tracker_b``
     - 1.010
     - 0.621
     - 0.61
     - 1.208
     - 1.19
     - PASS
   * - ``g_hist[0].u_histogram``
     - 0.917
     - 0.751
     - 0.82
     - 0.782
     - 0.85
     - FAIL
   * - ``g_hist[1].u_histogram``
     - 0.778
     - 0.774
     - 0.99
     - 0.782
     - 1.01
     - PASS
   * - ``g_hist[2].u_histogram``
     - 0.428
     - 0.404
     - 0.94
     - 0.414
     - 0.97
     - FAIL
   * - ``u_sample_input``
     - 0.656
     - 0.499
     - 0.76
     - 0.910
     - 1.39
     - PASS
   * - ``u_hist_a1`` (collar)
     - 0.466
     - 0.452
     - 0.97
     - 0.452
     - 0.97
     - FAIL
   * - ``u_hist_b1`` (collar)
     - 0.475
     - 0.464
     - 0.98
     - 0.463
     - 0.97
     - FAIL
   * - ``u_hist_s1`` (collar)
     - 0.466
     - 0.450
     - 0.97
     - 0.452
     - 0.97
     - FAIL
   * - ``u_mbist_ctrl``
     - 0.171
     - 0.171
     - 1.00
     - 0.172
     - 1.01
     - PASS
   * - ``g_hist[2].u_monitor``
     - 0.146
     - 0.144
     - 0.99
     - 0.145
     - 0.99
     - FAIL
   * - ``u_combiner``
     - 0.188
     - 0.106
     - 0.56
     - 0.186
     - 0.99
     - FAIL
   * - ``u_slicer``
     - 0.089
     - 0.036
     - 0.40
     - 0.088
     - 0.99
     - FAIL
   * - SRAMs ``u_hist_a1``, ``b1``, ``s1``
     - 0.383
     - 0.269
     - 0.70
     - 0.269
     - 0.70
     - FAIL
   * - total
     - 239.068
     - 344.609
     - 1.44
     - 347.690
     - 1.45
     -

Every other unit and SRAM passes in both runs, and the annotation passes in full (12,354 of 12,354 flop pins, every
clock-gate, SRAM and port pin). The virus total rises by 3.1 mW (0.9%) by this method. Sign-off's virus power, which
drives the IR check, was not run on the new virus.

Checks
------

.. code-block:: text

   make bench:              PASS bench 17 of 17 items passed, 37 s
   make virus-checks-fails: VIRUS FAILS PASS: every power-virus check fails on its bad input
   make power-units-fails:  power_units rejects both bad cases, as it must
   make model-test:         18 passed, 0 failed
   make power-units:        POWER UNITS FAIL (the rows above)

The bench's virus run reports the three conditions met over the steady window: 2,851 sample pairs with every part
within 8 codes of full scale and toggling at least 7 bits, 13 polls of adapting at ``mu_shift`` 8 with
``track_force``, every snapshot in place, and 0 of 144 histogram bins read differing from the case. The histogram
check is weaker than before. The trackers spread the symbols over 146, 213 and 159 bins, so the 48 fullest bins hold
835, 542 and 705 of window 0's 1,024 symbols, against 982, 958 and 986 with the old case. Reading 128 bins a
histogram keeps window 0 frozen past the end of the steady window, which raised coverage but lowered
``u_hist_a0``, ``b0`` and ``s0`` to 0.508 mW (0.99 of the workload) in a measured run, so the bench still reads 48.
The fault of ``virus-checks-fails`` that moved symbol 1000's branch-b bin to its neighbour was no longer seen,
because neither bin is read now. It moves that bin into the fullest other bin of window 0, which is always read.

Not done
--------

- Sign-off's bench and power were not run on the new virus, nor ``make ir-check``.
- The choice of loop gains rests on the model's activity figures and on two measured runs, not on a search with the
  power tool.
- The SRAM lengths above come from simulated duties with the Liberty formula, not from OpenROAD, apart from 1,500
  symbols.
