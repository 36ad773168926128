Aksu-LUF interface
==================

Aksu-LUF is seen by the tile through five interfaces: the load and unload
streams from and to the matrix engine, the AXI4-Lite register file, the
operand bus that passes through the block, and the clock, reset and scan pins.
This page gives every port and register, and the outcome wherever two requests
meet on one resource. The partition ports of ``lu_bank`` are given at the end,
for integration and for verification of the partition where it stands.

Ports of ``aksu_luf``
---------------------

All inputs are sampled, and all outputs change, at the rising edge of the
clock named in the table.

=================  =====  =========  =========================================
Port               Dir    Clock      Function
=================  =====  =========  =========================================
clk                in     --         core clock, 900 MHz (1,000 MHz in the
                                     1,000 MHz grade, release 1.3)
rst_n              in     --         core reset, active low, asynchronous
axil_clk           in     --         register clock, ``clk`` divided by two,
                                     rising edges aligned with ``clk``
axil_rst_n         in     --         register reset, active low, asynchronous
ld_valid           in     clk        load beat offered
ld_ready           out    clk        load beat accepted when both are high
ld_data[127:0]     in     clk        four FP32 values of one row
ul_valid           out    clk        unload beat offered
ul_ready           in     clk        unload beat taken when both are high
ul_data[127:0]     out    clk        four FP32 values of one row
opnd_in[527:0]     in     clk        operand bus from the data mover
opnd_out[527:0]    out    clk        operand bus to the systolic array
axil_awvalid       in     axil_clk   write address valid
axil_awready       out    axil_clk   write address ready
axil_awaddr[7:0]   in     axil_clk   write byte address
axil_wvalid        in     axil_clk   write data valid
axil_wready        out    axil_clk   write data ready
axil_wdata[31:0]   in     axil_clk   write data
axil_wstrb[3:0]    in     axil_clk   write byte strobes
axil_bvalid        out    axil_clk   write response valid
axil_bready        in     axil_clk   write response ready
axil_bresp[1:0]    out    axil_clk   write response, OKAY (0) or SLVERR (2)
axil_arvalid       in     axil_clk   read address valid
axil_arready       out    axil_clk   read address ready
axil_araddr[7:0]   in     axil_clk   read byte address
axil_rvalid        out    axil_clk   read data valid
axil_rready        in     axil_clk   read data ready
axil_rdata[31:0]   out    axil_clk   read data
axil_rresp[1:0]    out    axil_clk   read response, OKAY (0) or SLVERR (2)
axil_irq           out    axil_clk   interrupt, active high, level
scan_en            in     --         scan shift enable
test_mode          in     --         test mode, holds both internal resets
                                     inactive
scan_in[15:0]      in     clk        scan chain inputs
scan_out[15:0]     out    clk        scan chain outputs
=================  =====  =========  =========================================

In functional mode ``scan_en`` and ``test_mode`` must be held low.

Panel streams
-------------

A beat carries four FP32 values of one row, the lowest column in bits 31:0.
Beats run row by row, four beats to a row, starting with row 0, columns 0 to
3, so a panel is 4,096 beats. A beat is transferred at a rising edge of
``clk`` where valid and ready are both high. Valid, once high, may not fall
before the transfer, and the data may not change while valid is high and
ready is low. Ready may rise and fall at any time. A core reset abandons the
load stream as well: the source must lower ``ld_valid`` while ``rst_n`` is
low and start its next panel at beat 0, because a beat still offered after
the reset is taken as the first beat of the next load.

``ld_ready`` is high only during a load phase, only while a stream buffer has
space, and never after the 4,096th beat of that phase. ``ul_valid`` is high only
during an unload phase, from the first beat that is ready until the 4,096th
beat has been taken, and stays high over that span whatever ``ul_ready``
does.

The load figure ``load_cycles`` is the number of ``clk`` cycles from the edge
that transfers the first beat to the edge that transfers the last beat,
both included. With ``ld_valid`` always high it is exactly 4,096, so
``ld_ready`` never falls inside a panel. ``unload_cycles`` is defined alike for
the unload stream with ``ul_ready`` always high.

Phases
------

The host starts each of the three phases with a write to ``CTRL``. One phase
runs at a time.

========  ================================================================
Phase     What it does
========  ================================================================
load      takes 4,096 beats and writes them into the banks
factor    factors the resident panel in place, column 0 to 15
unload    reads the resident panel out as 4,096 beats
========  ================================================================

A phase ends at the ``clk`` edge where BUSY falls, and its bit in
``IRQ_STATUS`` is set at the first ``axil_clk`` edge after that, so a read
never shows the done bit before BUSY = 0. The load phase ends once the last
beat is written into the banks, after the last stream buffer has drained.
The unload phase ends one cycle after the 4,096th beat is taken.

After factoring, the panel holds L strictly below the diagonal and U on and
above it, with rows in the order of the pivoted panel, and the pivot index of
column k is readable in ``PIVOT[k]``. The figure ``factor_cycles`` is the number
of ``clk`` cycles from the rising edge at which the ``CTRL`` write that starts
factoring completes its address and data handshakes to the rising edge at
which ``axil_irq`` rises with ``FACTOR_DONE`` enabled.

An unload before factoring is allowed and returns the panel as loaded. A
factor phase started twice without a new load factors the panel again as it
stands.

STATUS.FACTORED tells whether the banks hold a finished factorization. After
a restart of its own software, or after a register reset alone, the host can
read it instead of loading the panel again to be safe.

============================================  ==================================
Event                                         FACTORED
============================================  ==================================
core reset (``rst_n``)                        0
a factor phase ends                           1, at the edge where BUSY falls
a load or a factor phase starts               0, at the edge where BUSY rises
an unload phase                               unchanged
register reset (``axil_rst_n``) alone         unchanged
============================================  ==================================

A factor phase started on a factored panel clears the bit when it starts and
sets it again when it ends. A core reset is the only way to abandon a phase,
and it clears the bit, since the pivot indices are lost with it. So the bit
never reads 1 after an abandoned phase. Release 1.1 (``ID`` 0x4C554601) reads 0
in bit 5 at all times.

Registers
---------

Registers are 32 bits wide at byte addresses ``0x00`` to ``0xFF``. Address
bits 1:0 are ignored, so any byte address reaches its word. Bits not named
read as 0 and are ignored on write. Byte strobes select which bytes of
a writable register change.

=======  =============  ======  =============================================
Offset   Name           Access  Content
=======  =============  ======  =============================================
0x00     CTRL           W       bit 0 LOAD, bit 1 FACTOR, bit 2 UNLOAD:
                                writing 1 starts the phase, reads 0 with
                                OKAY
0x04     STATUS         R       bit 0 BUSY, bits 2:1 PHASE (0 idle, 1 load,
                                2 factor, 3 unload), bit 3 SINGULAR,
                                bit 4 CORE_RESET, bit 5 FACTORED, bits 11:8
                                bank busy, bit 8 + b while bank b runs a
                                search, an exchange or an update
0x08     IRQ_STATUS     R/W1C   bit 0 LOAD_DONE, bit 1 FACTOR_DONE,
                                bit 2 UNLOAD_DONE, bit 3 START_ERROR
0x0C     IRQ_ENABLE     RW      bits 3:0 enable the bits of IRQ_STATUS,
                                reset value 0xF
0x10     SINGULAR_COL   R       bit 31 a zero pivot was seen, bits 3:0 the
                                first column with a zero pivot
0x14     ID             R       0x4C554602, the low byte is the revision
0x40+4k  PIVOT[k]       R       bits 9:0 pivot row of column k, k = 0 to 15
=======  =============  ======  =============================================

``axil_irq`` is high while any bit of ``IRQ_STATUS`` is set whose bit in
``IRQ_ENABLE`` is set. A factor phase clears ``SINGULAR_COL`` and
STATUS.SINGULAR when it starts and writes ``PIVOT[k]`` when column k is
pivoted, so until then ``PIVOT[k]`` holds the value of the previous factor
phase. ``STATUS``, ``SINGULAR_COL`` and ``PIVOT`` show the core's
state directly, so they follow the core reset.

A read takes its data at the ``axil_clk`` edge after its address is
accepted. ``axil_clk`` runs at half the rate of ``clk`` and in phase with it,
so that edge is also a ``clk`` edge, and the core-state bits read are those
held just before it. A factor phase may end at a register edge or between
two. A ``STATUS`` read whose data is taken at the edge where it ends returns
BUSY = 1, PHASE = 2, the bank busy bits and FACTORED = 0, and the next
read BUSY = 0 and FACTORED = 1. A phase starts at the ``clk`` edge after the
register edge that takes the ``CTRL`` write, so no read takes its data at
that edge: a read at the register edge before it returns BUSY = 0 and the
old FACTORED, and one at the register edge after it BUSY = 1 and
FACTORED = 0. The core reset reaches CORE_RESET one ``clk`` cycle before it
clears the core's registers, so a read whose data is taken at the edge where
CORE_RESET rises returns CORE_RESET = 0, and one taken at the next edge
returns CORE_RESET = 1 with the other core-state bits (BUSY, PHASE, SINGULAR,
FACTORED and the bank busy bits) still as they were before the reset. Every
later read during the reset returns CORE_RESET = 1, BUSY = 0, PHASE = 0,
SINGULAR = 0 and FACTORED = 0, and the bank busy bits clear one ``clk``
cycle after BUSY. Release 1.1 behaves the same in its bits.

Responses and conflicts
-----------------------

=====================================================  =====================
Case                                                   Outcome
=====================================================  =====================
read or write of an address with no register           SLVERR, read data 0
write to a read-only register                          SLVERR, no change
CTRL write with no bit set                             OKAY, no change
CTRL write with one bit set while idle                 OKAY, phase starts
CTRL write with one bit set while a phase runs         SLVERR, START_ERROR
                                                       set, running phase
                                                       unchanged
CTRL write with more than one bit set                  SLVERR, START_ERROR
                                                       set, nothing starts
CTRL write with a bit set while the core is in reset   SLVERR, START_ERROR
                                                       set, nothing starts
read and write accepted at the same edge               the read returns the
                                                       value from before the
                                                       write
write to IRQ_STATUS at the edge where a phase ends     the new bit is set,
                                                       whatever was written
=====================================================  =====================

A start write is refused where a ``STATUS`` read taken at the edge that takes
the write returns BUSY = 1 or CORE_RESET = 1. At the edge where a phase ends
it is therefore refused, and START_ERROR and the phase's done bit are both
set.

The address and data of a write may arrive in either order. The register
file takes one write and one read at a time. A write takes effect, and its
response is offered, at the ``axil_clk`` edge after both its address and
data are accepted. Each of the write address, write data and read address
channels is ready whenever no request that it accepted is waiting for its
response to be taken.

Fewer than 4,096 load beats leave the load phase running until the rest
arrive, or until a core reset. Beats beyond the 4,096th are not accepted,
because ``ld_ready`` stays low outside a load phase.

Resets
------

Both reset pins may be asserted and released at any time. Each passes through
two flip-flops in its own domain, so that the rest of the domain sees both
the assertion and the release at a clock edge, one to three cycles after the
pin changes. The clock of a domain must run while its reset is asserted.

=========================  ===================================================
Reset                      Effect
=========================  ===================================================
``rst_n`` low              sequencer and banks idle, any phase abandoned.
                           A phase that ends at the edge where CORE_RESET
                           rises may not set its done bit. ``ld_ready`` and
                           ``ul_valid`` are low, ``PIVOT`` and
                           ``SINGULAR_COL`` read 0, and ``STATUS`` reads as
                           Registers gives for the core reset. The register
                           file keeps answering, and ``IRQ_STATUS`` and
                           ``IRQ_ENABLE`` keep their values. Start writes are
                           refused. Bank contents are kept, but a panel that
                           was being loaded or factored is incomplete.
``axil_rst_n`` low         every AXI ready and valid low, ``axil_irq`` low,
                           ``IRQ_STATUS`` cleared, ``IRQ_ENABLE`` at 0xF. A
                           running phase continues, and its end is recorded
                           in ``IRQ_STATUS`` unless the register file's
                           synchronized reset is asserted at the first
                           ``axil_clk`` edge after the end.
=========================  ===================================================

No port accepts or offers a transfer while the logic behind it is in reset. An
access may be made at the first edge after a reset has been released
internally. A master that has a request pending at ``axil_rst_n`` must offer
it again after the release. A write whose response was not taken may already
have taken effect, so read ``STATUS`` before you offer a start write again.

Operand bus
-----------

``opnd_out`` at a rising edge of ``clk`` equals ``opnd_in`` two edges earlier.
The bus has no reset and keeps passing words through both resets, so after a
power-up ``opnd_out`` is known once two cycles of known input have passed.
The figure ``operand_latency_cycles`` is that distance in cycles.

Scan
----

In shift mode (``scan_en`` = 1, ``test_mode`` = 1) both clocks run at 10 ns and
every register except the reset synchronizer stages shifts on one of the 16
chains. Top chain c enters chain c mod 4 of partition c div 4 straight
from ``scan_in[c]``, as the RTL connects them, and then passes a lockup
latch and a segment of the top to ``scan_out[c]``. The chains are stitched
after placement, and in the RTL ``scan_out`` is tied low.

Partition ports of ``lu_bank``
------------------------------

Each ``lu_bank`` holds the rows r of the panel with r mod 4 equal to its
index b, at local row r div 4. Macro m holds columns 2m and 2m+1 of its
rows, and word m of a row is those two columns, the lower column in bits
31:0. The partition does not know its index: global row numbers are formed
by the top.

Every input is captured in a port register at the first edge after the top
drives it, and every output comes from a port register. Edge numbers below
count from the edge that loads the partition's input port register.

=================  =====  =====================================================
Port               Dir    Function
=================  =====  =====================================================
clk                in     core clock
rst_n              in     core reset from the top's synchronizer, active low
cmd_valid          in     command in this cycle
cmd_op[2:0]        in     command code
cmd_row[7:0]       in     local row
cmd_row2[7:0]      in     second local row (EXCH_SELF)
cmd_word[2:0]      in     word (READ)
xin_valid          in     crossbar word in this cycle
xin_write          in     write the word into xin_row, word xin_word
xin_pivot          in     the word is word xin_word of the pivot row
xin_row[7:0]       in     local row to write
xin_word[2:0]      in     word index
xin_data[63:0]     in     word
xout_valid         out    word in this cycle
xout_data[63:0]    out    word read for the crossbar
cand_valid         out    one-cycle pulse: the bank has finished its part of
                          a search or of a column's update
cand_value[31:0]   out    the bank's pivot candidate for the next column
cand_row[7:0]      out    its local row
piv_valid          in     one-cycle pulse: start the update of column piv_col
piv_col[3:0]       in     column k
piv_recip[31:0]    in     reciprocal of the pivot
piv_zero           in     the pivot is zero: no scaling
piv_first[7:0]     in     first local row with a global row above k
sts_busy           out    a search, exchange or update is running
scan_en            in     scan shift enable
test_mode          in     test mode
scan_in[3:0]       in     partition scan chain inputs
scan_out[3:0]      out    partition scan chain outputs, tied low in the RTL
=================  =====  =====================================================

Commands
~~~~~~~~

At most one command is given a cycle. The top gives no command to a bank
while it runs a search or an update.

==========  ====  ===========================================================
Command     Code  Action
==========  ====  ===========================================================
READ        1     read word cmd_word of row cmd_row. The word is in the xout
                  port register at edge 4.
SEARCH      2     read column 0 of every local row and pulse cand_valid with
                  the candidate of column 0.
EXCH_SRC    3     read words 0 to 7 of the pivot row cmd_row, word w in the
                  xout port register at edge 4 + w, and keep them as this
                  bank's pivot row for the update.
EXCH_DST    4     read words 0 to 7 of row cmd_row (row k), word w in the
                  xout port register at edge 4 + w. The pivot row arrives on
                  xin with xin_write and xin_pivot set.
EXCH_SELF   5     pivot row cmd_row and row k cmd_row2 in this bank: send the
                  pivot row as EXCH_SRC does, and exchange the two rows
                  inside the bank.
==========  ====  ===========================================================

A word on xin with ``xin_write`` set is written into the bank before any
command that arrives four edges or more later reads it. The top never lets a
READ and an xin write reach one macro at the same edge: load sends only
writes, unload only reads, and in an exchange each macro is read well before
its write arrives. A word with
``xin_pivot`` set is word ``xin_word`` of the pivot row for the next update.

Column protocol
~~~~~~~~~~~~~~~

For each column k the top compares the four candidates, registers the pivot
row p and sends the exchange commands: EXCH_SRC to bank p mod 4, EXCH_DST to
bank k mod 4, or EXCH_SELF where both rows lie in one bank. Where p = k, bank
k mod 4 gets EXCH_SRC alone. The crossbar carries the pivot row from bank
p mod 4 to every other bank with ``xin_pivot`` set, and with ``xin_write`` set
into row k for bank k mod 4. It carries old row k from bank k mod 4 to bank
p mod 4 with ``xin_write`` set into row p.

``piv_valid`` follows the last exchange word. The bank then scales and
updates every local row from ``piv_first`` on, using the pivot row that it
received or read, and pulses ``cand_valid`` once all of its writes for the
column are done, with the candidate of column k + 1 among the rows it
updated. Where ``piv_zero`` is set the bank leaves column k of its rows as
stored and still runs the update. After column 15 the pulse only marks the
end.

Candidate rule
~~~~~~~~~~~~~~

A value's magnitude key is 0 when its exponent field is 0 (zero or
subnormal) and otherwise its 31 bits below the sign, compared as an unsigned
integer, so NaN ranks above infinity. The candidate is the row with the
largest key, the lowest local row winning a tie. ``cand_value`` is the value as
stored.
