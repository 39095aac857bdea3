"""Sorts the accuracy sweep's misses against the true sines by cause."""

import math
import sys
from multiprocessing import Pool

import numpy as np

import doa_model as model
import doa_sweep as sweep

LIMIT = 0.01
NEAR_CIRCLE = 0.1
PAIR_RADIUS = 0.1


# the same iteration in double precision: same start, floor schedule and rules

def float_roots(b):
    """Final estimates and whether each took a small Newton step in the last pass."""
    bf = [model.cf_norm(re, im, -26) for re, im in b]
    c = np.array([complex(re, im) for re, im in b]) / 2**26
    z = np.array([complex(zr, zi) / 65536 for zr, zi in model.START])
    step = np.zeros_like(z)
    derivative = np.polyder(c[::-1])
    for iteration in range(model.ITERATIONS):
        B, floored, _, _ = model.leading(bf, iteration)
        floor = complex(floored[0], floored[1]) * 2.0 ** floored[2]
        if iteration == model.ITERATIONS - 1:
            # the last iteration is a Newton step of the true polynomial
            h = np.array([np.polyval(c[::-1], x) for x in z])
            product = np.array([np.polyval(derivative, x) for x in z])
        else:
            far = np.concatenate([c[:-1], [floor]])
            h = np.array([np.polyval(c[::-1] if abs(x) < 2 else far[::-1], x) for x in z])
            gaps = z[:, None] - z[None, :]
            np.fill_diagonal(gaps, 1)
            product = floor * np.prod(gaps, axis=1)
        # a zero product keeps the estimate, as Q = 0 does in fixed point
        step = np.divide(h, product, out=np.zeros_like(z), where=product != 0)
        z = z - step
        z = np.clip(z.real, -64, 64) + 1j * np.clip(z.imag, -64, 64)
    roots = [(round(x.real * 65536), round(x.imag * 65536)) for x in z]
    settle = [bool(p != 0) and max(abs(s.real), abs(s.imag)) * 65536 <= model.TOL_STEP
              for s, p in zip(step, product)]
    return roots, settle


def sine_of(root):
    return model.sine(*root) / 32768


def pick(z, settle, K):
    return [sine_of(root) for root in model.select(z, K, settle)[0]]


def classify(scene):
    K = scene["K"]
    truth = scene["truth"]
    z, settle, _ = model.roots(scene["coefs"])
    errors = sweep.matched_errors(pick(z, settle, K), truth)
    float_z, float_settle = float_roots(scene["coefs"])
    float_errors = sweep.matched_errors(pick(float_z, float_settle, K), truth)
    rows = []
    for k, error in enumerate(errors):
        if error is not None and error <= LIMIT:
            continue
        near = [i for i, root in enumerate(z) if abs(sine_of(root) - truth[k]) <= LIMIT
                and abs(model.magnitude(root) / 2**32 - 1) <= NEAR_CIRCLE]
        target = complex(math.cos(math.pi * truth[k]), math.sin(math.pi * truth[k]))
        closest = sorted((complex(*root) / 65536 for root in z), key=lambda e: abs(e - target))
        if float_errors[k] is not None and float_errors[k] <= LIMIT:
            cause = "fixed-point arithmetic"
        elif any(settle[i] and model.candidate(z[i]) for i in near):
            cause = "reached a root near the source, outranked or merged"
        elif near:
            cause = "near the source, Newton step not within TOL_STEP"
        elif abs(closest[0] - target) <= PAIR_RADIUS and abs(closest[1] - target) <= PAIR_RADIUS:
            cause = "near-double root, estimates not separated"
        else:
            cause = "no estimate reached the source"
        rows.append((scene["group"], cause))
    return rows


def main(argv):
    count = 4000
    workers = sweep.WORKERS
    for option in argv:
        if option.startswith("--count="):
            count = int(option.split("=", 1)[1])
        elif option.startswith("--workers="):
            workers = int(option.split("=", 1)[1])
    with Pool(workers) as pool:
        prepared = pool.map(sweep.prepare, sweep.scene_set(count), chunksize=4)
        rows = [row for result in pool.map(classify, prepared, chunksize=4) for row in result]
    total = sum(len(s["truth"]) for s in prepared)
    print(f"{len(rows)} of {total} sources more than {LIMIT} from the true sine or missing")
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
