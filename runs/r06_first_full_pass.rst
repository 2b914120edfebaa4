Run 06: first full pass, RTL of commit c4ed2e3 to GDS and the whole sign-off
============================================================================

Commit c4ed2e3, ``make signoff`` on a clean clone with 8 threads: every stage from synthesis to GDS, then ``signoff
run signoff/diveq.toml`` whole (every mode at every corner, gatesim on both netlists, equivalence, crossings, power
and IR at the virus, DRC and LVS). This is the RTL and synthesis of run 07, before the timing work of runs 08 and 09,
and the outline of that time (die 3266.40 x 1485.54 um). The own checks ran afterwards on its results with the
scripts of commit c45f96c.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS / TNS, slow (ns)
     - hold WNS, slow / fast (ns)
     - other
   * - synthesis
     - 170 s
     -
     -
     - 96,319 logic cells, 11,770 flops
   * - placement (chains stitched)
     - 756 s
     - -1.214 / -208.2
     - not repaired
     - 129,050 cells, 1.951 mm2, 52.6%
   * - clock trees, before repair
     - 804 s
     - -1.904 / -1,847
     - -0.882 / -0.440
     - 1,163 gate copies, 2 trunk buffers
   * - clock trees, after repair
     -
     - -1.766 / -1,101
     - +0.061 / +0.045
     - 137,963 cells
   * - global route (no repair yet)
     - 127 s
     - -2.262 / -2,952
     - -0.067 / -0.047
     - overflow 0, 9.24 m of wire
   * - detailed route
     - 3,346 s
     - see below
     -
     - 0 router markers, 0 open nets, 1 antenna net
   * - finish (fill, GDS)
     - 192 s
     -
     -
     -

The detailed-route stage printed setup +0.528 ns at the slow corner. That figure was wrong: with the slow and fast
corners loaded, ``extract_parasitics`` annotated them so that the slow corner missed most of its wire delay. Reading
the same extraction back as SPEF for each corner gives -2.315 ns, close to sign-off's -2.759 ns (which scales the
capacitance by 1.12 at the slow corner). ``flow/droute.tcl`` now reads the SPEF back (commit a66e528).

Sign-off
--------

The run did not finish. After about 90 minutes at ``-j 8``, with KLayout's DRC decks still running and run 11's sign-off
started beside it, the machine ran out of memory and the kernel killed the sign-off process (11.8 GB), so no verdict
and no report.json were written. Every check but DRC had printed its result. Passed: lock, design, size, bench,
coverage, mutants, gatesim (22 of 22 on the synthesized and final netlists), equiv, placement, macros, grid, power,
parasitics, corners, constrained, exceptions, clocks and sdc. Failed:

.. list-table::
   :header-rows: 1

   * - check
     - what it said
     - cause and next step
   * - slack
     - setup -2.759 ns in func and mbist at the slow corner, ``u_update_a.tap_re[0]`` to ``coeffs_a[362]``, 3,218
       endpoints, TNS -2,154 ns. Hold -0.036 ns at the fast corner, ``u_hist_s1.men_q`` to the SRAM's ``A_MEN``
     - the update lane's accumulate and the rotator, which runs 08 and 09 brought to zero slack at placement; the hold
       miss is into an SRAM pin, which hold repair after the tree does not see as a register
   * - electrical
     - slew 3.124 ns at clock-gate ``GATE`` pins of the tap registers (62 pins over 2.507 ns); SRAM ``A_DOUT`` loads up
       to 80.4 fF against 64 fF
     - the gate enables of the tap registers fan out to 24 split gates; the diodes beside the SRAM loads add
       capacitance
   * - routing
     - one short, VDD to VSS on Metal5 at (140.600, 60.480)
     - a VDD Metal5 strap of the separate strap grid crosses the Metal5 landing of a VSS Metal1-to-TopMetal1 via
       stack; the two grids are built without seeing each other
   * - lvs
     - VDD shorted to VSS
     - the same short
   * - antenna
     - one net, ratio 316.9 against 200 on Metal3
     - left by detailed route after its one antenna round
   * - ir
     - 34.0 mV (2.83%) on VDD and 33.9 mV on VSS at the virus power, against 1.46%
     - the grid; see the map below
   * - crossings
     - 585 crossings with no entry
     - the configuration had no ``[[crossing]]`` list; with the list of commit d8b3519, crossings and structure pass
       on this run's netlist
   * - structure
     - ``reg_wdata[31:24]`` unread
     - no register has a field above bit 23; now listed with its reason (commit d8b3519)
   * - rtl
     - 2,665 registers and 90 SRAM inputs not proved equal to the RTL, 355 RTL registers without a partner
     - synthesis merges flops that always hold the same value (the accumulators' sign bits, duplicate stage valids),
       and the proof does not pair them; equiv (synthesized against final) and gatesim pass
   * - drc
     - not finished
     - two of KLayout's decks were still running after 87 minutes when the run was killed

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, ``make scan-shift`` on the final netlist
     - all eight chains exact (1,927 to 1,928 flops on clk_dsp, 77 on clk_reg, 127 on tck), 348 s
   * - clock insertion and skew, extracted, slow / typical / fast
     - clk_dsp 1.817 / 1.159 / 0.796 ns and skew 0.301 / 0.196 / 0.128 ns; clk_reg 1.120 ns and 0.322 ns at the slow
       corner; tck 0.944 ns and 0.040 ns; all within 3.0 ns and 0.6 ns
   * - IR drop at 1.25 times the virus power (249.5 mW), ``make ir-check``
     - 42.5 mV on VDD and 42.4 mV on VSS against 22 mV; current density over the LEF limits on Metal1 (2.36 mA/um
       against 1), Metal5 (2.16 against 2) and TopVia1 (1.77 mA a cut against 1.4)

The virus power from sign-off's power check is 199.6 mW at the typical corner, of which the SRAMs take 22.3 mW. The
own IR check agrees with sign-off's: 42.5 mV at 1.25 times is 34.0 mV at the virus power.

.. image:: r06_ir_drop_before.png

The drop grows towards the west, where the FIR lanes of both branches sit between the north pin at 1/6 of the width
and the south pin at 1/3, and no Metal5 ring spreads the pins' current along the edges. The Metal5 straps reach
the followpins only through TopMetal1 via stacks every 136 um, so the followpins carry current sideways on Metal1.

.. image:: r06_layout.png

Not run here: the power grid with straps sized from this power (run 10 studies it), timing repair after global route
(added in commit 07dba44), and any ECO.
