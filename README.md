# Aksu-LUF

Aksu-LUF is the FP32 LU panel-factorization engine of an HPC accelerator tile.
It factors a panel of 1,024 rows by 16 columns in place with partial pivoting
and returns L, U and the 16 pivot indices. It is built on ASAP7 at 900 MHz as
four hardened bank partitions (`lu_bank`, eight 256x64 SRAMs and three FMA
lanes each) around a top level (`aksu_luf`) that holds the pivot select, the
reciprocal, the 4x4 row crossbar, the sequencer, two 256x128 stream buffers,
the AXI4-Lite register file and the tile's two-stage operand bus.

![Placed top level](doc/images/aksu_luf_placed.png)

The picture shows the placed top (run 003, three lanes): the four partitions
in the quadrants, the stream buffers at the ends of the centre column and the
top's logic between them.

## Targets and results

Figures come from the runs recorded in `runs/`, on the RTL of commit
9584c5e. Figures that rest on the abstract SRAM models are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| factor_cycles | at most 21,000 | 14,678 | testbench workload run, `runs/004_simulation.rst` |
| load_cycles, unload_cycles | 4,096 | 4,096 and 4,096 | testbench workload run |
| operand bus latency | exactly 2 | 2 in every run | testbench, every run |
| bank access | at most 7, equal in all banks | 6 in all four banks | latency probe |
| pivot loop | at most 20 | 19 at every column | latency probe |
| placed setup slack, `lu_bank`, SS (estimate) | within 5% of 1,111 ps | +22.9 ps | `runs/002_partition_placement.rst` |
| placed setup slack, `aksu_luf`, SS (estimate) | within 5% of 1,111 ps | -9.9 ps | `runs/003_top_placement.rst` |
| flat placed setup slack across the hops (estimate) | within 5% of 1,111 ps | worst hop +162.2 ps, whole design -8.0 ps | `runs/003_top_placement.rst` |
| SLVT share | at most 25% at each level | 0% at both | runs 002 and 003 |
| cells (synthesis, estimate) | about 21,000 a partition, 99,000 in all | 19,917 a partition, 93,869 in all | `runs/001_trial_synthesis.rst` |
| die outline (placed) | aspect ratio at most 1.2 | 310.2 x 272.2 um, 1.14 | run 003 |
| timing, routing, IR drop, DRC, LVS at sign-off | SIGNOFF PASS at every level | not run yet | |

## Status

Closed: the specification (`doc/spec.rst`), the interface (`doc/interface.rst`)
and the review table (`doc/design_review.rst`); the bit-exact reference model
and its cases; the full RTL at both levels with three lanes; the testbench,
which passes at both levels under the sign-off command with mutants; unit
benches of the FMA lane, the reciprocal and the bank; the latency probe; the
reset structure check; constraints for both modes at both levels; synthesis,
floorplan, scan swap and stitching, and placement at both levels; flat hop
timing on placement estimates.

Open: clock trees, routing, GDS and the whole sign-off at both levels; flat
timing with extracted parasitics; the scan shift simulation through every
chain; coverage in CI; RTL freeze. The design is not signed off.

## Running

The test command is `make ci`, which `.ci/run` calls. It runs the model's
test, the check that the committed cases are what the generator writes, the
unit benches, the latency probe, the self-tests of the project's checks, the
partition flow through global placement with its stage checks, equivalence of
that netlist with the RTL, the top's flow and both levels' early sign-off,
the reset structure check, and the testbench with mutants at both levels.

Other targets: `make place-lu_bank`, `make abstract-lu_bank`,
`make place-aksu_luf`, `make flat-timing-aksu_luf`, `make probe`, `make unit`.
Build results go to `build/`, which is never committed.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, the synthesis, layout, simulation and equivalence tools
listed with their versions in `tools/README.rst`, Verilator, OpenROAD, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Python 3 with
NumPy.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and the SRAM simulation models |
| `model/` | bit-exact reference model, its test and the case generator |
| `tests/` | generated cases, unit benches, latency probe, inputs of the project's checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement and abstract scripts, and make fragments |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | table of runs and the records of runs that decided something |
