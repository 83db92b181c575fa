"""Bit-exact model of the Imphal-CFI datapath units: framing, whitening,
corner turn and gate integration."""

TILE_BEATS = 512
PULSES = 64
GATES = 8
SUBGATES = 4
SPECTRA = GATES * SUBGATES


# Number formats

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


# Ingress beat

def unpack_beat(beat):
    """Return the four (I, Q) pairs of a 128-bit beat."""
    samples = []
    for sub in range(SUBGATES):
        word = (beat >> (32 * sub)) & 0xFFFFFFFF
        samples.append((signed(word, 16), signed(word >> 16, 16)))
    return samples


def pack_beat(samples):
    beat = 0
    for sub, (i_value, q_value) in enumerate(samples):
        word = (i_value & 0xFFFF) | ((q_value & 0xFFFF) << 16)
        beat |= word << (32 * sub)
    return beat


def pack_coef(coef):
    """Pack 16 signed coefficients, entry 4r + t, entry 0 in the low bits."""
    packed = 0
    for index, value in enumerate(coef):
        packed |= (value & 0xFFFF) << (16 * index)
    return packed


IDENTITY = [16384 if row == col else 0 for row in range(4) for col in range(4)]


# Whitening

def whiten(beat, coef):
    """Apply the 4 x 4 matrix (coef[4r + t], 14 fraction bits) to I and Q."""
    samples = unpack_beat(beat)
    result = []
    for row in range(SUBGATES):
        sum_i = 0
        sum_q = 0
        for col in range(SUBGATES):
            weight = coef[4 * row + col]
            sum_i += weight * samples[col][0]
            sum_q += weight * samples[col][1]
        result.append((sat(rnd(sum_i, 14), 16), sat(rnd(sum_q, 14), 16)))
    return result


# Corner turn

def bank_address(buffer, pulse, gate, sub):
    return 8 * buffer + 4 * (gate % 2) + sub, 64 * (gate // 2) + pulse


def spectrum_order():
    """Spectra of a tile in read order, as (gate, sub) pairs."""
    return [(gate, sub) for gate in range(GATES) for sub in range(SUBGATES)]


def corner_turn(whitened_beats):
    """Arrange a tile of 512 whitened beats (lists of four (I, Q)) as the
    stream of 2048 samples that the spectral engine reads, each a dict."""
    stream = []
    for gate, sub in spectrum_order():
        for pulse in range(PULSES):
            i_value, q_value = whitened_beats[8 * pulse + gate][sub]
            stream.append({"data": ((q_value & 0xFFFF) << 16) | (i_value & 0xFFFF),
                           "first": pulse == 0, "last": pulse == PULSES - 1,
                           "gate": gate, "sub": sub})
    return stream


# Gate integration

def integrate(results):
    """Sum four lane results and form the 128-bit result beat."""
    lag0 = sum(result["lag0"] for result in results)
    lag1_re = sum(result["lag1_re"] for result in results)
    lag1_im = sum(result["lag1_im"] for result in results)
    noise = sum(result["noise"] for result in results)
    clutter = sum(result["clutter"] for result in results)
    fields = [
        (usat(lag0 >> 10, 26), 26),
        (sat(lag1_re >> 10, 26), 26),
        (sat(lag1_im >> 10, 26), 26),
        (usat(noise >> 10, 25), 25),
        (usat(clutter >> 10, 25), 25),
    ]
    beat = 0
    offset = 0
    for value, width in fields:
        beat |= (value & ((1 << width) - 1)) << offset
        offset += width
    return beat


# Ingress framing

class Framer:
    """Framing of the ingress, one accepted beat at a time.

    feed() returns a dict of the events of that beat: write (with beat index,
    buffer and tag), done, abort and error.
    """

    def __init__(self):
        self.position = 0
        self.discard = False
        self.buffer = 0
        self.tag = 0

    def feed(self, last, tag):
        event = {"write": False, "done": False, "abort": False, "error": False,
                 "beat": self.position, "buffer": self.buffer}
        if self.discard:
            if last:
                self.discard = False
            return event
        if self.position == 0:
            self.tag = tag
        event["tag"] = self.tag
        if self.position == TILE_BEATS - 1:
            if last:
                event["write"] = True
                event["done"] = True
                self.buffer ^= 1
            else:
                event["abort"] = True
                event["error"] = True
                self.discard = True
            self.position = 0
        elif last:
            event["abort"] = True
            event["error"] = True
            self.position = 0
        else:
            event["write"] = True
            self.position += 1
        return event


def frame(beats):
    """Run the framing rules over (last, tag) pairs and return the events."""
    framer = Framer()
    return [framer.feed(last, tag) for last, tag in beats]


def _self_test():
    assert whiten(pack_beat([(1000, -1000), (-32768, 32767), (5, -5), (0, 1)]), IDENTITY) \
        == [(1000, -1000), (-32768, 32767), (5, -5), (0, 1)]
    full = [32767] * 16
    assert whiten(pack_beat([(32767, -32768)] * 4), full)[0] == (32767, -32768)
    assert bank_address(1, 63, 7, 3) == (15, 255)
    events = frame([(False, 1)] * 3 + [(True, 1)])
    assert events[3]["abort"] and events[3]["error"]
    assert integrate([{"lag0": 1024, "lag1_re": -1024, "lag1_im": 0, "noise": 0, "clutter": 0}] * 4) \
        == 4 | ((-4 & ((1 << 26) - 1)) << 26)


if __name__ == "__main__":
    _self_test()
    print("datapath model self-test passed")
