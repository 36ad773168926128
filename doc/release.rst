Release notes
=============

Outline fixed in the floorplan
------------------------------

No release changes its design. The partition floorplan of both grades sets
the core of 129.006 x 129.060 um fixed at RTL freeze instead of sizing it
from the synthesized area, and the floorplan check holds every level's die
to the outline of the specification, section Outline, in CI at every level
but the grade's top (record 023 in ``runs/``). That revises ten files that
build the releases: the floorplan script, the grade's floorplan script
(removed), both grade partition and top fragments, the floorplan check and
the five locked limits files, which gain goals of die width and height. The
release file checks compare those ten with commit 7515436 and the rest with
the release commits. The clean ``make signoff THREADS=8`` of commit 412b59b
rebuilt every level with the frozen outlines and the same routed layouts,
the five released ones with the checksums of the clean run of 3be43ad and
revision B's with that of 28e244d, and gave SIGNOFF PASS at all six
configurations with the new goals; it failed only the count of revision B's
global route overflow, which stays open. The integration notes now give the
skew between ``clk`` and ``axil_clk`` that each release tolerates.

Release 1.4
-----------

Release 1.4 is revision B of the 900 MHz top: release 1.2's function,
registers and ``ID`` laid out again on release 1.1's routed partition, with
release 1.1's limits, constraints, die, pins, pin order, partition
placements, bumps and mesh, as a drop-in for releases 1.1 and 1.2 in the
tile (records 021 and 022 in ``runs/``). It designs out the cause of the
top's global route overflow at the operand pins, which every earlier top
left. Releases 1.1, 1.2 and 1.3 are built as before: ``make
released-unchanged-1.3`` shows that no file that builds them differs from
release 1.3's commit but the ten that the fixed outline revised, and that
the Makefile keeps every rule, and ``make
released-layouts`` that their routed layouts keep the checksums of the
clean run of 3be43ad.

Its figures come from the layout of commit 28e244d (record 022). The
clean ``make signoff THREADS=8`` runs of commits 408626d and 412b59b
rebuilt releases 1.1 to 1.4: each remade the five released layouts with the
checksums of the clean run of 3be43ad and revision B's with that of
28e244d, and failed only the count of revision B's global route overflow,
which stays open. ``signoff run --release``
passes at ``aksu_luf_b``.

==========================================  ==============  ==============
Figure                                      Release 1.4     Release 1.2
==========================================  ==============  ==============
top sign-off                                PASS, 30        PASS, 30
top setup at SS, hold at FF (ps)            +170.8, +6.6    +171.8, +8.3
flat, sign-off manner, setup, hold SS (ps)  +103.9, +29.8   +103.9, +29.8
flat, sign-off manner, hold FF (ps)         +6.3            +8.4
worst functional hop, setup at SS (ps)      +445.9          +351.2
power, top with four partitions (mW)        261.95          262.10
IR drop VDD and VSS, both levels (%)        1.72, 2.57      1.843, 1.864
hold cells at the top                       960             201
global route overflow, top (tracks)         1, 0, 2         3, 5, 12
chain lengths (bits)                        1,339 to 1,412  1,339 to 1,411
==========================================  ==============  ==============

Every figure rests on the abstract SRAM models and is an estimate. The
worst functional hops are timed in the sign-off command's manner (``make
hop-groups``; release 1.2's from ``make flat-signoff-aksu_luf``).

What changed
~~~~~~~~~~~~

- The registers of the operand pins over each stream buffer stand in a
  block of their own east of the buffer, 26.46 um deep, sized from the M6
  tracks that the supply straps' via stacks leave; the rest of each stage
  stands in a band at 45%.
- No cell stands under the via stacks of the column's M7 straps, and a
  strip over the VSS strap beside each buffer stays free of cells.
- Cells that the clock tree, the repair and hold repair make on the
  operand fences' nets join the fences; the cells behind the pins over
  the buffers move onto their registers.
- The clock tree's leaves take at most 32 registers and its trunks keep
  the default spacing. Operand stage 1 leads the mean arrival by some 40 ps
  at FF in its block and its band; operand stage 2 follows it by 15 ps at
  FF, so that the outputs meet hold without a cell each.
- The read data of the stream buffers is buffered by plan in 14 columns,
  the unload FIFO's clock gates stand apart, and placement aims at a
  density of 0.50.
- The AXI4-Lite registers' scan chain (chain 7) ends behind a lockup latch
  of its own clock, so ``scan_out[7]`` changes half a cycle after the
  ``axil_clk`` edge.
- The top's netlist, parasitics, views and constraints are revision B's
  own, and every file of its hand-off (``make handoff-b``) names revision
  B. The partition's are release 1.1's.

What stays open
~~~~~~~~~~~~~~~

Revision B's global route leaves 1 track of overflow in the first route,
0 after the repair and 2 in the detailed route stage's own route, against
a target of 0 (``signoff/pending``, ``global_route_b``), so release 1.4 is
not signed off in full. The top's VSS drop rose to 2.41% of its 2.5% at
the south band's east end, where the buffers that delay stage 2's clock
stand. Hold cells rose from 201 to 960, within the 3,790 of the limit.

Release 1.3
-----------

Release 1.3 is a 1,000 MHz grade of release 1.2's function and a drop-in
for the tile: the outline, pins and pin order of release 1.1's top, its
partition outline, quadrant placements, bumps and mesh. Both levels are
synthesized from the patched copy of the sources that ``make`` writes for
release 1.2, and laid out again by the released stage scripts with the
grade's constraints and settings (records 019 and 020 in ``runs/``). The
function, registers and ``ID`` are release 1.2's. Releases 1.1 and 1.2 are
built as before, and ``make released-unchanged`` shows that no file that
builds them differs from release 1.2's commit but those that the fixed
outline revised.

Its figures come from the layouts of commit 66415b2 (record 020). The
clean ``make signoff THREADS=8`` of commit 3be43ad remade those layouts
with the same checksums, gave record 018's figures for releases 1.1 and
1.2, and passed all 50 steps in 113 minutes. An earlier clean run of
66415b2 failed one step, the check that the files building releases 1.1
and 1.2 are unchanged, on two documents that no build step reads, which
commit 5424e33 leaves out of it.

==========================================  ==============  ==============
Figure                                      Release 1.3     Release 1.2
==========================================  ==============  ==============
clocks, core and AXI4-Lite (ns)             1.000, 2.000    1.111, 2.222
partition sign-off                          PASS, 29        PASS, 28
top sign-off                                PASS, 30        PASS, 30
partition setup at SS, hold at FF (ps)      +3.7, +2.8      +24.8, +10.5
top setup at SS, hold at FF (ps)            +77.8, +6.9     +171.8, +8.3
flat, sign-off manner, setup, hold SS (ps)  +43.0, +16.6    +103.9, +29.8
flat, sign-off manner, hold FF (ps)         +2.8            +8.4
power, top with four partitions (mW)        290.50          262.10
IR drop VDD and VSS, both levels (%)        1.92, 2.02      1.843, 1.864
SLVT share, partition and top               10.5%, 1.6%     0%, 0%
hold cells, top and partition               145, 214        201, 786
global route overflow, top (tracks)         8, 29, 8        3, 5, 12
chain lengths (bits)                        1,339 to 1,412  1,339 to 1,411
==========================================  ==============  ==============

Every figure rests on the abstract SRAM models and is an estimate. The
flat figures of release 1.2 in the sign-off command's manner were not
published with release 1.2; its released flat step, under the layout's aim,
read +7.6 ps and +2.9 ps.

What changed
~~~~~~~~~~~~

- The grade's constraints: external delays times 0.9, partition port
  budgets of 750 ps, and SRAM power estimates scaled with the clock.
- The grade's layout times without the layout's aim, opens SLVT cells to
  timing repair from the clock tree on, fills with SLVT fillers too, and
  keeps 30 ps of setup in hand in the partition's routed repair.
- The top's operand bands are filled to 45%, with a soft blockage where
  the ``opnd_in`` pins over the north stream buffer turn into the band.
  That took the grade's first global route overflow from 22 to 8 tracks
  and the top's VSS drop from 2.72% to 1.84%.
- The partition has one hold cell at its SRAM inputs, where release 1.1
  has 397.

Release runs
~~~~~~~~~~~~

On the databases of the clean runs of commits 66415b2 and 3be43ad,
``signoff run --release`` gives SIGNOFF PASS at ``lu_bank_1000`` (29
checks) and at ``aksu_luf_1000`` (30 checks). With the global route
overflow open, release 1.3 is not signed off in full.

What was checked
~~~~~~~~~~~~~~~~

Every check of the sign-off command at ``lu_bank_1000`` and
``aksu_luf_1000``, the frozen outline, pins and pin order against release
1.1 among them, with the bench at 1.000 ns; the flat timing of both grades
in the sign-off command's manner and the grade's released-style flat
timing; the scan shift through all 16 chains; the four-state reset
simulation on the grade's netlists; the latency probe and the reset
structure check; the drop budget, power split and SLVT share; the view
check of the partition at SS, TT and FF and of the tile at SS and FF; the
scan-enable slew; the hold and spare reports; ``make handoff-1000`` with
its checks; CI.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The top's global route overflow is open (``signoff/pending``,
``global_route_1000``), so release 1.3 is not signed off in full. A fifth
attempt at it, run as a trial and not committed, cleared every edge at
the operand pins but left 2, 3 and 1 tracks elsewhere in the column and
cost 650 hold cells and one spare cluster (record 020). The drop of the
grade's first layout, the figure before the band fix, was taken outside the
repository. The rest is as for releases 1.1 and 1.2.

Release 1.2
-----------

Release 1.2 adds ``STATUS.FACTORED`` and raises ``ID`` to 0x4C554602
(interface, section Registers) by a metal-only change of the routed top of
release 1.1 on its spare cells (record 018 in ``runs/``). The partition and
every file that builds release 1.1 are unchanged, so ``make`` rebuilds
release 1.1 as before and then makes the change on a copy of its routed
top. The change lives in ``eco/`` as patches to the RTL and the testbench,
which ``make`` applies to a copy in ``build/eco``. No limit, budget, margin
or outline changed.

Its figures come from one ``make signoff THREADS=8`` in a clean checkout of
commit 115d5fd, which rebuilt release 1.1 and made the change, and ended
with 28 steps passed and none failed in 71 minutes (record 018). A first
clean run of commit 6bf2012, whose sources are the same (the commits
between change documents only), gave the same figures in 85.5 minutes.
A later commit makes the ECO net report read the DEF with the splice step's
parser; on the clean run's layouts its spliced layout and net report are
byte-identical (record 018).

==========================================  ==============  ==============
Figure                                      Release 1.2     Release 1.1
==========================================  ==============  ==============
top sign-off                                PASS, 30        PASS, 29
cells added, removed, moved, resized        0, 0, 0, 0      --
nets rerouted                               28              --
spare cells used, top                       12 of 297       --
top setup at SS, hold at FF (ps)            +171.8, +8.3    +171.8, +8.3
flat setup at SS, hold (ps)                 +7.6, +2.9      +7.6, +2.7
flat hops, setup and hold (ps)              +114.2, +10.6   +114.3, +10.6
power, top with four partitions (mW)        262.10          262.10
IR drop VDD and VSS, both levels (%)        1.843, 1.864    1.843, 1.864
scan chains                                 16              16
chain lengths (bits)                        1,339 to 1,411  1,339 to 1,411
hold cells, top and partition               201, 786        201, 786
==========================================  ==============  ==============

Every figure rests on the abstract SRAM models and is an estimate.

What changed
~~~~~~~~~~~~

- ``STATUS`` bit 5 FACTORED, set where a factor phase ends, cleared where a
  load or factor phase starts and by the core reset; ``ID`` 0x4C554602.
- The interface gives what a ``STATUS`` read returns at the edges where a
  phase starts and ends and where the core reset asserts, which corrects
  release 1.1's text for BUSY in the first core cycle of a reset.
- The change uses spare clusters 2_5 and 2_6 of the top. The new flop
  joins chain 7 on its own clock leaf, which is now 1,341 bits long and
  inverts.
- ``make hold-report`` times as sign-off does (record 018), and reads
  +15.0 ps for the partition's worst end behind a hold cell where it read
  -6.5 ps.

Release runs
~~~~~~~~~~~~

On the databases of the clean run of commit 115d5fd, ``signoff run
--release`` gives SIGNOFF PASS at ``lu_bank`` (28 checks) and at
``aksu_luf_eco`` (30 checks, frozen check and equivalence included). The
release run at ``aksu_luf`` was not repeated: release 1.1's top is rebuilt
unchanged, and its release run stands in release 1.1's section. With the
global route overflow open (``signoff/pending``, ``global_route``), release
1.2 is not signed off in full.

What was checked
~~~~~~~~~~~~~~~~

Every check of the sign-off command at ``lu_bank``, ``aksu_luf`` (release
1.1) and ``aksu_luf_eco`` (release 1.2) in the clean run, the last with its
frozen check against the rebuilt release 1.1 top and equivalence with the
patched RTL's synthesis; the testbench with its new run on the patched RTL
and on the changed netlist, with coverage and mutants on the patched RTL;
30 copies of the patched RTL each broken in the FACTORED logic, all but one
caught (``eco/tb_tests.rst``); the flat timing of the changed top over the
partitions; the scan shift through all 16 chains of the changed netlist;
the four-state reset simulation on the patched RTL and on the changed
netlist; the view check of the changed tile's views; ``make handoff-eco``
and its check, which gives the release of each file; CI.

What was not checked
~~~~~~~~~~~~~~~~~~~~

As for release 1.1 (below). The unit smoke bench and release 1.1's
four-state testbench still expect ``ID`` 0x4C554601 and run on the
release 1.1 RTL only. One broken copy of the FACTORED logic, cleared one
core edge early, cannot be told apart at the ports and is not caught.

Release 1.1
-----------

Release 1.1 rebuilds the layout of the frozen RTL (commit 1568e9f) with the
hold cells recovered at their cause and with spare cells for metal-only
changes (record 017 in ``runs/``). No limit, budget, margin or outline
changed. It is the layout of commit 097011f, which one
``make signoff THREADS=8`` built from an empty build folder in a clean
clone: SIGNOFF PASS at ``lu_bank`` (28 checks) and ``aksu_luf`` (29). The
run counted 15 steps passed and 1 failed: the view check failed on one
figure of the tile's views at each corner (the setup of ``ld_data[120]`` at
one index point, 3.7 ps at SS and 3.2 ps at FF over the layout's, against
a tolerance of 3 ps). Commit 4f69314 mends the view writer; the partition's
views come out byte-identical, so neither layout changes, and
``make check-views`` and its selftest pass on the clean run's databases at
that commit, which is release 1.1's commit for the views and the hand-off.
A second clean ``make signoff THREADS=8`` on commit 98a3a71, which holds
the mended writer, gave the same figures at both levels and ended with 16
steps passed and none failed. CI (``.ci/run`` with an empty home folder)
passed on 98a3a71 with 19 checks. Like release 1.0 it is
not signed off in full, because the top's global route still leaves a few
tracks of overflow, which stands in ``signoff/pending``
(``global_route``); detailed routing is clean.

==========================================  ==============  ==============
Figure                                      Release 1.1     Release 1.0
==========================================  ==============  ==============
hold cells, top                             201             7,583
hold cells, partition                       786             3,455
spare cells, top and partition              297 and 220     none
placed cells, top                           21,563          27,850
placed cells, partition                     23,356          25,812
cell area, top (um2)                        3,580.6         3,980.6
cell area, partition (um2)                  3,584.1         3,802.3
partition setup at SS, hold at FF (ps)      +24.8, +10.5    +3.9, +9.4
top setup at SS, hold at FF (ps)            +171.8, +8.3    +153.5, +10.7
flat setup at SS, hold (ps)                 +7.6, +2.7      +33.2, +2.6
flat hops, setup and hold (ps)              +114.3, +10.6   +130.1, +26.4
power, partition at TT (mW)                 59.18           59.65
power, top with four partitions (mW)        262.10          264.08
IR drop VDD and VSS, both levels (%)        1.843, 1.864    1.733, 1.651
global route overflow, top (tracks)         3, 5, 12        11, 24, 16
==========================================  ==============  ==============

The overflow is given before repair, after repair and in the detailed
route stage's own route. The 1.0 flat hold is from record 016, whose flat
run read the parasitics after the port reference was chosen (record 017).
Every figure rests on the abstract SRAM models and is an estimate.

What changed
~~~~~~~~~~~~

- Hold repair pads only the ends that miss its margin, in every stage.
- The scan chains are ordered by clock leaf after the clock tree at both
  levels, with the partition's chains ending at the flops nearest their
  ports, and the moved lockup latches on their neighbours' leaves.
- The tree stage repairs hold only where it misses by more than 10 ps,
  and the global route stage takes the rest.
- Operand stage 1 is led at FF, and the partition's input registers one
  tree level early; both are listed as clocked apart in the sign-off
  configurations.
- The partition's repair keeps 10 ps of setup, and the top's 4 ps and 8 ps
  of hold, for the flat run.
- Spare cell clusters at both levels, with their report
  (``make spare-report``).
- ``make hold-report`` and ``make power-split``; the view check also covers
  the tile's own views and the partition's TT view, and the views take
  their late, hold and clock tree path tables from the timed layout.
- The flat timing reads the parasitics before the constraints.
- The view writer times the data slews that every input's list holds with
  all inputs at the same slew (commit 4f69314, after the clean run).

Release runs
~~~~~~~~~~~~

``signoff run --release`` was run on the databases of the clean run, one
level after the other, with commit 097011f checked out in the same clone.
Both pass::

  SIGNOFF PASS lu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS aksu_luf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make handoff`` then collected 52 files from the same build, and
``make handoff-check`` passed, first at 097011f and again at 4f69314 with
the mended tile views. The lock check does not apply in a clone
that stands apart from the locked limits; in the working checkout it
passes.

What was checked
~~~~~~~~~~~~~~~~

Every check of the sign-off command at both levels, in the clean run; the
flat timing of both levels in both modes at SS and FF; the scan shift
through all 16 chains on the sign-off netlists; the four-state reset
simulation; the latency probe; the reset structure check; the IR budget;
the view check of both levels (partition SS, TT and FF, and tile SS and
FF; the tile's on commit 4f69314, see above);
the scan-enable slew; the hold report, the spare report and the power
split; the selftests of the slew, hold and spare reports; ``make handoff``
and its check; CI in a clean clone with an empty home folder.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The SRAMs are abstract models, so their timing, power and layout are
estimates, and their cells are empty in the GDS. There is no metal density
fill and no second routing seed. At its grid points the view check now
compares late, hold and clock tree path figures that the abstracts wrote
from the same timing, so there it tests how the tables are written and
read; the early clock-to-output, the transitions and the points between
the grid points are compared against the layout or left unchecked as the
integration notes list. The spare cells were checked for presence, ties
and place, not used in a trial change. The flow still repairs hold with
both corners loaded and one port reference, so some input registers keep
hold cells that the sign-off timer would not ask for.

Release 1.0
-----------

Release 1.0 is not signed off in full: the sign-off command gives SIGNOFF
PASS at both levels, but one item, the top's global route overflow, stays
open (see below).

Release 1.0 of Aksu-LUF is the layout of commit 209df14, which one
``make signoff THREADS=8`` built from an empty build folder (record 016 in
``runs/``). The commits after it add the scan-enable slew check
(``make scan-slew``, which reads the routed databases and builds nothing),
documents and run records, and simplify two loops of the partition's view
writer (commit 98139e5), whose SS, TT and FF views came out with the same
checksums as the clean run's. A rebuild on any of them therefore gives the
same views, and the stages that follow them the same layout.

Figures
~~~~~~~

=================================  ==========================================
Source                             Figures
=================================  ==========================================
record 016, clean sign-off run     both levels' sign-off, slack, IR drop,
                                   cells, area, power, coverage, mutants,
                                   flat timing, scan shift, view check,
                                   global route overflow, scan-enable slew
record 014, top closure            bump rows, partition latency, global
                                   route experiments, hold repair
record 013, view check             how the partition's views are written
                                   from the layout and checked against it
record 012, mutants                survivors and the column reset run
latency probe and testbench        cycle counts and latencies
=================================  ==========================================

Release runs
~~~~~~~~~~~~

``signoff run --release`` was run on the databases of the clean run, one
level after the other, with commit b30674b checked out in the same clone.
Both pass::

  SIGNOFF PASS lu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS aksu_luf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check does not apply in a clone that stands apart from the
locked limits. In the working checkout it passes at both levels.

What was checked
~~~~~~~~~~~~~~~~

Every check of the sign-off command at both levels, in the clean run; the
flat timing of both levels on their extracted parasitics in both modes at SS
and FF; the scan shift through all 16 chains on the sign-off netlists; the
four-state reset simulation; the latency probe; the reset structure check;
the IR budget of both levels; the view check of the partition's SS and FF
views; the slew of the scan-enable and test-mode trees; ``make handoff``
and its manifest; CI in a clean clone with an empty home folder.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The SRAMs are abstract models, so their timing, power and layout are
estimates, and their cells are empty in the GDS. There is no metal density
fill and no second routing seed. The top's global route leaves 11 tracks of
overflow over the derated capacity, which stays open; detailed routing is
clean. The partition's TT view is written as the SS
and FF views are, but no check compares it with the layout. The tile's own
views (``aksu_luf_SS.lib`` and ``aksu_luf_FF.lib``) are written by the
timing model alone, without the late figures that the partition's views
take from the timed layout, and no check compares them with the layout.
At its own grid points the view check compares figures that the abstract
wrote from the same timing, so there it tests only how the tables are
written and read (record 013). No silicon exists.
