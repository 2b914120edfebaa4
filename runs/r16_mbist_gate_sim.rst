Run 16: memory BIST on run 14's routed netlist with SDF
=======================================================

``make mbist-sim`` at commit 3946858 on run 14's finished database, two simulations side by side, then ``make
mbist-sim-fails``. The scripts were first tried on run 11's database, where every bank also passed.

The script writes the netlist and one SDF per corner from the routed database in OpenROAD. It reads one corner's
Liberty (cells and SRAM), reads ``constraints/mbist.sdc`` with the clock tree marked as built, extracts the wires with
the kit's OpenRCX rules (nominal, without sign-off's corner scaling) and reads them back as SPEF before ``write_sdf``.
The testbench ``tests/mbist_gate_tb.sv`` drives the ports as the chip does. It applies a power-on reset, runs tck at
20 MHz and clk_dsp at 7.272 ns (137.51 MHz), and does everything else through the TAP. Each run loads BIST_CONFIG,
raises start, polls BIST_STATUS until done, takes each bank's verdict from ``bank_fail`` and shifts out BIST_RESULT
for every flagged bank and for one clean bank. All ten banks are in the mask in every run.

Results
-------

Four runs a corner cover every pattern once and every address order at least once. Every bank passed every run at
both corners, and the script's verdict was ``MBIST SIM PASS`` at both. The slow corner takes the SDF's max values and
the fast corner its min values.

.. list-table::
   :header-rows: 1

   * - bank
     - solid, up
     - checkerboard, down
     - inverse, stride 37 (step 75) up
     - LFSR seed A7, stride 127 (step 255) down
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

Each corner took 3,043 s of simulation (run side by side), plus 427 s (slow) and 300 s (fast) to extract and write its
SDF. A run lasts 20.05 us from start to done seen at the TAP, and the four runs with the reset took 129.4 us of
simulated time. The last lines of the slow corner:

.. code-block:: text

   delay tck to tap_tdo 2.380 ns
   delay u_tapbank_a0 A_BIST_CLK to A_DOUT 5.120 ns
   run lfsr stride255_down: done seen 20.05 us after start
   MBIST GATE PASS: 4 runs, 40 bank results, 129.4 us simulated
   MBIST SIM PASS: slow: 40 of 40 bank results pass

Icarus prints ``sorry: multi-bit module path delays are currently not fully supported`` once for every SRAM read
(494,400 at each corner). The script declares and counts that message, and every other line of the logs is parsed.

SRAM timing and what the SDF reached
------------------------------------

The simulation uses the kit's SRAM model (``RM_IHPSG13_1P_256x32_c2_bm_bist``), not the project's behavioural model.
The kit's model has a specify block, while the project's model has none, so an SDF entry for it would be ignored. The
SDF did not reach the macro either. Icarus cannot match an IOPATH to the model's vector path
(``posedge A_CLK *> A_DOUT``), and a bit-selected port (``A_DOUT[0]``) in the SDF ends the annotation with a syntax
error, which also drops every cell that follows. The script therefore leaves the ten SRAM cells out of the SDF copy.
It writes the SDF's slowest (slow corner) or fastest (fast corner) clock-to-output into the model's A_CLK path, and it
drops the A_BIST_CLK path. This is sound because the Liberty times A_DOUT from A_CLK alone and both clock pins are on
one net. The testbench measures the delay that was used:

.. list-table::
   :header-rows: 1

   * - corner
     - SDF A_CLK to A_DOUT, 320 outputs (rise, fall)
     - used
     - measured in simulation
   * - slow
     - 5.159 to 5.248 ns, 5.046 to 5.117 ns
     - 5.248, 5.117 ns
     - 5.120 ns
   * - fast
     - 1.890 to 1.932 ns, 1.854 to 1.883 ns
     - 1.890, 1.854 ns
     - 1.850 ns

The standard cells were annotated. There were 283,872 IOPATH entries and no SDF message at either corner. The
tck-to-``tap_tdo`` delay was 2.380 ns at the slow corner and 0.940 ns at the fast corner. The copy of the SDF that Icarus reads differs from the written one in these ways:

- Names are made plain in both the netlist and the SDF (40,747 of them, for example ``u_hist_a0.u_sram.u_macro``
  becomes ``u_hist_a0__u_sram__u_macro``). Icarus splits an SDF path at every dot, escaped or not.
- 326,562 INTERCONNECT entries are left out. In a first try, Icarus inserted them at a few hundred a second, which
  would have taken longer than the simulation. At the slow corner, 317,921 of them are below 10 ps, 89 are 50 ps
  or more, and the longest is 0.402 ns on the ``tck`` input (0.185 ns at the fast corner). Wire delays are
  therefore missing from the simulation. The cell delays still see the extracted loads.
- 177,479 COND entries are left out, because Icarus parses no ``B1 == 1'b0``. Each conditional arc also has an
  unconditional entry, which is kept.
- 13,541 TIMINGCHECK blocks are left out. Icarus performs no timing checks at all (it warns 134 times at compile
  time), and it drops 68 edge-sensitive ``ifnone`` paths of the kit's cell models.

No setup or hold violation can show as an X in this simulation; that check belongs to sign-off's timing, which passed
hold on run 14. 685 drivers have no parasitics: the clock tree's dummy loads and the unused ``reg_wdata[31:24]``
ports. None of them has a net that reaches a pin, and the script fails if one does.

Stuck-at cell
-------------

The kit's model has no stuck-at hook, so the testbench takes ``+stuck_cell=NAME:ADDRESS:BIT:VALUE`` (the same form as
the bench's) and puts the bit back at every falling edge of that macro's clock. ``make mbist-sim-fails`` runs solid,
up at the slow corner with ``u_hist_a1:5a:17:1`` and requires bank 3 alone to fail with ``fail_bits`` 0x00020000 and
``first_addr`` 0x5A, and the target to fail. On run 14's netlist it did (2,357 s of simulation):

.. code-block:: text

   stuck cell: bank 3 u_hist_a1 word 0000005a bit 17 stuck at 1
   bank 2 u_hist_a0    solid        up             PASS bank_fail 0
   bank 3 u_hist_a1    solid        up             FAIL bank_fail 1 failed 1 fail_bits 00020000 first_addr 5a
   bank 4 u_hist_s0    solid        up             PASS bank_fail 0
   MBIST GATE FAIL: 1 of 10 bank results failed, 0 other faults
   MBIST SIM FAIL: slow: 9 of 10 bank results pass (10 bank lines)
   mbist_sim rejects the stuck-at cell, as it must

Not done
--------

- Fault injection, aborts and a TAP reset in mid-run are left to the RTL bench.
- Wire delays and timing checks are left out, as above, and the SDF comes from nominal extraction at both corners.
- The sixteen combinations of pattern and address order would take about 2.5 hours a corner; four runs cover each
  pattern once and each order at least once.
