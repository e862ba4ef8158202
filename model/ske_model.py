import math

import numpy as np

import coef_table

# FORMATS
HYPS_PER_TILE = 5
TILES = 8
MAX_BEATS = 8192
WORD_MIN = -(1 << 15)
WORD_MAX = (1 << 15) - 1
SCORE_MAX = (1 << 32) - 1
FINE_STEP = 768

TAPS, CORR = coef_table.table()

# REGISTERS
ID_MARK = 0x534B
ID_VERSION = 2                          # release 1.3, with STATUS.STALLED


def hypotheses(hyps_per_tile=HYPS_PER_TILE):
    if not 2 <= hyps_per_tile <= 5:
        raise ValueError("HYPS_PER_TILE must lie in 2..5")
    return TILES * hyps_per_tile


def id_word(count=None):
    """ID register: the mark, N and the version."""
    if count is None:
        count = hypotheses()
    return (ID_MARK << 16) | ((count & 0xFF) << 8) | ID_VERSION


def sat16(value):
    return int(min(WORD_MAX, max(WORD_MIN, value)))


def to_signed16(word):
    word = int(word) & 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def default_settings(count):
    coarse_step = int(math.floor(2**15 / count + 0.5))
    return {
        "coarse_start": -(count // 2) * coarse_step,
        "coarse_step": coarse_step,
        "fine_step": default_fine_step(count),
        "hyp_enable": (1 << count) - 1,
    }


def default_fine_step(count):
    # 3/64 sample at every size, chosen by the skew sweep
    return FINE_STEP


# DELAY REALIZATION
def realize_delay(delay):
    """Phase code P, integer part k, phase phi and I delay m of a Q2.14 delay code."""
    delay = np.asarray(delay, dtype=np.int64)
    phase_code = np.clip(np.floor_divide(delay + 32, 64), -512, 511)
    whole = np.floor_divide(phase_code, 256)
    phase = phase_code & 255
    return phase_code, whole, phase, 1 - whole


def coef_word(taps, i_delay, enable):
    word = 0
    for index, tap in enumerate(taps):
        if not -128 <= int(tap) <= 127:
            raise ValueError("tap out of range")
        word |= (int(tap) & 0xFF) << (8 * index)
    if not 0 <= int(i_delay) <= 3:
        raise ValueError("integer delay out of range")
    word |= int(i_delay) << 32
    word |= (1 if enable else 0) << 34
    return word


def coef_word_for_delay(delay, enable=True):
    _, _, phase, i_delay = realize_delay(delay)
    return coef_word(TAPS[int(phase)], int(i_delay), enable)


# TONE ACCUMULATION
def _delayed(samples, shift):
    out = np.zeros_like(samples)
    if shift < len(samples):
        out[shift:] = samples[: len(samples) - shift]
    return out


def filter_q(q_samples, taps):
    """Filtered Q, 1 fractional bit, for each row of taps."""
    q_samples = np.asarray(q_samples, dtype=np.int64)
    q_history = np.stack([_delayed(q_samples, j) for j in range(4)])
    filtered = np.asarray(taps, dtype=np.int64) @ q_history
    return np.clip((filtered + 32) >> 6, -512, 511)


def tone_terms(i_samples, q_samples, delays):
    """Accumulators A and B of every hypothesis for one window."""
    i_samples = np.asarray(i_samples, dtype=np.int64)
    q_samples = np.asarray(q_samples, dtype=np.int64)
    if i_samples.shape != q_samples.shape or i_samples.ndim != 1:
        raise ValueError("I and Q must be one-dimensional and of equal length")
    length = len(i_samples)
    _, _, phase, i_delay = realize_delay(np.atleast_1d(delays))

    # filtered Q
    q_filtered = filter_q(q_samples, TAPS[phase])
    q_previous = np.zeros_like(q_filtered)
    q_previous[:, 1:] = q_filtered[:, :-1]

    # scaled I for every integer delay
    i_scaled = np.stack([2 * _delayed(i_samples, shift) for shift in range(4)])
    i_previous = np.zeros_like(i_scaled)
    i_previous[:, 1:] = i_scaled[:, :-1]
    i_square = i_scaled * i_scaled
    i_lag = i_scaled * i_previous

    sign = np.where(np.arange(length) % 2 == 0, 1, -1).astype(np.int64)
    square = i_square[i_delay] + q_filtered * q_filtered
    lag = i_lag[i_delay] + q_filtered * q_previous
    acc_a = square @ sign
    acc_b = lag @ sign
    if np.any(np.abs(acc_a) >= 2**39) or np.any(np.abs(acc_b) >= 2**39):
        raise OverflowError("accumulator beyond 40 bits")
    return [int(value) for value in acc_a], [int(value) for value in acc_b]


def score(acc_a, acc_b, enable=True):
    if not enable:
        return 0
    a = abs(int(acc_a)) >> 2
    b = abs(int(acc_b)) >> 2
    return math.isqrt(a * a + b * b)


def corrected_score(raw, delay):
    _, _, phase, _ = realize_delay(delay)
    return min(SCORE_MAX, (int(raw) * int(CORR[int(phase)])) >> 15)


def run_pass(i_samples, q_samples, delays, enables):
    acc_a, acc_b = tone_terms(i_samples, q_samples, delays)
    raw = [score(a, b, on) for a, b, on in zip(acc_a, acc_b, enables)]
    corrected = [corrected_score(value, delay) for value, delay in zip(raw, delays)]
    return {"delays": list(delays), "acc_a": acc_a, "acc_b": acc_b, "raw": raw, "scores": corrected}


# GRIDS AND FIT
def coarse_grid(count, coarse_start, coarse_step):
    return [sat16(coarse_start + g * coarse_step) for g in range(count)]


def fine_grid(count, center, fine_step):
    return [sat16(center + (g - count // 2) * fine_step) for g in range(count)]


def winner(scores):
    best = 0
    for index, value in enumerate(scores):
        if value > scores[best]:
            best = index
    return best


def fit(scores, delays, enables, fine_step):
    count = len(scores)
    best = winner(scores)
    offset = 0
    flag = best == 0 or best == count - 1 or not enables[best - 1] or not enables[best + 1]
    if not flag:
        minus, centre, plus = scores[best - 1], scores[best], scores[best + 1]
        den = 2 * (2 * centre - minus - plus)
        if den == 0:
            flag = True
        else:
            num = (plus - minus) * 256
            offset = abs(num) // abs(den)
            if (num < 0) != (den < 0):
                offset = -offset
    skew = sat16(delays[best] + ((offset * fine_step) >> 8))
    return {"winner": best, "offset8": offset, "flag": bool(flag), "skew": skew}


# SEARCH
def search(i_samples, q_samples, count=None, coarse_start=None, coarse_step=None,
           fine_step=None, hyp_enable=None):
    """Coarse pass, fine pass and fit over two replays of the same window."""
    if count is None:
        count = hypotheses()
    defaults = default_settings(count)
    coarse_start = defaults["coarse_start"] if coarse_start is None else to_signed16(coarse_start)
    coarse_step = defaults["coarse_step"] if coarse_step is None else to_signed16(coarse_step)
    fine_step = defaults["fine_step"] if fine_step is None else to_signed16(fine_step)
    hyp_enable = defaults["hyp_enable"] if hyp_enable is None else int(hyp_enable)
    if len(i_samples) > 2 * MAX_BEATS or len(i_samples) % 2 or len(i_samples) == 0:
        raise ValueError("a window holds 1 to 8192 beats of two samples")
    enables = [bool((hyp_enable >> g) & 1) for g in range(count)]

    coarse = run_pass(i_samples, q_samples, coarse_grid(count, coarse_start, coarse_step), enables)
    coarse_winner = winner(coarse["scores"])
    centre = coarse["delays"][coarse_winner]

    fine = run_pass(i_samples, q_samples, fine_grid(count, centre, fine_step), enables)
    result = fit(fine["scores"], fine["delays"], enables, fine_step)
    return {
        "count": count,
        "settings": {"coarse_start": coarse_start, "coarse_step": coarse_step,
                     "fine_step": fine_step, "hyp_enable": hyp_enable},
        "coarse": coarse,
        "coarse_winner": coarse_winner,
        "coarse_delay": centre,
        "fine": fine,
        **result,
    }


def split_beats(i_words, q_words):
    """Samples of a window from 16-bit lane words, bits 7:0 the earlier."""
    def lane(words):
        words = np.asarray(words, dtype=np.int64)
        pairs = np.stack([words & 0xFF, (words >> 8) & 0xFF], axis=1).reshape(-1)
        return np.where(pairs >= 128, pairs - 256, pairs)
    return lane(i_words), lane(q_words)


def join_beats(samples):
    samples = np.asarray(samples, dtype=np.int64) & 0xFF
    return samples[0::2] | (samples[1::2] << 8)
