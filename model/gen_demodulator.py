import sys

import numpy as np

from pager_model import Burst, bin_frequency, demodulate
from pager_model.correlator import search
from pager_model.bursts import slot_samples
from pager_model.vectors import bank_rows, case_folder, write_rows

CASES = [
    # name, burst, noise, loop gain, bin step, state error, slip applied
    ("clean", Burst(freq_offset=bin_frequency(11), phase=-1.2, timing=0.0), 0.0, 0x0593, 0x0200, 0, 0),
    ("late", Burst(freq_offset=bin_frequency(6) + 3000, phase=-0.6, timing=1.4), 5.0, 0x0593, 0x0200, 0, 1),
    ("early", Burst(freq_offset=bin_frequency(9) - 2600, phase=-1.0, timing=-3.7), 5.0, 0x0593, 0x0200, 1, 0),
    ("gains", Burst(freq_offset=bin_frequency(3, 0x0100), phase=0.2, timing=2.6, amplitude=110), 3.0, 0x04A4, 0x0100, 0, 1),
    ("saturating", Burst(freq_offset=0.0, phase=-0.4, timing=0.2, amplitude=127), 0.0, 0x0372, 0x0200, 0, 0),
    ("noise", None, 25.0, 0x0593, 0x0200, 0, 0),
]


def main(folder):
    rng = np.random.default_rng(31)
    uw = tuple(int(v) for v in rng.integers(0, 1 << 16, 8))
    for number, (name, burst, noise, loop_gain, step, state_error, slip_applied) in enumerate(CASES):
        bank = slot_samples(uw, burst, noise, seed=40 + number)
        result = search(bank, uw, step, 0x0400, 0, int(rng.integers(-60, 61)))
        slot_number = 500 + 7 * number
        freq_index = 17 * number + 3
        demod = demodulate(bank, result.t, result.b, result.dq, result.mu, uw, step, loop_gain, slot_number,
                           freq_index, result.detected, state_error, slip_applied)
        prefix = folder / name

        write_rows(f"{prefix}_bank.txt", bank_rows(bank))
        # uw words, t, b, dq, mu, bin step, loop gain, slot number, freq index, detected, state error, slip
        write_rows(f"{prefix}_config.txt", [[w] for w in uw] + [[v] for v in (
            result.t, result.b, result.dq, result.mu, step, loop_gain, slot_number, freq_index,
            int(result.detected), state_error, slip_applied)])

        # k mu yI yQ ymidI ymidQ zI zQ e_t e omega phi
        write_rows(f"{prefix}_trace.txt", [(k, mu, *y, *y_mid, *z, e_t, e, omega, phi)
                                           for k, mu, y, y_mid, z, e_t, e, omega, phi in demod.trace])
        write_rows(f"{prefix}_words.txt", [[demod.header]] + [[w] for w in demod.words])
        if burst is not None:
            # transmitted payload bits uI uQ
            write_rows(f"{prefix}_payload.txt", burst.payload)

        errors = "-"
        if burst is not None:
            decisions = [(int(i < 0), int(q < 0)) for i, q in demod.soft]
            errors = sum(a != b for a, b in zip(decisions, burst.payload))
        print(name, result.t, result.b, result.mu, "symbol errors", errors)


if __name__ == "__main__":
    main(case_folder(*(sys.argv[1:] or ["demodulator", "model"])))
