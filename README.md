# Aldebaran-DIVEQ

Aldebaran-DIVEQ is the equalizer of a space-diversity microwave modem. It takes two branches of T/2-spaced 10-bit I/Q
samples, equalizes each with a 24-tap complex FIR that adapts blindly by radius-directed error, derotates each branch
with its own decision-directed phase tracker once the radius histograms show settled rings, and sums the branches into
one 1024-QAM symbol stream. It is one flat block, `diveq`, in IHP SG13G2 at 137.5 MHz (clk_dsp), with ten 256x32
SRAMs for tap snapshots and ping-pong radius histograms, a four-phase register port (clk_reg, 50 MHz) and memory BIST
driven from an IEEE 1149.1 TAP (tck, 20 MHz).

![finished layout](runs/r11_layout.png)

*Finished layout of run 11 (commit d8b3519), die 3156 x 1436 um: Metal2 blue, Metal3 green, Metal4 amber, Metal5
red, TopMetal1 grey, SRAM rows along the north and south edges.*

## Status

**RTL freeze.** The RTL is frozen as of commit 7fdb498 (runs 08 and 09), and the outline was fixed from its placed
design in commit 38a5b45. A later RTL change needs a reason from a report, a review or a failing test. At freeze the
placed design of run 09 held 1,755,829 um2 of standard cells and 494,885 um2 of SRAMs (47.9% of the core it was
placed in). At 52% and 2.2:1 that gives a core of 3,115.68 x 1,391.04 um and a die of 3,156.00 x 1,436.40 um
(4,533,278 um2), which `signoff/diveq.toml` now holds as a goal on `die_area_um2`. Run 11 placed the frozen design
in that outline at 51.9%.

The block is **not signed off**. The figures below come from run 11, the whole flow and the whole sign-off run
(`make signoff`) on a clean clone of commit d8b3519, unless a row names another run. Every miss stands in
`signoff/pending` with its figure and cause. The grid, repair and report changes made after that commit (power grid
of run 10, listed below) have been through CI up to placement and through global route in run 12 (no overflow), but
not yet through detailed route or sign-off.

Closed:

- the specification, the interface, the review table (rows R1 to R10 and S1 to S6) and a bit-accurate reference model
  with nine test cases;
- the RTL of every unit of the plan at `LANES` = 2, with clock gating throughout and the ten SRAMs behind BIST collars;
- the self-checking bench: twelve runs, every model case bit for bit (one drives branch a's FIR output past its
  14-bit range), memory BIST through the TAP on every bank with a TAP reset mid-run, an injected fault and a stuck-at
  cell, each reset alone in mid-traffic, pause (with the clear pass timed against histogram reads), register ordering;
- placed timing (run 09), eight scan chains stitched by placement and shifted through in simulation, clock trees
  within their insertion and skew limits at every corner (review row R10), routing with no overflow and no router
  marker, GDS, and a whole sign-off run with the project's own checks beside it.

Open, with their causes in `signoff/pending` and the record of run 11:

- setup after routing: -0.347 ns at the slow corner on 115 endpoints. 51 are clock-gate `GATE` pins, mostly of the
  tap registers, whose enables (`write | ~rst_n`) reach up to seven gate copies from one weak gate with 3.16 ns of
  slew. The other 64 are datapath registers at up to -0.287 ns: the rotator's lane sum, the radius error, the tap
  update and the histograms' squared radius;
- hold after routing: -0.079 ns at the slow corner on one SRAM BIST data pin;
- electrical: the same 96 `GATE` pins over the slew limit, and four SRAM `A_DOUT` pins over 64 fF;
- one VDD-to-VSS short on Metal5, where a strap of the old grid crosses a via stack of the other rail (routing and
  LVS);
- static IR drop: 31.5 mV (2.62%) at the virus power against 17.6 mV (1.46%); the grid of run 10 gives 10.8 mV at
  1.25 times the virus power on run 06's layout, against 42.5 mV for the old grid, and has not been routed yet;
- one antenna net (ratio 209 against 200);
- DRC: on run 11's layout, sign-off's KLayout decks front, back, wells and extra 1, 2, 3 and 5 found nothing, but
  extra 0 and 4 (flat, one thread each) were still running after two hours and the run was stopped, so DRC has no
  verdict and sign-off none either;
- the comparison of the final netlist with the RTL (sign-off's `rtl` check) leaves 2,231 of 11,904 registers and 90
  SRAM BIST inputs unproved, because synthesis merges flops that always hold the same value (accumulator sign bits,
  duplicate stage valids) and the proof does not pair them; equiv and gatesim pass on both netlists.

| target | limit | result | from |
|---|---|---|---|
| cycles per symbol | at most 12 | 12 | bench `+test=workload` |
| latency | at most C + 12 = 24 cycles | 22 | bench `+test=workload` |
| model match | every symbol, tap and status word | all nine cases, bench and gatesim on both netlists | run 11 |
| size | 34,000 planned, 102,000 logic cells ceiling | 92,199 logic cells, 11,790 flops | runs 08 and 11 |
| placed WNS, slow corner, OCV, 3% uncertainty | no worse than -0.36 ns | +0.004 ns (run 11), -0.004 ns (run 09) | runs 09 and 11 |
| utilization, cells and SRAMs over core | 52% | 51.9% after placement | run 11 |
| outline | 2.2:1, long side east-west | die 3156.00 x 1436.40 um (2.197:1) | run 11 |
| setup after routing, every mode, slow corner | no violation | -0.347 ns, TNS -13.78 ns (func and mbist); shift met | sign-off, run 11 |
| hold after routing, every mode and corner | no violation | -0.079 ns at the slow corner, one endpoint | sign-off, run 11 |
| clock insertion and skew, every corner | 3.0 ns and 0.6 ns | clk_dsp 1.801 ns and 0.222 ns at the slow corner | `make check-clock`, run 11 |
| scan shift, all eight chains | length and pattern exact at every `scan_out` | exact on all eight (1,931 flops on each clk_dsp chain, 77 on clk_reg, 127 on tck) | `make scan-shift`, run 11 |
| static IR drop at the virus power | 1.46% (17.6 mV) | 2.62% (31.5 mV) | sign-off, run 11 |
| static IR drop at 1.25 times the virus power | 22 mV | 39.3 mV on VDD, 38.8 mV on VSS; the grid of run 10 gives 10.8 mV on run 06's layout | `make ir-check`, run 11 |
| DRC and LVS | clean | DRC: seven decks clean, two unfinished after two hours; LVS fails on the VDD-to-VSS short alone | sign-off, run 11 |
| line and branch coverage | at least 90% | 99.4% and 98.7% (99.4% and 98.6% in run 11) | sign-off coverage, commit 23cdc6c |
| mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 (29 of 30 in run 11, before the resets run caught the lost reset of `u_acquisition.released`) | sign-off mutants, commit 23cdc6c |
| virus power, typical corner | | 189.6 mW, of which the SRAMs take 22.3 mW | sign-off, run 11 |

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
- Placed setup is met only after repair, which stops at zero slack, so the clock tree and routing start with no
  margin on the lane sum of branch a (-0.742 ns before repair in run 09).
- The scan shift simulation checks connections, order and clocks with no cell delays, so it says nothing of shift
  timing, which sign-off's shift mode covers. Capture is not simulated.
- The own IR check leaves out the cells' own supply pins, the SRAMs' Metal4 stripes and AC currents, and reads the
  kit's via current limits as per cut.
- Sign-off's DRC takes over two hours on this layout (two decks run flat on one thread each), and with two whole
  sign-off runs side by side the machine ran out of memory (run 06). Run one whole sign-off at a time, and start it
  early in a session.
- The timing models that `make views` writes leave the block's 5% OCV out of their setup and hold arcs (0.136 ns of
  setup and 0.131 ns of hold at `smp_a_i[0]`, slow corner, run 11's layout), and give each output one clock-to-output
  for both checks. `doc/integration.rst` tells the chip how much to add.
- The sliced multipliers repeat the same few lines in the FIR lane and update lane, and the top level writes out both
  branches' instances; neither has been folded into shared code yet.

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
`route`, `droute`, `finish`, each redone only when the content of its inputs changes), runs `signoff run
signoff/diveq.toml` whole with `--record`, and then the project's own checks of what sign-off does not measure:
`make check-clock` (insertion and skew of every clock at every corner), `make scan-shift` (a pattern through every
chain of the final netlist in Icarus), `make ir-check` (static IR drop at 1.25 times the virus power and the grid's
current density), `make check-floorplan` (utilization, keep-outs, pin sides, orientation, chains, layers) and `make
xcheck` (the four-state reset simulation). Each own check is seen failing on a bad input, by its `-fails` target or, for the
four-state simulation, by `scripts/reset_xcheck.sh --bad` in CI.
It takes about three hours at 8 threads.

`make views` writes the hand-off views of the final database into `build/views` in about eight minutes on two threads:
GDS, abstract LEF, a timing model and SPEF for each corner, the netlist with and without supply pins, and each mode's
SDC. `VIEWS_DB=...` names another database. `make views-check` reads the views back as a chip would and compares the
model's port arcs with the block's own timing at every corner, and `make views-check-fails` shows it rejecting bad
views. `doc/integration.rst` describes them.

`make mbist-sim` (outside `make signoff`, about an hour) runs the memory BIST through the TAP on the finished netlist
in Icarus with its SDF at the slow and fast corners (`MBIST_DB` names another database), and `make mbist-sim-fails`
shows it failing on a stuck-at cell. `make layout-png` and `make ir-map` draw the pictures in `runs/`, `make bench`
runs the bench alone and `make cases` regenerates `tests/cases` from the model. `build/` holds every result and can be
a link to a cache folder.
