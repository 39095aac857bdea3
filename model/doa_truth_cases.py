#!/usr/bin/env python3
"""Noiseless scenes with their true sines, for the truth testbench."""

import math
import os
import sys

import doa_scenes as scenes

COMMAND = "python3 model/doa_truth_cases.py"
PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "truth.mem")

TAG_BASE = 0x7000
NAME_CHARS = 16
SINE_SCALE = 2**32
STARTS = 22
START_AMPLITUDES = (1000, 5000, 20000)


def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def wrap(sine):
    return (sine + 1.0) % 2.0 - 1.0


def channels_of(sources):
    channels = []
    for n in range(24):
        re = sum(a * math.cos(math.pi * n * s + p) for s, a, p in sources)
        im = sum(a * math.sin(math.pi * n * s + p) for s, a, p in sources)
        channel = (round_away(re), round_away(im))
        assert all(-32768 <= part <= 32767 for part in channel)
        channels.append(channel)
    return channels


def truth_scenes():
    scenes_list = [
        ("A", 1, [((0.2 - 20 * math.pi / 22) / math.pi, 20000.0, 0.0)]),
        ("C", 2, [(-0.7435, 20000.0, 0.0)]),
        ("D", 2, [(-0.80, 5000.0, 0.0), (0.73, 5000.0, 5.9)]),
        ("E", 2, [(-0.13, 2000.0, 0.0), (0.84, 2000.0, 1.2)]),
        ("F", 2, [(-0.20, 5000.0, 0.0), (0.33, 5000.0, 2.5)]),
        ("G", 2, [(-0.46, 5000.0, 0.0), (0.00, 5000.0, 1.0)]),
    ]
    for index in range(STARTS):
        sine = wrap((0.2 + 2 * math.pi * index / STARTS) / math.pi)
        for amplitude in START_AMPLITUDES:
            name = f"start{index}/{amplitude // 1000}k"
            scenes_list.append((name, 1, [(sine, float(amplitude), 0.0)]))
    return scenes_list


# first channels of the scenes named in the test plan
EXPECTED = {
    "A": [(20000, 0), (-17688, -9335), (11286, 16511), (-2275, -19870)],
    "C": [(20000, 0), (-13850, -14428), (-817, 19983), (14981, -13250)],
    "D": [(9637, -1869), (-5710, 1776), (-891, 389), (6431, -3695)],
    "E": [(2725, 1864), (302, -2079), (3331, -1071), (-1228, -1276)],
    "F": [(994, 2992), (-570, -4864), (853, -9707), (2365, -7872)],
    "G": [(7702, 4207), (3328, -753), (-2141, 2964), (861, 8856)],
}


def name_words(name):
    data = name.encode("ascii")
    assert len(data) <= NAME_CHARS
    value = int.from_bytes(data.rjust(NAME_CHARS, b"\0"), "big")
    return [value >> 64, value & (2**64 - 1)]


def truth_words(sources):
    words = [len(sources)]
    for slot in range(4):
        if slot < len(sources):
            words.append(round(sources[slot][0] * SINE_SCALE) & (2**64 - 1))
        else:
            words.append(0)
    return words


def main():
    records = []
    for index, (name, count, sources) in enumerate(truth_scenes()):
        channels = channels_of(sources)
        if name in EXPECTED:
            assert channels[:4] == EXPECTED[name], (name, channels[:4])
        beats = scenes.record(TAG_BASE + index, count, channels)
        records.append(beats + name_words(name) + truth_words(sources))

    path = os.path.normpath(PATH)
    with open(path, "w") as handle:
        handle.write(f"// written by {COMMAND}\n")
        handle.write(f"{len(records):016x}\n")
        for words in records:
            for word in words:
                handle.write(f"{word:016x}\n")
    print(f"{path} {len(records)} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
