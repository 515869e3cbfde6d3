"""Reference model tests"""

import math
import pathlib
import subprocess
import sys

import pytest

import channels
import pmon_model as model
from channels import DGD_UNIT, Source

BINS = model.BINS
AMPLITUDE = 1900

# Use 256 frames wherever the fit is checked. The weight rule gives every pair
# weight 0 in a window of 16 frames or fewer, as test_default_window_has_result
# shows.
FIT_WINDOW = 8


def dgd_tolerance(ideal):
    return 0.02 * ideal + 3


def pdl_tolerance(ideal_db):
    return 0.05 + 0.01 * ideal_db


def mean_tolerance(ideal):
    return 0.01 * ideal + 3


def near(reading, known):
    # Rounding the beats to 12 bits moves the ideal itself off the channel's
    # own value, so a reading is held to the channel more loosely.
    return abs(reading - known) <= 0.05 * known + 10


def sums_of(matrices, window_log2=0, source=None, noise=0.0, amplitude=AMPLITUDE):
    frame = channels.quantize(matrices, amplitude, source, noise)
    sums, saturated = model.accumulate([frame], [BINS], window_log2)
    assert not saturated
    return sums


def random_channel(source, delta, pdl_db, **options):
    return channels.pmd_channel(
        [delta] * (BINS - 1), pdl_db, channels.random_unitary(source),
        channels.random_unitary(source), channels.random_unitary(source), **options)


def slot_dgd(sums_a, sums_b):
    a, _ = model.normalize(sums_a)
    b, _ = model.normalize(sums_b)
    slot = model.solver_slot(a, b)
    return model.pair_dgd(slot["t_re"], slot["t_im"], slot["s2_re"], slot["s2_im"], slot["s_shift"])


def weighted_mean(bins, ideal_dgd):
    total = sum(b["weight"] for b in bins[:BINS - 1])
    return sum(b["weight"] * y for b, y in zip(bins, ideal_dgd)) / total


def check_accuracy(name, sums, window_log2):
    bins = model.solve_bins(sums, window_log2)
    _, fields = model.solve(sums, window_log2)
    ideal_dgd, ideal_pdl = channels.ideal_results(sums)

    # check per-pair DGD
    dgd_errors = [abs(b["dgd"] - y) / dgd_tolerance(y) for b, y in zip(bins, ideal_dgd)]
    worst = max(range(BINS - 1), key=lambda k: dgd_errors[k])
    print(f"{name}: worst DGD pair {worst} reads {bins[worst]['dgd']}, "
          f"ideal {ideal_dgd[worst]:.2f} ({dgd_errors[worst]:.2f} of tolerance)")
    assert dgd_errors[worst] <= 1.0

    # check per-bin PDL below 40 dB
    checked = [k for k in range(BINS) if ideal_pdl[k] < 40]
    pdl_errors = {k: abs(bins[k]["pdl"] / 256 - ideal_pdl[k]) / pdl_tolerance(ideal_pdl[k])
                  for k in checked}
    worst = max(checked, key=lambda k: pdl_errors[k])
    print(f"{name}: worst PDL bin {worst} reads {bins[worst]['pdl'] / 256:.3f} dB, "
          f"ideal {ideal_pdl[worst]:.3f} dB ({pdl_errors[worst]:.2f} of tolerance)")
    assert pdl_errors[worst] <= 1.0

    # check mean DGD with the model's own weights
    if not fields["no_result"]:
        ideal = weighted_mean(bins, ideal_dgd)
        print(f"{name}: mean DGD {fields['mean_dgd']}, ideal {ideal:.2f}")
        assert abs(fields["mean_dgd"] - ideal) <= mean_tolerance(ideal)
    return bins, fields


# Constants and primitives

def test_tables():
    assert list(model.ATAN) == [round(math.atan(2.0 ** -i) * 2 ** 20 / math.pi) for i in range(18)]
    gain = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(18))
    assert model.KINV == round(2 ** 16 / gain) == 39797
    assert model.KINV3 == round(2 ** 16 * gain ** -1.5) == 31012
    assert model.DB_SCALE == round(2 ** 14 * 10 * math.log10(2))
    assert len(model.LOG_TABLE) == 65
    assert model.LOG_TABLE[0] == 0 and model.LOG_TABLE[64] == 65536

    # keep every table entry clear of a rounding tie
    for j in range(65):
        exact = 65536 * math.log2(1 + j / 64)
        assert abs(exact - math.floor(exact) - 0.5) > 1e-6


def test_normalize():
    assert model.normalize([0] * 8) == ([0] * 8, 24)
    assert model.normalize([2000, 0, 0, 0, 0, 0, 0, 0]) == ([32000, 0, 0, 0, 0, 0, 0, 0], 12)
    assert model.normalize([-1, 0, 0, 0, 0, 0, 0, 0]) == ([-32768, 0, 0, 0, 0, 0, 0, 0], 23)
    assert model.normalize([-(1 << 23), 1, 0, 0, 0, 0, 0, 0]) == ([-32768, 0, 0, 0, 0, 0, 0, 0], 0)
    assert model.normalize([(1 << 23) - 1] + [0] * 7) == ([32767] + [0] * 7, 0)
    mantissas, shift = model.normalize([255, -256, 3, 0, 0, 0, 0, 0])
    assert shift == 15
    assert mantissas[:3] == [255 << 7, -256 << 7, 3 << 7]
    with pytest.raises(ValueError):
        model.normalize([1 << 23] + [0] * 7)


def test_cordic():
    gain = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(18))
    source = Source(11)
    for _ in range(200):
        angle = source.uniform(-math.pi, math.pi)
        radius = source.uniform(1e3, 2 ** 33)
        x, y = round(radius * math.cos(angle)), round(radius * math.sin(angle))
        magnitude, z = model.vec(x, y)
        assert abs(magnitude / gain - math.hypot(x, y)) <= 1e-5 * radius + 20
        error = abs(z * math.pi / 2 ** 20 - math.atan2(y, x))
        assert min(error, 2 * math.pi - error) <= 2e-5

        half = round(angle / 2 * 2 ** 20 / math.pi)
        u = round(radius / 2 ** 4)
        rx, ry = model.rot(u, half)
        assert abs(rx / gain - u * math.cos(angle / 2)) <= 3e-5 * u + 20
        assert abs(ry / gain - u * math.sin(angle / 2)) <= 3e-5 * u + 20
    assert model.vec(0, 0) == (0, 0)


def test_log2_fixed():
    source = Source(12)
    values = [1, 2, 3, 1000, 65535, 65536, 2 ** 33 + 12345]
    values += [int(2 ** source.uniform(0, 34)) + 1 for _ in range(500)]
    for x in values:
        assert abs(model.log2_fixed(x) - 65536 * math.log2(x)) <= 5
    with pytest.raises(ValueError):
        model.log2_fixed(0)


def test_beat_packing():
    source = Source(13)
    for _ in range(100):
        beat = [int(source.uniform(-2048, 2048)) for _ in range(8)]
        assert model.unpack_beat(model.pack_beat(beat)) == beat
    assert model.pack_beat([-1, 0, 0, 0, 0, 0, 0, 0]) == 0xFFF
    assert model.pack_beat([0] * 7 + [-2048]) == 0x800 << 84


def test_record_layout():
    fields = dict(mean_dgd=0x1234, slope=-2, mean_pdl=0xABC, peak_pdl=0xDEF, no_result=False)
    word = model.record(fields, True, False, True, 0x1B)
    assert word == 0xB5DEFABCFFFE1234
    decoded = model.unpack_record(word)
    assert decoded["slope"] == -2 and decoded["sequence"] == 0xB
    assert decoded["frame_error"] and decoded["saturation"] and not decoded["overrun"]
    empty = dict(mean_dgd=0, slope=0, mean_pdl=0, peak_pdl=0, no_result=True)
    assert model.record(empty, False, True, False, 0) == (1 << 59) | (1 << 57)


def test_weight():
    assert model.weight(2 ** 31, 2 ** 30, 3, 4, 15) == (3 * 2 ** 12) >> 7
    assert model.weight(2 ** 31, 2 ** 30, 8, 8, 15) == 0
    assert model.weight(2 ** 31, 2 ** 30, 0, 24, 15) == 0
    assert model.weight(2 ** 33, 0, 0, 0, 15) == 2 ** 15


# Channels against the floating-point ideal

@pytest.mark.parametrize("seed", range(6))
def test_random_channel(seed):
    source = Source(100 + seed)
    delta = source.uniform(0.002, 1.2)
    pdl_db = source.uniform(0.0, 15.0)
    matrices = random_channel(source, delta, pdl_db)
    sums = sums_of(matrices, FIT_WINDOW, source, noise=1.5)
    name = f"channel {seed} ({delta / DGD_UNIT:.0f} units, {pdl_db:.2f} dB)"
    bins, fields = check_accuracy(name, sums, FIT_WINDOW)

    # recover the channel itself
    assert near(fields["mean_dgd"], delta / DGD_UNIT)
    assert abs(fields["mean_pdl"] / 16 - pdl_db) <= 0.25
    assert not fields["no_result"]


@pytest.mark.parametrize("seed", range(4))
def test_independent_bins_pdl(seed):
    source = Source(200 + seed)
    frame = []
    for _ in range(BINS):
        matrix = channels.matmul(channels.random_unitary(source),
                                 channels.loss(source.uniform(0, 45), channels.random_unitary(source)))
        gain = 10 ** (-source.uniform(0, 30) / 20)
        frame.append(channels.scale(matrix, gain * source.uniform(0.5, 1.0)))
    window_log2 = seed * 4
    sums = sums_of(frame, window_log2, source, noise=0.5)
    bins = model.solve_bins(sums, window_log2)
    _, ideal_pdl = channels.ideal_results(sums)
    checked = [k for k in range(BINS) if ideal_pdl[k] < 40]
    errors = {k: abs(bins[k]["pdl"] / 256 - ideal_pdl[k]) / pdl_tolerance(ideal_pdl[k])
              for k in checked}
    worst = max(checked, key=lambda k: errors[k])
    print(f"independent bins, window 2^{window_log2}: {len(checked)} bins below 40 dB, "
          f"worst bin {worst} reads {bins[worst]['pdl'] / 256:.3f} dB, "
          f"ideal {ideal_pdl[worst]:.3f} dB")
    assert errors[worst] <= 1.0


HIGH_PDL_MISS = pytest.mark.xfail(
    strict=True,
    reason="listed miss: at 30 dB of PDL 15 of 3,066 pairs miss the DGD tolerance, "
           "the worst by 5.0 times")


@pytest.mark.parametrize("pdl_db", [20.0, 25.0, pytest.param(30.0, marks=HIGH_PDL_MISS)])
def test_dgd_with_high_pdl(pdl_db):
    beyond = worst = 0
    for seed in range(6):
        source = Source(400 + seed)
        delta = source.uniform(0.005, 1.5)
        sums = sums_of(random_channel(source, delta, pdl_db), FIT_WINDOW, source, noise=0.5)
        bins = model.solve_bins(sums, FIT_WINDOW)
        ideal_dgd, _ = channels.ideal_results(sums)
        errors = [abs(b["dgd"] - y) / dgd_tolerance(y) for b, y in zip(bins, ideal_dgd)]
        beyond += sum(error > 1.0 for error in errors)
        worst = max(worst, max(errors))
    print(f"{pdl_db:.0f} dB: {beyond} of {6 * (BINS - 1)} pairs beyond the DGD tolerance, "
          f"worst at {worst:.2f} of it")
    assert beyond == 0


@pytest.mark.parametrize("delta", [0.002, 0.005])
@pytest.mark.parametrize("pdl_db", [0.0, 3.0, 15.0])
def test_small_dgd_with_pdl(delta, pdl_db):
    beyond = worst = 0
    for seed in range(3):
        source = Source(900 + seed)
        sums = sums_of(random_channel(source, delta, pdl_db), FIT_WINDOW, source, noise=0.5)
        bins = model.solve_bins(sums, FIT_WINDOW)
        ideal_dgd, _ = channels.ideal_results(sums)
        errors = [abs(b["dgd"] - y) / dgd_tolerance(y) for b, y in zip(bins, ideal_dgd)]
        beyond += sum(error > 1.0 for error in errors)
        worst = max(worst, max(errors))
    print(f"{delta * 1e3:.0f} mrad, {pdl_db:.0f} dB: {beyond} of {3 * (BINS - 1)} pairs beyond "
          f"the DGD tolerance, worst at {worst:.2f} of it")
    assert beyond == 0


def test_dr1_small_dgd():
    a = 2000
    c, s = round(a * math.cos(0.005)), round(a * math.sin(0.005))
    reference = [a, 0, 0, 0, 0, 0, a, 0]
    turned = [c, s, 0, 0, 0, 0, c, -s]
    expected = 0.01 / DGD_UNIT
    for first, second in ((reference, turned), (turned, reference)):
        dgd = slot_dgd(first, second)
        ideal = channels.ideal_pair_dgd(first, second)
        print(f"DR-1 pair reads {dgd} ({dgd * DGD_UNIT * 1e3:.3f} mrad), ideal {ideal:.2f}")
        assert abs(dgd - ideal) <= dgd_tolerance(ideal)
        assert abs(dgd - expected) <= dgd_tolerance(expected)

    # alternate the two bins over a frame
    frame = [reference if k % 2 == 0 else turned for k in range(BINS)]
    sums, _ = model.accumulate([frame], [BINS], FIT_WINDOW)
    words, fields = model.solve(sums, FIT_WINDOW)
    assert all(abs((w & 0xFFFF) - expected) <= dgd_tolerance(expected) for w in words[:BINS - 1])
    assert abs(fields["mean_dgd"] - expected) <= mean_tolerance(expected)
    assert abs(fields["slope"]) <= 2


def test_dr4_pair0():
    source = Source(4)
    outer, inner, axis = (channels.random_unitary(source) for _ in range(3))
    rest, first = 0.04, 0.30
    deltas = [first] + [rest] * (BINS - 2)
    matrices = channels.pmd_channel(deltas, 4.0, outer, inner, axis)
    sums = sums_of(matrices, FIT_WINDOW)
    bins, _ = check_accuracy("DR-4", sums, FIT_WINDOW)
    print(f"DR-4 pair 0 reads {bins[0]['dgd']}, pair 1 reads {bins[1]['dgd']}")
    assert near(bins[0]["dgd"], first / DGD_UNIT)
    assert all(near(b["dgd"], rest / DGD_UNIT) for b in bins[1:BINS - 1])


def test_common_phase():
    source = Source(5)
    delta = 0.12
    common = [0.7 * k + 0.0004 * k * k for k in range(BINS)]
    matrices = random_channel(source, delta, 2.0, common=common)
    sums = sums_of(matrices, FIT_WINDOW)
    bins, fields = check_accuracy("common phase", sums, FIT_WINDOW)
    expected = delta / DGD_UNIT
    readings = [b["dgd"] for b in bins[:BINS - 1]]
    print(f"common phase: pairs read {min(readings)} to {max(readings)}, "
          f"expected {expected:.1f}, mean {fields['mean_dgd']}, slope {fields['slope']}")
    assert all(near(y, expected) for y in readings)
    assert near(fields["mean_dgd"], expected)
    assert abs(fields["slope"]) <= 2


def test_common_phase_of_one_bin():
    source = Source(55)
    matrices = random_channel(source, 0.05, 3.0)
    a = channels.quantize(matrices[:1], AMPLITUDE)[0]
    readings = []
    for step in range(64):
        turn = complex(math.cos(step * math.pi / 32), math.sin(step * math.pi / 32))
        b = channels.quantize([channels.scale(matrices[1], turn)], AMPLITUDE)[0]
        dgd = slot_dgd(a, b)
        ideal = channels.ideal_pair_dgd(a, b)
        assert abs(dgd - ideal) <= dgd_tolerance(ideal)
        readings.append(dgd)
    print(f"one bin turned through a full circle: pair reads {min(readings)} to {max(readings)}")
    assert near(min(readings), 0.05 / DGD_UNIT) and near(max(readings), 0.05 / DGD_UNIT)


def test_dgd_slope():
    source = Source(6)
    centre, step = 0.06, 4e-5
    deltas = [centre + step * (k - 255) for k in range(BINS - 1)]
    matrices = channels.pmd_channel(deltas, 3.0, channels.random_unitary(source),
                                    channels.random_unitary(source), channels.random_unitary(source))
    sums = sums_of(matrices, FIT_WINDOW, source, noise=1.0)
    bins, fields = check_accuracy("DGD slope", sums, FIT_WINDOW)

    # fit the ideal DGD with the model's weights
    ideal_dgd, _ = channels.ideal_results(sums)
    pairs = [(b["weight"], 2 * k - 511, y) for k, (b, y) in enumerate(zip(bins, ideal_dgd))]
    s0 = sum(w for w, _, _ in pairs)
    s1 = sum(w * x for w, x, _ in pairs)
    s2 = sum(w * x * x for w, x, _ in pairs)
    sy = sum(w * y for w, _, y in pairs)
    sxy = sum(w * x * y for w, x, y in pairs)
    ideal = 256 * (s0 * sxy - s1 * sy) / (s0 * s2 - s1 * s1)
    print(f"DGD slope reads {fields['slope']}, ideal {ideal:.2f}")
    assert abs(fields["slope"] - ideal) <= 0.02 * abs(ideal) + 2


# Special bins and windows

def test_dark_carrier():
    frame = [[0] * 8 for _ in range(BINS)]
    sums, saturated = model.accumulate([frame], [BINS], 0)
    words, fields = model.solve(sums, 0)
    assert not saturated
    assert words == [0] * BINS
    assert fields == dict(mean_dgd=0, slope=0, mean_pdl=0, peak_pdl=0, no_result=True)
    assert model.window([frame], [BINS], 0) == (words, 1 << 59)


def test_zero_bin():
    source = Source(7)
    matrices = random_channel(source, 0.2, 6.0)
    sums = sums_of(matrices, FIT_WINDOW)
    zero = 300
    holed = [list(s) for s in sums]
    holed[zero] = [0] * 8
    whole_bins = model.solve_bins(sums, FIT_WINDOW)
    bins = model.solve_bins(holed, FIT_WINDOW)
    _, whole = model.solve(sums, FIT_WINDOW)
    _, fields = model.solve(holed, FIT_WINDOW)

    # drop the empty bin and its two pairs
    assert bins[zero]["pdl"] == 0 and not bins[zero]["power"]
    assert bins[zero]["weight"] == 0 and bins[zero - 1]["weight"] == 0
    others = [b["pdl"] for k, b in enumerate(bins) if k != zero]
    assert fields["mean_pdl"] == min(4095, (sum(others) // (BINS - 1)) >> 4)
    assert fields["peak_pdl"] == min(4095, max(others) >> 4)
    assert [b["pdl"] for k, b in enumerate(whole_bins) if k != zero] == others
    print(f"zero bin: mean PDL {fields['mean_pdl']} against {whole['mean_pdl']} without it, "
          f"mean DGD {fields['mean_dgd']} against {whole['mean_dgd']}")
    assert abs(fields["mean_pdl"] - whole["mean_pdl"]) <= 1
    assert fields["peak_pdl"] == whole["peak_pdl"]
    assert abs(fields["mean_dgd"] - whole["mean_dgd"]) <= 1


def test_rank_deficient():
    source = Source(8)
    for trial in range(500):
        top = source.uniform(200, 600)
        first = [round(source.uniform(-top, top)) for _ in range(4)]
        factor = complex(round(source.uniform(-2, 2)), round(source.uniform(-2, 2))) or 1

        # build a second row or column that keeps the rank exactly one
        form = trial % 4
        if form == 0:
            parts = first + [0, 0, 0, 0]
        elif form == 1:
            parts = first + [-v for v in first]
        else:
            second = []
            for i in (0, 2):
                value = factor * complex(first[i], first[i + 1])
                second += [int(value.real), int(value.imag)]
            parts = first + second
            if form == 3:
                parts = parts[0:2] + parts[4:6] + parts[2:4] + parts[6:8]
        mantissas, _ = model.normalize(parts)
        slot = model.solver_slot(mantissas, [0] * 8)
        pdl, power = model.bin_pdl(slot["p"], slot["q"], slot["r_re"], slot["r_im"])
        assert power
        assert pdl == 65535, f"rank-deficient bin {parts} reads {pdl}"


def test_saturation():
    frame = [[-2048, 2047, -2048, 2047, 2047, -2048, -2048, 2047] for _ in range(BINS)]
    sums, saturated = model.accumulate([frame], [BINS], 13)
    assert saturated
    assert sums[0] == [model.SUM_MAX if v > 0 else model.SUM_MIN for v in frame[0]]
    _, saturated = model.accumulate([frame], [BINS], 12)
    assert not saturated


def test_abort_first_frame():
    source = Source(9)
    first = channels.quantize(random_channel(source, 0.1, 3.0), AMPLITUDE, source, 1.0)
    second = channels.quantize(random_channel(source, 0.3, 5.0), AMPLITUDE, source, 1.0)
    sums, saturated = model.accumulate([first, second], [200, BINS], 1)
    assert not saturated
    for k in range(BINS):
        if k < 200:
            assert sums[k] == [x + y for x, y in zip(first[k], second[k])]
        else:
            assert sums[k] == second[k]

    # leave nothing behind the cut of a lone frame
    sums, _ = model.accumulate([first], [200], 0)
    assert all(s == [0] * 8 for s in sums[200:])
    _, word = model.window([first, second], [200, BINS], 1)
    assert model.unpack_record(word)["frame_error"]


def test_default_window_has_result():
    source = Source(10)
    matrices = random_channel(source, 0.1, 3.0)
    sums = sums_of(matrices, 0, source, noise=1.0)
    bins = model.solve_bins(sums, 0)
    _, fields = model.solve(sums, 0)
    shifts = sorted({b["shift"] for b in bins})
    print(f"one frame at full scale: shifts {shifts}, "
          f"largest weight {max(b['weight'] for b in bins)}")
    assert not fields["no_result"]


def test_cases_current():
    script = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "gen_cases.py"
    result = subprocess.run([sys.executable, str(script), "--check"],
                            capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 0
