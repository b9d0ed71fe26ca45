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
    fade: float = 1.0                 # signal and noise scale after the first period
    clip: str = None                  # what the case must do at the grid's clip points
    clip_bin: int = None              # the only bin that clips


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
    # The peak bin power clips in the first period. The second period is faded
    # by 26 dB, so every power of it rounds to zero and the clipped cell stays
    # at 65,535 with no new clip.
    Case("prn05_fading", 5, 2, 1234, -3, 250.0, 59.0, 44, 160, 5007, fade=0.05, clip="first", clip_bin=1),
    # Each period puts about 40,000 in the peak cell, so only the sum of the
    # last period clips.
    Case("prn22_summed", 22, 2, 700, 1, -250.0, 56.0, 44, 160, 22003, clip="last", clip_bin=3),
    # C/N0 is tuned to a ten-thousandth of a dB so that the peak power of one
    # period is 131,069, which k = -1 rounds to exactly 65,535.
    Case("prn09_limit", 9, 1, 64, 2, -40.0, 60.4943, 45, 160, 9210, clip="limit"),
    # Tuned the same way, so that two periods add up to exactly 65,535 in the
    # peak cell.
    Case("prn30_limit", 30, 2, 1800, -1, 90.0, 59.0402, 45, 160, 31085, clip="limit"),
    # With the two above, every bin has a case in which its power alone clips,
    # and one in which its cell sum alone clips.
    Case("prn24_power0", 24, 1, 900, 0, 0.0, 59.0, 44, 160, 24007, clip="first", clip_bin=0),
    Case("prn25_power2", 25, 1, 1600, -2, 500.0, 59.0, 43, 160, 25007, clip="first", clip_bin=2),
    Case("prn26_power3", 26, 1, 333, 3, -250.0, 59.0, 44, 160, 26007, clip="first", clip_bin=3),
    Case("prn31_sum0", 31, 2, 100, -1, 0.0, 56.0, 44, 160, 31007, clip="last", clip_bin=0),
    Case("prn32_sum1", 32, 2, 1111, 2, 250.0, 56.0, 44, 160, 32007, clip="last", clip_bin=1),
    Case("prn04_sum2", 4, 2, 1950, 1, 500.0, 56.0, 43, 160, 4007, clip="last", clip_bin=2),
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

    gain = np.where(sample < 4 * model.BEATS_PER_PERIOD, 1.0, case.fade)
    i = np.clip(np.round(gain * (signal.real + noise[0])), -8, 7).astype(np.int64)
    q = np.clip(np.round(gain * (signal.imag + noise[1])), -8, 7).astype(np.int64)
    return model.pack_beats(i, q)


# CLIP CHECKS
# A case that no longer clips where its name says fails here, at generation.
def check_clips(case, result):
    clips = result.period_clips
    if case.clip == "first":
        assert sum(clips[0].powers) > 0, f"{case.name}: no bin power clips in the first period"
        later = [p for p, c in enumerate(clips) if p > 0 and c.clipped]
        assert not later, f"{case.name}: periods {later} clip as well"
    elif case.clip == "last":
        powers = [p for p, c in enumerate(clips) if sum(c.powers)]
        assert not powers, f"{case.name}: bin powers clip in periods {powers}"
        early = [p for p, c in enumerate(clips[:-1]) if sum(c.sums)]
        assert not early, f"{case.name}: cell sums clip in periods {early}"
        assert sum(clips[-1].sums) > 0, f"{case.name}: no cell sum clips in the last period"
    elif case.clip == "limit":
        largest = max(max(c.largest_power, c.largest_sum) for c in clips)
        assert largest == model.CELL_MAX, f"{case.name}: largest value {largest} at a clip point"
        assert result.grid.max() == model.CELL_MAX, f"{case.name}: largest cell {result.grid.max()}"
    else:
        assert case.clip is None, f"{case.name}: unknown clip '{case.clip}'"

    if case.clip_bin is not None:
        others = [m for m in range(model.BINS) if m != case.clip_bin
                  and any(c.powers[m] or c.sums[m] for c in clips)]
        assert not others, f"{case.name}: bins {others} clip as well"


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
    check_clips(case, result)

    folder = CASES_DIR / case.name
    folder.mkdir(exist_ok=True)
    write_hex(folder / "config.hex", config.words(), 8)
    write_hex(folder / "samples.hex", beats, 8)
    write_hex(folder / "results.hex",
              [result.noise_sum, result.threshold, result.candidates, result.grid_saturated], 8)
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
    clips = [f"{p}:{c.powers}/{c.sums}" for p, c in enumerate(result.period_clips) if c.clipped]
    largest = max(max(c.largest_power, c.largest_sum) for c in result.period_clips)
    return (f"{case.name}: candidates {result.candidates}, top delay {top.delay} bin {top.fine_bin} "
            f"power {top.power}, NOISE_SUM {result.noise_sum}, THRESHOLD {result.threshold}, "
            f"e_code {result.code.exponent}, e_corr {result.period_exponents[-1]}, "
            f"saturated list entries {saturated}, clipped delays {result.corr_clipped}, "
            f"GRID_SATURATED {result.grid_saturated}, clips per bin as period:powers/sums {clips or 'none'}, "
            f"largest value at a clip point {largest}")


def main():
    for case in CASES:
        print(describe(case, write_case(case)))
    (CASES_DIR / "cases.txt").write_text("".join(f"{case.name}\n" for case in CASES))


if __name__ == "__main__":
    main()
