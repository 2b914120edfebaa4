Run 17: the update lane's write stage, an ECO timed on extracted wires, and useful skew
=======================================================================================

The flow from synthesis to GDS at 8 threads (``make finish``), then the whole sign-off (``make signoff-run``) and the
project's own checks on the same database. The RTL is that of commit bdd1e9b and the flow that of commit de76bbf. The
scripts of the stages up to detailed route are unchanged since run 14, so those stages ran while the ECO and skew
scripts were being written, and their stamps equal those of de76bbf.

What changed against run 14, each for a cause that run 14 showed:

- **Update lane write stage (RTL, bdd1e9b).** Run 14's sign-off ended 283 of its 313 failing endpoints on branch a's
  tap registers, behind the 25-bit tap sum, its saturation and the write bus to 24 taps (-0.350 ns). The saturated
  sum is now registered and written a cycle later (cycle j + 6 of the slot), and a restore's word is held a cycle to
  match. The FIR reads tap j in cycle j of the next slot, so every symbol sees the same taps, and the bench matches the
  model on every case with the latency unchanged at 22 cycles. It adds 256 flops and 6 clock gates.
- **ECO setup repair on the real wires (flow/eco_setup.tcl).** Run 14's ECO called repair_timing, which reported
  +0.002 ns while the extraction read -0.350 ns, because a net that the resizer changes loses its extracted
  parasitics. Upsizing by ``replace_cell`` keeps them, so each swap is timed on the extracted wires and kept only where
  the slow corner's TNS improves. Where a single-size gate drives a long net (0.5 ns or more into 30 fF or more), a
  buffer is added by rule. A second round (eco2) starts from the first round's extraction.
- **Useful skew (flow/skew.tcl).** After the ECO rounds only the squared-radius register was short. Its logic is two
  12-bit squares and their sum, 22 gates deep with small loads, which no sizing speeds up. The paths that its failing
  bits launch into the ring lookup had 0.45 ns or more to spare, so each register still short of setup gets up to
  four buf_2 before its clock pin, one at a time, while its launched paths keep the margin.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS / TNS, slow (ns)
     - hold WNS, slow / fast (ns)
     - other
   * - synthesis
     - 72 s
     -
     -
     - 96,158 logic cells, 12,354 flops, 283 clock gates
   * - placement (chains stitched)
     - 369 s
     - +0.040 / 0
     - not repaired
     - 117,937 cells, 1.845 mm2, 54.0%
   * - clock trees, after repair
     - 350 s
     - -0.073 / -0.268
     - +0.130 / +0.047
     - 1,194 gate copies, 273 enable buffers, 127,501 cells
   * - global route, after repair
     - 378 s
     - -0.839 / -11.9
     - +0.089 / +0.020
     - no overflow, 9.19 m
   * - detailed route
     - 4,333 s
     - -0.410 / -10.36 (sign-off's extraction)
     - +0.111 / -0.013
     - 0 markers, 0 opens, 1 antenna net
   * - ECO round 1
     - 2,769 s
     - -0.294 / -1.036
     - +0.146 / +0.037
     - 51 cells upsized, 20 buffers, 181 nets rerouted, 0 markers, 0 antenna nets
   * - ECO round 2
     - 1,498 s
     - -0.289 / -0.914
     - +0.146 / +0.037
     - 7 cells upsized, 1 buffer, 21 nets rerouted
   * - useful skew and electrical
     - 1,442 s
     - +0.006 / 0
     - +0.146 / +0.037
     - 6 registers behind 14 clock buffers, 4 electrical buffers, 25 nets rerouted, 0 markers, 0 antenna nets
   * - finish
     - 193 s
     -
     -
     - fill, grid repair, GDS

The ECO rounds and the skew stage time the slow corner on the kit's nominal extraction with capacitance times 1.12,
as sign-off does, so their figures are sign-off's (run 14: -0.350 ns both ways). The detailed route's own figure
(``droute_figures.txt``) is nominal and read -0.154 ns.

The first round's upsizing (51 swaps in three rounds) took the slow corner from -0.410 to -0.394 ns and TNS from
-10.36 to -6.99 ns before its buffers. After routing and extraction it read -0.294 ns, and the only endpoints left
short were five bits of the squared radius (-0.294 to -0.075 ns) and a few rotator partial products within 0.05 ns.

First sign-off: electrical misses
---------------------------------

The skew stage of commit 90e4709 (useful skew alone) was signed off first. Setup and hold passed at every mode and
corner (+0.006 ns slow, hold +0.037 ns fast), and so did DRC, LVS, IR (200.91 mW) and every other check but two.
``slack`` failed only because ``signoff/pending`` still listed setup, and ``electrical`` failed on four SRAM pins:

.. code-block:: text

   FAIL  electrical   19 of 28 items passed, 1045 s
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_hist_b0.u_sram.u_macro/A_MEN 0.618 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_hist_b0.u_sram.u_macro/A_DOUT[14] 71.12 fF (at most 64), u_tapbank_a1.u_sram.u_macro/A_DOUT[22] 66.38 fF (at most 64)
   FAIL  slack        60 of 61 items passed, 1049 s
         fail pending/setup/*: nothing fails under the pending row diveq:slack:setup/*: remove the row
   SIGNOFF FAIL diveq (not signed off): 27 passed; failed: slack, electrical

The same four pins are in every ECO round's own report from the detailed route on. repair_design in the ECO did not
see them, since it times a net that it has not estimated as a wire of no length, as repair_timing did for setup in
run 14. Commit de76bbf makes the skew stage read the violators on the extracted wires and put a buffer beside each
driver (buf_4 at the three A_DOUT pins, buf_8 at the A_MEN net's driver), and the pending list was emptied
(77954aa). The skew stage and finish then ran again from the same eco2 database. The clock buffers came out the same.

Sign-off of the final database
------------------------------

``SIGNOFF FAIL``: 28 checks passed and one failed. Setup and hold are met at every mode and corner, and the one miss
is the capacitance of one SRAM output at the slow corner, 0.55 fF over its limit. ``signoff/pending`` now lists it
with its cause. It was not repaired in this run.

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 1182 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tapbank_a1.u_sram.u_macro/A_DOUT[2] 64.55 fF (at most 64)
   PASS  slack        60 of 60 items passed, 1186 s
   PASS  drc          3 of 3 items passed, 1292 s
   PASS  lvs          10 of 10 items passed, 1407 s
   PASS  ir           2 of 2 items passed, 1640 s
   SIGNOFF FAIL diveq (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

A_DOUT[2] was under the limit in the sign-off before (it is not in that run's list). Its net was not routed again by
the skew stage, so the rise presumably comes from the new wires beside it. The skew stage repairs only what is over a
limit at the time. The fix is to buffer every SRAM output within a margin of its limit, as placement does with its 25%.

Timing by mode and corner (ns), sign-off's own:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +0.006
     - +1.835
     - +2.405
     - +0.146
     - +0.075
     - +0.037
   * - shift
     - +1.063
     - +3.543
     - +4.919
     - +0.146
     - +0.075
     - +0.037
   * - mbist
     - +0.006
     - +1.835
     - +2.405
     - +0.146
     - +0.075
     - +0.037

The worst setup path runs from ``e_i[1]`` to ``u_rotator_a.re_part[111]``, a rotator partial product that the skew
stage left alone, since it met the margin after the ECO rounds. Power on the virus window is 200.91 mW at the typical
corner. IR drop is 7.19 mV on VDD and 8.10 mV on VSS (0.60% and 0.67%), both at the west end of the band.

By class, run 14 against run 17:

.. list-table::
   :header-rows: 1

   * - class
     - run 14
     - run 17
   * - setup, slow corner
     - -0.350 ns, TNS -33.97 ns, 313 endpoints
     - met, +0.006 ns
   * - hold
     - met, +0.031 ns fast
     - met, +0.037 ns fast
   * - slew
     - none
     - none (one A_MEN net at 0.618 ns before the electrical repair)
   * - capacitance
     - none
     - one SRAM output at 64.55 fF (three at up to 71.12 fF before the electrical repair)
   * - antenna, DRC (main decks), LVS
     - clean
     - clean
   * - IR drop at the virus power
     - 7.89 mV (0.66%) at 198.1 mW
     - 8.10 mV (0.67%) at 200.91 mW

The project's own checks on the same database:

- ``make check-clock`` passed: clk_dsp 2.108 ns insertion and 0.523 ns spread at the slow corner (run 14: 1.904 and
  0.318), the latest pin being the squared-radius register behind its four skew buffers; 1.341 and 0.329 typical,
  0.920 and 0.226 fast; clk_reg 0.924 and 0.125, tck 0.965 and 0.023 at the slow corner.
- ``make scan-shift`` passed on all eight chains: 2,027 flops on each clk_dsp chain, 77 on clk_reg, 115 on tck.
- ``make xcheck`` passed, 8,215 checks. ``make check-floorplan`` passed on the placed database, utilization 54.0%.
- ``make ir-check`` passed: 8.98 mV on VDD and 10.12 mV on VSS at 1.25 times the virus power (251.14 mW), against
  22 mV, and every layer and via within the kit's current density limit, the worst being Metal1 at 68% on VDD. The
  drop is linear in the power, so at the virus power itself it is 7.18 and 8.10 mV, as sign-off's 7.19 and 8.10 mV.
  The maps are ``r17_ir_drop_vdd.png`` and ``r17_ir_drop_vss.png``, on run 14's scale of 0 to 42.5 mV.

After this sign-off, commit 0c6a870 makes the skew stage buffer every SRAM output within 10% of its limit as well
(seven pins on this database, A_DOUT[2] among them), and the skew stage, finish and sign-off ran again on it as run
19 (``r19_sram_output_margin.rst``). Nothing in this record comes from that run.

What was not done on this database: the hand-off views and the gate-level memory BIST (runs 15 and 16 used run 14's
database), the power by unit (run 18 used run 14's) and the kit's extra DRC rules.


