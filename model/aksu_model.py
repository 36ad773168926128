# Aksu-LUF reference model

import numpy as np

ROWS = 1024
COLS = 16

SIGN = 0x80000000
MAGNITUDE = 0x7FFFFFFF
POSITIVE_INFINITY = 0x7F800000
CANONICAL_NAN = 0x7FC00000
HIDDEN = 0x800000
FRACTION = 0x7FFFFF
NEGATIVE_ZERO = SIGN


def round_pack(sign, mantissa, exponent, sticky=False):
    # Pack sign * (mantissa + sticky) * 2^exponent, where mantissa > 0 and a
    # set sticky marks a nonzero remainder below its last bit.
    length = mantissa.bit_length()
    if length > 24:
        shift = length - 24
        kept = mantissa >> shift
        rest = mantissa - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (sticky or kept & 1)):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
        exponent += shift
    else:
        if sticky:
            raise ValueError("sticky needs more than 24 bits of mantissa")
        kept = mantissa << (24 - length)
        exponent -= 24 - length

    # Flush below 2^-126 and saturate at 2^128
    biased = exponent + 150
    if biased <= 0:
        return sign << 31
    if biased >= 255:
        return (sign << 31) | POSITIVE_INFINITY
    return (sign << 31) | (biased << 23) | (kept & FRACTION)


def fma32(a, b, c):
    a_exponent = (a >> 23) & 0xFF
    b_exponent = (b >> 23) & 0xFF
    c_exponent = (c >> 23) & 0xFF
    product_sign = (a ^ b) >> 31
    c_sign = c >> 31

    # Return the canonical NaN for any NaN operand
    if a_exponent == 255 and a & FRACTION:
        return CANONICAL_NAN
    if b_exponent == 255 and b & FRACTION:
        return CANONICAL_NAN
    if c_exponent == 255 and c & FRACTION:
        return CANONICAL_NAN

    # Infinite product
    if a_exponent == 255 or b_exponent == 255:
        if a_exponent == 0 or b_exponent == 0:
            return CANONICAL_NAN
        if c_exponent == 255 and c_sign != product_sign:
            return CANONICAL_NAN
        return (product_sign << 31) | POSITIVE_INFINITY

    # Infinite addend
    if c_exponent == 255:
        return (c_sign << 31) | POSITIVE_INFINITY

    # Zero product, where a subnormal reads as zero
    if a_exponent == 0 or b_exponent == 0:
        if c_exponent == 0:
            if product_sign == c_sign:
                return product_sign << 31
            return 0
        return c

    product = ((a & FRACTION) | HIDDEN) * ((b & FRACTION) | HIDDEN)
    product_exponent = a_exponent + b_exponent - 300
    if c_exponent == 0:
        return round_pack(product_sign, product, product_exponent)

    # Align both terms to the lower exponent and add exactly
    addend = (c & FRACTION) | HIDDEN
    addend_exponent = c_exponent - 150
    if product_exponent >= addend_exponent:
        product <<= product_exponent - addend_exponent
        exponent = addend_exponent
    else:
        addend <<= addend_exponent - product_exponent
        exponent = product_exponent
    if product_sign:
        product = -product
    if c_sign:
        addend = -addend
    total = product + addend

    # Give +0 to an exact cancellation
    if total == 0:
        return 0
    if total < 0:
        return round_pack(1, -total, exponent)
    return round_pack(0, total, exponent)


def recip32(x):
    exponent = (x >> 23) & 0xFF
    sign = x >> 31
    if exponent == 255:
        if x & FRACTION:
            return CANONICAL_NAN
        return sign << 31
    if exponent == 0:
        return (sign << 31) | POSITIVE_INFINITY

    # Divide 2^50 by the mantissa, which leaves 27 or 28 quotient bits
    mantissa = (x & FRACTION) | HIDDEN
    quotient, remainder = divmod(1 << 50, mantissa)
    return round_pack(sign, quotient, 100 - exponent, remainder != 0)


def key32(x):
    if x & POSITIVE_INFINITY == 0:
        return 0
    return x & MAGNITUDE


def factor(panel):
    values = np.asarray(panel, dtype=np.uint32)
    if values.shape != (ROWS, COLS):
        raise ValueError(f"panel must be {ROWS}x{COLS}, got {values.shape}")
    rows = values.tolist()
    pivots = []
    singular = None

    for k in range(COLS):
        # Search rows k and below, the lowest row winning a tie
        pivot_index = k
        best_key = key32(rows[k][k])
        for i in range(k + 1, ROWS):
            key = key32(rows[i][k])
            if key > best_key:
                best_key = key
                pivot_index = i
        pivots.append(pivot_index)

        # Exchange whole rows
        if pivot_index != k:
            rows[k], rows[pivot_index] = rows[pivot_index], rows[k]
        pivot_row = rows[k]

        zero_pivot = best_key == 0
        if zero_pivot and singular is None:
            singular = k
        reciprocal = recip32(pivot_row[k])

        # Scale and update the rows below
        update_columns = range(k + 1, COLS)
        for i in range(k + 1, ROWS):
            row = rows[i]
            if not zero_pivot:
                row[k] = fma32(row[k], reciprocal, NEGATIVE_ZERO)
            negated = row[k] ^ SIGN
            for j in update_columns:
                row[j] = fma32(negated, pivot_row[j], row[j])

    return np.array(rows, dtype=np.uint32), pivots, singular


def singular_word(singular):
    if singular is None:
        return 0
    return SIGN | singular


def bits_to_float(bits):
    return np.asarray(bits, dtype=np.uint32).view(np.float32)


def float_to_bits(values):
    return np.asarray(values, dtype=np.float32).view(np.uint32)


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0]
            words.extend(int(token, 16) for token in text.split())
    return words


def write_hex(path, lines, header):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        for line in lines:
            if isinstance(line, int):
                handle.write(f"{line:08x}\n")
            else:
                handle.write(" ".join(f"{word:08x}" for word in line) + "\n")
