import cmath
import math
import random

CELLS = 8
BINS = 128
WINDOW = 4
PROFILE_INIT = 4096
NOISE_INIT = 64
CLEARED_DIAGONAL = 16384

# worst estimate error against the drawn channels in the self-test
SOLVER_TOLERANCE = 0.01
SLOT_TOLERANCE = 0.02


def rshr(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cmap(function, a):
    return (function(a[0]), function(a[1]))


def signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


# reciprocal unit

def seed(t):
    return (1 << 22) // (129 + 2 * t)


def recip(x):
    x &= 0xFFFF
    if x == 0:
        x = 1
    p = x.bit_length() - 1
    f = x << (15 - p)
    y0 = seed((f >> 9) & 0x3F)
    e = ((1 << 31) - f * y0) >> 14
    assert 0 <= e < (1 << 17)
    y = min(rshr(y0 * e, 16), 32768)
    return y, p


# window sums

def products(mid, rx, n):
    diagonal = [mid[i][n][0] ** 2 + mid[i][n][1] ** 2 for i in range(CELLS)]
    off = {}
    for i in range(CELLS):
        for j in range(i):
            off[i, j] = cmul(conj(mid[i][n]), mid[j][n])
    rhs = [[cmul(conj(mid[i][n]), rx[a][n]) for i in range(CELLS)] for a in range(2)]
    return diagonal, off, rhs


def direct_sums(mid, rx, k):
    diagonal = [0] * CELLS
    off = {(i, j): (0, 0) for i in range(CELLS) for j in range(i)}
    rhs = [[(0, 0)] * CELLS for a in range(2)]
    for offset in range(-WINDOW, WINDOW + 1):
        add_products((diagonal, off, rhs), products(mid, rx, (k + offset) % BINS), 1)
    return diagonal, off, rhs


def add_products(sums, terms, sign):
    diagonal, off, rhs = sums
    for i in range(CELLS):
        diagonal[i] += sign * terms[0][i]
    for key, value in terms[1].items():
        off[key] = (off[key][0] + sign * value[0], off[key][1] + sign * value[1])
    for a in range(2):
        for i in range(CELLS):
            rhs[a][i] = (rhs[a][i][0] + sign * terms[2][a][i][0], rhs[a][i][1] + sign * terms[2][a][i][1])


def running_sums(mid, rx):
    sums = direct_sums(mid, rx, 0)
    result = []
    for k in range(BINS):
        result.append(copy_sums(sums))
        if k < BINS - 1:
            add_products(sums, products(mid, rx, (k - WINDOW) % BINS), -1)
            add_products(sums, products(mid, rx, (k + WINDOW + 1) % BINS), 1)
    return result


def copy_sums(sums):
    diagonal, off, rhs = sums
    return list(diagonal), dict(off), [list(rhs[0]), list(rhs[1])]


def check_sum_widths(sums):
    diagonal, off, rhs = sums
    for value in diagonal:
        assert 0 <= value < (1 << 35)
    for value in off.values():
        for part in value:
            assert -(1 << 35) <= part < (1 << 35)
    for a in range(2):
        for value in rhs[a]:
            for part in value:
                assert -(1 << 35) <= part < (1 << 35)


# diagonal loading

def loading(power, noise):
    y, p = recip(power)
    value = ((noise * y) << 4) >> p
    assert 0 <= value < (1 << 36)
    return value


# clearing and block exponent

def exponent_width(value):
    w = 0
    while not (-(1 << w) <= value < (1 << w)):
        w += 1
    return w


def normalize(sums, loads, count):
    diagonal, off, rhs = sums
    loaded = [diagonal[c] + loads[c] if c < count else 0 for c in range(CELLS)]
    off = {key: (value if key[0] < count else (0, 0)) for key, value in off.items()}
    rhs = [[rhs[a][i] if i < count else (0, 0) for i in range(CELLS)] for a in range(2)]

    parts = list(loaded)
    for value in off.values():
        parts.extend(value)
    for a in range(2):
        for value in rhs[a]:
            parts.extend(value)
    width = max(exponent_width(v) for v in parts)
    s = max(0, width - 14)

    def scale(v):
        return sat(rshr(v, s), 16)

    a_diag = [scale(v) if c < count else CLEARED_DIAGONAL for c, v in enumerate(loaded)]
    a_off = {key: cmap(scale, value) for key, value in off.items()}
    b = [[cmap(scale, value) for value in rhs[a]] for a in range(2)]
    return a_diag, a_off, b, s


# factorization and substitution

def factorize(a_diag, a_off):
    d = [0] * CELLS
    ym = [0] * CELLS
    p = [0] * CELLS
    l = {}
    for j in range(CELLS):
        acc = a_diag[j]
        for k in range(j):
            q = sat(rshr(l[j, k][0] ** 2 + l[j, k][1] ** 2, 12), 16)
            acc = sat(acc - rshr(q * d[k], 12), 24)
        d[j] = max(sat(acc, 16), 1)
        ym[j], p[j] = recip(d[j])
        for i in range(j + 1, CELLS):
            acc = a_off[i, j]
            for k in range(j):
                q = cmap(lambda v: sat(rshr(v, 12), 16), cmul(l[i, k], conj(l[j, k])))
                acc = cmap(lambda v: sat(v, 24), (acc[0] - rshr(q[0] * d[k], 12), acc[1] - rshr(q[1] * d[k], 12)))
            l[i, j] = cmap(lambda v: sat(rshr(sat(v, 16) * ym[j], 3 + p[j]), 16), acc)
    return d, ym, p, l


def substitute(l, ym, p, b):
    u = [None] * CELLS
    z = [None] * CELLS
    for i in range(CELLS):
        acc = b[i]
        for k in range(i):
            product = cmul(l[i, k], u[k])
            acc = cmap(lambda v: sat(v, 24), (acc[0] - rshr(product[0], 12), acc[1] - rshr(product[1], 12)))
        u[i] = cmap(lambda v: sat(v, 16), acc)
        z[i] = cmap(lambda v: sat(rshr(v * ym[i], 3 + p[i]), 16), u[i])
    x = [None] * CELLS
    for i in reversed(range(CELLS)):
        acc = z[i]
        for k in range(i + 1, CELLS):
            product = cmul(conj(l[k, i]), x[k])
            acc = cmap(lambda v: sat(v, 24), (acc[0] - rshr(product[0], 12), acc[1] - rshr(product[1], 12)))
        x[i] = cmap(lambda v: sat(v, 16), acc)
    return x


def solve(a_diag, a_off, b):
    d, ym, p, l = factorize(a_diag, a_off)
    return [substitute(l, ym, p, b[a]) for a in range(2)]


# one bin and one slot

def estimate_bin(sums, powers, noise, count):
    loads = [loading(powers[c], noise) for c in range(CELLS)]
    a_diag, a_off, b, _ = normalize(sums, loads, count)
    return solve(a_diag, a_off, b)


def pack(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def estimate_slot(mid, rx, profile, noise, count):
    """Estimates of one slot in port order, as (bin, cell, antenna, {Q, I} word).

    mid[c][n] and rx[a][n] are (I, Q) pairs, profile[c][n] the store as the loader
    reads it, noise the register value at each bin's sample (an int or a list of 128).
    """
    assert 1 <= count <= CELLS
    noise_of_bin = noise if isinstance(noise, list) else [noise] * BINS
    result = []
    for k, sums in enumerate(running_sums(mid, rx)):
        x = estimate_bin(sums, [profile[c][k] for c in range(CELLS)], noise_of_bin[k], count)
        for cell in reversed(range(count)):
            for antenna in range(2):
                result.append((k, cell, antenna, pack(x[antenna][cell])))
    return result


# profile smoothing

def smooth(stored, returned, shift):
    return stored + ((returned - stored) >> shift)


def initial_profile():
    return [[PROFILE_INIT] * BINS for c in range(CELLS)]


# self-test

def random_system(rng, cells):
    mid = [[(rng.randint(-400, 400), rng.randint(-400, 400)) for n in range(BINS)] for c in range(cells)]
    rx = [[(rng.randint(-2000, 2000), rng.randint(-2000, 2000)) for n in range(BINS)] for a in range(2)]
    return mid, rx


def shifted_system(rng, count, shift=16):
    """Midambles as cyclic shifts of one code, flat channels below 1 in magnitude, and received spectra."""
    code = [cmath.rect(rng.uniform(2000, 3500), rng.uniform(-math.pi, math.pi)) for n in range(BINS)]
    spectra = [[code[n] * cmath.exp(-2j * math.pi * n * shift * c / BINS) for n in range(BINS)] for c in range(CELLS)]
    mid = [[(round(v.real), round(v.imag)) for v in spectra[c]] for c in range(CELLS)]
    h = [[cmath.rect(rng.uniform(0, 0.95), rng.uniform(-math.pi, math.pi)) for c in range(count)] for a in range(2)]
    rx = []
    for a in range(2):
        row = []
        for n in range(BINS):
            value = sum(complex(*mid[c][n]) * h[a][c] for c in range(count))
            row.append((round(value.real + rng.uniform(-20, 20)), round(value.imag + rng.uniform(-20, 20))))
        rx.append(row)
    return mid, rx, h


def self_test():
    import numpy

    rng = random.Random(1)

    # running update against the direct sum
    mid, rx = random_system(rng, CELLS)
    mid[3] = [(-32768, -32768)] * BINS
    rx[1] = [(32767, -32768)] * BINS
    for k, sums in enumerate(running_sums(mid, rx)):
        assert sums == direct_sums(mid, rx, k), k
        check_sum_widths(sums)

    # reciprocal against 1/x
    worst = 0.0
    for x in range(1, 65536):
        y, p = recip(x)
        error = abs(y * 2.0 ** -(15 + p) * x - 1.0)
        worst = max(worst, error)
    assert worst < 2.0 ** -13, worst
    print(f"recip: worst relative error {worst:.2e}")

    # solver on normal equations built from drawn channels
    # Nine random bins leave systems of more than four cells too ill-conditioned for 16-bit factors, so larger
    # counts are covered by the shifted midambles below.
    worst = 0.0
    for trial in range(200):
        count = rng.randint(1, 4)
        h = [[complex(rng.uniform(-1, 1), rng.uniform(-1, 1)) for c in range(count)] for a in range(2)]
        matrix = numpy.zeros((CELLS, CELLS), dtype=complex)
        vectors = numpy.zeros((2, CELLS), dtype=complex)
        for n in range(2 * WINDOW + 1):
            spectra = numpy.array([complex(rng.gauss(0, 1500), rng.gauss(0, 1500)) for c in range(CELLS)])
            matrix += numpy.outer(spectra.conj(), spectra)
            for a in range(2):
                received = sum(spectra[c] * h[a][c] for c in range(count)) + complex(rng.gauss(0, 2), rng.gauss(0, 2))
                vectors[a] += spectra.conj() * received
        matrix += numpy.eye(CELLS) * 36
        matrix_i = numpy.round(matrix.real).astype(numpy.int64)
        matrix_q = numpy.round(matrix.imag).astype(numpy.int64)
        sums = (
            [int(matrix_i[i, i]) for i in range(CELLS)],
            {(i, j): (int(matrix_i[i, j]), int(matrix_q[i, j])) for i in range(CELLS) for j in range(i)},
            [[(int(round(vectors[a][i].real)), int(round(vectors[a][i].imag))) for i in range(CELLS)] for a in range(2)],
        )
        a_diag, a_off, b, _ = normalize(sums, [0] * CELLS, count)
        x = solve(a_diag, a_off, b)
        for a in range(2):
            for c in range(count):
                worst = max(worst, abs(complex(*x[a][c]) / 4096 - h[a][c]))
    assert worst <= SOLVER_TOLERANCE, worst
    print(f"solver: worst error {worst:.4f} against the drawn channels")

    # whole slots of cyclically shifted midambles against the drawn channels
    for count in (2, CELLS):
        mid, rx, h = shifted_system(rng, count)
        profile = [[65535] * BINS for c in range(CELLS)]
        worst = 0.0
        for k, cell, antenna, word in estimate_slot(mid, rx, profile, 1, count):
            value = complex(signed16(word), signed16(word >> 16)) / 4096
            worst = max(worst, abs(value - h[antenna][cell]))
        assert worst <= SLOT_TOLERANCE, (count, worst)
        print(f"slot of {count} shifted cells: worst error {worst:.4f} against the drawn channels")

    # cleared cells do not depend on stale spectra
    mid, rx = random_system(rng, CELLS)
    profile = initial_profile()
    reference = estimate_slot(mid, rx, profile, NOISE_INIT, 3)
    for c in range(3, CELLS):
        mid[c] = [(32767, -32768)] * BINS
    assert estimate_slot(mid, rx, profile, NOISE_INIT, 3) == reference

    # smoothing stays between the old and the returned value
    for stored in (0, 1, 4096, 65535):
        for returned in (0, 1, 4096, 65535):
            for shift in range(8):
                value = smooth(stored, returned, shift)
                assert min(stored, returned) <= value <= max(stored, returned)
    print("self-test passed")


if __name__ == "__main__":
    self_test()
