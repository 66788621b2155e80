import sys

import numpy as np

from pager_model import Burst, bin_frequency, parity, pass_order
from pager_model.correlator import carrier_data, search, timing_data
from pager_model.bursts import slot_samples
from pager_model.vectors import bank_rows, case_folder, write_rows


CASES = [
    # name, burst, noise, old freq, old mu, threshold, bin step
    ("clean", Burst(freq_offset=bin_frequency(11), phase=0.3, timing=2.0), 0.0, 0, 0, 0x0400, 0x0200),
    ("offset", Burst(freq_offset=bin_frequency(4) + 2500, phase=-1.9, timing=-3.3), 6.0, 0x012340, -100, 0x0400, 0x0200),
    ("edge", Burst(freq_offset=bin_frequency(15), phase=2.8, timing=4.0, amplitude=120), 3.0, 0xFFF000, 120, 0x0400, 0x0200),
    ("noise", None, 20.0, 0x000400, 5, 0x0400, 0x0200),
    ("weak", Burst(freq_offset=bin_frequency(1, 0x0180) + 1000, phase=1.1, timing=-0.5, amplitude=16), 8.0, 0, 0, 0x0100, 0x0180),
    ("full_scale", Burst(freq_offset=0.0, phase=0.0, timing=0.0, amplitude=127), 0.0, 0, 127, 0x0400, 0x0200),
]


def main(folder):
    rng = np.random.default_rng(21)
    uw = tuple(int(v) for v in rng.integers(0, 1 << 16, 8))
    for number, (name, burst, noise, old_freq, old_mu, threshold, step) in enumerate(CASES):
        bank = slot_samples(uw, burst, noise, seed=30 + number)
        slot_number = 1000 + number
        result = search(bank, uw, step, threshold, old_freq, old_mu)
        prefix = folder / name

        write_rows(f"{prefix}_bank.txt", bank_rows(bank))
        # uw words, bin step, threshold, old freq, old mu, slot number
        write_rows(f"{prefix}_config.txt", [[w] for w in uw] + [[step], [threshold], [old_freq], [old_mu], [slot_number]])

        # pass lane t b accI accQ magnitude, in streaming order
        rows = []
        for index, (t, bins) in enumerate(pass_order()):
            for lane, b in enumerate(bins):
                rows.append((index, lane, t, b, *result.sums[(t, b)], result.magnitudes[(t, b)]))
        write_rows(f"{prefix}_hypotheses.txt", rows)

        carrier = parity.encode(carrier_data(result.freq, slot_number), 8) if result.detected else 0
        timing = parity.encode(timing_data(result.mu, slot_number, result.t), 8) if result.detected else 0
        write_rows(f"{prefix}_result.txt", [[result.t, result.b, result.magnitude, result.up, result.down,
                                             result.left, result.right, result.dmu, result.dq, int(result.detected),
                                             result.freq, result.mu, result.slip, carrier, timing]])
        print(name, result.t, result.b, result.magnitude, result.detected)


if __name__ == "__main__":
    main(case_folder(*(sys.argv[1:] or ["correlator"])))
