# Writes the acquisition test cases into tests/cases/.
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

CASES_DIR = Path(__file__).resolve().parent
sys.path.insert(0, str(CASES_DIR.parent.parent / "model"))

import acq_model as model  # noqa: E402

SAMPLE_RATE = 2048000
NOISE_SIGMA = 3.0


@dataclass
class Case:
    name: str
    prn: int
    periods: int
    delay: int
    coarse_khz: int
    residual_hz: float
    cn0: float                  # dB-Hz, None for noise only
    grid_shift: int
    threshold_factor: int
    seed: int
    centre_offset_hz: float = 0.0     # NCO tuned off the 1 kHz grid


# CASE TABLE
# With noise of 3 LSB rms the frame exponents E come out at 19 to 21, and a bin
# power P reaches the grid as P * 2^(2E - GRID_SHIFT). GRID_SHIFT is set so that
# the largest cell of one period lands at 45 to 75 percent of 65535, which
# leaves the mean noise cell at 150 counts or more, well clear of the
# rounding. One period's noise cell is exponential, and the largest of
# 8,192 lies near 9 times the mean, so a factor of 160 (10 times the mean)
# leaves few or no noise candidates.
CASES = [
    Case("prn07_strong", 7, 1, 1000, 3, 230.0, 50.0, 42, 160, 7001),
    # Runs right after prn07_strong so that the stored PRN 7 spectrum is reused.
    Case("prn07_again", 7, 1, 512, 3, -90.0, 50.0, 42, 160, 7005),
    # The weak peak is only about 26 times the mean, so GRID_SHIFT is 3 lower.
    # One noise cell (delay 1189, bin 1) also passes the threshold here.
    Case("prn19_weak", 19, 1, 37, -2, -180.0, 40.0, 39, 160, 19002),
    # Steps on the 1 kHz grid are multiples of 2^21, so these two tune the NCO
    # off the grid to exercise its low bits.
    Case("prn03_absent", 3, 1, 0, 1, 0.0, None, 39, 160, 3003, 312.7),
    Case("prn28_mid", 28, 1, 2047, 0, 480.0, 44.0, 40, 160, 28004, -61.3),
    # One period puts about 28,000 in the peak cell and a quarter of that in
    # its two neighbours, so the peak saturates in the third period and the
    # neighbours in the tenth, while no single period does. Sixteen summed
    # periods spread far less than one, so 4 times the mean is enough.
    Case("prn11_sixteen", 11, 16, 1500, -1, -240.0, 48.0, 42, 64, 11006),
    # A strong peak with no residual Doppler and its carrier near the I axis.
    # re(Y0) at the peak is above 256, so its power is above 2^16 and reaches
    # the grid unsaturated only because GRID_SHIFT 45 (k = -1) halves it.
    Case("prn13_bright", 13, 1, 300, 2, 0.0, 59.0, 45, 160, 13002),
]


# SYNTHETIC SAMPLES

def carrier_step(case):
    centre = case.coarse_khz * 1000 + case.centre_offset_hz
    return round(centre * 2 ** 32 / SAMPLE_RATE) & 0xFFFFFFFF


def make_beats(case):
    rng = np.random.default_rng(case.seed)
    sample = np.arange(case.periods * model.BEATS_PER_PERIOD * 4)
    phase = rng.uniform(0.0, 2 * np.pi)
    noise = rng.normal(0.0, NOISE_SIGMA, (2, sample.size))

    signal = np.zeros(sample.size, dtype=complex)
    if case.cn0 is not None:
        snr = 10 ** ((case.cn0 - 10 * np.log10(SAMPLE_RATE)) / 10)
        amplitude = np.sqrt(2 * NOISE_SIGMA ** 2 * snr)
        chips = model.code_frame(case.prn).re
        frequency = case.coarse_khz * 1000 + case.centre_offset_hz + case.residual_hz
        carrier = np.exp(1j * (2 * np.pi * frequency * sample / SAMPLE_RATE + phase))
        signal = amplitude * chips[(sample - case.delay) % model.FRAME_POINTS] * carrier

    i = np.clip(np.round(signal.real + noise[0]), -8, 7).astype(np.int64)
    q = np.clip(np.round(signal.imag + noise[1]), -8, 7).astype(np.int64)
    return model.pack_beats(i, q)


# CASE FILES

def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    path.write_text("".join(f"{int(v) & mask:0{digits}x}\n" for v in values))


def exponent_word(e):
    return e & ((1 << model.EXP_W) - 1)


def write_case(case):
    config = model.Config(case.prn, carrier_step(case), case.coarse_khz & 0xFF,
                          case.periods, case.grid_shift, case.threshold_factor)
    beats = make_beats(case)
    result = model.run_search(config, beats)

    folder = CASES_DIR / case.name
    folder.mkdir(exist_ok=True)
    write_hex(folder / "config.hex", config.words(), 8)
    write_hex(folder / "samples.hex", beats, 8)
    write_hex(folder / "results.hex", [result.noise_sum, result.threshold, result.candidates], 8)
    write_hex(folder / "list.hex", result.list_words, 12)
    write_hex(folder / "grid.hex", result.grid_words, 16)
    write_hex(folder / "corr.hex", result.corr_words, 16)
    write_hex(folder / "code.hex", result.code.words(), 16)
    exponents = [result.code.exponent] + result.period_exponents[-1]
    write_hex(folder / "exponents.hex", [exponent_word(e) for e in exponents], 8)
    return result


def describe(case, result):
    top = result.entries[0]
    saturated = sum(1 for e in result.entries if e.power == model.CELL_MAX)
    return (f"{case.name}: candidates {result.candidates}, top delay {top.delay} bin {top.fine_bin} "
            f"power {top.power}, NOISE_SUM {result.noise_sum}, THRESHOLD {result.threshold}, "
            f"e_code {result.code.exponent}, e_corr {result.period_exponents[-1]}, "
            f"saturated list entries {saturated}, clipped delays {result.corr_clipped}")


def main():
    for case in CASES:
        print(describe(case, write_case(case)))
    (CASES_DIR / "cases.txt").write_text("".join(f"{case.name}\n" for case in CASES))


if __name__ == "__main__":
    main()
