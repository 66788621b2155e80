from dataclasses import dataclass, field

from . import parity
from .correlator import carrier_data, carrier_fields, search, timing_data, timing_fields
from .demodulator import demodulate
from .input_stage import InputStage
from .registers import RESET_VALUES, last_result
from .schedule import SEARCH_START, SampleWriter, symbol_address, synthesizer_word

RESET_STATE = parity.encode(0, 8)


@dataclass
class HostConfig:
    uw: tuple
    bin_step: int = RESET_VALUES[0x05]
    detect_threshold: int = RESET_VALUES[0x06]
    loop_gain: int = RESET_VALUES[0x07]
    syn_high: int = 0
    pattern_parity_errors: frozenset = frozenset()    # pattern entries written with PARITY_INVERT
    state_words: dict = field(default_factory=dict)   # index -> (carrier word, timing word), raw 64 bit


@dataclass
class SlotRecord:
    slot: int                  # writer slot since rst_n
    slot_number: int           # SLOT_COUNT value, 0 for the first hop
    pattern_position: int
    freq_index: int
    gain: int
    void: bool
    state_error: bool = False
    slip_applied: bool = False
    synthesizer: int = None
    loaded_freq: int = 0
    loaded_mu: int = 0
    result: object = None
    carrier_word: int = None   # write-back, None when nothing is written
    timing_word: int = None
    last_result: int = None
    header: int = None
    words: list = None
    symbol_bank: int = None
    symbol_word: int = None
    demod: object = field(default=None, repr=False)


def pattern_words(pattern, errors=frozenset()):
    """Stored 16-bit pattern words from (index, gain) entries."""
    return [parity.encode((index & 0xFF) | (gain & 3) << 8, 2, invert=n in errors)
            for n, (index, gain) in enumerate(pattern)]


def run_chip(adc, config, pattern, first_hop_slot=1, nco_load_delay=4, lanes=8):
    """Run the ADC stream through the chip and return a SlotRecord for every hop slot that was written whole.

    The pattern is a list of (freq index, gain). Hopping starts with writer slot first_hop_slot, so the
    first pattern word is read at j = 384 of the slot before it. The hop controller writes the NCO's load
    register before ADC sample 4m + 4 + nco_load_delay, where m counts the decimated sample written at
    j = 0. The RTL writes it after sample 4m + 4 and before 4m + 8 (a delay of 1 to 4), so the word applies
    from ADC sample 4(m + 2).
    """
    stage = InputStage()
    writer = SampleWriter()
    carrier_ram = [RESET_STATE] * 256
    timing_ram = [RESET_STATE] * 256
    for index, (carrier_word, timing_word) in config.state_words.items():
        carrier_ram[index] = carrier_word
        timing_ram[index] = timing_word
    stored_pattern = pattern_words(pattern, config.pattern_parity_errors)

    records = []
    current = None
    decimated = 0
    for adc_i, adc_q in adc:
        sample = stage.push(int(adc_i), int(adc_q))
        if sample is None:
            continue

        # SLOT START
        if writer.j == 0 and writer.slot >= first_hop_slot:
            current = _start_slot(writer.slot, first_hop_slot, stored_pattern, config, carrier_ram, timing_ram)
            if not current.void:
                stage.schedule_load(4 * decimated + 4 + nco_load_delay, current.loaded_freq)
        elif writer.j == 0:
            current = None

        slot = writer.slot
        bank = writer.bank
        written = writer.push(sample)
        decimated += 1
        if current is None:
            continue
        current.slip_applied = writer.slip_applied

        # SEARCH AND WRITE-BACK
        if SEARCH_START - 1 in written and not current.void:
            _search_slot(current, writer, config, carrier_ram, timing_ram, lanes)

        # DEMODULATION OF THE WHOLE BANK
        if writer.slot != slot:
            if not current.void:
                _demodulate_slot(current, writer.banks[bank], config, records)
            records.append(current)
    return records


def _start_slot(slot, first_hop_slot, stored_pattern, config, carrier_ram, timing_ram):
    slot_number = (slot - first_hop_slot) & 0xFFFF
    position = (slot - first_hop_slot) % len(stored_pattern)
    word = stored_pattern[position]
    data = parity.decode(word, 2)
    record = SlotRecord(slot, slot_number, position, data & 0xFF, (data >> 8) & 3,
                        void=not parity.is_code_word(parity.check_word(word, 2)))
    if record.void:
        return record
    record.synthesizer = synthesizer_word(config.syn_high, record.freq_index)

    carrier_word = carrier_ram[record.freq_index]
    timing_word = timing_ram[record.freq_index]
    good = all(parity.is_code_word(parity.check_word(w, 8)) for w in (carrier_word, timing_word))
    record.state_error = not good
    if good:
        record.loaded_freq = carrier_fields(parity.decode(carrier_word, 8))[0]
        record.loaded_mu = timing_fields(parity.decode(timing_word, 8))[0]
    return record


def _search_slot(record, writer, config, carrier_ram, timing_ram, lanes):
    bank = writer.banks[writer.bank]
    result = search(bank, config.uw, config.bin_step, config.detect_threshold,
                    record.loaded_freq, record.loaded_mu, lanes)
    record.result = result
    record.last_result = last_result(result.t, result.b, result.detected)
    if not result.detected:
        return
    record.carrier_word = parity.encode(carrier_data(result.freq, record.slot_number), 8)
    record.timing_word = parity.encode(timing_data(result.mu, record.slot_number, result.t), 8)
    carrier_ram[record.freq_index] = record.carrier_word
    timing_ram[record.freq_index] = record.timing_word
    if result.slip:
        writer.request_slip(result.slip)


def _demodulate_slot(record, bank, config, records):
    result = record.result
    demod = demodulate(bank, result.t, result.b, result.dq, result.mu, config.uw, config.bin_step,
                       config.loop_gain, record.slot_number, record.freq_index, result.detected,
                       record.state_error, record.slip_applied)
    produced = sum(1 for r in records if r.header is not None)
    record.demod = demod
    record.header = demod.header
    record.words = demod.words
    record.symbol_bank, record.symbol_word = symbol_address(produced)
