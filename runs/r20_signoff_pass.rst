Run 20: sign-off passes on run 19's database
============================================

Run 19's finished database (RTL bdd1e9b, flow 0c6a870) again, with the pending list empty: the whole sign-off
(``make -o finish signoff-run``, 8 threads, 30 minutes), the project's own checks, the hand-off views and the memory
BIST of the routed netlist, all on the same database. No stage of the flow ran again.

Sign-off
--------

Every check passed, and ``--record`` wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 1015 s
   PASS  slack        60 of 60 items passed, 1020 s
   PASS  drc          3 of 3 items passed, 1366 s
   PASS  power        5 of 5 items passed, 1394 s
   PASS  lvs          10 of 10 items passed, 1589 s
   PASS  ir           2 of 2 items passed, 1804 s
   PASS  rtl          7 of 7 items passed, 1823 s
   PASS  routing      6 of 6 items passed, 2213 s
   SIGNOFF PASS diveq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's slack in ns (every TNS is 0):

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
     - +1.649
     - +2.262
     - +0.147
     - +0.075
     - +0.037
   * - shift
     - +1.063
     - +3.543
     - +4.919
     - +0.147
     - +0.075
     - +0.037
   * - mbist
     - +0.006
     - +1.649
     - +2.262
     - +0.147
     - +0.075
     - +0.037

The worst setup path runs from the error register ``e_i[1]`` into the rotator's partial products, and the worst
hold is at an SRAM's ``A_BIST_DIN`` pin. The worst capacitance is 56.62 fF at ``u_hist_b0`` ``A_DOUT[7]`` (limit
64 fF) and the worst slew 0.558 ns at ``u_tapbank_a1`` ``A_BIST_MEN`` (limit 0.595 ns), both at the slow corner.
The virus power is 200.9 mW, and the IR drop 7.19 mV (0.60%) on VDD and 8.10 mV (0.67%) on VSS. The ``rtl`` check
notes that 469 of its 38,663 compare points rest on 20,000 random cycles rather than a proof.

Per class, from run 14 to this run:

.. list-table::
   :header-rows: 1

   * - class
     - run 14
     - run 17
     - run 20
   * - setup, slow
     - -0.350 ns, TNS -33.97 ns, 313 endpoints
     - +0.006 ns
     - +0.006 ns
   * - hold
     - +0.031 ns fast
     - +0.037 ns fast
     - +0.037 ns fast
   * - slew, fanout
     - none
     - none
     - none
   * - capacitance
     - none
     - 1 pin, 64.55 fF
     - none, 56.62 fF at worst
   * - antenna, DRC main decks, LVS, routing
     - clean
     - clean
     - clean

The release run (``signoff run signoff/diveq.toml --release -j 8``, its own ``--out``, 34 minutes) on the same
database and checkout also passed. It leaves the kit's extra DRC rules out, as the release bar does above 10,000
cells, and compares ``runs/signoff.csv`` with its own figures:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS diveq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks
----------

All passed on this database:

* ``make ir-check``: 251.1 mW at 1.25 times the virus power, 8.98 mV on VDD and 10.12 mV on VSS against 22 mV, both at
  the west end of the logic band (314, 465 um and 293, 469 um). Every layer and via is within the kit's current limit,
  Metal1 at 0.681 mA/um of 1 at worst.
* ``make check-clock``, insertion and spread in ns:

  .. list-table::
     :header-rows: 1

     * - clock
       - slow
       - typical
       - fast
     * - clk_dsp
       - 2.108 / 0.523
       - 1.341 / 0.329
       - 0.920 / 0.226
     * - clk_reg
       - 0.924 / 0.125
       - 0.589 / 0.074
       - 0.406 / 0.059
     * - tck
       - 0.965 / 0.023
       - 0.613 / 0.010
       - 0.424 / 0.014

* ``make scan-shift``: all eight chains exact (2,027 flops on each clk_dsp chain, 77 on clk_reg, 115 on tck).
* ``make check-floorplan``: utilization 54.0%, every keep-out, pin side and chain target met.
* ``make xcheck``: 8,215 checks.

These figures equal run 17's, since the layouts differ only by run 19's eleven buffers.

Hand-off views
--------------

``make views`` on two threads, one OpenROAD session a corner, then ``make views-check`` and ``make
views-check-fails``, both passed:

.. list-table::
   :header-rows: 1

   * - view
     - size (bytes)
   * - ``diveq.gds``
     - 173,553,424
   * - ``diveq.lef``
     - 36,075
   * - ``diveq.v``, ``diveq_supplies.v``
     - 16,776,127, 20,658,369
   * - ``lib/diveq_slow.lib``, ``diveq_typical.lib``, ``diveq_fast.lib``
     - 128,130, 128,133, 128,126
   * - ``spef/diveq_slow.spef`` and the others
     - 148,972,134 each
   * - ``sdc/diveq_func.sdc``, ``diveq_shift.sdc``, ``diveq_mbist.sdc``
     - 72,813, 72,826, 73,505

The abstract's 174 signal pins lie on their edges and the ten taps at their places, 56 um wide. The models' port arcs
in a small top against the block's own timing (ns):

.. code-block:: text

   corner   arc                          model      block block_no_ocv      bound  verdict
   slow     smp_a_i[0]_setup           -1.0031    -0.8624      -1.0013     0.1589     PASS
   slow     smp_a_i[0]_hold             1.1334     1.2690       1.1317     0.1573     PASS
   slow     sym_i[0]_clock_to_output    2.4803     2.5295       2.4091     0.1405     PASS
   typical  smp_a_i[0]_setup           -0.7054    -0.6133      -0.7037     0.1104     PASS
   typical  smp_a_i[0]_hold             0.7846     0.8726       0.7829     0.1097     PASS
   typical  sym_i[0]_clock_to_output    1.6379     1.6706       1.5911     0.0996     PASS
   fast     smp_a_i[0]_setup           -0.5332    -0.4685      -0.5316     0.0831     PASS
   fast     smp_a_i[0]_hold             0.5700     0.6315       0.5684     0.0831     PASS
   fast     sym_i[0]_clock_to_output    1.1586     1.1839       1.1275     0.0764     PASS

As in run 15, the models leave the 5% OCV out of their check arcs (0.139 ns of setup and 0.136 ns of hold at
``smp_a_i[0]``, slow corner) and their SPEF is the nominal extraction at every corner.

Memory BIST of the routed netlist
---------------------------------

``make mbist-sim``: the netlist and an SDF of each corner written from this database, and the bench's memory BIST
through the TAP in Icarus, the two corners side by side (3,199 s slow, 3,313 s fast). Every bank passed every run at
both corners:

.. list-table::
   :header-rows: 1

   * - banks
     - solid, up
     - checkerboard, down
     - inverse, stride 75 up
     - LFSR, stride 255 down
   * - 0 to 9, slow corner
     - pass
     - pass
     - pass
     - pass
   * - 0 to 9, fast corner
     - pass
     - pass
     - pass
     - pass

.. code-block:: text

   slow: left out 10 SRAM cells, clock to A_DOUT 5.1598 to 5.2503 ns rising and 5.0459 to 5.1192 ns falling, 5.2503 and 5.1192 ns used
   delay tck to tap_tdo 2.900 ns
   delay u_tapbank_a0 A_BIST_CLK to A_DOUT 5.120 ns
   MBIST SIM PASS: slow: 40 of 40 bank results pass
   fast: left out 10 SRAM cells, clock to A_DOUT 1.8880 to 1.9216 ns rising and 1.8525 to 1.8778 ns falling, 1.8880 and 1.8525 ns used
   delay tck to tap_tdo 1.160 ns
   delay u_tapbank_a0 A_BIST_CLK to A_DOUT 1.850 ns
   MBIST SIM PASS: fast: 40 of 40 bank results pass

The SRAM timing is the kit's model with the SDF's clock-to-output written into its path, the standard cells take the
SDF's IOPATH delays, and wire delays, conditional arcs and timing checks are left out, as described in run 16's
record. The SDF comes from the nominal extraction, not sign-off's corner scaling.

``make mbist-sim-fails`` ran solid, up at the slow corner with ``u_hist_a1:5a:17:1`` on the same netlist (2,196 s).
Bank 3 alone failed, at its word and bit, and the target failed as it must:

.. code-block:: text

   stuck cell: bank 3 u_hist_a1 word 0000005a bit 17 stuck at 1
   bank 3 u_hist_a1    solid        up             FAIL bank_fail 1 failed 1 fail_bits 00020000 first_addr 5a
   MBIST SIM FAIL: slow: 9 of 10 bank results pass (10 bank lines)
   mbist_sim rejects the stuck-at cell, as it must
