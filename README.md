# Aksu-LUF

Aksu-LUF is the FP32 LU panel-factorization engine of an HPC accelerator tile.
It factors a panel of 1,024 rows by 16 columns in place with partial pivoting
and returns L, U and the 16 pivot indices. It is built on ASAP7 at 900 MHz as
four hardened bank partitions (`lu_bank`, eight 256x64 SRAMs and three FMA
lanes each) around a top level (`aksu_luf`) that holds the pivot select, the
reciprocal, the 4x4 row crossbar, the sequencer, two 256x128 stream buffers,
the AXI4-Lite register file and the tile's two-stage operand bus.

![Placed top level](doc/images/aksu_luf_placed.png)

The picture shows the placed top (run 003): the four partitions in the
quadrants, the stream buffers at the ends of the centre column and the top's
logic between them. The routed pictures of both levels are
`doc/images/lu_bank_routed.png` and `doc/images/aksu_luf_routed.png`.

## Targets and results

Figures come from the runs recorded in `runs/`: the back end and sign-off
on the frozen RTL of commit 1568e9f with the flow of commit 475fbac, the
simulation figures on commit 9584c5e, whose logic is the same. Figures
that rest on the abstract SRAM models are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| factor_cycles | at most 21,000 | 14,678 | testbench workload run, `runs/004_simulation.rst` |
| load_cycles, unload_cycles | 4,096 | 4,096 and 4,096 | testbench workload run |
| operand bus latency | exactly 2 | 2 in every run | testbench, every run |
| bank access | at most 7, equal in all banks | 6 in all four banks | latency probe |
| pivot loop | at most 20 | 19 at every column | latency probe |
| `lu_bank` sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `runs/010_lu_bank_backend.rst` |
| `lu_bank` setup at SS, hold at FF (estimate) | 0 or more | +3.9 ps, +9.4 ps | run 010 |
| `lu_bank` static IR drop (estimate) | at most 0.5% | 0.16% | run 010 |
| `aksu_luf` sign-off | SIGNOFF PASS | not passed: 26 checks pass, 4 open (`signoff/pending`) | `runs/011_aksu_luf_backend.rst` |
| `aksu_luf` setup at SS, hold at FF (estimate) | 0 or more | +80.7 ps, +10.3 ps | run 011 |
| `aksu_luf` static IR drop (estimate) | at most 2.5% | 3.15%, open | run 011 |
| flat timing across both levels (estimate) | 0 or more | every hop meets (setup +32.7 ps, hold +34.4 ps); the whole design misses hold by up to 22.6 ps and setup by 1.4 ps, open | run 011 |
| SLVT share | at most 25% at each level | 0% at both | runs 010 and 011 |
| cells (synthesis, estimate) | about 21,000 a partition, 99,000 in all | 19,917 a partition, 93,869 in all | `runs/001_trial_synthesis.rst` |
| die outline, frozen | aspect ratio at most 1.2 | 310.176 x 272.160 um, 1.14 | `doc/spec.rst`, Outline |
| scan shift through every chain | all 16 chains | 16 of 16 pass on the final netlists | `tests/scan/` |
| coverage of lines and branches | at least 90% | 100% at both levels | CI |
| mutants (all modules, control) | 85%, 70% | `lu_bank` 86.7%, 70%; `aksu_luf` 93.3%, 90% | `runs/005_mutants.rst` |

## Status

RTL freeze: the RTL of commit 1568e9f is frozen. The runs after it call for
no RTL change, and the partition and die outline derived from it stand in
`doc/spec.rst`, section Outline.

Closed: the specification, the interface and the review table; the bit-exact
reference model and its cases; the full RTL at both levels with three lanes;
the testbench, which passes at both levels under the sign-off command with
coverage and mutants; unit benches of the FMA lane, the reciprocal and the
bank; the latency probe; the reset structure check, the four-state reset
simulation and the scan shift simulation; constraints for both modes at both
levels; the partition from synthesis to GDS, which signs off.

Open: the top's sign-off items in `signoff/pending`: the scan-enable slew in
the centre column (148 pins, worst 363.7 ps against 320 ps), the static drop
on VSS (3.15% against 2.5%), 16 scan-data paths into the partitions without
a crossing entry, and the record of the top's figures; the flat timing's
whole-design hold misses; tests for the mutants that still survive (listed
in `runs/005_mutants.rst`); the reset pulse at a column's end that two of
those mutants need.

The design is not signed off: only `lu_bank` gives SIGNOFF PASS.

## Running

The test command is `make ci`, which `.ci/run` calls. It runs the model's
test, the check that the committed cases are what the generator writes, the
unit benches, the bring-up bench with the bound checkers, the latency probe,
the self-tests of the project's checks, the four-state reset simulation, the
partition flow through global placement with its stage checks, equivalence
of that netlist with the RTL, the top's flow through global placement with
its floorplan check, both levels' early sign-off, the reset structure check,
and the testbench with coverage and mutants at both levels.

The back end and the whole sign-off: `make signoff-lu_bank` and
`make signoff-aksu_luf` build a level to GDS and run the sign-off command on
it; `make flat-timing-aksu_luf` times both levels flat; `make scan-sim`
shifts every chain. Build results go to `build/`, which is never committed.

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
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, GDS and abstract scripts, and make fragments |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks, flat timing and the layout picture |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | table of runs, records of runs that decided something, and the sign-off record |
