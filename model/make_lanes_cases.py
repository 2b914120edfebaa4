#!/usr/bin/env python3
"""Write the cases of the LANES simulation (tests/lanes_tb.sv) for one LANES from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import diveq_model as model
import make_cases

COMMAND = "python3 model/make_lanes_cases.py --lanes %d --out %s"
CONTROL, LOOP = make_cases.CONTROL, make_cases.LOOP

# adapt_en alone at the largest step, so that every update changes the next symbols
ADAPT = make_cases.Case("adapt", "random full-scale samples from symbol 0, adapt_en alone, mu_shift 8",
                        symbols=400, seed=4004, registers={CONTROL: 0x0000_0001, LOOP: 0x0004_0A08})

# Branch b falls by 3 dB after the snapshot of symbol 1152, and fade_shift 0 takes any fall for a fade, so the verdict
# at 2176 restores it. With mu_shift 10 the taps wander far enough from the snapshot in between that the restore changes
# the symbol that it first reaches, which a restore at the default step does not.
RESTORE = make_cases.Case("restore", "branch b 3 dB down from symbol 1300, fade_shift 0, mu_shift 10, restored at 2176",
                          symbols=2300, seed=1008,
                          branches=next(case for case in make_cases.CASES if case.name == "fade_a").branches,
                          offset=5e-6, fade=(3.0, 1300, 64),
                          registers={LOOP: 0x0004_0A0A, make_cases.LOCK: 0x0000_000C})


def full_scale_samples(case):
    rng = random.Random(case.seed)
    return [tuple((rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(2))
            for _ in range(2 * case.symbols)]


class LateRestore(model.Diveq):
    """The model with every restore one symbol late, which the restore case must tell apart."""

    def __init__(self, lanes, registers):
        super().__init__(lanes, registers)
        self.late_slot = [None, None]

    def tap_stage(self, n):
        for b in range(2):
            update = self.pending_updates[b].pop(n, None)
            slot = self.late_slot[b]
            self.late_slot[b] = self.restore_next[b]
            if slot is not None:
                self.taps[b].load(self.tap_banks[b].slots[slot])
            elif update is not None:
                self.taps[b].add(*update)


def registers_of(case):
    registers = model.RegisterBank()
    for address, data in case.registers.items():
        registers.write(address, data)
    return registers


def run(case, lanes, samples, kind=model.Diveq, update_delay=None, trace=None):
    diveq = kind(lanes, registers_of(case))
    if update_delay is not None:
        diveq.update_delay = update_delay
    return diveq, diveq.run(samples, trace)


def first_difference(outputs, others):
    return next((n for n, (ours, theirs) in enumerate(zip(outputs, others)) if ours != theirs), None)


def write_file(path, header, comments, words):
    with open(path, "w") as handle:
        handle.write(header + "\n")
        for line in comments:
            handle.write("// %s\n" % line)
        for word in words:
            handle.write(word + "\n")


def write_case(case, lanes, directory, header, diveq, samples, outputs):
    hex_word = make_cases.hex_word
    os.makedirs(directory, exist_ok=True)
    status = diveq.status_words()
    write_file(os.path.join(directory, "meta.mem"), header,
               ["case %s at LANES = %d: %s" % (case.name, lanes, case.purpose),
                "samples, symbols, config writes, LANES"],
               [hex_word(len(samples), 32), hex_word(len(outputs), 32), hex_word(len(case.registers), 32),
                hex_word(lanes, 32)])
    write_file(os.path.join(directory, "config.mem"), header,
               ["{addr[11:0], data[31:0]}, written before the first sample"],
               [hex_word(address << 32 | data, 44) for address, data in sorted(case.registers.items())])
    write_file(os.path.join(directory, "samples.mem"), header, ["{a_i, a_q, b_i, b_q}, 10 bits each, one per sample"],
               [hex_word(((a[0] & 0x3FF) << 30) | ((a[1] & 0x3FF) << 20) | ((b[0] & 0x3FF) << 10) | (b[1] & 0x3FF), 40)
                for a, b in samples])
    write_file(os.path.join(directory, "expected.mem"), header, ["{lock, z_i[11:0], z_q[11:0]}, one per symbol"],
               [hex_word((lock << 24) | ((z[0] & 0xFFF) << 12) | (z[1] & 0xFFF), 25) for lock, z in outputs])
    write_file(os.path.join(directory, "taps.mem"), header,
               ["{c_q, c_i} of W(%d), branch a taps 0 to 23, then branch b" % len(outputs)],
               [hex_word(((c_q & 0xFFFF) << 16) | (c_i & 0xFFFF), 32) for branch in diveq.final_taps()
                for c_i, c_q in branch])
    write_file(os.path.join(directory, "status.mem"), header,
               ["STATUS & 0x%04X, GAIN, SLOT_VALID, WINDOWS in force for the last symbol" % make_cases.STATUS_MASK],
               [hex_word(status["STATUS"] & make_cases.STATUS_MASK, 32), hex_word(status["GAIN"], 32),
                hex_word(status["SLOT_VALID"], 32), hex_word(status["WINDOWS"], 32)])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, required=True, choices=(2, 3, 4))
    parser.add_argument("--out", required=True, help="directory that receives one folder per case")
    arguments = parser.parse_args()
    lanes = arguments.lanes
    header = "// generated by '%s' from model/diveq_model.py and model/channel.py, do not edit" % (
        COMMAND % (lanes, arguments.out))
    problems = []

    # Updates: the same samples with every update one symbol later must give other symbols
    samples = full_scale_samples(ADAPT)
    diveq, outputs = run(ADAPT, lanes, samples)
    _, late = run(ADAPT, lanes, samples, update_delay=diveq.update_delay + 1)
    late_from = first_difference(outputs, late)
    print("adapt: %d symbols at LANES %d, D_u %d; with D_u %d the symbols differ from symbol %s" % (
        len(outputs), lanes, diveq.update_delay, diveq.update_delay + 1, late_from))
    if late_from is None:
        problems.append("adapt: a late update changes no symbol")
    write_case(ADAPT, lanes, os.path.join(arguments.out, "adapt"), header, diveq, samples, outputs)

    # Restore: one of branch b, and a restore one symbol late must change the symbol that it first reaches
    samples, clipped = RESTORE.samples()
    diveq, outputs = run(RESTORE, lanes, samples)
    for line in make_cases.describe(RESTORE, diveq, outputs, clipped):
        print("restore: " + line)
    if [(branch, slot) for _, branch, slot in diveq.restores] != [("b", 0)]:
        problems.append("restore: not one restore of branch b from slot 0")
    _, late = run(RESTORE, lanes, samples, kind=LateRestore)
    late_from = first_difference(outputs, late)
    restored = [n for n, _, _ in diveq.restores]
    print("restore: with every restore one symbol late the symbols differ from symbol %s" % late_from)
    if not restored or late_from != restored[0]:
        problems.append("restore: a late restore does not change the restored symbol %s" % restored[:1])
    write_case(RESTORE, lanes, os.path.join(arguments.out, "restore"), header, diveq, samples, outputs)

    for problem in problems:
        print("FAIL: " + problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
