#!/usr/bin/env python3
"""Measure the acquisition limits of the reference model on the channel of the test cases."""

import argparse
import math
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel
import diveq_model as model
import make_cases

RELEASE = 1152
SEEDS = (11, 12, 13, 14)


def balanced(symbols, seed, echo=0.002, scale=1.0, phase=0.0, snr=55, offset=0.0, step=(0.0, None)):
    branches = tuple(channel.Branch(make_cases.mild_isi(echo, *shape), 16 * scale, phase, snr)
                     for shape in (make_cases.ISI_A, make_cases.ISI_B))
    return make_cases.Case("limits", "", symbols, seed, branches=branches, offset=offset, step=step)


def run(case):
    trace = []
    diveq, _, outputs, _ = make_cases.run_model(case, trace)
    return diveq, outputs, trace


def error_mean(trace, first, count):
    block = trace[first:first + count]
    return sum(model.slicer_error(t.z, t.d) for t in block) / len(block)


def settles_after(trace, first, level=6.0, block=128):
    """Symbols from first until a block's mean slicer error falls below level."""
    for n in range(first, len(trace) - block, block // 2):
        if error_mean(trace, n, block) < level:
            return n - first
    return None


def first_lock(outputs):
    return next((n for n, (lock, _) in enumerate(outputs) if lock), None)


def verdict_errors(diveq):
    return " ".join("%d%s" % (v.error_mean, "" if v.sum_settled else "u") for _, v, _ in diveq.acquisition.history)


# Measurements, one row per run

def scale_row(job):
    scale, seed = job
    diveq, outputs, trace = run(balanced(4300, seed, scale=scale))
    gain = (sum(t.z[0] * t.d[0] + t.z[1] * t.d[1] for t in trace[3300:])
            / sum(t.d[0] ** 2 + t.d[1] ** 2 for t in trace[3300:]))
    return "%6.3f %5d  %-16s %-6s %.4f" % (scale, seed, verdict_errors(diveq), first_lock(outputs), gain)


def phase_row(job):
    phase, seed = job
    diveq, outputs, trace = run(balanced(6000, seed, phase=phase))
    return "%6.1f %5d  %-16s %-6s %s" % (phase, seed, verdict_errors(diveq), first_lock(outputs),
                                         settles_after(trace, RELEASE))


def step_row(job):
    step, seed = job
    at = 2300
    diveq, outputs, trace = run(balanced(4100, seed, phase=-3, offset=5e-6, step=(step, at)))
    held = all(lock for lock, _ in outputs[2176:])
    return "%6.1f %5d  %-16s %-6s %s" % (step, seed, verdict_errors(diveq), "yes" if held else "no",
                                         settles_after(trace, at, 5.0, 64))


def echo_row(job):
    echo, seed = job
    diveq, outputs, trace = run(balanced(4300, seed, echo=echo, phase=-3, offset=5e-6))
    settled = "".join("ab"[b] if v.settled[b] else "-" for _, v, _ in diveq.acquisition.history for b in range(2))
    return "%6.3f %5d  %-16s %-6s %s" % (echo, seed, verdict_errors(diveq), first_lock(outputs), settled)


def snr_row(job):
    snr, seed = job
    diveq, outputs, trace = run(balanced(3300, seed, echo=0.0, snr=snr))
    on = total = 0
    for t in trace[1088:2112]:
        h = model.sum_bin(t.rho)
        if h < diveq.registers.ring_bins:
            total += 1
            on += h % 2 == 0
    noise = sum((t.z[0] - t.d[0]) ** 2 + (t.z[1] - t.d[1]) ** 2 for t in trace[2176:])
    power = sum(t.d[0] ** 2 + t.d[1] ** 2 for t in trace[2176:])
    return "%6.1f %5d  %-16s %-6s %3d/%-3d %5.1f dB" % (snr, seed, verdict_errors(diveq), first_lock(outputs),
                                                    on, total, 10 * math.log10(power / noise))


def complement_row(job):
    echo, seed = job
    branches = (channel.Branch({0: 1.0, 2: echo}, 16, 0, 55), channel.Branch({0: 1.0, 2: -echo}, 16, 0, 55))
    diveq, outputs, trace = run(make_cases.Case("limits", "", 6000, seed, branches=branches))
    apart = []
    for n in range(RELEASE + 1023, 6000, 1024):
        a, b = trace[n].address
        apart.append("%.0f" % (((a - b + 512) % 1024 - 512) * 360 / 1024))
    return "%6.2f %5d  %-22s %-6s %s" % (echo, seed, verdict_errors(diveq), first_lock(outputs), " ".join(apart))


MEASUREMENTS = {
    "scale": ("scale factor of both branches; verdict error means (u: sum not settled); first lock; gain left "
              "at the end", scale_row, [(s, seed) for s in (0.98, 0.985, 0.99, 0.995, 1.005, 1.01, 1.015, 1.02)
                                        for seed in SEEDS[:2]]),
    "phase": ("static carrier phase in degrees at release; verdict error means; first lock; symbols from release "
              "until a 128-symbol error mean is below 6", phase_row,
              [(p, seed) for p in (1, 2, 3, 5, 10, 20, 30, 40, -2, -5, -20) for seed in SEEDS[:3]]),
    "step": ("phase step in degrees at symbol 2300 after lock; verdict error means; lock held to the end; "
             "symbols until a 64-symbol error mean is below 5", step_row,
             [(s, seed) for s in (1, 2, 2.5, 3, 5, 10, 20) for seed in SEEDS]),
    "echo": ("echo level at one symbol on both sides; verdict error means; first lock; branch settled bits per "
             "verdict", echo_row, [(e, seed) for e in (0.004, 0.006, 0.008, 0.010, 0.012, 0.014) for seed in SEEDS]),
    "snr": ("signal to noise per branch in dB; verdict error means; first lock; even bins over all bins below "
            "ring_bins in window 1; signal to error at z after lock", snr_row,
            [(s, seed) for s in (55, 45, 42, 40, 38, 36, 34) for seed in SEEDS[:2]]),
    "complement": ("echo of the complementary channels; verdict error means; first lock; tracker a minus b in "
                   "degrees at the end of each window after release", complement_row,
                   [(e, seed) for e in (0.25, 0.5) for seed in SEEDS[:2]]),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="measurements (default all): " + " ".join(MEASUREMENTS))
    parser.add_argument("--jobs", type=int, default=4, help="worker processes")
    arguments = parser.parse_args()
    unknown = set(arguments.names) - set(MEASUREMENTS)
    if unknown:
        parser.error("unknown measurement: " + " ".join(sorted(unknown)))
    with Pool(arguments.jobs) as pool:
        for name in arguments.names or MEASUREMENTS:
            title, row, jobs = MEASUREMENTS[name]
            print("%s: %s" % (name, title))
            for line in pool.map(row, jobs):
                print("  " + line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
