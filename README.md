# Aldebaran-DIVEQ

Aldebaran-DIVEQ is the equalizer of a space-diversity microwave modem. It takes two branches of T/2-spaced 10-bit I/Q
samples, equalizes each with a 24-tap complex FIR that adapts blindly by radius-directed error, derotates each branch
with its own decision-directed phase tracker once the radius histograms show settled rings, and sums the branches into
one 1024-QAM symbol stream. It is one flat block, `diveq`, in IHP SG13G2 at 137.5 MHz (clk_dsp), with ten 256x32
SRAMs for tap snapshots and ping-pong radius histograms, a four-phase register port (clk_reg, 50 MHz) and memory BIST
driven from an IEEE 1149.1 TAP (tck, 20 MHz).

![finished layout](runs/r14_layout.png)

*Finished layout of run 14 (commit 249e05f), die 3156 x 1436 um: Metal2 blue, Metal3 green, Metal4 amber, Metal5
red, TopMetal1 grey, SRAM rows along the north and south edges.*

## Status

**RTL freeze.** The RTL is frozen as of commit 7fdb498 (runs 08 and 09), and the outline was fixed from its placed
design in commit 38a5b45: core 3,115.68 x 1,391.04 um, die 3,156.00 x 1,436.40 um (4,533,278 um2), which the locked
limits hold as a goal on `die_area_um2`. A later RTL change needs a reason from a report, a review or a failing test.

The block is **not signed off**. The figures below come from run 14: the flow of commit 249e05f from synthesis to GDS
and the whole sign-off run at commit 04c42f8 (whose flow files are 249e05f's), with the project's own checks on the
same database, unless a row names another run; the views (run 15) and the gate-level memory BIST (run 16) ran at commit 3946858 on
run 14's database. Sign-off's verdict is `SIGNOFF OPEN`: 28 checks passed, and setup at
the slow corner is the one open item, listed in `signoff/pending` with its figure and cause.

Closed:

- the specification, the interface, the review table (rows R1 to R10 and S1 to S6) and a bit-accurate reference model
  with nine test cases;
- the RTL of every unit of the plan at `LANES` = 2, with clock gating throughout and the ten SRAMs behind BIST collars;
- the self-checking bench: twelve runs, every model case bit for bit, memory BIST through the TAP on every bank with a
  TAP reset mid-run, an injected fault and a stuck-at cell, each reset alone in mid-traffic, pause and register
  ordering, and the power virus checked for its three conditions over its steady window (`doc/model.rst`, *Power
  virus*, with their limits);
- in run 14's sign-off: hold at every mode and corner, slew, capacitance and fanout, antennas, routing, DRC (the main
  decks) and LVS, the grid, IR drop, the comparison with the RTL (`rtl`) and with the synthesized netlist (`equiv`),
  crossings, gate-level simulation of every bench run, coverage and mutants;
- the project's own checks on the same database: clock insertion and skew, scan shift through all eight chains, IR
  drop at 1.25 times the virus power with the grid's current density, floorplan and scan targets, and the four-state
  reset simulation.
- the hand-off views of run 14's database (GDS, abstract, a timing model and SPEF for each corner, netlists, each
  mode's SDC), read back as a chip reads them (run 15), and the IR maps of both rails with the drop at the FIR lanes
  against the band around them (`doc/plan.rst`, *Power grid and IR budget*).
- the memory BIST through the TAP on run 14's routed netlist in Icarus with its SDF at the slow and fast corners: all
  ten banks pass four runs that cover every data pattern and address order (run 16);

Open:

- setup at the slow corner in func and mbist: -0.350 ns, TNS -33.97 ns on 313 endpoints. 283 are tap registers of
  branch a behind the update lane's coefficient adder (17 gates, then buffers to the tap register), the rest rotator and
  squared-radius registers. Repair at placement and after the tree with 0.3 ns of margin and two kinds of ECO repair on
  the routed database (run 14's record) did not reach it. The next step is a register stage in the adaptation path,
  which the latency budget allows (22 of 24 cycles);
- the kit's extra DRC rules are left out of every run (`[decks] extra_rules = false` in `signoff/diveq.toml`): at
  about 100,000 cells two of their decks ran flat on one thread for over two hours in run 11 without finishing, and the
  kit's practice leaves them out above 10,000 cells. A run of them alone on run 14's GDS found nothing in decks 1, 2,
  3 and 5, and decks 0 and 4 were stopped unfinished after 76 minutes;
- the power virus is not the worst case everywhere. On run 14's database it draws 1.52 times the sustained workload's
  power (an estimate from the RTL's register activity, `make power-units`), more in every large unit and in seven of
  the ten SRAMs, but less in fourteen small units (trackers, radius error, combiner, slicer, sample input, histogram
  logic, the second histogram collar of each pair, and two ring monitors by less than 1%) and in the three SRAMs
  `u_hist_a1`, `b1` and `s1` (0.70 times), 2.2 mW in all (`runs/r18_power_units.rst`);
- no release has been made, since sign-off has not passed.

Not run: the DRC density rules, a release run of sign-off, and a top-level IR drop with the chip's own grid.

| target | limit | result | from |
|---|---|---|---|
| cycles per symbol | at most 12 | 12 | bench `+test=workload`, run 14 |
| latency | at most C + 12 = 24 cycles | 22 | bench `+test=workload`, run 14 |
| model match | every symbol, tap and status word | all nine cases, on the RTL and on both netlists | sign-off bench and gatesim, run 14 |
| size | 34,000 planned, 102,000 logic cells ceiling | 96,445 logic cells, 12,098 flops | run 14 |
| placed WNS, slow corner, OCV, 3% uncertainty | no worse than -0.36 ns | +0.032 ns | run 14 |
| utilization, cells and SRAMs over core | 52% | 53.6% after placement, 61.1% finished with the tree and repairs | run 14 |
| outline | 2.2:1, long side east-west | die 3156.00 x 1436.40 um (2.197:1) | run 14 |
| setup after routing, every mode and corner | no violation | -0.350 ns, TNS -33.97 ns (func and mbist, slow); shift and the typical and fast corners met | sign-off, run 14 |
| hold after routing, every mode and corner | no violation | met; +0.031 ns worst, fast corner | sign-off, run 14 |
| clock insertion and skew, every corner | 3.0 ns and 0.6 ns | clk_dsp 1.904 ns and 0.318 ns at the slow corner | `make check-clock`, run 14 |
| scan shift, all eight chains | length and pattern exact at every `scan_out` | exact on all eight (1,984 or 1,985 flops on each clk_dsp chain, 77 on clk_reg, 115 on tck) | `make scan-shift`, run 14 |
| static IR drop at the virus power | 1.46% (17.6 mV) | 0.66% (7.89 mV) at 198.1 mW | sign-off, run 14 |
| static IR drop at 1.25 times the virus power | 22 mV | 8.87 mV on VDD, 9.87 mV on VSS, every layer within its current limit | `make ir-check`, run 14 |
| DRC and LVS | clean | clean (main decks); of the extra rules, decks 1, 2, 3 and 5 clean, 0 and 4 stopped unfinished after 76 minutes | sign-off, run 14; extra rules in a run of their own on run 14's GDS |
| line and branch coverage | at least 90% | 99.4% and 98.7% | sign-off coverage, run 14 |
| mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 (survivors 93 and 97) | sign-off mutants, run 14 |
| virus power, typical corner | | 198.1 mW, of which the SRAMs take 22.3 mW | sign-off, run 14 |

## Known weaknesses

- Two mutants survive sign-off's draw (the bars are met). A term stuck at 1 in the clock-gate enable of tracker b's
  error stage, proved earlier to change no output outside scan shift with SymbiYosys. The BIST hold stuck at 0 in the
  branch-a verdict of the acquisition (`judged_a` in `rtl/acquisition.sv`): the value held through a run reaches only
  `previous_a` at the first swap after it, which is not used while `have_previous` is low, and the second swap reloads
  it, so no port shows it. This rests on reading the RTL; no proof was run.
- The lost reset of `u_acquisition.released` shows only with `test_mode` high: in functional mode the status clock
  gate is open while the synchronized reset is low, so the flop loads its reset-cleared input anyway. The resets run
  therefore pulses `rst_dsp_n` once with `test_mode` high and the stream stopped, which the interface's static
  `test_mode` does not otherwise allow.
- The power-virus run checks its histograms only over window 0 (symbols 64 to 1087) and in the 48 fullest bins of
  each, since no other window closes in the case and reading every bin would double the run. Its snapshots are
  counted modulo 16, the slots of a tap bank, and its step size and trackers are seen as register settings.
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
- Placement repair builds chains of buf_1 repeaters on the high-fanout control nets (the lanes' slot counters,
  `bist_hold`), up to eight in series on one path in run 14, and timing repair leaves them as they are, since
  rebuffering is left out of its moves.
- The ECO stage routes the whole design again (about 40 minutes), however few nets changed, and its resizer has no
  parasitics for the nets it changes (EST-0027), so its setup repair stops early.
- The flow's own figures after detailed route (`droute_figures.txt`) read the kit's nominal extraction, which is
  0.35 ns more optimistic than sign-off at the slow corner; the ECO stage's figures use sign-off's scaling.
- The grid's TopVia1 overlaps and off-grid feeders are repaired in the finish stage rather than where the grid is
  built, so the databases before finish still hold them.
- The scan shift simulation checks connections, order and clocks with no cell delays, so it says nothing of shift
  timing, which sign-off's shift mode covers. Capture is not simulated.
- The own IR check leaves out the cells' own supply pins, the SRAMs' Metal4 stripes and AC currents, and reads the
  kit's via current limits as per cut.
- With two whole sign-off runs side by side the machine ran out of memory (run 06). Run one whole sign-off at a time;
  it took 31 minutes on run 14 with the extra DRC rules left out.
- The timing models that `make views` writes leave the block's 5% OCV out of their setup and hold arcs (0.134 ns of
  setup and 0.129 ns of hold at `smp_a_i[0]`, slow corner, run 14's layout), and give each output one clock-to-output
  for both checks. `doc/integration.rst` tells the chip how much to add.
- The views' SPEF and timing models come from the kit's nominal extraction at every corner, while sign-off times the
  slow corner with 12% more capacitance and the fast corner with 12% less.
- The sliced multipliers repeat the same few lines in the FIR lane and update lane, and the top level writes out both
  branches' instances; neither has been folded into shared code yet.
- Repeated code that `duplicates` lists and that has not been folded yet: the top level's port list in the bench, the
  four-state, scan-shift and memory BIST testbenches; the antenna rounds and router counts of `flow/droute.tcl` and
  `flow/eco.tcl`; the TopVia1 array of `flow/pdn.tcl` and `flow/grid_repair.tcl`; the figures files written by each
  stage.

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
`SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` and the flow platform files in
`$FLOW_HOME/platforms/ihp-sg13g2`. Nothing from the kit is copied into the repository.

The test command is `.ci/run`, which calls `make ci`. It runs, in order:

1. `signoff run signoff/diveq.toml --only lock,design,bench,coverage,mutants` (the bench's twelve runs, coverage and the mutants);
2. the model's self-test, `python3 tests/test_model.py`;
3. the four-state reset simulation in Icarus (`scripts/reset_xcheck.sh`), and the same with the resets never asserted,
   which must fail;
4. the flow through placement (`make place`), which fails on an unconstrained endpoint, a constraint that matches
   nothing, an illegal macro or an unconnected supply pin;
5. `signoff run signoff/diveq.toml --early build/flow/place.odb`;
6. the floorplan and scan target check (`make check-floorplan`) and its failure on a bad input
   (`make check-floorplan-fails`).

`make signoff` rebuilds every stage from synthesis to GDS (`make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`,
`route`, `droute`, `eco`, `finish`, each redone only when the content of its inputs changes), runs `signoff run
signoff/diveq.toml` whole with `--record`, and then the project's own checks of what sign-off does not measure:
`make check-clock` (insertion and skew of every clock at every corner), `make scan-shift` (a pattern through every
chain of the final netlist in Icarus), `make ir-check` (static IR drop at 1.25 times the virus power and the grid's
current density), `make check-floorplan` (utilization, keep-outs, pin sides, orientation, chains, layers) and `make
xcheck` (the four-state reset simulation). Each own check is seen failing on a bad input, by its `-fails` target or, for the
four-state simulation, by `scripts/reset_xcheck.sh --bad` in CI.
It takes about three and a half hours at 8 threads (run 14: detailed route 67 minutes, ECO 42, sign-off 31).

`make views` writes the hand-off views of the final database into `build/views` in about eight minutes on two threads:
GDS, abstract LEF, a timing model and SPEF for each corner, the netlist with and without supply pins, and each mode's
SDC. `VIEWS_DB=...` names another database. `make views-check` reads the views back as a chip would and compares the
model's port arcs with the block's own timing at every corner, and `make views-check-fails` shows it rejecting bad
views. `doc/integration.rst` describes them.

`make power-units` (outside CI, about four minutes) compares the power of the sustained workload and the power virus
by unit and for each SRAM on the finished database at the typical corner, from the RTL bench's activity over each
run's steady window, and fails where the virus draws less; `make power-units-fails` shows it failing on the two runs
swapped and on a run with a unit's activity missing. `POWER_DB`, `POWER_NETLIST`, `POWER_SPEF` and `POWER_SOURCE` name
another database and the checkout of its commit.

`make mbist-sim` (outside `make signoff`, about an hour) runs the memory BIST through the TAP on the finished netlist
in Icarus with its SDF at the slow and fast corners (`MBIST_DB` names another database), and `make mbist-sim-fails`
shows it failing on a stuck-at cell. `make layout-png` and `make ir-map` draw the pictures in `runs/`, `make bench`
runs the bench alone and `make cases` regenerates `tests/cases` from the model. `make virus-checks-fails` builds the
bench in Verilator and shows each check of the power-virus run failing on its own bad input. `build/` holds every result and can be
a link to a cache folder.
