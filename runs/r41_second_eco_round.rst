Run 41: a second ECO round, and release 1.3's setup target
==========================================================

Run 40 was signed off with setup at +0.077997 ns, against release 1.3's own target of +0.100 ns. Run 41 adds a
second ECO round to the chain (commit 32ad4c1, ``make eco2``) and goes on from run 40's ECO database, which make kept
because its inputs had not changed. Every stage used 8 threads.

Cause and change
----------------

Run 40's ECO round judged its upsizing on the detailed route's extraction (three rounds, the last of which still
kept one swap), then added eight buffers, which its timer cannot judge, and routed again. On the extraction of that
result three endpoints stood below +0.100 ns (sign-off's setup report):

- ``e_q[7]`` to ``u_rotator_a.re_part[129]``, +0.0780 ns, through two ``buf_1`` of the placer (``place33851``,
  ``place33850``, the second on 71.4 fF);
- ``u_rotator_b.back_go`` to ``u_rotator_b.re_part[36]``, +0.0900 ns, through an ``a21o_1`` (``_109697_``);
- ``u_rotator_a.re_part[81]`` to ``g_hist[0].u_histogram.radius_sq[18]``, +0.0914 ns, through a ``nor4_1``
  (``_145443_``) and an ``inv_4`` on 67.5 fF (``_146584_``).

Why the first round left them was not traced. A round that starts from run 40's routed and extracted result judges
them on their own wires. ``make eco2`` runs ``flow/eco.tcl`` again with
``ECO_FROM=eco`` and ``ECO_TO=eco2``, and finish, the clock slew stage and ``make power-units`` read its results.
``flow/eco.tcl`` itself is unchanged, so the first round was not redone.

Second ECO round
----------------

The round took 3,879 s, most of it in the router's passes over the whole design. Below the margin of +0.100 ns it
started at WNS -0.022 ns and TNS -0.041 ns, and its upsizing reached the margin in one round:

.. code-block:: text

   round 1: place33850 sg13g2_buf_1 -> sg13g2_buf_2, WNS -0.014 TNS -0.033
   round 1: place33851 sg13g2_buf_1 -> sg13g2_buf_2, WNS -0.010 TNS -0.019
   round 1: _109697_ sg13g2_a21o_1 -> sg13g2_a21o_2, WNS -0.009 TNS -0.009
   round 1: _145443_ sg13g2_nor4_1 -> sg13g2_nor4_2, WNS -0.001 TNS -0.001
   round 1: _146584_ sg13g2_inv_4 -> sg13g2_inv_8, WNS 0.005 TNS 0.000

No slew or capacitance repair, no buffer and no hold repair were needed. Five cells were resized in place, none
moved, and 14 nets were routed again with no marker, no open and no antenna net. Finish took 336 s.

.. list-table::
   :header-rows: 1

   * - stage (slow corner unless named)
     - run 40
     - run 41
   * - first ECO round, setup WNS / TNS (ns)
     - +0.078 / 0
     - the same database
   * - second ECO round, setup WNS (ns), extracted
     - 
     - +0.105
   * - hold at the fast corner after the last round (ns)
     - +0.035
     - +0.035
   * - sign-off setup, func and mbist (ns)
     - +0.077997
     - +0.105236
   * - sign-off hold, fast corner (ns)
     - +0.034664
     - +0.034666

Sign-off
--------

The first ``make signoff`` ran beside the memory BIST simulation's SDF writing and a run of a stricter antenna deck
of the kit's rules on run 40's GDS (7 GB). After 30 minutes, with 18 checks passed, the machine ran out of memory
and the kernel killed the sign-off process (12 GB); the project's own checks that follow it in ``make signoff`` ran
and passed. The antenna deck was then stopped, after 1 hour 50 minutes at its rule Ant.i with no result, and has
not been run to its end. ``make signoff-run`` was started again alone beside the eight BIST simulations (15 GB)
and took 4,099 s:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 1484 s
   PASS  gatesim      24 of 24 items passed, 2772 s
   PASS  lvs          10 of 10 items passed, 2812 s
   PASS  clocks       33 of 33 items passed, 2913 s
   PASS  drc          3 of 3 items passed, 2980 s
   PASS  routing      6 of 6 items passed, 4099 s
   SIGNOFF PASS diveq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is now ``u_update_a.im_part[7]`` to ``u_update_a.product_im[24]`` (+0.105236 ns, func and
mbist), the worst hold ``u_hist_s0.din_q[31]`` to its SRAM's ``A_DIN[31]`` (+0.034666 ns, fast corner), shift
+1.1332 ns. IR drop at the virus power (204.9 mW, typical corner) is 7.47 mV on VDD and 8.13 mV on VSS. The clock
slew is 149.36 ps against sign-off's 150 ps at ``u_jtag_tap.state[3]``. Electrical: worst slew 0.5827 of 0.5952 ns
and worst capacitance 57.38 of 64 fF, both at SRAM pins. LVS compared 584,947 instances. The record check wrote its
18 figures to ``runs/signoff.csv``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-clock``
     - 0 failed at every corner; clk_dsp insertion 1.803 ns and skew 0.287 ns at the slow corner (fast 0.789 and
       0.123 ns)
   * - ``make scan-shift``
     - PASS, 8 chains, 12,406 flops, 96 spare flops off the chains
   * - ``make ir-check``
     - PASS, 9.33 mV on VDD and 10.20 mV on VSS at 1.25 times the virus power (256.18 mW), every layer within its
       current limit; the same figures from the killed sign-off's power table and, run again, from the whole
       sign-off's
   * - ``make check-floorplan``
     - 0 failed (run 40's placement)
   * - ``make xcheck``
     - ``RESET X PASS``, 8,215 checks
   * - ``make mbist-sim``
     - ``MBIST SIM PASS`` at the slow and fast corners, 40 of 40 bank results each (four runs of all ten banks),
       5,349 and 5,369 s with the eight simulations side by side and sign-off beside them
   * - ``make views``, ``make views-check``
     - ``VIEWS CHECK PASS`` at every corner
   * - ``make repeater-chains`` on the final database
     - PASS, at most 7 repeaters in series on the watched nets (limit 8)
   * - ``make power-units``
     - FAIL as on run 40: 354.7 against 243.0 mW (1.46), five units below (pending row ``power_units``)

Lines of the checks' own output:

.. code-block:: text

   clock_check slow: 0 failed
   SCAN SHIFT PASS: 8 chains
   PASS VDD/drop: 9.33 mV worst at 1.25 times the virus power, limit 22.0 mV, FILLER_111_510 at 265.4400, 442.2600
   PASS VSS/drop: 10.20 mV worst at 1.25 times the virus power, limit 22.0 mV, FILLER_110_563 at 290.8800, 438.4800
   check_floorplan: 0 failed
   RESET X PASS: 8215 checks
   MBIST SIM PASS: slow: 40 of 40 bank results pass
   MBIST SIM PASS: fast: 40 of 40 bank results pass
   VIEWS CHECK PASS
   PASS repeater_chains/limit: at most 7 repeaters in series behind the watched drivers, limit 8
   total                                   243.044    354.742    1.46                1.67            204.940
   POWER UNITS FAIL

``make mbist-sim-fails`` was not run again: it rejected the stuck-at cell on run 40's netlist with the same scripts.

Release 1.3's setup target of +0.100 ns is met, so the pending row ``setup_1_3`` is gone. The layout is
``runs/r41_layout.png``.
