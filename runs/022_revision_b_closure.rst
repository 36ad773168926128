Run 022: closure of revision B
==============================

Revision B (release 1.4) is release 1.2's function laid out again at
900 MHz on release 1.1's routed partition, as a drop-in for releases 1.1
and 1.2 in the tile. Its top passes the sign-off command (``aksu_luf_b``,
SIGNOFF PASS with 30 checks) and every project check of the release but
one. It is not signed off in full: its global route leaves 1 track of
overflow in the first route and 2 in the detailed route stage's own route,
so ``make route-overflow-b`` fails (``signoff/pending``,
``global_route_b``). Record 021 gives the layout at
global route and the attempts at the overflow.

The figures come from the layout of commit 28e244d, built in the working
folder with ``THREADS=8``; the sign-off runs used ``-j 12`` and ``-j 6``.
The clean run under Clean run rebuilt it with the same checksum. All figures rest on the abstract
SRAM models and are estimates.

How revision B is built
-----------------------

The floorplan and scan stages run the released scripts, so the die, pins,
bumps, mesh and partition placements are release 1.1's. From global
placement on revision B has stage scripts of its own, built on the
released ones:

=================================  ==============================================
Script                             What it adds to the released stage
=================================  ==============================================
``aksu_luf_b_fences.tcl``          operand blocks, bands at 45%, strips over the
                                   VSS straps, blockages under the column's via
                                   stacks, spare clusters moved within their
                                   squares, the read data buffered by plan
``aksu_luf_b_blocks.tcl``          the cells on a fence's nets join it before
                                   each legalization
``aksu_luf_b_global_place.tcl``    density 0.50, spares by release 1.1's rule
``aksu_luf_b_detail_place.tcl``    the join before each legalization
``aksu_luf_b_cts.tcl``             leaves of at most 32 registers, trunks of the
                                   default rule, stage 1 lifted by block and
                                   band, stage 2 clocked late, the unload FIFO's
                                   gates spread, the AXI4-Lite chain ended on a
                                   latch, the fences kept through the repair
``aksu_luf_b_global_route.tcl``    the join, the overflow markers
``aksu_luf_b_detail_route.tcl``    the overflow markers, the stage's own report
``aksu_luf_b_final.tcl``           blockages and fences taken down before fill
=================================  ==============================================

``make released-unchanged-1.3`` compares the 157 files of release 1.3's
commit 78d0aaa under the flow, constraint, tool, script, sign-off, ECO,
design, RTL and testbench folders with the checkout, and requires the
Makefile to keep all 379 lines of that commit; it adds 15. ``make
released-layouts`` compares the routed layouts of ``lu_bank``,
``aksu_luf``, ``aksu_luf_eco``, ``lu_bank_1000`` and ``aksu_luf_1000``
with the checksums of the clean run of 3be43ad (``runs/released_layouts.sha256``).
Both passed in the working folder, and their selftests failed, as they
must, on an older commit, on a Makefile with a line removed or changed and
on a changed checksum.

Classes of violation, cause and fix
-----------------------------------

**Overflow at the operand pins.** The cause and its fix are in record 021:
blocks for the registers of the pins over each stream buffer, 26.46 um
deep from the M6 tracks at the strap, a strip over the VSS strap, no cells
under the stacks, and the cells on a fence's nets joined to it and moved
onto their registers. No overflow edge lies at the operand pins in any
later run.

**Stage 1's lead.** The tree builder's clusters of some 40 registers left
the block at 31.2 ps after every lift; leaves of at most 32 give 40.6 ps
over the block and 38.0 ps over the band at FF, on the placement estimate.

**Overflow in the middle of the column.** The read data of the stream
buffers and the unload FIFO's clock trees converged on x 144 to 151 um. The
read data nets take repeaters by plan in 14 columns, the multiplexers
start in their bit's column, the FIFO's twelve clock gates stand apart, the
trunks keep the default spacing, and placement aims at 0.50. One or two
tracks stay, on vertical edges that move with each change (record 021).

**Output ports and the tile's view.** The ``opnd_out`` budgets count from
the register nearest the mean arrival at both corners
(``at_mean_arrival``), which at FF arrived 28 ps after the mean, while
stage 2 arrived 14 ps before it. The repair put 544 hold cells on 535
output ends, and those cells, driving the ports, put the extracted clock-to-output up to
22.6 ps above the tile's view at SS (tolerance 18.3 ps). Each leaf that
clocks only stage 2 now takes buffers ahead of it until the stage follows
the mean by 15 ps at FF (19.3 ps on the placement estimate): 51 cells at
the outputs and 165 at stage 2's own inputs, against 544 and 5. Of the
aims tried, 10 ps left 440 at the outputs and 20 ps 511 at stage 2's
inputs.

**The AXI4-Lite chain's output.** Chain 7 ends on the register file's
``axil_clk`` registers, which the axil tree reaches some 70 ps before the
core clock's mean at FF, so the chain's end took three to five hold cells
before ``scan_out[7]``, and the tile's view read that port 9.5 ps early at
FF (tolerance 9.0 ps, late arc, clock slew 80 ps, 20 fF). The chain now
ends behind a lockup latch of its own clock (``scan_lockup_axil_out_7``,
open on the low phase), so ``scan_out[7]`` changes half a cycle later.
Release 1.1's chain 8 ends the same way; its views' worst ``scan_out``
figure at FF was -6.3 ps against 7.7 ps.

**Wells.** The first whole sign-off run failed ``lvs``: 2,210 pieces of
n-well reached no tap, because the blockages under the via stacks cut the
rows and fill left them out. The final stage takes the blockages and
fences down before fill.

**Names.** The second run failed the netlist readers of five checks, since
the stage 2 delay buffers and their nets had the same names. The nets are
named apart.

Sign-off
--------

::

  SIGNOFF PASS aksu_luf_b: 30 passed; not applicable: antenna, rebuilt, faults, record

The run with ``--record`` wrote the top's figures to ``runs/signoff.csv``.
Setup at SS +170.8 ps (a partition's ``scan_out`` into ``scan_lockup_8``,
a half-cycle link), hold +6.6 ps; the frozen check keeps pins, pin order,
outline, V7, M8, V8 and M9 (0 changes each); ``equiv`` and ``rtl`` prove
5,580 and 5,578 registers, 700 outputs and 898 macro inputs against
release 1.2's reference netlist and the patched RTL. ``signoff run
--release`` on the same databases, with ``-j 6`` beside the clean run,
compared the 19 recorded figures and passed in 29 minutes::

  SIGNOFF PASS aksu_luf_b: 31 passed; not applicable: antenna, rebuilt, faults

Hold cells by class
-------------------

``make hold-report-aksu_luf_b``, at FF on the extracted wires, against
release 1.1's top (record 017, whose layout is unchanged since):

=========================================  =======  ==========  =======
Class                                      1.1      Revision B  Worst
                                                                hold ps
=========================================  =======  ==========  =======
bank datapath, D inputs                    10       18          16.6
crossbar, data inputs                      23       119         24.6
crossbar, scan inputs                      2        1           50.0
load path, data inputs                     5        0           --
operand stage 1, data inputs               15       59          17.2
operand stage 1, scan inputs               11       12          20.1
operand stage 2, data inputs               0        165         68.6
operand stage 2, scan inputs               0        3           41.0
output ports                               2        51          52.4
pivot select, data inputs                  5        81          19.5
pivot select, scan inputs                  0        1           28.8
reciprocal, data inputs                    22       34          17.4
reciprocal, scan inputs                    5        1           27.2
register file, data inputs                 11       14          32.5
register file, scan inputs                 0        1           29.2
sequencer, data inputs                     27       20          38.4
sequencer, scan inputs                     4        0           --
stream buffers, data inputs                32       49          39.3
stream buffers, macro inputs               18       83          50.4
stream buffers, scan inputs                1        0           --
unload path, data inputs                   1        239         31.0
unload path, scan inputs                   7        9           20.1
total                                      201      960
=========================================  =======  ==========  =======

Revision B meets the top's limit of 3,790 with 960. Operand stage 1 holds
59 cells against release 1.1's 15 with the same lead: its capturing
registers stand 21.4 ps before the budget's reference register at FF
(21.0 ps in release 1.1). Of its data inputs' cells, 41 stand on the
band's inputs and 18 on the block's, counted on the routed database
before fill, where the fences still stand. The largest new classes were not analysed to their
cause one by one: the unload path's 239 (the FIFO's entries, behind clock
gates that now stand apart, capture 56 ps after their launch), the
crossbar's 119 and the pivot select's 81 (from the partitions, whose
registers stand 5.8 ps after the top's mean at FF against 18.3 ps in
release 1.1), and the stream buffers' macro inputs. Stage 2's 165 follow
from its clock, as above.

Global route overflow
---------------------

``make route-overflow-b``: 1 track in the first route, 0 after the
repair's incremental route, 2 in the detailed route stage's own route.
The first route's edge is at x 153.33, y 149.34 um (12 tracks used by 13,
beside the strap at x 153.9 um); the detailed route stage's route has the
same edge and one at x 174.99, y 135.66 um, beside the strap at x 175.5
um. Detailed routing ends with no marker.

The congestion maps (``make congestion-maps-b``) show the picture tool's
own global route of the globally routed placements, so they show where
the demand lies, not the flow router's counts:

- ``doc/images/aksu_luf_congestion_north.png`` (release 1.1) and
  ``doc/images/aksu_luf_b_congestion_north.png`` (revision B): over the
  north buffer, release 1.1's opnd_in nets crowd the band's 9.7 um at 90%
  and more; revision B's spread over the block's 26.5 um at 80 to 90%.
- ``..._congestion_south.png``: the same at the south end.
- ``..._congestion_column.png``: the middle of the column, at 80 to 95% in
  both.

Static IR drop
--------------

From the sign-off runs (``make ir-budget-b``, ``make ir-peak-b``):

=====  ================  ================  ===================  ===================
Rail   Top, release 1.1  Top, revision B   South band, 1.1      South band, rev. B
=====  ================  ================  ===================  ===================
VDD    1.681%            1.559%            1.681%, (147.9,      0.928%, (171.2,
                                           10.5) um             15.9) um
VSS    1.703%            2.409%            1.703%, (178.7,      2.409%, (178.7,
                                           10.3) um             15.7) um
=====  ================  ================  ===================  ===================

With the partition's 0.162%, the sums are 1.720% (VDD) and 2.571% (VSS)
of 3%. The VDD peak left the south band, whose drivers now spread over the
band and the block. The VSS peak stayed at the band's east end and rose
by 0.71%: the node is one of the buffers that delay stage 2's clock, which
stand at their leaf buffers in the band's top row, and the top's 2.5%
leaves 0.09% in hand.

Power
-----

At TT on the workload (``make power-split-b``): 261.95 mW, against
262.10 mW for release 1.2. The top's own logic draws 10.05 mW (clock 1.69,
sequential 3.37, combinational 4.99), the stream buffers 15.17 mW, and the
four partitions their own runs' 236.73 mW.

Spare clusters and scan chains
------------------------------

Release 1.1's 27 clusters (297 cells) stand in their grid squares; no
block or strip covered one, so none moved, and ``make
spare-report-aksu_luf_b`` finds all 297 intact.

``make scan-sim-b`` shifts all 16 chains of the sign-off netlists: 1,339
to 1,412 bits a chain, all pass. Chain 7, which carries the axil_clk
registers, has three lockup latches.

Other checks
------------

Passed in the working folder on the layout of 28e244d: the flat timing in
the sign-off command's manner over release 1.1's partition (``make
flat-signoff-aksu_luf_b``: setup +103.9 ps at SS, hold +29.8 ps at SS and
+6.3 ps at FF in functional mode; shift mode +589.9, +29.8 and +6.3 ps),
the four-state reset simulation on the sign-off netlists (``make
xprop-sim-b-netlist``), the latency probe of the patched copy (``make
probe-b``), the reset structure check (``make check-resets-b``), the
scan-enable slew (140.1 ps at SS), the SLVT share (0% at both levels), the
tile views at SS and FF against the extracted layout (``make
check-views-aksu_luf_b``), the feed points against release 1.1's (``make
bumps-b``), the partition and buffer places against release 1.1's (``make
check-placements-b``) and the hand-off with its checks (``make handoff-b``,
``make handoff-check-b``, ``make handoff-stamp-selftest-b``).

Partition hops by port group
----------------------------

``make hop-groups``, each column in the sign-off command's manner on its
own release's sign-off runs (``flat-signoff-aksu_luf_1_1``,
``flat-signoff-aksu_luf_1000``, ``flat-signoff-aksu_luf_b``); worst over the
four banks, functional mode:

============  =========  ========  ============  ==========
Group         Check      1.1       1.3 (1 GHz)   Revision B
============  =========  ========  ============  ==========
cmd           setup SS   +618.2    +498.0        +655.5
rst_n         setup SS   +561.2    +407.8        +445.9
xin           setup SS   +608.5    +450.9        +596.4
piv           setup SS   +504.9    +380.7        +550.1
xout          setup SS   +686.0    +554.4        +672.4
cand          setup SS   +353.3    +426.6        +548.0
sts           setup SS   +543.9    +433.2        +551.0
worst         hold SS    +48.6     +16.6         +45.4
worst         hold FF    +25.8     +7.7          +21.0
bank clock    SS, FF     +28.9,    -4.7, +1.1    +9.1, +5.8
offset                   +18.3
============  =========  ========  ============  ==========

The ``scan_out`` links end at lockup latches, half-cycle paths, and are
listed apart by the table (1.1 +185.4 ps, 1.3 +79.4 ps, revision B +200.4
ps at SS).

The plan's "+46 ps" for the grade came from release 1.1's released flat
step, which timed the hops under the layout's aim: there ``cand_*`` read
+157.4 ps (on ``u_bank0/cand_valid`` into the sequencer's ``phase[1]``),
and the plan took 111 ps off it. In the sign-off command's manner the same
path reads +353.3 ps: the same clock arrivals (356.9 and 1,395.6 ps), but a
data path of 641.3 ps against the aim's 837.2 ps, almost all the aim's
crosstalk allowance. On that basis release 1.1 at 1.000 ns would read
about +242 ps. The grade then gains on ``cand_*`` (+426.6 ps): its
candidate paths carry no hold cells where release 1.1's repair, timing
under the aim, put two HB3 cells (167.4 ps at SS) before ``phase[1]``, and
its launching register is SLVT. Its worst functional hop is ``piv_*`` into
the partition (+380.7 ps), whose input register the grade's partition
clocks 89.6 ps before the top's mean at SS (37.7 ps in release 1.1).
Revision B's ``cand_*`` reads +548.0 ps for the same reason as the
grade's: its layout has no hold cells on those paths. Its worst functional
hop is ``rst_n`` into ``u_bank0`` (+445.9 ps), a path timed by
``set_max_delay`` alone; its partition registers stand 9.1 ps after the
top's mean at SS. Why the repair of release 1.1 padded the candidate paths
was not established.

The same changes in the 1,000 MHz grade
----------------------------------------

The grade's top has the same straps, buffers and pins, so its blocks would
be sized alike (26.46 um at 3.74 tracks). It would need its own aims: its
stage 1 has the same zero budget at a 10% shorter cycle, its repair added
some 2,000 buffers on the hops, which fill the middle of the column where
revision B's last edges stand, and its fences at 45% would have to make
room for SLVT repair. The read data plan and the FIFO gates apply as they
are. The grade's drop rose at the south band's east end too (1.843% VSS),
so the late stage 2 clock would need its delay buffers spread, which
revision B does not do. None of this was tried on the grade.

Not checked
-----------

- The overflow's last edges were not cleared; the counts change with
  every change of the layout, and no attempt held 0 with every check
  passing.
- The largest new hold classes (unload path, crossbar, pivot select,
  stream buffers' macro inputs) were not analysed to their cause.
- The congestion maps come from the picture tool's router, not the
  flow's.
- The block's depth rests on the router's capacity of 4 tracks at the
  edges that overflowed; the router gives no capacity of the edges that
  did not.

Clean run
---------

One ``make signoff THREADS=8`` in a clean checkout of commit 408626d, with
an empty build folder, rebuilt releases 1.1, 1.2, 1.3 and 1.4 in 144
minutes and passed 79 of its 80 steps::

  signoff: failed: route-overflow-b
  79 passed, 1 failed

The failed step is the overflow count of the open item (1, 0 and 2
tracks). Its verdict lines::

  SIGNOFF PASS lu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS aksu_luf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS aksu_luf_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS lu_bank_1000: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS aksu_luf_1000: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS aksu_luf_b: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check has nothing to compare in a clone outside the project's
folder. ``make released-layouts`` passed on the five released layouts
(the checksums of ``runs/released_layouts.sha256``), so releases 1.1 to
1.3 keep the figures of records 018 and 020. Revision B's routed
``8_final.def`` has the checksum of the working layout of 28e244d
(``1f1129ffb908dd0f...``), and the run's figures of revision B (overflow
counts, hold cells, drop, power, slews, spares, scan chains, hop table) are
those above. ``.ci/run`` with an empty HOME passed on a clean clone of
4e1068b: 34 checks, none failed, 18 minutes beside the clean run.

