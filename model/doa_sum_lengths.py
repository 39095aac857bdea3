#!/usr/bin/env python3
"""Bit lengths of the derivative adder's sums in the Newton step, over the case files.

Counts, for every addition d = cadd(cmul(d, z), h) of the last iteration in the
records of workload.hex, counts.hex, scenes.hex and burst.hex, the bit length of
the larger magnitude of the aligned sum before normalisation (where both
operands are non-zero), as the verification notes cite for mutant 14 of the
sign-off's draw. Run from the top of the checkout: python3 model/doa_sum_lengths.py
"""

import collections
import os
import sys

import doa_model as model

CASES = ("workload", "counts", "scenes", "burst")
lengths = collections.Counter()


def counted_newton_step(i, z, bf, B):
    zr, zi = z[i]
    zf = model.cf_norm(zr, zi, -16)
    h = B
    d = B
    for n in range(model.DEGREE - 1, -1, -1):
        if n < model.DEGREE - 1:
            a = model.cf_mul(d, zf)
            if not model.cf_is_zero(a) and not model.cf_is_zero(h):
                big, small = (h, a) if h[2] > a[2] else (a, h)
                shift = big[2] - small[2]
                sr, si = (0, 0) if shift > 25 else (model.rnd(small[0], shift), model.rnd(small[1], shift))
                lengths[max(abs(big[0] + sr), abs(big[1] + si)).bit_length()] += 1
            d = model.cf_add(a, h)
        h = model.cf_add(model.cf_mul(h, zf), bf[n])
    return model.correction(zr, zi, h, d, {})


def main():
    reference = model.newton_step
    model.newton_step = counted_newton_step
    for case in CASES:
        for beats, expected in model.read_case(os.path.join(model.CASES, f"{case}.hex")):
            if list(model.process(beats)) != expected:
                print(f"{case}: the counting copy no longer gives the stored result")
                return 1
    model.newton_step = reference
    print("bit length: sums")
    for length in sorted(lengths):
        print(f"{length}: {lengths[length]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
