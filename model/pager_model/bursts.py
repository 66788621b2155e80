from dataclasses import dataclass

import numpy as np

from .correlator import uw_symbols
from .input_stage import InputStage
from .demodulator import PAYLOAD_SYMBOLS
from .schedule import SLOT_SAMPLES

ADC_RATE = 20e6
DECIMATION = 4
SAMPLES_PER_SYMBOL = 16       # at the ADC rate
SLOT_ADC_SAMPLES = SLOT_SAMPLES * DECIMATION

# Decimated sample m of the two halfbands is centred on ADC sample 4m - 12.
FILTER_DELAY = 12


@dataclass
class Burst:
    freq_offset: float = 0.0      # Hz
    phase: float = 0.0            # rad, at the first unique-word symbol
    timing: float = 0.0           # decimated samples, positive is late
    amplitude: float = 80.0       # ADC LSB per rail
    payload: tuple = None         # 52 (uI, uQ) bit pairs, random if None


def bin_frequency(b, step=0x200):
    """Carrier offset matched by bin b, in Hz."""
    return (b - 8) * step / 65536 * ADC_RATE / SAMPLES_PER_SYMBOL


def random_payload(rng):
    return tuple((int(rng.integers(2)), int(rng.integers(2))) for _ in range(PAYLOAD_SYMBOLS))


def burst_symbols(uw_words, payload):
    bits = uw_symbols(uw_words) + list(payload)
    return np.array([complex(1 - 2 * i, 1 - 2 * q) for i, q in bits])


def raised_cosine(tau, rolloff=0.5):
    """Raised-cosine pulse at tau symbols from its centre, cut off beyond four symbols."""
    tau = np.asarray(tau, float)
    edge = np.isclose(np.abs(2 * rolloff * tau), 1.0)
    safe = np.where(edge, 0.0, tau)
    pulse = np.sinc(safe) * np.cos(np.pi * rolloff * safe) / (1 - (2 * rolloff * safe) ** 2)
    pulse = np.where(edge, np.pi / 4 * np.sinc(1 / (2 * rolloff)), pulse)
    return np.where(np.abs(tau) <= 4, pulse, 0.0)


def rectangular(tau):
    """One symbol wide, averaged over each ADC sample period."""
    low = np.asarray(tau, float) - 0.5 / SAMPLES_PER_SYMBOL
    high = low + 1 / SAMPLES_PER_SYMBOL
    overlap = np.minimum(high, 0.5) - np.maximum(low, -0.5)
    return np.clip(overlap, 0, None) * SAMPLES_PER_SYMBOL


def burst_waveform(uw_words, burst, shape=raised_cosine):
    """One slot of QPSK at the ADC rate, symbol k centred on decimated sample 32 + 4k + timing."""
    symbols = burst_symbols(uw_words, burst.payload)
    n = np.arange(SLOT_ADC_SAMPLES)
    first_centre = DECIMATION * (32 + burst.timing) - FILTER_DELAY
    wave = np.zeros(SLOT_ADC_SAMPLES, complex)
    for k, symbol in enumerate(symbols):
        centre = first_centre + SAMPLES_PER_SYMBOL * k
        near = np.abs(n - centre) <= 4 * SAMPLES_PER_SYMBOL + 1
        wave[near] += symbol * shape((n[near] - centre) / SAMPLES_PER_SYMBOL)

    carrier = np.exp(1j * (2 * np.pi * burst.freq_offset * (n - first_centre) / ADC_RATE + burst.phase))
    return burst.amplitude * wave * carrier


def adc_stream(uw_words, bursts, noise=0.0, seed=1, shape=raised_cosine):
    """ADC samples (N x 2, int) for a list of slots, each a Burst or None for an empty slot."""
    rng = np.random.default_rng(seed)
    pieces = []
    for burst in bursts:
        wave = np.zeros(SLOT_ADC_SAMPLES, complex)
        if burst is not None:
            if burst.payload is None:
                burst.payload = random_payload(rng)
            wave = burst_waveform(uw_words, burst, shape)
        wave = wave + noise * (rng.standard_normal(wave.size) + 1j * rng.standard_normal(wave.size))
        pieces.append(wave)
    wave = np.concatenate(pieces) if pieces else np.zeros(0, complex)
    samples = np.stack((np.round(wave.real), np.round(wave.imag)), axis=1)
    return np.clip(samples, -128, 127).astype(int)


def slot_samples(uw_words, burst, noise=0.0, seed=1, freq=0):
    """Decimated samples of one slot holding the burst, run through the input stage with a fixed freq word."""
    adc = adc_stream(uw_words, [None, burst, None], noise=noise, seed=seed)
    stage = InputStage()
    stage.nco.load(freq)
    samples = [s for s in (stage.push(int(i), int(q)) for i, q in adc) if s is not None]
    return samples[SLOT_SAMPLES:2 * SLOT_SAMPLES]
