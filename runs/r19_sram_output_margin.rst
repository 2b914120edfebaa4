Run 19: SRAM outputs buffered within a margin of their capacitance limit
========================================================================

Run 17's database again from its second ECO round: the skew stage of commit 0c6a870, which also buffers every SRAM
output within 10% of its 64 fF limit, then finish and the whole sign-off (``make finish``, ``make signoff-run``) at
8 threads. Every stage before the skew stage is run 17's, with equal stamps.

The skew stage made the same clock delays as in run 17 (6 registers, 14 buffers) and buffered 11 nets: ten SRAM
outputs (the three over the limit in run 17's first sign-off, A_DOUT[2], and six more within 10%) and the A_MEN net.
It took 1,393 s, and timed setup at +0.006 ns and fast-corner hold at +0.037 ns on the new extraction. Finish took
233 s.

Sign-off
--------

Every check printed PASS but one, and that one failed only on the pending row that run 17 had left:

.. code-block:: text

   FAIL  electrical   28 of 29 items passed, 943 s
         fail pending/capacitance/*: nothing fails under the pending row diveq:electrical:capacitance/*: remove the row
   PASS  slack        60 of 60 items passed, 948 s
   PASS  lvs          10 of 10 items passed, 1211 s
   PASS  power        5 of 5 items passed, 1349 s
   PASS  gatesim      24 of 24 items passed, 1436 s
   PASS  mutants      2 of 2 items passed, 1562 s
   PASS  drc          3 of 3 items passed, 1624 s
   PASS  clocks       33 of 33 items passed, 1636 s
   PASS  ir           2 of 2 items passed, 1739 s

So the SRAM output capacitance is repaired and the verdict is ``SIGNOFF FAIL`` for the stale row alone. Its last
line reads ``SIGNOFF FAIL diveq (not signed off): 28 passed; failed: electrical``. It left ``runs/signoff.csv``
unchanged, so that file still holds run 17's figures. The pending list is now empty, and a sign-off run with it has not been made.

The project's own checks on the same database: ``make check-clock`` and ``make scan-shift`` passed (all eight chains
exact). ``make ir-check`` needs the power table that this sign-off writes and was not run on this database before
the stop; run 17's figures (8.98 and 10.12 mV at 1.25 times) stand for a layout that differs by eleven buffers.
``make xcheck`` and ``make check-floorplan`` read the RTL and the placed database, which are run 17's, and passed
there.
