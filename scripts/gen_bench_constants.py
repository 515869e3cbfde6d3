#!/usr/bin/env python3
"""Expected records and result CRCs of the testbench's built-in cases"""

import argparse
import binascii
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import pmon_model as model  # noqa: E402

BINS = 512
BENCH = ROOT / "tb" / "pmon_tb.sv"
STEEP_WINDOW_LOG2 = 5


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


# Steep case: bins close to rank one, as the bench's steep_beat builds them
def steep_beat(bin_index, frame):
    h = [0] * 8
    h[0] = 1500 - 2 * (bin_index % 50)
    h[1] = (bin_index % 23) * 9 + 200
    h[4] = (bin_index % 37) * 13 - 700
    h[5] = 900 - (bin_index % 29) * 17
    magnitude = 600 + (bin_index % 41) * 7
    factor_re = -magnitude if bin_index % 2 == 1 else magnitude
    factor_im = (bin_index % 19) * 21 - 300
    h[2] = (factor_re * h[0] - factor_im * h[1] + 512) >> 10
    h[3] = (factor_re * h[1] + factor_im * h[0] + 512) >> 10
    h[6] = ((factor_re * h[4] - factor_im * h[5] + 512) >> 10) + bin_index % 43 - 21
    h[7] = ((factor_re * h[5] + factor_im * h[4] + 512) >> 10) + bin_index % 11 - 5
    return [signed12(h[c] + (bin_index * (c + 3) + frame * (2 * c + 5)) % 17 - 8) for c in range(8)]


# Faint case: only bins 200 to 202 near full scale, as the bench's faint_beat builds them
def faint_beat(bin_index):
    drop = 6 if bin_index in (199, 203) else 8 + bin_index % 4
    beat = []
    for c in range(8):
        base = (bin_index * (3 * c + 7) + 11 * c) % 2001 - 1000
        if 200 <= bin_index <= 202:
            beat.append(signed12(2 * base))
        else:
            beat.append(signed12(base >> drop if base >= 0 else -((-base) >> drop)))
    return beat


def crc_of(words):
    crc = 0
    for word in words:
        crc = binascii.crc32(word.to_bytes(4, "little"), crc)
    return crc


def expected():
    steep_frames = [[steep_beat(k, f) for k in range(BINS)] for f in range(1 << STEEP_WINDOW_LOG2)]
    steep_words, steep_record = model.window(steep_frames, [BINS] * len(steep_frames), STEEP_WINDOW_LOG2)
    faint_words, faint_record = model.window([[faint_beat(k) for k in range(BINS)]], [BINS], 0)
    return {
        "STEEP_RECORD": steep_record,
        "STEEP_CRC": crc_of(steep_words),
        "FAINT_RECORD": faint_record,
        "FAINT_CRC": crc_of(faint_words),
    }


def bench_value(text, name):
    match = re.search(rf"localparam logic \[\d+:0\] {name} = \d+'h([0-9A-Fa-f_]+);", text)
    if not match:
        raise SystemExit(f"bench constants: {name} not found in {BENCH}")
    return int(match.group(1).replace("_", ""), 16)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="fail if the bench's constants differ")
    parser.add_argument("--bench", type=pathlib.Path, default=BENCH)
    args = parser.parse_args()

    values = expected()
    text = args.bench.read_text()
    faults = 0
    for name, value in values.items():
        width = 16 if name.endswith("RECORD") else 8
        print(f"bench constants: {name} = {value:0{width}x} from the reference model")
        if args.check and bench_value(text, name) != value:
            print(f"bench constants: {name} in {args.bench} is {bench_value(text, name):0{width}x}, "
                  f"the model gives {value:0{width}x}")
            faults += 1
    if faults:
        raise SystemExit(1)
    if args.check:
        print(f"bench constants: {args.bench} matches the model")


if __name__ == "__main__":
    main()
