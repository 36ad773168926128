Aksu-LUF specification
======================

Aksu-LUF is the LU factorization engine of one accelerator tile. It factors a
panel of 1,024 rows by 16 FP32 columns in place, with partial pivoting, and
returns L, U and the 16 pivot indices. The accelerator has 64 tiles with one
engine in each. The tile's matrix engine uses the engine for the panel step of
a mixed-precision LU solve with iterative refinement. It streams a panel in,
starts the factorization with a register write and streams the result back.

The engine runs at 900 MHz on the ASAP7 PDK. It is built as one top level,
``aksu_luf``, around four copies of one hardened bank partition, ``lu_bank``.
Each bank holds every fourth row of the panel in its own SRAMs and updates
those rows with its own FMA lanes. The top holds the units that join the
banks: the pivot select, the reciprocal, the row crossbar, the sequencer, the
two stream buffers and the AXI4-Lite register file. The tile's 528-bit operand
bus, which runs from the data mover to the systolic array, also crosses the
block in two register stages that the top holds.

Ports, registers and the partition protocol are defined in Aksu-LUF interface.

Function
--------

You load a panel A, start the factor phase and unload the result. The engine
runs right-looking LU, one column at a time. For each column k from 0 to 15
it:

1. finds the pivot row p, the row at or below k whose value in column k has
   the largest magnitude key,
2. exchanges rows k and p across all 16 columns and records p as pivot index
   k,
3. computes one reciprocal r of the pivot and scales the column below the
   diagonal, L(i,k) = A(i,k) r for i > k,
4. updates the trailing block with one fused multiply-add per element,
   A(i,j) = A(i,j) - L(i,k) U(k,j) for i > k and j > k.

After column 15 the panel holds L strictly below the diagonal and U on and
above it. The unit diagonal of L is not stored. Rows stand in pivoted order,
and the L values already computed travel with their rows in every exchange,
so P A = L U, where P applies the 16 exchanges in column order.

Pivot index k, read from ``PIVOT[k]``, is the 0-based global row (0 to 1,023)
that was exchanged with row k. Where it equals k, no exchange took place. A
column whose pivot has a magnitude key of 0 is neither exchanged nor scaled,
the factorization still runs to the end, and the first such column is
recorded in ``SINGULAR_COL``.

Number rules
------------

The engine computes in IEEE 754 binary32 with round to nearest, ties to even.
The rules below differ from the standard where the table says so, and the
reference model follows them bit for bit.

===================  =========================================================
Case                 Rule
===================  =========================================================
FMA                  fma(a, b, c) is a * b + c computed exactly and rounded
                     once
subnormal operand    every operand of an FMA, of the reciprocal and of the
                     magnitude compare with exponent field 0 is read as zero
                     of the same sign
subnormal result     the exact result is rounded to 24 significant bits with an
                     unbounded exponent, and a rounded magnitude below 2^-126
                     is replaced by zero of the same sign
overflow             a rounded magnitude of 2^128 or more gives infinity of
                     the same sign
NaN                  every NaN result is 0x7FC00000, whatever NaN came in
invalid              infinity times zero, and infinities of opposite sign
                     added, give 0x7FC00000
exact zero sum       +0 where the exact sum of two terms of opposite sign is 0,
                     and the sign of the terms where both are zeros of one
                     sign
reciprocal           r = 1/x correctly rounded, with the same operand, result
                     and NaN rules; 1/(+-0) is infinity and 1/(+-infinity) is
                     zero, of the same sign
scaling              L(i,k) = fma(A(i,k), r, -0.0)
update               A(i,j) = fma(-L(i,k), U(k,j), A(i,j)), where -L flips the
                     sign bit of L
magnitude key        0 for a value with exponent field 0, otherwise its 31
                     bits below the sign as an unsigned integer, so NaN ranks
                     above infinity
ties                 the lowest global row wins, inside a bank and across
                     banks
zero pivot           a pivot whose key is 0 gives p = k (the tie rule always
                     does), no exchange and no scaling, so column k below the
                     diagonal keeps its stored bits, and the update still runs
                     with L(i,k) as stored. The first such column is recorded
                     in SINGULAR_COL.
===================  =========================================================

Because subnormals are replaced by zero before the compare, a column whose
values below the diagonal are all zeros or subnormals always has a zero
pivot at p = k, so a zero pivot never exchanges rows.

Units
-----

Bank partition
~~~~~~~~~~~~~~

Bank b (instance ``u_bank0`` to ``u_bank3``) holds the global rows r with
r mod 4 = b, at local row r div 4.

====================  ========================================================
Unit                  Contents
====================  ========================================================
SRAM array            eight 256x64 macros, macro m holding columns 2m and
                      2m+1 of the bank's 256 rows (word m of a row)
FMA lanes             ``LANES`` FP32 FMA lanes of ``FMA_LATENCY`` cycles (2
                      and 5), both working on one row
max-magnitude tree    compares the column k+1 value of each row that the bank
                      updates and keeps the bank's candidate
bank control          decodes the commands, runs the row loop and owns the
                      SRAM schedule
port registers        a register next to each partition pin
====================  ========================================================

``lu_bank`` is instantiated four times with no parameter override, so the
lane count and the pipeline depths are constants of the package
``aksu_pkg``. The SRAMs, clock gates and synchronizers stand behind wrapper
modules (``lu_sram_256x64``, ``luf_sram_256x128``, ``aksu_clock_gate``,
``aksu_sync`` and ``aksu_reset_sync``).

The lane count moves the area most. Trial synthesis fixes it between 1 and 3.
Factoring time falls with more lanes, but less than in proportion, because
every macro that a row touches still needs one read and one write for that
row. Three lanes would give about 14,600 cycles rather than 14,000, and they
need a new row schedule first.

Top level
~~~~~~~~~

====================  ========================================================
Unit                  Contents
====================  ========================================================
pivot select          4-way compare of the bank candidates in two stages
reciprocal            FP32 1/x, correctly rounded, in ``RECIP_LATENCY``
                      pipeline stages, at most 13
crossbar              4x4 crossbar of 64-bit words, with a capture register
                      behind a 4:1 bank select at each output, the two load
                      words joined after that select, and a 128-bit unload
                      collect register behind each capture register
sequencer             load, factor and unload phases, the column loop, bank
                      commands, pivot indices and the singular column
stream buffers        two 256x128 macros that ping-pong the load and unload
                      streams, and the unload FIFO in front of them
register file         AXI4-Lite slave in the ``axil_clk`` domain
operand pipeline      two register stages on the 528-bit operand bus, without
                      reset
reset synchronizers   one for each reset pin, in the pin's own domain
====================  ========================================================

Crossbar output o feeds the xin port of bank o. Its capture register takes
either the word of one bank's xout port or a load word. During a load the
crossbar offers two words a cycle, the low word of the current buffer entry
and the high word of the previous entry, which waits one cycle in a register.
During an unload the collect register joins two consecutive words from one
bank into a 128-bit entry, which is one beat of a row.

Memories
--------

=================  =====  ==============  =========  =========================
Macro              Count  Size (um)       Level      Pins
=================  =====  ==============  =========  =========================
fakeram_256x64     32     16.72 x 42.00   lu_bank    left edge, M4, 8 per bank
fakeram_256x128    2      16.72 x 84.00   aksu_luf   left edge, M4
=================  =====  ==============  =========  =========================

The macros are abstract models. Their size, timing and power are estimates,
and so is every figure on this page that rests on them. Each macro is single
port and takes a read or a write in a cycle, never both. Read data follows
the clock by 218 ps (estimate). The macros' Liberty has one view for all
corners, so they are timed with a 10% derate. In simulation a macro model
gives read data only in the cycle after a read and unknown data otherwise,
so the read must be captured at the next edge.

Row schedule
~~~~~~~~~~~~

For column k a bank updates its rows one at a time. Both lanes take one
element a cycle from the same row, so a row with m = 16 - k elements (the
scale of column k and the 15 - k updates) takes ceil(m/2) cycles. Words k div
2 to 7 of the row are read once and written once. The bank control places
each write-back in a cycle in which its macro is not read. The lanes scale
rows ahead of their updates, by as many rows as the FMA latency needs, so an
update never waits for its L value.

For k of 14 and 15 the whole part of the row lies in word 7. Its read and its
write on macro 7 take two cycles a row, one more than the lanes need.

In an exchange a bank reads word w of a row at edge 4 + w after its command
and writes each arriving word into its macro. Where rows p and k lie in one
bank, macro m reads row p and then row k on consecutive edges. Every update
access to row p waits until the exchange write into row p is done.

Rates
~~~~~

=========================================  ==================================
Path                                       Rate
=========================================  ==================================
load stream into a buffer                  one 128-bit beat a cycle
buffer to the crossbar, load               one 128-bit entry a cycle
crossbar to the banks, load                two 64-bit words a cycle, one
                                           entry to each bank every fourth
                                           cycle
bank xout port                             one 64-bit word a cycle
collect registers to a buffer, unload      one 128-bit entry a cycle
buffer to the unload stream                one 128-bit beat a cycle
FMA lanes                                  ``LANES`` elements a cycle in each
                                           bank
=========================================  ==================================

Stream buffers
~~~~~~~~~~~~~~

Each buffer holds 256 beats, which is 64 rows. While one buffer fills, the
other drains, and they swap when the filling buffer is full and the draining
one is empty.

During a load the stream fills one buffer while the other drains to the
banks. The drain takes four rows at a time, beat 0 of rows 4j to 4j+3 first,
then beat 1 of the same rows, and so on, so the entries go to banks 0, 1, 2
and 3 in turn. An entry holds words 2q and 2q+1 of one row, which the bank
writes into two different macros.

During an unload the banks fill one buffer while the other drains to the
stream. A bank read for the unload is issued only against a slot that it
reserves in a small FIFO between the collect registers and the buffers, and
the slot is released when its entry moves into a buffer. When ``ul_ready`` is
low the draining buffer stops, the filling buffer becomes full, the FIFO
stops draining and the sequencer stops issuing reads. An entry already in
flight always has its slot, so back-pressure near a buffer switch stalls the
requests and never drops or overwrites an entry. The FIFO must hold enough
slots to cover the time from a read request to its entry, so that with
``ul_ready`` high the unload keeps one beat a cycle.

Cycle budgets
-------------

The budgets below give the SRAM read exactly one cycle. They rest on the
abstract macro's 218 ps read, so the measured latencies are estimates until
a characterized macro replaces it.

Bank access
~~~~~~~~~~~

A bank access takes 6 cycles from the sequencer's request to the word at the
crossbar output, against the specification's limit of 7. The banks are
placed symmetrically around the crossbar, so the count is the same for all
four.

====  ========  ==========================================================
Edge  Level     Register loaded
====  ========  ==========================================================
0     top       sequencer request
1     lu_bank   cmd port register
2     lu_bank   SRAM address and control, next to the macros
3     lu_bank   SRAM clock edge, read data 218 ps later
4     lu_bank   read data register next to the macros
5     lu_bank   xout port register, after the 8:1 word select
6     top       crossbar capture register, after the 4:1 bank select
====  ========  ==========================================================

Edges 0 to 1 and 5 to 6 are bank hops. The spare cycle cannot be given to
the hops. The pivot loop crosses four hops and has two cycles to spare, so a
stage in every hop would break it.

Pivot loop
~~~~~~~~~~

The pivot loop takes 18 cycles against the specification's limit of 20,
from the last bank's candidate leaving its partition to the pivot row and
the reciprocal at every lane.

====  ==================================================================
Edge  Event
====  ==================================================================
0     last bank's candidate in its cand port register
1     four candidates captured in the top
3     pivot value, p and its bank registered after two compare stages,
      row request issued, reciprocal started
9     first pivot row word at the crossbar output
10    first word in the xin port registers
11    first word in every lane's U register
16    reciprocal ready at the latest (13 cycles)
18    eighth word and the reciprocal at every lane
19    last exchange write
====  ==================================================================

Both rows move all eight words in every loop, because the exchange covers
the L columns as well. The lanes skip the words they do not need.

The exchange uses each crossbar port once. Bank p mod 4 sends the pivot row
to the other three banks and feeds its own lanes from its read data
register, delayed to reach them at edge 11 like the others. Bank k mod 4
sends old row k to bank p mod 4, which writes it into row p, and writes the
arriving pivot row into row k. Where p and k lie in one bank the exchange
stays inside it. Where p = k, as with every zero pivot, nothing is exchanged.

The reciprocal has 13 cycles from edge 3 and two more for the broadcast to
the lanes, so ``RECIP_LATENCY`` must not exceed 13.

Factoring
~~~~~~~~~

Factoring is timed from the ``CTRL`` write that starts it to ``axil_irq``.
With F the FMA latency, each column ends with a fill and drain of 4 + 2F + 2
cycles, from the first row's read to the next column's candidate. The read
path to the lanes takes 4 cycles. The first updates wait F cycles for the
first scale, and the last row's updates take F cycles more. The compare and
the candidate register take the last 2. The pivot loops are budgeted at
the limit of 20 cycles, which covers the exchange write at edge 19.

===========================================================  ==========
Part                                                         Cycles
===========================================================  ==========
column 0 search, in every bank at once, 256 rows             256
updates for k = 0 to 13, 256 rows x 70 (sum of ceil(m/2))    17,920
updates for k = 14 and 15, 256 rows x 2 cycles x 2           1,024
pivot loops, 16 x 20                                         320
fill and drain, 16 x (4 + 2F + 2) at F = 5                   256
start write and interrupt crossing                           10
total with ``LANES`` = 2 and F = 5                           19,786
===========================================================  ==========

Rows at or above row k drop out of the update, so the 256-row figures are
upper bounds. The total is 1,214 cycles, or 6%, under the
specification's limit of 21,000. If that margin is lost, three reserves
remain: a column 0 search during the load (256 cycles), a candidate row
register in each bank that saves the SRAM read in every pivot loop, and lanes
that take alternate rows.

Load and unload
~~~~~~~~~~~~~~~

Load and unload take 4,096 cycles each, counted from the first beat to the
last with the other side always ready, so the stream never stalls. A phase
takes longer than its beats. A load takes about 4,362 cycles from the start
write to the interrupt, because the last buffer drains into the banks in the
256 cycles after the last beat. An unload takes about 4,368, because the
first buffer fills in the 256 cycles before the first beat, after the first
bank access. Both also include the start write and the interrupt crossing.

The operand bus has exactly two register stages, so a word at ``opnd_in``
appears at ``opnd_out`` two edges later.

Clocks
------

============  ========  ============  ============  ==========================
Clock         Port      Func period   Shift period  Domain
============  ========  ============  ============  ==========================
core_clk      clk       1.111 ns      10 ns         everything except the
                                                    register file
axil_clk      axil_clk  2.222 ns      10 ns         AXI4-Lite interface and
                                                    registers
============  ========  ============  ============  ==========================

The core clock, 900 MHz, is one eighth of the 7.2 Gb/s memory pin rate.
``axil_clk`` is the core clock divided by two outside the block, with its
rising edges aligned to those of ``clk``. Both clocks are created in the
constraints and timed together as related clocks. A path between the domains
is an ordinary synchronous path, timed over one core period (the closest
pair of edges), and needs no synchronizer.

Setup is met at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and
fast corners, with 5% OCV, 35 ps of setup uncertainty and 8 ps of hold
uncertainty. SLVT cells make up at most 25% of the cells at each level.

Resets
------

Each reset pin passes through two plain flip-flops in its own clock domain
(``aksu_reset_sync``), so the domain sees the assertion and the release at a
clock edge, one to three cycles after the pin changes. Every other register,
port registers included, takes the synchronizer's output as a synchronous
reset. The partitions take the top's synchronized core reset at their
``rst_n`` port.

No register has an asynchronous clear, and the synchronizer has none either.
An asynchronous assertion at the synchronizer would reach the reset logic of
every synchronous-reset register at an arbitrary time, inside its setup
window, so the pin is sampled for the assertion as well as for the release.
The synchronous reset also suits scan, because the ASAP7 scan flip-flop has
no reset pin. Because a reset acts only at clock edges, the clock of a domain
must run while its reset is asserted, and the ports change only at clock
edges.

``test_mode`` holds both synchronizer outputs inactive. The synchronizer
stages are the only registers left off the scan chains, and a reset pin
cannot disturb the chains in shift.

Each reset acts on its own domain. No port accepts or offers a transfer
while the logic behind it is in reset. Aksu-LUF interface, section Resets,
lists the full effect of each reset. Across the domains:

=======================  =====================================================
Reset asserted alone     Effect seen from the other domain
=======================  =====================================================
``rst_n``                The register file keeps answering. ``STATUS`` shows
                         CORE_RESET, ``PIVOT`` and ``SINGULAR_COL`` read 0,
                         and a start write gets SLVERR and sets START_ERROR.
                         ``IRQ_STATUS`` and ``IRQ_ENABLE`` keep their values.
``axil_rst_n``           A running phase continues and its streams keep
                         moving. If the phase ends while the reset is
                         asserted, its done bit is not recorded.
=======================  =====================================================

The operand pipeline has no reset. Its words belong to the neighboring
units, so it keeps passing them while either reset is asserted, and after a
power-up its output is known once two cycles of known input have passed.

Modes and scan
--------------

==========  =========  ===========  ==========================================
Mode        scan_en    test_mode    Clocks
==========  =========  ===========  ==========================================
func        0          0            core_clk 1.111 ns, axil_clk 2.222 ns
shift       1          1            both at 10 ns (100 MHz)
==========  =========  ===========  ==========================================

Scan is muxed-D full scan. Every register except the reset synchronizer
stages lies on a chain. The top has 16 chains (``scan_in[15:0]`` to
``scan_out[15:0]``), and each partition has four. Top chain c runs through a
segment of the top and then chain c mod 4 of partition c div 4, with a
lockup latch at each change of level. The chains are stitched after
placement, so in the RTL the ``scan_out`` ports are tied low.

Clock gates are ASAP7 ICG cells behind ``aksu_clock_gate``. The test enable
of every gate is ``scan_en``, so every gated clock runs in shift.

An ASAP7 clock gate whose test enable is held at 1 passes no clock edge in
the layout flow's timer. With ``scan_en`` set by case analysis, the registers
behind the gates would go untimed and unrepaired in shift. The shift
constraints of the flow therefore leave ``scan_en`` free. Sign-off holds
``scan_en`` at 1 by case analysis, and its own timer still times those
registers.

Floorplan
---------

Outline
~~~~~~~

The sizes start from an estimate of 0.16 um2 for each standard cell, which
the first synthesis replaces. The outline is fixed at RTL freeze.

========================================  ======================  ==========
Item                                      Basis                   Area (um2)
========================================  ======================  ==========
partition macros                          8 x 16.72 x 42.00       5,618
partition cells                           21,000 x 0.16           3,360
partition at 53% utilization              8,978 / 0.53            16,940
top macros                                2 x 16.72 x 84.00       2,809
top cells                                 15,000 x 0.16           2,400
die, 310 x 272 um                         (2 x 130 + 50) x        84,320
                                          (2 x 130 + 12)
========================================  ======================  ==========

Each partition is about 130 x 130 um. The die holds the four partitions, a
50 um center column between the west and east pairs, and a 12 um channel
between the north and south pairs. Its aspect ratio is 1.14, within the
specification's limit of 1.2. That leaves the top 16,720 um2 for its
5,209 um2 of macros and cells (31%), with room for the repeaters of the
hops, the channels and the operand bus. The macro areas are estimates.

Placement
~~~~~~~~~

::

                      north: opnd_in[527:0]
          +-------------+-----------+-------------+
          | SRAMs       | stage 1   |       SRAMs |
          |  u_bank0 R0 | buffer 0  | u_bank1 MY  |
          |             |           |             |
          |      ports> | crossbar  | <ports      |
   west   +---channel---+ pivot     +---channel---+   east
   ld_*   |      ports> | recip     | <ports      |   axil_*, clk,
   ul_*   |             | seq, regs |             |   resets, scan
          |  u_bank2 MX | buffer 1  | u_bank3 R180|
          | SRAMs       | stage 2   |       SRAMs |
          +-------------+-----------+-------------+
                      south: opnd_out[527:0]

==========  ===========  ===========  =============================
Instance    Quadrant     Orientation  Port corner in the die
==========  ===========  ===========  =============================
u_bank0     north-west   R0           south-east
u_bank1     north-east   MY           south-west
u_bank2     south-west   MX           north-east
u_bank3     south-east   R180         north-west
==========  ===========  ===========  =============================

Drawn in R0, a partition has its ports on its east edge within 40 um of the
south-east corner. Every orientation therefore puts the ports at the inner
corner, facing the crossbar, and the SRAMs at the outer corner.

The center column is 50 um wide. The crossbar, the pivot select and the
reciprocal lie within 52 um of mid height, and the sequencer and the
register file east of them. The stream buffers stand upright at the two ends
of the column (MY, pins east), 52 to 136 um from the center. The partition
ports lie within 46 um of mid height (6 um of half channel and 40 um of port
zone), so the buffers clear them by 6 um. The operand stages sit beside the
buffers, stage 1 at the north end and stage 2 at the south end. The bus runs
down the column on M7 and M5, and the bank hops cross it on M4 and M6.

The crossbar capture registers sit at the die center, so every bank hop has
the same length. A port lies at most 25 um east or west and 46 um north or
south of the center. With the path from pin to port register a hop is about
75 um.

Inside a partition the eight SRAMs fill the outer corner as two rows of two
facing pairs. Each pair has a 10 um pin channel between its macros, which
carries 278 signals. The two rows are 16 um apart because only M5 is free
over a macro and the wires of the upper row must leave through that channel.
The lanes, the max tree and the row buffers fill the L-shaped rest, with the
port registers in the inner corner.

Pins and channels
~~~~~~~~~~~~~~~~~

=================  ==================================  ======  =============
Interface          Ports                               Edge    Layers
=================  ==================================  ======  =============
load stream        ld_valid, ld_ready, ld_data[127:0]  west    M4 and M6
unload stream      ul_valid, ul_ready, ul_data[127:0]  west    M4 and M6
operand bus in     opnd_in[527:0]                      north   M5 and M7
operand bus out    opnd_out[527:0]                     south   M5 and M7
AXI4-Lite          axil_*                              east    M4 and M6
clocks, resets     clk, rst_n, axil_clk, axil_rst_n    east    M4 and M6
scan               scan_en, test_mode, scan_in[15:0],  east    M4 and M6
                   scan_out[15:0]
=================  ==================================  ======  =============

The streams enter at the west channel and the AXI, clock, reset and scan
wires at the east channel, and the channels carry them to the center column
with repeaters. The 260 stream wires need more than the 12 um channel's 250
M4 tracks or 187 M6 tracks alone, so the stream pins alternate between M4
and M6, and neither channel carries supply straps on those layers.

The partition has 266 signal pins, which take about a third of the M4 tracks
along its 40 um port zone.

Partition port budgets
----------------------

A bank hop is one cycle from a partition port register to a capture
register in the top, or from a top register to a partition port register.
The partition keeps 250 ps at its end of every hop, and the top gets the
rest.

==================  =============================  ===========================
Direction           Partition share                Top share
==================  =============================  ===========================
partition to top    250 ps, clock edge to output   611 ps, pin through the
                    pin                            wire and 4:1 select to the
                                                   capture register
top to partition    250 ps, input pin to the port  611 ps, top register
                    register's capture             through the wire to the pin
==================  =============================  ===========================

The partition's constraints therefore give every signal port an input and an
output delay of 861 ps (1,111 - 250) against ``core_clk``. The top's 611 ps
include the 35 ps of setup uncertainty, which leaves 576 ps before the OCV
derate. A hop is a wire of about 75 um with its repeaters and, on the way
into the top, the 4:1 select, so nearly all of the top's share is wire. Both
shares count from the same clock edge, so the clock tree balances the
partitions' port registers with the top's registers, and sign-off checks the
skew at the port registers.

One set of budgets serves all four partitions. The partition's layout, and
so its timing, is the same in every copy, and R0, MY, MX and R180 are mirror
images that keep the rows horizontal and the pin layers unchanged. In every
orientation the ports lie within 40 um of the inner corner, and the capture
registers sit at the die center, so each hop has the same length and the
same select in every quadrant.

Power
-----

==========  ==========  ==========================================  ========
Level       Signals     Supply                                      IR share
==========  ==========  ==========================================  ========
lu_bank     M1 to M5    rails on M1 and M2, straps on M5 and M6,    0.5%
                        pins on M6
aksu_luf    M1 to M7    rails and straps up to M7, and a mesh on    2.5%
                        M8 and M9 over the die
==========  ==========  ==========================================  ========

The static IR drop is limited to 3% on each rail. The drops of the two levels
add, so the limit is split between them, and most of it goes to the top,
whose current travels furthest. The top's mesh is fed at the tile's bumps,
one VDD and one VSS bump every 40 um in each direction. Each bump enters the
analysis as feed points along the M9 straps under its pad, because a single
feed point at each bump would put the top over its share at the SRAM
corners.

IR analysis adds 3.5 mW to each 256x64 macro and 5 mW to each 256x128 macro
(estimates). With them the SRAM corner of each partition draws about
4 W/mm2 (estimate), the densest part of the die, so the IR run with these
figures must pass before the outline is frozen.

Measured figures
----------------

A sustained workload run of the testbench prints the first four figures
below, with the load and unload phase times. Probes in the simulation give
the two latencies. Every figure except the operand latency rests on the
SRAM models and is an estimate.

======================  ======================================  ======  =======
Figure                  Definition                              Budget  Limit
======================  ======================================  ======  =======
load_cycles             ``clk`` cycles from the edge that       4,096   4,096
                        transfers the first load beat to the
                        edge that transfers the last, both
                        counted, with ``ld_valid`` held high
factor_cycles           ``clk`` cycles from the edge at which   19,786  21,000
                        the ``CTRL`` write that starts
                        factoring completes both handshakes to
                        the edge at which ``axil_irq`` rises
                        with FACTOR_DONE enabled
unload_cycles           as load_cycles, for the unload stream   4,096   4,096
                        with ``ul_ready`` held high
operand_latency_cycles  ``clk`` edges from a word at            2       2
                        ``opnd_in`` to the same word at
                        ``opnd_out``, printed as its least and
                        greatest value in the run, which must
                        both be 2
bank access latency     edges from the sequencer's request      6       7, all
                        register to the word in the crossbar            equal
                        capture register
pivot loop latency      edges from the last candidate in its    18      20
                        cand port register to the last pivot
                        row word and the reciprocal at every
                        lane
======================  ======================================  ======  =======
