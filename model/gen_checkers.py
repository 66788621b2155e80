import sys

import numpy as np

from pager_model import parity
from pager_model.vectors import case_folder, write_rows


def word_rows(words, byte_count):
    rows = []
    for word in words:
        z0, z1 = parity.check_word(word, byte_count)
        rows.append((word, z0, z1, int(parity.is_code_word((z0, z1)))))
    return rows


def corrupted(word, rng, bits):
    for position in rng.choice(bits, size=int(rng.integers(1, 4)), replace=False):
        word ^= 1 << int(position)
    return word


def main(folder):
    rng = np.random.default_rng(41)

    # byte f g odd
    write_rows(folder / "bytes.txt", [(b, *parity.parity_pair(b), int(parity.byte_is_odd(b))) for b in range(256)])

    # a0 a1 b0 b1 z0 z1
    rows = []
    for bits in range(16):
        a = (bits >> 3 & 1, bits >> 2 & 1)
        b = (bits >> 1 & 1, bits & 1)
        rows.append((*a, *b, *parity.two_rail_cell(a, b)))
    write_rows(folder / "cell.txt", rows)

    # data, invert -> stored word
    for byte_count, name in ((8, "encode64.txt"), (2, "encode16.txt")):
        bits = 7 * byte_count
        data = [0, (1 << bits) - 1] + [int(v) for v in rng.integers(0, 1 << bits, 200, dtype=np.uint64)]
        rows = [(d, invert, parity.encode(d, byte_count, bool(invert))) for d in data for invert in (0, 1)]
        write_rows(folder / name, rows)

    # word z0 z1 valid, good words and words with one to three flipped bits
    for byte_count, name in ((8, "tree64.txt"), (2, "tree16.txt")):
        bits = 8 * byte_count
        good = [parity.encode(int(d), byte_count) for d in rng.integers(0, 1 << (7 * byte_count), 300, dtype=np.uint64)]
        bad = [corrupted(w, rng, bits) for w in good]
        words = [parity.encode(0, byte_count), 0, (1 << bits) - 1] + good + bad
        write_rows(folder / name, word_rows(words, byte_count))


if __name__ == "__main__":
    main(case_folder(*(sys.argv[1:] or ["checkers"])))
