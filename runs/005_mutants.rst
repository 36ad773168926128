Mutants at both levels
======================

The sign-off command's mutation check drew 30 mutants over all modules and 20
more in control logic, and ran the testbench's runs against each. At the
partition level the partition's mutants are placed in all four instances
and the top-level bench runs around them.

First run, two lanes (commit e4fa51f), top level
------------------------------------------------

25 of 30 mutants were caught (83.3%, the bar is 85%); the control draw
passed. The survivors were an infinite product's sign and two carry selects
of effective subtraction in the FMA lane, one exponent bit of the zero-pivot
test in the pivot select, and two registers that no port can reach. The
cases ``scaled`` (pivots with single-bit exponent fields in chosen banks,
operands over 40 binades, half-way products) and ``inf_products`` (infinite
products of both signs in every bank) were added to two existing runs, and
the four reachable survivors then failed their runs while the unmutated
design passed.

Three lanes (RTL of commit 9584c5e, cases of commit c31f57a)
------------------------------------------------------------

=============  ============================  ============================
Level          All modules (bar 85%)         Control logic (bar 70%)
=============  ============================  ============================
``lu_bank``    26 of 30 caught, 86.7%        14 of 20 caught, 70%
``aksu_luf``   28 of 30 caught, 93.3%        18 of 20 caught, 90%
=============  ============================  ============================

The nine runs took 7.9 s of processor time together. Both levels pass
their bars, and the mutation check runs in CI at both levels.

Survivors that no input at the top's ports can reach: ``xin_valid_q`` stuck
at 1 in a bank (``xin_write`` and ``xin_pivot`` never rise without
``xin_valid``) and ``cmd_exchange`` stuck at 1 in the reload of
``exchange_row_k`` (``cmd_row2`` does not change during an exchange). The
FMA survivors at three lanes (a NaN multiplicand and an infinite addend in
lane 2, one sticky bit of lane 2's addend, a leading-zero constant in lane
1) are caught by the case ``lane_corners``, added to the special cases' run.
Of the control survivors, a changed lookahead constant that no lane count
reaches, the pivot registers loaded without ``piv_valid``, ``column_odd``
loaded a cycle early, a stale read flag after an unload and a read flag
kept through reset change no output the ports show. Two more (``lane_tag``
kept through a core reset) can raise a bank's busy bit in ``STATUS`` for one
cycle, but only for a core reset in the one cycle of a column when the last
step's tag sits in that stage; the testbench has no such timed reset yet,
and the README lists it as open.
