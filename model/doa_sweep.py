"""Floating-point Root-MUSIC reference, accuracy sweep, engine schedule and self-test."""

import itertools
import math
import random
import sys
from multiprocessing import Pool

import numpy as np

import doa_cases
import doa_model as model
import doa_scenes as scenes

WORKERS = 4
LIMIT = 0.01
TWICE = 0.05


# floating-point reference, which keeps the textbook rule: the K roots inside
# the unit circle that lie closest to it
REFERENCE_INSIDE = 2**25
REFERENCE_MERGE = 2**24


def float_coefficients(C, K):
    values, vectors = np.linalg.eigh(np.array(C, dtype=float))
    order = sorted(range(12), key=lambda i: (-values[i], i))
    S = np.zeros(12, dtype=complex)
    for row in order[:K]:
        w = vectors[:, row]
        e = np.empty(12, dtype=complex)
        for i in range(6):
            e[i] = w[i] + 1j * w[6 + i]
            e[6 + i] = w[5 - i] - 1j * w[11 - i]
        for lag in range(12):
            S[lag] += np.sum(e[lag:] * np.conj(e[:12 - lag]))
    c = -S / 2
    c[0] += 12
    b = np.empty(23, dtype=complex)
    for lag in range(12):
        b[11 - lag] = c[lag]
        b[11 + lag] = np.conj(c[lag])
    return b


def float_select(z, K, tol_inside, tol_merge):
    kept = []
    for index, root in enumerate(z):
        if abs(root) ** 2 > 1 + tol_inside / 2**32:
            continue
        if any(abs(root - z[k]) ** 2 <= tol_merge / 2**32 for k in kept):
            continue
        kept.append(index)
    kept.sort(key=lambda k: (-abs(z[k]), k))
    return [z[k] for k in kept[:K]]


def float_sines(C, K, tol_inside=REFERENCE_INSIDE, tol_merge=REFERENCE_MERGE):
    b = float_coefficients(C, K)
    z = np.roots(b[::-1])
    chosen = float_select(list(z), K, tol_inside, tol_merge)
    return [float(np.angle(root) / math.pi) for root in chosen]


# scene sets

def scene_set(count=4000):
    """(group, true sines, channels, K) for the accuracy sweep."""
    items = []
    rng = random.Random(4242)
    bands = (None, (10.0, 20.0), (20.0, 30.0), (30.0, 40.0))
    for n in range(count):
        K = 1 + n % 4
        band = bands[(n // 4) % 4]
        if band is None:
            sines, amplitudes, _ = scenes.random_scene(K, rng)
            items.append((f"K={K} noise-free", sines,
                          scenes.snapshot(sines, amplitudes, None, rng), K))
        else:
            sines, amplitudes, snr = scenes.random_scene(K, rng, *band)
            items.append((f"K={K} {band[0]:.0f}-{band[1]:.0f} dB", sines,
                          scenes.snapshot(sines, amplitudes, snr, rng), K))

    # single sources on the mirror lines of an even starting circle
    for i in range(model.DEGREE):
        sine_value = (0.2 + 2 * math.pi * i / model.DEGREE) / math.pi
        sine_value = (sine_value + 1) % 2 - 1
        for amplitude in (1000.0, 5000.0, 20000.0):
            items.append(("start sines", [sine_value],
                          scenes.snapshot([sine_value], [amplitude], None, rng, phases=[0.0]), 1))

    for _ in range(count // 4):
        sines = scenes.random_sines(2, rng, separation=0.25)
        items.append(("pair 0.25+ noise-free", sines,
                      scenes.snapshot(sines, [8000.0, 8000.0], None, rng), 2))
    for _ in range(count // 8):
        centre = rng.uniform(-0.03, 0.03)
        spacing = rng.uniform(0.97, 1.03)
        sines = [centre - spacing / 2, centre + spacing / 2]
        items.append(("pair +-0.5 30-40 dB", sines,
                      scenes.snapshot(sines, [8000.0, 8000.0], rng.uniform(30.0, 40.0), rng), 2))
    for _ in range(count // 4):
        sines = [rng.uniform(-0.9, 0.9)]
        items.append(("single as K=2", sines, scenes.snapshot(sines, [16000.0], None, rng), 2))

    rng = random.Random(4343)
    for n in range(8):
        snr = None if n < 2 else 40.0
        items.append(("strong single", [0.0], scenes.snapshot([0.0], [32000.0], snr, rng), 1))

    pairs = [(0.0, 0.20 + 0.03 * n) for n in range(5)] + [(-0.5, 0.5)]
    for sines in pairs:
        items.append(("pair noise-free", list(sines),
                      scenes.snapshot(list(sines), [8000.0, 8000.0], None, rng), 2))
        for snr in (20.0, 40.0):
            for _ in range(4):
                items.append((f"pair {snr:.0f} dB", list(sines),
                              scenes.snapshot(list(sines), [8000.0, 8000.0], snr, rng), 2))

    for k in range(-57, 58):
        items.append(("single k/64", [k / 64],
                      scenes.snapshot([k / 64], [16000.0], None, rng), 1))

    for channels in doa_cases.trace_edge_scenes():
        items.append(("trace edge", [0.1], channels, 1))
    return items


# one scene

def largest_rotated(A0):
    """Largest magnitude that any rotation of A produces, before saturation."""
    largest = 0
    original = model.rot

    def watched(x, y, c, s):
        nonlocal largest
        largest = max(largest, abs(model.rnd(c * x + s * y, 16)),
                      abs(model.rnd(c * y - s * x, 16)))
        return original(x, y, c, s)

    model.rot = watched
    try:
        A, W = model.jacobi(A0)
    finally:
        model.rot = original
    return A, W, largest


def prepare(item):
    group, truth, channels, K = item
    a, b = model.subarray_vectors(channels)
    C = model.covariance(a, b)
    A0, _, _ = model.normalise(C)
    if K == 1:
        A, W, largest = largest_rotated(A0)
    else:
        A, W = model.jacobi(A0)
        largest = None
    coefs = model.coefficients(W, model.signal_rows(A, K))
    return {"group": group, "truth": truth, "K": K, "C": C, "coefs": coefs,
            "float": float_sines(C, K), "largest": largest}


def set_constants(constants):
    if constants is None:
        return
    floor_shift, radius, phase, tol_circle, tol_merge = constants
    model.FLOOR_SHIFT = floor_shift
    model.START = model.start_table(radius, phase)
    model.TOL_CIRCLE = tol_circle
    model.TOL_MERGE = tol_merge


def run_roots(job):
    scene, constants, iterations = job
    set_constants(constants)
    model.ITERATIONS = iterations
    K = scene["K"]
    z, settle, floor_flag = model.roots(scene["coefs"])
    chosen, few = model.select(z, K, settle)
    sines = [model.sine(zr, zi) / 32768 for zr, zi in chosen]
    largest_root = max(math.hypot(zr, zi) for zr, zi in z) / 65536
    saturated = any(abs(part) >= 2**22 - 1 for root in z for part in root)
    nearest = None
    if scene["group"] == "single k/64" and chosen:
        # a noiseless source gives a double root, so two estimates belong to it
        angle_true = math.pi * scene["truth"][0]
        target = (math.cos(angle_true) * 65536, math.sin(angle_true) * 65536)
        ranked = sorted(z, key=lambda r: (r[0] - target[0]) ** 2 + (r[1] - target[1]) ** 2)
        nearest = 0 if chosen[0] == ranked[0] else 1 if chosen[0] == ranked[1] else 2
    float_result = scene["float"]
    # distance of each chosen estimate from the nearest root of the record's own
    # polynomial, found in double precision from the coefficients
    poly_roots = np.roots([complex(re, im) for re, im in scene["coefs"]][::-1])
    root_gaps = [float(min(abs(complex(zr, zi) / 65536 - r) for r in poly_roots))
                 for zr, zi in chosen]
    return {"sines": sines, "floor": floor_flag, "few": few, "far": largest_root,
            "saturated": saturated, "nearest": nearest, "float": float_result,
            "root_gaps": root_gaps}


# error measures

def matched_errors(estimates, reference):
    """Per-source sine errors after the best assignment; None for a missing source."""
    if not estimates:
        return [None] * len(reference)
    if len(estimates) > len(reference):
        # more outputs than sources: each source takes its best output
        return [min(abs(value - source) for value in estimates) for source in reference]
    best = None
    for chosen in itertools.permutations(range(len(reference)), len(estimates)):
        errors = [abs(estimates[n] - reference[k]) for n, k in enumerate(chosen)]
        if best is None or sum(errors) < sum(best[0]):
            best = (errors, chosen)
    result = [None] * len(reference)
    for n, k in enumerate(best[1]):
        result[k] = best[0][n]
    return result


def degrees(sine_value):
    return math.degrees(math.asin(max(-1.0, min(1.0, sine_value))))


def degree_errors(estimates, reference):
    return matched_errors([degrees(s) for s in estimates], [degrees(s) for s in reference])


def percentile(values, fraction):
    if not values:
        return float("nan")
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def twice(estimates, truth):
    """True when two outputs lie within TWICE of one true source."""
    return any(sum(abs(value - source) <= TWICE for value in estimates) >= 2 for source in truth)


def summary_rows(prepared, results):
    groups = {}
    for scene, result in zip(prepared, results):
        groups.setdefault(scene["group"], []).append((scene, result))
    rows = []
    for name in sorted(groups, key=group_order):
        members = groups[name]
        to_float, to_truth, float_truth, deg_truth = [], [], [], []
        missed = floored = off = doubled = 0
        for scene, result in members:
            versus_float = matched_errors(result["sines"], result["float"])
            versus_truth = matched_errors(result["sines"], scene["truth"])
            to_float += [e for e in versus_float if e is not None]
            to_truth += [e for e in versus_truth if e is not None]
            float_truth += [e for e in matched_errors(result["float"], scene["truth"])
                            if e is not None]
            deg_truth += [e for e in degree_errors(result["sines"], scene["truth"])
                          if e is not None]
            missed += sum(e is None for e in versus_truth)
            off += sum(e is None or e > LIMIT for e in versus_truth)
            doubled += twice(result["sines"], scene["truth"])
            floored += result["floor"]
        rows.append((name, len(members), missed, off, doubled, floored,
                     percentile(to_float, 0.5), percentile(to_float, 0.95), max(to_float, default=0),
                     percentile(to_truth, 0.5), percentile(to_truth, 0.95), max(to_truth, default=0),
                     percentile(deg_truth, 0.95), percentile(float_truth, 0.95)))
    return rows


def group_order(name):
    if name.startswith("K="):
        return (0, name)
    return (1, name)


def print_summary(rows):
    print("sine errors of the fixed-point model against the floating-point reference "
          "and against the true sines")
    header = ("group", "scenes", "missed", "off", "twice", "floor", "fl med", "fl 95%", "fl max",
              "tr med", "tr 95%", "tr max", "deg 95%", "ref 95%")
    print(f"{header[0]:<22}" + "".join(f"{h:>8}" for h in header[1:]))
    for row in rows:
        print(f"{row[0]:<22}" + "".join(f"{v:>8}" for v in row[1:6])
              + "".join(f"{v:>8.4f}" for v in row[6:]))


def sweep(constants=None, count=4000, iterations=model.ITERATIONS):
    items = scene_set(count)
    with Pool(WORKERS) as pool:
        prepared = pool.map(prepare, items, chunksize=4)
        jobs = [(scene, constants, iterations) for scene in prepared]
        results = pool.map(run_roots, jobs, chunksize=4)
    return prepared, results


def report(prepared, results):
    print_summary(summary_rows(prepared, results))
    print()

    # far root and format range
    far = max(r["far"] for r in results)
    saturated = sum(r["saturated"] for r in results)
    print(f"largest final |z| {far:.2f}, scenes with a saturated estimate {saturated}")

    # sources off the reference
    # scenes sent with more sources than they hold are left out, since the
    # reference then names a noise root too
    total = 0
    off_reference = 0
    for scene, result in zip(prepared, results):
        if scene["K"] != len(scene["truth"]):
            continue
        for error in matched_errors(result["sines"], result["float"]):
            total += 1
            off_reference += error is None or error > LIMIT
    print(f"sources more than 0.01 from the reference or missing: {off_reference} of {total}")
    off_truth = sum(e is None or e > LIMIT
                    for scene, result in zip(prepared, results)
                    for e in matched_errors(result["sines"], scene["truth"]))
    missing = sum(e is None
                  for scene, result in zip(prepared, results)
                  for e in matched_errors(result["sines"], scene["truth"]))
    doubled = sum(twice(result["sines"], scene["truth"])
                  for scene, result in zip(prepared, results))
    sources = sum(len(scene["truth"]) for scene in prepared)
    print(f"sources more than 0.01 from the true sine or missing: {off_truth} of {sources} "
          f"({missing} missing), scenes with one source twice: {doubled} of {len(prepared)}")

    # angles given that no source explains, and how far their estimates lie from a root
    angles = sum(len(result["sines"]) for result in results)
    stray = [(scene["group"], result["few"]) for scene, result in zip(prepared, results)
             for value in result["sines"]
             if min(abs(value - source) for source in scene["truth"]) > LIMIT]
    stray_clean = sum(not few for _, few in stray)
    groups = sorted({group for group, _ in stray}, key=group_order)
    spread = ", ".join(f"{g} {sum(1 for h, _ in stray if h == g)}" for g in groups)
    print(f"angles more than 0.01 from every true sine: {len(stray)} of {angles} "
          f"({stray_clean} with status 0){': ' + spread if spread else ''}")
    gaps = [gap for result in results for gap in result["root_gaps"]]
    print(f"estimates taken, distance from the nearest root of their polynomial: "
          f"largest {max(gaps):.4f}, more than 0.01 in {sum(g > 0.01 for g in gaps)}, "
          f"more than 0.03 in {sum(g > 0.03 for g in gaps)} of {len(gaps)}")
    few_scenes = sum(result["few"] for result in results)
    print(f"scenes with FEW_ROOTS: {few_scenes} of {len(prepared)}")

    # single noiseless sources
    singles = [(s, r) for s, r in zip(prepared, results) if s["group"] == "single k/64"]
    second = sum(r["nearest"] == 1 for _, r in singles)
    neither = sum(r["nearest"] == 2 for _, r in singles)
    off = sum(1 for s, r in singles
              if not r["sines"] or abs(r["sines"][0] - s["truth"][0]) > 1 / 128)
    print(f"single sources at k/64: {len(singles)} scenes, pick is the second nearest "
          f"estimate in {second}, neither of the two nearest in {neither}, "
          f"more than 1/128 off in {off}")

    # trace margin
    largest = [s["largest"] for s in prepared if s["largest"] is not None]
    print(f"single-source scenes: largest rotated |entry| {max(largest)} "
          f"against 131071 ({len(largest)} scenes)")


def parse_constants(text):
    parts = text.split(",")
    return (int(parts[0]), float(parts[1]), float(parts[2]),
            int(float(parts[3])), int(float(parts[4])))


# slot schedule of the two engines

LANE_DRAIN = 8
TURNAROUND = 26
SORT = 20
ROOT_DRAIN = 20


def matrix_engine_cycles(lanes):
    multipliers = 4 * lanes
    build = math.ceil(12 * 26 / multipliers) + math.ceil(144 * 26 / multipliers)
    a_update = math.ceil(144 / lanes)
    v_update = math.ceil(72 / lanes)
    chain = LANE_DRAIN + TURNAROUND
    round_cycles = a_update + max(v_update, chain)
    idle = 66 * max(0, chain - v_update)
    projector = math.ceil(1248 / multipliers) + LANE_DRAIN
    writes = 24
    rounds = 66 * round_cycles
    hidden = build <= idle
    total = rounds + SORT + projector + writes + (0 if hidden else build)
    return {"build": build, "hidden": hidden, "round": round_cycles, "rounds": rounds,
            "projector": projector, "writes": writes, "total": total}


def root_finder_cycles(steps):
    iteration = 22 * steps
    iterations = 16 * iteration
    selection = 22 + 231 + 22 + 4 * 20 + 8
    return {"iteration": iteration, "iterations": iterations, "selection": selection,
            "total": iterations + ROOT_DRAIN + selection}


def schedule():
    print("Matrix engine, cycles per detection")
    print(f"""  - 4*LANES 18x18 multipliers, one element pair (four products) a lane cycle
  - covariance build of the next detection: a trace pass over the 12 diagonal
    entries, then all 144 entries, each 26 products (13 subarrays, vectors a and b),
    counted in full unless the idle turnaround slots of the 66 rounds can hold it
  - a round is its A updates (144/LANES) and then the longer of its V updates
    (72/LANES) and the pivot chain: {LANE_DRAIN} cycles from the last A element to the bank
    write and {TURNAROUND} cycles from pivot read request to cosine and sine at the lanes
  - eigenvalue sort {SORT} cycles, projector 1,248 real products (K = 4) on the lanes
    plus {LANE_DRAIN} cycles of drain, 23 coefficient words and the descriptor
    written one a cycle""")
    print(f"{'LANES':>7}{'build':>8}{'hidden':>8}{'round':>8}{'66 rounds':>11}{'sort':>6}"
          f"{'projector':>11}{'writes':>8}{'total':>8}")
    for lanes in (1, 2, 3):
        c = matrix_engine_cycles(lanes)
        print(f"{lanes:>7}{c['build']:>8}{'yes' if c['hidden'] else 'no':>8}{c['round']:>8}"
              f"{c['rounds']:>11}{SORT:>6}{c['projector']:>11}{c['writes']:>8}{c['total']:>8}")
    print()
    print("Root finder, cycles per detection")
    print(f"""  - two complex multipliers visit the 22 roots round robin, one root a cycle, so
    one step of every root takes 22 cycles and no pipeline of up to 22 stages stalls
  - 24 steps a root and iteration follow from the data dependencies: 22 Horner steps
    on the first multiplier while the second forms the 21 products and |D|^2, then
    N = h conj(D), then delta = N R; 23 is shown for a unit that finds one more slot
  - the reciprocal of Q and the update of z take at most 22 cycles, so they hide in
    the round robin and the iterations follow each other without a gap
  - {ROOT_DRAIN} cycles of drain after the last iteration
  - selection: 22 magnitudes, at most 231 pairwise merge tests, 22 top-K inserts,
    four 20-step sine CORDICs in turn, 8 cycles to pack and send""")
    print(f"{'steps':>7}{'iteration':>11}{'16 iterations':>15}{'drain':>7}{'selection':>11}"
          f"{'total':>8}")
    for steps in (23, 24):
        c = root_finder_cycles(steps)
        print(f"{steps:>7}{c['iteration']:>11}{c['iterations']:>15}{ROOT_DRAIN:>7}"
              f"{c['selection']:>11}{c['total']:>8}")
    return 0


# self-test

def selftest(scenes_to_check=None, tolerance=0.02):
    rng = random.Random(555)
    if scenes_to_check is None:
        scenes_to_check = []
        for K in (1, 2, 3, 4):
            sines = scenes.random_sines(K, rng, limit=0.8, separation=0.25)
            channels = scenes.snapshot(sines, [9000.0] * K, 35.0, rng)
            scenes_to_check.append((sines, channels))
    failures = 0
    for tag, (sines, channels) in enumerate(scenes_to_check):
        K = len(sines)
        beats = scenes.record(tag, K, channels)
        beat0, beat1 = model.process(beats)
        status = (beat0 >> 24) & 0xFF
        fixed = [model.signed(beat1 >> (16 * g), 16) / 32768 for g in range(K)]
        a, b = model.subarray_vectors(channels)
        reference = float_sines(model.covariance(a, b), K)
        errors = matched_errors(fixed, reference)
        worst = max((e for e in errors if e is not None), default=float("inf"))
        good = status & (model.BAD_COUNT | model.ZERO_COV | model.FEW_ROOTS) == 0
        good = good and None not in errors and worst <= tolerance
        if revision_a(beats) != (beat0, beat1):
            good = False
        if not good:
            failures += 1
        print(f"K={K} status {status:02x} fixed {fmt(fixed)} float {fmt(reference)} "
              f"worst {worst:.4f} {'ok' if good else 'FAIL'}")

    # skip rule of revision B
    for k, apq, skip in ((8, 511, True), (8, 512, False), (8, -512, True), (8, -513, False),
                         (17, 0, True), (17, -1, True), (17, 1, False), (18, -1, False),
                         (31, 0, True)):
        if model.angle(1000, 10, apq, k)[2] != skip:
            failures += 1
            print(f"thresh_k={k} A[p][q]={apq} skip expected {skip} FAIL")
    print("selftest", "FAIL" if failures else "PASS")
    return 1 if failures else 0


def revision_a(beats):
    """process() with the revision B skip taken out of angle()."""
    original = model.skipped
    model.skipped = lambda apq, thresh_k: False
    try:
        return model.process(beats, 0)
    finally:
        model.skipped = original


def fmt(values):
    return "[" + " ".join(f"{v:+.4f}" for v in values) + "]"


def main(argv):
    command = argv[0]
    if command == "schedule":
        return schedule()
    if command == "selftest":
        return selftest()
    constants = None
    count = 4000
    iterations = model.ITERATIONS
    for option in argv[1:]:
        if option.startswith("--constants="):
            constants = parse_constants(option.split("=", 1)[1])
        elif option.startswith("--count="):
            count = int(option.split("=", 1)[1])
        elif option.startswith("--iterations="):
            iterations = int(option.split("=", 1)[1])
        elif option.startswith("--workers="):
            global WORKERS
            WORKERS = int(option.split("=", 1)[1])
    if constants is not None:
        set_constants(constants)
    print(f"FLOOR_SHIFT {model.FLOOR_SHIFT}, START {model.START[0]} to {model.START[-1]}, "
          f"FLOOR_STEP {model.FLOOR_STEP}, TOL_CIRCLE {model.TOL_CIRCLE}, TOL_MERGE {model.TOL_MERGE}, "
          f"{iterations} iterations, {count} random scenes")
    prepared, results = sweep(constants, count, iterations)
    report(prepared, results)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
