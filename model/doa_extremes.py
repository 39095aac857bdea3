"""Least exponent sums at the Horner multiplier and roots with a zero Q."""

import argparse
import math
import multiprocessing
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import doa_model as model  # noqa: E402
import doa_scenes as scenes  # noqa: E402


class Extremes:
    def __init__(self):
        self.horner_min = None
        self.product_min = None
        self.d_exp_min = None
        self.roots = 0
        self.zero_q = 0
        self.zero_q_records = []

    def take(self, name, value):
        old = getattr(self, name)
        if old is None or value < old:
            setattr(self, name, value)

    def merge(self, other):
        for name in ("horner_min", "product_min", "d_exp_min"):
            value = getattr(other, name)
            if value is not None:
                self.take(name, value)
        self.roots += other.roots
        self.zero_q += other.zero_q
        self.zero_q_records += other.zero_q_records


def traced_step(extremes):
    # the model's dk_step, with the exponents of the Horner multiplier's operands noted
    def step(i, z, bf, B, floored):
        zr, zi = z[i]
        zf = model.cf_norm(zr, zi, -16)
        h = B if zr * zr + zi * zi < 4 * 2**32 else floored
        for n in range(model.DEGREE - 1, -1, -1):
            if not model.cf_is_zero(h) and not model.cf_is_zero(zf):
                extremes.take("horner_min", h[2] + zf[2])
            h = model.cf_add(model.cf_mul(h, zf), bf[n])
        D = floored
        for j in range(model.DEGREE):
            if j != i:
                D = model.cf_mul(D, model.cf_norm(zr - z[j][0], zi - z[j][1], -16))
        if not model.cf_is_zero(D):
            extremes.take("d_exp_min", D[2])
            if not model.cf_is_zero(h):
                extremes.take("product_min", h[2] + D[2])
        extremes.roots += 1
        Q = model.cf_norm(D[0] * D[0] + D[1] * D[1], 0, 2 * D[2])
        if model.cf_is_zero(Q):
            extremes.zero_q += 1
        return original_step(i, z, bf, B, floored)
    return step


original_step = model.dk_step


def run_records(records):
    extremes = Extremes()
    model.dk_step = traced_step(extremes)
    for name, beats in records:
        before = extremes.zero_q
        model.detect(beats)
        if extremes.zero_q > before:
            extremes.zero_q_records.append(name)
    return extremes


def case_records():
    records = []
    for path in sorted(pathlib.Path("tests/cases").glob("*.hex")):
        for index, (beats, _) in enumerate(model.read_case(path)):
            records.append((f"{path.stem}:{index}", beats))
    return records


def searched_records(seed, count):
    # random scenes, sparse snapshots, a few channels at tiny or full amplitude
    rng = random.Random(seed)
    records = []
    for number in range(count):
        kind = number % 4
        sources = 1 + number % 4 if kind != 3 else rng.randint(1, 4)
        if kind == 0:
            sines, amplitudes, snr = scenes.random_scene(sources, rng)
            channels = scenes.snapshot(sines, amplitudes, snr, rng)
        elif kind == 1:
            total = scenes.FULL_SCALE * 2.0 ** -rng.uniform(0, 14)
            sines, amplitudes, snr = scenes.random_scene(sources, rng, total=total)
            channels = scenes.snapshot(sines, amplitudes, rng.choice([None, snr]), rng)
        elif kind == 2:
            channels = scenes.sparse_snapshot(rng)
        else:
            channels = [(0, 0)] * 24
            for _ in range(rng.randint(1, 3)):
                level = rng.choice([1, 2, 3, 100, 32767])
                channels[rng.randrange(24)] = (rng.randint(-level, level), rng.randint(-level, level))
        records.append((f"seed{seed}:{number}", scenes.record(number, sources, channels)))
    return records


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--processes", type=int, default=4)
    args = parser.parse_args(argv)

    cases = case_records()
    searched = searched_records(args.seed, args.count)
    chunks = [cases] + [searched[k::args.processes] for k in range(args.processes)]
    with multiprocessing.Pool(args.processes) as pool:
        parts = pool.map(run_records, chunks)

    total = Extremes()
    for part in parts[1:]:
        total.merge(part)
    print(f"records: {len(cases)} from tests/cases, {len(searched)} searched (seed {args.seed})")
    for label, part in (("cases", parts[0]), ("searched", total)):
        print(f"{label}: roots {part.roots}, zero Q {part.zero_q}, "
              f"least h.e + z.e {part.horner_min}, least h.e + D.e {part.product_min}, "
              f"least D.e {part.d_exp_min}")
        for name in part.zero_q_records[:10]:
            print(f"  zero Q in {name}")
    worst = min(v for v in (parts[0].horner_min, total.horner_min, parts[0].product_min, total.product_min)
                if v is not None)
    print(f"least operand exponent sum {worst}; mutant 13 of the sign-off's draw changes a product only at -533 and below")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
