# Aldebaran-DIVEQ

Aldebaran-DIVEQ is the equalizer of a space-diversity microwave modem. It takes two branches of T/2-spaced 10-bit I/Q
samples, equalizes each with a 24-tap complex FIR that adapts blindly by radius-directed error, derotates each branch
with its own decision-directed phase tracker once the radius histograms show settled rings, and sums the branches into
one 1024-QAM symbol stream. It is one flat block, `diveq`, in IHP SG13G2 at 137.5 MHz (clk_dsp), with ten 256x32
SRAMs for tap snapshots and ping-pong radius histograms, a four-phase register port (clk_reg, 50 MHz) and memory BIST
driven from an IEEE 1149.1 TAP (tck, 20 MHz).

![placed design](runs/r04_long_net_repeaters.png)

*Placement of run 04 (commit c735b64): standard-cell density in green, SRAMs in grey, die 3266 x 1486 um.*

## Status

The size, placed timing, coverage and mutant figures below come from commit 249c697 (runs 08 and 09 in `runs/`) and
from `signoff run --only lock,design,bench,coverage,mutants` on the RTL of that commit; the others name their run. The block is **not signed off**: the clock tree,
routing, GDS and the whole sign-off run have not been run yet.

Closed:

- the specification, the interface, the review table (rows R1 to R10 and S1 to S6) and a bit-accurate reference model
  with nine test cases;
- the RTL of every unit of the plan at `LANES` = 2, with clock gating throughout and the ten SRAMs behind BIST collars;
- the self-checking bench: twelve runs, every model case bit for bit (one drives branch a's FIR output past its
  14-bit range), memory BIST through the TAP on every bank with a TAP reset mid-run, an injected fault and a stuck-at
  cell, each reset alone in mid-traffic, pause (with the clear pass timed against histogram reads), register ordering;
- constraints for the func, shift and mbist modes, and the flow through placement with its own checks.

Open:

- the design is 92,199 logic cells against the planned 34,000 (runs 01, 03 and 08), so the planned size needs
  correcting;
- the outline was fixed from run 06's placement, and the design has since lost 10% of its cell area (run 08), so the
  placed utilization is 47.9% against 52% (run 09);
- clock tree (review row R10), routing, GDS, power-virus IR drop and the whole sign-off run. The scripts for the
  stages after placement (`make cts route droute finish`, `make check-clock`) exist and were tried once on run 02's
  placement of the older RTL, so their figures are estimates for the current design.

| target | limit | result | from |
|---|---|---|---|
| cycles per symbol | at most 12 | 12 | bench `+test=workload` |
| latency | at most C + 12 = 24 cycles | 22 | bench `+test=workload` |
| model match | every symbol, tap and status word | all nine cases | bench |
| size | 34,000 planned, 102,000 logic cells ceiling | 92,199 logic cells, 11,790 flops | run 08 |
| placed WNS, slow corner, OCV, 3% uncertainty | no worse than -0.36 ns | -0.004 ns (TNS -0.004 ns) | run 09 |
| utilization, cells and SRAMs over core | 52% | 47.9% after placement | run 09 |
| outline | 2.2:1, long side east-west | die 3266.40 x 1485.54 um (2.199:1) | run 04 |
| line and branch coverage | at least 90% | 99.3% and 98.3% | sign-off coverage, commit 249c697 |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20 | sign-off mutants, commit 249c697 |
| clock insertion and skew | 3.0 ns and 0.6 ns | 2.766 ns and 0.403 ns at the slow corner, trial on run 02's placement (estimate) | `make check-clock`, commit fd0f646 |
| scan shift, all eight chains | length and pattern exact at every `scan_out` | exact on all eight (1,927 to 1,928 flops on clk_dsp, 77 on clk_reg, 127 on tck), placed and clock-tree netlists; finished netlist not yet run | `make scan-shift`, full-flow run of commit c4ed2e3 |
| static IR drop at 1.25 x virus power | 22 mV | not yet measured | `make ir-check` |
| setup and hold after routing, every mode and corner | no violation | not yet run | |
| DRC and LVS | clean | not yet run | |

The outline follows the synthesized cell area until RTL freeze, when it is fixed from the placed design.

## Known weaknesses

- Four mutants survive sign-off's draw on commit 249c697 (the bars are met): the acquisition's tracker release flag
  without its reset, a term stuck at 1 in the clock-gate enable of tracker b's error stage, a stuck acknowledge in the
  branch-a histogram's register read, and the BIST hold stuck at 0 in the branch-a verdict of the acquisition. The
  draw moved when the rotator changed, and these four have not been analysed or answered with a test yet. The earlier
  draw's survivors were a rotator saturation bit, a tracker gate enable proved equivalent outside scan shift with
  SymbiYosys, a histogram acknowledge that turns one read into three, and a BIST hold term of the branch-a window sum.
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
- CI took 26 minutes on a clean clone of commit c735b64 with an empty HOME, against an aim of 20: the flow through
  placement took 19 minutes and sign-off's function checks (with the mutants) 5.4.
- The sliced multipliers repeat the same few lines in the FIR lane and update lane, and the top level writes out both
  branches' instances; neither has been folded into shared code yet.
- Placed setup is met only after repair: before it the lane sum of branch a, from the FIR lanes into the rotator's
  operand register, is at -0.742 ns (run 09), and repair stops at zero slack, so the clock tree and routing start
  with no margin on those paths.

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

Other targets: `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `route`, `droute`, `finish` (each redone only
when the content of its inputs changes), `make check-clock` (insertion and skew at every corner), `make ir-check`
(static IR drop at 1.25 times the virus power and the grid's current density, after `make signoff`) with `make ir-map`
and `make ir-check-fails`, `make scan-shift` with `make scan-shift-fails` (scan shift through every chain in Icarus, on
`build/flow/final.v` unless `SCAN_NETLIST` and `SCAN_CHAINS` name another netlist and chain list, such as
`build/flow/place.v`), `make bench`, `make cases` (regenerates `tests/cases` from the model) and `make xcheck`.
`build/` holds every result and can be a link to a cache folder.
