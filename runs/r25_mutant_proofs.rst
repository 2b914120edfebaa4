Run 25: proofs of the surviving mutants 93 and 97
==================================================

``make mutant-proofs`` and ``make mutant-proofs-fails`` at commit c299ae8 of this branch (RTL bdd1e9b), with
SymbiYosys, Yosys 0.69 with ``read_slang`` and Yices, at most two processes at a time (base case and induction).

Cause
-----

Sign-off's mutation check leaves two survivors in runs 20 and 22 (18 of 20 caught, the bar is 14):

- 93, ``rtl/phase_tracker.sv`` line 83, ``stage[0]`` stuck at 1 in the enable of ``u_error_gate`` (tracker b's
  phase-error register);
- 97, ``rtl/acquisition.sv`` line 259, ``bist_hold`` stuck at 0 as the condition of the hold branch, for the logic of
  ``judged_a`` alone.

The README said that 93 had been proved harmless outside scan shift, but no proof was in the repository, and that 97
showed at no port, from reading the RTL. Both claims now rest on proofs that run from the checkout.

Method
------

Each mutant has a miter under ``formal/``. It holds the module and its mutated copy, drives both with the same free
inputs and the same reset, and asserts every output of the module equal in every cycle. ``formal/mutate.py`` makes
the copy at run time from ``rtl/``. It renames the module and applies the mutant's edit, and stops if either text is
not found exactly once. Mutant 97 is written as ``judged_a <= sum_a`` added to the hold branch, which is what
``judged_a`` does when it sees ``bist_hold`` as 0 while the other registers of the block keep it.

The environment comes from the specification (*Clocks, resets and modes*) and the interface (*Ports*):

.. list-table::
   :header-rows: 1

   * - assumption
     - reason
   * - ``scan_en`` low
     - the func and mbist modes; the RTL has no scan chains, so shift is not modelled
   * - the reset is common to both copies, asserted in the first cycle, and free after it
     - ``rst_n`` is asserted asynchronously and released through ``reset_sync`` at a clk_dsp edge with ``test_mode``
       low
   * - every other input is free in every cycle and changes only at a clk_dsp edge
     - every input of both modules is driven from clk_dsp registers

Nothing is assumed of the BIST hold sequence, the symbol cadence, the window length or the settings.

The clock gates are folded into clock enables. The cell's function (a latch open while CLK is low, then an AND with
CLK, as in the kit's model of sg13g2_slgcp_1) is in ``formal/clock_gate_cell.sv`` behind the RTL's own
``clock_gate``, and Yosys's ``formalff -declockgate`` turns each latch and AND into the enable of the flops behind it,
taken at the clk edge. The script then stops if any latch or any clock other than ``clk`` remains. A solver step is
therefore one clk_dsp cycle.

Both proofs are k-induction of depth 4 (``smtbmc yices``). Output equality alone is not inductive, so each miter adds
strengthening invariants as asserts, through hierarchical names into both copies:

- 93: every register pair equal, and the original's phase error equal to the rounded cross sum except in the cycle
  after the cross products load (``stage[0]`` high). The mutant reloads the register every cycle, always with the
  value that the original holds or takes at that edge.
- 97: every register pair equal except ``judged_a``, ``previous_a``, ``fade_a`` and the subtractor's remainder,
  quotient and low half. ``judged_a`` may differ only while ``have_judged`` is low, ``previous_a`` only while
  ``have_previous`` is low, the subtractor only where no step of a job reads it or in job 1 with ``have_previous``
  low, and ``fade_a`` only while ``have_previous`` is low or job 0 or 1 of a sequence is running. Two facts of the
  original close the induction: a running sequence implies ``have_judged``, and ``seq_done`` implies an idle
  sequencer.

Each ``-fails`` case replaces the mutant with an observable one on the same line: the error gate's enable term stuck
at 0 (93), and ``bist_hold`` stuck at 1 for ``judged_a`` (97, so ``judged_a`` never loads). These cases check the
outputs alone, from reset, by bounded model checking. For 97 the search is narrowed to one scenario of the same
environment (no hold, a symbol every cycle, windows of two symbols, histograms ready up to the first swap, monitors
done) and to cycle 129, where the gain of the first window reaches ``bin_gain_a``. A trace under narrower assumptions
is also a trace of the proof's environment.

Results
-------

.. code-block:: text

   PASS mutant 93 (phase_tracker): outputs equal in every cycle, k-induction, 3 s
   PASS mutant 97 (acquisition): outputs equal in every cycle, k-induction, 7 s
   FAIL mutant 93-fails (phase_tracker), as it must: equal_cs fails at cycle 10 from reset, trace build/formal/mutant93_fails/engine_0/trace.vcd, 1 s
   FAIL mutant 97-fails (acquisition), as it must: equal_bin_gain_a fails at cycle 129 from reset, trace build/formal/mutant97_fails/engine_0/trace.vcd, 97 s

SymbiYosys's own lines:

.. code-block:: text

   [mutant93_proof] summary: engine_0 (smtbmc yices) returned pass for basecase
   [mutant93_proof] summary: engine_0 (smtbmc yices) returned pass for induction
   [mutant93_proof] summary: successful proof by k-induction.
   [mutant93_proof] DONE (PASS, rc=0)
   [mutant97_proof] summary: engine_0 (smtbmc yices) returned pass for basecase
   [mutant97_proof] summary: engine_0 (smtbmc yices) returned pass for induction
   [mutant97_proof] summary: successful proof by k-induction.
   [mutant97_proof] DONE (PASS, rc=0)
   [mutant93_fails] summary:   failed assertion mutant93_miter.equal_cs at mutant93_miter.sv:72.9-72.53 step 10
   [mutant93_fails] DONE (FAIL, rc=2)
   [mutant97_fails] summary:   failed assertion mutant97_miter.equal_bin_gain_a at mutant97_miter.sv:257.9-257.77 step 129
   [mutant97_fails] DONE (FAIL, rc=2)

``make mutant-proofs`` took 10 s and ``make mutant-proofs-fails`` 99 s of wall time. The target also fails, as it
must, with a time limit of one second (``PROOF_LIMIT=1``, both proofs "not decided") and with ``sby`` missing from
the path.

.. list-table::
   :header-rows: 1

   * - mutant
     - before
     - now
   * - 93
     - said to be proved outside scan shift, no proof in the repository
     - proved equal at ``cs`` in every cycle with ``scan_en`` low (``make mutant-proofs``)
   * - 97
     - said to show at no port, from reading the RTL
     - proved equal at every output of ``acquisition`` in every cycle with ``scan_en`` low (``make mutant-proofs``)

Neither mutant reaches an output of its module in the func or mbist mode, so neither reaches a port of ``diveq``, and
no testbench check can kill them. The bench was not changed and ``make bench`` was not run.

Trials, and what is not proved
------------------------------

- The first trials used ``abc pdr`` on mutant 93. With the gate's latch modelled in a two-step clock
  (``multiclock on``) it was stopped undecided after 15 minutes, and with the enables folded after 10 minutes.
  k-induction with the invariants above replaced it. An early induction also failed because the sine table was a
  memory whose contents induction may choose, so the 93 script maps it to logic.
- With the ``scan_en`` assumption removed, on a copy of the miters at commit 6175b3d (which differs only in a
  comment), mutant 93's outputs differ: ``failed assertion mutant93_miter.equal_cs ... step 6`` in the outputs-only
  check. Mutant 97 gave ``DONE (UNKNOWN, rc=4)``, induction failing on the ``fade_a`` invariant, and was not pursued.
  Both proofs therefore hold for ``scan_en`` low only, which is every mode that runs the functional clock.
- A search of 97's failing case over every input did not reach cycle 129 in the time allowed: ``abc bmc3`` took about
  3 minutes to reach cycle 67, and ``smtbmc`` checking cycle 129 alone was stopped after 5 minutes without a result.
  Hence the narrowed scenario, which checks only cycle 129. If the acquisition's timing changes, this case finds no
  failure there and ``make mutant-proofs-fails`` fails, so the narrowing cannot hide a broken check.
- Only ``LANES`` = 2 is proved for the phase tracker, whose error-stage timing depends on ``C``.
- The proofs use the cell's function only. Glitches and the latch's timing are sign-off's static timing, not these
  proofs.
