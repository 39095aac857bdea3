"""Test vector files in tests/cases, written by 'doa_model.py cases'."""

import math
import os
import random

import doa_model as model
import doa_scenes as scenes

SCENE_LIMIT = 40


def finish(records, thresh_k=0):
    return [(beats, list(model.process(beats, thresh_k))) for beats in records]


# sustained workload

def workload_records():
    rng = random.Random(2024)
    records = []
    for n in range(24):
        count = 1 + n % 4
        sines, amplitudes, snr = scenes.random_scene(count, rng)
        channels = scenes.snapshot(sines, amplitudes, snr, rng)
        records.append(scenes.record(0x1000 + n, count, channels))
    return records


# every source count

def counts_records():
    rng = random.Random(7)
    records = []
    for count in range(8):
        sources = count if 1 <= count <= 4 else 2
        sines, amplitudes, snr = scenes.random_scene(sources, rng)
        channels = scenes.snapshot(sines, amplitudes, snr, rng)
        records.append(scenes.record(0x2000 + count, count, channels))

    # K = 4 at low SNR with more than four roots near the circle, so that the
    # fourth place of the selection list decides which root is dropped. In the
    # second scene a root is inserted ahead of a full list and a later one
    # lands between the old and the shifted fourth distance, which the list
    # left by the first scene exposes. The seeds were found by running a copy
    # of the selection with the fourth distance left unshifted.
    for seed in (36, 33):
        rng = random.Random(seed)
        sines, amplitudes, snr = scenes.random_scene(4, rng, snr_low=10.0, snr_high=20.0)
        channels = scenes.snapshot(sines, amplitudes, snr, rng)
        records.append(scenes.record(0x2000 + len(records), 4, channels))

    # K = 2, one source's root pair at radius 0.93 and 1.07, 0.14 apart, and a
    # second source inside at 0.88. A band on both sides of the circle with a
    # merge distance of 0.0625 kept both roots of the first pair and reported
    # it twice.
    real = [112, -465, 411, 742, 2283, 113, -930, 1197, 212, -995, 313, 84,
            1296, 483, -273, -1978, 957, 522, -204, -306, 969, 378, -305, -63]
    imaginary = [-1374, -1759, 275, 559, -2411, -1332, -124, -1634, -1724, -1217, -1031, 952,
                 1190, -1484, -449, 1281, -2164, -58, -150, 785, 1540, -360, -2853, -695]
    records.append(scenes.record(0x2000 + len(records), 2, list(zip(real, imaginary))))

    # K = 3, five channels of a sparse snapshot (scene 3758 of doa_extremes.py at
    # seed 1). Estimates 4 and 6 saturate at the corner (-64, 64) in iteration 9
    # and stay there, so their D and Q are zero and both keep their estimates.
    sparse = [(0, 0)] * 24
    for index, value in ((1, (24437, -4031)), (6, (-3905, 20782)), (13, (-17568, -3258)),
                         (17, (20507, 21500)), (23, (1386, 7844))):
        sparse[index] = value
    records.append(scenes.record(0x2000 + len(records), 3, sparse))
    return records


# trace mantissa against TRACE_MAX

def trace_mantissa(channels):
    a, b = model.subarray_vectors(channels)
    T = model.trace_of(model.covariance(a, b))
    sh = T.bit_length() - 17
    return T >> sh if sh >= 0 else T << -sh, T.bit_length()


def trace_edge_scenes():
    """Two single-source snapshots whose trace mantissa sits either side of TRACE_MAX.

    Found by bisection on the amplitude of one fixed scene, so the two differ
    by the smallest amplitude step that moves the mantissa across the limit.
    """
    sine = 0.1
    amplitude = 20000.0

    def channels_at(value):
        return scenes.snapshot([sine], [value], 30.0, random.Random(11))

    mantissa, length = trace_mantissa(channels_at(amplitude))
    target = (model.TRACE_MAX + 0.5) / mantissa
    low = amplitude * math.sqrt(target) * 0.99
    high = amplitude * math.sqrt(target) * 1.01
    assert trace_mantissa(channels_at(low))[0] <= model.TRACE_MAX
    assert trace_mantissa(channels_at(high))[0] > model.TRACE_MAX
    for _ in range(60):
        middle = (low + high) / 2
        if trace_mantissa(channels_at(middle))[0] > model.TRACE_MAX:
            high = middle
        else:
            low = middle
    return channels_at(low), channels_at(high)


# review scenes

def status_of(beats):
    beat0, _ = model.process(beats)
    return (beat0 >> 24) & 0xFF


def scene_records():
    rng = random.Random(31)
    records = []
    tag = 0x3000

    def add(count, channels):
        nonlocal tag
        records.append(scenes.record(tag, count, channels))
        tag += 1

    # strong single source at broadside
    add(1, scenes.snapshot([0.0], [32000.0], 40.0, rng))

    # trace mantissa just below and just above TRACE_MAX
    below, above = trace_edge_scenes()
    add(1, below)
    add(1, above)

    # two equal targets, near-cancelled leading coefficient
    pairs = [(0.0, 0.20 + 0.03 * n) for n in range(5)] + [(-0.5, 0.5)]
    for sines in pairs:
        for snr in (None, 20.0, 40.0):
            add(2, scenes.snapshot(list(sines), [8000.0, 8000.0], snr, rng))

    # noiseless single sources
    add(1, scenes.snapshot([0.3], [16000.0], None, rng))
    for k in (-58, -45, -31, -17, -6, 9, 22, 37, 50, 57):
        add(1, scenes.snapshot([k / 64], [16000.0], None, rng))

    # all-zero snapshot
    add(1, [(0, 0)] * 24)

    # one channel only, so every pivot of every round is zero
    add(1, [(0, 0)] * 12 + [(20000, -7000)] + [(0, 0)] * 11)

    # The seeds of the next two scenes were picked by running the model over
    # many seeds, because few scenes end with these results.

    # two weak sources in strong noise, K = 4, fewer than four roots near the circle
    add(4, scenes.snapshot([-0.4, 0.0], [500.0, 500.0], None, random.Random(11),
                           noise_amplitude=1000.0))
    assert status_of(records[-1]) & model.FEW_ROOTS

    # five channels only; with the fixed floor two estimates met at the corner
    # (-64, -64) here and their Q was zero, which the lowered floor no longer gives
    add(4, scenes.sparse_snapshot(random.Random(5197)))

    # Sweep scenes that missed the floating-point reference by more than 0.01
    # with the fixed floor, one for each cause of miss that the lowered floor
    # and the circle rule removed (doa_misses.py sorts them): signal estimates
    # converged just outside the circle, a near-double root not separated, an
    # estimate that never reached its root, and one outranked by a stray one.
    # Each angle given lies within 0.01 of the reference; in the last scene one
    # estimate takes no small Newton step, and its slot stays zero with FEW_ROOTS.
    import doa_sweep
    sweep_scenes = doa_sweep.scene_set(300)
    for index in (40, 41, 69, 161):
        scene = doa_sweep.prepare(sweep_scenes[index])
        add(len(scene["truth"]), sweep_scenes[index][2])
        beat0, beat1 = model.process(records[-1])
        sines = [model.signed(beat1 >> (16 * g), 16) / 32768 for g in range(len(scene["truth"]))]
        if status_of(records[-1]) & model.FEW_ROOTS:
            sines = [value for value in sines if value != 0]
        assert sines
        assert all(min(abs(value - ref) for ref in scene["float"]) <= 0.01 for value in sines)

    assert len(records) <= SCENE_LIMIT
    return records


# queue bursts

def burst_records():
    rng = random.Random(99)
    records = []
    for n in range(40):
        count = 1 + (n * 3) % 4
        sines, amplitudes, snr = scenes.random_scene(count, rng)
        channels = scenes.snapshot(sines, amplitudes, snr, rng)
        records.append(scenes.record(0x4000 + n, count, channels))
    return records


def write(name, records):
    path = os.path.normpath(os.path.join(model.CASES, name))
    model.write_case(path, records)
    print(f"{path} {len(records)} records")


def main(argv):
    os.makedirs(model.CASES, exist_ok=True)
    if "--revb" in argv:
        for k in (8, 31):
            write(f"revb_k{k}.hex", finish(workload_records(), k))
        return 0
    write("workload.hex", finish(workload_records()))
    write("counts.hex", finish(counts_records()))
    write("scenes.hex", finish(scene_records()))
    write("burst.hex", finish(burst_records()))
    return 0
