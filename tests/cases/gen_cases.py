#!/usr/bin/env python3
"""Writes the bench vectors in tests/cases from the slice model."""

import argparse
import cmath
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import cfi_model  # noqa: E402
import datapath  # noqa: E402
import lane  # noqa: E402
import spectral  # noqa: E402
import timing  # noqa: E402

HEADER = '// Made by tests/cases/gen_cases.py; edit the generator, not this file'
CONFIG_WORDS = 64
POWER_MAX = (1 << 28) - 1

# Range oversampling correlates neighbouring sub-gates by RHO ** |i - j|.
# The whitening matrix is the inverse of that correlation's Cholesky factor,
# which for this shape has exactly 1.25 and -0.75 as its only non-unit entries.
RHO = 0.6
NOISE_RMS = 30.0


def cholesky_ar1(rho):
    corr = [[rho ** abs(i - j) for j in range(4)] for i in range(4)]
    low = [[0.0] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(i + 1):
            total = corr[i][j] - sum(low[i][k] * low[j][k] for k in range(j))
            low[i][j] = math.sqrt(total) if i == j else total / low[j][j]
    return low


MIX = cholesky_ar1(RHO)


def q14(value):
    return max(-32768, min(32767, int(math.floor(value * 16384 + 0.5))))


def whitening_matrix(scale):
    size = 4
    inverse = [[0.0] * size for _ in range(size)]
    for col in range(size):
        for row in range(size):
            total = (1.0 if row == col else 0.0) - sum(MIX[row][k] * inverse[k][col] for k in range(row))
            inverse[row][col] = total / MIX[row][row]
    return [q14(scale * inverse[r][t]) for r in range(size) for t in range(size)]


def window_hann():
    return [min(65535, int(math.floor(65536 * 0.5 * (1 - math.cos(2 * math.pi * (n + 0.5) / 64)) + 0.5)))
            for n in range(32)]


def window_hamming():
    return [min(65535, int(math.floor(65536 * (0.54 - 0.46 * math.cos(2 * math.pi * (n + 0.5) / 64)) + 0.5)))
            for n in range(32)]


def config(name, coef, window, shift, w0, m, margin, frac):
    return {'name': name, 'coef': coef, 'window': window, 'shift': shift,
            'w0': w0, 'm': m, 'margin': margin, 'frac': frac}


def identity():
    return [16384 if r == t else 0 for r in range(4) for t in range(4)]


DEFAULT = config('default', identity(), [65535] * 32, 27, 2, 4, 16, 16)
WIDE = config('wide', identity(), [65535] * 32, 22, 4, 8, 24, 0)

# The reset-phase runs switch between the defaults and a set that differs in
# one register of every group, so that a mix of the two shows in the results.
DEFAULT_B = config('default_b', [15000, 1500] + identity()[2:], [30000, 30000] + [65535] * 30, 26, 3, 5, 20, 24)

CONFIGS = [
    DEFAULT,
    DEFAULT_B,
    config('typical', whitening_matrix(1.0), window_hann(), 21, 2, 6, 24, 16),
    # worst case: W held at 7 for four passes
    config('workload', whitening_matrix(1.0), window_hann(), 21, 7, 8, 255, 0),
    config('alternate', whitening_matrix(0.875), window_hamming(), 22, 3, 4, 40, 40),
    # raw W0 = 0 and M = 15 test the clamps, shift 0 saturates the power
    config('saturate', [32767, -32768, 32767, -32768, -32768, 32767, -32768, 32767,
                        32767, 32767, 32767, 32767, -32768, -32768, -32768, -32768],
           [65535] * 32, 0, 0, 15, 0, 255),
    WIDE,
]

# Without a power shift the powers keep the low bits of the FFT, so a one-LSB
# error in a twiddle product reaches the result beat.
QUIET = config('quiet', whitening_matrix(1.0), window_hann(), 0, 2, 6, 24, 16)

# The fit sweep takes the wide clutter through every pair of notch half-width
# and neighbour count: W0 = 1 and 4 each grow over four passes, and raw M = 0
# tests the lower clamp.
FIT_SWEEP = [(m, w0) for m in (0, 2, 3, 4, 5, 6, 7) for w0 in (1, 4) if (m, w0) != (0, 4) and (m, w0) != (2, 1)]
CONFIGS += [config('fit_m%d_w%d' % (m, w0), identity(), [65535] * 32, 20, w0, m, 8, 0) for m, w0 in FIT_SWEEP]
CONFIGS.append(QUIET)

# pairs of settings that the commit and reset runs must tell apart on a tile
DISTINCT = [('default', 'default_b', 'mixed_a'), ('default', 'default_b', 'mixed_b'),
            ('typical', 'alternate', 'mixed_a'), ('typical', 'alternate', 'mixed_b'),
            ('typical', 'alternate', 'weather')]


# A DC offset has all its power in bin 0, so with the wide settings the notch
# neighbours are 0, the fit is 0 and every notch bin is written as E(0) = 1.
# The sum of the four offsets' powers (4 (I^2 + Q^2) after the shift of 22) is
# chosen to leave the gate's clutter sum less than 2W + 1 = 9 below a multiple
# of 1024, so that a change in any single notch write shows in the beat.
DC_OFFSETS = [(23, -9), (-17, 21), (12, 31), (-25, 3)]


def gaussian_series(rng, power, centre, width):
    """Pulse series of one scatterer class with a Gaussian Doppler spectrum.

    Each bin gets a complex Gaussian amplitude whose variance follows the
    spectrum, so the series fluctuates as a real echo does.
    """
    shape = []
    for n in range(64):
        distance = (n - centre + 32) % 64 - 32
        shape.append(math.exp(-distance * distance / (2 * width * width)))
    total = sum(shape)
    series = [0j] * 64
    for n in range(64):
        sigma = math.sqrt(power * shape[n] / total / 2)
        if sigma == 0:
            continue
        amplitude = complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
        for pulse in range(64):
            series[pulse] += amplitude * cmath.exp(2j * math.pi * n * pulse / 64)
    return series


def gate_samples(rng, components, noise_scale=1.0):
    """Sub-gate series for one gate: correlated echoes plus correlated noise."""
    independent = []
    for _ in range(4):
        series = [0j] * 64
        for power, centre, width in components:
            part = gaussian_series(rng, power, centre, width)
            series = [a + b for a, b in zip(series, part)]
        rms = NOISE_RMS * noise_scale
        noise = [complex(rng.gauss(0, rms), rng.gauss(0, rms)) for _ in range(64)]
        independent.append([a + b for a, b in zip(series, noise)])
    gate = []
    for sub in range(4):
        gate.append([sum(MIX[sub][t] * independent[t][pulse] for t in range(4)) for pulse in range(64)])
    return gate


def quantize(value):
    return max(-32768, min(32767, int(math.floor(value + 0.5))))


def tile_from_gates(gates):
    """gates[g][s][p] are complex samples; returns the 512 pulse-major beats."""
    beats = []
    for pulse in range(64):
        for gate in range(8):
            beats.append(cfi_model.pack_beat(
                [(quantize(gates[gate][sub][pulse].real), quantize(gates[gate][sub][pulse].imag))
                 for sub in range(4)]))
    return beats


def db(value):
    return 10 ** (value / 10) * 2 * NOISE_RMS ** 2


def scenario_tile(rng, gate_components, noise_scales=(1.0,) * 8):
    return tile_from_gates([gate_samples(rng, components, scale)
                            for components, scale in zip(gate_components, noise_scales)])


def overrange_gate(rng, sigma, amplitude):
    """Clutter with an exact Gaussian spectrum and a flat envelope.

    Quadratic phases across the bins keep the crest factor low, so the
    samples reach full scale while the spectrum keeps its shape. At a shift of
    20 the peak bin lies above the 28-bit power range, and the fit through the
    neighbours then rises above it inside the notch.
    """
    series = []
    for pulse in range(64):
        value = 0j
        for n in range(64):
            k = (n + 32) % 64 - 32
            weight = math.exp(-k * k / (4 * sigma * sigma))
            value += weight * cmath.exp(1j * math.pi * (n * n / 64 + 2 * n * pulse / 64))
        series.append(value)
    peak = max(max(abs(v.real), abs(v.imag)) for v in series)
    gate = []
    for _ in range(4):
        noise = [complex(rng.gauss(0, NOISE_RMS), rng.gauss(0, NOISE_RMS)) for _ in range(64)]
        gate.append([v * amplitude / peak + e for v, e in zip(series, noise)])
    return gate


def extremes_tile():
    full = 32767
    low = -32768
    gates = []
    # DC at the positive and negative limits
    gates.append([[complex(full, full)] * 64 for _ in range(4)])
    gates.append([[complex(low, low)] * 64 for _ in range(4)])
    # alternating limits put everything in the Nyquist bin
    gates.append([[complex(full if p % 2 else low, low if p % 2 else full) for p in range(64)] for _ in range(4)])
    # full-scale tone at bin 16
    gates.append([[complex([full, 0, low, 0][p % 4], [0, full, 0, low][p % 4]) for p in range(64)]
                  for _ in range(4)])
    # opposite limits on neighbouring sub-gates drive the whitening sums hardest
    gates.append([[complex(full if s % 2 else low, low if s % 2 else full)] * 64 for s in range(4)])
    # square wave at bin 8
    gates.append([[complex(full if (p // 4) % 2 else low, full) for p in range(64)] for _ in range(4)])
    rng = random.Random(7)
    gates.append([[complex(rng.choice([full, low]), rng.choice([full, low])) for _ in range(64)] for _ in range(4)])
    gates.append([[0j] * 64 for _ in range(4)])
    return tile_from_gates(gates)


def twiddle_remainders(samples, window):
    """Fraction bits (mod 2^14) of every twiddle product in the FFT of one spectrum.

    Returns (stage, part, remainder) triples, stage 1 for the twiddle after
    butterfly stage 2 and 2 for the one after stage 4.
    """
    remainders = []
    data = spectral.window(samples, window)
    data = spectral.butterfly(data, 32, False)
    data = spectral.butterfly(data, 16, True)
    for stage, exponent_of, span, width in ((1, spectral.first_twiddle_exponent, 64, 24),
                                            (2, spectral.second_twiddle_exponent, 16, 26)):
        for position, (real, imag) in enumerate(data):
            w_real, w_imag = spectral.twiddle(exponent_of(position), span)
            remainders.append((stage, 'real', (real * w_real - imag * w_imag) % (1 << 14)))
            remainders.append((stage, 'imag', (real * w_imag + imag * w_real) % (1 << 14)))
        data = spectral.rotate(data, exponent_of, span, width)
        if stage == 1:
            data = spectral.butterfly(data, 8, False)
            data = spectral.butterfly(data, 4, True)
    return remainders


def rounding_gate(rng, cfg, stage, part):
    """Quiet noise in one gate, drawn again until one of its sub-gates has a
    twiddle product of the given stage and part within 2 LSB below the
    rounding step, where an error in the product's low bits changes the
    rounded value.
    """
    coef = [cfi_model.signed16(c) for c in cfg['coef']]
    while True:
        gate = gate_samples(rng, [], 4 / NOISE_RMS)
        beats = [cfi_model.pack_beat([(quantize(gate[sub][pulse].real), quantize(gate[sub][pulse].imag))
                                      for sub in range(4)]) for pulse in range(64)]
        whitened = [datapath.whiten(beat, coef) for beat in beats]
        for sub in range(4):
            series = [whitened[pulse][sub] for pulse in range(64)]
            for product in twiddle_remainders(series, cfg['window']):
                if product[:2] == (stage, part) and product[2] in (8190, 8191):
                    return gate


def tone_series(tones):
    """One sub-gate's pulse series from (Doppler bin, amplitude, phase) tones."""
    series = []
    for pulse in range(64):
        value = sum(amplitude * cmath.exp(1j * (2 * math.pi * k * pulse / 64 + phase))
                    for k, amplitude, phase in tones)
        series.append(value)
    return series


def notch_edge_gate(rng, cfg):
    """Weak echoes at Doppler 9 and -11, levelled so that the fit lies one LSB
    below zero at a notch bin in every pass, where the exponent must give 0.

    With a flat window and no whitening a tone of amplitude A has the power
    2^24 A^2 >> shift. The Doppler -11 level is stepped one log unit at a time
    around 0.69 of the Doppler 9 level, which keeps the parabola's intercept
    near zero for W = 4 and M = 8.
    """
    width = lane.clamp(cfg['w0'], lane.W_MIN, lane.W_MAX)

    def amplitude(log_value):
        exponent, fraction = divmod(log_value, 256)
        power = (2 ** exponent) * (1 + (fraction + 0.5) / 256)
        return math.sqrt(power * 2 ** cfg['shift'] / 2 ** 24)

    gate = []
    while len(gate) < 4:
        phases = [rng.uniform(0, 2 * math.pi) for _ in range(2)]
        near = rng.randrange(3000, 4200)
        for far in range(int(0.69 * near) - 30, int(0.69 * near) + 30):
            series = tone_series([(9, amplitude(near), phases[0]), (-11, amplitude(far), phases[1])])
            samples = [(quantize(value.real), quantize(value.imag)) for value in series]
            powers = spectral.spectrum(samples, cfg['window'], cfg['shift'])
            trace = []
            lane.lane(powers, cfg['w0'], cfg['m'], cfg['margin'], cfg['frac'], trace=trace)
            below = [p for p in trace if -1 in [lane.curve((p['a'], p['b'], p['c']), k)
                                                 for k in range(-width, width + 1)]]
            if len(below) == len(trace) and trace[-1]['width'] == width:
                gate.append(series)
                break
    return gate


def make_tiles():
    rng = random.Random(20240611)
    tiles = []

    # weather at eight velocities and widths, SNR 15 to 30 dB
    tiles.append(('weather', scenario_tile(rng, [
        [(db(20), 6, 1.0)], [(db(25), -9, 1.5)], [(db(30), 14, 2.0)], [(db(15), -20, 3.0)],
        [(db(22), 10, 0.7)], [(db(28), -4, 1.2)], [(db(18), 25, 2.5)], [(db(24), -28, 1.8)]])))

    # narrow ground clutter, 35 to 45 dB above noise, with weather elsewhere
    tiles.append(('clutter', scenario_tile(rng, [
        [(db(40), 0, 0.2)], [(db(45), 0, 0.15), (db(20), 12, 1.5)],
        [(db(35), 0, 0.25), (db(25), -16, 2.0)], [(db(42), 0, 0.1), (db(15), 8, 1.0)],
        [(db(38), 0, 0.3), (db(22), -24, 2.5)], [(db(44), 0, 0.2), (db(28), 18, 1.2)],
        [(db(40), 0, 0.2), (db(10), 30, 1.0)], [(db(36), 0, 0.35), (db(26), -10, 1.8)]])))

    # weather right beside the clutter notch
    tiles.append(('clutter_weather', scenario_tile(rng, [
        [(db(40), 0, 0.2), (db(30), 3, 1.0)], [(db(42), 0, 0.2), (db(28), -3, 1.2)],
        [(db(38), 0, 0.25), (db(32), 4, 1.5)], [(db(44), 0, 0.15), (db(30), -4, 0.8)],
        [(db(40), 0, 0.2), (db(35), 2, 1.0)], [(db(40), 0, 0.2), (db(26), 5, 2.0)],
        [(db(36), 0, 0.3), (db(30), -2, 1.0)], [(db(42), 0, 0.2), (db(30), 6, 1.0)]])))

    # strong clutter with a wide skirt, as from wind-blown trees, and in gate 7
    # a clean over-range clutter spectrum
    gates = [gate_samples(rng, components) for components in [
        [(db(45), 0, 0.2), (db(30), 0, 2.0)], [(db(42), 0, 0.2), (db(30), 0, 2.5)],
        [(db(45), 0, 0.3), (db(32), 0, 1.5)], [(db(44), 0, 0.15), (db(28), 0, 2.0)],
        [(db(40), 0, 0.2), (db(30), 0, 2.0), (db(25), 20, 1.5)], [(db(45), 0, 0.2), (db(34), 0, 2.2)],
        [(db(43), 0.5, 0.2), (db(30), 0.5, 2.0)]]]
    gates.append(overrange_gate(rng, 2.0, 30000))
    tiles.append(('wide_clutter', tile_from_gates(gates)))

    # the noise estimate only shows in the result beat above a floor of a few
    # thousand, so the noise tile steps its floor up by 6 dB a gate
    tiles.append(('noise', scenario_tile(rng, [[] for _ in range(8)], [2.0 ** g for g in range(8)])))
    tiles.append(('extremes', extremes_tile()))
    tiles.append(('zero', [0] * 512))

    # two more draws of mixed scenes for the sustained workload
    for name in ('mixed_a', 'mixed_b'):
        gates = []
        scales = []
        for _ in range(8):
            components = [(db(rng.uniform(30, 45)), rng.uniform(-0.3, 0.3), rng.uniform(0.1, 0.4))]
            components.append((db(rng.uniform(10, 30)), rng.uniform(-30, 30), rng.uniform(0.7, 3.0)))
            gates.append(components)
            scales.append(2.0 ** rng.randrange(7))
        tiles.append((name, scenario_tile(rng, gates, scales)))

    # quiet noise, then notch values of -1 and 0 under the wide settings
    targets = [(1, 'imag'), (1, 'real'), (2, 'imag'), (2, 'real')]
    noise = [rounding_gate(rng, QUIET, *targets[gate % 4]) for gate in range(6)]
    # In this order, lanes finish in the same cycle under the typical settings,
    # which the arithmetic run relies on to make a lane hold its result.
    gates = [noise[index] for index in (3, 4, 5, 1, 0, 2)]
    gates.append(notch_edge_gate(rng, WIDE))
    gates.append([[complex(i, q)] * 64 for i, q in DC_OFFSETS])
    tiles.append(('quiet', tile_from_gates(gates)))
    return tiles


def pack_cycles(cycles):
    """Eight beat cycles, 16 bits each, gate 0 in the low bits."""
    return sum(cycle << (16 * gate) for gate, cycle in enumerate(cycles))


def hex_lines(words, digits):
    return ['%0*x' % (digits, word) for word in words]


def summary(tile, cfg):
    results, lanes = cfi_model.run_tile(tile, cfg, detail=True)
    passes = [r['passes'] for r in lanes]
    widths = [r['width'] for r in lanes]
    durations = [timing.lane_cycles(r['widths']) for r in lanes]
    saturated = 0
    coef = [cfi_model.signed16(c) for c in cfg['coef']]
    whitened = [cfi_model.datapath.whiten(beat, coef) for beat in tile]
    for samples in cfi_model.corner_turn(whitened):
        powers = spectral.spectrum(samples, cfg['window'], cfg['shift'])
        saturated += sum(1 for p in powers if p == POWER_MAX)
    return results, passes, widths, saturated, durations


# The single run holds the egress on a second mixed_a tile under the default
# settings and releases it so that a hand-off meets the last result of a gate
# in lane 0. Lane 0 must then wait exactly one cycle.
HELD_TILE = 'mixed_a'
HELD_CONFIG = 'default'


def held_release(durations):
    """Release of out_ready, counted from gate 0's beat, and the beats that follow."""
    free = timing.beat_cycles(durations)
    for release in range(free[0] + 1, free[-1]):
        waits = []
        held = timing.beat_cycles(durations, release=release, waits=waits)
        if any(number == 0 and last for number, _, last in waits):
            return release - free[0], held
    raise SystemExit('no release of the egress makes lane 0 wait for a hand-off')


def generate():
    tiles = make_tiles()
    files = {}

    lines = [HEADER]
    for name, beats in tiles:
        lines.append('// tile %s' % name)
        lines += hex_lines(beats, 32)
    files['tiles.hex'] = lines

    lines = [HEADER]
    for cfg in CONFIGS:
        words = [c & 0xFFFF for c in cfg['coef']] + cfg['window']
        words += [cfg['shift'], cfg['w0'], cfg['m'], cfg['margin'], cfg['frac']]
        words += [0] * (CONFIG_WORDS - len(words))
        lines.append('// config %s' % cfg['name'])
        lines += hex_lines(words, 4)
    files['configs.hex'] = lines

    lines = [HEADER]
    timing_lines = [HEADER]
    manifest = [HEADER.replace('//', '#'), '# tile, config, passes and last notch half-width of each spectrum, saturated power bins']
    for tile_index, (name, beats) in enumerate(tiles):
        for cfg_index, cfg in enumerate(CONFIGS):
            results, passes, widths, saturated, durations = summary(beats, cfg)
            lines.append('// tile %s config %s' % (name, cfg['name']))
            lines += hex_lines(results, 32)
            timing_lines.append('// tile %s config %s' % (name, cfg['name']))
            timing_lines += hex_lines([pack_cycles(timing.beat_cycles(durations))], 32)
            if (name, cfg['name']) == (HELD_TILE, HELD_CONFIG):
                release, held = held_release(durations)
                held_lines = ['// held egress: tile %s config %s, release, then beats' % (name, cfg['name'])]
                held_lines += hex_lines([release | cfg_index << 16 | tile_index << 32, pack_cycles(held)], 32)
            pass_text = ''.join(str(p) for p in passes)
            width_text = ''.join(str(w) for w in widths)
            manifest.append('%d:%s %d:%s %s %s %d' % (tile_index, name, cfg_index, cfg['name'],
                                                     pass_text, width_text, saturated))
    files['expected.hex'] = lines
    files['timing.hex'] = timing_lines + held_lines
    files['manifest.txt'] = manifest

    names = [name for name, _ in tiles]
    cfg_names = [cfg['name'] for cfg in CONFIGS]
    for first, second, tile in DISTINCT:
        beats = tiles[names.index(tile)][1]
        one = cfi_model.run_tile(beats, CONFIGS[cfg_names.index(first)])
        two = cfi_model.run_tile(beats, CONFIGS[cfg_names.index(second)])
        same = [gate for gate in range(8) if one[gate] == two[gate]]
        if same:
            raise SystemExit('%s and %s give equal results on tile %s, gates %s' % (first, second, tile, same))
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', default=os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument('--check', action='store_true', help='compare with the files in --out, write nothing')
    args = parser.parse_args()

    files = generate()
    # the bench checks this word after the last entry to see that the file was read whole
    for name, digits in (('tiles.hex', 32), ('configs.hex', 4), ('expected.hex', 32), ('timing.hex', 32)):
        files[name] += ['// end marker', 'a5' * (digits // 2)]
    stale = []
    for name, lines in files.items():
        text = '\n'.join(lines) + '\n'
        path = os.path.join(args.out, name)
        if args.check:
            if not os.path.exists(path) or open(path).read() != text:
                stale.append(name)
            continue
        with open(path, 'w') as handle:
            handle.write(text)
    if stale:
        print('out of date: %s' % ' '.join(stale))
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
