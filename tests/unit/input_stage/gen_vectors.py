import argparse
import pathlib
import sys

import numpy as np

REPOSITORY = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY / "model"))

from pager_model import HalfbandDecimator, SampleWriter, input_stage  # noqa: E402

ADC_SAMPLES = 10400
SLOT_SAMPLES = 512

# CARRIER LOADS, BY THE ADC SAMPLE THEY APPLY TO
# The NCO applies a load only at a sample whose number is a multiple of 4.
FIRST_LOAD = (700, 0x0A3D71)
SECOND_LOAD = (2400, 0xF5C28F)
THIRD_LOAD = (4992, 0xFAE148)
FOURTH_LOAD = (6000, 0x0147AE)
LAST_LOAD = (8800, 0x028F5C)

# SYNCHRONOUS RESET
# Both edges are multiples of four, so that every decimated sample is wholly
# before the reset, inside it, or after it.
SRST_ASSERT = 7200
SRST_RELEASE = 7600

NCO_LOAD = 1
SLIP_DROP = 2
SLIP_REPEAT = 3
SRST_ON = 4
SRST_OFF = 5

# Cycle of the load register write, between sample n - 4 entering and sample n entering
FIRST_CYCLE = 0
LAST_CYCLE = 1
ANY_CYCLE = 2
REPLACED = 3


def adc_stream(rng):
    n = np.arange(ADC_SAMPLES)
    carrier = FIRST_LOAD[1] / 2**24
    signal = 90 * np.exp(1j * (2 * np.pi * carrier * n + 0.7))
    signal += 35 * np.exp(1j * 2 * np.pi * 0.31 * n)
    noise = rng.normal(0, 6, (2, ADC_SAMPLES))
    rails = [np.round(signal.real + noise[0]), np.round(signal.imag + noise[1])]
    rails = [np.clip(r, -128, 127).astype(int) for r in rails]
    return list(zip(rails[0].tolist(), rails[1].tolist()))


def decimated_streams(adc):
    before = input_stage(adc, dict((FIRST_LOAD, SECOND_LOAD, THIRD_LOAD, FOURTH_LOAD)))

    # After srst the history reads as zero and the NCO restarts at frequency 0.
    cleared = [(0, 0)] * SRST_RELEASE + adc[SRST_RELEASE:]
    after = input_stage(cleared, {SRST_RELEASE: 0, LAST_LOAD[0]: LAST_LOAD[1]})
    return before, after


def writer_trace(before, after, slips):
    """Expected port A writes as (bank, j, I, Q, slot_start, slip_applied)."""
    last_before = SRST_ASSERT // 4 - 2
    first_after = SRST_RELEASE // 4 - 1
    samples = before[:last_before + 1] + after[first_after:]
    writes = []
    writer = SampleWriter()
    flag = False
    requests = dict(slips)

    for m, sample in enumerate(samples):
        if m == last_before + 1:
            writer = SampleWriter()
            flag = False
        bank = writer.bank
        starting = writer.j == 0
        addresses = writer.push(sample)
        for count, j in enumerate(addresses):
            shown = flag if starting and count == 0 else writer.slip_applied
            writes.append((bank, j, sample[0], sample[1], int(starting and j == 0), int(shown)))
            if len(writes) in requests:
                writer.request_slip(requests[len(writes)])
        flag = writer.slip_applied
    return writes


def halfband_vectors(rng):
    count = 4000
    inputs = rng.integers(-256, 256, (count, 2))
    loud = rng.integers(0, 2, (count, 2)) * 511 - 256
    inputs[1000:2500] = loud[1000:2500]
    signs = (1, 0, -1, 0, 1, 1, 1, 0, -1, 0, 1)
    for start, polarity in ((3001, 1), (3101, -1)):
        for i, s in enumerate(signs):
            value = 255 if s * polarity > 0 else -256
            inputs[start - i] = (value, value) if s else (0, 0)
    rails = [HalfbandDecimator(), HalfbandDecimator()]
    outputs = []
    for x_i, x_q in inputs.tolist():
        result = [rails[0].push(x_i), rails[1].push(x_q)]
        if result[0] is not None:
            outputs.append(tuple(result))
    return inputs.tolist(), outputs


def write_table(path, rows):
    path.write_text("".join(" ".join(str(v) for v in row) + "\n" for row in rows))


def main():
    parser = argparse.ArgumentParser(description="Write the input stage unit vectors.")
    parser.add_argument("--out", type=pathlib.Path, default=REPOSITORY / "tests/cases/input_stage")
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    adc = adc_stream(rng)
    before, after = decimated_streams(adc)

    # Writes counted from 1. The drop in slot 3 is pending when srst clears it.
    writes_before = SRST_ASSERT // 4 - 1
    slips = {
        300: +1,
        SLOT_SAMPLES + 350: -1,
        3 * SLOT_SAMPLES + 200: +1,
        writes_before + 300: -1,
    }
    writes = writer_trace(before, after, slips)

    decimated = []
    for m in range(len(before)):
        if m <= SRST_ASSERT // 4 - 2:
            decimated.append((*before[m], 1))
        elif m >= SRST_RELEASE // 4 - 1:
            decimated.append((*after[m], 1))
        else:
            decimated.append((0, 0, 0))

    events = [
        (NCO_LOAD, *FIRST_LOAD, FIRST_CYCLE),
        (NCO_LOAD, *SECOND_LOAD, ANY_CYCLE),
        (NCO_LOAD, *THIRD_LOAD, LAST_CYCLE),
        (NCO_LOAD, *FOURTH_LOAD, ANY_CYCLE),
        (SRST_ON, SRST_ASSERT, 0, 0),
        (SRST_OFF, SRST_RELEASE, 0, 0),
        (NCO_LOAD, *LAST_LOAD, REPLACED),
    ]
    slip_events = [(SLIP_DROP if d > 0 else SLIP_REPEAT, w) for w, d in sorted(slips.items())]

    args.out.mkdir(parents=True, exist_ok=True)
    write_table(args.out / "adc.txt", adc)
    write_table(args.out / "nco_events.txt", events)
    write_table(args.out / "slip_events.txt", slip_events)
    write_table(args.out / "decimated.txt", decimated)
    write_table(args.out / "writes.txt", writes)

    hb_in, hb_out = halfband_vectors(rng)
    write_table(args.out / "halfband_in.txt", hb_in)
    write_table(args.out / "halfband_out.txt", hb_out)

    saturated = sum(1 for row in hb_out for v in row if v in (255, -256))
    print(f"{len(adc)} ADC samples, {len(decimated)} decimated, {len(writes)} writes, "
          f"{len(hb_out)} halfband outputs ({saturated} saturated)")


if __name__ == "__main__":
    main()
