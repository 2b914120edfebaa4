Design review of the Aldebaran-DIVEQ plan
=========================================

The plan was reviewed against the requirements alone before design work began, by working concrete cases through it.
A second reading of the plan and the requirements later added cases S1 to S6. Each row below gives the failing case
in short, its severity, the fix now in the specification, and the bench run or flow run that covers it. Bench runs are
``diveq_tb +test=NAME``, and one run may name several tests.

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
     - ``resets`` (``rst_dsp_n`` and ``rst_reg_n`` in mid-access, each followed by an access at once);
       ``port_reset`` (a ``rst_dsp_n`` pulse at 8 ns steps over an acknowledged write whose request is still held,
       then a read that must return its own data)
   * - R5
     - A TAP reset or five TMS-high cycles during BIST either left the run going with reset settings or dropped
       A_BIST_EN with operations still in the pipeline, against the SRAM datasheet.
     - high
     - Settings captured in clk_dsp when the synchronized start rises, start and done as a four-phase handshake, an
       abort on the fall of start, and one exit sequence (stop, drain, enables low a cycle, A_BIST_EN through the same
       stages, wait a cycle). Entry is its mirror.
     - ``bist`` (TAP reset and five TMS-high cycles mid-run, each followed by a clean run passing on every bank, and a
       stuck-at cell in the bench's SRAM model caught with its bit and address); ``snap_bist`` (BIST started at each
       of the 12 places of a tap snapshot's slot); ``bist_reset`` (short ``rst_dsp_n`` pulses after a failed run). The
       A_BIST_EN quiet cycles of every SRAM are checked by the bench's SRAM model in every bench run and in gatesim,
       and by the assertion ``bist_en_quiet`` of ``sram_256x32`` in sign-off's bench and in ``make lanes-sim``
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
     - ``phase_step`` against the model at ``LANES`` = 2; the assertion ``two_symbol_delay`` in ``phase_tracker``, in
       sign-off's bench and in ``make lanes-sim`` at ``LANES`` = 2, 3 and 4, where the trackers run in the restore
       run and every symbol is compared with the model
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

Release 1.3
-----------

Reading release 1.2's records gave five findings (F1 to F5), and a review of the plan for release 1.3 against the
requirements, the bench and the sign-off checks gave five more (J1 to J5). The run that covers each is named in the
last column; runs are listed in ``runs/index.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Setup held by 6 ps, and only because up to four buf_2 delayed the clock pins of the squared-radius register,
       which raised clk_dsp's spread to 0.523 ns at the slow corner. Run 26's detailed route read -0.410 ns with
       sign-off's capacitance scale.
     - high
     - The squared radius, the ring lookup and distance, the error saturation and the error-to-rotator cone are
       shallower in the RTL, between the same registers and with no stage or multicycle path added. The skew stage
       is gone.
     - runs 27 to 41 (``runs/r27_global_route_judgement.rst``, ``runs/r34_carry_select_saturation.rst``, ``runs/r40_eco_buffer_bound.rst``, ``runs/r41_second_eco_round.rst``); run 36 routed without a skew stage, setup -0.056 ns at sign-off on the squared radius; run 40 signed off at +0.078 ns; run 41, with a second ECO round, signed off with clk_dsp skew 0.287 ns and setup +0.105 ns, which meets the +0.100 ns margin
   * - F2
     - Placement repair strung up to 13 buf_1 and buf_4 in series on ``bist_hold`` and 10 on the shared slot counter
       (396 loads), and timing repair left them.
     - medium
     - ``bist_hold`` is kept once for each group of its loads (six copies), and each FIR lane, update lane and the
       acquisition has its own copy of the slot sequencer's outputs. ``make repeater-chains`` reports the longest
       chain and holds the watched nets to 8 in series.
     - ``make repeater-chains`` on run 28's placement (7 in series at most), on run 36's placed and final databases (8), and its failing case
   * - F3
     - The slew and capacitance repair on extracted wires sat in the skew stage, and the grid's TopVia1 overlaps and
       off-grid feeders were built in the power grid stage and mended only in the finish stage.
     - medium
     - The ECO rounds repair slew and capacitance on the extracted wires in place of ``repair_design``.
       ``flow/pdn.tcl`` removes the covered arrays, puts every feeder finger on the drawing grid and stops if any
       fault is left; its grid equals the old repaired one shape for shape. The finish stage no longer repairs.
     - the power grid stage of runs 28 to 37, which stops on any grid fault; its grid compared box for box with release 1.2's repaired one (run 28); sign-off grid, DRC and electrical on run 36; the ECO rounds on run 36 (-0.414 to -0.056 ns, slew and capacitance clean)
   * - F4
     - No spare cells, so a bug found after tape-out needed new base layers.
     - medium
     - 96 clusters of ten spares with their ties on a 16 by 6 grid over the logic band, made after global placement,
       listed as a hand-off view and counted by ``make check-floorplan``.
     - ``make check-floorplan`` and ``check-floorplan-fails`` on run 28's placement; sign-off equiv and structure on a tree database with the spares; sign-off LVS and ``make check-floorplan`` on run 36
   * - F5
     - The one run of the kit's extra DRC rules used a configuration outside the repository.
     - low
     - ``signoff/diveq_extra_drc.toml`` and ``make drc-extra``.
     - not yet run on a release 1.3 GDS (run 41 is signed off; the extra rules take about two and a half hours)
   * - J1
     - A spare flop with dont_touch stops the clock-tree builder, one with a tied clock is unclocked, and any flop
       off a chain fails the floorplan check's scan items.
     - high
     - The spare flop is an ordinary clk_dsp sink without dont_touch, with its data, scan and reset pins tied.
       dont_touch is on combinational spares and ties only. Spares share the prefix ``spare_``, and the floorplan
       check counts them from the settings and leaves them out of its scan items. The plan's Scan section states the
       exception.
     - ``make check-floorplan`` and its two spare cases (run 28), the tree stage of runs 28 to 33 (no ODB-0370, 96 spare flops among clk_dsp's sinks), sign-off equiv, structure and LVS on run 36; ``make scan-shift`` on run 36 after counting the spare flops apart (it first failed on them)
   * - J2
     - Spares with tied inputs and open outputs serve no function, against the rule that every cell serves the
       function and that no logic is added to reach a size.
     - medium
     - The plan states the spares as a reserve for metal-only ECOs, with their count, cells and purpose, and gives
       the size figures with and without them.
     - plan (Spare cells), the spare list view, README size row
   * - J3
     - Opening detailed route only at global route within 0.05 ns of +0.100 ns never opens, since global route reads
       0.25 to 0.43 ns worse than the extracted design.
     - high
     - Global route stays at nominal parasitics, and detailed route starts at -0.44 ns or better. The offsets are
       measured again on the routed run.
     - runs 27 to 37; none passed the gate (best -0.551 ns, run 33). Run 36 went to detailed route at -0.653 ns to measure the offsets: 0.24 ns to detailed route and 0.60 ns to sign-off
   * - J4
     - The ECO kept an upsize only if the total negative slack improved, which is 0 once every endpoint is positive,
       and its margin was 0.02 ns, so no round could lift an endpoint to +0.100 ns.
     - high
     - The global-route and ECO margins are +0.1 ns, and the ECO judges each upsize on the slack below that margin.
     - the ECO rounds of run 36: -0.414 to -0.142 to -0.056 ns
   * - J5
     - At LANES = 2 one more register between the combined symbol and the rotator's error register would apply each
       error a slot late, so the taps would differ from the model and the bench would fail.
     - high
     - Logic is restructured between the existing registers only. The error multiplier now reads the combiner's
       output register, which holds the same symbol as the z register whenever the partial products load. An RTL
       assertion states this, but sign-off's bench builds without assertions, so only the bench's bit-exact match
       covers it.
     - locked bench and gatesim, every case bit for bit (sign-off's bench on commits db00c7e, c5cb1a4, 390ad05 and 5d82f3d, 17 of 17 items; gatesim 24 of 24 on run 36)
