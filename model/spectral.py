#!/usr/bin/env python3
"""Bit-exact model of the spectral engine: window, 64-point FFT and power."""

import math
import random

POINTS = 64
HALF = 32
SAMPLE_BITS = 16
TWIDDLE_FRACTION = 14
POWER_BITS = 28


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def rnd(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def round_away(value):
    """Round to the nearest integer, half away from zero."""
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def bit_reverse(value, bits=6):
    result = 0
    for bit in range(bits):
        if value >> bit & 1:
            result |= 1 << (bits - 1 - bit)
    return result


def twiddle(exponent, span):
    """W = cos - j sin of 2 pi exponent / span, in 16 bits with 14 fraction bits."""
    angle = 2 * math.pi * exponent / span
    real = round_away((1 << TWIDDLE_FRACTION) * math.cos(angle))
    imag = round_away(-(1 << TWIDDLE_FRACTION) * math.sin(angle))
    return real, imag


def first_twiddle_exponent(position):
    """Exponent of W64 after stage 2, for the stage's output position."""
    return (position & 15) * ((position >> 5 & 1) + 2 * (position >> 4 & 1))


def second_twiddle_exponent(position):
    """Exponent of W16 after stage 4, for the stage's output position."""
    return (position & 3) * ((position >> 3 & 1) + 2 * (position >> 2 & 1))


def window(samples, coefficients):
    """Scale 64 (I, Q) pairs by the symmetric window, giving 22-bit I and Q."""
    result = []
    for n, (i, q) in enumerate(samples):
        weight = coefficients[n] if n < HALF else coefficients[POINTS - 1 - n]
        result.append(((i * weight + 512) >> 10, (q * weight + 512) >> 10))
    return result


def butterfly(data, depth, rotate):
    """One delay-feedback stage on a frame held in position order.

    Each block of 2 * depth positions pairs position i with i + depth. With
    rotate set (stages 2, 4 and 6) the second of a pair is first multiplied by
    -j in the upper half of every block of 4 * depth positions.
    """
    result = list(data)
    for start in range(0, POINTS, 2 * depth):
        for offset in range(depth):
            first = data[start + offset]
            second = data[start + offset + depth]
            if rotate and (start + offset + depth) >> (depth.bit_length()) & 1:
                second = (second[1], -second[0])
            result[start + offset] = (first[0] + second[0], first[1] + second[1])
            result[start + offset + depth] = (first[0] - second[0], first[1] - second[1])
    return result


def rotate(data, exponent_of, span, width):
    result = []
    for position, (real, imag) in enumerate(data):
        w_real, w_imag = twiddle(exponent_of(position), span)
        result.append((sat(rnd(real * w_real - imag * w_imag, TWIDDLE_FRACTION), width),
                       sat(rnd(real * w_imag + imag * w_real, TWIDDLE_FRACTION), width)))
    return result


def fft(windowed):
    """Radix-2^2 DIF FFT. Returns 64 (I, Q) pairs in output (bit-reversed) order."""
    data = butterfly(windowed, 32, False)
    data = butterfly(data, 16, True)
    data = rotate(data, first_twiddle_exponent, 64, 24)
    data = butterfly(data, 8, False)
    data = butterfly(data, 4, True)
    data = rotate(data, second_twiddle_exponent, 16, 26)
    data = butterfly(data, 2, False)
    data = butterfly(data, 1, True)
    return data


def power(real, imag, shift):
    return usat((real * real + imag * imag) >> shift, POWER_BITS)


def bins_in_output_order(samples, coefficients, shift):
    """Return (natural index, power) for the 64 bins in the order they leave."""
    data = fft(window(samples, coefficients))
    return [(bit_reverse(position), power(real, imag, shift))
            for position, (real, imag) in enumerate(data)]


def spectrum(samples, coefficients, shift):
    """Return the 64 powers in natural order."""
    powers = [0] * POINTS
    for index, value in bins_in_output_order(samples, coefficients, shift):
        powers[index] = value
    return powers


def self_test():
    import numpy

    generator = random.Random(7)
    full = [65535] * HALF

    # impulse gives a flat spectrum exactly
    impulse = [(1000, -300)] + [(0, 0)] * (POINTS - 1)
    data = fft(window(impulse, full))
    flat = window(impulse, full)[0]
    assert all(value == flat for value in data), 'an impulse must give a flat spectrum'

    # a tone lands in its bin, in bit-reversed position
    for tone in (0, 1, 5, 31, 32, 63):
        samples = [(round_away(8000 * math.cos(2 * math.pi * tone * n / POINTS)),
                    round_away(8000 * math.sin(2 * math.pi * tone * n / POINTS)))
                   for n in range(POINTS)]
        order = bins_in_output_order(samples, full, 16)
        peak = max(order, key=lambda pair: pair[1])
        assert peak[0] == tone, 'tone %d peaks at bin %d' % (tone, peak[0])
        assert order.index(peak) == bit_reverse(tone), 'tone %d leaves out of order' % tone

    # against a floating-point FFT, random data and windows
    for trial in range(200):
        coefficients = [generator.randrange(1 << 16) for _ in range(HALF)]
        scale = generator.choice((1, 16, 1 << 10, 1 << 15))
        samples = [(generator.randrange(-scale, scale), generator.randrange(-scale, scale))
                   for _ in range(POINTS)]
        windowed = window(samples, coefficients)
        exact = numpy.fft.fft([complex(i, q) for i, q in windowed])
        data = fft(windowed)
        largest = max(abs(value) for value in exact)
        for position, (real, imag) in enumerate(data):
            error = abs(complex(real, imag) - exact[bit_reverse(position)])
            assert error <= 4e-4 * largest + 8, 'trial %d bin %d off by %.1f' % (
                trial, bit_reverse(position), error)
        shift = generator.randrange(32)
        powers = spectrum(samples, coefficients, shift)
        for index in range(POINTS):
            expected = min(abs(exact[index]) ** 2 / 2 ** shift, (1 << POWER_BITS) - 1)
            assert abs(powers[index] - expected) <= 1e-3 * expected + 2e-3 * largest ** 2 / 2 ** shift + 2, \
                'trial %d power of bin %d' % (trial, index)

    # full-scale input stays within the stated widths
    samples = [(-32768, -32768)] * POINTS
    data = fft(window(samples, full))
    assert all(abs(value) < 1 << 27 for pair in data for value in pair)
    print('spectral self-test passed')


if __name__ == '__main__':
    self_test()
