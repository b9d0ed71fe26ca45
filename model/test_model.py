import sys
import traceback
from pathlib import Path

import numpy as np

MODEL_DIR = Path(__file__).resolve().parent
CASES_DIR = MODEL_DIR.parent / "tests" / "cases"
sys.path.insert(0, str(MODEL_DIR))
sys.path.insert(0, str(CASES_DIR))

import acq_model as model  # noqa: E402
import generate  # noqa: E402

REVERSED = model.bitrev11(np.arange(model.FRAME_POINTS))

# Measured worst cases over random, tone, small and impulse frames are about
# 10.3 LSB (forward), 10.8 LSB (inverse) and 1.1% of the input (round trip).
TRANSFORM_LSB = 16
ROUND_TRIP_FRACTION = 1 / 32
PEAK_POWER_FRACTION = 0.05

# The last forward stage takes 13-bit inputs and its outputs are at least as
# large, so a normalized spectrum holds a component of 4096 or more. Without
# the normalization the largest component of a PRN is 123 to 150.
CODE_FULL_SCALE = 4096

OCTAL_FIRST_CHIPS = {1: 0o1440, 2: 0o1620, 3: 0o1710, 7: 0o1131, 11: 0o1642,
                     19: 0o1633, 24: 0o1706, 28: 0o1774, 32: 0o1712}


# TRANSFORM FRAMES

def transform_frames():
    rng = np.random.default_rng(2024)
    n = np.arange(model.FRAME_POINTS)
    frames = []
    for _ in range(3):
        frames.append((rng.integers(-496, 497, n.size), rng.integers(-496, 497, n.size)))
        phase = 2 * np.pi * rng.integers(0, n.size) * n / n.size + rng.uniform(0, 2 * np.pi)
        frames.append((np.round(400 * np.cos(phase)).astype(np.int64),
                       np.round(400 * np.sin(phase)).astype(np.int64)))
        frames.append((rng.integers(-3, 4, n.size), rng.integers(-3, 4, n.size)))
        impulse = np.zeros(n.size, dtype=np.int64)
        impulse[rng.integers(0, n.size)] = rng.integers(1, 497)
        frames.append((impulse, np.zeros(n.size, dtype=np.int64)))
    return frames


def transform_error_lsb(block, reference, order):
    got = np.empty(model.FRAME_POINTS, dtype=complex)
    got[order] = block.values()
    return np.abs(got - reference).max() / 2.0 ** block.exponent


# CASE FILES

def read_hex(path, digits):
    lines = path.read_text().split("\n")
    assert lines[-1] == "", f"{path.name} does not end with a newline"
    lines = lines[:-1]
    for line in lines:
        assert len(line) == digits, f"{path.name}: line '{line}' is not {digits} hex digits"
    return [int(line, 16) for line in lines]


def case_names():
    names = CASES_DIR.joinpath("cases.txt").read_text().split()
    assert names, "cases.txt is empty"
    return names


def load_case(name):
    folder = CASES_DIR / name
    words = read_hex(folder / "config.hex", 8)
    assert len(words) == 6, "config.hex must hold 6 words"
    config = model.Config(*words)
    beats = read_hex(folder / "samples.hex", 8)
    assert len(beats) == config.periods * model.BEATS_PER_PERIOD, "samples.hex length"
    return config, np.array(beats, dtype=np.int64)


def case_table():
    return {case.name: case for case in generate.CASES}


# CHECKS

def check_numbers():
    assert [model.bitlen(m) for m in (0, 1, 150, 8191, 8192)] == [0, 1, 8, 13, 14], "bitlen"
    values = np.array([3, -3, 5, -5, 6, -6, 1, -1])
    assert model.rshift_round(values, 1).tolist() == [2, -2, 3, -3, 3, -3, 1, -1], "ties away from zero"
    assert model.rshift_round(values, 2).tolist() == [1, -1, 1, -1, 2, -2, 0, 0], "rounding by 2 bits"
    assert model.shift(np.array([5, -5]), -3).tolist() == [40, -40], "left shift"
    assert model.cmul(16384, 0, 0, 32767) == (0, 16384), "cmul rounding"


def check_tables():
    for i in range(64):
        assert abs(model.SIN_TABLE[i] - 31 * np.sin(2 * np.pi * i / 64)) <= 0.5
    assert model.SIN_TABLE[16] == 31 and model.COS_TABLE[0] == 31 and model.COS_TABLE[32] == -31, \
        "COS is not SIN moved by a quarter turn"
    cos, sin = model.twiddle(np.arange(1024))
    angle = 2 * np.pi * np.arange(1024) / 2048
    assert np.abs(cos - 32767 * np.cos(angle)).max() <= 0.5, "C[k] off the cosine"
    assert np.abs(sin - 32767 * np.sin(angle)).max() <= 0.5, "S[k] off the sine"


def check_memory_layout():
    for t in range(model.STAGES):
        h = 1024 >> t
        i = model.butterfly_pairs(h)
        assert (model.frame_bank(i) != model.frame_bank(i + h)).all(), f"span {h} pair in one bank"
    beats = np.arange(model.FRAME_POINTS).reshape(-1, 4)
    assert (model.frame_bank(beats).sum(axis=1) == 2).all(), "beat not split two per bank"
    tau = np.arange(1024)
    assert (model.corr_bank(tau) != model.corr_bank(tau + 1024)).all(), "last inverse pair in one bank"

    n = np.arange(model.FRAME_POINTS)
    for name, bank, address in (("frame", model.frame_bank, model.frame_address),
                                ("corr", model.corr_bank, model.corr_address),
                                ("grid", model.grid_bank, model.grid_address)):
        slots = bank(n) * 1024 + address(n)
        assert np.unique(slots).size == n.size and slots.max() < n.size, f"{name} layout not one to one"
    assert (model.grid_bank(n) == n % 2).all(), "grid delays not alternating banks"


def check_gold_codes():
    for prn, octal in OCTAL_FIRST_CHIPS.items():
        chips = model.gold_code(prn)[:10]
        value = int("".join(str(c) for c in chips), 2)
        assert value == octal, f"PRN {prn}: first chips {value:04o}, expected {octal:04o}"
    chips = model.gold_code(7)
    points = model.code_frame(7).re
    assert points[0] == 1 - 2 * chips[0] and points[2047] == 1 - 2 * chips[1022], "chip NCO mapping"


def check_forward_transform():
    for re, im in transform_frames():
        block = model.forward_transform(model.Block(re.copy(), im.copy(), 0))
        error = transform_error_lsb(block, np.fft.fft(re + 1j * im), REVERSED)
        assert error <= TRANSFORM_LSB, f"forward error {error:.1f} LSB"


def check_inverse_transform():
    for re, im in transform_frames():
        block = model.inverse_transform(model.Block(re.copy(), im.copy(), 0))
        reference = np.fft.ifft((re + 1j * im)[REVERSED]) * model.FRAME_POINTS
        error = transform_error_lsb(block, reference, np.arange(model.FRAME_POINTS))
        assert error <= TRANSFORM_LSB, f"inverse error {error:.1f} LSB"


def check_round_trip():
    for re, im in transform_frames():
        spectrum = model.forward_transform(model.Block(re.copy(), im.copy(), 0))
        back = model.inverse_transform(spectrum)
        error = np.abs(back.values() / model.FRAME_POINTS - (re + 1j * im)).max()
        limit = ROUND_TRIP_FRACTION * max(np.abs(re).max(), np.abs(im).max())
        assert error <= limit, f"round trip error {error:.2f} above {limit:.2f}"


def check_code_spectrum():
    for prn in range(1, 33):
        code = model.build_code_spectrum(prn)
        largest = max(np.abs(code.re).max(), np.abs(code.im).max())
        assert code.exponent < 0, f"PRN {prn}: e_code {code.exponent} not negative"
        assert largest >= CODE_FULL_SCALE, f"PRN {prn}: largest component {largest} not near full scale"
        reference = np.conj(np.fft.fft(model.code_frame(prn).re))
        stored = model.Block(code.re, code.im, code.exponent)
        error = transform_error_lsb(stored, reference, REVERSED)
        assert error <= TRANSFORM_LSB, f"PRN {prn}: spectrum error {error:.1f} LSB"
        words = code.words()
        low = model.unpack_point(words & np.uint64(0xFFFFFFFF))
        high = model.unpack_point(words >> np.uint64(32))
        assert (low[0] == code.re[0::2]).all() and (high[1] == code.im[1::2]).all(), "code word packing"


def check_exponent_range():
    assert (model.EXP_MIN, model.EXP_MAX) == (-512, 511), "exponent range is not 10 bits"
    model.check_exponent(model.EXP_MAX)
    model.check_exponent(model.EXP_MIN)
    for bad in (model.EXP_MAX + 1, model.EXP_MIN - 1):
        try:
            model.check_exponent(bad)
        except AssertionError:
            continue
        raise AssertionError(f"exponent {bad} accepted")
    block = model.Block(np.full(2048, 16000), np.zeros(2048, dtype=np.int64), model.EXP_MAX)
    try:
        model.forward_stage(block, 0)
    except AssertionError:
        return
    raise AssertionError("stage left the 10-bit exponent range unnoticed")


def check_strong_peak():
    config, beats = load_case("prn07_strong")
    result = model.run_search(config, beats)
    top = result.entries[0]
    assert (top.delay, top.fine_bin) == (1000, 1), f"peak at delay {top.delay} bin {top.fine_bin}"

    clipped = [f for f, lane in enumerate(result.lanes) if lane.clipped[995:1006].any()]
    assert not clipped, f"correlation peak clipped in frames {clipped}"

    code = np.conj(np.fft.fft(model.code_frame(config.prn).re))
    lanes = []
    for f in range(model.FRAMES):
        frame = model.front_end_frame(beats[f * 512:(f + 1) * 512], config.carrier_step, 2048 * f)
        lanes.append(np.fft.ifft(np.fft.fft(frame.re + 1j * frame.im) * code) * model.FRAME_POINTS)
    turn = np.exp(-2j * np.pi * 1 * np.arange(model.FRAMES) / model.FRAMES)
    expected = abs(sum(turn[f] * lanes[f][1000] for f in range(model.FRAMES))) ** 2
    expected /= 2.0 ** config.grid_shift
    error = abs(top.power - expected) / expected
    assert error <= PEAK_POWER_FRACTION, f"peak {top.power}, expected {expected:.0f}"


def check_grid_saturation():
    # k = -1 rounds 131,070 down to 65,535 and 131,071 up to 65,536
    power = np.array([[131069, 131070, 131071, 0]]).T
    scaled = model.grid_scale(power, 20, 41)
    assert scaled[:, 0].tolist() == [65535, 65535, 65536, 0], "power scale at k = -1"
    assert model.grid_scale(np.array([1, 0]), 20, 24).tolist() == [65536, 0], "power scale at k = 16"
    assert model.grid_scale(np.array([1, 0]), 20, 10).tolist() == [131072, 0], "power scale at k = 30"

    grid, clips = model.accumulate_grid(None, scaled.T, True)
    assert grid.tolist() == [[65535, 65535, 65535, 0]], "first period cells"
    assert (clips.powers, clips.sums, clips.clipped) == ([0, 0, 1, 0], [0] * 4, True), "clip of a bin power"

    grid, clips = model.accumulate_grid(np.array([[65535, 0, 100, 0]]), np.array([[0, 65535, 65435, 0]]), False)
    assert grid.tolist() == [[65535, 65535, 65535, 0]] and not clips.clipped, "sum of exactly 65,535"
    assert clips.largest_sum == model.CELL_MAX, "largest sum"

    grid, clips = model.accumulate_grid(np.array([[65535, 0, 0, 0]]), np.array([[1, 0, 0, 0]]), False)
    assert grid.tolist() == [[65535, 0, 0, 0]], "clipped sum not held at 65,535"
    assert (clips.powers, clips.sums, clips.clipped) == ([0] * 4, [1, 0, 0, 0], True), "clip of a cell sum"


def check_candidate_list():
    rng = np.random.default_rng(7)
    grids = [rng.integers(0, 4, (2048, 4)), np.zeros((2048, 4), dtype=np.int64)]
    for name in case_names():
        config, beats = load_case(name)
        grids.append(model.run_search(config, beats).grid)
    for grid in grids:
        entries = model.rank_cells(grid)
        expected = insertion_list(grid, model.LIST_LEN)
        got = [(e.power, e.delay, e.fine_bin) for e in entries]
        assert got == expected, f"list {got[:4]} differs from insertion {expected[:4]}"


def insertion_list(grid, length):
    """Insert cells one at a time, each behind every entry of equal or higher power."""
    entries = []
    for delay in range(grid.shape[0]):
        for fine_bin in range(grid.shape[1]):
            power = int(grid[delay, fine_bin])
            place = len(entries)
            while place > 0 and entries[place - 1][0] < power:
                place -= 1
            entries.insert(place, (power, delay, fine_bin))
            del entries[length:]
    return entries


def check_case_files():
    for name in case_names():
        folder = CASES_DIR / name
        config, beats = load_case(name)
        result = model.run_search(config, beats)
        exponents = [result.code.exponent] + result.period_exponents[-1]
        expected = {
            "results.hex": (8, [result.noise_sum, result.threshold, result.candidates, result.grid_saturated]),
            "list.hex": (12, result.list_words),
            "grid.hex": (16, [int(w) for w in result.grid_words]),
            "corr.hex": (16, [int(w) for w in result.corr_words]),
            "code.hex": (16, [int(w) for w in result.code.words()]),
            "exponents.hex": (8, [e & 0x3FF for e in exponents]),
        }
        for file, (digits, values) in expected.items():
            assert read_hex(folder / file, digits) == values, f"{name}/{file} differs from the model"
        limit = result.threshold
        sent = [e for e in result.entries if e.power > limit]
        assert result.candidates == len(sent) and result.entries[:len(sent)] == sent, \
            f"{name}: candidates are not the leading entries above THRESHOLD"


def check_case_outcomes():
    table = case_table()
    assert case_names() == list(table), "cases.txt differs from the case table"
    for name, case in table.items():
        config, beats = load_case(name)
        result = model.run_search(config, beats)
        top = result.entries[0]
        assert result.corr_clipped == 0, f"{name}: {result.corr_clipped} clipped delays"
        generate.check_clips(case, result)
        if case.cn0 is None:
            assert result.candidates <= 2, f"{name}: {result.candidates} noise candidates"
            continue
        expected_bin = round(case.residual_hz / 250) % 4
        assert abs((top.delay - case.delay + 1024) % 2048 - 1024) <= 1, f"{name}: peak at {top.delay}"
        assert top.fine_bin == expected_bin, f"{name}: peak in bin {top.fine_bin}"
        assert result.candidates >= 1, f"{name}: no candidate"
        if case.periods > 1 and case.clip != "first":
            assert top.power == model.CELL_MAX, f"{name}: peak {top.power} not saturated"
            assert result.period_grids[0].max() < model.CELL_MAX, f"{name}: one period saturates"


CHECKS = [
    check_numbers,
    check_tables,
    check_memory_layout,
    check_gold_codes,
    check_forward_transform,
    check_inverse_transform,
    check_round_trip,
    check_code_spectrum,
    check_exponent_range,
    check_grid_saturation,
    check_strong_peak,
    check_candidate_list,
    check_case_files,
    check_case_outcomes,
]


def main():
    passed = failed = 0
    for check in CHECKS:
        try:
            check()
        except Exception as error:  # a check that cannot run fails too
            failed += 1
            kind = "" if isinstance(error, AssertionError) else f"{type(error).__name__}: "
            print(f"FAIL {check.__name__}: {kind}{error}")
            if not isinstance(error, AssertionError):
                traceback.print_exc()
        else:
            passed += 1
            print(f"PASS {check.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
