Trial synthesis and the lane count
==================================

The first synthesis of the whole partition ``lu_bank`` at the slow corner
(RVT and LVT cells, clock gating on, every register kept) gave 13,731 cells
and 3,008 registers, and 13,705 cells and 3,041 registers once the bank RTL of
commit 1b8b0d9 had settled. The specification estimates about 21,000 cells
per partition and 99,000 in all, and accepts one to three FMA lanes a bank.

=========================  ======  ======  =====================================
Module (hierarchy kept)    Cells   Share   Note
=========================  ======  ======  =====================================
``lu_fma`` lane 0          3,948   27%     one lane of two
``lu_fma`` lane 1          3,962   27%
``lu_update`` (no lanes)   2,237   15%     row loop, scale queue, write joins
``lu_candidate``           235     2%
``lu_bank`` itself         4,056   28%     ports, SRAM control, exchange
=========================  ======  ======  =====================================

A lane is about 4,000 cells, so three lanes bring the partition nearest the
estimate. The row schedule was generalized for any lane count from 1 to 3
(commit 9d1bc7f): a row of column k takes max(2, ceil((16 - k) / LANES))
cycles, because every touched macro still needs one read and one write a row.
``LANES`` was then set to 3 (commit 9584c5e).

=========================  ===========  ============
Figure                     two lanes    three lanes
=========================  ===========  ============
partition cells (synth)    13,705       19,917
partition registers        3,041        3,987
top cells (synth)          14,415       14,201
all levels (synth)         69,235       93,869
factor_cycles (workload)   19,782       14,678
=========================  ===========  ============

The top's own cells changed little between the two runs. All figures are
from synthesis alone and rest on the abstract SRAM models, so they are
estimates.
