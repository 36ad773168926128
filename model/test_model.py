#!/usr/bin/env python3
# Reference model tests

import os
import random
import sys
import time
from fractions import Fraction

# Keep NumPy on one thread to share the machine
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

from aksu_model import (COLS, ROWS, bits_to_float, factor, float_to_bits,
                        fma32, key32, recip32)
from gen_cases import fma_inputs, recip_inputs

NAN_RESULT = 0x7FC00000
ONE = 0x3F800000
NEGATIVE_ZERO = 0x80000000
TWO = Fraction(2)

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"  FAIL {message}")
    return condition


# Exact arithmetic reference

def decode(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 255:
        return ("nan", sign, None) if fraction else ("inf", sign, None)
    if exponent == 0:
        return ("zero", sign, Fraction(0))
    value = (1 + Fraction(fraction, 1 << 23)) * TWO ** (exponent - 127)
    return ("number", sign, -value if sign else value)


def encode_rounded(value):
    # Round a nonzero rational to 24 significant bits, ties to even
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = 0
    while TWO ** exponent > magnitude:
        exponent -= 1
    while TWO ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / TWO ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    remainder = scaled - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 1 << 24:
        whole = 1 << 23
        exponent += 1
    rounded = whole * TWO ** (exponent - 23)
    if rounded < TWO ** -126:
        return sign << 31
    if rounded >= TWO ** 128:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | ((exponent + 127) << 23) | (whole - (1 << 23))


def reference_fma(a, b, c):
    (a_kind, a_sign, a_value), (b_kind, b_sign, b_value), (c_kind, c_sign, c_value) = map(decode, (a, b, c))
    if "nan" in (a_kind, b_kind, c_kind):
        return NAN_RESULT
    product_sign = a_sign ^ b_sign
    if a_kind == "inf" or b_kind == "inf":
        if a_kind == "zero" or b_kind == "zero":
            return NAN_RESULT
        if c_kind == "inf" and c_sign != product_sign:
            return NAN_RESULT
        return (product_sign << 31) | 0x7F800000
    if c_kind == "inf":
        return (c_sign << 31) | 0x7F800000
    product = a_value * b_value
    exact = product + c_value
    if exact == 0:
        if product == 0 and c_value == 0 and product_sign == c_sign:
            return product_sign << 31
        return 0
    return encode_rounded(exact)


def reference_recip(x):
    kind, sign, value = decode(x)
    if kind == "nan":
        return NAN_RESULT
    if kind == "inf":
        return sign << 31
    if kind == "zero":
        return (sign << 31) | 0x7F800000
    return encode_rounded(1 / value)


def compare_vectors(function, reference, vectors):
    return [(operands, function(*operands), reference(*operands))
            for operands in vectors if function(*operands) != reference(*operands)]


def own_fma_inputs(seed):
    rand = random.Random(seed)
    vectors = []
    for _ in range(4000):
        vectors.append(tuple(rand.getrandbits(32) for _ in range(3)))
    for _ in range(4000):
        # Keep operands close in scale so that most sums are ordinary
        operands = []
        for _ in range(3):
            operands.append((rand.getrandbits(1) << 31) | (rand.randint(100, 154) << 23) | rand.getrandbits(23))
        vectors.append(tuple(operands))
    return vectors


def unfused_fma(a, b, c):
    return fma32(fma32(a, b, NEGATIVE_ZERO), ONE, c)


def numpy_recip(x):
    with np.errstate(all="ignore"):
        return int(float_to_bits(np.float32(1.0) / bits_to_float(np.uint32(x))))


def test_arithmetic():
    print("arithmetic against exact rationals")
    start = time.time()
    vectors = [v for group in fma_inputs().values() for v in group] + own_fma_inputs(303)
    wrong = compare_vectors(fma32, reference_fma, vectors)
    for operands, got, expected in wrong[:5]:
        print(f"  fma {' '.join(f'{x:08x}' for x in operands)}: model {got:08x}, exact {expected:08x}")
    check(not wrong, f"fma32 differs from the exact reference on {len(wrong)} of {len(vectors)} vectors")
    print(f"  fma32: {len(vectors)} vectors, {len(wrong)} mismatches")

    rand = random.Random(404)
    inputs = [x for group in recip_inputs().values() for x in group]
    inputs += [rand.getrandbits(32) for _ in range(3000)]
    recip_vectors = [(x,) for x in inputs]
    wrong = compare_vectors(recip32, reference_recip, recip_vectors)
    for (x,), got, expected in wrong[:5]:
        print(f"  recip {x:08x}: model {got:08x}, exact {expected:08x}")
    check(not wrong, f"recip32 differs from the exact reference on {len(wrong)} of {len(recip_vectors)} vectors")
    print(f"  recip32: {len(recip_vectors)} vectors, {len(wrong)} mismatches")

    # Cross-check normal results with the host's IEEE single precision
    rand = random.Random(505)
    count = 0
    mismatches = 0
    with np.errstate(all="ignore"):
        for _ in range(5000):
            a = (rand.getrandbits(1) << 31) | (rand.randint(60, 190) << 23) | rand.getrandbits(23)
            b = (rand.getrandbits(1) << 31) | (rand.randint(60, 190) << 23) | rand.getrandbits(23)
            fa = bits_to_float(np.uint32(a))
            fb = bits_to_float(np.uint32(b))
            for model_result, host in ((fma32(a, b, NEGATIVE_ZERO), fa * fb),
                                       (fma32(a, ONE, b), fa + fb),
                                       (recip32(a), np.float32(1.0) / fa)):
                host_bits = int(float_to_bits(host))
                exponent = (host_bits >> 23) & 0xFF
                if exponent in (0, 255):
                    continue
                count += 1
                mismatches += model_result != host_bits
    check(mismatches == 0, f"{mismatches} normal results differ from the host's single precision")
    print(f"  host single precision: {count} normal results, {mismatches} mismatches")

    # Make sure the comparison catches an unfused FMA and a reciprocal with subnormals
    caught = compare_vectors(unfused_fma, reference_fma, vectors)
    check(len(caught) > 0, "an unfused multiply-add passed the exact comparison")
    print(f"  unfused multiply-add: {len(caught)} mismatches caught")
    caught = compare_vectors(numpy_recip, reference_recip, recip_vectors)
    check(len(caught) > 0, "a reciprocal with subnormal results passed the exact comparison")
    print(f"  IEEE reciprocal with subnormals: {len(caught)} mismatches caught")
    print(f"  done in {time.time() - start:.1f} s")


# Float64 LU reference

def lu_float64(values):
    matrix = values.astype(np.float64)
    pivots = []
    for k in range(COLS):
        p = k + int(np.argmax(np.abs(matrix[k:, k])))
        pivots.append(p)
        matrix[[k, p]] = matrix[[p, k]]
        matrix[k + 1:, k] /= matrix[k, k]
        matrix[k + 1:, k + 1:] -= np.outer(matrix[k + 1:, k], matrix[k, k + 1:])
    return matrix, pivots


def compare_lu(result, pivots, reference, reference_pivots, relative=1e-4, absolute=1e-5):
    problems = []
    if list(pivots) != list(reference_pivots):
        differing = [k for k in range(COLS) if pivots[k] != reference_pivots[k]]
        problems.append(f"pivots differ at columns {differing}")
    values = bits_to_float(result).astype(np.float64)
    scale = np.abs(reference).max(axis=0)
    allowed = relative * np.abs(reference) + absolute * scale
    error = np.abs(values - reference)
    outside = ~(error <= allowed)
    lower = np.tril(np.ones((ROWS, COLS), dtype=bool), -1)
    for name, part in (("L", lower), ("U", ~lower)):
        count = int(np.count_nonzero(outside & part))
        if count:
            row, column = np.argwhere(outside & part)[0]
            problems.append(f"{count} {name} values outside tolerance, first at ({row}, {column}): "
                            f"{values[row, column]:.9g} against {reference[row, column]:.9g}")
    return problems


def random_panel(seed, kind):
    rng = np.random.default_rng(seed)
    if kind == "uniform":
        values = rng.uniform(-1.0, 1.0, (ROWS, COLS))
    elif kind == "normal":
        values = rng.standard_normal((ROWS, COLS))
    else:
        values = rng.uniform(-1.0, 1.0, (ROWS, COLS)) * 2.0 ** rng.integers(-20, 21, COLS)
    return float_to_bits(values.astype(np.float32)).copy()


def test_lu():
    print("factor against a float64 LU")
    kept = None
    for seed, kind in ((11, "uniform"), (12, "normal"), (13, "scaled columns"), (14, "uniform")):
        start = time.time()
        panel = random_panel(seed, kind)
        result, pivots, singular = factor(panel)
        reference, reference_pivots = lu_float64(bits_to_float(panel))
        problems = compare_lu(result, pivots, reference, reference_pivots)
        values = bits_to_float(result).astype(np.float64)
        worst = np.max(np.abs(values - reference) / np.abs(reference).max(axis=0))
        check(singular is None, f"panel {seed} reports a zero pivot")
        for problem in problems:
            check(False, f"panel {seed} ({kind}): {problem}")
        print(f"  panel {seed} ({kind}): pivots {'match' if not problems else 'differ'}, "
              f"largest error {worst:.2e} of the column scale, {time.time() - start:.1f} s")
        if kept is None:
            kept = (result, pivots, reference, reference_pivots)
    return kept


def test_corruption(kept):
    print("corrupted results must fail the comparison")
    result, pivots, reference, reference_pivots = kept
    values = bits_to_float(result)

    # Pick an L value large enough that any high bit matters
    lower = np.tril(np.abs(values) > 0.25, -1)
    row, column = (int(x) for x in np.argwhere(lower)[500])
    for bit in (31, 23):
        corrupted = result.copy()
        corrupted[row, column] ^= np.uint32(1 << bit)
        problems = compare_lu(corrupted, pivots, reference, reference_pivots)
        check(bool(problems), f"bit {bit} flipped in L({row}, {column}) was not caught")
        print(f"  bit {bit} flipped in L({row}, {column}): {problems[0] if problems else 'NOT CAUGHT'}")

    swapped = list(pivots)
    swapped[2], swapped[3] = swapped[3], swapped[2]
    problems = compare_lu(result, swapped, reference, reference_pivots)
    check(bool(problems), "swapped pivots were not caught")
    print(f"  pivots of columns 2 and 3 swapped: {problems[0] if problems else 'NOT CAUGHT'}")

    corrupted = result.copy()
    corrupted[[600, 601]] = corrupted[[601, 600]]
    problems = compare_lu(corrupted, pivots, reference, reference_pivots)
    check(bool(problems), "rows 600 and 601 exchanged were not caught")
    print(f"  rows 600 and 601 exchanged: {problems[0] if problems else 'NOT CAUGHT'}")


def test_panel_rules():
    print("pivot rules on directed panels")
    rng = np.random.default_rng(21)
    base = float_to_bits(rng.uniform(-1.0, 1.0, (ROWS, COLS)).astype(np.float32)).copy()

    # Zero pivot from a lone subnormal, with dominant rows 1 to 15 so that nothing moves
    panel = base.copy()
    panel[:, 0] = 0
    panel[7, 0] = 0x00000001
    for k in range(1, COLS):
        panel[k, k] = 0x42800000
    panel[1, 2:5] = (0x80000000, 0x00000000, 0x80000005)
    result, pivots, singular = factor(panel)
    check(pivots == list(range(COLS)), f"dominant rows gave pivots {pivots}")
    check(singular == 0, f"first zero pivot reported as {singular}")
    check(np.array_equal(result[:, 0], panel[:, 0]), "column 0 changed under a zero pivot")

    # Row 1 sees only the update of column 0, so it shows fma(-L, U, A) with L as stored
    expected_row = [fma32(0x80000000, int(panel[0, j]), int(panel[1, j])) for j in range(1, COLS)]
    check(result[1, 1:].tolist() == expected_row, "update under a zero pivot differs from fma(-L, U, A)")
    check(int(result[1, 4]) & 0x7FFFFFFF == 0, "a subnormal survived the update")
    print(f"  lone subnormal: p = {pivots[0]}, singular = {singular}, column 0 kept, row 1 updated")

    # Ties across and inside banks, sign ignored
    panel = base.copy()
    for row, value in ((9, 0xC0000000), (5, 0x40000000), (13, 0x40000000), (6, 0xC0000000)):
        panel[row, 0] = value
    _, pivots, _ = factor(panel)
    check(pivots[0] == 5, f"tie chose row {pivots[0]} instead of 5")
    print(f"  tie of rows 5, 6, 9, 13: p = {pivots[0]}")

    # NaN above infinity, and the key of NaN and infinity
    check(key32(0xFFC00000) > key32(0x7F800000) > key32(0x7F7FFFFF), "magnitude key order")
    check(key32(0x807FFFFF) == 0, "a subnormal key is not zero")
    panel = base.copy()
    panel[300, 0] = 0xFF800000
    panel[700, 0] = 0x7FC00001
    _, pivots, _ = factor(panel)
    check(pivots[0] == 700, f"NaN against infinity chose row {pivots[0]}")
    print(f"  NaN in row 700 against -infinity in row 300: p = {pivots[0]}")

    # Scaling by the reciprocal
    panel = base.copy()
    panel[0, 0] = 0x40400000
    for row in range(1, ROWS):
        panel[row, 0] = float_to_bits(np.float32(0.5))
    result, pivots, _ = factor(panel)
    scaled = fma32(int(float_to_bits(np.float32(0.5))), recip32(0x40400000), NEGATIVE_ZERO)
    check(pivots[0] == 0 and result[1, 0] == scaled == 0x3E2AAAAB,
          f"0.5 scaled by 1/3 gave {int(result[1, 0]):08x}")
    print(f"  0.5 scaled by the reciprocal of 3: {int(result[1, 0]):08x}")


def main():
    start = time.time()
    test_arithmetic()
    kept = test_lu()
    test_corruption(kept)
    test_panel_rules()
    print(f"{len(failures)} failures in {time.time() - start:.1f} s")
    if failures:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
