#!/usr/bin/env python3
# Bank unit bench program

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from aksu_model import CANONICAL_NAN, SIGN, fma32, key32, recip32  # noqa: E402

ROWS = 256
COLS = 16
WORDS = 8

OP_NONE = 0
OP_EXCH_SRC = 3
OP_EXCH_DST = 4
OP_EXCH_SELF = 5

# Crossbar traffic seen by the bank in a column
XIN_NONE = 0
XIN_PIVOT = 1
XIN_PIVOT_WRITE = 2
XIN_WRITE = 3

# Column plan: bank index, kind of exchange, pivot row p (global), zero pivot
COLUMNS = [
    (0, "dst", 4 * 45 + 1, False),
    (0, "src", 4 * 37, False),
    (2, "src", 2, False),
    (1, "none", 4 * 60 + 2, False),
    (0, "self", 4 * 100, False),
    (2, "none", 4 * 9 + 3, False),
    (2, "src", 6, False),
    (3, "dst", 4 * 130, False),
    (0, "self", 4 * 201, False),
    (1, "src", 9, True),
    (0, "none", 10, True),
    (3, "self", 4 * 77 + 3, False),
    (1, "src", 4 * 250 + 1, False),
    (1, "dst", 4 * 3 + 2, False),
    (0, "none", 4 * 5 + 1, False),
    (3, "src", 15, False),
]


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


class Program:
    def __init__(self, seed):
        self.rand = random.Random(seed)
        self.lines = []
        self.memory = [[0] * COLS for _ in range(ROWS)]

    # Values, mostly moderate normals with a few special ones
    def value(self):
        rand = self.rand
        pick = rand.random()
        if pick < 0.005:
            return pack(rand.getrandbits(1), 0, 0)
        if pick < 0.010:
            return pack(rand.getrandbits(1), 0, rand.randint(1, 0x7FFFFF))
        if pick < 0.013:
            return pack(rand.getrandbits(1), 255, 0)
        if pick < 0.015:
            return pack(rand.getrandbits(1), 255, rand.randint(1, 0x7FFFFF))
        return pack(rand.getrandbits(1), rand.randint(118, 136), rand.getrandbits(23))

    def normal(self):
        rand = self.rand
        return pack(rand.getrandbits(1), rand.randint(118, 136), rand.getrandbits(23))

    def large(self):
        rand = self.rand
        return pack(rand.getrandbits(1), rand.randint(137, 140), rand.getrandbits(23))

    # Update matrix: normals with zeros and subnormals planted anywhere, and
    # infinities and NaNs only in the last two columns, where they cannot
    # take over every later candidate
    def update_matrix(self):
        rand = self.rand
        for row in range(ROWS):
            self.write_row(row, [self.normal() for _ in range(COLS)])
        planted = [
            (pack(0, 0, 0), rand.randrange(COLS)),
            (pack(1, 0, 0), rand.randrange(COLS)),
            (pack(0, 0, 0x400000), rand.randrange(COLS)),
            (pack(1, 0, 0x000123), rand.randrange(COLS)),
            (pack(0, 255, 0), 14),
            (pack(1, 255, 0), 15),
            (CANONICAL_NAN, 15),
            (pack(0, 255, 0x000055), 15),
        ]
        for index, (bits, column) in enumerate(planted):
            row = rand.randrange(40, ROWS)
            self.memory[row][column] = bits
            word = column // 2
            self.write(row, word, self.word(row, word))

    def word(self, row, word):
        return (self.memory[row][2 * word + 1] << 32) | self.memory[row][2 * word]

    def comment(self, text):
        self.lines.append(f"M {text.replace(' ', '_')}")

    # Operations
    def write(self, row, word, data):
        self.memory[row][2 * word] = data & 0xFFFFFFFF
        self.memory[row][2 * word + 1] = data >> 32
        self.lines.append(f"W {row:x} {word:x} {data:016x}")

    def write_row(self, row, values):
        for word in range(WORDS):
            self.write(row, word, (values[2 * word + 1] << 32) | values[2 * word])

    def read(self, row, word):
        self.lines.append(f"R {row:x} {word:x} {self.word(row, word):016x}")

    def read_all(self):
        order = [(row, word) for row in range(ROWS) for word in range(WORDS)]
        self.rand.shuffle(order)
        for row, word in order:
            self.read(row, word)

    def write_then_read(self, row, word, data):
        self.memory[row][2 * word] = data & 0xFFFFFFFF
        self.memory[row][2 * word + 1] = data >> 32
        self.lines.append(f"T {row:x} {word:x} {data:016x}")

    def search(self):
        best_row = 0
        best_key = key32(self.memory[0][0])
        for row in range(1, ROWS):
            key = key32(self.memory[row][0])
            if key > best_key:
                best_key = key
                best_row = row
        self.lines.append(f"S {self.memory[best_row][0]:08x} {best_row:x}")

    def set_column0(self, values):
        for row in range(ROWS):
            self.memory[row][0] = values[row]
            self.write(row, 0, self.word(row, 0))

    # One column as seen by bank `bank`
    def column(self, k, bank, kind, pivot_global, zero):
        rand = self.rand
        first = (k - bank) // 4 + 1 if k >= bank else 0
        local_k = k // 4
        local_p = pivot_global // 4
        xin_words = [0] * WORDS
        xout_words = [0] * WORDS
        command = OP_NONE
        command_row = 0
        command_row2 = 0
        xin_mode = XIN_PIVOT
        xin_row = 0

        # Pivot row from elsewhere for banks that do not hold it, with a
        # large pivot so that the values stay finite over 16 columns
        foreign = [self.normal() for _ in range(COLS)]
        foreign[k] = self.large()
        if kind in ("src", "self") and not zero:
            self.memory[local_p][k] = self.large()
            word = k // 2
            self.write(local_p, word, self.word(local_p, word))

        if kind == "none":
            pivot = foreign
        elif kind == "dst":
            assert k % 4 == bank and pivot_global % 4 != bank
            pivot = foreign
            command = OP_EXCH_DST
            command_row = local_k
            xin_mode = XIN_PIVOT_WRITE
            xin_row = local_k
            xout_words = [self.word(local_k, word) for word in range(WORDS)]
            self.memory[local_k] = list(pivot)
        elif kind == "src" and pivot_global == k:
            assert k % 4 == bank
            command = OP_EXCH_SRC
            command_row = local_k
            xin_mode = XIN_NONE
            if zero:
                self.memory[local_k][k] = pack(rand.getrandbits(1), 0, rand.randint(0, 0x7FFFFF))
                word = k // 2
                self.write(local_k, word, self.word(local_k, word))
            pivot = list(self.memory[local_k])
            xout_words = [self.word(local_k, word) for word in range(WORDS)]
        elif kind == "src":
            assert pivot_global % 4 == bank and k % 4 != bank
            command = OP_EXCH_SRC
            command_row = local_p
            xin_mode = XIN_WRITE
            xin_row = local_p
            pivot = list(self.memory[local_p])
            xout_words = [self.word(local_p, word) for word in range(WORDS)]
            old_k = [self.value() for _ in range(COLS)]
            self.memory[local_p] = old_k
        elif kind == "self":
            assert pivot_global % 4 == bank and k % 4 == bank
            command = OP_EXCH_SELF
            command_row = local_p
            command_row2 = local_k
            xin_mode = XIN_NONE
            pivot = list(self.memory[local_p])
            xout_words = [self.word(local_p, word) for word in range(WORDS)]
            self.memory[local_p] = list(self.memory[local_k])
            self.memory[local_k] = list(pivot)
        else:
            raise ValueError(kind)

        if xin_mode == XIN_WRITE:
            xin_words = [(self.memory[local_p][2 * w + 1] << 32) | self.memory[local_p][2 * w] for w in range(WORDS)]
        elif xin_mode != XIN_NONE:
            xin_words = [(pivot[2 * w + 1] << 32) | pivot[2 * w] for w in range(WORDS)]

        if zero:
            pivot[k] = pack(rand.getrandbits(1), 0, rand.randint(0, 0x7FFFFF)) if kind != "src" else pivot[k]
            if xin_mode in (XIN_PIVOT, XIN_PIVOT_WRITE):
                word = k // 2
                xin_words[word] = (pivot[2 * word + 1] << 32) | pivot[2 * word]
        recip = recip32(pivot[k])

        # Scale and update the bank's rows from `first` on
        for row in range(first, ROWS):
            values = self.memory[row]
            if not zero:
                values[k] = fma32(values[k], recip, SIGN)
            negated = values[k] ^ SIGN
            for j in range(k + 1, COLS):
                values[j] = fma32(negated, pivot[j], values[j])

        cand_value = 0
        cand_row = 0
        check = k < COLS - 1
        if check:
            best_key = -1
            for row in range(first, ROWS):
                key = key32(self.memory[row][k + 1])
                if key > best_key:
                    best_key = key
                    cand_row = row
            cand_value = self.memory[cand_row][k + 1]

        # Crossbar timing: first word, spacing and the gap to piv_valid
        xin_start = rand.choice([6, 6, 7, 9])
        xin_step = rand.choice([1, 1, 2])
        pivot_gap = rand.choice([0, 1, 1, 4])

        self.comment(f"column {k} bank {bank} {kind} first {first}{' zero pivot' if zero else ''}")
        self.lines.append(
            f"C {k:x} {recip:08x} {int(zero):x} {first:x} {command:x} {command_row:x} {command_row2:x} "
            f"{xin_mode:x} {xin_row:x} {int(check):x} {cand_value:08x} {cand_row:x} "
            f"{xin_start:x} {xin_step:x} {pivot_gap:x}")
        self.lines.append("X " + " ".join(f"{word:016x}" for word in xin_words))
        self.lines.append("Y " + " ".join(f"{word:016x}" for word in xout_words))

    # Reset in mid-update, then an access in the first cycle after it
    def reset_during_update(self, cycles):
        k = 3
        first = 1
        pivot = [self.normal() for _ in range(COLS)]
        pivot[k] = self.large()
        words = [(pivot[2 * w + 1] << 32) | pivot[2 * w] for w in range(WORDS)]
        self.comment("reset in mid-update")
        self.lines.append(f"Z {k:x} {recip32(pivot[k]):08x} {first:x} {cycles:x} {self.word(0, 0):016x}")
        self.lines.append("X " + " ".join(f"{word:016x}" for word in words))
        for row in range(first, ROWS):
            self.memory[row] = [None] * COLS


def build(seed):
    program = Program(seed)
    rand = program.rand

    program.comment("load")
    for row in range(ROWS):
        program.write_row(row, [program.value() for _ in range(COLS)])
    program.comment("read back")
    program.read_all()

    program.comment("write then read four edges later")
    for _ in range(48):
        row = rand.randrange(ROWS)
        word = rand.randrange(WORDS)
        program.write_then_read(row, word, (program.value() << 32) | program.value())

    program.comment("search random")
    program.search()

    program.comment("search ties")
    column = [program.normal() for _ in range(ROWS)]
    top = pack(0, 200, 0x123456)
    for row in (17, 90, 200):
        column[row] = top
    column[5] = top | SIGN
    program.set_column0(column)
    program.search()

    program.comment("search zeros and subnormals")
    column = [pack(rand.getrandbits(1), 0, rand.choice([0, rand.randint(1, 0x7FFFFF)])) for _ in range(ROWS)]
    column[0] = SIGN
    program.set_column0(column)
    program.search()

    program.comment("search subnormal below zero row")
    column = [pack(rand.getrandbits(1), 0, rand.randint(1, 0x7FFFFF)) for _ in range(ROWS)]
    column[0] = pack(0, 0, 0x7FFFFF)
    column[130] = pack(1, 1, 0)
    program.set_column0(column)
    program.search()

    program.comment("search NaN and infinity")
    column = [program.normal() for _ in range(ROWS)]
    column[3] = pack(0, 255, 0)
    column[100] = pack(0, 255, 1)
    column[50] = CANONICAL_NAN | 0x1234
    column[12] = CANONICAL_NAN | 0x1234 | SIGN
    program.set_column0(column)
    program.search()

    program.comment("reload")
    program.update_matrix()
    program.search()

    for k, (bank, kind, pivot, zero) in enumerate(COLUMNS):
        program.column(k, bank, kind, pivot, zero)
        program.comment(f"read back after column {k}")
        program.read_all()

    program.reset_during_update(300)
    program.comment("reload after reset")
    program.update_matrix()
    program.search()
    program.column(0, 3, "none", 4 * 8 + 1, False)
    program.comment("read back after reset")
    program.read_all()
    program.lines.append("E")
    return program.lines


def main():
    parser = argparse.ArgumentParser(description="Write the bank unit bench program")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"lu_bank_cases: seed {args.seed}")
    lines = build(args.seed)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"lu_bank_cases: {len(lines)} operations in {args.out}")


if __name__ == "__main__":
    main()
