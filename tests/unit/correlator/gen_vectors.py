import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from pager_model import Burst, bin_frequency, parity, pass_order  # noqa: E402
from pager_model.correlator import carrier_data, search, timing_data  # noqa: E402
from pager_model.bursts import slot_samples  # noqa: E402
from pager_model.vectors import bank_rows, write_rows  # noqa: E402

FOLDER = ROOT / "tests" / "cases" / "correlator"


def full_range_bank(seed):
    """Uniform 9-bit samples, the widest values the sample buffer holds."""
    rng = random.Random(seed)
    return [(rng.randint(-256, 255), rng.randint(-256, 255)) for _ in range(512)]


def extreme_bank(uw, seed):
    """The unique word at full scale on both rails at t = 0, bin 8, everything else at full-scale noise."""
    rng = random.Random(seed)
    bank = [(rng.choice((-256, 255)), rng.choice((-256, 255))) for _ in range(512)]
    symbols = []
    for word in uw:
        for position in range(8):
            shift = 14 - 2 * position
            symbols.append(((word >> (shift + 1)) & 1, (word >> shift) & 1))
    for k, (u_i, u_q) in enumerate(symbols):
        bank[32 + 4 * k] = (-256 if u_i else 255, -256 if u_q else 255)
    return bank


# name, bank maker, bin step, threshold, old freq, old mu, slot index, slot void, state reset flag
CASES = [
    ("unit_zeros", lambda uw, seed: [(0, 0)] * 512, 0x0200, 0, 0x000000, -128, 0, 0, 0),
    ("unit_full_range", lambda uw, seed: full_range_bank(seed), 0xFFFF, 0x0100, 0xFFFFF8, 100, 255, 0, 0),
    ("unit_extreme", extreme_bank, 0x0200, 0x0400, 0x800000, -1, 17, 0, 0),
    ("unit_void", lambda uw, seed: slot_samples(uw, Burst(freq_offset=bin_frequency(6), phase=0.7, timing=1.4), 2.0, seed),
     0x0200, 0x0400, 0x001234, 3, 90, 1, 0),
    ("unit_reset_state", lambda uw, seed: slot_samples(uw, Burst(freq_offset=bin_frequency(9) - 1800, phase=-0.4, timing=-1.6), 4.0, seed),
     0x0200, 0x0400, 0, 0, 200, 0, 1),
    ("unit_corner", lambda uw, seed: slot_samples(uw, Burst(freq_offset=bin_frequency(0, 0x0300), phase=2.2, timing=-4.0, amplitude=110), 3.0, seed),
     0x0300, 0x0200, 0x7FFFF0, -100, 3, 0, 0),
    ("unit_corner_high", lambda uw, seed: slot_samples(uw, Burst(freq_offset=bin_frequency(15), phase=-2.5, timing=4.0, amplitude=100), 3.0, seed),
     0x0200, 0x0400, 0x000010, -120, 44, 0, 0),
    ("unit_step_wrap", lambda uw, seed: slot_samples(uw, Burst(freq_offset=bin_frequency(13, 0x0240) + 900, phase=0.1, timing=3.3), 5.0, seed),
     0x0240, 0x0300, 0xFFFF00, 120, 128, 0, 0),
    # mu one step from each end of its range, with the best hypothesis at the end of the timing range:
    # the sums -129 and +128 saturate to -128 and +127.
    ("unit_mu_low", lambda uw, seed: slot_samples(uw, Burst(freq_offset=bin_frequency(7), phase=0.7, timing=3.6), 3.0, seed),
     0x0200, 0x0400, 0x000100, -65, 150, 0, 0),
    ("unit_mu_high", lambda uw, seed: slot_samples(uw, Burst(freq_offset=bin_frequency(9), phase=-1.6, timing=-3.6), 3.0, seed),
     0x0200, 0x0400, 0x000200, 64, 33, 0, 0),
]


def main():
    FOLDER.mkdir(parents=True, exist_ok=True)
    rng = random.Random(71)
    uw = tuple(rng.randrange(1 << 16) for _ in range(8))
    for number, (name, maker, step, threshold, old_freq, old_mu, index, void, reset_flag) in enumerate(CASES):
        bank = [(int(i), int(q)) for i, q in maker(uw, 400 + number)]
        slot_number = 2000 + number
        result = search(bank, uw, step, threshold, old_freq, old_mu)
        prefix = FOLDER / name

        write_rows(f"{prefix}_bank.txt", bank_rows(bank))
        write_rows(f"{prefix}_config.txt", [[w] for w in uw] + [[step], [threshold], [old_freq], [old_mu],
                                                                [slot_number], [index], [void], [reset_flag]])
        rows = []
        for pass_number, (t, bins) in enumerate(pass_order()):
            for lane, b in enumerate(bins):
                rows.append((pass_number, lane, t, b, *result.sums[(t, b)], result.magnitudes[(t, b)]))
        write_rows(f"{prefix}_hypotheses.txt", rows)

        carrier = parity.encode(carrier_data(result.freq, slot_number), 8) if result.detected else 0
        timing = parity.encode(timing_data(result.mu, slot_number, result.t), 8) if result.detected else 0
        write_rows(f"{prefix}_result.txt", [[result.t, result.b, result.magnitude, result.up, result.down,
                                             result.left, result.right, result.dmu, result.dq, int(result.detected),
                                             result.freq, result.mu, result.slip, carrier, timing]])
        print(name, "t", result.t, "b", result.b, "m", result.magnitude, "dmu", result.dmu, "dq", result.dq,
              "detected", int(result.detected))


if __name__ == "__main__":
    main()
