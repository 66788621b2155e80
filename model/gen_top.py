import sys

import numpy as np

from pager_model import Burst, HostConfig, adc_stream, bin_frequency, registers, run_chip
from pager_model.vectors import case_folder, write_rows

FIRST_HOP_SLOT = 2
PATTERN = [(3, 1), (7, 2), (3, 1), (200, 0), (7, 2), (3, 1)]
PATTERN_BASE = 0x0800


def scenario():
    rng = np.random.default_rng(51)
    uw = tuple(int(v) for v in rng.integers(0, 1 << 16, 8))
    config = HostConfig(uw=uw, syn_high=0x4A5B)
    channel_3 = dict(freq_offset=bin_frequency(10) + 1800, amplitude=85)
    channel_7 = dict(freq_offset=bin_frequency(5) - 900, amplitude=70)
    # One timing offset for the whole link, which the slips take out over the first slots. The carrier
    # phases fall in every quadrant.
    bursts = [None] * FIRST_HOP_SLOT + [
        Burst(phase=0.5, timing=2.3, **channel_3),
        Burst(phase=1.9, timing=2.3, **channel_7),
        Burst(phase=-2.5, timing=2.35, **channel_3),
        None,
        Burst(phase=-1.2, timing=2.4, **channel_7),
        Burst(phase=3.0, timing=2.4, **channel_3),
        None,
    ]
    return uw, config, bursts


def register_writes(config):
    writes = [(registers.UW_BASE + w, word) for w, word in enumerate(config.uw)]
    writes += [(registers.SYN_HIGH, config.syn_high), (registers.BIN_STEP, config.bin_step),
               (registers.DETECT_THRESHOLD, config.detect_threshold), (registers.LOOP_GAIN, config.loop_gain)]
    writes += [(PATTERN_BASE + n, index | gain << 8) for n, (index, gain) in enumerate(PATTERN)]
    writes += [(registers.PATTERN_LEN, len(PATTERN)), (registers.CTRL, 1)]
    return writes


def main(folder):
    uw, config, bursts = scenario()
    adc = adc_stream(uw, bursts, noise=3.0, seed=52)
    records = run_chip(adc, config, PATTERN, first_hop_slot=FIRST_HOP_SLOT)

    write_rows(folder / "adc.txt", adc.tolist())
    # address value, in order, written over SPI during writer slot 0
    write_rows(folder / "registers.txt", register_writes(config))
    write_rows(folder / "settings.txt", [[FIRST_HOP_SLOT], [4]])

    # slot, slot number, freq index, synthesizer word, t, b, detected, LAST_RESULT, carrier word, timing word,
    # exact (1 when the loaded freq word is zero, so the words do not depend on the NCO load sample)
    rows = []
    words = []
    for record in records:
        result = record.result
        rows.append((record.slot, record.slot_number, record.freq_index, record.synthesizer, result.t, result.b,
                     int(result.detected), record.last_result, record.carrier_word or 0, record.timing_word or 0,
                     int(record.loaded_freq == 0)))
        words.append((record.slot_number, record.symbol_bank, record.symbol_word, record.header, *record.words))
        burst = bursts[record.slot]
        errors = "-"
        if burst is not None:
            decisions = [(int(i < 0), int(q < 0)) for i, q in record.demod.soft]
            errors = sum(a != b for a, b in zip(decisions, burst.payload))
        print(record.slot, record.freq_index, result.t, result.b, result.mu, result.detected,
              record.slip_applied, hex(record.header), "symbol errors", errors)
    write_rows(folder / "search.txt", rows)
    write_rows(folder / "symbols.txt", words)


if __name__ == "__main__":
    main(case_folder(*(sys.argv[1:] or ["top"])))
