Run 18: power by unit, the sustained workload against the power virus
=====================================================================

``make power-units`` and ``make power-units-fails`` on run 14's finished database (flow commit 249e05f), typical
corner. The RTL, bench and cases are that commit's (``git archive 249e05f``, named by ``POWER_SOURCE``), and the
scripts and constraints those of the commit that adds this record. The target fails on this database. The power
virus draws 1.52 times the workload's power in all, and more than the workload in every large unit and in seven of
the ten SRAMs. It draws less than the workload in fourteen small units and in the second SRAM of each histogram
pair. Every figure below is an estimate, because the logic's activity is propagated and not simulated (see
*Method*).

Method
------

Both runs come from the RTL bench in Verilator with SAIF output, and each is measured over its steady window.

.. list-table::
   :header-rows: 1

   * - run
     - window
     - symbols
     - why
   * - ``+test=virus``
     - 9,753.1 to 134,278.8 ns (124.5 us)
     - 72 to 1499
     - the bench's own ``FIGURE virus_start_ns`` and ``virus_end_ns``, which sign-off's power also uses
   * - ``+test=workload``
     - 193,356.5 to 430,976.4 ns (237.6 us)
     - 2176 to 4899
     - from the verdict that locks to the last symbol, at 12 cycles a symbol: trackers released and locked, and two
       later verdicts with their snapshots, which recur every 1,024 symbols

A module bound into the bench (``scripts/power_window.sv``) starts the SAIF file at the first symbol of the window
and ends the run at the last one. Each run is also simulated whole and must end in ``BENCH PASS``, with the virus
window equal to the bench's figures and the workload at 12 cycles a symbol. The activity goes onto four kinds of pin
of the final netlist: the Q pin of every flop, GATE and GCLK of every clock gate (the tree's clones included), every
signal pin of the SRAMs and every port. The flat netlist names most flops after the highest net that they drive
(``coeffs_a[37]`` for a register of ``u_taps_a``). An elaboration of the RTL before optimization (Yosys with
``read_slang``) therefore gives the register, its owner and every alias of each bit. OpenROAD reads the database,
the flow's nominal SPEF (``eco.spef``) and ``constraints/func.sdc``, reads each run's SAIF file and writes the power
of every instance. OpenSTA propagates the activity of every other pin through the logic.

Each flop, clock gate and SRAM belongs to the top-level instance that holds it in the RTL, with its generate block
(``g_lane_a[0].u_fir``). Every other cell belongs to the unit of the nearest flop, clock gate or SRAM that it feeds.
The clock tree is every buffer, inverter and clock gate between a clock port and the clock pins, and each SRAM has a
row of its own, while the logic in front of it counts with its collar. Fill, decap and antenna cells form their own
row.

The target fails when a unit or an SRAM draws less in the virus than in the workload, when fewer than 99% of the
flops or fewer than all clock-gate, SRAM and port pins are annotated, or when the rows of cells that reach no flop
hold more than 2% of either total. It also fails when a tool, file or line can't be read.

Annotation
----------

.. code-block:: text

   PASS annotated/flop: 12098 of 12098 pins (100.00%, at least 99%)
   PASS annotated/clock gate: 2886 of 2886 pins (100.00%, at least 100%)
   PASS annotated/SRAM: 1860 of 1860 pins (100.00%, at least 100%)
   PASS annotated/port: 174 of 174 pins (100.00%, at least 100%)
   RTL register bits: 12181, of which 89 have no flop in the netlist
   parasitics: 685 drivers unannotated, 0 of them with a load
   annotated virus: 12098 of 12098 flop outputs

OpenROAD took 17,018 pin activities in each run. Six flops take their activity under their own name, since the
optimization had merged their register with a wire (``u_rotator_a.back_re[0]``, ``u_tracker_a.index_down[0]``). The
89 register bits without a flop are bits that synthesis removed. The 685 drivers without parasitics are the tree's
dummy loads and the unused ``reg_wdata[31:24]``, and none of them drives a pin. No cell is left in the ``other`` row.

Results
-------

.. code-block:: text

   unit                                workload mW   virus mW   ratio  flop toggles ratio  sign-off virus mW  verdict
   clock tree                               64.945     68.568    1.06                   -             68.571  PASS
   g_lane_b[0].u_fir                        21.610     35.765    1.66                1.26             10.121  PASS
   g_lane_a[0].u_fir                        21.020     34.019    1.62                1.26             10.194  PASS
   g_lane_b[1].u_fir                        18.569     31.756    1.71                1.51             10.060  PASS
   g_lane_a[1].u_fir                        18.965     31.359    1.65                1.46             10.182  PASS
   u_update_b                               18.523     26.206    1.41                1.61             12.646  PASS
   u_taps_a                                 11.181     25.979    2.32                3.48              6.501  PASS
   u_taps_b                                 10.996     25.689    2.34                3.43              6.249  PASS
   u_update_a                               17.122     24.637    1.44                1.61             12.455  PASS
   u_rotator_a                              11.974     13.555    1.13                1.05              4.283  PASS
   u_rotator_b                              11.718     12.704    1.08                1.01              4.202  PASS
   u_delay_a                                 1.087      1.544    1.42                1.84              1.544  PASS
   u_delay_b                                 1.070      1.522    1.42                1.84              1.522  PASS
   u_radius_error                            2.087      1.446    0.69                0.87              0.604  FAIL
   g_hist[1].u_histogram                     0.805      0.801    1.00                0.97              0.755  FAIL
   g_hist[0].u_histogram                     0.925      0.756    0.82                0.74              0.715  FAIL
   u_tracker_a                               0.989      0.644    0.65                0.88              0.380  FAIL
   u_tracker_b                               1.004      0.629    0.63                0.84              0.379  FAIL
   u_sample_input                            0.651      0.487    0.75                1.24              0.451  FAIL
   u_hist_b1                                 0.470      0.460    0.98                0.64              0.444  FAIL
   u_hist_a1                                 0.465      0.451    0.97                0.65              0.436  FAIL
   u_hist_s1                                 0.462      0.451    0.98                0.63              0.442  FAIL
   g_hist[2].u_histogram                     0.429      0.403    0.94                0.81              0.404  FAIL
   g_hist[1].u_monitor                       0.146      0.146    1.00                0.99              0.146  FAIL
   g_hist[2].u_monitor                       0.147      0.146    0.99                1.02              0.146  FAIL
   u_combiner                                0.181      0.102    0.56                0.62              0.095  FAIL
   u_slicer                                  0.086      0.034    0.40                1.78              0.015  FAIL
   SRAM u_tapbank_b1                         0.073      4.913   67.53                   -              4.914  PASS
   SRAM u_hist_a0                            0.514      0.607    1.18                   -              0.608  PASS
   SRAM u_hist_a1                            0.383      0.269    0.70                   -              0.269  FAIL
   SRAM u_hist_s1                            0.383      0.269    0.70                   -              0.269  FAIL
   SRAM u_hist_b1                            0.383      0.269    0.70                   -              0.269  FAIL
   total                                   246.865    374.478    1.52                1.67            198.099
   of which the ten SRAMs                    2.981     22.257    7.47                                 22.260
   PASS other/workload: 0.000 mW, 0.00% of the total (at most 2%)
   PASS other/virus: 0.000 mW, 0.00% of the total (at most 2%)
   virus total 374.478 mW against sign-off's 198.099 mW: +176.379 mW (+89.0%)
   POWER UNITS FAIL

The lines above are taken from the 60 rows of ``build/power_units/power_units.txt``. The rows left out all pass,
apart from the fill, decap and antenna cells and the ``other`` row (0.000 mW each), which are not judged. They are
the four tap-bank controllers (2.27 to 2.48 times), the four tap-bank collars (2.56 to 2.67), the histogram collars
``u_hist_a0``, ``b0`` and ``s0`` (1.03 to 1.04), ``u_acquisition`` and ``g_hist[0].u_monitor`` (1.00), the other
tap-bank SRAMs and histogram SRAMs ``u_hist_s0`` and ``b0`` (as their neighbours), and the register port, TAP, BIST
controller, resets and top-level registers, which draw at most 0.17 mW each.

The units and SRAMs where the virus falls short draw 10.0 mW in the workload and 2.2 mW less in the virus, while the
virus draws 127.6 mW more in all. The flop toggle column comes straight from the simulation, so it shows which
shortfalls are in the registers themselves:

- The second bank of each histogram pair (SRAMs ``u_hist_a1``, ``b1`` and ``s1`` at 0.70, and their collars with
  0.63 to 0.65 of the workload's flop toggles). The virus window holds about one and a half histogram windows (1,024
  symbols each) and the workload's more than two and a half, which is the likely cause. It was not followed further.
- The phase trackers, radius error, combiner and histogram logic, whose registers toggle 0.62 to 0.88 times as often
  in the virus.
- The sample input. Its flops toggle 1.24 times as often in the virus, but the workload's bench drives junk on the
  sample ports between valid samples, which the virus leaves out, and the junk reaches the flops' D pins and the hold
  buffers in front of them.
- The slicer's flops toggle 1.78 times as often in the virus, so its 0.05 mW shortfall comes from the propagated
  activity of its inputs alone.
- The monitors differ by less than 1%, within the method's noise.

With the workload measured from symbol 72 to its end (421.2 us, the virus's own rule) its total is 241.8 mW (the
virus 1.55 times that), and the same units and SRAMs fail, with ``g_hist[0].u_monitor`` added (0.145 against
0.144 mW). The choice of window does not change the outcome.

Against sign-off
----------------

Sign-off's power of the same virus window is 198.1 mW, and ours is 374.5 mW, 89% more. The two agree where the
activity is measured. The clock tree is 68.568 against 68.571 mW and the ten SRAMs 22.257 against 22.260 mW. The
delay lines, tap-bank controllers and tap-bank collars agree within 1%, the histogram collars within 4%, and the
flops' switching power agrees as well. The difference lies in the logic and in the flops' internal power. Sign-off
simulates the netlist without delays and counts every net's changes, while we propagate the flops' activity through
the gates, taking their inputs as independent. In the Booth multipliers and adders of the FIR lanes, update lanes,
tap registers and rotators this gives 2 to 4 times sign-off's power. It also raises the flops' internal power
through their D pins. OpenROAD's sequential group is 126 mW against sign-off's 52.5 mW, and its combinational group
158 mW against 54.8 mW. The method's bias applies to both of our runs, so the ratios compare like with like, but the
absolute figures are not a substitute for sign-off's.

Run times
---------

On two threads the whole target took 3 minutes 41 seconds with the bench compiled afresh: 81 s to build the bench,
5 s for the four bench runs, 5 s to map the activity, 118 s in OpenROAD (2.0 GB at its peak) and 10 s for the table.
``make power-units-fails`` took 13 s, and it showed both bad cases failing:

.. code-block:: text

   g_lane_a[0].u_fir                        34.019     21.020    0.62                1.26  FAIL
   SRAM u_tapbank_a0                         4.910      0.073    0.01                   -  FAIL
   POWER UNITS FAIL
   FAIL annotated/flop: 11707 of 12098 pins (96.77%, at least 99%)
   FAIL annotated/clock gate: 2788 of 2886 pins (96.60%, at least 100%)
   power_units rejects both bad cases, as it must

Not done
--------

- The logic between the flops is not simulated, and no glitch is counted. Named combinational nets of the RTL are
  not annotated either.
- A cell that feeds several units goes to the nearest one, and a tie goes to the first by name. The reset and
  scan-enable trees thus fall to arbitrary units, but they carry no activity in either window.
- The SRAMs' power depends on the duty of A_MEN, A_WEN and A_REN, which OpenSTA takes as independent, as sign-off
  does.
- Only the typical corner was run. The parasitics are the flow's nominal extraction (``eco.spef``), not sign-off's.
- Whether the shortfalls matter for the IR drop was not checked. The units that fall short are small, and the drop is
  worst at the west end of the band.
