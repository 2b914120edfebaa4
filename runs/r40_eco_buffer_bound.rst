Run 40: the ECO round's buffer bound, and sign-off of the port mends
=====================================================================

Run 39 laid out the RTL of the port mends (commit 4663141) and missed setup by 0.048 ns at one endpoint after its
ECO round. Run 40 changes only the ECO round (commit 1a84e9c) and goes on from run 39's detailed route, which make
kept because its inputs had not changed. Both runs used 8 threads.

Cause and change
----------------

The endpoint that failed, ``g_lane_b[0].u_fir.product_re[26]``, is reached through a chain of single-size gates of the
FIR lane's multiplier. Its slowest stage is a nand4_1 on a long net:

.. code-block:: text

   1    0.030    0.597    0.671    5.965 v _157310_/Y (sg13g2_nand4_1)

The ECO round puts a buffer after a single-size gate whose stage takes 0.5 ns or more, but only from 30 fF of load,
and this net read 29.7 fF at four digits. A second round, tried on run 39's ECO database and stopped after its setup
step, upsized four cells and left the endpoint at -0.048 ns. On the routed wires the round now buffers from 20 fF
(``flow/eco.tcl``). The global-route stage keeps its own bound of 30 fF. The bound was first written into
``flow/eco_setup.tcl``, which the global-route stage also reads, so make started global route again and removed its
database. With the bound moved to ``flow/eco.tcl``, global route was rebuilt with its old inputs and gave the same
figures as run 39 (-0.522 ns, TNS -8.571 ns, hold +0.009 ns at the fast corner), and detailed route was not redone.

ECO round
---------

The round took 6,324 s, part of it beside a CI rehearsal and a memory BIST trial: 8 slew and capacitance repairs,
49 cells upsized, 8 buffers (the two new ones after ``_157310_`` on 29.7 fF and ``_113310_``, also a nand4_1, on
24.2 fF), 196 nets routed again, one antenna round, no marker and no antenna net. Finish took 312 s.

.. list-table::
   :header-rows: 1

   * - stage (slow corner unless named)
     - run 39
     - run 40
   * - detailed route, setup WNS / TNS (ns)
     - -0.275 / -1.43
     - the same database
   * - ECO round, setup WNS / TNS (ns)
     - -0.048 / -0.048
     - +0.078 / 0
   * - ECO round, hold at the fast corner (ns)
     - +0.035
     - +0.035
   * - sign-off setup, func and mbist (ns)
     - -0.047686
     - +0.077997
   * - sign-off hold, fast corner (ns)
     - passed
     - +0.034664

Sign-off
--------

``make signoff`` (RTL 4663141, flow 1a84e9c) took 4,119 s for the signoff command and gave:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 1727 s
   PASS  clocks       33 of 33 items passed, 3106 s
   PASS  drc          3 of 3 items passed, 4103 s
   PASS  routing      6 of 6 items passed, 4119 s
   SIGNOFF PASS diveq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is ``e_q[7]`` to ``u_rotator_a.re_part[129]`` (+0.077997 ns, func and mbist), the worst hold
``u_hist_s0.din_q[31]`` to its SRAM's ``A_DIN[31]`` (+0.034664 ns, fast corner), shift +1.1339 ns. IR drop at the
virus power (204.9 mW, typical corner) is 7.47 mV on VDD and 8.13 mV on VSS. The clock slew is 149.38 ps against
sign-off's 150 ps at ``u_jtag_tap.state[3]``, so the tck leaf that failed in run 36 passes with 0.6 ps to spare.
The record check wrote its 18 figures to ``runs/signoff.csv``.

The routing check had not reported in run 39's stopped sign-off. Run on a copy of run 39's final database
alone, it passed in 1,145 s.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-clock``
     - 0 failed at every corner; clk_dsp insertion 1.803 ns and skew 0.287 ns at the slow corner
   * - ``make scan-shift``
     - PASS, 8 chains, 12,406 flops, 96 spare flops off the chains
   * - ``make ir-check``
     - PASS, 9.33 mV on VDD and 10.20 mV on VSS at 1.25 times the virus power (256.2 mW), every layer within
       its current limit
   * - ``make check-floorplan``
     - 0 failed, utilization 54.8% after placement, 1,344 spare cells and ties in place
   * - ``make xcheck``
     - ``RESET X PASS``, 8,215 checks
   * - ``make views``, ``make views-check``
     - PASS at every corner
   * - ``make repeater-chains``
     - PASS, at most 7 repeaters in series (limit 8)
   * - ``make power-units``
     - FAIL as before: 354.7 against 243.0 mW (1.46), five units below (pending row ``power_units``)
   * - ``make mbist-sim``
     - ``MBIST SIM PASS`` at the slow and fast corners, 40 of 40 bank results each (four runs of all ten
       banks), 5,221 and 5,232 s with the eight simulations side by side
   * - ``make mbist-sim-fails``
     - rejects the stuck-at cell (bank 3, word 5a, bit 17): ``FAIL bank_fail 1 failed 1 fail_bits 00020000``, the
       other nine banks pass

Icarus could not match 672 arcs of the spare cells in each run at both corners, where run 39's trial had seen
them at the fast corner alone. The parser counts them, as it did at the fast corner.

The setup target of release 1.3, +0.100 ns, is still missed by 0.022 ns, so the pending row ``setup_1_3`` stays
with run 40's figure. The layout is ``runs/r40_layout.png``.
