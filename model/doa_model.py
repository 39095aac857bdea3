#!/usr/bin/env python3
"""Bit-exact reference model of Vicenza-DOA."""

import math
import os
import signal
import sys

TRACE_MAX = 126975
FLOOR_SHIFT = 3
FLOOR_STEP = 2
START_RADIUS = 1.12
START_PHASE = 0.2
TOL_CIRCLE = 2**30
TOL_INSIDE = 2**28
TOL_MERGE = 2**26
TOL_STEP = 2**10

# Offsets of the starting estimates from even spacing, in steps of 2 pi / 22.
# An even circle is mirror-symmetric, and a source on one of its mirror lines
# keeps the estimates at its double root from ever separating.
START_OFFSETS = (-0.035, -0.070, 0.030, -0.086, 0.007, -0.027, -0.088, 0.001,
                 -0.093, -0.013, -0.086, -0.082, -0.015, 0.065, -0.075, -0.055,
                 0.025, 0.090, 0.015, -0.021, 0.095, -0.091)

SIZE = 12
SUBARRAYS = 13
ROUNDS = 66
DEGREE = 22
ITERATIONS = 16

BAD_COUNT = 1
ZERO_COV = 2
FLOOR = 4
FEW_ROOTS = 8

ONE = 65536

ATAN = [round(math.atan(2.0**-i) * 2**20) for i in range(18)]
ATANPI = [round(math.atan(2.0**-i) * 2**20 / math.pi) for i in range(20)]
KINV = round(2**20 * math.prod(1 / math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(18)))

ZERO_EXP = -512


# rounding and saturation

def rnd(x, n):
    if n > 0:
        return (x + (1 << (n - 1))) >> n
    return x << -n


def sat(x, w):
    top = (1 << (w - 1)) - 1
    if x > top:
        return top
    if x < -top - 1:
        return -top - 1
    return x


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# starting circle

def start_table(radius=None, phase=None):
    radius = START_RADIUS if radius is None else radius
    phase = START_PHASE if phase is None else phase
    table = []
    for i in range(DEGREE):
        angle = 2 * math.pi * (i + START_OFFSETS[i]) / DEGREE + phase
        table.append((math.floor(radius * math.cos(angle) * 2**16 + 0.5),
                      math.floor(radius * math.sin(angle) * 2**16 + 0.5)))
    return table


START = start_table()


# record and subarray vectors

def parse_record(beats):
    header = beats[0]
    tag = header & 0xFFFF
    count = (header >> 16) & 7
    channels = []
    for b in range(1, 13):
        word = beats[b]
        for half in range(2):
            i = signed(word >> (32 * half), 16)
            q = signed(word >> (32 * half + 16), 16)
            channels.append((i, q))
    return tag, count, channels


def subarray_vectors(channels):
    a = []
    b = []
    for s in range(SUBARRAYS):
        x = channels[s:s + SIZE]
        u = [(x[i][0] + x[11 - i][0], x[i][1] + x[11 - i][1]) for i in range(6)]
        v = [(x[i][0] - x[11 - i][0], x[i][1] - x[11 - i][1]) for i in range(6)]
        a.append([u[i][0] for i in range(6)] + [v[i][1] for i in range(6)])
        b.append([u[i][1] for i in range(6)] + [-v[i][0] for i in range(6)])
    return a, b


# covariance and block exponent

def covariance(a, b):
    C = [[0] * SIZE for _ in range(SIZE)]
    for s in range(SUBARRAYS):
        for i in range(SIZE):
            for j in range(SIZE):
                C[i][j] += a[s][i] * a[s][j] + b[s][i] * b[s][j]
    return C


def trace_of(C):
    return sum(C[i][i] for i in range(SIZE))


def normalise(C):
    T = trace_of(C)
    if T == 0:
        return [[0] * SIZE for _ in range(SIZE)], 0, True
    sh = T.bit_length() - 17
    mantissa = T >> sh if sh >= 0 else T << -sh
    if mantissa > TRACE_MAX:
        sh += 1
    A0 = [[sat(rnd(C[i][j], sh), 18) for j in range(SIZE)] for i in range(SIZE)]
    return A0, sh, False


# Jacobi sweeps

def positions(r):
    P = list(range(SIZE))
    for _ in range(r % 11):
        P = [P[0], P[11]] + P[1:11]
    return P


def skipped(apq, thresh_k):
    if thresh_k == 0:
        return False
    if thresh_k <= 17:
        limit = 1 << (17 - thresh_k)
        return -limit <= apq < limit
    return apq == 0


def angle(app, aqq, apq, thresh_k=0):
    if apq == 0 or skipped(apq, thresh_k):
        return ONE, 0, True

    # vectoring, Z is 2 theta
    x0 = app - aqq
    y0 = 2 * apq
    if x0 < 0:
        x0, y0 = -x0, -y0
    X, Y, Z = x0 << 2, y0 << 2, 0
    for i in range(18):
        if Y >= 0:
            X, Y, Z = X + (Y >> i), Y - (X >> i), Z + ATAN[i]
        else:
            X, Y, Z = X - (Y >> i), Y + (X >> i), Z - ATAN[i]

    # rotation from KINV
    X, Y, Z = KINV, 0, Z >> 1
    for i in range(18):
        if Z >= 0:
            X, Y, Z = X - (Y >> i), Y + (X >> i), Z - ATAN[i]
        else:
            X, Y, Z = X + (Y >> i), Y - (X >> i), Z + ATAN[i]
    return sat(rnd(X, 4), 18), sat(rnd(Y, 4), 18), False


def rot(x, y, c, s):
    return (sat(rnd(c * x + s * y, 16), 18),
            sat(rnd(c * y - s * x, 16), 18))


def jacobi(A0, thresh_k=0, trace=None):
    A = [row[:] for row in A0]
    W = [[ONE if i == j else 0 for j in range(SIZE)] for i in range(SIZE)]
    for r in range(ROUNDS):
        P = positions(r)
        pairs = [(P[k], P[11 - k]) for k in range(6)]

        # six angles from this round's pivots
        angles = [angle(A[p][p], A[q][q], A[p][q], thresh_k) for p, q in pairs]

        new_A = [None] * SIZE
        new_W = [None] * SIZE
        for (p, q), (c, s, _) in zip(pairs, angles):
            # row rotation
            row_p = [0] * SIZE
            row_q = [0] * SIZE
            for j in range(SIZE):
                row_p[j], row_q[j] = rot(A[p][j], A[q][j], c, s)

            # column rotations by all six pairs
            for row in (row_p, row_q):
                for (pm, qm), (cm, sm, _) in zip(pairs, angles):
                    row[pm], row[qm] = rot(row[pm], row[qm], cm, sm)
            new_A[p] = row_p
            new_A[q] = row_q

            # eigenvector rows
            w_p = [0] * SIZE
            w_q = [0] * SIZE
            for j in range(SIZE):
                w_p[j], w_q[j] = rot(W[p][j], W[q][j], c, s)
            new_W[p] = w_p
            new_W[q] = w_q
        A = new_A
        W = new_W

        if trace is not None:
            trace(r, {"pairs": [(p, q, c, s, flag) for (p, q), (c, s, flag)
                                in zip(pairs, angles)],
                      "A": A, "W": W})
    return A, W


# eigenvalue sort and projector

def signal_rows(A, K):
    order = sorted(range(SIZE), key=lambda i: (-A[i][i], i))
    return order[:K]


def element_vector(w):
    e = [None] * SIZE
    for i in range(6):
        e[i] = (w[i], w[6 + i])
        e[6 + i] = (w[5 - i], -w[11 - i])
    return e


def lagged_sums(W, rows):
    S = [[0, 0] for _ in range(SIZE)]
    for row in rows:
        e = element_vector(W[row])
        for lag in range(SIZE):
            for m in range(SIZE - lag):
                xr, xi = e[m + lag]
                yr, yi = e[m]
                S[lag][0] += xr * yr + xi * yi
                S[lag][1] += xi * yr - xr * yi
    return S


def coefficients(W, rows):
    S = lagged_sums(W, rows)
    c = []
    for lag in range(SIZE):
        diagonal = 24 * 2**32 if lag == 0 else 0
        c.append((sat(rnd(diagonal - S[lag][0], 7), 32),
                  sat(rnd(-S[lag][1], 7), 32)))
    b = [None] * (DEGREE + 1)
    for lag in range(SIZE):
        b[11 - lag] = c[lag]
        b[11 + lag] = (c[lag][0], -c[lag][1])
    return b


# block floating point

def cf_norm(pr, pi, e):
    M = max(abs(pr), abs(pi))
    if M == 0:
        return (0, 0, ZERO_EXP)
    sh = M.bit_length() - 22
    e = e + sh
    if e < ZERO_EXP:
        return (0, 0, ZERO_EXP)
    return (rnd(pr, sh), rnd(pi, sh), min(e, 511))


def cf_is_zero(a):
    return a[0] == 0 and a[1] == 0


def cf_from_fixed(re, im, fraction):
    return cf_norm(re, im, -fraction)


def cf_mul(a, b):
    return cf_norm(a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0], a[2] + b[2])


def cf_add(a, b):
    if cf_is_zero(a):
        return b
    if cf_is_zero(b):
        return a
    if b[2] > a[2]:
        a, b = b, a
    d = a[2] - b[2]
    if d > 25:
        br, bi = 0, 0
    else:
        br, bi = rnd(b[0], d), rnd(b[1], d)
    return cf_norm(a[0] + br, a[1] + bi, a[2])


def cf_conj(a):
    return (a[0], -a[1], a[2])


# Durand-Kerner root finder

def leading(bf, iteration=0):
    B = bf[DEGREE]
    E_max = max(c[2] for c in bf if not cf_is_zero(c))
    floor_exp = E_max - FLOOR_SHIFT - iteration // FLOOR_STEP
    if cf_is_zero(B):
        floored = (1 << 21, 0, floor_exp)
    elif B[2] < floor_exp:
        floored = (B[0], B[1], floor_exp)
    else:
        floored = B
    return B, floored, E_max, floored != B


def to_fixed(value):
    t = value[2] + 16
    parts = []
    for m in value[:2]:
        if t >= 0:
            parts.append(sat(m << t, 30))
        elif -t > 40:
            parts.append(0)
        else:
            parts.append(rnd(m, -t))
    return parts


def correction(zr, zi, h, D, detail):
    """New estimate z - h / D, through N = h conj(D), Q = |D|^2 and R = 1/Q."""
    N = cf_mul(h, cf_conj(D))
    Q = cf_norm(D[0] * D[0] + D[1] * D[1], 0, 2 * D[2])
    detail.update({"h": h, "D": D, "N": N, "Q": Q})
    if cf_is_zero(Q):
        return (zr, zi), detail
    q = (1 << 44) // Q[0]
    R = ((q + 1) >> 1, 0, -43 - Q[2])
    delta = cf_mul(N, R)
    dr, di = to_fixed(delta)
    detail.update({"R": R, "delta": delta, "step": (dr, di)})
    return (sat(zr - dr, 23), sat(zi - di, 23)), detail


def dk_step(i, z, bf, B, floored):
    zr, zi = z[i]
    zf = cf_norm(zr, zi, -16)

    # Horner
    h = B if zr * zr + zi * zi < 4 * 2**32 else floored
    for n in range(DEGREE - 1, -1, -1):
        h = cf_add(cf_mul(h, zf), bf[n])

    # product of differences
    D = floored
    for j in range(DEGREE):
        if j != i:
            D = cf_mul(D, cf_norm(zr - z[j][0], zi - z[j][1], -16))

    return correction(zr, zi, h, D, {})


def newton_step(i, z, bf, B):
    """The last iteration: a Newton step z - p(z) / p'(z) of the true polynomial."""
    zr, zi = z[i]
    zf = cf_norm(zr, zi, -16)

    # Horner for p and, one step behind it, for p': the derivative's partial
    # value starts at B and then takes d = d z + h with Horner's partial value h
    h = B
    d = B
    for n in range(DEGREE - 1, -1, -1):
        if n < DEGREE - 1:
            d = cf_add(cf_mul(d, zf), h)
        h = cf_add(cf_mul(h, zf), bf[n])

    return correction(zr, zi, h, d, {})


def settled(detail):
    """A root of the polynomial lies within DEGREE + 1 Newton steps of the new estimate."""
    if "step" not in detail:
        return False
    return all(abs(part) <= TOL_STEP for part in detail["step"])


def roots(b, trace=None):
    """Final estimates, whether each one reached a root, and the floor flag."""
    bf = [cf_norm(re, im, -26) for re, im in b]
    z = list(START)
    for iteration in range(ITERATIONS):
        # the floor damps the early steps and is lowered every FLOOR_STEP iterations
        B, floored, _, floor_flag = leading(bf, iteration)
        if iteration < ITERATIONS - 1:
            steps = [dk_step(i, z, bf, B, floored) for i in range(DEGREE)]
        else:
            steps = [newton_step(i, z, bf, B) for i in range(DEGREE)]
        z = [new for new, _ in steps]
        if trace is not None:
            trace(iteration, {"z": z, "floor": floored,
                              "details": [detail for _, detail in steps]})
    settle = [settled(detail) for _, detail in steps]
    return z, settle, floor_flag


# root selection and angle sines

def magnitude(root):
    return root[0] * root[0] + root[1] * root[1]


def circle_distance(root):
    return abs(magnitude(root) - 2**32)


def candidate(root):
    return 2**32 - TOL_CIRCLE <= magnitude(root) <= 2**32 + TOL_INSIDE


def select(z, K, settle):
    kept = []
    for index, root in enumerate(z):
        if not settle[index] or not candidate(root):
            continue
        if any((root[0] - z[k][0]) ** 2 + (root[1] - z[k][1]) ** 2 <= TOL_MERGE
               for k in kept):
            continue
        kept.append(index)
    kept.sort(key=lambda k: (circle_distance(z[k]), k))
    chosen = [z[k] for k in kept[:K]]
    return chosen, len(chosen) < K


def sine(zr, zi):
    if zr == 0 and zi == 0:
        return 0
    X, Y, Z = zr << 6, zi << 6, 0
    if zr < 0:
        X, Y = -X, -Y
        Z = 2**20 if zi >= 0 else -(2**20)
    for i in range(20):
        if Y >= 0:
            X, Y, Z = X + (Y >> i), Y - (X >> i), Z + ATANPI[i]
        else:
            X, Y, Z = X - (Y >> i), Y + (X >> i), Z - ATANPI[i]
    return sat(rnd(Z, 5), 16)


# whole detection

def result_beats(tag, count, status, E, sines):
    beat0 = tag | (count << 16) | (status << 24) | ((E & 0xFF) << 32)
    beat1 = 0
    for g, value in enumerate(sines[:4]):
        beat1 |= (value & 0xFFFF) << (16 * g)
    return beat0, beat1


def detect(beats, thresh_k=0, log=None):
    """Runs one record and returns (beat0, beat1). log(key, value, bits) sees every step."""
    emit = log if log is not None else (lambda key, value, bits: None)

    tag, count, channels = parse_record(beats)
    emit("tag", tag, 16)
    emit("count", count, 3)
    if not 1 <= count <= 4:
        beat0, beat1 = result_beats(tag, count, BAD_COUNT, 0, [])
        emit("beat0", beat0, 64)
        emit("beat1", beat1, 64)
        return beat0, beat1
    for n, (i, q) in enumerate(channels):
        emit(f"x[{n}].i", i, 16)
        emit(f"x[{n}].q", q, 16)

    a, b = subarray_vectors(channels)
    for s in range(SUBARRAYS):
        for i in range(SIZE):
            emit(f"sub[{s}].a[{i}]", a[s][i], 18)
        for i in range(SIZE):
            emit(f"sub[{s}].b[{i}]", b[s][i], 18)

    C = covariance(a, b)
    for i in range(SIZE):
        for j in range(SIZE):
            emit(f"C[{i}][{j}]", C[i][j], 38)
    emit("T", trace_of(C), 42)

    A0, E, zero = normalise(C)
    emit("E", E, 8)
    if zero:
        beat0, beat1 = result_beats(tag, count, ZERO_COV, 0, [])
        emit("beat0", beat0, 64)
        emit("beat1", beat1, 64)
        return beat0, beat1
    for i in range(SIZE):
        for j in range(SIZE):
            emit(f"A0[{i}][{j}]", A0[i][j], 18)

    def jacobi_trace(r, state):
        for k, (p, q, c, s, flag) in enumerate(state["pairs"]):
            emit(f"r{r:02d}.pair{k}.p", p, 4)
            emit(f"r{r:02d}.pair{k}.q", q, 4)
            emit(f"r{r:02d}.pair{k}.c", c, 18)
            emit(f"r{r:02d}.pair{k}.s", s, 18)
            emit(f"r{r:02d}.pair{k}.flag", int(flag), 1)
        for name in ("A", "W"):
            for i in range(SIZE):
                for j in range(SIZE):
                    emit(f"r{r:02d}.{name}[{i}][{j}]", state[name][i][j], 18)

    A, W = jacobi(A0, thresh_k, jacobi_trace if log is not None else None)
    rows = signal_rows(A, count)
    for g, row in enumerate(rows):
        emit(f"signal[{g}]", row, 4)

    coefs = coefficients(W, rows)
    for n, (re, im) in enumerate(coefs):
        emit(f"coef[{n}].re", re, 32)
        emit(f"coef[{n}].im", im, 32)

    if log is not None:
        bf = [cf_norm(re, im, -26) for re, im in coefs]
        E_max = leading(bf)[2]
        for n, value in enumerate(bf):
            emit_float(emit, f"coef[{n}].float", value)
        emit("Emax", E_max, 10)
        for i, (zr, zi) in enumerate(START):
            emit(f"start[{i}].re", zr, 23)
            emit(f"start[{i}].im", zi, 23)

    def roots_trace(iteration, state):
        emit_float(emit, f"it{iteration:02d}.Bfloor", state["floor"])
        for i, detail in enumerate(state["details"]):
            for name in ("h", "D", "N", "Q", "R", "delta"):
                if name in detail:
                    emit_float(emit, f"it{iteration:02d}.root{i:02d}.{name}", detail[name])
            if "step" in detail:
                emit(f"it{iteration:02d}.root{i:02d}.step.re", detail["step"][0], 30)
                emit(f"it{iteration:02d}.root{i:02d}.step.im", detail["step"][1], 30)
        for i, (zr, zi) in enumerate(state["z"]):
            emit(f"it{iteration:02d}.z[{i}].re", zr, 23)
            emit(f"it{iteration:02d}.z[{i}].im", zi, 23)

    z, settle, floor_flag = roots(coefs, roots_trace if log is not None else None)
    for i, flag in enumerate(settle):
        emit(f"settled[{i}]", int(flag), 1)
    chosen, few = select(z, count, settle)
    sines = [sine(zr, zi) for zr, zi in chosen]
    for g, (zr, zi) in enumerate(chosen):
        emit(f"chosen[{g}].re", zr, 23)
        emit(f"chosen[{g}].im", zi, 23)
        emit(f"sine[{g}]", sines[g], 16)

    status = (FLOOR if floor_flag else 0) | (FEW_ROOTS if few else 0)
    beat0, beat1 = result_beats(tag, count, status, E, sines)
    emit("status", status, 8)
    emit("beat0", beat0, 64)
    emit("beat1", beat1, 64)
    return beat0, beat1


def emit_float(emit, key, value):
    emit(f"{key}.mr", value[0], 24)
    emit(f"{key}.mi", value[1], 24)
    emit(f"{key}.e", value[2], 10)


def process(beats, thresh_k=0):
    return detect(beats, thresh_k)


# case files

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def read_case(path):
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    records = []
    for n in range(words[0]):
        chunk = words[1 + 15 * n: 16 + 15 * n]
        records.append((chunk[:13], chunk[13:15]))
    return records


def write_case(path, records):
    with open(path, "w") as handle:
        handle.write(f"{len(records):016x}\n")
        for beats, expected in records:
            for word in list(beats) + list(expected):
                handle.write(f"{word:016x}\n")


def hex_value(value, bits):
    return format(value & ((1 << bits) - 1), f"0{(bits + 3) // 4}x")


def dump(case, index):
    path = case if os.path.exists(case) else os.path.join(CASES, case + ".hex")
    beats, expected = read_case(path)[index]

    # revision B files carry their threshold in the name
    name = os.path.basename(path)
    thresh_k = int(name[6:-4]) if name.startswith("revb_k") else 0

    def log(key, value, bits):
        print(f"{key} {hex_value(value, bits)}")

    log("thresh_k", thresh_k, 5)
    beat0, beat1 = detect(beats, thresh_k, log=log)
    if [beat0, beat1] != list(expected):
        print(f"mismatch expected {expected[0]:016x} {expected[1]:016x}", file=sys.stderr)
        return 1
    return 0


# SystemVerilog constants

def packed(name, values, width):
    body = ",\n".join(f"  {width}'h{hex_value(v, width)}" for v in reversed(values))
    return (f"localparam int {name}_W = {width};\n"
            f"localparam logic [{len(values) * width - 1}:0] {name} = {{\n"
            f"{body}\n}};\n")


def constants_text():
    lines = [
        "// Generated by 'python3 model/doa_model.py constants'. Do not edit.",
        "// Included inside each module that needs it, so it has no include guard.",
        "",
        f"localparam logic [16:0] TRACE_MAX = 17'd{TRACE_MAX};",
        f"localparam logic [19:0] KINV = 20'd{KINV};",
        f"localparam int FLOOR_SHIFT = {FLOOR_SHIFT};",
        f"localparam int FLOOR_STEP = {FLOOR_STEP};",
        f"localparam logic [31:0] TOL_CIRCLE = 32'd{TOL_CIRCLE};",
        f"localparam logic [31:0] TOL_INSIDE = 32'd{TOL_INSIDE};",
        f"localparam logic [31:0] TOL_MERGE = 32'd{TOL_MERGE};",
        f"localparam logic [29:0] TOL_STEP = 30'd{TOL_STEP};",
        "",
        "// Tables are flat vectors because Yosys reads no parameter arrays.",
        "// Entry i of NAME is NAME[NAME_W*i +: NAME_W].",
        "",
        "// arctangent of 2^-i, units of 2^-20 rad",
        packed("ATAN", ATAN, 20),
        "// arctangent of 2^-i, units of pi 2^-20",
        packed("ATANPI", ATANPI, 19),
        "// starting root estimates, Q6.16",
        packed("START_RE", [zr for zr, _ in START], 23),
        packed("START_IM", [zi for _, zi in START], 23),
        "",
    ]
    return "\n".join(lines)


def write_constants():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl",
                        "doa_constants.svh")
    with open(path, "w") as handle:
        handle.write(constants_text())
    print(os.path.normpath(path))


def main(argv):
    # a dump piped into head must end quietly
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    if len(argv) >= 2 and argv[1] == "dump" and len(argv) == 4:
        return dump(argv[2], int(argv[3]))
    if len(argv) == 2 and argv[1] == "constants":
        write_constants()
        return 0
    if len(argv) >= 2 and argv[1] == "cases":
        import doa_cases
        return doa_cases.main(argv[2:])
    if len(argv) >= 2 and argv[1] in ("sweep", "schedule", "selftest"):
        import doa_sweep
        return doa_sweep.main(argv[1:])
    print("usage: doa_model.py dump CASE INDEX | constants | cases [--revb] | "
          "sweep | schedule | selftest", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
