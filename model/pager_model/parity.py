def xor_bits(value):
    return bin(value).count("1") & 1


def parity_bit(seven_bits):
    """Odd parity: the bit that makes the byte's XOR one."""
    return 1 - xor_bits(seven_bits & 0x7F)


def encode(data, byte_count, invert=False):
    word = 0
    for i in range(byte_count):
        low = (data >> (7 * i)) & 0x7F
        bit = parity_bit(low) ^ int(invert)
        word |= (low | bit << 7) << (8 * i)
    return word


def decode(word, byte_count):
    data = 0
    for i in range(byte_count):
        data |= ((word >> (8 * i)) & 0x7F) << (7 * i)
    return data


def byte_is_odd(byte):
    return xor_bits(byte & 0xFF) == 1


def word_is_good(word, byte_count):
    return all(byte_is_odd(word >> (8 * i)) for i in range(byte_count))


# TWO-RAIL CHECKING
def parity_pair(byte):
    return xor_bits(byte & 0x0F), xor_bits((byte >> 4) & 0x0F)


def two_rail_cell(a, b):
    a0, a1 = a
    b0, b1 = b
    return (a0 & b0) | (a1 & b1), (a0 & b1) | (a1 & b0)


def two_rail_tree(pairs):
    """Pairs are combined level by level, (0, 1), (2, 3) and so on, with an odd one passed up."""
    level = list(pairs)
    while len(level) > 1:
        combined = [two_rail_cell(level[i], level[i + 1]) for i in range(0, len(level) - 1, 2)]
        if len(level) % 2:
            combined.append(level[-1])
        level = combined
    return level[0]


def check_word(word, byte_count):
    """Final rail pair of the checker tree for a stored word. A code word (01 or 10) means good parity."""
    return two_rail_tree([parity_pair(word >> (8 * i)) for i in range(byte_count)])


def is_code_word(pair):
    return pair[0] != pair[1]


class CheckerMonitor:
    """Registered final rails with sticky seen-01 and seen-10 bits."""

    def __init__(self):
        self.rails = (0, 0)
        self.seen01 = 0
        self.seen10 = 0

    def capture(self, pair):
        self.rails = pair
        self.seen01 |= int(pair == (0, 1))
        self.seen10 |= int(pair == (1, 0))
        return is_code_word(pair)
