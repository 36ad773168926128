Aksu-LUF integration notes
==========================

Aksu-LUF is delivered as one hard block, ``aksu_luf``, that contains four
placed copies of the hardened bank partition ``lu_bank``. In the tile the
matrix engine abuts its west edge and drives the panel streams. The
AXI4-Lite fabric, the clocks, the resets and scan connect on the east edge.
The operand bus from the data mover to the systolic array crosses the block
from north to south.
The block runs at 900 MHz on the ASAP7 PDK. Its ports and registers are
defined in Aksu-LUF interface, and its floorplan, budgets and power grid in
Aksu-LUF specification.

Deliverables
------------

The repository's Makefile builds every view from its own checkout.

====================  =================  ======================================
View                  Level              Use
====================  =================  ======================================
GDS                   aksu_luf, with     tile assembly
                      the partitions
                      merged
LEF abstract          lu_bank            the partition as a block in the top's
                                         placement, routing and checks
Liberty timing views  lu_bank            top timing at the slow and fast
                                         corners
port budgets          lu_bank            861 ps input and output delay on
                                         every signal port against
                                         ``core_clk``
netlists              both               routed, with the scan chains stitched
SPEF                  both               flat timing across the hierarchy
SDC, func and shift   both               timing in each mode
====================  =================  ======================================

For flat timing you read the top netlist and the partition netlist, link
``aksu_luf``, and read the top's SPEF and the partition's SPEF once for each
instance (``read_spef -path u_bank0`` to ``u_bank3`` in OpenSTA).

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
them inside the block have one core period. Any skew between the two clocks
at the pins counts against those paths, so you must deliver them balanced.
The AXI4-Lite ports are timed against ``axil_clk`` as it arrives at the pins.

Each reset is synchronized inside the block, for assertion and release
alike, one to three cycles after the pin changes. A pulse shorter than one
cycle of its clock can be missed, so hold each reset low for at least three
cycles of its own clock. You may reset one domain alone. Aksu-LUF interface,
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
reset, so its traffic is unaffected by either reset of the block.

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
set. A start write while a phase runs, with more than one bit set, or while
the core is in reset is refused with SLVERR and sets START_ERROR.

With both streams kept ready, a load and an unload each move one beat a
cycle. The first unload beat comes a little over 256 cycles after the start
write, once the first stream buffer has filled. In simulation the three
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
at the block's pins. The chains are stitched after placement, so their order and
lengths come from the delivered netlist, and an RTL simulation shows
``scan_out`` tied low. ``scan_en`` is also the test enable of every clock
gate and has a buffer tree of its own inside the block.

Power
-----

The block carries its own M8 and M9 mesh over the whole die. You feed it at
the tile's bumps, one VDD and one VSS bump every 40 um in each direction.
The block's static drop from those bumps is within 3% on each rail, 2.5% at
the top and 0.5% in the partitions. That figure rests on the estimated SRAM
power of 3.5 mW for each 256x64 macro and 5 mW for each 256x128 macro, and
is an estimate.

Hand-off figures
----------------

The SRAMs are abstract models (fakeram), so every figure that depends on
their size, timing or power is an estimate. The latencies and cycle counts
were measured in simulation, by the testbench's workload run and the latency
probe. The SLVT share is taken from the placed databases, and the IR drop
has not been run yet.

===============================  ==========  ==========  ==========  ========
Figure                           Budget      Measured    Limit       Estimate
===============================  ==========  ==========  ==========  ========
bank access latency (cycles)     6           6           7           yes
pivot loop latency (cycles)      19          19          20          yes
load_cycles                      4,096       4,096       4,096       yes
factor_cycles                    14,776      14,678      21,000      yes
unload_cycles                    4,096       4,096       4,096       yes
operand_latency_cycles           2           2           2           no
static IR drop, each rail        2.5 + 0.5%  not run     3%          yes
SLVT share, each level           25%         0%          25%         no
===============================  ==========  ==========  ==========  ========

The run records hold the results of each flow stage and of sign-off.
