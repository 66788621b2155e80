from .numeric import rotate, saturate, unsigned

HALFBAND = (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3)


class CarrierNco:
    def __init__(self):
        self.phase = 0
        self.freq = 0

    def load(self, freq):
        self.freq = unsigned(freq, 24)
        self.phase = 0

    def step(self, adc_i, adc_q):
        result = rotate(adc_i, adc_q, self.phase >> 16)
        self.phase = (self.phase + self.freq) & 0xFFFFFF
        return result


class HalfbandDecimator:
    """One rail. Inputs are counted from reset, and an output follows every odd input."""

    def __init__(self):
        self.history = [0] * len(HALFBAND)
        self.count = 0

    def push(self, x):
        self.history.insert(0, x)
        self.history.pop()
        odd = self.count & 1
        self.count += 1
        if not odd:
            return None
        total = sum(h * v for h, v in zip(HALFBAND, self.history))
        return saturate((total + 256) >> 9, 9)


class InputStage:
    """ADC samples in, decimated 5 Msps samples out.

    A load writes the NCO's load register. The word applies from the next ADC sample whose index, counted
    from reset as the halfband inputs are, is a multiple of 4, and the phase restarts at zero there.
    """

    def __init__(self):
        self.nco = CarrierNco()
        self.stages = [[HalfbandDecimator(), HalfbandDecimator()] for _ in range(2)]
        self.adc_count = 0
        self.scheduled = None
        self.pending = None

    def load(self, freq):
        self.pending = freq

    def schedule_load(self, adc_index, freq):
        """Write the load register just before ADC sample adc_index enters."""
        self.scheduled = (adc_index, freq)

    def push(self, adc_i, adc_q):
        if self.scheduled is not None and self.scheduled[0] <= self.adc_count:
            self.load(self.scheduled[1])
            self.scheduled = None
        if self.pending is not None and self.adc_count % 4 == 0:
            self.nco.load(self.pending)
            self.pending = None
        self.adc_count += 1

        sample = self.nco.step(adc_i, adc_q)
        for rails in self.stages:
            outputs = [rails[0].push(sample[0]), rails[1].push(sample[1])]
            if outputs[0] is None:
                return None
            sample = tuple(outputs)
        return sample


def input_stage(adc_samples, loads=None):
    """Run a whole stream. loads maps an ADC sample index to the freq word written just before it."""
    stage = InputStage()
    loads = loads or {}
    outputs = []
    for n, (adc_i, adc_q) in enumerate(adc_samples):
        if n in loads:
            stage.load(loads[n])
        sample = stage.push(adc_i, adc_q)
        if sample is not None:
            outputs.append(sample)
    return outputs
