import math
from dataclasses import dataclass, field

import numpy as np

# SIZES
FRAME_POINTS = 2048
FRAMES = 4
BEATS_PER_FRAME = FRAME_POINTS // 4
BEATS_PER_PERIOD = FRAMES * BEATS_PER_FRAME
STAGES = 11
BUTTERFLIES = FRAME_POINTS // 2
CODE_CHIPS = 1023
BINS = 4
LIST_LEN = 8
EXP_W = 10
EXP_MIN = -(1 << (EXP_W - 1))
EXP_MAX = (1 << (EXP_W - 1)) - 1
POINT_LIMIT = 23170
CELL_MAX = 65535
CORR_MIN = -128
CORR_MAX = 127
ALIGN_LIMIT = 9


# NUMBERS

def bitlen(m):
    return int(m).bit_length()


def rshift_round(v, n):
    if n == 0:
        return v
    if isinstance(v, np.ndarray):
        return (v + (1 << (n - 1)) - (v < 0)) >> n
    return (v + (1 << (n - 1)) - (1 if v < 0 else 0)) >> n


def shift(v, n):
    if n >= 0:
        return rshift_round(v, n)
    return v << -n


def sat(v, lo, hi):
    if isinstance(v, np.ndarray):
        return np.clip(v, lo, hi)
    return min(max(v, lo), hi)


def cmul(xr, xi, wr, wi):
    re = rshift_round(xr * wr - xi * wi, 15)
    im = rshift_round(xr * wi + xi * wr, 15)
    return re, im


def round_half_away(x):
    return int(math.copysign(math.floor(abs(x) + 0.5), x))


def check_exponent(e):
    assert EXP_MIN <= e <= EXP_MAX, f"exponent {e} outside {EXP_W}-bit range"
    return e


def bitrev11(p):
    p = np.asarray(p, dtype=np.int64)
    r = np.zeros_like(p)
    for bit in range(STAGES):
        r |= ((p >> bit) & 1) << (STAGES - 1 - bit)
    return r


# BLOCKS

@dataclass
class Block:
    """Mantissas re + j*im standing for (re + j*im) * 2**exponent."""
    re: np.ndarray
    im: np.ndarray
    exponent: int = 0

    @property
    def magnitude(self):
        return int(max(np.abs(self.re).max(), np.abs(self.im).max()))

    def values(self):
        return (self.re + 1j * self.im) * 2.0 ** self.exponent


def stage_shift(magnitude):
    if magnitude == 0:
        return 0
    return bitlen(magnitude) - 13


def check_points(re, im):
    assert np.abs(re).max() <= POINT_LIMIT and np.abs(im).max() <= POINT_LIMIT, \
        "point above the stage output bound"


# MEMORY LAYOUT

def frame_bank(n):
    n = np.asarray(n, dtype=np.int64)
    parity = np.zeros_like(n)
    for bit in range(STAGES):
        parity ^= (n >> bit) & 1
    return parity


def frame_address(n):
    return np.asarray(n, dtype=np.int64) >> 1


def corr_bank(tau):
    return np.asarray(tau, dtype=np.int64) >> 10


def corr_address(tau):
    return np.asarray(tau, dtype=np.int64) & 0x3FF


def grid_bank(tau):
    return np.asarray(tau, dtype=np.int64) & 1


def grid_address(tau):
    return np.asarray(tau, dtype=np.int64) >> 1


# SAMPLE FRONT END

SIN_TABLE = np.array([round_half_away(31 * math.sin(2 * math.pi * i / 64)) for i in range(64)],
                     dtype=np.int64)
COS_TABLE = np.roll(SIN_TABLE, -16)


def unpack_beats(beats):
    """Split beats into samples, oldest first, as signed 4-bit I and Q."""
    beats = np.asarray(beats, dtype=np.int64)
    nibbles = (beats[:, None] >> (4 * np.arange(8, dtype=np.int64))) & 0xF
    nibbles = np.where(nibbles >= 8, nibbles - 16, nibbles)
    i = nibbles[:, 0::2].reshape(-1)
    q = nibbles[:, 1::2].reshape(-1)
    return i, q


def pack_beats(i, q):
    i = np.asarray(i, dtype=np.int64).reshape(-1, 4) & 0xF
    q = np.asarray(q, dtype=np.int64).reshape(-1, 4) & 0xF
    bytes_ = i | (q << 4)
    return (bytes_ << (8 * np.arange(4, dtype=np.int64))).sum(axis=1)


def nco_index(first_sample, count, carrier_step):
    q = first_sample + np.arange(count, dtype=np.int64)
    theta = (q * (carrier_step & 0xFFFFFFFF)) & 0xFFFFFFFF
    return theta >> 26


def wipe_off(i, q, index):
    cos = COS_TABLE[index]
    sin = SIN_TABLE[index]
    return i * cos + q * sin, q * cos - i * sin


def front_end_frame(frame_beats, carrier_step, first_sample):
    """Load one frame of 512 beats. first_sample counts the samples since the search start."""
    assert len(frame_beats) == BEATS_PER_FRAME
    i, q = unpack_beats(frame_beats)
    re, im = wipe_off(i, q, nco_index(first_sample, FRAME_POINTS, carrier_step))
    return Block(re, im, 0)


# GOLD CODE

G2_TAPS = {
    1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9), 5: (1, 9), 6: (2, 10), 7: (1, 8), 8: (2, 9),
    9: (3, 10), 10: (2, 3), 11: (3, 4), 12: (5, 6), 13: (6, 7), 14: (7, 8), 15: (8, 9),
    16: (9, 10), 17: (1, 4), 18: (2, 5), 19: (3, 6), 20: (4, 7), 21: (5, 8), 22: (6, 9),
    23: (1, 3), 24: (4, 6), 25: (5, 7), 26: (6, 8), 27: (7, 9), 28: (8, 10), 29: (1, 6),
    30: (2, 7), 31: (3, 8), 32: (4, 9),
}


def gold_code(prn):
    first, second = G2_TAPS[prn]
    g1 = [1] * 10
    g2 = [1] * 10
    chips = []
    for _ in range(CODE_CHIPS):
        chips.append(g1[9] ^ g2[first - 1] ^ g2[second - 1])
        g1 = [g1[2] ^ g1[9]] + g1[:9]
        g2 = [g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]] + g2[:9]
    return np.array(chips, dtype=np.int64)


def chip_numbers():
    return (np.arange(FRAME_POINTS, dtype=np.int64) * CODE_CHIPS) >> 11


def code_frame(prn):
    chips = gold_code(prn)[chip_numbers()]
    return Block(1 - 2 * chips, np.zeros(FRAME_POINTS, dtype=np.int64), 0)


# TWIDDLES

TWIDDLE_QUARTER = np.array([round_half_away(32767 * math.cos(math.pi * k / 1024)) for k in range(513)],
                           dtype=np.int64)


def twiddle(k):
    """Return C[k] and S[k], cos and sin of 2*pi*k/2048, from the quarter-wave ROM."""
    k = np.asarray(k, dtype=np.int64)
    low = k <= 512
    cos = np.where(low, TWIDDLE_QUARTER[np.clip(k, 0, 512)], -TWIDDLE_QUARTER[np.clip(1024 - k, 0, 512)])
    sin = np.where(low, TWIDDLE_QUARTER[np.clip(512 - k, 0, 512)], TWIDDLE_QUARTER[np.clip(k - 512, 0, 512)])
    return cos, sin


# BUTTERFLY PAIRS

def butterfly_pairs(h):
    """Return the lower point i of each butterfly j for span h."""
    j = np.arange(BUTTERFLIES, dtype=np.int64)
    position = h.bit_length() - 1
    return ((j >> position) << (position + 1)) | (j & (h - 1))


def forward_twiddle_index(t):
    h = 1024 >> t
    return (np.arange(BUTTERFLIES, dtype=np.int64) & (h - 1)) << t


def inverse_twiddle_index(t):
    h = 1 << t
    return (np.arange(BUTTERFLIES, dtype=np.int64) & (h - 1)) << (10 - t)


# FORWARD TRANSFORM

def forward_stage(block, t):
    s = stage_shift(block.magnitude)
    h = 1024 >> t
    i = butterfly_pairs(h)
    cos, sin = twiddle(forward_twiddle_index(t))

    ar, ai = shift(block.re[i], s), shift(block.im[i], s)
    br, bi = shift(block.re[i + h], s), shift(block.im[i + h], s)
    re = np.empty_like(block.re)
    im = np.empty_like(block.im)
    re[i], im[i] = ar + br, ai + bi
    re[i + h], im[i + h] = cmul(ar - br, ai - bi, cos, -sin)

    check_points(re, im)
    return Block(re, im, check_exponent(block.exponent + s))


def forward_transform(block):
    """Run the eleven DIF stages. The result is in bit-reversed order."""
    for t in range(STAGES):
        block = forward_stage(block, t)
    return block


# INVERSE TRANSFORM

def inverse_butterflies(block, t):
    s = stage_shift(block.magnitude)
    h = 1 << t
    i = butterfly_pairs(h)
    cos, sin = twiddle(inverse_twiddle_index(t))

    ar, ai = shift(block.re[i], s), shift(block.im[i], s)
    br, bi = shift(block.re[i + h], s), shift(block.im[i + h], s)
    ur, ui = cmul(br, bi, cos, sin)
    re = np.empty_like(block.re)
    im = np.empty_like(block.im)
    re[i], im[i] = ar + ur, ai + ui
    re[i + h], im[i + h] = ar - ur, ai - ui
    return re, im, s


def inverse_stage(block, t):
    re, im, s = inverse_butterflies(block, t)
    check_points(re, im)
    return Block(re, im, check_exponent(block.exponent + s))


def inverse_transform(block, stages=STAGES):
    """Unnormalized DIT stages from bit-reversed input, full precision on every stage."""
    for t in range(stages):
        block = inverse_stage(block, t)
    return block


# CODE SPECTRUM

@dataclass
class CodeSpectrum:
    prn: int
    re: np.ndarray      # stored points, conjugated
    im: np.ndarray
    exponent: int

    def words(self):
        low = pack_point(self.re[0::2], self.im[0::2]).astype(np.uint64)
        high = pack_point(self.re[1::2], self.im[1::2]).astype(np.uint64)
        return low | (high << np.uint64(32))


def pack_point(re, im):
    return (np.asarray(re, dtype=np.int64) & 0xFFFF) | ((np.asarray(im, dtype=np.int64) & 0xFFFF) << 16)


def unpack_point(word):
    word = np.asarray(word, dtype=np.int64)
    re = word & 0xFFFF
    im = (word >> 16) & 0xFFFF
    return np.where(re >= 0x8000, re - 0x10000, re), np.where(im >= 0x8000, im - 0x10000, im)


def build_code_spectrum(prn):
    spectrum = forward_transform(code_frame(prn))
    return CodeSpectrum(prn, spectrum.re.copy(), -spectrum.im, spectrum.exponent)


# MULTIPLY PASS

def multiply_pass(block, code):
    s = stage_shift(block.magnitude)
    re, im = cmul(shift(block.re, s), shift(block.im, s), code.re, code.im)
    check_points(re, im)
    return Block(re, im, check_exponent(block.exponent + s + code.exponent + 15))


# CORRELATION OUTPUT

@dataclass
class Correlation:
    re: np.ndarray          # 8-bit I of each delay
    im: np.ndarray          # 8-bit Q of each delay
    exponent: int
    clipped: np.ndarray     # delays whose I or Q saturated


def correlation_window(magnitude, s):
    scaled = shift(magnitude, s)
    bound = 2 * scaled + (scaled >> 1)
    return max(0, bitlen(bound) - 7)


def correlation_stage(block):
    """Last inverse stage (h = 1024), written as 8-bit I and Q through the window."""
    re, im, s = inverse_butterflies(block, STAGES - 1)
    w = correlation_window(block.magnitude, s)
    re, im = rshift_round(re, w), rshift_round(im, w)
    clipped = (re < CORR_MIN) | (re > CORR_MAX) | (im < CORR_MIN) | (im > CORR_MAX)
    return Correlation(sat(re, CORR_MIN, CORR_MAX), sat(im, CORR_MIN, CORR_MAX),
                       check_exponent(block.exponent + s + w), clipped)


def correlate_frame(frame, code):
    spectrum = forward_transform(frame)
    product = multiply_pass(spectrum, code)
    block = inverse_transform(product, STAGES - 1)
    return correlation_stage(block)


def corr_words(lanes):
    """Pack four frames' correlations into one 64-bit word per delay."""
    words = np.zeros(FRAME_POINTS, dtype=np.uint64)
    for f, lane in enumerate(lanes):
        value = ((lane.re & 0xFF) | ((lane.im & 0xFF) << 8)).astype(np.uint64)
        words |= value << np.uint64(16 * f)
    return words


# DOPPLER BINS

def align_frames(lanes):
    top = max(lane.exponent for lane in lanes)
    re = []
    im = []
    for lane in lanes:
        n = min(top - lane.exponent, ALIGN_LIMIT)
        re.append(rshift_round(lane.re, n))
        im.append(rshift_round(lane.im, n))
    return np.array(re), np.array(im), top


def doppler_dft(yr, yi):
    """Four bins across frames: 0 Hz, +250 Hz, +-500 Hz, -250 Hz."""
    bins_re = np.array([
        yr[0] + yr[1] + yr[2] + yr[3],
        yr[0] + yi[1] - yr[2] - yi[3],
        yr[0] - yr[1] + yr[2] - yr[3],
        yr[0] - yi[1] - yr[2] + yi[3],
    ])
    bins_im = np.array([
        yi[0] + yi[1] + yi[2] + yi[3],
        yi[0] - yr[1] - yi[2] + yr[3],
        yi[0] - yi[1] + yi[2] - yi[3],
        yi[0] + yr[1] - yi[2] - yr[3],
    ])
    return bins_re, bins_im


def bin_powers(bins_re, bins_im):
    return bins_re * bins_re + bins_im * bins_im


def grid_scale(power, top, grid_shift):
    """Bring the powers to the grid's scale, before the clip at CELL_MAX."""
    k = 2 * top - grid_shift
    if k >= 0:
        return power << min(k, 17)
    n = -k
    if n > 40:
        return np.zeros_like(power)
    return (power + (1 << (n - 1))) >> n


def doppler_pass(lanes, grid_shift):
    """Return the scaled powers of the period as an array [delay, bin], before the clip."""
    yr, yi, top = align_frames(lanes)
    power = bin_powers(*doppler_dft(yr, yi))
    return grid_scale(power, top, grid_shift).T.copy()


# NONCOHERENT GRID

@dataclass
class PeriodClips:
    powers: list        # scaled bin powers above CELL_MAX, for each bin
    sums: list          # cell sums above CELL_MAX, for each bin
    largest_power: int  # largest scaled bin power, before the clip
    largest_sum: int    # largest cell sum, before the clip

    @property
    def clipped(self):
        return sum(self.powers) + sum(self.sums) > 0


def accumulate_grid(grid, scaled, first):
    """Return the new cells and the clips of the period. Both clip points count."""
    powers = np.minimum(scaled, CELL_MAX)
    sums = powers if first else grid + powers
    clips = PeriodClips((scaled > CELL_MAX).sum(axis=0).tolist(), (sums > CELL_MAX).sum(axis=0).tolist(),
                        int(scaled.max()), int(sums.max()))
    return np.minimum(sums, CELL_MAX), clips


def grid_words(grid):
    words = np.zeros(FRAME_POINTS, dtype=np.uint64)
    for m in range(BINS):
        words |= grid[:, m].astype(np.uint64) << np.uint64(16 * m)
    return words


# CANDIDATE LIST

@dataclass
class Entry:
    power: int
    delay: int
    fine_bin: int


def rank_cells(grid, list_len=LIST_LEN):
    """Stable sort of the cells, taken in order of delay then bin, by descending power."""
    power = grid.reshape(-1)
    order = np.argsort(-power, kind="stable")[:list_len]
    return [Entry(int(power[c]), int(c // BINS), int(c % BINS)) for c in order]


def noise_sum(grid):
    return int(grid.sum())


def threshold(total, factor):
    return (total * factor) >> 17


def count_candidates(entries, limit):
    count = 0
    for entry in entries:
        if entry.power <= limit:
            break
        count += 1
    return count


def candidate_word(prn, doppler_bin, fine_bin, delay, power, rank):
    return ((prn & 0x3F) << 42) | ((doppler_bin & 0xFF) << 34) | ((fine_bin & 0x3) << 32) \
        | ((delay & 0x7FF) << 21) | ((power & 0xFFFF) << 5) | (rank & 0x1F)


# SEARCH

@dataclass
class Config:
    prn: int
    carrier_step: int
    doppler_bin: int
    periods: int
    grid_shift: int
    threshold_factor: int

    def words(self):
        return [self.prn & 0x3F, self.carrier_step & 0xFFFFFFFF, self.doppler_bin & 0xFF,
                self.periods & 0x1F, self.grid_shift & 0x3F, self.threshold_factor & 0xFF]


@dataclass
class SearchResult:
    code: CodeSpectrum
    lanes: list                 # Correlation of each frame of the last period
    period_exponents: list      # e_corr[0..3] of every period
    grid: np.ndarray            # final cells [delay, bin]
    entries: list
    noise_sum: int
    threshold: int
    candidates: int
    list_words: list
    corr_clipped: int = 0       # delays clipped over the whole search
    period_grids: list = field(default_factory=list)
    period_clips: list = field(default_factory=list)

    @property
    def grid_saturated(self):
        """STATUS.GRID_SATURATED after the search: a clip in any period."""
        return int(any(clips.clipped for clips in self.period_clips))

    @property
    def corr_words(self):
        return corr_words(self.lanes)

    @property
    def grid_words(self):
        return grid_words(self.grid)


def run_search(config, beats, list_len=LIST_LEN, code=None):
    """Run a whole search. A stored code spectrum is reused when its PRN matches."""
    assert 1 <= config.prn <= 32 and 1 <= config.periods <= 16
    beats = np.asarray(beats, dtype=np.int64)
    assert len(beats) >= config.periods * BEATS_PER_PERIOD
    grid_shift = config.grid_shift & 0x3F

    if code is None or code.prn != config.prn:
        code = build_code_spectrum(config.prn)

    grid = None
    lanes = []
    period_exponents = []
    period_grids = []
    period_clips = []
    clipped = 0
    for p in range(config.periods):
        lanes = []
        for f in range(FRAMES):
            first_beat = p * BEATS_PER_PERIOD + f * BEATS_PER_FRAME
            frame = front_end_frame(beats[first_beat:first_beat + BEATS_PER_FRAME],
                                    config.carrier_step, 4 * first_beat)
            lane = correlate_frame(frame, code)
            clipped += int(lane.clipped.sum())
            lanes.append(lane)
        period_exponents.append([lane.exponent for lane in lanes])
        grid, clips = accumulate_grid(grid, doppler_pass(lanes, grid_shift), p == 0)
        period_grids.append(grid)
        period_clips.append(clips)

    entries = rank_cells(grid, list_len)
    total = noise_sum(grid)
    limit = threshold(total, config.threshold_factor & 0xFF)
    words = [candidate_word(config.prn, config.doppler_bin, e.fine_bin, e.delay, e.power, r)
             for r, e in enumerate(entries)]
    return SearchResult(code, lanes, period_exponents, grid, entries, total, limit,
                        count_candidates(entries, limit), words, clipped, period_grids, period_clips)
