"""Hand-computed checks of the reference model (pytest, or run directly)."""

import filecmp
import importlib.util
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# DIVEQ_MODEL points at another copy of the model, so the checks can be run against a broken one
MODEL_DIRECTORY = os.environ.get("DIVEQ_MODEL", os.path.join(ROOT, "model"))
sys.path.insert(0, MODEL_DIRECTORY)
_spec = importlib.util.spec_from_file_location("diveq_model", os.path.join(MODEL_DIRECTORY, "diveq_model.py"))
dm = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(dm)


def test_sine_table():
    assert len(dm.SINE_TABLE) == 257
    assert dm.SINE_TABLE[0] == 0
    assert dm.SINE_TABLE[256] == 16383
    assert dm.SINE_TABLE[128] == 11585
    assert [dm.sine(a) for a in (0, 256, 512, 768)] == [0, 16383, 0, -16383]
    assert [dm.cosine(a) for a in (0, 256, 512, 768)] == [16383, 0, -16383, 0]
    assert dm.sine(1) == 101 and dm.sine(255) == 16383 and dm.sine(1023) == -101


def test_rings():
    assert len(dm.RING_VALUES) == 109
    assert dm.RING_VALUES[0] == 2 and dm.RING_VALUES[-1] == 1922
    assert dm.nearest_ring(0) == 2048
    assert dm.nearest_ring(6144) == 2048
    assert dm.nearest_ring(6145) == 10240
    assert dm.nearest_ring(10 ** 8) == 1922 * 1024


def test_slicer():
    assert dm.slicer((0, -1)) == (32, -32)
    assert dm.slicer((63, 64)) == (32, 96)
    assert dm.slicer((2047, -2048)) == (992, -992)
    assert dm.slicer_error((2047, -2048), (992, -992)) == 2111


def test_rnd_and_sat():
    assert dm.rnd(3, 1) == 2
    assert dm.rnd(-3, 1) == -1
    assert dm.rnd(-1, 1) == 0
    assert dm.rnd(8191, 14) == 0 and dm.rnd(8192, 14) == 1 and dm.rnd(-8193, 14) == -1
    assert dm.sat(40000, 16) == 32767 and dm.sat(-40000, 16) == -32768 and dm.sat(-5, 12) == -5


def test_fir_product():
    coefficients = [(0, 0)] * 24
    coefficients[7] = (16384, 8192)
    samples = [(0, 0)] * 24
    samples[7] = (100, -40)
    assert dm.fir(coefficients, samples, 2) == (240, 20)
    coefficients[7] = (32767, 32767)
    samples[7] = (-512, -512)
    assert dm.fir(coefficients, samples, 2) == (0, -4096)
    for k in (0, 12, 23):
        coefficients[k] = (32767, 32767)
        samples[k] = (-512, -512)
    assert dm.fir(coefficients, samples, 2) == (0, -8192)


def test_reset_taps_pass_centre_sample():
    diveq = dm.Diveq(2)
    samples = [((0, 0), (0, 0))] * 40
    samples[8] = ((150, -100), (0, 0))
    samples[9] = ((0, 0), (-7, 3))
    trace = []
    outputs = diveq.run(samples, trace)
    assert trace[9].y[0] == (300, -200)
    assert trace[9].r[0] == (300, -200)
    assert outputs[9] == (0, (300, -200))
    assert all(z == (0, 0) for n, (lock, z) in enumerate(outputs) if n != 9)
    assert diveq.taps[1].coefficients()[11] == (16384, 0)


def test_phase_loop_two_symbol_delay():
    tracker = dm.PhaseTracker()
    tracker.step(0, 100, True, 10, 4)
    assert tracker.theta[1] == 0
    assert tracker.theta[2] == (100 << 4) + (100 << 10)
    tracker.step(1, 0, True, 10, 4)
    assert tracker.theta[3] == tracker.theta[2] + (100 << 4)
    tracker.step(2, -7, False, 10, 4)
    assert tracker.theta[4] == tracker.theta[3]
    assert tracker.frequency == 100 << 4


def test_phase_loop_in_datapath():
    registers = dm.RegisterBank()
    registers.write(dm.RegisterBank.CONTROL, 0x3)
    diveq = dm.Diveq(2, registers)
    samples = [((0, 0), (0, 0))] * 40
    samples[10] = ((250, 240), (250, 240))
    trace = []
    diveq.run(samples, trace)
    assert trace[10].z == (1000, 960) and trace[10].d == (992, 992)
    assert trace[10].p == [-19, -19]
    assert all(t.p == [0, 0] for t in trace[:10])
    assert trace[11].address == [0, 0]
    assert trace[12].address == [1022, 1022]


def test_tap_update_delay():
    registers = dm.RegisterBank()
    registers.write(dm.RegisterBank.LOOP, 0x0004_0A08)
    diveq = dm.Diveq(2, registers)
    samples = [((0, 0), (0, 0))] * 24
    samples[2] = ((50, 0), (0, 0))
    trace = []
    for m in range(0, 24, 2):
        diveq.symbol(samples[m], samples[m + 1], trace)
        n = diveq.n - 1
        centre = diveq.taps[0].w[11]
        if n < 9:
            assert centre == (dm.UNIT_TAP, 0), n
        if n == 9:
            assert centre == (dm.UNIT_TAP + 4, 0)
    assert trace[6].z == (100, 0)
    assert trace[6].e == (23, 0)
    assert trace[6].e_branch[0] == (23, 0)
    assert dm.update_delay(2) == 3 and dm.update_delay(4) == 4


def test_lanes_do_not_change_the_sum():
    samples = [((37 * m % 1021 - 510, 53 * m % 1019 - 509), (-(29 * m % 1013) + 506, 41 * m % 1009 - 504))
               for m in range(200)]
    outputs = []
    for lanes in (2, 3, 4):
        registers = dm.RegisterBank()
        registers.write(dm.RegisterBank.CONTROL, 0x0000_0030)
        outputs.append(dm.Diveq(lanes, registers).run(samples))
    assert outputs[0] == outputs[1] == outputs[2]
    assert any(z != (0, 0) for _, z in outputs[0])


def test_register_fields():
    registers = dm.RegisterBank()
    assert (registers.mu, registers.kp, registers.ki) == (16, 10, 4)
    assert registers.words[dm.RegisterBank.WINDOW] == 0x00C0_100A
    assert (registers.k, registers.ring_bins, registers.ring_thr) == (10, 16, 192)
    assert (registers.err_thr, registers.fade_shift) == (12, 2)
    registers.write(dm.RegisterBank.WINDOW, 0x0000_0010)
    assert registers.k == 16
    registers.write(dm.RegisterBank.WINDOW, 0x0000_0003)
    assert registers.k == 10 and registers.ring_bins == 256
    registers.write(dm.RegisterBank.WINDOW, 0x0000_001F)
    assert registers.k == 16
    registers.write(dm.RegisterBank.LOOP, 0x0000_0003)
    assert registers.mu == 8


def test_ring_monitor_and_bins():
    bins = [0] * 256
    bins[0], bins[1] = 3, 1
    assert dm.ring_monitor(bins, 64, 192)
    bins[1] = 2
    assert not dm.ring_monitor(bins, 64, 192)
    assert not dm.ring_monitor([0] * 256, 64, 192)
    assert dm.sum_bin(2 * 1024) == 0 and dm.sum_bin(10 * 1024) == 2 and dm.sum_bin(1 << 23) == 255
    assert dm.branch_bin(10 * 256, 1024) == 2


# Verdict rules

def diveq_with_control(control):
    registers = dm.RegisterBank()
    registers.write(dm.RegisterBank.CONTROL, control)
    return dm.Diveq(2, registers)


def test_lock_rises_at_the_releasing_verdict():
    # z = (32, 32) sits on the smallest ring with no slicer error, so window 0 settles and passes
    diveq = diveq_with_control(0x0000_0031)
    seen = []
    for n in range(1154):
        lock, z = diveq.symbol(((16, 16), (0, 0)), ((16, 16), (0, 0)))
        state = diveq.acquisition
        seen.append((lock, state.released, state.windows_judged, state.gain_word(), diveq.status_words()["STATUS"]))
    assert z == (32, 32)
    assert seen[1151] == (0, 0, 0, 0x0400_0400, 0)
    assert seen[1152] == (1, 1, 1, 0x0FFF_0100, 0x103E)
    assert all(lock == 0 for lock, *_ in seen[:1152])
    assert diveq.acquisition.error_mean == 0


def test_track_force_runs_without_release():
    # z = (100, 60) lies in odd bin 3, so the sum never settles
    diveq = diveq_with_control(0x0000_0002)
    trace = []
    for n in range(1200):
        diveq.symbol(((50, 30), (0, 0)), ((50, 30), (0, 0)), trace)
    assert trace[5].z == (100, 60) and trace[5].p == [3, 0]
    assert trace[7].address == [0, 0] and trace[20].address[0] != 0 and trace[-1].address[1] == 0
    assert all(t.running for t in trace)
    assert diveq.acquisition.windows_judged == 1
    assert diveq.status_words()["STATUS"] & 0x6 == 0
    assert not any(t.lock for t in trace)
    held = diveq_with_control(0x0000_0000)
    held_trace = []
    for n in range(21):
        held.symbol(((50, 30), (0, 0)), ((50, 30), (0, 0)), held_trace)
    assert held_trace[20].address == [0, 0] and not held_trace[20].running


def run_fade(control, symbols):
    # Branch b carries half of z in window 0 and nothing from window 1 on, so it fades at the verdict at 2176.
    # Its input stops five symbols early because the centre tap reads five symbols back.
    diveq = diveq_with_control(control)
    for n in range(symbols):
        branch_b = (16, 16) if n < 1088 - 5 else (0, 0)
        diveq.symbol(((16, 16), branch_b), ((16, 16), branch_b))
    return diveq


def test_slot_pointers_per_branch():
    diveq = run_fade(0x0000_0030, 3201)
    assert [v.faded for _, v, _ in diveq.acquisition.history] == [[False, False], [False, True], [False, False]]
    assert diveq.snapshots == [(1152, "a", 0), (1152, "b", 0), (2176, "a", 1), (3200, "a", 2), (3200, "b", 1)]
    assert diveq.restores == [(2176, "b", 0)]
    assert diveq.status_words()["SLOT_VALID"] == 0x0003_0007
    assert (diveq.tap_banks[0].pointer, diveq.tap_banks[1].pointer) == (3, 2)


def test_snap_force_and_restore():
    diveq = run_fade(0x0000_0034, 2178)
    stored = {}
    for n, branch, slot in diveq.snapshots:
        stored.setdefault(branch, []).append((n, slot))
    assert [n for n, _ in stored["a"]] == list(range(2178))
    assert [n for n, _ in stored["b"]] == [n for n in range(2178) if n != 2175]
    assert all(slot == n % 16 for n, slot in stored["a"])
    assert (2174, 14) in stored["b"] and (2176, 15) in stored["b"] and (2177, 0) in stored["b"]
    assert diveq.restores == [(2176, "b", 14)]
    assert diveq.tap_banks[0].pointer == 2178 % 16 and diveq.tap_banks[1].pointer == 1


def test_restore_with_no_valid_slot():
    diveq = run_fade(0x0000_0020, 2200)
    assert diveq.acquisition.history[1][1].faded[1]
    assert diveq.restores == [] and diveq.snapshots == []


def test_cases_up_to_date():
    cases = os.path.join(ROOT, "tests", "cases")
    assert os.path.isdir(cases), "tests/cases is missing"
    with tempfile.TemporaryDirectory() as scratch:
        subprocess.run([sys.executable, os.path.join(MODEL_DIRECTORY, "make_cases.py"), "--out", scratch],
                       check=True, stdout=subprocess.DEVNULL)
        # tests/cases also holds inputs of other tests, as files beside the case directories
        generated = [name for name in os.listdir(scratch) if os.path.isdir(os.path.join(scratch, name))]
        stored = [name for name in os.listdir(cases) if os.path.isdir(os.path.join(cases, name))]
        assert sorted(generated) == sorted(stored), "case directories differ from the generator's"
        differing = []
        for directory, _, files in os.walk(scratch):
            relative = os.path.relpath(directory, scratch)
            committed = os.path.join(cases, relative)
            present = [name for name in os.listdir(committed) if os.path.isfile(os.path.join(committed, name))]
            if relative == ".":
                present = [name for name in present if name in files]
            assert sorted(files) == sorted(present), relative
            _, mismatch, errors = filecmp.cmpfiles(directory, committed, files, shallow=False)
            differing += [os.path.normpath(os.path.join(relative, name)) for name in mismatch + errors]
        assert not differing, "differ from the generator: " + " ".join(sorted(differing))


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
            passed += 1
        except Exception as error:
            failed += 1
            print("FAILED %s: %s: %s" % (name, type(error).__name__, error))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
