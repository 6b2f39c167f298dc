#!/usr/bin/env python3
import json
import pathlib
import re
import subprocess
import sys
import tempfile
import traceback

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import saury_model as model

ROOT = model.ROOT
TAP_COUNTS = (3, 4, 5, 6)
FIGURES = json.loads((model.MODEL_DIR / "farrow_coef.json").read_text())["tables"]

# Margins on top of the design figures, for the fixed-point rounding of the sample path.
DELAY_MARGIN = 0.002      # samples
GAIN_MARGIN_DB = 0.02

# Tracking tolerances after the loops have settled.
TRACK_DELAY_TOLERANCE = 0.15   # samples
TRACK_PHASE_TOLERANCE = 0.15   # radians

RELATIVE_DELAYS = [0.3, -0.7, 1.2, -0.8]
LANE_PHASES = [0.4, -1.1, 2.0, 0.0]

TESTS = []


def test(function):
    TESTS.append(function)
    return function


# HELPERS


def tone_errors(table, taps):
    # Worst phase-delay error (samples) and gain range (dB) of the bit-exact lane, measured
    # with tones across the band at several delays.
    center = (taps - 1) // 2
    index = np.arange(2048)
    worst = 0.0
    gain_low = np.inf
    gain_high = -np.inf
    for fraction in (0.05, 0.1, 0.2, 0.3, 0.4, 0.5):
        omega = fraction * np.pi
        tone = 100.0 * np.exp(1j * omega * index)
        tone_i = np.round(tone.real).astype(np.int64)
        tone_q = np.round(tone.imag).astype(np.int64)
        for delay in (0, 5):
            for mu in (0, 1, 128, 255, 256, 384, 511):
                z_i, z_q = model.steer_lane(tone_i, tone_q, model.pack_word(delay, mu, 256, 0), taps, table)
                output = (z_i + 1j * z_q)[64:] / 16.0
                ideal = (tone_i + 1j * tone_q)[64:] * np.exp(-1j * omega * (delay + center + mu / 512.0))
                ratio = np.vdot(ideal, output) / np.vdot(ideal, ideal)
                worst = max(worst, abs(np.angle(ratio) / omega))
                gain = 20.0 * np.log10(abs(ratio))
                gain_low = min(gain_low, gain)
                gain_high = max(gain_high, gain)
    return worst, gain_low, gain_high


def check_farrow(table, taps):
    figure = FIGURES[str(taps)]
    worst, gain_low, gain_high = tone_errors(table, taps)
    assert worst <= figure["delay_error_samples"] + DELAY_MARGIN, \
        f"{taps} taps: delay error {worst:.4f} samples over {figure['delay_error_samples']}"
    assert gain_low >= figure["amplitude_min_db"] - GAIN_MARGIN_DB, \
        f"{taps} taps: gain {gain_low:.3f} dB under {figure['amplitude_min_db']}"
    assert gain_high <= figure["amplitude_max_db"] + GAIN_MARGIN_DB, \
        f"{taps} taps: gain {gain_high:.3f} dB over {figure['amplitude_max_db']}"


def scene(updates, seed=5, noise=3.0, delays=RELATIVE_DELAYS, phases=LANE_PHASES):
    rng = np.random.default_rng(seed)
    count = 2048 + 4096 * updates + 1024
    spectrum, frequency = model.wideband_source(count, rng=rng)
    return model.array_inputs(spectrum, frequency, delays, phases, rms=24.0, noise_rms=noise, rng=rng)


def delays_of(state):
    return np.array(state.delay) / 2.0 ** 17


def phases_of(state):
    return np.array(state.phase) / 65536.0 * 2.0 * np.pi


def check_converged(state, settings, delays=RELATIVE_DELAYS, phases=LANE_PHASES):
    reference = settings.ref_delay / 512.0
    want_delay = reference - (np.array(delays) - np.mean(delays))
    want_phase = -(np.array(phases) - np.mean(phases))
    delay_error = delays_of(state) - want_delay
    phase_error = np.angle(np.exp(1j * (phases_of(state) - want_phase)))
    assert np.abs(delay_error).max() <= TRACK_DELAY_TOLERANCE, f"delay errors {np.round(delay_error, 3)}"
    assert np.abs(phase_error).max() <= TRACK_PHASE_TOLERANCE, f"phase errors {np.round(phase_error, 3)}"


# COEFFICIENTS


@test
def generators_reproduce_committed_files():
    for script in ("scripts/farrow_coef.py", "scripts/channelizer_coef.py"):
        result = subprocess.run([sys.executable, str(ROOT / script), "--check"], capture_output=True, text=True)
        assert result.returncode == 0, f"{script} --check: {result.stdout.strip()} {result.stderr.strip()}"


@test
def packages_match_model_tables():
    text = (ROOT / "rtl/gen/farrow_coef_pkg.sv").read_text()
    for taps in TAP_COUNTS:
        found = re.search(rf"H_TABLE_{taps} = \{{([^}}]*)\}}", text)
        assert found, f"H_TABLE_{taps} missing"
        values = [int(v, 16) for v in re.findall(r"12'h([0-9a-f]{3})", found.group(1))]
        values = [v - 4096 if v >= 2048 else v for v in values][::-1]
        table = np.array(values).reshape(3, taps)
        assert np.array_equal(table, model.farrow_table(taps)), f"{taps}-tap table differs from the json"

    text = (ROOT / "rtl/gen/channelizer_coef_pkg.sv").read_text()
    window, twiddle_re, twiddle_im = model.channelizer_constants()
    entries = dict(re.findall(r"8'd(\d+): value = 12'h([0-9a-f]{3});", text))
    assert len(entries) == 256, f"{len(entries)} window entries"
    rom = np.array([int(entries[str(j)], 16) for j in range(256)])
    assert np.array_equal(np.where(rom >= 2048, rom - 4096, rom), window), "window ROM differs from the json"
    pairs = dict((e, (r, i)) for e, r, i in re.findall(r"6'd(\d+): value = \{12'h(\w{3}), 12'h(\w{3})\}", text))
    for exponent in range(64):
        real, imag = (int(v, 16) for v in pairs[str(exponent)])
        real = real - 4096 if real >= 2048 else real
        imag = imag - 4096 if imag >= 2048 else imag
        assert (real, imag) == (twiddle_re[exponent], twiddle_im[exponent]), f"twiddle {exponent} differs"


# SAMPLE PATH


@test
def farrow_delay_within_stated_error():
    for taps in TAP_COUNTS:
        check_farrow(model.farrow_table(taps), taps)


@test
def farrow_flipped_sign_is_caught():
    table = model.farrow_table(4)
    table[2, 0] = -table[2, 0]
    try:
        check_farrow(table, 4)
    except AssertionError:
        return
    raise AssertionError("a table with one sign flipped passed the delay check")


@test
def farrow_wideband_error():
    # Band-limited noise against its ideal delayed copy; the bound is the design's worst vector
    # error plus the 8-bit input rounding.
    rng = np.random.default_rng(3)
    count = 8192
    spectrum, frequency = model.wideband_source(count, band=0.5, rng=rng)
    for taps in TAP_COUNTS:
        center = (taps - 1) // 2
        table = model.farrow_table(taps)
        for delay, mu in ((0, 0), (2, 77), (5, 256), (7, 511)):
            total = delay + center + mu / 512.0
            source = np.fft.ifft(spectrum) * 30.0
            ideal = np.fft.ifft(spectrum * np.exp(-1j * np.pi * frequency * total)) * 30.0
            z_i, z_q = model.steer_lane(np.round(source.real), np.round(source.imag),
                                        model.pack_word(delay, mu, 256, 0), taps, table)
            error = ((z_i + 1j * z_q) / 16.0 - ideal)[64:]
            rms = np.sqrt(np.mean(np.abs(error) ** 2))
            bound = 30.0 * FIGURES[str(taps)]["vector_error"] + 0.5
            assert rms <= bound, f"{taps} taps, D {delay}, mu {mu}: rms error {rms:.3f} over {bound}"


@test
def impulse_at_interpolation_point():
    for taps in TAP_COUNTS:
        center = (taps - 1) // 2
        for delay in (0, 3, 7):
            sample_i = np.zeros(64, dtype=np.int64)
            sample_q = np.zeros(64, dtype=np.int64)
            sample_i[10] = 93
            sample_q[10] = -128
            z_i, z_q = model.steer_lane(sample_i, sample_q, model.pack_word(delay, 0, 256, 0), taps)
            want_i = np.zeros(64, dtype=np.int64)
            want_q = np.zeros(64, dtype=np.int64)
            want_i[10 + center + delay] = 93 * 16
            want_q[10 + center + delay] = -128 * 16
            assert np.array_equal(z_i, want_i) and np.array_equal(z_q, want_q), \
                f"{taps} taps, D {delay}: impulse moved or changed shape"


@test
def word_travels_with_its_sample():
    rng = np.random.default_rng(4)
    sample_i = rng.integers(-128, 128, 256)
    sample_q = rng.integers(-128, 128, 256)
    before = model.pack_word(3, 511, 256, 0)
    after = model.pack_word(4, 1, 181, -181)
    words = np.full(256, before)
    words[100:] = after
    z_i, _ = model.steer_lane(sample_i, sample_q, words)
    old_i, _ = model.steer_lane(sample_i, sample_q, before)
    new_i, _ = model.steer_lane(sample_i, sample_q, after)
    assert np.array_equal(z_i[:100], old_i[:100]) and np.array_equal(z_i[100:], new_i[100:])


@test
def beam_rounding_and_saturation():
    full = [np.full(32, 127)] * 4
    zero = [np.zeros(32, dtype=np.int64)] * 4
    negative = [np.full(32, -128)] * 4
    unity = [model.pack_word(0, 0, 256, 0)] * 4
    double = [model.pack_word(0, 0, 511, 0)] * 4
    beam_i, beam_q = model.beam(full, zero, unity)
    assert beam_i[-1] == 2032 and beam_q[-1] == 0, f"{beam_i[-1]} {beam_q[-1]}"
    assert model.beam_snapshot(beam_i, beam_q)[0][-1] == 127
    beam_i, _ = model.beam(negative, zero, unity)
    assert beam_i[-1] == -2048 and model.beam_snapshot(beam_i, beam_i)[0][-1] == -128
    beam_i, _ = model.beam(full, zero, double)
    assert beam_i[-1] == 2047, f"{beam_i[-1]}"
    rotate = [model.pack_word(0, 0, 0, 256)] * 4
    beam_i, beam_q = model.beam(full, zero, rotate)
    assert beam_i[-1] == 0 and beam_q[-1] == 2032


# TRACKING PATH


@test
def fft_matches_dft():
    window, twiddle_re, twiddle_im = model.channelizer_constants()
    rng = np.random.default_rng(6)
    frame_i = rng.integers(-2047, 2048, (8, 64))
    frame_q = rng.integers(-2047, 2048, (8, 64))
    bins_i, bins_q = model.fft64(frame_i, frame_q, twiddle_re, twiddle_im)
    reference = np.fft.fft(frame_i + 1j * frame_q, axis=-1) / 8.0
    error = np.abs(bins_i + 1j * bins_q - reference).max()
    assert error <= 8.0, f"FFT error {error:.2f} LSB"


@test
def tracking_recovers_delays_and_phases():
    settings = model.Settings()
    state, _ = model.run_tracking(scene(16), model.LoopState(), settings, 16)
    check_converged(state, settings)


@test
def tracking_with_band_through_zero():
    settings = model.Settings(band_lo=48, band_hi=15)
    state, _ = model.run_tracking(scene(16, seed=8), model.LoopState(), settings, 16)
    check_converged(state, settings)


@test
def mean_delay_held():
    settings = model.Settings()
    lanes = scene(40, seed=9, delays=[0.9, 0.4, 1.7, 1.2])
    state, history = model.run_tracking(lanes, model.LoopState(), settings, 10)
    for update, (state, _, _) in enumerate(history):
        mean = delays_of(state).mean()
        assert abs(mean - 3.0) <= 1.0 / 512, f"update {update}: mean delay {mean:.5f}"
    settings.ref_delay = 4 << 9
    state, history = model.run_tracking(lanes, state, settings, 30, start=2048 + 10 * 4096)
    mean = delays_of(state).mean()
    assert abs(mean - 4.0) <= 1.0 / 512, f"mean delay {mean:.5f} after moving the reference to 4"


@test
def lane_down_holds_its_loop():
    settings = model.Settings()
    lanes = scene(12, seed=10)

    def down(update):
        return tuple(lane == 2 and update in (4, 5) for lane in range(4))

    _, history = model.run_tracking(lanes, model.LoopState(), settings, 12, lane_down_at=down)
    held = history[3][0].delay[2], history[3][0].phase[2], history[3][1][2]
    for update in (4, 5, 6):
        state, words, report = history[update]
        assert (state.delay[2], state.phase[2], words[2]) == held, f"lane 2 moved in update {update}"
        assert not report["active"][2] and all(report["active"][lane] for lane in (0, 1, 3))
    assert history[7][2]["active"][2], "lane 2 not tracking again two updates after release"
    check_converged(history[-1][0], settings)


@test
def silent_lane_held_by_threshold():
    settings = model.Settings()
    lanes = scene(8, seed=11)
    lanes[1] = (np.zeros_like(lanes[1][0]), np.zeros_like(lanes[1][1]))
    start = model.LoopState()
    state, history = model.run_tracking(lanes, start, settings, 8)
    assert all(not report["active"][1] for _, _, report in history)
    assert state.delay[1] == start.delay[1] and state.phase[1] == start.phase[1]


@test
def silent_lane_weak_at_zero_threshold():
    settings = model.Settings(mag_threshold=0)
    lanes = scene(8, seed=11)
    lanes[1] = (np.zeros_like(lanes[1][0]), np.zeros_like(lanes[1][1]))
    start = model.LoopState()
    state, history = model.run_tracking(lanes, start, settings, 8)
    assert all(not report["active"][1] for _, _, report in history)
    assert all(report["active"][lane] for _, _, report in history for lane in (0, 2, 3))
    assert state.delay[1] == start.delay[1] and state.phase[1] == start.phase[1]


@test
def one_bin_band_holds_every_loop():
    settings = model.Settings()
    lanes = scene(9, seed=14)
    state, _ = model.run_tracking(lanes, model.LoopState(), settings, 6)
    narrow = model.Settings(band_lo=20, band_hi=20)
    settled = (list(state.delay), list(state.phase))
    for update in range(6, 9):
        lanes_now = [(i[4096 * update:], q[4096 * update:]) for i, q in lanes]
        state, history = model.run_tracking(lanes_now, state, narrow, 1)
        assert not any(history[0][2]["active"]), f"a lane active with one bin in update {update}"
        assert (list(state.delay), list(state.phase)) == settled, f"a loop moved with one bin in update {update}"


@test
def delay_saturates_at_range_ends():
    settings = model.Settings()
    state, history = model.run_tracking(scene(12, seed=12, delays=[4.5, 0.0, 0.0, 0.0]),
                                        model.LoopState(), settings, 12)
    assert state.delay[0] == 0 and (state.words(settings)[0] >> 20) == 0, f"lane 0 state {state.delay[0]}"
    state, history = model.run_tracking(scene(12, seed=13, delays=[-7.0, 0.0, 0.0, 0.0]),
                                        model.LoopState(), settings, 12)
    assert state.delay[0] == (1 << 20) - 1 and (state.words(settings)[0] >> 20) == 0xFFF, \
        f"lane 0 state {state.delay[0]}"
    for state, _, _ in history:
        assert all(0 <= value < (1 << 20) for value in state.delay)


# VECTORS


@test
def vectors_are_current():
    cases = ROOT / "tests/cases"
    with tempfile.TemporaryDirectory() as scratch:
        names = model.write_vectors(scratch)
        for name in names:
            committed = cases / name
            assert committed.exists(), f"{committed} missing, run model/saury_model.py vectors"
            assert committed.read_text() == (pathlib.Path(scratch) / name).read_text(), \
                f"{committed} is out of date, run model/saury_model.py vectors"


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {function.__name__}: {error}")
            if not isinstance(error, AssertionError):
                traceback.print_exc()
        else:
            passed += 1
            print(f"PASS {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
