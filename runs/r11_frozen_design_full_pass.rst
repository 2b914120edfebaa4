Run 11: the frozen design to GDS and the whole sign-off
=======================================================

Commit d8b3519 (the flow of commit 38a5b45), ``.ci/run`` and then ``make signoff`` on a clean clone with an empty
HOME, 8 threads. This is the RTL and synthesis of runs 08 and 09 in the outline fixed at RTL freeze, with timing
repair after global route (commit 07dba44) and the crossing list of commit d8b3519. The grid is still that of run 06.
CI passed on this clone in 778 s.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS / TNS, slow (ns)
     - hold WNS, slow / fast (ns)
     - other
   * - synthesis
     - 65 s
     -
     -
     - 92,199 logic cells, 11,790 flops, 277 clock gates
   * - placement (chains stitched)
     - 304 s
     - +0.004 / 0
     - not repaired
     - 112,320 cells, 1.755 mm2, 51.9%
   * - clock trees, before repair
     - 296 s
     - -2.882 / -221.3
     - -0.775 / -0.386
     - 1,165 gate copies, 2 trunk buffers
   * - clock trees, after repair
     -
     - -0.025 / -0.044
     - +0.053 / +0.050
     - 121,128 cells
   * - global route, before repair
     - 425 s
     - -0.913 / -365.2
     - -0.042 / -0.017
     - overflow 0
   * - global route, after repair
     -
     - -0.597 / -39.8
     - +0.052 / +0.028
     - overflow 0 after routing again, 8.55 m of wire, 122,978 cells
   * - detailed route
     - 3,465 s
     - see sign-off
     -
     - 0 router markers, 0 open nets, 1 antenna net
   * - finish (fill, GDS)
     - 213 s
     -
     -
     -

Against run 06, the single mapping round and the Booth operand stage took the tree's setup repair from -1.766 ns to
-0.025 ns, and the repair after global route brought hold into the detailed route already met. The figures that the
detailed-route stage printed here are not used, for the reason given in run 06.

Sign-off
--------

The run has no verdict. Of sign-off's KLayout DRC decks, front, back, wells and extra 1, 2, 3 and 5 found nothing,
but extra 0 and 4, which run flat on one thread each, were still running after two hours, and we stopped the run at
18:06 to land the results. No report.json or runs/signoff.csv was written. Passed: lock, design, size, structure, bench, coverage, mutants, gatesim (24 of 24), equiv,
crossings, placement, macros, grid, power, parasitics, corners, constrained, exceptions, clocks and sdc. Failed:

.. list-table::
   :header-rows: 1

   * - check
     - what it said
     - cause and next step
   * - slack
     - setup -0.347 ns in func and mbist at the slow corner, 115 endpoints, TNS -13.78 ns. 51 are ``GATE`` pins of
       clock gates, from ``u_reset_dsp.stage[1]``, and 64 are datapath registers at up to -0.287 ns (rotator lane
       sum into ``digits_q``, radius error ``e_q``, tap update into ``coeffs``, squared radius); shift meets setup. Hold -0.079 ns at the slow
       corner, ``u_hist_s1.bist_din_q[31]`` to ``A_BIST_DIN[31]``
     - each gate's enable is ``write | ~rst_n``, and after the gate is split into up to seven copies one nand3_1
       drives all of them (235 fF, 3.16 ns of slew). The split must buffer or copy the enable with the gate. The
       datapath paths are those that repair left at zero slack before the tree (run 09); routing added up to
       0.29 ns. The hold miss is into an SRAM pin
   * - electrical
     - 96 ``GATE`` pins over the slew limit (3.157 ns against 2.507 ns); four SRAM ``A_DOUT`` pins over 64 fF (77.1 fF)
     - the same enable nets; for ``A_DOUT``, the diode beside each SRAM load and the distance to the collar flop
   * - routing and lvs
     - one VDD-to-VSS short on Metal5 at (136.000, 60.480)
     - as in run 06: a strap of the separate Metal5 grid across a via stack of the other rail. The grid of run 10 puts
       every Metal5 strap on a followpin of its own rail
   * - antenna
     - one net, ``u_taps_b.g_lane[1].g_tap[1].u_gate.enable``, ratio 209 against 200 on Metal3
     - the same enable nets, long Metal3 runs to the gate copies
   * - ir
     - 31.5 mV (2.62%) on VDD and 31.0 mV on VSS at the virus power, against 1.46%
     - the grid of run 06, unchanged here
   * - rtl
     - 2,231 of 11,904 registers and 90 SRAM BIST inputs not proved equal to the RTL; 341 RTL registers without a
       partner, 10 netlist registers without one
     - synthesis merges flops that always hold the same value (accumulator sign bits, duplicate stage valids), and
       the proof does not pair them, so what they feed is left undecided or differs; equiv (synthesized against
       final) and gatesim pass

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, final netlist
     - all eight chains exact (1,931 flops on each of chains 0 to 5, 77 on chain 6, 127 on chain 7), 291 s
   * - clock insertion and skew, extracted, slow / typical / fast
     - clk_dsp 1.801 / 1.149 / 0.789 ns and skew 0.222 / 0.141 / 0.097 ns over 11,606 pins; clk_reg 1.120 ns and
       0.321 ns, tck 0.944 ns and 0.035 ns at the slow corner; all within 3.0 ns and 0.6 ns
   * - IR drop at 1.25 times the virus power (237.0 mW)
     - 39.3 mV on VDD and 38.8 mV on VSS against 22 mV; Metal1 (2.48 mA/um against 1), Metal5 (2.17 against 2) and
       TopVia1 (1.64 mA a cut against 1.4) over their limits

.. image:: r11_ir_drop.png

The virus power is 189.6 mW at the typical corner, 5% less than run 06's, with the SRAMs at 22.3 mW. The map has
the shape of run 06's, worst at the west end of the logic band.

Not finished here: DRC. Not run: the grid of run 10, an ECO for the enable nets and the antenna, and the hand-off views.
