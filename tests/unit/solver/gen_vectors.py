#!/usr/bin/env python3
"""Solver unit bench vectors"""

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import pmon_model  # noqa: E402

FULL_SCALE = -32768
END_MARK = (1 << 32) - 1
RESULT_FIELDS = (("t_re", 16), ("t_im", 16), ("s2_re", 34), ("s2_im", 34),
                 ("p", 34), ("q", 34), ("r_re", 34), ("r_im", 34), ("s_shift", 5))


def packed(values, bits):
    """Component 0 in the low bits, each value two's complement."""
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * index)
    return word


def random_sums(rng):
    magnitude = rng.choice((3, 8, 12, 16, 20, 23))
    limit = 1 << magnitude
    return [rng.randint(-limit, limit - 1) for _ in range(8)]


def rotated_bin(rng, base, phase):
    """A bin whose Jones matrix is the base turned by a small phase."""
    c, s = math.cos(phase), math.sin(phase)
    out = []
    for i in range(4):
        re, im = base[2 * i], base[2 * i + 1]
        out += [round(re * c - im * s), round(re * s + im * c)]
    return [max(-(1 << 23), min((1 << 23) - 1, v)) for v in out]


def sweep_bins(rng):
    """513 normalized bins, bin 512 zero, with extremes mixed in."""
    bins = []
    base = random_sums(rng)
    for k in range(512):
        kind = k % 16
        if k in (100, 101):
            mantissas, shift = [0] * 8, 24
        elif k == 200:
            mantissas, shift = [FULL_SCALE] * 8, 0
        elif k == 201:
            mantissas, shift = [32767] * 8, 0
        elif k == 202:
            mantissas, shift = [FULL_SCALE, 32767] * 4, 0
        elif kind < 6:
            base = [rng.randint(-(1 << 22), (1 << 22) - 1) for _ in range(8)]
            mantissas, shift = pmon_model.normalize(rotated_bin(rng, base, rng.uniform(-0.01, 0.01)))
        else:
            mantissas, shift = pmon_model.normalize(random_sums(rng))
        bins.append((mantissas, shift))
    bins.append(([0] * 8, 24))
    return bins


def raw_operands(rng):
    choice = rng.random()
    if choice < 0.15:
        return [FULL_SCALE] * 8
    if choice < 0.25:
        return [0] * 8
    if choice < 0.45:
        return [rng.choice((FULL_SCALE, 32767, 0, -1, 1)) for _ in range(8)]
    return [rng.randint(-32768, 32767) for _ in range(8)]


def main():
    parser = argparse.ArgumentParser(description="Write the solver bench vectors.")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    slots = []

    # full sweep from chained bins, back to back
    bins = sweep_bins(rng)
    for k in range(512):
        slots.append(dict(gap=0, start=k == 0, slot=k, a=bins[k][0], b=bins[k + 1][0],
                          a_shift=bins[k][1], b_shift=bins[k + 1][1]))

    # short sweeps of raw operands, some spaced by whole slots
    for length in (96, 1, 2, 40):
        for k in range(length):
            last = k == length - 1
            gap = 0 if rng.random() < 0.6 else rng.randint(1, 3)
            slots.append(dict(gap=gap, start=k == 0, slot=k, a=raw_operands(rng),
                              b=[0] * 8 if last else raw_operands(rng),
                              a_shift=rng.randint(0, 24), b_shift=rng.randint(0, 24),
                              last=last))

    # a sweep cut by reset, then one that starts in the first cycle after it
    for length, reset_at in ((30, 12), (20, None)):
        for k in range(length):
            last = k == length - 1
            slots.append(dict(gap=0, start=k == 0, slot=k, a=raw_operands(rng),
                              b=[0] * 8 if last else raw_operands(rng),
                              a_shift=rng.randint(0, 24), b_shift=rng.randint(0, 24),
                              last=last, reset=k == reset_at))

    # write operands and expected results
    args.out.mkdir(parents=True, exist_ok=True)
    stimulus = []
    expected = []
    for index, slot in enumerate(slots):
        last = slot.get("last", slot["slot"] == 511)
        control = (slot["slot"] | int(slot["start"] and slot["slot"] == 0) << 9 | int(last) << 10
                   | slot["a_shift"] << 11 | slot["b_shift"] << 16 | slot["gap"] << 24
                   | int(slot.get("reset", False)) << 23 | int(slot["start"]) << 31)
        word = control << 256 | packed(slot["a"], 16) << 128 | packed(slot["b"], 16)
        stimulus.append(f"{word:072x}")
        result = pmon_model.solver_slot(slot["a"], slot["b"])
        value = 0
        position = 0
        for name, bits in RESULT_FIELDS:
            value |= (result[name] & ((1 << bits) - 1)) << position
            position += bits
        expected.append(f"{value:061x}")
    stimulus.append(f"{END_MARK << 256:072x}")
    shifted = sum(int(line[:2], 16) & 0x1F != 0 for line in expected)
    print(f"{shifted} of {len(slots)} slots have a nonzero s_shift")

    header = "// Generated by tests/unit/solver/gen_vectors.py from the reference model\n"
    (args.out / "stimulus.hex").write_text(header + "\n".join(stimulus) + "\n")
    (args.out / "expected.hex").write_text(header + "\n".join(expected) + "\n")
    print(f"wrote {len(slots)} slots to {args.out}")


if __name__ == "__main__":
    main()
