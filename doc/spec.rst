Aksu-LUF specification
======================

Number rules
------------

The engine computes in IEEE 754 binary32 with round to nearest, ties to even.
The rules below differ from the standard where the table says so, and the
reference model follows them bit for bit.

===================  =========================================================
Case                 Rule
===================  =========================================================
FMA                  fma(a, b, c) is a * b + c computed exactly and rounded
                     once
subnormal operand    every operand of an FMA, of the reciprocal and of the
                     magnitude compare with exponent field 0 is read as zero
                     of the same sign
subnormal result     the exact result is rounded to 24 significant bits with an
                     unbounded exponent, and a rounded magnitude below 2^-126
                     is replaced by zero of the same sign
overflow             a rounded magnitude of 2^128 or more gives infinity of
                     the same sign
NaN                  every NaN result is 0x7FC00000, whatever NaN came in
invalid              infinity times zero, and infinities of opposite sign
                     added, give 0x7FC00000
exact zero sum       +0 where the exact sum of two terms of opposite sign is 0,
                     and the sign of the terms where both are zeros of one
                     sign
reciprocal           r = 1/x correctly rounded, with the same operand, result
                     and NaN rules; 1/(+-0) is infinity and 1/(+-infinity) is
                     zero, of the same sign
scaling              L(i,k) = fma(A(i,k), r, -0.0)
update               A(i,j) = fma(-L(i,k), U(k,j), A(i,j)), where -L flips the
                     sign bit of L
magnitude key        0 for a value with exponent field 0, otherwise its 31
                     bits below the sign as an unsigned integer, so NaN ranks
                     above infinity
ties                 the lowest global row wins, inside a bank and across
                     banks
zero pivot           a pivot whose key is 0 gives p = k (the tie rule always
                     does), no exchange and no scaling, so column k below the
                     diagonal keeps its stored bits, and the update still runs
                     with L(i,k) as stored. The first such column is recorded
                     in SINGULAR_COL.
===================  =========================================================

Because subnormals are replaced by zero before the compare, a column whose
values below the diagonal are all zeros or subnormals always has a zero
pivot at p = k, so a zero pivot never exchanges rows.
