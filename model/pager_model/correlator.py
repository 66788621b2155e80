import math
from dataclasses import dataclass, field

from .numeric import rotate, saturate, unsigned, wrap

TIMING_OFFSETS = range(-4, 5)
BINS = 16
UW_START = 32
UW_SYMBOLS = 64


def uw_symbols(uw_words):
    """(uI, uQ) bits of the 64 unique-word symbols from the eight UW registers."""
    symbols = []
    for word in uw_words:
        for position in range(8):
            shift = 14 - 2 * position
            symbols.append(((word >> (shift + 1)) & 1, (word >> shift) & 1))
    return symbols


def bin_step(b, step):
    return ((b - 8) * step) & 0xFFFF


def lane_sum(bank, t, b, symbols, step):
    """Accumulated (accI, accQ) of one hypothesis, 18-bit signed."""
    theta = 0
    increment = bin_step(b, step)
    acc_i = 0
    acc_q = 0
    for k in range(UW_SYMBOLS):
        x_i, x_q = bank[UW_START + 4 * k + t]
        r_i, r_q = rotate(x_i, x_q, theta >> 8)
        a_i = 1 - 2 * symbols[k][0]
        a_q = 1 - 2 * symbols[k][1]
        acc_i = wrap(acc_i + a_i * r_i + a_q * r_q, 18)
        acc_q = wrap(acc_q + a_i * r_q - a_q * r_i, 18)
        theta = (theta + increment) & 0xFFFF
    return acc_i, acc_q


def magnitude(acc_i, acc_q):
    large = max(abs(acc_i), abs(acc_q))
    small = min(abs(acc_i), abs(acc_q))
    return min(large + (small >> 1), (1 << 17) - 1)


def pass_order(lanes=8):
    """Passes as (t, [bins of lanes 0..LANES-1]), None for an idle lane."""
    groups = math.ceil(BINS / lanes)
    order = []
    for t in TIMING_OFFSETS:
        for g in range(groups):
            bins = [g * lanes + l for l in range(lanes)]
            order.append((t, [b if b < BINS else None for b in bins]))
    return order


@dataclass
class SearchResult:
    t: int
    b: int
    magnitude: int
    up: int
    down: int
    left: int
    right: int
    dmu: int
    dq: int
    detected: bool
    freq: int             # new carrier freq word, 24 bit
    mu: int               # new mu, signed 8 bit
    slip: int             # +1 drop, -1 repeat, 0 none
    magnitudes: dict = field(default_factory=dict, repr=False)
    sums: dict = field(default_factory=dict, repr=False)


def correlate(bank, uw_words, step, lanes=8):
    """Lane sums and magnitudes of all 144 hypotheses, in pass order."""
    symbols = uw_symbols(uw_words)
    sums = {}
    magnitudes = {}
    for t, bins in pass_order(lanes):
        for b in bins:
            if b is None:
                continue
            sums[(t, b)] = lane_sum(bank, t, b, symbols, step)
            magnitudes[(t, b)] = magnitude(*sums[(t, b)])
    return sums, magnitudes


def refine(magnitudes, step, threshold, old_freq, old_mu, lanes=8, sums=None):
    best_t = -4
    best_b = 0
    best = -1
    for t, bins in pass_order(lanes):
        for b in bins:
            if b is not None and magnitudes[(t, b)] > best:
                best = magnitudes[(t, b)]
                best_t = t
                best_b = b

    # NEIGHBOURS AND STEPS
    up = magnitudes.get((best_t - 1, best_b), 0)
    down = magnitudes.get((best_t + 1, best_b), 0)
    left = magnitudes.get((best_t, best_b - 1), 0)
    right = magnitudes.get((best_t, best_b + 1), 0)
    quarter = best >> 2
    dmu = 64 if down - up > quarter else -64 if up - down > quarter else 0
    dq = 1 if right - left > quarter else -1 if left - right > quarter else 0
    detected = (best >> 1) >= threshold

    # NEW STATE
    offset = (best_b - 8) * step + dq * (step >> 2)
    freq = unsigned(old_freq + (offset << 4), 24)
    mu = saturate(old_mu + dmu, 8)
    slip = (1 if best_t > 0 else -1 if best_t < 0 else 0) if detected else 0
    return SearchResult(best_t, best_b, best, up, down, left, right, dmu, dq, detected, freq, mu, slip,
                        magnitudes, sums or {})


def search(bank, uw_words, step, threshold, old_freq=0, old_mu=0, lanes=8):
    sums, magnitudes = correlate(bank, uw_words, step, lanes)
    return refine(magnitudes, step, threshold, old_freq, old_mu, lanes, sums)


# STATE WORDS
def carrier_data(freq, slot_number):
    return unsigned(freq, 24) | (slot_number & 0xFFFF) << 24


def timing_data(mu, slot_number, t):
    return unsigned(mu, 8) | (slot_number & 0xFFFF) << 8 | unsigned(t, 8) << 24


def carrier_fields(data):
    return data & 0xFFFFFF, (data >> 24) & 0xFFFF


def timing_fields(data):
    return wrap(data & 0xFF, 8), (data >> 8) & 0xFFFF, wrap((data >> 24) & 0xFF, 8)
