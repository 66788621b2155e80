import sys

import numpy as np

from pager_model import Burst, HostConfig, adc_stream, bin_frequency, parity, registers, run_chip
from pager_model.chip import pattern_words
from pager_model.correlator import carrier_data, timing_data
from pager_model.vectors import case_folder

FIRST_HOP_SLOT = 3
PATTERN_BASE = 0x0800
CARRIER_BASE = 0x1000
TIMING_BASE = 0x1400
BIN_STEP = 0x02C0         # not the reset value, so the lanes' step words use their low bits too
LOOP_GAIN = 0x0493        # soft shift 4
SEARCH_CYCLES = 1173      # the search length at 8 lanes

# Hop pattern as (frequency index, gain). Entry 5 is written with inverted parity, so its slot is void, and
# the carrier state of index 45 is written with inverted parity before hopping starts.
PATTERN = [(3, 1), (7, 2), (3, 1), (200, 0), (7, 2), (90, 3), (45, 1), (120, 2), (61, 0), (45, 1), (120, 2),
           (3, 1)]
BAD_PATTERN_ENTRIES = frozenset({5})
BAD_CARRIER_INDEX = 45
BAD_CARRIER_HALF = 0x1234

# Saved state written by the host before hopping: index -> (freq word, mu, slot number, t). Channel 7 is
# saved two bins low, so its burst lands in bin 7.
SAVED_STATE = {7: (0xFFA000, 70, 0x0BEE, 1), 120: (0x001800, -100, 0x0123, -2)}


def channel(bins, extra_hz, amplitude):
    return dict(freq_offset=bin_frequency(8 + bins, BIN_STEP) + extra_hz, amplitude=amplitude)


def scenario():
    """The workload: twelve pattern entries over five channels, a void entry and a bad saved state."""
    rng = np.random.default_rng(51)
    uw = tuple(int(v) for v in rng.integers(0, 1 << 16, 8))

    # STATE WORDS
    # Only the low half of the carrier word is written, with inverted parity, so the other halves keep the
    # reset state.
    bad_half = parity.encode(parity.decode(BAD_CARRIER_HALF, 2), 2, invert=True)
    bad_carrier = (parity.encode(0, 8) & ~0xFFFF) | bad_half
    state_words = {BAD_CARRIER_INDEX: (bad_carrier, parity.encode(0, 8))}
    for index, (freq, mu, slot_number, t) in SAVED_STATE.items():
        state_words[index] = (parity.encode(carrier_data(freq, slot_number), 8),
                              parity.encode(timing_data(mu, slot_number, t), 8))
    config = HostConfig(uw=uw, bin_step=BIN_STEP, loop_gain=LOOP_GAIN, syn_high=0x4A5B,
                        pattern_parity_errors=BAD_PATTERN_ENTRIES, state_words=state_words)

    # BURSTS
    # Channel 3 starts two samples late, which the slips take out. Channel 7 lands in bin 7 from its saved
    # state, channel 45 in bin 11, channel 120 in bin 13 with an early burst, and channel 61 in bin 14 at
    # the low end of the burst levels.
    channel_3 = channel(2, 1500, 85)
    channel_7 = channel(-3, -700, 70)
    channel_45 = channel(3, 400, 100)
    channel_120 = channel(5, 2200, 60)
    channel_61 = channel(6, -300, 40)
    bursts = [None] * FIRST_HOP_SLOT + [
        Burst(phase=0.5, timing=2.3, **channel_3),
        Burst(phase=1.9, timing=1.4, **channel_7),
        Burst(phase=-2.5, timing=1.35, **channel_3),
        None,
        Burst(phase=-1.2, timing=1.1, **channel_7),
        Burst(phase=2.2, timing=0.9, **channel_3),
        Burst(phase=0.9, timing=0.8, **channel_45),
        Burst(phase=-0.4, timing=-0.6, **channel_120),
        Burst(phase=2.8, timing=0.2, **channel_61),
        Burst(phase=-2.9, timing=0.3, **channel_45),
        Burst(phase=1.3, timing=-0.2, **channel_120),
        Burst(phase=3.0, timing=0.3, **channel_3),
        None,
    ]
    return uw, config, bursts, PATTERN, SAVED_STATE, BAD_PATTERN_ENTRIES, True


# MU LIMITS
# Two channels whose saved mu lies one step from each end of its range. Channel 150's burst is 3.6
# samples late and channel 33's 3.6 early, so each search's best hypothesis lies at the edge of the
# timing range (t = +4, -4), where the neighbour outside the range counts as 0 and the search steps mu
# by -64 and +64. The sums, -129 and +128, saturate to -128 and +127. The pattern then returns to
# channel 150 in a slot without a burst, which loads the saturated state and writes nothing back.
MU_PATTERN = [(150, 1), (33, 2)]
MU_SAVED_STATE = {150: (0x000000, -65, 0x0200, 0), 33: (0x000000, 64, 0x0201, 0)}


def mu_scenario():
    rng = np.random.default_rng(61)
    uw = tuple(int(v) for v in rng.integers(0, 1 << 16, 8))
    state_words = {index: (parity.encode(carrier_data(freq, slot_number), 8),
                           parity.encode(timing_data(mu, slot_number, t), 8))
                   for index, (freq, mu, slot_number, t) in MU_SAVED_STATE.items()}
    config = HostConfig(uw=uw, bin_step=BIN_STEP, loop_gain=LOOP_GAIN, syn_high=0x5B4A, state_words=state_words)
    bursts = [None] * FIRST_HOP_SLOT + [
        Burst(phase=0.7, timing=3.6, **channel(-1, 300, 90)),
        Burst(phase=-1.6, timing=-3.6, **channel(1, -500, 90)),
        None,
    ]
    return uw, config, bursts, MU_PATTERN, MU_SAVED_STATE, frozenset(), False


SCENARIOS = {"top": scenario, "mu_limits": mu_scenario}


def register_writes(config, pattern, saved_state, bad_entries, bad_carrier):
    writes = [(registers.UW_BASE + w, word) for w, word in enumerate(config.uw)]
    writes += [(registers.SYN_HIGH, config.syn_high), (registers.BIN_STEP, config.bin_step),
               (registers.DETECT_THRESHOLD, config.detect_threshold), (registers.LOOP_GAIN, config.loop_gain)]
    # The host writes a pattern word packed seven bits a byte, and the chip replaces bits 15 and 7 with the
    # generated parity.
    words = pattern_words(pattern)
    writes += [(PATTERN_BASE + n, word) for n, word in enumerate(words)]
    for n in sorted(bad_entries):
        writes += [(registers.CTRL, 2), (PATTERN_BASE + n, words[n]), (registers.CTRL, 0)]
    if bad_carrier:
        writes += [(registers.CTRL, 2), (CARRIER_BASE + 4 * BAD_CARRIER_INDEX + 3, BAD_CARRIER_HALF),
                   (registers.CTRL, 0)]
    for index in saved_state:
        for base, word in zip((CARRIER_BASE, TIMING_BASE), config.state_words[index]):
            writes += [(base + 4 * index + half, (word >> (48 - 16 * half)) & 0xFFFF) for half in range(4)]
    writes += [(registers.PATTERN_LEN, len(pattern)), (registers.CTRL, 1)]
    return writes


def write_hex(path, rows, digits):
    with open(path, "w") as handle:
        for row in rows:
            handle.write(" ".join(f"{int(value) & ((1 << 4 * digits) - 1):0{digits}x}" for value in row) + "\n")


def main(folder, name):
    uw, config, bursts, pattern, saved_state, bad_entries, bad_carrier = SCENARIOS[name]()
    adc = adc_stream(uw, bursts, noise=3.0, seed=52)

    # The threshold sits exactly at bits 16:1 of the weakest detected burst's magnitude, so that burst is
    # detected on equality. Every other burst lies above it and every empty slot below.
    first_pass = run_chip(adc, config, pattern, first_hop_slot=FIRST_HOP_SLOT)
    config.detect_threshold = min(r.result.magnitude >> 1 for r in first_pass if r.result and r.result.detected)
    records = run_chip(adc, config, pattern, first_hop_slot=FIRST_HOP_SLOT)
    print("DETECT_THRESHOLD", config.detect_threshold)
    writes = register_writes(config, pattern, saved_state, bad_entries, bad_carrier)

    # RECORDS
    # search.txt, per hop: writer slot, slot number, freq index, gain, void, synthesizer word, LAST_RESULT,
    # state error, running SLIP_COUNT, carrier and timing words at the index after the search, header.
    carrier_ram = {}
    timing_ram = {}
    for index, (carrier_word, timing_word) in config.state_words.items():
        carrier_ram[index] = carrier_word
        timing_ram[index] = timing_word
    reset_state = parity.encode(0, 8)
    slips = 0
    rows = []
    words = []
    for record in records:
        result = record.result
        if record.carrier_word is not None:
            carrier_ram[record.freq_index] = record.carrier_word
            timing_ram[record.freq_index] = record.timing_word
        if result is not None and result.detected:
            slips += result.slip
        rows.append((record.slot, record.slot_number, record.freq_index, record.gain, int(record.void),
                     record.synthesizer or 0, record.last_result or 0, int(record.state_error), slips,
                     carrier_ram.get(record.freq_index, reset_state), timing_ram.get(record.freq_index, reset_state),
                     record.header or 0))
        if record.header is not None:
            words.append((record.slot_number, record.symbol_bank, record.symbol_word, record.header, *record.words))
        errors = "-"
        burst = bursts[record.slot]
        if burst is not None and record.demod is not None:
            decisions = [(int(i < 0), int(q < 0)) for i, q in record.demod.soft]
            errors = sum(a != b for a, b in zip(decisions, burst.payload))
        if result is None:
            print(record.slot, record.freq_index, "void")
        else:
            print(record.slot, record.freq_index, result.t, result.b, result.dq, result.mu, result.detected,
                  result.magnitude, record.slip_applied, record.state_error, hex(record.header),
                  "symbol errors", errors)

    # FILES
    # All files are hex for the bench's $readmemh. adc.txt holds {I, Q} as two bytes a sample, counted from
    # the first sample captured after the adc_clk reset ends. magnitudes.txt holds the best magnitude of each
    # hop's search, 0 for a void hop, so that the bench can place DETECT_THRESHOLD at its bits 16:1.
    write_hex(folder / "adc.txt", [[(int(i) & 0xFF) << 8 | (int(q) & 0xFF)] for i, q in adc], 4)
    write_hex(folder / "registers.txt", writes, 4)
    write_hex(folder / "settings.txt", [[FIRST_HOP_SLOT], [len(rows)], [len(words)], [len(adc)], [len(writes)],
                                         [SEARCH_CYCLES], [config.bin_step]], 8)
    write_hex(folder / "search.txt", rows, 16)
    write_hex(folder / "symbols.txt", words, 8)
    magnitudes = [[record.result.magnitude if record.result else 0] for record in records]
    write_hex(folder / "magnitudes.txt", magnitudes, 8)


if __name__ == "__main__":
    # python3 gen_top.py [top | mu_limits]: the scenario, written to tests/cases/NAME
    name = sys.argv[1] if len(sys.argv) > 1 else "top"
    if name not in SCENARIOS:
        sys.exit(f"gen_top: no scenario {name}; choose from {', '.join(SCENARIOS)}")
    main(case_folder(name), name)
