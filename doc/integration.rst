Aksu-LUF integration notes
==========================

Aksu-LUF is delivered as one hard block, ``aksu_luf``, that contains four
placed copies of the hardened bank partition ``lu_bank``. In the tile the
matrix engine abuts its west edge and drives the panel streams. The
AXI4-Lite fabric, the clocks, the resets and scan connect on the east edge.
The operand bus from the data mover to the systolic array crosses the block
from north to south.
The block runs at 900 MHz on the ASAP7 PDK, and release 1.3 is the same
block laid out for 1,000 MHz (see 1,000 MHz grade). Its ports and registers
are defined in Aksu-LUF interface, and its floorplan, budgets and power grid
in Aksu-LUF specification.

Placement and pins
------------------

The block is 310.176 um wide and 272.160 um high. You place it in R0, the
orientation in which it was timed and its drop analysed, with the panel
streams facing the matrix engine on the west edge and the operand bus
entering from the north. The four partitions fill the quadrants and face
the centre column, which holds the top's logic and the two stream buffers.

========  ===========  ===========================  ==============
Instance  Orientation  Lower left corner (um)       Quadrant
========  ===========  ===========================  ==============
u_bank0   R0           0.000, 141.984               north-west
u_bank1   MY           180.090, 141.984             north-east
u_bank2   MX           0.000, 0.012                 south-west
u_bank3   R180         180.090, 0.012               south-east
========  ===========  ===========================  ==============

=====  ========  =========  =====================  =================================
Edge   Pins      Layers     Span (um)              Signals
=====  ========  =========  =====================  =================================
west   260       M4, M6     y 130.35 to 141.78     load and unload streams
east   137       M4, M6     y 130.35 to 141.71     AXI4-Lite, clocks, resets, scan
north  528       M5, M7     x 131.09 to 179.02     ``opnd_in[527:0]``
south  528       M5, M7     x 131.09 to 179.02     ``opnd_out[527:0]``
=====  ========  =========  =====================  =================================

The pins and instances above are those of the closing layout (run 017,
commit 097011f), whose floorplan is that of release 1.0. The west and east pins sit on the 12 um channel between
the partitions, which carries no cells and no supply straps on M4 and M6. The operand pins
stand over the centre column, where the bus runs through the block on M5
and M7. Signals use M2 to M7, and M8 and M9 carry only the supply mesh.

Clocks and resets
-----------------

===============  ==============================================================
Pin              What you provide
===============  ==============================================================
clk              900 MHz (1.111 ns) in func, 10 ns in shift
axil_clk         ``clk`` divided by two, rising edges aligned with ``clk`` at
                 the block's pins, 10 ns in shift
rst_n            active low, asserted and released at any time, with ``clk``
                 running while it is low
axil_rst_n       active low, asserted and released at any time, with
                 ``axil_clk`` running while it is low
scan_en          low in func, high in shift
test_mode        low in func, high in shift
===============  ==============================================================

The block times ``clk`` and ``axil_clk`` as related clocks, and paths between
them inside the block have one core period. Some run flop to flop, such as
the start level into the sequencer and the done event into ``IRQ_STATUS``,
so skew between the two clocks at the pins counts against them. With
``axil_clk`` late, the paths from ``clk`` to ``axil_clk`` lose hold slack and
those from ``axil_clk`` to ``clk`` setup slack; with it early, the other two.
The table gives the skew that each release tolerates: the worst of those
slacks at SS and FF in the sign-off timing of its top, less a margin of
10 ps for what that timing leaves out, such as crosstalk (``make
clock-pairs`` on the sign-off runs of the clean run of 412b59b).

=========================  ======================  ======================
Release                    ``axil_clk`` late by    ``axil_clk`` early by
=========================  ======================  ======================
1.1 (``aksu_luf``)         at most 67 ps           at most 26 ps
1.2 (``aksu_luf_eco``)     at most 67 ps           at most 27 ps
1.3 (``aksu_luf_1000``)    at most 97 ps           at most 3 ps
1.4 (``aksu_luf_b``)       at most 78 ps           at most 24 ps
=========================  ======================  ======================

In each release the early figure comes from the hold slack at FF of the
start level into the sequencer (13.0 ps in release 1.3, 34.0 to 37.2 ps in
the others). The AXI4-Lite ports are timed against ``axil_clk`` as it
arrives at the pins.

Each reset is synchronized inside the block, for assertion and release
alike, one to three cycles after the pin changes. A pulse shorter than one
cycle of its clock can be missed, so hold each reset low for at least three
cycles of its own clock. You may reset one domain alone, and the two
resets need no order between them, since either pin may be asserted and
released at any time. Aksu-LUF interface,
section Resets, gives what each reset does.

Port timing
-----------

The budgets are the delays outside the block, at the slow corner, with 35 ps
of setup uncertainty on top.

=================  =========================  ======  =========================
Interface          Ports                      Edge    External delay
=================  =========================  ======  =========================
load stream        ld_*                       west    445 ps in and out
unload stream      ul_*                       west    445 ps in and out
operand bus in     opnd_in[527:0]             north   610 ps in
operand bus out    opnd_out[527:0]            south   500 ps out
AXI4-Lite          axil_aw*, axil_w*,         east    1,110 ps in and out,
                   axil_b*, axil_ar*,                 against ``axil_clk``
                   axil_r*, axil_irq
scan data          scan_in[15:0],             east    4.0 ns in and out, shift
                   scan_out[15:0]                     only
clocks, resets,    clk, axil_clk, rst_n,      east    none
scan controls      axil_rst_n, scan_en,
                   test_mode
=================  =========================  ======  =========================

Every input is taken as driven by a BUFx4_ASAP7_75t_R, and every output as
loaded by 4 fF. The operand bus passes through exactly two registers without
reset, so its traffic is unaffected by either reset of the block. Stage 1
stands in a band along the north edge, beside the ``opnd_in`` pins, and is
clocked ahead of the block's other registers by the lead that the
specification gives (section Clock tree leads), so that its zero hold
budget needs few hold cells. Stage 2 stands in a band along the
south edge, beside the ``opnd_out`` pins.

Partition port budgets
----------------------

One set of budgets serves all four placements of ``lu_bank``. Every budget
counts from the mean clock arrival at the partition's registers, and every
input is taken as driven by a BUFx4_ASAP7_75t_R and every output as loaded
by 4 fF, in both modes.

====================================  =====  ==============  ==============
Ports                                 Mode   Input delay     Output delay
                                             max / min (ps)  max / min (ps)
====================================  =====  ==============  ==============
rst_n, cmd_*                          func   861 / 0         --
xin_*, piv_*                          func   861 / 0         --
xout_*, cand_*, sts_*                 func   --              861 / 0
scan_in[3:0], scan_out[3:0]           func   861 / 0         861 / 0
rst_n, cmd_*, xin_*, piv_*            shift  861 / 0         --
xout_*, cand_*, sts_*                 shift  --              861 / 0
scan_en, scan_in[3:0], scan_out[3:0]  shift  4,000 / 0       4,000 / 0
====================================  =====  ==============  ==============

The flat timing of both levels on their extracted parasitics (run 017,
commit 097011f) shows what each placement leaves. The table gives the
worst setup slack at SS and the worst hold slack at SS or FF of the hops
through each port group, in ps, as ``scripts/hop_table.py`` writes it from
the flat run's reports.

=========  ===============  ===============  ===============  ===============
Ports      u_bank0          u_bank1          u_bank2          u_bank3
=========  ===============  ===============  ===============  ===============
cmd_*      +453 / +46       +510 / +37       +536 / +40       +599 / +36
rst_n      +417 / +124      +568 / +83       +488 / +121      +669 / +67
xin_*      +492 / +48       +497 / +36       +470 / +48       +444 / +42
piv_*      +401 / +49       +324 / +40       +432 / +45       +418 / +47
xout_*     +547 / +37       +547 / +41       +564 / +24       +580 / +23
cand_*     +157 / +14       +190 / +16       +284 / +12       +294 / +14
sts_*      +399 / +107      +395 / +111      +546 / +80       +716 / +75
scan_in    +664 / +39       +674 / +18       +604 / +27       +648 / +18
scan_out   +210 / +11       +222 / +12       +182 / +18       +114 / +26
=========  ===============  ===============  ===============  ===============

In shift mode the same paths have 9.0 ns or more of setup slack, and the
scan links 4.5 ns or more, with the hold slack of functional mode.

Latencies
---------

The latency probe measures every bank and every column in simulation:

============================  =============================================
Figure                        Measured
============================  =============================================
bank access, bank 0 to 3      6, 6, 6 and 6 cycles, 2,048 reads each
pivot loop, columns 0 to 15   19 cycles at every column, in each of the
                              cases workload, piv_same and piv_diag
============================  =============================================

The limits are 7 cycles for a bank access, equal in all banks, and 20 for
the pivot loop. The probe ran on 097011f with ``make probe``, within the
clean sign-off run (record 017), and gave 6 and 19 cycles.

Using the block
---------------

A panel goes through three phases, each started by a write to ``CTRL`` and
ended by a bit in ``IRQ_STATUS``. Only one phase runs at a time.

1. Wait for ``STATUS`` to show CORE_RESET = 0 and BUSY = 0 after the resets.
   ``IRQ_ENABLE`` comes out of reset at 0xF, so every bit of
   ``IRQ_STATUS`` raises ``axil_irq``.
2. Write 0x1 to ``CTRL`` and send the panel as 4,096 beats on the load
   stream, row by row, four beats to a row. Wait for LOAD_DONE, then clear
   it by writing 0x1 to ``IRQ_STATUS``.
3. Write 0x2 to ``CTRL``. Wait for FACTOR_DONE and clear it. Read the pivot
   indices from ``PIVOT[0]`` to ``PIVOT[15]`` (0x40 to 0x7C), and
   ``SINGULAR_COL`` where ``STATUS`` shows SINGULAR.
4. Write 0x4 to ``CTRL`` and take 4,096 beats from the unload stream. Wait
   for UNLOAD_DONE and clear it.

``axil_irq`` is a level, high while any enabled bit of ``IRQ_STATUS`` is
set. Aksu-LUF interface, section Responses and conflicts, gives which start
writes are refused.

With both streams kept ready, a load and an unload each move one beat a
cycle. The first unload beat comes a little over 256 cycles after the start
write, once the first stream buffer has filled. In simulation (run 004,
commit 9584c5e, logic unchanged since) the three
phases of the workload panel took 4,366, 14,678 and 4,372 cycles from start
write to interrupt, 23,416 cycles or about 26 us in all (estimate), to which
your register traffic between the phases adds.

Scan
----

Scan is muxed-D full scan in a shift mode of its own, with both clocks at
10 ns. Connect ``scan_in[15:0]`` and ``scan_out[15:0]`` to the tile's scan
network, and hold ``scan_en`` and ``test_mode`` high while you shift. Top
chain c passes chain c mod 4 of partition c div 4 and then a segment of the
top. Lockup latches sit at each change of level and clock, so you need none
at the block's pins. The chains are stitched after placement and ordered
again by clock leaf once the clock tree is built, so their order and
lengths come from the delivered netlist, and an RTL simulation shows
``scan_out`` tied low. In the closing layout the 16 chains hold 1,339 to
1,411 bits each. Chain 8 is the longest, since it also carries the
``axil_clk`` registers behind a second lockup latch. The spare flops
(``spare_*``) are on no chain. ``scan_en`` is also the test enable of
every clock gate and has a buffer tree of its own inside the block.

Power
-----

The block carries its own M8 and M9 mesh over the whole die, and you feed
it at the tile's bumps, one VDD and one VSS bump every 40 um in each
direction. Both rails share each bump row. The rows stand 40 um apart and
16.08 um inside the north and south edges, with VSS 20 um west of VDD, and
VSS takes the outer columns, 15.088 um inside the east and west edges. The
block was analysed with each bump as feed points along the two M9 straps
under its 16 um pad, so the bump pads of the tile must land on those
straps. The partitions take their supply from the top's M7 straps through
their M6 pins.

=========  ======  ========  ========  ===============================================
Level      Share   VDD drop  VSS drop  Worst point
=========  ======  ========  ========  ===============================================
lu_bank    0.5%    0.162%    0.162%    the SRAMs
aksu_luf   2.5%    1.681%    1.703%    both at the column's south end
sum        3%      1.843%    1.864%
=========  ======  ========  ========  ===============================================

The drops are static, from the sign-off runs of each level (run 017,
commit 097011f), with each partition counted at its own run's power.
``make ir-budget`` adds them on each rail.

The power behind these drops is the sign-off command's, at TT on the
testbench's workload, from a simulation without cell delays, so glitch
power is left out. For each SRAM it adds the estimate that the
specification's limits give (3.5 mW for each 256x64 macro, 5 mW for each
256x128 macro) to the power of the SRAM's own model, about 2.58 mW for
each 256x64 macro on the workload. Every power and IR figure therefore
rests on about 6.08 mW for each 256x64 macro and 7.58 mW for each 256x128
macro, and is an estimate. ``make power-split`` splits each level's
power so:

=====================================  ========  ========
Part (mW, run 017)                     lu_bank   aksu_luf
=====================================  ========  ========
SRAM models                            20.65     5.16
SRAM estimates of the limits           28.00     10.00
partitions, at their own runs' power   --        236.73
logic: clock                           2.15      1.61
logic: sequential                      4.31      3.37
logic: combinational                   4.08      5.24
total                                  59.18     262.10
=====================================  ========  ========

The leakage is counted within these parts: 1.04 mW in the partition, of
which 1.03 mW is the SRAM models', and 0.27 mW at the top, of which
0.26 mW is the stream buffers'.

Hand-off figures
----------------

The SRAMs are abstract models (fakeram), so every figure that depends on
their size, timing or power is an estimate. The latencies and cycle counts
were measured in simulation, by the testbench's workload run and the
latency probe, and the rest come from the clean sign-off run of both levels
(record 017 in ``runs/``).

===============================  ==========  ==========  ==========  ========
Figure                           Budget      Measured    Limit       Estimate
===============================  ==========  ==========  ==========  ========
bank access latency (cycles)     6           6           7           yes
pivot loop latency (cycles)      19          19          20          yes
load_cycles                      4,096       4,096       4,096       yes
factor_cycles                    14,776      14,678      21,000      yes
unload_cycles                    4,096       4,096       4,096       yes
operand_latency_cycles           2           2           2           no
static IR drop, VDD              2.5 + 0.5%  1.843%      3%          yes
static IR drop, VSS              2.5 + 0.5%  1.864%      3%          yes
SLVT share, each level           25%         0%          25%         no
===============================  ==========  ==========  ==========  ========

Hand-off views
--------------

The tile is handed over as one folder, ``build/handoff/``, that holds the
assembled GDS, the abstracts and timing views of both levels, the netlists
and parasitics that sign-off judged, and the constraints of both modes. You
build it with ``make handoff`` once ``make signoff`` has passed. The target
takes the final databases (``8_final``) and the sign-off runs' outputs as
they are and never reruns a stage of either level. If a file that it copies
is missing, make stops and names it.

The target makes the tile's abstract and the constraint files itself, and
copies everything else. The tile's abstract is written by
``flow/aksu_luf_abstract.tcl``, one corner a session, with the partition
instances timed by the partition's view of the same corner. Its logs go to
``build/aksu_luf/logs/abstract_<corner>.log``, and those of the constraints
to ``build/handoff_logs/``.

Release 1.2 is handed over the same way from ``build/handoff_eco/``, which
``make handoff-eco`` builds and ``make handoff-check-eco`` checks. It holds
the same files, with the tile's GDS, abstract, views, netlist, parasitics,
constraints and flat reports made from the changed top
(``build/aksu_luf_eco``) and the partition's files of release 1.1, which
the change leaves as they are. Its ``RELEASES.tsv`` gives the release of
every file, 1.1 or 1.2, and the check fails where a file is missing from
it or carries another release.

Files
~~~~~

=======================  ==========================================  ==========================================
File                     Made from                                   Use
=======================  ==========================================  ==========================================
``aksu_luf.gds``         ``build/aksu_luf/8_final.gds``              tape-out and tile assembly, with the
                                                                     partition's layout in ``u_bank0`` to
                                                                     ``u_bank3``
``aksu_luf.lef``         top's ``8_final`` at SS                     the tile as a block in the next level's
                                                                     floorplan, routing and checks
``aksu_luf_SS.lib``,     top's ``8_final`` on its extracted wires,   timing of the tile as one cell
``aksu_luf_FF.lib``      one session a corner
``lu_bank.lef``          ``build/lu_bank/abstract/``                 the partition as a block where the
                                                                     top's DEF or netlist is read
``lu_bank_SS.lib``,      ``build/lu_bank/abstract/``                 timing of the top with the partition as
``lu_bank_TT.lib``,                                                  a cell
``lu_bank_FF.lib``
``aksu_luf.v``,          ``build/signoff/<level>/layout/final.v``    gate simulation, equivalence and flat
``lu_bank.v``                                                        timing
``aksu_luf_<C>.spef``,   ``build/signoff/<level>/parasitics/``,      flat timing at corner ``<C>``
``lu_bank_<C>.spef``     for ``<C>`` = SS, TT and FF
``aksu_luf.func.sdc``,   ``constraints/<level>.func.sdc`` read on    functional timing of the netlists
``lu_bank.func.sdc``     ``8_final``
``aksu_luf.shift.sdc``,  ``constraints/<level>.shift_flow.sdc``      scan shift timing of the netlists
``lu_bank.shift.sdc``    read on ``8_final``
``MANIFEST.tsv``         ``scripts/handoff_manifest.py``             size, SHA-256 and source of every other
                                                                     file
=======================  ==========================================  ==========================================

The views of both levels take their late clock-to-output, setup and hold
from the extracted layout, timed at every index point of those tables, and
their early clock-to-output from the timing model. Their clock tree paths
are the model's, moved onto the registers' latency in the layout at every
clock slew of the tables. ``make check-views`` compares every view with the
extracted layout of its level (see View check below).

The netlists are the ones that the sign-off runs wrote, not the flow's
``8_final.v``. They leave out the fillers and other cells without signal
pins, and their instance and net names are those of the SPEF files. Because
the PDK has one set of extraction rules, the three SPEF files of a level
carry the same values.

For flat timing you link ``aksu_luf`` from both netlists, read the top's
SPEF, and read the partition's SPEF once for each instance
(``read_spef -path u_bank0`` to ``u_bank3`` in OpenSTA). Count the port
budgets from the mean clock arrival of the top's registers, as the top's
sign-off does, since the partitions' registers are not part of the top's
abstract.

Tile views
~~~~~~~~~~

The tile's Liberty views are written from a copy of the functional
constraints without ``set_driving_cell``, because the timing model would
otherwise count the port driver into every arc. They therefore hold
functional mode only, with ``scan_en`` and ``test_mode`` low. The copy also
leaves out the ``set_max_delay`` bounds of the reset and scan ports, so
that the tables below time those ports as ordinary paths of their clock;
the model writes the same view with or without them. The LEF comes from
the SS session. No TT view of the tile is made.

After the model, the session times the extracted tile at every index point
of the late clock-to-output, setup and hold tables of ``clk`` and then of
``axil_clk``, as the partition's abstract does, with the budgets of both
clocks cleared. The hold of each clock is read at that clock's registers,
because an input timed from one clock also reaches the registers of the
other. The whole session takes about 45 s a corner on four threads. A
stage that is not routed in detail keeps the model's tables.

To try the tile's views before the top is routed, you can name an earlier
stage, for example ``make abstract-aksu_luf HANDOFF_STAGE=6_global_route``.
Its wires are then estimated from the global route instead of extracted.

The timing model writes the latest register's late latency as the max
clock tree path of each clock pin and the earliest register's early
latency as the min, with the derate divided out of each. The session then
times the tile at every clock slew of these tables, with both clock pins at
that slew, and moves the rise and fall tables of each pair by the same
amount, so that their mean gives the mean latency of that clock's registers
(max) or the earliest of them (min), midway between early and late. This
is how the top's tree script and the view check read a clock tree path.
The partitions' registers are left out, as they are for the port budgets.
Each session reports the latencies and the moves in
``build/aksu_luf/reports/abstract_latency_<corner>.rpt``. The partition's
abstract moves its own tables in the same way.

View check
~~~~~~~~~~

``make check-views`` times each level's routed database at its boundary,
one corner a session, and compares the figures with that corner's view:
the partition at SS, TT and FF, and the tile at SS and FF. It runs every
part and fails at the end if any part failed or could not run. You can
also run one level (``make check-views-lu_bank``, ``make
check-views-aksu_luf``) or one part (``make check-views-aksu_luf-FF``). If
a tile view or its SPEF is missing, the target builds it first as
``make abstract-aksu_luf`` does. You can point the tile's check at other
views with ``TILE_VIEW_LIB_DIR``, ``TILE_VIEW_SPEF_DIR`` and
``TILE_VIEW_DB``.

The tile is timed as its abstract times it: ``8_final`` with the
partitions timed by the partition's view of the same corner and the top's
wires from the SPEF that the abstract extracted. Both clock pins take the
same slew at once. Every input is timed from the edge at zero of each
clock in turn, and its setup and hold are read at the registers of that
clock. The ``set_max_delay`` bounds of the reset and scan ports are left
out, as in the abstract. Points, derates and tolerances are those of the
partition check (Partition views against the extracted partition, section
Views written from the timed layout): clock slews of 0, 40 and 80 ps, data
slews of 0 and 40 ps, loads of 0, 10 and 20 fF on top of each output pin's
own capacitance, and 3 ps or 2%, whichever is larger. The clock tree path
max is compared with the mean latency of the clock's registers in the tile
and the min with the earliest of them, both midway between early and late.
The partitions' registers are left out, as in the abstract. At SS and zero
slew the earliest of them comes about 7 ps after the tile's own (210.5 ps
against 203.8 ps), reckoned from the partition pin's arrival and the
partition view's min.

============================  ===========================================
Figure in the view            Compared
============================  ===========================================
clock-to-output early, late   yes, rise and fall, against each clock
setup, hold                   yes, rise and fall, against each clock
clock tree path max, min      yes, mean of the rise and fall tables
output transitions            no
pin capacitance and limits    no
pulse width, minimum period   no
``same_signal``, area         no
============================  ===========================================

The check prints a ``compared`` line for each kind of table it compares and
an ``unchecked`` line for every other table, pin attribute and cell
attribute of the view, with their counts. A port that has neither an arc
in the view nor a path in the layout is listed (``scan_en``, ``test_mode``
and the AXI4-Lite write data and address bits that the register file does
not use).

The figures below are the spread of view less layout, in ps, from ``make
check-views THREADS=4`` on the release 1.0 databases, with the tile's
views as the model wrote them and as commit f6ebfb4 writes them. They
rest on the abstract SRAM models and are estimates. Each corner of the
tile took 10 to 14 s, and the five parts 25 to 50 s on a shared machine.

=========================  ================  ================  ================  ================
Figure                     SS, model         SS, f6ebfb4       FF, model         FF, f6ebfb4
=========================  ================  ================  ================  ================
clock-to-output early      +0.20 to +3.64    +0.20 to +3.64    -0.84 to +1.97    -0.84 to +1.97
clock-to-output late       -37.03 to +46.48  -9.78 to +11.06   -22.98 to +23.54  -6.90 to +3.72
setup                      -15.24 to +70.04  -1.38 to +0.45    -12.73 to +33.52  -0.89 to +0.48
hold, ``clk``              -0.01 to +0.01    -0.01 to +0.01    -0.01 to +0.01    -0.01 to +0.01
hold, ``axil_clk``         -0.01 to +7.98    -0.01 to +7.98    -0.01 to +4.19    -0.01 to +4.19
clock tree path max        -0.00 to +1.91    -0.00 to +1.91    -0.00 to +2.71    -0.00 to +2.71
clock tree path min        -5.26 to +3.43    -5.26 to +3.43    -1.31 to +2.43    -1.31 to +2.43
failures                   1,390             4                 1,413             3
=========================  ================  ================  ================  ================

The late clock-to-output that remains comes from reading the tables
between index points and past them: 478 of the 716 late tables have clock
slews of 40 and 160 ps but not 80 ps, and 234 of the 1,432
clock-to-output groups end their loads below 20 fF on top of the pin. At
the check's clock slews and data slews the setup tables are index points,
so there the setup agrees by construction and tests the writing of the
tables. It still differs by up to 1.4 ps, which points to a difference of
timing state between the two sessions: the abstract's table procedures,
written for one clock, time the other clock's pin as a data input, and the
check does not.

Commit 02f7d74 moves the clock tree path tables of both levels at every
clock slew of the index. The table gives the largest difference, view less
layout, of the clock tree paths before and after, from ``make check-views
THREADS=4`` on the release 1.0 databases, with the partition's views
rewritten by its abstract (about 16 s a corner) and the tile's by ``make
abstract-aksu_luf``. Every other table of every view came out as before.

=========================  ==============  ==============  ==============
Clock tree path            before          after           failures after
=========================  ==============  ==============  ==============
``lu_bank`` SS, max / min  +1.29 / +0.86   0.00 / +0.01    0
``lu_bank`` TT, max / min  +1.96 / +3.30   0.00 / 0.00     0
``lu_bank`` FF, max / min  +2.15 / +2.14   0.00 / 0.00     0
tile SS, max / min         +1.91 / -5.26   0.00 / 0.00     3 (hold)
tile FF, max / min         +2.71 / +2.43   +0.01 / 0.00    3 (hold)
=========================  ==============  ==============  ==============

The moves had two causes. The model writes each edge's earliest early
arrival with the early derate divided out, and crosstalk hastens the early
edges of the tile's clock nets, so the min of ``clk`` lay 5.3 ps (SS)
before the earliest register midway between early and late. The earlier
tile view's figure of 198.5 ps is the early arrival of
``u_opnd.stage1[157]`` (185.5 ps) over 0.95, not a partition register.
Nor are a view's tables derated at the next level: with a partition view
alone in a top, the clock latency and the written model give its tables
unchanged, with or without derates. The partition's TT min drifted because
its fall table climbs 19.7 ps from 0 to 80 ps of clock slew against 14.9 ps
for the registers' rising edge, so a move at zero slew alone could not hold
the mean of rise and fall on the registers.

At the check's slews, which are index points, the clock tree paths now
agree by construction, and the check tests the writing of the tables there,
as for the setup. The partition's SS and FF views change by the moves
alone. From 0 to 80 ps of clock slew the min moves by +0.8 to -0.9 ps (SS)
and +0.8 to -2.1 ps (FF), and the max by 0 to -1.3 ps (SS) and 0 to
-2.2 ps (FF). At the last index point (314 ps) the moves reach -6.1 ps
(SS) and -10.7 ps (FF). The max at zero slew, which the top's tree script
reads, is unchanged. The rise and fall tables keep the model's difference,
so the rise table of a min can fall at large slews (the tile's FF
``axil_clk`` from 119.7 ps at 80 ps to 116.9 ps at 284 ps).

Until commit 906cd63 the check failed at both corners of the tile on the
rising hold of three AXI4-Lite address bits, which the model's view put
7.6 to 8.0 ps (SS) and 4.0 to 4.2 ps (FF) above the layout, while their
falling hold agreed within 0.24 ps::

  FAIL SS axil_araddr[6] hold rise at clock slew 0 ps, data slew 0 ps:
  view 139.7 ps, extracted 131.7 ps, difference +8.0 ps, tolerance 3.0 ps

The three ports have the same logic in front of their register in
``u_regfile``. The port's edge reaches input A2 of an AO21 through a buffer
and input B of the same AO21 through an AO32, and the register's D pin
behind it through a hold buffer. The timing model takes A2 and B as
switching together and hastens the AO21's early edge. The layout's timing,
with the two rising edges 17.7 to 17.8 ps apart, does not.

===================  ===============  ===========  ==================
Port                 Register         A2, B (ps)   Rising hold at SS,
                                                   view / layout (ps)
===================  ===============  ===========  ==================
``axil_araddr[5]``   ``ar_word[3]``   30.6, 48.3   141.7 / 134.1
``axil_araddr[6]``   ``ar_word[4]``   35.0, 52.8   139.7 / 131.7
``axil_awaddr[6]``   ``aw_word[4]``   31.3, 49.1   142.4 / 134.5
===================  ===============  ===========  ==================

The arrivals are early ones at SS with both clock slews and the data slew
at zero. The cause was found in layout sessions set up by hand in the
check's SS timing state. A model written there with the layout tool's
joint-input timing switched off gives the layout's rising hold of the three
ports within 0.01 ps (131.73 ps for ``axil_araddr[6]``), while the layout's
own figure moves by 0.001 ps. The sign-off aim's stacks factor at 0 changes
neither the model nor the layout. So the layout does not delay the early
edge of such a gate, as was supposed before. The layout's AO21 arc from A2
is 18.8 ps. The cell table gives 26.6 ps at the same slew (17.4 ps) and
load (0.47 fF), and the layout with the aim off reads 25.2 ps, which is the
table with the early derate of 0.95. The aim takes 6.5 ps off that edge,
and the view needs it 8 ps earlier still.

Note that a model written without joint inputs would not mend the views,
because the layout counts joint inputs at other gates. That model puts the
rising hold of ``ul_ready`` 2.1 ps below the layout, where the model as
written agrees to 0.01 ps. The abstract of each level therefore now writes
its hold tables from the layout, in the timing state of its setup tables.

The table gives the spread of the hold, view less layout, from ``make
check-views THREADS=4`` on the release 1.0 databases before and after
commit 906cd63. The views after it were rewritten with that commit, the
partition's by its abstract (one session a corner with the make recipe's
settings) and the tile's by ``make abstract-aksu_luf THREADS=4``. The
figures rest on the abstract SRAM models and are estimates.

=====================  ==============  ==============  ==============  ==============
Hold                   SS, before      SS, after       FF, before      FF, after
=====================  ==============  ==============  ==============  ==============
tile, ``clk``          -0.01 to +0.01  -0.01 to +0.01  -0.01 to +0.01  -0.01 to +0.01
tile, ``axil_clk``     -0.01 to +7.98  -0.01 to +0.01  -0.01 to +4.19  -0.01 to +0.01
``lu_bank``            -0.01 to +0.01  -0.01 to +0.01  -0.01 to +0.01  -0.01 to +0.01
tile failures          3               0               3               0
=====================  ==============  ==============  ==============  ==============

All five parts of the check now pass, and so does ``make
check-views-selftest``. The tile's rising hold tables of the three ports
moved by -7.6 to -8.4 ps (SS) and -4.0 to -4.5 ps (FF) and their falling
ones by up to -0.24 ps. Every other hold table of both levels, the
partition's TT view included, moved by 0.01 ps at most, which is the
rounding of the written figures. No other table of either level changed,
and neither LEF did. Every other figure of the check is as given above for
commits f6ebfb4 and 02f7d74. The view before commit 906cd63, checked
against the same run's figures, still fails with the three lines at each
corner of the tile.

At the check's points the hold is now an index point of the tables, as
the setup is, so there it agrees by construction and the check tests the
writing of the tables. The model's own hold is no longer compared.

``make check-views-selftest`` runs the selftest of both levels. For the
tile it writes the FF view with the SS clock-to-output arcs and the SS view
with its max clock tree path 45 ps long, and requires these lines, which
the real views must not give::

  FAIL FF ul_valid clock-to-output late rise at clock slew 80 ps, load 0 fF:
  view 651.8 ps, extracted 381.7 ps, difference +270.1 ps, tolerance 7.6 ps
  FAIL FF axil_rvalid clock-to-output late rise at clock slew 80 ps, load 20 fF:
  view 533.8 ps, extracted 316.6 ps, difference +217.2 ps, tolerance 6.3 ps
  FAIL SS clk clock tree path max against the register mean at clock slew 0 ps:
  view 311.0 ps, extracted 266.0 ps, difference +45.0 ps, tolerance 5.3 ps
  FAIL SS axil_clk clock tree path max against the register mean at clock slew 0 ps:
  view 245.1 ps, extracted 200.1 ps, difference +45.0 ps, tolerance 4.0 ps

The earlier partition TT view, checked against the same run's figures,
fails with a line that the moved view no longer gives::

  FAIL TT clk clock tree path min against the register min at clock slew 80 ps:
  view 122.7 ps, extracted 119.4 ps, difference +3.3 ps, tolerance 3.0 ps

Not checked: the pin capacitances, transitions and limits of either level,
index points other than the check's, loads above 20 fF, the hold that the
timing model writes, and sign-off's own timing of the extracted layouts.

In the clean sign-off run of release 1.1 (record 017, commit 097011f) the
partition's views passed at SS, TT and FF, and the tile's failed on one
figure at each corner::

  FAIL SS ld_data[120] setup fall at clock slew 0 ps, data slew 40 ps:
  view 73.1 ps, extracted 69.4 ps, difference +3.7 ps, tolerance 3.0 ps
  FAIL FF ld_data[120] setup rise at clock slew 0 ps, data slew 40 ps:
  view 74.9 ps, extracted 71.8 ps, difference +3.2 ps, tolerance 3.0 ps

The writer timed every input at the same place of its own list of data
slews at once. The list of ``ld_data[120]`` holds an extra point at 2.8 ps,
so it was timed at 40 ps while its neighbours stood at 80 ps, and their
later edges put its setup up. The check times every input at the same
slew. The writer now times the slews that every input's list holds with all
inputs at the same slew first, and then the points that some lists lack
(commit 4f69314). The partition's views came out byte-identical, and on
the clean run's databases the check passes at all five parts, with the
tile's setup at -1.29 to +0.57 ps (SS) and -1.14 to +0.30 ps (FF), and its
selftest passes.

Constraints
~~~~~~~~~~~

The SDC files are written by ``write_sdc`` after the constraints are read
on the final database at SS and FF with the clock tree built, as in the
flow's stages after clock tree synthesis. Every port budget is therefore
written against ``-reference_pin`` of the register that ``at_mean_arrival``
chose, and the files need no helper script when you read them. The
``-library`` that ``write_sdc`` gives each ``set_driving_cell`` names the SS
library, so it is taken out, and the files read at every corner.

The shift files come from the flow's shift constraints, which leave
``scan_en`` free and time it as a scan input, so that hold is checked on the
shift paths. The tester holds ``scan_en`` high for the whole shift, as
``constraints/<level>.shift.sdc`` states, and sign-off times shift mode
with that file.

Checking the folder
~~~~~~~~~~~~~~~~~~~

``make handoff`` ends with the manifest, which fails if any expected file is
missing or empty. To check a copy of the folder later, for example after a
transfer, run::

  make handoff-check

or run the script alone::

  python3 scripts/handoff_manifest.py --check build/handoff

Each file is reported as ``ok``, ``missing``, ``empty`` or ``changed``, and
the check ends with ``PASS`` or ``FAIL``. ``MANIFEST.tsv`` has the columns
``file``, ``bytes``, ``sha256`` and ``source``. A file in the folder that the
manifest does not list is named in a note when the manifest is written.

1,000 MHz grade
---------------

Release 1.3 is release 1.2's block laid out a second time for a tile whose
core clock runs at 1,000 MHz. It is a drop-in for release 1.2. You place,
connect and program it in the same way. Its timing, its power estimates and
the files that describe it differ.

What stays the same
~~~~~~~~~~~~~~~~~~~

The function, the registers and the ``ID`` value (0x4C554602) are those of
release 1.2, so ``ID`` does not tell the two grades apart. The pins, their
order and layers, the outline, the partition placements, the bumps and the
M8 and M9 mesh are those of release 1.1, as Placement and pins and Power
give them. Every cycle count in this document holds in both grades, so the
workload panel's 23,416 cycles take about 23.4 us at 1,000 MHz (estimate).
The resets, the scan interface, the shift clock of 10 ns, the drivers and
loads that the budgets assume, and the 35 ps of setup uncertainty do not
change.

What differs
~~~~~~~~~~~~

- ``clk`` runs at 1,000 MHz (1.000 ns) and ``axil_clk`` at 2.000 ns, still
  ``clk`` divided by two with rising edges aligned at the pins.
- Every external delay is the 900 MHz figure times 0.9, the ratio of the
  clock frequencies, as the table below gives. Your logic on each side of
  the block keeps the same share of a shorter cycle.
- Inside the block the partition ports take 750 ps in place of 861 ps in
  both modes (see Partition port budgets). The scan data budgets of shift
  mode stay at 4,000 ps.
- Timing repair may put SLVT cells on failing paths, up to 25% of the
  cells of each level, so the layout can contain SLVT cells and SLVT
  fillers. The 900 MHz grade has none.
- Power and IR analysis add 3.889 mW for each 256x64 macro and 5.556 mW
  for each 256x128 macro, the 900 MHz estimates scaled with the clock.
- The netlists, parasitics, views and constraints are the grade's own, and
  every view and SDC file of its hand-off names the grade. The scan chains
  are stitched again, so their order and lengths come from the grade's
  netlist.

=================  =========================  ======  ====================  ====================
Interface          Ports                      Edge    900 MHz               1,000 MHz
=================  =========================  ======  ====================  ====================
load stream        ld_*                       west    445 ps in and out     400.5 ps in and out
unload stream      ul_*                       west    445 ps in and out     400.5 ps in and out
operand bus in     opnd_in[527:0]             north   610 ps in             549 ps in
operand bus out    opnd_out[527:0]            south   500 ps out            450 ps out
AXI4-Lite          axil_aw*, axil_w*,         east    1,110 ps in and out   999 ps in and out
                   axil_b*, axil_ar*,
                   axil_r*, axil_irq
scan data          scan_in[15:0],             east    4.0 ns in and out,    4.0 ns in and out,
                   scan_out[15:0]                     shift only            shift only
=================  =========================  ======  ====================  ====================

The AXI4-Lite budgets count against ``axil_clk`` in both grades. The
measured figures elsewhere in this document (the hop slacks, the drops, the
power and the view checks) are those of the 900 MHz grade. The grade's own
figures, from the layouts of commit 66415b2, which the clean runs of commits
3be43ad and 412b59b remade with the same checksums (run records 020 and
023), are below.
All rest on the abstract SRAM models and are estimates.

==============================================  ==================  ==================
Figure                                          1,000 MHz           900 MHz
==============================================  ==================  ==================
flat setup at SS, hold at SS and FF (ps),       +43.0, +16.6, +2.8  +103.9, +29.8, +8.4
sign-off command's manner
worst hop: setup at SS, hold at SS (ps)         +79.4, +16.6        +185.4, +48.6
worst functional hop, setup at SS (ps)          +380.7              --
static drop of both levels, VDD and VSS         1.92%, 2.02%        1.84%, 1.86%
power at TT on the workload                     290.50 mW           262.10 mW
partition power at TT                           65.54 mW            59.18 mW
SLVT share, partition and top                   10.5%, 1.6%         0%, 0%
==============================================  ==================  ==================

The worst hop of both grades is a partition's ``scan_out`` link into a
lockup latch, which opens on the falling edge and so has half a cycle.

Choosing a grade
~~~~~~~~~~~~~~~~

Take the grade that matches the tile's core clock: release 1.3 where the
tile runs at 1,000 MHz, and release 1.4 (revision B, below) where it runs
at 900 MHz; release 1.2 stays valid at 900 MHz. All three have the same
interface, so neither the software nor the tile's netlist changes when you
move from one to another. You exchange only the block's hand-off, and you
must time the tile with the views and constraints of the release that you
take. The grade's hand-off is built by ``make handoff-1000``.

Revision B
----------

Release 1.4 is revision B of the 900 MHz top: release 1.2's block laid out
again on release 1.1's partition. Nothing changes at the pins. The
function, the registers, the ``ID`` value (0x4C554602), the pins, their
order and layers, the outline, the partition placements and orientations,
the bumps, the M8 and M9 mesh, every budget of the 900 MHz grade and every
cycle count are those of release 1.2, and the sign-off command checks the
pins, pin order, outline, V7, M8, V8 and M9 against release 1.1's routed
top. You place, connect, program and time it as release 1.2.

What you take from revision B is its own hand-off (``make handoff-b``):
the top's GDS, netlist and parasitics, the tile views at SS and FF and the
constraints written on its final database, beside release 1.1's partition
views, netlist and parasitics, and its flat timing reports. Every file
names revision B. The tile views were checked against the extracted layout
at SS and FF (``make check-views-aksu_luf_b``). Its scan chains are
stitched again, so their order and lengths come from revision B's netlist:
chain 7 carries the ``axil_clk`` registers behind a lockup latch of its own
clock, so ``scan_out[7]`` changes half a cycle after the ``axil_clk``
edge, and the chains run 1,339 to 1,412 bits.

Its figures, from the layout of commit 28e244d (run record 022), rest on
the abstract SRAM models and are estimates:

==============================================  ====================  ====================
Figure                                          Revision B            Release 1.2
==============================================  ====================  ====================
flat setup at SS, hold at SS and FF (ps),       +103.9, +29.8, +6.3   +103.9, +29.8, +8.4
sign-off command's manner
worst functional hop, setup at SS (ps)          +445.9                +351.2
static drop of both levels, VDD and VSS         1.72%, 2.57%          1.84%, 1.86%
power at TT on the workload                     261.95 mW             262.10 mW
==============================================  ====================  ====================
