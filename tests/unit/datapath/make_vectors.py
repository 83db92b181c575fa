#!/usr/bin/env python3
"""Write the datapath unit-test vectors from the model into a build folder."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import datapath  # noqa: E402

MASK16 = 0xFFFF


def random_sample(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice([-32768, 32767, -1, 0, 1])
    return rng.randint(-32768, 32767)


def random_beat(rng):
    return datapath.pack_beat([(random_sample(rng), random_sample(rng)) for _ in range(4)])


def write_whiten(folder, rng):
    coef_sets = [
        datapath.IDENTITY,
        [-32768] * 16,
        [32767] * 16,
        [16384, -8192, 4096, -2048] * 4,
    ]
    for _ in range(12):
        coef_sets.append([random_sample(rng) for _ in range(16)])
    lines = []
    for coef in coef_sets:
        for index in range(64):
            if index < 4:
                value = [-32768, 32767, 0, 1][index]
                beat = datapath.pack_beat([(value, -value if value != -32768 else 32767)] * 4)
            else:
                beat = random_beat(rng)
            expected = datapath.pack_beat(datapath.whiten(beat, coef))
            lines.append(f"{datapath.pack_coef(coef):064x}{beat:032x}{expected:032x}")
    with open(os.path.join(folder, "whiten.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(lines)


def write_ingress(folder, rng):
    beats = []

    def tile(length, last_at):
        tag = rng.randint(0, 255)
        for index in range(length):
            beats.append((index == last_at, tag if index == 0 else rng.randint(0, 255), random_beat(rng)))

    tile(512, 511)
    tile(512, 511)
    tile(100, 99)
    tile(1, 0)
    tile(512, 511)
    tile(600, 599)
    tile(512, 511)
    tile(512, 511)
    tile(530, 511 + 30)
    tile(512, 511)
    tile(512, 511)
    for _ in range(3):
        length = rng.choice([512, 512, 512, 37, 700])
        tile(length, length - 1)
    tile(512, 511)
    events = datapath.frame([(last, tag) for last, tag, _ in beats])
    with open(os.path.join(folder, "ingress_in.hex"), "w") as handle:
        for last, tag, data in beats:
            handle.write(f"{int(last):x}{tag:02x}{data:032x}\n")
    expected = []
    for (last, tag, data), event in zip(beats, events):
        if not (event["write"] or event["abort"]):
            continue
        flags = int(event["write"]) | int(event["done"]) << 1 | int(event["abort"]) << 2 | event["buffer"] << 3
        expected.append(f"{flags:x}{event['beat']:03x}{event['tag']:02x}{data:032x}")
    with open(os.path.join(folder, "ingress_out.hex"), "w") as handle:
        handle.write("\n".join(expected) + "\n")
    errors = sum(event["error"] for event in events)
    done = sum(event["done"] for event in events)
    with open(os.path.join(folder, "ingress_count.hex"), "w") as handle:
        handle.write(f"{len(beats):08x}\n{len(expected):08x}\n{errors:08x}\n{done:08x}\n")
    return len(beats)


def write_corner_turn(folder, rng, tiles):
    beat_lines = []
    stream_lines = []
    tag_lines = []
    for _ in range(tiles):
        tag_lines.append(f"{rng.randint(0, 255):02x}")
        beats = [random_beat(rng) for _ in range(datapath.TILE_BEATS)]
        beat_lines.extend(f"{beat:032x}" for beat in beats)
        whitened = [datapath.unpack_beat(beat) for beat in beats]
        for sample in datapath.corner_turn(whitened):
            flags = int(sample["first"]) | int(sample["last"]) << 1 | sample["sub"] << 2 | sample["gate"] << 4
            stream_lines.append(f"{flags:02x}{sample['data']:08x}")
    with open(os.path.join(folder, "corner_beats.hex"), "w") as handle:
        handle.write("\n".join(beat_lines) + "\n")
    with open(os.path.join(folder, "corner_stream.hex"), "w") as handle:
        handle.write("\n".join(stream_lines) + "\n")
    with open(os.path.join(folder, "corner_tags.hex"), "w") as handle:
        handle.write("\n".join(tag_lines) + "\n")
    return tiles


def random_result(rng, extreme):
    if extreme:
        return {"lag0": (1 << 34) - 1, "lag1_re": rng.choice([(1 << 35) - 1, -(1 << 35)]),
                "lag1_im": rng.choice([(1 << 35) - 1, -(1 << 35)]),
                "noise": (1 << 34) - 1, "clutter": (1 << 34) - 1}
    return {"lag0": rng.randint(0, (1 << 34) - 1),
            "lag1_re": rng.randint(-(1 << 33), (1 << 33) - 1),
            "lag1_im": rng.randint(-(1 << 33), (1 << 33) - 1),
            "noise": rng.randint(0, (1 << 32) - 1),
            "clutter": rng.randint(0, (1 << 33))}


def write_integrator(folder, rng, gates):
    lines = []
    for index in range(gates):
        extreme = index % 7 == 3
        results = [random_result(rng, extreme) for _ in range(4)]
        text = ""
        for result in results:
            for key in ("lag0", "lag1_re", "lag1_im", "noise", "clutter"):
                text += f"{result[key] & ((1 << 36) - 1):09x}"
        text += f"{datapath.integrate(results):032x}"
        lines.append(text)
    with open(os.path.join(folder, "integrator.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return gates


def main():
    folder = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(seed)
    print("whiten vectors", write_whiten(folder, rng))
    print("ingress beats", write_ingress(folder, rng))
    print("corner-turn tiles", write_corner_turn(folder, rng, 5))
    print("integrator gates", write_integrator(folder, rng, 64))


if __name__ == "__main__":
    main()
