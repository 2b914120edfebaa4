Design review of the Aldebaran-DIVEQ plan
=========================================

The plan was reviewed against the requirements alone before design work began, by working concrete cases through it.
A second reading of the plan and the requirements later added cases S1 to S6. Each row below gives the failing case
in short, its severity, the fix now in the specification, and the bench run or flow run that covers it. Bench runs are
``diveq_tb +test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The SRAMs come out of power-up, BIST and scan with arbitrary contents, and a bank was cleared only after it had
       been frozen. The first window then counted on old patterns, the trackers could be released before RDE had
       converged, ``sym_lock`` could go unknown, and a fade before any snapshot restored a BIST pattern as taps.
     - high
     - A clear pass of all six histogram banks after every reset and every BIST run, with window 0 after it. The
       trackers stay held until window 0 is judged. A valid bit per tap-bank slot in flops, cleared by reset and BIST;
       an invalid slot is never restored.
     - ``bist`` (first frozen window after a run sums to 2\ :sup:`k`, slot valid bits zero), ``fade`` (a fade before
       any snapshot restores nothing), ``resets`` (``rst_dsp_n`` with the trackers released, in traffic and as a pulse
       between two clk_dsp edges with ``test_mode`` high, returns ``STATUS``, ``GAIN``, ``SLOT_VALID`` and ``WINDOWS``
       to their reset values, and after the reset in traffic the trackers are released again only at the first verdict),
       the four-state reset simulation
   * - R2
     - RDE fixes the scale of the sum only, so with balanced branches each branch's rings sit at a quarter of the
       squared radius and its monitor never settles. With one dominant branch only that tracker would be released.
     - high
     - Both trackers are released together when the sum histogram is settled. Each branch's squared radius is scaled
       by its measured gain before binning. Branch histograms give branch status only.
     - ``workload`` (balanced) and ``weak`` (branch b 10 dB weaker) both reach lock and match the model
   * - R3
     - A read held on the DSP side survived a ``rst_reg_n`` pulse, and the first write after the reset took that old
       acknowledge as its own and was never performed.
     - high
     - The DSP side abandons an access when its synchronized request falls. The port side takes a new request only
       with the acknowledge low. A register read of an SRAM is bounded, and a bank held by BIST answers at once.
     - ``resets`` (``rst_reg_n`` during a held access, then a write in the first cycle after, read back)
   * - R4
     - A reset of one side cleared held data under a live synchronizer, so ``reg_ack`` could rise with torn data
       while the DSP was in reset, or a write could land at a wrong address.
     - high
     - Held registers have no reset and load only while idle. The DSP reset state is synchronized into clk_reg, so
       ``reg_ack`` never rises while the DSP is in reset. A write in flight is done once or not at all.
     - ``resets`` (``rst_dsp_n`` and ``rst_reg_n`` in mid-access, each followed by an access at once)
   * - R5
     - A TAP reset or five TMS-high cycles during BIST either left the run going with reset settings or dropped
       A_BIST_EN with operations still in the pipeline, against the SRAM datasheet.
     - high
     - Settings captured in clk_dsp when the synchronized start rises, start and done as a four-phase handshake, an
       abort on the fall of start, and one exit sequence (stop, drain, enables low a cycle, A_BIST_EN through the same
       stages, wait a cycle). Entry is its mirror.
     - ``bist`` (TAP reset and five TMS-high cycles mid-run, each followed by a clean run passing on every bank, and a
       stuck-at cell in the bench's SRAM model caught with its bit and address); an assertion of the A_BIST_EN rule in
       every ``sram_256x32``
   * - R6
     - Pause set during the clear pass left part of the bank cleared and the rest holding a window, with nothing to
       tell software.
     - medium
     - Pause takes effect at the next swap; that frozen bank is read by its monitor and then held uncleared until
       pause falls, and ``STATUS.frozen`` marks a complete window.
     - ``pause`` (pause at random points, including during a clear pass; every read histogram sums to 2\ :sup:`k`)
   * - R7
     - The phase-loop budget started at the combiner and left out the rotator, so at C = 6 the loop took 12 of 12
       cycles, and at C = 12 a correction reached symbol n + 1, so the loop delay changed with ``LANES``.
     - medium
     - The loop is counted from the rotator input, the slicer shares the combiner's cycle and the sine table is
       addressed from the NCO's next phase (10 of 12 cycles at C = 6). Each NCO update is applied to exactly the
       symbol after next at every ``LANES``.
     - ``phase_step`` against the model; an RTL assertion of the two-symbol delay in ``phase_tracker``
   * - R8
     - The first multiplier stage held the 12:1 select and the 10 x 16 product, about 6.05 ns of logic against
       5.95 ns at the slow corner.
     - high
     - An operand register after the select. MAC C + 3, latency C + 10 of C + 12.
     - placed timing at the slow corner with scan, clock gates, OCV and uncertainty: met at -0.004 ns (run 09) and
       +0.004 ns (run 11) after one mapping round and the Booth operand stage (run 08)
   * - R9
     - With about 28 delay-line entries the oldest taps adapted on the wrong sample, because the error of symbol n
       arrives about C + 14 cycles later.
     - medium
     - Delay line 24 + 2 D\ :sub:`u` entries, 30 at ``LANES`` = 2.
     - every model-compared run: the outputs depend on every tap and the final taps are compared bit for bit
   * - R10
     - The middle of the south edge lies over u_hist_b0, and a 2.4 mm trunk with repeaters every 100 um gave about
       3.8 ns of insertion against 3.0 ns.
     - medium
     - The clk_dsp pin in the channel between u_tapbank_b1 and u_hist_b0, a trunk budget of 1.4 ns with large buffers
       every 300 to 400 um, leaves 0.6 ns, gate 0.4 ns.
     - ``make check-clock`` on the finished layout of run 11, extracted parasitics: clk_dsp 1.801 ns of insertion and
       0.222 ns of skew at the slow corner (0.789 ns and 0.097 ns at the fast corner) over 11,606 register and SRAM
       clock pins
   * - S1
     - Each synchronizer's destination flops were also cleared by the source domain's reset, so a far-domain reset
       changed a running domain's request, acknowledge or BIST start inside its setup window, with no synchronizer
       after it.
     - high
     - Synchronizer flops are reset only by their own domain's reset. Each reset clears its own request,
       acknowledge, start or done flop, and that fall passes through ``sync_2ff``. An acknowledge already in flight
       completes the earlier access.
     - ``resets``; the crossings check of the sign-off run
   * - S2
     - With complementary branch channels the sum is perfect while neither branch alone shows rings, so branch-gated
       snapshots never happened and both branches looked faded.
     - medium
     - Snapshots are gated by the sum histogram's settled status. A fade is a fall of the branch's mean squared
       radius. Branch histograms are status only.
     - ``complement``
   * - S3
     - A register read during a snapshot either kept one old coefficient or shifted the later taps by one address,
       while the slot was still marked valid.
     - medium
     - Register reads of a tap bank are served only between snapshots, and a waiting read moves the snapshot to the
       next symbol boundary.
     - ``registers`` (tap-bank reads during forced snapshots)
   * - S4
     - Done cleared only on a new start while the TAP raised start only with done low, so the BIST handshake
       deadlocked after its first run.
     - high
     - A true four-phase handshake: done falls when the controller sees start low and its exit sequence has ended.
       Results stay in the fail registers.
     - ``bist`` (two runs back to back with no reset)
   * - S5
     - ``sym_lock`` could be high while the carrier phase was wrong, because radius ignores phase.
     - medium
     - ``sym_lock`` also needs the window's mean slicer error below ``LOCK.err_thr``.
     - ``workload`` (lock comes a window after release), ``phase_step``
   * - S6
     - Ending a pause could swap in an uncleared bank, and a bank that kept counting past its window looked settled.
     - medium
     - While a swap waits, counting stops at 2\ :sup:`k` symbols. When pause falls the held bank is cleared first, and
       then the swap starts the next window.
     - ``pause`` (the waiting swap is also timed against the clear pass with and without histogram reads in it)
