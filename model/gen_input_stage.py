import sys

import numpy as np

from pager_model import Burst, adc_stream, bin_frequency
from pager_model.input_stage import HALFBAND, CarrierNco, HalfbandDecimator, input_stage
from pager_model.numeric import SINCOS
from pager_model.vectors import case_folder, write_rows


def saturating_inputs():
    """Inputs that drive both saturation limits of a stage."""
    positive = [255 if h >= 0 else -256 for h in HALFBAND]
    negative = [-256 if h >= 0 else 255 for h in HALFBAND]
    return (positive + negative) * 3


def main(folder):
    rng = np.random.default_rng(11)

    # SINE AND COSINE TABLE
    write_rows(folder / "sincos.txt", [(p, c, s) for p, (c, s) in enumerate(SINCOS)])

    # NCO: index load freq adc_i adc_q -> out_i out_q
    nco = CarrierNco()
    rows = []
    loads = {0: 0x012345, 700: 0xFEDCBA, 1500: 0x800000, 2100: 0x000001, 2600: 0x7FFFFF}
    for n in range(3000):
        adc_i, adc_q = (int(v) for v in rng.integers(-128, 128, 2))
        if n in (10, 11, 12, 13):
            adc_i, adc_q = (-128, -128) if n % 2 else (127, -128)
        load = n in loads
        if load:
            nco.load(loads[n])
        out_i, out_q = nco.step(adc_i, adc_q)
        rows.append((n, int(load), loads.get(n, 0), adc_i, adc_q, out_i, out_q))
    write_rows(folder / "nco.txt", rows)

    # ONE HALFBAND STAGE: x -> valid y
    stage = HalfbandDecimator()
    inputs = saturating_inputs() + [int(v) for v in rng.integers(-256, 256, 2000)] + [100] * 40
    rows = []
    for x in inputs:
        y = stage.push(x)
        rows.append((x, int(y is not None), 0 if y is None else y))
    write_rows(folder / "halfband.txt", rows)

    # WHOLE STAGE FROM A BURST
    uw = tuple(int(v) for v in rng.integers(0, 1 << 16, 8))
    bursts = [Burst(freq_offset=bin_frequency(13) + 1500, phase=0.7, timing=0.4, amplitude=90),
              Burst(freq_offset=bin_frequency(2), phase=-2.0, timing=-1.6, amplitude=60)]
    adc = adc_stream(uw, bursts, noise=4.0, seed=12)
    loads = {0: 0, 2052: 0x00F000, 4100: 0xFF1000}
    write_rows(folder / "chain_in.txt", [(n, int(n in loads), loads.get(n, 0), i, q) for n, (i, q) in enumerate(adc)])
    write_rows(folder / "chain_out.txt", [(m, i, q) for m, (i, q) in enumerate(input_stage(adc.tolist(), loads))])


if __name__ == "__main__":
    main(case_folder(*(sys.argv[1:] or ["input_stage", "model"])))
