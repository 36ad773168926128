Aksu-LUF specification
======================

Aksu-LUF is the LU factorization engine of one accelerator tile. It factors a
panel of 1,024 rows by 16 FP32 columns in place, with partial pivoting, and
returns L, U and the 16 pivot indices. The accelerator has 64 tiles with one
engine in each. The tile's matrix engine uses the engine for the panel step of
a mixed-precision LU solve with iterative refinement. It streams a panel in,
starts the factorization with a register write and streams the result back.

The engine runs at 900 MHz on the ASAP7 PDK, and release 1.3 is a grade of
the same function at 1,000 MHz (see Speed grades). The engine is built as one
top level, ``aksu_luf``, around four copies of one hardened bank partition,
``lu_bank``. Each bank holds every fourth row of the panel in its own SRAMs
and updates those rows with its own FMA lanes. The top holds the units that
join the banks: the pivot select, the reciprocal, the row crossbar, the
sequencer, the two stream buffers and the AXI4-Lite register file. The tile's
528-bit operand bus, which runs from the data mover to the systolic array,
also crosses the block in two register stages that the top holds.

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

Aksu-LUF interface, section Registers, gives when ``PIVOT``,
``SINGULAR_COL`` and the SINGULAR bit of ``STATUS`` are written and cleared.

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
FMA lanes             ``LANES`` FP32 FMA lanes of ``FMA_LATENCY`` cycles (3
                      and 5), all working on one row
max-magnitude tree    compares the column k+1 value of each row that the bank
                      updates and keeps the bank's candidate
bank control          decodes the commands, runs the row loop and owns the
                      SRAM schedule
port registers        a register next to each partition pin, ``rst_n``
                      included
====================  ========================================================

``lu_bank`` is instantiated four times with no parameter override, so the
lane count and the pipeline depths are constants of the package
``aksu_pkg``. The SRAMs, clock gates and synchronizers stand behind wrapper
modules (``lu_sram_256x64``, ``luf_sram_256x128``, ``aksu_clock_gate``,
``aksu_sync`` and ``aksu_reset_sync``).

The lane count moves the area most, and any count from 1 to 3 is accepted.
Synthesis at two lanes counted 13,705 cells per partition, well under the
estimate of about 21,000, so ``LANES`` is 3, which brings the partition
nearest the estimate (see Outline). The row schedule serves any count from 1
to 3. Factoring time falls less than in proportion to the lanes, because a
row never takes fewer than two cycles (see Row schedule). At two lanes the
workload run measured 19,782 cycles in simulation (estimate).

Top level
~~~~~~~~~

====================  ========================================================
Unit                  Contents
====================  ========================================================
pivot select          4-way compare of the bank candidates in two stages
reciprocal            FP32 1/x, correctly rounded, by a radix-4 digit
                      recurrence, valid ``RECIP_LATENCY`` (9) edges after
                      the edge that samples its start, at most 12
crossbar              4x4 crossbar of 64-bit words, with a capture register
                      behind a 4:1 bank select at each output, the two load
                      words joined after that select, and a 128-bit unload
                      collect register behind each capture register
sequencer             load, factor and unload phases, the column loop, bank
                      commands, pivot indices and the singular column
stream buffers        two 256x128 macros that ping-pong the load and unload
                      streams, the unload FIFO of 12 entries in front of
                      them and three skid entries behind them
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

For column k a bank works through its rows one at a time, from its first
row below row k. A row takes T(k) cycles, which are its steps::

    T(k) = max(2, ceil((16 - k) / LANES))

In step s the lanes take the consecutive columns k + LANES s onward, one
column each, and a lane whose column lies beyond 15 is idle. Lane 0 differs
in step 0, where it scales column k of the row D rows ahead, so the L of
every row is ready before its update needs it. With F the FMA latency::

    D = (F + 1) div T(k) + 1

This makes D T(k) greater than the F + 1 edges from a lane's operands to its
captured result. A column thus runs for (rows + D) T(k) cycles, because the
scale starts D rows ahead of the updates. For k = 15 nothing is left to
update, and the bank only scales.

=========  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
k          0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
T(k)       6   5   5   5   4   4   4   3   3   3   2   2   2   2   2   2
D          2   2   2   2   2   2   2   3   3   3   4   4   4   4   4   --
=========  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

The table is for ``LANES`` = 3 and F = 5. The row periods add up to 54 over
the 16 columns. A row never takes fewer than two cycles, because every macro
that it touches takes one read and one write for that row, so from k = 13 on
the lanes have cycles to spare.

Each step reads the words whose low column lies among its columns, and step 0
also reads word k div 2 of the row being scaled. A step spans at most three
consecutive columns, so it reads at most one even and one odd macro. Where k
is even, column k + 1 of a row lies in the word that was read when the row
was scaled, so that word is kept in a small queue and not read again.

The results are joined into at most one even and one odd write a cycle, into
the words that the step read. Each result is held for one cycle, so that a
word whose two columns fall in consecutive steps is written whole. Where k is
even, word k div 2 of a row holds L(i,k) and column k + 1, so nothing is
written when the row is scaled: L(i,k) is held from its scale until the word
is written with the row's own updates. Where k is odd, word k div 2 holds
column k - 1 unchanged and L(i,k), and is written with the scaled row. Every
macro is written exactly 11 edges after its read (17 with one lane, whose row
periods reach 16). A macro is read at most
once in a row, at the same step of every row, so a write could only meet a
read if the row period divided that distance. The distance is therefore the
least prime that is at least F + 6, the shortest that the path from read to
write allows, and greater than the longest row period. No row period from 2
to 6 divides 11. With one lane the factoring would take about 35,000 cycles,
beyond the limit, so only two and three lanes serve the engine.

In an exchange a bank reads word w of a row in step w after its command, and
writes every word that arrives on xin with ``xin_write`` set into its macro.
Where rows p and k lie in one bank, macro m reads row p in step m and row k
in step m + 1, writes old row k's word into row p in step m + 4 and the pivot
word into row k in step m + 12, so the exchange ends in step 19. A bank
starts its update only when it holds the eight pivot words and the
reciprocal and has issued its last exchange write, so no update access meets
an exchange write.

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
stream. Between the collect registers and the buffers lies a FIFO of 12
entries of 128 bits. The sequencer issues a bank read for the unload only
against an entry that it reserves in the FIFO, and the entry is released
when it moves into a buffer. When ``ul_ready`` is low the draining buffer
stops, the filling buffer becomes full, the FIFO stops draining and the
sequencer stops issuing reads. An entry in flight always has its place, so
back-pressure near a buffer switch stalls the reads and never drops or
overwrites an entry. The FIFO must cover the time from a reservation to the
release of its entry. In simulation 11 entries were the fewest that kept an
unload at 4,096 cycles, and 10 entries gave 4,480.

Three skid entries lie between the buffers' read data and the ``ul_data``
register. A buffer read is issued on registered state alone, and only when a
skid entry is sure to be free for its data whatever the stream does in the
meantime. ``ul_ready``, which arrives late in the cycle, therefore reaches
only the clock enable of the ``ul_data`` register and the queue's counters,
never a data select or a buffer read. A one-cycle drop of ``ul_ready`` costs exactly one cycle and
loses no beat. This was measured in simulation with drops at buffer
positions 254, 255, 0, 1 and 128.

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

The latency probe measured 6 cycles in simulation on every read of an
unload, in every bank. Edges 0 to 1 and 5 to 6 are bank hops. The spare
cycle cannot be given to the hops. The pivot loop crosses four hops in a row
with one cycle to spare, so a stage in every hop would break it.

Pivot loop
~~~~~~~~~~

The pivot loop runs from the last bank's candidate leaving its partition to
the pivot row and the reciprocal at the lanes of every bank. It takes 19
cycles against the specification's limit of 20.

========  ==============================================================
Edge      Event
========  ==============================================================
0         last bank's candidate in its cand port register
1         four candidates captured in the top
2         first compare stage, banks 0 and 1 and banks 2 and 3
3         p, the pivot value, its zero flag and the exchange commands
          registered, ``PIVOT[k]`` written, reciprocal started
4         commands in the banks' cmd port registers
8 to 15   words 0 to 7 in the xout port registers of the sending banks
9 to 16   words 0 to 7 in the crossbar capture registers
10 to 17  words 0 to 7 in the xin port registers of the receiving banks
11 to 18  words 0 to 7 in the lanes' pivot register of the receiving
          banks
13        reciprocal valid, held in the top for the broadcast
17        ``piv_valid`` registered in the top
18        piv port registers in the banks
19        reciprocal in the lanes' register, last exchange write between
          banks
========  ==============================================================

The latency probe measured 19 cycles in simulation at every k of the
workload, piv_same and piv_diag cases (estimate).

Both rows move all eight words in every loop, because the exchange covers
the L columns as well. The lanes skip the words they do not need.

The exchange uses each crossbar port once. Bank p mod 4 sends the pivot row
to the other three banks and loads its own lanes' pivot register from its
read data register, word w at edge 8 + w, three edges before the other
banks. Bank k mod 4 sends old row k to bank p mod 4, which writes it into
row p, and writes the arriving pivot row into row k. Where p and k lie in
one bank, the exchange stays inside it and ends after the loop (see Row
schedule), so that bank starts its update a few cycles after the others.
Where p = k, as with every zero pivot, nothing is exchanged, and bank
k mod 4 only sends the pivot row.

The reciprocal must be valid by edge 16 to be in the broadcast register at
edge 17, so ``RECIP_LATENCY`` may be at most 12. The sequencer's checker,
bound to it in the project's own simulations, checks it.

Factoring
~~~~~~~~~

Factoring is timed from the ``CTRL`` write that starts it to ``axil_irq``.
The column 0 search reads one row a cycle, and each bank pulses its
candidate 261 cycles after its command. Every column then takes its pivot
loop, rows x T(k) cycles of update, and a fixed cost, counted from
``piv_valid`` to the last ``cand_valid`` beyond rows x T(k). The fixed cost
is made up of the start of the update, the D T(k) cycles by which the scale
runs ahead, the 11 edges from the last row's read to its write, and the
candidate's port register, so it grows with F. At F = 5 the bank's unit
bench measured it in simulation as 21 to 26 cycles a column, and 14 at
k = 15, where nothing is updated.

===========================================================  ==========
Part                                                         Cycles
===========================================================  ==========
column 0 search, in every bank at once, to the candidate      261
updates, 256 rows x 54 (the sum of T(k))                     13,824
fixed cost of the 16 columns, measured at F = 5              361
pivot loops, 16 x 20                                         320
start write and interrupt crossing                           10
total with ``LANES`` = 3 and F = 5                           14,776
===========================================================  ==========

Rows at or above row k drop out of the update, and a pivot loop takes less
than its 20 cycles, so the total is an upper bound. It is 6,229 cycles, or
30%, under the specification's limit of 21,000. The workload run measured
factor_cycles of 14,678 in simulation (estimate).

Load and unload
~~~~~~~~~~~~~~~

Load and unload take 4,096 cycles each, counted from the first beat to the
last with the other side always ready, so the stream never stalls. A phase
takes longer than its beats. The load phase ends only after the last buffer
has drained into the banks, in the 256 cycles after the last beat. The
unload phase fills the first buffer in the 256 cycles before the first beat.
With the start write and the interrupt crossing, the workload run measured
4,366 cycles for the load phase and 4,372 for the unload phase in
simulation.

The operand bus has exactly two register stages, so a word at ``opnd_in``
appears at ``opnd_out`` two edges later.

Clocks
------

============  ========  ===========  ===========  ============  ==========================
Clock         Port      Func period  Func period  Shift period  Domain
                        900 MHz      1,000 MHz
============  ========  ===========  ===========  ============  ==========================
core_clk      clk       1.111 ns     1.000 ns     10 ns         everything except the
                                                                register file
axil_clk      axil_clk  2.222 ns     2.000 ns     10 ns         AXI4-Lite interface and
                                                                registers
============  ========  ===========  ===========  ============  ==========================

The core clock, 900 MHz, is one eighth of the 7.2 Gb/s memory pin rate.
``axil_clk`` is the core clock divided by two outside the block, with its
rising edges aligned to those of ``clk``. Both clocks are created in the
constraints and timed together as related clocks. A path between the domains
is an ordinary synchronous path, timed over one core period (the closest
pair of edges), and needs no synchronizer. The 1,000 MHz grade keeps these
relations at its own periods.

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
``rst_n`` port and register it once, so the banks act on the core reset one
cycle after the top.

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
while the logic behind it is in reset. ``ld_ready``, ``ul_valid``, every AXI
ready and valid and ``axil_irq`` are gated by the synchronized reset of their
domain, so they are low from the first cycle in which the internal reset is
asserted. Across the domains, the register file keeps answering during a
core reset, and a running phase continues during a register reset.
Aksu-LUF interface, section Resets, gives the full effect of each reset,
and when a phase's end is recorded.

The operand pipeline has no reset. Its words belong to the neighboring
units, so it keeps passing them while either reset is asserted, and after a
power-up its output is known once two cycles of known input have passed.

Modes and scan
--------------

==========  =========  ===========  ==========================================
Mode        scan_en    test_mode    Clocks
==========  =========  ===========  ==========================================
func        0          0            core_clk 1.111 ns, axil_clk 2.222 ns
                                    (1.000 ns and 2.000 ns at 1,000 MHz)
shift       1          1            both at 10 ns (100 MHz) in both grades
==========  =========  ===========  ==========================================

Scan is muxed-D full scan. Every register except the reset synchronizer
stages lies on a chain. The top has 16 chains (``scan_in[15:0]`` to
``scan_out[15:0]``), and each partition has four. Top chain c runs from
``scan_in[c]`` through chain c mod 4 of partition c div 4, as the RTL
connects them, and then through a lockup latch and a segment of the top to
``scan_out[c]``. The chain that carries the ``axil_clk`` registers passes a
second lockup latch at that change of clock. The chains are stitched after
placement, so in the RTL the ``scan_out`` ports are tied low.

Clock gates are ASAP7 ICG cells behind ``aksu_clock_gate``. The test enable
of every gate is ``scan_en``, so every gated clock runs in shift.

An ASAP7 clock gate whose test enable is held at 1 passes no clock edge in
a plain static timer. With ``scan_en`` set by case analysis, such a timer
would leave the registers behind the gates untimed and unrepaired in shift.
The shift constraints of the layout flow therefore leave ``scan_en`` free and
time it as a scan input, and a flat timing of shift mode must use them as
well. The sign-off constraints hold ``scan_en`` at 1 by case analysis,
because the sign-off timer does time the registers behind a gate whose test
enable is held at 1. Its early run of both levels finds no unclocked
register in either mode.

Floorplan
---------

Outline
~~~~~~~

The outline was first sized from an estimate of 0.16 um2 for each standard
cell, about 130 x 130 um for a partition and 310 x 272 um for the die. It is
fixed at RTL freeze from the frozen netlist as follows.

A partition's core holds its cells, taps and macros at 53% utilization. The
netlist's standard cells, each flop counted at the size of its scan twin,
take 3,205 um2 and the eight macros 5,618 um2, so the core is
(3,205 + 5,618) / 0.53 = 16,647 um2, a square of 129.0 um. The rows snap it
to 129.006 x 129.060 um, and a margin of two rows around it gives the
partition outline. The partition floorplan of both grades sets this core as
a fixed figure and is not sized again from synthesis: the core holds only
while the cells and macros at 53% utilization lie within a window of
7.4 um2, and one site more of core width would give a partition outline of
130.140 x 130.140 um (16,936 um2 against the limit of 16,930 um2), a die
310.284 um wide (84,447 um2 against 84,418 um2) and other east pins. The
top's die follows from the partition outline. The floorplan check holds
the die of every level to the figures below within 5 nm.

=======================================  ==============================  =============
Item                                     Basis                           Size
=======================================  ==============================  =============
partition cells after scan               frozen netlist                  3,205 um2
partition macros                         8 x 16.72 x 42.00 um            5,618 um2
partition core at 53%                    8,823 / 0.53                    16,647 um2
partition outline                        core 129.006 x 129.060 um,      130.086 x
                                         margin 0.54 um                  130.140 um
centre column                            crossbar, buffers, operand      50.004 um
                                         stages
plain channel                            at most 12 um                   11.880 um
die width                                2 x 130.086 + 50.004            310.176 um
die height                               2 x 130.140 + 11.880            272.160 um
die area                                 310.176 x 272.160               84,417.5 um2
aspect ratio                             310.176 / 272.160               1.140
=======================================  ==============================  =============

The aspect ratio lies within the specification's limit of 1.2. The die
leaves the top its centre column and channel, 16,700 um2, for its two
buffers of 2,809 um2 and the top's cells. The placed partition reaches
54.5% utilization once placement has added its buffers. Macro areas rest on
the abstract SRAM views, so the outline is an estimate.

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
reciprocal are placed around mid height without a fence, because a fence
that held them in the west half of the column, with the sequencer and the
register file east of them, made every hop to the east partitions cross its
packed edge. In the closing layout the pivot select lies within 22 um of
mid height, and the crossbar and the reciprocal within 58 and 61 um, where
52 um was first planned (13 of 967 crossbar cells and 47 of 186 reciprocal
cells lie beyond it). The stream buffers stand upright at the two ends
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

==================  =============================  ===========================  ============
Direction           Partition share                Top share at 900 MHz         Top share at
                                                                                1,000 MHz
==================  =============================  ===========================  ============
partition to top    250 ps, clock edge to output   611 ps, pin through the      500 ps
                    pin                            wire and 4:1 select to the
                                                   capture register
top to partition    250 ps, input pin to the port  611 ps, top register         500 ps
                    register's capture             through the wire to the pin
==================  =============================  ===========================  ============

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

The 1,000 MHz grade keeps the partition's 250 ps, because they cover the
path between its pins and its port registers, which does not depend on the
period. The grade's partition constraints give every signal port 750 ps
(1,000 - 250), and the top's share falls from 611 ps to 500 ps, or 465 ps
after the setup uncertainty. The top therefore loses the whole 111 ps of the
shorter period on each hop. The scan link from a partition's ``scan_out``
ends at a lockup latch in the top, which opens on the falling edge. That
link is timed over half a cycle and loses only 55.5 ps, so it is quoted
apart from the hops as a half-cycle path.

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

Both rails share every bump row, VSS 20 um west of VDD, and the rows and
columns are centred on the die. The rows then stand 40 um apart and
16.08 um inside the north and south edges, so that no point of either rail
lies more than 20 um from a row of its own bumps. VSS takes the outer
columns, 15.088 um inside the east and west edges, and VDD the columns
between them. That gives 49 VDD and 56 VSS bumps.

============  ===============================  ========  ===========
Layer         Straps of one rail               Width     Resistance
============  ===============================  ========  ===========
M9 (upright)  two every 40 um, 5 um either     2 um      0.18 ohm/um
              side of each bump column
M8 (across)   one every 10 um                  2 um      0.17 ohm/um
M7 (upright)  one every 10.8 um                0.544 um  0.74 ohm/um
============  ===============================  ========  ===========

The straps are sized from the current that one strap collects between two
bump rows. A strap that serves a strip of width s, with resistance r per um,
drops J s r L^2 / 2 at a distance L from the row that feeds it, where J is
the current density. The SRAM corners of the partitions draw about
5.7 uA/um2 (4 W/mm2 at 0.7 V, estimate) and the centre column, whose own
cells take about 25 mW over 13,600 um2 (run 016), about 2.7 uA/um2 (estimate). At the
SRAM corners an M9 strap (s = 20 um) drops 4.1 mV (0.6%) at L = 20 um. The
earlier pattern left the north end of the centre column 46 um past the last
VSS row and fed it from one side, where the same formula gives 21.7 mV, close
to the 22.1 mV that sign-off measured there (run 011). With L at most 20 um the M9
straps stay at 2 um, the widest that the layer allows. M8 carries the
current sideways to the nearest M9 strap of its rail, at most 15 um away
(1.1 mV), and M7 only from one M8 strap to the next (0.6 mV at L = 5 um), so
M7 stays at 0.544 um, which keeps its tracks for the operand bus.

IR analysis adds 3.5 mW to each 256x64 macro and 5 mW to each 256x128 macro
(estimates). With them the SRAM corner of each partition draws about
4 W/mm2 (estimate), the densest part of the die, so the IR run with these
figures must pass before the outline is frozen.

At 1,000 MHz the SRAM estimates are 3.889 mW and 5.556 mW, because they are
dynamic power and scale with the clock. Nearly all the current that the
straps carry is dynamic, so the current densities and strap drops above
rise by about 11% (1,000 / 900). The SRAM corners then draw about 6.3 uA/um2
(4.4 W/mm2), and an M9 strap there drops about 4.6 mV (0.65%) at
L = 20 um (estimates). The strap widths and pitches stay as above, and so
do the IR shares of the two levels.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a functional change
found after tape-out can be made in the metal layers alone. A change to
this design typically adds a condition or a state bit: one or two
two-input gates and an inverter, a flop, often a mux in front of the flop
to hold its value, and a buffer where the new wire is long. One cluster
holds what such a change needs. Its inverters and two-input gates are
doubled, because they also build the functions that the cluster lacks (an
AND from a NAND and an inverter, an XOR from four NANDs). The kit has no
two-input mux, so an AO22 with one inverter on its select serves as one.

===================  =====  ===============================================
Cell                 Count  Input tie and use
===================  =====  ===============================================
TIELOx1_ASAP7_75t_R  1      low constant of the cluster
TIEHIx1_ASAP7_75t_R  1      high constant of the cluster
INVx1_ASAP7_75t_R    2      low, inversion and mux select
NAND2x1_ASAP7_75t_R  2      low, logic
NOR2x1_ASAP7_75t_R   2      high, logic
AO22x1_ASAP7_75t_R   1      low, two-input mux
BUFx2_ASAP7_75t_R    1      low, drive of a long new wire
SDFHx1_ASAP7_75t_R   1      low on D, SI and SE, new state bit
===================  =====  ===============================================

The eleven cells stand side by side in one row, 4.05 um wide. Every input
is tied to the cluster's own tie cells and every output is left open. The
NOR gates take the high tie, so that a change which needs either constant
finds it in use in the cluster. The flop's clock pin is on ``clk``, so the
clock tree builder clocks it like any register of ``core_clk``, and its SE
held low keeps it off the scan chains until a change puts it to use. The
gates, the ties and the two constant nets are set dont_touch. The flop is
not, because the tree builder cannot connect a dont_touch flop, but it is
fixed in place like the rest of the cluster. Every instance and net of a
cluster is named ``spare_COLUMN_ROW_KIND`` after its grid point, for
example ``spare_3_1_nand0``.

A level may take a few such changes in its life, but each must find a
cluster near the logic that it changes, so the count follows from the reach
and not from the number of changes. A spare that lies 20 um from the logic
adds up to 40 um of wire, about 7 fF at the platform's 0.17 fF/um, which
costs an INVx1 about 45 ps at SS, or 4% of the cycle (4.5% at 1,000 MHz).
Halving the reach would take four times the clusters. The clusters
therefore stand on a square grid of 19.98 um (74 rows and 370 sites), which
puts every point of a grid square within 20 um of its grid point, in x and
y together.

The grid starts at the lower left corner of the rows, and each cluster is
centred on its grid point in the nearest row and at the nearest site that
is clear of fixed cells and blockages, within half a pitch. Clusters also
keep a pitch clear of the fences of the top's operand stages, so that
the operand registers keep clock leaves of their own, which the clock tree
stage lifts to clock stage 1 early. Grid squares whose free rows fill less than a quarter
of the square get no cluster. They hold less than 100 um2 of rows, in
strips beside an SRAM, a stream buffer or a fence, which are left to the
neighbouring clusters. At the top, where the rows form a column 50 um
wide, a cluster at each of the 42 grid points would take 462 cells. The
clusters are placed after the first global placement and the scan
stitching, and the incremental placement then moves the logic around them.

==========  ===========  ==============  ========  =====  ==================
Level       Grid points  Under a         Clusters  Cells  Share of placed
                         quarter free                     cells
==========  ===========  ==============  ========  =====  ==================
lu_bank     36           16              20        220    0.9% of 23,356
aksu_luf    42           15              27        297    1.4% of 21,563
==========  ===========  ==============  ========  =====  ==================

The placed cell counts are those of the clean sign-off run of release 1.1
(record 017, commit 097011f). The grid and the clusters follow from the floorplan
alone. Global placement writes the placed clusters to
``build/LEVEL/spare_cells.tsv``. ``make spare-report-LEVEL`` checks the
final layout against it and fails where a spare is missing, has another
master, lies more than 2 um from its recorded place or far from its grid
point, has an input off its cluster's ties, a flop clock that does not come
from ``clk`` through buffers, or an output in use.

To use a spare in a metal change, you connect its inputs and output in the
routing layers and take its inputs off the ties. A spare flop used for a
new state bit must then be stitched into a scan chain, or it stays off
the chains.

Release 1.2 uses twelve cells of the top's clusters 2_5 and 2_6 for
``STATUS.FACTORED`` and the ``ID`` revision (run record 018), including the
flop of cluster 2_5, which joins chain 7. ``make spare-report`` checks the
release 1.1 layout, in which every spare is intact. A later change should
take its cells from other clusters or from what 2_5 and 2_6 leave: a NAND2,
a BUFx2 and the ties in 2_5, and the NAND2 pair, the BUFx2, the flop and
the ties in 2_6.

Measured figures
----------------

A sustained workload run of the testbench prints the first four figures
below, with the load and unload phase times. The latency probe gives the
two latencies. All were measured in simulation on the current RTL. Every
figure except the operand latency rests on the SRAM models and is an
estimate.

======================  ================================  ======  ========  =======
Figure                  Definition                        Budget  Measured  Limit
======================  ================================  ======  ========  =======
load_cycles             ``clk`` cycles from the edge      4,096   4,096     4,096
                        that transfers the first load
                        beat to the edge that transfers
                        the last, both counted, with
                        ``ld_valid`` held high
factor_cycles           ``clk`` cycles from the edge at   14,776  14,678    21,000
                        which the ``CTRL`` write that
                        starts factoring completes both
                        handshakes to the edge at which
                        ``axil_irq`` rises with
                        FACTOR_DONE enabled
unload_cycles           as load_cycles, for the unload    4,096   4,096     4,096
                        stream with ``ul_ready`` held
                        high
operand_latency_cycles  ``clk`` edges from a word at      2       2         2
                        ``opnd_in`` to the same word at
                        ``opnd_out``, printed as its
                        least and greatest value in the
                        run, which must both be 2
bank access latency     edges from the sequencer's        6       6, all    7, all
                        request register to the word in           equal     equal
                        the crossbar capture register
pivot loop latency      edges from the last candidate in  19      19        20
                        its cand port register to the
                        last pivot row word and the
                        reciprocal at every lane
======================  ================================  ======  ========  =======

Speed grades
------------

Release 1.3 is a 1,000 MHz grade of release 1.2's function. It is a drop-in
for the tile, with the outline, pins and pin order of release 1.1's top and
with release 1.1's partition outline, quadrant placements, bumps and mesh.
Both levels are synthesized and laid out again at 1.000 ns.
Releases 1.1 and 1.2 form the 900 MHz grade and are built by their own
scripts as before.

==============================  ==============  ==============
Figure                          900 MHz         1,000 MHz
==============================  ==============  ==============
core_clk, func                  1.111 ns        1.000 ns
axil_clk, func                  2.222 ns        2.000 ns
both clocks, shift              10 ns           10 ns
setup and hold uncertainty      35 ps, 8 ps     35 ps, 8 ps
OCV derate                      5%              5%
panel streams, in and out       445 ps          400.5 ps
operand bus in                  610 ps          549 ps
operand bus out                 500 ps          450 ps
AXI4-Lite, in and out           1,110 ps        999 ps
scan data, in and out, shift    4.0 ns          4.0 ns
partition ports, in and out     861 ps          750 ps
SRAM estimate, 256x64           3.5 mW          3.889 mW
SRAM estimate, 256x128          5 mW            5.556 mW
IR share, partition and top     0.5%, 2.5%      0.5%, 2.5%
SLVT share, each level          at most 25%     at most 25%
cell ceiling, partition, top    42,000, 30,000  42,000, 30,000
==============================  ==============  ==============

``axil_clk`` is still ``clk`` divided by two outside the block with aligned
rising edges, and the two clocks are timed as related clocks. Setup is met
at SS and hold at SS and FF. Each external delay of the top is the 900 MHz
figure times 0.9, the ratio of the two clock frequencies, so the tile's
neighbours keep the same share of a shorter cycle. The AXI4-Lite delays
count against ``axil_clk``. The scan data budgets stay at 4.0 ns because
the shift clock does not change. The partition's 750 ps are derived in
Partition port budgets. The SRAM estimates are dynamic power and scale with
the clock, so every power and IR figure of the grade is an estimate, as in
the 900 MHz grade.

The RTL is release 1.2's, so the cycle budgets, the latencies and the
measured figures hold in cycles at either clock. The SRAM read of 218 ps
(estimate) still takes one cycle. The outline, the routing and supply
layers of each level and the cell ceilings do not change. Synthesis and
placement use RVT and LVT cells as in the 900 MHz grade. From the clock tree
stage on, timing repair may also swap cells on failing paths to SLVT. The
final stage then adds SLVT fillers to the RVT and LVT ones, because the
SLVT implant needs fillers of its own threshold voltage.

Clock tree leads
~~~~~~~~~~~~~~~~

Some clock pins are led ahead of the mean arrival of the registers on
purpose. Each lead answers a hold need that does not depend on the period,
so the grade keeps every lead of the 900 MHz grade.

==========================  ===================  ===================================
Clock pins                  Lead                 Hold need
==========================  ===================  ===================================
top, operand stage 1        40 ps at FF, about   ``opnd_in`` has a hold budget of
                            100 ps at SS         zero
top, stream buffers         40 ps at SS          SRAM inputs need about 50 ps
partition, SRAMs            35 ps at FF          SRAM inputs need about 50 ps
partition, input registers  one tree level,      every input has a hold budget of
                            about 30 ps at FF    zero
==========================  ===================  ===================================

The table below gives the time left inside the top for each port group of
the block, which is the period less the external delay and the 35 ps of
setup uncertainty.

====================  ============================  ==========  ==========
Ports                 Path inside the top           900 MHz     1,000 MHz
====================  ============================  ==========  ==========
``opnd_in``           pin to operand stage 1        466 ps      416 ps
``opnd_out``          operand stage 2 to pin        576 ps      515 ps
``ld_*``, ``ul_*``    pin to register or register   631 ps      564.5 ps
                      to pin
AXI4-Lite             pin to register or register   1,077 ps    966 ps
                      to pin, ``axil_clk``
====================  ============================  ==========  ==========

Operand stage 1's lead at SS, where setup is timed, leaves about 316 ps from
the ``opnd_in`` pins to the stage at 1,000 MHz (366 ps at 900 MHz). The
stage stands in a band beside those pins, so that path is short, and the
long path from stage 1 to stage 2 gains the same lead. The paths into the
stream buffers and the partition SRAMs give up their leads from a cycle that
is 111 ps shorter, and are timed by the layout of their own level.

Configurations
~~~~~~~~~~~~~~

Each level of the grade has a sign-off configuration, locked limits,
constraints and a build folder of its own. Both configurations check the
layout against release 1.1's routed layout of the same level, the outline
at the partition and the outline, pins and pin order at the top.

==========  ==============================  =====================================  ======================
Level       Configuration                   Limits                                 Build folder
==========  ==============================  =====================================  ======================
lu_bank     ``signoff/lu_bank_1000.toml``   ``signoff/lu_bank_1000.limits.toml``   ``build/lu_bank_1000``
aksu_luf    ``signoff/aksu_luf_1000.toml``  ``signoff/aksu_luf_1000.limits.toml``  ``build/aksu_luf_1000``
==========  ==============================  =====================================  ======================

The constraints are ``constraints/lu_bank_1000.*.sdc`` and
``constraints/aksu_luf_1000.*.sdc``, the same set of files as in the
900 MHz grade. The top of the grade is laid out from release 1.2's patched
RTL with the grade's partition views.

Revision B
----------

Release 1.4 is revision B of the 900 MHz top. It lays out release 1.2's
function again on release 1.1's routed partition, with release 1.1's
limits, constraints, die, pins, pin order, partition placements, bumps and
mesh, and it is a drop-in for releases 1.1 and 1.2. Its top floorplan
differs from Floorplan only where the operand buses meet the supply
straps of the centre column.

The M7 straps stand 5.4 um apart across the column, and their via stacks
leave M6, the only east-west layer over a stream buffer, 4 tracks a gcell
of 0.57 um at the VDD strap over the buffer's east end on the router's
count. The 173 ``opnd_in`` pins over the north buffer, and the 173
``opnd_out`` pins over the south one, must all cross there to reach their
registers.

================================  =============================================
Item                              Revision B
================================  =============================================
operand block, each end           the 173 registers of the pins over the
                                  buffer, 26.46 um deep (173 nets at 3.74 free
                                  tracks a gcell) and 11.50 um wide at 25%,
                                  4 um east of the buffer
operand band, each end            the other 355 registers, east of the block,
                                  16.20 um deep at 45%
strip                             no cells over the VSS strap between the
                                  buffer and the block, along its depth
via stacks                        no cells under the column's M7 straps
cells on the fences' nets         join their fence before each legalization;
                                  those behind the pins over a buffer stand
                                  at their register
operand stage 1 clock             leads the mean arrival as Clock tree leads
                                  gives, in its block and in its band
operand stage 2 clock             follows the mean arrival by at least 15 ps
                                  at FF (19.3 ps on the tree stage's
                                  estimate)
read data of the stream buffers   a repeater a bit in 14 columns across the
                                  column, 40 um from the buffer's inner end
================================  =============================================

The spare clusters are placed by the rule of Spare cells with release
1.1's operand bands, so every grid square that release 1.1 gives a cluster
keeps one. Where a block or strip of revision B covers a cluster, the
cluster moves to the free spot of its own grid square nearest the grid
point; in the released layout none had to move.
