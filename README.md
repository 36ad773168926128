# Aksu-LUF

Aksu-LUF is the FP32 LU panel-factorization engine of an HPC accelerator tile.
It factors a panel of 1,024 rows by 16 columns in place with partial pivoting
and returns L, U and the 16 pivot indices. It is built on ASAP7 at 900 MHz as
four hardened bank partitions (`lu_bank`, eight 256x64 SRAMs and three FMA
lanes each) around a top level (`aksu_luf`) that holds the pivot select, the
reciprocal, the 4x4 row crossbar, the sequencer, two 256x128 stream buffers,
the AXI4-Lite register file and the tile's two-stage operand bus.

![Routed top level](doc/images/aksu_luf_routed.png)

The picture shows the routed top of release 1.1 without its wires: the
four partitions in the quadrants, the stream buffers at the ends of the
centre column and the top's cells between them. The routed partition is
`doc/images/lu_bank_routed.png`.

## Targets and results

Every figure of release 1.1 below comes from one `make signoff THREADS=8`
in a clean checkout of commit 097011f (record 017 in `runs/`), where
the testbench and the latency probe also measured the cycle counts and
latencies in simulation. The release 1.0 column comes from record 016
(commit 209df14). Figures that rest on the abstract SRAM models are
estimates.

| Target | Limit | Release 1.1 | Release 1.0 |
|---|---|---|---|
| `lu_bank` sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks |
| `aksu_luf` sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| `lu_bank` setup at SS, hold at FF (estimate) | 0 or more | +24.8 ps, +10.5 ps | +3.9 ps, +9.4 ps |
| `aksu_luf` setup at SS, hold at FF (estimate) | 0 or more | +171.8 ps, +8.3 ps | +153.5 ps, +10.7 ps |
| flat timing of both levels, setup at SS, hold (estimate) | 0 or more | setup +7.6 ps, hold +2.7 ps over both modes; hops +114.3 ps and +10.6 ps | setup +33.2 ps, hold +2.6 ps; hops +130.1 ps and +26.4 ps |
| hold cells | at most half of release 1.0's: 3,790 at the top, 1,727 a partition | 201 at the top, 786 a partition | 7,583 and 3,455 |
| spare cells | about 1% of each level's cells | 297 at the top, 220 a partition, all intact | none |
| static IR drop, VDD and VSS (estimate) | 0.5% in `lu_bank`, 2.5% at the top, 3% in all | VDD 0.16% + 1.68% = 1.84%, VSS 0.16% + 1.70% = 1.86% | VDD 0.16% + 1.57% = 1.73%, VSS 0.16% + 1.49% = 1.65% |
| power at TT on the workload (estimate) | none | 262.1 mW with four partitions of 59.18 mW; SRAMs 48.65 mW of each partition (20.65 from their models, 28.00 from the estimate), logic 10.53 mW (`make power-split`) | 264.1 mW with four partitions of 59.65 mW |
| scan-enable slew at SS | at most 320 ps | top 144.3 ps at the worst of 5,993 pins, `lu_bank` 208.5 ps at the worst of 4,396 | 144.1 ps and 220.3 ps |
| global route overflow at the top | 0 | 3 tracks, open (`signoff/pending`) | 11 tracks |
| factor_cycles | at most 21,000 | 14,678 | 14,678 |
| load_cycles, unload_cycles | 4,096 | 4,096 and 4,096 | same |
| operand bus latency | exactly 2 | 2 in every run | same |
| bank access | at most 7, equal in all banks | 6 in each of the four banks | same |
| pivot loop | at most 20 | 19 at every column | same |
| die outline | 84,418 um2 at the top, 16,930 um2 a partition | 84,417.5 and 16,929.4 um2 | same |
| cells (estimate) | about 21,000 a partition, 99,000 in all | 19,904 a partition and 93,582 in all at synthesis; placed, 23,356 a partition and 21,563 at the top | 19,904 a partition and 93,652 in all at synthesis; placed, 25,812 a partition and 27,850 at the top |
| SLVT share | at most 25% at each level | 0% at both | 0% at both |
| scan shift through every chain | all 16 chains | 16 of 16 pass on the sign-off netlists; 1,339 to 1,411 bits a chain | 16 of 16 |
| coverage of lines and branches | at least 90% | 100% at both levels | same |
| mutants (all modules, control) | 85%, 70% | `lu_bank` 96.7%, 75%; `aksu_luf` 96.7%, 95% | same |
| timing views against the extracted layouts | within 3 ps or 2% | pass at the partition's SS, TT and FF and the tile's SS and FF in the second clean run (commit 98a3a71); the first clean run failed on one tile figure, mended in commit 4f69314 | partition SS and FF only |

## Status

RTL freeze: the RTL of commit 1568e9f is frozen, and no run since has
called for a change. The outline of the specification, section Outline, is
a locked goal at both levels.

Closed: the specification, the interface and the review table; the
bit-exact reference model and its cases; the RTL at both levels; the
testbench, with a core reset at a column's end that kills the lane-tag
mutants; unit benches, the latency probe, the reset structure check, the
four-state reset simulation and the scan shift simulation; both levels from
synthesis to GDS; the top's bump rows and supply mesh, its scan-enable
tree, the partitions' clock latency in their views, the views of both
levels written from their timed layouts and checked against them, and the
flat timing of both levels; the hold cells recovered at their cause and
the spare cells (release 1.1, record 017); the hand-off views
(`make handoff`) and the integration notes.

Open, with its figure in `signoff/pending`: the top's global route leaves
3 tracks of overflow before repair (5 after it, 12 in the detailed route
stage's own route), one track at a time on gcell edges that have free
tracks; detailed routing is clean. With that item open, release 1.1 is not
signed off in full: the sign-off command gives SIGNOFF PASS at both levels,
but the closure's goal of a global route without overflow is not met.
Mutant survivors that no sequence at the ports can reach are listed with
their reasons in record 012.

Both levels give SIGNOFF PASS in one clean `make signoff` on commit
097011f, which counted 15 steps passed and 1 failed: the flat timing, the
scan shift, the four-state reset simulation, the latency probe, the reset
structure check, the IR budget, the scan-enable slew, the hold and spare
reports with their selftests, and the power split passed, and the view
check failed on one figure of the tile's views at each corner (the setup
of `ld_data[120]` at one index point, 3.7 ps at SS and 3.2 ps at FF over
the layout's). Commit 4f69314 mends the view writer, which had timed that
input with its neighbours at other slews. Its partition views are
byte-identical to the clean run's, so no stage of either layout changes,
and `make check-views` and its selftest pass on the clean run's databases
at that commit. A second clean `make signoff THREADS=8` on commit 98a3a71,
which holds the mended writer, gave the same figures at both levels and
ended with 16 steps passed and none failed. The release runs
of the sign-off command (`signoff run --release`) give SIGNOFF PASS at both
levels on the clean run's databases. Releases 1.1 and 1.0, their commits,
runs and what was and was not checked are described in `doc/release.rst`.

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
hand-off (`make handoff-eco`) with the check of that, and ends with its own
count. The thread count is part of the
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
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, spare cells, placement, clock tree, routing, GDS, abstract, view check and hand-off scripts, the metal change of release 1.2 (`eco_*`), and make fragments |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and reports (views, IR budget, hold cells, spare cells, scan-enable slew, power split), flat timing and its hop table, the hand-off manifest and release table, the layout pictures, and the metal change's splice, net and path reports |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, review table, integration notes, release notes |
| `runs/` | table of runs, records of runs that decided something, and the sign-off record |
