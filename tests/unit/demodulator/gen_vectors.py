#!/usr/bin/env python3
import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import pager_model  # noqa: E402

SLOT_SAMPLES = 512
UW_SYMBOLS = 64
PAYLOAD_SYMBOLS = 52
SYMBOLS = UW_SYMBOLS + PAYLOAD_SYMBOLS
SLOT_WORDS = 14
BANK_SLOTS = 36

BIN_STEP = 0x0200
KP_SHIFT = 3
KI_SHIFT = 9
SOFT_SHIFT = 5
LOOP_GAIN = (SOFT_SHIFT << 8) | (KI_SHIFT << 4) | KP_SHIFT

CASES_DIR = ROOT / "tests" / "cases" / "demodulator"
MODEL_CASES = ("clean", "late", "early", "gains", "saturating", "noise")


# DATAPATH FORMULAS

def sincos(index):
    angle = 2 * math.pi * index / 256
    return math.floor(127 * math.cos(angle) + 0.5), math.floor(127 * math.sin(angle) + 0.5)


def saturate(value, low, high):
    return max(low, min(high, value))


def interpolate(samples, p, mu):
    if mu >= 0:
        return samples[p] + ((mu * (samples[p + 1] - samples[p])) >> 8)
    return samples[p] + ((mu * (samples[p] - samples[p - 1])) >> 8)


def sign(value):
    return (value > 0) - (value < 0)


def initial_frequency(b_best, dq, bin_step):
    return ((b_best - 8) * bin_step + dq * (bin_step >> 2)) & 0xFFFF


def demodulate(samples_i, samples_q, result, uw_bits, bin_step, kp, ki, soft_shift):
    mu = result["mu"]
    frequency = initial_frequency(result["b_best"], result["dq"], bin_step)
    phase = 0
    previous = (0, 0)
    soft = []
    trace = []
    for k in range(SYMBOLS):
        p = 32 + 4 * k + result["t_best"]
        y_i = interpolate(samples_i, p, mu)
        y_q = interpolate(samples_q, p, mu)
        middle_i = interpolate(samples_i, p - 2, mu)
        middle_q = interpolate(samples_q, p - 2, mu)
        if k >= 1:
            timing_error = (y_i - previous[0]) * middle_i + (y_q - previous[1]) * middle_q
            mu = saturate(mu - sign(timing_error), -128, 127)
        previous = (y_i, y_q)

        cos_value, sin_value = sincos(phase >> 8)
        z_i = (y_i * cos_value + y_q * sin_value) >> 7
        z_q = (y_q * cos_value - y_i * sin_value) >> 7
        if k < UW_SYMBOLS:
            a_i = -1 if uw_bits[2 * k + 1] else 1
            a_q = -1 if uw_bits[2 * k] else 1
        else:
            a_i = -1 if z_i < 0 else 1
            a_q = -1 if z_q < 0 else 1
        scaled_error = (a_i * z_q - a_q * z_i) * 256
        frequency = (frequency + (scaled_error >> ki)) & 0xFFFF
        phase = (phase + frequency + (scaled_error >> kp)) & 0xFFFF
        trace.append((y_i, y_q, z_i, z_q, mu, phase))
        if k >= UW_SYMBOLS:
            soft.append((saturate(z_i >> soft_shift, -8, 7), saturate(z_q >> soft_shift, -8, 7)))
    return soft, trace


def slot_words(result, slip, soft):
    flags = result["detected"] | (result["state_reset"] << 1) | (slip << 2)
    words = [(result["slot_number"] << 16) | (result["freq_index"] << 8) | flags]
    for w in range(PAYLOAD_SYMBOLS // 4):
        word = 0
        for s_i, s_q in soft[4 * w:4 * w + 4]:
            word = (word << 8) | ((s_i & 0xF) << 4) | (s_q & 0xF)
        words.append(word)
    return words


# TEST SIGNAL

def raised_cosine(t, beta=0.5):
    if abs(t) < 1e-9:
        return 1.0
    if abs(abs(2 * beta * t) - 1) < 1e-9:
        return math.pi / 4 * math.sin(math.pi / (2 * beta)) / (math.pi / (2 * beta))
    return math.sin(math.pi * t) / (math.pi * t) * math.cos(math.pi * beta * t) / (1 - (2 * beta * t) ** 2)


def make_slot(rng, uw_bits, delay, frequency, uw_phase, amplitude, noise):
    symbols = [(-1 if uw_bits[2 * k + 1] else 1, -1 if uw_bits[2 * k] else 1) for k in range(UW_SYMBOLS)]
    symbols += [(rng.choice((1, -1)), rng.choice((1, -1))) for _ in range(PAYLOAD_SYMBOLS)]
    samples_i = []
    samples_q = []
    for n in range(SLOT_SAMPLES):
        real = 0.0
        imaginary = 0.0
        for k, (a_i, a_q) in enumerate(symbols):
            t = (n - (32 + 4 * k + delay)) / 4
            if abs(t) < 6:
                h = raised_cosine(t)
                real += a_i * h
                imaginary += a_q * h
        angle = uw_phase + 2 * math.pi * frequency / 65536 * (n - 32) / 4
        c = math.cos(angle)
        s = math.sin(angle)
        x_i = amplitude * (real * c - imaginary * s) + rng.gauss(0, noise)
        x_q = amplitude * (real * s + imaginary * c) + rng.gauss(0, noise)
        samples_i.append(saturate(round(x_i), -256, 255))
        samples_q.append(saturate(round(x_q), -256, 255))
    return symbols[UW_SYMBOLS:], samples_i, samples_q


def expected_soft(case):
    """Soft symbols from the reference model, checked against the formulas above."""
    samples_i, samples_q = case["samples"]
    bank = list(zip(samples_i, samples_q))
    result = case["result"]
    reference = pager_model.demodulate(bank, result["t_best"], result["b_best"], result["dq"], result["mu"],
                                       case["uw_words"], case["bin_step"], case["loop_gain"])
    gain = case["loop_gain"]
    own, _ = demodulate(samples_i, samples_q, result, uw_bit_list(case["uw_words"]), case["bin_step"],
                        gain & 0xF, (gain >> 4) & 0xF, (gain >> 8) & 0xF)
    if own != reference.soft:
        sys.exit("the reference model and the specification formulas disagree")
    return reference.soft


def uw_bit_list(uw_words):
    bits = [0] * (2 * UW_SYMBOLS)
    for w, word in enumerate(uw_words):
        for position in range(8):
            k = 8 * w + position
            bits[2 * k + 1] = (word >> (15 - 2 * position)) & 1
            bits[2 * k] = (word >> (14 - 2 * position)) & 1
    return bits


def make_case(rng, uw_words, t_best, uw_phase_degrees):
    mu_true = rng.randint(-100, 100)
    b_best = rng.randint(0, 15)
    dq = rng.choice((-1, 0, 1))
    frequency = (b_best - 8) * BIN_STEP + dq * (BIN_STEP >> 2) + rng.randint(-24, 24)
    payload, samples_i, samples_q = make_slot(rng, uw_bit_list(uw_words), t_best + mu_true / 256, frequency,
                                              math.radians(uw_phase_degrees), 110, 2.5)
    result = {
        "t_best": t_best,
        "mu": saturate(mu_true + rng.randint(-16, 16), -128, 127),
        "b_best": b_best,
        "dq": dq,
    }
    case = {"name": f"phase {uw_phase_degrees:.1f}", "result": result, "payload": payload,
            "samples": (samples_i, samples_q), "uw_words": uw_words, "bin_step": BIN_STEP,
            "loop_gain": LOOP_GAIN}
    case["soft"] = expected_soft(case)
    case["errors"] = decision_errors(case["soft"], payload)
    return case


def decision_errors(soft, payload):
    return sum(1 for (s_i, s_q), (a_i, a_q) in zip(soft, payload)
               if (s_i < 0) != (a_i < 0) or (s_q < 0) != (a_q < 0))


def model_case(name):
    folder = CASES_DIR / "model"
    rows = [[int(v) for v in line.split()] for line in open(folder / f"{name}_bank.txt")]
    config = [int(line) for line in open(folder / f"{name}_config.txt")]
    uw_words = tuple(config[:8])
    t_best, b_best, dq, mu, bin_step, loop_gain = config[8:14]
    case = {"name": f"model {name}", "result": {"t_best": t_best, "mu": mu, "b_best": b_best, "dq": dq},
            "payload": None, "samples": ([r[0] for r in rows], [r[1] for r in rows]), "uw_words": uw_words,
            "bin_step": bin_step, "loop_gain": loop_gain, "errors": "-"}
    case["soft"] = expected_soft(case)

    # A slot of noise alone has no transmitted symbols to compare with.
    payload_file = folder / f"{name}_payload.txt"
    if payload_file.exists():
        bits = [[int(v) for v in line.split()] for line in open(payload_file)]
        case["payload"] = [(-1 if b_i else 1, -1 if b_q else 1) for b_i, b_q in bits]
        case["errors"] = decision_errors(case["soft"], case["payload"])
    words = [int(line) for line in open(folder / f"{name}_words.txt")]
    if words[1:] != slot_words(dict(case["result"], detected=0, slot_number=0, freq_index=0, state_reset=0),
                               0, case["soft"])[1:]:
        sys.exit(f"model case {name} words differ from its soft symbols")
    return case


# SYMBOL BANK HANDOFF

class BankModel:
    def __init__(self):
        self.fill_bank = 0
        self.slots = 0
        self.free = [True, True]

    def acknowledge(self, bank):
        self.free[bank] = True

    def begin(self):
        if self.slots < BANK_SLOTS:
            return self.fill_bank, self.slots * SLOT_WORDS, None
        if self.free[1 - self.fill_bank]:
            self.fill_bank ^= 1
            self.slots = 0
            return self.fill_bank, 0, None
        return None, None, ("overflow", 0)

    def finish(self):
        self.slots += 1
        if self.slots == BANK_SLOTS:
            self.free[self.fill_bank] = False
            return ("ready", self.fill_bank)
        return None


def hard_pattern(payload, word):
    pattern = 0
    for a_i, a_q in payload[4 * word:4 * word + 4]:
        pattern = (pattern << 2) | ((a_i < 0) << 1) | (a_q < 0)
    return pattern


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=CASES_DIR)
    parser.add_argument("--seed", type=int, default=2024)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    uw_words = tuple(rng.randint(0, 0xFFFF) for _ in range(8))

    # One random phase in each 30 degree sector, then the quadrant edges
    phases = [30 * sector + rng.uniform(0, 30) for sector in range(12)] + [0, 90, 180, 270]
    cases = [make_case(rng, uw_words, index % 9 - 4, phase) for index, phase in enumerate(phases)]
    cases += [model_case(name) for name in MODEL_CASES]
    for index, case in enumerate(cases):
        print(f"case {index:2d} ({case['name']}): t {case['result']['t_best']:2d}, mu {case['result']['mu']:4d}, "
              f"payload decision errors {case['errors']}")
        if case["errors"] not in (0, "-"):
            sys.exit(f"case {index} does not decode its payload")

    # SLOT SCHEDULE
    # Slot 5 has no search (hopping off), slot 9 is void. Bank 0 is released late, so bank 1
    # fills and two slots overflow before the host's release is seen.
    slot_count = 118
    schedule = []
    for slot in range(slot_count):
        entry = {
            "case": slot % len(cases),
            "search": 0 if slot in (5, slot_count - 1) else 1,
            "void": 1 if slot == 9 else 0,
            "detected": 0 if slot % 7 == 3 else 1,
            "slot_number": (1000 + slot) & 0xFFFF,
            "freq_index": rng.randint(0, 255),
            "state_reset": 1 if slot % 11 == 4 else 0,
            "slip": 1 if slot % 5 == 2 else 0,
            "ack_bank": -1,
            "ack_index": 0,
        }
        schedule.append(entry)

    bank = BankModel()
    writes = []
    events = []
    overflow_slots = 0
    for slot in range(1, slot_count):
        previous = schedule[slot - 1]
        if previous["search"] and not previous["void"]:
            target, base, event = bank.begin()
            if event:
                events.append((slot, 1, 0))
                overflow_slots += 1
                if overflow_slots == 2:
                    schedule[slot]["ack_bank"] = 0
                    schedule[slot]["ack_index"] = 400
            else:
                case = cases[previous["case"]]
                result = dict(case["result"], detected=previous["detected"], slot_number=previous["slot_number"],
                              freq_index=previous["freq_index"], state_reset=previous["state_reset"])
                words = slot_words(result, previous["slip"], case["soft"])
                for w, word in enumerate(words):
                    hard = hard_pattern(case["payload"], w - 1) if w and case["payload"] else -1
                    writes.append((slot, target, base + w, word, hard))
                ready = bank.finish()
                if ready:
                    events.append((slot, 0, ready[1]))
        if slot == 100:
            schedule[slot]["ack_bank"] = 1
            schedule[slot]["ack_index"] = 100
        if schedule[slot]["ack_bank"] >= 0:
            bank.acknowledge(schedule[slot]["ack_bank"])
    if overflow_slots != 2:
        sys.exit(f"schedule gives {overflow_slots} overflow slots instead of 2")

    # FILES
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "config.txt", "w") as f:
        f.write(f"{slot_count} {len(cases)} {len(writes)} {len(events)}\n")
    with open(out / "cases.txt", "w") as f:
        for case in cases:
            result = case["result"]
            f.write(" ".join(str(v) for v in (result["t_best"], result["mu"], result["b_best"], result["dq"],
                                              case["bin_step"], case["loop_gain"]) + case["uw_words"]) + "\n")
    with open(out / "samples.txt", "w") as f:
        for case in cases:
            for s_i, s_q in zip(*case["samples"]):
                f.write(f"{s_i} {s_q}\n")
    with open(out / "slots.txt", "w") as f:
        for entry in schedule:
            f.write(" ".join(str(v) for v in (
                entry["case"], entry["search"], entry["void"], entry["detected"], entry["slot_number"],
                entry["freq_index"], entry["state_reset"], entry["slip"], entry["ack_bank"],
                entry["ack_index"])) + "\n")
    with open(out / "writes.txt", "w") as f:
        for slot, target, address, word, hard in writes:
            f.write(f"{slot} {target} {address} {word} {hard}\n")
    with open(out / "events.txt", "w") as f:
        for slot, kind, target in events:
            f.write(f"{slot} {kind} {target}\n")
    print(f"{slot_count} slots, {len(writes)} symbol words, {len(events)} bank events")


if __name__ == "__main__":
    main()
