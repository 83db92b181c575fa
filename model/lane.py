#!/usr/bin/env python3
"""Bit-exact model of the clutter-fit lane, and generator of its fit table."""

import argparse
import math
import os
import random
import sys

BINS = 64
W_MIN, W_MAX = 1, 7
M_MIN, M_MAX = 2, 8
PASSES = 4
POWER_MAX = (1 << 28) - 1
TABLE_BITS = 28


def clamp(value, low, high):
    return max(low, min(high, value))


def doppler(n):
    """Signed Doppler index k of natural bin n."""
    return n if n < 32 else n - 64


def bin_of(k):
    return k % BINS


def bit_reverse(n, bits=6):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (n & 1)
        n >>= 1
    return result


def round_half_up(numerator, denominator):
    """Nearest integer to numerator / denominator, half up (denominator > 0)."""
    return (2 * numerator + denominator) // (2 * denominator)


def round_away(value):
    """Nearest integer, half away from zero."""
    magnitude = int(math.floor(abs(value) + 0.5))
    return magnitude if value >= 0 else -magnitude


# Log and exponent

def log_power(power):
    """L(P): log2 of a power with 8 fraction bits, linear between octaves."""
    if power <= 0:
        return 0
    exponent = power.bit_length() - 1
    mantissa = power - (1 << exponent)
    return 256 * exponent + (256 * mantissa >> exponent)


def exp_power(value):
    """E(v): power of a log value with 16 fraction bits."""
    if value < 0:
        return 0
    exponent = value >> 16
    if exponent >= 28:
        return POWER_MAX
    fraction = value & 0xFFFF
    return ((65536 + fraction) << exponent) >> 16


# Fit table

def neighbours(width, count):
    return [k for k in range(-(width + count), width + count + 1) if abs(k) > width]


def table_entry(width, count):
    """Return (i11, n12, i22, r2) for notch half-width W and M neighbours a side."""
    ks = neighbours(width, count)
    s2 = sum(k * k for k in ks)
    s4 = sum(k ** 4 for k in ks)
    det = 2 * count * s4 - s2 * s2
    i11 = round_half_up(s4 << 22, det)
    n12 = round_half_up(s2 << 28, det)
    i22 = round_half_up((2 * count) << 32, det)
    r2 = round_half_up(1 << 28, s2)
    return i11, n12, i22, r2


TABLE = {(w, m): table_entry(w, m)
         for w in range(W_MIN, W_MAX + 1) for m in range(M_MIN, M_MAX + 1)}


# Lag-one weights

COS = [round_away(16384 * math.cos(2 * math.pi * n / BINS)) for n in range(BINS)]
SIN = [round_away(16384 * math.sin(2 * math.pi * n / BINS)) for n in range(BINS)]


# Fit

def sums(logs, width, count):
    """Sy, Sky and Skky over the neighbours of notch half-width W."""
    sy = sky = skky = 0
    for k in neighbours(width, count):
        y = logs[bin_of(k)]
        sy += y
        sky += k * y
        skky += k * k * y
    return sy, sky, skky


def fit(fit_sums, width, count, table=None):
    """Return (a, b, c) of the fitted log power, 16 fraction bits."""
    sy, sky, skky = fit_sums
    i11, n12, i22, r2 = (table or TABLE)[(width, count)]
    a = ((i11 * sy) << 6) - n12 * skky >> 20
    c = i22 * skky - ((n12 * sy) << 4) >> 24
    b = r2 * sky >> 20
    return a, b, c


def curve(coefficients, k):
    a, b, c = coefficients
    return a + b * k + c * k * k


# Lane

def lane(powers, w0, m, margin, frac, trace=None):
    """Run one spectrum (64 powers in natural order) through the lane.

    Returns the result fields, the last pass's notch half-width, the pass
    count and the half-width of every pass. With a list given as trace, one
    dict per pass is appended to it.
    """
    if len(powers) != BINS:
        raise ValueError('a spectrum has %d bins' % BINS)
    width = clamp(w0, W_MIN, W_MAX)
    count = clamp(m, M_MIN, M_MAX)
    memory = [clamp(p, 0, POWER_MAX) for p in powers]

    total_load = sum(memory)
    fit_sums = sums([log_power(p) for p in memory], width, count)
    removed_before = 0
    total = total_load
    widths = []
    for number in range(1, PASSES + 1):
        widths.append(width)
        coefficients = fit(fit_sums, width, count)
        for k in range(-width, width + 1):
            memory[bin_of(k)] = exp_power(curve(coefficients, k))

        # sweep after the pass
        total = sum(memory)
        removed = total_load - total
        logs = [log_power(p) for p in memory]
        grow = False
        if width < W_MAX:
            for k in (width + 1, -(width + 1)):
                threshold = curve(coefficients, k) + 4096 * margin
                if 256 * logs[bin_of(k)] > threshold:
                    grow = True
        next_width = width + 1 if grow else width
        fit_sums = sums(logs, next_width, count)
        last = number == PASSES or 256 * abs(removed - removed_before) < frac * abs(removed)
        if trace is not None:
            trace.append({'pass': number, 'width': width, 'a': coefficients[0],
                          'b': coefficients[1], 'c': coefficients[2],
                          'total': total, 'removed': removed, 'grow': grow})
        if last:
            break
        width = next_width
        removed_before = removed

    lag1_re = sum(p * c for p, c in zip(memory, COS)) >> 14
    lag1_im = sum(p * s for p, s in zip(memory, SIN)) >> 14
    return {
        'lag0': total,
        'lag1_re': lag1_re,
        'lag1_im': lag1_im,
        'noise': 64 * min(memory),
        'clutter': max(0, removed),
        'width': width,
        'passes': number,
        'widths': widths,
    }


# Tables in RTL

RTL_HEADER = '// Generated by model/lane.py (python3 model/lane.py rtl); do not edit'


def table_rtl():
    lines = [RTL_HEADER,
             '// Fit coefficients by (W, M): 0 i11, 1 n12, 2 i22, 3 r2',
             'module cfi_lane_fit_table (',
             '  input  logic [2:0]  half_width,',
             '  input  logic [3:0]  neighbours,',
             '  input  logic [1:0]  select,',
             '  output logic [27:0] value',
             ');',
             '',
             '  always_comb begin',
             '    case ({half_width, neighbours, select})']
    for (width, count), entry in sorted(TABLE.items()):
        for select, item in enumerate(entry):
            key = (width << 6) | (count << 2) | select
            lines.append("      9'h%03x: value = 28'h%07x;" % (key, item))
    lines += ["      default: value = 28'h0000000;",
              '    endcase',
              '  end',
              '',
              'endmodule',
              '']
    return '\n'.join(lines)


def cosine_rtl():
    lines = [RTL_HEADER,
             '// Lag-one weight 16384 cos(2 pi q / 64) for q = 0 to 16',
             'module cfi_lane_cosine (',
             '  input  logic [4:0]  angle,',
             '  output logic [14:0] value',
             ');',
             '',
             '  always_comb begin',
             '    case (angle)']
    for q in range(17):
        lines.append("      5'd%d: value = 15'd%d;" % (q, COS[q]))
    lines += ["      default: value = 15'd0;",
              '    endcase',
              '  end',
              '',
              'endmodule',
              '']
    return '\n'.join(lines)


def write_rtl(directory):
    for name, text in (('cfi_lane_fit_table.sv', table_rtl()), ('cfi_lane_cosine.sv', cosine_rtl())):
        with open(os.path.join(directory, name), 'w') as handle:
            handle.write(text)


# Self-test

def least_squares(logs, width, count):
    """Floating-point fit of a + bk + ck^2 to the neighbours, in log2 units."""
    ks = neighbours(width, count)
    n = len(ks)
    s2 = sum(k * k for k in ks)
    s4 = sum(k ** 4 for k in ks)
    sy = sum(logs[bin_of(k)] for k in ks) / 256
    sky = sum(k * logs[bin_of(k)] for k in ks) / 256
    skky = sum(k * k * logs[bin_of(k)] for k in ks) / 256
    det = n * s4 - s2 * s2
    return (s4 * sy - s2 * skky) / det, sky / s2, (n * skky - s2 * sy) / det


def gaussian_spectrum(floor, lines):
    """Powers of a noise floor plus Gaussian lines (peak, centre, width)."""
    powers = []
    for n in range(BINS):
        k = doppler(n)
        value = floor
        for peak, centre, spread in lines:
            value += peak * math.exp(-0.5 * ((k - centre) / spread) ** 2)
        powers.append(clamp(int(value), 0, POWER_MAX))
    return powers


def exponential_spectrum(floor, peak, scale):
    """Powers of a noise floor plus a line centred at k = 0 that falls off as
    exp(-|k| / scale), which stands above any parabola fitted in the log domain
    next to the notch."""
    return [clamp(int(floor + peak * math.exp(-abs(doppler(n)) / scale)), 0, POWER_MAX)
            for n in range(BINS)]


def self_test():
    failures = []

    def check(condition, text):
        if not condition:
            failures.append(text)

    # table symmetries the lag-one datapath relies on
    for n in range(BINS):
        check(COS[(n + 16) % BINS] == -SIN[n] and SIN[(n + 16) % BINS] == COS[n],
              'quarter-turn symmetry at bin %d' % n)
    for q in range(17):
        check(SIN[q] == COS[16 - q], 'sine from cosine at %d' % q)
    for entry in TABLE.values():
        check(max(entry) < 1 << TABLE_BITS, 'table entry over %d bits' % TABLE_BITS)

    # flat spectrum, log2 P = 10, fits back to 10 for every (W, M)
    flat = [log_power(1024)] * BINS
    for (width, count) in TABLE:
        a, b, c = fit(sums(flat, width, count), width, count)
        check(abs(a / 65536 - 10) < 1 / 256 and abs(b) < 16 and abs(c) < 16,
              'flat fit W=%d M=%d gives a=%.4f' % (width, count, a / 65536))

    # a table indexed by W alone gives the wrong fit for most M
    stale = {(3, 4): TABLE[(3, 8)]}
    a, _, _ = fit(sums(flat, 3, 4), 3, 4, table=stale)
    check(abs(a / 65536 - 10) > 2, 'W-only table unexpectedly right: a=%.2f' % (a / 65536))

    # table fit against a direct floating-point fit
    rng = random.Random(1)
    worst = 0.0
    for (width, count) in TABLE:
        for _ in range(20):
            logs = [rng.randrange(0, 7168) for _ in range(BINS)]
            a, b, c = fit(sums(logs, width, count), width, count)
            fa, fb, fc = least_squares(logs, width, count)
            for k in range(-(width + 1), width + 2):
                error = abs(curve((a, b, c), k) / 65536 - (fa + fb * k + fc * k * k))
                worst = max(worst, error)
    check(worst < 2 / 256, 'table fit differs from least squares by %.5f' % worst)

    # lane on a flat spectrum removes nothing
    result = lane([1024] * BINS, 3, 4, 16, 0)
    check(abs(result['lag0'] - 1024 * BINS) < BINS and result['clutter'] < BINS,
          'flat lane: lag0 %d clutter %d' % (result['lag0'], result['clutter']))

    # clutter beside weather: the notch stops at the weather and keeps it
    floor = 4000
    clutter = [(3e7, 0, 1.0)]
    weather = [(2e6, 6, 1.2)]
    powers = gaussian_spectrum(floor, clutter + weather)
    truth_clutter = sum(gaussian_spectrum(0, clutter))
    truth_rest = sum(gaussian_spectrum(floor, weather))
    trace = []
    result = lane(powers, 1, 4, 32, 8, trace)
    check(abs(result['clutter'] - truth_clutter) < 0.03 * truth_clutter,
          'clutter %d, expected %d' % (result['clutter'], truth_clutter))
    check(truth_rest * 0.95 < result['lag0'] < truth_rest + 0.03 * truth_clutter,
          'weather kept %d, expected %d' % (result['lag0'], truth_rest))
    check(result['width'] < 5, 'notch grew into the weather (W=%d)' % result['width'])
    check(result['lag1_re'] > 0 and result['lag1_im'] > 0,
          'weather velocity sign lost')

    # wide clutter drives W against its clamp
    result = lane(exponential_spectrum(1000, 2e8, 3.0), 5, 8, 0, 0)
    check(result['width'] == W_MAX and result['passes'] == PASSES,
          'wide clutter: W=%d after %d passes' % (result['width'], result['passes']))

    for text in failures:
        print('FAIL', text)
    print('lane model self-test: worst fit error %.5f log2 units' % worst)
    print('%d passed, %d failed' % (1 if not failures else 0, 1 if failures else 0))
    return not failures


# Unit test vectors

def random_case(rng, kind):
    """Return (powers, w0, m, margin, frac) of one test spectrum."""
    w0 = rng.randrange(8)
    m = rng.randrange(16)
    margin = rng.randrange(256)
    frac = rng.randrange(256)
    if kind == 'zero':
        return [0] * BINS, w0, m, margin, frac
    if kind == 'full':
        return [POWER_MAX] * BINS, w0, m, margin, frac
    if kind == 'four':
        return random_spectrum(rng), 7, 8, rng.randrange(64), 0
    if kind == 'wide':
        powers = exponential_spectrum(rng.randrange(1, 5000), rng.uniform(1e6, 2.6e8),
                                      rng.uniform(1.0, 6.0))
        return powers, rng.randrange(4, 8), rng.randrange(2, 9), rng.randrange(4), 0
    if kind == 'weather':
        powers = gaussian_spectrum(rng.randrange(100, 10000),
                                   [(rng.uniform(1e5, 2e8), rng.uniform(-0.5, 0.5), rng.uniform(0.6, 2.0)),
                                    (rng.uniform(1e4, 5e7), rng.choice([-1, 1]) * rng.uniform(4, 14),
                                     rng.uniform(0.8, 3.0))])
        return powers, w0, m, margin, frac
    return random_spectrum(rng), w0, m, margin, frac


def random_spectrum(rng):
    style = rng.randrange(4)
    if style == 0:
        return [rng.randrange(POWER_MAX + 1) for _ in range(BINS)]
    if style == 1:
        return [rng.randrange(1 << rng.randrange(29)) for _ in range(BINS)]
    if style == 2:
        return [rng.choice([0, 1, POWER_MAX, rng.randrange(POWER_MAX + 1)]) for _ in range(BINS)]
    peak = rng.uniform(1e3, 2.6e8)
    return gaussian_spectrum(rng.randrange(0, 1000), [(peak, rng.uniform(-2, 2), rng.uniform(0.5, 5))])


def vectors(count, seed):
    """Unit test vectors, one record of 72 hex words a case.

    Word 0 holds the settings {entry, frac, margin, m, w0}, words 1 to 64 the
    bins in arrival (bit-reversed) order as {index, power}, words 65 to 69 the
    expected lag0, lag1_re, lag1_im, noise and clutter, word 70 the last
    pass's {passes, W}, and word 71 is zero.
    """
    rng = random.Random(seed)
    kinds = ['zero', 'full', 'four', 'four', 'wide', 'wide'] + ['weather'] * 4
    lines = []
    for number in range(count):
        kind = kinds[number] if number < len(kinds) else rng.choice(
            ['random', 'random', 'weather', 'weather', 'wide', 'four'])
        powers, w0, m, margin, frac = random_case(rng, kind)
        result = lane(powers, w0, m, margin, frac)
        entry = rng.randrange(8)
        words = [(entry << 27) | (frac << 15) | (margin << 7) | (m << 3) | w0]
        for position in range(BINS):
            index = bit_reverse(position)
            words.append((index << 28) | powers[index])
        for key in ('lag0', 'lag1_re', 'lag1_im', 'noise', 'clutter'):
            words.append(result[key] & ((1 << 64) - 1))
        words.append((result['passes'] << 4) | result['width'])
        words.append(0)
        lines.extend('%016x' % word for word in words)
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('command', choices=['selftest', 'rtl', 'vectors'])
    parser.add_argument('--output', help='vector file or RTL folder')
    parser.add_argument('--count', type=int, default=400)
    parser.add_argument('--seed', type=int, default=7)
    arguments = parser.parse_args()
    if arguments.command == 'selftest':
        return 0 if self_test() else 1
    if arguments.command == 'rtl':
        write_rtl(arguments.output or os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'rtl'))
        return 0
    text = vectors(arguments.count, arguments.seed)
    if arguments.output:
        with open(arguments.output, 'w') as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
