"""Manitou-PMON reference model"""

import math

import numpy as np

BINS = 512
COMPONENTS = 8
BEAT_BITS = 12
SUM_BITS = 24
SUM_MAX = (1 << (SUM_BITS - 1)) - 1
SUM_MIN = -(1 << (SUM_BITS - 1))

CORDIC_WIDTH = 40
ANGLE_WIDTH = 22
PI = 1 << 20
ATAN = (262144, 154753, 81767, 41506, 20834, 10427, 5215, 2608, 1304, 652,
        326, 163, 81, 41, 20, 10, 5, 3)
KINV = 39797
KINV3 = 31012
S_SHIFT_MAX = 31

DB_SCALE = 49321
PDL_INFINITE = 65535
LOG_TABLE = tuple(round(65536 * math.log2(1 + j / 64)) for j in range(65))


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def redundant_sign_bits(value, bits):
    if value < 0:
        value = ~value
    return bits - 1 - value.bit_length()


def _check_range(values, bits, what):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    for value in values:
        if not low <= value <= high:
            raise ValueError(f"{what} {value} is outside {bits}-bit range")


# Normalization

def normalize(sums8):
    _check_range(sums8, SUM_BITS, "sum")
    if all(value == 0 for value in sums8):
        return [0] * COMPONENTS, SUM_BITS
    shift = min(redundant_sign_bits(value, SUM_BITS) for value in sums8)
    mantissas = [wrap(value << shift, 32) >> 8 for value in sums8]
    return mantissas, shift


# Solver slot

def _cmul(x, y):
    return x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0]


def _csub(x, y):
    return x[0] - y[0], x[1] - y[1]


def _split(mantissas):
    return [(mantissas[2 * i], mantissas[2 * i + 1]) for i in range(4)]


def solver_slot(a_mant8, b_mant8):
    _check_range(a_mant8, 16, "mantissa")
    _check_range(b_mant8, 16, "mantissa")
    a11, a12, a21, a22 = _split(a_mant8)
    b11, b12, b21, b22 = _split(b_mant8)

    # form M = B adj(A)
    m11 = _csub(_cmul(b11, a22), _cmul(b12, a21))
    m12 = _csub(_cmul(b12, a11), _cmul(b11, a12))
    m21 = _csub(_cmul(b21, a22), _cmul(b22, a21))
    m22 = _csub(_cmul(b22, a11), _cmul(b21, a12))
    block = [*m11, *m12, *m21, *m22]

    # renormalize M as one block for the trace
    m = min(redundant_sign_bits(value, 34) for value in block) if any(block) else 34
    n11r, n11i, _, _, _, _, n22r, n22i = (wrap(value << m, 64) >> 18 for value in block)
    t_re = (n11r + n22r) >> 1
    t_im = (n11i + n22i) >> 1

    # renormalize the half difference and the off-diagonal terms on their own
    group = [(m11[0] - m22[0]) >> 1, (m11[1] - m22[1]) >> 1, *m12, *m21]
    m_s = min(redundant_sign_bits(value, 34) for value in group) if any(group) else 34
    d_re, d_im, n12r, n12i, n21r, n21i = (wrap(value << m_s, 64) >> 18 for value in group)
    s_shift = min(S_SHIFT_MAX, m_s - m)

    # form s^2 at the scale of the group
    s2_re = d_re * d_re - d_im * d_im + n12r * n21r - n12i * n21i
    s2_im = d_re * d_im + d_im * d_re + n12r * n21i + n12i * n21r

    # form H^H H of bin k
    p = a11[0] ** 2 + a11[1] ** 2 + a21[0] ** 2 + a21[1] ** 2
    q = a12[0] ** 2 + a12[1] ** 2 + a22[0] ** 2 + a22[1] ** 2
    r_re = a11[0] * a12[0] + a11[1] * a12[1] + a21[0] * a22[0] + a21[1] * a22[1]
    r_im = a11[0] * a12[1] - a11[1] * a12[0] + a21[0] * a22[1] - a21[1] * a22[0]

    return dict(t_re=t_re, t_im=t_im, s2_re=s2_re, s2_im=s2_im, s_shift=s_shift,
                p=p, q=q, r_re=r_re, r_im=r_im)


# CORDIC

def vec(x, y):
    if x == 0 and y == 0:
        return 0, 0
    z = 0
    if x < 0:
        z = PI if y >= 0 else -PI
        x, y = -x, -y
    for i, step in enumerate(ATAN):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        x = wrap(x, CORDIC_WIDTH)
        y = wrap(y, CORDIC_WIDTH)
        z = wrap(z, ANGLE_WIDTH)
    return x, z


def rot(x0, a):
    x, y, z = x0, 0, a
    for i, step in enumerate(ATAN):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        x = wrap(x, CORDIC_WIDTH)
        y = wrap(y, CORDIC_WIDTH)
        z = wrap(z, ANGLE_WIDTH)
    return x, y


def isqrt(n):
    return math.isqrt(n)


def log2_fixed(x):
    if x < 1:
        raise ValueError("log2_fixed needs x >= 1")
    e = x.bit_length() - 1
    f = ((x << 16) >> e) - (1 << 16)
    j = f >> 10
    g = f & 1023
    step = LOG_TABLE[j + 1] - LOG_TABLE[j]
    return (e << 16) + LOG_TABLE[j] + ((step * g) >> 10)


# DGD of a pair

def pair_dgd(t_re, t_im, s2_re, s2_im, s_shift):
    r1, phi = vec(s2_re, s2_im)
    u = (isqrt(r1) * KINV3) >> 16
    s_re, s_im = rot(u, phi >> 1)

    # bring s to the scale of t
    s_re = wrap(s_re, 18) >> s_shift
    s_im = wrap(s_im, 18) >> s_shift

    # form eigenvalues t + s and t - s
    l1_re = wrap(t_re + s_re, 18)
    l1_im = wrap(t_im + s_im, 18)
    l2_re = wrap(t_re - s_re, 18)
    l2_im = wrap(t_im - s_im, 18)

    # take the angle of l1 conj(l2)
    p_re = l1_re * l2_re + l1_im * l2_im
    p_im = l1_im * l2_re - l1_re * l2_im
    _, theta = vec(p_re, p_im)
    return (abs(theta) + 16) >> 5


# PDL of a bin

def bin_pdl(p, q, r_re, r_im):
    r2, _ = vec(r_re, r_im)
    rn = (r2 * KINV) >> 16
    hd = (p - q) >> 1
    r4, _ = vec(hd, rn)
    rho = (r4 * KINV) >> 16
    h = (p + q) >> 1
    if h == 0:
        return 0, False

    mu1 = h + rho
    mu2 = max(h - rho, 0)
    if mu2 == 0:
        return PDL_INFINITE, True
    ratio = log2_fixed(mu1) - log2_fixed(mu2)
    return min(PDL_INFINITE, (ratio * DB_SCALE) >> 22), True


# Weight

def weight(p, q, shift_a, shift_b, window_log2):
    reference = 2 * max(0, 12 - window_log2)
    total = max(0, shift_a + shift_b - reference)
    if total >= 16:
        return 0
    return ((p + q) >> 18) >> total


# Fit and record

def _clamp(value, low, high):
    return max(low, min(high, value))


def fit(bins):
    if len(bins) != BINS:
        raise ValueError(f"fit needs {BINS} bins")

    # sum over pairs 0 to 510
    s0 = s1 = s2 = sy = sxy = 0
    for k in range(BINS - 1):
        w = bins[k]["weight"]
        x = 2 * k - (BINS - 1)
        y = bins[k]["dgd"]
        s0 += w
        s1 += w * x
        s2 += w * x * x
        sy += w * y
        sxy += w * x * y

    # close mean and slope
    mean_dgd = sy // s0 if s0 > 0 else 0
    den = s0 * s2 - s1 * s1
    num = s0 * sxy - s1 * sy
    slope = 0
    if den > 0:
        magnitude = (256 * abs(num)) // den
        slope = _clamp(magnitude if num >= 0 else -magnitude, -32768, 32767)

    # average PDL over bins with power
    powered = [b["pdl"] for b in bins if b["power"]]
    mean_pdl = peak_pdl = 0
    if powered:
        mean_pdl = min(4095, (sum(powered) // len(powered)) >> 4)
        peak_pdl = min(4095, max(powered) >> 4)

    return dict(mean_dgd=mean_dgd, slope=slope, mean_pdl=mean_pdl,
                peak_pdl=peak_pdl, no_result=(s0 == 0))


def record(fields, frame_error, overrun, saturation, sequence):
    word = fields["mean_dgd"] & 0xFFFF
    word |= (fields["slope"] & 0xFFFF) << 16
    word |= (fields["mean_pdl"] & 0xFFF) << 32
    word |= (fields["peak_pdl"] & 0xFFF) << 44
    word |= int(bool(frame_error)) << 56
    word |= int(bool(overrun)) << 57
    word |= int(bool(saturation)) << 58
    word |= int(bool(fields["no_result"])) << 59
    word |= (sequence & 0xF) << 60
    return word


def unpack_record(word):
    slope = word >> 16 & 0xFFFF
    return dict(mean_dgd=word & 0xFFFF,
                slope=slope - 0x10000 if slope & 0x8000 else slope,
                mean_pdl=word >> 32 & 0xFFF,
                peak_pdl=word >> 44 & 0xFFF,
                frame_error=bool(word >> 56 & 1),
                overrun=bool(word >> 57 & 1),
                saturation=bool(word >> 58 & 1),
                no_result=bool(word >> 59 & 1),
                sequence=word >> 60 & 0xF)


# Training beats

def pack_beat(components):
    if len(components) != COMPONENTS:
        raise ValueError("a beat has 8 components")
    _check_range(components, BEAT_BITS, "component")
    word = 0
    for c, value in enumerate(components):
        word |= (value & 0xFFF) << (BEAT_BITS * c)
    return word


def unpack_beat(word):
    return [wrap(word >> (BEAT_BITS * c), BEAT_BITS) for c in range(COMPONENTS)]


# Accumulation over a window

def accumulate(frames, cuts, window_log2):
    if len(frames) != len(cuts) or not frames:
        raise ValueError("one cut per frame is needed")
    for frame in frames:
        if len(frame) != BINS:
            raise ValueError(f"a frame has {BINS} beats")
        for beat in frame:
            if len(beat) != COMPONENTS:
                raise ValueError("a beat has 8 components")
            _check_range(beat, BEAT_BITS, "component")
    data = np.array(frames, dtype=np.int64)
    arrived = np.arange(BINS)[None, :] < np.array(cuts)[:, None]

    sums = np.zeros((BINS, COMPONENTS), dtype=np.int64)
    reached = np.zeros(BINS, dtype=bool)
    saturated = False
    for index in range(1 << window_log2):
        beat = data[index % len(frames)]
        mask = arrived[index % len(frames)]
        adding = mask & reached
        total = sums + beat

        # saturate only bins that already hold a beat
        over = (total > SUM_MAX) | (total < SUM_MIN)
        if over[adding].any():
            saturated = True
        total = np.clip(total, SUM_MIN, SUM_MAX)

        # write the first beat of a bin, add later ones
        sums = np.where(adding[:, None], total, sums)
        sums = np.where((mask & ~reached)[:, None], beat, sums)
        reached |= mask

    return [[int(v) for v in row] for row in sums], saturated


# Sweep

def solve_bins(sums, window_log2):
    if len(sums) != BINS:
        raise ValueError(f"a sweep takes {BINS} bins")
    normalized = [normalize(s) for s in sums] + [([0] * COMPONENTS, SUM_BITS)]

    bins = []
    for k in range(BINS):
        a, shift_a = normalized[k]
        b, shift_b = normalized[k + 1]
        slot = solver_slot(a, b)
        dgd = 0
        if k < BINS - 1:
            dgd = pair_dgd(slot["t_re"], slot["t_im"], slot["s2_re"], slot["s2_im"], slot["s_shift"])
        pdl, power = bin_pdl(slot["p"], slot["q"], slot["r_re"], slot["r_im"])
        w = weight(slot["p"], slot["q"], shift_a, shift_b, window_log2)
        bins.append(dict(dgd=dgd, pdl=pdl, power=power, weight=w, shift=shift_a))
    return bins


def solve(sums, window_log2):
    bins = solve_bins(sums, window_log2)
    words = [(b["pdl"] << 16) | b["dgd"] for b in bins]
    return words, fit(bins)


def window(frames, cuts, window_log2, sequence=0, overrun=False):
    sums, saturated = accumulate(frames, cuts, window_log2)
    words, fields = solve(sums, window_log2)
    frame_error = any(cut < BINS for cut in cuts)
    return words, record(fields, frame_error, overrun, saturated, sequence)
