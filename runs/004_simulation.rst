Simulation figures at three lanes
=================================

The testbench ran under the sign-off command (``--only lock,design,bench``) on
the RTL of commit 9584c5e. All nine runs passed at the top, and at the
partition level through the top. The latency probe and the unit benches ran
on the same RTL.

==========================  ========  ==========  ==========================
Figure                      Limit     Result      Source
==========================  ========  ==========  ==========================
load_cycles                 4,096     4,096       workload run
factor_cycles               21,000    14,678      workload run
unload_cycles               4,096     4,096       workload run
operand_latency_cycles      2         2           every run
bank access, banks 0 to 3   7         6, 6, 6, 6  probe, 2,048 reads a bank
pivot loop, k = 0 to 15     20        19          probe, three cases
load phase, start to irq    none      4,366       workload run
unload phase, start to irq  none      4,372       workload run
==========================  ========  ==========  ==========================

With two lanes (commit e4fa51f) factor_cycles was 19,782, against the
budget's 19,786.

The probe measures the pivot loop at 19 cycles, one more than the budget's
18: all eight pivot-row words are in every bank's pivot register at edge 18,
and the reciprocal reaches the lanes' register at edge 19, one edge after
the partition's port register. The loop meets its limit of 20 with one cycle
to spare. The probe fails as it should with ``+pivot_limit=17`` and with
``+access_limit=5``.

The unit bench of the bank measured each column's cycles against rows times
the row period plus a fixed cost of at most 30 cycles; the fixed cost was 21
to 26 cycles (14 at k = 15).

Not run here: gate-level simulation and the scan shift simulation.
