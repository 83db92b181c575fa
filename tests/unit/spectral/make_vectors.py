#!/usr/bin/env python3
"""Writes the spectral engine's unit test vectors from model/spectral.py."""

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import spectral  # noqa: E402

LATENCY = 78
POINTS = 64
FULL_WINDOW = [65535] * 32


class Stream:
    """Enabled-cycle slots of the engine input and the bins they must give."""

    def __init__(self, generator):
        self.generator = generator
        self.slots = []
        self.bins = []
        self.configs = []
        self.config = None
        self.position = 0
        self.last_bin_slot = -1
        self.reset_pending = False

    def set_config(self, window, shift):
        # The engine must be empty, and stay so for one more cycle
        while len(self.slots) <= self.last_bin_slot:
            self.idle(1)
        self.configs.append((window, shift))
        self.config = len(self.configs) - 1
        self.idle(1)

    def slot(self, valid, first, last, tag, gate, sub, sample):
        word = (sample[0] & 0xFFFF) | (sample[1] & 0xFFFF) << 16
        word |= sub << 32 | gate << 34 | tag << 37
        word |= last << 45 | first << 46 | valid << 47 | self.config << 48
        word |= int(self.reset_pending) << 52
        self.reset_pending = False
        self.slots.append(word)
        self.position = (self.position + 1) % POINTS

    def idle(self, count):
        # Idle slots carry noise, which the engine must ignore
        for _ in range(count):
            noise = (self.generator.randrange(-32768, 32768), self.generator.randrange(-32768, 32768))
            self.slot(0, self.generator.randrange(2), self.generator.randrange(2),
                      self.generator.randrange(256), self.generator.randrange(8),
                      self.generator.randrange(4), noise)

    def align(self):
        while self.position:
            self.idle(1)

    def frame(self, samples, tag, gate, sub, gaps=()):
        """A spectrum; samples listed in gaps go in with smp_valid low."""
        self.align()
        start = len(self.slots)
        taken = []
        for n, sample in enumerate(samples):
            valid = 0 if n in gaps else 1
            self.slot(valid, int(n == 0), int(n == POINTS - 1), tag, gate, sub, sample)
            taken.append(sample if valid else (0, 0))
        window, shift = self.configs[self.config]
        for order, (index, power) in enumerate(spectral.bins_in_output_order(taken, window, shift)):
            self.bins.append((start + LATENCY + order, index, power, tag, gate, sub,
                              int(order == 0), int(order == POINTS - 1)))
        self.last_bin_slot = start + LATENCY + POINTS - 1

    def reset(self):
        """Reset before the next slot; bins not yet out are lost."""
        cut = len(self.slots)
        self.bins = [entry for entry in self.bins if entry[0] < cut]
        self.last_bin_slot = min(self.last_bin_slot, cut - 1)
        self.position = 0
        self.reset_pending = True

    def drain(self):
        while len(self.slots) <= self.last_bin_slot:
            self.idle(1)
        self.idle(POINTS)


def random_samples(generator, scale):
    return [(generator.randrange(-scale, scale), generator.randrange(-scale, scale))
            for _ in range(POINTS)]


def tone(bin_index, amplitude):
    return [(round(amplitude * math.cos(2 * math.pi * bin_index * n / POINTS)),
             round(amplitude * math.sin(2 * math.pi * bin_index * n / POINTS)))
            for n in range(POINTS)]


def twiddle_overload():
    """Full-scale pattern whose stage-2 output at position 40 is rotated by 45
    degrees past the 24-bit range, so the first twiddle saturates."""
    samples = [(0, 0)] * POINTS
    top = 32767
    samples[8] = (top, top)
    samples[24] = (-top, top)
    samples[40] = (-top, -top)
    samples[56] = (top, -top)
    return samples


def saturates(samples):
    data = spectral.butterfly(spectral.window(samples, FULL_WINDOW), 32, False)
    data = spectral.butterfly(data, 16, True)
    limit = (1 << 23) - 1
    for position, (real, imag) in enumerate(data):
        w_real, w_imag = spectral.twiddle(spectral.first_twiddle_exponent(position), 64)
        value = spectral.rnd(real * w_real - imag * w_imag, 14)
        if abs(value) > limit:
            return True
    return False


def build(seed):
    generator = random.Random(seed)
    stream = Stream(generator)
    meta = lambda: (generator.randrange(256), generator.randrange(8), generator.randrange(4))

    # Random windows and data, back to back and with zero frames between
    stream.set_config([generator.randrange(1 << 16) for _ in range(32)], 12)
    for count in range(12):
        scale = generator.choice((4, 300, 1 << 12, 1 << 15))
        stream.frame(random_samples(generator, scale), *meta())
        if count % 4 == 3:
            stream.idle(generator.choice((1, 30, 64, 100)))

    # Samples with smp_valid low inside a spectrum count as zero
    stream.frame(random_samples(generator, 1 << 14), *meta(), gaps=(1, 2, 31, 32, 63))
    stream.frame(random_samples(generator, 1 << 14), *meta())
    stream.drain()

    # Full scale, saturation of the twiddle and of the power
    assert saturates(twiddle_overload()), 'the overload frame no longer saturates'
    for shift in (0, 20, 31):
        stream.set_config(FULL_WINDOW, shift)
        stream.frame([(-32768, -32768)] * POINTS, *meta())
        stream.frame([(32767, -32768) if n % 2 else (-32768, 32767) for n in range(POINTS)], *meta())
        stream.frame(twiddle_overload(), *meta())
        stream.frame(tone(5, 30000), *meta())
        stream.frame([(32767, 32767)] + [(0, 0)] * (POINTS - 1), *meta())
        stream.frame(random_samples(generator, 1 << 15), *meta())

    # Every bin of a tone, at a shift that keeps the power in range
    stream.set_config(FULL_WINDOW, 14)
    for bin_index in range(POINTS):
        stream.frame(tone(bin_index, 20000 + 100 * bin_index), *meta())

    # Reset in mid-traffic, then a spectrum in the first cycle after it
    stream.set_config([generator.randrange(1 << 16) for _ in range(32)], 16)
    stream.frame(random_samples(generator, 1 << 15), *meta())
    stream.frame(random_samples(generator, 1 << 15), *meta())
    stream.idle(37)
    stream.reset()
    stream.frame(random_samples(generator, 1 << 15), *meta())
    stream.frame(random_samples(generator, 1 << 15), *meta())
    stream.idle(90)
    stream.reset()
    stream.frame(random_samples(generator, 1 << 15), *meta())
    stream.drain()
    return stream


def write(stream, folder):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, 'slots.hex'), 'w') as handle:
        for word in stream.slots:
            handle.write('%014x\n' % word)
    with open(os.path.join(folder, 'bins.hex'), 'w') as handle:
        for slot, index, power, tag, gate, sub, first, last in stream.bins:
            word = last | first << 1 | sub << 2 | gate << 4 | tag << 7
            word |= power << 15 | index << 43 | slot << 49
            handle.write('%018x\n' % word)
    with open(os.path.join(folder, 'configs.hex'), 'w') as handle:
        for window, shift in stream.configs:
            word = shift << 512
            for entry, weight in enumerate(window):
                word |= weight << (16 * entry)
            handle.write('%0130x\n' % word)
    with open(os.path.join(folder, 'counts.hex'), 'w') as handle:
        handle.write('%08x\n%08x\n%08x\n' % (len(stream.slots), len(stream.bins), len(stream.configs)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('folder')
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    stream = build(arguments.seed)
    write(stream, arguments.folder)
    print('%d slots, %d bins, %d configurations' % (len(stream.slots), len(stream.bins), len(stream.configs)))


if __name__ == '__main__':
    main()
