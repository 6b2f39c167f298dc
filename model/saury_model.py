#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys
from dataclasses import dataclass, field

import numpy as np

MODEL_DIR = pathlib.Path(__file__).resolve().parent
ROOT = MODEL_DIR.parent
LANES = 4

# ARITHMETIC


def rnd(x, k):
    x = np.asarray(x, dtype=np.int64)
    if k == 0:
        return x
    return (x + (1 << (k - 1))) >> k


def sat(x, width):
    limit = 1 << (width - 1)
    return np.clip(np.asarray(x, dtype=np.int64), -limit, limit - 1)


def wrap(x, width):
    x = np.asarray(x, dtype=np.int64)
    limit = 1 << (width - 1)
    return ((x + limit) & ((1 << width) - 1)) - limit


def magnitude_bits(*values):
    # Bit length of the OR of one's-complement magnitudes, as a leading-one detector sees it.
    merged = 0
    for value in values:
        value = np.asarray(value, dtype=np.int64).ravel()
        ones = np.where(value < 0, ~value, value)
        merged |= int(np.bitwise_or.reduce(ones)) if ones.size else 0
    return merged.bit_length()


# COEFFICIENTS


def farrow_table(taps, path=MODEL_DIR / "farrow_coef.json"):
    data = json.loads(pathlib.Path(path).read_text())
    return np.array(data["tables"][str(taps)]["h"], dtype=np.int64)


def channelizer_constants(path=MODEL_DIR / "channelizer_coef.json"):
    data = json.loads(pathlib.Path(path).read_text())
    return (np.array(data["window"], dtype=np.int64),
            np.array(data["twiddle_re"], dtype=np.int64),
            np.array(data["twiddle_im"], dtype=np.int64))


# STEERING WORD


def pack_word(delay, mu, weight_i, weight_q):
    delay = np.asarray(delay, dtype=np.int64)
    mu = np.asarray(mu, dtype=np.int64)
    return ((delay & 0x7) << 29) | ((mu & 0x1FF) << 20) | ((np.asarray(weight_i) & 0x3FF) << 10) \
        | (np.asarray(weight_q) & 0x3FF)


def unpack_word(word):
    word = np.asarray(word, dtype=np.int64)
    delay = (word >> 29) & 0x7
    mu = (word >> 20) & 0x1FF
    weight_i = wrap((word >> 10) & 0x3FF, 10)
    weight_q = wrap(word & 0x3FF, 10)
    return delay, mu, weight_i, weight_q


# SAMPLE PATH

# Bit exact. Pipeline latency is not modelled: output n of a lane is computed from inputs
# n - D - t with the steering word that output n carries.


def steer_lane(sample_i, sample_q, words, taps=4, table=None):
    sample_i = np.asarray(sample_i, dtype=np.int64)
    sample_q = np.asarray(sample_q, dtype=np.int64)
    count = sample_i.size
    words = np.broadcast_to(np.asarray(words, dtype=np.int64), (count,))
    if table is None:
        table = farrow_table(taps)
    delay, mu, weight_i, weight_q = unpack_word(words)

    # window, tap 0 newest
    index = np.arange(count)[:, None] - delay[:, None] - np.arange(taps)[None, :]
    inside = index >= 0
    index = np.where(inside, index, 0)
    window_i = np.where(inside, sample_i[index], 0)
    window_q = np.where(inside, sample_q[index], 0)

    # subfilters
    v_i = [sat(rnd(window_i @ table[m], 6), 14) for m in range(3)]
    v_q = [sat(rnd(window_q @ table[m], 6), 14) for m in range(3)]

    # Horner in mu
    def horner(v):
        p2 = (mu * v[2]) >> 9
        t1 = sat(v[1] + p2, 15)
        p1 = (mu * t1) >> 9
        return sat(v[0] + p1, 15)
    y_i = horner(v_i)
    y_q = horner(v_q)

    # weight
    z_i = sat(rnd(y_i * weight_i - y_q * weight_q, 8), 16)
    z_q = sat(rnd(y_i * weight_q + y_q * weight_i, 8), 16)
    return z_i, z_q


def beam(lane_i, lane_q, words, taps=4, table=None):
    if table is None:
        table = farrow_table(taps)
    total_i = 0
    total_q = 0
    for lane in range(len(lane_i)):
        z_i, z_q = steer_lane(lane_i[lane], lane_q[lane], words[lane], taps, table)
        total_i = total_i + z_i
        total_q = total_q + z_q
    return sat(rnd(total_i, 2), 12), sat(rnd(total_q, 2), 12)


def beam_snapshot(beam_i, beam_q):
    return sat(rnd(beam_i, 4), 8), sat(rnd(beam_q, 4), 8)


# CHANNELIZER

# The tracking path from here to the loops is bit exact to the recommended fixed-point
# arithmetic for the channelizer, FFT, correlator, CORDIC and fit. No RTL has been checked
# against it yet. Its schedule is not modelled, and one call of track_update is one update.


BINS = 64
FRAME_OFFSETS = (0, 64, 128, 192)


def bit_reverse(value, bits=6):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def polyphase(sample_i, sample_q, window):
    # One row of 64 partial sums a frame, exact, then rounded to the FFT's 12-bit input.
    sample_i = np.asarray(sample_i, dtype=np.int64)
    sample_q = np.asarray(sample_q, dtype=np.int64)
    frames_i = []
    frames_q = []
    for offset in FRAME_OFFSETS:
        segment_i = sample_i[offset:offset + 4 * BINS].reshape(4, BINS)
        segment_q = sample_q[offset:offset + 4 * BINS].reshape(4, BINS)
        weights = window.reshape(4, BINS)
        frames_i.append(sat(rnd((segment_i * weights).sum(axis=0), 8), 12))
        frames_q.append(sat(rnd((segment_q * weights).sum(axis=0), 8), 12))
    return np.array(frames_i), np.array(frames_q)


FFT_WIDTHS = (14, 15, 16)


def fft64(x_i, x_q, twiddle_re, twiddle_im):
    # Radix-2^2 decimation in frequency. The bins are returned in natural order, while the
    # hardware produces bin k at position bit_reverse(k).
    x_i = np.array(x_i, dtype=np.int64)
    x_q = np.array(x_q, dtype=np.int64)
    lead = x_i.shape[:-1]
    size = BINS
    stage = 0
    while size >= 4:
        quarter = size // 4
        blocks = BINS // size
        a_i = x_i.reshape(lead + (blocks, 2, 2, quarter))
        a_q = x_q.reshape(lead + (blocks, 2, 2, quarter))

        # first butterfly, over n1
        b_i = np.stack([a_i[..., 0, :, :] + a_i[..., 1, :, :], a_i[..., 0, :, :] - a_i[..., 1, :, :]], axis=-3)
        b_q = np.stack([a_q[..., 0, :, :] + a_q[..., 1, :, :], a_q[..., 0, :, :] - a_q[..., 1, :, :]], axis=-3)

        # -j on k1 = 1, n2 = 1
        rotated_i = b_q[..., 1, 1, :].copy()
        rotated_q = -b_i[..., 1, 1, :]
        b_i[..., 1, 1, :] = rotated_i
        b_q[..., 1, 1, :] = rotated_q

        # second butterfly, over n2, halved
        c_i = np.stack([b_i[..., :, 0, :] + b_i[..., :, 1, :], b_i[..., :, 0, :] - b_i[..., :, 1, :]], axis=-2)
        c_q = np.stack([b_q[..., :, 0, :] + b_q[..., :, 1, :], b_q[..., :, 0, :] - b_q[..., :, 1, :]], axis=-2)
        c_i = rnd(c_i, 1)
        c_q = rnd(c_q, 1)

        # twiddle W_size^(n3 (k1 + 2 k2))
        k1 = np.arange(2)[:, None, None]
        k2 = np.arange(2)[None, :, None]
        n3 = np.arange(quarter)[None, None, :]
        exponent = ((BINS // size) * n3 * (k1 + 2 * k2)) % BINS
        w_re = twiddle_re[exponent]
        w_im = twiddle_im[exponent]
        d_i = rnd(c_i * w_re - c_q * w_im, 10)
        d_q = rnd(c_i * w_im + c_q * w_re, 10)
        width = FFT_WIDTHS[stage]
        x_i = sat(d_i, width).reshape(lead + (BINS,))
        x_q = sat(d_q, width).reshape(lead + (BINS,))
        size = quarter
        stage += 1

    order = np.array([bit_reverse(k) for k in range(BINS)])
    return x_i[..., order], x_q[..., order]


def channelize(sample_i, sample_q, constants=None):
    if constants is None:
        constants = channelizer_constants()
    window, twiddle_re, twiddle_im = constants
    frames_i, frames_q = polyphase(sample_i, sample_q, window)
    return fft64(frames_i, frames_q, twiddle_re, twiddle_im)


def correlate(lane_bins, beam_bins):
    # Accumulators per lane and bin, 32-bit I and Q, over the four frames.
    x_i, x_q = lane_bins
    b_i, b_q = beam_bins
    product_i = rnd(x_i * b_i + x_q * b_q, 2)
    product_q = rnd(x_q * b_i - x_i * b_q, 2)
    return product_i.sum(axis=-2), product_q.sum(axis=-2)


# CORDIC

CORDIC_STEPS = 16
ANGLE_GUARD = 4
QUARTER = 1 << (16 + ANGLE_GUARD - 2)
CORDIC_ATAN = [int(round(np.arctan(2.0 ** -i) / (2 * np.pi) * (1 << (16 + ANGLE_GUARD))))
               for i in range(CORDIC_STEPS)]
CORDIC_GAIN = float(np.prod([np.sqrt(1.0 + 2.0 ** (-2 * i)) for i in range(CORDIC_STEPS)]))
GAIN_SCALE = int(round((1 << 16) / CORDIC_GAIN))


def cordic_vector(x, y):
    # Angle in 2^-16 turns (16-bit, wrapping) and magnitude times the CORDIC gain.
    x = np.array(x, dtype=np.int64)
    y = np.array(y, dtype=np.int64)
    z = np.zeros_like(x)
    left = x < 0
    upper = y >= 0
    x, y, z = (np.where(left & upper, y, np.where(left, -y, x)),
               np.where(left & upper, -x, np.where(left, x, y)),
               np.where(left & upper, QUARTER, np.where(left, -QUARTER, 0)))
    for step in range(CORDIC_STEPS):
        up = y >= 0
        x, y, z = (np.where(up, x + (y >> step), x - (y >> step)),
                   np.where(up, y - (x >> step), y + (x >> step)),
                   np.where(up, z + CORDIC_ATAN[step], z - CORDIC_ATAN[step]))
    return wrap(rnd(z, ANGLE_GUARD), 16), x


def cordic_rotate(x, y, angle):
    # Rotates (x, y) by angle (2^-16 turns). The result carries the CORDIC gain.
    x = np.array(x, dtype=np.int64)
    y = np.array(y, dtype=np.int64)
    z = wrap(angle, 16) << ANGLE_GUARD
    plus = z > QUARTER
    minus = z < -QUARTER
    x, y, z = (np.where(plus, -y, np.where(minus, y, x)),
               np.where(plus, x, np.where(minus, -x, y)),
               np.where(plus, z - QUARTER, np.where(minus, z + QUARTER, z)))
    for step in range(CORDIC_STEPS):
        up = z >= 0
        x, y, z = (np.where(up, x - (y >> step), x + (y >> step)),
                   np.where(up, y + (x >> step), y - (x >> step)),
                   np.where(up, z - CORDIC_ATAN[step], z + CORDIC_ATAN[step]))
    return x, y


def steering_weight(gain, phase):
    start = rnd(np.asarray(gain, dtype=np.int64) * GAIN_SCALE, 10)
    x, y = cordic_rotate(start, np.zeros_like(start), phase)
    return sat(rnd(x, 6), 10), sat(rnd(y, 6), 10)


# FIT

DELAY_STATE_MAX = (1 << 20) - 1
MEAN_SCALE = {2: 32768, 3: 21845, 4: 16384}


@dataclass
class Settings:
    ref_delay: int = 3 << 9          # {int 3, mu 9}
    band_lo: int = 4
    band_hi: int = 28
    mag_threshold: int = 0x100
    delay_shift: int = 2
    phase_shift: int = 2
    gain: list = field(default_factory=lambda: [256] * LANES)


@dataclass
class LoopState:
    delay: list = field(default_factory=lambda: [(3 << 9) << 8] * LANES)   # {int 3, mu 9, frac 8}
    phase: list = field(default_factory=lambda: [0] * LANES)              # 2^16 = one turn
    down_before: list = field(default_factory=lambda: [False] * LANES)

    def words(self, settings):
        weight_i, weight_q = steering_weight(settings.gain, self.phase)
        steer = np.asarray(self.delay, dtype=np.int64) >> 8
        return [int(pack_word(steer[lane] >> 9, steer[lane] & 0x1FF, weight_i[lane], weight_q[lane]))
                for lane in range(LANES)]


def band_bins(settings):
    count = ((settings.band_hi - settings.band_lo) % BINS) + 1
    bins = (settings.band_lo + np.arange(count)) % BINS
    frequency = np.where(bins < BINS // 2, bins, bins - BINS)
    return bins, frequency


def fit(acc_i, acc_q, state, settings, lane_down=(False,) * LANES, void=False):
    # One update: measure every lane against the beam and move the loops. Returns the new state,
    # the four table words (None when the update is void) and what was measured.
    acc_i = np.asarray(acc_i, dtype=np.int64)
    acc_q = np.asarray(acc_q, dtype=np.int64)
    bins, frequency = band_bins(settings)

    # common exponent, 16-bit bins
    shift = max(0, magnitude_bits(acc_i[:, bins], acc_q[:, bins]) - 15)
    c_i = acc_i[:, bins] >> shift
    c_q = acc_q[:, bins] >> shift

    # adjacent-bin products
    pair_i = (c_i[:, 1:] * c_i[:, :-1] + c_q[:, 1:] * c_q[:, :-1]).sum(axis=1)
    pair_q = (c_q[:, 1:] * c_i[:, :-1] - c_i[:, 1:] * c_q[:, :-1]).sum(axis=1)
    slope = np.zeros(LANES, dtype=np.int64)
    for lane in range(LANES):
        norm = max(0, magnitude_bits(pair_i[lane], pair_q[lane]) - 19)
        slope[lane] = cordic_vector(pair_i[lane] >> norm, pair_q[lane] >> norm)[0]
    measured_delay = -slope                                    # 2^-10 samples

    # derotation and phase
    measured_phase = np.zeros(LANES, dtype=np.int64)
    magnitude = np.zeros(LANES, dtype=np.int64)
    strength = [0] * LANES
    strong = np.zeros(LANES, dtype=bool)
    for lane in range(LANES):
        angle = wrap(-slope[lane] * frequency, 16)
        rotated_i, rotated_q = cordic_rotate(c_i[lane], c_q[lane], angle)
        sum_i = int(rotated_i.sum())
        sum_q = int(rotated_q.sum())
        norm = max(0, magnitude_bits(sum_i, sum_q) - 19)
        phase, length = cordic_vector(sum_i >> norm, sum_q >> norm)
        measured_phase[lane] = phase
        magnitude[lane] = length
        strength[lane] = int(length) << (shift + norm)
        # a zero sum of either kind vectors to a meaningless angle, so its lane is weak at every threshold
        strong[lane] = (length > 0 and (pair_i[lane] != 0 or pair_q[lane] != 0)
                        and strength[lane] >= settings.mag_threshold)

    lane_down = [bool(v) for v in lane_down]
    active = [strong[lane] and not lane_down[lane] and not state.down_before[lane] for lane in range(LANES)]
    report = {"delay": measured_delay, "phase": measured_phase, "magnitude": magnitude,
              "strength": strength, "shift": shift, "active": active}
    if void:
        held = [before or down for before, down in zip(state.down_before, lane_down)]
        return LoopState(list(state.delay), list(state.phase), held), None, report

    new = LoopState(list(state.delay), list(state.phase), lane_down)
    lanes = [lane for lane in range(LANES) if active[lane]]
    if len(lanes) >= 2:
        scale = MEAN_SCALE[len(lanes)]

        # delay loop, mean held at ref_delay
        mean_delay = int(rnd(sum(int(measured_delay[lane]) for lane in lanes) * scale, 16))
        for lane in lanes:
            target = (settings.ref_delay << 8) - (int(measured_delay[lane]) - mean_delay) * 128
            step = (target - state.delay[lane]) >> settings.delay_shift
            new.delay[lane] = int(np.clip(state.delay[lane] + step, 0, DELAY_STATE_MAX))

        # phase loop, mean held at zero
        reference = int(measured_phase[lanes[0]])
        offset = {lane: int(wrap(int(measured_phase[lane]) - reference, 16)) for lane in lanes}
        mean_offset = int(rnd(sum(offset.values()) * scale, 16))
        for lane in lanes:
            target = int(wrap(mean_offset - offset[lane], 16))
            step = int(wrap(target - state.phase[lane], 16)) >> settings.phase_shift
            new.phase[lane] = int(wrap(state.phase[lane] + step, 16))
    report["active"] = [lane in lanes and len(lanes) >= 2 for lane in range(LANES)]
    return new, new.words(settings), report


def track_update(lane_snapshots, beam_snap, state, settings, lane_down=(False,) * LANES, void=False,
                 constants=None):
    # The lane snapshots are four (I, Q) pairs of 512 samples as received, and beam_snap is the
    # 8-bit beam snapshot from the same cycles.
    if constants is None:
        constants = channelizer_constants()
    beam_bins = channelize(beam_snap[0], beam_snap[1], constants)
    acc_i = []
    acc_q = []
    for lane in range(LANES):
        lane_bins = channelize(lane_snapshots[lane][0], lane_snapshots[lane][1], constants)
        total_i, total_q = correlate(lane_bins, beam_bins)
        acc_i.append(total_i)
        acc_q.append(total_q)
    acc_i = np.array(acc_i)
    acc_q = np.array(acc_q)
    new, words, report = fit(acc_i, acc_q, state, settings, lane_down, void)
    report["acc_i"] = acc_i
    report["acc_q"] = acc_q
    return new, words, report


# SCENE

# Floating point, for the tests and vectors only. It is no part of the design.


def wideband_source(count, band=0.5, rng=None):
    # Complex noise flat over |w| < band * pi, unit power, on a circular block.
    rng = np.random.default_rng(1) if rng is None else rng
    spectrum = rng.standard_normal(count) + 1j * rng.standard_normal(count)
    frequency = np.fft.fftfreq(count) * 2.0
    spectrum[np.abs(frequency) >= band] = 0.0
    signal = np.fft.ifft(spectrum)
    return spectrum / np.sqrt(np.mean(np.abs(signal) ** 2)), frequency


def array_inputs(spectrum, frequency, delays, phases, rms=24.0, noise_rms=0.0, rng=None):
    # Each lane sees the source delayed by its own delay (samples) and turned by its phase
    # (radians), with its own receiver noise, quantized to 8 bits.
    rng = np.random.default_rng(2) if rng is None else rng
    count = spectrum.size
    lanes = []
    for delay, phase in zip(delays, phases):
        lane = np.fft.ifft(spectrum * np.exp(-1j * np.pi * frequency * delay)) * np.exp(1j * phase) * rms
        lane = lane + noise_rms * (rng.standard_normal(count) + 1j * rng.standard_normal(count)) / np.sqrt(2)
        lanes.append((np.clip(np.round(lane.real), -128, 127).astype(np.int64),
                      np.clip(np.round(lane.imag), -128, 127).astype(np.int64)))
    return lanes


def run_tracking(lanes, state, settings, updates, taps=4, beam_lag=12, start=2048, spacing=4096,
                 lane_down_at=None):
    # Closed loop over whole updates. The beam is recomputed with each update's words, and its
    # snapshot is taken beam_lag samples behind the lanes', as the pipeline would.
    table = farrow_table(taps)
    constants = channelizer_constants()
    history = []
    for update in range(updates):
        words = state.words(settings)
        first = start + update * spacing
        if first + 512 > lanes[0][0].size:
            raise ValueError("scene too short for the requested updates")
        down = lane_down_at(update) if lane_down_at else (False,) * LANES
        block = slice(first - beam_lag - 64, first - beam_lag + 512)
        block_lanes = [(np.where(down[lane], 0, lanes[lane][0][block]),
                        np.where(down[lane], 0, lanes[lane][1][block])) for lane in range(LANES)]
        beam_i, beam_q = beam([lane[0] for lane in block_lanes], [lane[1] for lane in block_lanes],
                              words, taps, table)
        snap_beam = beam_snapshot(beam_i[64:], beam_q[64:])
        snap_lanes = [(np.where(down[lane], 0, lanes[lane][0][first:first + 512]),
                       np.where(down[lane], 0, lanes[lane][1][first:first + 512])) for lane in range(LANES)]
        state, new_words, report = track_update(snap_lanes, snap_beam, state, settings, down,
                                                constants=constants)
        history.append((state, new_words, report))
    return state, history


# TEST VECTORS


def hex_lines(values, digits):
    mask = (1 << (4 * digits)) - 1
    return [f"{int(v) & mask:0{digits}x}" for v in values]


def write_vectors(out_dir, taps=4, seed=1, count=1024):
    out_dir = pathlib.Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(seed)
    command = f"model/saury_model.py vectors --taps {taps} --seed {seed}"
    spectrum, frequency = wideband_source(count, rng=rng)
    delays = [0.3, -0.7, 1.2, -0.8]
    phases = [0.4, -1.1, 2.0, 0.0]
    lanes = array_inputs(spectrum, frequency, delays, phases, rms=20.0, noise_rms=2.0, rng=rng)

    # steering: every lane starts on its own word, lane 0 crosses an integer boundary at 600
    words = np.zeros((LANES, count), dtype=np.int64)
    starts = [(3, 511, 256, 0), (2, 100, 181, 181), (4, 0, -256, 0), (0, 256, 0, 256)]
    for lane, (delay, mu, weight_i, weight_q) in enumerate(starts):
        words[lane, :] = pack_word(delay, mu, weight_i, weight_q)
    words[0, 600:] = pack_word(4, 1, 256, 0)
    words[3, 800:] = pack_word(7, 511, 200, -150)

    beam_i, beam_q = beam([lane[0] for lane in lanes], [lane[1] for lane in lanes], words, taps)
    snap_i, snap_q = beam_snapshot(beam_i, beam_q)

    def sample(i, q):
        return ((np.asarray(i) & 0xFF) << 8) | (np.asarray(q) & 0xFF)

    files = {
        f"steer_t{taps}_input.hex": (
            "one line per sample n, lanes 3 to 0, 16 bits each as {I[7:0], Q[7:0]}",
            [sum(int(sample(lanes[lane][0][n], lanes[lane][1][n])) << (16 * lane) for lane in range(LANES))
             for n in range(count)], 16),
        f"steer_t{taps}_words.hex": (
            "one line per sample n, the steering words of lanes 3 to 0 that output n carries",
            [sum(int(words[lane, n]) << (32 * lane) for lane in range(LANES)) for n in range(count)], 32),
        f"steer_t{taps}_beam.hex": (
            "one line per output n, beam_data as {I[11:0], Q[11:0]}",
            [((int(beam_i[n]) & 0xFFF) << 12) | (int(beam_q[n]) & 0xFFF) for n in range(count)], 6),
        f"steer_t{taps}_snapshot.hex": (
            "one line per output n, the 8-bit beam snapshot sample as {I[7:0], Q[7:0]}",
            [int(sample(snap_i[n], snap_q[n])) for n in range(count)], 4),
    }

    # tracking: one update from a fixed snapshot
    settings = Settings()
    state = LoopState()
    track_lanes = array_inputs(*wideband_source(4096, rng=rng), delays, phases, rms=24.0, noise_rms=2.0,
                               rng=rng)
    first = 1024
    lag = 12
    reset_words = state.words(settings)
    block = slice(first - lag - 64, first - lag + 512)
    track_beam_i, track_beam_q = beam([lane[0][block] for lane in track_lanes],
                                      [lane[1][block] for lane in track_lanes], reset_words, taps)
    snap_beam = beam_snapshot(track_beam_i[64:], track_beam_q[64:])
    snap_lanes = [(lane[0][first:first + 512], lane[1][first:first + 512]) for lane in track_lanes]
    _, new_words, report = track_update(snap_lanes, snap_beam, state, settings)
    streams = snap_lanes + [snap_beam]
    snapshot_words = []
    for stream_i, stream_q in streams:
        packed = sample(stream_i, stream_q)
        snapshot_words += [int(packed[2 * w]) | (int(packed[2 * w + 1]) << 16) for w in range(256)]
    files["track_snapshot.hex"] = (
        "snapshot RAM words, lanes 0 to 3 then the beam, 256 words each, sample 2w in bits 15:0",
        snapshot_words, 8)
    files["track_acc.hex"] = (
        "correlator accumulators of lanes 0 to 3, bins 0 to 63 in natural order, as {re[31:0], im[31:0]}",
        [((int(report["acc_i"][lane, k]) & 0xFFFFFFFF) << 32) | (int(report["acc_q"][lane, k]) & 0xFFFFFFFF)
         for lane in range(LANES) for k in range(BINS)], 16)
    files["track_words.hex"] = (
        "new steering words of lanes 0 to 3 after one update from the reset state with reset CSRs",
        new_words, 8)

    for name, (meaning, values, digits) in files.items():
        text = [f"// generated by {command}", f"// {meaning}"] + hex_lines(values, digits)
        (out_dir / name).write_text("\n".join(text) + "\n")
    return sorted(files)


# EXACT TRACKING RUN

# Data for the bench's bit-exact run of the tracking path. The lanes repeat every 4,096 samples, so
# every capture holds positions 0 to 511 of the period, and the beam snapshot lags them by the 11
# cycles from the tap register to the beam output register. The run has three updates.
# - Held: the ring loads loop states and gains, and the words committed from them are strobed in.
#   Their gains leave lane 3 alone in the beam.
# - Second: lane 3 falls below MAG_THRESHOLD, so three lanes move, and the ring loads the phase
#   state of one of them during the fit.
# - Third: every lane moves from odd delay states with a delay shift of 0.

EXACT_PERIOD = 4096
EXACT_BEAM_LAG = 11
EXACT_DELAYS = [0.3, -0.7, 1.2, -2.0]
EXACT_PHASES = [0.4, -1.1, 2.0, 0.0]
EXACT_RMS = [24.0, 24.0, 24.0, 8.0]
EXACT_HOLD_GAINS = [0, 0, 0, 500]
EXACT_GAINS = [256, 320, 200, 384]
EXACT_SHIFTS = ((1, 2), (0, 1))    # (delay, phase) of the second and third update
EXACT_BAND = (48, 15)
EXACT_LINES = 65


def exact_snapshots(lanes, words, taps, table):
    history = 64
    index = np.arange(-history, 512) % EXACT_PERIOD
    beam_i, beam_q = beam([lane[0][index] for lane in lanes], [lane[1][index] for lane in lanes],
                          words, taps, table)
    first = history - EXACT_BEAM_LAG
    snap_beam = beam_snapshot(beam_i[first:first + 512], beam_q[first:first + 512])
    snap_lanes = [(lane[0][:512], lane[1][:512]) for lane in lanes]
    return snap_lanes, snap_beam


def exact_accumulators(lane_bins, snap_beam, constants):
    beam_bins = channelize(snap_beam[0], snap_beam[1], constants)
    pairs = [correlate(bins, beam_bins) for bins in lane_bins]
    return np.array([pair[0] for pair in pairs]), np.array([pair[1] for pair in pairs])


def three_lane_mean_differs(total):
    # The three-lane mean multiplies by 5, 17 and 257 in turn. With bit 0 of the two later steps
    # forced to 1 the sum grows by 257 for an even total, which moves the rounding only near a step.
    scaled = ((total * 5 * 17) | 1) * 257 | 1
    return (scaled + 32768) >> 16 != (total * 21845 + 32768) >> 16


def exact_settings(threshold, shifts, gain):
    return Settings(ref_delay=3 << 9, band_lo=EXACT_BAND[0], band_hi=EXACT_BAND[1], mag_threshold=threshold,
                    delay_shift=shifts[0], phase_shift=shifts[1], gain=list(gain))


def exact_scenario(seed, taps):
    rng = np.random.default_rng(seed)
    table = farrow_table(taps)
    constants = channelizer_constants()
    spectrum, frequency = wideband_source(EXACT_PERIOD, rng=rng)
    lanes = []
    for lane in range(LANES):
        lanes += array_inputs(spectrum, frequency, EXACT_DELAYS[lane:lane + 1], EXACT_PHASES[lane:lane + 1],
                              rms=EXACT_RMS[lane], noise_rms=2.0, rng=rng)

    # held update, steered by the reset word
    reset_words = [int(pack_word(3, 0, 256, 0))] * LANES
    snap_lanes, snap_beam = exact_snapshots(lanes, reset_words, taps, table)
    lane_bins = [channelize(lane[0], lane[1], constants) for lane in snap_lanes]

    # The delay of lane 3 in the held words sets the beam's lag behind lanes 0 to 2, and so the sum
    # of their measured delays. It is stepped until that sum lands where a fault in the low bit of
    # the three-lane mean would move the mean.
    hold_phase = [int(rng.integers(0, 65536)) for _ in range(LANES)]
    for step in range(4 * 512):
        hold = LoopState([(3 << 17) + 0x155] * 3 + [(step << 8) | 0x2b], list(hold_phase))
        hold_words = hold.words(exact_settings(0, (2, 2), EXACT_HOLD_GAINS))
        _, beam_snap = exact_snapshots(lanes, hold_words, taps, table)
        accumulators = exact_accumulators(lane_bins, beam_snap, constants)
        _, _, probe = fit(*accumulators, hold, exact_settings(0, (2, 2), EXACT_GAINS))
        order = [int(lane) for lane in np.argsort(probe["strength"])]
        low = probe["strength"][order[0]]
        high = probe["strength"][order[1]]
        if high - low < 4:
            continue
        second = exact_settings((low + high) // 2 + 1, EXACT_SHIFTS[0], EXACT_GAINS)
        after_second, _, report = fit(*accumulators, hold, second)
        lanes_on = [lane for lane in range(LANES) if report["active"][lane]]
        total = sum(int(report["delay"][lane]) for lane in lanes_on)
        if len(lanes_on) == 3 and three_lane_mean_differs(total):
            break
    else:
        raise RuntimeError(f"no held delay for lane 3 moves the three-lane mean, seed {seed}")

    # A ring load of the middle active lane's phase during the fit stays, where the loop would have
    # moved it.
    loaded_lane = lanes_on[1]
    for _ in range(100):
        loaded_phase = int(rng.integers(0, 65536))
        moved = LoopState(list(hold.delay), list(hold.phase))
        moved.phase[loaded_lane] = loaded_phase
        moved_state, _, _ = fit(*accumulators, moved, second)
        if moved_state.phase[loaded_lane] != loaded_phase:
            break
    else:
        raise RuntimeError("the loop leaves every phase load in place")
    after_second.phase[loaded_lane] = loaded_phase

    # third update, all lanes from odd delay states
    third = exact_settings(min(probe["strength"]) // 2, EXACT_SHIFTS[1], EXACT_GAINS)
    start = LoopState([(3 << 17) + int(rng.integers(-65536, 65536)) | 1 for _ in range(LANES)],
                      [int(rng.integers(0, 65536)) for _ in range(LANES)])
    after_third, words_third, report_third = fit(*accumulators, start, third)
    if not all(report_third["active"]):
        raise RuntimeError("a lane is inactive in the third update")
    return {
        "lanes": lanes, "snap_lanes": snap_lanes, "snap_beam": snap_beam, "hold": hold,
        "hold_words": hold_words, "second": second, "after_second": after_second,
        "words_second": after_second.words(second), "loaded_lane": loaded_lane, "loaded_phase": loaded_phase,
        "active_second": lanes_on, "three_lane_total": total, "start": start, "third": third,
        "after_third": after_third, "words_third": words_third,
    }


def write_exact(out_dir, taps=3, seed=1):
    out_dir = pathlib.Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    command = f"model/saury_model.py exact --taps {taps} --seed {seed}"
    scene = exact_scenario(seed, taps)

    def sample(i, q):
        return ((np.asarray(i) & 0xFF) << 8) | (np.asarray(q) & 0xFF)

    packed = [sample(lane[0], lane[1]) for lane in scene["lanes"]]
    snapshot_words = []
    for stream_i, stream_q in scene["snap_lanes"] + [scene["snap_beam"]]:
        words = sample(stream_i, stream_q)
        snapshot_words += [int(words[2 * w]) | (int(words[2 * w + 1]) << 16) for w in range(256)]

    def settings_words(settings):
        return [settings.delay_shift | (settings.phase_shift << 8), settings.mag_threshold] + list(settings.gain)

    def state_words(state):
        return list(state.delay) + [value & 0xFFFF for value in state.phase]

    second = scene["second"]
    expect = [0x5A77_0000 + EXACT_LINES, second.band_lo | (second.band_hi << 8), second.ref_delay]
    expect += state_words(scene["hold"]) + EXACT_HOLD_GAINS + scene["hold_words"]
    expect += settings_words(second) + [scene["loaded_lane"], scene["loaded_phase"]]
    expect += state_words(scene["after_second"]) + scene["words_second"]
    expect += state_words(scene["start"]) + settings_words(scene["third"])
    expect += state_words(scene["after_third"]) + scene["words_third"]
    assert len(expect) == EXACT_LINES

    files = {
        "track_exact_input.hex": (
            "one line per position of the 4,096-sample period, lanes 3 to 0, 16 bits each as {I[7:0], Q[7:0]}",
            [sum(int(packed[lane][p]) << (16 * lane) for lane in range(LANES)) for p in range(EXACT_PERIOD)], 16),
        "track_exact_snapshot.hex": (
            "snapshot words of a capture of positions 0 to 511 under the reset word, lanes 0 to 3 then the beam",
            snapshot_words, 8),
        "track_exact_expect.hex": (
            "marker, PASSBAND, REF_DELAY; held update: 4 delay and 4 phase states, 4 gains, 4 words; "
            "second update: LOOP_SHIFT, MAG_THRESHOLD, 4 gains, lane and value of the phase load, "
            "4 delay and 4 phase states, 4 words; third update: 4 delay and 4 phase states loaded, LOOP_SHIFT, "
            "MAG_THRESHOLD, 4 gains, 4 delay and 4 phase states, 4 words",
            expect, 8),
    }
    for name, (meaning, values, digits) in files.items():
        text = [f"// generated by {command}", f"// {meaning}"] + hex_lines(values, digits)
        (out_dir / name).write_text("\n".join(text) + "\n")
    note = (f"second update: lanes {scene['active_second']} active, delay sum {scene['three_lane_total']}, "
            f"phase of lane {scene['loaded_lane']} loaded during the fit")
    return sorted(files), note


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write $readmemh vectors")
    vectors.add_argument("--out", default=str(ROOT / "tests/cases"))
    vectors.add_argument("--taps", type=int, default=4, choices=(3, 4, 5, 6))
    vectors.add_argument("--seed", type=int, default=1)
    exact = commands.add_parser("exact", help="write the data of the bench's bit-exact tracking run")
    exact.add_argument("--out", default=str(ROOT / "tests/cases"))
    exact.add_argument("--taps", type=int, default=3, choices=(3, 4, 5, 6))
    exact.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.command == "vectors":
        for name in write_vectors(args.out, args.taps, args.seed):
            print(pathlib.Path(args.out) / name)
    elif args.command == "exact":
        names, note = write_exact(args.out, args.taps, args.seed)
        for name in names:
            print(pathlib.Path(args.out) / name)
        print(note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
