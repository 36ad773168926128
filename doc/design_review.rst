Aksu-LUF design review
======================

The plan was reviewed before design work began. The review worked concrete
cases through the specification and recomputed its budgets, and each fault
below was shown on a failing case. The specification carries every fix. The
last column names the test or run that shows the fix holds.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At k = 0 with p = 1, crossbar output 1 must carry both the pivot row
       for bank 1's lanes and old row 0 for row 1 from edge 9 to 16. With
       p = 4 one xout port must carry both rows. The last U word then
       arrives near edge 26, or row p is written after the update has read
       it.
     - serious
     - Bank p mod 4 feeds its own lanes from its read path, delayed to edge
       11, and the crossbar carries old row k only to bank p mod 4. A
       same-bank exchange stays inside the bank, p = k exchanges nothing,
       and update accesses to row p wait for its write.
     - Directed cases with p and k in different banks, in one bank, and
       equal, at k = 0 and at a late k, against the reference model. Pivot
       loop probe.
   * - R2
     - At k = 2 with p = 9, moving only words 1 to 7 leaves L(2,0), L(2,1),
       L(9,0) and L(9,1) behind, so P A differs from L U.
     - serious
     - Both rows move all eight words in every loop. Only the lanes' use of
       the row is shortened.
     - Random panels with off-diagonal pivots from k = 2 on, compared bit
       for bit with the model.
   * - R3
     - At load cycle 256 the entry for row 0, beat 0 gives bank 0 two words,
       but a single 64-bit load path passes one word a cycle. A buffer then
       drains in 512 cycles, ``ld_ready`` falls at beat 512 and a load takes
       about 8,192 cycles. The unload had no path into the buffers.
     - serious
     - Two load words a cycle, joined after the 4:1 bank select. A 128-bit
       collect register behind each capture register, and one buffer write a
       cycle for the unload.
     - Workload run with load_cycles and unload_cycles of 4,096, and
       ``ld_ready`` and ``ul_valid`` never low inside a panel.
   * - R4
     - A register with an asynchronous reset maps to DFFASRHQNx1, which has
       no scan input, and the ASAP7 scan flip-flop has no reset pin, so the
       register stays off every chain.
     - serious
     - Every register except the reset synchronizer stages takes a
       synchronous reset from the synchronizer, and ``test_mode`` holds the
       synchronizer output inactive.
     - Scan shift simulation through every chain. Netlist count in which
       only the synchronizer stages are not scan cells.
   * - R5
     - ``rst_n`` asserted 900 ps after an edge in mid-unload drops
       ``ul_valid`` about 1,000 ps after the edge, past the 445 ps output
       budget. A reset of the operand stages drops the neighbor's
       transfers.
     - serious
     - Port registers change only at clock edges through the synchronous
       reset. The operand pipeline has no reset and passes words through
       both resets.
     - Each reset alone in mid-load, mid-factor, mid-unload and mid-AXI
       transaction, operand traffic checked through both, and an access in
       the first cycle after each reset ends.
   * - R6
     - The pin channels of the upper SRAM row end at the outer edge, so 556
       signals must pass down the lower pair's 7 um channel, which has 533
       tracks on M1, M3 and M5.
     - serious
     - A 16 um routing channel between the two SRAM rows, and 10 um pin
       channels.
     - Partition global route without overflow, with its congestion map in
       the run record.
   * - R7
     - An upright 256x128 buffer spans 84 um of the 136 um half column and
       blocks bank 0's M4 port pins. Turned, it is 84 um wide in a 50 um
       column, and a wider column gives an aspect ratio of 1.26.
     - serious
     - Partition ports within 40 um of the inner corner. Buffers upright at
       the column ends (MY, pins east), 52 to 136 um from the center, with
       the operand stages beside them.
     - Top floorplan with legal macros, and the CI check of pin zones, macro
       orientation and keep-outs.
   * - R8
     - The SRAM corners draw about 4.1 W/mm2. Scaling a drop of 2.7% at
       1.6 W/mm2 with single-point bumps at 50 um gives about 4.4% at the
       top, against a 2% share.
     - serious, estimate
     - Feed points along the M9 straps under each bump pad. The 3% limit is
       split as 2.5% for the top and 0.5% for the partition.
     - Static IR sign-off at both levels with the estimated SRAM power,
       before the outline is frozen.
   * - R9
     - With three lanes every touched macro still needs a read and a write
       for each row, so factoring takes about 14,600 cycles, not the 14,000
       that inverse scaling implies.
     - minor
     - Two lanes. Three lanes need a new row schedule first.
     - Trial synthesis record that sets the lane count.
   * - R10
     - A column fill and drain of 12 cycles holds only for an FMA of 3
       cycles or fewer.
     - minor
     - Fill and drain of 4 + 2F + 2 cycles, budgeted at F = 5, for a total
       of 19,786 cycles.
     - factor_cycles from the workload run.
   * - R11
     - From the start write to the interrupt a load takes about 4,362 cycles
       and an unload about 4,368, not 4,096.
     - minor
     - load_cycles and unload_cycles count from the first beat to the last,
       and the testbench prints the phase times as well.
     - Workload run figures.
   * - R12
     - An ASAP7 clock gate whose test enable is held at 1 passes no edge in
       the timer, so with ``scan_en`` set by case analysis the flow leaves
       shift-mode registers untimed and unrepaired.
     - minor
     - The flow's shift constraints leave ``scan_en`` free. Sign-off holds
       it by case analysis.
     - Shift-mode hold at FF in sign-off.
   * - R13
     - About 260 stream wires pass the 12 um west channel, which holds 250
       M4 or 187 M6 tracks.
     - minor
     - Stream pins alternate between M4 and M6, and the channels carry no
       supply straps on those layers.
     - Channel congestion in the top's global route map.

Second review
-------------

A second review of the plan found four more cases after the reset scheme,
the unload path, the shift timing and the number rules had changed. Their
fixes are in the specification, and each is still to be shown by a test or
run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Reset assertion reaches synchronous-reset registers unsynchronized.
       A synchronizer that clears its stages asynchronously changes the
       reset net between edges, inside the setup window of every register
       that takes it.
     - serious
     - Each reset pin passes two plain flip-flops in its own domain, so the
       assertion and the release both arrive at a clock edge. No register
       has an asynchronous clear.
     - to be confirmed by test
   * - S2
     - Unload loses entries or rate when ``ul_ready`` falls near a buffer
       switch. Bank reads already in flight find the filling buffer full.
     - serious
     - Bank reads for the unload are issued only against slots reserved in
       a small FIFO between the collect registers and the buffers, so
       back-pressure stalls the requests and the rate stays at one beat a
       cycle.
     - to be confirmed by test
   * - S3
     - Shift-mode sign-off does not time registers behind clock gates.
     - serious
     - The flow's shift constraints leave ``scan_en`` free, so those
       registers are timed and repaired. Sign-off holds ``scan_en`` by case
       analysis, and its own timer times them.
     - to be confirmed by test
   * - S4
     - A subnormal in column 0 breaks the rule that a zero pivot has p = k.
       Ranked by its raw bits, a subnormal below row 0 would win over zeros
       and be chosen as a pivot that then reads as zero.
     - minor
     - The magnitude key of a value with exponent field 0 is 0, and a tie
       goes to the lowest global row, so a column of zeros and subnormals
       gives p = k.
     - to be confirmed by test
