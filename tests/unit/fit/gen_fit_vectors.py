#!/usr/bin/env python3
"""Fit unit test vectors"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import pmon_model as model  # noqa: E402

BINS = 512
WORD_BITS = 80


def weight(trace, shift_a, shift_b, window_log2):
    total = max(0, shift_a + shift_b - 2 * max(0, 12 - window_log2))
    return 0 if total >= 16 else trace >> total


def fit(bins):
    """Record fields of one sweep, as in the arithmetic specification."""
    s0 = s1 = s2 = sy = sxy = 0
    for k in range(BINS - 1):
        w = weight(bins[k]["trace"], bins[k]["a_shift"], bins[k]["b_shift"], bins[k]["window"])
        x = 2 * k - 511
        y = bins[k]["dgd"]
        s0 += w
        s1 += w * x
        s2 += w * x * x
        sy += w * y
        sxy += w * x * y
    mean_dgd = sy // s0 if s0 > 0 else 0
    den = s0 * s2 - s1 * s1
    num = s0 * sxy - s1 * sy
    slope = 0
    if den > 0:
        magnitude = (256 * abs(num)) // den
        slope = -magnitude if num < 0 else magnitude
        slope = max(-32768, min(32767, slope))
    powered = [b["pdl"] for b in bins if b["power"]]
    mean_pdl = min(4095, (sum(powered) // len(powered)) >> 4) if powered else 0
    peak_pdl = min(4095, max(powered) >> 4) if powered else 0
    return dict(mean_dgd=mean_dgd, slope=slope, mean_pdl=mean_pdl, peak_pdl=peak_pdl,
                no_result=int(s0 == 0))


def model_fit(bins):
    """The same fields from the reference model."""
    entries = [dict(dgd=b["dgd"], pdl=b["pdl"], power=bool(b["power"]),
                    weight=weight(b["trace"], b["a_shift"], b["b_shift"], b["window"]))
               for b in bins]
    result = model.fit(entries)
    result["no_result"] = int(result["no_result"])
    return result


def sweep(rng, dgd, trace=None, shifts=None, pdl=None, power=None, gap=None, window=15):
    bins = []
    for k in range(BINS):
        a_shift, b_shift = shifts(k) if shifts else (rng.randrange(8), rng.randrange(8))
        bins.append(dict(
            dgd=dgd(k) & 0xFFFF,
            trace=trace(k) if trace else rng.randrange(65536),
            a_shift=a_shift,
            b_shift=b_shift if k < BINS - 1 else 24,
            pdl=pdl(k) if pdl else rng.randrange(65536),
            power=power(k) if power else int(rng.random() < 0.9),
            gap=gap(k) if gap else 5,
            window=window,
        ))
    return bins


def build(seed):
    rng = random.Random(seed)
    sweeps = []

    # Linear DGD with noise and random weights
    sweeps.append(sweep(rng, lambda k: max(0, round(3000 + 2.5 * (2 * k - 511) + rng.gauss(0, 40)))))

    # All weights zero
    sweeps.append(sweep(rng, lambda k: rng.randrange(65536), shifts=lambda k: (8, 8)))
    sweeps.append(sweep(rng, lambda k: 5000, trace=lambda k: 0))

    # A single nonzero weight
    sweeps.append(sweep(rng, lambda k: 1234 + k, trace=lambda k: 40000 if k == 77 else 0))
    sweeps.append(sweep(rng, lambda k: 65535, shifts=lambda k: (0, 0) if k == 510 else (12, 12)))

    # Steep ramps stay inside the 16-bit slope
    full = (lambda k: 65535, lambda k: (0, 0))
    sweeps.append(sweep(rng, lambda k: 0 if k < 256 else 65535, trace=full[0], shifts=full[1]))
    sweeps.append(sweep(rng, lambda k: 65535 if k < 256 else 0, trace=full[0], shifts=full[1]))

    # Two adjacent pairs around the slope limit and far beyond it
    for step in (255, 256, 257, -255, -256, -257, 35535, -30000):
        sweeps.append(sweep(rng, lambda k, step=step: 30000 + step if k == 101 else 30000,
                            trace=lambda k: 65535 if k in (100, 101) else 0, shifts=full[1]))

    # Every field at full scale
    sweeps.append(sweep(rng, lambda k: 65535, trace=full[0], shifts=full[1],
                        pdl=lambda k: 65535, power=lambda k: 1))

    # No bin with power, and a single one
    sweeps.append(sweep(rng, lambda k: rng.randrange(40000), power=lambda k: 0))
    sweeps.append(sweep(rng, lambda k: rng.randrange(40000), power=lambda k: int(k == 300),
                        pdl=lambda k: 4095))

    # Weights referred to the window length
    for window in (0, 4, 11, 12):
        sweeps.append(sweep(rng, lambda k: max(0, round(3000 + 1.5 * (2 * k - 511) + rng.gauss(0, 40))),
                            shifts=lambda k: (rng.randrange(8, 20), rng.randrange(8, 20)),
                            window=window))

    # Random sweeps at random spacing
    for _ in range(6):
        slope = rng.uniform(-30, 30)
        sweeps.append(sweep(rng, lambda k, slope=slope: max(0, round(20000 + slope * (2 * k - 511)
                                                                    + rng.gauss(0, 500))),
                            shifts=lambda k: (rng.randrange(25), rng.randrange(25)),
                            gap=lambda k: rng.choice((5, 5, 5, 6, 7, 8, 12)),
                            window=rng.randrange(16)))
    return sweeps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    sweeps = build(args.seed)
    lines = [f"{len(sweeps):0{WORD_BITS // 4}x}"]
    mismatches = 0
    for number, bins in enumerate(sweeps):
        for b in bins:
            word = (b["window"] << 8) | b["gap"]
            for value, bits in ((b["dgd"], 16), (b["pdl"], 16), (b["power"], 1),
                                (b["trace"], 16), (b["a_shift"], 5), (b["b_shift"], 5)):
                word = (word << bits) | value
            lines.append(f"{word:0{WORD_BITS // 4}x}")
        result = fit(bins)
        reference = model_fit(bins)
        if reference != result:
            mismatches += 1
            print(f"MISMATCH sweep {number}: generator {result} model {reference}")
        word = 0
        for value, bits in ((result["mean_dgd"], 16), (result["slope"] & 0xFFFF, 16),
                            (result["mean_pdl"], 12), (result["peak_pdl"], 12),
                            (result["no_result"], 1)):
            word = (word << bits) | value
        lines.append(f"{word:0{WORD_BITS // 4}x}")
        print(f"sweep {number}: {result}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"wrote {len(sweeps)} sweeps to {args.out}")
    if mismatches:
        print(f"FAIL {mismatches} sweeps differ from the reference model")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
