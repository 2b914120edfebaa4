Aldebaran-DIVEQ integration notes
=================================

These notes are for the chip team that places ``diveq``. Ports, registers and resets are specified in
*Aldebaran-DIVEQ interface*, and the physical plan in *Aldebaran-DIVEQ specification*, section *Physical plan*.

Clocks and resets
-----------------

clk_dsp (137.5 MHz), clk_reg (50 MHz) and tck (20 MHz) are asynchronous to each other, and the block synchronizes
every crossing itself. Each reset is asserted asynchronously and released inside the block through two flops of its
own clock, so the chip may drive the reset pins from any domain. While ``test_mode`` is high the reset synchronizers
are bypassed and the reset pins reach the flops directly, as scan capture needs.

The port budgets assume that the chip launches and captures the block's ports against the mean arrival of the block's
own clock at its registers: 2.9 ns of input delay on the samples, 3.3 ns of output delay on the symbols, half of
clk_reg each way on the register port and half of tck each way on the TAP, all with an sg13g2_buf_2 driver and a
15 fF load.

JTAG
----

``tap_tdo`` is launched on the rising edge of ``tck``, because half a period outside the block leaves nothing for a
falling-edge launch at 20 MHz. IEEE 1149.1 wants TDO to change on the falling edge, so the chip's TDO pad stage must
retime ``tap_tdo`` and ``tap_tdo_en`` to the falling edge of tck. The TAP has no boundary-scan register, since the
block has no pads; the chip's own TAP provides EXTEST and SAMPLE/PRELOAD.

Scan
----

The RTL declares ``scan_in[7:0]`` and ``scan_out[7:0]``. The flow replaces every flop by a scan flop and stitches
eight chains, each within one clock domain: chains 0 to 5 on clk_dsp, chain 6 on clk_reg, chain 7 on tck, so no
lockup latch is needed. Shift runs at 25 MHz with ``test_mode`` and ``scan_en`` high; every clock gate is open while
``scan_en`` is high.

The flow writes the shift order to ``scan_chains.txt`` in its build folder, one line a flop from ``scan_in`` to
``scan_out``, giving chain, clock, edge and instance. ``make scan-shift`` shifts a pattern through every chain of the
finished netlist in Icarus and checks each chain's length and contents at ``scan_out``. On the placed and clock-tree
netlists of the full-flow run of commit c4ed2e3 the chains were these (every flop on the rising edge):

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0, 3
     - clk_dsp
     - 1,927
   * - 1, 2, 4, 5
     - clk_dsp
     - 1,928
   * - 6
     - clk_reg
     - 77
   * - 7
     - tck
     - 127

Memories
--------

Each SRAM sits inside its BIST collar, and the collar instance carries the plan's name, so the macro instances are
``u_tapbank_a0.u_sram.u_macro`` and so on. A_DLY is tied to 1 as the datasheet requires, and both clock pins of each
SRAM are on clk_dsp. The SRAMs come out of power-up, BIST and scan with arbitrary contents; the block clears the
histogram banks itself after every reset and every BIST run.

Power
-----

Each rail (VDD and VSS) has five TopMetal1 pins: three on the north edge at 1/6, 1/2 and 5/6 of the width and two on
the south edge at 1/3 and 2/3. They are meant to land on the chip's TopMetal2 ring, and nothing of the block uses
TopMetal2. The block's static IR budget is 22 mV at 1.25 times its power-virus power.
