#!/usr/bin/env python3
"""Cycle of every result beat of a tile that is alone in an empty slice."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cfi_model  # noqa: E402
import lane  # noqa: E402

LANES = 3  # cfi_pkg::LANES
GATES = 8
SUBGATES = 4
SPECTRA = GATES * SUBGATES

# Cycle counts of the result path, as doc/interface.rst gives them
SPECTRUM_SPACING = 64
LOAD = 69
PASS = 82
DECIDE = 9
DECIDE_LAST = 2
RESTART = 2


def lane_cycles(widths):
    """Cycles from a spectrum's first bin to its lane result, for the notch
    half-width of each pass."""
    cycles = LOAD + sum(2 * width + PASS for width in widths)
    return cycles + (DECIDE_LAST if len(widths) == lane.PASSES else DECIDE)


def beat_cycles(durations, release=None, lanes=LANES, waits=None):
    """Cycle in which out_valid rises for each gate, counted from the first
    bin of the tile's first spectrum.

    durations holds lane_cycles() of the 32 spectra in the order they are
    read. With release given, out_ready is low before that cycle and high
    from it on, else always high. With a list given as waits, (lane, gate,
    last) is appended for every lane result that waits for a hand-off, last
    being set when it is the last result of its gate.
    """
    busy = [False] * lanes
    lane_gate = [0] * lanes
    offered = [0] * lanes
    restart = [0] * lanes
    taken = [0] * GATES
    complete = [None] * GATES
    rises = []
    spectrum = 0
    next_bin = 0
    out_valid = False
    cycle = 0
    while len(rises) < GATES:
        # first bin to the lowest-numbered idle lane
        if spectrum < SPECTRA and cycle >= next_bin:
            for number in range(lanes):
                if not busy[number] and cycle >= restart[number]:
                    busy[number] = True
                    lane_gate[number] = spectrum // SUBGATES
                    offered[number] = cycle + durations[spectrum]
                    spectrum += 1
                    next_bin = cycle + SPECTRUM_SPACING
                    break

        # hand-off of the oldest gate, else one lane result, lowest lane first
        oldest = len(rises)
        ready = [number for number in range(lanes) if busy[number] and cycle >= offered[number]]
        send = complete[oldest] is not None and cycle >= complete[oldest] and not out_valid
        if send:
            rises.append(cycle + 1)
            if waits is not None:
                waits.extend((number, lane_gate[number], taken[lane_gate[number]] == SUBGATES - 1)
                             for number in ready)
        elif ready:
            number = ready[0]
            gate = lane_gate[number]
            busy[number] = False
            restart[number] = cycle + RESTART
            taken[gate] += 1
            if taken[gate] == SUBGATES:
                complete[gate] = cycle + 1

        # egress register
        out_valid = (out_valid and release is not None and cycle < release) or send
        cycle += 1
    return rises


def tile_durations(beats, config):
    _, lane_results = cfi_model.run_tile(beats, config, detail=True)
    return [lane_cycles(result['widths']) for result in lane_results]


def self_test():
    # equal spectra: lanes 0, 1 and 2 take sub-gates in turn, and a gate
    # leaves 2 cycles after its last result
    one_pass = lane_cycles([2])
    assert one_pass == LOAD + 2 * 2 + PASS + DECIDE
    assert lane_cycles([7] * lane.PASSES) == LOAD + 4 * (2 * 7 + PASS) + DECIDE_LAST
    durations = [one_pass] * SPECTRA
    rises = beat_cycles(durations)
    assert rises[0] == 3 * SPECTRUM_SPACING + one_pass + 2, rises
    assert rises == sorted(rises) and len(set(rises)) == GATES

    # a held egress lets the waiting gates go every second cycle
    release = rises[3] + 10
    held = beat_cycles(durations, release=release)
    assert held[0] == rises[0]
    assert held[1:4] == [release + 2, release + 4, release + 6], held

    # a result that meets a hand-off waits one cycle, so its gate leaves one
    # cycle later than with the egress idle
    waits = []
    for release in range(rises[0] + 1, rises[3]):
        waits.clear()
        held = beat_cycles(durations, release=release, waits=waits)
        if any(last for _, _, last in waits):
            break
    _, gate, _ = [wait for wait in waits if wait[2]][0]
    assert held[gate] == held[gate - 1] + 2 and held[gate] >= rises[gate] + 1, (held, rises)
    print('timing self-test passed')


if __name__ == '__main__':
    self_test()
