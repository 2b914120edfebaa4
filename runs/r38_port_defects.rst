Runs 38 and 39: the mends of five port defects, laid out
=========================================================

Five defects at the block's ports were mended in the RTL (commits 7ce0217 to ccad989 and 4663141): a tap snapshot
that kept writing through a BIST hold, a register access performed again after a DSP reset, BIST results that a short
DSP reset could clear under a TAP capture, tap timing one symbol late at ``LANES`` = 4, and tap banks that BIST did
not test at ``LANES`` = 3 and 4. The last two change nothing at ``LANES`` = 2, whose netlist they leave byte for byte
as it was. The first three change a few flops and gates of the control logic. Both runs used 8 threads.

Run 38: stopped in detailed route
---------------------------------

Run 38 laid out commit 0facad4, with the first three mends, from synthesis to global route, and started detailed
route. The bench's new ``bist_reset`` test then found that 0facad4 let the BIST controller leave idle without taking
the settings after a DSP reset, which broke the A_BIST_EN quiet-cycle rule on all six histogram SRAMs (commit 4663141
mends it). The netlist had changed, so run 38 was stopped 25 minutes into detailed route.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, ns)
     - run 36 (5d82f3d)
     - run 38 (0facad4)
     - run 39 (4663141)
   * - synthesis, logic cells / flops
     - 97,944 / 12,403
     - 97,722 / 12,406
     - 97,609 / 12,406
   * - placement WNS after repair / utilization
     - +0.086 / 54.9%
     - +0.066 / 54.7%
     - -0.075 / 54.8%
   * - tree, before / after repair
     - -2.658 / +0.020
     - -2.127 / -0.057
     - -0.717 / -0.125
   * - global route, before / after repair
     - -0.669 / -0.653
     - -0.667 / -0.627
     - -0.785 / -0.522
   * - global route TNS after repair
     - -18.1
     - -7.2
     - -8.6
   * - hold at global route, slow / fast
     - +0.186 / +0.044
     - +0.096 / +0.001
     - +0.111 / +0.009

Every run's worst endpoint at the tree and at global route is a rotator's error register (``error_a`` in run 38,
``error_b[29]`` in run 39). In run 39 the path from ``u_rotator_b.re_part[124]`` reaches ``error_b[29]`` through two
``wire`` repeaters (buf_16) that carry the carry tree's result across to the register, which the placer put between
the rotator and the update lane. The register's own output paths into ``u_update_b`` had +0.50 ns at the tree, and
those of ``error_a`` +0.31 ns, so the placement, not the logic, sets how much of the wire falls on each side.

Run 39: detailed route, one ECO round, finish
---------------------------------------------

Run 39 went on from its global route at 8 threads. Detailed route took 8,645 s to no marker, with 21,000, 9,406,
7,964 and 240 violations after its first four iterations and one antenna round (two antenna nets left for the ECO
round). Run 36's took about an hour. The first half of run 39's shared the machine with a CI rehearsal, which
accounts for part of the difference, and its first three iterations were much slower than the later ones.

The ECO round took 6,191 s (8 slew and capacitance repairs, 49 cells upsized, 6 buffers, 192 nets routed again, one
antenna round, no marker), part of it beside a trial of the clock slew stage. The second ECO round and the clock slew
stage were then taken out of the chain, because with them the sign-off run would not have ended in the time left,
and finish read the first round's database.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold, fast (ns)
     - worst endpoint
   * - global route, after repair (nominal parasitics)
     - -0.522
     - -8.6
     - +0.009
     - ``error_b[29]``
   * - detailed route (extracted, sign-off's scale)
     - -0.275
     - -1.43
     - +0.021
     - 
   * - ECO round
     - -0.048
     - -0.048
     - +0.035
     - ``g_lane_b[0].u_fir.product_re[26]``

Global route read 0.25 ns below detailed route and 0.47 ns below the ECO round, against 0.24 and 0.51 ns for run
36's first round.

The clock slew stage on the detailed route
------------------------------------------

Run at 4 threads on a copy of the detailed route, the stage read these clock nets above its 130 ps target at the
typical corner. Sign-off judges the clock pins of registers and macros, and on run 36 it named only two tck pins.

The stage's list:

.. code-block:: text

   clk_reg: 385.6 ps, driven by a port, left
   tck: 214.4 ps, driven by a port, left
   net50329: 170.9 ps, driver wire50337 (sg13g2_buf_16) has no larger size, left
   clknet_1_0__leaf_tck_regs: 149.3 ps, driver clkbuf_1_0__f_tck_regs (sg13g2_buf_16) has no larger size, left

The tck leaf is the one that failed sign-off's 150 ps in run 36. Its driver is the largest buffer, so the stage now
copies such a driver for the far half of its sinks (commit 960d83b). The trial of that version had routed for over an
hour at 4 threads, with 4,463 violations after its first iteration, when it was stopped; its result was not seen.

Sign-off and own checks on run 39
---------------------------------

``make signoff`` (RTL 4663141, flow 03e9d74) gave:

.. code-block:: text

   FAIL  crossings    10 of 13 items passed
   FAIL  slack        58 of 60 items passed
         fail setup/func/slow_1p08V_125C: -0.047686 ns (at least 0), g_lane_b[0].u_fir.re_part[2]$_DFF_PN0_/Q to
              g_lane_b[0].u_fir.product_re[26]$_DFF_PN0_/D; 1 of 27144 endpoints miss, by 0.04769 ns in all
   PASS  lvs 10 of 10, drc 3 of 3, gatesim 24 of 24, clocks 33 of 33, electrical 28 of 28, ir 2 of 2, rtl 7 of 7,
         equiv 6 of 6, mutants 2 of 2, coverage 3 of 3, bench 17 of 17, power 5 of 5, and the rest that reported

Crossings failed because the sign-off configuration named the TAP's new flop by its hierarchical name; the flat
netlist calls it ``bist_done_low`` (commit 464bbbd). ``signoff run --only crossings`` then passed on the same layout.
Routing, frozen, rebuilt, levels, goals, faults and record had not reported after 61 minutes, when the run was
stopped with the session; it left no verdict line, and the verdict above is that of the two failed checks.

Own checks: ``make check-clock`` 0 failed (clk_dsp skew 0.287 ns and insertion 1.803 ns at the slow corner),
``make scan-shift`` PASS on all 8 chains, ``make xcheck`` PASS (8,215 checks), ``make check-floorplan`` 0 failed
(54.8%), ``make ir-check`` PASS (9.33 mV VDD, 10.20 mV VSS at 1.25 times the virus power), ``make repeater-chains``
PASS (7 in series), ``make views`` and ``make views-check`` PASS, ``make power-units`` FAIL (1.46 in total, five
units below, as in the pending row). ``make mbist-sim`` on the final database was stopped with the session after 37 minutes of simulation at both
corners, with nothing in its logs yet; ``make
mbist-sim-fails``, ``make drc-extra`` and the release run were not run. The layout is ``runs/r39_layout.png``.
