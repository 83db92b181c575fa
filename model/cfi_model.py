#!/usr/bin/env python3
"""Bit-exact model of one Imphal-CFI slice, from ingress tile to result beats."""

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import datapath  # noqa: E402
import lane  # noqa: E402
import spectral  # noqa: E402

TILE_BEATS = 512
GATES = 8
SUBGATES = 4
PULSES = 64

DEFAULT_CONFIG = {
    'coef': [16384 if r == t else 0 for r in range(4) for t in range(4)],
    'window': [65535] * 32,
    'shift': 0,
    'w0': 1,
    'm': 2,
    'margin': 0,
    'frac': 0,
}


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def corner_turn(whitened):
    """Regroup whitened beats into spectra, read in the order g = 0..7, s = 0..3.

    Beat b holds pulse b div 8 and gate b mod 8, so sample (p, g, s) comes
    from beat 8p + g.
    """
    spectra = []
    for gate in range(GATES):
        for sub in range(SUBGATES):
            spectra.append([whitened[8 * pulse + gate][sub] for pulse in range(PULSES)])
    return spectra


def run_tile(beats, config, detail=False):
    """Return the 8 result beats of a tile in gate order.

    With detail set, also return the 32 lane results in the order the
    spectra are read.
    """
    if len(beats) != TILE_BEATS:
        raise ValueError('a tile has %d beats, not %d' % (TILE_BEATS, len(beats)))
    coef = [signed16(c) for c in config['coef']]
    whitened = [datapath.whiten(beat, coef) for beat in beats]

    lane_results = []
    for samples in corner_turn(whitened):
        powers = spectral.spectrum(samples, config['window'], config['shift'])
        lane_results.append(lane.lane(powers, config['w0'], config['m'],
                                      config['margin'], config['frac']))

    results = []
    for gate in range(GATES):
        group = lane_results[SUBGATES * gate:SUBGATES * (gate + 1)]
        results.append(datapath.integrate([{key: r[key] for key in
                                            ('lag0', 'lag1_re', 'lag1_im', 'noise', 'clutter')}
                                           for r in group]))
    if detail:
        return results, lane_results
    return results


def fields(result):
    """Split a result beat into its five fields, signed where the format is."""
    def signed26(value):
        return value - (1 << 26) if value & (1 << 25) else value
    return {
        'lag0': result & ((1 << 26) - 1),
        'lag1_re': signed26((result >> 26) & ((1 << 26) - 1)),
        'lag1_im': signed26((result >> 52) & ((1 << 26) - 1)),
        'noise': (result >> 78) & ((1 << 25) - 1),
        'clutter': (result >> 103) & ((1 << 25) - 1),
    }


def pack_beat(samples):
    """Pack four (I, Q) pairs into an ingress beat."""
    beat = 0
    for sub, (i, q) in enumerate(samples):
        beat |= ((q & 0xFFFF) << 16 | (i & 0xFFFF)) << (32 * sub)
    return beat


def tone_tile(gate_bins, amplitude):
    """A tile in which gate g carries a complex tone at Doppler bin gate_bins[g]."""
    beats = []
    for pulse in range(PULSES):
        for gate in range(GATES):
            sample = (0, 0)
            if gate_bins[gate] is not None:
                phase = 2 * math.pi * gate_bins[gate] * pulse / PULSES
                sample = (round(amplitude * math.cos(phase)), round(amplitude * math.sin(phase)))
            beats.append(pack_beat([sample] * SUBGATES))
    return beats


def self_test():
    config = dict(DEFAULT_CONFIG, shift=12, w0=1, m=4, margin=255, frac=0)

    # silent tile
    zero = run_tile([0] * TILE_BEATS, config)
    assert zero == [0] * GATES, 'a silent tile must give zero results'

    # gate order and Doppler sign
    bins = [None, 8, None, -8, 12, None, 20, None]
    results = [fields(r) for r in run_tile(tone_tile(bins, 2000), config)]
    for gate, doppler in enumerate(bins):
        lag = results[gate]
        if doppler is None:
            assert lag['lag0'] == 0, 'gate %d is silent but has power' % gate
            continue
        assert lag['lag0'] > 0, 'gate %d lost its tone' % gate
        angle = math.atan2(lag['lag1_im'], lag['lag1_re'])
        expected = 2 * math.pi * doppler / PULSES
        assert abs(angle - expected) < 0.05, \
            'gate %d: lag-1 phase %.3f, tone at %.3f' % (gate, angle, expected)
        assert lag['clutter'] < lag['lag0'] // 64, 'gate %d: a tone away from zero is not clutter' % gate

    # clutter at zero Doppler is removed
    clutter = [fields(r) for r in run_tile(tone_tile([0] * GATES, 2000), config)]
    assert clutter[0]['clutter'] > 0, 'a zero-Doppler tone must count as clutter'
    assert clutter[0]['lag0'] < clutter[0]['clutter'], 'the notch must take most of a zero-Doppler tone'

    # whitening matrix takes part
    swapped = dict(config, coef=[0] * 16)
    assert run_tile(tone_tile(bins, 2000), swapped) == [0] * GATES, 'a zero matrix must silence the tile'
    print('cfi_model self-test passed')


if __name__ == '__main__':
    self_test()
