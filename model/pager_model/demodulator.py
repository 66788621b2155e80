from dataclasses import dataclass, field

from .correlator import UW_START, UW_SYMBOLS, uw_symbols
from .numeric import rotate, saturate, sign, unsigned, wrap
from .registers import loop_gain_fields

SYMBOLS = 116
PAYLOAD_SYMBOLS = 52


def interpolate(bank, p, mu):
    values = []
    for rail in (0, 1):
        here = bank[p][rail]
        if mu >= 0:
            values.append(here + ((mu * (bank[p + 1][rail] - here)) >> 8))
        else:
            values.append(here + ((mu * (here - bank[p - 1][rail])) >> 8))
    return tuple(values)


def header_word(slot_number, freq_index, detected, state_error, slip_applied):
    flags = int(detected) | int(state_error) << 1 | int(slip_applied) << 2
    return (slot_number & 0xFFFF) << 16 | (freq_index & 0xFF) << 8 | flags


def pack_symbols(soft):
    words = []
    for w in range(0, len(soft), 4):
        word = 0
        for s_i, s_q in soft[w:w + 4]:
            word = word << 8 | unsigned(s_i, 4) << 4 | unsigned(s_q, 4)
        words.append(word)
    return words


@dataclass
class DemodResult:
    header: int
    words: list
    soft: list
    trace: list = field(repr=False)   # per symbol: k, mu, y, y_mid, z, e_t, e, omega, phi


def demodulate(bank, t_best, b_best, dq, mu, uw_words, step, loop_gain,
               slot_number=0, freq_index=0, detected=True, state_error=False, slip_applied=False):
    kp_shift, ki_shift, soft_shift = loop_gain_fields(loop_gain)
    symbols = uw_symbols(uw_words)
    omega = wrap((b_best - 8) * step + dq * (step >> 2), 16)
    phi = 0
    previous = None
    soft = []
    trace = []
    for k in range(SYMBOLS):
        p = UW_START + 4 * k + t_best
        y = interpolate(bank, p, mu)
        y_mid = interpolate(bank, p - 2, mu)

        # FINE DE-ROTATION AND CARRIER LOOP
        z = rotate(y[0], y[1], unsigned(phi, 16) >> 8)
        if k < UW_SYMBOLS:
            a_i = 1 - 2 * symbols[k][0]
            a_q = 1 - 2 * symbols[k][1]
        else:
            a_i = -1 if z[0] < 0 else 1
            a_q = -1 if z[1] < 0 else 1
            soft.append((saturate(z[0] >> soft_shift, 4), saturate(z[1] >> soft_shift, 4)))
        e = a_i * z[1] - a_q * z[0]
        scaled = e * 256
        omega = wrap(omega + (scaled >> ki_shift), 16)
        phi = wrap(phi + omega + (scaled >> kp_shift), 16)

        # TIMING LOOP
        e_t = 0
        mu_used = mu
        if previous is not None:
            e_t = (y[0] - previous[0]) * y_mid[0] + (y[1] - previous[1]) * y_mid[1]
            mu = saturate(mu - sign(e_t), 8)
        previous = y
        trace.append((k, mu_used, y, y_mid, z, e_t, e, omega, phi))

    header = header_word(slot_number, freq_index, detected, state_error, slip_applied)
    return DemodResult(header, pack_symbols(soft), soft, trace)
