Aldebaran-DIVEQ integration notes
=================================

``diveq`` is a hard block of 3,156.00 by 1,436.40 um that the chip places as one macro. It uses Metal1 to TopMetal1
and leaves TopMetal2 to the chip, whose TopMetal2 ring feeds the block at ten TopMetal1 supply taps. It has three
asynchronous clocks (clk_dsp 137.5 MHz, clk_reg 50 MHz, tck 20 MHz) and three modes (``func``, ``shift`` and
``mbist``). Ports, registers and resets are specified in *Aldebaran-DIVEQ interface*, and the physical plan in
*Aldebaran-DIVEQ specification*, section *Physical plan*.

Hand-off views
--------------

``make views`` writes the views from the final database into ``build/views`` (``VIEWS_DB=...`` names another
database), and ``make views-check`` reads them back as described under *Reading the views back*.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents
   * - ``diveq.gds``
     - the finished layout, top cell ``diveq``
   * - ``diveq.lef``
     - abstract: signal pins on the edges, the ten supply taps, each pin's antenna gate and diffusion area, and
       obstructions over the whole outline on Metal1 to TopMetal1
   * - ``lib/diveq_slow.lib``, ``lib/diveq_typical.lib``, ``lib/diveq_fast.lib``
     - timing models of cell ``diveq`` (libraries ``diveq_slow`` and so on), at 1.08 V and 125 C, 1.20 V and 25 C,
       1.32 V and -40 C (the SRAMs at -55 C)
   * - ``diveq.v``, ``diveq_supplies.v``
     - the netlist without and with supply pins, fill cells left out
   * - ``spef/diveq_slow.spef`` and so on
     - parasitics of the finished layout, one file a corner, each with its corner's capacitance scale
   * - ``sdc/diveq_func.sdc``, ``sdc/diveq_shift.sdc``, ``sdc/diveq_mbist.sdc``
     - each mode's constraints as sign-off reads them, written out with every value resolved
   * - ``diveq_spares.csv``
     - the spare cells for metal-only ECOs, one line a cell (see *Metal-only ECOs*)

The SDC views need no file of the project or of the sign-off tools. Each port budget in them is tied to one register
of the netlist by ``-reference_pin``, and ``mbist`` holds the SRAMs' ``A_BIST_EN`` pins by case analysis, so they
apply to the netlist, not to the model. A chip that times the block alone reads them with ``current_design diveq``.
A chip that times the block flat keeps from them only what lies inside the block: the case analysis on the SRAM pins
and the bounds on the crossings and the reset ports (``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``), written against the chip's own clocks. The clocks, port delays, drivers and loads of the
views are the block's assumptions and are replaced by the chip's paths.

Each model is written in a session that has only its own corner loaded, because with several corners loaded a model
takes clock-to-output delays from another corner. The kit's extraction rules for OpenRCX have a single corner, so the
block is timed as sign-off times it: the nominal extraction with every capacitance scaled by 1.12 at the slow corner,
1.00 at typical and 0.88 at fast, and resistance as extracted. Each corner's SPEF carries its scale in the header
(``*C_UNIT 1.12 PF`` in ``diveq_slow.spef``), and its model is written from that SPEF. The values in the three files are
the same, so a reader must honour the unit's factor, as OpenSTA does. A tool that takes only 1 PF as the unit would
time every corner at the nominal capacitance.

The models come from the ``func`` constraints with the port drivers left out, because ``write_timing_model`` would
otherwise count the driver into every arc of the port. They give setup and hold on each input against its clock,
clock-to-output on each output, and the insertion delay of each clock (``min_clock_tree_path`` and
``max_clock_tree_path``). ``test_mode`` and ``scan_en`` are held low in ``func``, so ``scan_in``, ``scan_en`` and
``test_mode`` have no arcs in the models. Scan shift at the chip must be timed against the block's ``shift`` SDC on its
netlist and SPEF, or against the budgets under *Scan*.

Two limits of the models must be allowed for:

* The setup and hold arcs leave out the block's 5% on-chip variation. In run 23's views at the slow corner the model
  asks 0.144 ns less setup and 0.139 ns less hold at ``smp_a_i[0]`` than the block's own timing with its derates. A
  chip that times the block by its model should add 5% of the block's insertion delay plus the port's internal path
  to each setup and hold arc, which is about 0.14 ns at the slow corner.
* Each output has a single clock-to-output, which serves both the late and the early check. The earliest
  clock-to-output of ``sym_i[0]`` was 0.20 ns below the model's figure at the slow corner in run 23's views, so the
  chip's hold checks on the block's outputs should carry that much margin.

Clocks
------

clk_dsp, clk_reg and tck are asynchronous to each other, and the block synchronizes every crossing itself. Each clock
has its own tree inside the block, rooted at its pin (clk_dsp on the south edge between ``u_tapbank_b1`` and
``u_hist_b0``, clk_reg and tck on the north edge). The chip must balance its own registers on each port path against
the block's insertion delay, which is the mean arrival of the clock at the block's registers, given below for each
corner.

.. list-table:: Clock insertion delay from the pin to the block's registers and SRAM clock pins (ns), from the logs
   of ``make check-clock`` on run 26's signed-off layout, which is run 22's, with extracted parasitics and the SDC's
   derates
   :header-rows: 1

   * - clock
     - corner
     - mean
     - earliest
     - latest
   * - clk_dsp
     - slow
     - 1.699
     - 1.586
     - 2.108
   * - clk_dsp
     - typical
     - 1.084
     - 1.012
     - 1.341
   * - clk_dsp
     - fast
     - 0.744
     - 0.694
     - 0.920
   * - clk_reg
     - slow
     - 0.812
     - 0.799
     - 0.924
   * - clk_reg
     - typical
     - 0.523
     - 0.516
     - 0.589
   * - clk_reg
     - fast
     - 0.353
     - 0.347
     - 0.406
   * - tck
     - slow
     - 0.950
     - 0.942
     - 0.965
   * - tck
     - typical
     - 0.608
     - 0.603
     - 0.613
   * - tck
     - fast
     - 0.414
     - 0.411
     - 0.424

The latest clk_dsp arrival is at the squared-radius register, whose clock pins stand behind up to four buffers for
useful skew (the skew stage of release 1.2, which main no longer has), so clk_dsp's spread is 0.523 ns at the slow corner against 0.318 ns in run 14. The
timing models carry the earliest and latest insertion of each clock as the clock tree arcs of its clock pin. The
models of run 23 were written from the signed-off layout of runs 20 and 22.

Port budgets
------------

Every budget counts from the mean arrival of the block's own clock at its registers. An input delay is the time that
the chip takes from that arrival to the block's pin, and an output delay is the time that the chip needs from the
block's pin. The budgets hold in ``func`` and ``mbist``.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - ports
     - clock
     - input delay (ns), max / min
     - output delay (ns), max / min
     - note
   * - ``smp_a_i``, ``smp_a_q``, ``smp_b_i``, ``smp_b_q``, ``smp_valid``
     - clk_dsp
     - 2.9 / 0.0
     -
     - west edge
   * - ``sym_i``, ``sym_q``, ``sym_valid``, ``sym_lock``
     - clk_dsp
     -
     - 3.3 / 0.0
     - east edge
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - clk_reg
     - 10.0 / 0.0
     -
     - half of clk_reg
   * - ``reg_ack``, ``reg_rdata``
     - clk_reg
     -
     - 10.0 / 0.0
     - half of clk_reg
   * - ``tap_tms``, ``tap_tdi``
     - tck
     - 25.0 / 0.0
     -
     - half of tck
   * - ``tap_tdo``, ``tap_tdo_en``
     - tck
     -
     - 25.0 / 0.0
     - rising edge, see *JTAG*
   * - ``scan_in[k]``, ``scan_out[k]``
     - chain k's clock
     - half its period
     - half its period
     - 20 ns in ``shift``
   * - ``rst_dsp_n``, ``rst_reg_n``, ``rst_tap_n``
     - none
     -
     -
     - asynchronous, see *Resets*

The budgets assume an sg13g2_buf_2 driving every input and 15 fF on every output, a setup uncertainty of 3% of the
period (0.2182 ns on clk_dsp, 0.6 ns on clk_reg, 1.5 ns on tck), a hold uncertainty of 50 ps, and 5% on-chip
variation on cells and wires, early and late. Setup is signed off at the slow corner and hold at the slow and fast
corners. Each budget is tied to one register of the block near the mean arrival (``-reference_pin`` in the SDC
views), chosen at the slow corner. ``test_mode`` and ``scan_en`` are static and are not timed in ``func``. The three
clocks need no timing between each other at the chip, because the block bounds its own crossings.

JTAG
----

``tap_tdo`` and ``tap_tdo_en`` are launched on the rising edge of ``tck``, carrying the bit that IEEE 1149.1 drives
on the following falling edge. Half a period outside the block would leave nothing for a launch on the falling edge
at 20 MHz. The chip's TDO pad stage must therefore retime both to the falling edge with a flop on the inverted
``tck``, and drive the TDO pad and its enable from that flop. The path from the block's pin to that flop then has
half a period (25 ns) less the block's clock-to-output, which the slow model of run 23 gives as 2.7 to
3.0 ns from the ``tck`` pin for loads up to 94 fF. Its hold is checked against the falling edge before the launch,
which is met with half a period to spare. The pad changes after the falling edge and the tester samples it on
the next rising edge, as the standard requires.

``tap_tdo`` is low and ``tap_tdo_en`` is low in every state other than Shift-IR and Shift-DR and after a TAP reset.
The TAP has no boundary-scan register, since the block has no pads, so the chip's own TAP provides EXTEST and
SAMPLE/PRELOAD. The block's TAP can sit in the chip's chain or on its own pins.

Resets
------

Each reset is asserted asynchronously and released inside the block through two flops of its own clock, so the chip
may drive the reset pins from any domain. The ports are bounded inside the block by one clk_dsp period from the pin to
the synchronizers. The rules that the chip and its software must follow are these:

* Each reset acts on its own domain only. Nothing about the order of the three resets is required.
* After ``rst_dsp_n`` rises, samples presented at the first two rising edges of clk_dsp are ignored. The first accepted
  sample is presented at the third edge or later.
* ``reg_ack`` never rises while the clk_dsp domain is in reset, so an access that the chip starts then waits. A write
  in flight when either side is reset is done once or not at all.
* ``rst_tap_n`` is the TAP's TRST. It puts the TAP in Test-Logic-Reset and aborts a BIST run cleanly. Five ``tck``
  cycles with ``tap_tms`` high do the same.
* While ``test_mode`` is high the synchronizers are bypassed and the reset pins reach the flops directly. The tester
  must hold every reset high while it shifts, or the flops of that domain stay cleared and the chain breaks.
* In functional use ``test_mode`` and ``scan_en`` must be tied or held low.

Memory BIST
-----------

The ten SRAMs are tested at speed by March C- from the block's TAP. A run takes 2,581 clk_dsp cycles (18.77 us at
137.5 MHz), about 376 cycles of a 20 MHz ``tck``, and holds all ten banks, so the datapath must not be relied on
during a run. After the run the block clears its histograms itself. The TAP has a 4-bit instruction register that
captures ``0001``. Registers shift least significant bit first, and the last bit goes in with ``tap_tms`` high.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - length
     - use
   * - IDCODE
     - ``0001``
     - 32
     - reads ``0x0D1E0001``, selected by Test-Logic-Reset
   * - BIST_CONFIG
     - ``0100``
     - 46
     - mask [9:0], reverse [10], stride [17:11], pattern [19:18], seed [27:20], inject [28], inject_bank [32:29],
       inject_bit [37:33], inject_addr [45:38]; loaded only while start is low
   * - BIST_RUN
     - ``0101``
     - 1
     - start
   * - BIST_STATUS
     - ``0110``
     - 12
     - done [0], busy [1], bank_fail [11:2]
   * - BIST_RESULT
     - ``0111``
     - 45
     - select [3:0], fail_bits [35:4], first_addr [43:36], failed [44] of the bank that the previous scan selected
   * - BYPASS
     - ``1111`` and any other code
     - 1
     -

The worked sequence below tests every bank with the checkerboard and injects a fault into bank 3
(``u_hist_a1``) at bit 17 of address ``0x5A``, so that the result is known without a faulty SRAM. An IR scan goes
from Run-Test/Idle with ``tap_tms`` 1, 1, 0, 0, then four bits, then 1, 0. A DR scan goes with ``tap_tms`` 1, 0, 0, then
the register's bits, then 1, 0. Values are given as the register's value, shifted least significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 6 20 14 60

   * - step
     - scan
     - shifted in
     - result
   * - 1
     - ``rst_tap_n`` low, then high, and ``tap_tms`` 0
     -
     - Run-Test/Idle with IDCODE selected; a DR scan of 32 bits reads ``0x0D1E0001``
   * - 2
     - IR
     - ``0100``
     - BIST_CONFIG selected; the IR scan reads ``0001``
   * - 3
     - DR, 46 bits
     - ``0x16A2700403FF``
     - mask ``0x3FF``, pattern 1, inject on, inject_bank 3, inject_bit 17, inject_addr ``0x5A``
   * - 4
     - IR, then DR of 1 bit
     - ``0101``, then 1
     - start rises; the run begins two or three clk_dsp cycles later
   * - 5
     - IR, then DR of 12 bits
     - ``0110``, then 0
     - ``0x002`` (busy) while the run lasts; wait at least 400 ``tck`` cycles in Run-Test/Idle and scan again
   * - 6
     - DR, 12 bits
     - 0
     - ``0x021``: done, and bank_fail bit 3 (register bit 5) set, every other bank passed
   * - 7
     - IR, then DR of 45 bits
     - ``0111``, then 3
     - selects bank 3; what this scan reads belongs to the bank selected before
   * - 8
     - DR, 45 bits
     - 3
     - ``0x15A000200003``: failed, first_addr ``0x5A``, fail_bits ``0x00020000``, select 3
   * - 9
     - IR, then DR of 1 bit
     - ``0101``, then 0
     - start falls
   * - 10
     - IR, then DR of 12 bits
     - ``0110``, then 0
     - ``0x000`` once done has fallen; the next run may start

A production test uses the same sequence with ``0x000403FF`` in step 3 (no injection) and expects ``0x001`` in
step 6. Each bank's result can then be read with selects 0 to 9, which takes eleven BIST_RESULT scans.

Scan
----

Every flop is a scan flop, and eight chains are stitched, each within one clock domain so that no lockup latch is
needed. Every flop shifts on the rising edge of its clock.

.. list-table:: Chains of run 22's netlist, from ``make scan-shift``
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 5
     - clk_dsp
     - 2,027
   * - 6
     - clk_reg
     - 77
   * - 7
     - tck
     - 115

Shift runs at 25 MHz (40 ns on all three clocks) with ``test_mode`` and ``scan_en`` high. Every clock gate is open
while ``scan_en`` is high. The scan ports are budgeted at half the shift period each way against their chain's clock,
so the tester has 20 ns to ``scan_in`` and from ``scan_out``. Capture runs with ``scan_en`` low and ``test_mode`` high.
The three clocks may be pulsed together or apart, because no chain crosses a domain. The flow writes the order of
each chain to ``scan_chains.txt`` in its build folder, one flop a line from ``scan_in`` to ``scan_out``.

The one exception to full scan is the spare flop of each of the 96 spare-cell clusters (sg13g2_sdfrbp_1, named
``spare_cCC_rRR_9``). Its D, SCD and SCE are tied low and its RESET_B high, so it is on no chain, and the chip's test
program never sees it. Its clock pin is a sink of the clk_dsp tree. These 96 flops are not counted in the table above.

Memories
--------

Each SRAM sits inside its BIST collar, and the macro instances are ``u_tapbank_a0.u_sram.u_macro`` and so on. A_DLY is
tied to 1 as the datasheet requires, and both clock pins of each SRAM are on clk_dsp. The SRAMs come out of power-up,
BIST and scan with arbitrary contents, and the block clears its histogram banks itself after every reset and every
BIST run.

Power
-----

Each rail enters at five TopMetal1 taps on the block's edge, where the chip must land TopVia2 from its TopMetal2 ring
over the whole width of each tap. In OpenROAD a macro grid for the block with only ``add_pdn_connect -layers
{TopMetal1 TopMetal2}`` does this wherever the chip's TopMetal2 crosses a tap of its own rail. At each place the VDD tap lies to the west and the VSS tap to the east, 4 um apart.
With the power grid of the current flow the taps are 56 um wide:

.. list-table::
   :header-rows: 1

   * - edge
     - place
     - VDD (um from the west edge)
     - VSS (um from the west edge)
   * - north
     - 1/6
     - 468.00 to 524.00
     - 528.00 to 584.00
   * - north
     - 1/2
     - 1,520.00 to 1,576.00
     - 1,580.00 to 1,636.00
   * - north
     - 5/6
     - 2,572.00 to 2,628.00
     - 2,632.00 to 2,688.00
   * - south
     - 1/3
     - 994.00 to 1,050.00
     - 1,054.00 to 1,110.00
   * - south
     - 2/3
     - 2,046.00 to 2,102.00
     - 2,106.00 to 2,162.00

Run 11's layout predates that grid, and its taps are 5 um wide, ending at the same inner edges (519.00 to 524.00 um
for VDD at 1/6). ``make views-check`` prints the taps of the abstract it reads.

The block's static IR budget is 22 mV at 1.25 times its power-virus power, measured from its own taps. On run 26's
signed-off layout the block itself drops 9.02 mV on VDD and 10.20 mV on VSS at 1.25 times its virus power (``make
ir-check``, 252.5 mW), and 7.22 and 8.13 mV at the virus power, 202.0 mW at the typical corner (sign-off). The drop of
the chip's grid up to the taps comes on top of it, so the chip must budget its ring and TopMetal2 for the sum to stay
within the chip's limit. At 1.25 times the virus power each rail carries about 210 mA, about 42 mA a tap on average.

Keep-outs
---------

The abstract blocks Metal1 to TopMetal1 over the whole outline, including the margin of about 20 um between the core
and the edge that holds the block's ring. The chip may route over the block only on TopMetal2, which the block leaves
free, and must place no cell inside the outline. Signal pins are 0.2 by 0.72 um on the edge, on Metal2 on the north
and south edges and on Metal3 on the west and east edges, and the chip reaches them from outside. The north and south
pins lie in the channels between the SRAMs.

The signal pins are centred on the block's own routing tracks, which run from its origin every 0.48 um in x and
every 0.42 um in y on Metal1 to Metal5. The chip should use the same pitches and place the block's origin on a
multiple of them, so that every pin lies on a track. A trial top with those tracks and the block at
(149.76, 149.94) um routed all 174 signal nets to the abstract of run 11's layout without a violation; run 14's abstract has not been tried in a top. With the
platform's stock tracks (Metal2 every 0.42 um in x) 142 pins lay off track, and the router still finished clean.

The abstract gives each pin the gate area of the cells on its net and the diffusion area of its driver, but not the
metal area of the block's own wire to the pin, so the chip's antenna check counts only the chip's wire. As a
safeguard the chip should place an sg13g2_antennanp beside each of the block's inputs and beside each gate that the
block drives, as is usual for an abstract of this kind.

Metal-only ECOs
---------------

The block holds 960 spare cells and 384 tie cells in 96 clusters on a grid of 16 by 6 over the logic band, as a
reserve for fixes that change only the metal layers. Each cluster has ten spares (two inverters, two buffers, NAND2,
NOR2, AOI21, OAI21, MUX2 and a scan flop with reset) and four tie cells. Their cells, names and reasons are in
*Aldebaran-DIVEQ specification*, section *Spare cells*. The spare inputs are tied and the outputs are open, so the
gates draw only leakage. The flops are clk_dsp sinks, so their clock pins load the tree and switch with it.
``diveq_spares.csv`` lists every spare and tie, and a fix picks the spares nearest its logic from it:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - column
     - contents
   * - ``name``
     - instance name, ``spare_cCC_rRR_N`` for a spare and ``spare_cCC_rRR_tieN`` for a tie
   * - ``master``
     - the kit's cell
   * - ``cluster``
     - ``spare_cCC_rRR``, column from the west and row from the south, both from 00
   * - ``x_um``, ``y_um``
     - placement origin (lower left corner of the placed cell) from the block's origin
   * - ``orientation``
     - R0 or MX, as the row

The first line names the script and the database that wrote the list. ``make views-check`` compares every line with
that database, and ``make views-spares-check-fails`` shows it rejecting a list without one line, a list with one cell
moved by a site and a list with an unparsed line.

A fix is made on the final database and never by running the flow again, which would place every cell anew. The
steps in OpenROAD are:

#. Read the final database and clear dont_touch on each spare that the fix uses (``setDoNotTouch 0``). The gates and
   ties carry dont_touch so that repair leaves them alone, and OpenDB refuses to connect or disconnect a pin of a
   dont_touch cell (ODB-0370).
#. ``global_route -start_incremental``.
#. Reconnect the pins. Each input that the fix uses is disconnected from its tie net and connected to its new net,
   the outputs are connected to the nets that they drive, and the old drivers or loads of those nets are disconnected.
#. ``odb::dbWire_destroy`` on the wire of every net that was touched, tie nets included.
#. ``global_route -end_incremental``, then ``detailed_route``.
#. Fill, the final database, DEF and GDS as in the finish stage. Fill must find no site to add, because no cell was
   added or moved.
#. Sign-off again, with the ECO's own configuration. It has the same limits and its own targets, and its ``[frozen]``
   table starts from the released database and keeps the base layers and the placement, so that every cell and fill
   cell must be where it was.

A fix that uses a spare flop links it into a clk_dsp chain through SCD, SCE and Q in the same change and updates
``scan_chains.txt``, or it records the flop as one without scan. Note that a tie cell whose last load moves to the fix
still drives its net, which then has no load. This procedure has not yet been run on this block.

Reading the views back
----------------------

``make views-check`` reads the GDS in KLayout (one top cell ``diveq`` of the abstract's size) and each mode's SDC on
the netlist, where every name must be found. At each corner it checks that the corner's SPEF carries that corner's
capacitance scale, reads the abstract and the model in OpenROAD with a small top (``tests/cases/views_top.v``) and
checks the pins' edges, the taps' places, the obstructions and the model's corner. It then times ``smp_a_i[0]``
(setup and hold to clk_dsp) and ``sym_i[0]`` (clock-to-output) in that top twice, once through the model and once
through the netlist with its corner's SPEF and the block's derates, in OpenSTA. The two may part by at most 5% of the
block's clock and data delays on that path, the share of the derates that the model leaves out, plus 20 ps for the
model's table lookups at the top's pins. ``make views-check-fails`` shows the check rejecting an abstract without
VDD's taps, the fast model put in the slow one's place with its header rewritten, the typical model under the slow
one's name, and the nominal SPEF (the typical one) under the slow one's name.
