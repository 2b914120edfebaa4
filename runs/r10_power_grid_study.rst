Run 10: power grid against the virus power
==========================================

The first full pass through ``make signoff`` gave its own virus power table, 199.6 mW at the typical corner. We ran
our IR check (``make ir-check``) on that pass's databases, first with the grid it was built with and then with the new
flow/pdn.tcl (commit 56bcfdf) applied to copies of them. The new grid was not routed with: signal routing, congestion
and the timing that follows were not tested by this run.

Two databases of the pass were used, read from its build folder and copied. The placement (``place.odb``, 129,050
instances) carries a stand-in power table of OpenSTA's default activity at the typical corner (``make ir-standin``,
812.3 mW), which we used while the virus table did not exist. The finished layout (``final.odb``, 666,840 instances
with fill) matches the virus table. flow/pdn.tcl takes a database in ``PDN_INPUT``, removes its supply wires and pins,
builds the grid and checks it, placement included:

.. code-block:: sh

   PDN_INPUT=build/pass1_final.odb BUILD_DIR=build/trial/vB FLOW_DIR=flow FLOW_SETTINGS=build/threads.tcl \
     openroad -no_init -exit flow/pdn.tcl
   make ir-check IR_DB=build/trial/vB/pdn.odb IR_POWER=build/pass1_virus_instances.tsv IR_OUT=build/trial/vB/ir

The routed signal wires of ``final.odb`` were made around the first grid and now cross the new straps. psm analyses
only VDD and VSS, so the figures hold for the grid, but that database is no layout.

The pass was built before the outline was fixed at RTL freeze: its die is 3266.40 x 1485.54 um. The grid is placed by
query from the die, the core, the rows and the SRAMs, so each run used the pass's own outline. The outline was later
fixed at 3156.00 x 1436.40 um (run 09's placed design), 3.4% narrower and 3.3% lower, which shortens every path from a
pin and should lower the drop a little at the same current. On that outline one feeder finger came out 30.84 um wide,
over the 30 um limit, until commit f1d5452 counted the pieces against the limit less half a strap; ``make pdn`` and the
flow through placement then pass there (CI of commit 23cdc6c).

Cause
-----

With the first grid, each pin fed a single 5 um TopMetal1 strap, the ring had no Metal5 sides, and the Metal5 straps
reached the followpins only through TopMetal1 stacks every 137 um. At 1.25 times the virus power the pins' straps and
the TopVia1 under them carried the whole pin current:

.. code-block:: text

   FAIL VDD/drop: 42.50 mV worst at 1.25 times the virus power, limit 22.0 mV, FILLER_69_874 at 440.1600, 283.5000
   FAIL VDD/density/TopVia1: 1.762 mA/cut worst, limit 1.4, array at 1081.80, 33.78, 8.809 mA over 5 cuts
   FAIL VDD/density/Metal5: 2.488 mA/um worst, limit 2, 1085.14, 34.68 to 1089.03, 34.68, 4.478 mA over 1.80 um
   FAIL VDD/density/Metal1: 2.364 mA/um worst, limit 1, 901.35, 162.54 to 901.61, 162.54, 1.040 mA over 0.44 um

Fix
---

Each pin is now 56 um wide and feeds a feeder of TopMetal1 fingers of its rail across the SRAM row under it. Metal5 is
dense along the SRAM rows (2.8 um on every followpin), where no signal crosses, so each pin's current spreads along
its edge there. Every Metal5 strap lies on a followpin of its own rail, so that none blocks the other rail's stacks.
Over the logic band the grid is TopMetal1 6 um every 48 um for each rail, a six-cut stack from every followpin to
every strap of its rail, and Metal5 2 um every 37.8 um. The derivation is in the plan's power grid section.

The stand-in power, four times the virus power, first led us to much denser grids. With the virus table we went back
to a lighter grid that keeps half the limit in hand:

.. code-block:: text

   power: 249.52 mW at 1.25 times the table, SRAMs 27.83 mW, 666840 instances, 35 with a negative total taken as 0
   PASS VDD/drop: 9.29 mV worst at 1.25 times the virus power, limit 22.0 mV, FILLER_131_803 at 406.0800, 517.8600
   PASS VSS/drop: 10.82 mV worst at 1.25 times the virus power, limit 22.0 mV, FILLER_130_848 at 427.4400, 514.0800

The virus table holds 370 antenna diodes with a negative internal power, 35 of them with a negative total of a few
pW. scripts/ir_virus.tcl rejected those rows as broken, so it now reads signed values and takes a negative total as
zero. The pin check there allows one pin width instead of one strap pitch. ``make ir-check-fails`` on the new grid's
database with the virus table still rejects all four bad inputs (a missing VDD pin, 40 times the power, a missing row
and a broken row).

Results
-------

Drop and current density, each the worse of VDD and VSS, from ``make ir-check`` at 1.25 times the table's power. The
stand-in rows use the placement and are no result.

.. list-table::
   :header-rows: 1

   * - grid, database, power
     - drop (mV)
     - TopMetal1 (mA/um, limit 15)
     - TopVia1 (mA/cut, limit 1.4)
     - Metal5 (mA/um, limit 2)
     - Metal1 (mA/um, limit 1)
   * - first grid, final.odb, virus 249.5 mW
     - 42.50
     - 11.46
     - 1.77
     - 2.49
     - 2.36
   * - new grid, final.odb, virus 249.5 mW
     - 10.82
     - 1.71
     - 0.24
     - 0.70
     - 0.69
   * - TopMetal1 and Metal5 straps twice as dense, final.odb, virus
     - 7.77
     - 
     - 
     - 
     - 
   * - first grid, place.odb, stand-in 1,015 mW
     - 160.19
     - 42.98
     - 6.57
     - 9.16
     - 7.53
   * - new grid, place.odb, stand-in 1,015 mW
     - 50.70
     - 5.53
     - 0.83
     - 2.24
     - 5.80

The grid's share of each layer over the logic band (between the SRAM rows), measured on the databases. For Metal2
and Metal4 we count the vertical tracks that pass through a stack, for Metal5 the horizontal tracks within 0.3 um of a
strap. No signal is routed on TopMetal1 (the signal layers are Metal2 to Metal5).

.. list-table::
   :header-rows: 1

   * - layer
     - first grid
     - new grid
   * - Metal1
     - 11.6%
     - 11.6%
   * - Metal2 and Metal4 tracks
     - 10.2%
     - 10.3%
   * - Metal5 area
     - 10.3%
     - 11.8%
   * - Metal5 tracks
     - 15.4%
     - 15.6%
   * - TopMetal1 area
     - 9.0%
     - 24.9%

The grid that ``make pdn`` built on the frozen outline takes the same shares to 0.1%. Along the SRAM rows Metal5
fills 74%. The drop map of the new grid is build/trial/vB/vdd_drop_virus_after.png in
the study's build folder, and that of the first grid build/trial/before_virus/vdd_drop_virus_before.png. Both are
uncommitted. The worst drop sits in the west of the logic band, where the pass put the FIR lanes and its virus power
reaches 100 mW/mm2.

Not checked
-----------

* No placement, tree or route ran with the new grid. Congestion with its stacks and straps, and the timing after it,
  wait for the next full pass.
* The figures rest on one pass whose timing is not closed. Its virus power is about a quarter of the stand-in. If the
  virus power grows, the grid must be checked again. On the stand-in the new grid misses the limit.
* ``check_power_grid`` and ``check_placement`` passed on both regridded databases. The 32 places where pdngen finds no
  room for a stack at the ends of channel followpins (PDN-0110) were not looked into.
* psm joins each via array to one node of each layer, so current density inside feeders is approximate.
