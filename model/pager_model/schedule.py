SLOT_SAMPLES = 512
SLIP_INDEX = 8
SEARCH_START = 292
BANK_SLOTS = 36
SLOT_WORDS = 14


class SampleWriter:
    """Writes decimated samples into the two banks. A slip request applies at j = 8 of the next slot."""

    def __init__(self):
        self.banks = [[(0, 0)] * SLOT_SAMPLES for _ in range(2)]
        self.bank = 0
        self.j = 0
        self.slot = 0
        self.pending_slip = 0
        self.slip_applied = False

    def request_slip(self, direction):
        self.pending_slip = direction

    def push(self, sample):
        """Returns the addresses written for this sample (none for a dropped one)."""
        if self.j == 0:
            self.slip_applied = False
        written = []
        if self.j == SLIP_INDEX and self.pending_slip:
            direction = self.pending_slip
            self.pending_slip = 0
            self.slip_applied = True
            if direction > 0:
                return written
            self.banks[self.bank][self.j] = sample
            written.append(self.j)
            self.j += 1

        self.banks[self.bank][self.j] = sample
        written.append(self.j)
        self.j += 1
        if self.j == SLOT_SAMPLES:
            self.j = 0
            self.bank ^= 1
            self.slot += 1
        return written


def synthesizer_word(syn_high, index):
    return (syn_high & 0xFFFF) << 8 | (index & 0xFF)


def synthesizer_bits(syn_high, index):
    """The 24 bits in the order they leave on syn_data, MSB first."""
    word = synthesizer_word(syn_high, index)
    return [(word >> (23 - i)) & 1 for i in range(24)]


def symbol_address(slot_count):
    """Symbol bank and first word of the n-th slot that produced symbols, with the host keeping up."""
    bank = (slot_count // BANK_SLOTS) % 2
    return bank, SLOT_WORDS * (slot_count % BANK_SLOTS)
