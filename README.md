# Aksu-LUF

Aksu-LUF is the FP32 LU panel-factorization engine of an HPC accelerator tile.
It factors a panel of 1,024 rows by 16 columns in place with partial pivoting
and returns L, U and the 16 pivot indices. It is built on ASAP7 at 900 MHz as
four hardened bank partitions (`lu_bank`, eight 256x64 SRAMs and three FMA
lanes each) around a top level (`aksu_luf`) that holds the pivot select, the
reciprocal, the 4x4 row crossbar, the sequencer, two 256x128 stream buffers,
the AXI4-Lite register file and the tile's two-stage operand bus. Release
1.3 is a 1,000 MHz grade of the same function, a drop-in for the tile, and
release 1.4 is revision B of the 900 MHz top, laid out again on release
1.1's partition with release 1.2's function.

![Routed top level](doc/images/aksu_luf_eco_routed.png)

The picture shows the routed top of release 1.2 without its wires: the
four partitions in the quadrants, the stream buffers at the ends of the
centre column and the top's cells between them. Release 1.2 changes only
the 28 nets drawn in `doc/images/aksu_luf_eco_changes.png`, over the
sequencer and the register file in the centre column. The routed partition
is `doc/images/lu_bank_routed.png`, and release 1.1's top
`doc/images/aksu_luf_routed.png`. The 1,000 MHz grade's routed levels are
`doc/images/aksu_luf_1000_routed.png` and
`doc/images/lu_bank_1000_routed.png`, and revision B's routed top
`doc/images/aksu_luf_b_routed.png`, with its congestion maps beside release
1.1's in `doc/images/aksu_luf_b_congestion_*.png` and
`doc/images/aksu_luf_congestion_*.png`.

## Targets and results

Release 1.4, revision B, lays out release 1.2's function again at 900 MHz
with release 1.1's limits, partition, die, pins, bumps and mesh, and
designs out the cause of the top's global route overflow at the operand
pins (records 021 and 022). Its figures come from the layout of commit
28e244d, which the clean run of the commit named under Status rebuilt.
For a 900 MHz tile take release 1.4: it has release 1.2's function,
registers, `ID` and interface, and its hand-off (`make handoff-b`) names
revision B in every file.

Release 1.3 lays out release 1.2's function a second time with `core_clk`
at 1.000 ns and `axil_clk` at 2.000 ns, with release 1.1's outline, pins,
pin order, partition outline, bumps and mesh (records 019 and 020). Its
limits are the grade's (`signoff/*_1000.limits.toml`): every external delay
is the 900 MHz figure times 0.9, the SRAM estimates scale with the clock,
and every other limit and every cycle budget is the same. Its figures come
from the layouts of commit 66415b2, which the clean `make signoff
THREADS=8` runs of commits 3be43ad and 412b59b remade with the same
checksums. The flat figures of releases 1.1 and 1.2 were timed under the
layout's aim, which read release 1.2's worst flat path 96 ps worse than the
sign-off command; the figures in the sign-off command's manner are given
beside them.

Release 1.2 adds `STATUS.FACTORED` and the `ID` revision by a metal-only
change of release 1.1's routed top on its spare cells (record 018 in
`runs/`). Every figure of release 1.2 below comes from one `make signoff
THREADS=8` in a clean checkout of commit 115d5fd, which rebuilt release 1.1
and made the change; a first clean run of commit 6bf2012, whose sources are
the same, gave the same figures. Every figure of release 1.1 comes from the
clean run of commit 097011f (record 017), where the testbench and the
latency probe also measured the cycle counts and latencies in simulation.
"Same" marks a figure that release 1.2 measured again with the same result
or that its frozen layout keeps, and "not rerun" one that was measured on
release 1.1 alone. The release 1.0 column is dropped here and kept in
`doc/release.rst`. Figures that rest on the abstract SRAM models are
estimates.

| Target | Limit | Release 1.4 (revision B) | Release 1.3 (1,000 MHz) | Release 1.2 | Release 1.1 |
|---|---| --- | --- |---|---|
| metal-only change | no cell added, removed, moved or resized; at most 28 nets rerouted; M6 to M9 unchanged | -- (laid out anew; drop-in: pins, pin order, outline, V7, M8, V8 and M9 frozen against release 1.1, check passes; partition places as release 1.1's) | -- (laid out anew; drop-in: pins, pin order and outline frozen against release 1.1, check passes) | 0, 0, 0, 0; 28 nets on M2 to M4; frozen check passes | -- |
| `STATUS.FACTORED`, `ID` | interface | as release 1.2 | as release 1.2 | FACTORED per the interface, `ID` 0x4C554602 | reads 0, 0x4C554601 |
| `lu_bank` sign-off | SIGNOFF PASS | release 1.1's partition, unchanged | `lu_bank_1000`: SIGNOFF PASS, 29 checks | unchanged, SIGNOFF PASS | SIGNOFF PASS, 28 checks |
| `aksu_luf` sign-off | SIGNOFF PASS | `aksu_luf_b`: SIGNOFF PASS, 30 checks | `aksu_luf_1000`: SIGNOFF PASS, 30 checks | `aksu_luf_eco`: SIGNOFF PASS, 30 checks | SIGNOFF PASS, 29 checks |
| `lu_bank` setup at SS, hold at FF (estimate) | 0 or more | release 1.1's | +3.7 ps, +2.8 ps | same | +24.8 ps, +10.5 ps |
| `aksu_luf` setup at SS, hold at FF (estimate) | 0 or more | +170.8 ps, +6.6 ps | +77.8 ps, +6.9 ps | +171.8 ps, +8.3 ps | +171.8 ps, +8.3 ps |
| flat timing of both levels, setup at SS, hold (estimate) | 0 or more | sign-off manner: setup +103.9 ps, hold +29.8 ps (SS) and +6.3 ps (FF); worst hop +200.4 ps (a lockup latch, half cycle), worst functional hop +445.9 ps (`rst_n`), hop hold +45.4 ps (SS) and +21.0 ps (FF) | sign-off manner: setup +43.0 ps, hold +16.6 ps (SS) and +2.8 ps (FF); worst hop +79.4 ps (a lockup latch, half cycle), worst functional hop +380.7 ps, hop hold +16.6 ps (SS) and +7.4 ps (FF) | under the layout's aim (the released flat step): setup +7.6 ps, hold +2.9 ps; hops +114.2 ps and +10.6 ps. In the sign-off command's manner (`make flat-signoff-aksu_luf`, clean run of 66415b2): setup +103.9 ps, hold +29.8 ps (SS) and +8.4 ps (FF), hops +185.4 ps and +25.7 ps (FF) | under the layout's aim: setup +7.6 ps, hold +2.7 ps over both modes; hops +114.3 ps and +10.6 ps |
| hold cells | at most half of release 1.0's: 3,790 at the top, 1,727 a partition | 960 at the top, release 1.1's partition (786) | 145 at the top, 214 a partition (1 at the SRAM inputs) | same | 201 at the top, 786 a partition |
| spare cells | about 1% of each level's cells | 297 at the top in release 1.1's 27 grid squares, none moved, all intact | 297 at the top, 220 a partition, all intact | 12 of the top's 297 used | 297 at the top, 220 a partition, all intact |
| static IR drop, VDD and VSS (estimate) | 0.5% in `lu_bank`, 2.5% at the top, 3% in all | VDD 0.16% + 1.56% = 1.72%, VSS 0.16% + 2.41% = 2.57% | VDD 0.20% + 1.73% = 1.92%, VSS 0.18% + 1.84% = 2.02% | VDD 0.16% + 1.68% = 1.84%, VSS 0.16% + 1.70% = 1.86% | VDD 0.16% + 1.68% = 1.84%, VSS 0.16% + 1.70% = 1.86% |
| power at TT on the workload (estimate) | none | 261.95 mW | 290.50 mW with four partitions of 65.54 mW | 262.10 mW | 262.1 mW with four partitions of 59.18 mW; SRAMs 48.65 mW of each partition (20.65 from their models, 28.00 from the estimate), logic 10.53 mW (`make power-split`) |
| scan-enable slew at SS | at most 320 ps | top 140.1 ps, `lu_bank` release 1.1's | top 140.1 ps, `lu_bank` 280.3 ps | not rerun; one link's enable net gained one load | top 144.3 ps at the worst of 5,993 pins, `lu_bank` 208.5 ps at the worst of 4,396 |
| global route overflow at the top | 0; a miss stands in `signoff/pending` | 1 track before repair, 0 after, 2 in detailed route's own route; open | 8 tracks before repair, 29 after, 8 in detailed route's own route; open | 3 tracks, unchanged | 3 tracks, open |
| factor_cycles | at most 21,000 | 14,678 | 14,678 (bench at 1.000 ns) | same | 14,678 |
| load_cycles, unload_cycles | 4,096 | 4,096 and 4,096 | 4,096 and 4,096 | same | 4,096 and 4,096 |
| operand bus latency | exactly 2 | 2 in every run | 2 in every run | same | 2 in every run |
| bank access | at most 7, equal in all banks | 6 (latency probe on the patched RTL) | 6 (latency probe on the patched RTL) | not rerun | 6 in each of the four banks |
| pivot loop | at most 20 | 19 | 19 | not rerun | 19 at every column |
| die outline | 84,418 um2 at the top, 16,930 um2 a partition; 310.176 x 272.160 um and 130.086 x 130.140 um within 5 nm | release 1.1's | 84,417.5 and 16,929.4 um2, release 1.1's | same | 84,417.5 and 16,929.4 um2; 310.176 x 272.160 and 130.086 x 130.140 um |
| cells (estimate) | about 21,000 a partition, 99,000 in all | 13,963 at the top at synthesis (release 1.2's reference); placed, 21,709 at the top | 20,336 a partition and 14,186 at the top at synthesis; placed, 22,397 a partition and 20,321 at the top | placed cells the same; the patched top synthesizes to 13,963 cells as the equivalence reference | 19,904 a partition and 93,582 in all at synthesis; placed, 23,356 a partition and 21,563 at the top |
| SLVT share | at most 25% at each level | 0% at both | 10.5% a partition, 1.6% at the top (`make slvt-share-1000`) | same | 0% at both |
| scan shift through every chain | all 16 chains | 16 of 16 pass on the sign-off netlists; 1,339 to 1,412 bits a chain | 16 of 16 pass on the sign-off netlists; 1,339 to 1,412 bits a chain | 16 of 16 pass on the sign-off netlists; 1,339 to 1,411 bits a chain, chain 7 1,341 | 16 of 16 pass on the sign-off netlists; 1,339 to 1,411 bits a chain |
| coverage of lines and branches | at least 90% | 100% of the patched RTL | 100% at both levels | 100% of the patched RTL | 100% at both levels |
| mutants (all modules, control) | 85%, 70% | `aksu_luf_b` 96.7%, 95% | `lu_bank_1000` 96.7%, 75%; `aksu_luf_1000` 96.7%, 95% | `aksu_luf_eco` 96.7%, 95%; 29 of 30 hand-broken copies of the new logic caught | `lu_bank` 96.7%, 75%; `aksu_luf` 96.7%, 95% |
| timing views against the extracted layouts | within 3 ps or 2% | tile SS and FF pass | pass at the partition's SS, TT and FF and the tile's SS and FF | tile SS and FF pass on the changed top | pass at the partition's SS, TT and FF and the tile's SS and FF in the second clean run (commit 98a3a71); the first clean run failed on one tile figure, mended in commit 4f69314 |

## Status

RTL freeze: the RTL of commit 1568e9f is frozen and builds release 1.1.
Release 1.2 changes it only by `eco/rtl.patch`, which `make` applies to a
copy, and makes that change in the metal layers of release 1.1's routed
top. The outline of the specification, section Outline, is set in the
partition floorplan of both grades, held by the floorplan check at every
level (in CI, and in `make signoff` for the grade's top) and a locked goal
of die area, width and height at every level (record 023).

Closed: the specification, the interface and the review table; the
bit-exact reference model and its cases; the RTL at both levels; the
testbench, with a core reset at a column's end that kills the lane-tag
mutants; unit benches, the latency probe, the reset structure check, the
four-state reset simulation and the scan shift simulation; both levels from
synthesis to GDS; the top's bump rows and supply mesh, its scan-enable
tree, the partitions' clock latency in their views, the views of both
levels written from their timed layouts and checked against them, and the
flat timing of both levels; the hold cells recovered at their cause and
the spare cells (release 1.1, record 017); `STATUS.FACTORED` and the `ID`
revision as a metal-only change on the spares, with its testbench patch,
frozen check, flat timing, scan shift, views and hand-off (release 1.2,
record 018); the hold report timed as sign-off times; the hand-off views
(`make handoff`, `make handoff-eco`) and the integration notes; the
1,000 MHz grade (release 1.3, records 019 and 020) at both levels to GDS
with SIGNOFF PASS at `lu_bank_1000` and `aksu_luf_1000`, its flat timing,
scan shift, reset simulations, latency probe, views, slews, hold and spare
reports, drop, power, SLVT share and hand-off (`make handoff-1000`), and the
flat timing of both grades in the sign-off command's manner; revision B of
the 900 MHz top (release 1.4, records 021 and 022) with SIGNOFF PASS at
`aksu_luf_b`, the operand pins' overflow designed out, its flat timing,
scan shift, reset simulation, latency probe, views, slews, hold and spare
reports, drop and its peaks, power, SLVT share, partition places and
hand-off (`make handoff-b`), the partition hops by port group of releases
1.1, 1.3 and 1.4 in the sign-off command's manner (`make hop-groups`), the
check that release 1.3's files and the Makefile's rules are unchanged
(`make released-unchanged-1.3`) and the checksums of the five released
layouts (`make released-layouts`); the outline fixed in the floorplan and
checked at every level (`make check-outlines`, record 023); the skew
between the two clocks that each release tolerates (`make clock-pairs`,
in the integration notes).

Open, with their figures in `signoff/pending`: revision B's top leaves 1
track of global route overflow in the first route, 0 after the repair and
2 in the detailed route stage's own route, on one-track edges beside the
column's straps that move with every change of the layout; no edge lies at
the operand pins any more. One attempt reached 0, 0 and 0 but failed the
tile view check at one scan port (record 021). With that item open,
release 1.4 is not signed off in full. The 1,000 MHz grade's top
leaves 8 tracks of global route overflow before repair (29 after it, 8 in
the detailed route stage's own route), after a fourth attempt at the cause
that took the grade's first route from 22; with that item open, release 1.3
is not signed off in full. A fifth attempt, run as a trial and not
committed, cleared every edge at the operand pins and left 2, 3 and 1
tracks elsewhere, but cost 650 hold cells and a spare cluster (record 020).
Release 1.1's top global route leaves 3 tracks of overflow before repair (5
after it, 12 in the detailed route stage's own route), one track at a time
on gcell edges that have free tracks; detailed routing is clean. Release
1.2 keeps that routing. With that item open, releases 1.1 and 1.2 are not
signed off in full: the sign-off command gives SIGNOFF PASS at every level,
but the closure's goal of a global route without overflow is not met.
Mutant survivors that no sequence at the ports can reach are listed with
their reasons in record 012, and the one broken copy of the FACTORED logic
that the ports cannot show in `eco/tb_tests.rst`.

One clean `make signoff THREADS=8` on commit 412b59b rebuilt releases 1.1,
1.2, 1.3 and 1.4 in 91 minutes and passed 82 of its 83 steps (record 023).
The one that failed is `make route-overflow-b`, which counts revision B's
overflow (1, 0 and 2 tracks), the open item above. The run gave SIGNOFF
PASS, with the locked goals of die width and height, at `lu_bank` (28
checks), `aksu_luf` (release 1.1, 29), `aksu_luf_eco` (release 1.2, 30),
`lu_bank_1000` (29), `aksu_luf_1000` (30) and `aksu_luf_b` (release 1.4,
30). Every outline is the frozen one, the five released layouts kept the
checksums of the clean run of 3be43ad (`make released-layouts`), and
revision B's routed layout has the checksum of the working layout of
commit 28e244d, so records 018, 020 and 022 give the figures of releases
1.1 to 1.4. `signoff run --release` gives SIGNOFF PASS at `aksu_luf_b`
on the databases of the clean run of 412b59b (30 checks; the lock check
does not apply in that clone) and on the layout of 28e244d (31 checks,
record 022), at `lu_bank_1000` and
`aksu_luf_1000` on the databases of the clean run of 3be43ad (record 020),
and at `lu_bank` and `aksu_luf_eco` in record 018 and release 1.1's in
record 017. `.ci/run` with an empty HOME passes on a clean clone of
af5b6ae (36 checks, 12 minutes), bd38e6a (36 checks, 17 minutes) and
12b0e33 (36 checks, 12 minutes). Commits after 412b59b change documents and the
pending list, add the clock-pair report (`make clock-pairs`), which reads
the sign-off folders and is in neither CI nor `make signoff`, and share one
macro between the release file comparisons, which print the same lines as
before. Releases
1.4, 1.3, 1.2, 1.1 and 1.0, their commits, runs and what was and was not
checked are described in `doc/release.rst`.

## Running

The test command is `make ci`, which `.ci/run` calls, and which ends with a
line that counts its passed and failed checks. It runs the model's test,
the check that the committed cases are what the generator writes, the unit
benches, the bring-up bench with the bound checkers, the latency probe, the
self-tests of the project's checks, the four-state reset simulation, the
partition flow through global placement with its stage checks, equivalence
of that netlist with the RTL, the top's flow through global placement with
its floorplan check, both levels' early sign-off, the reset structure check,
and the testbench with coverage and mutants at both levels, and for release
1.2 the patched copy of the sources (`make eco-copy`) and the design and
bench checks of its sign-off configuration (`make bench-aksu_luf_eco`).
For release 1.3 it adds the lock and design checks of both grade
configurations (`make design-lu_bank_1000 design-aksu_luf_1000`), the
grade partition's flow through global placement with its stage checks and
early sign-off (`make ci-lu_bank_1000 early-lu_bank_1000`), the SLVT share
check's selftest and the latency probe on the patched copy. The grade's
top flow and everything after the partition's placement are left out of
CI for time; `make signoff` runs them. For release 1.4 it adds the lock
and design checks of `aksu_luf_b` (`make design-aksu_luf_b`), the check
that release 1.3's files and the Makefile's rules are unchanged (`make
released-unchanged-1.3`) and the selftests of that check, of the released
layouts' checksums, of the overflow count, of the partition places and of
the hop table. It also checks that the floorplans of `lu_bank`,
`aksu_luf`, revision B and `lu_bank_1000` have the frozen outline (`make
check-outlines`, with its selftest). Revision B's layout and every check on it are left out of
CI for time; `make signoff` runs them.

`make signoff THREADS=8` builds both levels from an empty build folder to
GDS, runs the sign-off command on each, and then the flat timing, the scan
shift on the sign-off netlists, the four-state reset simulation, the latency
probe, the reset structure check, the IR budget of both levels, the view
check of both levels, the scan-enable slew, the hold cell report
(`make hold-report`), the spare cell report (`make spare-report`), the
selftests of those three reports and the power split (`make power-split`).
It then makes release 1.2: the patched copy and its synthesis, the metal
change on the routed top (`make eco-layout`), the sign-off command on the
changed top (`signoff/aksu_luf_eco.toml`), the changed nets' and paths'
reports (`make eco-nets`, `make eco-paths`), the IR budget and power split
of the changed top, its flat timing over the partitions, the scan shift
through its 16 chains, the four-state reset simulation on the patched RTL
and on the changed netlist, the view check of its tile views and its
hand-off (`make handoff-eco`) with the check of that. It then makes
release 1.3: `make released-unchanged` (no file that builds releases 1.1
and 1.2 differs from commit 744f7f1, but the files that the frozen outline
revised, which must be those of commit 7515436), both grade levels to GDS and the
sign-off command on each (`signoff/lu_bank_1000.toml`,
`signoff/aksu_luf_1000.toml`), the check that the grade's bump feed points
are release 1.1's, the flat timing of both grades in the sign-off command's
manner (`make flat-signoff-aksu_luf`, `make flat-signoff-aksu_luf_1000`),
the grade's released-style flat timing, scan shift, reset simulation on its
netlists, latency probe, reset structure check, drop budget, power split,
tile views and their check, scan-enable slew, hold and spare reports and
SLVT share, and its hand-off (`make handoff-1000`) with its checks. It then
makes release 1.4: `make released-unchanged-1.3` and `make
released-layouts` with their selftests, revision B's top to GDS and the
sign-off command on it (`signoff/aksu_luf_b.toml`), its overflow count
(`make route-overflow-b`) and strap tracks (`make strap-tracks-b`), its
feed points and partition places against release 1.1's, the flat timing of
releases 1.1 and 1.4 in the sign-off command's manner, its scan shift,
reset simulation on its netlists, latency probe, reset structure check,
drop budget and peaks, power split, tile views and their check, scan-enable
slew, hold and spare reports and SLVT share, the hop table of releases
1.1, 1.3 and 1.4 (`make hop-groups`) and its hand-off (`make handoff-b`)
with its checks. It ends with the outline check of every level's floorplan
(`make check-outlines check-outlines-1000`) and its selftest, and with its
own count. `make clock-pairs` then reads the sign-off folders of the four
tops and writes the skew between `clk` and `axil_clk` that each tolerates. The thread count is part of the
result: the runs repeat exactly at the same count. `make handoff` then
collects the views that chip integration takes (`doc/integration.rst`,
section Hand-off views). Build results go to `build/`, which is never
committed.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, the synthesis, layout, simulation and equivalence tools
listed with their versions and steps in `tools/README.rst`, Verilator,
OpenROAD, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and Python 3 with NumPy.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.1, one module per file (frozen) |
| `eco/` | release 1.2 as patches to the RTL, the testbench and the reset simulation's testbench, with the bench's extra runs |
| `tb/` | top-level testbench and the SRAM simulation models |
| `model/` | bit-exact reference model, its test and the case generator |
| `tests/` | generated cases, unit and bring-up benches, bound checkers, latency probe, scan and reset simulations, inputs of the project's checks |
| `constraints/` | SDC by level, mode and grade |
| `flow/` | floorplan, grid, scan, spare cells, placement, clock tree, routing, GDS, abstract, view check and hand-off scripts, the metal change of release 1.2 (`eco_*`), the 1,000 MHz grade's stage scripts, settings and checks (`*_1000*`, `grade_*`), revision B's stage scripts and checks (`aksu_luf_b*`), the released-files and layout checks (`released.mk`), and make fragments |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and reports (views, IR budget, hold cells, spare cells, scan-enable slew, power split), flat timing and its hop table, the hand-off manifest and release table, the layout pictures, and the metal change's splice, net and path reports |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, review table, integration notes, release notes |
| `runs/` | table of runs, records of runs that decided something, and the sign-off record |
