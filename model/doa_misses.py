"""Sorts the accuracy sweep's misses by cause, for the root finder as it is and as it was."""

import math
import sys
from multiprocessing import Pool

import numpy as np

import doa_model as model
import doa_sweep as sweep

LIMIT = 0.01
NEAR_CIRCLE = 0.1
PAIR_RADIUS = 0.1

# the root finder before the lowered floor: a floor five octaves below the
# largest coefficient in every pass, and the largest magnitudes inside the
# circle picked
BEFORE = {"FLOOR_SHIFT": 5, "FLOOR_STEP": 1000, "TOL_INSIDE": 2**25}
AFTER = {"FLOOR_SHIFT": model.FLOOR_SHIFT, "FLOOR_STEP": model.FLOOR_STEP}


def select_inside(z, K):
    kept = []
    for index, root in enumerate(z):
        if model.magnitude(root) > 2**32 + BEFORE["TOL_INSIDE"]:
            continue
        if any((root[0] - z[k][0]) ** 2 + (root[1] - z[k][1]) ** 2 <= model.TOL_MERGE
               for k in kept):
            continue
        kept.append(index)
    kept.sort(key=lambda k: (-model.magnitude(z[k]), k))
    return [z[k] for k in kept[:K]]


def use(version):
    constants = BEFORE if version == "before" else AFTER
    model.FLOOR_SHIFT = constants["FLOOR_SHIFT"]
    model.FLOOR_STEP = constants["FLOOR_STEP"]
    if version == "before":
        return select_inside
    return lambda z, K: model.select(z, K)[0]


# the same iteration in double precision: same start, floor schedule and rules

def float_roots(b):
    bf = [model.cf_norm(re, im, -26) for re, im in b]
    c = np.array([complex(re, im) for re, im in b]) / 2**26
    z = np.array([complex(zr, zi) / 65536 for zr, zi in model.START])
    for iteration in range(model.ITERATIONS):
        B, floored, _, _ = model.leading(bf, iteration)
        lead = complex(B[0], B[1]) * 2.0 ** B[2]
        floor = complex(floored[0], floored[1]) * 2.0 ** floored[2]
        far = np.concatenate([c[:-1], [floor]])
        h = np.array([np.polyval(c[::-1] if abs(x) < 2 else far[::-1], x) for x in z])
        gaps = z[:, None] - z[None, :]
        np.fill_diagonal(gaps, 1)
        # a zero product keeps the estimate, as Q = 0 does in fixed point
        product = floor * np.prod(gaps, axis=1)
        z = z - np.divide(h, product, out=np.zeros_like(z), where=product != 0)
        z = np.clip(z.real, -64, 64) + 1j * np.clip(z.imag, -64, 64)
    return [(round(x.real * 65536), round(x.imag * 65536)) for x in z]


def sine_of(root):
    return model.sine(*root) / 32768


def classify(job):
    scene, version = job
    pick = use(version)
    K = len(scene["truth"])
    reference = scene["float"]
    z, _ = model.roots(scene["coefs"])
    errors = sweep.matched_errors([sine_of(r) for r in pick(z, K)], reference)
    float_errors = sweep.matched_errors([sine_of(r) for r in pick(float_roots(scene["coefs"]), K)],
                                        reference)
    exact = np.roots((np.array([complex(re, im) for re, im in scene["coefs"]]) / 2**26)[::-1])
    rows = []
    for k, error in enumerate(errors):
        if error is not None and error <= LIMIT:
            continue
        fixed_only = float_errors[k] is not None and float_errors[k] <= LIMIT
        reached = [r for r in z if abs(sine_of(r) - reference[k]) <= LIMIT
                   and abs(model.magnitude(r) / 2**32 - 1) <= NEAR_CIRCLE]
        target = min(exact, key=lambda r: abs(np.angle(r) / math.pi - reference[k]) + abs(abs(r) - 1))
        estimates = sorted((complex(*r) / 65536 for r in z), key=lambda e: abs(e - target))
        if fixed_only:
            cause = "fixed-point arithmetic"
        elif reached:
            outside = all(model.magnitude(r) > 2**32 + BEFORE["TOL_INSIDE"] for r in reached)
            cause = ("converged outside the circle, not selected" if version == "before" and outside
                     else "converged, outranked by another estimate")
        elif abs(estimates[0] - target) <= PAIR_RADIUS and abs(estimates[1] - target) <= PAIR_RADIUS:
            cause = "near-double root, estimates not separated"
        else:
            cause = "estimate never reached its root"
        rows.append((scene["group"], cause))
    return rows


def main(argv):
    count = 300
    for option in argv:
        if option.startswith("--count="):
            count = int(option.split("=", 1)[1])
    with Pool(sweep.WORKERS) as pool:
        prepared = pool.map(sweep.prepare, sweep.scene_set(count), chunksize=4)
        for version in ("before", "after"):
            rows = [row for result in pool.map(classify, [(s, version) for s in prepared], chunksize=4)
                    for row in result]
            total = sum(len(s["truth"]) for s in prepared)
            print(f"{version}: {len(rows)} of {total} sources more than {LIMIT} from the reference")
            causes = sorted({cause for _, cause in rows})
            groups = sorted({group for group, _ in rows}, key=sweep.group_order)
            print(f"  {'cause':<46}{'sources':>8}  groups")
            for cause in causes:
                members = [group for group, c in rows if c == cause]
                spread = ", ".join(f"{g} {members.count(g)}" for g in groups if g in members)
                print(f"  {cause:<46}{len(members):>8}  {spread}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
