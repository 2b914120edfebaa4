Run 13: memory BIST on the routed netlist with SDF
==================================================

``make mbist-sim MBIST_DB=<run 11's final.odb>`` at commit c4cc0bc, on two threads. This is a draft on run 11's
database. The final database of the current flow has not been simulated yet.

The script writes the netlist and one SDF per corner from the routed database in OpenROAD. It reads one corner's
Liberty (cells and SRAM), reads ``constraints/mbist.sdc`` with the clock tree marked as built, extracts the wires with
the kit's OpenRCX rules and reads them back as SPEF before ``write_sdf``. The testbench ``tests/mbist_gate_tb.sv``
drives the ports as the chip does. It applies a power-on reset, runs tck at 20 MHz and clk_dsp at 7.272 ns
(137.51 MHz), and does everything else through the TAP. Each run loads BIST_CONFIG, raises start, polls BIST_STATUS
until done, takes each bank's verdict from ``bank_fail`` and shifts out BIST_RESULT for every flagged bank and for one
clean bank. All ten banks are in the mask in every run.

Results
-------

Four runs a corner cover every pattern once and every address order at least once. Every bank passed every run at
both corners. The slow corner takes the SDF's max values and the fast corner its min values.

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

Each corner took about 40 minutes of simulation (2,366 s slow and 2,417 s fast, run side by side), plus 200 s to
extract and write its SDF and 25 s to compile. A run lasts 20.05 us from start to done seen at the TAP, and the
four runs with the reset took 129.4 us of simulated time. The results were read from a clean bank in each run
(banks 1, 4, 7 and 0) and came out as zeros.

These lines are from the slow corner:

.. code-block:: text

   delay tck to tap_tdo 2.130 ns
   delay u_tapbank_a0 A_BIST_CLK to A_DOUT 5.140 ns
   run lfsr stride255_down: done seen 20.05 us after start
   bank 0 u_tapbank_a0 lfsr         stride255_down PASS bank_fail 0 failed 0 fail_bits 00000000 first_addr 00
   bank 3 u_hist_a1    lfsr         stride255_down PASS bank_fail 0
   MBIST GATE PASS: 4 runs, 40 bank results, 129.4 us simulated

The testbench passed at both corners, but the script's verdict was a failure. Icarus printed
``sorry: multi-bit module path delays are currently not fully supported`` once for every SRAM read (494,400 lines
for each corner), and the script counted these as unparsed lines. That message is now declared and counted. After the
change, the same filter leaves no line in either log, but ``make mbist-sim`` has not been run again with it.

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
     - 5.165 to 5.280 ns, 5.050 to 5.141 ns
     - 5.280, 5.141 ns
     - 5.140 ns
   * - fast
     - 1.890 to 1.932 ns, 1.854 to 1.883 ns
     - 1.890, 1.854 ns
     - 1.850 ns

The standard cells were annotated. There were 269,635 IOPATH entries and no SDF message at either corner. The
tck-to-``tap_tdo`` delay was 2.130 ns at the slow corner, 0.870 ns at the fast corner and 0.000 ns without cell
delays. The copy of the SDF that Icarus reads differs from the written one in these ways:

- Names are made plain in both the netlist and the SDF (39,288 of them, for example ``u_hist_a0.u_sram.u_macro``
  becomes ``u_hist_a0__u_sram__u_macro``). Icarus splits an SDF path at every dot, escaped or not.
- 311,421 INTERCONNECT entries are left out. In a first try, Icarus inserted them at a few hundred a second, which
  would have taken longer than the simulation. At the slow corner, 303,126 of them are below 10 ps, 159 are 50 ps
  or more, and the longest is 0.343 ns on the ``clk_reg`` input (0.157 ns at the fast corner). Wire delays are
  therefore missing from the simulation. The cell delays still see the extracted loads.
- 167,500 COND entries are left out, because Icarus parses no ``B1 == 1'b0``. Each conditional arc also has an
  unconditional entry, which is kept.
- 13,232 TIMINGCHECK blocks are left out. Icarus performs no timing checks at all (it warns 134 times at compile
  time), and it drops 68 edge-sensitive ``ifnone`` paths of the kit's cell models.

No setup or hold violation can show as an X in this simulation. Run 11's hold miss at the slow corner on an SRAM BIST
data pin (-0.079 ns) is therefore neither seen nor ruled out here. That check belongs to sign-off's timing. Of the
654 drivers without parasitics, 646 are the clock tree's dummy loads and 8 are the unused ``reg_wdata[31:24]``
ports. None of them has a net that reaches a pin, and the script fails if one does.

Stuck-at cell
-------------

The kit's model has no stuck-at hook, so the testbench takes ``+stuck_cell=NAME:ADDRESS:BIT:VALUE`` (the same form as
the bench's) and puts the bit back at every falling edge of that macro's clock. ``make mbist-sim-fails`` runs solid,
up at the slow corner with ``u_hist_a1:5a:17:1`` and requires bank 3 alone to fail with ``fail_bits`` 0x00020000 and
``first_addr`` 0x5A, and the target to fail.

Not done
--------

- The final database of this session's flow has not been simulated.
- ``make mbist-sim-fails`` was started on run 11's database but had not finished when this record was written, so
  the failing case has no output lines here yet. Its one run had taken over 20 minutes, against about 10 for a
  clean run.
- ``make mbist-sim`` has not been rerun with the declared Icarus message. The figures above come from the testbench
  logs of the first run.
- Fault injection, aborts and a TAP reset in mid-run are left to the RTL bench.
- Wire delays and timing checks are left out, as above.
