# Aksu-LUF

Aksu-LUF is the FP32 LU panel-factorization engine of an HPC accelerator tile.
It factors a panel of 1,024 rows by 16 columns in place with partial pivoting
and returns L, U and the 16 pivot indices. It is built on ASAP7 at 900 MHz as
four hardened bank partitions (`lu_bank`, eight 256x64 SRAMs and three FMA
lanes each) around a top level (`aksu_luf`) that holds the pivot select, the
reciprocal, the 4x4 row crossbar, the sequencer, two 256x128 stream buffers,
the AXI4-Lite register file and the tile's two-stage operand bus.

![Routed top level](doc/images/aksu_luf_routed.png)

The picture shows the routed top of the closing run without its wires: the
four partitions in the quadrants, the stream buffers at the ends of the
centre column and the top's cells between them. The routed partition is
`doc/images/lu_bank_routed.png`.

## Targets and results

Every figure below comes from one `make signoff` in a clean checkout of
commit 209df14 (record 016 in `runs/`), where the testbench and the latency
probe also measured the cycle counts and latencies in simulation. The
scan-enable slew was measured by `make scan-slew`, added in commit 55778f7,
on that run's databases. Figures that rest on the abstract SRAM models are
estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| `lu_bank` sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 016 |
| `aksu_luf` sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | 016 |
| `lu_bank` setup at SS, hold at FF (estimate) | 0 or more | +3.9 ps, +9.4 ps | 016 |
| `aksu_luf` setup at SS, hold at FF (estimate) | 0 or more | +153.5 ps, +10.7 ps | 016 |
| flat timing of both levels, setup at SS, hold (estimate) | 0 or more | setup +33.2 ps, hold +2.6 ps over both modes; hops +130.1 ps and +26.4 ps | 016 |
| static IR drop, VDD and VSS (estimate) | 0.5% in `lu_bank`, 2.5% at the top, 3% in all | VDD 0.16% + 1.57% = 1.73%, VSS 0.16% + 1.49% = 1.65% | 016 |
| scan-enable slew at SS | at most 320 ps | top 144.1 ps at the worst of 5,998 pins, `lu_bank` 220.3 ps at the worst of 4,395 | 016 |
| global route overflow at the top | 0 | 11 tracks, open (`signoff/pending`) | 016 |
| factor_cycles | at most 21,000 | 14,678 | testbench workload run |
| load_cycles, unload_cycles | 4,096 | 4,096 and 4,096 | testbench workload run |
| operand bus latency | exactly 2 | 2 in every run | testbench, every run |
| bank access | at most 7, equal in all banks | 6 in each of the four banks | latency probe |
| pivot loop | at most 20 | 19 at every column | latency probe |
| die outline | 84,418 um2 at the top, 16,930 um2 a partition | 84,417.5 and 16,929.4 um2 | 016 |
| cells (estimate) | about 21,000 a partition, 99,000 in all | 19,904 a partition and 93,652 in all at synthesis; placed, 25,812 a partition and 27,850 at the top | 016 |
| SLVT share | at most 25% at each level | 0% at both | 016 |
| scan shift through every chain | all 16 chains | 16 of 16 pass on the sign-off netlists | 016 |
| coverage of lines and branches | at least 90% | 100% at both levels | 016 |
| mutants (all modules, control) | 85%, 70% | `lu_bank` 96.7%, 75%; `aksu_luf` 96.7%, 95% | 016, record 012 |
| partition views against the extracted partition | within 3 ps or 2% | pass at SS and FF; largest difference 2.2 ps (clock tree path at FF) | 016, record 013 |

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
tree, the partitions' clock latency in their views, the partition's views
written from its timed layout and checked against it, and the flat timing
of both levels; the hand-off views (`make handoff`) and the integration
notes.

Open, with its figure in `signoff/pending`: the top's global route leaves
11 tracks of overflow, one track at a time on gcell edges that have free
tracks (detailed routing is clean). With that item open, release 1.0 is not
signed off in full: the sign-off command gives SIGNOFF PASS at both levels,
but the closure's goal of a global route without overflow is not met. Mutant survivors that no sequence at
the ports can reach are listed with their reasons in record 012.

Both levels give SIGNOFF PASS in one clean `make signoff` on commit
209df14, and every step of it passes: the flat timing, the scan shift, the
four-state reset simulation, the latency probe, the reset structure check,
the IR budget and the view check. The top's global route does not reach
zero overflow; that is listed above and in `signoff/pending`. The release
runs of the sign-off command (`signoff run --release`) give SIGNOFF PASS at
both levels on the clean run's databases. Release 1.0, its commit, its runs
and what was and was not checked are described in `doc/release.rst`.

## Running

The test command is `make ci`, which `.ci/run` calls, and which ends with a
line that counts its passed and failed checks. It runs the model's test,
the check that the committed cases are what the generator writes, the unit
benches, the bring-up bench with the bound checkers, the latency probe, the
self-tests of the project's checks, the four-state reset simulation, the
partition flow through global placement with its stage checks, equivalence
of that netlist with the RTL, the top's flow through global placement with
its floorplan check, both levels' early sign-off, the reset structure check,
and the testbench with coverage and mutants at both levels.

`make signoff THREADS=8` builds both levels from an empty build folder to
GDS, runs the sign-off command on each, and then the flat timing, the scan
shift on the sign-off netlists, the four-state reset simulation, the latency
probe, the reset structure check, the IR budget of both levels and the view
check, and ends with its own count. `make scan-slew` reads the worst slew
of the scan-enable and test-mode trees of both routed levels. The thread count is part of the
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
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and the SRAM simulation models |
| `model/` | bit-exact reference model, its test and the case generator |
| `tests/` | generated cases, unit and bring-up benches, bound checkers, latency probe, scan and reset simulations, inputs of the project's checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, GDS, abstract, view check and hand-off scripts, and make fragments |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks, flat timing, the hand-off manifest and the layout picture |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, review table, integration notes, release notes |
| `runs/` | table of runs, records of runs that decided something, and the sign-off record |
