#!/usr/bin/env python3
"""Back end unit test vectors"""

import argparse
import cmath
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "model"))

import gen_math_tables as tables  # noqa: E402

import pmon_model as model  # noqa: E402

ATAN = tables.atan_table()
LOG = tables.log_table()
CONSTANTS = tables.constants()
KINV = CONSTANTS["KINV"]
KINV3 = CONSTANTS["KINV3"]
DB_SCALE = CONSTANTS["DB_SCALE"]
HALF_TURN = 1 << 20

WORD_BITS = 320
FIELDS = (
    ("s_shift", 5, False), ("gap", 8, False), ("t_re", 16, True), ("t_im", 16, True),
    ("s2_re", 34, True), ("s2_im", 34, True), ("p", 34, True), ("q", 34, True),
    ("r_re", 34, True), ("r_im", 34, True), ("a_shift", 5, False), ("b_shift", 5, False),
    ("dgd", 16, False), ("pdl", 16, False), ("power", 1, False), ("trace", 16, False),
)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# CORDIC and the steps after it, as in the arithmetic specification

def vec(x, y):
    if x == 0 and y == 0:
        return 0, 0
    z = 0
    if x < 0:
        z = HALF_TURN if y >= 0 else -HALF_TURN
        x, y = -x, -y
    for i, angle in enumerate(ATAN):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return x, z


def rot(x0, a):
    x, y, z = x0, 0, a
    for i, angle in enumerate(ATAN):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
    return x, y


def log2_fixed(x):
    e = x.bit_length() - 1
    f = ((x << 16) >> e) - (1 << 16)
    j, g = f >> 10, f & 1023
    return (e << 16) + LOG[j] + (((LOG[j + 1] - LOG[j]) * g) >> 10)


def pair_product(t_re, t_im, s2_re, s2_im, s_shift):
    r1, phi = vec(s2_re, s2_im)
    u = (math.isqrt(r1) * KINV3) >> 16
    s_re, s_im = rot(u, phi >> 1)
    s_re = wrap(s_re, 18) >> s_shift
    s_im = wrap(s_im, 18) >> s_shift
    l1 = (wrap(t_re + s_re, 18), wrap(t_im + s_im, 18))
    l2 = (wrap(t_re - s_re, 18), wrap(t_im - s_im, 18))
    return l1[0] * l2[0] + l1[1] * l2[1], l1[1] * l2[0] - l1[0] * l2[1]


def pair_dgd(t_re, t_im, s2_re, s2_im, s_shift):
    _, theta = vec(*pair_product(t_re, t_im, s2_re, s2_im, s_shift))
    return (abs(theta) + 16) >> 5


def bin_pdl(p, q, r_re, r_im):
    r2, _ = vec(r_re, r_im)
    rn = (r2 * KINV) >> 16
    r4, _ = vec((p - q) >> 1, rn)
    rho = (r4 * KINV) >> 16
    h = (p + q) >> 1
    if h == 0:
        return 0, 0
    mu1 = h + rho
    mu2 = max(h - rho, 0)
    if mu2 == 0:
        return 65535, 1
    return min(65535, ((log2_fixed(mu1) - log2_fixed(mu2)) * DB_SCALE) >> 22), 1


# Slot inputs

def mantissa_slot(a, b):
    """Solver outputs of one slot, from the reference model."""
    return model.solver_slot(a, b)


def jones(scale, phase_common, phase_diff, loss_db, angle):
    """Mantissas of a unitary rotation with loss and differential phase."""
    loss = 10 ** (-loss_db / 20)
    c, s = math.cos(angle), math.sin(angle)
    d1 = cmath.exp(1j * (phase_common + phase_diff / 2))
    d2 = cmath.exp(1j * (phase_common - phase_diff / 2)) * loss
    h = [[c * d1, -s * d2], [s * d1, c * d2]]
    values = []
    for row in h:
        for element in row:
            values += [element.real * scale, element.imag * scale]
    return [max(-32768, min(32767, round(v))) for v in values]


def slot(fields, gap=5, a_shift=4, b_shift=4):
    entry = dict(fields)
    entry.setdefault("a_shift", a_shift)
    entry.setdefault("b_shift", b_shift)
    entry.setdefault("s_shift", 0)
    entry["gap"] = gap
    return entry


def build(seed):
    rng = random.Random(seed)
    slots = []

    # One sweep of smooth channel estimates
    phase = 0.0
    bins = []
    for k in range(512):
        phase += 0.002 + 0.0005 * math.sin(k / 40)
        bins.append(jones(24000, 0.3 * k, 0.02 * k + phase, 1.5 + math.sin(k / 60),
                          0.4 + 0.001 * k))
    for k in range(512):
        b = bins[k + 1] if k < 511 else [0] * 8
        b_shift = 6 if k < 511 else 24
        slots.append(slot(mantissa_slot(bins[k], b), gap=5, a_shift=6, b_shift=b_shift))

    # DGD at a phase difference of 0.01 rad
    a = jones(30000, 0.0, 0.0, 0.0, 0.0)
    b = jones(30000, 0.0, 0.01, 0.0, 0.0)
    slots.append(slot(mantissa_slot(a, b)))
    a = jones(30000, 1.1, 0.0, 0.5, 0.7)
    b = jones(30000, 1.3, 0.01, 0.5, 0.7)
    slots.append(slot(mantissa_slot(a, b)))

    # Zero and degenerate inputs
    zero = dict(t_re=0, t_im=0, s2_re=0, s2_im=0, p=0, q=0, r_re=0, r_im=0)
    slots.append(slot(zero))
    slots.append(slot(dict(zero, t_re=12000, t_im=-5000, p=10 ** 9, q=10 ** 9)))
    slots.append(slot(dict(zero, s2_re=0, s2_im=0, t_re=-20000, t_im=3, p=5, q=0)))
    slots.append(slot(dict(zero, p=1, q=0)))
    slots.append(slot(dict(zero, p=0, q=1)))
    slots.append(slot(dict(zero, p=2 ** 31, q=0)))
    rank_one = [1000, 200, 1000, 200, 500, -300, 500, -300]
    slots.append(slot(mantissa_slot(rank_one, rank_one)))
    rank_one = [30000, -12000, 15000, -6000, -7000, 21000, -3500, 10500]
    slots.append(slot(mantissa_slot(rank_one, [0] * 8)))

    # Vectors in the left half plane
    for s2 in ((-10 ** 9, 0), (-10 ** 9, -1), (-10 ** 9, -10 ** 6), (-10 ** 9, 10 ** 6),
               (-1, 0), (-1, -1), (-(2 ** 33), 0), (-(2 ** 33), -(2 ** 33))):
        slots.append(slot(dict(t_re=1000, t_im=-2000, s2_re=s2[0], s2_im=s2[1],
                               p=3 * 10 ** 8, q=10 ** 9, r_re=-(10 ** 8), r_im=0)))
    slots.append(slot(dict(t_re=0, t_im=0, s2_re=-7, s2_im=-3,
                           p=10 ** 6, q=10 ** 9, r_re=-(10 ** 8), r_im=-5)))

    # Full-scale inputs
    top, bottom = 2 ** 33 - 1, -(2 ** 33)
    for s2_re, s2_im, t_re, t_im in ((top, top, 32767, 32767), (bottom, bottom, -32768, -32768),
                                     (bottom, top, 32767, -32768), (top, 0, -32768, 0),
                                     (0, bottom, 0, 32767), (2 ** 31, -(2 ** 31), 32767, -32768)):
        slots.append(slot(dict(t_re=t_re, t_im=t_im, s2_re=s2_re, s2_im=s2_im,
                               p=2 ** 32, q=2 ** 32, r_re=bottom, r_im=top)))
    slots.append(slot(dict(t_re=-32768, t_im=32767, s2_re=top, s2_im=bottom,
                           p=top, q=top, r_re=top, r_im=top), a_shift=0, b_shift=0))
    slots.append(slot(dict(t_re=32767, t_im=32767, s2_re=bottom, s2_im=0,
                           p=top, q=0, r_re=bottom, r_im=bottom), a_shift=24, b_shift=24))

    # Random Jones pairs at random spacing
    for _ in range(300):
        scale = rng.choice((500, 4000, 20000, 32000))
        a = jones(scale, rng.uniform(-3, 3), rng.uniform(-1, 1), rng.uniform(0, 20),
                  rng.uniform(-1.5, 1.5))
        b = jones(scale, rng.uniform(-3, 3), rng.uniform(-1, 1), rng.uniform(0, 20),
                  rng.uniform(-1.5, 1.5))
        slots.append(slot(mantissa_slot(a, b), gap=rng.choice((5, 5, 5, 6, 7, 8, 9, 10, 13, 40)),
                          a_shift=rng.randrange(25), b_shift=rng.randrange(25)))

    # Random fields over the full ranges
    for _ in range(300):
        fields = dict(t_re=rng.randrange(-32768, 32768), t_im=rng.randrange(-32768, 32768),
                      s2_re=rng.randrange(bottom, top + 1), s2_im=rng.randrange(bottom, top + 1),
                      p=rng.randrange(0, 2 ** 33), q=rng.randrange(0, 2 ** 33),
                      r_re=rng.randrange(bottom, top + 1), r_im=rng.randrange(bottom, top + 1))
        if rng.random() < 0.3:
            for name in ("s2_re", "s2_im", "r_re", "r_im"):
                fields[name] >>= rng.randrange(34)
        if rng.random() < 0.5:
            fields["s_shift"] = rng.randrange(32)
        slots.append(slot(fields, gap=rng.choice((5, 5, 6, 7, 11)),
                          a_shift=rng.randrange(25), b_shift=rng.randrange(25)))
    return slots


def expected(index, entry):
    dgd = 0 if index == 511 else pair_dgd(entry["t_re"], entry["t_im"], entry["s2_re"], entry["s2_im"],
                                                   entry["s_shift"])
    pdl, power = bin_pdl(entry["p"], entry["q"], entry["r_re"], entry["r_im"])
    trace = (entry["p"] + entry["q"]) >> 18
    return dgd, pdl, power, trace


def cross_check(index, entry, values):
    """Compare with the reference model."""
    dgd = 0 if index == 511 else model.pair_dgd(entry["t_re"], entry["t_im"],
                                                  entry["s2_re"], entry["s2_im"], entry["s_shift"])
    pdl, power = model.bin_pdl(entry["p"], entry["q"], entry["r_re"], entry["r_im"])
    if (dgd, pdl, int(power)) != values[:3]:
        return [f"slot {index}: generator {values[:3]} model {(dgd, pdl, int(power))}"]
    return []


def pack(entry):
    word = 0
    for name, bits, _ in FIELDS:
        word = (word << bits) | (entry[name] & ((1 << bits) - 1))
    return word


def cases(entry, values):
    """Special cases that the vectors must reach."""
    p_re, p_im = pair_product(entry["t_re"], entry["t_im"], entry["s2_re"], entry["s2_im"],
                              entry["s_shift"])
    found = {
        "P = 0": p_re == 0 and p_im == 0,
        "P turned": p_re < 0,
        "s2 = 0": entry["s2_re"] == 0 and entry["s2_im"] == 0,
        "s2 turned, y0 = 0": entry["s2_re"] < 0 and entry["s2_im"] == 0,
        "s2 turned, y0 < 0": entry["s2_re"] < 0 and entry["s2_im"] < 0,
        "r turned": entry["r_re"] < 0,
        "hd turned": entry["p"] < entry["q"],
        "h = 0": values[2] == 0,
        "mu2 = 0": values[1] == 65535,
        "s shifted": 0 < entry["s_shift"] < 18,
        "s shifted to its sign": entry["s_shift"] >= 18,
    }
    return [name for name, hit in found.items() if hit]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    slots = build(args.seed)
    mismatches = []
    counts = {}
    lines = [f"{len(slots):0{WORD_BITS // 4}x}"]
    for number, entry in enumerate(slots):
        index = number % 512
        values = expected(index, entry)
        mismatches += cross_check(index, entry, values)
        for name in cases(entry, values):
            counts[name] = counts.get(name, 0) + 1
        entry["dgd"], entry["pdl"], entry["power"], entry["trace"] = values
        lines.append(f"{pack(entry):0{WORD_BITS // 4}x}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"wrote {len(slots)} slots to {args.out}")
    print("cases: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    if len(counts) < 9:
        print("FAIL the vectors miss a special case")
        return 1
    for line in mismatches[:10]:
        print(f"MISMATCH {line}")
    if mismatches:
        print(f"FAIL {len(mismatches)} slots differ from the reference model")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
