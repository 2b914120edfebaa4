# Aldebaran-DIVEQ

Aldebaran-DIVEQ is the equalizer of a space-diversity microwave modem. It takes two branches of T/2-spaced 10-bit I/Q
samples, equalizes each with a 24-tap complex FIR that adapts blindly by radius-directed error, derotates each branch
with its own decision-directed phase tracker once the radius histograms show settled rings, and sums the branches into
one 1024-QAM symbol stream. It is one flat block, `diveq`, in IHP SG13G2 at 137.5 MHz (clk_dsp), with ten 256x32
SRAMs for tap snapshots and ping-pong radius histograms, a four-phase register port (clk_reg, 50 MHz) and memory BIST
driven from an IEEE 1149.1 TAP (tck, 20 MHz).

![finished layout](runs/r41_layout.png)

*Finished layout of run 41, main's signed-off layout (RTL 4663141, flow 32ad4c1), die 3156 x 1436 um: Metal2 blue,
Metal3 green, Metal4 amber, Metal5 red, TopMetal1 grey, SRAM rows along the north and south edges. Release 1.2's
layout is `runs/r26_layout.png`.*

## Status

**Release 1.2 (commit 99fc126) is the released hand-off. Main's layout, run 41, is signed off and meets release 1.3's
setup target, but release 1.3 is not released, because its own target of power by unit stays open.** Release 1.3 removes
the useful-skew stage and reaches setup margin in the RTL instead, adds spare cells for metal-only ECOs, gives the slot
sequencer and `bist_hold` a fan-out by region, moves every repair into its own stage, and commits the configuration of
the kit's extra DRC rules (`doc/design_review.rst`, rows F1 to F5 and J1 to J5). Main also mends five defects at the
block's ports (`runs/r38_port_defects.rst`): a tap snapshot that kept writing through a BIST hold, a register access
performed again after a DSP reset, BIST results that a short DSP reset could clear under a TAP capture, tap timing one
symbol late at `LANES` = 4, and tap banks that BIST did not test at `LANES` = 3 and 4. Each has a test that failed
before its mend. On main, the bench passes all twelve runs with the model matched bit for bit, 12 cycles per symbol and
22 cycles of latency, `make lanes-sim` matches the model at `LANES` = 2, 3 and 4 with the RTL's assertions on, and
synthesis gives 97,632 cells.

Run 41 laid out main's RTL (commit 4663141) with flow 32ad4c1, which adds a second ECO round to run 40's layout
(`runs/r41_second_eco_round.rst`), and sign-off on it gives `SIGNOFF PASS diveq: 29 passed` (frozen, rebuilt,
levels, faults and record have nothing to judge), with setup +0.105 ns, which meets release 1.3's own target of
+0.100 ns, and hold +0.035 ns. The memory BIST simulation of the final netlist passes all ten banks in four runs at
the slow and fast corners, and every other own check passes except power by unit: the power virus still draws less
than the workload in five units, which stays in `signoff/pending`. The kit's extra DRC rules and the release run have
not run on a 1.3 GDS.

To rebuild release 1.2 as signed off, check out commit 99fc126 and run `make signoff` there: its flow, RTL, bench
and sign-off configuration are those of run 26, and every stage is rebuilt from its committed files.

The rest of this section and the table below describe release 1.2 and come from run 26, unless a row names another
run.

**Release 1.2 is commit 99fc126** (run 26), the hand-off: its design files are those that run 26 signed off, and
its release run (`signoff run signoff/diveq.toml --release`) gave `SIGNOFF PASS diveq: 30 passed`. Release 1.0 is
commit 52a0473 (run 20) and release 1.1 commit a0169ef (run 22). A second release run on commit a3d1bcd, with the own
pending row below, passed too.

**RTL freeze.** The RTL was frozen as of commit 7fdb498 (runs 08 and 09), and the outline was fixed from its placed
design in commit 38a5b45: core 3,115.68 x 1,391.04 um, die 3,156.00 x 1,436.40 um (4,533,278 um2), which the locked
limits hold as a goal on `die_area_um2`. One RTL change has been made since, with run 14's sign-off setup report as
its reason: commit bdd1e9b registers the update lane's saturated tap sum before it is written to the taps (cycle
j + 6 of the slot instead of j + 5), and holds a restore's word a cycle to match. Every symbol sees the same taps as
before, the bench matches the model on every case and the latency stays at 22 cycles.

Closed:

- the specification, the interface, the review table (rows R1 to R10 and S1 to S6) and a bit-accurate reference model
  with nine test cases;
- the RTL of every unit of the plan at `LANES` = 2, with clock gating throughout and the ten SRAMs behind BIST collars;
- the self-checking bench: twelve runs, every model case bit for bit, memory BIST through the TAP on every bank with a
  TAP reset mid-run, an injected fault and a stuck-at cell, each reset alone in mid-traffic, pause and register
  ordering, and the power virus checked for its three conditions over its steady window (`doc/model.rst`, *Power
  virus*, with their limits);
- sign-off, runs 20, 22 and 26: every check, that is setup and hold at every mode and corner, slew, capacitance and fanout,
  antennas, routing, DRC (the main decks) and LVS, the grid, IR drop, power, clocks, the comparison with the RTL
  (`rtl`) and with the synthesized netlist (`equiv`), crossings, gate-level simulation of every bench run, coverage and
  mutants, and the release run;
- the project's own checks on the same database: clock insertion and skew, scan shift through all eight chains, IR
  drop at 1.25 times the virus power with the grid's current density, floorplan and scan targets, and the four-state
  reset simulation;
- the IR maps of both rails before (run 06) and after (run 26, the signed-off layout), with the drop at the FIR lanes
  against the band around them (`doc/plan.rst`, *Power grid and IR budget*);
- the hand-off views of the signed-off layout (GDS, abstract, a timing model and SPEF for each corner, netlists, each
  mode's SDC), read back as a chip reads them, with each corner's capacitance scaled as sign-off scales it (runs 23
  and 26; run 20 made them at nominal capacitance);
- the kit's extra DRC rules, run once on run 22's GDS (the layout of run 26) in a sign-off drc check of their own:
  862 rules, no marker (run 26);
- the memory BIST through the TAP on the routed netlist of runs 22 and 26 in Icarus with its SDF at the slow and fast
  corners: all ten banks pass four runs that cover every data pattern and address order.

Closed on main towards release 1.3, measured on run 41's layout (RTL 4663141, flow 32ad4c1), which sign-off
passes:

- `make signoff` on main's layout: every check of the signoff command and the project's own checks except power by
  unit (below);
- release 1.3's setup target of +0.100 ns at the slow corner with no clock delayed: +0.105 ns in func and mbist
  after the second ECO round, where run 40 read +0.078 ns after one round and runs 36 and 39 missed sign-off's bar;
- the mends of the five port defects, each with a test that failed on main before it: `port_reset`, `bist_reset` and
  `snap_bist` in one bench run, and the `adapt`, `restore` and `bist` runs of `make lanes-sim` at `LANES` = 2, 3 and 4;
  the bench's SRAM model checks the A_BIST_EN quiet cycles of every SRAM in every bench and gatesim run, and the RTL's
  assertions `bist_en_quiet` and `two_symbol_delay` run in sign-off's bench and in `make lanes-sim` (review rows R4,
  R5 and R7);
- at `LANES` = 3 and 4, every added tap bank tested by BIST and reported through the TAP (banks 10 to 13), with the
  longer BIST_CONFIG and BIST_STATUS and the TAPBANK addresses in the interface;
- six places in the interface and the specification where a testbench had to guess, closed in the RTL's terms (bits
  outside the fields, the access time of 7 clk_reg cycles, WINDOW and LOCK during a window, the step size during an
  update, the samples after a cadence restart, BIST_RESULT above the last bank);
- 96 clusters of spare cells for metal-only ECOs (960 spares and 384 ties, 1.0% of the logic cells), counted by
  `make check-floorplan`, listed as a hand-off view, and described with the ECO procedure in `doc/plan.rst`
  (*Spare cells*) and `doc/integration.rst`;
- `bist_hold` and the slot sequencer's outputs copied by region, with `make repeater-chains`;
- the power grid built on the drawing grid without covered TopVia1 arrays in its own stage, the ECO round's slew and
  capacitance repair, its setup judged below the +0.1 ns margin and its buffers after single-size gates from 20 fF
  on the routed wires, a second ECO round on the first one's routed result, and the skew stage removed;
- the extra DRC rules' configuration, `signoff/diveq_extra_drc.toml`, with `make drc-extra`;
- the memory BIST simulation of the final netlist, whose parser counts Icarus's SDF errors on the spare cells' arcs
  instead of stopping on them, and whose four runs go side by side in processes of their own, since one run takes
  about 85 minutes.

Open:

- release 1.3 itself: nothing has been released from main, since power by unit (below) is open and a release run
  allows no open item, and the extra DRC rules and the release run have not run on a 1.3 GDS;
- the clock slew stage (`make slew`, `flow/clock_slew.tcl`) is outside the flow's chain, and its version that copies
  a largest-size leaf driver has not finished a run. Without it, run 41's clock slew passes sign-off's 150 ps with
  0.64 ps to spare at a tck pin (`u_jtag_tap.state[3]`, the leaf that failed in run 36), so a layout change near the
  TAP can break it;
- the power virus is not the worst case in every unit, after three attempts (runs 18, 21 and 24). The virus case of
  release 1.2 (run 24, commit b87d117) toggles the sample ports between samples, runs the trackers at loop gains of 13
  and 10, and runs 3,450 symbols, so that its steady window (symbols 576 to 3167) holds three histogram swaps. On run
  26's database it draws 1.46 times the sustained workload's power (348.9 against 239.1 mW, an estimate from the
  RTL's register activity, `make power-units`), and every SRAM, histogram collar and ring monitor is at or above the
  workload (the second histogram SRAM of each pair 1.05, 0.70 in run 21). It still draws less in the radius error
  (0.97), the branch-a and sum histogram logic (0.95 and 0.97), the combiner and the slicer (0.99), because the
  largest step at full-scale samples leaves the combined symbol on the inner rings from about symbol 2,200 on, and in
  `u_jtag_tap` by one tck edge of the window (0.99998) (`runs/r24_virus_three_swaps.rst`,
  `runs/r26_droute_fold_and_signoff.rst`). The virus of release 1.0 fell short in fourteen small units. This miss
  stands in `signoff/pending` as the project's own row `power_units`, which sign-off does not judge.

Not run: the kit's extra DRC rules in every sign-off (they take two and a half hours, and ran once, above), the DRC
density rules, and a top-level IR drop with the chip's own grid. A stricter form of the kit's antenna deck, which
does not count a driver's diode, ran on run 41's GDS outside sign-off: its report, last written when its final rule
(Ant.i, diodes in the wrong well) began, holds no marker for rules Ant.a to Ant.h, the ratio rules among them, but
Ant.i did not end within an hour there, nor on run 40's GDS, so the run has no verdict.

| target | limit | result | from |
|---|---|---|---|
| cycles per symbol | at most 12 | 12 | sign-off bench `+test=workload`, run 26 (flow b532604, RTL bdd1e9b) |
| latency | at most C + 12 = 24 cycles | 22 | sign-off bench `+test=workload`, run 26 (flow b532604, RTL bdd1e9b) |
| model match | every symbol, tap and status word | all nine cases, on the RTL and on both netlists | sign-off bench and gatesim, run 26 (flow b532604, RTL bdd1e9b) |
| size | 34,000 planned, 102,000 logic cells ceiling | 96,148 cells with buffers and ties aside, 12,354 flops | sign-off size, run 26 (flow b532604, RTL bdd1e9b) |
| placed WNS, slow corner, OCV, 3% uncertainty | no worse than -0.36 ns | +0.040 ns | placement, run 17 (flow de76bbf, RTL bdd1e9b), the placement of runs 20, 22 and 26 |
| utilization, cells and SRAMs over core | 52% | 54.0% after placement | `make check-floorplan`, run 26 (flow b532604, RTL bdd1e9b) |
| outline | 2.2:1, long side east-west | die 3156.00 x 1436.40 um (2.197:1) | sign-off goals, run 26 (flow b532604, RTL bdd1e9b) |
| setup after routing, every mode and corner | no violation | met; +0.006 ns worst (func and mbist, slow), shift +1.063 ns | sign-off, run 26 (flow b532604, RTL bdd1e9b) |
| hold after routing, every mode and corner | no violation | met; +0.037 ns worst, fast corner | sign-off, run 26 (flow b532604, RTL bdd1e9b) |
| slew, capacitance, fanout | kit's and SDC's limits | met; worst capacitance 56.62 fF of 64, worst slew 0.558 ns of 0.595 | sign-off, run 26 (flow b532604, RTL bdd1e9b) |
| clock insertion and skew, every corner | 3.0 ns and 0.6 ns | clk_dsp 2.108 ns and 0.523 ns at the slow corner | `make check-clock`, run 26 (flow b532604, RTL bdd1e9b) |
| scan shift, all eight chains | length and pattern exact at every `scan_out` | exact on all eight (2,027 flops on each clk_dsp chain, 77 on clk_reg, 115 on tck) | `make scan-shift`, run 26 (flow b532604, RTL bdd1e9b) |
| static IR drop at the virus power | 1.46% (17.6 mV) | 0.60% (7.22 mV) on VDD, 0.68% (8.13 mV) on VSS at 202.0 mW | sign-off, run 26 (flow b532604, RTL bdd1e9b) |
| static IR drop at 1.25 times the virus power | 22 mV | 9.02 mV on VDD, 10.20 mV on VSS at 252.5 mW, every layer within its current limit (Metal1 69% at worst) | `make ir-check`, run 26 (flow b532604, RTL bdd1e9b) |
| DRC and LVS | clean | clean, 590 rules of the main decks in every sign-off, and 862 with the extra rules in one run | sign-off, run 26 (flow b532604, RTL bdd1e9b); the extra rules in a drc check of their own on run 22's GDS (flow a72cb0f), the same layout |
| line and branch coverage | at least 90% | 99.4% and 98.7% | sign-off coverage, run 26 (flow b532604, RTL bdd1e9b) |
| mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 (survivors 93 and 97, each proved to change no output of its module by `make mutant-proofs`, run 25) | sign-off mutants, run 26 (flow b532604, RTL bdd1e9b) |
| memory BIST of the routed netlist, slow and fast SDF | every bank passes | 10 of 10 banks, four runs each, at both corners; a stuck-at cell fails its bank alone | `make mbist-sim`, run 26's scripts on run 22's netlist (flow a72cb0f, RTL bdd1e9b), the same layout |
| virus power, typical corner | | 202.0 mW (runs 20 and 22, earlier virus cases: 200.9 and 201.8 mW) | sign-off, run 26 (flow b532604, RTL bdd1e9b) |

The table above is release 1.2's. Main's figures towards release 1.3 come from run 41 (RTL 4663141, flow 32ad4c1,
`runs/r41_second_eco_round.rst`), which reused run 40's stages up to the first ECO round
(`runs/r40_eco_buffer_bound.rst`) and run 39's up to detailed route (`runs/r38_port_defects.rst`);
runs 27 to 37 are recorded in `runs/r27_global_route_judgement.rst` and `runs/r34_carry_select_saturation.rst`.

| target (release 1.3) | limit | main | from |
|---|---|---|---|
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS diveq: 29 passed` | `make signoff`, run 41 (RTL 4663141, flow 32ad4c1) |
| model match, cycles per symbol, latency | every case, 12, 22 | all twelve bench runs pass, 12, 22; gatesim 24 of 24 | sign-off bench and gatesim, run 41 (RTL 4663141, flow 32ad4c1) |
| `LANES` = 2, 3 and 4 against the model, assertions on | every symbol, every bank | 9 of 9 runs pass | `make lanes-sim` on RTL 4663141 |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | 99.4% of lines and 98.8% of branches; 30 of 30 and 18 of 20, survivors 93 and 97 as before | sign-off, run 41 (RTL 4663141, flow 32ad4c1) |
| size | 102,000 logic cells | 97,599 logic cells by sign-off's count (97,632 cells in synthesis), 12,406 flops | sign-off size, run 41 (RTL 4663141, flow 32ad4c1); synthesis of run 39 |
| utilization after placement, spares in | 52% planned, 65% ceiling | 54.8% | `make check-floorplan` in run 41 (RTL 4663141, flow 32ad4c1), on run 39's placement |
| setup at global route, slow corner, nominal parasitics | -0.44 ns to start detailed route | -0.522 ns, missed; routed on (0.25 ns to detailed route, 0.60 ns to the first ECO round) | global route, runs 39 to 41 (RTL 4663141) |
| setup, func and mbist, slow corner, no clock delayed | at least +0.100 ns | +0.105236 ns (`u_update_a.im_part[7]` to `u_update_a.product_im[24]`); shift +1.133 ns | sign-off, run 41 (RTL 4663141, flow 32ad4c1); the second ECO round read +0.105 ns |
| hold, every mode and corner | at least +0.030 ns | +0.034666 ns at the fast corner (`u_hist_s0.din_q[31]` to its SRAM's `A_DIN[31]`) | sign-off, run 41 (RTL 4663141, flow 32ad4c1) |
| clock slew | 150 ps (sign-off's limit) | 149.36 ps at `u_jtag_tap.state[3]`, typical corner, without the clock slew stage | sign-off clocks, run 41 (RTL 4663141, flow 32ad4c1) |
| clk_dsp spread and insertion, slow corner | at most 0.40 and 3.0 ns | 0.287 and 1.803 ns (fast: 0.123 and 0.789 ns) | `make check-clock`, run 41 (RTL 4663141, flow 32ad4c1) |
| IR at the virus power | 1.46% | 7.47 mV (0.62%) VDD, 8.13 mV (0.68%) VSS at 204.9 mW | sign-off ir and power, run 41 (RTL 4663141, flow 32ad4c1) |
| IR at 1.25 times the virus power | 22 mV | 9.33 mV VDD, 10.20 mV VSS at 256.2 mW, every layer within its current limit (Metal1 0.84 of 1 mA/um on VSS at worst) | `make ir-check`, run 41 (RTL 4663141, flow 32ad4c1) |
| DRC (main decks), LVS with the spares, antennas, routing | clean | clean (590 rules; 584,947 instances compared) | sign-off, run 41 (RTL 4663141, flow 32ad4c1) |
| crossings | every crossing listed | 13 of 13 items pass | sign-off, run 41 (RTL 4663141, flow 32ad4c1) |
| scan shift, all eight chains | exact | exact on all eight, 12,406 flops, 96 spare flops off the chains | `make scan-shift`, run 41 (RTL 4663141, flow 32ad4c1) |
| four-state reset simulation | no unknown after reset | `RESET X PASS`, 8,215 checks | `make xcheck`, run 41 (RTL 4663141, flow 32ad4c1) |
| repeater chains on the watched control nets | at most 8 in series | 7 | `make repeater-chains CHAIN_DB=build/flow/final.odb`, run 41 (RTL 4663141, flow 32ad4c1); 7 on run 39's placement in run 40 |
| views | read back at every corner | `VIEWS CHECK PASS` | `make views`, `views-check`, run 41 (RTL 4663141, flow 32ad4c1) |
| memory BIST of the routed netlist | every bank, slow and fast | 10 of 10 banks in each of four runs at both corners (40 of 40 bank results a corner, 5,349 and 5,369 s); a stuck-at cell fails its bank alone (run 40) | `make mbist-sim` (scripts of commit 38b49bf), run 41 (RTL 4663141, flow 32ad4c1); `make mbist-sim-fails`, run 40 (flow 1a84e9c) |
| power by unit, virus against workload | every unit at or above | FAIL: 1.46 in total (354.7 against 243.0 mW, an estimate from the RTL bench activity); below in five units: u_radius_error 0.98, g_hist[0] 0.94, g_hist[2] 0.97, u_combiner and u_slicer 0.99 | `make power-units`, run 41 (RTL 4663141, flow 32ad4c1) |
| extra DRC rules, release run | clean, pass | not run | |

## Known weaknesses

- Two mutants survive sign-off's draw (the bars are met), and no test can kill them in the func or mbist mode:
  `make mutant-proofs` proves each mutated module equal to the RTL's at every output in every cycle, by k-induction
  in SymbiYosys with `scan_en` low and a common reset as the only assumptions (run 25). Mutant 93 holds the
  clock-gate enable of tracker b's phase-error register at 1, so the register reloads every cycle the value that it
  holds or takes anyway. With `scan_en` left free, which the modes do not allow, its `cs` differs (run 25). Mutant 97
  holds `bist_hold` at 0 for `judged_a` alone: what `judged_a` loads during a BIST run reaches `previous_a` and the
  branch-a fade test only while `have_previous` is low, and the fade result is replaced before a verdict reads it.
  `make mutant-proofs-fails` shows each proof failing on an observable mutant of the same line.
- The lost reset of `u_acquisition.released` shows only with `test_mode` high: in functional mode the status clock
  gate is open while the synchronized reset is low, so the flop loads its reset-cleared input anyway. The resets run
  therefore pulses `rst_dsp_n` once with `test_mode` high and the stream stopped, which the interface's static
  `test_mode` does not otherwise allow.
- The power-virus run checks its histograms only over window 2 (symbols 2112 to 3135), in its fullest bins until
  they hold every symbol of the window (22, 36 and 32 bins), so the updates of 1,568 of the steady window's 2,592
  symbols are not read back. Window 0 and 1 spread over 177 to 222 bins each, and reading them would hold a bank with
  `A_REN` high inside the steady window and lower that SRAM's power. Its snapshots are counted modulo 16, the slots of
  a tap bank, and its step size and trackers are seen as register settings.
- The pause run times the clear pass coarsely. It compares the swap that waits for a clear pass with eight histogram
  reads in it against the same swap with none, with pause lowered at one fixed phase of clk_reg and the symbols, and
  allows one symbol of difference. A read that costs the pass three cycles instead of one is always caught, one that
  costs two only at some phases.
- The rail case reaches the FIR output's saturation only with taps grown by pulses, not over a channel, and only on
  the Q part of branch a (positive) and of branch b (negative).
- The algorithm itself has narrow limits, measured on the model and listed in `doc/model.rst`: the decision-directed
  phase detector pulls in only about 2 degrees on 1024-QAM, the radius-directed error captures a scale error of about
  1%, and `sym_lock` follows the previous window, so it can stay high for up to 2^k + 64 symbols after the symbols go
  bad. The test cases are chosen inside these limits.
- Synthesis keeps every flop of the RTL (no FSM recoding, `opt -keepdc`), so that sign-off's `rtl` check pairs them.
  It costs 308 flops and 4,246 logic cells against run 11, where flops with equal inputs were merged across the BIST
  collars, lanes, trackers and histograms.
- On main, `bist_hold` and the slot sequencer have copies by region, and `make repeater-chains` holds the watched
  control nets to 8 repeaters in series (at most 7 on run 28's placement, against 13 and 10 in release 1.2). The
  acquisition's own `bist_hold` copy still drives about 440 loads through 11 in series and is left out of that
  limit, since most of its loads are the hold multiplexers of one group of registers. The synchronized clk_dsp reset
  (22 in series) and `scan_en` (18) are not watched.
- Release 1.2 met setup by 6 ps, and only with useful skew: the squared-radius register's clock pins stood behind up
  to four buffers, which raised clk_dsp's spread to 0.523 ns at the slow corner. Main has no skew stage. Its squared
  radius has regrouped partial products and a lighter load on z, the rotators' and the error multiplier's final
  adds are kept prefix trees (`rtl/prefix_adder.sv`) and the error saturations carry selects, and its first routed
  layout (run 36) reads -0.056 ns at sign-off: the squared radius's final add is still a carry chain of the kit's
  single-size gates, which the ECO rounds cannot size.
- Main's synthesized design has 97,957 cells against sign-off's ceiling of 102,000 (1.4 times the planned 68,000),
  so any further widening of the datapath's adders has little room.
- The ECO rounds repair slew and capacitance from the extracted report, by a buffer beside each driver, and SRAM
  outputs within 10% of their limit. Nets near another limit are not buffered ahead. The rounds judge setup on the
  slack below their +0.1 ns margin by raising each clock's setup uncertainty by the margin while they run. On run 36
  they took setup from -0.414 to -0.056 ns, and on run 41 the second round took it from +0.078 to +0.105 ns.
- The scan shift simulation checks connections, order and clocks with no cell delays, so it says nothing of shift
  timing, which sign-off's shift mode covers. Capture is not simulated.
- The own IR check leaves out the cells' own supply pins, the SRAMs' Metal4 stripes and AC currents, and reads the
  kit's via current limits as per cut.
- Sign-off's `rtl` check passes, but 469 of its 38,663 compare points rest on 20,000 random cycles rather than a
  proof (run 20), and it compares only with `scan_en` and `test_mode` low.
- With two whole sign-off runs side by side the machine ran out of memory (run 06). Run one whole sign-off at a time;
  it took 30 minutes on run 20 with the extra DRC rules left out, and the release run 34.
- The timing models that `make views` writes leave the block's 5% OCV out of their setup and hold arcs (0.144 ns of
  setup and 0.139 ns of hold at `smp_a_i[0]`, slow corner, run 23), and give each output one clock-to-output for both
  checks (the earliest `sym_i[0]` is 0.20 ns below the model's at the slow corner). `doc/integration.rst` tells the chip how much to add.
- The views' SPEF files carry each corner's capacitance scale (1.12, 1.00, 0.88) in their `*C_UNIT` line, as sign-off
  scales the kit's nominal extraction (run 23). A reader that takes only `*C_UNIT 1 PF` would time every corner at
  nominal capacitance; only OpenROAD and OpenSTA have read them. Resistance is not scaled, as in sign-off.
- The port-defect tests run in one bench run, `+test=port_reset,bist_reset,snap_bist`, since sign-off takes twelve
  runs at most (`complement` and `cadence` share one run too). `snap_bist` starts BIST during snapshots forced by
  `CONTROL.snap_force`. The case of a verdict's own snapshot with `snap_en` alone, which needs about 1,150 symbols
  before the first verdict and a start aimed at its slot, is not run.
- The A_BIST_EN quiet-cycle check of the bench's SRAM model runs in every bench and gatesim run but not in the scan
  shift simulation, which leaves it off, nor in the memory BIST simulation of the routed netlist, which uses the
  kit's SRAM model.
- In the locked `fade` and `fade_a` cases a restore one symbol late, or none, changes no output symbol, so the bench
  sees those restores only in the final taps. The `restore` run of `make lanes-sim` (step size 10, restore at symbol
  2176) is the one that checks when a restore takes effect, at every `LANES`.
- `two_symbol_delay` in `phase_tracker` infers which decisions are held from the tracker's `stage` register, assumes
  that a decision arrives within C cycles of its symbol's coefficient load (it takes 5), and checks only loads that
  follow the previous one at the full rate, so the first load after the stream starts or after a cadence restart is
  not checked.
- At `LANES` = 3 and 4, `make lanes-sim` runs adaptation, a restore and memory BIST of every bank, but no cadence
  restart, reset in traffic, pause or register traffic, and sign-off's bench builds `LANES` = 2 only. At `LANES` = 4
  the update lane writes the saturated tap sum in the cycle in which it is formed, so the adder and the write to the
  taps share a cycle; no layout at 3 or 4 has been made.
- Sign-off's bench runs take 45 to 54 s in all, over the 40 s after which sign-off notes that gatesim and mutants
  slow down.
- The sliced multipliers repeat the same few lines in the FIR lane and update lane, and the top level writes out both
  branches' instances; neither has been folded into shared code yet.
- Repeated code that `duplicates` lists and that has not been folded yet: the two branches' instances at the top
  level, the sliced multipliers of the FIR and update lanes, the top level's port list in the bench and in the
  four-state, scan-shift, memory BIST and `LANES` testbenches, the TAP and register-port tasks that
  `tests/lanes_tb.sv` repeats from the bench, the module's input list in each formal
  miter (`formal/`), the figures files written by each stage, and the lines that open the spare list in `scripts/write_spares.tcl`,
  `scripts/views_spares.tcl` and `scripts/check_floorplan.tcl`.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: arithmetic, symbol timing, acquisition, memories, clocks and modes, physical plan |
| `doc/interface.rst` | ports, registers, access ordering, resets, JTAG and memory BIST |
| `doc/design_review.rst` | the review table: failing cases, fixes and the runs that cover them |
| `doc/model.rst` | the reference model, the test cases and the algorithm's known limitations |
| `doc/integration.rst` | notes for the chip team |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the machine's tools where they are installed: `signoff` (the project's sign-off; only its
`SIGNOFF PASS` is signed off), Yosys with `read_slang`, SymbiYosys with Yices, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` and the flow platform files in
`$FLOW_HOME/platforms/ihp-sg13g2`. Nothing from the kit is copied into the repository.

The test command is `.ci/run`, which calls `make ci`. It runs, in order:

1. `signoff run signoff/diveq.toml --only lock,design,bench,coverage,mutants` (the bench's twelve runs, coverage and the mutants);
2. the model's self-test, `python3 tests/test_model.py`;
3. the four-state reset simulation in Icarus (`scripts/reset_xcheck.sh`), and the same with the resets never asserted,
   which must fail;
4. the simulation at `LANES` = 2, 3 and 4 with the RTL's assertions on (`make lanes-sim`, about two minutes);
5. the flow through placement (`make place`), which fails on an unconstrained endpoint, a constraint that matches
   nothing, an illegal macro or an unconnected supply pin;
6. `signoff run signoff/diveq.toml --early build/flow/place.odb`;
7. the floorplan and scan target check (`make check-floorplan`) and its failure on a bad input
   (`make check-floorplan-fails`).

`make lanes-sim-fails` shows the assertions of step 4 failing on copies of the RTL with one edit (*Aldebaran-DIVEQ
reference model*, *LANES simulation*).

`make signoff` rebuilds every stage from synthesis to GDS (`make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`,
`route`, `droute`, `eco`, `eco2`, `finish`, each redone only when the content of its inputs changes, the floorplan
only when the synthesized netlist changes; the clock slew stage, `make slew`, is not among them), runs `signoff run
signoff/diveq.toml` whole with `--record`, and then the project's own checks of what sign-off does not measure:
`make check-clock` (insertion and skew of every clock at every corner), `make scan-shift` (a pattern through every
chain of the final netlist in Icarus), `make ir-check` (static IR drop at 1.25 times the virus power and the grid's
current density), `make check-floorplan` (utilization, keep-outs, pin sides, orientation, chains, layers) and `make
xcheck` (the four-state reset simulation). Each own check is seen failing on a bad input, by its `-fails` target or, for the
four-state simulation, by `scripts/reset_xcheck.sh --bad` in CI.
It took about four and a half hours at 8 threads in release 1.2 (run 17: detailed route 72 minutes, the two ECO
rounds and the skew stage 95, sign-off 29); main has no skew stage, and at 8 threads its detailed route took 144
minutes (run 39), the two ECO rounds 105 and 65 (runs 40 and 41), finish 6 and sign-off 68 (run 41).

`make drc-extra` runs sign-off's drc check alone with the kit's extra rules (`signoff/diveq_extra_drc.toml`, which
differs from the sign-off configuration only there), on three cores beside other work: 9,302 s on run 22's GDS.
`make repeater-chains` reports the longest series chain of buffers and inverters behind each driver of a placed
database and holds the watched control nets to 8 in series; `make repeater-chains-fails` shows it failing on an
added chain and on a pattern that matches no net.

`make views` writes the hand-off views of the final database into `build/views` in about eight minutes on two threads:
GDS, abstract LEF, a timing model and SPEF for each corner, the netlist with and without supply pins, and each mode's
SDC, and on main the spare-cell list (`diveq_spares.csv`: names, masters, places and orientations). `VIEWS_DB=...`
names another database. `make views-check` reads the views back as a chip would, compares the model's port arcs with
the block's own timing at every corner and the spare list with the database, and `make views-check-fails` shows it
rejecting bad views. `doc/integration.rst` describes them.

`make power-units` (outside CI, about four minutes) compares the power of the sustained workload and the power virus
by unit and for each SRAM on the finished database at the typical corner, from the RTL bench's activity over each
run's steady window, and fails where the virus draws less; `make power-units-fails` shows it failing on the two runs
swapped and on a run with a unit's activity missing. `POWER_DB`, `POWER_NETLIST`, `POWER_SPEF` and `POWER_SOURCE` name
another database and the checkout of its commit, and `POWER_VIRUS_WINDOW` that checkout's virus window (`72 -1`
before run 24).

`make mutant-proofs` (outside CI, about ten seconds) proves that sign-off's two surviving mutants change no output of
their module, on mutated copies that `formal/mutate.py` makes from `rtl/` at run time, and prints one PASS or FAIL
line for each. `make mutant-proofs-fails` (about a minute and a half) shows each proof failing on an observable
mutant of the same line.

`make equiv-saturation` (outside CI, about a minute) proves the rotator and the radius error equal to their versions
at commit 30a62c7, before their error saturation became a carry select (Yosys equivalence with registers paired by
name, and induction), and prints one line for each module; `make equiv-saturation-fails` shows the proof failing on
a copy with one wrong term in each. It needs the git history.

`make mbist-sim` (outside `make signoff`, about two hours) runs the memory BIST through the TAP on the finished netlist
in Icarus with its SDF at the slow and fast corners (`MBIST_DB` names another database), and `make mbist-sim-fails`
shows it failing on a stuck-at cell. `make layout-png` and `make ir-map` draw the pictures in `runs/`, `make bench`
runs the bench alone and `make cases` regenerates `tests/cases` from the model. `make virus-checks-fails` builds the
bench in Verilator and shows each check of the power-virus run failing on its own bad input. `build/` holds every result and can be
a link to a cache folder.
