#!/usr/bin/env python3
"""Writes the top-level testbench cases into tests/cases/ from the reference model."""

import argparse
import cmath
import filecmp
import math
import os
import random
import sys
import tempfile
from fractions import Fraction

import minyar_model as model

N = model.NUM_BINS
REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUT = os.path.join(REPO, "tests", "cases")

AMPLITUDE = 90
GAIN_LOG2 = 10
COEF_SHIFT = 23
DET_FLOOR = 16384

# One DFT kernel for every transform, so the vectors do not depend on an FFT library
KERNEL = [cmath.exp(2j * math.pi * m / N) for m in range(N)]


def dft(x):
    return [sum(x[n] * KERNEL[(-k * n) % N] for n in range(N)) for k in range(N)]


def idft(spectrum):
    return [sum(spectrum[k] * KERNEL[(k * n) % N] for k in range(N)) / N for n in range(N)]


def quantize8(value):
    return max(-128, min(127, math.floor(value + 0.5)))


def frequency(k):
    return model.frequency_index(k)


# Training sequence and its spectrum words
def zadoff_chu(root):
    sequence = []
    for n in range(N):
        value = AMPLITUDE * cmath.exp(-1j * math.pi * root * n * n / N)
        sequence.append(complex(quantize8(value.real), quantize8(value.imag)))
    return sequence


def spectrum_words(tx_spectrum):
    words = []
    scale = 2 ** (15 + GAIN_LOG2)
    for value in tx_spectrum:
        c = scale * value.conjugate() / abs(value) ** 2
        part_i = math.floor(c.real + 0.5)
        part_q = math.floor(c.imag + 0.5)
        if max(abs(part_i), abs(part_q)) > 32767:
            raise ValueError("sequence term does not fit 16 bits")
        words.append(model.pack_complex((part_i, part_q)))
    return words


class Training:
    def __init__(self, root):
        self.root = root
        self.symbols = zadoff_chu(root)
        self.spectrum = dft(self.symbols)
        self.seq = spectrum_words(self.spectrum)


# Channels
def random_complex(rng, sigma):
    return complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma))


def inverse(h):
    hxx, hxy, hyx, hyy = h
    det = hxx * hyy - hxy * hyx
    return (hyy / det, -hxy / det, -hyx / det, hxx / det)


def peak_input(h):
    hxx, hxy, hyx, hyy = h
    return max(abs(hxx + hxy), abs(hxx - hxy), abs(hyx + hyy), abs(hyx - hyy))


def healthy_matrix(rng, peak=0.95, min_det=0.2, max_inverse=3.0):
    while True:
        h = tuple(random_complex(rng, 0.5) for _ in range(4))
        scale = peak / peak_input(h)
        h = tuple(scale * v for v in h)
        det = h[0] * h[3] - h[1] * h[2]
        if abs(det) >= min_det and max(abs(v) for v in inverse(h)) <= max_inverse:
            return h


class SmoothChannel:
    """A matrix with a slight tilt across frequency, common skew and dispersion phase."""

    def __init__(self, rng, skew=0.0, dispersion=0.0, tilt=0.08):
        self.base = healthy_matrix(rng, peak=0.85)
        self.tilt = tuple(random_complex(rng, tilt) for _ in range(4))
        self.skew = skew
        self.dispersion = dispersion
        self.overrides = {}

    def common_phase(self, f):
        return -2.0 * math.pi * self.skew * f / N + self.dispersion * f * f

    def matrix(self, k, laser_phase=0.0):
        f = frequency(k)
        if k in self.overrides:
            h = self.overrides[k]
        else:
            h = tuple(b + t * f / 128.0 for b, t in zip(self.base, self.tilt))
        rotation = cmath.exp(1j * (laser_phase + self.common_phase(f)))
        return tuple(rotation * v for v in h)


class DistinctChannel:
    """An independent random matrix in every bin."""

    def __init__(self, rng):
        self.bins = [healthy_matrix(rng, peak=0.7, min_det=0.0, max_inverse=1e9) for _ in range(N)]

    def matrix(self, k, laser_phase=0.0):
        rotation = cmath.exp(1j * laser_phase)
        return tuple(rotation * v for v in self.bins[k])


# Received pair
def received_pair(training, matrices, noise, rng):
    """matrices[k] is the channel of bin k; returns (beats, clipped part count)."""
    spectra = [[], [], [], []]
    for k in range(N):
        hxx, hxy, hyx, hyy = matrices[k]
        s = training.spectrum[k]
        spectra[0].append((hxx + hxy) * s)
        spectra[1].append((hyx + hyy) * s)
        spectra[2].append((hxx - hxy) * s)
        spectra[3].append((hyx - hyy) * s)
    waves = [idft(spectrum) for spectrum in spectra]

    clipped = 0
    blocks = ([], [])
    for n in range(N):
        parts = []
        for wave in waves:
            for value in (wave[n].real, wave[n].imag):
                value += rng.gauss(0.0, noise) if noise else 0.0
                if value >= 127.5 or value < -128.5:
                    clipped += 1
                parts.append(quantize8(value))
        blocks[0].append(((parts[0], parts[1]), (parts[2], parts[3])))
        blocks[1].append(((parts[4], parts[5]), (parts[6], parts[7])))
    return model.make_beats(blocks[0], blocks[1]), clipped


def channel_pairs(training, channel, phases, noise, rng):
    pairs = []
    clipped = 0
    for phase in phases:
        matrices = [channel.matrix(k, phase) for k in range(N)]
        beats, count = received_pair(training, matrices, noise, rng)
        pairs.append(beats)
        clipped += count
    return pairs, clipped


def wander(rng, count, step=0.35):
    phase = rng.uniform(-math.pi, math.pi)
    phases = []
    for _ in range(count):
        phases.append(phase)
        phase += rng.gauss(0.0, step)
    return phases


# Case container
class Case:
    def __init__(self, name, training_seq, repeats, pairs, det_floor=DET_FLOOR,
                 coef_shift=COEF_SHIFT, pair_repeat=0, num_estimates=None, note=""):
        self.name = name
        self.seq = training_seq
        self.repeats = repeats
        self.pairs = pairs
        self.det_floor = det_floor
        self.coef_shift = coef_shift
        self.pair_repeat = pair_repeat
        if num_estimates is None:
            num_estimates = len(pairs) // repeats
        self.num_estimates = num_estimates
        self.note = note
        self.results = []
        self.traces = []

    def estimate_pairs(self, index):
        if self.pair_repeat:
            return [self.pairs[0]] * self.repeats
        return self.pairs[index * self.repeats:(index + 1) * self.repeats]

    def run(self):
        if not self.pair_repeat and len(self.pairs) != self.num_estimates * self.repeats:
            raise ValueError(f"{self.name}: pair count does not match the estimates")
        for index in range(self.num_estimates):
            trace = model.estimate_trace(self.estimate_pairs(index), self.seq, self.repeats,
                                         self.det_floor, self.coef_shift)
            self.traces.append(trace)
            self.results.append((trace["coef"], trace["fit"]))
        return self


def coefficients(trace):
    """W of every bin as {k: (Wxx, Wxy, Wyx, Wyy)}."""
    table = {}
    for k, data in trace["coef"]:
        table[k] = tuple(model.unpack_complex(data >> (32 * e)) for e in range(4))
    return table


def flagged_bins(trace):
    order = model.frequency_order()
    return {order[i] for i, (_, flagged) in enumerate(trace["dets"]) if flagged}


def average_det_ratio(trace, k, repeats, det_floor):
    det = model.determinant(trace["A"][k])
    return max(abs(det[0]), abs(det[1])) / (repeats * repeats * det_floor)


class CheckError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckError(message)


# Cases
def case_workload():
    rng = random.Random(101)
    training = Training(1)
    channel = SmoothChannel(rng, skew=rng.uniform(-2, 2), dispersion=rng.uniform(-2e-4, 2e-4))
    pairs, clipped = channel_pairs(training, channel, [rng.uniform(-math.pi, math.pi)], 0.7, rng)
    case = Case("workload", training.seq, 16, pairs, pair_repeat=1, num_estimates=1,
                note=f"{clipped} input parts clipped")
    return [case.run()]


def case_channels_r1():
    rng = random.Random(102)
    training = Training(1)
    pairs = []
    clipped = 0
    for _ in range(3):
        channel = SmoothChannel(rng, skew=rng.uniform(-3, 3), dispersion=rng.uniform(-3e-4, 3e-4))
        more, count = channel_pairs(training, channel, [rng.uniform(-math.pi, math.pi)], 0.7, rng)
        pairs += more
        clipped += count
    return [Case("channels_r1", training.seq, 1, pairs, note=f"{clipped} input parts clipped").run()]


def case_channels_r3():
    rng = random.Random(103)
    training = Training(3)
    channel = SmoothChannel(rng, skew=1.7, dispersion=2.5e-4)
    pairs, clipped = channel_pairs(training, channel, wander(rng, 3, 0.6), 0.7, rng)
    return [Case("channels_r3", training.seq, 3, pairs, note=f"{clipped} input parts clipped").run()]


def case_channels_r16():
    rng = random.Random(104)
    training = Training(1)
    channel = SmoothChannel(rng, skew=-0.6, dispersion=-1e-4)
    pairs, clipped = channel_pairs(training, channel, wander(rng, 16, 0.5), 0.7, rng)
    return [Case("channels_r16", training.seq, 16, pairs, note=f"{clipped} input parts clipped").run()]


def case_overflow():
    # A square-clipped tone at one bin puts about 41,000 into one matrix part,
    # which clips on the first repeat and exceeds 32767 again once rotated.
    tone_bin = 5
    repeats = 16

    def tone_pair(phase):
        block1 = []
        block2 = []
        for n in range(N):
            angle = 2.0 * math.pi * tone_bin * n / N + phase
            part = (127 if math.cos(angle) >= 0 else -127, 127 if math.sin(angle) >= 0 else -127)
            block1.append((part, part))
            block2.append((part, (-part[0], -part[1])))
        return model.make_beats(block1, block2)

    phases = [0.1] + [0.1 + 0.7 + 0.01 * r for r in range(1, repeats)]
    pairs = [tone_pair(phase) for phase in phases]

    set_a, set_b = model.load_pair(pairs[0])
    x1, y1, x2, y2 = model.spectra_word(model.fft_set(set_a), model.fft_set(set_b), tone_bin)
    peak = model.cadd(x1, x2)
    magnitude = math.hypot(*peak)
    seq = [model.pack_complex((16384, 0))] * N
    seq[tone_bin] = model.pack_complex((math.floor(32767 * peak[0] / magnitude + 0.5),
                                        math.floor(-32767 * peak[1] / magnitude + 0.5)))
    case = Case("overflow", seq, repeats, pairs).run()
    trace = case.traces[0]

    first = trace["M"][0][tone_bin]
    require(32767 in (first[0][0], first[3][0]), "overflow: first repeat does not clip")
    rotated = [model.rotated_part(trace["M"][r][tone_bin][0], trace["w"][r - 1])[0]
               for r in range(1, repeats)]
    require(max(rotated) > 32767, "overflow: no rotated part exceeds 32767")
    unsaturated = first[0][0] + sum(rotated)
    require(unsaturated >= 1 << 19, "overflow: the unsaturated sum would not wrap")
    require(trace["A"][tone_bin][0][0] == 16 * 32767, "overflow: running sum is not 16 x 32767")
    case.note = (f"first M {first[0][0]}, rotated max {max(rotated)}, "
                 f"unsaturated sum {unsaturated}, A {trace['A'][tone_bin][0][0]}")
    return [case]


def case_distinct_bins():
    rng = random.Random(106)
    training = Training(5)
    channel = DistinctChannel(rng)
    pairs, clipped = channel_pairs(training, channel, wander(rng, 2, 0.8), 0.7, rng)
    return [Case("distinct_bins", training.seq, 2, pairs, note=f"{clipped} input parts clipped").run()]


def case_scale():
    rng = random.Random(107)
    training = Training(1)
    channel = SmoothChannel(rng, skew=0.8, dispersion=1.5e-4)
    pair, clipped = channel_pairs(training, channel, [0.0], 0.0, rng)
    cases = [Case(f"scale_r{r}", training.seq, r, pair * r, note=f"{clipped} input parts clipped").run()
             for r in (1, 3, 16)]

    tables = [coefficients(case.traces[0]) for case in cases]
    worst = 0
    for k in range(N):
        for e in range(4):
            for part in range(2):
                values = [table[k][e][part] for table in tables]
                worst = max(worst, max(values) - min(values))
    require(worst <= 1, f"scale: coefficients differ by {worst} LSB across R")
    for case in cases:
        case.note += f", largest difference across R {worst} LSB"
    return cases


def naive_fit(dets):
    """Fit that unwraps through every bin, flagged ones included, and fits all of them."""
    points = []
    theta_prev = None
    u = 0
    for position, (D, _) in enumerate(dets):
        theta = model.cordic_vector(*D)
        u = theta if theta_prev is None else u + model.wrap16(theta - theta_prev)
        theta_prev = theta
        points.append((position - 128, u))
    return model.fit_points(points)


def independent_fit(dets, skip_positions):
    """Unwrap and fit from first principles, over all bins except skip_positions."""
    points = []
    theta_prev = None
    u = 0
    for position, (D, _) in enumerate(dets):
        if position in skip_positions:
            continue
        theta = model.cordic_vector(*D)
        if theta_prev is not None:
            step = (theta - theta_prev + 32768) % 65536 - 32768
            u += step
        else:
            u = theta
        theta_prev = theta
        points.append((position - 128, u))
    count = len(points)
    sums = [sum(f ** j for f, _ in points) for j in range(5)]
    moments = [sum(v * f ** j for f, v in points) for j in range(3)]
    matrix = [[Fraction(sums[r + c]) for c in range(3)] + [Fraction(moments[r])] for r in range(3)]
    for pivot in range(3):
        for row in range(pivot + 1, 3):
            factor = matrix[row][pivot] / matrix[pivot][pivot]
            matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[pivot])]
    solution = [Fraction(0)] * 3
    for row in (2, 1, 0):
        rest = sum(matrix[row][c] * solution[c] for c in range(row + 1, 3))
        solution[row] = (matrix[row][3] - rest) / matrix[row][row]
    scaled = [solution[0], solution[1] * 256, solution[2] * 65536]
    return count, tuple(math.floor(v + Fraction(1, 2)) for v in scaled)


def case_weak_bin():
    # The weak bin's determinant phase is set opposite the mean of its neighbours, so an
    # unwrap through it slips by a full turn for every later bin.
    rng = random.Random(108)
    training = Training(1)
    det_floor = 65536
    weak_bin = 40
    channel = SmoothChannel(rng, skew=-8.0, dispersion=0.0, tilt=0.0)

    def det_phase(k):
        h = channel.matrix(k)
        return cmath.phase(h[0] * h[3] - h[1] * h[2])

    before = det_phase(weak_bin - 1)
    step = cmath.phase(cmath.exp(1j * (det_phase(weak_bin + 1) - before)))
    target = before + step / 2 + math.pi
    h = 0.5 * cmath.exp(1j * 0.4)
    delta = 0.03 / h * cmath.exp(1j * target)
    common = cmath.exp(-1j * channel.common_phase(frequency(weak_bin)))
    channel.overrides[weak_bin] = tuple(common * v for v in (h, h, h, h + delta))

    pairs, _ = channel_pairs(training, channel, [0.0], 0.0, rng)
    case = Case("weak_bin", training.seq, 1, pairs, det_floor=det_floor).run()
    trace = case.traces[0]
    dets = trace["dets"]
    fit = trace["fit"]
    position = model.frequency_order().index(weak_bin)

    require(flagged_bins(trace) == {weak_bin}, f"weak_bin: flagged bins {sorted(flagged_bins(trace))}")
    count, reference = independent_fit(dets, {position})
    require(fit[0] == 1 and fit[1:4] == reference, f"weak_bin: fit {fit} against {reference}")
    naive = naive_fit(dets)
    require(naive[1:4] != fit[1:4], "weak_bin: naive unwrap gives the same fit")
    case.note = (f"weak bin {weak_bin} ratio {average_det_ratio(trace, weak_bin, 1, det_floor):.3f}, "
                 f"fit {fit[1:4]}, naive {naive[1:4]}")
    return [case]


def case_near_floor():
    # Two bins are tuned until the first repeat puts their average determinant just above
    # and just below DET_FLOOR; the R = 16 estimate must judge them alike.
    rng = random.Random(109)
    training = Training(1)
    det_floor = 50000
    bins = {60: 1.015, 200: 0.985}
    channel = SmoothChannel(rng, skew=0.5, dispersion=5e-5)
    phases = wander(rng, 16, 0.4)
    base_size = math.sqrt(det_floor) / 2 ** GAIN_LOG2

    def set_bin(k, size):
        common = cmath.exp(-1j * channel.common_phase(frequency(k)))
        channel.overrides[k] = tuple(common * v for v in (size, 0.02 * size, -0.03j * size, size))

    for k in bins:
        set_bin(k, base_size)
    for k, target in bins.items():
        best = None
        for step in range(-30, 31):
            size = base_size * math.sqrt(target) * (1 + 0.002 * step)
            set_bin(k, size)
            pair, _ = channel_pairs(training, channel, phases[:1], 0.0, random.Random(0))
            trace = model.estimate_trace(pair, training.seq, 1, det_floor, COEF_SHIFT)
            ratio = average_det_ratio(trace, k, 1, det_floor)
            if (ratio > 1) == (target > 1) and (best is None or abs(ratio - target) < abs(best[1] - target)):
                best = (size, ratio)
        require(best is not None, f"near_floor: bin {k} cannot be tuned")
        set_bin(k, best[0])

    pairs, _ = channel_pairs(training, channel, phases, 0.0, random.Random(0))
    cases = [Case("near_floor_r1", training.seq, 1, pairs[:1], det_floor=det_floor).run(),
             Case("near_floor_r16", training.seq, 16, pairs, det_floor=det_floor).run()]
    ratios = []
    for case in cases:
        trace = case.traces[0]
        flagged = flagged_bins(trace)
        ratios.append({k: average_det_ratio(trace, k, case.repeats, det_floor) for k in bins})
        for k, target in bins.items():
            require((k in flagged) == (target < 1), f"{case.name}: bin {k} judged wrongly")
    for case in cases:
        case.note = ", ".join(f"bin {k} det/floor R=1 {ratios[0][k]:.4f} R=16 {ratios[1][k]:.4f}"
                              for k in bins)
    return cases


def case_high_shift():
    # COEF_SHIFT of 40 takes every bin through the left-shift branch of the inversion (s <= 0).
    # The channel is diagonal and noise-free, so Mxy is exactly zero and Wxy must come out 0
    # while every other coefficient saturates.
    rng = random.Random(110)
    training = Training(1)
    channel = SmoothChannel(rng, skew=0.3, dispersion=0.0)
    channel.base = (0.6 * cmath.exp(0.4j), 0, 0, 0.7 * cmath.exp(-1.1j))
    channel.tilt = (0.05, 0, 0, -0.04j)
    pairs, _ = channel_pairs(training, channel, [0.0], 0.0, rng)
    case = Case("high_shift", training.seq, 1, pairs, coef_shift=40).run()
    trace = case.traces[0]

    shifts = [33 + model.normalize_det(model.determinant(trace["A"][k]))[0] - 40 for k in range(N)]
    require(max(shifts) <= 0, "high_shift: some bin does not take the left shift")
    table = coefficients(trace)
    zero = sum(1 for k in range(N) if table[k][1] == (0, 0))
    require(zero == N, f"high_shift: Wxy is zero in only {zero} bins")
    case.note = f"s from {min(shifts)} to {max(shifts)}, Wxy zero in {zero} bins"
    return [case]


def coefficients_with_q(A_bin, R, coef_shift, q):
    """W of one bin as invert_bin gives it, but from the reciprocal q."""
    n, D = model.normalize_det(model.determinant(A_bin))
    z = model.crnd(model.cmul(model.conj(D), (q, 0)), 21)
    s = 33 + n - coef_shift
    axx, axy, ayx, ayy = A_bin
    W = []
    for entry in (ayy, model.cneg(axy), model.cneg(ayx), axx):
        product = model.cmul(entry, z)
        scaled = (R * product[0], R * product[1])
        if s >= 1:
            W.append(model.csat16(model.crnd(scaled, s)))
        else:
            W.append(model.csat16((scaled[0] << -s, scaled[1] << -s)))
    return tuple(W)


def dc_pair(x1, x2, y1, y2):
    """A pair of constant blocks, whose whole spectrum lies in bin 0."""
    return model.make_beats([(x1, y1)] * N, [(x2, y2)] * N)


def case_reciprocal_edge():
    # Bin 0 of each pair gets a determinant whose m puts 2^54 / m just below an integer, with
    # coefficients that change when q is one larger. Constant blocks make bin 0 exact: with C = 256
    # the matrix is [[x1 + x2, x1 - x2], [y1 + y2, y1 - y2]], so det = 2 * K with
    # K = x2 * y1 - x1 * y2. With y2 = 1 and 2^14 <= max |K part| < 2^15, D = 2 * K and
    # m = 4 * |K|^2, so the search runs over N = |K|^2 with N * (q + 1) just above 2^52, then over
    # the signs of K for a z that moves with q, then over y1 for coefficients that move with z.
    # Every other bin is zero and flagged.
    rng = random.Random(111)
    coef_shift = 21
    det_floor = 4096
    window = 1 << 11
    count = 12
    y2 = (1, 0)
    seq = [model.pack_complex((256, 0))] * N
    factors = [(u, v) for u in range(-127, 128) for v in range(-127, 128) if 150 ** 2 <= u * u + v * v < 180 ** 2]
    rng.shuffle(factors)
    factors = factors[:64]
    pairs = []
    edges = []

    def realize(k, y1):
        scale = y1[0] * y1[0] + y1[1] * y1[1]
        ratio = model.cmul(k, model.conj(y1))
        x2 = (math.floor(ratio[0] / scale + 0.5), math.floor(ratio[1] / scale + 0.5))
        x1 = model.csub(model.cmul(x2, y1), k)
        if max(abs(v) for v in x1 + x2) > 127:
            return None
        return x1, x2

    def sensitive(norm):
        q = (1 << 54) // (4 * norm)
        for a in range(max(math.isqrt(norm // 2), 1 << 14), min(math.isqrt(norm), (1 << 15) - 1) + 1):
            b = math.isqrt(norm - a * a)
            if b * b != norm - a * a:
                continue
            for k in ((a, b), (-a, b), (a, -b), (-a, -b), (b, a), (-b, a), (b, -a), (-b, -a)):
                D = (2 * k[0], 2 * k[1])
                if model.crnd(model.cmul(model.conj(D), (q, 0)), 21) == \
                        model.crnd(model.cmul(model.conj(D), (q + 1, 0)), 21):
                    continue
                for y1 in factors:
                    xs = realize(k, y1)
                    if xs is None:
                        continue
                    x1, x2 = xs
                    A = (model.cadd(x1, x2), model.csub(x1, x2), model.cadd(y1, y2), model.csub(y1, y2))
                    W, flagged, got = model.invert_bin(A, 1, det_floor, coef_shift)
                    if flagged or got != D:
                        continue
                    if coefficients_with_q(A, 1, coef_shift, q + 1) != W:
                        return x1, x2, y1
        return None

    quotient = rng.randrange(1 << 23, 1 << 24)
    while len(pairs) < count:
        quotient = quotient + 1 if quotient + 1 < 1 << 24 else 1 << 23
        norm = ((1 << 52) + quotient) // quotient
        if norm * quotient - (1 << 52) > window:
            continue
        found = sensitive(norm)
        if found:
            x1, x2, y1 = found
            pairs.append(dc_pair(x1, x2, y1, y2))
            edges.append(4 * (norm * quotient - (1 << 52)))

    case = Case("reciprocal_edge", seq, 1, pairs, det_floor=det_floor, coef_shift=coef_shift).run()
    for trace in case.traces:
        good = [k for k in range(N) if k not in flagged_bins(trace)]
        require(good == [0], f"reciprocal_edge: good bins {good}")
        require(trace["fit"][0] == 0, "reciprocal_edge: a fit from one good bin is valid")
    case.note = "m * (q + 1) - 2^54 of bin 0: " + " ".join(str(e) for e in edges)
    return [case]


def case_deep_shift():
    # COEF_SHIFT of 63 puts s below -16 in every bin, past the 16-bit window of the output scaling,
    # so every coefficient saturates and the zero Wxy of the diagonal channel stays 0.
    rng = random.Random(112)
    training = Training(1)
    channel = SmoothChannel(rng, skew=-0.4, dispersion=0.0)
    channel.base = (0.5 * cmath.exp(-0.7j), 0, 0, 0.8 * cmath.exp(0.2j))
    channel.tilt = (0.03j, 0, 0, 0.05)
    pairs, _ = channel_pairs(training, channel, [0.0], 0.0, rng)
    case = Case("deep_shift", training.seq, 1, pairs, coef_shift=63).run()
    trace = case.traces[0]

    shifts = [33 + model.normalize_det(model.determinant(trace["A"][k]))[0] - 63 for k in range(N)]
    require(max(shifts) < -16, "deep_shift: some bin keeps s at -16 or above")
    table = coefficients(trace)
    zero = sum(1 for k in range(N) if table[k][1] == (0, 0))
    require(zero == N, f"deep_shift: Wxy is zero in only {zero} bins")
    case.note = f"s from {min(shifts)} to {max(shifts)}"
    return [case]


CASES = [case_workload, case_channels_r1, case_channels_r3, case_channels_r16, case_overflow,
         case_distinct_bins, case_scale, case_weak_bin, case_near_floor, case_high_shift,
         case_reciprocal_edge, case_deep_shift]


# Writing
def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(out, case):
    folder = os.path.join(out, case.name)
    os.makedirs(folder, exist_ok=True)
    config = [case.repeats, case.det_floor, case.coef_shift, len(case.pairs), case.num_estimates,
              case.pair_repeat]
    write_lines(os.path.join(folder, "config.hex"), config, 8)
    write_lines(os.path.join(folder, "seq.hex"), case.seq, 8)
    write_lines(os.path.join(folder, "pairs.hex"), [b for pair in case.pairs for b in pair], 64)
    coef_lines = [model.coef_line(k, data) for coef, _ in case.results for k, data in coef]
    write_lines(os.path.join(folder, "coef.hex"), coef_lines, 34)
    fit_lines = []
    for _, (valid, offset, slope, curve, flag_count) in case.results:
        fit_lines += [model.to_unsigned(offset, 32), model.to_unsigned(slope, 32),
                      model.to_unsigned(curve, 32), valid, flag_count]
    write_lines(os.path.join(folder, "fit.hex"), fit_lines, 8)


README = """\
Testbench cases
===============

Every folder here is generated by ``model/gen_cases.py`` from the reference
model and must not be edited by hand. To regenerate all of them, run
``python3 model/gen_cases.py`` from the repository root. ``python3
model/gen_cases.py --check`` regenerates into a temporary folder and fails
when the result differs from the files here.

Each folder holds ``config.hex``, ``seq.hex``, ``pairs.hex``, ``coef.hex`` and
``fit.hex`` in the case format of the testbench. The training sequence is a
Zadoff-Chu sequence of length 256 (root 1, 3 or 5) with 8-bit parts of
magnitude about 90. The sequence words are
``C[k] = round(2^25 * conj(S[k]) / |S[k]|^2)``, where ``S`` is the DFT of the
quantized sequence, so the matrix ``M`` of a bin is the channel times 2^10.
With ``COEF_SHIFT`` at 23 the coefficients are the inverse channel times
2^13. The ``overflow`` case instead sends a square-clipped tone at bin 5,
with a sequence word of nearly unit magnitude at that bin and 0.5 elsewhere.

{table}

Three entries are written by hand and are not generated: ``checks/`` and
``floorplan_faults.tcl`` make the bad inputs of the project's own checks, and
``handoff_top/`` holds the test top of ``scripts/handoff_check.tcl`` with its
faults.
"""

PURPOSE = {
    "workload": "sustained workload, pair 0 offered continuously",
    "channels_r1": "three channels, one estimate each",
    "channels_r3": "phase wander, skew and dispersion",
    "channels_r16": "phase wander over 16 repeats",
    "overflow": "clipped first repeat, rotated parts saturate",
    "distinct_bins": "a different matrix in every bin",
    "scale_r1": "one channel at R = 1",
    "scale_r3": "the same channel at R = 3",
    "scale_r16": "the same channel at R = 16",
    "weak_bin": "one flagged bin skipped by the unwrap",
    "near_floor_r1": "determinants just above and below the floor",
    "near_floor_r16": "the same bins at R = 16",
    "high_shift": "left-shift branch of the inversion",
    "reciprocal_edge": "2^54 / m just below an integer, one good bin",
    "deep_shift": "s below -16 in every bin",
}


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{str(h):<{w}}" for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(v):<{w}}" for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def write_readme(out, cases):
    header = ("Case", "R", "Pairs", "Estimates", "DET_FLOOR", "COEF_SHIFT", "Purpose")
    rows = [(case.name, case.repeats, len(case.pairs), case.num_estimates, case.det_floor,
             case.coef_shift, PURPOSE[case.name]) for case in cases]
    with open(os.path.join(out, "README.rst"), "w") as handle:
        handle.write(README.format(table=rst_table(header, rows)))


def generate(out, verbose=True):
    os.makedirs(out, exist_ok=True)
    cases = []
    for build in CASES:
        for case in build():
            write_case(out, case)
            cases.append(case)
            if verbose:
                fits = " ".join(f"{fit[:4]}/{fit[4]}" for _, fit in case.results)
                print(f"{case.name:<15} R={case.repeats:<2} pairs={len(case.pairs):<2} "
                      f"estimates={case.num_estimates} fit(valid, offset, slope, curve)/flagged {fits}"
                      + (f"; {case.note}" if case.note else ""))
    write_readme(out, cases)
    return cases


def compare_trees(expected, actual):
    differences = []
    for root, _, files in os.walk(expected):
        for name in files:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, expected)
            other = os.path.join(actual, relative)
            if not os.path.exists(other):
                differences.append(f"missing {relative}")
            elif not filecmp.cmp(path, other, shallow=False):
                differences.append(f"differs {relative}")
    for root, _, files in os.walk(actual):
        for name in files:
            relative = os.path.relpath(os.path.join(root, name), actual)
            # the check scripts keep their own bad-input cases, and the hand-off test top its inputs, beside ours
            if (relative.startswith("checks" + os.sep) or relative.startswith("handoff_top" + os.sep)
                    or relative == "floorplan_faults.tcl"):
                continue
            if not os.path.exists(os.path.join(expected, relative)):
                differences.append(f"not generated {relative}")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with --out")
    args = parser.parse_args()
    try:
        if args.check:
            if not os.path.isdir(args.out):
                print(f"FAIL no cases in {args.out}")
                return 1
            with tempfile.TemporaryDirectory() as scratch:
                generate(scratch, verbose=False)
                differences = compare_trees(scratch, args.out)
            for line in differences:
                print(f"FAIL {line}")
            if differences:
                return 1
            print(f"PASS {args.out} matches the generator")
            return 0
        generate(args.out)
    except CheckError as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
