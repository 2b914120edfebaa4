Aldebaran-DIVEQ reference model
===============================

The reference model (``model/diveq_model.py``) computes what ``diveq`` puts out for a stream of sample pairs, one
symbol at a time and bit for bit. It implements the sections *Datapath arithmetic* and *Acquisition* of the
*Aldebaran-DIVEQ specification*, and the RTL must match it on every symbol, on ``sym_lock``, on the final taps and on
the status words. The test cases in ``tests/cases`` are made from it, and the bench compares the RTL against them.

Model
-----

Each call of ``Diveq.symbol`` handles symbol n in the order of the hardware. A verdict due at n is applied first, so
``GAIN``, ``ERROR_MEAN``, ``WINDOWS``, the status bits and ``sym_lock`` change with symbol E\ :sub:`w` + V. Then the
taps W(n) of each branch are formed, either by the update of symbol n - D\ :sub:`u` or by a restore, and a snapshot of
W(n) is stored where one is due. The FIR, the rotators, the combiner and slicer, the radius-directed error, the phase
trackers and the update lanes follow, and the symbol is counted in the histograms and window sums last. Updates wait in
a queue for D\ :sub:`u` symbols, so the tap timing of the specification holds at every ``LANES``.

Whether a branch is restored at symbol m is decided while symbol m - 1 is handled, before that symbol's snapshot,
because the hardware reads the tap banks in slot m - 1. That branch then stores no snapshot at m - 1, and the restore
takes the slot before the branch's pointer. Each branch has its own pointer, and a snapshot asked for by a verdict
and by ``CONTROL.snap_force`` at the same symbol is stored once. ``CONTROL.track_force`` runs the trackers but never
sets ``released``.

The model applies the configuration from symbol 0 and has no register port. It does not cover a cadence restart,
``CONTROL.pause``, BIST, or a register read that moves a snapshot by one symbol, so the cases avoid all four. The
bench's virus run sets ``pause`` only across the swap of window 2 and clears it before the case ends, which delays that
window's clear pass and nothing that the model predicts, because the case ends before the next window closes.
``final_taps`` gives W(N) after the last symbol and ``status_words`` the register values in force for it.

The self-test ``tests/test_model.py`` checks the arithmetic against hand-computed values, the two-symbol phase loop
delay, the update delay, the register fields and the verdict rules (lock at the releasing verdict, ``track_force``,
slot pointers per branch, ``snap_force`` with a restore, a restore with no valid slot). It also makes the cases again
in a scratch folder and compares them with ``tests/cases`` byte for byte. It runs with
``python3 tests/test_model.py``. Setting ``DIVEQ_MODEL`` to another copy of ``model/`` runs the checks against that
copy, so they can be seen to fail on a broken one.

Channel and cases
-----------------

``model/channel.py`` draws random 1024-QAM symbols and sends them through one channel per branch. A branch has a few
complex taps at T/2 offsets around a main tap of 1.0, a point spacing (16 for balanced branches, so the outer level is
248 and the gain of 2.0 at the reset taps brings the sum to the slicer's spacing of 64), a carrier phase and white
noise. A common carrier offset, a phase step and a fade of branch b can be added. The signal-to-noise ratio of a
branch is its symbol energy at the main tap over the noise power per sample, and the samples are rounded and clipped to
10 bits. No case clips a sample.

``model/make_cases.py`` runs every case through the model, checks that the case shows what it is for, and writes it.
``python3 model/make_cases.py --out tests/cases`` makes all of them in about 4 s, and ``--dry-run`` checks them
without writing. The same command writes *Test cases*, the table of every verdict, lock run and final status
word of the cases.

With the default ``WINDOW.k`` of 10, verdicts fall at symbols 1152 + 1024 w. Every case ends at least 100 symbols after
its last verdict and before its next window closes. The phase-blind radius-directed error leaves the carrier phase of
the channel in place until the trackers are released, so the branch phases are chosen to leave the common phase at
about -1 degree at symbol 1152 (see *Known limitations*).

.. list-table::
   :header-rows: 1
   :widths: 14 8 56 22

   * - case
     - symbols
     - channel and purpose
     - release and lock
   * - ``workload``
     - 4,900
     - balanced branches, echoes of up to 0.8% one symbol before and after the main tap, a carrier offset of
       5 x 10\ :sup:`-6` cycles per symbol, register defaults. Shows that ``sym_lock`` waits for the slicer error.
     - released at 1152 with an error mean of 32, which keeps ``sym_lock`` low, and locked from 2176 to the end
   * - ``weak``
     - 4,100
     - branch b 10 dB weaker in amplitude than branch a (spacings 24.3 and 7.7), both over the same noise, so
       branch b is 45 dB and branch a 55 dB above it. Branch b's gain clamps at 4095, so ``b_settled`` stays low.
     - released at 1152, locked from 2176
   * - ``phase_step``
     - 4,100
     - as the workload with echoes of up to 0.2%, and a carrier phase step of 2 degrees at symbol 2300, which the
       trackers take back within 32 symbols
     - released at 1152, locked from 2176 across the step to the end
   * - ``fade``
     - 3,700
     - branch b falls by 20 dB over 64 symbols from symbol 2300. The verdict at 3200 finds it faded and restores it
       from slot 1, stored at 2176.
     - released at 1152, locked from 2176 to 3199
   * - ``fade_nosnap``
     - 2,600
     - the same fade from symbol 1150 with ``snap_en`` clear, so the verdict at 2176 finds branch b faded and has
       nothing to restore
     - released at 1152, never locked
   * - ``complement``
     - 1,600
     - channels 1 + 0.5 z\ :sup:`-1` and 1 - 0.5 z\ :sup:`-1`, so the sum settles and neither branch does, and
       the sum alone gates the snapshots
     - released and locked at 1152, the verdict that releases
   * - ``virus``
     - 3,450
     - toggling full-scale samples with ``mu_shift`` 8, loop gains ``kp`` 13 and ``ki`` 10, ``track_force``,
       ``snap_force`` and ``snap_en``, for power over three histogram swaps
     - released at 3200 by a settled sum histogram, never locked, 6,900 snapshots
   * - ``rail``
     - 7,680
     - pulses instead of a channel, from ``channel.rail_samples``. In each pulse tap 11 of both branches takes
       (511, 511) in a symbol in which only lane 1 adapts, so the sum lies outside the outer ring and the radius
       error saturates, and one tap of lane 1 in each branch takes (131, 131). Over 944 pulses taps 12, 14, 16 and
       18 of both branches grow to about -3.8. Three probes then take branch a's FIR output to 8,746 before
       saturation and branch b's below -8,192, so the sum stays near zero and shows the saturated value. It runs
       with ``adapt_en`` alone, ``mu_shift`` 8 and ``ring_thr`` 255 over all bins.
     - never released

The cases hold 33,830 symbols, 405,960 clk_dsp cycles at C = 12.

Power virus
-----------

The requirements ask the power-virus run for both branches at full scale with maximum-toggle samples, the largest
step size with both phase trackers running, and a tap snapshot and an update of every histogram at each symbol. The
``virus`` case sets ``CONTROL`` to 0x17 (``adapt_en``, ``track_force``, ``snap_force``, ``snap_en``) and ``LOOP`` to
0x000A0D08 (``mu_shift`` 8, ``kp`` 13, ``ki`` 10), and ``channel.toggle_samples`` complements the upper seven bits of
every part at every sample and draws the lower three, so every part stays within 8 codes of full scale (504 to 511 or
-512 to -505) and toggles at least 7 of its 10 bits. Between samples the bench complements every sample port at each
clk_dsp cycle. ``restore_en`` is clear, because a restore would reload the taps of the symbol before and skip that
symbol's snapshot, which the third condition forbids. The case runs 3,450 symbols, so that three histogram windows
close in it.

Because every part changes sign at every sample, each symbol's 24 samples have the same signs, and with fixed taps
every FIR output would be the same but for the lower three bits. Only the taps and the trackers make the symbols
differ. With the reset loop gains (``kp`` 10, ``ki`` 4) the trackers turned by about one of the 1,024 table steps a
symbol, so the combined symbol took few decisions and bins. With ``kp`` 13 and ``ki`` 10 each tracker's phase moves by
about 260 table steps a symbol, so the branches add at a new angle each time. The gains and the seed of the lower bits
(46) were chosen on the model in run 21, for the activity of the combined symbol and of the histogram bins.

The same samples also decide how large the combined symbol stays. Every tap sees the full-scale alternating pattern, so
one update at the largest step moves a branch output by about 0.011 times the radius error e, that is by about
2.3 x 10\ :sup:`-5` ``|z|``\ :sup:`2` times the symbol's distance to the nearest ring. Above ``|z|`` of about 200 an
update overshoots that distance, and the combined symbol wanders over many rings. Once it comes down to an inner ring,
where the loop is stable, it mostly stays there, with the trackers turning by a quarter turn a symbol. In this case that
happens at about symbol 2,200, and from there the 256-symbol means of ``|z|`` lie between 72 and 99 codes, against a
mean of 792 in the workload. Over seeds 0 to 149 of the lower bits at the same gains, the mean ``|z|`` over the steady
window is at most 318 (296 for seed 46), and no seed keeps every 256-symbol mean above 200 across it. Other loop gains
and sign patterns of the four parts behave alike on the model.

The steady window runs from the output of symbol 576 to that of symbol 3167, half a histogram window before the
first swap to 32 symbols after the third. Each histogram SRAM's power follows its share of the window's accesses and
the level of ``A_WEN`` and ``A_REN`` between them: the active bank takes one read and one write a symbol, and the
frozen bank one monitor pass of 256 reads and one clear pass of 256 writes after each swap. With one or two swaps in
a window the two banks of a pair can at best tie with the workload's window, which holds two swaps, with bank 0
active for 1,700 symbols and bank 1 for 1,024 and one pass each. With three, bank 0 is active for 1,536 of the 2,592
symbols and gets the whole pass after the first swap and the monitor pass after the third, and bank 1 is active for
1,056 symbols and gets the whole pass after the second.

The bench checks each condition over the steady window through the ports and the register port alone, so the same
checks run on the netlists. The histograms and the tap banks cannot be seen at the ports, so the case carries two
more files: ``bins.mem`` with the branch and sum histogram bins of every symbol, and ``tapbanks.mem`` with the four
tap banks after the last symbol.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - condition
     - what the bench checks
   * - samples
     - Every pair that the block takes in the window is within 8 codes of full scale in all four parts, every part
       toggles at least 7 bits from the pair before, and the pairs come every C/2 cycles up to the last one, which
       the window's end follows by the latency.
   * - step and trackers
     - ``CONTROL``, ``LOOP`` and ``STATUS`` are read at the first symbol, every 128 symbols, at the last sample and
       after the case. Every read shows ``adapt_en``, a ``mu_shift`` of at most 8 (so 8, the largest step) and
       ``track_force`` or ``released``.
   * - snapshots
     - Every read above shows ``snap_force``. After the last symbol one word of every slot of every tap bank is read
       and must equal ``tapbanks.mem``. With a snapshot at every symbol from reset, symbol n is stored in slot n mod
       16, so one skipped or doubled snapshot anywhere in the case moves every slot of its branch. The bench also
       checks that the words it reads tell every shift of 1 to 15 slots apart.
   * - histograms
     - ``pause`` is set 64 symbols before window 2 (symbols 2112 to 3135) closes. Once ``STATUS.frozen`` is set, the
       fullest bins of each histogram are read while the case still streams, until they hold every symbol of the
       window or 48 bins have been read, and each must hold exactly the count that ``bins.mem`` gives. The sum bins
       of ``bins.mem`` must also match the symbols seen at the port.

Window 2 lies on the inner rings, so 22, 36 and 32 bins hold all of its 1,024 symbols in the a, b and sum histograms.
The pause holds window 2 after its monitor pass with ``A_REN`` high, and the reads take about 220 symbols, so both
come after the steady window, and the case runs on to symbol 3449 for them and for the verdict of window 2 at 3200.
The virus run takes 327.8 us of simulated time (1.13 s in sign-off's bench in run 24). The checks are limited by
what the register map shows within that time:

- Only window 2 is read, so the histogram updates of symbols 576 to 2111 and 3136 to 3167 (1,568 of the steady
  window's 2,592 symbols) are not checked. Window 0 and 1 lie in the part of the case where the combined symbol
  wanders, and 48 bins held only about 60 to 70% of their symbols.
- The tap banks hold the last 16 snapshots, so snapshots are counted modulo 16. A gap of a multiple of 16 symbols
  that ends before symbol 3434 would pass.
- The step size and the trackers are seen as register settings. That the trackers turn is shown only by the symbols,
  which match a model whose trackers run at every symbol.

``make virus-checks-fails`` builds the bench in Verilator and shows each check failing on its own bad input: the
second sample pair of symbol 3167 repeating the first, ``mu_shift`` 9 or ``track_force`` cleared at symbol 3140
(``+virus_fault=step`` and ``+virus_fault=trackers``), one tap-bank read at symbol 700 that skips a snapshot of
branch a (``+virus_fault=snapshot``), and the branch-b bin of symbol 3000 moved to the fullest other bin of window 2
in a copy of ``bins.mem``.

LANES simulation
----------------

The cases above and sign-off's bench are at ``LANES`` = 2 only, and neither runs the RTL's assertions.
``make lanes-sim`` (``scripts/lanes_sim.sh``) builds ``diveq`` at ``LANES`` = 2, 3 and 4 in Verilator with
``--assert`` and the bench's SRAM model, and runs the testbench ``tests/lanes_tb.sv`` three times at each. Every flop
and SRAM word starts from a random value. The assertions are the A_BIST_EN rule in every ``sram_256x32`` and the loop
delay in ``phase_tracker``, which holds at every coefficient load that follows the one before by C cycles: exactly one
decision is then held, that of the previous symbol, and the phase of every older one has reached the sine table.

``model/make_lanes_cases.py`` writes the two cases of each ``LANES`` into ``build/lanes/cases`` at run time, in the
format of ``tests/cases``. Before it writes them, it runs the model again with the update delay one symbol longer and
with every restore one symbol late, and fails unless each changes a symbol (the restore's at the restored symbol).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - run
     - what it checks
   * - ``adapt``
     - 400 symbols of random full-scale samples from symbol 0 with ``CONTROL`` 0x01 and ``mu_shift`` 8. Every symbol,
       its lock bit and its latency of C + 10 cycles against the model, then the 48 taps of W(400) and the status
       words. The model with D\ :sub:`u` one longer differs from symbol 9 or 10 on.
   * - ``restore``
     - 2,300 symbols of the ``fade_a`` channel with branch b 3 dB down from symbol 1300, ``mu_shift`` 10 and
       ``fade_shift`` 0, so that the verdict at 2176 restores branch b from the snapshot of 1152. The trackers run
       from 1152. Checked as ``adapt``.
   * - ``bist``
     - No samples. Three March C- runs through the TAP with every bank's mask bit set: checkerboard, then a fault
       injected into TAPBANK 2 ``LANES`` - 1 (bit 17, word 0x5A), then inverse checkerboard with a fault in TAPBANK 2
       (bit 3, word 0xC7). Each run checks the lengths of BIST_CONFIG and BIST_STATUS, done with exactly the injected
       bank failing, BIST_RESULT of every bank and of the select above them, and a register read of every word from
       0x800 to 0xFFF: the background word (the injected bit inverted at its word) in the tap banks, zero beyond them.

At the default step (``mu_shift`` 16) the taps of a faded branch stay so close to its snapshot that a restore changes
no symbol. In the ``fade`` and ``fade_a`` cases the model gives the same symbols with every restore one symbol late and
with no restore at all, and at ``LANES`` = 2 the same final taps with the restore late. The bench therefore sees those
restores only in the final taps, and not when they are made. The ``restore`` case above needs ``mu_shift`` 10, because
with 12 a late restore still changes no symbol at ``LANES`` = 3.

``make lanes-sim-fails`` shows each assertion failing on a copy of the RTL with one edit, made in
``build/lanes_fails``: the loop delay at every ``LANES`` with each phase update written one symbol late, and the
A_BIST_EN rule at ``LANES`` = 2 with A_BIST_EN raised one cycle late, in the cycle before the first operation.

Known limitations
-----------------

The figures below come from one run of ``python3 model/limits.py`` on the model and cases of this revision, unless a
case is named. The script runs six measurements on the workload's channel with seeds 11 to 14, in about 16 s with four
processes, and ``python3 model/limits.py NAME`` runs one of them. They describe the algorithm on an ideal channel
(random symbols, white noise, fixed taps), not a radio.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - limit
     - measurement
     - result
   * - scale capture of the radius-directed error
     - ``scale``
     - A scale error of up to 1% in both branches locks at the first verdict. At +1.5% lock comes at 4224, at
       -1.5% never, and at 2% in either direction never. 1% of scale error is still 0.5% after 4,300 symbols.
   * - phase pull-in after release
     - ``phase``
     - Within 2 degrees the trackers pull in within 64 symbols and lock comes at the next verdict. From 3 to 10
       degrees, and at -5, they take from 320 to more than 3,600 symbols, and at 3, 5 and 10 degrees one
       seed of three did not lock within 6,000 symbols. From 20 to 40 degrees they take 192 to 384 symbols.
   * - phase step after lock
     - ``step``
     - Steps of up to 2 degrees are taken back within 32 symbols with ``sym_lock`` held (4 of 4 seeds). At
       2.5 degrees 2 of 4 seeds hold lock, from 3 to 10 degrees at most 2 of 4, and at 20 degrees 3 of 4.
   * - echo level
     - ``echo``
     - With the workload's echoes scaled to up to 1.0%, lock comes at the second verdict (4 of 4). At 1.2% one
       seed locks a window late, and at 1.4% one seed never locks. The branch monitors settle at every verdict up
       to 0.4% and at few above 0.6%, because the radius-directed error equalizes the sum and not each branch.
   * - ring monitor and noise
     - ``snr``
     - At the default ``ring_bins`` of 16 and ``ring_thr`` of 192, the sum settles at the first verdict down to a branch
       SNR of 40 dB (42.7 dB at the slicer). At 38 dB one seed of two settles, and at 36 dB (39 dB at the slicer)
       none does, although the slicer-error rule would pass (error mean 10). Only about 50 symbols of a window fall
       below bin 16.
   * - complementary channels
     - ``complement``
     - With echoes of +-0.5 the trackers drift apart by 4 to 23 degrees after release, the error mean rises to
       about 30 and ``sym_lock`` falls at the next verdict. With +-0.25 they drift by up to 11 degrees and lock
       comes and goes.

Because the radius-directed error does not see the carrier phase, the phase left at release must already lie within
about 2 degrees for a prompt lock. A larger error or step is pulled in late or not at all, depending on the data. The
cases therefore set the branch phases and limit the phase step to 2 degrees.

``sym_lock`` follows the window before each verdict, so it can stay high for up to 2\ :sup:`k` + V symbols after the
symbols have gone bad. The ``complement`` case shows this. Its lock rises at 1152, while the error mean of its symbols
after release is about 30.

A branch's gain saturates at 4095 (16.0) when it carries less than a quarter of the sum's amplitude. In the ``weak``
case branch b would need about 4,430, so its histogram is binned about 8% low and ``b_settled`` stays low. This
affects only the branch status.
