Run 017: hold cells recovered at their cause, spare cells
==========================================================

Release 1.1 rebuilds the layout of the frozen RTL (commit 1568e9f) with the
hold cells recovered where the layout made them and with spare cells for
later metal-only changes. No limit, budget, margin or outline changed.

Hold cells by class
-------------------

``make hold-report`` times each routed level at FF on its extracted wires,
finds the worst hold path through every hold cell (the cells that hold
repair names ``hold*``) and counts the cell to the class of that path's
endpoint: its unit and whether it is a scan input, a data input or a macro
pin. For each class it gives the mean early clock arrival at the launching
registers (for an input port, at the register that the port's budget
refers to; for a partition, at its clock pin), the mean late arrival at the
capturing registers, and their difference before the common clock path is
taken off. It was run first on the release 1.0 databases (record 016),
which gives the baseline below.

=========================================  =====  =====  ======  =======  ======
Class, release 1.0 (FF)                    Cells  Ends   Launch  Capture  Offset
=========================================  =====  =====  ======  =======  ======
top: unload path, scan inputs              2,229  1,587  165.6   194.7    +29.1
top: operand stage 1, data inputs          1,220    528  163.1   184.9    +21.8
top: crossbar, scan inputs                   854    627  163.1   189.7    +26.6
top: crossbar, data inputs                   741    409  119.1   190.7    +71.6
top: pivot select, data inputs               534    166   64.1   192.5    +128.4
top: output ports                            482    476  164.9   185.3    +20.4
top: stream buffers, SRAM inputs             316    244  161.4   164.7    +3.2
top: other classes (16)                    1,207
top: all                                   7,583
partition: SRAM inputs                     1,185    294  106.3   120.9    +14.6
partition: bank datapath, data inputs        809    306  101.8   128.8    +27.0
partition: FMA lanes, data inputs            690    362  102.8   134.9    +32.2
partition: all scan inputs                   529    406
partition: other classes                     242
partition: all                             3,455
=========================================  =====  =====  ======  =======  ======

Times are in ps. The top's mean register arrival at FF was 177.0 ps and the
partition's 117.0 ps. Launch and capture differ by 20 to 30 ps on most
classes even where both registers sit at the mean, because hold compares
the early arrival of one clock path with the late arrival of the other,
and the derates and the crosstalk on the clock nets part them by that much.
The pivot select and the crossbar data inputs launch from the partitions,
whose clock pins come some 120 ps before the registers behind them.

Causes and fixes
----------------

**Hold repair kept slack in hand.** The router's hold repair pads, by
default, ends that already meet the hold margin. At the top's global route
stage of release 1.0, 17 ends failed by up to 8.2 ps; 524 cells mended them
all, and the repair went on to 3,050 cells. The tool layer now has hold
repair pad only the ends that miss the margin (``tools/README.rst``, hook
``hold_repair_options``), at every stage. On its own this took a flow run of
the top from 7,583 to 2,098 hold cells and of the partition from 3,455 to
1,369, the partition now also repairing with the kit's hold cells as the
top already did.

**Scan links joined far leaves.** The chains were stitched by location
before the clock tree was built, so a link often joined flops of leaves
that share only the upper levels of the tree. Each chain is now ordered
again after the tree is built, along a walk of the tree that takes each
leaf's flops in a short path and then its branches nearest first, and cut
into equal chains (``clock_tree_order`` and ``link_scan_chains`` in
``flow/common_scan.tcl``). Neighbours then share a leaf, or a parent whose
common path the timer takes off the hold check. The top keeps each
partition's part of a chain and the lockup latch behind it, and the
``axil_clk`` flops close one chain behind their own lockup latch, as
before. In the partition each chain begins and ends at the flops nearest
its ports, because a chain end anywhere in the block left ``scan_out[1]``
10.7 ps short of its output budget. The scan inputs' hold cells fell from
3,768 to 30 at the top and from 529 to 17 in the partition. A lockup latch
that the new order moves goes onto the clock leaf of the flop beside it;
left on its old leaf, its clock wire reached 210 ps of slew at TT against
the limit of 60 ps.

**Hold repaired on the placement estimate.** The tree stage repaired hold
on wires estimated from the placement, which lead the SRAM clock wires of
the partition round the SRAMs and put the top's operand stage 1 about
8 ps later than the routed wires do. Cells set there on near misses stayed
after routing with 15 to 100 ps to spare: an SRAM write data pin with five
cells still had 74 ps of hold slack. The tree stage now repairs only ends
that miss hold by more than 10 ps, and the global route stage, whose wires
come close to the routed ones, takes the rest.

**Operand stage 1 led at the wrong corner.** The stage takes ``opnd_in``
with a hold budget of zero, and its leaves are lifted up the tree until it
leads the mean. The lead was judged at SS, where it reached 25 to 37 ps, but a
lift trades a buffer for a longer wire, and at FF, where hold binds, the
same lead came out at 2 to 7 ps. The lift is now judged at FF, with an aim
of 40 ps, and it never lifts a leaf onto the clock port's own net, where
the leaf wires slowed the root buffer by loading the port. The tree is
built anew in each run, and over the flow runs of this release the stage
took from 15 to 1,108 hold cells as its lead came out between 27 and
40 ps at FF. The final layout reached 40.2 ps and has 15. At SS the lead is
about 100 ps, more than the 55.5 ps that the port skew check allows, so
the stage stays listed as clocked apart for pin timing in the top's
sign-off configuration, as it was in release 1.0.

**Input registers against the port reference.** An input's hold counts
from the early arrival of the register that its budget refers to, against
the late arrival of the capturing register, about 30 ps apart at FF. With
both corners loaded, the flow also counts from one register near both
means, which stood up to 11 ps before the mean at FF, where the sign-off
timer counts each corner from its own. Each partition input took one to
three hold cells, which at SS cost its setup path up to 150 ps of its
215 ps, and the partition missed setup by 0.08 ps in a sign-off timing run.
The leaves of the partition's 145 input registers are now lifted one level
up the tree (34 ps ahead of the mean at FF on the placement estimate, about
65 ps at SS). This moved about 60 hold cells from the inputs to the paths
that those registers launch, and took the partition's setup at SS to
+5.0 ps in the same comparison. It is kept because it saves setup, not
cells. Its lead at SS passes the port skew limit of 55.5 ps, so the input
registers are listed as clocked apart for pin timing in the partition's
sign-off configuration, like the top's operand stage 1. Fewer hold cells
also left 44 inputs meeting their registers directly, which sign-off's
port buffer check fails, so the partition's bare inputs now get a buffer
after the global route repair, as the top's did already.

**Margins for the flat run.** With fewer cells the flat run read an FMA
lane path 9.3 ps short, 14 ps worse than the partition's own timing, and a
top input 1.2 ps short of hold. The partition's repair now keeps 10 ps of
setup in hand at global route and after routing, and the top's 4 ps and
8 ps of hold.

What remains
------------

The final layout (``make hold-report``, FF) leaves these classes.

=========================================  =====  =====  ======  =======  ======
Class, release 1.1 (FF)                    Cells  Ends   Launch  Capture  Offset
=========================================  =====  =====  ======  =======  ======
top: stream buffers, data inputs              32     32  169.6   186.9    +17.3
top: sequencer, data inputs                   27     14  121.7   189.5    +67.8
top: crossbar, data inputs                    23     23  156.8   190.6    +33.8
top: reciprocal, data inputs                  22     22  155.6   189.2    +33.7
top: stream buffers, SRAM inputs              18     18  159.6   157.0    -2.7
top: operand stage 1, data inputs             15     15  164.7   138.3    -26.3
top: all scan inputs                          30     30
top: other classes (6)                        34
top: all                                     201
partition: SRAM inputs                       397    291  108.1   113.1    +5.0
partition: bank datapath, data inputs        265    197   86.4   124.3    +37.8
partition: FMA lanes, data inputs             85     79  103.1   134.9    +31.9
partition: row update, data inputs            18     17  101.2   133.3    +32.1
partition: all scan inputs                    17     16
partition: output ports                        4      4   82.8   119.1    +36.3
partition: all                               786
=========================================  =====  =====  ======  =======  ======

The top's mean register arrival at FF is 168.0 ps and the partition's
118.3 ps. Each class that remains follows from its offsets:

- The partition's SRAMs are clocked 35 ps (FF) ahead of the mean on
  purpose, because their inputs need 50 ps of hold in the SRAM model. The
  lead brings their capture to within 5 ps of the early launch, but the
  50 ps hold is more than the clock-to-output and the wire, so most pins
  keep one or two cells. Without the lead each pin would need about 35 ps
  more.
- The partition's data inputs are mostly its input ports and the paths
  that the early input registers launch: the early arrival of the port
  reference against the late arrival of the capture register parts them
  by 38 ps, less the inputs' lead.
- The top's stream buffer, crossbar, reciprocal and sequencer inputs, the
  FMA lanes and the row update are short paths between leaves 17 to 40 ps
  apart in early against late arrival, where the common path pessimism
  that the timer removes does not cover the gap. The sequencer's inputs
  include the reset synchronizers' outputs and the register file's bus,
  which launch from ``axil_clk`` registers and the ports.
- Operand stage 1 now captures 26 ps before the early reference of its
  inputs, and 15 of its 528 inputs keep a cell.

The worst hold slack in the report's last column comes from the layout
session on the flow's own extraction; the sign-off timer reads +10.5 ps
for the partition and +8.3 ps for the top. The targets were at most 3,790
hold cells at the top and 1,727 in the partition.

Partitions' registers in the flat run
--------------------------------------

The flat run of release 1.0 put the partitions' registers 12.1 ps (SS)
ahead of the top's mean. That figure was read before the parasitics were
loaded: the flat timing chose its port reference and measured the offset
while the constraints were read, and read the SPEF files only after them.
Without wires the top's mean at SS came out at 175.1 ps against the
300.5 ps that sign-off reads for the same layout, because most of the top's
latency lies in the wires of its trunks, while the partitions' latency lies
mostly in cells. The flat timing now reads the parasitics first
(``scripts/flat_timing.tcl``), and then finds the top's mean at 300.5 ps
(SS) and 177.0 ps (FF), equal to sign-off's. In release 1.0's own routed
timing the partitions' registers stood about 5 ps ahead of the mean at SS,
reading the clock pins' arrival (118.0 ps) and the views' latency.

In this release they come 28.9 ps (SS) and 18.3 ps (FF) after the top's
mean in the flat run. The tree stage hangs each partition's clock pin on
the level of its old clock path nearest the aim, and the root net, the
earliest level, already leaves them 29 to 38 ps late on the placement
estimate. The operand stage 1 lead of about 100 ps (SS) on 528 registers
pulls the top's mean some 10 ps earlier, and the top's tree is shallower
than in release 1.0. The hops keep 114.3 ps of setup and 10.6 ps of hold in
the flat run. The tree should therefore not aim elsewhere for the hops, but
its aim should leave out the registers that are clocked apart on purpose,
and bringing the partitions to the mean would need a branch above the root
buffer. Neither was tried.

Spare cells
-----------

Both levels now carry clusters of eleven spare cells on a grid of 19.98 um,
placed after global placement and the scan stitching, with inputs tied,
outputs open and the gates kept by dont_touch (specification, section
Spare cells): 20 clusters (220 cells) in the partition and 27 (297 cells)
at the top. ``make spare-report`` finds all of them in place, unresized
and tied in the final layouts of both levels, and its selftest fails on a
copy of the partition with one spare removed, one resized, one moved and
one input opened.

Before and after
----------------

The release 1.1 figures come from the clean sign-off run of commit
097011f and its flat run, those of release 1.0 from record 016. The
power is the sign-off command's, at TT on the workload, split by
``make power-split``; the top's own part of release 1.0 is from a power
run of that layout without the partitions, 25.48 mW, which with four
partitions of 59.65 mW gives record 016's 264.08 mW.

========================================  ================  ================
Figure                                    Release 1.0       Release 1.1
========================================  ================  ================
partition: placed cells                   25,812            23,356
partition: hold cells                     3,455             786
partition: spare cells                    --                220
partition: cell area (um2)                3,802.3           3,584.1
partition: SRAM models, estimates (mW)    20.64, 28.00      20.65, 28.00
partition: logic (mW)                     11.01             10.53
partition: clock, sequential, comb. (mW)  2.13, 4.34, 4.54  2.15, 4.31, 4.08
partition: leakage (mW)                   1.044             1.042
partition: power (mW)                     59.65             59.18
partition: setup at SS, hold at FF (ps)   +3.9, +9.4        +24.8, +10.5
partition: IR drop VDD, VSS               0.162%, 0.162%    0.162%, 0.162%
top: placed cells                         27,850            21,563
top: hold cells                           7,583             201
top: spare cells                          --                297
top: cell area (um2)                      3,980.6           3,580.6
top: SRAM models, estimates (mW)          5.17, 10.00       5.16, 10.00
top: logic (mW)                           10.32             10.21
top: clock, sequential, comb. (mW)        1.59, 3.34, 5.38  1.61, 3.37, 5.24
top: leakage (mW)                         0.266             0.266
top: power with four partitions (mW)      264.08            262.10
top: setup at SS, hold at FF (ps)         +153.5, +10.7     +171.8, +8.3
top: IR drop VDD, VSS                     1.571%, 1.489%    1.681%, 1.703%
top: global route overflow (tracks)       11, 24, 16        3, 5, 12
flat: setup at SS, hold (ps)              +33.2, +2.6       +7.6, +2.7
flat: hops, setup and hold (ps)           +130.1, +26.4     +114.3, +10.6
scan chains, longest                      16, 1,412         16, 1,411
========================================  ================  ================

The overflow is given before repair, after repair and in the detailed
route stage's own route. Record 016 gave 11 for the last; the log of that
run says 16. Its flat hold was read with the port reference chosen before
the parasitics were loaded (above).

Clean run
---------

One ``make signoff THREADS=8`` in a clean clone of commit 097011f, with an
empty build folder, ended with ``15 passed, 1 failed``::

  SIGNOFF PASS lu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS aksu_luf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  flat: func_SS whole design setup 7.6 ps, TNS 0.0 ps, hold 4.3 ps
  flat: func_FF whole design setup 302.0 ps, TNS 0.0 ps, hold 2.7 ps
  ir-budget: VDD 1.843% against 3.0% (lu_bank 0.162% of 0.5% + aksu_luf 1.681% of 2.5%) PASS
  ir-budget: VSS 1.864% against 3.0% (lu_bank 0.162% of 0.5% + aksu_luf 1.703% of 2.5%) PASS
  scan slew: lu_bank SS scan_en 4396 pins, worst 208.5 ps at u_update.g_lane[0].u_fma.s0_b[24]$_DFF_P_/SE, 0 over 320 ps: PASS
  scan slew: aksu_luf SS scan_en 5993 pins, worst 144.3 ps at u_regfile.arready_q$_DFFE_PP_/SE, 0 over 320 ps: PASS
  spares: spare cells: lu_bank 220 of 220 intact: PASS
  spares: spare cells: aksu_luf 297 of 297 intact: PASS
  FAIL SS ld_data[120] setup fall at clock slew 0 ps, data slew 40 ps: view 73.1 ps, extracted 69.4 ps, difference +3.7 ps, tolerance 3.0 ps
  FAIL FF ld_data[120] setup rise at clock slew 0 ps, data slew 40 ps: view 74.9 ps, extracted 71.8 ps, difference +3.2 ps, tolerance 3.0 ps

The record check passed at both levels against ``runs/signoff.csv``,
which the runs of the same layout before it had written. The failed step
is the view check of the tile, on one figure at each corner. The view
writer had timed every input at the same place of its own list of data
slews, and the list of ``ld_data[120]`` holds an extra point, so it was
timed at 40 ps with its neighbours at 80 ps. Commit 4f69314 times the slews
that every list holds with all inputs at the same slew. On the clean run's
databases the partition's views came out byte-identical, so no stage of
either layout changes, and ``make check-views`` passes at all five parts
and its selftest passes, at that commit. A second clean
``make signoff THREADS=8`` on commit 98a3a71, which holds the mended writer
and the documents, gave the same sign-off figures at both levels and ended
with ``16 passed, 0 failed``. ``.ci/run`` passed on 98a3a71 with
``19 passed, 0 failed``. The partition's views pass at SS, TT and FF. The
scan shift passed through all 16 chains on the sign-off netlists, 1,339 to
1,411 bits each.

The release runs of the sign-off command on the same databases, with
097011f checked out in the clone, both pass, and ``make handoff`` and
``make handoff-check`` pass with 52 files::

  SIGNOFF PASS lu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS aksu_luf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``.ci/run`` in a clean clone of commit 7c3fa0e, which adds only the hop
table's script, the power split's wording and the pictures to 097011f, with
an empty home folder, ended with ``19 passed, 0 failed``.

Not done
--------

- The stage 1 lead varies from run to run with the tree, and with it up to
  1,100 hold cells; only its aim and corner were changed.
- The flow still repairs with both corners loaded and one port reference,
  so input registers get some hold cells that the sign-off timer would
  not ask for.
- The hold report's last column, read by the layout tool on the flow's own
  extraction at FF, gives -6.5 ps for the partition's worst input, where
  the sign-off timer reads +10.5 ps for the whole partition. The two were
  not reconciled.
- The partitions' registers come 29 ps (SS) after the top's mean; the
  tree's aim was left as it is (above).
- The top's IR drop rose from 1.571% (VDD) and 1.489% (VSS) to 1.681% and
  1.703%, both now at the column's south end. The cause was not analysed.
- The top's spare cells are 1.4% of its placed cells, since its cell count
  fell by a quarter after the clusters were sized.
- The spare cells were not used in a trial metal change. Their own effect
  was compared only in flow runs with and without them on a working state:
  the top's setup at SS fell from 66.8 to 39.0 ps there, the first global
  route's overflow rose from 21 to 31 tracks, and one partition scan input
  missed hold by 10.3 ps in the flow before the routed repair. The
  release's sign-off figures hold the spares and every other change
  together, so the spares' share of the top's IR rise was not separated.
  The constraints, and so the port budgets, did not change.
- Intermediate figures of the sections above come from flow runs of
  working states between the commits of this release, each named by what
  it changed; only the final layout is at a commit.
