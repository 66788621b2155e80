import math
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from pager_model import (Burst, HostConfig, SINCOS, SampleWriter, adc_stream, bin_frequency, demodulate,  # noqa: E402
                         parity, rotate, run_chip, search)
from pager_model.input_stage import HALFBAND, HalfbandDecimator, InputStage  # noqa: E402
from pager_model.registers import LOOP_GAIN, RESET_VALUES  # noqa: E402
from pager_model.bursts import slot_samples  # noqa: E402

UW = (0x3A5C, 0x9E21, 0x47B0, 0xC3D5, 0x1F68, 0xB29A, 0x6C0E, 0xE573)
DEFAULT_GAIN = RESET_VALUES[LOOP_GAIN]


# TABLE AND ROTATION
def test_table_symmetry():
    for p in range(256):
        cos_value, sin_value = SINCOS[p]
        assert SINCOS[(p + 128) % 256] == (-cos_value, -sin_value)
        assert SINCOS[(p + 64) % 256][1] == cos_value
        assert SINCOS[(128 - p) % 256][1] == sin_value
        assert SINCOS[(256 - p) % 256] == (cos_value, -sin_value)
        assert -127 <= cos_value <= 127
    assert SINCOS[0] == (127, 0) and SINCOS[64] == (0, 127)


def test_rotation_quarter_turn():
    assert rotate(100, 0, 64) == (0, -100)
    assert rotate(0, 100, 64) == (99, 0)


# HALFBAND
@pytest.mark.parametrize("level", [-256, -77, 0, 1, 255])
def test_halfband_dc_gain(level):
    stage = HalfbandDecimator()
    outputs = [stage.push(level) for _ in range(40)]
    assert outputs[0::2] == [None] * 20
    assert outputs[-1] == level
    assert sum(HALFBAND) == 512 and HALFBAND == HALFBAND[::-1]


def test_halfband_impulse():
    stage = HalfbandDecimator()
    outputs = [stage.push(x) for x in [0, 255] + [0] * 12]
    assert [y for y in outputs if y is not None] == [(h * 255 + 256) >> 9 for h in HALFBAND[::2]] + [0]


# SEARCH AND DEMODULATION OF A CLEAN BURST
@pytest.mark.parametrize("timing, b", [(0, 8), (2, 11), (-3, 4), (4, 15), (-4, 0)])
def test_clean_burst_found(timing, b):
    bank = slot_samples(UW, Burst(freq_offset=bin_frequency(b), phase=0.4, timing=timing))
    result = search(bank, UW, 0x0200, 0x0400)
    inward = 1 if b == 0 else -1 if b == 15 else 0    # a neighbour off the grid counts as zero
    assert (result.t, result.b, result.dq, result.detected) == (timing, b, inward, True)
    assert result.slip == (timing > 0) - (timing < 0)


def test_noise_not_detected():
    bank = slot_samples(UW, None, noise=20.0, seed=7)
    result = search(bank, UW, 0x0200, 0x0400)
    assert not result.detected and result.slip == 0


@pytest.mark.parametrize("timing, b, phase", [(0, 8, 0.0), (1, 13, -0.8), (-2, 2, 0.9)])
def test_clean_burst_decisions(timing, b, phase):
    burst = Burst(freq_offset=bin_frequency(b), phase=phase, timing=timing, payload=tuple(
        ((k * 7) >> 2 & 1, (k * 5) >> 1 & 1) for k in range(52)))
    bank = slot_samples(UW, burst)
    result = search(bank, UW, 0x0200, 0x0400)
    demod = demodulate(bank, result.t, result.b, result.dq, result.mu, UW, 0x0200, DEFAULT_GAIN)
    assert [(int(i < 0), int(q < 0)) for i, q in demod.soft] == list(burst.payload)
    assert len(demod.words) == 13 and demod.header == 0x0001


def payload_errors(burst, noise=0.0, seed=1):
    bank = slot_samples(UW, burst, noise, seed=seed)
    result = search(bank, UW, 0x0200, 0x0400)
    demod = demodulate(bank, result.t, result.b, result.dq, result.mu, UW, 0x0200, DEFAULT_GAIN)
    decisions = [(int(i < 0), int(q < 0)) for i, q in demod.soft]
    return sum(a != b for a, b in zip(decisions, burst.payload))


# The carrier loop must pull in any phase at the first unique-word symbol with the reset gains.
@pytest.mark.parametrize("offset, timing", [(bin_frequency(11), 0.0), (bin_frequency(4) + 1500, -1.7)])
@pytest.mark.parametrize("noise", [0.0, 5.0])
@pytest.mark.parametrize("degrees", range(0, 360, 15))
def test_carrier_phase_sweep(degrees, noise, offset, timing):
    burst = Burst(freq_offset=offset, phase=math.radians(degrees), timing=timing)
    assert payload_errors(burst, noise, seed=degrees + 1) == 0


# TIMING LOOP
def mu_trace(timing, mu_start, seed):
    bank = slot_samples(UW, Burst(freq_offset=bin_frequency(6), phase=0.8, timing=timing), 2.0, seed=seed)
    demod = demodulate(bank, 0, 6, 0, mu_start, UW, 0x0200, DEFAULT_GAIN)
    return [step[1] for step in demod.trace]


# A quarter sample is 64 steps of mu, so one slot of sign updates closes only part of it.
@pytest.mark.parametrize("timing, mu_start", [(0.25, 0), (-0.25, 0), (0.0, 64), (0.0, -64)])
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_timing_loop_converges(timing, mu_start, seed):
    target = round(256 * timing)
    trace = mu_trace(timing, mu_start, seed)
    settled = sum(trace[-32:]) / 32
    assert abs(settled - target) <= abs(mu_start - target) - 4
    assert abs(trace[-1] - target) < abs(mu_start - target)


# NCO LOAD POINT
@pytest.mark.parametrize("written_before", [1, 2, 3, 4])
def test_nco_load_waits_for_multiple_of_four(written_before):
    stage = InputStage()
    for n in range(12):
        if n == written_before:
            stage.load(0x400000)
        stage.push(100, 0)
        assert stage.nco.freq == (0x400000 if n >= 4 else 0)
        assert stage.nco.phase == (0x400000 * (n - 3) & 0xFFFFFF if n >= 4 else 0)


# PARITY AND TWO-RAIL CHECKING
def test_parity_words():
    for data in (0, 1, 0x00FF_FFFF_FFFF_FFFF, 0x0012_3456_789A_BCDE):
        word = parity.encode(data, 8)
        assert parity.decode(word, 8) == data
        assert parity.is_code_word(parity.check_word(word, 8))
        for bit in range(64):
            assert not parity.is_code_word(parity.check_word(word ^ 1 << bit, 8))
    assert parity.encode(0, 8) == 0x8080_8080_8080_8080
    assert not parity.is_code_word(parity.check_word(parity.encode(0x1234, 2, invert=True), 2))


def test_two_rail_functions():
    for byte in range(256):
        assert parity.is_code_word(parity.parity_pair(byte)) == parity.byte_is_odd(byte)
    for a in ((0, 1), (1, 0)):
        for b in ((0, 1), (1, 0)):
            z = parity.two_rail_cell(a, b)
            assert parity.is_code_word(z) and z[0] == int(a[0] == b[0])
        for bad in ((0, 0), (1, 1)):
            assert not parity.is_code_word(parity.two_rail_cell(a, bad))


# SLOT SCHEDULE
def test_writer_slips():
    for direction, length, stored in ((1, 513, [7, 9, 10]), (-1, 511, [7, 8, 8])):
        writer = SampleWriter()
        writer.request_slip(direction)
        count = 0
        while writer.slot == 0:
            writer.push((count, 0))
            count += 1
        assert writer.slip_applied and count == length
        assert [writer.banks[0][j][0] for j in (7, 8, 9)] == stored


def test_chip_tracks_timing():
    config = HostConfig(uw=UW)
    bursts = [None] + [Burst(freq_offset=bin_frequency(9), phase=0.3, timing=2.0) for _ in range(4)] + [None]
    records = run_chip(adc_stream(UW, bursts, noise=2.0, seed=3), config, [(5, 0), (6, 1)])
    assert [r.result.t for r in records] == [2, 1, 0, 0]
    assert [r.slip_applied for r in records][:4] == [False, True, True, False]
    assert all(r.header >> 16 == r.slot_number for r in records)


def test_chip_load_point():
    config = HostConfig(uw=UW)
    bursts = [None] + [Burst(freq_offset=bin_frequency(9) + 700, phase=0.3) for _ in range(3)] + [None]
    adc = adc_stream(UW, bursts, noise=2.0, seed=4)
    runs = [run_chip(adc, config, [(5, 0)], nco_load_delay=delay) for delay in (1, 4, 5)]
    traces = [[r.demod.trace for r in records] for records in runs]
    assert runs[0][-1].loaded_freq != 0
    assert traces[0] == traces[1] and traces[1] != traces[2]
