"""Bit-accurate symbol-level reference model of diveq."""

import bisect
import math

TAPS = 24
CENTRE_TAP = 11
UNIT_TAP = 16384 << 8
FIRST_WINDOW_START = 64
VERDICT_DELAY = 64
SLOTS = 16
BRANCHES = ("a", "b")


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def update_delay(lanes):
    return 3 if lanes == 2 else 4


# Register bank

class RegisterBank:
    CONTROL = 0x001
    LOOP = 0x002
    WINDOW = 0x003
    LOCK = 0x004
    RESET = {CONTROL: 0x0000_0031, LOOP: 0x0004_0A10, WINDOW: 0x00C0_100A, LOCK: 0x0000_020C}
    WIDTH = {CONTROL: 0x3F, LOOP: 0x000F_0F1F, WINDOW: 0x00FF_FF1F, LOCK: 0x0000_0FFF}

    def __init__(self):
        self.words = dict(self.RESET)

    def write(self, address, data):
        if address not in self.words:
            return
        data &= self.WIDTH[address]
        # k takes bits [4:0], because 16 does not fit in four bits
        if address == self.WINDOW:
            k = min(16, max(10, data & 0x1F))
            data = (data & ~0x1F) | k
        self.words[address] = data

    def field(self, address, low, width):
        return (self.words[address] >> low) & ((1 << width) - 1)

    @property
    def adapt_en(self):
        return self.field(self.CONTROL, 0, 1)

    @property
    def track_force(self):
        return self.field(self.CONTROL, 1, 1)

    @property
    def snap_force(self):
        return self.field(self.CONTROL, 2, 1)

    @property
    def pause(self):
        return self.field(self.CONTROL, 3, 1)

    @property
    def snap_en(self):
        return self.field(self.CONTROL, 4, 1)

    @property
    def restore_en(self):
        return self.field(self.CONTROL, 5, 1)

    @property
    def mu(self):
        return max(8, self.field(self.LOOP, 0, 5))

    @property
    def kp(self):
        return self.field(self.LOOP, 8, 4)

    @property
    def ki(self):
        return self.field(self.LOOP, 16, 4)

    @property
    def k(self):
        return self.field(self.WINDOW, 0, 5)

    @property
    def ring_bins(self):
        return self.field(self.WINDOW, 8, 8) or 256

    @property
    def ring_thr(self):
        return self.field(self.WINDOW, 16, 8)

    @property
    def err_thr(self):
        return self.field(self.LOCK, 0, 8)

    @property
    def fade_shift(self):
        return self.field(self.LOCK, 8, 4)


# Delay line

class DelayLine:
    def __init__(self):
        self.samples = [(0, 0)] * TAPS

    def push(self, sample):
        self.samples = [sample] + self.samples[:-1]

    def window(self):
        return self.samples


# Tap registers and FIR lanes

class TapRegisters:
    def __init__(self):
        self.w = [(0, 0)] * TAPS
        self.w[CENTRE_TAP] = (UNIT_TAP, 0)

    def coefficients(self):
        return [(wi >> 8, wq >> 8) for wi, wq in self.w]

    def load(self, coefficients):
        self.w = [(ci << 8, cq << 8) for ci, cq in coefficients]

    def add(self, first, deltas):
        for j, delta in enumerate(deltas):
            wi, wq = self.w[first + j]
            self.w[first + j] = (sat(wi + delta[0], 24), sat(wq + delta[1], 24))


def fir_lane(coefficients, samples):
    acc_i = acc_q = 0
    for c, x in zip(coefficients, samples):
        product = cmul(c, x)
        acc_i += product[0]
        acc_q += product[1]
    return acc_i, acc_q


def fir(coefficients, samples, lanes):
    per_lane = TAPS // lanes
    acc_i = acc_q = 0
    for lane in range(lanes):
        part = slice(lane * per_lane, (lane + 1) * per_lane)
        lane_i, lane_q = fir_lane(coefficients[part], samples[part])
        acc_i += lane_i
        acc_q += lane_q
    return sat(rnd(acc_i, 13), 14), sat(rnd(acc_q, 13), 14)


# Sine table and rotator

SINE_TABLE = [math.floor(16383 * math.sin(math.pi * i / 512) + 0.5) for i in range(257)]


def sine(address):
    quadrant = (address >> 8) & 3
    index = address & 0xFF
    if quadrant == 0:
        return SINE_TABLE[index]
    if quadrant == 1:
        return SINE_TABLE[256 - index]
    if quadrant == 2:
        return -SINE_TABLE[index]
    return -SINE_TABLE[256 - index]


def cosine(address):
    return sine((address + 256) & 1023)


def rotator(y, address):
    cos_value = cosine(address)
    sin_value = sine(address)
    r_i = sat(rnd(y[0] * cos_value + y[1] * sin_value, 14), 14)
    r_q = sat(rnd(y[1] * cos_value - y[0] * sin_value, 14), 14)
    return r_i, r_q


def error_to_branch(e, address):
    cos_value = cosine(address)
    sin_value = sine(address)
    e_i = sat(rnd(e[0] * cos_value - e[1] * sin_value, 14), 16)
    e_q = sat(rnd(e[1] * cos_value + e[0] * sin_value, 14), 16)
    return e_i, e_q


# Combiner and slicer

def combiner(r_a, r_b):
    return sat(r_a[0] + r_b[0], 12), sat(r_a[1] + r_b[1], 12)


def slice_part(value):
    return min(992, max(-992, ((value >> 6) << 6) + 32))


def slicer(z):
    return slice_part(z[0]), slice_part(z[1])


def slicer_error(z, d):
    return abs(z[0] - d[0]) + abs(z[1] - d[1])


# Radius-directed error

RING_VALUES = sorted({a * a + b * b for a in range(1, 32, 2) for b in range(1, 32, 2)})


def nearest_ring(rho):
    position = bisect.bisect_left(RING_VALUES, (rho + 1023) >> 10)
    candidates = RING_VALUES[max(0, position - 1):position + 1]
    return 1024 * min(candidates, key=lambda u: (abs(rho - 1024 * u), u))


def radius_error(z):
    rho = z[0] * z[0] + z[1] * z[1]
    ring = nearest_ring(rho)
    e = (sat(rnd(z[0] * (ring - rho), 10), 16), sat(rnd(z[1] * (ring - rho), 10), 16))
    return rho, e


# Phase tracker

class PhaseTracker:
    def __init__(self):
        self.theta = {0: 0, 1: 0}
        self.frequency = 0

    def address(self, n):
        return self.theta[n] >> 14

    def step(self, n, p, running, kp, ki):
        if running:
            self.frequency = (self.frequency + (p << ki)) & 0xFFFFFF
            self.theta[n + 2] = (self.theta[n + 1] + self.frequency + (p << kp)) & 0xFFFFFF
        else:
            self.theta[n + 2] = self.theta[n + 1]
        del self.theta[n]


def phase_detector(r, d):
    return sat(rnd(r[1] * d[0] - r[0] * d[1], 10), 16)


# Update lane

def update_lane(e_branch, samples, first, count, mu):
    deltas = []
    for k in range(first, first + count):
        product = cmul(e_branch, conj(samples[k]))
        deltas.append((rnd(product[0], mu), rnd(product[1], mu)))
    return deltas


# Tap banks

class TapBank:
    def __init__(self):
        self.slots = [None] * SLOTS
        self.valid = [0] * SLOTS
        self.pointer = 0

    def store(self, coefficients):
        self.slots[self.pointer] = list(coefficients)
        self.valid[self.pointer] = 1
        self.pointer = (self.pointer + 1) % SLOTS

    def restore_slot(self):
        slot = (self.pointer - 1) % SLOTS
        return slot if self.valid[slot] else None

    def valid_bits(self):
        return sum(bit << slot for slot, bit in enumerate(self.valid))


# Histograms and ring monitor

class Histogram:
    def __init__(self):
        self.bins = [0] * 256

    def count(self, index):
        self.bins[index] = min(0xFFFF_FFFF, self.bins[index] + 1)


def sum_bin(rho):
    return min(255, rho >> 12)


def branch_bin(rho_branch, gain):
    return min(255, (rho_branch * gain) >> 20)


def ring_monitor(bins, ring_bins, ring_thr):
    on = sum(bins[j] for j in range(0, ring_bins, 2))
    total = sum(bins[:ring_bins])
    return total > 0 and 256 * on >= ring_thr * total


# Acquisition

class Window:
    def __init__(self):
        self.hist_sum = Histogram()
        self.hist_branch = [Histogram(), Histogram()]
        self.rho_sum = 0
        self.rho_branch = [0, 0]
        self.error_sum = 0


class Verdict:
    def __init__(self, index, window, previous, registers):
        k = registers.k
        self.index = index
        self.sum_settled = ring_monitor(window.hist_sum.bins, registers.ring_bins, registers.ring_thr)
        self.settled = [ring_monitor(h.bins, registers.ring_bins, registers.ring_thr) for h in window.hist_branch]
        self.gains = [4095 if total == 0 else min(4095, (256 * window.rho_sum) // total)
                      for total in window.rho_branch]
        self.error_mean = window.error_sum >> k
        self.error_ok = self.error_mean < registers.err_thr
        self.faded = [previous is not None and (window.rho_branch[b] << registers.fade_shift) < previous.rho_branch[b]
                      for b in range(2)]


class Acquisition:
    def __init__(self, registers):
        self.registers = registers
        self.window = Window()
        self.previous_window = None
        self.window_index = 0
        self.pending = {}
        self.released = 0
        self.lock = 0
        self.sum_settled = 0
        self.settled = [0, 0]
        self.faded = [0, 0]
        self.error_ok = 0
        self.error_mean = 0
        self.gains = [1024, 1024]
        self.windows_judged = 0
        self.history = []

    def window_length(self):
        return 1 << self.registers.k

    def verdict_at(self, n):
        return self.pending.get(n)

    def apply_verdict(self, verdict):
        self.sum_settled = int(verdict.sum_settled)
        self.settled = [int(s) for s in verdict.settled]
        self.gains = list(verdict.gains)
        self.error_ok = int(verdict.error_ok)
        self.error_mean = min(0xFFFF, verdict.error_mean)
        self.faded = [int(f) for f in verdict.faded]
        if verdict.sum_settled:
            self.released = 1
        self.lock = int(self.released and verdict.sum_settled and verdict.error_ok)
        self.windows_judged = min(0xFFFF, self.windows_judged + 1)

    def begin_symbol(self, n):
        verdict = self.pending.pop(n, None)
        if verdict is not None:
            self.apply_verdict(verdict)
            self.history.append((n, verdict, self.status()))
        return verdict

    def count_symbol(self, n, rho, rho_branch, slice_error):
        if n < FIRST_WINDOW_START:
            return
        window = self.window
        window.hist_sum.count(sum_bin(rho))
        for b in range(2):
            window.hist_branch[b].count(branch_bin(rho_branch[b], self.gains[b]))
            window.rho_branch[b] += rho_branch[b]
        window.rho_sum += rho
        window.error_sum += slice_error
        if (n - FIRST_WINDOW_START + 1) % self.window_length() == 0:
            verdict = Verdict(self.window_index, window, self.previous_window, self.registers)
            self.pending[n + 1 + VERDICT_DELAY] = verdict
            self.previous_window = window
            self.window = Window()
            self.window_index += 1

    def status(self):
        return (self.released << 1 | self.lock << 2 | self.sum_settled << 3 | self.settled[0] << 4
                | self.settled[1] << 5 | self.faded[0] << 10 | self.faded[1] << 11 | self.error_ok << 12)

    def gain_word(self):
        return self.gains[0] | self.gains[1] << 16


# Top level

class SymbolTrace:
    __slots__ = ("n", "y", "address", "r", "z", "d", "rho", "rho_branch", "e", "e_branch", "p", "lock", "running")


class Diveq:
    def __init__(self, lanes=2, registers=None):
        if TAPS % lanes or lanes < 2 or lanes > 4:
            raise ValueError("LANES must be 2, 3 or 4")
        self.lanes = lanes
        self.cycles_per_symbol = TAPS // lanes
        self.update_delay = update_delay(lanes)
        self.registers = registers or RegisterBank()
        if self.registers.pause:
            raise NotImplementedError("the model does not cover CONTROL.pause")
        self.delay_line = [DelayLine(), DelayLine()]
        self.taps = [TapRegisters(), TapRegisters()]
        self.trackers = [PhaseTracker(), PhaseTracker()]
        self.tap_banks = [TapBank(), TapBank()]
        self.acquisition = Acquisition(self.registers)
        self.pending_updates = [{}, {}]
        self.restores = []
        self.restore_next = [None, None]
        self.snapshots = []
        self.n = 0

    def tap_stage(self, n):
        for b in range(2):
            update = self.pending_updates[b].pop(n, None)
            slot = self.restore_next[b]
            if slot is not None:
                self.taps[b].load(self.tap_banks[b].slots[slot])
                self.restores.append((n, BRANCHES[b], slot))
            elif update is not None:
                self.taps[b].add(*update)

    def snapshot_stage(self, n, verdict):
        upcoming = self.acquisition.verdict_at(n + 1)
        for b in range(2):
            # the restore for n + 1 is chosen in slot n, before this slot's snapshot, and reads the tap banks there
            slot = None
            if upcoming is not None and upcoming.faded[b] and self.registers.restore_en:
                slot = self.tap_banks[b].restore_slot()
            self.restore_next[b] = slot
            by_verdict = (verdict is not None and self.registers.snap_en and verdict.sum_settled
                          and not verdict.faded[b])
            if (by_verdict or self.registers.snap_force) and slot is None:
                self.snapshots.append((n, BRANCHES[b], self.tap_banks[b].pointer))
                self.tap_banks[b].store(self.taps[b].coefficients())

    def symbol(self, pair_even, pair_odd, trace=None):
        n = self.n
        registers = self.registers
        acquisition = self.acquisition
        verdict = acquisition.begin_symbol(n)

        # taps W(n), snapshot of W(n)
        self.tap_stage(n)
        self.snapshot_stage(n, verdict)

        # FIR and rotators
        y, address, r = [], [], []
        for b in range(2):
            self.delay_line[b].push(pair_even[b])
            self.delay_line[b].push(pair_odd[b])
            y.append(fir(self.taps[b].coefficients(), self.delay_line[b].window(), self.lanes))
            address.append(self.trackers[b].address(n))
            r.append(rotator(y[b], address[b]))

        # combiner, slicer, radius error
        z = combiner(r[0], r[1])
        d = slicer(z)
        rho, e = radius_error(z)
        rho_branch = [r[b][0] * r[b][0] + r[b][1] * r[b][1] for b in range(2)]

        # phase trackers
        running = acquisition.released or registers.track_force
        p = [phase_detector(r[b], d) for b in range(2)]
        for b in range(2):
            self.trackers[b].step(n, p[b], running, registers.kp, registers.ki)

        # update lanes
        e_branch = [error_to_branch(e, address[b]) for b in range(2)]
        if registers.adapt_en:
            lane = n % self.lanes
            first = lane * self.cycles_per_symbol
            for b in range(2):
                deltas = update_lane(e_branch[b], self.delay_line[b].window(), first,
                                     self.cycles_per_symbol, registers.mu)
                self.pending_updates[b][n + self.update_delay] = (first, deltas)

        # histograms and window sums
        lock = acquisition.lock
        acquisition.count_symbol(n, rho, rho_branch, slicer_error(z, d))

        if trace is not None:
            record = SymbolTrace()
            record.n, record.y, record.address, record.r, record.z, record.d = n, y, address, r, z, d
            record.rho, record.rho_branch, record.e, record.e_branch, record.p = rho, rho_branch, e, e_branch, p
            record.lock, record.running = lock, running
            trace.append(record)
        self.n += 1
        return lock, z

    def run(self, samples, trace=None):
        if len(samples) % 2:
            raise ValueError("a run holds whole symbols")
        outputs = []
        for m in range(0, len(samples), 2):
            outputs.append(self.symbol(samples[m], samples[m + 1], trace))
        return outputs

    def final_taps(self):
        n = self.n
        if self.acquisition.verdict_at(n) is not None:
            raise ValueError("a verdict falls at symbol %d, so the taps after the run are not defined" % n)
        taps = []
        for b in range(2):
            w = list(self.taps[b].w)
            update = self.pending_updates[b].get(n)
            if update is not None:
                first, deltas = update
                for j, delta in enumerate(deltas):
                    wi, wq = w[first + j]
                    w[first + j] = (sat(wi + delta[0], 24), sat(wq + delta[1], 24))
            taps.append([(wi >> 8, wq >> 8) for wi, wq in w])
        return taps

    def status_words(self):
        acquisition = self.acquisition
        slot_valid = self.tap_banks[0].valid_bits() | self.tap_banks[1].valid_bits() << 16
        return {
            "STATUS": acquisition.status(),
            "GAIN": acquisition.gain_word(),
            "SLOT_VALID": slot_valid,
            "WINDOWS": acquisition.windows_judged,
            "ERROR_MEAN": acquisition.error_mean,
        }
