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
     - Bank p mod 4 loads its own lanes' pivot row from its read data, and
       the crossbar carries old row k only to bank p mod 4. A same-bank
       exchange stays inside the bank, p = k exchanges nothing, and a bank
       starts its update only after its last exchange write.
     - Testbench runs piv_banks, piv_same, piv_diag and workload against the
       reference model, and the bank's unit bench, all passing. The latency
       probe measures a pivot loop of 19 cycles at every column.
   * - R2
     - At k = 2 with p = 9, moving only words 1 to 7 leaves L(2,0), L(2,1),
       L(9,0) and L(9,1) behind, so P A differs from L U.
     - serious
     - Both rows move all eight words in every loop. Only the lanes' use of
       the row is shortened.
     - Testbench runs piv_banks, piv_same, piv_diag and workload (pivots off
       the diagonal from k = 2 on), bit for bit with the model, and the
       bank's unit bench, all passing.
   * - R3
     - At load cycle 256 the entry for row 0, beat 0 gives bank 0 two words,
       but a single 64-bit load path passes one word a cycle. A buffer then
       drains in 512 cycles, ``ld_ready`` falls at beat 512 and a load takes
       about 8,192 cycles. The unload had no path into the buffers.
     - serious
     - Two load words a cycle, joined after the 4:1 bank select. A 128-bit
       collect register behind each capture register, and one buffer write a
       cycle for the unload.
     - Workload run: load_cycles and unload_cycles both 4,096, phase times
       4,366 and 4,372, and ``ld_ready`` and ``ul_valid`` never low inside
       a panel (run 004).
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
     - Testbench runs core_reset and axil_reset, both passing: each reset
       alone in mid-load, mid-factor and mid-unload with AXI requests open,
       operand traffic checked through both, and an access in the first
       cycle after each reset ends.
   * - R6
     - The pin channels of the upper SRAM row end at the outer edge, so 556
       signals must pass down the lower pair's 7 um channel, which has 533
       tracks on M1, M3 and M5.
     - serious
     - A 16 um routing channel between the two SRAM rows, and 10 um pin
       channels.
     - Partition global route without overflow, with its congestion map in
       the run record. Run 010: overflow 0 at global route and no router
       violation after detailed route.
   * - R7
     - An upright 256x128 buffer spans 84 um of the 136 um half column and
       blocks bank 0's M4 port pins. Turned, it is 84 um wide in a 50 um
       column, and a wider column gives an aspect ratio of 1.26.
     - serious
     - Partition ports within 40 um of the inner corner. Buffers upright at
       the column ends (MY, pins east), 52 to 136 um from the center, with
       the operand stages beside them.
     - Top floorplan with legal macros, and the CI check of pin zones, macro
       orientation and keep-outs. The check passes on the placed top: both
       buffers MY, 52.1 to 136.1 um from mid-height, partition ports within
       36.3 um of it.
   * - R8
     - The SRAM corners draw about 4.1 W/mm2. Scaling a drop of 2.7% at
       1.6 W/mm2 with single-point bumps at 50 um gives about 4.4% at the
       top, against a 2% share.
     - serious, estimate
     - Feed points along the M9 straps under each bump pad. The 3% limit is
       split as 2.5% for the top and 0.5% for the partition.
     - Static IR sign-off at both levels with the estimated SRAM power,
       before the outline is frozen. Runs 010 and 011: 0.16% in the
       partition, within its 0.5%; 3.15% on the top's VSS, over its 2.5%,
       open.
   * - R9
     - With three lanes every touched macro still needs a read and a write
       for each row, so factoring takes about 14,600 cycles, not the 14,000
       that inverse scaling implies.
     - minor
     - A row schedule for any lane count from 1 to 3, in which a row of
       column k takes max(2, ceil((16 - k) / LANES)) cycles, with at most
       one even and one odd read and write a step. ``LANES`` = 3 from the
       trial synthesis.
     - Trial synthesis record. Workload run, factor_cycles of 14,678 at
       three lanes (19,782 at two).
   * - R10
     - A column fill and drain of 12 cycles holds only for an FMA of 3
       cycles or fewer.
     - minor
     - The scale runs (F + 1) div T + 1 rows ahead of the updates. The
       budget takes the fixed cost of each column as measured, 21 to 26
       cycles at F = 5 and 361 in all, for an upper bound of 14,776.
     - The bank's unit bench, which checks the cycle count of every column.
       factor_cycles from the workload run.
   * - R11
     - From the start write to the interrupt a load takes about 4,362 cycles
       and an unload about 4,368, not 4,096.
     - minor
     - load_cycles and unload_cycles count from the first beat to the last,
       and the testbench prints the phase times as well.
     - Workload run: 4,096 and 4,096, phase times 4,366 and 4,372.
   * - R12
     - An ASAP7 clock gate whose test enable is held at 1 passes no edge in
       the timer, so with ``scan_en`` set by case analysis the flow leaves
       shift-mode registers untimed and unrepaired.
     - minor
     - The flow's shift constraints leave ``scan_en`` free. Sign-off holds
       it by case analysis.
     - Shift-mode hold at FF in sign-off. Runs 010 and 011: shift-mode hold
       met at every corner at both levels (+10.3 ps at FF at the top).
   * - R13
     - About 260 stream wires pass the 12 um west channel, which holds 250
       M4 or 187 M6 tracks.
     - minor
     - Stream pins alternate between M4 and M6, and the channels carry no
       supply straps on those layers.
     - Channel congestion in the top's global route map, and the CI check
       of pin layers and supply shapes in the channels. Run 011 routes the
       top without a router violation; the check finds 130 stream pins on M4
       and 130 on M6, no two neighbours on one layer, and no supply on M4 or
       M6 in either channel. The channels' share of the 803 tracks of
       global route overflow before detailed routing is not broken out.

Second review
-------------

A second review of the plan found four more cases after the reset scheme,
the unload path, the shift timing and the number rules had changed. The
last column gives the outcome of the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 24 8 23 24 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - S1
     - Reset assertion reaches synchronous-reset registers unsynchronized.
       A synchronizer that clears its stages asynchronously changes the
       reset net between edges, inside the setup window of every register
       that takes it.
     - serious
     - Fixed in the design from the start of the RTL. Each reset pin passes
       two plain flip-flops in its own domain (``aksu_reset_sync`` and
       ``aksu_sync``), and no register has an asynchronous clear.
     - The reset structure check (``scripts/check_resets.py``) on the
       synthesized netlists of both levels: no flip-flop with an
       asynchronous pin, and each reset pin reaching only one flip-flop,
       its synchronizer's first stage in the top and its port register in
       the partition. The check was seen to fail on a hand-written bad
       netlist. Testbench runs core_reset and axil_reset.
     - holds, all pass
   * - S2
     - Unload loses entries or rate when ``ul_ready`` falls near a buffer
       switch. Bank reads already in flight find the filling buffer full.
     - serious
     - Fixed in the design. Bank reads for the unload are issued only
       against entries reserved in a FIFO of 12 entries between the collect
       registers and the buffers, and three skid entries in front of the
       ``ul_data`` register keep ``ul_ready`` off the data selects.
     - The smoke bench (``tests/unit/aksu_luf_smoke_tb.sv``) with one-cycle
       drops of ``ul_ready`` at buffer positions 254, 255, 0, 1 and 128,
       and the testbench's random back-pressure runs, each compared bit for
       bit.
     - holds, every drop costs exactly one cycle and loses nothing
   * - S3
     - Shift-mode sign-off does not time registers behind clock gates.
     - serious
     - The flow's shift constraints leave ``scan_en`` free, so that
       registers behind clock gates are timed and repaired in shift mode.
       The sign-off constraints hold ``scan_en`` at 1.
     - The early sign-off run of both levels, which finds no unclocked
       register in either mode. Shift timing with the flow's constraints is
       not yet run, since clock tree and hold repair are still to come.
     - held for a plain static timer, not for the sign-off command, which
       states that it times registers behind a clock gate whose test
       enable is held at 1
   * - S4
     - A subnormal in column 0 breaks the rule that a zero pivot has p = k.
       Ranked by its raw bits, a subnormal below row 0 would win over zeros
       and be chosen as a pivot that then reads as zero.
     - minor
     - Subnormals read as zero in the magnitude compare, and a tie goes to
       the lowest global row, so every zero pivot has p = k. The reference
       model follows the rule.
     - Testbench case zero_pivot, whose column 0 is zero but for
       0x00000001 in row 7.
     - holds, p = 0 and no exchange, passes

Review of the three-lane schedule
---------------------------------

The change from two to three lanes was reviewed on paper against the
requirements and the specification alone. The review worked the schedule
for k = 0, 1, 7, 12, 13, 14 and 15, rows near ``piv_first``, exchanges in
two banks and in one bank, and a zero pivot, and found the single-port rule,
the L and U timing, the write-back of columns below k and the candidate rule
to hold at three lanes. The faults it showed were in the specification's
text, and the specification now carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - With one lane, row periods reach 16, so a write 11 edges after its
       read meets the next row's read on the same macro (k = 5: macro 2 at
       P(n) + 11 = P(n + 1)).
     - minor
     - The distance is 17 with one lane. One lane would take about 35,000
       cycles of factoring, so only two and three lanes serve the engine.
     - Bank unit bench at one, two and three lanes, bit for bit with the
       reference model, with its check of the SRAM pins for a read and a
       write on one macro.
   * - T2
     - Where k is even, the rule that results are written into the words
       that the step read would write word k div 2 of the scaled row and
       lose column k + 1 of the row being updated.
     - minor
     - The specification states that for even k nothing is written at
       scale time, and L(i,k) is held until word k div 2 is written with the
       row's own updates.
     - Bank unit bench, columns 0 to 15.
   * - T3
     - The factoring budget counted the column 0 search as 256 cycles,
       while the bank pulses its candidate after 261.
     - minor
     - The budget is 14,776 cycles, 6,224 under the limit.
     - Testbench workload run, 14,678 cycles.

Review of release 1.2
---------------------

The plan of the release 1.2 change (STATUS.FACTORED and the ID revision, made
in metal on the spare cells of the routed release 1.1 top) was reviewed
before the change was made. The review also recomputed that the ID change
touches exactly bits 1:0, that bit 5 of ``STATUS`` was free, that the scan
flop inverts as a scan bit, and that the read from core state into the
register file has a whole core period. What needs the routed database (the
nets that exist, the spare flop's clock leaf and nearest chain link, and hold
on the new paths at FF) is given in run record 018.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A frozen-layer list that names the layers the change routes on fails
       at the first rewired spare pin on M1, and leaves unchecked the layers
       that must stay as they are.
     - serious
     - The list names the layers that the change must leave unchanged (M6
       to M9 and the vias V5 to V8, above every layer that a changed net
       used before or after). The rerouted net count is bounded as a goal.
     - The frozen check of the release 1.2 sign-off configuration, with the
       layer split derived in record 018.
   * - E2
     - The core reset asserts internally at edge E. A held ``STATUS`` read
       that loads at E+1 returns CORE_RESET = 1 with FACTORED still 1,
       because the synchronous clear acts at that same edge. BUSY already
       did so in release 1.1, against the interface's "CORE_RESET = 1 and
       BUSY = 0". The locked testbench reads ``STATUS`` only later.
     - minor
     - The interface gives the outcome at that edge for every core-state
       bit, which corrects release 1.1's text, and FACTORED follows the
       other bits.
     - Release 1.2 testbench: a ``STATUS`` read at the assertion edge and
       in the first cycle after the release.
   * - E3
     - The four-state reset simulation compiles the RTL folder, so run after
       the change it checks the unpatched RTL and would pass with a
       FACTORED that never clears.
     - minor
     - It runs on the patched copy's file list, and on the changed netlist
       where the kit's cell models allow.
     - The four-state step of ``make signoff`` on the patched copy.
   * - E4
     - A core reset is the only way to abandon a phase, and it clears
       FACTORED, so the bit says nothing after an abandoned phase.
     - minor
     - The bit serves a restart of the host's software or a register reset
       alone, as the interface now says.
     - Interface section Phases; release 1.2 testbench cases for each reset
       alone.

Review of release 1.3
---------------------

The plan of release 1.3, which lays out release 1.2's function a second time
at 1.000 ns as a drop-in for the tile, was reviewed against the figures and
scripts of releases 1.1 and 1.2, and each fault below was shown on a case
taken from them. The specification (section Speed grades) carries the
fixes. What needs the grade's own placed layout is given in run record 019.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The partition floorplan sizes its core from the synthesized area at
       53%. Release 1.1's core of 129.006 x 129.060 um holds only while the
       cells and SRAMs lie within a window of 7.4 um2. One site more gives
       a partition of 130.140 x 130.140 um (16,936 um2 against 16,930 um2),
       the die grows to 310.284 um wide (84,447 um2 against 84,418 um2) and
       the east pins move.
     - serious
     - The partition floorplan of both grades sets the core of
       129.006 x 129.060 um as a fixed figure, and the top's die follows
       from the partition outline.
     - The outline items of the floorplan check at every level in CI
       (``make check-outlines``; the grade's top in ``make signoff``), the
       die width and height goals of every level, and the frozen checks of
       the grade's sign-off configurations against release 1.1.
   * - G2
     - A released flow that takes the grade as a parameter, with the flat
       run moved to sign-off's timing, cannot be shown unchanged by record
       018's figures. The flat +7.6 ps was timed under the layout's aim,
       and the ECO's frozen check starts from whatever the changed flow
       rebuilds.
     - serious
     - Releases 1.1 and 1.2 are built by their released scripts, unchanged.
       The grade adds files of its own, and the flat timing in sign-off's
       manner is a step of its own.
     - The diff in the grade's run record against commit 744f7f1 of every
       script, constraint and setting that builds releases 1.1 and 1.2,
       which must be empty, and the clean run's figures of releases 1.1
       and 1.2 against record 018.
   * - G3
     - The flat hop of +114.2 ps and the top's +171.8 ps both end at
       ``scan_lockup_15``, a latch that opens on the falling edge, so at
       1.000 ns they lose 55.5 ps, not 111 ps. The worst functional hop is
       ``cand_*`` at +157 ps, about +46 ps at the grade.
     - minor
     - Hops are quoted by port group, and the paths to the lockup latches
       are listed apart as half-cycle paths.
     - The grade's trial placement record (run record 019).
   * - G4
     - Scaling by 1,000/1,111 gives 400.54, 549.05, 450.05 and 999.10 ps,
       against the locked 400.5, 549, 450 and 999 ps.
     - minor
     - The rule is the ratio of the clock frequencies, 0.9.
     - The grade's locked limits and its constraints.

Review of release 1.4
---------------------

The plan of revision B, which lays out the 900 MHz top again with the
cause of its global route overflow designed out, was reviewed against
record 020's trial and against the scripts and checks of the earlier
releases. Run records 021 and 022 give what needs revision B's own layout.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The released-files check does not cover the Makefile's rules, which
       revision B extends. A shared make variable could rebuild release
       1.1's top differently and pass; release 1.2's change finds its
       spares by query on that top, so it would change silently, and
       nothing compared release 1.3's results at all.
     - serious
     - ``make released-unchanged-1.3`` compares every file of release
       1.3's commit 78d0aaa under the flow, constraint, tool, script,
       sign-off, ECO, design, RTL and testbench folders, and requires the
       Makefile to keep every line of that commit. ``make
       released-layouts`` compares the routed layouts of the five released
       configurations with the checksums of the clean run of 3be43ad.
     - The clean ``make signoff`` of revision B's commit (record 022),
       and the selftests, which fail on an older commit and on a Makefile
       with a line removed or changed, and on a changed checksum.
   * - B2
     - Exclusive block fences keep out the leaf buffers, hold cells and
       repair buffers created after grouping. They land south of the block
       or east across the VDD strap, take the strap crossings again and
       lengthen the leaf wires. With a hold budget of zero, 26 ps of lost
       lead cost 542 hold cells in the trial.
     - serious
     - Cells created on a fence's nets join it before each legalization,
       and those behind the pins over the buffer move onto their
       registers. The blocks are sized for one cell a pin beside their
       registers. Stage 1's lead is measured after the tree, over the
       block and the band apart, and each is lifted until it leads.
     - Record 021: lead at FF 40.6 ps over the block and 38.0 ps over the
       band; stage 1's hold cells in record 022.
   * - B3
     - ``[frozen]`` keeps pins, pin order and outline only. A moved grid or
       a partition one site off would pass.
     - minor
     - ``[frozen]`` of ``aksu_luf_b`` also keeps V7, M8, V8 and M9 against
       release 1.1's routed top, and ``make check-placements-b`` compares
       the origins and orientations of the four partitions and two stream
       buffers with release 1.1's.
     - The frozen check of ``aksu_luf_b`` (7 items) and ``make
       check-placements-b``, whose selftest catches a partition moved by
       one site, one flipped and a buffer missing.
   * - B4
     - "About 20 um" of block depth holds only at 7 M6 tracks a gcell; at 4
       tracks 173 nets need about 35 um.
     - minor
     - The depth follows from the tracks that the router leaves at the
       strap over the buffer, counted on the first placed database, less
       the other nets that cross there.
     - Record 021: 7.49 free tracks by shape at the VDD strap, 4 on the
       router's overflowing edges, 0.26 other nets, a block 26.46 um deep.
       This router's gcell is 0.57 um, so 4 tracks a gcell give 24.7 um,
       where the plan's 35 um counts 0.81 um a track row.
   * - B5
     - The gate counted overflow before and after the repair only, while
       release 1.1's largest count (12 tracks) came from the detailed route
       stage's own route.
     - minor
     - ``make route-overflow-b`` counts all three routes from the stage
       logs, between marker lines that the stage scripts print, and fails
       on overflow, on a route that never ended and on a line it cannot
       read.
     - Record 022, and ``make route-overflow-selftest``.
